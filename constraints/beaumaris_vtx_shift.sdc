current_design beaumaris_vtx

# clock
create_clock -name clk -period 33.333 [get_ports clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test mode selects clk for the pclk domain and opens every clock gate. scan_en is left
# free, so both shift and capture are timed at this period, including hold between the
# clk tree and the tree behind the test clock mux.
set_case_analysis 1 [get_ports test_mode]

# port electrical environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.010 [all_inputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set tester [at_mean_arrival clk]

# every port, pclk and the resets included
set_input_delay {*}$tester -max 10.0 [all_inputs -no_clocks]
set_input_delay {*}$tester -min 0.0 [all_inputs -no_clocks]
set_output_delay {*}$tester -max 10.0 [all_outputs]
set_output_delay {*}$tester -min 0.0 [all_outputs]
