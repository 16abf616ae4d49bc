=========================
Karst-SCR design review
=========================

The architecture plan was reviewed before any design work by readers who had
only the requirements and the plan. They worked concrete cases through it and
reported each fault with its failing case (DR-1 to DR-16). A later reading of
the plan gave the second set (R2-1 to R2-6). DR-17 came from the first
workload runs, which measured a figure of the plan. The following table gives
each case with its severity, its fix or the reason for none, and the test or
run that covers it. Test names are those of the testbench runs.

======  ==============================================  ========  ==========================================  ==============================
Case    Failing case                                    Severity  Fix or reason for none                      Covered by
======  ==============================================  ========  ==========================================  ==============================
DR-1    A read held by a pending write of its tile was  high      A read takes its state when its command is  message model, ``ordering``
        issued with the state of its lookup, so it                queued, and a held read takes the state
        fetched the new bytes and decoded them with               after the commit.
        the old state.
DR-2    A younger write of a tile overtook an older     high      The tracker entry is taken at AW, reads     message model, ``ordering``
        read that was still waiting for a fill, so the            take their state at dispatch and wait for
        read decoded new bytes with the old state, or             entries, and write-backs never wait for
        the two waited on each other.                             reads.
DR-3    B of a zero-tile write left before B of an      high      B leaves in AW order for all IDs.           ``ordering``, B-order
        older dense write of the same ID that waited                                                          assertion in every run
        for the write-data FIFO.
DR-4    A sequential sparse stream waited for a fill    high      Next-line prefetch, later moved to slot 0   ``workload``
        at every 4-KB line and fell to 29 to 50 B a               (R2-3), and a stated controller round
        cycle.                                                    trip.
DR-5    With updates first, a zero-tile hit waited      medium    Separate read and write slots, a merge      pipeline model, ``latency``,
        behind an update and a fill. With lookups                 register with bypass, one merge operation   ``ordering``
        first, reads every other cycle left no two                let ahead of a lookup, valid and dirty
        free cycles for an update, so AW stalled.                 bits in flip-flops.
DR-6    A memory-side reset cleared from the FIFOs a    high      Commit and B only once the controller has   ``reset_mc``
        write already answered OKAY, and a dirty                  taken command and last beat, a victim
        victim.                                                   register kept until its eviction commits,
                                                                  SLVERR for uncommitted writes.
DR-7    After a core reset alone, returns of old reads  high      The memory side finishes started bursts,    ``reset_core``
        were taken as data of new reads, and a                    discards old returns and drains, and AR
        half-sent dense write lost its second beat.               and AW wait for the link.
DR-8    Valid and dirty bits in the tag macro start as  high      Valid and dirty bits in flip-flops,         ``reset_core``, ``reset_both``
        ones in gate simulation, so reads hit on                  cleared by reset.                           from a random start,
        undefined tags and the first eviction                                                                 four-state simulation
        overwrote 32 states.
DR-9    With RREADY low the read FIFO filled, fills     medium    Data reads only against reserved FIFO       ``backpressure``
        for writes that missed could not return, and B            space, fills steered into their own 8-line
        stopped.                                                  buffer.
DR-10   A reset asserted between edges left ready       high      Each handshake output is gated after its    handshake assertion in the
        outputs high until the next edge, so a                    pin register by the asynchronously          three reset runs, resets off
        handshake completed whose request was lost.               asserted reset.                             the edge
DR-11   A zero-tile hit waited a whole controller       medium    R ordered per ID, with a zero lane at       ``latency``
        round trip behind a dense read of another ID.             burst boundaries.
DR-12   One row of 16 register files (166 um) and the   high      Two rows of eight in the north centre and   floorplan run, floorplan check
        46-um metadata group filled the 212-um core               east, metadata macros at the west edge
        width with no halo.                                       with a 13-um channel.
DR-13   With derates, scan setup and wire across the    medium    Metadata macros clocked 50 ps early,        routing run, sign-off timing
        macros, the compare stage needed 703 to 726 ps            listed in the skew schedule.                at SS
        of 714.
DR-14   The farthest sinks lie 353 um from the corner   medium    SLVT clock buffers, M5 clock-wire RC and a  clock tree run, routing run,
        pin, and a stock RVT tree came to about 440 ps            trunk of about 100 ps.                      clock check
        against 380.
DR-15   About 1,600 macro inputs needed about 58 ps of  medium    Write masks tied off, the early metadata    routing run, hold-buffer check
        padding each, 4 to 5% of cell area before any             clock, delay cells on macro inputs.
        flip-flop hold.
DR-16   The read-channel load was given as one beat     low       Corrected.                                  ``workload``
        every 1.75 cycles, where 64 B a cycle (four
        engines) needs one every 2, 87.5%.
