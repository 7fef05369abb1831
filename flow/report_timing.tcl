# timing of a stage's database in one mode, with the mode's own constraints
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set database 3_place.odb
if {[info exists ::env(BVTX_DB)]} {
  set database $::env(BVTX_DB)
}
read_db $::env(RESULTS_DIR)/$database
source $::env(LAYER_PARASITICS_FILE)

# port budgets count from the tree once it is built
if {[string index $database 0] >= 4} {
  set ::clock_tree_built 1
}
read_sdc $::env(BVTX_ROOT)/constraints/beaumaris_vtx_$::env(BVTX_MODE).sdc

# extracted parasitics of the final database, estimates before
set stem [file rootname $database]
set spef $::env(RESULTS_DIR)/$stem.spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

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
