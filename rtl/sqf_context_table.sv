// ============================================================================
// sqf_context_table.sv   per-tag context, tag states and free tags
// ============================================================================

module sqf_context_table
  import sqf_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,

  // Context writes from intake, cycle 2
  input  logic                 context_write,
  input  logic [TAG_W-1:0]     context_tag,
  input  logic [CTX_W-1:0]     context_data,

  // Purge scan reads
  input  logic                 scan_read,
  input  logic [7:0]           scan_address,
  output logic [CTX_W-1:0]     context_bank0,
  output logic [CTX_W-1:0]     context_bank1,

  // Free tags
  output logic                 tag_available,
  output logic [TAG_W-1:0]     tag_next,
  output logic [2:0]           tags_ready,
  input  logic                 tag_take,
  output logic [9:0]           tags_free,

  // State changes, all from registers
  input  logic                 ended_a_valid,
  input  logic [TAG_W-1:0]     ended_a_tag,
  input  logic                 ended_b_valid,
  input  logic [TAG_W-1:0]     ended_b_tag,
  input  logic                 handshake_valid,
  input  logic [TAG_W-1:0]     handshake_tag,
  input  logic                 handshake_purge,
  input  logic                 retire_valid,
  input  logic [TAG_W-1:0]     retire_tag,
  input  logic                 completion_handshake_valid,
  input  logic [TAG_W-1:0]     completion_handshake_tag,
  input  logic                 purge_handshake_valid,
  input  logic [TAG_W-1:0]     purge_handshake_tag,
  input  logic                 offer_busy,
  input  logic [TAG_W-1:0]     offer_tag,

  // Command in the dispatch skid entry, for the assertions
  input  logic                 skid_valid,
  input  logic [TAG_W-1:0]     skid_tag,

  // Purge lanes
  input  logic                 purge_main_valid,
  input  logic [TAG_W-1:0]     purge_main_tag,
  input  logic                 main_dispatching,
  input  logic                 main_dispatch_purge,
  input  logic                 purge_partner_valid,
  input  logic [TAG_W-1:0]     purge_partner_tag,
  input  logic                 partner_dispatching,
  input  logic                 partner_dispatch_purge,
  output logic [2:0]           main_state,
  output logic [2:0]           partner_state,
  output logic [TAGS-1:0]      purge_pending
);

  localparam int QUARTERS = 4;
  localparam int QUARTER  = TAGS / QUARTERS;

  // ===========================================================================
  // Context memory, two banks on tag bit 8
  // ===========================================================================

  logic [1:0] bank_write;
  logic [1:0] bank_enable;
  logic [7:0] bank_address;

  assign bank_write[0]  = context_write && !context_tag[8];
  assign bank_write[1]  = context_write && context_tag[8];
  assign bank_enable[0] = bank_write[0] || scan_read;
  assign bank_enable[1] = bank_write[1] || scan_read;
  assign bank_address   = context_write ? context_tag[7:0] : scan_address;

  sqf_sram_256x64 u_bank0_lo (
    .clk   (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address),
    .write_data (context_data[63:0]),
    .read_data  (context_bank0[63:0])
  );

  sqf_sram_256x64 u_bank0_hi (
    .clk   (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address),
    .write_data (context_data[127:64]),
    .read_data  (context_bank0[127:64])
  );

  sqf_sram_256x64 u_bank1_lo (
    .clk   (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address),
    .write_data (context_data[63:0]),
    .read_data  (context_bank1[63:0])
  );

  sqf_sram_256x64 u_bank1_hi (
    .clk   (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address),
    .write_data (context_data[127:64]),
    .read_data  (context_bank1[127:64])
  );

  // ===========================================================================
  // Tag states
  // ===========================================================================

  // The array holds FREE, STAGED, BACKEND, PURGE_PENDING and ENDED. A tag
  // between its selection and its registered handshake stays STAGED here and
  // is reported as DISPATCHING by dispatch, and a PURGE_PENDING tag in the
  // purge offer register is the PURGE_OFFERED one.
  logic [TAGS-1:0][2:0] state_q;
  logic [TAGS-1:0] freed;
  logic [TAGS-1:0] offered;
  logic [TAGS-1:0] retire_hit;

  function automatic logic [TAGS-1:0] decode(input logic on, input logic [TAG_W-1:0] tag);
    return TAGS'(on) << tag;
  endfunction

  // Lane states
  function automatic logic [2:0] lane_state(input logic [2:0] stored,
                                            input logic dispatching, input logic dispatch_purge,
                                            input logic ending);
    logic [2:0] state;
    state = stored;
    if (dispatching) begin
      state = dispatch_purge ? TAG_DISPATCH_PURGE : TAG_DISPATCHING;
    end else if (ending) begin
      state = TAG_ENDED;
    end
    return state;
  endfunction

  // Endings still in the completion staging register are ENDED already
  function automatic logic ending_now(input logic [TAG_W-1:0] tag,
                                      input logic a_on, input logic [TAG_W-1:0] a_at,
                                      input logic b_on, input logic [TAG_W-1:0] b_at);
    return (a_on && a_at == tag) || (b_on && b_at == tag);
  endfunction

  assign main_state    = lane_state(state_q[purge_main_tag], main_dispatching, main_dispatch_purge,
                                    ending_now(purge_main_tag, ended_a_valid, ended_a_tag,
                                               ended_b_valid, ended_b_tag));
  assign partner_state = lane_state(state_q[purge_partner_tag], partner_dispatching, partner_dispatch_purge,
                                    ending_now(purge_partner_tag, ended_a_valid, ended_a_tag,
                                               ended_b_valid, ended_b_tag));

  // Lane actions
  logic       main_write;
  logic       partner_write;
  logic [2:0] main_next;
  logic [2:0] partner_next;

  assign main_write    = purge_main_valid && (main_state == TAG_STAGED || main_state == TAG_BACKEND);
  assign partner_write = purge_partner_valid && (partner_state == TAG_STAGED || partner_state == TAG_BACKEND);
  assign main_next     = main_state == TAG_STAGED ? TAG_ENDED : TAG_PURGE_PENDING;
  assign partner_next  = partner_state == TAG_STAGED ? TAG_ENDED : TAG_PURGE_PENDING;

  // Frees
  assign offered = decode(offer_busy, offer_tag) | decode(purge_handshake_valid, purge_handshake_tag);

  always_comb begin
    for (int i = 0; i < TAGS; i++) begin
      retire_hit[i] = retire_valid && retire_tag == TAG_W'(i) && !offered[i]
                   && (state_q[i] == TAG_BACKEND || state_q[i] == TAG_PURGE_PENDING);
    end
  end

  assign freed = retire_hit
               | decode(completion_handshake_valid, completion_handshake_tag)
               | decode(purge_handshake_valid, purge_handshake_tag);

  // Array
  logic [TAGS-1:0] bind_hit;
  logic [TAGS-1:0] handshake_hit;
  logic [TAGS-1:0] main_hit;
  logic [TAGS-1:0] partner_hit;
  logic [TAGS-1:0] ended_hit;

  assign bind_hit      = decode(tag_take, tag_next);
  assign handshake_hit = decode(handshake_valid, handshake_tag);
  assign main_hit      = decode(main_write, purge_main_tag);
  assign partner_hit   = decode(partner_write, purge_partner_tag);
  assign ended_hit     = decode(ended_a_valid, ended_a_tag) | decode(ended_b_valid, ended_b_tag);

  // Groups of 32 tags, each behind its own clock gate. The gate opens in
  // reset and whenever a source names a tag of the group with its valid,
  // before the state compares that decide whether the tag changes. The
  // array keeps its name, so that each entry pairs with release 2.0.1.
  localparam int STATE_GROUPS = 16;
  localparam int GROUP_TAGS   = TAGS / STATE_GROUPS;
  localparam int GROUP_W      = $clog2(STATE_GROUPS);

  function automatic logic names_group(input logic on, input logic [TAG_W-1:0] tag, input int group);
    return on && tag[TAG_W-1 -: GROUP_W] == GROUP_W'(group);
  endfunction

  for (genvar g = 0; g < STATE_GROUPS; g++) begin : g_state
    logic group_write;
    logic group_clk;

    assign group_write = !rst_n
                      || names_group(retire_valid, retire_tag, g)
                      || names_group(completion_handshake_valid, completion_handshake_tag, g)
                      || names_group(purge_handshake_valid, purge_handshake_tag, g)
                      || names_group(handshake_valid, handshake_tag, g)
                      || names_group(purge_main_valid, purge_main_tag, g)
                      || names_group(purge_partner_valid, purge_partner_tag, g)
                      || names_group(ended_a_valid, ended_a_tag, g)
                      || names_group(ended_b_valid, ended_b_tag, g)
                      || names_group(tag_take, tag_next, g);

    sqf_clock_gate u_gate (
      .clk         (clk),
      .enable      (group_write),
      .test_enable (test_mode),
      .clk_gated   (group_clk)
    );

    for (genvar j = 0; j < GROUP_TAGS; j++) begin : g_tag
      localparam int TAG = g*GROUP_TAGS + j;

      always_ff @(posedge group_clk) begin
        if (!rst_n) begin
          state_q[TAG] <= TAG_FREE;
        end else if (freed[TAG]) begin
          state_q[TAG] <= TAG_FREE;
        end else if (handshake_hit[TAG]) begin
          state_q[TAG] <= handshake_purge ? TAG_PURGE_PENDING : TAG_BACKEND;
        end else if (main_hit[TAG]) begin
          state_q[TAG] <= main_next;
        end else if (partner_hit[TAG]) begin
          state_q[TAG] <= partner_next;
        end else if (ended_hit[TAG]) begin
          state_q[TAG] <= TAG_ENDED;
        end else if (bind_hit[TAG]) begin
          state_q[TAG] <= TAG_STAGED;
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < TAGS; i++) begin
      purge_pending[i] = state_q[i] == TAG_PURGE_PENDING && !offered[i];
    end
  end

  // ===========================================================================
  // Free tag prefetch, one register per quarter of the tags
  // ===========================================================================

  // A tag is available for prefetch from the cycle after it is freed until a
  // quarter's search takes it.
  logic [TAGS-1:0]     available_q;
  logic [QUARTERS-1:0] prefetch_valid_q;
  logic [TAG_W-1:0]    prefetch_tag_q [QUARTERS];
  logic [QUARTERS-1:0] take_quarter;
  logic [QUARTERS-1:0] refill;
  logic [TAGS-1:0]     refill_onehot;

  always_comb begin
    tag_available = |prefetch_valid_q;
    tag_next      = prefetch_tag_q[0];
    take_quarter  = '0;
    for (int q = QUARTERS - 1; q >= 0; q--) begin
      if (prefetch_valid_q[q]) begin
        tag_next     = prefetch_tag_q[q];
        take_quarter = '0;
        take_quarter[q] = tag_take;
      end
    end
  end

  always_comb begin
    tags_ready = '0;
    for (int q = 0; q < QUARTERS; q++) begin
      tags_ready = tags_ready + 3'(prefetch_valid_q[q]);
    end
  end

  // Two-level search: 8 groups of 16 in each quarter
  logic [6:0] found_index [QUARTERS];
  logic       found       [QUARTERS];

  for (genvar q = 0; q < QUARTERS; q++) begin : g_search
    logic [QUARTER-1:0] bits;
    logic [7:0]         group_any;
    logic [2:0]         group;
    logic [15:0]        word;
    logic [3:0]         offset;

    assign bits = available_q[q*QUARTER +: QUARTER];

    always_comb begin
      for (int g = 0; g < 8; g++) begin
        group_any[g] = |bits[g*16 +: 16];
      end
      group = '0;
      for (int g = 7; g >= 0; g--) begin
        if (group_any[g]) begin
          group = 3'(g);
        end
      end
      word   = bits[group*16 +: 16];
      offset = '0;
      for (int b = 15; b >= 0; b--) begin
        if (word[b]) begin
          offset = 4'(b);
        end
      end
    end

    assign found[q]       = |group_any;
    assign found_index[q] = {group, offset};
    assign refill[q]      = found[q] && (!prefetch_valid_q[q] || take_quarter[q]);
  end

  always_comb begin
    refill_onehot = '0;
    for (int q = 0; q < QUARTERS; q++) begin
      refill_onehot[q*QUARTER + int'(found_index[q])] = refill[q];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      available_q      <= '1;
      prefetch_valid_q <= '0;
      for (int q = 0; q < QUARTERS; q++) begin
        prefetch_tag_q[q] <= '0;
      end
    end else begin
      available_q <= (available_q & ~refill_onehot) | freed;
      for (int q = 0; q < QUARTERS; q++) begin
        if (refill[q]) begin
          prefetch_valid_q[q] <= 1'b1;
          prefetch_tag_q[q]   <= TAG_W'(q*QUARTER) + TAG_W'(found_index[q]);
        end else if (take_quarter[q]) begin
          prefetch_valid_q[q] <= 1'b0;
        end
      end
    end
  end

  // ===========================================================================
  // Count of free tags
  // ===========================================================================

  // The five counts the register can take are formed from it alone, and
  // the frees and the take only select one, because the retire check comes
  // late in the cycle.
  logic       retire_freed;
  logic [9:0] free_shift [5];
  logic [2:0] free_index;

  assign retire_freed = |retire_hit;

  always_comb begin
    for (int shift = 0; shift < 5; shift++) begin
      free_shift[shift] = tags_free + 10'(shift) - 10'd1;
    end
  end

  assign free_index = 3'(retire_freed) + 3'(completion_handshake_valid)
                    + 3'(purge_handshake_valid) + 3'(!tag_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tags_free <= 10'(TAGS);
    end else begin
      tags_free <= free_shift[free_index];
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(context_write && scan_read))
        else $error("context write in a scan read cycle");
      assert (!(tag_take && state_q[tag_next] != TAG_FREE))
        else $error("bound tag is not free");
      assert (!(skid_valid && state_q[skid_tag] != TAG_STAGED))
        else $error("command skid tag is not STAGED");
    end
  end

endmodule
