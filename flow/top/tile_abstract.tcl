# Stand-in abstract of wight_tile, used until the tile's own LEF is built

set size [expr {[info exists ::env(TILE_SIZE)] ? $::env(TILE_SIZE) : 80.0}]
set out_file [expr {[info exists ::env(TILE_LEF)] ? $::env(TILE_LEF) : "build/top/wight_tile.lef"}]
set link_pitch 0.384
set pitch 0.288
set pin_depth 0.3

# Pins by edge
# Each link output sits at the offset of its partner input on the facing
# edge of the neighbouring tile, so every link is a straight wire. The S and
# N links lie east of the south edge's interface pins, the E and W links at
# the middle of their edges. Offsets are on the 48 nm M4 and M5 tracks.
proc on_track {value} {
  return [expr {round(($value - 0.012) / 0.048) * 0.048 + 0.012}]
}
set south_links [on_track [expr {$size * 0.65}]]
set side_links [on_track [expr {$size / 2 - 17 * $link_pitch}]]
set pins {}
for {set k 0} {$k < 17} {incr k} {
  set step [expr {2 * $k * $link_pitch}]
  set near [expr {$south_links + $step}]
  set far [expr {$near + $link_pitch}]
  lappend pins [list "nb_s_out\[$k\]" OUTPUT S $near]
  lappend pins [list "nb_s_in\[$k\]" INPUT S $far]
  lappend pins [list "nb_n_in\[$k\]" INPUT N $near]
  lappend pins [list "nb_n_out\[$k\]" OUTPUT N $far]
  set near [expr {$side_links + $step}]
  set far [expr {$near + $link_pitch}]
  lappend pins [list "nb_w_out\[$k\]" OUTPUT W $near]
  lappend pins [list "nb_w_in\[$k\]" INPUT W $far]
  lappend pins [list "nb_e_in\[$k\]" INPUT E $near]
  lappend pins [list "nb_e_out\[$k\]" OUTPUT E $far]
}

# The top interface fills the south edge on both sides of clk_core, which
# sits at the centre; inputs go west of it and status outputs east.
set centre [on_track [expr {$size / 2}]]
lappend pins [list clk_core INPUT S $centre]
set west {rst_n cfg_valid ctl_adv scan_en test_mode}
foreach {name width} {cfg_addr 7 cfg_data 32 ctl_ctx_sel 3 ctl_dem_mask 6 ctl_threshold 4 scan_in 4} {
  for {set i 0} {$i < $width} {incr i} { lappend west "$name\[$i\]" }
}
set east {st_dup_mismatch st_set_lost st_unchecked}
foreach {name width} {st_outvote 6 st_demote_req 6 st_pair_alarm 3 scan_out 4} {
  for {set i 0} {$i < $width} {incr i} { lappend east "$name\[$i\]" }
}
set x [expr {$centre - 2 * $pitch}]
foreach name $west {
  lappend pins [list $name INPUT S $x]
  set x [expr {$x - $pitch}]
}
set x [expr {$centre + 2 * $pitch}]
foreach name $east {
  lappend pins [list $name OUTPUT S $x]
  set x [expr {$x + $pitch}]
}

# LEF
proc rect {x1 y1 x2 y2} {
  return [format "RECT %.3f %.3f %.3f %.3f ;" $x1 $y1 $x2 $y2]
}

