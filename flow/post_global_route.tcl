# ============================================================================
# post_global_route.tcl       global route view and congestion
# ============================================================================

write_def $::env(RESULTS_DIR)/5_1_grt.def

report_tns
report_wns
report_worst_slack -min
