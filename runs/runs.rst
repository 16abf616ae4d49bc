==============
Karst-SCR runs
==============

1. Run table
============

Each run that decided something is listed below, with its record. Slack is
at SS with 5% derates and the clocks' uncertainty. Figures from synthesis
use ideal clocks and no wires.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 01
     - 283d123
     - synthesis, ENGINES 4 and 3
     - -433 / -411
     - n/a
     - n/a
     - n/a
     - n/a
     - 15,494 / 13,541
     - `r01 <r01_first_synthesis.rst>`_
   * - 02
     - 79eed88+
     - detailed placement, ENGINES 4
     - -44.3
     - -13.6
     - +20.6 (ideal clocks)
     - n/a
     - n/a
     - not recorded
     - `r02 <r02_first_placement.rst>`_
   * - 03
     - 15cbebe
     - detailed placement, ENGINES 3
     - -169.3
     - -87.6
     - +20.4 (ideal clocks)
     - n/a
     - n/a
     - 16,696
     - `r03 <r03_engines3_placement.rst>`_
   * - 04
     - 197ebc3
     - routed, GDS, whole sign-off
     - +1.6
     - 0
     - +1.6 (FF)
     - 47 tracks over reserve, none over real capacity
     - 0 (router); 10 in the kit deck
     - 19,977
     - `r04 <r04_routed_signoff.rst>`_
   * - 05
     - f2c8178
     - ECO stage, GDS, whole sign-off
     - +14.6 (sign-off)
     - 0
     - +11.6 (FF, sign-off)
     - none
     - 0 (router); 0 in the kit deck
     - 19,919
     - `r05 <r05_grid_eco_signoff.rst>`_
   * - 06
     - 0f8cdad
     - ECO stage, GDS, whole sign-off: SIGNOFF PASS
     - +14.4 (sign-off)
     - 0
     - +12.8 (sign-off)
     - none
     - 0 (router); 0 in the kit deck
     - 20,106
     - `r06 <r06_grid_final.rst>`_
   * - 07
     - fd8eccc
     - one make signoff call from a fresh clone: SIGNOFF PASS
     - +14.5 (sign-off)
     - 0
     - +12.6 (sign-off)
     - none
     - 0 (router); 0 in the kit deck
     - 20,090
     - `r07 <r07_closing.rst>`_
   * - 08
     - 8e3aeb2
     - release 1.0: make signoff with the release bars from a clean
       checkout: SIGNOFF PASS
     - +14.5 (sign-off)
     - 0
     - +12.6 (sign-off)
     - none
     - 0 (router); 0 in the kit deck
     - 20,090
     - `r08 <r08_release.rst>`_
   * - 09
     - a6d3c01
     - release 1.1 candidate: make signoff with the release bars from a
       clean checkout at e61cc0b through the views, then the whole sign-off
       with --record at a6d3c01: SIGNOFF PASS
     - +17.4 (sign-off)
     - 0
     - +10.5 (sign-off)
     - none
     - 0 (router); 0 judged in the kit deck
     - 20,872
     - `r09 <r09_candidate.rst>`_
   * - 10
     - 6463955
     - release 1.1: make signoff with the release bars from a clean
       checkout: SIGNOFF PASS
     - +17.4 (sign-off)
     - 0
     - +10.5 (sign-off)
     - none
     - 0 (router); 0 judged in the kit deck
     - 20,872
     - `r10 <r10_release.rst>`_
   * - 11
     - see record
     - release 1.2 change in metal on the rebuilt release 1.1 layout:
       own checks and the sign-off checks of its record
     - +15.7 (flow)
     - 0
     - +10.4 (flow)
     - none
     - 0 (router)
     - 20,872
     - `r11 <r11_metal.rst>`_
   * - 12
     - c011e75
     - release 1.2 change with the reset of the write hint's slot-0 flag, in
       metal on the rebuilt release 1.1 layout: own checks, and the whole
       sign-off with --record: SIGNOFF PASS
     - +18.8 (sign-off)
     - 0
     - +10.6 (sign-off)
     - none
     - 0 (router)
     - 20,872
     - `r12 <r12_metal.rst>`_
   * - 13
     - 3a54abc
     - bench, placement and goals on run 12's layout: the zero-tile hit
       latency goal reads 132 cycles over every case and is open
       (SIGNOFF PARTIAL); not signed off
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `r13 <r13_latency_goal.rst>`_
