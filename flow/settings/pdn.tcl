# -----------------------------------------------------------------------------
# pdn.tcl : power grid straps and vias
# -----------------------------------------------------------------------------

# =============================================================================
# Power grid
# =============================================================================

set rail_width          0.018
set rail_pitch          0.540

set strap_m5_width      0.12
set strap_m5_spacing    0.072
set strap_m5_pitch      10.8
set strap_m5_offset     0.300
set strap_m6_width      0.288
set strap_m6_spacing    0.096
set strap_m6_pitch      10.8
set strap_m6_offset     0.513

# The M5 straps carry each cell row's current to the nearest M8 crossing, so
# M8 runs at half the M9 pitch: at 25 um the straps alone dropped about 24 mV.
set mesh_width          1.6
set mesh_spacing        1.0
set mesh_m8_pitch       12.5
set mesh_m9_pitch       25.0
set mesh_offset         4.0

set macro_strap_width   0.216
set macro_strap_pitch   2.0
set macro_strap_offset  0.6

# Stacks through V6 and the M8 to M9 cuts need wider pitches than pdngen's
# default arrays, or the deck's via spacing rules fail.
set v6_cut_pitch        0.078
set v8_cut_pitch        0.114

# A stacked via as tall as an M8 strap leaves M6 pads over the M6 maximum
# width (0.64 um), so the stacks hold few rows of cuts.
set stack_max_rows      4
