# ============================================================================
# mutants.mk
# Mutant runs and SRAM bit coverage on the RTL
# ============================================================================

MUTANT_ROOT     = $(BUILD_ROOT)/mutants
MUTANT_CASES    = $(ROOT)/tests/cases/mutants
MUTANT_JOBS    ?= 2
MUTANT_PATCHES ?= $(sort $(wildcard $(MUTANT_CASES)/$(MEMORY)/*.patch))

# The option also takes the default build's mutants of the sources that both
# builds share, such as the clock gate's.
MUTANT_SHARED_1024x32 = $(sort $(wildcard $(MUTANT_CASES)/512x32/*.patch))

# ----------------------------------------------------------------------------
# Benches
# ----------------------------------------------------------------------------

# NAME:TOP:FILES[:PLUSARGS], in the order in which each mutant meets them. A
# mutant stops at the first bench that fails.
GATE_TIMING_BENCH      = gate_timing:tone_chan_gate_timing_tb:tests/benches/tone_chan_gate_timing_tb.sv
LONG_PAIRS_BENCH       = long_pairs:deneb_bfa_tb:tb/deneb_bfa_tb.sv:+test=long_pairs
MUTANT_BENCHES_512x32  = $(GATE_TIMING_BENCH) $(LONG_PAIRS_BENCH) \
                         upper_sums:tone_chan_upper_sums_tb:tests/benches/tone_chan_upper_sums_tb.sv
MUTANT_BENCHES_1024x32 = $(GATE_TIMING_BENCH) $(LONG_PAIRS_BENCH) \
                         upper_bank_sums:tone_chan_upper_bank_sums_tb:tests/benches/sram1024/tone_chan_upper_bank_sums_tb.sv \
                         state_enables:fll_state_enables_tb:tests/benches/sram1024/fll_state_enables_tb.sv

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# $(1): output folder, $(2): patches, $(3): patches of the other build,
# $(4): benches
MUTANT_RUN = python3 $(ROOT)/scripts/bench_runs.py --root $(ROOT) --out $(1) \
               --sources $(RTL_SOURCES) --models $(SIM_KIT_MODELS) \
               $(foreach bench,$(4),--bench $(bench)) \
               --patches $(2) --shared $(3) --jobs $(MUTANT_JOBS) \
               --command '$(RTL_BENCH_COMMAND)' --not-built '$(RTL_BENCH_NOT_BUILT)' \
               --failed '$(RTL_BENCH_FAILED)'

.PHONY: mutants mutants-fails

# Passes only when every bench passes on the unchanged sources and every
# patch fails at least one bench. The kill table is kills.txt.
mutants:
	@rm -rf $(MUTANT_ROOT)/run
	@status=0; $(call MUTANT_RUN,$(MUTANT_ROOT)/run,$(MUTANT_PATCHES),$(MUTANT_SHARED_$(MEMORY)),$(MUTANT_BENCHES_$(MEMORY))) || status=$$?; \
	  if [ -f $(MUTANT_ROOT)/run/kills.txt ]; then cat $(MUTANT_ROOT)/run/kills.txt; fi; \
	  exit $$status

# A patch that rewords a comment must survive, and the run must then fail
# and name it. The gate bench alone is enough to show that.
MUTANT_COMMENT = $(ROOT)/tests/cases/mutant_comment.patch

mutants-fails:
	@rm -rf $(MUTANT_ROOT)/fails
	@mkdir -p $(MUTANT_ROOT)
	@status=0; $(call MUTANT_RUN,$(MUTANT_ROOT)/fails,$(MUTANT_COMMENT),,$(GATE_TIMING_BENCH)) > $(MUTANT_ROOT)/fails.log 2>&1 || status=$$?; \
	  cat $(MUTANT_ROOT)/fails.log; \
	  if [ $$status -ne 1 ] || ! grep -q 'FAIL: survived: mutant_comment$$' $(MUTANT_ROOT)/fails.log; then \
	    echo "mutants-fails: the surviving comment patch was not reported"; exit 1; fi; \
	  echo "mutants-fails: the surviving comment patch failed the run, as it must"

# ----------------------------------------------------------------------------
# SRAM word bits
# ----------------------------------------------------------------------------

# Every run of both levels' sign-off configurations and the block case
# long_pairs, with a monitor bound to each SRAM wrapper. The table gives, for
# each SRAM and port, the bits seen at 0 only, at 1 only and never. The
# target fails where a run fails or prints no monitor line, and not on a bit
# that no run sets.
SRAM_BITS_ROOT          = $(BUILD_ROOT)/sram_bits
SRAM_BITS_MONITOR       = $(ROOT)/tests/monitors/sram_bit_monitor.sv
SRAM_BITS_BIND_512x32   = $(ROOT)/tests/monitors/sram_bits_bind.sv
SRAM_BITS_BIND_1024x32  = $(ROOT)/tests/monitors/sram1024/sram_bits_bind.sv

# $(1): output folder, $(2): monitor files, $(3): further options
SRAM_BITS_RUN = python3 $(ROOT)/scripts/sram_bits.py --root $(ROOT) --out $(1) --build $(MEMORY) \
                  --configs $(SIGNOFF_CONFIG_tone_chan) $(SIGNOFF_CONFIG_deneb_bfa) --bench $(LONG_PAIRS_BENCH) \
                  --sources $(RTL_SOURCES) --models $(SIM_KIT_MODELS) --monitor $(2) \
                  --jobs $(MUTANT_JOBS) --command '$(RTL_BENCH_COMMAND)' \
                  --not-built '$(RTL_BENCH_NOT_BUILT)' --failed '$(RTL_BENCH_FAILED)' $(3)

.PHONY: sram-bits sram-bits-fails

sram-bits:
	@rm -rf $(SRAM_BITS_ROOT)/all
	$(call SRAM_BITS_RUN,$(SRAM_BITS_ROOT)/all,$(SRAM_BITS_MONITOR) $(SRAM_BITS_BIND_$(MEMORY)))

# Without the bind file no monitor reports, and the target must fail.
sram-bits-fails:
	@rm -rf $(SRAM_BITS_ROOT)/fails
	@mkdir -p $(SRAM_BITS_ROOT)
	@status=0; $(call SRAM_BITS_RUN,$(SRAM_BITS_ROOT)/fails,$(SRAM_BITS_MONITOR),--only gate_timing) \
	  > $(SRAM_BITS_ROOT)/fails.log 2>&1 || status=$$?; \
	  cat $(SRAM_BITS_ROOT)/fails.log; \
	  if [ $$status -ne 1 ] || ! grep -q 'FAIL: .* printed no monitor line' $(SRAM_BITS_ROOT)/fails.log; then \
	    echo "sram-bits-fails: a run without monitors was not caught"; exit 1; fi; \
	  echo "sram-bits-fails: a run without monitors failed the table, as it must"
