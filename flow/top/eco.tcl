# ECO on the routed top: the last setup, hold and electrical misses, on sign-off's parasitics

set ::env(CORNERS) "slow fast"
source [file dirname [info script]]/setup.tcl
read_db $out_dir/5_route.odb
set ::clock_tree_built 1
source [file dirname [info script]]/constraints.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# sign-off parasitics of the routed top
# A SPEF older than the routed database would describe other wires, so the step stops.
foreach {corner name} {slow SS fast FF} {
  set spef [file join $::env(SPEF_DIR) $name.spef]
  if {![file exists $spef] || [file mtime $spef] < [file mtime $out_dir/5_route.odb]} {
    error "$spef is missing or older than $out_dir/5_route.odb"
  }
  read_spef -corner $corner $spef
}
hold_inputs_to_array_mean

# what the route left
# The flow's own targets: no setup or electrical miss, and 5 ps of hold in hand.
set hold_margin 5
proc figures {} {
  list [sta::worst_slack -max] [sta::worst_slack -min] [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]
}
lassign [figures] setup hold slews loads fanouts
puts [format "routed: setup %.1f ps, hold %.1f ps, %d slew, %d capacitance, %d fanout violations" \
  $setup $hold $slews $loads $fanouts]
file mkdir $out_dir/reports
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $out_dir/reports/6_eco_before_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $out_dir/reports/6_eco_before_hold.rpt

# Each cell's master and place, and each net's pins, show what the repair touched.
proc cell_places {} {
  set places {}
  foreach inst [$::block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}
proc net_pins {} {
  set pins {}
  foreach net [$::block getNets] {
    if {![$net isSpecial]} {
      dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
        list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
      }]]
    }
  }
  return $pins
}

set fill_masters {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* \
  DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
if {$setup < 0 || $hold < $hold_margin || $slews + $loads + $fanouts > 0} {
  remove_fillers
  set places_before [cell_places]
  set pins_before [net_pins]

  # repair on sign-off parasitics
  # Each repair runs only for its own misses, since a repair with nothing to mend still
  # resizes cells all over the strip and reroutes their nets through its crowded north side.
  global_route -start_incremental
  run_hook repair
  if {$slews + $loads + $fanouts > 0} {
    repair_design
  }
  if {$setup < 0} {
    repair_timing -setup
  }
  if {$hold < $hold_margin} {
    set hold_options {}
    run_hook eco
    repair_timing -hold -hold_margin $hold_margin {*}$hold_options
  }

  # Cells that the repair left alone are locked while the new and resized ones are legalized.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places_before $name] &&
        [lindex [dict get $places_before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Nets whose pins changed, moved or were resized lose their wires and are routed again.
  set places_after [cell_places]
  set changed {}
  dict for {name place} $places_after {
    if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
      dict set changed $name 1
    }
  }
  dict for {name place} $places_before {
    if {![dict exists $places_after $name]} {
      dict set changed $name 1
    }
  }
  set rerouted 0
  dict for {name pins} [net_pins] {
    set touched [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins}]
    foreach pin $pins {
      if {[dict exists $changed [lindex $pin 0]]} {
        set touched 1
      }
    }
    set net [$block findNet $name]
    if {$touched && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  puts "eco: [dict size $changed] cells added, removed, resized or moved, $rerouted nets rerouted"
  global_route -end_incremental

  # Fill goes back ahead of the route, since decap cells placed after it can break spacing
  # to the wires.
  filler_placement $fill_masters
  global_connect
  detailed_route -output_drc $out_dir/reports/6_eco_drc.rpt -droute_end_iter 64
  check_antennas
} else {
  puts "eco: nothing to repair, the routed top goes on unchanged"
}

# fill and supplies
# Plain fillers have no metal but the rails, so any gap that the route left takes them.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
set row_area 0
foreach row [$block getRows] {
  set row_area [expr {$row_area + [[$row getBBox] area]}]
}
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK"} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  }
}
puts [format "fill: cells cover %.4f of the rows" [expr {double($cell_area) / $row_area}]]

# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def

# timing and clock on the ECO's own extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/reports/6_final.spef
read_spef $out_dir/reports/6_final.spef
lassign [figures] setup hold slews loads fanouts
puts [format "final: setup %.1f ps, hold %.1f ps, %d slew, %d capacitance, %d fanout violations" \
  $setup $hold $slews $loads $fanouts]
report_tns
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $out_dir/reports/6_final_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $out_dir/reports/6_final_hold.rpt
set clock_report $out_dir/reports/6_final_clock.rpt
source [file dirname [info script]]/clock_report.tcl
report_design_area
