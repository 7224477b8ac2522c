# Clamps on the tile outputs that enter the strip, bare links, and the health table's flip-flops

set figures $::env(FIGURES)
file delete $figures
if {![file exists $::env(DEF)]} {
  puts "CANNOT RUN DEF $::env(DEF) is missing"
  exit 2
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set distance_limit $::env(CLAMP_DISTANCE)
set misses 0
proc miss {message} {
  puts "MISS $message"
  incr ::misses
}

proc driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}

# Walks back from a net through buffers and inverters to the net of the gate that makes
# the signal, and returns that net with the number of inversions on the way.
proc source_of {net} {
  set inversions 0
  for {set depth 0} {$depth < 32} {incr depth} {
    set term [driver $net]
    if {$term eq ""} {
      break
    }
    set master [[$term getInst] getMaster]
    if {![regexp {^(BUF|HB|INV|CKINV)} [$master getName] -> kind]} {
      break
    }
    if {[string match *INV $kind]} {
      incr inversions
    }
    set input [[$term getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  list $net $inversions
}

# Ports and instances within a few logic gates before a net; buffers and inverters
# do not count as gates.
proc cone {net depth} {
  set found [lmap bterm [$net getBTerms] {$bterm getName}]
  set term [driver $net]
  if {$term eq "" || $depth == 0} {
    return $found
  }
  set inst [$term getInst]
  lappend found [$inst getName]
  if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
    incr depth -1
  }
  foreach input [$inst getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
      lappend found {*}[cone [$input getNet] $depth]
    }
  }
  return $found
}

# tiles and their outputs
# Links are the N, E and W outputs and the top row's S outputs. The bottom row's S outputs,
# the status and the scan outputs enter the strip.
set tiles [lsort [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "wight_tile" ? $inst : [continue]}
}]]
if {[llength $tiles] != 8} {
  puts "CANNOT RUN the top holds [llength $tiles] tiles, not eight"
  exit 2
}
set link_cells 0
set clamps {}
foreach tile $tiles {
  set tile_name [$tile getName]
  foreach term [$tile getITerms] {
    set port [[$term getMTerm] getName]
    set net [$term getNet]
    if {[[$term getMTerm] getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set loads [lmap load [$net getITerms] {expr {$load eq $term ? [continue] : $load}}]
    set ports [$net getBTerms]
    set link [expr {[regexp {^nb_[new]_out} $port] || ([regexp {^nb_s_out} $port] && [string match *_1 $tile_name])}]
    if {$link} {
      foreach load $loads {
        if {[[[$load getInst] getMaster] getName] ne "wight_tile"} {
          miss "link $tile_name/$port passes [[$load getInst] getName] ([[[$load getInst] getMaster] getName])"
          incr link_cells
        }
      }
      if {[llength $ports] > 0} {
        miss "link $tile_name/$port reaches a port of the top"
        incr link_cells
      }
      continue
    }
    if {[llength $loads] == 0 && [llength $ports] == 0} {
      continue
    }
    if {[llength $ports] > 0 || [llength $loads] != 1} {
      miss "$tile_name/$port has [llength $loads] loads and [llength $ports] ports in the top"
      dict set clamps $tile_name/$port {}
      continue
    }
    set gate [[lindex $loads 0] getInst]
    set master [[$gate getMaster] getName]
    if {![regexp {^AND2x} $master]} {
      set after ""
      if {[regexp {^(BUF|HB)} $master]} {
        set output [$gate findITerm Y]
        set next [expr {$output eq "NULL" || [$output getNet] eq "NULL" ? {} : [lmap load [[$output getNet] getITerms] {
          expr {$load eq $output ? [continue] : [[$load getInst] getName]}
        }]}]
        set after ", ahead of [join $next {, }]"
      }
      miss "$tile_name/$port goes to [$gate getName] ($master$after), not to a two-input AND"
      dict set clamps $tile_name/$port {}
      continue
    }
    set other [expr {[[[lindex $loads 0] getMTerm] getName] eq "A" ? "B" : "A"}]
    lassign [source_of [[$gate findITerm $other] getNet]] enable inversions
    set pin [$term getBBox]
    set box [$gate getBBox]
    set distance [expr {(abs(([$box xMin] + [$box xMax] - [$pin xMin] - [$pin xMax]) / 2) +
      abs(([$box yMin] + [$box yMax] - [$pin yMin] - [$pin yMax]) / 2)) / double($dbu)}]
    dict set clamps $tile_name/$port [list $gate $enable $inversions $distance]
  }
}

# the clamp enable
# Every clamp takes the same net, without inversion, and that net is made from
# test_mode, pm_arr_pgood and the clamp release flip-flop.
set votes {}
dict for {name clamp} $clamps {
  if {[llength $clamp] > 0} {
    dict incr votes [lindex $clamp 1]
  }
}
set enable ""
if {[dict size $votes] > 0} {
  set enable [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
  set inputs [cone $enable 3]
  foreach needed {test_mode pm_arr_pgood} {
    if {$needed ni $inputs} {
      miss "the clamp enable [$enable getName] does not come from $needed"
    }
  }
  if {[lsearch -glob $inputs *clamp_release*] < 0} {
    miss "the clamp enable [$enable getName] does not come from the clamp release flip-flop"
  }
  puts "clamp enable [$enable getName], made by [[[driver $enable] getInst] getName]"
}
set unclamped 0
set farthest 0.0
set good {}
dict for {name clamp} $clamps {
  if {[llength $clamp] == 0} {
    incr unclamped
    continue
  }
  lassign $clamp gate net inversions distance
  if {$net ne $enable || $inversions % 2} {
    miss "$name is gated by [$gate getName] with [$net getName], not the clamp enable"
    incr unclamped
    continue
  }
  lappend good $name
  set farthest [expr {max($farthest, $distance)}]
  if {$distance > $distance_limit} {
    miss [format "clamp %s of %s is %.1f um from the pin" [$gate getName] $name $distance]
  }
}
puts "[dict size $clamps] tile outputs enter the strip, $unclamped of them unclamped"
set file [open [file rootname $figures].clamped w]
puts $file [join $good \n]
close $file

# health table
# Three copies of the 48 demotion bits, which synthesis must keep apart.
set health_flops 0
set copies {a 0 b 0 c 0}
foreach inst [$block getInsts] {
  if {[regexp {^u_health_table\.copy_([abc])} [$inst getName] -> copy] && [[$inst getMaster] isSequential]} {
    incr health_flops
    dict incr copies $copy
  }
}
dict for {copy count} $copies {
  if {$count != 48} {
    miss "health table copy $copy keeps $count flip-flops, not 48"
  }
}

set lines [list "unclamped_nets $unclamped" "link_cells $link_cells" "health_flops $health_flops" \
  "clamped_outputs [expr {[dict size $clamps] - $unclamped}]" [format "clamp_distance_um %.1f" $farthest] \
  "clamp_misses $misses"]
set file [open $figures w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
