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
estimate_parasitics -placement

report_wns
report_tns
report_worst_slack -min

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
