// ----------------------------------------------------------------------------
// scr_resp.sv : response builder, R and B channels
// ----------------------------------------------------------------------------

module scr_resp #(
  parameter int ENGINES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   link_lost,

  // AXI4 read data
  output logic                   axi_rvalid,
  input  logic                   axi_rready,
  output logic [7:0]             axi_rid,
  output logic [511:0]           axi_rdata,
  output logic [1:0]             axi_rresp,
  output logic                   axi_rlast,

  // AXI4 write response
  output logic                   axi_bvalid,
  input  logic                   axi_bready,
  output logic [7:0]             axi_bid,
  output logic [1:0]             axi_bresp,

  // dispatched reads
  input  logic                   disp_valid,
  output logic                   disp_ready,
  input  logic [7:0]             disp_id,
  input  logic [1:0]             disp_kind,
  input  logic [7:0]             disp_len,

  // read FIFO head
  input  logic                   rf_valid,
  output logic                   rf_ready,
  input  logic [511:0]           rf_data,

  // engines
  output logic [ENGINES-1:0]     exp_in_valid,
  input  logic [ENGINES-1:0]     exp_in_ready,
  output logic [511:0]           exp_in_data,
  input  logic [ENGINES-1:0]     exp_out_valid,
  output logic [ENGINES-1:0]     exp_out_ready,
  input  logic [ENGINES*512-1:0] exp_out_data,
  input  logic [ENGINES-1:0]     exp_out_last,

  // write responses in AW order
  input  logic                   bq_valid,
  output logic                   bq_ready,
  input  logic [7:0]             bq_id,
  input  logic                   bq_error
);

  localparam int         QUEUE_DEPTH = 80;
  localparam int         LANE_DEPTH  = 4;
  localparam int         LONG_DEPTH  = 4;
  localparam int         ENGINE_BITS = (ENGINES > 1) ? $clog2(ENGINES) : 1;
  localparam logic [1:0] KIND_ZERO   = 2'd0;
  localparam logic [1:0] KIND_SPARSE = 2'd1;
  localparam logic [1:0] KIND_DENSE  = 2'd2;
  localparam logic [1:0] KIND_ERROR  = 2'd3;
  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Queue pointers carry a lap bit above the 7-bit index, so that equal
  // indices on different laps tell a full queue from an empty one.
  function automatic logic [7:0] next_pointer(input logic [7:0] pointer);
    logic [7:0] result;
    if (pointer[6:0] == 7'(QUEUE_DEPTH - 1)) begin
      result = {!pointer[7], 7'd0};
    end else begin
      result = pointer + 8'd1;
    end
    return result;
  endfunction

  function automatic logic [ENGINE_BITS-1:0] next_engine(input logic [ENGINE_BITS-1:0] engine);
    logic [ENGINE_BITS-1:0] result;
    if (32'(engine) == ENGINES - 1) begin
      result = '0;
    end else begin
      result = engine + 1'b1;
    end
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Ordered queue and zero lane state
  // --------------------------------------------------------------------------

  logic [QUEUE_DEPTH-1:0] queue_valid_q;
  logic [QUEUE_DEPTH-1:0] queue_unfed_q;
  logic [7:0]             queue_id_q   [QUEUE_DEPTH];
  logic [1:0]             queue_kind_q [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] queue_long_q;
  logic [7:0]             head_q;
  logic [7:0]             tail_q;
  logic [7:0]             feed_q;

  logic [7:0] lane_id_q    [LANE_DEPTH];
  logic       lane_error_q [LANE_DEPTH];
  logic [7:0] lane_len_q   [LANE_DEPTH];
  logic [1:0] lane_head_q;
  logic [1:0] lane_tail_q;
  logic [2:0] lane_count_q;

  // Error bursts that queue behind an older read of their ID keep their
  // length here, in queue order. Every other queued burst has two beats.
  logic [7:0] long_len_q [LONG_DEPTH];
  logic [1:0] long_head_q;
  logic [1:0] long_tail_q;
  logic [2:0] long_count_q;

  logic                   burst_active_q;
  logic                   burst_from_lane_q;
  logic [7:0]             burst_beat_q;
  logic [ENGINE_BITS-1:0] feed_engine_q;
  logic [ENGINE_BITS-1:0] emit_engine_q;

  // --------------------------------------------------------------------------
  // Dispatch
  // --------------------------------------------------------------------------

  logic                   queue_full;
  logic                   lane_full;
  logic                   long_full;
  logic                   disp_fire;
  logic                   disp_quick;
  logic                   disp_data;
  logic [QUEUE_DEPTH-1:0] id_hit;
  logic                   id_match;
  logic                   to_lane;
  logic                   to_queue;
  logic [7:0]             disp_beats;

  assign queue_full = (head_q[6:0] == tail_q[6:0]) && (head_q[7] != tail_q[7]);
  assign lane_full  = lane_count_q == 3'(LANE_DEPTH);
  assign long_full  = long_count_q == 3'(LONG_DEPTH);
  assign disp_ready = !queue_full && !lane_full && !long_full;
  assign disp_fire  = disp_valid && disp_ready;
  assign disp_quick = (disp_kind == KIND_ZERO) || (disp_kind == KIND_ERROR);
  assign disp_data  = !disp_quick;
  assign disp_beats = (disp_kind == KIND_ERROR) ? disp_len : 8'd1;

  always_comb begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      id_hit[entry] = queue_valid_q[entry] && (queue_id_q[entry] == disp_id);
    end
  end

  assign id_match = |id_hit;
  assign to_lane  = disp_fire && disp_quick && !id_match;
  assign to_queue = disp_fire && !(disp_quick && !id_match);

  // --------------------------------------------------------------------------
  // Beat selection
  // --------------------------------------------------------------------------

  logic                   push_room;
  logic                   rf_usable;
  logic                   lane_busy;
  logic                   direct;
  logic                   source_lane;
  logic [6:0]             head_index;
  logic                   head_valid;
  logic [7:0]             beat_id;
  logic [1:0]             beat_kind;
  logic [7:0]             beat_len;
  logic [7:0]             beat_index;
  logic                   beat_available;
  logic                   beat_last;
  logic                   push;
  logic [511:0]           push_data;
  logic [511:0]           engine_data;
  logic                   engine_last;
  logic                   lane_pop;
  logic                   queue_pop;
  logic                   dense_pop;
  logic                   dense_done;
  logic                   long_push;
  logic                   long_pop;

  // The R stage is two deep (pin register and skid), so nothing upstream
  // waits on RREADY within the cycle.
  logic r_valid_q;
  logic skid_valid_q;

  assign push_room  = !(r_valid_q && skid_valid_q);
  assign rf_usable  = rf_valid && !link_lost;
  assign lane_busy  = lane_count_q != 3'd0;
  assign head_index = head_q[6:0];
  assign head_valid = queue_valid_q[head_index];

  // A zero or error dispatch bound for an empty lane starts at once when
  // the R stage is at a burst boundary, so that a zero hit reaches R in the
  // cycle after its dispatch.
  assign direct      = to_lane && !lane_busy;
  assign source_lane = burst_active_q ? burst_from_lane_q : (lane_busy || direct);
  assign beat_index  = burst_active_q ? burst_beat_q : 8'd0;

  assign engine_data = exp_out_data[512 * emit_engine_q +: 512];
  assign engine_last = exp_out_last[emit_engine_q];

  always_comb begin
    if (source_lane && lane_busy) begin
      beat_id   = lane_id_q[lane_head_q];
      beat_kind = lane_error_q[lane_head_q] ? KIND_ERROR : KIND_ZERO;
      beat_len  = lane_len_q[lane_head_q];
    end else if (source_lane) begin
      beat_id   = disp_id;
      beat_kind = disp_kind;
      beat_len  = disp_beats;
    end else begin
      beat_id   = queue_id_q[head_index];
      beat_kind = queue_kind_q[head_index];
      beat_len  = queue_long_q[head_index] ? long_len_q[long_head_q] : 8'd1;
    end

    if (source_lane) begin
      beat_available = 1'b1;
    end else if (!head_valid) begin
      beat_available = 1'b0;
    end else if (beat_kind == KIND_SPARSE) begin
      beat_available = exp_out_valid[emit_engine_q];
    end else if (beat_kind == KIND_DENSE) begin
      beat_available = rf_usable;
    end else begin
      beat_available = 1'b1;
    end

    if (beat_kind == KIND_SPARSE) begin
      beat_last = engine_last;
    end else begin
      beat_last = beat_index == beat_len;
    end
  end

  // Data comes only from the queue head; a lane beat masks it with one gate,
  // as late as possible, because a direct dispatch decides the lane.
  logic [1:0]   head_kind;
  logic [511:0] head_data;
  logic         data_from_queue;

  assign head_kind       = queue_kind_q[head_index];
  assign data_from_queue = !source_lane;

  always_comb begin
    if (head_kind == KIND_DENSE) begin
      head_data = rf_data;
    end else if (head_kind == KIND_SPARSE) begin
      head_data = engine_data;
    end else begin
      head_data = 512'd0;
    end
  end

  assign push_data = head_data & {512{data_from_queue}};

  assign push       = push_room && beat_available;
  assign lane_pop   = push && beat_last && source_lane;
  assign queue_pop  = push && beat_last && !source_lane;
  assign dense_pop  = push && !source_lane && (beat_kind == KIND_DENSE);
  assign dense_done = dense_pop && beat_last;
  assign long_push  = to_queue && (disp_kind == KIND_ERROR);
  assign long_pop   = queue_pop && queue_long_q[head_index];

  always_comb begin
    for (int engine = 0; engine < ENGINES; engine++) begin
      exp_out_ready[engine] = push && !source_lane && (beat_kind == KIND_SPARSE) && (32'(emit_engine_q) == engine);
    end
  end

  // --------------------------------------------------------------------------
  // Feed from the read FIFO
  // --------------------------------------------------------------------------

  // The feed pointer walks the ordered queue in dispatch order and stops at
  // the oldest read whose data is still in the read FIFO. Sparse beats go
  // to the engines in turn, and dense beats leave through the R stage.
  logic [6:0] feed_index;
  logic       feed_sparse;
  logic       sparse_feed;
  logic       feed_walk;
  logic       feed_step;

  assign feed_index  = feed_q[6:0];
  assign feed_sparse = queue_unfed_q[feed_index] && (queue_kind_q[feed_index] == KIND_SPARSE);
  assign sparse_feed = feed_sparse && rf_usable && exp_in_ready[feed_engine_q];
  assign feed_walk   = (feed_q != tail_q) && !queue_unfed_q[feed_index];
  assign feed_step   = feed_walk || sparse_feed || dense_done;

  assign exp_in_data = rf_data;
  assign rf_ready    = (feed_sparse && !link_lost && exp_in_ready[feed_engine_q]) || dense_pop;

  always_comb begin
    for (int engine = 0; engine < ENGINES; engine++) begin
      exp_in_valid[engine] = feed_sparse && rf_usable && (32'(feed_engine_q) == engine);
    end
  end

  // --------------------------------------------------------------------------
  // Ordered queue
  // --------------------------------------------------------------------------

  logic [6:0] tail_index;

  assign tail_index = tail_q[6:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid_q <= '0;
      queue_unfed_q <= '0;
      head_q        <= 8'd0;
      tail_q        <= 8'd0;
      feed_q        <= 8'd0;
      feed_engine_q <= '0;
      emit_engine_q <= '0;
    end else begin
      if (link_lost) begin
        queue_unfed_q <= '0;
      end

      if (sparse_feed || dense_done) begin
        queue_unfed_q[feed_index] <= 1'b0;
      end

      if (feed_step) begin
        feed_q <= next_pointer(feed_q);
      end

      if (sparse_feed) begin
        feed_engine_q <= next_engine(feed_engine_q);
      end

      if (to_queue) begin
        queue_valid_q[tail_index] <= 1'b1;
        queue_unfed_q[tail_index] <= disp_data && !link_lost;
        tail_q                    <= next_pointer(tail_q);
      end

      if (queue_pop) begin
        queue_valid_q[head_index] <= 1'b0;
        head_q                    <= next_pointer(head_q);
      end

      if (queue_pop && (beat_kind == KIND_SPARSE)) begin
        emit_engine_q <= next_engine(emit_engine_q);
      end
    end
  end

  // Link loss: reads whose data is not all out of the read FIFO finish
  // their remaining beats as SLVERR, including one dispatched in that cycle.
  // The tail entry is free, so it is written on every dispatch and the id
  // compare only decides whether it becomes valid.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      if (link_lost && queue_unfed_q[entry]) begin
        queue_kind_q[entry] <= KIND_ERROR;
      end
    end

    if (disp_fire) begin
      queue_id_q[tail_index]   <= disp_id;
      queue_kind_q[tail_index] <= (disp_data && link_lost) ? KIND_ERROR : disp_kind;
      queue_long_q[tail_index] <= disp_kind == KIND_ERROR;
    end
  end

  // --------------------------------------------------------------------------
  // Zero lane and burst state
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_head_q       <= 2'd0;
      lane_tail_q       <= 2'd0;
      lane_count_q      <= 3'd0;
      long_head_q       <= 2'd0;
      long_tail_q       <= 2'd0;
      long_count_q      <= 3'd0;
      burst_active_q    <= 1'b0;
      burst_from_lane_q <= 1'b0;
      burst_beat_q      <= 8'd0;
    end else begin
      if (to_lane) begin
        lane_tail_q <= lane_tail_q + 2'd1;
      end

      if (lane_pop) begin
        lane_head_q <= lane_head_q + 2'd1;
      end

      lane_count_q <= lane_count_q + 3'(to_lane) - 3'(lane_pop);

      if (long_push) begin
        long_tail_q <= long_tail_q + 2'd1;
      end

      if (long_pop) begin
        long_head_q <= long_head_q + 2'd1;
      end

      long_count_q <= long_count_q + 3'(long_push) - 3'(long_pop);

      if (push) begin
        burst_active_q    <= !beat_last;
        burst_from_lane_q <= source_lane;
        burst_beat_q      <= beat_index + 8'd1;
      end
    end
  end

  // Lane and length tails are free while dispatch is ready, so they are
  // written on every dispatch like the queue tail.
  always_ff @(posedge clk) begin
    if (disp_fire) begin
      long_len_q[long_tail_q]   <= disp_len;
      lane_id_q[lane_tail_q]    <= disp_id;
      lane_error_q[lane_tail_q] <= disp_kind == KIND_ERROR;
      lane_len_q[lane_tail_q]   <= disp_beats;
    end
  end

  // --------------------------------------------------------------------------
  // R stage
  // --------------------------------------------------------------------------

  logic         r_take;
  logic [7:0]   r_id_q;
  logic [511:0] r_data_q;
  logic [1:0]   r_resp_q;
  logic         r_last_q;
  logic [7:0]   skid_id_q;
  logic [511:0] skid_data_q;
  logic [1:0]   skid_resp_q;
  logic         skid_last_q;
  logic [1:0]   push_resp;
  logic         r_from_skid;
  logic         r_from_push;
  logic         skid_from_push;

  assign r_take         = r_valid_q && axi_rready;
  assign push_resp      = (beat_kind == KIND_ERROR) ? RESP_SLVERR : RESP_OKAY;
  assign r_from_skid    = skid_valid_q && r_take;
  assign r_from_push    = push && (!r_valid_q || r_take);
  assign skid_from_push = push && r_valid_q && !r_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid_q    <= 1'b0;
      r_id_q       <= 8'd0;
      r_resp_q     <= RESP_OKAY;
      r_last_q     <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      if (r_from_skid) begin
        r_id_q   <= skid_id_q;
        r_resp_q <= skid_resp_q;
        r_last_q <= skid_last_q;
      end else if (r_from_push) begin
        r_id_q   <= beat_id;
        r_resp_q <= push_resp;
        r_last_q <= beat_last;
      end

      if (r_from_skid || r_from_push) begin
        r_valid_q <= 1'b1;
      end else if (r_take) begin
        r_valid_q <= 1'b0;
      end

      if (skid_from_push) begin
        skid_valid_q <= 1'b1;
      end else if (r_take) begin
        skid_valid_q <= 1'b0;
      end
    end
  end

  // The data registers load whenever they are free, pushed beat or not, so
  // that the late push decision does not reach their 512 enables. A beat
  // loaded without a push is never marked valid.
  always_ff @(posedge clk) begin
    if (!r_valid_q || axi_rready) begin
      r_data_q <= skid_valid_q ? skid_data_q : push_data;
    end

    if (!skid_valid_q) begin
      skid_id_q   <= beat_id;
      skid_data_q <= push_data;
      skid_resp_q <= push_resp;
      skid_last_q <= beat_last;
    end
  end

  assign axi_rvalid = r_valid_q && rst_n;
  assign axi_rid    = r_id_q;
  assign axi_rdata  = r_data_q;
  assign axi_rresp  = r_resp_q;
  assign axi_rlast  = r_last_q;

  // --------------------------------------------------------------------------
  // B stage
  // --------------------------------------------------------------------------

  logic       b_valid_q;
  logic [7:0] b_id_q;
  logic       b_error_q;
  logic       b_skid_valid_q;
  logic [7:0] b_skid_id_q;
  logic       b_skid_error_q;
  logic       b_take;
  logic       bq_fire;

  assign bq_ready = !b_skid_valid_q;
  assign bq_fire  = bq_valid && bq_ready;
  assign b_take   = b_valid_q && axi_bready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid_q      <= 1'b0;
      b_id_q         <= 8'd0;
      b_error_q      <= 1'b0;
      b_skid_valid_q <= 1'b0;
      b_skid_id_q    <= 8'd0;
      b_skid_error_q <= 1'b0;
    end else begin
      if (b_skid_valid_q && b_take) begin
        b_id_q    <= b_skid_id_q;
        b_error_q <= b_skid_error_q;
      end else if (bq_fire && (!b_valid_q || b_take)) begin
        b_id_q    <= bq_id;
        b_error_q <= bq_error;
      end

      if ((b_skid_valid_q && b_take) || (bq_fire && (!b_valid_q || b_take))) begin
        b_valid_q <= 1'b1;
      end else if (b_take) begin
        b_valid_q <= 1'b0;
      end

      if (bq_fire && b_valid_q && !b_take) begin
        b_skid_valid_q <= 1'b1;
        b_skid_id_q    <= bq_id;
        b_skid_error_q <= bq_error;
      end else if (b_take) begin
        b_skid_valid_q <= 1'b0;
      end
    end
  end

  assign axi_bvalid = b_valid_q && rst_n;
  assign axi_bid    = b_id_q;
  assign axi_bresp  = b_error_q ? RESP_SLVERR : RESP_OKAY;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  engine_beat_present : assert property (@(posedge clk) disable iff (!rst_n)
    (exp_out_ready & ~exp_out_valid) == '0);

  sparse_two_beats : assert property (@(posedge clk) disable iff (!rst_n)
    push && !source_lane && (beat_kind == KIND_SPARSE) |-> engine_last == (beat_index == 8'd1));

  // A dense head is always the oldest read still owed read-FIFO data, so
  // the read-FIFO head belongs to it.
  dense_at_feed : assert property (@(posedge clk) disable iff (!rst_n)
    head_valid && (queue_kind_q[head_index] == KIND_DENSE) |-> feed_q == head_q);

  feed_behind_tail : assert property (@(posedge clk) disable iff (!rst_n)
    sparse_feed |-> feed_q != tail_q);

endmodule
