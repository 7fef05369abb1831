current_design beaumaris_vtx

# clocks
create_clock -name clk -period 8.333 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# functional mode: the pclk domain runs on pclk and scan is off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The case analysis selects pclk at the test clock mux, but check_setup still counts clk
# on every pclk register, so the mux's test input is cut in this mode.
set_disable_timing -from A1 -to X [get_cells -hierarchical -filter "ref_name == sg13g2_mux2_1" *clock_mux*]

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
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# hit streams
set_input_delay {*}$core_outside -max 3.3 [get_ports hit_*]
set_input_delay {*}$core_outside -min 0.0 [get_ports hit_*]

# seed stream
set_input_delay {*}$core_outside -max 3.75 [get_ports seed_*]
set_input_delay {*}$core_outside -min 0.0 [get_ports seed_*]

# decision stream
set_output_delay {*}$core_outside -max 4.2 [get_ports dec_*]
set_output_delay {*}$core_outside -min 0.0 [get_ports dec_*]

# scan ports and test mode, static in this mode
set_input_delay {*}$core_outside -max 3.3 [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in* scan_en test_mode}]
set_output_delay {*}$core_outside -max 4.2 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out*]

# apb bus
set_input_delay {*}$apb_outside -max 8.0 [get_ports {apb_sel apb_enable apb_write apb_addr* apb_wdata*}]
set_input_delay {*}$apb_outside -min 0.0 [get_ports {apb_sel apb_enable apb_write apb_addr* apb_wdata*}]
set_output_delay {*}$apb_outside -max 8.0 [get_ports {apb_rdata* apb_ready apb_slverr}]
set_output_delay {*}$apb_outside -min 0.0 [get_ports {apb_rdata* apb_ready apb_slverr}]

# resets
set_input_delay {*}$core_outside 0.0 [get_ports rst_n]
set_input_delay {*}$apb_outside 0.0 [get_ports presetn]

# Both resets are asserted asynchronously and released through reset synchronizers, so
# each is bounded to one period of its own clock. Removal keeps its check against the
# port delay.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 8.333
set_max_delay -ignore_clock_latency -from [get_ports presetn] 20.0

# The applied copy is cleared through u_apb_reset while the core may be loading it. The
# copy is discarded only if the clear through u_apb_core_reset reaches the core's
# synchronizer by the next clk edge, so that leg is bounded well inside one clk period.
# scripts/reset_legs.py checks the difference between the two legs.
set_max_delay -ignore_clock_latency -from [get_ports presetn] -to [get_pins u_apb_core_reset/*/RESET_B] 4.0

# The configuration and status transfers between clk and pclk go through synchronizers.
# Their data is bounded to one core period in either direction and has no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] 8.333
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] 8.333
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
