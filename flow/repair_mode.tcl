# Timing repair of a saved stage in one mode, in a session of its own: the signoff SDC
# helper refuses to read a second mode's port delays over the first's.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set database $::env(RESULTS_DIR)/$::env(BVTX_DB)
read_db $database
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
read_sdc $::env(BVTX_ROOT)/constraints/beaumaris_vtx_$::env(BVTX_MODE).sdc
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# after global routing, the changed nets are routed again
set routed [grt::have_routes]
if {$routed} {
  source $::env(BVTX_ROOT)/flow/routing_layers.tcl
  global_route -start_incremental
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set mode [string toupper $::env(BVTX_MODE)]
report_worst_slack -max
report_worst_slack -min
repair_timing -setup_margin $::env(BVTX_${mode}_SETUP_MARGIN) \
  -hold_margin $::env(BVTX_${mode}_HOLD_MARGIN) -repair_tns 100 -match_cell_footprint -verbose
detailed_placement
if {$routed} {
  global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_$::env(BVTX_MODE)_repair.rpt
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
report_worst_slack -max
report_worst_slack -min
check_placement -verbose
source $::env(BVTX_ROOT)/flow/supply_connect.tcl
write_db $database
