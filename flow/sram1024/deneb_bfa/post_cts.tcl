# ============================================================================
# post_cts.tcl
# Clock tree hook of the block, 1024x32 option
# ============================================================================

source $::env(FLOW_ROOT)/deneb_bfa/post_cts.tcl
source $::env(FLOW_ROOT)/sram1024/read_clock.tcl
