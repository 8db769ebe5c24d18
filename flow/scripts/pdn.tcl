# Power grid

# Connect the supplies of cells and SRAMs
# The SRAMs' periphery (VDD!) and array (VDDARRAY!) both run from VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# Metal1 rails under the rows, horizontal Metal5 stripes and vertical TopMetal1
# stripes, which are the block's supply pins. TopMetal2 belongs to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
# Each Metal5 stripe lies between two rails, so the rails' stacked vias up to
# TopMetal1 pass it. The pitch is 14 rows and the stripes of the two nets are 7 rows apart.
add_pdn_stripe -grid core -layer Metal5 -width 2.0 -pitch 52.92 -spacing 24.46 -offset 1.89
# The TopMetal1 pitch of 30 um puts stripes of both nets into each 40 um gap
# between macros.
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 30.0 -spacing 12.8 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Reach the SRAMs
# The upright macros' Metal4 supply pins run east to west under the vertical
# TopMetal1 stripes, which reach them by stacked vias. Signals cross the
# macros on Metal5, where each stack leaves a pad: one cut a via keeps the pad
# 1.26 um tall instead of the pin's 2.81 um, which left too few straight
# Metal5 tracks over the macros in route-3 (runs/route-4.rst). The macros draw
# little current, and each pin still has a via at every stripe.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} \
  -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 TopMetal1} -max_rows 1 -max_columns 1
