# ============================================================================
# post_detail_place.tcl       placement stage view and checks
# ============================================================================

write_def $::env(RESULTS_DIR)/3_place.def
set ::flow_checks_legal 1
source $::env(FLOW_CHECKS_TCL)
