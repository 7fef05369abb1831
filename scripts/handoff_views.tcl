# hand-off views of the routed block: BVTX_ODB in, BVTX_VIEWS out, one corner a session
set odb $::env(BVTX_ODB)
set views $::env(BVTX_VIEWS)
set corner $::env(BVTX_CORNER)
set root $::env(BVTX_ROOT)

set cells $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set sram RM_IHPSG13_1P_512x32_c2_bm_bist
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

read_db $odb
read_liberty $cells/sg13g2_stdcell_$cell_corner.lib
read_liberty $srams/${sram}_$sram_corner.lib
read_sdc $root/constraints/beaumaris_vtx_func.sdc

# Each view is written with ideal drivers on the ports, because a driving cell would be
# counted into every arc of the model and again by the integrator's own constraints.
set_drive 0 [all_inputs]

# The platform has one set of extraction rules, so every corner's model is timed on the
# same parasitics, written once.
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
if {$corner eq "typ"} {
  write_spef $views/beaumaris_vtx.spef
}

write_timing_model -library_name beaumaris_vtx_$corner $views/beaumaris_vtx_$corner.lib

# the corner-free views once, from the typical session
if {$corner eq "typ"} {
  write_abstract_lef $views/beaumaris_vtx.lef
  write_verilog $views/beaumaris_vtx.v
}
