.. ----------------------------------------------------------------------------
.. r02_first_placement.rst : first placement at four engines
.. ----------------------------------------------------------------------------

================================
Run 02: first placement, FIFO row
================================

The RTL of about 08:45 (between commits 79eed88 and 25bec5e) with
ENGINES = 4 was taken through floorplan, power grid, scan insertion,
placement, scan stitching and detailed placement with repair. Synthesis gave
94,413 cells. The core was sized for 61.9% utilization (235.87 x 157.41 um),
and the placed design reached 71.7% after taps, port buffers and repair.

With the two rows of register files 8 um from the east edge, setup missed by
95.4 ps (TNS -60.4 ns). The read FIFO's show-ahead path and the engines' feed
ran across the whole width. The row was moved west in steps, still north
centre and east as the plan gives. The following table gives the result of
each position.

===========================  =========  =========
FIFO block, from east edge    WNS (ps)   TNS (ns)
===========================  =========  =========
8 um                          -95.4      -60.4
40 um                         worse than 8 um
60 um                         -44.3      -13.6
75 um and 90 um               worse than 60 um
===========================  =========  =========

The 60 um position was kept. Hold with ideal clocks was +20.6 ps. Timing
repair at placement took setup from -225 ps (2,675 endpoints) to the
figures above for 0.5% more cell area. The worst remaining path was the
zero-tile load from the read queue to the R register, with 16 gates, 8 repair
buffers and 158 um of wire. Scan insertion swapped 30,185 flip-flops and
built 8 core chains of about 3,513 flops and 2 memory-side chains of 1,039.
The floorplan check passed.
