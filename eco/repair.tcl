# ECO of wight_array_w64: repair on sign-off's parasitics of the patched layout, fill and the final views

set ::env(CORNERS) "slow fast"
source flow/top/setup.tcl
read_db $out_dir/5_route.odb
set ::clock_tree_built 1
source flow/top/constraints.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# sign-off parasitics of the patched layout
foreach {corner name} {slow SS fast FF} {
  set spef [file join $::env(SPEF_DIR) $name.spef]
  if {![file exists $spef] || [file mtime $spef] < [file mtime $out_dir/5_route.odb]} {
    error "$spef is missing or older than $out_dir/5_route.odb"
  }
  read_spef -corner $corner $spef
}
hold_inputs_to_array_mean

# what the patch left
# The targets are the derivative's: no setup or electrical miss, and 5 ps of hold in hand.
set hold_margin 5
proc figures {} {
  list [sta::worst_slack -max] [sta::worst_slack -min] [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]
}
lassign [figures] setup hold slews loads fanouts
report_check_types -max_slew -max_capacitance -violators > $out_dir/reports/6_eco_before_electrical.rpt
puts [format "patched: setup %.1f ps, hold %.1f ps, %d slew, %d capacitance, %d fanout violations" \
  $setup $hold $slews $loads $fanouts]
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $out_dir/reports/6_eco_before_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $out_dir/reports/6_eco_before_hold.rpt

# new logic
# The paths through the patch's cells, at both corners
set channel [open $out_dir/reports/eco_cells.txt]
set new_names [split [string trim [read $channel]] \n]
close $channel
set is_new [dict create {*}[concat {*}[lmap name $new_names {list $name 1}]]]
set new_pins [get_pins -of_objects [get_cells {eco_* u_core_regs.ecc_addr_*}] -filter "direction == output"]
report_checks -through $new_pins -path_delay max -group_path_count 10 -digits 1 > $out_dir/reports/6_eco_new_setup.rpt
report_checks -through $new_pins -path_delay min -group_path_count 10 -digits 1 > $out_dir/reports/6_eco_new_hold.rpt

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

  # repair
  # Cells of the signed-off layout keep their size and place, so only buffers are added and
  # only the patch's own cells are resized.
  set start_cells {}
  set held {}
  foreach inst [$block getInsts] {
    if {![dict exists $is_new [$inst getName]] && ![[$inst getMaster] isBlock]} {
      lappend start_cells [$inst getName]
      if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
      }
    }
  }
  set locked {}
  foreach name $start_cells {
    set inst [$block findInst $name]
    if {[$inst getPlacementStatus] in {PLACED FIRM}} {
      lappend locked [list $inst [$inst getPlacementStatus]]
      $inst setPlacementStatus LOCKED
    }
  }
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
  foreach inst $held {
    $inst setDoNotTouch 0
  }

  # legalization of the added cells, with the start cells still locked
  detailed_placement
  foreach entry $locked {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }

  # Nets whose pins changed lose their wires and are routed again.
  set places_after [cell_places]
  set moved 0
  set changed {}
  dict for {name place} $places_after {
    if {![dict exists $places_before $name]} {
      dict set changed $name 1
    } elseif {[dict get $places_before $name] ne $place} {
      dict set changed $name 1
      if {![dict exists $is_new $name]} {
        incr moved
      }
    }
  }
  if {$moved > 0} {
    error "eco: the repair moved or resized $moved start cells"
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
  puts "eco repair: [dict size $changed] cells added or resized, $rerouted nets rerouted"
  global_route -end_incremental
  filler_placement $fill_masters
  global_connect
  detailed_route -output_drc $out_dir/reports/6_eco_drc.rpt -droute_end_iter 64
  check_antennas
} else {
  puts "eco repair: nothing to repair, the patched layout goes on unchanged"
}

# fill and supplies
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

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
report_checks -through $new_pins -path_delay max -group_path_count 10 -digits 1 > $out_dir/reports/6_final_new_setup.rpt
report_checks -through $new_pins -path_delay min -group_path_count 10 -digits 1 > $out_dir/reports/6_final_new_hold.rpt
set clock_report $out_dir/reports/6_final_clock.rpt
source flow/top/clock_report.tcl
