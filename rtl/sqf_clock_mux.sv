// ============================================================================
// sqf_clock_mux.sv       static two-input clock multiplexer
// ============================================================================

module sqf_clock_mux (
  input  logic clk_in0,
  input  logic clk_in1,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  // The kit has no multiplexer cell. The select is a mode pin that never
  // changes while either clock runs, so an AND-OR gate is glitch-free here.
  INVx1_ASAP7_75t_R u_select_inverter (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_R u_cell (
    .A1 (clk_in0),
    .A2 (select_n),
    .B1 (clk_in1),
    .B2 (select),
    .Y  (clk_out)
  );

endmodule
