# ============================================================================
# lef_drop_obs.awk
# A LEF abstract without the blockage of one layer
# ============================================================================

# Usage: awk -v layer=NAME -f lef_drop_obs.awk MACRO.lef
$1 == "OBS" { blockage = 1 }
blockage && $1 == "END" { blockage = 0 }
blockage && $1 == "LAYER" { skipping = ($2 == layer); if (skipping) dropped = 1 }
skipping && ($1 == "LAYER" || $1 == "RECT") { next }
{ print }
END { if (!dropped) exit 1 }
