# ============================================================================
# notes_timing.mk
# Clock arrival and slack tables of the integration notes
# ============================================================================

NOTES_TIMING_DIR     = $(BUILD_ROOT)/notes/timing
NOTES_TIMING_OUT     = $(BUILD_ROOT)/notes
NOTES_TIMING_MODES   = hr lr shift
NOTES_TIMING_CORNERS = slow typ fast
NOTES_TIMING_COMMAND = make notes-figures$(if $(filter 1024x32,$(MEMORY)), MEMORY=1024x32)

.PHONY: notes-timing notes-timing-fails
notes-timing: $(NOTES_TIMING_OUT)/arrivals.rst $(NOTES_TIMING_OUT)/slack.rst

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# The block flat with each partition's routed netlist, and the partition
# alone, both with the parasitics of the levels' sign-off runs. These files
# are read, never made here, so signatures of their content stand for them.
notes_levels_tone_chan   = tone_chan
notes_levels_deneb_bfa   = tone_chan deneb_bfa
notes_netlists_tone_chan = $(firstword $(FLAT_NETLISTS))
notes_netlists_deneb_bfa = $(FLAT_NETLISTS)

# $(1): level, $(2): corner
notes_spef  = $(SIGNOFF_RUN_$(1))/parasitics/$(signoff_corner_$(2)).spef
notes_parts = $(if $(filter deneb_bfa,$(1)),$(foreach partition,$(PARTITIONS),$(partition) $(call notes_spef,tone_chan,$(2))))
notes_sig   = $(NOTES_TIMING_DIR)/sig/$(1)_$(2).sig

# $(1): level, $(2): corner
define notes_signature
$(call notes_sig,$(1),$(2)): check-inputs-changed
	@mkdir -p $$(@D)
	@$(foreach level,$(notes_levels_$(1)),\
	  $$(call netlist_current,$(BUILD_ROOT)/$(level)/netlist/timing/6_final.v,$(call results,$(level))/6_final.odb);)
	@sha256sum $(notes_netlists_$(1)) $(foreach level,$(notes_levels_$(1)),$(call notes_spef,$(level),$(2))) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(foreach level,$(LEVELS),$(foreach corner,$(NOTES_TIMING_CORNERS),$(eval $(call notes_signature,$(level),$(corner)))))

# Sign-off reports, the final DEFs that they must have timed, and the flat
# timing summaries
NOTES_TIMING_FLAT    = $(foreach mode,$(NOTES_TIMING_MODES),$(foreach corner,$(NOTES_TIMING_CORNERS),$(FLAT_DIR)/$(mode)_$(corner).txt))
NOTES_TIMING_REPORTS = $(SIGNOFF_RUN_deneb_bfa)/report.json $(SIGNOFF_RUN_tone_chan)/report.json \
                       $(BUILD_ROOT)/deneb_bfa/final/deneb_bfa.def $(BUILD_ROOT)/tone_chan/final/tone_chan.def

$(NOTES_TIMING_DIR)/sig/figures.sig: check-inputs-changed
	@mkdir -p $(@D)
	@sha256sum $(NOTES_TIMING_REPORTS) $(NOTES_TIMING_FLAT) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ----------------------------------------------------------------------------
# Arrival dumps
# ----------------------------------------------------------------------------

# $(1): level, $(2): mode, $(3): corner
define notes_dump
$(NOTES_TIMING_DIR)/$(1)/$(2)_$(3).txt: $(call notes_sig,$(1),$(3)) $(SDC_$(1)) $(ROOT)/scripts/notes_arrivals.tcl
	@mkdir -p $$(@D)
	NOTES_LIBS="$(CELL_LIB_$(3)) $(SRAM_LIB_$(3))" NOTES_SRAM_CELL=$(SRAM_MACRO) NOTES_NETLISTS="$(notes_netlists_$(1))" \
	NOTES_TOP=$(1) NOTES_MODE=$(2) NOTES_CORNER=$(3) NOTES_SDC=$(SDC_$(1)) NOTES_SPEF=$(call notes_spef,$(1),$(3)) \
	NOTES_PARTITION_SPEF="$(call notes_parts,$(1),$(3))" NOTES_DUMP=$$@.part \
	  $(CHECK_SESSION) $(ROOT)/scripts/notes_arrivals.tcl > $$(@D)/$(2)_$(3).log 2>&1 || { tail -5 $$(@D)/$(2)_$(3).log; exit 1; }
	@mv $$@.part $$@
