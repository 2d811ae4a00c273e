# ============================================================================
# notes.mk
# Figures of the integration notes measured on the layouts
# ============================================================================

include notes_timing.mk

.PHONY: notes-figures notes-work notes-physical notes-check notes-update notes-check-fails

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

# The tables of a build are written into its notes folder and compared with
# the set committed for its memory option. The layouts, reports, chain trace
# and sign-off runs are read, never made here, so they are no
# prerequisites, and a missing one stops the script.
NOTES_DIR       = $(BUILD_ROOT)/notes
NOTES_WORK      = $(NOTES_DIR)/work
NOTES_COMMITTED = $(ROOT)/doc/figures/$(MEMORY)
NOTES_SCRIPT    = python3 $(ROOT)/scripts/notes_figures.py
NOTES_PYTHON    = $(or $(PYTHON_EXE),python3)
NOTES_FILL      = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

# $(1): repository or a case's copy of it, $(2): build folder in it,
# $(3): folder of the tables
notes_tables = $(NOTES_SCRIPT) tables --root $(1) --build $(2) --output $(3) --memory $(MEMORY) \
  --cell-lef $(VIEWS_CELL_LEF) --sram-lef $(SRAM_LEF) --layer-map $(VIEWS_LAYERS) \
  --fill-layers $(NOTES_FILL) --kit FLOW_HOME=$(FLOW_HOME) --kit PDK_ROOT=$(PDK_ROOT)

notes-figures: notes-timing notes-physical

# The sign-off report gives no power by unit, so the area and power tables
# are made again on the present sign-off runs. The GDS of each level is
# measured by the Python that has the layout module.
notes-work:
	@mkdir -p $(NOTES_WORK)
	$(MAKE) --no-print-directory area-power AREA_DIR=$(NOTES_WORK)/area_power
	$(NOTES_PYTHON) $(ROOT)/scripts/notes_gds.py --gds $(BUILD_ROOT)/deneb_bfa/final/deneb_bfa.gds --top deneb_bfa \
	  --layer-map $(VIEWS_LAYERS) --output $(NOTES_WORK)/gds_extents.txt
	for level in tone_chan deneb_bfa; do \
	  $(NOTES_PYTHON) $(ROOT)/scripts/notes_fill.py --gds $(BUILD_ROOT)/$$level/final/$$level.gds --top $$level \
	    --layers $(NOTES_FILL) --output $(NOTES_WORK)/fill_$$level.txt || exit 1; \
	done

notes-physical: notes-work
	$(call notes_tables,$(ROOT),$(BUILD_ROOT),$(NOTES_DIR))

notes-check: notes-figures
	$(NOTES_SCRIPT) compare --root $(ROOT) --committed $(NOTES_COMMITTED) --built $(NOTES_DIR)

