# ============================================================================
# Makefile
# Synthesis and layout of Deneb-BFA
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := all

ROOT       := $(CURDIR)
BUILD_ROOT := $(ROOT)/build
FLOW_ROOT  := $(ROOT)/flow
TOOLS_ROOT := $(ROOT)/tools
THREADS    := 6
PDK_ROOT   ?= /opt/pdk
FLOW_HOME  ?= /opt/orfs/flow
export FLOW_ROOT BUILD_ROOT PDK_ROOT

# On the work machines build/ links to a cache. Where the link leads
# nowhere, as in CI, it is replaced by a plain folder.
$(shell if [ -L build ] && [ ! -d build ]; then rm build; fi; mkdir -p build)

# Memory option. The default is the released build on 512x32 SRAMs. The
# 1024x32 option reads its own sources, settings and sign-off
# configurations, and builds under build/sram1024.
MEMORY ?= 512x32
ifeq ($(MEMORY),1024x32)
include flow/sram1024/option.mk
else ifneq ($(MEMORY),512x32)
$(error MEMORY is 512x32 or 1024x32, not '$(MEMORY)')
endif

include tools/tools.mk
include tools/sim.mk
include flow/common/synth.mk
ifdef OPTION_MEMORY
include $(OPTION_MEMORY)
endif

SRAM_MACRO ?= RM_IHPSG13_2P_512x32_c2_bm_bist

# A level's flow file, from the option's folder where it has one
level_file = $(firstword $(wildcard $(addsuffix /$(2),$(LEVEL_FLOW_$(1)))) $(FLOW_ROOT)/$(1)/$(2))

# Sign-off configuration of each level
SIGNOFF_CONFIG_tone_chan ?= signoff/tone_chan.toml
SIGNOFF_CONFIG_deneb_bfa ?= signoff/deneb_bfa.toml

LEVELS = tone_chan deneb_bfa
MODES  = hr lr shift

# Constraints of each level
SDC_tone_chan ?= $(ROOT)/constraints/tone_chan.sdc
SDC_deneb_bfa ?= $(ROOT)/constraints/deneb_bfa.sdc

# The top is built around the routed partition's views.
PARTITION_VIEWS              = $(BUILD_ROOT)/tone_chan/abstract/tone_chan.lef \
                               $(BUILD_ROOT)/tone_chan/abstract/tone_chan_slow.lib \
                               $(BUILD_ROOT)/tone_chan/abstract/tone_chan_fast.lib
SYNTH_BLACKBOXES_deneb_bfa   = tone_chan
SYNTH_LIBS_deneb_bfa         = $(BUILD_ROOT)/tone_chan/abstract/tone_chan_slow.lib
SYNTH_DEPENDS_deneb_bfa      = $(PARTITION_VIEWS)
LAYOUT_DEPENDS_deneb_bfa     = $(PARTITION_VIEWS) $(BUILD_ROOT)/tone_chan/final/tone_chan.gds
PICTURE_LEFS_deneb_bfa       = $(BUILD_ROOT)/tone_chan/abstract/tone_chan.lef

# Picture scale in um a pixel
PICTURE_RESOLUTION_tone_chan = 1.0
PICTURE_RESOLUTION_deneb_bfa = 2.0

# The README's picture of the routed block, about 1,200 pixels wide
PICTURE_RESOLUTION_SMALL_tone_chan = 1.2
PICTURE_RESOLUTION_SMALL_deneb_bfa = 6.2


LEVEL_TARGETS = synth floorplan place gp cts grt route final report reports picture picture-routed picture-small \
                check gp-checks views equiv
.PHONY: all synth place check check-cases clean \
        $(foreach level,$(LEVELS),$(foreach target,$(LEVEL_TARGETS),$(level)-$(target)))
all: place
synth: $(foreach level,$(LEVELS),$(level)-synth)
place: $(foreach level,$(LEVELS),$(level)-check $(level)-report)
check: check-cases $(foreach level,$(LEVELS),$(level)-check)

# ----------------------------------------------------------------------------
# Signatures
# ----------------------------------------------------------------------------

# A stage runs again when the content of its inputs changes, not their
# dates. Its signature file is rewritten only when the hash of those inputs,
# the signature of the stage before and the tool versions changes.
# $(1): signature file, $(2): input files, $(3): further text
define write_signature
	@mkdir -p $(dir $(1))
	@{ for file in $(sort $(2)); do sha256sum "$$file"; done; printf '%s\n' '$(3)' '$(TOOL_VERSIONS)'; } \
	  | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "changed: $(notdir $(1))"; fi
endef

FORCE:

# ----------------------------------------------------------------------------
# Layout steps
# ----------------------------------------------------------------------------

# Steps of the stock flow, each with the step before it and the project
# files that it reads.
LAYOUT_STEPS = 1_synth 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell \
               2_4_floorplan_pdn 3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp \
               3_4_place_resized 3_5_place_dp 4_1_cts 5_1_grt 5_2_route 5_3_fillcell \
               6_1_fill 6_final

before_2_1_floorplan         = 1_synth
before_2_2_floorplan_macro   = 2_1_floorplan
before_2_3_floorplan_tapcell = 2_2_floorplan_macro
before_2_4_floorplan_pdn     = 2_3_floorplan_tapcell
before_3_1_place_gp_skip_io  = 2_4_floorplan_pdn
before_3_2_place_iop         = 3_1_place_gp_skip_io
before_3_3_place_gp          = 3_2_place_iop
before_3_4_place_resized     = 3_3_place_gp
before_3_5_place_dp          = 3_4_place_resized
before_4_1_cts               = 3_5_place_dp
before_5_1_grt               = 4_1_cts
before_5_2_route             = 5_1_grt
before_5_3_fillcell          = 5_2_route
before_6_1_fill              = 5_3_fillcell
before_6_final               = 6_1_fill

