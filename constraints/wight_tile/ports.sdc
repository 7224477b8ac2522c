# wight_tile port budgets, shared by every mode (ps, fF)

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports {nb_n_out nb_e_out nb_s_out nb_w_out scan_out}]
set_load 20 [get_ports st_*]

# Budgets count from the mean clock arrival at the tile's registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# neighbour links and scan chains, tile to tile across a channel
# Each side keeps its own part within 400 ps for setup. For hold each side gives at least
# 26 ps, half of the 10 ps uncertainty, 20 ps of neighbour skew and 22 ps of OCV at FF.
# The checks here add the 10 ps uncertainty to the 16 ps below.
set link_inputs [get_ports {nb_n_in nb_e_in nb_s_in nb_w_in scan_in}]
set link_outputs [get_ports {nb_n_out nb_e_out nb_s_out nb_w_out scan_out}]
set_input_delay {*}$outside -max 515 $link_inputs
set_input_delay {*}$outside -min -16 $link_inputs
set_output_delay {*}$outside -max 515 $link_outputs
set_output_delay {*}$outside -min -16 $link_outputs

# top interface
# The tile keeps its part within 300 ps, and the top fixes hold on its own side.
set control_inputs [get_ports {rst_n cfg_valid cfg_addr cfg_data ctl_adv ctl_ctx_sel ctl_dem_mask ctl_threshold scan_en test_mode}]
set status_outputs [get_ports st_*]
set_input_delay {*}$outside -max 615 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max 615 $status_outputs
set_output_delay {*}$outside -min 0 $status_outputs
