# Scan flip-flops
# Each DFFHQNx<n> becomes the SDFHx<n> of its Vt under the same name, with SE on scan_en.
# Both store D and drive QN, so the function is unchanged. SI stays open until the chains
# are stitched after a first placement.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set left {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match ICG* [$master getName]]} {
    continue
  }
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
    lappend left "[$inst getName] ([$master getName])"
    continue
  }
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach term {D CLK QN} {
    set net [[$inst findITerm $term] getNet]
    if {$net ne "NULL"} {
      dict set nets $term $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  dict for {term net} $nets {
    [$inst findITerm $term] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "scan swap: $swapped flip-flops, [llength $left] left plain"
foreach name $left {
  puts "  not swapped: $name"
}
