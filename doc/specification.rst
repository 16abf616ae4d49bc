=======================
Karst-SCR specification
=======================

1. Design
=========

Karst-SCR is the sparse-tile decompression responder of one HBM3 channel. It
sits between the channel's controller and the network on chip of an AI
training accelerator, and the chip carries 96 copies, one for each channel of
six stacks. Memory holds BF16 data in 128-B tiles, and a 2-bit state marks each
tile as zero, sparse or dense. The block answers AXI4 reads with plain 128-B
tiles and stores AXI4 writes in their compressed form. A zero tile therefore
costs no memory access and a sparse tile costs half of a dense one.

The block is one flat level, ``karst_scr``, implemented in ASAP7. The core
clock runs at 1.4 GHz at SS, 0.63 V and 100 C, and the memory side runs on the
controller's 800-MHz clock. The block is sized for about 80,000 cells and 19
macros. The parameter ``ENGINES`` sets the number of sparse-tile engines. It is
accepted from 2 to 4 and moves the size more than anything else, and it is set
to 3, the count that came nearest 80,000 cells at the first synthesis (section
3.1).

The level is flat, with no hardened partition, so its timing is signed off
on the one netlist and flat timing across a hierarchy does not apply.

The ports, the configuration registers and the outcome of every collision
between requests are given in the Karst-SCR interface.

2. Tile formats
===============

2.1 Tile states
---------------

The state of a tile selects its stored form and the cost of reading it, as
the following table shows.

=====  ========  ==================================================  ==============
State  Kind      Stored in memory                                    Read cost
=====  ========  ==================================================  ==============
0      zero      nothing                                             no access
1      sparse    bitmap and packed values in the first 64 B          one 64-B beat
2      dense     the 128 B as written                                two beats
3      reserved  never produced by a tile write                      SLVERR
=====  ========  ==================================================  ==============

Value p of a tile (p from 0 to 63) is bits [16p+15:16p] of the 1,024-bit
tile, and beat 0 carries bytes 0 to 63. A value is nonzero when any of its 16
bits is set. A negative zero (0x8000) is therefore stored as a value and
returned bit-exact. A written tile with no nonzero value is stored as zero,
one with 1 to 28 nonzero values as sparse, and one with 29 or more as dense.

The stored sparse form fills one 64-B block, laid out as follows.

=======================  ======================================================
Bits                     Content
=======================  ======================================================
[63:0]                   occupancy bitmap, bit p set when value p is nonzero
[64+16k+15:64+16k]       nonzero value k in ascending position, k from 0 to 27
other bits               zero
=======================  ======================================================

State 3 is never the result of compression. It is written only for a tile
whose write was cut off by a memory-side reset (section 9.6), and a read of
such a tile returns SLVERR until the tile is written again.

2.2 State table
---------------

The state table holds 2 bits for each of the 2^27 tiles of the 16-GB channel,
which is 32 MB at the 32-MB aligned base ``STATE_BASE`` set by configuration.
One 64-bit metadata line holds the states of 32 consecutive tiles, which cover
4 KB of data. The tile in slot s of its line (s = addr[11:7]) has its state in
bits [2s+1:2s]. The line with index L is the 64-bit word at byte address
STATE_BASE + 8L. It is qword L[2:0] of the 64-B block whose address is that
byte address with its low six bits cleared. Because the base is 32-MB aligned,
the block address is the concatenation of STATE_BASE[33:25] and L[21:3].

3. Units and data flow
======================

3.1 Units
---------

The block has six units, listed in the following table with the estimates
made before the first synthesis. The estimates add up to about 83,000 cells
at four engines.

===================  ====================  ========  ===========  ===================================================
Unit                 Module                Clock     Cells        Contents
===================  ====================  ========  ===========  ===================================================
Request intake       ``scr_intake``        clk_core  6,000        AXI4 slave for AW, W and AR, burst checks,
                                                                  W assembly, configuration window decode
Metadata cache       ``scr_meta_cache``    clk_core  9,000        metadata macros, valid, dirty and replacement bits,
                                                                  read queue, lookup, merge register and bypass,
                                                                  8 miss registers, prefetch, fill, victim register,
                                                                  state updates, configuration, flush, invalidate
Sparse-tile engines  ``scr_engine``        clk_core  13,000 each  expander and compressor, 16 B a cycle each
Ordering tracker     ``scr_order``         clk_core  3,500        16 tracker entries, tile check for reads,
                                                                  write-back stream, commit queue, B order
Response builder     ``scr_resp``          clk_core  6,500        ordered response queue, zero lane, engine feed,
                                                                  feed stage, dense pass-through, R and B registers
Memory-side port     ``scr_mem_port``      both      6,000        FIFOs, return tags, read credits, commit counter,
                                                                  link handshake, memory-side pin registers
===================  ====================  ========  ===========  ===================================================

The engine count was fixed at the first synthesis (run 01), which gave 93,297
cells at four engines and 82,872 at three, macros excluded. One engine is
about 10,400 cells, so two engines would give about 72,000. Three engines come
nearest 80,000, and ``ENGINES`` is 3. The count at three engines has grown
since, through registers added for timing and the compressor's result
register, to about 91,000 cells at the time of writing.

3.2 Wrappers
------------

The SRAMs, clock gates and synchronizers stand behind the wrappers of the
following table. The top level ``karst_scr`` instantiates the units and the two
reset synchronizers.

=====================  ===========================  =================================
Wrapper                Contains                     Used for
=====================  ===========================  =================================
``scr_sram_256x128``   fakeram_256x128              metadata lines
``scr_sram_256x64``    fakeram_256x64               metadata tags
``scr_rf_2clk_64x64``  fakeregfile_64x64            write-data and read-data FIFOs
``scr_clock_gate``     ICG cell                     engine and W assembly registers
``scr_sync``           two flip-flops per bit       crossing pointers and flags
``scr_reset_sync``     two flip-flops, async clear  one for each reset input
=====================  ===========================  =================================

3.3 Read flow
-------------

A read is accepted by the intake and looks up its tile's state in the metadata
cache. A zero tile is answered by the response builder without a fetch. A
sparse tile issues a one-beat memory read, and an engine expands the returned
block into two beats. A dense tile issues a two-beat read whose beats pass
straight to R. A read of the reserved state, a read of the configuration
window and a read with an illegal burst are answered with SLVERR. A read whose
line is not cached waits while the cache fetches the 64-B block that holds the
line, and it is looked up again once the line is installed.

3.4 Write flow
--------------

A write takes a tracker entry at its AW handshake, which also gives the
metadata cache a prefetch hint for the tile's line. Its two W beats are
assembled into a tile, and an engine's compressor gives the new state and the
stored form in 8 cycles. The write-back then issues no memory write for a zero
tile, one beat for a sparse tile and two beats for a dense tile. The write
commits when the controller has taken its command and its last beat. Its new
state is then sent to the metadata cache, which merges it into the line in
the merge register. Up to four state updates are in flight between the
tracker and the cache. When the cache reports an update done, the tracker
entry is freed and B is queued in write order.

