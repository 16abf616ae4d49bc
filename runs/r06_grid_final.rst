.. ----------------------------------------------------------------------------
.. r06_grid_final.rst : strengthened grid, reset buffers kept
.. ----------------------------------------------------------------------------

==================================================
Run 06: strengthened grid and kept reset buffers
==================================================

Commit 0f8cdad was taken from synthesis to GDS in about 5 minutes on 10
threads. It answers the two failures of run 05.

.. image:: img/r06_routed.png
   :width: 480

1. Changes from run 05
======================

The core M5 straps are 0.216 um wide on a 5.4-um pitch (0.12 um on 10.8),
the M5-to-M8 via stacks hold up to seven rows of cuts (four), M8 runs at a
6.25-um pitch (12.5) and the macro straps at 1 um (2). The reset port
buffers are kept through setup repair.

A deck run on the grid alone gave no marker. A static analysis of the grid
alone, with run 05's instance power applied by name and 1.2 mW more on each
register file, read 13.4 mV (VDD) and 13.9 mV (VSS), against 46.8 mV for the
same analysis of run 05's layout, whose sign-off figure was 43.0 mV. That
analysis is an aid written for this purpose and is not part of the flow or
of sign-off.

2. Results
==========

The following table gives the flow's figures and those of the project's own
checks on this layout.

======================================  ==========================
Figure                                  Run 06
======================================  ==========================
setup WNS at SS, after the ECO (ps)     +18.8
hold WNS at FF, after the ECO (ps)      +11.5
router violations, antenna faults       0, 0
cells added by the ECO stage            2,191
clk_core insertion, skew (ps)           312.5, 35.5
clk_mc insertion, skew (ps)             155.1, 39.4
metadata macro offsets (ps)             -47.9 to -52.4 (listed -50)
hold buffers, share of cell area        6.03%
SLVT share of logic cells               9.6%
utilization at the floorplan            61.9%
scan chains at their stitched length    10 of 10
control outputs known after reset       15 of 15
final netlist against the RTL           EQUIVALENT (exit 0)
======================================  ==========================

3. Sign-off
===========

A whole sign-off run with ``--record`` was started on this layout at four
jobs. When this record was written, 23 checks had passed, four were not
applicable and none had failed. The checks clocks, sdc, constrained,
exceptions, levels, goals, faults and record had not reported: the timing
audit that feeds them was still running at both modes' SS corner after
1 h 40 min (it took 1 h 43 min in run 05). So run 06 has no verdict, and the
figures file ``runs/signoff.csv`` still holds run 05's figures.

The following lines give the checks that had reported.

::

  PASS  lock placement size structure grid design lvs equiv crossings
        parasitics electrical slack corners bench coverage routing power
        rtl macros ir gatesim drc mutants
  N/A   frozen rebuilt antenna
  ir:        VDD 11.0 mV (1.57%), VSS 11.4 mV (1.62%), bar 3%
  electrical 13 of 13 items, both reset ports buffered
  slack      39 of 39 items; hold at FF +12.8 ps (func), worst in the reports
  drc        3 of 3 items; no marker in a judged rule
  mutants    27 of 30 caught (90%), control 19 of 20 (95%)
