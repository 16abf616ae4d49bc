# -----------------------------------------------------------------------------
# check_floorplan.tcl : floorplan, pin, macro, scan and layer check
# -----------------------------------------------------------------------------

source $::env(FLOW_SETTINGS)

set failures 0
proc verdict {ok name detail} {
  if {$ok} {
    puts [format "PASS %-22s %s" $name $detail]
  } else {
    puts [format "FAIL %-22s %s" $name $detail]
    incr ::failures
  }
}

read_lef -tech $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef -library $lef
}
set db [ord::get_db]

proc master_area {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    error "unknown master $name"
  }
  set dbu [[$::db getTech] getDbUnitsPerMicron]
  return [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# =============================================================================
# Utilization at the floorplan
# =============================================================================

# The floorplan's DEF is read as text, since one session holds one design.
set area 0.0
set core_dx 0.0
set core_dy 0.0
set section ""
set file [open $::env(FLOORPLAN_DEF)]
set floorplan_rows {}
while {[gets $file line] >= 0} {
  if {[regexp {^COMPONENTS } $line]} { set section components; continue }
  if {[regexp {^END COMPONENTS} $line]} { set section ""; continue }
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units]} continue
  if {[regexp {^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)} $line -> x y nx ny sx sy]} {
    lappend floorplan_rows [list $x $y [expr {$x + $nx * $sx}]]
    continue
  }
  if {$section eq "components" && [regexp {^\s*- (\S+) (\S+)} $line -> name master]} {
    if {![string match TAPCELL* $master]} {
      set area [expr {$area + [master_area $master]}]
    }
  }
}
close $file

read_def $::env(PLACED_DEF)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

set core [$block getCoreArea]
set die  [$block getDieArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {$area / $core_area}]

# The spare cells come in after global placement, so the floorplan has none;
# the placed design's are added to the same figure for comparison.
set spare_area 0.0
foreach inst [$block getInsts] {
  if {[string match $spare_prefix* [$inst getName]]} {
    set spare_area [expr {$spare_area + [master_area [[$inst getMaster] getName]]}]
  }
}
verdict [expr {abs($utilization - $core_utilization) <= 0.015}] utilization \
  [format "%.1f%% of the core at the floorplan, target %.0f%%; %.1f%% with the %.1f um2 of spare cells" \
    [expr {100 * $utilization}] [expr {100 * $core_utilization}] [expr {100 * ($area + $spare_area) / $core_area}] $spare_area]

set die_w [um [$die dx]]
set die_h [um [$die dy]]

# The outline is frozen: the core is the one given in the settings, and the
# die stays within the specification's outline goal.
set die_area_goal 38100.0
if {[llength $core_size] == 2} {
  lassign $core_size frozen_w frozen_h
  verdict [expr {abs([um [$core dx]] - $frozen_w) < $site_width && abs([um [$core dy]] - $frozen_h) < $row_height}] frozen_core \
    [format "core %.3f x %.3f um, frozen at %.3f x %.3f um" [um [$core dx]] [um [$core dy]] $frozen_w $frozen_h]
} else {
  verdict 0 frozen_core "no frozen core size in the floorplan settings"
}
verdict [expr {$die_w * $die_h <= $die_area_goal}] die_area \
  [format "%.0f um2 (%.3f x %.3f um), goal at most %.0f um2" [expr {$die_w * $die_h}] $die_w $die_h $die_area_goal]
verdict [expr {abs($die_w / $die_h - $core_aspect) <= 0.05 * $core_aspect}] outline \
  [format "%.2f x %.2f um, long edges north and south" $die_w $die_h]

# =============================================================================
# Macros
# =============================================================================

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set bad_orient {}
foreach inst $macros {
  if {[$inst getOrient] ni {R0 MY}} {
    lappend bad_orient "[$inst getName] [$inst getOrient]"
  }
}
verdict [expr {[llength $bad_orient] == 0 && [llength $macros] == 19}] macro_orientation \
  "[llength $macros] macros, R0 or MY only [join $bad_orient {, }]"

