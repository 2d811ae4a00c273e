# ============================================================================
# eco.mk
# Metal-only change of the block by a plan script
# ============================================================================

# A plan script (ECO_PLAN) states the registers and spare gates of one
# change. The change is made in the block's final database with spare
# cells and metal alone, and every target below takes the same ECO_PLAN.
ECO_ROOT      = $(BUILD_ROOT)/eco
ECO_RESULTS   = $(ECO_ROOT)/orfs/results/ihp-sg13g2/deneb_bfa/base
ECO_START     = $(call results,deneb_bfa)/6_final
ECO_PLAN_FILE = $(abspath $(ECO_PLAN))
ECO_SCRIPTS   = $(FLOW_ROOT)/common/eco_metal_run.tcl $(FLOW_ROOT)/common/eco_metal.tcl \
                $(FLOW_ROOT)/common/eco_util.tcl $(FLOW_ROOT)/common/extract.tcl
ECO_ORFS      = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=$(call level_file,deneb_bfa,config.mk) WORK_HOME=$(ECO_ROOT)/orfs \
                SDC_FILE=$(SDC_deneb_bfa) FLOW_SDC=$(SDC_deneb_bfa)

# The grid's layers keep their shapes, and the nets of the change are
# routed below them.
ECO_FROZEN_LAYERS = TopMetal1 TopMetal2
ECO_TOP_LAYER     = Metal5

# The kit's fanout limit, which a tapped net must keep
ECO_MAX_FANOUT    = 8

ECO_SETTINGS = ECO_PLAN=$(ECO_PLAN_FILE) ECO_START=$(ECO_START).odb ECO_DIR=$(ECO_ROOT)/work \
               ECO_FROZEN_LAYERS="$(ECO_FROZEN_LAYERS)" ECO_TOP_LAYER=$(ECO_TOP_LAYER) \
               ECO_MAX_FANOUT=$(ECO_MAX_FANOUT) ECO_MODES="$(MODES)"

define eco_plan_given
	@test -n "$(ECO_PLAN)" && test -f "$(ECO_PLAN_FILE)" \
	  || { echo "eco: ECO_PLAN must name a plan script, as in make eco-metal ECO_PLAN=path/to/plan.tcl"; exit 1; }
endef

.PHONY: eco-metal eco-plan eco-final eco-views
eco-metal: eco-final eco-views

# ----------------------------------------------------------------------------
# Dry run
# ----------------------------------------------------------------------------

# The groups and register bits that the plan would take, from the start
# database alone, with no change, routing or timing
eco-plan: $(ECO_START).odb
	$(eco_plan_given)
	@mkdir -p $(ECO_ROOT)/reports
	$(ECO_ORFS) RUN_SCRIPT=$(FLOW_ROOT)/common/eco_metal_run.tcl RUN_LOG_NAME_STEM=eco_plan \
	  $(ECO_SETTINGS) ECO_DRY=1 ECO_REPORT=$(ECO_ROOT)/reports/eco_plan.rpt run > $(ECO_ROOT)/eco_plan.log 2>&1 \
	  || { tail -20 $(ECO_ROOT)/eco_plan.log; exit 1; }
	@cat $(ECO_ROOT)/reports/eco_plan.rpt

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The change starts from the block's final database, after its ECO stage.
$(ECO_ROOT)/sig/layout.sig: FORCE $(ECO_START).odb
	$(eco_plan_given)
	$(call write_signature,$@,$(ECO_START).odb $(ECO_PLAN_FILE) $(ECO_SCRIPTS) \
	  $(call COMMON_FLOW,deneb_bfa),$(ECO_FROZEN_LAYERS) $(ECO_TOP_LAYER) $(ECO_MAX_FANOUT))

