# -----------------------------------------------------------------------------
# shift.sdc : scan shift mode constraints, picoseconds and femtofarads
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# =============================================================================
# Clocks
# =============================================================================

# The test controller drives its shift clock on both pins. The two trees are
# not balanced against each other, so each pin keeps its own clock.
create_clock -name clk_shift_core -period 10000 [get_ports clk_core]
create_clock -name clk_shift_mc   -period 10000 [get_ports clk_mc]

set_clock_uncertainty -setup 35 [get_clocks {clk_shift_core clk_shift_mc}]
set_clock_uncertainty -hold  8  [get_clocks {clk_shift_core clk_shift_mc}]

# =============================================================================
# Derates
# =============================================================================

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The macros are timed by a typical view alone, so they carry 10% both ways.
set typical_only_macros [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $typical_only_macros
set_timing_derate -late  -cell_delay 1.10 $typical_only_macros

# =============================================================================
# Mode
# =============================================================================

# The mode covers the shift cycles and scan_en's changes around a capture, so
# scan_en is not held: the tester lowers it for a capture cycle and raises it
# after, and each change is timed at every scan enable (scan ports below). A
# capture at the 10-ns shift clock is timed here too, since the scan flops'
# data inputs keep a check that scan_en does not switch off, and it meets by
# nanoseconds; the capture at speed, with scan_en at 0, is the functional
# mode's.

# =============================================================================
# Drivers and loads
# =============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk_core clk_mc}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4.0 [all_outputs]

# =============================================================================
# Scan ports
# =============================================================================

# The scan ports are clocked by the shift clock of their own pin, with the
# tester budget as input and output delays, so that setup and hold into the
# first flop of each chain and at the tester's strobe are timed at SS and FF.
source constraints/tester_budget.tcl
set shift_core_outside [at_mean_arrival clk_shift_core]
set shift_mc_outside   [at_mean_arrival clk_shift_mc]
set_input_delay  {*}$shift_core_outside -min $tester_scan_in_min [get_ports scan_in_core*]
set_input_delay  {*}$shift_core_outside -max $tester_scan_in_max [get_ports scan_in_core*]
set_input_delay  {*}$shift_mc_outside   -min $tester_scan_in_min [get_ports scan_in_mc*]
set_input_delay  {*}$shift_mc_outside   -max $tester_scan_in_max [get_ports scan_in_mc*]
set_output_delay {*}$shift_core_outside -max $tester_scan_out_setup       [get_ports scan_out_core*]
set_output_delay {*}$shift_core_outside -min [expr {-$tester_scan_out_hold}] [get_ports scan_out_core*]
set_output_delay {*}$shift_mc_outside   -max $tester_scan_out_setup       [get_ports scan_out_mc*]
set_output_delay {*}$shift_mc_outside   -min [expr {-$tester_scan_out_hold}] [get_ports scan_out_mc*]

# scan_en drives the scan enables of both domains' flops and the test enables
# of their clock gates. It has the tester budget against each shift clock, the
# second one added, so that the core-domain enables are timed against
# clk_shift_core and the memory-side ones against clk_shift_mc, setup at SS and
# hold at FF.
set_input_delay  {*}$shift_core_outside -min $tester_scan_en_min [get_ports scan_en]
set_input_delay  {*}$shift_core_outside -max $tester_scan_en_max [get_ports scan_en]
set_input_delay  {*}$shift_mc_outside   -min $tester_scan_en_min -add_delay [get_ports scan_en]
set_input_delay  {*}$shift_mc_outside   -max $tester_scan_en_max -add_delay [get_ports scan_en]

# =============================================================================
# AXI4 and memory-side ports
# =============================================================================

# The tester holds the functional pins while the chains shift, and the pin
# registers load through their scan inputs. These paths keep the functional
# bound of one core period and have no hold requirement.
set functional_inputs  [get_ports -filter "direction == input"  {axi_* mc_*}]
set functional_outputs [get_ports -filter "direction == output" {axi_* mc_*}]
set_max_delay 714 -ignore_clock_latency -from $functional_inputs
set_false_path -hold -from $functional_inputs
set_max_delay 714 -ignore_clock_latency -to $functional_outputs
set_false_path -hold -to $functional_outputs

# =============================================================================
# Resets
# =============================================================================

# Both resets assert asynchronously and are released through a reset
# synchronizer in their own domain, so assertion is bounded to one core period
# and has no hold requirement.
set_max_delay 714 -ignore_clock_latency -from [get_ports {rst_core_n rst_mc_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_mc_n}]

# =============================================================================
# Crossings between the two shift clocks
# =============================================================================

# No chain crosses between the domains. The functional crossings keep the
# bound of the functional mode and have no hold relation.
set_max_delay 714 -ignore_clock_latency -from [get_clocks clk_shift_core] -to [get_clocks clk_shift_mc]
set_max_delay 714 -ignore_clock_latency -from [get_clocks clk_shift_mc]   -to [get_clocks clk_shift_core]
set_false_path -hold -from [get_clocks clk_shift_core] -to [get_clocks clk_shift_mc]
set_false_path -hold -from [get_clocks clk_shift_mc]   -to [get_clocks clk_shift_core]

# scan_en's delay against one shift clock also reaches the other domain's
# enables, where the bounds above would count its 3-ns budget into one core
# period. Every path from scan_en is therefore bounded by the shift period
# alone, which for its own clock's pairing is tighter than the setup check
# by the capture clock's latency. The cross pairing keeps no hold, as above.
# A path that starts at the port is matched by -from the port, not by
# -through it.
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks clk_shift_mc]
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks clk_shift_core]
