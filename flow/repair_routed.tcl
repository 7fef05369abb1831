# ECO of the routed design in one mode, in a session of its own, against sign-off's
# parasitics. Nets of new, resized and moved cells lose their wires and are routed again.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set database $::env(RESULTS_DIR)/$::env(BVTX_DB)
read_db $database
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# Extraction rewrites the router's patches in a form that detailed routing refuses
# (DRT-1010), so it runs in a session of its own. Each corner reads the parasitics that
# sign-off extracts for it.
proc read_extracted {database} {
  set spef_stem $::env(RESULTS_DIR)/repair_$::env(BVTX_MODE)
  exec env BVTX_DB_PATH=$database BVTX_SPEF_STEM=$spef_stem \
    [info nameofexecutable] -no_init -no_splash -threads $::env(NUM_CORES) -exit \
    $::env(BVTX_ROOT)/flow/extract.tcl >@ stdout 2>@ stderr
  foreach corner [get_scenes] {
    read_spef -corner $corner ${spef_stem}_$corner.spef
  }
}
read_extracted $database

# The port budgets count from the register nearest the mean clock arrival, which the SDC
# picks when it is read. Read before the extracted tree, it took another register than
# sign-off does, and port paths moved by up to 87 ps.
set ::clock_tree_built 1
read_sdc $::env(BVTX_ROOT)/constraints/beaumaris_vtx_$::env(BVTX_MODE).sdc
report_worst_slack -max
report_worst_slack -min

# Nets of new, resized and moved cells lose their wires and are routed again.
proc reroute {round} {
  upvar before before
  set block [ord::get_db_block]
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] \
        && $before($name) eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  utl::info FLW 941 "round $round: [dict size $touched] nets to route again"
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_$::env(BVTX_MODE)_routed_repair_$round.rpt
  source $::env(BVTX_ROOT)/flow/supply_connect.tcl
  if {[dict size $touched]} {
    set arguments [list -output_drc $::env(REPORTS_DIR)/5_route_drc_$::env(BVTX_MODE)_repair_$round.rpt \
      -output_maze $::env(RESULTS_DIR)/maze_$::env(BVTX_MODE)_repair.log -verbose 1]
    detailed_route {*}$arguments
    for {set count 0} {$count < 3 && [check_antennas]} {incr count} {
      repair_antennas
      detailed_route {*}$arguments
    }
  }
  check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas_$::env(BVTX_MODE)_repair_$round.log
}

proc snapshot {} {
  upvar before before
  array unset before
  foreach inst [[ord::get_db_block] getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
  }
}

# sram pins over their limits
# repair_design places its buffers on the router's estimate of a net, which reads an SRAM
# output's wire in the crowded channel shorter than extraction does, so layer 4's outputs
# stayed at up to 80 fF against 64 after every round. Each SRAM pin that the extracted
# wires leave over its capacitance or slew limit gets a buffer of its own, 12 um off the
# macro's pin edge, that takes the rest of the net.
#
# Outputs within 5% of the SRAM's Liberty limit of 64 fF count as well: route-11 left
# g_layer[4].u_map/u_sram1/u_macro/A_DOUT[16] at 64.93 fF, which report_check_types
# showed as the worst pin but did not list among the violators, so neither round saw it.
set ::sram_cap_limit 60.8e-15
proc sram_outputs_near_limit {} {
  set found {}
  set macros [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_512x32_c2_bm_bist"]
  set pins [get_pins -of_objects $macros -filter "direction == output"]
  if {[llength $macros] == 0 || [llength $pins] != 32 * [llength $macros]} {
    utl::error FLW 947 "[llength $pins] SRAM outputs found on [llength $macros] SRAMs, 32 each expected"
  }
  foreach pin $pins {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach name [get_scenes] {
      if {[$net capacitance [sta::find_scene $name] max] >= $::sram_cap_limit} {
        lappend found [get_full_name $pin]
        break
      }
    }
  }
  return $found
}

proc buffer_sram_pins {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set macros([string map {\\ ""} [$inst getName]]) $inst
    }
  }
  with_output_to_variable checks {report_check_types -max_slew -max_capacitance -violators}
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  set count 0
  set index 0
  set lines [split $checks "\n"]
  foreach pin [sram_outputs_near_limit] {
    lappend lines "$pin near (VIOLATED)"
  }
  foreach line $lines {
    if {![regexp {^(\S+)/(A_\S+)\s.*\(VIOLATED\)} $line -> owner terminal]} continue
    if {![info exists macros($owner)] || [info exists done($owner/$terminal)]} continue
    set done($owner/$terminal) 1
    set macro $macros($owner)
    set pin [$macro findITerm $terminal]
    set net [$pin getNet]
    set edge [$macro getBBox]
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set offset [expr {12 * [$block getDbUnitsPerMicron]}]
    if {[$box yMin] - [$edge yMin] < [$edge yMax] - [$box yMax]} {
      set y [expr {[$edge yMin] - $offset}]
    } else {
      set y [expr {[$edge yMax] + $offset}]
    }
    # names of an earlier round or mode stay taken
    while {[$block findInst sram_buffer_$index] ne "NULL" || [$block findNet sram_net_$index] ne "NULL"} {
      incr index
    }
    set buffer [odb::dbInst_create $block $master sram_buffer_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block sram_net_$index]
    if {[$pin isOutputSignal]} {
      foreach load [$net getITerms] {
        if {$load ne $pin} {
          $load disconnect
          $load connect $branch
        }
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $branch
    } else {
      $pin disconnect
      $pin connect $branch
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $branch
    }
    utl::info FLW 943 "$owner/$terminal buffered by sram_buffer_$index"
    incr count
  }
  utl::info FLW 944 "$count SRAM pins buffered"
  return $count
}

