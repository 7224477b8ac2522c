# wight_tile: limits from the specification
kind = "block"
kit = "asap7"
cells = 56000

# 3% at 1.25 times peak power is 2.4% at peak, shared as 0.4% tile and 2.0% top
[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M5"
top_supply_layer = "M6"

# clk_core at 1.06 GHz, setup uncertainty 3% of the period
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.010, 0.0283]

# scan shift at 100 MHz
[[timing.clock]]
name = "clk_core"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# outline at 56% utilization: 3,913 um2 of cells at RTL freeze, 3% allowed for growth
[[goal]]
figure = "die_area_um2"
max = 7600.0
