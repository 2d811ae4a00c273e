# ============================================================================
# deneb_bfa_eco1_extra.toml
# DRC of the block with ECO 1 with the kit's extra rules
# ============================================================================

include = ["signoff/deneb_bfa.limits.toml", "signoff/deneb_bfa_eco1.common.toml"]
name = "deneb_bfa-eco1-extra"

# The variant runs only the DRC with the extra rules, in a run of its own
# (signoff run ... --only drc), since the set takes hours on the block.
[decks]
extra_rules = true
