# Clock structure of wight_array and timing repair at both corners

set ::env(CORNERS) "slow fast"
source [file dirname [info script]]/setup.tcl
read_db $out_dir/3_place.odb
source [file dirname [info script]]/constraints.tcl
set block [ord::get_db_block]
set units [$block getDefUnits]

# Clock wires run on M5 to M7; the platform's clock estimate is for thin lower layers.
set_wire_rc -clock -layer M5

proc um {value} {
  expr {double($value) / $::units}
}

# Floorplan by query
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "wight_tile"} {
    regexp {^u_tile_(\d)_(\d)$} [$inst getName] -> column row
    set box [$inst getBBox]
    dict set tiles $column $row [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
set channel_x {}
for {set column 0} {$column < 3} {incr column} {
  lappend channel_x [expr {([lindex [dict get $tiles $column 0] 2] + [lindex [dict get $tiles [expr {$column + 1}] 0] 0]) / 2}]
}
set column_x [lmap column {0 1 2 3} {expr {([lindex [dict get $tiles $column 0] 0] + [lindex [dict get $tiles $column 0] 2]) / 2}}]
set channel_y [expr {([lindex [dict get $tiles 0 0] 3] + [lindex [dict get $tiles 0 1] 1]) / 2}]
set strip_top [lindex [dict get $tiles 0 0] 1]
set core [$block getCoreArea]
set strip_y [expr {([um [$core yMin]] + $strip_top) / 2}]
set north_y [expr {([lindex [dict get $tiles 0 1] 3] + [um [$core yMax]]) / 2}]
set centre_x [lindex $channel_x 1]
puts [format "clock: array centre (%.2f, %.2f), channels at x %s, strip taps at y %.2f" \
  $centre_x $channel_y [join [lmap x $channel_x {format %.2f $x}] ", "] $strip_y]

# Each hand-placed buffer and its net are recorded, so that later steps keep them where
# and as they are.
set hand_cells {}
set hand_nets {}
proc hand_buffer {cell location name pins} {
  set inst [insert_buffer -buffer_cell $cell -location $location -buffer_name $name -net_name $name -load_pins $pins]
  lappend ::hand_cells [get_full_name $inst]
  set net [get_full_name [get_nets -of_objects [get_pins [get_full_name $inst]/Y]]]
  lappend ::hand_nets $net
  return $net
}
proc loads {net} {
  get_pins -of_objects [get_nets $net] -filter "direction == input"
}
proc driver_inst {net_name} {
  foreach iterm [[$::block findNet $net_name] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# SRAM clock pins
# The tree builder would put the SRAMs on a macro tree of their own, clocked well ahead of
# the registers. They come off now and hang on the register tree once it stands.
set sram_pins {}
set sram_leaves {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set iterm [$inst findITerm clk]
    lappend sram_pins $iterm
    $iterm disconnect
  }
}

# Trunk
# clk_core enters at the northwest corner. The trunk runs east along the north margin and
# south down the middle channel to the centre of the tile array, with a buffer every
# trunk_step um or less. Its last net, the root, ends at the centre in the tiles' clock
# gate and the strip branch's first buffer.
set trunk_step 30.0
set trunk_cell BUFx12f_ASAP7_75t_L
set start_x [expr {[um [$core xMin]] + 0.6}]
set corner_x $centre_x
set trunk_length [expr {($corner_x - $start_x) + ($north_y - $channel_y)}]
set segments [expr {int(ceil($trunk_length / $trunk_step))}]
set net clk_core
for {set k 0} {$k < $segments} {incr k} {
  set distance [expr {$k * $trunk_length / $segments}]
  if {$distance <= $corner_x - $start_x} {
    set location [list [expr {$start_x + $distance}] $north_y]
  } else {
    set location [list $corner_x [expr {$north_y - ($distance - ($corner_x - $start_x))}]]
  }
  set net [hand_buffer $trunk_cell $location clk_trunk_$k [loads $net]]
}
set root_net $net
puts [format "clock: trunk of %.1f um, %d buffers" $trunk_length $segments]

# Tile branch
# The RTL's gate for the tiles moves beside the root. Behind it two buffers at the centre,
# the second of which sets the tiles' insertion against the strip's, drive a repeater in
# each outer vertical channel where it crosses the channel between the rows. Each repeater
# feeds a buffer midway between the rows, which drives a buffer in the same channel level
# with each row's leaves, and each of those drives the leaf buffers beside the clock pins
# of its two tiles.
# Every net below the repeater has its pins in one line, so its shortest tree is unique
# and lies in a channel. One four-pin net per side had two trees of equal length, and the
# router ran the east one over the lower tiles, 40 um longer and up to 19 ps late.
set tile_pins [get_pins u_tile_*/clk_core]
set tile_net [get_full_name [get_nets -of_objects [lindex $tile_pins 0]]]
set tile_gate [driver_inst $tile_net]
$tile_gate setLocation [expr {round(($centre_x + 1.0) * $units)}] [expr {round(($channel_y - 2.0) * $units)}]
lappend hand_cells [$tile_gate getName]
lappend hand_nets $root_net $tile_net
hand_buffer BUFx16f_ASAP7_75t_L [list [expr {$centre_x + 1.0}] $channel_y] clk_tile_root $tile_pins
hand_buffer BUFx16f_ASAP7_75t_L [list [expr {$centre_x + 1.0}] [expr {$channel_y + 2.0}]] clk_tile_delay $tile_pins
set leaf_drop 1.5
foreach side {west east} columns {{0 1} {2 3}} x [list [lindex $channel_x 0] [lindex $channel_x 2]] {
  set pins [get_pins [lmap column $columns {list u_tile_${column}_*/clk_core}]]
  set row_y {}
  foreach row {0 1} {
    lassign [[[$block findInst u_tile_[lindex $columns 0]_$row] findITerm clk_core] getAvgXY] found pin_x pin_y
    lappend row_y [expr {[um $pin_y] - $leaf_drop}]
  }
  hand_buffer BUFx16f_ASAP7_75t_L [list $x $channel_y] clk_tile_${side}_crossing $pins
  hand_buffer BUFx24_ASAP7_75t_L [list $x [expr {([lindex $row_y 0] + [lindex $row_y 1]) / 2}]] clk_tile_$side $pins
  foreach row {0 1} y $row_y {
    hand_buffer BUFx16f_ASAP7_75t_L [list $x $y] clk_tile_${side}_$row \
      [get_pins [lmap column $columns {list u_tile_${column}_$row/clk_core}]]
  }
}
foreach pin $tile_pins {
  set name [get_full_name [get_cells -of_objects $pin]]
  lassign [[[$block findInst $name] findITerm clk_core] getAvgXY] found x y
  hand_buffer BUFx6f_ASAP7_75t_L [list [um $x] [expr {[um $y] - $leaf_drop}]] clk_leaf_$name $pin
}

# Strip branch
# The strip's registers sit about a tile's own insertion later than the tiles' pins, so
# the strip's trunk starts with a buffer at the centre and carries strip_stages more down
# the middle channel before it splits into west and east and then into one tap under each
# column.
set strip_stages 5
set strip_sinks {}
foreach iterm [[$block findNet $root_net] getITerms] {
  if {![$iterm isOutputSignal] && [$iterm getInst] ne $tile_gate} {
    lappend strip_sinks [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
}
for {set k 0} {$k <= $strip_stages} {incr k} {
  set y [expr {$channel_y - $k * ($channel_y - $strip_y) / $strip_stages}]
  hand_buffer BUFx12f_ASAP7_75t_L [list [expr {$centre_x - 1.0}] $y] clk_strip_$k $strip_sinks
}

# Taps
# Each sink goes to the tap of the nearest column. A tap feeds its clock gates through a
# gate tap, and its registers through flop_stages more buffers, which stand in for the
# gate's own delay, so that gated and free registers come out level.
set flop_stages 2
foreach pin $strip_sinks {
  set iterm [$block findITerm [get_full_name $pin]]
  set x [um [lindex [[$iterm getInst] getLocation] 0]]
  set nearest 0
  for {set column 1} {$column < 4} {incr column} {
    if {abs($x - [lindex $column_x $column]) < abs($x - [lindex $column_x $nearest])} {
      set nearest $column
    }
  }
  set kind [expr {[string match ICG* [[[$iterm getInst] getMaster] getName]] ? "gate" : "flop"}]
  lappend members($nearest) $pin
  lappend members($nearest,$kind) $pin
}
foreach side {west east} columns {{0 1} {2 3}} x [list [lindex $channel_x 0] [lindex $channel_x 2]] {
  hand_buffer BUFx12f_ASAP7_75t_L [list $x $strip_y] clk_strip_$side [concat {*}[lmap column $columns {set members($column)}]]
}
set tap_nets {}
foreach column {0 1 2 3} {
  set x [lindex $column_x $column]
  hand_buffer BUFx8_ASAP7_75t_L [list $x $strip_y] clk_tap_$column $members($column)
  if {[info exists members($column,gate)]} {
    lappend tap_nets [hand_buffer BUFx8_ASAP7_75t_L [list [expr {$x + 2.0}] [expr {$strip_y + 2.0}]] \
      clk_gate_tap_$column $members($column,gate)]
  }
  for {set k 1} {$k <= $flop_stages} {incr k} {
    set location [list [expr {$x - 2.0}] [expr {$strip_y - 2.0 * $k}]]
    set net [hand_buffer BUFx8_ASAP7_75t_L $location clk_flop_tap_${column}_$k $members($column,flop)]
  }
  lappend tap_nets $net
}

# Hand cells stay as placed.
detailed_placement
foreach name $hand_cells {
  [$block findInst $name] setPlacementStatus FIRM
}
set_dont_touch [get_cells $hand_cells]

# The hand-built nets keep twice the spacing from their neighbours. The taps are left to
# the tree builder, which starts on them.
create_ndr -name clock_spaced -spacing {M4:M7 *2}
foreach net $hand_nets {
  if {$net ni $tap_nets} {
    assign_ndr -ndr clock_spaced -net $net
  }
}

# Leaf trees
# The tree builder works only on the taps, on each strip clock gate's output and on hclk;
# the trunk and the tile branch stand as built.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && $inst ne $tile_gate} {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set bus_net [[[$block findBTerm hclk] getNet] getName]
set cts_options [list -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_size 24 -sink_clustering_max_diameter 30 \
  -clk_nets [concat $tap_nets $gated_nets $bus_net]]
run_hook cts
clock_tree_synthesis {*}$cts_options

# Clock arrival at a pin at the slow corner, midway between early and late, as sign-off
# takes it.
proc latency {pin} {
  set text [with_output_to_variable report {report_arrival -scene slow -digits 2 $pin}]
  if {[regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $report -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

# Register groups of the strip
# A group is the registers behind one clock gate, or behind one flop tap. Each group is
# keyed by the pin ahead of which a delay goes: the gate's clock pin, or the tree's root
# on the flop tap.
set flop_taps [lmap net $tap_nets {expr {[string match clk_flop_tap_* $net] ? $net : [continue]}}]
proc strip_groups {} {
  set groups {}
  foreach pin [all_registers -clock clk_core -clock_pins] {
    set inst [$::block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
    while {$net ne "NULL"} {
      set driver [driver_inst [$net getName]]
      if {$driver eq "NULL"} {
        break
      }
      if {[string match ICG* [[$driver getMaster] getName]]} {
        dict lappend groups [$driver getName]/CLK [latency $pin]
        break
      }
      if {[$net getName] in $::flop_taps} {
        dict lappend groups [$net getName] [latency $pin]
        break
      }
      set net [[$driver findITerm A] getNet]
    }
  }
  dict map {key values} $groups {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
  }
}

# SRAM clocks
# Each SRAM's clock pin joins the net of the nearest leaf buffer of a flop tap's tree.
set leaves {}
foreach tap $flop_taps {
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
      lappend leaves $net
    }
  }
}
foreach iterm $sram_pins {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  foreach net $leaves {
    lassign [[driver_inst [$net getName]] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  dict lappend sram_leaves [$best getName] $iterm
  puts [format "clock: %s on %s, %.1f um from its driver" [[$iterm getInst] getName] [$best getName] [um $best_distance]]
}

# A clock pin of an SRAM loads its leaf like 56 flip-flops. Where two land on one leaf,
# as the two halves of a memory do, each gets a buffer of its own beside its pin, or the
# leaf's slew passes the clock's limit.
dict for {leaf iterms} $sram_leaves {
  if {[llength $iterms] < 2} {
    continue
  }
  foreach iterm $iterms {
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set box [$inst getBBox]
    set side [expr {abs($pin_x - [$box xMax]) < abs($pin_x - [$box xMin]) ? 1.5 : -1.5}]
    hand_buffer BUFx4_ASAP7_75t_L [list [expr {[um $pin_x] + $side}] [um $pin_y]] clk_sram_[string map {. _} [$inst getName]] \
      [get_pins [$inst getName]/clk]
  }
}

# Balance
# Every group is brought within half a delay buffer of the strip's target insertion. A
# late clock gate first climbs the strip branch, one rung a round: to its column's tap,
# ahead of the gate tap and its tree, then to the west or east split, then to the end of
# the strip's trunk. Each later round puts one delay buffer ahead of the key pin of every
# group that is still early.
# Global routes read the tree about 20 to 25 ps later than the routed and extracted one,
# so the strip aims that much past the 600 ps target.
set insertion 625.0
set pad_cell BUFx4_ASAP7_75t_L
set pad_delay 22.0
set_propagated_clock [all_clocks]

# Balancing runs on global routes, which price the long hand-built nets far closer to the
# routed result than the placement's estimate does. Each round routes the whole design
# again, since an incremental route missed the gates' moves and moved them twice.
global_route
estimate_parasitics -global_routing
set strip_net [get_full_name [get_nets -of_objects [get_pins [lsearch -inline -glob $hand_cells clk_strip_$strip_stages*]/Y]]]
foreach column {0 1 2 3} {
  set side [expr {$column < 2 ? "west" : "east"}]
  set ladder($column) [lmap name [list clk_tap_$column clk_strip_$side] {
    get_full_name [get_nets -of_objects [get_pins [lsearch -inline -glob $hand_cells $name*]/Y]]
  }]
  lappend ladder($column) $strip_net
}
set moved 0
for {set round 1} {$round <= 3} {incr round} {
  set moves 0
  dict for {key mean} [strip_groups] {
    if {![string match */CLK $key] || $mean < $insertion + $pad_delay / 2} {
      continue
    }
    set iterm [$block findITerm $key]
    set x [um [lindex [[$iterm getInst] getLocation] 0]]
    set nearest [lindex [lsort -real -index 1 [lmap column {0 1 2 3} {list $column [expr {abs($x - [lindex $column_x $column])}]}]] 0 0]
    set rung [expr {[lsearch $ladder($nearest) [[$iterm getNet] getName]] + 1}]
    if {$rung < [llength $ladder($nearest)]} {
      $iterm disconnect
      $iterm connect [$block findNet [lindex $ladder($nearest) $rung]]
      incr moves
    }
  }
  global_route
  estimate_parasitics -global_routing
  incr moved $moves
  if {$moves == 0} {
    break
  }
}
set pads 0
for {set round 1} {$round <= 8} {incr round} {
  set added 0
  dict for {key mean} [strip_groups] {
    if {$mean > $insertion - $pad_delay / 2} {
      continue
    }
    if {[string match */CLK $key]} {
      set pins [get_pins $key]
      lassign [[$block findITerm $key] getAvgXY] found x y
    } else {
      set pins [loads $key]
      lassign [[driver_inst $key] getLocation] x y
    }
    hand_buffer $pad_cell [list [um $x] [um $y]] clk_pad_[incr pads] $pins
    incr added
  }
  global_route
  estimate_parasitics -global_routing
  if {$added == 0} {
    break
  }
}
puts "clock: $moved moves of clock gates up the strip branch, $pads delay buffers"
file mkdir $out_dir/reports
set clock_report $out_dir/reports/4_cts_clock.rpt
source [file dirname [info script]]/clock_report.tcl
detailed_placement
foreach name $hand_cells {
  [$block findInst $name] setPlacementStatus FIRM
}

# The balanced tree stands as it is. Repairs would otherwise resize its buffers to spend
# skew on near misses, which moved groups by up to 40 ps after the route.
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" || [$net getName] in $hand_nets} {
    $net setDoNotTouch 1
    set driver [driver_inst [$net getName]]
    if {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
      $driver setDoNotTouch 1
    }
  }
}

# Port budgets follow the tree: the constraints are read again once it stands.
set ::clock_tree_built 1
source [file dirname [info script]]/constraints.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair at both corners
# Hold is left to the route step. The placement estimate read the stream inputs' hold
# 32 ps worse than the global routes do (-115.4 against -83.5 ps), and the pads that it
# asked for stayed in the routed top as about 570 surplus hold buffers.
run_hook repair
repair_design
repair_timing -setup
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $out_dir/reports/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $out_dir/reports/4_cts_hold.rpt
report_design_area
global_connect
write_db $out_dir/4_cts.odb
write_def $out_dir/4_cts.def
