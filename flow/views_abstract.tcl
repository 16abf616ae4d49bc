# -----------------------------------------------------------------------------
# views_abstract.tcl : abstract LEF of the routed block
# -----------------------------------------------------------------------------

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/settings/views.tcl

set tech       [[ord::get_db] getTech]
set lef_file   $::env(VIEWS_OUT)
set die        [$block getDieArea]
set origin_x   [$die xMin]
set origin_y   [$die yMin]

# Coordinates relative to the die, in microns on the LEF's grid
proc lef_number {value origin} {
  set step [expr {$::dbu / $::abstract_lef_units}]
  set offset [expr {$value - $origin}]
  if {$offset % $step != 0} {
    error "coordinate [expr {double($value) / $::dbu}] um is off the LEF grid"
  }
  return [format %.3f [expr {double($offset) / $::dbu}]]
}

proc lef_rect {rect} {
  lassign $rect x0 y0 x1 y1
  return "RECT [lef_number $x0 $::origin_x] [lef_number $y0 $::origin_y] [lef_number $x1 $::origin_x] [lef_number $y1 $::origin_y] ;"
}

# The area of the die outside the windows, as rectangles. Each band between
# two window edges is split at the windows it crosses, and equal neighbours
# in adjacent bands are then joined.
proc open_area {die windows} {
  lassign $die x0 y0 x1 y1
  set edges [list $y0 $y1]
  foreach window $windows {
    lappend edges [lindex $window 1] [lindex $window 3]
  }
  set edges [lsort -integer -unique $edges]
  set strips {}
  foreach bottom [lrange $edges 0 end-1] top [lrange $edges 1 end] {
    set spans {}
    foreach window $windows {
      lassign $window wx0 wy0 wx1 wy1
      if {$wy0 <= $bottom && $wy1 >= $top} {
        lappend spans [list $wx0 $wx1]
      }
    }
    set x $x0
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span sx0 sx1
      if {$sx0 > $x} {
        lappend strips [list $x $bottom $sx0 $top]
      }
      set x [expr {max($x, $sx1)}]
    }
    if {$x < $x1} {
      lappend strips [list $x $bottom $x1 $top]
    }
  }
  set joined {}
  set last {}
  foreach strip [lsort -integer -index 0 [lsort -integer -index 2 [lsort -integer -index 1 $strips]]] {
    lassign $strip sx0 sy0 sx1 sy1
    if {$last ne "" && [lindex $last 0] == $sx0 && [lindex $last 2] == $sx1 && [lindex $last 3] == $sy0} {
      lset last 3 $sy1
      continue
    }
    if {$last ne ""} {
      lappend joined $last
    }
    set last $strip
  }
  if {$last ne ""} {
    lappend joined $last
  }
  return [lsort -integer -index 0 [lsort -integer -index 1 $joined]]
}

# =============================================================================
# Signal pins
# =============================================================================

set die_rect   [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set pins       {}
set windows    {}
set bterms     [lsort -dictionary -index 0 [lmap bterm [$block getBTerms] { list [$bterm getName] $bterm }]]
foreach pair $bterms {
  lassign $pair name bterm
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set rect  [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend shapes [list [$layer getName] $rect]
      set margin [$layer getPitch]
      dict lappend windows [$layer getName] [list \
        [expr {max([$box xMin] - $margin, [$die xMin])}] [expr {max([$box yMin] - $margin, [$die yMin])}] \
        [expr {min([$box xMax] + $margin, [$die xMax])}] [expr {min([$box yMax] + $margin, [$die yMax])}]]
    }
  }
  if {![llength $shapes]} {
    error "pin $name has no shape"
  }
  lappend pins [list $name [$bterm getIoType] [$bterm getSigType] $shapes]
}

# =============================================================================
# Supply pins
# =============================================================================

set supplies {}
foreach net [lsort -dictionary -index 0 [lmap net [$block getNets] { list [$net getName] $net }]] {
  set net [lindex $net 1]
  if {[$net getSigType] ni {POWER GROUND}} continue
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer ni $abstract_supply_layers} continue
      lappend shapes [list $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
  }
  if {![llength $shapes]} {
    error "supply [$net getName] has no strap on $abstract_supply_layers"
  }
  lappend supplies [list [$net getName] [$net getSigType] [lsort -unique $shapes]]
}

# =============================================================================
# LEF
# =============================================================================

set design [$block getName]
set lef    [open $lef_file.new w]
puts $lef "# -----------------------------------------------------------------------------"
puts $lef "# [file tail $lef_file] : abstract of the routed block, generated"
puts $lef "# -----------------------------------------------------------------------------"
puts $lef "# Generated by make views (flow/views_abstract.tcl) from the eco stage. The"
puts $lef "# supply pins are the [join $abstract_supply_layers { and }] straps of the block's grid."
puts $lef ""
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef "UNITS"
puts $lef "  DATABASE MICRONS $abstract_lef_units ;"
puts $lef "END UNITS"
puts $lef ""
puts $lef "MACRO $design"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN $design 0 0 ;"
puts $lef "  SIZE [lef_number [$die xMax] $origin_x] BY [lef_number [$die yMax] $origin_y] ;"

proc write_port {lef shapes} {
  puts $lef "    PORT"
  set current ""
  foreach shape [lsort -index 0 [lsort -integer -index {1 0} [lsort -integer -index {1 1} $shapes]]] {
    lassign $shape layer rect
    if {$layer ne $current} {
      puts $lef "      LAYER $layer ;"
      set current $layer
    }
    puts $lef "        [lef_rect $rect]"
  }
  puts $lef "    END"
}

foreach pin $pins {
  lassign $pin name direction use shapes
  puts $lef "  PIN $name"
  puts $lef "    DIRECTION $direction ;"
  puts $lef "    USE $use ;"
  write_port $lef $shapes
  puts $lef "  END $name"
}

foreach supply $supplies {
  lassign $supply name use shapes
  puts $lef "  PIN $name"
  puts $lef "    DIRECTION INOUT ;"
  puts $lef "    USE $use ;"
  write_port $lef $shapes
  puts $lef "  END $name"
}

puts $lef "  OBS"
foreach layer $abstract_obstruction_layers {
  if {[$tech findLayer $layer] eq "NULL"} {
    error "no layer $layer in the technology"
  }
  set layer_windows [expr {[dict exists $windows $layer] ? [dict get $windows $layer] : {}}]
  puts $lef "    LAYER $layer ;"
  foreach rect [open_area $die_rect $layer_windows] {
    puts $lef "      [lef_rect $rect]"
  }
}
puts $lef "  END"
puts $lef "END $design"
puts $lef ""
puts $lef "END LIBRARY"
close $lef
file rename -force $lef_file.new $lef_file

puts [format "abstract: %d signal pins, %d supplies, %.3f by %.3f um" [llength $pins] [llength $supplies] \
  [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
