# ============================================================================
# ci.mk
# Checks of every landing
# ============================================================================

CI_OUT = $(BUILD_ROOT)/ci

.PHONY: ci ci-model ci-function ci-early
ci: ci-model ci-function ci-flow tone_chan-check ci-early xcheck xcheck-fails ci-mutants ci-apply-reset-lr \
    ci-ring-reset-apply ci-proofs ci-option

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

# The partition's gate timing and upper-SRAM benches, each on the unchanged
# RTL and on every planted mutant of the build, and the run that a
# surviving patch must fail
.PHONY: ci-mutants
ci-mutants:
	$(MAKE) --no-print-directory mutants mutants-fails

# Ring resets against an apply in mode lr, on the build's RTL and on a copy
# that loads the working configuration from the held one. The copy must
# pass the round at -1 cycle and fail from the round at 0.
LR_RESET_DIR     = $(CI_OUT)/apply_reset_lr
LR_RESET_BAD_RTL = $(filter-out %/bfa_ring.sv,$(RTL_SOURCES)) $(LR_RESET_DIR)/bad/bfa_ring.sv
LR_RESET_PIN0    = $(shell grep -m1 'pin +0 cycles' $(ROOT)/tests/cases/apply_reset_lr.ops.hex | sed 's|.*// *\([0-9]*\) .*|\1|')

.PHONY: ci-apply-reset-lr
ci-apply-reset-lr:
	$(MAKE) --no-print-directory bench-run BENCH_DIR=$(LR_RESET_DIR)/good BENCH_ARGS=+test=apply_reset_lr
	@mkdir -p $(LR_RESET_DIR)/bad
	patch -s -o $(LR_RESET_DIR)/bad/bfa_ring.sv $(ROOT)/rtl/bfa_ring.sv $(ROOT)/tests/cases/ring_work_from_held.patch
	$(MAKE) --no-print-directory bench-run BENCH_DIR=$(LR_RESET_DIR)/bad BENCH_ARGS=+test=apply_reset_lr \
	  BENCH_RTL="$(LR_RESET_BAD_RTL)" BENCH_EXPECT=fail
	@first=$$(sed -n 's/^ERROR apply_reset_lr step \([0-9]*\) .*/\1/p' $(LR_RESET_DIR)/bad/run.log | head -1); \
	  if [ -z "$(LR_RESET_PIN0)" ] || [ -z "$$first" ] || [ $$first -le $(LR_RESET_PIN0) ]; then \
	    echo "apply_reset_lr: the changed ring failed at step '$$first', not after the reset at 0 (step $(LR_RESET_PIN0))"; exit 1; fi; \
	  echo "apply_reset_lr: the changed ring fails first at step $$first, after the reset at 0 (step $(LR_RESET_PIN0))"

# Ring resets swept across an apply in modes hr and lr, with the stream
# stopped and with a trace holding the apply back, on the build's RTL and
# on a copy whose sequencer restarts its average on an apply that loads
# nothing. The copy must fail on a point with neither outcome, and with
# both references intact.
RING_APPLY_DIR     ?= $(CI_OUT)/ring_reset_apply
RING_APPLY_BAD_RTL  = $(filter-out %/bfa_seq.sv,$(RTL_SOURCES)) $(RING_APPLY_DIR)/bad/bfa_seq.sv
RING_APPLY_RUN      = $(MAKE) --no-print-directory extra-run EXTRA_TOP=ring_reset_apply_tb \
                      EXTRA_FILE=$(ROOT)/tests/benches/ring_reset_apply_tb.sv EXTRA_VERDICT="RING APPLY"

.PHONY: ci-ring-reset-apply
ci-ring-reset-apply:
	$(RING_APPLY_RUN) EXTRA_DIR=$(RING_APPLY_DIR)/good
	@grep '^SWEEP .* old, ' $(RING_APPLY_DIR)/good/run.log
	@mkdir -p $(RING_APPLY_DIR)/bad
	patch -s -o $(RING_APPLY_DIR)/bad/bfa_seq.sv $(ROOT)/rtl/bfa_seq.sv $(ROOT)/tests/cases/seq_apply_unloaded.patch
	$(RING_APPLY_RUN) EXTRA_DIR=$(RING_APPLY_DIR)/bad EXTRA_RTL="$(RING_APPLY_BAD_RTL)" EXTRA_EXPECT=fail
	@log=$(RING_APPLY_DIR)/bad/run.log; \
	  other=$$(grep '^ERROR' $$log | grep -vc 'neither outcome' || true); \
	  first=$$(grep -m1 '^POINT .* neither$$' $$log || true); \
	  if [ "$$other" != 0 ] || [ -z "$$first" ]; then \
	    grep '^ERROR' $$log | grep -v 'neither outcome' | head -5 || true; \
	    echo "ci-ring-reset-apply: the changed sequencer must fail on points with neither outcome alone"; exit 1; fi; \
	  grep '^SWEEP .* old, ' $$log; \
	  echo "ci-ring-reset-apply: the changed sequencer fails first at $$first"

# The block's surviving mutant proved equivalent, and a changed flag that
# the same proof must tell apart
.PHONY: ci-proofs
ci-proofs:
	$(MAKE) --no-print-directory mutant-proof mutant-proof-fails

# The 1024x32 memory option: its testbench, coverage and mutants, the
# early checks of its partition and block, its partition's floorplan check,
# the four-state check, its planted mutants, the ring resets in mode lr, the
# ring resets across an apply and the block mutant's proof
.PHONY: ci-option
ci-option:
	$(MAKE) --no-print-directory MEMORY=1024x32 ci-function ci-early tone_chan-check xcheck mutants ci-apply-reset-lr \
	  ci-ring-reset-apply ci-proofs
