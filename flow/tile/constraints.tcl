# Timing set-up of the tile's layout steps

read_sdc $::env(SDC)

# The flow leaves the test pins free, so that scan_en gets its buffer tree and the shift
# paths their hold repair. Sign-off holds them in each mode.
unset_case_analysis [get_ports {scan_en test_mode}]

# The scan enable changes only between shift and capture, at the tester's pace, so its tree
# gets no setup target here. Repair still holds its slew and load.
set_false_path -setup -from [get_ports {scan_en test_mode}]

source $::env(RC_TCL)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal M2-M5 -clock M4-M5
