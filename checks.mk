# ============================================================================
# checks.mk
# Scan shift, clock switch and clock tree checks
# ============================================================================

include tools/netsim.mk

CHECK_THREADS = 3
CHECK_ROOT    = $(BUILD_ROOT)/checks
CHECK_SESSION = $(PNR_EXE) -exit -no_init -threads $(CHECK_THREADS)
PLATFORM_RC   = $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

.PHONY: netlist-checks scan-shift clock-switch clock-report check-netlist-cases \
        scan-shift-fails clock-switch-fails clock-report-fails

netlist-checks: scan-shift clock-switch clock-report

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# The routed partition and the latest block layout. A block layout without
# extracted parasitics (BLOCK_SPEF empty) gets wires estimated from its
# placement, and its figures are marked as estimates.
PART_RESULTS  = $(BUILD_ROOT)/tone_chan/orfs/results/ihp-sg13g2/tone_chan/base
BLOCK_RESULTS = $(BUILD_ROOT)/deneb_bfa/orfs/results/ihp-sg13g2/deneb_bfa/base
PART_STAGE   ?= 6_final
BLOCK_STAGE  ?= 3_5_place_dp
PART_NETLIST ?= $(BUILD_ROOT)/tone_chan/netlist/$(PART_STAGE).v
PART_ODB     ?= $(PART_RESULTS)/$(PART_STAGE).odb
PART_SPEF    ?= $(PART_RESULTS)/$(PART_STAGE).spef
BLOCK_NETLIST ?= $(BUILD_ROOT)/deneb_bfa/netlist/$(BLOCK_STAGE).v
BLOCK_ODB    ?= $(BLOCK_RESULTS)/$(BLOCK_STAGE).odb
BLOCK_SPEF   ?=

BLOCK_PARASITICS = $(or $(BLOCK_SPEF),$(CHECK_ROOT)/spef/deneb_bfa_$(BLOCK_STAGE)_estimate.spef)
BLOCK_LABEL      = $(if $(BLOCK_SPEF),,(ESTIMATE: $(BLOCK_STAGE) with placement parasitics))
PARTITIONS       = u_tone0 u_tone1 u_tone2 u_tone3

# The layout's files are read, never made here, so they are no
# prerequisites. A signature of their content stands for them, and a
# missing file stops the check.
PART_SIG  = $(CHECK_ROOT)/sig/tone_chan.sig
BLOCK_SIG = $(CHECK_ROOT)/sig/deneb_bfa.sig

.PHONY: check-inputs-changed
check-inputs-changed:

# A netlist written before its database was rebuilt would be read with the
# new parasitics. That gave a clock report of 1.8 ns skew on a tree of
# 0.47 ns, so a netlist older than its database stops the check.
netlist_current = test ! $(2) -nt $(1) || { echo "checks: $(1) is older than $(2); make $(abspath $(1)) first"; exit 1; }

$(PART_SIG): check-inputs-changed
	@mkdir -p $(@D)
	@$(call netlist_current,$(PART_NETLIST),$(PART_ODB))
	@sha256sum $(PART_NETLIST) $(PART_ODB) $(PART_SPEF) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BLOCK_SIG): check-inputs-changed
	@mkdir -p $(@D)
	@$(call netlist_current,$(BLOCK_NETLIST),$(BLOCK_ODB))
	@sha256sum $(BLOCK_NETLIST) $(BLOCK_ODB) $(BLOCK_SPEF) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

CELL_LIB_slow = $(CELL_LIB_SLOW)
CELL_LIB_typ  = $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CELL_LIB_fast = $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SRAM_LIB_slow = $(SRAM_LIB_SLOW)
SRAM_LIB_typ  = $(KIT_DIR)/sg13g2_sram/lib/$(SRAM_MACRO)_typ_1p20V_25C.lib
SRAM_LIB_fast = $(KIT_DIR)/sg13g2_sram/lib/$(SRAM_MACRO)_fast_1p32V_m55C.lib

# ----------------------------------------------------------------------------
# Parasitics and delays
# ----------------------------------------------------------------------------

$(CHECK_ROOT)/spef/deneb_bfa_$(BLOCK_STAGE)_estimate.spef: $(BLOCK_SIG) $(ROOT)/scripts/estimate_spef.tcl
	@mkdir -p $(@D)
	ODB=$(BLOCK_ODB) SPEF=$@ PLATFORM_RC=$(PLATFORM_RC) $(CHECK_SESSION) $(ROOT)/scripts/estimate_spef.tcl > $@.log 2>&1

# One SDF for each corner, from the layout's own parasitics, with the count
# of its entries for cells that the netlist leaves out. Both levels use the
# same wire values at every corner. The block's synchronizer first stages
# lose their setup and hold checks (scripts/sdf_async_stages.py).
$(CHECK_ROOT)/sdf/tone_chan_%.sdf: $(PART_SIG) $(ROOT)/scripts/write_sdf.tcl
	@mkdir -p $(@D)
	SDF_LIBS="$(CELL_LIB_$*) $(SRAM_LIB_$*)" ODB=$(PART_ODB) SPEF=$(PART_SPEF) SDF=$@ \
	  $(CHECK_SESSION) $(ROOT)/scripts/write_sdf.tcl > $@.log 2>&1
	python3 $(ROOT)/scripts/sdf_missing.py --sdf $@ --netlist $(PART_NETLIST) --top tone_chan > $@.missing

$(CHECK_ROOT)/sdf/deneb_bfa_%.sdf: $(BLOCK_SIG) $(ROOT)/scripts/write_sdf.tcl $(ROOT)/scripts/sdf_async_stages.py
	@mkdir -p $(@D)
	SDF_LIBS="$(CELL_LIB_$*) $(SRAM_LIB_$*)" ODB=$(BLOCK_ODB) SPEF=$(BLOCK_SPEF) PLATFORM_RC=$(PLATFORM_RC) SDF=$@.raw \
	  $(CHECK_SESSION) $(ROOT)/scripts/write_sdf.tcl > $@.log 2>&1
	python3 $(ROOT)/scripts/sdf_async_stages.py $@.raw $@ --min 25 >> $@.log
	@rm -f $@.raw
	python3 $(ROOT)/scripts/sdf_missing.py --sdf $@ --netlist $(BLOCK_NETLIST) --top deneb_bfa > $@.missing

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

# Chains are traced from scan_in to scan_out in the netlist and shifted on
# the clock that the shift-mode constraints give their flops.
SCAN_CORNER ?= typ
SCAN_DIR     = $(CHECK_ROOT)/scan
SCAN_MODELS  = $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
               $(KIT_DIR)/sg13g2_sram/verilog/$(SRAM_MACRO).v