$(ECO_RESULTS)/6_final.odb: $(ECO_ROOT)/sig/layout.sig
	@mkdir -p $(@D) $(ECO_ROOT)/reports
	cp $(ECO_START).sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) RUN_SCRIPT=$(FLOW_ROOT)/common/eco_metal_run.tcl RUN_LOG_NAME_STEM=eco_metal \
	  $(ECO_SETTINGS) ECO_REPORT=$(ECO_ROOT)/reports/eco_metal.rpt \
	  ECO_ODB=$(ECO_RESULTS)/6_final.tmp.odb ECO_DEF=$(ECO_RESULTS)/6_final.def run > $(ECO_ROOT)/eco_metal.log 2>&1 \
	  || { tail -20 $(ECO_ROOT)/eco_metal.log; exit 1; }
	mv $(ECO_RESULTS)/6_final.tmp.odb $@
	sed -n '/^violations/,$$p' $(ECO_ROOT)/reports/eco_metal.rpt

# The GDS merge of the stock flow, on the change's DEF
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb $(BUILD_ROOT)/tone_chan/final/tone_chan.gds
	rm -f $(ECO_RESULTS)/6_1_merged.gds
	$(ECO_ORFS) do-gds > $(ECO_ROOT)/gds.log 2>&1 || { tail -20 $(ECO_ROOT)/gds.log; exit 1; }

eco-final: $(foreach kind,def gds v,$(ECO_ROOT)/final/deneb_bfa.$(kind))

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

eco-views: $(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(MODES),$(ECO_ROOT)/abstract/deneb_bfa_$(mode)_$(corner).lib) \
  $(ECO_ROOT)/abstract/deneb_bfa_$(corner).lib) $(ECO_ROOT)/abstract/deneb_bfa.lef \
  $(ECO_ROOT)/netlist/6_final.v $(ECO_ROOT)/netlist/timing/6_final.v

# ----------------------------------------------------------------------------
# Own checks of the changed block
# ----------------------------------------------------------------------------

# The netlist checks and the strict antenna check, run on the change's
# database, netlist and GDS. The block's parasitics for the netlist checks
# are the typical extraction of the changed layout.
ECO_CHECKS = CHECK_ROOT=$(ECO_ROOT)/checks BLOCK_RESULTS=$(ECO_RESULTS) BLOCK_STAGE=6_final \
             BLOCK_NETLIST=$(ECO_ROOT)/netlist/6_final.v BLOCK_SPEF=$(ECO_RESULTS)/6_final_spef/typ.spef

.PHONY: eco-checks eco-netlist-checks eco-antenna-strict
eco-checks: eco-netlist-checks eco-antenna-strict

eco-netlist-checks: eco-views $(BUILD_ROOT)/tone_chan/netlist/6_final.v
	$(MAKE) --no-print-directory -k netlist-checks $(ECO_CHECKS)

eco-antenna-strict: $(ECO_ROOT)/final/deneb_bfa.gds
	$(ANTENNA_PYTHON) $(ROOT)/scripts/antenna_strict.py $< deneb_bfa $(ECO_ROOT)/checks/antenna/deneb_bfa \
	  --threads $(ANTENNA_THREADS)

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# The changed region with the nets of the change highlighted. A change's
# record names its own picture in doc/images by ECO_PICTURE.
ECO_PICTURE ?= $(ECO_ROOT)/deneb_bfa_eco.png

.PHONY: eco-picture
eco-picture: $(ECO_PICTURE)

$(ECO_PICTURE): $(ECO_ROOT)/final/deneb_bfa.def $(FLOW_ROOT)/common/eco_picture.tcl
	@mkdir -p $(@D)
	DEF=$< ECO_REPORT=$(ECO_ROOT)/reports/eco_metal.rpt PICTURE=$@ PICTURE_RESOLUTION=0.5 QT_QPA_PLATFORM=offscreen \
	PICTURE_LEFS="$(FLOW_TECH_LEF) $(CELL_LEF) $(SRAM_LEF) $(PICTURE_LEFS_deneb_bfa)" \
	  openroad -gui -no_init -threads $(THREADS) $(FLOW_ROOT)/common/eco_picture.tcl > $(ECO_ROOT)/picture.log 2>&1 \
	  || { tail -5 $(ECO_ROOT)/picture.log; exit 1; }
