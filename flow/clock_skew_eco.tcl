# Clock skew of the routed tree, on the extracted wires
#
# The tree is balanced at the tree stage on placement estimates of its wires. Routing
# moved the registers' clock arrivals apart: route-11 had 0.49 ns of skew over every clk
# register at the slow corner, against 0.29 ns estimated at the tree stage, its latest
# registers behind the cluster decision's bank gates and its earliest on ungated leaves.
# Here the tree's buffers are sized one step a pass on the parasitics of the routed wires,
# against a window of the target's width centred on the spread: down where all of the
# registers behind a buffer are early, up where its late registers are late and none is
# early, the buffer nearest the root first, so that one change moves a whole branch.
# Buffers ahead of an SRAM clock pin keep their size, and with it the SRAMs' planned lead. A size that brings a pin of its nets over a slew or capacitance limit is taken
# back. The caller
# routes the changed nets again.
#
# balance_clock_tree TARGET PASSES: returns the number of tree buffers resized

set ::skew_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# the clock cells from a clock pin up to the port, nearest the root first
proc skew_ancestors {iterm} {
  set chain {}
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set chain [linsert $chain 0 $inst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} {
      set input [$inst findITerm A0]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return $chain
}

# clk register clock pins without the clock gates and SRAMs, the buffers ahead of each,
# and the buffers ahead of an SRAM clock pin
proc skew_tree {pins_name behind_name frozen_name} {
  upvar $pins_name pins $behind_name behind $frozen_name frozen
  set pins {}
  array unset behind
  array unset frozen
  foreach pin [all_registers -clock clk -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match *lgcp* $master]} continue
    set ancestors [skew_ancestors [sta::sta_to_db_pin $pin]]
    if {[string match RM_* $master]} {
      foreach inst $ancestors {
        set frozen($inst) 1
      }
      continue
    }
    lappend pins $pin
    foreach inst $ancestors {
      if {[lsearch -exact $::skew_sizes [[$inst getMaster] getName]] >= 0} {
        lappend behind($inst) $pin
      }
    }
  }
}

proc clock_skew_figures {pins} {
  set low 1e9
  set high -1e9
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
  }
  list $low $high
}

# skew over the pins, with the pins near either end as a tie-break, so that a step that
# moves a whole late or early group counts before the last pin of it moves
proc skew_cost {pins} {
  set values {}
  foreach pin $pins {
    lappend values [get_property $pin arrival_max_rise]
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set tail 0.0
  foreach value $values {
    if {$value > $high - 0.05} {
      set tail [expr {$tail + $value - ($high - 0.05)}]
    } elseif {$value < $low + 0.05} {
      set tail [expr {$tail + ($low + 0.05) - $value}]
    }
  }
  list [expr {$high - $low + 0.002 * $tail}] $low $high $values
}

proc balance_clock_tree {target steps} {
  set db [ord::get_db]
  skew_tree pins behind frozen
  if {![llength $pins] || ![array size behind]} {
    utl::error FLW 954 "no clk registers or tree buffers found for the skew repair"
  }
  foreach pin $pins {
    set ancestors([get_full_name $pin]) {}
  }
  # by name: the array's keys are object handles, which follow memory addresses, and the
  # candidates' order breaks ties between steps of equal cost, so in key order two runs
  # from the same database took different steps
  set named {}
  foreach inst [array names behind] {
    lappend named [list [$inst getName] $inst]
  }
  foreach entry [lsort -index 0 $named] {
    set inst [lindex $entry 1]
    if {[info exists frozen($inst)]} continue
    foreach pin $behind($inst) {
      lappend ancestors([get_full_name $pin]) $inst
    }
  }
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [clock_slew_over]}]
  set resized {}
  set tabu {}
  lassign [skew_cost $pins] cost low high values
  utl::info FLW 955 "skew before repair: [format {%.3f ns, earliest %.3f, latest %.3f} [expr {$high - $low}] $low $high]"
  for {set step 0} {$step < $steps && $high - $low > $target} {incr step} {
    # the buffers ahead of the five latest and the five earliest registers
    set order [lsort -real -indices $values]
    set candidates {}
    foreach index [concat [lrange $order 0 4] [lrange $order end-4 end]] {
      set late [expr {[lsearch -exact [lrange $order end-4 end] $index] >= 0}]
      foreach inst $ancestors([get_full_name [lindex $pins $index]]) {
        set size [lsearch -exact $::skew_sizes [[$inst getMaster] getName]]
        set new [expr {$late ? $size + 1 : $size - 1}]
        if {$new < 0 || $new >= [llength $::skew_sizes] || [dict exists $tabu "$inst $new"]} continue
        dict set candidates "$inst $new" [list $inst $new $size]
      }
    }
    set best {}
    set best_cost $cost
    dict for {key candidate} $candidates {
      lassign $candidate inst new old
      $inst swapMaster [$db findMaster [lindex $::skew_sizes $new]]
      set trial [lindex [skew_cost $pins] 0]
      $inst swapMaster [$db findMaster [lindex $::skew_sizes $old]]
      if {$trial < $best_cost - 0.001} {
        set best $candidate
        set best_cost $trial
      }
    }
    if {![llength $best]} break
    lassign $best inst new old
    $inst swapMaster [$db findMaster [lindex $::skew_sizes $new]]
    if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
        + [clock_slew_over] > $electrical} {
      # a size that breaks a slew or capacitance limit is taken back and not tried again
      $inst swapMaster [$db findMaster [lindex $::skew_sizes $old]]
      dict set tabu "$inst $new" 1
      continue
    }
    dict set resized [$inst getName] 1
    lassign [skew_cost $pins] cost low high values
    utl::info FLW 956 "skew step $step: [$inst getName] to [lindex $::skew_sizes $new], [format {%.3f ns, earliest %.3f, latest %.3f} [expr {$high - $low}] $low $high]"
  }
  utl::info FLW 957 "skew after repair: [format {%.3f ns, earliest %.3f, latest %.3f} [expr {$high - $low}] $low $high], [dict size $resized] tree buffers resized"
  return [dict size $resized]
}

