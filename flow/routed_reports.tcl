# -----------------------------------------------------------------------------
# routed_reports.tcl : extraction, timing and summary of a routed stage
# -----------------------------------------------------------------------------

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
set macro_area 0.0
set spare_cells 0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  foreach iterm [$inst getITerms] {
    if {[lsearch -exact {POWER GROUND} [$iterm getSigType]] >= 0 && [$iterm getNet] eq "NULL"} {
      incr open_supply
    }
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match $spare_prefix* [$inst getName]]} {
    incr spare_cells
    set spare_area [expr {$spare_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

set summary [open $stage_out/summary.rpt w]
puts $summary [format "%-28s %10d" "cells, taps included" $cells]
puts $summary [format "%-28s %10.1f um2" "cell area" $cell_area]
puts $summary [format "%-28s %10.1f %%" utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "%-28s %10d" "spare cells" $spare_cells]
puts $summary [format "%-28s %10.1f um2" "spare area" $spare_area]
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

