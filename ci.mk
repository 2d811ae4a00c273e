# ============================================================================
# ci.mk
# Checks of every landing
# ============================================================================

CI_OUT = $(BUILD_ROOT)/ci

.PHONY: ci ci-model ci-function ci-early
ci: ci-model ci-function ci-flow tone_chan-check ci-early xcheck xcheck-fails ci-option

# Reference model self-checks
ci-model:
	python3 $(ROOT)/model/test_model.py

# Testbench, coverage and mutants on the RTL. The block's configuration
# names the partition's views and GDS, so they are built first.
ci-function: $(PARTITION_VIEWS) $(BUILD_ROOT)/tone_chan/abstract/tone_chan_typ.lib $(BUILD_ROOT)/tone_chan/final/tone_chan.gds
	signoff run $(SIGNOFF_CONFIG_deneb_bfa) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/deneb_bfa-function
	signoff run $(SIGNOFF_CONFIG_tone_chan) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/tone_chan-function

# Constraints and taps of the placed partition, and of the block's
# synthesized netlist
ci-early: $(BUILD_ROOT)/tone_chan/place/tone_chan.def $(BUILD_ROOT)/deneb_bfa/synth/deneb_bfa.v
	signoff run $(SIGNOFF_CONFIG_tone_chan) --early $(BUILD_ROOT)/tone_chan/place/tone_chan.def --out $(CI_OUT)/tone_chan-early
	signoff run $(SIGNOFF_CONFIG_deneb_bfa) --early $(BUILD_ROOT)/deneb_bfa/synth/deneb_bfa.v --out $(CI_OUT)/deneb_bfa-early

# The 1024x32 memory option: its testbench, coverage and mutants, the
# early checks of its partition and block, its partition's floorplan check
# and the four-state check
.PHONY: ci-option
ci-option:
	$(MAKE) --no-print-directory MEMORY=1024x32 ci-function ci-early tone_chan-check xcheck
