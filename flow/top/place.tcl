# Placement of the top's cells at the slow corner

source [file dirname [info script]]/setup.tcl
read_db $out_dir/2_pdn.odb
source [file dirname [info script]]/constraints.tcl
run_hook repair
set block [ord::get_db_block]
set units [$block getDefUnits]

# Tile outputs
# A tile output that enters the strip has its clamp as its only load, and no step may put
# a buffer on that net, timing-driven placement included. Each such net is held as it is
# from the start. The clamp itself stays free, so that a port behind it still gets its
# buffer.
foreach tile [$block getInsts] {
  if {[[$tile getMaster] getName] ne "wight_tile"} {
    continue
  }
  foreach term [$tile getITerms] {
    set net [$term getNet]
    if {[[$term getMTerm] getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL" ||
        [llength [$net getBTerms]] > 0} {
      continue
    }
    set loads [lmap load [$net getITerms] {expr {[$load getInst] eq $tile ? [continue] : [$load getInst]}}]
    if {[llength $loads] == 1 && [[[lindex $loads 0] getMaster] getType] eq "CORE"} {
      $net setDoNotTouch 1
    }
  }
}

# First placement, for the chain order
set density 0.60
global_placement -density $density
source [file dirname [info script]]/scan_stitch.tcl

# Timing-driven placement of the stitched netlist
global_placement -timing_driven -density $density

# Clamps beside their tile pins
# Every tile output that enters the strip has one clamp as its only load. The
# clamp goes 1 um outside the pin's edge.
set clamps 0
set unclamped {}
foreach tile [$block getInsts] {
  if {[[$tile getMaster] getName] ne "wight_tile"} {
    continue
  }
  set tile_box [$tile getBBox]
  foreach term [$tile getITerms] {
    set net [$term getNet]
    if {[[$term getMTerm] getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set loads {}
    foreach load [$net getITerms] {
      if {[$load getInst] ne $tile} {
        lappend loads [$load getInst]
      }
    }
    if {[llength [$net getBTerms]] > 0 || [llength $loads] == 0} {
      continue
    }
    if {[llength $loads] > 1 || [[[lindex $loads 0] getMaster] getType] ne "CORE"} {
      if {[llength $loads] > 1} {
        lappend unclamped "[$tile getName]/[[$term getMTerm] getName] ([llength $loads] loads)"
      }
      continue
    }
    set pin_box [$term getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {[$pin_box yMin] == [$tile_box yMin] ? [$tile_box yMin] - $units : [$pin_box yMax] + $units}]
    [lindex $loads 0] setLocation $x $y
    incr clamps
  }
}
puts "clamps: $clamps placed beside their tile pins, [llength $unclamped] tile outputs with more than one load"
foreach name $unclamped {
  puts "  more than one load: $name"
}

# Port buffers and electrical repair
# Later repairs would take out the buffer of an input that has slack to spare, such as
# hresetn, so every port buffer is kept as it is. The clamps of the tile scan chains drive
# scan_out[0] to scan_out[3] and are dont_touch from synthesis, which would leave those
# ports without a buffer, so they are released while the ports are buffered.
estimate_parasitics -placement
set released {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  foreach term [[$bterm getNet] getITerms] {
    if {[$term isOutputSignal] && [[$term getInst] isDoNotTouch]} {
      [$term getInst] setDoNotTouch 0
      lappend released [$term getInst]
    }
  }
}
buffer_ports
foreach inst $released {
  $inst setDoNotTouch 1
}
repair_design
foreach port [concat [all_inputs] [all_outputs]] {
  if {[get_full_name $port] in {clk_core hclk}} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $port]] {
    set cell [get_cells -of_objects $pin]
    if {[string match BUF* [get_property $cell ref_name]]} {
      set_dont_touch $cell
    }
  }
}

# Setup repair at the slow corner
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

# Placed timing, ideal clocks
file mkdir $out_dir/reports
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $out_dir/reports/3_place_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $out_dir/reports/3_place_hold.rpt
report_design_area
global_connect
write_db $out_dir/3_place.odb
write_def $out_dir/3_place.def