endef

$(foreach level,$(LEVELS),$(foreach mode,$(NOTES_TIMING_MODES),$(foreach corner,$(NOTES_TIMING_CORNERS),\
  $(eval $(call notes_dump,$(level),$(mode),$(corner))))))

NOTES_TIMING_DUMPS = $(foreach level,$(LEVELS),$(foreach mode,$(NOTES_TIMING_MODES),\
  $(foreach corner,$(NOTES_TIMING_CORNERS),$(NOTES_TIMING_DIR)/$(level)/$(mode)_$(corner).txt)))

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

# $(1): block dumps, $(2): partition dumps, $(3): block report, $(4): block
# DEF, $(5): flat summaries, $(6): output folder
notes_timing_run = python3 $(ROOT)/scripts/notes_timing.py --block-dumps $(1) --partition-dumps $(2) \
  --modes $(NOTES_TIMING_MODES) --corners $(foreach corner,$(NOTES_TIMING_CORNERS),$(corner)=$(signoff_corner_$(corner))) \
  --block-report $(3) --partition-report $(SIGNOFF_RUN_tone_chan)/report.json \
  --block-def $(4) --partition-def $(BUILD_ROOT)/tone_chan/final/tone_chan.def --flat $(5) \
  --root $(ROOT) --pdk-root $(PDK_ROOT) --build $(MEMORY) --command "$(NOTES_TIMING_COMMAND)" \
  --arrivals $(6)/arrivals.rst --slack $(6)/slack.rst

$(NOTES_TIMING_OUT)/arrivals.rst $(NOTES_TIMING_OUT)/slack.rst &: $(NOTES_TIMING_DUMPS) $(NOTES_TIMING_DIR)/sig/figures.sig \
  $(ROOT)/scripts/notes_timing.py $(ROOT)/scripts/check_flat_timing.py
	$(call notes_timing_run,$(NOTES_TIMING_DIR)/deneb_bfa,$(NOTES_TIMING_DIR)/tone_chan,$(SIGNOFF_RUN_deneb_bfa)/report.json,\
	  $(BUILD_ROOT)/deneb_bfa/final/deneb_bfa.def,$(FLAT_DIR),$(NOTES_TIMING_OUT)) | tee $(NOTES_TIMING_DIR)/tables.log

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# Each case links the good inputs into a folder of its own, replaces one of
# them (FILE) with the output of its edit, or with nothing, and must stop
# the tables with the named failure.
NOTES_TIMING_CASES = corrupt_line dump_cut missing_corner unclocked_sink unlisted_clock empty_group sink_count \
                     foreign_layout missing_figure flat_cut
NOTES_CASE_DIR     = $(NOTES_TIMING_DIR)/cases

# A sink's arrival written with a decimal comma in the block's dump
notes_case_file_corrupt_line   = deneb_bfa/hr_slow.txt
notes_case_edit_corrupt_line   = sed -f $(ROOT)/tests/cases/notes_dump_comma.sed $(NOTES_TIMING_DIR)/deneb_bfa/hr_slow.txt
notes_case_expect_corrupt_line = deneb_bfa/hr_slow.txt:[0-9]*: line not understood: sink register u_tone2/

# The partition's dump of one corner cut after its first lines, as a
# session that stopped would leave it
notes_case_file_dump_cut   = tone_chan/lr_fast.txt
notes_case_edit_dump_cut   = head -200 $(NOTES_TIMING_DIR)/tone_chan/lr_fast.txt
notes_case_expect_dump_cut = tone_chan/lr_fast.txt: ends early

# The partition's dump of one corner left out
notes_case_file_missing_corner   = tone_chan/shift_fast.txt
notes_case_expect_missing_corner = no dump of tone_chan shift/fast

# The partition's first register left without a clock
notes_case_file_unclocked_sink   = tone_chan/hr_slow.txt
notes_case_edit_unclocked_sink   = sed '0,/^sink register /s/^\(sink register [^ ]*\) .*/\1 - - - -/' \
                                     $(NOTES_TIMING_DIR)/tone_chan/hr_slow.txt
notes_case_expect_unclocked_sink = tone_chan/hr_slow.txt:[0-9]*: no clock rises at

# The block's first clk_core sink in shift moved to scan_clk
notes_case_file_unlisted_clock   = deneb_bfa/shift_fast.txt
notes_case_edit_unlisted_clock   = sed '0,/ clk_core rise /s/ clk_core rise / scan_clk rise /' \
                                     $(NOTES_TIMING_DIR)/deneb_bfa/shift_fast.txt
