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

  // lookup read, for the compare cycle
  input  logic [7:0] lookup_set,
  output logic [3:0] lookup_valid,

  // merge register set, for the next cycle
  input  logic [7:0] merge_set,
  output logic [3:0] merge_valid,
  output logic [3:0] merge_dirty,
  output logic [1:0] merge_replace,

  // flush scan, registered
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

  // The arrays are read into registers, and a write to the same set in the
  // read cycle is applied to the registered copy one cycle later, to keep
  // the set compare off the 256-way read.
  logic [3:0] lookup_read;
  logic       lookup_forward;
  logic [3:0] lookup_forward_valid;
  logic [3:0] merge_valid_read;
  logic [3:0] merge_dirty_read;
  logic [1:0] merge_replace_read;
  logic       merge_forward;
  logic       merge_clear;
  logic [3:0] merge_forward_valid;
  logic [3:0] merge_forward_dirty;
  logic [1:0] merge_forward_replace;

  always_ff @(posedge clk) begin
    lookup_read        <= valid_q[lookup_set];
    merge_valid_read   <= valid_q[merge_set];
    merge_dirty_read   <= dirty_q[merge_set];
    merge_replace_read <= replace_q[merge_set];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_forward <= 1'b1;
      merge_forward  <= 1'b1;
      merge_clear    <= 1'b0;
    end else begin
      lookup_forward <= clear_all || (write_en && write_set == lookup_set);
      merge_forward  <= clear_all || (write_en && write_set == merge_set);
      merge_clear    <= clear_all;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear_all) begin
      lookup_forward_valid  <= '0;
      merge_forward_valid   <= '0;
      merge_forward_dirty   <= '0;
      merge_forward_replace <= '0;
    end else begin
      lookup_forward_valid  <= write_valid;
      merge_forward_valid   <= write_valid;
      merge_forward_dirty   <= write_dirty;
      merge_forward_replace <= write_replace;
    end
  end

  // A clear keeps the replacement bits of the set.
  assign lookup_valid  = lookup_forward ? lookup_forward_valid : lookup_read;
  assign merge_valid   = merge_forward ? merge_forward_valid : merge_valid_read;
  assign merge_dirty   = merge_forward ? merge_forward_dirty : merge_dirty_read;
  assign merge_replace = merge_forward && !merge_clear ? merge_forward_replace : merge_replace_read;

  always_ff @(posedge clk) begin
    scan_dirty <= |dirty_q[scan_set];
  end

endmodule
