# Supply ports for a level whose layout has none (the top's three)
# Each gets a pin on every strap of its net on the supply layer. Without them the abstract
# takes the net's whole wiring as the pin, and neither the supply netlist nor the Liberty
# view has supply pins.
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer $::env(SUPPLY_LAYER)]
foreach {name use} [string map {: " "} $::env(SUPPLIES)] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "the layout has no supply net $name"
  }
  if {[llength [$net getBTerms]]} {
    continue
  }
  set port [odb::dbBTerm_create $net $name]
  $port setIoType INOUT
  $port setSigType $use
  set pin [odb::dbBPin_create $port]
  set straps 0
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {[$shape getTechLayer] eq $layer} {
        odb::dbBox_create $pin $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        incr straps
      }
    }
  }
  if {!$straps} {
    error "supply net $name has no strap on $::env(SUPPLY_LAYER)"
  }
  $pin setPlacementStatus FIRM
  puts "supply port $name: $straps straps on $::env(SUPPLY_LAYER)"
}
