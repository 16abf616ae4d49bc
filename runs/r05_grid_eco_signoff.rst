.. ----------------------------------------------------------------------------
.. r05_grid_eco_signoff.rst : grid repair, ECO stage, second whole sign-off
.. ----------------------------------------------------------------------------

================================================
Run 05: grid repair, ECO stage, whole sign-off
================================================

Commit f2c8178 was taken from synthesis to GDS in about 5 minutes on 8
threads and given a whole sign-off run (1 h 59 min at four jobs). The run
ended SIGNOFF FAIL with 26 checks passed and two failed, ir and electrical.

.. image:: img/r05_routed.png
   :width: 480

1. Changes from run 04
======================

Run 04 read 28% (VDD) and 50% (VSS) of static drop at the FIFO macros. Their
macro grid met the core grid only through the M6 straps, so each row of
macros drew its current sideways along M6 to the nearest core M5 strap. The
macro grids now stack from M5 to the M8 mesh, and M8 runs at half the M9
pitch. Run 04's deck run had also found 56 M6.W.2 markers (M6 wider than
0.64 um), which the V7 markers had hidden in its record: every M5-to-M8 stack
carried an M6 pad as tall as the M8 strap. The stacks now hold at most four
rows of cuts with M6 and M7 kept at minimum width. A deck run on the grid
alone gave 214 M6.W.2 markers before and none after.

Sign-off had read hold 3 ps worse than the flow's own extraction. A new ECO
stage on the routed database repairs hold to a 10-ps margin and setup to 0,
and routes only the changed nets (2,146 cells, 4,817 nets, no router
violation). The macro clock buffers are now measured after they are hung on
the tree and moved to a better tap when they miss by more than 10 ps, since
the layout figure check had read 68.6 ps of unscheduled skew on clk_mc. The
released memory-side reset got its crossing entry.

2. Results
==========

The following table compares the two runs.

===================================  ===================  ===================
Figure                               Run 04 (197ebc3)     Run 05 (f2c8178)
===================================  ===================  ===================
verdict                              FAIL, 20 passed      FAIL, 26 passed
setup slack, sign-off (ps)           +6.3                 +14.6
hold slack, sign-off (ps)            -1.3                 +11.6
static drop VDD / VSS                28.3% / 50.3%        6.14% / 5.40%
deck markers (judged rules)          66                   0
router violations                    0                    0
mutants caught                       25 of 30             26 of 30
power in the workload (mW)           177.1                176.7
clk_core / clk_mc skew (ps)          not measured         34.0 / 41.6
hold buffers, share of cell area     5.40%                5.93%
===================================  ===================  ===================

The failing items read as follows.

::

  FAIL  ir           0 of 2 items passed, 2434 s
        fail drop/VDD: 6.1366 % (at most 3), 43 mV at macro_clock23203 (177.606, 112.05)
        fail drop/VSS: 5.4011 % (at most 3), 37.8 mV at u_mem_port.u_read_ram.g_slice[2].u_rf.u_macro (115.96, 99.552)
  FAIL  electrical   12 of 13 items passed, 938 s
        fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_mc_n
  PASS  drc          3 of 3 items passed, 3846 s
  PASS  slack        39 of 39 items passed, 951 s

3. Causes of the misses
=======================

The drop map showed 15 to 30 mV over the whole core and 37 to 43 mV at the
register files and in the channels beside them. Three things added up: the
0.12-um core M5 straps on a 10.8-um pitch, the four-row via stacks, and rails
beside the macros that met a core strap only 9 um away. The register files
draw about 7.3 mW each in the workload by their Liberty views, six times the
figure of the limits, and each file's own grid dropped about 40 mV with two
M8 crossings over its height. The rst_mc_n buffer that placement inserted was
removed again by setup repair.

The following run changes the grid (core M5 straps 0.216 um on a 5.4-um
pitch, seven-row stacks, M8 at 6.25 um, macro straps on a 1-um pitch) and keeps
the reset buffers. A static analysis of the grid with run 05's instance power,
written for this purpose and not part of the flow, read 45.5 mV at the worst
register file and under 11 mV elsewhere with the first two changes, and about
12 mV for a register file's own grid with all of them.

The bench used for this run was that of f2c8178. The mutant survivor of the
valid bits (set 98, way 0) got its check in 6aa7a6e, after this run.

The run was made with ``--record``; run 06 has since recorded its own figures
in ``runs/signoff.csv``.
