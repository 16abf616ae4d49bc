.. ----------------------------------------------------------------------------
.. r09_candidate.rst : release 1.1 candidate, checks and sign-off
.. ----------------------------------------------------------------------------

===============================
Run 09: release 1.1 candidate
===============================

Commit e61cc0b, the release 1.1 candidate, was taken by one ``make signoff SIGNOFF_RELEASE=1
SIGNOFF_RECORD=1`` call from a clean checkout with an empty ``build/``:
synthesis to GDS on the frozen outline, the project's own checks, the
hand-off views and the whole sign-off run in both modes, its last step being
``signoff run signoff/karst_scr.toml -j 4 --out build/signoff/full --record
--release``. The call ran the layout and all own steps (32 min) and stopped at its last step, as section 2 says.

.. image:: img/r09_routed.png
   :width: 480

1. Changes from release 1.0
===========================

The write path was rebuilt for the compressors' rate. The intake takes a W
beat every cycle behind a two-beat buffer and writes each burst entry from
the AW pins at the handshake. The ordering tracker sends state updates in
order with up to four in flight, frees an entry and queues its B when its
update is done, and arms an entry when the burst's last beat is in the W
buffer. The metadata cache prefetches the lines of writes from a hint at
each normal AW. The AW burst-legality decode no longer sits between
``axi_awlen`` and its register. A reading of the design hunted failures at
limits, errors and mode changes and gave the cases W-1 to W-10 of the
design review, each with its fix and a directed bench scenario. The RTL was
frozen again at 1e1722d.

The layout gained 98 groups of spare cells (1,568 cells, 190.0 um2), placed
after the first global placement, denser over the engines, the metadata
cache and the ordering tracker, tied off, kept from every repair and left
out of the scan chains. ``scan_en`` has a buffer tree of its own (1,174
buffers in 8 levels) and is timed in the shift mode against the tester
budget. The skew schedule lists each metadata macro's offset at SS and at
FF, and the figure check judges both corners. The pins were placed anew
from the new netlist within the same edge regions.

The record of the sign-off figures (``runs/signoff.csv``) held release
1.0's, which the change moved by more than 2% (the write rate from 16.5 to
47.92 B a cycle, 90,017 to about 94,000 cells at synthesis, and the timed
endpoints with ``scan_en`` now timed). The release run therefore wrote its
own figures to that file (``--record``), and its record check was not
compared (N/A, "figures were written, not compared"). A release run may not write the record, so the release
call stopped, and the record needs a run of its own.

2. Results of the own checks
============================

The following table gives the steps of ``scripts/signoff.sh`` in the call
at e61cc0b and their times. The last step stopped with ``SIGNOFF ERROR: CI
and releases compare figures with the record; write it in a run of your
own``, because the record still held release 1.0's figures.

======================  ==========  =========
Step                    Time (s)    Result
======================  ==========  =========
layout, synthesis       429         passed
to GDS with the ECO
floorplan check         12          passed
spare cells             3           passed
flow reports            1           passed
layout figures          421         passed
scan shift              6           passed
reset X                 0           passed
equivalence,            37          passed
synthesized netlist
equivalence,            39          passed
final netlist
views                   708         passed
check of the views      267         passed
sign-off, release       1           stopped, see above
======================  ==========  =========

The flow's figures after the ECO stage: setup +16.2 ps at SS and hold +10.4
ps at FF, no router or antenna violation, 129,631 cells with taps, of them
1,568 spare cells, and cell area 20,872.3 um2 (77.3% utilization of cells
and macros). The DEF has the checksum of the working build (2346694304), and
the LEF and both Liberty models are byte-identical to the committed views.
The views' timing models matched the flat layout in 100 of 100 figures, the
largest difference 1.09 ps.

The layout figures of the figure check, at SS unless noted:

========================================  ===============================
Figure                                    Run 09
========================================  ===============================
utilization at the floorplan              63.3% (63.8% with spares)
SLVT share                                8.3%
hold buffers                              5.84% of cell area
insertion delay, clk_core and clk_mc      311.0 ps and 147.3 ps
unscheduled skew, clk_core and clk_mc     38.8 ps and 47.5 ps
offsets at SS (listed -50 ps)             -45.2, -44.7 and -40.4 ps
offsets at FF (listed -25, -25, -20 ps)   -23.7, -23.2 and -19.0 ps
scan_en from its pin, SS and FF           408 to 633 ps, 224 to 393 ps
scan_en setup (SS), hold (SS, FF)         +6,041.6 ps, +337.1, +179.1 ps
========================================  ===============================