scan_netlists_tone_chan  = $(PART_NETLIST)
scan_netlists_deneb_bfa  = $(PART_NETLIST) $(BLOCK_NETLIST)
scan_sigs_tone_chan      = $(PART_SIG)
scan_sigs_deneb_bfa      = $(PART_SIG) $(BLOCK_SIG)
scan_partition_tone_chan =
scan_partition_deneb_bfa = --partition tone_chan=$(PART_NETLIST)
scan_define_deneb_bfa    = +define+SCAN_BLOCK
scan_sdf_tone_chan       = +sdf=$(CHECK_ROOT)/sdf/tone_chan_$(SCAN_CORNER).sdf
scan_sdf_deneb_bfa       = +sdf=$(CHECK_ROOT)/sdf/deneb_bfa_$(SCAN_CORNER).sdf \
                           +sdf_partition=$(CHECK_ROOT)/sdf/tone_chan_$(SCAN_CORNER).sdf
scan_annotations_tone_chan = $(CHECK_ROOT)/sdf/tone_chan_$(SCAN_CORNER).sdf:1
scan_annotations_deneb_bfa = $(CHECK_ROOT)/sdf/deneb_bfa_$(SCAN_CORNER).sdf:1 \
                             $(CHECK_ROOT)/sdf/tone_chan_$(SCAN_CORNER).sdf:4
scan_delays = $(if $(filter none,$(SCAN_CORNER)),,$(foreach entry,$(scan_annotations_$(1)),$(firstword $(subst :, ,$(entry)))))

scan-shift: scan-shift-tone_chan scan-shift-deneb_bfa

# $(1): level
define scan_rules
.PHONY: scan-shift-$(1)

$(SCAN_DIR)/$(1)/clocks.txt: $(scan_sigs_$(1)) $(SDC_$(1)) $(ROOT)/scripts/chain_clocks.tcl
	@mkdir -p $$(@D)
	CHAIN_LIBS="$(CELL_LIB_typ) $(SRAM_LIB_typ)" CHAIN_NETLISTS="$(scan_netlists_$(1))" CHAIN_TOP=$(1) \
	CHAIN_SDC=$(SDC_$(1)) CHAIN_CLOCKS=$$@ \
	  $(CHECK_SESSION) $(ROOT)/scripts/chain_clocks.tcl > $$(@D)/clocks.log 2>&1 || { tail -5 $$(@D)/clocks.log; exit 1; }

$(SCAN_DIR)/$(1)/chains.txt: $(SCAN_DIR)/$(1)/clocks.txt $(ROOT)/scripts/scan_chains.py $(ROOT)/scripts/netlist.py
	python3 $(ROOT)/scripts/scan_chains.py --netlist $(lastword $(scan_netlists_$(1))) --top $(1) \
	  $(scan_partition_$(1)) --models $(SCAN_MODELS) --clocks $$< --chains $$@

scan-shift-$(1): $(SCAN_DIR)/$(1)/chains.txt $(call scan_delays,$(1))
	@printf '%s\n' $(SIM_KIT_MODELS) $(scan_netlists_$(1)) $(ROOT)/tb/scan_shift_tb.sv > $(SCAN_DIR)/$(1)/files.f
	@log=$(SCAN_DIR)/$(1)/shift_$(SCAN_CORNER).log; status=0; \
	  $$(call NETSIM_RUN,$(SCAN_DIR)/$(1)/files.f,scan_shift_tb,$(SCAN_CORNER),$(scan_define_$(1)) \
	    +chains=$$< $(if $(filter none,$(SCAN_CORNER)),,$(scan_sdf_$(1)))) > $$$$log 2>&1 || status=$$$$?; \
	  grep '^SCAN' $$$$log; \
	  $(if $(filter none,$(SCAN_CORNER)),,$$(call NETSIM_SDF_CHECK,$$$$log,$(scan_annotations_$(1)));) \
	  if ! $$(call NETSIM_PASSED,$$$$log,SCAN PASS); then \
	    tail -3 $$$$log; echo "scan-shift: $(1) failed at corner $(SCAN_CORNER)"; exit 1; fi
endef

$(foreach level,tone_chan deneb_bfa,$(eval $(call scan_rules,$(level))))

# ----------------------------------------------------------------------------
# Clock switch
# ----------------------------------------------------------------------------

# Offsets of clk_lr against clk_hr, in ps, across one clk_hr period.
SWITCH_CORNERS ?= slow typ fast
SWITCH_OFFSETS ?= 0 1300 2900 4100 5700 7300
SWITCH_DIR      = $(CHECK_ROOT)/switch

$(SWITCH_DIR)/switch_probes.svh: $(BLOCK_SIG) $(ROOT)/scripts/switch_probes.py $(ROOT)/scripts/netlist.py
	@mkdir -p $(@D)
	python3 $(ROOT)/scripts/switch_probes.py --netlist $(BLOCK_NETLIST) --top deneb_bfa --output $@

# One shell command that runs every corner and offset and fails if any run
# fails. $(1): work folder, $(2): block netlist, $(3): corners
switch_runs = mkdir -p $(1); \
  printf '%s\n' $(SIM_KIT_MODELS) $(PART_NETLIST) $(2) $(ROOT)/tb/clock_switch_tb.sv > $(1)/files.f; \
  failed=0; printf '%-6s %9s  %s\n' corner offset result > $(1)/summary.txt; \
  for corner in $(3); do for offset in $(SWITCH_OFFSETS); do \
    log=$(1)/switch_$${corner}_$${offset}.log; status=0; \
    if [ $$corner = none ]; then sdf=; annotations=; \
    else sdf="+sdf=$(CHECK_ROOT)/sdf/deneb_bfa_$$corner.sdf +sdf_partition=$(CHECK_ROOT)/sdf/tone_chan_$$corner.sdf"; \
      annotations="$(CHECK_ROOT)/sdf/deneb_bfa_$$corner.sdf:1 $(CHECK_ROOT)/sdf/tone_chan_$$corner.sdf:4"; fi; \
    $(call NETSIM_RUN,$(1)/files.f,clock_switch_tb,$$corner,+incdir+$(SWITCH_DIR) +offset_ps=$$offset $$sdf) \
      > $$log 2>&1 || status=$$?; \
    result=$$(grep -h 'SWITCH offset\|SWITCH FAIL' $$log | head -1); \
    if [ -n "$$annotations" ]; then ( $(call NETSIM_SDF_CHECK,$$log,$$annotations) ) || status=1; fi; \
    if $(call NETSIM_PASSED,$$log,SWITCH PASS); then verdict=PASS; else verdict=FAIL; failed=1; fi; \
    printf '%-6s %9s  %s %s\n' $$corner $$offset $$verdict "$${result:-no result line}" >> $(1)/summary.txt; \
  done; done; cat $(1)/summary.txt; [ $$failed -eq 0 ]

clock-switch: $(SWITCH_DIR)/switch_probes.svh $(foreach corner,$(filter-out none,$(SWITCH_CORNERS)),\
  $(CHECK_ROOT)/sdf/deneb_bfa_$(corner).sdf $(CHECK_ROOT)/sdf/tone_chan_$(corner).sdf)
	@$(call switch_runs,$(SWITCH_DIR),$(BLOCK_NETLIST),$(SWITCH_CORNERS))

