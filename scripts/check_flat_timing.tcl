# Flat timing of the array in one mode at one corner, from both levels' final netlists and parasitics

set mode $::env(MODE)
set corner $::env(CORNER)
set figures $::env(FIGURES)
file delete $figures
if {[info exists ::env(CLOCK_PINS)]} {
  file delete $::env(CLOCK_PINS)
}

proc give_up {message} {
  puts "CANNOT RUN $message"
  exit 2
}

foreach name {TILE_NETLIST TOP_NETLIST TILE_SPEF TOP_SPEF} {
  if {![file exists $::env($name)]} {
    give_up "$name $::env($name) is missing"
  }
}
set sdc constraints/wight_array/$mode.sdc
if {![file exists $sdc]} {
  give_up "no constraints for mode $mode ($sdc)"
}

# views and netlists
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design wight_array

set tiles {}
foreach column {0 1 2 3} {
  foreach row {0 1} {
    lappend tiles u_tile_${column}_$row
  }
}
if {[llength [get_cells -quiet $tiles]] != 8} {
  give_up "the top's netlist does not hold the eight tiles u_tile_C_R"
}

# parasitics
# The top's extraction stops at the tiles' pins, and each copy takes the tile's own.
read_spef $::env(TOP_SPEF)
foreach tile $tiles {
  read_spef -path $tile $::env(TILE_SPEF)
}

# Drivers without parasitics count only where their net has a load: unused ports and the
# unused outputs of adders carry no wire.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  give_up "no count of unannotated drivers in: $annotation"
}
set unannotated 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set driver [expr {[string first / $name] >= 0 ? [get_pins $name] : [get_ports $name]}]
  if {[llength [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"]] > 0} {
    incr unannotated
    puts "no parasitics on the loaded net of $name"
  }
}

# The SDC's port budgets count from the mean arrival once the tree stands.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# worst slack of a kind, in ps, over all paths or those through the given pins
proc worst {side {through {}}} {
  set options [list -path_delay $side -digits 2 -format end]
  if {[llength $through] > 0} {
    lappend options -through $through
  }
  with_output_to_variable report {report_checks {*}$options}
  set slacks [lmap {- slack -} [regexp -all -inline {\s(-?[\d.]+)\s+\((MET|VIOLATED)\)} $report] {set slack}]
  if {[llength $slacks] == 0} {
    return ""
  }
  return [tcl::mathfunc::min {*}$slacks]
}

# The links end in the neighbour's registers: every input port of a tile that another
# tile drives. The bottom row's S inputs come from the strip and are left out.
set link_pins {}
foreach tile $tiles {
  set ports {nb_n_in nb_e_in nb_w_in}
  if {[string index $tile end] eq "1"} {
    lappend ports nb_s_in
  }
  foreach port $ports {
    foreach pin [get_pins -quiet $tile/$port*] {
      lappend link_pins $pin
    }
  }
}

# With the array off the tiles' clock is stopped, so no link is timed in that mode.
set label ${mode}_$corner
set lines [list "flat_unannotated_nets_$label $unannotated"]
foreach {side kind} {max setup min hold} {
  set slack [worst $side]
  if {$slack eq ""} {
    give_up "no $kind path was timed in $mode at $corner"
  }
  lappend lines "flat_${kind}_slack_ps_$label $slack"
  set link [worst $side $link_pins]
  if {$link ne ""} {
    lappend lines "flat_link_${kind}_slack_ps_$label $link"
  } elseif {$mode ne "array_off"} {
    give_up "no $kind path crosses a link in $mode at $corner"
  }
}

set report_dir [file dirname $figures]
report_checks -path_delay max -group_path_count 10 -digits 1 > $report_dir/${label}_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $report_dir/${label}_hold.rpt
if {$mode ne "array_off"} {
  report_checks -path_delay max -through $link_pins -digits 1 > $report_dir/${label}_link_setup.rpt
  report_checks -path_delay min -through $link_pins -digits 1 > $report_dir/${label}_link_hold.rpt
}

# clock arrivals for the clock check
# Early and late arrival at every edge-triggered register on clk_core, clock gates and
# macros aside, and at the tiles' clock pins.
if {[info exists ::env(CLOCK_PINS)]} {
  set file [open $::env(CLOCK_PINS) w]
  foreach pin [all_registers -rise_clock [get_clocks clk_core] -edge_triggered -clock_pins] {
    set cell [get_property $pin instance]
    if {![get_property $cell is_sequential] || [get_property $cell is_clock_gate]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    puts $file [format "register %s %.2f %.2f" [get_property $pin full_name] $early $late]
  }
  foreach tile $tiles {
    set pin [get_pins $tile/clk_core]
    puts $file [format "tile %s %.2f %.2f" $tile [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  }
  close $file
}

# reference of the port budgets
# Budgets count from the mean clock arrival at the registers. Here that mean takes every
# register of the array, while the top's own layout and sign-off see the tiles as macros and
# take the strip's registers alone. Both means are kept, and the gap between them is what
# the strip's input hold loses here against the top's sign-off.
set all_sum 0.0
set all_count 0
set strip_sum 0.0
set strip_count 0
foreach pin [all_registers -rise_clock [get_clocks clk_core] -edge_triggered -clock_pins] {
  set cell [get_property $pin instance]
  if {![get_property $cell is_sequential] || [get_property $cell is_clock_gate]} {
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  # With the array off no clock reaches the tiles' registers.
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e9 || abs($late) > 1e9} {
    continue
  }
  set arrival [expr {($early + $late) / 2.0}]
  set all_sum [expr {$all_sum + $arrival}]
  incr all_count
  if {![string match u_tile_* [get_property $pin full_name]]} {
    set strip_sum [expr {$strip_sum + $arrival}]
    incr strip_count
  }
}
if {$all_count == 0 || $strip_count == 0} {
  give_up "no clk_core register was found for the mean arrival in $mode at $corner"
}
set all_mean [expr {$all_sum / $all_count}]
set strip_mean [expr {$strip_sum / $strip_count}]
lappend lines [format "flat_mean_arrival_ps_%s %.2f" $label $all_mean]
lappend lines [format "flat_strip_mean_arrival_ps_%s %.2f" $label $strip_mean]

# One path timed against both references, where TRACE names its start, end and the strip's
# reference register
if {[info exists ::env(TRACE)] && $mode ne "array_off"} {
  lassign $::env(TRACE) trace_from trace_to trace_reference
  report_checks -path_delay min -from [get_ports $trace_from] -to [get_pins $trace_to] -digits 1 \
    -fields {slew cap input_pins} > $report_dir/${label}_trace_array_mean.rpt
  set_input_delay -clock clk_core -reference_pin [get_pins $trace_reference] -min 0 [get_ports $trace_from]
  report_checks -path_delay min -from [get_ports $trace_from] -to [get_pins $trace_to] -digits 1 \
    -fields {slew cap input_pins} > $report_dir/${label}_trace_strip_mean.rpt
  report_arrival [get_pins $trace_reference]
}

set file [open $figures w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
