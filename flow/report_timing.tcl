# timing of a stage's database in one mode, with the mode's own constraints
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set database 3_place.odb
if {[info exists ::env(BVTX_DB)]} {
  set database $::env(BVTX_DB)
}
read_db $::env(RESULTS_DIR)/$database
source $::env(LAYER_PARASITICS_FILE)

# routed databases on each corner's extracted parasitics, as sign-off extracts them;
# estimates before
set stem [file rootname $database]
set routed [expr {[string index $database 0] >= 5}]
if {$routed} {
  set spef_stem $::env(RESULTS_DIR)/${stem}_$::env(BVTX_MODE)
  exec env BVTX_DB_PATH=$::env(RESULTS_DIR)/$database BVTX_SPEF_STEM=$spef_stem \
    [info nameofexecutable] -no_init -no_splash -threads $::env(NUM_CORES) -exit \
    $::env(BVTX_ROOT)/flow/extract.tcl >@ stdout 2>@ stderr
  foreach corner [get_scenes] {
    read_spef -corner $corner ${spef_stem}_$corner.spef
  }
} elseif {[string index $database 0] >= 4 && [grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# Port budgets count from the tree once it is built, from the register nearest the mean
# clock arrival, which the SDC picks when it is read: so the parasitics come first.
if {[string index $database 0] >= 4} {
  set ::clock_tree_built 1
}
read_sdc $::env(BVTX_ROOT)/constraints/beaumaris_vtx_$::env(BVTX_MODE).sdc

report_wns
report_tns
report_worst_slack -min

# setup and hold by corner
foreach corner {slow fast} {
  foreach {check delay} {setup max hold min} {
    puts [format "%-5s %-4s %-5s worst %8.3f  tns %9.3f" $::env(BVTX_MODE) $corner $check \
      [sta::worst_slack -corner $corner -$delay] [sta::total_negative_slack -corner $corner -$delay]]
  }
}

# SRAM inputs hold, by corner and pin group
set sram_inputs {}
foreach cell [get_cells -filter "ref_name == RM_IHPSG13_1P_512x32_c2_bm_bist" *] {
  foreach pin [get_pins [get_full_name $cell]/*] {
    if {[get_property $pin direction] eq "input" && [get_property $pin lib_pin_name] ne "A_CLK"} {
      lappend sram_inputs $pin
    }
  }
}
set lines [list "worst hold slack at SRAM inputs, ns: $database, $::env(BVTX_MODE) mode"]
foreach corner {slow fast} {
  set worst {}
  set failing 0
  foreach path [find_timing_paths -to $sram_inputs -path_delay min -corner $corner \
      -group_path_count 10000 -endpoint_path_count 1 -slack_max 0.5] {
    set slack [get_property $path slack]
    set pin [get_property [get_property $path endpoint] lib_pin_name]
    regsub {\[.*} $pin {} group
    if {![dict exists $worst $group] || $slack < [dict get $worst $group]} {
      dict set worst $group $slack
    }
    if {$slack < 0} {
      incr failing
    }
  }
  set text [lmap {group slack} $worst {format "%s %.3f" $group $slack}]
  if {![llength $text]} {
    set text [list "every pin above 0.5"]
  }
  lappend lines "$corner: $failing pins failing; [join $text {, }]"
}
set report [open $::env(REPORTS_DIR)/sram_hold_${stem}_$::env(BVTX_MODE).rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

# worst setup paths at the slow corner, one an endpoint
set paths [find_timing_paths -path_delay max -corner slow -group_path_count 10 \
  -endpoint_path_count 1 -sort_by_slack]
puts [format "%8s  %-60s %s" slack startpoint endpoint]
foreach path [lrange $paths 0 9] {
  puts [format "%8.3f  %-60s %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

report_checks -path_delay max -corner slow -group_path_count 3 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3

# units against their boxes: extent, wire length and worst slack
source $::env(BVTX_ROOT)/flow/unit_boxes.tcl
set endpoint_slacks {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 2.0 -sort_by_slack] {
  lappend endpoint_slacks [get_full_name [get_property $path endpoint]] [get_property $path slack]
}
set lines [list "units: $database, $::env(BVTX_MODE) mode, slow corner, wire length as half perimeters"]
dict for {name entry} [unit_boxes] {
  lassign $entry box patterns
  set insts [unit_members $patterns]
  set left inf
  set bottom inf
  set right -inf
  set top -inf
  set nets [dict create]
  foreach inst $insts {
    set cell [$inst getBBox]
    set left [expr {min($left, [$cell xMin])}]
    set bottom [expr {min($bottom, [$cell yMin])}]
    set right [expr {max($right, [$cell xMax])}]
    set top [expr {max($top, [$cell yMax])}]
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set nets [$net getName] $net
      }
    }
  }
  set length 0
  set longest 0
  dict for {net_name net} $nets {
    set extent [$net getTermBBox]
    set net_length [expr {[$extent dx] + [$extent dy]}]
    set length [expr {$length + $net_length}]
    set longest [expr {max($longest, $net_length)}]
  }
  set worst none
  foreach inst $insts {
    set unit_of([string map {\\ ""} [$inst getName]]) $name
  }
  foreach {endpoint slack} $endpoint_slacks {
    regsub {/[^/]+$} $endpoint {} cell
    if {[info exists unit_of($cell)] && $unit_of($cell) eq $name} {
      set worst [format %.3f $slack]
      break
    }
  }
  lappend lines [format "%-10s %6d cells  extent %.1f %.1f %.1f %.1f um  half perimeters %.0f um  longest %.0f um  worst setup %s ns (none: above 2 ns)" \
    $name [llength $insts] [ord::dbu_to_microns $left] [ord::dbu_to_microns $bottom] \
    [ord::dbu_to_microns $right] [ord::dbu_to_microns $top] [ord::dbu_to_microns $length] \
    [ord::dbu_to_microns $longest] $worst]
}
set report [open $::env(REPORTS_DIR)/units_${stem}_$::env(BVTX_MODE).rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

# SRAM pins: worst output load and input slew at the slow corner, against the SRAM's
# Liberty limits of 64 fF and 0.595 ns
set lines [list [format "%-36s %16s %16s" "sram pins: $database" "output load fF" "input slew ns"]]
foreach cell [get_cells -filter "ref_name == RM_IHPSG13_1P_512x32_c2_bm_bist" *] {
  set load 0
  set slew 0
  foreach pin [get_pins [get_full_name $cell]/*] {
    if {[get_property $pin lib_pin_name] eq "A_CLK" || [get_nets -quiet -of_objects $pin] eq ""} continue
    if {[get_property $pin direction] eq "output"} {
      sta::redirect_string_begin
      report_net -corner slow -digits 5 [get_full_name [get_nets -of_objects $pin]]
      set text [sta::redirect_string_end]
      if {![regexp {Total capacitance: [\d.]+-([\d.]+)} $text -> total]} {
        utl::error FLW 971 "no capacitance for [get_full_name $pin]"
      }
      set load [expr {max($load, 1000 * $total)}]
    } else {
      set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
  }
  lappend lines [format "%-36s %16.1f %16.3f" [string map {\\ ""} [get_full_name $cell]] $load $slew]
}
set report [open $::env(REPORTS_DIR)/sram_pins_${stem}_$::env(BVTX_MODE).rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