# ----------------------------------------------------------------------------
# Clock switch with late settling
# ----------------------------------------------------------------------------

# The mux's first stages run as tests/models/settle_dfrbpq.sv, which keeps
# its setup and hold checks. clk_lr starts at every offset of one clk_lr
# period, in steps shorter than the narrowest window. Offsets whose run hit
# a window run again with further seeds.
SETTLE_DIR      = $(CHECK_ROOT)/settle
SETTLE_CORNERS ?= slow fast
SETTLE_OFFSETS ?= 0:50:16000
SETTLE_SEEDS   ?= 4
SETTLE_JOBS    ?= 6
SETTLE_TIMEOUT ?= 900
SETTLE_STAGES   = 2
SETTLE_MARGIN   = 600
SETTLE_MODEL    = $(ROOT)/tests/models/settle_dfrbpq.sv

$(SETTLE_DIR)/deneb_bfa.v: $(BLOCK_SIG) $(ROOT)/scripts/settle_stages.py $(ROOT)/scripts/netlist.py
	@mkdir -p $(@D)
	python3 $(ROOT)/scripts/settle_stages.py --netlist $(BLOCK_NETLIST) --top deneb_bfa --models $(SCAN_MODELS) \
	  --count $(SETTLE_STAGES) --model settle_dfrbpq --output $@ --stages $(SETTLE_DIR)/stages.txt

# The block's SDF as for the clock switch, except that the settling stages
# keep their setup and hold checks. A negative hold is raised to 0, because
# the cell samples D at the edge, where silicon would keep the old value
# for a change between the hold limit and the edge.
$(SETTLE_DIR)/sdf/deneb_bfa_%.sdf: $(BLOCK_SIG) $(SETTLE_DIR)/deneb_bfa.v $(ROOT)/scripts/write_sdf.tcl \
  $(ROOT)/scripts/sdf_async_stages.py
	@mkdir -p $(@D)
	SDF_LIBS="$(CELL_LIB_$*) $(SRAM_LIB_$*)" ODB=$(BLOCK_ODB) SPEF=$(BLOCK_SPEF) PLATFORM_RC=$(PLATFORM_RC) SDF=$@.raw \
	  $(CHECK_SESSION) $(ROOT)/scripts/write_sdf.tcl > $@.log 2>&1
	python3 $(ROOT)/scripts/sdf_async_stages.py $@.raw $@ --min 25 --settle $(SETTLE_DIR)/stages.txt \
	  --settle-cell settle_dfrbpq --settle-margin $(SETTLE_MARGIN) >> $@.log
	@rm -f $@.raw
	python3 $(ROOT)/scripts/sdf_missing.py --sdf $@ --netlist $(BLOCK_NETLIST) --top deneb_bfa > $@.missing

# Every corner and offset, then the annotation check of every log.
# $(1): work folder, $(2): block netlist, $(3): stage list
settle_runs = mkdir -p $(1); \
  printf '%s\n' $(SIM_KIT_MODELS) $(SETTLE_MODEL) $(PART_NETLIST) $(2) $(ROOT)/tb/clock_switch_tb.sv > $(1)/files.f; \
  status=0; \
  python3 $(ROOT)/scripts/settle_sweep.py --offsets $(SETTLE_OFFSETS) --seeds $(SETTLE_SEEDS) --stages $(3) \
    --jobs $(SETTLE_JOBS) --timeout $(SETTLE_TIMEOUT) --work $(1)/runs --report $(1)/report.txt \
    $(foreach corner,$(SETTLE_CORNERS),--run $(corner) '$(call NETSIM_RUN,$(1)/files.f,clock_switch_tb,$(corner),\
      +incdir+$(SWITCH_DIR) +offset_ps={offset} +settle_seed={seed} +settle_margin_ps=$(SETTLE_MARGIN) \
      +sdf=$(SETTLE_DIR)/sdf/deneb_bfa_$(corner).sdf +sdf_partition=$(CHECK_ROOT)/sdf/tone_chan_$(corner).sdf)') \
    || status=1; \
  for corner in $(SETTLE_CORNERS); do \
    annotations="$(SETTLE_DIR)/sdf/deneb_bfa_$$corner.sdf:1 $(CHECK_ROOT)/sdf/tone_chan_$$corner.sdf:4"; \
    for log in $(1)/runs/$${corner}_*.log; do \
      ( $(call NETSIM_SDF_CHECK,$$log,$$annotations) ) || status=1; done; done; \
  [ $$status -eq 0 ]

settle_inputs = $(SWITCH_DIR)/switch_probes.svh $(SETTLE_MODEL) $(ROOT)/scripts/settle_sweep.py \
  $(foreach corner,$(SETTLE_CORNERS),$(SETTLE_DIR)/sdf/deneb_bfa_$(corner).sdf $(CHECK_ROOT)/sdf/tone_chan_$(corner).sdf)

# The model beside the kit cell, with the same SDF, through data changes
# at every ps from 0.5 ns before the edge to 0.5 ns after it
SETTLE_MODEL_DIR = $(SETTLE_DIR)/model
settle_model_run = printf '%s\n' $(SIM_KIT_MODELS) $(SETTLE_MODEL) $(ROOT)/tests/benches/settle_dfrbpq_tb.sv \
    > $(SETTLE_MODEL_DIR)/files.f; \
  status=0; $(call NETSIM_RUN,$(SETTLE_MODEL_DIR)/files.f,settle_dfrbpq_tb,typ,\
    +sdf=$(ROOT)/tests/benches/settle_dfrbpq_tb.sdf +settle_seed=1 +settle_margin_ps=$(1)) > $(2) 2>&1 || status=$$?

.PHONY: settle-model settle-model-fails
settle-model: private CHECK_THREADS = 1
settle-model:
	@mkdir -p $(SETTLE_MODEL_DIR)
	@$(call settle_model_run,$(SETTLE_MARGIN),$(SETTLE_MODEL_DIR)/model.log); \
	  grep '^SETTLE MODEL' $(SETTLE_MODEL_DIR)/model.log | tail -3; \
	  $(call NETSIM_PASSED,$(SETTLE_MODEL_DIR)/model.log,SETTLE MODEL PASS) || { echo "settle-model: failed"; exit 1; }

# Resolutions allowed up to the next edge, which the bench must catch
settle-model-fails: private CHECK_THREADS = 1
settle-model-fails:
	@mkdir -p $(SETTLE_MODEL_DIR)
	@$(call settle_model_run,0,$(SETTLE_MODEL_DIR)/margin_0.log); \
	  if $(call NETSIM_PASSED,$(SETTLE_MODEL_DIR)/margin_0.log,SETTLE MODEL PASS) || \
	      ! grep -q '^SETTLE MODEL edge .* resolved .* before the next' $(SETTLE_MODEL_DIR)/margin_0.log; then \
	    tail -3 $(SETTLE_MODEL_DIR)/margin_0.log; echo "settle-model-fails: the late resolution was not caught"; exit 1; fi; \
	  grep -m2 '^SETTLE MODEL edge' $(SETTLE_MODEL_DIR)/margin_0.log; \
	  echo "settle-model-fails: the late resolution was caught as expected"

