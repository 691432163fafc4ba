// ============================================================================
// sqf_model.sv           reference model of the sqf block
// ============================================================================

package sqf_model_pkg;

  // ===========================================================================
  // Sizes, codes and fixed latencies
  // ===========================================================================

  localparam int SQS        = 256;
  localparam int TAGS       = 512;
  localparam int NAMESPACES = 32;

  localparam int ACCEPT_TO_DECIDE = 4;
  localparam int DECIDE_TO_VALID  = 3;
  // Cycle X is the cycle that ends with edge X, as cycle 0 of a command is
  // the cycle that ends with its accepting edge. Outputs are sampled at edges.
  localparam int SCAN_START       = 5;      // S after the PURGE_CONTROL write edge
  localparam int CONTEXT_READ     = 1;      // context read with its bank multiplexer
  localparam int SCAN_TO_MATCH    = 1;
  localparam int SCAN_TO_ACTION   = 3;
  localparam int SCAN_ADDRESSES   = 256;
  localparam int SCAN_CYCLES      = 512;
  localparam int DELETE_TO_PURGE  = 4;      // purge write edge of a delete after its SQ_COMMAND edge

  localparam logic [7:0] ST_FAILED_FUSED  = 8'h09;
  localparam logic [7:0] ST_MISSING_FUSED = 8'h0A;
  localparam logic [7:0] ST_ABORTED       = 8'h07;
  localparam logic [7:0] ST_SQ_DELETED    = 8'h08;
  localparam logic [7:0] ST_INVALID_NS    = 8'h0B;
  localparam logic [7:0] ST_RESV_CONFLICT = 8'h83;

  localparam int PURGE_ABORT    = 1;
  localparam int PURGE_NS_RESET = 2;
  localparam int PURGE_SQ_DELETE = 3;

  // Status set bits
  localparam int M_09 = 1;
  localparam int M_0A = 2;
  localparam int M_07 = 4;
  localparam int M_0B = 8;
  localparam int M_83 = 16;
  localparam int M_08 = 32;

  function automatic int status_mask(logic [7:0] status);
    case (status)
      8'h09:   return M_09;
      8'h0A:   return M_0A;
      8'h07:   return M_07;
      8'h0B:   return M_0B;
      8'h83:   return M_83;
      8'h08:   return M_08;
      default: return 0;
    endcase
  endfunction

  function automatic bit opcode_ranged(int opcode);
    return opcode inside {8'h01, 8'h02, 8'h04, 8'h05, 8'h08, 8'h0C};
  endfunction

  function automatic bit opcode_write(int opcode);
    return opcode inside {8'h00, 8'h01, 8'h04, 8'h08, 8'h09, 8'h19};
  endfunction

  function automatic bit opcode_read(int opcode);
    return opcode inside {8'h02, 8'h05, 8'h0C};
  endfunction

  function automatic bit nsid_valid(int nsid);
    return nsid >= 1 && nsid <= NAMESPACES;
  endfunction

  // Reservation conflict, interface description section 3.3
  function automatic bit resv_conflict(int kind, int holder, int registrants, int host, int opcode);
    bit write;
    bit read;
    bit registrant;
    write      = opcode_write(opcode);
    read       = opcode_read(opcode);
    registrant = registrants[host];
    case (kind)
      1:       return write && host != holder;
      2:       return (write || read) && host != holder;
      3:       return write && host != holder && !registrant;
      4:       return (write || read) && host != holder && !registrant;
      5:       return write && !registrant;
      6:       return (write || read) && !registrant;
      default: return 0;
    endcase
  endfunction

  // ===========================================================================
  // Pseudo-random numbers
  // ===========================================================================

  class sqf_random;
    longint unsigned state = 0;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 1;
      repeat (4) void'(next());
    endfunction

    function longint unsigned next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int range(int low, int high);
      longint unsigned span;
      span = longint'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function bit [511:0] wide();
      bit [511:0] value;
      for (int i = 0; i < 8; i++)
        value[i*64 +: 64] = next();
      return value;
    endfunction
  endclass

  // ===========================================================================
  // Command record
  // ===========================================================================

  class sqf_command;
    int unsigned id                = 0;
    int          sq                = 0;
    int          host              = 0;
    int          cid               = 0;
    int          opcode            = 0;
    int          fuse              = 0;
    int          nsid              = 0;
    longint      slba              = 0;
    int          nlb               = 0;
    bit [511:0]  data;
    int          ring_index        = 0;

    // Observed times (core edges)
    longint      fetch_edge        = -1;
    longint      accept_edge       = -1;
    longint      decide_edge       = -1;
    longint      first_valid_edge  = -1;
    longint      dispatch_edge     = -1;
    longint      retire_edge       = -1;
    longint      evict_decide_edge = -1;
    longint      purge_valid_edge  = -1;
    longint      purge_edge        = -1;
    longint      cpl_valid_edge    = -1;
    longint      cpl_edge          = -1;
    int          tag               = -1;
    logic [7:0]  cpl_status        = 0;

    // Prediction
    bit          accepted          = 0;
    bit          allow_dispatch    = 0;
    int          allow_status      = 0;
    bit          exact_dispatch    = 0;
    longint      expect_valid_edge = -1;
    longint      window_start      = -1;
    bit          scan_hit          = 0;
    int          intake_status     = 0;
    bit          partner_hit       = 0;
    bit          fenced            = 0;
    int          fence_mask        = 4;
    int          scan_mask         = 4;
    sqf_command  partner;
    bit          resolved          = 0;
    bit          hold_in_backend   = 0;
    bit          ranged            = 0;
    longint      range_end         = 0;
    bit          held_sure         = 0;

    function new(int unsigned id_value);
      id = id_value;
    endfunction

    function string name();
      return $sformatf("SQE %0d (sq %0d cid %0h op %02h fuse %0d ns %0d)", id, sq, cid, opcode, fuse, nsid);
    endfunction

    // Pack the fields into the SQE image
    function void build(bit [511:0] filler);
      data          = filler;
      data[7:0]     = opcode[7:0];
      data[9:8]     = fuse[1:0];
      data[15:10]   = 6'd0;
      data[31:16]   = cid[15:0];
      data[63:32]   = nsid;
      data[95:64]   = id;
      data[367:320] = slba[47:0];
      data[383:368] = 16'd0;
      data[399:384] = nlb[15:0];
      ranged        = opcode_ranged(opcode);
      range_end     = slba + nlb;
    endfunction

    function bit overlaps(int other_nsid, longint low, longint high);
      return ranged && nsid == other_nsid && slba <= high && low <= range_end;
    endfunction
  endclass

  // ===========================================================================
  // Range lock held by a fused pair
  // ===========================================================================

  class sqf_lock;
    sqf_command first;
    sqf_command second;
    int         nsid = 0;
    longint     low = 0;
    longint     high = 0;
    bit         granted = 0;
    bit         grant_exact = 0;
    longint     grant_edge   = -1;
    longint     release_edge = -1;
    bit         released = 0;
    bit         release_fuzzy = 0;

    function bit overlaps(sqf_command command);
      return command.overlaps(nsid, low, high);
    endfunction
  endclass

  // ===========================================================================
  // Purge record
  // ===========================================================================

  class sqf_purge;
    int     kind = 0;
    int     sq = 0;
    int     cid = 0;
    int     nsid = 0;
    longint write_edge = 0;
    longint scan_start = 0;
    int     early_outstanding = 0;
    longint last_early_arrival = -1;
    longint done_poll_edge = -1;
    bit     done_seen = 0;
    bit     stretched = 0;
    bit     claimed [TAGS];

    // First half of an abort's SQ that holds the fence, and whether the
    // abort may have found its command, which lets the fence go
    sqf_command hold_first;
    bit     hold_uncertain = 0;
    bit     found_maybe = 0;

    function bit covers(sqf_command command);
      if (kind == PURGE_ABORT)
        return command.sq == sq && command.cid == cid;
      if (kind == PURGE_SQ_DELETE)
        return command.sq == sq;
      return command.nsid == nsid;
    endfunction

    function longint fence_release_min();
      longint value;
      if (early_outstanding > 0)
        return 64'h3FFF_FFFF_FFFF_FFFF;
      value = scan_start + SCAN_CYCLES;
      if (last_early_arrival > value)
        value = last_early_arrival;
      return value;
    endfunction

    // Status of a command that the fence or the scan ends
    function int mask();
      return (kind == PURGE_SQ_DELETE) ? M_08 : M_07;
    endfunction

    // Bank 1 reaches the main lane one cycle after bank 0
    function longint action_edge(int tag);
      return scan_start + 2 * (tag % SCAN_ADDRESSES) + SCAN_TO_ACTION + tag / SCAN_ADDRESSES;
    endfunction

    function longint match_edge(int tag);
      return scan_start + 2 * (tag % SCAN_ADDRESSES) + SCAN_TO_MATCH;
    endfunction
  endclass

  // ===========================================================================
  // Reference model
  // ===========================================================================

  class sqf_model;

    // -------------------------------------------------------------------------
    // State
    // -------------------------------------------------------------------------

    longint        now = 0;
    string         error = "";
    int            range_locks = 16;

    sqf_command    commands [int unsigned];
    sqf_command    by_key [int];
    sqf_command    completed_key [int];
    sqf_command    pending_decide [$];
    sqf_command    due [longint][$];
    sqf_command    waiting_first [SQS];
    sqf_lock       locks [$];
    sqf_command    held_maybe [$];
    sqf_command    tag_owner [TAGS];
    longint        tag_retire_edge [TAGS];

    // Config state and the edge of its last change
    int            resv_type [NAMESPACES];
    int            resv_holder [NAMESPACES];
    int            resv_registrants [NAMESPACES];
    longint        resv_changed [NAMESPACES];

    // SQ state as firmware and the host see it
    bit            sq_enabled [SQS];
    longint        sq_enable_changed [SQS];
    bit            fetch_before_delete = 0;
    longint unsigned sq_base [SQS];
    int            sq_size [SQS];
    int            sq_weight [SQS];
    int            sq_host [SQS];
    int            sq_head [SQS];
    int            sq_rung [SQS];
    longint        sq_head_total [SQS];
    longint        sq_rung_total [SQS];
    longint        sq_rung_old_total [SQS];
    longint        rung_history_edge [SQS][$];
    longint        rung_history_total [SQS][$];
    int            sq_last_fuse [SQS];
    int            sq_in_flight [SQS];
    longint        lower_bound_from = 0;

    // Purges
    sqf_purge      purge;
    sqf_purge      purges [$];

    // Back-end port history for the dispatch rules
    bit            cmd_ready_history [longint];
    sqf_command    cmd_shown [longint];
    sqf_command    expect_second;
    longint        expect_second_edge = -1;
    bit            purge_ready_history [longint];
    int            purge_shown_tag [longint];
    bit            cpl_ready_history [longint];
    sqf_command    cpl_shown [longint];

    // be_cmd_ over the length of a scan: the last edge with no command
    // offered, and the count of first offers up to each edge
    longint        cmd_idle_edge = -1;
    longint        cmd_offer_total = 0;
    longint        cmd_offer_mark [longint];

    // Figures
    int            max_uncontended_latency = 0;
    int            uncontended_count = 0;
    int            contended_count = 0;
    int            exact_scan_checks = 0;
    int            context_read_cycles = 0;
    int            live_count = 0;

    // -------------------------------------------------------------------------
    // Setup
    // -------------------------------------------------------------------------

    function new();
      reset_all();
    endfunction

    function void reset_all();
      for (int i = 0; i < NAMESPACES; i++) begin
        resv_type[i]        = 0;
        resv_holder[i]      = 0;
        resv_registrants[i] = 0;
        resv_changed[i]     = -100;
      end
      for (int i = 0; i < SQS; i++) begin
        sq_enabled[i]        = 0;
        sq_enable_changed[i] = -100;
        waiting_first[i]     = null;
        sq_last_fuse[i]      = 0;
        sq_in_flight[i]      = 0;
      end
      for (int i = 0; i < TAGS; i++) begin
        tag_owner[i]       = null;
        tag_retire_edge[i] = -100;
      end
      locks.delete();
      held_maybe.delete();
      pending_decide.delete();
      purge         = null;
      expect_second = null;
    endfunction

    // Doorbells in the FIFO at a reset are lost, so the walker's tail may lag
    function void doorbells_lost();
      lower_bound_from = now + 600;
    endfunction

    // Core reset: commands in flight are lost on both sides
    function void core_reset(longint edge_value);
      lower_bound_from = edge_value + 600;
      foreach (commands[id]) begin
        if (!commands[id].resolved)
          resolve(commands[id]);
      end
      by_key.delete();
      completed_key.delete();
      for (int i = 0; i < NAMESPACES; i++) begin
        resv_type[i]        = 0;
        resv_holder[i]      = 0;
        resv_registrants[i] = 0;
        resv_changed[i]     = edge_value;
      end
      for (int i = 0; i < SQS; i++) begin
        sq_enabled[i]        = 0;
        sq_enable_changed[i] = edge_value;
        waiting_first[i]     = null;
        sq_last_fuse[i]      = 0;
        sq_in_flight[i]      = 0;
      end
      for (int i = 0; i < TAGS; i++)
        tag_owner[i] = null;
      locks.delete();
      held_maybe.delete();
      pending_decide.delete();
      due.delete();
      purges.delete();
      purge         = null;
      expect_second = null;
    endfunction

    function void fail(string message);
      if (error == "")
        error = message;
    endfunction

    // -------------------------------------------------------------------------
    // Configuration events
    // -------------------------------------------------------------------------

    function void set_reservation(int ns, int kind, int holder, int registrants);
      resv_type[ns]        = kind;
      resv_holder[ns]      = holder;
      resv_registrants[ns] = registrants;
      resv_changed[ns]     = now;
    endfunction

    function void sq_create(int sq, longint unsigned base, int size, int weight, int host);
      sq_enabled[sq]        = 1;
      sq_enable_changed[sq] = now;
      sq_base[sq]           = base;
      sq_size[sq]           = size;
      sq_weight[sq]         = (weight == 0) ? 1 : weight;
      sq_host[sq]           = host;
      sq_head[sq]           = 0;
      sq_rung[sq]           = 0;
      sq_head_total[sq]     = 0;
      sq_rung_total[sq]     = 0;
      sq_rung_old_total[sq] = 0;
      sq_last_fuse[sq]      = 0;
      waiting_first[sq]     = null;
      rung_history_edge[sq].delete();
      rung_history_total[sq].delete();
    endfunction

    function void sq_delete(int sq);
      sq_enabled[sq]        = 0;
      sq_enable_changed[sq] = now;
    endfunction

    // A doorbell taken on db_ for an enabled SQ; a tail beyond the ring is
    // discarded. Totals count entries since the create, without wrapping.
    function void doorbell(int sq, int tail);
      int added;
      if (tail >= sq_size[sq])
        return;
      added = (tail - sq_rung[sq] + sq_size[sq]) % sq_size[sq];
      sq_rung[sq]        = tail;
      sq_rung_total[sq] += added;
      rung_history_edge[sq].push_back(now);
      rung_history_total[sq].push_back(sq_rung_total[sq]);
    endfunction

    function longint rung_not_fetched();
      longint total;
      total = 0;
      for (int sq = 0; sq < SQS; sq++)
        if (sq_enabled[sq])
          total += sq_rung_total[sq] - sq_head_total[sq];
      return total;
    endfunction

    // Entries rung by doorbells that the walker has surely applied
    function longint rung_settled(int sq);
      while (rung_history_edge[sq].size() > 0 && rung_history_edge[sq][0] <= now - 200) begin
        sq_rung_old_total[sq] = rung_history_total[sq][0];
        void'(rung_history_edge[sq].pop_front());
        void'(rung_history_total[sq].pop_front());
      end
      return sq_rung_old_total[sq];
    endfunction

    function int ring_pending(int sq, int tail);
      return (tail - sq_head[sq] + sq_size[sq]) % sq_size[sq];
    endfunction

    // -------------------------------------------------------------------------
    // Fetch requests
    // -------------------------------------------------------------------------

    function void on_fetch(int sq, longint unsigned address, int count, int host, bit second_half_allowed);
      int pending_new;
      int pending_old;
      int to_end;
      int expect_max;
      int expect_min;
      if (!sq_enabled[sq] && now - sq_enable_changed[sq] > 40 && !fetch_before_delete)
        fail($sformatf("fetch from disabled SQ %0d", sq));
      if (address != sq_base[sq] + 64 * longint'(sq_head[sq]))
        fail($sformatf("fetch address %h for SQ %0d, expected %h (head %0d)", address, sq, sq_base[sq] + 64 * longint'(sq_head[sq]), sq_head[sq]));
      if (host != sq_host[sq])
        fail($sformatf("fetch host %0d for SQ %0d, expected %0d", host, sq, sq_host[sq]));
      pending_new = int'(sq_rung_total[sq] - sq_head_total[sq]);
      pending_old = int'(rung_settled(sq) - sq_head_total[sq]);
      if (pending_old < 0)
        pending_old = 0;
      to_end      = sq_size[sq] - sq_head[sq];
      expect_max  = sq_weight[sq];
      if (pending_new < expect_max)
        expect_max = pending_new;
      if (to_end < expect_max)
        expect_max = to_end;
      expect_min  = sq_weight[sq];
      if (pending_old < expect_min)
        expect_min = pending_old;
      if (to_end < expect_min)
        expect_min = to_end;
      if (count < 1 || count > expect_max)
        fail($sformatf("fetch of %0d SQEs from SQ %0d, at most %0d allowed (head %0d, tail %0d, weight %0d)",
                       count, sq, expect_max, sq_head[sq], sq_rung[sq], sq_weight[sq]));
      else if (count < expect_min && !(second_half_allowed && count == 1) && now >= lower_bound_from)
        fail($sformatf("fetch of %0d SQEs from SQ %0d, %0d expected (head %0d, tail %0d, weight %0d)",
                       count, sq, expect_min, sq_head[sq], sq_rung[sq], sq_weight[sq]));
      sq_head[sq] = (sq_head[sq] + count) % sq_size[sq];
      sq_head_total[sq] += count;
      sq_in_flight[sq] += count;
      if (purge != null) begin
        if (!purge.done_seen && now <= purge.write_edge + 1) begin
          purge.early_outstanding += count;
        end
      end
    endfunction

    // -------------------------------------------------------------------------
    // Intake
    // -------------------------------------------------------------------------

    function bit fence_state(sqf_command command, output bit uncertain);
      uncertain = 0;
      foreach (purges[i]) begin
        sqf_purge p;
        bit       armed_uncertain;
        p = purges[i];
        if (command.accept_edge < p.write_edge || !p.covers(command))
          continue;
        command.fence_mask = p.mask();
        if (fence_armed_at(p, command, armed_uncertain))
          return 1;
        if (armed_uncertain)
          uncertain = 1;
      end
      return 0;
    endfunction

    // Fence compare in cycle 2: armed until the scan is done and every SQE
    // fetched up to T0 has passed cycle 2, and for an abort also while a
    // first half of its SQ that met the armed fence waits
    function bit fence_armed_at(sqf_purge p, sqf_command command, output bit uncertain);
      bit hold_uncertain;
      uncertain = 0;
      if (command.fetch_edge <= p.write_edge + 1 || p.early_outstanding > 0)
        return 1;
      if (command.accept_edge + 2 < p.scan_start + SCAN_CYCLES || command.accept_edge <= p.last_early_arrival)
        return 1;
      if (first_holds(p, hold_uncertain) != null && !hold_uncertain)
        return 1;
      if (hold_uncertain || p.done_poll_edge < 0 || command.accept_edge <= p.done_poll_edge + 4)
        uncertain = 1;
      return 0;
    endfunction

    // The waiting first half that holds an abort's fence, if any
    function sqf_command first_holds(sqf_purge p, output bit uncertain);
      sqf_command first;
      uncertain = 0;
      if (p.kind != PURGE_ABORT || p.hold_first == null)
        return null;
      first = waiting_first[p.sq];
      if (first != p.hold_first)
        return null;
      if (first.fenced || first.scan_hit || first.partner_hit || first.cpl_valid_edge >= 0)
        return null;
      uncertain = p.hold_uncertain || p.found_maybe;
      return first;
    endfunction

    // A first half of an abort's SQ that meets the armed fence holds it. The
    // fence is judged before the first half takes its place, because the one
    // it evicts holds the fence over its cycle 2.
    function bit first_meets_hold(sqf_command command, output bit uncertain);
      uncertain = 0;
      if (purge == null || purge.kind != PURGE_ABORT || command.fuse != 1 || command.sq != purge.sq)
        return 0;
      if (command.accept_edge < purge.write_edge)
        return 0;
      return fence_armed_at(purge, command, uncertain);
    endfunction

    function bit resv_state(sqf_command command, output bit uncertain);
      int ns;
      uncertain = 0;
      if (command.nsid < 1 || command.nsid > NAMESPACES)
        return 0;
      ns = command.nsid - 1;
      if (command.accept_edge - resv_changed[ns] < 12)
        uncertain = 1;
      return resv_conflict(resv_type[ns], resv_holder[ns], resv_registrants[ns], command.host, command.opcode);
    endfunction

    function void expect_status(sqf_command command, logic [7:0] status);
      command.allow_dispatch = 0;
      command.allow_status   = status_mask(status);
    endfunction

    function void expect_dispatch(sqf_command command);
      command.allow_dispatch = 1;
      command.allow_status   = 0;
    endfunction

    function void on_accept(sqf_command command);
      sqf_command first;
      bit fence_uncertain;
      bit fenced;
      bit hold_met;
      bit hold_uncertain;
      command.accepted    = 1;
      command.accept_edge = now;
      live_count++;
      command.decide_edge = now + ACCEPT_TO_DECIDE;
      by_key[(command.sq << 16) | command.cid] = command;
      completed_key.delete((command.sq << 16) | command.cid);
      if (sq_in_flight[command.sq] > 0)
        sq_in_flight[command.sq]--;
      foreach (purges[i]) begin
        if (purges[i].early_outstanding > 0 && command.fetch_edge <= purges[i].write_edge + 1) begin
          purges[i].early_outstanding--;
          purges[i].last_early_arrival = now;
        end
      end

      fenced         = fence_state(command, fence_uncertain);
      command.fenced = fenced;
      first          = waiting_first[command.sq];
      if ((fenced || fence_uncertain) && purge != null && purge.covers(command))
        purge.found_maybe = 1;
      hold_met       = first_meets_hold(command, hold_uncertain);

      // Fused state of the SQ
      if (command.fuse == 1 || command.fuse == 0 || command.fuse == 3) begin
        if (first != null) begin
          if (first.fenced)
            first.allow_status = M_0A | first.fence_mask;
          else if (!first.scan_hit) begin
            expect_status(first, ST_MISSING_FUSED);
            first.evict_decide_edge = command.decide_edge;
          end
          else begin
            // The armed fence gives an evicted first half its own status
            first.allow_status  |= M_0A;
            first.intake_status |= first.scan_mask;
          end
          waiting_first[command.sq] = null;
        end
      end

      if (command.fuse == 1) begin
        waiting_first[command.sq] = command;
        if ((hold_met || hold_uncertain) && !fenced) begin
          purge.hold_first     = command;
          purge.hold_uncertain = !hold_met;
        end
        expect_dispatch(command);
        command.exact_dispatch = 0;
        if (fenced)
          command.allow_status = command.fence_mask | M_09;
        if (fence_uncertain)
          command.allow_status |= command.fence_mask | M_09;
        pending_decide.push_back(command);
        return;
      end

      if (command.fuse == 2) begin
        if (first == null) begin
          expect_status(command, ST_MISSING_FUSED);
          if (fenced || fence_uncertain)
            command.allow_status |= command.fence_mask;
          pending_decide.push_back(command);
          return;
        end
        waiting_first[command.sq] = null;
        judge_pair(first, command, fenced, fence_uncertain);
        pending_decide.push_back(command);
        return;
      end

      judge_plain(command, fenced, fence_uncertain);
      pending_decide.push_back(command);
    endfunction

    function void judge_plain(sqf_command command, bit fenced, bit fence_uncertain);
      bit resv_uncertain;
      bit conflict;
      conflict = resv_state(command, resv_uncertain);
      if (fenced) begin
        expect_status(command, ST_ABORTED);
        command.allow_status = command.fence_mask;
      end
      else if (command.nsid < 1 || command.nsid > NAMESPACES) begin
        expect_status(command, ST_INVALID_NS);
      end
      else if (conflict) begin
        expect_status(command, ST_RESV_CONFLICT);
        if (resv_uncertain)
          command.allow_dispatch = 1;
      end
      else begin
        expect_dispatch(command);
        command.exact_dispatch = !resv_uncertain;
        if (resv_uncertain)
          command.allow_status |= M_83;
      end
      if (fence_uncertain && !fenced)
        command.allow_status |= command.fence_mask;
    endfunction

    function void judge_pair(sqf_command first, sqf_command second, bit second_fenced, bit fence_uncertain);
      bit first_fenced;
      bit first_uncertain;
      bit second_uncertain;
      bit first_conflict;
      bit second_conflict;
      bit first_invalid;
      bit second_invalid;
      first.partner  = second;
      second.partner = first;
      first_fenced   = first.fenced;
      first_conflict  = resv_state(first, first_uncertain);
      second_conflict = resv_state(second, second_uncertain);
      first_invalid   = !nsid_valid(first.nsid);
      second_invalid  = !nsid_valid(second.nsid);

      if (first.scan_hit) begin
        // The scan may reach the first half before or after the pair forms
        expect_status(first, ST_ABORTED);
        first.allow_status     = first.scan_mask;
        first.allow_dispatch   = 1;
        expect_status(second, ST_FAILED_FUSED);
        if (second_fenced)
          second.allow_status = second.fence_mask;
        second.allow_dispatch  = !second_fenced;
        second.partner_hit     = 1;
        // A namespace reset of an invalid NSID is not compared again at the
        // judgement, which may come before the scan
        if (first_invalid) begin
          first.allow_status  |= M_0B;
          second.allow_status |= M_0B;
        end
      end
      else if (first_fenced || second_fenced) begin
        if (first_fenced && second_fenced) begin
          first.allow_status  = first.fence_mask | M_09;
          second.allow_status = second.fence_mask | M_09;
          first.allow_dispatch  = 0;
          second.allow_dispatch = 0;
        end
        else begin
          expect_status(first, ST_FAILED_FUSED);
          expect_status(second, ST_FAILED_FUSED);
          if (first_fenced)
            first.allow_status = first.fence_mask;
          if (second_fenced)
            second.allow_status = second.fence_mask;
        end
      end
      else if (!first_invalid && !second_invalid && first.nsid != second.nsid) begin
        expect_status(first, ST_FAILED_FUSED);
        expect_status(second, ST_FAILED_FUSED);
      end
      else if (first_invalid || second_invalid || first_conflict || second_conflict) begin
        expect_status(first, first_invalid ? ST_INVALID_NS : first_conflict ? ST_RESV_CONFLICT : ST_FAILED_FUSED);
        expect_status(second, second_invalid ? ST_INVALID_NS : second_conflict ? ST_RESV_CONFLICT : ST_FAILED_FUSED);
        if (first_uncertain || second_uncertain) begin
          first.allow_dispatch  = !(first_invalid || second_invalid);
          second.allow_dispatch = first.allow_dispatch;
          first.allow_status  |= M_09 | M_83;
          second.allow_status |= M_09 | M_83;
        end
      end
      else begin
        expect_dispatch(first);
        expect_dispatch(second);
        first.exact_dispatch  = !(first_uncertain || second_uncertain);
        second.exact_dispatch = first.exact_dispatch;
        if (first_uncertain || second_uncertain) begin
          first.allow_status  |= M_09 | M_83;
          second.allow_status |= M_09 | M_83;
        end
      end
      if (fence_uncertain) begin
        first.allow_status  |= first.fence_mask | M_09;
        second.allow_status |= second.fence_mask | M_09;
      end
    endfunction

    // -------------------------------------------------------------------------
    // Cycle-4 decisions: locks and the cycle of an uncontended dispatch
    // -------------------------------------------------------------------------

    // 0 free, 1 held, 2 either
    function int lock_state(sqf_command command, sqf_lock own);
      int result;
      result = 0;
      if (!command.ranged)
        return 0;
      foreach (locks[i]) begin
        sqf_lock lock;
        lock = locks[i];
        if (lock == own || !lock.overlaps(command))
          continue;
        if (lock.released) begin
          if (lock.release_fuzzy || now - lock.release_edge < 4)
            result = 2;
        end
        else if (!lock.granted || !lock.grant_exact) begin
          result = 2;
        end
        else if (lock.grant_edge < now) begin
          return 1;
        end
      end
      return result;
    endfunction

    // A lock released in the last few cycles may still be valid in the table
    function int active_locks();
      int count;
      count = 0;
      foreach (locks[i])
        if (!locks[i].released || now - locks[i].release_edge < 4)
          count++;
      return count;
    endfunction

    // Handles are tested one condition at a time, because a simulator may
    // evaluate both sides of a logical AND of side-effect-free terms.
    function bit pair_dispatches(sqf_command command);
      if (command.partner == null)
        return 0;
      return command.allow_dispatch && command.partner.allow_dispatch;
    endfunction

    function void decide(sqf_command command);
      int state;
      if (command.fuse == 1)
        return;
      if (command.fuse == 2 && pair_dispatches(command)) begin
        sqf_lock lock;
        lock         = new();
        lock.first   = command.partner;
        lock.second  = command;
        lock.nsid    = command.nsid;
        lock.low     = command.slba;
        lock.high    = command.range_end;
        state        = command.ranged ? lock_state(command, lock) : 0;
        if (active_locks() >= range_locks)
          state = (state == 1) ? 1 : 2;
        if (command.ranged && namespace_held(command.nsid))
          state = (state == 1) ? 1 : 2;
        if (state == 0) begin
          lock.granted     = 1;
          lock.grant_exact = 1;
          lock.grant_edge  = now;
        end
        else begin
          command.exact_dispatch         = 0;
          command.partner.exact_dispatch = 0;
        end
        if (command.ranged)
          locks.push_back(lock);
        if (state == 0 && command.exact_dispatch) begin
          command.partner.expect_valid_edge = now + DECIDE_TO_VALID;
          command.partner.window_start      = command.accept_edge + 1;
          command.expect_valid_edge         = now + DECIDE_TO_VALID + 1;
          due[now + DECIDE_TO_VALID].push_back(command.partner);
        end
        return;
      end
      if (command.fuse != 2 && command.allow_dispatch && command.ranged) begin
        state = lock_state(command, null);
        if (state != 0) begin
          command.held_sure = state == 1 && command.allow_status == 0;
          held_maybe.push_back(command);
        end
      end
      if (!command.allow_dispatch || command.allow_status != 0)
        return;
      state = lock_state(command, null);
      if (state == 0 && command.exact_dispatch) begin
        command.expect_valid_edge = now + DECIDE_TO_VALID;
        command.window_start      = command.accept_edge + 1;
        due[now + DECIDE_TO_VALID].push_back(command);
      end
    endfunction

    // -------------------------------------------------------------------------
    // Held commands by namespace
    // -------------------------------------------------------------------------

    // A command leaves the held list at least three edges before it shows on
    // be_cmd_, and before its completion when a purge drops it
    function void prune_held();
      for (int i = held_maybe.size() - 1; i >= 0; i--) begin
        sqf_command command;
        command = held_maybe[i];
        if (command.resolved || command.first_valid_edge >= 0 || command.cpl_valid_edge >= 0)
          held_maybe.delete(i);
      end
    endfunction

    // No pair of a namespace takes a lock while a command of it may be held
    function bit namespace_held(int nsid);
      prune_held();
      foreach (held_maybe[i])
        if (held_maybe[i].nsid == nsid)
          return 1;
      return 0;
    endfunction

    // A held command is never passed by a pair accepted after it that
    // overlaps it
    function void check_passing(sqf_command first);
      sqf_command second;
      second = first.partner;
      foreach (held_maybe[i]) begin
        sqf_command held;
        held = held_maybe[i];
        if (!held.held_sure || held.first_valid_edge >= 0 || held.cpl_valid_edge >= 0 || held.resolved)
          continue;
        if (held.scan_hit || held.partner_hit || held.accept_edge >= second.accept_edge)
          continue;
        if (second.overlaps(held.nsid, held.slba, held.range_end))
          fail($sformatf("pair of %s passed %s, which was held before it and overlaps it",
                         second.name(), held.name()));
      end
    endfunction

    // -------------------------------------------------------------------------
    // Lock release bookkeeping
    // -------------------------------------------------------------------------

    function bit half_done(sqf_command command);
      return command.retire_edge >= 0 || command.purge_edge >= 0 || command.cpl_valid_edge >= 0;
    endfunction

    function void update_locks();
      foreach (locks[i]) begin
        sqf_lock lock;
        lock = locks[i];
        if (lock.released)
          continue;
        if (half_done(lock.first) && half_done(lock.second)) begin
          lock.released     = 1;
          lock.release_edge = now;
          if (lock.first.cpl_valid_edge >= 0 || lock.second.cpl_valid_edge >= 0)
            lock.release_fuzzy = 1;
        end
      end
      while (locks.size() > 0 && locks[0].released && now - locks[0].release_edge > 64)
        void'(locks.pop_front());
    endfunction

    // -------------------------------------------------------------------------
    // Purge start and scan
    // -------------------------------------------------------------------------

    function void purge_start(int kind, int sq, int cid, int nsid, longint write_edge);
      sqf_purge p;
      p            = new();
      p.kind       = kind;
      p.sq         = sq;
      p.cid        = cid;
      p.nsid       = nsid;
      p.write_edge = write_edge;
      p.scan_start = write_edge + SCAN_START;
      for (int i = 0; i < TAGS; i++)
        p.claimed[i] = 0;
      foreach (sq_in_flight[i])
        p.early_outstanding += sq_in_flight[i];
      if (p.early_outstanding > 0)
        p.last_early_arrival = write_edge + 1;
      purge = p;
      purges.push_back(p);
      while (purges.size() > 4)
        void'(purges.pop_front());
      foreach (commands[id]) begin
        sqf_command command;
        command = commands[id];
        if (!command.accepted || command.resolved || command.accept_edge >= write_edge)
          continue;
        if (!p.covers(command))
          continue;
        p.found_maybe = 1;
        // A first half that the SQE behind it evicts is compared with the
        // fence in that SQE's cycle 4, which may come after the start, and
        // the scan then finds it gone
        if (command.fuse == 1 && command.evict_decide_edge > write_edge) begin
          command.allow_status |= p.mask();
          continue;
        end
        scan_hit(command, 0);
      end
      if (kind == PURGE_ABORT && waiting_first[sq] != null) begin
        p.hold_first     = waiting_first[sq];
        p.hold_uncertain = 0;
      end
    endfunction

    // A live command matched by the scan, or the partner of one
    function void scan_hit(sqf_command command, bit as_partner);
      if (!command.scan_hit && !command.partner_hit)
        command.intake_status = command.allow_status;
      if (as_partner)
        command.partner_hit = 1;
      else
        command.scan_hit = 1;
      command.scan_mask = purge.mask();
      // A first half is compared with the fence again when its pair is
      // judged, which may still come after the start. The fence then decides
      // the pair ahead of either half's own code, so the second half may end
      // with 0x09 even when it was judged to fail on its own.
      if (!as_partner && command.fuse == 1 && command.partner != null && command.dispatch_edge < 0
          && now <= command.partner.decide_edge) begin
        command.allow_status         |= command.scan_mask;
        command.partner.allow_status |= M_09;
      end
      if (command.allow_dispatch && command.dispatch_edge < 0)
        command.allow_status |= as_partner ? M_09 : command.scan_mask;
      if (command.allow_dispatch && command.dispatch_edge < 0 && command.allow_status == 0)
        command.allow_status = as_partner ? M_09 : command.scan_mask;
      if (command.partner != null && !as_partner) begin
        if (!half_done(command.partner) && !command.partner.partner_hit)
          scan_hit(command.partner, 1);
      end
    endfunction

    // -------------------------------------------------------------------------
    // Back-end command port
    // -------------------------------------------------------------------------

    function sqf_command find_data(bit [511:0] data);
      int unsigned id;
      id = data[95:64];
      if (!commands.exists(id))
        return null;
      return commands[id];
    endfunction

    // Called every edge, before on_cmd_valid
    function void cmd_port(bit ready);
      cmd_ready_history[now] = ready;
    endfunction

    function void purge_port(bit ready);
      purge_ready_history[now] = ready;
    endfunction

    // A low cpl_ready may hold back scan reads, which then leave the table
    function void cpl_port(bit ready);
      cpl_ready_history[now] = ready;
      if (purge != null && !ready) begin
        if (!purge.done_seen && now >= purge.write_edge)
          purge.stretched = 1;
      end
    endfunction

    function void on_cmd_valid(bit [511:0] data, int tag, int sq, bit ready);
      sqf_command command;
      command = find_data(data);
      if (command == null) begin
        fail($sformatf("be_cmd_data does not match any fetched SQE (tag %0d)", tag));
        return;
      end
      if (command.data != data) begin
        fail($sformatf("be_cmd_data differs from the fetched SQE (tag %0d)", tag));
        return;
      end
      cmd_shown[now] = command;
      if (command.sq != sq)
        fail($sformatf("be_cmd_sq %0d for %s", sq, command.name()));
      if (command.first_valid_edge < 0) begin
        command.first_valid_edge = now;
        command.tag              = tag;
        first_offer(command);
      end
      else if (command.tag != tag) begin
        fail($sformatf("be_cmd_tag changed while valid for %s", command.name()));
      end
    endfunction

    function void first_offer(sqf_command command);
      sqf_command owner;
      owner = tag_owner[command.tag];
      if (!command.allow_dispatch) begin
        fail($sformatf("%s dispatched, expected completion status set %0h", command.name(), command.allow_status));
        return;
      end
      if (owner != null && owner != command)
        fail($sformatf("%s dispatched with tag %0d still held by %s", command.name(), command.tag, owner.name()));
      tag_owner[command.tag] = command;

      // Back-to-back pairs
      if (command.fuse == 2) begin
        if (expect_second != command)
          fail($sformatf("second half %s offered without its first half just before", command.name()));
      end
      else if (expect_second != null) begin
        fail($sformatf("%s offered between %s and its second half", command.name(), expect_second.partner.name()));
      end
      if (command.fuse == 1) begin
        if (command.partner == null) begin
          fail($sformatf("first half %s dispatched before its second half arrived", command.name()));
          return;
        end
        if (!command.partner.allow_dispatch)
          fail($sformatf("first half %s dispatched although its pair ends in the block", command.name()));
        // The pair is committed, so both halves go to the back end
        command.partner.allow_status = 0;
        command.allow_status         = 0;
        check_passing(command);
      end

      // Cycle of an uncontended dispatch
      if (command.expect_valid_edge >= 0 && now < command.expect_valid_edge)
        fail($sformatf("%s offered in cycle %0d after acceptance, before cycle %0d",
                       command.name(), now - command.accept_edge, command.expect_valid_edge - command.accept_edge));
      if (command.fuse != 2 && command.expect_valid_edge == now) begin
        int latency;
        latency = int'(now - (command.fuse == 1 ? command.partner.accept_edge : command.accept_edge));
        uncontended_count++;
        if (latency > max_uncontended_latency)
          max_uncontended_latency = latency;
      end

      // Scan rules for a command matched by a purge. A command that was
      // DISPATCHING at the match waits for a stalled be_cmd_ behind at most
      // the skid entry and the staging read, or for a second half also the
      // head of the ready queue, and be_cmd_ never falls idle meanwhile.
      if (command.scan_hit && purge != null) begin
        longint match;
        bit     stalled;
        match   = purge.match_edge(command.tag);
        stalled = cmd_idle_edge <= match && cmd_offer_mark.exists(match)
               && cmd_offer_total - cmd_offer_mark[match] <= (command.fuse == 2 ? 2 : 1);
        if (command.accept_edge < purge.write_edge && match < now - 6 && match >= purge.scan_start && !stalled)
          fail($sformatf("%s was staged when the scan matched it at edge %0d but was dispatched at %0d",
                         command.name(), match, now));
      end
      cmd_offer_total++;

      check_interlock(command);
    endfunction

    // A command decided after a grant must wait for that lock
    function void check_interlock(sqf_command command);
      sqf_command range_owner;
      longint     decided;
      range_owner = (command.fuse == 1) ? command.partner : command;
      if (command.fuse == 2 || !range_owner.ranged)
        return;
      decided = range_owner.decide_edge;
      foreach (locks[i]) begin
        sqf_lock lock;
        longint  grant_bound;
        lock = locks[i];
        if (lock.second == range_owner || !lock.overlaps(range_owner))
          continue;
        if (lock.first.first_valid_edge < 0 && !(lock.granted && lock.grant_exact))
          continue;
        grant_bound = (lock.granted && lock.grant_exact) ? lock.grant_edge : lock.first.first_valid_edge - DECIDE_TO_VALID;
        if (lock.release_fuzzy)
          continue;
        if (command.fuse == 1 && lock.first.first_valid_edge >= 0 && !lock.released)
          fail($sformatf("pairs %s and %s overlap and are both in the back end",
                         command.name(), lock.first.name()));
        else if (decided > grant_bound && (!lock.released || lock.release_edge >= now))
          fail($sformatf("%s decided at edge %0d after the lock of %s granted by edge %0d, dispatched before its release",
                         command.name(), decided, lock.second.name(), grant_bound));
      end
    endfunction

    function void on_cmd_handshake(sqf_command command);
      command.dispatch_edge = now;
      if (command.fuse == 1) begin
        expect_second      = command.partner;
        expect_second_edge = now + 1;
      end
      else if (command.fuse == 2) begin
        expect_second      = null;
        expect_second_edge = -1;
      end
    endfunction

    // -------------------------------------------------------------------------
    // Retire and purge ports
    // -------------------------------------------------------------------------

    function void on_retire(int tag, bit purge_offered);
      sqf_command command;
      command = tag_owner[tag];
      if (command == null) begin
        fail($sformatf("retire of tag %0d that is not in the back end", tag));
        return;
      end
      command.retire_edge  = now;
      tag_retire_edge[tag] = now;
      if (!purge_offered) begin
        tag_owner[tag]   = null;
        resolve(command);
      end
    endfunction

    function void on_purge_valid(int tag, bit ready);
      sqf_command command;
      purge_shown_tag[now]     = tag;
      command                  = tag_owner[tag];
      if (command == null) begin
        if (tag_retire_edge[tag] < now)
          fail($sformatf("purge request for tag %0d offered after its retire at edge %0d", tag, tag_retire_edge[tag]));
        return;
      end
      if (command.purge_valid_edge >= 0)
        return;
      command.purge_valid_edge = now;
      if (!command.scan_hit && !command.partner_hit) begin
        fail($sformatf("purge request for tag %0d holding %s, which no purge matched", tag, command.name()));
        return;
      end
      if (command.dispatch_edge < 0 || command.dispatch_edge >= now)
        fail($sformatf("purge request for %s before its be_cmd handshake", command.name()));
      if (command.retire_edge >= 0 && command.retire_edge < now)
        fail($sformatf("purge request for %s offered after its retire", command.name()));
      check_purge_cycle(command);
    endfunction

    // Purge request of a matched command that was in the back end at the match
    function void check_purge_cycle(sqf_command command);
      longint expected;
      longint match;
      if (purge == null)
        return;
      if (!command.scan_hit || command.accept_edge >= purge.write_edge)
        return;
      expected = purge.action_edge(command.tag);
      match    = purge.match_edge(command.tag);
      if (command.dispatch_edge > match - 2)
        return;
      // A match on the other half takes this one too, at a time of its own
      if (command.partner != null) begin
        if (command.partner.tag >= 0 && purge.action_edge(command.partner.tag) < expected)
          return;
      end
      if (now < expected) begin
        fail($sformatf("purge request for tag %0d at edge %0d, before its scan edge S+%0d = %0d",
                       command.tag, now, expected - purge.scan_start, expected));
        return;
      end
      if (purge.stretched)
        return;

      // A request held back by an earlier one says nothing of the read
      if (now > expected && purge_port_busy(expected, now))
        return;
      scan_read_sample(expected);
      if (now > expected)
        fail($sformatf("purge request for tag %0d at edge %0d, expected S+%0d = %0d (context read of %0d cycles)",
                       command.tag, now, expected - purge.scan_start, expected, CONTEXT_READ + int'(now - expected)));
    endfunction

    // A scan request checked at its port: the read takes its own latency
    // plus the edges by which the request came after the model's edge
    function void scan_read_sample(longint expected);
      int cycles;
      cycles = CONTEXT_READ + int'(now - expected);
      exact_scan_checks++;
      if (cycles > context_read_cycles)
        context_read_cycles = cycles;
    endfunction

    function bit purge_port_busy(longint from_edge, longint to_edge);
      for (longint e = from_edge; e < to_edge; e++) begin
        if (!purge_shown_tag.exists(e) && (!purge_ready_history.exists(e) || purge_ready_history[e]))
          return 0;
      end
      return 1;
    endfunction

    function void on_purge_handshake(int tag);
      sqf_command command;
      command = tag_owner[tag];
      if (command == null)
        return;
      command.purge_edge = now;
      resolve(command);
      tag_owner[tag]     = null;
    endfunction

    // -------------------------------------------------------------------------
    // Completion port
    // -------------------------------------------------------------------------

    function void on_cpl_valid(int sq, int cid, logic [7:0] status, bit ready);
      sqf_command command;
      int         key;
      key = (sq << 16) | cid;
      if (!by_key.exists(key)) begin
        if (completed_key.exists(key))
          fail($sformatf("%s completed twice, with %02h and then %02h", completed_key[key].name(),
                         completed_key[key].cpl_status, status));
        else
          fail($sformatf("completion for sq %0d cid %0h that is not outstanding", sq, cid));
        return;
      end
      command = by_key[key];
      cpl_shown[now] = command;
      if (command.cpl_valid_edge >= 0) begin
        if (command.cpl_status != status)
          fail($sformatf("cpl_status changed while valid for %s", command.name()));
        return;
      end
      command.cpl_valid_edge = now;
      command.cpl_status     = status;
      if (command.dispatch_edge >= 0 || command.first_valid_edge >= 0) begin
        fail($sformatf("%s completed with %02h in the block after it was dispatched", command.name(), status));
        return;
      end
      if ((command.allow_status & status_mask(status)) == 0) begin
        if (command.allow_dispatch && command.allow_status == 0)
          fail($sformatf("%s completed with %02h, expected dispatch", command.name(), status));
        else
          fail($sformatf("%s completed with %02h, expected status set %0h", command.name(), status, command.allow_status));
        return;
      end
      if (command.partner != null) begin
        if (command.partner.first_valid_edge >= 0)
          fail($sformatf("%s completed in the block while its partner was dispatched", command.name()));
        command.partner.allow_dispatch = 0;
      end
      if ((command.intake_status & status_mask(status)) == 0)
        check_drop_cycle(command);
    endfunction

    // Drop of a staged command by the scan: its tag is unknown, so the cycle
    // must fall on the action cycle of some tag that no other command holds.
    // A main-lane drop (0x07) falls on its own tag's cycle, bank 0 of address
    // a at S+2a+3 and bank 1 one edge later. A partner-lane drop (0x09)
    // follows the other half, so it may fall on either bank's cycle and is no
    // read sample.
    function void check_drop_cycle(sqf_command command);
      longint offset;
      int     candidates [$];
      int     free_candidate;
      bit     main_lane;
      if (purge == null)
        return;
      if (command.accept_edge >= purge.write_edge || !command.scan_hit)
        return;
      if (now > purge.scan_start + SCAN_CYCLES + 8)
        return;
      // A pair judged after the fence is armed may be ended by the fence at
      // its judgement instead of by the scan
      if (command.partner != null) begin
        sqf_command second;
        second = (command.fuse == 2) ? command : command.partner;
        if (second.accept_edge + ACCEPT_TO_DECIDE > purge.write_edge)
          return;
      end
      offset = now - (purge.scan_start + SCAN_TO_ACTION);
      if (offset < 0) begin
        fail($sformatf("%s dropped at edge %0d, before the first action cycle %0d",
                       command.name(), now, purge.scan_start + SCAN_TO_ACTION));
        return;
      end
      if (cpl_port_busy(now - 1) || purge.stretched)
        return;
      main_lane = command.cpl_status == ST_ABORTED || command.cpl_status == ST_SQ_DELETED;
      if (offset % 2 == 0) begin
        candidates.push_back(int'(offset / 2));
        if (!main_lane)
          candidates.push_back(SCAN_ADDRESSES + int'(offset / 2));
      end
      else begin
        candidates.push_back(SCAN_ADDRESSES + int'((offset - 1) / 2));
      end
      free_candidate = -1;
      foreach (candidates[i]) begin
        int t;
        t = candidates[i];
        if (t < TAGS && tag_owner[t] == null && !purge.claimed[t]) begin
          free_candidate = t;
          break;
        end
      end
      if (free_candidate < 0) begin
        fail($sformatf("%s dropped at edge %0d = S+%0d+3, but no tag whose scan acts then is free",
                       command.name(), now, offset));
        return;
      end
      purge.claimed[free_candidate] = 1;
      if (main_lane)
        scan_read_sample(purge.action_edge(free_candidate));
    endfunction

    // A completion shown in the cycle before may have queued this one
    function bit cpl_port_busy(longint edge_value);
      if (cpl_shown.exists(edge_value))
        return 1;
      return !cpl_ready_history.exists(edge_value) || !cpl_ready_history[edge_value];
    endfunction

    function void on_cpl_handshake(int sq, int cid);
      int key;
      key = (sq << 16) | cid;
      if (!by_key.exists(key))
        return;
      by_key[key].cpl_edge = now;
      resolve(by_key[key]);
      completed_key[key] = by_key[key];
      by_key.delete(key);
    endfunction

    // -------------------------------------------------------------------------
    // End of each core edge
    // -------------------------------------------------------------------------

    function void end_edge();
      // Decisions due in this cycle
      while (pending_decide.size() > 0 && pending_decide[0].decide_edge <= now) begin
        sqf_command command;
        command = pending_decide.pop_front();
        decide(command);
      end

      // Second half right after its first half
      if (expect_second != null && expect_second_edge == now) begin
        if (!cmd_shown.exists(now) || cmd_shown[now] != expect_second)
          fail($sformatf("second half %s not offered in the cycle after its first half", expect_second.name()));
      end

      // Uncontended commands due in this cycle
      if (due.exists(now)) begin
        sqf_command due_now [$];
        due_now = due[now];
        foreach (due_now[i]) begin
          sqf_command command;
          command = due_now[i];
          if (command.first_valid_edge == now || !command.allow_dispatch || command.cpl_valid_edge >= 0)
            continue;
          if (cmd_shown.exists(now) && cmd_shown[now] != null) begin
            contended_count++;
            continue;
          end
          if (!ready_clear(command.window_start, now))
            continue;
          if (command.fuse == 1)
            fail($sformatf("pair of %s not offered in cycle 7 after its second half's acceptance", command.name()));
          else
            fail($sformatf("%s not offered in cycle 7 after acceptance (edge %0d)", command.name(), now));
        end
        due.delete(now);
      end

      update_locks();
      prune_held();

      if (!cmd_shown.exists(now))
        cmd_idle_edge = now;
      cmd_offer_mark[now] = cmd_offer_total;
      if (cmd_offer_mark.exists(now - 4096))
        cmd_offer_mark.delete(now - 4096);

      // Drop old history
      if (cmd_ready_history.exists(now - 64)) begin
        cmd_ready_history.delete(now - 64);
      end
      if (cmd_shown.exists(now - 64))
        cmd_shown.delete(now - 64);
      if (cpl_shown.exists(now - 64))
        cpl_shown.delete(now - 64);
      if (cpl_ready_history.exists(now - 64))
        cpl_ready_history.delete(now - 64);
      if (purge_ready_history.exists(now - 600))
        purge_ready_history.delete(now - 600);
      if (purge_shown_tag.exists(now - 600))
        purge_shown_tag.delete(now - 600);
    endfunction

    function bit ready_clear(longint from_edge, longint to_edge);
      for (longint e = from_edge; e <= to_edge; e++)
        if (!cmd_ready_history.exists(e) || !cmd_ready_history[e])
          return 0;
      return 1;
    endfunction

    // -------------------------------------------------------------------------
    // Final checks
    // -------------------------------------------------------------------------

    function void resolve(sqf_command command);
      if (command.resolved)
        return;
      command.resolved = 1;
      if (command.accepted)
        live_count--;
    endfunction

    function int unresolved(output sqf_command first);
      int count;
      count = 0;
      first = null;
      if (live_count == 0)
        return 0;
      foreach (commands[id]) begin
        sqf_command command;
        command = commands[id];
        if (command.accepted && !command.resolved) begin
          if (first == null)
            first = command;
          count++;
        end
      end
      return count;
    endfunction

    function void forget_resolved();
      int unsigned ids [$];
      foreach (commands[id])
        if (commands[id].resolved && commands[id].accepted && now - commands[id].accept_edge > 4000)
          ids.push_back(id);
      foreach (ids[i])
        commands.delete(ids[i]);
    endfunction

  endclass

endpackage
