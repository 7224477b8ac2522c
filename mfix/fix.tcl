# Metal-only fix of the strip: ECC_ADDR_CLEAR and the ECC_OVERRUN interrupt from spares
# Every net is found by query from register names and the structure around them. The fix
# changes connections and wires only, and stops before routing when any cell was added,
# removed, moved or resized.

set ::env(CORNERS) "slow"
source flow/top/setup.tcl
read_db $::env(BASE_DB)
source flow/top/constraints.tcl
set out_dir $::env(OUT_DIR)
file mkdir $out_dir/reports
set block [ord::get_db_block]
set units [$block getDefUnits]
set report [open $out_dir/reports/fix_plan.txt w]

proc note {text} {
  puts "mfix: $text"
  puts $::report $text
}

proc cell_places {} {
  set places {}
  foreach inst [$::block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}
set start_places [cell_places]

# instances by their plain names
set by_name {}
foreach inst [$block getInsts] {
  dict set by_name [string map {\\ {}} [$inst getName]] $inst
}

proc registers {name} {
  set found {}
  set prefix "$name\$"
  dict for {key inst} $::by_name {
    if {[string equal -length [string length $prefix] $prefix $key] && [string match *DF* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] == 0} {
    error "mfix: no register named $name"
  }
  return $found
}

proc register {name} {
  set found [registers $name]
  if {[llength $found] != 1} {
    error "mfix: [llength $found] registers named $name"
  }
  return [lindex $found 0]
}

proc spare {name} {
  if {![dict exists $::by_name $name]} {
    error "mfix: no spare $name"
  }
  return [dict get $::by_name $name]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "mfix: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "mfix: net [$net getName] has no driving cell"
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc expect_master {inst pattern} {
  if {![string match $pattern [master_of $inst]]} {
    error "mfix: [$inst getName] is [master_of $inst], not $pattern"
  }
}

# A net traced back through buffers and inverters: {source net, inversions}
proc trace {net} {
  set inversions 0
  while {1} {
    set inst [[driver $net] getInst]
    set master [master_of $inst]
    if {[string match BUF* $master]} {
      set net [pin_net $inst A]
    } elseif {[string match INV* $master]} {
      set net [pin_net $inst A]
      incr inversions
    } else {
      return [list $net $inversions]
    }
  }
}

# the input pins of a gate, by name
proc inputs {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  return $pins
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc um {dbu} {
  return [format %.1f [expr {double($dbu) / $::units}]]
}

# Start of the session: the router takes the edits at its end.
global_route -start_incremental

# Nets of the write data register
set wdata_inverted {}
foreach bit {8 9 10} {
  dict set wdata_inverted $bit [pin_net [register u_ahb_slave.bridge_wdata\[$bit\]] QN]
}

# the highest routing level of a net's wires, and the highest of the fix's layers
proc top_level_of {net} {
  set level 0
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set level [expr {max($level, [[$via getTopLayer] getRoutingLevel])}]
    } else {
      set level [expr {max($level, [[$shape getTechLayer] getRoutingLevel])}]
    }
  }
  return $level
}
set top_level [[[$block getTech] findLayer [lindex [split $::env(FIX_LAYERS) -] 1]] getRoutingLevel]

# Core reset, true polarity near a point: the synchronizer's QN is the reset itself, so an
# odd number of inverters after it gives rst_n. The synchronizer has a copy that repair made
# for its far loads. Of the nets routed on the fix's layers alone, the one whose driver is
# nearest is taken.
set reset_nets {}
set reset_high_nets {}
set queue [lmap reset_sync [registers u_core_reset.sync_rst_n] {list [pin_net $reset_sync QN] 0}]
while {[llength $queue] > 0} {
  set queue [lassign $queue entry]
  lassign $entry net inversions
  if {$inversions % 2 == 1} {
    lappend reset_nets $net
  } else {
    lappend reset_high_nets $net
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [master_of $inst]
    if {[string match BUF* $master] || [string match INV* $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend queue [list $output [expr {$inversions + [string match INV* $master]}]]
      }
    }
  }
}
proc reset_near {inst {polarity low}} {
  set best ""
  set nets [expr {$polarity eq "low" ? $::reset_nets : $::reset_high_nets}]
  foreach net $nets {
    if {[$net getWire] eq "NULL" || [top_level_of $net] > $::top_level} {
      continue
    }
    set here [distance [center [[driver $net] getInst]] [center $inst]]
    if {$best eq "" || $here < $best} {
      set best $here
      set chosen $net
    }
  }
  note "reset ($polarity active) for [$inst getName]: [$chosen getName], its driver [um $best] um away"
  return $chosen
}

# ECC_ADDR_CLEAR: the report clear's gate takes bit 8 or bit 9 where it took bit 8
set report_clear [register u_core_regs.report_clear]
set clear_gate [[driver [pin_net $report_clear D]] getInst]
set clear_pin ""
dict for {pin net} [inputs $clear_gate] {
  if {[trace $net] eq [list [dict get $wdata_inverted 8] 1]} {
    set clear_pin $pin
  }
}
if {$clear_pin eq ""} {
  error "mfix: no input of [$clear_gate getName] carries bridge_wdata\[8\]"
}
note "report clear: [$clear_gate getName] ([master_of $clear_gate]) pin $clear_pin carries bridge_wdata\[8\]"

# ECC_ADDR.OVERRUN: its next value and its present value, inverted
set overrun [register u_core_regs.ecc_addr_overrun]
set overrun_next [pin_net $overrun D]
set overrun_inverted [pin_net $overrun QN]

# IRQ_STATUS write strobe: bit 9's clear term joins its own value, bridge_wdata[9] and the strobe
set status_nine [register u_core_regs.irq_status\[9\]]
set status_nine_inverted [pin_net $status_nine QN]
set status_write ""
foreach iterm [$status_nine_inverted getITerms] {
  set inst [$iterm getInst]
  if {![string match AO21* [master_of $inst]]} {
    continue
  }
  set pins [inputs $inst]
  if {[dict get $pins B] ne $status_nine_inverted} {
    continue
  }
  foreach {data strobe} {A1 A2 A2 A1} {
    if {[trace [dict get $pins $data]] eq [list [dict get $wdata_inverted 9] 1]} {
      set status_write [dict get $pins $strobe]
    }
  }
}
if {$status_write eq ""} {
  error "mfix: no clear term of irq_status\[9\] was found"
}
note "IRQ_STATUS write strobe: [$status_write getName]"

# IRQ_ENABLE write: bit 9's next value is an OAI22 whose group with bridge_wdata[9] holds
# the inverted write strobe
set enable_nine [register u_core_regs.irq_enable\[9\]]
set enable_nine_inverted [pin_net $enable_nine QN]
set enable_gate [[driver [pin_net $enable_nine D]] getInst]
expect_master $enable_gate OAI22*
set pins [inputs $enable_gate]
if {[dict get $pins A2] ne $enable_nine_inverted} {
  error "mfix: [$enable_gate getName] does not hold irq_enable\[9\] on A2"
}
set enable_write_inverted ""
foreach {pin other} {B1 B2 B2 B1} {
  set data_gate [[driver [dict get $pins $other]] getInst]
  if {[lsearch -exact [dict values [inputs $data_gate]] [dict get $wdata_inverted 9]] >= 0} {
    set enable_write_inverted [dict get $pins $pin]
  }
}
if {$enable_write_inverted eq ""} {
  error "mfix: the write strobe of irq_enable\[9\] was not found"
}
note "IRQ_ENABLE write strobe, inverted: [$enable_write_inverted getName]"

# Read selects, inverted: the partner of each bit 9 in its OR group of bridge_rdata[9]'s
# read multiplexer
proc cone {net depth} {
  set found {}
  set inst [[driver $net] getInst]
  if {[string match *DF* [master_of $inst]] || $depth == 0} {
    return $found
  }
  lappend found [$inst getName]
  dict for {pin input} [inputs $inst] {
    lappend found {*}[cone $input [expr {$depth - 1}]]
  }
  return $found
}
set read_cone [lsort -unique [cone [pin_net [register u_core_regs.bridge_rdata\[9\]] D] 8]]
proc read_select {register_inverted} {
  set groups {A {A1 A2 A3} B {B1 B2 B3} C {C1 C2}}
  foreach iterm [$register_inverted getITerms] {
    set inst [$iterm getInst]
    if {![string match OA332* [master_of $inst]] || [lsearch -exact -sorted $::read_cone [$inst getName]] < 0} {
      continue
    }
    set pins [inputs $inst]
    dict for {group members} $groups {
      set nets [lsort -unique [lmap pin $members {dict get $pins $pin}]]
      if {[llength $nets] == 2 && [lsearch -exact $nets $register_inverted] >= 0} {
        return [lindex $nets [expr {1 - [lsearch -exact $nets $register_inverted]}]]
      }
    }
  }
  error "mfix: no read select beside [$register_inverted getName]"
}
set status_select_inverted [read_select $status_nine_inverted]
set enable_select_inverted [read_select $enable_nine_inverted]
note "read selects, inverted: IRQ_STATUS [$status_select_inverted getName], IRQ_ENABLE [$enable_select_inverted getName]"

# irq_level's next value
set level [register u_core_regs.irq_level]
set level_next [pin_net $level D]

# Read data bit 10: an AO32 holds the register or takes the read value on A1, an inverter's
# output, whose input is the inverted read value
set read_data [register u_core_regs.bridge_rdata\[10\]]
set hold_gate [[driver [pin_net $read_data D]] getInst]
expect_master $hold_gate AO32*
set pins [inputs $hold_gate]
if {[dict get $pins A2] ne [dict get $pins A3] || [lindex [trace [dict get $pins B1]] 0] ne [pin_net $read_data QN]} {
  error "mfix: [$hold_gate getName] is not the hold multiplexer of bridge_rdata\[10\]"
}
set value_inverter [[driver [dict get $pins A1]] getInst]
expect_master $value_inverter INV*
set read_value_inverted [pin_net $value_inverter A]
note "read data bit 10: [$hold_gate getName] A1, inverted value [$read_value_inverted getName]"

# Spares
# Four clusters around the register block: 04 holds IRQ_STATUS[10] and a read term, 21,
# near ECC_ADDR.OVERRUN's next-value gate, IRQ_STATUS[10]'s next value, 05, between the old
# irq_level gate and its flip-flop, the new irq_level term with the report clear's OR and
# the IRQ_STATUS read select, and 08 IRQ_ENABLE[10] with the rest of the read multiplexer.
# No two clusters side by side give the same kind, so the remaining spares still reach
# every cell within the plan's distance. Each used input leaves its cluster's
# tie net. An input that the function does not need repeats another input of its term, as
# in the design's own gates, or stays on the tie net where a low input drops out of an OR.
set used {}
proc use {name} {
  set inst [spare $name]
  $inst setDoNotTouch 0
  lappend ::used $inst
  return $inst
}
proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "mfix: net $name exists"
  }
  return $net
}
# A net that loses a pin loses its wires too, since they still reach that pin. A net that
# only gains pins keeps its wires, and the router adds the branches.
proc join_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    lappend ::pins_lost $old
  }
  $iterm disconnect
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
  lappend ::pins_gained $net
}
set pins_lost {}
set pins_gained {}

