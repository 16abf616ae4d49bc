.. ----------------------------------------------------------------------------
.. protocol_models.rst : model checking of ordering, fill and pipeline
.. ----------------------------------------------------------------------------

=======================================
Karst-SCR protocol models
=======================================

The ordering, fill, eviction, bypass and reset rules of Karst-SCR are checked
with two explicit-state Murphi models before the RTL of the metadata cache,
the ordering tracker and the response builder is trusted. The message model
(``protocol/scr_messages.m``) covers the transfers between the AXI master,
the metadata cache, the tracker, the response builder, the memory side and
the controller, including a reset of either domain. The pipeline model
(``protocol/scr_meta_pipeline.m``) covers the metadata lookup pipeline cycle
by cycle. The rules under test are those of the Karst-SCR micro-architecture
contract, sections 2, 5.2, 5.3, 8 and 9, and the design review record (DR-1
to DR-16). Both models follow the release 1.1 write path (Karst-SCR
specification, sections 3.4, 7.1, 8.5 and 8.7, and the design review cases
W-1 to W-10) as far as it touches these rules: the entry armed by W data in
the W buffer, state updates sent in order after their commit and done in
order, updates combined in the merge register, and write hints.

Both models are run by ``make model`` and the planted faults by ``make
model-fault`` (section 8). The checker is Rumur 2025.02.02 (Debian package
``rumur``). Its generated C is compiled with ``-O2 -mcx16`` and run on two
threads.

1. Message model
================

1.1 Contents
------------

The model holds two tiles (T0 and T1) and two AXI IDs (one in the reset and
relink runs). Each tile sits in its own metadata line (L0 and L1), and both
lines map to the one set of a one-way cache, so that every fill of one line
evicts the other. The state of a tile is zero, stored or reserved. Sparse and
dense are one kind (stored) because they differ only in beat count. Every
state and every stored tile carries a version number that the hardware does
not have, so that a read can be checked against the data it returns.

The model contains these agents:

* the AXI master, which issues AR and AW, sends W in AW order and takes R and
  B. For each write it chooses whether it holds W until every open read has
  its R (R2-2). A W step stands for the burst's last beat entering the W
  buffer, which arms the tracker entry.
* the metadata cache, with its read queue, lookups, freshness broadcast, miss
  registers, fill install and victim register. A lookup may prefetch the
  other line, and the AW of a write may give a hint that probes the write's
  own line. Both skip a line that is cached, has a miss register or is held
  by the victim register.
* the ordering tracker, with entries taken at AW (AW waits while every entry
  is in use), the blocking rule, the
  write-back stream in AW order with evictions interleaved and zero tiles
  settled at once, the commit queue, the send pointer with up to two updates
  in flight, and the cache's update register, which applies updates in the
  order they were sent. An update is applied once its line is cached, also
  while the link is down, and a write cut off by a link loss is sent with
  state 3. The done frees the entry and queues B in AW order.
* the response builder, with R ordered per ID and zero or error responses
  passing at a burst boundary when their ID has no older read.
* the memory side, with the shared command FIFO, the controller executing in
  order, the return path, the read-data and fill FIFOs and the commit count.
* both resets and the link handshake of contract section 8, with each
  synchronizer as a copy that follows its source after any delay. During a
  memory-side reset mc_clr_ack is 1 and the memory side's copy of core_req
  is held at 1, as in the RTL. A core in RAISE moves to RUN when it sees the
  acknowledgement and mc_up high, and back to DOWN when it sees the
  acknowledgement high and mc_up low, so it can run the link on the
  acknowledgement of a memory-side reset until it sees mc_up fall.

1.2 Properties
--------------

