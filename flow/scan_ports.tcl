# -----------------------------------------------------------------------------
# scan_ports.tcl : the tester's hold budget at the scan ports, for repair
# -----------------------------------------------------------------------------

# The functional constraints bound the scan ports without a hold relation,
# while the shift mode clocks them with the tester budget. The flow repairs in
# the functional mode with scan_en free, so during repair the scan ports get
# the shift mode's minimum delays against the functional clock of the same
# pin, and scan_en gets them against both clocks, as in the shift mode, so
# that the repair sees hold at every scan enable; its tree's nets are kept as
# built (scan_enable.tcl), so a miss there is reported, not padded. A hold
# check compares one edge, so the period does not enter it. No maximum delay
# is set, since scan_en's setup is against the 10-ns shift period, which the
# functional clocks would make 714 ps; the shift mode and the figure check
# time it.

source constraints/tester_budget.tcl

proc scan_ports_hold_budget {} {
  set core_in  [get_ports scan_in_core*]
  set mc_in    [get_ports scan_in_mc*]
  set core_out [get_ports scan_out_core*]
  set mc_out   [get_ports scan_out_mc*]
  unset_path_exceptions -hold -from [concat $core_in $mc_in]
  unset_path_exceptions -hold -to   [concat $core_out $mc_out]
  set core_outside [at_mean_arrival clk_core]
  set mc_outside   [at_mean_arrival clk_mc]
  set_input_delay  {*}$core_outside -min $::tester_scan_in_min $core_in
  set_input_delay  {*}$mc_outside   -min $::tester_scan_in_min $mc_in
  set_output_delay {*}$core_outside -min [expr {-$::tester_scan_out_hold}] $core_out
  set_output_delay {*}$mc_outside   -min [expr {-$::tester_scan_out_hold}] $mc_out
  set_input_delay  {*}$core_outside -min $::tester_scan_en_min [get_ports scan_en]
  set_input_delay  {*}$mc_outside   -min $::tester_scan_en_min -add_delay [get_ports scan_en]
}

# Back to the functional constraints, for the stage's reports
proc scan_ports_functional {} {
  set core_in  [get_ports scan_in_core*]
  set mc_in    [get_ports scan_in_mc*]
  set core_out [get_ports scan_out_core*]
  set mc_out   [get_ports scan_out_mc*]
  unset_input_delay  -min -clock clk_core $core_in
  unset_input_delay  -min -clock clk_mc   $mc_in
  unset_output_delay -min -clock clk_core $core_out
  unset_output_delay -min -clock clk_mc   $mc_out
  unset_input_delay  -min -clock clk_core [get_ports scan_en]
  unset_input_delay  -min -clock clk_mc   [get_ports scan_en]
  set_false_path -hold -from [concat $core_in $mc_in]
  set_false_path -hold -to   [concat $core_out $mc_out]
}