The memory side counts a commit one clk_mc cycle after the later of the two
handshakes, and only while ``rst_mc_n`` is high. The core takes the count
only while it sees ``mc_up`` high. The two cross through separate
synchronizers, each bounded to one core period, and the core must sample the
count at an earlier edge than the fall of ``mc_up``. A write taken up to
about 2.7 ns before a memory-side reset (1,250 ps to count it, 714 ps of
crossing skew and 714 ps to the next core edge) may therefore still count as
cut off (section 9.6).

4. Memories and address fields
==============================

4.1 Macros
----------

The block holds 19 macros of the kit, each behind its wrapper, as the
following table lists.

=================  =====  ============  =====================================================
Macro              Count  Size (um)     Use
=================  =====  ============  =====================================================
fakeram_256x128    2      16.72 x 84.0  metadata lines, ``u_data_lo`` with ways 0 and 1,
                                        ``u_data_hi`` with ways 2 and 3
fakeram_256x64     1      16.72 x 42.0  metadata tags, ``u_tag``
fakeregfile_64x64  8      8.36 x 28.0   write-data FIFO, 64 x 512 bits, core to memory side
fakeregfile_64x64  8      8.36 x 28.0   read-data FIFO, 64 x 512 bits, memory side to core
=================  =====  ============  =====================================================

The macros take 7,256 um2 in all. The tag macro holds the 14-bit tag of way w
in bits [14w+13:14w], and its top 8 bits are unused. The valid and dirty bits
(256 x 4 of each) and the round-robin replacement pointers (256 x 2) are kept
in flip-flops. A reset therefore clears them at once, and a change of a dirty
bit needs no macro access.

The metadata macros are single-ported and have no write mask. Their read data
is valid only in the cycle after a read, and a read during a write returns the
old word. A state update or a fill therefore reads the set into the merge
register in one free cycle and writes it back in a later one (section 8.3).
The write masks of the register files are tied to all ones.

The simulation uses the project's own behavioural models of the three macros,
because the kit's model of fakeregfile_64x64 has the wrong ports. Every macro
is timed with a typical-only Liberty view and the 10% derate that applies to
such a view. Every timing figure that rests on a macro is an estimate.

4.2 Address fields
------------------

The 34-bit AXI byte address splits into the fields of the following table.

===============  ========  =====  ============================================
Field            Bits      Width  Use
===============  ========  =====  ============================================
block address    [33:6]    28     memory-side command address
tile index       [33:7]    27     tile, tracker compare
line index       [33:12]   22     metadata line, miss registers
set              [19:12]   8      metadata macro address
tag              [33:20]   14     way compare
slot             [11:7]    5      tile state within its line
window           [33:12]   22     all ones selects the configuration window
===============  ========  =====  ============================================

A tile's data starts at block address 2 x tile index. A sparse tile occupies
only that block, and a dense tile occupies that block and the next.

4.3 Flip-flop queues
--------------------

The queues that are not in macros are listed in the following table.

======================  =======  ====================================================
Queue                   Entries  Contents
======================  =======  ====================================================
read queue              4        accepted reads in order, with their lookup result
ordered response queue  80       dispatched reads in order, in the response builder
command FIFO            8        commands toward the memory side, Gray pointers
fill FIFO               8        64-bit metadata lines toward the core, Gray pointers
return-tag queue        72       fill flag, qword and beat count of each read issued
miss registers          8        line index of each outstanding fill or prefetch
tracker                 16       tile, old and new state of each pending write
======================  =======  ====================================================

The return-tag queue covers the 64 data beats that the read credits allow plus
one fill for each of the 8 miss registers.

5. Pipelines and key timing
===========================

5.1 Timing basis
----------------

The core period is 714 ps and the memory-side period is 1,250 ps. Setup
uncertainty is 20 ps on clk_core and 35 ps on clk_mc, hold uncertainty is 8
ps, and a derate of 5% applies early and late to cells and nets. The macros
carry the further 10% of their typical-only views.

5.2 Lookup pipeline
-------------------

The metadata lookup runs in the stages of the following table, counted from
the clock edge of the AR handshake (edge 0).

=====  ========  ============================================================
Cycle  Stage     Work
=====  ========  ============================================================
1      accept    AR pin register drives the set to the tag and data macros
2      compare   macro outputs, 4-way tag compare with the valid flip-flops,
                 state select, bypass from the merge register, result into
                 the read-queue entry
3      dispatch  zero, sparse, dense or error decision, tracker check,
                 memory command or response queued, response register loaded
4      respond   response register drives R
=====  ========  ============================================================

A zero-tile hit is thus transferred on R at edge 4. The macro port may give
one waiting merge operation the slot ahead of the lookup (section 8.2), which
moves the beat to edge 5. A response that must wait for the end of another
burst on R moves it by one more edge, to edge 6. The requirement allows 6, so
the pipeline has no room for a further lookup stage. The bound assumes that no
response other than a burst already in progress waits for R, because a data
beat already staged at a burst boundary goes first (section 7.3). The
conditions under which the bound holds are listed in the Karst-SCR interface,
section 3.5.

5.3 Compare stage
-----------------

The compare stage is the critical loop, because the macro read, the 4-way
compare and the hit select must land in one cycle. Its budget at SS is given
in the following table.

=========================================================  ========
Item                                                       ps
=========================================================  ========
macro clock to output, 218 ps with the 10% derate          240
tag compare, hit and state select, bypass mux, 5% derate   315
wire across the macro stack                                30
scan flip-flop setup                                       40
setup uncertainty                                          20
5% derate on the divergent clock paths                     15
total                                                      660
=========================================================  ========

The estimate leaves 54 ps of the 714-ps period when the macros and the state
register are clocked together. A fuller count of the derates gives 703 to 726
ps (Karst-SCR design review, DR-13), which leaves nothing. The three metadata
macros are therefore clocked 50 ps early, a listed offset of the skew schedule
(section 12.3). The worst estimate then needs 676 ps and keeps 38 ps. The
offset is paid by the address and write-data paths into the macros, which
have about 200 ps to spare and keep about 150 ps. It also lowers the hold
requirement at the macro inputs, by 19 to 24 ps at FF, where hold is
analysed, since the same tree clocks the macros only that early at FF
(section 12.3). The offset is half of the 100-ps limit on intentional skew.

A state update reaches a lookup of the same set in the next cycle without
passing through the macro, because the merge register is forwarded in the
compare stage (section 8.3).

5.4 Engine pipeline
-------------------

An expander takes one stored block and produces 16 B (8 values) a cycle. A
tile takes 8 cycles, and beat 0 is ready after values 0 to 31, in the fourth
cycle. An engine starts an expansion only after the response builder has
reserved room for the whole tile. An expansion therefore never stalls
halfway. The compressor takes 8 values a cycle and gives the state and stored
form after 8 cycles, which in steady state is one tile every 8 cycles (16 B a
cycle). The result goes into a result register, which frees the tile register
so that the next tile can start while the write-back takes the result. That
register adds one cycle between a write's last W beat and its B. The expander
and compressor of one engine work independently. The datapath registers of
every engine are clocked through ``scr_clock_gate``.

5.5 Port timing
---------------

Every output comes from a register, and every AXI and memory-side input is
captured in a pin register except the ready inputs. ``axi_rready``,
``axi_bready``, ``mc_cmd_ready`` and ``mc_wdata_ready`` feed the load enables
of their output registers directly, because a registered ready would either
halve the rate of its channel or send a beat twice. R has a one-beat skid
register behind its pin register, so no stage ahead of it waits on RREADY
within the cycle.