# Stock flow targets of each step, where they are more than do-STEP. The
# last of the floorplan and placement steps also write the copies that the
# next stage reads.
orfs_2_4_floorplan_pdn       = do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
orfs_3_5_place_dp            = do-3_5_place_dp do-3_place do-3_place.sdc
orfs_4_1_cts                 = do-4_1_cts do-4_cts
orfs_5_3_fillcell            = do-5_3_fillcell do-5_route do-5_route.sdc
orfs_6_1_fill                = RUN_SCRIPT=$(FLOW_ROOT)/common/eco.tcl RUN_LOG_NAME_STEM=6_1_fill \
                               ECO_MODES="$(MODES)" run
orfs_6_final                 = do-6_final.sdc do-6_report do-gds
orfs_targets                 = $(or $(orfs_$(1)),do-$(1))

COMMON_FLOW = $(FLOW_ROOT)/common/settings.mk $(call level_file,$(1),config.mk) $(TOOLS_ROOT)/tools.mk \
              $(FLOW_ROOT)/common/layer_rc.tcl $(OPTION_SETTINGS)
inputs_1_synth               = $(BUILD_ROOT)/$(1)/synth/$(1).v $(SDC_$(1)) $(LAYOUT_DEPENDS_$(1))
inputs_2_1_floorplan         = $(call level_file,$(1),pins.tcl) $(FLOW_ROOT)/common/scan_swap.tcl \
                               $(FLOW_ROOT)/common/scan_util.tcl $(wildcard $(call level_file,$(1),columns.tcl))
inputs_2_2_floorplan_macro   = $(call level_file,$(1),floorplan.tcl) $(FLOW_ROOT)/common/macro_util.tcl \
                               $(wildcard $(call level_file,$(1),columns.tcl))
inputs_2_4_floorplan_pdn     = $(call level_file,$(1),pdn.tcl)
inputs_3_3_place_gp          = $(FLOW_ROOT)/common/post_global_place.tcl $(FLOW_ROOT)/common/scan_stitch.tcl \
                               $(FLOW_ROOT)/common/scan_util.tcl $(FLOW_ROOT)/common/spares.tcl \
                               $(FLOW_ROOT)/common/check_place.tcl $(TOOL_SDC_MESSAGES)
inputs_3_4_place_resized     = $(FLOW_ROOT)/common/share_ties.tcl \
                               $(if $(wildcard $(call level_file,$(1),reset_tree.tcl)),$(call level_file,$(1),reset_tree.tcl) $(FLOW_ROOT)/common/buffer_tree.tcl)
inputs_4_1_cts               = $(FLOW_ROOT)/common/pre_cts.tcl $(FLOW_ROOT)/common/post_cts.tcl $(FLOW_ROOT)/common/sram_hold.tcl \
                               $(if $(wildcard $(call level_file,$(1),clock_gates.tcl)),$(FLOW_ROOT)/common/buffer_tree.tcl) \
                               $(wildcard $(foreach file,clock_trunk.tcl clock_gates.tcl post_cts.tcl shift_repair.tcl,\
                                 $(call level_file,$(1),$(file)))) $(OPTION_INPUTS_4_1_cts)
inputs_5_1_grt               = $(FLOW_ROOT)/common/pre_global_route.tcl $(FLOW_ROOT)/common/post_global_route.tcl \
                               $(wildcard $(foreach file,pre_global_route.tcl post_global_route.tcl,$(call level_file,$(1),$(file)))) \
                               $(OPTION_INPUTS_5_1_grt)
inputs_6_1_fill              = $(FLOW_ROOT)/common/eco.tcl $(FLOW_ROOT)/common/eco_util.tcl \
                               $(FLOW_ROOT)/common/extract.tcl

# FLOW_SDC keeps the project's constraints in reach of the hooks, because
# the stock flow drops SDC_FILE after the floorplan.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(call level_file,$(1),config.mk) WORK_HOME=$(BUILD_ROOT)/$(1)/orfs \
       SDC_FILE=$(SDC_$(1)) FLOW_SDC=$(SDC_$(1))
results = $(BUILD_ROOT)/$(1)/orfs/results/ihp-sg13g2/$(1)/base

# The stock flow reads the netlist and constraints as its own synthesis
# results.
define import_netlist
	@mkdir -p $(call results,$(1))
	cp $(BUILD_ROOT)/$(1)/synth/$(1).v $(call results,$(1))/1_2_yosys.v
	cp $(SDC_$(1)) $(call results,$(1))/1_2_yosys.sdc
endef

# $(1): level, $(2): step
define layout_step
$(BUILD_ROOT)/$(1)/sig/$(2).sig: FORCE $(if $(before_$(2)),$(BUILD_ROOT)/$(1)/sig/$(before_$(2)).sig) \
  $(filter $(BUILD_ROOT)/%,$(call inputs_$(2),$(1)))
	$$(call write_signature,$$@,$(call inputs_$(2),$(1)) $(call COMMON_FLOW,$(1)) \
	  $(if $(before_$(2)),$(BUILD_ROOT)/$(1)/sig/$(before_$(2)).sig))

$(call results,$(1))/$(2).odb: $(BUILD_ROOT)/$(1)/sig/$(2).sig $(if $(before_$(2)),$(call results,$(1))/$(before_$(2)).odb) \
  | $(BUILD_ROOT)/$(1)/synth/$(1).v $(LAYOUT_DEPENDS_$(1))
	$(if $(filter 1_synth,$(2)),$$(call import_netlist,$(1)))
	$$(call ORFS,$(1)) $(call orfs_targets,$(2))
endef

# ----------------------------------------------------------------------------
# Reports and views
# ----------------------------------------------------------------------------

REPORT_STAGES = 3_5_place_dp 4_1_cts 5_1_grt 6_final
VIEW_CORNERS  = slow typ fast

