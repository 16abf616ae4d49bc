# -----------------------------------------------------------------------------
# scan_enable.tcl : the buffer tree of scan_en
# -----------------------------------------------------------------------------

# scan_en drives the scan enable of every scan flop and the test enable of
# every clock gate, about 30,000 pins. Left to the electrical repair it became
# a chain of up to 27 buffers and inverters, which reached the pins 64 ps to
# 2.4 ns after the port. This builds a balanced tree instead: the pins are
# split in halves by place until each group holds at most
# $scan_enable_leaf_sinks, and a buffer at the centre of its group drives each
# group ($scan_enable_leaf_cell) and each block of 2^$scan_enable_level_bits
# groups above it, up to a trunk buffer at the centre of all pins and a root
# buffer at the port ($scan_enable_cells from the root down), with repeaters
# on the long way from the port to the trunk. The tree's cells and nets are
# kept from later repairs, which would otherwise hang weak buffers on its long
# nets. Only the sinks' pins are looked at, never instance names.

# Sinks of a net through buffers and inverters: {sinks cells}. A sink that
# an odd number of inverters drives would take the inverse of scan_en.
proc scan_enable_fanout {net} {
  set sinks {}
  set cells {}
  set frontier [list [list $net 0]]
  while {[llength $frontier]} {
    set frontier [lassign $frontier item]
    lassign $item net inverted
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB|CKBUF|INV|CKINV)} $name]} {
        lappend cells $inst
        set flip [regexp {INV} $name]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend frontier [list [$output getNet] [expr {$inverted ^ $flip}]]
          }
        }
      } else {
        if {$inverted} {
          error "scan_enable: [$inst getName]/[[$iterm getMTerm] getName] takes scan_en inverted"
        }
        lappend sinks $iterm
      }
    }
  }
  return [list $sinks $cells]
}

# Centre of a list of {x y} in database units
proc scan_enable_centre {points} {
  set sx 0.0
  set sy 0.0
  foreach point $points {
    set sx [expr {$sx + [lindex $point 0]}]
    set sy [expr {$sy + [lindex $point 1]}]
  }
  set count [llength $points]
  return [list [expr {round($sx / $count)}] [expr {round($sy / $count)}]]
}

# Halves of a group of sink indices, split across its longer side at the median
proc scan_enable_halves {group} {
  set xs [lmap index $group { lindex $::scan_enable_points $index 0 }]
  set ys [lmap index $group { lindex $::scan_enable_points $index 1 }]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed [lmap index $group { list [lindex $::scan_enable_points $index $axis] $index }]
  set sorted [lmap pair [lsort -integer -index 0 $keyed] { lindex $pair 1 }]
  set middle [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 $middle-1] [lrange $sorted $middle end]]
}

# One buffer of the tree, placed with its centre at {x y} inside the core
proc scan_enable_buffer {name master at input_net} {
  global block
  set inst [odb::dbInst_create $block $master $name]
  set core [$block getCoreArea]
  lassign $at x y
  set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  lappend ::scan_enable_built $inst $net
  return $net
}

# Cell of a step from the root down; the last one listed serves every step
# below it but the leaves
proc scan_enable_cell {step {leaf 0}} {
  set name [lindex $::scan_enable_cells [expr {min($step, [llength $::scan_enable_cells] - 1)}]]
  if {$leaf} {
    set name $::scan_enable_leaf_cell
  }
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "scan_enable: no cell $name"
  }
  return $master
}

