# Power grid: core ring, straps over the L, rails and SRAM grids

# Supplies
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core ring and straps. The ring runs round the core box, so its northeast
# sides lie between the notch and the pads and feed the pads there, while the
# notch obstructions stop every strap at the notch edge. TopMetal2 shapes
# over 5 um wide keep 5 um apart (the kit's TM2.bR).
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 5.0 -core_offsets 5.0 \
  -connect_to_pads -connect_to_pad_layers {TopMetal2}
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -pitch 7.56 -offset 0 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 60.48 -offset 15.12 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 4.8 -pitch 60.48 -offset 15.12 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Banks stand upright (R0 or MX), so their Metal4 supply pins run north and
# Metal5 stripes cross them. One VDD stripe in three 40 um periods falls on
# the 39 um periphery VDD! band at the pin edge in either orientation.
define_pdn_grid -name bank_grid -macro -cells RM_IHPSG13_1P_2048x64_c2_bm_bist -orient {R0 MX} \
  -grid_over_boundary
add_pdn_stripe -grid bank_grid -layer Metal5 -width 2.0 -spacing 2.0 -pitch 40.0 -offset 10.0
add_pdn_connect -grid bank_grid -layers {Metal4 Metal5}
add_pdn_connect -grid bank_grid -layers {Metal5 TopMetal1}

# Sine table and line buffer lie on their side (R90), so their pins run east
# and Metal5 would run alongside them: TopMetal1 stripes cross them instead,
# with stacked vias down to Metal4.
define_pdn_grid -name side_grid -macro -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} \
  -orient {R90} -grid_over_boundary
add_pdn_stripe -grid side_grid -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid side_grid -layers {Metal4 TopMetal1}
add_pdn_connect -grid side_grid -layers {TopMetal1 TopMetal2}

pdngen
