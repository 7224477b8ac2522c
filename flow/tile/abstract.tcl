# Tile views for the top: abstract LEF, netlist, and the Liberty model and SPEF of CORNER
# Each corner runs in a session of its own, since a session with several corners writes
# the slow corner's clock-to-output into every view.

set corner $::env(CORNER)
set ::env(CORNERS) $corner
source flow/common/setup.tcl
read_db $::env(OUT_DIR)/6_final.odb
source $::env(RC_TCL)

# extracted parasitics
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics
file mkdir $::env(OUT_DIR)/views
write_spef $::env(OUT_DIR)/views/wight_tile_$corner.spef
read_spef $::env(OUT_DIR)/views/wight_tile_$corner.spef

read_sdc constraints/wight_tile/views.sdc
write_timing_model -library_name wight_tile_$corner $::env(OUT_DIR)/wight_tile_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT_DIR)/wight_tile.lef
  write_verilog $::env(OUT_DIR)/wight_tile.v
}
