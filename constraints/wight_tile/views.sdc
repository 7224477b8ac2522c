# wight_tile clock for the timing views (ps)
# Views carry the block's own delays alone, and the top adds drivers, loads, derates and
# uncertainty. A driving cell here would also enter every arc from clk_core.

create_clock -name clk_core -period 943 [get_ports clk_core]
set_propagated_clock [get_clocks clk_core]
