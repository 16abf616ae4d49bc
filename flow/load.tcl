# -----------------------------------------------------------------------------
# load.tcl : read libraries, design and constraints for a stage
# -----------------------------------------------------------------------------

source $::env(FLOW_SETTINGS)
set_thread_count $threads

set stage_in  $::env(STAGE_IN)
set stage_out $::env(STAGE_OUT)
file mkdir $stage_out

# =============================================================================
# Libraries
# =============================================================================

# A stage that repairs hold names its corners before it sources this file.
# The macros have one typical view, which serves both corners.
if {[info exists stage_corners]} {
  define_corners {*}$stage_corners
  foreach corner $stage_corners {
    foreach lib [concat [set ${corner}_cell_libs] $macro_libs] {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib [concat $slow_cell_libs $macro_libs] {
    read_liberty $lib
  }
}

# =============================================================================
# Design
# =============================================================================

if {[file extension $stage_in] eq ".odb"} {
  read_db $stage_in
  set_routing_layers -signal $signal_layers -clock $clock_layers
} else {
  read_lef -tech $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef -library $lef
  }
  read_verilog $stage_in
  link_design karst_scr
}

read_sdc $::env(FLOW_SDC)

# =============================================================================
# Wires
# =============================================================================

source $platform_dir/setRC.tcl
dict for {layer resistance} $upper_layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# =============================================================================
# Hooks
# =============================================================================

# A stage may end with a hook of the layout tool's own reports, kept apart from
# these scripts.
proc run_hook {stage} {
  if {![info exists ::env(LAYOUT_HOOKS)]} return
  set hook $::env(LAYOUT_HOOKS)/$stage.tcl
  if {[file exists $hook]} {
    uplevel #0 [list source $hook]
  }
}
