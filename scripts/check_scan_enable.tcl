# -----------------------------------------------------------------------------
# check_scan_enable.tcl : scan_en's tree and timing in the shift mode, one corner
# -----------------------------------------------------------------------------

# Reads the stage's DEF and extraction with the corner's libraries and the
# shift mode's constraints, as sign-off does (parasitics ahead of the
# constraints, so that the reference registers are chosen on the extracted
# layout), and writes one line a figure:
#   scan_enable CORNER NAME VALUE
# The sinks are the pins that scan_en reaches through buffers and inverters:
# the scan enables of the scan flops and the test enables of the clock gates.

source $::env(FLOW_SETTINGS)
set_thread_count $threads

set stage    $::env(SCAN_ENABLE_STAGE)
set corner   $::env(SCAN_ENABLE_CORNER)
set sdc      $::env(SCAN_ENABLE_SDC)
set measured $::env(SCAN_ENABLE_MEASURED)
set label    [dict get {slow ss fast ff} $corner]

foreach input [list $stage/karst_scr.def $stage/karst_scr.spef $sdc] {
  if {![file readable $input]} {
    puts "FAIL input missing $input"
    exit 1
  }
}
file delete -force $measured
set out [open $measured.new w]

read_lef -tech $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef -library $lef
}
foreach lib [concat [set ${corner}_cell_libs] $macro_libs] {
  read_liberty $lib
}
read_def $stage/karst_scr.def
read_spef $stage/karst_scr.spef
set clock_tree_built 1
read_sdc $sdc
set block [ord::get_db_block]

proc figure {name value} {
  puts $::out "scan_enable $::label $name $value"
}

# =============================================================================
# Tree
# =============================================================================

# Sinks through buffers and inverters, with the cells and the deepest level
set port [$block findBTerm scan_en]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  puts "FAIL scan_en has no net"
  exit 1
}
set sinks {}
set cells 0
set levels 0
set inverted_sinks 0
set frontier [list [list [$port getNet] 0 0]]
while {[llength $frontier]} {
  set frontier [lassign $frontier item]
  lassign $item net level inverted
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|CKBUF|INV|CKINV)} $master]} {
      incr cells
      set flip [regexp {INV} $master]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend frontier [list [$output getNet] [expr {$level + 1}] [expr {$inverted ^ $flip}]]
        }
      }
    } else {
      lappend sinks [list $iterm $master]
      set levels [expr {max($levels, $level)}]
      incr inverted_sinks $inverted
    }
  }
}
set flops 0
set gates 0
set others 0
foreach sink $sinks {
  lassign $sink iterm master
  set name [[$iterm getMTerm] getName]
  if {[string match SDF* $master] && $name eq "SE"} {
    incr flops
  } elseif {[string match ICG* $master] && $name eq "SE"} {
    incr gates
  } else {
    incr others
  }
}
figure sinks [llength $sinks]
figure flop_enables $flops
figure gate_enables $gates
figure other_sinks $others
figure inverted_sinks $inverted_sinks
figure buffers $cells
figure levels $levels

# =============================================================================
# Timing in the shift mode
# =============================================================================

# A sink's slack is that of scan_en's paths, which alone reach it. A sink
# without a check at this corner counts as untimed.
# The port's own late and early arrival of each edge, once the arrivals are
# found, over the delays against both shift clocks
sta::worst_slack_cmd max
set port_pin [sta::get_port_pin_error port [get_ports scan_en]]
set start {}
foreach key {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
  set time [get_property $port_pin $key]
  if {![string is double -strict $time] || abs($time) > 1e6} {
    puts "FAIL scan_en has no arrival at its port"
    exit 1
  }
  dict set start $key $time
}
set setup 1e30
set hold 1e30
set setup_pin ""
set hold_pin ""
set untimed_setup 0
set untimed_hold 0
set early 1e30
set late -1e30
set early_pin ""
set late_pin ""
set missing 0
foreach sink $sinks {
  lassign $sink iterm master
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [sta::find_pin $name]
  set name [string map {\\ {}} $name]
  if {$pin eq "NULL" || $pin eq ""} {
    incr missing
    continue
  }
  set slack_max [get_property $pin slack_max]
  set slack_min [get_property $pin slack_min]
  if {![string is double -strict $slack_max] || abs($slack_max) > 1e6} {
    incr untimed_setup
  } elseif {$slack_max < $setup} {
    set setup $slack_max
    set setup_pin $name
  }
  if {![string is double -strict $slack_min] || abs($slack_min) > 1e6} {
    incr untimed_hold
  } elseif {$slack_min < $hold} {
    set hold $slack_min
    set hold_pin $name
  }

  # Delay from the port: the late arrival less the port's late one, and the
  # early arrival less the port's early one, for either edge. The port's
  # delays against the two shift clocks differ by a constant, so the same
  # one leads at the port and at the pin.
  foreach edge {rise fall} {
    set a [expr {[get_property $pin arrival_max_$edge] - [dict get $start arrival_max_$edge]}]
    set b [expr {[get_property $pin arrival_min_$edge] - [dict get $start arrival_min_$edge]}]
    if {$a > $late} {
      set late $a
      set late_pin $name
    }
    if {$b < $early} {
      set early $b
      set early_pin $name
    }
  }
}
figure sinks_not_found $missing
figure untimed_setup $untimed_setup
figure untimed_hold $untimed_hold
if {$setup_pin ne ""} {
  figure setup_slack [format %.2f $setup]
  figure setup_pin $setup_pin
}
if {$hold_pin ne ""} {
  figure hold_slack [format %.2f $hold]
  figure hold_pin $hold_pin
}
if {$late_pin ne ""} {
  figure latency_min [format %.2f $early]
  figure latency_max [format %.2f $late]
  figure latency_min_pin $early_pin
  figure latency_max_pin $late_pin
}

# The mode as a whole at this corner, for the report
figure mode_setup_slack [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
figure mode_hold_slack [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd min]]]

close $out
file rename -force $measured.new $measured
exit 0
