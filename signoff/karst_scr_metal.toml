# ----------------------------------------------------------------------------
# karst_scr_metal.toml : sign-off of the release 1.2 metal change
# ----------------------------------------------------------------------------

# Release 1.2 adds the PREFETCH register and the reset of the write hint's
# slot-0 flag to the release 1.1 layout in metal alone. This configuration is the main one and a comparison with the start:
# every cell keeps its master and place, the pins and outline stay, and the
# layers above M7 with their vias stay as they are, so that only M1 to M7
# and the vias between them change. It is the configuration of the
# release's whole sign-off run.

include = ["signoff/karst_scr.toml"]

[frozen]
start  = "build/eco/karst_scr.def"
keep   = ["base_layers", "placement", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]

# The two spare flip-flops that carry the PREFETCH registers are the only
# new sinks of the clk_core tree; the mapping script chose them
# (build/metal_map/spares.txt).
except = ["spare_g31_sdfhx1_1", "spare_g32_sdfhx1_1"]
reason = "the read-ahead and write-ahead flip-flops of the change, spare flops taken off their group's tie and clocked from the nearest clk_core leaf"
