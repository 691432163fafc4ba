# ============================================================================
# post_detail_route.tcl       hold repair on extracted wires, route view
# ============================================================================

# The port budgets are read again on extracted wires, as at sign-off, where
# the reference register near the mean arrival can differ from the one picked
# after the tree. Hold is then repaired once more with a small margin.
set rules $::env(RCX_RULES)
set spef  $::env(RESULTS_DIR)/5_2_route_repair.spef
extract_parasitics -ext_model_file $rules
write_spef $spef
read_spef $spef

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]
report_worst_slack -min
report_worst_slack -max

source $::env(REPAIR_TOOL_TCL)
repair_on_routed_layout $rules $::env(ROUTED_HOLD_MARGIN)

report_tns
report_wns
report_worst_slack -min

# Shift mode
# In shift mode the config registers take clk_core through the test
# multiplexer, earlier than clk_cfg, so a scan path from them into the core
# domain has less hold there than in the functional view. Hold is repaired
# once more under the shift constraints alone, which replace the functional
# ones from here on in this step.
set_mode shift
read_sdc $::env(SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]
report_worst_slack -min
repair_on_routed_layout $rules $::env(ROUTED_HOLD_MARGIN)
report_worst_slack -min
report_worst_slack -max

write_def $::env(RESULTS_DIR)/5_2_route.def
