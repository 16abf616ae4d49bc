===================
Karst-SCR interface
===================

1. Ports and conventions
========================

Karst-SCR has an AXI4 slave toward the network on chip, on clk_core, and a
memory-side port toward the HBM controller, on clk_mc. Every output comes from
a register, and every AXI and memory-side input is captured in a pin register
except the ready inputs (``axi_rready``, ``axi_bready``, ``mc_cmd_ready`` and
``mc_wdata_ready``), which drive the load enables of their output registers
directly. A transfer takes place at a rising edge at which valid and ready are
both high. The block never makes a valid output depend on a ready input, and
it holds a raised valid and its payload until the transfer, except in a reset
of its domain. It expects the same of its partners.

The top level ``karst_scr`` has the parameters ``ENGINES`` (3, accepted 2 to
4), ``SCAN_CORE_CHAINS`` (8) and ``SCAN_MC_CHAINS`` (2). ``ENGINES`` changes
throughput only and is invisible at the ports otherwise. Each engine adds
16 B per core cycle of all-sparse read response, 48 B at three engines.

2. Port list
============

2.1 Clocks, resets and scan
---------------------------

The clock, reset and scan ports are listed in the following table.

=================  ===  =====  ==============  ============================================
Port               Dir  Width  Clock           Description
=================  ===  =====  ==============  ============================================
clk_core           in   1                      core clock, 1.4 GHz, shift clock in shift mode
clk_mc             in   1                      controller clock, 800 MHz, asynchronous to clk_core
rst_core_n         in   1      asynchronous    core reset, active low
rst_mc_n           in   1      asynchronous    memory-side reset, active low, shared with the controller
scan_en            in   1      shift clocks    1 selects scan shift, 0 a capture cycle
scan_in_core       in   8      clk_shift_core  scan inputs of the core-domain chains
scan_out_core      out  8      clk_shift_core  scan outputs of the core-domain chains
scan_in_mc         in   2      clk_shift_mc    scan inputs of the memory-side chains
scan_out_mc        out  2      clk_shift_mc    scan outputs of the memory-side chains
=================  ===  =====  ==============  ============================================

The scan outputs are tied low in the RTL and are connected when the chains
are stitched. In the functional mode ``scan_en`` must be 0. In release 1.2 the
two PREFETCH bits are held in spare flip-flops that no chain holds, so a scan
test cannot load or observe them and leaves them undefined. Both resets must
follow a scan test.

In shift mode the tester drives both clock pins with a 10-ns shift clock
(clk_shift_core on clk_core, clk_shift_mc on clk_mc). The scan ports are timed
against the shift clock of their domain, counted from the mean clock arrival
at that domain's registers, with the tester budget in the following table.
``scan_en`` reaches the scan flip-flops and clock gates of both domains, so
its budget counts from the mean arrival of each shift clock in turn: the
core-domain enables are timed against clk_shift_core and the memory-side ones
against clk_shift_mc. The tester must therefore change it no earlier than the
later of the two mean arrivals and no later than 3 ns after the earlier one.

=======================  =========  =========================================
Item                     Value      Meaning
=======================  =========  =========================================
scan input, earliest     0 ps       input changes no earlier than the edge
scan input, latest       3,000 ps   input is valid 3 ns after the edge
scan output, strobe      4,000 ps   output is sampled 4 ns before the next edge
scan output, hold        100 ps     previous value is held 100 ps after the edge
scan enable, earliest    0 ps       ``scan_en`` changes no earlier than the edge
scan enable, latest      3,000 ps   ``scan_en`` is valid 3 ns after the edge
=======================  =========  =========================================

The shift mode is timed at SS for setup and at FF for hold with this budget.
The tester lowers ``scan_en`` after a shift edge for a capture cycle and
raises it after the capture edge, each change within the budget above; the
clocks need not stop for it. A buffer tree carries ``scan_en`` to its 30,199
pins (integration notes, section 7.3). The functional mode holds ``scan_en``
at 0 and times the capture cycle at speed. In the functional mode the chains
are idle, so the scan ports are only bounded to one core period there, with
no hold requirement.

2.2 AXI write channels
----------------------

The write address, write data and write response ports are listed in the
following table. All are on clk_core.

