# Floorplan, pin, clamp and scan check of the placed top, from its DEF
# Exits 1 on any miss.

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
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

# tiles: four columns by two rows, channels at most 12 um
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "wight_tile"} {
    regexp {^u_tile_(\d)_(\d)$} [$inst getName] -> column row
    dict set tiles $column $row [$inst getBBox]
  }
}
set array_bottom 1e12
for {set column 0} {$column < 4} {incr column} {
  for {set row 0} {$row < 2} {incr row} {
    if {![dict exists $tiles $column $row]} {
      fail "no tile u_tile_${column}_$row"
      continue
    }
    set box [dict get $tiles $column $row]
    set array_bottom [expr {min($array_bottom, [$box yMin])}]
    if {$column > 0 && [dict exists $tiles [expr {$column - 1}] $row]} {
      set gap [um [expr {[$box xMin] - [[dict get $tiles [expr {$column - 1}] $row] xMax]}]]
      if {$gap <= 0 || $gap > 12.0} {
        fail "channel west of u_tile_${column}_$row is $gap um"
      }
    }
    if {$row > 0 && [dict exists $tiles $column 0]} {
      set gap [um [expr {[$box yMin] - [[dict get $tiles $column 0] yMax]}]]
      if {$gap <= 0 || $gap > 12.0} {
        fail "channel south of u_tile_${column}_1 is $gap um"
      }
    }
  }
}

# SRAMs: upright, on the strip's south side, one or two halves under each column
set sram_master [expr {[info exists ::env(SRAM_MACRO)] ? $::env(SRAM_MACRO) : "fakeram_256x128"}]
set srams_wanted [expr {$sram_master eq "fakeram_256x128" ? 4 : 8}]
set srams 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  incr srams
  set name [$inst getName]
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    fail "$name is turned ([$inst getOrient]); turned SRAMs cannot be routed"
  }
  regexp {^u_ctx_mem_(\d)} $name -> column
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set span [dict get $tiles $column 0]
  if {$centre < [$span xMin] || $centre > [$span xMax]} {
    fail "$name is not under column $column"
  }
  if {[$box yMax] > $array_bottom || [um [expr {[$box yMin] - [[$block getCoreArea] yMin]}]] > 2.0} {
    fail "$name is not on the strip's south side"
  }
}
if {$srams != $srams_wanted} {
  fail "$srams SRAMs, not $srams_wanted"
}

# strip utilization: cells and SRAMs over the strip's core
set core [$block getCoreArea]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "wight_tile" || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE}} {
    continue
  }
  if {[string match DECAP* [$master getName]] || [string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set strip [expr {[um [$core dx]] * [um [expr {$array_bottom - [$core yMin]}]]}]
set utilization [expr {100.0 * $area / $strip}]
puts [format "strip %.1f um high, utilization %.1f%%" [um $array_bottom] $utilization]
if {$utilization < 52.0} {
  fail [format "strip utilization %.1f%% under 52%%" $utilization]
}

# pins by data flow
set die [$block getDieArea]
proc pin_edge {bterm} {
  set die [$::block getDieArea]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$x <= [$die xMin] + 200} { return [list west $y] }
      if {$x >= [$die xMax] - 200} { return [list east $y] }
      if {$y <= [$die yMin] + 200} { return [list south $x] }
      if {$y >= [$die yMax] - 200} { return [list north $x] }
    }
  }
  return {inside 0}
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  lassign [pin_edge $bterm] edge position
  if {$name eq "clk_core"} {
    if {!($edge eq "west" && [$die yMax] - $position < 10 * $dbu) && !($edge eq "north" && $position < 10 * $dbu)} {
      fail "clk_core is not at the northwest corner"
    }
  } elseif {[string match s_axis_* $name]} {
    if {$edge ne "west" || $position > $array_bottom} {
      fail "$name is not on the strip's west edge"
    }
  } elseif {[string match m_axis_* $name]} {
    if {$edge ne "east" || $position > $array_bottom} {
      fail "$name is not on the strip's east edge"
    }
  } elseif {$edge ne "south"} {
    fail "$name is on the $edge edge, not the south edge"
  }
}

# clamps: the one load of each tile output that enters the strip sits beside its pin
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "wight_tile"} {
    continue
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {[[$term getMTerm] getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set loads [lmap load [$net getITerms] {expr {[$load getInst] eq $inst ? [continue] : [$load getInst]}}]
    if {[llength $loads] == 0 || [[[lindex $loads 0] getMaster] getName] eq "wight_tile"} {
      continue
    }
    set name "[$inst getName]/[[$term getMTerm] getName]"
    if {[llength $loads] > 1} {
      fail "$name has [llength $loads] loads in the strip"
      continue
    }
    lassign [[lindex $loads 0] getLocation] x y
    set pin [$term getBBox]
    set distance [um [expr {abs($x - [$pin xMin]) + abs($y - [$pin yMin])}]]
    if {$distance > 5.0} {
      fail [format "clamp of %s is %.1f um from the pin" $name $distance]
    }
  }
}

# strip scan chains 4 to 7, through port and repair buffers

# The next stage on a chain: the SI pin that a net reaches through buffers
# and inverters, and the net that the stage's QN drives.
proc follow {net {depth 0}} {
  foreach term [$net getITerms] {
    if {[[$term getMTerm] getName] eq "SI"} {
      return [list 1 [[[$term getInst] findITerm QN] getNet]]
    }
  }
  if {$depth > 8} {
    return [list 0 NULL]
  }
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[[$term getMTerm] getIoType] ne "INPUT" || ![regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
        set found [follow [$output getNet] [expr {$depth + 1}]]
        if {[lindex $found 1] ne "NULL"} {
          return $found
        }
      }
    }
  }
  return [list 0 NULL]
}
proc reaches_port {net name {depth 0}} {
  if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $name] >= 0} {
    return 1
  }
  if {$depth > 8} {
    return 0
  }
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[[$term getMTerm] getIoType] eq "INPUT" && [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL" && [reaches_port [$output getNet] $name [expr {$depth + 1}]]} {
          return 1
        }
      }
    }
  }
  return 0
}
set chained 0
for {set chain 4} {$chain < 8} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set ends 0
  for {set step 0} {$step < 100000 && $net ne "NULL"} {incr step} {
    if {[reaches_port $net "scan_out\[$chain\]"]} {
      set ends 1
    }
    lassign [follow $net] flop net
    incr length $flop
  }
  if {!$ends} {
    fail "chain $chain does not reach scan_out\[$chain\]"
  }
  puts "scan chain $chain: $length flip-flops"
  incr chained $length
}
set scan_flops [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] SDFH*]]
if {$chained != $scan_flops} {
  fail "$chained of $scan_flops scan flip-flops are on the strip's chains"
}

if {$failures > 0} {
  puts "top check: $failures misses"
  exit 1
}
puts "top check: pass"