set status_flop [use spare_04_flop_0]
set status_true [use spare_04_inv_0]
set wdata_true [use spare_04_inv_1]
set status_clear [use spare_04_nand2_0]
set read_term [use spare_04_aoi21_0]
set status_next_gate [use spare_21_ao32_0]
set status_next_buffer [use spare_21_buf_0]
set level_gate [use spare_05_ao32_0]
set clear_or [use spare_05_oai21_0]
set status_select [use spare_05_inv_0]
set enable_flop [use spare_08_flop_0]
set enable_true [use spare_08_inv_0]
set enable_keep [use spare_08_aoi21_0]
set enable_next_gate [use spare_08_oa211_0]
set enable_read [use spare_08_nor2_0]
set read_or [use spare_08_nand2_0]

set status_next [new_net mfix_irq_status_10_next]
set status_value [new_net mfix_irq_status_10]
set status_inverted [new_net mfix_irq_status_10_inverted]
set wdata_ten [new_net mfix_wdata_10]
set status_kept [new_net mfix_irq_status_10_kept]
set enable_next [new_net mfix_irq_enable_10_next]
set enable_value [new_net mfix_irq_enable_10]
set enable_inverted [new_net mfix_irq_enable_10_inverted]
set enable_held [new_net mfix_irq_enable_10_held]
set clear_bits [new_net mfix_ecc_addr_clear_bits]
set level_new [new_net mfix_irq_level_next]
set status_next_local [new_net mfix_irq_status_10_next_local]
set enable_selected [new_net mfix_irq_enable_10_read]
set status_selected [new_net mfix_irq_status_select]
set read_ten_inverted [new_net mfix_read_10_inverted]
set read_ten [new_net mfix_read_10]

