# ============================================================================
# pdn.tcl
# Power grid of the block, 1024x32 option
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
# Block grid
# ----------------------------------------------------------------------------

# TopMetal2 carries the chip's power and holds the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -pitch 75.60 -offset 13.60
add_pdn_stripe -grid core -layer TopMetal2 -width 4.00 -pitch 60.00 -offset 20.00
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# The partitions' TopMetal1 supply pins are joined from the TopMetal2
# straps that cross them.
define_pdn_grid -name partitions -macro -cells tone_chan -voltage_domains CORE -halo 2.0
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

define_pdn_grid -name sram -macro -cells RM_IHPSG13_2P_1024x32_c2_bm_bist \
  -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid sram -layer Metal5 -width 2.00 -pitch 20.00 -offset 6.00 -spacing 8.00
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
