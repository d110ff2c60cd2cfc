# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails, Metal5 across and TopMetal1 upright over the whole core, macros
# included. TopMetal2 belongs to the chip, which straps across the TopMetal1 pins.
# The rails run parallel to Metal5, so they join the TopMetal1 stripes directly.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 2.0 -pitch 30.24 -spacing 13.12 -offset 6.0
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -spacing 33.8 -offset 16.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM GRID
# The SRAM supply pins run upright on Metal4. Metal5 stripes of their own, at a
# pitch that crosses the shortest VDDARRAY! pin (19 um on the field store), join
# them to the TopMetal1 stripes above.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} \
  -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 15.12 -spacing 5.56 -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
