# ============================================================================
# post_cts.tcl
# Clock tree hook of the partition, 1024x32 option
# ============================================================================

source $::env(FLOW_ROOT)/common/post_cts.tcl
source $::env(FLOW_ROOT)/sram1024/read_clock.tcl
