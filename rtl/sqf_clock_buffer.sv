// ============================================================================
// sqf_clock_buffer.sv    clock buffer wrapper
// ============================================================================

module sqf_clock_buffer (
  input  logic clk_in,
  output logic clk_out
);

  BUFx4_ASAP7_75t_R u_cell (
    .A (clk_in),
    .Y (clk_out)
  );

endmodule
