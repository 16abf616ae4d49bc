.. ----------------------------------------------------------------------------
.. r11_metal.rst : release 1.2 change in metal on the release 1.1 layout
.. ----------------------------------------------------------------------------

=========================================
Run 11: release 1.2 metal change
=========================================

Run 11 adds the PREFETCH register (Karst-SCR interface, section 4) to the
release 1.1 layout in metal alone. ``make -j1 THREADS=8 all views`` rebuilt
release 1.1's layout from the committed sources, patched it on its spare
cells and routed the touched nets again, once from an empty ``build/`` in a
worktree of the change and once in the main checkout at commit d119923,
which rebuilt every stage. Both gave the same patch and the same final DEF
(SHA-256 5bee3ce9...). The project's own checks and the sign-off checks of
section 5 ran on that layout, and a whole sign-off with ``--record`` was
started on it (section 7) but had not ended when this record was written.

.. image:: img/r11_metal.png
   :width: 480

The picture is the routed layout of the change. The 17 spare cells that it
uses are marked white, in 8 of the 98 spare groups (green) beside the
metadata cache.

1. Start
========

The stages from synthesis to the ECO stage build release 1.1's layout from
the committed sources, with ``base/scr_meta_cache.sv`` (release 1.1's,
byte-identical) standing in for the new metadata cache. Their synthesis
netlist equals release 1.1's byte for byte, and ``make metal-start`` found
the DEF checksum 2346694304 of run 10 at 8 threads in both builds, before
anything was patched.

2. Patch
========

``scripts/eco_patch.py`` simulates the start's netlist and the netlist of
the new RTL (93,767 cells, synthesized with the same settings) on the same
16,384 random words at every register, port and macro output, words drawn
by bus so that decoders of one value see it. It compares the next state of
every register, the enable of every clock gate, every macro input and every
output. 96 of 34,713 compare points differ, and two registers are new
(``u_meta.read_ahead`` and ``u_meta.write_ahead``). The patch that it wrote
is given in the following table (``views/karst_scr_patch.txt``).

=====================================  ================================================
Part                                   Content
=====================================  ================================================
read-ahead into the prefetch trigger   AND at ``_115238_/C``
write-ahead into the probe count       OR with its complement at ``_145893_/A2``, AND at
                                       ``_145549_/C2``
SLVERR flag of the sequencer           OR with the registers' load enable at
                                       ``_131761_/A``
load enable of both registers          the new netlist's cone, cut at 9 nets of the
                                       start, with its latest input (606.8 ps) in the
                                       last gate: 7 gates
data of each register                  one gate each, the written bit or 1 at reset
each register                          a scan flop with its enable on SE and its data
                                       on SI, and an inverter from QN to D
=====================================  ================================================

The joins were found by forcing each candidate pin with the new register's
value and keeping the pin whose change fixes the most compare points, ranked
by its slack. The SLVERR flag could not be fixed by a gate under any net of
the start, since no net decodes offset 0x100. It is fixed by the load
enable that the patch builds. The script then simulates the patched start
against the new netlist and found 0 of 34,713 compare points different. A
copy with one OR join turned into an AND (``--plant``) failed that check at
``u_meta.probe_left[0]``, as it must.

3. Spare cells
==============

``scripts/eco_map.py`` placed each patch cell at the mean of the drivers and
loads that it joins, took the nearest free spare of a kind that carries it,
and for each input the nearest copy of its net (through buffers and
inverter pairs) that has 60 ps of slack and is no register's own output.
The spare flip-flops take their clocks from the nearest ungated clk_core
leaves, ``clknet_leaf_151_clk_core`` and ``clknet_leaf_145_clk_core``.

========  =====  ==============================================================
Kind      Count  Spare cells
========  =====  ==============================================================
SDFHx1    2      ``spare_g31_sdfhx1_1`` (read-ahead), ``spare_g32_sdfhx1_0``
                 (write-ahead)
INVx2     3      ``spare_g13_invx2_0``, ``spare_g32_invx2_0``,
                 ``spare_g50_invx2_0``
