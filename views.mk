# ============================================================================
# views.mk
# Hand-off views loaded as the chip integration loads them
# ============================================================================

.PHONY: views-check views-pins views-timing views-corners views-check-fails

views-check: views-pins views-timing views-corners

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# The views are read from build/handoff as make handoff left them, with the
# final DEF of each level and the block's sign-off report, so they are no
# prerequisites. A signature of their content stands for them.
VIEWS_DIR      = $(CHECK_ROOT)/views
VIEWS_PYTHON   = $(or $(PYTHON_EXE),python3)
VIEWS_SIG      = $(VIEWS_DIR)/sig/handoff.sig
VIEWS_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
VIEWS_CELL_LEF = $(VIEWS_PLATFORM)/lef/sg13g2_stdcell.lef
VIEWS_LAYERS   = $(VIEWS_PLATFORM)/sg13g2.map
VIEWS_LEFS     = $(FLOW_TECH_LEF) $(VIEWS_CELL_LEF) $(SRAM_LEF) $(HANDOFF_ROOT)/tone_chan/tone_chan.lef

# The cell libraries are the platform's, which the layout and sign-off read.
# The kit's copies of the same corners have other table values. The
# partition is timed by its view for every mode, as in the block's sign-off.
views_cell_lib = $(VIEWS_PLATFORM)/lib/sg13g2_stdcell_$(signoff_corner_$(1)).lib
views_libs     = $(call views_cell_lib,$(2)) $(SRAM_LIB_$(2)) $(HANDOFF_ROOT)/tone_chan/lib/tone_chan_$(2).lib
views_spef     = $(HANDOFF_ROOT)/deneb_bfa/spef/$(signoff_corner_$(1)).spef

# The place-and-route tool's timer gives no slew to a pin that case
# analysis holds constant, where the sign-off timer keeps it, and the two
# can pick different registers for the mean clock arrival of the port
# budgets. Either moves a worst hold by about 0.1 ns. The tolerance is the
# one that sign-off allows between a recorded and a measured slack, 2% of
# the clk_hr period.
VIEWS_TOLERANCE = 0.174
VIEWS_WAIVE     = $(shell sed -n 's/^export CHECK_WAIVE *= *//p' $(call level_file,deneb_bfa,config.mk))
VIEWS_LAYOUT    = build/$(OPTION_DIR)deneb_bfa/final/deneb_bfa.def $(HANDOFF_FROM_deneb_bfa)/final/deneb_bfa.def

$(VIEWS_SIG): check-inputs-changed
	@mkdir -p $(@D)
	@test -d $(HANDOFF_ROOT)/tone_chan && test -d $(HANDOFF_ROOT)/deneb_bfa \
	  || { echo "views-check: no hand-off in $(HANDOFF_ROOT), run make handoff first"; exit 1; }
	@{ find $(HANDOFF_ROOT)/tone_chan $(HANDOFF_ROOT)/deneb_bfa -type f | sort; \
	   echo $(foreach level,$(LEVELS),$(HANDOFF_FROM_$(level))/final/$(level).def) $(HANDOFF_RUN_deneb_bfa)/report.json; } \
	  | xargs sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ----------------------------------------------------------------------------
# Pins and blockages
# ----------------------------------------------------------------------------

# $(1): level, $(2): hand-off folder, $(3): DEF, $(4): report
views_pins_run = $(VIEWS_PYTHON) $(ROOT)/scripts/check_views.py pins --level $(1) --handoff $(2)/$(1) --def $(3) \
  --config $(call level_file,$(1),config.mk) --tech-lef $(FLOW_TECH_LEF) --layer-map $(VIEWS_LAYERS) \
  --modes $(MODES) --corners $(VIEW_CORNERS) --spef-corners $(foreach corner,$(VIEW_CORNERS),$(signoff_corner_$(corner))) \
  $(if $(filter deneb_bfa,$(1)),--partition tone_chan --partition-lef $(2)/tone_chan/tone_chan.lef) --report $(4)

views_pin_reports = $(foreach level,$(LEVELS),$(VIEWS_DIR)/pins_$(level).txt)

views-pins: $(views_pin_reports)

