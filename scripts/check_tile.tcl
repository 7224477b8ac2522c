# Floorplan and scan check of a placed or routed tile, from its DEF
# Exits 1 on any miss. STAGE is placed or routed.

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}
proc um {value} {
  expr {double($value) / $::dbu}
}

# outline
set die [$block getDieArea]
set side [um [$die dx]]
if {[$die dx] != [$die dy]} {
  fail "die is [um [$die dx]] by [um [$die dy]] um, not square"
}
set core [$block getCoreArea]
set cell_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE}} {
    continue
  }
  if {[string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set slvt_share [expr {100.0 * $slvt / $cells}]
puts [format "%d cells, %.1f%% SLVT" $cells $slvt_share]
if {$slvt_share > 32.0} {
  fail [format "SLVT cells are %.1f%% of all cells, over 32%%" $slvt_share]
}
set utilization [expr {100.0 * $cell_area / ([um [$core dx]] * [um [$core dy]])}]
puts [format "tile %.2f um, utilization %.1f%%" $side $utilization]
# The target is 56% on the routed tile. A placed tile must leave room for the tree and
# repair below that, and a routed one may not pass 60%.
set limit [expr {$::env(STAGE) eq "routed" ? 60.0 : 56.0}]
if {$utilization > $limit} {
  fail [format "utilization %.1f%% over %.0f%% at the %s stage" $utilization $limit $::env(STAGE)]
}

# supplies
set unpowered 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unpowered
    }
  }
}
if {$unpowered > 0} {
  fail "$unpowered supply pins of cells are unconnected"
}

# pins: edges, layers and facing partners
proc pin_place {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "no port $name"
    return {}
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set die [$::block getDieArea]
      if {$y <= [$die yMin] + 200} {
        set edge south
      } elseif {$y >= [$die yMax] - 200} {
        set edge north
      } elseif {$x <= [$die xMin] + 200} {
        set edge west
      } elseif {$x >= [$die xMax] - 200} {
        set edge east
      } else {
        set edge inside
      }
      return [list $edge $layer $x $y]
    }
  }
  fail "port $name has no pin shape"
  return {}
}

set expected {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M6"} {
          fail "supply pin $name on [[$box getTechLayer] getName], not M6"
        }
      }
    }
    continue
  }
  switch -glob $name {
    nb_n_* { set edge north }
    nb_e_* { set edge east }
    nb_w_* { set edge west }
    default { set edge south }
  }
  set place [pin_place $name]
  if {$place eq {}} {
    continue
  }
  lassign $place found layer x y
  if {$found ne $edge} {
    fail "$name on the $found edge, not $edge"
  }
  if {$layer ni {M4 M5}} {
    fail "$name on $layer, above the tile's signal layers"
  }
}
lassign [pin_place clk_core] edge layer x y
if {abs([um $x] - $side / 2) > 0.1} {
  fail [format "clk_core at %.3f um, not at the south edge's centre %.3f um" [um $x] [expr {$side / 2}]]
}
foreach {output input axis} {nb_n_out nb_s_in x nb_s_out nb_n_in x nb_e_out nb_w_in y nb_w_out nb_e_in y} {
  for {set bit 0} {$bit < 17} {incr bit} {
    lassign [pin_place "$output\[$bit\]"] - - out_x out_y
    lassign [pin_place "$input\[$bit\]"] - - in_x in_y
    set offset [expr {$axis eq "x" ? $out_x - $in_x : $out_y - $in_y}]
    if {$offset != 0} {
      fail "$output\[$bit\] is [um $offset] um off its partner $input\[$bit\]"
    }
  }
}

# Walks back from a net through buffers and inverters to the scan flip-flop or port that drives it.
proc scan_source {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [list port [$bterm getName]]
        }
      }
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} {
      return [list open [$net getName]]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return [list flop $inst]
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return [list logic [$inst getName]]
    }
    set net ""
    foreach term [$inst getITerms] {
      if {[$term isInputSignal]} {
        set net [$term getNet]
      }
    }
  }
  return [list open none]
}

# scan chains
set next {}
set flops 0
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr flops
    lassign [scan_source [[$inst findITerm SI] getNet]] kind from
    if {$kind eq "flop"} {
      dict set next [$from getName] $inst
    } elseif {$kind eq "port" && [string match scan_in* $from]} {
      dict set heads $from $inst
    } else {
      fail "[$inst getName] takes SI from $kind $from"
    }
    lassign [scan_source [[$inst findITerm SE] getNet]] kind from
    if {$kind ne "port" || $from ne "scan_en"} {
      fail "[$inst getName] takes SE from $kind $from"
    }
  } elseif {[[$inst getMaster] isSequential] && ![string match ICG* $master]} {
    incr plain
    fail "[$inst getName] ($master) is not a scan flip-flop"
  } elseif {[string match ICG* $master]} {
    lassign [scan_source [[$inst findITerm SE] getNet]] kind from
    if {$kind ne "port" || $from ne "scan_en"} {
      fail "clock gate [$inst getName] takes SE from $kind $from"
    }
  }
}
set lengths {}
for {set chain 0} {$chain < 4} {incr chain} {
  if {![info exists heads] || ![dict exists $heads "scan_in\[$chain\]"]} {
    fail "scan_in\[$chain\] starts no chain"
    continue
  }
  set inst [dict get $heads "scan_in\[$chain\]"]
  set length 1
  while {[dict exists $next [$inst getName]]} {
    set inst [dict get $next [$inst getName]]
    incr length
  }
  lassign [scan_source [[$block findBTerm "scan_out\[$chain\]"] getNet]] kind from
  if {$kind ne "flop" || $from ne $inst} {
    fail "chain $chain ends at [$inst getName], which does not drive scan_out\[$chain\]"
  }
  lappend lengths $length
  puts "scan chain $chain: $length flip-flops"
}
if {[tcl::mathop::+ {*}$lengths] != $flops} {
  fail "the chains hold [tcl::mathop::+ {*}$lengths] of $flops scan flip-flops"
}
if {[llength $lengths] == 4 && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fail "chain lengths $lengths are not balanced"
}

# routing layers
# Signal wires stay on M5 and below; the DEF's NETS section is read as text.
if {$::env(STAGE) eq "routed"} {
  set file [open $::env(DEF)]
  set text [read $file]
  close $file
  set start [string first "\nNETS " $text]
  set nets [string range $text $start [string first "\nEND NETS" $text $start]]
  foreach layer {M6 M7 M8 M9 Pad} {
    set uses [regexp -all "\\m(ROUTED|NEW) $layer\\M" $nets]
    if {$uses > 0} {
      fail "$uses signal wire segments on $layer"
    }
  }
}

puts "$flops scan flip-flops, $failures failures"
exit [expr {$failures > 0}]
