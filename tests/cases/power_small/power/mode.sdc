# ============================================================================
# mode.sdc                    clock of the small power case
# ============================================================================
create_clock -name clk_core -period 1.000000000 [get_ports {clk_core}]
set_propagated_clock [get_clocks {clk_core}]
set_case_analysis 0 [get_ports {scan_en}]
