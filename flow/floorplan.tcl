# -----------------------------------------------------------------------------
# floorplan.tcl : outline, macros, pins, rows and taps
# -----------------------------------------------------------------------------

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/query.tcl

proc snap {value step {origin 0.0}} {
  return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

proc macro_size {master} {
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# =============================================================================
# Outline
# =============================================================================

# The core is sized for the utilization target over the synthesized cells and
# the macros, with the long edges north and south.
set design_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set design_area [expr {$design_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
if {[llength $core_size] == 2} {
  # A frozen outline is given in um and lies on the site and row grid.
  lassign $core_size core_width core_height
  set core_width  [expr {round($core_width / $site_width) * $site_width}]
  set core_height [expr {round($core_height / $row_height) * $row_height}]
} else {
  set core_width  [expr {sqrt($design_area / $core_utilization * $core_aspect)}]
  set core_height [expr {$design_area / $core_utilization / $core_width}]
  set core_width  [expr {ceil($core_width / $site_width) * $site_width}]
  set core_height [expr {ceil($core_height / $row_height) * $row_height}]
}

set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1  [expr {$core_x1 + $core_margin}]
set die_y1  [expr {$core_y1 + $core_margin}]

initialize_floorplan \
  -die_area  [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
  -site      $site
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# =============================================================================
# Two-clock FIFO macros
# =============================================================================

# Write-data FIFO macros are written on clk_core, read-data FIFO macros read on
# it. Each row of eight is ordered by bit slice.
set write_fifos {}
set read_fifos  {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
  set write_clock [clock_port [$inst findITerm wclk]]
  set read_clock  [clock_port [$inst findITerm rclk]]
  if {$write_clock eq "clk_core" && $read_clock eq "clk_mc"} {
    lappend write_fifos $inst
  } elseif {$write_clock eq "clk_mc" && $read_clock eq "clk_core"} {
    lappend read_fifos $inst
  } else {
    error "FIFO macro [$inst getName] is clocked by $write_clock and $read_clock"
  }
}
set write_fifos [by_name $write_fifos]
set read_fifos  [by_name $read_fifos]
if {[llength $write_fifos] != 8 || [llength $read_fifos] != 8} {
  error "expected 8 write-data and 8 read-data FIFO macros, found [llength $write_fifos] and [llength $read_fifos]"
}

lassign [macro_size [[lindex $write_fifos 0] getMaster]] fifo_width fifo_height
set pair_width  [expr {ceil((2 * $fifo_width + $fifo_pin_channel + $macro_gap) / $site_width) * $site_width}]
set right_shift [expr {ceil(($fifo_width + $fifo_pin_channel) / $site_width) * $site_width}]
set fifo_x0     [snap [expr {$core_x1 - $fifo_east_gap - 4 * $pair_width}] $site_width $core_x0]
set upper_y     [snap [expr {$core_y1 - $fifo_north_gap - $fifo_height}] $row_height $core_y0]
set lower_y     [snap [expr {$upper_y - $fifo_row_gap - $fifo_height}] $row_height $core_y0]

# In each pair the left macro is mirrored, so both pin edges face the channel
# between them.
set fifo_channels {}
lassign $fifo_row_order upper_row lower_row
foreach {row_y row} [list $upper_y [set ${upper_row}_fifos] $lower_y [set ${lower_row}_fifos]] {
  foreach {left right} $row pair {0 1 2 3} {
    set left_x  [expr {$fifo_x0 + $pair * $pair_width}]
    set right_x [expr {$left_x + $right_shift}]
    place_macro -macro_name [$left getName]  -location [list $left_x $row_y]  -orientation MY
    place_macro -macro_name [$right getName] -location [list $right_x $row_y] -orientation R0
    if {$row_y == $upper_y} {
      lappend fifo_channels [list [expr {$left_x + $fifo_width}] $right_x]
    }
  }
}

# =============================================================================
# Metadata macros
# =============================================================================

# One data macro forms the outer column. The other, with the tag macro on top,
# forms the inner column, and both pin edges face the lookup channel.
set data_macros {}
set tag_macro   ""
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { lappend data_macros $inst }
    fakeram_256x64  { set tag_macro $inst }
  }
}
set data_macros [by_name $data_macros]
if {[llength $data_macros] != 2 || $tag_macro eq ""} {
  error "expected two 256x128 macros and one 256x64 macro"
}
lassign $data_macros outer_data inner_data
lassign [macro_size [$outer_data getMaster]] data_width data_height
lassign [macro_size [$tag_macro getMaster]] tag_width tag_height

set column_height [expr {$data_height + $macro_gap + $tag_height}]
set column_y  [snap [expr {$core_y0 + ($core_height - $column_height) / 2}] $row_height $core_y0]
set outer_x   [snap [expr {$core_x0 + $metadata_west_gap}] $site_width $core_x0]
set inner_x   [snap [expr {$outer_x + $data_width + $metadata_channel}] $site_width $core_x0]

place_macro -macro_name [$outer_data getName] -location [list $outer_x $column_y] -orientation MY
place_macro -macro_name [$inner_data getName] -location [list $inner_x $column_y] -orientation R0
set tag_y     [snap [expr {$column_y + $data_height + $macro_gap}] $row_height $core_y0]
place_macro -macro_name [$tag_macro getName]  -location [list $inner_x $tag_y] -orientation R0

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# =============================================================================
# Keep-outs
# =============================================================================

# The FIFO pin channels carry only the macros' wires.
foreach channel $fifo_channels {
  lassign $channel x0 x1
  set keepout [odb::dbBlockage_create $block \
    [expr {round($x0 * $dbu)}] [expr {round($lower_y * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round(($upper_y + $fifo_height) * $dbu)}]]
  $keepout setSoft
}

# =============================================================================
# Rows and taps
# =============================================================================

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell \
  -distance       $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master  $tap_cell

# =============================================================================
# Pins
# =============================================================================

proc port_names {patterns} {
  set names {}
  foreach bterm [$::block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

set middle [expr {$die_x1 / 2}]
set west_end [expr {$core_x0 + $pin_corner_span}]
set east_end [expr {$die_x1 - $core_margin}]

# memory side, north
set_io_pin_constraint -pin_names [port_names {mc_cmd_* mc_wdata_*}] \
  -region top:$west_end-[expr {$middle - $pin_mid_span}]
set_io_pin_constraint -pin_names [port_names {clk_mc rst_mc_n scan_in_mc* scan_out_mc*}] \
  -region top:[expr {$middle - $pin_mid_span}]-[expr {$middle + $pin_mid_span}]
set_io_pin_constraint -pin_names [port_names {mc_rdata_*}] \
  -region top:[expr {$middle + $pin_mid_span}]-$east_end

# AXI4, south
set_io_pin_constraint -pin_names [port_names {clk_core rst_core_n}] \
  -region bottom:$core_x0-$west_end
set_io_pin_constraint -pin_names [port_names {axi_aw* axi_w* axi_ar*}] \
  -region bottom:$west_end-$middle
set_io_pin_constraint -pin_names [port_names {axi_r* axi_b*}] \
  -region bottom:$middle-$east_end

# core scan, west edge near the corner
set_io_pin_constraint -pin_names [port_names {scan_en scan_in_core* scan_out_core*}] \
  -region left:$core_y0-[expr {$column_y - 1.0}]

place_pins -hor_layers $pin_layer_edge_ew -ver_layers $pin_layer_edge_ns

# =============================================================================
# Results
# =============================================================================

set core_area [expr {$core_width * $core_height}]
set report [open $stage_out/floorplan.rpt w]
puts $report [format "%-24s %10.2f x %.2f um" die [expr {$die_x1}] [expr {$die_y1}]]
puts $report [format "%-24s %10.2f x %.2f um" core $core_width $core_height]
puts $report [format "%-24s %10.1f um2" "cells and macros" $design_area]
puts $report [format "%-24s %10.1f %%" utilization [expr {100.0 * $design_area / $core_area}]]
puts $report [format "%-24s %10d" "write-data FIFO macros" [llength $write_fifos]]
puts $report [format "%-24s %10d" "read-data FIFO macros" [llength $read_fifos]]
close $report

write_db  $stage_out/karst_scr.odb
write_def $stage_out/karst_scr.def