=============  ===  =====  ===============================================================
Port           Dir  Width  Description
=============  ===  =====  ===============================================================
axi_awvalid    in   1      write address valid
axi_awready    out  1      write address ready
axi_awid       in   8      write ID
axi_awaddr     in   34     byte address of the tile or configuration register
axi_awlen      in   8      beats minus one, 1 for a legal burst
axi_awsize     in   3      6 (64 B) for a legal burst
axi_awburst    in   2      01 (INCR) for a legal burst
axi_wvalid     in   1      write data valid
axi_wready     out  1      write data ready
axi_wdata      in   512    beat 0 carries tile bytes 0 to 63, beat 1 bytes 64 to 127
axi_wstrb      in   64     all ones in both beats for a legal write
axi_wlast      in   1      set on the last beat
axi_bvalid     out  1      write response valid
axi_bready     in   1      write response ready
axi_bid        out  8      ID of the write
axi_bresp      out  2      00 OKAY, 10 SLVERR
=============  ===  =====  ===============================================================

2.3 AXI read channels
---------------------

The read address and read data ports are listed in the following table. All
are on clk_core.

=============  ===  =====  ===============================================================
Port           Dir  Width  Description
=============  ===  =====  ===============================================================
axi_arvalid    in   1      read address valid
axi_arready    out  1      read address ready
axi_arid       in   8      read ID
axi_araddr     in   34     byte address of the tile
axi_arlen      in   8      beats minus one, 1 for a legal burst
axi_arsize     in   3      6 (64 B) for a legal burst
axi_arburst    in   2      01 (INCR) for a legal burst
axi_rvalid     out  1      read data valid
axi_rready     in   1      read data ready
axi_rid        out  8      ID of the read
axi_rdata      out  512    beat 0 carries tile bytes 0 to 63, beat 1 bytes 64 to 127
axi_rresp      out  2      00 OKAY, 10 SLVERR, for each beat
axi_rlast      out  1      set on the last beat of the burst
=============  ===  =====  ===============================================================

2.4 Memory-side port
--------------------

The memory-side ports are listed in the following table. All are on clk_mc.

==================  ===  ======  ==========================================================
Port                Dir  Width   Description
==================  ===  ======  ==========================================================
mc_cmd_valid        out  1       command valid
mc_cmd_ready        in   1       command ready
mc_cmd_write        out  1       1 write, 0 read
mc_cmd_addr         out  28      bits [33:6] of the address of the first 64-B block
mc_cmd_beats        out  2       number of 64-B beats, 1 or 2
mc_cmd_qword_mask   out  8       writes, qwords written in every beat, reads 8'hFF
mc_wdata_valid      out  1       write data valid
mc_wdata_ready      in   1       write data ready
mc_wdata_data       out  512     one 64-B beat
mc_wdata_last       out  1       set on the last beat of each write
mc_rdata_valid      in   1       read data valid
mc_rdata_ready      out  1       read data ready, high whenever the memory side is out of reset
mc_rdata_data       in   512     one 64-B beat
mc_rdata_last       in   1       set on the last beat of each read
==================  ===  ======  ==========================================================

3. AXI behaviour
================

3.1 Legal bursts
----------------

A legal burst moves one tile. It has a length of two beats (len 1), a size of
64 B (size 6), the INCR burst type and an address with bits [6:0] zero. A
legal write also has all 64 strobes set in both beats and WLAST on the second
beat only. Value p of the tile (p from 0 to 63) is bits [16p+15:16p] of the
1,024-bit tile, and values 0 to 31 travel in beat 0. Addresses with bits
[33:12] all ones form the configuration window (section 4) and hold no tiles.

A written tile is returned by later reads bit for bit. Reads of a tile that
was never written return what the state table and memory hold.

3.2 Error responses
-------------------

Every request that the block cannot serve is answered with SLVERR and changes
nothing, except where the following table says otherwise. Error data beats
are zero.

===================================================  ===========================================
Case                                                 Response
===================================================  ===========================================
read that is not a legal burst                       arlen+1 beats of SLVERR, RLAST on the last
legal read in the configuration window               two beats of SLVERR
read of a tile in state 3                            two beats of SLVERR
write that is not a legal burst                      awlen+1 W beats taken, one B with SLVERR
write with a strobe bit low in either beat           B with SLVERR
write whose WLAST does not match its beat count      B with SLVERR, the count awlen+1 decides
                                                     which beats belong to the burst
