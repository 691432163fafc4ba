// ============================================================================
// sqf_doorbell_fifo.sv   doorbell crossing from clk_db to clk_core
// ============================================================================

module sqf_doorbell_fifo
  import sqf_pkg::*;
(
  input  logic            clk_db,
  input  logic            clk_core,
  input  logic            test_mode,

  input  logic            db_reset,
  input  logic            core_reset_in_db,
  input  logic            core_reset,
  input  logic            db_reset_in_core,

  // Doorbell port, clk_db
  input  logic            db_valid,
  output logic            db_ready,
  input  logic [SQ_W-1:0] db_sq,
  input  logic [15:0]     db_tail,

  // Ring walker, clk_core
  output logic            doorbell_valid,
  output logic [SQ_W-1:0] doorbell_sq,
  output logic [15:0]     doorbell_tail,
  input  logic            doorbell_pop
);

  localparam int INDEX_W          = 4;
  localparam int POINTER_W        = INDEX_W + 1;
  localparam int ENTRY_W          = SQ_W + 16;
  localparam int READ_HOLD_CYCLES = 6;
  localparam int HOLD_W           = $clog2(READ_HOLD_CYCLES);

  function automatic logic [POINTER_W-1:0] to_gray(input logic [POINTER_W-1:0] binary);
    to_gray = binary ^ (binary >> 1);
  endfunction

  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] write_gray;
  logic [POINTER_W-1:0] write_gray_core;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W-1:0] read_gray;
  logic [POINTER_W-1:0] read_gray_db;

  // ---------------------------------------------------------------------------
  // Write side, clk_db
  // ---------------------------------------------------------------------------

  // Either reset clears both pointers. A pointer kept by one side alone
  // would replay or skip entries that the other side has dropped. The write
  // side also stays in reset until the read pointer it sees is the cleared
  // one. The read side clears its pointer within three core edges of a pin
  // falling, so the hold acts only when a synchronizer resolves late.
  logic write_reset;
  logic write_hold;

  assign write_reset = db_reset | core_reset_in_db | write_hold;

  always_ff @(posedge clk_db) begin
    if (db_reset | core_reset_in_db) begin
      write_hold <= read_gray_db != '0;
    end else if (read_gray_db == '0) begin
      write_hold <= 1'b0;
    end
  end

  logic                 ready;
  logic                 push;
  logic [POINTER_W-1:0] write_pointer_next;
  logic [POINTER_W-1:0] write_gray_next;
  logic [POINTER_W-1:0] full_gray;

  assign db_ready           = ready & ~write_reset;
  assign push               = db_valid & db_ready;
  assign write_pointer_next = write_pointer + POINTER_W'(push);
  assign write_gray_next    = to_gray(write_pointer_next);
  assign full_gray          = {~read_gray_db[POINTER_W-1:POINTER_W-2], read_gray_db[POINTER_W-3:0]};

  // Ready compares against the last synchronized read pointer and may lag a
  // freed entry by a cycle. It is masked in the first cycle of a reset,
  // before its register clears.
  always_ff @(posedge clk_db) begin
    if (write_reset) begin
      write_pointer <= '0;
      write_gray    <= '0;
      ready         <= 1'b0;
    end else begin
      write_pointer <= write_pointer_next;
      write_gray    <= write_gray_next;
      ready         <= write_gray_next != full_gray;
    end
  end

  sqf_sync2 #(
    .WIDTH (POINTER_W)
  ) u_read_pointer_sync (
    .clk (clk_db),
    .d   (read_gray),
    .q   (read_gray_db)
  );

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  logic [DB_DEPTH-1:0][ENTRY_W-1:0] entries;

  for (genvar index = 0; index < DB_DEPTH; index++) begin : g_entry
    logic               entry_write;
    logic               entry_clk;
    logic [ENTRY_W-1:0] entry;

    assign entry_write = push & (write_pointer[INDEX_W-1:0] == INDEX_W'(index));

    sqf_clock_gate u_gate (
      .clk         (clk_db),
      .enable      (entry_write),
      .test_enable (test_mode),
      .clk_gated   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {db_sq, db_tail};
    end

    assign entries[index] = entry;
  end

  // ---------------------------------------------------------------------------
  // Read side, clk_core
  // ---------------------------------------------------------------------------

  // The read side stays in reset for READ_HOLD_CYCLES after both of its
  // resets fall. A pin pulse of the minimum low time clears the write pointer
  // up to three clk_db edges after the fall, and without the hold the read
  // side would compare its cleared pointer with the old write pointer and
  // replay stale doorbells. Six cycles cover that with clk_db at 2.0 ns, a
  // clk_db sample lost at the fall and a late resolution in each core
  // synchronizer.
  logic              read_reset;
  logic [HOLD_W-1:0] read_hold_count;
  logic              read_settled;

  assign read_reset = core_reset | db_reset_in_core | ~read_settled;

  always_ff @(posedge clk_core) begin
    if (core_reset | db_reset_in_core) begin
      read_hold_count <= '0;
      read_settled    <= 1'b0;
    end else if (!read_settled) begin
      read_hold_count <= read_hold_count + 1'b1;
      read_settled    <= read_hold_count == HOLD_W'(READ_HOLD_CYCLES - 1);
    end
  end

  logic [POINTER_W-1:0] read_pointer_next;

  sqf_sync2 #(
    .WIDTH (POINTER_W)
  ) u_write_pointer_sync (
    .clk (clk_core),
    .d   (write_gray),
    .q   (write_gray_core)
  );

  assign read_pointer_next = read_pointer + POINTER_W'(doorbell_pop);

  always_ff @(posedge clk_core) begin
    if (read_reset) begin
      read_pointer <= '0;
      read_gray    <= '0;
    end else begin
      read_pointer <= read_pointer_next;
      read_gray    <= to_gray(read_pointer_next);
    end
  end

  // An entry is read only after the synchronized write pointer shows it, by
  // which time its register has been stable for two core edges.
  assign doorbell_valid = ~read_reset & (read_gray != write_gray_core);

  assign {doorbell_sq, doorbell_tail} = entries[read_pointer[INDEX_W-1:0]];

endmodule
