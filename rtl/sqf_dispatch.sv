// ============================================================================
// sqf_dispatch.sv        ready queue, held list and back-end ports
// ============================================================================

module sqf_dispatch
  import sqf_pkg::*;
#(
  parameter  int LOCKS  = RANGE_LOCKS,
  parameter  int HELD   = HELD_ENTRIES,
  localparam int QUEUE  = READY_DEPTH,
  localparam int QPTR_W = $clog2(QUEUE)
)(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,

  // Back end
  output logic                 be_cmd_valid,
  input  logic                 be_cmd_ready,
  output logic [SQE_W-1:0]     be_cmd_data,
  output logic [TAG_W-1:0]     be_cmd_tag,
  output logic [SQ_W-1:0]      be_cmd_sq,
  input  logic                 be_retire_valid,
  output logic                 be_retire_ready,
  input  logic [TAG_W-1:0]     be_retire_tag,
  output logic                 be_purge_valid,
  input  logic                 be_purge_ready,
  output logic [TAG_W-1:0]     be_purge_tag,

  // Cycle 4 decision
  input  logic                 ready_push_first,
  input  logic                 ready_first_pair,
  input  logic [TAG_W-1:0]     ready_first_tag,
  input  logic [SLOT_W-1:0]    ready_first_slot,
  input  logic                 ready_push_second,
  input  logic                 held_push,
  input  logic [TAG_W-1:0]     decided_tag,
  input  logic [SLOT_W-1:0]    decided_slot,
  input  logic [SQ_W-1:0]      decided_sq,
  input  logic [NS_W-1:0]      decided_ns,
  input  logic [LBA_W-1:0]     decided_start,
  input  logic [LBA_W-1:0]     decided_end,
  input  logic [LOCKS-1:0]     block_mask,
  input  logic                 decided_bank_valid,
  input  logic                 decided_read_bank,
  output logic [5:0]           ready_free,

  // Held list re-entry
  input  logic [LOCKS-1:0]     lock_valid,
  output logic                 held_reentry_valid,
  output logic [TAG_W-1:0]     held_reentry_tag,
  output logic [SLOT_W-1:0]    held_reentry_slot,
  output logic [SQ_W-1:0]      held_reentry_sq,
  output logic [NS_W-1:0]      held_reentry_ns,
  output logic [LBA_W-1:0]     held_reentry_start,
  output logic [LBA_W-1:0]     held_reentry_end,
  input  logic                 held_reentry_take,
  output logic [4:0]           held_free,

  // Held namespaces
  input  logic [NS_W-1:0]      check_ns,
  output logic                 next_ns_held,
  output logic                 held_left,

  // Staging
  input  logic                 staging_write,
  input  logic [SLOT_W-1:0]    staging_write_slot,
  output logic                 read_valid,
  output logic [SLOT_W-1:0]    read_slot,
  output logic                 data_bank,
  input  logic [SQE_W-1:0]     read_data,
  output logic                 read_bank_known,
  output logic                 read_bank_next,

  // Purge lanes
  input  logic                 purge_main_valid,
  input  logic [TAG_W-1:0]     purge_main_tag,
  input  logic [2:0]           purge_main_state,
  input  logic                 drop_main,
  input  logic [SLOT_W-1:0]    drop_main_slot,
  input  logic                 purge_partner_valid,
  input  logic [TAG_W-1:0]     purge_partner_tag,
  input  logic [2:0]           purge_partner_state,
  input  logic                 drop_partner,
  input  logic [SLOT_W-1:0]    drop_partner_slot,
  input  logic [TAGS-1:0]      purge_pending,
  output logic                 dispatch_purge_busy,
  output logic                 main_dispatching,
  output logic                 main_dispatch_purge,
  output logic                 partner_dispatching,
  output logic                 partner_dispatch_purge,
  output logic                 skid_valid,
  output logic [TAG_W-1:0]     skid_tag,

  // Tag state changes
  output logic                 handshake_valid,
  output logic [TAG_W-1:0]     handshake_tag,
  output logic                 handshake_purge,
  output logic                 purge_handshake_valid,
  output logic [TAG_W-1:0]     purge_handshake_tag,
  output logic                 retire_valid,
  output logic [TAG_W-1:0]     retire_tag
);

  function automatic logic slot_dropped(input logic [SLOT_W-1:0] slot,
                                        input logic main_on, input logic [SLOT_W-1:0] main_at,
                                        input logic partner_on, input logic [SLOT_W-1:0] partner_at);
    return (main_on && main_at == slot) || (partner_on && partner_at == slot);
  endfunction

  // ===========================================================================
  // Ready queue
  // ===========================================================================

  logic [QUEUE-1:0]   q_valid_q;
  logic [QUEUE-1:0]   q_pair_q;
  logic [QUEUE-1:0][SLOT_W-1:0] q_slot_q;
  logic [QUEUE-1:0][TAG_W-1:0]  q_tag_q;
  logic [QUEUE-1:0][SQ_W-1:0]   q_sq_q;
  logic [QPTR_W-1:0]  head_q;
  logic [QPTR_W-1:0]  tail_q;
  logic [QPTR_W:0]    count_q;

  logic [QPTR_W-1:0]  head_next_index;
  logic [QPTR_W-1:0]  tail_next_index;

  assign head_next_index = head_q + QPTR_W'(1);
  assign tail_next_index = tail_q + QPTR_W'(1);

  // ---------------------------------------------------------------------------
  // Candidate at the head
  // ---------------------------------------------------------------------------

  logic               second_due_q;
  logic               head_present;
  logic               head_live;
  logic               head_pair;
  logic [SLOT_W-1:0]  head_slot;
  logic [TAG_W-1:0]   head_tag;
  logic [SQ_W-1:0]    head_sq;
  logic [TAG_W-1:0]   after_tag;
  logic               after_bank;
  logic               skip;
  logic               inhibit;
  logic               collision;
  logic               room;
  logic               fire;

  logic               s_valid_q;
  logic               s_bank_q;
  logic [TAG_W-1:0]   s_tag_q;
  logic [SQ_W-1:0]    s_sq_q;
  logic               skid_valid_q;
  logic               accept;

  assign head_present = count_q != '0;
  assign head_live    = head_present && q_valid_q[head_q];
  assign head_pair    = q_pair_q[head_q] && !second_due_q;
  assign head_slot    = q_slot_q[head_q];
  assign head_tag     = q_tag_q[head_q];
  assign head_sq      = q_sq_q[head_q];
  assign after_tag    = q_tag_q[head_next_index];
  assign after_bank   = q_slot_q[head_next_index][SLOT_W-1];
  assign skip         = head_present && !q_valid_q[head_q];

  // The head waits while a purge lane names it, so that a drop never meets
  // the selection of the same command.
  assign inhibit = !second_due_q
                && ((purge_main_valid && purge_main_tag == head_tag)
                 || (purge_partner_valid && purge_partner_tag == head_tag)
                 || (head_pair && purge_main_valid && purge_main_tag == after_tag)
                 || (head_pair && purge_partner_valid && purge_partner_tag == after_tag));

  assign collision = staging_write && staging_write_slot[SLOT_W-1] == head_slot[SLOT_W-1];
  assign room      = !s_valid_q || !skid_valid_q;
  assign fire      = head_live && !inhibit && !collision && room;

  assign read_valid = fire;
  assign read_slot  = head_slot;

  // ---------------------------------------------------------------------------
  // Queue update
  // ---------------------------------------------------------------------------

  logic               pop;
  logic [1:0]         push_count;
  logic [QPTR_W-1:0]  second_index;

  assign pop          = fire || skip;
  assign push_count   = 2'(ready_push_first) + 2'(ready_push_second);
  assign second_index = ready_push_first ? tail_next_index : tail_q;

  logic [QPTR_W:0]    count_next;

  assign count_next = count_q + (QPTR_W + 1)'(push_count) - (QPTR_W + 1)'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q_valid_q    <= '0;
      head_q       <= '0;
      tail_q       <= '0;
      count_q      <= '0;
      ready_free   <= 6'(QUEUE);
      second_due_q <= 1'b0;
    end else begin
      for (int i = 0; i < QUEUE; i++) begin
        if (slot_dropped(q_slot_q[i], drop_main, drop_main_slot, drop_partner, drop_partner_slot)) begin
          q_valid_q[i] <= 1'b0;
        end
      end
      if (ready_push_first) begin
        q_valid_q[tail_q] <= 1'b1;
      end
      if (ready_push_second) begin
        q_valid_q[second_index] <= 1'b1;
      end
      if (pop) begin
        head_q <= head_next_index;
      end
      tail_q  <= tail_q + QPTR_W'(push_count);
      count_q    <= count_next;
      ready_free <= 6'(QUEUE) - 6'(count_next);
      if (fire) begin
        second_due_q <= head_pair;
      end
    end
  end

  // Pushes fill the entries from the tail on, so an entry loads exactly when
  // its distance from the tail is below the push count. Each entry has its
  // own clock gate on that condition.
  for (genvar i = 0; i < QUEUE; i++) begin : g_queue
    logic entry_write;
    logic entry_clk;

    assign entry_write = QPTR_W'(QPTR_W'(i) - tail_q) < QPTR_W'(push_count);

    sqf_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (test_mode),
      .clk_gated   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (ready_push_first && tail_q == QPTR_W'(i)) begin
        q_pair_q[i] <= ready_first_pair;
        q_slot_q[i] <= ready_first_slot;
        q_tag_q[i]  <= ready_first_tag;
        q_sq_q[i]   <= decided_sq;
      end
      if (ready_push_second && second_index == QPTR_W'(i)) begin
        q_pair_q[i] <= 1'b0;
        q_slot_q[i] <= decided_slot;
        q_tag_q[i]  <= decided_tag;
        q_sq_q[i]   <= decided_sq;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Bank read in the next cycle, for the intake's write
  // ---------------------------------------------------------------------------

  always_comb begin
    read_bank_known = 1'b1;
    if (!head_present) begin
      read_bank_known = decided_bank_valid;
      read_bank_next  = decided_read_bank;
    end else if (!fire) begin
      read_bank_next = head_slot[SLOT_W-1];
    end else if (count_q > (QPTR_W + 1)'(1)) begin
      read_bank_next = after_bank;
    end else begin
      read_bank_known = decided_bank_valid;
      read_bank_next  = decided_read_bank;
    end
  end

  // ===========================================================================
  // Staging read and output register
  // ===========================================================================

  // The staging read data waits in the SRAM output until the output stage
  // takes it, because a bank holds its last read. be_cmd_ready reaches only
  // the output register and the skid entry, never the selection behind them.
  assign accept    = s_valid_q && !skid_valid_q;
  assign data_bank = s_bank_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_valid_q <= 1'b0;
      s_bank_q  <= 1'b0;
      s_tag_q   <= '0;
      s_sq_q    <= '0;
    end else begin
      if (fire) begin
        s_valid_q <= 1'b1;
        s_bank_q  <= head_slot[SLOT_W-1];
        s_tag_q   <= head_tag;
        s_sq_q    <= head_sq;
      end else if (accept) begin
        s_valid_q <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Output stage
  // ---------------------------------------------------------------------------

  logic               output_free;
  logic               output_load;
  logic               skid_load;
  logic [SQE_W-1:0]   skid_data_q;
  logic [TAG_W-1:0]   skid_tag_q;
  logic [SQ_W-1:0]    skid_sq_q;
  logic               output_clk;
  logic               skid_clk;

  assign output_free = !be_cmd_valid || be_cmd_ready;
  assign output_load = (skid_valid_q || accept) && output_free;
  assign skid_load   = accept && !output_free;

  sqf_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (test_mode),
    .clk_gated   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data_q <= read_data;
    skid_tag_q  <= s_tag_q;
    skid_sq_q   <= s_sq_q;
  end

  sqf_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (test_mode),
    .clk_gated   (output_clk)
  );

  // The skid entry is older than the staging read, so it goes first
  always_ff @(posedge output_clk) begin
    if (skid_valid_q) begin
      be_cmd_data <= skid_data_q;
      be_cmd_tag  <= skid_tag_q;
      be_cmd_sq   <= skid_sq_q;
    end else begin
      be_cmd_data <= read_data;
      be_cmd_tag  <= s_tag_q;
      be_cmd_sq   <= s_sq_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      be_cmd_valid <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      be_cmd_valid <= skid_valid_q || accept || (be_cmd_valid && !be_cmd_ready);
      skid_valid_q <= (skid_valid_q || accept) && !output_free;
    end
  end

  assign skid_valid = skid_valid_q;
  assign skid_tag   = skid_tag_q;

  // Handshakes, retires and purge handshakes reach the tag states one cycle
  // after the port, so that the late back-end inputs never fan out to the
  // state array. Every user sees them in that same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      handshake_valid       <= 1'b0;
      handshake_tag         <= '0;
      retire_valid          <= 1'b0;
      retire_tag            <= '0;
      purge_handshake_valid <= 1'b0;
      purge_handshake_tag   <= '0;
    end else begin
      handshake_valid       <= be_cmd_valid && be_cmd_ready;
      handshake_tag         <= be_cmd_tag;
      retire_valid          <= be_retire_valid && be_retire_ready;
      retire_tag            <= be_retire_tag;
      purge_handshake_valid <= be_purge_valid && be_purge_ready;
      purge_handshake_tag   <= be_purge_tag;
    end
  end

  // ===========================================================================
  // Commands between selection and the back end
  // ===========================================================================

  // A pair's second half waiting at the head, the staging read, the skid
  // entry, the output register and the registered handshake hold DISPATCHING
  // tags. Each keeps a flag for DISPATCH_PURGE, which moves with the tag.
  logic second_purge_q;
  logic stage_purge_q;
  logic skid_purge_q;
  logic output_purge_q;
  logic handshake_purge_q;
  logic second_purge;
  logic stage_purge;
  logic skid_purge;
  logic output_purge;

  function automatic logic lane_hit(input logic [TAG_W-1:0] tag,
                                    input logic main_on, input logic [TAG_W-1:0] main_at,
                                    input logic partner_on, input logic [TAG_W-1:0] partner_at);
    return (main_on && main_at == tag) || (partner_on && partner_at == tag);
  endfunction

  assign second_purge    = second_purge_q
                        || lane_hit(head_tag, purge_main_valid, purge_main_tag, purge_partner_valid, purge_partner_tag);
  assign stage_purge     = stage_purge_q
                        || lane_hit(s_tag_q, purge_main_valid, purge_main_tag, purge_partner_valid, purge_partner_tag);
  assign skid_purge      = skid_purge_q
                        || lane_hit(skid_tag_q, purge_main_valid, purge_main_tag, purge_partner_valid, purge_partner_tag);
  assign output_purge    = output_purge_q
                        || lane_hit(be_cmd_tag, purge_main_valid, purge_main_tag, purge_partner_valid, purge_partner_tag);
  assign handshake_purge = handshake_purge_q
                        || lane_hit(handshake_tag, purge_main_valid, purge_main_tag, purge_partner_valid, purge_partner_tag);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_purge_q    <= 1'b0;
      stage_purge_q     <= 1'b0;
      skid_purge_q      <= 1'b0;
      output_purge_q    <= 1'b0;
      handshake_purge_q <= 1'b0;
    end else begin
      second_purge_q    <= !fire && second_due_q && second_purge;
      stage_purge_q     <= fire ? second_due_q && second_purge : s_valid_q && stage_purge;
      skid_purge_q      <= skid_load ? stage_purge : skid_valid_q && skid_purge;
      if (output_load) begin
        output_purge_q <= skid_valid_q ? skid_purge : stage_purge;
      end else begin
        output_purge_q <= be_cmd_valid && output_purge;
      end
      handshake_purge_q <= be_cmd_valid && output_purge;
    end
  end

  // A DISPATCH_PURGE tag is still on its way to the back end
  assign dispatch_purge_busy = second_purge_q || stage_purge_q || skid_purge_q || output_purge_q || handshake_purge_q;

  // Lookups by the purge lanes
  function automatic logic [1:0] in_dispatch(input logic [TAG_W-1:0] tag,
                                             input logic second_on, input logic [TAG_W-1:0] second_at,
                                             input logic second_flag,
                                             input logic stage_on, input logic [TAG_W-1:0] stage_at,
                                             input logic stage_flag,
                                             input logic skid_on, input logic [TAG_W-1:0] skid_at,
                                             input logic skid_flag,
                                             input logic output_on, input logic [TAG_W-1:0] output_at,
                                             input logic output_flag,
                                             input logic handshake_on, input logic [TAG_W-1:0] handshake_at,
                                             input logic handshake_flag);
    logic [4:0] found;
    found = {second_on && second_at == tag, stage_on && stage_at == tag, skid_on && skid_at == tag,
             output_on && output_at == tag, handshake_on && handshake_at == tag};
    return {|found, |(found & {second_flag, stage_flag, skid_flag, output_flag, handshake_flag})};
  endfunction

  assign {main_dispatching, main_dispatch_purge} =
    in_dispatch(purge_main_tag, second_due_q, head_tag, second_purge_q, s_valid_q, s_tag_q, stage_purge_q,
                skid_valid_q, skid_tag_q, skid_purge_q, be_cmd_valid, be_cmd_tag, output_purge_q,
                handshake_valid, handshake_tag, handshake_purge_q);
  assign {partner_dispatching, partner_dispatch_purge} =
    in_dispatch(purge_partner_tag, second_due_q, head_tag, second_purge_q, s_valid_q, s_tag_q, stage_purge_q,
                skid_valid_q, skid_tag_q, skid_purge_q, be_cmd_valid, be_cmd_tag, output_purge_q,
                handshake_valid, handshake_tag, handshake_purge_q);

  // ===========================================================================
  // Retires
  // ===========================================================================

  // Ready follows the reset synchronizer, so it is high in the first cycle
  // out of reset.
  assign be_retire_ready = rst_n;


  // ===========================================================================
  // Purge requests
  // ===========================================================================

  // Pending tags are offered in scan order, address first and bank second
  logic [TAGS-1:0] scan_order;
  logic [31:0]     group_any;
  logic [4:0]      group;
  logic [15:0]     word;
  logic [3:0]      offset;
  logic [8:0]      position;
  logic            picked;
  logic [TAG_W-1:0] picked_tag;

  always_comb begin
    for (int a = 0; a < 256; a++) begin
      scan_order[2*a]     = purge_pending[a];
      scan_order[2*a + 1] = purge_pending[256 + a];
    end
    for (int g = 0; g < 32; g++) begin
      group_any[g] = |scan_order[g*16 +: 16];
    end
    group = '0;
    for (int g = 31; g >= 0; g--) begin
      if (group_any[g]) begin
        group = 5'(g);
      end
    end
    word   = scan_order[group*16 +: 16];
    offset = '0;
    for (int b = 15; b >= 0; b--) begin
      if (word[b]) begin
        offset = 4'(b);
      end
    end
    position   = {group, offset};
    picked     = |group_any;
    picked_tag = {position[0], position[8:1]};
  end

  // A match on a command in the back end goes straight to the port when
  // nothing is pending, so that its request shows two cycles after the match.
  logic             offer_free;
  logic             offer_valid;
  logic [TAG_W-1:0] offer_tag;
  logic             bypass_main;
  logic             bypass_partner;
  logic [TAG_W-1:0] candidate_tag;
  logic             candidate;

  assign offer_free     = !be_purge_valid || be_purge_ready;
  assign bypass_main    = purge_main_valid && purge_main_state == TAG_BACKEND;
  assign bypass_partner = purge_partner_valid && purge_partner_state == TAG_BACKEND;

  always_comb begin
    if (picked) begin
      candidate     = 1'b1;
      candidate_tag = picked_tag;
    end else if (bypass_partner) begin
      candidate     = 1'b1;
      candidate_tag = purge_partner_tag;
    end else begin
      candidate     = bypass_main;
      candidate_tag = purge_main_tag;
    end
  end

  // A retire on the port in this cycle, or registered in it, cancels the
  // purge before it is offered.
  assign offer_valid = offer_free && candidate
                    && !(be_retire_valid && be_retire_tag == candidate_tag)
                    && !(retire_valid && retire_tag == candidate_tag);
  assign offer_tag   = candidate_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      be_purge_valid <= 1'b0;
      be_purge_tag   <= '0;
    end else begin
      if (offer_valid) begin
        be_purge_valid <= 1'b1;
        be_purge_tag   <= offer_tag;
      end else if (be_purge_ready) begin
        be_purge_valid <= 1'b0;
      end
    end
  end


  // ===========================================================================
  // Held list
  // ===========================================================================

  logic [HELD-1:0]    h_valid_q;
  logic [HELD-1:0]    h_older_q [HELD];
  logic [LOCKS-1:0]   h_mask_q  [HELD];
  logic [TAG_W-1:0]   h_tag_q   [HELD];
  logic [SLOT_W-1:0]  h_slot_q  [HELD];
  logic [SQ_W-1:0]    h_sq_q    [HELD];
  logic [NS_W-1:0]    h_ns_q    [HELD];
  logic [LBA_W-1:0]   h_start_q [HELD];
  logic [LBA_W-1:0]   h_end_q   [HELD];

  logic [HELD-1:0]    h_eligible;
  logic [HELD-1:0]    h_oldest;
  logic [HELD-1:0]    h_select;
  logic [HELD-1:0]    h_push_onehot;
  logic [HELD-1:0]    h_main_match;
  logic [HELD-1:0]    h_partner_match;
  logic [HELD-1:0]    h_drop;
  logic [HELD-1:0]    h_leave;
  logic [HELD-1:0]    h_ns_hit;

  always_comb begin
    for (int i = 0; i < HELD; i++) begin
      h_eligible[i]      = h_valid_q[i] && (h_mask_q[i] & lock_valid) == '0;
      h_main_match[i]    = h_valid_q[i] && h_slot_q[i] == drop_main_slot;
      h_partner_match[i] = h_valid_q[i] && h_slot_q[i] == drop_partner_slot;
      h_drop[i]          = (drop_main && h_main_match[i]) || (drop_partner && h_partner_match[i]);
      h_ns_hit[i]        = h_valid_q[i] && h_ns_q[i] == check_ns;
    end
    for (int i = 0; i < HELD; i++) begin
      h_oldest[i] = h_eligible[i] && (h_eligible & h_older_q[i]) == '0;
    end
    h_push_onehot = '0;
    for (int i = HELD - 1; i >= 0; i--) begin
      if (!h_valid_q[i]) begin
        h_push_onehot    = '0;
        h_push_onehot[i] = held_push;
      end
    end
  end

  // The older matrix is a total order of the valid entries, so at most one
  // entry is the oldest and its bit selects the re-entry directly. Entry 0
  // is shown while none is eligible.
  assign h_leave = h_drop | ({HELD{held_reentry_take}} & h_oldest);

  assign held_reentry_valid = |h_eligible;

  always_comb begin
    h_select    = h_oldest;
    h_select[0] = h_oldest[0] || !held_reentry_valid;

    held_reentry_tag   = '0;
    held_reentry_slot  = '0;
    held_reentry_sq    = '0;
    held_reentry_ns    = '0;
    held_reentry_start = '0;
    held_reentry_end   = '0;
    for (int i = 0; i < HELD; i++) begin
      held_reentry_tag   = held_reentry_tag   | ({TAG_W{h_select[i]}}  & h_tag_q[i]);
      held_reentry_slot  = held_reentry_slot  | ({SLOT_W{h_select[i]}} & h_slot_q[i]);
      held_reentry_sq    = held_reentry_sq    | ({SQ_W{h_select[i]}}   & h_sq_q[i]);
      held_reentry_ns    = held_reentry_ns    | ({NS_W{h_select[i]}}   & h_ns_q[i]);
      held_reentry_start = held_reentry_start | ({LBA_W{h_select[i]}}  & h_start_q[i]);
      held_reentry_end   = held_reentry_end   | ({LBA_W{h_select[i]}}  & h_end_q[i]);
    end
  end

  // Free count
  //
  // held_free is the count of empty entries, and it moves by the entries
  // that leave and the one pushed. A staging slot belongs to one command, so
  // each lane drops at most one entry. The five counts it can take are
  // formed from the register, and the late drops, re-entry and push only
  // select one of them.
  logic [4:0] free_shift [5];
  logic       main_hit;
  logic       partner_hit;
  logic       same_hit;
  logic       pick_main;
  logic       pick_partner;
  logic       pick_dropped;
  logic       take_gain;
  logic [1:0] drop_count;
  logic [2:0] free_index;
  logic [4:0] free_next;

  always_comb begin
    for (int shift = 0; shift < 5; shift++) begin
      free_shift[shift] = held_free + 5'(shift) - 5'd1;
    end
  end

  assign main_hit     = |h_main_match;
  assign partner_hit  = |h_partner_match;
  assign same_hit     = |(h_main_match & h_partner_match);
  assign pick_main    = |(h_oldest & h_main_match);
  assign pick_partner = |(h_oldest & h_partner_match);
  assign pick_dropped = (drop_main && pick_main) || (drop_partner && pick_partner);
  assign take_gain    = held_reentry_take && !pick_dropped;

  assign drop_count = 2'(drop_main && main_hit) + 2'(drop_partner && partner_hit)
                    - 2'(drop_main && drop_partner && same_hit);
  assign free_index = 3'(drop_count) + 3'(take_gain) + 3'(!held_push);
  assign free_next  = free_shift[free_index];

  // h_older_q[i][j] is set when entry j is older than entry i. A push clears
  // its entry's column in every other row, because a bit left there by the
  // previous occupant would make the order circular and leave no oldest entry.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      h_valid_q <= '0;
      held_free <= 5'(HELD);
      for (int i = 0; i < HELD; i++) begin
        h_older_q[i] <= '0;
      end
    end else begin
      for (int i = 0; i < HELD; i++) begin
        if (h_push_onehot[i]) begin
          h_valid_q[i] <= 1'b1;
          h_older_q[i] <= h_valid_q & ~h_push_onehot;
        end else begin
          if (h_leave[i]) begin
            h_valid_q[i] <= 1'b0;
          end
          h_older_q[i] <= h_older_q[i] & ~h_push_onehot;
        end
      end
      held_free <= free_next;
    end
  end

  // The pair in cycle 3 is checked against the held list and against the
  // command that cycle 4 pushes to it. An entry that leaves at this edge
  // still counts in the next cycle, and held_left then wakes the waiting
  // pairs that it kept back.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_ns_held <= 1'b0;
      held_left    <= 1'b0;
    end else begin
      next_ns_held <= |h_ns_hit || (held_push && decided_ns == check_ns);
      held_left    <= (drop_main && main_hit) || (drop_partner && partner_hit)
                   || held_reentry_take;
    end
  end

  for (genvar i = 0; i < HELD; i++) begin : g_held
    logic held_clk;

    logic [LOCKS-1:0]      h_mask_r;
    logic [TAG_W-1:0]      h_tag_r;
    logic [SLOT_W-1:0]     h_slot_r;
    logic [SQ_W-1:0]       h_sq_r;
    logic [NS_W-1:0]       h_ns_r;
    logic [LBA_W-1:0]      h_start_r;
    logic [LBA_W-1:0]      h_end_r;

    sqf_clock_gate u_gate (
      .clk         (clk),
      .enable      (h_push_onehot[i]),
      .test_enable (test_mode),
      .clk_gated   (held_clk)
    );

    // A mask bit falls with its lock, so that the entry granted again to
    // another pair never holds the command.
    always_ff @(posedge clk) begin
      if (h_push_onehot[i]) begin
        h_mask_r <= block_mask;
      end else begin
        h_mask_r <= h_mask_r & lock_valid;
      end
    end

    always_ff @(posedge held_clk) begin
      h_tag_r   <= decided_tag;
      h_slot_r  <= decided_slot;
      h_sq_r    <= decided_sq;
      h_ns_r    <= decided_ns;
      h_start_r <= decided_start;
      h_end_r   <= decided_end;
    end

    assign h_mask_q[i]  = h_mask_r;
    assign h_tag_q[i]   = h_tag_r;
    assign h_slot_q[i]  = h_slot_r;
    assign h_sq_q[i]    = h_sq_r;
    assign h_ns_q[i]    = h_ns_r;
    assign h_start_q[i] = h_start_r;
    assign h_end_q[i]   = h_end_r;
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  logic skid_hit;

  assign skid_hit = skid_valid_q
                 && lane_hit(skid_tag_q, purge_main_valid, purge_main_tag, purge_partner_valid, purge_partner_tag);

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push_count != '0 && count_q + (QPTR_W + 1)'(push_count) > (QPTR_W + 1)'(QUEUE)))
        else $error("ready queue overflow");
      assert (!(held_push && &h_valid_q))
        else $error("held list overflow");
      assert (held_free == 5'($countones(~h_valid_q)))
        else $error("held free count differs from the empty entries");
      assert ($onehot0(h_main_match) && $onehot0(h_partner_match))
        else $error("staging slot in two held entries");
      assert (!(held_reentry_valid && h_oldest == '0))
        else $error("no oldest held entry");
      assert (!(fire && head_pair && count_q < (QPTR_W + 1)'(2)))
        else $error("first half dispatched without its second half");
      assert (!$past(skid_hit) || ($past(output_free) ? output_purge_q : skid_valid_q && skid_purge_q))
        else $error("skid entry matched by a purge lane is not DISPATCH_PURGE");
    end
  end

endmodule
