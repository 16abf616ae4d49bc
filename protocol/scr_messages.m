-- ----------------------------------------------------------------------------
-- scr_messages.m : message-level ordering, fill and link model
-- ----------------------------------------------------------------------------

-- Two tiles, each in its own metadata line, both lines in the one set of a
-- one-way cache, so fills and evictions of the two lines collide.

const
  FAULT      : 0;
  READS      : 2;
  IDS        : 2;
  WRITES     : 2;
  TRACKER    : 2;
  RESETS     : 1;
  PREFETCHES : 1;
  HINTS      : 1;
  FLIGHT     : 2;
  CMD_DEPTH  : 2;
  RET_DEPTH  : 2;
  FIFO_DEPTH : 2;

type
  tile_t    : 0..1;
  id_t      : 0..IDS-1;
  ver_t     : 0..WRITES;
  seq_t     : 0..WRITES;
  rseq_t    : 0..READS;
  epoch_t   : 0..3;
  kind_t    : enum { K_ZERO, K_STORED, K_RESERVED };
  state_t   : record
                kind : kind_t;
                ver  : ver_t;
              end;

  -- read queue of the metadata cache, in acceptance order
  read_t    : record
                id     : id_t;
                seq    : rseq_t;
                tile   : tile_t;
                minver : ver_t;
                looked : boolean;
                result : state_t;
              end;

  -- response builder, in dispatch order
  resp_kind_t : enum { R_ZERO, R_DATA, R_ERROR };
  resp_t    : record
                id     : id_t;
                seq    : rseq_t;
                kind   : resp_kind_t;
                tile   : tile_t;
                ver    : ver_t;
                minver : ver_t;
                undef  : boolean;
                ready  : boolean;
              end;

  -- tracker entries, in AW order: AW taken, W data held, write-back issued,
  -- state update sent
  write_stage_t : enum { W_AWAIT, W_HAVE, W_ISSUED, W_SENT };
  write_t   : record
                seq   : seq_t;
                tile  : tile_t;
                hold  : boolean;
                stage : write_stage_t;
                kind  : kind_t;
                ver   : ver_t;
              end;

  -- commit queue, in write-back order
  commit_kind_t : enum { C_WRITE_MEM, C_WRITE_ZERO, C_EVICT };
  commit_t  : record
                kind      : commit_kind_t;
                committed : boolean;
                lost      : boolean;
              end;

  -- command FIFO and controller
  cmd_kind_t : enum { M_READ, M_FILL, M_WRITE, M_EVICT };
  cmd_t     : record
                kind  : cmd_kind_t;
                tile  : tile_t;
                ver   : ver_t;
                state : state_t;
                epoch : epoch_t;
              end;
  ret_t     : record
                fill  : boolean;
                tile  : tile_t;
                ver   : ver_t;
                state : state_t;
                epoch : epoch_t;
              end;

  miss_t    : enum { MISS_NONE, MISS_WANT, MISS_SENT };
  victim_t  : enum { V_EMPTY, V_QUEUED, V_ISSUED };
  link_t    : enum { L_DOWN, L_RAISE, L_RUN };

