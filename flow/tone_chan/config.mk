# ============================================================================
# config.mk
# Flow configuration of the tone-channel partition
# ============================================================================

export DESIGN_NAME     = tone_chan
export DESIGN_NICKNAME = tone_chan

include $(FLOW_ROOT)/common/settings.mk

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------



# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Core of 2980 sites: two SRAMs and a 59 um pin window wide, which keeps
# the die within its area goal of 1,535,400 um2. The height puts placement
# at 53%: the SRAMs (602,601 um2), the synthesized cells (182,155 um2) and
# the scan flops' extra area (21,853 um2) make 806,609 um2, which over 0.53
# and the 1430.40 um width is 1064.0 um, or 281 rows
# (scripts/size_partition.py prints the same from a new synthesis).
export DIE_AREA            = 0 0 1435.20 1069.74
export CORE_AREA           = 2.40 3.78 1432.80 1065.96
export MACRO_PLACEMENT_TCL = $(FLOW_ROOT)/tone_chan/floorplan.tcl
export IO_CONSTRAINTS      = $(FLOW_ROOT)/tone_chan/pins.tcl
export PDN_TCL             = $(FLOW_ROOT)/tone_chan/pdn.tcl
export MACRO_HALO_PINS     = 6.0
export MACRO_HALO_SIDES    = 2.0
export MACRO_PLACE_HALO    = 2.0 2.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

export SCAN_ENABLE  = scan_en
export SCAN_PORTS   = scan_in[0]:scan_out[0] scan_in[1]:scan_out[1] \
                      scan_in[2]:scan_out[2] scan_in[3]:scan_out[3]
export SCAN_EXCLUDE =

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY = 0.60

# A spare flop with its clock pin tied is an unclocked register to
# check_setup, so the spares hang on the gated clock like every register.
export SPARE_CLOCK_PIN = u_clock_ctl/u_cg/u_cell/GCLK

# Ties at the SRAMs' pins are shared after the placement repair, as the
# top's: release 3.0 kept one a pin, 1,024 of the partition's 1,222 ties.
export POST_RESIZE_TCL = $(FLOW_ROOT)/common/share_ties.tcl

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MAX_ROUTING_LAYER = Metal5

# One Metal2 edge beside the SRAM pins was one track over its adjusted
# capacity after the repairs on the global routes, with free tracks left
# (GRT-9010). The adjustment leaves that track to the global router.
export GRT_ADJUST_METAL2 = 0.45

# ----------------------------------------------------------------------------
# ECO after routing
# ----------------------------------------------------------------------------

# Flat timing of the block reads the partition's SRAM paths up to 0.016 ns
# worse than the partition alone (run R4), on top of the stage's 0.02 ns.
export ECO_HOLD_MARGIN = 0.04

export PORT_DIODES       = 1
export PORT_BUFFER_CELL  = sg13g2_buf_2
export PORT_BUFFER_SKIP  = clk_core
