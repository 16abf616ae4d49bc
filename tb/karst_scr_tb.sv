// ----------------------------------------------------------------------------
// karst_scr_tb.sv : self-checking top-level testbench
// ----------------------------------------------------------------------------

module karst_scr_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import scr_tb_pkg::*;
  import scr_ref_pkg::*;

  // The engine count is not visible at the ports, so the bench states the
  // planned value and prints it with the workload figures.
  localparam int ENGINES = 3;

  // Test tiles start at 1 GB, clear of a state table at base 0
  localparam logic [26:0] TILE_BASE  = 27'h080_0000;
  localparam logic [33:0] MOVED_BASE = 34'h2_0000_0000;

  // Lines of one set whose tags pair up as complements, clear of a state
  // table at base 0
  localparam logic [7:0]  SPREAD_SET       = 8'h5A;
  localparam logic [13:0] SPREAD_TAGS [6]  = '{14'h1555, 14'h2AAA, 14'h0CCC, 14'h3333, 14'h3C3C, 14'h03C3};

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  real    core_period_ns = 0.714;
  real    mc_period_ns   = 1.25;
  real    last_mc_edge   = 0.0;
  logic   clk_core       = 1'b0;
  logic   clk_mc         = 1'b0;
  logic   rst_core_n     = 1'b1;
  logic   rst_mc_n       = 1'b1;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("mc_period_ns=%f", mc_period_ns));
    #0.2;
    forever begin
      #(core_period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    #0.45;
    forever begin
      #(mc_period_ns / 2.0);
      clk_mc = ~clk_mc;
    end
  end

  always @(posedge clk_mc) begin
    last_mc_edge = $realtime;
  end

  // ==========================================================================
  // Design and environment
  // ==========================================================================

  logic         scan_en       = 1'b0;
  logic [7:0]   scan_in_core  = '0;
  logic [1:0]   scan_in_mc    = '0;
  logic [7:0]   scan_out_core;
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
  logic [27:0]  mc_cmd_addr;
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

  karst_scr dut (
    .clk_core          (clk_core),
    .clk_mc            (clk_mc),
    .rst_core_n        (rst_core_n),
    .rst_mc_n          (rst_mc_n),
    .scan_en           (scan_en),
    .scan_in_core      (scan_in_core),
    .scan_out_core     (scan_out_core),
    .scan_in_mc        (scan_in_mc),
    .scan_out_mc       (scan_out_mc),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_awid          (axi_awid),
    .axi_awaddr        (axi_awaddr),
    .axi_awlen         (axi_awlen),
    .axi_awsize        (axi_awsize),
    .axi_awburst       (axi_awburst),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_wlast         (axi_wlast),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_bid           (axi_bid),
    .axi_bresp         (axi_bresp),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_arid          (axi_arid),
    .axi_araddr        (axi_araddr),
    .axi_arlen         (axi_arlen),
    .axi_arsize        (axi_arsize),
    .axi_arburst       (axi_arburst),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rid           (axi_rid),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .axi_rlast         (axi_rlast),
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
    .mc_rdata_last     (mc_rdata_last)
  );

  scr_axi_master u_axi (
    .clk     (clk_core),
    .rst_n   (rst_core_n),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .awid    (axi_awid),
    .awaddr  (axi_awaddr),
    .awlen   (axi_awlen),
    .awsize  (axi_awsize),
    .awburst (axi_awburst),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .wdata   (axi_wdata),
    .wstrb   (axi_wstrb),
    .wlast   (axi_wlast),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready),
    .bid     (axi_bid),
    .bresp   (axi_bresp),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .arid    (axi_arid),
    .araddr  (axi_araddr),
    .arlen   (axi_arlen),
    .arsize  (axi_arsize),
    .arburst (axi_arburst),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready),
    .rid     (axi_rid),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp),
    .rlast   (axi_rlast)
  );

  hbm_controller_model u_hbm (
    .clk            (clk_mc),
    .rst_n          (rst_mc_n),
    .cmd_valid      (mc_cmd_valid),
    .cmd_ready      (mc_cmd_ready),
    .cmd_write      (mc_cmd_write),
    .cmd_addr       (mc_cmd_addr),
    .cmd_beats      (mc_cmd_beats),
    .cmd_qword_mask (mc_cmd_qword_mask),
    .wdata_valid    (mc_wdata_valid),
    .wdata_ready    (mc_wdata_ready),
    .wdata_data     (mc_wdata_data),
    .wdata_last     (mc_wdata_last),
    .rdata_valid    (mc_rdata_valid),
    .rdata_ready    (mc_rdata_ready),
    .rdata_data     (mc_rdata_data),
    .rdata_last     (mc_rdata_last)
  );

  scr_ref_model model  = new();
  scr_random    random = new(1);
  string        test   = "smoke";
  int           seed   = 1;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  bit core_started = 0;
  bit mc_started   = 0;

  always @(negedge rst_core_n) begin
    core_started = 1;
  end

  always @(negedge rst_mc_n) begin
    mc_started = 1;
  end

  // handshake outputs gated with the reset (asynchronous part)
  always @(negedge rst_core_n) begin
    #0.005;
    assert (!(axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid))
      else fail("core reset asserted: AXI handshake outputs not gated at once");
  end

  always @(negedge rst_mc_n) begin
    #0.005;
    assert (!(mc_cmd_valid || mc_wdata_valid || mc_rdata_ready))
      else fail("memory-side reset asserted: handshake outputs not gated at once");
  end

  // no transfer offered or taken at an edge inside a reset
  always @(posedge clk_core) begin
    if (core_started && !rst_core_n) begin
      assert (!(axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid))
        else fail($sformatf("core reset asserted at a clk_core edge: awready %b wready %b arready %b bvalid %b rvalid %b",
                            axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid));
      assert (!((axi_awvalid && axi_awready) || (axi_wvalid && axi_wready) || (axi_arvalid && axi_arready)
                || (axi_bvalid && axi_bready) || (axi_rvalid && axi_rready)))
        else fail("AXI handshake completed while the core reset is asserted");
    end
  end

  always @(posedge clk_mc) begin
    if (mc_started && !rst_mc_n) begin
      assert (!(mc_cmd_valid || mc_wdata_valid || mc_rdata_ready))
        else fail($sformatf("memory-side reset asserted at a clk_mc edge: cmd_valid %b wdata_valid %b rdata_ready %b",
                            mc_cmd_valid, mc_wdata_valid, mc_rdata_ready));
      assert (!((mc_cmd_valid && mc_cmd_ready) || (mc_wdata_valid && mc_wdata_ready)
                || (mc_rdata_valid && mc_rdata_ready)))
        else fail("memory-side handshake completed while rst_mc_n is asserted");
    end
  end

  // A release passes the two stages of its reset synchronizer, so every
  // handshake output stays low through the second edge after it.
  int core_edges_released = 0;
  int mc_edges_released   = 0;

  always @(posedge rst_core_n) begin
    core_edges_released = 0;
  end

  always @(posedge rst_mc_n) begin
    mc_edges_released = 0;
  end

  always @(posedge clk_core) begin
    if (core_started && rst_core_n && core_edges_released < 3) begin
      assert (!(axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid))
        else fail($sformatf("core reset released: handshake output high after edge %0d, awready %b wready %b arready %b bvalid %b rvalid %b",
                            core_edges_released, axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid));
      core_edges_released++;
    end
  end

  always @(posedge clk_mc) begin
    if (mc_started && rst_mc_n && mc_edges_released < 3) begin
      assert (!(mc_cmd_valid || mc_wdata_valid || mc_rdata_ready))
        else fail($sformatf("memory-side reset released: handshake output high after edge %0d, cmd_valid %b wdata_valid %b rdata_ready %b",
                            mc_edges_released, mc_cmd_valid, mc_wdata_valid, mc_rdata_ready));
      mc_edges_released++;
    end
  end

  // No control output is unknown at any edge of its clock once both resets
  // have been released, unless its own domain is in reset. Payload counts
  // only with its valid.
  bit both_released = 0;

  always @(posedge rst_core_n or posedge rst_mc_n) begin
    if (core_started && mc_started && rst_core_n && rst_mc_n) begin
      both_released = 1;
    end
  end

  function automatic string unknown_names(string names [], logic [7:0] values []);
    string text = "";
    foreach (names[index]) begin
      if ($isunknown(values[index])) begin
        text = {text, $sformatf(" %s %b", names[index], values[index])};
      end
    end
    return text;
  endfunction

  always @(posedge clk_core) begin
    if (both_released && rst_core_n) begin
      assert (!$isunknown({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid, axi_bresp, axi_rresp, axi_rlast,
                           scan_out_core}))
        else fail($sformatf("unknown AXI control output after reset:%s",
                            unknown_names('{"axi_awready", "axi_wready", "axi_arready", "axi_bvalid", "axi_rvalid",
                                            "axi_bresp", "axi_rresp", "axi_rlast", "scan_out_core"},
                                          '{8'(axi_awready), 8'(axi_wready), 8'(axi_arready), 8'(axi_bvalid),
                                            8'(axi_rvalid), 8'(axi_bresp), 8'(axi_rresp), 8'(axi_rlast),
                                            scan_out_core})));
      assert (!(axi_bvalid && $isunknown(axi_bid)))
        else fail("unknown bid with bvalid");
      assert (!(axi_rvalid && $isunknown(axi_rid)))
        else fail("unknown rid with rvalid");
    end
  end

  always @(posedge clk_mc) begin
    if (both_released && rst_mc_n) begin
      assert (!$isunknown({mc_cmd_valid, mc_cmd_write, mc_cmd_beats, mc_cmd_qword_mask, mc_wdata_valid, mc_wdata_last,
                           mc_rdata_ready, scan_out_mc}))
        else fail($sformatf("unknown memory-side control output after reset:%s",
                            unknown_names('{"mc_cmd_valid", "mc_cmd_write", "mc_cmd_beats", "mc_cmd_qword_mask",
                                            "mc_wdata_valid", "mc_wdata_last", "mc_rdata_ready", "scan_out_mc"},
                                          '{8'(mc_cmd_valid), 8'(mc_cmd_write), 8'(mc_cmd_beats), mc_cmd_qword_mask,
                                            8'(mc_wdata_valid), 8'(mc_wdata_last), 8'(mc_rdata_ready),
                                            8'(scan_out_mc)})));
      assert (!(mc_cmd_valid && $isunknown(mc_cmd_addr)))
        else fail("unknown mc_cmd_addr with mc_cmd_valid");
    end
  end

  // AW bursts at least two cycles apart
  bit aw_taken_before = 0;

  always @(posedge clk_core) begin
    if (core_started && rst_core_n) begin
      assert (!(aw_taken_before && axi_awvalid && axi_awready))
        else fail("AW burst taken in the cycle after another");
      aw_taken_before = axi_awvalid && axi_awready;
    end else begin
      aw_taken_before = 0;
    end
  end

  // B in AW order, R bursts whole, per ID, with rlast on the last beat only
  logic [7:0]  aw_order [$];
  int unsigned read_beats [logic [7:0]][$];
  bit          r_in_burst     = 0;
  logic [7:0]  r_burst_id     = '0;
  int unsigned r_burst_seen   = 0;
  int unsigned r_burst_length = 0;

  always @(negedge rst_core_n) begin
    aw_order.delete();
    read_beats.delete();
    r_in_burst = 0;
  end

  always @(posedge clk_core) begin
    if (core_started && rst_core_n) begin
      if (axi_awvalid && axi_awready) begin
        aw_order.push_back(axi_awid);
      end
      if (axi_arvalid && axi_arready) begin
        read_beats[axi_arid].push_back(int'(axi_arlen) + 1);
      end
      if (axi_bvalid && axi_bready) begin
        assert (aw_order.size() != 0 && aw_order[0] == axi_bid)
          else fail($sformatf("bid %0d out of AW order (oldest AW id %0d)", axi_bid,
                              aw_order.size() != 0 ? int'(aw_order[0]) : -1));
        if (aw_order.size() != 0) begin
          void'(aw_order.pop_front());
        end
      end
      if (axi_rvalid && axi_rready) begin
        if (!r_in_burst) begin
          assert (read_beats.exists(axi_rid) && read_beats[axi_rid].size() != 0)
            else fail($sformatf("R burst of id %0d with no read of that id", axi_rid));
          r_burst_length = (read_beats.exists(axi_rid) && read_beats[axi_rid].size() != 0)
                           ? read_beats[axi_rid].pop_front() : 1;
          r_burst_id     = axi_rid;
          r_burst_seen   = 0;
          r_in_burst     = 1;
        end
        assert (axi_rid == r_burst_id)
          else fail($sformatf("R beat of id %0d inside a burst of id %0d", axi_rid, r_burst_id));
        r_burst_seen++;
        assert (axi_rlast == (r_burst_seen == r_burst_length))
          else fail($sformatf("id %0d: rlast %b on beat %0d of %0d", axi_rid, axi_rlast, r_burst_seen,
                              r_burst_length));
        if (axi_rlast || r_burst_seen >= r_burst_length) begin
          r_in_burst = 0;
        end
      end
    end
  end

  // ==========================================================================
  // Port records
  // ==========================================================================

  bit          record_ports = 0;
  real         aw_times [$];
  logic [26:0] aw_tiles [$];
  real         command_times  [$];
  bit          command_writes [$];
  logic [27:0] command_blocks [$];
  real         first_ar_times [logic [21:0]];

  always @(posedge clk_core) begin
    if (record_ports && rst_core_n && axi_arvalid && axi_arready
        && !first_ar_times.exists(tile_of(axi_araddr)[26:5])) begin
      first_ar_times[tile_of(axi_araddr)[26:5]] = $realtime;
    end
  end

  always @(posedge clk_core) begin
    if (record_ports && rst_core_n && axi_awvalid && axi_awready) begin
      aw_times.push_back($realtime);
      aw_tiles.push_back(tile_of(axi_awaddr));
    end
  end

  always @(posedge clk_mc) begin
    if (record_ports && rst_mc_n && mc_cmd_valid && mc_cmd_ready) begin
      command_times.push_back($realtime);
      command_writes.push_back(mc_cmd_write);
      command_blocks.push_back(mc_cmd_addr);
    end
  end

  function automatic void start_port_records();
    aw_times.delete();
    aw_tiles.delete();
    command_times.delete();
    command_writes.delete();
    command_blocks.delete();
    first_ar_times.delete();
    record_ports = 1;
  endfunction

  // reads of the state table, which only fills and prefetches issue
  function automatic int fills_recorded();
    int count = 0;
    foreach (command_blocks[at]) begin
      if (!command_writes[at] && command_blocks[at][27:19] == model.state_base[33:25]) begin
        count++;
      end
    end
    return count;
  endfunction

  // ==========================================================================
  // Run control
  // ==========================================================================

  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", error_count, test);
      $error("bench failed");
    end
    $finish;
  endtask

  always @(posedge clk_core) begin
    if (error_count >= error_limit) begin
      note("error limit reached");
      finish_run();
    end
  end

  // Test steps end a quarter cycle after the edge, so that a request pushed
  // by a test never races the driver at that edge.
  task automatic tick();
    @(posedge clk_core);
    #(core_period_ns / 4.0);
  endtask

  task automatic cycles(int count);
    repeat (count) tick();
  endtask

  // A controller that waits for valid before ready stalls a block that waits
  // for ready, so the memory-side handshake state goes with every timeout.
  function automatic string memory_side_text();
    return $sformatf("\n    memory side: mc_cmd_valid %b mc_cmd_ready %b mc_wdata_valid %b mc_wdata_ready %b, %0d commands and %0d write beats taken and not executed",
                     mc_cmd_valid, mc_cmd_ready, mc_wdata_valid, mc_wdata_ready, u_hbm.commands.size(),
                     u_hbm.write_beats.size());
  endfunction

  task automatic wait_quiet(string what, int limit = 20000);
    int waited = 0;
    while (u_axi.busy() || model.outstanding() != 0) begin
      tick();
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: traffic not finished after %0d cycles; outstanding:%s%s", what, limit,
                       model.pending_text(), memory_side_text()));
        finish_run();
      end
    end
    cycles(2);
  endtask

  task automatic wait_writes(string what, int limit);
    int waited = 0;
    while (model.writes.size() != 0 || u_axi.aw_queue.size() != 0 || u_axi.w_queue.size() != 0) begin
      tick();
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: writes not answered after %0d cycles; outstanding:%s%s", what, limit,
                       model.pending_text(), memory_side_text()));
        finish_run();
      end
    end
  endtask

  // ==========================================================================
  // Requests
  // ==========================================================================

  function automatic logic [26:0] tile_at(int line, int slot);
    return TILE_BASE + 27'(line * 32 + slot);
  endfunction

  function automatic logic [26:0] tile_in(logic [13:0] tag, logic [7:0] set, int slot);
    return {tag, set, 5'(slot)};
  endfunction

  // outside the state table and the configuration window
  function automatic bit tile_free(logic [26:0] tile, logic [33:0] base);
    return tile[26:18] != base[33:25] && tile[26:5] != WINDOW_LINE;
  endfunction

  function automatic void issue(axi_request request);
    request.tag = model.new_tag();
    u_axi.push(request);
  endfunction

  function automatic axi_request read_of(logic [7:0] id, logic [26:0] tile);
    axi_request request = make_read(id, address_of(tile));
    issue(request);
    return request;
  endfunction

  function automatic axi_request write_of(logic [7:0] id, logic [26:0] tile, tile_t data);
    axi_request request = make_write(id, address_of(tile), data);
    issue(request);
    return request;
  endfunction

  function automatic void fit_beats(axi_request request);
    while (request.data.size() < request.beats()) begin
      request.data.push_back(beat_t'({random.next(), random.next(), random.next(), random.next(),
                                      random.next(), random.next(), random.next(), random.next()}));
      request.strobe.push_back('1);
    end
    while (request.data.size() > request.beats()) begin
      void'(request.data.pop_back());
      void'(request.strobe.pop_back());
    end
  endfunction

  function automatic axi_request config_request(logic [11:0] offset, logic [63:0] value);
    tile_t data = '0;
    data[63:0] = value;
    return make_write(8'(random.below(8)), WINDOW_BASE + 34'(offset), data);
  endfunction

  // one of the bursts that the intake must refuse
  function automatic axi_request bad_request(logic [26:0] tile, int variant, bit write);
    axi_request request;
    logic [7:0] id = 8'(random.below(8));
    request = write ? make_write(id, address_of(tile), random.tile_with(64)) : make_read(id, address_of(tile));
    case (variant)
      0: request.length = 8'd0;
      1: request.length = 8'd2;
      2: request.length = 8'd3;
      3: request.size = 3'd5;
      4: request.burst = 2'b00;
      5: request.burst = 2'b10;
      6: request.address = request.address + 34'd64;
      7: request.address = request.address + 34'd8;
      default: begin
        if (write) begin
          request.strobe[random.below(2)][random.below(64)] = 1'b0;
        end else begin
          request.address = WINDOW_BASE + 34'(random.below(32) * 128);
        end
      end
    endcase
    if (write) begin
      fit_beats(request);
    end
    return request;
  endfunction

  task automatic write_config(logic [11:0] offset, logic [63:0] value, string what);
    issue(config_request(offset, value));
    wait_quiet(what);
  endtask

  task automatic set_base(logic [33:0] base);
    write_config(OFFSET_BASE, 64'(base), "STATE_BASE write");
    if (model.state_base != base) begin
      fail($sformatf("STATE_BASE write of %h not taken", base));
    end
  endtask

  task automatic write_prefetch(logic [63:0] value, string what);
    write_config(OFFSET_PREFETCH, value, what);
    if (model.prefetch != value[1:0]) begin
      fail($sformatf("%s: PREFETCH write of %h not taken", what, value));
    end
  endtask

  task automatic flush(bit invalidate, string what);
    write_config(OFFSET_CONTROL, {62'b0, invalidate, 1'b1}, what);
  endtask

  // ==========================================================================
  // Tiles
  // ==========================================================================

  logic [26:0] pool [$];

  function automatic void preload(logic [26:0] tile, tile_t data);
    u_hbm.preload_tile(model.state_base, tile, data);
    model.preload(tile, data);
  endfunction

  function automatic void preload_reserved(logic [26:0] tile);
    u_hbm.write_state(model.state_base, tile, STATE_RESERVED);
    model.preload(tile, '0, 1);
  endfunction

  function automatic void preload_pool(int percent);
    foreach (pool[index]) begin
      if (random.chance(percent)) begin
        preload(pool[index], random.any_tile());
      end
    end
  endfunction

  function automatic void read_list(logic [26:0] tiles [$], int ids);
    foreach (tiles[index]) begin
      void'(read_of(8'(index % ids), tiles[index]));
    end
  endfunction

  function automatic void read_pool(int ids);
    read_list(pool, ids);
  endfunction

  // the stored form of every settled tile, after a flush
  function automatic void check_memory(string when);
    logic [26:0] tiles [$];
    int          checked = 0;
    model.tiles(tiles);
    foreach (tiles[index]) begin
      logic [26:0] tile = tiles[index];
      version_t    latest;
      logic [1:0]  expected;
      logic [1:0]  seen;
      logic [27:0] block = {tile, 1'b0};
      if (!model.settled(tile, latest) || latest.undefined) begin
        continue;
      end
      expected = latest.error ? STATE_RESERVED : state_of(latest.data);
      seen     = u_hbm.read_state(model.state_base, tile);
      checked++;
      if (seen != expected) begin
        fail($sformatf("%s: tile %h has state %s in memory, expected %s", when, tile, state_name(seen),
                       state_name(expected)));
        continue;
      end
      if (expected == STATE_SPARSE && u_hbm.read_block(block) != compress(latest.data)) begin
        fail($sformatf("%s: tile %h stored sparse form %s, expected %s", when, tile,
                       beat_head(u_hbm.read_block(block)), beat_head(compress(latest.data))));
      end
      if (expected == STATE_DENSE
          && {u_hbm.read_block(block + 28'd1), u_hbm.read_block(block)} != latest.data) begin
        fail($sformatf("%s: tile %h stored dense data differs", when, tile));
      end
    end
    note($sformatf("%s: %0d tiles checked in memory", when, checked));
  endfunction

  // rewrite every tile that a reset left undefined or reserved
  task automatic restore_list(logic [26:0] tiles [$], string what);
    foreach (tiles[index]) begin
      version_t latest;
      if (model.settled(tiles[index], latest) && (latest.undefined || latest.error)) begin
        void'(write_of(8'(index % 4), tiles[index], random.any_tile()));
      end
    end
    wait_quiet(what);
    flush(0, what);
  endtask

  task automatic restore_pool(string what);
    restore_list(pool, what);
  endtask

  // tiles whose last write a memory-side reset cut off
  function automatic int reserved_count(logic [26:0] tiles [$]);
    int count = 0;
    foreach (tiles[index]) begin
      version_t latest;
      if (model.settled(tiles[index], latest) && latest.error) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic void sparse_writes(logic [26:0] tiles [$], int ids);
    foreach (tiles[index]) begin
      void'(write_of(8'(index % ids), tiles[index], random.tile_with(random.range(1, SPARSE_LIMIT))));
    end
  endfunction

  task automatic random_traffic(int count, int error_percent, int config_percent, int max_gap);
    for (int op = 0; op < count; op++) begin
      logic [26:0] tile = pool[random.below(pool.size())];
      int unsigned pick = random.below(100);
      logic [7:0]  id   = 8'(random.below(8));
      if (pick < error_percent) begin
        issue(bad_request(tile, int'(random.below(9)), random.chance(50)));
      end else if (pick < error_percent + config_percent) begin
        case (random.below(4))
          0:       issue(config_request(OFFSET_CONTROL, 64'd1));
          1:       issue(config_request(OFFSET_BASE, 64'(model.state_base)));
          2:       issue(config_request(OFFSET_PREFETCH, 64'(random.below(4))));
          default: issue(config_request(12'h180 + 12'(random.below(29) * 128), 64'd1));
        endcase
      end else if (pick < 58) begin
        void'(read_of(id, tile));
      end else begin
        void'(write_of(id, tile, random.any_tile()));
      end
      cycles(int'(random.below(max_gap + 1)));
    end
  endtask

  // ==========================================================================
  // Resets inside a run
  // ==========================================================================

  // assert away from the edges of both clocks
  task automatic off_edge(real fraction);
    real since_mc;
    @(posedge clk_core);
    #(core_period_ns * fraction);
    since_mc = $realtime - last_mc_edge;
    if (since_mc < 0.1 || since_mc > mc_period_ns - 0.1) begin
      #0.15;
    end
  endtask

  task automatic assert_resets(bit core, bit mc, real fraction = 0.3);
    off_edge(fraction);
    if (core) begin
      rst_core_n = 1'b0;
      model.core_reset();
      u_axi.clear();
    end
    if (mc) begin
      rst_mc_n = 1'b0;
      model.mc_reset_begin();
    end
    u_hbm.wdata_hold   = 0;
    u_hbm.split_writes = 0;
  endtask

  // release after the minimum length in each domain
  task automatic release_resets(bit core, bit mc, int length = 4);
    fork
      if (core) begin
        repeat (length) @(posedge clk_core);
        #(core_period_ns * 0.3);
        rst_core_n = 1'b1;
      end
      if (mc) begin
        repeat (length) @(posedge clk_mc);
        #(mc_period_ns * 0.3);
        rst_mc_n = 1'b1;
        model.mc_reset_end();
      end
    join
  endtask

  // A read is raised at the first edge after the release and must be taken
  // as soon as AR is ready again. The recovery bound is checked only when no
  // older read is left, because a read queue that is legally full also holds
  // AR low.
  task automatic reset_with_access(bit core, bit mc, logic [26:0] probe, string what, real fraction = 0.3);
    longint handshakes;
    int     bound;
    int     waited = 0;
    bit     clear_path;
    assert_resets(core, mc, fraction);
    release_resets(core, mc);
    clear_path = model.read_count == 0 && u_axi.ar_queue.size() == 0;
    handshakes = u_axi.ar_handshakes;
    void'(read_of(8'd200, probe));
    bound = 64 + (core ? int'($ceil(u_hbm.latency_ns / core_period_ns)) : 0);
    while (u_axi.ar_handshakes == handshakes) begin
      tick();
      waited++;
      if (waited > 4 * bound) begin
        fail($sformatf("%s: AR not ready %0d cycles after the reset", what, waited));
        finish_run();
      end
    end
    if (clear_path && waited > bound) begin
      fail($sformatf("%s: AR ready again %0d cycles after the release, bound %0d", what, waited, bound));
    end
    note($sformatf("%s: first read taken %0d cycles after the release%s", what, waited,
                   clear_path ? "" : " (older reads pending, bound not applied)"));
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // --------------------------------------------------------------------------
  // smoke: each tile kind, configuration writes, read-back
  // --------------------------------------------------------------------------

  task automatic test_smoke();
    u_hbm.ready_after_valid = 1;
    set_base('0);

    preload(tile_at(1, 1), random.tile_with(1));
    preload(tile_at(1, 2), random.tile_with(SPARSE_LIMIT));
    preload(tile_at(1, 3), random.tile_with(SPARSE_LIMIT + 1));
    preload(tile_at(1, 4), random.tile_with(64));
    preload(tile_at(1, 5), random.tile_with(12));
    preload(tile_at(1, 7), random.tile_with(40));
    for (int slot = 0; slot < 8; slot++) begin
      pool.push_back(tile_at(1, slot));
    end
    read_pool(8);
    wait_quiet("preloaded reads");

    for (int slot = 0; slot < 5; slot++) begin
      pool.push_back(tile_at(2, slot));
    end
    void'(write_of(8'd1, tile_at(2, 0), '0));
    void'(write_of(8'd1, tile_at(2, 1), random.tile_with(1)));
    void'(write_of(8'd2, tile_at(2, 2), random.tile_with(SPARSE_LIMIT)));
    void'(write_of(8'd2, tile_at(2, 3), random.tile_with(SPARSE_LIMIT + 1)));
    void'(write_of(8'd3, tile_at(2, 4), random.tile_with(64)));
    void'(write_of(8'd3, tile_at(1, 4), random.tile_with(5)));
    void'(write_of(8'd4, tile_at(1, 1), '0));
    void'(write_of(8'd4, tile_at(1, 0), random.tile_with(50)));
    wait_quiet("writes");
    read_pool(4);
    wait_quiet("read-back");

    flush(1, "flush and invalidate");
    check_memory("after flush");
    read_pool(3);
    wait_quiet("read-back after invalidate");

    // move the state table and spoil the old copy
    flush(1, "flush before the base change");
    foreach (pool[index]) begin
      u_hbm.write_state(MOVED_BASE, pool[index], u_hbm.read_state('0, pool[index]));
      u_hbm.write_state('0, pool[index], STATE_DENSE);
    end
    set_base(MOVED_BASE);
    read_pool(5);
    wait_quiet("reads at the moved base");
    void'(write_of(8'd5, tile_at(1, 6), random.tile_with(9)));
    wait_quiet("write at the moved base");
    flush(0, "flush at the moved base");
    check_memory("moved base");
  endtask

  // --------------------------------------------------------------------------
  // workload: sequential all-sparse stream, 75 ns controller round trip
  // --------------------------------------------------------------------------

  task automatic test_workload();
    localparam int LINES = 16;
    localparam int FIRST = 64;
    // The window spans whole rounds of the engines, so that the phase of the
    // round at its ends does not bias the rate
    localparam int ROUND = 2 * ENGINES;
    localparam int LAST  = FIRST + (2 * 32 * LINES - 32 - FIRST) / ROUND * ROUND;
    longint start_cycle;
    longint first_cycle;
    longint last_cycle;
    real    throughput;

    u_hbm.latency_ns = 75.0;
    set_base('0);
    for (int line = 8; line < 8 + LINES; line++) begin
      for (int slot = 0; slot < 32; slot++) begin
        preload(tile_at(line, slot), random.tile_with(random.range(1, SPARSE_LIMIT)));
      end
    end

    model.beat_cycles.delete();
    model.record_beats = 1;
    start_cycle = u_axi.cycle;
    for (int line = 8; line < 8 + LINES; line++) begin
      for (int slot = 0; slot < 32; slot++) begin
        void'(read_of(8'(slot % 16), tile_at(line, slot)));
      end
    end
    wait_quiet("sparse stream", 40000);
    model.record_beats = 0;

    // steady state: from the 32nd read to the last 16
    first_cycle = model.beat_cycles[FIRST];
    last_cycle  = model.beat_cycles[LAST];
    throughput  = real'((LAST - FIRST) * 64) / real'(last_cycle - first_cycle);
    $display("FIGURE sparse_read_bytes_per_cycle %0.2f", throughput);
    $display("FIGURE engines %0d", ENGINES);
    $display("FIGURE cycles %0d", model.beat_cycles[$] - start_cycle);
    $display("FIGURE workload_window_start_ns %0.1f", real'(first_cycle) * core_period_ns);
    $display("FIGURE workload_window_end_ns %0.1f", real'(last_cycle) * core_period_ns);
  endtask

  // --------------------------------------------------------------------------
  // write_rate: sustained sparse-tile writes with AW and W kept full
  // --------------------------------------------------------------------------

  localparam real WRITE_RATE_TARGET = 45.0;

  // One sparse write to every tile of the list, then read-back and a check
  // of the stored forms. Gives the W bytes taken per cycle in a window that
  // leaves out the first 32 writes and the last 16. The ports are recorded
  // during the writes alone.
  task automatic write_stream(string what, logic [26:0] tiles [$], output real throughput);
    int     first = 64;
    int     last  = first + (2 * tiles.size() - 32 - first) / (2 * ENGINES) * (2 * ENGINES);
    longint first_cycle;
    longint last_cycle;

    u_axi.w_cycles.delete();
    u_axi.record_w = 1;
    start_port_records();
    sparse_writes(tiles, 16);
    wait_quiet(what, 40000);
    u_axi.record_w = 0;
    record_ports   = 0;

    first_cycle = u_axi.w_cycles[first];
    last_cycle  = u_axi.w_cycles[last];
    throughput  = real'((last - first) * 64) / real'(last_cycle - first_cycle);
    note($sformatf("%s: %0.2f B a cycle, W beats %0d to %0d in %0d cycles, %0d fills", what, throughput, first,
                   last, last_cycle - first_cycle, fills_recorded()));

    read_list(tiles, 16);
    wait_quiet({what, ", read-back"}, 40000);
    flush(0, {what, ", flush"});
    check_memory(what);
  endtask

  // With every engine free, W must take the beats of the first tiles in
  // consecutive cycles, since AW takes a burst every two cycles.
  task automatic check_w_bursts(int first_line);
    for (int round = 0; round < 4; round++) begin
      int span;
      u_axi.w_cycles.delete();
      u_axi.record_w = 1;
      for (int index = 0; index < ENGINES; index++) begin
        void'(write_of(8'(index), tile_at(first_line + round, 4 * index + round),
                       random.tile_with(random.range(1, SPARSE_LIMIT))));
      end
      wait_quiet("W burst from idle");
      u_axi.record_w = 0;
      span = int'(u_axi.w_cycles[2 * ENGINES - 1] - u_axi.w_cycles[0]) + 1;
      note($sformatf("W burst from idle %0d: %0d beats in %0d cycles", round, 2 * ENGINES, span));
      if (span != 2 * ENGINES) begin
        fail($sformatf("W burst from idle: the %0d beats of %0d writes took %0d cycles, expected one beat every cycle",
                       2 * ENGINES, ENGINES, span));
      end
    end
  endtask

  // Each line of a sequential stream must be fetched before the first
  // write-back to it, and from the second line on before the stream's first
  // AW to it. Fills of lines that share a state-table block look alike at the
  // port, so they are counted per block.
  function automatic void check_write_prefetch(string what, int first_line, int lines);
    int late   = 0;
    int behind = 0;
    int first_late   = -1;
    int first_behind = -1;
    for (int line = first_line; line < first_line + lines; line++) begin
      logic [21:0] index       = line_of_tile(tile_at(line, 0));
      logic [33:0] entry       = model.state_base + {9'b0, index, 3'b0};
      int          needed      = 0;
      int          before_aw   = 0;
      int          before_back = 0;
      real         first_aw    = -1.0;
      real         first_back  = -1.0;

      for (int other = first_line; other <= line; other++) begin
        logic [21:0] other_index = line_of_tile(tile_at(other, 0));
        if (other_index[21:3] == index[21:3]) begin
          needed++;
        end
      end
      foreach (aw_tiles[at]) begin
        if (first_aw < 0.0 && line_of_tile(aw_tiles[at]) == index) begin
          first_aw = aw_times[at];
        end
      end
      foreach (command_blocks[at]) begin
        if (first_back < 0.0 && command_writes[at] && line_of_tile(command_blocks[at][27:1]) == index) begin
          first_back = command_times[at];
        end
      end
      foreach (command_blocks[at]) begin
        if (!command_writes[at] && command_blocks[at] == entry[33:6]) begin
          before_aw   += command_times[at] < first_aw ? 1 : 0;
          before_back += command_times[at] < first_back ? 1 : 0;
        end
      end

      if (first_aw < 0.0 || first_back < 0.0 || before_back < needed) begin
        late++;
        if (first_late < 0) begin
          first_late = line;
        end
      end
      if (line != first_line && before_aw < needed) begin
        behind++;
        if (first_behind < 0) begin
          first_behind = line;
        end
      end
    end
    note($sformatf("%s: %0d of %0d lines fetched before their first write-back, %0d of %0d ahead of the stream",
                   what, lines - late, lines, lines - 1 - behind, lines - 1));
    if (late != 0) begin
      fail($sformatf("%s: %0d of %0d lines fetched only after their first write-back, the first line %0d",
                     what, late, lines, first_late));
    end
    if (behind != 0) begin
      fail($sformatf("%s: %0d of %0d lines not fetched before the stream's first AW to them, the first line %0d",
                     what, behind, lines - 1, first_behind));
    end
  endfunction

  // distinct uncached lines, clear of the state table and the other tests
  function automatic void random_tiles(ref logic [26:0] tiles [$], input int count);
    bit taken [logic [21:0]];
    foreach (tiles[index]) begin
      taken[tiles[index][26:5]] = 1;
    end
    while (tiles.size() < count) begin
      logic [26:0] tile = 27'(random.next());
      if (tile_free(tile, model.state_base) && tile[26:16] != TILE_BASE[26:16] && !taken.exists(tile[26:5])) begin
        taken[tile[26:5]] = 1;
        tiles.push_back(tile);
      end
    end
  endfunction

  // The first pass meets each line uncached, as a sequential stream does.
  // The second rewrites the same tiles with their lines in the cache, and the
  // third writes tiles of random lines.
  task automatic test_write_rate();
    logic [26:0] sequential [$];
    logic [26:0] scattered  [$];
    real         streamed;
    real         resident;
    real         spread;

    u_hbm.latency_ns = 75.0;
    set_base('0);
    check_w_bursts(330);

    for (int line = 300; line < 316; line++) begin
      for (int slot = 0; slot < 32; slot++) begin
        sequential.push_back(tile_at(line, slot));
      end
    end
    write_stream("writes to uncached lines", sequential, streamed);
    check_write_prefetch("writes to uncached lines", 300, 16);

    write_stream("rewrites of cached lines", sequential, resident);
    if (fills_recorded() != 0) begin
      fail($sformatf("rewrites of cached lines: %0d fills issued, expected none", fills_recorded()));
    end

    random_tiles(scattered, 256);
    write_stream("writes to random uncached lines", scattered, spread);

    $display("FIGURE sparse_write_bytes_per_cycle %0.2f", streamed);
    $display("FIGURE sparse_write_cached_bytes_per_cycle %0.2f", resident);
    $display("FIGURE sparse_write_random_bytes_per_cycle %0.2f", spread);
    if (streamed < WRITE_RATE_TARGET) begin
      fail($sformatf("sequential sparse writes to uncached lines: %0.2f B a cycle, target at least %0.1f",
                     streamed, WRITE_RATE_TARGET));
    end
  endtask

  // --------------------------------------------------------------------------
  // random_writes: the random stream of write_rate with write-ahead set and clear
  // --------------------------------------------------------------------------

  // A run of its own keeps the history of the write_rate run, and so its
  // figures, as in release 1.1. Both streams here meet the same history.
  // The first write, of slot 9, is the run's first hint after its reset and
  // takes the random draws that the streams' figures were measured after.
  task automatic test_random_writes();
    logic [26:0] scattered [$];
    real         spread [2];

    u_hbm.latency_ns = 75.0;
    set_base('0);
    void'(write_of(8'd0, tile_at(300, 9), random.tile_with(random.range(1, SPARSE_LIMIT))));
    wait_quiet("first write, of slot 9");
    for (int pass = 0; pass < 2; pass++) begin
      logic [26:0] batch [$];
      if (pass == 1) begin
        write_prefetch(PREFETCH_READ, "write-ahead clear");
      end
      random_tiles(scattered, 256 * (pass + 1));
      batch = scattered[256 * pass:256 * pass + 255];
      write_stream(pass == 0 ? "writes to random uncached lines" : "writes to random uncached lines, write-ahead clear",
                   batch, spread[pass]);
    end
    $display("FIGURE random_writes_bytes_per_cycle %0.2f", spread[0]);
    $display("FIGURE random_writes_ahead_clear_bytes_per_cycle %0.2f", spread[1]);
  endtask

  // --------------------------------------------------------------------------
  // mixed: a write stream with reads of its own and neighbouring tiles
  // --------------------------------------------------------------------------

  localparam int MIXED_WAIT_LIMIT = 2500;

  // Reads follow the AW front: the tiles just accepted, whose writes may
  // hold data, the next ones, not yet accepted, and those of the line before.
  task automatic read_near_front(logic [26:0] op_tiles [$], longint aw_start);
    int offsets [6] = '{-1, -2, -6, 0, 1, -32};
    int count       = 0;
    while (u_axi.aw_handshakes - aw_start < op_tiles.size()) begin
      if (u_axi.ar_queue.size() < 2) begin
        int at = int'(u_axi.aw_handshakes - aw_start) + offsets[random.below(6)];
        at = at < 0 ? 0 : at >= op_tiles.size() ? op_tiles.size() - 1 : at;
        void'(read_of(8'(16 + count % 8), op_tiles[at]));
        count++;
      end
      tick();
    end
    note($sformatf("mixed stream: %0d reads issued beside %0d writes", count, op_tiles.size()));
  endtask

  // At the B of a CONTROL flush every older write is in memory, state and
  // data. Tiles with a younger write outstanding are left out.
  task automatic check_at_flush_responses(int unsigned tags [$]);
    foreach (tags[index]) begin
      while (!model.write_by_tag.exists(tags[index])) begin
        tick();
      end
      while (model.write_by_tag.exists(tags[index])) begin
        tick();
      end
      check_memory($sformatf("at the B of CONTROL write %0d in the stream", index));
    end
  endtask

  // The first half is measured. The second adds writes with a strobe low and
  // CONTROL writes, a flush and then a flush with invalidate.
  task automatic test_mixed();
    localparam int FIRST_LINE = 400;
    localparam int LINES      = 8;
    logic [26:0] stream   [$];
    logic [26:0] op_tiles [$];
    int unsigned flush_tags [$];
    int          measured_ops = 0;
    int          spoiled_count = 0;
    longint      aw_start;
    longint      first_cycle;
    longint      last_cycle;
    int          read_beats = 0;
    real         write_rate;
    real         read_rate;

    set_base('0);
    for (int line = FIRST_LINE; line < FIRST_LINE + LINES; line++) begin
      for (int slot = 0; slot < 32; slot++) begin
        stream.push_back(tile_at(line, slot));
      end
    end
    pool = stream;
    preload_pool(75);

    u_axi.w_cycles.delete();
    u_axi.record_w = 1;
    model.beat_cycles.delete();
    model.record_beats = 1;
    aw_start = u_axi.aw_handshakes;

    // writes
    foreach (stream[index]) begin
      bit    later = index >= stream.size() / 2;
      tile_t data;
      case (index % 8)
        5:       data = random.tile_with(random.range(SPARSE_LIMIT + 1, 64));
        6:       data = later ? '0 : random.tile_with(random.range(1, SPARSE_LIMIT));
        default: data = random.tile_with(random.range(1, SPARSE_LIMIT));
      endcase
      void'(write_of(8'(index % 8), stream[index], data));
      op_tiles.push_back(stream[index]);

      // a second write of a recent tile, while the first may still hold data
      if (index >= 3 && index % 16 == 7) begin
        void'(write_of(8'(index % 8), stream[index - 3], random.tile_with(random.range(1, SPARSE_LIMIT))));
        op_tiles.push_back(stream[index - 3]);
      end

      if (later && index % 13 == 4) begin
        axi_request spoiled = make_write(8'(index % 8), address_of(stream[index - 1]), random.tile_with(64));
        spoiled.strobe[random.below(2)][random.below(64)] = 1'b0;
        issue(spoiled);
        op_tiles.push_back(stream[index - 1]);
        spoiled_count++;
      end

      if (index == stream.size() / 2 + 32 || index == stream.size() / 2 + 96) begin
        axi_request control = config_request(OFFSET_CONTROL, flush_tags.size() == 0 ? 64'd1 : 64'd3);
        issue(control);
        flush_tags.push_back(control.tag);
        op_tiles.push_back(stream[index]);
      end

      if (index == stream.size() / 2 - 1) begin
        measured_ops = op_tiles.size();
      end
    end

    fork
      read_near_front(op_tiles, aw_start);
      check_at_flush_responses(flush_tags);
    join
    wait_quiet("mixed stream", 60000);
    u_axi.record_w     = 0;
    model.record_beats = 0;

    // rates over the first half, from the 32nd write to the 16th before its end
    first_cycle = u_axi.w_cycles[64];
    last_cycle  = u_axi.w_cycles[2 * measured_ops - 32];
    foreach (model.beat_cycles[beat]) begin
      if (model.beat_cycles[beat] > first_cycle && model.beat_cycles[beat] <= last_cycle) begin
        read_beats++;
      end
    end
    write_rate = real'((2 * measured_ops - 32 - 64) * 64) / real'(last_cycle - first_cycle);
    read_rate  = real'(read_beats * 64) / real'(last_cycle - first_cycle);
    $display("FIGURE mixed_write_bytes_per_cycle %0.2f", write_rate);
    $display("FIGURE mixed_read_bytes_per_cycle %0.2f", read_rate);
    note($sformatf("mixed stream: %0d reads held by a write of their tile, %0d writes with a strobe low, longest read %0d cycles (%s)",
                   model.held_reads, spoiled_count, model.longest_wait, model.longest_wait_text));

    if (model.held_reads == 0) begin
      fail("mixed stream: no read was accepted while a write of its tile held data");
    end
    if (model.longest_wait > MIXED_WAIT_LIMIT) begin
      fail($sformatf("mixed stream: %s waited %0d cycles for its last beat, limit %0d", model.longest_wait_text,
                     model.longest_wait, MIXED_WAIT_LIMIT));
    end

    read_pool(8);
    wait_quiet("mixed stream, read-back");
    flush(0, "mixed stream, flush");
    check_memory("mixed stream");
    flush(1, "mixed stream, invalidate");
    read_pool(8);
    wait_quiet("mixed stream, read-back from memory");
  endtask

  // --------------------------------------------------------------------------
  // latency: zero-tile hits beside dense reads, updates and fills
  // --------------------------------------------------------------------------

  // Four lines of zero tiles in each set, one a way
  localparam int WAY_LINES = 1024;

  function automatic logic [26:0] way_tile(int set, int way, int slot);
    return tile_at(WAY_LINES + 256 * way + set, slot);
  endfunction

  task automatic fill_sets(int first, int last);
    longint     start  = u_axi.cycle;
    read_record oldest = null;
    for (int set = first; set <= last; set++) begin
      for (int way = 0; way < 4; way++) begin
        void'(read_of(8'(way), way_tile(set, way, 9)));
      end
    end
    while ((u_axi.busy() || model.outstanding() != 0) && u_axi.cycle - start < 20000) begin
      tick();
    end

    // Reads leave the read queue in order, so the oldest read left names the
    // set whose line keeps missing.
    foreach (model.reads[id]) begin
      foreach (model.reads[id][index]) begin
        if (oldest == null || model.reads[id][index].request.tag < oldest.request.tag) begin
          oldest = model.reads[id][index];
        end
      end
    end
    if (oldest != null) begin
      fail($sformatf("fills of sets %0d to %0d: read of set %0d, tag %h not answered after %0d cycles",
                     first, last, oldest.tile[12:5], oldest.tile[26:13], u_axi.cycle - start));
    end
    wait_quiet($sformatf("fills of sets %0d to %0d", first, last), 200);
    note($sformatf("sets %0d to %0d filled in %0d cycles", first, last, u_axi.cycle - start));

    // prefetches still in flight
    cycles(100);
  endtask

  // The hits are spaced 3 cycles apart, so that R is idle at each one.
  task automatic check_sets(int first, int last);
    for (int set = first; set <= last; set++) begin
      axi_request probes [4];
      string      seen = "";
      bit         slow = 0;
      for (int way = 0; way < 4; way++) begin
        probes[way] = make_read(8'(64 + way), address_of(way_tile(set, way, 1 + (set + way) % 31)));
        probes[way].measure = 1;
        issue(probes[way]);
        cycles(3);
      end
      wait_quiet("hits in every way");
      foreach (probes[way]) begin
        int latency = model.latency_of.exists(probes[way].tag) ? model.latency_of[probes[way].tag] : -1;
        seen = {seen, $sformatf(" %0d", latency)};
        slow |= latency != 4;
      end
      if (slow) begin
        fail($sformatf("set %0d: zero-tile hits of its four cached lines answered after%s cycles, expected 4 each; a way lost its line or never became valid",
                       set, seen));
      end
    end
  endtask

  // Zero-tile hits one cycle behind an older read of another ID. Reads leave
  // the read queue from its head only, so such a hit waits until the older
  // read has been dispatched. Its latency from acceptance misses the
  // requirement's 6 cycles; it enters zero_hit_latency_cycles with every
  // other zero-tile hit of the latency run, and the worst of these cases
  // comes back in worst. The run's own bound of 6 cycles is counted from the
  // first port event that follows the older read's dispatch:
  //
  // - behind a metadata miss of a zero tile, the older read's first R beat,
  //   which follows its dispatch by one edge, as the hit's own beat does;
  // - behind a read held by a write of its tile, the B of that write, which
  //   is queued when the write's state update is done, one cycle before the
  //   tracker entry stops holding the read and it is looked up again
  //   (specification, section 8.7).
  //
  // The controller answers after 75 ns and RREADY stays high.
  localparam int BEHIND_LINE   = 2400;
  localparam int BEHIND_ROUNDS = 4;
  localparam int BEHIND_BOUND  = 6;

  bit  order_record = 0;
  bit  order_burst  = 0;
  real order_ar [logic [7:0]][$];
  real order_r  [logic [7:0]][$];
  real order_b  [logic [7:0]][$];

  always @(posedge clk_core) begin
    if (order_record && rst_core_n) begin
      if (axi_arvalid && axi_arready) begin
        order_ar[axi_arid].push_back($realtime);
      end
      if (axi_rvalid && axi_rready) begin
        if (!order_burst) begin
          order_r[axi_rid].push_back($realtime);
        end
        order_burst = !axi_rlast;
      end
      if (axi_bvalid && axi_bready) begin
        order_b[axi_bid].push_back($realtime);
      end
    end
  end

  // clk_core edges after a point in time up to a later clk_core edge
  function automatic int edges_after(real from, real to);
    return int'($ceil((to - from) / core_period_ns - 0.001));
  endfunction

  // An older read of ID 1 and a zero-tile hit of ID 2 on the next edge. The
  // times of the older read's first R beat and of the hit's come back.
  task automatic read_pair(string what, logic [26:0] older, logic [26:0] hit, output int latency, output real older_ns,
                           output real hit_ns);
    latency  = -1;
    older_ns = 0.0;
    hit_ns   = 0.0;
    void'(read_of(8'd1, older));
    void'(read_of(8'd2, hit));
    wait_quiet(what);
    order_record = 0;
    if (order_ar[8'd1].size() != 1 || order_ar[8'd2].size() != 1 || order_r[8'd1].size() != 1
        || order_r[8'd2].size() != 1) begin
      fail($sformatf("%s: reads of IDs 1 and 2 not seen at the ports", what));
      return;
    end
    if (edges_after(order_ar[8'd1][0], order_ar[8'd2][0]) != 1) begin
      fail($sformatf("%s: the hit was accepted %0d edges after the older read, not 1", what,
                     edges_after(order_ar[8'd1][0], order_ar[8'd2][0])));
    end
    latency  = edges_after(order_ar[8'd2][0], order_r[8'd2][0]);
    older_ns = order_r[8'd1][0];
    hit_ns   = order_r[8'd2][0];
  endtask

  function automatic void start_order_record();
    order_ar.delete();
    order_r.delete();
    order_b.delete();
    order_burst  = 0;
    order_record = 1;
  endfunction

  task automatic hits_behind_older_reads(output int worst);
    int    worst_miss      = -1;
    int    worst_held      = -1;
    int    worst_after_r   = -1000;
    int    worst_after_b   = -1000;
    int    worst_fill      = -1;
    string miss_text       = "";
    string held_text       = "";

    u_hbm.latency_ns = 75.0;
    flush(1, "invalidate before the hits behind older reads");
    for (int index = 0; index < 4; index++) begin
      void'(read_of(8'd0, tile_at(BEHIND_LINE + 64 * index, 3)));
    end
    wait_quiet("four lines cached");
    cycles(300);

    // behind a metadata miss of a zero tile
    for (int round = 0; round < BEHIND_ROUNDS; round++) begin
      logic [26:0] older = tile_at(BEHIND_LINE + 512 + 16 * round, 5);
      logic [26:0] hit   = tile_at(BEHIND_LINE + 64 * round, 6 + round);
      int          first = port_commands.size();
      int          fill;
      int          latency;
      int          after_r;
      int          after_fill;
      real         older_ns;
      real         hit_ns;
      start_order_record();
      read_pair("zero-tile hit behind a miss", older, hit, latency, older_ns, hit_ns);
      fill = find_command(0, line_block(model.state_base, older), first);
      if (fill < 0 || port_commands[fill].done_ns == 0.0) begin
        fail($sformatf("zero-tile hit behind a miss, round %0d: the older read's line was not fetched", round));
        continue;
      end
      after_r    = edges_after(older_ns, hit_ns);
      after_fill = edges_after(port_commands[fill].done_ns, hit_ns);
      miss_text  = {miss_text, $sformatf(" %0d (%0d after the older beat, %0d after the fill)", latency, after_r,
                                         after_fill)};
      worst_miss    = latency > worst_miss ? latency : worst_miss;
      worst_after_r = after_r > worst_after_r ? after_r : worst_after_r;
      worst_fill    = after_fill > worst_fill ? after_fill : worst_fill;
      if (after_r > BEHIND_BOUND) begin
        fail($sformatf("zero-tile hit behind a miss, round %0d: first beat %0d cycles after the older read's, bound %0d",
                       round, after_r, BEHIND_BOUND));
      end
      cycles(300);
    end

    // behind a read held by a sparse write of its tile, whose data read
    // then follows the B
    for (int round = 0; round < BEHIND_ROUNDS; round++) begin
      logic [26:0] held = tile_at(BEHIND_LINE + 64 * round, 20 + round);
      logic [26:0] hit  = tile_at(BEHIND_LINE + 64 * ((round + 1) % 4), 10 + round);
      int          latency;
      int          after_b;
      real         older_ns;
      real         hit_ns;
      start_order_record();
      void'(write_of(8'd3, held, random.tile_with(random.range(1, SPARSE_LIMIT))));
      while (u_axi.aw_queue.size() != 0 || u_axi.w_queue.size() != 0) begin
        tick();
      end
      cycles(1);
      read_pair("zero-tile hit behind a held read", held, hit, latency, older_ns, hit_ns);
      if (order_b[8'd3].size() != 1 || older_ns <= order_b[8'd3][0]) begin
        fail($sformatf("zero-tile hit behind a held read, round %0d: the older read was not held by the write", round));
        continue;
      end
      after_b   = edges_after(order_b[8'd3][0], hit_ns);
      held_text = {held_text, $sformatf(" %0d (%0d after the B)", latency, after_b)};
      worst_held    = latency > worst_held ? latency : worst_held;
      worst_after_b = after_b > worst_after_b ? after_b : worst_after_b;
      if (after_b > BEHIND_BOUND) begin
        fail($sformatf("zero-tile hit behind a held read, round %0d: first beat %0d cycles after the B of the write, bound %0d",
                       round, after_b, BEHIND_BOUND));
      end
      cycles(300);
    end

    note($sformatf("zero-tile hits behind a miss of another ID answered after%s cycles", miss_text));
    note($sformatf("zero-tile hits behind a held read of another ID answered after%s cycles", held_text));
    $display("FIGURE zero_hit_behind_miss_cycles %0d", worst_miss);
    $display("FIGURE zero_hit_behind_miss_after_older_beat_cycles %0d", worst_after_r);
    $display("FIGURE zero_hit_behind_miss_after_fill_return_cycles %0d", worst_fill);
    $display("FIGURE zero_hit_behind_held_read_cycles %0d", worst_held);
    $display("FIGURE zero_hit_behind_held_read_after_b_cycles %0d", worst_after_b);
    worst = worst_miss > worst_held ? worst_miss : worst_held;
  endtask

  task automatic test_latency();
    int worst_behind;
    u_hbm.latency_ns = 40.0;
    set_base('0);
    for (int line = 42; line < 44; line++) begin
      for (int slot = 0; slot < 32; slot++) begin
        preload(tile_at(line, slot), random.tile_with(random.range(SPARSE_LIMIT + 1, 64)));
      end
    end

    // lines 40 and 41 hold zero tiles, 42 and 43 dense ones
    for (int line = 40; line < 44; line++) begin
      void'(read_of(8'd0, tile_at(line, 1)));
    end
    wait_quiet("warm-up");

    for (int round = 0; round < 48; round++) begin
      // updates: uncached lines need a fill first; line 296 shares set 40
      if (round % 3 == 0) begin
        void'(write_of(8'd4, tile_at(44 + round / 3, int'(random.below(32))), random.any_tile()));
      end
      if (round % 8 == 5) begin
        void'(write_of(8'd5, tile_at(296, int'(random.below(32))), random.any_tile()));
      end
      void'(read_of(8'(1 + round % 3), tile_at(42 + round % 2, 2 + round % 30)));
      cycles(4);
      begin
        axi_request probe = make_read(8'(32 + round), address_of(tile_at(40 + round % 2, int'(random.below(32)))));
        probe.measure = 1;
        issue(probe);
      end
      cycles(random.range(2, 12));
    end
    wait_quiet("latency rounds");

    // zero hits to a line whose other tiles keep committing (DR-5)
    begin
      axi_request probes [$];
      int         slow = 0;
      for (int round = 0; round < 64; round++) begin
        axi_request probe;
        void'(write_of(8'd6, tile_at(40, 28 + round % 4), round % 4 == 3 ? random.tile_with(5) : '0));
        if (round % 2 == 0) begin
          void'(write_of(8'd6, tile_at(40, 28 + (round + 1) % 4), '0));
        end
        cycles(random.range(0, 8));
        probe = make_read(8'(96 + round), address_of(tile_at(40, random.range(1, 27))));
        probe.measure = 1;
        issue(probe);
        probes.push_back(probe);
        cycles(random.range(6, 12));
      end
      wait_quiet("hits beside commits");
      foreach (probes[index]) begin
        if (!model.latency_of.exists(probes[index].tag)) begin
          fail($sformatf("%s: no latency measured", probes[index].describe()));
        end else if (model.latency_of[probes[index].tag] > 6) begin
          slow++;
          fail($sformatf("%s: zero-tile hit beside commits of other tiles of its line took %0d cycles, bound 6",
                         probes[index].describe(), model.latency_of[probes[index].tag]));
        end
      end
      note($sformatf("hits beside commits: %0d of %0d over the bound", slow, probes.size()));
    end

    // A hit on an idle block, with no merge operation and R idle, answers at
    // edge 4. Slot 0 is avoided because its lookup starts prefetches.
    for (int round = 0; round < 8; round++) begin
      axi_request probe;
      cycles(200);
      probe = make_read(8'(160 + round), address_of(tile_at(41, 1 + round * 3)));
      probe.measure = 1;
      issue(probe);
      wait_quiet("idle hit");
      if (!model.latency_of.exists(probe.tag) || model.latency_of[probe.tag] != 4) begin
        fail($sformatf("%s: zero-tile hit on an idle block answered after %0d cycles, expected 4",
                       probe.describe(), model.latency_of.exists(probe.tag) ? model.latency_of[probe.tag] : -1));
      end
    end

    // Every way of every set is filled and must then hit. Sets 0 to 7 are
    // checked before the last eight sets are filled, because prefetches past
    // set 255 bring lines of the next tag into the first sets.
    u_hbm.latency_ns = 10.0;
    flush(1, "invalidate before the set fills");
    fill_sets(0, 247);
    check_sets(0, 7);
    fill_sets(248, 255);
    check_sets(8, 255);

    hits_behind_older_reads(worst_behind);

    if (model.latency_samples < 40) begin
      fail($sformatf("only %0d zero-tile hits measured", model.latency_samples));
    end
    if (worst_behind < 0) begin
      fail("no zero-tile hit behind an older read measured");
    end
    note($sformatf("%0d zero-tile hits measured by the model, worst %0d cycles; behind older reads, worst %0d",
                   model.latency_samples, model.worst_latency, worst_behind));
    // the worst zero-tile hit from acceptance to first beat, over every case
    // that this run measures
    $display("FIGURE zero_hit_latency_cycles %0d",
             model.worst_latency > worst_behind ? model.worst_latency : worst_behind);
  endtask

  // --------------------------------------------------------------------------
  // update_slots: both state bits of every slot in every way, through updates
  // --------------------------------------------------------------------------

  // Four lines of one set fill its four ways, and every tile of them is
  // written dense, then sparse, then zero, and read back after each round.
  task automatic test_update_slots();
    localparam int FIRST_LINE = 8192 + 8'h33;
    set_base('0);
    for (int way = 0; way < 4; way++) begin
      for (int slot = 0; slot < 32; slot++) begin
        pool.push_back(tile_at(FIRST_LINE + 256 * way, slot));
      end
    end
    for (int round = 0; round < 3; round++) begin
      foreach (pool[index]) begin
        tile_t data = round == 0 ? random.tile_with(random.range(SPARSE_LIMIT + 1, 64))
                    : round == 1 ? random.tile_with(random.range(1, SPARSE_LIMIT)) : '0;
        void'(write_of(8'(index % 8), pool[index], data));
      end
      wait_quiet($sformatf("update round %0d", round));
      read_pool(8);
      wait_quiet($sformatf("read-back of update round %0d", round));
    end
    flush(0, "update slots, flush");
    check_memory("update slots");
  endtask

  // --------------------------------------------------------------------------
  // ordering: reads and write-backs of one tile, B order, commits under reads
  // --------------------------------------------------------------------------

  task automatic test_ordering();
    logic [26:0] tile;
    u_hbm.latency_ns = 30.0;
    set_base('0);
    for (int slot = 0; slot < 32; slot++) begin
      preload(tile_at(60, slot), random.tile_with(random.range(SPARSE_LIMIT + 1, 64)));
    end
    for (int line = 61; line < 80; line++) begin
      preload(tile_at(line, 5), random.tile_with(64));
      preload(tile_at(line, 1), random.tile_with(6));
    end
    void'(read_of(8'd0, tile_at(60, 0)));
    wait_quiet("cache line 60");

    // read during a dense-to-sparse write-back (DR-1)
    u_hbm.wdata_ready_percent = 50;
    tile = tile_at(60, 3);
    for (int round = 0; round < 12; round++) begin
      void'(write_of(8'd1, tile, random.tile_with(round % 2 == 0 ? random.range(1, SPARSE_LIMIT) : 64)));
      cycles(round);
      void'(read_of(8'd2, tile));
      cycles(round % 4);
      void'(read_of(8'd3, tile));
      wait_quiet("DR-1 round");
    end
    u_hbm.wdata_ready_percent = 100;

    // read miss, then a younger write of its tile (DR-2)
    for (int round = 0; round < 8; round++) begin
      tile = tile_at(61 + round, 5);
      void'(read_of(8'd4, tile));
      cycles(round);
      void'(write_of(8'd5, tile, random.tile_with(random.range(1, SPARSE_LIMIT))));
      wait_quiet("DR-2 miss round");
      void'(read_of(8'd4, tile));
      wait_quiet("DR-2 read-back");
    end

    // hit waiting behind another read's miss, then a write of its tile (DR-2)
    for (int round = 0; round < 8; round++) begin
      tile = tile_at(60, 8 + round);
      void'(read_of(8'd6, tile_at(70 + round, 1)));
      void'(read_of(8'd7, tile));
      cycles(round);
      void'(write_of(8'd8, tile, random.tile_with(random.range(1, SPARSE_LIMIT))));
      wait_quiet("DR-2 hit round");
      void'(read_of(8'd7, tile));
      wait_quiet("DR-2 hit read-back");
    end

    // a read between two writes of its tile (R2-1)
    tile = tile_at(60, 20);
    for (int round = 0; round < 8; round++) begin
      void'(write_of(8'd9, tile, random.tile_with(random.range(1, SPARSE_LIMIT))));
      cycles(round);
      void'(read_of(8'd10, tile));
      void'(write_of(8'd9, tile, random.tile_with(64)));
      void'(read_of(8'd11, tile));
      wait_quiet("R2-1 round");
    end

    // a read held by a stream of writes to its tile gets through (R2-1 guard)
    // The stream must outlast the read's memory round trip at the full write
    // rate, or the read ends after the last write even with the guard working.
    tile = tile_at(60, 23);
    begin
      axi_request starved;
      int         waited = 0;
      void'(write_of(8'd14, tile, random.tile_with(64)));
      cycles(4);
      starved = read_of(8'd15, tile);
      for (int op = 0; op < 160; op++) begin
        void'(write_of(8'd14, tile, random.tile_with(op % 2 == 0 ? 64 : 7)));
      end
      while (!model.read_complete(starved.tag) && waited < 5000) begin
        tick();
        waited++;
      end
      if (model.writes.size() == 0 && u_axi.aw_queue.size() == 0) begin
        fail("R2-1: a read of a tile under continuous writes finished only after the last write");
      end
      wait_quiet("R2-1 write stream");
    end

    // W of a write held until a read of its tile returns (R2-2)
    tile = tile_at(60, 21);
    for (int round = 0; round < 4; round++) begin
      axi_request held  = make_write(8'd12, address_of(tile), random.any_tile());
      axi_request older = make_read(8'd13, address_of(tile));
      older.tag = model.new_tag();
      held.hold_for_read = int'(older.tag);
      issue(held);
      cycles(2 + round);
      u_axi.push(older);
      wait_quiet("R2-2 round", 3000);
    end

    // collisions on one tile, one line, one set and one ID
    pool.delete();
    pool.push_back(tile_at(60, 22));
    for (int slot = 0; slot < 4; slot++) begin
      pool.push_back(tile_at(80, 4 * slot));
    end
    for (int way = 0; way < 6; way++) begin
      pool.push_back(tile_at(90 + 256 * way, 3));
      pool.push_back(tile_in(SPREAD_TAGS[way], SPREAD_SET, 9));
    end
    u_hbm.cmd_ready_percent   = 70;
    u_hbm.wdata_ready_percent = 70;
    for (int op = 0; op < 600; op++) begin
      logic [26:0] target = pool[random.below(pool.size())];
      logic [7:0]  id     = random.chance(50) ? 8'd0 : 8'(random.below(4));
      if (random.chance(60)) begin
        void'(read_of(id, target));
      end else begin
        void'(write_of(id, target, random.any_tile()));
      end
      cycles(int'(random.below(4)));
    end
    wait_quiet("collisions");
    u_hbm.cmd_ready_percent   = 100;
    u_hbm.wdata_ready_percent = 100;

    // B in AW order while the write data channel is held (DR-3)
    u_hbm.wdata_hold = 1;
    void'(write_of(8'd0, tile_at(60, 24), random.tile_with(64)));
    void'(write_of(8'd0, tile_at(60, 25), '0));
    void'(write_of(8'd0, tile_at(60, 26), random.tile_with(3)));
    void'(write_of(8'd1, tile_at(60, 27), '0));
    void'(write_of(8'd1, tile_at(60, 28), random.tile_with(64)));
    cycles(300);
    u_hbm.wdata_hold = 0;
    wait_quiet("DR-3 writes");

    // every tracker entry taken with no write committing: AW is held off at
    // the 16th, and zero-tile reads of the same line still complete
    begin
      axi_request probes [$];
      longint     accepted;
      int         answered = 0;
      void'(read_of(8'd0, tile_at(95, 31)));
      wait_quiet("cache line 95");
      accepted = u_axi.aw_handshakes;
      u_hbm.wdata_hold = 1;
      for (int slot = 0; slot < 20; slot++) begin
        void'(write_of(8'(slot % 4), tile_at(95, slot), random.tile_with(random.range(1, SPARSE_LIMIT))));
      end
      cycles(100);
      for (int slot = 24; slot < 31; slot++) begin
        probes.push_back(read_of(8'd5, tile_at(95, slot)));
      end
      cycles(200);
      foreach (probes[index]) begin
        answered += model.read_complete(probes[index].tag) ? 1 : 0;
      end
      note($sformatf("tracker full: %0d writes accepted, %0d of %0d reads of other tiles answered",
                     u_axi.aw_handshakes - accepted, answered, probes.size()));
      if (u_axi.aw_handshakes - accepted != 16) begin
        fail($sformatf("tracker full: %0d writes accepted with none committing, expected 16",
                       u_axi.aw_handshakes - accepted));
      end
      if (answered != probes.size()) begin
        fail($sformatf("tracker full: %0d of %0d zero-tile reads of other tiles answered", answered, probes.size()));
      end
      u_hbm.wdata_hold = 0;
      wait_quiet("writes after a full tracker");
      for (int slot = 0; slot < 20; slot++) begin
        void'(read_of(8'(slot % 4), tile_at(95, slot)));
      end
      wait_quiet("read-back after a full tracker");
    end

    // writes commit under a continuous read stream (DR-5)
    for (int round = 0; round < 8; round++) begin
      void'(write_of(8'(round % 2), tile_at(round % 2 == 0 ? 60 : 100 + round, 28 + round % 4), random.any_tile()));
    end
    for (int op = 0; op < 400; op++) begin
      void'(read_of(8'(op % 4), tile_at(60, op % 20)));
    end
    wait_writes("DR-5 writes under reads", 3000);
    if (u_axi.ar_queue.size() == 0) begin
      fail("DR-5: the writes committed only after the read stream ended");
    end
    wait_quiet("DR-5 reads");
  endtask

  // --------------------------------------------------------------------------
  // backpressure: random ready everywhere, RREADY held while writes complete
  // --------------------------------------------------------------------------

  task automatic test_backpressure();
    u_hbm.latency_ns = 25.0;
    set_base('0);
    for (int line = 110; line < 116; line++) begin
      for (int slot = 0; slot < 6; slot++) begin
        pool.push_back(tile_at(line, slot * 5));
      end
    end
    preload_pool(80);

    u_axi.ar_gap_percent      = 30;
    u_axi.aw_gap_percent      = 30;
    u_axi.w_gap_percent       = 30;
    u_axi.rready_percent      = 40;
    u_axi.bready_percent      = 40;
    u_hbm.cmd_ready_percent   = 50;
    u_hbm.wdata_ready_percent = 50;
    random_traffic(1200, 0, 0, 2);
    wait_quiet("random ready traffic", 100000);

    // RREADY low with the read FIFO full, writes that miss must still complete (DR-9)
    u_axi.ar_gap_percent      = 0;
    u_axi.aw_gap_percent      = 0;
    u_axi.w_gap_percent       = 0;
    u_axi.bready_percent      = 100;
    u_hbm.cmd_ready_percent   = 100;
    u_hbm.wdata_ready_percent = 100;
    u_axi.rready_hold         = 1;
    for (int slot = 0; slot < 32; slot++) begin
      preload(tile_at(120, slot), random.tile_with(64));
      preload(tile_at(121, slot), random.tile_with(64));
    end
    for (int op = 0; op < 48; op++) begin
      void'(read_of(8'(op % 8), tile_at(120 + op % 2, op / 2)));
    end
    cycles(200);
    for (int line = 130; line < 138; line++) begin
      void'(write_of(8'(line % 4), tile_at(line, 7), random.any_tile()));
    end
    wait_writes("DR-9 writes with RREADY low", 4000);
    u_axi.rready_hold    = 0;
    u_axi.rready_percent = 100;
    wait_quiet("DR-9 reads");
  endtask

  // --------------------------------------------------------------------------
  // errors: refused bursts, reserved state, configuration window
  // --------------------------------------------------------------------------

  task automatic test_errors();
    logic [26:0] tile     = tile_at(140, 2);
    logic [26:0] reserved = tile_at(140, 3);
    axi_request  request;

    u_hbm.latency_ns        = 20.0;
    u_hbm.ready_after_valid = 1;
    set_base('0);
    preload(tile, random.tile_with(9));
    preload_reserved(reserved);
    for (int slot = 8; slot < 24; slot++) begin
      pool.push_back(tile_at(140, slot));
      pool.push_back(tile_at(141 + slot % 3, slot));
    end
    preload_pool(70);

    // bursts of every refused shape, both directions
    for (int variant = 0; variant < 9; variant++) begin
      issue(bad_request(tile, variant, 0));
      issue(bad_request(tile, variant, 1));
      void'(read_of(8'd1, tile));
    end
    wait_quiet("refused bursts");

    // configuration window
    for (int offset = 0; offset < 32; offset += 7) begin
      void'(read_of(8'd2, 27'(WINDOW_BASE >> 7) + 27'(offset)));
    end
    issue(config_request(12'h100, 64'd1));
    issue(config_request(12'hF80, 64'd3));
    request = config_request(OFFSET_BASE, 64'h1_0000_0000);
    request.strobe[1][7] = 1'b0;
    issue(request);
    request = config_request(OFFSET_CONTROL, 64'd3);
    request.length = 8'd0;
    fit_beats(request);
    issue(request);
    wait_quiet("configuration window");
    void'(read_of(8'd3, tile));

    // reserved state until rewritten
    void'(read_of(8'd4, reserved));
    wait_quiet("reserved read");
    void'(write_of(8'd5, reserved, random.tile_with(20)));
    wait_quiet("reserved rewrite");
    void'(read_of(8'd4, reserved));
    wait_quiet("reserved read-back");

    // configuration writes in mid-traffic
    u_hbm.cmd_ready_percent = 80;
    random_traffic(800, 4, 6, 2);
    wait_quiet("traffic with configuration writes", 60000);
    flush(1, "final flush");
    check_memory("errors");
  endtask

  // --------------------------------------------------------------------------
  // flush: flush and invalidate, dirty evictions, prefetch lead
  // --------------------------------------------------------------------------

  task automatic test_flush();
    int longest;
    int at_beat;

    u_hbm.latency_ns = 80.0;
    set_base('0);
    for (int line = 150; line < 154; line++) begin
      for (int slot = 0; slot < 8; slot++) begin
        pool.push_back(tile_at(line, slot * 4));
      end
    end
    for (int way = 0; way < 6; way++) begin
      for (int slot = 0; slot < 4; slot++) begin
        pool.push_back(tile_at(160 + 256 * way, slot * 3));
        pool.push_back(tile_in(SPREAD_TAGS[way], SPREAD_SET, slot * 5 + 2));
      end
    end
    preload_pool(50);

    // six dirty lines in each of two four-way sets
    foreach (pool[index]) begin
      void'(write_of(8'(index % 4), pool[index], random.any_tile()));
    end
    wait_quiet("dirty writes");
    read_pool(4);
    wait_quiet("read-back");

    flush(0, "flush");
    check_memory("after flush");
    for (int index = 0; index < pool.size(); index += 3) begin
      void'(write_of(8'd2, pool[index], random.any_tile()));
    end
    wait_quiet("second writes");
    flush(1, "flush and invalidate");
    check_memory("after flush and invalidate");
    read_pool(6);
    wait_quiet("read-back after invalidate");
    write_config(OFFSET_CONTROL, 64'd2, "invalidate alone");
    read_pool(6);
    wait_quiet("read-back after invalidate alone");

    // zero-tile stream over eight lines: with the prefetch lead no line waits a round trip
    flush(1, "invalidate before the stream");
    model.beat_cycles.delete();
    model.record_beats = 1;
    for (int line = 170; line < 178; line++) begin
      for (int slot = 0; slot < 32; slot++) begin
        void'(read_of(8'(slot % 8), tile_at(line, slot)));
      end
    end
    wait_quiet("zero stream", 20000);
    model.record_beats = 0;
    longest = 0;
    at_beat = 0;
    for (int beat = 64; beat < model.beat_cycles.size(); beat++) begin
      int gap = int'(model.beat_cycles[beat] - model.beat_cycles[beat - 1]);
      if (gap > longest) begin
        longest = gap;
        at_beat = beat;
      end
    end
    note($sformatf("zero stream: longest R gap after the first line %0d cycles (beat %0d)", longest, at_beat));
    if (longest > 32) begin
      fail($sformatf("zero stream stalled %0d cycles at beat %0d (read %0d of line %0d): prefetch too late",
                     longest, at_beat, at_beat / 2, 170 + at_beat / 64));
    end
  endtask

  // --------------------------------------------------------------------------
  // reset_core: rst_core_n alone in mid-traffic
  // --------------------------------------------------------------------------

  task automatic test_reset_core();
    u_hbm.latency_ns = 60.0;
    set_base('0);
    for (int line = 180; line < 186; line++) begin
      for (int slot = 0; slot < 8; slot++) begin
        pool.push_back(tile_at(line, slot * 4 + line % 4));
      end
    end
    preload_pool(80);
    for (int slot = 0; slot < 32; slot++) begin
      preload(tile_at(186, slot), random.any_tile());
    end

    for (int round = 0; round < 12; round++) begin
      // reads outstanding at the controller, and a dense write half sent
      random_traffic(40, 0, 0, 1);
      for (int op = 0; op < 20; op++) begin
        void'(read_of(8'(op % 8), pool[random.below(pool.size())]));
      end
      if (round % 2 == 1) begin
        int waited = 0;
        u_hbm.split_writes = 1;
        void'(write_of(8'd9, pool[random.below(pool.size())], random.tile_with(64)));
        while (!u_hbm.burst_half_sent() && waited < 2000) begin
          cycles(1);
          waited++;
        end
        if (!u_hbm.burst_half_sent()) begin
          note("no write burst was caught half sent");
        end
      end else begin
        cycles(random.range(10, 60));
      end
      reset_with_access(1, 0, tile_at(186, round), $sformatf("core reset %0d", round),
                        0.1 + 0.07 * real'(round));
      wait_quiet("after core reset");
      restore_pool("restore after core reset");
      read_pool(8);
      wait_quiet("read-back after core reset");
    end

    // a fast sequential write stream cut by the reset
    for (int round = 0; round < 3; round++) begin
      logic [26:0] stream [$];
      for (int index = 0; index < 48; index++) begin
        stream.push_back(tile_at(190 + 2 * round + index / 32, index % 32));
      end
      sparse_writes(stream, 4);
      cycles(random.range(40, 100));
      reset_with_access(1, 0, tile_at(187, round), $sformatf("core reset in a write stream %0d", round),
                        0.15 + 0.2 * real'(round));
      wait_quiet("after core reset in a write stream");
      restore_list(stream, "restore the write stream");
      read_list(stream, 4);
      wait_quiet("read-back of the write stream");
    end
  endtask

  // --------------------------------------------------------------------------
  // reset_mc: rst_mc_n alone with writes queued and an eviction in flight
  // --------------------------------------------------------------------------

  task automatic test_reset_mc();
    u_hbm.latency_ns = 40.0;
    set_base('0);
    for (int way = 0; way < 6; way++) begin
      for (int slot = 0; slot < 4; slot++) begin
        pool.push_back(tile_at(200 + 256 * way, slot * 7));
      end
    end
    for (int slot = 0; slot < 8; slot++) begin
      pool.push_back(tile_at(210, slot));
    end
    preload_pool(60);
    foreach (pool[index]) begin
      void'(write_of(8'(index % 4), pool[index], random.any_tile()));
    end
    wait_quiet("dirty lines");

    // even rounds hold only writes and evictions, odd ones also reads of other tiles
    for (int round = 0; round < 10; round++) begin
      u_hbm.wdata_hold = 1;
      for (int op = 0; op < 12; op++) begin
        void'(write_of(8'(op % 4), pool[random.below(24)], random.any_tile()));
        if (round % 2 == 1) begin
          void'(read_of(8'(4 + op % 4), pool[24 + random.below(8)]));
        end
      end
      cycles(random.range(30, 120));
      reset_with_access(0, 1, tile_at(211, round), $sformatf("memory-side reset %0d", round),
                        0.2 + 0.06 * real'(round));
      wait_quiet("after memory-side reset");
      read_pool(8);
      wait_quiet("read-back after memory-side reset");
      restore_pool("rewrite reserved tiles");
      read_pool(8);
      wait_quiet("read-back after rewrite");
    end

    // A fast sequential write stream cut by the reset: writes issued and not
    // committed answer SLVERR and leave state 3, the rest complete.
    begin
      int cut = 0;
      for (int round = 0; round < 4; round++) begin
        logic [26:0] stream [$];
        for (int index = 0; index < 48; index++) begin
          stream.push_back(tile_at(230 + 2 * round + index / 32, index % 32));
        end
        sparse_writes(stream, 4);
        cycles(random.range(40, 100));
        reset_with_access(0, 1, tile_at(212, round), $sformatf("memory-side reset in a write stream %0d", round),
                          0.25 + 0.1 * real'(round));
        wait_quiet("after memory-side reset in a write stream");
        note($sformatf("memory-side reset in a write stream %0d: %0d of %0d writes cut off", round,
                       reserved_count(stream), stream.size()));
        cut += reserved_count(stream);
        read_list(stream, 4);
        wait_quiet("read-back of the cut write stream");
        flush(0, "flush after the cut write stream");
        check_memory("after a memory-side reset in a write stream");
        restore_list(stream, "rewrite the cut write stream");
        read_list(stream, 4);
        wait_quiet("read-back of the rewritten stream");
      end
      if (cut == 0) begin
        fail("memory-side resets in write streams: no write was cut off, so the streams did not reach the reset");
      end
    end

    flush(1, "flush and invalidate");
    check_memory("after memory-side resets");
    read_pool(8);
    wait_quiet("read-back from memory");
  endtask

  // --------------------------------------------------------------------------
  // reset_both: together at minimum length, and swept over a crossing
  // --------------------------------------------------------------------------

  task automatic test_reset_both();
    u_hbm.latency_ns = 10.0;
    set_base('0);
    for (int slot = 0; slot < 32; slot++) begin
      pool.push_back(tile_at(220, slot));
    end
    preload_pool(100);
    for (int slot = 0; slot < 32; slot++) begin
      preload(tile_at(221, slot), random.any_tile());
    end

    // both at once, in mid-traffic
    random_traffic(30, 0, 0, 0);
    cycles(20);
    reset_with_access(1, 1, tile_at(221, 0), "both resets");
    wait_quiet("after both resets");
    restore_pool("restore after both resets");

    // a reset at each cycle of a read and a write crossing the clocks, twice
    // with other resets and phases
    for (int pass = 0; pass < 2; pass++) begin
      for (int offset = 0; offset < 30; offset++) begin
        bit core = (offset + pass) % 3 != 1;
        bit mc   = (offset + pass) % 3 != 0;
        void'(read_of(8'd1, pool[offset]));
        void'(write_of(8'd2, pool[(offset + 7) % 32], random.tile_with(64)));
        cycles(offset);
        reset_with_access(core, mc, tile_at(221, 1 + offset),
                          $sformatf("sweep %0d.%0d (core %0d, mc %0d)", pass, offset, core, mc),
                          0.1 + 0.027 * real'(offset) + 0.4 * real'(pass));
        wait_quiet("after sweep reset");
        restore_pool("restore after sweep reset");
        void'(read_of(8'd3, pool[offset]));
        void'(read_of(8'd3, pool[(offset + 7) % 32]));
        wait_quiet("sweep read-back");
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // random: mixed traffic against the model
  // --------------------------------------------------------------------------

  task automatic test_random();
    u_hbm.latency_ns          = 10.0 + real'(random.below(71));
    u_hbm.cmd_ready_percent   = 50 + random.below(51);
    u_hbm.wdata_ready_percent = 50 + random.below(51);
    u_axi.rready_percent      = 50 + random.below(51);
    u_axi.bready_percent      = 50 + random.below(51);
    u_axi.ar_gap_percent      = random.below(40);
    u_axi.aw_gap_percent      = random.below(40);
    u_axi.w_gap_percent       = random.below(40);
    u_hbm.ready_after_valid   = seed % 2 == 0;
    note($sformatf("controller latency %0.1f ns, cmd ready %0d%%, wdata ready %0d%%, ready after valid %0d, rready %0d%%, bready %0d%%",
                   u_hbm.latency_ns, u_hbm.cmd_ready_percent, u_hbm.wdata_ready_percent, u_hbm.ready_after_valid,
                   u_axi.rready_percent, u_axi.bready_percent));
    // Tiles span the whole address space below the window, and the state
    // table moves to a 32-MB region that none of them uses.
    set_base({9'(random.range(1, 510)), 25'b0});
    begin
      logic [7:0]  set;
      logic [13:0] tags [6];
      logic [21:0] first_line;
      bit          clear;
      do begin
        set   = 8'(random.below(256));
        clear = 1;
        for (int pair = 0; pair < 3; pair++) begin
          tags[2 * pair]     = 14'(random.next());
          tags[2 * pair + 1] = ~tags[2 * pair];
        end
        foreach (tags[way]) begin
          clear &= tile_free(tile_in(tags[way], set, 0), model.state_base);
        end
      end while (!clear);
      for (int way = 0; way < 6; way++) begin
        for (int slot = 0; slot < 3; slot++) begin
          pool.push_back(tile_in(tags[way], set, slot * 11));
        end
      end

      do begin
        first_line = 22'(random.next());
        clear      = 1;
        for (int line = 0; line < 4; line++) begin
          clear &= tile_free({first_line + 22'(line), 5'd0}, model.state_base);
        end
      end while (!clear);
      for (int line = 0; line < 4; line++) begin
        for (int slot = 0; slot < 6; slot++) begin
          pool.push_back({first_line + 22'(line), 5'(slot * 6)});
        end
      end

      while (pool.size() < 18 + 24 + 16) begin
        logic [26:0] tile = 27'(random.next());
        if (tile_free(tile, model.state_base)) begin
          pool.push_back(tile);
        end
      end
    end
    note($sformatf("state table at %h, tiles from %h to %h", model.state_base, pool.min()[0], pool.max()[0]));
    preload_pool(70);

    random_traffic(2500, 3, 2, 3);
    wait_quiet("random traffic", 100000);
    flush(1, "flush and invalidate");
    check_memory("random");
    read_pool(8);
    wait_quiet("read-back from memory");
  endtask

  // ==========================================================================
  // Write path review scenarios
  // ==========================================================================

  // Probe reads use IDs from 240 up, which no other test takes, so that
  // their tiles can be captured whole at the R port.
  localparam logic [7:0] PROBE_ID = 8'd240;

  typedef struct {
    logic [7:0]  id;
    logic [33:0] address;
    longint      accepted;
    real         accepted_ns;
    longint      answered;
    logic [1:0]  response;
    bit          done;
  } port_write_t;

  typedef struct {
    tile_t      data;
    logic [1:0] response;
    longint     accepted;
  } port_read_t;

  typedef struct {
    bit          write;
    logic [27:0] address;
    logic [7:0]  mask;
    int          beats;
    real         issued_ns;
    real         done_ns;
  } port_command_t;

  longint        port_cycle = 0;
  port_write_t   port_writes [$];
  int            port_next_answer = 0;
  longint        aw_beats = 0;
  longint        w_beats = 0;
  bit            w_record = 0;
  longint        w_handshakes [$];
  port_read_t    port_reads [logic [7:0]][$];
  longint        probe_accepted [logic [7:0]][$];
  int unsigned   probe_beat = 0;
  tile_t         probe_data;
  logic [1:0]    probe_response;

  port_command_t port_commands [$];
  int            reads_open [$];
  int            writes_open [$];
  int            lasts_early = 0;

  // AXI side: writes with their B, W beats against AW beats, probe tiles
  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      port_writes.delete();
      port_next_answer = 0;
      aw_beats         = 0;
      w_beats          = 0;
      port_reads.delete();
      probe_accepted.delete();
      probe_beat       = 0;
    end else begin
      port_cycle++;
      if (axi_awvalid && axi_awready) begin
        port_write_t entry = '{default: '0};
        entry.id          = axi_awid;
        entry.address     = axi_awaddr;
        entry.accepted    = port_cycle;
        entry.accepted_ns = $realtime;
        port_writes.push_back(entry);
        aw_beats += longint'(axi_awlen) + 1;
      end
      if (axi_wvalid && axi_wready) begin
        w_beats++;
        if (w_record) begin
          w_handshakes.push_back(port_cycle);
        end
        assert (w_beats <= aw_beats + 2)
          else fail($sformatf("W beat %0d taken with %0d beats of accepted AW bursts, more than two ahead of its AW",
                              w_beats, aw_beats));
      end
      if (axi_bvalid && axi_bready && port_next_answer < port_writes.size()) begin
        port_writes[port_next_answer].answered = port_cycle;
        port_writes[port_next_answer].response = axi_bresp;
        port_writes[port_next_answer].done     = 1;
        port_next_answer++;
      end
      if (axi_arvalid && axi_arready && axi_arid >= PROBE_ID) begin
        probe_accepted[axi_arid].push_back(port_cycle);
      end
      if (axi_rvalid && axi_rready && axi_rid >= PROBE_ID) begin
        if (probe_beat == 0) begin
          probe_data     = '0;
          probe_response = RESP_OKAY;
        end
        probe_data[512 * (probe_beat % 2) +: 512] = axi_rdata;
        probe_response |= axi_rresp;
        probe_beat++;
        if (axi_rlast) begin
          port_read_t entry;
          entry.data     = probe_data;
          entry.response = probe_response;
          entry.accepted = probe_accepted.exists(axi_rid) && probe_accepted[axi_rid].size() != 0
                           ? probe_accepted[axi_rid].pop_front() : -1;
          port_reads[axi_rid].push_back(entry);
          probe_beat = 0;
        end
      end
    end
  end

  // Memory side: commands with the time of their return or their last
  // write beat. The controller drops both at its reset.
  always @(posedge clk_mc or negedge rst_mc_n) begin
    if (!rst_mc_n) begin
      reads_open.delete();
      writes_open.delete();
      lasts_early = 0;
    end else begin
      if (mc_cmd_valid && mc_cmd_ready) begin
        port_command_t command;
        command.write     = mc_cmd_write;
        command.address   = mc_cmd_addr;
        command.mask      = mc_cmd_qword_mask;
        command.beats     = int'(mc_cmd_beats);
        command.issued_ns = $realtime;
        command.done_ns   = 0.0;
        port_commands.push_back(command);
        if (!mc_cmd_write) begin
          reads_open.push_back(port_commands.size() - 1);
        end else if (lasts_early != 0) begin
          port_commands[$].done_ns = $realtime;
          lasts_early--;
        end else begin
          writes_open.push_back(port_commands.size() - 1);
        end
      end
      if (mc_wdata_valid && mc_wdata_ready && mc_wdata_last) begin
        if (writes_open.size() != 0) begin
          port_commands[writes_open.pop_front()].done_ns = $realtime;
        end else begin
          lasts_early++;
        end
      end
      if (mc_rdata_valid && mc_rdata_ready && mc_rdata_last && reads_open.size() != 0) begin
        port_commands[reads_open.pop_front()].done_ns = $realtime;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------

  // block of the state table that holds a tile's line
  function automatic logic [27:0] line_block(logic [33:0] base, logic [26:0] tile);
    return {base[33:25], line_of_tile(tile)[21:3]};
  endfunction

  function automatic logic [7:0] line_mask(logic [26:0] tile);
    return 8'(1) << line_of_tile(tile)[2:0];
  endfunction

  function automatic int find_command(bit write, logic [27:0] address, int from, int occurrence = 0);
    for (int index = from; index < port_commands.size(); index++) begin
      if (port_commands[index].write == write && port_commands[index].address == address) begin
        if (occurrence == 0) begin
          return index;
        end
        occurrence--;
      end
    end
    return -1;
  endfunction

  // time of the first AW handshake of a tile since the last core reset
  function automatic real first_aw_ns(logic [26:0] tile);
    foreach (port_writes[index]) begin
      if (port_writes[index].address == address_of(tile)) begin
        return port_writes[index].accepted_ns;
      end
    end
    fail($sformatf("no AW of tile %h was accepted", tile));
    return 0.0;
  endfunction

  function automatic int core_cycles(real span_ns);
    return int'(span_ns / core_period_ns);
  endfunction

  // The W beats of a write wait for a tag that no read carries, until the
  // test opens it with release_data.
  function automatic int unsigned hold_data(axi_request request);
    int unsigned gate = model.new_tag();
    request.hold_for_read = int'(gate);
    return gate;
  endfunction

  function automatic void release_data(int unsigned gate);
    model.read_finished[gate] = 1;
  endfunction

  function automatic void check_response(string what, int index, logic [1:0] expected);
    if (index >= port_writes.size() || !port_writes[index].done) begin
      fail($sformatf("%s: write %0d has no B", what, index));
    end else if (port_writes[index].response != expected) begin
      fail($sformatf("%s: write of %h answered %s, expected %s", what, port_writes[index].address,
                     port_writes[index].response == RESP_OKAY ? "OKAY" : "SLVERR",
                     expected == RESP_OKAY ? "OKAY" : "SLVERR"));
    end
  endfunction

  task automatic wait_reads(string what, int limit);
    int waited = 0;
    while (model.read_count != 0 || u_axi.ar_queue.size() != 0) begin
      tick();
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: reads not answered after %0d cycles; outstanding:%s%s", what, limit,
                       model.pending_text(), memory_side_text()));
        finish_run();
      end
    end
  endtask

  task automatic wait_accepted(string what, int count, int limit);
    int waited = 0;
    while (port_writes.size() < count) begin
      tick();
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: AW not accepted after %0d cycles", what, limit));
        finish_run();
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // config_order: hints and updates held behind a STATE_BASE write (W-1)
  // --------------------------------------------------------------------------

  // The old table holds all ones at the line of the write, so a line
  // fetched at the old base turns the other 31 tiles into state 3.
  task automatic test_config_order();
    logic [26:0] target = tile_at(230, 4);
    logic [27:0] old_block = line_block('0, target);
    axi_request  base_write;
    int unsigned gate;
    int          first_write;
    int          first_command;

    u_hbm.latency_ns = 40.0;
    u_hbm.write_block(old_block, '1);
    for (int slot = 0; slot < 32; slot++) begin
      tile_t data = random.any_tile();
      u_hbm.preload_tile(MOVED_BASE, tile_at(230, slot), data);
      model.preload(tile_at(230, slot), data);
    end

    first_write   = port_writes.size();
    first_command = port_commands.size();
    base_write    = config_request(OFFSET_BASE, 64'(MOVED_BASE));
    gate          = hold_data(base_write);
    issue(base_write);
    void'(write_of(8'd1, target, random.tile_with(9)));
    wait_accepted("STATE_BASE write", first_write + 1, 200);
    cycles(20);
    release_data(gate);
    wait_quiet("STATE_BASE write and a younger write");

    if (port_writes[first_write + 1].accepted != port_writes[first_write].accepted + 2) begin
      note($sformatf("the younger write's AW came %0d cycles after the STATE_BASE write's",
                     port_writes[first_write + 1].accepted - port_writes[first_write].accepted));
    end
    for (int index = first_command; index < port_commands.size(); index++) begin
      if (!port_commands[index].write && port_commands[index].address == old_block
          && port_commands[index].issued_ns > port_writes[first_write].accepted_ns) begin
        fail($sformatf("line %h fetched at the old STATE_BASE (block %h) while the STATE_BASE write was open",
                       line_of_tile(target), old_block));
      end
    end
    check_response("STATE_BASE write", first_write, RESP_OKAY);
    check_response("write behind the STATE_BASE write", first_write + 1, RESP_OKAY);

    for (int slot = 0; slot < 32; slot++) begin
      void'(read_of(8'(slot % 8), tile_at(230, slot)));
    end
    wait_quiet("reads of the line at the new base");
    flush(0, "flush at the new base");
    check_memory("new base");
  endtask

  // --------------------------------------------------------------------------
  // lost_writes: every write answered once after a memory-side reset (W-2)
  // --------------------------------------------------------------------------

  // The controller holds the write data, so the sparse and dense writes are
  // issued and can not commit. The zero-tile write wrote nothing, and the
  // last write gets its W data only after the link runs again.
  task automatic test_lost_writes();
    u_hbm.latency_ns = 40.0;
    for (int slot = 0; slot < 32; slot++) begin
      preload(tile_at(240, slot), random.any_tile());
    end
    void'(read_of(8'd0, tile_at(240, 1)));
    wait_quiet("cache line 240");

    for (int round = 0; round < 4; round++) begin
      logic [26:0] sparse_tile = tile_at(240, 4 * round);
      logic [26:0] dense_tile  = tile_at(240, 4 * round + 1);
      logic [26:0] zero_tile   = tile_at(240, 4 * round + 2);
      logic [26:0] late_tile   = tile_at(240, 4 * round + 3);
      axi_request  late;
      int unsigned gate;
      int          first_write   = port_writes.size();
      int          first_command = port_commands.size();
      int          waited        = 0;
      string       what          = $sformatf("lost writes %0d", round);

      u_hbm.wdata_hold = 1;
      void'(write_of(8'd1, sparse_tile, random.tile_with(random.range(1, SPARSE_LIMIT))));
      void'(write_of(8'd2, dense_tile, random.tile_with(random.range(SPARSE_LIMIT + 1, 64))));
      void'(write_of(8'd3, zero_tile, '0));
      late = make_write(8'd4, address_of(late_tile), random.tile_with(random.range(1, 64)));
      gate = hold_data(late);
      issue(late);

      while (find_command(1, {sparse_tile, 1'b0}, first_command) < 0
             || find_command(1, {dense_tile, 1'b0}, first_command) < 0 || port_writes.size() < first_write + 4) begin
        tick();
        waited++;
        if (waited > 2000) begin
          fail($sformatf("%s: sparse and dense writes not issued to memory after %0d cycles%s", what, waited,
                         memory_side_text()));
          finish_run();
        end
      end
      cycles(3 * round);

      assert_resets(0, 1, 0.2 + 0.15 * real'(round));
      release_resets(0, 1);
      release_data(gate);
      wait_quiet(what);

      check_response({what, ", sparse write cut off"}, first_write, RESP_SLVERR);
      check_response({what, ", dense write cut off"}, first_write + 1, RESP_SLVERR);
      check_response({what, ", zero-tile write"}, first_write + 2, RESP_OKAY);
      check_response({what, ", write with W after the reset"}, first_write + 3, RESP_OKAY);

      for (int slot = 0; slot < 4; slot++) begin
        void'(read_of(8'(slot), tile_at(240, 4 * round + slot)));
      end
      wait_quiet({what, ", read-back"});
    end
  endtask

  // --------------------------------------------------------------------------
  // reset_fill: B of committed writes whose update lost its fill (W-6)
  // --------------------------------------------------------------------------

  // The first write's line is fetched by its hint and then evicted by reads
  // of seven other lines of its set while its W data is held, so that its
  // state update has to fetch the line again. The memory-side reset then
  // falls while that fill is out.
  task automatic test_reset_fill();
    u_hbm.latency_ns = 80.0;
    for (int slot = 0; slot < 32; slot++) begin
      preload(tile_at(251, slot), random.any_tile());
    end
    void'(read_of(8'd0, tile_at(251, 1)));
    wait_quiet("cache line 251");

    for (int round = 0; round < 2; round++) begin
      int          victim_line = 250 + 2 * round;
      logic [26:0] first_tile  = tile_at(victim_line, 6);
      logic [26:0] behind [3];
      axi_request  first;
      int unsigned gate;
      int          first_write;
      int          first_command;
      int          fill = -1;
      int          waited = 0;
      longint      link_cycle;
      string       what = $sformatf("reset during an update fill %0d", round);

      behind[0] = tile_at(251, 8 * round + 2);
      behind[1] = tile_at(251, 8 * round + 3);
      behind[2] = tile_at(251, 8 * round + 4);
      first_write = port_writes.size();
      first = make_write(8'd1, address_of(first_tile), random.tile_with(random.range(1, SPARSE_LIMIT)));
      gate  = hold_data(first);
      issue(first);
      cycles(20);
      void'(write_of(8'd2, behind[0], random.tile_with(random.range(1, SPARSE_LIMIT))));
      void'(write_of(8'd3, behind[1], '0));
      void'(write_of(8'd1, behind[2], random.tile_with(64)));
      wait_accepted(what, first_write + 4, 200);
      cycles(200);

      for (int way = 1; way < 8; way++) begin
        void'(read_of(8'(way), tile_at(victim_line + 256 * way, 3)));
      end
      wait_reads({what, ", reads of the set"}, 3000);

      first_command = port_commands.size();
      release_data(gate);
      while (fill < 0 || find_command(1, {first_tile, 1'b0}, first_command) < 0
             || port_commands[find_command(1, {first_tile, 1'b0}, first_command)].done_ns == 0.0
             || find_command(1, {behind[2], 1'b0}, first_command) < 0
             || port_commands[find_command(1, {behind[2], 1'b0}, first_command)].done_ns == 0.0) begin
        tick();
        waited++;
        fill = find_command(0, line_block(model.state_base, first_tile), first_command);
        if (waited > 1000) begin
          fail($sformatf("%s: %s", what, fill < 0 ? "the update did not fetch its line again"
                                                  : "the writes did not reach memory"));
          finish_run();
        end
      end
      cycles(10);
      if (port_commands[fill].done_ns != 0.0) begin
        fail($sformatf("%s: the fill returned before the reset, the case is not reached", what));
      end

      assert_resets(0, 1, 0.3);
      release_resets(0, 1);
      waited = 0;
      while (!axi_arready) begin
        tick();
        waited++;
        if (waited > 200) begin
          fail($sformatf("%s: AR not ready %0d cycles after the reset", what, waited));
          finish_run();
        end
      end
      link_cycle = port_cycle;
      wait_quiet(what);

      for (int index = first_write; index < first_write + 4; index++) begin
        check_response(what, index, RESP_OKAY);
        if (port_writes[index].done && port_writes[index].answered < link_cycle) begin
          fail($sformatf("%s: B of the write to %h %0d cycles before the link ran again, while an older update waited for its fill",
                         what, port_writes[index].address, link_cycle - port_writes[index].answered));
        end
      end
      void'(read_of(8'd4, first_tile));
      foreach (behind[index]) begin
        void'(read_of(8'd4, behind[index]));
      end
      wait_quiet({what, ", read-back"});
    end
  endtask

  // --------------------------------------------------------------------------
  // armed_reads: a read in the cycle after the last W beat (W-3)
  // --------------------------------------------------------------------------

  // The lines are cached by a first pass, so the probe reads hit and would
  // be dispatched before their write pairs with an engine. Every fifth
  // write of the second pass is probed, which covers each engine turn.
  task automatic test_armed_reads();
    int unsigned probe_of [int unsigned];
    tile_t       expected [$];
    longint      last_beat [$];
    int          prompt = 0;
    int          waited = 0;

    u_hbm.latency_ns = 75.0;
    for (int line = 320; line < 323; line++) begin
      for (int slot = 0; slot < 32; slot++) begin
        pool.push_back(tile_at(line, slot));
      end
    end
    foreach (pool[index]) begin
      void'(write_of(8'(index % 16), pool[index], random.tile_with(random.range(1, SPARSE_LIMIT))));
    end
    wait_quiet("first pass");

    port_reads.delete(PROBE_ID);
    foreach (pool[index]) begin
      axi_request request = write_of(8'(index % 16), pool[index], random.tile_with(random.range(1, SPARSE_LIMIT)));
      if (index >= 10 && index % 5 == 0) begin
        probe_of[request.tag] = index;
      end
    end
    while (u_axi.w_queue.size() != 0) begin
      if (axi_wvalid && axi_wready && axi_wlast && u_axi.w_beat == 1 && probe_of.exists(u_axi.w_queue[0].tag)) begin
        void'(read_of(PROBE_ID, tile_of(u_axi.w_queue[0].address)));
        expected.push_back(u_axi.w_queue[0].tile_data());
        last_beat.push_back(port_cycle + 1);
        probe_of.delete(u_axi.w_queue[0].tag);
      end
      tick();
      waited++;
      if (waited > 5000) begin
        fail("armed reads: write stream not finished");
        finish_run();
      end
    end
    wait_quiet("rewrites with probe reads");

    if (!port_reads.exists(PROBE_ID) || port_reads[PROBE_ID].size() != expected.size()) begin
      fail($sformatf("armed reads: %0d probe reads issued, %0d answered", expected.size(),
                     port_reads.exists(PROBE_ID) ? port_reads[PROBE_ID].size() : 0));
      return;
    end
    foreach (expected[index]) begin
      port_read_t seen = port_reads[PROBE_ID][index];
      prompt += seen.accepted == last_beat[index] + 1;
      if (seen.response != RESP_OKAY || seen.data != expected[index]) begin
        fail($sformatf("read accepted %0d cycles after the last W beat of a write of its tile returned %s %s, expected the new tile %s",
                       seen.accepted - last_beat[index], seen.response == RESP_OKAY ? "OKAY" : "SLVERR",
                       beat_head(seen.data[511:0]), beat_head(expected[index][511:0])));
      end
    end
    note($sformatf("armed reads: %0d probes, %0d accepted in the cycle after the last W beat", expected.size(),
                   prompt));
    if (prompt < expected.size() / 2) begin
      fail($sformatf("armed reads: only %0d of %0d probes accepted in the cycle after the last W beat", prompt,
                     expected.size()));
    end
  endtask

  // --------------------------------------------------------------------------
  // neighbour_update: reads behind a held head keep their results
  // --------------------------------------------------------------------------

  // port timing, in clk_core cycles
  longint timing_cycle = 0;
  bit     timing_record = 0;
  longint timing_first_beat [logic [7:0]];
  longint timing_b_cycles [$];

  always @(posedge clk_core) begin
    timing_cycle++;
    if (timing_record && rst_core_n) begin
      if (axi_rvalid && axi_rready && !timing_first_beat.exists(axi_rid)) begin
        timing_first_beat[axi_rid] = timing_cycle;
      end
      if (axi_bvalid && axi_bready) begin
        timing_b_cycles.push_back(timing_cycle);
      end
    end
  end

  // Lines A, C and H share one set. A head read of a tile of H waits for a
  // write of that tile, and two zero-tile reads of A wait behind it. The write
  // is followed by a zero-tile write of a neighbour, in line A or in line C,
  // whose data is held back so that its update, and its B, follow the head
  // write's by 2 to 10 cycles. An update makes stale only the results of its
  // own tile (specification, section 8.1), so the reads of A must always be
  // answered in the same cycle after the head write's B, which the
  // controller's timing moves from round to round. The window moves over every
  // read-queue entry, because a read is added after every 16 rounds.
  task automatic test_neighbour_update();
    localparam int LINE_A = 600;
    localparam int LINE_C = LINE_A + 256;
    localparam int LINE_H = LINE_A + 512;
    longint gap [2][$];
    longint lag [$];

    void'(read_of(8'd0, tile_at(LINE_A, 0)));
    void'(read_of(8'd0, tile_at(LINE_C, 0)));
    void'(read_of(8'd0, tile_at(LINE_H, 0)));
    wait_quiet("neighbour update, lines cached");

    for (int round = 0; round < 96; round++) begin
      int          slot = 2 * (round % 15);
      axi_request  neighbour;
      int unsigned gate;
      neighbour = make_write(8'd1, address_of(tile_at(round % 2 == 0 ? LINE_C : LINE_A, 31)), '0);
      gate      = hold_data(neighbour);
      timing_first_beat.delete();
      timing_b_cycles.delete();
      timing_record = 1;
      void'(write_of(8'd1, tile_at(LINE_H, 1 + round % 31), random.tile_with(random.range(1, SPARSE_LIMIT))));
      issue(neighbour);
      while (u_axi.w_queue.size() > 1) begin
        tick();
      end
      cycles(2);
      void'(read_of(8'd2, tile_at(LINE_H, 1 + round % 31)));
      void'(read_of(8'd3, tile_at(LINE_A, 1 + slot)));
      void'(read_of(8'd4, tile_at(LINE_A, 2 + slot)));
      cycles(13 + (round / 2) % 8);
      release_data(gate);
      wait_quiet("neighbour update");
      timing_record = 0;
      if (timing_b_cycles.size() < 2 || !timing_first_beat.exists(8'd3) || !timing_first_beat.exists(8'd4)) begin
        fail("neighbour update: responses not seen");
      end else begin
        gap[0].push_back(timing_first_beat[8'd3] - timing_b_cycles[0]);
        gap[1].push_back(timing_first_beat[8'd4] - timing_b_cycles[0]);
        lag.push_back(timing_b_cycles[1] - timing_b_cycles[0]);
      end
      if (round % 16 == 15) begin
        void'(read_of(8'd0, tile_at(LINE_C, 0)));
        wait_quiet("neighbour update, queue moved on");
      end
    end
    foreach (gap[0][round]) begin
      for (int index = 0; index < 2; index++) begin
        if (gap[index][round] != gap[index][0]) begin
          fail($sformatf("neighbour update: read %0d behind a held head answered %0d cycles after the head's B, %0d in the first round (update of a neighbour in line %s, %0d cycles after the head's)",
                         index, gap[index][round], gap[index][0], round % 2 == 0 ? "C" : "A", lag[round]));
        end
      end
    end
    lag.sort();
    note($sformatf("neighbour update: %0d rounds, reads answered %0d and %0d cycles after the head's B, neighbour's B %0d to %0d cycles after it",
                   lag.size(), gap[0][0], gap[1][0], lag[0], lag[$]));
  endtask

  // --------------------------------------------------------------------------
  // same_edge: AR and AW of one tile on one edge (W-8)
  // --------------------------------------------------------------------------

  // Either version is allowed, a mixture of the two is not. The new tile
  // changes the state in every round, so that a read that decodes one
  // version's bytes with the other's state is seen.
  task automatic test_same_edge();
    localparam logic [7:0] SAME_ID = PROBE_ID + 8'd1;
    tile_t current [32];
    int    older = 0;

    u_hbm.latency_ns = 30.0;
    for (int slot = 0; slot < 32; slot++) begin
      current[slot] = random.tile_with(slot % 2 == 0 ? 64 : random.range(1, SPARSE_LIMIT));
      preload(tile_at(330, slot), current[slot]);
    end
    void'(read_of(8'd0, tile_at(330, 1)));
    wait_quiet("cache line 330");
    port_reads.delete(SAME_ID);

    for (int round = 0; round < 24; round++) begin
      int          slot        = 2 + round;
      logic [26:0] tile        = tile_at(330, slot);
      tile_t       fresh;
      int          first_write = port_writes.size();
      port_read_t  seen;

      case (round % 4)
        0:       fresh = random.tile_with(random.range(1, SPARSE_LIMIT));
        1:       fresh = random.tile_with(64);
        2:       fresh = '0;
        default: fresh = random.tile_with(random.range(SPARSE_LIMIT + 1, 63));
      endcase
      if (state_of(fresh) == state_of(current[slot])) begin
        fresh = state_of(fresh) == STATE_DENSE ? random.tile_with(3) : random.tile_with(64);
      end

      w_handshakes.delete();
      w_record = 1;
      void'(read_of(SAME_ID, tile));
      void'(write_of(8'd9, tile, fresh));
      wait_quiet("same-edge round");
      w_record = 0;

      seen = port_reads[SAME_ID][round];
      if (seen.accepted != port_writes[first_write].accepted || w_handshakes.size() != 2
          || w_handshakes[0] != seen.accepted || w_handshakes[1] != seen.accepted + 1) begin
        fail($sformatf("same edge %0d: AR at %0d, AW at %0d, W beats at %0d and %0d, not the case under test", round,
                       seen.accepted, port_writes[first_write].accepted,
                       w_handshakes.size() > 0 ? w_handshakes[0] : -1, w_handshakes.size() > 1 ? w_handshakes[1] : -1));
      end
      if (seen.response != RESP_OKAY || (seen.data != current[slot] && seen.data != fresh)) begin
        fail($sformatf("same edge %0d: read of tile %h (%s to %s) returned neither version: %s", round, tile,
                       state_name(state_of(current[slot])), state_name(state_of(fresh)), beat_head(seen.data[511:0])));
      end
      older += seen.data == current[slot] && current[slot] != fresh;
      current[slot] = fresh;
    end
    note($sformatf("same edge: %0d of 24 reads returned the old version", older));
  endtask

  // --------------------------------------------------------------------------
  // victim_hint: a write hint for the line in the victim register (W-4)
  // --------------------------------------------------------------------------

  // Line V is made dirty, then reads of other lines of its set evict it
  // while the controller holds write data, so its eviction stays pending.
  // A write hint for V must not take a miss register whose fill would wait
  // for that eviction and hold every later fill behind it.
  task automatic test_victim_hint();
    localparam int VICTIM = 260;
    logic [26:0] victim_tile = tile_at(VICTIM, 7);
    logic [26:0] demand_tile = tile_at(270, 5);
    int          first_command;
    int          eviction = -1;
    int          demand;
    int          waited = 0;

    u_hbm.latency_ns = 25.0;
    void'(write_of(8'd1, victim_tile, random.tile_with(12)));
    wait_quiet("dirty line V");

    // A hint of the line of the last completed hint sequence is not taken,
    // so the hint sequence is moved to another line first.
    void'(write_of(8'd1, tile_at(275, 9), random.tile_with(12)));
    wait_quiet("hint of another line");

    u_hbm.wdata_hold = 1;
    first_command = port_commands.size();
    for (int way = 1; way < 8 && eviction < 0; way++) begin
      void'(read_of(8'(way), tile_at(VICTIM + 256 * way, 3)));
      wait_reads("reads of the set of V", 2000);
      cycles(30);
      eviction = find_command(1, line_block(model.state_base, victim_tile), first_command);
    end
    if (eviction < 0) begin
      fail("victim hint: line V was not evicted by seven other lines of its set");
      u_hbm.wdata_hold = 0;
      wait_quiet("victim hint");
      return;
    end
    if (port_commands[eviction].mask != line_mask(victim_tile)) begin
      fail($sformatf("victim hint: eviction of V with qword mask %h, expected %h", port_commands[eviction].mask,
                     line_mask(victim_tile)));
    end

    void'(write_of(8'd2, tile_at(VICTIM, 12), random.tile_with(20)));
    cycles(10);
    first_command = port_commands.size();
    void'(read_of(8'd3, demand_tile));
    demand = -1;
    while (demand < 0 && waited < 100) begin
      tick();
      waited++;
      demand = find_command(0, line_block(model.state_base, demand_tile), first_command);
    end
    if (demand < 0) begin
      fail("victim hint: the demand fill of line M was not sent within 100 cycles while the eviction of V waited for its data");
    end else begin
      note($sformatf("victim hint: demand fill of M sent %0d cycles after its read, eviction of V pending", waited));
    end
    if (port_commands[eviction].done_ns != 0.0) begin
      fail("victim hint: the eviction of V committed early, the case is not reached");
    end

    cycles(300 - waited);
    u_hbm.wdata_hold = 0;
    wait_quiet("victim hint");
    void'(read_of(8'd4, victim_tile));
    void'(read_of(8'd4, tile_at(VICTIM, 12)));
    void'(read_of(8'd4, demand_tile));
    wait_quiet("victim hint, read-back");
    flush(0, "victim hint, flush");
    check_memory("victim hint");
  endtask

  // --------------------------------------------------------------------------
  // error_retire: normal and strobe-error writes under a toggling BREADY (W-5)
  // --------------------------------------------------------------------------

  task automatic test_error_retire();
    int low_cycles [2] = '{7, 40};
    int waited;

    u_hbm.latency_ns = 30.0;
    for (int slot = 0; slot < 32; slot++) begin
      preload(tile_at(280, slot), random.any_tile());
      preload(tile_at(281, slot), random.any_tile());
      pool.push_back(tile_at(280, slot));
      pool.push_back(tile_at(281, slot));
    end
    void'(read_of(8'd0, tile_at(280, 1)));
    void'(read_of(8'd0, tile_at(281, 1)));
    wait_quiet("cache lines 280 and 281");

    // Even tiles of the pool are written whole, odd ones with a strobe low.
    // BREADY is low for 7 cycles and then for 40, which fills the B queue
    // while younger updates are done.
    foreach (low_cycles[pass]) begin
      for (int pair = 0; pair < 32; pair++) begin
        axi_request bad = make_write(8'(pair % 4), address_of(pool[2 * pair + 1]), random.tile_with(64));
        bad.strobe[pair % 2][(pair * 7 + pass) % 64] = 1'b0;
        void'(write_of(8'(pair % 4), pool[2 * pair], random.tile_with(random.range(1, SPARSE_LIMIT))));
        issue(bad);
      end
      waited = 0;
      while (u_axi.busy() || model.writes.size() != 0) begin
        int span = u_axi.bready_percent == 0 ? low_cycles[pass] : 7;
        cycles(span);
        waited += span;
        u_axi.bready_percent = u_axi.bready_percent == 0 ? 100 : 0;
        if (waited > 6000) begin
          fail($sformatf("error retire: writes not answered after %0d cycles; outstanding:%s", waited,
                         model.pending_text()));
          finish_run();
        end
      end
      u_axi.bready_percent = 100;
      read_pool(8);
      wait_quiet("error retire, read of every tile", 3000);
    end
  endtask

  // --------------------------------------------------------------------------
  // early_data: W before its AW and long after it (W-7)
  // --------------------------------------------------------------------------

  // The bench's W check above allows two beats ahead of the AW bursts
  // accepted so far. Here AW is withheld for a few cycles while W is
  // offered, and then W is held 40 cycles behind its AW.
  task automatic test_early_data();
    int lead [3] = '{4, 12, 30};

    u_hbm.latency_ns = 30.0;
    for (int slot = 0; slot < 32; slot++) begin
      pool.push_back(tile_at(290, slot));
    end

    foreach (lead[round]) begin
      longint aw_before = aw_beats;
      longint w_before  = w_beats;
      u_axi.aw_gap_percent = 100;
      for (int op = 0; op < 3; op++) begin
        void'(write_of(8'(op), pool[3 * round + op], random.any_tile()));
      end
      cycles(lead[round]);
      if (aw_beats != aw_before) begin
        fail($sformatf("early data %0d: AW taken while it was withheld", round));
      end
      note($sformatf("early data: %0d W beats taken %0d cycles ahead of their AW", w_beats - w_before, lead[round]));
      u_axi.aw_gap_percent = 0;
      wait_quiet($sformatf("W %0d cycles ahead of AW", lead[round]));
    end

    for (int round = 0; round < 3; round++) begin
      axi_request  late = make_write(8'd5, address_of(pool[10 + 2 * round]), random.any_tile());
      int unsigned gate = hold_data(late);
      int          first_write = port_writes.size();
      issue(late);
      void'(write_of(8'd6, pool[11 + 2 * round], random.any_tile()));
      wait_accepted("W 40 cycles behind AW", first_write + 1, 200);
      cycles(40);
      release_data(gate);
      wait_quiet("W 40 cycles behind AW");
    end
    read_pool(4);
    wait_quiet("early data, read-back");
  endtask

  // --------------------------------------------------------------------------
  // quiet_writes: no memory command from illegal and configuration writes
  // --------------------------------------------------------------------------

  // Only normal tile writes give a prefetch hint, so illegal bursts and
  // configuration writes on an idle block reach no memory at all.
  task automatic test_quiet_writes();
    start_port_records();
    for (int round = 0; round < 8; round++) begin
      issue(bad_request(tile_at(900 + 4 * round, 0), round, 1));
      wait_quiet($sformatf("illegal write %0d", round));
      cycles(300);
      issue(config_request(OFFSET_CONTROL, 64'd0));
      wait_quiet($sformatf("empty CONTROL write %0d", round));
      cycles(300);
    end
    record_ports = 0;
    if (command_times.size() != 0) begin
      fail($sformatf("%0d memory commands after illegal and configuration writes alone, the first to block %h",
                     command_times.size(), command_blocks[0]));
    end else begin
      note("8 illegal and 8 configuration writes issued no memory command");
    end
  endtask

  // --------------------------------------------------------------------------
  // mixed_stream: sequential writes beside sequential reads (W-9)
  // --------------------------------------------------------------------------

  // The fill of each line of the write stream must have returned before the
  // first write of the line reaches memory, because the update of that write
  // needs the line. Two lines are exempt. Line 0 is named by no hint before
  // its own first write. The slot-0 hint of line 0 finds the read stream's
  // demand miss and its three prefetches in the miss registers, so it takes
  // lines 0 and 1 and its probes of lines 2 and 3 find only the last two
  // free (specification, section 8.5). Line 2 is then probed by the hint of
  // line 1, one line ahead, which is less than a fill's round trip.
  //
  // From line 4 on, each line is probed by the slot-0 hint of the line three
  // back, so its fill must also be sent before the first AW of the line two
  // back. A hint that lost its slot-0 request or some of its four probes
  // fails one of the two checks.
  //
  // Fills of one state table block serve its eight lines in line order,
  // because neither stream comes back to a line.
  task automatic test_mixed_stream();
    localparam int WRITE_LINE = 340;
    localparam int READ_LINE  = 400;
    localparam int LINES      = 16;
    int     first = 64;
    int     last  = first + (2 * 32 * LINES - 32 - first) / (2 * ENGINES) * (2 * ENGINES);
    int     first_command;
    int     fills_before [logic [27:0]];
    int     late = 0;
    real    lead_least = 0.0;
    real    throughput;
    longint first_cycle;
    longint last_cycle;

    u_hbm.latency_ns = 75.0;
    for (int line = READ_LINE; line < READ_LINE + LINES; line++) begin
      for (int slot = 0; slot < 32; slot++) begin
        preload(tile_at(line, slot), random.tile_with(random.range(1, SPARSE_LIMIT)));
      end
    end

    first_command = port_commands.size();
    u_axi.w_cycles.delete();
    u_axi.record_w = 1;
    for (int line = 0; line < LINES; line++) begin
      for (int slot = 0; slot < 32; slot++) begin
        void'(write_of(8'(slot % 16), tile_at(WRITE_LINE + line, slot), random.tile_with(random.range(1, SPARSE_LIMIT))));
        void'(read_of(8'(16 + slot % 16), tile_at(READ_LINE + line, slot)));
      end
    end
    wait_quiet("write stream beside a read stream", 60000);
    u_axi.record_w = 0;

    first_cycle = u_axi.w_cycles[first];
    last_cycle  = u_axi.w_cycles[last];
    throughput  = real'((last - first) * 64) / real'(last_cycle - first_cycle);
    note($sformatf("write stream beside a read stream: %0.2f B a cycle (target 45 for a write stream alone), W beats %0d to %0d in %0d cycles",
                   throughput, first, last, last_cycle - first_cycle));

    for (int line = 0; line < LINES; line++) begin
      logic [26:0] tile  = tile_at(WRITE_LINE + line, 0);
      logic [27:0] block = line_block(model.state_base, tile);
      int          fill;
      int          write;
      if (!fills_before.exists(block)) begin
        fills_before[block] = 0;
      end
      fill  = find_command(0, block, first_command, fills_before[block]);
      write = find_command(1, {tile, 1'b0}, first_command);
      fills_before[block]++;
      if (write < 0 || port_commands[write].done_ns == 0.0) begin
        fail($sformatf("write stream: no memory write of tile %h", tile));
      end else if (fill < 0 || port_commands[fill].issued_ns > port_commands[write].done_ns) begin
        fail($sformatf("write stream: line %h not fetched before its first write reached memory", line_of_tile(tile)));
      end else if (port_commands[fill].done_ns == 0.0 || port_commands[fill].done_ns > port_commands[write].done_ns) begin
        late++;
        if (line == 0 || line == 2) begin
          note($sformatf("write stream start: line %h returned %0d cycles after its first write reached memory",
                         line_of_tile(tile), core_cycles(port_commands[fill].done_ns - port_commands[write].done_ns)));
        end else begin
          fail($sformatf("write stream: line %h returned %0d cycles after its first write reached memory (fill sent %0d cycles before that write)",
                         line_of_tile(tile), core_cycles(port_commands[fill].done_ns - port_commands[write].done_ns),
                         core_cycles(port_commands[write].done_ns - port_commands[fill].issued_ns)));
        end
      end

      if (line >= 4 && fill >= 0) begin
        real lead_ns = first_aw_ns(tile_at(WRITE_LINE + line - 2, 0)) - port_commands[fill].issued_ns;
        lead_least = line == 4 ? lead_ns : (lead_ns < lead_least ? lead_ns : lead_least);
        if (lead_ns < 0.0) begin
          fail($sformatf("write stream: fill of line %h sent %0d cycles after the first AW of line %h, not three lines ahead",
                         line_of_tile(tile), core_cycles(-lead_ns), line_of_tile(tile) - 22'd2));
        end
      end
    end
    note($sformatf("write stream: %0d of %0d lines fetched before their first write reached memory", LINES - late,
                   LINES));
    note($sformatf("write stream: from line 4 on, fills sent at least %0d cycles before the first AW of the line two back",
                   core_cycles(lead_least)));
  endtask

  // --------------------------------------------------------------------------
  // random_read: sparse tiles of scattered lines with AR kept full
  // --------------------------------------------------------------------------

  localparam int RANDOM_READ_TILES = 3000;

  typedef struct {
    real bytes_per_cycle;
    real fills_per_tile;
    real beats_per_tile;
    real prefetch_share;
    real demand_held;
    real prefetch_held;
    int  fills;
    int  prefetch_fills;
    int  lines_read;
  } read_figures_t;

  // One tile a line, and no two lines in the same or in neighbouring state
  // table blocks, so that the prefetches of one line never reach the block
  // of another.
  function automatic void scattered_tiles(ref logic [26:0] tiles [$], input int count);
    bit taken [logic [18:0]];
    foreach (tiles[index]) begin
      taken[tiles[index][26:8]] = 1;
    end
    while (tiles.size() < count) begin
      logic [26:0] tile  = 27'(random.next());
      logic [18:0] block = tile[26:8];
      if (tile_free(tile, model.state_base) && tile[26:16] != TILE_BASE[26:16] && block != '1 && block != '0
          && !taken.exists(block - 19'd1) && !taken.exists(block) && !taken.exists(block + 19'd1)) begin
        taken[block] = 1;
        tiles.push_back(tile);
      end
    end
  endfunction

  // Fills of one block are taken to serve its lines in ascending order,
  // from its lowest line that a read asked for, else from its first line.
  // A fill is a demand fill when a read of its line was accepted before it
  // was issued, and every other fill is a prefetch. The time from a fill's
  // command to its return at the memory-side port stands for the time it
  // holds its miss register.
  function automatic read_figures_t read_figures(logic [26:0] tiles [$], int first_command);
    read_figures_t figures      = '{default: 0};
    logic [21:0]   lowest [logic [27:0]];
    int            served [logic [27:0]];
    int            beats        = 0;
    int            first_beat   = 128;
    int            last_beat    = model.beat_cycles.size() - 64;
    real           demand_ns    = 0.0;
    real           prefetch_ns  = 0.0;
    real           start_ns     = -1.0;
    real           end_ns       = 0.0;

    foreach (tiles[index]) begin
      logic [21:0] line  = line_of_tile(tiles[index]);
      logic [27:0] block = line_block(model.state_base, tiles[index]);
      if (!lowest.exists(block) || line < lowest[block]) begin
        lowest[block] = line;
      end
    end
    figures.lines_read = first_ar_times.num();

    for (int index = first_command; index < port_commands.size(); index++) begin
      port_command_t command = port_commands[index];
      logic [21:0]   line;
      real           held;
      if (command.write) begin
        continue;
      end
      beats += command.beats;
      if (command.address[27:19] != model.state_base[33:25]) begin
        continue;
      end
      if (!served.exists(command.address)) begin
        served[command.address] = 0;
      end
      line = (lowest.exists(command.address) ? lowest[command.address] : {command.address[18:0], 3'b0})
             + 22'(served[command.address]);
      served[command.address]++;
      figures.fills++;
      held     = command.done_ns > 0.0 ? command.done_ns - command.issued_ns : 0.0;
      start_ns = start_ns < 0.0 ? command.issued_ns : start_ns;
      end_ns   = command.done_ns > end_ns ? command.done_ns : end_ns;
      if (first_ar_times.exists(line) && first_ar_times[line] < command.issued_ns) begin
        demand_ns += held;
      end else begin
        prefetch_ns += held;
        figures.prefetch_fills++;
      end
    end

    figures.bytes_per_cycle = real'((last_beat - first_beat) * 64)
                              / real'(model.beat_cycles[last_beat] - model.beat_cycles[first_beat]);
    figures.fills_per_tile  = real'(figures.fills) / real'(tiles.size());
    figures.beats_per_tile  = real'(beats) / real'(tiles.size());
    figures.prefetch_share  = demand_ns + prefetch_ns > 0.0 ? 100.0 * prefetch_ns / (demand_ns + prefetch_ns) : 0.0;
    figures.demand_held     = end_ns > start_ns ? demand_ns / (end_ns - start_ns) : 0.0;
    figures.prefetch_held   = end_ns > start_ns ? prefetch_ns / (end_ns - start_ns) : 0.0;
    return figures;
  endfunction

  task automatic read_measured(string what, logic [26:0] tiles [$], output read_figures_t figures);
    int first_command = port_commands.size();
    model.beat_cycles.delete();
    model.record_beats = 1;
    start_port_records();
    read_list(tiles, 16);
    wait_quiet(what, 400000);
    model.record_beats = 0;
    record_ports       = 0;
    figures = read_figures(tiles, first_command);
    note($sformatf("%s: %0d tiles, %0.2f B a cycle, %0d fills (%0d prefetches), %0.2f fills and %0.2f read beats a tile",
                   what, tiles.size(), figures.bytes_per_cycle, figures.fills, figures.prefetch_fills,
                   figures.fills_per_tile, figures.beats_per_tile));
    note($sformatf("%s: fills outstanding at the port on average %0.2f demand and %0.2f prefetch, prefetch share %0.1f%%",
                   what, figures.demand_held, figures.prefetch_held, figures.prefetch_share));
  endtask

  // Release 1.1 figures first, then the same with read-ahead clear, where
  // every fill must be the demand miss of a line read
  task automatic test_random_read();
    logic [26:0]   scattered [$];
    read_figures_t figures   [4];
    string         names     [4] = '{"random reads", "sequential reads", "random reads, read-ahead clear",
                                     "sequential reads, read-ahead clear"};

    u_hbm.latency_ns = 75.0;
    set_base('0);
    for (int part = 0; part < 4; part++) begin
      logic [26:0] tiles [$];
      if (part == 2) begin
        flush(1, "invalidate before read-ahead clear");
        write_prefetch(PREFETCH_WRITE, "read-ahead clear");
      end
      if (part % 2 == 0) begin
        scattered_tiles(scattered, (part / 2 + 1) * RANDOM_READ_TILES);
        tiles = scattered[part / 2 * RANDOM_READ_TILES:(part / 2 + 1) * RANDOM_READ_TILES - 1];
        foreach (tiles[index]) begin
          preload(tiles[index], random.tile_with(random.range(1, SPARSE_LIMIT)));
        end
      end else begin
        for (int line = 512 + 32 * (part / 2); line < 528 + 32 * (part / 2); line++) begin
          for (int slot = 0; slot < 32; slot++) begin
            tiles.push_back(tile_at(line, slot));
            preload(tile_at(line, slot), random.tile_with(random.range(1, SPARSE_LIMIT)));
          end
        end
      end
      read_measured(names[part], tiles, figures[part]);

      if (part == 0 && figures[0].lines_read != tiles.size()) begin
        fail($sformatf("random reads: reads of %0d lines seen at AR, %0d issued", figures[0].lines_read, tiles.size()));
      end
      if (part == 0 && figures[0].fills - figures[0].prefetch_fills != tiles.size()) begin
        fail($sformatf("random reads: %0d demand fills for %0d uncached lines read",
                       figures[0].fills - figures[0].prefetch_fills, tiles.size()));
      end
      if (part >= 2 && (figures[part].prefetch_fills != 0 || figures[part].fills != (part == 2 ? tiles.size() : 16))) begin
        fail($sformatf("%s: %0d fills for %0d lines read, %0d of them prefetches", names[part], figures[part].fills,
                       part == 2 ? tiles.size() : 16, figures[part].prefetch_fills));
      end
    end

    $display("FIGURE random_read_bytes_per_cycle %0.2f", figures[0].bytes_per_cycle);
    $display("FIGURE random_read_fills_per_tile %0.3f", figures[0].fills_per_tile);
    $display("FIGURE random_read_beats_per_tile %0.3f", figures[0].beats_per_tile);
    $display("FIGURE random_read_prefetch_share_percent %0.1f", figures[0].prefetch_share);
    $display("FIGURE sequential_read_bytes_per_cycle %0.2f", figures[1].bytes_per_cycle);
    $display("FIGURE sequential_read_fills_per_tile %0.3f", figures[1].fills_per_tile);
    $display("FIGURE sequential_read_beats_per_tile %0.3f", figures[1].beats_per_tile);
    $display("FIGURE sequential_read_prefetch_share_percent %0.1f", figures[1].prefetch_share);
    $display("FIGURE random_read_ahead_clear_bytes_per_cycle %0.2f", figures[2].bytes_per_cycle);
    $display("FIGURE random_read_ahead_clear_fills_per_tile %0.3f", figures[2].fills_per_tile);
    $display("FIGURE random_read_ahead_clear_beats_per_tile %0.3f", figures[2].beats_per_tile);
    $display("FIGURE random_read_ahead_clear_prefetch_share_percent %0.1f", figures[2].prefetch_share);
    $display("FIGURE sequential_read_ahead_clear_bytes_per_cycle %0.2f", figures[3].bytes_per_cycle);
    $display("FIGURE sequential_read_ahead_clear_fills_per_tile %0.3f", figures[3].fills_per_tile);
  endtask

  // ==========================================================================
  // Release 1.2 prefetch control
  // ==========================================================================

  // Each probe line L sits in the last qword of its state table block, so
  // that its own fill is the only one of that block and L+1 to L+3 are the
  // first three lines of the next block, which nothing else fetches.
  localparam int PROBE_FIRST_LINE = 2048;
  localparam int PROBE_LAST_LINE  = 32767;

  int probe_lines_used = 0;

  function automatic int fresh_probe_line();
    int line = PROBE_FIRST_LINE + 16 * probe_lines_used + 7;
    probe_lines_used++;
    if (line > PROBE_LAST_LINE) begin
      fail("prefetch: probe lines used up");
    end
    return line;
  endfunction

  function automatic logic [27:0] block_of_line(int line);
    return line_block(model.state_base, tile_at(line, 0));
  endfunction

  function automatic int fills_of_block(int first_command, logic [27:0] block);
    int count = 0;
    for (int index = first_command; index < port_commands.size(); index++) begin
      if (!port_commands[index].write && port_commands[index].address == block) begin
        count++;
      end
    end
    return count;
  endfunction

  // no traffic left, and the fills of the last probe sequence returned
  task automatic settle(string what);
    wait_quiet(what);
    cycles(150);
  endtask

  function automatic string bits_text(logic [1:0] bits);
    return $sformatf("read-ahead %0d write-ahead %0d", bits[0], bits[1]);
  endfunction

  // Fills of the probe line and of the three lines after it, since a command
  // index. A fill count of the next block other than 0 or 3 is a sequence
  // that stopped with probes left.
  function automatic bit check_ahead(string what, int first_command, int line, bit expected);
    int own   = fills_of_block(first_command, block_of_line(line));
    int ahead = fills_of_block(first_command, block_of_line(line + 1));
    if (own != 1 || ahead != (expected ? 3 : 0)) begin
      fail($sformatf("%s: line %h fetched %0d times and %0d of the three lines after it, expected once and %0d",
                     what, line_of_tile(tile_at(line, 0)), own, ahead, expected ? 3 : 0));
      return 0;
    end
    return 1;
  endfunction

  // A demand miss at slot 9 of one probe line and a write at slot 0 of
  // another, each on an idle block
  task automatic check_bits(string what, logic [1:0] bits);
    int read_line  = fresh_probe_line();
    int write_line = fresh_probe_line();
    int first;
    bit right;

    if (model.prefetch != bits) begin
      fail($sformatf("%s: the model holds %s, the test expects %s", what, bits_text(model.prefetch), bits_text(bits)));
    end
    first = port_commands.size();
    void'(read_of(8'd1, tile_at(read_line, 9)));
    settle({what, ", demand miss"});
    right = check_ahead($sformatf("%s, demand miss with %s", what, bits_text(bits)), first, read_line, bits[0]);

    first = port_commands.size();
    void'(write_of(8'd2, tile_at(write_line, 0), random.tile_with(random.range(1, SPARSE_LIMIT))));
    settle({what, ", slot-0 hint"});
    right &= check_ahead($sformatf("%s, slot-0 hint with %s", what, bits_text(bits)), first, write_line, bits[1]);
    if (right) begin
      note($sformatf("%s: %s seen at the memory side", what, bits_text(bits)));
    end
  endtask

  // A line cached by a write at slot 9, whose hint probes that line alone,
  // then a lookup of slot 0 that hits
  task automatic check_slot0_hit(string what, bit read_ahead);
    int line = fresh_probe_line();
    int first;
    int ahead;

    first = port_commands.size();
    void'(write_of(8'd3, tile_at(line, 9), random.tile_with(random.range(1, SPARSE_LIMIT))));
    settle({what, ", write at slot 9"});
    void'(check_ahead({what, ", hint of slot 9"}, first, line, 0));

    first = port_commands.size();
    void'(read_of(8'd4, tile_at(line, 0)));
    settle({what, ", slot-0 hit"});
    ahead = fills_of_block(first, block_of_line(line + 1));
    if (fills_of_block(first, block_of_line(line)) != 0 || ahead != (read_ahead ? 3 : 0)) begin
      fail($sformatf("%s: slot-0 hit of line %h fetched %0d of the three lines after it and its own line %0d times, expected %0d and none",
                     what, line_of_tile(tile_at(line, 0)), ahead, fills_of_block(first, block_of_line(line)),
                     read_ahead ? 3 : 0));
    end
  endtask

  // --------------------------------------------------------------------------
  // bits: reset values and each bit alone
  // --------------------------------------------------------------------------

  // Scattered demand misses fetch their own lines and nothing else. The
  // probe region is left out, so that no earlier probe line is cached.
  task automatic scattered_misses(string what);
    logic [26:0] scattered [$];
    int          first;
    int          fills = 0;

    scattered_tiles(scattered, 64);
    for (int index = scattered.size() - 1; index >= 0; index--) begin
      if (scattered[index][26:20] == TILE_BASE[26:20]) begin
        scattered.delete(index);
      end
    end
    first = port_commands.size();
    read_list(scattered, 16);
    settle(what);
    for (int index = first; index < port_commands.size(); index++) begin
      fills += !port_commands[index].write && port_commands[index].address[27:19] == model.state_base[33:25];
    end
    foreach (scattered[index]) begin
      if (fills_of_block(first, line_block(model.state_base, scattered[index])) != 1) begin
        fail($sformatf("%s: block of line %h fetched %0d times, expected once", what, line_of_tile(scattered[index]),
                       fills_of_block(first, line_block(model.state_base, scattered[index]))));
      end
    end
    if (fills != scattered.size()) begin
      fail($sformatf("%s: %0d fills for %0d lines missed", what, fills, scattered.size()));
    end
    note($sformatf("%s: %0d fills for %0d lines missed", what, fills, scattered.size()));
  endtask

  // A hint of the line of the last completed hint sequence probes nothing.
  // The line is evicted by reads of eight lines of its set outside the probe
  // region, and the second write's data is held, so that only a probe could
  // fetch the line.
  task automatic same_line_hint(string what);
    int          line  = fresh_probe_line();
    int          first;
    int unsigned gate;
    axi_request  again;

    void'(write_of(8'd3, tile_at(line, 9), random.tile_with(random.range(1, SPARSE_LIMIT))));
    settle({what, ", first write"});
    first = port_commands.size();
    for (int other = 1; other <= 8; other++) begin
      void'(read_of(8'd4, tile_at(line + 32768 + 256 * other, 9)));
    end
    settle({what, ", reads of the set"});
    if (find_command(1, block_of_line(line), first) < 0) begin
      fail($sformatf("%s: line %h not evicted by eight other lines of its set", what, line_of_tile(tile_at(line, 0))));
    end

    first = port_commands.size();
    again = make_write(8'd3, address_of(tile_at(line, 12)), random.tile_with(random.range(1, SPARSE_LIMIT)));
    gate  = hold_data(again);
    issue(again);
    cycles(300);
    if (fills_of_block(first, block_of_line(line)) != 0) begin
      fail($sformatf("%s: a hint of line %h, the line of the last completed hint, fetched it while its data was held",
                     what, line_of_tile(tile_at(line, 0))));
    end
    release_data(gate);
    settle({what, ", second write"});
    if (fills_of_block(first, block_of_line(line)) != 1) begin
      fail($sformatf("%s: line %h fetched %0d times for the update of the second write", what,
                     line_of_tile(tile_at(line, 0)), fills_of_block(first, block_of_line(line))));
    end
  endtask

  // Only bits 1:0 of qword 0 count, as the last two values show
  task automatic scenario_bits();
    logic [63:0] values [6] = '{64'(PREFETCH_READ | PREFETCH_WRITE), 64'(PREFETCH_WRITE), 64'(PREFETCH_READ), 64'd0,
                                64'hFFFF_FFFF_FFFF_FFFF, 64'hFFFF_FFFF_FFFF_FFFC};
    string       names  [6] = '{"reset values", "read-ahead clear", "write-ahead clear", "both clear",
                                "both set with the upper bits", "both clear with the upper bits"};
    // The run's first hint is of slot 9. A slot-0 flag of the hint left
    // unknown by it stops the slot-0 hints that follow in four states.
    for (int step = 0; step < 6; step++) begin
      if (step != 0) begin
        write_prefetch(values[step], names[step]);
      end
      if (step == 0) begin
        check_slot0_hit(names[step], values[step][0]);
      end
      check_bits(names[step], values[step][1:0]);
      if (step == 1 || step == 2) begin
        check_slot0_hit(names[step], values[step][0]);
      end
      if (step == 0) begin
        same_line_hint("reset values, same-line hint");
      end
      if (step == 1) begin
        scattered_misses("scattered reads, read-ahead clear");
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // change: PREFETCH written while sequences run and in the middle of streams
  // --------------------------------------------------------------------------

  // One PREFETCH write that inverts both bits, and a demand miss or a slot-0
  // write issued from 6 cycles before it to 20 after it. Every sequence must
  // fetch all three lines ahead or none. A request taken after the B follows
  // the new bits and one taken before the AW the old ones. A write whose AW
  // falls between them loads no hint, so it fetches its own line alone. The
  // B leaves a cycle or two after the PREFETCH write completes, so a hint
  // taken in the last two cycles before the B may start with the new bits.
  task automatic sweep_change(bit write);
    int    both_kinds = 0;
    string outcomes   = "";
    for (int delay = -6; delay <= 20; delay++) begin
      logic [1:0]  old_bits    = model.prefetch;
      logic [1:0]  new_bits    = ~old_bits;
      int          line        = fresh_probe_line();
      int          first       = port_commands.size();
      int          write_index = port_writes.size();
      int          ahead;
      longint      taken;
      longint      config_aw;
      longint      config_b;
      axi_request  change      = config_request(OFFSET_PREFETCH, 64'(new_bits));
      axi_request  request;
      string       what        = $sformatf("%s %0d cycles after the PREFETCH write", write ? "slot-0 write" : "demand miss",
                                           delay);

      if (write) begin
        request = make_write(PROBE_ID, address_of(tile_at(line, 0)), random.tile_with(random.range(1, SPARSE_LIMIT)));
      end else begin
        request = make_read(PROBE_ID, address_of(tile_at(line, 9)));
        port_reads.delete(PROBE_ID);
      end
      if (delay < 0) begin
        issue(request);
        cycles(-delay);
        issue(change);
      end else begin
        issue(change);
        cycles(delay);
        issue(request);
      end
      settle(what);

      ahead = fills_of_block(first, block_of_line(line + 1));
      if (write) begin
        int own = delay < 0 ? write_index : write_index + 1;
        config_aw = port_writes[delay < 0 ? write_index + 1 : write_index].accepted;
        config_b  = port_writes[delay < 0 ? write_index + 1 : write_index].answered;
        taken     = port_writes[own].accepted;
      end else begin
        config_aw = port_writes[write_index].accepted;
        config_b  = port_writes[write_index].answered;
        taken     = port_reads.exists(PROBE_ID) && port_reads[PROBE_ID].size() != 0 ? port_reads[PROBE_ID][$].accepted : -1;
      end
      if (ahead != 0 && ahead != 3) begin
        fail($sformatf("%s: %0d of the three lines ahead fetched, a sequence changed while it ran", what, ahead));
      end else if (taken > config_b && ahead != (new_bits[write] ? 3 : 0)) begin
        fail($sformatf("%s: taken %0d cycles after the B, %0d lines ahead fetched with %s", what, taken - config_b, ahead,
                       bits_text(new_bits)));
      end else if (write && taken >= config_b - 2 && taken <= config_b && ahead != 0 && !new_bits[1]) begin
        fail($sformatf("%s: AW taken %0d cycles before the B, its hint fetched ahead with %s", what, config_b - taken,
                       bits_text(new_bits)));
      end else if (taken < config_aw && ahead != (old_bits[write] ? 3 : 0)) begin
        fail($sformatf("%s: taken %0d cycles before the PREFETCH AW, %0d lines ahead fetched with %s", what,
                       config_aw - taken, ahead, bits_text(old_bits)));
      end else if (write && taken > config_aw && taken < config_b - 2 && ahead != 0) begin
        fail($sformatf("%s: AW taken %0d cycles after the PREFETCH AW and %0d before its B, yet its hint fetched ahead (%s before, %s after)",
                       what, taken - config_aw, config_b - taken, bits_text(old_bits), bits_text(new_bits)));
      end
      both_kinds |= ahead == 3 ? 1 : 2;
      outcomes = {outcomes, $sformatf(" %0d", ahead)};
      if (fills_of_block(first, block_of_line(line)) != 1) begin
        fail($sformatf("%s: line %h fetched %0d times", what, line_of_tile(tile_at(line, 0)),
                       fills_of_block(first, block_of_line(line))));
      end
    end
    note($sformatf("%s sweep, lines ahead from 6 cycles before the PREFETCH write to 20 after:%s",
                   write ? "slot-0 write" : "demand miss", outcomes));
    if (both_kinds != 3) begin
      fail($sformatf("%s sweep: every trial gave the same outcome", write ? "slot-0 write" : "demand miss"));
    end
  endtask

  // Sequential reads of eight lines and writes of eight others, with a read
  // of every fourth written tile and one write whose data is held for 400
  // cycles. PREFETCH takes a new value every 48 tiles.
  task automatic change_streams();
    localparam int READ_LINE  = 1024;
    localparam int WRITE_LINE = 1040;
    logic [1:0]  values [4] = '{2'b00, 2'b10, 2'b01, 2'b11};
    int          changes    = 0;
    int unsigned gate;

    for (int line = READ_LINE; line < READ_LINE + 8; line++) begin
      for (int slot = 0; slot < 32; slot++) begin
        preload(tile_at(line, slot), random.tile_with(random.range(1, SPARSE_LIMIT)));
        pool.push_back(tile_at(line, slot));
        pool.push_back(tile_at(WRITE_LINE + line - READ_LINE, slot));
      end
    end

    for (int index = 0; index < 256; index++) begin
      logic [26:0] written = tile_at(WRITE_LINE + index / 32, index % 32);
      axi_request  request = make_write(8'(8 + index % 8), address_of(written),
                                        random.tile_with(random.range(1, SPARSE_LIMIT)));
      void'(read_of(8'(index % 8), tile_at(READ_LINE + index / 32, index % 32)));
      if (index == 100) begin
        gate = hold_data(request);
      end
      issue(request);
      if (index % 4 == 3) begin
        void'(read_of(8'(16 + index % 8), written));
      end
      if (index % 48 == 20) begin
        issue(config_request(OFFSET_PREFETCH, 64'(values[changes % 4])));
        changes++;
      end
    end
    fork
      begin
        cycles(400);
        release_data(gate);
      end
    join_none
    wait_quiet("streams with PREFETCH changes", 60000);
    note($sformatf("streams: %0d PREFETCH writes, %0d reads held by a write of their tile", changes, model.held_reads));
    if (model.held_reads == 0) begin
      fail("streams: no read was held by a write of its tile");
    end
    read_pool(8);
    wait_quiet("streams, read-back");
    flush(0, "streams, flush");
    check_memory("streams");
  endtask

  // Scattered reads and writes behind a 250-ns controller keep every miss
  // register busy, so that demand misses also find none free. PREFETCH is
  // cleared and set again in the middle.
  task automatic change_full();
    logic [26:0] scattered [$];
    logic [26:0] written   [$];
    u_hbm.latency_ns = 250.0;
    scattered_tiles(scattered, 160);
    for (int index = scattered.size() - 1; index >= 0; index--) begin
      if (scattered[index][26:20] == TILE_BASE[26:20]) begin
        scattered.delete(index);
      end
    end
    foreach (scattered[index]) begin
      if (index % 3 == 2) begin
        void'(write_of(8'(index % 8), scattered[index], random.any_tile()));
        written.push_back(scattered[index]);
      end else begin
        preload(scattered[index], random.tile_with(random.range(1, SPARSE_LIMIT)));
        void'(read_of(8'(16 + index % 8), scattered[index]));
      end
      if (index == 50 || index == 100) begin
        issue(config_request(OFFSET_PREFETCH, index == 50 ? 64'd0 : 64'd3));
      end
    end
    wait_quiet("full miss registers", 100000);
    read_list(written, 8);
    wait_quiet("full miss registers, read-back", 100000);
    u_hbm.latency_ns = 40.0;
    flush(0, "full miss registers, flush");
    check_memory("full miss registers");
  endtask

  task automatic scenario_change();
    for (int write = 0; write < 2; write++) begin
      sweep_change(write);
    end
    write_prefetch(PREFETCH_READ | PREFETCH_WRITE, "sweeps done");
    change_streams();
    change_full();
    check_bits("after the streams", model.prefetch);
  endtask

  // --------------------------------------------------------------------------
  // order: write order against older writes and other configuration writes
  // --------------------------------------------------------------------------

  // An older write whose data is held keeps the PREFETCH write and a flush
  // behind it open. A demand miss meanwhile still fetches ahead, and once
  // the data is released the new bits hold.
  task automatic order_behind(logic [63:0] control, string what);
    int          line    = fresh_probe_line();
    int          held    = fresh_probe_line();
    int          index   = port_writes.size();
    axi_request  older   = make_write(8'd5, address_of(tile_at(held, 9)), random.tile_with(random.range(1, SPARSE_LIMIT)));
    int unsigned gate    = hold_data(older);
    int          first;

    issue(older);
    if (control != '0) begin
      issue(config_request(OFFSET_CONTROL, control));
    end
    issue(config_request(OFFSET_PREFETCH, 64'(PREFETCH_WRITE)));
    wait_accepted(what, index + (control != '0 ? 3 : 2), 400);
    cycles(10);

    first = port_commands.size();
    void'(read_of(8'd6, tile_at(line, 9)));
    wait_reads({what, ", demand miss"}, 2000);
    cycles(150);
    void'(check_ahead({what, ", demand miss while the older write holds its data"}, first, line, 1));
    if (port_writes[port_writes.size() - 1].done) begin
      fail($sformatf("%s: PREFETCH write answered before the older write committed", what));
    end

    release_data(gate);
    wait_quiet(what);
    for (int at = index + 1; at < port_writes.size(); at++) begin
      if (port_writes[at].answered <= port_writes[index].answered) begin
        fail($sformatf("%s: configuration write answered before the older write", what));
      end
    end
    check_bits({what, ", after the B"}, PREFETCH_WRITE);
    write_prefetch(PREFETCH_READ | PREFETCH_WRITE, {what, ", both set again"});
  endtask

  task automatic scenario_order();
    logic [63:0] controls [3] = '{64'd0, 64'd1, 64'd3};
    string       names    [3] = '{"PREFETCH behind a held write", "PREFETCH behind a held write and a flush",
                                  "PREFETCH behind a held write and a flush with invalidate"};

    for (int step = 0; step < 3; step++) begin
      // dirty lines for the flushes to write back
      if (step == 1) begin
        for (int count = 0; count < 16; count++) begin
          void'(write_of(8'(count % 4), tile_at(fresh_probe_line(), 9), random.tile_with(random.range(1, SPARSE_LIMIT))));
        end
        settle("dirty lines");
      end
      order_behind(controls[step], names[step]);
    end

    // Back to back with CONTROL and STATE_BASE, the last value holds. The
    // table moves after a flush with invalidate and no tile traffic.
    for (int step = 0; step < 2; step++) begin
      if (step == 0) begin
        issue(config_request(OFFSET_CONTROL, 64'd3));
        issue(config_request(OFFSET_PREFETCH, 64'd0));
        issue(config_request(OFFSET_CONTROL, 64'd1));
        issue(config_request(OFFSET_PREFETCH, 64'(PREFETCH_READ)));
        issue(config_request(OFFSET_BASE, 64'(MOVED_BASE)));
        issue(config_request(OFFSET_PREFETCH, 64'(PREFETCH_WRITE)));
        wait_quiet("configuration writes back to back");
        if (model.state_base != MOVED_BASE) begin
          fail("configuration writes back to back: STATE_BASE not moved");
        end
      end else begin
        flush(1, "flush before the base returns");
        set_base('0);
      end
      check_bits(step == 0 ? "configuration writes back to back, moved base" : "base back at 0", PREFETCH_WRITE);
    end
  endtask

  // --------------------------------------------------------------------------
  // illegal: bad bursts to 0x100 and undefined offsets
  // --------------------------------------------------------------------------

  function automatic axi_request bad_config(logic [11:0] offset, logic [63:0] value, int variant);
    axi_request request = config_request(offset, value);
    case (variant)
      0: request.length = 8'd0;
      1: request.length = 8'd2;
      2: request.length = 8'd3;
      3: request.size = 3'd5;
      4: request.burst = 2'b00;
      5: request.burst = 2'b10;
      6: request.strobe[0][random.below(64)] = 1'b0;
      7: request.strobe[1][random.below(64)] = 1'b0;
      default: ;
    endcase
    fit_beats(request);
    return request;
  endfunction

  // Bad bursts that would clear the bits, legal writes of zero to
  // undefined offsets, then both kinds with values that would set them
  task automatic scenario_illegal();
    logic [11:0] undefined [8] = '{12'h008, 12'h088, 12'h108, 12'h140, 12'h180, 12'h200, 12'h900, 12'hF80};
    string       names     [3] = '{"bad bursts to PREFETCH", "writes to undefined offsets",
                                   "bad bursts and undefined offsets with the bits clear"};

    for (int phase = 0; phase < 3; phase++) begin
      logic [63:0] value    = phase == 2 ? 64'd3 : 64'd0;
      logic [1:0]  expected = phase == 2 ? 2'b00 : PREFETCH_READ | PREFETCH_WRITE;
      int          index;
      if (phase == 2) begin
        write_prefetch(64'd0, "both clear");
      end
      index = port_writes.size();
      if (phase != 1) begin
        for (int variant = 0; variant < 8; variant++) begin
          issue(bad_config(OFFSET_PREFETCH, value, variant));
        end
      end
      if (phase != 0) begin
        foreach (undefined[at]) begin
          issue(config_request(undefined[at], value));
        end
      end else begin
        void'(read_of(8'd7, WINDOW_BASE[33:7] + 27'(OFFSET_PREFETCH >> 7)));
      end
      wait_quiet(names[phase]);
      for (int at = index; at < port_writes.size(); at++) begin
        check_response(names[phase], at, RESP_SLVERR);
      end
      check_bits({"after ", names[phase]}, expected);
    end
  endtask

  // --------------------------------------------------------------------------
  // reset: core reset sets both bits, memory-side reset keeps them
  // --------------------------------------------------------------------------


  // An open PREFETCH write waits behind an older write whose data is held,
  // and its own data is held as well, across the reset.
  task automatic scenario_reset();
    bit          core  [5] = '{0, 1, 0, 1, 1};
    bit          open  [5] = '{0, 0, 1, 1, 0};
    bit          write [5] = '{1, 0, 0, 0, 1};
    logic [1:0]  value [5] = '{2'b00, 2'b00, PREFETCH_WRITE, 2'b00, PREFETCH_READ};
    logic [1:0]  kept  [5] = '{2'b00, 2'b11, PREFETCH_WRITE, 2'b11, 2'b11};
    string       names [5] = '{"memory-side reset", "core reset", "PREFETCH write open at a memory-side reset",
                               "PREFETCH write open at a core reset", "both resets"};

    for (int step = 0; step < 5; step++) begin
      bit          mc    = !core[step] || step == 4;
      int          index = port_writes.size();
      int unsigned older_gate;
      int unsigned change_gate;
      if (write[step]) begin
        write_prefetch(64'(value[step]), names[step]);
      end
      if (open[step]) begin
        axi_request older  = make_write(8'd5, address_of(tile_at(fresh_probe_line(), 9)),
                                        random.tile_with(random.range(1, SPARSE_LIMIT)));
        axi_request change = config_request(OFFSET_PREFETCH, 64'(value[step]));
        older_gate  = hold_data(older);
        change_gate = hold_data(change);
        issue(older);
        issue(change);
        wait_accepted(names[step], index + 2, 400);
        cycles(20);
      end
      assert_resets(core[step], mc);
      release_resets(core[step], mc);
      if (open[step]) begin
        release_data(older_gate);
        release_data(change_gate);
        wait_quiet(names[step]);
        if (!core[step]) begin
          check_response({names[step], ", PREFETCH write"}, index + 1, RESP_OKAY);
        end
      end
      check_bits(names[step], kept[step]);
    end
    hint_across_reset("hint after a core reset");
  endtask

  // A core reset clears the metadata cache and its hint register, so a hint
  // of slot 9 after the reset probes its own line alone, although the last
  // hint before it was of slot 0 of the same line.
  task automatic hint_across_reset(string what);
    int line = fresh_probe_line();
    int first;

    first = port_commands.size();
    void'(write_of(8'd2, tile_at(line, 0), random.tile_with(random.range(1, SPARSE_LIMIT))));
    settle({what, ", slot-0 write"});
    void'(check_ahead({what, ", slot-0 hint before the reset"}, first, line, model.prefetch[1]));

    assert_resets(1, 0);
    release_resets(1, 0);
    first = port_commands.size();
    void'(write_of(8'd3, tile_at(line, 9), random.tile_with(random.range(1, SPARSE_LIMIT))));
    settle({what, ", slot-9 write"});
    void'(check_ahead({what, ", slot-9 hint of the same line after the reset"}, first, line, 0));
  endtask

  // The scenarios run in this order, each later one from both resets, and
  // +scenario=NAME runs one alone.
  task automatic test_prefetch();
    string scenarios [5] = '{"bits", "change", "order", "illegal", "reset"};
    string only = "";
    void'($value$plusargs("scenario=%s", only));
    foreach (scenarios[index]) begin
      if (only != "" && only != scenarios[index]) begin
        continue;
      end
      if (index != 0 && only == "") begin
        start_over();
      end
      test_name = {"prefetch/", scenarios[index]};
      case (scenarios[index])
        "bits":    scenario_bits();
        "change":  scenario_change();
        "order":   scenario_order();
        "illegal": scenario_illegal();
        default:   scenario_reset();
      endcase
      wait_quiet({scenarios[index], " end"});
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  // Mutants left by the sign-off draws that no run catches
  //
  // The compressor's slot write enable with pack_active_q stuck at 1 loads
  // the slots of a tile's last chunk once more while idle, one edge after
  // the result register has taken the packed values. The next tile writes
  // every slot below its count before its result is taken, and slot_keep_q
  // masks the rest, so no stored form changes.
  //
  // The intake's load_low without ~burst_head_bad also loads beat 0 of an
  // illegal burst into the low half of the token. That token carries
  // wt_error, so the tracker hands its data neither to an engine nor to the
  // configuration registers. The beat moves only once the previous token is
  // taken, and a legal burst loads both halves again.
  //
  // The intake's skid_final sum with beat_index[4] stuck at 0 can only miss
  // the last beat of a burst of 18 beats or more, which is illegal, so its
  // data-held pulse comes once that beat is in the main register. An illegal
  // burst arms no tracker entry, and the next burst's pulse can only follow
  // its pop. The write-path draw proved this mutant equivalent.
  //
  // With merge_waited never set, a merge operation waits for the first cycle
  // without a lookup. Lookups are demanded in consecutive cycles only for a
  // few cycles at a time, because the read queue holds four reads and R
  // takes two beats for each (a stream of zero-tile reads of one ID was taken
  // about every 2.7 cycles in the simulator). The merge operation is
  // therefore late by a few cycles, which no bound of the interface covers.
  //
  // With probe_ready ignoring alloc_block, one probe lookup can be granted
  // in the first cycle of a flush or invalidate drain, before probe_left is
  // cleared. Its result allocates nothing and ends no hint sequence, so it
  // only moves a background write-back of the merge register by one cycle.
  //
  // With the tracker's aw_ready ignoring aw_pause and order_full, a write
  // already in the intake's AW register can take its entry during an R2-1
  // pause. The held read then also waits for that write and returns its
  // data, which AXI allows for a read accepted before the write, and the
  // intake still holds AXI AW off. The intake's aw_full stops AW one write
  // early, so the order queue is never full when that write is popped.
  //
  // With the hold value of merge_changed stuck at 1, the merge register is
  // written back in every free slot and before every merge read. Before the
  // first merge read after a reset it writes a set whose valid bits are all
  // clear, and later its contents equal the macros' words, so only the cycle
  // of merge reads moves. The simulator gave 47.31 B a cycle for the sequential write
  // stream (47.92 without the mutant), above the 45 of the specification.
  //
  // The prefetch draw leaves two mutants of stage_entry, which give the
  // waiting-fill flag of a missed lookup to another read-queue entry (bit 0
  // stuck at 0, or bit 1 stuck at 1). An entry whose flag is clear is looked
  // up again after every installation, so the entry that loses the flag only
  // takes extra lookups. The entry that gains it waits for its own line, and
  // hangs only if it missed with no free miss register. The change scenario
  // keeps every miss register busy behind a 250-ns controller, and neither
  // mutant failed it, nor runs at 600 ns with more writes.

  // A run can name several tests, separated by commas. Each later test
  // starts from both resets, a new model and the settings of a fresh run.
  task automatic start_over();
    assert_resets(1, 1);
    release_resets(1, 1);
    model        = new();
    u_axi.model  = model;
    random       = new(longint'(seed) * 7919 + 17);
    u_axi.random = new(longint'(seed) * 104729 + 3);
    u_hbm.random = new(longint'(seed) * 15485863 + 5);
    pool.delete();

    u_hbm.latency_ns          = 40.0;
    u_hbm.cmd_ready_percent   = 100;
    u_hbm.wdata_ready_percent = 100;
    u_hbm.ready_after_valid   = 0;
    u_axi.ar_gap_percent      = 0;
    u_axi.aw_gap_percent      = 0;
    u_axi.w_gap_percent       = 0;
    u_axi.rready_percent      = 100;
    u_axi.bready_percent      = 100;
    u_axi.rready_hold         = 0;
    cycles(100);
  endtask

  initial begin
    static real watchdog_us = 150.0;
    string      names [$];
    int         from = 0;

    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    for (int at = 0; at <= test.len(); at++) begin
      if (at == test.len() || test[at] == ",") begin
        names.push_back(test.substr(from, at - 1));
        from = at + 1;
      end
    end
    test_name = names[0];
    random = new(longint'(seed) * 7919 + 17);
    u_axi.random = new(longint'(seed) * 104729 + 3);
    u_hbm.random = new(longint'(seed) * 15485863 + 5);
    u_axi.model  = model;

    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: run not finished after %0.1f us%s", watchdog_us, memory_side_text()));
        finish_run();
      end
    join_none

    // Both resets fall before the first edge, as an event, so that their
    // asynchronous clear acts on whatever state the design starts in.
    #0.05;
    rst_core_n   = 1'b0;
    rst_mc_n     = 1'b0;
    core_started = 1;
    mc_started   = 1;
    model.core_reset();
    model.mc_reset_begin();
    release_resets(1, 1);
    cycles(100);

    foreach (names[index]) begin
      if (index != 0) begin
        start_over();
      end
      // Each test runs in a process of its own, which keeps the functions
      // that Verilator writes for the initial block small enough to compile
      // in minutes.
      test_name = names[index];
      case (names[index])
        "smoke":        fork test_smoke(); join
        "workload":     fork test_workload(); join
        "write_rate":   fork test_write_rate(); join
        "mixed":        fork test_mixed(); join
        "latency":      fork test_latency(); join
        "ordering":     fork test_ordering(); join
        "backpressure": fork test_backpressure(); join
        "errors":       fork test_errors(); join
        "flush":        fork test_flush(); join
        "reset_core":   fork test_reset_core(); join
        "reset_mc":     fork test_reset_mc(); join
        "reset_both":   fork test_reset_both(); join
        "random":       fork test_random(); join
        "config_order": fork test_config_order(); join
        "lost_writes":  fork test_lost_writes(); join
        "reset_fill":   fork test_reset_fill(); join
        "armed_reads":  fork test_armed_reads(); join
        "same_edge":    fork test_same_edge(); join
        "neighbour_update": fork test_neighbour_update(); join
        "victim_hint":  fork test_victim_hint(); join
        "error_retire": fork test_error_retire(); join
        "early_data":   fork test_early_data(); join
        "mixed_stream": fork test_mixed_stream(); join
        "quiet_writes": fork test_quiet_writes(); join
        "random_read":  fork test_random_read(); join
        "prefetch":     fork test_prefetch(); join
        "random_writes": fork test_random_writes(); join
        "update_slots": fork test_update_slots(); join
        default:        fail($sformatf("unknown test %s", names[index]));
      endcase

      wait_quiet("end of test");
      note($sformatf("%0d reads and %0d writes checked, %0d R beats; controller took %0d reads and %0d writes, dropped %0d returns in resets",
                     model.reads_completed, model.writes_completed, model.beats_seen, u_hbm.reads_taken, u_hbm.writes_done,
                     u_hbm.dropped));
    end
    finish_run();
  end

endmodule
