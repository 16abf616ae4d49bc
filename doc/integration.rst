.. ----------------------------------------------------------------------------
.. integration.rst : hand-off of the block to the chip
.. ----------------------------------------------------------------------------

=====================
Karst-SCR integration
=====================

1. Design
=========

Karst-SCR is the sparse-tile decompression responder of one HBM3 channel. It
answers AXI4 reads from the network on chip with plain 128-B BF16 tiles and
stores AXI4 writes in compressed form. The chip carries 96 copies, one for
each channel. Each copy abuts a NoC router on its south edge and faces the
HBM controller of its channel on its north edge.

The block is one flat level, ``karst_scr``, implemented in ASAP7 with 19 SRAM
macros and no hardened partition. It runs at 1.4 GHz on clk_core at SS (0.63
V, 100 C) and at 800 MHz on the controller's asynchronous clk_mc, and it has
full scan. The chip receives a hard block of 237.762 x 160.11 um with its
supply pins on M9, timing models at SS and FF, the constraints of both modes
and the skew schedule (section 9).

Every figure in this document names the run that gave it. The runs are listed
in the following table. Run 10 is release 1.1 (commit 6463955, tag
``release-1.1``), the layout that the chip is to take. Its run with the
release bars ended SIGNOFF PASS on a latency figure that left out the
zero-tile hits behind older reads; with them the latency requirement is
missed (Karst-SCR interface, section 3.5), and the block is not signed off
while that miss stands. The flow builds its layout deterministically from the
committed sources, and run 10 rebuilt run 09's layout with the same DEF and
views, so the figures of run 09 are those of the release 1.1 layout. Its
sign-off figures equal those of run 09's sign-off. Runs 06 to 08 are the
runs of release 1.0, and their figures appear only where this document
compares release 1.1 with release 1.0.

=====  ============  ==================================================
Run    Commit        Source of its figures
=====  ============  ==================================================
06     0f8cdad       whole sign-off in both modes (SIGNOFF PASS), the
                     project's own checks
07     fd8eccc       one make signoff call from a fresh clone: layout,
                     own checks, views and the whole sign-off in both
                     modes (SIGNOFF PASS, 31 checks passed)
08     8e3aeb2       release 1.0: one make signoff call with the
                     release bars from a clean checkout, which rebuilt
                     run 07's layout unchanged (SIGNOFF PASS, 31 checks
                     passed, nothing pending)
09     a6d3c01       release 1.1 candidate: one make signoff call
                     with the release bars from a clean checkout at
                     e61cc0b built the layout from synthesis to GDS
                     on the frozen outline, ran the own checks and
                     built the views; the whole sign-off in both
                     modes ran at a6d3c01 with --record
                     (SIGNOFF PASS, 30 checks passed)
10     6463955       release 1.1: one make signoff call with the
                     release bars from a clean checkout, which rebuilt
                     run 09's layout unchanged (SIGNOFF PASS, 31 checks
                     passed, nothing pending)
11     see record    release 1.2 change in metal on the rebuilt
                     release 1.1 layout: flow figures, own checks and
                     the sign-off checks that its record names; the
                     whole sign-off of the change is open
=====  ============  ==================================================

A few figures of run 09 come from its path report, outside the flow's
reports and the sign-off summary. The text says so where they appear.

Release 1.1 differs from release 1.0 in five ways that concern the chip. The
write path sustains sparse writes at the compressors' rate (section 8.3).
The layout carries groups of spare cells for fixes in metal alone (section
10). ``scan_en`` has a buffer tree of its own and is timed in the shift mode
(section 7.3). The skew schedule lists each offset at SS and at FF (section
3.3). The pins were placed anew, so the chip must route to the abstract of
release 1.1 (section 2.2).

2. Outline and pins
===================

2.1 Outline
-----------

The die is 237.762 x 160.11 um (38,068 um2), with its origin at the lower left
corner. The core is 233.442 x 155.79 um, with a margin of 2.16 um on each
side. The outline was frozen at the RTL freeze (Karst-SCR specification,
section 11.1). Signals route on M2 to M7 inside the block, and M8 and M9
carry its power grid (section 5).

2.2 Pins
--------

The 2,326 signal pins lie on the south, north and west edges, and the east
edge has none. The following table gives each group with its span along the
edge, measured on pin centres from the die origin in the layout of run 09.

=====  ======================================  =====  ======================  =====
Edge   Group                                   Pins   Span (um)               Layer
=====  ======================================  =====  ======================  =====
south  clk_core, rst_core_n                    2      x 6.060 to 6.156        M5
south  AXI AW, W and AR                        693    x 6.252 to 118.860      M5
south  AXI R and B                             537    x 118.956 to 235.596    M5
north  command and write data                  556    x 59.532 to 112.812     M5
north  clk_mc, rst_mc_n, memory-side scan      6      x 112.908 to 124.812    M5
north  read data                               515    x 124.908 to 235.308    M5
west   scan_en, core-domain scan               17     y 2.220 to 15.660       M4
=====  ======================================  =====  ======================  =====

