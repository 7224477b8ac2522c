# Tile views for the top: abstract LEF, netlist, and the Liberty model and SPEF of CORNER
# Each corner runs in a session of its own, since a session with several corners writes
# the slow corner's clock-to-output into every view.

set corner $::env(CORNER)
set ::env(CORNERS) $corner
source flow/common/setup.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : $::env(OUT_DIR)}]
file mkdir $views_dir
read_db $::env(OUT_DIR)/$stage.odb
source $::env(RC_TCL)

# parasitics
# The routed tile is extracted. Views of the placed tile, which the top's early check
# uses in CI, rest on placement estimates and an ideal clock.
if {$stage eq "6_final"} {
  set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  extract_parasitics
  file mkdir $::env(OUT_DIR)/views
  write_spef $::env(OUT_DIR)/views/wight_tile_$corner.spef
  read_spef $::env(OUT_DIR)/views/wight_tile_$corner.spef
} else {
  estimate_parasitics -placement
}

read_sdc constraints/wight_tile/views.sdc
write_timing_model -library_name wight_tile_$corner $views_dir/wight_tile_$corner.lib

# mean clock latency of the registers
# The top counts its port budgets from the mean clock arrival at every register of the array,
# and sees only the tile's clock pin. This gives the tile's share: its register count and
# their mean latency from that pin, midway between early and late.
set latency_sum 0.0
set registers 0
foreach pin [all_registers -rise_clock [get_clocks clk_core] -edge_triggered -clock_pins] {
  set cell [get_property $pin instance]
  if {![get_property $cell is_sequential] || [get_property $cell is_clock_gate]} {
    continue
  }
  set latency_sum [expr {$latency_sum + ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
  incr registers
}
if {$registers == 0} {
  error "no clk_core register was found in the tile"
}
set file [open $views_dir/wight_tile_$corner.latency w]
puts $file [format "registers %d\nmean_latency_ps %.2f" $registers [expr {$latency_sum / $registers}]]
close $file

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/wight_tile.lef
  write_verilog $views_dir/wight_tile.v
}
