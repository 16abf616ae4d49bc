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
in the following table. Run 07 is the signed-off layout, and run 08, the
release run, rebuilt it unchanged (the same DEF) and repeated its figures.
Where run 07 has no figure, the figure of run 06 is given.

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
=====  ============  ==================================================

A few figures of run 07 were measured with timing queries on the final
stage and its extraction, outside the flow's reports. The text says so where
they appear.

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
edge, measured on pin centres from the die origin in the layout of run 07.

=====  ======================================  =====  ======================  =====
Edge   Group                                   Pins   Span (um)               Layer
=====  ======================================  =====  ======================  =====
south  clk_core, rst_core_n                    2      x 6.060 to 6.156        M5
south  AXI AW, W and AR                        693    x 6.252 to 118.860      M5
south  AXI R and B                             537    x 118.956 to 235.596    M5
north  command and write data                  556    x 59.532 to 112.812     M5
north  clk_mc, rst_mc_n, memory-side scan      6      x 113.004 to 124.812    M5
north  read data                               515    x 124.908 to 235.308    M5
west   scan_en, core-domain scan               17     y 2.220 to 15.660       M4
=====  ======================================  =====  ======================  =====

Each pin is a 0.024 x 0.084 um rectangle that reaches 0.084 um into the die
from its edge. Neighbouring pins are at least 0.096 um apart, which is every
second track of M5 (0.048 um) on the north and south edges and of M4 on the
west edge. Most of each group is at that pitch, with gaps of two or three
tracks in places. The pin placer sets the positions within these regions at
every floorplan, so the chip takes them from the abstract of the signed-off
layout.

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
The following table gives the arrivals of run 07, taken midway between the
early and the late arrival with the flow's extraction. The SS column comes
from the figure check. The FF column was measured with the figure check's
script on the FF libraries. The check now measures FF as well, where it
judges the offsets of the skew schedule alone (section 3.3).

=============================  ===============  ===============  ===============  ===============
Figure (ps)                    clk_core, SS     clk_core, FF     clk_mc, SS       clk_mc, FF
=============================  ===============  ===============  ===============  ===============
mean arrival at the registers  290.5            192.1            126.0            80.8
register arrivals              274.5 to 302.4   177.1 to 203.2   115.2 to 136.9   71.2 to 89.5
latest sink, macros included   313.2            214.5            159.4            108.0
unscheduled skew               38.7             37.3             44.2             36.9
sinks (of them macro pins)     27,983 (19)      27,983 (19)      2,103 (16)       2,103 (16)
=============================  ===============  ===============  ===============  ===============

The limits are 380 ps of insertion delay and 60 ps of unscheduled skew for
each clock. Run 06 measured 312.5 ps and 35.5 ps on clk_core and 155.1 ps and
39.4 ps on clk_mc at SS. The clock check of run 06's sign-off, which holds the
registers at the ports near the mean arrival, passed with a port skew of
10.6 ps.

3.3 Skew schedule
-----------------

The three metadata macros are clocked early for the compare stage
(Karst-SCR specification, sections 5.3 and 12.3), and every other sink is
scheduled at zero. An offset counts from the mean arrival at the registers
of the same clock, at the same corner. The schedule lists each offset at SS
and at FF. The SS offset is the target that the tree is built to. The FF
offset is what the same tree gives at FF: every delay of the tree shrinks
at FF, the registers' mean arrival to 0.661 of its SS value and the macros'
arrival to 0.68 to 0.69, so the macros are clocked only about half as early.
One buffered tree cannot keep -50 ps at both corners (specification,
section 12.3). The figure check measures the offsets at both corners and
accepts each within 10 ps of its listed value and at most 100 ps from the
mean. The following table gives the offsets of run 07, measured as in
section 3.2. A rebuild of the same layout (the same DEF) gave the same
figures in the figure check of both corners, to the tenth of a ps.

============================  ======  ======  =============  =============
Clock pin                     Listed  Listed  Run 07, SS     Run 07, FF
                              SS      FF
============================  ======  ======  =============  =============
``u_meta.u_data_lo.u_macro``  -50 ps  -25 ps  -46.9 ps       -24.6 ps
``u_meta.u_data_hi.u_macro``  -50 ps  -25 ps  -46.9 ps       -24.6 ps
``u_meta.u_tag.u_macro``      -50 ps  -30 ps  -51.9 ps       -29.6 ps
============================  ======  ======  =============  =============