NAND2x1   3      ``spare_g31_nand2x1_1``, ``spare_g50_nand2x1_0`` and ``_1``
NOR2x1    2      ``spare_g50_nor2x1_0`` and ``_1``
AO21x1    5      ``spare_g04``, ``g31``, ``g50``, ``g51`` and ``g65_ao21x1_0``
OA21x2    2      ``spare_g04_oa21x2_0``, ``spare_g05_oa21x2_0``
========  =====  ==============================================================

4. Metal stage
==============

``flow/metal.tcl`` reads the start's database, rewires the spare cells and
the four joined pins, deletes the wires of the touched nets and routes them
again (``global_route -start_incremental`` to ``-end_incremental``, then
``detailed_route`` on M2 to M7 with the fill in place). It ran in 33 s. Its
report against the start:

.. code-block:: text

   cells added                           0
   cells removed                         0
   cells resized                         0
   cells moved                           0
   spare cells edited                   21
   nets rerouted                        44
   router violations                     0
   antenna violations                    0
   setup WNS, slow                    15.7 ps
   hold WNS, fast                     10.4 ps

The 21 edited cells are the 17 spares and the 4 cells whose pins were
joined. The first layout of the change read +7.7 ps at SS. Its worst path
ran from the core reset synchronizer to ``axi_bvalid``, because the patch
had loaded the synchronizer's own output, a weak register output already
slewing at 108 ps, with three more pins 20 um away. The mapping now takes
the copy of a net that has slack to spare and is no register's output, and
the worst setup came back to +15.7 ps against release 1.1's +16.2 ps.

=====================================  ==============  ==============
Figure (flow, extracted)               Release 1.1     Run 11
=====================================  ==============  ==============
setup WNS at SS                        +16.2 ps        +15.7 ps
hold WNS at FF                         +10.4 ps        +10.4 ps
setup WNS at FF                        +168.3 ps       +168.3 ps
cells, taps included                   129,631         129,631
spare cells used                       0               17
=====================================  ==============  ==============

5. Checks
=========

The following table gives the checks that ran on the layout of run 11.

====================================  ==============================================
Check                                 Result
====================================  ==============================================
start checksum (``metal-start``)      2346694304, release 1.1's
own equivalence, final netlist        paired job EQUIVALENT, RTL job EQUIVALENT;
(``make equivalence-layout``)         194 free spare flops unpaired, the two used
                                      ones paired under their registers' names
spare cells (``make check-spares``)   passed: 17 used, 3,486 free inputs on their
                                      ties, 1,453 free outputs open, no spare on
                                      a chain
floorplan and scan check              passed, 10 chains, 196 spare flops outside
layout figures (``check-figures``)    passed: SLVT 8.3%, hold buffers 5.84%,
                                      clk_core insertion 311.0 ps and skew 38.8
                                      ps (28,733 sinks), clk_mc 147.3 and 47.5
                                      ps, macro offsets as in release 1.1,
                                      ``scan_en`` setup +5,986.1 ps at SS
scan shift (``check-scan-shift``)     SCAN SHIFT PASS, 10 chains at their lengths
own equivalence, synthesized netlist  passed; the three planted netlist faults
of the RTL, and its -bad targets      NOT-EQUIVALENT, as they must be
timing models (``check-views``)       passed, within 1% or 2 ps at every port
                                      sampled
abstract                              byte-identical to release 1.1's
====================================  ==============================================

The own checks above ran in the main checkout at 3 threads beside the
sign-off run of section 6, with ``make check-floorplan check-spares
check-spares-bad check-flow-reports check-flow-reports-bad check-figures
check-scan-shift check-scan-shift-bad check-reset-x equivalence
equivalence-layout equivalence-bad equivalence-bad-nand equivalence-bad-scan
check-views``, every one passed. The sign-off checks below ran on the
layout of the worktree build, which is the same layout.