The bench gave 47.92 B a cycle for the sequential stream of sparse writes
whose lines are not cached, 48.00 B cached, 2.96 B at random addresses and
43.23 B beside a sequential read stream; the mixed run of reads and writes
to the same lines gave 45.24 B of writes and 18.25 B of reads a cycle.
Reads stay at 48.00 B a cycle (16.00 per engine) and the zero-tile hit
latency at 6 cycles. Coverage reached 99.5% of lines and 99.0% of branches;
the changed intake and ordering tracker are covered in full, and the
metadata cache but for five lines (the probe line wrapping at all ones, an
eviction abort and three else arms or assertion helpers).

3. Sign-off
===========

A first whole run with ``--record`` at e61cc0b failed two checks that the
shift-mode timing of ``scan_en`` brought in: exceptions (two set_max_delay
commands given -through the ``scan_en`` port matched no path, because a path
starts at the port) and crossings (3,233 crossings in the shift mode from the
functional inputs, which now reach their registers through the D inputs).
Commits 9c7f4cc and a6d3c01 fix them in the constraints and the sign-off
settings; neither is an input of the layout. The early run of the
constraints then passed (lock, placement, exceptions 3 of 3, sdc 21 of 21,
constrained 19 of 19), and ``--only crossings`` passed 9 of 9.

The whole sign-off with ``--record`` was then run at four jobs in the clean
checkout brought to a6d3c01, on its own build. It ended in 183 minutes with
SIGNOFF PASS and wrote its 25 figures to ``runs/signoff.csv``, which commit
6c74383 holds for the release run to compare with::

  PASS  slack        42 of 42 items passed, 1403 s
  PASS  clocks       16 of 16 items passed, 10361 s
  PASS  exceptions   3 of 3 items passed, 10360 s
  PASS  ir           2 of 2 items passed, 3213 s
  PASS  drc          3 of 3 items passed, 4236 s
  PASS  mutants      2 of 2 items passed, 4752 s
  N/A   record       25 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS karst_scr: 30 passed; not applicable: frozen, antenna, levels, record

The following table gives its main figures.

==========================================  =================================
Figure                                      Run 09, sign-off
==========================================  =================================
setup at SS, worst                          +17.4 ps, ``axi_bready`` into the
                                            B skid register
hold at FF, worst                           +10.5 ps, ``axi_wstrb[19]`` into
                                            the W skid register
setup and hold of the shift mode            +187.2 ps (SS), +10.6 ps (FF)
static drop at TT, VDD and VSS              11.0 mV (1.57%), 11.4 mV (1.63%)
power, workload run at TT                   178.5 mW
port skew at SS, clk_core and clk_mc        11.7 ps and 10.1 ps
clock slew at TT, worst                     35.9 ps (limit 60 ps)
cells, buffers and ties aside               94,045
==========================================  =================================

The path report on its parasitics (``make path-report``) gave the same worst
setup and hold. The former worst path of release 1.0, ``axi_awlen`` into the
intake's kind register, is gone, because the kind is now decoded after the
AW pin register.

The command's notes name what it left out or estimated. The deck ran on 82
of the die's 408 windows, and 65,649 markers lie in 12 rules that stock
blocks break too, which it does not judge. Paths, power and drop that rest
on the three macro types are estimates, and the drop is static at TT with
ideal supplies on the ten M9 pin shapes of each rail. Five mutants survived
its draw (``fresh_fill`` stuck at 1, a bit of the skid-beat count, the core
reset synchronizer's first stage, a compressor slot write while idle, and
the intake's low-half load on bad bursts), within the bars.

4. What is open
===============

- The release run with the release bars was made at commit 6463955, which
  holds run 09's record, as run 10 (SIGNOFF PASS, tag ``release-1.1``).
- Mutant survivors of the main draw (run 09's sign-off, 26 of
  30 and 19 of 20 caught): ``fresh_fill`` stuck at 1, the core reset
  synchronizer's first stage stuck at 1, a compressor slot write while idle,
  the intake's low-half load on bad bursts, and a bit of the skid-beat count
  that only delays the data-held pulse of an illegal burst longer than 16
  beats (proved equivalent in the draw over the write path). The draw over
  the write path left 6 of 50: a merge operation's turn after a lost slot
  (continuous lookups that would starve it are not reached through the
  ports), a hint held pending, a probe during an invalidate, the bad-burst
  load, the AW hold-off from pause or a full order queue (the intake's
  registered ready already holds AW back), and a merge register kept changed.