# Timing of one saved stage in each mode
# $(1): level, $(2): stage
define stage_report
$(BUILD_ROOT)/$(1)/reports/$(2)_%.rpt: $(call results,$(1))/$(2).odb $(FLOW_ROOT)/common/report_stage.tcl \
  $(if $(filter 6_final,$(2)),$(foreach corner,slow fast,$(call results,$(1))/6_final_spef/$(corner).spef))
	@mkdir -p $$(@D)
	TIMING_MODE=$$* REPORT_STAGE=$(2) RESULTS=$(call results,$(1)) REPORT=$$@ $(call ORFS,$(1)) \
	  RUN_SCRIPT=$(FLOW_ROOT)/common/report_stage.tcl RUN_LOG_NAME_STEM=report_$(2)_$$* run > /dev/null
	@head -9 $$@
endef

# Timing views of a routed level, one session for each corner and mode, and
# its LEF from the first. The constraints lose the driving cells of the slow
# library.
# $(1): level, $(2): corner
#
# The flow's settings give the block the partition's views of the slow and
# fast corners only, so its typical sessions get the partition's typical
# view here. Without it the block's typical views lost every arc through
# the partitions.
view_libs_deneb_bfa_typ = ADDITIONAL_TYP_LIBS="$$(SRAM_LIB_typ) $(BUILD_ROOT)/tone_chan/abstract/tone_chan_typ.lib"
view_deps_deneb_bfa_typ = $(BUILD_ROOT)/tone_chan/abstract/tone_chan_typ.lib

define view_rule
$(BUILD_ROOT)/$(1)/abstract/$(1)_%_$(2).lib: $(call results,$(1))/6_final_spef/$(2).spef $(FLOW_ROOT)/common/abstract.tcl \
  $(view_deps_$(1)_$(2))
	@mkdir -p $$(@D)
	grep -v '^ *set_driving_cell' $(SDC_$(1)) > $$(@D)/abstract.sdc
	TIMING_MODE=$$* ABSTRACT_SDC=$$(@D)/abstract.sdc ABSTRACT_DIR=$$(@D) RESULTS=$(call results,$(1)) \
	ABSTRACT_VIEW=$$@ ABSTRACT_LEF=$(if $(filter slow,$(2)),1,0) $(call ORFS,$(1)) CORNERS=$(2) $(view_libs_$(1)_$(2)) \
	  RUN_SCRIPT=$(FLOW_ROOT)/common/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$*_$(2) run > $$(@D)/abstract_$$*_$(2).log

# The view that a parent level times in every mode. Its constraints leave
# scan_en free, so that it holds the functional arcs and those of the scan
# ports. Written in mode hr, whose clock period does not enter the arcs.
$(BUILD_ROOT)/$(1)/abstract/$(1)_$(2).lib: $(call results,$(1))/6_final_spef/$(2).spef $(FLOW_ROOT)/common/abstract.tcl \
  $(view_deps_$(1)_$(2))
	@mkdir -p $$(@D)/scan_free
	grep -v -e '^ *set_driving_cell' -e '^ *set_case_analysis .*scan_en' $(SDC_$(1)) > $$(@D)/scan_free/abstract.sdc
	@if grep -q '^ *set_case_analysis .*scan_en' $$(@D)/scan_free/abstract.sdc; then \
	  echo "views: scan_en is still constrained in $$(@D)/scan_free/abstract.sdc"; exit 1; fi
	TIMING_MODE=hr ABSTRACT_SDC=$$(@D)/scan_free/abstract.sdc ABSTRACT_DIR=$$(@D)/scan_free RESULTS=$(call results,$(1)) \
	ABSTRACT_VIEW=$$@ ABSTRACT_LEF=0 $(call ORFS,$(1)) CORNERS=$(2) $(view_libs_$(1)_$(2)) \
	  RUN_SCRIPT=$(FLOW_ROOT)/common/abstract.tcl RUN_LOG_NAME_STEM=abstract_scan_free_$(2) run > $$(@D)/abstract_$(2).log
endef

$(BUILD_ROOT)/tone_chan/abstract/tone_chan.lef: $(BUILD_ROOT)/tone_chan/abstract/tone_chan_hr_slow.lib

# Parasitics of the final layout as sign-off extracts them, one SPEF for
# each corner, for the views and the stage reports
# $(1): level
define final_spef_rule
$(foreach corner,$(VIEW_CORNERS),$(call results,$(1))/6_final_spef/$(corner).spef) &: \
  $(call results,$(1))/6_final.odb $(FLOW_ROOT)/common/final_spef.tcl \
  $(FLOW_ROOT)/common/eco_util.tcl $(FLOW_ROOT)/common/extract.tcl
	$(call ORFS,$(1)) CORNERS="$(VIEW_CORNERS)" RUN_SCRIPT=$(FLOW_ROOT)/common/final_spef.tcl \
	  RUN_LOG_NAME_STEM=6_final_spef run > /dev/null
endef

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The final layout's netlist by default. Scan is held off and the scan
# outputs, which the RTL ties low, are left out of the comparison.
EQUIV_STAGE              ?= 6_final
EQUIV_CLOCKS_tone_chan    = clk_core
EQUIV_CLOCKS_deneb_bfa    = clk_hr clk_lr clk_sys ring_clk scan_clk
EQUIV_CONSTANTS           = scan_en: 0
EQUIV_REMOVE_PORTS        = scan_out
EQUIV_LIBS_tone_chan      = $(CELL_LIB_SLOW) $(SRAM_LIB_SLOW)
EQUIV_LIBS_deneb_bfa      = $(CELL_LIB_SLOW) $(SRAM_LIB_SLOW) $(SYNTH_LIBS_deneb_bfa)

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

define level_rules
$(1)-synth: $(BUILD_ROOT)/$(1)/synth/$(1).v

