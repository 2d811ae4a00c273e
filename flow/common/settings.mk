# ============================================================================
# settings.mk
# Flow settings shared by both levels
# ============================================================================

export PLATFORM        = ihp-sg13g2
export NUM_CORES       = 6
export OR_SEED         = 1

SRAM_NAME   = RM_IHPSG13_2P_512x32_c2_bm_bist
SRAM_DIR    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_LEF    = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
SRAM_GDS    = $(SRAM_DIR)/gds/$(SRAM_NAME).gds
SRAM_SLOW   = $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
SRAM_FAST   = $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib
SRAM_TYP    = $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

# Placement is judged at the slow corner alone. The fast corner joins when
# the clock tree and hold repair are run.
export CORNERS                = slow
export ADDITIONAL_LEFS       += $(SRAM_LEF)
export ADDITIONAL_GDS        += $(SRAM_GDS)
export ADDITIONAL_SLOW_LIBS  += $(SRAM_SLOW)
export ADDITIONAL_FAST_LIBS  += $(SRAM_FAST)
export ADDITIONAL_TYP_LIBS   += $(SRAM_TYP)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export PLACE_SITE         = CoreSite
export REMOVE_ABC_BUFFERS = 0
export POST_FLOORPLAN_TCL = $(FLOW_ROOT)/common/scan_swap.tcl
export IO_PLACER_H        = Metal3
export IO_PLACER_V        = Metal2 Metal4
export SCAN_MAX_LENGTH    = 700

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN  = 1
export POST_GLOBAL_PLACE_TCL  = $(FLOW_ROOT)/common/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER = Metal2
