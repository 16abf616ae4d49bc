# -----------------------------------------------------------------------------
# floorplan.tcl : outline, macro and pin placement
# -----------------------------------------------------------------------------

# =============================================================================
# Floorplan
# =============================================================================

# The outline is frozen at the RTL freeze: the core below is the one that the
# 62% utilization target and the 1.5 aspect gave then (die 237.762 x 160.11 um).
# core_utilization and core_aspect size the core only when core_size is empty.
set core_utilization 0.62
set core_aspect      1.5
set core_size        {233.442 155.79}
set core_margin      2.16

# Two-clock FIFO rows, north centre and east. The block stands just east of
# the centre line, since the read queue in the metadata channel drives the
# read ports across the die.
set fifo_pin_channel    4.0
set fifo_north_gap      16.2
set fifo_east_gap       60.0
set fifo_row_gap        0.0

# FIFO rows from north to south. The write row lies nearer the memory-side
# pins, and the read row below it, over the engines.
set fifo_row_order      {write read}

# metadata columns, west edge
set metadata_channel    13.0
set metadata_west_gap   0.0

set macro_halo          1.0

# Macros side by side or stacked keep this gap, since their obstructions on
# M1 to M4 reach their edges and abutting ones break metal spacing.
set macro_gap           0.54
set tap_distance        25
set pin_corner_span     4.0
set pin_mid_span        6.0