$(VIEWS_DIR)/pins_%.txt: $(VIEWS_SIG) $(ROOT)/scripts/check_views.py
	@mkdir -p $(@D)
	$(call views_pins_run,$*,$(HANDOFF_ROOT),$(HANDOFF_FROM_$*)/final/$*.def,$@.new)
	@mv $@.new $@

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

# $(1): mode, $(2): corner, $(3): summary, $(4): constraints, $(5): SPEF,
# $(6): block netlist
define views_timing_run
	@mkdir -p $(dir $(strip $(3)))
	VIEWS_LEFS="$(VIEWS_LEFS)" VIEWS_LIBS="$(call views_libs,$(1),$(2))" VIEWS_NETLIST=$(strip $(6)) \
	VIEWS_TOP=deneb_bfa VIEWS_MODE=$(1) VIEWS_CORNER=$(2) VIEWS_SDC=$(strip $(4)) VIEWS_SPEF=$(strip $(5)) \
	VIEWS_WAIVE="$(VIEWS_WAIVE)" VIEWS_SUMMARY=$(strip $(3)) VIEWS_PATHS=$(basename $(strip $(3))).paths \
	  $(CHECK_SESSION) $(ROOT)/scripts/check_views.tcl > $(basename $(strip $(3))).log 2>&1 \
	  || { tail -5 $(basename $(strip $(3))).log; exit 1; }
endef

# $(1): report, $(2): summaries, $(3): layout files
views_judge = $(VIEWS_PYTHON) $(ROOT)/scripts/check_views.py timing $(2) --signoff-run $(HANDOFF_RUN_deneb_bfa) \
  --corner-names $(foreach corner,$(VIEW_CORNERS),$(corner)=$(signoff_corner_$(corner))) \
  --layout $(3) --tolerance $(VIEWS_TOLERANCE) --report $(1)

views_summaries = $(foreach mode,$(MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/timing/$(mode)_$(corner).txt))

views-timing: $(views_summaries) $(ROOT)/scripts/check_views.py
	$(call views_judge,$(VIEWS_DIR)/timing/report.txt,$(views_summaries),$(VIEWS_LAYOUT))

# $(1): mode, $(2): corner
define views_summary
$(VIEWS_DIR)/timing/$(1)_$(2).txt: $(VIEWS_SIG) $(ROOT)/scripts/check_views.tcl
	$$(call views_timing_run,$(1),$(2),$$@,$(HANDOFF_ROOT)/deneb_bfa/deneb_bfa.sdc,$(call views_spef,$(2)),\
	  $(HANDOFF_ROOT)/deneb_bfa/deneb_bfa.v)
endef

$(foreach mode,$(MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call views_summary,$(mode),$(corner)))))

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# Each case is a copy of the hand-off, linked file by file, with one file
# replaced: filtered from its original (make), written by a script from it
# (script), copied from elsewhere (from) or left out. The check must fail it
# with the named finding.
VIEWS_CASE_DIR = $(CHECK_ROOT)/cases/views
VIEWS_PIN_CASES = liberty_pin liberty_bit lef_blockage gds_label gds_name def_pin port_name port_direction \
                  netlist_diodes cell_master partition_pin handoff_file
VIEWS_TIMING_CASES = sdc_unconstrained sdc_uncertainty spef_net signoff_layout

views_case_level_liberty_pin    = tone_chan
views_case_file_liberty_pin     = tone_chan/lib/tone_chan_lr_typ.lib
views_case_make_liberty_pin     = awk -v pin=seq_run -f $(ROOT)/tests/cases/liberty_drop_pin.awk
views_case_expect_liberty_pin   = FAIL tone_chan: 1 pin of the LEF missing from tone_chan_lr_typ.lib: seq_run

views_case_level_liberty_bit    = tone_chan
views_case_file_liberty_bit     = tone_chan/lib/tone_chan_hr_fast.lib
views_case_make_liberty_bit     = awk -v 'pin=amp_data[5]' -f $(ROOT)/tests/cases/liberty_drop_pin.awk
views_case_expect_liberty_bit   = FAIL tone_chan: tone_chan_hr_fast.lib: amp_data\[5\] is in the bus type but has no pin group

