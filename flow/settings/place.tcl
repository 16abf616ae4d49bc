# -----------------------------------------------------------------------------
# place.tcl : placement and repair
# -----------------------------------------------------------------------------

# =============================================================================
# Placement
# =============================================================================

set place_density       0.68
set place_pad           0
set detail_max_disp     {60 20}
set place_repair_setup  1
set place_setup_margin  0

# Metadata band over the macro columns: cell density and least strip east of
# the inner column, um
set metadata_density    0.62
set metadata_min_strip  4.0

# =============================================================================
# Ports
# =============================================================================

set reset_ports         {rst_core_n rst_mc_n}
set reset_port_buffer   BUFx2_ASAP7_75t_R
