# Spare clusters on a signed-off layout: placement, tie-offs and route

set ::env(CORNERS) "slow"
if {$::env(LEVEL) eq "tile"} {
  source flow/common/setup.tcl
  read_db $::env(BASE_DB)
  source flow/tile/constraints.tcl
} else {
  source flow/top/setup.tcl
  read_db $::env(BASE_DB)
  source flow/top/constraints.tcl
}
set out_dir $::env(OUT_DIR)
file mkdir $out_dir/reports
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDefUnits]

# start state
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
      dict set pins [$net getName] [lsort [concat \
        [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}] \
        [lmap bterm [$net getBTerms] {list PORT [$bterm getName]}]]]
    }
  }
  return $pins
}
set start_places [cell_places]
set start_pins [net_pins]
global_route -start_incremental

# mix and sites
set mix {}
set channel [open $::env(MIX)]
foreach line [split [read $channel] \n] {
  if {[string trim $line] eq "" || [string match "#*" [string trim $line]]} {
    continue
  }
  lassign $line kind name master full small
  if {[$db findMaster $master] eq "NULL"} {
    error "spares: no master $master"
  }
  lappend mix [dict create kind $kind name $name master $master full $full small $small]
}
close $channel
set sites {}
set channel [open $::env(SITES)]
foreach line [split [read $channel] \n] {
  if {[string trim $line] eq "" || [string match "#*" [string trim $line]]} {
    continue
  }
  lassign $line site x y cluster
  lappend sites [list $site [expr {round($x * $units)}] [expr {round($y * $units)}] $cluster]
}
close $channel

# spares
# Every cell of a cluster starts on its site and is legalized into the space that the fill
# leaves around it. Every input is tied low by the cluster's TIELO cell, every output stays
# open, and the flip-flops' clock, scan enable, scan input and data are tied with the rest,
# so that they are on no clock tree and no scan chain.
set spares {}
foreach entry $sites {
  lassign $entry site x y cluster
  set label [format %02d $site]
  set tie_net [odb::dbNet_create $block spare_${label}_tie_lo]
  set inputs {}
  set cluster_cells {}
  foreach line $mix {
    for {set k 0} {$k < [dict get $line $cluster]} {incr k} {
      set inst [odb::dbInst_create $block [$db findMaster [dict get $line master]] spare_${label}_[dict get $line name]_$k]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend spares $inst
      lappend cluster_cells $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
      if {[dict get $line name] eq "tielo"} {
        set tie $inst
      }
    }
  }
  [$tie findITerm L] connect $tie_net
  foreach iterm $inputs {
    $iterm connect $tie_net
  }
  $tie_net setDoNotTouch 1
  foreach inst $cluster_cells {
    $inst setDoNotTouch 1
  }
}
global_connect
puts "spares: [llength $spares] cells at [llength $sites] sites"

# Fill gives way only in a window around each site, 7 um wide and 13 rows tall, which in the
# densest logic still leaves a gap wide enough for a flip-flop.
set window_x [expr {int(3.5 * $units)}]
set window_y [expr {int(1.65 * $units)}]
set fill_removed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_SPACER" && ![string match DECAP* [$master getName]]} {
    continue
  }
  set bbox [$inst getBBox]
  foreach entry $sites {
    lassign $entry site x y
    if {[$bbox xMax] > $x - $window_x && [$bbox xMin] < $x + $window_x && [$bbox yMax] > $y - $window_y && [$bbox yMin] < $y + $window_y} {
      odb::dbInst_destroy $inst
      incr fill_removed
      break
    }
  }
}
puts "spares: $fill_removed fill cells cleared"

# legalization with every start cell locked
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_places [$inst getName]] && [$inst getPlacementStatus] in {PLACED FIRM}} {
    lappend locked [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach entry $locked {
  lassign $entry inst status
  $inst setPlacementStatus $status
}
set moved {}
dict for {name place} [cell_places] {
  if {[dict exists $start_places $name] && [dict get $start_places $name] ne $place} {
    lappend moved $name
  }
}
if {[llength $moved] > 0} {
  error "spares: [llength $moved] start cells moved, such as [lrange $moved 0 4]"
}

# spread of each cluster
set spread 0
foreach inst $spares {
  regexp {^spare_(\d+)_} [$inst getName] -> label
  lassign [lindex $sites [scan $label %d]] site x y
  set bbox [$inst getBBox]
  set distance [expr {abs(([$bbox xMin] + [$bbox xMax]) / 2 - $x) + abs(([$bbox yMin] + [$bbox yMax]) / 2 - $y)}]
  set spread [expr {max($spread, $distance)}]
}
puts [format "spares: largest distance of a spare from its site %.2f um" [expr {double($spread) / $units}]]
if {$spread > 6 * $units} {
  error "spares: a spare lies more than 6 um from its site, beyond the margin that the sites leave"
}

# route
# The tie nets are the only new wiring. Fill that was cleared and not taken goes back
# before the detailed route, since decap cells placed after it can break spacing to wires.
filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* \
  DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
global_route -end_incremental
detailed_route -output_drc $out_dir/reports/5_route_drc.rpt -droute_end_iter 64
check_antennas
check_placement -verbose

set channel [open $out_dir/reports/spare_cells.txt w]
puts $channel [join [lsort [lmap inst $spares {$inst getName}]] \n]
close $channel

write_db $out_dir/5_route.odb
write_def $out_dir/5_route.def
