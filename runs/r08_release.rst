.. ----------------------------------------------------------------------------
.. r08_release.rst : release 1.0, make signoff with the release bars
.. ----------------------------------------------------------------------------

=====================
Run 08: release 1.0
=====================

Commit 8e3aeb2 was taken by one ``make signoff SIGNOFF_RELEASE=1`` call from
a clean checkout with an empty ``build/``: synthesis to GDS, the project's
own checks, the hand-off views and the whole sign-off run in both modes, its
last step being ``signoff run signoff/karst_scr.toml -j 4 --out
build/signoff/full --release``, at which nothing may be pending. The call
took 2 h 23 min (8,565 s) and ended SIGNOFF PASS with the release bars applied (``release: true`` in its report).

.. image:: img/r07_routed.png
   :width: 480

1. Changes from run 07
======================

None that reach the layout. Commit 8e3aeb2 lets ``make signoff`` pass the
release bars to the sign-off command (``SIGNOFF_RELEASE=1``) and renews the
README's landing-check time. The clean checkout rebuilt run 07's layout: its
DEF was byte-identical to run 07's, its GDS differed only in the time stamps
of the library and cell records, and its LEF and both Liberty models were
byte-identical to the committed views. The picture
above is therefore that of run 07.

2. Results of the own checks
============================

The following table gives the steps of ``scripts/signoff.sh`` and their
times.

======================  ==========  =========
Step                    Time (s)    Result
======================  ==========  =========
layout, synthesis       353         passed
to GDS with the ECO
floorplan check         8           passed
flow reports            1           passed
layout figures          118         passed
scan shift              5           passed
reset X                 1           passed
equivalence,            30          passed
synthesized netlist
equivalence,            32          passed
final netlist
views                   497         passed
check of the views      200         passed
sign-off, release       7,320       SIGNOFF PASS
======================  ==========  =========

The flow's figures equal run 07's: setup +20.2 ps at SS and hold +11.4 ps at
FF after the ECO stage, no router or antenna violation, 2,178 cells added by
the ECO stage, cell area 20,090.1 um2. The views' timing models matched the
flat layout in 100 of 100 figures, the largest difference 0.95 ps.

3. Sign-off
===========

The sign-off command (version 1.6d) ran at four jobs with ``--release``. It
ended SIGNOFF PASS: 31 checks passed, frozen, antenna and levels were not
applicable, and no item was pending. Its figures equal those of run 07 but
for the bench's simulation time. The following lines are taken from its
output and its report.

::

  SIGNOFF PASS karst_scr: 31 passed; not applicable: frozen, antenna, levels
  PASS  slack        42 of 42 items passed     setup +14.5 ps (axi_awlen[5] to u_intake.aw_pin_kind[1]), hold +12.6 ps (FF)
  PASS  sdc          21 of 21 items passed
  PASS  clocks       16 of 16 items passed     port skew at SS 7.5 ps (clk_core, limit 35.7), 11.2 ps (clk_mc, limit 62.5)
  PASS  ir           2 of 2 items passed       VDD 11.0 mV (1.57%), VSS 11.4 mV (1.63%), at TT
  PASS  power        4 of 4 items passed       177 mW on test=workload, mode func, TT
  PASS  rtl          6 of 6 items passed       30051 of 30051 registers' next states proved equal to the RTL
  PASS  coverage     3 of 3 items passed       lines 99.3%, branches 98.7%
  PASS  mutants      2 of 2 items passed       27 of 30 (90%), control 19 of 20 (95%)
  PASS  rebuilt      3 of 3 items passed       LEF equal, 0 Liberty entries differ at SS and FF
  PASS  faults       3 of 3 items passed       held_read_early, merge_bypass_removed, gray_sync_one_stage
  PASS  goals        5 of 5 items passed       die_area_um2 38068 (at most 38100)
  PASS  record       23 of 23 items passed
  figures: power_mw=176.97 cell_area_um2=19964 die_area_um2=38068 setup_slack_ns=0.014468 hold_slack_ns=0.012575

The slack at each corner, in ps:

======  ==============  =============  ==============  =============
Corner  func setup      func hold      shift setup     shift hold
======  ==============  =============  ==============  =============
SS      +14.5           +27.9          +206.6          +27.9
TT      +115.8          +19.8          +358.1          +19.8
FF      +160.0          +12.6          +435.7          +12.6
======  ==============  =============  ==============  =============

What the command's notes say it left out or estimated, in its own terms:

- drc: the deck ran on 82 of the die's 408 windows, drawn by the seed;
  63,049 markers lie in 14 rules that stock blocks also break and are not
  judged; the macros are black boxes taken as their LEF pins. Further draws
  of windows are in section 4.
- lvs: the kit has no LVS deck; the GDS's metal and vias were traced to the
  cells' pins, and no device was extracted.
- rtl and equiv: compared with scan_en at 0 only, and the ten scan outputs
  not compared; the scan path is covered by the project's scan shift check
  (10 of 10 chains).
- slack, power and ir: paths, power and drop that rest on the three macro
  types are estimates (typical views only); the drop is static, at TT, with
  ideal supplies on the ten M9 pin shapes of each rail; the activity comes
  from a run without cell delays, so glitch power is left out.
- crossings: structure only, not searched in shift mode, and not inside the
  memory-side register files, which take both clocks.
- constrained: rst_core_n and rst_mc_n are timed by set_max_delay alone.
- routing: nets with a non-default rule were held to the LEF's spacing.
- corners: one set of RC rules serves the slow and the fast corner.
- faults: the project's copies lacked 99 built files of over 1 MB; each of
  the three faults was still caught.

The four mutant survivors are those of runs 06 and 07 (2, 12, 22 and 105:
``fresh_fill`` stuck at 1, the core reset synchronizer's first stage stuck at
1, a compressor slot write while idle, and the intake's load on bad bursts).


4. Further draws of the deck
============================

The release run's deck ran on 82 of the die's 408 windows, which its seed
draws. To cover more of the die, ``signoff run signoff/karst_scr.toml --only
drc --seed N -j 7`` was run on the same build for seeds 2 to 25, two at a
time, 9 to 11 minutes each. All 24 draws passed (3 of 3 items), with no
judged marker; between 57,421 and 64,504 markers of each draw lay in rules
that stock blocks also break, which the command does not judge. The draws
overlap, and the command does not list which windows a draw takes, so
together they do not prove that every window was run: with 25 independent
draws of 82 of 408, about 1.5 windows would be expected never to be drawn.
These runs are partial (SIGNOFF PARTIAL) and are not part of the release
verdict.
