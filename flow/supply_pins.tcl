# five TopMetal2 pins a rail on the north side of the ring
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set layer [[$block getTech] findLayer TopMetal2]
set die [$block getDieArea]
set pin_count 5
set pin_length [expr {round(20.0 * $micron)}]

foreach name {VDD VSS} type {POWER GROUND} {
  set net [$block findNet $name]

  # north ring segment: the highest horizontal TopMetal2 wire of the net
  set segment {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer} continue
      if {[$box getDX] <= [$box getDY]} continue
      if {$segment eq {} || [$box yMax] > [$segment yMax]} {
        set segment $box
      }
    }
  }
  if {$segment eq {}} {
    utl::error FLW 911 "$name has no TopMetal2 ring"
  }

  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
  }
  $bterm setIoType INOUT
  $bterm setSigType $type
  $bterm setSpecial

  for {set index 0} {$index < $pin_count} {incr index} {
    set center [expr {[$die xMin] + [$die dx] * (2 * $index + 1) / (2 * $pin_count)}]
    # on a 10 nm step, so both pin edges sit on the 5 nm drawing grid
    set center [expr {$center / 10 * 10}]
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $layer [expr {$center - $pin_length / 2}] [$segment yMin] \
      [expr {$center + $pin_length / 2}] [$segment yMax]
    $pin setPlacementStatus FIRM
  }
}
