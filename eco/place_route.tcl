# ECO of wight_array_w64: the patch on the signed-off layout, its placement, scan, clock and route

set ::env(CORNERS) "slow fast"
source flow/top/setup.tcl
read_db $::env(BASE_DB)
set ::clock_tree_built 1
source flow/top/constraints.tcl
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDefUnits]
file mkdir $out_dir/reports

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

# patch
# The clock tree's nets are dont_touch since the tree was built, so a connection to one
# lifts the flag for the moment of the change.
proc open_nets {nets body} {
  set lifted {}
  foreach net $nets {
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend lifted $net
    }
  }
  uplevel 1 $body
  foreach net $lifted {
    $net setDoNotTouch 1
  }
}
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}
proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}
proc eco_cell {master name} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} {
    error "eco: no master $master"
  }
  odb::dbInst_create $::block $cell $name
}
proc eco_net {name} {
  odb::dbNet_create $::block $name
}
proc eco_connect {inst pin net} {
  set iterm [[find_inst $inst] findITerm $pin]
  set target [find_net $net]
  set present [$iterm getNet]
  open_nets [list $present $target] {
    if {$present ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $target
  }
}
proc eco_port {port net} {
  set bterm [$::block findBTerm $port]
  $bterm disconnect
  $bterm connect [find_net $net]
}
proc eco_remove {inst} {
  odb::dbInst_destroy [find_inst $inst]
}
proc eco_drop_net {name} {
  set net [$::block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
source $::env(PATCH)
puts "eco patch: [llength $eco_new_cells] gates and [llength $eco_new_flops] flip-flops added, [llength $eco_removed_cells] gates removed"

# scan flip-flops
# As in the derivative's scan swap, each new DFFHQNx<n> becomes the SDFHx<n> of its Vt.
foreach name $eco_new_flops {
  set inst [find_inst $name]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} {
    error "eco: $name is a [[$inst getMaster] getName], which has no scan twin here"
  }
  set nets {}
  foreach term {D QN} {
    dict set nets $term [[$inst findITerm $term] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
  dict for {term net} $nets {
    [$inst findITerm $term] connect $net
  }
}
global_connect

# placement
# Each new cell starts at the mean place of the cells that it connects, the start cells
# first and then the new ones placed so far, and is legalized with every start cell locked.
set new_names [concat $eco_new_cells $eco_new_flops]
set new_cells [lmap name $new_names {find_inst $name}]
proc neighbour_centre {inst placed} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [dict exists $placed [$neighbour getName]]} {
        lassign [$neighbour getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {[llength $xs] == 0} {
    return {}
  }
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}
set placed $start_places
set pending $new_cells
while {[llength $pending] > 0} {
  set left {}
  foreach inst $pending {
    set centre [neighbour_centre $inst $placed]
    if {$centre eq {}} {
      lappend left $inst
      continue
    }
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
  if {[llength $left] == [llength $pending]} {
    error "eco: [llength $left] new cells connect to nothing placed"
  }
  set pending $left
}

# Start nets that the patch taps far from their driver get a buffer beside the driver for
# the new loads, so that a start cell sized for its own loads is not slowed by long new wires.
set tap_distance [expr {int(20.0 * $units)}]
set is_new [dict create {*}[concat {*}[lmap inst $new_cells {list [$inst getName] 1}]]]
set taps 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[dict exists $is_new [$inst getName]]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [dict exists $is_new [$driver getName]] || [llength $loads] == 0} {
    continue
  }
  lassign [$driver getLocation] driver_x driver_y
  set far 0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    set far [expr {max($far, abs($x - $driver_x) + abs($y - $driver_y))}]
  }
  if {$far < $tap_distance} {
    continue
  }
  incr taps
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] eco_tap$taps]
  set tapped [odb::dbNet_create $block eco_tap_net$taps]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $tapped
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $tapped
  }
  $buffer setLocation $driver_x $driver_y
  $buffer setPlacementStatus PLACED
  lappend new_cells $buffer
  lappend new_names [$buffer getName]
}
global_connect
puts "eco placement: $taps start nets tapped through a buffer"

