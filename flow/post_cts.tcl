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
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clkbuf_far_$count]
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

# sram clocks
# The SRAMs' inputs ask 0.82 to 0.96 ns of hold at the slow corner, and their read paths
# bind setup, so each SRAM clock pin joins the tree BVTX_SRAM_CLOCK_LEAD ahead of the
# mean register, at the nearest buffer that is neither gated nor behind the test mux and
# has room under the fanout limit of 8.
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

set latencies {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {[string match *lgcp* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  lappend latencies [get_property $pin arrival_max_rise]
}
set target [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies] - $::env(BVTX_SRAM_CLOCK_LEAD)}]

set taps {}
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || ![ungated $inst]} continue
  set output [$inst findITerm X]
  set box [$inst getBBox]
  lappend taps [list [$output getNet] [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}] \
    [get_property [get_pins [$inst getName]/X] arrival_max_rise]]
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_pin [$inst findITerm A_CLK]
  set box [$clock_pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_cost inf
  foreach tap $taps {
    lassign $tap net tap_x tap_y arrival
    # the driver and at most seven loads
    if {[llength [$net getITerms]] > 8} continue
    set distance [ord::dbu_to_microns [expr {abs($x - $tap_x) + abs($y - $tap_y)}]]
    if {$distance > 400} continue
    # about 0.2 ps per micron of clock wire at the slow corner
    set cost [expr {abs($arrival + 0.0002 * $distance - $target)}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $net
    }
  }
  if {$best eq ""} {
    utl::error FLW 931 "no clock tree tap near [$inst getName]"
  }
  $clock_pin connect $best
  lappend sram_clocks [$inst getName]/A_CLK
}
estimate_parasitics -placement
foreach name $sram_clocks {
  set arrival [get_property [get_pins $name] arrival_max_rise]
  utl::info FLW 932 "$name at [format %.3f $arrival] ns for a target of [format %.3f $target]"
}

# port budgets against the built tree
set ::clock_tree_built 1
source $::env(BVTX_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
source $::env(BVTX_ROOT)/flow/supply_connect.tcl
