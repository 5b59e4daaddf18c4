# supply nets
add_global_connection -net VDD -pin_pattern {^(VDD|vdd|VDD!|VDDARRAY!)$} -power
add_global_connection -net VSS -pin_pattern {^(VSS|vss|VSS!)$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The ring takes the core supply pads' current on both top metals, and the straps carry it across
# to the cell rails. Its two lines stand 2 um apart here; on the routed database the stage of
# flow/ring_space.tcl moves the outer TopMetal2 line of the south and north sides 3 um out.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 8.0 -spacings 2.0 -core_offsets 3.0 \
  -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM grids
# Their supply pins stand upright on Metal4, VDD! in the lower band of the macro and VDDARRAY! in the
# upper one. Metal5 straps dense enough to cross each band at least once join them, and TopMetal1
# straps join those to the core grid. The grids keep to 2 um round each macro, inside the 10 um of cut
# rows, so that the rails beside a macro still meet the core straps.
define_pdn_grid -macro -name ring_sram -cells {RM_IHPSG13_1P_512x32_c2_bm_bist} -voltage_domains CORE \
  -halo 2.0
add_pdn_stripe -grid ring_sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 4.0
add_pdn_stripe -grid ring_sram -layer TopMetal1 -width 2.2 -pitch 37.8 -offset 10.0
add_pdn_connect -grid ring_sram -layers {Metal4 Metal5}
add_pdn_connect -grid ring_sram -layers {Metal5 TopMetal1}
add_pdn_connect -grid ring_sram -layers {TopMetal1 TopMetal2}

define_pdn_grid -macro -name derand_sram -cells {RM_IHPSG13_1P_64x64_c2_bm_bist} -voltage_domains CORE \
  -halo 2.0
add_pdn_stripe -grid derand_sram -layer Metal5 -width 1.6 -pitch 12.0 -offset 2.0
add_pdn_stripe -grid derand_sram -layer TopMetal1 -width 2.2 -pitch 37.8 -offset 10.0
add_pdn_connect -grid derand_sram -layers {Metal4 Metal5}
add_pdn_connect -grid derand_sram -layers {Metal5 TopMetal1}
add_pdn_connect -grid derand_sram -layers {TopMetal1 TopMetal2}
