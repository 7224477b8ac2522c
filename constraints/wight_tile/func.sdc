# wight_tile, functional mode (ps, fF)

# clk_core
create_clock -name clk_core -period 943 [get_ports clk_core]
set_clock_uncertainty -setup 28.3 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Scan is off in functional mode, so the chains and the clock gates' test enables stay idle.
set_case_analysis 0 [get_ports scan_en]
# Test mode is low outside the scan test.
set_case_analysis 0 [get_ports test_mode]

source constraints/wight_tile/ports.sdc
