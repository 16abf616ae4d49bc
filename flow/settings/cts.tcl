# -----------------------------------------------------------------------------
# cts.tcl : clock trees, macro clock pins and repair
# -----------------------------------------------------------------------------

# =============================================================================
# Clock trees
# =============================================================================

set clock_root_cell     BUFx16f_ASAP7_75t_SL
set clock_cells         {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_wire_layer    M5
set clock_max_skew      40

# Each macro clock pin has a buffer of its own, fed from the tree net whose
# arrival is nearest its target. The buffer and its wire to the pin add about
# 60 ps. Wire from the tree net is weighed at this many ps per um.
set macro_clock_cell    BUFx12_ASAP7_75t_SL
set macro_clock_delay   60
set clock_wire_cost     0.5
set macro_clock_rounds  3
set macro_clock_miss    10
set skew_schedule       constraints/skew_schedule.csv

# =============================================================================
# Repair
# =============================================================================

set cts_setup_margin    0
set cts_hold_margin     15