Each pin is a 0.024 x 0.084 um rectangle that reaches 0.084 um into the die
from its edge. Neighbouring pins are at least 0.096 um apart, which is every
second track of M5 (0.048 um) on the north and south edges and of M4 on the
west edge. Most of each group is at that pitch, with gaps of one to three
empty pin positions in places. The pin placer sets the positions within
these regions at every floorplan, so the chip takes them from the abstract
of the final layout.

The pin positions changed from release 1.0. The floorplan of release 1.1
placed the pins anew from its netlist, on the same edges and in the same
regions, and the spans of the groups stay those of release 1.0 but for the
memory-side clock and scan group, which now starts 0.096 um further west.
Within the groups, 2,044 of the 2,326 pins moved, by 5.9 um at the median
and by up to 55.7 um, compared with the abstract of release 1.0 (run 08).
The chip must therefore route to the abstract of release 1.1 (section 9).
The flow has no pin file that would keep the positions of a release.

3. Clocks
=========

3.1 Clocks and entry points
---------------------------

The clocks of the block are listed in the following table. Both trees are
built inside the block from its clock pins.

==============  ========  ===============================  ========  ===========================
Clock           Pin       Entry point                      Period    Source
==============  ========  ===============================  ========  ===========================
clk_core        clk_core  south edge, x 6.060 um           714 ps    chip clock
clk_mc          clk_mc    north edge, x 118.956 um         1,250 ps  HBM controller's clock,
                                                                     asynchronous to clk_core
clk_shift_core  clk_core  as clk_core                      10 ns     test controller, shift mode
clk_shift_mc    clk_mc    as clk_mc                        10 ns     test controller, shift mode
==============  ========  ===============================  ========  ===========================

The functional clocks carry 20 ps (clk_core) and 35 ps (clk_mc) of setup
uncertainty and 8 ps of hold uncertainty, and a derate of 5% applies early
and late. Each clock pin is assumed to be driven by a BUFx4_ASAP7_75t_R.
Every path between the two clocks is bounded inside the block to one core
period (714 ps) and has no hold relation, so the chip needs no phase or
frequency relation between clk_core and clk_mc.

3.2 Insertion delay
-------------------

The port budgets of both interfaces count from the mean clock arrival at the
block's registers (section 8). The chip therefore balances the clock of each
neighbour's registers against that mean arrival, not against the latest sink.
The following table gives the arrivals of run 09, taken midway between the
early and the late arrival with the flow's extraction, as the figure check
measures them at SS and at FF. The check judges the insertion delay and the
unscheduled skew at SS, and at FF it judges the offsets of the skew schedule
alone (section 3.3).

=============================  ===============  ===============  ===============  ===============
Figure (ps)                    clk_core, SS     clk_core, FF     clk_mc, SS       clk_mc, FF
=============================  ===============  ===============  ===============  ===============
mean arrival at the registers  286.2            193.6            108.4            69.7
register arrivals              272.2 to 298.6   177.5 to 210.0   99.7 to 118.5    64.2 to 77.0
latest sink, macros included   311.0            222.7            147.3            101.7
unscheduled skew               38.8             45.3             47.5             37.4
sinks (of them macro pins)     28,731 (19)      28,731 (19)      2,103 (16)       2,103 (16)
=============================  ===============  ===============  ===============  ===============

The limits are 380 ps of insertion delay and 60 ps of unscheduled skew for
each clock at SS, and run 09 meets both with 69.0 ps and 12.5 ps to spare.
The release 1.0 layout (run 07) measured 313.2 ps and 38.7 ps on clk_core
and 159.4 ps and 44.2 ps on clk_mc at SS, with the mean arrivals at 290.5 ps
and 126.0 ps. The clock check of run 09's sign-off, which holds the
registers at the ports near the mean arrival, gives a port skew of
11.7 ps on clk_core and 10.1 ps on clk_mc at SS, against limits of 35.7 ps
and 62.5 ps.

3.3 Skew schedule
-----------------

The three metadata macros are clocked early for the compare stage
(Karst-SCR specification, sections 5.3 and 12.3), and every other sink is
scheduled at zero. An offset counts from the mean arrival at the registers
of the same clock, at the same corner. The schedule lists each offset at SS
and at FF. The SS offset is the target that the tree is built to. The FF
offset is what the same tree gives at FF: every delay of the tree shrinks
at FF, the registers' mean arrival to 0.676 of its SS value and the macros'
arrival to 0.70 to 0.71, so the macros are clocked only about half as early.
One buffered tree cannot keep -50 ps at both corners (specification,
section 12.3). The figure check measures the offsets at both corners and
accepts each within 10 ps of its listed value and at most 100 ps from the
mean. The following table gives the offsets of run 09, measured as in
section 3.2.

============================  ======  ======  =============  =============
Clock pin                     Listed  Listed  Run 09, SS     Run 09, FF
                              SS      FF
============================  ======  ======  =============  =============
``u_meta.u_data_lo.u_macro``  -50 ps  -25 ps  -45.2 ps       -23.7 ps
``u_meta.u_data_hi.u_macro``  -50 ps  -25 ps  -44.7 ps       -23.2 ps
``u_meta.u_tag.u_macro``      -50 ps  -20 ps  -40.4 ps       -19.0 ps
============================  ======  ======  =============  =============

