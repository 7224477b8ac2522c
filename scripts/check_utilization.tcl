# Utilization of the routed tile or top, and the top's channel widths, from the final DEF

set figures $::env(FIGURES)
file delete $figures
if {![file exists $::env(DEF)]} {
  puts "CANNOT RUN DEF $::env(DEF) is missing"
  exit 2
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} {
  expr {double($value) / $::dbu}
}

# Taps, fill and decap are left out, and scan, clock tree and repair cells count.
proc counts {master} {
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    return 0
  }
  return [expr {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

set core [$block getCoreArea]
set lines {}
if {$::env(LEVEL) eq "tile"} {
  set area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[counts $master]} {
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
      incr cells
    }
  }
  set utilization [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]
  puts [format "tile: %d cells, %.1f um2 over a core of %.2f x %.2f um" $cells $area [um [$core dx]] [um [$core dy]]]
  lappend lines [format "tile_utilization_pct %.1f" $utilization] "tile_cells $cells"
} else {
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "wight_tile" && [regexp {^u_tile_(\d)_(\d)$} [$inst getName] -> column row]} {
      dict set tiles $column $row [$inst getBBox]
    }
  }
  if {[llength [dict keys $tiles]] != 4 || [llength [concat {*}[dict values $tiles]]] != 16} {
    puts "CANNOT RUN the top's DEF does not place the eight tiles u_tile_C_R"
    exit 2
  }

  # The strip's core runs from the core's south edge up to the bottom row of tiles.
  set array_bottom [tcl::mathfunc::min {*}[lmap column {0 1 2 3} {[dict get $tiles $column 0] yMin}]]
  set area 0.0
  set sram_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "wight_tile" || ![counts $master]} {
      continue
    }
    set size [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set area [expr {$area + $size}]
    if {[$master isBlock]} {
      set sram_area [expr {$sram_area + $size}]
    }
  }
  set strip [expr {[um [$core dx]] * [um [expr {$array_bottom - [$core yMin]}]]}]
  set utilization [expr {100.0 * $area / $strip}]
  puts [format "top: %.1f um2 of cells and %.1f um2 of SRAMs over a strip core of %.2f x %.2f um" \
    [expr {$area - $sram_area}] $sram_area [um [$core dx]] [um [expr {$array_bottom - [$core yMin]}]]]
  lappend lines [format "top_utilization_pct %.1f" $utilization]

  # channels: between neighbouring columns in each row, and between the rows
  set widths {}
  foreach row {0 1} {
    foreach column {1 2 3} {
      set west [dict get $tiles [expr {$column - 1}] $row]
      set east [dict get $tiles $column $row]
      set width [um [expr {[$east xMin] - [$west xMax]}]]
      puts [format "channel between u_tile_%d_%d and u_tile_%d_%d: %.2f um" [expr {$column - 1}] $row $column $row $width]
      lappend widths $width
    }
  }
  foreach column {0 1 2 3} {
    set width [um [expr {[[dict get $tiles $column 1] yMin] - [[dict get $tiles $column 0] yMax]}]]
    puts [format "channel between u_tile_%d_0 and u_tile_%d_1: %.2f um" $column $column $width]
    lappend widths $width
  }
  lappend lines [format "channel_width_um %.2f" [tcl::mathfunc::max {*}$widths]]
  lappend lines [format "channel_narrowest_um %.2f" [tcl::mathfunc::min {*}$widths]]
}

set file [open $figures w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