$(BUILD_ROOT)/$(1)/sig/synth.sig: FORCE $(SYNTH_DEPENDS_$(1))
	$$(call write_signature,$$@,$(RTL_SOURCES) $(SDC_$(1)) $(SYNTH_SCRIPT) \
	  $(TOOLS_ROOT)/tools.mk $(FLOW_ROOT)/common/synth.mk $(SYNTH_DEPENDS_$(1)) $(OPTION_SYNTH_INPUTS))

$(BUILD_ROOT)/$(1)/synth/$(1).v: $(BUILD_ROOT)/$(1)/sig/synth.sig | $(SYNTH_DEPENDS_$(1))
	@mkdir -p $$(@D)
	printf '%s\n' $(RTL_SOURCES) > $$(@D)/sources.f
	SYNTH_TOP=$(1) SYNTH_OUT=$$(@D) SYNTH_SOURCES=$$(@D)/sources.f \
	SYNTH_CELL_LIB=$(CELL_LIB_SLOW) SYNTH_MACRO_LIBS="$(SRAM_LIB_SLOW) $(SYNTH_LIBS_$(1))" \
	SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES_$(1))" SYNTH_DONT_USE="$(DONT_USE_SYNTH)" \
	SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_CELL_LEF=$(CELL_LEF) \
	SYNTH_SDC=$(SDC_$(1)) SYNTH_SDC_DIR=/opt/signoff \
	  $(call SYNTH_RUN,$$(@D)) > $$(@D)/synth.log 2>&1 || { tail -20 $$(@D)/synth.log; exit 1; }
	grep -E '^(cells|registers|area|worst slack|total negative slack) ' $$(@D)/synth.log

$(foreach step,$(LAYOUT_STEPS),$$(eval $$(call layout_step,$(1),$(step))))

$(1)-floorplan: $(call results,$(1))/2_4_floorplan_pdn.odb
$(1)-place: $(BUILD_ROOT)/$(1)/place/$(1).def
$(1)-gp: $(call results,$(1))/3_3_place_gp.odb
$(1)-cts: $(call results,$(1))/4_1_cts.odb
$(1)-grt: $(call results,$(1))/5_1_grt.odb
$(1)-route: $(call results,$(1))/5_3_fillcell.odb
$(1)-final: $(foreach kind,def gds v,$(BUILD_ROOT)/$(1)/final/$(1).$(kind))

$(BUILD_ROOT)/$(1)/final/$(1).%: $(call results,$(1))/6_final.odb
	@mkdir -p $$(@D)
	cp $(call results,$(1))/6_final.$$* $$@

$(BUILD_ROOT)/$(1)/place/$(1).def: $(call results,$(1))/3_5_place_dp.odb $(FLOW_ROOT)/common/write_def.tcl
	@mkdir -p $$(@D)
	ODB=$$< DEF=$$@ $(PNR_RUN) $(FLOW_ROOT)/common/write_def.tcl > $$(@D)/write_def.log 2>&1

$(1)-report: $(foreach mode,$(MODES),$(BUILD_ROOT)/$(1)/reports/3_5_place_dp_$(mode).rpt)
$(1)-reports: $(foreach stage,$(REPORT_STAGES),$(foreach mode,$(MODES),$(BUILD_ROOT)/$(1)/reports/$(stage)_$(mode).rpt))
$(foreach stage,$(REPORT_STAGES),$$(eval $$(call stage_report,$(1),$(stage))))

$(1)-picture: $(ROOT)/doc/images/$(1)$(PICTURE_TAG)_placed.png
$(1)-picture-routed: $(ROOT)/doc/images/$(1)$(PICTURE_TAG)_routed.png
$(1)-picture-small: $(ROOT)/doc/images/$(1)$(PICTURE_TAG)_small.png
$(ROOT)/doc/images/$(1)$(PICTURE_TAG)_placed.png: $(BUILD_ROOT)/$(1)/place/$(1).def $(FLOW_ROOT)/common/picture.tcl
$(ROOT)/doc/images/$(1)$(PICTURE_TAG)_routed.png: $(BUILD_ROOT)/$(1)/final/$(1).def $(FLOW_ROOT)/common/picture.tcl
$(ROOT)/doc/images/$(1)$(PICTURE_TAG)_small.png: $(BUILD_ROOT)/$(1)/final/$(1).def $(FLOW_ROOT)/common/picture.tcl
$(ROOT)/doc/images/$(1)$(PICTURE_TAG)_small.png: PICTURE_RESOLUTION_$(1) = $(PICTURE_RESOLUTION_SMALL_$(1))
$(ROOT)/doc/images/$(1)$(PICTURE_TAG)_%.png:
	@mkdir -p $$(@D)
	DEF=$$< PICTURE=$$@ PICTURE_RESOLUTION=$$(PICTURE_RESOLUTION_$(1)) QT_QPA_PLATFORM=offscreen \
	PICTURE_LEFS="$(FLOW_TECH_LEF) $(CELL_LEF) $(SRAM_LEF) $(PICTURE_LEFS_$(1))" \
	  openroad -exit -no_init -threads $(THREADS) $(FLOW_ROOT)/common/picture.tcl > $(BUILD_ROOT)/$(1)/picture_$$*.log 2>&1

$(1)-views: $(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(MODES),$(BUILD_ROOT)/$(1)/abstract/$(1)_$(mode)_$(corner).lib) \
  $(BUILD_ROOT)/$(1)/abstract/$(1)_$(corner).lib)
$(foreach corner,$(VIEW_CORNERS),$$(eval $$(call view_rule,$(1),$(corner))))
$$(eval $$(call final_spef_rule,$(1)))

