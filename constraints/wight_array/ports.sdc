# wight_array ports, budgets and crossings shared by every mode (ps, fF)
# The mode's file sets the clocks, the case analysis and the budgets used here.

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay
# The context SRAMs (one 256x128, or two 256x64 halves) have a typical view only, so they
# take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_*]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set bus_clock [at_mean_arrival hclk]

# AXI4-Stream
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready}]
set stream_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_input_delay {*}$core_clock -max $stream_input $stream_inputs
set_input_delay {*}$core_clock -min 0 $stream_inputs
set_output_delay {*}$core_clock -max $stream_output $stream_outputs
set_output_delay {*}$core_clock -min 0 $stream_outputs

# power manager acknowledge
# It leaves a clk_core register and the power manager synchronizes it; it
# takes the stream outputs' budget.
set_output_delay {*}$core_clock -max $stream_output [get_ports pm_arr_on_ack]
set_output_delay {*}$core_clock -min 0 [get_ports pm_arr_on_ack]

# AHB-Lite and its interrupt
set bus_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set bus_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp irq}]
set_input_delay {*}$bus_clock -max $bus_input $bus_inputs
set_input_delay {*}$bus_clock -min 0 $bus_inputs
set_output_delay {*}$bus_clock -max $bus_output $bus_outputs
set_output_delay {*}$bus_clock -min 0 $bus_outputs

# scan chains
# Chains 0 to 6 shift on clk_core, chain 7 on hclk.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max $core_scan_budget $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max $core_scan_budget $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
set_input_delay {*}$bus_clock -max $bus_scan_budget [get_ports {scan_in[7]}]
set_input_delay {*}$bus_clock -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$bus_clock -max $bus_scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$bus_clock -min 0 [get_ports {scan_out[7]}]

# asynchronous inputs
# The resets, power-good and power request enter through synchronizers (and
# power-good also clears the clamp release and alive flip-flops directly).
# Each is bounded by one period of the clock that samples it and has no hold check.
set core_async [get_ports {rst_core_n pm_arr_pgood pm_arr_on_req}]
set_max_delay -ignore_clock_latency $core_period -from $core_async
set_false_path -hold -from $core_async
set_max_delay -ignore_clock_latency $bus_period -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]

# clk_core and hclk crossings
# The AHB bridge's request and acknowledge pass 2-flop synchronizers and the
# address, write data and read data they qualify are held. Each crossing is
# bounded by one period of the receiving clock and has no hold check.
set_max_delay -ignore_clock_latency $bus_period -from [get_clocks clk_core] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks hclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]
