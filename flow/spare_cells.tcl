# spare cells for metal-only ECOs
# The reach is the Manhattan distance from a cell location to the center of the nearest
# cluster; every row location outside the keep-outs must be within it.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set reach_um [expr {[info exists ::env(BVTX_SPARE_REACH)] ? $::env(BVTX_SPARE_REACH) : 150.0}]
set reach [expr {round($reach_um * $micron)}]

# kit: kind, master, inputs and the level each is held at
# The flop's reset is held asserted, so its outputs are constant.
set kit {
  inv2 sg13g2_inv_2 {A 0}
  inv4 sg13g2_inv_4 {A 0}
  buf2 sg13g2_buf_2 {A 0}
  buf4 sg13g2_buf_4 {A 0}
  nand2 sg13g2_nand2_1 {A 1 B 1}
  nor2 sg13g2_nor2_1 {A 0 B 0}
  and2 sg13g2_and2_1 {A 1 B 1}
  or2 sg13g2_or2_1 {A 0 B 0}
  xor2 sg13g2_xor2_1 {A 0 B 0}
  a21oi sg13g2_a21oi_1 {A1 0 A2 0 B1 0}
  o21ai sg13g2_o21ai_1 {A1 0 A2 0 B1 0}
  mux2 sg13g2_mux2_1 {A0 0 A1 0 S 0}
  delay sg13g2_dlygate4sd3_1 {A 0}
  flop sg13g2_dfrbp_1 {CLK 0 D 0 RESET_B 0}
}
set tie_master(0) sg13g2_tielo
set tie_master(1) sg13g2_tiehi
set tie_pin(0) L_LO
set tie_pin(1) L_HI
set tie_net(0) low
set tie_net(1) high
set tie_fanout 8

# ties by level, at most the kit's fanout limit each
set members {}
foreach {kind master inputs} $kit {
  lappend members [list $kind $master]
  foreach {pin level} $inputs {
    lappend held($level) [list $kind $pin]
  }
}
foreach level {0 1} {
  set ties($level) {}
  for {set first 0} {$first < [llength $held($level)]} {incr first $tie_fanout} {
    set tie tie${level}_[llength $ties($level)]
    lappend ties($level) [list $tie [lrange $held($level) $first [expr {$first + $tie_fanout - 1}]]]
    lappend members [list $tie $tie_master($level)]
  }
}

# cluster layout: the kit in four rows, widest cell first into the first row it fits
set row_count 4
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set kit_area 0
set total_sites 0
set sized {}
foreach member $members {
  set master [[ord::get_db] findMaster [lindex $member 1]]
  if {$master eq "NULL"} {
    utl::error FLW 980 "spare master [lindex $member 1] is not in the library"
  }
  set sites [expr {[$master getWidth] / $site_width}]
  lappend sized [list {*}$member $sites]
  incr total_sites $sites
  set kit_area [expr {$kit_area + double([$master getWidth]) * [$master getHeight]}]
}
set sized [lsort -integer -decreasing -index 2 $sized]
for {set capacity [expr {($total_sites + $row_count - 1) / $row_count}]} {1} {incr capacity} {
  set layout [lrepeat $row_count {}]
  set used [lrepeat $row_count 0]
  set fits 1
  foreach member $sized {
    set sites [lindex $member 2]
    for {set row 0} {$row < $row_count && [lindex $used $row] + $sites > $capacity} {incr row} {}
    if {$row == $row_count} {
      set fits 0
      break
    }
    lset layout $row end+1 $member
    lset used $row [expr {[lindex $used $row] + $sites}]
  }
  if {$fits} break
}
set cluster_width [expr {$capacity * $site_width}]
set cluster_height [expr {$row_count * $row_height}]

# rows by height, cut rows joined
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
  set row_orient([$box yMin]) [$row getOrient]
  set row_origin([$box yMin]) [lindex [$row getOrigin] 0]
}
set row_ys [lsort -integer [dict keys $row_spans]]

proc subtract {spans cuts} {
  set cuts [lsort -integer -index 0 $cuts]
  set kept {}
  foreach span $spans {
    lassign $span low high
    foreach cut $cuts {
      lassign $cut cut_low cut_high
      if {$cut_high <= $low || $cut_low >= $high} continue
      if {$cut_low > $low} {
        lappend kept [list $low $cut_low]
      }
      set low [expr {max($low, $cut_high)}]
    }
    if {$high > $low} {
      lappend kept [list $low $high]
    }
  }
  return $kept
}

