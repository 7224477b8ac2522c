# Tile floorplan

source flow/common/setup.tcl
read_verilog $::env(NETLIST)
link_design wight_tile

# outline
# The core is sized for the scan-swapped area plus the clock tree and repair, at the target
# utilization. Each SDFH is 0.0729 um2 larger than its DFFHQN. A fixed TILE_SIDE wins.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match DFFHQN* [$master getName]]} {
    incr flops
  }
}
set scan_area [expr {$cell_area + 0.0729 * $flops}]
set growth 1.10
set utilization 0.56
set margin 1.08
set grid 0.54
if {[info exists ::env(TILE_SIDE)] && $::env(TILE_SIDE) ne ""} {
  set side $::env(TILE_SIDE)
} else {
  set core_side [expr {sqrt($scan_area * $growth / $utilization)}]
  set side [expr {ceil(($core_side + 2 * $margin) / $grid) * $grid}]
}
puts [format "outline: %d flip-flops, cell area %.1f um2, scan-swapped %.1f um2, tile %.2f um" \
  $flops $cell_area $scan_area $side]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $side $side] \
  -core_area [list $margin $margin [expr {$side - $margin}] [expr {$side - $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
source flow/tile/constraints.tcl

# taps and row ends
tapcell -distance 24 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

source flow/tile/pdn.tcl
source flow/tile/pins.tcl
source flow/common/scan_swap.tcl

run_hook floorplan
write_step 2_floorplan
