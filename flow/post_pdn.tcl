source $::env(BVTX_ROOT)/flow/supply_pins.tcl

# the spare script's procs share its variables, so it runs at the global level and not
# inside the hook's proc
uplevel #0 [list source $::env(BVTX_ROOT)/flow/spare_cells.tcl]
