# ============================================================================
# synth.mk
# Synthesis settings shared by both levels
# ============================================================================

KIT_DIR        = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LIB_SLOW  = $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIB_SLOW  = $(KIT_DIR)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
TECH_LEF       = $(KIT_DIR)/sg13g2_stdcell/lef/sg13g2_tech.lef
FLOW_TECH_LEF  = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
CELL_LEF       = $(KIT_DIR)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
SRAM_LEF       = $(KIT_DIR)/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef

# Scan flops are swapped in after the floorplan, and clock gates only come
# from the RTL wrappers.
DONT_USE_SYNTH = sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 \
                 sg13g2_sdf* sg13g2_dlygate* sg13g2_antennanp

RTL_SOURCES    = $(sort $(wildcard $(ROOT)/rtl/*.sv))
