// ----------------------------------------------------------------------------
// hbm_controller_model.sv : in-order HBM controller and memory model
// ----------------------------------------------------------------------------

module hbm_controller_model (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic         cmd_write,
  input  logic [27:0]  cmd_addr,
  input  logic [1:0]   cmd_beats,
  input  logic [7:0]   cmd_qword_mask,

  input  logic         wdata_valid,
  output logic         wdata_ready,
  input  logic [511:0] wdata_data,
  input  logic         wdata_last,

  output logic         rdata_valid,
  input  logic         rdata_ready,
  output logic [511:0] rdata_data,
  output logic         rdata_last
);

  timeunit 1ns;
  timeprecision 1ps;

  import scr_tb_pkg::*;

  typedef struct {
    bit          write;
    logic [27:0] address;
    int unsigned beats;
    logic [7:0]  mask;
  } command_t;

  typedef struct {
    beat_t data;
    bit    last;
    real   due;
  } return_t;

  // --------------------------------------------------------------------------
  // Settings, changed by the tests
  // --------------------------------------------------------------------------

  real         latency_ns          = 40.0;
  int unsigned cmd_ready_percent   = 100;
  int unsigned wdata_ready_percent = 100;
  bit          wdata_hold          = 0;
  bit          split_writes        = 0;
  bit          ready_after_valid   = 0;
  scr_random   random              = new(1);

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  beat_t       memory [logic [27:0]];
  command_t    commands [$];
  real         command_time [$];
  beat_t       write_beats [$];
  bit          write_lasts [$];
  return_t     returns [$];
  bit          started     = 0;
  int unsigned reads_taken = 0;
  int unsigned writes_done = 0;
  int unsigned dropped     = 0;

  // --------------------------------------------------------------------------
  // Memory access
  // --------------------------------------------------------------------------

  function automatic beat_t read_block(logic [27:0] address);
    if (memory.exists(address)) begin
      return memory[address];
    end
    return '0;
  endfunction

  function automatic void write_block(logic [27:0] address, beat_t data, logic [7:0] mask = 8'hFF);
    beat_t merged = read_block(address);
    for (int qword = 0; qword < 8; qword++) begin
      if (mask[qword]) begin
        merged[64*qword +: 64] = data[64*qword +: 64];
      end
    end
    memory[address] = merged;
  endfunction

  // state table entry of a tile
  function automatic logic [33:0] state_address(logic [33:0] base, logic [26:0] tile);
    return base + {9'b0, line_of_tile(tile), 3'b0};
  endfunction

  function automatic logic [1:0] read_state(logic [33:0] base, logic [26:0] tile);
    logic [33:0] address = state_address(base, tile);
    beat_t       block   = read_block(address[33:6]);
    logic [63:0] line    = block[64*address[5:3] +: 64];
    return line[2*tile[4:0] +: 2];
  endfunction

  function automatic void write_state(logic [33:0] base, logic [26:0] tile, logic [1:0] state);
    logic [33:0] address = state_address(base, tile);
    beat_t       block   = read_block(address[33:6]);
    block[64*address[5:3] + 2*tile[4:0] +: 2] = state;
    memory[address[33:6]] = block;
  endfunction

  // stored form and state of a whole tile
  function automatic void preload_tile(logic [33:0] base, logic [26:0] tile, tile_t data);
    logic [1:0]  state = state_of(data);
    logic [27:0] block = {tile, 1'b0};
    if (state == STATE_SPARSE) begin
      write_block(block, compress(data));
    end else if (state == STATE_DENSE) begin
      write_block(block, data[511:0]);
      write_block(block + 28'd1, data[1023:512]);
    end
    write_state(base, tile, state);
  endfunction

  // --------------------------------------------------------------------------
  // Command execution, in order
  // --------------------------------------------------------------------------

  function automatic void execute();
    while (commands.size() != 0) begin
      command_t command = commands[0];
      if (command.write) begin
        if (write_beats.size() < command.beats) begin
          return;
        end
        for (int beat = 0; beat < command.beats; beat++) begin
          beat_t data = write_beats.pop_front();
          bit    last = write_lasts.pop_front();
          if (last != (beat == command.beats - 1)) begin
            fail($sformatf("memory side: write to block %h, mc_wdata_last %0d on beat %0d of %0d",
                           command.address, last, beat, command.beats));
          end
          write_block(command.address + 28'(beat), data, command.mask);
        end
        writes_done++;
      end else begin
        for (int beat = 0; beat < command.beats; beat++) begin
          return_t entry;
          entry.data = read_block(command.address + 28'(beat));
          entry.last = beat == command.beats - 1;
          entry.due  = command_time[0] + latency_ns;
          returns.push_back(entry);
        end
        reads_taken++;
      end
      void'(commands.pop_front());
      void'(command_time.pop_front());
    end
  endfunction

  function automatic void take_command();
    command_t command;
    command.write   = cmd_write;
    command.address = cmd_addr;
    command.beats   = int'(cmd_beats);
    command.mask    = cmd_qword_mask;
    if (cmd_beats != 2'd1 && cmd_beats != 2'd2) begin
      fail($sformatf("memory side: command to block %h with mc_cmd_beats %0d", cmd_addr, cmd_beats));
      command.beats = 1;
    end
    if (!cmd_write && cmd_qword_mask != 8'hFF) begin
      fail($sformatf("memory side: read of block %h with qword mask %h", cmd_addr, cmd_qword_mask));
    end
    if (cmd_write && cmd_qword_mask == 8'h00) begin
      fail($sformatf("memory side: write to block %h with an empty qword mask", cmd_addr));
    end
    commands.push_back(command);
    command_time.push_back($realtime);
  endfunction

  // a write whose first beat is taken and whose last is not
  function automatic bit burst_half_sent();
    return write_beats.size() != 0 && !write_lasts[$];
  endfunction

  // --------------------------------------------------------------------------
  // Port
  // --------------------------------------------------------------------------

  initial begin
    cmd_ready   = 1'b0;
    wdata_ready = 1'b0;
    rdata_valid = 1'b0;
    rdata_data  = '0;
    rdata_last  = 1'b0;
  end

  // Pending returns and partial write bursts are dropped while the shared
  // reset is asserted, so no return of an older command arrives after it.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started = 1;
      dropped = dropped + returns.size();
      commands.delete();
      command_time.delete();
      write_beats.delete();
      write_lasts.delete();
      returns.delete();
      cmd_ready   <= 1'b0;
      wdata_ready <= 1'b0;
      rdata_valid <= 1'b0;
      rdata_last  <= 1'b0;
    end else if (started) begin
      if (cmd_valid && cmd_ready) begin
        take_command();
      end
      if (wdata_valid && wdata_ready) begin
        write_beats.push_back(wdata_data);
        write_lasts.push_back(wdata_last);
      end
      if (rdata_valid && rdata_ready) begin
        void'(returns.pop_front());
      end
      execute();

      // A controller may wait for valid before it raises ready, and the block
      // must not wait for ready before it raises valid.
      cmd_ready   <= commands.size() < 16 && random.chance(cmd_ready_percent)
                     && (!ready_after_valid || (cmd_valid && !cmd_ready));
      wdata_ready <= !wdata_hold && !(split_writes && burst_half_sent()) && random.chance(wdata_ready_percent)
                     && (!ready_after_valid || (wdata_valid && !wdata_ready));
      if (returns.size() != 0 && returns[0].due <= $realtime) begin
        rdata_valid <= 1'b1;
        rdata_data  <= returns[0].data;
        rdata_last  <= returns[0].last;
      end else begin
        rdata_valid <= 1'b0;
        rdata_last  <= 1'b0;
      end
    end
  end

endmodule
