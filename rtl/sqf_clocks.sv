// ============================================================================
// sqf_clocks.sv          config clock divider and reset synchronizers
// ============================================================================

module sqf_clocks (
  input  logic clk_core,
  input  logic clk_db,
  input  logic rst_core_n,
  input  logic rst_db_n,
  input  logic test_mode,

  output logic clk_cfg,
  output logic cfg_phase,

  output logic core_reset,
  output logic cfg_reset,
  output logic db_reset,
  output logic core_reset_in_db,
  output logic db_reset_in_core
);

  // ---------------------------------------------------------------------------
  // Reset synchronizers
  // ---------------------------------------------------------------------------

  logic core_run;
  logic db_run;
  logic core_run_in_db;
  logic db_run_in_core;

  sqf_sync2 u_core_reset_sync (
    .clk (clk_core),
    .d   (rst_core_n),
    .q   (core_run)
  );

  sqf_sync2 u_db_reset_sync (
    .clk (clk_db),
    .d   (rst_db_n),
    .q   (db_run)
  );

  sqf_sync2 u_core_reset_db_sync (
    .clk (clk_db),
    .d   (rst_core_n),
    .q   (core_run_in_db)
  );

  sqf_sync2 u_db_reset_core_sync (
    .clk (clk_core),
    .d   (rst_db_n),
    .q   (db_run_in_core)
  );

  assign core_reset       = ~core_run;
  assign db_reset         = ~db_run;
  assign core_reset_in_db = ~core_run_in_db;
  assign db_reset_in_core = ~db_run_in_core;

  // ---------------------------------------------------------------------------
  // Divider
  // ---------------------------------------------------------------------------

  logic phase;
  logic divider;

  // The phase register is high in the core cycle before each divider rise.
  // Both are cleared by the core reset, which parks clk_cfg low.
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      phase   <= 1'b0;
      divider <= 1'b0;
    end else begin
      phase   <= ~phase;
      divider <= phase;
    end
  end

  // The marker is masked in the first cycle of a reset, because the divider
  // does not rise at its end.
  assign cfg_phase = phase & ~core_reset;

  logic clk_divided;

  sqf_clock_buffer u_cfg_clock_buf (
    .clk_in  (divider),
    .clk_out (clk_divided)
  );

  sqf_clock_mux u_cfg_clock_mux (
    .clk_in0 (clk_divided),
    .clk_in1 (clk_core),
    .select  (test_mode),
    .clk_out (clk_cfg)
  );

  // ---------------------------------------------------------------------------
  // Config domain reset
  // ---------------------------------------------------------------------------

  logic cfg_hold_first;
  logic cfg_hold_last;

  // clk_cfg has no edge while the divider is parked, and a core reset alone
  // would leave the config registers untouched. Core registers therefore
  // hold the config reset until two clk_cfg edges have seen it. They change
  // only on core edges where clk_cfg falls, because on an edge of both
  // clocks a zero-delay simulation lets the config registers see the new
  // value.
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      cfg_hold_first <= 1'b1;
      cfg_hold_last  <= 1'b1;
    end else if (divider) begin
      cfg_hold_first <= 1'b0;
      cfg_hold_last  <= cfg_hold_first;
    end
  end

  assign cfg_reset = core_reset | cfg_hold_last;

endmodule
