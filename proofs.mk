# ============================================================================
# proofs.mk
# Equivalence proofs of block mutants on the RTL
# ============================================================================

PROOF_ROOT    = $(BUILD_ROOT)/proofs
PROOF_DIR     = $(ROOT)/tests/proofs
PROOF_TOP     = adc_in_partitions
PROOF_THREADS ?= 3
PROOF_BUDGET  ?= 1800
PROOF_TIMEOUT ?= 900

# The unit holds u_adc_in and the partitions' sources of the build.
PROOF_RTL = $(foreach file,$(RTL_SOURCES),$(if $(filter bfa_clock_gate.sv bfa_sram_%.sv tc_%.sv tone_chan.sv,$(notdir $(file))),$(file))) \
            $(PROOF_DIR)/$(PROOF_TOP).sv

# The accumulators' power input is cut. The mutants change nothing that
# reaches it, and the cut leaves out the mixers' multipliers.
PROOF_CUTS = *u_tone.power

# $(1): name, $(2): patch of rtl/bfa_adc_in.sv
define proof_sources
	@rm -rf $(PROOF_ROOT)/$(1)
	@mkdir -p $(PROOF_ROOT)/$(1)/src
	patch -s -o $(PROOF_ROOT)/$(1)/src/bfa_adc_in.sv $(ROOT)/rtl/bfa_adc_in.sv $(2)
	@printf '%s\n' $(ROOT)/rtl/bfa_adc_in.sv $(PROOF_RTL) > $(PROOF_ROOT)/$(1)/golden.f
	@printf '%s\n' $(PROOF_ROOT)/$(1)/src/bfa_adc_in.sv $(PROOF_RTL) > $(PROOF_ROOT)/$(1)/changed.f
endef

# ----------------------------------------------------------------------------
# Model checking
# ----------------------------------------------------------------------------

# Both RTL versions, with the kit's clock gate modelled, go into one miter
# on a global clock, and property-directed reachability proves that no
# output and no SRAM pin of the unit ever differs. Exit 0 is a proof, 1 a
# difference. $(1): name, $(2): patch
define mutant_pdr
	$(call proof_sources,$(1),$(2))
	@echo $(PROOF_DIR)/kit_cells.sv | tee -a $(PROOF_ROOT)/$(1)/golden.f >> $(PROOF_ROOT)/$(1)/changed.f
	PROOF_WORK=$(PROOF_ROOT)/$(1)/pdr PROOF_TOP=$(PROOF_TOP) PROOF_GOLDEN=$(PROOF_ROOT)/$(1)/golden.f \
	PROOF_CHANGED=$(PROOF_ROOT)/$(1)/changed.f PROOF_SRAM_LIB=$(SRAM_LIB_SLOW) PROOF_SRAM_MACRO=$(SRAM_MACRO) \
	PROOF_CUTS='$(PROOF_CUTS)' PROOF_TIMEOUT=$(PROOF_TIMEOUT) \
	  $(ROOT)/scripts/mutant_pdr.sh > $(PROOF_ROOT)/$(1)/verdict 2>&1 || status=$$?; \
	  echo $${status:-0} > $(PROOF_ROOT)/$(1)/status; cat $(PROOF_ROOT)/$(1)/verdict
endef

.PHONY: mutant-proof mutant-proof-fails

# Sign-off's block survivor: u_adc_in.seq_last_trace without its reset
mutant-proof:
	$(call mutant_pdr,pdr_last_trace_unreset,$(PROOF_DIR)/last_trace_unreset.patch)
	@status=$$(cat $(PROOF_ROOT)/pdr_last_trace_unreset/status); \
	  if [ "$$status" != 0 ]; then echo "mutant-proof: no proof (exit $$status)"; exit 1; fi; \
	  echo "mutant-proof: the mutant is equivalent to the RTL"