The AXI ports have 320 ps of external delay in each direction, which leaves
about 370 ps for the path between pin and register at 714 ps. The memory-side
ports have 500 ps, which leaves about 715 ps at 1,250 ps. Port budgets count
from the mean clock arrival at the port registers. The ready and valid
outputs are gated after their pin register by the reset of their domain
(section 9.3), and that AND gate is the only logic between those registers
and the pins.

6. Throughput
=============

6.1 Engine rate
---------------

Every sparse read keeps one engine busy for 8 cycles, so each engine gives
16 B of read response per core cycle even when every tile is sparse. The
three engines of the block sustain 3 x 128 B every 8 cycles, which is 48 B
per core cycle or three R beats in four cycles. Four engines would give 64 B,
one R beat every cycle, and two engines 32 B. Zero and dense tiles do not use
the engines.

The compressors give the same 16 B per engine and cycle on writes, 48 B at
three engines, and the write path is built to keep them busy. The intake
accepts one AW burst every two cycles and one W beat every cycle, behind a
two-beat W buffer, so it alone would take a tile every two cycles (64 B a
cycle). State updates are pipelined, and the cache applies one every two
cycles to a line that the merge register holds, which gives 64 B a cycle. The
lines of a write stream are prefetched from the write's AW hint (section
8.5), so an update seldom waits for a fill. The target of the sustained
sparse write rate is at least 45 B per core cycle, the compressors' rate less
about 6%, for a sequential stream whose lines are not cached.

The bench's write tests keep AW and W full and B ready. The sequential streams
of the write_rate test write all 32 tiles of 16 lines. A random stream writes
256 sparse tiles of 1 to 28 values, each at a random slot of a metadata line
of its own, the lines drawn at random outside the state table with no spacing
enforced, with 16 IDs in turn behind a 75-ns controller, and its rate is the W
bytes per cycle from W beat 64 to W beat 478, which leaves out the first 32
writes and the last 17. The write_rate test writes one random stream after its
sequential ones, and its figures come from the simulation of the release 1.1
RTL, which the bench check of the release 1.1 sign-off (run 10) repeated. The
random_writes test, in the bench's random_read entry, starts from both resets
and writes two random streams of different lines, the first with write-ahead
set and the second with it clear. Its figures come from commit c4231da. The
figures are given in the following table.

=================================================  =============  =============
Stream                                             Test           B per cycle
=================================================  =============  =============
sequential, lines not cached                       write_rate     47.92
sequential, lines cached                           write_rate     48.00
random tiles, lines not cached                     write_rate     2.96
random tiles, lines not cached                     random_writes  3.07
random tiles, lines not cached, write-ahead clear  random_writes  3.21
sequential writes beside a sequential read stream  mixed_stream   43.51
=================================================  =============  =============

The stream beside a read stream gave 43.23 B a cycle when the table was
first filled in, before the bench's mixed_stream scenario gained its fill
checks. With the current bench it gives 43.51 on the release 1.1 RTL and on
the release 1.2 RTL alike, in Verilator.

A stream at random addresses needs a fill for almost every tile, and updates
are applied in order, so each waits for its own line. The probes of its
hints may not take the last two of the eight miss registers, and about 75
ns of controller round trip for each fill then bounds that stream to a few
bytes a cycle. A write stream beside a read stream shares the macro slot and
the command channel with the reads, and read prefetches go ahead of write
hints.

Traffic at random addresses seldom uses the lines that the prefetches fetch,
and software can turn them off with the PREFETCH register (section 8.5). The
Karst-SCR random read report gives the read figures with read-ahead set and
clear.

Release 1.0 measured 16.5 B a cycle (31.5 cached), because the commit head
merged one state update at a time, in about four cycles, and an update whose
line was not cached held the head for its fill.

6.2 Memory-side load
--------------------

The read channel carries one beat per clk_mc cycle, 800 million per second.
The load that an all-sparse stream puts on it is given in the following table
for both engine counts. The fills add one beat for every 32 tiles. The
command channel carries one command for every sparse tile and every fill, and
runs at the same load.

===============================  ===============  ===============
Figure                           3 engines        4 engines
===============================  ===============  ===============
sparse response                  48 B a cycle     64 B a cycle
one 64-B read beat every         2.67 cycles      2 cycles
beats per second                 525 million      700 million
read-channel load                65.6%            87.5%
read-channel load with fills     about 68%        about 90%
===============================  ===============  ===============

Dense tiles are limited by the memory side to one tile every 2 clk_mc cycles.

The write-data channel also carries one beat per clk_mc cycle. A stream of
sparse writes at the compressors' rate puts the load of the following table
on it, beside the read channel's load of an all-sparse read stream. Each
sparse tile writes one beat. Each line of 32 tiles adds its fill on the read
channel and, once the line is evicted, one beat of write-back. Reads and
writes share the command channel, which carries one command for each tile,
fill and eviction.

===============================  ================  ================
Figure at 3 engines              sparse reads      sparse writes
===============================  ================  ================
tile data                        48 B a cycle      48 B a cycle
data beats per second            525 million       525 million
data channel load                65.6%             65.6%
data channel load with lines     about 68%         about 68%
command channel load             about 68%         about 70%
===============================  ================  ================

At four engines both streams would reach 87.5% of their data channel, and
about 93% of the command channel for writes. A mixed stream of reads and
writes shares the command channel, so the sum of the two streams is bounded
by one command per clk_mc cycle.

6.3 Read FIFO and credit loop
-----------------------------

Because data reads are issued only against reserved space in the read-data
FIFO, the controller never waits on ``mc_rdata_ready`` outside reset. The
core side holds 64 credits, one for each beat of the FIFO. A credit is taken
when a data read is queued and returned when its beat leaves the FIFO. The
core side reads the FIFO into two head registers, taken in turn. At four
engines, one beat every 2 core cycles (0.7 beats per ns), 64 credits cover a
loop of 64 / 0.7 = 91 ns. At three engines (0.525 beats per ns) they cover
122 ns.

The loop includes the block's own stages: the command FIFO's pointer crossing,
the pin registers on both sides, the read FIFO's pointer crossing, the head
registers and the response builder's feed stage. In the workload run these
came to about 13 ns. At four engines the controller may therefore take up to
about 78 ns from taking a command to returning its first beat before the
sustained stream slows, and with an 80-ns controller the stream falls to
63.7 B a cycle, limited by credits. This specification states 75 ns as the
controller round trip for full rate, which the workload run uses, and which
leaves margin at three engines. Fills take no credit, because the fill FIFO
holds one entry for each of the 8 miss registers.

6.4 Prefetch lead
-----------------

A fill of the next line takes about the same round trip as a data read
(section 6.3). At three engines (48 B a cycle) a 32-tile line lasts 85 core
cycles, about 61 ns, and at four engines (64 B a cycle) 64 core cycles, about
46 ns. A prefetch issued in the middle of a line leads by 30 ns at three
engines and 23 ns at four, which is too late. Each first access to a line
(slot 0), and each demand miss, therefore prefetches the next three lines
(Karst-SCR design review, R2-3). In a sequential stream line L+3 is then
requested about 183 ns (three engines) or 137 ns (four engines) before it is
needed, and two or three prefetches are in flight at a time.