# ECC_ADDR_CLEAR
join_pin $clear_or A1 [dict get $wdata_inverted 8]
join_pin $clear_or B [dict get $wdata_inverted 9]
join_pin $clear_or Y $clear_bits
join_pin $clear_gate $clear_pin $clear_bits

# IRQ_STATUS[10]: an overrun rise sets it, a write of 1 clears it, reset clears it. The
# rise is the overrun's next value high while it is low, which is low in reset, so its
# term needs no reset. The next value is made beside the overrun's next-value gate, and the
# cluster's buffer drives the long wire to the flip-flop and the irq_level gate.
join_pin $wdata_true A [dict get $wdata_inverted 10]
join_pin $wdata_true Y $wdata_ten
join_pin $status_clear A $status_write
join_pin $status_clear B $wdata_ten
join_pin $status_clear Y $status_kept
join_pin $status_true A $status_inverted
join_pin $status_true Y $status_value
join_pin $status_next_gate A1 [reset_near $status_next_gate]
join_pin $status_next_gate A2 $status_value
join_pin $status_next_gate A3 $status_kept
join_pin $status_next_gate B1 $overrun_next
join_pin $status_next_gate B2 $overrun_inverted
join_pin $status_next_gate Y $status_next_local
join_pin $status_next_buffer A $status_next_local
join_pin $status_next_buffer Y $status_next
join_pin $status_flop D $status_next
join_pin $status_flop QN $status_inverted

