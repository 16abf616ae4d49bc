# -----------------------------------------------------------------------------
# pin_slack.tcl : setup slack, arrival and required time of every pin
# -----------------------------------------------------------------------------

set stage_corners {slow fast}
set clock_tree_built 1
source [file dirname [info script]]/load.tcl

set_propagated_clock [all_clocks]
foreach corner $stage_corners {
  read_spef -corner $corner $::env(STAGE_SPEF)
}

# =============================================================================
# Pins
# =============================================================================

proc worst {values} {
  set numbers {}
  foreach value $values {
    if {[string is double -strict $value]} {
      lappend numbers $value
    }
  }
  if {$numbers eq {}} {
    return "-"
  }
  return [format %.1f [tcl::mathfunc::max {*}$numbers]]
}

proc first {values} {
  set numbers {}
  foreach value $values {
    if {[string is double -strict $value]} {
      lappend numbers $value
    }
  }
  if {$numbers eq {}} {
    return "-"
  }
  return [format %.1f [tcl::mathfunc::min {*}$numbers]]
}

set report [open $stage_out/pin_slack.txt w]
foreach pin [get_pins -hierarchical *] {
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack]} {
    continue
  }
  set arrival  [worst [list [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]]]
  set required [first [list [get_property $pin required_max_rise] [get_property $pin required_max_fall]]]
  puts $report "[get_full_name $pin] [format %.1f $slack] $arrival $required"
}
close $report