proc scan_enable_tree {report_file} {
  global block scan_enable_leaf_sinks scan_enable_level_bits
  set db [ord::get_db]
  set port [$block findBTerm scan_en]
  set port_net [$port getNet]

  # Any earlier buffering is taken out, so that every sink hangs on the port.
  lassign [scan_enable_fanout $port_net] sinks cells
  foreach inst $cells {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
      }
    }
  }
  foreach iterm $sinks {
    if {[$iterm getNet] ne $port_net} {
      $iterm disconnect
      $iterm connect $port_net
    }
  }
  set old_nets {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend old_nets [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  foreach net $old_nets {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }

  # Places of the sinks
  set ::scan_enable_points {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend ::scan_enable_points [list $x $y]
  }
  set count [llength $sinks]

  # Groups by halving: depth d holds 2^d groups, in order, so that the group
  # i of depth d lies inside group i >> k of depth d - k.
  set depth 0
  while {$count > $scan_enable_leaf_sinks * (1 << $depth)} {
    incr depth
  }
  set levels {}
  for {set level $depth} {$level > 0} {incr level -$scan_enable_level_bits} {
    lappend levels $level
  }
  lappend levels 0
  set groups [list [lsearch -all [lrepeat $count 1] 1]]
  dict set by_depth 0 $groups
  for {set level 1} {$level <= $depth} {incr level} {
    set next {}
    foreach group $groups {
      lappend next {*}[scan_enable_halves $group]
    }
    set groups $next
    if {$level in $levels} {
      dict set by_depth $level $groups
    }
  }

  # Centres: of the sinks for the leaf groups, of the buffers below for the rest
  set centres {}
  set below {}
  foreach level $levels {
    set at {}
    set index 0
    foreach group [dict get $by_depth $level] {
      if {$below eq ""} {
        lappend at [scan_enable_centre [lmap sink $group { lindex $::scan_enable_points $sink }]]
      } else {
        set ratio [expr {1 << ($below - $level)}]
        lappend at [scan_enable_centre [lrange [dict get $centres $below] [expr {$index * $ratio}] [expr {($index + 1) * $ratio - 1}]]]
      }
      incr index
    }
    dict set centres $level $at
    set below $level
  }

  # Root at the port, then the trunk and the levels from the top down
  foreach iterm $sinks {
    $iterm disconnect
  }
  set port_box [$port getBBox]
  set port_at [list [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
  set ::scan_enable_built {}
  set root_net [scan_enable_buffer scan_en_tree_root [scan_enable_cell 0] $port_at $port_net]

  # The way from the port to the trunk is long, so repeaters of the root's
  # cell split it into lengths of at most $scan_enable_max_wire microns.
  lassign $port_at x0 y0
  lassign [lindex [dict get $centres 0] 0] x1 y1
  set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double([$block getDbUnitsPerMicron])}]
  set repeaters [expr {max(0, int(ceil($length / $::scan_enable_max_wire)) - 1)}]
  for {set index 1} {$index <= $repeaters} {incr index} {
    set share [expr {$index / double($repeaters + 1)}]
    set at [list [expr {round($x0 + $share * ($x1 - $x0))}] [expr {round($y0 + $share * ($y1 - $y0))}]]
    set root_net [scan_enable_buffer scan_en_tree_repeater_$index [scan_enable_cell 0] $at $root_net]
  }
  set upper_nets [list $root_net]
  set upper_level ""
  set step 1
  set buffers [expr {1 + $repeaters}]
  set lines {}
  foreach level [lreverse $levels] {
    set nets {}
    set index 0
    set master [scan_enable_cell $step [expr {$level == $depth}]]
    foreach at [dict get $centres $level] {
      set parent [expr {$upper_level eq "" ? 0 : $index >> ($level - $upper_level)}]
      lappend nets [scan_enable_buffer scan_en_tree_${level}_$index $master $at [lindex $upper_nets $parent]]
      incr index
    }
    lappend lines [format "%-28s %6d  %s" "depth $level buffers" $index [$master getName]]
    incr buffers $index
    set upper_nets $nets
    set upper_level $level
    incr step
  }
  set leaf_groups [dict get $by_depth $depth]
  set index 0
  set most 0
  set least $count
  foreach group $leaf_groups {
    foreach sink $group {
      [lindex $sinks $sink] connect [lindex $upper_nets $index]
    }
    set most [expr {max($most, [llength $group])}]
    set least [expr {min($least, [llength $group])}]
    incr index
  }

  # Once wired, the tree's cells and nets are kept as they are.
  foreach object $::scan_enable_built {
    $object setDoNotTouch 1
  }

  set report [open $report_file w]
  puts $report [format "%-28s %6d" "sinks" $count]
  puts $report [format "%-28s %6d" "buffers taken out" [llength $cells]]
  puts $report [format "%-28s %6d  %s" "root buffer" 1 [[scan_enable_cell 0] getName]]
  puts $report [format "%-28s %6d  %s, %.0f um to the trunk" "repeaters" $repeaters [[scan_enable_cell 0] getName] $length]
  foreach line $lines {
    puts $report $line
  }
  puts $report [format "%-28s %6d" "buffers" $buffers]
  puts $report [format "%-28s %6d to %d" "sinks per leaf buffer" $least $most]
  close $report
  unset ::scan_enable_points ::scan_enable_built
  return $buffers
}
