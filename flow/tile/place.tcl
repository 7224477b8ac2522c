# Tile placement at the slow corner

source flow/common/setup.tcl
read_db $::env(OUT_DIR)/2_floorplan.odb
source flow/tile/constraints.tcl

# first placement, for the chain order
set density 0.65
global_placement -density $density
set scan_chains 4
source flow/common/scan_stitch.tcl

# timing-driven placement of the stitched netlist
global_placement -timing_driven -density $density
estimate_parasitics -placement

# port buffers and electrical repair
buffer_ports
repair_design
run_hook place
detailed_placement
check_placement -verbose

# placed timing, ideal clock
file mkdir $::env(OUT_DIR)/reports
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $::env(OUT_DIR)/reports/3_place_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $::env(OUT_DIR)/reports/3_place_hold.rpt
report_design_area

# An unconstrained endpoint, an unclocked register or a loop stops the flow here.
if {![check_setup -verbose]} {
  error "the placed tile fails check_setup"
}
global_connect
write_step 3_place
