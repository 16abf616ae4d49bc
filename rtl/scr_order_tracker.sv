// ----------------------------------------------------------------------------
// scr_order_tracker.sv : write tracker entries and read tile check
// ----------------------------------------------------------------------------

module scr_order_tracker #(
  parameter int ENTRIES = 16
) (
  input  logic                       clk,
  input  logic                       rst_n,

  // allocation at the AW handshake
  input  logic                       alloc,
  input  logic [26:0]                alloc_tile,
  output logic [$clog2(ENTRIES)-1:0] alloc_slot,
  output logic                       full,
  output logic                       full_next,

  // good W data paired with the entry
  input  logic                       arm,
  input  logic [$clog2(ENTRIES)-1:0] arm_slot,

  // entry freed after its state update
  input  logic                       retire,
  input  logic [$clog2(ENTRIES)-1:0] retire_slot,

  // tile reads
  input  logic [$clog2(ENTRIES)-1:0] write_slot,
  output logic [26:0]                write_tile,
  input  logic [$clog2(ENTRIES)-1:0] update_slot,
  output logic [26:0]                update_tile,

  // read check
  input  logic [26:0]                chk_tile,
  output logic                       chk_block
);

  localparam int SLOT_BITS = $clog2(ENTRIES);

  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_block;
  logic [26:0]        entry_tile [ENTRIES];
  logic [ENTRIES-1:0] entry_match;

  // first free entry
  always_comb begin
    alloc_slot = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (!entry_valid[i]) begin
        alloc_slot = SLOT_BITS'(i);
      end
    end
  end

  // Entries in use, counted rather than summed so that full_next stays short
  logic [SLOT_BITS:0] used_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used_q <= '0;
    end else begin
      used_q <= used_q + (SLOT_BITS + 1)'(alloc) - (SLOT_BITS + 1)'(retire);
    end
  end

  // full_next counts this cycle's allocation but not its free
  assign full      = used_q == (SLOT_BITS + 1)'(ENTRIES);
  assign full_next = full || (alloc && used_q == (SLOT_BITS + 1)'(ENTRIES - 1));

  // entry state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_block <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (retire && retire_slot == SLOT_BITS'(i)) begin
          entry_valid[i] <= 1'b0;
          entry_block[i] <= 1'b0;
        end else if (alloc && alloc_slot == SLOT_BITS'(i)) begin
          entry_valid[i] <= 1'b1;
          entry_block[i] <= 1'b0;
        end else if (arm && arm_slot == SLOT_BITS'(i)) begin
          entry_block[i] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (alloc) begin
      entry_tile[alloc_slot] <= alloc_tile;
    end
  end

  assign write_tile  = entry_tile[write_slot];
  assign update_tile = entry_tile[update_slot];

  // Compare and OR tree only: this feeds the dispatch decision of the
  // metadata cache in the same cycle.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      entry_match[i] = entry_block[i] & (entry_tile[i] == chk_tile);
    end
  end

  assign chk_block = |entry_match;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  alloc_free : assert property (@(posedge clk) disable iff (!rst_n)
    alloc |-> ~full);

  retire_once : assert property (@(posedge clk) disable iff (!rst_n)
    retire |-> entry_valid[retire_slot]);

  arm_once : assert property (@(posedge clk) disable iff (!rst_n)
    arm |-> entry_valid[arm_slot] & ~entry_block[arm_slot]);

  used_counted : assert property (@(posedge clk) disable iff (!rst_n)
    used_q == (SLOT_BITS + 1)'($countones(entry_valid)));

  arm_not_retire : assert property (@(posedge clk) disable iff (!rst_n)
    arm & retire |-> arm_slot != retire_slot);

endmodule
