# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# the block's supply pins are its TopMetal1 stripes, and TopMetal2 is left to the chip's own grid.
# Metal5 carries no core stripes: parallel to the rails, they block the rails' via stacks to TopMetal1
# over 19 um bands (PDN-0179), so Metal5 stripes are drawn over the SRAMs only
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
# horizontal Metal5 stripes cross the macros' upright Metal4 supply pins. A VDD stripe every 40 um,
# starting 9 um into the macro, crosses both VDD! (the 39 um next to the pin edge) and VDDARRAY! (the
# rest) in either orientation
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} \
    -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 40.0 -spacing 18.0 -offset 9.0 -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
