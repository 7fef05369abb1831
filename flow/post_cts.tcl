# registers on trunk nets
# The tree builder leaves a few registers on a trunk net beside the leaf buffers that it
# drives. They miss the leaf stage and were the earliest of their branch by 0.13 ns, and
# those up to 450 um from the trunk buffer broke the 150 ps clock slew limit at the
# typical corner. Each such register gets a leaf buffer of its own beside it.
set block [ord::get_db_block]
set trunk_sinks {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} continue
  set trunk 0
  foreach pin [$net getITerms] {
    if {[string match clkbuf_* [[$pin getInst] getName]] && [$pin isInputSignal]} {
      set trunk 1
    }
  }
  if {!$trunk} continue
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {[$pin isOutputSignal] || [[$inst getMaster] findMTerm SCD] eq "NULL"} continue
    set sink [$inst getBBox]
    lappend trunk_sinks [list $inst [$sink xMin] [$sink yMin]]
  }
}
set count 0
foreach sink $trunk_sinks {
  lassign $sink inst x y
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] clkbuf_far_$count]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set leaf [odb::dbNet_create $block clknet_far_$count]
  $leaf setSigType CLOCK
  set clock_pin [$inst findITerm CLK]
  [$buffer findITerm A] connect [$clock_pin getNet]
  $clock_pin disconnect
  $clock_pin connect $leaf
  [$buffer findITerm X] connect $leaf
  utl::info FLW 933 "[$inst getName] has a leaf buffer of its own"
  incr count
}

# fanout
# Without a repeater distance the builder left three branch nets with 16 loads, over the
# kit's limit of 8. Each such net's loads are split by x into halves, and each half gets
# a sg13g2_buf_8 of its own, so that both halves keep the same depth.
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads {}
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      lassign [[$pin getInst] getLocation] x y
      lappend loads [list $pin $x $y]
    }
  }
  if {[llength $loads] <= 8} continue
  set loads [lsort -integer -index 1 $loads]
  set half [expr {[llength $loads] / 2}]
  foreach group [list [lrange $loads 0 [expr {$half - 1}]] [lrange $loads $half end]] {
    set sx 0
    set sy 0
    foreach load $group {
      set sx [expr {$sx + [lindex $load 1]}]
      set sy [expr {$sy + [lindex $load 2]}]
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] clkbuf_split_$split]
    $buffer setLocation [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block clknet_split_$split]
    $branch setSigType CLOCK
    foreach load $group {
      set pin [lindex $load 0]
      $pin disconnect
      $pin connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    incr split
  }
  utl::info FLW 939 "[$net getName]: [llength $loads] loads split over two buffers"
}
detailed_placement