# IRQ_ENABLE[10]: written with IRQ_ENABLE, reset clears it. The kept term is high when the
# register is written or set and low in reset, and the next value is (not written or bit 10)
# and kept.
join_pin $enable_keep A1 $enable_write_inverted
join_pin $enable_keep A2 $enable_inverted
join_pin $enable_keep B [reset_near $enable_keep high]
join_pin $enable_keep Y $enable_held
join_pin $enable_next_gate A1 $enable_write_inverted
join_pin $enable_next_gate A2 $wdata_ten
join_pin $enable_next_gate B $enable_held
join_pin $enable_next_gate C $enable_held
join_pin $enable_next_gate Y $enable_next
join_pin $enable_flop D $enable_next
join_pin $enable_flop QN $enable_inverted
join_pin $enable_true A $enable_inverted
join_pin $enable_true Y $enable_value

# irq_level takes the new cause
join_pin $level_gate A1 $status_next
join_pin $level_gate A2 $enable_value
join_pin $level_gate A3 $enable_value
join_pin $level_gate B1 $level_next
join_pin $level_gate B2 $level_next
join_pin $level_gate Y $level_new
join_pin $level D $level_new

# Read value bit 10 takes IRQ_STATUS[10] and IRQ_ENABLE[10]
join_pin $enable_read A $enable_select_inverted
join_pin $enable_read B $enable_inverted
join_pin $enable_read Y $enable_selected
join_pin $status_select A $status_select_inverted
join_pin $status_select Y $status_selected
join_pin $read_term A1 $status_selected
join_pin $read_term A2 $status_value
join_pin $read_term B $enable_selected
join_pin $read_term Y $read_ten_inverted
join_pin $read_or A $read_value_inverted
join_pin $read_or B $read_ten_inverted
join_pin $read_or Y $read_ten
join_pin $hold_gate A1 $read_ten

# Clock: each flip-flop takes the clk_core leaf whose driving buffer is nearest
set clock_port [$block findBTerm clk_core]
if {$clock_port eq "NULL"} {
  error "mfix: no port clk_core"
}
set leaves {}
set queue [list [$clock_port getNet]]
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [master_of $inst]
    if {[string match BUF* $master] || [string match INV* $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend queue $output
      }
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match *DF* $master]} {
      incr sinks
    }
  }
  if {$sinks > 0} {
    lappend leaves $net
  }
}
note "clk_core leaves: [llength $leaves]"
foreach flop [list $status_flop $enable_flop] {
  set best ""
  foreach net $leaves {
    set here [distance [center [[driver $net] getInst]] [center $flop]]
    if {$best eq "" || $here < $best} {
      set best $here
      set leaf $net
    }
  }
  join_pin $flop CLK $leaf
  note "[$flop getName] clock: [$leaf getName], its buffer [um $best] um away"
}

# Scan: both flip-flops go into irq_status[9]'s chain right behind it
set scan_enable [pin_net $status_nine SE]
set next_flops {}
foreach iterm [$status_nine_inverted getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    lappend next_flops [$iterm getInst]
  }
}
if {[llength $next_flops] != 1} {
  error "mfix: irq_status\[9\] shifts into [llength $next_flops] flip-flops"
}
set next_flop [lindex $next_flops 0]
join_pin $status_flop SE $scan_enable
join_pin $enable_flop SE $scan_enable
join_pin $status_flop SI $status_nine_inverted
join_pin $enable_flop SI $status_inverted
join_pin $next_flop SI $enable_inverted
note "scan: [$status_nine getName] -> [$status_flop getName] -> [$enable_flop getName] -> [$next_flop getName]"

