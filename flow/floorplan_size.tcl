# utilization at the fixed outline

# The buffers that ABC inserts are removed first, as the floorplan step does anyway.
remove_buffers

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

lassign $::env(CORE_AREA) left bottom right top
set core_area [expr {($right - $left) * ($top - $bottom)}]
puts [format "core sizing: cells %.0f um2, macros %.0f um2, %.1f%% of the %.2f x %.2f um core" \
  $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_area}] \
  [expr {$right - $left}] [expr {$top - $bottom}]]
