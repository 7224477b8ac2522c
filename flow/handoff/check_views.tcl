# Read-back of one level's abstract and Liberty views, as the SoC loads them: the block
# alone in a harness netlist, linked and timed at every corner

set top $::env(TOP)
set level $::env(LEVEL)
set corners $::env(CORNERS)
set figures [open $::env(FIGURES) w]
proc figure {name value} {
  puts $::figures "handoff_${::level}_$name $value"
  puts "handoff_${::level}_$name $value"
}

read_lef $::env(TECH_LEF)
read_lef $::env(LEF)
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $::env(VIEWS)/${top}_$corner.lib
  set library($corner) [lindex [get_libs *] end]
}
read_verilog $::env(HARNESS)
figure link_errors [catch {link_design ${top}_harness} message]
puts $message

# netlist ports
# The harness has the netlist's ports, one for one.
set block [ord::get_db_block]
set ports {}
foreach port [$block getBTerms] {
  dict set ports [$port getName] [string tolower [$port getIoType]]
}

# pins of the abstract
# Via shapes have no layer of their own and are passed over.
proc layer_names {boxes} {
  set names {}
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {$layer ne "NULL"} {
      lappend names [$layer getName]
    }
  }
  return [lsort -unique $names]
}

set supplies [dict create {*}[string map {: " "} $::env(SUPPLIES)]]
set master [[ord::get_db] findMaster $top]
set pin_misses [dict size $ports]
set supply_misses [dict size $supplies]
set open_layers 0
if {$master ne "NULL"} {
  set pin_misses 0
  set supply_misses 0
  set signals {}
  set found {}
  foreach pin [$master getMTerms] {
    set name [$pin getName]
    set layers [layer_names [concat {*}[lmap shape [$pin getMPins] {$shape getGeometry}]]]
    if {[$pin getSigType] in {POWER GROUND}} {
      lappend found $name
      if {![dict exists $supplies $name] || [$pin getSigType] ne [dict get $supplies $name] || $layers ne [list $::env(SUPPLY_LAYER)]} {
        puts "supply pin $name: [$pin getSigType] on $layers"
        incr supply_misses
      }
      continue
    }
    dict set signals $name 1
    if {![dict exists $ports $name] || [dict get $ports $name] ne [string tolower [$pin getIoType]]} {
      puts "pin $name of the abstract is not a port of the netlist, or turned"
      incr pin_misses
    }
  }
  foreach name [dict keys $supplies] {
    if {$name ni $found} {
      puts "supply pin $name is missing"
      incr supply_misses
    }
  }
  dict for {name direction} $ports {
    if {![dict exists $signals $name]} {
      puts "port $name has no pin in the abstract"
      incr pin_misses
    }
  }

  # Each routing layer up to the supply pins' must be blocked, or the SoC's router may
  # cross the block.
  set blocked [layer_names [$master getObstructions]]
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    if {[$layer getName] ni $blocked} {
      puts "layer [$layer getName] has no obstruction"
      incr open_layers
    }
    if {[$layer getName] eq $::env(SUPPLY_LAYER)} {
      break
    }
  }
}
figure lef_pin_misses $pin_misses
figure lef_supply_misses $supply_misses
figure lef_open_layers $open_layers

# pins of each Liberty view
foreach corner $corners {
  set cell [$library($corner) find_liberty_cell $top]
  set misses [dict size $ports]
  if {$cell ne "NULL"} {
    set misses 0
    set seen {}
    set iterator [$cell liberty_port_iterator]
    set supply_pins {}
    while {[$iterator has_next]} {
      set port [$iterator next]
      if {[$port is_pwr_gnd]} {
        lappend supply_pins [$port name]
        continue
      }
      set bits [list $port]
      if {[$port is_bus]} {
        set bits {}
        set members [$port member_iterator]
        while {[$members has_next]} {
          lappend bits [$members next]
        }
        $members finish
      }
      foreach bit $bits {
        set name [$bit name]
        dict set seen $name 1
        if {![dict exists $ports $name] || [dict get $ports $name] ne [get_property $bit direction]} {
          puts "$corner: Liberty pin $name is not a port of the netlist, or turned"
          incr misses
        }
      }
    }
    $iterator finish
    dict for {name direction} $ports {
      if {![dict exists $seen $name]} {
        puts "$corner: port $name has no Liberty pin"
        incr misses
      }
    }
    if {[lsort $supply_pins] ne [lsort [dict keys $supplies]]} {
      puts "$corner: Liberty supply pins $supply_pins"
      incr misses
    }
  }
  figure lib_pin_misses_$corner $misses
}

# paths through the block
# Clocks are propagated, as after the SoC's tree. With an ideal clock OpenSTA takes the
# block's insertion delay off its arcs, and in a session with several corners it takes
# that delay from the first corner's view.
set clocks {}
foreach {name period} [string map {: " "} $::env(CLOCKS)] {
  if {[llength [get_ports -quiet $name]]} {
    create_clock -name $name -period $period [get_ports $name]
    lappend clocks $name
  }
}
set_propagated_clock [all_clocks]
if {[llength $clocks] > 1} {
  set_clock_groups -asynchronous {*}[concat {*}[lmap clock $clocks {list -group $clock}]]
}
set data_inputs [all_inputs]
foreach clock $clocks {
  set data_inputs [delete_from_list $data_inputs [get_ports $clock]]
}
foreach clock $clocks {
  set_input_delay 0 -clock $clock -add_delay $data_inputs
  set_output_delay 0 -clock $clock -add_delay [all_outputs]
}
set order {}
foreach corner $corners {
  foreach {side kind} {max setup min hold} {
    set ends [expr {[llength $clocks] ? [find_timing_paths -path_delay $side -corner $corner -group_path_count 100000 -endpoint_path_count 1] : {}}]
    figure ${kind}_paths_$corner [llength $ends]
  }
  set first [lindex [expr {[llength $clocks] ? [find_timing_paths -to [all_outputs] -path_delay min -corner $corner -group_path_count 1] : {}}] 0]
  set arrival [expr {$first eq "" ? "none" : [sta::format_time [$first data_arrival_time] 1]}]
  figure clock_to_output_ps_$corner $arrival
  lappend order $arrival
}
report_checks -path_delay min_max -corner [lindex $corners 0]

# Each corner's view must give an earlier clock-to-output than the one before it in
# CORNERS (slow, typical, fast).
set order_misses 0
foreach earlier [lrange $order 0 end-1] later [lrange $order 1 end] {
  if {![string is double -strict $earlier] || ![string is double -strict $later] || $later >= $earlier} {
    incr order_misses
  }
}
figure corner_order_misses $order_misses
close $figures
