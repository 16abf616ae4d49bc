// ----------------------------------------------------------------------------
// scr_tb_pkg.sv : testbench tile formats, requests and random source
// ----------------------------------------------------------------------------

package scr_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  typedef logic [1023:0] tile_t;
  typedef logic [511:0]  beat_t;

  // --------------------------------------------------------------------------
  // Encodings
  // --------------------------------------------------------------------------

  localparam logic [1:0] STATE_ZERO     = 2'd0;
  localparam logic [1:0] STATE_SPARSE   = 2'd1;
  localparam logic [1:0] STATE_DENSE    = 2'd2;
  localparam logic [1:0] STATE_RESERVED = 2'd3;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [21:0] WINDOW_LINE     = 22'h3F_FFFF;
  localparam logic [33:0] WINDOW_BASE     = 34'h3_FFFF_F000;
  localparam logic [11:0] OFFSET_BASE     = 12'h000;
  localparam logic [11:0] OFFSET_CONTROL  = 12'h080;
  localparam logic [11:0] OFFSET_PREFETCH = 12'h100;

  localparam logic [1:0] PREFETCH_READ  = 2'b01;
  localparam logic [1:0] PREFETCH_WRITE = 2'b10;

  localparam int SPARSE_LIMIT = 28;

  // --------------------------------------------------------------------------
  // Error reporting
  // --------------------------------------------------------------------------

  int unsigned error_count = 0;
  int unsigned error_limit = 20;
  string       test_name   = "";

  function automatic void fail(string message);
    error_count++;
    if (error_count <= error_limit) begin
      $display("ERROR %0.3f ns [%s] %s", $realtime, test_name, message);
    end
  endfunction

  function automatic void note(string message);
    $display("NOTE  %0.3f ns [%s] %s", $realtime, test_name, message);
  endfunction

  // --------------------------------------------------------------------------
  // Tile formats
  // --------------------------------------------------------------------------

  function automatic int count_nonzero(tile_t tile);
    int count = 0;
    for (int position = 0; position < 64; position++) begin
      if (tile[16*position +: 16] != 16'h0000) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic logic [1:0] state_of(tile_t tile);
    int count = count_nonzero(tile);
    if (count == 0) begin
      return STATE_ZERO;
    end
    if (count <= SPARSE_LIMIT) begin
      return STATE_SPARSE;
    end
    return STATE_DENSE;
  endfunction

  // bitmap in [63:0], values packed from bit 64 in ascending position
  function automatic beat_t compress(tile_t tile);
    beat_t stored = '0;
    int    slot   = 0;
    for (int position = 0; position < 64; position++) begin
      if (tile[16*position +: 16] != 16'h0000) begin
        stored[position] = 1'b1;
        if (slot < SPARSE_LIMIT) begin
          stored[64 + 16*slot +: 16] = tile[16*position +: 16];
        end
        slot++;
      end
    end
    return stored;
  endfunction

  function automatic string state_name(logic [1:0] state);
    case (state)
      STATE_ZERO:   return "zero";
      STATE_SPARSE: return "sparse";
      STATE_DENSE:  return "dense";
      default:      return "reserved";
    endcase
  endfunction

  // low 16 bytes of a beat, for messages
  function automatic string beat_head(beat_t beat);
    return $sformatf("%032h..", beat[127:0]);
  endfunction

  // --------------------------------------------------------------------------
  // Address fields
  // --------------------------------------------------------------------------

  function automatic logic [26:0] tile_of(logic [33:0] address);
    return address[33:7];
  endfunction

  function automatic logic [21:0] line_of_tile(logic [26:0] tile);
    return tile[26:5];
  endfunction

  function automatic logic [33:0] address_of(logic [26:0] tile);
    return {tile, 7'b0};
  endfunction

  // --------------------------------------------------------------------------
  // Requests
  // --------------------------------------------------------------------------

  class axi_request;
    bit          write        = 0;
    int unsigned tag          = 0;
    logic [7:0]  id           = '0;
    logic [33:0] address      = '0;
    logic [7:0]  length       = 8'd1;
    logic [2:0]  size         = 3'd6;
    logic [1:0]  burst        = 2'b01;
    beat_t       data   [$];
    logic [63:0] strobe [$];
    int          hold_for_read = -1;
    int unsigned issue_delay   = 0;
    bit          measure       = 0;

    function automatic int beats();
      return int'(length) + 1;
    endfunction

    function automatic bit legal_burst();
      return length == 8'd1 && size == 3'd6 && burst == 2'b01 && address[6:0] == 7'd0;
    endfunction

    function automatic bit in_window();
      return address[33:12] == WINDOW_LINE;
    endfunction

    function automatic bit full_strobes();
      foreach (strobe[beat]) begin
        if (strobe[beat] != '1) begin
          return 0;
        end
      end
      return 1;
    endfunction

    function automatic tile_t tile_data();
      return {data[1], data[0]};
    endfunction

    function automatic string describe();
      return $sformatf("%s tag %0d id %0d addr %h len %0d size %0d burst %0d",
                       write ? "write" : "read", tag, id, address, length, size, burst);
    endfunction
  endclass

  function automatic axi_request make_read(logic [7:0] id, logic [33:0] address);
    axi_request request = new();
    request.id      = id;
    request.address = address;
    return request;
  endfunction

  function automatic axi_request make_write(logic [7:0] id, logic [33:0] address, tile_t tile);
    axi_request request = new();
    request.write   = 1;
    request.id      = id;
    request.address = address;
    request.data.push_back(tile[511:0]);
    request.data.push_back(tile[1023:512]);
    request.strobe.push_back('1);
    request.strobe.push_back('1);
    return request;
  endfunction

  // --------------------------------------------------------------------------
  // Random source
  // --------------------------------------------------------------------------

  // A private xorshift generator keeps the stimulus the same in every simulator
  // and in gate-level runs that reseed $urandom.
  class scr_random;
    local longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      void'(next());
      void'(next());
    endfunction

    function automatic longint unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function automatic int unsigned below(int unsigned limit);
      if (limit == 0) begin
        return 0;
      end
      return int'(next() % limit);
    endfunction

    function automatic int range(int low, int high);
      return low + int'(below(high - low + 1));
    endfunction

    function automatic bit chance(int unsigned percent);
      return below(100) < percent;
    endfunction

    function automatic logic [15:0] nonzero_value();
      logic [15:0] value;
      if (below(8) == 0) begin
        return 16'h8000;
      end
      value = 16'(next());
      if (value == 16'h0000) begin
        value = 16'h3F80;
      end
      return value;
    endfunction

    function automatic tile_t tile_with(int nonzero);
      int    order [64];
      tile_t tile = '0;
      for (int position = 0; position < 64; position++) begin
        order[position] = position;
      end
      for (int position = 63; position > 0; position--) begin
        int other = int'(below(position + 1));
        int saved = order[position];
        order[position] = order[other];
        order[other]    = saved;
      end
      for (int slot = 0; slot < nonzero; slot++) begin
        tile[16*order[slot] +: 16] = nonzero_value();
      end
      return tile;
    endfunction

    // zero, sparse at and around its limit, or dense
    function automatic tile_t any_tile();
      case (below(8))
        0:       return '0;
        1:       return tile_with(1);
        2:       return tile_with(SPARSE_LIMIT);
        3:       return tile_with(SPARSE_LIMIT + 1);
        4:       return tile_with(64);
        5:       return tile_with(range(29, 63));
        default: return tile_with(range(2, 27));
      endcase
    endfunction
  endclass

endpackage