6.5 Response queues
-------------------

The ordered response queue holds every dispatched read until its last beat
leaves on R. It has 80 entries. The read credits bound the data reads whose
beats are still in the read FIFO or at the controller to 64. The engines hold
at most two tiles each, one in expansion and one in the output buffer, which
is 6 at three engines and 8 at four. The feed stage in front of the engines
and R holds one more beat. The remaining entries, at least 7, hold zero-tile
and error responses that wait behind an older read of their ID. Dispatch
stops when the queue is full, when the zero lane holds 4 responses, and when
4 error responses wait in the queue, because the response builder keeps the
burst lengths of only four.

The feed stage parks the first beat of a dense read until its second beat is
at the read-FIFO head, so a dense burst leaves in two consecutive cycles.
Responses of one burst are never interleaved with another.

7. Ordering
===========

7.1 Tile versions
-----------------

A read returns one whole version of its tile and never decodes new data with
an old state. Four rules give that:

- A read takes its state when its memory command, or its zero or error
  response, is queued, not at its lookup.
- A read whose tile has a tracker entry holding write data waits. It takes its
  state only when no such entry for its tile remains, and it is looked up
  again after each state update.
- A write-back never waits for a read.
- A read accepted after the B response of a write to the same tile returns
  that write's data or a later one.

A read accepted before a write may therefore return the new tile, as AXI4
allows. The tracker check and the queueing of the memory command take place
in the same cycle, so no write can slip in between them.

7.2 Second-review decisions
---------------------------

Two of the rules above come from the second reading of the design.

The first (R2-1) covers a read held by a write W1 while a second write W2 of
the same tile arrives. If the read took W1's state when W1 committed, it could
fetch W2's bytes, because W2 does not wait for reads. The read therefore waits
until no entry with data for its tile remains. A stream of writes to one tile
could then hold the read for ever. The cache therefore counts the commits that
occur while the head of the read queue is held. After 16 of them, AW is held off
until that read has been dispatched. The count covers commits of every tile,
which bounds the wait without a second tile compare.

The second (R2-2) covers a master that holds the W data of a write until it
has received R for an earlier read of the same tile. AXI4 does not forbid it.
If the tracker entry blocked reads from the AW handshake, the read would wait
for a commit that waits for the read. An entry therefore blocks reads of its
tile only once its W data is held in the block without error, which is in
the cycle after its last W beat is taken into the W buffer (section 6.1).
Until then a read of the tile takes the old state, which is correct because
the write has not yet changed anything. A write whose AW still waits in the
intake's AW register holds its last W beat back with it, so that its entry
exists when it is armed.

7.3 Response and command order
------------------------------

R is ordered per ID. Data responses leave in dispatch order, which is the
acceptance order. A zero-tile or error response whose ID has no older read in
the response builder goes to the zero lane, which has priority over the
ordered queue at burst boundaries and may pass the responses of other IDs. The
one exception is a data beat already staged at a boundary, which goes before a
zero or error response dispatched in that same cycle. B leaves in AW
acceptance order for every ID, because writes commit in write order and B
follows the commits. Memory data commands are issued in request order, while
fills and prefetches run ahead of them.

7.4 Protocol models
-------------------

The ordering rules, fill, eviction, the merge register and its bypass are
checked by two small models before the RTL is written, at the smallest size at
which requests collide. The message model treats a message that a state does
not expect as an error. The pipeline model steps the lookup pipeline cycle by
cycle with its tables and only the stalls and bypasses stated here. Both check
ownership, data, order and deadlock, and ``make model`` runs them outside CI.
Each counterexample becomes a directed test.

8. Metadata cache operation
===========================

8.1 Lookup and read queue
-------------------------

An accepted read enters the read queue of 4 entries and is looked up in the
cycle after its AR handshake. The lookup reads the set from all three macros,
and the compare stage writes the hit, the way and the tile's state into the
read-queue entry. Reads are dispatched from the head of the queue only. The
head is dispatched when its lookup result is fresh, it hit, the tracker check
is clear, and, for a sparse or dense tile, the memory side takes its command
in the same cycle against free read credits. Error reads are dispatched
without a lookup. AR is held off once the read queue and the intake's two AR
registers ahead of it are full, with 6 reads in all.

A state update announces its tile, and a fill installation its whole line,
one cycle after the change lands in the merge register. Read-queue entries of
that tile, or of any tile of that line after an installation, that were looked
up before lose their result and are looked up again. A head held by the
tracker is therefore looked up again after each state update of its tile.

8.2 Macro slot
--------------

The macro port serves one operation a cycle. It is either a lookup (a new
read, a replay or a prefetch probe) or a merge operation (a read of a set into
the merge register or a write of the merge register back). Lookups go first.
A merge operation that has lost once goes ahead of a waiting lookup, but never
in two cycles in a row. A lookup therefore waits at most one cycle, and merge
operations progress at least every other cycle under continuous reads, so
writes keep committing.

8.3 Merge register and bypass
-----------------------------

The merge register holds one whole set, with its 4 tags and 4 lines. It is
loaded by a merge read, changed by any number of state updates and fills of
that set, and written back when another set is needed or when the slot is
free. Every lookup of the set that the merge register holds takes the merge
register instead of the macro words. The forwarding lasts until the end of
the cycle in which the set is written back, which covers a lookup whose macro
read preceded the write.

8.4 Misses and fills
--------------------

A lookup that misses allocates one of the 8 miss registers, unless its line
already has one. The fill is a one-beat read of the 64-B block that holds the
line. The memory side steers the line's qword into the fill FIFO, so a stalled
R channel never holds a fill. Fills are installed in the order of their
commands. An installation reads the set into the merge register, takes an
invalid way or else the round-robin victim, and writes the tag and line with
valid set and dirty clear. The set's replacement pointer advances only on an
installation that evicts, so that the ways of a set fill in order before the
round robin starts. A read that missed waits at the head for its fill and is then
looked up again.

A miss on a line that is held in the victim register waits until that line's
eviction has committed. Its fill would otherwise return the old line from
memory. The wait covers demand misses and the misses of state updates, and
prefetches skip such a line (Karst-SCR protocol models, section 6, F-2).

8.5 Prefetch
------------

A lookup of slot 0 of a line, and every demand miss, requests the lines L+1,
L+2 and L+3 that are neither cached nor in a miss register, while read-ahead
(bit 0 of the PREFETCH register) is set. The probes that
find out whether a line is cached use free lookup slots. Prefetches never take
the last two free miss registers, which keeps room for demand misses.

Writes prefetch from a hint. The AW handshake of a normal write loads the
tile into the hint register, and a newer write replaces a hint that has not
started. A hint of the same line keeps an earlier hint's slot-0 request. A
hint whose line differs from the line of the last completed hint sequence
probes its own line L, and also L+1, L+2 and L+3 when the tile is in slot 0
and write-ahead (bit 1 of the PREFETCH register) is set.
A hint starts only when no probe sequence runs and no read starts one in the
same cycle, because read prefetches come first. A read prefetch that starts
during a hint sequence cuts it, and the hint starts again afterwards. While a
configuration write is between its AW and its completion, no hint is taken,
so no line is fetched ahead of a STATE_BASE change. Probes of either kind
skip a line held in the victim register (section 8.4). A hint installs lines
and can evict dirty ones like a read prefetch, but a dropped hint costs only
time, because an update whose line is not cached still fetches it (section
8.7).

