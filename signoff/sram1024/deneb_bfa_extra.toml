# ============================================================================
# deneb_bfa_extra.toml
# DRC of the block with the kit's extra rules, 1024x32 option
# ============================================================================

include = ["signoff/deneb_bfa.limits.toml", "signoff/sram1024/deneb_bfa.common.toml"]
name = "deneb_bfa-sram1024-extra"

# The variant runs only the DRC with the extra rules, in a run of its own
# (signoff run ... --only drc), since the set takes hours on the block and
# up to four rule groups of 7 to 12 GB each.
[decks]
extra_rules = true
