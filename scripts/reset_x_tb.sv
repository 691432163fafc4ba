// ============================================================================
// reset_x_tb.sv          control outputs known after reset
// ============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_PERIOD = 1.111;
  localparam real DB_PERIOD   = 2.0;
  localparam int  RESET_CYCLES = 24;
  localparam int  SETTLE       = 12;
  localparam int  RUN_CYCLES   = 400;

  logic clk_core   = 1'b0;
  logic clk_db     = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_db_n   = 1'b0;

  logic cfg_phase;
  logic dma_fetch_valid;
  logic dma_sqe_ready;
  logic be_cmd_valid;
  logic be_retire_ready;
  logic be_purge_valid;
  logic db_ready;
  logic cpl_valid;
  logic axi_awready;
  logic axi_wready;
  logic axi_bvalid;
  logic axi_arready;
  logic axi_rvalid;

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(DB_PERIOD / 2)   clk_db   = ~clk_db;

  // --------------------------------------------------------------------------
  // Block in function mode, every port idle
  // --------------------------------------------------------------------------

  sqf u_sqf (
    .clk_core        (clk_core),
    .clk_db          (clk_db),
    .rst_core_n      (rst_core_n),
    .rst_db_n        (rst_db_n),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         ('0),
    .scan_out        (),
    .cfg_phase       (cfg_phase),
    .dma_fetch_valid (dma_fetch_valid),
    .dma_fetch_ready (1'b1),
    .dma_fetch_addr  (),
    .dma_fetch_count (),
    .dma_fetch_sq    (),
    .dma_fetch_host  (),
    .dma_sqe_valid   (1'b0),
    .dma_sqe_ready   (dma_sqe_ready),
    .dma_sqe_data    ('0),
    .dma_sqe_sq      ('0),
    .dma_sqe_host    ('0),
    .be_cmd_valid    (be_cmd_valid),
    .be_cmd_ready    (1'b1),
    .be_cmd_data     (),
    .be_cmd_tag      (),
    .be_cmd_sq       (),
    .be_retire_valid (1'b0),
    .be_retire_ready (be_retire_ready),
    .be_retire_tag   ('0),
    .be_purge_valid  (be_purge_valid),
    .be_purge_ready  (1'b1),
    .be_purge_tag    (),
    .db_valid        (1'b0),
    .db_ready        (db_ready),
    .db_sq           ('0),
    .db_tail         ('0),
    .cpl_valid       (cpl_valid),
    .cpl_ready       (1'b1),
    .cpl_sq          (),
    .cpl_cid         (),
    .cpl_status      (),
    .axi_awvalid     (1'b0),
    .axi_awready     (axi_awready),
    .axi_awaddr      ('0),
    .axi_wvalid      (1'b0),
    .axi_wready      (axi_wready),
    .axi_wdata       ('0),
    .axi_wstrb       ('0),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (1'b1),
    .axi_bresp       (),
    .axi_arvalid     (1'b0),
    .axi_arready     (axi_arready),
    .axi_araddr      ('0),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (1'b1),
    .axi_rdata       (),
    .axi_rresp       ()
  );

  // --------------------------------------------------------------------------
  // Control outputs
  // --------------------------------------------------------------------------

  // Every valid and ready output, the config phase marker included.
  wire [12:0] controls = {cfg_phase, dma_fetch_valid, dma_sqe_ready, be_cmd_valid,
                          be_retire_ready, be_purge_valid, db_ready, cpl_valid,
                          axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid};

  string names [13] = '{"cfg_phase", "dma_fetch_valid", "dma_sqe_ready", "be_cmd_valid",
                        "be_retire_ready", "be_purge_valid", "db_ready", "cpl_valid",
                        "axi_awready", "axi_wready", "axi_bvalid", "axi_arready", "axi_rvalid"};

  int unknown [13];
  int samples;
  bit checking;

  // Sampled just before each core edge, from the middle of the reset on.
  always @(negedge clk_core) begin
    if (checking) begin
      samples++;
      for (int bit_index = 0; bit_index < 13; bit_index++) begin
        if ($isunknown(controls[12 - bit_index])) begin
          unknown[bit_index]++;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  // Both resets are held for RESET_CYCLES core cycles, long enough for the
  // synchronizers and the parked config divider, and released together.
  initial begin
    int failed;
    checking = 0;
    repeat (RESET_CYCLES - SETTLE) @(posedge clk_core);
    checking = 1;
    repeat (SETTLE) @(posedge clk_core);
    #0.2;
    rst_core_n = 1'b1;
    rst_db_n   = 1'b1;
    repeat (RUN_CYCLES) @(posedge clk_core);

    failed = 0;
    foreach (names[index]) begin
      if (unknown[index] != 0) begin
        failed++;
        $display("FAIL  %-16s unknown in %0d of %0d cycles", names[index], unknown[index], samples);
      end else begin
        $display("PASS  %-16s known in all %0d cycles", names[index], samples);
      end
    end
    if (failed != 0) begin
      $error("reset check: %0d control outputs unknown", failed);
    end else begin
      $display("reset check: every control output known");
    end
    $finish;
  end

endmodule
