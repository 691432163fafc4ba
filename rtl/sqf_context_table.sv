// ============================================================================
// sqf_context_table.sv   per-tag context, tag states and free tags
// ============================================================================

module sqf_context_table
  import sqf_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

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

  // State changes
  input  logic                 end_a_valid,
  input  logic [TAG_W-1:0]     end_a_tag,
  input  logic                 end_b_valid,
  input  logic [TAG_W-1:0]     end_b_tag,
  input  logic                 select_first_valid,
  input  logic [TAG_W-1:0]     select_first_tag,
  input  logic                 select_second_valid,
  input  logic [TAG_W-1:0]     select_second_tag,
  input  logic                 handshake_valid,
  input  logic [TAG_W-1:0]     handshake_tag,
  input  logic                 purge_main_valid,
  input  logic [TAG_W-1:0]     purge_main_tag,
  input  logic                 purge_partner_valid,
  input  logic [TAG_W-1:0]     purge_partner_tag,
  input  logic                 offer_valid,
  input  logic [TAG_W-1:0]     offer_tag,
  input  logic                 purge_handshake_valid,
  input  logic [TAG_W-1:0]     purge_handshake_tag,
  input  logic                 retire_valid,
  input  logic [TAG_W-1:0]     retire_tag,
  input  logic                 completion_handshake_valid,
  input  logic [TAG_W-1:0]     completion_handshake_tag,

  // State reads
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

  logic [2:0]      state_q [TAGS];
  logic [TAGS-1:0] freed;

  // The free events are the only ways into FREE, and they set the tag's
  // available bit on the same edge.
  always_comb begin
    for (int i = 0; i < TAGS; i++) begin
      freed[i] = (retire_valid && retire_tag == TAG_W'(i)
                  && (state_q[i] == TAG_BACKEND || state_q[i] == TAG_PURGE_PENDING))
              || (completion_handshake_valid && completion_handshake_tag == TAG_W'(i))
              || (purge_handshake_valid && purge_handshake_tag == TAG_W'(i));
    end
  end

  // A purge lane's new state follows from the state that it reads
  function automatic logic [2:0] purged_state(input logic [2:0] state);
    case (state)
      TAG_STAGED:      return TAG_ENDED;
      TAG_DISPATCHING: return TAG_DISPATCH_PURGE;
      TAG_BACKEND:     return TAG_PURGE_PENDING;
      default:         return state;
    endcase
  endfunction

  logic [2:0] main_next;
  logic [2:0] partner_next;

  assign main_next    = purged_state(main_state);
  assign partner_next = purged_state(partner_state);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < TAGS; i++) begin
        state_q[i] <= TAG_FREE;
      end
    end else begin
      for (int i = 0; i < TAGS; i++) begin
        logic [TAG_W-1:0] tag;
        logic [2:0]       now;
        logic [2:0]       next;
        logic             main_hit;
        logic             partner_hit;

        tag         = TAG_W'(i);
        now         = state_q[i];
        next        = now;
        main_hit    = purge_main_valid && purge_main_tag == tag;
        partner_hit = purge_partner_valid && purge_partner_tag == tag;

        if (freed[i]) begin
          next = TAG_FREE;
        end else if (offer_valid && offer_tag == tag) begin
          next = TAG_PURGE_OFFERED;
        end else if (handshake_valid && handshake_tag == tag) begin
          next = (now == TAG_DISPATCH_PURGE || main_hit || partner_hit) ? TAG_PURGE_PENDING : TAG_BACKEND;
        end else if (main_hit) begin
          next = main_next;
        end else if (partner_hit) begin
          next = partner_next;
        end else if ((end_a_valid && end_a_tag == tag) || (end_b_valid && end_b_tag == tag)) begin
          next = TAG_ENDED;
        end else if ((select_first_valid && select_first_tag == tag)
                  || (select_second_valid && select_second_tag == tag)) begin
          next = TAG_DISPATCHING;
        end else if (tag_take && tag_next == tag) begin
          next = TAG_STAGED;
        end

        state_q[i] <= next;
      end
    end
  end

  assign main_state    = state_q[purge_main_tag];
  assign partner_state = state_q[purge_partner_tag];

  always_comb begin
    for (int i = 0; i < TAGS; i++) begin
      purge_pending[i] = state_q[i] == TAG_PURGE_PENDING;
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

  // Retires are counted a cycle late, from the state they left behind, to keep
  // the state lookup off the retire port.
  logic             retire_q;
  logic [TAG_W-1:0] retire_tag_q;
  logic             retire_freed;

  assign retire_freed = retire_q && state_q[retire_tag_q] == TAG_FREE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_q     <= 1'b0;
      retire_tag_q <= '0;
      tags_free    <= 10'(TAGS);
    end else begin
      retire_q     <= retire_valid;
      retire_tag_q <= retire_tag;
      tags_free    <= tags_free
                    + 10'(retire_freed)
                    + 10'(completion_handshake_valid)
                    + 10'(purge_handshake_valid)
                    - 10'(tag_take);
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
    end
  end

endmodule
