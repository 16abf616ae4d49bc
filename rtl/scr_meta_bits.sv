// ----------------------------------------------------------------------------
// scr_meta_bits.sv : metadata valid, dirty and replacement bits
// ----------------------------------------------------------------------------

module scr_meta_bits (
  input  logic       clk,
  input  logic       rst_n,

  // write port, one set per cycle
  input  logic       write_en,
  input  logic [7:0] write_set,
  input  logic [3:0] write_valid,
  input  logic [3:0] write_dirty,
  input  logic [1:0] write_replace,
  input  logic       clear_all,

  // lookup read, registered for the compare cycle
  input  logic [7:0] lookup_set,
  output logic [3:0] lookup_valid,

  // merge register set, registered for the next cycle
  input  logic [7:0] merge_set,
  output logic [3:0] merge_valid,
  output logic [3:0] merge_dirty,
  output logic [1:0] merge_replace,

  // flush scan
  input  logic [7:0] scan_set,
  output logic       scan_dirty
);

  logic [255:0][3:0] valid_q;
  logic [255:0][3:0] dirty_q;
  logic [255:0][1:0] replace_q;

  // --------------------------------------------------------------------------
  // Bit arrays
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    for (int set = 0; set < 256; set++) begin
      if (!rst_n) begin
        valid_q[set]   <= '0;
        dirty_q[set]   <= '0;
        replace_q[set] <= '0;
      end else if (clear_all) begin
        valid_q[set] <= '0;
        dirty_q[set] <= '0;
      end else if (write_en && write_set == 8'(set)) begin
        valid_q[set]   <= write_valid;
        dirty_q[set]   <= write_dirty;
        replace_q[set] <= write_replace;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read ports
  // --------------------------------------------------------------------------

  // Both reads see this cycle's write, so the registered copies match the
  // arrays in the cycle they are used.
  logic [3:0] lookup_next;
  logic [3:0] merge_valid_next;
  logic [3:0] merge_dirty_next;
  logic [1:0] merge_replace_next;

  always_comb begin
    lookup_next = valid_q[lookup_set];
    if (write_en && write_set == lookup_set) begin
      lookup_next = write_valid;
    end
    if (clear_all) begin
      lookup_next = '0;
    end
  end

  always_comb begin
    merge_valid_next   = valid_q[merge_set];
    merge_dirty_next   = dirty_q[merge_set];
    merge_replace_next = replace_q[merge_set];
    if (write_en && write_set == merge_set) begin
      merge_valid_next   = write_valid;
      merge_dirty_next   = write_dirty;
      merge_replace_next = write_replace;
    end
    if (clear_all) begin
      merge_valid_next = '0;
      merge_dirty_next = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid  <= '0;
      merge_valid   <= '0;
      merge_dirty   <= '0;
      merge_replace <= '0;
    end else begin
      lookup_valid  <= lookup_next;
      merge_valid   <= merge_valid_next;
      merge_dirty   <= merge_dirty_next;
      merge_replace <= merge_replace_next;
    end
  end

  assign scan_dirty = |dirty_q[scan_set];

endmodule
