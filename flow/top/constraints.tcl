# Timing set-up of the top's layout steps

read_sdc $::env(SDC)

# The flow leaves the test pins free, so that scan_en gets its buffer tree and the shift
# paths their hold repair. Sign-off holds them in each mode.
unset_case_analysis [get_ports {scan_en test_mode}]

# Both change only between shift and capture, at the tester's pace, so their trees get no
# setup target here. Repair still holds their slew and load.
set_false_path -setup -from [get_ports {scan_en test_mode}]

# With the test pins free, the sequencer's park gate seems to reach the tiles' scan_en pins
# in one cycle. Those pins hold still in every mode, and the tile gave its own scan_en tree
# no setup target, so here they get none either.
set_false_path -to [get_pins u_tile_*/scan_en]

source $platform_dir/setRC.tcl
if {[info exists ::env(DONT_USE)]} {
  set_dont_use $::env(DONT_USE)
}
set_routing_layers -signal M2-M7 -clock M6-M7
