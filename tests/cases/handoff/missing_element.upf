# wight_tile power intent with a domain over an instance that the netlist lacks

set_scope .

create_power_domain PD_TILE -elements {u_voter_9}

create_supply_port VDD -direction in
create_supply_port VSS -direction in
create_supply_net VDD
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VSS -ports VSS
set_domain_supply_net PD_TILE -primary_power_net VDD -primary_ground_net VSS

add_power_state PD_TILE.primary -state ON {-supply_expr {power == FULL_ON && ground == FULL_ON}}
add_power_state PD_TILE.primary -state OFF {-supply_expr {power == OFF && ground == FULL_ON}}
