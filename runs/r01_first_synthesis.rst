.. ----------------------------------------------------------------------------
.. r01_first_synthesis.rst : engine count from the first synthesis
.. ----------------------------------------------------------------------------

==============================
Run 01: first synthesis, count
==============================

The whole RTL (commit 283d123, all six units and 19 macros) was synthesized
at SS with ENGINES = 4, the planned count. The specification asks for the
engine count, within 2 to 4, that brings the cell count nearest 80,000. The
same RTL and settings were then synthesized with ENGINES = 3.

The following table gives the counts, macros excluded. Slack is from
synthesis with ideal clocks and no wires.

=======  ========  =========  ==========  =================
ENGINES  Cells     Registers  Area (um2)  Worst slack (ps)
=======  ========  =========  ==========  =================
4        93,297    30,028     22,751      -433
3        82,872    25,818     20,798      -411
=======  ========  =========  ==========  =================

One engine is about 10,400 cells, so two engines would give about 72,000.
Three engines come nearest 80,000, and ENGINES was set to 3 (commit
15cbebe). The sparse read rate is then 48 B per core cycle, 16 B per engine,
which the workload run measures as 48.00. With the finished metadata cache
(commit 25bec5e) the count at three engines is 81,567 cells and 25,926
registers.

The worst path at ENGINES = 4 ran from the read queue's head pointer in the
metadata cache, through the dispatch decision and the response builder's
zero-tile load, into the 512-bit R data register (1,097 ps of 714). The
metadata cache's dispatch outputs were then taken from registers (commit
25bec5e), which moved that path to -104 ps at synthesis. The remaining
groups of late paths are the write-back path from the tracker into the
memory side's staging register and the read-FIFO pop from the response
builder (about -250 ps each at synthesis), which are being restructured in
the RTL.
