# ============================================================================
# report_stage.tcl
# Timing of a saved layout stage in one mode
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set stage  $::env(REPORT_STAGE)
set report $::env(REPORT)
set mode   $::env(TIMING_MODE)
read_db $::env(RESULTS)/$stage.odb

# After the tree the port budgets count from the registers' mean clock
# arrival, which the constraints find only with the tree marked as built.
set tree_built [expr {[string index $stage 0] >= 4}]
set ::clock_tree_built $tree_built
read_sdc $::env(SDC_FILE)
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

source $::env(LAYER_PARASITICS_FILE)

# Clock nets are priced on the layers that they will be routed on, as in
# the block's clock tree step.
if {$tree_built && [info exists ::env(CLOCK_MIN_LAYER)]} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(CLOCK_MIN_LAYER)-$::env(CLOCK_MAX_LAYER)
}

# After global routing the stage is timed on the placement estimate, as the
# flow's check before detailed routing is (post_global_route.tcl), and the
# global routes' worst setup is listed beside it.
set routed_setup ""
switch -glob -- $stage {
  5_1_* {
    read_guides $::env(RESULTS)/route.guide
    estimate_parasitics -global_routing
    set routed_setup [format "worst slack max on global routes %.3f" [sta::worst_slack -max]]
    estimate_parasitics -placement
    set parasitics "placement, after global routing"
  }
  6_* {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $::env(RESULTS)/6_final_spef/$corner.spef
    }
    set parasitics "extracted as in sign-off"
  }
  default {
    estimate_parasitics -placement
    set parasitics "placement"
  }
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set summary [open $report w]
puts $summary "stage $stage"
puts $summary "mode $mode"
puts $summary "parasitics $parasitics"
puts $summary "clocks [expr {$tree_built ? {propagated} : {ideal}}]"
if {$routed_setup ne ""} {
  puts $summary $routed_setup
}
close $summary
report_worst_slack -max -digits 3 >> $report
report_tns -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_tns -min -digits 3 >> $report
# The skew report pairs the clock gate with the registers that it feeds,
# so the spread of arrivals at the registers is listed too.
if {$tree_built} {
  foreach corner $::env(CORNERS) {
    report_clock_latency -corner $corner -digits 3 >> $report
  }
  report_clock_skew -setup -digits 3 >> $report
  report_clock_skew -hold -digits 3 >> $report
}

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout slew cap} -digits 3 >> $report
report_checks -path_delay min -group_path_count 5 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

if {[info exists ::env(TOOL_REPORT_HOOK)]} {
  source $::env(TOOL_REPORT_HOOK)
}
