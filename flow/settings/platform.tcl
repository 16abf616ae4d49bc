# -----------------------------------------------------------------------------
# platform.tcl : platform, libraries, layers and threads
# -----------------------------------------------------------------------------

# =============================================================================
# Platform
# =============================================================================

if {[info exists ::env(FLOW_HOME)]} {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
} else {
  set platform_dir /opt/orfs/flow/platforms/asap7
}
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

set tech_lef   $lef_dir/asap7_tech_1x_201209.lef
set macros     {fakeram_256x128 fakeram_256x64 fakeregfile_64x64}
set macro_lefs [lmap macro $macros { string cat $lef_dir/$macro.lef }]
set macro_libs [lmap macro $macros { string cat $lib_dir/$macro.lib }]

# Threshold flavours: RVT first, since it gives the units, the drivers and the taps.
set flavours   {R L SL}
set cell_lefs  [lmap flavour $flavours { string cat $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef }]

# SS at 0.63 V and 100 C, FF at 0.77 V and 25 C (the platform's WC and BC files)
proc cell_libs {corner flavours} {
  global lib_dir
  set files {}
  foreach flavour $flavours {
    set vt [dict get {R RVT L LVT SL SLVT} $flavour]
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    foreach family {SIMPLE AO OA} {
      lappend files $lib_dir/asap7sc7p5t_${family}_${vt}_${corner}_nldm_211120.lib.gz
    }
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  }
  return $files
}
set slow_cell_libs [cell_libs SS $flavours]
set fast_cell_libs [cell_libs FF $flavours]

set site        asap7sc7p5t
set row_height  0.270
set site_width  0.054
set tap_cell    TAPCELL_ASAP7_75t_R
set tie_cells   {TIEHIx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R}

# =============================================================================
# Routing
# =============================================================================

set signal_layers       M2-M7
set clock_layers        M4-M7
set pin_layer_edge_ns   M5
set pin_layer_edge_ew   M4
set grid_layers         {M1 M2 M5 M6 M8 M9}
set grid_top_layers     {M8 M9}

# M8 and M9 have no resistance in the platform's values, which stops the drop
# analysis. These are the extraction rules' figures.
set upper_layer_resistance {M8 8.4e-3 M9 8.9e-3}

# =============================================================================
# Run
# =============================================================================

# The build may lower or raise the thread count.
set threads             6
if {[info exists ::env(FLOW_THREADS)]} {
  set threads $::env(FLOW_THREADS)
}
