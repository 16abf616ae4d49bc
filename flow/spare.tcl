# -----------------------------------------------------------------------------
# spare.tcl : groups of spare cells, placed after global placement
# -----------------------------------------------------------------------------

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/query.tcl

set db [ord::get_db]

proc spare_master {base} {
  set master [$::db findMaster ${base}_ASAP7_75t_$::spare_flavour]
  if {$master eq "NULL"} {
    error "no cell ${base}_ASAP7_75t_$::spare_flavour for the spare groups"
  }
  return $master
}

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# =============================================================================
# Spare area
# =============================================================================

# The spare area follows from the cell area as placed, so the group count
# follows the design when it changes.
set cell_area 0.0
foreach inst [$block getInsts] {
  if {[string match $spare_prefix* [$inst getName]]} {
    error "[$inst getName] is already in the design"
  }
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}

set tie_master [spare_master $spare_tie_cell]
set group_area [master_area $tie_master]
set group_cells 1
foreach {base count} $spare_group {
  set group_area [expr {$group_area + $count * [master_area [spare_master $base]]}]
  incr group_cells $count
}
set groups [expr {max(1, round($spare_share * $cell_area / $group_area))}]

# =============================================================================
# Dense units
# =============================================================================

# A unit's cells are its registers, by name, and the gates that feed them.
# The database escapes the brackets of names that are not bus bits.
proc dense_unit {name} {
  set name [string map {\\ {}} $name]
  foreach pattern $::spare_dense_units {
    if {[regexp $pattern $name]} {
      return 1
    }
  }
  return 0
}
set unit_registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![is_register $inst]} continue
  if {[dense_unit [$inst getName]]} {
    lappend unit_registers $inst
  }
}
set dense [fanin_cone $unit_registers]
foreach inst $unit_registers {
  dict set dense [$inst getName] $inst
}

# Global placement leaves a few cells over the macros and the keep-outs of
# the FIFO pin channels, where the legalizer moves them away; they are no
# places for a group.
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[microns [$box xMin]] - $macro_halo}] [expr {[microns [$box yMin]] - $macro_halo}] \
      [expr {[microns [$box xMax]] + $macro_halo}] [expr {[microns [$box yMax]] + $macro_halo}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
proc kept_out {x y} {
  foreach box $::keepouts {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# Each placed cell is a point weighted by its area, the dense units' cells by
# spare_dense_weight times their area. Taps and macros have no weight.
set points {}
set dense_area 0.0
set skipped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] eq $tap_cell} continue
  set area [master_area $master]
  if {[dict exists $dense [$inst getName]]} {
    set dense_area [expr {$dense_area + $area}]
    set area [expr {$area * $spare_dense_weight}]
  }
  lassign [center $inst] x y
  if {[kept_out $x $y]} {
    incr skipped
    continue
  }
  lappend points [list $x $y $area [$inst getName]]
}

# =============================================================================
# Group places
# =============================================================================

# Weighted bisection: a set of points that gets n groups is cut across its
# longer side where the weight before the cut is the share of the lower
# floor(n/2) groups, until each set has one group. Each group so serves the
# same weight of cells, and its place is the cell of its set nearest to the
# set's weighted centre, which is never on a macro or a keep-out.
proc bisect {points n} {
  if {$n == 1} {
    set sum 0.0
    set sx 0.0
    set sy 0.0
    foreach point $points {
      lassign $point x y w
      set sum [expr {$sum + $w}]
      set sx  [expr {$sx + $w * $x}]
      set sy  [expr {$sy + $w * $y}]
    }
    set cx [expr {$sx / $sum}]
    set cy [expr {$sy / $sum}]
    set best ""
    set best_distance 1e12
    foreach point $points {
      lassign $point x y w name
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $x $y $name]
      }
    }
    return [list $best]
  }
  set x0 1e12; set x1 -1e12; set y0 1e12; set y1 -1e12
  set total 0.0
  foreach point $points {
    lassign $point x y w
    set x0 [expr {min($x0, $x)}]; set x1 [expr {max($x1, $x)}]
    set y0 [expr {min($y0, $y)}]; set y1 [expr {max($y1, $y)}]
    set total [expr {$total + $w}]
  }
  set axis  [expr {($x1 - $x0) >= ($y1 - $y0) ? 0 : 1}]
  set other [expr {1 - $axis}]
  set sorted [lsort -real -index $axis [lsort -real -index $other [lsort -index 3 $points]]]
  set low_n  [expr {$n / 2}]
  set target [expr {$total * $low_n / $n}]
  set sum 0.0
  set cut 0
  foreach point $sorted {
    set sum [expr {$sum + [lindex $point 2]}]
    incr cut
    if {$sum >= $target} break
  }
  set cut [expr {min(max($cut, $low_n), [llength $sorted] - ($n - $low_n))}]
  return [concat [bisect [lrange $sorted 0 [expr {$cut - 1}]] $low_n] \
                 [bisect [lrange $sorted $cut end] [expr {$n - $low_n}]]]
}

set places [bisect $points $groups]

# Groups are numbered from the south-west, in bands of 20 um from south to
# north and from west to east in each band.
set core    [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set keyed {}
foreach place $places {
  lassign $place x y
  lappend keyed [list [expr {int(($y - $core_y0) / 20.0)}] $x $place]
}
set places [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $item 2 }]

