# Trial metal-only fix on a copy of a level with spares
# Two spares of one cluster go in front of a flip-flop's data pin as a NAND with one input
# on the TIEHI cell and an inverter, which keeps the function, so that the trial shows that
# a fix can use the spares with no cell added, moved or resized, and route clean.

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
file mkdir $out_dir
set block [ord::get_db_block]
set site [format %02d $::env(SITE)]

proc cell_places {} {
  set places {}
  foreach inst [$::block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}
set start_places [cell_places]
global_route -start_incremental

# the flip-flop nearest the cluster's NAND, clocked and not a spare
set nand [$block findInst spare_${site}_nand2_0]
set inverter [$block findInst spare_${site}_inv_0]
set high [$block findInst spare_${site}_tiehi_0]
set tie_net [$block findNet spare_${site}_tie_lo]
if {$nand eq "NULL" || $inverter eq "NULL" || $high eq "NULL" || $tie_net eq "NULL"} {
  error "trial: site $site has no NAND, inverter, TIEHI or tie net"
}
lassign [$nand getLocation] x y
set target ""
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set data [[$inst findITerm D] getNet]
  if {$data eq "NULL" || [$data isDoNotTouch]} {
    continue
  }
  lassign [$inst getLocation] flop_x flop_y
  set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
  if {$target eq "" || $distance < $best} {
    set target $inst
    set best $distance
  }
}
set data [[$target findITerm D] getNet]
puts [format "trial: %s's D (net %s), %.1f um from spare_%s_nand2_0" [$target getName] [$data getName] \
  [expr {double($best) / [$block getDefUnits]}] $site]

# The spares and their tie net are dont_touch, so the fix lifts the flag for its own edits.
foreach object [list $nand $inverter $high $tie_net] {
  $object setDoNotTouch 0
}
set high_net [odb::dbNet_create $block trial_fix_high]
set inverted [odb::dbNet_create $block trial_fix_inverted]
set restored [odb::dbNet_create $block trial_fix_data]
foreach pin {A B} {
  [$nand findITerm $pin] disconnect
}
[$nand findITerm A] connect $data
[$high findITerm H] connect $high_net
[$nand findITerm B] connect $high_net
[$nand findITerm Y] connect $inverted
[$inverter findITerm A] disconnect
[$inverter findITerm A] connect $inverted
[$inverter findITerm Y] connect $restored
[$target findITerm D] disconnect
[$target findITerm D] connect $restored
foreach object [list $nand $inverter $high $tie_net] {
  $object setDoNotTouch 1
}

# base layers: every cell where it was
set changed 0
dict for {name place} [cell_places] {
  if {![dict exists $start_places $name] || [dict get $start_places $name] ne $place} {
    incr changed
  }
}
if {$changed > 0 || [dict size $start_places] != [llength [$block getInsts]]} {
  error "trial: $changed cells changed, so the fix is not in metal alone"
}
puts "trial: no cell added, moved or resized"

# route
if {[$data getWire] ne "NULL"} {
  odb::dbWire_destroy [$data getWire]
}
if {[$tie_net getWire] ne "NULL"} {
  odb::dbWire_destroy [$tie_net getWire]
}
global_route -end_incremental
detailed_route -output_drc $out_dir/metal_fix_drc.rpt -droute_end_iter 64
set report $out_dir/metal_fix_drc.rpt
if {![file exists $report] || [file size $report] > 0} {
  error "trial: the route of the fix is not clean, or left no report ($report)"
}
puts "trial: the router left no violation"
write_def $out_dir/metal_fix.def