The macros' clock pins arrive at 241.0, 241.5 and 245.8 ps at SS and at
169.9, 170.4 and 174.6 ps at FF in run 09. Release 1.0 listed -30 ps at FF
for the tag macro, and its layout (run 07) measured -46.9, -46.9 and
-51.9 ps at SS and -24.6, -24.6 and -29.6 ps at FF.

The constraints state no clock latency for these pins. Every mode is timed
with the clock trees propagated, in the flow and at sign-off, so setup at SS
and hold at FF see each corner's offset as the tree gives it. The compare
stage's setup is timed at SS with the SS offset, and its hold relief at the
macro inputs at FF is the FF offset, 19.0 to 23.7 ps in run 09. The skew
schedule handed off gives both corners (section 9).

4. Resets
=========

4.1 Reset ports
---------------

Both resets are active low. Each is asserted asynchronously at any time and
released through a two-flop synchronizer in its own domain. The following
table gives the minimum lengths, which the Karst-SCR specification, section
9.8, derives.

==========  =========================  ========  ==============  ==========
Reset       Entry point                Domain    Clock cycles    Length
==========  =========================  ========  ==============  ==========
rst_core_n  south edge, x 6.156 um     clk_core  4 of clk_core   2,856 ps
rst_mc_n    north edge, x 115.596 um   clk_mc    4 of clk_mc     5,000 ps
==========  =========================  ========  ==============  ==========

Both clocks must run during a reset of either domain. The path from each
reset pin is bounded to one core period and has no hold requirement, so a
reset may be released at any time relative to the clocks. From the assertion
of a reset, every ready and valid output of its domain is low, even between
clock edges.

4.2 Order
---------

The two resets are independent and may overlap in any way. When both are
asserted, the outcome is that of a core reset, and the link between the
domains comes up once both are released, in whichever order. After the later
release, ``axi_arready`` and ``axi_awready`` stay low until the link runs.
After a memory-side reset alone they rise within 64 clk_core cycles. After a
core reset the memory side must first drain, and the 64 cycles count from
the later of the release and the end of the drain, the controller's last
return of an outstanding read or its last beat taken of a presented write
burst (Karst-SCR specification, section 9.9).

A core reset drops every outstanding AXI request without a response. The NoC
side must therefore be reset with the block or discard those requests. The
reset also loses the dirty metadata lines, so software must flush before a
core reset (Karst-SCR interface, section 4).

4.3 Controller port reset
-------------------------

The HBM controller's port toward the block must be reset by ``rst_mc_n``
itself. While it is asserted, the controller must discard its partial write
bursts and every pending read return, so that no return of a command issued
before the reset arrives after it. The block cannot tell such a return from
that of a new command (Karst-SCR design review, R2-5). The chip must
therefore drive the controller's port reset and ``rst_mc_n`` from one
signal. The block does not check this, and the testbench models it.

5. Power grid
=============

5.1 Mesh and supply pins
------------------------

The block's grid has M1 and M2 rails, M5 and M6 straps and an M8 and M9
mesh, and M7 carries no supply (Karst-SCR specification, section 11.5). The
following table gives the mesh as laid out in run 09. A pitch is that of one
net, and each VDD strap lies 2.6 um from its VSS neighbour, centre to centre.

=====  ==========  ======  ========  ================  ===================================
Layer  Direction   Width   Pitch     Straps            Centres (k from 0)
=====  ==========  ======  ========  ================  ===================================
M8     horizontal  1.6 um  6.25 um   24 VDD, 25 VSS    VSS y = 6.16 + 6.25k, VDD 2.6 um above
M9     vertical    1.6 um  25.0 um   10 VDD, 10 VSS    VSS x = 6.16 + 25k, VDD 2.6 um east
=====  ==========  ======  ========  ================  ===================================

The M9 straps run from y 2.151 to 157.959 um and are the block's supply pins,
VDD and VSS, in the layout. The abstract gives the M8 straps as supply pins
as well (section 9). The chip's mesh connects to the M9 straps from above.
The block's static drop is analysed from these straps, so the chip's grid
above them must hold the drop within its own share.

5.2 Static drop
---------------

Sign-off analyses the static drop at TT (0.7 V), with the power of the logic
from the activity of the workload run. The limit is 3% of the supply on each
rail, 21 mV, and it counts the drops of the block and of the chip together.
The following table gives the drop of run 09's sign-off and what remains
for the chip.

=====  =====================  =====================  ===============================
Rail   Drop, run 09           Share                  Left of 3% for the chip
=====  =====================  =====================  ===============================
VDD    11.0 mV                1.57%                  10.0 mV
VSS    11.4 mV                1.63%                  9.6 mV
=====  =====================  =====================  ===============================

Release 1.0 (run 07) dropped 11.0 mV on VDD and 11.4 mV on VSS.

Sign-off's own setting ``[power] corner`` moves the analysis to another
corner. The side configurations of the SS and the FF corner run the power and
drop checks there, on the release 1.1 layout rebuilt by commit fc3d44c (DEF
checksum 2346694304), with the 3% limit of each corner's supply. The
following table gives their figures beside those of TT.

