# Floorplan of wight_array: strip, tile array, macros, taps and pins

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/snap.tcl

# Physical views
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/$sram_master.lef
read_lef $::env(TILE_LEF)

read_verilog $::env(NETLIST)
link_design wight_array
set block [ord::get_db_block]
set units [$block getDefUnits]

# Outline from the tile's size
# The SRAMs stand upright (the turned ones could not be routed). With 256x128
# SRAMs the strip is their 84 um height plus a margin and about 20 rows above
# it. With 256x64 halves, 42 um tall, it is the height at which the strip's
# cells and SRAMs fill 52% of its core.
set tile_master [[ord::get_db] findMaster wight_tile]
set tile_width [expr {double([$tile_master getWidth]) / $units}]
set tile_height [expr {double([$tile_master getHeight]) / $units}]
set channel 10.0
set margin 5.0
set strip_height [expr {[info exists ::env(STRIP_HEIGHT)] ? $::env(STRIP_HEIGHT) : 92.0}]
set die_width [expr {2 * $margin + 4 * $tile_width + 3 * $channel}]
set die_height [expr {$strip_height + 2 * $tile_height + $channel + $margin}]
set row_height 0.27
set site_width 0.054
set core_top [expr {floor(($die_height - 1.08) / $row_height) * $row_height}]
set core_right [expr {floor(($die_width - 1.08) / $site_width) * $site_width}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 1.08 1.08 $core_right $core_top] -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
puts "die $die_width x $die_height um, tiles $tile_width x $tile_height um, strip $strip_height um, channels $channel um"

# Tiles
# Column C from the west, row R from the south; names u_tile_C_R.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "wight_tile"} {
    continue
  }
  if {![regexp {^u_tile_(\d)_(\d)$} [$inst getName] -> column row]} {
    error "tile instance [$inst getName] is not named u_tile_C_R"
  }
  set x [expr {$margin + $column * ($tile_width + $channel)}]
  set y [expr {$strip_height + $row * ($tile_height + $channel)}]
  place_on_tracks [$inst getName] $x $y R0 clk_core {nb_w_in[0]}
}

# Context SRAMs
# SRAM C stands in the strip under column C, its east edge 4 um short of the
# column's centre line and its pins facing east to the column's loader. A
# memory of two halves has them face each other across the column's centre
# line, the low half west with its pins east, the high half east with its pins
# west, and the channel's SRAM-side registers between them. A half leaves only
# M6 for the strip's traffic across it.
set half_gap [expr {[info exists ::env(SRAM_GAP)] ? $::env(SRAM_GAP) : 12.0}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  if {![regexp {^u_ctx_mem_(\d)[./]u_(macro|half_lo|half_hi)$} [$inst getName] -> column part]} {
    error "SRAM instance [$inst getName] is not u_macro, u_half_lo or u_half_hi inside u_ctx_mem_C"
  }
  set sram_width [expr {double([[$inst getMaster] getWidth]) / $units}]
  set column_centre [expr {$margin + $column * ($tile_width + $channel) + $tile_width / 2}]
  switch $part {
    macro {
      place_on_tracks [$inst getName] [expr {$column_centre - 4.0 - $sram_width}] 1.2 MY {rd_out[0]}
    }
    half_lo {
      place_on_tracks [$inst getName] [expr {$column_centre - $half_gap / 2 - $sram_width}] 1.2 MY {rd_out[0]}
    }
    half_hi {
      place_on_tracks [$inst getName] [expr {$column_centre + $half_gap / 2}] 1.2 R0 {rd_out[0]}
    }
  }
}

# Channels
# Soft blockages keep the strip's logic out of the channels and margins
# around the tiles, which hold only the clock tree, the clamps beside the
# tiles' pins and the link buffers that those need.
set array_bottom $strip_height
set channel_boxes {}
lappend channel_boxes [list 0 $array_bottom $margin $die_height]
lappend channel_boxes [list [expr {$die_width - $margin}] $array_bottom $die_width $die_height]
lappend channel_boxes [list 0 [expr {$die_height - $margin}] $die_width $die_height]
lappend channel_boxes [list 0 [expr {$array_bottom + $tile_height}] $die_width [expr {$array_bottom + $tile_height + $channel}]]
for {set column 1} {$column < 4} {incr column} {
  set left [expr {$margin + $column * ($tile_width + $channel) - $channel}]
  lappend channel_boxes [list $left $array_bottom [expr {$left + $channel}] $die_height]
}
foreach box $channel_boxes {
  lassign $box x1 y1 x2 y2
  set blockage [odb::dbBlockage_create $block [expr {round($x1 * $units)}] [expr {round($y1 * $units)}] \
    [expr {round($x2 * $units)}] [expr {round($y2 * $units)}]]
  $blockage setSoft
}

# Taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.0 -halo_width_y 1.0

# Pins
# clk_core enters at the northwest corner. The stream enters on the strip's
# west edge and leaves on its east edge; AHB, power control, resets and scan
# lie on the south edge between them, AHB west of the rest.
if {[llength [$block getBTerms]] > 0} {
  set strip_edge "1.5-[expr {$strip_height - 2.0}]"
  place_pin -pin_name clk_core -layer M4 -location [list 0 [expr {$die_height - 2.5}]] -force_to_die_boundary
  set_io_pin_constraint -region left:$strip_edge -pin_names [get_ports {s_axis_*}]
  set_io_pin_constraint -region right:$strip_edge -pin_names [get_ports {m_axis_*}]
  set south_west "bottom:20-[expr {$die_width / 2}]"
  set south_east "bottom:[expr {$die_width / 2}]-[expr {$die_width - 20}]"
  set_io_pin_constraint -region $south_west -pin_names [get_ports {hclk hresetn ahb_* irq}]
  set_io_pin_constraint -region $south_east -pin_names [get_ports {rst_core_n pm_* scan_* test_mode}]
  place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.288
}

# Scan flip-flops
if {[$block findBTerm scan_en] ne "NULL"} {
  source flow/common/scan_swap.tcl
}

write_db $out_dir/2_floorplan.odb
write_def $out_dir/2_floorplan.def