R2-1    A read held by write W1 took W1's state at its  high      A held read takes its state only when no    message model, ``ordering``
        commit but fetched the bytes of a second write            entry with data for its tile remains. AW
        W2 of the tile, which does not wait for reads.            pauses after 16 commits while it waits.
R2-2    A master that holds W until it has R for an     high      An entry blocks reads only once its W data  ``ordering``
        earlier read of the same tile deadlocked,                 is in the block.
        because the entry blocked that read from AW
        on.
R2-3    At four engines the prefetch in the middle of   medium    Prefetch of lines L+1 to L+3 on slot 0 and  ``flush`` with an 80-ns
        a line led by 23 ns, while a fill needs about             on every miss, with two miss registers      controller, ``workload``
        91 ns, so the stream still waited.                        kept for demand.
R2-4    A write cut off by a memory-side reset may      high      Such a write sets state 3 and gets SLVERR,  ``reset_mc``
        already be in memory while its tile keeps the             and reads of the tile get SLVERR until it
        old state, so reads decode new bytes with it.             is rewritten.
R2-5    After its reset the memory side cannot tell     high      None in the block. The controller shares    ``reset_mc``
        returns of earlier commands from those of new             rst_mc_n and discards pending returns and
        ones.                                                     partial bursts, a stated requirement that
                                                                  the testbench models.
R2-6    A reset of one domain cleared its FIFO          high      Pointers are cleared only by the link       ``reset_both`` in each cycle
        pointers while the other domain still read                handshake, after the other side has         of a crossing, ``reset_core``,
        them, which then took stale entries.                      stopped reading them.                       ``reset_mc``
DR-17   The plan's claim that 64 read-FIFO beats in     low       The 91 ns is the whole credit loop at four  ``workload``, 64.00 B a cycle
        flight cover a controller round trip of up to             engines, of which the block's own stages    at 75 ns and four engines,
        91 ns gave the controller the time of the                 take about 13 ns, so the controller may     63.66 at 80 ns
        block's own stages.                                       take about 78 ns. Karst-SCR specification,
                                                                  section 6.3, states 75 ns for full rate.
======  ==============================================  ========  ==========================================  ==============================

Release 1.1 write path
======================

The design of the faster write path (Karst-SCR specification, sections 3.4,
6.1, 8.5 and 8.7) was read against the release 1.0 RTL that it changes,
hunting failures at limits, errors and mode changes. The reading ran beside
the first RTL commits of the change, and its fixes went into the RTL before
the layout was rebuilt. It gave the cases W-1 to W-10 of the following table.
The directed scenarios named in parentheses run inside the named bench run.

======  ==============================================  ========  ==========================================  ==============================
Case    Failing case                                    Severity  Fix or reason for none                      Covered by
======  ==============================================  ========  ==========================================  ==============================
W-1     A write hint of a write younger than a          high      The send pointer stops at every             ``errors`` (config_order)
        STATE_BASE write fetched its line at the old              configuration write, and no hint is taken
        base, and an update could pass the STATE_BASE             while a configuration write is between AW
        write, so the new table took a line of stale              and completion.
        states.
W-2     A write cut off by a memory-side reset was      high      Every settled write is sent, a lost one     ``reset_mc`` (lost_writes),
        neither committed nor in error, so a send rule            with state 3, and answered SLVERR.          message model
        of committed writes alone stopped at it and
        every later B stopped.
W-3     With the compressors as the limit, a tile       medium    The entry is armed in the cycle after the   ``ordering`` (armed_reads), 1
        waited for its engine after its last W beat,              burst's last beat is in the W buffer, with  of 18 probe reads reaches the
        and a read accepted then returned the old                 the data errors of the beats still there.   race; assertion
        version, against the interface's promise.                                                             held_before_pair; message
                                                                                                              model
W-4     A probe of a line held in the victim register   medium    Probes skip the victim line, as the         ``backpressure``
        took a miss register whose fill waited for the            specification stated for prefetches.        (victim_hint), assertion
        eviction, and held every later fill behind it.                                                        a_probe_skips_victim
W-5     With updates sent ahead of the head, a done     medium    A four-entry list of updates in flight      ``errors`` (error_retire),
        that freed the tracker entry of the head would            names the entry of each done. Done pulses   assertions update_expected and
        free the wrong entry.                                     are at least two cycles apart, so a write   a_done_apart
                                                                  in error at the head frees its entry in a
                                                                  free cycle.
W-6     During a memory-side reset the B of a           low       None in the block. The interface states     ``reset_mc`` (reset_fill),
        committed write waits when an older update                it.                                         message model
        needs a fill, as in release 1.0.
W-7     W beats are taken before their AW, one in       low       None. The interface states that up to two   ``smoke`` (early_data)
        release 1.0 and two with the W buffer, against            beats may be taken before their AW.
        the interface's text.
