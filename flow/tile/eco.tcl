# Tile ECO on the routed database

set ::env(CORNERS) "slow fast"
source flow/common/setup.tcl
read_db $::env(OUT_DIR)/5_route.odb
set ::clock_tree_built 1
source flow/tile/constraints.tcl
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

# sign-off parasitics of the routed tile
# A SPEF older than the routed database would describe other wires, so the step stops.
set routed $::env(OUT_DIR)/5_route.odb
foreach {corner name} {slow SS fast FF} {
  set spef [file join $::env(SPEF_DIR) $name.spef]
  if {![file exists $spef] || [file mtime $spef] < [file mtime $routed]} {
    error "$spef is missing or older than $routed"
  }
  read_spef -corner $corner $spef
}

# what the route left
# The targets are the flow's own: no setup or electrical miss, and the 8 ps of hold that
# the clock tree and route steps keep for flat timing of the array.
set hold_margin 8
proc eco_figures {} {
  list [sta::worst_slack -max] [sta::worst_slack -min] [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]
}
lassign [eco_figures] setup hold slews loads fanouts
puts [format "routed: setup %.1f ps, hold %.1f ps, %d slew, %d capacitance, %d fanout violations" \
  $setup $hold $slews $loads $fanouts]
file mkdir $::env(OUT_DIR)/reports
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $::env(OUT_DIR)/reports/6_eco_before_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $::env(OUT_DIR)/reports/6_eco_before_hold.rpt
set repair [expr {$setup < 0 || $hold < $hold_margin || $slews + $loads + $fanouts > 0}]

set block [ord::get_db_block]
set fill_masters {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* \
  DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# Each cell's master and place, and each net's pins, to find what the repair touched.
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
    if {[$net isSpecial]} {
      continue
    }
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
  }
  return $pins
}

if {$repair} {
  remove_fillers
  set places_before [cell_places]
  set pins_before [net_pins]

  # repair on sign-off parasitics
  global_route -start_incremental
  repair_design
  repair_timing -setup
  set hold_options [list -hold_margin $hold_margin]
  run_hook eco
  repair_timing -hold {*}$hold_options

  # Cells that the repair left alone are locked, so that legalization moves only new and
  # resized ones.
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
    if {!$touched} {
      continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  puts "eco: [dict size $changed] cells added, removed, resized or moved, $rerouted nets to route again"
  global_route -end_incremental

  # Fill goes back ahead of the route, since decap cells placed after it can break spacing
  # to the wires.
  filler_placement $fill_masters
  global_connect
  set violations $::env(OUT_DIR)/reports/6_eco_drc.rpt
  detailed_route -output_drc $violations -droute_end_iter 64
  if {[file size $violations] > 0} {
    error "the route of the ECO left violations, listed in $violations"
  }
} else {
  puts "eco: nothing to repair, the routed tile goes on unchanged"
}

# fill and supplies
# Plain fillers have no metal but the rails, so any gap left after the route takes them
# safely.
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
if {$cell_area != $row_area} {
  error "cells cover $cell_area of $row_area database units of the rows"
}
puts "every row is filled"

# The database and DEF are written ahead of extraction, which drops the router's patches.
write_step 6_final

# timing on this session's extraction
# It reads setup some 9 ps worse than sign-off's on the same wires, so sign-off's own
# timing run judges the result.
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics
write_spef $::env(OUT_DIR)/reports/6_final.spef
read_spef $::env(OUT_DIR)/reports/6_final.spef
lassign [eco_figures] setup hold slews loads fanouts
puts [format "final: setup %.1f ps, hold %.1f ps, %d slew, %d capacitance, %d fanout violations" \
  $setup $hold $slews $loads $fanouts]
report_tns
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $::env(OUT_DIR)/reports/6_final_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $::env(OUT_DIR)/reports/6_final_hold.rpt
report_design_area