======  =======  ================  ================  ==========  ==========================
Corner  Supply   Drop on VDD       Drop on VSS       Power       Run
======  =======  ================  ================  ==========  ==========================
TT      0.70 V   11.0 mV, 1.57%    11.4 mV, 1.63%    178.5 mW    run 09, whole sign-off
SS      0.63 V   12.2 mV, 1.94%    12.6 mV, 2.01%    171.9 mW    ``--only power,ir``, SS
FF      0.77 V   12.6 mV, 1.64%    12.0 mV, 1.55%    190.8 mW    ``--only power,ir``, FF
======  =======  ================  ================  ==========  ==========================

The drop is largest as a share at SS, where the supply is lowest, and leaves
the chip 6.3 mV of VSS's 18.9 mV. At SS the worst VDD drop is at a read
register file of the memory-side port and the worst VSS drop at a write
register file. At FF both lie at macro clock buffers. On the layouts of the
release 1.2 change (runs 11 and 12) the side runs gave the same drops, 12.2 mV (1.94%) on
VDD and 12.6 mV (2.01%) on VSS at 171.8 mW at SS, and 12.6 mV (1.64%) and
12.0 mV (1.55%) at 190.8 mW at FF.

5.3 Power
---------

The block drew 178.5 mW at TT in the workload in run 09's sign-off, against
177.0 mW in release 1.0 (run 07). At SS it drew 171.9 mW and at FF 190.8 mW,
on the same workload (section 5.2), of which the macros' share is 136.2 mW
at both corners. The analysis adds the powers of the
following table to the macros' Liberty power, 27.2 mW in all.

=================  =====  ============  ==========
Macro              Count  Added power   Total
=================  =====  ============  ==========
fakeram_256x128    2      3.0 mW        6.0 mW
fakeram_256x64     1      2.0 mW        2.0 mW
fakeregfile_64x64  16     1.2 mW        19.2 mW
=================  =====  ============  ==========

6. Timing models
================

6.1 Models and corners
----------------------

The block is handed off with a Liberty model of the func mode at each of two
corners, as the following table shows. The shift mode has no model, and it
is handed off as constraints alone (section 9).

==================  ====================  ================================  ===========================
Model               Corner                Cells                             Macros
==================  ====================  ================================  ===========================
``karst_scr_ss``    SS, 0.63 V, 100 C     SS Liberty, RVT, LVT and SLVT     typical view, 10% derate
``karst_scr_ff``    FF, 0.77 V, 25 C      FF Liberty, RVT, LVT and SLVT     typical view, 10% derate
==================  ====================  ================================  ===========================

Both models are written from the final stage of the layout and its extraction,
with the clock trees propagated, each in a timing session of its own with only
its corner loaded, so that the FF model carries the FF clock-to-output delays
and the chip's hold checks see the fast block. The kit has one set of
extraction rules, so both corners use the same extraction. The models see the
functional constraints without their drivers and port delays. Their setup and
hold values include the block's derates and no clock uncertainty. Their delays
and clock tree paths carry no derate, so the chip applies its own derates and
uncertainty.

6.2 Timing of the layout
------------------------

The following table gives the worst slacks of run 09 in sign-off and in the
flow's own report. The worst path of each class is given in the run 09
record.

============================  ======================  ========================
Figure                        Run 09, sign-off        Run 09, flow
============================  ======================  ========================
setup, worst slack            +17.4 ps (SS)           +16.2 ps (SS)
hold, worst slack             +10.5 ps (FF)           +10.4 ps (FF)
router violations, antennas   0, no antenna rules     0, 0
============================  ======================  ========================

Release 1.0 (run 07) had +14.5 ps of setup and +12.6 ps of hold in sign-off.

6.3 Estimates
-------------

Every macro is timed with its one typical Liberty view, with 10% of derate
early and late at both corners. Every figure that rests on a macro is
therefore an estimate. These figures are the following:

- every internal path that starts or ends at a macro, which includes the
  compare stage and the ports of the FIFO macros,
- the setup arc of ``mc_wdata_ready``, which reaches the read enables of the
  write-data FIFO macros (found by a fan-out query on the release 1.0
  layout, run 07),
- the offsets of the skew schedule, which follow from the metadata macros'
  clock-to-output and setup times,
- the macro power of the drop analysis (section 5.3).

Every other port arc of the models starts or ends at a register and passes
no macro.

7. Scan
=======

7.1 Chains
----------

The block has 10 scan chains, eight in the core domain and two in the
memory-side domain, and every chain stays within one domain. The following
table gives the chains of run 09 from its stitch report.

===========  ======  =================  ================================  ===============
Domain       Chains  Flip-flops         Ports                             Edge
===========  ======  =================  ================================  ===============
core         8       3,588 or 3,589     ``scan_in_core[7:0]``,            west
                     each, 28,710 in    ``scan_out_core[7:0]``
                     all
memory side  2       1,042 or 1,043     ``scan_in_mc[1:0]``,              north
                     each, 2,085 in     ``scan_out_mc[1:0]``
                     all
