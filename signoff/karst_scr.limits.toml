# Karst-SCR sign-off limits, from the specification

kind = "block"
kit  = "asap7"

# Planned size: twice the 80,000-instance estimate, as a ceiling
cells = 160000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Macro power for the static drop analysis
[power.macro_mw]
fakeram_256x128   = 3.0
fakeram_256x64    = 2.0
fakeregfile_64x64 = 1.2

# Clocks
[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 0.714
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name           = "clk_mc"
modes          = ["func"]
period_ns      = 1.25
uncertainty_ns = [0.008, 0.035]

# Shift clocks on both clock pins
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

# AXI4 slave toward the NoC
[[timing.port]]
name      = "axi_*"
modes     = ["func"]
input_ns  = [0.0, 0.320]
output_ns = [0.0, 0.320]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# Memory-side port toward the HBM controller, on clk_mc
[[timing.port]]
name      = "mc_*"
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# Clock pins
[[timing.port]]
name    = "clk_*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Every other port, in every mode
[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Sustained all-sparse read response, per engine, from the workload run
[[goal]]
figure = "sparse_read_bytes_per_engine_cycle"
value  = "bench_sparse_read_bytes_per_cycle / bench_engines"
min    = 16.0

# Engine count within its accepted range
[[goal]]
figure = "bench_engines"
min    = 2
max    = 4

# Zero-tile read that hits the metadata cache, cycles from acceptance to first beat, worst run
[[goal]]
figure = "bench_max_zero_hit_latency_cycles"
max    = 6

# Outline at the RTL freeze: 237.76 x 160.11 um, 62% utilization at the floorplan
[[goal]]
figure = "die_area_um2"
max    = 38100
