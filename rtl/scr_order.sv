// ----------------------------------------------------------------------------
// scr_order.sv : ordering tracker, write-back and commit
// ----------------------------------------------------------------------------

module scr_order #(
  parameter int ENGINES = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // link state
  input  logic                    link_run,
  input  logic                    link_lost,

  // writes from the intake
  input  logic                    aw_valid,
  output logic                    aw_ready,
  output logic                    aw_full,
  input  logic [7:0]              aw_id,
  input  logic [26:0]             aw_tile,
  input  logic [1:0]              aw_kind,
  input  logic [8:0]              aw_offset,
  input  logic                    aw_pause,
  output logic                    hint_hold,

  // write tokens
  input  logic                    wt_valid,
  output logic                    wt_ready,
  input  logic [1023:0]           wt_data,
  input  logic                    wt_error,
  input  logic                    wt_held,
  input  logic                    wt_held_error,

  // read check
  input  logic [26:0]             chk_tile,
  output logic                    chk_block,

  // compressors
  output logic [ENGINES-1:0]      cmp_in_valid,
  input  logic [ENGINES-1:0]      cmp_in_ready,
  output logic [1023:0]           cmp_in_data,
  input  logic [ENGINES-1:0]      cmp_out_valid,
  output logic [ENGINES-1:0]      cmp_out_ready,
  input  logic [ENGINES*2-1:0]    cmp_out_state,
  input  logic [ENGINES*1024-1:0] cmp_out_data,

  // write-back to the memory side
  output logic                    wc_valid,
  input  logic                    wc_ready,
  output logic [27:0]             wc_addr,
  output logic [1:0]              wc_beats,
  output logic [7:0]              wc_mask,
  output logic [1023:0]           wc_data,
  input  logic                    wr_commit,

  // state updates
  output logic                    upd_valid,
  input  logic                    upd_ready,
  output logic [26:0]             upd_tile,
  output logic [1:0]              upd_state,
  input  logic                    upd_done,
  output logic                    commit_seen,

  // evictions
  input  logic                    ev_valid,
  output logic                    ev_ready,
  input  logic [27:0]             ev_addr,
  input  logic [7:0]              ev_mask,
  input  logic [511:0]            ev_data,
  output logic                    ev_commit,
  output logic                    ev_abort,

  // configuration
  output logic                    cfg_valid,
  input  logic                    cfg_ready,
  output logic [8:0]              cfg_offset,
  output logic [63:0]             cfg_value,
  input  logic                    cfg_done,
  input  logic                    cfg_error,

  // write responses
  output logic                    bq_valid,
  input  logic                    bq_ready,
  output logic [7:0]              bq_id,
  output logic                    bq_error
);

  localparam logic [1:0] KIND_NORMAL = 2'd0;
  localparam logic [1:0] KIND_CONFIG = 2'd2;

  localparam logic [1:0] STATE_ZERO     = 2'd0;
  localparam logic [1:0] STATE_DENSE    = 2'd2;
  localparam logic [1:0] STATE_RESERVED = 2'd3;

  localparam int ENTRIES      = 16;
  localparam int ORDER_DEPTH  = 8;
  localparam int COMMIT_DEPTH = 16;
  localparam int ISSUE_DEPTH  = 16;
  localparam int B_DEPTH      = 2;
  localparam int FLIGHT_DEPTH = 4;

  // tracker interface
  logic        tracker_alloc;
  logic [3:0]  tracker_alloc_slot;
  logic        tracker_full;
  logic        tracker_full_next;
  logic        tracker_arm;
  logic [3:0]  arm_slot;
  logic        tracker_retire;
  logic [3:0]  write_slot;
  logic [26:0] write_tile;
  logic [3:0]  retire_slot;
  logic        commit_pop;
  logic [1:0]  head_kind;
  logic [3:0]  done_entry;
  logic [3:0]  send_slot;
  logic [26:0] send_tile;

  // --------------------------------------------------------------------------
  // Write order
  // --------------------------------------------------------------------------

  // Every write holds a place here from AW until its result is collected.
  // The tag is the tracker slot of a normal write and the window offset of
  // a configuration write.

  logic [1:0] order_kind  [ORDER_DEPTH];
  logic [7:0] order_id    [ORDER_DEPTH];
  logic [8:0] order_tag   [ORDER_DEPTH];
  logic       order_fault [ORDER_DEPTH];

  logic [3:0] order_alloc_ptr;
  logic [3:0] order_pair_ptr;
  logic [3:0] order_collect_ptr;
  logic       order_full;

  logic       aw_normal;
  logic       aw_fire;

  assign order_full = (order_alloc_ptr - order_collect_ptr) == 4'(ORDER_DEPTH);

  assign aw_normal = aw_kind == KIND_NORMAL;
  assign aw_ready  = ~aw_pause & ~order_full & (~aw_normal | ~tracker_full);
  assign aw_fire   = aw_valid & aw_ready;

  assign tracker_alloc = aw_fire & aw_normal;

  // The intake's AW register is loaded a cycle before its write reaches
  // here, so AXI AW is held off one write early
  assign aw_full = tracker_full_next | ((order_alloc_ptr + 4'(aw_fire) - order_collect_ptr) >= 4'(ORDER_DEPTH));

  always_ff @(posedge clk) begin
    if (aw_fire) begin
      order_kind[order_alloc_ptr[2:0]] <= aw_kind;
      order_id[order_alloc_ptr[2:0]]   <= aw_id;
      order_tag[order_alloc_ptr[2:0]]  <= aw_normal ? {5'd0, tracker_alloc_slot} : aw_offset;
    end
  end

  // --------------------------------------------------------------------------
  // Token pairing and compressor dispatch
  // --------------------------------------------------------------------------

  logic [2:0]         pair_index;
  logic               pair_valid;
  logic [1:0]         pair_kind;
  logic [8:0]         pair_tag;
  logic               pair_compress;
  logic               pair_config;
  logic               pair_fire;
  logic [ENGINES-1:0] dispatch_engine;

  // one configuration write at a time between pairing and completion
  logic               config_held;
  logic [8:0]         config_offset;
  logic [63:0]        config_value;

  assign pair_index    = order_pair_ptr[2:0];
  assign pair_valid    = order_pair_ptr != order_alloc_ptr;
  assign pair_kind     = order_kind[pair_index];
  assign pair_tag      = order_tag[pair_index];
  assign pair_compress = pair_valid & (pair_kind == KIND_NORMAL) & ~wt_error;
  assign pair_config   = pair_valid & (pair_kind == KIND_CONFIG) & ~wt_error;

  always_comb begin
    if (!pair_valid) begin
      wt_ready = 1'b0;
    end else if (pair_compress) begin
      wt_ready = |(cmp_in_ready & dispatch_engine);
    end else if (pair_config) begin
      wt_ready = ~config_held;
    end else begin
      wt_ready = 1'b1;
    end
  end

  assign pair_fire   = wt_valid & wt_ready;

  assign cmp_in_valid = dispatch_engine & {ENGINES{wt_valid & pair_compress}};
  assign cmp_in_data  = wt_data;

  always_ff @(posedge clk) begin
    if (pair_fire) begin
      order_fault[pair_index] <= wt_error;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_fire & pair_config) begin
      config_offset <= pair_tag;
      config_value  <= wt_data[63:0];
    end
  end

  // --------------------------------------------------------------------------
  // Data held
  // --------------------------------------------------------------------------

  // The intake reports each burst whose data it holds, in AW order, and
  // only once its write is in this queue. Data in error arms nothing.
  logic [3:0] arm_ptr;

  assign tracker_arm = wt_held & ~wt_held_error & (order_kind[arm_ptr[2:0]] == KIND_NORMAL);
  assign arm_slot    = order_tag[arm_ptr[2:0]][3:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arm_ptr <= 4'd0;
    end else if (wt_held) begin
      arm_ptr <= arm_ptr + 4'd1;
    end
  end

  // Configuration writes from AW to completion. Write hints wait while one
  // is open, so that no line is fetched ahead of a STATE_BASE change.
  logic [3:0] config_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_open <= 4'd0;
    end else begin
      config_open <= config_open + 4'(aw_fire & (aw_kind == KIND_CONFIG)) - 4'(commit_pop & (head_kind == KIND_CONFIG));
    end
  end

  assign hint_hold = config_open != 4'd0;

  // --------------------------------------------------------------------------
  // Tracker entries
  // --------------------------------------------------------------------------

  scr_order_tracker #(
    .ENTRIES (ENTRIES)
  ) u_tracker (
    .clk         (clk),
    .rst_n       (rst_n),
    .alloc       (tracker_alloc),
    .alloc_tile  (aw_tile),
    .alloc_slot  (tracker_alloc_slot),
    .full        (tracker_full),
    .full_next   (tracker_full_next),
    .arm         (tracker_arm),
    .arm_slot    (arm_slot),
    .retire      (tracker_retire),
    .retire_slot (retire_slot),
    .write_slot  (write_slot),
    .write_tile  (write_tile),
    .update_slot (send_slot),
    .update_tile (send_tile),
    .chk_tile    (chk_tile),
    .chk_block   (chk_block)
  );

  // --------------------------------------------------------------------------
  // Result collection and write-back
  // --------------------------------------------------------------------------

  logic [2:0]         collect_index;
  logic               collect_valid;
  logic [1:0]         collect_kind;
  logic [7:0]         collect_id;
  logic               collect_fault;
  logic               collect_compressed;
  logic               collect_writes;
  logic               collect_ready;
  logic               collect_fire;
  logic               collect_write_fire;
  logic [ENGINES-1:0] collect_engine;

  logic               result_valid;
  logic [1:0]         result_state;
  logic [1023:0]      result_data;

  logic               eviction_select;
  logic               eviction_pending;
  logic               eviction_fire;
  logic               write_open;

  logic               commit_full;
  logic               issue_full;

  assign collect_index      = order_collect_ptr[2:0];
  assign collect_valid      = order_collect_ptr != order_pair_ptr;
  assign collect_kind       = order_kind[collect_index];
  assign collect_id         = order_id[collect_index];
  assign collect_fault      = order_fault[collect_index];
  assign collect_compressed = (collect_kind == KIND_NORMAL) & ~collect_fault;
  assign write_slot         = order_tag[collect_index][3:0];

  // result of the engine in turn
  always_comb begin
    result_state = '0;
    result_data  = '0;
    for (int e = 0; e < ENGINES; e++) begin
      result_state = result_state | ({2{collect_engine[e]}} & cmp_out_state[2*e +: 2]);
      result_data  = result_data | ({1024{collect_engine[e]}} & cmp_out_data[1024*e +: 1024]);
    end
  end

  assign result_valid   = |(cmp_out_valid & collect_engine);
  assign collect_writes = collect_compressed & (result_state != STATE_ZERO);
  assign collect_ready  = collect_valid & ~commit_full & (~collect_compressed | result_valid);

  // An eviction takes the write-back port ahead of the next write; only one
  // is in flight, matching the single victim register.
  assign eviction_select = ev_valid & ~eviction_pending;
  assign write_open      = link_run & ~issue_full;

  assign wc_valid = write_open & (eviction_select | (collect_ready & collect_writes));
  assign ev_ready = write_open & eviction_select & wc_ready;

  assign eviction_fire      = ev_valid & ev_ready;
  assign collect_fire       = collect_ready & (~collect_writes | (write_open & ~eviction_select & wc_ready));
  assign collect_write_fire = collect_fire & collect_writes;

  assign cmp_out_ready = collect_engine & {ENGINES{collect_fire & collect_compressed}};

  always_comb begin
    if (eviction_select) begin
      wc_addr  = ev_addr;
      wc_beats = 2'd1;
      wc_mask  = ev_mask;
      wc_data  = {512'd0, ev_data};
    end else begin
      wc_addr  = {write_tile, 1'b0};
      wc_beats = (result_state == STATE_DENSE) ? 2'd2 : 2'd1;
      wc_mask  = 8'hFF;
      wc_data  = result_data;
    end
  end

  // order pointers and engine turns
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_alloc_ptr   <= 4'd0;
      order_pair_ptr    <= 4'd0;
      order_collect_ptr <= 4'd0;
      dispatch_engine   <= ENGINES'(1);
      collect_engine    <= ENGINES'(1);
    end else begin
      if (aw_fire) begin
        order_alloc_ptr <= order_alloc_ptr + 4'd1;
      end
      if (pair_fire) begin
        order_pair_ptr <= order_pair_ptr + 4'd1;
      end
      if (collect_fire) begin
        order_collect_ptr <= order_collect_ptr + 4'd1;
      end
      if (pair_fire & pair_compress) begin
        dispatch_engine <= {dispatch_engine[ENGINES-2:0], dispatch_engine[ENGINES-1]};
      end
      if (collect_fire & collect_compressed) begin
        collect_engine <= {collect_engine[ENGINES-2:0], collect_engine[ENGINES-1]};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Issued writes
  // --------------------------------------------------------------------------

  // Memory writes in issue order, each waiting for its wr_commit pulse. An
  // entry names its commit queue entry, or marks an eviction.

  logic       issue_eviction [ISSUE_DEPTH];
  logic [3:0] issue_entry    [ISSUE_DEPTH];
  logic [4:0] issue_write_ptr;
  logic [4:0] issue_read_ptr;
  logic       issue_push;
  logic       issue_head_eviction;
  logic [3:0] issue_head_entry;
  logic       write_committed;

  logic [4:0] commit_write_ptr;

  assign issue_full          = (issue_write_ptr ^ issue_read_ptr) == 5'(ISSUE_DEPTH);
  assign issue_push          = eviction_fire | collect_write_fire;
  assign issue_head_eviction = issue_eviction[issue_read_ptr[3:0]];
  assign issue_head_entry    = issue_entry[issue_read_ptr[3:0]];
  assign write_committed     = wr_commit & ~issue_head_eviction;

  always_ff @(posedge clk) begin
    if (!rst_n || link_lost) begin
      issue_write_ptr <= 5'd0;
      issue_read_ptr  <= 5'd0;
    end else begin
      if (issue_push) begin
        issue_write_ptr <= issue_write_ptr + 5'd1;
      end
      if (wr_commit) begin
        issue_read_ptr <= issue_read_ptr + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_push) begin
      issue_eviction[issue_write_ptr[3:0]] <= eviction_select;
      issue_entry[issue_write_ptr[3:0]]    <= commit_write_ptr[3:0];
    end
  end

  // eviction outcome
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eviction_pending <= 1'b0;
      ev_commit        <= 1'b0;
      ev_abort         <= 1'b0;
    end else begin
      ev_commit <= wr_commit & issue_head_eviction;
      ev_abort  <= link_lost & (eviction_fire | (eviction_pending & ~(wr_commit & issue_head_eviction)));
      if (link_lost | (wr_commit & issue_head_eviction)) begin
        eviction_pending <= 1'b0;
      end else if (eviction_fire) begin
        eviction_pending <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Commit queue
  // --------------------------------------------------------------------------

  // Writes in AW order after collection. An entry that wrote memory is
  // settled by its wr_commit, or by a link loss, which marks it lost.

  logic [1:0]              commit_kind  [COMMIT_DEPTH];
  logic [7:0]              commit_id    [COMMIT_DEPTH];
  logic [3:0]              commit_slot  [COMMIT_DEPTH];
  logic [1:0]              commit_state [COMMIT_DEPTH];
  logic                    commit_fault [COMMIT_DEPTH];
  logic [COMMIT_DEPTH-1:0] commit_wrote;
  logic [COMMIT_DEPTH-1:0] commit_settled;
  logic [COMMIT_DEPTH-1:0] commit_lost;
  logic [COMMIT_DEPTH-1:0] commit_done;

  logic [4:0]              commit_read_ptr;

  assign commit_full = (commit_write_ptr ^ commit_read_ptr) == 5'(COMMIT_DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_write_ptr <= 5'd0;
      commit_read_ptr  <= 5'd0;
    end else begin
      if (collect_fire) begin
        commit_write_ptr <= commit_write_ptr + 5'd1;
      end
      if (commit_pop) begin
        commit_read_ptr <= commit_read_ptr + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (collect_fire) begin
      commit_kind[commit_write_ptr[3:0]]  <= collect_kind;
      commit_id[commit_write_ptr[3:0]]    <= collect_id;
      commit_slot[commit_write_ptr[3:0]]  <= write_slot;
      commit_state[commit_write_ptr[3:0]] <= collect_compressed ? result_state : STATE_ZERO;
      commit_fault[commit_write_ptr[3:0]] <= collect_fault;
    end
  end

  // settle and done flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_wrote   <= '0;
      commit_settled <= '0;
      commit_lost    <= '0;
      commit_done    <= '0;
    end else begin
      for (int i = 0; i < COMMIT_DEPTH; i++) begin
        if (collect_fire && commit_write_ptr[3:0] == 4'(i)) begin
          commit_done[i] <= 1'b0;
        end else if (upd_done && done_entry == 4'(i)) begin
          commit_done[i] <= 1'b1;
        end
      end
      for (int i = 0; i < COMMIT_DEPTH; i++) begin
        if (collect_fire && commit_write_ptr[3:0] == 4'(i)) begin
          commit_wrote[i]   <= collect_writes;
          commit_settled[i] <= ~collect_writes | link_lost;
          commit_lost[i]    <= collect_writes & link_lost;
        end else if (write_committed && issue_head_entry == 4'(i)) begin
          commit_settled[i] <= 1'b1;
        end else if (link_lost && commit_wrote[i] && !commit_settled[i]) begin
          commit_settled[i] <= 1'b1;
          commit_lost[i]    <= 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Update send
  // --------------------------------------------------------------------------

  // The send pointer walks the commit queue in order. A settled normal write
  // sends its state update, one with bad data is passed over, and a CONTROL
  // write holds the pointer until it has completed at the head, so that no
  // line becomes dirty during its flush.

  logic [4:0] send_ptr;
  logic [3:0] send_index;
  logic       send_valid;
  logic       send_settled;
  logic       send_update;
  logic       send_config;
  logic       send_skip;
  logic       send_load;
  logic       send_advance;

  logic       b_push;
  logic       b_push_error;
  logic       b_full;

  logic       busy_config;
  logic       config_finish;

  assign send_index   = send_ptr[3:0];
  assign send_valid   = send_ptr != commit_write_ptr;
  assign send_settled = send_valid & commit_settled[send_index];
  assign send_update  = (commit_kind[send_index] == KIND_NORMAL) & ~commit_fault[send_index];
  assign send_config  = (commit_kind[send_index] == KIND_CONFIG) & ~commit_fault[send_index];
  assign send_slot    = commit_slot[send_index];

  // updates in flight, oldest first
  logic [3:0] flight_entry [FLIGHT_DEPTH];
  logic [2:0] flight_write_ptr;
  logic [2:0] flight_read_ptr;
  logic       flight_full;
  logic       flight_empty;

  assign flight_full  = (flight_write_ptr ^ flight_read_ptr) == 3'(FLIGHT_DEPTH);
  assign flight_empty = flight_write_ptr == flight_read_ptr;
  assign done_entry   = flight_entry[flight_read_ptr[1:0]];

  assign send_load    = send_settled & send_update & ~flight_full & (~upd_valid | upd_ready);
  assign send_skip    = send_settled & ~send_update & ~send_config;
  assign send_advance = send_load | send_skip | config_finish;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_ptr         <= 5'd0;
      flight_write_ptr <= 3'd0;
      flight_read_ptr  <= 3'd0;
      upd_valid        <= 1'b0;
      commit_seen      <= 1'b0;
    end else begin
      commit_seen <= upd_done;
      if (send_advance) begin
        send_ptr <= send_ptr + 5'd1;
      end
      if (send_load) begin
        flight_write_ptr <= flight_write_ptr + 3'd1;
      end
      if (upd_done) begin
        flight_read_ptr <= flight_read_ptr + 3'd1;
      end
      if (send_load) begin
        upd_valid <= 1'b1;
      end else if (upd_ready) begin
        upd_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send_load) begin
      flight_entry[flight_write_ptr[1:0]] <= send_index;
      upd_tile  <= send_tile;
      upd_state <= commit_lost[send_index] ? STATE_RESERVED : commit_state[send_index];
    end
  end

  // --------------------------------------------------------------------------
  // Commit head
  // --------------------------------------------------------------------------

  logic [3:0] head_index;
  logic       head_valid;
  logic       head_settled;
  logic [7:0] head_id;
  logic       head_fault;
  logic       head_lost;
  logic       head_update;
  logic       head_config;
  logic       head_quick;
  logic       config_start;
  logic       update_finish;
  logic       quick_finish;

  assign head_index   = commit_read_ptr[3:0];
  assign head_valid   = commit_write_ptr != commit_read_ptr;
  assign head_settled = head_valid & commit_settled[head_index];
  assign head_kind    = commit_kind[head_index];
  assign head_id      = commit_id[head_index];
  assign head_fault   = commit_fault[head_index];
  assign head_lost    = commit_lost[head_index];
  assign head_update  = (head_kind == KIND_NORMAL) & ~head_fault;
  assign head_config  = (head_kind == KIND_CONFIG) & ~head_fault;
  assign head_quick   = ~head_update & ~head_config;

  // A write with bad data frees its tracker entry here, so it leaves only
  // in a cycle in which no update frees one. B space is checked at the
  // start of a CONTROL write, because its done pulse can not wait.
  assign update_finish = head_settled & head_update & commit_done[head_index] & ~b_full;
  assign quick_finish  = head_settled & head_quick & ~b_full & ~(upd_done & (head_kind == KIND_NORMAL));
  assign config_start  = head_settled & head_config & ~busy_config & ~b_full;
  assign config_finish = busy_config & cfg_done;

  assign commit_pop     = quick_finish | update_finish | config_finish;
  assign tracker_retire = upd_done | (quick_finish & (head_kind == KIND_NORMAL));
  assign retire_slot    = upd_done ? commit_slot[done_entry] : commit_slot[head_index];

  assign b_push = commit_pop;

  always_comb begin
    if (update_finish) begin
      b_push_error = head_lost;
    end else if (config_finish) begin
      b_push_error = cfg_error;
    end else begin
      b_push_error = 1'b1;
    end
  end

  // configuration requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_config <= 1'b0;
      config_held <= 1'b0;
      cfg_valid   <= 1'b0;
    end else begin
      if (config_start) begin
        busy_config <= 1'b1;
        cfg_valid   <= 1'b1;
      end else begin
        if (cfg_ready) begin
          cfg_valid <= 1'b0;
        end
        if (config_finish) begin
          busy_config <= 1'b0;
        end
      end
      if (config_finish) begin
        config_held <= 1'b0;
      end else if (pair_fire & pair_config) begin
        config_held <= 1'b1;
      end
    end
  end

  assign cfg_offset = config_offset;
  assign cfg_value  = config_value;

  // --------------------------------------------------------------------------
  // B queue
  // --------------------------------------------------------------------------

  logic [7:0] b_id    [B_DEPTH];
  logic       b_error [B_DEPTH];
  logic       b_write_ptr;
  logic       b_read_ptr;
  logic [1:0] b_count;
  logic       b_pop;

  assign b_full   = b_count == 2'(B_DEPTH);
  assign bq_valid = b_count != 2'd0;
  assign bq_id    = b_id[b_read_ptr];
  assign bq_error = b_error[b_read_ptr];
  assign b_pop    = bq_valid & bq_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_write_ptr <= 1'b0;
      b_read_ptr  <= 1'b0;
      b_count     <= 2'd0;
    end else begin
      b_count <= b_count + 2'(b_push) - 2'(b_pop);
      if (b_push) begin
        b_write_ptr <= ~b_write_ptr;
      end
      if (b_pop) begin
        b_read_ptr <= ~b_read_ptr;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (b_push) begin
      b_id[b_write_ptr]    <= head_id;
      b_error[b_write_ptr] <= b_push_error;
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  commit_expected : assert property (@(posedge clk) disable iff (!rst_n)
    wr_commit |-> issue_write_ptr != issue_read_ptr);

  arm_in_order : assert property (@(posedge clk) disable iff (!rst_n)
    (arm_ptr - order_collect_ptr) <= (order_alloc_ptr - order_collect_ptr));

  held_known : assert property (@(posedge clk) disable iff (!rst_n)
    wt_held |-> arm_ptr != order_alloc_ptr);

  held_before_pair : assert property (@(posedge clk) disable iff (!rst_n)
    pair_fire |-> arm_ptr != order_pair_ptr);

  update_expected : assert property (@(posedge clk) disable iff (!rst_n)
    upd_done |-> ~flight_empty);

  update_settled : assert property (@(posedge clk) disable iff (!rst_n)
    upd_done |-> commit_settled[done_entry] & ~commit_done[done_entry]);

  send_not_behind : assert property (@(posedge clk) disable iff (!rst_n)
    (send_ptr - commit_read_ptr) <= (commit_write_ptr - commit_read_ptr));

  config_alone : assert property (@(posedge clk) disable iff (!rst_n)
    config_start |-> flight_empty & ~upd_valid & (send_ptr == commit_read_ptr));

  head_done_sent : assert property (@(posedge clk) disable iff (!rst_n)
    head_valid & commit_done[head_index] |-> send_ptr != commit_read_ptr);

  config_expected : assert property (@(posedge clk) disable iff (!rst_n)
    cfg_done |-> busy_config & ~cfg_valid);

  b_room : assert property (@(posedge clk) disable iff (!rst_n)
    b_push |-> ~b_full | b_pop);

  commit_room : assert property (@(posedge clk) disable iff (!rst_n)
    collect_fire |-> ~commit_full);

  one_eviction : assert property (@(posedge clk) disable iff (!rst_n)
    eviction_fire |-> ~eviction_pending);

  state_defined : assert property (@(posedge clk) disable iff (!rst_n)
    collect_fire & collect_compressed |-> result_state != STATE_RESERVED);

endmodule
