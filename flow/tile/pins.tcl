# Tile pins

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set side [expr {double([[$block getDieArea] xMax]) / $dbu}]
set middle [expr {$side / 2}]

# Vertical pins take M5 tracks clear of the M5 straps, horizontal pins M4 tracks.
set strap_clearance 0.1
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
        lappend straps [expr {double([$box xMin]) / $dbu - $strap_clearance}] \
          [expr {double([$box xMax]) / $dbu + $strap_clearance}]
      }
    }
  }
}
set vertical_tracks {}
foreach x [[$block findTrackGrid [$tech findLayer M5]] getGridX] {
  set x [expr {double($x) / $dbu}]
  set clear [expr {$x > 1.0 && $x < $side - 1.0}]
  foreach {low high} $straps {
    if {$x >= $low && $x <= $high} {
      set clear 0
    }
  }
  if {$clear} {
    lappend vertical_tracks $x
  }
}
set horizontal_tracks {}
foreach y [[$block findTrackGrid [$tech findLayer M4]] getGridY] {
  set y [expr {double($y) / $dbu}]
  if {$y > 1.0 && $y < $side - 1.0} {
    lappend horizontal_tracks $y
  }
}
set taken {}

# The free track nearest to position, searching in direction (1 east or north, -1 west or south).
proc free_track {tracks position direction} {
  set candidates [lsort -real [expr {$direction > 0 ? "-increasing" : "-decreasing"}] $tracks]
  foreach track $candidates {
    if {($direction > 0 && $track >= $position) || ($direction < 0 && $track <= $position)} {
      if {![dict exists $::taken $track]} {
        return $track
      }
    }
  }
  error "no free track from $position"
}

# Places the bits of names from start, one every pitch um, and returns their positions.
proc place_bits {names edge start pitch direction} {
  set tracks [expr {$edge in {south north} ? $::vertical_tracks : $::horizontal_tracks}]
  set positions {}
  set position $start
  foreach name $names {
    set track [free_track $tracks $position $direction]
    dict set ::taken $track 1
    place_edge_pin $name $edge $track
    lappend positions $track
    set position [expr {$track + $direction * $pitch}]
  }
  return $positions
}

proc place_edge_pin {name edge position} {
  switch $edge {
    south { place_pin -pin_name $name -layer M5 -location [list $position 0] -force_to_die_boundary }
    north { place_pin -pin_name $name -layer M5 -location [list $position $::side] -force_to_die_boundary }
    west { place_pin -pin_name $name -layer M4 -location [list 0 $position] -force_to_die_boundary }
    east { place_pin -pin_name $name -layer M4 -location [list $::side $position] -force_to_die_boundary }
  }
}

proc bits {port width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$port\[$bit\]"
  }
  return $names
}

# clock
place_bits clk_core south $middle 0 1

# scan ports, one pair under each quarter of the tile for chains stitched by quarter
for {set chain 0} {$chain < 4} {incr chain} {
  set quarter [expr {($chain + 0.5) * $side / 4}]
  place_bits [list "scan_in\[$chain\]" "scan_out\[$chain\]"] south $quarter 0.192 1
}

# south and north links
# Each link output faces its partner input of the next tile at the same offset, so links
# cross the channel as straight wires: nb_n_out lies over nb_s_in, nb_e_out beside nb_w_in.
set link_pitch 0.288
set south_in [place_bits [bits nb_s_in 17] south [expr {$middle - 1.0}] $link_pitch -1]
set south_out [place_bits [bits nb_s_out 17] south [expr {$middle + 1.0}] $link_pitch 1]
foreach name [bits nb_n_out 17] position $south_in {
  place_edge_pin $name north $position
}
foreach name [bits nb_n_in 17] position $south_out {
  place_edge_pin $name north $position
}

# west and east links
set west_in [place_bits [bits nb_w_in 17] west [expr {$middle - 1.0}] $link_pitch -1]
set west_out [place_bits [bits nb_w_out 17] west [expr {$middle + 1.0}] $link_pitch 1]
foreach name [bits nb_e_out 17] position $west_in {
  place_edge_pin $name east $position
}
foreach name [bits nb_e_in 17] position $west_out {
  place_edge_pin $name east $position
}

# configuration and control, west of the S link
set interface_pitch 0.192
set control [concat rst_n ctl_adv [bits ctl_ctx_sel 3] [bits ctl_dem_mask 6] [bits ctl_threshold 4] \
  cfg_valid [bits cfg_addr 7] [bits cfg_data 32]]
place_bits $control south [expr {[lindex $south_in end] - 2.0}] $interface_pitch -1

# status and test, east of the S link
set status [concat st_dup_mismatch st_set_lost st_unchecked [bits st_outvote 6] [bits st_demote_req 6] \
  [bits st_pair_alarm 3] scan_en test_mode]
place_bits $status south [expr {[lindex $south_out end] + 2.0}] $interface_pitch 1