# Drivers of slew misses
# repair_design sizes on the router's estimate (EST-0027 on a routed database), which
# reads a long net with antenna diodes lighter than extraction does: in route-8 the
# test_mode branch to the clock gates' SCE pins, a sg13g2_buf_1 over about 700 um with
# 18 diodes, stayed at 2.63 ns against 2.51 after every round. Here each buffer or
# inverter that drives a pin over its slew limit on the extracted wires is sized up one
# step at a time, on the same parasitics, until that net has no pin over its limit or the
# largest size is reached. Returns the number of slew misses that it cleared.
proc size_slew_drivers {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  foreach inst [$block getInsts] {
    set insts([string map {\\ ""} [$inst getName]]) $inst
  }
  set start [sta::max_slew_violation_count]
  set drivers [slew_drivers insts]
  set steps {1 2 2 4 4 8 8 16}
  dict for {name inst} $drivers {
    while {[regexp {^sg13g2_(buf|inv)_(\d+)$} [[$inst getMaster] getName] -> kind size] \
        && [dict exists $steps $size]} {
      set master [$db findMaster sg13g2_${kind}_[dict get $steps $size]]
      $inst swapMaster $master
      utl::info FLW 945 "$name sized to [$master getName] for slew"
      if {![dict exists [slew_drivers insts] $name]} break
    }
  }
  set cleared [expr {$start - [sta::max_slew_violation_count]}]
  utl::info FLW 946 "[dict size $drivers] slew drivers sized, $cleared of $start slew misses cleared"
  return $cleared
}

# buffers and inverters that drive a pin over its slew limit, by name
proc slew_drivers {names} {
  upvar $names insts
  with_output_to_variable checks {report_check_types -max_slew -violators}
  set drivers {}
  foreach line [split $checks "\n"] {
    if {![regexp {^(\S+)/(\S+)\s.*\(VIOLATED\)} $line -> owner terminal]} continue
    if {![info exists insts($owner)]} continue
    set pin [$insts($owner) findITerm $terminal]
    if {$pin eq "NULL" || [set net [$pin getNet]] eq "NULL"} continue
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {[$term isOutputSignal] && [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
        dict set drivers [$inst getName] $inst
      }
    }
  }
  return $drivers
}