Both PREFETCH bits are set at reset, and software clears them for traffic at
random addresses, whose lines L+1 to L+3 are seldom used (section 6.1). Each
bit is read when a sequence starts, so a sequence that runs when PREFETCH is
written ends as it began. With read-ahead clear, every fill is a demand miss
and the eight miss registers serve the reads alone. With write-ahead clear, a
hint still probes its own line.

8.6 Eviction
------------

A dirty victim moves into the single victim register before its way is
overwritten, and an installation waits while the register is busy. The
eviction is a one-beat write of the line's block with the qword mask set to
the line's qword alone. It is carried in the tracker's write-back stream among
the tile writes. The victim register is freed at the eviction's own commit,
wherever the eviction stands in the commit queue, because waiting for the head
could deadlock (Karst-SCR protocol models, section 6, F-1). The eviction
returns no B. An eviction lost to a memory-side reset is queued again once the
link runs.

8.7 State updates
-----------------

The commit queue holds the writes in AW order after their results are
collected. A send pointer walks it in order. An entry whose memory write has
committed, or that wrote nothing, is sent as a state update when it is a
normal write, and passed over when its data was in error. A write whose
memory write was cut off by a memory-side reset is sent with state 3 and
answered SLVERR (section 9.6). A configuration write stops the send pointer
until it has completed at the head of the queue, so that no younger update
fetches a line at the old STATE_BASE or makes a line dirty during a flush. An
update is sent through a one-entry register toward the cache, and at most
four updates are in flight between sending and done.

The cache takes an update into its update register, which holds one. It
merges the 2-bit state into the line in the merge register, sets the line's
dirty bit and reports that the update is done, in the order of sending. From
then on every lookup sees the new state. Updates of lines of the set that the
merge register holds are combined there, and the set is written back once
another set is needed or the macro slot is free. An update for a line that is
not cached first fetches the line and then applies the state.

When an update is done, the tracker entry of its write is freed and the
entry stops blocking reads in the next cycle, so a read whose lookup preceded
the update is looked up again before it can be dispatched. The head of the
commit queue leaves, and queues its B, once its update is done, or at once
when it had none, and only while the B queue has room. A write whose data was
in error frees its tracker entry when it leaves the head, in a cycle in which
no update is done.

8.8 Flush and invalidate
------------------------

A write to the CONTROL register runs a flush, an invalidate or both, in that
order, when the write reaches the commit stage. The flush writes every dirty
line back through the victim register, clears its dirty bit and waits for
each commit. The invalidate clears every valid bit. Writes younger than the
CONTROL write wait behind it in the commit queue, so no line becomes dirty
during the flush. Reads continue, and they miss after the invalidate. The B
response of the CONTROL write is sent when the operation is complete. An
invalidate without a flush discards the dirty lines.

9. Clocks, resets and modes
===========================

9.1 Clocks
----------

The clocks of the block are listed in the following table. Their names are
used by the constraints, the sign-off configuration and the scripts.

==============  ========  ========  ==========================================
Clock           Port      Period    Source and entry
==============  ========  ========  ==========================================
clk_core        clk_core  714 ps    chip clock, pin at the southwest corner
clk_mc          clk_mc    1,250 ps  controller clock, asynchronous, mid north
clk_shift_core  clk_core  10 ns     test controller, shift mode only
clk_shift_mc    clk_mc    10 ns     test controller, shift mode only
==============  ========  ========  ==========================================

9.2 Modes
---------

The block has two modes, ``func`` (the main mode) and ``shift``. In shift mode
the test controller drives its 100-MHz shift clock on both clock pins. The two
pins keep separate clock objects there, because their trees are not balanced
against each other, and every chain stays within one domain. ``scan_en`` is 0
in func; in shift it is timed as it switches for capture cycles (section 13).

9.3 Reset structure
-------------------

The resets ``rst_core_n`` and ``rst_mc_n`` are active low. Each is asserted
asynchronously and released through ``scr_reset_sync`` in its own domain. All
other registers reset synchronously, because the kit's scan flip-flops have
no asynchronous reset. Every clock gate is open while its domain is in reset,
so that the registers behind it take their reset values.

Every ready and valid output of both interfaces is gated after its pin
register by the asynchronously asserted reset of its domain. No port can
therefore accept or offer a transfer while the logic behind it is in reset,
even between clock edges.

9.4 Link handshake
------------------

The crossing pointers of all FIFOs are not cleared by a reset of their own
domain. Each side clears its pointers only through the link handshake, once
the other side has stopped reading them (Karst-SCR design review, R2-6). Three
signals carry the handshake, each through ``scr_sync``: ``core_req`` toward
the memory side, and ``mc_clr_ack`` and ``mc_up`` toward the core.

The core side is a small state machine whose states are listed in the
following table. Its reset state is DOWN.

=====  ========  ==============================================================
State  core_req  Behaviour
=====  ========  ==============================================================
DOWN   0         Uses no memory-side pointer. When mc_clr_ack is seen low, it
                 clears the core-side pointers and sets the credits to 64. It
                 then moves to RAISE once the core is out of reset.
RAISE  1         Moves to RUN when mc_clr_ack and mc_up are both seen high, and
                 back to DOWN when mc_clr_ack is seen high and mc_up low.
RUN    1         Drives link_run. When mc_up is seen low, it pulses link_lost
                 and moves to DOWN.
=====  ========  ==============================================================

On the memory side, ``mc_up`` is low in reset and high otherwise, and it is
gated asynchronously by the reset like a handshake output. During a
memory-side reset ``mc_clr_ack`` is 1, and the memory side's copy of
``core_req`` is held at 1. When the memory side sees ``core_req`` low and
has drained, it clears its pointers and one cycle later drops ``mc_clr_ack``.
When it sees ``core_req`` high, is out of reset and has cleared its pointers
since its last reset, it raises ``mc_clr_ack``. It uses the crossings only
while ``core_req`` is seen high, ``mc_clr_ack`` is high and its pointers have
been cleared since its last reset.

The memory side has drained when no write burst is half sent and no read
return is outstanding. A write whose command or first beat has been presented
is finished from the write FIFO, whose memory-side pointer is its own. Returns
that arrive while ``core_req`` is seen low are discarded and counted off.
While in reset the memory side counts as drained, because the controller
discards its returns.

The synchronizers of ``core_req`` and ``mc_clr_ack`` come out of reset at 1.
A reset of one side therefore never shows that side a request drop or an
acknowledgement that the other side did not give, and no side clears its
pointers while the other still reads them.

``mc_up`` and ``mc_clr_ack`` cross through separate synchronizers, so a core
in RAISE can see the acknowledgement set by a memory-side reset before it
sees ``mc_up`` fall. It then enters RUN and takes requests until it sees
``mc_up`` low, when it pulses link_lost and returns to DOWN. The requests
taken meanwhile have the outcomes of a memory-side reset (section 9.6), and
the link comes up again as after any memory-side reset (Karst-SCR protocol
models, section 3).

9.5 Core reset alone
--------------------

