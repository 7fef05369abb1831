# core size from the synthesized netlist

# The core is sized on the logic without the buffers that ABC inserts, which the
# floorplan step removes anyway.
remove_buffers

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set utilization $::env(BVTX_UTILIZATION)
set aspect $::env(BVTX_ASPECT)
set core_area [expr {($cell_area + $macro_area) / $utilization}]

# width on the site pitch and height on the row pitch, rounded up
set site_width 0.48
set row_height 3.78
set width [expr {ceil(sqrt($core_area * $aspect) / $site_width) * $site_width}]
set height [expr {ceil($width / $aspect / $row_height) * $row_height}]

# The margin is a multiple of both track pitches (0.48 and 0.42), so the rows sit on the
# tracks. It holds the supply ring.
set margin $::env(BVTX_CORE_MARGIN)
set core_right [expr {$margin + $width}]
set core_top [expr {$margin + $height}]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin $margin $core_right $core_top]
set ::env(DIE_AREA) [format "0 0 %.2f %.2f" [expr {$core_right + $margin}] [expr {$core_top + $margin}]]

puts [format "core sizing: cells %.0f um2, %d macros %.0f um2, at %.0f%% core %.2f x %.2f um" \
  $cell_area $macro_count $macro_area [expr {100 * $utilization}] $width $height]
puts "core sizing: CORE_AREA $::env(CORE_AREA) DIE_AREA $::env(DIE_AREA)"
