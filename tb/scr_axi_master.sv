// ----------------------------------------------------------------------------
// scr_axi_master.sv : AXI4 master driver and response monitor
// ----------------------------------------------------------------------------

module scr_axi_master (
  input  logic         clk,
  input  logic         rst_n,

  output logic         awvalid,
  input  logic         awready,
  output logic [7:0]   awid,
  output logic [33:0]  awaddr,
  output logic [7:0]   awlen,
  output logic [2:0]   awsize,
  output logic [1:0]   awburst,

  output logic         wvalid,
  input  logic         wready,
  output logic [511:0] wdata,
  output logic [63:0]  wstrb,
  output logic         wlast,

  input  logic         bvalid,
  output logic         bready,
  input  logic [7:0]   bid,
  input  logic [1:0]   bresp,

  output logic         arvalid,
  input  logic         arready,
  output logic [7:0]   arid,
  output logic [33:0]  araddr,
  output logic [7:0]   arlen,
  output logic [2:0]   arsize,
  output logic [1:0]   arburst,

  input  logic         rvalid,
  output logic         rready,
  input  logic [7:0]   rid,
  input  logic [511:0] rdata,
  input  logic [1:0]   rresp,
  input  logic         rlast
);

  timeunit 1ns;
  timeprecision 1ps;

  import scr_tb_pkg::*;
  import scr_ref_pkg::*;

  // --------------------------------------------------------------------------
  // Settings, changed by the tests
  // --------------------------------------------------------------------------

  int unsigned  ar_gap_percent = 0;
  int unsigned  aw_gap_percent = 0;
  int unsigned  w_gap_percent  = 0;
  int unsigned  rready_percent = 100;
  int unsigned  bready_percent = 100;
  bit           rready_hold    = 0;
  bit           record_w       = 0;
  int unsigned  read_limit     = 128;
  scr_random    random         = new(2);
  scr_ref_model model          = null;

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  axi_request  ar_queue [$];
  axi_request  aw_queue [$];
  axi_request  w_queue  [$];
  int unsigned w_beat        = 0;
  longint      w_cycles [$];
  longint      aw_cycles [$];
  longint      cycle         = 0;
  longint      ar_handshakes = 0;
  longint      aw_handshakes = 0;
  bit          enabled       = 0;

  function automatic void push(axi_request request);
    if (request.write) begin
      aw_queue.push_back(request);
      w_queue.push_back(request);
    end else begin
      ar_queue.push_back(request);
    end
  endfunction

  function automatic bit busy();
    return ar_queue.size() != 0 || aw_queue.size() != 0 || w_queue.size() != 0;
  endfunction

  // requests in flight are lost with the core reset
  function automatic void clear();
    ar_queue.delete();
    aw_queue.delete();
    w_queue.delete();
    w_beat = 0;
  endfunction

  function automatic bit w_allowed(axi_request request);
    if (request.hold_for_read < 0) begin
      return 1;
    end
    return model.read_complete(request.hold_for_read);
  endfunction

  // --------------------------------------------------------------------------
  // Channels
  // --------------------------------------------------------------------------

  initial begin
    awvalid = 1'b0;
    wvalid  = 1'b0;
    arvalid = 1'b0;
    bready  = 1'b0;
    rready  = 1'b0;
    awid    = '0;
    awaddr  = '0;
    awlen   = '0;
    awsize  = '0;
    awburst = '0;
    wdata   = '0;
    wstrb   = '0;
    wlast   = 1'b0;
    arid    = '0;
    araddr  = '0;
    arlen   = '0;
    arsize  = '0;
    arburst = '0;
  end

  // Valid is dropped at once when the reset is asserted and raised again
  // only at an edge with the reset released.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enabled = 1;
      awvalid <= 1'b0;
      wvalid  <= 1'b0;
      arvalid <= 1'b0;
      bready  <= 1'b0;
      rready  <= 1'b0;
    end else if (enabled) begin
      bit aw_busy;
      bit w_busy;
      bit ar_busy;
      cycle++;

      // Requests are taken before responses, so a read taken in the cycle
      // of a B does not count as issued after that B.
      aw_busy = awvalid && !awready;
      w_busy  = wvalid && !wready;
      ar_busy = arvalid && !arready;
      if (awvalid && awready) begin
        model.write_accepted(aw_queue.pop_front(), cycle);
        aw_handshakes++;
        if (record_w) begin
          aw_cycles.push_back(cycle);
        end
      end
      if (wvalid && wready) begin
        if (record_w) begin
          w_cycles.push_back(cycle);
        end
        w_beat++;
        if (w_beat == w_queue[0].beats()) begin
          model.write_data_sent(w_queue.pop_front(), cycle);
          w_beat = 0;
        end
      end
      if (arvalid && arready) begin
        model.read_accepted(ar_queue.pop_front(), cycle);
        ar_handshakes++;
      end
      if (rvalid && rready) begin
        model.read_beat(rid, rdata, rresp, rlast, cycle);
      end
      if (bvalid && bready) begin
        model.write_response(bid, bresp);
      end

      // write address
      if (!aw_busy) begin
        if (aw_queue.size() != 0 && !random.chance(aw_gap_percent)) begin
          awvalid <= 1'b1;
          awid    <= aw_queue[0].id;
          awaddr  <= aw_queue[0].address;
          awlen   <= aw_queue[0].length;
          awsize  <= aw_queue[0].size;
          awburst <= aw_queue[0].burst;
        end else begin
          awvalid <= 1'b0;
        end
      end

      // write data, in AW order
      if (!w_busy) begin
        if (w_queue.size() != 0 && w_allowed(w_queue[0]) && !random.chance(w_gap_percent)) begin
          wvalid <= 1'b1;
          wdata  <= w_queue[0].data[w_beat];
          wstrb  <= w_queue[0].strobe[w_beat];
          wlast  <= w_beat == w_queue[0].beats() - 1;
        end else begin
          wvalid <= 1'b0;
        end
      end

      // read address
      if (!ar_busy) begin
        if (ar_queue.size() != 0 && model.read_count < read_limit && !random.chance(ar_gap_percent)) begin
          arvalid <= 1'b1;
          arid    <= ar_queue[0].id;
          araddr  <= ar_queue[0].address;
          arlen   <= ar_queue[0].length;
          arsize  <= ar_queue[0].size;
          arburst <= ar_queue[0].burst;
        end else begin
          arvalid <= 1'b0;
        end
      end

      // response readiness
      rready <= !rready_hold && random.chance(rready_percent);
      bready <= random.chance(bready_percent);
    end
  end

endmodule
