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

include tools/tools.mk
include flow/common/synth.mk

LEVELS = tone_chan deneb_bfa
MODES  = hr lr shift

# Constraints of each level
SDC_tone_chan ?= $(ROOT)/constraints/tone_chan.sdc
SDC_deneb_bfa ?= $(ROOT)/constraints/deneb_bfa.sdc

# The top is built around the partition's placed views.
PARTITION_VIEWS              = $(BUILD_ROOT)/tone_chan/abstract/tone_chan.lef \
                               $(BUILD_ROOT)/tone_chan/abstract/tone_chan_slow.lib
SYNTH_BLACKBOXES_deneb_bfa   = tone_chan
SYNTH_LIBS_deneb_bfa         = $(BUILD_ROOT)/tone_chan/abstract/tone_chan_slow.lib
SYNTH_DEPENDS_deneb_bfa      = $(PARTITION_VIEWS)
LAYOUT_DEPENDS_deneb_bfa     = $(PARTITION_VIEWS)
PICTURE_LEFS_deneb_bfa       = $(BUILD_ROOT)/tone_chan/abstract/tone_chan.lef

# Picture scale in um a pixel
PICTURE_RESOLUTION_tone_chan = 1.0
PICTURE_RESOLUTION_deneb_bfa = 5.0


.PHONY: all synth place check check-cases clean $(foreach level,$(LEVELS),$(level)-synth $(level)-floorplan $(level)-place $(level)-report $(level)-picture $(level)-check $(level)-abstract)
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
               3_4_place_resized 3_5_place_dp

before_2_1_floorplan         = 1_synth
before_2_2_floorplan_macro   = 2_1_floorplan
before_2_3_floorplan_tapcell = 2_2_floorplan_macro
before_2_4_floorplan_pdn     = 2_3_floorplan_tapcell
before_3_1_place_gp_skip_io  = 2_4_floorplan_pdn
before_3_2_place_iop         = 3_1_place_gp_skip_io
before_3_3_place_gp          = 3_2_place_iop
before_3_4_place_resized     = 3_3_place_gp
before_3_5_place_dp          = 3_4_place_resized

COMMON_FLOW = $(FLOW_ROOT)/common/settings.mk $(FLOW_ROOT)/$(1)/config.mk $(TOOLS_ROOT)/tools.mk
inputs_1_synth               = $(BUILD_ROOT)/$(1)/synth/$(1).v $(SDC_$(1)) $(LAYOUT_DEPENDS_$(1))
inputs_2_1_floorplan         = $(FLOW_ROOT)/$(1)/pins.tcl $(FLOW_ROOT)/common/scan_swap.tcl \
                               $(FLOW_ROOT)/common/scan_util.tcl
inputs_2_2_floorplan_macro   = $(FLOW_ROOT)/$(1)/floorplan.tcl $(FLOW_ROOT)/common/macro_util.tcl
inputs_2_4_floorplan_pdn     = $(FLOW_ROOT)/$(1)/pdn.tcl
inputs_3_3_place_gp          = $(FLOW_ROOT)/common/scan_stitch.tcl $(FLOW_ROOT)/common/scan_util.tcl

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(FLOW_ROOT)/$(1)/config.mk WORK_HOME=$(BUILD_ROOT)/$(1)/orfs \
       SDC_FILE=$(SDC_$(1))
results = $(BUILD_ROOT)/$(1)/orfs/results/ihp-sg13g2/$(1)/base

# The stock flow reads the netlist and constraints as its own synthesis
# results.
define import_netlist
	@mkdir -p $(call results,$(1))
	cp $(BUILD_ROOT)/$(1)/synth/$(1).v $(call results,$(1))/1_2_yosys.v
	cp $(SDC_$(1)) $(call results,$(1))/1_2_yosys.sdc
endef

# The floorplan ends with copies of the last floorplan step, which the
# placement steps read.
# $(1): level, $(2): step
define layout_step
$(BUILD_ROOT)/$(1)/sig/$(2).sig: FORCE $(if $(before_$(2)),$(BUILD_ROOT)/$(1)/sig/$(before_$(2)).sig)
	$$(call write_signature,$$@,$(call inputs_$(2),$(1)) $(call COMMON_FLOW,$(1)) \
	  $(if $(before_$(2)),$(BUILD_ROOT)/$(1)/sig/$(before_$(2)).sig))

$(call results,$(1))/$(2).odb: $(BUILD_ROOT)/$(1)/sig/$(2).sig $(if $(before_$(2)),$(call results,$(1))/$(before_$(2)).odb) \
  | $(BUILD_ROOT)/$(1)/synth/$(1).v $(LAYOUT_DEPENDS_$(1))
	$(if $(filter 1_synth,$(2)),$$(call import_netlist,$(1)))
	$$(call ORFS,$(1)) do-$(2) $(if $(filter 2_4_floorplan_pdn,$(2)),do-2_floorplan do-2_floorplan.sdc) \
	  $(if $(filter 3_5_place_dp,$(2)),do-3_place do-3_place.sdc)
endef

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

