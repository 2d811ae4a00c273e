# ============================================================================
# memory.mk
# Sources and memory views of the 1024x32 option
# ============================================================================

# Sources: the shared RTL, with the accumulator, the loop state and the
# SRAM wrapper taken from rtl/sram1024
OPTION_RTL_DIR  = $(ROOT)/rtl/sram1024
OPTION_REPLACES = tc_accum.sv fll_state.sv bfa_sram_2p512x32.sv
RTL_SOURCES    := $(sort $(filter-out $(addprefix $(ROOT)/rtl/,$(OPTION_REPLACES)),$(wildcard $(ROOT)/rtl/*.sv)) \
                    $(wildcard $(OPTION_RTL_DIR)/*.sv))
XCHECK_RTL      = $(RTL_SOURCES)

# Memory views
SRAM_MACRO      = RM_IHPSG13_2P_1024x32_c2_bm_bist
SRAM_LIB_SLOW   = $(KIT_DIR)/sg13g2_sram/lib/$(SRAM_MACRO)_slow_1p08V_125C.lib
SRAM_LEF        = $(KIT_DIR)/sg13g2_sram/lef/$(SRAM_MACRO).lef
SIM_KIT_MODELS := $(subst RM_IHPSG13_2P_512x32_c2_bm_bist,$(SRAM_MACRO),$(SIM_KIT_MODELS))