# Every pin edge faces a channel: a mirrored macro's east edge faces an
# unmirrored one's west edge in the same row.
set blockages {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend blockages [$blockage getBBox]
  }
}
proc covered {x0 y0 x1 y1} {
  set best 0.0
  foreach box $::blockages {
    set dx [expr {min($x1, [um [$box xMax]]) - max($x0, [um [$box xMin]])}]
    set dy [expr {min($y1, [um [$box yMax]]) - max($y0, [um [$box yMin]])}]
    if {$dx > 0 && $dy > 0} {
      set best [expr {max($best, $dx * $dy / (($x1 - $x0) * ($y1 - $y0)))}]
    }
  }
  return $best
}

set fifo_channels 0
set uncovered {}
set unpaired {}
foreach left $macros {
  set box [$left getBBox]
  set master [[$left getMaster] getName]
  if {$master ne "fakeregfile_64x64"} continue
  set partner ""
  foreach right $macros {
    if {[[$right getMaster] getName] ne $master || $right eq $left} continue
    set other [$right getBBox]
    set gap [um [expr {[$other xMin] - [$box xMax]}]]
    if {[$left getOrient] eq "MY" && [$right getOrient] eq "R0" && $gap > 0.5 && $gap < 8.0 \
        && [$other yMin] == [$box yMin]} {
      set partner $right
    }
  }
  if {[$left getOrient] eq "MY"} {
    if {$partner eq ""} {
      lappend unpaired [$left getName]
      continue
    }
    incr fifo_channels
    set x0 [um [$box xMax]]
    set x1 [um [[$partner getBBox] xMin]]
    set share [covered $x0 [um [$box yMin]] $x1 [um [$box yMax]]]
    if {$share < 0.9} {
      lappend uncovered [format "%s (%.0f%%)" [$left getName] [expr {100 * $share}]]
    }
  }
}
verdict [expr {$fifo_channels == 8 && [llength $unpaired] == 0}] fifo_pairs \
  "$fifo_channels pin channels, each between two FIFO macros [join $unpaired {, }]"
verdict [expr {$fifo_channels == 8 && [llength $uncovered] == 0}] keepouts \
  "soft blockages over $fifo_channels FIFO pin channels [join $uncovered {, }]"

# FIFO macros: two rows of eight in the north half, east of the west quarter
set rows {}
set fifo_x0 $die_w
set fifo_x1 0.0
set fifo_south $die_h
foreach inst $macros {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
  set box [$inst getBBox]
  dict incr rows [$box yMin]
  set fifo_x0 [expr {min($fifo_x0, [um [$box xMin]])}]
  set fifo_x1 [expr {max($fifo_x1, [um [$box xMax]])}]
  set fifo_south [expr {min($fifo_south, [um [$box yMin]])}]
}
set row_sizes [lsort -integer [dict values $rows]]
verdict [expr {$row_sizes eq {8 8} && $fifo_south > $die_h / 2 - 15.0 && $fifo_x0 > $die_w / 4 && $fifo_x1 > $die_w / 2}] fifo_rows \
  [format "rows of %s from x %.1f to %.1f um, south edge at %.1f um" [join $row_sizes " and "] $fifo_x0 $fifo_x1 $fifo_south]

# metadata: mirrored outer column facing the inner one
set outer {}
set inner {}
foreach inst $macros {
  if {![string match fakeram_* [[$inst getMaster] getName]]} continue
  if {[$inst getOrient] eq "MY"} { lappend outer $inst } else { lappend inner $inst }
}
set channel_ok 0
set channel_width 0.0
if {[llength $outer] == 1 && [llength $inner] == 2} {
  set outer_box [[lindex $outer 0] getBBox]
  set channel_width [um [expr {[[[lindex $inner 0] getBBox] xMin] - [$outer_box xMax]}]]
  set same_column [expr {[[[lindex $inner 0] getBBox] xMin] == [[[lindex $inner 1] getBBox] xMin]}]
  set west [expr {[um [expr {[$outer_box xMin] - [$core xMin]}]] < 5.0}]
  set channel_ok [expr {$same_column && $west && abs($channel_width - $metadata_channel) <= 2.0}]
}
verdict $channel_ok metadata_columns [format "outer column mirrored at the west edge, channel %.2f um" $channel_width]

