# ============================================================================
# eco.mk
# ECO 1, loop freeze, on the layout of release 1.0
# ============================================================================

# The released RTL, model and testbench stay as they are. ECO 1 patches a
# copy of them, synthesizes the copy for the equivalence proof and changes
# the block's routed database of release 1.0 in spare cells and metal.
ECO_ROOT      = $(BUILD_ROOT)/eco1
ECO_SRC       = $(ECO_ROOT)/src
ECO_PATCH     = $(ROOT)/eco/eco1.patch
ECO_RUNS      = freeze
ECO_RESULTS   = $(ECO_ROOT)/orfs/results/ihp-sg13g2/deneb_bfa/base
ECO_START     = $(call results,deneb_bfa)/6_final
ECO_SOURCES   = $(sort $(wildcard $(ROOT)/rtl/*.sv $(ROOT)/model/*.py $(ROOT)/tb/*.sv \
                  $(ROOT)/tests/*.py $(ROOT)/tests/cases/*.hex)) $(ROOT)/design.json
ECO_RTL       = $(patsubst $(ROOT)/rtl/%,$(ECO_SRC)/rtl/%,$(RTL_SOURCES))
ECO_ORFS      = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=$(FLOW_ROOT)/deneb_bfa/config.mk WORK_HOME=$(ECO_ROOT)/orfs \
                SDC_FILE=$(SDC_deneb_bfa) FLOW_SDC=$(SDC_deneb_bfa)

# The grid's layers keep their shapes, and the nets of the change are
# routed below them.
ECO_FROZEN_LAYERS = TopMetal1 TopMetal2
ECO_TOP_LAYER     = Metal5

# The kit's fanout limit, which a tapped net must keep
ECO_MAX_FANOUT    = 8

.PHONY: eco1 eco1-src eco1-synth eco1-layout eco1-final eco1-views
eco1: eco1-final eco1-views

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------

eco1-src: $(ECO_ROOT)/design.json

$(ECO_ROOT)/sig/src.sig: FORCE
	$(call write_signature,$@,$(ECO_SOURCES) $(ECO_PATCH) $(ROOT)/scripts/eco_design.py)

# The copy is made afresh and must take the patch without fuzz.
$(ECO_ROOT)/design.json: $(ECO_ROOT)/sig/src.sig
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ROOT)/rtl $(ROOT)/model $(ROOT)/tb $(ROOT)/tests $(ECO_SRC)/
	patch -p1 -F0 -d $(ECO_SRC) < $(ECO_PATCH) > $(ECO_ROOT)/patch.log
	python3 $(ROOT)/scripts/eco_design.py $(ROOT)/design.json --copy build/eco1/src \
	  $(foreach run,$(ECO_RUNS),--run $(run)) --out $@

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------

# The release's synthesis, on the patched RTL, against the released
# partition's views
eco1-synth: $(ECO_ROOT)/synth/deneb_bfa.v

$(ECO_ROOT)/sig/synth.sig: FORCE $(ECO_ROOT)/design.json $(SYNTH_DEPENDS_deneb_bfa)
	$(call write_signature,$@,$(ECO_RTL) $(SDC_deneb_bfa) $(SYNTH_SCRIPT) \
	  $(TOOLS_ROOT)/tools.mk $(FLOW_ROOT)/common/synth.mk $(SYNTH_DEPENDS_deneb_bfa))

$(ECO_ROOT)/synth/deneb_bfa.v: $(ECO_ROOT)/sig/synth.sig | $(SYNTH_DEPENDS_deneb_bfa)
	@mkdir -p $(@D)
	printf '%s\n' $(ECO_RTL) > $(@D)/sources.f
	SYNTH_TOP=deneb_bfa SYNTH_OUT=$(@D) SYNTH_SOURCES=$(@D)/sources.f \
	SYNTH_CELL_LIB=$(CELL_LIB_SLOW) SYNTH_MACRO_LIBS="$(SRAM_LIB_SLOW) $(SYNTH_LIBS_deneb_bfa)" \
	SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES_deneb_bfa)" SYNTH_DONT_USE="$(DONT_USE_SYNTH)" \
	SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_CELL_LEF=$(CELL_LEF) \
	SYNTH_SDC=$(SDC_deneb_bfa) SYNTH_SDC_DIR=/opt/signoff \
	  $(call SYNTH_RUN,$(@D)) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	grep -E '^(cells|registers|area|worst slack|total negative slack) ' $(@D)/synth.log

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The change starts from the release's final database, after its ECO stage.
eco1-layout: $(ECO_RESULTS)/6_final.odb

$(ECO_ROOT)/sig/layout.sig: FORCE $(ECO_START).odb
	$(call write_signature,$@,$(ECO_START).odb $(FLOW_ROOT)/deneb_bfa/eco1.tcl $(FLOW_ROOT)/common/eco_util.tcl \
	  $(FLOW_ROOT)/common/extract.tcl $(call COMMON_FLOW,deneb_bfa),$(ECO_FROZEN_LAYERS) $(ECO_TOP_LAYER) $(ECO_MAX_FANOUT))

$(ECO_RESULTS)/6_final.odb: $(ECO_ROOT)/sig/layout.sig
	@mkdir -p $(@D) $(ECO_ROOT)/reports
	cp $(ECO_START).sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) RUN_SCRIPT=$(FLOW_ROOT)/deneb_bfa/eco1.tcl RUN_LOG_NAME_STEM=eco1 ECO_MODES="$(MODES)" \
	  ECO_START=$(ECO_START).odb ECO_DIR=$(ECO_ROOT)/work ECO_REPORT=$(ECO_ROOT)/reports/eco1.rpt \
	  ECO_ODB=$(ECO_RESULTS)/6_final.tmp.odb ECO_DEF=$(ECO_RESULTS)/6_final.def \
	  ECO_FROZEN_LAYERS="$(ECO_FROZEN_LAYERS)" ECO_TOP_LAYER=$(ECO_TOP_LAYER) ECO_MAX_FANOUT=$(ECO_MAX_FANOUT) run > $(ECO_ROOT)/eco1.log 2>&1 \
	  || { tail -20 $(ECO_ROOT)/eco1.log; exit 1; }
	mv $(ECO_RESULTS)/6_final.tmp.odb $@
	sed -n '/^cells added/,$$p' $(ECO_ROOT)/reports/eco1.rpt

# The GDS merge of the stock flow, on the ECO's DEF
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb $(BUILD_ROOT)/tone_chan/final/tone_chan.gds
	rm -f $(ECO_RESULTS)/6_1_merged.gds
	$(ECO_ORFS) do-gds > $(ECO_ROOT)/gds.log 2>&1 || { tail -20 $(ECO_ROOT)/gds.log; exit 1; }

eco1-final: $(foreach kind,def gds v,$(ECO_ROOT)/final/deneb_bfa.$(kind))

$(ECO_ROOT)/final/deneb_bfa.def: $(ECO_RESULTS)/6_final.odb
	@mkdir -p $(@D)
	cp $(ECO_RESULTS)/6_final.def $@

$(ECO_ROOT)/final/deneb_bfa.v: $(ECO_ROOT)/netlist/6_final.v
	@mkdir -p $(@D)
	cp $< $@

$(ECO_ROOT)/final/deneb_bfa.gds: $(ECO_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

# ----------------------------------------------------------------------------
# Netlists and views
# ----------------------------------------------------------------------------

$(ECO_ROOT)/netlist/6_final.v: $(ECO_RESULTS)/6_final.odb $(FLOW_ROOT)/common/write_netlist.tcl
	@mkdir -p $(@D)
	ODB=$< NETLIST=$@ $(PNR_RUN) $(FLOW_ROOT)/common/write_netlist.tcl > $(@D)/6_final.log 2>&1

$(ECO_ROOT)/netlist/timing/6_final.v: $(ECO_RESULTS)/6_final.odb $(FLOW_ROOT)/common/write_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_DIODES=1 ODB=$< NETLIST=$@ $(PNR_RUN) $(FLOW_ROOT)/common/write_netlist.tcl > $(@D)/6_final.log 2>&1

$(foreach corner,$(VIEW_CORNERS),$(ECO_RESULTS)/6_final_spef/$(corner).spef) &: \
  $(ECO_RESULTS)/6_final.odb $(FLOW_ROOT)/common/final_spef.tcl $(FLOW_ROOT)/common/eco_util.tcl \
  $(FLOW_ROOT)/common/extract.tcl
	$(ECO_ORFS) CORNERS="$(VIEW_CORNERS)" RUN_SCRIPT=$(FLOW_ROOT)/common/final_spef.tcl \
	  RUN_LOG_NAME_STEM=6_final_spef run > /dev/null

# Timing views of the changed block, one session for each corner and mode
# $(1): corner
define eco_view_rule
$(ECO_ROOT)/abstract/deneb_bfa_%_$(1).lib: $(ECO_RESULTS)/6_final_spef/$(1).spef $(FLOW_ROOT)/common/abstract.tcl
	@mkdir -p $$(@D)
	grep -v '^ *set_driving_cell' $(SDC_deneb_bfa) > $$(@D)/abstract.sdc
	TIMING_MODE=$$* ABSTRACT_SDC=$$(@D)/abstract.sdc ABSTRACT_DIR=$$(@D) RESULTS=$(ECO_RESULTS) \
	ABSTRACT_VIEW=$$@ ABSTRACT_LEF=$(if $(filter slow,$(1)),1,0) $(ECO_ORFS) CORNERS=$(1) \
	  RUN_SCRIPT=$(FLOW_ROOT)/common/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$*_$(1) run > $$(@D)/abstract_$$*_$(1).log
endef

$(foreach corner,$(VIEW_CORNERS),$(eval $(call eco_view_rule,$(corner))))

$(ECO_ROOT)/abstract/deneb_bfa.lef: $(ECO_ROOT)/abstract/deneb_bfa_hr_slow.lib

# The view that a parent level times in every mode, with scan_en free
# $(1): corner
define eco_scan_free_view
$(ECO_ROOT)/abstract/deneb_bfa_$(1).lib: $(ECO_RESULTS)/6_final_spef/$(1).spef $(FLOW_ROOT)/common/abstract.tcl
	@mkdir -p $$(@D)/scan_free
	grep -v -e '^ *set_driving_cell' -e '^ *set_case_analysis .*scan_en' $(SDC_deneb_bfa) > $$(@D)/scan_free/abstract.sdc
	TIMING_MODE=hr ABSTRACT_SDC=$$(@D)/scan_free/abstract.sdc ABSTRACT_DIR=$$(@D)/scan_free RESULTS=$(ECO_RESULTS) \
	ABSTRACT_VIEW=$$@ ABSTRACT_LEF=0 $(ECO_ORFS) CORNERS=$(1) \
	  RUN_SCRIPT=$(FLOW_ROOT)/common/abstract.tcl RUN_LOG_NAME_STEM=abstract_scan_free_$(1) run > $$(@D)/abstract_$(1).log
endef

$(foreach corner,$(VIEW_CORNERS),$(eval $(call eco_scan_free_view,$(corner))))

eco1-views: $(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(MODES),$(ECO_ROOT)/abstract/deneb_bfa_$(mode)_$(corner).lib) \
  $(ECO_ROOT)/abstract/deneb_bfa_$(corner).lib) $(ECO_ROOT)/abstract/deneb_bfa.lef \
  $(ECO_ROOT)/netlist/6_final.v $(ECO_ROOT)/netlist/timing/6_final.v

# ----------------------------------------------------------------------------
# Own checks of the changed block
# ----------------------------------------------------------------------------

# The netlist checks, flat timing and the strict antenna check of release
# 1.0, run on the ECO's database, netlist, GDS and sign-off run. The
# block's parasitics for the netlist checks are the typical extraction of
# the changed layout.
ECO_SIGNOFF_RUN = $(SIGNOFF_ROOT)/deneb_bfa_eco1
ECO_CHECKS      = CHECK_ROOT=$(ECO_ROOT)/checks BLOCK_RESULTS=$(ECO_RESULTS) BLOCK_STAGE=6_final \
                  BLOCK_NETLIST=$(ECO_ROOT)/netlist/6_final.v BLOCK_SPEF=$(ECO_RESULTS)/6_final_spef/typ.spef \
                  FLAT_NETLISTS="$(BUILD_ROOT)/tone_chan/netlist/timing/6_final.v $(ECO_ROOT)/netlist/timing/6_final.v" \
                  SIGNOFF_RUN_deneb_bfa=$(ECO_SIGNOFF_RUN)

.PHONY: eco1-checks eco1-netlist-checks eco1-flat-timing eco1-antenna-strict eco1-xcheck
eco1-checks: eco1-xcheck eco1-netlist-checks eco1-flat-timing eco1-antenna-strict

eco1-netlist-checks: eco1-views $(BUILD_ROOT)/tone_chan/netlist/6_final.v
	$(MAKE) --no-print-directory -k netlist-checks $(ECO_CHECKS)

eco1-flat-timing: eco1-views $(BUILD_ROOT)/tone_chan/netlist/timing/6_final.v
	$(MAKE) --no-print-directory flat-timing $(ECO_CHECKS)

eco1-antenna-strict: $(ECO_ROOT)/final/deneb_bfa.gds
	$(ANTENNA_PYTHON) $(ROOT)/scripts/antenna_strict.py $< deneb_bfa $(ECO_ROOT)/checks/antenna/deneb_bfa \
	  --threads $(ANTENNA_THREADS)

# The four-state check of the control outputs on the patched RTL
eco1-xcheck: $(ECO_ROOT)/design.json
	$(MAKE) --no-print-directory xcheck XCHECK_DIR=$(ECO_ROOT)/xcheck XCHECK_RTL="$(ECO_RTL)"

# ----------------------------------------------------------------------------
# Freeze run on both RTLs
# ----------------------------------------------------------------------------

# The run of the freeze must fail on the released RTL and pass on the
# patched copy, with the same bench and cases.
.PHONY: eco1-freeze
eco1-freeze: $(ECO_ROOT)/design.json
	$(MAKE) --no-print-directory bench-run BENCH_DIR=$(ECO_ROOT)/freeze/patched BENCH_RTL="$(ECO_RTL)" \
	  BENCH_FILE=$(ECO_SRC)/tb/deneb_bfa_tb.sv BENCH_ARGS="+test=freeze +cases=$(ECO_SRC)/tests/cases" BENCH_EXPECT=pass
	$(MAKE) --no-print-directory bench-run BENCH_DIR=$(ECO_ROOT)/freeze/released BENCH_RTL="$(RTL_SOURCES)" \
	  BENCH_FILE=$(ECO_SRC)/tb/deneb_bfa_tb.sv BENCH_ARGS="+test=freeze +cases=$(ECO_SRC)/tests/cases" BENCH_EXPECT=fail

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# The changed region with the nets of the change highlighted
.PHONY: eco1-picture
eco1-picture: $(ROOT)/doc/images/deneb_bfa_eco1.png

$(ROOT)/doc/images/deneb_bfa_eco1.png: $(ECO_ROOT)/final/deneb_bfa.def $(FLOW_ROOT)/deneb_bfa/eco1_picture.tcl
	@mkdir -p $(@D)
	DEF=$< ECO_REPORT=$(ECO_ROOT)/reports/eco1.rpt PICTURE=$@ PICTURE_RESOLUTION=0.5 QT_QPA_PLATFORM=offscreen \
	PICTURE_LEFS="$(FLOW_TECH_LEF) $(CELL_LEF) $(SRAM_LEF) $(PICTURE_LEFS_deneb_bfa)" \
	  openroad -gui -no_init -threads $(THREADS) $(FLOW_ROOT)/deneb_bfa/eco1_picture.tcl > $(ECO_ROOT)/picture.log 2>&1 \
	  || { tail -5 $(ECO_ROOT)/picture.log; exit 1; }
