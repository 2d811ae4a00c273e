# ============================================================================
# config.mk
# Flow configuration of the partition, 1024x32 option
# ============================================================================

export DESIGN_NAME     = tone_chan
export DESIGN_NICKNAME = tone_chan

include $(FLOW_ROOT)/sram1024/settings.mk

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------



# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Core of 2822 sites, with both SRAMs stacked at the west edge and the
# logic east of them. The height puts placement at 53%: the SRAMs
# (528,335 um2), the synthesized cells (178,212 um2) and the scan flops'
# extra area (20,909 um2) make 727,456 um2, which over 0.53 and the
# 1354.56 um width is 1013.0 um, or 268 rows (scripts/size_partition.py).
# The width sets the block's strip at an aspect of 4.99 (specification,
# section on the 1024x32 option).
export DIE_AREA            = 0 0 1359.36 1020.60
export CORE_AREA           = 2.40 3.78 1356.96 1016.82
export MACRO_PLACEMENT_TCL = $(FLOW_ROOT)/sram1024/tone_chan/floorplan.tcl
export IO_CONSTRAINTS      = $(FLOW_ROOT)/sram1024/tone_chan/pins.tcl
export PDN_TCL             = $(FLOW_ROOT)/sram1024/tone_chan/pdn.tcl
export PIN_WINDOW_MARGIN   = 20.0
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
# Clock tree
# ----------------------------------------------------------------------------

export POST_CTS_TCL = $(FLOW_ROOT)/sram1024/tone_chan/post_cts.tcl

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MAX_ROUTING_LAYER = Metal5

# One Metal2 edge beside the SRAM pins was one track over its adjusted
# capacity after the repairs on the global routes, with free tracks left
# (GRT-9010). The adjustment leaves that track to the global router.
export GRT_ADJUST_METAL2 = 0.45

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# The widest fill cells first, as at the top: every fill cell draws an
# Activ stub on its substrate tie, and two rule groups of the kit's extra
# deck run in time that grows with the square of a row's stubs (record of
# G1).
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# ----------------------------------------------------------------------------
# ECO after routing
# ----------------------------------------------------------------------------

# Flat timing of the block reads the partition's SRAM paths up to 0.016 ns
# worse than the partition alone (run R4), on top of the stage's 0.02 ns.
export ECO_HOLD_MARGIN = 0.04

export PORT_DIODES       = 1
export PORT_BUFFER_CELL  = sg13g2_buf_2
export PORT_BUFFER_SKIP  = clk_core
