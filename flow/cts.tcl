# -----------------------------------------------------------------------------
# cts.tcl : clock trees, macro clock pins, repair at SS and FF
# -----------------------------------------------------------------------------

set stage_corners {slow fast}
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/query.tcl
source [file dirname [info script]]/scan_ports.tcl

set_dont_use $dont_use
set_wire_rc -clock -layer $clock_wire_layer

proc lookup {table key} {
  if {[dict exists $table $key]} {
    return [dict get $table $key]
  }
  return 0.0
}

proc cell_area {} {
  set area 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  return $area
}

# =============================================================================
# Macro clock pins off the tree
# =============================================================================

# The tree builder would give the macros a tree of their own, balanced apart
# from the registers. Their clock pins are taken off here and hung on the
# register tree once it stands.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked] && [$iterm getNet] ne "NULL"} {
      lappend macro_clock_pins [list $iterm [clock_port $iterm]]
      $iterm disconnect
    }
  }
}

# =============================================================================
# Clock trees
# =============================================================================

# clk_core enters at the southwest corner. The builder starts at a root buffer
# on the pin and runs a trunk of BUFx16f to the middle of the sinks, then a
# balanced tree over clusters of them. clk_mc starts at mid north.
set tree_options {}
run_hook cts_tree
clock_tree_synthesis \
  -root_buf $clock_root_cell \
  -buf_list $clock_cells \
  {*}$tree_options
estimate_parasitics -placement

# =============================================================================
# Macro clock pins on the register tree
# =============================================================================

# Mean arrival at each clock's registers, at the slow corner
proc register_latency {} {
  set sums {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] is_macro]} continue
    set arrival [get_property $pin arrival_max_rise]
    foreach clock [get_property $pin clocks] {
      dict incr sums [get_name $clock],count
      dict set sums [get_name $clock],sum [expr {[lookup $sums [get_name $clock],sum] + $arrival}]
    }
  }
  set means {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    if {[dict exists $sums $name,count]} {
      dict set means $name [expr {[dict get $sums $name,sum] / [dict get $sums $name,count]}]
    }
  }
  return $means
}
set means [register_latency]

# Scheduled offsets by instance. The schedule lists each offset at SS and at
# FF; the tree is built to the SS one, and the FF one is what this tree gives
# at FF, which the figure check measures.
set offsets {}
set schedule [open $skew_schedule]
set columns {}
while {[gets $schedule line] >= 0} {
  if {[string match #* $line] || $line eq ""} continue
  if {$columns eq ""} {
    set columns [split $line ,]
    set fields [lmap column {instance offset_ss_ps} { lsearch -exact $columns $column }]
    if {-1 in $fields} {
      error "$skew_schedule lacks one of the columns instance and offset_ss_ps"
    }
    continue
  }
  lassign [lmap field $fields { lindex [split $line ,] $field }] instance offset
  dict set offsets $instance $offset
}
close $schedule

# Tree buffers that no clock gate follows, by the clock port they lead to
proc ungated_port {inst} {
  while 1 {
    set net [[$inst findITerm A] getNet]
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] ni $::clock_cells} {
      return ""
    }
  }
}
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $clock_cells} continue
  set port [ungated_port $inst]
  if {$port eq ""} continue
  lassign [$inst getLocation] x y
  set arrival [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
  dict lappend taps $port [list [[$inst findITerm Y] getNet] [microns $x] [microns $y] $arrival]
}

