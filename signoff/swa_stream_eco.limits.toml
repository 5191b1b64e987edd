# swa_stream after the capture-reset ECO: the same limits from the specification as swa_stream
kind = "block"
kit = "ihp-sg13g2"
cells = 30000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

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

# Outline at the specified utilization of 52% (standard cells at placement and macros over the core),
# 2:1, with the core margins: measured placed area 876,100 um2 at RTL freeze gives a core of 1.685 mm2
# and a die of 1.727 mm2.
[[goal]]
figure = "die_area_um2"
max = 1730000
