// ============================================================================
// sqf_staging.sv         SQE payload store and free slots
// ============================================================================

module sqf_staging
  import sqf_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // Intake write, cycle 2
  input  logic                 write_valid,
  input  logic [SLOT_W-1:0]    write_slot,
  input  logic [SQE_W-1:0]     write_data,

  // Dispatch read
  input  logic                 read_valid,
  input  logic [SLOT_W-1:0]    read_slot,
  input  logic                 data_bank,
  output logic [SQE_W-1:0]     read_data,

  // Free slots
  output logic [1:0]           slot_available,
  output logic [5:0]           slot_next_bank0,
  output logic [5:0]           slot_next_bank1,
  output logic [SLOT_W:0]      slots_free,
  input  logic [1:0]           slot_take,

  // Slots released
  input  logic                 end_a_valid,
  input  logic [SLOT_W-1:0]    end_a_slot,
  input  logic                 end_b_valid,
  input  logic [SLOT_W-1:0]    end_b_slot,
  input  logic                 drop_main,
  input  logic [SLOT_W-1:0]    drop_main_slot,
  input  logic                 drop_partner,
  input  logic [SLOT_W-1:0]    drop_partner_slot
);

  // ===========================================================================
  // Payload memory, two banks on slot bit 6
  // ===========================================================================

  logic [1:0] bank_write;
  logic [1:0] bank_enable;
  logic [5:0] bank_address [2];
  logic [SQE_W-1:0] bank_data [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign bank_write[b]   = write_valid && write_slot[6] == 1'(b);
    assign bank_enable[b]  = bank_write[b] || (read_valid && read_slot[6] == 1'(b));
    assign bank_address[b] = bank_write[b] ? write_slot[5:0] : read_slot[5:0];
  end

  sqf_sram_64x256 u_bank0_lo (
    .clk   (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (write_data[255:0]),
    .read_data  (bank_data[0][255:0])
  );

  sqf_sram_64x256 u_bank0_hi (
    .clk   (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (write_data[511:256]),
    .read_data  (bank_data[0][511:256])
  );

  sqf_sram_64x256 u_bank1_lo (
    .clk   (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (write_data[255:0]),
    .read_data  (bank_data[1][255:0])
  );

  sqf_sram_64x256 u_bank1_hi (
    .clk   (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (write_data[511:256]),
    .read_data  (bank_data[1][511:256])
  );

  // Bank multiplexer
  assign read_data = data_bank ? bank_data[1] : bank_data[0];

  // ===========================================================================
  // Free slots
  // ===========================================================================

  logic [SLOTS-1:0] available_q;
  logic [SLOTS-1:0] released;
  logic [SLOTS-1:0] refill_onehot;
  logic [1:0]       prefetch_valid_q;
  logic [5:0]       prefetch_slot_q [2];
  logic [1:0]       refill;
  logic [5:0]       found_index [2];

  always_comb begin
    released = '0;
    if (end_a_valid) begin
      released[end_a_slot] = 1'b1;
    end
    if (end_b_valid) begin
      released[end_b_slot] = 1'b1;
    end
    if (drop_main) begin
      released[drop_main_slot] = 1'b1;
    end
    if (drop_partner) begin
      released[drop_partner_slot] = 1'b1;
    end
    if (read_valid) begin
      released[read_slot] = 1'b1;
    end
  end

  // Two-level search, 4 groups of 16 in each bank
  for (genvar b = 0; b < 2; b++) begin : g_search
    logic [63:0] bits;
    logic [3:0]  group_any;
    logic [1:0]  group;
    logic [15:0] word;
    logic [3:0]  offset;

    assign bits = available_q[b*64 +: 64];

    always_comb begin
      for (int g = 0; g < 4; g++) begin
        group_any[g] = |bits[g*16 +: 16];
      end
      group = '0;
      for (int g = 3; g >= 0; g--) begin
        if (group_any[g]) begin
          group = 2'(g);
        end
      end
      word   = bits[group*16 +: 16];
      offset = '0;
      for (int i = 15; i >= 0; i--) begin
        if (word[i]) begin
          offset = 4'(i);
        end
      end
    end

    assign found_index[b] = {group, offset};
    assign refill[b]      = |group_any && (!prefetch_valid_q[b] || slot_take[b]);
  end

  always_comb begin
    refill_onehot = '0;
    refill_onehot[{1'b0, found_index[0]}] = refill[0];
    refill_onehot[{1'b1, found_index[1]}] = refill[1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      available_q      <= '1;
      prefetch_valid_q <= '0;
      prefetch_slot_q[0] <= '0;
      prefetch_slot_q[1] <= '0;
    end else begin
      available_q <= (available_q & ~refill_onehot) | released;
      for (int b = 0; b < 2; b++) begin
        if (refill[b]) begin
          prefetch_valid_q[b] <= 1'b1;
          prefetch_slot_q[b]  <= found_index[b];
        end else if (slot_take[b]) begin
          prefetch_valid_q[b] <= 1'b0;
        end
      end
    end
  end

  assign slot_available  = prefetch_valid_q;
  assign slot_next_bank0 = prefetch_slot_q[0];
  assign slot_next_bank1 = prefetch_slot_q[1];

  // ---------------------------------------------------------------------------
  // Count of free slots
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slots_free <= (SLOT_W + 1)'(SLOTS);
    end else begin
      slots_free <= slots_free
                  + (SLOT_W + 1)'(end_a_valid)
                  + (SLOT_W + 1)'(end_b_valid)
                  + (SLOT_W + 1)'(drop_main)
                  + (SLOT_W + 1)'(drop_partner)
                  + (SLOT_W + 1)'(read_valid)
                  - (SLOT_W + 1)'(|slot_take);
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(write_valid && read_valid && write_slot[6] == read_slot[6]))
        else $error("staging write and read in one bank");
      assert (!(|(released & available_q)))
        else $error("free staging slot released again");
    end
  end

endmodule