$(1)-equiv: $(BUILD_ROOT)/$(1)/equiv/$(EQUIV_STAGE).verdict
$(BUILD_ROOT)/$(1)/equiv/%.verdict: $(BUILD_ROOT)/$(1)/netlist/%.v $(TOOLS_ROOT)/equiv.sh $(ROOT)/scripts/strip_ports.py
	@mkdir -p $$(@D)
	printf '%s\n' $(RTL_SOURCES) > $$(@D)/sources.f
	$(call EQUIV_RUN,$(1),$$<,$$(@D)/$$*,$$(@D)/sources.f) > $$@.new || { cat $$@.new; exit 1; }
	mv $$@.new $$@
	@cat $$@

$(BUILD_ROOT)/$(1)/netlist/%.v: $(call results,$(1))/%.odb $(FLOW_ROOT)/common/write_netlist.tcl
	@mkdir -p $$(@D)
	ODB=$$< NETLIST=$$@ $(PNR_RUN) $(FLOW_ROOT)/common/write_netlist.tcl > $$(@D)/$$*.log 2>&1

$(BUILD_ROOT)/$(1)/netlist/timing/%.v: $(call results,$(1))/%.odb $(FLOW_ROOT)/common/write_netlist.tcl
	@mkdir -p $$(@D)
	NETLIST_DIODES=1 ODB=$$< NETLIST=$$@ $(PNR_RUN) $(FLOW_ROOT)/common/write_netlist.tcl > $$(@D)/$$*.log 2>&1

$(1)-gp-checks: $(foreach mode,$(MODES),$(BUILD_ROOT)/$(1)/reports/check_place_gp_$(mode).rpt)
$(BUILD_ROOT)/$(1)/reports/check_place_gp_%.rpt: $(call results,$(1))/3_3_place_gp.odb $(FLOW_ROOT)/common/check_stage.tcl \
  $(FLOW_ROOT)/common/check_place.tcl $(TOOL_SDC_MESSAGES)
	@mkdir -p $$(@D)
	TIMING_MODE=$$* RESULTS=$(call results,$(1)) CHECK_STAGE=3_3_place_gp CHECK_REPORT=$$@ $(call ORFS,$(1)) \
	  RUN_SCRIPT=$(FLOW_ROOT)/common/check_stage.tcl RUN_LOG_NAME_STEM=check_place_gp_$$* run > /dev/null
	@cat $$@

$(1)-check: $(BUILD_ROOT)/$(1)/place/$(1).def
	python3 $(ROOT)/scripts/check_floorplan.py --level $(1) --def $$< --config $(call level_file,$(1),config.mk) $(CHECK_FLOORPLAN_OPTION) \
	  $(foreach lef,$(FLOW_TECH_LEF) $(CELL_LEF) $(SRAM_LEF) $(PICTURE_LEFS_$(1)),--lef $(lef)) --chains $(BUILD_ROOT)/$(1)/orfs/reports/ihp-sg13g2/$(1)/base/scan_chains.rpt
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))
.PRECIOUS: $(foreach level,$(LEVELS),$(BUILD_ROOT)/$(level)/netlist/%.v)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The partition through global placement with the design checks of every
# mode, the equivalence of that netlist to the RTL, and the checker cases.
.PHONY: ci-flow
ci-flow: tone_chan-gp tone_chan-gp-checks check-cases
	$(MAKE) --no-print-directory tone_chan-equiv EQUIV_STAGE=3_3_place_gp

# ----------------------------------------------------------------------------
# Checker cases
# ----------------------------------------------------------------------------

# The floorplan checker must pass the pins of a placed partition and must
# fail the same pins with one moved to a short edge.
CHECK_PINS = python3 $(ROOT)/scripts/check_floorplan.py --level tone_chan --config $(call level_file,tone_chan,config.mk) $(CHECK_FLOORPLAN_OPTION) \
             $(foreach lef,$(FLOW_TECH_LEF) $(CELL_LEF) $(SRAM_LEF),--lef $(lef)) --only size,macros,pins,layers

# Each bad input runs the partition's flow through global placement in a
# folder of its own, which must stop there with the named failure in the
# check's report.
CASE_ROOT  = $(BUILD_ROOT)/cases
CASE_STEPS = 1_synth 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn \
             3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp
FLOW_CASES = unmatched unconstrained macro_overlap supply_open

case_sdc_unmatched         = $(ROOT)/tests/cases/tone_chan_unmatched.sdc
case_expect_unmatched      = FAIL sdc: .*cfg_tone_phase
case_sdc_unconstrained     = $(ROOT)/tests/cases/tone_chan_unconstrained.sdc
case_expect_unconstrained  = FAIL setup: unconstrained endpoints: amp_
case_flow_macro_overlap    = MACRO_PLACEMENT_TCL=$(ROOT)/tests/cases/tone_chan_macro_overlap.tcl
case_expect_macro_overlap  = FAIL macro: .* overlaps
case_flow_supply_open      = PDN_TCL=$(ROOT)/tests/cases/tone_chan_pdn_no_array.tcl
case_expect_supply_open    = FAIL supply: .*VDDARRAY! is not connected

.PHONY: check-cases check-pin-cases
check-cases: check-pin-cases $(foreach case,$(FLOW_CASES),check-case-$(case)) check-case-equiv

check-pin-cases:
	$(CHECK_PINS) --def $(ROOT)/tests/cases/tone_chan_pins.def
	@status=0; $(CHECK_PINS) --def $(ROOT)/tests/cases/tone_chan_pin_west.def > $(BUILD_ROOT)/pin_west.out || status=$$?; \
	  cat $(BUILD_ROOT)/pin_west.out; \
	  if [ $$status -ne 1 ] || ! grep -q 'FAIL tone_chan: pins: amp_valid on the west edge' $(BUILD_ROOT)/pin_west.out; then \
	    echo "check-cases: the pin on the west edge was not caught"; exit 1; fi; \
	  echo "check-cases: the pin on the west edge was caught as expected"

