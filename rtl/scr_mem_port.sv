// ----------------------------------------------------------------------------
// scr_mem_port.sv : memory-side port between clk_core and clk_mc
// ----------------------------------------------------------------------------

module scr_mem_port (
  // clocks and resets
  input  logic          clk_core,
  input  logic          rst_core_n,
  input  logic          clk_mc,
  input  logic          rst_mc_n,

  // memory-side command
  output logic          mc_cmd_valid,
  input  logic          mc_cmd_ready,
  output logic          mc_cmd_write,
  output logic [27:0]   mc_cmd_addr,
  output logic [1:0]    mc_cmd_beats,
  output logic [7:0]    mc_cmd_qword_mask,

  // memory-side write data
  output logic          mc_wdata_valid,
  input  logic          mc_wdata_ready,
  output logic [511:0]  mc_wdata_data,
  output logic          mc_wdata_last,

  // memory-side read data
  input  logic          mc_rdata_valid,
  output logic          mc_rdata_ready,
  input  logic [511:0]  mc_rdata_data,
  input  logic          mc_rdata_last,

  // link state
  output logic          link_run,
  output logic          link_lost,

  // read commands
  input  logic          rc_valid,
  output logic          rc_ready,
  input  logic [27:0]   rc_addr,
  input  logic [1:0]    rc_beats,
  input  logic          rc_fill,
  input  logic [2:0]    rc_qword,

  // write commands with data
  input  logic          wc_valid,
  output logic          wc_ready,
  input  logic [27:0]   wc_addr,
  input  logic [1:0]    wc_beats,
  input  logic [7:0]    wc_mask,
  input  logic [1023:0] wc_data,
  output logic          wr_commit,

  // read FIFO head
  output logic          rf_valid,
  input  logic          rf_ready,
  output logic [511:0]  rf_data,

  // fill FIFO head
  output logic          fl_valid,
  input  logic          fl_ready,
  output logic [63:0]   fl_data
);

  typedef struct packed {
    logic        write;
    logic [27:0] addr;
    logic        two;
    logic        fill;
    logic [7:0]  mask;
  } command_t;

  localparam int TAGS = 72;

  // ==========================================================================
  // Crossings
  // ==========================================================================

  // core to memory side
  logic       link_request_q;
  logic [3:0] cmd_write_gray_q;
  logic [6:0] wdata_write_gray_q;
  logic       request_sync;
  logic [3:0] cmd_write_gray_sync;
  logic [6:0] wdata_write_gray_sync;

  // memory side to core
  logic       mc_up_q;
  logic       mc_up;
  logic       clear_ack_q;
  logic [3:0] cmd_read_gray_q;
  logic [6:0] wdata_read_gray_q;
  logic [6:0] rdata_write_gray_q;
  logic [3:0] fill_write_gray_q;
  logic [6:0] commit_gray_q;
  logic       mc_up_sync;
  logic       clear_ack_sync;
  logic [3:0] cmd_read_gray_sync;
  logic [6:0] wdata_read_gray_sync;
  logic [6:0] rdata_write_gray_sync;
  logic [3:0] fill_write_gray_sync;
  logic [6:0] commit_gray_sync;

  // Held at 1 through a memory-side reset, so that the pointers stay put
  // until the core has been seen to stop using them
  scr_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk   (clk_mc),
    .rst_n (rst_mc_n),
    .d     (link_request_q),
    .q     (request_sync)
  );

  scr_sync #(
    .WIDTH (11)
  ) u_core_pointer_sync (
    .clk   (clk_mc),
    .rst_n (rst_mc_n),
    .d     ({cmd_write_gray_q, wdata_write_gray_q}),
    .q     ({cmd_write_gray_sync, wdata_write_gray_sync})
  );

  // Drops only with the memory side reset
  assign mc_up = mc_up_q & rst_mc_n;

  scr_sync #(
    .WIDTH (1)
  ) u_up_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (mc_up),
    .q     (mc_up_sync)
  );

  // Held at 1 through a core reset, so that the core pointers are cleared
  // only once the memory side has let go of them
  scr_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_clear_ack_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (clear_ack_q),
    .q     (clear_ack_sync)
  );

  scr_sync #(
    .WIDTH (29)
  ) u_mc_pointer_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     ({cmd_read_gray_q, wdata_read_gray_q, rdata_write_gray_q, fill_write_gray_q, commit_gray_q}),
    .q     ({cmd_read_gray_sync, wdata_read_gray_sync, rdata_write_gray_sync, fill_write_gray_sync, commit_gray_sync})
  );

  // ==========================================================================
  // Core side
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Link state
  // --------------------------------------------------------------------------

  // states by request and run bits: down 00, raise 10, run 11
  logic link_run_q;
  logic link_cleared_q;
  logic link_lost_q;
  logic core_clear;

  assign core_clear = !link_request_q && !clear_ack_sync;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      link_request_q <= 1'b0;
      link_run_q     <= 1'b0;
      link_cleared_q <= 1'b0;
      link_lost_q    <= 1'b0;
    end else begin
      link_cleared_q <= core_clear;
      link_lost_q    <= link_run_q && !mc_up_sync;
      case ({link_request_q, link_run_q})
        // Raise one cycle after the last clear, so that the cleared pointers
        // reach the memory side no later than the request
        2'b00: begin
          link_request_q <= link_cleared_q && !clear_ack_sync;
        end
        // An acknowledge without mc_up means the memory side was reset after
        // acknowledging, so the handshake starts again from down
        2'b10: begin
          link_request_q <= !(clear_ack_sync && !mc_up_sync);
          link_run_q     <= clear_ack_sync && mc_up_sync;
        end
        default: begin
          link_request_q <= mc_up_sync;
          link_run_q     <= mc_up_sync;
        end
      endcase
    end
  end

  assign link_run  = link_run_q;
  assign link_lost = link_lost_q;

  // --------------------------------------------------------------------------
  // Core pointer decode
  // --------------------------------------------------------------------------

  logic [6:0] rdata_write_sync_binary;
  logic [6:0] commit_sync_binary;

  scr_gray_decode #(
    .WIDTH (7)
  ) u_rdata_write_decode (
    .gray   (rdata_write_gray_sync),
    .binary (rdata_write_sync_binary)
  );

  scr_gray_decode #(
    .WIDTH (7)
  ) u_commit_decode (
    .gray   (commit_gray_sync),
    .binary (commit_sync_binary)
  );

  // --------------------------------------------------------------------------
  // Write staging
  // --------------------------------------------------------------------------

  logic          stage_valid_q;
  logic          stage_two_q;
  logic          stage_second_q;
  logic          stage_written_q;
  logic [27:0]   stage_addr_q;
  logic [7:0]    stage_mask_q;
  logic [1023:0] stage_data_q;

  logic          beat_go_q;
  logic          beat_write;
  logic          beat_final;
  logic          stage_done;
  logic          stage_free;
  logic          stage_valid_next;
  logic          stage_written_next;
  logic          write_push;
  logic          read_turn_q;
  logic          wc_push;

  logic [5:0]    wdata_write_ptr_q;
  logic [6:0]    wdata_write_step_q;
  logic [6:0]    wdata_write_step_gray;
  logic [6:0]    wdata_full_gray;
  logic          wdata_room_next;
  logic          wdata_room_q;

  logic [2:0]    cmd_write_ptr_q;
  logic [3:0]    cmd_write_step_q;
  logic [3:0]    cmd_write_step_gray;
  logic [3:0]    cmd_full_gray;
  logic          cmd_room_q;
  logic          cmd_push;

  // Both room flags are registered and count this cycle's write, so every
  // enable of the stage below comes from registers of this unit only. A
  // FIFO is full when the write pointer's Gray code equals the read
  // pointer's with its two top bits inverted, so no pointer is decoded.
  assign wdata_write_step_gray = wdata_write_step_q ^ (wdata_write_step_q >> 1);
  assign cmd_write_step_gray   = cmd_write_step_q ^ (cmd_write_step_q >> 1);
  assign wdata_full_gray       = {~wdata_read_gray_sync[6:5], wdata_read_gray_sync[4:0]};
  assign cmd_full_gray         = {~cmd_read_gray_sync[3:2], cmd_read_gray_sync[1:0]};

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      wdata_room_q <= 1'b0;
      cmd_room_q   <= 1'b0;
    end else begin
      wdata_room_q <= wdata_room_next;
      cmd_room_q   <= cmd_push ? (cmd_write_step_gray != cmd_full_gray) : (cmd_write_gray_q != cmd_full_gray);
    end
  end

  // beat_go_q is stage_valid_q && !stage_written_q && wdata_room_q, formed a
  // cycle ahead because beat_write enables the pointers and the macros
  assign beat_write = beat_go_q && link_run_q && rst_core_n;
  assign beat_final = !stage_two_q || stage_second_q;
  assign stage_done = stage_valid_q && (stage_written_q || (beat_write && beat_final));

  // A write command enters the command FIFO with or after its last beat
  assign write_push = stage_done && cmd_room_q && !read_turn_q && link_run_q && rst_core_n;

  // The stage takes wc_data whenever it is free, and wc_valid only sets its
  // valid bit, so the wide enable does not wait for the tracker
  assign stage_free = link_run_q && (!stage_valid_q || write_push);

  assign wc_ready = stage_free;
  assign wc_push  = wc_valid && stage_free && rst_core_n;

  assign wdata_room_next    = beat_write ? (wdata_write_step_gray != wdata_full_gray) : (wdata_write_gray_q != wdata_full_gray);
  assign stage_valid_next   = wc_push || (stage_valid_q && !write_push);
  assign stage_written_next = !wc_push && (beat_write ? beat_final : stage_written_q);

  always_ff @(posedge clk_core) begin
    if (!rst_core_n || !link_run_q) begin
      beat_go_q <= 1'b0;
    end else begin
      beat_go_q <= stage_valid_next && !stage_written_next && wdata_room_next;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n || !link_run_q) begin
      stage_valid_q   <= 1'b0;
      stage_two_q     <= 1'b0;
      stage_second_q  <= 1'b0;
      stage_written_q <= 1'b0;
      read_turn_q     <= 1'b0;
    end else begin
      read_turn_q <= write_push && rc_valid;
      if (beat_write) begin
        stage_second_q  <= 1'b1;
        stage_written_q <= beat_final;
      end
      if (wc_push) begin
        stage_valid_q   <= 1'b1;
        stage_two_q     <= wc_beats == 2'd2;
        stage_second_q  <= 1'b0;
        stage_written_q <= 1'b0;
      end else if (write_push) begin
        stage_valid_q   <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (stage_free) begin
      stage_addr_q <= wc_addr;
      stage_mask_q <= wc_mask;
      stage_data_q <= wc_data;
    end
  end

  // --------------------------------------------------------------------------
  // Write FIFO, core side
  // --------------------------------------------------------------------------

  logic [511:0] stage_beat;

  assign stage_beat = stage_second_q ? stage_data_q[1023:512] : stage_data_q[511:0];

  // Pointers are cleared by the link handshake only
  always_ff @(posedge clk_core) begin
    if (core_clear) begin
      wdata_write_ptr_q  <= 6'd0;
      wdata_write_step_q <= 7'd1;
      wdata_write_gray_q <= 7'd0;
    end else if (beat_write) begin
      wdata_write_ptr_q  <= wdata_write_step_q[5:0];
      wdata_write_step_q <= wdata_write_step_q + 7'd1;
      wdata_write_gray_q <= wdata_write_step_gray;
    end
  end

  // --------------------------------------------------------------------------
  // Command FIFO, core side
  // --------------------------------------------------------------------------

  command_t   cmd_store [8];
  command_t   cmd_entry;
  logic       rc_push;
  logic       credit_ok;
  logic [6:0] credits_q;

  // Fills take no credit, because the miss registers hold their space
  assign credit_ok = rc_fill || ((rc_beats == 2'd2) ? (credits_q >= 7'd2) : (credits_q != 7'd0));

  // Reads and writes alternate when both wait
  assign rc_ready = link_run_q && cmd_room_q && credit_ok && (read_turn_q || !stage_done);
  assign rc_push  = rc_valid && rc_ready && rst_core_n;
  assign cmd_push = rc_push || write_push;

  always_comb begin
    if (write_push) begin
      cmd_entry.write = 1'b1;
      cmd_entry.addr  = stage_addr_q;
      cmd_entry.two   = stage_two_q;
      cmd_entry.fill  = 1'b0;
      cmd_entry.mask  = stage_mask_q;
    end else begin
      cmd_entry.write = 1'b0;
      cmd_entry.addr  = rc_addr;
      cmd_entry.two   = rc_beats == 2'd2;
      cmd_entry.fill  = rc_fill;
      cmd_entry.mask  = {5'd0, rc_qword};
    end
  end

  // The free entry at the write pointer is written in every cycle that has
  // room, so that the late rc_valid and rc_ready stay off the store's
  // enables. The memory side reads no entry beyond the pointer.
  always_ff @(posedge clk_core) begin
    if (cmd_room_q) begin
      cmd_store[cmd_write_ptr_q] <= cmd_entry;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_clear) begin
      cmd_write_ptr_q  <= 3'd0;
      cmd_write_step_q <= 4'd1;
      cmd_write_gray_q <= 4'd0;
    end else if (cmd_push) begin
      cmd_write_ptr_q  <= cmd_write_step_q[2:0];
      cmd_write_step_q <= cmd_write_step_q + 4'd1;
      cmd_write_gray_q <= cmd_write_step_gray;
    end
  end

  // --------------------------------------------------------------------------
  // Read FIFO, core side
  // --------------------------------------------------------------------------

  // The register file is read again every cycle until its word moves on, so
  // the macro output serves as the first stage. Two output registers take
  // turns as the head, and a word moves only into one that was already
  // empty, so rf_ready steers the head select alone and no wide enable.
  logic [6:0]   rdata_read_ptr_q;
  logic [6:0]   rdata_read_step_q;
  logic [6:0]   rdata_read_gray;
  logic [6:0]   rdata_read_step_gray;
  logic         ram_valid_q;
  logic [1:0]   out_valid_q;
  logic [511:0] out_data_q [2];
  logic         out_read_q;
  logic         out_write_q;
  logic         word_move;
  logic         rdata_ram_enable;
  logic [5:0]   rdata_ram_addr;
  logic [511:0] rdata_ram_data;
  logic         rdata_ready_now;
  logic         rdata_ready_step;
  logic         rf_pop;

  // Words present are found by comparing Gray codes, which needs no decode
  // of the memory side's pointer
  assign rdata_read_gray      = rdata_read_ptr_q ^ (rdata_read_ptr_q >> 1);
  assign rdata_read_step_gray = rdata_read_step_q ^ (rdata_read_step_q >> 1);
  assign rdata_ready_now      = rdata_read_gray != rdata_write_gray_sync;
  assign rdata_ready_step     = rdata_read_step_gray != rdata_write_gray_sync;

  assign rf_valid = out_valid_q[out_read_q] && link_run_q;
  assign rf_data  = out_data_q[out_read_q];
  assign rf_pop   = rf_valid && rf_ready;

  // The register in turn for the next word is empty unless both are full
  assign word_move        = ram_valid_q && !(&out_valid_q);
  assign rdata_ram_enable = link_run_q && (word_move ? rdata_ready_step : rdata_ready_now);
  assign rdata_ram_addr   = word_move ? rdata_read_step_q[5:0] : rdata_read_ptr_q[5:0];

  always_ff @(posedge clk_core) begin
    if (!rst_core_n || !link_run_q) begin
      ram_valid_q <= 1'b0;
      out_valid_q <= 2'b00;
      out_read_q  <= 1'b0;
      out_write_q <= 1'b0;
    end else begin
      ram_valid_q <= rdata_ram_enable;
      if (word_move) begin
        out_valid_q[out_write_q] <= 1'b1;
        out_write_q              <= !out_write_q;
      end
      if (rf_pop) begin
        out_valid_q[out_read_q] <= 1'b0;
        out_read_q              <= !out_read_q;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (word_move) begin
      out_data_q[out_write_q] <= rdata_ram_data;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_clear) begin
      rdata_read_ptr_q  <= 7'd0;
      rdata_read_step_q <= 7'd1;
    end else if (word_move) begin
      rdata_read_ptr_q  <= rdata_read_step_q;
      rdata_read_step_q <= rdata_read_step_q + 7'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Read credits
  // --------------------------------------------------------------------------

  // A popped beat returns its credit a cycle later, because rf_ready comes
  // late from the response builder. The sums are formed ahead, and the late
  // rc_push only selects.
  logic       credit_return_q;
  logic [1:0] credits_taken;
  logic [6:0] credits_less_two;
  logic [6:0] credits_less_one;
  logic [6:0] credits_more_one;
  logic [6:0] credits_next;

  assign credits_taken    = (rc_push && !rc_fill) ? rc_beats : 2'd0;
  assign credits_less_two = credits_q - 7'd2;
  assign credits_less_one = credits_q - 7'd1;
  assign credits_more_one = credits_q + 7'd1;

  always_comb begin
    case ({credits_taken, credit_return_q})
      3'b001:  credits_next = credits_more_one;
      3'b010:  credits_next = credits_less_one;
      3'b100:  credits_next = credits_less_two;
      3'b101:  credits_next = credits_less_one;
      default: credits_next = credits_q;
    endcase
  end

  always_ff @(posedge clk_core) begin
    if (core_clear) begin
      credits_q <= 7'd64;
    end else begin
      credits_q <= credits_next;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_clear) begin
      credit_return_q <= 1'b0;
    end else begin
      credit_return_q <= rf_pop;
    end
  end

  // --------------------------------------------------------------------------
  // Fill FIFO, core side
  // --------------------------------------------------------------------------

  logic [63:0] fill_store [8];
  logic [3:0]  fill_read_ptr_q;
  logic [3:0]  fill_read_gray;
  logic        fl_pop;

  assign fill_read_gray = fill_read_ptr_q ^ (fill_read_ptr_q >> 1);

  // The word is read only under the synchronized write pointer
  assign fl_valid = link_run_q && (fill_read_gray != fill_write_gray_sync);
  assign fl_data  = fill_store[fill_read_ptr_q[2:0]];
  assign fl_pop   = fl_valid && fl_ready;

  always_ff @(posedge clk_core) begin
    if (core_clear) begin
      fill_read_ptr_q <= 4'd0;
    end else begin
      fill_read_ptr_q <= fill_read_ptr_q + 4'(fl_pop);
    end
  end

  // --------------------------------------------------------------------------
  // Write commits
  // --------------------------------------------------------------------------

  logic [6:0] commit_seen_q;
  logic       commit_new;
  logic       wr_commit_q;

  // Not in the cycle that ends run, so that a commit never meets link_lost
  assign commit_new = link_run_q && mc_up_sync && (commit_seen_q != commit_sync_binary);

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      wr_commit_q <= 1'b0;
    end else begin
      wr_commit_q <= commit_new;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_clear) begin
      commit_seen_q <= 7'd0;
    end else begin
      commit_seen_q <= commit_seen_q + 7'(commit_new);
    end
  end

  assign wr_commit = wr_commit_q;

  // ==========================================================================
  // Memory side
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Link state
  // --------------------------------------------------------------------------

  logic mc_settled_q;
  logic clean_q;
  logic live_q;
  logic link_use;
  logic drained;
  logic mc_clear;
  logic ack_raise;

  // The core reads these pointers only in run, which needs the acknowledge,
  // so they may be cleared whenever it is low as well
  assign mc_clear  = drained && !live_q && (!request_sync || !clear_ack_q);

  // The request synchronizer shows its reset value for two cycles after a
  // reset, so a raise waits for mc_settled_q
  assign ack_raise = request_sync && mc_settled_q && rst_mc_n && clean_q && !clear_ack_q;

  assign link_use  = live_q && request_sync && rst_mc_n;

  always_ff @(posedge clk_mc) begin
    if (!rst_mc_n) begin
      mc_up_q      <= 1'b0;
      mc_settled_q <= 1'b0;
      live_q       <= 1'b0;
    end else begin
      mc_up_q      <= 1'b1;
      mc_settled_q <= mc_up_q;
      live_q       <= request_sync && (live_q || ack_raise);
    end
  end

  // After a reset the pointers count as clean only once cleared again
  always_ff @(posedge clk_mc) begin
    if (!rst_mc_n) begin
      clean_q <= 1'b0;
    end else if (ack_raise) begin
      clean_q <= 1'b0;
    end else if (mc_clear) begin
      clean_q <= 1'b1;
    end
  end

  // The acknowledge reads 1 in reset, so the core never takes a reset value
  // for a cleared pointer set; it falls only once the pointers are clean
  always_ff @(posedge clk_mc) begin
    if (!rst_mc_n) begin
      clear_ack_q <= 1'b1;
    end else if (ack_raise) begin
      clear_ack_q <= 1'b1;
    end else if (clean_q && !request_sync) begin
      clear_ack_q <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Memory pointer decode
  // --------------------------------------------------------------------------

  logic [3:0] cmd_write_sync_binary;
  logic [6:0] wdata_write_sync_binary;

  scr_gray_decode #(
    .WIDTH (4)
  ) u_cmd_write_decode (
    .gray   (cmd_write_gray_sync),
    .binary (cmd_write_sync_binary)
  );

  scr_gray_decode #(
    .WIDTH (7)
  ) u_wdata_write_decode (
    .gray   (wdata_write_gray_sync),
    .binary (wdata_write_sync_binary)
  );

  // --------------------------------------------------------------------------
  // Command FIFO, memory side
  // --------------------------------------------------------------------------

  logic [3:0]  cmd_read_ptr_q;
  logic [3:0]  cmd_read_next;
  command_t    head;
  logic        head_beats_present;
  logic        cmd_available;
  logic        cmd_load;
  logic        cmd_loaded_q;

  logic        cmd_valid_q;
  logic        cmd_write_q;
  logic [27:0] cmd_addr_q;
  logic [1:0]  cmd_beats_q;
  logic [7:0]  cmd_mask_q;
  logic        cmd_fill_q;
  logic [2:0]  cmd_qword_q;

  logic [6:0]  wdata_read_ptr_q;
  logic [3:0]  claimed_q;
  logic [6:0]  unclaimed;
  logic [2:0]  burst_count_q;

  // The head word is read only under the synchronized write pointer
  assign head = cmd_store[cmd_read_ptr_q[2:0]];

  // A write leaves only when all of its beats are in the write FIFO
  assign unclaimed          = wdata_write_sync_binary - wdata_read_ptr_q - 7'(claimed_q);
  assign head_beats_present = (unclaimed != 7'd0) && (!head.two || unclaimed != 7'd1);

  assign cmd_available = link_use && (cmd_write_sync_binary != cmd_read_ptr_q) &&
                         (!head.write || (head_beats_present && burst_count_q != 3'd4));

  // The output register moves on in the cycle its command is taken. The ready
  // pin steers it directly, because a registered ready would send a command
  // twice or leave a gap after each one.
  assign cmd_load      = cmd_available && (!cmd_valid_q || mc_cmd_ready);
  assign cmd_read_next = cmd_read_ptr_q + 4'(cmd_load);

  always_ff @(posedge clk_mc) begin
    if (mc_clear) begin
      cmd_read_ptr_q  <= 4'd0;
      cmd_read_gray_q <= 4'd0;
    end else begin
      cmd_read_ptr_q  <= cmd_read_next;
      cmd_read_gray_q <= cmd_read_next ^ (cmd_read_next >> 1);
    end
  end

  // --------------------------------------------------------------------------
  // Command output registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_mc) begin
    if (!rst_mc_n) begin
      cmd_valid_q  <= 1'b0;
      cmd_write_q  <= 1'b0;
      cmd_addr_q   <= 28'd0;
      cmd_beats_q  <= 2'd0;
      cmd_mask_q   <= 8'd0;
      cmd_fill_q   <= 1'b0;
      cmd_qword_q  <= 3'd0;
      cmd_loaded_q <= 1'b0;
    end else begin
      cmd_loaded_q <= cmd_load && !head.write;
      if (cmd_load) begin
        cmd_valid_q <= 1'b1;
        cmd_write_q <= head.write;
        cmd_addr_q  <= head.addr;
        cmd_beats_q <= head.two ? 2'd2 : 2'd1;
        cmd_mask_q  <= head.write ? head.mask : 8'hFF;
        cmd_fill_q  <= head.fill;
        cmd_qword_q <= head.mask[2:0];
      end else if (mc_cmd_ready) begin
        cmd_valid_q <= 1'b0;
      end
    end
  end

  assign mc_cmd_valid      = cmd_valid_q & rst_mc_n;
  assign mc_cmd_write      = cmd_write_q;
  assign mc_cmd_addr       = cmd_addr_q;
  assign mc_cmd_beats      = cmd_beats_q;
  assign mc_cmd_qword_mask = cmd_mask_q;

  // --------------------------------------------------------------------------
  // Write bursts, memory side
  // --------------------------------------------------------------------------

  // write commands taken whose beats are not all loaded
  logic       burst_two_q [4];
  logic [1:0] burst_head_q;
  logic [1:0] burst_tail_q;
  logic       burst_second_q;
  logic       burst_push;
  logic       burst_final;
  logic [3:0] claimed_add;

  logic         wdata_ram_valid_q;
  logic         beat_load;
  logic [3:0]   claimed_left;
  logic [6:0]   wdata_read_step_q;
  logic [6:0]   wdata_read_step_gray;
  logic         wdata_ram_enable;
  logic [5:0]   wdata_ram_addr;
  logic [511:0] wdata_ram_data;

  logic         wdata_valid_q;
  logic [511:0] wdata_data_q;
  logic         wdata_last_q;

  assign burst_push  = cmd_load && head.write;
  assign burst_final = !burst_two_q[burst_head_q] || burst_second_q;
  assign claimed_add = burst_push ? (head.two ? 4'd2 : 4'd1) : 4'd0;

  // Beats of a started burst are sent whether or not the link is in use
  assign beat_load        = wdata_ram_valid_q && (!wdata_valid_q || mc_wdata_ready) && rst_mc_n;
  assign claimed_left     = claimed_q - 4'(beat_load);
  assign wdata_read_step_gray = wdata_read_step_q ^ (wdata_read_step_q >> 1);
  assign wdata_ram_enable = beat_load ? (claimed_q > 4'd1) : (claimed_q != 4'd0);
  assign wdata_ram_addr   = beat_load ? wdata_read_step_q[5:0] : wdata_read_ptr_q[5:0];

  always_ff @(posedge clk_mc) begin
    if (!rst_mc_n) begin
      burst_head_q      <= 2'd0;
      burst_tail_q      <= 2'd0;
      burst_count_q     <= 3'd0;
      burst_second_q    <= 1'b0;
      claimed_q         <= 4'd0;
      wdata_ram_valid_q <= 1'b0;
    end else begin
      claimed_q         <= claimed_left + claimed_add;
      wdata_ram_valid_q <= wdata_ram_enable;
      burst_count_q     <= burst_count_q + 3'(burst_push) - 3'(beat_load && burst_final);
      if (burst_push) begin
        burst_tail_q <= burst_tail_q + 2'd1;
      end
      if (beat_load) begin
        burst_second_q <= !burst_final;
      end
      if (beat_load && burst_final) begin
        burst_head_q <= burst_head_q + 2'd1;
      end
    end
  end

  always_ff @(posedge clk_mc) begin
    if (burst_push) begin
      burst_two_q[burst_tail_q] <= head.two;
    end
  end

  always_ff @(posedge clk_mc) begin
    if (mc_clear) begin
      wdata_read_ptr_q  <= 7'd0;
      wdata_read_step_q <= 7'd1;
      wdata_read_gray_q <= 7'd0;
    end else begin
      if (beat_load) begin
        wdata_read_ptr_q  <= wdata_read_step_q;
        wdata_read_step_q <= wdata_read_step_q + 7'd1;
        wdata_read_gray_q <= wdata_read_step_gray;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Write data output registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_mc) begin
    if (!rst_mc_n) begin
      wdata_valid_q <= 1'b0;
      wdata_last_q  <= 1'b0;
    end else if (beat_load) begin
      wdata_valid_q <= 1'b1;
      wdata_last_q  <= burst_final;
    end else if (mc_wdata_ready) begin
      wdata_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk_mc) begin
    if (beat_load) begin
      wdata_data_q <= wdata_ram_data;
    end
  end

  assign mc_wdata_valid = wdata_valid_q & rst_mc_n;
  assign mc_wdata_data  = wdata_data_q;
  assign mc_wdata_last  = wdata_last_q;

  // --------------------------------------------------------------------------
  // Write FIFO store
  // --------------------------------------------------------------------------

  scr_async_fifo_ram u_write_ram (
    .write_clk    (clk_core),
    .write_enable (beat_write),
    .write_addr   (wdata_write_ptr_q),
    .write_data   (stage_beat),
    .read_clk     (clk_mc),
    .read_enable  (wdata_ram_enable),
    .read_addr    (wdata_ram_addr),
    .read_data    (wdata_ram_data)
  );

  // --------------------------------------------------------------------------
  // Commit count
  // --------------------------------------------------------------------------

  // A write commits once both its command and its last beat are taken, in
  // either order
  logic       cmd_write_taken_q;
  logic       last_taken_q;
  logic [2:0] pending_writes_q;
  logic       pending_last_q;
  logic       writes_waiting;
  logic       last_waiting;
  logic       commit_event;
  logic [6:0] commit_count_q;
  logic [6:0] commit_count_next;

  assign writes_waiting    = pending_writes_q != 3'd0 || cmd_write_taken_q;
  assign last_waiting      = pending_last_q || last_taken_q;
  assign commit_event      = writes_waiting && last_waiting && rst_mc_n;
  assign commit_count_next = commit_count_q + 7'(commit_event);

  always_ff @(posedge clk_mc) begin
    if (!rst_mc_n) begin
      cmd_write_taken_q <= 1'b0;
      last_taken_q      <= 1'b0;
      pending_writes_q  <= 3'd0;
      pending_last_q    <= 1'b0;
    end else begin
      cmd_write_taken_q <= mc_cmd_valid && mc_cmd_ready && cmd_write_q;
      last_taken_q      <= mc_wdata_valid && mc_wdata_ready && wdata_last_q;
      pending_writes_q  <= pending_writes_q + 3'(cmd_write_taken_q) - 3'(commit_event);
      pending_last_q    <= last_waiting && !commit_event;
    end
  end

  always_ff @(posedge clk_mc) begin
    if (mc_clear) begin
      commit_count_q <= 7'd0;
      commit_gray_q  <= 7'd0;
    end else begin
      commit_count_q <= commit_count_next;
      commit_gray_q  <= commit_count_next ^ (commit_count_next >> 1);
    end
  end

  // --------------------------------------------------------------------------
  // Read returns
  // --------------------------------------------------------------------------

  logic         return_ready_q;
  logic         return_open_q;
  logic         return_valid_q;
  logic         return_last_q;
  logic [511:0] return_data_q;

  always_ff @(posedge clk_mc) begin
    if (!rst_mc_n) begin
      return_ready_q <= 1'b0;
      return_open_q  <= 1'b0;
      return_valid_q <= 1'b0;
      return_last_q  <= 1'b0;
    end else begin
      return_ready_q <= 1'b1;
      return_open_q  <= mc_rdata_ready;
      return_valid_q <= mc_rdata_valid;
      return_last_q  <= mc_rdata_last;
    end
  end

  always_ff @(posedge clk_mc) begin
    return_data_q <= mc_rdata_data;
  end

  assign mc_rdata_ready = return_ready_q & rst_mc_n;

  // --------------------------------------------------------------------------
  // Return tags
  // --------------------------------------------------------------------------

  // Credits and the miss registers bound the reads in flight to 64 data
  // reads and 8 fills, so the queue never fills
  logic       tag_fill_q  [TAGS];
  logic [2:0] tag_qword_q [TAGS];
  logic       tag_two_q   [TAGS];
  logic [6:0] tag_head_q;
  logic [6:0] tag_tail_q;
  logic [6:0] tag_count_q;
  logic       return_second_q;
  logic       return_beat;
  logic       return_fill;
  logic [2:0] return_qword;
  logic       return_final;
  logic       tag_pop;

  assign return_beat  = return_valid_q && return_open_q;
  assign return_fill  = tag_fill_q[tag_head_q];
  assign return_qword = tag_qword_q[tag_head_q];
  assign return_final = !tag_two_q[tag_head_q] || return_second_q;
  assign tag_pop      = return_beat && return_final;

  always_ff @(posedge clk_mc) begin
    if (!rst_mc_n) begin
      tag_head_q      <= 7'd0;
      tag_tail_q      <= 7'd0;
      tag_count_q     <= 7'd0;
      return_second_q <= 1'b0;
    end else begin
      tag_count_q <= tag_count_q + 7'(cmd_loaded_q) - 7'(tag_pop);
      if (cmd_loaded_q) begin
        tag_tail_q <= (tag_tail_q == 7'(TAGS - 1)) ? 7'd0 : tag_tail_q + 7'd1;
      end
      if (tag_pop) begin
        tag_head_q <= (tag_head_q == 7'(TAGS - 1)) ? 7'd0 : tag_head_q + 7'd1;
      end
      if (return_beat) begin
        return_second_q <= !return_final;
      end
    end
  end

  always_ff @(posedge clk_mc) begin
    if (cmd_loaded_q) begin
      tag_fill_q[tag_tail_q]  <= cmd_fill_q;
      tag_qword_q[tag_tail_q] <= cmd_qword_q;
      tag_two_q[tag_tail_q]   <= cmd_beats_q[1];
    end
  end

  // --------------------------------------------------------------------------
  // Return steering
  // --------------------------------------------------------------------------

  // Returns that arrive while the link is not in use are counted off and
  // dropped, so no return of an earlier read reaches a later one
  logic       store_data;
  logic       store_fill;
  logic [6:0] rdata_write_ptr_q;
  logic [6:0] rdata_write_next;
  logic [3:0] fill_write_ptr_q;
  logic [3:0] fill_write_next;

  assign store_data       = return_beat && link_use && !return_fill;
  assign store_fill       = return_beat && link_use && return_fill;
  assign rdata_write_next = rdata_write_ptr_q + 7'(store_data);
  assign fill_write_next  = fill_write_ptr_q + 4'(store_fill);

  always_ff @(posedge clk_mc) begin
    if (mc_clear) begin
      rdata_write_ptr_q  <= 7'd0;
      rdata_write_gray_q <= 7'd0;
      fill_write_ptr_q   <= 4'd0;
      fill_write_gray_q  <= 4'd0;
    end else begin
      rdata_write_ptr_q  <= rdata_write_next;
      rdata_write_gray_q <= rdata_write_next ^ (rdata_write_next >> 1);
      fill_write_ptr_q   <= fill_write_next;
      fill_write_gray_q  <= fill_write_next ^ (fill_write_next >> 1);
    end
  end

  always_ff @(posedge clk_mc) begin
    if (store_fill) begin
      fill_store[fill_write_ptr_q[2:0]] <= return_data_q[64*return_qword +: 64];
    end
  end

  scr_async_fifo_ram u_read_ram (
    .write_clk    (clk_mc),
    .write_enable (store_data),
    .write_addr   (rdata_write_ptr_q[5:0]),
    .write_data   (return_data_q),
    .read_clk     (clk_core),
    .read_enable  (rdata_ram_enable),
    .read_addr    (rdata_ram_addr),
    .read_data    (rdata_ram_data)
  );

  // --------------------------------------------------------------------------
  // Drain
  // --------------------------------------------------------------------------

  // nothing presented, no claimed beat left, no return owed
  assign drained = !cmd_valid_q && !cmd_loaded_q && !wdata_valid_q &&
                   claimed_q == 4'd0 && tag_count_q == 7'd0;

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Gray pointers move by one bit at most, except when cleared
  core_gray_step : assert property (@(posedge clk_core) disable iff (!rst_core_n)
    !core_clear |=> $onehot0(cmd_write_gray_q ^ $past(cmd_write_gray_q)) &&
                    $onehot0(wdata_write_gray_q ^ $past(wdata_write_gray_q)));

  mc_gray_step : assert property (@(posedge clk_mc) disable iff (!rst_mc_n)
    !mc_clear |=> $onehot0(cmd_read_gray_q ^ $past(cmd_read_gray_q)) &&
                  $onehot0(wdata_read_gray_q ^ $past(wdata_read_gray_q)) &&
                  $onehot0(rdata_write_gray_q ^ $past(rdata_write_gray_q)) &&
                  $onehot0(fill_write_gray_q ^ $past(fill_write_gray_q)) &&
                  $onehot0(commit_gray_q ^ $past(commit_gray_q)));

  // Read returns are always taken, and every one has its tag
  rdata_ready_in_use : assert property (@(posedge clk_mc) disable iff (!rst_mc_n)
    live_q |-> mc_rdata_ready);

  return_has_tag : assert property (@(posedge clk_mc) disable iff (!rst_mc_n)
    return_beat |-> tag_count_q != 7'd0);

  return_last_agrees : assert property (@(posedge clk_mc) disable iff (!rst_mc_n)
    return_beat |-> return_last_q == return_final);

  tag_no_overflow : assert property (@(posedge clk_mc) disable iff (!rst_mc_n)
    cmd_loaded_q |-> tag_count_q < 7'(TAGS) || tag_pop);

  // A write beat is loaded only from the part of the FIFO the core has filled
  beat_in_fifo : assert property (@(posedge clk_mc) disable iff (!rst_mc_n)
    beat_load |-> wdata_write_sync_binary != wdata_read_ptr_q);

  // A write command leaves the FIFO only with all of its beats present
  write_beats_present : assert property (@(posedge clk_mc) disable iff (!rst_mc_n)
    cmd_load && head.write |-> unclaimed >= (head.two ? 7'd2 : 7'd1));

  // Credits and FIFO occupancy stay in range while the link runs
  logic [3:0] fill_write_sync_binary;

  scr_gray_decode #(
    .WIDTH (4)
  ) u_fill_write_decode (
    .gray   (fill_write_gray_sync),
    .binary (fill_write_sync_binary)
  );

  credits_in_range : assert property (@(posedge clk_core) disable iff (!rst_core_n)
    link_run_q |-> credits_q <= 7'd64);

  rdata_no_overflow : assert property (@(posedge clk_core) disable iff (!rst_core_n)
    link_run_q |-> 7'(rdata_write_sync_binary - rdata_read_ptr_q) <= 7'd64);

  fill_no_overflow : assert property (@(posedge clk_core) disable iff (!rst_core_n)
    link_run_q |-> 4'(fill_write_sync_binary - fill_read_ptr_q) <= 4'd8);

  // The acknowledge stays up while the link runs
  ack_held_in_run : assert property (@(posedge clk_core) disable iff (!rst_core_n)
    link_run_q |-> clear_ack_sync);

  beat_go_formed : assert property (@(posedge clk_core) disable iff (!rst_core_n)
    link_run_q |-> beat_go_q == (stage_valid_q && !stage_written_q && wdata_room_q));

  word_into_empty : assert property (@(posedge clk_core) disable iff (!rst_core_n)
    word_move |-> !out_valid_q[out_write_q]);

  write_push_complete : assert property (@(posedge clk_core) disable iff (!rst_core_n)
    write_push |-> stage_written_q || (beat_write && beat_final));

endmodule