===========  ======  =================  ================================  ===============

The chains are stitched by location after the first global placement, and
the reset synchronizers and the 196 spare flip-flops (section 10) stay
outside them. A full load takes 3,589 shift cycles, 35.89 us at the 10-ns
shift clock, against 3,496 cycles in release 1.0. The shift simulation of
run 09 moved data through every chain at its stitched length, and no spare
flip-flop is on a chain.

7.2 Shift clocks and tester budget
----------------------------------

In shift mode the test controller drives a 10-ns clock on both clock pins.
``scan_en`` is 1 while the chains shift and 0 for a capture cycle. The two
pins keep separate clocks (clk_shift_core and clk_shift_mc), with 35 ps of
setup and 8 ps of hold uncertainty, because their trees are not balanced
against each other. Each scan port is timed against the shift clock of its
domain, counted from the mean clock arrival at that domain's registers, with
the tester budget of the following table; ``scan_en`` is timed against both
(section 7.3). The shift mode is timed at SS for setup and at FF for hold.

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

In the functional mode the scan ports are only bounded to one core period,
with no hold requirement. The layout of run 09 is repaired for hold to the
tester budget, and run 09's sign-off times the shift mode with it at SS and
FF.

7.3 Scan enable
---------------

``scan_en`` drives the scan enables of the 30,795 scan flip-flops and the
test enables of the 152 clock gates, 30,947 pins in run 09. The functional
mode holds it at 0 by case analysis. The shift mode leaves it free. The
tester lowers it after a shift edge for a capture cycle and raises it after
the capture edge, with the shift clocks running, and each change is timed at
every one of these pins, setup at SS and hold at FF.

Its budget is that of the scan inputs, 0 to 3,000 ps after the shift edge
(section 7.2). The budget is set against each shift clock and counted from
that clock's mean register arrival, so that the core-domain pins are timed
against clk_shift_core and the memory-side ones against clk_shift_mc. The
tester must change ``scan_en`` no earlier than the later of the two mean
arrivals and no later than 3 ns after the earlier one. Its delay against one
clock also reaches the other domain's pins. Those pairings are bounded by
the shift period alone, with no hold relation, since the delay on the pins'
own clock times them.