# $(1): case
define flow_case
.PHONY: check-case-$(1)
check-case-$(1): $(BUILD_ROOT)/tone_chan/synth/tone_chan.v
	@rm -rf $(CASE_ROOT)/$(1)
	@mkdir -p $(CASE_ROOT)/$(1)/results/ihp-sg13g2/tone_chan/base
	@cp $$< $(CASE_ROOT)/$(1)/results/ihp-sg13g2/tone_chan/base/1_2_yosys.v
	@echo 'source $(or $(case_sdc_$(1)),$(SDC_tone_chan))' > $(CASE_ROOT)/$(1)/results/ihp-sg13g2/tone_chan/base/1_2_yosys.sdc
	@status=0; $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(call level_file,tone_chan,config.mk) \
	  WORK_HOME=$(CASE_ROOT)/$(1) SDC_FILE=$(or $(case_sdc_$(1)),$(SDC_tone_chan)) \
	  FLOW_SDC=$(or $(case_sdc_$(1)),$(SDC_tone_chan)) $(case_flow_$(1)) \
	  $(foreach step,$(CASE_STEPS),$(call orfs_targets,$(step))) > $(CASE_ROOT)/$(1)/flow.log 2>&1 || status=$$$$?; \
	  report=$(CASE_ROOT)/$(1)/reports/ihp-sg13g2/tone_chan/base/check_place_hr.rpt; \
	  grep -hE '$(case_expect_$(1))' $$$$report 2>/dev/null | head -4; \
	  if [ $$$$status -eq 0 ] || ! grep -qE '$(case_expect_$(1))' $$$$report 2>/dev/null; then \
	    tail -5 $(CASE_ROOT)/$(1)/flow.log; echo "check-cases: $(1) was not caught"; exit 1; fi; \
	  echo "check-cases: $(1) was caught as expected"
endef

$(foreach case,$(FLOW_CASES),$(eval $(call flow_case,$(case))))

# The equivalence check must fail the placed netlist with one gate changed.
.PHONY: check-case-equiv
check-case-equiv: $(BUILD_ROOT)/tone_chan/netlist/3_3_place_gp.v
	@mkdir -p $(CASE_ROOT)/equiv
	printf '%s\n' $(RTL_SOURCES) > $(CASE_ROOT)/equiv/sources.f
	@status=0; EQUIV_MUTATION=$(ROOT)/tests/cases/tone_chan_nand_to_nor.sed \
	  $(call EQUIV_RUN,tone_chan,$<,$(CASE_ROOT)/equiv/run,$(CASE_ROOT)/equiv/sources.f) \
	  > $(CASE_ROOT)/equiv/verdict || status=$$?; cat $(CASE_ROOT)/equiv/verdict; \
	  if [ $$status -ne 1 ]; then echo "check-cases: the changed gate was not caught"; exit 1; fi; \
	  echo "check-cases: the changed gate was caught as expected"

# The checks before detailed routing must stop a global route whose layers
# are cut to a tenth of their tracks, and one held to a setup slack that it
# cannot reach. They start from the partition's clock tree, so they are not
# part of check-cases.
ROUTE_CASES = overflow setup
route_case_overflow = GRT_ADJUST_METAL2=0.90 GRT_ADJUST_METAL3=0.90 GRT_ADJUST_UPPER=0.80
route_expect_overflow = $(ROUTE_OVERFLOW_MESSAGE) global route: [0-9]* congested places
route_case_setup = GRT_MIN_SETUP_SLACK=5.0
route_expect_setup = $(ROUTE_SETUP_MESSAGE) global route: worst setup slack .* below 5.0 ns

.PHONY: check-route-cases
check-route-cases: $(foreach case,$(ROUTE_CASES),check-case-$(case))

# $(1): case
define route_case
.PHONY: check-case-$(1)
check-case-$(1): $(call results,tone_chan)/4_1_cts.odb
	@rm -rf $(CASE_ROOT)/$(1)
	@mkdir -p $(CASE_ROOT)/$(1)/results/ihp-sg13g2/tone_chan
	@cp -r $(call results,tone_chan) $(CASE_ROOT)/$(1)/results/ihp-sg13g2/tone_chan/
	@status=0; $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(call level_file,tone_chan,config.mk) \
	  WORK_HOME=$(CASE_ROOT)/$(1) SDC_FILE=$(SDC_tone_chan) FLOW_SDC=$(SDC_tone_chan) \
	  $(route_case_$(1)) do-5_1_grt > $(CASE_ROOT)/$(1)/flow.log 2>&1 || status=$$$$?; \
	  log=$(CASE_ROOT)/$(1)/logs/ihp-sg13g2/tone_chan/base/5_1_grt.log; \
	  grep -hE '$(route_expect_$(1))' $$$$log 2>/dev/null | head -1; \
	  if [ $$$$status -eq 0 ] || ! grep -qE '$(route_expect_$(1))' $$$$log 2>/dev/null; then \
	    echo "check-cases: the route case $(1) was not caught"; exit 1; fi; \
	  echo "check-cases: the route case $(1) was caught as expected"
endef

$(foreach case,$(ROUTE_CASES),$(eval $(call route_case,$(case))))

