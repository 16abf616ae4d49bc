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

  logic [1:0] head;
  logic [1:0] tail;
  logic [2:0] count;

  // --------------------------------------------------------------------------
  // Accept and replay selection
  // --------------------------------------------------------------------------

  logic accept;

  assign rd_ready  = count != 3'd4;
  assign accept    = rd_valid && rd_ready;
  assign new_entry = tail;

  always_comb begin
    replay_valid = 1'b0;
    replay_entry = head;
    for (int age = 3; age >= 0; age--) begin
      if (entry_valid[head + 2'(age)] && entry_status[head + 2'(age)] == NEED) begin
        replay_valid = 1'b1;
        replay_entry = head + 2'(age);
      end
    end
  end

  assign replay_tile = entry_tile[replay_entry];

  // --------------------------------------------------------------------------
  // Head and dispatch
  // --------------------------------------------------------------------------

  logic        head_valid;
  logic        head_done;
  logic        head_error;
  logic [1:0]  head_kind;
  logic        head_data;
  logic        check_clear;
  logic        pop;
  logic        read_select;

  assign head_valid  = entry_valid[head];
  assign head_done   = head_valid && entry_status[head] == DONE;
  assign head_error  = entry_error[head];
  assign head_kind   = head_error ? KIND_ERROR : entry_state[head];
  assign head_data   = head_kind == KIND_SPARSE || head_kind == KIND_DENSE;
  assign check_clear = head_error || !chk_block;

  assign chk_tile = entry_tile[head];

  // The port owner is chosen from registers only, so that rc_ready (which
  // depends on rc_fill and rc_beats) never loops back through disp_ready.
  assign read_select = head_done && head_data && !fill_request;
  assign read_valid  = read_select && check_clear && disp_ready && link_run;
  assign read_addr   = {entry_tile[head], 1'b0};
  assign read_beats  = head_kind == KIND_SPARSE ? 2'd1 : 2'd2;

  assign disp_valid = head_done && check_clear && (!head_data || (read_select && rc_ready && link_run));
  assign disp_id    = entry_id[head];
  assign disp_kind  = head_kind;
  assign disp_len   = entry_len[head];

  assign pop = disp_valid && disp_ready;

  // --------------------------------------------------------------------------
  // Pointers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head  <= '0;
      tail  <= '0;
      count <= '0;
    end else begin
      if (accept) begin
        tail <= tail + 2'd1;
      end
      if (pop) begin
        head <= head + 2'd1;
      end
      count <= count + 3'(accept) - 3'(pop);
    end
  end

  // --------------------------------------------------------------------------
  // Entries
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

  always_ff @(posedge clk) begin
    for (int index = 0; index < 4; index++) begin
      if (!rst_n) begin
        entry_valid[index]  <= 1'b0;
        entry_status[index] <= NEED;
        entry_fill[index]   <= 1'b0;
      end else begin
        // freshness, lowest priority
        if (fresh_stale[index]) begin
          entry_status[index] <= NEED;
        end

        if (waiting_valid && waiting_entry == 2'(index)) begin
          entry_fill[index] <= waiting_fill;
        end

        if (replay_granted && replay_entry == 2'(index)) begin
          entry_status[index] <= FLIGHT;
        end

        // A result written in the same cycle as a broadcast was compared
        // against the merge register that already holds the change.
        if (result_valid && result_entry == 2'(index)) begin
          entry_status[index] <= result_hit ? DONE : MISS;
          entry_fill[index]   <= 1'b0;
        end

        if (pop && head == 2'(index)) begin
          entry_valid[index] <= 1'b0;
        end

        if (accept && tail == 2'(index)) begin
          entry_valid[index]  <= 1'b1;
          entry_status[index] <= rd_error ? DONE : (new_granted ? FLIGHT : NEED);
          entry_fill[index]   <= 1'b0;
        end
      end
    end
  end

  // payload, no reset needed
  always_ff @(posedge clk) begin
    for (int index = 0; index < 4; index++) begin
      if (accept && tail == 2'(index)) begin
        entry_id[index]    <= rd_id;
        entry_tile[index]  <= rd_tile;
        entry_error[index] <= rd_error;
        entry_len[index]   <= rd_len;
      end
      if (result_valid && result_entry == 2'(index)) begin
        entry_state[index] <= result_state;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Starvation guard
  // --------------------------------------------------------------------------

  logic [4:0] held_commits;
  logic       head_blocked;

  assign head_blocked = head_valid && !head_error && chk_block;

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

  a_result_in_flight : assert property (@(posedge clk) disable iff (!rst_n)
    result_valid |-> entry_valid[result_entry] && entry_status[result_entry] == FLIGHT);

  a_replay_needs : assert property (@(posedge clk) disable iff (!rst_n)
    replay_granted |-> replay_valid);

  a_new_not_error : assert property (@(posedge clk) disable iff (!rst_n)
    new_granted |-> accept && !rd_error);

endmodule