W-8     The interface gave no outcome for an AR and an  low       The interface gives it: old or new          ``ordering`` (same_edge)
        AW of one tile on the same edge.                          version.
W-9     Write hints were lost when a slot-1 hint        low       The slot-0 request is kept across hints of  ``write_rate`` (mixed_stream),
        replaced a slot-0 hint, when a read prefetch              one line, a cut sequence starts again, and  43.23 B a cycle beside a read
        cut a hint sequence, and when four probes did             the probe count has three bits.             stream; fails on the planted
        not fit the count.                                                                                    slot-1 hint and on three
                                                                                                              probes from slot 0, not on a
                                                                                                              cut sequence left stopped
W-10    The AW kind decode after the pin register       low       None needed if timing is met.               sign-off timing of the layout
        lengthens the path into the AW hold-off
        register.
======  ==============================================  ========  ==========================================  ==============================

The mixed_stream scenario of W-9 checks each line of the write stream twice.
Its fill must have returned before the line's first write reaches memory, and
from the fifth line on it must be sent before the first AW of the line two
back, which only a hint with its slot-0 request and all four probes gives.
Lines 0 and 2 are exempt from the first check and lines 0 to 3 from the
second, because at the start the read stream holds the miss registers.

Cut hint sequences occur in nine of the twelve runs, but one that is not
started again fails none of them. In a dense stream the next AW, two cycles
later, loads a hint that probes the same lines again, and elsewhere a lost
hint costs only time, which no run measures.


Release 1.2 prefetch control
============================

The PREFETCH register (Karst-SCR interface, section 4, and Karst-SCR
specification, section 8.5) was read against the release 1.1 RTL before it
was written, hunting failures at limits, errors and mode changes. The random
read report (Karst-SCR random read report, section 2) is the reason for the
change. The reading gave the cases P-1 to P-9 of the following table. The
directed scenarios named in parentheses run inside the named bench run.

======  ==============================================  ========  ==========================================  ==============================
Case    Failing case                                    Severity  Fix or reason for none                      Covered by
======  ==============================================  ========  ==========================================  ==============================
P-1     A PREFETCH write while a probe sequence runs:   medium    Both bits are read only when a sequence     ``prefetch`` (change)
        a bit read in every cycle would stop the                  starts, in the prefetch trigger and in the
        sequence with probes left and a stale count,              hint's probe count, so a running sequence
        which the next hint would use.                            ends as it began.
P-2     Write-ahead cleared while a slot-0 hint waits   low       The count is loaded when the hint starts,   ``prefetch`` (change)
        or is cut by a read prefetch: the restarted               so a restarted hint follows the bit of its
        hint would still probe four lines.                        start. The interface states it.
P-3     A PREFETCH write behind held reads and 16       medium    PREFETCH follows the write order of the     ``prefetch`` (order)
        pending write-backs: taking effect at AW would            other registers: it takes effect after
        change the prefetches of older writes' hints.             every older write has committed, and its
                                                                  B is sent then.
P-4     A PREFETCH write during a flush or              low       The sequencer takes one configuration       ``prefetch`` (order)
        invalidate: a second write decoded during the             write at a time, so the PREFETCH write
        drain would change the bits while fills are               waits until the flush or invalidate is
        being retried.                                            complete. No prefetch starts in the drain.
P-5     Read-ahead cleared with all eight miss          low       None needed. Prefetches already issued      ``prefetch`` (change),
        registers busy, most of them prefetches: the              complete and install their lines, and       ``random_read``
        demand misses still wait for them.                        demand misses then take every register.
P-6     Read-ahead set again after a pause: the last    low       None. A missed prefetch costs only time,    ``prefetch`` (change)
        prefetch base is stale, so a lookup of that               and the base is replaced by the next
        line does not start a sequence.                           sequence.
P-7     An illegal burst to offset 0x100 would change   medium    The intake answers an illegal burst         ``prefetch`` (illegal)
        the bits, now that the offset is defined.                 SLVERR before the offset is decoded, so
                                                                  the register keeps its value. Offsets
                                                                  other than 0x000, 0x080 and 0x100 still
                                                                  answer SLVERR.
P-8     Resets: a PREFETCH write in progress at a       medium    A core reset sets both bits and drops the   ``prefetch`` (reset),
        memory-side reset, and the bits after a core              write. A memory-side reset keeps them, and  ``reset_mc``
        reset.                                                    the write completes after the link runs.
P-9     The two bits are added in metal to spare        low       Both are left out of the scan chains and    scan shift check, gate-level
        flip-flops that no chain holds, so a scan test            set by a core reset. The interface states   simulation
        leaves them undefined and cannot test them.               that both resets must follow a scan test.
======  ==============================================  ========  ==========================================  ==============================
