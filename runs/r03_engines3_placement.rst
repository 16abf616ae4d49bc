.. ----------------------------------------------------------------------------
.. r03_engines3_placement.rst : placement at three engines
.. ----------------------------------------------------------------------------

=====================================
Run 03: placement at three engines
=====================================

Commit 15cbebe (ENGINES = 3, 81,567 cells) was laid out with the same flow.
The core came to 224.21 x 149.58 um at 61.9% utilization, 71.4% after
placement. The floorplan check passed, with 25,922 of 25,926 flip-flops in
ten chains (the four left out are the reset synchronizers).

.. image:: img/r03_placed_engines3.png
   :width: 480

Setup missed by 169.3 ps (TNS -87.6 ns) and hold met by 20.4 ps with ideal
clocks. The worst path is the compare stage itself:

::

  u_meta.u_data_lo.u_macro/rd_out[16]    239.8   macro, 10% derate
  ... 9 gates of tag compare and select  541.2
  load_slew18210 (BUFx2)                 603.2
  _123342_ (AOI21x1, 11.6 fF)            782.3
  u_meta.u_queue.entry_data[3]/D         795.5   required 626.2
  slack                                 -169.3   wire 227.5 ps over 197 um

The placer spread the metadata cache's logic away from the macro column, so
the tag compare and the read-queue registers sit about 200 um from the
macro pins. The plan places that logic in the channel beside the metadata
macros. Next: a placement region for the metadata cache's logic beside its
macros, and the 50 ps early clock of the metadata macros at the clock tree.
The second group, from the read queue to the response builder's queue
(-99 ps, 476 ps of logic), is being restructured in the RTL.
