# supply connections, the SRAM array supply included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
#
# Straps stay under 5 um wide, clear of the wide-metal spacing rules.
# TopMetal1 carries the block supply pins, and TopMetal2 is left to the chip.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins

# Each Metal5 strap sits midway between two rails. Over a rail it would block
# that rail's via stack to TopMetal1.
add_pdn_stripe -grid core_grid -layer Metal5 -width 2.0 -pitch 75.6 -offset 20.79 -extend_to_boundary

add_pdn_stripe -grid core_grid -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}

# SRAM grids
#
# The SRAM supply pins (VDD!, VDDARRAY!, VSS!) run upright on Metal4, and the
# core grid does not reach them. Metal5 stripes across each SRAM pick them up
# and meet the TopMetal1 straps above.
define_pdn_grid -name sram_grid -macro -voltage_domains CORE -halo {1.0 1.0} \
  -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist}
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -pitch 25.2 -offset 6.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
