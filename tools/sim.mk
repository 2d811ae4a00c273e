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

XCHECK_RTL ?= $(abspath $(wildcard $(ROOT)/rtl/*.sv))

$(XCHECK_DIR)/files.f: FORCE
	@mkdir -p $(XCHECK_DIR)
	@printf '%s\n' $(XCHECK_RTL) $(SIM_KIT_MODELS) \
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

# ----------------------------------------------------------------------------
# One run of the block testbench
# ----------------------------------------------------------------------------

# The simulator ends with 0 on BENCH FAIL as well, so the bench's last
# verdict line decides. A run with no verdict line fails whatever was
# expected. BENCH_EXPECT is pass or fail.
BENCH_DIR    ?= $(BUILD_ROOT)/bench
BENCH_RTL    ?= $(RTL_SOURCES)
BENCH_FILE   ?= $(ROOT)/tb/deneb_bfa_tb.sv
BENCH_EXPECT ?= pass

.PHONY: bench-run
bench-run:
	@mkdir -p $(BENCH_DIR)
	@printf '%s\n' $(BENCH_RTL) $(SIM_KIT_MODELS) $(BENCH_FILE) > $(BENCH_DIR)/files.f
	$(SIM_EXE) sim -f $(BENCH_DIR)/files.f --top deneb_bfa_tb --seed 1 +notimingchecks $(BENCH_ARGS) \
	  > $(BENCH_DIR)/run.log 2>&1 || true
	@verdict=$$(grep -oE '^BENCH (PASS|FAIL)' $(BENCH_DIR)/run.log | tail -1 | cut -d' ' -f2 | tr A-Z a-z); \
	  if [ -z "$$verdict" ]; then tail -5 $(BENCH_DIR)/run.log; echo "bench-run: no verdict in $(BENCH_DIR)/run.log"; exit 1; fi; \
	  grep -m2 -E '^ERROR|^BENCH' $(BENCH_DIR)/run.log || true; \
	  if [ "$$verdict" != "$(BENCH_EXPECT)" ]; then echo "bench-run: $(BENCH_ARGS) ended $$verdict, expected $(BENCH_EXPECT)"; exit 1; fi; \
	  echo "bench-run: $(BENCH_ARGS) ended $$verdict, as expected"

# ----------------------------------------------------------------------------
# One run of an extra bench
# ----------------------------------------------------------------------------

# The bench ends with one verdict line, EXTRA_VERDICT followed by PASS or
# FAIL, and raises $error on every failure, so the simulator's exit code
# must agree with the verdict. A run without a verdict line fails whatever
# was expected. EXTRA_EXPECT is pass or fail.
EXTRA_DIR     ?= $(BUILD_ROOT)/extra
EXTRA_RTL     ?= $(RTL_SOURCES)
EXTRA_FILE    ?=
EXTRA_TOP     ?=
EXTRA_VERDICT ?=
EXTRA_EXPECT  ?= pass

.PHONY: extra-run
extra-run:
	@if [ -z "$(EXTRA_FILE)" ] || [ -z "$(EXTRA_TOP)" ] || [ -z "$(EXTRA_VERDICT)" ]; then \
	  echo "extra-run: EXTRA_FILE, EXTRA_TOP and EXTRA_VERDICT are needed"; exit 1; fi
	@mkdir -p $(EXTRA_DIR)
	@printf '%s\n' $(EXTRA_RTL) $(SIM_KIT_MODELS) $(EXTRA_FILE) > $(EXTRA_DIR)/files.f
	@start=$$(date +%s); status=0; \
	  $(SIM_EXE) sim -f $(EXTRA_DIR)/files.f --top $(EXTRA_TOP) --seed 1 --threads 1 +notimingchecks \
	    > $(EXTRA_DIR)/run.log 2>&1 || status=$$?; \
	  verdict=$$({ grep -oE '^$(EXTRA_VERDICT) (PASS|FAIL)$$' $(EXTRA_DIR)/run.log || true; } | tail -1 | awk '{print tolower($$NF)}'); \
	  echo "extra-run: $(EXTRA_TOP) ran $$(( $$(date +%s) - start )) s, exit $$status, verdict '$$verdict'"; \
	  if [ -z "$$verdict" ]; then tail -5 $(EXTRA_DIR)/run.log; echo "extra-run: no verdict in $(EXTRA_DIR)/run.log"; exit 1; fi; \
	  if { [ "$$verdict" = pass ] && [ $$status -ne 0 ]; } || { [ "$$verdict" = fail ] && [ $$status -eq 0 ]; }; then \
	    echo "extra-run: exit $$status disagrees with the verdict"; exit 1; fi; \
	  if [ "$$verdict" != "$(EXTRA_EXPECT)" ]; then \
	    grep -m5 '^ERROR' $(EXTRA_DIR)/run.log || true; \
	    echo "extra-run: $(EXTRA_TOP) ended $$verdict, expected $(EXTRA_EXPECT)"; exit 1; fi; \
	  echo "extra-run: $(EXTRA_TOP) ended $$verdict, as expected"

# ----------------------------------------------------------------------------
# Bench runs on patched sources
# ----------------------------------------------------------------------------

# One run, with {files}, {top} and {plusargs} filled in by
# scripts/bench_runs.py. The simulator exits 1 on $error, $fatal and a
# failed assertion. A source that does not build is reported as
# FILE:LINE: error, and a missing top or option by the simulator's own name.
RTL_BENCH_THREADS  ?= 1
RTL_BENCH_COMMAND   = $(SIM_EXE) sim -f {files} --top {top} --seed 1 --threads $(RTL_BENCH_THREADS) \
                      +notimingchecks {plusargs}
RTL_BENCH_NOT_BUILT = ^([^ ]+:[0-9]+|$(SIM_EXE)): error:
RTL_BENCH_FAILED    = ^(ERROR|FATAL):
