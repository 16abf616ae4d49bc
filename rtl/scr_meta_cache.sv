// ----------------------------------------------------------------------------
// scr_meta_cache.sv : tile-state metadata cache
// ----------------------------------------------------------------------------

module scr_meta_cache (
  input  logic          clk,
  input  logic          rst_n,

  // memory-side link
  input  logic          link_run,
  input  logic          link_lost,
  output logic          aw_pause,

  // reads from intake
  input  logic          rd_valid,
  output logic          rd_ready,
  input  logic [7:0]    rd_id,
  input  logic [26:0]   rd_tile,
  input  logic          rd_error,
  input  logic [7:0]    rd_len,

  // tracker check
  output logic [26:0]   chk_tile,
  input  logic          chk_block,
  input  logic          commit_seen,

  // dispatch to the response builder
  output logic          disp_valid,
  input  logic          disp_ready,
  output logic [7:0]    disp_id,
  output logic [1:0]    disp_kind,
  output logic [7:0]    disp_len,

  // read commands
  output logic          rc_valid,
  input  logic          rc_ready,
  output logic [27:0]   rc_addr,
  output logic [1:0]    rc_beats,
  output logic          rc_fill,
  output logic [2:0]    rc_qword,

  // fill data
  input  logic          fl_valid,
  output logic          fl_ready,
  input  logic [63:0]   fl_data,

  // prefetch hints of accepted writes
  input  logic          hint_valid,
  input  logic [26:0]   hint_tile,

  // state updates
  input  logic          upd_valid,
  output logic          upd_ready,
  input  logic [26:0]   upd_tile,
  input  logic [1:0]    upd_state,
  output logic          upd_done,

  // evictions
  output logic          ev_valid,
  input  logic          ev_ready,
  output logic [27:0]   ev_addr,
  output logic [7:0]    ev_mask,
  output logic [511:0]  ev_data,
  input  logic          ev_commit,
  input  logic          ev_abort,

  // configuration
  input  logic          cfg_valid,
  output logic          cfg_ready,
  input  logic [8:0]    cfg_offset,
  // only the base field and the control bits are defined
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]   cfg_value,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic          cfg_done,
  output logic          cfg_error
);

  // --------------------------------------------------------------------------
  // Declarations
  // --------------------------------------------------------------------------

  // sequencer states
  typedef enum logic [2:0] {
    SEQ_IDLE,
    SEQ_SCAN,
    SEQ_CHECK,
    SEQ_MOVE,
    SEQ_COMMIT,
    SEQ_FINISH,
    SEQ_DRAIN,
    SEQ_DONE
  } seq_state_t;

  localparam logic [8:0] OFFSET_STATE_BASE = 9'd0;
  localparam logic [8:0] OFFSET_CONTROL    = 9'd16;
  localparam logic [8:0] OFFSET_PREFETCH   = 9'd32;

  // configuration
  logic [8:0]  state_base;
  seq_state_t  seq_state;
  logic [7:0]  scan_set;
  logic        scan_dirty;
  logic        do_invalidate;
  logic        cfg_failed;
  logic        read_ahead;
  logic        write_ahead;
  logic        alloc_block;
  logic        clear_all;

  // macros
  logic         macro_ce;
  logic         macro_we;
  logic [7:0]   macro_addr;
  logic [127:0] data_lo_rdata;
  logic [127:0] data_hi_rdata;
  logic [63:0]  tag_rdata;

  // merge register
  logic             merge_held;
  logic [7:0]       merge_set;
  logic [3:0][13:0] merge_tag;
  logic [3:0][63:0] merge_line;
  logic             merge_changed;
  logic             load_pending;
  logic [7:0]       load_set;
  logic             merge_waited;

  // bits of the merge register set
  logic [3:0] set_valid;
  logic [3:0] set_dirty;
  logic [1:0] set_replace;

  // read queue
  logic        replay_valid;
  logic [1:0]  replay_entry;
  logic [26:0] replay_tile;
  logic [1:0]  new_entry;
  logic        read_valid;
  logic [27:0] read_addr;
  logic [1:0]  read_beats;

  // slot arbitration
  logic        new_lookup;
  logic        lookup_demand;
  logic        probe_ready;
  logic        merge_need;
  logic        grant_merge;
  logic        grant_replay;
  logic        grant_new;
  logic        grant_probe;
  logic        grant_background;
  logic        grant_lookup;
  logic [26:0] lookup_tile;

  // compare stage
  logic        compare_valid;
  logic        compare_probe;
  logic [1:0]  compare_entry;
  logic [13:0] compare_tag;
  logic [4:0]  compare_slot;
  logic [21:0] compare_line;
  logic        compare_bypass;
  logic [3:0]  compare_ways;
  logic        compare_hit;
  logic [1:0]  compare_state;

  // miss stage
  logic        stage_valid;
  logic        stage_probe;
  logic [1:0]  stage_entry;
  logic        stage_hit;
  logic [21:0] stage_line;
  logic        stage_slot0;
  logic        stage_miss;
  logic        demand_alloc;
  logic        probe_alloc;

  // miss registers
  logic        alloc_valid;
  logic [21:0] alloc_line;
  logic [3:0]  free_count;
  logic        miss_empty;
  logic        query_lookup_hit;
  logic        query_update_hit;
  logic        fill_request;
  logic [21:0] fill_line;
  logic        fill_sent;
  logic        fill_taken;
  logic [21:0] return_line;
  logic        return_pending;

  // prefetch
  logic        prefetch_seen;
  logic [21:0] prefetch_base;
  logic        prefetch_trigger;
  logic [2:0]  probe_left;
  logic [21:0] probe_line;
  logic        hint_pending;
  logic [21:0] hint_line;
  logic        hint_slot0;
  logic        hint_seen;
  logic [21:0] hint_base;
  logic        hint_new;
  logic        hint_trigger;

  // operations on the merge register
  logic        update_held;
  logic [26:0] update_tile;
  logic [1:0]  update_state;
  logic        install_valid;
  logic [21:0] install_line;
  logic [63:0] install_data;
  logic        op_install;
  logic        op_update;
  logic        op_flush;
  logic        op_active;
  logic [7:0]  op_set;
  logic        merge_ready;
  logic [1:0]  free_way;
  logic        has_free;
  logic [1:0]  install_way;
  logic        install_victim;
  logic        install_go;
  logic [3:0]  update_match;
  logic [1:0]  update_way;
  logic        update_hit;
  logic        update_go;
  logic        update_alloc;
  logic [1:0]  flush_way;
  logic        flush_any;
  logic        flush_go;
  logic        flush_next_set;

  // bit writes
  logic        bits_write;
  logic [3:0]  bits_valid;
  logic [3:0]  bits_dirty;
  logic [1:0]  bits_replace;

  // freshness
  logic        fresh_valid;
  logic        fresh_fill;
  logic [26:0] fresh_tile;

  // victim register
  logic        victim_busy;
  logic        victim_sent;
  logic [21:0] victim_line;
  logic [63:0] victim_data;
  logic [7:0]  victim_mask;
  logic        victim_capture;
  logic [1:0]  victim_way;

  // --------------------------------------------------------------------------
  // Metadata macros
  // --------------------------------------------------------------------------

  scr_sram_256x128 u_data_lo (
    .clk   (clk),
    .ce    (macro_ce),
    .we    (macro_we),
    .addr  (macro_addr),
    .wdata ({merge_line[1], merge_line[0]}),
    .rdata (data_lo_rdata)
  );

  scr_sram_256x128 u_data_hi (
    .clk   (clk),
    .ce    (macro_ce),
    .we    (macro_we),
    .addr  (macro_addr),
    .wdata ({merge_line[3], merge_line[2]}),
    .rdata (data_hi_rdata)
  );

  scr_sram_256x64 u_tag (
    .clk   (clk),
    .ce    (macro_ce),
    .we    (macro_we),
    .addr  (macro_addr),
    .wdata ({8'd0, merge_tag[3], merge_tag[2], merge_tag[1], merge_tag[0]}),
    .rdata (tag_rdata)
  );

  // --------------------------------------------------------------------------
  // Valid, dirty and replacement bits
  // --------------------------------------------------------------------------

  logic [7:0] merge_set_next;

  assign merge_set_next = load_pending ? load_set : merge_set;

  scr_meta_bits u_bits (
    .clk           (clk),
    .rst_n         (rst_n),
    .write_en      (bits_write),
    .write_set     (merge_set),
    .write_valid   (bits_valid),
    .write_dirty   (bits_dirty),
    .write_replace (bits_replace),
    .clear_all     (clear_all),
    .lookup_set    (lookup_tile[12:5]),
    .lookup_valid  (compare_ways),
    .merge_set     (merge_set_next),
    .merge_valid   (set_valid),
    .merge_dirty   (set_dirty),
    .merge_replace (set_replace),
    .scan_set      (scan_set),
    .scan_dirty    (scan_dirty)
  );

  // --------------------------------------------------------------------------
  // Read queue and dispatch
  // --------------------------------------------------------------------------

  logic waiting_valid;
  logic waiting_fill;
  logic retry_misses;

  scr_meta_queue u_queue (
    .clk            (clk),
    .rst_n          (rst_n),
    .link_run       (link_run),
    .rd_valid       (rd_valid),
    .rd_ready       (rd_ready),
    .rd_id          (rd_id),
    .rd_tile        (rd_tile),
    .rd_error       (rd_error),
    .rd_len         (rd_len),
    .new_granted    (grant_new),
    .new_entry      (new_entry),
    .replay_valid   (replay_valid),
    .replay_entry   (replay_entry),
    .replay_tile    (replay_tile),
    .replay_granted (grant_replay),
    .result_valid   (compare_valid && !compare_probe),
    .result_entry   (compare_entry),
    .result_hit     (compare_hit),
    .result_state   (compare_state),
    .waiting_valid  (waiting_valid),
    .waiting_entry  (stage_entry),
    .waiting_fill   (waiting_fill),
    .fresh_valid    (fresh_valid),
    .fresh_fill     (fresh_fill),
    .fresh_tile     (fresh_tile),
    .retry_misses   (retry_misses),
    .chk_tile       (chk_tile),
    .chk_block      (chk_block),
    .commit_seen    (commit_seen),
    .aw_pause       (aw_pause),
    .disp_valid     (disp_valid),
    .disp_ready     (disp_ready),
    .disp_id        (disp_id),
    .disp_kind      (disp_kind),
    .disp_len       (disp_len),
    .fill_request   (fill_request),
    .read_valid     (read_valid),
    .rc_ready       (rc_ready),
    .read_addr      (read_addr),
    .read_beats     (read_beats)
  );

  // --------------------------------------------------------------------------
  // Macro slot arbitration
  // --------------------------------------------------------------------------

  // Lookups (replay, new read) take the slot first. A merge operation that
  // lost once wins the next cycle, so it never waits twice in a row and a
  // lookup is never delayed by more than one cycle.
  assign new_lookup    = rd_valid && rd_ready && !rd_error;
  assign lookup_demand = replay_valid || new_lookup;
  assign probe_ready   = probe_left != 3'd0 && !alloc_block;
  assign merge_need    = op_active && !merge_ready && !load_pending;

  assign grant_merge      = merge_need && (merge_waited || !lookup_demand);
  assign grant_replay     = !grant_merge && replay_valid;
  assign grant_new        = !grant_merge && !replay_valid && new_lookup;
  assign grant_probe      = !grant_merge && !lookup_demand && probe_ready;
  assign grant_background = !grant_merge && !lookup_demand && !probe_ready && merge_changed;
  assign grant_lookup     = grant_replay || grant_new || grant_probe;

  // The lookup address does not wait for the merge decision: when a merge
  // operation takes the slot, the lookup reads are simply not used.
  always_comb begin
    lookup_tile = {probe_line, 5'd0};
    if (replay_valid) begin
      lookup_tile = replay_tile;
    end else if (new_lookup) begin
      lookup_tile = rd_tile;
    end
  end

  assign macro_ce   = grant_merge || grant_lookup || grant_background;
  assign macro_we   = (grant_merge && merge_changed) || grant_background;
  assign macro_addr = macro_we ? merge_set : (grant_merge ? op_set : lookup_tile[12:5]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_waited <= 1'b0;
    end else begin
      merge_waited <= merge_need && !grant_merge;
    end
  end

  // --------------------------------------------------------------------------
  // Compare stage
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= grant_lookup;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_lookup) begin
      compare_probe  <= grant_probe;
      compare_entry  <= replay_valid ? replay_entry : new_entry;
      compare_tag    <= lookup_tile[26:13];
      compare_slot   <= lookup_tile[4:0];
      compare_line   <= lookup_tile[26:5];
      compare_bypass <= load_pending ? load_set == lookup_tile[12:5] : merge_held && merge_set == lookup_tile[12:5];
    end
  end

  // Critical path: macro output to the queue entry. Only the tag compare,
  // the bypass select, the hit and the 2-bit state select sit here.
  logic [3:0][13:0] macro_tag;
  logic [3:0][63:0] macro_line;
  logic [3:0]       way_hit;
  logic [3:0][1:0]  way_state;

  assign macro_line[0] = data_lo_rdata[63:0];
  assign macro_line[1] = data_lo_rdata[127:64];
  assign macro_line[2] = data_hi_rdata[63:0];
  assign macro_line[3] = data_hi_rdata[127:64];

  always_comb begin
    compare_hit   = 1'b0;
    compare_state = 2'd0;
    for (int way = 0; way < 4; way++) begin
      macro_tag[way] = tag_rdata[14*way +: 14];
      if (compare_bypass) begin
        way_hit[way]   = compare_ways[way] && merge_tag[way] == compare_tag;
        way_state[way] = merge_line[way][2*compare_slot +: 2];
      end else begin
        way_hit[way]   = compare_ways[way] && macro_tag[way] == compare_tag;
        way_state[way] = macro_line[way][2*compare_slot +: 2];
      end
      compare_hit   = compare_hit | way_hit[way];
      compare_state = compare_state | (way_state[way] & {2{way_hit[way]}});
    end
  end

  // --------------------------------------------------------------------------
  // Miss stage
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= compare_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (compare_valid) begin
      stage_probe <= compare_probe;
      stage_entry <= compare_entry;
      stage_hit   <= compare_hit;
      stage_line  <= compare_line;
      stage_slot0 <= compare_slot == 5'd0;
    end
  end

  // An install that landed during the compare cycle still holds its miss
  // register here, so the line is never requested twice.
  assign stage_miss    = stage_valid && !stage_hit;
  assign demand_alloc  = stage_miss && !stage_probe && !query_lookup_hit && free_count != 4'd0 && !alloc_block && !update_alloc;
  assign probe_alloc   = stage_miss && stage_probe && !query_lookup_hit && free_count > 4'd2 && !alloc_block && !update_alloc
                         && !(victim_busy && victim_line == stage_line);
  assign waiting_valid = stage_miss && !stage_probe;
  assign waiting_fill  = query_lookup_hit || demand_alloc;

  assign alloc_valid = update_alloc || demand_alloc || probe_alloc;
  assign alloc_line  = update_alloc ? update_tile[26:5] : stage_line;

  scr_meta_miss u_miss (
    .clk               (clk),
    .rst_n             (rst_n),
    .link_run          (link_run),
    .link_lost         (link_lost),
    .alloc_valid       (alloc_valid),
    .alloc_line        (alloc_line),
    .free_count        (free_count),
    .empty             (miss_empty),
    .query_lookup_line (stage_line),
    .query_lookup_hit  (query_lookup_hit),
    .query_update_line (update_tile[26:5]),
    .query_update_hit  (query_update_hit),
    .victim_busy       (victim_busy),
    .victim_line       (victim_line),
    .fill_request      (fill_request),
    .fill_line         (fill_line),
    .fill_sent         (fill_sent),
    .fill_taken        (fill_taken),
    .return_line       (return_line),
    .return_pending    (return_pending),
    .release_oldest    (fresh_valid && fresh_fill)
  );

  // --------------------------------------------------------------------------
  // Prefetch
  // --------------------------------------------------------------------------

  assign prefetch_trigger = stage_valid && !stage_probe && (stage_slot0 || !stage_hit) && !(prefetch_seen && prefetch_base == stage_line) && stage_line != '1 && !alloc_block && read_ahead;

  // A write hint probes its own line, and the next three from slot 0. It
  // waits while a probe sequence runs, and a newer write replaces it. A
  // read prefetch cuts a running hint sequence, which then starts again.
  logic        hint_active;
  logic        hint_cut;
  logic        hint_end;
  logic [21:0] hint_run_line;

  assign hint_new     = !(hint_seen && hint_base == hint_line);
  assign hint_trigger = hint_pending && hint_new && probe_left == 3'd0 && !prefetch_trigger && !alloc_block;
  assign hint_cut     = hint_active && (prefetch_trigger || alloc_block);
  assign hint_end     = hint_active && !hint_cut && grant_probe && (probe_left == 3'd1 || probe_line == '1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hint_pending <= 1'b0;
      hint_active  <= 1'b0;
      hint_seen    <= 1'b0;
      hint_slot0   <= 1'b0;
    end else begin
      if (hint_valid) begin
        hint_slot0 <= hint_tile[4:0] == 5'd0 || (hint_slot0 && hint_line == hint_tile[26:5]);
      end
      if (hint_valid || hint_cut) begin
        hint_pending <= 1'b1;
      end else if (hint_trigger || !hint_new) begin
        hint_pending <= 1'b0;
      end
      if (hint_trigger) begin
        hint_active <= 1'b1;
      end else if (hint_cut || hint_end) begin
        hint_active <= 1'b0;
      end
      if (hint_end) begin
        hint_seen <= 1'b1;
      end
    end
  end

  // A later hint of the same line keeps the first one's slot-0 request.
  // hint_slot0 reads its own value, so it is reset. hint_line is read only
  // behind hint_slot0, hint_pending and hint_seen, which are clear until
  // the first hint.
  always_ff @(posedge clk) begin
    if (hint_valid) begin
      hint_line <= hint_tile[26:5];
    end
    if (hint_trigger) begin
      hint_run_line <= hint_line;
    end
    if (hint_end) begin
      hint_base <= hint_run_line;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_seen <= 1'b0;
      probe_left    <= '0;
    end else if (alloc_block) begin
      probe_left <= '0;
    end else if (prefetch_trigger) begin
      prefetch_seen <= 1'b1;
      probe_left    <= 3'd3;
    end else if (hint_trigger) begin
      probe_left <= hint_slot0 && write_ahead ? 3'd4 : 3'd1;
    end else if (grant_probe) begin
      probe_left <= probe_line == '1 ? 3'd0 : probe_left - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (prefetch_trigger) begin
      prefetch_base <= stage_line;
      probe_line    <= stage_line + 22'd1;
    end else if (hint_trigger) begin
      probe_line <= hint_line;
    end else if (grant_probe) begin
      probe_line <= probe_line + 22'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Read commands
  // --------------------------------------------------------------------------

  // Fills own the port whenever one is waiting, data reads otherwise. The
  // owner comes from a register, and link_run gates only the valid.
  assign rc_valid  = fill_request && link_run || read_valid;
  assign rc_addr   = fill_request ? {state_base, fill_line[21:3]} : read_addr;
  assign rc_beats  = fill_request ? 2'd1 : read_beats;
  assign rc_fill   = fill_request;
  assign rc_qword  = fill_request ? fill_line[2:0] : 3'd0;
  assign fill_sent = fill_request && link_run && rc_ready;

  // --------------------------------------------------------------------------
  // Fill returns
  // --------------------------------------------------------------------------

  assign fl_ready   = !install_valid && link_run;
  assign fill_taken = fl_valid && fl_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      install_valid <= 1'b0;
    end else if (fill_taken) begin
      install_valid <= 1'b1;
    end else if (install_go) begin
      install_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_taken) begin
      install_line <= return_line;
      install_data <= fl_data;
    end
  end

  // --------------------------------------------------------------------------
  // Merge register operations
  // --------------------------------------------------------------------------

  // Updates are taken into a register at once, so that upd_ready does not
  // depend on the tile.
  assign upd_ready = !update_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_held <= 1'b0;
    end else if (upd_valid && upd_ready) begin
      update_held <= 1'b1;
    end else if (update_go) begin
      update_held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (upd_valid && upd_ready) begin
      update_tile  <= upd_tile;
      update_state <= upd_state;
    end
  end

  // One operation owns the merge register at a time: install, then update,
  // then a flush move. Each first brings its set into the register.
  assign op_install  = install_valid;
  assign op_update   = !install_valid && update_held;
  assign op_flush    = !install_valid && !update_held && seq_state == SEQ_MOVE;
  assign op_active   = op_install || op_update || op_flush;

  // Each source is compared on its own, ahead of the operation select.
  logic install_set_held;
  logic update_set_held;
  logic flush_set_held;

  assign install_set_held = merge_held && merge_set == install_line[7:0];
  assign update_set_held  = merge_held && merge_set == update_tile[12:5];
  assign flush_set_held   = merge_held && merge_set == scan_set;

  always_comb begin
    merge_ready = flush_set_held;
    if (op_install) begin
      merge_ready = install_set_held;
    end else if (op_update) begin
      merge_ready = update_set_held;
    end
  end

  always_comb begin
    op_set = scan_set;
    if (op_install) begin
      op_set = install_line[7:0];
    end else if (op_update) begin
      op_set = update_tile[12:5];
    end
  end

  // install: an invalid way, else the round-robin way
  always_comb begin
    free_way = 2'd0;
    for (int way = 3; way >= 0; way--) begin
      if (!set_valid[way]) begin
        free_way = 2'(way);
      end
    end
  end

  assign has_free       = set_valid != 4'hF;
  assign install_way    = has_free ? free_way : set_replace;
  assign install_victim = set_valid[install_way] && set_dirty[install_way];
  assign install_go     = op_install && merge_ready && !(install_victim && victim_busy);

  // update: merge the state, or fetch the line first
  always_comb begin
    update_way = 2'd0;
    for (int way = 0; way < 4; way++) begin
      update_match[way] = set_valid[way] && merge_tag[way] == update_tile[26:13];
      if (update_match[way]) begin
        update_way = 2'(way);
      end
    end
  end

  assign update_hit   = |update_match;
  assign update_go    = op_update && merge_ready && update_hit;
  assign update_alloc = op_update && merge_ready && !update_hit && !query_update_hit && free_count != 4'd0 && !alloc_block;

  // flush: lowest dirty way of the set
  always_comb begin
    flush_way = 2'd0;
    for (int way = 3; way >= 0; way--) begin
      if (set_dirty[way]) begin
        flush_way = 2'(way);
      end
    end
  end

  assign flush_any      = |set_dirty;
  assign flush_go       = op_flush && merge_ready && flush_any && !victim_busy;
  assign flush_next_set = op_flush && merge_ready && !flush_any;

  // bit writes
  always_comb begin
    bits_write   = install_go || update_go || flush_go;
    bits_valid   = set_valid;
    bits_dirty   = set_dirty;
    bits_replace = set_replace;
    if (install_go) begin
      bits_valid[install_way] = 1'b1;
      bits_dirty[install_way] = 1'b0;
      if (!has_free) begin
        bits_replace = set_replace + 2'd1;
      end
    end else if (update_go) begin
      bits_dirty[update_way] = 1'b1;
    end else if (flush_go) begin
      bits_dirty[flush_way] = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Merge register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_held    <= 1'b0;
      merge_changed <= 1'b0;
      load_pending  <= 1'b0;
    end else begin
      load_pending <= grant_merge && !merge_changed;
      if (grant_merge && !merge_changed) begin
        merge_held <= 1'b0;
      end else if (load_pending) begin
        merge_held <= 1'b1;
      end
      // A change landing in the write-back cycle keeps the register changed.
      if (install_go || update_go) begin
        merge_changed <= 1'b1;
      end else if (macro_we) begin
        merge_changed <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant_merge && !merge_changed) begin
      load_set <= op_set;
    end
    if (load_pending) begin
      merge_set <= load_set;
      for (int way = 0; way < 4; way++) begin
        merge_tag[way] <= tag_rdata[14*way +: 14];
      end
      merge_line[0] <= data_lo_rdata[63:0];
      merge_line[1] <= data_lo_rdata[127:64];
      merge_line[2] <= data_hi_rdata[63:0];
      merge_line[3] <= data_hi_rdata[127:64];
    end else if (install_go) begin
      merge_tag[install_way]  <= install_line[21:8];
      merge_line[install_way] <= install_data;
    end else if (update_go) begin
      for (int slot = 0; slot < 32; slot++) begin
        if (update_tile[4:0] == 5'(slot)) begin
          merge_line[update_way][2*slot +: 2] <= update_state;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Freshness broadcast
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh_valid <= 1'b0;
      fresh_fill  <= 1'b0;
    end else begin
      fresh_valid <= install_go || update_go;
      fresh_fill  <= install_go;
    end
  end

  always_ff @(posedge clk) begin
    if (install_go) begin
      fresh_tile <= {install_line, 5'd0};
    end else if (update_go) begin
      fresh_tile <= update_tile;
    end
  end

  assign upd_done = fresh_valid && !fresh_fill;

  // --------------------------------------------------------------------------
  // Victim register and eviction
  // --------------------------------------------------------------------------

  assign victim_capture = (install_go && install_victim) || flush_go;
  assign victim_way     = install_go ? install_way : flush_way;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim_busy <= 1'b0;
      victim_sent <= 1'b0;
    end else if (victim_capture) begin
      victim_busy <= 1'b1;
      victim_sent <= 1'b0;
    end else if (ev_commit) begin
      victim_busy <= 1'b0;
      victim_sent <= 1'b0;
    end else if (ev_abort) begin
      victim_sent <= 1'b0;
    end else if (ev_valid && ev_ready) begin
      victim_sent <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (victim_capture) begin
      victim_line <= {merge_tag[victim_way], merge_set};
      victim_data <= merge_line[victim_way];
      victim_mask <= 8'd1 << merge_set[2:0];
    end
  end

  assign ev_valid = victim_busy && !victim_sent && link_run;
  assign ev_addr  = {state_base, victim_line[21:3]};
  assign ev_mask  = victim_mask;

  always_comb begin
    for (int qword = 0; qword < 8; qword++) begin
      ev_data[64*qword +: 64] = victim_data & {64{victim_mask[qword]}};
    end
  end

  // --------------------------------------------------------------------------
  // Configuration and flush sequencer
  // --------------------------------------------------------------------------

  logic cfg_take;

  assign cfg_ready   = seq_state == SEQ_IDLE;
  assign cfg_take    = cfg_valid && cfg_ready;
  assign alloc_block = seq_state == SEQ_DRAIN;

  // Valid bits are cleared only when no fill is in flight, so that no line
  // fetched before the invalidate is installed after it.
  assign clear_all    = seq_state == SEQ_DRAIN && miss_empty && !install_valid;
  assign retry_misses = clear_all;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_state     <= SEQ_IDLE;
      scan_set      <= '0;
      do_invalidate <= 1'b0;
      cfg_failed    <= 1'b0;
      state_base    <= '0;
      read_ahead    <= 1'b1;
      write_ahead   <= 1'b1;
    end else begin
      case (seq_state)
        SEQ_IDLE: begin
          if (cfg_take) begin
            cfg_failed    <= 1'b0;
            do_invalidate <= cfg_value[1];
            scan_set      <= '0;
            seq_state     <= SEQ_DONE;
            if (cfg_offset == OFFSET_STATE_BASE) begin
              state_base <= cfg_value[33:25];
            end else if (cfg_offset == OFFSET_CONTROL) begin
              if (cfg_value[0]) begin
                seq_state <= SEQ_SCAN;
              end else if (cfg_value[1]) begin
                seq_state <= SEQ_DRAIN;
              end
            end else if (cfg_offset == OFFSET_PREFETCH) begin
              read_ahead  <= cfg_value[0];
              write_ahead <= cfg_value[1];
            end else begin
              cfg_failed <= 1'b1;
            end
          end
        end

        // The dirty bits of the set are read into a register first.
        SEQ_SCAN: begin
          seq_state <= SEQ_CHECK;
        end

        SEQ_CHECK: begin
          if (scan_dirty) begin
            seq_state <= SEQ_MOVE;
          end else if (scan_set == 8'hFF) begin
            seq_state <= SEQ_FINISH;
          end else begin
            scan_set  <= scan_set + 8'd1;
            seq_state <= SEQ_SCAN;
          end
        end

        SEQ_MOVE: begin
          if (flush_go) begin
            seq_state <= SEQ_COMMIT;
          end else if (flush_next_set) begin
            if (scan_set == 8'hFF) begin
              seq_state <= SEQ_FINISH;
            end else begin
              scan_set  <= scan_set + 8'd1;
              seq_state <= SEQ_SCAN;
            end
          end
        end

        SEQ_COMMIT: begin
          if (!victim_busy) begin
            seq_state <= SEQ_MOVE;
          end
        end

        SEQ_FINISH: begin
          if (!victim_busy) begin
            seq_state <= do_invalidate ? SEQ_DRAIN : SEQ_DONE;
          end
        end

        SEQ_DRAIN: begin
          if (clear_all) begin
            seq_state <= SEQ_DONE;
          end
        end

        default: begin
          seq_state <= SEQ_IDLE;
        end
      endcase
    end
  end

  assign cfg_done  = seq_state == SEQ_DONE;
  assign cfg_error = cfg_done && cfg_failed;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  logic install_present;
  logic merge_duplicate;

  always_comb begin
    install_present = 1'b0;
    merge_duplicate = 1'b0;
    for (int way = 0; way < 4; way++) begin
      if (set_valid[way] && merge_tag[way] == install_line[21:8]) begin
        install_present = 1'b1;
      end
      for (int other = way + 1; other < 4; other++) begin
        if (set_valid[way] && set_valid[other] && merge_tag[way] == merge_tag[other]) begin
          merge_duplicate = 1'b1;
        end
      end
    end
  end

  a_write_back_alone : assert property (@(posedge clk) disable iff (!rst_n)
    macro_we |-> !grant_lookup);

  a_load_clean : assert property (@(posedge clk) disable iff (!rst_n)
    load_pending |-> !merge_changed);

  a_install_new_line : assert property (@(posedge clk) disable iff (!rst_n)
    install_go |-> !install_present);

  a_merge_unique : assert property (@(posedge clk) disable iff (!rst_n)
    merge_held && !load_pending |-> !merge_duplicate);

  a_victim_free : assert property (@(posedge clk) disable iff (!rst_n)
    victim_capture |-> !victim_busy);

  a_data_read_atomic : assert property (@(posedge clk) disable iff (!rst_n)
    (disp_valid && disp_ready && (disp_kind == 2'd1 || disp_kind == 2'd2)) == (rc_valid && rc_ready && !rc_fill));

  a_probe_skips_victim : assert property (@(posedge clk) disable iff (!rst_n)
    probe_alloc |-> !(victim_busy && victim_line == stage_line));

  a_done_apart : assert property (@(posedge clk) disable iff (!rst_n)
    upd_done |=> !upd_done);

  a_fill_expected : assert property (@(posedge clk) disable iff (!rst_n)
    fill_taken |-> return_pending);

endmodule
