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

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master findMTerm CLK] ne "NULL"}]
}

# Gates that drive the data inputs of the given registers and macros, back to
# the first register or port, as a dict by name.
proc fanin_cone {sinks} {
  set frontier {}
  foreach inst $sinks {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![$iterm isClocked]} {
        lappend frontier [$iterm getNet]
      }
    }
  }
  set cone {}
  set seen {}
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      if {[dict exists $seen [$net getId]]} continue
      dict set seen [$net getId] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_register $inst] || [dict exists $cone [$inst getName]]} continue
        dict set cone [$inst getName] $inst
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return $cone
}
