# Routing of wight_array: global route, repair, fill and detailed route up to M7

set ::env(CORNERS) "slow fast"
source [file dirname [info script]]/setup.tcl
read_db $out_dir/4_cts.odb
set ::clock_tree_built 1
source [file dirname [info script]]/constraints.tcl
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

# global route
file mkdir $out_dir/reports
set_global_routing_layer_adjustment M2-M7 0.25
# Over the derivative's SRAM halves M6 is the only way across, and it holds no pins there.
if {[info exists ::env(M6_ADJUSTMENT)]} {
  set_global_routing_layer_adjustment M6 $::env(M6_ADJUSTMENT)
}
global_route -congestion_report_file $out_dir/reports/5_route_congestion.rpt

# repair on global-route parasitics
# This is the first hold repair, and it keeps 5 ps in hand for the routed wires.
estimate_parasitics -global_routing
hold_inputs_to_array_mean
global_route -start_incremental
run_hook repair
repair_design
repair_timing -setup
set hold_options {}
run_hook hold
repair_timing -hold -hold_margin 5 {*}$hold_options
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $out_dir/reports/5_route_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $out_dir/reports/5_route_hold.rpt

# Fill goes in before the detailed route, since decap cells placed after it can break
# spacing to the wires.
filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* \
  DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

detailed_route -output_drc $out_dir/reports/5_route_drc.rpt -droute_end_iter 64

# antennas
# The kit's technology LEF states no antenna rules and the kit has no diode cell, so the
# check below is the whole antenna step.
check_antennas

write_db $out_dir/5_route.odb
write_def $out_dir/5_route.def
