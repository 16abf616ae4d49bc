# -----------------------------------------------------------------------------
# eco.tcl : margins of the last repair on the routed database
# -----------------------------------------------------------------------------

# =============================================================================
# Repair
# =============================================================================

# Sign-off read hold 3 ps worse than the routed stage's own extraction
# (run 04), and setup 4 to 7 ps worse (runs 06 and 07), so the routed
# database is repaired to a margin over both. A setup margin of 10 ps left
# +5.3 ps at sign-off on run 07's layout, and 20 ps left +14.5 ps.
set eco_hold_margin     10
set eco_setup_margin    20
set eco_slew_margin     5
