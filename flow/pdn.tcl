# -----------------------------------------------------------------------------
# pdn.tcl : power grid, M1 rails to the M8 and M9 mesh
# -----------------------------------------------------------------------------

source [file dirname [info script]]/load.tcl

# =============================================================================
# Supplies
# =============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# =============================================================================
# Core grid
# =============================================================================

# M7 carries no straps, since it is kept for signals. The M5 straps reach the
# M8 mesh through stacked vias, whose M6 and M7 metal is kept at minimum width:
# pads as tall as the M8 strap break the M6 maximum width rule.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}

add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -spacing $strap_m5_spacing \
  -pitch $strap_m5_pitch -offset $strap_m5_offset
add_pdn_stripe -grid core -layer M6 -width $strap_m6_width -spacing $strap_m6_spacing \
  -pitch $strap_m6_pitch -offset $strap_m6_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing \
  -pitch $mesh_m8_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing \
  -pitch $mesh_m9_pitch -offset $mesh_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $v6_cut_pitch \
  -min_width_layers {M6 M7} -max_rows $stack_max_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $v8_cut_pitch

# =============================================================================
# Macro grids
# =============================================================================

# Every macro has its supply pins as M4 bars across its width. Dense M5 straps
# pick them up and rise to the M8 mesh over the macro. Without that lift the
# macro current runs sideways along the M6 straps to the nearest core M5 strap,
# which cost a row of FIFO macros 50% of the supply.
set macro_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch -exact $macro_masters [$master getName]] < 0} {
    lappend macro_masters [$master getName]
  }
}
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters \
  -orient {R0 MY} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid macros -layer M5 -width $macro_strap_width \
  -pitch $macro_strap_pitch -offset $macro_strap_offset
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch $v6_cut_pitch \
  -min_width_layers {M6 M7} -max_rows $stack_max_rows

pdngen

# =============================================================================
# Results
# =============================================================================

check_power_grid -net VDD
check_power_grid -net VSS

write_db  $stage_out/karst_scr.odb
write_def $stage_out/karst_scr.def
