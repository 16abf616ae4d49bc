-- ----------------------------------------------------------------------------
-- scr_meta_pipeline.m : cycle model of the metadata lookup pipeline
-- ----------------------------------------------------------------------------

-- Two sets of one way, one tile in each. Every rule firing is one clk_core
-- edge; arrivals of reads, fills and tracker events are the inputs. Another
-- line of set 0, which holds no tile of the model, may be installed and evict
-- the tile's line.

const
  FAULT     : 0;
  READS     : 3;
  WRITES    : 3;
  QUEUE     : 3;
  EVICTIONS : 1;

type
  set_t   : 0..1;
  ver_t   : 0..WRITES;
  slot_t  : 0..QUEUE-1;
  seq_t   : 0..READS;
  wseq_t  : 0..WRITES;

  word_t  : record
              valid : boolean;
              ver   : ver_t;
            end;

  entry_t : record
              valid  : boolean;
              seq    : seq_t;
              set    : set_t;
              busy   : boolean;
              looked : boolean;
              hit    : boolean;
              ver    : ver_t;
            end;

  compare_t : record
                valid : boolean;
                slot  : slot_t;
                set   : set_t;
                word  : word_t;
              end;

  merge_mode_t : enum { MR_EMPTY, MR_LOADING, MR_HELD };
  merge_t : record
              mode  : merge_mode_t;
              set   : set_t;
              word  : word_t;
              dirty : boolean;
            end;

  -- tracker entry: AW taken, W held (blocking), memory written, update
  -- presented
  wstage_t : enum { T_FREE, T_AW, T_W, T_MEM, T_UPD };
  write_t : record
              stage : wstage_t;
              set   : set_t;
              ver   : ver_t;
              seq   : wseq_t;
            end;

  miss_t  : enum { MISS_NONE, MISS_SENT, MISS_ARRIVED };

  broadcast_t : record
                  valid  : boolean;
                  set    : set_t;
                  update : boolean;
                end;

var
  macro     : array [set_t] of word_t;
  merge     : merge_t;
  compare   : compare_t;
  queue     : array [slot_t] of entry_t;
  miss      : array [set_t] of miss_t;
  broadcast : broadcast_t;
  waited    : boolean;
  preempted : boolean;

  -- another line of set 0 to install, and the victim register
  other_pending : boolean;
  others_left   : 0..EVICTIONS;
  victim_busy   : boolean;
  victim_set    : set_t;
  victim_ver    : ver_t;

  trk       : array [0..WRITES-1] of write_t;
  reads_in  : seq_t;
  reads_out : seq_t;
  writes_in : wseq_t;
  writes_out: wseq_t;

  -- line of set 0 changed since its fill, and the state table in memory
  line_dirty : boolean;
  table_ver  : array [set_t] of ver_t;

  -- ghosts: version in memory, version last landed in the merge register
  mem_ver   : array [set_t] of ver_t;
  landed    : array [set_t] of ver_t;
  versions  : array [set_t] of ver_t;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function holds(s : set_t) : boolean;
begin
  return merge.mode = MR_HELD & merge.set = s;
end;

function visible_valid(s : set_t) : boolean;
begin
  if holds(s) then
    return merge.word.valid;
  end;
  return macro[s].valid;
end;

function visible_ver(s : set_t) : ver_t;
begin
  if holds(s) then
    return merge.word.ver;
  end;
  return macro[s].ver;
end;

function blocked(s : set_t) : boolean;
begin
  for w : 0..WRITES-1 do
    if trk[w].stage = T_W | trk[w].stage = T_MEM | trk[w].stage = T_UPD then
      if trk[w].set = s then
        return true;
      end;
    end;
  end;
  return false;
end;

function head() : 0..QUEUE;
var best : 0..QUEUE;
begin
  best := QUEUE;
  for i : slot_t do
    if queue[i].valid then
      if best = QUEUE then
        best := i;
      elsif queue[i].seq < queue[best].seq then
        best := i;
      end;
    end;
  end;
  return best;
end;

