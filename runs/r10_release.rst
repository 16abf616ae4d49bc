.. ----------------------------------------------------------------------------
.. r10_release.rst : release 1.1, make signoff with the release bars
.. ----------------------------------------------------------------------------

=====================
Run 10: release 1.1
=====================

Commit 6463955 was taken by one ``make signoff SIGNOFF_RELEASE=1`` call from
a clean checkout with an empty ``build/``: synthesis to GDS on the frozen
outline, the project's own checks, the hand-off views and the whole
sign-off run in both modes, its last step being ``signoff run
signoff/karst_scr.toml -j 4 --out build/signoff/full --release``, at which
nothing may be pending. The call took 3 h 33 min (12,798 s) and ended SIGNOFF PASS with the
release bars applied (``release: true`` in its report). The commit is
tagged ``release-1.1``.

.. image:: img/r09_routed.png
   :width: 480

1. Changes from run 09
======================

None that reach the layout. Commit 6c74383 holds the figures of run 09's
whole sign-off with ``--record``, with which a release run compares its own,
and commit 6463955 brings the README, the integration notes and the run 09
record to those figures. The clean checkout rebuilt run 09's layout: its DEF
has run 09's checksum (2346694304), and its LEF and both Liberty models are
byte-identical to the committed views. The picture above is therefore that
of run 09.

A first call at 6c74383 passed its own steps and was stopped seven minutes
into its sign-off step, when the machine's disk had filled up. Files written
in those minutes could have been cut short, so its results were not used,
and this run was started anew from a clean checkout with an empty
``build/``.

2. Results of the own checks
============================

The following table gives the steps of ``scripts/signoff.sh`` and their
times.

======================  ==========  =========
Step                    Time (s)    Result
======================  ==========  =========
layout, synthesis       370         passed
to GDS with the ECO
floorplan check         12          passed
spare cells             4           passed
flow reports            0           passed
layout figures          397         passed
scan shift              5           passed
reset X                 1           passed
equivalence,            30          passed
synthesized netlist
equivalence,            37          passed
final netlist
views                   634         passed
check of the views      262         passed
sign-off, release       11,046      SIGNOFF PASS
======================  ==========  =========

The flow's figures equal run 09's: setup +16.2 ps at SS and hold +10.4 ps
at FF after the ECO stage, no router or antenna violation, 129,631 cells
with taps, of them 1,568 spare cells, and cell area 20,872.3 um2. The views'
timing models matched the flat layout in 100 of 100 figures, the largest
difference 1.09 ps. The figure check gave the layout figures of run 09 but
for the setup slack of ``scan_en`` against its tester budget, +5,986.2 ps at
SS and +6,364.1 ps at FF (run 09: +6,041.6 and +6,417.3 ps). Commit 9c7f4cc
bounds every path from ``scan_en`` by the shift period without the capture
clock's latency, which is tighter by that latency than the setup check.

3. Sign-off
===========

The sign-off command (version 1.6d) ran at four jobs with ``--release``. It
ended SIGNOFF PASS: 31 checks passed, frozen, antenna and levels were not
applicable, and no item was pending. The following lines are taken from its
output and its report.

