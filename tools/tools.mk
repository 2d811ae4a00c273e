# ============================================================================
# tools.mk
# Tool commands and options of the flow
# ============================================================================

# ----------------------------------------------------------------------------
# Synthesis (gatesyn)
# ----------------------------------------------------------------------------

SYNTH_EXE      = gatesyn
SYNTH_VERSION := $(shell $(SYNTH_EXE) --version 2>/dev/null | head -1)
SYNTH_SCRIPT   = $(TOOLS_ROOT)/synth.tcl
SYNTH_EFFORT   = medium

# The script takes its inputs from the environment: SYNTH_TOP, SYNTH_SOURCES,
# SYNTH_OUT, SYNTH_SDC, SYNTH_MACRO_LIBS, SYNTH_BLACKBOXES and the kit's files.
SYNTH_RUN = SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
            $(SYNTH_EXE) --run-record $(1)/run-record.json $(SYNTH_SCRIPT)

# ----------------------------------------------------------------------------
# Place and route (laypnr, driven by the stock flow as its OpenROAD)
# ----------------------------------------------------------------------------

PNR_EXE      = /usr/local/bin/laypnr
PNR_VERSION := $(shell $(PNR_EXE) --version 2>/dev/null | head -1)
export OPENROAD_EXE = $(PNR_EXE)

# Same layout at every run: one seed and a fixed thread count.
PNR_RUN = $(PNR_EXE) -exit -no_init -threads $(THREADS)

# Hooks with the router's own commands
export TOOL_REPORT_HOOK  = $(TOOLS_ROOT)/hooks/report_paths.tcl
export TOOL_SDC_MESSAGES = $(TOOLS_ROOT)/hooks/sdc_messages.tcl

# Prefixes that laypnr prints before the flow's own stop messages after
# global routing, as the route cases of the Makefile look for them
ROUTE_OVERFLOW_MESSAGE = \[ERROR FLW-0970\]
ROUTE_SETUP_MESSAGE    = \[ERROR FLW-0972\]

# ----------------------------------------------------------------------------
# Equivalence (eqcheck, with a reference written by gatesyn)
# ----------------------------------------------------------------------------

# $(1): level, $(2): netlist, $(3): work folder, $(4): list of RTL files
EQUIV_RUN = EQUIV_TOP=$(1) EQUIV_NETLIST=$(2) EQUIV_DIR=$(3) EQUIV_SOURCES=$(4) \
            EQUIV_LIBS="$(EQUIV_LIBS_$(1))" EQUIV_BLACKBOXES="$(SYNTH_BLACKBOXES_$(1))" \
            EQUIV_CLOCKS="$(EQUIV_CLOCKS_$(1))" EQUIV_CONSTANTS="$(EQUIV_CONSTANTS)" \
            EQUIV_REMOVE_PORTS="$(EQUIV_REMOVE_PORTS)" EQUIV_STAGES=$(BUILD_ROOT)/$(1)/synth/stages \
            EQUIV_SCRIPTS=$(ROOT)/scripts EQUIV_THREADS=$(THREADS) EQUIV_BUDGET=1800 \
            $(TOOLS_ROOT)/equiv.sh

# ----------------------------------------------------------------------------
# ECO stage
# ----------------------------------------------------------------------------

# laypnr's hold repair also pads ends that meet the margin narrowly. The
# ECO stage changes only what misses, so it asks for the missed ends alone.
export ECO_HOLD_ARGS = -hold_missed_only

# ----------------------------------------------------------------------------
# Versions (part of every stage signature)
# ----------------------------------------------------------------------------

TOOL_VERSIONS = $(SYNTH_VERSION) $(PNR_VERSION)