The properties below are checked in every reachable state or at the message
that they concern. A message that the receiving state does not expect fails
an assertion.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Kind
     - Property
   * - Data
     - A data read returns the version whose state it bound. A read bound to a
       zero state returns that version without a fetch.
   * - Order
     - R of one ID in AR order. B in AW order for every ID, and therefore per
       ID (DR-3). A read accepted while a write of its tile holds data, or
       after the write's B, returns that write's version or a later one
       (Karst-SCR interface, section 6.1).
   * - Ownership
     - A line is held by the cache or by the victim register, never both. A
       clean cached line equals the state table in memory. A cached line is
       never being filled.
   * - Messages
     - A fill, read return or commit arrives only when one is outstanding, and
       no return issued before a link reset is taken after it (DR-7).
   * - Deadlock
     - From every reachable state, a state can be reached in which every read
       has its R, every write its B, and the link runs (liveness). This covers
       DR-2, DR-9 as far as fills are concerned, and R2-2.
   * - Reach
     - With two resets, a core runs the link during a memory-side reset, and
       a read is dispatched and a write issued in such a run (cover
       properties, which runs with fewer resets pass at once).

2. Pipeline model
=================

2.1 Contents
------------

One rule firing is one clk_core edge. The model holds two sets of one way,
each with one tile. All registers below are modelled with their cycle
timing:

* the tag and data words of both sets, with the single macro port, read data
  valid in the cycle after the read, and a write that lands at the edge.
* the compare stage, which takes the macro word or, when the merge register
  holds its set, the merge register.
* the merge register (empty, loading, held, dirty). A held set stays
  forwarded through the cycle in which it is written back.
* the read queue of three entries, with dispatch from the head only, the
  tracker check in the dispatch cycle, and the freshness broadcast one cycle
  after a line lands.
* a miss register per set, with fills that return after any delay.
* three tracker entries (two in the eviction run) in the stages AW, W held,
  memory written and update presented, which block their tile from W until
  the cycle after upd_done. The update presented stands for the cache's
  update register, which holds one update.
* the slot arbiter, in which lookups come first and a merge operation that
  has waited goes ahead of a waiting lookup once, never twice in a row.
* another line of set 0, which holds no tile of the model. Its fill is
  installed through the merge register like any fill. If the tile's line is
  dirty it moves into the victim register first, taken from the merge
  register with every update combined there, and the install waits while
  the register is busy.
* the victim register and the state table in memory. The eviction writes the
  table at its commit, and a fill of the victim line waits until then and
  reads the table.

Reads, fills, the other line's fill, AW, W, the memory write of each write
and the eviction's commit arrive as inputs in any cycle. The update register
takes the next update in the cycle of the previous one's done, so updates
land at least two cycles apart, as in the RTL.

2.2 Properties
--------------

The pipeline model checks the four properties in the table below.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Property
     - Check
   * - No stale state
     - A dispatched read carries the version that memory holds at dispatch,
       which is the version its data read will fetch.
   * - No lost update
     - The state visible to a lookup (merge register if it holds the set,
       else the macro) equals the last update that landed, for every valid
       line.
   * - Evicted line
     - A line that is not cached holds its last update in the victim register
       or, once the eviction has committed, in the state table.
   * - Deadlock
     - Every read dispatches, every update is done and the other line is
       installed, from every reachable state.

3. Sizes and results
====================

Each model is run at the smallest size at which its requests collide. The
message model exceeds five minutes with two reads, two writes and a reset
together, so it is run in two configurations, and the reset configuration
has one AXI ID because it has one read. A third message run has three
writes and two tracker entries, so that AW is held off by a full tracker,
and one update in flight. A fourth, the relink run, allows two resets with
one read and one write, so that a memory-side reset can meet a core in
RAISE. The pipeline model with an eviction and three writes took 192 s, so
the eviction is checked with two writes in a run of its own. The figures in
the table below are from ``make model`` on two threads.

.. list-table::
   :header-rows: 1
   :widths: 20 40 14 14 12

   * - Run
     - Size
     - States
     - Rules fired
     - Time (s)
   * - messages_traffic
     - 2 reads, 2 IDs, 2 writes, no reset
     - 4,664,813
     - 22,595,572
     - 125
   * - messages_reset
     - 1 read, 1 ID, 2 writes, 1 reset of either domain
     - 4,575,326
     - 15,203,385
     - 143
   * - messages_stream
     - 1 read, 1 ID, 3 writes, 2 tracker entries, 1 update in flight, no
       reset
     - 1,021,373
     - 3,743,378
     - 22
   * - messages_relink
     - 1 read, 1 ID, 1 write, 2 resets of either domain
     - 692,862
     - 2,051,774
     - 13
   * - pipeline
     - 3 reads, 3 writes, 3 queue entries, 2 sets, no eviction
     - 393,700
     - 1,528,859
     - 48
   * - pipeline_evict
     - 3 reads, 2 writes, 3 queue entries, 2 sets, 1 eviction
     - 262,638
     - 948,440
     - 26

