# -----------------------------------------------------------------------------
# eco.tcl : margins of the last repair on the routed database
# -----------------------------------------------------------------------------

# =============================================================================
# Repair
# =============================================================================

# Sign-off read hold 3 ps worse than the routed stage's own extraction
# (run 04), so the routed database is repaired to a margin over that.
set eco_hold_margin     10
set eco_setup_margin    0