# Fill gives way only in a window around each new cell.
set window_x [expr {int(2.0 * $units)}]
set window_y [expr {int(0.6 * $units)}]
set bin [expr {int(5.0 * $units)}]
set fill_bins {}
foreach fill [$block getInsts] {
  set master [$fill getMaster]
  if {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]} {
    set bbox [$fill getBBox]
    dict lappend fill_bins [expr {[$bbox xMin] / $bin}] $fill
  }
}
set fill_removed 0
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  for {set column [expr {($x - $window_x) / $bin - 1}]} {$column <= ($x + $window_x) / $bin} {incr column} {
    if {![dict exists $fill_bins $column]} {
      continue
    }
    set kept {}
    foreach fill [dict get $fill_bins $column] {
      set bbox [$fill getBBox]
      if {[$bbox xMax] > $x - $window_x && [$bbox xMin] < $x + $window_x && [$bbox yMax] > $y - $window_y && [$bbox yMin] < $y + $window_y} {
        odb::dbInst_destroy $fill
        incr fill_removed
      } else {
        lappend kept $fill
      }
    }
    dict set fill_bins $column $kept
  }
}
puts "eco placement: $fill_removed fill cells cleared around [llength $new_cells] new cells"

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getName] ni $new_names && [$inst getPlacementStatus] in {PLACED FIRM}} {
    lappend locked [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach entry $locked {
  lassign $entry inst status
  $inst setPlacementStatus $status
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name] && [lrange [dict get $start_places $name] 1 end] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
if {$moved > 0} {
  error "eco: $moved start cells moved in legalization"
}

# clock
# Each new flip-flop joins the nearest leaf of a flop tap's tree that holds fewer than 24
# sinks. The taps' trees reach the strip's free-running registers; the trees behind clock
# gates and the gate taps arrive at other times, and the gated ones do not run every cycle.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
set leaves {}
foreach tap [lsearch -all -inline -glob [lmap net [$block getNets] {$net getName}] clk_flop_tap_*] {
  set pending [list [$block findNet $tap]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    set buffers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend pending [[[$iterm getInst] findITerm Y] getNet]
        incr buffers
      }
    }
    if {$buffers == 0} {
      dict set leaves [$net getName] [llength [$net getITerms]]
    }
  }
}
foreach name $eco_new_flops {
  set inst [find_inst $name]
  lassign [$inst getLocation] x y
  set best ""
  dict for {leaf sinks} $leaves {
    if {$sinks > 24} {
      continue
    }
    lassign [[driver_of [$block findNet $leaf]] getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set net [$block findNet $best]
  open_nets [list $net] {
    [$inst findITerm CLK] connect $net
  }
  dict incr leaves $best
  puts [format "eco clock: %s on %s, %.1f um from its buffer" $name $best [expr {double($best_distance) / $units}]]
}

# scan enable
# Each new flip-flop takes the scan enable net of the nearest start flip-flop.
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [$inst getName] ni $eco_new_flops} {
    lappend scan_flops $inst
  }
}
proc nearest {inst candidates} {
  lassign [$inst getLocation] x y
  set best ""
  foreach other $candidates {
    lassign [$other getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  return $best
}
foreach name $eco_new_flops {
  set inst [find_inst $name]
  set net [[[nearest $inst $scan_flops] findITerm SE] getNet]
  open_nets [list $net] {
    [$inst findITerm SE] connect $net
  }
}

# scan chain
# The new flip-flops join the clk_core chain that holds the core registers' counters,
# after the member nearest to them, in the snake order of the derivative's stitching. A
# stage's data may pass buffers and inverters, which repair added, between QN and the next SI.
proc next_stage {net} {
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [list $inst $iterm]
      }
      set terms [lmap term [[$inst getMaster] getMTerms] {expr {[$term getSigType] eq "SIGNAL" ? $term : [continue]}}]
      if {[llength $terms] == 2 && [regexp {^(BUF|HB|INV|CKINV)} $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list PORT $bterm]
      }
    }
  }
  return {}
}
proc chain_members {chain} {
  set members {}
  set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
  while 1 {
    set stage [next_stage $net]
    if {$stage eq {}} {
      error "eco: scan chain $chain breaks after [llength $members] flip-flops"
    }
    lassign $stage inst pin
    if {$inst eq "PORT"} {
      return $members
    }
    lappend members $inst
    set net [[$inst findITerm QN] getNet]
  }
}
set chosen ""
foreach chain {4 5 6} {
  set members [chain_members $chain]
  if {[lsearch -glob [lmap inst $members {$inst getName}] {u_core_regs.counter*}] >= 0} {
    set chosen $chain
    break
  }
}
if {$chosen eq ""} {
  error "eco: no strip chain holds the core registers' counters"
}
set new_flops [lmap name $eco_new_flops {find_inst $name}]
set band [expr {int(2.7 * $units)}]
set new_flops [lsort -command {apply {{a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  set band_a [expr {$ay / $::band}]
  set band_b [expr {$by / $::band}]
  if {$band_a != $band_b} {
    return [expr {$band_a - $band_b}]
  }
  expr {$ax - $bx}
}}} $new_flops]
set after [nearest [lindex $new_flops 0] $members]
lassign [next_stage [[$after findITerm QN] getNet]] following pin
set feed [$pin getNet]
$pin disconnect
[[lindex $new_flops 0] findITerm SI] connect $feed
for {set k 1} {$k < [llength $new_flops]} {incr k} {
  [[lindex $new_flops $k] findITerm SI] connect [[[lindex $new_flops [expr {$k - 1}]] findITerm QN] getNet]
}
$pin connect [[[lindex $new_flops end] findITerm QN] getNet]
puts "eco scan: [llength $new_flops] flip-flops into chain $chosen after [$after getName], which now holds [llength [chain_members $chosen]]"

