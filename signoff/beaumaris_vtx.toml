include = "signoff/beaumaris_vtx.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/beaumaris_vtx/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/beaumaris_vtx/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/beaumaris_vtx/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/beaumaris_vtx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/beaumaris_vtx_shift.sdc"]
