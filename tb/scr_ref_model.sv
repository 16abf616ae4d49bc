// ----------------------------------------------------------------------------
// scr_ref_model.sv : transaction-level reference model and scoreboard
// ----------------------------------------------------------------------------

package scr_ref_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import scr_tb_pkg::*;

  typedef enum int {WRITE_NORMAL, WRITE_ERROR, WRITE_CONFIG} write_kind_t;

  // One logical content of a tile, in write order
  typedef struct {
    tile_t       data;
    bit          known;
    bit          done;
    bit          error;
    bit          undefined;
    bit          may_fail;
    bit          observed_okay;
    bit          observed_error;
    int unsigned tag;
    longint      held_cycle;
  } version_t;

  class read_record;
    axi_request  request;
    logic [26:0] tile;
    bit          error_burst;
    int          first_version;
    int          candidates [$];
    int unsigned beat;
    bit          may_fail;
    bit          link_failed;
    bit          mismatched;
    bit          measure;
    bit          held;
    longint      accept_cycle;

    function new(axi_request request);
      this.request     = request;
      tile             = tile_of(request.address);
      error_burst      = !request.legal_burst() || request.in_window();
      first_version    = 0;
      beat             = 0;
      may_fail         = 0;
      link_failed      = 0;
      mismatched       = 0;
      measure          = 0;
      held             = 0;
      accept_cycle     = 0;
    endfunction
  endclass

  class write_record;
    axi_request  request;
    write_kind_t kind;
    logic [26:0] tile;
    int          version;
    int unsigned order;
    bit          may_fail;
    bit          expect_okay;

    function new(axi_request request, int unsigned order);
      this.request  = request;
      this.order = order;
      tile          = tile_of(request.address);
      version       = -1;
      may_fail      = 0;
      expect_okay   = 1;
      if (request.in_window()) begin
        kind        = WRITE_CONFIG;
        expect_okay = request.legal_burst() && request.full_strobes()
                      && (request.address[11:0] == OFFSET_BASE || request.address[11:0] == OFFSET_CONTROL
                          || request.address[11:0] == OFFSET_PREFETCH);
      end else if (!request.legal_burst() || !request.full_strobes()) begin
        kind        = WRITE_ERROR;
        expect_okay = 0;
      end else begin
        kind        = WRITE_NORMAL;
      end
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Model
  // --------------------------------------------------------------------------

  class scr_ref_model;

    // tile contents
    version_t    versions [logic [26:0]][$];
    int          floor    [logic [26:0]];
    int unsigned written_since_flush [logic [26:0]];
    logic [33:0] state_base;
    logic [1:0]  prefetch;

    // outstanding traffic
    read_record  reads [logic [7:0]][$];
    read_record  burst;
    write_record writes [$];
    write_record write_by_tag [int unsigned];
    bit          data_sent [int unsigned];
    bit          read_finished [int unsigned];
    int unsigned read_count;
    int unsigned next_tag;
    int unsigned write_sequence;
    bit          mc_in_reset;

    // results
    int unsigned reads_completed;
    int unsigned writes_completed;
    int unsigned beats_seen;
    int          worst_latency;
    int unsigned latency_samples;
    int          latency_of [int unsigned];
    bit          record_beats;
    longint      beat_cycles [$];
    int unsigned held_reads;
    longint      longest_wait;
    string       longest_wait_text;

    function new();
      state_base       = '0;
      prefetch         = PREFETCH_READ | PREFETCH_WRITE;
      burst            = null;
      read_count       = 0;
      next_tag         = 1;
      write_sequence   = 0;
      mc_in_reset      = 0;
      reads_completed  = 0;
      writes_completed = 0;
      beats_seen       = 0;
      worst_latency    = -1;
      latency_samples  = 0;
      record_beats     = 0;
      held_reads       = 0;
      longest_wait     = 0;
      longest_wait_text = "";
    endfunction

    // ------------------------------------------------------------------------
    // Contents
    // ------------------------------------------------------------------------

    function automatic void touch(logic [26:0] tile);
      version_t initial_version;
      if (versions.exists(tile)) begin
        return;
      end
      initial_version       = '{default: '0};
      initial_version.known = 1;
      initial_version.done  = 1;
      versions[tile].push_back(initial_version);
      floor[tile] = 0;
    endfunction

    function automatic void preload(logic [26:0] tile, tile_t data, bit reserved = 0);
      version_t loaded = '{default: '0};
      loaded.data  = reserved ? '0 : data;
      loaded.known = 1;
      loaded.done  = 1;
      loaded.error = reserved;
      versions.delete(tile);
      versions[tile].push_back(loaded);
      floor[tile] = 0;
    endfunction

    // latest content once every write of the tile has its B
    function automatic bit settled(logic [26:0] tile, output version_t latest);
      latest = '{default: '0};
      if (!versions.exists(tile)) begin
        return 0;
      end
      latest = versions[tile][$];
      return latest.done;
    endfunction

    function automatic void tiles(ref logic [26:0] list [$]);
      list.delete();
      foreach (versions[tile]) begin
        list.push_back(tile);
      end
    endfunction

    function automatic int unsigned new_tag();
      next_tag++;
      return next_tag - 1;
    endfunction

    function automatic int unsigned outstanding();
      return read_count + writes.size();
    endfunction

    function automatic bit read_complete(int unsigned tag);
      return read_finished.exists(tag);
    endfunction

    // ------------------------------------------------------------------------
    // Requests
    // ------------------------------------------------------------------------

    // A write holds data from the edge after both its AW and its last W beat
    // until it commits, and a read accepted meanwhile waits for it, so the
    // newest such write is the oldest version that the read may return.
    function automatic void read_accepted(axi_request request, longint cycle);
      read_record record = new(request);
      record.accept_cycle = cycle;
      record.may_fail     = mc_in_reset;
      if (!record.error_burst) begin
        touch(record.tile);
        record.first_version = floor[record.tile];
        for (int index = floor[record.tile] + 1; index < versions[record.tile].size(); index++) begin
          version_t version = versions[record.tile][index];
          if (version.known && !version.done && !version.undefined && version.held_cycle < cycle) begin
            record.first_version = index;
            record.held          = 1;
          end
        end
        if (record.held) begin
          held_reads++;
        end
      end
      record.measure = request.measure && !(reads.exists(request.id) && reads[request.id].size() != 0);
      reads[request.id].push_back(record);
      read_count++;
    endfunction

    function automatic void write_accepted(axi_request request, longint cycle);
      write_record record = new(request, write_sequence);
      version_t    pending = '{default: '0};
      write_sequence++;
      record.may_fail = mc_in_reset;
      if (record.kind == WRITE_NORMAL) begin
        touch(record.tile);
        pending.data       = request.tile_data();
        pending.known      = data_sent.exists(request.tag);
        pending.held_cycle = cycle;
        pending.may_fail   = mc_in_reset;
        pending.tag        = request.tag;
        versions[record.tile].push_back(pending);
        record.version = versions[record.tile].size() - 1;
      end
      data_sent.delete(request.tag);
      writes.push_back(record);
      write_by_tag[request.tag] = record;
    endfunction

    // last W beat taken
    function automatic void write_data_sent(axi_request request, longint cycle);
      write_record record;
      if (!write_by_tag.exists(request.tag)) begin
        data_sent[request.tag] = 1;
        return;
      end
      record = write_by_tag[request.tag];
      if (record.kind == WRITE_NORMAL) begin
        versions[record.tile][record.version].known = 1;
        if (cycle > versions[record.tile][record.version].held_cycle) begin
          versions[record.tile][record.version].held_cycle = cycle;
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------

    function automatic bit beat_matches(version_t version, int unsigned beat, beat_t data, logic [1:0] response);
      if (version.undefined) begin
        return 1;
      end
      if (!version.known) begin
        return 0;
      end
      if (version.error) begin
        return response == RESP_SLVERR && data == '0;
      end
      if (response == RESP_OKAY && data == version.data[512*beat +: 512]) begin
        return 1;
      end
      return version.may_fail && !version.done && response == RESP_SLVERR && data == '0;
    endfunction

    function automatic string expected_text(read_record record);
      string text = "";
      foreach (record.candidates[index]) begin
        version_t version = versions[record.tile][record.candidates[index]];
        text = {text, $sformatf(" v%0d%s%s:%s", record.candidates[index],
                                version.error ? "(SLVERR)" : "", version.known ? "" : "(no data yet)",
                                beat_head(version.data[512*record.beat +: 512]))};
      end
      return text;
    endfunction

    function automatic void read_beat(logic [7:0] id, beat_t data, logic [1:0] response, bit last, longint cycle);
      read_record record;
      int         matching [$];
      int         beats;

      beats_seen++;
      if (record_beats) begin
        beat_cycles.push_back(cycle);
      end

      // burst of this beat
      if (burst != null && burst.request.id != id) begin
        fail($sformatf("R beat of id %0d inside the burst of %s (interleaved)", id, burst.request.describe()));
      end
      if (burst != null && burst.request.id == id) begin
        record = burst;
      end else begin
        if (!reads.exists(id) || reads[id].size() == 0) begin
          fail($sformatf("R beat of id %0d with no read of that id outstanding", id));
          return;
        end
        record = reads[id][0];
        burst  = record;
      end
      beats = record.request.beats();

      // first beat
      if (record.beat == 0) begin
        if (record.measure) begin
          int latency = int'(cycle - record.accept_cycle);
          latency_samples++;
          latency_of[record.request.tag] = latency;
          if (latency > worst_latency) begin
            worst_latency = latency;
          end
        end
        if (!record.error_burst) begin
          for (int index = record.first_version; index < versions[record.tile].size(); index++) begin
            record.candidates.push_back(index);
          end
        end
      end

      // length and last
      if (last != (record.beat == beats - 1)) begin
        fail($sformatf("rlast %0d on beat %0d of %0d for %s", last, record.beat, beats, record.request.describe()));
      end

      // content
      if (record.error_burst) begin
        if (response != RESP_SLVERR || data != '0) begin
          fail($sformatf("%s beat %0d: expected SLVERR with zero data, seen resp %b data %s",
                         record.request.describe(), record.beat, response, beat_head(data)));
        end
      end else if (record.mismatched) begin
        // reported at its first differing beat
      end else if (record.link_failed) begin
        if (response != RESP_SLVERR || data != '0) begin
          fail($sformatf("%s beat %0d: resp %b after a SLVERR beat of a lost link", record.request.describe(),
                         record.beat, response));
        end
      end else begin
        foreach (record.candidates[index]) begin
          if (beat_matches(versions[record.tile][record.candidates[index]], record.beat, data, response)) begin
            matching.push_back(record.candidates[index]);
          end
        end
        if (matching.size() != 0) begin
          record.candidates = matching;
        end else if (record.may_fail && response == RESP_SLVERR && data == '0) begin
          record.link_failed = 1;
        end else begin
          fail($sformatf("%s tile %h beat %0d: seen resp %b data %s, allowed%s", record.request.describe(),
                         record.tile, record.beat, response, beat_head(data), expected_text(record)));
          record.candidates.delete();
          record.mismatched = 1;
        end
      end

      // end of burst
      record.beat++;
      if (last || record.beat >= beats) begin
        finish_read(record, response, cycle);
      end
    endfunction

    function automatic void finish_read(read_record record, logic [1:0] response, longint cycle);
      if (cycle - record.accept_cycle > longest_wait) begin
        longest_wait      = cycle - record.accept_cycle;
        longest_wait_text = $sformatf("%s, accepted in cycle %0d", record.request.describe(), record.accept_cycle);
      end
      void'(reads[record.request.id].pop_front());
      burst = null;
      read_count--;
      reads_completed++;
      read_finished[record.request.tag] = 1;
      if (record.error_burst || record.link_failed || record.mismatched || record.candidates.size() != 1) begin
        return;
      end
      if (response == RESP_OKAY) begin
        versions[record.tile][record.candidates[0]].observed_okay = 1;
      end else begin
        versions[record.tile][record.candidates[0]].observed_error = 1;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Write responses
    // ------------------------------------------------------------------------

    function automatic void write_response(logic [7:0] id, logic [1:0] response);
      write_record record;
      if (writes.size() == 0) begin
        fail($sformatf("B of id %0d with no write outstanding", id));
        return;
      end
      record = writes.pop_front();
      write_by_tag.delete(record.request.tag);
      writes_completed++;
      if (id != record.request.id) begin
        fail($sformatf("B order: id %0d seen, the oldest write is %s", id, record.request.describe()));
      end
      case (record.kind)
        WRITE_NORMAL: normal_response(record, response);
        WRITE_ERROR: begin
          if (response != RESP_SLVERR) begin
            fail($sformatf("%s: bresp %b, expected SLVERR", record.request.describe(), response));
          end
        end
        default: config_response(record, response);
      endcase
    endfunction

    function automatic void normal_response(write_record record, logic [1:0] response);
      version_t version = versions[record.tile][record.version];
      if (response == RESP_OKAY) begin
        if (version.observed_error) begin
          fail($sformatf("%s: B OKAY, but a read of tile %h answered SLVERR for it", record.request.describe(),
                         record.tile));
        end
      end else if (response == RESP_SLVERR && record.may_fail) begin
        if (version.observed_okay) begin
          fail($sformatf("%s: B SLVERR after a read returned its data", record.request.describe()));
        end
        version.error = 1;
        version.known = 1;
      end else begin
        fail($sformatf("%s: bresp %b, expected OKAY", record.request.describe(), response));
      end
      version.done = 1;
      versions[record.tile][record.version] = version;
      floor[record.tile] = record.version;
      written_since_flush[record.tile] = record.order;
    endfunction

    function automatic void config_response(write_record record, logic [1:0] response);
      logic [63:0] value = record.request.data[0][63:0];
      if (response != (record.expect_okay ? RESP_OKAY : RESP_SLVERR)) begin
        fail($sformatf("configuration %s: bresp %b, expected %s", record.request.describe(), response,
                       record.expect_okay ? "OKAY" : "SLVERR"));
      end
      if (!record.expect_okay) begin
        return;
      end
      if (record.request.address[11:0] == OFFSET_BASE) begin
        state_base = {value[33:25], 25'b0};
      end else if (record.request.address[11:0] == OFFSET_PREFETCH) begin
        prefetch = value[1:0];
      end else if (value[0]) begin
        foreach (written_since_flush[tile]) begin
          if (written_since_flush[tile] < record.order) begin
            written_since_flush.delete(tile);
          end
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    // Cached states written since the last flush are lost with the core, so
    // those tiles and every tile with a write in flight read as undefined.
    function automatic void core_reset();
      version_t lost = '{default: '0};
      lost.known     = 1;
      lost.done      = 1;
      lost.undefined = 1;
      foreach (versions[tile]) begin
        bit pending = 0;
        for (int index = 0; index < versions[tile].size(); index++) begin
          if (!versions[tile][index].done) begin
            pending = 1;
          end
        end
        if (pending || written_since_flush.exists(tile)) begin
          versions[tile].push_back(lost);
          floor[tile] = versions[tile].size() - 1;
        end
      end
      reads.delete();
      burst = null;
      writes.delete();
      write_by_tag.delete();
      data_sent.delete();
      written_since_flush.delete();
      read_count = 0;
      state_base = '0;
      prefetch   = PREFETCH_READ | PREFETCH_WRITE;
    endfunction

    function automatic void mc_reset_begin();
      mc_in_reset = 1;
      foreach (reads[id]) begin
        for (int index = 0; index < reads[id].size(); index++) begin
          reads[id][index].may_fail = 1;
        end
      end
      foreach (writes[index]) begin
        writes[index].may_fail = 1;
        if (writes[index].kind == WRITE_NORMAL) begin
          versions[writes[index].tile][writes[index].version].may_fail = 1;
        end
      end
    endfunction

    function automatic void mc_reset_end();
      mc_in_reset = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Report
    // ------------------------------------------------------------------------

    function automatic string pending_text();
      string text = "";
      foreach (reads[id]) begin
        for (int index = 0; index < reads[id].size(); index++) begin
          text = {text, $sformatf("\n    %s (%0d beats seen)", reads[id][index].request.describe(),
                                  reads[id][index].beat)};
        end
      end
      foreach (writes[index]) begin
        text = {text, $sformatf("\n    %s awaiting B", writes[index].request.describe())};
      end
      return text;
    endfunction

  endclass

endpackage
