// ----------------------------------------------------------------------------
// scr_async_fifo_ram.sv : 64x512 two-clock FIFO store
// ----------------------------------------------------------------------------

module scr_async_fifo_ram (
  input  logic         write_clk,
  input  logic         write_enable,
  input  logic [5:0]   write_addr,
  input  logic [511:0] write_data,
  input  logic         read_clk,
  input  logic         read_enable,
  input  logic [5:0]   read_addr,
  output logic [511:0] read_data
);

  // eight register files side by side, 64 bits each
  for (genvar slice = 0; slice < 8; slice++) begin : g_slice
    scr_rf_2clk_64x64 u_rf (
      .wclk  (write_clk),
      .we    (write_enable),
      .waddr (write_addr),
      .wdata (write_data[slice*64 +: 64]),
      .rclk  (read_clk),
      .re    (read_enable),
      .raddr (read_addr),
      .rdata (read_data[slice*64 +: 64])
    );
  end

endmodule
