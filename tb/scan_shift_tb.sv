// ----------------------------------------------------------------------------
// scan_shift_tb.sv : shift simulation through every scan chain
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CORE_CHAINS  = 8;
  localparam int MC_CHAINS    = 2;
  localparam int CHAINS       = CORE_CHAINS + MC_CHAINS;
  localparam int MAX_CYCLES   = 16384;
  localparam int MARGIN       = 256;
  localparam int RESET_CYCLES = 4;

  // Chains 0 to 7 are the core chains, 8 and 9 the memory-side chains.
  int   expected_length [CHAINS];
  bit   expected_invert [CHAINS];
  int   cycles          [CHAINS];
  logic stream          [CHAINS][MAX_CYCLES];
  logic observed        [CHAINS][MAX_CYCLES];
  int   failures;

  // =========================================================================
  // Block and its ports
  // =========================================================================

  logic                   clk_core;
  logic                   clk_mc;
  logic                   rst_core_n;
  logic                   rst_mc_n;
  logic                   scan_en;
  logic [CORE_CHAINS-1:0] scan_in_core;
  logic [CORE_CHAINS-1:0] scan_out_core;
  logic [MC_CHAINS-1:0]   scan_in_mc;
  logic [MC_CHAINS-1:0]   scan_out_mc;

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

  karst_scr u_dut (.*);

  // =========================================================================
  // Shift clocks
  // =========================================================================

  // Both pins carry the 100-MHz shift clock. The memory-side clock is offset
  // by 3 ns because the two trees are not balanced against each other.
  initial begin
    clk_core = 1'b0;
    forever #5.0 clk_core = ~clk_core;
  end

  initial begin
    clk_mc = 1'b0;
    #3.0;
    forever #5.0 clk_mc = ~clk_mc;
  end

  // =========================================================================
  // Expected chains
  // =========================================================================

  function automatic string chain_name(int chain);
    return chain < CORE_CHAINS ? $sformatf("core%0d", chain) : $sformatf("mc%0d", chain - CORE_CHAINS);
  endfunction

  task automatic read_expected();
    int value;
    int longest_core;
    int longest_mc;
    longest_core = 0;
    longest_mc = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs({"length_", chain_name(chain), "=%d"}, expected_length[chain])) begin
        $fatal(1, "no expected length for chain %s", chain_name(chain));
      end
      if (!$value$plusargs({"invert_", chain_name(chain), "=%d"}, value)) begin
        $fatal(1, "no expected inversion for chain %s", chain_name(chain));
      end
      expected_invert[chain] = value[0];
      if (chain < CORE_CHAINS && expected_length[chain] > longest_core) longest_core = expected_length[chain];
      if (chain >= CORE_CHAINS && expected_length[chain] > longest_mc) longest_mc = expected_length[chain];
    end
    if (longest_core + MARGIN > MAX_CYCLES || longest_mc + MARGIN > MAX_CYCLES) begin
      $fatal(1, "chains longer than the testbench can shift");
    end

    // Every chain of a domain is shifted for the longest one plus the margin.
    for (int chain = 0; chain < CHAINS; chain++) begin
      cycles[chain] = (chain < CORE_CHAINS ? longest_core : longest_mc) + MARGIN;
    end
  endtask

  // =========================================================================
  // Streams
  // =========================================================================

  // A 32-bit xorshift stream for each chain, seeded by the chain number
  task automatic make_streams();
    bit [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9e37_79b9 ^ (32'h0101_0101 * (chain + 1));
      for (int cycle = 0; cycle < MAX_CYCLES; cycle++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        stream[chain][cycle] = state[0];
        observed[chain][cycle] = 1'bx;
      end
    end
  endtask

  // The scan input is driven and the output sampled on the falling edge, so
  // the output sampled before rising edge k holds what was driven before
  // edge k minus the chain length.
  task automatic shift_core();
    for (int cycle = 0; cycle < cycles[0]; cycle++) begin
      @(negedge clk_core);
      for (int chain = 0; chain < CORE_CHAINS; chain++) begin
        observed[chain][cycle] = scan_out_core[chain];
        scan_in_core[chain] = stream[chain][cycle];
      end
    end
  endtask

  task automatic shift_mc();
    for (int cycle = 0; cycle < cycles[CORE_CHAINS]; cycle++) begin
      @(negedge clk_mc);
      for (int chain = 0; chain < MC_CHAINS; chain++) begin
        observed[CORE_CHAINS + chain][cycle] = scan_out_mc[chain];
        scan_in_mc[chain] = stream[CORE_CHAINS + chain][cycle];
      end
    end
  endtask

  // =========================================================================
  // Measurement
  // =========================================================================

  // The shortest delay at which the whole remaining output equals the
  // stream, in either polarity, over at least half the margin
  task automatic measure(input int chain, output int length, output bit invert);
    bit agrees;
    length = -1;
    invert = 1'b0;
    for (int delay = 1; delay <= cycles[chain] - MARGIN / 2 && length < 0; delay++) begin
      for (int polarity = 0; polarity < 2 && length < 0; polarity++) begin
        agrees = 1'b1;
        for (int cycle = delay; cycle < cycles[chain] && agrees; cycle++) begin
          if (observed[chain][cycle] !== (stream[chain][cycle - delay] ^ polarity[0])) begin
            agrees = 1'b0;
          end
        end
        if (agrees) begin
          length = delay;
          invert = polarity[0];
        end
      end
    end
  endtask

  function automatic int unknown_bits(int chain);
    int count;
    count = 0;
    for (int cycle = expected_length[chain]; cycle < cycles[chain]; cycle++) begin
      if ($isunknown(observed[chain][cycle])) count++;
    end
    return count;
  endfunction

  // =========================================================================
  // Sequence
  // =========================================================================

  initial begin
    int length;
    bit invert;

    read_expected();
    make_streams();
    failures = 0;

    // functional inputs idle
    {axi_awvalid, axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst} = '0;
    {axi_wvalid, axi_wdata, axi_wstrb, axi_wlast} = '0;
    {axi_bready, axi_arvalid, axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst, axi_rready} = '0;
    {mc_cmd_ready, mc_wdata_ready, mc_rdata_valid, mc_rdata_data, mc_rdata_last} = '0;
    scan_in_core = '0;
    scan_in_mc = '0;

    // Both resets are held for their minimum length with both clocks
    // running, and released with scan_en high from the start.
    scan_en = 1'b1;
    rst_core_n = 1'b0;
    rst_mc_n = 1'b0;
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk_core);
        @(negedge clk_core);
        rst_core_n = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge clk_mc);
        @(negedge clk_mc);
        rst_mc_n = 1'b1;
      end
    join
    repeat (4) @(posedge clk_core);

    fork
      shift_core();
      shift_mc();
    join

    // results
    $display("%6s %8s %8s %9s %9s %8s %7s", "chain", "expected", "measured", "inverted", "expected", "unknown", "result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      measure(chain, length, invert);
      if (length == expected_length[chain] && invert == expected_invert[chain]) begin
        $display("%6s %8d %8d %9s %9s %8d %7s", chain_name(chain), expected_length[chain], length,
                 invert ? "yes" : "no", expected_invert[chain] ? "yes" : "no", unknown_bits(chain), "pass");
      end else begin
        failures++;
        $display("%6s %8d %8s %9s %9s %8d %7s", chain_name(chain), expected_length[chain],
                 length < 0 ? "none" : $sformatf("%0d", length), length < 0 ? "-" : (invert ? "yes" : "no"),
                 expected_invert[chain] ? "yes" : "no", unknown_bits(chain), "FAIL");
      end
    end

    if (failures == 0) begin
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    end else begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
