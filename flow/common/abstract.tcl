# ============================================================================
# abstract.tcl
# LEF and timing view of a routed partition
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS)/6_final.odb

# The constraints come without set_driving_cell, which would otherwise be
# counted into every arc of the view.
set ::clock_tree_built 1
read_sdc $::env(ABSTRACT_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# The session holds one corner, so that the view gets that corner's
# clock-to-output alone.
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  utl::error FLW 960 "abstract: one corner per session, not '$corner'"
}
read_spef $::env(RESULTS)/6_final_spef/$corner.spef
write_timing_model -corner $corner $::env(ABSTRACT_VIEW)
if {[info exists ::env(ABSTRACT_LEF)] && $::env(ABSTRACT_LEF)} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME).lef
}
