# ============================================================================
# post_global_place.tcl
# Scan stitching, spares and design checks after global placement
# ============================================================================

source $::env(FLOW_ROOT)/common/scan_stitch.tcl
source $::env(FLOW_ROOT)/common/spares.tcl
source $::env(FLOW_ROOT)/common/check_place.tcl
