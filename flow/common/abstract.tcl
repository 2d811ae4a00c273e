# ============================================================================
# abstract.tcl
# LEF and timing view of a placed partition
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS)/3_5_place_dp.odb

# The constraints come without set_driving_cell, which would otherwise be
# counted into every arc of the view.
read_sdc $::env(ABSTRACT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

# One corner is loaded per session, so that the view holds that corner's
# clock-to-output alone.
write_timing_model -corner $::env(ABSTRACT_CORNER) \
  $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME)_$::env(ABSTRACT_CORNER).lib
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME).lef