write to an undefined configuration offset           B with SLVERR
write issued to memory and cut off by a              B with SLVERR, tile set to state 3
memory-side reset
read with data not all taken from the read FIFO      remaining beats SLVERR
at a memory-side reset
dense read whose first beat is held in the block     both beats SLVERR
at a memory-side reset
===================================================  ===========================================

3.3 Responses and their order
-----------------------------

Every read receives exactly its beats, two for a legal burst and arlen+1 for
an illegal one, with RLAST on the last. Bursts are never interleaved. R is
ordered per ID in AR acceptance order. A zero-tile or error response whose ID
has no older read outstanding may pass the responses of other IDs at a burst
boundary, except a data beat that is already staged at that boundary when the
zero or error response is dispatched. Across IDs the order is otherwise free.
RRESP is given for each beat, and only a memory-side reset can give a burst of
mixed OKAY and SLVERR beats.

Every write receives one B, and B responses leave in AW acceptance order for
all IDs. There is no order between R and B. A read of a tile whose write holds
data can wait for BREADY, because writes stop committing while B is held. The
master must not hold BREADY until such a read returns.

3.4 Flow control
----------------

A testbench must accept that any ready may be low in any cycle. The block
holds its ready outputs low in the following cases:

- ``axi_arready`` while the core is in reset, while the memory-side link is not
  running, and while the read queue (4 reads) and the two AR registers ahead
  of it are full, 6 reads in all.
- ``axi_awready`` while the core is in reset, while the link is not running,
  from the cycle in which the 16th tracker entry is taken until one is free,
  while 4 accepted write bursts still wait for W beats, and while a read has
  waited through 16 write commits.
- ``axi_wready`` while the core is in reset and while the two-beat W buffer
  is full, which it becomes when the tile assembly waits for an engine or
  for the AW of the burst.

AW accepts at most one burst every two cycles, and W one beat every cycle. Up
to two W beats may be taken before the AW handshake of their burst, and they
wait in the W buffer. Illegal and configuration writes take no tracker entry.
A read is never refused because of a pending write, and the wait of the last
case above ends when that read is dispatched. The block does not wait for
RREADY or BREADY before taking further requests, until its queues are full.

3.5 Latency
-----------

A read accepted at clock edge 0 has its first beat transferred at edge 6 or
earlier when all of the following hold:

- its tile's metadata line is cached and its state is zero,
- no write to the tile holds data in the block,
- every older read has been dispatched and no older read of its ID is
  outstanding,
- no other response waits for R except a burst already in progress,
- no fill of its metadata line is installed between edges 0 and 3,
- RREADY is high.

In the common case, with R idle, the beat is transferred at edge 4. One
metadata merge operation ahead of the lookup moves it to edge 5, and a burst
in progress on R moves it by one more edge.

Reads leave the read queue in order, whatever their IDs (specification,
section 8.1), so a zero-tile hit behind an older read that waits for
dispatch waits as well. Its first beat then comes within 6 cycles of the
older read's first beat, or of the B of the write that held the older read.
With a controller that returns reads 75 ns after taking them and RREADY
high, the latency run measures the cases in the following table. They miss
the requirement of 6 cycles from acceptance, which holds only as listed
above.

===============================================  ===================  ====================
Zero-tile hit accepted one cycle behind          From acceptance      From the older event
===============================================  ===================  ====================
a metadata miss of another ID                    132 cycles           2 after its first beat
a read of another ID held by a pending write     38 cycles            3 after the write's B
===============================================  ===================  ====================

4. Configuration window
=======================

The configuration window is the top 4 KB of the address space, from
0x3_FFFF_F000 to 0x3_FFFF_FFFF. Its registers are written with legal write
bursts, and only qword 0 of beat 0 (``axi_wdata[63:0]``) is used. Reads of
the window return SLVERR. The registers are listed in the following table.

