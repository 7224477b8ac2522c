# Macro placement on the routing tracks

# Places a macro near (x, y) so that the centre of pin_x lies on an M5 track
# and that of pin_y on an M4 track; the router finds no access point otherwise.
proc place_on_tracks {name x y orient pin_x {pin_y ""}} {
  if {$pin_y eq ""} {
    set pin_y $pin_x
  }
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set units [$block getDefUnits]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  set inst [$block findInst $name]
  set box [[$inst findITerm $pin_x] getBBox]
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set box [[$inst findITerm $pin_y] getBBox]
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign [[$block findTrackGrid [$tech findLayer M5]] getGridPatternX 0] origin_x count_x step_x
  lassign [[$block findTrackGrid [$tech findLayer M4]] getGridPatternY 0] origin_y count_y step_y
  set shift_x [expr {($origin_x - $centre_x) % $step_x}]
  set shift_y [expr {($origin_y - $centre_y) % $step_y}]
  set location [list [expr {$x + double($shift_x) / $units}] [expr {$y + double($shift_y) / $units}]]
  $inst setPlacementStatus PLACED
  place_macro -macro_name $name -location $location -orientation $orient -exact
  $inst setPlacementStatus FIRM
  return $location
}