# Each simulation takes one thread, and the timing sessions that make the
# SDF keep theirs.
.PHONY: clock-switch-settle
clock-switch-settle: private CHECK_THREADS = 1
clock-switch-settle: $(SETTLE_DIR)/deneb_bfa.v $(settle_inputs)
	@$(call settle_runs,$(SETTLE_DIR),$(SETTLE_DIR)/deneb_bfa.v,$(SETTLE_DIR)/stages.txt)

# ----------------------------------------------------------------------------
# Clock report
# ----------------------------------------------------------------------------

# Flat timing of the block with every partition's netlist and parasitics,
# and of the partition alone. Insertion delay counts at the slow corner, the
# skews and the port-path registers at the slow and fast corners.
CLOCK_DIR     = $(CHECK_ROOT)/clocks$(if $(filter signoff,$(CLOCK_PARASITICS)),_signoff)
CLOCK_MODES   = hr lr
CLOCK_CORNERS = slow fast

# The routed levels are judged with the sign-off runs' parasitics of each
# corner (CLOCK_PARASITICS=signoff), whose slow corner carries 1.12 times
# the extracted capacitance. The layout's own SPEF is nominal, and at the
# slow corner it read the latest sinks up to 0.18 ns early.
CLOCK_PARASITICS ?= flow
clock_signoff   = $(filter signoff,$(CLOCK_PARASITICS))
clock_spef_at   = $(if $(and $(clock_signoff),$(filter tone_chan deneb_bfa,$(1))),\
  $(SIGNOFF_RUN_$(clock_top_$(1)))/parasitics/$(signoff_corner_$(2)).spef,$(clock_spef_$(1)))
clock_parts_at  = $(if $(and $(clock_signoff),$(filter deneb_bfa,$(1))),\
  $(foreach partition,$(PARTITIONS),$(partition) $(SIGNOFF_RUN_tone_chan)/parasitics/$(signoff_corner_$(2)).spef),\
  $(clock_parts_$(1)))
clock_sig_at    = $(if $(and $(clock_signoff),$(filter tone_chan deneb_bfa,$(1))),$(CHECK_ROOT)/flat/sig/$(2).sig)

clock_top_tone_chan      = tone_chan
clock_top_deneb_bfa      = deneb_bfa
clock_sigs_tone_chan     = $(PART_SIG)
clock_sigs_deneb_bfa     = $(PART_SIG) $(BLOCK_SIG)
clock_sigs_tone_chan_case = $(PART_SIG)
clock_netlists_tone_chan = $(PART_NETLIST)
clock_netlists_deneb_bfa = $(PART_NETLIST) $(BLOCK_NETLIST)
clock_spef_tone_chan     = $(PART_SPEF)
clock_spef_deneb_bfa     = $(BLOCK_PARASITICS)
clock_parts_tone_chan    =
clock_parts_deneb_bfa    = $(foreach partition,$(PARTITIONS),$(partition) $(PART_SPEF))
clock_inputs_deneb_bfa   = adc_* res_tready ring_si ring_shift ring_update ring_capture
clock_outputs_deneb_bfa  = res_tdata* res_tvalid res_tlast ring_so
clock_limits_tone_chan   = --skew 0.5
clock_limits_deneb_bfa   = --skew 0.8 --insertion 4.3 5.1 --partitions $(PARTITIONS) --partition-skew 0.5 \
                           --port-window 0.25 --label "$(if $(clock_signoff),parasitics of the sign-off runs,$(BLOCK_LABEL))"

clock-report: clock-report-tone_chan clock-report-deneb_bfa

# $(1): name, $(2): mode, $(3): corner
define clock_dump
$(CLOCK_DIR)/$(1)/$(2)_$(3).txt: $(clock_sigs_$(1)) $(filter $(CHECK_ROOT)/%,$(strip $(call clock_spef_at,$(1),$(3)))) \
  $(call clock_sig_at,$(1),$(3)) $(SDC_$(clock_top_$(1))) $(ROOT)/scripts/clock_report.tcl
	@mkdir -p $$(@D)
	CLOCK_LIBS="$(CELL_LIB_$(3)) $(SRAM_LIB_$(3))" CLOCK_NETLISTS="$(clock_netlists_$(1))" CLOCK_TOP=$(clock_top_$(1)) \
	CLOCK_MODE=$(2) CLOCK_CORNER=$(3) CLOCK_SDC=$(SDC_$(clock_top_$(1))) CLOCK_SPEF=$(strip $(call clock_spef_at,$(1),$(3))) \
	CLOCK_PARTITION_SPEF="$(strip $(call clock_parts_at,$(1),$(3)))" CLOCK_INPUT_PORTS="$(clock_inputs_$(1))" \
	CLOCK_OUTPUT_PORTS="$(clock_outputs_$(1))" CLOCK_GATE_CELLS="sg13g2_*lgcp_*" CLOCK_DUMP=$$@ \
	  $(CHECK_SESSION) $(ROOT)/scripts/clock_report.tcl > $$(@D)/$(2)_$(3).log 2>&1 || { tail -5 $$(@D)/$(2)_$(3).log; exit 1; }
endef

clock_dumps = $(foreach mode,$(CLOCK_MODES),$(foreach corner,$(CLOCK_CORNERS),$(CLOCK_DIR)/$(1)/$(mode)_$(corner).txt))

# $(1): level
define clock_report
.PHONY: clock-report-$(1)
clock-report-$(1): $(call clock_dumps,$(1)) $(ROOT)/scripts/check_clocks.py
	python3 $(ROOT)/scripts/check_clocks.py $(call clock_dumps,$(1)) $(clock_limits_$(1)) \
	  --report $(CLOCK_DIR)/$(1)/report.txt
endef

$(foreach level,tone_chan deneb_bfa,$(eval $(call clock_report,$(level))))

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

# The routed block with every partition's routed netlist in place of its
# timing view, in each mode and corner. Parasitics come from the sign-off
# runs of both levels (one SPEF for each corner), or with
# FLAT_PARASITICS=flow from the layouts' own extraction.
FLAT_DIR        = $(CHECK_ROOT)/flat
FLAT_MODES      = hr lr shift
FLAT_CORNERS    = slow typ fast
FLAT_PARASITICS ?= signoff
FLAT_NETLISTS   = $(BUILD_ROOT)/tone_chan/netlist/timing/6_final.v $(BUILD_ROOT)/deneb_bfa/netlist/timing/6_final.v

signoff_corner_slow = slow_1p08V_125C
signoff_corner_typ  = typ_1p20V_25C
signoff_corner_fast = fast_1p32V_m40C

