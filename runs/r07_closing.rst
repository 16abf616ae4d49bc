.. ----------------------------------------------------------------------------
.. r07_closing.rst : frozen outline, scan-port budget, closing sign-off
.. ----------------------------------------------------------------------------

=====================================================
Run 07: frozen outline, scan-port budget, closing run
=====================================================

Commit fd8eccc was taken by one ``make signoff`` call from a fresh clone with
an empty ``build/``: synthesis to GDS, the project's own checks, the hand-off
views and the whole sign-off run in both modes, without ``--record``, so that
the record check compared the run with ``runs/signoff.csv``. The call took
2 h 29 min (8,936 s) and ended SIGNOFF PASS.

.. image:: img/r07_routed.png
   :width: 480

1. Changes from run 06
======================

The outline is frozen: the floorplan takes the core as 233.442 x 155.79 um,
and the floorplan check fails any other core or a die over the 38,100-um2
goal of the limits. The die is 237.762 x 160.11 um (38,068 um2), as in run 06.

In shift mode the scan ports had only an unclocked 714-ps bound, with hold
false-pathed. They are now clocked by the shift clocks with the tester budget
of the interface description (inputs 0 to 3 ns after the edge, outputs
strobed 4 ns before the next edge and held 0.1 ns after it). The clock tree
and ECO stages repair hold at the scan ports to that budget, which put 20 to
50 ps of buffers on each port.

The ECO stage now repairs setup to a 20-ps margin and repairs slew after its
hold buffers. With the old 0-ps margin the butterfly of the new hold buffers
left sign-off at +5.0 ps of setup, and one hold buffer drove five
register-file address pins at 323 ps against the 320-ps limit. A margin of
10 ps gave +5.3 ps in sign-off, and 20 ps gave +14.5 ps for 28 more resized
cells. A second hold repair runs only if the slew repair broke hold, because
the router's hold repair pads every narrow endpoint when none fails (2,022
buffers in a trial).

The bench gained the write_rate run (16.5 B per core cycle, a known
limitation), the sign-off configuration three project faults, the
equivalence check a register-paired job that decides planted faults, and
the flow the hand-off views with a check of their timing models.

2. Results
==========

The following table gives the flow's figures and those of the project's own
checks on this layout. The fresh clone's layout had the same DEF as the
working build (checksum 48876673), and its LEF and Liberty views were
byte-identical.

======================================  ==========================
Figure                                  Run 07
======================================  ==========================
setup WNS at SS, after the ECO (ps)     +20.2
hold WNS at FF, after the ECO (ps)      +11.4
router violations, antenna faults       0, 0
cells added by the ECO stage            2,178
clk_core insertion, skew (ps)           313.2, 38.7
clk_mc insertion, skew (ps)             159.4, 44.2
metadata macro offsets (ps)             -46.9 to -51.9 (listed -50)
hold buffers, share of cell area        6.04%
SLVT share of logic cells               9.2%
utilization at the floorplan            61.9%
scan chains at their stitched length    10 of 10
control outputs known after reset       15 of 15
synthesized and final netlists          EQUIVALENT (exit 0), both
planted netlist faults                  NOT-EQUIVALENT, 3 of 3
timing models against the layout        100 of 100 within 1% or 2 ps
======================================  ==========================

3. Worst paths
==============

``make path-report`` was run on the final layout with sign-off's
parasitics (a ``--only parasitics`` run on the same DEF, whose SPEF body is
byte-identical to that of the closing run). Its generated tables are in
``r07_paths/``: the five worst setup paths at SS and hold paths at FF of each
mode, with the clock arrivals at launch and capture, and the worst path of
each part of each class. The following table gives the worst slack of each
path class in func mode, in ps.

======================  =========  ========  ===============================================
Class                   Setup, SS  Hold, FF  Worst setup endpoint
======================  =========  ========  ===============================================
metadata compare loop   +67.9      +215.1    ``u_meta.u_queue.entry_data[1]``
write-back bypass       +74.4      +66.3     ``u_meta.u_queue.entry_state[7]``
engines                 +32.7      +13.9     ``g_engine[0].u_engine.u_expand.sum_q[1]``
memory-port crossings   +210.7     no check  ``u_mem_port.cmd_read_gray_q[0]`` (714-ps bound)
AXI4 ports              +14.5      +16.2     ``u_intake.aw_pin_kind[1]``
memory-side ports       +204.9     +12.8     write register file ``ren_in``
======================  =========  ========  ===============================================