function presented() : 0..WRITES;
begin
  for w : 0..WRITES-1 do
    if trk[w].stage = T_UPD then
      return w;
    end;
  end;
  return WRITES;
end;

-- The oldest write in the given stage; writes advance in AW order.
function oldest(st : wstage_t) : 0..WRITES;
var best : 0..WRITES;
begin
  best := WRITES;
  for w : 0..WRITES-1 do
    if trk[w].stage = st then
      if best = WRITES then
        best := w;
      elsif trk[w].seq < trk[best].seq then
        best := w;
      end;
    end;
  end;
  return best;
end;

function quiescent() : boolean;
begin
  return reads_out = READS & writes_out = WRITES & !broadcast.valid
         & !(merge.mode = MR_HELD & merge.dirty) & merge.mode != MR_LOADING
         & !other_pending;
end;

-- A fill of a line held by the victim register waits for its eviction.
function fill_ready(s : set_t) : boolean;
begin
  return miss[s] = MISS_SENT & !(victim_busy & victim_set = s);
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------

-- read: 0 none, 1 + set; fill: 0 none, 1 the oldest outstanding fill
-- returns, 2 a fill of another line of set 0 returns; write: 0 none, 1 + set
-- AW, 3 W of the oldest AW, 4 memory write of the oldest held W, 5 the
-- eviction in the victim register commits
ruleset read : 0..2; fill : 0..2; wr : 0..5 do
rule "cycle"
  !quiescent()
  & (read = 0 | (reads_in < READS & exists i : slot_t do !queue[i].valid end))
  & (fill != 1 | exists s : set_t do fill_ready(s) end)
  & (fill != 2 | (others_left > 0 & !other_pending & visible_valid(0) & miss[0] = MISS_NONE))
  & (wr = 0
     | (wr <= 2 & writes_in < WRITES & exists w : 0..WRITES-1 do trk[w].stage = T_FREE end)
     | (wr = 3 & oldest(T_AW) < WRITES)
     | (wr = 4 & oldest(T_W) < WRITES)
     | (wr = 5 & victim_busy))
