.. ----------------------------------------------------------------------------
.. r04_routed_signoff.rst : routed layout and first whole sign-off run
.. ----------------------------------------------------------------------------

==========================================
Run 04: routed layout, first whole sign-off
==========================================

Commit 197ebc3 (90,036 synthesized cells at three engines) was taken through
clock trees, routing and the GDS merge in 4 minutes 23 seconds on 8 threads.

.. image:: img/r04_routed.png
   :width: 480

The following table gives the flow's own figures at each stage.

====================================  ===========  ===========
Figure                                Clock tree   Routed
====================================  ===========  ===========
setup WNS at SS (ps)                  +6.7         +1.6
hold WNS at FF (ps)                   +14.6        +1.6
clk_core insertion delay (ps)         335.9        not measured
clk_core unscheduled skew (ps)        37.4         not measured
hold buffers, share of cell area      5.40%        5.40%
router DRC markers, antenna faults    n/a          0, 0
utilization                           74.9%        74.9%
====================================  ===========  ===========

A placement band holding the metadata cache's registers beside the metadata
macros gained 206 ps on the compare path on the earlier RTL; with the RTL's
timing fixes the placed design met at +14.6 ps.

The whole sign-off run on this layout ended SIGNOFF FAIL with 20 checks
passed. The following lines give the failed checks.

::

  FAIL structure   axi_bresp[0] constant, mc_rdata_last unread   (now listed with reasons)
  FAIL mutants     25 of 30 caught (at least 26)                (bench since improved)
  FAIL slack       hold_slack_ns = -0.0013 in sign-off's own extraction
  FAIL drc         rule V7.M7.EN.1, 10 markers at y = 9.54 um (grid vias)
  FAIL crossings, ir, electrical   see build/signoff report.json; not yet analysed
  ERROR record     runs/signoff.csv has no row yet
  figures: setup_slack_ns=0.0063 power_mw=177.13 die_area_um2=38068

The goals passed (16 B per engine per cycle, 3 engines, 6 cycles of
zero-hit latency). The equivalence proof of the synthesized netlist against
the RTL ended inconclusive after 3,562 s and is listed as open.