# $(1): level, $(2): corner
flat_spef = $(strip $(if $(filter flow,$(FLAT_PARASITICS)),$(BUILD_ROOT)/$(1)/orfs/results/ihp-sg13g2/$(1)/base/6_final.spef,\
  $(SIGNOFF_RUN_$(1))/parasitics/$(signoff_corner_$(2)).spef))

flat_summaries = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/$(mode)_$(corner).txt))

.PHONY: flat-timing
flat-timing: $(flat_summaries) $(ROOT)/scripts/check_flat_timing.py
	python3 $(ROOT)/scripts/check_flat_timing.py $(flat_summaries) --report $(FLAT_DIR)/report.txt \
	  --label "flat timing, parasitics: $(FLAT_PARASITICS)"

# $(1): corner
define flat_corner
$(FLAT_DIR)/sig/$(1).sig: check-inputs-changed
	@mkdir -p $$(@D)
	@sha256sum $(call flat_spef,deneb_bfa,$(1)) $(call flat_spef,tone_chan,$(1)) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_corner,$(corner))))

# $(1): mode, $(2): corner, $(3): folder, $(4): partition SPEF
define flat_run
	@mkdir -p $(3)
	FLAT_LIBS="$(CELL_LIB_$(2)) $(SRAM_LIB_$(2))" FLAT_NETLISTS="$(FLAT_NETLISTS)" FLAT_TOP=deneb_bfa \
	FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=$(SDC_deneb_bfa) FLAT_SPEF=$(call flat_spef,deneb_bfa,$(2)) \
	FLAT_PARTITION_SPEF="$(foreach partition,$(PARTITIONS),$(partition) $(4))" \
	FLAT_SUMMARY=$(3)/$(1)_$(2).txt FLAT_PATHS=$(3)/$(1)_$(2).paths \
	  $(CHECK_SESSION) $(ROOT)/scripts/flat_timing.tcl > $(3)/$(1)_$(2).log 2>&1 || { tail -5 $(3)/$(1)_$(2).log; exit 1; }
endef

# $(1): mode, $(2): corner
define flat_summary
$(FLAT_DIR)/$(1)_$(2).txt: $(FLAT_NETLISTS) $(SDC_deneb_bfa) $(ROOT)/scripts/flat_timing.tcl $(FLAT_DIR)/sig/$(2).sig
	$$(call flat_run,$(1),$(2),$(FLAT_DIR),$(call flat_spef,tone_chan,$(2)))
endef

$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_summary,$(mode),$(corner)))))

# ----------------------------------------------------------------------------
# Capture timing
# ----------------------------------------------------------------------------

# The flat block of the flat timing above, in the scan capture cycle at
# every corner, with constraints that no flow step reads. The endpoints
# that the capture leaves unconstrained on purpose are listed in
# CAPTURE_EXPECTED, and a longer list fails.
CAPTURE_DIR      ?= $(BUILD_ROOT)/checks-capture
CAPTURE_SDC       = $(ROOT)/constraints/deneb_bfa_capture.sdc
CAPTURE_CORNERS   = slow typ fast
CAPTURE_EXPECTED  = $(ROOT)/tests/capture/unconstrained.txt
CAPTURE_SCRIPTS   = $(ROOT)/scripts/capture_timing.tcl $(ROOT)/scripts/flat_timing.tcl $(TOOL_SDC_MESSAGES)
CAPTURE_CHECK     = python3 $(ROOT)/scripts/check_capture_timing.py

