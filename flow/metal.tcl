# -----------------------------------------------------------------------------
# metal.tcl : metal-only change on spare cells, rerouted in place
# -----------------------------------------------------------------------------

set stage_start [clock seconds]
set stage_corners {slow fast}
set clock_tree_built 1
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/query.tcl

set_dont_use $dont_use
set_propagated_clock [all_clocks]

# =============================================================================
# Start
# =============================================================================

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental

# =============================================================================
# Edits on spare cells
# =============================================================================

# Spare cells and their tie nets are under dont_touch; it is lifted for each
# edit and set again afterwards, so that no later step sizes them.
set touched_nets {}
set touched_insts {}

proc eco_begin {} {}

proc eco_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "net $name exists already"
  }
  dict set ::touched_nets $name [odb::dbNet_create $::block $name]
}

proc eco_connect {inst_name pin net_name} {
  set inst [$::block findInst $inst_name]
  set net  [$::block findNet $net_name]
  if {$inst eq "NULL" || $net eq "NULL"} {
    error "edit of $inst_name/$pin: no instance or no net $net_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "edit of $inst_name: no pin $pin"
  }
  dict set ::touched_insts $inst_name [list $inst [$inst isDoNotTouch]]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched_nets [$old getName] $old
    $old setDoNotTouch 0
    $iterm disconnect
  }
  dict set ::touched_nets $net_name $net
  $net setDoNotTouch 0
  $iterm connect $net
}

proc eco_end {} {
  dict for {name entry} $::touched_insts {
    lassign $entry inst dont_touch
    $inst setDoNotTouch $dont_touch
  }
}

source $::env(METAL_EDITS)

# Touched nets lose their wires and are routed again; nets left with no pin
# are removed.
set rerouted 0
dict for {name net} $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    continue
  }
  if {[string match spare_*_tie_lo $name]} {
    $net setDoNotTouch 1
  }
  incr rerouted
}
global_route -end_incremental

# =============================================================================
# Detailed route, M1 to M7
# =============================================================================

detailed_route \
  -output_drc $stage_out/route_drc.rpt \
  -bottom_routing_layer $route_bottom_layer \
  -top_routing_layer $route_top_layer \
  -verbose 1
set antenna_violations [check_antennas -report_file $stage_out/antenna.rpt]

# =============================================================================
# Cells against the start
# =============================================================================

set added 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
    continue
  }
  lassign [dict get $before $name] master x y orient
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
  }
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
    incr moved
  }
}
set removed [expr {[dict size $before] - ([llength [$block getInsts]] - $added)}]

write_db  $stage_out/karst_scr.odb
write_def $stage_out/karst_scr.def
write_verilog -remove_cells $netlist_leave_out $stage_out/karst_scr.v

set eco_summary [open $stage_out/eco.rpt w]
puts $eco_summary [format "%-28s %10d" "cells added" $added]
puts $eco_summary [format "%-28s %10d" "cells removed" $removed]
puts $eco_summary [format "%-28s %10d" "cells resized" $resized]
puts $eco_summary [format "%-28s %10d" "cells moved" $moved]
puts $eco_summary [format "%-28s %10d" "spare cells edited" [dict size $touched_insts]]
puts $eco_summary [format "%-28s %10d" "nets rerouted" $rerouted]
close $eco_summary

source [file dirname [info script]]/routed_reports.tcl

run_hook metal
