# port budgets against the built tree
set ::clock_tree_built 1
source $::env(BVTX_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
source $::env(BVTX_ROOT)/flow/supply_connect.tcl
