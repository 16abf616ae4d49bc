// ----------------------------------------------------------------------------
// karst_scr.sv : sparse-tile decompression responder, top level
// ----------------------------------------------------------------------------

module karst_scr #(
  parameter int ENGINES          = 3,
  parameter int SCAN_CORE_CHAINS = 8,
  parameter int SCAN_MC_CHAINS   = 2
) (
  // clocks and resets
  input  logic                        clk_core,
  input  logic                        clk_mc,
  input  logic                        rst_core_n,
  input  logic                        rst_mc_n,

  // scan
  input  logic                        scan_en,
  input  logic [SCAN_CORE_CHAINS-1:0] scan_in_core,
  output logic [SCAN_CORE_CHAINS-1:0] scan_out_core,
  input  logic [SCAN_MC_CHAINS-1:0]   scan_in_mc,
  output logic [SCAN_MC_CHAINS-1:0]   scan_out_mc,

  // AXI4 write address
  input  logic                        axi_awvalid,
  output logic                        axi_awready,
  input  logic [7:0]                  axi_awid,
  input  logic [33:0]                 axi_awaddr,
  input  logic [7:0]                  axi_awlen,
  input  logic [2:0]                  axi_awsize,
  input  logic [1:0]                  axi_awburst,

  // AXI4 write data
  input  logic                        axi_wvalid,
  output logic                        axi_wready,
  input  logic [511:0]                axi_wdata,
  input  logic [63:0]                 axi_wstrb,
  input  logic                        axi_wlast,

  // AXI4 write response
  output logic                        axi_bvalid,
  input  logic                        axi_bready,
  output logic [7:0]                  axi_bid,
  output logic [1:0]                  axi_bresp,

  // AXI4 read address
  input  logic                        axi_arvalid,
  output logic                        axi_arready,
  input  logic [7:0]                  axi_arid,
  input  logic [33:0]                 axi_araddr,
  input  logic [7:0]                  axi_arlen,
  input  logic [2:0]                  axi_arsize,
  input  logic [1:0]                  axi_arburst,

  // AXI4 read data
  output logic                        axi_rvalid,
  input  logic                        axi_rready,
  output logic [7:0]                  axi_rid,
  output logic [511:0]                axi_rdata,
  output logic [1:0]                  axi_rresp,
  output logic                        axi_rlast,

  // memory-side command
  output logic                        mc_cmd_valid,
  input  logic                        mc_cmd_ready,
  output logic                        mc_cmd_write,
  output logic [33:6]                 mc_cmd_addr,
  output logic [1:0]                  mc_cmd_beats,
  output logic [7:0]                  mc_cmd_qword_mask,

  // memory-side write data
  output logic                        mc_wdata_valid,
  input  logic                        mc_wdata_ready,
  output logic [511:0]                mc_wdata_data,
  output logic                        mc_wdata_last,

  // memory-side read data
  input  logic                        mc_rdata_valid,
  output logic                        mc_rdata_ready,
  input  logic [511:0]                mc_rdata_data,
  input  logic                        mc_rdata_last
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic core_rst_n;
  logic mc_rst_n;

  scr_reset_sync u_core_reset_sync (
    .clk      (clk_core),
    .rst_in_n (rst_core_n),
    .rst_n    (core_rst_n)
  );

  scr_reset_sync u_mc_reset_sync (
    .clk      (clk_mc),
    .rst_in_n (rst_mc_n),
    .rst_n    (mc_rst_n)
  );

  // Chains are stitched after synthesis
  assign scan_out_core = '0;
  assign scan_out_mc   = '0;

  // --------------------------------------------------------------------------
  // Internal buses
  // --------------------------------------------------------------------------

  // link state
  logic link_run;
  logic link_lost;
  logic aw_pause;

  // reads, intake to metadata cache
  logic        rd_valid;
  logic        rd_ready;
  logic [7:0]  rd_id;
  logic [26:0] rd_tile;
  logic        rd_error;
  logic [7:0]  rd_len;

  // writes, intake to tracker
  logic        aw_valid;
  logic        aw_ready;
  logic        aw_full;
  logic [7:0]  aw_id;
  logic [26:0] aw_tile;
  logic [1:0]  aw_kind;
  logic [8:0]  aw_offset;

  // prefetch hint of each normal write taken by the tracker
  logic        write_hint;
  logic        hint_hold;

  assign write_hint = aw_valid && aw_ready && aw_kind == 2'd0 && !hint_hold;

  logic          wt_valid;
  logic          wt_ready;
  logic [1023:0] wt_data;
  logic          wt_error;
  logic          wt_held;
  logic          wt_held_error;

  // tracker check
  logic [26:0] chk_tile;
  logic        chk_block;
  logic        commit_seen;

  // dispatch
  logic       disp_valid;
  logic       disp_ready;
  logic [7:0] disp_id;
  logic [1:0] disp_kind;
  logic [7:0] disp_len;

  // read commands
  logic        rc_valid;
  logic        rc_ready;
  logic [27:0] rc_addr;
  logic [1:0]  rc_beats;
  logic        rc_fill;
  logic [2:0]  rc_qword;

  // fills
  logic        fl_valid;
  logic        fl_ready;
  logic [63:0] fl_data;

  // state updates
  logic        upd_valid;
  logic        upd_ready;
  logic [26:0] upd_tile;
  logic [1:0]  upd_state;
  logic        upd_done;

  // evictions
  logic         ev_valid;
  logic         ev_ready;
  logic [27:0]  ev_addr;
  logic [7:0]   ev_mask;
  logic [511:0] ev_data;
  logic         ev_commit;
  logic         ev_abort;

  // configuration
  logic        cfg_valid;
  logic        cfg_ready;
  logic [8:0]  cfg_offset;
  logic [63:0] cfg_value;
  logic        cfg_done;
  logic        cfg_error;

  // write commands
  logic          wc_valid;
  logic          wc_ready;
  logic [27:0]   wc_addr;
  logic [1:0]    wc_beats;
  logic [7:0]    wc_mask;
  logic [1023:0] wc_data;
  logic          wr_commit;

  // read FIFO head
  logic         rf_valid;
  logic         rf_ready;
  logic [511:0] rf_data;

  // write responses
  logic       bq_valid;
  logic       bq_ready;
  logic [7:0] bq_id;
  logic       bq_error;

  // engines
  logic [ENGINES-1:0]      exp_in_valid;
  logic [ENGINES-1:0]      exp_in_ready;
  logic [511:0]            exp_in_data;
  logic [ENGINES-1:0]      exp_out_valid;
  logic [ENGINES-1:0]      exp_out_ready;
  logic [ENGINES*512-1:0]  exp_out_data;
  logic [ENGINES-1:0]      exp_out_last;

  logic [ENGINES-1:0]      cmp_in_valid;
  logic [ENGINES-1:0]      cmp_in_ready;
  logic [1023:0]           cmp_in_data;
  logic [ENGINES-1:0]      cmp_out_valid;
  logic [ENGINES-1:0]      cmp_out_ready;
  logic [ENGINES*2-1:0]    cmp_out_state;
  logic [ENGINES*1024-1:0] cmp_out_data;

  // --------------------------------------------------------------------------
  // Request intake
  // --------------------------------------------------------------------------

  scr_intake u_intake (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awid      (axi_awid),
    .axi_awaddr    (axi_awaddr),
    .axi_awlen     (axi_awlen),
    .axi_awsize    (axi_awsize),
    .axi_awburst   (axi_awburst),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wlast     (axi_wlast),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_arid      (axi_arid),
    .axi_araddr    (axi_araddr),
    .axi_arlen     (axi_arlen),
    .axi_arsize    (axi_arsize),
    .axi_arburst   (axi_arburst),
    .link_run      (link_run),
    .aw_pause      (aw_pause),
    .rd_valid      (rd_valid),
    .rd_ready      (rd_ready),
    .rd_id         (rd_id),
    .rd_tile       (rd_tile),
    .rd_error      (rd_error),
    .rd_len        (rd_len),
    .aw_valid      (aw_valid),
    .aw_ready      (aw_ready),
    .aw_full       (aw_full),
    .aw_id         (aw_id),
    .aw_tile       (aw_tile),
    .aw_kind       (aw_kind),
    .aw_offset     (aw_offset),
    .wt_valid      (wt_valid),
    .wt_ready      (wt_ready),
    .wt_data       (wt_data),
    .wt_error      (wt_error),
    .wt_held       (wt_held),
    .wt_held_error (wt_held_error)
  );

  // --------------------------------------------------------------------------
  // Metadata cache
  // --------------------------------------------------------------------------

  scr_meta_cache u_meta (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .link_run    (link_run),
    .link_lost   (link_lost),
    .aw_pause    (aw_pause),
    .rd_valid    (rd_valid),
    .rd_ready    (rd_ready),
    .rd_id       (rd_id),
    .rd_tile     (rd_tile),
    .rd_error    (rd_error),
    .rd_len      (rd_len),
    .chk_tile    (chk_tile),
    .chk_block   (chk_block),
    .commit_seen (commit_seen),
    .disp_valid  (disp_valid),
    .disp_ready  (disp_ready),
    .disp_id     (disp_id),
    .disp_kind   (disp_kind),
    .disp_len    (disp_len),
    .rc_valid    (rc_valid),
    .rc_ready    (rc_ready),
    .rc_addr     (rc_addr),
    .rc_beats    (rc_beats),
    .rc_fill     (rc_fill),
    .rc_qword    (rc_qword),
    .fl_valid    (fl_valid),
    .fl_ready    (fl_ready),
    .fl_data     (fl_data),
    .hint_valid  (write_hint),
    .hint_tile   (aw_tile),
    .upd_valid   (upd_valid),
    .upd_ready   (upd_ready),
    .upd_tile    (upd_tile),
    .upd_state   (upd_state),
    .upd_done    (upd_done),
    .ev_valid    (ev_valid),
    .ev_ready    (ev_ready),
    .ev_addr     (ev_addr),
    .ev_mask     (ev_mask),
    .ev_data     (ev_data),
    .ev_commit   (ev_commit),
    .ev_abort    (ev_abort),
    .cfg_valid   (cfg_valid),
    .cfg_ready   (cfg_ready),
    .cfg_offset  (cfg_offset),
    .cfg_value   (cfg_value),
    .cfg_done    (cfg_done),
    .cfg_error   (cfg_error)
  );

  // --------------------------------------------------------------------------
  // Ordering tracker and write-back
  // --------------------------------------------------------------------------

  scr_order #(
    .ENGINES (ENGINES)
  ) u_order (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .link_run      (link_run),
    .link_lost     (link_lost),
    .aw_valid      (aw_valid),
    .aw_ready      (aw_ready),
    .aw_full       (aw_full),
    .aw_id         (aw_id),
    .aw_tile       (aw_tile),
    .aw_kind       (aw_kind),
    .aw_offset     (aw_offset),
    .aw_pause      (aw_pause),
    .hint_hold     (hint_hold),
    .wt_valid      (wt_valid),
    .wt_ready      (wt_ready),
    .wt_data       (wt_data),
    .wt_error      (wt_error),
    .wt_held       (wt_held),
    .wt_held_error (wt_held_error),
    .chk_tile      (chk_tile),
    .chk_block     (chk_block),
    .cmp_in_valid  (cmp_in_valid),
    .cmp_in_ready  (cmp_in_ready),
    .cmp_in_data   (cmp_in_data),
    .cmp_out_valid (cmp_out_valid),
    .cmp_out_ready (cmp_out_ready),
    .cmp_out_state (cmp_out_state),
    .cmp_out_data  (cmp_out_data),
    .wc_valid      (wc_valid),
    .wc_ready      (wc_ready),
    .wc_addr       (wc_addr),
    .wc_beats      (wc_beats),
    .wc_mask       (wc_mask),
    .wc_data       (wc_data),
    .wr_commit     (wr_commit),
    .upd_valid     (upd_valid),
    .upd_ready     (upd_ready),
    .upd_tile      (upd_tile),
    .upd_state     (upd_state),
    .upd_done      (upd_done),
    .commit_seen   (commit_seen),
    .ev_valid      (ev_valid),
    .ev_ready      (ev_ready),
    .ev_addr       (ev_addr),
    .ev_mask       (ev_mask),
    .ev_data       (ev_data),
    .ev_commit     (ev_commit),
    .ev_abort      (ev_abort),
    .cfg_valid     (cfg_valid),
    .cfg_ready     (cfg_ready),
    .cfg_offset    (cfg_offset),
    .cfg_value     (cfg_value),
    .cfg_done      (cfg_done),
    .cfg_error     (cfg_error),
    .bq_valid      (bq_valid),
    .bq_ready      (bq_ready),
    .bq_id         (bq_id),
    .bq_error      (bq_error)
  );

  // --------------------------------------------------------------------------
  // Sparse-tile engines
  // --------------------------------------------------------------------------

  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_engine
    scr_engine u_engine (
      .clk           (clk_core),
      .rst_n         (core_rst_n),
      .scan_en       (scan_en),
      .exp_in_valid  (exp_in_valid[engine]),
      .exp_in_ready  (exp_in_ready[engine]),
      .exp_in_data   (exp_in_data),
      .exp_out_valid (exp_out_valid[engine]),
      .exp_out_ready (exp_out_ready[engine]),
      .exp_out_data  (exp_out_data[engine*512 +: 512]),
      .exp_out_last  (exp_out_last[engine]),
      .cmp_in_valid  (cmp_in_valid[engine]),
      .cmp_in_ready  (cmp_in_ready[engine]),
      .cmp_in_data   (cmp_in_data),
      .cmp_out_valid (cmp_out_valid[engine]),
      .cmp_out_ready (cmp_out_ready[engine]),
      .cmp_out_state (cmp_out_state[engine*2 +: 2]),
      .cmp_out_data  (cmp_out_data[engine*1024 +: 1024])
    );
  end

  // --------------------------------------------------------------------------
  // Response builder
  // --------------------------------------------------------------------------

  scr_resp #(
    .ENGINES (ENGINES)
  ) u_resp (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .link_lost     (link_lost),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rid       (axi_rid),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_rlast     (axi_rlast),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bid       (axi_bid),
    .axi_bresp     (axi_bresp),
    .disp_valid    (disp_valid),
    .disp_ready    (disp_ready),
    .disp_id       (disp_id),
    .disp_kind     (disp_kind),
    .disp_len      (disp_len),
    .rf_valid      (rf_valid),
    .rf_ready      (rf_ready),
    .rf_data       (rf_data),
    .exp_in_valid  (exp_in_valid),
    .exp_in_ready  (exp_in_ready),
    .exp_in_data   (exp_in_data),
    .exp_out_valid (exp_out_valid),
    .exp_out_ready (exp_out_ready),
    .exp_out_data  (exp_out_data),
    .exp_out_last  (exp_out_last),
    .bq_valid      (bq_valid),
    .bq_ready      (bq_ready),
    .bq_id         (bq_id),
    .bq_error      (bq_error)
  );

  // --------------------------------------------------------------------------
  // Memory-side port
  // --------------------------------------------------------------------------

  scr_mem_port u_mem_port (
    .clk_core          (clk_core),
    .rst_core_n        (core_rst_n),
    .clk_mc            (clk_mc),
    .rst_mc_n          (mc_rst_n),
    .mc_cmd_valid      (mc_cmd_valid),
    .mc_cmd_ready      (mc_cmd_ready),
    .mc_cmd_write      (mc_cmd_write),
    .mc_cmd_addr       (mc_cmd_addr),
    .mc_cmd_beats      (mc_cmd_beats),
    .mc_cmd_qword_mask (mc_cmd_qword_mask),
    .mc_wdata_valid    (mc_wdata_valid),
    .mc_wdata_ready    (mc_wdata_ready),
    .mc_wdata_data     (mc_wdata_data),
    .mc_wdata_last     (mc_wdata_last),
    .mc_rdata_valid    (mc_rdata_valid),
    .mc_rdata_ready    (mc_rdata_ready),
    .mc_rdata_data     (mc_rdata_data),
    .mc_rdata_last     (mc_rdata_last),
    .link_run          (link_run),
    .link_lost         (link_lost),
    .rc_valid          (rc_valid),
    .rc_ready          (rc_ready),
    .rc_addr           (rc_addr),
    .rc_beats          (rc_beats),
    .rc_fill           (rc_fill),
    .rc_qword          (rc_qword),
    .wc_valid          (wc_valid),
    .wc_ready          (wc_ready),
    .wc_addr           (wc_addr),
    .wc_beats          (wc_beats),
    .wc_mask           (wc_mask),
    .wc_data           (wc_data),
    .wr_commit         (wr_commit),
    .rf_valid          (rf_valid),
    .rf_ready          (rf_ready),
    .rf_data           (rf_data),
    .fl_valid          (fl_valid),
    .fl_ready          (fl_ready),
    .fl_data           (fl_data)
  );

endmodule