The shift mode covers the shift cycles and the changes of ``scan_en`` around
a capture. The kit's scan flip-flops keep a check on their data inputs that
does not depend on ``scan_en``, so a capture at the 10-ns shift clock is
timed in the shift mode too, as it was in release 1.0. In run 09 the worst
setup of a path captured by a shift clock is +187.2 ps (``mc_wdata_ready`` into a register file's read address, under the 714-ps bound of a functional input) at
SS, from the path report of run 09. A capture at speed is timed in the
functional mode, where ``scan_en`` is 0 and the data paths through the scan
multiplexers are timed at 714 ps and 1,250 ps. The crossings and the functional ports keep their
bounds of one core period in both modes.

The layout gives ``scan_en`` a buffer tree of its own, built in the
placement stage ahead of the repairs, which leave its cells and nets as they
are. The pins are halved by place down to 1,024 groups of 30 or 31 pins,
each driven by a BUFx6f at its centre. A buffer drives each block of eight
groups above that, up to a trunk at the centre of all pins, and a root
buffer at the port reaches the trunk through two repeaters. The tree has
1,174 buffers in run 09, and every way from the pin passes eight of them.
The following table gives its figures in run 10 on the flow's extraction of
the final stage, as the figure check measures them, with the arrivals counted from the
``scan_en`` pin, early at the least and late at the most.

==========  ======================  ===========  =============  ===========
Corner      Arrival at the pins     Spread       Setup slack    Hold slack
==========  ======================  ===========  =============  ===========
SS          408.3 to 632.9 ps       224.6 ps     +5,986.2 ps    +337.1 ps
FF          224.3 to 392.7 ps       168.3 ps     +6,364.1 ps    +179.1 ps
==========  ======================  ===========  =============  ===========

The slacks are those of the tester budget in the shift mode. The worst
setup is that of the shift-period bound on every path from ``scan_en``,
which counts no capture latency. Run 09, made before that bound was set,
gave +6,041.6 ps and +6,417.3 ps. On sign-off's extraction,
run 09's slack check of the shift mode gives +187.2 ps of setup at SS and
+10.6 ps of hold at FF as the worst of the whole mode, on paths other than
those from ``scan_en``. The flow's repairs see hold at
these pins with the same budget, as at the scan ports, but the tree's nets
are kept from them, so a miss would stand in the repair's report rather
than be padded. With the tree's latency over a clock skew under 50 ps there
is none. The figure check holds each corner's slacks to 0, every pin to a
setup and a hold check, and the latest arrival to 1,000 ps.

In release 1.0 (run 08), the electrical repair had buffered ``scan_en`` as a
chain of up to 27 cells that reached the pins 64 ps to 2,441 ps after the
pin at SS. That layout misses the same budget's hold at FF by 15.7 ps.

8. Neighbours
=============

8.1 NoC router
--------------

The abutting NoC router drives the AXI4 slave on the south edge, on
clk_core. Every AXI input and output has 320 ps of external delay (maximum)
and 0 ps (minimum), counted from the mean clock arrival at the block's
registers, 286.2 ps after the clk_core pin at SS in run 09. The router's
registers must be clocked at that arrival. An AXI input must then be valid
at its pin within 320 ps of the edge and must not change before the edge.
For an AXI output, the router has 320 ps from the block's pin to the setup of
its own register. At 714 ps that leaves about 370 ps inside the block between
pin and register.

``axi_rready`` and ``axi_bready`` drive the load enables of their output
registers directly, within the same budget. ``axi_bresp[0]`` is always 0,
because B answers only OKAY and SLVERR.

8.2 HBM controller
------------------

The HBM controller of the channel drives the memory-side port on the north
edge, on clk_mc. Every memory-side input and output has 500 ps of external
delay (maximum) and 0 ps (minimum), counted from the mean clock arrival at
the block's registers, 108.4 ps after the clk_mc pin at SS in run 09. That
leaves about 715 ps inside the block at 1,250 ps.

``mc_cmd_ready`` and ``mc_wdata_ready`` drive the load enables of their
output registers directly, and ``mc_wdata_ready`` also reaches the write-data
FIFO macros. ``mc_rdata_last`` is not used, because the block counts the
beats of each read itself. The controller must execute commands in order,
write only the qwords of the mask, return read beats in command order, share
``rst_mc_n`` (section 4.3) and return a read's first beat within 75 ns for
the full sparse read rate (Karst-SCR interface, section 5.4).

8.3 Throughput
--------------

The three engines give 48 B of sparse read response per core cycle, 16 B
each, and the three compressors take sparse writes at the same rate. The
write path of release 1.1 keeps the compressors busy on a sequential stream.
The following table gives the sustained rates of sparse writes with AW and W
kept full and B ready, from the bench's write_rate and mixed_stream tests on
the release 1.1 RTL. The Karst-SCR specification, section 6.1, gives their
streams.

=====================================================  ================
Stream                                                 B per core cycle
=====================================================  ================
sequential writes, lines not cached                    47.92
sequential writes, lines cached                        48.00
writes to random tiles, lines not cached               2.96
sequential writes beside a sequential read stream      43.51
=====================================================  ================

Writes at random addresses need a fill of their own line for almost every
tile, and each waits for its fill since updates apply in order, so the
controller's round trip bounds them to a few bytes a cycle. Writes beside
reads share the metadata macro's slot and the command channel with the
reads, and read prefetches go ahead of write hints. The mixed run of the
bench sustained 45.24 B of writes per cycle beside 18.25 B of reads to the
same lines. Release 1.0 sustained 16.5 B of sequential writes per cycle,
and 31.5 B with the lines cached.

A write stream at the compressors' rate loads the controller as an
all-sparse read stream does, as the following table gives for three engines
(Karst-SCR specification, section 6.2). Each sparse tile writes one beat,
and each line of 32 tiles adds its fill on the read channel and, once it is
evicted, one beat of write-back.

===============================  ================  ================
Figure at 3 engines              Sparse reads      Sparse writes
===============================  ================  ================
tile data                        48 B a cycle      48 B a cycle
data beats per second            525 million       525 million
data channel load                65.6%             65.6%
data channel load with lines     about 68%         about 68%
command channel load             about 68%         about 70%
===============================  ================  ================

Reads and writes share the command channel, so a mixed stream is bounded by
one command per clk_mc cycle in all. The controller may lower
``mc_wdata_ready`` and ``mc_cmd_ready`` at any time (Karst-SCR interface,
section 5.4). A controller that takes fewer beats or commands than the table
gives lowers the write rate and changes nothing else.

8.4 Drivers, loads and margins
------------------------------

The budgets assume that every input is driven by a BUFx2_ASAP7_75t_R and
that every output drives 4.0 fF. The following table gives the slack that
run 09 leaves on each interface with sign-off's parasitics, from the path
report of run 09. The worst path of each interface is given in the run 09
record. The setup of ``mc_wdata_ready`` reaches the write-data FIFO macros,
so its figure is an estimate (section 6.3).

======================  ======  ========================  ========================
Interface               Budget  Setup at SS               Hold at FF
======================  ======  ========================  ========================
AXI inputs              320 ps  +17.4 ps                  +10.5 ps
AXI outputs             320 ps  +82.4 ps                  +54.5 ps
memory-side inputs      500 ps  +189.0 ps                 +14.2 ps
memory-side outputs     500 ps  +299.2 ps                 +55.5 ps
======================  ======  ========================  ========================

In release 1.0 (run 07) the AXI inputs kept +14.5 ps of setup and +16.2 ps
of hold with sign-off's parasitics.

9. Hand-off views
=================

``make views`` writes the views of the final layout stage into
``build/views/``, as the following table lists. The suffixes ``ss`` and ``ff``
name the corner.

==============================  ===================================================
File                            Content
==============================  ===================================================
``karst_scr.gds``               layout, merged with the kit's cells
``karst_scr.lef``               abstract, with the signal pins, the M8 and M9 straps
                                as supply pins, and M1 to M7 closed over the block
                                but for a window one track wide around each pin
``karst_scr_ss.lib``,           Liberty models of the func mode (section 6)
``karst_scr_ff.lib``
``karst_scr.v``                 final netlist, with the scan chains stitched
``karst_scr_ss.spef``,          extraction of the final stage, the same in both
``karst_scr_ff.spef``
``karst_scr_func_ss.sdc``,      stand-alone constraints of each mode and corner
``karst_scr_func_ff.sdc``,
``karst_scr_shift_ss.sdc``,
``karst_scr_shift_ff.sdc``
``karst_scr_skew.csv``          skew schedule of the layout, one row for each
                                clock pin and corner, with the offset listed at
                                that corner beside the one measured there, and
                                whether it is the tree's target (SS) or its
                                consequence (FF)
``karst_scr_spare_cells.csv``   spare cells with their group, cell, place and
                                state (section 10)
==============================  ===================================================

The views of the release 1.2 change are those of run 12, built from its
metal layout. Its abstract is byte-identical to release 1.1's, since no pin,
cell or layer above M7 moved, and the Liberty models are built anew. The
views of release 1.1 are those of run 09. They were built from the
layout of run 09, and its sign-off proves the committed abstract and models
equal to the ones that it builds. The views of release 1.0 are those of run
08 (commit 8e3aeb2). The abstract of release 1.0 does not fit release 1.1,
since the pins moved (section 2.2).

The kit's macros have no layout, so the 19 macro cells of the GDS are empty
and only placed by name. The chip must fill them with the layouts of its
memories of the same names and sizes.

The stand-alone constraints count each port delay from the ideal clock edge.
Each delay holds the clock arrival, at that corner, of the reference register
that sign-off takes for the mean, so the numbers differ from corner to
corner. ``make views-commit`` copies the abstract and the two models into
``views/``, and sign-off builds them again and holds the committed copies
equal to them. ``make check-views`` compares the models with the flat layout
at a sample of ports of every interface, within 1% or 2 ps, and ``make
check-views-bad`` must fail on a model with one hold arc moved by 5 ps.

10. Spare cells
===============

10.1 Where and what
-------------------

Release 1.0 has no spare cells. The layout of release 1.1 (run 09) carries
98 groups of 16 spare cells, 1,568 cells and 190.0 um2 in all, which is 1.00%
of the cell area after global placement (Karst-SCR specification, section
11.6) and 0.91% of the final cell area.

Each group holds two INVx2, two BUFx2, two NAND2x1, two NOR2x1, one each of
AO21x1, AOI21x1, OA21x2 and OAI21x1, one AO22x1 as the 2:1 multiplexer, two
SDFHx1 scan flip-flops and one TIELOx1, all RVT. The kit has no multiplexer
cell, so one of the inverters gives the inverted select. A group covers
about 3.1 x 1.6 um at the median in run 09. The cells of the engines, the
metadata cache and the ordering tracker hold 64% of the cell area after
global placement, and 71 of the 98 groups stand on them, so the groups stand
about one and a half times as densely over those units as elsewhere. Of the
123,722 other placed cells, half lie within 8.8 um of a group's centre, 95%
within 16.9 um and all within 31.1 um (Manhattan distance). The nearest
neighbour of a group is 14.0 um away at the median, by the same measure.

The cells are named ``spare_gNN_CELL_K``, such as ``spare_g07_nand2x1_1``,
the tie cell ``spare_gNN_tie`` and its net ``spare_gNN_tie_lo``. The groups
are numbered from the south-west corner, in bands 20 um tall from south to
north and from west to east in each band. ``make spare-list`` writes the
list of the spare cells from the final DEF, with each cell's group, cell,
lower left corner in um from the die origin, orientation and state, which is
free or used by a fix. The ECO stage's target writes it too, and ``make
views`` hands it off as ``karst_scr_spare_cells.csv`` (section 9). In run
09 all 1,568 cells are free.

10.2 State in the layout
------------------------

Every input of a group, the flip-flops' CLK, D, SI and SE included, is tied
low by the group's TIELOx1, and every output is left without a net. The
cells and tie nets are under dont_touch, so no repair touched them, and the
flip-flops are in no scan chain. ``make check-spares`` holds the final DEF,
netlist and stitch list to this. Each group must have the cells of the spare
settings, the list must equal the DEF, each free spare's inputs must be on
its group's tie cell with its outputs open, and no spare may be on a chain.
``make check-spares-bad`` plants a spare flop in core chain 0, a spare NAND
driving a functional net and a list that lacks one row, and passes only
when the check fails on each.

The spare cells change no function and no timing path, since their inputs
are constants and their outputs drive nothing. The equivalence check keeps
them in the netlist it proves, where they reach no compare point. Its paired
job leaves their 196 flip-flops unpaired in run 09, and the check accepts
that only when the unpaired registers are exactly the free spare
flip-flops. The scan shift simulation and the floorplan check count them
apart from the chains. The sign-off command's structure check passes on the
layout with no entry allowed for them, since open outputs have no net and
tied inputs have a driver.

They do take area and move the other cells, and so the clock trees and the
timing. The following table gives the figures of the layout of run 09 that
the spare cells bear on. Every figure stays within its bar, and the other
sections of this document give the same layout's clock, scan and timing
figures.

==========================================  ==================================
Figure                                      Run 09
==========================================  ==================================
cell area after global placement            18,910.4 um2
spare area, share of it                     190.0 um2, 1.00%
utilization at the floorplan                63.3%, 63.8% with the spare area
utilization after the ECO stage             77.3%
cell area after the ECO stage               20,872.3 um2, of it 0.91% spare
setup SS, hold FF (ECO stage)               +16.2 ps, +10.4 ps
hold buffers, share of cell area            5.84%
==========================================  ==================================

When the spare cells were added to the sources of release 1.0, a trial
build with them moved the ECO stage's worst setup at SS from +20.2 ps to
+19.8 ps and its worst hold at FF from +11.4 ps to +13.3 ps, against the
same sources without them, and every figure stayed within its bar.

10.3 Use in a metal-only fix
----------------------------

A fix that is to keep the base layers uses spare cells as follows.

1. Take the cells from the nearest group whose cells are free in the list.
2. In the final database, take each input that the fix needs off the
   group's tie net and put it on its net, and put the cell's output on the
   loads that it is to drive, each taken off its old driver. No cell is
   added, moved or resized; the tie cell keeps the inputs left over low.
3. A flip-flop takes its clock from a leaf net of its domain's tree near the
   group. With SE and SI left tied it loads D and stays out of the scan
   chains, so scan does not test it; putting it on a chain changes that
   chain's length and order.
4. Delete the wires of the changed nets and route them again, as the ECO
   stage does (``global_route -start_incremental``, ``-end_incremental`` and
   ``detailed_route``), with the fill left in place.
5. Name the cells taken in a list of the fix's own (release 1.2:
   ``build/metal_map/spares_used.txt``, which the mapping script writes),
   not in ``spare_used``, which the base layout reads. The spare list then
   marks them used, and the spare check holds only the free ones to their
   ties.
