# ============================================================================
# top_axi.sdc                 clocks and hand-off lines of the small top
# ============================================================================

create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_db   -period 2000 [get_ports clk_db]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# The block's view adds its own insertion delay to a propagated clock.
set_propagated_clock [all_clocks]

set sqf_instance u_sqf
source $sqf_handoff_dir/sqf_top_axi.sdc
