// ============================================================================
// sqf_ring_walker.sv     SQ state pipeline, arbitration and fetch requests
// ============================================================================

module sqf_ring_walker
  import sqf_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                test_mode,
  input  logic                cfg_phase,

  // Doorbells
  input  logic                doorbell_valid,
  input  logic [SQ_W-1:0]     doorbell_sq,
  input  logic [15:0]         doorbell_tail,
  output logic                doorbell_pop,

  // SQ commands from the register file
  input  logic                sq_command_request,
  input  logic [1:0]          sq_command_kind,
  input  logic [SQ_W-1:0]     sq_command_sq,
  input  logic [51:0]         sq_command_base,
  input  logic [15:0]         sq_command_size_minus_one,
  input  logic [7:0]          sq_command_weight,
  input  logic [HOST_W-1:0]   sq_command_host,
  output logic                sq_command_ack,
  output logic                delete_done,
  output logic [SQ_W-1:0]     delete_sq,
  output logic                create_done,
  output logic [SQ_W-1:0]     create_sq,
  output logic [31:0]         sq_status,
  input  logic [SQ_W-1:0]     sq_select,
  output logic                sq_selected_enable,

  // One-SQE fetches for second halves
  input  logic                fused_fetch_valid,
  input  logic [SQ_W-1:0]     fused_fetch_sq,

  // Fetch gate
  input  logic [TAG_W:0]      free_tags,
  input  logic                tag_bound,
  input  logic [4:0]          waiting_first_halves,
  input  logic                first_half_entry_free,
  output logic [SQ_W-1:0]     fetch_check_sq,
  input  logic                fetch_check_owned,
  output logic                fetch_issued,
  output logic [TAG_W:0]      reserved_tags,

  // Host DMA fetch requests
  output logic                dma_fetch_valid,
  input  logic                dma_fetch_ready,
  output logic [63:0]         dma_fetch_addr,
  output logic [7:0]          dma_fetch_count,
  output logic [SQ_W-1:0]     dma_fetch_sq,
  output logic [HOST_W-1:0]   dma_fetch_host
);

  localparam int GROUPS  = 16;
  localparam int MEMBERS = 16;
  localparam int COUNT_W = TAG_W + 1;
  localparam int AVAIL_W = TAG_W + 2;

  typedef enum logic [2:0] {
    OP_DOORBELL = 3'd0,
    OP_FETCH    = 3'd1,
    OP_CREATE   = 3'd2,
    OP_DELETE   = 3'd3,
    OP_READ     = 3'd4
  } op_kind_e;

  function automatic logic [3:0] lowest_set(input logic [15:0] bits);
    lowest_set = 4'd0;
    for (int index = 15; index >= 0; index--) begin
      if (bits[index]) begin
        lowest_set = 4'(index);
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------

  // An operation passes the op register, a word B read, the data register,
  // the result register and a word B write, one stage per cycle, and a new
  // one enters every second cycle. Reads take the edges after cycles with
  // phase low and writes the edges after cycles with phase high.
  logic                phase;

  logic [SQS-1:0]      sq_enable;
  logic [SQS-1:0]      sq_nonempty;
  logic [SQS-1:0]      sq_urgent;

  logic [SQ_W-1:0]     last_sq;
  logic                last_doorbell;
  logic                command_active;
  logic                command_ack_internal;

  logic                pick_valid;
  logic [3:0]          pick_group;
  logic                pick_urgent;

  logic                op_valid;
  op_kind_e            op_kind;
  logic [SQ_W-1:0]     op_sq;
  logic [15:0]         op_tail;
  logic                op_urgent;

  logic                data_valid;
  op_kind_e            data_kind;
  logic [SQ_W-1:0]     data_sq;
  logic [15:0]         data_new_tail;
  logic                data_urgent;
  logic                data_held;
  logic                data_cancel;
  logic                data_enable;
  logic [15:0]         data_head;
  logic [15:0]         data_tail;
  logic [15:0]         data_last;
  logic [51:0]         data_base;
  logic [7:0]          data_weight;
  logic [HOST_W-1:0]   data_host;

  logic                result_valid;
  logic [SQ_W-1:0]     result_sq;
  logic                result_create;
  logic                result_write_b;
  logic [15:0]         result_head;
  logic [15:0]         result_tail;
  logic [15:0]         result_last;
  logic                result_enable_write;
  logic                result_nonempty_write;
  logic                result_nonempty_value;
  logic                result_urgent_clear;

  logic [AVAIL_W-1:0]  avail_tags;
  logic                spare_tag;
  logic                dma_pending;

  // A fetch refused by the gate is seen in the next cycle, which has phase
  // high, and holds the pipeline or cancels the fetch behind it (arbitration
  // state, below)
  logic                fetch_refused;
  logic                gate_tags;
  logic                gate_entry;
  logic                gate_open;
  logic                others_wait;
  logic                hold_now;
  logic                cancel_now;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  // ---------------------------------------------------------------------------
  // SQ state macros
  // ---------------------------------------------------------------------------

  logic [63:0]         word_a_read;
  logic [63:0]         word_b_read;
  logic [63:0]         word_a_write;
  logic [47:0]         word_b_result;
  logic [SQ_W-1:0]     sram_address;
  logic                word_a_enable;
  logic                word_b_enable;
  logic [7:0]          create_weight;

  assign create_weight = (sq_command_weight == 8'd0) ? 8'd1 : sq_command_weight;

  assign sram_address  = phase ? result_sq : op_sq;
  assign word_a_enable = phase ? result_create : op_valid & (op_kind == OP_FETCH);
  assign word_b_enable = phase ? result_write_b : op_valid & (op_kind != OP_CREATE) & (op_kind != OP_DELETE);

  // Word A holds {host, weight, base} and word B {last, tail, head}, where
  // last is the ring size minus one. A create writes the values on the
  // command inputs, which stay there until the command is acknowledged.
  assign word_a_write  = {1'b0, sq_command_host, create_weight, sq_command_base};
  assign word_b_result = result_create ? {sq_command_size_minus_one, 32'd0}
                                       : {result_last, result_tail, result_head};

  sqf_sram_256x64 u_sq_word_a (
    .clk        (clk),
    .enable     (word_a_enable),
    .write      (phase),
    .address    (sram_address),
    .write_data (word_a_write),
    .read_data  (word_a_read)
  );

  sqf_sram_256x64 u_sq_word_b (
    .clk        (clk),
    .enable     (word_b_enable),
    .write      (phase),
    .address    (sram_address),
    .write_data ({16'd0, word_b_result}),
    .read_data  (word_b_read)
  );

  // ---------------------------------------------------------------------------
  // Fetch selection
  // ---------------------------------------------------------------------------

  logic [SQS-1:0]      normal_candidates;
  logic [SQS-1:0]      urgent_candidates;
  logic [GROUPS-1:0]   normal_groups;
  logic [GROUPS-1:0]   urgent_groups;

  assign normal_candidates = sq_nonempty & sq_enable;
  assign urgent_candidates = normal_candidates & sq_urgent;

  // Group search, in cycles with phase low. The enable and nonempty maps
  // change only on the edges after cycles with phase high, so the members
  // found here still hold in the next cycle. The SQs in the op and data
  // registers have their map updates still to come and are left out.
  //
  // The urgent and the normal search run side by side, and the OR of the
  // urgent groups only selects between them at the pick register.
  logic                any_urgent;
  logic [3:0]          pointer_group;
  logic [3:0]          pointer_member;
  logic [MEMBERS-1:0]  above_pointer;
  logic [GROUPS-1:0]   above_group;
  logic [GROUPS-1:0]   op_group;
  logic [MEMBERS-1:0]  op_member;
  logic [GROUPS-1:0]   data_group;
  logic [MEMBERS-1:0]  data_member;
  logic [SQS-1:0]      busy_map;

  assign any_urgent     = |urgent_groups;
  assign pointer_group  = last_sq[7:4];
  assign pointer_member = last_sq[3:0];
  assign above_pointer  = {{(MEMBERS-1){1'b1}}, 1'b0} << pointer_member;
  assign above_group    = {{(GROUPS-1){1'b1}}, 1'b0} << pointer_group;

  // Busy SQs, from the decoded copies of the op and data registers
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      for (int member = 0; member < MEMBERS; member++) begin
        busy_map[group*MEMBERS + member] = (op_group[group] & op_member[member])
                                         | (data_group[group] & data_member[member]);
      end
    end
  end

  logic [1:0]          mode_valid;
  logic [3:0]          mode_group   [2];
  logic [MEMBERS-1:0]  mode_members [2];

  for (genvar mode = 0; mode < 2; mode++) begin : g_search
    logic [SQS-1:0]     candidates;
    logic [SQS-1:0]     free_members;
    logic [GROUPS-1:0]  groups;
    logic [GROUPS-1:0]  free_any;
    logic [MEMBERS-1:0] pointer_members;
    logic               pointer_group_above;
    logic [GROUPS-1:0]  later_groups;
    logic [GROUPS-1:0]  first_later;
    logic [GROUPS-1:0]  first_any;
    logic [GROUPS-1:0]  next_onehot;
    logic [3:0]         next_group;
    logic [MEMBERS-1:0] next_members;

    assign candidates   = mode ? urgent_candidates : normal_candidates;
    assign groups       = mode ? urgent_groups : normal_groups;
    assign free_members = candidates & ~busy_map;

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      assign free_any[group] = |free_members[group*MEMBERS +: MEMBERS];
    end

    assign pointer_members     = free_members[pointer_group*MEMBERS +: MEMBERS] & above_pointer;
    assign pointer_group_above = |pointer_members;

    // The next group after the pointer's own, else the first group, which
    // may be the pointer's own group again below the pointer
    assign later_groups = groups & above_group;

    always_comb begin
      for (int group = 0; group < GROUPS; group++) begin
        first_later[group] = later_groups[group];
        first_any[group]   = groups[group];
        for (int lower = 0; lower < group; lower++) begin
          first_later[group] = first_later[group] & !later_groups[lower];
          first_any[group]   = first_any[group] & !groups[lower];
        end
      end
    end

    assign next_onehot = (|later_groups) ? first_later : first_any;

    always_comb begin
      next_group   = '0;
      next_members = '0;
      for (int group = 0; group < GROUPS; group++) begin
        next_group   = next_group | ({4{next_onehot[group]}} & 4'(group));
        next_members = next_members | ({MEMBERS{next_onehot[group]}} & free_members[group*MEMBERS +: MEMBERS]);
      end
    end

    assign mode_valid[mode]   = pointer_group_above || |(next_onehot & free_any);
    assign mode_group[mode]   = pointer_group_above ? pointer_group : next_group;
    assign mode_members[mode] = pointer_group_above ? pointer_members : next_members;
  end

  logic [MEMBERS-1:0]  pick_members;

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_valid <= 1'b0;
    end else if (!phase) begin
      pick_valid   <= any_urgent ? mode_valid[1] : mode_valid[0];
      pick_group   <= any_urgent ? mode_group[1] : mode_group[0];
      pick_members <= any_urgent ? mode_members[1] : mode_members[0];
      pick_urgent  <= any_urgent;
    end
  end

  // Member search, in cycles with phase high
  logic [SQ_W-1:0]     fetch_pick_sq;

  assign fetch_pick_sq = {pick_group, lowest_set(pick_members)};

  // ---------------------------------------------------------------------------
  // Operation arbitration
  // ---------------------------------------------------------------------------

  logic                take_command;
  logic                take_doorbell;
  logic                take_fetch;
  logic                pick_ready;
  op_kind_e            command_op;

  // Commands go first. Doorbells and fetches alternate when both wait. No
  // fetch is taken while a refused fetch holds the pipeline, which it does
  // only while no command or doorbell waits, or in the cycle in which a
  // refused fetch cancels the one behind it.
  assign pick_ready    = pick_valid & ~hold_now & ~cancel_now;
  assign take_command  = (sq_command_request != command_ack_internal) & ~command_active;
  assign take_doorbell = ~take_command & doorbell_valid & (~pick_ready | ~last_doorbell);
  assign take_fetch    = ~take_command & pick_ready & (~doorbell_valid | last_doorbell);
  assign doorbell_pop  = phase & take_doorbell;

  always_comb begin
    case (sq_command_kind)
      SQ_CMD_CREATE: command_op = OP_CREATE;
      SQ_CMD_DELETE: command_op = OP_DELETE;
      default:       command_op = OP_READ;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Op and data registers
  // ---------------------------------------------------------------------------

  logic                stage_clk;
  logic                op_take;
  logic [SQ_W-1:0]     op_sq_next;
  logic                result_same_sq;
  logic [47:0]         word_b_current;
  logic                enable_current;

  // A hold keeps the op and data registers for one more slot
  sqf_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      ((phase & ~hold_now) | rst),
    .test_enable (test_mode),
    .clk_gated   (stage_clk)
  );

  // The result register writes word B and the maps on the edge that loads
  // the data register, so its values are taken in place of the old ones.
  assign result_same_sq = result_valid & (result_sq == op_sq);
  assign word_b_current = (result_same_sq & result_write_b) ? word_b_result : word_b_read[47:0];
  assign enable_current = (result_same_sq & result_enable_write) ? result_create : sq_enable[op_sq];

  assign op_take    = take_command | take_doorbell | take_fetch;
  assign op_sq_next = take_command ? sq_command_sq : (take_doorbell ? doorbell_sq : fetch_pick_sq);

  // The SQ of each register is kept decoded as well, group bits cleared
  // while the register is empty, for the busy map of the group search.
  always_ff @(posedge stage_clk) begin
    if (rst) begin
      op_valid   <= 1'b0;
      data_valid <= 1'b0;
      op_group   <= '0;
      data_group <= '0;
    end else begin
      op_valid      <= op_take;
      op_kind       <= take_command ? command_op : (take_doorbell ? OP_DOORBELL : OP_FETCH);
      op_sq         <= op_sq_next;
      op_group      <= GROUPS'(op_take) << op_sq_next[7:4];
      op_member     <= MEMBERS'(1) << op_sq_next[3:0];
      op_tail       <= doorbell_tail;
      op_urgent     <= pick_urgent;

      data_valid    <= op_valid;
      data_kind     <= op_kind;
      data_sq       <= op_sq;
      data_group    <= op_group;
      data_member   <= op_member;
      data_new_tail <= op_tail;
      data_urgent   <= op_urgent;
      data_enable   <= enable_current;
      data_last     <= word_b_current[47:32];
      data_tail     <= word_b_current[31:16];
      data_head     <= word_b_current[15:0];
      data_host     <= word_a_read[62:60];
      data_weight   <= word_a_read[59:52];
      data_base     <= word_a_read[51:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Compute, in cycles with phase low
  // ---------------------------------------------------------------------------

  logic                is_doorbell;
  logic                is_fetch;
  logic                is_create;
  logic                is_delete;
  logic                is_read;
  logic                command_finish;

  assign is_doorbell    = data_valid & (data_kind == OP_DOORBELL);
  assign is_fetch       = data_valid & (data_kind == OP_FETCH);
  assign is_create      = data_valid & (data_kind == OP_CREATE);
  assign is_delete      = data_valid & (data_kind == OP_DELETE);
  assign is_read        = data_valid & (data_kind == OP_READ);
  assign command_finish = ~phase & (is_create | is_delete | is_read);

  // The purge of a deleted SQ starts as the delete leaves the pipeline, so
  // every fetch of that SQ was issued before the purge starts.
  assign delete_done = ~phase & is_delete;
  assign delete_sq   = data_sq;
  assign create_done = ~phase & is_create;
  assign create_sq   = data_sq;

  // Doorbell
  logic                doorbell_go;

  assign doorbell_go = is_doorbell & data_enable & (data_new_tail <= data_last);

  // Fetch size. The count stops at the tail, or at the end of the ring when
  // the tail has wrapped, and the head returns to 0 at the end of the ring.
  logic [7:0]          fetch_limit;
  logic                wrapped;
  logic [16:0]         span_to_end;
  logic [16:0]         span_to_tail;
  logic                take_to_end;
  logic                take_to_tail;
  logic                take_all;
  logic [15:0]         head_plus;
  logic [15:0]         head_after;
  logic [7:0]          fetch_count;
  logic                ring_drained;
  logic                ring_has_entries;

  // Synthesis builds compares and differences as carry chains, and the gate
  // below compared against a difference. Every bound is instead the carry
  // out of a three-operand sum, first reduced to two operands and then
  // carried by a tree. The sum reaches 2^17 exactly when x + y + z + carry_in
  // does.
  function automatic logic reaches(input logic [16:0] x, input logic [16:0] y,
                                   input logic [16:0] z, input logic carry_in);
    logic [16:0] sum;
    logic [16:0] carry;
    logic [31:0] generate_bits;
    logic [31:0] propagate_bits;
    sum   = x ^ y ^ z;
    carry = (x & y) | (x & z) | (y & z);
    generate_bits     = '0;
    propagate_bits    = '1;
    generate_bits[0]  = carry_in;
    propagate_bits[0] = 1'b0;
    for (int i = 0; i < 17; i++) begin
      generate_bits[i + 1]  = sum[i] & (i == 0 ? 1'b0 : carry[i - 1]);
      propagate_bits[i + 1] = sum[i] | (i == 0 ? 1'b0 : carry[i - 1]);
    end
    for (int width = 16; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        generate_bits[i]  = generate_bits[2*i + 1] | (propagate_bits[2*i + 1] & generate_bits[2*i]);
        propagate_bits[i] = propagate_bits[2*i + 1] & propagate_bits[2*i];
      end
    end
    return carry[16] | generate_bits[0];
  endfunction

  assign fetch_limit      = data_urgent ? 8'd1 : data_weight;
  assign wrapped          = reaches(17'(data_head), ~17'(data_tail), '0, 1'b0);
  assign span_to_end      = {1'b0, data_last} - {1'b0, data_head} + 17'd1;
  assign span_to_tail     = {1'b0, data_tail} - {1'b0, data_head};
  assign take_to_end      = {9'd0, fetch_limit} >= span_to_end;
  assign take_to_tail     = {9'd0, fetch_limit} >= span_to_tail;
  assign take_all         = wrapped ? take_to_end : take_to_tail;
  assign head_plus        = data_head + {8'd0, fetch_limit};
  assign head_after       = take_all ? (wrapped ? 16'd0 : data_tail) : head_plus;
  assign fetch_count      = take_all ? (wrapped ? span_to_end[7:0] : span_to_tail[7:0]) : fetch_limit;
  assign ring_drained     = take_all & (~wrapped | (data_tail == 16'd0));
  assign ring_has_entries = data_head != data_tail;

  // Fetch gate. The count is covered when either of its two bounds is. The
  // span to the end of the ring is taken modulo 2^17 as above, so it is
  // covered only while the head is at most one past the last entry.
  logic [16:0]         avail_wide;
  logic                tags_cover_weight;
  logic                tags_cover_end;
  logic                tags_cover_tail;
  logic                tags_cover_span;
  logic                tags_cover;
  logic                fetch_go;

  assign avail_wide        = {7'd0, avail_tags[COUNT_W-1:0]};
  assign tags_cover_weight = reaches(avail_wide, ~17'(data_weight), '0, 1'b1);
  assign tags_cover_end    = reaches(avail_wide, 17'(data_head), ~17'(data_last), 1'b0)
                           & reaches(17'd1, 17'(data_last), ~17'(data_head), 1'b1);
  assign tags_cover_tail   = reaches(avail_wide, 17'(data_head), ~17'(data_tail), 1'b1);
  assign tags_cover_span   = wrapped ? tags_cover_end : tags_cover_tail;

  assign tags_cover = data_urgent ? spare_tag
                                  : ~avail_tags[AVAIL_W-1] & (tags_cover_weight | tags_cover_span);

  assign fetch_go = is_fetch & ~data_cancel & data_enable & ring_has_entries & tags_cover
                  & (fetch_check_owned | first_half_entry_free) & ~dma_pending;

  assign fetch_check_sq = data_sq;

  // ---------------------------------------------------------------------------
  // Result register
  // ---------------------------------------------------------------------------

  logic                result_clk;

  sqf_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (~phase | rst),
    .test_enable (test_mode),
    .clk_gated   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (rst) begin
      result_valid          <= 1'b0;
      result_create         <= 1'b0;
      result_write_b        <= 1'b0;
      result_enable_write   <= 1'b0;
      result_nonempty_write <= 1'b0;
      result_urgent_clear   <= 1'b0;
    end else begin
      result_valid          <= data_valid;
      result_sq             <= data_sq;
      result_create         <= is_create;
      result_write_b        <= is_create | doorbell_go | fetch_go;
      result_head           <= is_fetch ? head_after : data_head;
      result_tail           <= is_doorbell ? data_new_tail : data_tail;
      result_last           <= data_last;
      result_enable_write   <= is_create | is_delete;
      result_nonempty_write <= is_create | is_delete | doorbell_go | fetch_go;
      result_nonempty_value <= is_doorbell ? (data_new_tail != data_head) : (is_fetch & ~ring_drained);
      result_urgent_clear   <= is_create | is_delete | fetch_go;
    end
  end

  // ---------------------------------------------------------------------------
  // Arbitration state
  // ---------------------------------------------------------------------------

  // The search pointer moves to an SQ when a normal fetch of that SQ is
  // taken. An urgent fetch serves a second half for a turn already taken, so
  // neither it nor its refusal moves the pointer, and the SQs after it keep
  // their places. The gate decides three cycles later, and a fetch that it
  // refuses, for any reason, is seen in the next cycle, while the data
  // register still holds it. By then the fetch behind it is in the op
  // register and the next pick waits in the pick register.
  //
  // While no SQ command, doorbell or urgent SQ waits, a refusal holds the op
  // and data registers for one slot and takes nothing, so the refused fetch
  // is decided again two cycles later, ahead of the fetch behind it. It
  // holds again while the request register alone refuses it, since that
  // register empties without the walker's help. Otherwise, whatever the
  // reason of the refusal (tags, a first-half entry or the request
  // register), the fetch in the op register is cancelled: it passes the
  // gate without effect, no fetch is taken in that cycle, and the pointer
  // goes back to just before a refused normal fetch's SQ, so the next search
  // picks it again. A refused urgent fetch keeps its urgent bit, so the
  // urgent search picks it again. A waiting command or doorbell takes the
  // slot.
  //
  // Commands and doorbells are never delayed, and no fetch is loaded ahead
  // of a refused one that the search would pick first, however slowly the
  // tags come back: the back end retires every tag that it holds, so the
  // refused fetch is loaded in the end.
  logic [SQ_W-1:0]     refused_before;

  assign fetch_refused  = is_fetch & ~data_cancel & data_enable & ring_has_entries & ~fetch_issued;
  assign others_wait    = (sq_command_request != command_ack_internal) | doorbell_valid | any_urgent;
  assign gate_open      = gate_tags & gate_entry;
  assign hold_now       = fetch_refused & ~others_wait & (~data_held | gate_open);
  assign cancel_now     = fetch_refused & ~hold_now;
  assign refused_before = data_sq - SQ_W'(1);

  always_ff @(posedge clk) begin
    if (rst) begin
      data_held   <= 1'b0;
      data_cancel <= 1'b0;
    end else if (phase) begin
      data_held   <= hold_now;
      data_cancel <= cancel_now;
    end else begin
      gate_tags   <= tags_cover;
      gate_entry  <= fetch_check_owned | first_half_entry_free;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_sq        <= '1;
      last_doorbell  <= 1'b0;
      command_active <= 1'b0;
    end else if (phase) begin
      if (cancel_now & ~data_urgent) begin
        last_sq <= refused_before;
      end else if (take_fetch & ~pick_urgent) begin
        last_sq <= fetch_pick_sq;
      end
      if (take_command) begin
        command_active <= 1'b1;
      end
      if (take_doorbell) begin
        last_doorbell <= 1'b1;
      end else if (take_fetch) begin
        last_doorbell <= 1'b0;
      end
    end else if (command_finish) begin
      command_active <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // SQ maps
  // ---------------------------------------------------------------------------

  // The maps take the result register on the edge that writes word B, which
  // keeps the wide update off the compute cycle.
  logic                map_update;
  logic [SQS-1:0]      result_select;
  logic [SQS-1:0]      fused_select;
  logic [SQS-1:0]      sq_enable_next;
  logic [SQS-1:0]      sq_nonempty_next;
  logic [SQS-1:0]      sq_urgent_next;

  assign map_update    = phase & result_valid;
  assign result_select = SQS'(map_update) << result_sq;
  assign fused_select  = SQS'(fused_fetch_valid) << fused_fetch_sq;

  assign sq_enable_next   = result_enable_write ? (sq_enable & ~result_select) | (result_select & {SQS{result_create}})
                                                : sq_enable;
  assign sq_nonempty_next = result_nonempty_write ? (sq_nonempty & ~result_select) | (result_select & {SQS{result_nonempty_value}})
                                                  : sq_nonempty;
  assign sq_urgent_next   = (result_urgent_clear ? sq_urgent & ~result_select : sq_urgent) | fused_select;

  for (genvar group = 0; group < GROUPS; group++) begin : g_map
    logic               map_enable;
    logic               map_clk;
    logic [MEMBERS-1:0] enable_bits;
    logic [MEMBERS-1:0] nonempty_bits;
    logic [MEMBERS-1:0] urgent_bits;
    logic [MEMBERS-1:0] normal_next;
    logic [MEMBERS-1:0] urgent_next;
    logic               normal_any;
    logic               urgent_any;

    assign normal_next = sq_nonempty_next[group*MEMBERS +: MEMBERS] & sq_enable_next[group*MEMBERS +: MEMBERS];
    assign urgent_next = normal_next & sq_urgent_next[group*MEMBERS +: MEMBERS];

    assign map_enable = rst
                      | (map_update & (result_sq[7:4] == 4'(group)))
                      | (fused_fetch_valid & (fused_fetch_sq[7:4] == 4'(group)));

    sqf_clock_gate u_gate (
      .clk         (clk),
      .enable      (map_enable),
      .test_enable (test_mode),
      .clk_gated   (map_clk)
    );

    always_ff @(posedge map_clk) begin
      if (rst) begin
        enable_bits           <= '0;
        nonempty_bits         <= '0;
        urgent_bits           <= '0;
        normal_any            <= 1'b0;
        urgent_any            <= 1'b0;
      end else begin
        enable_bits           <= sq_enable_next[group*MEMBERS +: MEMBERS];
        nonempty_bits         <= sq_nonempty_next[group*MEMBERS +: MEMBERS];
        urgent_bits           <= sq_urgent_next[group*MEMBERS +: MEMBERS];
        normal_any            <= |normal_next;
        urgent_any            <= |urgent_next;
      end
    end

    assign sq_enable[group*MEMBERS +: MEMBERS]   = enable_bits;
    assign sq_nonempty[group*MEMBERS +: MEMBERS] = nonempty_bits;
    assign sq_urgent[group*MEMBERS +: MEMBERS]   = urgent_bits;
    assign normal_groups[group]                  = normal_any;
    assign urgent_groups[group]                  = urgent_any;
  end

  assign sq_selected_enable = sq_enable[sq_select];

  // ---------------------------------------------------------------------------
  // Fetch request register
  // ---------------------------------------------------------------------------

  logic                dma_load;
  logic                dma_payload;
  logic                dma_clk;
  logic [10:0]         address_low;
  logic [41:0]         base_high_next;
  logic [63:0]         fetch_address;

  // The payload is loaded for every fetch that finds the register free,
  // issued or not, to keep the gate enable off the fetch decision.
  assign dma_load    = ~phase & fetch_go;
  assign dma_payload = ~phase & is_fetch & ~dma_pending;

  // The ring base is 4 KiB aligned, so the head adds to its low 10 bits
  // only. The upper bits are incremented beside that sum and selected by
  // its carry, which keeps the 52-bit carry chain out of the fetch cycle.
  assign address_low    = {1'b0, data_base[9:0]} + {1'b0, data_head[15:6]};
  assign base_high_next = data_base[51:10] + 42'd1;
  assign fetch_address  = {address_low[10] ? base_high_next : data_base[51:10], address_low[9:0], data_head[5:0], 6'd0};

  sqf_clock_gate u_dma_gate (
    .clk         (clk),
    .enable      (dma_payload),
    .test_enable (test_mode),
    .clk_gated   (dma_clk)
  );

  always_ff @(posedge dma_clk) begin
    dma_fetch_addr  <= fetch_address;
    dma_fetch_count <= fetch_count;
    dma_fetch_sq    <= data_sq;
    dma_fetch_host  <= data_host;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dma_pending  <= 1'b0;
      fetch_issued <= 1'b0;
    end else begin
      dma_pending  <= dma_load | (dma_pending & ~dma_fetch_ready);
      fetch_issued <= dma_load;
    end
  end

  // Masked in the first cycle of a reset, before the register is cleared
  assign dma_fetch_valid = dma_pending & ~rst;

  // ---------------------------------------------------------------------------
  // Reserved tags
  // ---------------------------------------------------------------------------

  logic [COUNT_W-1:0]  issued_count;
  logic [COUNT_W-1:0]  reserved_next;

  // A fetch reserves its tags in the cycle after its request is loaded, and
  // the next fetch is computed two cycles after that load. A bound tag
  // leaves the free count and the reserved count on the same edge, so the
  // gate takes their difference from the current cycle.
  assign issued_count  = fetch_issued ? COUNT_W'(dma_fetch_count) : COUNT_W'(0);
  assign reserved_next = reserved_tags + issued_count - COUNT_W'(tag_bound);

  always_ff @(posedge clk) begin
    if (rst) begin
      reserved_tags <= '0;
    end else begin
      reserved_tags <= reserved_next;
    end
  end

  always_ff @(posedge clk) begin
    avail_tags <= AVAIL_W'(free_tags) - AVAIL_W'(reserved_tags) - AVAIL_W'(issued_count) - AVAIL_W'(waiting_first_halves);
    spare_tag  <= AVAIL_W'(free_tags) > AVAIL_W'(reserved_tags) + AVAIL_W'(issued_count);
  end

  // ---------------------------------------------------------------------------
  // Command acknowledge and status
  // ---------------------------------------------------------------------------

  logic                status_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      command_ack_internal <= 1'b0;
    end else if (command_finish) begin
      command_ack_internal <= sq_command_request;
    end
  end

  // The register file samples the acknowledge on clk_cfg. It changes only on
  // core edges where clk_cfg does not rise, because on an edge of both
  // clocks a zero-delay simulation would let the config registers see the
  // new value.
  always_ff @(posedge clk) begin
    if (rst) begin
      sq_command_ack <= 1'b0;
    end else if (!cfg_phase) begin
      sq_command_ack <= command_ack_internal;
    end
  end

  sqf_clock_gate u_status_gate (
    .clk         (clk),
    .enable      (rst | (~phase & is_read)),
    .test_enable (test_mode),
    .clk_gated   (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (rst) begin
      sq_status <= '0;
    end else begin
      sq_status <= {data_tail, data_head};
    end
  end

endmodule
