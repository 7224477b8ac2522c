# wight_array with the array off: the strip alone on VDD, clamps set (ps, fF)

# clk_core
set core_period 943
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 28.3 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# hclk, asynchronous to clk_core
set bus_period 2500
create_clock -name hclk -period $bus_period [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]

# Scan is off with the array off.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off with the array off, so the clamps follow the sequencer.
set_case_analysis 0 [get_ports test_mode]
# The sequencer sits in OFF: its clamp release is clear, so every clamp passes 0 and no tile output reaches the strip.
set_case_analysis 1 [get_pins {u_sequencer.clamp_release*/QN}]
# In OFF the tiles' clock gate is shut and the tiles' inputs are parked at 0.
set_case_analysis 1 [get_pins {u_sequencer.array_live*/QN}]

# budgets
set stream_input 380
set stream_output 425
set bus_input 1250
set bus_output 1250
set core_scan_budget [expr {0.4 * $core_period}]
set bus_scan_budget [expr {0.4 * $bus_period}]
source constraints/wight_array/ports.sdc
