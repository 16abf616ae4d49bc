# -----------------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of karst_scr at the slow corner
# -----------------------------------------------------------------------------

# words: settings file, SDC, output folder, ENGINES, then the RTL files
lassign $argv settings sdc out engines
set rtl_files [lrange $argv 4 end]
source $settings

set_thread_count $threads

# =============================================================================
# Libraries
# =============================================================================

# The first library sets the units, so cells come before the macros.
foreach lib [concat $slow_cell_libs $macro_libs] {
  read_liberty $lib
}
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  read_lef $lef
}
set_dont_use $dont_use
set_tie_cells -high [list [lindex $tie_cells 0] H] -low [list [lindex $tie_cells 1] L]

# =============================================================================
# Design
# =============================================================================

# Registers keep their names and polarity and are neither joined nor dropped
# as constant, so that the RTL check of sign-off and the equivalence check can
# pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_core_n rst_mc_n}

read_rtl -top karst_scr -parameter ENGINES=$engines {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc

# =============================================================================
# Build
# =============================================================================

synthesize -effort high -stages $out/stages

report_results                        > $out/results.rpt
report_cell_usage                     > $out/cells.rpt
report_checks -path_count 20          > $out/paths.rpt
write_netlist $out/karst_scr.v