=======  ==========  =====================  =====  ==========================================
Offset   Register    Field, bits            Reset  Behaviour
=======  ==========  =====================  =====  ==========================================
0x000    STATE_BASE  base, wdata[33:25]     0      sets bits [33:25] of the state table base
0x080    CONTROL     flush, wdata[0]        none   writes back every dirty metadata line
0x080    CONTROL     invalidate, wdata[1]   none   clears every metadata line, after the flush
0x100    PREFETCH    read-ahead, wdata[0]   1      lookups of slot 0 and demand misses request
                                                   lines L+1 to L+3
0x100    PREFETCH    write-ahead, wdata[1]  1      a write hint of slot 0 also probes lines L+1
                                                   to L+3
other    none                                      B with SLVERR, no effect
=======  ==========  =====================  =====  ==========================================

A configuration write takes effect in write order. It waits until every
older write has committed. Younger writes may reach memory before it is
complete, but their state updates and B wait until it is complete. Its B is
sent when it is complete, and the B of a CONTROL write therefore marks the
end of the flush or invalidate. A CONTROL write with both bits clear has no
effect other than that order. The other bits of the registers are ignored,
and the registers cannot be read back.

PREFETCH changes only which lines are fetched ahead, never a result. Its bits
are read when a prefetch or hint sequence starts, so a sequence that runs at
the write ends as it began, and a hint that has started may still probe four
lines. A core reset sets both bits, and a memory-side reset keeps them.

Software must observe the following rules, which the block does not check:

- flush and invalidate, with no tile traffic, before changing STATE_BASE,
- never read or write tiles that lie inside the state table,
- flush before a core reset, because the reset loses dirty metadata lines.

5. Memory-side protocol
=======================

5.1 Commands
------------

The block issues the commands of the following table. The address is that of
a 64-B block. Tile data starts at block 2 x tile index, and the metadata line
L lies in qword L[2:0] of block {STATE_BASE[33:25], L[21:3]}.

=====================  =====  ================  =====  ======================
Command                write  mc_cmd_addr       beats  qword mask
=====================  =====  ================  =====  ======================
sparse tile read       0      2 x tile          1      8'hFF
dense tile read        0      2 x tile          2      8'hFF
metadata fill          0      line block        1      8'hFF
sparse tile write      1      2 x tile          1      8'hFF
dense tile write       1      2 x tile          2      8'hFF
metadata eviction      1      line block        1      bit L[2:0] only
=====================  =====  ================  =====  ======================

A zero tile causes no command. Data reads and writes are issued in the order
of their requests, and fills and prefetches may run ahead of them. A fill or
prefetch may be issued for any line, including lines that no read needs.

5.2 Write data
--------------

The beats of each write are sent on ``mc_wdata_*`` in command order, with
``mc_wdata_last`` on the last beat of each write. A write's first beat is
never presented before its command. A sparse write carries the stored form
of section 5.5. A dense write carries bytes 0 to 63 and then 64 to 127. An
eviction carries the line in its qword and zeros elsewhere. A write is
committed when both its command and its last beat have been taken, and only
then is it acknowledged on AXI. A write whose command and last beat were both
taken less than three clk_mc cycles before a memory-side reset is asserted
may still count as cut off (section 7.2).

5.3 Read returns
----------------

The controller returns exactly the beats of each read, in command order, with
``mc_rdata_last`` on the last beat of each read. The block counts the beats
itself. ``mc_rdata_ready`` is high whenever the memory side is out of reset,
because the block issues data reads only against free space and keeps room
for one fill per miss register.

5.4 Controller assumptions
--------------------------

The block relies on the following behaviour of the controller, and the
testbench models it:

- It executes commands in order, so a read taken after a write to the same
  block returns the written data.
- It writes only the qwords set in ``mc_cmd_qword_mask`` and leaves the others
  unchanged.
- It returns read beats in command order.
- It may lower ``mc_cmd_ready`` and ``mc_wdata_ready`` at any time. It takes a
  write command without waiting for its data, and write data without waiting
  for a later command.
- It shares ``rst_mc_n``. While that reset is asserted it discards partial
  write bursts and every pending read return, so no return of a command issued
  before a memory-side reset arrives after it.
- Its delay from taking a read command to returning the first beat is at most
  75 ns for the full all-sparse read rate. At four engines the 64 read
  credits cover a loop of 91 ns, of which the block's own stages take about
  13 ns (Karst-SCR specification, section 6.3). A longer delay lowers the
  rate and changes nothing else.

