# -----------------------------------------------------------------------------
# eco.tcl : margins of the last repair on the routed database
# -----------------------------------------------------------------------------

# =============================================================================
# Repair
# =============================================================================

# Sign-off read hold 3 ps worse than the routed stage's own extraction
# (run 04), and setup 4 to 5 ps worse (runs 06 and 07), so the routed
# database is repaired to a margin over both.
set eco_hold_margin     10
set eco_setup_margin    10
set eco_slew_margin     5
