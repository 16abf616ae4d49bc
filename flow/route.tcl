# -----------------------------------------------------------------------------
# route.tcl : global and detailed routing, extraction and netlist
# -----------------------------------------------------------------------------

set stage_start [clock seconds]
set stage_corners {slow fast}
set clock_tree_built 1
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/query.tcl

set_dont_use $dont_use
set_propagated_clock [all_clocks]

# =============================================================================
# Global route
# =============================================================================

foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $stage_out/congestion.rpt -verbose
estimate_parasitics -global_routing

# =============================================================================
# Fill
# =============================================================================

# Every row is filled before the wires are drawn, since a filler placed after
# them can break spacing.
filler_placement $fill_cells
global_connect
check_placement -verbose

# =============================================================================
# Detailed route
# =============================================================================

detailed_route \
  -output_drc $stage_out/route_drc.rpt \
  -bottom_routing_layer $route_bottom_layer \
  -top_routing_layer $route_top_layer \
  -verbose 1
set antenna_violations [check_antennas -report_file $stage_out/antenna.rpt]

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db  $stage_out/karst_scr.odb
write_def $stage_out/karst_scr.def
write_verilog -remove_cells $netlist_leave_out $stage_out/karst_scr.v

source [file dirname [info script]]/routed_reports.tcl

run_hook route
