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
