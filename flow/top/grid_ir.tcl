# Grid-only static IR of the top with estimated peak currents, before the outline is fixed

set out_dir [expr {[info exists ::env(OUT_DIR)] ? $::env(OUT_DIR) : "build/top/grid_ir"}]
set ::env(OUT_DIR) $out_dir
file mkdir $out_dir

# Peak power estimates (W)
# Tiles at 1.6 W/mm2 over their area. The strip's logic at a tile's power per
# cell (17,000 of 28,000 cells), the channels' clock and clamp cells as an
# allowance, and every SRAM at 5 mW on top of its Liberty view. STRIP_POWER_MW
# and SRAM_POWER_MW replace the strip's and each SRAM's figure, once a layout
# has measured them.
set tile_density 1.6e6
set strip_power [expr {[info exists ::env(STRIP_POWER_MW)] ? $::env(STRIP_POWER_MW) * 1e-3 : 10.24e-3 * 17000 / 28000}]
set channel_power 1.0e-3
set sram_power [expr {[info exists ::env(SRAM_POWER_MW)] ? $::env(SRAM_POWER_MW) * 1e-3 : 5.0e-3}]
set supply 0.7
set scale [expr {[info exists ::env(POWER_SCALE)] ? $::env(POWER_SCALE) : 1.0}]

# Stand-in netlist of the macros alone
set v [open $out_dir/grid_ir.v w]
set sram_master [expr {[info exists ::env(SRAM_MACRO)] ? $::env(SRAM_MACRO) : "fakeram_256x128"}]
if {$sram_master eq "fakeram_256x128"} {
  puts $v "module wight_sram ();\n  fakeram_256x128 u_macro ();\nendmodule"
} else {
  puts $v "module wight_sram ();\n  $sram_master u_half_lo ();\n  $sram_master u_half_hi ();\nendmodule"
}
puts $v "module wight_array ();"
for {set column 0} {$column < 4} {incr column} {
  puts $v "  wight_tile u_tile_${column}_0 ();\n  wight_tile u_tile_${column}_1 ();"
  puts $v "  wight_sram u_ctx_mem_$column ();"
}
puts $v "endmodule"
close $v
set ::env(NETLIST) $out_dir/grid_ir.v

source [file dirname [info script]]/floorplan.tcl
source [file dirname [info script]]/pdn.tcl

# Loads
# Decap cells fill every free site and stand in for the strip's and the
# channels' cells, each drawing its share of its region's power by area.
filler_placement {DECAPx10_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
set strip_area 0.0
set channel_area 0.0
set loads {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match DECAP* [$master getName]] && ![string match FILLER* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  set in_strip [expr {[$box yMax] <= $array_bottom}]
  lappend loads [list [$inst getName] $area $in_strip]
  if {$in_strip} {
    set strip_area [expr {$strip_area + $area}]
  } else {
    set channel_area [expr {$channel_area + $area}]
  }
}
foreach load $loads {
  lassign $load name area in_strip
  if {$in_strip} {
    set power [expr {$scale * $strip_power * $area / $strip_area}]
  } else {
    set power [expr {$scale * $channel_power * $area / $channel_area}]
  }
  set_pdnsim_inst_power -inst $name -power $power
}
set tile_power 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "wight_tile"} {
    set tile_power [expr {$scale * $tile_density * [$master getWidth] * [$master getHeight] / $units / $units * 1e-12}]
    set_pdnsim_inst_power -inst [$inst getName] -power $tile_power
  } elseif {[$master getName] eq $sram_master} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$scale * $sram_power}]
  }
}
puts [format "loads: tile %.2f mW each, strip %.2f mW over %.0f um2, channels %.2f mW over %.0f um2, SRAM %.2f mW each" \
  [expr {$tile_power * 1e3}] [expr {$scale * $strip_power * 1e3}] $strip_area \
  [expr {$scale * $channel_power * 1e3}] $channel_area [expr {$scale * $sram_power * 1e3}]]

# Bumps
# Bumps at 50 um cover the outline as a checkerboard of supply and ground.
# Each is a 16 um pad fed at points 4 um apart on the M9 straps under it.
# The bump grid sits midway between a supply and a ground strap, so every
# pad covers two straps of its net.
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $units}]
set die_height [expr {double([$die yMax]) / $units}]
set bump_pitch 50.0
set pad 16.0
set columns [expr {int(($die_width - $pad) / $bump_pitch) + 1}]
set rows [expr {int(($die_height - $pad) / $bump_pitch) + 1}]
set lattice [expr {$core_left + $m9_offset + $m9_width / 2 + $m9_pitch / 4}]
set first_x [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set first_x [expr {$lattice + $m9_pitch * round(($first_x - $lattice) / $m9_pitch)}]
set first_y [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]
foreach net {VDD VSS VDD_ARR} {
  set sources($net) [open $out_dir/$net.vsrc w]
  set points($net) 0
  set bumps($net) 0
}
set toml [open $out_dir/sources.toml w]
for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $rows} {incr j} {
    set x [expr {$first_x + $i * $bump_pitch}]
    set y [expr {$first_y + $j * $bump_pitch}]
    if {$y < $strip_top && [info exists ::env(STRIP_VSS_COLUMNS)]} {
      set net [expr {$i in $::env(STRIP_VSS_COLUMNS) ? "VSS" : "VDD"}]
    } elseif {($i + $j) % 2} {
      set net VSS
    } elseif {$y < $strip_top} {
      set net VDD
    } else {
      set net VDD_ARR
    }
    incr bumps($net)
    set bump_points $points($net)
    foreach strap_wire [[$block findNet $net] getSWires] {
      foreach shape [$strap_wire getWires] {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M9"} {
          continue
        }
        set strap_x [expr {([$shape xMin] + [$shape xMax]) / 2.0 / $units}]
        if {abs($strap_x - $x) > $pad / 2} {
          continue
        }
        foreach dy {-6.0 -2.0 2.0 6.0} {
          set point_y [expr {$y + $dy}]
          if {$point_y * $units < [$shape yMin] || $point_y * $units > [$shape yMax]} {
            continue
          }
          puts $sources($net) [format "%.3f,%.3f,1.6,%.3f" $strap_x $point_y [expr {$net eq "VSS" ? 0.0 : $supply}]]
          lappend toml_points($net) [format {["M9", %.3f, %.3f]} $strap_x $point_y]
          incr points($net)
        }
      }
    }
    if {$points($net) == $bump_points} {
      lappend dead_bumps [format "%s bump at (%.1f, %.1f)" $net $x $y]
    }
  }
}
# A bump over no strap of its own net would feed nothing.
if {[info exists dead_bumps]} {
  error "bumps over no strap of their net: [join $dead_bumps {, }]"
}
foreach net {VDD VSS VDD_ARR} {
  close $sources($net)
  puts $toml "sources.$net = \[[join $toml_points($net) {, }]\]"
  puts "bumps: $net $bumps($net) bumps, $points($net) feed points"
}
close $toml

# Analysis
# The platform gives M8 and M9 no resistance; these are the extraction rules' values.
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net {VDD VDD_ARR VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VSS" ? 0.0 : $supply}]
  analyze_power_grid -net $net -vsrc $out_dir/$net.vsrc -voltage_file $out_dir/$net.voltage.csv \
    -error_file $out_dir/$net.errors
}
write_db $out_dir/grid_ir.odb
write_def $out_dir/grid_ir.def
