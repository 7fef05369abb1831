# antennas
# Diodes are placed with a ratio margin of 30%, so that detailed routes, which differ from
# the global ones, rarely need another repair and another detailed route.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
source $::env(BVTX_ROOT)/flow/supply_connect.tcl
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
