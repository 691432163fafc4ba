// ============================================================================
// top_axi.v              top with sqf as a cell of its timing view
// ============================================================================

module top_axi (
  input  clk_core,
  input  clk_db,
  output awready_q,
  output wready_q,
  output bvalid_q,
  output arready_q,
  output rvalid_q,
  output cpl_valid_q
);

  wire awready;
  wire wready;
  wire bvalid;
  wire arready;
  wire rvalid;
  wire cpl_valid;

  sqf u_sqf (
    .clk_core    (clk_core),
    .clk_db      (clk_db),
    .axi_awready (awready),
    .axi_wready  (wready),
    .axi_bvalid  (bvalid),
    .axi_arready (arready),
    .axi_rvalid  (rvalid),
    .cpl_valid   (cpl_valid)
  );

  // AXI master's capture registers
  DFFHQNx1_ASAP7_75t_L u_awready_q (.CLK (clk_core), .D (awready), .QN (awready_q));
  DFFHQNx1_ASAP7_75t_L u_wready_q  (.CLK (clk_core), .D (wready),  .QN (wready_q));
  DFFHQNx1_ASAP7_75t_L u_bvalid_q  (.CLK (clk_core), .D (bvalid),  .QN (bvalid_q));
  DFFHQNx1_ASAP7_75t_L u_arready_q (.CLK (clk_core), .D (arready), .QN (arready_q));
  DFFHQNx1_ASAP7_75t_L u_rvalid_q  (.CLK (clk_core), .D (rvalid),  .QN (rvalid_q));

  // Completion register, a one-cycle output of the same clock
  DFFHQNx1_ASAP7_75t_L u_cpl_valid_q (.CLK (clk_core), .D (cpl_valid), .QN (cpl_valid_q));

endmodule
