# wight_tile, scan shift at 100 MHz (ps, fF)

# clk_core
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 300 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Shift holds scan_en high, so every flip-flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Test mode is high for the whole scan test.
set_case_analysis 1 [get_ports test_mode]

source constraints/wight_tile/ports.sdc
