# Grid-only IR estimate of the placed tile
# Random data at full rate at the typical corner, without the clock tree. Every node of the
# M6 pins is a source, as the top's M7 straps feed them.

set ::env(CORNERS) typical
source flow/common/setup.tcl
read_db $::env(OUT_DIR)/3_place.odb
source flow/tile/constraints.tcl
estimate_parasitics -placement

set_power_activity -input -activity 0.5
set_power_activity -input_ports [get_ports {ctl_adv rst_n}] -activity 0 -duty 1
set_power_activity -input_ports [get_ports {scan_en test_mode cfg_valid}] -activity 0 -duty 0
file mkdir $::env(OUT_DIR)/reports
report_power > $::env(OUT_DIR)/reports/ir_power.rpt
report_power

set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0
analyze_power_grid -net VDD -source_type FULL -voltage_file $::env(OUT_DIR)/reports/ir_VDD.csv
analyze_power_grid -net VSS -source_type FULL -voltage_file $::env(OUT_DIR)/reports/ir_VSS.csv