# =============================================================================
# Groups
# =============================================================================

# The cells of a group stand in spare_group_rows rows around its place, the
# widest first, each in the row with the least width so far. The legalizer of
# the next placement step makes them legal. Every input is tied to the
# group's tie cell and every output is left open.
set width [string length $groups]
set group_index 0
set spare_cells 0
set spare_area 0.0
set dense_groups 0
set listing [open $stage_out/spare_groups.txt w]
foreach place $places {
  lassign $place cx cy anchor
  incr group_index
  set group [format "%sg%0${width}d" $spare_prefix $group_index]
  if {[dict exists $dense $anchor]} {
    incr dense_groups
  }

  set members {}
  foreach {base count} $spare_group {
    for {set k 0} {$k < $count} {incr k} {
      lappend members [list [string tolower $base]_$k [spare_master $base]]
    }
  }
  set tie_name ${group}_tie
  set tie_net [odb::dbNet_create $block ${group}_tie_lo]

  set rows {}
  for {set row 0} {$row < $spare_group_rows} {incr row} {
    lappend rows 0.0
  }
  set laid {}
  foreach member [lsort -decreasing -real -index 2 [lmap member $members {
      list {*}$member [microns [[lindex $member 1] getWidth]] }]] {
    lassign $member suffix master member_width
    set row 0
    for {set r 1} {$r < $spare_group_rows} {incr r} {
      if {[lindex $rows $r] < [lindex $rows $row]} {
        set row $r
      }
    }
    lappend laid [list $suffix $master $row [lindex $rows $row]]
    lset rows $row [expr {[lindex $rows $row] + $member_width}]
  }
  set row_width [tcl::mathfunc::max {*}$rows]
  set left   [expr {$core_x0 + round(($cx - $row_width / 2 - $core_x0) / $site_width) * $site_width}]
  set bottom [expr {$core_y0 + round(($cy - $spare_group_rows * $row_height / 2 - $core_y0) / $row_height) * $row_height}]
  set left   [expr {min(max($left, $core_x0), $core_x1 - $row_width)}]
  set bottom [expr {min(max($bottom, $core_y0), $core_y1 - $spare_group_rows * $row_height)}]

  set tie [odb::dbInst_create $block $tie_master $tie_name]
  [$tie findITerm $spare_tie_pin] connect $tie_net
  $tie setLocation [expr {round(($left + $row_width) * $dbu)}] [expr {round($bottom * $dbu)}]
  $tie setPlacementStatus PLACED
  set names [list $tie_name]
  set area [master_area $tie_master]

  foreach item $laid {
    lassign $item suffix master row offset
    set inst [odb::dbInst_create $block $master ${group}_$suffix]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      if {[$mterm getIoType] eq "INPUT"} {
        $iterm connect $tie_net
      }
    }
    $inst setLocation [expr {round(($left + $offset) * $dbu)}] [expr {round(($bottom + $row * $row_height) * $dbu)}]
    $inst setPlacementStatus PLACED
    lappend names [$inst getName]
    set area [expr {$area + [master_area $master]}]
  }
  set_dont_touch [concat $names [list ${group}_tie_lo]]

  incr spare_cells [llength $names]
  set spare_area [expr {$spare_area + $area}]
  puts $listing [format "%-12s %8.3f %8.3f %3d %s" $group $left $bottom [llength $names] \
    [expr {[dict exists $dense $anchor] ? "dense" : "other"}]]
}
close $listing
global_connect

# Every spare cell must now be under dont_touch, or repair could size or
# remove it.
set loose {}
foreach inst [$block getInsts] {
  if {[string match $spare_prefix* [$inst getName]] && ![$inst isDoNotTouch]} {
    lappend loose [$inst getName]
  }
}
if {[llength $loose]} {
  error "spare cells without dont_touch: [lrange $loose 0 9]"
}

# =============================================================================
# Results
# =============================================================================

set report [open $stage_out/spare.rpt w]
puts $report [format "%-32s %10.1f um2" "cell area as placed" $cell_area]
puts $report [format "%-32s %10.2f %%" "spare share asked" [expr {100.0 * $spare_share}]]
puts $report [format "%-32s %10d cells, %.3f um2" "group" $group_cells $group_area]
puts $report [format "%-32s %10d" "groups" $groups]
puts $report [format "%-32s %10d" "spare cells" $spare_cells]
puts $report [format "%-32s %10.1f um2" "spare area" $spare_area]
puts $report [format "%-32s %10.2f %%" "spare share of the cell area" [expr {100.0 * $spare_area / $cell_area}]]
puts $report [format "%-32s %10d cells, %.1f um2" "dense units" [dict size $dense] $dense_area]
puts $report [format "%-32s %10.1f" "dense weight" $spare_dense_weight]
puts $report [format "%-32s %10d" "groups on dense units" $dense_groups]
puts $report [format "%-32s %10d" "cells over macros, left out" $skipped]
close $report
puts "spare: $groups groups of $group_cells cells, [format %.1f $spare_area] um2\
  ([format %.2f [expr {100.0 * $spare_area / $cell_area}]]% of [format %.1f $cell_area] um2),\
  $dense_groups on the dense units"

write_db  $stage_out/karst_scr.odb
write_def $stage_out/karst_scr.def
