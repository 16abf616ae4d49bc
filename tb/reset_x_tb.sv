// ----------------------------------------------------------------------------
// reset_x_tb.sv : four-state check of control outputs around resets
// ----------------------------------------------------------------------------

module reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  parameter int ENGINES = 3;

  localparam real CORE_PERIOD_NS  = 0.714;
  localparam real MC_PERIOD_NS    = 1.25;
  localparam int  RESET_CYCLES    = 4;
  localparam int  RECOVERY_CYCLES = 64;
  localparam int  WATCH_CYCLES    = 200;
  localparam int  OUTPUTS         = 15;

  // =========================================================================
  // Block and its ports
  // =========================================================================

  logic         clk_core;
  logic         clk_mc;
  logic         rst_core_n;
  logic         rst_mc_n;
  logic         scan_en;
  logic [7:0]   scan_in_core;
  logic [7:0]   scan_out_core;
  logic [1:0]   scan_in_mc;
  logic [1:0]   scan_out_mc;

  logic         axi_awvalid;
  logic         axi_awready;
  logic [7:0]   axi_awid;
  logic [33:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [511:0] axi_wdata;
  logic [63:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [7:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [7:0]   axi_arid;
  logic [33:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [7:0]   axi_rid;
  logic [511:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         mc_cmd_valid;
  logic         mc_cmd_ready;
  logic         mc_cmd_write;
  logic [33:6]  mc_cmd_addr;
  logic [1:0]   mc_cmd_beats;
  logic [7:0]   mc_cmd_qword_mask;
  logic         mc_wdata_valid;
  logic         mc_wdata_ready;
  logic [511:0] mc_wdata_data;
  logic         mc_wdata_last;
  logic         mc_rdata_valid;
  logic         mc_rdata_ready;
  logic [511:0] mc_rdata_data;
  logic         mc_rdata_last;

  karst_scr #(.ENGINES(ENGINES)) u_dut (.*);

  // =========================================================================
  // Control outputs
  // =========================================================================

  // Handshake outputs first in each domain. IDs, addresses and data are
  // payload, qualified by valid, and are not counted.
  localparam string NAME [OUTPUTS] = '{
    "axi_awready", "axi_wready", "axi_arready", "axi_bvalid", "axi_rvalid",
    "axi_bresp", "axi_rresp", "axi_rlast",
    "mc_cmd_valid", "mc_wdata_valid", "mc_rdata_ready",
    "mc_cmd_write", "mc_cmd_beats", "mc_cmd_qword_mask", "mc_wdata_last"};
  localparam bit MC_SIDE   [OUTPUTS] = '{0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 1, 1, 1, 1, 1};
  localparam bit HANDSHAKE [OUTPUTS] = '{1, 1, 1, 1, 1, 0, 0, 0, 1, 1, 1, 0, 0, 0, 0};

  function automatic logic [7:0] control(int index);
    case (index)
      0:       return {7'd0, axi_awready};
      1:       return {7'd0, axi_wready};
      2:       return {7'd0, axi_arready};
      3:       return {7'd0, axi_bvalid};
      4:       return {7'd0, axi_rvalid};
      5:       return {6'd0, axi_bresp};
      6:       return {6'd0, axi_rresp};
      7:       return {7'd0, axi_rlast};
      8:       return {7'd0, mc_cmd_valid};
      9:       return {7'd0, mc_wdata_valid};
      10:      return {7'd0, mc_rdata_ready};
      11:      return {7'd0, mc_cmd_write};
      12:      return {6'd0, mc_cmd_beats};
      13:      return mc_cmd_qword_mask;
      default: return {7'd0, mc_wdata_last};
    endcase
  endfunction

  logic [9:0]  core_controls;
  logic [14:0] mc_controls;

  assign core_controls = {axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid, axi_bresp, axi_rresp, axi_rlast};
  assign mc_controls   = {mc_cmd_valid, mc_wdata_valid, mc_rdata_ready, mc_cmd_write, mc_cmd_beats, mc_cmd_qword_mask,
                          mc_wdata_last};

  // =========================================================================
  // Clocks
  // =========================================================================

  initial begin
    clk_core = 1'b0;
    #0.2;
    forever #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;
  end

  initial begin
    clk_mc = 1'b0;
    #0.45;
    forever #(MC_PERIOD_NS / 2.0) clk_mc = ~clk_mc;
  end

  // =========================================================================
  // Watchers
  // =========================================================================

  bit core_in_reset;
  bit mc_in_reset;
  bit core_watch;
  bit mc_watch;
  int failures;

  // After a release every control output stays known, and during a reset
  // every handshake output stays low, between edges too.
  always @(core_controls or core_watch or core_in_reset) begin
    if (core_watch && $isunknown(core_controls)) begin
      report_unknown(0);
    end
    if (core_in_reset && core_controls[9:5] !== 5'b0) begin
      failures++;
      $display("FAIL %t core handshake outputs %b during the core reset", $realtime, core_controls[9:5]);
    end
  end

  always @(mc_controls or mc_watch or mc_in_reset) begin
    if (mc_watch && $isunknown(mc_controls)) begin
      report_unknown(1);
    end
    if (mc_in_reset && mc_controls[14:12] !== 3'b0) begin
      failures++;
      $display("FAIL %t memory-side handshake outputs %b during the memory-side reset", $realtime, mc_controls[14:12]);
    end
  end

  // Each output is reported once for each reset
  bit reported [OUTPUTS];

  task automatic report_unknown(bit mc_side);
    for (int index = 0; index < OUTPUTS; index++) begin
      if (MC_SIDE[index] == mc_side && $isunknown(control(index)) && !reported[index]) begin
        reported[index] = 1'b1;
        failures++;
        $display("FAIL %t %s is unknown (%b) out of reset", $realtime, NAME[index], control(index));
      end
    end
  endtask

  // =========================================================================
  // One reset of a domain
  // =========================================================================

  // Outputs are sampled 1 ps after the assertion and after each rising edge
  // of the domain clock until the release. The table gives the number of
  // edges after which each output was known for the rest of the reset.
  int last_unknown [OUTPUTS];

  task automatic hold_reset(bit mc_side);
    real period;
    int  edges;
    period = mc_side ? MC_PERIOD_NS : CORE_PERIOD_NS;

    if (mc_side) begin
      mc_watch = 1'b0;
      rst_mc_n = 1'b0;
    end else begin
      core_watch = 1'b0;
      rst_core_n = 1'b0;
    end
    for (int index = 0; index < OUTPUTS; index++) begin
      if (MC_SIDE[index] == mc_side) begin
        last_unknown[index] = -1;
        reported[index] = 1'b0;
      end
    end

    // The gate after each pin register is combinational, so the handshake
    // outputs are judged from 1 ps after the assertion.
    #0.001;
    if (mc_side) mc_in_reset = 1'b1;
    else core_in_reset = 1'b1;
    sample(mc_side, 0);
    edges = 0;
    fork
      forever begin
        if (mc_side) @(posedge clk_mc);
        else @(posedge clk_core);
        #0.001;
        edges++;
        sample(mc_side, edges);
      end
    join_none
    #(RESET_CYCLES * period - 0.002);
    disable fork;

    // release
    sample(mc_side, edges);
    #0.001;
    if (mc_side) begin
      rst_mc_n = 1'b1;
      mc_in_reset = 1'b0;
      mc_watch = 1'b1;
    end else begin
      rst_core_n = 1'b1;
      core_in_reset = 1'b0;
      core_watch = 1'b1;
    end
    if (edges != RESET_CYCLES) begin
      failures++;
      $display("FAIL %s reset held over %0d edges, not %0d", mc_side ? "memory-side" : "core", edges, RESET_CYCLES);
    end
  endtask

  task automatic sample(bit mc_side, int edges);
    for (int index = 0; index < OUTPUTS; index++) begin
      if (MC_SIDE[index] == mc_side && $isunknown(control(index))) last_unknown[index] = edges;
    end
  endtask

  task automatic print_known(bit mc_side);
    int limit;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (MC_SIDE[index] != mc_side) continue;
      limit = HANDSHAKE[index] ? 0 : RESET_CYCLES;
      if (last_unknown[index] < limit) begin
        $display("  %18s  known after %2d edges  limit %2d  pass", NAME[index], last_unknown[index] + 1, limit);
      end else begin
        failures++;
        $display("  %18s  known after %2s edges  limit %2d  FAIL", NAME[index],
                 last_unknown[index] >= RESET_CYCLES ? "--" : $sformatf("%2d", last_unknown[index] + 1), limit);
      end
    end
  endtask

  // AR and AW are ready again within the recovery time of the later release
  task automatic check_recovery();
    int cycles;
    cycles = 0;
    while (!(axi_arready === 1'b1 && axi_awready === 1'b1) && cycles <= RECOVERY_CYCLES) begin
      @(posedge clk_core);
      cycles++;
    end
    if (cycles <= RECOVERY_CYCLES) begin
      $display("  AR and AW ready %0d clk_core cycles after the release, limit %0d  pass", cycles, RECOVERY_CYCLES);
    end else begin
      failures++;
      $display("  AR and AW not ready %0d clk_core cycles after the release  FAIL", RECOVERY_CYCLES);
    end
    repeat (WATCH_CYCLES) @(posedge clk_core);
  endtask

  // =========================================================================
  // Sequence
  // =========================================================================

  initial begin
    #5000.0;
    $fatal(1, "RESET X FAIL: the run did not end");
  end

  initial begin
    failures = 0;
    core_watch = 1'b0;
    mc_watch = 1'b0;
    core_in_reset = 1'b0;
    mc_in_reset = 1'b0;
    rst_core_n = 1'b1;
    rst_mc_n = 1'b1;

    // Valid inputs low, ready inputs high, payload unknown
    scan_en = 1'b0;
    scan_in_core = '0;
    scan_in_mc = '0;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    axi_bready = 1'b1;
    axi_rready = 1'b1;
    mc_cmd_ready = 1'b1;
    mc_wdata_ready = 1'b1;
    mc_rdata_valid = 1'b0;
    {axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst} = 'x;
    {axi_wdata, axi_wstrb, axi_wlast} = 'x;
    {axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst} = 'x;
    {mc_rdata_data, mc_rdata_last} = 'x;

    // Power-up: every register unknown, both resets asserted together
    // between edges. The block's assertions wait for the first reset,
    // because their disable condition is itself unknown until then.
    $assertoff(0, u_dut);
    #2.1;
    $display("both resets from an unknown start");
    fork
      hold_reset(0);
      hold_reset(1);
    join
    $asserton(0, u_dut);
    print_known(0);
    print_known(1);
    check_recovery();

    $display("core reset alone");
    @(posedge clk_core);
    #(CORE_PERIOD_NS * 0.3);
    hold_reset(0);
    print_known(0);
    check_recovery();

    $display("memory-side reset alone");
    @(posedge clk_mc);
    #(MC_PERIOD_NS * 0.6);
    hold_reset(1);
    print_known(1);
    check_recovery();

    $display("both resets, overlapping");
    @(posedge clk_mc);
    #(MC_PERIOD_NS * 0.2);
    fork
      hold_reset(1);
      begin
        #1.5;
        hold_reset(0);
      end
    join
    print_known(0);
    print_known(1);
    check_recovery();

    if (failures == 0) begin
      $display("RESET X PASS: %0d control outputs", OUTPUTS);
    end else begin
      $error("RESET X FAIL: %0d failures", failures);
    end
    $finish;
  end

endmodule
