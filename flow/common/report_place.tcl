# ============================================================================
# report_place.tcl
# Timing of a placed level in one mode
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS)/3_5_place_dp.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $::env(REPORT)
set mode   $::env(TIMING_MODE)

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set summary [open $report w]
puts $summary "mode $mode"
close $summary
report_wns -digits 3 >> $report
report_tns -digits 3 >> $report
report_worst_slack -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report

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