var
  -- master
  reads_left   : 0..READS;
  writes_left  : 0..WRITES;
  resets_left  : 0..RESETS;
  ar_seq       : array [id_t] of rseq_t;
  r_seq        : array [id_t] of rseq_t;
  aw_seq       : seq_t;
  b_seq        : seq_t;
  reads_open   : 0..READS;
  next_ver     : array [tile_t] of ver_t;

  -- memory contents and definedness ghosts
  mem_data     : array [tile_t] of ver_t;
  mem_state    : array [tile_t] of state_t;
  undef        : array [tile_t] of boolean;

  -- core domain
  core_rst     : boolean;
  epoch        : epoch_t;
  link         : link_t;
  core_req     : boolean;
  core_cleared : boolean;
  core_moved   : boolean;
  ack_s        : boolean;
  up_s         : boolean;

  cache_valid  : boolean;
  cache_line   : tile_t;
  cache_dirty  : boolean;
  cache_state  : state_t;
  miss         : array [tile_t] of miss_t;
  fill_order   : array [0..1] of tile_t;
  fill_count   : 0..2;
  victim       : victim_t;
  victim_line  : tile_t;
  victim_state : state_t;

  rq           : array [0..READS-1] of read_t;
  rq_count     : 0..READS;
  resp         : array [0..READS-1] of resp_t;
  resp_count   : 0..READS;
  trk          : array [0..WRITES-1] of write_t;
  trk_count    : 0..WRITES;
  cq           : array [0..WRITES] of commit_t;
  cq_count     : 0..WRITES+1;

  rf           : array [0..FIFO_DEPTH-1] of ret_t;
  rf_count     : 0..FIFO_DEPTH;
  fl           : array [0..FIFO_DEPTH-1] of ret_t;
  fl_count     : 0..FIFO_DEPTH;

  -- memory side
  mc_rst       : boolean;
  mc_up        : boolean;
  req_s        : boolean;
  ack          : boolean;
  mc_cleared   : boolean;
  mc_live      : boolean;
  mc_moved     : boolean;
  cmd          : array [0..CMD_DEPTH-1] of cmd_t;
  cmd_count    : 0..CMD_DEPTH;
  ret          : array [0..RET_DEPTH-1] of ret_t;
  ret_count    : 0..RET_DEPTH;
  commits      : 0..WRITES+1;

  -- the core entered RUN while the memory side was in reset
  raced        : boolean;

-- ----------------------------------------------------------------------------
-- Queue helpers
-- ----------------------------------------------------------------------------

procedure pop_rq(i : 0..READS-1);
begin
  for j : 0..READS-1 do
    if j >= i & j + 1 < rq_count then
      rq[j] := rq[j+1];
    end;
  end;
  undefine rq[rq_count-1];
  rq_count := rq_count - 1;
end;

procedure pop_resp(i : 0..READS-1);
begin
  for j : 0..READS-1 do
    if j >= i & j + 1 < resp_count then
      resp[j] := resp[j+1];
    end;
  end;
  undefine resp[resp_count-1];
  resp_count := resp_count - 1;
end;

procedure pop_trk(i : 0..WRITES-1);
begin
  for j : 0..WRITES-1 do
    if j >= i & j + 1 < trk_count then
      trk[j] := trk[j+1];
    end;
  end;
  undefine trk[trk_count-1];
  trk_count := trk_count - 1;
end;

procedure pop_cq(i : 0..WRITES);
begin
  for j : 0..WRITES-1 do
    if j >= i & j + 1 < cq_count then
      cq[j] := cq[j+1];
    end;
  end;
  undefine cq[cq_count-1];
  cq_count := cq_count - 1;
end;

procedure pop_cmd();
begin
  for j : 0..CMD_DEPTH-2 do
    if j + 1 < cmd_count then
      cmd[j] := cmd[j+1];
    end;
  end;
  undefine cmd[cmd_count-1];
  cmd_count := cmd_count - 1;
  mc_moved := true;
end;

procedure pop_ret();
begin
  for j : 0..RET_DEPTH-2 do
    if j + 1 < ret_count then
      ret[j] := ret[j+1];
    end;
  end;
  undefine ret[ret_count-1];
  ret_count := ret_count - 1;
end;

procedure pop_rf();
begin
  for j : 0..FIFO_DEPTH-2 do
    if j + 1 < rf_count then
      rf[j] := rf[j+1];
    end;
  end;
  undefine rf[rf_count-1];
  rf_count := rf_count - 1;
  core_moved := true;
end;

procedure pop_fl();
begin
  for j : 0..FIFO_DEPTH-2 do
    if j + 1 < fl_count then
      fl[j] := fl[j+1];
    end;
  end;
  undefine fl[fl_count-1];
  fl_count := fl_count - 1;
  core_moved := true;
end;

procedure push_cmd(k : cmd_kind_t; t : tile_t; v : ver_t; s : state_t);
begin
  assert cmd_count < CMD_DEPTH "command FIFO overflow";
  undefine cmd[cmd_count];
  cmd[cmd_count].kind := k;
  cmd[cmd_count].tile := t;
  cmd[cmd_count].epoch := epoch;
  if k = M_WRITE then
    cmd[cmd_count].ver := v;
  end;
  if k = M_EVICT then
    cmd[cmd_count].state := s;
  end;
  cmd_count := cmd_count + 1;
  core_moved := true;
