// ============================================================================
// sqf_tb_abort_waiting.svh  purges of pairs whose second half is unfetched
// ============================================================================

  // ===========================================================================
  // 14. Pairs split at the purge start
  // ===========================================================================

  // Where the second half waits at the start: in a fetch that waits on
  // dma_fetch_, in the ring behind another SQ's waiting fetch, or written but
  // not yet rung. The last two places hold the first half in a waiting fetch
  // too, released during the scan or only after done.
  localparam int SPLIT_FETCH       = 0;
  localparam int SPLIT_RING        = 1;
  localparam int SPLIT_UNRUNG      = 2;
  localparam int SPLIT_FIRST_LATE  = 3;
  localparam int SPLIT_AFTER_DONE  = 4;

  // The host DMA takes a held fetch this long after done reads 1
  localparam int SPLIT_RELEASE_DELAY = 50;

  task automatic purge_write_only(int kind, int sq, int cid, int nsid);
    int resp;
    purge_write_kind  = kind;
    purge_write_sq    = sq;
    purge_write_cid   = cid;
    purge_write_nsid  = nsid;
    purge_write_armed = 1'b1;
    axi_write(REG_PURGE_CTRL, kind, resp);
    if (resp != RESP_OKAY)
      fail($sformatf("PURGE_CONTROL write answered %0d", resp));
  endtask

  task automatic wait_fetch_shown(int sq, string what);
    int waited;
    waited = 0;
    while (!(dma_fetch_valid && dma_fetch_sq == sq) && !failed) begin
      wait_cycles(1);
      waited++;
      if (waited > 1000)
        fail($sformatf("%s: no fetch of SQ %0d shown on dma_fetch_", what, sq));
    end
  endtask

  // Let exactly one fetch handshake through a port held low
  task automatic pass_one_fetch(sqf_command command, string what);
    int waited;
    waited = 0;
    fetch_ready_percent = 100;
    while (command.fetch_edge < 0 && !failed) begin
      wait_cycles(1);
      waited++;
      if (waited > 1000)
        fail($sformatf("%s: %s never fetched", what, command.name()));
    end
    fetch_ready_percent = 0;
  endtask

  // Poll PURGE_CONTROL until done. When the first half holds the fence, done
  // must not be read before its second half has passed the fence compare.
  task automatic split_done(sqf_purge p, sqf_command first, sqf_command second, bit hold, string what);
    int data;
    int resp;
    int guard;
    guard = 0;
    forever begin
      axi_read(REG_PURGE_CTRL, data, resp);
      if (data[2])
        break;
      guard++;
      if (guard > 4000) begin
        fail($sformatf("%s: purge never done", what));
        return;
      end
    end
    if (hold && (!second.accepted || second.accept_edge + 2 > axi_r_edge))
      fail($sformatf("%s: done read %0d cycles after the PURGE_CONTROL write while first half %s waits and its second half has not reached the fence compare",
                     what, axi_r_edge - p.write_edge, first.name()));
    else if (p.early_outstanding > 0)
      fail($sformatf("%s: done while %0d SQEs fetched before the start are still in the host DMA", what, p.early_outstanding));
    p.done_poll_edge = axi_r_edge;
    p.done_seen      = 1'b1;
  endtask

  // Held fetches go on 50 cycles after done, or once done is overdue, which
  // it is by the rule while the first half holds the fence
  task automatic split_release(sqf_purge p, int place, sqf_command first, sqf_command second, string what);
    longint overdue;
    overdue = p.scan_start + SCAN_CYCLES + 200;
    if (place == SPLIT_FIRST_LATE) begin
      wait_cycles(100);
      pass_one_fetch(first, what);
    end
    while (!p.done_seen && core_edge < overdue && !failed)
      wait_cycles(1);
    if (p.done_seen)
      wait_cycles(SPLIT_RELEASE_DELAY);
    if (place == SPLIT_UNRUNG)
      ring(second.sq);
    fetch_ready_percent = 100;
  endtask

  function automatic string place_text(int place);
    case (place)
      SPLIT_FETCH:      return "in a waiting fetch";
      SPLIT_RING:       return "in the ring";
      SPLIT_UNRUNG:     return "not yet rung";
      SPLIT_FIRST_LATE: return "behind a first half fetched in the scan";
      default:          return "pair fetched after done";
    endcase
  endfunction

  function automatic string status_text(logic [7:0] status);
    return status == 0 ? "dispatch" : $sformatf("%02h", status);
  endfunction

  task automatic expect_end(sqf_command command, logic [7:0] status, string what);
    if (status == 0)
      expect_dispatch(command, what);
    else
      expect_completion(command, status, what);
  endtask

  // One pair of SQ sq on SLBA 900, a purge of the given kind started with
  // the second half at the given place, and the expected endings (0 for
  // dispatch)
  task automatic split_at_start(string what, int sq, int other_sq, int place, int kind, bit name_second,
                                int first_nsid, int second_nsid, int reset_nsid,
                                logic [7:0] first_status, logic [7:0] second_status);
    sqf_command first;
    sqf_command second;
    sqf_purge   previous;
    sqf_purge   p;
    bit         hold;

    first  = host.make(sq, 8'h05, 1, first_nsid, 900, 1);
    second = host.make(sq, 8'h01, 2, second_nsid, 900, 1);
    if (kind == PURGE_ABORT)
      reg_write(REG_PURGE_SQ_CID, ((sq & 255) << 16) | (name_second ? second.cid : first.cid));
    else
      reg_write(REG_PURGE_NSID, reset_nsid);

    // Placement
    case (place)
      SPLIT_FETCH: begin
        fetch_ready_percent = 0;
        host.write(first);
        host.write(second);
        ring(sq);
        wait_fetch_shown(sq, what);
        pass_one_fetch(first, what);
        wait_fetch_shown(sq, what);
      end
      SPLIT_RING: begin
        fetch_ready_percent = 0;
        host.write(first);
        ring(sq);
        wait_fetch_shown(sq, what);
        pass_one_fetch(first, what);
        void'(submit(other_sq, 8'h02, 0, 9, 64'h3000, 0));
        ring(other_sq);
        wait_fetch_shown(other_sq, what);
        host.write(second);
        ring(sq);
        wait_cycles(60);
      end
      SPLIT_UNRUNG: begin
        host.write(first);
        ring(sq);
        host.write(second);
      end
      default: begin
        fetch_ready_percent = 0;
        host.write(first);
        host.write(second);
        ring(sq);
        wait_fetch_shown(sq, what);
      end
    endcase
    if (place <= SPLIT_UNRUNG) begin
      wait_accepted(first, 500, what);
      wait_cycles(12);
    end
    if (second.fetch_edge >= 0 && place != SPLIT_FETCH)
      fail($sformatf("%s: second half fetched before the start", what));
    if (second.accepted)
      fail($sformatf("%s: second half accepted before the start", what));

    // Purge, with the held fetches released after done
    hold = kind == PURGE_ABORT && name_second && place <= SPLIT_FIRST_LATE;
    previous = model.purge;
    purge_write_only(kind, sq, name_second ? second.cid : first.cid, reset_nsid);
    p = model.purge;
    if (p == previous || p == null) begin
      fail($sformatf("%s: purge not started", what));
      return;
    end
    fork
      split_done(p, first, second, hold, what);
      split_release(p, place, first, second, what);
    join

    // Endings at the ports
    expect_end(first, first_status, $sformatf("%s, first half", what));
    expect_end(second, second_status, $sformatf("%s, second half", what));
    if (first_status != 0 && second_status != 0 && (first.first_valid_edge >= 0 || second.first_valid_edge >= 0))
      fail($sformatf("%s: a half reached be_cmd_", what));
    if (first.purge_valid_edge >= 0 || second.purge_valid_edge >= 0)
      fail($sformatf("%s: purge request for a half that never reached the back end", what));
    if (trace)
      $display("%s: first %s at %0d, second %s at %0d, start %0d, done read %0d", what,
               status_text(first.cpl_status), first.accept_edge, status_text(second.cpl_status),
               second.accept_edge, p.write_edge, p.done_poll_edge);
    drain(1000, what);
  endtask

  // ===========================================================================
  // Random pairs rung around the start, with dma_fetch_ready always high
  // ===========================================================================

  task automatic split_random(int rounds);
    int     sq_list [4];
    int     reached;
    int     checked;
    fetch_ready_percent = 100;
    for (int i = 0; i < 4; i++) begin
      sq_list[i] = 100 + 7 * i;
      create_sq(sq_list[i], ring_base(sq_list[i]), 16 << random.range(0, 2), random.range(1, 8), i);
    end
    reached = 0;
    checked = 0;
    for (int round = 0; round < rounds && !failed; round++) begin
      sqf_command first;
      sqf_command second;
      sqf_command named;
      sqf_command other_half;
      sqf_purge   previous;
      sqf_purge   p;
      longint     scan_done_edge;
      longint     done_edge;
      int         sq;
      int         nsid;
      int         first_ring;
      int         second_ring;
      int         noise;
      bit         name_second;

      host.latency_min = random.range(5, 40);
      host.latency_max = host.latency_min + random.range(0, 120);
      sq          = sq_list[random.range(0, 3)];
      nsid        = random.range(1, 6);
      name_second = random.chance(80);
      first_ring  = random.range(-40, 500);
      second_ring = first_ring + random.range(100, 900);
      noise       = random.range(0, 12);
      first  = host.make(sq, 8'h05, 1, nsid, 64'h200 * round, random.range(0, 7));
      second = host.make(sq, 8'h01, 2, nsid, 64'h200 * round, random.range(0, 7));
      named      = name_second ? second : first;
      other_half = name_second ? first : second;
      host.write(first);
      host.write(second);
      previous = model.purge;

      // Doorbells at offsets from the PURGE_CONTROL write, with plain
      // commands of the other SQs around them
      fork
        purge_run(PURGE_ABORT, sq, named.cid, 0, scan_done_edge, done_edge);
        begin
          longint start_edge;
          start_edge = core_edge + 40;
          for (int i = 0; i < noise; i++) begin
            int other;
            other = sq_list[random.range(0, 3)];
            if (other != sq && host.space(other) >= 2) begin
              void'(submit(other, 8'h02, 0, random.range(1, 6), 64'h8_0000 + 64 * i, 0));
              ring(other);
            end
          end
          while (core_edge < start_edge + first_ring && !failed)
            wait_cycles(1);
          host.ring_raw(sq, (first.ring_index + 1) % host.size[sq]);
          while (core_edge < start_edge + second_ring && !failed)
            wait_cycles(1);
          ring(sq);
        end
      join
      p = model.purge;
      wait_resolved(first, 3000, "random split pair");
      wait_resolved(second, 3000, "random split pair");

      // Sure cases only: the second half after the start and the first half
      // in the block while the fence was certainly armed, or both halves
      // after done
      if (p != previous && first.accepted && second.accepted && second.accept_edge >= p.write_edge) begin
        bit armed;
        bit after;
        armed = first.accept_edge < p.write_edge || first.accept_edge + 2 < p.scan_start + SCAN_CYCLES;
        after = first.accept_edge > p.done_poll_edge + 4;
        if (armed) begin
          checked++;
          if (name_second && second.accept_edge + 2 >= p.scan_start + SCAN_CYCLES)
            reached++;
          if (first.cpl_edge < 0 || second.cpl_edge < 0)
            fail($sformatf("random split pair %0d: abort of the %s half reached the back end (first accepted %0d, second %0d, start %0d, done read %0d)",
                           round, name_second ? "second" : "first", first.accept_edge, second.accept_edge,
                           p.write_edge, p.done_poll_edge));
          else if (named.cpl_status != ST_ABORTED || other_half.cpl_status != ST_FAILED_FUSED)
            fail($sformatf("random split pair %0d: abort of the %s half ended %02h and %02h, expected 07 and 09",
                           round, name_second ? "second" : "first", named.cpl_status, other_half.cpl_status));
        end
        else if (after) begin
          checked++;
          if (first.dispatch_edge < 0 || second.dispatch_edge < 0)
            fail($sformatf("random split pair %0d: pair fetched after done ended in the block", round));
        end
      end
      drain(3000, "random split pair");
    end
    $display("abort waiting: %0d random pairs checked, %0d second halves aborted after the scan", checked, reached);
    if (reached < 3)
      fail($sformatf("random split pairs: only %0d second halves arrived after the scan under their first half", reached));
  endtask

  // ===========================================================================
  // Phase and run
  // ===========================================================================

  // The phase follows the axi run, so that the bench keeps to twelve runs
  task automatic abort_waiting_phase(string run);
    $display("PHASE abort waiting after %s: core edge %0d, %0d SQEs accepted", run, core_edge, accepted_total);
    host.latency_min            = 10;
    host.latency_max            = 20;
    host.gap_percent            = 0;
    backend.cmd_ready_percent   = 100;
    backend.purge_ready_percent = 100;
    backend.force_cmd_ready_low = 1'b0;
    cpl_ready_percent           = 100;
    fetch_ready_percent         = 100;
    create_sq(0, ring_base(0), 64, 1, 0);
    create_sq(1, ring_base(1), 64, 1, 1);
    create_sq(2, ring_base(2), 64, 4, 2);
    create_sq(3, ring_base(3), 64, 8, 3);

    // Abort of the second half, which is in a fetch that waits on dma_fetch_
    split_at_start("abort of a second half in a waiting fetch", 0, 3, SPLIT_FETCH, PURGE_ABORT, 1, 4, 4, 0,
                   ST_FAILED_FUSED, ST_ABORTED);

    // The same behind a first half fetched during the scan, in the ring and
    // not yet rung. One-SQE fetches need weight 1.
    split_at_start("abort of a second half behind a first half fetched in the scan", 1, 3, SPLIT_FIRST_LATE,
                   PURGE_ABORT, 1, 4, 4, 0, ST_FAILED_FUSED, ST_ABORTED);
    for (int sq = 1; sq <= 2; sq++)
      split_at_start($sformatf("abort of a second half in the ring, SQ %0d", sq), sq, 3, SPLIT_RING, PURGE_ABORT, 1,
                     4, 4, 0, ST_FAILED_FUSED, ST_ABORTED);
    split_at_start("abort of a second half not yet rung", 2, 3, SPLIT_UNRUNG, PURGE_ABORT, 1, 4, 4, 0,
                   ST_FAILED_FUSED, ST_ABORTED);

    // Abort of the first half
    for (int place = SPLIT_FETCH; place <= SPLIT_FIRST_LATE; place++)
      split_at_start($sformatf("abort of a first half, second half %s", place_text(place)), 1, 3, place,
                     PURGE_ABORT, 0, 4, 4, 0, ST_ABORTED, ST_FAILED_FUSED);

    // Namespace reset of the first half's NSID, second half in either NSID,
    // and of the second half's NSID alone, which the second half meets only
    // at the fence
    for (int place = SPLIT_FETCH; place <= SPLIT_UNRUNG; place += SPLIT_UNRUNG) begin
      split_at_start($sformatf("namespace reset of a pair, second half %s", place_text(place)), 1, 3, place,
                     PURGE_NS_RESET, 0, 4, 4, 4, ST_ABORTED, ST_FAILED_FUSED);
      split_at_start($sformatf("namespace reset of a first half, second half %s", place_text(place)), 1, 3, place,
                     PURGE_NS_RESET, 0, 4, 5, 4, ST_ABORTED, ST_FAILED_FUSED);
      split_at_start($sformatf("namespace reset of a second half that arrives after done, %s", place_text(place)), 1, 3,
                     place, PURGE_NS_RESET, 0, 5, 4, 4, ST_FAILED_FUSED, ST_FAILED_FUSED);
    end

    // A pair fetched after done is not reached
    split_at_start("abort of a second half, pair fetched after done", 0, 3, SPLIT_AFTER_DONE, PURGE_ABORT, 1, 4, 4, 0,
                   0, 0);

    split_random(12);
    finish_traffic("abort waiting");
  endtask

  task automatic test_abort_waiting();
    start_block();
    abort_waiting_phase("reset");
  endtask