A core reset clears the core logic, including the metadata cache, whose dirty
lines are lost. Tiles written since their line was last written back then
read with undefined data, and software must flush before a core reset. The
configuration registers return to their reset values. Every read and write
outstanding on AXI is dropped without a response.

The memory side, which keeps its own counts, sees ``core_req`` fall. It
finishes any burst it has presented, drops queued commands, discards the
returns of reads issued before the reset and then acknowledges. AR and AW are
held off until the link runs again.

Every tile with a write in flight at the reset is undefined as well, even when
its line was clean. Until the memory side sees ``core_req`` fall through its
synchronizer, it keeps issuing the commands already queued, so a write may
still reach memory while its state update is lost (Karst-SCR protocol models,
section 6, F-4). A flush before the reset does not protect these tiles.

9.6 Memory-side reset alone
---------------------------

A memory-side reset clears the memory side and the FIFO sides that it owns.
The core sees ``mc_up`` fall and pulses ``link_lost``. Each unit then does
the following:

- The response builder answers every read whose data has not all been taken
  from the read FIFO with SLVERR and zero data on its remaining beats. A dense
  read whose first beat is parked in the feed stage answers SLVERR on both
  beats.
- The tracker answers every write that was issued to memory and has not
  committed with SLVERR, and sets its tile to state 3. Because the controller
  may or may not have written the data, the tile reads as SLVERR until it is
  rewritten (Karst-SCR design review, R2-4). Writes not yet issued wait and
  then complete normally.
- The metadata cache requests again the fills that were sent and have not
  returned, and queues again the eviction that was lost. The cache itself is
  kept.

AR and AW are held off until the link runs again. The controller shares
``rst_mc_n`` and discards its pending returns and partial write bursts, so no
return of a command issued before the reset arrives after it (R2-5).

9.7 Both resets
---------------

When both resets are asserted, the outcome is that of a core reset, and the
controller is reset as well. The link comes up when both domains are out of
reset, in whichever order they leave it.

9.8 Minimum reset lengths
-------------------------

Each reset must be held long enough for every stage that it has to clear, in
both clocks. The following table derives the lengths. The length does not
rely on the asynchronous clear alone. It lets the two synchronizer stages
sample the low level, gives every synchronously reset register one edge with
the reset asserted, and adds one cycle of margin.

=================================================  =====  ==========  ==========
Stage                                              Clock  rst_core_n  rst_mc_n
=================================================  =====  ==========  ==========
reset synchronizer, two stages                     own    2 cycles    2 cycles
synchronous reset of registers, link state and     own    1 cycle     1 cycle
handshake synchronizers
margin                                             own    1 cycle     1 cycle
minimum length                                            2,856 ps    5,000 ps
=================================================  =====  ==========  ==========

The other clock needs no further length, for the following reasons. After a
core reset, ``core_req`` stays low until the memory side acknowledges, so the
memory side cannot miss it. After a memory-side reset, ``mc_up`` stays low for
the reset and two further clk_mc edges, at least 7,500 ps. The core needs at
most three clk_core cycles to see it through its synchronizer and one more to
leave RUN, about 2,860 ps. Both clocks must run during a reset of either
domain.

The FIFO macros and the flip-flop FIFOs need no reset length, because their
contents are never read before the link handshake has cleared the pointers.

9.9 Recovery
------------

After the later of the two releases, the link handshake takes its three
crossings and the clearing steps, about 9 clk_mc cycles and 13 clk_core
cycles. AR and AW are therefore ready again within 64 clk_core cycles after a
memory-side reset. After a core reset the memory side must also drain, and
the 64 cycles count from the later of the release and the end of the drain.
The drain ends with the controller's last return of a read issued before the
memory side saw ``core_req`` fall, or with its last beat taken of a write
burst presented by then.

10. Crossings
=============

Every signal that passes between clk_core and clk_mc is listed in the
following table.

====================================  ===========  ================================
Signal                                Direction    Method
====================================  ===========  ================================
command FIFO write pointer            core to mc   Gray code, scr_sync
command FIFO words                    core to mc   qualified by the write pointer
command FIFO read pointer             mc to core   Gray code, scr_sync
write-data FIFO write pointer         core to mc   Gray code, scr_sync
write-data FIFO read pointer          mc to core   Gray code, scr_sync
read-data FIFO write pointer          mc to core   Gray code, scr_sync
fill FIFO write pointer               mc to core   Gray code, scr_sync
fill FIFO words                       mc to core   qualified by the write pointer
commit counter                        mc to core   Gray code, scr_sync
core_req                              core to mc   scr_sync
mc_clr_ack, mc_up                     mc to core   scr_sync
rst_core_n, rst_mc_n                  pin to own   scr_reset_sync
====================================  ===========  ================================

The read pointers of the read-data FIFO and the fill FIFO stay in the core
domain. The memory side writes these FIFOs only into space that the read
credits and the miss registers have reserved, so it never needs these read
pointers.

The data of the two macro FIFOs does not cross as a timing path. Each port of
a register file is timed in its own clock. Every crossing is bounded by
``set_max_delay -ignore_clock_latency`` of one core period (714 ps), with
``set_false_path -hold``. The bound keeps the bits of a Gray pointer within one
period of each other, and it makes the words of a flip-flop FIFO settle before
the pointer that qualifies them has passed its synchronizer. No scan chain
ends on the first stage of a synchronizer.

11. Floorplan
=============

11.1 Core size
--------------

The outline is 1.5:1, with the long edges north and south, and its size
follows from 62% utilization over the cells and macros. It was derived from
the synthesis at the RTL freeze (commit 618b29b, three engines, 90,036 cells)
and frozen then: the floorplan settings give the core as its width and
height, and the floorplan check fails any other core or a die over
38,100 um2. The following table derives the core.

=================================================  ==============
Item                                               Value
=================================================  ==============
cells and macros at the floorplan                  22,521.6 um2
macros, 2 x 1,404.48 + 702.24 + 16 x 234.08        7,256 um2
core area at 62%, 22,521.6 / 0.62                  36,325 um2
width, sqrt(1.5 x 36,325), to the 0.054-um site    233.442 um
height, 36,325 / 233.442, to the 0.27-um row       155.79 um
utilization, 22,521.6 / (233.442 x 155.79)         61.9%
die, core and a 2.16-um margin on each side        237.762 x 160.11 um
die area                                           38,068 um2
=================================================  ==============

Outside the macros the cell density is about 52%, which leaves room for the
pin channels and the keep-outs around the macros.

The write path of release 1.1 and its spare cells were laid out in the same
frozen outline. Synthesis gives 94,263 cells, and cells and macros take
23,017.8 um2 at the floorplan, 63.3% of the core (63.8% with the spare
cells). Outside the macros the cell density is then about 54%.

11.2 Regions
------------

The regions follow the data flow from the memory-side pins in the north to
the AXI pins in the south, as the following table shows.

=======================  ==================================================================
Region                   Contents
=======================  ==================================================================
North edge               memory-side pins, command and write data west of centre, read
                         data east of centre, clk_mc and rst_mc_n at mid north
North, centre and east   the 16 register files in two rows of eight, the write-data row
                         above the read-data row, memory-side logic between them and the pins
West edge                the three metadata macros, with the lookup and compare logic
                         between their columns
Centre                   the engines side by side, between the read-data row above and the
                         response builder below
