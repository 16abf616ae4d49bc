# -----------------------------------------------------------------------------
# pdn.tcl : power grid straps and vias
# -----------------------------------------------------------------------------

# =============================================================================
# Power grid
# =============================================================================

set rail_width          0.018
set rail_pitch          0.540

# Run 05 read 43 mV at cells beside the FIFO macros, whose rails met a core
# M5 strap only 9 um away, and 15 to 30 mV elsewhere at 0.12 um on a 10.8 um
# pitch. Twice as many straps, wider, keep every cell within 2.7 um of one.
set strap_m5_width      0.216
set strap_m5_spacing    0.072
set strap_m5_pitch      5.4
set strap_m5_offset     0.300
set strap_m6_width      0.288
set strap_m6_spacing    0.096
set strap_m6_pitch      10.8
set strap_m6_offset     0.513

# The M5 straps carry their current to the nearest M8 crossing, so M8 runs at
# a quarter of the M9 pitch. A register file draws about 10 mA in the workload
# (7.3 mW by its Liberty), and with two crossings over its 28 um its own grid
# dropped 40 mV; four crossings and a 1-um macro strap pitch bring that to 12.
set mesh_width          1.6
set mesh_spacing        1.0
set mesh_m8_pitch       6.25
set mesh_m9_pitch       25.0
set mesh_offset         4.0

set macro_strap_width   0.216
set macro_strap_pitch   1.0
set macro_strap_offset  0.6

# Stacks through V6 and the M8 to M9 cuts need wider pitches than pdngen's
# default arrays, or the deck's via spacing rules fail.
set v6_cut_pitch        0.078
set v8_cut_pitch        0.114

# A stacked via as tall as an M8 strap leaves M6 pads over the M6 maximum
# width (0.64 um), so the stacks hold at most seven rows of cuts, about
# 0.55 um of metal.
set stack_max_rows      7
