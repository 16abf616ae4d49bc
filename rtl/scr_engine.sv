// ----------------------------------------------------------------------------
// scr_engine.sv : sparse-tile expand and recompress engine
// ----------------------------------------------------------------------------

module scr_engine (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // expansion
  input  logic          exp_in_valid,
  output logic          exp_in_ready,
  input  logic [511:0]  exp_in_data,
  output logic          exp_out_valid,
  input  logic          exp_out_ready,
  output logic [511:0]  exp_out_data,
  output logic          exp_out_last,

  // recompression
  input  logic          cmp_in_valid,
  output logic          cmp_in_ready,
  input  logic [1023:0] cmp_in_data,
  output logic          cmp_out_valid,
  input  logic          cmp_out_ready,
  output logic [1:0]    cmp_out_state,
  output logic [1023:0] cmp_out_data
);

  scr_expand u_expand (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .exp_in_valid  (exp_in_valid),
    .exp_in_ready  (exp_in_ready),
    .exp_in_data   (exp_in_data),
    .exp_out_valid (exp_out_valid),
    .exp_out_ready (exp_out_ready),
    .exp_out_data  (exp_out_data),
    .exp_out_last  (exp_out_last)
  );

  scr_compress u_compress (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .cmp_in_valid  (cmp_in_valid),
    .cmp_in_ready  (cmp_in_ready),
    .cmp_in_data   (cmp_in_data),
    .cmp_out_valid (cmp_out_valid),
    .cmp_out_ready (cmp_out_ready),
    .cmp_out_state (cmp_out_state),
    .cmp_out_data  (cmp_out_data)
  );

endmodule