end;

procedure push_cq(k : commit_kind_t);
begin
  cq[cq_count].kind := k;
  cq[cq_count].committed := false;
  cq[cq_count].lost := false;
  cq_count := cq_count + 1;
end;

-- ----------------------------------------------------------------------------
-- Predicates
-- ----------------------------------------------------------------------------

function link_usable() : boolean;
begin
  return !core_rst & link = L_RUN;
end;

function mc_linked() : boolean;
begin
  return !mc_rst & req_s & mc_live;
end;

-- An entry blocks reads of its tile from the arrival of its W data in the W
-- buffer until its state update is done (R2-2, W-3).
function blocked(t : tile_t) : boolean;
begin
  for i : 0..WRITES-1 do
    if i < trk_count & trk[i].tile = t then
      switch trk[i].stage
        case W_AWAIT:
          if FAULT = 3 then
            return true;
          end;
        case W_HAVE:
          if FAULT != 8 then
            return true;
          end;
        case W_ISSUED:
          return true;
        case W_SENT:
          if FAULT != 9 then
            return true;
          end;
      end;
    end;
  end;
  return false;
end;

-- Fills of a line held by the victim register wait for its eviction to
-- commit, because the state table in memory is stale until then.
function fill_allowed(l : tile_t) : boolean;
begin
  if FAULT = 5 then
    return true;
  end;
  return !(victim != V_EMPTY & victim_line = l);
end;

function cached(l : tile_t) : boolean;
begin
  return cache_valid & cache_line = l;
end;

function quiescent() : boolean;
begin
  return reads_left = 0 & writes_left = 0 & reads_open = 0 & b_seq = aw_seq
         & link = L_RUN & !core_rst & !mc_rst;
end;

-- Lookups of a line lose their result when its state changes.
procedure refresh(l : tile_t);
begin
  for i : 0..READS-1 do
    if i < rq_count & rq[i].tile = l then
      rq[i].looked := false;
      undefine rq[i].result;
    end;
  end;
end;

procedure request_line(l : tile_t);
begin
  if miss[l] = MISS_NONE & !cached(l) & fill_allowed(l) then
    miss[l] := MISS_WANT;
  end;
end;

-- ----------------------------------------------------------------------------
-- Reset and link handshake
-- ----------------------------------------------------------------------------

procedure clear_core();
begin
  cache_valid := false;
  undefine cache_line;
  cache_dirty := false;
  undefine cache_state;
  for l : tile_t do
    miss[l] := MISS_NONE;
  end;
  undefine fill_order;
  fill_count := 0;
  victim := V_EMPTY;
  undefine victim_line;
  undefine victim_state;
  undefine rq;
  rq_count := 0;
  undefine resp;
  resp_count := 0;
  undefine trk;
  trk_count := 0;
  undefine cq;
  cq_count := 0;
  link := L_DOWN;
  core_req := false;
  core_cleared := false;
  up_s := false;
  if FAULT = 4 then
    ack_s := false;
  else
    ack_s := true;
  end;
end;

-- the master abandons what it had outstanding
procedure clear_master();
begin
  reads_open := 0;
  for i : id_t do
    r_seq[i] := ar_seq[i];
  end;
  b_seq := aw_seq;
end;

procedure link_lost();
begin
  epoch := epoch + 1;
  link := L_DOWN;
  core_req := false;
  core_cleared := false;

  -- reads without all their data
  for i : 0..READS-1 do
    if i < resp_count & resp[i].kind = R_DATA & !resp[i].ready then
      resp[i].kind := R_ERROR;
    end;
  end;

  -- issued, uncommitted memory writes
  for i : 0..WRITES do
    if i < cq_count & cq[i].kind != C_WRITE_ZERO & !cq[i].committed then
      cq[i].lost := true;
    end;
  end;

  -- lost fills are asked for again
  for l : tile_t do
    if miss[l] = MISS_SENT then
      miss[l] := MISS_WANT;
    end;
  end;
  undefine fill_order;
  fill_count := 0;
end;