# The block's clock tree must stop when the delay cells cannot bring the
# middle of its insertion to the target, here one below the tree's own.
.PHONY: check-case-insertion
check-case-insertion: $(call results,deneb_bfa)/3_5_place_dp.odb
	@rm -rf $(CASE_ROOT)/insertion
	@mkdir -p $(CASE_ROOT)/insertion/results/ihp-sg13g2/deneb_bfa
	@cp -r $(call results,deneb_bfa) $(CASE_ROOT)/insertion/results/ihp-sg13g2/deneb_bfa/
	@status=0; $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(call level_file,deneb_bfa,config.mk) \
	  WORK_HOME=$(CASE_ROOT)/insertion SDC_FILE=$(SDC_deneb_bfa) FLOW_SDC=$(SDC_deneb_bfa) \
	  CLOCK_INSERTION_TARGET=2.0 do-4_1_cts > $(CASE_ROOT)/insertion/flow.log 2>&1 || status=$$?; \
	  log=$(CASE_ROOT)/insertion/logs/ihp-sg13g2/deneb_bfa/base/4_1_cts.log; \
	  grep -hE 'clock trunk: middle .* not within' $$log 2>/dev/null | head -1; \
	  if [ $$status -eq 0 ] || ! grep -qE 'clock trunk: middle .* not within' $$log 2>/dev/null; then \
	    echo "check-cases: the missed insertion target was not caught"; exit 1; fi; \
	  echo "check-cases: the missed insertion target was caught as expected"

# The ECO stage must mend a hold miss at one SRAM address pin of the routed
# partition, which the case's constraints make 0.21 ns short at the fast
# corner. It runs on a copy of the partition's results, and the report must
# show the pin met in every mode and corner after at least one change.
# With ECO_REPAIR=0 the stage only times the layout, and the case fails.
ECO_CASE_PIN ?= u_accum/u_sum3/u_mem/A_ADDR[1]
ECO_CASE_SDC ?= $(ROOT)/tests/cases/tone_chan_eco_hold.sdc

.PHONY: check-case-eco
check-case-eco: $(call results,tone_chan)/5_3_fillcell.odb
	@rm -rf $(CASE_ROOT)/eco
	@mkdir -p $(CASE_ROOT)/eco/results/ihp-sg13g2/tone_chan
	@cp -r $(call results,tone_chan) $(CASE_ROOT)/eco/results/ihp-sg13g2/tone_chan/
	@status=0; $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(call level_file,tone_chan,config.mk) \
	  WORK_HOME=$(CASE_ROOT)/eco SDC_FILE=$(ECO_CASE_SDC) \
	  FLOW_SDC=$(ECO_CASE_SDC) ECO_REPORT_PINS='$(ECO_CASE_PIN)' \
	  $(orfs_6_1_fill) > $(CASE_ROOT)/eco/flow.log 2>&1 || status=$$?; \
	  if [ $$status -ne 0 ]; then tail -5 $(CASE_ROOT)/eco/flow.log; echo "check-cases: the ECO stage failed"; exit 1; fi; \
	  python3 $(ROOT)/scripts/check_eco.py --report $(CASE_ROOT)/eco/reports/ihp-sg13g2/tone_chan/base/eco.rpt \
	    --pin '$(ECO_CASE_PIN)' --modes $(MODES) --corners slow fast || { echo "check-cases: the hold miss was not mended"; exit 1; }; \
	  echo "check-cases: the hold miss was mended as expected"

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------

# Views of both levels for chip integration. The SPEF of each corner is
# the one that the level's sign-off run extracted and timed, so a level's
# sign-off must have run first. The netlist keeps the antenna diodes, whose
# pins the SPEF names. The constraints are one file for all three modes,
# selected by TIMING_MODE, and they source the sign-off helper
# /opt/signoff/sdc.tcl.
HANDOFF_ROOT = $(BUILD_ROOT)/handoff
SIGNOFF_RUN_tone_chan ?= $(BUILD_ROOT)/signoff/tone_chan
SIGNOFF_RUN_deneb_bfa ?= $(BUILD_ROOT)/signoff/deneb_bfa

HANDOFF_FROM_tone_chan = $(BUILD_ROOT)/tone_chan
HANDOFF_FROM_deneb_bfa = $(BUILD_ROOT)/deneb_bfa
HANDOFF_DEPS_tone_chan = tone_chan-final tone_chan-views $(BUILD_ROOT)/tone_chan/netlist/timing/6_final.v
HANDOFF_DEPS_deneb_bfa = deneb_bfa-final deneb_bfa-views $(BUILD_ROOT)/deneb_bfa/abstract/deneb_bfa.lef \
                         $(BUILD_ROOT)/deneb_bfa/netlist/timing/6_final.v
HANDOFF_RUN_tone_chan  = $(SIGNOFF_RUN_tone_chan)
HANDOFF_RUN_deneb_bfa  = $(SIGNOFF_RUN_deneb_bfa)

# $(1): level
# The block's capture-cycle constraints, which no view carries
HANDOFF_CAPTURE_SDC_deneb_bfa = $(ROOT)/constraints/deneb_bfa_capture.sdc