Every run reports no error, and the whole ``make model`` took 418 s,
generation and compilation included, with a load of about 3 on 15 cores. In
the relink run 116,295 states have a core that entered RUN on the
acknowledgement of a memory-side reset before it saw mc_up fall, and from such
a run a read was dispatched in 824 states and a write issued in 552. Every
property holds in them and after them. As at any memory-side reset, a data
read dispatched then is answered SLVERR, a zero-tile read completes, the write
is answered SLVERR with its tile in state 3, and the link comes up again. Most
of the time is spent proving the liveness property, which the checker does on
one thread. The release 1.0 models gave 3,922,175 and 7,693,031 states for the
two message runs (the reset run then had two IDs) and the same 393,700 for the
pipeline run, which the release 1.1 model repeats exactly when no eviction is
allowed.

4. What the models leave out
============================

The following are left out, each for the reason given:

* Two reads together with a reset. The run exceeds five minutes. Reset cases
  are checked with one read and two writes, so a reset that meets two reads
  of one ID is not covered.
* Two resets with more than one write. The relink run with two writes
  exceeds five minutes, so a reset that meets a core in RAISE is checked
  with one read and one write.
* Sixteen tracker and commit-queue entries and four updates in flight. Only
  the stream run fills its tracker of two entries and its single slot for
  updates in flight, and it has no reset and one read. The other message
  runs allow two updates in flight. In the RTL the send register and the
  update register hold one update each, which suggests that the list of four
  never fills, but this was not checked.
* Four ways, 256 sets and 32 tiles per line. One way and one tile per line
  are the smallest sizes at which fills, evictions and updates collide. A
  stale line therefore shows only through the one tile that it holds, so a
  lost state of a neighbouring tile in the same line is not covered. Nor is
  the difference between a state update, which makes only its own tile's
  looked-up results stale, and a fill, which makes its whole line's stale.
* Sparse against dense, beat counts, the engines, the recompression and the
  burst checks. They do not change the order of messages.
* Read credits, the read-FIFO depth and a master that holds RREADY low. The
  master always takes R, so DR-9 is covered only for fills.
* Configuration writes, flush and invalidate, writes whose data is in error
  and the R2-1 starvation guard (16 commits), which needs more writes than
  the model has. The send pointer's stop at a configuration write and the
  hints held while one is open (W-1), and the free cycle in which a write in
  error leaves the head (W-5), are therefore not covered.
* W beats taken before their AW (W-7). The master sends W after its AW, so
  the last beat that waits with an AW still in the intake's register is not
  covered.
* A write hint probes only the write's own line, at its AW or never. The
  lines L+1 to L+3 of a slot-0 hint, a hint replaced by a newer AW, a cut
  sequence that starts again (W-9) and the two miss registers kept for
  demand misses are not modelled. A lookup's prefetch of the other line
  stands for the read prefetch of lines L+1 to L+3. A probe that takes a miss
  register for the victim line (W-4) only delays later fills, which no
  property of the models can show.
* In the message model the merge register and the macro are one copy of the
  line, so combining is checked only in the pipeline model. The pipeline
  model evicts only set 0, once, and does not model the other line's states,
  and the valid bit travels with the data word.
* Within a domain, started bursts complete in one step, so a reset never
  meets a half-sent burst.

5. Decisions made for the models
================================

The contract leaves these points open, and the models fix them as stated:

* A reset of the memory side may not end until the core is in DOWN and has
  seen mc_up low and the acknowledgement high. mc_up stays low for at least
  7.5 ns after a minimum-length reset (Karst-SCR specification, section 9.8),
  and the core needs about 5 ns at most, because the acknowledgement is set at
  the first clk_mc edge of the reset, the core sees each signal within three
  clk_core cycles of its arrival, and a core that has entered RUN on the
  acknowledgement leaves it one cycle after it sees mc_up low. The model
  relies on this, so the minimum-length reset test must cover it.
