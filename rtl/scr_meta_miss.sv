// ----------------------------------------------------------------------------
// scr_meta_miss.sv : metadata miss registers and fill order
// ----------------------------------------------------------------------------

module scr_meta_miss (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_run,
  input  logic        link_lost,

  // allocation
  input  logic        alloc_valid,
  input  logic [21:0] alloc_line,
  output logic [3:0]  free_count,
  output logic        empty,

  // line queries
  input  logic [21:0] query_lookup_line,
  output logic        query_lookup_hit,
  input  logic [21:0] query_update_line,
  output logic        query_update_hit,

  // fill commands
  input  logic        victim_busy,
  input  logic [21:0] victim_line,
  output logic        fill_request,
  output logic [21:0] fill_line,
  input  logic        fill_sent,

  // fill returns and release after install
  input  logic        fill_taken,
  output logic [21:0] return_line,
  output logic        return_pending,
  input  logic        release_oldest
);

  logic [7:0]        miss_valid;
  logic [7:0][21:0]  miss_line;

  // Four pointers with a wrap bit, in ring order:
  // oldest <= returned <= sent <= allocated.
  logic [3:0] oldest;
  logic [3:0] returned;
  logic [3:0] sent;
  logic [3:0] allocated;

  logic [3:0] used;

  assign used       = allocated - oldest;
  assign free_count = 4'd8 - used;
  assign empty      = used == 4'd0;

  // --------------------------------------------------------------------------
  // Queries
  // --------------------------------------------------------------------------

  always_comb begin
    query_lookup_hit = 1'b0;
    query_update_hit = 1'b0;
    for (int index = 0; index < 8; index++) begin
      if (miss_valid[index] && miss_line[index] == query_lookup_line) begin
        query_lookup_hit = 1'b1;
      end
      if (miss_valid[index] && miss_line[index] == query_update_line) begin
        query_update_hit = 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Fill commands and returns
  // --------------------------------------------------------------------------

  // A fill of the line held in the victim register waits for the eviction to
  // commit, so that the controller returns the written line. The request is
  // registered, so fills leave at most every other cycle. A victim is never
  // captured from a line that holds a miss register, so the one-cycle-old
  // victim check is safe.
  logic fill_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || link_lost) begin
      fill_ready <= 1'b0;
    end else begin
      fill_ready <= sent != allocated && link_run && !fill_sent && !(victim_busy && victim_line == miss_line[sent[2:0]]);
    end
  end

  always_ff @(posedge clk) begin
    fill_line <= miss_line[sent[2:0]];
  end

  assign fill_request   = fill_ready;
  assign return_line    = miss_line[returned[2:0]];
  assign return_pending = returned != sent;

  logic [3:0] returned_next;

  assign returned_next = returned + 4'(fill_taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oldest    <= '0;
      returned  <= '0;
      sent      <= '0;
      allocated <= '0;
    end else begin
      if (alloc_valid) begin
        allocated <= allocated + 4'd1;
      end
      if (release_oldest) begin
        oldest <= oldest + 4'd1;
      end
      returned <= returned_next;
      // Fills not yet returned are lost with the link and sent again.
      if (link_lost) begin
        sent <= returned_next;
      end else if (fill_sent) begin
        sent <= sent + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 8; index++) begin
      if (!rst_n) begin
        miss_valid[index] <= 1'b0;
      end else if (alloc_valid && allocated[2:0] == 3'(index)) begin
        miss_valid[index] <= 1'b1;
      end else if (release_oldest && oldest[2:0] == 3'(index)) begin
        miss_valid[index] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 8; index++) begin
      if (alloc_valid && allocated[2:0] == 3'(index)) begin
        miss_line[index] <= alloc_line;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  logic duplicate_line;

  always_comb begin
    duplicate_line = 1'b0;
    for (int first = 0; first < 8; first++) begin
      for (int second = first + 1; second < 8; second++) begin
        if (miss_valid[first] && miss_valid[second] && miss_line[first] == miss_line[second]) begin
          duplicate_line = 1'b1;
        end
      end
    end
  end

  a_one_fill_per_line : assert property (@(posedge clk) disable iff (!rst_n)
    !duplicate_line);

  a_alloc_not_full : assert property (@(posedge clk) disable iff (!rst_n)
    alloc_valid |-> free_count != 4'd0);

  a_alloc_new_line : assert property (@(posedge clk) disable iff (!rst_n)
    alloc_valid |-> !(query_lookup_hit && query_lookup_line == alloc_line) && !(query_update_hit && query_update_line == alloc_line));

  a_return_expected : assert property (@(posedge clk) disable iff (!rst_n)
    fill_taken |-> return_pending);

  a_release_returned : assert property (@(posedge clk) disable iff (!rst_n)
    release_oldest |-> oldest != returned);

  a_send_requested : assert property (@(posedge clk) disable iff (!rst_n)
    fill_sent |-> fill_request);

endmodule