ruleset core : boolean do
  rule "reset asserted"
    resets_left > 0 & quiescent() = false & !core_rst & !mc_rst
  ==>
  begin
    resets_left := resets_left - 1;
    if core then
      -- Tiles whose line is dirty or being evicted, and tiles with a write in
      -- flight, read as undefined after a core reset.
      for t : tile_t do
        if (cached(t) & cache_dirty) | (victim != V_EMPTY & victim_line = t) then
          undef[t] := true;
        end;
      end;
      if FAULT != 6 then
        for i : 0..WRITES-1 do
          if i < trk_count then
            undef[trk[i].tile] := true;
          end;
        end;
      end;
      core_rst := true;
      epoch := epoch + 1;
      clear_core();
      clear_master();
    else
      -- The acknowledgement reads 1 in reset and the copy of core_req is
      -- held at 1, so the pointers stay put until the core lets go.
      mc_rst := true;
      mc_up := false;
      req_s := FAULT != 13;
      ack := true;
      mc_cleared := false;
      mc_live := false;
      undefine ret;
      ret_count := 0;
    end;
  end;
end;

rule "core reset released"
  core_rst
==>
begin
  core_rst := false;
end;

-- The minimum length of rst_mc_n covers the core's sampling of mc_up and of
-- the acknowledgement, so the core is back in DOWN before the memory side
-- restarts.
rule "memory reset released"
  mc_rst & link = L_DOWN & ack_s & !up_s
==>
begin
  mc_rst := false;
  mc_up := true;
end;

-- A core reset holds core_req low for at least nine clk_core cycles, and
-- a core out of reset raises it only once it has seen the acknowledgement
-- low, so the memory side always has the three clk_mc cycles it needs to
-- clear and drop the acknowledgement before it sees the request again.
rule "sync core_req"
  !mc_rst & req_s != core_req & (!core_req | (mc_cleared & !ack))
==>
begin
  req_s := core_req;
  if !req_s then
    mc_live := false;
  end;
end;

rule "sync mc_up"
  !core_rst & up_s != mc_up
==>
begin
  up_s := mc_up;
end;

rule "sync mc_clr_ack"
  !core_rst & ack_s != ack
==>
begin
  ack_s := ack;
end;

-- A crossing FIFO's content is the difference of its two pointers. A side
-- that clears pointers it has moved since its last clear leaves the FIFO
-- meaningless until the other side clears too, which the model takes as
-- empty, and the other side must not be using it then. A side that has not
-- moved its pointers changes nothing.
procedure clear_fifos();
begin
  undefine cmd;
  cmd_count := 0;
  commits := 0;
  undefine rf;
  rf_count := 0;
  undefine fl;
  fl_count := 0;
end;

rule "core clears pointers"
  link = L_DOWN & !ack_s & !core_cleared
==>
begin
  if core_moved then
    assert !mc_linked() "core clears pointers that the memory side uses";
    clear_fifos();
    core_moved := false;
  end;
  core_cleared := true;
end;

rule "core raises link"
  link = L_DOWN & core_cleared & !ack_s & !core_rst
==>
begin
  link := L_RAISE;
  core_req := true;
end;

-- mc_up and the acknowledgement cross apart, so a core in RAISE may see
-- the acknowledgement that a memory-side reset sets before it sees mc_up
-- fall. It then runs the link until it sees mc_up low.
rule "core runs link"
  link = L_RAISE & ack_s & up_s & !core_rst
==>
begin
  link := L_RUN;
  if mc_rst then
    raced := true;
  end;
end;

rule "core drops its request"
  link = L_RAISE & ack_s & !up_s & !core_rst
==>
begin
  link := L_DOWN;
  core_req := false;
  core_cleared := false;
end;

rule "core sees link lost"
  link = L_RUN & !up_s & !core_rst
==>
begin
  link_lost();
end;

rule "memory side clears pointers"
  !req_s & ret_count = 0 & !mc_cleared
==>
begin
  if mc_moved then
    assert link != L_RUN "memory side clears pointers that the core uses";
    clear_fifos();
    mc_moved := false;
  end;
  mc_cleared := true;
end;

rule "memory side drops ack"
  mc_cleared & ack
==>
begin
  ack := false;
end;

rule "memory side raises ack"
  req_s & !mc_rst & mc_cleared & !ack
==>
begin
  ack := true;
  mc_cleared := false;
  mc_live := true;