define level_rules
$(1)-synth: $(BUILD_ROOT)/$(1)/synth/$(1).v

$(BUILD_ROOT)/$(1)/sig/synth.sig: FORCE
	$$(call write_signature,$$@,$(RTL_SOURCES) $(SDC_$(1)) $(SYNTH_SCRIPT) \
	  $(TOOLS_ROOT)/tools.mk $(FLOW_ROOT)/common/synth.mk $(SYNTH_DEPENDS_$(1)))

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

$(BUILD_ROOT)/$(1)/place/$(1).def: $(call results,$(1))/3_5_place_dp.odb $(FLOW_ROOT)/common/write_def.tcl
	@mkdir -p $$(@D)
	ODB=$$< DEF=$$@ $(PNR_RUN) $(FLOW_ROOT)/common/write_def.tcl > $$(@D)/write_def.log 2>&1

$(1)-report: $(foreach mode,$(MODES),$(BUILD_ROOT)/$(1)/place/timing_$(mode).rpt)
$(BUILD_ROOT)/$(1)/place/timing_%.rpt: $(call results,$(1))/3_5_place_dp.odb $(FLOW_ROOT)/common/report_place.tcl
	@mkdir -p $$(@D)
	TIMING_MODE=$$* RESULTS=$(call results,$(1)) REPORT=$$@ $(call ORFS,$(1)) \
	  RUN_SCRIPT=$(FLOW_ROOT)/common/report_place.tcl RUN_LOG_NAME_STEM=report_place_$$* run > /dev/null
	@head -4 $$@

$(1)-picture: $(ROOT)/doc/images/$(1)_placed.png
$(ROOT)/doc/images/$(1)_placed.png: $(BUILD_ROOT)/$(1)/place/$(1).def $(FLOW_ROOT)/common/picture.tcl
	@mkdir -p $$(@D)
	DEF=$$< PICTURE=$$@ PICTURE_RESOLUTION=$(PICTURE_RESOLUTION_$(1)) QT_QPA_PLATFORM=offscreen \
	PICTURE_LEFS="$(FLOW_TECH_LEF) $(CELL_LEF) $(SRAM_LEF) $(PICTURE_LEFS_$(1))" \
	  openroad -exit -no_init -threads $(THREADS) $(FLOW_ROOT)/common/picture.tcl > $(BUILD_ROOT)/$(1)/place/picture.log 2>&1

$(1)-abstract: $(BUILD_ROOT)/$(1)/abstract/$(1)_slow.lib
$(BUILD_ROOT)/$(1)/abstract/$(1)_slow.lib: $(call results,$(1))/3_5_place_dp.odb $(FLOW_ROOT)/common/abstract.tcl
	@mkdir -p $$(@D)
	grep -v '^ *set_driving_cell' $(SDC_$(1)) > $$(@D)/abstract.sdc
	ABSTRACT_SDC=$$(@D)/abstract.sdc ABSTRACT_DIR=$$(@D) ABSTRACT_CORNER=slow RESULTS=$(call results,$(1)) \
	  $(call ORFS,$(1)) RUN_SCRIPT=$(FLOW_ROOT)/common/abstract.tcl RUN_LOG_NAME_STEM=abstract_slow run > $$(@D)/abstract.log

$(1)-check: $(BUILD_ROOT)/$(1)/place/$(1).def
	python3 $(ROOT)/scripts/check_floorplan.py --level $(1) --def $$< --config $(FLOW_ROOT)/$(1)/config.mk \
	  $(foreach lef,$(FLOW_TECH_LEF) $(CELL_LEF) $(SRAM_LEF) $(PICTURE_LEFS_$(1)),--lef $(lef)) --chains $(BUILD_ROOT)/$(1)/orfs/reports/ihp-sg13g2/$(1)/base/scan_chains.rpt
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# ----------------------------------------------------------------------------
# Checker cases
# ----------------------------------------------------------------------------

# The floorplan checker must pass the pins of a placed partition and must
# fail the same pins with one moved to a short edge.
CHECK_PINS = python3 $(ROOT)/scripts/check_floorplan.py --level tone_chan --config $(FLOW_ROOT)/tone_chan/config.mk \
             $(foreach lef,$(FLOW_TECH_LEF) $(CELL_LEF) $(SRAM_LEF),--lef $(lef)) --only size,macros,pins,layers

.PHONY: check-cases
check-cases:
	$(CHECK_PINS) --def $(ROOT)/tests/cases/tone_chan_pins.def
	@status=0; $(CHECK_PINS) --def $(ROOT)/tests/cases/tone_chan_pin_west.def > $(BUILD_ROOT)/pin_west.out || status=$$?; \
	  cat $(BUILD_ROOT)/pin_west.out; \
	  if [ $$status -ne 1 ] || ! grep -q 'FAIL tone_chan: pins: amp_valid on the west edge' $(BUILD_ROOT)/pin_west.out; then \
	    echo "check-cases: the pin on the west edge was not caught"; exit 1; fi; \
	  echo "check-cases: the pin on the west edge was caught as expected"

clean:
	rm -rf $(BUILD_ROOT)/*
