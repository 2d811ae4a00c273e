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
# Timing
# ----------------------------------------------------------------------------

# Detailed routing gains little setup, so it starts only where the global
# routes nearly meet timing.
estimate_parasitics -global_routing
set worst_setup [sta::worst_slack -max]
if {$worst_setup < $::env(GRT_MIN_SETUP_SLACK)} {
  utl::error FLW 972 "global route: worst setup slack [format %.3f $worst_setup] ns, below $::env(GRT_MIN_SETUP_SLACK) ns"
}
utl::info FLW 973 "global route: worst setup slack [format %.3f $worst_setup] ns"