end;

-- ----------------------------------------------------------------------------
-- Master
-- ----------------------------------------------------------------------------

ruleset t : tile_t; i : id_t do
  rule "AR"
    reads_left > 0 & link_usable() & rq_count < READS
  ==>
  begin
    reads_left := reads_left - 1;
    reads_open := reads_open + 1;
    undefine rq[rq_count];
    rq[rq_count].id := i;
    rq[rq_count].seq := ar_seq[i];
    rq[rq_count].tile := t;
    rq[rq_count].minver := next_ver[t];
    rq[rq_count].looked := false;
    rq_count := rq_count + 1;
    ar_seq[i] := ar_seq[i] + 1;
  end;
end;

-- The AW of a normal write gives a hint that probes the write's own line.
-- The probe is taken at the AW or never, since a newer write may replace the
-- hint or a read prefetch cut it. Probes skip a line that is cached, has a
-- miss register or is held by the victim register (W-4).
ruleset t : tile_t; hold : boolean; hint : 0..HINTS do
  rule "AW"
    writes_left > 0 & link_usable() & trk_count < TRACKER
  ==>
  begin
    writes_left := writes_left - 1;
    undefine trk[trk_count];
    trk[trk_count].seq := aw_seq;
    trk[trk_count].tile := t;
    trk[trk_count].hold := hold;
    trk[trk_count].stage := W_AWAIT;
    trk_count := trk_count + 1;
    aw_seq := aw_seq + 1;
    if hint > 0 & miss[t] = MISS_NONE & !cached(t) & fill_allowed(t) then
      miss[t] := MISS_WANT;
    end;
  end;
end;

-- W in AW order; a holding master sends it only once it has every R. The
-- burst holds data once its last beat is in the W buffer, which arms its
-- entry (W-3).
ruleset k : kind_t do
  rule "W"
    exists i : 0..WRITES-1 do
      i < trk_count & trk[i].stage = W_AWAIT
      & forall j : 0..WRITES-1 do j < i -> trk[j].stage != W_AWAIT end
      & (!trk[i].hold | reads_open = 0)
    end
    & k != K_RESERVED & !core_rst & (FAULT != 12 | trk_count < TRACKER)
  ==>
  var n : 0..WRITES-1;
  begin
    n := 0;
    while trk[n].stage != W_AWAIT do
      n := n + 1;
    end;
    trk[n].stage := W_HAVE;
    trk[n].kind := k;
    next_ver[trk[n].tile] := next_ver[trk[n].tile] + 1;
    trk[n].ver := next_ver[trk[n].tile];
  end;
end;

-- ----------------------------------------------------------------------------
-- Metadata cache
-- ----------------------------------------------------------------------------

-- A lookup may also prefetch the other line, which stands for lines L+1 to
-- L+3 of a slot-0 lookup or a miss.
ruleset i : 0..READS-1; prefetch : 0..PREFETCHES do
  rule "lookup"
    i < rq_count & !rq[i].looked & link_usable()
  ==>
  var other : tile_t;
  begin
    other := 1 - rq[i].tile;
    if prefetch > 0 & miss[other] = MISS_NONE & !cached(other) & fill_allowed(other) then
      miss[other] := MISS_WANT;
    end;
    if cached(rq[i].tile) then
      rq[i].looked := true;
      rq[i].result := cache_state;
    else
      request_line(rq[i].tile);
    end;
  end;
end;

ruleset l : tile_t do
  rule "fill command"
    miss[l] = MISS_WANT & link_usable() & cmd_count < CMD_DEPTH & fill_allowed(l)
  ==>
  var none : state_t;
  begin
    undefine none;
    push_cmd(M_FILL, l, 0, none);
    miss[l] := MISS_SENT;
    fill_order[fill_count] := l;
    fill_count := fill_count + 1;
  end;
end;

rule "fill install"
  fl_count > 0 & link_usable()
  & !(cache_valid & cache_dirty & victim != V_EMPTY)
