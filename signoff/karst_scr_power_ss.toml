# ----------------------------------------------------------------------------
# karst_scr_power_ss.toml : power and static drop at the SS corner
# ----------------------------------------------------------------------------

# The main configuration analyses power and drop at TT. This one repeats
# both at SS, where leakage and drop can be larger, and holds the drop to
# the same limit. It is run with --only power,ir beside the main one.

include = ["signoff/karst_scr.toml"]

[power]
corner = "SS"
