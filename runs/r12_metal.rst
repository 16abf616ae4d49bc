.. ----------------------------------------------------------------------------
.. r12_metal.rst : release 1.2 metal change with the hint flag's reset
.. ----------------------------------------------------------------------------

===================================================
Run 12: release 1.2 metal change, hint flag reset
===================================================

Run 12 lays out the release 1.2 change again in metal alone on the release
1.1 layout: the PREFETCH register of run 11 and, new in this run, the core
reset of the write hint's slot-0 flag (``hint_slot0`` in the metadata
cache). ``make -j1 THREADS=8 metal-start``, ``metal``, the own checks and
``views`` ran from an empty ``build/`` in the main checkout, at the commits
named below. Run 11's layout, the change without the flag's reset, is built
at commit a137de9 and is superseded.

.. image:: img/r12_metal.png
   :width: 480

The picture is the routed layout of the change. The 20 spare cells that it
uses are marked white, in 10 of the 98 spare groups (green) beside the
metadata cache.

1. Cause
========

``hint_slot0``'s next value reads its own old value and it had no reset. In
four-state simulation the first write hint after power-up outside slot 0
left it unknown, and the unknown stopped the sequence of the next slot-0
hint (one fill instead of four in the reset simulation's traffic). The RTL
gives it a core reset (commit bb7e7c6). The reset simulation and the
testbench now start with a write hint outside slot 0 and fail on the RTL
before that commit.

2. Patch
========

The start rebuilt from ``base/`` carried release 1.1's DEF checksum,
2346694304. Against the netlist of the new RTL, 97 of 34,713 compare points
differ (96 in run 11), and two of them, ``u_meta.cfg_failed`` and
``u_meta.hint_slot0``, differ without the new registers. The patch script
first stopped on the second: its search took one gate under an existing net
and rebuilt the other endpoint from a cone of 58 leaves. It now finds such
gates one at a time and refuses a join of a new register that changes an
endpoint that the registers do not reach.

The reset first went in as an AND in front of ``hint_slot0``'s D pin. The
metal stage then read -85.3 ps of setup at SS on that path: the AND-OR
cell that drives the pin arrives at 914 ps, and the detour to a spare 20 um
away added 132 ps and 101 ps of wire-loaded delay. The gate was moved onto
inputs of the driver, whose slack is 454, 230 and 335 ps. A first choice of
two inputs (A1 and B1) matched on every simulated word, but the equivalence
job that pairs registers with the synthesis stage found the register's data
different, because the third product term can be true while the reset is
asserted. Each set of inputs is now checked over every input combination of
the cell, and the gate stands on A1, B1 and C1. The patch is given in the
following table (``views/karst_scr_patch.txt``).

=====================================  ================================================
Part                                   Content
=====================================  ================================================
read-ahead into the prefetch trigger   AND at ``_115238_/C``
write-ahead into the probe count       OR with its complement at ``_145893_/A2``, AND at
                                       ``_145549_/C2``
SLVERR flag of the sequencer           OR with the registers' load enable at
                                       ``_131761_/A``
reset of ``hint_slot0``                AND with a copy of the core reset at
                                       ``_155801_/A1``, ``B1`` and ``C1``
load enable, data and registers        as in run 11: 7 gates, one gate a register, a
                                       scan flop and an inverter a register
=====================================  ================================================

3. Spare cells and metal stage
==============================

========  =====  ==============================================================
Kind      Count  Spare cells
========  =====  ==============================================================
SDFHx1    2      ``spare_g31_sdfhx1_1`` (read-ahead), ``spare_g32_sdfhx1_1``
                 (write-ahead)
INVx2     3      ``spare_g13``, ``g32`` and ``g50_invx2_0``
NAND2x1   2      ``spare_g50_nand2x1_0`` and ``_1``
NOR2x1    2      ``spare_g50_nor2x1_0`` and ``_1``
AO21x1    8      ``spare_g04``, ``g13``, ``g14``, ``g31``, ``g33``, ``g50``,
                 ``g51`` and ``g65_ao21x1_0``
OA21x2    3      ``spare_g04``, ``g05`` and ``g13_oa21x2_0``
========  =====  ==============================================================

``flow/metal.tcl`` ran in 16 s. Its report against the start:

.. code-block:: text

   cells added                           0
   cells removed                         0
   cells resized                         0
   cells moved                           0
   spare cells edited                   25
   nets rerouted                        53
   router violations                     0
   antenna violations                    0
   setup WNS, slow                    15.7 ps
   hold WNS, fast                     10.4 ps

==========================  ===========  ===========  ===============
Figure (flow, extracted)    Release 1.1  Run 11       Run 12
==========================  ===========  ===========  ===============
setup WNS at SS             +16.2 ps     +15.7 ps     +15.7 ps
hold WNS at FF              +10.4 ps     +10.4 ps     +10.4 ps
spare cells used            0            17           20
cells edited                0            21           25
nets rerouted               0            44           53
==========================  ===========  ===========  ===============

4. Own checks
=============

The following table gives the project's own checks on the layout of run 12.

====================================  ==============================================
Check                                 Result
====================================  ==============================================
own equivalence, final netlist        paired job EQUIVALENT, RTL job EQUIVALENT
(``make equivalence-layout``)         (``hint_slot0`` paired under the new
                                      synthesis' name of the register)
spare cells (``make check-spares``)   passed, 20 used; its -bad target caught
                                      its four planted faults
layout figures (``check-figures``)    passed
scan shift (``check-scan-shift``)     SCAN SHIFT PASS, 10 chains at their lengths
flow reports                          passed, 0 failed
timing models (``check-views``)       passed
floorplan and scan check              passed, 10 chains
reset simulation (``check-reset-x``)  RESET X PASS, 15 control outputs, with
                                      traffic whose first hint is at slot 9
own equivalence, synthesized netlist  EQUIVALENT; the three planted netlist
                                      faults NOT-EQUIVALENT
-bad targets                          spares, flow reports, scan shift, reset
                                      (RRESP and the flag without reset) each
                                      failed on its planted fault, as it must
abstract                              byte-identical to release 1.1's
====================================  ==============================================

5. Whole sign-off
=================

``signoff run signoff/karst_scr_metal.toml -j 4 --out build/signoff/full
--record`` started at 02:21 at commit c011e75 and ended after 3 h 25 min
with **SIGNOFF PASS karst_scr_metal: 31 passed; not applicable: antenna,
levels, record**. Its figures are in ``runs/signoff.csv``. The following
table gives the checks with the figures that matter to the change.

==========  ======================  =========================================
Check       Result                  Figures
==========  ======================  =========================================
rebuilt     PASS, 5 of 5            LEF, both models, patch and spare list
                                    equal the committed views
frozen      PASS, 12 of 12          nothing changed in the kept classes and
                                    on M8, M9, V7, V8; clock_tree's two
                                    changes are the excepted spare flops;
                                    nets rerouted 53
equiv       PASS, 6 of 6            30,801 registers' next states, clocks
                                    and resets and 1,093 outputs equal to
                                    the new synthesis
rtl         PASS, 6 of 6            against the RTL
bench       PASS, 16 of 16          zero-hit latency 6, behind a miss 132,
                                    behind a held read 38 (listed miss)
gatesim     PASS, 24 of 24
slack       PASS, 42 of 42          func setup +18.8 ps at SS
                                    (axi_bready to u_resp.b_skid_valid_q),
                                    hold +10.6 ps at FF; shift setup
                                    +187.3 ps, hold +10.6 ps
ir          PASS, 2 of 2            11.0 mV (1.57%) on VDD, 11.4 mV (1.63%)
                                    on VSS at TT; power 178.5 mW
coverage    PASS, 3 of 3            lines 99.50%, branches 99.05%
mutants     PASS, 2 of 2            28 of 30, control 19 of 20
drc, lvs    PASS                    0 GDS differences; 82 of 408 windows
faults      PASS, 6 of 6            the spare input on a wrong net caught by
                                    equiv (95 registers differ); the
                                    slot-0 flag without reset caught by the
                                    prefetch run
==========  ======================  =========================================

Every other check (lock, placement, size, grid, structure, design,
crossings, electrical, parasitics, corners, macros, power, routing, clocks,
sdc, constrained, exceptions, goals) passed. The goals check passed the
zero-tile hit latency on 6 cycles, a figure that left out the hits behind
older reads (132 and 38 above), which the goal did not read; with them the
goal fails and the design is not signed off (run 13). Two lines of the run's
output::

   PASS  slack        42 of 42 items passed, 1290 s
   SIGNOFF PASS karst_scr_metal: 31 passed; not applicable: antenna, levels, record

6. Power and drop at SS and FF
==============================

The side configurations ran ``--only power,ir`` on this layout at one job
each, beside the whole sign-off. Both passed with the figures of run 11.

======  ================  ================  ==========
Corner  Drop on VDD       Drop on VSS       Power
======  ================  ================  ==========
SS      12.2 mV, 1.94%    12.6 mV, 2.01%    171.8 mW
FF      12.6 mV, 1.64%    12.0 mV, 1.55%    190.8 mW
======  ================  ================  ==========

7. Not run
==========

The release run with the release bars, and the tag. The planted fault of
the flag without reset was also run on its own (``--only faults``, all six
caught, 1,422 s) before the whole run reached it.
