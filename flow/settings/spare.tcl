# -----------------------------------------------------------------------------
# spare.tcl : spare cell groups for metal-only fixes
# -----------------------------------------------------------------------------

# =============================================================================
# Spare cells
# =============================================================================

# Every spare cell and net is named with this prefix, and the scan steps, the
# checks and the equivalence jobs find the spares by it.
set spare_prefix        spare_

# The spare area is this share of the cell area after global placement (cells
# and taps, macros aside), so the group count follows the design; the groups
# are the same, each spare_group below and one tie cell.
set spare_share         0.01

# One group: cell and count, RVT. The kit has no multiplexer cell, so AO22x1
# with one of the inverters on its select is the 2:1 multiplexer. SDFHx1 is
# the scan flop that the scan step puts in for DFFHQNx1.
set spare_flavour       R
set spare_group {
  INVx2    2
  BUFx2    2
  NAND2x1  2
  NOR2x1   2
  AO21x1   1
  OA21x2   1
  AOI21x1  1
  OAI21x1  1
  AO22x1   1
  SDFHx1   2
}

# Every input of a group is tied low by the group's own tie cell, outputs stay
# open. A spare flop thus has its clock, data, scan input and scan enable low.
set spare_tie_cell      TIELOx1
set spare_tie_pin       L

# The groups are spread by weighted bisection of the placed cells. The cells
# of these units, their registers by name and the gates that feed those
# registers, count this many times their area, so the groups are that much
# denser over the engines, the metadata cache and the commit logic.
set spare_dense_units   {{^g_engine\[[0-9]+\]\.u_engine\.} {^u_meta\.} {^u_order\.}}
set spare_dense_weight  3.0

# A group is laid out in this many rows at its place, before legalization.
set spare_group_rows    3

# Spare cells that a metal-only fix has wired in, by name. The spare check
# holds only the others to their ties and open outputs, and the list marks
# these as used. Release 1.0 has used none.
set spare_used          {}
