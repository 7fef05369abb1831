include = "signoff/beaumaris_vtx6_eco.limits.toml"
design = "designs/beaumaris_vtx6_eco.json"
patience = 3

[vars]
results = "build/vtx6_eco/flow/results/ihp-sg13g2/beaumaris_vtx/base"
odb = "6_final.odb"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/$odb"
gds = "$results/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# The kit's rule TM2.bR (TopMetal2 spacing beside a wide line) as an own deck. The kit's
# deck compares each TopMetal2 line with the wide lines in KLayout's shielded mode, in
# which a wide line's own edges hide its neighbours, so it finds no pair of wide lines.
[decks]
own = ["signoff/decks/topmetal2_wide_space.drc"]

# six-layer workload: seven event periods from the first close (edge 2240) to the last (12040)
[power]
from_ns = 18672
to_ns = 100346

# the block's clock tree goal: clk skew over every register at the slow corner by the
# clock check; power and the clock tree's power are reported, with no goal at six layers
[[goal]]
figure = "clock_skew_ns"
max = 0.40

[[mode]]
name = "func"
sdc = ["constraints/beaumaris_vtx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/beaumaris_vtx_shift.sdc"]

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.first_stage", "u_core_reset.second_stage"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through its synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.first_stage", "u_apb_reset.second_stage", "u_apb_core_reset.first_stage", "u_apb_core_reset.second_stage"]
modes = ["func"]
reason = "the APB reset is released through a synchronizer on pclk, and a second one on clk clears the core's end of the settings handshake, and its clear is bounded to reach the core within one clk period of the applied copy's clear"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers, and both resets are held static through shift and capture"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.transfer_request", "u_apb_regs.status_request", "u_config_cdc.transfer_ack", "u_config_cdc.status_ack", "u_config_cdc.core_running", "u_config_cdc.core_ready"]
reason = "request and acknowledge levels of the settings and status handshakes, and the core's reset and ready states seen from pclk"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.applied_settings"]
to = ["u_config_cdc.incoming_settings"]
reason = "the applied copy is held while the request is up and is loaded into the incoming copy only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.status_select"]
to = ["u_config_cdc.status_data"]
reason = "the select is held while the status request is up and is used only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config_cdc.status_data"]
to = ["u_apb_regs.apb_rdata"]
reason = "the status word changes only at a capture and has no reset, so it is held from the capture until the request falls, through an assertion of the core reset as well, and it is read only after the synchronized acknowledge"

# structure
# Spare cells (spare_*, their ties spare_*_tie*) are left for metal-only changes: inputs on
# ties of their own cluster, outputs open. The structure check reports no finding on them,
# so they have no [[allow]] entry, which would fail as matching nothing.
[[allow]]
what = "constant_output"
names = ["apb_rdata[27]", "apb_rdata[28]", "apb_rdata[29]", "apb_rdata[30]", "apb_rdata[31]"]
reason = "no register is wider than 27 bits, so the top read data bits are always 0"

[[allow]]
what = "unread_input"
names = ["apb_wdata[27]", "apb_wdata[28]", "apb_wdata[29]", "apb_wdata[30]", "apb_wdata[31]"]
reason = "no register is wider than 27 bits, so the top write data bits are ignored"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold the scan data for half a shift cycle where a chain passes between the clk tree and the tree behind the test clock mux"