5.5 Memory contents
-------------------

The testbench's memory model holds tiles and the state table in the form that
the block reads and writes. A state table entry gives each tile one of the
states of the following table.

=====  ========  =============================================================
State  Kind      Stored form
=====  ========  =============================================================
0      zero      nothing, the tile reads as all zeros
1      sparse    64-B block at 2 x tile index, laid out as below
2      dense     the 128 B as written, in blocks 2 x tile index and the next
3      reserved  nothing, reads return SLVERR
=====  ========  =============================================================

A value is nonzero when any of its 16 bits is set (0x8000 counts as
nonzero). A written tile with no nonzero value becomes zero, one with 1 to 28
becomes sparse and one with 29 or more becomes dense. The sparse block holds
the occupancy bitmap in bits [63:0], with bit p set when value p is nonzero.
Nonzero value k in ascending position (k from 0 to 27) lies in bits
[64+16k+15:64+16k], and all other bits are zero. A read decodes a sparse
block by its bitmap: the k-th set bit (counting from 0) takes value k,
values after the 28th set bit read as zero, and bits after the values are
ignored.

The state table holds 2 bits per tile, 32 MB at STATE_BASE. The state of the
tile with byte address A lies in bits [2s+1:2s] of line L, where s is A[11:7]
and L is A[33:12]. Line L is the 64-bit word at byte address
STATE_BASE + 8L, which is qword L[2:0] of block {STATE_BASE[33:25], L[21:3]}.

6. Outcomes where requests meet
===============================

6.1 Same tile
-------------

A read always returns one whole version of its tile. The outcome of a read and
writes of the same tile is given in the following table. A write holds data
in the block from the transfer of its last W beat until it commits, unless its
data is in error.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - read accepted before the AW of a write, or on the same edge
     - old or new version
   * - read accepted after the AW of a write, before its last W beat
     - old version if the read is dispatched before the write holds data,
       new version otherwise. The read never waits for W beats.
   * - read accepted while a write holds data
     - waits for the commit, then new version or a later one
   * - read accepted after the B of a write
     - that write's version or a later one
   * - two writes W1 and W2, AW of W1 first
     - both commit, W1 first, B in AW order, W2's version remains
   * - read waiting while W1 and W2 hold data
     - waits until neither holds data, then W2's version or a later one
   * - read waiting while writes keep arriving
     - after 16 commits AW is held off until the read is dispatched
   * - write in error and any read
     - the write changes nothing and never delays a read
   * - write cut off by a memory-side reset, then a read
     - SLVERR until the tile is written again

6.2 Same metadata line and same set
-----------------------------------

Requests of different tiles never change each other's data. Their outcomes
are given in the following table.

=================================================  ============================================
Case                                               Outcome
=================================================  ============================================
reads of different tiles in one line               independent, order free, a fill of the line
                                                   may repeat a lookup
writes of different tiles in one line              both states kept, commits in AW order
read and write of different tiles in one line      independent, order free
two reads that miss on one line                    one fill serves both, R as in section 3.3
requests to lines of one set                       independent, a fill may evict any line of the
                                                   set, and a later read of it misses again
miss on a line whose dirty eviction has not        waits for the commit, then fetches the
committed                                          written line
=================================================  ============================================

6.3 Same ID
-----------

The outcomes for requests of one ID are given in the following table.

=================================================  ============================================
Case                                               Outcome
=================================================  ============================================
reads of one ID                                    R in AR order, bursts not interleaved
zero-tile or error read of an ID with no older     may pass responses of other IDs at a burst
read outstanding                                   boundary
zero-tile read of an ID with an older read         waits for that read
outstanding
writes of one ID                                   B in AW order, as for all IDs
read and write of one ID                           no order between R and B
=================================================  ============================================

6.4 Reads against writes and shared resources
---------------------------------------------

Reads and writes of different tiles are not ordered against each other. A
write never waits for a read, and a read waits only for a write of its own
tile that holds data. The resources that reads and writes share are given in
the following table with what happens when they run out.

