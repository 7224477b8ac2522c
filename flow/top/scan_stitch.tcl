# Strip scan chains by clock domain and location
# Chains 4 to 6 take the strip's clk_core flip-flops in three strips of equal
# count, west to east, and chain 7 the hclk flip-flops. Within a chain the
# order snakes through 2.7 um bands from south to north. Chains 0 to 3 run
# through the tiles and are wired in the RTL. SDFH has only QN, so each stage
# inverts the shifted data.

set block [ord::get_db_block]
set band [expr {2.7 * [$block getDefUnits]}]

proc snake {members} {
  set banded [lmap member $members {
    lassign $member inst x y
    list $inst $x $y [expr {int($y / $::band)}]
  }]
  set ordered {}
  set eastward 1
  foreach index [lsort -unique -integer [lmap member $banded {lindex $member 3}]] {
    set row [lsearch -all -inline -index 3 -integer $banded $index]
    lappend ordered {*}[lsort -integer [expr {$eastward ? "-increasing" : "-decreasing"}] -index 1 $row]
    set eastward [expr {!$eastward}]
  }
  return $ordered
}

proc stitch {chain members} {
  set block [ord::get_db_block]
  # A chain must not end on a synchronizer's first stage.
  set last [lindex $members end 0]
  if {[string match *sync.stage1* [$last getName]] && [llength $members] > 1} {
    set members [concat [lrange $members 0 end-2] [list [lindex $members end] [lindex $members end-1]]]
  }
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach member $members {
    set inst [lindex $member 0]
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
      [$inst findITerm QN] connect $net
    }
  }
  set output [$block findBTerm "scan_out\[$chain\]"]
  set tied [$output getNet]
  $output disconnect
  $output connect $net
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
    odb::dbInst_destroy [[lindex [$tied getITerms] 0] getInst]
    odb::dbNet_destroy $tied
  } elseif {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 0} {
    odb::dbNet_destroy $tied
  }
  puts "scan chain $chain: [llength $members] flip-flops"
}

# domains
set bus_flops [dict create]
foreach cell [all_registers -clock hclk] {
  dict set bus_flops [[sta::sta_to_db_inst $cell] getName] 1
}
set core_members {}
set bus_members {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {[dict exists $bus_flops [$inst getName]]} {
    lappend bus_members [list $inst $x $y]
  } else {
    lappend core_members [list $inst $x $y]
  }
}

# chains
set core_members [lsort -integer -index 1 $core_members]
set count [llength $core_members]
foreach chain {4 5 6} {
  set part [expr {$chain - 4}]
  set first [expr {$part * $count / 3}]
  set last [expr {($part + 1) * $count / 3 - 1}]
  stitch $chain [snake [lrange $core_members $first $last]]
}
stitch 7 [snake $bus_members]
