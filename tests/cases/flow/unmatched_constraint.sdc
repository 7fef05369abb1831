source $::env(BVTX_ROOT)/constraints/beaumaris_vtx_func.sdc

# a port that the design does not have
set_input_delay -clock clk -max 3.3 [get_ports hit_energy*]
