# Brooklime-VFE sign-off limits
kind = "block"
kit = "asap7"

# Ceiling on synthesized cells: twice the planned 88,000
cells = 176000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Supply estimates for the SRAMs
[power]
macro_mw.fakeram_256x128 = 1.6
macro_mw.fakeram7_256x34 = 0.7
macro_mw.fakeram7_256x32 = 0.7

# Functional clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# Scan shift clocks
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.021]

# Point stream from the DMA, north edge
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.290]
output_ns = [0.0, 0.290]

# Backbone port and status, south edge
[[timing.port]]
name = ["bb_*", "stat_*"]
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]

# Configuration ring, west edge
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Sustained workload rate at L = 2
[[goal]]
figure = "bench_points_per_cycle"
min = 1.4

# Outline frozen at RTL freeze: die 499.608 x 114.750 um, core 495.288 x 110.430 um (4.49:1, 62% start)
[[goal]]
figure = "die_area_um2"
min = 57329
max = 57331
