# ============================================================================
# settings.mk
# Flow settings of the 1024x32 memory option
# ============================================================================

include $(FLOW_ROOT)/common/settings.mk

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

export SRAM_NAME            = RM_IHPSG13_2P_1024x32_c2_bm_bist
export ADDITIONAL_LEFS      = $(SRAM_LEF)
export ADDITIONAL_GDS       = $(SRAM_GDS)
export ADDITIONAL_SLOW_LIBS = $(SRAM_SLOW)
export ADDITIONAL_FAST_LIBS = $(SRAM_FAST)
export ADDITIONAL_TYP_LIBS  = $(SRAM_TYP)

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Read clock pins that move one tree level ahead after the repair
# (read_clock.tcl)
export SRAM_READ_CLOCK_PINS = B_CLK

# ----------------------------------------------------------------------------
# Parasitic estimates
# ----------------------------------------------------------------------------

# Estimates from global routes are priced on the kit's extraction rules,
# which end the routes at the pins, and placement estimates on the layer
# values of layer_rc.tcl. On layer values alone the global routes carried
# a lead from every pin to its gcell's centre, which put the partition of
# release 3.1 0.347 ns below its sign-off and the block 0.443 ns (run Q1).
export LAYER_PARASITICS_FILE = $(TOOL_GRT_RULES)