views_case_level_lef_blockage   = tone_chan
views_case_file_lef_blockage    = tone_chan/tone_chan.lef
views_case_make_lef_blockage    = awk -v layer=Metal3 -f $(ROOT)/tests/cases/lef_drop_obs.awk
views_case_expect_lef_blockage  = FAIL tone_chan: LEF has no blockage on Metal3.*

views_case_level_gds_label      = tone_chan
views_case_file_gds_label       = tone_chan/tone_chan.gds
views_case_script_gds_label     = $(VIEWS_PYTHON) $(ROOT)/tests/cases/gds_edit_label.py --cell tone_chan --label amp_valid \
                                  --shift-um 5
views_case_expect_gds_label     = FAIL tone_chan: 1 GDS label not on a shape of the named LEF pin: amp_valid

views_case_level_gds_name       = tone_chan
views_case_file_gds_name        = tone_chan/tone_chan.gds
views_case_script_gds_name      = $(VIEWS_PYTHON) $(ROOT)/tests/cases/gds_edit_label.py --cell tone_chan --label seq_run \
                                  --rename seq_runs
views_case_expect_gds_name      = FAIL tone_chan: 1 (GDS label naming no LEF pin: seq_runs|LEF pin without a GDS label: seq_run)

# The DEF is no hand-off file, so the case reads its own copy.
views_case_level_def_pin        = tone_chan
views_case_def_def_pin          = awk -v pin=amp_valid -v shift=2000 -f $(ROOT)/tests/cases/def_move_pin.awk
views_case_expect_def_pin       = FAIL tone_chan: 1 pin with other shapes in the LEF than in the DEF: amp_valid

views_case_level_port_name      = tone_chan
views_case_file_port_name       = tone_chan/tone_chan.v
views_case_make_port_name       = sed 's/\bamp_valid\b/amp_ready/g'
views_case_expect_port_name     = FAIL tone_chan: 1 pin of the netlist missing from the LEF: amp_ready

views_case_level_port_direction  = tone_chan
views_case_file_port_direction   = tone_chan/tone_chan.v
views_case_make_port_direction   = sed 's/^ output amp_valid;/ input amp_valid;/'
views_case_expect_port_direction = FAIL tone_chan: 1 pin with another direction in the LEF than in the netlist: amp_valid \(output/input\)

# The final netlist without the antenna diodes that the SPEF names
views_case_level_netlist_diodes  = deneb_bfa
views_case_file_netlist_diodes   = deneb_bfa/deneb_bfa.v
views_case_from_netlist_diodes   = $(HANDOFF_FROM_deneb_bfa)/final/deneb_bfa.v
views_case_expect_netlist_diodes = FAIL deneb_bfa: slow_1p08V_125C.spef: 624 instance pins missing from the netlist

views_case_level_cell_master    = deneb_bfa
views_case_file_cell_master     = deneb_bfa/deneb_bfa.v
views_case_make_cell_master     = sed 's/^ sg13g2_inv_4 clkbuf_0_clk_hr / sg13g2_inv_8 clkbuf_0_clk_hr /'
views_case_expect_cell_master   = FAIL deneb_bfa: slow_1p08V_125C.spef: 1 instance with another master in the netlist: \
                                  clkbuf_0_clk_hr \(sg13g2_inv_4/sg13g2_inv_8\)

views_case_level_partition_pin  = deneb_bfa
views_case_file_partition_pin   = deneb_bfa/deneb_bfa.v
views_case_make_partition_pin   = sed '/tone_chan u_tone0 (/,/;/ s/\.amp_valid(/.amp_ready(/'
views_case_expect_partition_pin = FAIL deneb_bfa: u_tone0: pin amp_ready is not in the partition.s LEF

views_case_level_handoff_file   = deneb_bfa
views_case_file_handoff_file    = deneb_bfa/spef/typ_1p20V_25C.spef
views_case_expect_handoff_file  = FAIL deneb_bfa: hand-off: .*/typ_1p20V_25C.spef is missing

# The timing cases take mode hr at the slow corner.
views_case_file_sdc_unconstrained   = deneb_bfa/deneb_bfa.sdc
views_case_make_sdc_unconstrained   = sed '/get_ports ring_so\]/d'
views_case_expect_sdc_unconstrained = FAIL hr/slow: check_setup unconstrained output ring_so

