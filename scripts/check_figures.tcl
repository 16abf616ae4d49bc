# -----------------------------------------------------------------------------
# check_figures.tcl : layout figures for the specification's targets
# -----------------------------------------------------------------------------

source $::env(FLOW_SETTINGS)
set_thread_count $threads

set stage     $::env(FIGURES_STAGE)
set floorplan $::env(FIGURES_FLOORPLAN)
set measured  $::env(FIGURES_MEASURED)

# The slow corner gives every figure. The fast corner gives the clock arrivals
# alone, so that the skew schedule is judged at both corners; the areas and
# counts do not depend on the corner.
set corner slow
if {[info exists ::env(FIGURES_CORNER)]} {
  set corner $::env(FIGURES_CORNER)
}
if {$corner ni {slow fast}} {
  puts "FAIL unknown corner $corner"
  exit 1
}
set corner_name [dict get {slow SS fast FF} $corner]
set full [expr {$corner eq "slow"}]

set inputs [list $stage/karst_scr.def $stage/karst_scr.spef $floorplan/karst_scr.def $::env(FLOW_SDC)]
foreach input $inputs {
  if {![file readable $input]} {
    puts "FAIL input missing $input"
    exit 1
  }
}

# The figures are written to a new file, which replaces the old one only at
# the end, so that a run that stops leaves no figures behind.
file delete -force $measured
set out [open $measured.new w]
puts $out "stage $stage"
puts $out "floorplan $floorplan"
puts $out "corner $corner_name"

read_lef -tech $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef -library $lef
}
set db [ord::get_db]

proc master_area {master} {
  set dbu [[$::db getTech] getDbUnitsPerMicron]
  return [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Fillers, decaps, taps and antenna diodes carry no logic.
proc is_logic {master} {
  if {[$master isBlock]} { return 0 }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} { return 0 }
  return [expr {![regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]}]
}

# =============================================================================
# Utilization at the floorplan
# =============================================================================

# The floorplan's DEF is read as text, since one session holds one design.
# The core is the box around its rows.
if {$full} {
  set cell_area  0.0
  set macro_area 0.0
  set section ""
  set core_box {}
  set file [open $floorplan/karst_scr.def]
  while {[gets $file line] >= 0} {
    if {[regexp {^COMPONENTS } $line]} { set section components; continue }
    if {[regexp {^END COMPONENTS} $line]} { set section ""; continue }
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units]} continue
    if {[regexp {^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)} $line -> x y nx ny sx sy]} {
      set x1 [expr {$x + ($nx - 1) * $sx + round($site_width * $def_units)}]
      set y1 [expr {$y + ($ny - 1) * $sy + round($row_height * $def_units)}]
      if {$core_box eq ""} {
        set core_box [list $x $y $x1 $y1]
      }
      lassign $core_box bx0 by0 bx1 by1
      set core_box [list [expr {min($bx0, $x)}] [expr {min($by0, $y)}] [expr {max($bx1, $x1)}] [expr {max($by1, $y1)}]]
      continue
    }
    if {$section eq "components" && [regexp {^\s*- (\S+) (\S+)} $line -> name master_name]} {
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "unknown master $master_name in the floorplan"
      }
      if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
      } elseif {[is_logic $master]} {
        set cell_area [expr {$cell_area + [master_area $master]}]
      }
    }
  }
  close $file

  if {$core_box ne ""} {
    lassign $core_box x0 y0 x1 y1
    puts $out [format "floorplan_core_area %.2f" [expr {($x1 - $x0) * ($y1 - $y0) / double($def_units * $def_units)}]]
  }
  puts $out [format "floorplan_cell_area %.2f" $cell_area]
  puts $out [format "floorplan_macro_area %.2f" $macro_area]
}

# =============================================================================
# Final layout
# =============================================================================

# The macros have one typical view, which serves both corners.
foreach lib [concat [set ${corner}_cell_libs] $macro_libs] {
  read_liberty $lib
}
read_def $stage/karst_scr.def
set block [ord::get_db_block]

