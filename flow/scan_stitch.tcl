# -----------------------------------------------------------------------------
# scan_stitch.tcl : stitch scan chains by location within each domain
# -----------------------------------------------------------------------------

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/query.tcl

set db [ord::get_db]

proc center {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc is_flop {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

# Domain of the clock that launches a driver pin: a flop's clock, or the read
# clock of a macro.
proc launch_domain {iterm} {
  set inst [$iterm getInst]
  if {[is_flop $inst]} {
    return [clock_port [$inst findITerm CLK]]
  }
  if {[[$inst getMaster] isBlock]} {
    foreach pin {rclk clk} {
      set clock [$inst findITerm $pin]
      if {$clock ne "NULL"} {
        return [clock_port $clock]
      }
    }
  }
  return ""
}

# True where the data input of a flop sees, through a few gates, a register of
# another domain: the first stage of a synchronizer or any other crossing.
proc receives_crossing {inst domain} {
  set frontier [list [[$inst findITerm D] getNet]]
  set seen {}
  for {set depth 0} {$depth < 6 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set source [launch_domain $iterm]
        if {$source ne ""} {
          if {$source ne $domain} {
            return 1
          }
          continue
        }
        foreach input [$driver getITerms] {
          if {[$input isInputSignal]} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return 0
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[[$iterm getInst] getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}

# =============================================================================
# Flops by domain
# =============================================================================

set core_area [$block getCoreArea]
set core_y0   [microns [$core_area yMin]]

# Spare flops are scan flops too, but their inputs are tied and they stay
# out of every chain, so that a metal-only fix can take one.
set flops {}
set spare_flops 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  if {[string match $spare_prefix* [$inst getName]]} {
    incr spare_flops
    continue
  }
  set domain [clock_port [$inst findITerm CLK]]
  dict lappend flops $domain $inst
}
puts "scan: $spare_flops spare flops left out of the chains"
foreach domain [dict keys $flops] {
  if {![dict exists $scan_chains $domain]} {
    error "scan flops on clock $domain, which has no chains"
  }
}

# =============================================================================
# Chains
# =============================================================================

# Flops are ordered along a serpentine over horizontal bands, and each chain
# takes an equal run of that order, so a chain covers a compact area.
set report [open $stage_out/chains.rpt w]
set listing [open $stage_out/chains.txt w]
dict for {domain count} $scan_chains {
  set keyed {}
  foreach inst [dict get $flops $domain] {
    lassign [center $inst] x y
    set band [expr {int(($y - $core_y0) / $scan_band)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  set ordered [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $item 2 }]

  set total  [llength $ordered]
  set prefix [dict get {clk_core core clk_mc mc} $domain]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last  [expr {($chain + 1) * $total / $count - 1}]
    set members [lrange $ordered $first $last]

    # A chain must not end on a register that samples another domain.
    set end [expr {[llength $members] - 1}]
    for {set index $end} {$index > 0 && [receives_crossing [lindex $members $index] $domain]} {incr index -1} {}
    if {$index != $end} {
      set moved [lindex $members $index]
      lset members $index [lindex $members $end]
      lset members $end $moved
    }

    set previous [port_net "scan_in_${prefix}\[$chain\]"]
    foreach inst $members {
      [$inst findITerm SI] connect $previous
      set previous [output_net [$inst findITerm QN]]
      puts $listing "$prefix $chain [$inst getName]"
    }

    # The chain output leaves through its own buffer, so the last flop's
    # functional net stays as it is.
    set out_port [$block findBTerm "scan_out_${prefix}\[$chain\]"]
    set old_net  [$out_port getNet]
    if {$old_net ne "NULL"} {
      $out_port disconnect
      if {[llength [$old_net getITerms]] <= 1 && [llength [$old_net getBTerms]] == 0} {
        foreach iterm [$old_net getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $old_net
      }
    }
    set driver [odb::dbInst_create $block [$db findMaster $scan_out_buffer] "scan_out_${prefix}_${chain}_driver"]
    set out_net [odb::dbNet_create $block "scan_out_${prefix}_${chain}"]
    [$driver findITerm A] connect $previous
    [$driver findITerm Y] connect $out_net
    $out_port connect $out_net
    set last_box [[lindex $members end] getBBox]
    $driver setLocation [$last_box xMin] [$last_box yMin]
    $driver setPlacementStatus PLACED

    puts $report [format "%-8s %2d %6d flops  first %-40s last %s" $domain $chain [llength $members] \
      [[lindex $members 0] getName] [[lindex $members end] getName]]
  }
}
puts $report [format "%-8s %6d flops  left out of the chains" spare $spare_flops]
close $listing
close $report
global_connect

write_db  $stage_out/karst_scr.odb
write_def $stage_out/karst_scr.def
