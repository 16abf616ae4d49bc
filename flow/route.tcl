# -----------------------------------------------------------------------------
# route.tcl : global and detailed routing, extraction and netlist
# -----------------------------------------------------------------------------

set stage_start [clock seconds]
set stage_corners {slow fast}
set clock_tree_built 1
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/query.tcl

set_dont_use $dont_use
set_propagated_clock [all_clocks]

# =============================================================================
# Global route
# =============================================================================

foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $stage_out/congestion.rpt -verbose
estimate_parasitics -global_routing

# =============================================================================
# Fill
# =============================================================================

# Every row is filled before the wires are drawn, since a filler placed after
# them can break spacing.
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

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db  $stage_out/karst_scr.odb
write_def $stage_out/karst_scr.def
write_verilog -remove_cells $netlist_leave_out $stage_out/karst_scr.v

# =============================================================================
# Timing with extracted wires at SS and FF
# =============================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_out/karst_scr.spef
foreach corner $stage_corners {
  read_spef -corner $corner $stage_out/karst_scr.spef
}

foreach corner $stage_corners {
  report_checks -path_delay max -corner $corner -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap input_pins fanout} -digits 1     > $stage_out/setup_paths_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap input_pins fanout} -digits 1     > $stage_out/hold_paths_$corner.rpt
}
report_clock_latency                                 > $stage_out/clock_latency.rpt
report_clock_skew                                    > $stage_out/clock_skew.rpt
report_clock_skew -hold                             >> $stage_out/clock_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_out/electrical.rpt
check_setup -verbose                                 > $stage_out/check_setup.rpt

# =============================================================================
# Summary
# =============================================================================

set drc_count 0
if {[file exists $stage_out/route_drc.rpt]} {
  set report [open $stage_out/route_drc.rpt]
  while {[gets $report line] >= 0} {
    if {[string match "*violation type*" $line]} {
      incr drc_count
    }
  }
  close $report
}

set open_supply 0
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  foreach iterm [$inst getITerms] {
    if {[lsearch -exact {POWER GROUND} [$iterm getSigType]] >= 0 && [$iterm getNet] eq "NULL"} {
      incr open_supply
    }
  }
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
  incr cells
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

set summary [open $stage_out/summary.rpt w]
puts $summary [format "%-28s %10d" "cells, taps included" $cells]
puts $summary [format "%-28s %10.1f um2" "cell area" $cell_area]
puts $summary [format "%-28s %10d" "router violations" $drc_count]
puts $summary [format "%-28s %10d" "antenna violations" $antenna_violations]
puts $summary [format "%-28s %10.1f ps" "setup WNS" [worst_slack -max -corner slow]]
puts $summary [format "%-28s %10.1f ps" "setup TNS" [total_negative_slack -max -corner slow]]
puts $summary [format "%-28s %10.1f ps" "hold WNS" [worst_slack -min]]
puts $summary [format "%-28s %10.1f ps" "hold TNS" [total_negative_slack -min]]
foreach corner $stage_corners {
  puts $summary [format "%-28s %10.1f ps" "setup WNS, $corner" [worst_slack -max -corner $corner]]
  puts $summary [format "%-28s %10.1f ps" "setup TNS, $corner" [total_negative_slack -max -corner $corner]]
  puts $summary [format "%-28s %10.1f ps" "hold WNS, $corner" [worst_slack -min -corner $corner]]
  puts $summary [format "%-28s %10.1f ps" "hold TNS, $corner" [total_negative_slack -min -corner $corner]]
}
puts $summary [format "%-28s %10d" "open supply pins" $open_supply]
puts $summary [format "%-28s %10d s" "run time" [expr {[clock seconds] - $stage_start}]]
close $summary

# Views for the GDS merge
set views [open $stage_out/views.txt w]
puts $views "lyt $layout_tech"
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  puts $views "lef $lef"
}
foreach gds $cell_gds {
  puts $views "gds $gds"
}
foreach pattern $abstract_macros {
  puts $views "abstract $pattern"
}
close $views

run_hook route
