# Spare clusters: repair on sign-off's parasitics of the changed layout, and the final database

set ::env(CORNERS) "slow fast"
if {$::env(LEVEL) eq "tile"} {
  source flow/common/setup.tcl
  read_db $::env(OUT_DIR)/5_route.odb
  set ::clock_tree_built 1
  source flow/tile/constraints.tcl
  set_propagated_clock [all_clocks]
  set_wire_rc -clock -layer M5
} else {
  source flow/top/setup.tcl
  read_db $::env(OUT_DIR)/5_route.odb
  set ::clock_tree_built 1
  source flow/top/constraints.tcl
  set_propagated_clock [all_clocks]
}
set out_dir $::env(OUT_DIR)
set block [ord::get_db_block]
set db [ord::get_db]

# sign-off parasitics of the layout with spares
foreach {corner name} {slow SS fast FF} {
  set spef [file join $::env(SPEF_DIR) $name.spef]
  if {![file exists $spef] || [file mtime $spef] < [file mtime $out_dir/5_route.odb]} {
    error "$spef is missing or older than $out_dir/5_route.odb"
  }
  read_spef -corner $corner $spef
}
if {$::env(LEVEL) ne "tile"} {
  hold_inputs_to_array_mean
}

# what the spares left
# The margins are the start layout's: 8 ps of hold in the tile for flat timing of the array,
# 5 ps in the strip.
set hold_margin [expr {$::env(LEVEL) eq "tile" ? 8 : 5}]
proc figures {} {
  list [sta::worst_slack -max] [sta::worst_slack -min] [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]
}
lassign [figures] setup hold slews loads fanouts
puts [format "with spares: setup %.1f ps, hold %.1f ps, %d slew, %d capacitance, %d fanout violations" \
  $setup $hold $slews $loads $fanouts]
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $out_dir/reports/6_spares_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $out_dir/reports/6_spares_hold.rpt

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

if {$setup < 0 || $hold < $hold_margin || $slews + $loads + $fanouts > 0} {
  set start_fill {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]} {
      lappend start_fill [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  remove_fillers
  set places_before [cell_places]
  set pins_before [net_pins]

  # repair
  # Start cells and spares keep their size and place, so only buffers are added.
  set held {}
  set locked {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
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
      incr moved
    }
  }
  if {$moved > 0} {
    error "spares: the repair moved or resized $moved cells"
  }

  # The start fill goes back, by name and place, wherever no added cell now stands, so that
  # the repair changes the fill only around its own cells.
  set added_boxes {}
  foreach name [dict keys $changed] {
    set bbox [[$block findInst $name] getBBox]
    lappend added_boxes [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
  }
  set restored 0
  foreach entry $start_fill {
    lassign $entry name master_name x y orient
    set master [$db findMaster $master_name]
    set x_end [expr {$x + [$master getWidth]}]
    set y_end [expr {$y + [$master getHeight]}]
    set free 1
    foreach box $added_boxes {
      lassign $box x0 y0 x1 y1
      if {$x < $x1 && $x_end > $x0 && $y < $y1 && $y_end > $y0} {
        set free 0
        break
      }
    }
    if {$free} {
      set fill [odb::dbInst_create $block $master $name]
      $fill setOrient $orient
      $fill setLocation $x $y
      $fill setPlacementStatus PLACED
      incr restored
    }
  }
  puts "spares repair: [llength $start_fill] fill cells removed, $restored put back in their places"
  set rerouted 0
  dict for {name pins} [net_pins] {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} {
      continue
    }
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
  puts "spares repair: [dict size $changed] cells added, $rerouted nets rerouted"
  global_route -end_incremental
  filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* \
    DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
  global_connect
  detailed_route -output_drc $out_dir/reports/6_spares_drc.rpt -droute_end_iter 64
  check_antennas
} else {
  puts "spares repair: nothing to repair, the layout with spares goes on unchanged"
}

# fill and supplies
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def
