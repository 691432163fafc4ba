// ============================================================================
// fakeram7_64x256.sv     simulation model of the 64 x 256 SRAM
// ============================================================================

module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] memory [64];

  always_ff @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in)) begin
      memory[addr_in] <= wd_in;
    end else if (ce_in === 1'b1 && we_in === 1'b0 && !$isunknown(addr_in)) begin
      rd_out <= memory[addr_in];
    end else if (ce_in !== 1'b0) begin
      // An unknown enable, write or address spoils the read, and the whole
      // array when a write may have taken place.
      rd_out <= 'x;
      if (we_in !== 1'b0) begin
        for (int word = 0; word < 64; word++) begin
          memory[word] <= 'x;
        end
      end
    end
  end

endmodule
