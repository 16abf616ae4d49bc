# ----------------------------------------------------------------------------
# karst_scr.toml : sign-off configuration of the flat level
# ----------------------------------------------------------------------------

include  = "signoff/karst_scr.limits.toml"
design   = "design.json"
patience = 3

[files]
synth = "build/synth/karst_scr.v"
def   = "build/place/karst_scr.def"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

# The kit's model of this register file has the wrong ports
[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in_core*", "scan_out_core*", "scan_in_mc*", "scan_out_mc*"]
stage  = "layout"
reason = "scan flip-flops and chains are inserted after synthesis, by location"
