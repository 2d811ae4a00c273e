# ============================================================================
# final_spef.tcl
# Sign-off parasitics of the final layout
# ============================================================================

source $::env(FLOW_ROOT)/common/eco_util.tcl

set spef_dir $::env(RESULTS_DIR)/6_final_spef
file delete -force $spef_dir
extract_corners $::env(RESULTS_DIR)/6_final.def $spef_dir $::env(LOG_DIR)/6_final_spef.extract.log
foreach corner $::env(CORNERS) {
  if {![file exists $spef_dir/$corner.spef]} {
    utl::error FLW 995 "final spef: no parasitics of corner $corner in $spef_dir"
  }
}