# repair on placement parasitics
# Synthesis sized the new cells for short wires, but they join registers across the strip.
# Before the route they are sized and buffered like the rest of the layout was, with the
# start cells held as they are.
set start_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name] && ![[$inst getMaster] isBlock]} {
    lappend start_cells $inst
  }
}
set held {}
set locked {}
foreach inst $start_cells {
  if {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
  if {[$inst getPlacementStatus] in {PLACED FIRM}} {
    lappend locked [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
}
estimate_parasitics -placement
report_worst_slack -max
repair_design
repair_timing -setup -setup_margin 30
report_worst_slack -max
detailed_placement
foreach inst $held {
  $inst setDoNotTouch 0
}
foreach entry $locked {
  lassign $entry inst status
  $inst setPlacementStatus $status
}

# route
# Nets whose pins changed lose their wires and are routed again with the rest left as they
# are. Fill that was cleared and not taken goes back before the detailed route.
set end_places [cell_places]
set moved {}
dict for {name place} $start_places {
  if {[dict exists $end_places $name] && [lrange [dict get $end_places $name] 1 end] ne [lrange $place 1 end]} {
    lappend moved "$name: $place to [dict get $end_places $name]"
  }
}
if {[llength $moved] > 0} {
  error "eco: [llength $moved] start cells moved, such as [join [lrange $moved 0 4] {; }]"
}
set changed {}
dict for {name place} $end_places {
  if {![dict exists $start_places $name] || [dict get $start_places $name] ne $place} {
    dict set changed $name 1
  }
}
dict for {name place} $start_places {
  if {![dict exists $end_places $name]} {
    dict set changed $name 1
  }
}
set rerouted {}
dict for {name pins} [net_pins] {
  set touched [expr {![dict exists $start_pins $name] || [dict get $start_pins $name] ne $pins}]
  if {$touched} {
    lappend rerouted $name
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* \
  DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
detailed_route -output_drc $out_dir/reports/5_route_drc.rpt -droute_end_iter 64
check_antennas
puts "eco route: [llength $rerouted] nets routed again"

set channel [open $out_dir/reports/eco_nets.txt w]
puts $channel [join [lsort $rerouted] \n]
close $channel
# every cell that the ECO added, fill aside, for the repair
set added {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $start_places [$inst getName]] && [$master getType] ne "CORE_SPACER" && ![string match DECAP* [$master getName]]} {
    lappend added [$inst getName]
  }
}
set channel [open $out_dir/reports/eco_cells.txt w]
puts $channel [join $added \n]
close $channel

write_db $out_dir/5_route.odb
write_def $out_dir/5_route.def