# =============================================================================
# Pins
# =============================================================================

set middle [expr {$die_w / 2}]
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend misplaced "$name unplaced"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set north [expr {$y > $die_h - 1.0}]
  set south [expr {$y < 1.0}]
  set west  [expr {$x < 1.0}]
  set ok 1
  switch -glob $name {
    mc_cmd_* - mc_wdata_* { set ok [expr {$north && $x < $middle}] }
    mc_rdata_*            { set ok [expr {$north && $x > $middle}] }
    clk_mc - rst_mc_n     { set ok [expr {$north && abs($x - $middle) < 10.0}] }
    axi_*                 { set ok $south }
    clk_core - rst_core_n { set ok [expr {($south || $west) && $x < 10.0 && $y < 10.0}] }
  }
  if {!$ok} {
    lappend misplaced [format "%s at %.1f %.1f" $name $x $y]
  }
}
verdict [expr {[llength $misplaced] == 0}] pin_sides \
  "memory side north, AXI south, clk_core at the southwest corner [join [lrange $misplaced 0 9] {, }]"

# =============================================================================
# Scan chains
# =============================================================================

proc is_flop {inst} {
  set master [$inst getMaster]
  return [expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm QN] ne "NULL" && [$master findMTerm D] ne "NULL"}]
}

# Clock port of a register: back through single-input cells and clock gates.
proc clock_source {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return "" }
  set key [$net getName]
  if {[dict exists $::clock_of_net $key]} {
    return [dict get $::clock_of_net $key]
  }
  set source ""
  set bterms [$net getBTerms]
  if {[llength $bterms]} {
    set source [[lindex $bterms 0] getName]
  } else {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set input [[$driver getInst] findITerm CLK]
      if {$input eq "NULL"} {
        set input [[$driver getInst] findITerm A]
      }
      if {$input ne "NULL"} {
        set source [clock_source $input]
      }
    }
  }
  dict set ::clock_of_net $key $source
  return $source
}
set clock_of_net {}

# Scan inputs on a net, through buffers, inverters and delay cells, which
# timing repair may put on the way.
proc next_scan_inputs {net} {
  set found {}
  set frontier [list $net]
  for {set depth 0} {$depth < 12 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found $inst
        } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          set out [$inst findITerm Y]
          if {$out ne "NULL" && [$out getNet] ne "NULL"} {
            lappend next [$out getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}

proc reaches_port {net port} {
  set frontier [list $net]
  for {set depth 0} {$depth < 12 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} { return 1 }
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
          set out [[$iterm getInst] findITerm Y]
          if {[$out getNet] ne "NULL"} { lappend next [$out getNet] }
        }
      }
    }
    set frontier $next
  }
  return 0
}

# Registers of another domain within a few gates of a data input.
proc samples_other_domain {inst domain} {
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
        if {[is_flop $driver]} {
          if {[clock_source [$driver findITerm CLK]] ne $domain} { return 1 }
          continue
        }
        if {[[$driver getMaster] isBlock]} continue
        foreach input [$driver getITerms] {
          if {[$input isInputSignal]} { lappend next [$input getNet] }
        }
      }
    }
    set frontier $next
  }
  return 0
}