The worst setup path of the level is an AXI4 input: ``axi_awlen[5]`` arrives
320 ps after the 318.9-ps reference register, passes an input buffer loaded
with 15 fF, the burst-legality decode (OR4, OR5, OR5), an inverter, an AO32
and a 27-ps hold buffer into the intake's kind register, which is clocked
50 ps before the mean. For a faster grade the decode would move into the
tracker's allocation cycle behind a raw pin register, and hold would be
padded on the short bits only. ``axi_rready`` into the 512 R-data load
enables follows at +24 ps and would want a buffer tree.

The engines are a wall: 111 of 200 listed endpoints lie within 20 ps of
their worst, in the expander's popcount into ``sum_q`` (17 gates, five full
adders) and the compressor's route select. A faster grade needs a table-based
prefix count and one more register in the route select, since sizing cannot
move so many paths.

The compare loop starts at the tag macro, clocked 50 ps early; its typical
access of 240 ps (218 ps before the 10% derate) is about 40% of the path,
followed by nine gates of compare, hit, state select and bypass. More macro
offset (the address path keeps about 150 ps), a characterized SS view of
the macro, or a registered per-way hit (one more response cycle) are the
next steps. The write-back bypass shares the tail of that cone and ends
6.5 ps behind it.

The crossings are bounded by ``set_max_delay 714`` and keep 210 ps; the
memory-side ports keep about 200 ps of setup, first limited by the fan-out
of ``mc_wdata_ready`` into the write register files. Hold is tightest on
scan stitches (+12.6 ps) and on ``mc_rdata_data`` into the return register
(+12.8 ps), which any added clk_mc insertion would reduce.

4. Sign-off
===========

One ``make signoff`` call from a fresh clone at commit fd8eccc took 8,936 s
(2 h 29 min): 300 s for the layout, about 18 min for the own checks and the
views, and the rest for the sign-off command at four jobs. All 11 own steps
passed, and the sign-off run ended SIGNOFF PASS. The following lines are
taken from its output.

::

  SIGNOFF PASS karst_scr: 31 passed; not applicable: frozen, antenna, levels
  PASS  slack        42 of 42 items passed     setup +14.5 ps, hold +12.6 ps
  PASS  sdc          21 of 21 items passed     scan-port tester budget in shift mode
  PASS  ir           2 of 2 items passed       VDD 11.0 mV (1.57%), VSS 11.4 mV (1.63%)
  PASS  clocks       16 of 16 items passed     port skew 7.5 ps (clk_core), 11.2 ps (clk_mc)
  PASS  mutants      2 of 2 items passed       27 of 30 (90%), control 19 of 20 (95%)
  PASS  rebuilt      3 of 3 items passed       LEF equal, 0 Liberty entries differ
  PASS  faults       3 of 3 items passed
  PASS  goals        5 of 5 items passed       die_area_um2 38068 (at most 38100)
  PASS  record       23 of 23 items passed
  figures: power_mw=176.97 cell_area_um2=19964 wire_length_um=1.2147e+06 die_area_um2=38068

The deck ran 258 rules with no judged marker. The mutant survivors are
those of run 06 (2, 12, 22 and 105: fresh_fill stuck at 1, the core reset
synchronizer's first stage, a compressor slot write while idle and the
intake's load on bad bursts), and the rebuilt
check proved the committed views equal to the ones just built. The release
bars (``--release``) were not run on this commit.

5. Landing check
================

The whole landing check (``bash .ci/run``) on a fresh clone with an empty
``build/`` took 2,074 s (34.6 min) at commit b7aea4f with 8 layout threads.
Its one failed step was the early sign-off's sdc check, which wanted a port
budget for the newly clocked scan ports in the configuration; commit fd8eccc
added it. The steps that took longest were the function checks beside the
layout (1,260 s), the faults (1,096 s, beside the own checks), the early
sign-off (998 s) and the views (558 s).