# A signature of the netlists and of the corner's parasitics stands for
# the layout's files, which are never made here.
$(CAPTURE_DIR)/sig/%.sig: check-inputs-changed
	@mkdir -p $(@D)
	@sha256sum $(FLAT_NETLISTS) $(call flat_spef,deneb_bfa,$*) $(call flat_spef,tone_chan,$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# $(1): corner, $(2): folder, $(3): netlists
define capture_run
	@mkdir -p $(2)
	FLAT_LIBS="$(CELL_LIB_$(1)) $(SRAM_LIB_$(1))" FLAT_NETLISTS="$(3)" FLAT_TOP=deneb_bfa \
	FLAT_MODE=capture FLAT_CORNER=$(1) FLAT_SDC=$(CAPTURE_SDC) FLAT_SPEF=$(call flat_spef,deneb_bfa,$(1)) \
	FLAT_PARTITION_SPEF="$(foreach partition,$(PARTITIONS),$(partition) $(call flat_spef,tone_chan,$(1)))" \
	FLAT_SUMMARY=$(2)/$(1).txt FLAT_PATHS=$(2)/$(1).paths \
	CAPTURE_SUMMARY=$(2)/$(1).capture CAPTURE_UNCONSTRAINED=$(2)/$(1).unconstrained \
	  $(CHECK_SESSION) $(ROOT)/scripts/capture_timing.tcl > $(2)/$(1).log 2>&1 || { tail -5 $(2)/$(1).log; exit 1; }
endef

# The capture summary is written last, so it stands for the corner's run.
# $(1): corner
define capture_corner
$(CAPTURE_DIR)/$(1).capture: $(CAPTURE_DIR)/sig/$(1).sig $(CAPTURE_SDC) $(CAPTURE_SCRIPTS)
	$$(call capture_run,$(1),$(CAPTURE_DIR),$(FLAT_NETLISTS))
endef

$(foreach corner,$(CAPTURE_CORNERS),$(eval $(call capture_corner,$(corner))))

.PHONY: capture-timing
capture-timing: $(foreach corner,$(CAPTURE_CORNERS),$(CAPTURE_DIR)/$(corner).capture) \
  $(ROOT)/scripts/check_capture_timing.py $(ROOT)/scripts/check_flat_timing.py $(CAPTURE_EXPECTED)
	$(CAPTURE_CHECK) $(CAPTURE_DIR) --baseline $(CAPTURE_EXPECTED) --report $(CAPTURE_DIR)/report.txt \
	  --label "capture timing, $(MEMORY), parasitics: $(FLAT_PARASITICS)"

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# Each check must fail its bad input with the named failure.
CASE_DIR = $(CHECK_ROOT)/cases

check-netlist-cases: scan-shift-fails clock-switch-fails clock-report-fails flat-timing-fails flat-port-fails \
                     clock-switch-settle-fails settle-model-fails \
                     capture-timing-fails sdf-stages-fails views-check-fails antenna-strict-fails notes-check-fails

# One partition flop held out of shift by its scan enable. The edit leaves
# the stitching as it is, so the chains traced from the unchanged netlist
# still hold.
scan-shift-fails: $(SCAN_DIR)/tone_chan/chains.txt $(CHECK_ROOT)/sdf/tone_chan_typ.sdf
	@mkdir -p $(CASE_DIR)/scan
	sed -f $(ROOT)/tests/cases/tone_chan_scan_enable_low.sed $(PART_NETLIST) > $(CASE_DIR)/scan/tone_chan.v
	@printf '%s\n' $(SIM_KIT_MODELS) $(CASE_DIR)/scan/tone_chan.v $(ROOT)/tb/scan_shift_tb.sv > $(CASE_DIR)/scan/files.f
	@log=$(CASE_DIR)/scan/shift.log; status=0; \
	  $(call NETSIM_RUN,$(CASE_DIR)/scan/files.f,scan_shift_tb,typ,+chains=$< \
	    +sdf=$(CHECK_ROOT)/sdf/tone_chan_typ.sdf) > $$log 2>&1 || status=$$?; \
	  grep '^SCAN chain 2 ' $$log || true; \
	  if $(call NETSIM_PASSED,$$log,SCAN PASS) || ! grep -qE '^SCAN chain 2 -> 2 .* [1-9][0-9]* wrong' $$log; then \
	    echo "scan-shift-fails: the flop out of shift was not caught"; exit 1; fi; \
	  echo "scan-shift-fails: the flop out of shift was caught as expected"

# The clk_hr enable clocked on the rising edge must cut a clk_core phase,
# and a clk_lr enable held low must leave a switch unfinished. The cases run
# without delays until the block has a clock tree, because the placed
# block's clk_core passes no pulse with its SDF.
SWITCH_CASE_CORNER ?= none
SWITCH_CASES        = enable_rising lr_enable_stuck
switch_expect_enable_rising   = SWITCH high phase of
switch_expect_lr_enable_stuck = SWITCH hr->lr .*no clk_core from the new source

.PHONY: $(foreach case,$(SWITCH_CASES),clock-switch-fails-$(case))
clock-switch-fails: $(foreach case,$(SWITCH_CASES),clock-switch-fails-$(case))

$(foreach case,$(SWITCH_CASES),clock-switch-fails-$(case)): SWITCH_OFFSETS = 1300
$(foreach case,$(SWITCH_CASES),clock-switch-fails-$(case)): clock-switch-fails-%: $(SWITCH_DIR)/switch_probes.svh $(if $(filter none,$(SWITCH_CASE_CORNER)),,\
  $(CHECK_ROOT)/sdf/deneb_bfa_$(SWITCH_CASE_CORNER).sdf $(CHECK_ROOT)/sdf/tone_chan_$(SWITCH_CASE_CORNER).sdf)
	@mkdir -p $(CASE_DIR)/switch_$*
	sed -f $(ROOT)/tests/cases/deneb_bfa_$*.sed $(BLOCK_NETLIST) > $(CASE_DIR)/switch_$*/deneb_bfa.v
	@log=$(CASE_DIR)/switch_$*/switch_$(SWITCH_CASE_CORNER)_1300.log; \
	  if ( $(call switch_runs,$(CASE_DIR)/switch_$*,$(CASE_DIR)/switch_$*/deneb_bfa.v,$(SWITCH_CASE_CORNER)) ) \
	      > $(CASE_DIR)/switch_$*/summary.log 2>&1 || ! grep -q '$(switch_expect_$*)' $$log; then \
	    cat $(CASE_DIR)/switch_$*/summary.log; echo "clock-switch-fails: $* was not caught"; exit 1; fi; \
	  grep -m2 '$(switch_expect_$*)' $$log; \
	  echo "clock-switch-fails: $* was caught as expected"

# The clk_hr enable fed from the first stage of its synchronizer, so that a
# late settling reaches the mux. The slow corner runs over one clk_hr
# period with one seed, and at least one run must fail on a switch.
SETTLE_CASE_DIR = $(CASE_DIR)/settle

.PHONY: clock-switch-settle-fails
clock-switch-settle-fails: private CHECK_THREADS = 1
clock-switch-settle-fails: SETTLE_CORNERS = slow
clock-switch-settle-fails: SETTLE_OFFSETS = 0:50:8680
clock-switch-settle-fails: SETTLE_SEEDS = 1
clock-switch-settle-fails: $(SWITCH_DIR)/switch_probes.svh $(SETTLE_MODEL) $(ROOT)/scripts/settle_sweep.py \
  $(SETTLE_DIR)/sdf/deneb_bfa_slow.sdf $(CHECK_ROOT)/sdf/tone_chan_slow.sdf \
  $(ROOT)/tests/cases/deneb_bfa_sync_hr_bypass.sed $(ROOT)/scripts/settle_stages.py
	@mkdir -p $(SETTLE_CASE_DIR)
	sed -f $(ROOT)/tests/cases/deneb_bfa_sync_hr_bypass.sed $(BLOCK_NETLIST) > $(SETTLE_CASE_DIR)/bypass.v
	@sed -n '/\\u_clkmux\/en_hr\$$_DFF_N_ /,/;/p' $(SETTLE_CASE_DIR)/bypass.v | grep -q '\.D(\\u_clkmux/u_sync_hr/stage\[0\] )' \
	  || { echo "clock-switch-settle-fails: the edit matched nothing"; exit 1; }
	python3 $(ROOT)/scripts/settle_stages.py --netlist $(SETTLE_CASE_DIR)/bypass.v --top deneb_bfa --models $(SCAN_MODELS) \
	  --count $(SETTLE_STAGES) --model settle_dfrbpq --output $(SETTLE_CASE_DIR)/deneb_bfa.v \
	  --stages $(SETTLE_CASE_DIR)/stages.txt
	@report=$(SETTLE_CASE_DIR)/report.txt; \
	  if ( $(call settle_runs,$(SETTLE_CASE_DIR),$(SETTLE_CASE_DIR)/deneb_bfa.v,$(SETTLE_CASE_DIR)/stages.txt) ) \
	      > $(SETTLE_CASE_DIR)/summary.log 2>&1 || ! grep -q '^FAIL slow offset .*: SWITCH' $$report; then \
	    cat $(SETTLE_CASE_DIR)/summary.log; echo "clock-switch-settle-fails: the bypassed stage was not caught"; exit 1; fi; \
	  grep -m3 '^FAIL slow offset .*: SWITCH' $$report; grep -c '^FAIL slow offset' $$report | sed 's/$$/ runs failed/'; \
	  echo "clock-switch-settle-fails: the bypassed stage was caught as expected"

# One clock leaf of the partition loaded with 0.5 pF
clock_top_tone_chan_case      = tone_chan
clock_netlists_tone_chan_case = $(PART_NETLIST)
clock_spef_tone_chan_case     = $(CASE_DIR)/clocks/tone_chan.spef

$(CASE_DIR)/clocks/tone_chan.spef: $(PART_SIG) $(ROOT)/tests/cases/tone_chan_clock_leaf_load.awk
	@mkdir -p $(@D)
	awk -f $(ROOT)/tests/cases/tone_chan_clock_leaf_load.awk $(PART_SPEF) > $@

clock-report-fails: $(call clock_dumps,tone_chan_case) $(ROOT)/scripts/check_clocks.py
	@report=$(CLOCK_DIR)/tone_chan_case/report.txt; \
	  if python3 $(ROOT)/scripts/check_clocks.py $(filter %.txt,$^) $(clock_limits_tone_chan) --report $$report \
	      > /dev/null || ! grep -q 'FAIL hr/slow: skew .* over 0.5 ns' $$report; then \
	    cat $$report; echo "clock-report-fails: the loaded clock leaf was not caught"; exit 1; fi; \
	  grep -m1 'FAIL hr/slow: skew' $$report; \
	  echo "clock-report-fails: the loaded clock leaf was caught as expected"

$(foreach name,tone_chan deneb_bfa tone_chan_case,$(foreach mode,$(CLOCK_MODES),$(foreach corner,$(CLOCK_CORNERS),\
  $(eval $(call clock_dump,$(name),$(mode),$(corner))))))

# Every partition's wire capacitance times 3 at the slow corner in mode hr
FLAT_CASE_DIR = $(CASE_DIR)/flat

$(FLAT_CASE_DIR)/tone_chan.spef: $(FLAT_DIR)/sig/slow.sig $(ROOT)/tests/cases/spef_caps_x3.awk
	@mkdir -p $(@D)
	awk -f $(ROOT)/tests/cases/spef_caps_x3.awk $(call flat_spef,tone_chan,slow) > $@

.PHONY: flat-timing-fails
flat-timing-fails: $(FLAT_NETLISTS) $(FLAT_CASE_DIR)/tone_chan.spef $(ROOT)/scripts/flat_timing.tcl $(ROOT)/scripts/check_flat_timing.py
	$(call flat_run,hr,slow,$(FLAT_CASE_DIR),$(FLAT_CASE_DIR)/tone_chan.spef)
	@report=$(FLAT_CASE_DIR)/report.txt; \
	  if python3 $(ROOT)/scripts/check_flat_timing.py $(FLAT_CASE_DIR)/hr_slow.txt --report $$report > /dev/null \
	      || ! grep -q '^FAIL hr/slow: setup worst -' $$report; then \
	    cat $$report; echo "flat-timing-fails: the loaded partition wires were not caught"; exit 1; fi; \
	  grep -m1 '^FAIL hr/slow: setup worst' $$report; \
	  echo "flat-timing-fails: the loaded partition wires were caught as expected"

# The delay cell that holds scan_in[17] against its first flop, swapped for
# a plain buffer in the block's netlist, in shift at the fast corner
FLAT_PORT_CASE_DIR = $(CASE_DIR)/flat_port

$(FLAT_PORT_CASE_DIR)/deneb_bfa.v: $(BUILD_ROOT)/deneb_bfa/netlist/timing/6_final.v \
  $(ROOT)/tests/cases/deneb_bfa_scan_hold_buffer.sed
	@mkdir -p $(@D)
	sed -f $(ROOT)/tests/cases/deneb_bfa_scan_hold_buffer.sed $< > $@
	@grep -q 'sg13g2_buf_1 hold8978 (.A(scan_in\[17\])' $@ || { echo "flat-port-fails: the edit matched nothing"; exit 1; }

.PHONY: flat-port-fails
flat-port-fails: FLAT_NETLISTS = $(BUILD_ROOT)/tone_chan/netlist/timing/6_final.v $(FLAT_PORT_CASE_DIR)/deneb_bfa.v
flat-port-fails: $(FLAT_PORT_CASE_DIR)/deneb_bfa.v $(FLAT_DIR)/sig/fast.sig $(ROOT)/scripts/flat_timing.tcl \
  $(ROOT)/scripts/check_flat_timing.py
	$(call flat_run,shift,fast,$(FLAT_PORT_CASE_DIR),$(call flat_spef,tone_chan,fast))
	@report=$(FLAT_PORT_CASE_DIR)/report.txt; \
	  if python3 $(ROOT)/scripts/check_flat_timing.py $(FLAT_PORT_CASE_DIR)/shift_fast.txt --report $$report > /dev/null \
	      || ! grep -q '^FAIL shift/fast: port hold scan_in\[17\] -' $$report; then \
	    cat $$report; echo "flat-port-fails: the short scan_in path was not caught"; exit 1; fi; \
	  grep -m1 '^FAIL shift/fast: port hold scan_in\[17\]' $$report; \
	  echo "flat-port-fails: the short scan_in path was caught as expected"

# Every hold delay cell of the block swapped for a plain buffer, timed in
# the capture cycle at the fast corner. The check itself must also fail a
# missing corner, a summary line that it cannot read and one unconstrained
# endpoint more than expected, each made from the good run's files.
CAPTURE_CASE_DIR = $(CAPTURE_DIR)/cases
CAPTURE_CASES    = hold_cells missing_corner unparsed_line grown

CAPTURE_CASE_NETLISTS = $(BUILD_ROOT)/tone_chan/netlist/timing/6_final.v $(CAPTURE_CASE_DIR)/hold_cells/deneb_bfa.v
capture_files = $(foreach corner,$(1),$(foreach kind,txt capture unconstrained,$(CAPTURE_DIR)/$(corner).$(kind)))

# $(1): case, $(2): options of the check, $(3): expected failure
capture_expect = report=$(CAPTURE_CASE_DIR)/$(1)/report.txt; \
  if $(CAPTURE_CHECK) $(CAPTURE_CASE_DIR)/$(1) --report $$report $(2) > /dev/null || ! grep -q '$(3)' $$report; then \
    cat $$report; echo "capture-timing-fails: $(1) was not caught"; exit 1; fi; \
  grep -m1 '$(3)' $$report; echo "capture-timing-fails: $(1) was caught as expected"

.PHONY: capture-timing-fails
capture-timing-fails: $(foreach corner,$(CAPTURE_CORNERS),$(CAPTURE_DIR)/$(corner).capture) $(CAPTURE_EXPECTED) \
  $(ROOT)/tests/cases/deneb_bfa_hold_cells.sed $(ROOT)/scripts/check_capture_timing.py
	@rm -rf $(CAPTURE_CASE_DIR) && mkdir -p $(foreach case,$(CAPTURE_CASES),$(CAPTURE_CASE_DIR)/$(case))
	sed -f $(ROOT)/tests/cases/deneb_bfa_hold_cells.sed $(BUILD_ROOT)/deneb_bfa/netlist/timing/6_final.v \
	  > $(CAPTURE_CASE_DIR)/hold_cells/deneb_bfa.v
	@if cmp -s $(BUILD_ROOT)/deneb_bfa/netlist/timing/6_final.v $(CAPTURE_CASE_DIR)/hold_cells/deneb_bfa.v; then \
	  echo "capture-timing-fails: the hold cell edit matched nothing"; exit 1; fi
	$(call capture_run,fast,$(CAPTURE_CASE_DIR)/hold_cells,$(CAPTURE_CASE_NETLISTS))
	@$(call capture_expect,hold_cells,--corners fast --baseline $(CAPTURE_EXPECTED),^FAIL capture/fast: hold worst -)
	@ln -s $(call capture_files,slow typ) $(CAPTURE_CASE_DIR)/missing_corner/
	@$(call capture_expect,missing_corner,--baseline $(CAPTURE_EXPECTED),^FAIL .*/fast.txt: missing)
	@ln -s $(call capture_files,typ fast) $(filter-out %.capture,$(call capture_files,slow)) $(CAPTURE_CASE_DIR)/unparsed_line/
	@sed '$$i unconstrained endpoints 8' $(CAPTURE_DIR)/slow.capture > $(CAPTURE_CASE_DIR)/unparsed_line/slow.capture
	@$(call capture_expect,unparsed_line,--baseline $(CAPTURE_EXPECTED),^FAIL .*/slow.capture: unparsed line)
	@ln -s $(call capture_files,$(CAPTURE_CORNERS)) $(CAPTURE_CASE_DIR)/grown/
	@grep -v '^#' $(CAPTURE_EXPECTED) | grep . | sed '$$d' > $(CAPTURE_CASE_DIR)/grown/expected.txt
	@$(call capture_expect,grown,--baseline $(CAPTURE_CASE_DIR)/grown/expected.txt,^FAIL capture/slow: [0-9]* unconstrained endpoints)

# The partition has no synchronizer, so the block's count of first stages
# must stop the SDF filter there.
.PHONY: sdf-stages-fails
sdf-stages-fails: $(CHECK_ROOT)/sdf/tone_chan_typ.sdf $(ROOT)/scripts/sdf_async_stages.py
	@mkdir -p $(CASE_DIR)/sdf
	@if python3 $(ROOT)/scripts/sdf_async_stages.py $< $(CASE_DIR)/sdf/tone_chan_typ.sdf --min 25 \
	    > $(CASE_DIR)/sdf/filter.log 2>&1 || ! grep -q '0 synchronizer first stages found' $(CASE_DIR)/sdf/filter.log; then \
	    cat $(CASE_DIR)/sdf/filter.log; echo "sdf-stages-fails: the missing first stages were not caught"; exit 1; fi
	@cat $(CASE_DIR)/sdf/filter.log
	@echo "sdf-stages-fails: the missing first stages were caught as expected"

# ----------------------------------------------------------------------------
# Strict antenna check
# ----------------------------------------------------------------------------

# The kit's antenna deck counts a diode that joins a gate only through a
# higher metal as protection on every layer. A variant of it, written at
# run time into the build folder, counts a diode only once the layers drawn
# so far join it. It reads the final GDS of each level, the block with the
# partitions merged, and passes on no marker.
ANTENNA_DIR     = $(CHECK_ROOT)/antenna
ANTENNA_THREADS = 6
ANTENNA_PYTHON  = $(or $(PYTHON_EXE),python3)

.PHONY: antenna-strict antenna-strict-fails
antenna-strict: $(foreach level,$(LEVELS),antenna-strict-$(level))

define antenna_level
.PHONY: antenna-strict-$(1)
antenna-strict-$(1):
	$(ANTENNA_PYTHON) $(ROOT)/scripts/antenna_strict.py $(BUILD_ROOT)/$(1)/final/$(1).gds $(1) \
	  $(ANTENNA_DIR)/$(1) --threads $(ANTENNA_THREADS)
endef
$(foreach level,$(LEVELS),$(eval $(call antenna_level,$(level))))

# An inverter with a large Metal2 plate on its input fails without a diode
# and with a diode joined only through Metal3, and passes with the diode on
# the plate. The plate alone, with no gate, must stop the check.
antenna-strict-fails:
	$(ANTENNA_PYTHON) $(ROOT)/scripts/antenna_cases.py $(CASE_DIR)/antenna
	@for case in bare:1 late:1 early:0 empty:2; do \
	  name=$${case%:*}; expect=$${case#*:}; status=0; \
	  $(ANTENNA_PYTHON) $(ROOT)/scripts/antenna_strict.py $(CASE_DIR)/antenna/antenna_$$name.gds antenna_$$name \
	    $(CASE_DIR)/antenna/$$name --threads 1 || status=$$?; \
	  if [ $$status -ne $$expect ]; then \
	    echo "antenna-strict-fails: case $$name ended with status $$status, not $$expect"; exit 1; fi; \
	done; echo "antenna-strict-fails: bare and late caught, early passed, empty stopped, as expected"

# ----------------------------------------------------------------------------
# Cells and power by unit
# ----------------------------------------------------------------------------

# Cells by unit at synthesis and by flow step, and the block's power by unit
# and clock, of a level's build and the block's sign-off run (record of B1).
# The stage databases are read by the place-and-route tool, and the sign-off
# database by OpenROAD.
AREA_BUILD ?= $(BUILD_ROOT)
AREA_RUN   ?= $(BUILD_ROOT)/signoff/deneb_bfa
AREA_DIR   ?= $(BUILD_ROOT)/area_power

.PHONY: area-power
area-power:
	mkdir -p $(AREA_DIR)
	python3 $(ROOT)/scripts/area_power.py $(AREA_BUILD) $(AREA_RUN) --layout-tool $(PNR_EXE) --sram $(SRAM_MACRO) \
	  --threads $(CHECK_THREADS) --work $(AREA_DIR)/work > $(AREA_DIR)/area_power.txt
	@echo "area-power: tables in $(AREA_DIR)/area_power.txt"

# A copy of the run whose power table is cut in the middle of a line must
# stop the script on that line.
AREA_FAILS = $(AREA_DIR)/fails

.PHONY: area-power-fails
area-power-fails:
	rm -rf $(AREA_FAILS) && mkdir -p $(AREA_FAILS)/run/power
	for item in $(AREA_RUN)/*; do [ $$(basename $$item) = power ] || ln -s $$item $(AREA_FAILS)/run/; done
	for item in $(AREA_RUN)/power/*; do \
	  [ $$(basename $$item) = instances.tsv ] || ln -s $$item $(AREA_FAILS)/run/power/; done
	ln -s $(AREA_RUN)/../tone_chan $(AREA_FAILS)/tone_chan
	head -c 20000000 $(AREA_RUN)/power/instances.tsv > $(AREA_FAILS)/run/power/instances.tsv
	@if python3 $(ROOT)/scripts/area_power.py $(AREA_BUILD) $(AREA_FAILS)/run --layout-tool $(PNR_EXE) \
	    --threads $(CHECK_THREADS) --work $(AREA_FAILS)/work > $(AREA_FAILS)/out.txt 2> $(AREA_FAILS)/err.txt; then \
	  echo "area-power-fails: a cut power table passed"; exit 1; fi
	@grep -q "line not understood" $(AREA_FAILS)/err.txt || \
	  { echo "area-power-fails: stopped for another reason:"; cat $(AREA_FAILS)/err.txt; exit 1; }
	@echo "area-power-fails: the cut power table stopped the script, as expected"
