// ----------------------------------------------------------------------------
// scr_compress.sv : tile recompressor, eight values per cycle
// ----------------------------------------------------------------------------

module scr_compress (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // written tile
  input  logic          cmp_in_valid,
  output logic          cmp_in_ready,
  input  logic [1023:0] cmp_in_data,

  // new state and stored form
  output logic          cmp_out_valid,
  input  logic          cmp_out_ready,
  output logic [1:0]    cmp_out_state,
  output logic [1023:0] cmp_out_data
);

  localparam int         VALUES       = 28;
  localparam logic [1:0] STATE_ZERO   = 2'd0;
  localparam logic [1:0] STATE_SPARSE = 2'd1;
  localparam logic [1:0] STATE_DENSE  = 2'd2;

  function automatic logic [3:0] count_ones(input logic [7:0] bits);
    logic [3:0] total;
    total = 4'd0;
    for (int i = 0; i < 8; i++) begin
      total = total + 4'(bits[i]);
    end
    return total;
  endfunction

  function automatic logic [3:0] ones_below(input logic [7:0] bits, input int position);
    return count_ones(bits & 8'((9'd1 << position) - 9'd1));
  endfunction

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------

  // The tile register is free for the next tile as soon as its last chunk
  // has been scanned and the tile has been copied into the result register.
  // The pack step and the result then finish from the copy, so a tile can
  // be taken every 8 cycles while the previous result waits.
  logic       busy_q;
  logic       scan_active_q;
  logic [2:0] scan_chunk_q;
  logic       pack_active_q;
  logic [2:0] pack_chunk_q;
  logic       copied_q;
  logic       finish_q;
  logic       result_valid_q;

  logic scan_through;
  logic result_busy;
  logic copy;
  logic accept;

  assign scan_through = !scan_active_q || (scan_chunk_q == 3'd7);
  assign result_busy  = copied_q || finish_q || result_valid_q;
  assign copy         = busy_q && scan_through && !result_busy;
  assign cmp_in_ready = !busy_q || copy;
  assign accept       = cmp_in_valid && cmp_in_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q         <= 1'b0;
      scan_active_q  <= 1'b0;
      scan_chunk_q   <= 3'd0;
      pack_active_q  <= 1'b0;
      pack_chunk_q   <= 3'd0;
      copied_q       <= 1'b0;
      finish_q       <= 1'b0;
      result_valid_q <= 1'b0;
    end else begin
      busy_q         <= accept || (busy_q && !copy);
      scan_active_q  <= accept || (scan_active_q && (scan_chunk_q != 3'd7));
      pack_active_q  <= scan_active_q;
      pack_chunk_q   <= scan_chunk_q;
      copied_q       <= copy;
      finish_q       <= copied_q;
      result_valid_q <= finish_q || (result_valid_q && !cmp_out_ready);

      if (scan_active_q) begin
        scan_chunk_q <= scan_chunk_q + 3'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------------------

  logic load_clk;
  logic scan_clk;

  scr_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  scr_clock_gate u_scan_gate (
    .clk         (clk),
    .enable      (scan_active_q),
    .test_enable (scan_en),
    .gated_clk   (scan_clk)
  );

  // --------------------------------------------------------------------------
  // Tile and occupancy
  // --------------------------------------------------------------------------

  logic [1023:0] tile_q;
  logic [1023:0] result_q;
  logic [63:0]   nonzero;

  always_ff @(posedge load_clk) begin
    tile_q <= cmp_in_data;
  end

  // 0x8000 counts as nonzero
  always_comb begin
    for (int p = 0; p < 64; p++) begin
      nonzero[p] = |tile_q[16 * p +: 16];
    end
  end

  // --------------------------------------------------------------------------
  // Scan step
  // --------------------------------------------------------------------------

  // Each nonzero lane of the chunk is routed to window position
  // (count + prefix) mod 8, and the slots count .. count + n - 1 are
  // enabled for the pack step of the next cycle.
  logic [6:0]  count_q;
  logic [7:0]  ahead_q;
  logic [7:0]  route_q [8];
  logic [27:0] slot_enable_q;
  logic [27:0] slot_keep_q;
  logic        empty_q;
  logic        dense_q;

  logic        first_chunk;
  logic [2:0]  ahead_chunk;
  logic [7:0]  scan_bits;
  logic [6:0]  scan_base;
  logic [3:0]  scan_count;
  logic [6:0]  next_count;
  logic [6:0]  position [8];
  logic [7:0]  next_route [8];
  logic [27:0] next_slot_enable;

  // The occupancy byte of the next chunk is picked one step ahead, so the
  // chunk select stays off the prefix path.
  assign first_chunk = scan_chunk_q == 3'd0;
  assign ahead_chunk = scan_chunk_q + 3'd1;

  always_comb begin
    scan_bits  = first_chunk ? nonzero[7:0] : ahead_q;
    scan_base  = first_chunk ? 7'd0 : count_q;
    scan_count = count_ones(scan_bits);
    next_count = scan_base + 7'(scan_count);

    for (int lane = 0; lane < 8; lane++) begin
      position[lane] = scan_base + 7'(ones_below(scan_bits, lane));
    end

    for (int window = 0; window < 8; window++) begin
      for (int lane = 0; lane < 8; lane++) begin
        next_route[window][lane] = scan_bits[lane] && (position[lane][2:0] == 3'(window));
      end
    end

    for (int slot = 0; slot < VALUES; slot++) begin
      next_slot_enable[slot] = (7'(slot) >= scan_base) && (7'(slot) < next_count);
    end
  end

  always_ff @(posedge scan_clk) begin
    ahead_q       <= nonzero[8 * ahead_chunk +: 8];
    count_q       <= next_count;
    route_q       <= next_route;
    slot_enable_q <= next_slot_enable;
  end

  // The result flags follow the count one step later, in the pack step, so
  // that no compare sits in front of the wide output select.
  logic pack_clk;

  scr_clock_gate u_pack_gate (
    .clk         (clk),
    .enable      (pack_active_q),
    .test_enable (scan_en),
    .gated_clk   (pack_clk)
  );

  always_ff @(posedge pack_clk) begin
    for (int slot = 0; slot < VALUES; slot++) begin
      slot_keep_q[slot] <= 7'(slot) < count_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      empty_q <= 1'b1;
      dense_q <= 1'b0;
    end else if (pack_active_q) begin
      empty_q <= count_q == 7'd0;
      dense_q <= count_q > 7'(VALUES);
    end
  end

  // --------------------------------------------------------------------------
  // Pack step
  // --------------------------------------------------------------------------

  logic [127:0] pack_values;
  logic [15:0]  window_value [8];
  logic [447:0] packed_values;

  // The last chunk of a tile copied in the cycle before comes from the copy
  always_comb begin
    if (copied_q) begin
      pack_values = result_q[1023:896];
    end else begin
      pack_values = tile_q[128 * pack_chunk_q +: 128];
    end

    for (int window = 0; window < 8; window++) begin
      window_value[window] = 16'h0000;
      for (int lane = 0; lane < 8; lane++) begin
        window_value[window] = window_value[window] | (pack_values[16 * lane +: 16] & {16{route_q[window][lane]}});
      end
    end
  end

  for (genvar slot = 0; slot < VALUES; slot++) begin : g_slot
    logic        slot_clk;
    logic        slot_write;
    logic [15:0] value_q;

    assign slot_write = pack_active_q && slot_enable_q[slot];

    scr_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_write),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      value_q <= window_value[slot % 8];
    end

    // Slots past the count still hold an older tile and must read as zero.
    assign packed_values[16 * slot +: 16] = value_q & {16{slot_keep_q[slot]}};
  end

  // --------------------------------------------------------------------------
  // Result
  // --------------------------------------------------------------------------

  // The copy holds the whole tile, which is the result of a dense tile. Two
  // cycles later the last chunk has been packed, and a zero or sparse tile
  // replaces the copy by its stored form before the next tile's pack step
  // overwrites the value slots.
  logic         result_load;
  logic         result_clk;
  logic [63:0]  result_nonzero;
  logic [1:0]   result_state_q;

  assign result_load = copy || (finish_q && !dense_q);

  scr_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_load),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_comb begin
    for (int p = 0; p < 64; p++) begin
      result_nonzero[p] = |result_q[16 * p +: 16];
    end
  end

  always_ff @(posedge result_clk) begin
    if (finish_q) begin
      result_q <= {512'd0, packed_values, result_nonzero};
    end else begin
      result_q <= tile_q;
    end
  end

  always_ff @(posedge clk) begin
    if (finish_q) begin
      if (empty_q) begin
        result_state_q <= STATE_ZERO;
      end else if (dense_q) begin
        result_state_q <= STATE_DENSE;
      end else begin
        result_state_q <= STATE_SPARSE;
      end
    end
  end

  assign cmp_out_valid = result_valid_q;
  assign cmp_out_state = result_state_q;
  assign cmp_out_data  = result_q;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  hold_while_waiting : assert property (@(posedge clk) disable iff (!rst_n)
    cmp_out_valid && !cmp_out_ready |=> cmp_out_valid && $stable(cmp_out_data) && $stable(cmp_out_state));

endmodule
