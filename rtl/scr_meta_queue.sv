// ----------------------------------------------------------------------------
// scr_meta_queue.sv : metadata read queue and in-order dispatch
// ----------------------------------------------------------------------------

module scr_meta_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_run,

  // reads from intake
  input  logic        rd_valid,
  output logic        rd_ready,
  input  logic [7:0]  rd_id,
  input  logic [26:0] rd_tile,
  input  logic        rd_error,
  input  logic [7:0]  rd_len,
  input  logic        new_granted,
  output logic [1:0]  new_entry,

  // replay of the oldest entry that needs a lookup
  output logic        replay_valid,
  output logic [1:0]  replay_entry,
  output logic [26:0] replay_tile,
  input  logic        replay_granted,

  // compare result
  input  logic        result_valid,
  input  logic [1:0]  result_entry,
  input  logic        result_hit,
  input  logic [1:0]  result_state,

  // miss stage: the entry's line has a fill on the way
  input  logic        waiting_valid,
  input  logic [1:0]  waiting_entry,
  input  logic        waiting_fill,

  // freshness
  input  logic        fresh_valid,
  input  logic        fresh_fill,
  input  logic [26:0] fresh_tile,
  input  logic        retry_misses,

  // tracker check
  output logic [26:0] chk_tile,
  input  logic        chk_block,
  input  logic        commit_seen,
  output logic        aw_pause,

  // dispatch
  output logic        disp_valid,
  input  logic        disp_ready,
  output logic [7:0]  disp_id,
  output logic [1:0]  disp_kind,
  output logic [7:0]  disp_len,

  // data read command, sharing the read-command port with fills
  input  logic        fill_request,
  output logic        read_valid,
  input  logic        rc_ready,
  output logic [27:0] read_addr,
  output logic [1:0]  read_beats
);

  localparam logic [1:0] NEED   = 2'd0;
  localparam logic [1:0] FLIGHT = 2'd1;
  localparam logic [1:0] DONE   = 2'd2;
  localparam logic [1:0] MISS   = 2'd3;

  localparam logic [1:0] KIND_SPARSE = 2'd1;
  localparam logic [1:0] KIND_DENSE  = 2'd2;
  localparam logic [1:0] KIND_ERROR  = 2'd3;

  logic [3:0]       entry_valid;
  logic [3:0][1:0]  entry_status;
  logic [3:0][7:0]  entry_id;
  logic [3:0][26:0] entry_tile;
  logic [3:0]       entry_error;
  logic [3:0][7:0]  entry_len;
  logic [3:0][1:0]  entry_state;
  logic [3:0]       entry_fill;
  logic [3:0]       entry_done;
  logic [3:0]       entry_data;

  logic [1:0] head;
  logic [1:0] tail;
  logic [2:0] count;

  logic accept;
  logic pop;

  assign rd_ready  = count != 3'd4;
  assign accept    = rd_valid && rd_ready;
  assign new_entry = tail;

  // --------------------------------------------------------------------------
  // Pointers
  // --------------------------------------------------------------------------

  logic [1:0] head_next;

  assign head_next = head + 2'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head  <= '0;
      tail  <= '0;
      count <= '0;
    end else begin
      head  <= head_next;
      tail  <= tail + 2'(accept);
      count <= count + 3'(accept) - 3'(pop);
    end
  end

  // --------------------------------------------------------------------------
  // Entry status
  // --------------------------------------------------------------------------

  // An update changes one tile, so only that tile's results go stale. An
  // install also retries misses that found no free miss register.
  logic [3:0] fresh_stale;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      fresh_stale[index] = 1'b0;
      if (entry_status[index] == DONE || entry_status[index] == MISS) begin
        if (fresh_valid && fresh_fill && entry_tile[index][26:5] == fresh_tile[26:5]) begin
          fresh_stale[index] = 1'b1;
        end
        if (fresh_valid && !fresh_fill && entry_tile[index] == fresh_tile) begin
          fresh_stale[index] = 1'b1;
        end
      end
      if (entry_status[index] == MISS && !entry_fill[index] && (fresh_valid && fresh_fill || retry_misses)) begin
        fresh_stale[index] = 1'b1;
      end
    end
  end

  logic [3:0]      valid_next;
  logic [3:0][1:0] status_next;
  logic [3:0][1:0] state_next;
  logic [3:0]      fill_next;

  always_comb begin
    valid_next  = entry_valid;
    status_next = entry_status;
    state_next  = entry_state;
    fill_next   = entry_fill;
    for (int index = 0; index < 4; index++) begin
      if (fresh_stale[index]) begin
        status_next[index] = NEED;
      end

      if (waiting_valid && waiting_entry == 2'(index)) begin
        fill_next[index] = waiting_fill;
      end

      if (replay_granted && replay_entry == 2'(index)) begin
        status_next[index] = FLIGHT;
      end

      // A result written in the same cycle as a broadcast was compared
      // against the merge register that already holds the change.
      if (result_valid && result_entry == 2'(index)) begin
        status_next[index] = result_hit ? DONE : MISS;
        state_next[index]  = result_state;
        fill_next[index]   = 1'b0;
      end

      if (pop && head == 2'(index)) begin
        valid_next[index] = 1'b0;
      end

      if (accept && tail == 2'(index)) begin
        valid_next[index]  = 1'b1;
        status_next[index] = rd_error ? DONE : (new_granted ? FLIGHT : NEED);
        fill_next[index]   = 1'b0;
      end
    end
  end

  // Dispatch flags of each entry are kept decoded, so that the head select
  // before disp_valid and rc_valid is a 4:1 mux of single bits.
  logic [3:0] done_next;
  logic [3:0] data_next;
  logic [3:0] error_next;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      error_next[index] = entry_error[index];
      if (accept && tail == 2'(index)) begin
        error_next[index] = rd_error;
      end
      done_next[index] = valid_next[index] && status_next[index] == DONE;
      data_next[index] = !error_next[index] && (state_next[index] == KIND_SPARSE || state_next[index] == KIND_DENSE);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid  <= '0;
      entry_status <= '0;
      entry_fill   <= '0;
      entry_done   <= '0;
    end else begin
      entry_valid  <= valid_next;
      entry_status <= status_next;
      entry_fill   <= fill_next;
      entry_done   <= done_next;
    end
  end

  always_ff @(posedge clk) begin
    entry_data <= data_next;
  end

  // payload, no reset needed
  always_ff @(posedge clk) begin
    entry_state <= state_next;
    for (int index = 0; index < 4; index++) begin
      if (accept && tail == 2'(index)) begin
        entry_id[index]    <= rd_id;
        entry_tile[index]  <= rd_tile;
        entry_error[index] <= rd_error;
        entry_len[index]   <= rd_len;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Replay selection
  // --------------------------------------------------------------------------

  // The oldest entry that needs a lookup is chosen a cycle ahead, so that the
  // lookup address and the valid-bit read start from registers. The compare
  // result and the pop are kept off this path. A finished head that goes
  // stale may be popping in the same cycle, so it is chosen a cycle later,
  // from its registered status.
  logic [3:0]  need_next;
  logic        replay_valid_next;
  logic [1:0]  replay_entry_next;
  logic [26:0] replay_tile_next;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      need_next[index] = entry_valid[index] && entry_status[index] == NEED;
      if (entry_valid[index] && fresh_stale[index] && !(head == 2'(index) && entry_status[index] == DONE)) begin
        need_next[index] = 1'b1;
      end
      if (replay_granted && replay_entry == 2'(index)) begin
        need_next[index] = 1'b0;
      end
      if (result_valid && result_entry == 2'(index)) begin
        need_next[index] = 1'b0;
      end
      if (accept && tail == 2'(index)) begin
        need_next[index] = !rd_error && !new_granted;
      end
    end
  end

  // one-hot choice: no older entry needs a lookup
  logic [3:0]       replay_pick;
  logic [3:0][26:0] candidate_tile;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      replay_pick[index] = need_next[index];
      for (int other = 0; other < 4; other++) begin
        if (2'(other - int'(head)) < 2'(index - int'(head)) && need_next[other]) begin
          replay_pick[index] = 1'b0;
        end
      end
      candidate_tile[index] = entry_tile[index];
      if (accept && tail == 2'(index)) begin
        candidate_tile[index] = rd_tile;
      end
    end
  end

  always_comb begin
    replay_valid_next = |need_next;
    replay_entry_next = 2'd0;
    replay_tile_next  = '0;
    for (int index = 0; index < 4; index++) begin
      if (replay_pick[index]) begin
        replay_entry_next = replay_entry_next | 2'(index);
        replay_tile_next  = replay_tile_next | candidate_tile[index];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_valid <= 1'b0;
    end else begin
      replay_valid <= replay_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    replay_entry <= replay_entry_next;
    replay_tile  <= replay_tile_next;
  end

  // --------------------------------------------------------------------------
  // Head entry
  // --------------------------------------------------------------------------

  // The head payload is kept in its own registers, so that the tracker check
  // and the dispatch outputs leave from flip-flops. Its status comes from the
  // entry, to keep the compare result off this path.
  logic        front_valid;
  logic        front_done;
  logic        front_data;
  logic        front_error;
  logic [1:0]  front_state;
  logic [26:0] front_tile;
  logic [7:0]  front_id;
  logic [7:0]  front_len;
  logic        front_load;

  assign front_load  = accept && tail == head_next;
  assign front_valid = entry_valid[head];
  assign front_done  = entry_done[head];
  assign front_data  = entry_data[head];
  assign front_state = entry_state[head];

  always_ff @(posedge clk) begin
    if (front_load) begin
      front_error <= rd_error;
      front_tile  <= rd_tile;
      front_id    <= rd_id;
      front_len   <= rd_len;
    end else begin
      front_error <= entry_error[head_next];
      front_tile  <= entry_tile[head_next];
      front_id    <= entry_id[head_next];
      front_len   <= entry_len[head_next];
    end
  end

  // --------------------------------------------------------------------------
  // Dispatch
  // --------------------------------------------------------------------------

  logic [1:0] front_kind;
  logic       check_clear;
  logic       read_select;

  assign front_kind  = front_error ? KIND_ERROR : front_state;
  assign check_clear = front_error || !chk_block;

  assign chk_tile = front_tile;

  // The port owner is chosen from registers only, so that rc_ready (which
  // depends on rc_fill and rc_beats) never loops back through disp_ready.
  assign read_select = front_done && front_data && !fill_request;
  assign read_valid  = read_select && check_clear && disp_ready && link_run;
  assign read_addr   = {front_tile, 1'b0};
  assign read_beats  = front_kind == KIND_SPARSE ? 2'd1 : 2'd2;

  assign disp_valid = front_done && check_clear && (!front_data || (read_select && rc_ready && link_run));
  assign disp_id    = front_id;
  assign disp_kind  = front_kind;
  assign disp_len   = front_len;

  assign pop = disp_valid && disp_ready;

  // --------------------------------------------------------------------------
  // Starvation guard
  // --------------------------------------------------------------------------

  logic [4:0] held_commits;
  logic       head_blocked;

  assign head_blocked = front_valid && !front_error && chk_block;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_commits <= '0;
    end else if (pop) begin
      held_commits <= '0;
    end else if (head_blocked && commit_seen && !held_commits[4]) begin
      held_commits <= held_commits + 5'd1;
    end
  end

  assign aw_pause = held_commits[4];

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  a_front_matches : assert property (@(posedge clk) disable iff (!rst_n)
    front_valid |-> front_tile == entry_tile[head] && front_id == entry_id[head] && front_error == entry_error[head] && front_len == entry_len[head]);

  a_flags_match : assert property (@(posedge clk) disable iff (!rst_n)
    entry_done == (entry_valid & {entry_status[3] == DONE, entry_status[2] == DONE, entry_status[1] == DONE, entry_status[0] == DONE}));

  a_data_matches : assert property (@(posedge clk) disable iff (!rst_n)
    front_done |-> front_data == (front_kind == KIND_SPARSE || front_kind == KIND_DENSE));

  a_result_in_flight : assert property (@(posedge clk) disable iff (!rst_n)
    result_valid |-> entry_valid[result_entry] && entry_status[result_entry] == FLIGHT);

  a_replay_needs : assert property (@(posedge clk) disable iff (!rst_n)
    replay_valid |-> entry_valid[replay_entry] && entry_status[replay_entry] == NEED);

  a_replay_granted : assert property (@(posedge clk) disable iff (!rst_n)
    replay_granted |-> replay_valid);

  a_new_not_error : assert property (@(posedge clk) disable iff (!rst_n)
    new_granted |-> accept && !rd_error);

endmodule