South, west of centre    intake and ordering tracker, east of the metadata column, near the
                         AW, W and AR pins
South, east              response builder, near the R and B pins
Southwest corner         clk_core and rst_core_n
=======================  ==================================================================

11.3 Pins
---------

The memory-side pins sit on the north edge, facing the controller, and the
AXI pins on the south edge, facing the network on chip. The scan pins of the
core domain and ``scan_en`` sit low on the west edge, near clk_core at the
southwest corner, and the scan pins of the memory-side domain on the north
edge next to clk_mc.

The pin counts are given in the following table. At one pin every two M5
tracks (0.096 um) the AXI pins need 118 um, which fits between the metadata
column and the east edge. Pins on the north and south edges are on M5, and
those on the west edge on M4.

=========================================  =====  ================  ==========
Group                                      Pins   Edge              Edge used
=========================================  =====  ================  ==========
AW, W and AR                               693    south, west       67 um
R and B                                    537    south, east       52 um
command and write data                     556    north, west       53 um
read data                                  515    north, east       49 um
clocks, resets, scan                       25     see above
=========================================  =====  ================  ==========

11.4 Macro placement
--------------------

Every macro has all its pins on its west edge in orientation R0.
Macros are placed R0 or MY only, so that every pin edge faces a channel, and
soft blockages keep other logic out of those channels.

The metadata macros stand at the west edge in two columns. The outer column
holds one 256x128 macro in MY. The inner column holds the other 256x128 with
the 256x64 stacked on it, 126 um tall, in R0. The pins of both columns face a
shared channel of about 13 um, which holds the lookup and compare logic. The
group is 46.4 um wide, short enough for the 30 ps of wire in the compare
budget.

The register files form two rows of eight, each about 83 um wide. In each
pair the west macro is MY and the east macro R0, so that two macros share a
4-um pin channel. The write-data row lies nearer the north pins, and the
read-data row lies nearer the engines. One row of all 16 would need 166 um,
which with the metadata group leaves about 12 um of the 224-um core width and
no room for halos (Karst-SCR design review, DR-12).

11.5 Power grid
---------------

Signals route on M1 to M7, and M8 and M9 carry the power grid. The grid has
M1 and M2 rails, sparse M5 and M6 straps, and an M8 and M9 mesh fed at its
top straps. M7 is kept for signals. A macro grid of M5 straps at a 1-um pitch
reaches the M4 supply pins of each macro and rises through stacked vias to
the M8 mesh above the macro.

The following table gives the straps. A pitch is that of one net.

=====  ===========  ========  =========  ======================================
Layer  Direction    Width     Pitch      Use
=====  ===========  ========  =========  ======================================
M1     horizontal   0.018 um  0.54 um    rails along the cell rows
M2     horizontal   0.018 um  0.54 um    rails along the cell rows
M5     vertical     0.216 um  5.4 um     core straps
M5     vertical     0.216 um  1.0 um     macro grid
M6     horizontal   0.288 um  10.8 um    core straps
M8     horizontal   1.6 um    6.25 um    mesh
M9     vertical     1.6 um    25.0 um    mesh and block supply pins
=====  ===========  ========  =========  ======================================

Each M5 strap carries its current to the nearest M8 crossing, so M8 runs at a
quarter of the M9 pitch. The register files set the densest load: in the
workload each draws about 7.3 mW by its Liberty view, and with two M8
crossings over its 28-um height and 2-um straps its own grid dropped about
40 mV. Four crossings and 1-um straps bring that to about 12 mV. Core cells
lie at most 2.7 um from a core strap. The stacked vias from M5 to M8 hold at
most seven rows of cuts and keep their M6 and M7 metal at minimum width,
since a pad as tall as an M8 strap breaks the M6 maximum width of 0.64 um.

The static drop is at most 3% of the supply on each rail. Sign-off analyses
it at TT, where 3% of 0.7 V is 21 mV; at the SS supply of 0.63 V it would be
18.9 mV. The analysis adds 3.0 mW for each 256x128 macro, 2.0 mW for the
256x64 and 1.2 mW for each register file to the macros' Liberty power, and
the power of the logic comes from the activity of the workload run. The limit counts from the block's M9 feed
points. The chip grid above them needs its own share of the drop, because the
two drops add.

11.6 Spare cells
----------------

Groups of spare cells in the base layers let a later fix be made in metal
alone. Release 1.0 had none. The flow adds them after the first global
placement, in a stage of their own (``flow/spare.tcl``, settings in
``flow/settings/spare.tcl``), before the scan chains are stitched.

The spare area is 1% of the cell area at that point (cells and taps, macros
aside), so the number of groups follows the design when the RTL changes; all
groups are alike. The following table gives one group. The kit has no
multiplexer cell, so AO22x1 with one of the group's inverters on its select
is the 2:1 multiplexer. The flip-flops are SDFHx1, the scan flip-flop that
the scan step puts in for DFFHQNx1.

====================  =====  ===================  ====================================
Cell (RVT)            Count  Area each (um2)      Use
====================  =====  ===================  ====================================
INVx2                 2      0.058                inverter, multiplexer select
BUFx2                 2      0.073                buffer
NAND2x1               2      0.087                NAND2
NOR2x1                2      0.087                NOR2
AO21x1                1      0.087                AND-OR
AOI21x1               1      0.117                AND-OR-invert
OA21x2                1      0.102                OR-AND
OAI21x1               1      0.117                OR-AND-invert
AO22x1                1      0.131                2:1 multiplexer
SDFHx1                2      0.365                scan flip-flop
TIELOx1               1      0.044                tie cell of the group
group                 16     1.939 in all
====================  =====  ===================  ====================================

The groups are spread by weighted bisection of the placed cells: the set of
cells that is to hold n groups is cut across its longer side where the lower
part holds the weight of floor(n/2) groups, down to one group a set, which
stands at the cell nearest the set's weighted centre. Each group so serves
the same weight of cells and never lands on a macro or a keep-out. The cells
of the engines (``g_engine[*].u_engine``), the metadata cache (``u_meta``)
and the ordering tracker with its commit queue (``u_order``), their
registers by name and the gates that feed them, count three times their
area, so the groups stand about twice as densely over those units as
elsewhere. The placement itself shows where the units lie, and follows them
when the RTL changes, where the fixed regions of section 11.2 would not.

Every input of a group is tied low by the group's own TIELOx1, the kit's tie
cell, as the flow ties every constant, and every output is left open. The
spare cells and their tie nets are under dont_touch, so no repair sizes,
buffers or removes them, and they keep their ``spare_`` names through to the
final DEF and netlist. The spare flip-flops are never swapped or stitched
and stay out of every scan chain. The following table gives the figures of
the release 1.1 layout (run 09).

===================================  ====================
Figure                               Release 1.1
===================================  ====================
cell area after global placement     18,910.4 um2
groups, spare cells                  98, 1,568
groups on the three dense units      71
spare area                           190.0 um2 (1.00%)
utilization at the floorplan         63.3% (63.8% with
                                     the spare area)
cell area after the ECO stage        20,872.3 um2
utilization after the ECO stage      77.3%
setup and hold, ECO stage (flow)     +16.2, +10.4 ps
===================================  ====================

