# Final database of the fix: the edited layout with the changed nets' wires put in
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)
set out_dir $::env(OUT_DIR)

# The router's own checks on the whole layout, since the changed nets were routed beside
# held wires that it did not load as wires
set faults [check_wiring]
detailed_route -check_only -output_drc $out_dir/reports/6_final_drc.rpt
check_antennas
if {$faults > 0 || [file size $out_dir/reports/6_final_drc.rpt] > 0} {
  error "mfix: $faults wiring faults, or violations in $out_dir/reports/6_final_drc.rpt"
}
write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def