* After a core reset the memory side sees core_req low long enough to clear
  its pointers and drop the acknowledgement before it sees the request again.
  A minimum-length core reset holds core_req low for at least nine clk_core
  cycles (6.4 ns), because the core raises it only after its synchronizers
  have left reset and shown the acknowledgement low, and the memory side needs
  three clk_mc cycles (3.75 ns) with the request seen low. Without this bound
  a core reset during RAISE can meet an acknowledgement raised on the old
  request. The core then runs the link on it, while the memory side sees the
  new request before it has dropped the acknowledgement and never takes the
  link into use (liveness violated in a two-reset run).
* A crossing FIFO's content is the difference of its two pointers. A side
  that clears pointers it has moved since its last clear empties the FIFO,
  and must not do so while the other side uses it, which is checked. A side
  that clears pointers it has not moved changes nothing, as in the RTL. The
  relink run needs this, because a core that has run the link on an
  acknowledgement raised on an old request pushes commands before the memory
  side clears again.
* The wr_commit pulses are matched to commit-queue entries that wrote memory,
  skipping entries marked lost by a link loss. Matching a new pulse to a lost
  entry hangs the link recovery (C-5).
* upd_done pulses in the cycle of the freshness broadcast, one cycle after
  the update lands in the merge register. The tracker entry then stops
  blocking in the next cycle. Any earlier pulse lets a stale read dispatch
  (C-10).
* The freshness broadcast drops every result that was written before the
  broadcast cycle, including results written in the landing cycle (C-11).
* A merge operation on a set that is wanted is never combined with the
  write-back of that set, so an update is applied and written back in
  different cycles.
* The undefined tiles after a core reset are those of dirty lines, of lines in
  the victim register, and of every write that has a tracker entry (C-4).
  A write whose update has been sent but is not done still has its entry,
  so its tile is among them.
* A read accepted while a write of its tile holds data must return that
  write's version or a later one. The model takes a write to hold data from
  its W step until its done, which is the interface's promise with the
  commit read as the done.
* The cache applies an update whose line is cached while the link is down,
  and a zero-tile write is collected then too. Only memory writes, fills and
  commits wait for the link (W-6).
* A write hint is taken at its AW or not at all. A hint taken later is a
  prefetch of the same line, which a lookup's prefetch of the other line
  already covers for the line that is not being written.

6. Findings
===========

The models found the following faults in the contract. The first three are
design faults, and their fixes are in the models and in the RTL. The fourth
is an outcome that the Karst-SCR specification states. The last column
gives how the design handles each.

.. list-table::
   :header-rows: 1
   :widths: 8 44 48

   * - No.
     - Fault
     - Fix
   * - F-1
     - An eviction commits only at the head of the commit queue (section
       5.3). A write at the head whose line is not cached waits for a fill,
       and the fill install waits for the victim register, whose eviction is
       behind that write. The block deadlocks (C-1).
     - An eviction frees the victim register at its own wr_commit, wherever
       it stands in the commit queue. It returns no B, so B order is kept.
       The RTL frees the register in this way.
   * - F-2
     - A miss does not look at the victim register (section 5.2). A fill of a
       line that is still in the victim register can pass the eviction in the
       command FIFO and read the old state table. The read then decodes new
       data with the old state (C-2).
     - A line held by the victim register is not requested until its
       eviction commits. Demand misses, update misses and prefetches all wait.
       The RTL holds the fill of such a line until that commit.
   * - F-3
     - The reset value of the core-side synchronizer of mc_clr_ack is not
       given (sections 4 and 8). With the default of 0, a core reset finds
       the acknowledgement already low, raises the link again and runs it
       before the memory side has drained (C-3).
     - The synchronizer of mc_clr_ack resets to 1 (``RESET_VALUE = 1``). The
       core then waits for the memory side to drop the acknowledgement. In the
       RTL both handshake synchronizers that see the other side's request or
       acknowledgement (mc_clr_ack on the core side, core_req on the memory
       side) reset to 1.
   * - F-4
     - A core reset also leaves undefined every tile that has a write in
       flight, whose memory write may have been executed without its state
       update. The memory side also issues queued commands until it sees
       core_req fall through its synchronizer, so a write that had not even
       started at the reset can still reach memory. The plan names only dirty
       lines (C-4).
     - The Karst-SCR specification states it (section 9.5), and the
       Karst-SCR interface lists such tiles as undefined after a core reset
       (section 7.2). The reset test must not expect the old data for them.

