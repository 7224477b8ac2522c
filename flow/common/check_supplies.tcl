# Supply and macro check of a placed database: stops on a supply pin off its net, or on a
# macro that lies outside the core or overlaps another

source flow/common/setup.tcl
read_db $::env(DB)
set block [ord::get_db_block]

# supply pins
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ne "POWER" && $kind ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      puts "unconnected supply pin: [$inst getName]/[[$iterm getMTerm] getName]"
      incr unconnected
    }
  }
}

# macros
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set illegal 0
foreach macro $macros {
  set box [$macro getBBox]
  if {![$macro isPlaced]
      || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "macro outside the core or unplaced: [$macro getName]"
    incr illegal
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set first [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set second [[lindex $macros $j] getBBox]
    if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax]
        && [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
      puts "overlapping macros: [[lindex $macros $i] getName] [[lindex $macros $j] getName]"
      incr illegal
    }
  }
}

puts "supply pins off their net: $unconnected, illegal macros: $illegal, macros: [llength $macros]"
if {$unconnected || $illegal} {
  error "the placed design has unconnected supplies or illegal macros"
}
