// ============================================================================
// scan_shift_tb.sv       scan shift flush through every chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS  = 16;
  localparam int PATTERN = 96;
  localparam real PERIOD = 10.0;

  logic clk_core = 1'b0;
  logic clk_db   = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  int lengths [CHAINS];
  int longest;
  int errors;

  // --------------------------------------------------------------------------
  // Block in shift mode
  // --------------------------------------------------------------------------

  // Resets are held inactive and every functional input is quiet, so that
  // only the scan path moves the registers.
  sqf u_sqf (
    .clk_core        (clk_core),
    .clk_db          (clk_db),
    .rst_core_n      (1'b1),
    .rst_db_n        (1'b1),
    .test_mode       (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .cfg_phase       (),
    .dma_fetch_valid (),
    .dma_fetch_ready (1'b0),
    .dma_fetch_addr  (),
    .dma_fetch_count (),
    .dma_fetch_sq    (),
    .dma_fetch_host  (),
    .dma_sqe_valid   (1'b0),
    .dma_sqe_ready   (),
    .dma_sqe_data    ('0),
    .dma_sqe_sq      ('0),
    .dma_sqe_host    ('0),
    .be_cmd_valid    (),
    .be_cmd_ready    (1'b0),
    .be_cmd_data     (),
    .be_cmd_tag      (),
    .be_cmd_sq       (),
    .be_retire_valid (1'b0),
    .be_retire_ready (),
    .be_retire_tag   ('0),
    .be_purge_valid  (),
    .be_purge_ready  (1'b0),
    .be_purge_tag    (),
    .db_valid        (1'b0),
    .db_ready        (),
    .db_sq           ('0),
    .db_tail         ('0),
    .cpl_valid       (),
    .cpl_ready       (1'b0),
    .cpl_sq          (),
    .cpl_cid         (),
    .cpl_status      (),
    .axi_awvalid     (1'b0),
    .axi_awready     (),
    .axi_awaddr      ('0),
    .axi_wvalid      (1'b0),
    .axi_wready      (),
    .axi_wdata       ('0),
    .axi_wstrb       ('0),
    .axi_bvalid      (),
    .axi_bready      (1'b0),
    .axi_bresp       (),
    .axi_arvalid     (1'b0),
    .axi_arready     (),
    .axi_araddr      ('0),
    .axi_rvalid      (),
    .axi_rready      (1'b0),
    .axi_rdata       (),
    .axi_rresp       ()
  );

  // --------------------------------------------------------------------------
  // Chain lengths from the layout
  // --------------------------------------------------------------------------

  initial begin
    string path;
    int file;
    int chain;
    int length;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan_shift_tb: no +chains=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan_shift_tb: cannot read %s", path);
    end
    foreach (lengths[index]) begin
      lengths[index] = -1;
    end
    while ($fscanf(file, "%d %d", chain, length) == 2) begin
      lengths[chain] = length;
    end
    $fclose(file);
    longest = 0;
    foreach (lengths[index]) begin
      if (lengths[index] <= 0) begin
        $fatal(1, "scan_shift_tb: chain %0d has no length in %s", index, path);
      end
      longest = (lengths[index] > longest) ? lengths[index] : longest;
    end
  end

  // --------------------------------------------------------------------------
  // Flush
  // --------------------------------------------------------------------------

  // Each chain takes its own pseudo-random bits, a flop more than its length
  // plus the pattern. A bit leaves scan_out one chain length later, inverted
  // when the length is odd, because every scan flop drives only QN.
  function automatic logic pattern_bit(int chain, int step);
    logic [31:0] mixed;
    mixed = (step * 32'h9e3779b1) ^ (chain * 32'h85ebca6b);
    mixed = mixed ^ (mixed >> 15);
    return mixed[3];
  endfunction

  initial begin
    int checked [CHAINS];
    int failed  [CHAINS];
    logic expected;
    errors = 0;
    #1;
    for (int step = 0; step < longest + PATTERN; step++) begin
      foreach (lengths[chain]) begin
        scan_in[chain] = pattern_bit(chain, step);
      end
      #(PERIOD / 2);
      clk_core = 1'b1;
      clk_db   = 1'b1;
      #(PERIOD / 2);
      clk_core = 1'b0;
      clk_db   = 1'b0;
      foreach (lengths[chain]) begin
        if (step + 1 >= lengths[chain] && step + 1 < lengths[chain] + PATTERN) begin
          expected = pattern_bit(chain, step + 1 - lengths[chain]) ^ lengths[chain][0];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            failed[chain]++;
          end
        end
      end
    end

    foreach (lengths[chain]) begin
      if (checked[chain] != PATTERN || failed[chain] != 0) begin
        errors++;
        $display("FAIL  chain %2d  %5d flops, %0d of %0d bits wrong", chain, lengths[chain],
                 failed[chain], checked[chain]);
      end else begin
        $display("PASS  chain %2d  %5d flops, %0d bits flushed", chain, lengths[chain], checked[chain]);
      end
    end
    if (errors != 0) begin
      $error("scan shift: %0d of %0d chains broken", errors, CHAINS);
    end else begin
      $display("scan shift: %0d chains passed", CHAINS);
    end
    $finish;
  end

endmodule
