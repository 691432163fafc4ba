// ============================================================================
// sqf_intake.sv          SQE intake and check pipeline
// ============================================================================

module sqf_intake
  import sqf_pkg::*;
#(
  parameter  int PAIRS  = WAITING_PAIRS,
  localparam int PAIR_W = $clog2(PAIRS)
)(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,

  // SQE stream
  input  logic                 dma_sqe_valid,
  output logic                 dma_sqe_ready,
  input  logic [SQE_W-1:0]     dma_sqe_data,
  input  logic [SQ_W-1:0]      dma_sqe_sq,
  input  logic [HOST_W-1:0]    dma_sqe_host,

  // Arrival, cycle 1
  output logic                 sqe_arrived,
  output logic                 first_arriving,

  // Tag and slot binding, cycle 1
  input  logic                 tag_available,
  input  logic [TAG_W-1:0]     tag_next,
  input  logic [2:0]           tags_ready,
  output logic                 tag_take,
  input  logic [1:0]           slot_available,
  input  logic [5:0]           slot_next_bank0,
  input  logic [5:0]           slot_next_bank1,
  input  logic [SLOT_W:0]      slots_free,
  output logic [1:0]           slot_take,
  input  logic                 read_bank_known,
  input  logic                 read_bank_next,

  // Cycle 2 writes
  output logic                 staging_write,
  output logic [SLOT_W-1:0]    staging_slot,
  output logic [SQE_W-1:0]     staging_data,
  output logic                 context_write,
  output logic [TAG_W-1:0]     context_tag,
  output logic [CTX_W-1:0]     context_data,

  // Cycle 2 reservation lookup
  output logic [NAMESPACES-1:0] resv_ns_select,
  output logic [7:0]           resv_opcode,
  output logic [HOSTS-1:0]     resv_host_select,
  input  logic                 resv_conflict,

  // Purge fence
  input  logic                 fence_armed,
  input  logic                 sq_create,
  input  logic [SQ_W-1:0]      sq_create_sq,
  input  logic [1:0]           purge_kind,
  input  logic [SQ_W-1:0]      purge_sq,
  input  logic [15:0]          purge_cid,
  input  logic [31:0]          purge_nsid,
  input  logic                 accept_allowed,
  output logic                 fence_matched,

  // Room downstream
  input  logic [4:0]           held_free,
  input  logic [2:0]           pairs_free,
  input  logic [5:0]           completion_free,
  input  logic [5:0]           ready_free,

  // Cycle 3 range compare
  output logic                 check_has_range,
  output logic [NS_W-1:0]      check_ns,
  output logic [LBA_W-1:0]     check_start,
  output logic [LBA_W-1:0]     check_end,
  output logic                 next_has_range,
  output logic [NS_W-1:0]      next_ns,
  output logic [LBA_W-1:0]     next_start,
  output logic [LBA_W-1:0]     next_end,

  // Cycle 4 lock results and grant
  input  logic                 blocked,
  input  logic                 lock_free,
  input  logic                 next_ns_held,
  output logic                 grant_valid,
  output logic [TAG_W-1:0]     grant_tag_first,
  output logic [TAG_W-1:0]     grant_tag_second,
  output logic [SLOT_W-1:0]    grant_slot_first,
  output logic [SLOT_W-1:0]    grant_slot_second,
  output logic [15:0]          grant_cid_first,
  output logic [15:0]          grant_cid_second,

  // Fused holder: first halves
  output logic                 decided_valid,
  output logic [SQ_W-1:0]      decided_sq,
  input  logic                 first_present,
  input  logic [TAG_W-1:0]     first_tag,
  input  logic [SLOT_W-1:0]    first_slot,
  input  logic [15:0]          first_cid,
  input  logic [2:0]           first_code,
  input  logic [NS_W-1:0]      first_ns,
  output logic                 first_store,
  output logic [2:0]           first_store_code,
  output logic                 first_clear,

  // Fused holder: waiting pairs
  output logic                 pair_store,
  output logic                 pair_rewait,
  output logic                 pair_release,
  output logic [PAIR_W-1:0]    pair_decided_index,
  output logic [TAG_W-1:0]     pair_first_tag,
  output logic [SLOT_W-1:0]    pair_first_slot,
  output logic [15:0]          pair_first_cid,
  input  logic                 pair_reentry_valid,
  input  logic [PAIR_W-1:0]    pair_reentry_index,
  input  logic [SQ_W-1:0]      pair_reentry_sq,
  input  logic [TAG_W-1:0]     pair_reentry_first_tag,
  input  logic [SLOT_W-1:0]    pair_reentry_first_slot,
  input  logic [15:0]          pair_reentry_first_cid,
  input  logic [TAG_W-1:0]     pair_reentry_second_tag,
  input  logic [SLOT_W-1:0]    pair_reentry_second_slot,
  input  logic [15:0]          pair_reentry_second_cid,
  input  logic                 pair_reentry_has_range,
  input  logic [NS_W-1:0]      pair_reentry_ns,
  input  logic [LBA_W-1:0]     pair_reentry_start,
  input  logic [LBA_W-1:0]     pair_reentry_end,
  output logic                 pair_reentry_take,

  // Held list re-entry
  input  logic                 held_reentry_valid,
  input  logic [TAG_W-1:0]     held_reentry_tag,
  input  logic [SLOT_W-1:0]    held_reentry_slot,
  input  logic [SQ_W-1:0]      held_reentry_sq,
  input  logic [NS_W-1:0]      held_reentry_ns,
  input  logic [LBA_W-1:0]     held_reentry_start,
  input  logic [LBA_W-1:0]     held_reentry_end,
  output logic                 held_reentry_take,

  // Cycle 4 command, shared by the ready queue, held list and holder
  output logic [TAG_W-1:0]     decided_tag,
  output logic [SLOT_W-1:0]    decided_slot,
  output logic [15:0]          decided_cid,
  output logic [NS_W-1:0]      decided_ns,
  output logic [LBA_W-1:0]     decided_start,
  output logic [LBA_W-1:0]     decided_end,
  output logic                 decided_has_range,
  output logic                 decided_read_bank,
  output logic                 decided_bank_valid,

  // Ready queue and held list
  output logic                 ready_push_first,
  output logic                 ready_first_pair,
  output logic [TAG_W-1:0]     ready_first_tag,
  output logic [SLOT_W-1:0]    ready_first_slot,
  output logic                 ready_push_second,
  output logic                 held_push,

  // Endings in the block
  output logic                 end_a_valid,
  output logic [TAG_W-1:0]     end_a_tag,
  output logic [SLOT_W-1:0]    end_a_slot,
  output logic [15:0]          end_a_cid,
  output logic [2:0]           end_a_code,
  output logic                 end_b_valid,
  output logic [TAG_W-1:0]     end_b_tag,
  output logic [SLOT_W-1:0]    end_b_slot,
  output logic [15:0]          end_b_cid,
  output logic [2:0]           end_b_code,

  // Purge drops
  input  logic                 drop_main,
  input  logic [TAG_W-1:0]     drop_main_tag,
  input  logic                 drop_partner,
  input  logic [TAG_W-1:0]     drop_partner_tag,

  // Binding and writes seen by the purge scan
  output logic                 bind_valid,
  output logic [TAG_W-1:0]     bind_tag,
  output logic                 write_valid,
  output logic [TAG_W-1:0]     write_tag
);

  // Every cycle from this one to the new SQE's cycle 4 can decide one command
  // of up to two ready entries, re-entries included.
  localparam int READY_ROOM = 12;

  // While the purge fence is armed an SQE also leaves ten more completion
  // entries, so that once every command in the pipeline has ended the queue
  // still has the 18 entries that a scan read needs (READ_ROOM of the purge
  // unit). Endings at intake then never hold the scan back, however fast
  // SQEs arrive, and the scan waits only for its own drops.
  localparam int FENCE_ROOM = 10;

  // Synthesis builds a wide add as a ripple chain, so the end of a range is
  // summed with a parallel-prefix carry tree.
  function automatic logic [LBA_W-1:0] range_sum(input logic [LBA_W-1:0] a, input logic [LBA_W-1:0] b);
    logic [LBA_W-1:0] carry_generate;
    logic [LBA_W-1:0] carry_propagate;
    carry_generate  = a & b;
    carry_propagate = a ^ b;
    for (int span = 1; span < LBA_W; span = span * 2) begin
      for (int i = LBA_W - 1; i >= span; i--) begin
        carry_generate[i]  = carry_generate[i] | (carry_propagate[i] & carry_generate[i - span]);
        carry_propagate[i] = carry_propagate[i] & carry_propagate[i - span];
      end
    end
    return (a ^ b) ^ {carry_generate[LBA_W-2:0], 1'b0};
  endfunction

  function automatic logic dropped_now(input logic [TAG_W-1:0] tag,
                                       input logic main_on, input logic [TAG_W-1:0] main_at,
                                       input logic partner_on, input logic [TAG_W-1:0] partner_at);
    return (main_on && main_at == tag) || (partner_on && partner_at == tag);
  endfunction

  // ===========================================================================
  // Cycle 1: input register, tag and slot
  // ===========================================================================

  logic                 accept;
  logic                 s1_valid_q;
  logic [SQE_W-1:0]     s1_data_q;
  logic [SQ_W-1:0]      s1_sq_q;
  logic [HOST_W-1:0]    s1_host_q;
  logic                 input_clk;

  assign accept = dma_sqe_valid && dma_sqe_ready;

  sqf_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (test_mode),
    .clk_gated   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    s1_data_q <= dma_sqe_data;
    s1_sq_q   <= dma_sqe_sq;
    s1_host_q <= dma_sqe_host;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid_q <= 1'b0;
    end else begin
      s1_valid_q <= accept;
    end
  end

  assign sqe_arrived = s1_valid_q;
  assign bind_valid  = s1_valid_q;
  assign bind_tag    = tag_next;
  assign tag_take    = s1_valid_q;

  // A first half of the purge's SQ in cycle 1, for the purge to hold its
  // fence until the second half has met it
  assign first_arriving = s1_valid_q && s1_data_q[9:8] == FUSE_FIRST && s1_sq_q == purge_sq;

  // The write goes to the bank that dispatch does not read in cycle 2
  logic last_bank_q;
  logic preferred_bank;
  logic write_bank;

  assign preferred_bank = read_bank_known ? !read_bank_next : !last_bank_q;
  assign write_bank     = slot_available[preferred_bank] ? preferred_bank : !preferred_bank;

  always_comb begin
    slot_take = '0;
    slot_take[write_bank] = s1_valid_q;
  end

  // ===========================================================================
  // Cycle 2: decode, fence, reservation, writes, fused state
  // ===========================================================================

  logic                 s2_valid_q;
  logic [SQE_W-1:0]     s2_data_q;
  logic [SQ_W-1:0]      s2_sq_q;
  logic [HOST_W-1:0]    s2_host_q;
  logic [TAG_W-1:0]     s2_tag_q;
  logic [SLOT_W-1:0]    s2_slot_q;
  logic                 s2_after_first_q;
  logic                 s1_after_first;
  logic [NAMESPACES-1:0] s2_ns_select_q;
  logic [HOSTS-1:0]     s2_host_select_q;
  logic                 stage_clk;

  sqf_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (s1_valid_q),
    .test_enable (test_mode),
    .clk_gated   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    s2_data_q        <= s1_data_q;
    s2_sq_q          <= s1_sq_q;
    s2_host_q        <= s1_host_q;
    s2_tag_q         <= tag_next;
    s2_slot_q        <= {write_bank, write_bank ? slot_next_bank1 : slot_next_bank0};
    s2_after_first_q <= s1_after_first;
    s2_ns_select_q   <= NAMESPACES'(1) << NS_W'(s1_data_q[32 +: NS_W] - NS_W'(1));
    s2_host_select_q <= HOSTS'(1) << s1_host_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid_q  <= 1'b0;
      last_bank_q <= 1'b0;
    end else begin
      s2_valid_q <= s1_valid_q;
      if (s1_valid_q) begin
        last_bank_q <= write_bank;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Field decode
  // ---------------------------------------------------------------------------

  logic [7:0]        opcode;
  logic [1:0]        fuse;
  logic [15:0]       cid;
  logic [31:0]       nsid;
  logic [LBA_W-1:0]  slba;
  logic [15:0]       nlb;
  logic [LBA_W-1:0]  range_end;
  logic              has_range;
  logic              invalid_ns;
  logic [NS_W-1:0]   ns;

  assign opcode     = s2_data_q[7:0];
  assign fuse       = s2_data_q[9:8];
  assign cid        = s2_data_q[31:16];
  assign nsid       = s2_data_q[63:32];
  assign slba       = s2_data_q[367:320];
  assign nlb        = s2_data_q[399:384];
  assign range_end  = range_sum(slba, LBA_W'(nlb));
  assign invalid_ns = nsid[31:NS_W] == '0 ? nsid[NS_W-1:0] == '0 : nsid != 32'(NAMESPACES);
  assign ns         = NS_W'(nsid - 32'd1);

  always_comb begin
    case (opcode)
      8'h01, 8'h02, 8'h04, 8'h05, 8'h08, 8'h0C: has_range = 1'b1;
      default:                                   has_range = 1'b0;
    endcase
  end

  // The reservation check takes the namespace index and the host decoded in
  // cycle 1, so its table select is a plain AND-OR.
  assign resv_ns_select   = s2_ns_select_q;
  assign resv_opcode      = opcode;
  assign resv_host_select = s2_host_select_q;

  // ---------------------------------------------------------------------------
  // Fence and own ending
  // ---------------------------------------------------------------------------

  logic       fence_hit;
  logic [2:0] fence_code;
  logic [2:0] own_code;
  logic [2:0] s2_code_clear;

  assign fence_hit = fence_armed
                  && ((purge_kind == PURGE_ABORT && s2_sq_q == purge_sq && cid == purge_cid)
                   || (purge_kind == PURGE_NS_RESET && nsid == purge_nsid)
                   || (purge_kind == PURGE_SQ_DELETE && s2_sq_q == purge_sq));

  assign fence_code = (purge_kind == PURGE_SQ_DELETE) ? END_SQ_DELETED : END_ABORTED;

  assign fence_matched = s2_valid_q && fence_hit;

  always_comb begin
    if (fence_hit) begin
      own_code = fence_code;
    end else if (invalid_ns) begin
      own_code = END_INVALID_NS;
    end else begin
      own_code = END_NONE;
    end
  end

  // ---------------------------------------------------------------------------
  // Per-SQ fused state
  // ---------------------------------------------------------------------------

  // An SQ's bit is set while the last SQE of that SQ past cycle 2 was a first
  // half. A second half then finds its first half in the holder at cycle 4,
  // or ends with 0x09 when that first half has ended in the meantime.
  logic [SQS-1:0] after_first_q;
  logic           after_first;
  logic [2:0]     s2_kind;
  logic [2:0]     s2_code;
  logic           s2_evict;

  // The bit is read in cycle 1 and registered with the SQE, so the wide
  // multiplexer stays out of cycle 2. The writes of the edge between are
  // forwarded, and a created SQ wins over the SQE in cycle 2.
  always_comb begin
    if (sq_create && sq_create_sq == s1_sq_q) begin
      s1_after_first = 1'b0;
    end else if (s2_valid_q && s2_sq_q == s1_sq_q) begin
      s1_after_first = fuse == FUSE_FIRST;
    end else begin
      s1_after_first = after_first_q[s1_sq_q];
    end
  end

  assign after_first = s2_after_first_q;

  always_comb begin
    s2_evict      = 1'b0;
    s2_code_clear = own_code;
    if (fuse == FUSE_FIRST) begin
      s2_kind  = KIND_FIRST;
      s2_evict = after_first;
    end else if (fuse == FUSE_SECOND) begin
      if (after_first) begin
        s2_kind = KIND_SECOND;
      end else begin
        s2_kind       = KIND_ORPHAN;
        s2_code_clear = fence_hit ? fence_code : END_MISSING_FUSED;
      end
    end else begin
      s2_kind  = KIND_PLAIN;
      s2_evict = after_first;
    end
  end

  // The code is formed without the reservation conflict, which is the last
  // to settle, and the conflict then replaces only an END_NONE.
  assign s2_code = (resv_conflict && s2_code_clear == END_NONE) ? END_RESV_CONFLICT : s2_code_clear;

  // Groups of 16 SQs, each behind its own clock gate that opens in reset and
  // when either write names an SQ of the group
  localparam int SQ_GROUPS  = 16;
  localparam int GROUP_SQS  = SQS / SQ_GROUPS;
  localparam int GROUP_W    = $clog2(SQ_GROUPS);
  localparam int MEMBER_W   = SQ_W - GROUP_W;

  for (genvar g = 0; g < SQ_GROUPS; g++) begin : g_after_first
    logic sqe_write;
    logic create_write;
    logic group_clk;

    assign sqe_write    = s2_valid_q && s2_sq_q[SQ_W-1 -: GROUP_W] == GROUP_W'(g);
    assign create_write = sq_create && sq_create_sq[SQ_W-1 -: GROUP_W] == GROUP_W'(g);

    sqf_clock_gate u_gate (
      .clk         (clk),
      .enable      (!rst_n || sqe_write || create_write),
      .test_enable (test_mode),
      .clk_gated   (group_clk)
    );

    // A created SQ starts without a first half, whatever its last SQE was
    for (genvar j = 0; j < GROUP_SQS; j++) begin : g_sq
      localparam int SQ = g*GROUP_SQS + j;

      always_ff @(posedge group_clk) begin
        if (!rst_n) begin
          after_first_q[SQ] <= 1'b0;
        end else if (create_write && sq_create_sq[MEMBER_W-1:0] == MEMBER_W'(j)) begin
          after_first_q[SQ] <= 1'b0;
        end else if (sqe_write && s2_sq_q[MEMBER_W-1:0] == MEMBER_W'(j)) begin
          after_first_q[SQ] <= fuse == FUSE_FIRST;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Staging and context writes
  // ---------------------------------------------------------------------------

  assign staging_write = s2_valid_q;
  assign staging_slot  = s2_slot_q;
  assign staging_data  = s2_data_q;
  assign context_write = s2_valid_q;
  assign context_tag   = s2_tag_q;
  assign write_valid   = s2_valid_q;
  assign write_tag     = s2_tag_q;

  always_comb begin
    context_data          = '0;
    context_data[7:0]     = s2_sq_q;
    context_data[23:8]    = cid;
    context_data[31:24]   = opcode;
    context_data[63:32]   = nsid;
    context_data[65:64]   = fuse;
    context_data[68:66]   = s2_host_q;
    context_data[75:69]   = s2_slot_q;
  end

  // ===========================================================================
  // Cycle 3: range compare, re-entry
  // ===========================================================================

  logic                 s3_valid_q;
  logic [2:0]           s3_kind_q;
  logic [TAG_W-1:0]     s3_tag_q;
  logic [SLOT_W-1:0]    s3_slot_q;
  logic [SQ_W-1:0]      s3_sq_q;
  logic [15:0]          s3_cid_q;
  logic [NS_W-1:0]      s3_ns_q;
  logic [LBA_W-1:0]     s3_start_q;
  logic [LBA_W-1:0]     s3_end_q;
  logic                 s3_has_range_q;
  logic [2:0]           s3_code_q;
  logic                 s3_evict_q;
  logic                 s3_purged_q;
  logic [TAG_W-1:0]     s3_first_tag_q;
  logic [SLOT_W-1:0]    s3_first_slot_q;
  logic [15:0]          s3_first_cid_q;
  logic [PAIR_W-1:0]    s3_pair_index_q;

  // Held commands go first, because none of them waits again. A re-entry
  // needs the ready-queue room of an acceptance.
  logic reentry_open;

  assign reentry_open      = !s2_valid_q && ready_free >= 6'(READY_ROOM);
  assign held_reentry_take = reentry_open && held_reentry_valid;
  assign pair_reentry_take = reentry_open && pair_reentry_valid && !held_reentry_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid_q      <= 1'b0;
      s3_kind_q       <= KIND_PLAIN;
      s3_tag_q        <= '0;
      s3_slot_q       <= '0;
      s3_sq_q         <= '0;
      s3_cid_q        <= '0;
      s3_ns_q         <= '0;
      s3_start_q      <= '0;
      s3_end_q        <= '0;
      s3_has_range_q  <= 1'b0;
      s3_code_q       <= END_NONE;
      s3_evict_q      <= 1'b0;
      s3_purged_q     <= 1'b0;
      s3_first_tag_q  <= '0;
      s3_first_slot_q <= '0;
      s3_first_cid_q  <= '0;
      s3_pair_index_q <= '0;
    end else begin
      s3_valid_q      <= s2_valid_q || pair_reentry_take || held_reentry_take;
      s3_evict_q      <= 1'b0;
      s3_code_q       <= END_NONE;
      s3_purged_q     <= 1'b0;
      s3_first_tag_q  <= pair_reentry_first_tag;
      s3_first_slot_q <= pair_reentry_first_slot;
      s3_first_cid_q  <= pair_reentry_first_cid;
      s3_pair_index_q <= pair_reentry_index;
      if (s2_valid_q) begin
        s3_kind_q      <= s2_kind;
        s3_tag_q       <= s2_tag_q;
        s3_slot_q      <= s2_slot_q;
        s3_sq_q        <= s2_sq_q;
        s3_cid_q       <= cid;
        s3_ns_q        <= ns;
        s3_start_q     <= slba;
        s3_end_q       <= range_end;
        s3_has_range_q <= has_range && !invalid_ns;
        s3_code_q      <= s2_code;
        s3_evict_q     <= s2_evict;
      end else if (pair_reentry_take) begin
        s3_kind_q      <= KIND_PAIR;
        s3_tag_q       <= pair_reentry_second_tag;
        s3_slot_q      <= pair_reentry_second_slot;
        s3_sq_q        <= pair_reentry_sq;
        s3_cid_q       <= pair_reentry_second_cid;
        s3_ns_q        <= pair_reentry_ns;
        s3_start_q     <= pair_reentry_start;
        s3_end_q       <= pair_reentry_end;
        s3_has_range_q <= pair_reentry_has_range;
        s3_purged_q    <= dropped_now(pair_reentry_second_tag, drop_main, drop_main_tag,
                                      drop_partner, drop_partner_tag)
                       || dropped_now(pair_reentry_first_tag, drop_main, drop_main_tag,
                                      drop_partner, drop_partner_tag);
      end else begin
        s3_kind_q      <= KIND_HELD;
        s3_tag_q       <= held_reentry_tag;
        s3_slot_q      <= held_reentry_slot;
        s3_sq_q        <= held_reentry_sq;
        s3_ns_q        <= held_reentry_ns;
        s3_start_q     <= held_reentry_start;
        s3_end_q       <= held_reentry_end;
        s3_has_range_q <= 1'b1;
        s3_purged_q    <= dropped_now(held_reentry_tag, drop_main, drop_main_tag,
                                      drop_partner, drop_partner_tag);
      end
    end
  end

  assign check_has_range = s3_valid_q && s3_has_range_q;
  assign check_ns        = s3_ns_q;
  assign check_start     = s3_start_q;
  assign check_end       = s3_end_q;

  // ===========================================================================
  // Cycle 4: decision
  // ===========================================================================

  logic                 s4_valid_q;
  logic [2:0]           s4_kind_q;
  logic [TAG_W-1:0]     s4_tag_q;
  logic [SLOT_W-1:0]    s4_slot_q;
  logic [SQ_W-1:0]      s4_sq_q;
  logic [15:0]          s4_cid_q;
  logic [NS_W-1:0]      s4_ns_q;
  logic [LBA_W-1:0]     s4_start_q;
  logic [LBA_W-1:0]     s4_end_q;
  logic                 s4_has_range_q;
  logic [2:0]           s4_code_q;
  logic                 s4_evict_q;
  logic                 s4_purged_q;
  logic [TAG_W-1:0]     s4_first_tag_q;
  logic [SLOT_W-1:0]    s4_first_slot_q;
  logic [15:0]          s4_first_cid_q;
  logic [PAIR_W-1:0]    s4_pair_index_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid_q      <= 1'b0;
      s4_kind_q       <= KIND_PLAIN;
      s4_tag_q        <= '0;
      s4_slot_q       <= '0;
      s4_sq_q         <= '0;
      s4_cid_q        <= '0;
      s4_ns_q         <= '0;
      s4_start_q      <= '0;
      s4_end_q        <= '0;
      s4_has_range_q  <= 1'b0;
      s4_code_q       <= END_NONE;
      s4_evict_q      <= 1'b0;
      s4_purged_q     <= 1'b0;
      s4_first_tag_q  <= '0;
      s4_first_slot_q <= '0;
      s4_first_cid_q  <= '0;
      s4_pair_index_q <= '0;
    end else begin
      s4_valid_q      <= s3_valid_q;
      s4_kind_q       <= s3_kind_q;
      s4_tag_q        <= s3_tag_q;
      s4_slot_q       <= s3_slot_q;
      s4_sq_q         <= s3_sq_q;
      s4_cid_q        <= s3_cid_q;
      s4_ns_q         <= s3_ns_q;
      s4_start_q      <= s3_start_q;
      s4_end_q        <= s3_end_q;
      s4_has_range_q  <= s3_has_range_q;
      s4_code_q       <= s3_code_q;
      s4_evict_q      <= s3_evict_q;
      s4_first_tag_q  <= s3_first_tag_q;
      s4_first_slot_q <= s3_first_slot_q;
      s4_first_cid_q  <= s3_first_cid_q;
      s4_pair_index_q <= s3_pair_index_q;
      s4_purged_q     <= s3_purged_q
                      || dropped_now(s3_tag_q, drop_main, drop_main_tag, drop_partner, drop_partner_tag)
                      || (s3_kind_q == KIND_PAIR
                       && dropped_now(s3_first_tag_q, drop_main, drop_main_tag,
                                      drop_partner, drop_partner_tag));
    end
  end

  assign next_has_range = s4_valid_q && s4_has_range_q;
  assign next_ns        = s4_ns_q;
  assign next_start     = s4_start_q;
  assign next_end       = s4_end_q;

  // ---------------------------------------------------------------------------
  // Both halves of a pair in cycle 4
  // ---------------------------------------------------------------------------

  logic              self_dropped;
  logic              first_dropped_now;
  logic              first_ok;
  logic [TAG_W-1:0]  pair_tag;
  logic [SLOT_W-1:0] pair_slot;
  logic [15:0]       pair_cid;
  logic              first_fence;
  logic [2:0]        first_own_code;
  logic              first_ns_valid;
  logic [31:0]       first_nsid;
  logic              pair_fenced;
  logic              pair_split;

  assign self_dropped = s4_purged_q
                     || dropped_now(s4_tag_q, drop_main, drop_main_tag, drop_partner, drop_partner_tag)
                     || (s4_kind_q == KIND_PAIR
                      && dropped_now(s4_first_tag_q, drop_main, drop_main_tag,
                                     drop_partner, drop_partner_tag));

  assign first_dropped_now = dropped_now(first_tag, drop_main, drop_main_tag,
                                         drop_partner, drop_partner_tag);
  assign first_ok          = first_present && !first_dropped_now;

  assign pair_tag  = s4_kind_q == KIND_PAIR ? s4_first_tag_q  : first_tag;
  assign pair_slot = s4_kind_q == KIND_PAIR ? s4_first_slot_q : first_slot;
  assign pair_cid  = s4_kind_q == KIND_PAIR ? s4_first_cid_q  : first_cid;

  // The holder keeps the first half's namespace index, and its own ending
  // code tells whether that NSID was valid
  assign first_ns_valid = first_code != END_INVALID_NS;
  assign first_nsid     = 32'(first_ns) + 32'd1;

  assign first_fence = fence_armed
                    && ((purge_kind == PURGE_ABORT && s4_sq_q == purge_sq && first_cid == purge_cid)
                     || (purge_kind == PURGE_NS_RESET && first_ns_valid && first_nsid == purge_nsid)
                     || (purge_kind == PURGE_SQ_DELETE && s4_sq_q == purge_sq));

  assign first_own_code = first_fence ? fence_code : first_code;

  // Fence first, then halves in two valid namespaces, then each half's own code
  assign pair_fenced = fence_ending(s4_code_q) || fence_ending(first_own_code);
  assign pair_split  = first_ns_valid && s4_code_q != END_INVALID_NS && first_ns != s4_ns_q;

  assign decided_sq        = s4_sq_q;
  assign decided_tag       = s4_tag_q;
  assign decided_slot      = s4_slot_q;
  assign decided_cid       = s4_cid_q;
  assign decided_ns        = s4_ns_q;
  assign decided_start     = s4_start_q;
  assign decided_end       = s4_end_q;
  assign decided_has_range = s4_has_range_q;
  assign first_store_code  = s4_code_q;

  assign pair_first_tag  = pair_tag;
  assign pair_first_slot = pair_slot;
  assign pair_first_cid  = pair_cid;

  assign grant_tag_first   = pair_tag;
  assign grant_slot_first  = pair_slot;
  assign grant_cid_first   = pair_cid;
  assign grant_tag_second  = s4_tag_q;
  assign grant_slot_second = s4_slot_q;
  assign grant_cid_second  = s4_cid_q;

  assign pair_decided_index = s4_pair_index_q;

  assign ready_first_tag  = ready_first_pair ? pair_tag  : s4_tag_q;
  assign ready_first_slot = ready_first_pair ? pair_slot : s4_slot_q;

  // The first read of the command in cycle 4, for the staging bank choice
  assign decided_bank_valid = s4_valid_q;
  assign decided_read_bank  = (s4_kind_q == KIND_PAIR || s4_kind_q == KIND_SECOND)
                            ? pair_slot[SLOT_W-1] : s4_slot_q[SLOT_W-1];

  // ---------------------------------------------------------------------------
  // Decision
  // ---------------------------------------------------------------------------

  logic evict_now;
  logic pair_wait;

  assign evict_now = s4_valid_q && s4_evict_q && first_ok;

  // A pair takes no lock while a command of its namespace is held
  assign pair_wait = blocked || !lock_free || (s4_has_range_q && next_ns_held);

  always_comb begin
    decided_valid     = 1'b0;
    first_store       = 1'b0;
    first_clear       = 1'b0;
    pair_store        = 1'b0;
    pair_rewait       = 1'b0;
    pair_release      = 1'b0;
    grant_valid       = 1'b0;
    ready_push_first  = 1'b0;
    ready_first_pair  = 1'b0;
    ready_push_second = 1'b0;
    held_push         = 1'b0;

    end_a_valid = 1'b0;
    end_a_tag   = first_tag;
    end_a_slot  = first_slot;
    end_a_cid   = first_cid;
    end_a_code  = END_FAILED_FUSED;
    end_b_valid = 1'b0;
    end_b_tag   = s4_tag_q;
    end_b_slot  = s4_slot_q;
    end_b_cid   = s4_cid_q;
    end_b_code  = s4_code_q;

    // A waiting first half ends when a plain SQE or a new first half arrives
    // A first half that the armed fence matches ends with the fence's status
    if (evict_now) begin
      end_a_valid = 1'b1;
      end_a_code  = first_fence ? fence_code : END_MISSING_FUSED;
      first_clear = 1'b1;
    end

    if (s4_valid_q) begin
      case (s4_kind_q)
        KIND_PLAIN: begin
          decided_valid = 1'b1;
          if (!self_dropped) begin
            if (s4_code_q != END_NONE) begin
              end_b_valid = 1'b1;
            end else if (s4_has_range_q && blocked) begin
              held_push = 1'b1;
            end else begin
              ready_push_first = 1'b1;
            end
          end
        end

        KIND_FIRST: begin
          decided_valid = 1'b1;
          if (!self_dropped) begin
            if (fence_ending(s4_code_q)) begin
              end_b_valid = 1'b1;
            end else begin
              first_store = 1'b1;
            end
          end
        end

        KIND_SECOND: begin
          decided_valid = 1'b1;
          if (self_dropped) begin
            if (first_ok) begin
              end_a_valid = 1'b1;
              first_clear = 1'b1;
            end
          end else if (!first_ok) begin
            end_b_valid = 1'b1;
            end_b_code  = fence_ending(s4_code_q) ? s4_code_q : END_FAILED_FUSED;
          end else if (pair_fenced) begin
            end_a_valid = 1'b1;
            end_a_code  = fence_ending(first_own_code) ? first_own_code : END_FAILED_FUSED;
            end_b_valid = 1'b1;
            end_b_code  = fence_ending(s4_code_q) ? s4_code_q : END_FAILED_FUSED;
            first_clear = 1'b1;
          end else if (pair_split) begin
            end_a_valid = 1'b1;
            end_b_valid = 1'b1;
            end_b_code  = END_FAILED_FUSED;
            first_clear = 1'b1;
          end else if (s4_code_q != END_NONE || first_own_code != END_NONE) begin
            end_a_valid = 1'b1;
            end_a_code  = first_own_code != END_NONE ? first_own_code : END_FAILED_FUSED;
            end_b_valid = 1'b1;
            end_b_code  = s4_code_q != END_NONE ? s4_code_q : END_FAILED_FUSED;
            first_clear = 1'b1;
          end else if (pair_wait) begin
            pair_store  = 1'b1;
            first_clear = 1'b1;
          end else begin
            grant_valid       = 1'b1;
            ready_push_first  = 1'b1;
            ready_first_pair  = 1'b1;
            ready_push_second = 1'b1;
            first_clear       = 1'b1;
          end
        end

        KIND_ORPHAN: begin
          decided_valid = 1'b1;
          end_b_valid   = !self_dropped;
        end

        // The judgement of the first pass stands
        KIND_HELD: begin
          ready_push_first = !self_dropped;
        end

        default: begin
          if (!self_dropped) begin
            if (pair_wait) begin
              pair_rewait = 1'b1;
            end else begin
              grant_valid       = 1'b1;
              ready_push_first  = 1'b1;
              ready_first_pair  = 1'b1;
              ready_push_second = 1'b1;
              pair_release      = 1'b1;
            end
          end
        end
      endcase
    end
  end

  // ===========================================================================
  // Acceptance
  // ===========================================================================

  // The room is judged for no arrival, a plain arrival and a second half,
  // and the port's valid and fuse bits only select one, because they come
  // late in the cycle.
  logic [2:0] held_in_pipe;
  logic [2:0] held_seconds;
  logic [2:0] room_option;
  logic       arrive_second;
  logic       bubble_ahead;

  assign held_in_pipe = 3'(s1_valid_q) + 3'(s2_valid_q) + 3'(s3_valid_q) + 3'(s4_valid_q);
  assign held_seconds = 3'(s1_valid_q && s1_data_q[9:8] == FUSE_SECOND)
                      + 3'(s2_valid_q && fuse == FUSE_SECOND)
                      + 3'(s3_valid_q && s3_kind_q == KIND_SECOND)
                      + 3'(s4_valid_q && s4_kind_q == KIND_SECOND);

  always_comb begin
    for (int option = 0; option < 3; option++) begin
      logic [2:0]      in_pipe;
      logic [2:0]      seconds_in_pipe;
      logic [3:0]      need_held;
      logic [3:0]      need_pairs;
      logic [5:0]      need_completion;
      logic [5:0]      need_fenced;
      logic [SLOT_W:0] need_slots;

      in_pipe         = held_in_pipe + 3'(option != 0);
      seconds_in_pipe = held_seconds + 3'(option == 2);
      need_held       = 4'(in_pipe) + 4'd1;
      need_pairs      = 4'(seconds_in_pipe) + 4'd1;
      need_completion = 6'(in_pipe) * 6'd2 + 6'd10;
      need_fenced     = need_completion + 6'(FENCE_ROOM);
      need_slots      = (SLOT_W + 1)'(s1_valid_q) + (SLOT_W + 1)'(option != 0) + (SLOT_W + 1)'(1);
      room_option[option] = 5'(need_held) <= held_free
                         && 4'(pairs_free) >= need_pairs
                         && completion_free >= need_completion
                         && (!fence_armed || completion_free >= need_fenced)
                         && ready_free >= 6'(READY_ROOM)
                         && slots_free >= need_slots
                         && tags_ready >= 3'(s1_valid_q) + 3'(option != 0) + 3'd1;
    end
  end

  assign arrive_second = dma_sqe_data[9:8] == FUSE_SECOND;
  assign bubble_ahead  = (pair_reentry_valid || held_reentry_valid) && s2_valid_q && s1_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dma_sqe_ready <= 1'b0;
    end else begin
      dma_sqe_ready <= accept_allowed
                    && ((!accept && room_option[0])
                     || (accept && !arrive_second && room_option[1] && !bubble_ahead)
                     || (accept && arrive_second && room_option[2] && !bubble_ahead));
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(s1_valid_q && !tag_available))
        else $error("SQE in cycle 1 with no free tag prefetched");
      assert (!(s1_valid_q && !slot_available[write_bank]))
        else $error("SQE in cycle 1 with no free staging slot");
      assert (!(s4_valid_q && s4_kind_q == KIND_HELD && !self_dropped && blocked))
        else $error("held command overlaps a lock granted after it");
    end
  end

endmodule