==>
var l : tile_t;
begin
  assert fl[0].epoch = epoch "fill return from before a link reset";
  assert fill_count > 0 & fill_order[0] = fl[0].tile "fill return without its command";
  l := fl[0].tile;
  assert miss[l] = MISS_SENT "fill return for a line not being filled";
  assert !cached(l) "fill of a cached line";
  if cache_valid & cache_dirty then
    victim := V_QUEUED;
    victim_line := cache_line;
    victim_state := cache_state;
  end;
  cache_valid := true;
  cache_line := l;
  cache_dirty := false;
  cache_state := fl[0].state;
  miss[l] := MISS_NONE;
  if fill_count > 1 then
    fill_order[0] := fill_order[1];
  end;
  undefine fill_order[fill_count-1];
  fill_count := fill_count - 1;
  pop_fl();
  refresh(l);
end;

-- dispatch from the head: state bound when the command is queued
rule "dispatch"
  rq_count > 0 & rq[0].looked & link_usable() & !blocked(rq[0].tile)
  & (rq[0].result.kind != K_STORED | cmd_count < CMD_DEPTH)
==>
var none : state_t;
begin
  cover "a read dispatched in a link run entered during a memory-side reset"
    RESETS < 2 | (raced & mc_rst);
  undefine none;
  undefine resp[resp_count];
  resp[resp_count].id := rq[0].id;
  resp[resp_count].seq := rq[0].seq;
  resp[resp_count].tile := rq[0].tile;
  resp[resp_count].ver := rq[0].result.ver;
  resp[resp_count].minver := rq[0].minver;
  resp[resp_count].undef := undef[rq[0].tile];
  resp[resp_count].ready := false;
  switch rq[0].result.kind
    case K_ZERO:
      resp[resp_count].kind := R_ZERO;
    case K_STORED:
      resp[resp_count].kind := R_DATA;
      push_cmd(M_READ, rq[0].tile, 0, none);
    case K_RESERVED:
      resp[resp_count].kind := R_ERROR;
  end;
  resp_count := resp_count + 1;
  pop_rq(0);
end;

-- ----------------------------------------------------------------------------
-- Ordering tracker, write-back and commit
-- ----------------------------------------------------------------------------

-- Results are collected in AW order. A zero tile writes nothing and is
-- settled at once, also while the link is down.
rule "write-back"
  exists i : 0..WRITES-1 do
    i < trk_count & trk[i].stage = W_HAVE
    & forall j : 0..WRITES-1 do j < i -> (trk[j].stage = W_ISSUED | trk[j].stage = W_SENT) end
    & (trk[i].kind = K_ZERO | (link_usable() & cmd_count < CMD_DEPTH))
  end
  & !core_rst
==>
var n : 0..WRITES-1;
var none : state_t;
begin
  undefine none;
  n := 0;
  while trk[n].stage != W_HAVE do
    n := n + 1;
  end;
  trk[n].stage := W_ISSUED;
  if trk[n].kind = K_ZERO then
    push_cq(C_WRITE_ZERO);
  else
    cover "a write issued in a link run entered during a memory-side reset"
      RESETS < 2 | (raced & mc_rst);
    push_cmd(M_WRITE, trk[n].tile, trk[n].ver, none);
    push_cq(C_WRITE_MEM);
  end;
end;

rule "eviction write"
  victim = V_QUEUED & link_usable() & cmd_count < CMD_DEPTH
==>
begin
  push_cmd(M_EVICT, victim_line, 0, victim_state);
  push_cq(C_EVICT);
  victim := V_ISSUED;
end;

rule "write commit seen"
  commits > 0 & link_usable()
==>
var n : 0..WRITES;
begin
  n := 0;
  while n < cq_count & (cq[n].kind = C_WRITE_ZERO | cq[n].committed | cq[n].lost) do
    n := n + 1;
  end;
  assert n < cq_count "commit without an issued write";
  cq[n].committed := true;
  commits := commits - 1;
  core_moved := true;
end;

-- commit queue position of the n-th tracker entry, evictions passed over
function cq_write(n : 0..WRITES-1) : 0..WRITES;
var k : 0..WRITES+1;
begin
  k := 0;
  for i : 0..WRITES do
    if i < cq_count & cq[i].kind != C_EVICT then
      if k = n then
        return i;
      end;
      k := k + 1;
    end;
  end;
  error "tracker entry without a commit queue entry";
  return 0;
end;

