# -----------------------------------------------------------------------------
# picture.tcl : small PNG of a layout from its DEF
# -----------------------------------------------------------------------------

source $::env(FLOW_SETTINGS)

read_lef -tech $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef -library $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# =============================================================================
# Image
# =============================================================================

# Macros and the cells' density show once the supply mesh, the signal wires
# and the tap and fill cells are hidden. The image covers the die and a
# margin, so that a micron maps to a fixed number of pixels.
set die    [$block getDieArea]
set margin 6.0
set x0 [expr {[$die xMin] / double($dbu) - $margin}]
set y0 [expr {[$die yMin] / double($dbu) - $margin}]
set x1 [expr {[$die xMax] / double($dbu) + $margin}]
set y1 [expr {[$die yMax] / double($dbu) + $margin}]
set width  1000
set scale  [expr {$width / ($x1 - $x0)}]
set height [expr {round(($y1 - $y0) * $scale)}]

set options {}
foreach control {Nets/Power Nets/Ground Nets/Signal Nets/Clock Nets/Reset Nets/Analog Instances/Physical/*} {
  lappend options -display_option [list $control false]
}
save_image -area [list $x0 $y0 $x1 $y1] -width $width {*}$options $::env(PICTURE_PNG)

# =============================================================================
# Pin markers
# =============================================================================

# The pins are far smaller than a pixel. Their places are written as drawing
# commands for ImageMagick, a colour for each interface, with its name.
set pin_groups {
  AXI4    #ff4040 axi_*
  memory  #40a0ff mc_*
  scan    #ffd000 scan_*
  {clock and reset} #ff40ff {clk_* rst_*}
}
set draw [open $::env(PICTURE_PNG).mvg w]
puts $draw "stroke-width 0"
foreach {label colour patterns} $pin_groups {
  set count 0
  puts $draw "fill '$colour'"
  foreach bterm [$block getBTerms] {
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} { set matched 1 }
    }
    if {!$matched} continue
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      set x [expr {(([$box xMin] + [$box xMax]) / 2.0 / $dbu - $x0) * $scale}]
      set y [expr {$height - (([$box yMin] + [$box yMax]) / 2.0 / $dbu - $y0) * $scale}]
      puts $draw [format "rectangle %.1f,%.1f %.1f,%.1f" [expr {$x - 2}] [expr {$y - 2}] [expr {$x + 2}] [expr {$y + 2}]]
      incr count
    }
  }
  if {$count == 0} {
    error "no pin matches the group $label ($patterns)"
  }
}

# =============================================================================
# Spare groups
# =============================================================================

# Each group of spare cells is drawn as a box around its cells, at least 8
# pixels wide, so that their spread shows.
set spare_colour #30ff60
set spare_boxes {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(g[0-9]+)_} [$inst getName] -> group]} continue
  set box [$inst getBBox]
  if {[dict exists $spare_boxes $group]} {
    lassign [dict get $spare_boxes $group] gx0 gy0 gx1 gy1
    dict set spare_boxes $group [list [expr {min($gx0, [$box xMin])}] [expr {min($gy0, [$box yMin])}] \
      [expr {max($gx1, [$box xMax])}] [expr {max($gy1, [$box yMax])}]]
  } else {
    dict set spare_boxes $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
puts $draw "fill '${spare_colour}60'"
puts $draw "stroke '$spare_colour'"
puts $draw "stroke-width 2"
dict for {group box} $spare_boxes {
  lassign $box gx0 gy0 gx1 gy1
  set left   [expr {($gx0 / double($dbu) - $x0) * $scale}]
  set right  [expr {($gx1 / double($dbu) - $x0) * $scale}]
  set top    [expr {$height - ($gy1 / double($dbu) - $y0) * $scale}]
  set bottom [expr {$height - ($gy0 / double($dbu) - $y0) * $scale}]
  set grow_x [expr {max(0.0, (8 - ($right - $left)) / 2)}]
  set grow_y [expr {max(0.0, (8 - ($bottom - $top)) / 2)}]
  puts $draw [format "rectangle %.1f,%.1f %.1f,%.1f" [expr {$left - $grow_x}] [expr {$top - $grow_y}] \
    [expr {$right + $grow_x}] [expr {$bottom + $grow_y}]]
}
puts $draw "stroke-width 0"
puts $draw "stroke none"

# Spare cells that a metal change wired in, where PICTURE_USED lists them,
# each as a marker of 10 pixels
set used_colour #ffffff
set used_count 0
if {[info exists ::env(PICTURE_USED)] && $::env(PICTURE_USED) ne ""} {
  set used_file [open $::env(PICTURE_USED)]
  set used_names [read $used_file]
  close $used_file
  puts $draw "fill '$used_colour'"
  puts $draw "stroke '#000000'"
  puts $draw "stroke-width 2"
  foreach name $used_names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "used spare $name is not in the layout"
    }
    set box [$inst getBBox]
    set x [expr {(([$box xMin] + [$box xMax]) / 2.0 / $dbu - $x0) * $scale}]
    set y [expr {$height - (([$box yMin] + [$box yMax]) / 2.0 / $dbu - $y0) * $scale}]
    puts $draw [format "rectangle %.1f,%.1f %.1f,%.1f" [expr {$x - 5}] [expr {$y - 5}] [expr {$x + 5}] [expr {$y + 5}]]
    incr used_count
  }
  puts $draw "stroke-width 0"
  puts $draw "stroke none"
}

# a legend of the colours, in the south-east corner
set legend_rows [expr {[llength $pin_groups] / 3 + ([dict size $spare_boxes] > 0) + ($used_count > 0)}]
set legend_x [expr {$width - 230}]
set legend_y [expr {$height - 44 - 22 * ($legend_rows - 1)}]
puts $draw "fill '#000000c0'"
puts $draw [format "rectangle %d,%d %d,%d" [expr {$legend_x - 10}] [expr {$legend_y - 24}] [expr {$width - 30}] [expr {$height - 30}]]
puts $draw "font-size 16"
foreach {label colour patterns} $pin_groups {
  puts $draw "fill '$colour'"
  puts $draw [format "rectangle %d,%d %d,%d" $legend_x [expr {$legend_y - 12}] [expr {$legend_x + 12}] $legend_y]
  puts $draw [format "text %d,%d '%s pins'" [expr {$legend_x + 20}] $legend_y $label]
  incr legend_y 22
}
if {[dict size $spare_boxes]} {
  puts $draw "fill '$spare_colour'"
  puts $draw [format "rectangle %d,%d %d,%d" $legend_x [expr {$legend_y - 12}] [expr {$legend_x + 12}] $legend_y]
  puts $draw [format "text %d,%d '%d spare groups'" [expr {$legend_x + 20}] $legend_y [dict size $spare_boxes]]
  incr legend_y 22
}
if {$used_count > 0} {
  puts $draw "fill '$used_colour'"
  puts $draw [format "rectangle %d,%d %d,%d" $legend_x [expr {$legend_y - 12}] [expr {$legend_x + 12}] $legend_y]
  puts $draw [format "text %d,%d '%d spares used'" [expr {$legend_x + 20}] $legend_y $used_count]
}
close $draw
