# Tile clock tree and timing repair

set ::env(CORNERS) "slow fast"
source flow/common/setup.tcl
read_db $::env(OUT_DIR)/3_place.odb
source flow/tile/constraints.tcl

# Clock wires run on M4 and M5; the platform's clock estimate is for thin lower layers.
set_wire_rc -clock -layer M5
set cts_options [list -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 30]
run_hook cts
clock_tree_synthesis {*}$cts_options

# Port budgets follow the tree: the constraints are read again once it stands.
set ::clock_tree_built 1
source flow/tile/constraints.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
file mkdir $::env(OUT_DIR)/reports
report_clock_skew > $::env(OUT_DIR)/reports/4_cts_skew.rpt

# Hold keeps 8 ps in hand, since flat timing of the array reads hold inside a block a few
# ps worse than the block alone.
repair_timing -setup
repair_timing -hold -hold_margin 8
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $::env(OUT_DIR)/reports/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $::env(OUT_DIR)/reports/4_cts_hold.rpt
report_design_area
global_connect
write_step 4_cts
