# -----------------------------------------------------------------------------
# check_views.tcl : port timing of the flat layout or its model
# -----------------------------------------------------------------------------

source $::env(FLOW_SETTINGS)
set_thread_count $threads

set corner  $::env(VIEWS_CORNER)
set source  $::env(CHECK_SOURCE)
set ports   $::env(CHECK_PORTS)
set figures $::env(CHECK_OUT)

foreach lib [concat [set ${corner}_cell_libs] $macro_libs] {
  read_liberty $lib
}
read_lef -tech $tech_lef

# =============================================================================
# Flat layout or model
# =============================================================================

if {$source eq "flat"} {
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef -library $lef
  }
  read_def $::env(CHECK_DEF)
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(CHECK_SPEF)
} elseif {$source eq "model"} {
  # The model stands as the one instance of a top with the same ports, which
  # is written from the abstract, so that a pin missing there fails too.
  read_lef -library $::env(CHECK_LEF)
  read_liberty $::env(CHECK_MODEL)
  set master [[ord::get_db] findMaster karst_scr]
  if {$master eq "NULL"} {
    error "no karst_scr in $::env(CHECK_LEF)"
  }
  set buses {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set name [$mterm getName]
    set direction [string tolower [$mterm getIoType]]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
      dict lappend buses $base [list $index $direction]
    } else {
      dict lappend buses $name [list {} $direction]
    }
  }
  set names [lsort [dict keys $buses]]
  set wrapper [open $::env(CHECK_WRAPPER) w]
  puts $wrapper "module karst_scr_top ([join $names {, }]);"
  foreach base $names {
    set bits [dict get $buses $base]
    set direction [lindex $bits 0 1]
    set indices [lmap bit $bits { lindex $bit 0 }]
    if {[lindex $indices 0] eq ""} {
      puts $wrapper "  $direction $base;"
    } else {
      puts $wrapper "  $direction \[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] $base;"
    }
  }
  puts $wrapper "  karst_scr u_block ([join [lmap base $names { string cat . $base ( $base ) }] {, }]);"
  puts $wrapper "endmodule"
  close $wrapper
  read_verilog $::env(CHECK_WRAPPER)
  link_design karst_scr_top
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
} else {
  error "CHECK_SOURCE is flat or model, not $source"
}

# =============================================================================
# Port figures
# =============================================================================

# The model holds the block's own requirements, so uncertainty is left out
# on both sides. The bounds on the scan and reset ports would replace their
# checks by path delays, and the model ignores exceptions that end at a port,
# so those go too. Hold stays false from the scan inputs and resets, and the
# model has no hold arc for them.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold  0 [all_clocks]
set scan_inputs  [get_ports {scan_in_core* scan_in_mc*}]
set scan_outputs [get_ports {scan_out_core* scan_out_mc*}]
set resets       [get_ports {rst_core_n rst_mc_n}]
unset_path_exceptions -setup -from $scan_inputs
unset_path_exceptions -setup -from $resets
unset_path_exceptions -setup -to $scan_outputs
unset_path_exceptions -hold -to $scan_outputs

# Each port is timed against the ideal edge of its clock at the port: an
# output's delay is its arrival, an input's setup the period less its worst
# setup slack, and its hold the negative of its worst hold slack. Outputs
# are timed before any input has a delay, so that no input path reaches them.
set out [open $figures.new w]
foreach {name clock} $ports {
  set port [get_ports $name]
  if {$port eq ""} {
    error "no port $name"
  }
  if {[get_property $port direction] eq "output"} {
    set_output_delay 0 -clock $clock $port
  }
}
foreach {name clock} $ports {
  set port [get_ports $name]
  if {[get_property $port direction] ne "output"} continue
  foreach {kind delay} {output_max max output_min min} {
    set value none
    foreach end [find_timing_paths -from [get_clocks $clock] -to $port -path_delay $delay \
                   -group_path_count 10 -endpoint_path_count 4] {
      set arrival [sta::time_sta_ui [$end data_arrival_time]]
      if {$value eq "none" || ($delay eq "max" ? $arrival > $value : $arrival < $value)} {
        set value $arrival
      }
    }
    puts $out [format "%s %s %s %s" $name $clock $kind [expr {$value eq "none" ? $value : [format %.2f $value]}]]
  }
}

foreach {name clock} $ports {
  set port [get_ports $name]
  if {[get_property $port direction] eq "input"} {
    set_input_delay 0 -clock $clock $port
  }
}
foreach {name clock} $ports {
  set port [get_ports $name]
  if {[get_property $port direction] ne "input"} continue
  set period [get_property [get_clocks $clock] period]
  foreach {kind delay} {setup max hold min} {
    set value none
    foreach end [find_timing_paths -from $port -path_delay $delay -group_path_count 1000 -endpoint_path_count 1] {
      if {![$end is_check] || [get_name [$end target_clk]] ne $clock} continue
      set slack [sta::time_sta_ui [$end slack]]
      set figure [expr {$kind eq "setup" ? $period - $slack : -$slack}]
      if {$value eq "none" || $figure > $value} {
        set value $figure
      }
    }
    puts $out [format "%s %s %s %s" $name $clock $kind [expr {$value eq "none" ? $value : [format %.2f $value]}]]
  }
}
close $out
file rename -force $figures.new $figures