# =============================================================================
# Cell counts and hold buffers
# =============================================================================

# Hold repair names every buffer and delay cell it inserts hold<N>, and no
# other step uses that prefix.
if {$full} {
  set logic_cells 0
  set slvt_cells 0
  set logic_area 0.0
  set hold_cells 0
  set hold_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_logic $master]} continue
    set area [master_area $master]
    incr logic_cells
    set logic_area [expr {$logic_area + $area}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt_cells
    }
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      incr hold_cells
      set hold_area [expr {$hold_area + $area}]
    }
  }
  puts $out "logic_cells $logic_cells"
  puts $out "slvt_cells $slvt_cells"
  puts $out [format "cell_area %.2f" $logic_area]
  puts $out "hold_cells $hold_cells"
  puts $out [format "hold_area %.2f" $hold_area]
}
flush $out

# =============================================================================
# Clock arrivals at the corner with extracted wires
# =============================================================================

read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef $stage/karst_scr.spef

# Drivers without extracted wires, other than outputs that drive nothing
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {[regexp {Found (\d+) unannotated drivers} $annotation]} {
  set unannotated 0
  foreach line [split $annotation "\n"] {
    if {![regexp {^ (\S+/\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    }
    if {$pin eq ""} {
      incr unannotated
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unannotated
    }
  }
  puts $out "unannotated_drivers $unannotated"
}

# A sink is gated when a clock gate stands between it and the clock port.
proc gated {net} {
  set key [$net getName]
  if {[dict exists $::gated_net $key]} {
    return [dict get $::gated_net $key]
  }
  set result 0
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set result 1
    } else {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set result [gated [$input getNet]]
          break
        }
      }
    }
  }
  dict set ::gated_net $key $result
  return $result
}
set gated_net {}

# Sinks are the register and macro clock pins. The arrival of a rising edge
# is taken midway between its early and late arrival, as the constraints take
# the mean arrival, so that the 5% derates cancel.
set sinks [all_registers -edge_triggered -clock_pins]

# A macro pin that has only setup and hold checks, such as a register file's
# write clock, is no register clock pin, so every macro pin that a clock
# reaches is added.
set found {}
foreach pin $sinks {
  dict set found [get_full_name $pin] 1
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set cell [get_cells -quiet [$inst getName]]
  if {$cell eq ""} {
    puts $out "sink none macro direct [$inst getName]/clock unmeasured"
    continue
  }
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[llength [get_property $pin clocks]] && ![dict exists $found [get_full_name $pin]]} {
      lappend sinks $pin
    }
  }
}

# A free spare flip-flop has its clock pin tied low, so no clock reaches it;
# it is counted apart. One that a fix has put on a clock is a sink as any.
set spare_sinks 0
foreach pin $sinks {
  set iterm [sta::sta_to_db_pin $pin]
  set kind [expr {[[[$iterm getInst] getMaster] isBlock] ? "macro" : "register"}]
  set net [$iterm getNet]
  set behind [expr {$net ne "NULL" && [gated $net] ? "gated" : "direct"}]
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  if {[llength $clocks] == 0 && [string match $spare_prefix* [[$iterm getInst] getName]]} {
    incr spare_sinks
    continue
  }
  if {[llength $clocks] == 0} {
    set clocks none
  }
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  foreach clock $clocks {
    if {$clock eq "none" || ![string is double -strict $late] || abs($late) > 1e6} {
      puts $out [format "sink %s %s %s %s unmeasured" $clock $kind $behind [get_full_name $pin]]
    } else {
      puts $out [format "sink %s %s %s %s %.2f" $clock $kind $behind [get_full_name $pin] [expr {($early + $late) / 2}]]
    }
  }
}

puts $out "spare_clock_pins $spare_sinks"
close $out
file rename -force $measured.new $measured
exit 0
