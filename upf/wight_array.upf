# wight_array power intent: the strip on VDD, the eight tiles on VDD_ARR, VSS shared

set_scope .

# domains
create_power_domain PD_TOP -include_scope
create_power_domain PD_ARRAY -elements {u_tile_0_0 u_tile_0_1 u_tile_1_0 u_tile_1_1 u_tile_2_0 u_tile_2_1 u_tile_3_0 u_tile_3_1}

# supplies
create_supply_port VDD -direction in
create_supply_port VDD_ARR -direction in
create_supply_port VSS -direction in
create_supply_net VDD
create_supply_net VDD_ARR
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VDD_ARR -ports VDD_ARR
connect_supply_net VSS -ports VSS
set_domain_supply_net PD_TOP -primary_power_net VDD -primary_ground_net VSS
set_domain_supply_net PD_ARRAY -primary_power_net VDD_ARR -primary_ground_net VSS

# power states
# VDD_ARR is cut by the board's latch-up limiter, with or without warning.
add_power_state PD_TOP.primary -state ON {-supply_expr {power == FULL_ON && ground == FULL_ON}}
add_power_state PD_ARRAY.primary -state ON {-supply_expr {power == FULL_ON && ground == FULL_ON}}
add_power_state PD_ARRAY.primary -state OFF {-supply_expr {power == OFF && ground == FULL_ON}}
add_power_state PD_ARRAY -state ARRAY_ON {-logic_expr {PD_ARRAY.primary == ON}}
add_power_state PD_ARRAY -state ARRAY_OFF {-logic_expr {PD_ARRAY.primary == OFF}}

# isolation
# The clamps are in the RTL (wight_clamp, an AND gate on VDD beside each tile pin), so
# the strategy names them rather than asking for new cells. Their enable is
# clamp_enable: the release flip-flop in functional modes, pm_arr_pgood in test mode.
set_isolation iso_array_outputs -domain PD_ARRAY -applies_to outputs -clamp_value 0 \
  -isolation_power_net VDD -isolation_ground_net VSS \
  -isolation_signal clamp_enable -isolation_sense low -location parent
use_interface_cell iso_array_clamps -strategy iso_array_outputs -domain PD_ARRAY \
  -lib_cells {AND2x2_ASAP7_75t_R}

# Links between neighbouring tiles stay inside PD_ARRAY and take no isolation, because
# both ends lose power together. Signals from the strip into the tiles are parked at 0
# by the sequencer while the array is off, so they need no isolation either.