# weak drivers of long nets on failing paths
# A net that leaves an SRAM channel can be far longer on the extracted wires than on the
# global route, and repair_timing could not rebuffer it on the routed database (RSZ-0075):
# in d6-route-1 an sg13g2_o21ai_1 in layer 5's channel drove 146 fF over the upper SRAM to
# the cone engine, 1.7 ns, and missed setup by 0.12 ns. On each path within the window
# given, a logic cell of drive 1 or 2 that drives over 60 fF gets a sg13g2_buf_8
# beside it, which takes over the net's loads, and a buffer or inverter of drive 1 or 2
# is sized to 4. Clock nets are left to the skew repair. Returns the number of edits.
#
# The functional round first runs it on every path within a wider window, ahead of
# repair_timing, which works only below its margin: route-18's worst path (+0.059 ns)
# carried u_recenter/search_index to layer 4's addr_q through six sg13g2_buf_1 and _2 of
# placement's repair, each on 105 to 261 fF of wire (0.67 to 0.96 ns a stage), and an
# sg13g2_nand2_1 in the map that drove 195 fF (1.42 ns).
proc buffer_setup_drivers {window} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_8]
  set drivers [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 20 \
      -unique_paths_to_endpoint -slack_max $window] {
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin direction] ne "output"} continue
      set cell [get_property [get_cells -of_objects $pin] ref_name]
      if {![regexp {^sg13g2_\w+_[12]$} $cell] || [regexp {^sg13g2_(dly|sdf|df|dll|lgcp|slgcp)} $cell]} continue
      set db_pin [sta::sta_to_db_pin $pin]
      if {[$db_pin getNet] eq "NULL" || [[$db_pin getNet] getSigType] eq "CLOCK"} continue
      set net [get_nets -of_objects $pin]
      set cap 0.0
      foreach name [get_scenes] {
        set cap [expr {max($cap, [$net capacitance [sta::find_scene $name] max])}]
      }
      if {$cap > 60e-15} {
        dict set drivers [get_full_name $pin] [list $db_pin $cap]
      }
    }
  }
  set index 0
  dict for {name entry} $drivers {
    lassign $entry pin cap
    set net [$pin getNet]
    set inst [$pin getInst]
    if {[regexp {^sg13g2_(buf|inv)_[12]$} [[$inst getMaster] getName] -> kind]} {
      $inst swapMaster [[ord::get_db] findMaster sg13g2_${kind}_4]
      utl::info FLW 959 [format "%s drove %.0f fF on a path within %.2f ns, sized to sg13g2_%s_4" \
        $name [expr {$cap * 1e15}] $window $kind]
      continue
    }
    while {[$block findInst setup_buffer_$index] ne "NULL" || [$block findNet setup_net_$index] ne "NULL"} {
      incr index
    }
    set buffer [odb::dbInst_create $block $master setup_buffer_$index]
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block setup_net_$index]
    foreach load [$net getITerms] {
      if {$load ne $pin} {
        $load disconnect
        $load connect $branch
      }
    }
    foreach port [$net getBTerms] {
      $port disconnect
      $port connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    utl::info FLW 958 [format "%s drove %.0f fF on a path within %.2f ns, buffered by setup_buffer_%d" \
      $name [expr {$cap * 1e15}] $window $index]
  }
  return [dict size $drivers]
}

# The thinnest hold at the fast corner was on scan paths, a flop's Q straight into the
# SCD pin of its neighbour in the chain on a later branch of the tree (0.040 ns into
# u_recenter on route-16), where the repair stops at its margin. A delay cell ahead of
# each SCD pin below the scan margin moves only the shift path, which has over 14 ns of
# setup to spare.
#
# In shift, the tester's inputs count from the register nearest the mean clk arrival,
# while the pclk registers sit behind the test clock mux and their gates, 0.18 ns later
# at the fast corner on route-18. A write-data port reaches u_apb_regs/working_q through
# an input buffer and one gate, so those D pins held 0.016 to 0.05 ns there after the
# repair, which stops at the routed margin, and presetn's removal at u_apb_reset 0.038 ns.
# A D or RESET_B pin whose thinnest hold path starts at an input port gets a delay cell
# too, unless a register path into it has less than one func period plus 1 ns of shift
# setup to spare. The ports' own paths had 2.1 ns of func setup at the slow corner on
# route-18 (hit ports, 3.3 ns of 8.333) and the resets' over 1.5 ns, and a delay cell
# takes under 0.5 ns there. Returns the number of cells inserted.
proc pad_thin_hold {margin} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_dlygate4sd1_1]
  set pins [dict create]
  set port_ends {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
      -unique_paths_to_endpoint -slack_max $margin] {
    set pin [$path_end pin]
    set lib_pin [get_property $pin lib_pin_name]
    if {$lib_pin eq "SCD"} {
      dict set pins [get_full_name $pin] [sta::sta_to_db_pin $pin]
    } elseif {$lib_pin in {D RESET_B} && [[get_property $path_end startpoint] is_top_level_port]} {
      lappend port_ends $pin
    }
  }
  # a path search of its own for each pin, once the list above is no longer read; 8.333 ns
  # is the func period of clk
  set floor [expr {[get_property [get_clocks clk] period] - 8.333 + 1.0}]
  set from_ports 0
  foreach pin $port_ends {
    set paths [find_timing_paths -from [all_registers -clock_pins] -to $pin -path_delay max]
    if {[llength $paths] && [get_property [lindex $paths 0] slack] < $floor} continue
    dict set pins [get_full_name $pin] [sta::sta_to_db_pin $pin]
    incr from_ports
  }
  set index 0
  dict for {name pin} $pins {
    while {[$block findInst scan_hold_$index] ne "NULL" || [$block findNet scan_hold_net_$index] ne "NULL"} {
      incr index
    }
    set net [$pin getNet]
    set cell [odb::dbInst_create $block $master scan_hold_$index]
    lassign [[$pin getInst] getLocation] x y
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    set branch [odb::dbNet_create $block scan_hold_net_$index]
    $pin disconnect
    $pin connect $branch
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $branch
  }
  utl::info FLW 964 "[expr {[dict size $pins] - $from_ports}] scan inputs under [format %.2f $margin] ns of hold got a delay cell"
  utl::info FLW 965 "$from_ports register inputs and resets fed from a port under [format %.2f $margin] ns of hold got a delay cell"
  return [dict size $pins]
}

