# The top's layout with one clamp taken out: its loads move onto the tile's output net

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

# The first clamp that the check found good on the same build is taken out.
set file [open $::env(CLAMPED)]
set clamped_outputs [split [string trim [read $file]] \n]
close $file
foreach name $clamped_outputs {
  lassign [split $name /] tile port
  set term [[$block findInst $tile] findITerm $port]
  set net [$term getNet]
  set loads [lmap load [$net getITerms] {expr {$load eq $term ? [continue] : $load}}]
  set clamp [[lindex $loads 0] getInst]
  set clamped [[$clamp findITerm Y] getNet]
  foreach load [$clamped getITerms] {
    if {[$load getInst] ne $clamp} {
      $load disconnect
      $load connect $net
    }
  }
  foreach bterm [$clamped getBTerms] {
    $bterm connect $net
  }
  puts "clamp [$clamp getName] on $name taken out"
  odb::dbInst_destroy $clamp
  write_def $::env(OUTPUT)
  exit 0
}
puts "CANNOT RUN the check found no good clamp to take out"
exit 2
