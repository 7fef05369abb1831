# u_apb_core_reset's second stage derated 200 times late, so its clear reaches the
# synchronizer far more than one clk period after presetn
set_timing_derate -late -cell_delay 200.0 [get_cells -hierarchical u_apb_core_reset*second_stage*]