# Removing a buffer would join two routed nets, so repair only adds and resizes. The
# SRAM outputs and enables are held to their own Liberty limits here as well.
source $::env(BVTX_ROOT)/flow/routing_layers.tcl
source $::env(BVTX_ROOT)/flow/clock_skew_eco.tcl
snapshot
global_route -start_incremental
# The clock tree's skew is repaired in the functional round, which runs first, so that
# the repairs of both modes see the clock as it will stay.
if {$::env(BVTX_MODE) eq "func"} {
  size_clock_slew $::env(BVTX_ROUTED_CLOCK_SLEW)
  balance_clock_tree $::env(BVTX_ROUTED_SKEW_TARGET) 60
} else {
  balance_test_leg $::env(BVTX_ROUTED_SKEW_TARGET)
}
size_slew_drivers
repair_design -slew_margin 10 -cap_margin 10
if {$::env(BVTX_MODE) eq "func"} {
  buffer_setup_drivers $::env(BVTX_ROUTED_SETUP_WINDOW)
}
repair_timing -setup_margin $::env(BVTX_ROUTED_SETUP_MARGIN) \
  -hold_margin $::env(BVTX_ROUTED_HOLD_MARGIN) -skip_buffer_removal -repair_tns 100 \
  -match_cell_footprint -verbose
if {$::env(BVTX_MODE) eq "shift"} {
  pad_thin_hold $::env(BVTX_SCAN_HOLD_MARGIN)
}
detailed_placement
check_placement -verbose
reroute 1
write_db $database

# A buffer that the first round placed on the estimate of its new net's route can meet
# a longer extracted wire and the antenna diodes on it (clear_addr's buffers drove 360 fF
# against 300 in one run), so a second round repairs slew and capacitance again where
# the extracted wires break a limit.
read_extracted $database
report_worst_slack -max
report_worst_slack -min
set near [llength [sram_outputs_near_limit]]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + $near}]
utl::info FLW 942 "$electrical slew and capacitance violations after round 1, $near of them SRAM outputs near their limit"
if {$electrical} {
  snapshot
  global_route -start_incremental
  # After the buffers' edits, repair_design rebuilds every net's parasitics from the
  # global routes and stopped on one it could not follow (RSZ-0074), so it runs only for
  # violations that the buffers leave.
  set sized [size_slew_drivers]
  if {$sized + [buffer_sram_pins] < $electrical} {
    repair_design -slew_margin 10 -cap_margin 10
  }
  detailed_placement
  check_placement -verbose
  reroute 2
  write_db $database
}

# slack after the ECO, on the new routes
read_extracted $database
report_worst_slack -max
report_worst_slack -min

# A setup miss left on the new routes gets up to two more rounds, in the functional mode
# only: weak drivers of long nets first, then repair_timing on the new wires.
for {set round 3} {$round <= 4 && $::env(BVTX_MODE) eq "func" && [sta::worst_slack_cmd max] < 0} {incr round} {
  snapshot
  global_route -start_incremental
  buffer_setup_drivers $::env(BVTX_ROUTED_SETUP_MARGIN)
  repair_timing -setup_margin $::env(BVTX_ROUTED_SETUP_MARGIN) \
    -hold_margin $::env(BVTX_ROUTED_HOLD_MARGIN) -skip_buffer_removal -repair_tns 100 \
    -match_cell_footprint -verbose
  detailed_placement
  check_placement -verbose
  reroute $round
  write_db $database
  read_extracted $database
  report_worst_slack -max
  report_worst_slack -min
}
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