# leaf buffers at their registers
# The builder clusters the registers of a scattered unit by distance and places a
# cluster's buffer between the clusters, so a cone engine's leaf could drive registers
# 540 um away, whose clock pins broke sign-off's 150 ps clock slew limit at the typical
# corner. A tree buffer that drives only registers and sits further than
# BVTX_LEAF_REACH from their centre moves there, and the long wire goes to its input,
# which drives no register.
set leaf_reach [expr {$::env(BVTX_LEAF_REACH) * [$block getDbUnitsPerMicron]}]
set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} continue
  set sx 0
  set sy 0
  set count 0
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set inst [$pin getInst]
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] findMTerm CLK] eq "NULL" \
        || [string match *lgcp* [[$inst getMaster] getName]]} {
      set count 0
      break
    }
    set box [$inst getBBox]
    incr sx [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sy [expr {([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  if {!$count} continue
  set buffer [$driver getInst]
  set box [$buffer getBBox]
  set x [expr {$sx / $count - [$box getDX] / 2}]
  set y [expr {$sy / $count - [$box getDY] / 2}]
  set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
  if {$distance <= $leaf_reach} continue
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr moved
}
utl::info FLW 991 "$moved leaf buffers moved to the centre of their registers"
if {$moved} {
  detailed_placement
}

# roots at the pin
# The builder puts the roots of the gates' tree and of the register tree at the centre of
# their sinks, so the pin's driver (sg13g2_buf_4 by the port limits) drove 1,100 um of
# trunk wire to them: 0.27 ns and 0.30 ns of slew at the slow corner. Beside the pin, each
# root's sg13g2_buf_16 drives that wire instead.
set port [$block findBTerm clk]
set pin_box [$port getBBox]
set core [$block getCoreArea]
set root_x [expr {max([$pin_box xMin], [$core xMin])}]
set root_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
foreach load [[$port getNet] getITerms] {
  set root [$load getInst]
  if {![string match clkbuf_* [$root getName]]} continue
  $root setLocation $root_x $root_y
  $root setPlacementStatus PLACED
  utl::info FLW 934 "[$root getName] moved beside the clk pin"
}
detailed_placement

# gates behind gates
# The builder drives the four bank gates from u_decision_gate through a tree of its own
# (0.35 ns), on the longest branch of the block. Those buffers go, and the gate drives the
# bank gates itself.
proc clock_loads {net} {
  set loads {}
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      lappend loads $pin
    }
  }
  return $loads
}
proc is_gate {inst} {
  string match *lgcp* [[$inst getMaster] getName]
}
proc only_gates {inst} {
  if {![string match clkbuf_* [$inst getName]]} {
    return [is_gate $inst]
  }
  foreach pin [clock_loads [[$inst findITerm X] getNet]] {
    if {![only_gates [$pin getInst]]} {
      return 0
    }
  }
  return 1
}
proc hang_gates {net} {
  foreach pin [clock_loads $net] {
    set inst [$pin getInst]
    if {![string match clkbuf_* [$inst getName]] || ![only_gates $inst]} continue
    set output [[$inst findITerm X] getNet]
    hang_gates $output
    foreach load [clock_loads $output] {
      $load disconnect
      $load connect $net
    }
    utl::info FLW 935 "[$inst getName] removed between two gates"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
}
foreach inst [$block getInsts] {
  if {[is_gate $inst]} {
    hang_gates [[$inst findITerm GCLK] getNet]
  }
}
foreach inst [$block getInsts] {
  if {[is_gate $inst] && [llength [clock_loads [[$inst findITerm GCLK] getNet]]] > 8} {
    utl::error FLW 936 "[$inst getName] drives more than 8 clock pins"
  }
}

# gates beside their branches
# The builder leaves a gate where placement put it, and the derivative's layer 2 cone
# gate sat 217 um from the root of its branch: its sg13g2_slgcp_1 drove 46 fF, and the
# branch was 0.2 ns late against the other cone engines, more than the routed skew repair
# can take back. Each gate further than BVTX_GATE_REACH from the centre of its clock loads
# is moved there.
set gate_reach [expr {$::env(BVTX_GATE_REACH) * [$block getDbUnitsPerMicron]}]
set moved 0
foreach inst [$block getInsts] {
  if {![is_gate $inst]} continue
  set loads [clock_loads [[$inst findITerm GCLK] getNet]]
  set sx 0
  set sy 0
  foreach pin $loads {
    set box [[$pin getInst] getBBox]
    incr sx [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sy [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set box [$inst getBBox]
  set x [expr {$sx / [llength $loads] - [$box getDX] / 2}]
  set y [expr {$sy / [llength $loads] - [$box getDY] / 2}]
  set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
  if {$distance <= $gate_reach} continue
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  utl::info FLW 988 [format "%s moved %.1f um to the centre of its clock loads" [$inst getName] \
    [expr {double($distance) / [$block getDbUnitsPerMicron]}]]
  incr moved
}
if {$moved} {
  detailed_placement
}

# delay chains
# The builder delays the faster branches with chains of buffers. With the roots beside the
# pin and the bank gates on their gate, the branches behind a chain are late against
# those behind none. Each chain loses buffers from its head while its registers' mean
# arrival stays above the mean of the registers behind no chain, deepest chains first.
proc registers_behind {net} {
  set found {}
  foreach pin [clock_loads $net] {
    set inst [$pin getInst]
    set name [$inst getName]
    if {[string match clkbuf_* $name] || [string match delaybuf_* $name]} {
      lappend found {*}[registers_behind [[$inst findITerm X] getNet]]
    } elseif {[is_gate $inst]} {
      lappend found {*}[registers_behind [[$inst findITerm GCLK] getNet]]
    } elseif {[[$inst getMaster] findMTerm X] ne "NULL" && [[$inst getMaster] findMTerm A1] ne "NULL"} {
      lappend found {*}[registers_behind [[$inst findITerm X] getNet]]
    } elseif {![[$inst getMaster] isBlock]} {
      lappend found "$name/[[$pin getMTerm] getName]"
    }
  }
  return $found
}
proc chain_of {head} {
  set cells [list $head]
  while 1 {
    set loads [clock_loads [[[lindex $cells end] findITerm X] getNet]]
    if {[llength $loads] != 1 || ![string match delaybuf_* [[[lindex $loads 0] getInst] getName]]} break
    lappend cells [[lindex $loads 0] getInst]
  }
  return $cells
}
proc overlaps {pins sorted} {
  foreach pin $pins {
    if {[lsearch -sorted -exact $sorted $pin] >= 0} {
      return 1
    }
  }
  return 0
}
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  expr {$total / [llength $pins]}
}
set_propagated_clock [all_clocks]
for {set pass 0} {$pass < 8} {incr pass} {
  estimate_parasitics -placement
  set chains {}
  set chained {}
  foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]]} continue
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match delaybuf_* [[$driver getInst] getName]] &&
        [llength [clock_loads [[$inst findITerm A] getNet]]] == 1} continue
    set cells [chain_of $inst]
    set pins [registers_behind [[[lindex $cells end] findITerm X] getNet]]
    lappend chains [list $cells $pins]
    lappend chained {*}$pins
  }
  set chained [lsort -unique $chained]
  set free {}
  foreach pin [all_registers -clock clk -clock_pins] {
    set name [get_full_name $pin]
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match *lgcp* $cell] || [string match RM_* $cell]} continue
    if {[lsearch -sorted -exact $chained $name] < 0} {
      lappend free $name
    }
  }
  set reference [mean_arrival $free]
  set trimmed {}
  set changed 0
  foreach chain [lsort -integer -index 2 [lmap chain $chains {list {*}$chain [llength [lindex $chain 1]]}]] {
    lassign $chain cells pins
    if {![llength $pins] || [overlaps $pins $trimmed]} continue
    set head [lindex $cells 0]
    set tail [lindex $cells end]
    set step [expr {([get_property [get_pins [$tail getName]/X] arrival_max_rise] -
                     [get_property [get_pins [$head getName]/X] arrival_max_rise]) / max(1, [llength $cells] - 1)}]
    set step [expr {$step > 0.05 ? $step : 0.1}]
    set count [expr {min([llength $cells], int(([mean_arrival $pins] - $reference) / $step + 0.5))}]
    if {$count <= 0} continue
    set removed 0
    foreach inst [lrange $cells 0 [expr {$count - 1}]] {
      set input [[$inst findITerm A] getNet]
      set output [[$inst findITerm X] getNet]
      # the kit's fanout limit of 8 holds on the joined net
      if {[llength [clock_loads $input]] - 1 + [llength [clock_loads $output]] > 8} break
      incr removed
      foreach load [clock_loads $output] {
        $load disconnect
        $load connect $input
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    }
    if {!$removed} continue
    utl::info FLW 937 "pass $pass: $removed of [llength $cells] buffers off the chain ahead of [llength $pins] registers"
    lappend trimmed {*}$pins
    set trimmed [lsort -unique $trimmed]
    set changed 1
  }
  if {!$changed} break
}

