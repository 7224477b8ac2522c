# Scan chains by location
# The flip-flops are cut into scan_chains strips of equal count, west to east. Chain k runs
# from scan_in[k] north through its strip's west half and back south through the east half
# to scan_out[k], turning in each band. SDFH has only QN, so each stage inverts the data.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set band [expr {2.7 * $dbu}]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]

# Orders one half strip by bands, up (1) or down (-1), turning within each band.
proc band_order {members direction} {
  set banded {}
  foreach member $members {
    lassign $member inst x y
    lappend banded [list $inst $x $y [expr {int($y / $::band)}]]
  }
  set ordered {}
  set bands [lsort -unique -integer [lmap member $banded {lindex $member 3}]]
  if {$direction < 0} {
    set bands [lreverse $bands]
  }
  set eastward 1
  foreach index $bands {
    set row [lsearch -all -inline -index 3 -integer $banded $index]
    set row [lsort -integer [expr {$eastward ? "-increasing" : "-decreasing"}] -index 1 $row]
    lappend ordered {*}$row
    set eastward [expr {!$eastward}]
  }
  return $ordered
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $count / $scan_chains}]
  set last [expr {($chain + 1) * $count / $scan_chains - 1}]
  set strip [lrange $flops $first $last]
  set half [expr {[llength $strip] / 2}]
  set order [concat [band_order [lrange $strip 0 [expr {$half - 1}]] 1] \
    [band_order [lrange $strip $half end] -1]]

  # scan_in[k] feeds the first stage, each QN the next SI, the last QN scan_out[k].
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach member $order {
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
  if {[llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
    odb::dbInst_destroy [[lindex [$tied getITerms] 0] getInst]
    odb::dbNet_destroy $tied
  }
  puts "scan chain $chain: [llength $order] flip-flops"
}
