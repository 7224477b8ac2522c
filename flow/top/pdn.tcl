# Power grid of wight_array: VDD and VSS over the strip and channels,
# VDD_ARR and VSS over the tiles

source [file dirname [info script]]/setup.tcl
if {[ord::get_db_block] eq "NULL"} {
  read_db $out_dir/2_floorplan.odb
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDefUnits]

# Supply nets
foreach {name type} {VDD POWER VSS GROUND VDD_ARR POWER} {
  if {[$block findNet $name] eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $net setSpecial
    $net setSigType $type
  }
}
# The tiles alone, not the strip's cells of u_tile_status, u_tile_ctl and u_tile_clamps
add_global_connection -net VDD_ARR -inst_pattern {^u_tile_[0-9]+_[0-9]+$} -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Strip and array from the tiles' places
set array_bottom 1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "wight_tile"} {
    set array_bottom [expr {min($array_bottom, [[$inst getBBox] yMin])}]
  }
}
set core [$block getCoreArea]
set core_bottom [expr {double([$core yMin]) / $units}]
set core_top [expr {double([$core yMax]) / $units}]
set core_left [expr {double([$core xMin]) / $units}]
set core_right [expr {double([$core xMax]) / $units}]
set strip_top [expr {double($array_bottom) / $units}]

# Upper straps
# M9 carries VDD over the strip and VDD_ARR over the array on the same
# tracks, split 1 um either side of the tiles' south edge, and VSS between
# them over the whole height. One strap of each net lies under every 16 um
# bump. M8 carries VDD over the strip and VDD_ARR over the array.
set m9_width 1.6
set m8_width 1.6
# The derivative's strip has one row of bumps, so its M8 straps may be wider and denser.
# Straps of 1 um or more need 1 um of spacing. North of the tiles the grid trims the
# strip's straps to a quarter of their width, 0.06 um apart, which only straps under
# 0.5 um may be, so the strip's straps stay under 2 um.
set strip_m8_width [expr {[info exists ::env(STRIP_M8_WIDTH)] ? $::env(STRIP_M8_WIDTH) : $m8_width}]
set m8_pitch 10.0
set strip_m8_pitch [expr {[info exists ::env(STRIP_M8_PITCH)] ? $::env(STRIP_M8_PITCH) : $m8_pitch}]
set strip_m8_offset [expr {[info exists ::env(STRIP_M8_OFFSET)] ? $::env(STRIP_M8_OFFSET) : 2.0}]
set strip_straps [expr {int(($strip_top - 1.0 - $core_bottom - 2.0) / $strip_m8_pitch)}]
set array_offset [expr {$strip_top + 1.0 - $core_bottom}]
set array_straps [expr {int(($core_top - $strip_top - 1.0) / $m8_pitch)}]

