# -----------------------------------------------------------------------------
# place.tcl : first global placement
# -----------------------------------------------------------------------------

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/query.tcl

set_dont_use $dont_use

# Synthesis leaves buffer trees for placement to build anew by location.
remove_buffers

# =============================================================================
# Metadata band
# =============================================================================

# The metadata cache is placed in a band over its macro columns, so that its
# compare stage and read queue stay beside the macros' read pins. Placed
# freely, the read queue can follow its loads east, far from those pins. The
# band holds the unit's registers and the gates that feed only them or the
# macros, and its width follows from their area.
set metadata_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {fakeram_256x128 fakeram_256x64}} {
    lappend metadata_macros $inst
  }
}
set metadata_unit [lindex [split [[lindex $metadata_macros 0] getName] .] 0]

set unit_registers {}
set other_registers {}
foreach inst [$block getInsts] {
  if {![is_register $inst]} continue
  if {[string match $metadata_unit.* [$inst getName]]} {
    lappend unit_registers $inst
  } else {
    lappend other_registers $inst
  }
}
set foreign_gates [fanin_cone $other_registers]
set members {}
foreach inst $unit_registers {
  if {![[$inst getMaster] isBlock]} {
    dict set members [$inst getName] $inst
  }
}
dict for {name inst} [fanin_cone $unit_registers] {
  if {![dict exists $foreign_gates $name]} {
    dict set members $name $inst
  }
}

set member_area 0.0
dict for {name inst} $members {
  set master [$inst getMaster]
  set member_area [expr {$member_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set macro_area 0.0
set band_east 0
foreach inst $metadata_macros {
  set box [$inst getBBox]
  set macro_area [expr {$macro_area + ([microns [$box dx]] + 2 * $macro_halo) * ([microns [$box dy]] + 2 * $macro_halo)}]
  set band_east [expr {max($band_east, [$box xMax])}]
}

set core [$block getCoreArea]
set band_width [expr {($member_area / $metadata_density + $macro_area) / [microns [$core dy]]}]
set band_x1 [expr {max([$core xMin] + round($band_width * $dbu), $band_east + round($metadata_min_strip * $dbu))}]

set region [odb::dbRegion_create $block metadata]
odb::dbBox_create $region [$core xMin] [$core yMin] $band_x1 [$core yMax]
set group [odb::dbGroup_create $region metadata]
dict for {name inst} $members {
  $group addInst $inst
}
puts [format "metadata band: %d cells, %.0f um2, %.1f um wide" [dict size $members] $member_area \
  [microns [expr {$band_x1 - [$core xMin]}]]]

# =============================================================================
# Global placement
# =============================================================================

global_placement \
  -timing_driven \
  -routability_driven \
  -density  $place_density \
  -pad_left $place_pad -pad_right $place_pad

# The band guides only this step. Repair and clock buffers join no group, and
# the legalizer would push them out of the band.
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region

estimate_parasitics -placement
report_worst_slack -max > $stage_out/slack.rpt
report_tns              >> $stage_out/slack.rpt

write_db  $stage_out/karst_scr.odb
write_def $stage_out/karst_scr.def
