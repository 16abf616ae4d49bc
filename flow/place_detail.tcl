# -----------------------------------------------------------------------------
# place_detail.tcl : electrical repair, legal placement and timing
# -----------------------------------------------------------------------------

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/query.tcl

set_dont_use $dont_use

# =============================================================================
# Scan enable tree
# =============================================================================

# scan_en gets a balanced buffer tree of its own before the repairs, which
# leave its cells as they are (scan_enable.tcl).
source [file dirname [info script]]/scan_enable.tcl
scan_enable_tree $stage_out/scan_enable.rpt

# =============================================================================
# Repair and legalize
# =============================================================================

# The stitched chains are new nets here, so slew, load and fan-out are
# repaired before the cells are made legal. Sign-off wants a buffer at every
# port that switches; scan_en has its tree's root.
buffer_ports

# buffer_ports passes over the reset inputs, whose only loads are the
# synchronizers' asynchronous resets, so they get their buffer here. Setup
# repair took the first such buffers out again, so these are kept.
foreach port $reset_ports {
  set buffer [insert_buffer -net $port -buffer_cell $reset_port_buffer \
    -buffer_name ${port}_buffer -net_name ${port}_buffered]
  set_dont_touch $buffer
}
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 2 [lindex $tie_cells 0]/H
repair_tie_fanout -separation 2 [lindex $tie_cells 1]/L

if {$place_repair_setup} {
  repair_timing -setup -setup_margin $place_setup_margin
}

detailed_placement -max_displacement $detail_max_disp
improve_placement
optimize_mirroring
check_placement -verbose
global_connect

# =============================================================================
# Timing at the slow corner
# =============================================================================

estimate_parasitics -placement

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap input_pins fanout} -digits 1     > $stage_out/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 \
  -fields {slew cap input_pins fanout} -digits 1     > $stage_out/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_out/electrical.rpt
report_clock_min_period                              > $stage_out/period.rpt
check_setup -verbose                                 > $stage_out/check_setup.rpt

# Supply pins left off the grid
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[lsearch -exact {POWER GROUND} [$iterm getSigType]] >= 0 && [$iterm getNet] eq "NULL"} {
      incr open_supply
    }
  }
}

# =============================================================================
# Summary
# =============================================================================

set cell_area  0.0
set macro_area 0.0
set cells      0
set spare_cells 0
set spare_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
  if {[string match $spare_prefix* [$inst getName]]} {
    incr spare_cells
    set spare_area [expr {$spare_area + $area}]
  }
}
set die  [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

set summary [open $stage_out/summary.rpt w]
puts $summary [format "%-28s %10.2f x %.2f um" die [microns [$die dx]] [microns [$die dy]]]
puts $summary [format "%-28s %10.2f x %.2f um" core [microns [$core dx]] [microns [$core dy]]]
puts $summary [format "%-28s %10d" "cells, taps included" $cells]
puts $summary [format "%-28s %10.1f um2" "cell area" $cell_area]
puts $summary [format "%-28s %10.1f um2" "macro area" $macro_area]
puts $summary [format "%-28s %10.1f %%" utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "%-28s %10d" "spare cells" $spare_cells]
puts $summary [format "%-28s %10.1f um2" "spare area" $spare_area]
puts $summary [format "%-28s %10.1f ps" "setup WNS" [worst_slack -max]]
puts $summary [format "%-28s %10.1f ps" "setup TNS" [total_negative_slack -max]]
puts $summary [format "%-28s %10.1f ps" "hold WNS" [worst_slack -min]]
puts $summary [format "%-28s %10.1f ps" "hold TNS" [total_negative_slack -min]]
puts $summary [format "%-28s %10d" "open supply pins" $open_supply]
close $summary

run_hook place_detail

write_db  $stage_out/karst_scr.odb
write_def $stage_out/karst_scr.def