proc intersect {first second} {
  set common {}
  foreach a $first {
    foreach b $second {
      set low [expr {max([lindex $a 0], [lindex $b 0])}]
      set high [expr {min([lindex $a 1], [lindex $b 1])}]
      if {$high > $low} {
        lappend common [list $low $high]
      }
    }
  }
  return [lsort -integer -index 0 $common]
}

proc cuts_in {boxes bottom top} {
  set cuts {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$y1 < $top && $y2 > $bottom} {
      lappend cuts [list $x1 $x2]
    }
  }
  return $cuts
}

# keep-outs: fixed cells and macros with their halos, and every placement blockage
# Soft blockages take repair buffers, so they count for reach but hold no spare.
set hard {}
set soft {}
foreach inst [$block getInsts] {
  if {![$inst isFixed]} continue
  set box [$inst getBBox]
  set halo [$inst getTransformedHalo]
  if {$halo ne "NULL"} {
    set box $halo
  }
  lappend hard [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage isSoft]} {
    lappend soft [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lappend hard [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach y $row_ys {
  set top [expr {$y + $row_height}]
  set cell_free($y) [subtract [lsort -index 0 -integer [dict get $row_spans $y]] [cuts_in $hard $y $top]]
  set spare_free($y) [subtract $cell_free($y) [cuts_in $soft $y $top]]
}

# spans that hold a whole cluster, by its lowest row
set bases {}
for {set index 0} {$index + $row_count <= [llength $row_ys]} {incr index} {
  set y [lindex $row_ys $index]
  if {[lindex $row_ys [expr {$index + $row_count - 1}]] != $y + ($row_count - 1) * $row_height} continue
  set spans $spare_free($y)
  for {set row 1} {$row < $row_count} {incr row} {
    set spans [intersect $spans $spare_free([lindex $row_ys [expr {$index + $row}]])]
  }
  set spans [lmap span $spans {
    if {[lindex $span 1] - [lindex $span 0] < $cluster_width} continue
    set span
  }]
  if {[llength $spans]} {
    lappend bases [list $y $spans]
  }
}

# the free cluster spot whose center is nearest a point, on the site grid
proc nearest_spot {target_x target_y placed} {
  upvar #0 bases bases cluster_width width cluster_height height site_width site row_origin origin
  set best {}
  set best_distance inf
  foreach base $bases {
    lassign $base y spans
    set center_y [expr {$y + $height / 2}]
    set distance_y [expr {abs($center_y - $target_y)}]
    if {$distance_y >= $best_distance} continue
    set spans [subtract $spans [cuts_in $placed $y [expr {$y + $height}]]]
    foreach span $spans {
      lassign $span low high
      set low [expr {$origin($y) + ($low - $origin($y) + $site - 1) / $site * $site}]
      set high [expr {$origin($y) + ($high - $width - $origin($y)) / $site * $site}]
      if {$high < $low} continue
      set x [expr {$target_x - $width / 2}]
      set x [expr {$origin($y) + round(double($x - $origin($y)) / $site) * $site}]
      set x [expr {min(max($x, $low), $high)}]
      set distance [expr {abs($x + $width / 2 - $target_x) + $distance_y}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $x $y]
      }
    }
  }
  return $best
}

# The farthest standard cell location from every cluster center, exact within the reach:
# along a row the distance to the nearest center is the lower envelope of one V per
# center, so its maximum lies on a span's end or where two neighbouring V's cross.
# Centers out of reach of a row are skipped, so a figure above the reach is an upper bound.
proc farthest {centers {window {}}} {
  upvar #0 row_ys row_ys cell_free cell_free row_height row_height reach reach
  set worst [list -1 0 0]
  set centers [lsort -integer -index 0 $centers]
  if {$window eq {}} {
    set window [list -inf -inf inf inf]
  }
  lassign $window window_left window_bottom window_right window_top
  foreach y $row_ys {
    set middle [expr {$y + $row_height / 2}]
    if {$middle < $window_bottom || $middle > $window_top} continue
    set envelope {}
    foreach center $centers {
      lassign $center x center_y
      set height [expr {abs($center_y - $middle)}]
      if {$height > $reach} continue
      while {[llength $envelope]} {
        lassign [lindex $envelope end] last_x last_height
        if {$last_height < $height + $x - $last_x} break
        set envelope [lrange $envelope 0 end-1]
      }
      if {[llength $envelope]} {
        lassign [lindex $envelope end] last_x last_height
        if {$height >= $last_height + $x - $last_x} continue
      }
      lappend envelope [list $x $height]
    }
    set points {}
    foreach first [lrange $envelope 0 end-1] second [lrange $envelope 1 end] {
      lassign $first x1 h1
      lassign $second x2 h2
      lappend points [expr {($x1 + $x2 + $h2 - $h1) / 2}]
    }
    foreach span $cell_free($y) {
      lassign $span low high
      set low [expr {max($low, $window_left)}]
      set high [expr {min($high, $window_right)}]
      foreach x [concat [list $low $high] $points] {
        if {$x < $low || $x > $high} continue
        set nearest inf
        foreach member $envelope {
          set nearest [expr {min($nearest, abs($x - [lindex $member 0]) + [lindex $member 1])}]
        }
        if {$nearest > [lindex $worst 0]} {
          set worst [list $nearest $x $middle]
        }
      }
    }
  }
  return $worst
}

proc centers {spots} {
  upvar #0 cluster_width width cluster_height height
  return [lmap spot $spots {list [expr {[lindex $spot 0] + $width / 2}] [expr {[lindex $spot 1] + $height / 2}]}]
}

proc boxes {spots} {
  upvar #0 cluster_width width cluster_height height
  return [lmap spot $spots {
    lassign $spot x y
    list $x $y [expr {$x + $width}] [expr {$y + $height}]
  }]
}

# Checkerboard lattice over the rows: the points of one parity of index sum on an nx by ny
# grid of steps sx and sy cover a Manhattan radius of (sx + sy) / 2, one point per
# 2 sx sy. The lattice is laid for one row less than the reach, the rounding of a center
# to the rows and sites. Each one with at most two points more than the sparsest is tried
# in both parities, and the one that needs the fewest clusters is kept.
set left inf
set right -inf
dict for {y spans} $row_spans {
  foreach span $spans {
    set left [expr {min($left, [lindex $span 0])}]
    set right [expr {max($right, [lindex $span 1])}]
  }
}
set bottom [lindex $row_ys 0]
set top [expr {[lindex $row_ys end] + $row_height}]
set width [expr {$right - $left}]
set height [expr {$top - $bottom}]
set radius [expr {$reach - $row_height}]
set lattices {}
for {set nx 1} {$width / $nx > $radius / 4} {incr nx} {
  for {set ny 1} {$height / $ny > $radius / 4} {incr ny} {
    if {double($width) / $nx + double($height) / $ny > 2 * $radius} continue
    lappend lattices [list [expr {($nx + 1) * ($ny + 1) / 2}] $nx $ny]
  }
}
set lattices [lsort -integer -index 0 $lattices]
set sparsest [lindex $lattices 0 0]

proc plan {nx ny parity} {
  upvar #0 left left bottom bottom width width height height hard hard soft soft reach reach micron micron

  # lattice points in a keep-out move to the nearest free spot
  set spots {}
  set moved {}
  for {set a 0} {$a <= $nx} {incr a} {
    for {set b [expr {($a + $parity) % 2}]} {$b <= $ny} {incr b 2} {
      set x [expr {$left + round(double($width) * $a / $nx)}]
      set y [expr {$bottom + round(double($height) * $b / $ny)}]
      set spot [nearest_spot $x $y [boxes $spots]]
      if {$spot eq {}} {
        utl::error FLW 981 "no free spot for a spare cluster"
      }
      foreach box [concat $hard $soft] {
        lassign $box x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
          lappend moved $spot
          break
        }
      }
      lappend spots $spot
    }
  }

  # a cluster at the farthest location until every location is in reach
  set added 0
  for {set worst [farthest [centers $spots]]} {[lindex $worst 0] > $reach} {set worst [farthest [centers $spots]]} {
    set spot [nearest_spot [lindex $worst 1] [lindex $worst 2] [boxes $spots]]
    if {$spot eq {} || [incr added] > 100} {
      utl::error FLW 982 [format "no spare cluster reaches (%.2f, %.2f)" \
        [expr {double([lindex $worst 1]) / $micron}] [expr {double([lindex $worst 2]) / $micron}]]
    }
    lappend spots $spot
  }

  # Clusters that the others make redundant are left out, moved ones first: much of the
  # lattice's reach falls on macros, where no cell needs it. Only the locations within
  # a cluster's reach can lose their cover with it.
  set dropped 0
  foreach spot [concat $moved [lreverse $spots]] {
    if {[lsearch -exact $spots $spot] < 0} continue
    set others [lsearch -all -inline -not -exact $spots $spot]
    lassign [lindex [centers [list $spot]] 0] x y
    set window [list [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]]
    if {[lindex [farthest [centers $others] $window] 0] <= $reach} {
      set spots $others
      incr dropped
    }
  }
  return [list $spots [llength $moved] $added $dropped]
}

set best {}
foreach lattice $lattices {
  lassign $lattice count nx ny
  if {$count > $sparsest + 2} break
  foreach parity {0 1} {
    set result [plan $nx $ny $parity]
    if {$best eq {} || [llength [lindex $result 0]] < [llength [lindex $best 0]]} {
      set best [list {*}$result $nx $ny $parity]
    }
  }
}
lassign $best spots moved added dropped nx ny parity
set worst [farthest [centers $spots]]
if {[lindex $worst 0] > $reach} {
  utl::error FLW 983 "spare clusters leave a location [expr {double([lindex $worst 0]) / $micron}] um away"
}

# clusters numbered from the south-west, by row and then by x
set spots [lsort -integer -index 0 $spots]
set spots [lsort -integer -index 1 $spots]
set cluster 0
foreach spot $spots {
  lassign $spot x y
  set row_index [lsearch -exact -integer $row_ys $y]
  set insts [dict create]
  for {set row 0} {$row < $row_count} {incr row} {
    set row_y [lindex $row_ys [expr {$row_index + $row}]]
    set cell_x $x
    foreach member [lindex $layout $row] {
      lassign $member kind master_name sites
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] spare_${cluster}_$kind]
      $inst setOrient $row_orient($row_y)
      $inst setLocation $cell_x $row_y
      $inst setPlacementStatus FIRM
      dict set insts $kind $inst
      set cell_x [expr {$cell_x + $sites * $site_width}]
    }
  }
  foreach level {0 1} {
    foreach tie $ties($level) {
      lassign $tie kind loads
      set net [odb::dbNet_create $block spare_${cluster}_$tie_net($level)_[lindex [split $kind _] end]]
      [[dict get $insts $kind] findITerm $tie_pin($level)] connect $net
      foreach load $loads {
        [[dict get $insts [lindex $load 0]] findITerm [lindex $load 1]] connect $net
      }
      $net setDoNotTouch 1
    }
  }
  incr cluster
}

