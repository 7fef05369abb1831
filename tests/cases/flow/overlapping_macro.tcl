# the upper sram of layer 1 moved onto its lower partner
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {layer\\?\[1\\?\]} [$inst getName]] && [$inst getOrient] eq "MX"} {
    set lower $inst
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {layer\\?\[1\\?\]} [$inst getName]] && [$inst getOrient] eq "R0"} {
    lassign [$lower getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + 100000}]
    $inst setPlacementStatus FIRM
  }
}
