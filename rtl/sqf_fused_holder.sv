// ============================================================================
// sqf_fused_holder.sv    first halves, waiting pairs and fetch credits
// ============================================================================

module sqf_fused_holder
  import sqf_pkg::*;
#(
  parameter  int HALVES = FIRST_HALVES,
  parameter  int PAIRS  = WAITING_PAIRS,
  localparam int PAIR_W = $clog2(PAIRS)
)(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,

  // Fetch credits
  input  logic [SQ_W-1:0]      credit_query_sq,
  output logic                 credit_owned,
  output logic                 credit_free,
  input  logic                 fetch_issue,
  input  logic [SQ_W-1:0]      fetch_issue_sq,
  input  logic [7:0]           fetch_issue_count,
  output logic [4:0]           first_halves_waiting,

  // First half of the purge's SQ waiting in an entry
  input  logic [SQ_W-1:0]      watch_sq,
  output logic                 watch_first,

  // Second-half fetch
  output logic                 second_half_fetch_valid,
  output logic [SQ_W-1:0]      second_half_fetch_sq,
  input  logic                 second_half_fetch_taken,

  // Cycle 4: a new SQE of this SQ has been decided
  input  logic                 decided_valid,
  input  logic [SQ_W-1:0]      decided_sq,

  // Cycle 4: first half of the SQ in cycle 4
  output logic                 first_present,
  output logic [TAG_W-1:0]     first_tag,
  output logic [SLOT_W-1:0]    first_slot,
  output logic [15:0]          first_cid,
  output logic [2:0]           first_code,
  output logic [NS_W-1:0]      first_ns,
  input  logic                 first_store,
  input  logic [TAG_W-1:0]     store_tag,
  input  logic [SLOT_W-1:0]    store_slot,
  input  logic [15:0]          store_cid,
  input  logic [2:0]           store_code,
  input  logic [NS_W-1:0]      store_ns,
  input  logic                 first_clear,

  // Cycle 4: waiting pairs
  input  logic                 pair_store,
  input  logic [SQ_W-1:0]      pair_sq,
  input  logic [TAG_W-1:0]     pair_first_tag,
  input  logic [SLOT_W-1:0]    pair_first_slot,
  input  logic [15:0]          pair_first_cid,
  input  logic [TAG_W-1:0]     pair_second_tag,
  input  logic [SLOT_W-1:0]    pair_second_slot,
  input  logic [15:0]          pair_second_cid,
  input  logic                 pair_has_range,
  input  logic [NS_W-1:0]      pair_ns,
  input  logic [LBA_W-1:0]     pair_start,
  input  logic [LBA_W-1:0]     pair_end,
  input  logic                 pair_rewait,
  input  logic                 pair_release,
  input  logic [PAIR_W-1:0]    pair_decided_index,
  output logic [2:0]           pairs_free,

  // Re-entry at cycle 3
  input  logic                 lock_released,
  input  logic                 held_left,
  input  logic                 lock_free,
  output logic                 reentry_valid,
  output logic [PAIR_W-1:0]    reentry_index,
  output logic [SQ_W-1:0]      reentry_sq,
  output logic [TAG_W-1:0]     reentry_first_tag,
  output logic [SLOT_W-1:0]    reentry_first_slot,
  output logic [15:0]          reentry_first_cid,
  output logic [TAG_W-1:0]     reentry_second_tag,
  output logic [SLOT_W-1:0]    reentry_second_slot,
  output logic [15:0]          reentry_second_cid,
  output logic                 reentry_has_range,
  output logic [NS_W-1:0]      reentry_ns,
  output logic [LBA_W-1:0]     reentry_start,
  output logic [LBA_W-1:0]     reentry_end,
  input  logic                 reentry_take,

  // Purge drops and partner lookup
  input  logic                 drop_main_valid,
  input  logic [SLOT_W-1:0]    drop_main_slot,
  input  logic                 drop_partner_valid,
  input  logic [SLOT_W-1:0]    drop_partner_slot,
  input  logic [TAG_W-1:0]     partner_query_tag,
  output logic                 partner_found,
  output logic [TAG_W-1:0]     partner_tag,
  output logic [SLOT_W-1:0]    partner_slot,
  output logic [15:0]          partner_cid
);

  // ===========================================================================
  // First-half entries
  // ===========================================================================

  logic [HALVES-1:0]  owned_q;
  logic [HALVES-1:0]  has_first_q;
  logic [HALVES-1:0]  requested_q;
  logic [SQ_W-1:0]    sq_q        [HALVES];
  logic [9:0]         inflight_q  [HALVES];
  logic [TAG_W-1:0]   f_tag_q     [HALVES];
  logic [SLOT_W-1:0]  f_slot_q    [HALVES];
  logic [15:0]        f_cid_q     [HALVES];
  logic [2:0]         f_code_q    [HALVES];
  logic [NS_W-1:0]    f_ns_q      [HALVES];

  // ---------------------------------------------------------------------------
  // Lookups by SQ
  // ---------------------------------------------------------------------------

  logic [HALVES-1:0] query_hit;
  logic [HALVES-1:0] issue_hit;
  logic [HALVES-1:0] decided_hit;
  logic [HALVES-1:0] taken_hit;

  always_comb begin
    for (int i = 0; i < HALVES; i++) begin
      query_hit[i]   = owned_q[i] && sq_q[i] == credit_query_sq;
      issue_hit[i]   = fetch_issue && owned_q[i] && sq_q[i] == fetch_issue_sq;
      decided_hit[i] = owned_q[i] && sq_q[i] == decided_sq;
      taken_hit[i]   = owned_q[i] && sq_q[i] == second_half_fetch_sq;
    end
  end

  assign credit_owned = |query_hit;
  assign credit_free  = ~&owned_q;

  // Allocation takes the lowest free entry
  logic [HALVES-1:0] alloc_onehot;

  always_comb begin
    alloc_onehot = '0;
    for (int i = HALVES - 1; i >= 0; i--) begin
      if (!owned_q[i]) begin
        alloc_onehot    = '0;
        alloc_onehot[i] = 1'b1;
      end
    end
    if (!fetch_issue || |issue_hit) begin
      alloc_onehot = '0;
    end
  end

  // ---------------------------------------------------------------------------
  // First half of the SQ in cycle 4
  // ---------------------------------------------------------------------------

  always_comb begin
    first_present = 1'b0;
    first_tag     = '0;
    first_slot    = '0;
    first_cid     = '0;
    first_code    = '0;
    first_ns      = '0;
    for (int i = 0; i < HALVES; i++) begin
      if (decided_hit[i] && has_first_q[i]) begin
        first_present = 1'b1;
        first_tag     = f_tag_q[i];
        first_slot    = f_slot_q[i];
        first_cid     = f_cid_q[i];
        first_code    = f_code_q[i];
        first_ns      = f_ns_q[i];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Purge drops of waiting first halves
  // ---------------------------------------------------------------------------

  logic [HALVES-1:0] first_drop_hit;

  always_comb begin
    for (int i = 0; i < HALVES; i++) begin
      first_drop_hit[i] = has_first_q[i]
                        && ((drop_main_valid && f_slot_q[i] == drop_main_slot)
                         || (drop_partner_valid && f_slot_q[i] == drop_partner_slot));
    end
  end

  // ---------------------------------------------------------------------------
  // Entry control
  // ---------------------------------------------------------------------------

  logic [HALVES-1:0] store_onehot;

  assign store_onehot = first_store ? decided_hit : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owned_q     <= '0;
      has_first_q <= '0;
      requested_q <= '0;
      for (int i = 0; i < HALVES; i++) begin
        sq_q[i]       <= '0;
        inflight_q[i] <= '0;
      end
    end else begin
      for (int i = 0; i < HALVES; i++) begin
        logic [9:0] inflight_next;
        logic       first_next;
        logic       requested_next;

        inflight_next  = inflight_q[i];
        first_next     = has_first_q[i];
        requested_next = requested_q[i];

        if (issue_hit[i] || alloc_onehot[i]) begin
          inflight_next = inflight_next + 10'(fetch_issue_count);
        end
        if (decided_valid && decided_hit[i]) begin
          inflight_next = inflight_next - 10'd1;
        end

        if (second_half_fetch_valid && second_half_fetch_taken && taken_hit[i]) begin
          requested_next = 1'b1;
        end
        if ((first_clear && decided_hit[i]) || first_drop_hit[i]) begin
          first_next     = 1'b0;
          requested_next = 1'b0;
        end
        if (store_onehot[i]) begin
          first_next     = 1'b1;
          requested_next = 1'b0;
        end

        if (alloc_onehot[i]) begin
          owned_q[i] <= 1'b1;
          sq_q[i]    <= fetch_issue_sq;
        end else if (owned_q[i]) begin
          owned_q[i] <= first_next || inflight_next != '0;
        end
        inflight_q[i]  <= alloc_onehot[i] ? 10'(fetch_issue_count) : inflight_next;
        has_first_q[i] <= first_next;
        requested_q[i] <= requested_next;
      end
    end
  end

  for (genvar i = 0; i < HALVES; i++) begin : g_first
    logic first_clk;

    logic [TAG_W-1:0]      f_tag_r;
    logic [SLOT_W-1:0]     f_slot_r;
    logic [15:0]           f_cid_r;
    logic [2:0]            f_code_r;
    logic [NS_W-1:0]       f_ns_r;

    sqf_clock_gate u_gate (
      .clk         (clk),
      .enable      (store_onehot[i]),
      .test_enable (test_mode),
      .clk_gated   (first_clk)
    );

    always_ff @(posedge first_clk) begin
      f_tag_r  <= store_tag;
      f_slot_r <= store_slot;
      f_cid_r  <= store_cid;
      f_code_r <= store_code;
      f_ns_r   <= store_ns;
    end

    assign f_tag_q[i]  = f_tag_r;
    assign f_slot_q[i] = f_slot_r;
    assign f_cid_q[i]  = f_cid_r;
    assign f_code_q[i] = f_code_r;
    assign f_ns_q[i]   = f_ns_r;
  end

  // ---------------------------------------------------------------------------
  // Waiting count and second-half fetch request
  // ---------------------------------------------------------------------------

  logic [4:0]        waiting_count;
  logic [HALVES-1:0] second_wanted;
  logic              second_any;
  logic [SQ_W-1:0]   second_sq;

  // No request while a fetch of the SQ is loaded or charged, since that
  // fetch may carry the second half before the count shows it
  always_comb begin
    waiting_count = '0;
    second_any    = 1'b0;
    second_sq     = '0;
    for (int i = 0; i < HALVES; i++) begin
      waiting_count    = waiting_count + 5'(has_first_q[i]);
      second_wanted[i] = has_first_q[i] && !requested_q[i] && inflight_q[i] == '0
                      && !query_hit[i] && !issue_hit[i];
    end
    for (int i = HALVES - 1; i >= 0; i--) begin
      if (second_wanted[i]) begin
        second_any = 1'b1;
        second_sq  = sq_q[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_halves_waiting    <= '0;
      second_half_fetch_valid <= 1'b0;
      second_half_fetch_sq    <= '0;
    end else begin
      first_halves_waiting <= waiting_count;
      if (second_half_fetch_valid) begin
        second_half_fetch_valid <= !second_half_fetch_taken;
      end else begin
        second_half_fetch_valid <= second_any;
        second_half_fetch_sq    <= second_sq;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // First half of the watched SQ
  // ---------------------------------------------------------------------------

  logic [HALVES-1:0] watch_hit;

  always_comb begin
    for (int i = 0; i < HALVES; i++) begin
      watch_hit[i] = has_first_q[i] && sq_q[i] == watch_sq;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      watch_first <= 1'b0;
    end else begin
      watch_first <= |watch_hit;
    end
  end

  // ===========================================================================
  // Waiting pairs
  // ===========================================================================

  logic [PAIRS-1:0]   w_valid_q;
  logic [PAIRS-1:0]   w_busy_q;
  logic [PAIRS-1:0]   w_wake_q;
  logic [PAIRS-1:0]   w_older_q        [PAIRS];
  logic [SQ_W-1:0]    w_sq_q           [PAIRS];
  logic [TAG_W-1:0]   w_first_tag_q    [PAIRS];
  logic [SLOT_W-1:0]  w_first_slot_q   [PAIRS];
  logic [15:0]        w_first_cid_q    [PAIRS];
  logic [TAG_W-1:0]   w_second_tag_q   [PAIRS];
  logic [SLOT_W-1:0]  w_second_slot_q  [PAIRS];
  logic [15:0]        w_second_cid_q   [PAIRS];
  logic               w_has_range_q    [PAIRS];
  logic [NS_W-1:0]    w_ns_q           [PAIRS];
  logic [LBA_W-1:0]   w_start_q        [PAIRS];
  logic [LBA_W-1:0]   w_end_q          [PAIRS];

  // ---------------------------------------------------------------------------
  // Free entry, eligible entry
  // ---------------------------------------------------------------------------

  logic [PAIRS-1:0]  w_store_onehot;
  logic [PAIRS-1:0]  w_woken;
  logic [PAIRS-1:0]  w_oldest;
  logic [2:0]        w_free_count;

  always_comb begin
    w_store_onehot = '0;
    w_free_count   = '0;
    for (int i = PAIRS - 1; i >= 0; i--) begin
      if (!w_valid_q[i]) begin
        w_store_onehot    = '0;
        w_store_onehot[i] = pair_store;
      end
    end
    for (int i = 0; i < PAIRS; i++) begin
      w_free_count  = w_free_count + 3'(!w_valid_q[i]);
      w_woken[i]    = w_valid_q[i] && !w_busy_q[i] && w_wake_q[i];
    end
    for (int i = 0; i < PAIRS; i++) begin
      w_oldest[i] = w_woken[i] && (w_woken & w_older_q[i]) == '0;
    end
  end

  // Oldest eligible pair first, so that a pair is not passed round after
  // round by later pairs of its namespace that take a lower entry. A free
  // lock is needed by every pair alike, so it gates only the request and
  // the choice comes from registers alone, off the lock table's path.
  always_comb begin
    reentry_valid = |w_woken && lock_free;
    reentry_index = '0;
    for (int i = PAIRS - 1; i >= 0; i--) begin
      if (w_oldest[i]) begin
        reentry_index = PAIR_W'(i);
      end
    end
  end

  assign reentry_sq          = w_sq_q[reentry_index];
  assign reentry_first_tag   = w_first_tag_q[reentry_index];
  assign reentry_first_slot  = w_first_slot_q[reentry_index];
  assign reentry_first_cid   = w_first_cid_q[reentry_index];
  assign reentry_second_tag  = w_second_tag_q[reentry_index];
  assign reentry_second_slot = w_second_slot_q[reentry_index];
  assign reentry_second_cid  = w_second_cid_q[reentry_index];
  assign reentry_has_range   = w_has_range_q[reentry_index];
  assign reentry_ns          = w_ns_q[reentry_index];
  assign reentry_start       = w_start_q[reentry_index];
  assign reentry_end         = w_end_q[reentry_index];

  // ---------------------------------------------------------------------------
  // Drops and partner lookup
  // ---------------------------------------------------------------------------

  logic [PAIRS-1:0] w_drop_hit;

  function automatic logic slot_hit(input logic [SLOT_W-1:0] slot,
                                    input logic main_on, input logic [SLOT_W-1:0] main_at,
                                    input logic partner_on, input logic [SLOT_W-1:0] partner_at);
    return (main_on && main_at == slot) || (partner_on && partner_at == slot);
  endfunction

  always_comb begin
    partner_found = 1'b0;
    partner_tag   = '0;
    partner_slot  = '0;
    partner_cid   = '0;
    for (int i = 0; i < PAIRS; i++) begin
      w_drop_hit[i] = w_valid_q[i]
                   && (slot_hit(w_first_slot_q[i], drop_main_valid, drop_main_slot,
                                drop_partner_valid, drop_partner_slot)
                    || slot_hit(w_second_slot_q[i], drop_main_valid, drop_main_slot,
                                drop_partner_valid, drop_partner_slot));
      if (w_valid_q[i] && w_first_tag_q[i] == partner_query_tag) begin
        partner_found = 1'b1;
        partner_tag   = w_second_tag_q[i];
        partner_slot  = w_second_slot_q[i];
        partner_cid   = w_second_cid_q[i];
      end
      if (w_valid_q[i] && w_second_tag_q[i] == partner_query_tag) begin
        partner_found = 1'b1;
        partner_tag   = w_first_tag_q[i];
        partner_slot  = w_first_slot_q[i];
        partner_cid   = w_first_cid_q[i];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Entry control
  // ---------------------------------------------------------------------------

  // Every lock release and every command that leaves the held list sets the
  // wake flag of every waiting pair, and only the pair's own re-entry clears
  // it. Neither event is lost in a cycle taken by another re-entry.
  logic wake_event;

  assign wake_event = lock_released || held_left;

  // w_older_q[i][j] is set when entry j is older than entry i. A store clears
  // its entry's column in every other row, as in the held list.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_valid_q  <= '0;
      w_busy_q   <= '0;
      w_wake_q   <= '0;
      pairs_free <= 3'(PAIRS);
      for (int i = 0; i < PAIRS; i++) begin
        w_older_q[i] <= '0;
      end
    end else begin
      pairs_free <= w_free_count - 3'(pair_store);
      for (int i = 0; i < PAIRS; i++) begin
        logic decided_here;
        logic taken_here;

        decided_here = pair_decided_index == PAIR_W'(i);
        taken_here   = reentry_take && reentry_index == PAIR_W'(i);
        if (w_store_onehot[i]) begin
          w_valid_q[i] <= 1'b1;
          w_busy_q[i]  <= 1'b0;
          w_wake_q[i]  <= wake_event;
          w_older_q[i] <= w_valid_q & ~w_store_onehot;
        end else begin
          w_wake_q[i]  <= (w_wake_q[i] || wake_event) && !taken_here;
          w_older_q[i] <= w_older_q[i] & ~w_store_onehot;
          if (w_drop_hit[i] || (pair_release && decided_here)) begin
            w_valid_q[i] <= 1'b0;
            w_busy_q[i]  <= 1'b0;
          end else if (pair_rewait && decided_here) begin
            w_busy_q[i]  <= 1'b0;
          end else if (taken_here) begin
            w_busy_q[i]  <= 1'b1;
          end
        end
      end
    end
  end

  for (genvar i = 0; i < PAIRS; i++) begin : g_pair
    logic pair_clk;

    logic [SQ_W-1:0]       w_sq_r;
    logic [TAG_W-1:0]      w_first_tag_r;
    logic [SLOT_W-1:0]     w_first_slot_r;
    logic [15:0]           w_first_cid_r;
    logic [TAG_W-1:0]      w_second_tag_r;
    logic [SLOT_W-1:0]     w_second_slot_r;
    logic [15:0]           w_second_cid_r;
    logic                  w_has_range_r;
    logic [NS_W-1:0]       w_ns_r;
    logic [LBA_W-1:0]      w_start_r;
    logic [LBA_W-1:0]      w_end_r;

    sqf_clock_gate u_gate (
      .clk         (clk),
      .enable      (w_store_onehot[i]),
      .test_enable (test_mode),
      .clk_gated   (pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      w_sq_r          <= pair_sq;
      w_first_tag_r   <= pair_first_tag;
      w_first_slot_r  <= pair_first_slot;
      w_first_cid_r   <= pair_first_cid;
      w_second_tag_r  <= pair_second_tag;
      w_second_slot_r <= pair_second_slot;
      w_second_cid_r  <= pair_second_cid;
      w_has_range_r   <= pair_has_range;
      w_ns_r          <= pair_ns;
      w_start_r       <= pair_start;
      w_end_r         <= pair_end;
    end

    assign w_sq_q[i]          = w_sq_r;
    assign w_first_tag_q[i]   = w_first_tag_r;
    assign w_first_slot_q[i]  = w_first_slot_r;
    assign w_first_cid_q[i]   = w_first_cid_r;
    assign w_second_tag_q[i]  = w_second_tag_r;
    assign w_second_slot_q[i] = w_second_slot_r;
    assign w_second_cid_q[i]  = w_second_cid_r;
    assign w_has_range_q[i]   = w_has_range_r;
    assign w_ns_q[i]          = w_ns_r;
    assign w_start_q[i]       = w_start_r;
    assign w_end_q[i]         = w_end_r;
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(fetch_issue && !(|issue_hit) && &owned_q))
        else $error("fetch issued with no holder entry");
      assert (!(first_store && !(|decided_hit)))
        else $error("first half stored for an SQ that owns no entry");
      assert (!(pair_store && &w_valid_q))
        else $error("waiting pair stored with no free entry");
      assert (!(reentry_valid && w_oldest == '0))
        else $error("no oldest waiting pair");
    end
  end

endmodule
