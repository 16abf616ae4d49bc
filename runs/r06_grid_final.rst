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

The whole sign-off run with ``--record`` on this layout, both modes, took
2 h 13 min at four jobs and ended SIGNOFF PASS: 28 checks passed and frozen,
antenna, rebuilt, levels, faults and record had nothing to judge. Its figures
are in ``runs/signoff.csv``. The following lines are taken from its output.

::

  SIGNOFF PASS karst_scr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  PASS  ir           2 of 2 items passed        VDD 11.0 mV (1.57%), VSS 11.4 mV (1.62%), bar 3%
  PASS  electrical   13 of 13 items passed
  PASS  slack        39 of 39 items passed      setup +14.4 ps, hold +12.8 ps
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed        27 of 30 (90%), control 19 of 20 (95%)
  PASS  clocks       10 of 10 items passed      skew 28.6 ps, port skew 10.6 ps
  figures: power_mw=177.0 cell_area_um2=19979 wire_length_um=1.2162e+06 die_area_um2=38068