::

  SIGNOFF PASS karst_scr: 31 passed; not applicable: frozen, antenna, levels
  PASS  slack        42 of 42 items passed     setup +17.4 ps (axi_bready to u_resp.b_skid_valid_q), hold +10.5 ps (FF, axi_wstrb[19] to u_intake.w_skid_strb[19])
  PASS  sdc          21 of 21 items passed
  PASS  exceptions   3 of 3 items passed       23 exceptions, 102,057 excepted endpoints
  PASS  clocks       16 of 16 items passed     port skew at SS 11.7 ps (clk_core, limit 35.7), 10.1 ps (clk_mc, limit 62.5); clock slew 35.9 ps (TT)
  PASS  ir           2 of 2 items passed       VDD 11.0 mV (1.57%), VSS 11.4 mV (1.63%), at TT
  PASS  power        4 of 4 items passed       178.5 mW on test=workload, mode func, TT
  PASS  rtl          6 of 6 items passed       30799 of 30799 registers' next states proved equal to the RTL
  PASS  equiv        6 of 6 items passed       30799 of 30799 registers' next states proved equal to the synthesised netlist
  PASS  bench        16 of 16 items passed     write 47.92 B/cycle, cached 48.00, random 2.96, mixed 45.24 / 18.25, read 48.00
  PASS  coverage     3 of 3 items passed       lines 99.5%, branches 99.0%
  PASS  mutants      2 of 2 items passed       26 of 30 (86.7%), control 19 of 20 (95%)
  PASS  rebuilt      3 of 3 items passed       LEF equal, 0 Liberty entries differ at SS and FF
  PASS  faults       3 of 3 items passed       merge_bypass_removed, held_read_early, gray_sync_one_stage
  PASS  goals        5 of 5 items passed       die_area_um2 38068 (at most 38100)
  PASS  record       27 of 27 items passed
  figures: power_mw=178.54 cell_area_um2=20746 die_area_um2=38068 setup_slack_ns=0.017432 hold_slack_ns=0.010463

The slack at each corner, in ps:

======  ==============  =============  ==============  =============
Corner  func setup      func hold      shift setup     shift hold
======  ==============  =============  ==============  =============
SS      +17.4           +24.3          +187.2          +24.3
TT      +116.7          +20.9          +337.2          +20.9
FF      +165.2          +10.5          +417.3          +10.6
======  ==============  =============  ==============  =============

What the command's notes say it left out or estimated, in its own terms:

- drc: the deck ran on 82 of the die's 408 windows, drawn by the seed;
  65,649 markers lie in 12 rules that stock blocks also break and are not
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
- crossings: structure only, scan paths not searched, and not inside the
  memory-side register files, which take both clocks; the functional inputs
  in the shift mode are listed with their reason (held by the tester) and
  not verified.
- constrained: rst_core_n, rst_mc_n and scan_en are timed by set_max_delay
  alone, with no port budget.
- routing: nets with a non-default rule were held to the LEF's spacing.
- corners: one set of RC rules serves the slow and the fast corner.
- faults: the project's copies lacked built files of over 1 MB; each of the
  three faults was still caught.

The five mutant survivors are those of run 09's sign-off (2, 6, 12, 23 and
104: ``fresh_fill`` stuck at 1, a bit of the skid-beat count, the core reset
synchronizer's first stage stuck at 1, a compressor slot write while idle,
and the intake's load of the low half on bad bursts). Checks of the bench
that landed after this commit catch the first and the third, and give the
argument for the others.

4. Further draws of the deck
============================

The release run's deck ran on 82 of the die's 408 windows, which its seed
draws. To cover more of the die, ``signoff run signoff/karst_scr.toml --only
drc --seed N -j 3`` was run on the build of run 09's record run, whose DEF
has the same checksum, for seeds 2 to 12 and 14 to 22, two at a time, 18 to
22 minutes each. All 20 draws passed (3 of 3 items), with no judged marker;
between 61,625 and 69,930 markers of each draw lay in 12 to 16 rules that
stock blocks also break, which the command does not judge. The draws for
seeds 13 and 23 to 25 had not ended when this record was written and are
not counted. The draws overlap, and the command does not list which windows
a draw takes, so together they do not prove that every window was run.
These runs are partial (SIGNOFF PARTIAL) and are not part of the release
verdict.

5. What is open
===============

- The pin positions changed from release 1.0, and no pin file keeps them.
- The drop at SS is not analysed, and macros have typical views only.
- The bench's later checks (W-9 planted fault, reset release, AW spacing,
  neighbour_update) and the protocol models of the 1.1 write path landed
  after this commit; they change no input of the layout, and the release
  run did not run them.