The models also confirm, with the fixes above, that the rules of DR-1, DR-2,
DR-3, DR-6, DR-7, R2-1, R2-2, R2-4, R2-5 and R2-6 hold at these sizes.

The release 1.1 models found no fault in the rules of the write path. With
the entry armed by the W buffer, updates sent in order with cut-off writes
given state 3, done in order, updates combined in the merge register and
evicted from it, and write hints that skip the victim line, every run
passes. The cases W-2, W-3 and W-6 hold at these sizes, and W-5 holds as
far as done order is concerned.

7. Counterexamples as directed tests
====================================

Each counterexample below is a sequence of events that a directed test can
drive, and the outcome that the fixed design must give. C-1 to C-6 were found
while the models were written. C-7 to C-19 come from the planted faults of
section 8, and C-13 to C-19 of them from the release 1.1 write path. Tiles T0
and T1 lie in lines L0 and L1 of one set. In the RTL the test must first
fill the other three ways of that set, so that the second line evicts the
first.

.. list-table::
   :header-rows: 1
   :widths: 7 13 52 28

   * - No.
     - Source
     - Events
     - Expected outcome
   * - C-1
     - F-1
     - Zero-tile writes A and B to T0 are accepted, and the master holds A's
       W until it has R. A read of T1 misses. Both W arrive, neither writes
       memory. A's update misses, L0 and L1 are filled, L0 is installed and A
       commits, so L0 is dirty. A read of T0 hits. L1 is installed and evicts
       L0 into the victim register. The eviction write of L0 enters the
       commit queue behind B, and B's update misses on L0.
     - The eviction commits, L0 is filled again, B commits. Both B and both
       R return.
   * - C-2
     - F-2
     - A read of T1 misses and L0 is prefetched. A zero-tile write to T1
       commits, so L1 is dirty. L0 is installed and evicts L1 into the victim
       register, and before the eviction write is issued a lookup misses on
       T1 and its fill of L1 is queued.
     - The fill of L1 waits for the eviction commit, and the old line is
       never installed beside the victim. The read may return either version,
       because it was accepted before the write.
   * - C-3
     - F-3
     - A read of T1 misses and its fill command is queued. rst_core_n pulses
       for its minimum length while the memory side has the fill command and
       has not yet seen core_req fall.
     - AR stays low until the memory side has dropped the command and
       mc_clr_ack. No fill of the old command is installed after the reset.
   * - C-4
     - F-4
     - A write to T0 is issued to the memory side. rst_core_n is asserted
       before the command leaves the command FIFO, and the memory side sends
       it before it sees core_req fall. After the reset a read of T0 misses
       and reads the old state table.
     - The read returns some version of T0. The test accepts any data and
       checks only that R completes.
   * - C-5
     - model
     - A zero-tile write and a stored write to T1 are accepted. The zero write
       commits and L1 is dirty. L0 is installed and evicts L1. The eviction
       write and the stored write are executed, then rst_mc_n is asserted
       before either wr_commit reaches the core.
     - The stored write gets SLVERR and T1 reads SLVERR. The eviction is
       queued again and commits once. Its wr_commit is not taken for the lost
       write.
   * - C-6
     - model
     - rst_mc_n is asserted. Before the core sees mc_up fall, a read miss
       queues a fill command into the command FIFO, which the memory side
       does not take while it is in reset.
     - The fill is requested again after the link runs, and exactly one fill
       of the line is installed.
   * - C-7
     - fault 1
     - A write to T0 has its W. A read of T0 misses, its fill is executed
       before the write's memory write and returns the old line. The write
       commits and its update is applied after the install, while the read
       holds the old looked-up state.
     - The read is looked up again after the update and returns the new
       version (R2-1, DR-1).
   * - C-8
     - fault 3
     - The master accepts a write to T0 with W held until it has R, then
       reads T0.
     - The read returns the old version, then W is sent and B returns (R2-2).
   * - C-9
     - fault 2
     - A stored write W1 and a zero-tile write W2 are accepted in that order.
       W2 needs no memory write and its line is cached, while W1 still waits
       for its wr_commit.
     - The B of W1 leaves before the B of W2 (DR-3).
   * - C-10
     - pipeline fault 2
     - A read of T1 is compared in cycle n, while the update of a write to
       T1 lands in the merge register at the edge that ends cycle n.
     - The read is held in cycle n+1, when upd_done pulses, is looked up
       again and dispatches with the new state.
   * - C-11
     - pipeline fault 3
     - Two writes to T0 commit back to back. A read of T0 is compared in the
       cycle in which the second update lands, and sees the first.
     - The broadcast of the next cycle drops that result, and the read
       dispatches with the second update's state.
   * - C-12
     - pipeline fault 4
     - A fill of set 0 lands in the merge register, then a fill of set 1 is
       wanted. Later an update of set 1 is in the merge register when the
       second fill of set 0 arrives.
     - Each dirty set is written back before the next set is read, and no
       lookup sees an older state than the last update.
   * - C-13
     - fault 8
     - A zero-tile write to T1 has its last W beat in the W buffer, and its
       compressor has not yet taken the tile. A read of T1 is then accepted,
       misses, and L1 is installed with the old state.
     - The read waits for the write's done and returns the new version (W-3).
   * - C-14
     - fault 9
     - L1 is cached. A zero-tile write to T1 has its last W beat in the W
       buffer, and a read of T1 is accepted and looked up with the old state.
       The write is collected and its update is sent but not yet done.
     - The read waits until the update is done, is looked up again and
       returns the new version.
   * - C-15
     - fault 11
     - Zero-tile writes W1 to T1 and W2 to T0 are sent as updates while L0
       is cached and L1 is not.
     - W2's update waits until W1's has fetched L1 and is done. The B of W1
       leaves first.
   * - C-16
     - fault 10
     - Stored writes W1 and W2 to T1 are accepted. W1's memory write is
       executed, then rst_mc_n is asserted. The core counts W1's wr_commit
       and issues W2's write-back before it sees mc_up fall.
     - W2 is sent with state 3 after W1's update, B of W1 is OKAY and B of W2
       is SLVERR, and T1 reads SLVERR until it is written again (W-2).
   * - C-17
     - pipeline fault 5
     - A read of T0 misses and L0 is installed. A write to T0 commits and its
       update lands in the merge register. Before set 0 is written back, the
       fill of another line of the set evicts L0.
     - The eviction writes the state with the update. A later read of T0
       misses, its fill waits for the eviction's commit and returns the new
       version.
   * - C-18
     - pipeline fault 6
     - L0 is installed and is still held, unwritten, in the merge register
       when a write to T0 lands its update there. A read of T0 is looked up
       in the following cycles.
     - The lookup takes the merge register, hits with the new state, and no
       fill of L0 is requested.
   * - C-19
     - fault 12
     - The writes fill the tracker (2 entries in the model, 16 in the RTL)
       before the master sends their W data, and one more AW waits.
     - The W data is taken while AW is held off, and every write completes.

