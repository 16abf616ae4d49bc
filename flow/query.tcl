# -----------------------------------------------------------------------------
# query.tcl : design queries for the layout scripts
# -----------------------------------------------------------------------------

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

# Walks back from a clock pin through buffers, inverters and clock gates to the
# port that drives it.
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next ""
    foreach input [[$driver getInst] getITerms] {
      if {![$input isInputSignal]} continue
      if {$next eq "" || [[$input getMTerm] getName] eq "CLK"} {
        set next $input
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

proc by_name {insts} {
  set named [lsort -dictionary -index 0 [lmap inst $insts { list [$inst getName] $inst }]]
  return [lmap pair $named { lindex $pair 1 }]
}