# For a layout that changed on purpose
notes-update: notes-figures
	@mkdir -p $(NOTES_COMMITTED)
	rm -f $(NOTES_COMMITTED)/*.rst
	cp $(NOTES_DIR)/*.rst $(NOTES_COMMITTED)/
	@ls $(NOTES_COMMITTED)

# ----------------------------------------------------------------------------
# Bad input
# ----------------------------------------------------------------------------

# Each case reads the build's inputs and the constraints linked file by file
# into a copy of the repository's folders, so that its headers name the same
# paths. The pin is moved 2 um along its edge. Moved in the block's DEF
# alone, it must stop the script on the LEF. Moved in both, it must change
# the two pin tables and no other. The unchanged copy must equal the
# committed set. The cases compare only this script's tables, since the
# timing tables are not made again for them. Constraints without the scan
# clock, and a change stage report whose first changed cell names another
# master than the DEF, must each stop the script.
NOTES_FAILS_DIR   = $(CASE_ROOT)/notes
NOTES_FAILS_PIN   = test_mode
NOTES_FAILS_SHIFT = 2000
NOTES_BUILD      = $(patsubst $(ROOT)/%,%,$(BUILD_ROOT))

# $(1): case
define notes_fails_copy
	@rm -rf $(NOTES_FAILS_DIR)/$(1)
	@for file in $$($(NOTES_SCRIPT) inputs); do \
	  mkdir -p $(NOTES_FAILS_DIR)/$(1)/$(NOTES_BUILD)/$$(dirname $$file); \
	  ln -s $(BUILD_ROOT)/$$file $(NOTES_FAILS_DIR)/$(1)/$(NOTES_BUILD)/$$file; \
	done
	@for file in $$($(NOTES_SCRIPT) inputs --repository); do \
	  mkdir -p $(NOTES_FAILS_DIR)/$(1)/$$(dirname $$file); \
	  ln -s $(ROOT)/$$file $(NOTES_FAILS_DIR)/$(1)/$$file; \
	done
endef

# $(1): case
notes_fails_tables = $(call notes_tables,$(NOTES_FAILS_DIR)/$(1),$(NOTES_FAILS_DIR)/$(1)/$(NOTES_BUILD),\
  $(NOTES_FAILS_DIR)/$(1)/tables) > $(NOTES_FAILS_DIR)/$(1)/tables.log 2>&1

# $(1): case, $(2): file under the build folder, $(3): edit
define notes_fails_edit
	@rm $(NOTES_FAILS_DIR)/$(1)/$(NOTES_BUILD)/$(2)
	$(3) -v pin=$(NOTES_FAILS_PIN) -v shift=$(NOTES_FAILS_SHIFT) $(BUILD_ROOT)/$(2) > $(NOTES_FAILS_DIR)/$(1)/$(NOTES_BUILD)/$(2)
endef

# $(1): case, $(2): file in the copy, $(3): its original, $(4): edit
define notes_fails_swap
	@rm $(NOTES_FAILS_DIR)/$(1)/$(2)
	$(4) $(3) > $(NOTES_FAILS_DIR)/$(1)/$(2)
endef

# $(1): case, $(2): what the script must stop with
define notes_fails_stop
	@status=0; $(call notes_fails_tables,$(1)) || status=$$?; \
	  log=$(NOTES_FAILS_DIR)/$(1)/tables.log; \
	  if [ $$status -ne 1 ] || ! grep -q '$(2)' $$log; then \
	    cat $$log; echo "notes-check-fails: case $(1) was not caught"; exit 1; fi; \
	  cat $$log; echo "notes-check-fails: case $(1) was caught as expected"
endef

NOTES_FAILS_ECO    = deneb_bfa/orfs/reports/ihp-sg13g2/deneb_bfa/base/eco.rpt
NOTES_FAILS_MASTER = sg13g2_buf_16

notes-check-fails: notes-work
	$(call notes_fails_copy,same)
	$(call notes_fails_copy,def_only)
	$(call notes_fails_copy,moved)
	$(call notes_fails_edit,def_only,deneb_bfa/final/deneb_bfa.def,awk -f $(ROOT)/tests/cases/def_move_pin.awk)
	$(call notes_fails_edit,moved,deneb_bfa/final/deneb_bfa.def,awk -f $(ROOT)/tests/cases/def_move_pin.awk)
	$(call notes_fails_edit,moved,deneb_bfa/abstract/deneb_bfa.lef,awk -f $(ROOT)/tests/cases/lef_move_pin.awk)
	$(call notes_fails_copy,no_clock)
	$(call notes_fails_copy,eco_master)
	$(call notes_fails_swap,no_clock,constraints/deneb_bfa.sdc,$(ROOT)/constraints/deneb_bfa.sdc,\
	  awk -v clock=scan_clk -f $(ROOT)/tests/cases/sdc_drop_clock.awk)
	$(call notes_fails_swap,eco_master,$(NOTES_BUILD)/$(NOTES_FAILS_ECO),$(BUILD_ROOT)/$(NOTES_FAILS_ECO),\
	  awk -v master=$(NOTES_FAILS_MASTER) -f $(ROOT)/tests/cases/eco_new_master.awk)
	@$(call notes_fails_tables,same) || { cat $(NOTES_FAILS_DIR)/same/tables.log; \
	  echo "notes-check-fails: the unchanged copy was not read"; exit 1; }
	@$(NOTES_SCRIPT) compare --own-tables --root $(ROOT) --committed $(NOTES_COMMITTED) \
	  --built $(NOTES_FAILS_DIR)/same/tables > $(NOTES_FAILS_DIR)/same/compare.log \
	  || { cat $(NOTES_FAILS_DIR)/same/compare.log; echo "notes-check-fails: the unchanged copy differs"; exit 1; }
	@tail -1 $(NOTES_FAILS_DIR)/same/compare.log
	@status=0; $(call notes_fails_tables,def_only) || status=$$?; \
	  log=$(NOTES_FAILS_DIR)/def_only/tables.log; \
	  if [ $$status -ne 1 ] || ! grep -q 'disagree: .*pin with other shapes: $(NOTES_FAILS_PIN)$$' $$log; then \
	    cat $$log; echo "notes-check-fails: the DEF against the LEF was not caught"; exit 1; fi; \
	  cat $$log; echo "notes-check-fails: the pin moved in the DEF alone was caught as expected"
	@$(call notes_fails_tables,moved) || { cat $(NOTES_FAILS_DIR)/moved/tables.log; \
	  echo "notes-check-fails: the moved copy was not read"; exit 1; }
	@status=0; $(NOTES_SCRIPT) compare --own-tables --root $(ROOT) --committed $(NOTES_COMMITTED) \
	  --built $(NOTES_FAILS_DIR)/moved/tables > $(NOTES_FAILS_DIR)/moved/compare.log || status=$$?; \
	  found=$$(sed -n 's/^notes-check: \([^ ]*\) \(differs\|is missing.*\|is extra.*\)$$/\1/p' \
	    $(NOTES_FAILS_DIR)/moved/compare.log | sort | tr '\n' ' '); \
	  grep '^[-+].*$(NOTES_FAILS_PIN)' $(NOTES_FAILS_DIR)/moved/compare.log || true; \
	  tail -1 $(NOTES_FAILS_DIR)/moved/compare.log; \
	  if [ $$status -ne 1 ] || [ "$$found" != "pin_positions.rst pins.rst " ]; then \
	    echo "notes-check-fails: the moved pin changed '$$found', not the two pin tables"; exit 1; fi; \
	  echo "notes-check-fails: the moved pin was caught in the pin tables as expected"
	$(call notes_fails_stop,no_clock,no clock on scan_clk)
	$(call notes_fails_stop,eco_master,is added as $(NOTES_FAILS_MASTER))