foreach inst $used {
  $inst setDoNotTouch 1
}

# base layers: every cell where it was
set changed 0
dict for {name place} [cell_places] {
  if {![dict exists $start_places $name] || [dict get $start_places $name] ne $place} {
    incr changed
  }
}
if {$changed > 0 || [dict size $start_places] != [llength [$block getInsts]]} {
  error "mfix: $changed cells changed, so the fix is not in metal alone"
}
note "spares used: [llength $used], [join [lsort [lmap inst $used {$inst getName}]] { }]"

# used spares' inputs still on a tie net are the gates' constant inputs
foreach inst $used {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [string match spare_*_tie_lo [$net getName]]} {
      note "constant low: [$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}

set lost [lsort -unique [lmap net $pins_lost {$net getName}]]
set gained [lsort -unique [lmap net $pins_gained {$net getName}]]
note "nets that lose a pin: [llength $lost], [join $lost { }]"
note "nets that gain a pin: [llength $gained], [join $gained { }]"
# Route
# The router moves neighbouring wires to make way, on any layer, whatever their flags. So
# the edited layout is written with the wires of the nets that lose a pin taken off, and in
# this session every net with wires above the fix's layers becomes a special net with its
# shapes as special wires. The router then routes the changed nets, moving only the other
# nets on the fix's layers, and make puts the wires of all that it was free to move into
# the edited DEF.
foreach name $lost {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set changed_nets [lsort -unique [concat $lost $gained]]
set channel [open $out_dir/reports/changed_nets.txt w]
puts $channel [join $changed_nets \n]
close $channel
write_def $out_dir/4_edit.def
write_verilog $out_dir/4_edit.v
if {[info exists ::env(EDIT_ONLY)]} {
  close $report
  exit
}

# Only nets with wires above the fix's layers are held: the others may make way for the new
# wires on the fix's own layers.
proc hold_net {net} {
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set boxes {}
  set high 0
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
        set level [[$via getTopLayer] getRoutingLevel]
      } else {
        set level [[$via getTopLayer] getRoutingLevel]
      }
      lappend boxes [list via $via $x $y]
    } else {
      set layer [$shape getTechLayer]
      set level [$layer getRoutingLevel]
      lappend boxes [list wire $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
    if {$level > $::top_level} {
      set high 1
    }
  }
  if {!$high} {
    return 0
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach box $boxes {
    if {[lindex $box 0] eq "via"} {
      odb::dbSBox_create $swire {*}[lrange $box 1 end] STRIPE
    } else {
      odb::dbSBox_create $swire {*}[lrange $box 1 end] STRIPE
    }
  }
  odb::dbWire_destroy [$net getWire]
  $net setSpecial
  return 1
}
set held 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL" && [lsearch -exact -sorted $changed_nets [$net getName]] < 0} {
    incr held [hold_net $net]
  }
}
note "nets held as special wires for the route: $held"

# New nets and those that lost their wires keep to the fix's layers. A net that keeps its
# wires may use the layers that it already has, since a narrower range has it routed anew.
# The long new net on the overrun's path to irq_level takes the upper layers that the fix
# changes anyway, for their lower resistance.
set low_layer [lindex [split $::env(FIX_LAYERS) -] 0]
foreach name $changed_nets {
  set net [$block findNet $name]
  set layers $::env(FIX_LAYERS)
  if {[dict exists $::env(FIX_FAST_NETS) $name]} {
    set layers [dict get $::env(FIX_FAST_NETS) $name]
    note "timing-critical, on its own layers: $name ($layers)"
  } elseif {[$net getWire] ne "NULL" && [top_level_of $net] > $top_level} {
    set layers $low_layer-[[[$block getTech] findRoutingLayer [top_level_of $net]] getName]
    note "keeps its layers: $name ($layers)"
  }
  set_net_routing -layers $layers [get_nets $name]
}
set movable {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL" && [lsearch -exact -sorted $changed_nets [$net getName]] < 0} {
    lappend movable [$net getName]
  }
}
set_net_routing -layers $::env(FIX_LAYERS) [get_nets $movable]
note "nets that may make way on the fix's layers: [llength $movable]"
global_route -end_incremental
detailed_route -output_drc $out_dir/reports/5_route_drc.rpt -droute_end_iter 64
# A second pass starts from the first one's wires and clears the last few markers.
if {[file size $out_dir/reports/5_route_drc.rpt] > 0} {
  detailed_route -output_drc $out_dir/reports/5_route_drc.rpt -droute_end_iter 64
}
check_wiring
close $report
write_def $out_dir/5_route_changed.def
