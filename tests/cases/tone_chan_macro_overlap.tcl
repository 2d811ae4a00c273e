# ============================================================================
# tone_chan_macro_overlap.tcl
# Partition floorplan with one SRAM moved onto another
# ============================================================================

source $::env(FLOW_ROOT)/tone_chan/floorplan.tcl

# u_sum1 is moved 100 um into u_sum0, both in the north-west corner.
set moved [$block findInst {u_accum/u_sum1/u_mem}]
set fixed [$block findInst {u_accum/u_sum0/u_mem}]
set box [$fixed getBBox]
$moved setPlacementStatus PLACED
$moved setLocation [expr {[$box xMin] + round(100.0 * $dbu)}] [$box yMin]
$moved setPlacementStatus FIRM
