# ============================================================================
# bad_power_cut_activity.tcl  activity of the small case, cut mid-line
# ============================================================================
set "::so::activity(clk_core)" {2e+09 0.5}
set "::so::activity(count\[0\])" {2e+08 0.5}
set "::so::activity(count\[1\])" {1e+08 0.5}
set "::so::activity(enable)" {1e+08 0.25}
set "::so::activity(scan_en)" {0 0}
set "::so::activity(clkbuf_0_clk_core.A)" {2e+09 0.5}
set "::so::activity(clkbuf_0_clk_core.Y)" {2e+09 0.5}
set "::so::activity(u_unit.u_gate.u_cell.CLK)" {2e+09 0.5}
set "::so::activity(u_unit.u_gate.u_cell.ENA)" {1e+08 0.25}
set "::so::activity(u_unit.u_gate.u_cell.SE)" {0 0}
set "::so::activity(u_unit.u_gate.u_cell.GCLK)" {5e+08 0.125}
set "::so::activity(u_unit.busy_q\$_DFF_P_.CLK)" {2e+09 0.5}
set "::so::activity(u_unit.busy_q\$_DFF_P_.D)" {1e+08 0.25}
set "::so::activity(u_unit.busy_q\$_DFF_P_.SE)" {0 0}
set "::so::activity(u_unit.busy_q\$_DFF_P_.QN)" {1e+07 0.5}
set "::so::activity(u_unit.busy_q\$_DFF_P_.SI)" {2e+08 0.5}
set "::so::activity(u_unit.count_q\[0\]\$_DFF_P_.CLK)" {5e+08 0.125}
set "::so::activity(u_unit.count_q\[0\]\$_DFF_P_.D)" {2e+0