views_case_file_sdc_uncertainty     = deneb_bfa/deneb_bfa.sdc
views_case_make_sdc_uncertainty     = sed 's/^\(    hr .*\)0\.261/\10.561/'
views_case_expect_sdc_uncertainty   = FAIL hr/slow: setup [0-9.]+ ns against the sign-off.s [0-9.]+ ns, off by -0\.3

views_case_file_spef_net            = deneb_bfa/spef/slow_1p08V_125C.spef
views_case_make_spef_net            = awk -v 'net=u_clkmux\\/en_hr' -f $(ROOT)/tests/cases/spef_drop_net.awk
views_case_expect_spef_net          = FAIL hr/slow: 1 loaded driver without parasitics

# A hand-off of another layout than the one the sign-off run timed
views_case_def_signoff_layout       = awk -v pin=clk_hr -v shift=2000 -f $(ROOT)/tests/cases/def_move_pin.awk
views_case_expect_signoff_layout    = FAIL the sign-off run timed another build/$(OPTION_DIR)deneb_bfa/final/deneb_bfa.def

views-check-fails: $(foreach case,$(VIEWS_PIN_CASES) $(VIEWS_TIMING_CASES),views-check-fails-$(case)) views-corners-fails

# The hand-off copy of a case, with its one file replaced
# $(1): case
define views_case_copy
	@rm -rf $(VIEWS_CASE_DIR)/$(1)
	@mkdir -p $(VIEWS_CASE_DIR)/$(1)/handoff
	@cp -rs $(HANDOFF_ROOT)/tone_chan $(HANDOFF_ROOT)/deneb_bfa $(VIEWS_CASE_DIR)/$(1)/handoff/
	$(if $(views_case_file_$(1)),@rm $(VIEWS_CASE_DIR)/$(1)/handoff/$(views_case_file_$(1)))
	$(if $(views_case_make_$(1)),$(views_case_make_$(1)) $(HANDOFF_ROOT)/$(views_case_file_$(1)) \
	  > $(VIEWS_CASE_DIR)/$(1)/handoff/$(views_case_file_$(1)))
	$(if $(views_case_script_$(1)),$(views_case_script_$(1)) $(HANDOFF_ROOT)/$(views_case_file_$(1)) \
	  $(VIEWS_CASE_DIR)/$(1)/handoff/$(views_case_file_$(1)))
	$(if $(views_case_from_$(1)),cp $(views_case_from_$(1)) $(VIEWS_CASE_DIR)/$(1)/handoff/$(views_case_file_$(1)))
endef

# $(1): case, $(2): report, $(3): check command
define views_case_verdict
	@status=0; $(3) > $(VIEWS_CASE_DIR)/$(1)/check.log 2>&1 || status=$$?; \
	  grep -hE '$(views_case_expect_$(1))' $(2) 2>/dev/null | head -2 || true; \
	  if [ $$status -ne 1 ] || ! grep -qE '$(views_case_expect_$(1))' $(2) 2>/dev/null; then \
	    tail -5 $(VIEWS_CASE_DIR)/$(1)/check.log; echo "views-check-fails: $(1) was not caught"; exit 1; fi; \
	  echo "views-check-fails: $(1) was caught as expected"
endef

# $(1): case
define views_pin_case
.PHONY: views-check-fails-$(1)
views-check-fails-$(1): $(ROOT)/scripts/check_views.py
	$$(call views_case_copy,$(1))
	$(if $(views_case_def_$(1)),$(views_case_def_$(1)) $(HANDOFF_FROM_$(views_case_level_$(1)))/final/$(views_case_level_$(1)).def \
	  > $(VIEWS_CASE_DIR)/$(1)/$(views_case_level_$(1)).def)
	$$(call views_case_verdict,$(1),$(VIEWS_CASE_DIR)/$(1)/report.txt,$$(call views_pins_run,$(views_case_level_$(1)),\
	  $(VIEWS_CASE_DIR)/$(1)/handoff,$(if $(views_case_def_$(1)),$(VIEWS_CASE_DIR)/$(1)/$(views_case_level_$(1)).def,\
	  $(HANDOFF_FROM_$(views_case_level_$(1)))/final/$(views_case_level_$(1)).def),$(VIEWS_CASE_DIR)/$(1)/report.txt))