# Each pin gets a buffer of its own beside it, so that the macro's load and
# wire stay off the register nets. The buffer joins the tree net whose
# arrival, with the wire to the pin, comes nearest its target: the registers'
# mean plus the scheduled offset, less the buffer's own delay.
set hung_pins {}
set hung [open $stage_out/macro_clocks.rpt w]
puts $hung [format "%-52s %-6s %-9s %8s %8s  %s" pin clock "offset" "tap aim" tap net]
foreach item $macro_clock_pins {
  lassign $item iterm port
  set inst_name [[$iterm getInst] getName]
  set offset [lookup $offsets $inst_name]
  set target [expr {[dict get $means $port] + $offset - $macro_clock_delay}]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_cost 1e9
  foreach tap [dict get $taps $port] {
    lassign $tap net x y arrival
    set distance [expr {abs($x - [microns $pin_x]) + abs($y - [microns $pin_y])}]
    set cost [expr {abs($arrival - $target) + $clock_wire_cost * $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $tap
    }
  }
  lassign $best net x y arrival
  $iterm connect $net
  set pin [get_pins $inst_name/[[$iterm getMTerm] getName]]
  set buffer [insert_buffer -buffer_cell $macro_clock_cell -load_pins $pin \
    -location [list [microns $pin_x] [microns $pin_y]] -buffer_name macro_clock -net_name macro_clock]
  set_dont_touch $buffer
  lappend hung_pins [list $inst_name [[$iterm getMTerm] getName] $port $offset [$buffer getName]]
  puts $hung [format "%-52s %-6s %+6.1f ps %6.1f ps %6.1f ps  %s" \
    $inst_name/[[$iterm getMTerm] getName] $port $offset $target $arrival [$net getName]]
}

# The wire from the tap to each buffer is only weighed when the tap is chosen,
# and a long one missed its aim by up to 35 ps on clk_mc. The arrivals are
# measured, and a pin that misses by more than the tolerance moves its buffer
# to the tap whose arrival makes up the error.
for {set round 1} {$round <= $macro_clock_rounds} {incr round} {
  estimate_parasitics -placement
  set means [register_latency]
  set moved 0
  foreach item $hung_pins {
    lassign $item inst_name mterm port offset buffer_name
    set arrival [get_property [get_pins $inst_name/$mterm] arrival_max_rise]
    set error [expr {$arrival - [dict get $means $port] - $offset}]
    if {abs($error) <= $macro_clock_miss} continue
    set input [[$block findInst $buffer_name] findITerm A]
    set current [$input getNet]
    set driver [$current getFirstOutput]
    set aim [expr {[get_property [get_pins [[$driver getInst] getName]/Y] arrival_max_rise] - $error}]
    lassign [[$block findInst $buffer_name] getLocation] buffer_x buffer_y
    set best ""
    set best_cost 1e9
    foreach tap [dict get $taps $port] {
      lassign $tap net x y tap_arrival
      set distance [expr {abs($x - [microns $buffer_x]) + abs($y - [microns $buffer_y])}]
      set cost [expr {abs($tap_arrival - $aim) + $clock_wire_cost * $distance}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best $net
      }
    }
    if {$best eq "" || $best eq $current} continue
    set buffer [$block findInst $buffer_name]
    unset_dont_touch $buffer
    $input disconnect
    $input connect $best
    set_dont_touch $buffer
    incr moved
    puts $hung [format "round %d %-46s %+6.1f ps off, now on %s" $round $inst_name/$mterm $error [$best getName]]
  }
  if {$moved == 0} break
}
close $hung
estimate_parasitics -placement

# =============================================================================
# Constraints with the tree
# =============================================================================

# Port budgets now count from the registers' mean arrival.
set clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# =============================================================================
# Repair at SS and FF
# =============================================================================

# Scan enable is left free here, so that the shift paths into the scan inputs
# get hold repair with the functional ones.
unset_case_analysis [get_ports scan_en]
scan_ports_hold_budget
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $cts_setup_margin

set area_before_hold [cell_area]
repair_timing -hold -hold_margin $cts_hold_margin
set hold_area [expr {[cell_area] - $area_before_hold}]

detailed_placement -max_displacement $detail_max_disp
check_placement -verbose
global_connect

# =============================================================================
# Timing at SS and FF
# =============================================================================

set_case_analysis 0 [get_ports scan_en]
scan_ports_functional
estimate_parasitics -placement

foreach corner $stage_corners {
  report_checks -path_delay max -corner $corner -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap input_pins fanout} -digits 1     > $stage_out/setup_paths_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap input_pins fanout} -digits 1     > $stage_out/hold_paths_$corner.rpt
}
report_clock_latency                                 > $stage_out/clock_latency.rpt
report_clock_skew                                    > $stage_out/clock_skew.rpt
report_clock_skew -hold                             >> $stage_out/clock_skew.rpt
report_cts -out_file $stage_out/cts.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_out/electrical.rpt
check_setup -verbose                                 > $stage_out/check_setup.rpt

# Insertion delay and unscheduled skew of each clock at the slow corner, from
# the clock pin to the registers and to the macros less their offsets
set spread {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [$pin instance]
  set name [get_full_name $inst]
  set arrival [get_property $pin arrival_max_rise]
  set scheduled [expr {$arrival - [lookup $offsets $name]}]
  foreach clock [get_property $pin clocks] {
    set key [get_name $clock]
    if {![dict exists $spread $key]} {
      dict set spread $key [list $arrival $arrival $scheduled $scheduled]
    }
    lassign [dict get $spread $key] low high early late
    dict set spread $key [list [expr {min($low, $arrival)}] [expr {max($high, $arrival)}] \
      [expr {min($early, $scheduled)}] [expr {max($late, $scheduled)}]]
  }
}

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

set cells 0
set area [cell_area]
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  } else {
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

set summary [open $stage_out/summary.rpt w]
puts $summary [format "%-28s %10d" "cells, taps included" $cells]
puts $summary [format "%-28s %10.1f um2" "cell area" $area]
puts $summary [format "%-28s %10.1f %%" utilization [expr {100.0 * ($area + $macro_area) / $core_area}]]
puts $summary [format "%-28s %10.1f um2" "hold buffer area" $hold_area]
puts $summary [format "%-28s %10.2f %%" "hold buffer share" [expr {100.0 * $hold_area / $area}]]
foreach {label clock} {core clk_core memory clk_mc} {
  lassign [dict get $spread $clock] low high early late
  puts $summary [format "%-28s %10.1f ps" "$label clock insertion" $high]
  puts $summary [format "%-28s %10.1f ps" "$label clock skew" [expr {$late - $early}]]
}
puts $summary [format "%-28s %10.1f ps" "setup WNS" [worst_slack -max -corner slow]]
puts $summary [format "%-28s %10.1f ps" "setup TNS" [total_negative_slack -max -corner slow]]
puts $summary [format "%-28s %10.1f ps" "hold WNS" [worst_slack -min]]
puts $summary [format "%-28s %10.1f ps" "hold TNS" [total_negative_slack -min]]
foreach corner $stage_corners {
  puts $summary [format "%-28s %10.1f ps" "setup WNS, $corner" [worst_slack -max -corner $corner]]
  puts $summary [format "%-28s %10.1f ps" "hold WNS, $corner" [worst_slack -min -corner $corner]]
  puts $summary [format "%-28s %10.1f ps" "hold TNS, $corner" [total_negative_slack -min -corner $corner]]
}
puts $summary [format "%-28s %10d" "open supply pins" $open_supply]
close $summary

run_hook cts

write_db  $stage_out/karst_scr.odb
write_def $stage_out/karst_scr.def
