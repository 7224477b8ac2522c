# wight_tile power intent: one domain on the switchable array supply

set_scope .

create_power_domain PD_TILE -include_scope

create_supply_port VDD -direction in
create_supply_port VSS -direction in
create_supply_net VDD
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VSS -ports VSS
set_domain_supply_net PD_TILE -primary_power_net VDD -primary_ground_net VSS

# The tile's supply pins join VDD_ARR at the top, which the board can cut at any time.
add_power_state PD_TILE.primary -state ON {-supply_expr {power == FULL_ON && ground == FULL_ON}}
add_power_state PD_TILE.primary -state OFF {-supply_expr {power == OFF && ground == FULL_ON}}
