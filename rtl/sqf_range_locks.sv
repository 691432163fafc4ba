// ============================================================================
// sqf_range_locks.sv     LBA range locks of fused pairs
// ============================================================================

module sqf_range_locks
  import sqf_pkg::*;
#(
  parameter  int LOCKS = RANGE_LOCKS,
  localparam int IDX_W = $clog2(LOCKS)
)(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,

  // Cycle 3 compare
  input  logic                 check_has_range,
  input  logic [NS_W-1:0]      check_ns,
  input  logic [LBA_W-1:0]     check_start,
  input  logic [LBA_W-1:0]     check_end,

  // Cycle 4 range, compared by the command behind it
  input  logic                 next_has_range,
  input  logic [NS_W-1:0]      next_ns,
  input  logic [LBA_W-1:0]     next_start,
  input  logic [LBA_W-1:0]     next_end,

  // Cycle 4 grant
  input  logic                 grant_valid,
  input  logic [TAG_W-1:0]     grant_tag_first,
  input  logic [TAG_W-1:0]     grant_tag_second,
  input  logic [SLOT_W-1:0]    grant_slot_first,
  input  logic [SLOT_W-1:0]    grant_slot_second,
  input  logic [15:0]          grant_cid_first,
  input  logic [15:0]          grant_cid_second,

  // Cycle 4 results
  output logic                 blocked,
  output logic [LOCKS-1:0]     block_mask,
  output logic                 lock_free,
  output logic [LOCKS-1:0]     lock_valid,
  output logic                 lock_released,

  // Halves that are done
  input  logic                 retire_valid,
  input  logic [TAG_W-1:0]     retire_tag,
  input  logic                 purge_handshake_valid,
  input  logic [TAG_W-1:0]     purge_handshake_tag,
  input  logic                 ended_main_valid,
  input  logic [TAG_W-1:0]     ended_main_tag,
  input  logic                 ended_partner_valid,
  input  logic [TAG_W-1:0]     ended_partner_tag,

  // Partner lookup for the purge
  input  logic [TAG_W-1:0]     partner_query_tag,
  output logic                 partner_found,
  output logic [TAG_W-1:0]     partner_tag,
  output logic [SLOT_W-1:0]    partner_slot,
  output logic [15:0]          partner_cid,
  output logic                 partner_done
);

  // ---------------------------------------------------------------------------
  // Lock table
  // ---------------------------------------------------------------------------

  logic [LOCKS-1:0]   valid_q;
  logic [LOCKS-1:0]   done_first_q;
  logic [LOCKS-1:0]   done_second_q;
  logic               has_range_q    [LOCKS];
  logic [NS_W-1:0]    ns_q           [LOCKS];
  logic [LBA_W-1:0]   start_q        [LOCKS];
  logic [LBA_W-1:0]   end_q          [LOCKS];
  logic [TAG_W-1:0]   tag_first_q    [LOCKS];
  logic [TAG_W-1:0]   tag_second_q   [LOCKS];
  logic [SLOT_W-1:0]  slot_first_q   [LOCKS];
  logic [SLOT_W-1:0]  slot_second_q  [LOCKS];
  logic [15:0]        cid_first_q    [LOCKS];
  logic [15:0]        cid_second_q   [LOCKS];

  assign lock_valid = valid_q;
  assign lock_free  = ~&valid_q;

  // ---------------------------------------------------------------------------
  // Cycle 3: compare against every lock and the cycle 4 range
  // ---------------------------------------------------------------------------

  // Synthesis builds a magnitude compare as a carry chain, so the compare
  // is written as a tree of less and equal flags, six levels for 48 bits.
  function automatic logic not_above(input logic [LBA_W-1:0] low, input logic [LBA_W-1:0] high);
    logic [63:0] less;
    logic [63:0] same;
    less = '0;
    same = '1;
    less[LBA_W-1:0] = ~low & high;
    same[LBA_W-1:0] = ~(low ^ high);
    for (int width = 32; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        less[i] = less[2*i + 1] | (same[2*i + 1] & less[2*i]);
        same[i] = same[2*i + 1] & same[2*i];
      end
    end
    return less[0] | same[0];
  endfunction

  logic [LOCKS-1:0] hit;
  logic             next_hit;

  always_comb begin
    for (int i = 0; i < LOCKS; i++) begin
      hit[i] = check_has_range
             & has_range_q[i]
             & (check_ns == ns_q[i])
             & not_above(check_start, end_q[i])
             & not_above(start_q[i], check_end);
    end
  end

  assign next_hit = check_has_range
                  & next_has_range
                  & (check_ns == next_ns)
                  & not_above(check_start, next_end)
                  & not_above(next_start, check_end);

  // Results are masked by the valid bit of the compare cycle, because an entry
  // granted in that cycle still holds the range of its previous pair.
  logic [LOCKS-1:0] hit_q;
  logic             next_hit_q;
  logic             granted_q;
  logic [LOCKS-1:0] granted_onehot_q;

  logic [IDX_W-1:0] grant_index;
  logic [LOCKS-1:0] grant_onehot;

  always_comb begin
    grant_index = '0;
    for (int i = LOCKS - 1; i >= 0; i--) begin
      if (!valid_q[i]) begin
        grant_index = IDX_W'(i);
      end
    end
  end

  always_comb begin
    grant_onehot = '0;
    grant_onehot[grant_index] = grant_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_q            <= '0;
      next_hit_q       <= 1'b0;
      granted_q        <= 1'b0;
      granted_onehot_q <= '0;
    end else begin
      hit_q            <= hit & valid_q;
      next_hit_q       <= next_hit;
      granted_q        <= grant_valid;
      granted_onehot_q <= grant_onehot;
    end
  end

  // ---------------------------------------------------------------------------
  // Cycle 4: OR of the results, masked by the current valid bits
  // ---------------------------------------------------------------------------

  always_comb begin
    block_mask = hit_q & valid_q;
    if (next_hit_q && granted_q) begin
      block_mask = block_mask | granted_onehot_q;
    end
  end

  assign blocked = |block_mask;

  // ---------------------------------------------------------------------------
  // Done flags and release
  // ---------------------------------------------------------------------------

  logic [LOCKS-1:0] done_first_set;
  logic [LOCKS-1:0] done_second_set;

  function automatic logic done_event(input logic [TAG_W-1:0] tag,
                                      input logic retire_on, input logic [TAG_W-1:0] retire_at,
                                      input logic handshake_on, input logic [TAG_W-1:0] handshake_at,
                                      input logic main_on, input logic [TAG_W-1:0] main_at,
                                      input logic partner_on, input logic [TAG_W-1:0] partner_at);
    return (retire_on && retire_at == tag)
        || (handshake_on && handshake_at == tag)
        || (main_on && main_at == tag)
        || (partner_on && partner_at == tag);
  endfunction

  always_comb begin
    for (int i = 0; i < LOCKS; i++) begin
      done_first_set[i]  = !done_first_q[i] && done_event(tag_first_q[i],
                                      retire_valid, retire_tag,
                                      purge_handshake_valid, purge_handshake_tag,
                                      ended_main_valid, ended_main_tag,
                                      ended_partner_valid, ended_partner_tag);
      done_second_set[i] = !done_second_q[i] && done_event(tag_second_q[i],
                                      retire_valid, retire_tag,
                                      purge_handshake_valid, purge_handshake_tag,
                                      ended_main_valid, ended_main_tag,
                                      ended_partner_valid, ended_partner_tag);
    end
  end

  logic [LOCKS-1:0] done_first_next;
  logic [LOCKS-1:0] done_second_next;

  assign done_first_next  = done_first_q | done_first_set;
  assign done_second_next = done_second_q | done_second_set;

  logic [LOCKS-1:0] release_now;

  assign release_now = valid_q & done_first_next & done_second_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q       <= '0;
      done_first_q  <= '0;
      done_second_q <= '0;
      lock_released <= 1'b0;
    end else begin
      lock_released <= |release_now;
      for (int i = 0; i < LOCKS; i++) begin
        if (grant_onehot[i]) begin
          valid_q[i]       <= 1'b1;
          done_first_q[i]  <= 1'b0;
          done_second_q[i] <= 1'b0;
        end else if (valid_q[i]) begin
          valid_q[i]       <= ~(done_first_next[i] & done_second_next[i]);
          done_first_q[i]  <= done_first_next[i];
          done_second_q[i] <= done_second_next[i];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Entry fields, clock-gated per lock
  // ---------------------------------------------------------------------------

  for (genvar i = 0; i < LOCKS; i++) begin : g_entry
    logic entry_clk;

    logic                  has_range_r;
    logic [NS_W-1:0]       ns_r;
    logic [LBA_W-1:0]      start_r;
    logic [LBA_W-1:0]      end_r;
    logic [TAG_W-1:0]      tag_first_r;
    logic [TAG_W-1:0]      tag_second_r;
    logic [SLOT_W-1:0]     slot_first_r;
    logic [SLOT_W-1:0]     slot_second_r;
    logic [15:0]           cid_first_r;
    logic [15:0]           cid_second_r;

    sqf_clock_gate u_gate (
      .clk         (clk),
      .enable      (grant_onehot[i]),
      .test_enable (test_mode),
      .clk_gated   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      has_range_r   <= next_has_range;
      ns_r          <= next_ns;
      start_r       <= next_start;
      end_r         <= next_end;
      tag_first_r   <= grant_tag_first;
      tag_second_r  <= grant_tag_second;
      slot_first_r  <= grant_slot_first;
      slot_second_r <= grant_slot_second;
      cid_first_r   <= grant_cid_first;
      cid_second_r  <= grant_cid_second;
    end

    assign has_range_q[i]   = has_range_r;
    assign ns_q[i]          = ns_r;
    assign start_q[i]       = start_r;
    assign end_q[i]         = end_r;
    assign tag_first_q[i]   = tag_first_r;
    assign tag_second_q[i]  = tag_second_r;
    assign slot_first_q[i]  = slot_first_r;
    assign slot_second_q[i] = slot_second_r;
    assign cid_first_q[i]   = cid_first_r;
    assign cid_second_q[i]  = cid_second_r;
  end

  // ---------------------------------------------------------------------------
  // Partner lookup
  // ---------------------------------------------------------------------------

  always_comb begin
    partner_found = 1'b0;
    partner_tag   = '0;
    partner_slot  = '0;
    partner_cid   = '0;
    partner_done  = 1'b0;
    for (int i = 0; i < LOCKS; i++) begin
      if (valid_q[i] && !done_first_q[i] && tag_first_q[i] == partner_query_tag) begin
        partner_found = 1'b1;
        partner_tag   = tag_second_q[i];
        partner_slot  = slot_second_q[i];
        partner_cid   = cid_second_q[i];
        partner_done  = done_second_q[i];
      end
      if (valid_q[i] && !done_second_q[i] && tag_second_q[i] == partner_query_tag) begin
        partner_found = 1'b1;
        partner_tag   = tag_first_q[i];
        partner_slot  = slot_first_q[i];
        partner_cid   = cid_first_q[i];
        partner_done  = done_first_q[i];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(grant_valid && &valid_q))
        else $error("lock granted with no free entry");
    end
  end

endmodule
