# swa_top after the capture-reset ECO: the same limits from the specification as swa_top
kind = "block"
kit = "ihp-sg13g2"
cells = 34000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = ["clk_core*"]
modes = ["func"]
period_ns = 9.7
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["clk_cam*"]
modes = ["func"]
period_ns = 13.468
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# clock sources
[[timing.port]]
name = ["clk_*"]
driver = "sg13g2_buf_8"
load_ff = 10.0

# capture ports
[[timing.port]]
name = ["cam*"]
modes = ["func"]
input_ns = [0.0, 5.4]
driver = "sg13g2_buf_4"
load_ff = 10.0

# fetch and completion ports
[[timing.port]]
name = ["fetch_*", "cpl_*"]
modes = ["func"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.9]
driver = "sg13g2_buf_4"
load_ff = 10.0

# doorbells
[[timing.port]]
name = ["db_*"]
modes = ["func"]
output_ns = [0.0, 4.4]
driver = "sg13g2_buf_4"
load_ff = 10.0

# AHB-Lite slave
[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 5.3]
driver = "sg13g2_buf_4"
load_ff = 10.0

# scan shift at 25 MHz
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

# every other port: resets and test controls
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# sustained workload: camera bytes per microsecond with no word lost
[[goal]]
figure = "bench_sustained_mbps"
min = 1188.0

# uncontended fetch latency, request register to first beat
[[goal]]
figure = "bench_max_fetch_latency_cycles"
max = 10

# Outline at the specified utilization of 50% (the top's standard cells at placement, its macros and the
# four partitions over the core), 4:3, with the core margins: measured design area 7.523 mm2 at RTL
# freeze gives a core of 15.05 mm2 and a die of 15.17 mm2.
[[goal]]
figure = "die_area_um2"
max = 15170000
