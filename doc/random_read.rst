.. ----------------------------------------------------------------------------
.. random_read.rst : cost of read prefetches to scattered reads
.. ----------------------------------------------------------------------------

===============================
Karst-SCR random read report
===============================

Every demand miss and every slot-0 lookup requests the lines L+1 to L+3
(Karst-SCR specification, section 8.5). A sequential stream uses those lines,
but reads of tiles at random addresses seldom do. This report measures what
the prefetches cost such reads, in read rate and in metadata fills.

1. Run
======

The bench's ``random_read`` run reads 3,000 sparse tiles, one in each of
3,000 random metadata lines. No two of those lines lie in the same or in
neighbouring blocks of the state table, so the prefetches of one line never
reach the block of another and no prefetched line is ever read. Each tile
holds 1 to 28 values. The reads are issued with 16 IDs and AR is kept full.
RREADY is always high and the controller model answers every read after 75
ns, the round trip of the specification (section 6.3). Every R beat is
checked against the reference model, as in the other runs. The run then
reads a sequential stream of 16 lines (512 sparse tiles) in the same way, for
contrast.

The figures are measured as the following table gives. The bench may not look
inside the design, so the time a fill holds its miss register is taken at
the memory-side port. A miss register is held a few cycles longer at both
ends (allocation before the command crosses, installation after the return),
by about the same amount for a demand fill and a prefetch.

==========================  ================================================
Figure                      Measurement
==========================  ================================================
read rate                   R bytes from beat 128 to the 64th beat before
                            the end, over the core cycles between them
fills per tile              read commands to a state table block, over the
                            tiles read
read beats per tile         beats of every read command (tile reads and
                            fills), over the tiles read
prefetch share              time from command to return of the prefetch
                            fills, over that of all fills
==========================  ================================================

The fills of one block are taken to serve its lines in ascending order, from
the lowest line that a read asked for, or else from the block's first line.
A fill is a demand fill when a read of its line was accepted before the
fill's command, and every other fill is a prefetch. In the random part the
run also requires exactly one demand fill for each line read.

The figures of section 2 come from commit 9e41350, from the run's entry of
``make sim`` (the simulator in four states, ``+test=random_read`` at a
period of 0.714 ns), and the bench check of the sign-off command gave the
same figures in Verilator. Seeds 2 and 3 moved the fills per tile by at most 0.002.

2. Release 1.1 results
======================

The release 1.1 RTL gives the figures of the following table.

===========================  ==============  =================
Figure                       random tiles    sequential stream
===========================  ==============  =================
read rate, B per core cycle  3.95            48.06
fills per tile               1.502           0.037
read beats per tile          2.502           1.037
prefetch share of fill time  33.4%           94.7%
===========================  ==============  =================

In the random part 4,507 fills were issued for 3,000 lines, and 1,507 of them
were prefetches that no read used. On average 3.30 demand fills and 1.66
prefetches were outstanding at the port. The sequential stream took 19 fills
for its 16 lines, and all but the first were prefetches that the stream used.

The count of prefetches follows from the miss registers. The read queue
holds four reads, and at random addresses each of them waits for its own
fill, so four of the eight miss registers hold demand fills. Prefetches never
take the last two free registers, which leaves them two. Each register turns
over once per fill round trip, in which four tiles pass, so the two
prefetches add half a fill to each tile's one. The same round trip bounds the
rate. Four tiles of 128 B every 129.6 core cycles (92.5 ns, the controller's
75 ns and the block's own stages) give 3.95 B a cycle.

The prefetches therefore cost random reads metadata fills. At 1.502 fills per
tile they reach the bar of 1.5, above which they are taken to cost fills, and
they hold a third of the fill time. They take half of the fill traffic on the
command and read channels, but those channels stay lightly loaded (2.5 read
beats in 23.1 ns, 14% of the read channel). The rate is not held back by the
prefetches as far as release 1.1 shows, because a demand miss still finds
two free miss registers. That can be confirmed only by a run without
prefetches (section 3).

3. Read-ahead clear
===================

Release 1.2 adds the PREFETCH register (Karst-SCR interface, section 4).
After the two parts of section 2 the run invalidates the cache, clears
read-ahead (PREFETCH written with 2, so write-ahead stays set) and reads
3,000 further scattered tiles and a further sequential stream of 16 lines in
the same way. Both parts must take exactly one fill for each line read and no
prefetch, and the run fails otherwise. The figures of section 2 are those of
the same run at reset values, unchanged in release 1.2.

The following table gives both settings, from commit c4231da with the
run of section 1 and ``+watchdog_us=400``, which the run's entry in
design.json adds. The bench check of the sign-off command gave the same
figures in Verilator.

===========================  ===========  ===========  ===========  ===========
Figure                       random,      random,      sequential,  sequential,
                             set          clear        set          clear
===========================  ===========  ===========  ===========  ===========
read rate, B per core cycle  3.95         3.95         48.06        22.71
fills per tile               1.502        1.000        0.037        0.031
read beats per tile          2.502        2.000        1.037        1.031
prefetch share of fill time  33.4%        0%           94.7%        0%
===========================  ===========  ===========  ===========  ===========

With read-ahead clear the random tiles took 3,000 fills for 3,000 lines. A
third of the fills and a fifth of the read beats are saved, the prefetches
no longer hold any miss register, and the rate stays at 3.95 B a cycle. This
confirms that the rate of random reads is bound by the read queue and the
fill round trip, and that the prefetches cost them only fills. A sequential
stream with read-ahead clear waits for a demand fill at every line and falls
to 22.71 B a cycle, so read-ahead must stay set for sequential traffic.
