# ============================================================================
# netsim.mk
# Gate-level simulation commands of the netlist checks
# ============================================================================

# SIM_EXE and SIM_KIT_MODELS come from sim.mk.

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# $(1): file list, $(2): testbench top, $(3): corner of the SDF or none,
# $(4): further options and plusargs. A corner other than none runs with the
# cells' timing and the largest SDF values, since the layout's SDF leaves
# its typical column empty.
NETSIM_RUN = $(SIM_EXE) sim -f $(1) --top $(2) --seed 1 --threads $(CHECK_THREADS) \
             $$(if [ "$(3)" = none ]; then echo -nospecify; else echo -sdf_mtm max; fi) $(4)

# ----------------------------------------------------------------------------
# Annotation check
# ----------------------------------------------------------------------------

# Fails a log in which more SDF entries were left unapplied than name cells
# that the netlists leave out (antenna diodes), as counted beside each SDF
# in FILE.missing. $(1): log, $(2): SDF files with their number of
# annotations (FILE:COUNT)
NETSIM_SDF_CHECK = unapplied=$$(sed -n 's/.*: \([0-9]*\) entries were not applied.*/\1/p' $(1) | \
                     awk '{ sum += $$1 } END { print sum + 0 }'); \
                   expected=0; for entry in $(2); do \
                     file=$${entry%:*}; count=$${entry\#\#*:}; \
                     expected=$$((expected + $$(cat $$file.missing) * count)); done; \
                   if [ $$unapplied -gt $$expected ]; then \
                     echo "$(1): $$unapplied SDF entries not applied, $$expected expected"; exit 1; fi

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

# A run passes only with exit code 0 and the testbench's pass line.
# $(1): log, $(2): pass line
NETSIM_PASSED = { [ $$status -eq 0 ] && grep -q '^$(2)' $(1); }
