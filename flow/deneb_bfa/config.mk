# ============================================================================
# config.mk
# Flow configuration of the Deneb-BFA block
# ============================================================================

export DESIGN_NAME     = deneb_bfa
export DESIGN_NICKNAME = deneb_bfa

include $(FLOW_ROOT)/common/settings.mk

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------

# The views of mode hr stand for every mode. Their arcs differ only in the
# clock period that they were written with.
PARTITION_DIR = $(BUILD_ROOT)/tone_chan/abstract
export ADDITIONAL_LEFS      += $(PARTITION_DIR)/tone_chan.lef
export ADDITIONAL_SLOW_LIBS += $(PARTITION_DIR)/tone_chan_hr_slow.lib
export ADDITIONAL_FAST_LIBS += $(PARTITION_DIR)/tone_chan_hr_fast.lib

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Die of 15417 sites by 392 rows. Five columns of 1455.84 um with 20 um
# channels, and a north band over them.
export DIE_AREA            = 0 0 7400.16 1481.76
export CORE_AREA           = 4.80 7.56 7395.36 1474.20
export COLUMN_ORIGIN       = 20.16 22.68
export COLUMN_PITCH        = 1475.84
export MACRO_PLACEMENT_TCL = $(FLOW_ROOT)/deneb_bfa/floorplan.tcl
export IO_CONSTRAINTS      = $(FLOW_ROOT)/deneb_bfa/pins.tcl
export PDN_TCL             = $(FLOW_ROOT)/deneb_bfa/pdn.tcl
export MACRO_HALO_PINS     = 6.0
export MACRO_HALO_SIDES    = 2.0
export MACRO_PLACE_HALO    = 2.0 2.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Bits 15:0 of the scan ports belong to the partitions.
export SCAN_ENABLE          = scan_en
export SCAN_PORTS           = scan_in[16]:scan_out[16] scan_in[17]:scan_out[17] \
                              scan_in[18]:scan_out[18] scan_in[19]:scan_out[19] \
                              scan_in[20]:scan_out[20] scan_in[21]:scan_out[21] \
                              scan_in[22]:scan_out[22] scan_in[23]:scan_out[23] \
                              scan_in[24]:scan_out[24] scan_in[25]:scan_out[25]
export SCAN_EXCLUDE         =
export SCAN_EXCLUDE_DOMAINS = clk_hr clk_lr clk_hr:fall clk_lr:fall
export SCAN_ASYNC_INPUTS    = core_rst_n sys_rst_n ring_rst_n

# ----------------------------------------------------------------------------
# Design checks
# ----------------------------------------------------------------------------

# In modes hr and lr scan_clk has no clock and reaches only the test mux,
# which test_mode holds on clk_core's functional source, so it needs no
# input delay there.
export CHECK_WAIVE = scan_clk

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY = 0.60

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MAX_ROUTING_LAYER = TopMetal1
