# -----------------------------------------------------------------------------
# path_class_list.tcl : path classes for the worst-path report
# -----------------------------------------------------------------------------

# Each class has one or more parts, and each part is a path search:
#   -from, -through, -to   {KIND PATTERN ...}
# KIND is cells (register and macro names), inputs, outputs, pins or clocks.
# Every pattern must match and every part must find a path. A class whose
# hold check the constraints remove names the reason as a last argument.

# =============================================================================
# Metadata cache
# =============================================================================

# Macro read, 4-way tag compare, bypass and state select, into the miss stage
# and the queue entries that take the compare result
path_class compare_loop "Metadata compare loop" {
  "macro read to compare result" {
    -from    {cells u_meta.u_tag.u_macro u_meta.u_data_lo.u_macro u_meta.u_data_hi.u_macro}
    -through {pins u_meta.u_tag.u_macro/rd_out* u_meta.u_data_lo.u_macro/rd_out* u_meta.u_data_hi.u_macro/rd_out*}
    -to      {cells u_meta.stage_hit* u_meta.u_queue.*}
  }
}

# The merge register stands in for the macros when a lookup reads the set it
# holds, and the valid bits written in the read cycle are forwarded likewise.
path_class write_back_bypass "Write-back bypass" {
  "merge register to compare result" {
    -from {cells u_meta.merge_tag* u_meta.merge_line*}
    -to   {cells u_meta.stage_hit* u_meta.u_queue.entry_state*}
  }
  "merge set to bypass select" {
    -from {cells u_meta.merge_set* u_meta.load_set* u_meta.merge_held* u_meta.load_pending*}
    -to   {cells u_meta.compare_bypass*}
  }
  "valid-bit forward to compare result" {
    -from {cells u_meta.u_bits.lookup_forward*}
    -to   {cells u_meta.stage_hit* u_meta.u_queue.*}
  }
}

# =============================================================================
# Engines
# =============================================================================

path_class engines "Engines" {
  "inside the engines" {
    -from {cells g_engine*.u_engine.*}
    -to   {cells g_engine*.u_engine.*}
  }
}

# =============================================================================
# Memory-side port
# =============================================================================

path_class crossings "Memory-port crossings" {
  "clk_core to clk_mc" {
    -from {clocks clk_core}
    -to   {clocks clk_mc}
  }
  "clk_mc to clk_core" {
    -from {clocks clk_mc}
    -to   {clocks clk_core}
  }
} "set_false_path -hold between the asynchronous clocks"

# =============================================================================
# Ports
# =============================================================================

path_class axi_ports "AXI4 ports" {
  "inputs to registers" {
    -from {inputs axi_*}
  }
  "registers to outputs" {
    -to {outputs axi_*}
  }
}

path_class mc_ports "Memory-side ports" {
  "inputs to registers" {
    -from {inputs mc_*}
  }
  "registers to outputs" {
    -to {outputs mc_*}
  }
}