====================================  ==============================================
Sign-off check, on its own            Result
====================================  ==============================================
placement, structure, crossings       PASS
equiv (against the new synthesis)     PASS, 6 of 6 items
rtl (against the RTL)                 PASS, 6 of 6 items
frozen                                see below
====================================  ==============================================

The frozen check first ran with ``layers`` naming M1 to M7 and V1 to V6,
which the check reads as layers to hold. It failed on each and so listed the
layers that the change touched: M1 (43 nets), M2 (45), M3 (44), M4 (39), M5
(24), M6 (14), M7 (8), V1 (43), V2 (42), V3 (39), V4 (23) and V5 (14), with
V6 beside them. With ``layers`` naming M8, M9, V7 and V8 and ``clock_tree``
kept as well, it failed only at clock_tree on the two spare flip-flops,
which moved from their tie to a clock leaf; those two are now its only
exception. Its figures were cells_added, cells_removed, cells_resized and
cells_moved 0 and nets_rerouted 47: the 44 touched nets and three neighbours
that the router moved.

6. Power and drop at SS and FF
==============================

The side configurations ran ``--only power,ir`` on the change at one job
each. Both passed with the drops of the release 1.1 layout.

======  ================  ================  ==========
Corner  Drop on VDD       Drop on VSS       Power
======  ================  ================  ==========
SS      12.2 mV, 1.94%    12.6 mV, 2.01%    171.8 mW
FF      12.6 mV, 1.64%    12.0 mV, 1.55%    190.8 mW
======  ================  ================  ==========

7. Whole sign-off
=================

``signoff run signoff/karst_scr_metal.toml -j 4 --out build/signoff/full
--record`` started at 12:04 at commit d90b1e7, on the main checkout's build
of the change. When this record was written, three hours later, it had
passed the 21 checks of the following table and was still running the
timing audits of both modes at SS. Slack, clocks, electrical, corners,
parasitics, sdc, constrained, exceptions, levels, goals, faults (the planted
spare input on a wrong net among them) and record had not reported, so the
run gave no verdict and recorded no figures, and ``runs/signoff.csv`` still
holds release 1.1's.

==========  ======================  =========================================
Check       Result                  Figures
==========  ======================  =========================================
lock        PASS, 1 of 1
rebuilt     PASS, 5 of 5            LEF, both models, patch and spare list
                                    equal the committed views
placement   PASS, 4 of 4
size        PASS, 2 of 2
grid        PASS, 7 of 7
structure   PASS, 7 of 7
design      PASS, 14 of 14
frozen      PASS, 12 of 12          cells added, removed, resized and moved
                                    0, nets rerouted 47
lvs         PASS, 7 of 7
crossings   PASS, 9 of 9
coverage    PASS, 3 of 3
equiv       PASS, 6 of 6            against the new synthesis
macros      PASS, 15 of 15
power       PASS, 4 of 4            179 mW at TT (drop analysis's total)
bench       PASS, 16 of 16          the twelve runs, the prefetch run among
                                    them
ir          PASS, 2 of 2            11.0 mV (1.57%) on VDD, 11.4 mV (1.63%)
                                    on VSS, at TT
rtl         PASS, 6 of 6            against the RTL
routing     PASS, 6 of 6
gatesim     PASS, 24 of 24          the bench on the synthesized and the
                                    final netlist from random starts and all
                                    ones, the prefetch run among them
drc         PASS, 3 of 3
mutants     PASS, 2 of 2            main draw over every module
==========  ======================  =========================================

The run's timing reports (``timing/MODE/CORNER``, the worst paths of each
group) had been written. Their least slack is +17.5 ps of setup at SS
(axi_bready to u_resp.b_skid_valid_q, the path of release 1.1) and
+10.3 ps of hold at FF in the func mode, and +187.2 ps and +10.6 ps in the
shift mode, against +17.4 ps and +10.5 ps in release 1.1's sign-off. The
slack check had not judged them.

8. Not run
==========

The end of the whole sign-off (section 7): its slack, timing, faults and
record checks, and with them the catch of the planted fault of a spare
input on a wrong net. The release run with the release bars, and the
landing check on a fresh clone.
