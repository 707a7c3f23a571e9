# DITSO-RGBIR sign-off limits, from the requirements' sections Size, Latency, Targets and Exit criteria

kind = "block"
kit = "ihp-sg13g2"

# planned size is about 31,000 cells; the ceiling is twice that
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# core clock 148.5 MHz and APB clock 50 MHz in functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.734
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.2]

# scan shift at 25 MHz on both clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# pixel input from the adjacent D-PHY receiver
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 2.7]

# output to the ISP across a channel
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
output_ns = [0.0, 3.4]

# APB4 on pclk
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# SRAM BIST ports on the core clock
[[timing.port]]
name = "bist_*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# sustained workload: 1280 x 24 crop with full horizontal blanking
[[goal]]
figure = "bench_cycles"
max = 49999

# latency at the planned height of 5 rows: three line times of 1650 cycles plus 56
[[goal]]
figure = "bench_latency_cycles"
max = 5006

# one pixel per cycle across every output line, in every run
[[goal]]
figure = "bench_max_stall_cycles"
max = 0

# outline frozen with the RTL: the L-shaped die's bounding box of 2005.44 x 1542.66 um
[[goal]]
figure = "die_area_um2"
max = 3093713
