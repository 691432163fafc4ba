# ============================================================================
# post_global_place.tcl       scan chains, global placement view and checks
# ============================================================================

source $::env(FLOW_DIR_SQF)/scan_stitch.tcl

write_def $::env(RESULTS_DIR)/3_3_place_gp.def
set ::flow_checks_legal 0
source $::env(FLOW_CHECKS_TCL)