file mkdir [file dirname $out_file]
set lef [open $out_file w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO wight_tile\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN wight_tile 0 0 ;"
puts $lef "  SIZE [format %.3f $size] BY [format %.3f $size] ;\n  SYMMETRY X Y ;"
foreach pin $pins {
  lassign $pin name direction edge offset
  set use [expr {$name eq "clk_core" ? "CLOCK" : "SIGNAL"}]
  switch $edge {
    S { set layer M5; set shape [rect [expr {$offset - 0.012}] 0 [expr {$offset + 0.012}] $pin_depth] }
    N { set layer M5; set shape [rect [expr {$offset - 0.012}] [expr {$size - $pin_depth}] [expr {$offset + 0.012}] $size] }
    W { set layer M4; set shape [rect 0 [expr {$offset - 0.012}] $pin_depth [expr {$offset + 0.012}]] }
    E { set layer M4; set shape [rect [expr {$size - $pin_depth}] [expr {$offset - 0.012}] $size [expr {$offset + 0.012}]] }
  }
  puts $lef "  PIN $name\n    DIRECTION $direction ;\n    USE $use ;\n    PORT\n      LAYER $layer ;\n        $shape\n    END\n  END $name"
}

# Supply pins
# The tile's M6 straps, VDD and VSS in pairs at 5.4 um, are its supply pins.
foreach {net use offset} {VDD POWER 0.513 VSS GROUND 0.897} {
  puts $lef "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;"
  for {set y $offset} {$y + 0.288 < $size} {set y [expr {$y + 5.4}]} {
    puts $lef "        [rect 0.5 $y [expr {$size - 0.5}] [expr {$y + 0.288}]]"
  }
  puts $lef "    END\n  END $net"
}

puts $lef "  OBS"
foreach layer {M1 M2 M3 M4 M5 M6} {
  puts $lef "    LAYER $layer ;\n      [rect 0 0 $size $size]"
}
puts $lef "  END\nEND wight_tile\n\nEND LIBRARY"
close $lef
puts "wrote $out_file with [llength $pins] signal pins"

# Liberty
# Ports and pin loads only, so that synthesis and timing keep the tile as a
# black box; the tile's own timing views replace it once they are built.
set widths [dict create]
foreach pin $pins {
  lassign $pin name direction
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
    if {![dict exists $widths $base] || [dict get $widths $base] < $bit} {
      dict set widths $base $bit
    }
    dict set directions $base $direction
  } else {
    dict set directions $name $direction
  }
}
set lib [open [file rootname $out_file]_slow.lib w]
puts $lib "library (wight_tile_blackbox) {"
puts $lib "  delay_model : table_lookup ;"
puts $lib "  time_unit : \"1ps\" ;\n  voltage_unit : \"1V\" ;\n  current_unit : \"1mA\" ;"
puts $lib "  capacitive_load_unit (1, ff) ;\n  pulling_resistance_unit : \"1kohm\" ;\n  leakage_power_unit : \"1nW\" ;"
puts $lib "  nom_process : 1 ;\n  nom_voltage : 0.63 ;\n  nom_temperature : 100 ;"
foreach width [lsort -unique -integer [dict values $widths]] {
  puts $lib "  type (bus[expr {$width + 1}]) {\n    base_type : array ;\n    data_type : bit ;"
  puts $lib "    bit_width : [expr {$width + 1}] ;\n    bit_from : $width ;\n    bit_to : 0 ;\n    downto : true ;\n  }"
}
puts $lib "  cell (wight_tile) {\n    area : [format %.3f [expr {$size * $size}]] ;\n    is_macro_cell : true ;"
dict for {name direction} $directions {
  set direction [string tolower $direction]
  set load [expr {$direction eq "input" ? "\n      capacitance : 1.0 ;" : ""}]
  set clock [expr {$name eq "clk_core" ? "\n      clock : true ;" : ""}]
  if {[dict exists $widths $name]} {
    puts $lib "    bus ($name) {\n      bus_type : bus[expr {[dict get $widths $name] + 1}] ;\n      direction : $direction ;$load\n    }"
  } else {
    puts $lib "    pin ($name) {\n      direction : $direction ;$load$clock\n    }"
  }
}
puts $lib "  }\n}"
close $lib

# The black box is the same at every corner.
foreach corner {typical fast} {
  file copy -force [file rootname $out_file]_slow.lib [file rootname $out_file]_$corner.lib
}
puts "wrote [file rootname $out_file]_slow.lib, _typical.lib and _fast.lib"