6. The sign-off command's ``frozen`` check with ``keep = ["base_layers"]``
   against the released database proves that only metal and vias changed.
   The fix changes the function, so the RTL takes the same change and the
   equivalence checks compare with it.

10.4 Release 1.2 change
-----------------------

Release 1.2 adds the PREFETCH register (Karst-SCR interface, section 4) and
the core reset of the write hint's slot-0 flag to the release 1.1 layout in
metal alone. The start is the release 1.1 layout as this checkout rebuilds
it from ``base/``, whose DEF must carry release 1.1's checksum, 2346694304.
The patch compares the netlist of the new RTL with the start's netlist cone
by cone. It adds the two registers, joins read-ahead into one pin of the
prefetch trigger and write-ahead into two pins of the hint's probe count,
gates the SLVERR flag of the configuration sequencer with the registers'
load enable, and gates the reset into one input of each product term of the
slot-0 flag's next state. The following table gives the spare cells that
carry it in run 12.

===========  =====  =================================================
Cell         Count  Use
===========  =====  =================================================
SDFHx1       2      the read-ahead and write-ahead registers
INVx2        3      the registers' own outputs, one offset bit
NAND2x1      2      offset decode
NOR2x1       2      offset decode
AO21x1       8      load enable, register data, two reset gates, two
                    joins