==>
var h        : 0..QUEUE;
var w        : 0..WRITES;
var u        : 0..WRITES;
var word     : word_t;
var fresh    : array [slot_t] of boolean;
var next_cmp : compare_t;
var next_bc  : broadcast_t;
var want     : boolean;
var want_set : set_t;
var lookup   : 0..QUEUE;
var write_back : boolean;
var load     : boolean;
var taken    : boolean;
begin
  for i : slot_t do
    fresh[i] := false;
  end;
  undefine next_cmp;
  next_cmp.valid := false;
  undefine next_bc;
  next_bc.valid := false;

  -- dispatch: head, fresh hit, tracker check clear in this cycle
  h := head();
  if h < QUEUE then
    if queue[h].looked & queue[h].hit & !blocked(queue[h].set) then
      assert queue[h].ver = mem_ver[queue[h].set] "dispatch with a state the data read will not see";
      undefine queue[h];
      queue[h].valid := false;
      reads_out := reads_out + 1;
    end;
  end;

  -- compare stage, with the merge register forwarded for its set
  if compare.valid then
    if holds(compare.set) & FAULT != 6 then
      word := merge.word;
    else
      word := compare.word;
    end;
    queue[compare.slot].busy := false;
    queue[compare.slot].looked := true;
    queue[compare.slot].hit := word.valid;
    if word.valid then
      queue[compare.slot].ver := word.ver;
    else
      undefine queue[compare.slot].ver;
      if miss[compare.set] = MISS_NONE then
        miss[compare.set] := MISS_SENT;
      end;
    end;
    fresh[compare.slot] := true;
  end;

  -- freshness broadcast of a line that landed last cycle; upd_done
  if broadcast.valid then
    if !broadcast.update | (FAULT != 1 & FAULT != 3) then
      for i : slot_t do
        if queue[i].valid & queue[i].set = broadcast.set & queue[i].looked & !fresh[i] then
          queue[i].looked := false;
          undefine queue[i].hit;
          undefine queue[i].ver;
        end;
      end;
    end;
    if broadcast.update & FAULT != 2 then
      u := presented();
      assert u < WRITES "update done without an update";
      undefine trk[u];
      trk[u].stage := T_FREE;
      writes_out := writes_out + 1;
    end;
  end;

  -- merge register work: a fill to install, else the presented update
  want := false;
  u := presented();
  for s : set_t do
    if (miss[s] = MISS_ARRIVED | (other_pending & s = 0)) & !want then
      want := true;
      want_set := s;
    end;
  end;
  if !want & u < WRITES then
    if visible_valid(trk[u].set) then
      want := true;
      want_set := trk[u].set;
    elsif miss[trk[u].set] = MISS_NONE then
      miss[trk[u].set] := MISS_SENT;
    end;
  end;

  -- merge operation on the macro slot: write back a dirty set that is not
  -- wanted (a clean one is dropped), or read the wanted set
  write_back := false;
  load := false;
  if merge.mode = MR_HELD & (!want | merge.set != want_set) then
    if merge.dirty & !(FAULT = 4 & want) then
      write_back := true;
    else
      undefine merge;
      merge.mode := MR_EMPTY;
    end;
  elsif merge.mode = MR_EMPTY & want then
    load := true;
  end;

  -- lookup candidate: the oldest entry without a result
  lookup := QUEUE;
  for i : slot_t do
    if queue[i].valid & !queue[i].looked & !queue[i].busy then
      if lookup = QUEUE then
        lookup := i;
      elsif queue[i].seq < queue[lookup].seq then
        lookup := i;
      end;
    end;
  end;

  -- lookups first; a merge operation that waited goes ahead once
  if (write_back | load) & lookup < QUEUE then
    if waited & !preempted then
      lookup := QUEUE;
      waited := false;
      preempted := true;
    else
      write_back := false;
      load := false;
      waited := true;
      preempted := false;
    end;
  else
    waited := false;
    preempted := false;
  end;

  -- apply into the held set; the line lands at this edge
  if merge.mode = MR_HELD & want & merge.set = want_set then
    if miss[want_set] = MISS_ARRIVED then
      merge.word.valid := true;
      merge.word.ver := table_ver[want_set];
      merge.dirty := true;
      if want_set = 0 then
        line_dirty := false;
      end;
      miss[want_set] := MISS_NONE;
      next_bc.valid := true;
      next_bc.set := want_set;
      next_bc.update := false;
    elsif other_pending & want_set = 0 then
      -- The other line takes the way. A dirty line moves into the victim
      -- register first, and the install waits while the register is busy.
      if !(line_dirty & victim_busy) then
        if line_dirty then
          victim_busy := true;
          victim_set := 0;
          if FAULT = 5 then
            if macro[0].valid then
              victim_ver := macro[0].ver;
            else
              victim_ver := table_ver[0];
            end;
          else
            victim_ver := merge.word.ver;
          end;
        end;
        merge.word.valid := false;
        undefine merge.word.ver;
        merge.dirty := true;
        line_dirty := false;
        other_pending := false;
      end;
    else
      merge.word.ver := trk[u].ver;
      merge.dirty := true;
      if want_set = 0 then
        line_dirty := true;
      end;
      landed[want_set] := trk[u].ver;
      next_bc.valid := true;
      next_bc.set := want_set;
      next_bc.update := true;
      if FAULT = 2 then
        undefine trk[u];
        trk[u].stage := T_FREE;
        writes_out := writes_out + 1;
      end;
      if FAULT = 3 then
        for i : slot_t do
          if queue[i].valid & queue[i].set = want_set & queue[i].looked & !fresh[i] then
            queue[i].looked := false;
            undefine queue[i].hit;
            undefine queue[i].ver;
          end;
        end;
      end;
    end;
  end;

  -- merge loading: macro data of last cycle's read arrives
  if merge.mode = MR_LOADING then
    merge.mode := MR_HELD;
    merge.word := macro[merge.set];
    merge.dirty := false;
  end;

  -- macro access at this edge
  if lookup < QUEUE then
    queue[lookup].busy := true;
    next_cmp.valid := true;
    next_cmp.slot := lookup;
    next_cmp.set := queue[lookup].set;
    next_cmp.word := macro[queue[lookup].set];
  elsif write_back then
    -- the set stays forwarded to this cycle's compare stage
    macro[merge.set] := merge.word;
    undefine merge;
    merge.mode := MR_EMPTY;
  elsif load then
    merge.mode := MR_LOADING;
    merge.set := want_set;
    undefine merge.word;
    merge.dirty := false;
  end;

  compare := next_cmp;
  broadcast := next_bc;

  -- inputs
  if read > 0 then
    taken := false;
    for i : slot_t do
      if !queue[i].valid & !taken then
        queue[i].valid := true;
        queue[i].seq := reads_in;
        queue[i].set := read - 1;
        queue[i].busy := false;
        queue[i].looked := false;
        undefine queue[i].hit;
        undefine queue[i].ver;
        taken := true;
      end;
    end;
    reads_in := reads_in + 1;
  end;

  if fill = 1 then
    taken := false;
    for s : set_t do
      if fill_ready(s) & !taken then
        miss[s] := MISS_ARRIVED;
        taken := true;
      end;
    end;
  end;

  if fill = 2 then
    other_pending := true;
    others_left := others_left - 1;
  end;

  if wr = 1 | wr = 2 then
    w := WRITES;
    for w2 : 0..WRITES-1 do
      if trk[w2].stage = T_FREE & w = WRITES then
        w := w2;
      end;
    end;
    trk[w].stage := T_AW;
    trk[w].set := wr - 1;
    trk[w].seq := writes_in;
    writes_in := writes_in + 1;
  elsif wr = 3 then
    w := oldest(T_AW);
    trk[w].stage := T_W;
    versions[trk[w].set] := versions[trk[w].set] + 1;
    trk[w].ver := versions[trk[w].set];
  elsif wr = 4 then
    w := oldest(T_W);
    trk[w].stage := T_MEM;
    mem_ver[trk[w].set] := trk[w].ver;
  elsif wr = 5 then
    table_ver[victim_set] := victim_ver;
    victim_busy := false;
    undefine victim_set;
    undefine victim_ver;
  end;

  -- commit: the oldest write with its memory written presents its update
  if presented() = WRITES then
    w := oldest(T_MEM);
    if w < WRITES then
      trk[w].stage := T_UPD;
    end;
  end;