endef

# $(1): case
define views_timing_case
.PHONY: views-check-fails-$(1)
views-check-fails-$(1): $(ROOT)/scripts/check_views.py $(ROOT)/scripts/check_views.tcl
	$$(call views_case_copy,$(1))
	$(if $(views_case_def_$(1)),$(views_case_def_$(1)) $(HANDOFF_FROM_deneb_bfa)/final/deneb_bfa.def \
	  > $(VIEWS_CASE_DIR)/$(1)/deneb_bfa.def)
	$$(call views_timing_run,hr,slow,$(VIEWS_CASE_DIR)/$(1)/hr_slow.txt,$(VIEWS_CASE_DIR)/$(1)/handoff/deneb_bfa/deneb_bfa.sdc,\
	  $(VIEWS_CASE_DIR)/$(1)/handoff/deneb_bfa/spef/slow_1p08V_125C.spef,$(VIEWS_CASE_DIR)/$(1)/handoff/deneb_bfa/deneb_bfa.v)
	$$(call views_case_verdict,$(1),$(VIEWS_CASE_DIR)/$(1)/report.txt,$$(call views_judge,$(VIEWS_CASE_DIR)/$(1)/report.txt,\
	  $(VIEWS_CASE_DIR)/$(1)/hr_slow.txt,$(if $(views_case_def_$(1)),build/$(OPTION_DIR)deneb_bfa/final/deneb_bfa.def \
	  $(VIEWS_CASE_DIR)/$(1)/deneb_bfa.def,$(VIEWS_LAYOUT))))
endef

$(foreach case,$(VIEWS_PIN_CASES),$(eval $(call views_pin_case,$(case))))
$(foreach case,$(VIEWS_TIMING_CASES),$(eval $(call views_timing_case,$(case))))

# ----------------------------------------------------------------------------
# Views across corners
# ----------------------------------------------------------------------------

# Every corner's view of a mode must hold the cell, area, pins and arcs of
# the slow view. The block's typical views once lost every arc through the
# partitions, which the timing check, reading the partitions' views and the
# block's netlist, could not see.
VIEWS_CORNERS = python3 $(ROOT)/scripts/check_view_corners.py --modes $(MODES) --corners $(VIEW_CORNERS)

views-corners: $(VIEWS_SIG) $(ROOT)/scripts/check_view_corners.py
	@status=0; for level in $(LEVELS); do \
	  $(VIEWS_CORNERS) --folder $(HANDOFF_ROOT)/$$level/lib --level $$level \
	    --report $(VIEWS_DIR)/corners/$$level.txt || status=1; done; exit $$status

# A copy of the block's views whose typical view of mode hr lost one scan
# input, as the partitions' arcs were lost
.PHONY: views-corners-fails
views-corners-fails: $(VIEWS_SIG) $(ROOT)/scripts/check_view_corners.py $(ROOT)/tests/cases/liberty_drop_pin.awk
	@rm -rf $(CASE_DIR)/view_corners && mkdir -p $(CASE_DIR)/view_corners
	@cp $(HANDOFF_ROOT)/deneb_bfa/lib/*.lib $(CASE_DIR)/view_corners/
	awk -v 'pin=scan_in[0]' -f $(ROOT)/tests/cases/liberty_drop_pin.awk $(HANDOFF_ROOT)/deneb_bfa/lib/deneb_bfa_hr_typ.lib \
	  > $(CASE_DIR)/view_corners/deneb_bfa_hr_typ.lib
	@if $(VIEWS_CORNERS) --folder $(CASE_DIR)/view_corners --level deneb_bfa \
	    --report $(CASE_DIR)/view_corners/report.txt > /dev/null; then \
	  echo "views-corners-fails: the dropped pin was not caught"; exit 1; fi; \
	  grep -m1 'only in' $(CASE_DIR)/view_corners/report.txt; \
	  echo "views-corners-fails: the dropped pin was caught as expected"