8. Planted faults
=================

A check counts only once it has been seen to fail. ``make model-fault`` runs
each model with the constant ``FAULT`` set to plant one bad rule, and passes
only if the checker reports an error for every one. Fault 10 is run without
hints and prefetches, because a liveness failure is reported only after the
whole space has been searched, and the full reset run does not finish in 300
s with it. The table below lists the faults and the error that each gave in
the last ``make model-fault`` on two threads, which took 489 s in all. With
two threads the first error found can differ from run to run, and where two
runs reported different errors both are given.

.. list-table::
   :header-rows: 1
   :widths: 14 6 44 36

   * - Run
     - FAULT
     - Bad rule
     - Reported error
   * - messages_traffic
     - 1
     - A held read keeps its looked-up state (R2-1, DR-1)
     - Read decodes bytes of another version than its state, or read misses
       a write that held data or gave B before it (1 s)
   * - messages_traffic
     - 2
     - A zero-state write retires ahead of older writes (DR-3)
     - B out of AW order (1 s)
   * - messages_traffic
     - 3
     - A tracker entry blocks reads from its AW (R2-2)
     - Liveness violated, read and write wait for each other (147 s)
   * - messages_reset
     - 4
     - mc_clr_ack synchronizer resets to 0 (F-3)
     - Core clears pointers that the memory side uses (under 1 s)
   * - messages_traffic
     - 5
     - A fill does not wait for the victim register (F-2)
     - Line owned by the cache and the victim register (2 s)
   * - messages_reset
     - 6
     - A core reset marks only dirty lines undefined (F-4)
     - Read misses a write that held data or gave B before it (1 s)
   * - messages_traffic
     - 7
     - An eviction commits only at the commit-queue head (F-1)
     - Liveness violated, commit queue and victim register wait for each
       other (135 s)
   * - messages_traffic
     - 8
     - An entry is armed at its write-back, not when its last W beat is in the
       W buffer (W-3)
     - Read misses a write that held data or gave B before it (under 1 s)
   * - messages_traffic
     - 9
     - A tracker entry is freed when its update is sent, not at its done
     - Read decodes bytes of another version than its state, or read misses
       a write that held data or gave B before it (1 s)
   * - messages_reset
     - 10
     - The send pointer sends only committed and zero-tile writes, and waits at
       a write cut off by a link loss (W-2)
     - Liveness violated, B stops behind the cut-off write (66 s)
   * - messages_traffic
     - 11
     - An update whose line is cached is done ahead of an older one that waits
       for its fill (W-5)
     - B out of AW order (under 1 s)
   * - messages_stream
     - 12
     - A full tracker holds off W as well as AW
     - Liveness violated, the entries wait for W data that the tracker holds
       off (12 s)
   * - messages_relink
     - 13
     - The memory side's copy of core_req reads 0 in reset
     - Memory side clears pointers that the core uses (under 1 s)
   * - pipeline
     - 1
     - No freshness broadcast on a state update
     - Dispatch with a state the data read will not see (1 s)
   * - pipeline
     - 2
     - upd_done in the cycle the update lands
     - Dispatch with a state the data read will not see (1 s)
   * - pipeline
     - 3
     - Broadcast in the landing cycle, sparing that cycle's results
     - Dispatch with a state the data read will not see (2 s)
   * - pipeline
     - 4
     - A dirty merge register is dropped when another set is wanted
     - Line out of the cache without its last update (under 1 s)
   * - pipeline_evict
     - 5
     - The victim is taken from the macro word, without the updates combined in
       the merge register
     - Line out of the cache without its last update (under 1 s)
   * - pipeline_evict
     - 6
     - The compare stage takes the macro word for the set that the merge
       register holds
     - Update lost, a refill of the line replaced it (under 1 s)

Faults 5, 6 and 7 of the message model are the contract as written. Fault 7
is run with the fill wait of F-2 in place. Without that wait the same cycle
would close through the install of the refilled line, which must evict the
other line and waits for the busy victim register. That path follows from the
rules but was not run. Faults 8 to 12 of the message model and 5 and 6 of the
pipeline model plant the rules of the release 1.1 write path. Pipeline fault
4 is now reported by the check of an evicted line, which sees the lost update
in a line that the dropped register leaves invalid. Faults 4 and 13 break the
reset values that keep each side's pointers until the other side has let go
of them, and the checks of a clear under a running side report them at once.

9. Running the models
=====================

The targets below are defined in ``protocol/model.mk``, which the top
Makefile includes. Products are written to ``build/model/``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - Action
   * - ``make model``
     - Generates, compiles and runs the six runs. Fails on any error, on a
       cover property that is not reached, or on a run that does not finish
       in 300 s.
   * - ``make model-fault``
     - Runs the nineteen planted faults one at a time. Fails if any of them
       is not reported.
   * - ``make model-pipeline``
     - Runs one configuration alone (also ``model-pipeline_evict``,
       ``model-messages_traffic``, ``model-messages_reset``,
       ``model-messages_stream`` and ``model-messages_relink``).