# A mutant that changes the partitions' results must end as a difference.
mutant-proof-fails:
	$(call mutant_pdr,pdr_last_from_first,$(PROOF_DIR)/last_from_first.patch)
	@status=$$(cat $(PROOF_ROOT)/pdr_last_from_first/status); \
	  if [ "$$status" != 1 ]; then echo "mutant-proof-fails: exit $$status, a difference (1) was expected"; exit 1; fi; \
	  echo "mutant-proof-fails: the changed flag was told apart, as it must be"

# ----------------------------------------------------------------------------
# Equivalence checker
# ----------------------------------------------------------------------------

# The changed RTL is synthesized and proved against the unchanged RTL from a
# reset of two clk_core cycles, with every other input of the unit free.
# On the survivor the checker gives no answer, and mutant-equiv fails.
# $(1): name, $(2): patch
define mutant_equiv
	$(call proof_sources,$(1),$(2))
	@mkdir -p $(PROOF_ROOT)/$(1)/synth
	SYNTH_TOP=$(PROOF_TOP) SYNTH_OUT=$(PROOF_ROOT)/$(1)/synth SYNTH_SOURCES=$(PROOF_ROOT)/$(1)/changed.f \
	SYNTH_CELL_LIB=$(CELL_LIB_SLOW) SYNTH_MACRO_LIBS="$(SRAM_LIB_SLOW)" SYNTH_BLACKBOXES= \
	SYNTH_DONT_USE="$(DONT_USE_SYNTH)" SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_CELL_LEF=$(CELL_LEF) \
	SYNTH_SDC= SYNTH_SDC_DIR=/opt/signoff \
	  $(call SYNTH_RUN,$(PROOF_ROOT)/$(1)/synth) > $(PROOF_ROOT)/$(1)/synth.log 2>&1 || { tail -20 $(PROOF_ROOT)/$(1)/synth.log; exit 1; }
	EQUIV_TOP=$(PROOF_TOP) EQUIV_NETLIST=$(PROOF_ROOT)/$(1)/synth/$(PROOF_TOP).v EQUIV_DIR=$(PROOF_ROOT)/$(1)/equiv \
	EQUIV_SOURCES=$(PROOF_ROOT)/$(1)/golden.f EQUIV_LIBS="$(CELL_LIB_SLOW) $(SRAM_LIB_SLOW)" \
	EQUIV_CLOCKS=clk_core EQUIV_MODE=reset EQUIV_RESET="rst_n: 0" EQUIV_RESET_CYCLES=2 \
	EQUIV_STAGES=$(PROOF_ROOT)/$(1)/synth/stages EQUIV_SCRIPTS=$(ROOT)/scripts EQUIV_THREADS=$(PROOF_THREADS) \
	EQUIV_BUDGET=$(PROOF_BUDGET) $(TOOLS_ROOT)/equiv.sh > $(PROOF_ROOT)/$(1)/verdict 2>&1 || status=$$?; \
	  echo $${status:-0} > $(PROOF_ROOT)/$(1)/status; cat $(PROOF_ROOT)/$(1)/verdict
endef

.PHONY: mutant-equiv mutant-equiv-fails

mutant-equiv:
	$(call mutant_equiv,last_trace_unreset,$(PROOF_DIR)/last_trace_unreset.patch)
	@status=$$(cat $(PROOF_ROOT)/last_trace_unreset/status); \
	  if [ "$$status" != 0 ]; then echo "mutant-equiv: no proof (exit $$status)"; exit 1; fi; \
	  echo "mutant-equiv: the mutant is equivalent to the RTL"

mutant-equiv-fails:
	$(call mutant_equiv,last_from_first,$(PROOF_DIR)/last_from_first.patch)
	@status=$$(cat $(PROOF_ROOT)/last_from_first/status); \
	  if [ "$$status" != 1 ]; then echo "mutant-equiv-fails: exit $$status, a difference (1) was expected"; exit 1; fi; \
	  echo "mutant-equiv-fails: the changed flag was told apart, as it must be"
