# -----------------------------------------------------------------------------
# scan.tcl : scan flops and chains
# -----------------------------------------------------------------------------

# =============================================================================
# Scan
# =============================================================================

set scan_chains         {clk_core 8 clk_mc 2}
set scan_band           10.8
set scan_swap {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1
  DFFLQNx2 SDFLx2
  DFFLQNx3 SDFLx3
}
set scan_out_buffer     BUFx2_ASAP7_75t_R
