.. ----------------------------------------------------------------------------
.. r13_latency_goal.rst : the zero-tile hit latency goal over every case
.. ----------------------------------------------------------------------------

===================================================
Run 13: zero-tile hit latency goal over every case
===================================================

Run 13 runs the testbench and the goals again after the latency run's
``zero_hit_latency_cycles`` was made the worst over every zero-tile hit
that it measures. The RTL, the constraints and the layout are those of run
12, so no layout was built and no whole sign-off was run.

1. Cause
========

The sign-off goal ``bench_max_zero_hit_latency_cycles`` (at most 6) reads
the latency run's figure ``zero_hit_latency_cycles``. That figure was the
worst of the zero-tile hits that the reference model times: hits in the
latency rounds, beside commits of other tiles of the line, on an idle block
and after the set fills. The same run measures hits one cycle behind an
older read of another ID and printed them only under other names
(``zero_hit_behind_miss_cycles``, 132, and
``zero_hit_behind_held_read_cycles``, 38). The goal therefore passed on 6
cycles while the target was missed, in run 12's whole sign-off (SIGNOFF
PASS) and in the release runs of releases 1.0 and 1.1 before it, whose
latency run had no hits behind older reads at all. The project listed the
miss under an own key of ``signoff/pending``, which no check of the
sign-off command reads.

2. Change
=========

- The latency run prints as ``zero_hit_latency_cycles`` the worst of the
  model's hits and of the hits behind older reads, and fails when no hit
  behind an older read was measured. That guard failed, as it must, on a
  copy of the bench with those hits left out ("no zero-tile hit behind an
  older read measured", BENCH FAIL).
- ``signoff/pending`` lists the goal's failure under its sign-off key,
  ``karst_scr*:goals:bench_max_zero_hit_latency_cycles``, with the figure
  and cause, in place of the own row ``karst_scr-zero_hit_latency``.
- The README, the specification's targets and the integration notes say
  that the block is not signed off while the miss stands.

3. Run
======

``signoff run signoff/karst_scr_metal.toml --only bench,placement,goals -j
8 --out build/signoff/goal`` at commit 3a54abc, on run 12's layout
(``placement`` gives the die area that a goal reads), ended after 112 s
with SIGNOFF PARTIAL, the latency goal open::

   PASS  placement    4 of 4 items passed, 38 s
   PASS  bench        16 of 16 items passed, 109 s
   OPEN  goals        4 of 5 items passed, 0 s
           fail bench_max_zero_hit_latency_cycles: 132 (at most 6) [open: 132 cycles against at most 6: ...]
   SIGNOFF PARTIAL karst_scr_metal (not signed off): 2 passed; open: goals; not run: ...

The latency run's lines::

   NOTE  15731.584 ns [latency] zero-tile hits behind a miss of another ID answered after 131 (2 after the older beat, 15 after the fill) 131 (2 after the older beat, 14 after the fill) 132 (2 after the older beat, 15 after the fill) 132 (2 after the ...
   NOTE  15731.584 ns [latency] zero-tile hits behind a held read of another ID answered after 38 (3 after the B) 36 (3 after the B) 38 (3 after the B) 36 (3 after the B) cycles
   NOTE  15731.584 ns [latency] 1144 zero-tile hits measured by the model, worst 6 cycles; behind older reads, worst 132
   FIGURE zero_hit_latency_cycles 132

Every other bench figure equals run 12's: reads 48.00 B per cycle (16.00
per engine), sequential sparse writes 47.92, cached 48.00, random 2.96,
mixed 45.24 and 18.25, random writes 3.07 and 3.21. The four other goals
pass (sparse reads 16 per engine, engines 3, die area 38,068 um2).

The function checks of the landing check (``--only
lock,design,bench,mutants,coverage`` on ``signoff/karst_scr.toml``, -j 8)
ran on the same bench and RTL at commit e1103c1 and passed in 7 min 37
s: mutants 28 of 30 and control 19 of 20 (survivors 6, 23 and 104, as
in run 12), lines 99.495% and branches 99.045%.

A run of the same checks before the die area's check was added ended
SIGNOFF FAIL, because a goal then had no figure; it showed the latency goal
open already.

4. Consequence
==============

A whole sign-off of this commit would end SIGNOFF OPEN on the latency goal
at best, and a release run, at which nothing may be pending, fails on it.
The design is not signed off while the miss stands. A zero-tile hit that
may pass a read waiting at the head of the read queue needs a change of
the read queue and a new layout (interface description, section 3.5).

5. Not run
==========

No layout stage, own check or whole sign-off, since nothing that they read
changed. The goal's failure without its pending row was not run on its
own: the open row is what turns the goal's FAIL into OPEN.
