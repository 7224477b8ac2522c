# Liberty view of one level at one corner, from sign-off's layout and parasitics
# One corner is loaded in each session: with several, the fast view takes the slow
# corner's clock-to-output and hides hold misses at the level above.

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_def $::env(DEF)
source flow/handoff/supply_ports.tcl
read_spef $::env(SPEF)

# The views' SDC holds clocks alone. A driving cell on the clock port would enter every
# arc of the model.
read_sdc $::env(VIEWS_SDC)
write_timing_model -library_name $::env(LIBRARY) $::env(LIBERTY)

# estimate note
# A view that rests on a typical-only macro model says so in its header and in its
# comment attribute.
if {[info exists ::env(NOTE)] && $::env(NOTE) ne ""} {
  set file [open $::env(LIBERTY)]
  set text [read $file]
  close $file
  set text [string map [list "comment : \"\";" "comment : \"$::env(NOTE)\";"] $text]
  set file [open $::env(LIBERTY) w]
  puts $file "/* $::env(NOTE) */"
  puts -nonewline $file $text
  close $file
}