Run 06 measured -47.9 to -52.4 ps at SS. The constraints state no clock
latency for these pins: every mode is timed with the clock trees
propagated, in the flow and at sign-off, so setup at SS and hold at FF see
each corner's offset as the tree gives it. The compare stage's setup is
timed at SS with the SS offset; its hold relief at the macro inputs at FF
is the 25 to 30 ps of the FF offset. The skew schedule handed off gives both
corners (section 9).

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
rst_mc_n    north edge, x 114.828 um   clk_mc    4 of clk_mc     5,000 ps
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
core reset the memory side must first drain, which adds the time the
controller takes to return every outstanding read and to take the rest of a
presented write burst (Karst-SCR specification, section 9.9).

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
following table gives the mesh as laid out in run 07. A pitch is that of one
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
The following table gives the drop of run 07's sign-off and what remains
for the chip.

=====  ===============  ===========  ===============================
Rail   Drop, run 07     Share        Left of 3% for the chip
=====  ===============  ===========  ===============================
VDD    11.0 mV          1.57%        10.0 mV (1.43%)
VSS    11.4 mV          1.63%        9.6 mV (1.37%)
=====  ===============  ===========  ===============================

At the SS supply of 0.63 V, 3% would be 18.9 mV. The drop at SS has not been
analysed.

5.3 Power
---------

The block drew 177.0 mW in the workload in run 07's sign-off. The analysis
adds the powers of the following table to the macros' Liberty power, 27.2 mW
in all.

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

The following table gives the worst slacks of run 07 in sign-off and in the
flow's own report. The worst path of each class is given in the run 07
record.

============================  ====================  ========================
Figure                        Run 07, sign-off      Run 07, flow
============================  ====================  ========================
setup, worst slack            +14.5 ps (SS)         +20.2 ps (SS)
hold, worst slack             +12.6 ps (FF)         +11.4 ps (FF)
router violations, antennas   0, 0                  0, 0
============================  ====================  ========================

6.3 Estimates
-------------

Every macro is timed with its one typical Liberty view, with 10% of derate
early and late at both corners. Every figure that rests on a macro is
therefore an estimate. These figures are the following:

- every internal path that starts or ends at a macro, which includes the
  compare stage and the ports of the FIFO macros,
- the setup arc of ``mc_wdata_ready``, which reaches the read enables of the
  write-data FIFO macros (found on run 07 by a fan-out query),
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
table gives the chains of run 07 from its stitch report.

===========  ======  =================  ================================  ===============
Domain       Chains  Flip-flops         Ports                             Edge
===========  ======  =================  ================================  ===============
core         8       3,495 or 3,496     ``scan_in_core[7:0]``,            west
                     each, 27,962 in    ``scan_out_core[7:0]``
                     all
memory side  2       1,042 or 1,043     ``scan_in_mc[1:0]``,              north
                     each, 2,085 in     ``scan_out_mc[1:0]``
                     all
===========  ======  =================  ================================  ===============

The chains are stitched by location after the first global placement, and
the reset synchronizers and the spare flip-flops (section 10) stay outside
them. A full load takes 3,496 shift
cycles, 34.96 us at the 10-ns shift clock. In run 06 the shift simulation
moved data through every chain at its stitched length.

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
with no hold requirement. The tester budget entered the constraints after run
06. The layout of run 07 is repaired for hold to it, and run 07's sign-off
timed the shift mode with it at SS and FF.

7.3 Scan enable
---------------

``scan_en`` drives the scan enables of the 30,047 scan flip-flops and the
test enables of the 152 clock gates, 30,199 pins. The functional mode holds
it at 0 by case analysis. The shift mode leaves it free: the tester lowers it
after a shift edge for a capture cycle and raises it after the capture edge,
with the shift clocks running, and each change is timed at every one of these
pins, setup at SS and hold at FF.

Its budget is the scan inputs' one, 0 to 3,000 ps after the shift edge
(``constraints/tester_budget.tcl``), set against each shift clock and counted
from that clock's mean register arrival, so that the core-domain pins are
timed against clk_shift_core and the memory-side ones against clk_shift_mc.
The tester must change ``scan_en`` no earlier than the later of the two mean
arrivals and no later than 3 ns after the earlier one. Its delay against one
clock also reaches the other domain's pins; those pairings are bounded by
the shift period alone (``set_max_delay 10000 -ignore_clock_latency``), with
no hold relation, since the delay on the pins' own clock times them.

The shift mode covers the shift cycles and the changes of ``scan_en`` around
a capture. The kit's scan flip-flops keep a check on their data inputs that
does not depend on ``scan_en`` (release 1.0 timed them in the shift mode
as well), so a capture at the 10-ns shift clock is timed there too. It meets
with nanoseconds to spare: the worst setup of a path on a shift clock is
+5.4 ns at SS, at a scan output. A capture at speed is the functional
mode's: ``scan_en`` is 0 there, and the data paths through the scan
multiplexers are timed at 714 ps and 1,250 ps. The crossings and the
functional ports keep their bounds of one core period in both modes.