# Supplies are joined before dont_touch is set, since a dont_touch instance's pins can't
# be connected any more. The flop takes dont_touch too: its clock is a tie net, which the
# clock tree never reaches.
global_connect
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# logic area: every cell but macros, fillers and spares, scan flops included
set logic_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match spare_* [$inst getName]]} continue
  set logic_area [expr {$logic_area + double([$master getWidth]) * [$master getHeight]}]
}

set spare_area [expr {$cluster * $kit_area}]
puts [format "spares: %d clusters of %d cells, %.2f by %.2f um, %.1f um2 each" $cluster [llength $members] \
  [expr {double($cluster_width) / $micron}] [expr {double($cluster_height) / $micron}] \
  [expr {$kit_area / $micron / $micron}]]
puts [format "spares: lattice %d by %d steps of %.2f by %.2f um, parity %d, %d points moved, %d added, %d left out" \
  $nx $ny [expr {double($width) / $nx / $micron}] [expr {double($height) / $ny / $micron}] $parity \
  $moved $added $dropped]
puts [format "spares: %.0f um2, %.2f%% of %.0f um2 of logic, farthest location %.2f um from a cluster, reach %.0f um" \
  [expr {$spare_area / $micron / $micron}] [expr {100 * $spare_area / $logic_area}] \
  [expr {$logic_area / $micron / $micron}] [expr {double([lindex $worst 0]) / $micron}] $reach_um]

# The reach binds before the share: a kit per cluster on fewer clusters would leave
# locations out of reach, so a share above the target is reported, not cut.
set share [expr {$spare_area / $logic_area}]
if {$share < 0.015 || $share > 0.02} {
  utl::warn FLW 984 [format "spare share %.2f%% is outside the 1.5 to 2%% target" [expr {100 * $share}]]
}
