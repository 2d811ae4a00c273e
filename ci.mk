# ============================================================================
# ci.mk
# Checks of every landing
# ============================================================================

CI_OUT = $(BUILD_ROOT)/ci

.PHONY: ci ci-model ci-function ci-early
ci: ci-model ci-function ci-flow tone_chan-check ci-early xcheck xcheck-fails

# Reference model self-checks
ci-model:
	python3 $(ROOT)/model/test_model.py

# Testbench, coverage and mutants on the RTL. The block's configuration
# names the partition's views and GDS, so they are built first.
ci-function: $(PARTITION_VIEWS) $(BUILD_ROOT)/tone_chan/abstract/tone_chan_typ.lib $(BUILD_ROOT)/tone_chan/final/tone_chan.gds
	signoff run signoff/deneb_bfa.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/deneb_bfa-function
	signoff run signoff/tone_chan.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/tone_chan-function

# Constraints and taps of the placed partition, and of the block's
# synthesized netlist
ci-early: $(BUILD_ROOT)/tone_chan/place/tone_chan.def $(BUILD_ROOT)/deneb_bfa/synth/deneb_bfa.v
	signoff run signoff/tone_chan.toml --early $(BUILD_ROOT)/tone_chan/place/tone_chan.def --out $(CI_OUT)/tone_chan-early
	signoff run signoff/deneb_bfa.toml --early $(BUILD_ROOT)/deneb_bfa/synth/deneb_bfa.v --out $(CI_OUT)/deneb_bfa-early
