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

# =============================================================================
# Scan enable tree
# =============================================================================

# scan_en's buffer tree (flow/scan_enable.tcl): at most this many pins on a
# leaf buffer, 2^bits buffers under each buffer above the leaves, the cells of
# the root at the port, the trunk and the levels below it, and of the leaves,
# and the longest wire between the root's repeaters on the way to the trunk.
set scan_enable_leaf_sinks  32
set scan_enable_level_bits  3
set scan_enable_cells       {BUFx16f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx4f_ASAP7_75t_R}
set scan_enable_leaf_cell   BUFx6f_ASAP7_75t_R
set scan_enable_max_wire    70