Utilization is that of the cells and macros over the core, as the floorplan
check and the placement summary count it. The spare area is 0.91% of the
final cell area. A trial of the spare cells on the release 1.0 netlist moved
the flow's setup and hold after the ECO stage from +20.2 and +11.4 ps to
+19.8 and +13.3 ps. ``make spare-list`` writes the cells with their
places, and ``make check-spares`` checks them (Karst-SCR integration notes,
section 10).

12. Clock trees
===============

12.1 Tree structure
-------------------

The clk_core tree runs as a buffered trunk of about 100 ps from the southwest
corner to the centre of the core, and then as a balanced tree over clusters
of sinks. The farthest sinks are about 353 um from the pin. The tree is built
from SLVT buffers (BUFx12 and BUFx16f) with the clock-wire RC of M5, while the
flip-flops stay RVT or LVT. A plain RVT tree would reach about 440 ps
(Karst-SCR design review, DR-14).

The clk_mc tree starts at mid north and serves the memory-side logic and the
memory-side ports of the register files, all in the north of the core. The
register files' core-side ports hang on the clk_core tree, and the clock
gates of the engines are part of the clk_core tree.

12.2 Targets
------------

The targets of both trees are given in the following table.

=============================  ===============  ===============
Target                         clk_core         clk_mc
=============================  ===============  ===============
insertion delay                at most 380 ps   at most 380 ps
counted from                   southwest pin    mid north pin
unscheduled skew               at most 60 ps    at most 60 ps
trunk                          about 100 ps     none
=============================  ===============  ===============

12.3 Skew schedule
------------------

Intentional skew is used only where a path needs it, at most 100 ps an
offset. An offset counts from the mean clock arrival at the registers of the
same clock, at the same corner. The skew schedule that is handed off holds
the following offsets. All other sinks are scheduled at zero at both corners.

============================  ======  ======  ==================================
Clock pin                     SS      FF      Reason
============================  ======  ======  ==================================
``u_meta.u_data_lo.u_macro``  -50 ps  -25 ps  compare stage (section 5.3)
``u_meta.u_data_hi.u_macro``  -50 ps  -25 ps  compare stage (section 5.3)
``u_meta.u_tag.u_macro``      -50 ps  -20 ps  compare stage (section 5.3)
============================  ======  ======  ==================================

The SS offset is the target: the compare stage needs it at SS, and the tree
is built to it. The FF offset is what the same tree gives at FF, as measured
on the layout of release 1.1 (-23.7, -23.2 and -19.0 ps, against -45.2,
-44.7 and -40.4 ps at SS). Release 1.0 gave -24.6, -24.6 and -29.6 ps at FF. One buffered tree cannot keep an offset's size
across corners, because every delay in it shrinks at FF. The mean arrival at
the registers falls from 290.5 to 192.1 ps (0.661 of its SS value), and the
arrival at the metadata macros from 243.6 to 167.5 ps (0.688) and from 238.7
to 162.5 ps (0.681). An offset of -50 ps at both corners would need a
macro clocked at 290.5 - 50 = 240.5 ps at SS to be clocked at 192.1 - 50 =
142.1 ps at FF, which is 0.591 of its SS arrival. A BUFx12 of the tree alone falls to 0.61 to
0.63 at the tree's slews and loads (20 to 40 ps, 23 to 46 fF), and wire does
not shrink at all, since both corners use the same extraction, so no path of
the tree falls to 0.591.

The figure check holds each measured offset within 10 ps of its listed value
at both corners. 10 ps is the band within which the tree builder accepts a
macro pin's SS arrival (it moves a pin that misses by more). An SS miss of
that size moves the FF offset by about 7 ps. The band is well below the 20
to 25 ps by which one -50 ps value misses the FF offsets. The unscheduled
skew is measured with the scheduled offsets removed.

The constraints state no clock latency for these pins. Every mode is timed
with the clock trees propagated, in the flow and at sign-off, so setup at SS
and hold at FF see each corner's offset as the tree gives it.

12.4 Hold
---------

Hold is met at SS and FF with OCV, with hold buffers under 7% of cell area,
about 950 um2 at the cell area of run 03. The macros need 50 ps of hold at
each input, 55 ps with the derate. The 16 register files have 1,248 such
inputs, and the metadata macros 350, which the early clock relieves. Delay
cells are allowed on macro inputs. Every skew that a path borrows is checked
for its cost in hold repair at FF.

13. Scan and test
=================

The design has full scan with muxed scan flip-flops. The core domain has 8
chains and the memory-side domain 2, and every chain stays within one domain.
The chains are stitched by location after the first global placement. The
clock gates are ICG cells behind ``scr_clock_gate``, whose test enable is
driven by ``scan_en``. ``scan_en`` is given a balanced buffer tree of its
own, and the shift mode times its changes around a capture cycle at every
scan enable and test enable, against a tester budget of 0 to 3 ns after the
shift edge on the shift clock of each domain; the functional mode holds it
at 0. The reset synchronizers and the spare flip-flops (section 11.6) stay outside
the chains. A shift simulation
runs through every chain, and a short four-state simulation checks that no
control output is unknown after reset. SLVT cells are at most 35% of cells.

14. Targets
===========

The targets of the block are listed in the following table with the check
that gives each figure.

=================  ================================  =======================================================
Target             Checked by                        Value
=================  ================================  =======================================================
core clock         sign-off timing                   1.4 GHz (714 ps) at SS, 0.63 V, 100 C
memory-side clock  sign-off timing                   800 MHz (1,250 ps)
setup uncertainty  constraints                       20 ps on clk_core, 35 ps on clk_mc
hold uncertainty   constraints                       8 ps
I/O delay          sign-off port budgets             AXI 320 ps, memory side 500 ps, in and out
size               synthesis                         about 80,000 cells and 19 macros, engine count
                                                     nearest to it at the first synthesis
utilization        floorplan check                   62% at the start, within 1.5 points in the frozen
                                                     outline
routing layers     floorplan check, routing          signals M1 to M7, power grid M8 and M9
SLVT cells         the project's cell count          at most 35% of cells
spare cells        spare stage, spare check          1% of the cell area after global placement, in like
                                                     groups; inputs tied, outputs open, outside the chains
insertion delay    the project's clock check         at most 380 ps per domain, clk_core from the corner pin
unscheduled skew   the project's clock check         at most 60 ps per domain
intentional skew   skew schedule                     at most 100 ps per offset, each with its reason;
                                                     listed at SS and FF, measured within 10 ps of it
hold               sign-off timing                   met at SS and FF with OCV
hold buffers       the project's hold-buffer check   under 7% of cell area
latency            latency run, sign-off goal        zero-tile hit on the metadata cache, first beat within
                                                     6 cycles of acceptance, worst over every hit that the
                                                     run measures; missed behind an older read that waits
                                                     for dispatch (a listed miss, Karst-SCR interface, 3.5)
throughput         workload run                      at least 16 B per engine and cycle of all-sparse reads,
                                                     48 B per core cycle at 3 engines, 64 B at 4
write rate         write_rate run                    at least 45 B per core cycle of sparse writes, a
                                                     sequential stream whose lines are not cached
engines            workload run                      3, within the accepted 2 to 4
static IR drop     sign-off power grid analysis      at most 3% per rail
modes              sign-off                          func and shift, with the skew schedule applied
=================  ================================  =======================================================