-- The next entry for the send pointer, or WRITES when it must wait. A write
-- cut off by a memory-side reset is sent too, with state 3 (W-2).
function send_next() : 0..WRITES;
var n : 0..WRITES;
var c : 0..WRITES;
begin
  n := 0;
  while n < trk_count & trk[n].stage = W_SENT do
    n := n + 1;
  end;
  if n = trk_count | n >= FLIGHT then
    return WRITES;
  end;
  if trk[n].stage != W_ISSUED then
    return WRITES;
  end;
  c := cq_write(n);
  if cq[c].kind = C_WRITE_ZERO | cq[c].committed | (cq[c].lost & FAULT != 10) then
    return n;
  end;
  return WRITES;
end;

rule "send update"
  !core_rst & send_next() < WRITES
==>
var n : 0..WRITES-1;
begin
  n := send_next();
  if cq[cq_write(n)].lost then
    trk[n].kind := K_RESERVED;
  end;
  trk[n].stage := W_SENT;
end;

procedure finish_write(n : 0..WRITES-1; k : kind_t; v : ver_t; ok : boolean);
var t : tile_t;
begin
  t := trk[n].tile;
  assert cached(t) "state update without its line";
  cache_state.kind := k;
  cache_state.ver := v;
  cache_dirty := true;
  if FAULT != 1 then
    refresh(t);
  end;
  if ok then
    undef[t] := false;
  end;

  -- B in AW order
  assert trk[n].seq = b_seq "B out of AW order";
  b_seq := b_seq + 1;
  pop_trk(n);
end;

-- The cache applies updates in the order they were sent, each once its line
-- is cached, and also while the link is down (W-6). The done frees the
-- tracker entry and lets the head of the commit queue leave with its B.
ruleset n : 0..WRITES-1 do
  rule "update done"
    n < trk_count & trk[n].stage = W_SENT & !core_rst & (n = 0 | FAULT = 11)
  ==>
  var c : 0..WRITES;
  begin
    if cached(trk[n].tile) then
      c := cq_write(n);
      finish_write(n, trk[n].kind, trk[n].ver, trk[n].kind != K_RESERVED);
      pop_cq(c);
    else
      request_line(trk[n].tile);
    end;
  end;
end;

-- An eviction retires at its own commit, not at the head of the commit
-- queue, because a write at the head may wait for a fill that waits for
-- the victim register.
ruleset i : 0..WRITES do
  rule "eviction commit"
    i < cq_count & cq[i].kind = C_EVICT & !core_rst & (cq[i].committed | cq[i].lost)
    & (FAULT != 7 | i = 0)
  ==>
  begin
    if cq[i].lost then
      victim := V_QUEUED;
    else
      victim := V_EMPTY;
      undefine victim_line;
      undefine victim_state;
    end;
    pop_cq(i);
  end;
end;

-- Planted fault: a write that needs no memory write retires as soon as its
-- line is cached, ahead of older writes still waiting for their commit.
ruleset i : 1..WRITES do
  rule "zero write retires early"
    FAULT = 2 & link_usable() & i < cq_count & cq[i].kind = C_WRITE_ZERO
  ==>
  var n : 0..WRITES-1;
  begin
    n := 0;
    for j : 0..WRITES-1 do
      if j < i & cq[j].kind != C_EVICT then
        n := n + 1;
      end;
    end;
    if cached(trk[n].tile) then
      finish_write(n, trk[n].kind, trk[n].ver, true);
      pop_cq(i);
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Memory side and controller
-- ----------------------------------------------------------------------------

rule "controller takes command"
  cmd_count > 0 & mc_linked() & ret_count < RET_DEPTH
==>
begin
  switch cmd[0].kind
    case M_WRITE:
      mem_data[cmd[0].tile] := cmd[0].ver;
      commits := commits + 1;
    case M_EVICT:
      mem_state[cmd[0].tile] := cmd[0].state;
      commits := commits + 1;
    case M_READ:
      undefine ret[ret_count];
      ret[ret_count].fill := false;
      ret[ret_count].tile := cmd[0].tile;
      ret[ret_count].ver := mem_data[cmd[0].tile];
      ret[ret_count].epoch := cmd[0].epoch;
      ret_count := ret_count + 1;
    case M_FILL:
      undefine ret[ret_count];
      ret[ret_count].fill := true;
      ret[ret_count].tile := cmd[0].tile;
      ret[ret_count].state := mem_state[cmd[0].tile];
      ret[ret_count].epoch := cmd[0].epoch;
      ret_count := ret_count + 1;
  end;
  pop_cmd();
