# ============================================================================
# option.mk
# Build of the 1024x32 memory option
# ============================================================================

# The option builds in a folder of its own, so that neither build replaces
# the other's results.
BUILD_ROOT := $(ROOT)/build/sram1024

# Sources and memory views, read after the shared make includes
OPTION_MEMORY = $(FLOW_ROOT)/sram1024/memory.mk

# Flow files of the option's levels, which take the default's where the
# option has none of its own
LEVEL_FLOW_tone_chan = $(FLOW_ROOT)/sram1024/tone_chan
LEVEL_FLOW_deneb_bfa = $(FLOW_ROOT)/sram1024/deneb_bfa
OPTION_SETTINGS      = $(FLOW_ROOT)/sram1024/settings.mk $(TOOL_GRT_RULES)

# Global-route estimates on the kit's extraction rules (tools/README.rst)
export TOOL_GRT_RULES = $(TOOLS_ROOT)/hooks/grt_rules.tcl
OPTION_SYNTH_INPUTS  = $(FLOW_ROOT)/sram1024/memory.mk

SIGNOFF_CONFIG_tone_chan = signoff/sram1024/tone_chan.toml
SIGNOFF_CONFIG_deneb_bfa = signoff/sram1024/deneb_bfa.toml

# Flow scripts of the option that no level file names
OPTION_INPUTS_4_1_cts = $(FLOW_ROOT)/sram1024/read_clock.tcl $(FLOW_ROOT)/common/post_cts.tcl \
                        $(FLOW_ROOT)/deneb_bfa/post_cts.tcl

CHECK_FLOORPLAN_OPTION = --option 1024x32

# Folder of the option's levels under build/, and the digests of its
# release layouts
OPTION_DIR   = sram1024/
RELEASE_DEFS = $(ROOT)/runs/final_defs_1024x32.sha256

# The ECO stage's hold case at the option's lower SRAM
ECO_CASE_PIN = u_accum/u_sum1/u_mem/A_ADDR[1]
ECO_CASE_SDC = $(ROOT)/tests/cases/sram1024/tone_chan_eco_hold.sdc

# Layout pictures of the option beside the default's
PICTURE_TAG = _sram1024
