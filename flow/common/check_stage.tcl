# ============================================================================
# check_stage.tcl
# Design checks of a saved stage in one mode
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS)/$::env(CHECK_STAGE).odb

source $::env(FLOW_ROOT)/common/check_place.tcl
