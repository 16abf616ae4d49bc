# -----------------------------------------------------------------------------
# eco.tcl : last timing repair on the routed database
# -----------------------------------------------------------------------------

set stage_start [clock seconds]
set stage_corners {slow fast}
set clock_tree_built 1
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/query.tcl
source [file dirname [info script]]/scan_ports.tcl

set_dont_use $dont_use
set_propagated_clock [all_clocks]

# =============================================================================
# Routed parasitics
# =============================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_out/routed.spef
foreach corner $stage_corners {
  read_spef -corner $corner $stage_out/routed.spef
}

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

report_worst_slack -min -digits 1 > $stage_out/before.rpt
report_worst_slack -max -digits 1 >> $stage_out/before.rpt

# =============================================================================
# Repair
# =============================================================================

remove_fillers
global_route -start_incremental

# Scan enable is left free, as in the clock tree stage, so that the shift
# paths are repaired with the functional ones.
unset_case_analysis [get_ports scan_en]
scan_ports_hold_budget

# Sign-off extracts with its own rules, which read a few ps of hold worse
# than the flow's extraction, so hold is repaired to a margin here.
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin
repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp

# A hold buffer can drive a spread of macro pins past the slew limit, so the
# limits are repaired once more. Hold is repaired again only where that broke
# it, since a repair without violations pads every narrow endpoint.
repair_design -slew_margin $eco_slew_margin
if {[worst_slack -min] < 0} {
  repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin
}

# Only new and resized cells may move.
set locked_cells {}
set changed_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked_cells $inst
    }
  }
}
detailed_placement
foreach inst $locked_cells {
  $inst setPlacementStatus PLACED
}
set_case_analysis 0 [get_ports scan_en]
scan_ports_functional

foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] $net
    }
  }
}
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

set new_cells 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    incr new_cells
  }
}

filler_placement $fill_cells
global_connect
check_placement -verbose

# =============================================================================
# Detailed route
# =============================================================================

detailed_route \
  -output_drc $stage_out/route_drc.rpt \
  -bottom_routing_layer $route_bottom_layer \
  -top_routing_layer $route_top_layer \
  -verbose 1
set antenna_violations [check_antennas -report_file $stage_out/antenna.rpt]

write_db  $stage_out/karst_scr.odb
write_def $stage_out/karst_scr.def
write_verilog -remove_cells $netlist_leave_out $stage_out/karst_scr.v

set eco_summary [open $stage_out/eco.rpt w]
puts $eco_summary [format "%-28s %10d" "cells added" $new_cells]
puts $eco_summary [format "%-28s %10d" "nets rerouted" [dict size $changed_nets]]
close $eco_summary

source [file dirname [info script]]/routed_reports.tcl

run_hook eco
