# -----------------------------------------------------------------------------
# func.sdc : functional mode constraints, picoseconds and femtofarads
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# =============================================================================
# Clocks
# =============================================================================

create_clock -name clk_core -period 714  [get_ports clk_core]
create_clock -name clk_mc   -period 1250 [get_ports clk_mc]

set_clock_uncertainty -setup 20 [get_clocks clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_mc]
set_clock_uncertainty -hold  8  [get_clocks {clk_core clk_mc}]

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

# Scan enable is held low in functional mode; shift is timed in its own mode.
set_case_analysis 0 [get_ports scan_en]

# =============================================================================
# Drivers and loads
# =============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk_core clk_mc}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4.0 [all_outputs]

# =============================================================================
# clk_core interfaces
# =============================================================================

set core_outside [at_mean_arrival clk_core]

# AXI4 slave toward the NoC
set axi_inputs  [get_ports -filter "direction == input"  axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay  {*}$core_outside -max 320 $axi_inputs
set_input_delay  {*}$core_outside -min 0   $axi_inputs
set_output_delay {*}$core_outside -max 320 $axi_outputs
set_output_delay {*}$core_outside -min 0   $axi_outputs

# =============================================================================
# clk_mc interfaces
# =============================================================================

set mc_outside [at_mean_arrival clk_mc]

# memory-side port toward the HBM controller
set mc_inputs  [get_ports -filter "direction == input"  mc_*]
set mc_outputs [get_ports -filter "direction == output" mc_*]
set_input_delay  {*}$mc_outside -max 500 $mc_inputs
set_input_delay  {*}$mc_outside -min 0   $mc_inputs
set_output_delay {*}$mc_outside -max 500 $mc_outputs
set_output_delay {*}$mc_outside -min 0   $mc_outputs

# =============================================================================
# Scan ports
# =============================================================================

# The chains are idle in this mode. The tester holds the scan inputs and does
# not observe the scan outputs, so their paths are bounded to one core period
# and have no hold requirement.
set scan_inputs  [get_ports {scan_in_core* scan_in_mc*}]
set scan_outputs [get_ports {scan_out_core* scan_out_mc*}]
set_max_delay 714 -ignore_clock_latency -from $scan_inputs
set_false_path -hold -from $scan_inputs
set_max_delay 714 -ignore_clock_latency -to $scan_outputs
set_false_path -hold -to $scan_outputs

# =============================================================================
# Resets
# =============================================================================

# Both resets assert asynchronously and are released through a reset
# synchronizer in their own domain, so assertion is bounded to one core period
# and has no hold requirement.
set_max_delay 714 -ignore_clock_latency -from [get_ports {rst_core_n rst_mc_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_mc_n}]

# =============================================================================
# Crossings between clk_core and clk_mc
# =============================================================================

# Gray pointers, pointer-qualified words and synchronized flags cross here.
# Each path is bounded to one core period, whatever the clock trees add, and
# has no hold relation between the asynchronous clocks.
set_max_delay 714 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_mc]
set_max_delay 714 -ignore_clock_latency -from [get_clocks clk_mc]   -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_mc]
set_false_path -hold -from [get_clocks clk_mc]   -to [get_clocks clk_core]
