// ----------------------------------------------------------------------------
// scr_expand.sv : sparse tile expander, eight values per cycle
// ----------------------------------------------------------------------------

module scr_expand (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // stored sparse form
  input  logic         exp_in_valid,
  output logic         exp_in_ready,
  input  logic [511:0] exp_in_data,

  // expanded tile, two beats
  output logic         exp_out_valid,
  input  logic         exp_out_ready,
  output logic [511:0] exp_out_data,
  output logic         exp_out_last
);

  localparam int VALUES = 28;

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
  // Tile and beat control
  // --------------------------------------------------------------------------

  logic       busy_q;
  logic [2:0] chunk_q;
  logic [1:0] accepted_q;
  logic       write_slot_q;
  logic [2:0] read_count_q;
  logic [1:0] read_beat_q;
  logic [1:0] held;
  logic [3:0] beat_full_q;

  logic       last_chunk;
  logic       accept;
  logic       hand_off;
  logic [1:0] write_beat;

  // The output holds two tiles, so a new tile is taken only while at most
  // one other tile is still held, and expansion never stalls. The tiles
  // held are counted as accepted tiles less tiles read out, modulo 4, so
  // that each late handshake of the response builder steps one counter.
  assign read_beat_q  = read_count_q[1:0];
  assign held         = accepted_q - read_count_q[2:1];
  assign last_chunk   = busy_q && (chunk_q == 3'd7);
  assign exp_in_ready = (held != 2'd2) && (!busy_q || last_chunk);
  assign accept       = exp_in_valid && exp_in_ready;

  assign exp_out_valid = beat_full_q[read_beat_q];
  assign exp_out_last  = read_beat_q[0];
  assign hand_off      = exp_out_valid && exp_out_ready;
  assign write_beat    = {write_slot_q, chunk_q[2]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q       <= 1'b0;
      chunk_q      <= 3'd0;
      accepted_q   <= 2'd0;
      write_slot_q <= 1'b0;
      read_count_q <= 3'd0;
      beat_full_q  <= 4'b0000;
    end else begin
      busy_q <= accept || (busy_q && !last_chunk);

      if (busy_q) begin
        chunk_q <= chunk_q + 3'd1;
      end

      if (accept) begin
        accepted_q <= accepted_q + 2'd1;
      end

      if (last_chunk) begin
        write_slot_q <= !write_slot_q;
      end

      if (hand_off) begin
        read_count_q <= read_count_q + 3'd1;
      end

      for (int beat = 0; beat < 4; beat++) begin
        if (busy_q && (chunk_q[1:0] == 2'd3) && (write_beat == 2'(beat))) begin
          beat_full_q[beat] <= 1'b1;
        end else if (hand_off && (read_beat_q == 2'(beat))) begin
          beat_full_q[beat] <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------------------

  logic load_clk;
  logic index_clk;

  scr_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  // The index registers also take the first chunk's values from the input
  // while a tile may be accepted
  logic index_load;

  assign index_load = busy_q || exp_in_ready;

  scr_clock_gate u_index_gate (
    .clk         (clk),
    .enable      (index_load),
    .test_enable (scan_en),
    .gated_clk   (index_clk)
  );

  // --------------------------------------------------------------------------
  // Stored form
  // --------------------------------------------------------------------------

  logic [63:0]  bitmap_q;
  logic [447:0] values_q;

  always_ff @(posedge load_clk) begin
    bitmap_q <= exp_in_data[63:0];
    values_q <= exp_in_data[511:64];
  end

  // --------------------------------------------------------------------------
  // Index step
  // --------------------------------------------------------------------------

  // While chunk c is selected, the value index of every lane of chunk c + 1
  // is formed from the count of chunks 0 to c, so no cycle holds both the
  // popcount prefix and the 28:1 value select. The count and the bitmap byte
  // of chunk c + 1 are held in registers, and the first chunk's indices are
  // taken straight from the input when the tile is accepted.
  logic [4:0] sum_q;
  logic [7:0] upcoming_q;
  logic [7:0] hit_q;
  logic [4:0] index_q [8];

  logic       index_step;
  logic [2:0] ahead_chunk;
  logic [5:0] sum_more;
  logic [4:0] next_sum;
  logic [5:0] position [8];
  logic [7:0] next_hit;
  logic [4:0] next_index [8];
  logic [7:0] first_bits;

  assign index_step  = busy_q && !last_chunk;
  assign ahead_chunk = chunk_q + 3'd2;
  assign first_bits  = exp_in_data[7:0];

  always_comb begin
    sum_more = 6'(sum_q) + 6'(count_ones(upcoming_q));
    next_sum = (sum_more > 6'(VALUES)) ? 5'(VALUES) : sum_more[4:0];

    for (int lane = 0; lane < 8; lane++) begin
      position[lane]   = 6'(sum_q) + 6'(ones_below(upcoming_q, lane));
      next_hit[lane]   = upcoming_q[lane] && (position[lane] < 6'(VALUES));
      next_index[lane] = position[lane][4:0];
    end
  end

  always_ff @(posedge index_clk) begin
    if (index_step) begin
      sum_q      <= next_sum;
      hit_q      <= next_hit;
      index_q    <= next_index;
      upcoming_q <= bitmap_q[8 * ahead_chunk +: 8];
    end else begin
      sum_q      <= 5'(count_ones(first_bits));
      hit_q      <= first_bits;
      upcoming_q <= exp_in_data[15:8];
      for (int lane = 0; lane < 8; lane++) begin
        index_q[lane] <= 5'(ones_below(first_bits, lane));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Value select
  // --------------------------------------------------------------------------

  // The select is split into a group of eight words on index bits 4:3, then
  // a word on bits 2:0.
  logic [15:0]  value_word [32];
  logic [15:0]  group_word [8][8];
  logic [127:0] chunk_data;

  always_comb begin
    for (int k = 0; k < VALUES; k++) begin
      value_word[k] = values_q[16 * k +: 16];
    end

    for (int k = VALUES; k < 32; k++) begin
      value_word[k] = 16'h0000;
    end

    for (int lane = 0; lane < 8; lane++) begin
      for (int word = 0; word < 8; word++) begin
        group_word[lane][word] = value_word[{index_q[lane][4:3], 3'(word)}];
      end

      chunk_data[16 * lane +: 16] = hit_q[lane] ? group_word[lane][index_q[lane][2:0]] : 16'h0000;
    end
  end

  // --------------------------------------------------------------------------
  // Output buffer
  // --------------------------------------------------------------------------

  // The buffer holds four beats as sixteen quarters with a clock gate each.
  // Quarter {slot, chunk} takes the chunk written in that cycle.
  logic [2047:0] buffer_data;

  for (genvar quarter = 0; quarter < 16; quarter++) begin : g_quarter
    logic         quarter_clk;
    logic         quarter_enable;
    logic [127:0] data_q;

    assign quarter_enable = busy_q && ({write_slot_q, chunk_q} == 4'(quarter));

    scr_clock_gate u_gate (
      .clk         (clk),
      .enable      (quarter_enable),
      .test_enable (scan_en),
      .gated_clk   (quarter_clk)
    );

    always_ff @(posedge quarter_clk) begin
      data_q <= chunk_data;
    end

    assign buffer_data[128 * quarter +: 128] = data_q;
  end

  assign exp_out_data = buffer_data[512 * read_beat_q +: 512];

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  held_bound : assert property (@(posedge clk) disable iff (!rst_n) held <= 2'd2);

  no_overwrite : assert property (@(posedge clk) disable iff (!rst_n)
    busy_q |-> !beat_full_q[write_beat]);

endmodule
