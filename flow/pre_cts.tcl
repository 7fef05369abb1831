# The tree builder balances each branch by the timer's latencies. With test_mode held at 0
# the timer finds no path from clk through the test clock mux, and the builder then put
# 23 delay buffers (2.3 ns) ahead of its test input. The tree is built in the test view,
# where clk reaches every register; post_cts.tcl restores the functional constraints.
set_case_analysis 1 [get_ports test_mode]
unset_disable_timing -from A1 -to X [get_cells -hierarchical -filter "ref_name == sg13g2_mux2_1" *clock_mux*]

# The SRAMs stay out of the tree and join it after, ahead of their registers (post_cts.tcl).
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  [$inst findITerm A_CLK] disconnect
}
