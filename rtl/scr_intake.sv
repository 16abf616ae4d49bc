// ----------------------------------------------------------------------------
// scr_intake.sv : AXI4 request intake and write-beat assembly
// ----------------------------------------------------------------------------

module scr_intake (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // AXI4 write address
  input  logic          axi_awvalid,
  output logic          axi_awready,
  input  logic [7:0]    axi_awid,
  input  logic [33:0]   axi_awaddr,
  input  logic [7:0]    axi_awlen,
  input  logic [2:0]    axi_awsize,
  input  logic [1:0]    axi_awburst,

  // AXI4 write data
  input  logic          axi_wvalid,
  output logic          axi_wready,
  input  logic [511:0]  axi_wdata,
  input  logic [63:0]   axi_wstrb,
  input  logic          axi_wlast,

  // AXI4 read address
  input  logic          axi_arvalid,
  output logic          axi_arready,
  input  logic [7:0]    axi_arid,
  input  logic [33:0]   axi_araddr,
  input  logic [7:0]    axi_arlen,
  input  logic [2:0]    axi_arsize,
  input  logic [1:0]    axi_arburst,

  // hold-off
  input  logic          link_run,
  input  logic          aw_pause,

  // reads to the metadata cache
  output logic          rd_valid,
  input  logic          rd_ready,
  output logic [7:0]    rd_id,
  output logic [26:0]   rd_tile,
  output logic          rd_error,
  output logic [7:0]    rd_len,

  // writes to the ordering tracker
  output logic          aw_valid,
  input  logic          aw_ready,
  input  logic          aw_full,
  output logic [7:0]    aw_id,
  output logic [26:0]   aw_tile,
  output logic [1:0]    aw_kind,
  output logic [8:0]    aw_offset,

  // write tokens
  output logic          wt_valid,
  input  logic          wt_ready,
  output logic [1023:0] wt_data,
  output logic          wt_error,
  output logic          wt_held,
  output logic          wt_held_error
);

  localparam logic [7:0] LEN_TWO_BEATS = 8'd1;
  localparam logic [2:0] SIZE_64_BYTES = 3'd6;
  localparam logic [1:0] BURST_INCR    = 2'b01;

  localparam logic [1:0] KIND_NORMAL = 2'd0;
  localparam logic [1:0] KIND_ERROR  = 2'd1;
  localparam logic [1:0] KIND_CONFIG = 2'd2;

  localparam int BURST_DEPTH = 4;

  function automatic logic burst_bad(
    input logic [7:0] len,
    input logic [2:0] size,
    input logic [1:0] burst,
    input logic [6:0] offset
  );
    burst_bad = (len != LEN_TWO_BEATS) | (size != SIZE_64_BYTES) | (burst != BURST_INCR) | (|offset);
  endfunction

  // --------------------------------------------------------------------------
  // Read address
  // --------------------------------------------------------------------------

  // The AR pin register drives rd_* directly, so that the lookup starts in
  // the cycle after the handshake. A skid register takes the one request
  // that can arrive while the pin register waits, because arready is
  // registered. Both capture the pins whenever they may, and only the valid
  // bits look at arvalid, to keep the input paths short.

  logic        arready_q;
  logic        ar_take;
  logic        ar_pop;

  logic        ar_main_valid;
  logic [7:0]  ar_main_id;
  logic [33:0] ar_main_addr;
  logic [7:0]  ar_main_len;
  logic [2:0]  ar_main_size;
  logic [1:0]  ar_main_burst;

  logic        ar_skid_valid;
  logic [7:0]  ar_skid_id;
  logic [33:0] ar_skid_addr;
  logic [7:0]  ar_skid_len;
  logic [2:0]  ar_skid_size;
  logic [1:0]  ar_skid_burst;

  logic        ar_main_from_skid;
  logic        ar_main_from_pins;
  logic        ar_skid_load;
  logic        ar_main_valid_next;
  logic        ar_skid_valid_next;

  assign axi_arready = arready_q & rst_n;

  assign ar_take = axi_arvalid & arready_q;
  assign ar_pop  = ar_main_valid & rd_ready;

  assign ar_main_from_skid = ar_skid_valid & ar_pop;
  assign ar_main_from_pins = ~ar_skid_valid & (~ar_main_valid | ar_pop);
  assign ar_skid_load      = ~ar_skid_valid;

  assign ar_main_valid_next = ar_main_from_skid | (ar_main_from_pins & ar_take) | (ar_main_valid & ~ar_pop);
  assign ar_skid_valid_next = (ar_take & ar_main_valid & ~ar_pop) | (ar_skid_valid & ~ar_pop);

  // handshake state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arready_q     <= 1'b0;
      ar_main_valid <= 1'b0;
      ar_skid_valid <= 1'b0;
    end else begin
      arready_q     <= link_run & ~ar_skid_valid_next;
      ar_main_valid <= ar_main_valid_next;
      ar_skid_valid <= ar_skid_valid_next;
    end
  end

  // pin register
  always_ff @(posedge clk) begin
    if (ar_main_from_skid) begin
      ar_main_id    <= ar_skid_id;
      ar_main_addr  <= ar_skid_addr;
      ar_main_len   <= ar_skid_len;
      ar_main_size  <= ar_skid_size;
      ar_main_burst <= ar_skid_burst;
    end else if (ar_main_from_pins) begin
      ar_main_id    <= axi_arid;
      ar_main_addr  <= axi_araddr;
      ar_main_len   <= axi_arlen;
      ar_main_size  <= axi_arsize;
      ar_main_burst <= axi_arburst;
    end
  end

  // skid register
  always_ff @(posedge clk) begin
    if (ar_skid_load) begin
      ar_skid_id    <= axi_arid;
      ar_skid_addr  <= axi_araddr;
      ar_skid_len   <= axi_arlen;
      ar_skid_size  <= axi_arsize;
      ar_skid_burst <= axi_arburst;
    end
  end

  // read request decode
  assign rd_valid = ar_main_valid;
  assign rd_id    = ar_main_id;
  assign rd_tile  = ar_main_addr[33:7];
  assign rd_len   = ar_main_len;
  assign rd_error = burst_bad(ar_main_len, ar_main_size, ar_main_burst, ar_main_addr[6:0]) | (&ar_main_addr[33:12]);

  // --------------------------------------------------------------------------
  // Write address
  // --------------------------------------------------------------------------

  logic        awready_q;
  logic        aw_take;
  logic        aw_pop;
  logic        aw_held;
  logic        aw_held_next;

  logic [7:0]  aw_pin_id;
  logic [33:0] aw_pin_addr;
  logic [7:0]  aw_pin_len;
  logic [2:0]  aw_pin_size;
  logic [1:0]  aw_pin_burst;
  logic [1:0]  aw_pin_kind;

  // burst FIFO, declared here for the hold-off
  logic [2:0]  burst_count;
  logic [2:0]  burst_count_next;
  logic        burst_push;
  logic        burst_pop;

  assign axi_awready = awready_q & rst_n;

  assign aw_take      = axi_awvalid & awready_q;
  assign aw_pop       = aw_held & aw_ready;
  assign aw_held_next = aw_take | (aw_held & ~aw_pop);

  // handshake state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      awready_q <= 1'b0;
      aw_held   <= 1'b0;
    end else begin
      awready_q <= link_run & ~aw_pause & ~aw_full & ~aw_held_next & (burst_count_next != 3'(BURST_DEPTH));
      aw_held   <= aw_held_next;
    end
  end

  // pin register, loaded whenever empty
  always_ff @(posedge clk) begin
    if (!aw_held) begin
      aw_pin_id    <= axi_awid;
      aw_pin_addr  <= axi_awaddr;
      aw_pin_len   <= axi_awlen;
      aw_pin_size  <= axi_awsize;
      aw_pin_burst <= axi_awburst;
    end
  end

  // write request decode
  always_comb begin
    if (burst_bad(aw_pin_len, aw_pin_size, aw_pin_burst, aw_pin_addr[6:0])) begin
      aw_pin_kind = KIND_ERROR;
    end else if (&aw_pin_addr[33:12]) begin
      aw_pin_kind = KIND_CONFIG;
    end else begin
      aw_pin_kind = KIND_NORMAL;
    end
  end

  assign aw_valid  = aw_held;
  assign aw_id     = aw_pin_id;
  assign aw_tile   = aw_pin_addr[33:7];
  assign aw_offset = aw_pin_addr[11:3];
  assign aw_kind   = aw_pin_kind;

  // --------------------------------------------------------------------------
  // Burst FIFO
  // --------------------------------------------------------------------------

  // One entry per accepted AW, written from the pins at the handshake so that
  // W can start at once, and read by the W assembly. The legality is decoded
  // at the head. The beat count is awlen + 1 whatever wlast says.

  logic [7:0] burst_len    [BURST_DEPTH];
  logic [2:0] burst_size   [BURST_DEPTH];
  logic [1:0] burst_type   [BURST_DEPTH];
  logic [6:0] burst_offset [BURST_DEPTH];
  logic [1:0] burst_write_ptr;
  logic [1:0] burst_read_ptr;
  logic       burst_valid;
  logic [7:0] burst_head_len;
  logic       burst_head_bad;

  assign burst_push       = aw_take;
  assign burst_count_next = burst_count + 3'(burst_push) - 3'(burst_pop);

  assign burst_valid    = burst_count != 3'd0;
  assign burst_head_len = burst_len[burst_read_ptr];
  assign burst_head_bad = burst_bad(burst_len[burst_read_ptr], burst_size[burst_read_ptr], burst_type[burst_read_ptr],
                                    burst_offset[burst_read_ptr]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_count     <= 3'd0;
      burst_write_ptr <= 2'd0;
      burst_read_ptr  <= 2'd0;
    end else begin
      burst_count <= burst_count_next;
      if (burst_push) begin
        burst_write_ptr <= burst_write_ptr + 2'd1;
      end
      if (burst_pop) begin
        burst_read_ptr <= burst_read_ptr + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (burst_push) begin
      burst_len[burst_write_ptr]    <= axi_awlen;
      burst_size[burst_write_ptr]   <= axi_awsize;
      burst_type[burst_write_ptr]   <= axi_awburst;
      burst_offset[burst_write_ptr] <= axi_awaddr[6:0];
    end
  end

  // --------------------------------------------------------------------------
  // Write data
  // --------------------------------------------------------------------------

  logic         wready_q;
  logic         w_take;
  logic         w_held;
  logic         w_held_next;
  logic [511:0] w_pin_data;
  logic [63:0]  w_pin_strb;
  logic         w_pin_last;

  logic         w_skid_valid;
  logic         w_skid_valid_next;
  logic [511:0] w_skid_data;
  logic [63:0]  w_skid_strb;
  logic         w_skid_last;
  logic         w_main_from_skid;
  logic         w_main_from_pins;
  logic         beat_move;
  logic         aw_behind;

  assign axi_wready = wready_q & rst_n;
  assign w_take     = axi_wvalid & wready_q;

  // Two-beat buffer: the main register feeds the assembly, and the skid
  // register takes the beat that arrives while the main one waits, so the
  // registered wready allows a beat every cycle.
  assign w_main_from_skid = w_skid_valid & beat_move;
  assign w_main_from_pins = ~w_skid_valid & (~w_held | beat_move);

  always_ff @(posedge clk) begin
    if (w_main_from_skid) begin
      w_pin_data <= w_skid_data;
      w_pin_strb <= w_skid_strb;
      w_pin_last <= w_skid_last;
    end else if (w_main_from_pins) begin
      w_pin_data <= axi_wdata;
      w_pin_strb <= axi_wstrb;
      w_pin_last <= axi_wlast;
    end
  end

  always_ff @(posedge clk) begin
    if (!w_skid_valid) begin
      w_skid_data <= axi_wdata;
      w_skid_strb <= axi_wstrb;
      w_skid_last <= axi_wlast;
    end
  end

  // --------------------------------------------------------------------------
  // Tile token assembly
  // --------------------------------------------------------------------------

  logic         token_valid;
  logic         token_valid_next;
  logic         token_error;
  logic [511:0] token_low;
  logic [511:0] token_high;
  logic [7:0]   beat_index;
  logic         burst_fault;

  logic         beat_final;
  logic         beat_fault;
  logic         load_low;
  logic         load_high;
  logic         clk_low;
  logic         clk_high;

  assign beat_move  = w_held & burst_valid & (~token_valid | wt_ready) & ~(beat_final & aw_behind);
  assign beat_final = beat_index == burst_head_len;
  assign beat_fault = ~(&w_pin_strb) | (w_pin_last ^ beat_final);

  // Beats of a bad burst are counted and dropped
  assign load_low  = beat_move & ~burst_head_bad & (beat_index == 8'd0);
  assign load_high = beat_move & ~burst_head_bad & (beat_index == 8'd1);

  assign burst_pop = beat_move & beat_final;

  // A burst holds its data once its last beat is in the W buffer. The
  // tracker arms the burst's entry on this pulse, so a read accepted after
  // the last W handshake already finds its tile blocked. The pulse waits
  // while the burst's AW is still in the pin register, so that the tracker
  // always has the entry, and the last beat waits with it.
  logic head_held;
  logic main_final;
  logic skid_final;
  logic skid_fault;

  assign main_final = beat_final;
  assign skid_final = w_skid_valid & (beat_index + 8'd1 == burst_head_len);
  assign skid_fault = ~(&w_skid_strb) | ~w_skid_last;
  assign aw_behind  = aw_held & (burst_count == 3'd1);

  assign wt_held       = burst_valid & w_held & (main_final | skid_final) & ~head_held & ~aw_behind;
  assign wt_held_error = burst_fault | beat_fault | (~main_final & skid_fault);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_held <= 1'b0;
    end else if (burst_pop) begin
      head_held <= 1'b0;
    end else if (wt_held) begin
      head_held <= 1'b1;
    end
  end

  assign w_held_next       = w_main_from_skid | (w_main_from_pins & w_take) | (w_held & ~beat_move);
  assign w_skid_valid_next = (w_take & w_held & ~beat_move) | (w_skid_valid & ~beat_move);
  assign token_valid_next  = burst_pop | (token_valid & ~wt_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wready_q     <= 1'b0;
      w_held       <= 1'b0;
      w_skid_valid <= 1'b0;
      token_valid  <= 1'b0;
      token_error  <= 1'b0;
      beat_index   <= 8'd0;
      burst_fault  <= 1'b0;
    end else begin
      wready_q     <= ~w_skid_valid_next;
      w_held       <= w_held_next;
      w_skid_valid <= w_skid_valid_next;
      token_valid  <= token_valid_next;
      if (burst_pop) begin
        token_error <= burst_fault | beat_fault | burst_head_bad;
        beat_index  <= 8'd0;
        burst_fault <= 1'b0;
      end else if (beat_move) begin
        beat_index  <= beat_index + 8'd1;
        burst_fault <= burst_fault | beat_fault;
      end
    end
  end

  // token halves
  scr_clock_gate u_gate_low (
    .clk         (clk),
    .enable      (load_low),
    .test_enable (scan_en),
    .gated_clk   (clk_low)
  );

  scr_clock_gate u_gate_high (
    .clk         (clk),
    .enable      (load_high),
    .test_enable (scan_en),
    .gated_clk   (clk_high)
  );

  always_ff @(posedge clk_low) begin
    token_low <= w_pin_data;
  end

  always_ff @(posedge clk_high) begin
    token_high <= w_pin_data;
  end

  assign wt_valid = token_valid;
  assign wt_data  = {token_high, token_low};
  assign wt_error = token_error;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  ar_skid_spare : assert property (@(posedge clk) disable iff (!rst_n)
    ar_take |-> ~ar_skid_valid);

  aw_spare : assert property (@(posedge clk) disable iff (!rst_n)
    aw_take |-> ~aw_held);

  w_spare : assert property (@(posedge clk) disable iff (!rst_n)
    w_take |-> ~w_skid_valid);

  w_skid_behind : assert property (@(posedge clk) disable iff (!rst_n)
    w_skid_valid |-> w_held);

  held_before_pop : assert property (@(posedge clk) disable iff (!rst_n)
    burst_pop |-> head_held | wt_held);

  burst_room : assert property (@(posedge clk) disable iff (!rst_n)
    burst_push |-> (burst_count != 3'(BURST_DEPTH)) | burst_pop);

endmodule