# Channel feeds
# The M9 pitch, near 10 um, divides the tile pitch, so with a VDD track at
# the first channel's centre every channel has one. Such a track carries VDD
# over the full height, so the channel cells hang on the strip's bumps and
# not on M5 to M7 straps 170 um long. M8 patches between the VDD_ARR and
# VSS straps drop it to the channel's M7 straps.
set tile_spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "wight_tile"} {
    lappend tile_spans [list [expr {double([[$inst getBBox] xMin]) / $units - 1.0}] [expr {double([[$inst getBBox] xMax]) / $units + 1.0}]]
  }
}
set tile_spans [lsort -unique -real -index 0 $tile_spans]
set tile_pitch [expr {[lindex $tile_spans 1 0] - [lindex $tile_spans 0 0]}]
set m9_pitch [expr {$tile_pitch / round($tile_pitch / 10.0)}]
set first_channel [expr {([lindex $tile_spans 0 1] + [lindex $tile_spans 1 0]) / 2}]
set m9_offset [expr {fmod($first_channel - $m9_width / 2 - $core_left, $m9_pitch)}]
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
foreach net {VDD VSS VDD_ARR} {
  set swire($net) [odb::dbSWire_create [$block findNet $net] ROUTED]
}
proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDefUnits])}]
}
set channel_feeds 0
for {set x [expr {$core_left + $m9_offset}]} {$x + $m9_pitch / 2 + $m9_width < $core_right} {set x [expr {$x + $m9_pitch}]} {
  set over_tile 0
  foreach span $tile_spans {
    if {$x + $m9_width > [lindex $span 0] && $x < [lindex $span 1]} {
      set over_tile 1
    }
  }
  if {$over_tile} {
    odb::dbSBox_create $swire(VDD) $m9 [dbu $x] [dbu $core_bottom] [dbu [expr {$x + $m9_width}]] [dbu [expr {$strip_top - 1.0}]] STRIPE
    odb::dbSBox_create $swire(VDD_ARR) $m9 [dbu $x] [dbu [expr {$strip_top + 1.0}]] [dbu [expr {$x + $m9_width}]] [dbu $core_top] STRIPE
  } else {
    odb::dbSBox_create $swire(VDD) $m9 [dbu $x] [dbu $core_bottom] [dbu [expr {$x + $m9_width}]] [dbu $core_top] STRIPE
    set left [expr {$x + $m9_width / 2 - 4.0}]
    set right [expr {$x + $m9_width / 2 + 4.0}]
    foreach span $tile_spans {
      if {$x > [lindex $span 1]} {
        set left [expr {max($left, [lindex $span 1])}]
      }
      if {$x + $m9_width < [lindex $span 0]} {
        set right [expr {min($right, [lindex $span 0])}]
      }
    }
    set left [expr {max($left, $core_left)}]
    set right [expr {min($right, $core_right)}]
    for {set k 0} {$k < $array_straps} {incr k} {
      set y [expr {$core_bottom + $array_offset + $k * $m8_pitch + 2.8}]
      odb::dbSBox_create $swire(VDD) $m8 [dbu $left] [dbu $y] [dbu $right] [dbu [expr {$y + 1.0}]] STRIPE
    }
    incr channel_feeds
  }
  set ground_x [expr {$x + $m9_pitch / 2}]
  odb::dbSBox_create $swire(VSS) $m9 [dbu $ground_x] [dbu $core_bottom] [dbu [expr {$ground_x + $m9_width}]] [dbu $core_top] STRIPE
}
puts [format "pdn: M9 pitch %.3f um, %d channel feeds" $m9_pitch $channel_feeds]

# Core grid
# Rails and M5 to M7 straps feed the strip's cells and the channels' cells.
# M7 pairs every 5.4 um put VDD and VSS straps into every 10 um channel.
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_ARR
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.0 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M8 -width $strip_m8_width -spacing [expr {$strip_m8_pitch / 2 - $strip_m8_width}] \
  -pitch $strip_m8_pitch -offset $strip_m8_offset -number_of_straps $strip_straps -nets {VDD VSS}
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing 3.4 -pitch $m8_pitch -offset $array_offset \
  -number_of_straps $array_straps -nets {VDD_ARR VSS}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}

# Tiles
# The tiles' M6 supply pins meet M7 straps of their own, VDD_ARR and VSS.
# V6 cuts at 78 nm keep the 45 nm spacing that pdngen's default breaks.
define_pdn_grid -name tiles -macro -cells wight_tile -halo {1 1 1 1} -voltage_domains CORE
add_pdn_stripe -grid tiles -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0 -nets {VDD_ARR VSS}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid tiles -layers {M7 M8}

# SRAMs
# Upright, the SRAMs' M4 supply pins run east-west under M5 straps of their own.
define_pdn_grid -name sram -macro -cells $sram_master -halo {1 1 1 1} -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0 -nets {VDD VSS}
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# Hand-drawn straps
# V8 cuts at 114 nm; the default array fails the GDS check of wires.
define_pdn_grid -existing
add_pdn_connect -grid existing_grid -layers {M7 M8}
add_pdn_connect -grid existing_grid -layers {M8 M9} -cut_pitch 0.114

pdngen
foreach net {VDD VSS VDD_ARR} {
  check_power_grid -net $net -floorplanning -dont_require_terminals
}

write_db $out_dir/2_pdn.odb
write_def $out_dir/2_pdn.def