The layout gives ``scan_en`` a buffer tree of its own
(``flow/scan_enable.tcl``, built in the placement stage ahead of the
repairs, which leave its cells and nets as they are). The pins are halved by
place down to groups of 29 or 30, each driven by a BUFx6f at its centre; a
buffer drives each block of eight groups above that, up to a trunk at the
centre of all pins, and a root buffer at the port reaches the trunk through
two repeaters: 1,174 buffers and eight of them on every way from the pin.
The following table gives its figures on the flow's extraction of the final
stage (``make check-figures``), the arrivals counted from the ``scan_en``
pin, early at the least and late at the most.

==========  ====================  ===========  ============  ===========
Corner      Arrival at the pins   Spread       Setup slack   Hold slack
==========  ====================  ===========  ============  ===========
SS          403 to 593 ps         189 ps       +6,041 ps     +336 ps
FF          214 to 357 ps         143 ps       +6,417 ps     +170 ps
==========  ====================  ===========  ============  ===========

The slacks are those of the tester budget in the shift mode; the worst setup
is that of the bound across the domains. On sign-off's extraction of the
same layout the arrivals are 396 to 577 ps at SS and 210 to 351 ps at FF,
setup +6,045 ps (+6,301 ps against a pin's own clock) and hold +166 ps at
FF, and sign-off's slack check passes in both modes. The flow's repairs see
hold at these pins with the same budget, as at the scan ports
(``flow/scan_ports.tcl``), but the tree's nets are kept from them, so a miss
would stand in the repair's report rather than be padded; with the tree's
latency over a clock skew under 50 ps there is none. In
release 1.0, where the electrical repair had buffered ``scan_en`` as a chain
of up to 27 cells that reached the pins 64 ps to 2,441 ps after the pin at
SS, the same budget reads -15.7 ps of hold at FF. The figure check holds
each corner's slacks to 0, every pin to a setup and a hold check, and the
latest arrival to 1,000 ps.

8. Neighbours
=============

8.1 NoC router
--------------

The abutting NoC router drives the AXI4 slave on the south edge, on
clk_core. Every AXI input and output has 320 ps of external delay (maximum)
and 0 ps (minimum), counted from the mean clock arrival at the block's
registers, 290.5 ps after the clk_core pin at SS in run 07. The router's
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
the block's registers, 126.0 ps after the clk_mc pin at SS in run 07. That
leaves about 715 ps inside the block at 1,250 ps.

``mc_cmd_ready`` and ``mc_wdata_ready`` drive the load enables of their
output registers directly, and ``mc_wdata_ready`` also reaches the write-data
FIFO macros. ``mc_rdata_last`` is not used, because the block counts the
beats of each read itself. The controller must execute commands in order,
write only the qwords of the mask, return read beats in command order, share
``rst_mc_n`` (section 4.3) and return a read's first beat within 75 ns for
the full sparse read rate (Karst-SCR interface, section 5.4).

8.3 Drivers, loads and margins
------------------------------

The budgets assume that every input is driven by a BUFx2_ASAP7_75t_R and
that every output drives 4.0 fF. The following table gives the slack that
run 07 leaves on each interface, measured with a timing query on the flow's
extraction. With sign-off's parasitics the AXI inputs keep +14.5 ps of setup
and +16.2 ps of hold (path report of run 07).

======================  ======  ===========  ==========  ========================
Interface               Budget  Setup at SS  Hold at FF  Worst setup path
======================  ======  ===========  ==========  ========================
AXI inputs              320 ps  +15.1 ps     +17.9 ps    ``axi_awlen[5]`` to an
                                                         intake register
AXI outputs             320 ps  +72.2 ps     +52.2 ps    R data register to
                                                         ``axi_rdata[295]``
memory-side inputs      500 ps  +196.3 ps    +13.1 ps    ``mc_wdata_ready`` to a
                                                         FIFO macro, an estimate
memory-side outputs     500 ps  +203.4 ps    +51.8 ps    reset synchronizer to
                                                         ``mc_rdata_ready``
======================  ======  ===========  ==========  ========================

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
``karst_scr_skew.csv``          skew schedule as signed off, one row for each
                                clock pin and corner: the offset listed at that
                                corner beside the one measured there, and
                                whether it is the tree's target (SS) or its
                                consequence (FF)
==============================  ===================================================

The views of release 1.0 are those of run 08 (commit 8e3aeb2); its
sign-off proved the committed abstract and models equal to the ones that it
built.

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

Release 1.0 has no spare cells. The layout that follows it carries 95
groups of 16 spare cells, 1,520 cells and 184.2 um2 in all, 1% of the cell
area after global placement (Karst-SCR specification, section 11.6). The
figures of this section were measured on that layout, built with ``make eco
THREADS=4`` on the commit that added the spare cells; no sign-off run has
recorded it yet.

Each group holds two INVx2, two BUFx2, two NAND2x1, two NOR2x1, one each of
AO21x1, AOI21x1, OA21x2 and OAI21x1, one AO22x1 as the 2:1 multiplexer (the
kit has no multiplexer cell; one of the inverters gives the inverted
select), two SDFHx1 scan flip-flops and one TIELOx1, all RVT. A group covers
about 4 x 1.6 um. The groups stand about twice as densely over the engines,
the metadata cache and the ordering tracker as elsewhere. Half of the
placed cells lie within 8.8 um of a group's centre, 95% within 17.4 um and
all within 29.7 um (Manhattan distance), and the nearest neighbour of a
group is 13.5 um away at the median.

The cells are named ``spare_gNN_CELL_K``, such as ``spare_g07_nand2x1_1``,
the tie cell ``spare_gNN_tie`` and its net ``spare_gNN_tie_lo``. The groups
are numbered from the south-west corner, in bands 20 um tall from south to
north and from west to east in each band. ``make spare-list`` writes
``build/eco/spare_cells.csv`` from the final DEF, with each cell's group,
cell, lower left corner in um from the die origin, orientation and state
(free, or used by a fix); the ECO stage's target writes it too, and ``make
views`` copies it to ``build/views/karst_scr_spare_cells.csv``.

10.2 State in the layout
------------------------

Every input of a group, the flip-flops' CLK, D, SI and SE included, is tied
low by the group's TIELOx1, and every output is left without a net. The
cells and tie nets are under dont_touch, so no repair touched them, and the
flip-flops are in no scan chain. ``make check-spares`` holds the final DEF,
netlist and stitch list to this: each group has the cells of
``flow/settings/spare.tcl``, the list equals the DEF, each free spare's
inputs are on its group's tie cell and its outputs are open, and no spare is
on a chain. ``make check-spares-bad`` plants a spare flop in core chain 0, a
spare NAND driving a functional net and a list that lacks one row, and
passes only when the check fails on each.

The spare cells change no function and no timing path: their inputs are
constants and their outputs drive nothing. The equivalence check keeps them
in the netlist it proves, where they reach no compare point; its paired job
leaves their 190 flip-flops unpaired, and the script accepts that only when
the unpaired registers are exactly the free spare flip-flops. The scan shift
simulation and the floorplan check count them apart from the chains. The
sign-off command's structure check passes on the layout with no entry
allowed for them, since open outputs have no net and tied inputs have a
driver.

They do move the other cells, and so the clock trees and the timing. The
following table compares the figure check and the ECO stage of the layout
with spare cells with those of the release layout, rebuilt from the same
sources at the same thread count. Every figure stays within its bar. The
other sections of this document give run 07's figures, and the views and
port budgets of the layout with spare cells come from its own sign-off run.

==================================  ==================  ==================
Figure                              Release layout      With spare cells
==================================  ==================  ==================
setup SS, hold FF (ECO stage)       +20.2, +11.4 ps     +19.8, +13.3 ps
mean arrival, clk_core and clk_mc   290.5, 126.2 ps     272.2, 128.2 ps
latest sink, clk_core and clk_mc    313.2, 159.4 ps     298.6, 167.4 ps
unscheduled skew, clk_core, clk_mc  38.7, 44.2 ps       41.1, 49.8 ps
metadata macro offsets              -46.9 to -51.9 ps   -35.1 to -40.3 ps
hold buffers, share of cell area    6.04%               5.96%
==================================  ==================  ==================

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
5. Name the cells taken in ``spare_used`` (``flow/settings/spare.tcl``). The
   list then marks them used, and the spare check and the equivalence script
   hold only the free ones to their ties.
6. The sign-off command's ``frozen`` check with ``keep = ["base_layers"]``
   against the released database proves that only metal and vias changed.
   The fix changes the function, so the RTL takes the same change and the
   equivalence checks compare with it.

11. Open items
===============

The items of the following table are open at the time of writing.

=========================================  ====================================================
Item                                       State
=========================================  ====================================================
sustained sparse writes                    16.5 B per core cycle for lines not cached and
                                           31.5 B for cached lines, against 48 B of the three
                                           compressors, a limitation of the frozen RTL
                                           (Karst-SCR specification, section 6.1)
macro timing views                         typical only, so every figure that rests on a macro
                                           is an estimate (section 6.3)
static drop at SS                          not analysed; sign-off analyses it at TT
macro layouts                              empty cells in the GDS, to be filled by the chip
                                           (section 9)
=========================================  ====================================================