OA21x2       3      two AND joins, one reset gate
===========  =====  =================================================

The 20 cells lie in 10 groups west of the centre, beside the metadata
cache, each within 25.1 um of the place that its nets ask for. Each
register's flip-flop takes its clock from the nearest leaf of the clk_core
tree (``clknet_leaf_151_clk_core`` and ``clknet_leaf_145_clk_core``). Its
scan multiplexer serves as the load enable: SE carries the register's
enable, SI the value to load (the written bit, or 1 at a core reset) and D
its own state through an inverter. The two flip-flops are therefore left
out of the scan chains, which keep their lengths. Scan neither loads nor
observes the two bits, and both resets must follow a scan test
(Karst-SCR interface, section 2.1).

No cell is added, removed, moved or resized, and 53 nets are routed again
on M2 to M7 with the fill in place. M8, M9 and every layer below M1 stay as
they are. The pins do not move, so the abstract of release 1.1 still
serves the chip. The timing models are built again from the changed
layout (section 9).

11. Open items
==============

The items of the following table are open at the time of writing.

=========================================  ====================================================
Item                                       State
=========================================  ====================================================
sparse writes at random addresses          2.96 B per core cycle in the write_rate test, since
                                           nearly every tile needs a fill of its own line and
                                           updates apply in order (Karst-SCR specification,
                                           section 6.1, and section 8.3)
pin positions                              placed anew in release 1.1, so the chip must route
                                           to the abstract of release 1.1 (section 2.2)
macro timing views                         typical only, so every figure that rests on a macro
                                           is an estimate (section 6.3)
release 1.2                                the metal change is laid out and checked (section
                                           10.4); its whole sign-off and release run are open
macro layouts                              empty cells in the GDS, to be filled by the chip
                                           (section 9)
=========================================  ====================================================
