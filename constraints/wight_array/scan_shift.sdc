# wight_array, scan shift at 100 MHz on both clocks (ps, fF)

# clk_core
set core_period 10000
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 300 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# hclk
set bus_period 10000
create_clock -name hclk -period $bus_period [get_ports hclk]
set_clock_uncertainty -setup 300 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]

# Shift holds scan_en high, so every flip-flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Test mode is on for the whole scan test, so the tiles' clock gate is open and the clamps follow power-good.
set_case_analysis 1 [get_ports test_mode]

# Every port gets 40% of the shift period.
set stream_input [expr {0.4 * $core_period}]
set stream_output [expr {0.4 * $core_period}]
set bus_input [expr {0.4 * $bus_period}]
set bus_output [expr {0.4 * $bus_period}]
set core_scan_budget [expr {0.4 * $core_period}]
set bus_scan_budget [expr {0.4 * $bus_period}]
source constraints/wight_array/ports.sdc