end;

rule "controller returns"
  ret_count > 0 & !mc_rst
==>
begin
  if !mc_linked() then
    pop_ret();
  else
    if ret[0].fill then
      if fl_count < FIFO_DEPTH then
        fl[fl_count] := ret[0];
        fl_count := fl_count + 1;
        mc_moved := true;
        pop_ret();
      end;
    else
      if rf_count < FIFO_DEPTH then
        rf[rf_count] := ret[0];
        rf_count := rf_count + 1;
        mc_moved := true;
        pop_ret();
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Response builder
-- ----------------------------------------------------------------------------

rule "read data"
  rf_count > 0 & link_usable()
==>
var n : 0..READS;
begin
  assert rf[0].epoch = epoch "read return from before a link reset";
  n := 0;
  while n < resp_count & !(resp[n].kind = R_DATA & !resp[n].ready) do
    n := n + 1;
  end;
  assert n < resp_count "read return without a read";
  assert resp[n].tile = rf[0].tile "read return for another tile";
  assert resp[n].undef | resp[n].ver = rf[0].ver "read decodes bytes of another version than its state";
  resp[n].ready := true;
  pop_rf();
end;

ruleset i : 0..READS-1 do
  rule "R"
    i < resp_count & !core_rst
    & ((i = 0 & (resp[0].kind != R_DATA | resp[0].ready))
       | (i > 0 & resp[i].kind != R_DATA
          & forall j : 0..READS-1 do j < i -> resp[j].id != resp[i].id end))
  ==>
  begin
    assert resp[i].seq = r_seq[resp[i].id] "R out of order for its ID";
    if resp[i].kind != R_ERROR & !resp[i].undef then
      assert resp[i].ver >= resp[i].minver "read misses a write that held data or gave B before it";
    end;
    r_seq[resp[i].id] := r_seq[resp[i].id] + 1;
    reads_open := reads_open - 1;
    pop_resp(i);
  end;
end;

-- ----------------------------------------------------------------------------
-- Start and properties
-- ----------------------------------------------------------------------------

startstate
begin
  reads_left := READS;
  writes_left := WRITES;
  resets_left := RESETS;
  for i : id_t do
    ar_seq[i] := 0;
    r_seq[i] := 0;
  end;
  aw_seq := 0;
  b_seq := 0;
  reads_open := 0;
  for t : tile_t do
    next_ver[t] := 0;
    mem_data[t] := 0;
    undef[t] := false;
  end;
  mem_state[0].kind := K_STORED;
  mem_state[0].ver := 0;
  mem_state[1].kind := K_ZERO;
  mem_state[1].ver := 0;

  core_rst := false;
  epoch := 0;
  clear_core();
  link := L_RUN;
  core_req := true;
  core_cleared := false;
  core_moved := false;
  ack_s := true;
  up_s := true;
  undefine rf;
  rf_count := 0;
  undefine fl;
  fl_count := 0;

  mc_rst := false;
  mc_up := true;
  req_s := true;
  ack := true;
  mc_cleared := false;
  mc_live := true;
  mc_moved := false;
  undefine cmd;
  cmd_count := 0;
  undefine ret;
  ret_count := 0;
  commits := 0;
  raced := false;
end;

invariant "a line is owned by the cache or the victim register, not both"
  !(cache_valid & victim != V_EMPTY & cache_line = victim_line);

invariant "a clean cached line matches the state table"
  (cache_valid & !cache_dirty) ->
    (cache_state.kind = mem_state[cache_line].kind & cache_state.ver = mem_state[cache_line].ver);

invariant "a cached line is never being filled"
  forall l : tile_t do cached(l) -> miss[l] = MISS_NONE end;

liveness "every request finishes" quiescent();

-- A run with two resets must reach a core in RAISE that runs the link on the
-- acknowledgement of a memory-side reset. Runs with fewer resets pass at once.
cover "the link runs during a memory-side reset" RESETS < 2 | raced;
