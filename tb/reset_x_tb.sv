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
  localparam int  TRAFFIC_CYCLES  = 3000;
  localparam int  RETURN_EDGES    = 24;

  // Traffic tiles start at 1 GB, clear of the state table at base 0
  localparam logic [26:0] TILE_BASE = 27'h080_0000;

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
  // Controller
  // =========================================================================

  // Commands and write data are always taken. Every read beat returns zero
  // data a fixed number of edges after its command, in command order, and a
  // memory-side reset drops the pending returns.
  int unsigned mc_edge;
  int unsigned return_due [$];
  bit          return_last [$];
  logic [33:6] watch_block;
  int          watch_reads;

  always @(posedge clk_mc or negedge rst_mc_n) begin
    if (!rst_mc_n) begin
      return_due.delete();
      return_last.delete();
      mc_rdata_valid <= 1'b0;
      mc_rdata_data  <= 'x;
      mc_rdata_last  <= 1'b0;
    end else begin
      mc_edge++;
      if (mc_rdata_valid && mc_rdata_ready) begin
        void'(return_due.pop_front());
        void'(return_last.pop_front());
      end
      if (mc_cmd_valid === 1'b1 && mc_cmd_ready && mc_cmd_write === 1'b0) begin
        if (mc_cmd_addr === watch_block) begin
          watch_reads++;
        end
        for (int beat = 0; beat < mc_cmd_beats; beat++) begin
          return_due.push_back(mc_edge + RETURN_EDGES);
          return_last.push_back(beat == mc_cmd_beats - 1);
        end
      end
      if (return_due.size() != 0 && return_due[0] <= mc_edge) begin
        mc_rdata_valid <= 1'b1;
        mc_rdata_data  <= '0;
        mc_rdata_last  <= return_last[0];
      end else begin
        mc_rdata_valid <= 1'b0;
        mc_rdata_data  <= 'x;
        mc_rdata_last  <= 1'b0;
      end
    end
  end

  // =========================================================================
  // Traffic after the power-up reset
  // =========================================================================

  int reads_issued;
  int reads_answered;
  int writes_issued;
  int writes_answered;

  always @(posedge clk_core) begin
    if (rst_core_n && axi_rvalid === 1'b1 && axi_rready && axi_rlast === 1'b1) begin
      reads_answered++;
    end
    if (rst_core_n && axi_bvalid === 1'b1 && axi_bready) begin
      writes_answered++;
    end
  end

  // Payload is unknown whenever valid is low
  task automatic read_tile(logic [7:0] id, logic [26:0] tile);
    @(posedge clk_core);
    #0.1;
    axi_arvalid = 1'b1;
    axi_arid    = id;
    axi_araddr  = {tile, 7'd0};
    axi_arlen   = 8'd1;
    axi_arsize  = 3'd6;
    axi_arburst = 2'b01;
    do @(posedge clk_core); while (axi_arready !== 1'b1);
    #0.1;
    axi_arvalid = 1'b0;
    {axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst} = 'x;
    reads_issued++;
  endtask

  task automatic write_tile(logic [7:0] id, logic [26:0] tile, logic [1023:0] data);
    @(posedge clk_core);
    #0.1;
    axi_awvalid = 1'b1;
    axi_awid    = id;
    axi_awaddr  = {tile, 7'd0};
    axi_awlen   = 8'd1;
    axi_awsize  = 3'd6;
    axi_awburst = 2'b01;
    do @(posedge clk_core); while (axi_awready !== 1'b1);
    #0.1;
    axi_awvalid = 1'b0;
    {axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst} = 'x;
    writes_issued++;

    for (int beat = 0; beat < 2; beat++) begin
      axi_wvalid = 1'b1;
      axi_wdata  = data[512 * beat +: 512];
      axi_wstrb  = '1;
      axi_wlast  = beat == 1;
      do @(posedge clk_core); while (axi_wready !== 1'b1);
      #0.1;
    end
    axi_wvalid = 1'b0;
    {axi_wdata, axi_wstrb, axi_wlast} = 'x;
  endtask

  // Zero, sparse (count values) or dense (64 values) tile
  function automatic logic [1023:0] tile_data(int count);
    logic [1023:0] data = '0;
    for (int value = 0; value < count; value++) begin
      data[16 * value +: 16] = 16'h3F80 + 16'(value);
    end
    return data;
  endfunction

  function automatic logic [26:0] tile_at(int line, int slot);
    return TILE_BASE + 27'(line * 32 + slot);
  endfunction

  // block of the state table at base 0 that holds a line
  function automatic logic [33:6] line_block(int line);
    logic [26:0] tile = tile_at(line, 0);
    return {9'd0, tile[26:8]};
  endfunction

  task automatic wait_answers(string what);
    int waited = 0;
    while ((reads_answered < reads_issued || writes_answered < writes_issued) && waited < TRAFFIC_CYCLES) begin
      @(posedge clk_core);
      waited++;
    end
    if (reads_answered == reads_issued && writes_answered == writes_issued) begin
      $display("  %s: %0d reads and %0d writes answered  pass", what, reads_answered, writes_answered);
    end else begin
      failures++;
      $display("  %s: %0d of %0d reads and %0d of %0d writes answered after %0d clk_core cycles  FAIL", what,
               reads_answered, reads_issued, writes_answered, writes_issued, TRAFFIC_CYCLES);
    end
  endtask

  // The first write hint is of slot 9, so a slot-0 flag of the hint without
  // a reset keeps its unknown start value. Its port-visible effect in four
  // states is that the next hint sequence never starts: the slot-0 write to
  // line 40 that follows must fetch that line and the three after it, which
  // share its block of the state table. Reads and writes of the same and
  // other lines follow.
  task automatic traffic();
    reads_issued    = 0;
    reads_answered  = 0;
    writes_issued   = 0;
    writes_answered = 0;
    $display("traffic after both resets, first write hint at slot 9");

    write_tile(8'd1, tile_at(5, 9), tile_data(12));
    wait_answers("write of slot 9");
    repeat (100) @(posedge clk_core);
    watch_block = line_block(40);
    watch_reads = 0;
    write_tile(8'd2, tile_at(40, 0), tile_data(64));
    wait_answers("write of slot 0");
    repeat (200) @(posedge clk_core);
    if (watch_reads == 4) begin
      $display("  write-ahead of the slot-0 hint: %0d fills of the block of lines 40 to 43, expected 4  pass", watch_reads);
    end else begin
      failures++;
      $display("  write-ahead of the slot-0 hint: %0d fills of the block of lines 40 to 43, expected 4  FAIL", watch_reads);
    end
    watch_block = 'x;

    fork
      begin
        write_tile(8'd1, tile_at(5, 4), tile_data(0));
        write_tile(8'd3, tile_at(5, 0), tile_data(3));
        repeat (30) @(posedge clk_core);
        write_tile(8'd1, tile_at(77, 17), tile_data(64));
        write_tile(8'd2, tile_at(77, 18), tile_data(20));
        repeat (60) @(posedge clk_core);
        write_tile(8'd2, tile_at(41, 0), tile_data(1));
      end
      begin
        read_tile(8'd4, tile_at(5, 3));
        read_tile(8'd5, tile_at(12, 0));
        repeat (20) @(posedge clk_core);
        read_tile(8'd4, tile_at(5, 9));
        read_tile(8'd6, tile_at(40, 0));
        read_tile(8'd5, tile_at(200, 7));
        repeat (50) @(posedge clk_core);
        read_tile(8'd6, tile_at(77, 17));
        read_tile(8'd4, tile_at(13, 1));
      end
    join
    wait_answers("reads and writes");
    repeat (WATCH_CYCLES) @(posedge clk_core);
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
    #12000.0;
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
    traffic();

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
