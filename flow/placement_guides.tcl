# unit placement guides

# OpenROAD's global placer can't fence these units: it counts every fixed instance of the
# core against a region's free area (GPL-0302, a region utilization of -27.6%). So each
# unit's cells are spread over their box in the order that global placement gave them,
# held there while the rest is placed again around them, and then legalized with the rest.
source $::env(BVTX_ROOT)/flow/unit_boxes.tcl
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set inset [expr {round(2.0 * $micron)}]

proc spread {insts box inset} {
  lassign $box left bottom right top
  set count [llength $insts]
  foreach axis {x y} {
    set order [lsort -integer -index 1 [lmap inst $insts {
      set cell [$inst getBBox]
      list $inst [expr {$axis eq "x" ? [$cell xMin] + [$cell xMax] : [$cell yMin] + [$cell yMax]}]
    }]]
    set rank 0
    foreach entry $order {
      dict set place [lindex $entry 0] $axis [expr {($rank + 0.5) / $count}]
      incr rank
    }
  }
  foreach inst $insts {
    set master [$inst getMaster]
    set x [expr {round($left + $inset + [dict get $place $inst x] * ($right - $left - 2 * $inset - [$master getWidth]))}]
    set y [expr {round($bottom + $inset + [dict get $place $inst y] * ($top - $bottom - 2 * $inset - [$master getHeight]))}]
    $inst setLocation $x $y
  }
}

set guided {}
dict for {name entry} [unit_boxes] {
  lassign $entry box patterns
  set members [unit_members $patterns]
  if {![llength $members]} {
    utl::error FLW 962 "unit $name has no cells"
  }
  set area 0.0
  foreach inst $members {
    set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
  }
  lassign $box left bottom right top
  utl::info FLW 961 [format "guide %s: %d cells, %.0f um2 in %.1f x %.1f um at (%.1f, %.1f), %.0f%%" \
    $name [llength $members] [expr {$area / $micron / $micron}] [expr {double($right - $left) / $micron}] \
    [expr {double($top - $bottom) / $micron}] [expr {double($left) / $micron}] [expr {double($bottom) / $micron}] \
    [expr {100 * $area / (double($right - $left) * ($top - $bottom))}]]
  spread $members $box $inset
  lappend guided {*}$members
}

foreach inst $guided {
  $inst setPlacementStatus FIRM
}
set pad [expr {[info exists ::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)] ? $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) : 0}]
global_placement -incremental -density $::env(PLACE_DENSITY) \
  -pad_left $pad -pad_right $pad
foreach inst $guided {
  $inst setPlacementStatus PLACED
}
estimate_parasitics -placement