================================================  =======  ==========================================
Resource                                          Size     When full
================================================  =======  ==========================================
read queue and the two AR registers ahead of it   4 + 2    AR held off
tracker entries                                   16       AW held off for legal writes
bursts waiting for W                              4        AW held off
ordered response queue                            80       reads wait for dispatch
zero lane                                         4        reads wait for dispatch
error responses behind an older read of their ID  4        reads wait for dispatch
read credits                                      64       data reads wait for dispatch
miss registers                                    8        misses wait, 2 kept for demand misses
victim register                                   1        fills that evict a dirty line wait
command FIFO                                      8        reads and writes take turns
================================================  =======  ==========================================

6.5 Configuration against traffic
---------------------------------

The outcomes for configuration writes are given in the following table.

=================================================  ============================================
Case                                               Outcome
=================================================  ============================================
configuration write and older writes               takes effect after they commit, B after theirs
configuration write and younger writes             their state updates and B wait until it is
                                                   complete
configuration write and reads                      not ordered, a read accepted after its B sees
                                                   its effect, reads continue during a flush
STATE_BASE change with cached lines or traffic     undefined, software flushes and invalidates
                                                   first
invalidate without flush                           dirty lines are lost, their tiles read with
                                                   undefined data
illegal configuration write                        SLVERR, no effect
=================================================  ============================================

7. Resets
=========

7.1 Reset requirements
----------------------

Each reset may be asserted at any time, asynchronously, and released at any
time. It is released internally through a synchronizer of its own domain.
The two resets are independent and may overlap in any way. Both clocks must
run during a reset of either domain. The minimum lengths are given in the
following table, and the Karst-SCR specification, section 9.8, derives them.

==========  ===============  ==========
Reset       Clock cycles     Length
==========  ===============  ==========
rst_core_n  4 of clk_core    2,856 ps
rst_mc_n    4 of clk_mc      5,000 ps
==========  ===============  ==========

From the assertion of a reset, every ready and valid output of its domain is
low, even between clock edges. No handshake can then complete on that
domain's ports. The AXI outputs stay low through a core reset, and the
memory-side outputs through a memory-side reset.

7.2 Outcomes of resets against traffic
--------------------------------------

The following table gives what becomes of each request or state that is in
the block when a reset is asserted. A core reset drops AXI requests without a
response, so the master side must be reset with it or discard them.

===============================  =============  ================================  =============
At the reset                     core alone     memory side alone                 both
===============================  =============  ================================  =============
read not dispatched, or waiting  dropped        completes normally after the      dropped
for a fill                                      link runs
zero-tile or error read          dropped        completes normally                dropped
data read with data not all      dropped        remaining beats SLVERR            dropped
taken from the read FIFO
dense read with its first beat   dropped        both beats SLVERR                 dropped
held in the block
data read with all data taken    dropped        completes normally                dropped
write not yet issued to memory   dropped, tile  completes normally after the      dropped, tile
                                 undefined      link runs                         undefined
write issued, not committed      dropped, tile  B SLVERR, tile set to state 3     dropped, tile
                                 undefined                                        undefined
write committed, B not yet sent  dropped        B OKAY                            dropped
configuration write in progress  dropped        completes after the link runs     dropped
dirty metadata lines             lost           kept, a lost eviction is          lost
                                                repeated
STATE_BASE                       reset to 0     kept                              reset to 0
PREFETCH                         both bits set  kept                              both bits set
===============================  =============  ================================  =============

After a core reset, tiles written since the last completed flush read with
undefined data until they are written again. So does every tile with a write
in flight at the reset, even when its line was clean. Until the memory side
sees the core's request fall, it keeps issuing the commands already queued, so
a write may still reach memory while its state update is lost. During a core
reset alone the memory side finishes any command or write burst that it has
presented and takes and discards the returns of earlier reads. During a
memory-side reset alone W, R and B keep working for the requests already
accepted. The B of a committed write waits for the link, however, when its own
state update or an older one needs a metadata fill.

7.3 After a reset
-----------------

``axi_arready`` and ``axi_awready`` stay low after either reset until the link
runs again. They rise within 64 clk_core cycles of the later release, or,
after a core reset, of the later of that release and the end of the drain
(the controller's last return of a read issued before the memory side saw
the core's request fall, or its last beat taken of a write burst presented
by then). A request accepted in the first cycle that they are high is served
normally. After a core reset the metadata cache is empty, and
the first read of each line misses. After a memory-side reset alone the cache
keeps its contents.