notes_case_expect_unlisted_clock = deneb_bfa shift/fast: .* is on scan_clk, which the tables do not list

# Every sink of one partition instance taken out of the block's dump
notes_case_file_empty_group   = deneb_bfa/lr_typ.txt
notes_case_edit_empty_group   = sed '/^sink [a-z]* u_tone3\//d' $(NOTES_TIMING_DIR)/deneb_bfa/lr_typ.txt
notes_case_expect_empty_group = deneb_bfa lr/typ: empty group 'u_tone3 registers' on clk_core

# One register of the top taken out of the block's dump at one corner
notes_case_file_sink_count   = deneb_bfa/shift_typ.txt
notes_case_edit_sink_count   = sed '0,/^sink register [^u][^ ]* clk_core /{//d}' $(NOTES_TIMING_DIR)/deneb_bfa/shift_typ.txt
notes_case_expect_sink_count = deneb_bfa shift: top registers on clk_core has [0-9]* sinks at slow and [0-9]* at typ

# The partition's final DEF given as the block's
notes_case_file_foreign_layout   = deneb_bfa.def
notes_case_edit_foreign_layout   = cat $(BUILD_ROOT)/tone_chan/final/tone_chan.def
notes_case_expect_foreign_layout = the sign-off run timed another layout than

# One slack figure taken out of the block's sign-off report
notes_case_file_missing_figure   = report.json
notes_case_edit_missing_figure   = sed '/^  "hold_slack_lr_typ_1p20V_25C_ns": /d' $(SIGNOFF_RUN_deneb_bfa)/report.json
notes_case_expect_missing_figure = no figure hold_slack_lr_typ_1p20V_25C_ns

# A flat timing summary cut after its first lines
notes_case_file_flat_cut   = flat/hr_typ.txt
notes_case_edit_flat_cut   = head -5 $(FLAT_DIR)/hr_typ.txt
notes_case_expect_flat_cut = flat timing: .*hr_typ.txt: ends early

notes-timing-fails: $(foreach case,$(NOTES_TIMING_CASES),notes-timing-fails-$(case))

# $(1): case
define notes_case
.PHONY: notes-timing-fails-$(1)
notes-timing-fails-$(1): $(NOTES_TIMING_DUMPS) $(NOTES_TIMING_DIR)/sig/figures.sig $(ROOT)/scripts/notes_timing.py
	@rm -rf $(NOTES_CASE_DIR)/$(1) && mkdir -p $(NOTES_CASE_DIR)/$(1)/deneb_bfa $(NOTES_CASE_DIR)/$(1)/tone_chan \
	  $(NOTES_CASE_DIR)/$(1)/flat
	@cd $(NOTES_CASE_DIR)/$(1) && \
	  ln -s $(NOTES_TIMING_DIR)/deneb_bfa/*.txt deneb_bfa/ && ln -s $(NOTES_TIMING_DIR)/tone_chan/*.txt tone_chan/ && \
	  ln -s $(NOTES_TIMING_FLAT) flat/ && ln -s $(SIGNOFF_RUN_deneb_bfa)/report.json report.json && \
	  ln -s $(BUILD_ROOT)/deneb_bfa/final/deneb_bfa.def deneb_bfa.def && \
	  rm $(notes_case_file_$(1)) $(if $(notes_case_edit_$(1)),&& $(notes_case_edit_$(1)) > $(notes_case_file_$(1)))
	@case=$(NOTES_CASE_DIR)/$(1); status=0; \
	  $(call notes_timing_run,$$$$case/deneb_bfa,$$$$case/tone_chan,$$$$case/report.json,$$$$case/deneb_bfa.def,\
	    $$$$case/flat,$$$$case/out) > $$$$case/run.log 2>&1 || status=$$$$?; \
	  if [ $$$$status -ne 1 ] || ! grep -q "notes-timing: FAIL .*$(notes_case_expect_$(1))" $$$$case/run.log; then \
	    cat $$$$case/run.log; echo "notes-timing-fails: $(1) was not caught"; exit 1; fi; \
	  grep -m1 'notes-timing: FAIL' $$$$case/run.log; \
	  echo "notes-timing-fails: $(1) was caught as expected"
endef

$(foreach case,$(NOTES_TIMING_CASES),$(eval $(call notes_case,$(case))))
