source $::env(PLATFORM_DIR)/setRC.tcl

# The platform leaves TopMetal1 out, and signals may use it. Values from the technology
# LEF: 0.021 ohm/sq over the 1.64 um minimum width, area and both edges.
set_layer_rc -layer TopMetal1 -resistance 1.28E-05 -capacitance 1.11E-04