# early gated branches
# A gate behind no chain whose registers are early on average, against the mean of the
# registers behind no chain, gets a sg13g2_buf_4 ahead of it, one a pass while it is
# early by more than half a buffer delay.
set index 0
for {set pass 0} {$pass < 4} {incr pass} {
  estimate_parasitics -placement
  set reference [mean_arrival $free]
  set added 0
  foreach inst [$block getInsts] {
    if {![is_gate $inst]} continue
    set pins [registers_behind [[$inst findITerm GCLK] getNet]]
    if {![llength $pins] || [overlaps $pins $chained]} continue
    set early [expr {$reference - [mean_arrival $pins]}]
    if {$early < 0.06} continue
    set clock_pin [$inst findITerm CLK]
    set box [$inst getBBox]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] delaybuf_gate_$index]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_delay_gate_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $net
    [$buffer findITerm X] connect $net
    utl::info FLW 938 "pass $pass: [$inst getName] early by [format %.3f $early] ns, a delay buffer ahead"
    incr index
    set added 1
  }
  detailed_placement
  if {!$added} break
}

# sram clocks
# The SRAMs' inputs ask up to 1.23 ns of hold at the slow corner, and their read paths
# bind setup, so the SRAM clock pins lead the mean register by BVTX_SRAM_CLOCK_LEAD. Each
# pair's two pins face each other across its channel and share one branch buffer midway.
# The branch is fed from the ungated tree buffer whose arrival plus the branch's delay
# comes nearest that target, first with an assumed branch delay and then with the one
# measured on the first choice.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc ungated {inst} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$inst findITerm X] eq "NULL"} {
      return 0
    }
    set net [$input getNet]
    if {[llength [$net getBTerms]]} {
      return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk"}]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
  }
  return 0
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set latencies {}
foreach pin [all_registers -clock clk -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match *lgcp* $cell] || [string match RM_* $cell]} continue
  lappend latencies [get_property $pin arrival_max_rise]
}
set ::target [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies] - $::env(BVTX_SRAM_CLOCK_LEAD)}]

