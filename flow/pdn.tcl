# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The ring sits in the core margin and carries the block pins on its north side. The
# TopMetal1 straps take the current south to the far row, a tenth of the layer for each
# rail, and leave signal tracks between them.
# The two rails' TopMetal2 rings, 10 um wide and parallel along the whole die, stand
# 5.0 um apart, as the kit's rule TM2.bR asks beside a line wider than 5.0 um over a run
# of more than 50 um. TopMetal1 has no such rule, and its rings stand 2.0 um apart.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings {2.0 5.0} \
  -core_offsets 2.0
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 10.0 -spacing 40.0 -pitch 100.0 -offset 25.0 \
  -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 12.0 -spacing 28.0 -pitch 80.0 -offset 20.0 \
  -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# sram grid
# Metal5 stripes cross the SRAMs' upright Metal4 supply pins and reach the TopMetal1 straps
# above them. They stop at the macro's edge, because beyond it the core grid's own via
# stacks to TopMetal1 land on the same straps, and the two arrays of TopVia1 cuts overlapped.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_512x32_c2_bm_bist -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 8.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
