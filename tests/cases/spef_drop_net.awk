# ============================================================================
# spef_drop_net.awk
# A SPEF without the parasitics of one net
# ============================================================================

# Usage: awk -v net=NAME -f spef_drop_net.awk LEVEL.spef, with the net named
# as the SPEF writes it (escapes included). The name map also holds
# instances, so every index of the name is taken.
/^\*NAME_MAP/ { mapping = 1 }
mapping && NF == 2 && $2 == net { indices[$1] = 1 }
/^\*D_NET / {
    mapping = 0
    skipping = ($2 in indices || $2 == net)
    if (skipping) dropped = 1
}
skipping { if ($1 == "*END") skipping = 0; next }
{ print }
END { if (!dropped) exit 1 }
