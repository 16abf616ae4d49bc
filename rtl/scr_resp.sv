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

  function automatic logic [ENGINES-1:0] rotate(input logic [ENGINES-1:0] turn);
    logic [ENGINES-1:0] result;
    for (int engine = 0; engine < ENGINES; engine++) begin
      result[(engine + 1) % ENGINES] = turn[engine];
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

  // The head and feed entries are copied into flip-flops a cycle ahead, so
  // that the read-FIFO pop, the engine handshakes and the data selects
  // start from registers instead of 80-way multiplexers.
  logic                   head_valid_q;
  logic [7:0]             head_id_q;
  logic [1:0]             head_kind_q;
  logic                   head_long_q;
  logic                   feed_unfed_q;
  logic                   feed_sparse_q;
  logic                   feed_second_q;
  logic [ENGINES-1:0]     feed_turn_q;
  logic [ENGINES-1:0]     emit_turn_q;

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

  // lane_turn_q is set while the lane owns the next beat: a lane burst is
  // under way, or the lane holds an entry at a burst boundary.
  logic       burst_active_q;
  logic       burst_from_lane_q;
  logic [7:0] burst_beat_q;
  logic       lane_turn_q;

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
  logic [1:0]             disp_entry_kind;

  assign queue_full      = (head_q[6:0] == tail_q[6:0]) && (head_q[7] != tail_q[7]);
  assign lane_full       = lane_count_q == 3'(LANE_DEPTH);
  assign long_full       = long_count_q == 3'(LONG_DEPTH);
  assign disp_ready      = !queue_full && !lane_full && !long_full;
  assign disp_fire       = disp_valid && disp_ready;
  assign disp_quick      = (disp_kind == KIND_ZERO) || (disp_kind == KIND_ERROR);
  assign disp_data       = !disp_quick;
  assign disp_beats      = (disp_kind == KIND_ERROR) ? disp_len : 8'd1;
  assign disp_entry_kind = (disp_data && link_lost) ? KIND_ERROR : disp_kind;

  // Every dispatch marks the tail entry valid, lane-bound or not, so that
  // the valid bits never wait for the match. The tail entry is therefore
  // left out of the match.
  always_comb begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      id_hit[entry] = queue_valid_q[entry] && (7'(entry) != tail_q[6:0]) && (queue_id_q[entry] == disp_id);
    end
  end

  assign id_match = |id_hit;
  assign to_lane  = disp_fire && disp_quick && !id_match;
  assign to_queue = disp_fire && !(disp_quick && !id_match);

  // --------------------------------------------------------------------------
  // Beat selection
  // --------------------------------------------------------------------------

  // The R stage is two deep (pin register and skid), so nothing upstream
  // waits on RREADY within the cycle. The skid is only ever full while the
  // pin register is, so a free skid means room for a beat.
  logic r_valid_q;
  logic skid_valid_q;

  // The read-FIFO head beat is taken into this stage whenever it is
  // empty, so the pop never waits on an engine. A sparse beat waits here
  // for its engine (one-hot in stage_engine_q). The first beat of a dense
  // read waits here until its second beat is at the read-FIFO head, so
  // that a dense burst leaves in two consecutive cycles and a zero
  // response held behind it waits no longer than that.
  logic               stage_valid_q;
  logic [ENGINES-1:0] stage_engine_q;
  logic [511:0]       stage_data_q;

  // Handshake and data-select terms, registered from next-state values
  logic               stage_fill_ready_q;
  logic               pop_ready_q;
  logic [ENGINES-1:0] emit_ready_q;
  logic               second_select_q;
  logic               hold_select_q;

  logic         push_room;
  logic         rf_usable;
  logic         queue_burst;
  logic         head_sparse;
  logic         head_dense;
  logic         head_quick;
  logic         engine_valid;
  logic         engine_last;
  logic         head_available;
  logic         lane_push;
  logic         queue_push;
  logic         early_push;
  logic [7:0]   beat_index;
  logic [7:0]   head_len;
  logic [7:0]   early_id;
  logic         early_error;
  logic         early_last;
  logic         direct_ok;
  logic         direct_last;
  logic         direct;
  logic         push;
  logic [7:0]   beat_id;
  logic         beat_error;
  logic         beat_last;
  logic         stage_dense;
  logic         stage_taken;
  logic         stage_fill;
  logic         sparse_fill;
  logic         park;
  logic         hold_ready;
  logic         hold_push;
  logic         second_push;
  logic         queue_pop;
  logic         dense_done;
  logic         early_lane_pop;
  logic         long_push;
  logic         long_pop;

  assign push_room   = !skid_valid_q;
  assign rf_usable   = rf_valid && !link_lost;
  assign head_sparse = head_valid_q && (head_kind_q == KIND_SPARSE);
  assign head_dense  = head_valid_q && (head_kind_q == KIND_DENSE);
  assign head_quick  = head_valid_q && !head_sparse && !head_dense;
  assign queue_burst = burst_active_q && !burst_from_lane_q;
  assign stage_dense = stage_valid_q && !(|stage_engine_q);
  assign stage_taken = |(stage_engine_q & exp_in_ready);
  assign hold_ready  = stage_dense && head_dense && !queue_burst;
  assign beat_index  = burst_active_q ? burst_beat_q : 8'd0;
  assign head_len    = head_long_q ? long_len_q[long_head_q] : 8'd1;

  assign exp_out_ready  = emit_ready_q;
  assign engine_valid   = |(emit_turn_q & exp_out_valid);
  assign engine_last    = |(emit_turn_q & exp_out_last);
  assign head_available = head_quick
                          || (head_sparse && engine_valid)
                          || (hold_ready && rf_usable)
                          || (head_dense && queue_burst && rf_usable);

  // Beats that do not depend on this cycle's dispatch
  assign lane_push  = push_room && lane_turn_q;
  assign queue_push = push_room && !lane_turn_q && head_available;
  assign early_push = lane_push || queue_push;

  always_comb begin
    if (lane_turn_q) begin
      early_id    = lane_id_q[lane_head_q];
      early_error = lane_error_q[lane_head_q];
      early_last  = beat_index == lane_len_q[lane_head_q];
    end else begin
      early_id    = head_id_q;
      early_error = head_kind_q == KIND_ERROR;
      early_last  = head_sparse ? engine_last : (beat_index == head_len);
    end
  end

  // A queued beat, when one is ready, goes ahead of a zero or error
  // dispatch at a burst boundary. The late dispatch then reaches only the
  // control half of the R stage, through one multiplexer in front of each
  // register, and never the data selects.
  assign direct_ok   = push_room && !lane_turn_q && !burst_active_q && !head_available;
  assign direct_last = disp_beats == 8'd0;
  assign direct      = to_lane && direct_ok;
  assign push        = early_push || direct;
  assign beat_id     = early_push ? early_id : disp_id;
  assign beat_error  = early_push ? early_error : (disp_kind == KIND_ERROR);
  assign beat_last   = early_push ? early_last : direct_last;

  assign hold_push      = queue_push && head_dense && !queue_burst;
  assign second_push    = queue_push && head_dense && queue_burst;
  assign queue_pop      = queue_push && early_last;
  assign dense_done     = second_push && early_last;
  assign early_lane_pop = lane_push && early_last;
  assign long_push      = to_queue && (disp_kind == KIND_ERROR);
  assign long_pop       = queue_pop && head_long_q;

  // Data beats only. A zero or error beat always finds every select low,
  // so it carries zeros. Without a push the data are never marked valid.
  logic               hold_select;
  logic [ENGINES-1:0] engine_take;
  logic [511:0]       push_data;

  assign hold_select = hold_select_q && rf_usable;
  assign engine_take = emit_ready_q & exp_out_valid;

  always_comb begin
    push_data = (stage_data_q & {512{hold_select}}) | (rf_data & {512{second_select_q}});
    for (int engine = 0; engine < ENGINES; engine++) begin
      push_data = push_data | (exp_out_data[512 * engine +: 512] & {512{engine_take[engine]}});
    end
  end

  // --------------------------------------------------------------------------
  // Feed from the read FIFO
  // --------------------------------------------------------------------------

  // The feed pointer walks the ordered queue in dispatch order and stops at
  // the oldest read whose data is still in the read FIFO. Sparse beats go
  // to the engines in turn, and dense beats leave through the R stage.
  logic [6:0] feed_index;
  logic       feed_walk;
  logic       feed_step;

  assign feed_index  = feed_q[6:0];
  assign stage_fill  = stage_fill_ready_q && rf_usable;
  assign sparse_fill = stage_fill && feed_sparse_q;
  assign park        = stage_fill && !feed_sparse_q;
  assign feed_walk   = (feed_q != tail_q) && !feed_unfed_q;
  assign feed_step   = feed_walk || sparse_fill || dense_done;

  assign exp_in_data  = stage_data_q;
  assign exp_in_valid = stage_engine_q;
  assign rf_ready     = pop_ready_q && !link_lost;

  always_ff @(posedge clk) begin
    if (stage_fill) begin
      stage_data_q <= rf_data;
    end
  end

  // --------------------------------------------------------------------------
  // Head and feed copies
  // --------------------------------------------------------------------------

  logic [7:0]         head_plus;
  logic [6:0]         head_plus_index;
  logic               head_unfed;
  logic               head_take_dispatch;
  logic               head_valid_early;
  logic [7:0]         head_id_early;
  logic [1:0]         head_kind_early;
  logic               head_long_early;
  logic               head_valid_next;
  logic [7:0]         head_id_next;
  logic [1:0]         head_kind_next;
  logic               head_long_next;
  logic [7:0]         feed_plus;
  logic [6:0]         feed_plus_index;
  logic               feed_unfed_next;
  logic               feed_sparse_next;
  logic               feed_second_next;
  logic [ENGINES-1:0] feed_turn_next;
  logic [ENGINES-1:0] emit_turn_next;

  assign head_plus       = next_pointer(head_q);
  assign head_plus_index = head_plus[6:0];
  assign feed_plus       = next_pointer(feed_q);
  assign feed_plus_index = feed_plus[6:0];

  // A sparse head is unfed only while the feed pointer still rests on it.
  assign head_unfed = head_dense || (head_sparse && feed_unfed_q && (feed_q == head_q));

  always_comb begin
    head_valid_early = head_valid_q;
    head_id_early    = head_id_q;
    head_kind_early  = head_kind_q;
    head_long_early  = head_long_q;
    if (link_lost && head_unfed) begin
      head_kind_early = KIND_ERROR;
    end

    if (queue_pop) begin
      head_valid_early = head_plus != tail_q;
      head_id_early    = queue_id_q[head_plus_index];
      head_kind_early  = queue_kind_q[head_plus_index];
      head_long_early  = queue_long_q[head_plus_index];
      if (link_lost && queue_unfed_q[head_plus_index]) begin
        head_kind_early = KIND_ERROR;
      end
    end
  end

  assign head_take_dispatch = to_queue && (queue_pop ? (head_plus == tail_q) : !head_valid_q);
  assign head_valid_next    = head_take_dispatch || head_valid_early;
  assign head_id_next       = head_take_dispatch ? disp_id : head_id_early;
  assign head_kind_next     = head_take_dispatch ? disp_entry_kind : head_kind_early;
  assign head_long_next     = head_take_dispatch ? (disp_kind == KIND_ERROR) : head_long_early;

  // A lane-bound dispatch written at the feed pointer reads as a fed
  // entry, which is what the queue holds there once it is overwritten.
  always_comb begin
    feed_unfed_next  = feed_unfed_q;
    feed_sparse_next = feed_sparse_q;

    if (feed_step) begin
      feed_unfed_next  = (feed_plus != tail_q) && queue_unfed_q[feed_plus_index];
      feed_sparse_next = feed_unfed_next && (queue_kind_q[feed_plus_index] == KIND_SPARSE);
    end

    if (disp_fire && (feed_step ? (feed_plus == tail_q) : (feed_q == tail_q))) begin
      feed_unfed_next  = disp_data;
      feed_sparse_next = disp_kind == KIND_SPARSE;
    end

    if (link_lost) begin
      feed_unfed_next  = 1'b0;
      feed_sparse_next = 1'b0;
    end
  end

  assign feed_second_next = !link_lost && (park || (feed_second_q && !dense_done));
  assign feed_turn_next   = sparse_fill ? rotate(feed_turn_q) : feed_turn_q;
  assign emit_turn_next = (queue_pop && head_sparse) ? rotate(emit_turn_q) : emit_turn_q;

  // --------------------------------------------------------------------------
  // Ordered queue
  // --------------------------------------------------------------------------

  logic [6:0] head_index;
  logic [6:0] tail_index;
  logic [7:0] tail_plus;

  assign head_index = head_q[6:0];
  assign tail_index = tail_q[6:0];
  assign tail_plus  = next_pointer(tail_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid_q <= '0;
      queue_unfed_q <= '0;
      head_q        <= 8'd0;
      tail_q        <= 8'd0;
      feed_q        <= 8'd0;
      head_valid_q  <= 1'b0;
      feed_unfed_q  <= 1'b0;
      feed_sparse_q <= 1'b0;
      feed_second_q <= 1'b0;
      feed_turn_q   <= ENGINES'(1);
      emit_turn_q   <= ENGINES'(1);
    end else begin
      if (link_lost) begin
        queue_unfed_q <= '0;
      end

      if (sparse_fill || dense_done) begin
        queue_unfed_q[feed_index] <= 1'b0;
      end

      if (feed_step) begin
        feed_q <= feed_plus;
      end

      if (disp_fire) begin
        queue_valid_q[tail_index] <= 1'b1;
        queue_unfed_q[tail_index] <= disp_data && !link_lost;
      end

      if (to_queue) begin
        tail_q <= tail_plus;
      end

      if (queue_pop) begin
        queue_valid_q[head_index] <= 1'b0;
        head_q                    <= head_plus;
      end

      head_valid_q  <= head_valid_next;
      feed_unfed_q  <= feed_unfed_next;
      feed_sparse_q <= feed_sparse_next;
      feed_second_q <= feed_second_next;
      feed_turn_q   <= feed_turn_next;
      emit_turn_q   <= emit_turn_next;
    end
  end

  always_ff @(posedge clk) begin
    head_id_q   <= head_id_next;
    head_kind_q <= head_kind_next;
    head_long_q <= head_long_next;
  end

  // Link loss: reads whose data is not all out of the read FIFO finish
  // their remaining beats as SLVERR, including one dispatched in that cycle.
  // The tail entry is free, so it is written on every dispatch and the id
  // compare only decides whether the tail moves past it.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      if (link_lost && queue_unfed_q[entry]) begin
        queue_kind_q[entry] <= KIND_ERROR;
      end
    end

    if (disp_fire) begin
      queue_id_q[tail_index]   <= disp_id;
      queue_kind_q[tail_index] <= disp_entry_kind;
      queue_long_q[tail_index] <= disp_kind == KIND_ERROR;
    end
  end

  // --------------------------------------------------------------------------
  // Zero lane and burst state
  // --------------------------------------------------------------------------

  // Each register below takes the dispatch through one final multiplexer:
  // the values with and without a lane-bound dispatch are formed first.
  logic       active_without;
  logic       from_lane_without;
  logic [7:0] beat_without;
  logic [2:0] count_without;
  logic       active_with;
  logic       from_lane_with;
  logic [7:0] beat_with;
  logic [2:0] count_with;
  logic       turn_without;
  logic       turn_with;
  logic       burst_active_next;
  logic       burst_from_lane_next;
  logic       lane_turn_next;
  logic       direct_pop;

  assign active_without    = early_push ? !early_last : burst_active_q;
  assign from_lane_without = early_push ? lane_turn_q : burst_from_lane_q;
  assign beat_without      = early_push ? (beat_index + 8'd1) : burst_beat_q;
  assign count_without     = lane_count_q - 3'(early_lane_pop);
  assign direct_pop        = direct_ok && direct_last;
  assign active_with       = direct_ok ? !direct_last : active_without;
  assign from_lane_with    = direct_ok || from_lane_without;
  assign beat_with         = direct_ok ? 8'd1 : beat_without;
  assign count_with        = count_without + 3'd1 - 3'(direct_pop);
  assign turn_without      = active_without ? from_lane_without : (count_without != 3'd0);
  assign turn_with         = active_with ? from_lane_with : (count_with != 3'd0);

  assign burst_active_next    = to_lane ? active_with : active_without;
  assign burst_from_lane_next = to_lane ? from_lane_with : from_lane_without;
  assign lane_turn_next       = to_lane ? turn_with : turn_without;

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
      lane_turn_q       <= 1'b0;
    end else begin
      if (to_lane) begin
        lane_tail_q <= lane_tail_q + 2'd1;
      end

      lane_head_q  <= lane_head_q + 2'(early_lane_pop || (direct && direct_last));
      lane_count_q <= to_lane ? count_with : count_without;

      if (long_push) begin
        long_tail_q <= long_tail_q + 2'd1;
      end

      if (long_pop) begin
        long_head_q <= long_head_q + 2'd1;
      end

      long_count_q <= long_count_q + 3'(long_push) - 3'(long_pop);

      burst_active_q    <= burst_active_next;
      burst_from_lane_q <= burst_from_lane_next;
      burst_beat_q      <= to_lane ? beat_with : beat_without;
      lane_turn_q       <= lane_turn_next;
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

  logic         r_free;
  logic         r_take;
  logic [7:0]   r_id_q;
  logic [511:0] r_data_q;
  logic [1:0]   r_resp_q;
  logic         r_last_q;
  logic [7:0]   skid_id_q;
  logic [511:0] skid_data_q;
  logic [1:0]   skid_resp_q;
  logic         skid_last_q;
  logic [1:0]   early_resp;
  logic [1:0]   push_resp;
  logic         r_from_skid;
  logic         r_from_early;
  logic         r_from_direct;
  logic         skid_from_push;
  logic         r_valid_next;
  logic         skid_valid_next;
  logic         stage_valid_next;
  logic         stage_dense_next;

  assign r_free         = !r_valid_q || axi_rready;
  assign r_take         = r_valid_q && axi_rready;
  assign early_resp     = early_error ? RESP_SLVERR : RESP_OKAY;
  assign push_resp      = beat_error ? RESP_SLVERR : RESP_OKAY;
  assign r_from_skid    = skid_valid_q && r_take;
  assign r_from_early   = early_push && r_free;
  assign r_from_direct  = direct && r_free;
  assign skid_from_push = push && !r_free;

  assign r_valid_next    = r_from_skid || r_from_early || r_from_direct || (r_valid_q && !r_take);
  assign skid_valid_next = skid_from_push || (skid_valid_q && !r_take);
  // A parked dense beat is dropped on link loss, and its read then
  // answers SLVERR for both beats. A sparse beat is already the engine's.
  assign stage_valid_next = stage_fill || (stage_valid_q && !stage_taken && !hold_push && !(link_lost && stage_dense));
  assign stage_dense_next = park || (stage_dense && !hold_push && !link_lost);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid_q    <= 1'b0;
      r_id_q       <= 8'd0;
      r_resp_q     <= RESP_OKAY;
      r_last_q     <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      if (r_from_direct) begin
        r_id_q   <= disp_id;
        r_resp_q <= (disp_kind == KIND_ERROR) ? RESP_SLVERR : RESP_OKAY;
        r_last_q <= direct_last;
      end else if (r_from_skid) begin
        r_id_q   <= skid_id_q;
        r_resp_q <= skid_resp_q;
        r_last_q <= skid_last_q;
      end else if (r_from_early) begin
        r_id_q   <= early_id;
        r_resp_q <= early_resp;
        r_last_q <= early_last;
      end

      r_valid_q    <= r_valid_next;
      skid_valid_q <= skid_valid_next;
    end
  end

  // Next-state copies for the handshakes and data selects. The read-FIFO
  // pop and the engine output handshake then start from flip-flops.
  logic head_sparse_next;
  logic head_dense_next;
  logic queue_burst_next;

  assign head_sparse_next = head_valid_next && (head_kind_next == KIND_SPARSE);
  assign head_dense_next  = head_valid_next && (head_kind_next == KIND_DENSE);
  assign queue_burst_next = burst_active_next && !burst_from_lane_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid_q      <= 1'b0;
      stage_engine_q     <= '0;
      stage_fill_ready_q <= 1'b0;
      pop_ready_q        <= 1'b0;
      emit_ready_q       <= '0;
      second_select_q    <= 1'b0;
      hold_select_q      <= 1'b0;
    end else begin
      stage_valid_q      <= stage_valid_next;
      stage_engine_q     <= sparse_fill ? feed_turn_q : (stage_engine_q & {ENGINES{!stage_taken}});
      stage_fill_ready_q <= !stage_valid_next && feed_unfed_next && !feed_second_next;
      pop_ready_q        <= (!stage_valid_next && feed_unfed_next && !feed_second_next)
                            || (head_dense_next && queue_burst_next && !skid_valid_next);
      emit_ready_q       <= emit_turn_next & {ENGINES{head_sparse_next && !lane_turn_next && !skid_valid_next}};
      second_select_q    <= head_dense_next && queue_burst_next;
      hold_select_q      <= stage_dense_next && head_dense_next && !queue_burst_next && !lane_turn_next;
    end
  end

  // The 512-bit registers see only the valid copies below and RREADY.
  // The pin register loads in four slices, each enabled by one gate of
  // RREADY and its own valid copy, so that each enable tree stays shallow.
  localparam int SLICES      = 4;
  localparam int SLICE_WIDTH = 512 / SLICES;

  logic [SLICES-1:0] r_data_valid_q;
  logic              skid_data_valid_q;
  logic [511:0]      r_data_next;
  logic [SLICES-1:0] r_data_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_data_valid_q    <= '0;
      skid_data_valid_q <= 1'b0;
    end else begin
      r_data_valid_q    <= {SLICES{r_valid_next}};
      skid_data_valid_q <= skid_valid_next;
    end
  end

  assign r_data_next = skid_data_valid_q ? skid_data_q : push_data;
  assign r_data_load = ~r_data_valid_q | {SLICES{axi_rready}};

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < SLICES; slice++) begin
      if (r_data_load[slice]) begin
        r_data_q[SLICE_WIDTH * slice +: SLICE_WIDTH] <= r_data_next[SLICE_WIDTH * slice +: SLICE_WIDTH];
      end
    end

    if (!skid_data_valid_q) begin
      skid_data_q <= push_data;
    end

    if (!skid_valid_q) begin
      skid_id_q   <= beat_id;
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

  sparse_two_beats : assert property (@(posedge clk) disable iff (!rst_n)
    queue_push && head_sparse |-> engine_last == (beat_index == 8'd1));

  // A dense head is always the oldest read still owed read-FIFO data, so
  // the read-FIFO head belongs to it.
  dense_at_feed : assert property (@(posedge clk) disable iff (!rst_n)
    head_dense |-> feed_q == head_q);

  // A parked dense beat belongs to the read at the feed pointer.
  stage_of_feed : assert property (@(posedge clk) disable iff (!rst_n)
    (!stage_dense || feed_second_q) && (!feed_second_q || stage_dense || (head_dense && queue_burst)));

  feed_behind_tail : assert property (@(posedge clk) disable iff (!rst_n)
    stage_fill |-> feed_q != tail_q);

  head_copy : assert property (@(posedge clk) disable iff (!rst_n)
    (head_valid_q == (head_q != tail_q))
    && (!head_valid_q || ((head_id_q == queue_id_q[head_index])
                          && (head_kind_q == queue_kind_q[head_index])
                          && (head_long_q == queue_long_q[head_index]))));

  feed_copy : assert property (@(posedge clk) disable iff (!rst_n)
    (feed_unfed_q == ((feed_q != tail_q) && queue_unfed_q[feed_index]))
    && (feed_sparse_q == (feed_unfed_q && (queue_kind_q[feed_index] == KIND_SPARSE))));

  select_copies : assert property (@(posedge clk) disable iff (!rst_n)
    (stage_fill_ready_q == (!stage_valid_q && feed_unfed_q && !feed_second_q))
    && (pop_ready_q == (stage_fill_ready_q || (head_dense && queue_burst && push_room)))
    && (emit_ready_q == (emit_turn_q & {ENGINES{head_sparse && !lane_turn_q && push_room}}))
    && (second_select_q == (head_dense && queue_burst))
    && (hold_select_q == (hold_ready && !lane_turn_q))
    && (r_data_valid_q == {SLICES{r_valid_q}})
    && (skid_data_valid_q == skid_valid_q));

  lane_turn_copy : assert property (@(posedge clk) disable iff (!rst_n)
    lane_turn_q == (burst_active_q ? burst_from_lane_q : (lane_count_q != 3'd0)));

endmodule
