# -----------------------------------------------------------------------------
# route.tcl : global and detailed routing
# -----------------------------------------------------------------------------

# =============================================================================
# Routing
# =============================================================================

# M1 holds the cells' pins and rails, so signals route from M2.
set route_bottom_layer  M2
set route_top_layer     M7
set route_adjustments   {M2-M7 0.15}

# =============================================================================
# Fill
# =============================================================================

# Each threshold flavour has its own implant, so gaps beside its cells need
# fillers of the same flavour.
set fill_masters        {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5}
set fill_cells          {}
foreach flavour $flavours {
  foreach master $fill_masters {
    lappend fill_cells ${master}_ASAP7_75t_$flavour
  }
}

# Cells without logic, left out of the netlist
set netlist_leave_out   [concat $fill_cells [list $tap_cell]]

# =============================================================================
# GDS
# =============================================================================

set cell_gds            [lmap flavour $flavours { string cat $platform_dir/gds/asap7sc7p5t_28_${flavour}_220121a.gds }]
set layout_tech         $platform_dir/KLayout/asap7.lyt
set abstract_macros     {fakeram_* fakeregfile_*}