define handoff_rules
.PHONY: handoff-$(1)
handoff-$(1): $(HANDOFF_DEPS_$(1))
	@rm -rf $(HANDOFF_ROOT)/$(1)
	@mkdir -p $(HANDOFF_ROOT)/$(1)/lib $(HANDOFF_ROOT)/$(1)/spef
	cp $(HANDOFF_FROM_$(1))/final/$(1).gds $(HANDOFF_ROOT)/$(1)/
	cp $(HANDOFF_FROM_$(1))/netlist/timing/6_final.v $(HANDOFF_ROOT)/$(1)/$(1).v
	cp $(HANDOFF_FROM_$(1))/abstract/$(1).lef $(HANDOFF_ROOT)/$(1)/
	cp $(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(MODES),$(HANDOFF_FROM_$(1))/abstract/$(1)_$(mode)_$(corner).lib) \
	  $(HANDOFF_FROM_$(1))/abstract/$(1)_$(corner).lib) $(HANDOFF_ROOT)/$(1)/lib/
	cp $(SDC_$(1)) $(HANDOFF_ROOT)/$(1)/$(1).sdc
	$(if $(HANDOFF_CAPTURE_SDC_$(1)),cp $(HANDOFF_CAPTURE_SDC_$(1)) $(HANDOFF_ROOT)/$(1)/$(1)_capture.sdc)
	@spefs=$$$$(ls $(HANDOFF_RUN_$(1))/parasitics/*.spef 2>/dev/null || true); \
	  if [ -z "$$$$spefs" ]; then echo "handoff: no parasitics of a sign-off run in $(HANDOFF_RUN_$(1))"; exit 1; fi; \
	  cp $$$$spefs $(HANDOFF_ROOT)/$(1)/spef/
	@ls -R $(HANDOFF_ROOT)/$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level))))

.PHONY: handoff
handoff: $(foreach level,$(LEVELS),handoff-$(level))

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Every level from a clean build to GDS, the sign-off command on the
# partition and then on the block, whose levels check reads the partition's
# run in build/signoff, and the project's own checks on the routed netlists,
# flat timing among them with the runs' parasitics, and on the hand-off
# views. A failed build stops the target. The sign-off runs and the checks
# all run, and the target fails at the end if any of them did.
SIGNOFF_ROOT = $(BUILD_ROOT)/signoff
FINAL_SPEF   = $(call results,deneb_bfa)/6_final.spef

.PHONY: signoff signoff-home signoff-clean signoff-build signoff-defs signoff-runs signoff-checks
signoff: signoff-home signoff-clean
	$(MAKE) --no-print-directory signoff-build
	@status=0; \
	  $(MAKE) --no-print-directory check-defs || status=1; \
	  $(MAKE) --no-print-directory signoff-runs || status=1; \
	  $(MAKE) --no-print-directory -k signoff-checks || status=1; \
	  exit $$status

# The sign-off command's layout extractor crashed where HOME was unset.
signoff-home:
	@if [ -z "$${HOME:-}" ]; then \
	  echo "signoff: HOME is not set; sign-off needs it (an empty folder will do)"; exit 1; fi

signoff-clean:
	rm -rf $(BUILD_ROOT)/tone_chan $(BUILD_ROOT)/deneb_bfa $(BUILD_ROOT)/checks $(SIGNOFF_ROOT)

signoff-build:
	$(MAKE) --no-print-directory tone_chan-final tone_chan-views
	$(MAKE) --no-print-directory deneb_bfa-final deneb_bfa-views
	$(MAKE) --no-print-directory signoff-defs

# Digests of both final DEFs, for the run's record
signoff-defs:
	@mkdir -p $(SIGNOFF_ROOT)
	cd $(ROOT) && sha256sum build/$(OPTION_DIR)tone_chan/final/tone_chan.def build/$(OPTION_DIR)deneb_bfa/final/deneb_bfa.def \
	  > $(SIGNOFF_ROOT)/final_defs.sha256
	@cat $(SIGNOFF_ROOT)/final_defs.sha256

# The final DEFs against the digests of the build's release layouts,
# release 4.2's (runs K1 and K6)
RELEASE_DEFS ?= $(ROOT)/runs/final_defs_512x32.sha256

.PHONY: check-defs
check-defs:
	cd $(ROOT) && sha256sum build/$(OPTION_DIR)tone_chan/final/tone_chan.def build/$(OPTION_DIR)deneb_bfa/final/deneb_bfa.def \
	  > $(BUILD_ROOT)/final_defs.sha256
	@if diff $(RELEASE_DEFS) $(BUILD_ROOT)/final_defs.sha256; then \
	  echo "check-defs: both final DEFs equal $(notdir $(RELEASE_DEFS))"; \
	else echo "check-defs: the final DEFs differ from $(notdir $(RELEASE_DEFS))"; exit 1; fi

# The runs apply the release bars, so an open item fails them. They go one
# after another: the block's DRC takes up to 12 GB in each of its two
# KLayout processes, and beside other runs the kernel stopped one of them
# for want of memory.
signoff-runs:
	@status=0; \
	  signoff run $(SIGNOFF_CONFIG_tone_chan) --release --out $(SIGNOFF_ROOT)/tone_chan || status=1; \
	  signoff run $(SIGNOFF_CONFIG_deneb_bfa) --release --out $(SIGNOFF_ROOT)/deneb_bfa || status=1; \
	  exit $$status

# The netlists come first, since every later check reads them. The checks
# after them all run, and the target fails at the end if any of them did.
signoff-checks: xcheck tone_chan-check deneb_bfa-check
	$(MAKE) --no-print-directory $(BUILD_ROOT)/tone_chan/netlist/6_final.v $(BUILD_ROOT)/deneb_bfa/netlist/6_final.v
	@status=0; \
	  $(MAKE) --no-print-directory -k netlist-checks BLOCK_STAGE=6_final BLOCK_SPEF=$(FINAL_SPEF) CLOCK_PARASITICS=signoff || status=1; \
	  $(MAKE) --no-print-directory settle-model || status=1; \
	  $(MAKE) --no-print-directory clock-switch-settle BLOCK_STAGE=6_final BLOCK_SPEF=$(FINAL_SPEF) || status=1; \
	  $(MAKE) --no-print-directory flat-timing || status=1; \
	  $(MAKE) --no-print-directory capture-timing || status=1; \
	  $(MAKE) --no-print-directory check-case-eco || status=1; \
	  $(MAKE) --no-print-directory handoff || status=1; \
	  $(MAKE) --no-print-directory views-check || status=1; \
	  $(MAKE) --no-print-directory notes-check || status=1; \
	  $(MAKE) --no-print-directory antenna-strict-fails || status=1; \
	  $(MAKE) --no-print-directory antenna-strict || status=1; \
	  exit $$status

# The sign-off runs of both levels on the present build, with the release
# bars. The block's levels check reads the partition's run.
.PHONY: signoff-release
signoff-release: signoff-home signoff-runs

clean:
	rm -rf $(BUILD_ROOT)/*
include checks.mk
include notes.mk
include views.mk
include eco.mk
include ci.mk
include mutants.mk
include proofs.mk
