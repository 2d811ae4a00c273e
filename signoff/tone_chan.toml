# ============================================================================
# tone_chan.toml
# Sign-off configuration of the tone-channel partition
# ============================================================================

include = "signoff/tone_chan.limits.toml"
design = "designs/tone_chan.json"

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

[files]
synth = "build/tone_chan/synth/tone_chan.v"
def = "build/tone_chan/final/tone_chan.def"
gds = "build/tone_chan/final/tone_chan.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