set in_chain {}
set chain_faults {}
set chain_count 0
dict for {clock count} $scan_chains {
  set prefix [dict get {clk_core core clk_mc mc} $clock]
  for {set chain 0} {$chain < $count} {incr chain} {
    set in_port [$block findBTerm "scan_in_${prefix}\[$chain\]"]
    if {$in_port eq "NULL" || [$in_port getNet] eq "NULL"} {
      lappend chain_faults "scan_in_${prefix}\[$chain\] drives nothing"
      continue
    }
    set net [$in_port getNet]
    set length 0
    set last ""
    while 1 {
      set loads [next_scan_inputs $net]
      if {[llength $loads] == 0} break
      if {[llength $loads] > 1} {
        lappend chain_faults "${prefix}\[$chain\] forks after $length flops"
        break
      }
      set inst [lindex $loads 0]
      if {[dict exists $in_chain [$inst getName]]} {
        lappend chain_faults "${prefix}\[$chain\] meets [$inst getName] twice"
        break
      }
      dict set in_chain [$inst getName] 1
      set domain [clock_source [$inst findITerm CLK]]
      if {$domain ne $clock} {
        lappend chain_faults "${prefix}\[$chain\] holds [$inst getName] of $domain"
      }
      incr length
      set last $inst
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} break
    }
    if {$last eq "" || ![reaches_port $net "scan_out_${prefix}\[$chain\]"]} {
      lappend chain_faults "${prefix}\[$chain\] does not reach scan_out_${prefix}\[$chain\]"
    } elseif {[samples_other_domain $last $clock]} {
      lappend chain_faults "${prefix}\[$chain\] ends on [$last getName], which samples another domain"
    }
    incr chain_count
    puts [format "     chain %-4s %d: %6d flops" $prefix $chain $length]
  }
}

# Only flops with an asynchronous clear, the reset synchronizers, and the
# spare flops stay out. A spare flop must never be on a chain: a metal-only
# fix that takes one would break the chain.
set outside {}
set flops 0
set spare_flops 0
set spare_chained {}
foreach inst [$block getInsts] {
  if {![is_flop $inst]} continue
  if {[string match $spare_prefix* [$inst getName]]} {
    incr spare_flops
    if {[dict exists $in_chain [$inst getName]]} {
      lappend spare_chained [$inst getName]
    }
    continue
  }
  incr flops
  if {[dict exists $in_chain [$inst getName]]} continue
  if {[[$inst getMaster] findMTerm RESETN] ne "NULL" || [[$inst getMaster] findMTerm SETN] ne "NULL"} continue
  lappend outside [$inst getName]
}
verdict [expr {[llength $chain_faults] == 0}] scan_chains \
  "$chain_count chains, each in one domain [join [lrange $chain_faults 0 9] {, }]"
verdict [expr {[llength $outside] == 0}] scan_coverage \
  "[dict size $in_chain] of $flops flops in chains, [llength $outside] left out besides reset synchronizers [join [lrange $outside 0 9] {, }]"
verdict [expr {[llength $spare_chained] == 0}] spare_flops \
  "$spare_flops spare flops, [llength $spare_chained] in a chain [join [lrange $spare_chained 0 9] {, }]"

# =============================================================================
# Layers
# =============================================================================

set tech [$db getTech]
proc level {name} {
  return [[[$::db getTech] findLayer $name] getRoutingLevel]
}
lassign [split $signal_layers -] lowest highest
set settings_ok [expr {[level $lowest] >= [level M1] && [level $highest] <= [level M7]}]
lassign [split $clock_layers -] clock_low clock_high
set settings_ok [expr {$settings_ok && [level $clock_high] <= [level M7]}]
set settings_ok [expr {$settings_ok && [lsort $grid_top_layers] eq {M8 M9}}]

# signal pins and wires on M1 to M7, M8 and M9 only on the supply nets
set high_signal {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [level M7]} {
        lappend high_signal [$bterm getName]
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > [level M7]} {
      lappend high_signal [$net getName]
      break
    }
  }
}
set grid_layers_found {}
set m7_straps 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      dict set grid_layers_found $layer 1
      if {$layer eq "M7" && max([$box getDX], [$box getDY]) > 2 * $dbu} {
        incr m7_straps
      }
    }
  }
}
set grid_ok [expr {[dict exists $grid_layers_found M8] && [dict exists $grid_layers_found M9] && $m7_straps == 0}]
verdict [expr {$settings_ok && $grid_ok && [llength $high_signal] == 0}] layers \
  "signals $signal_layers, clocks $clock_layers, grid on [lsort [dict keys $grid_layers_found]], $m7_straps M7 straps [join [lrange $high_signal 0 9] {, }]"

# =============================================================================
# Verdict
# =============================================================================

if {$failures} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
exit 0
