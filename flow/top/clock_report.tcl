# clk_core insertion and skew at the slow corner, written to clock_report
# Arrivals are midway between early and late, as sign-off takes them. A tile's registers
# lie behind its pin by its own insertion, which its Liberty view gives as the clock
# tree paths' least and greatest delay at the pin's slew.

proc clock_arrival {pin} {
  set text [with_output_to_variable report {report_arrival -scene slow -digits 2 $pin}]
  if {[regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $report -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

# tile insertion by slew, from the slow view
set view [open $::env(TILE_VIEWS)/wight_tile_slow.lib]
set text [read $view]
close $view
foreach kind {min max} {
  regexp [string map [list KIND $kind] {KIND_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)}] $text -> template values
  regexp [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]+)"\)}] $text -> slews
  set tile_insertion($kind) [list [split $slews ,] [split $values ,]]
}
proc tile_insertion {kind slew} {
  lassign $::tile_insertion($kind) slews values
  for {set k 1} {$k < [llength $slews] - 1 && $slew > [lindex $slews $k]} {incr k} {}
  set x0 [lindex $slews [expr {$k - 1}]]
  set x1 [lindex $slews $k]
  set y0 [lindex $values [expr {$k - 1}]]
  set y1 [lindex $values $k]
  expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

set report [open $clock_report w]
puts $report "clk_core at the slow corner (ps), arrivals midway between early and late"
puts $report ""
puts $report [format "%-14s %8s %6s %10s %10s" tile pin slew "first reg" "last reg"]
set tile_first {}
set tile_last {}
set tile_mean {}
foreach pin [lsort [lmap pin [get_pins u_tile_*/clk_core] {get_full_name $pin}]] {
  set arrival [clock_arrival [get_pins $pin]]
  set slew [get_property [get_pins $pin] slew_max_rise]
  set first [expr {$arrival + [tile_insertion min $slew]}]
  set last [expr {$arrival + [tile_insertion max $slew]}]
  lappend tile_first $first
  lappend tile_last $last
  lappend tile_mean [expr {($first + $last) / 2}]
  dict set tile_arrival [lindex [split $pin /] 0] $arrival
  puts $report [format "%-14s %8.1f %6.1f %10.1f %10.1f" [lindex [split $pin /] 0] $arrival $slew $first $last]
}

# neighbouring tiles share an edge
set neighbour_gap 0.0
dict for {name arrival} $tile_arrival {
  regexp {u_tile_(\d)_(\d)} $name -> column row
  foreach other [list u_tile_[expr {$column + 1}]_$row u_tile_${column}_[expr {$row + 1}]] {
    if {[dict exists $tile_arrival $other]} {
      set neighbour_gap [expr {max($neighbour_gap, abs($arrival - [dict get $tile_arrival $other]))}]
    }
  }
}

set strip {}
foreach pin [all_registers -clock clk_core -clock_pins] {
  set arrival [clock_arrival $pin]
  if {$arrival ne "" && ![get_property [get_cells -of_objects $pin] is_macro]} {
    lappend strip $arrival
  }
}
set bus {}
foreach pin [all_registers -clock hclk -clock_pins] {
  set text [with_output_to_variable bus_report {report_arrival -scene slow -digits 2 $pin}]
  if {[regexp {\(hclk \^\) r ([-0-9.]+):([-0-9.]+)} $bus_report -> early late]} {
    lappend bus [expr {($early + $late) / 2}]
  }
}
proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}
set all_first [expr {min([tcl::mathfunc::min {*}$strip], [tcl::mathfunc::min {*}$tile_first])}]
set all_last [expr {max([tcl::mathfunc::max {*}$strip], [tcl::mathfunc::max {*}$tile_last])}]

puts $report ""
foreach pin [lsort [lmap pin [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "name == clk"] {get_full_name $pin}]] {
  puts $report [format "%-34s %8.1f" $pin [clock_arrival [get_pins $pin]]]
}
puts $report ""
puts $report [format "strip registers        %5d  first %6.1f  mean %6.1f  last %6.1f" [llength $strip] \
  [tcl::mathfunc::min {*}$strip] [mean $strip] [tcl::mathfunc::max {*}$strip]]
puts $report [format "tile registers                first %6.1f  mean %6.1f  last %6.1f" \
  [tcl::mathfunc::min {*}$tile_first] [mean $tile_mean] [tcl::mathfunc::max {*}$tile_last]]
puts $report [format "window over all registers %6.1f" [expr {$all_last - $all_first}]]
puts $report [format "neighbouring tile pins within %.1f" $neighbour_gap]
puts $report [format "hclk registers         %5d  first %6.1f  mean %6.1f  last %6.1f" [llength $bus] \
  [tcl::mathfunc::min {*}$bus] [mean $bus] [tcl::mathfunc::max {*}$bus]]
close $report
puts [format "clock: mean insertion %.1f ps in the strip and %.1f ps in the tiles, window %.1f ps, neighbouring tiles within %.1f ps" \
  [mean $strip] [mean $tile_mean] [expr {$all_last - $all_first}] $neighbour_gap]
