# ============================================================================
# sim.mk
# Four-state simulation with the simulator
# ============================================================================

SIM_EXE     = poppy
SIM_VERSION := $(shell $(SIM_EXE) --version 2>/dev/null | head -1)
KIT_REF     = $(PDK_ROOT)/ihp-sg13g2/libs.ref

# Kit models for the cells and SRAMs that the RTL instantiates
SIM_KIT_MODELS = $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                 $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                 $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                 $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v

XCHECK_DIR = $(BUILD_ROOT)/xcheck
XCHECK_RUN = $(SIM_EXE) sim -f $(XCHECK_DIR)/files.f --top deneb_bfa_xcheck_tb \
             --seed 1 +notimingchecks

.PHONY: xcheck xcheck-fails

$(XCHECK_DIR)/files.f: FORCE
	@mkdir -p $(XCHECK_DIR)
	@printf '%s\n' $(abspath $(wildcard $(ROOT)/rtl/*.sv)) $(SIM_KIT_MODELS) \
	  $(ROOT)/tb/deneb_bfa_xcheck_tb.sv > $@

# Passes only with the simulator's exit code 0 and the bench's pass line.
xcheck: $(XCHECK_DIR)/files.f
	$(XCHECK_RUN) > $(XCHECK_DIR)/xcheck.log 2>&1 || { tail -20 $(XCHECK_DIR)/xcheck.log; exit 1; }
	grep -q '^XCHECK PASS' $(XCHECK_DIR)/xcheck.log
	grep '^XCHECK' $(XCHECK_DIR)/xcheck.log

# Without resets the outputs start unknown, which the check must report.
xcheck-fails: $(XCHECK_DIR)/files.f
	if $(XCHECK_RUN) +skip_reset > $(XCHECK_DIR)/xcheck-bad.log 2>&1; then \
	  echo "four-state check passed without resets"; exit 1; fi
	grep -q 'control output unknown' $(XCHECK_DIR)/xcheck-bad.log
	@echo "four-state check fails without resets, as it must"
