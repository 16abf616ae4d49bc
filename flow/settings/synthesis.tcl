# -----------------------------------------------------------------------------
# synthesis.tcl : cells kept out of synthesis and repair
# -----------------------------------------------------------------------------

# =============================================================================
# Synthesis
# =============================================================================

# DFFHQx4 and DFFLQx4 have no scan twin. Scan flops and clock gates come only
# from the scan step and the RTL. Thin cells crowd the pins.
set dont_use {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  SDF*
  ICG*
  DFFHQx4*
  DFFLQx4*
  DFF*_ASAP7_75t_SL
  DHL*_ASAP7_75t_SL
  DLL*_ASAP7_75t_SL
}
