# ============================================================================
# post_global_route.tcl
# Shift-mode repair on the global routes of the block
# ============================================================================

# The stock flow has just repaired mode hr on the global routes.
source $::env(FLOW_ROOT)/deneb_bfa/shift_repair.tcl
global_route -start_incremental
repair_shift_mode -global_routing
detailed_placement
global_route -end_incremental

source $::env(FLOW_ROOT)/common/post_global_route.tcl
