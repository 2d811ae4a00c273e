# ============================================================================
# sdc_drop_clock.awk
# Constraints with one port's create_clock left out
# ============================================================================

# Usage: awk -v clock=NAME -f sdc_drop_clock.awk deneb_bfa.sdc
$1 == "create_clock" && $3 == clock { dropped = 1; next }
{ print }
END { if (!dropped) exit 1 }
