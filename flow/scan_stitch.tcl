# scan chains by location
# The flops are ordered along a Hilbert curve over the core and cut into equal chains,
# so each chain covers one compact region. Each chain starts and ends on a flop clocked
# straight from clk, so scan_in and scan_out are timed in the core domain in functional
# mode. No chain ends on a synchronizer's first stage, whose output must reach only the
# second stage.
# The APB domain is clocked through the test clock mux in shift, on a tree of its own,
# so its flops form one segment, with a lockup latch at each end.
set block [ord::get_db_block]
set core [$block getCoreArea]
set chain_count $::env(BVTX_SCAN_CHAINS)
set first_stage $::env(BVTX_SYNC_FIRST_STAGE)

proc hilbert_index {order x y} {
  set index 0
  for {set size [expr {1 << ($order - 1)}]} {$size > 0} {set size [expr {$size >> 1}]} {
    set rx [expr {($x & $size) > 0}]
    set ry [expr {($y & $size) > 0}]
    set index [expr {$index + $size * $size * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} {
        set x [expr {$size - 1 - $x}]
        set y [expr {$size - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# the port that clocks a flop, through clock gates and buffers; empty behind a mux
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    set next [$cell findITerm CLK]
    if {$next eq "NULL"} {
      set next [$cell findITerm A]
    }
    if {$next eq "NULL"} break
    set net [$next getNet]
  }
  return ""
}

set order 10
set span [expr {max([$core dx], [$core dy])}]
set core_flops {}
set apb_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
  lassign [$inst getLocation] x y
  set grid_x [expr {min(1023, max(0, ($x - [$core xMin]) * 1024 / $span))}]
  set grid_y [expr {min(1023, max(0, ($y - [$core yMin]) * 1024 / $span))}]
  set entry [list [hilbert_index $order $grid_x $grid_y] $inst]
  if {[clock_root $inst] eq "clk"} {
    lappend core_flops $entry
  } else {
    lappend apb_flops $entry
  }
}
set core_flops [lmap entry [lsort -integer -index 0 $core_flops] {lindex $entry 1}]
set apb_flops [lmap entry [lsort -integer -index 0 $apb_flops] {lindex $entry 1}]
foreach inst $apb_flops {
  set apb_domain($inst) 1
}

proc distance {first second} {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# the APB segment goes where it adds the least wire
set position 0
if {[llength $apb_flops]} {
  set head [lindex $apb_flops 0]
  set tail [lindex $apb_flops end]
  set best inf
  for {set index 0} {$index <= [llength $core_flops]} {incr index} {
    set added 0
    if {$index > 0} {
      set added [expr {$added + [distance [lindex $core_flops $index-1] $head]}]
    }
    if {$index < [llength $core_flops]} {
      set added [expr {$added + [distance $tail [lindex $core_flops $index]]}]
    }
    if {$added < $best} {
      set best $added
      set position $index
    }
  }
}
set flops [concat [lrange $core_flops 0 $position-1] $apb_flops [lrange $core_flops $position end]]
set total [llength $flops]
if {$total < $chain_count} {
  utl::error FLW 921 "$total scan flops for $chain_count chains"
}

# The latch is clocked with the launching flop and opens on its falling edge, so it holds
# the data for half a shift cycle against the skew between the two trees.
proc lockup_latch {launch data name} {
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dllrq_1] $name]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] ${name}_tie]
  lassign [$launch getLocation] x y
  foreach inst [list $latch $tie] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set reset [odb::dbNet_create $block ${name}_reset_b]
  [$tie findITerm L_HI] connect $reset
  [$latch findITerm RESET_B] connect $reset
  [$latch findITerm GATE_N] connect [[$launch findITerm CLK] getNet]
  [$latch findITerm D] connect $data
  set out [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $out
  return $out
}

proc output_net {inst} {
  set pin [$inst findITerm Q]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $pin connect $net
  }
  return $net
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  set members [lrange $flops $first $last]

  # move the last flop that may end the chain to the end
  for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
    set inst [lindex $members $index]
    if {![string match $first_stage [$inst getName]] && [clock_root $inst] eq "clk"} break
  }
  if {$index < 0} {
    utl::error FLW 922 "scan chain $chain holds no flop clocked from clk outside a synchronizer"
  }
  set tail [lindex $members $index]
  set members [concat [lreplace $members $index $index] [list $tail]]

  # move the first flop clocked straight from clk to the start, so that scan_in is timed
  # in the core domain too: a timing model does not carry the bound on the clock crossing
  # behind it. A chain that starts so already keeps its order.
  for {set index 0} {$index < [llength $members] - 1} {incr index} {
    if {[clock_root [lindex $members $index]] eq "clk"} break
  }
  if {$index == [llength $members] - 1} {
    utl::error FLW 923 "scan chain $chain holds no flop clocked from clk to start it"
  }
  if {$index > 0} {
    set head [lindex $members $index]
    set members [concat [list $head] [lreplace $members $index $index]]
    puts "scan: chain $chain starts on [$head getName], moved ahead of $index flops of the pclk domain"
  }

  # scan_in to the first flop
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $net
  }
  set previous ""
  set latches 0
  foreach inst $members {
    if {$previous ne "" && [info exists apb_domain($previous)] != [info exists apb_domain($inst)]} {
      set net [lockup_latch $previous $net "scan_lockup_${chain}_$latches"]
      incr latches
    }
    [$inst findITerm SCD] connect $net
    set net [output_net $inst]
    set previous $inst
  }

  # last flop to scan_out; the tie that held the port low goes with its net
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  $port disconnect
  $port connect $net
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1} {
    odb::dbInst_destroy [[lindex [$old getITerms] 0] getInst]
    odb::dbNet_destroy $old
  }
  puts "scan: chain $chain holds [llength $members] flops and $latches lockup latches, ends on [$tail getName]"
}