set ::taps {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || ![ungated $inst]} continue
  lassign [centre [$inst getBBox]] tap_x tap_y
  lappend ::taps [list [[$inst findITerm X] getNet] $tap_x $tap_y \
    [get_property [get_pins [$inst getName]/X] arrival_max_rise]]
}

set pairs [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  dict lappend pairs [regsub {u_sram[0-9]+/} [$inst getName] {}] $inst
}

set branches {}
set index 0
dict for {pair macros} $pairs {
  set xs {}
  set ys {}
  foreach macro $macros {
    lassign [centre [[$macro findITerm A_CLK] getBBox]] x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] clkbuf_sram_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  foreach macro $macros {
    [$macro findITerm A_CLK] connect $net
  }
  lappend branches [list $buffer $x $y $macros]
  incr index
}

# Each branch tries its four likeliest taps, all branches at once, and keeps the one whose
# arrival at the SRAM pins comes nearest the target, where a late arrival counts three
# times an early one: more lead costs only SRAM input setup, which has over 5 ns to spare. A tap's likelihood assumes 0.2 ns for
# the branch buffer and 0.3 ps a micron of feed wire.
proc candidates {branch} {
  lassign $branch buffer x y macros
  set ranked {}
  foreach tap $::taps {
    lassign $tap net tap_x tap_y arrival
    # the driver and at most seven loads
    if {[llength [$net getITerms]] > 8} continue
    set distance [ord::dbu_to_microns [expr {abs($x - $tap_x) + abs($y - $tap_y)}]]
    if {$distance > 1000} continue
    lappend ranked [list $net [expr {abs($arrival + 0.2 + 0.0003 * $distance - $::target)}]]
  }
  if {![llength $ranked]} {
    utl::error FLW 931 "no clock tree tap near [$buffer getName]"
  }
  lmap item [lrange [lsort -real -index 1 $ranked] 0 3] {lindex $item 0}
}

set choices [lmap branch $branches {candidates $branch}]
set results [lmap branch $branches {list}]
for {set round 0} {$round < 4} {incr round} {
  foreach branch $branches choice $choices {
    set input [[lindex $branch 0] findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect [lindex $choice [expr {min($round, [llength $choice] - 1)}]]
  }
  estimate_parasitics -placement
  set index 0
  foreach branch $branches choice $choices {
    set macro [lindex $branch 3 0]
    set arrival [get_property [get_pins [$macro getName]/A_CLK] arrival_max_rise]
    set miss [expr {$arrival - $::target}]
    lset results $index end+1 [list [lindex $choice [expr {min($round, [llength $choice] - 1)}]] \
      [expr {$miss > 0 ? 3 * $miss : -$miss}]]
    incr index
  }
}
foreach branch $branches result $results {
  set input [[lindex $branch 0] findITerm A]
  $input disconnect
  $input connect [lindex [lsort -real -index 1 $result] 0 0]
}
estimate_parasitics -placement
foreach branch $branches {
  foreach macro [lindex $branch 3] {
    set arrival [get_property [get_pins [$macro getName]/A_CLK] arrival_max_rise]
    utl::info FLW 932 "[$macro getName]/A_CLK at [format %.3f $arrival] ns for a target of [format %.3f $::target]"
  }
}

# port budgets against the built tree
set ::clock_tree_built 1
source $::env(BVTX_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
source $::env(BVTX_ROOT)/flow/supply_connect.tcl
