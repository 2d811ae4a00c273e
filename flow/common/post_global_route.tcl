# ============================================================================
# post_global_route.tcl
# Antenna repair and overflow check on the global routes
# ============================================================================

# A margin below the kit's ratios leaves room for the detailed routes,
# which differ from the guides.
repair_antennas -ratio_margin $::env(ANTENNA_MARGIN)
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# ----------------------------------------------------------------------------
# Overflow
# ----------------------------------------------------------------------------

# Detailed routing starts only from global routes without overflow. The
# router writes a congestion report only where it finds overflow, so the
# routes are updated once more into a report of their own.
set congestion_report $::env(REPORTS_DIR)/congestion_final.rpt
file delete -force $congestion_report
global_route -start_incremental
global_route -end_incremental -congestion_report_file $congestion_report
if {[file exists $congestion_report]} {
  set congestion_file [open $congestion_report]
  set overflow [regexp -all {violation type} [read $congestion_file]]
  close $congestion_file
  if {$overflow} {
    utl::error FLW 970 "global route: $overflow congested places, listed in $congestion_report"
  }
}
utl::info FLW 971 "global route: no overflow"

# ----------------------------------------------------------------------------
# Guides
# ----------------------------------------------------------------------------

# The stock flow writes the guides before this hook changes nets. In the
# block of run R12, 80 nets had left their routes in the saved guides and
# 49 had none, so the stage report read its setup 0.14 ns better than the
# flow had. The guides are written again as routed now.
write_guides $::env(RESULTS_DIR)/route.guide

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

# Estimates from the global routes take each net through whole gcells of
# 6.3 um, and read nets under 2 fF at 2.6 times their extracted
# capacitance. On the layouts of run R12 they put the worst setup 0.38 ns
# (partition) and 0.18 ns (block) below the placement estimate of the same
# netlist, which came within 0.02 ns of sign-off's extraction (run R13).
# Detailed routing therefore starts from the placement estimate's setup,
# and the global routes' figure is logged beside it.
estimate_parasitics -global_routing
set routed_setup [sta::worst_slack -max]
estimate_parasitics -placement
set worst_setup [sta::worst_slack -max]

# Detailed routing gains little setup, so it starts only where the layout
# nearly meets timing.
if {$worst_setup < $::env(GRT_MIN_SETUP_SLACK)} {
  utl::error FLW 972 "global route: worst setup slack [format %.3f $worst_setup] ns, below $::env(GRT_MIN_SETUP_SLACK) ns"
}
utl::info FLW 973 "global route: worst setup slack [format %.3f $worst_setup] ns, [format %.3f $routed_setup] ns on the global routes"
