# ============================================================================
# estimate_spef.tcl
# Wire parasitics of a placed layout, estimated
# ============================================================================

read_db $::env(ODB)
source $::env(PLATFORM_RC)
estimate_parasitics -placement -spef_file $::env(SPEF)
