# wight_array_w64: limits from the specification, for the derivative whose four
# context memories are each built of two 256x64 SRAM halves
kind = "block"
kit = "asap7"
cells = 34000

# 3% at 1.25 times peak power is 2.4% at peak, shared as 0.4% tile and 2.0% top
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# each 256x64 half counts 3 mW: half of the 5 mW of a 256x128 context SRAM for its
# array and I/O, with a decoder and control of its own, so 24 mW for the four memories
[power]
macro_mw.fakeram_256x64 = 3.0

# clk_core at 1.06 GHz, setup uncertainty 3% of the period
[[timing.clock]]
name = "clk_core"
modes = ["func", "array_off"]
period_ns = 0.943
uncertainty_ns = [0.010, 0.0283]

# AHB-Lite fabric clock
[[timing.clock]]
name = "hclk"
modes = ["func", "array_off"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.075]

# scan shift at 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# AXI4-Stream in and out
[[timing.port]]
name = ["s_axis_*", "m_axis_*"]
modes = ["func", "array_off"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.425]

# AHB-Lite and its interrupt
[[timing.port]]
name = ["ahb_*", "irq"]
modes = ["func", "array_off"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# drivers and loads at the SoC
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# one 64-bit beat in and out per cycle, 48 multiply-accumulates in simplex
[[goal]]
figure = "bench_macs_per_cycle"
min = 48.0

# outline with the strip at 52% utilization, as for wight_array: 4,607 um2 of top
# cells and eight 702 um2 SRAM halves (the area of four 256x128 SRAMs), 5% allowed
# for cell growth, under a 383.44 um wide tile array of two 85.86 um rows with 10 um channels
[[goal]]
figure = "die_area_um2"
max = 92500.0
