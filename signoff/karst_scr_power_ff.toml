# ----------------------------------------------------------------------------
# karst_scr_power_ff.toml : power and static drop at the FF corner
# ----------------------------------------------------------------------------

# The main configuration analyses power and drop at TT. This one repeats
# both at FF, where leakage and drop can be larger, and holds the drop to
# the same limit. It is run with --only power,ir beside the main one.

include = ["signoff/karst_scr.toml"]

[power]
corner = "FF"
