# ============================================================================
# deneb_bfa.toml
# Sign-off configuration of the Deneb-BFA block
# ============================================================================

include = "signoff/deneb_bfa.limits.toml"
design = "design.json"
patience = 4

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

[files]
synth = "build/deneb_bfa/synth/deneb_bfa.v"
def = "build/deneb_bfa/final/deneb_bfa.def"
gds = "build/deneb_bfa/final/deneb_bfa.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
