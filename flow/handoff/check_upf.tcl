# Read-back of one level's UPF on its supply netlist

set level $::env(LEVEL)
set figures [open $::env(FIGURES) w]
proc figure {name value} {
  puts $::figures "handoff_${::level}_$name $value"
  puts "handoff_${::level}_$name $value"
}

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
suppress_message ORD 2011
read_verilog $::env(NETLIST)
link_design $::env(TOP)
set block [ord::get_db_block]

# The supply ports that the UPF creates are noted on the way.
set upf_supplies {}
rename create_supply_port upf_create_supply_port
proc create_supply_port {name args} {
  lappend ::upf_supplies $name
  upf_create_supply_port $name {*}$args
}
figure upf_errors [catch {read_upf -file $::env(UPF)} message]
puts $message

# domains and their elements
# An element is an instance of the netlist, or the scope itself.
set domains [$block getPowerDomains]
figure upf_domains [llength $domains]
set missing 0
foreach domain $domains {
  foreach element [$domain getElements] {
    if {$element ne "." && [$block findInst $element] eq "NULL"} {
      puts "domain [$domain getName]: no instance $element"
      incr missing
    }
  }
}
figure upf_missing_elements $missing

# supply ports and the pins on them
# The UPF's supply ports are the level's supply pins, and ports of the supply netlist.
# Power pins of the switched blocks are on the switched rail, all others on the
# always-on one.
set supplies [dict keys [dict create {*}[string map {: " "} $::env(SUPPLIES)]]]
set mismatches 0
foreach name [lsort -unique [concat $supplies $upf_supplies]] {
  if {$name ni $supplies || $name ni $upf_supplies} {
    puts "supply port $name is not in both the UPF and the level's supply pins"
    incr mismatches
  } elseif {[$block findBTerm $name] eq "NULL"} {
    puts "supply port $name is not a port of the netlist"
    incr mismatches
  }
}
figure supply_port_mismatches $mismatches

set switched [dict create {*}[string map {: " "} $::env(SWITCHED)]]
set misses 0
foreach instance [$block getInsts] {
  set master [[$instance getMaster] getName]
  foreach pin [$instance getITerms] {
    set use [[$pin getMTerm] getSigType]
    if {$use ni {POWER GROUND}} {
      continue
    }
    if {$use eq "GROUND"} {
      set wanted $::env(GROUND)
    } elseif {[dict exists $switched $master]} {
      set wanted [dict get $switched $master]
    } else {
      set wanted $::env(POWER)
    }
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      if {$misses < 20} {
        puts "[$instance getName]/[[$pin getMTerm] getName] is not on $wanted"
      }
      incr misses
    }
  }
}
figure supply_pin_misses $misses
close $figures
