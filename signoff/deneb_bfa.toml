# ============================================================================
# deneb_bfa.toml
# Sign-off configuration of the Deneb-BFA block
# ============================================================================

include = ["signoff/deneb_bfa.limits.toml", "signoff/deneb_bfa.common.toml"]

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------

# The kit's extra rules are left out, as at a release of over 10,000 cells.
# On the block with the partitions' GDS merged, one of them ran 16 minutes
# where the partition took 2, and the set would take hours. The partition's
# own sign-off runs them on its GDS, and signoff/deneb_bfa_extra.toml on
# the block's.
[decks]
extra_rules = false
