# ============================================================================
# pdn.tcl
# Power grid of the partition, 1024x32 option
# ============================================================================

# ----------------------------------------------------------------------------
# Supply connections
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard-cell grid
# ----------------------------------------------------------------------------

# The TopMetal1 straps are the partition's supply pins. Metal5 is left to
# the SRAM grid because straps there block the via stacks from the Metal1
# rails to TopMetal1.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -pitch 75.60 -offset 13.60
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# Metal5 straps cross the SRAM supply pins, which run upright on Metal4.
# Their pitch puts straps over both the periphery supply (VDD!, lowest
# 47 um of the macro) and the array supply (VDDARRAY!).
define_pdn_grid -name sram -macro -cells RM_IHPSG13_2P_1024x32_c2_bm_bist \
  -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid sram -layer Metal5 -width 2.00 -pitch 20.00 -offset 6.00 -spacing 8.00
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
