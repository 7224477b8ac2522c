# wight_array clocks for the timing views (ps)
# As for the tile, the views carry the block's own delays alone, and the SoC adds drivers,
# loads, derates and uncertainty. A driving cell here would also enter every arc.

create_clock -name clk_core -period 943 [get_ports clk_core]
create_clock -name hclk -period 2500 [get_ports hclk]
set_propagated_clock [all_clocks]