# Sign-off holds every register clock pin to 150 ps of slew at the typical corner, which
# no limit of this session carries. The derivative's layer 0 cone branch reached 186 ps
# there (0.254 ns at the slow corner), behind a sg13g2_buf_8 whose seven registers lay
# 540 um away. Measured on that tree, a slow-corner slew is 1.4 to 1.5 times the typical
# one, so a pin over LIMIT at the slow corner has the tree buffer that drives it sized up,
# one size a pass, until no pin is over or no driver can grow. Returns the buffers sized.
proc size_clock_slew {limit} {
  set ::clock_slew_limit $limit
  set db [ord::get_db]
  set sized {}
  for {set pass 0} {$pass < 4} {incr pass} {
    set drivers {}
    set over 0
    foreach pin [all_registers -clock clk -clock_pins] {
      if {[get_property $pin slew_max] <= $limit} continue
      incr over
      set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
      if {$driver eq "NULL"} continue
      set inst [$driver getInst]
      set size [lsearch -exact $::skew_sizes [[$inst getMaster] getName]]
      if {$size < 0 || $size + 1 >= [llength $::skew_sizes]} continue
      dict set drivers [$inst getName] [list $inst $size]
    }
    utl::info FLW 989 "clock slew pass $pass: $over register clock pins over [format %.3f $limit] ns, [dict size $drivers] drivers to size"
    if {![dict size $drivers]} break
    dict for {name entry} $drivers {
      lassign $entry inst size
      $inst swapMaster [$db findMaster [lindex $::skew_sizes [expr {$size + 1}]]]
      dict set sized $name 1
      utl::info FLW 990 "$name sized to [lindex $::skew_sizes [expr {$size + 1}]] for clock slew"
    }
  }
  return [dict size $sized]
}

# register clock pins over the clock slew limit, once size_clock_slew has set it
proc clock_slew_over {} {
  if {![info exists ::clock_slew_limit]} {
    return 0
  }
  set over 0
  foreach pin [all_registers -clock clk -clock_pins] {
    if {[get_property $pin slew_max] > $::clock_slew_limit} {
      incr over
    }
  }
  return $over
}

# In shift the pclk registers take clk through the test clock mux, behind the tree's
# leaf that feeds its A1 input, and they were the earliest clk registers by about 0.1 ns
# (0.389 ns of skew by sign-off on d6-route-4 against 0.297 in func). Delay cells ahead
# of A1 move only that leg, since test_mode holds the mux on A0 in func. Up to three are
# chained, each the size that lowers the skew most. Returns the number inserted.
set ::test_leg_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

proc test_leg_insert {mux master index} {
  set block [ord::get_db_block]
  set input [$mux findITerm A1]
  set net [$input getNet]
  set cell [odb::dbInst_create $block $master test_leg_delay_$index]
  lassign [$mux getLocation] x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  set leg [odb::dbNet_create $block test_leg_net_$index]
  $leg setSigType CLOCK
  $input disconnect
  $input connect $leg
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $leg
  list $cell $leg $net
}

proc test_leg_remove {mux inserted} {
  lassign $inserted cell leg net
  set input [$mux findITerm A1]
  $input disconnect
  [$cell findITerm A] disconnect
  [$cell findITerm X] disconnect
  $input connect $net
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $leg
}

proc balance_test_leg {target} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set mux {}
  foreach inst [$block getInsts] {
    if {[string match *apb_clock_mux* [$inst getName]] && [$inst findITerm A1] ne "NULL"} {
      lappend mux $inst
    }
  }
  if {[llength $mux] != 1} {
    utl::error FLW 960 "found [llength $mux] test clock muxes, expected one"
  }
  skew_tree pins behind frozen
  set leg 0
  foreach pin $pins {
    if {[lsearch -exact [skew_ancestors [sta::sta_to_db_pin $pin]] $mux] >= 0} {
      incr leg
    }
  }
  if {$leg == 0} {
    utl::error FLW 961 "no clk register behind the test clock mux in this mode"
  }
  lassign [skew_cost $pins] cost low high
  utl::info FLW 962 "test leg: $leg of [llength $pins] registers, [format {skew %.3f ns, earliest %.3f, latest %.3f} [expr {$high - $low}] $low $high]"
  set count 0
  for {set index 0} {$index < 3 && $high - $low > $target} {incr index} {
    set best {}
    set best_cost $cost
    foreach name $::test_leg_sizes {
      set inserted [test_leg_insert $mux [$db findMaster $name] $index]
      set trial [lindex [skew_cost $pins] 0]
      test_leg_remove $mux $inserted
      if {$trial < $best_cost - 0.001} {
        set best $name
        set best_cost $trial
      }
    }
    if {$best eq {}} break
    test_leg_insert $mux [$db findMaster $best] $index
    incr count
    lassign [skew_cost $pins] cost low high
    utl::info FLW 963 "test leg: test_leg_delay_$index $best, [format {skew %.3f ns, earliest %.3f, latest %.3f} [expr {$high - $low}] $low $high]"
  }
  return $count
}
