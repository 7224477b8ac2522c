# gatesyn: one level at the slow corner, from the variables that tools.mk sets
set out $::env(SYNTH_OUT)
set_thread_count $::env(THREADS)

# slow-corner cells, every Vt
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}

# the Makefile's dont-use list
set_dont_use $::env(SYNTH_DONT_USE)

# Replicated registers stay apart, and every register keeps its polarity for the equivalence check.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -off

# the level's defines, such as the derivative's memory organisation
if {[info exists ::env(SYNTH_DEFINES)]} {
  foreach define $::env(SYNTH_DEFINES) {
    read_rtl -define $define
  }
}
read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# The mode's case analysis would hold the scan enable, which synthesis keeps live.
set test_ports [get_ports -quiet {scan_en test_mode}]
if {[llength $test_ports] > 0} {
  unset_case_analysis $test_ports
}

# Instantiated clock gates stay as written, also any that the RTL holds always open.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# The isolation clamps are instantiated AND gates and stay as written.
set_dont_touch [get_cells -hierarchical -filter "ref_name == AND2x2_ASAP7_75t_R"]

synthesize -stages $out/stages
write_hints $out/hints

write_netlist $out/$::env(SYNTH_TOP).v
report_results > $out/results.rpt
report_cell_usage > $out/cell_usage.rpt
report_checks -path_count 20 > $out/checks.rpt
write_register_record $out/registers.tsv
