# ============================================================================
# post_floorplan.tcl          floorplan view for the checks
# ============================================================================

write_def $::env(RESULTS_DIR)/2_1_floorplan.def
