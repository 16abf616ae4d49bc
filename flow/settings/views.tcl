# -----------------------------------------------------------------------------
# views.tcl : hand-off views of the signed-off layout
# -----------------------------------------------------------------------------

# =============================================================================
# Abstract
# =============================================================================

# Signals route on M2 to M7 and the cells' pins and rails lie on M1, so these
# layers are closed over the block, apart from a window that keeps one track
# clear around each signal pin. The top grid straps are the supply pins.
set abstract_obstruction_layers {M1 M2 M3 M4 M5 M6 M7}
set abstract_supply_layers      $grid_top_layers

# The technology LEF counts 1000 units a micron, and every shape of the block
# lies on its 1-nm grid.
set abstract_lef_units          1000

# =============================================================================
# Timing models and constraints
# =============================================================================

# File suffix of each corner of the flow
set view_corner_suffix          {slow ss fast ff}
