# ============================================================================
# deneb_bfa_eco1.toml
# Sign-off of the block with ECO 1, loop freeze
# ============================================================================

include = ["signoff/deneb_bfa.limits.toml", "signoff/deneb_bfa_eco1.common.toml"]
name = "deneb_bfa-eco1"

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------

# The kit's extra rules are left out, as in release 1.0, because the set
# takes hours on the block. The variant deneb_bfa_eco1_extra.toml runs the
# DRC with them.
[decks]
extra_rules = false