end;
end;

-- ----------------------------------------------------------------------------
-- Start and properties
-- ----------------------------------------------------------------------------

startstate
begin
  for s : set_t do
    macro[s].valid := false;
    undefine macro[s].ver;
    miss[s] := MISS_NONE;
    mem_ver[s] := 0;
    landed[s] := 0;
    versions[s] := 0;
    table_ver[s] := 0;
  end;
  line_dirty := false;
  other_pending := false;
  others_left := EVICTIONS;
  victim_busy := false;
  undefine victim_set;
  undefine victim_ver;
  undefine merge;
  merge.mode := MR_EMPTY;
  undefine compare;
  compare.valid := false;
  for i : slot_t do
    undefine queue[i];
    queue[i].valid := false;
  end;
  undefine broadcast;
  broadcast.valid := false;
  waited := false;
  preempted := false;
  for w : 0..WRITES-1 do
    undefine trk[w];
    trk[w].stage := T_FREE;
  end;
  reads_in := 0;
  reads_out := 0;
  writes_in := 0;
  writes_out := 0;
end;

invariant "no update is lost"
  forall s : set_t do
    visible_valid(s) -> visible_ver(s) = landed[s]
  end;

invariant "a line out of the cache keeps its last update"
  forall s : set_t do
    (victim_busy & victim_set = s -> victim_ver = landed[s])
    & (!visible_valid(s) & !(victim_busy & victim_set = s) -> table_ver[s] = landed[s])
  end;

liveness "every read dispatches and every update is done" quiescent();
