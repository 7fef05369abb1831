# boxes of the units that belong apart, found by name

# Each layer's map buffer and ingest keep to the channel between its SRAMs, less the pin
# keep-outs, so that the read registers and the SRAM input drivers sit at the pins. The
# cluster decision takes the south-east corner, east of the south row up to the north
# row, where its results leave on the east edge, and with it the cluster results'
# crossing registers at the top level and its clock gate.
proc unit_boxes {} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set halo [expr {round(5.0 * $micron)}]
  set pin_halo [expr {round(7.56 * $micron)}]

  set pairs [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    regexp {layer\\?\[(\d+)\\?\]} [$inst getName] -> layer
    dict lappend pairs $layer $inst
  }

  set boxes [dict create]
  set south_east [$core xMin]
  set north_bottom [$core yMax]
  dict for {layer insts} $pairs {
    lassign [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $insts] lower upper
    set box [list [[$upper getBBox] xMin] [expr {[[$lower getBBox] yMax] + $pin_halo}] \
      [[$upper getBBox] xMax] [expr {[[$upper getBBox] yMin] - $pin_halo}]]
    dict set boxes channel_$layer [list $box [list "g_layer?\\\[$layer?\\\].u_map/*" "g_layer?\\\[$layer?\\\].u_ingest/*"]]
    if {[[$lower getBBox] yMin] == [$core yMin]} {
      set south_east [expr {max($south_east, [[$upper getBBox] xMax] + $halo)}]
    } else {
      set north_bottom [expr {min($north_bottom, [[$lower getBBox] yMin] - $halo)}]
    }
  }
  dict set boxes decision [list [list $south_east [$core yMin] [$core xMax] $north_bottom] \
    {u_cluster_decision/* cluster_*_q* u_decision_gate/*}]
  return $boxes
}

proc unit_members {patterns} {
  set members {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend members $inst
        break
      }
    }
  }
  return $members
}
