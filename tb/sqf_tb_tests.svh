// ============================================================================
// sqf_tb_tests.svh       directed and random runs of the sqf testbench
// ============================================================================

  // ===========================================================================
  // Waiting tasks
  // ===========================================================================

  task automatic wait_accepted(sqf_command command, int limit, string what);
    int waited;
    waited = 0;
    while (!command.accepted) begin
      wait_cycles(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: %s never accepted", what, command.name()));
        return;
      end
    end
  endtask

  task automatic wait_dispatched(sqf_command command, int limit, string what);
    int waited;
    waited = 0;
    while (command.dispatch_edge < 0) begin
      wait_cycles(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: %s never dispatched", what, command.name()));
        return;
      end
    end
  endtask

  task automatic wait_resolved(sqf_command command, int limit, string what);
    int waited;
    waited = 0;
    while (!command.resolved) begin
      wait_cycles(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: %s never ended", what, command.name()));
        return;
      end
    end
  endtask

  task automatic expect_completion(sqf_command command, logic [7:0] status, string what);
    wait_resolved(command, 3000, what);
    if (command.cpl_edge < 0 || command.cpl_status != status)
      fail($sformatf("%s: %s ended with %s, expected status %02h", what, command.name(),
                     command.cpl_edge < 0 ? "dispatch" : $sformatf("%02h", command.cpl_status), status));
  endtask

  task automatic expect_dispatch(sqf_command command, string what);
    wait_dispatched(command, 3000, what);
  endtask

  // Keep the rings of a group of SQs filled until a given edge
  task automatic feed(int first_sq, int sq_count, int chunk, longint stop_edge, int nsid_low, int nsid_high);
    while (core_edge < stop_edge && !failed) begin
      for (int s = 0; s < sq_count; s++) begin
        int sq;
        sq = first_sq + s;
        if (host.created[sq] && host.space(sq) >= chunk) begin
          for (int i = 0; i < chunk; i++) begin
            int opcode;
            int pick;
            int nlb;
            longint slba;
            int nsid;
            pick = random.range(0, 9);
            opcode = (pick < 4) ? 8'h02 : (pick < 8) ? 8'h01 : (pick == 8) ? 8'h0C : 8'h00;
            // One draw a statement, last argument first. The order in which a
            // call's arguments are evaluated is not defined, and simulators differ.
            nlb  = random.range(0, 31);
            slba = longint'(random.range(0, 1 << 20)) * 8;
            nsid = random.range(nsid_low, nsid_high);
            void'(submit(sq, opcode, 0, nsid, slba, nlb));
          end
          ring(sq);
        end
      end
      wait_cycles(4);
    end
  endtask

  task automatic finish_traffic(string what);
    drain(6000, what);
    check_rings_empty(what);
  endtask

  // ===========================================================================
  // 1. Sustained workload
  // ===========================================================================

  task automatic test_workload();
    longint stop_edge;
    start_block();
    host.latency_min   = 200;
    host.latency_max   = 400;
    backend.retire_min = 8;
    backend.retire_max = 40;
    for (int s = 0; s < 16; s++)
      create_sq(16 * s + 3, ring_base(16 * s + 3), 256, 32, s % 8);

    stop_edge = core_edge + 7000;
    for (int s = 0; s < 16; s++) begin
      automatic int sq = 16 * s + 3;
      fork
        feed(sq, 1, 16, stop_edge, 1, 32);
      join_none
    end
    while (accepted_total < 400)
      wait_cycles(1);
    window_start = core_edge + 300;
    window_end   = window_start + 4000;
    while (core_edge < stop_edge)
      wait_cycles(16);
    finish_traffic("workload");
    if (window_end < 0 || core_edge < window_end)
      fail("workload window not covered");
    if (model.uncontended_count < 1000)
      fail($sformatf("only %0d uncontended dispatches measured", model.uncontended_count));
    $display("FIGURE burst_sqe_per_kcycle %0d", window_accepts * 1000 / (window_end - window_start));
    $display("FIGURE dispatch_latency_cycles %0d", model.max_uncontended_latency);
    $display("workload: %0d SQEs accepted, %0d uncontended dispatches, %0d contended",
             accepted_total, model.uncontended_count, model.contended_count);
  endtask

  // ===========================================================================
  // 9. Walker-limited rate with weight 1
  // ===========================================================================

  task automatic test_weight1();
    longint stop_edge;
    longint accepted_before;
    host.latency_min   = 100;
    host.latency_max   = 200;
    backend.retire_min = 8;
    backend.retire_max = 40;
    for (int s = 0; s < 16; s++)
      create_sq(16 * s + 5, ring_base(16 * s + 5), 128, 1, s % 8);
    stop_edge = core_edge + 4000;
    for (int s = 0; s < 16; s++) begin
      automatic int sq = 16 * s + 5;
      fork
        feed(sq, 1, 8, stop_edge, 1, 32);
      join_none
    end
    accepted_before = accepted_total;
    while (accepted_total < accepted_before + 200)
      wait_cycles(1);
    window_start   = core_edge + 200;
    window_end     = window_start + 2000;
    window_accepts = 0;
    while (core_edge < stop_edge)
      wait_cycles(16);
    finish_traffic("weight1");
    $display("FIGURE weight1_sqe_per_kcycle %0d", window_accepts * 1000 / (window_end - window_start));
    command_slot();
  endtask

  // An SQ command takes one operation slot of the walker, so in a stream of
  // one-SQE fetches every second cycle a read leaves one gap of four cycles.
  // The read names an idle SQ, because the fetch search skips the SQ of an
  // operation in the walker.
  task automatic command_slot();
    longint command_edge;
    longint gap;
    int     longer;
    int     checked;

    create_sq(4, ring_base(4), 16, 1, 0);
    for (int s = 0; s < 16; s++) begin
      for (int i = 0; i < 40; i++)
        void'(submit(16 * s + 5, 8'h02, 0, 1, 64'h20_0000 + 64 * longint'(s * 40 + i), 0));
      ring(16 * s + 5);
    end
    wait_cycles(300);
    fetch_edges.delete();
    record_fetches = 1'b1;
    wait_cycles(40);
    reg_write(REG_SQ_COMMAND, 3);
    command_edge = axi_write_edge;
    sq_command_wait("read in a fetch stream");
    while (core_edge < command_edge + 40)
      wait_cycles(1);
    record_fetches = 1'b0;

    // Gaps between fetch handshakes around the command
    longer  = 0;
    checked = 0;
    for (int i = 1; i < fetch_edges.size(); i++) begin
      if (fetch_edges[i] < command_edge - 30 || fetch_edges[i] > command_edge + 30)
        continue;
      gap = fetch_edges[i] - fetch_edges[i-1];
      checked++;
      if (gap == 4)
        longer++;
      else if (gap != 2)
        fail($sformatf("fetch stream around an SQ command: handshakes at edges %0d and %0d",
                       fetch_edges[i-1], fetch_edges[i]));
    end
    if (checked < 25 || longer != 1)
      fail($sformatf("fetch stream around an SQ command: %0d gaps of four cycles among %0d, expected one",
                     longer, checked));
    finish_traffic("command slot");
  endtask

  // ===========================================================================
  // 2. Purge scan timing and rate
  // ===========================================================================

  task automatic test_purge();
    sqf_command first;
    sqf_command second;
    sqf_command held [$];
    sqf_command marker;
    longint scan_done_edge;
    longint done_edge;
    longint scan_cycles_full;
    longint scan_cycles_traffic;
    longint stop_edge;
    int     checks_before;

    start_block();
    host.latency_min = 30;
    host.latency_max = 60;
    for (int sq = 1; sq <= 12; sq++)
      create_sq(sq, ring_base(sq), 256, 32, sq % 8);

    // Every tag in use: 496 commands in the back end, a locked pair and 14
    // commands held on its lock, all in namespace 1
    backend.manual_retire = 1'b1;
    for (int sq = 1; sq <= 8; sq++) begin
      for (int i = 0; i < 62; i++)
        void'(submit(sq, 8'h01, 0, 1, 64'h10_0000 + 64 * longint'(sq * 62 + i), 7));
      ring(sq);
    end
    while (backend.accepted < 496 && !failed) begin
      wait_cycles(1);
      if (core_edge > 20000)
        fail("purge: back end never filled");
    end
    first  = submit(9, 8'h05, 1, 1, 64'h1000, 15);
    second = submit(9, 8'h01, 2, 1, 64'h1000, 15);
    ring(9);
    expect_dispatch(second, "purge setup pair");
    for (int i = 0; i < 14; i++)
      held.push_back(submit(10, 8'h01, 0, 1, 64'h1000 + i, 0));
    ring(10);
    foreach (held[i])
      wait_accepted(held[i], 2000, "purge setup held");
    wait_cycles(20);
    foreach (held[i])
      if (held[i].first_valid_edge >= 0)
        fail("purge setup: a command overlapping a granted lock was dispatched");

    checks_before = model.exact_scan_checks;
    purge_run(PURGE_NS_RESET, 0, 0, 1, scan_done_edge, done_edge);
    scan_cycles_full = scan_done_edge - purge_write_edge;
    drain(3000, "purge of all tags");
    if (model.exact_scan_checks - checks_before < 498)
      fail($sformatf("purge of all tags: only %0d purge and drop cycles checked", model.exact_scan_checks - checks_before));
    $display("purge: full scan, %0d cycles checked exactly", model.exact_scan_checks - checks_before);

    // Scan in sustained traffic, then an abort of one command in the back end
    backend.manual_retire = 1'b0;
    backend.retire_min    = 20;
    backend.retire_max    = 60;
    stop_edge = core_edge + 4000;
    fork
      feed(1, 8, 16, stop_edge, 2, 5);
    join_none
    wait_cycles(600);
    measure_purge_window = 1'b1;
    checks_before = model.exact_scan_checks;
    purge_run(PURGE_NS_RESET, 0, 0, 3, scan_done_edge, done_edge);
    scan_cycles_traffic = scan_done_edge - purge_write_edge;
    measure_purge_window = 1'b0;
    $display("FIGURE purge_sqe_per_kcycle %0d", window_accepts * 1000 / (window_end - window_start));
    $display("FIGURE purge_scan_cycles %0d", scan_cycles_traffic > scan_cycles_full ? scan_cycles_traffic : scan_cycles_full);
    $display("purge: namespace reset in traffic, %0d cycles checked exactly", model.exact_scan_checks - checks_before);

    wait_cycles(100);
    marker = host.make(11, 8'h01, 0, 2, 64'h7_0000, 3);
    marker.hold_in_backend = 1'b1;
    host.write(marker);
    ring(11);
    expect_dispatch(marker, "purge abort marker");
    wait_cycles(10);
    checks_before = model.exact_scan_checks;
    purge_run(PURGE_ABORT, 11, marker.cid, 0, scan_done_edge, done_edge);
    wait_resolved(marker, 200, "abort of a command in the back end");
    if (marker.purge_edge < 0)
      fail("abort of a command in the back end sent no purge request");
    if (model.exact_scan_checks == checks_before)
      fail("abort of a command in the back end: purge cycle not checked");
    while (core_edge < stop_edge)
      wait_cycles(16);
    finish_traffic("purge");
    every_tag_twice();
    pairs_on_both_lanes();
    if (model.exact_scan_checks == 0)
      fail("purge: no scan drop or purge request was checked at its edge, so the context read was not measured");
    else
      $display("FIGURE context_read_cycles %0d", model.context_read_cycles);
  endtask

  // The back end takes all 512 tags, retires them and takes all 512 again,
  // so a tag that a retire failed to free stalls the second fill. A namespace
  // reset then purges every tag in the back end.
  task automatic every_tag_twice();
    sqf_command list [$];
    longint     scan_done_edge;
    longint     done_edge;
    int         accepted_before;
    int         waited;

    backend.manual_retire = 1'b1;
    for (int round = 0; round < 2; round++) begin
      list.delete();
      accepted_before = backend.accepted;
      for (int sq = 1; sq <= 8; sq++) begin
        for (int i = 0; i < 64; i++)
          list.push_back(submit(sq, 8'h01, 0, 6, 64'h40_0000 + 64 * longint'(sq * 64 + i), 7));
        ring(sq);
      end
      waited = 0;
      while (backend.accepted - accepted_before < TAGS && !failed) begin
        wait_cycles(1);
        waited++;
        if (waited > 4000)
          fail($sformatf("every tag, round %0d: only %0d of %0d tags reached the back end",
                         round, backend.accepted - accepted_before, TAGS));
      end
      if (round == 0) begin
        foreach (list[i])
          backend.retire_now(list[i].tag, core_edge + 1 + i);
        drain(2000, "every tag retired");
      end
      else begin
        purge_run(PURGE_NS_RESET, 0, 0, 6, scan_done_edge, done_edge);
        foreach (list[i])
          if (list[i].purge_edge < 0)
            fail($sformatf("every tag purged: tag %0d in the back end was never purged", list[i].tag));
        drain(2000, "every tag purged");
      end
    end
    backend.manual_retire = 1'b0;
  endtask

  task automatic wait_backend_fill(int accepted_before, string what);
    int waited;
    waited = 0;
    while (backend.accepted - accepted_before < TAGS && !failed) begin
      wait_cycles(1);
      waited++;
      if (waited > 4000)
        fail($sformatf("%s: only %0d of %0d tags reached the back end",
                       what, backend.accepted - accepted_before, TAGS));
    end
  endtask

  // Two staged pairs whose halves both match a namespace reset, one on tags
  // 10 and 266 (one scan address) and one on tags 21 and 276 (consecutive
  // reads). The partner lane trails the main lane by one cycle, so in both
  // pairs the two lanes name the later half in the same cycle. With every
  // tag held in the back end, each retire below decides the next binding,
  // because tag_next comes from the lowest quarter that holds a free tag.
  task automatic pairs_on_both_lanes();
    sqf_command blocker [$];
    sqf_command first [2];
    sqf_command second [2];
    int         pair_tags [2][2];
    longint     scan_done_edge;
    longint     done_edge;
    longint     scan_start;
    int         accepted_before;
    int         retired;

    pair_tags[0] = '{10, 266};
    pair_tags[1] = '{21, 276};

    // Every tag held in the back end
    backend.manual_retire = 1'b1;
    accepted_before = backend.accepted;
    for (int sq = 1; sq <= 8; sq++) begin
      for (int i = 0; i < 64; i++)
        void'(submit(sq, 8'h01, 0, 6, 64'h50_0000 + 64 * longint'(sq * 64 + i), 7));
      ring(sq);
    end
    wait_backend_fill(accepted_before, "pairs on both lanes");

    // Three commands stalled at be_cmd_ ahead of the pairs, on last-quarter tags
    backend.force_cmd_ready_low = 1'b1;
    for (int tag = 509; tag < TAGS; tag++)
      backend.retire_now(tag, core_edge + 1 + tag - 509);
    wait_cycles(10);
    for (int i = 0; i < 3; i++)
      blocker.push_back(submit(11, 8'h02, 0, 2, 64'h9_0000 + i, 0));
    ring(11);
    foreach (blocker[i])
      wait_accepted(blocker[i], 500, "pairs on both lanes, stalled commands");

    // One pair at a time, on the two tags just retired
    for (int p = 0; p < 2; p++) begin
      backend.retire_now(pair_tags[p][0], core_edge + 1);
      backend.retire_now(pair_tags[p][1], core_edge + 2);
      wait_cycles(10);
      first[p]  = submit(9 + p, 8'h05, 1, 4, 64'h8000 + 64 * p, 7);
      second[p] = submit(9 + p, 8'h01, 2, 4, 64'h8000 + 64 * p, 7);
      ring(9 + p);
      wait_accepted(second[p], 500, "pairs on both lanes");
    end
    wait_cycles(20);
    for (int p = 0; p < 2; p++)
      if (first[p].first_valid_edge >= 0 || second[p].first_valid_edge >= 0)
        fail($sformatf("pairs on both lanes: pair %0d offered while be_cmd_ready is held low", p));

    // Namespace reset of both pairs
    purge_run(PURGE_NS_RESET, 0, 0, 4, scan_done_edge, done_edge);
    scan_start = model.purge.scan_start;
    expect_completion(first[0], ST_ABORTED, "pair on tags 10 and 266, first half");
    expect_completion(second[0], ST_FAILED_FUSED, "pair on tags 10 and 266, second half");
    expect_completion(second[1], ST_ABORTED, "pair on tags 276 and 21, second half");
    expect_completion(first[1], ST_FAILED_FUSED, "pair on tags 276 and 21, first half");

    // The half reached first drops at its own scan cycle, which confirms the
    // tags that the retires steered
    if (first[0].cpl_valid_edge != scan_start + 2 * 10 + SCAN_TO_ACTION)
      fail($sformatf("pairs on both lanes: first half dropped at S+%0d, tag 10 drops at S+%0d",
                     first[0].cpl_valid_edge - scan_start, 2 * 10 + SCAN_TO_ACTION));
    if (second[1].cpl_valid_edge != scan_start + 2 * 20 + SCAN_TO_ACTION + 1)
      fail($sformatf("pairs on both lanes: second half dropped at S+%0d, tag 276 drops at S+%0d",
                     second[1].cpl_valid_edge - scan_start, 2 * 20 + SCAN_TO_ACTION + 1));

    backend.force_cmd_ready_low = 1'b0;
    foreach (blocker[i])
      expect_dispatch(blocker[i], "pairs on both lanes, stalled commands");
    retired = 0;
    foreach (backend.held[tag]) begin
      backend.retire_now(tag, core_edge + 1 + retired);
      retired++;
    end
    drain(2000, "pairs on both lanes");

    // Tag pool after the purge: every tag in the back end again, then one
    // SQE on each of four more SQs. A tag counted free twice lets one of them
    // be fetched (fetch credit check), and a tag freed after its reuse is
    // given to the back end twice.
    accepted_before = backend.accepted;
    for (int sq = 1; sq <= 8; sq++) begin
      for (int i = 0; i < 64; i++)
        void'(submit(sq, 8'h02, 0, 6, 64'h60_0000 + 64 * longint'(sq * 64 + i), 7));
      ring(sq);
    end
    wait_backend_fill(accepted_before, "tags after pairs on both lanes");
    for (int sq = 9; sq <= 12; sq++) begin
      void'(submit(sq, 8'h02, 0, 6, 64'h70_0000 + 64 * sq, 0));
      ring(sq);
    end
    wait_cycles(200);
    backend.manual_retire = 1'b0;
    retired = 0;
    foreach (backend.held[tag]) begin
      backend.retire_now(tag, core_edge + 1 + retired);
      retired++;
    end
    drain(2000, "tags after pairs on both lanes");
  endtask

  // ===========================================================================
  // 3. Fused pairs and range locks
  // ===========================================================================

  // Present held SQEs so that the first one is accepted at a given edge
  task automatic release_sqes_at(longint accept_edge, int count);
    while (core_edge < accept_edge - 1)
      wait_cycles(1);
    host.budget = count;
    host.hold   = 1'b0;
  endtask

  task automatic fetch_and_hold(sqf_command commands [$], int sq);
    host.hold = 1'b1;
    foreach (commands[i])
      host.write(commands[i]);
    ring(sq);
    while (host.in_flight < commands.size() && !failed)
      wait_cycles(1);
    wait_cycles(host.latency_max + 4);
  endtask

  task automatic test_fused();
    sqf_command first;
    sqf_command second;
    sqf_command other [$];
    sqf_command list [$];
    sqf_command blocker [$];
    longint     edge_value;
    longint     scan_done_edge;
    longint     done_edge;

    start_block();
    host.latency_min = 10;
    host.latency_max = 20;
    for (int sq = 20; sq < 28; sq++)
      create_sq(sq, ring_base(sq), 64, 8, sq % 8);

    // Pair in one fetch: offered in cycles 7 and 8
    first  = submit(20, 8'h05, 1, 2, 64'h100, 7);
    second = submit(20, 8'h01, 2, 2, 64'h100, 7);
    ring(20);
    expect_dispatch(second, "basic pair");
    if (first.first_valid_edge != second.accept_edge + 7 || second.first_valid_edge != second.accept_edge + 8)
      fail($sformatf("basic pair offered in cycles %0d and %0d after the second half",
                     first.first_valid_edge - second.accept_edge, second.first_valid_edge - second.accept_edge));
    drain(500, "basic pair");

    // Interlock: commands one, two and three cycles after the second half
    for (int variant = 0; variant < 2; variant++) begin
      list.delete();
      first  = host.make(21, 8'h05, 1, 2, 64'h2000, 15);
      second = host.make(21, 8'h01, 2, 2, 64'h2000, 15);
      first.hold_in_backend  = 1'b1;
      second.hold_in_backend = 1'b1;
      list.push_back(first);
      list.push_back(second);
      for (int i = 0; i < 3; i++)
        list.push_back(host.make(21, (variant == 0) ? 8'h01 : 8'h02, 0, 2, 64'h200F - i, 0));
      list.push_back(host.make(21, 8'h01, 0, 2, 64'h3000, 0));
      list.push_back(host.make(21, 8'h01, 0, 3, 64'h2000, 0));
      fetch_and_hold(list, 21);
      release_sqes_at(core_edge + 3, list.size());
      foreach (list[i])
        wait_accepted(list[i], 200, "interlock");
      for (int i = 1; i < list.size(); i++)
        if (list[i].accept_edge != list[i-1].accept_edge + 1)
          fail("interlock: SQEs not accepted in consecutive cycles");
      expect_dispatch(list[5], "interlock non-overlapping");
      expect_dispatch(list[6], "interlock other namespace");
      wait_cycles(60);
      for (int i = 2; i < 5; i++)
        if (list[i].first_valid_edge >= 0)
          fail($sformatf("interlock: command accepted %0d cycles after the second half dispatched while the lock is held", i - 1));
      edge_value = core_edge + 2;
      backend.retire_now(first.tag, edge_value);
      backend.retire_now(second.tag, edge_value + 1);
      for (int i = 2; i < 5; i++)
        expect_dispatch(list[i], "interlock after release");
      for (int i = 3; i < 5; i++)
        if (list[i].first_valid_edge <= list[i-1].first_valid_edge)
          fail("interlock: held commands did not re-enter oldest first");
      drain(500, "interlock");
    end
    host.budget = -1;

    // Release edge: a write accepted from 5 cycles before to 5 cycles after
    // the release of the lock it overlaps
    for (int offset = -6; offset <= 5; offset++) begin
      longint range_low;
      range_low = 64'h1_0000 + 64 * longint'(offset + 8);
      first  = host.make(22, 8'h05, 1, 4, range_low, 7);
      second = host.make(22, 8'h01, 2, 4, range_low, 7);
      first.hold_in_backend  = 1'b1;
      second.hold_in_backend = 1'b1;
      host.write(first);
      host.write(second);
      ring(22);
      expect_dispatch(second, "release edge pair");
      list.delete();
      list.push_back(host.make(22, 8'h01, 0, 4, range_low + 3, 0));
      fetch_and_hold(list, 22);
      edge_value = core_edge + 20;
      backend.retire_now(first.tag, edge_value - 1);
      backend.retire_now(second.tag, edge_value);
      release_sqes_at(edge_value + offset, 1);
      expect_dispatch(list[0], $sformatf("write at release offset %0d", offset));
      drain(500, "release edge");
    end
    host.budget = -1;

    // Grant edge: two pairs wait on one lock and must not both be granted
    first  = host.make(23, 8'h05, 1, 5, 64'h4000, 31);
    second = host.make(23, 8'h01, 2, 5, 64'h4000, 31);
    first.hold_in_backend  = 1'b1;
    second.hold_in_backend = 1'b1;
    host.write(first);
    host.write(second);
    ring(23);
    expect_dispatch(second, "grant edge lock");
    other.delete();
    for (int p = 0; p < 2; p++) begin
      other.push_back(submit(24 + p, 8'h05, 1, 5, 64'h4010 + p, 15));
      other.push_back(submit(24 + p, 8'h01, 2, 5, 64'h4010 + p, 15));
      ring(24 + p);
    end
    foreach (other[i])
      wait_accepted(other[i], 500, "grant edge waiting pairs");
    wait_cycles(30);
    foreach (other[i])
      if (other[i].first_valid_edge >= 0)
        fail("grant edge: a waiting pair was dispatched while the lock it overlaps is held");
    backend.retire_now(first.tag, core_edge + 2);
    backend.retire_now(second.tag, core_edge + 3);
    foreach (other[i])
      expect_dispatch(other[i], "grant edge after release");
    drain(800, "grant edge");

    // More overlapping commands than held entries
    first  = host.make(23, 8'h05, 1, 5, 64'h7000, 255);
    second = host.make(23, 8'h01, 2, 5, 64'h7000, 255);
    first.hold_in_backend  = 1'b1;
    second.hold_in_backend = 1'b1;
    host.write(first);
    host.write(second);
    ring(23);
    expect_dispatch(second, "held list lock");
    other.delete();
    for (int i = 0; i < 24; i++)
      other.push_back(submit(24 + i % 2, 8'h02, 0, 5, 64'h7000 + 8 * i, 3));
    for (int i = 0; i < 4; i++)
      other.push_back(submit(26, 8'h02, 0, 5, 64'hF000 + i, 0));
    ring(24);
    ring(25);
    ring(26);
    wait_cycles(300);
    for (int i = 0; i < 24; i++)
      if (other[i].first_valid_edge >= 0)
        fail("held list: a command overlapping a held lock was dispatched");
    backend.retire_now(first.tag, core_edge + 2);
    backend.retire_now(second.tag, core_edge + 3);
    foreach (other[i])
      expect_dispatch(other[i], "held list after release");
    drain(800, "held list full");

    // Missing and failed fused commands
    first  = submit(25, 8'h05, 1, 2, 64'h5000, 0);
    other.delete();
    other.push_back(submit(25, 8'h01, 0, 2, 64'h5100, 0));
    other.push_back(submit(25, 8'h01, 2, 2, 64'h5200, 0));
    other.push_back(submit(25, 8'h05, 1, 2, 64'h5300, 0));
    other.push_back(submit(25, 8'h05, 1, 2, 64'h5400, 0));
    other.push_back(submit(25, 8'h01, 2, 2, 64'h5400, 0));
    ring(25);
    expect_completion(first, ST_MISSING_FUSED, "first half followed by a plain command");
    expect_dispatch(other[0], "plain command after a first half");
    expect_completion(other[1], ST_MISSING_FUSED, "second half alone");
    expect_completion(other[2], ST_MISSING_FUSED, "first half followed by a first half");
    expect_dispatch(other[4], "pair after a lost first half");
    drain(500, "missing fused");

    // Pair split across fetches with other SQs in between
    first = submit(26, 8'h05, 1, 6, 64'h6000, 3);
    ring(26);
    wait_accepted(first, 500, "split pair first half");
    for (int i = 0; i < 6; i++)
      void'(submit(27, 8'h02, 0, 6, 64'h6100 + i, 0));
    ring(27);
    wait_cycles(40);
    second = submit(26, 8'h01, 2, 6, 64'h6000, 3);
    ring(26);
    expect_dispatch(second, "split pair");
    drain(500, "split pair");

    // A locked pair purged before dispatch releases its lock, more times than
    // there are locks
    for (int round = 0; round < range_locks + 3; round++) begin
      sqf_command write;
      backend.force_cmd_ready_low = 1'b1;
      blocker.delete();
      for (int i = 0; i < 3; i++)
        blocker.push_back(submit(27, 8'h02, 0, 7, 64'h9000 + i, 0));
      first  = submit(27, 8'h05, 1, 8, 64'h8000, 63);
      second = submit(27, 8'h01, 2, 8, 64'h8000, 63);
      ring(27);
      wait_accepted(second, 500, "locked pair");
      wait_cycles(12);
      purge_run(PURGE_ABORT, 27, first.cid, 0, scan_done_edge, done_edge);
      backend.force_cmd_ready_low = 1'b0;
      wait_resolved(first, 500, "aborted locked pair");
      wait_resolved(second, 500, "aborted locked pair");
      write = submit(26, 8'h01, 0, 8, 64'h8010, 0);
      ring(26);
      expect_dispatch(write, $sformatf("write after locked pair abort %0d", round));
      drain(800, "locked pair abort");
    end

    create_sq(28, ring_base(28), 64, 8, 0);
    create_sq(29, ring_base(29), 64, 1, 1);
    create_sq(30, ring_base(30), 64, 8, 2);
    create_sq(31, ring_base(31), 64, 8, 3);
    replay_grant_bypass(28, 29);
    replay_prior_overlap(30, 28);
    replay_held_overflow(30, 31);
    replay_pair_wakeup(28, 30, 29);
    waiting_pair_quiet(20, 21, 22);
    reentered_pair_abort(20, 21, 22);
    for (int round = 0; round < 3; round++)
      staging_full(round);
    for (int round = 0; round < 4; round++)
      staging_drop_reuse(round);

    // Halves that name two namespaces fail as a pair, and an invalid NSID
    // still ends its own half with 0x0B
    for (int order = 0; order < 2; order++) begin
      first  = submit(25, 8'h05, 1, 1 + order, 64'h5800, 7);
      second = submit(25, 8'h01, 2, 2 - order, 64'h5800, 7);
      ring(25);
      expect_completion(first, ST_FAILED_FUSED, $sformatf("first half in namespace %0d, second in %0d", 1 + order, 2 - order));
      expect_completion(second, ST_FAILED_FUSED, $sformatf("second half in namespace %0d, first in %0d", 2 - order, 1 + order));
    end
    first  = submit(25, 8'h05, 1, 1, 64'h5900, 7);
    second = submit(25, 8'h01, 2, 40, 64'h5900, 7);
    ring(25);
    expect_completion(second, ST_INVALID_NS, "second half with an invalid NSID");
    expect_completion(first, ST_FAILED_FUSED, "first half beside an invalid NSID");
    first  = submit(25, 8'h05, 1, 0, 64'h5A00, 7);
    second = submit(25, 8'h01, 2, 2, 64'h5A00, 7);
    ring(25);
    expect_completion(first, ST_INVALID_NS, "first half with an invalid NSID");
    expect_completion(second, ST_FAILED_FUSED, "second half beside an invalid NSID");
    drain(500, "halves in two namespaces");
    finish_traffic("fused");
  endtask

  // ===========================================================================
  // 4. Reservation conflicts and invalid namespaces
  // ===========================================================================

  task automatic test_reservation();
    int opcodes [11] = '{8'h00, 8'h01, 8'h02, 8'h04, 8'h05, 8'h08, 8'h09, 8'h0C, 8'h19, 8'h06, 8'h18};
    int nsids [5] = '{0, 33, 34, 32'hFFFF_FFFF, 32'h8000_0001};
    sqf_command first;
    sqf_command second;
    sqf_command copy;
    int      count;

    start_block();
    host.latency_min = 10;
    host.latency_max = 30;
    for (int h = 0; h < 8; h++)
      create_sq(40 + h, ring_base(40 + h), 256, 16, h);

    // Namespace k+1 gets type k, holder host 1, registrants hosts 2 and 3
    for (int kind = 0; kind < 8; kind++)
      set_reservation(kind + 1, kind, 1, 8'b0000_1100);
    wait_cycles(40);

    // Copy belongs to the write group: a conflict for hosts other than the
    // holder under Write Exclusive (namespace 2), none for the holder
    copy = submit(40, 8'h19, 0, 2, 64'h8_0000, 0);
    ring(40);
    expect_completion(copy, ST_RESV_CONFLICT, "Copy from a non-holder under Write Exclusive");
    copy = submit(41, 8'h19, 0, 2, 64'h8_0000, 0);
    ring(41);
    expect_dispatch(copy, "Copy from the holder under Write Exclusive");
    drain(500, "Copy under Write Exclusive");

    count = 0;
    for (int kind = 0; kind < 8; kind++) begin
      for (int h = 0; h < 8; h++) begin
        foreach (opcodes[i]) begin
          void'(submit(40 + h, opcodes[i], 0, kind + 1, 64'h1_0000 * longint'(kind) + 64 * longint'(h * 16 + i), 3));
          count++;
        end
      end
      for (int h = 0; h < 8; h++)
        ring(40 + h);
      drain(2000, $sformatf("reservation type %0d", kind));
    end

    // Pairs: conflict on the write only (types 1, 3, 5) or on both halves
    for (int kind = 1; kind < 7; kind++) begin
      for (int h = 0; h < 8; h++) begin
        first  = submit(40 + h, 8'h05, 1, kind + 1, 64'h20_0000 + 64 * longint'(kind * 8 + h), 7);
        second = submit(40 + h, 8'h01, 2, kind + 1, 64'h20_0000 + 64 * longint'(kind * 8 + h), 7);
        ring(40 + h);
      end
      drain(2000, $sformatf("reservation pairs type %0d", kind));
    end

    // Conflict on the first half only: the holder's compare passes but a
    // registrant-only type lets no non-registrant read
    set_reservation(9, 4, 0, 8'b0000_0001);
    wait_cycles(40);
    for (int h = 1; h < 8; h++) begin
      first  = submit(40 + h, 8'h05, 1, 9, 64'h30_0000 + 64 * h, 7);
      second = submit(40 + h, 8'h01, 2, 9, 64'h30_0000 + 64 * h, 7);
      ring(40 + h);
    end
    drain(2000, "reservation first half");

    // Invalid namespaces
    foreach (nsids[i])
      void'(submit(41, 8'h02, 0, nsids[i], 64'h40_0000 + i, 0));
    void'(submit(41, 8'h02, 0, 32, 64'h40_0100, 0));
    void'(submit(41, 8'h00, 0, 0, 0, 0));
    ring(41);
    drain(2000, "invalid namespace");

    // Reservation changed between batches
    set_reservation(2, 0, 0, 0);
    set_reservation(3, 1, 5, 0);
    wait_cycles(40);
    for (int h = 0; h < 8; h++) begin
      void'(submit(40 + h, 8'h01, 0, 2, 64'h50_0000 + h, 0));
      void'(submit(40 + h, 8'h01, 0, 3, 64'h50_1000 + h, 0));
      ring(40 + h);
    end
    drain(2000, "reservation change");
    // Completion queue full: conflicts pile up while cpl_ready is low
    cpl_ready_percent = 0;
    for (int i = 0; i < 48; i++)
      void'(submit(40 + i % 8, 8'h01, 0, 3, 64'h60_0000 + i, 0));
    for (int h = 0; h < 8; h++)
      ring(40 + h);
    wait_cycles(600);
    cpl_ready_percent = 100;
    drain(2000, "completion queue full");
    $display("reservation: %0d plain commands checked", count);

    // Every namespace, holder bit and registrant bit, each seen at 0 and 1
    for (int round = 0; round < 4; round++) begin
      for (int n = 0; n < NAMESPACES; n++) begin
        case (round)
          0: set_reservation(n + 1, 2, n % 8, 8'h00);
          1: set_reservation(n + 1, 6, 7 - n % 8, 8'hFF);
          2: set_reservation(n + 1, 6, n % 8, 8'h00);
          default: set_reservation(n + 1, 1, 7 - n % 8, 8'h00);
        endcase
      end
      wait_cycles(40);
      for (int n = 0; n < NAMESPACES; n++)
        for (int h = 0; h < 8; h++)
          void'(submit(40 + h, 8'h01, 0, n + 1, 64'h70_0000 + 64 * longint'(n * 8 + h), 0));
      for (int h = 0; h < 8; h++)
        ring(40 + h);
      drain(3000, $sformatf("reservation of every namespace, round %0d", round));
    end
    finish_traffic("reservation");
  endtask

  // ===========================================================================
  // 5. Aborts in each place and requests that meet
  // ===========================================================================

  task automatic test_abort();
    sqf_command first;
    sqf_command second;
    sqf_command plain;
    sqf_command list [$];
    sqf_command blocker [$];
    sqf_purge   previous;
    longint     scan_done_edge;
    longint     done_edge;

    start_block();
    host.latency_min = 10;
    host.latency_max = 20;
    for (int sq = 60; sq < 68; sq++)
      create_sq(sq, ring_base(sq), 64, 8, sq % 8);
    pair_reentry_at_drop();

    // First half waiting in the holder, second half not yet written. The
    // waiting first half holds the abort's fence, so a second half written
    // after the scan still meets it.
    for (int named = 0; named < 2; named++) begin
      first = submit(60, 8'h05, 1, 3, 64'h100, 7);
      ring(60);
      wait_accepted(first, 500, "holder abort");
      wait_cycles(10);
      second = host.make(60, 8'h01, 2, 3, 64'h100, 7);
      if (named) begin
        fork
          purge_run(PURGE_ABORT, 60, second.cid, 0, scan_done_edge, done_edge);
          begin
            wait_cycles(SCAN_CYCLES + 200);
            host.write(second);
            ring(60);
          end
        join
        expect_completion(second, ST_ABORTED, "abort of a second half written after the scan");
        expect_completion(first, ST_FAILED_FUSED, "first half of an aborted second half");
      end
      else begin
        purge_run(PURGE_ABORT, 60, first.cid, 0, scan_done_edge, done_edge);
        host.write(second);
        ring(60);
        expect_completion(first, ST_ABORTED, "abort of a waiting first half");
        expect_completion(second, ST_FAILED_FUSED, "second half of an aborted first half");
      end
      drain(800, "holder abort");
    end

    // Second half fetched but still in the host DMA
    for (int named = 0; named < 2; named++) begin
      list.delete();
      first  = host.make(61, 8'h05, 1, 3, 64'h200, 7);
      second = host.make(61, 8'h01, 2, 3, 64'h200, 7);
      list.push_back(first);
      list.push_back(second);
      fetch_and_hold(list, 61);
      release_sqes_at(core_edge + 2, 1);
      wait_accepted(first, 200, "fetch in flight abort");
      wait_cycles(8);
      fork
        purge_run(PURGE_ABORT, 61, named ? second.cid : first.cid, 0, scan_done_edge, done_edge);
        begin
          wait_cycles(700);
          host.budget = -1;
          host.hold   = 1'b0;
        end
      join
      if (named) begin
        expect_completion(second, ST_ABORTED, "abort of a second half in the host DMA");
        expect_completion(first, ST_FAILED_FUSED, "first half of an aborted second half");
      end
      else begin
        expect_completion(first, ST_ABORTED, "abort of a first half, second half in the host DMA");
        expect_completion(second, ST_FAILED_FUSED, "second half of an aborted first half");
      end
      drain(800, "fetch in flight abort");
    end

    // Halves in two namespaces, the second half in the host DMA, and a
    // namespace reset of either NSID. The second half arrives after the scan
    // or as it starts, so the reset meets either half first. The last two
    // pairs have one invalid NSID, which the fence rule overrides.
    for (int variant = 0; variant < 10; variant++) begin
      int first_nsid;
      int second_nsid;
      int reset_nsid;
      first_nsid  = 1 + variant % 2;
      second_nsid = 3 - first_nsid;
      reset_nsid  = (variant / 2 % 2) ? second_nsid : first_nsid;
      if (variant >= 8) begin
        first_nsid  = (variant == 8) ? 1 : 40;
        second_nsid = (variant == 8) ? 40 : 1;
        reset_nsid  = 1;
      end
      list.delete();
      first  = host.make(61, 8'h05, 1, first_nsid, 64'h280, 7);
      second = host.make(61, 8'h01, 2, second_nsid, 64'h280, 7);
      list.push_back(first);
      list.push_back(second);
      fetch_and_hold(list, 61);
      release_sqes_at(core_edge + 2, 1);
      wait_accepted(first, 200, "namespace reset of a split pair");
      wait_cycles(8);
      previous = model.purge;
      fork
        purge_run(PURGE_NS_RESET, 0, 0, reset_nsid, scan_done_edge, done_edge);
        begin
          while (!purge_started(previous))
            wait_cycles(1);
          if (variant < 4)
            wait_cycles(700);
          host.budget = -1;
          host.hold   = 1'b0;
        end
      join
      if (reset_nsid == first_nsid) begin
        expect_completion(first, ST_ABORTED, $sformatf("namespace reset %0d of a first half, second half in namespace %0d", reset_nsid, second_nsid));
        expect_completion(second, ST_FAILED_FUSED, $sformatf("second half in namespace %0d of a reset first half", second_nsid));
      end
      else begin
        expect_completion(second, ST_ABORTED, $sformatf("namespace reset %0d of a second half, first half in namespace %0d", reset_nsid, first_nsid));
        expect_completion(first, ST_FAILED_FUSED, $sformatf("first half in namespace %0d of a reset second half", first_nsid));
      end
      drain(800, "namespace reset of a split pair");
    end

    // Pair in the check pipeline: the abort lands around its second half
    for (int delay = 0; delay < 6; delay++) begin
      list.delete();
      first  = host.make(62, 8'h05, 1, 3, 64'h300, 7);
      second = host.make(62, 8'h01, 2, 3, 64'h300, 7);
      list.push_back(first);
      list.push_back(second);
      fetch_and_hold(list, 62);
      reg_write(REG_PURGE_SQ_CID, (62 << 16) | (delay % 2 ? second.cid : first.cid));
      fork
        begin
          int resp;
          purge_write_kind  = PURGE_ABORT;
          purge_write_sq    = 62;
          purge_write_cid   = delay % 2 ? second.cid : first.cid;
          purge_write_nsid  = 0;
          purge_write_armed = 1'b1;
          axi_write(REG_PURGE_CTRL, PURGE_ABORT, resp);
        end
        begin
          wait_cycles(delay);
          host.budget = 2;
          host.hold   = 1'b0;
        end
      join
      purge_wait_done();
      host.budget = -1;
      drain(800, "pipeline abort");
    end

    // Pair in the ready queue behind commands stalled by the back end
    for (int named = 0; named < 2; named++) begin
      backend.force_cmd_ready_low = 1'b1;
      blocker.delete();
      for (int i = 0; i < 3; i++)
        blocker.push_back(submit(63, 8'h02, 0, 4, 64'h400 + i, 0));
      first  = submit(63, 8'h05, 1, 3, 64'h400, 7);
      second = submit(63, 8'h01, 2, 3, 64'h400, 7);
      ring(63);
      wait_accepted(second, 500, "ready queue abort");
      wait_cycles(12);
      purge_run(PURGE_ABORT, 63, named ? second.cid : first.cid, 0, scan_done_edge, done_edge);
      backend.force_cmd_ready_low = 1'b0;
      drain(800, "ready queue abort");
    end

    // Command and pair held in the be_cmd_ output register
    for (int pair = 0; pair < 2; pair++) begin
      backend.force_cmd_ready_low = 1'b1;
      if (pair) begin
        first  = submit(64, 8'h05, 1, 3, 64'h500, 7);
        second = submit(64, 8'h01, 2, 3, 64'h500, 7);
        plain  = first;
      end
      else begin
        plain = submit(64, 8'h01, 0, 3, 64'h500, 7);
      end
      ring(64);
      while (plain.first_valid_edge < 0 && !failed)
        wait_cycles(1);
      wait_cycles(4);
      purge_run(PURGE_ABORT, 64, plain.cid, 0, scan_done_edge, done_edge);
      wait_cycles(20);
      if (plain.purge_valid_edge >= 0)
        fail("purge request offered before the command's be_cmd_ handshake");
      backend.force_cmd_ready_low = 1'b0;
      wait_resolved(plain, 500, "abort in the output register");
      if (plain.purge_edge < 0)
        fail("command aborted in the output register was not purged after its handshake");
      if (pair) begin
        wait_resolved(second, 500, "pair aborted in the output register");
        if (second.purge_edge < 0)
          fail("second half of a pair aborted in the output register was not purged");
      end
      drain(800, "output register abort");
    end

    // Pair in the back end, each half named
    for (int named = 0; named < 2; named++) begin
      first  = host.make(65, 8'h05, 1, 3, 64'h600, 7);
      second = host.make(65, 8'h01, 2, 3, 64'h600, 7);
      first.hold_in_backend  = 1'b1;
      second.hold_in_backend = 1'b1;
      host.write(first);
      host.write(second);
      ring(65);
      expect_dispatch(second, "back-end pair");
      purge_run(PURGE_ABORT, 65, named ? second.cid : first.cid, 0, scan_done_edge, done_edge);
      wait_resolved(first, 500, "back-end pair abort");
      wait_resolved(second, 500, "back-end pair abort");
      if (first.purge_edge < 0 || second.purge_edge < 0)
        fail("abort of one half of a pair in the back end did not purge both");
      else if (named)
        check_partner_purge(second, first);
      else
        check_partner_purge(first, second);
      drain(800, "back-end pair abort");
    end

    test_retire_races();
    test_meet_fence_reservation();
    finish_traffic("abort");
  endtask

  // abort_pair_reentry_drop.txt: a held command and a waiting pair wait on
  // one lock. The held command re-enters first, and the scan drops it in the
  // cycle that the pair re-enters. Tags are bound in order from 0 after
  // reset, so the lock pair takes tags 0 and 1 and the held command tag 2.
  task automatic pair_reentry_at_drop();
    sqf_command lock_first;
    sqf_command lock_second;
    sqf_command held;
    sqf_command pair [2];
    sqf_purge   previous;
    longint     scan_done_edge;
    longint     done_edge;

    lock_in_backend(60, 64'h100, 7, lock_first, lock_second);
    if (lock_first.tag != 0 || lock_second.tag != 1)
      fail($sformatf("pair re-entry at a drop: lock pair on tags %0d and %0d, expected 0 and 1",
                     lock_first.tag, lock_second.tag));
    held = submit(61, 8'h01, 0, 1, 64'h100, 0);
    ring(61);
    wait_accepted(held, 500, "pair re-entry at a drop, held command");
    pair[0] = submit(62, 8'h05, 1, 1, 64'h104, 0);
    pair[1] = submit(62, 8'h01, 2, 1, 64'h104, 0);
    ring(62);
    wait_accepted(pair[1], 500, "pair re-entry at a drop, waiting pair");
    wait_cycles(20);
    backend.retire_now(lock_first.tag, core_edge + 1);
    wait_cycles(10);

    // The pair re-enters three cycles after the retire that releases the
    // lock, and the drop is one cycle before its cpl_valid, so the retire is
    // placed four edges before the action edge of tag 2
    previous = model.purge;
    fork
      purge_run(PURGE_ABORT, 61, held.cid, 0, scan_done_edge, done_edge);
      begin
        while (!purge_started(previous))
          wait_cycles(1);
        backend.retire_now(lock_second.tag, model.purge.action_edge(2) - 4);
      end
    join
    expect_completion(held, ST_ABORTED, "pair re-entry at a drop, held command");
    if (held.cpl_valid_edge != model.purge.action_edge(2))
      fail($sformatf("pair re-entry at a drop: held command dropped at S+%0d, tag 2 drops at S+%0d",
                     held.cpl_valid_edge - model.purge.scan_start, 2 * 2 + SCAN_TO_ACTION));
    expect_dispatch(pair[1], "pair re-entered at a drop");
    drain(800, "pair re-entry at a drop");
  endtask

  // The partner lane trails the main lane by one cycle, so with the purge
  // port free the other half of a pair in the back end is requested one edge
  // after the named half, whose own edge the model checks
  function automatic void check_partner_purge(sqf_command named, sqf_command partner);
    if (partner.purge_valid_edge != named.purge_valid_edge + 1)
      fail($sformatf("back-end pair abort: purge of tag %0d at edge %0d, of its partner on tag %0d at edge %0d",
                     named.tag, named.purge_valid_edge, partner.tag, partner.purge_valid_edge));
  endfunction

  // A purge newer than the one given has been started
  function automatic bit purge_started(sqf_purge previous);
    return !purge_write_armed && model.purge != previous;
  endfunction

  // Wait for a purge started outside purge_run
  task automatic purge_wait_done();
    int data;
    int resp;
    int guard;
    guard = 0;
    do begin
      axi_read(REG_PURGE_CTRL, data, resp);
      guard++;
      if (guard > 4000)
        fail("purge never done");
    end while (!data[2]);
    if (model.purge != null) begin
      model.purge.done_poll_edge = axi_r_edge;
      model.purge.done_seen      = 1'b1;
    end
  endtask

  // Retire racing a pending and an offered purge
  task automatic test_retire_races();
    sqf_command list [$];
    sqf_command low;
    sqf_command high;
    sqf_purge   previous;
    longint     scan_done_edge;
    longint     done_edge;
    for (int round = 0; round < 4; round++) begin
      list.delete();
      for (int i = 0; i < 2; i++) begin
        list.push_back(host.make(66, 8'h01, 0, 12, 64'h700 + 16 * i, 3));
        list[i].hold_in_backend = 1'b1;
        host.write(list[i]);
      end
      ring(66);
      expect_dispatch(list[1], "retire race setup");
      if ({list[0].tag % SCAN_ADDRESSES, list[0].tag / SCAN_ADDRESSES} < {list[1].tag % SCAN_ADDRESSES, list[1].tag / SCAN_ADDRESSES}) begin
        low  = list[0];
        high = list[1];
      end
      else begin
        low  = list[1];
        high = list[0];
      end
      backend.purge_ready_percent = 0;
      previous = model.purge;
      fork
        purge_run(PURGE_NS_RESET, 0, 0, 12, scan_done_edge, done_edge);
        begin
          while (!purge_started(previous))
            wait_cycles(1);
          while (core_edge < model.purge.action_edge(high.tag) + 3)
            wait_cycles(1);
          // The lower tag's purge is offered, the higher one queued behind it
          if (round % 2 == 0)
            backend.retire_now(high.tag, core_edge + 1);
          else
            backend.retire_now(low.tag, core_edge + 1);
          wait_cycles(6);
          backend.purge_ready_percent = 100;
        end
      join
      wait_resolved(low, 500, "retire race");
      wait_resolved(high, 500, "retire race");
      if (round % 2 == 0 && high.purge_valid_edge >= 0)
        fail("retire of a tag with a pending purge did not cancel the purge");
      if (round % 2 == 1 && low.purge_edge < 0)
        fail("purge offered when its tag retired did not complete its handshake");
      drain(800, "retire race");
    end
    backend.purge_ready_percent = 100;
  endtask

  // Reservation conflict and fence on one command
  task automatic test_meet_fence_reservation();
    sqf_command list [$];
    sqf_purge   previous;
    longint     scan_done_edge;
    longint     done_edge;
    set_reservation(13, 2, 7, 0);
    wait_cycles(40);
    list.delete();
    for (int i = 0; i < 4; i++)
      list.push_back(host.make(67, 8'h01, 0, 13, 64'h800 + i, 0));
    fetch_and_hold(list, 67);
    previous = model.purge;
    fork
      purge_run(PURGE_NS_RESET, 0, 0, 13, scan_done_edge, done_edge);
      begin
        while (!purge_started(previous))
          wait_cycles(1);
        host.hold = 1'b0;
      end
    join
    foreach (list[i])
      expect_completion(list[i], ST_ABORTED, "fence and reservation conflict on one command");
    drain(800, "fence and reservation");
  endtask

  // ===========================================================================
  // 6. Resets of each domain alone in traffic
  // ===========================================================================

  task automatic test_reset();
    sqf_command first;
    sqf_command second;
    longint scan_done_edge;
    longint done_edge;
    longint stop_edge;
    longint accepted_before;
    longint first_db_edge;
    int     data;
    int     resp;
    int     guard;

    start_block();
    host.latency_min = 20;
    host.latency_max = 60;
    for (int sq = 70; sq < 78; sq++)
      create_sq(sq, ring_base(sq), 64, 4, sq % 8);

    // Doorbell reset alone: the core keeps running
    stop_edge = core_edge + 1500;
    fork
      feed(70, 8, 4, stop_edge, 1, 8);
    join_none
    wait_cycles(500);
    accepted_before = accepted_total;
    present_in_reset = 1'b1;
    db_reset_assert();
    repeat (12) @(db_tick);
    if (accepted_total == accepted_before)
      fail("SQE stream stopped during a doorbell reset");
    db_reset_release();
    present_in_reset = 1'b0;
    model.doorbells_lost();
    wait_cycles(200);
    for (int sq = 70; sq < 78; sq++)
      ring(sq);
    while (core_edge < stop_edge)
      wait_cycles(16);
    finish_traffic("doorbell reset");

    // Core reset alone in traffic, with transfers offered through it
    stop_edge = core_edge + 800;
    fork
      feed(70, 8, 4, stop_edge, 1, 8);
    join_none
    wait_cycles(400);

    // Locks held, a first half waiting and a scan running when the reset comes
    for (int i = 0; i < 3; i++) begin
      first  = host.make(75 + i, 8'h05, 1, 9, 64'h9000 + 64 * i, 15);
      second = host.make(75 + i, 8'h01, 2, 9, 64'h9000 + 64 * i, 15);
      first.hold_in_backend  = 1'b1;
      second.hold_in_backend = 1'b1;
      host.write(first);
      host.write(second);
      ring(75 + i);
    end
    void'(submit(74, 8'h05, 1, 9, 64'hA000, 7));
    ring(74);
    expect_dispatch(second, "pair before the core reset");
    reg_write(REG_PURGE_NSID, 10);
    purge_write_kind  = PURGE_NS_RESET;
    purge_write_sq    = 0;
    purge_write_cid   = 0;
    purge_write_nsid  = 10;
    purge_write_armed = 1'b1;
    axi_write(REG_PURGE_CTRL, PURGE_NS_RESET, resp);
    wait_cycles(100);

    present_in_reset = 1'b1;
    core_reset_assert();
    wait_cycles(10);

    // Accesses waiting for the first cycle after the reset: a read of ID, a
    // doorbell for an SQ that the reset disabled
    axi_read_busy = 1'b1;
    axi_araddr    = REG_ID;
    axi_arvalid = 1'b1;
    host.ring_raw(70, 3);
    core_reset_release();
    present_in_reset = 1'b0;
    guard = 0;
    while (!axi_ar_hs) begin
      @(cfg_tick);
      guard++;
      if (guard > 20)
        fail("read offered through the core reset not taken");
    end
    if (cfg_edges_after_reset > 4)
      fail($sformatf("read offered through the core reset taken at config edge %0d", cfg_edges_after_reset));
    axi_arvalid = 1'b0;
    while (!axi_r_hs)
      @(cfg_tick);
    if (axi_rdata_sample != ID_VALUE || axi_rresp_sample != RESP_OKAY)
      fail("first read after the core reset returned the wrong data");
    axi_read_busy = 1'b0;

    // Write on the first config edge after the reset
    core_reset_assert();
    wait_cycles(10);
    axi_write_busy = 1'b1;
    axi_awaddr     = REG_SQ_SELECT;
    axi_wdata   = 32'h5A;
    axi_awvalid = 1'b1;
    axi_wvalid  = 1'b1;
    core_reset_release();
    present_in_reset = 1'b0;
    while (!axi_write_hs)
      @(cfg_tick);
    if (cfg_edges_after_reset > 4)
      fail($sformatf("write offered through the core reset taken at config edge %0d", cfg_edges_after_reset));
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    while (!axi_b_hs)
      @(cfg_tick);
    axi_write_busy = 1'b0;
    reg_expect(REG_SQ_SELECT, 32'h5A, 32'hFFFF_FFFF, "write on the first config edge after reset");

    // Every register cleared, SQ enables cleared
    reg_expect(REG_SQ_CONFIG, 0, 32'hFFFF_FFFF, "SQ_CONFIG after reset");
    reg_expect(REG_PURGE_NSID, 0, 32'hFFFF_FFFF, "PURGE_NSID after reset");
    reg_expect(REG_NS_RESV, 0, 32'hFFFF_FFFF, "NS_RESERVATION after reset");
    reg_expect(REG_PURGE_CTRL, 0, 32'hFFFF_FFFF, "PURGE_CONTROL after reset");
    for (int sq = 70; sq < 74; sq++) begin
      reg_write(REG_SQ_SELECT, sq);
      reg_expect(REG_SQ_FLAGS, 0, 32'hFFFF_FFFF, "SQ enable after reset");
    end
    for (int sq = 70; sq < 78; sq++)
      host.ring_raw(sq, 5);
    wait_cycles(300);

    // Traffic again after the SQs are created anew
    for (int sq = 70; sq < 78; sq++)
      create_sq(sq, ring_base(sq) + 64'h8_0000, 64, 4, sq % 8);
    for (int sq = 70; sq < 74; sq++) begin
      reg_write(REG_SQ_SELECT, sq);
      reg_write(REG_SQ_COMMAND, 3);
      sq_command_wait("read after reset");
      reg_expect(REG_SQ_STATUS, 0, 32'hFFFF_FFFF, "head and tail after create");
    end
    stop_edge = core_edge + 600;
    feed(70, 8, 4, stop_edge, 1, 8);
    finish_traffic("core reset");

    // Locks, the holder and the purge start clean after the reset
    for (int i = 0; i < 3; i++) begin
      first  = submit(75 + i, 8'h05, 1, 9, 64'h9000 + 64 * i, 15);
      second = submit(75 + i, 8'h01, 2, 9, 64'h9000 + 64 * i, 15);
      ring(75 + i);
      expect_dispatch(second, "pair after the core reset");
    end
    first  = submit(74, 8'h05, 1, 9, 64'hA000, 7);
    second = submit(74, 8'h01, 2, 9, 64'hA000, 7);
    ring(74);
    expect_dispatch(second, "pair after a first half lost in the reset");
    first = submit(73, 8'h05, 1, 9, 64'hB000, 7);
    ring(73);
    wait_accepted(first, 500, "first half after the reset");
    wait_cycles(10);
    purge_run(PURGE_ABORT, 73, first.cid, 0, scan_done_edge, done_edge);
    expect_completion(first, ST_ABORTED, "abort after the core reset");
    finish_traffic("purge after core reset");

    // Doorbell reset with a doorbell offered through it
    for (int sq = 70; sq < 72; sq++)
      for (int i = 0; i < 4; i++)
        void'(submit(sq, 8'h02, 0, 1, 64'h100 * i, 0));
    present_in_reset = 1'b1;
    db_reset_assert();
    repeat (8) @(db_tick);
    ring(70);
    ring(71);
    db_reset_release();
    present_in_reset = 1'b0;
    first_db_edge = db_edge;
    while (host.doorbells.size() > 1 && db_edge < first_db_edge + 20)
      @(db_tick);
    if (host.doorbells.size() > 1)
      fail("doorbell offered through a doorbell reset not taken soon after");
    finish_traffic("doorbell after doorbell reset");
  endtask

  // ===========================================================================
  // 7. Doorbells
  // ===========================================================================

  task automatic test_doorbell();
    longint stop_edge;
    sqf_command list [$];

    start_block();
    host.latency_min = 10;
    host.latency_max = 40;
    create_sq(80, ring_base(80), 32, 1, 0);
    create_sq(81, ring_base(81), 16, 4, 1);
    create_sq(82, ring_base(82), 16, 0, 2);
    create_sq(83, ring_base(83), 8, 255, 3);

    // One doorbell per SQE on small rings, so doorbells and fetches of one SQ
    // meet in the SQ state pipeline
    stop_edge = core_edge + 3000;
    while (core_edge < stop_edge && !failed) begin
      for (int sq = 80; sq < 84; sq++) begin
        if (host.space(sq) >= 1 && random.chance(60)) begin
          void'(submit(sq, 8'h02, 0, 1, longint'(random.range(0, 4095)), 0));
          ring(sq);
        end
      end
      wait_cycles(random.range(0, 3));
    end
    finish_traffic("doorbell stress");

    // Doorbells for an SQ never created and for a deleted SQ
    host.ring_raw(200, 7);
    host.ring_raw(201, 1);
    delete_sq(81);
    host.ring_raw(81, 9);
    wait_cycles(300);
    reg_write(REG_SQ_SELECT, 81);
    reg_expect(REG_SQ_FLAGS, 0, 32'h1, "deleted SQ enable");

    // A deleted SQ created again starts from head and tail 0
    create_sq(81, ring_base(81) + 64'h10000, 16, 4, 1);
    for (int i = 0; i < 6; i++)
      void'(submit(81, 8'h02, 0, 1, i, 0));
    ring(81);
    finish_traffic("recreated SQ");

    // Tail beyond the ring is discarded
    host.ring_raw(82, 16);
    host.ring_raw(82, 40);
    wait_cycles(200);
    for (int i = 0; i < 3; i++)
      void'(submit(82, 8'h02, 0, 1, i, 0));
    ring(82);
    finish_traffic("tail beyond the ring");
    reg_write(REG_SQ_SELECT, 82);
    reg_write(REG_SQ_COMMAND, 3);
    sq_command_wait("read");
    reg_expect(REG_SQ_STATUS, (host.write_index[82] << 16) | model.sq_head[82], 32'hFFFF_FFFF, "SQ_STATUS after traffic");
  endtask

  // ===========================================================================
  // 8. Register file
  // ===========================================================================

  task automatic test_axi();
    int data;
    int resp;
    int unmapped [12] = '{12'h008, 12'h00C, 12'h02C, 12'h030, 12'h03C, 12'h04C, 12'h050,
                          12'h0FC, 12'h180, 12'h1FC, 12'h800, 12'hFFC};
    longint scan_done_edge;
    longint done_edge;
    sqf_command list [$];

    start_block();

    // Reset values
    reg_expect(REG_SQ_SELECT, 0, 32'hFFFF_FFFF, "SQ_SELECT reset");
    reg_expect(REG_SQ_BASE_LO, 0, 32'hFFFF_FFFF, "SQ_BASE_LO reset");
    reg_expect(REG_SQ_BASE_HI, 0, 32'hFFFF_FFFF, "SQ_BASE_HI reset");
    reg_expect(REG_SQ_CONFIG, 0, 32'hFFFF_FFFF, "SQ_CONFIG reset");
    reg_expect(REG_SQ_COMMAND, 0, 32'hFFFF_FFFF, "SQ_COMMAND reset");
    reg_expect(REG_SQ_STATUS, 0, 32'hFFFF_FFFF, "SQ_STATUS reset");
    reg_expect(REG_SQ_FLAGS, 0, 32'hFFFF_FFFF, "SQ_FLAGS reset");
    reg_expect(REG_PURGE_SQ_CID, 0, 32'hFFFF_FFFF, "PURGE_SQ_CID reset");
    reg_expect(REG_PURGE_NSID, 0, 32'hFFFF_FFFF, "PURGE_NSID reset");
    reg_expect(REG_PURGE_CTRL, 0, 32'hFFFF_FFFF, "PURGE_CONTROL reset");
    for (int n = 0; n < NAMESPACES; n++)
      reg_expect(REG_NS_RESV + 4 * n, 0, 32'hFFFF_FFFF, "NS_RESERVATION reset");

    // Writable fields and reserved bits
    reg_write(REG_SQ_SELECT, 32'hFFFF_FFFF);
    reg_expect(REG_SQ_SELECT, 32'hFF, 32'hFFFF_FFFF, "SQ_SELECT field");
    reg_write(REG_SQ_BASE_LO, 32'hFFFF_FFFF);
    reg_expect(REG_SQ_BASE_LO, 32'hFFFF_F000, 32'hFFFF_FFFF, "SQ_BASE_LO field");
    reg_write(REG_SQ_BASE_HI, 32'hA5C3_0F96);
    reg_expect(REG_SQ_BASE_HI, 32'hA5C3_0F96, 32'hFFFF_FFFF, "SQ_BASE_HI field");
    reg_write(REG_SQ_CONFIG, 32'hFFFF_FFFF);
    reg_expect(REG_SQ_CONFIG, 32'h07FF_FFFF, 32'hFFFF_FFFF, "SQ_CONFIG fields");
    reg_write(REG_PURGE_SQ_CID, 32'hFFFF_FFFF);
    reg_expect(REG_PURGE_SQ_CID, 32'h00FF_FFFF, 32'hFFFF_FFFF, "PURGE_SQ_CID fields");
    reg_write(REG_PURGE_NSID, 32'h1234_5678);
    reg_expect(REG_PURGE_NSID, 32'h1234_5678, 32'hFFFF_FFFF, "PURGE_NSID field");
    for (int n = 0; n < NAMESPACES; n++)
      reg_write(REG_NS_RESV + 4 * n, 32'hFFFF_FFFF - n);
    for (int n = 0; n < NAMESPACES; n++)
      reg_expect(REG_NS_RESV + 4 * n, (32'hFFFF_FFFF - n) & 32'h0000_FF77, 32'hFFFF_FFFF, "NS_RESERVATION fields");
    for (int n = 0; n < NAMESPACES; n++)
      reg_write(REG_NS_RESV + 4 * n, 0);
    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");

    // A write and a read in progress at once
    for (int i = 0; i < 8; i++) begin
      int read_data;
      int read_resp;
      int write_resp;
      fork
        axi_write(REG_NS_RESV + 4 * i, 32'h0000_A500 + i, write_resp);
        axi_read(REG_NS_RESV + 4 * ((i + 4) % 8), read_data, read_resp);
      join
      if (write_resp != RESP_OKAY || read_resp != RESP_OKAY)
        fail("write and read at once answered with an error");
      if (i >= 4 && read_data != (32'h0000_A500 + (i + 4) % 8))
        fail($sformatf("read beside a write returned %08h", read_data));
    end
    for (int n = 0; n < 8; n++)
      reg_write(REG_NS_RESV + 4 * n, 0);

    // Unmapped addresses
    foreach (unmapped[i]) begin
      axi_read(unmapped[i], data, resp);
      if (resp != RESP_SLVERR || data != 0)
        fail($sformatf("read of unmapped %03h gave %08h with response %0d", unmapped[i], data, resp));
      axi_write(unmapped[i], 32'hFFFF_FFFF, resp);
      if (resp != RESP_SLVERR)
        fail($sformatf("write to unmapped %03h answered %0d", unmapped[i], resp));
    end
    reg_expect(REG_SQ_SELECT, 32'hFF, 32'hFFFF_FFFF, "SQ_SELECT after unmapped writes");
    reg_expect(REG_NS_RESV, 0, 32'hFFFF_FFFF, "NS_RESERVATION after unmapped writes");

    // Create, read and delete
    create_sq(7, ring_base(7), 32, 3, 5);
    reg_expect(REG_SQ_COMMAND, 1, 32'h8000_0003, "last command create");
    last_command_kept(1);
    reg_expect(REG_SQ_FLAGS, 1, 32'hFFFF_FFFF, "enable after create");
    reg_write(REG_SQ_COMMAND, 3);
    sq_command_wait("read");
    reg_expect(REG_SQ_COMMAND, 3, 32'h8000_0003, "last command read");
    reg_expect(REG_SQ_STATUS, 0, 32'hFFFF_FFFF, "status after create");
    host.latency_min = 10;
    host.latency_max = 20;
    for (int i = 0; i < 10; i++)
      void'(submit(7, 8'h02, 0, 1, i, 0));
    ring(7);
    drain(1000, "create");
    reg_write(REG_SQ_SELECT, 7);
    reg_write(REG_SQ_COMMAND, 3);
    sq_command_wait("read");
    reg_expect(REG_SQ_STATUS, (10 << 16) | 10, 32'hFFFF_FFFF, "status after ten SQEs");
    delete_sq(7);
    reg_expect(REG_SQ_COMMAND, 2, 32'h8000_0003, "last command delete");
    last_command_kept(2);
    reg_expect(REG_SQ_FLAGS, 0, 32'hFFFF_FFFF, "enable after delete");
    reg_write(REG_SQ_COMMAND, 3);
    sq_command_wait("read");
    reg_expect(REG_SQ_STATUS, (10 << 16) | 10, 32'hFFFF_FFFF, "ring state kept by delete");

    // Window registers rewritten right after a create: the create keeps the
    // values present when it was written. A second command while busy is
    // ignored with SLVERR, otherwise it is carried out.
    reg_write(REG_SQ_SELECT, 9);
    reg_write(REG_SQ_BASE_LO, 32'h0012_3000);
    reg_write(REG_SQ_BASE_HI, 32'h0000_0077);
    reg_write(REG_SQ_CONFIG, (4 << 24) | (2 << 16) | 15);
    reg_write(REG_SQ_COMMAND, 1);
    reg_write(REG_SQ_SELECT, 10);
    reg_write(REG_SQ_BASE_HI, 32'h0000_0099);
    reg_write(REG_SQ_CONFIG, (1 << 24) | (9 << 16) | 3);
    sq_command_wait("create");
    model.sq_create(9, 64'h77_0012_3000, 16, 2, 4);
    host.create(9, 64'h77_0012_3000, 16, 2, 4);
    reg_expect(REG_SQ_FLAGS, 0, 32'hFFFF_FFFF, "SQ selected after a create untouched");
    reg_write(REG_SQ_SELECT, 9);
    reg_expect(REG_SQ_FLAGS, 1, 32'hFFFF_FFFF, "create with its window rewritten");
    for (int i = 0; i < 5; i++)
      void'(submit(9, 8'h02, 0, 1, i, 0));
    ring(9);
    drain(1000, "create with rewritten window");

    reg_write(REG_SQ_SELECT, 11);
    reg_write(REG_SQ_CONFIG, (2 << 24) | (1 << 16) | 7);
    reg_write(REG_SQ_COMMAND, 1);
    axi_write(REG_SQ_COMMAND, 2, resp);
    sq_command_wait("create and delete");
    reg_read(REG_SQ_COMMAND, data);
    if (resp == RESP_SLVERR) begin
      reg_expect(REG_SQ_FLAGS, 1, 32'hFFFF_FFFF, "create kept after an ignored delete");
      if (data[1:0] != 1)
        fail("SQ_COMMAND last command changed by an ignored write");
    end
    else begin
      reg_expect(REG_SQ_FLAGS, 0, 32'hFFFF_FFFF, "delete after create");
      if (data[1:0] != 2)
        fail("SQ_COMMAND last command is not the delete");
      $display("axi: second SQ command found the first one done");
    end

    // Purge busy: a second start is refused
    set_reservation(1, 0, 0, 0);
    reg_write(REG_PURGE_SQ_CID, (1 << 16) | 16'h55);
    purge_write_kind  = PURGE_ABORT;
    purge_write_sq    = 1;
    purge_write_cid   = 16'h55;
    purge_write_nsid  = 0;
    purge_write_armed = 1'b1;
    axi_write(REG_PURGE_CTRL, PURGE_ABORT, resp);
    if (resp != RESP_OKAY)
      fail("purge start answered with an error");
    axi_read(REG_PURGE_CTRL, data, resp);
    if (!data[0] || data[2] || data[5:4] != PURGE_ABORT)
      fail($sformatf("PURGE_CONTROL reads %08h just after a start", data));
    axi_write(REG_PURGE_CTRL, PURGE_NS_RESET, resp);
    if (resp != RESP_SLVERR)
      fail("PURGE_CONTROL write while busy not answered with SLVERR");
    purge_wait_done();
    reg_expect(REG_PURGE_CTRL, 32'h16, 32'hFFFF_FFFF, "PURGE_CONTROL after an abort");
    wait_cycles(100);
    reg_expect(REG_PURGE_CTRL, 32'h16, 32'hFFFF_FFFF, "done stays high");
    purge_run(PURGE_NS_RESET, 0, 0, 5, scan_done_edge, done_edge);
    reg_expect(REG_PURGE_CTRL, 32'h26, 32'hFFFF_FFFF, "PURGE_CONTROL after a namespace reset");
    finish_traffic("axi");
  endtask

  // Last command kept through a refused command and another write
  task automatic last_command_kept(int kind);
    int resp;
    axi_write(REG_SQ_COMMAND, 0, resp);
    if (resp != RESP_SLVERR)
      fail($sformatf("SQ_COMMAND write of 0 answered %0d", resp));
    reg_expect(REG_SQ_COMMAND, kind, 32'h8000_0003, "last command after a refused command");
    reg_write(REG_SQ_FLAGS, 3 - kind);
    reg_expect(REG_SQ_COMMAND, kind, 32'h8000_0003, "last command after a write to SQ_FLAGS");
  endtask

  // ===========================================================================
  // 10. Holder: every SQ starts on a pair while all locks are held
  // ===========================================================================

  task automatic test_holder();
    sqf_command locks_held [$];
    longint     stop_edge;

    start_block();
    host.latency_min = 300;
    host.latency_max = 450;
    for (int sq = 90; sq < 114; sq++)
      create_sq(sq, ring_base(sq), 64, (sq % 2) ? 1 : 4, sq % 8);

    // Hold every lock with pairs in the back end
    for (int i = 0; i < range_locks; i++) begin
      sqf_command first;
      sqf_command second;
      first  = host.make(90 + i % 24, 8'h05, 1, 9, 64'h1000 * longint'(i + 1), 15);
      second = host.make(90 + i % 24, 8'h01, 2, 9, 64'h1000 * longint'(i + 1), 15);
      first.hold_in_backend  = 1'b1;
      second.hold_in_backend = 1'b1;
      host.write(first);
      host.write(second);
      locks_held.push_back(first);
      locks_held.push_back(second);
      ring(90 + i % 24);
    end
    foreach (locks_held[i])
      wait_dispatched(locks_held[i], 4000, "holder lock setup");

    // Every SQ starts on a pair, then plain commands
    for (int sq = 90; sq < 114; sq++) begin
      void'(submit(sq, 8'h05, 1, 10, 64'h2_0000 + 64 * sq, 7));
      void'(submit(sq, 8'h01, 2, 10, 64'h2_0000 + 64 * sq, 7));
      for (int i = 0; i < 6; i++)
        void'(submit(sq, 8'h02, 0, 11, 64'h3_0000 + 64 * sq + i, 0));
      ring(sq);
    end
    wait_cycles(2500);
    foreach (locks_held[i])
      backend.retire_now(locks_held[i].tag, core_edge + 1 + i);
    drain(6000, "holder");

    // Second round with locks free
    for (int sq = 90; sq < 114; sq++) begin
      void'(submit(sq, 8'h05, 1, 10, 64'h4_0000 + 64 * sq, 7));
      void'(submit(sq, 8'h01, 2, 10, 64'h4_0000 + 64 * sq, 7));
      void'(submit(sq, 8'h02, 0, 11, 64'h5_0000 + 64 * sq, 0));
      ring(sq);
    end
    finish_traffic("holder");

    replay_first_half_credit(0, 0);
    replay_first_half_credit(1, 128);
    long_fetch_credit(0);
    long_fetch_credit(1);
    finish_traffic("holder credit");
  endtask

  // ===========================================================================
  // 11. Fence against SQEs still in the host DMA
  // ===========================================================================

  task automatic test_fence();
    sqf_command list [$];
    sqf_command first;
    sqf_command second;
    sqf_command filler [$];
    sqf_purge   previous;
    longint     scan_done_edge;
    longint     done_edge;
    int         resp;

    start_block();
    host.latency_min = 10;
    host.latency_max = 20;
    for (int sq = 120; sq < 126; sq++)
      create_sq(sq, ring_base(sq), 64, 8, sq % 8);

    // Namespace reset with its SQEs held in the host DMA through the scan
    list.delete();
    for (int i = 0; i < 6; i++)
      list.push_back(host.make(120, 8'h01, 0, 7, 64'h100 + i, 0));
    list.push_back(host.make(120, 8'h01, 0, 8, 64'h200, 0));
    fetch_and_hold(list, 120);
    previous = model.purge;
    fork
      purge_run(PURGE_NS_RESET, 0, 0, 7, scan_done_edge, done_edge);
      begin
        while (!purge_started(previous))
          wait_cycles(1);
        while (core_edge < model.purge.scan_start + SCAN_CYCLES + 150)
          wait_cycles(1);
        host.hold = 1'b0;
      end
    join
    if (scan_done_edge < 0 || done_edge - scan_done_edge < 100)
      fail("namespace reset done while its SQEs were still in the host DMA");
    for (int i = 0; i < 6; i++)
      expect_completion(list[i], ST_ABORTED, "SQE in the host DMA during a namespace reset");
    expect_dispatch(list[6], "other namespace in the host DMA");
    drain(800, "fence");

    // PURGE_NSID and PURGE_SQ_CID refuse writes while a purge runs, once in
    // the fence window before the scan and once during the scan
    list.delete();
    for (int i = 0; i < 3; i++)
      list.push_back(host.make(120, 8'h01, 0, 7, 64'h300 + i, 0));
    for (int i = 0; i < 3; i++)
      list.push_back(host.make(120, 8'h01, 0, 8, 64'h400 + i, 0));
    fetch_and_hold(list, 120);
    previous = model.purge;
    fork
      purge_run(PURGE_NS_RESET, 0, 0, 7, scan_done_edge, done_edge);
      begin
        while (!purge_started(previous))
          wait_cycles(1);
        axi_write(REG_PURGE_NSID, 8, resp);
        if (resp != RESP_SLVERR)
          fail($sformatf("PURGE_NSID write in the fence window answered %0d, expected SLVERR", resp));
        while (core_edge < model.purge.scan_start + 100)
          wait_cycles(1);
        axi_write(REG_PURGE_NSID, 8, resp);
        if (resp != RESP_SLVERR)
          fail($sformatf("PURGE_NSID write during the scan answered %0d, expected SLVERR", resp));
        axi_write(REG_PURGE_SQ_CID, (120 << 16) | list[3].cid, resp);
        if (resp != RESP_SLVERR)
          fail($sformatf("PURGE_SQ_CID write during the scan answered %0d, expected SLVERR", resp));
        host.hold = 1'b0;
      end
    join
    reg_expect(REG_PURGE_NSID, 7, 32'hFFFF_FFFF, "PURGE_NSID after refused writes");
    for (int i = 0; i < 3; i++)
      expect_completion(list[i], ST_ABORTED, "namespace reset with its match registers written");
    for (int i = 3; i < 6; i++)
      expect_dispatch(list[i], "other namespace with the match registers written");
    drain(800, "match registers during a purge");

    // Stale partner: pairs retire and their tags are reused by unrelated
    // commands, then a waiting first half is aborted
    for (int i = 0; i < 8; i++) begin
      void'(submit(121, 8'h05, 1, 2, 64'h1000 + 64 * i, 7));
      void'(submit(121, 8'h01, 2, 2, 64'h1000 + 64 * i, 7));
    end
    ring(121);
    drain(1000, "stale partner pairs");
    filler.delete();
    for (int i = 0; i < 40; i++) begin
      filler.push_back(host.make(122, 8'h02, 0, 2, 64'h1000 + 64 * (i % 8), 7));
      filler[i].hold_in_backend = 1'b1;
      host.write(filler[i]);
    end
    ring(122);
    foreach (filler[i])
      wait_dispatched(filler[i], 2000, "stale partner fillers");
    first = submit(123, 8'h05, 1, 2, 64'h1000, 7);
    ring(123);
    wait_accepted(first, 500, "stale partner first half");
    wait_cycles(10);
    purge_run(PURGE_ABORT, 123, first.cid, 0, scan_done_edge, done_edge);
    expect_completion(first, ST_ABORTED, "abort of a waiting first half");
    foreach (filler[i])
      backend.retire_now(filler[i].tag, core_edge + 1 + i);
    drain(1000, "stale partner");

    // Abort of one half of a pair in the back end among unrelated commands
    first  = host.make(124, 8'h05, 1, 2, 64'h9000, 7);
    second = host.make(124, 8'h01, 2, 2, 64'h9000, 7);
    first.hold_in_backend  = 1'b1;
    second.hold_in_backend = 1'b1;
    host.write(first);
    host.write(second);
    ring(124);
    expect_dispatch(second, "stale partner back-end pair");
    filler.delete();
    for (int i = 0; i < 20; i++) begin
      filler.push_back(host.make(122, 8'h02, 0, 2, 64'hA000 + i, 0));
      filler[i].hold_in_backend = 1'b1;
      host.write(filler[i]);
    end
    ring(122);
    foreach (filler[i])
      wait_dispatched(filler[i], 2000, "stale partner fillers");
    purge_run(PURGE_ABORT, 124, second.cid, 0, scan_done_edge, done_edge);
    wait_resolved(first, 500, "pair abort among unrelated commands");
    foreach (filler[i])
      backend.retire_now(filler[i].tag, core_edge + 1 + i);
    drain(1000, "pair abort among unrelated commands");

    // Purge during dispatch: aborts land while pairs cross be_cmd_ with a
    // hesitant back end
    backend.cmd_ready_percent = 50;
    for (int round = 0; round < 8; round++) begin
      first  = submit(125, 8'h05, 1, 3, 64'hB000 + 64 * round, 7);
      second = submit(125, 8'h01, 2, 3, 64'hB000 + 64 * round, 7);
      for (int i = 0; i < round % 4; i++)
        void'(submit(125, 8'h02, 0, 3, 64'hC000 + 64 * round + i, 0));
      ring(125);
      wait_accepted(first, 500, "purge during dispatch");
      wait_cycles(round);
      purge_run(PURGE_ABORT, 125, (round % 2) ? second.cid : first.cid, 0, scan_done_edge, done_edge);
      drain(1000, "purge during dispatch");
    end
    backend.cmd_ready_percent = 100;

    create_sq(126, ring_base(126), 64, 8, 6);
    replay_fence_release(126);
    delete_cases();
    finish_traffic("fence");
  endtask

  // ===========================================================================
  // 12. Random mix
  // ===========================================================================

  task automatic test_random();
    longint stop_edge;
    longint next_purge;
    int     sq_list [12];
    int     last_fuse [12];
    int     sq_size;
    int     sq_weight;
    int     sq_host;
    int     kind;
    int     holder;
    int     registrants;
    longint scan_done_edge;
    longint done_edge;

    start_block();
    host.latency_min            = random.range(5, 40);
    host.latency_max            = host.latency_min + random.range(0, 160);
    host.gap_percent            = random.range(0, 20);
    backend.cmd_ready_percent   = random.range(60, 100);
    backend.purge_ready_percent = random.range(60, 100);
    backend.retire_min          = 2;
    backend.retire_max          = random.range(10, 200);
    cpl_ready_percent           = random.range(60, 100);
    fetch_ready_percent         = random.range(70, 100);
    for (int i = 0; i < 12; i++) begin
      sq_list[i] = random.range(0, 255);
      for (int j = 0; j < i; j++)
        if (sq_list[j] == sq_list[i])
          sq_list[i] = (sq_list[i] + 1 + i) % 256;
      sq_host   = random.range(0, 7);
      sq_weight = random.range(0, 12);
      sq_size   = 16 << random.range(0, 4);
      create_sq(sq_list[i], ring_base(sq_list[i]), sq_size, sq_weight, sq_host);
    end
    for (int n = 1; n <= 8; n++) begin
      registrants = random.range(0, 255);
      holder      = random.range(0, 7);
      kind        = random.range(0, 7);
      set_reservation(n, kind, holder, registrants);
    end
    wait_cycles(40);

    stop_edge  = core_edge + 9000;
    next_purge = core_edge + 1500;
    foreach (last_fuse[i])
      last_fuse[i] = 0;
    while (core_edge < stop_edge && !failed) begin
      int s;
      int index;
      index = random.range(0, 11);
      s     = sq_list[index];
      if (host.space(s) >= 6) begin
        int count;
        count = random.range(1, 4);
        for (int i = 0; i < count; i++) begin
          int pick;
          longint slba;
          int nsid;
          pick = random.range(0, 99);
          slba = longint'(random.range(0, 63)) * 16;
          nsid = random.chance(3) ? random.range(33, 40) : random.range(1, 10);
          if (pick < 12 && host.space(s) >= 2 && i == 0) begin
            nsid = random.range(1, 10);
            void'(submit(s, 8'h05, 1, nsid, slba, random.range(0, 15)));
            last_fuse[index] = 1;
            if (!random.chance(5)) begin
              void'(submit(s, 8'h01, 2, nsid, slba, random.range(0, 15)));
              last_fuse[index] = 2;
            end
          end
          else if (pick < 14) begin
            void'(submit(s, 8'h01, 2, nsid, slba, 3));
            last_fuse[index] = 2;
          end
          else begin
            int opcodes [8] = '{8'h00, 8'h01, 8'h02, 8'h04, 8'h08, 8'h09, 8'h0C, 8'h06};
            int nlb;
            nlb = random.range(0, 31);
            void'(submit(s, opcodes[random.range(0, 7)], 0, nsid, slba, nlb));
            last_fuse[index] = 0;
          end
        end
        ring(s);
      end
      if (core_edge >= next_purge) begin
        if (random.chance(50)) begin
          sqf_command target;
          target = null;
          foreach (model.commands[id])
            if (!model.commands[id].resolved && model.commands[id].accepted && target == null && random.chance(20))
              target = model.commands[id];
          // An abort waits for the second half of a first half of its SQ,
          // so a lone first half there is closed before the abort, as a
          // host that goes on writing its ring would
          if (target != null) begin
            for (int i = 0; i < 12; i++) begin
              if (sq_list[i] == target.sq && last_fuse[i] == 1) begin
                void'(submit(sq_list[i], 8'h02, 0, 1, 0, 0));
                ring(sq_list[i]);
                last_fuse[i] = 0;
              end
            end
            purge_run(PURGE_ABORT, target.sq, target.cid, 0, scan_done_edge, done_edge);
          end
        end
        else begin
          purge_run(PURGE_NS_RESET, 0, 0, random.range(1, 10), scan_done_edge, done_edge);
        end
        next_purge = core_edge + random.range(800, 2000);
      end
      wait_cycles(random.range(1, 6));
    end
    // Lone first halves wait for a partner that never comes, so close them
    for (int i = 0; i < 12; i++) begin
      if (last_fuse[i] == 1) begin
        void'(submit(sq_list[i], 8'h02, 0, 1, 0, 0));
        ring(sq_list[i]);
      end
    end
    finish_traffic("random");
  endtask

  // ===========================================================================
  // Protocol model counterexamples, replayed at full size
  // ===========================================================================

  task automatic wait_in_flight(int count, string what);
    int waited;
    waited = 0;
    while (host.in_flight < count && !failed) begin
      wait_cycles(1);
      waited++;
      if (waited > 2000)
        fail($sformatf("%s: fetch never issued", what));
    end
  endtask

  // Hold the host DMA and queue the fetches of each list in the given order
  task automatic hold_fetches(sqf_command commands [$], int sq);
    host.hold = 1'b1;
    foreach (commands[i])
      host.write(commands[i]);
    ring(sq);
    wait_in_flight(host.in_flight + commands.size(), "held fetch");
  endtask

  // model_first_half_credit.txt (late_doorbell 0) and
  // model_credit_release.txt (late_doorbell 1): one more SQ than first-half
  // entries, each starting on a pair, with first halves waiting for their
  // second halves in the host DMA
  task automatic replay_first_half_credit(bit late_doorbell, int base_sq);
    sqf_command first [17];
    sqf_command second [17];
    longint     earliest;
    string      what;

    what = late_doorbell ? "model_credit_release" : "model_first_half_credit";
    host.latency_min = 80;
    host.latency_max = 100;
    for (int s = 0; s <= 16; s++) begin
      create_sq(base_sq + s, ring_base(base_sq + s), 16, 1, s % 8);
      first[s]  = submit(base_sq + s, 8'h05, 1, 1, 64'h100 * longint'(s), 0);
      second[s] = submit(base_sq + s, 8'h01, 2, 1, 64'h100 * longint'(s), 0);
    end
    if (!late_doorbell) begin
      for (int s = 0; s <= 16; s++)
        ring(base_sq + s);
    end
    else begin
      for (int s = 0; s < 15; s++)
        ring(base_sq + s);
      while (first[14].fetch_edge < 0 && !failed)
        wait_cycles(1);
      ring(base_sq + 15);
      while (first[15].fetch_edge < 0 && !failed)
        wait_cycles(1);
      ring(base_sq + 16);
    end

    foreach (second[s])
      expect_dispatch(second[s], what);
    earliest = second[0].accept_edge;
    for (int s = 1; s < 16; s++)
      if (second[s].accept_edge < earliest)
        earliest = second[s].accept_edge;
    if (first[16].fetch_edge < earliest + ACCEPT_TO_DECIDE)
      fail($sformatf("%s: SQ %0d fetched at edge %0d, before any of 16 SQs had its pair decided (edge %0d)",
                     what, base_sq + 16, first[16].fetch_edge, earliest + ACCEPT_TO_DECIDE));
    drain(2000, what);
  endtask

  // An SQ with 80 SQEs in flight from two fetches keeps its first-half entry
  // until the last of them is decided, while 15 SQs hold waiting first
  // halves and one more SQ waits for an entry
  // With long_first, the long SQ is fetched first after a drain, so it holds
  // entry 0 and its count crosses 64 on that entry's adder
  task automatic long_fetch_credit(bit long_first);
    sqf_command lone [15];
    sqf_command long_list [$];
    sqf_command late;
    sqf_command last;

    host.latency_min = 150;
    host.latency_max = 200;
    if (!long_first) begin
      create_sq(230, ring_base(230), 256, 40, 1);
      for (int s = 0; s < 16; s++)
        create_sq(231 + s, ring_base(231 + s), 16, 4, s % 8);
    end
    if (long_first) begin
      for (int i = 0; i < 100; i++)
        long_list.push_back(submit(230, 8'h02, 0, 1, 64'h9_0000 + i, 0));
      ring(230);
      while (long_list[0].fetch_edge < 0 && !failed)
        wait_cycles(1);
    end
    for (int s = 0; s < 15; s++) begin
      lone[s] = submit(231 + s, 8'h05, 1, 1, 64'h8000 + 64'h100 * longint'(s), 0);
      ring(231 + s);
    end
    if (long_first) begin
      foreach (lone[s])
        while (lone[s].fetch_edge < 0 && !failed)
          wait_cycles(1);
    end
    else begin
      foreach (lone[s])
        wait_accepted(lone[s], 1000, "long fetch lone first halves");
      for (int i = 0; i < 100; i++)
        long_list.push_back(submit(230, 8'h02, 0, 1, 64'h9_0000 + i, 0));
      ring(230);
      while (long_list[0].fetch_edge < 0 && !failed)
        wait_cycles(1);
    end
    late = submit(246, 8'h02, 0, 1, 64'hA_0000, 0);
    ring(246);
    last = long_list[long_list.size() - 1];
    expect_dispatch(late, "long fetch, SQ waiting for an entry");
    if (late.fetch_edge < last.accept_edge + ACCEPT_TO_DECIDE)
      fail($sformatf("long fetch: SQ 246 fetched at edge %0d, before the last SQE of SQ 230 was decided (edge %0d)",
                     late.fetch_edge, last.accept_edge + ACCEPT_TO_DECIDE));
    for (int s = 0; s < 15; s++) begin
      void'(submit(231 + s, 8'h01, 2, 1, 64'h8000 + 64'h100 * longint'(s), 0));
      ring(231 + s);
    end
    drain(2000, "long fetch");
  endtask

  // Lock held in the back end by a pair of its own, for the sequences below
  task automatic lock_in_backend(int sq, longint slba, int nlb, output sqf_command first, output sqf_command second);
    first  = host.make(sq, 8'h05, 1, 1, slba, nlb);
    second = host.make(sq, 8'h01, 2, 1, slba, nlb);
    first.hold_in_backend  = 1'b1;
    second.hold_in_backend = 1'b1;
    host.write(first);
    host.write(second);
    ring(sq);
    expect_dispatch(second, "lock in the back end");
  endtask

  // A waiting pair re-enters only after a release, so a burst of unrelated
  // SQEs is taken in consecutive cycles while it waits
  task automatic waiting_pair_quiet(int lock_sq, int pair_sq, int burst_sq);
    sqf_command first;
    sqf_command second;
    sqf_command waiting [$];
    sqf_command list [$];

    lock_in_backend(lock_sq, 64'h5_0000, 7, first, second);
    waiting.push_back(submit(pair_sq, 8'h05, 1, 1, 64'h5_0004, 0));
    waiting.push_back(submit(pair_sq, 8'h01, 2, 1, 64'h5_0004, 0));
    ring(pair_sq);
    wait_accepted(waiting[1], 500, "quiet waiting pair");
    wait_cycles(20);
    for (int i = 0; i < 24; i++)
      list.push_back(host.make(burst_sq, 8'h02, 0, 1, 64'h6_0000 + 16 * i, 0));
    fetch_and_hold(list, burst_sq);
    release_sqes_at(core_edge + 2, list.size());
    foreach (list[i])
      wait_accepted(list[i], 200, "burst beside a waiting pair");
    for (int i = 1; i < list.size(); i++)
      if (list[i].accept_edge != list[i-1].accept_edge + 1)
        fail($sformatf("burst beside a waiting pair: SQE %0d taken %0d cycles after the one before, with no lock released",
                       i, list[i].accept_edge - list[i-1].accept_edge));
    if (waiting[0].first_valid_edge >= 0)
      fail("waiting pair offered while the lock it overlaps is held");
    backend.retire_now(first.tag, core_edge + 1);
    backend.retire_now(second.tag, core_edge + 2);
    expect_dispatch(waiting[1], "quiet waiting pair after release");
    host.budget = -1;
    drain(500, "quiet waiting pair");
  endtask

  // A pair granted at its re-entry is aborted by its second half in the
  // ready queue, while a newer first half of its SQ waits. The first half
  // ends with 0x09 under its own CID.
  task automatic reentered_pair_abort(int lock_sq, int pair_sq, int other_sq);
    sqf_command first;
    sqf_command second;
    sqf_command waiting [$];
    sqf_command newer;
    longint     scan_done_edge;
    longint     done_edge;

    lock_in_backend(lock_sq, 64'h5_1000, 7, first, second);
    waiting.push_back(submit(pair_sq, 8'h05, 1, 1, 64'h5_1002, 0));
    waiting.push_back(submit(pair_sq, 8'h01, 2, 1, 64'h5_1002, 0));
    ring(pair_sq);
    wait_accepted(waiting[1], 500, "re-entered pair");
    newer = submit(pair_sq, 8'h05, 1, 1, 64'h5_2000, 0);
    ring(pair_sq);
    wait_accepted(newer, 500, "re-entered pair, newer first half");
    backend.force_cmd_ready_low = 1'b1;
    for (int i = 0; i < 3; i++)
      void'(submit(other_sq, 8'h02, 0, 1, 64'h5_3000 + i, 0));
    ring(other_sq);
    wait_cycles(60);
    backend.retire_now(first.tag, core_edge + 1);
    backend.retire_now(second.tag, core_edge + 2);
    wait_cycles(30);
    purge_run(PURGE_ABORT, pair_sq, waiting[1].cid, 0, scan_done_edge, done_edge);
    backend.force_cmd_ready_low = 1'b0;
    expect_completion(waiting[1], ST_ABORTED, "re-entered pair, named second half");
    expect_completion(waiting[0], ST_FAILED_FUSED, "re-entered pair, first half");
    void'(submit(pair_sq, 8'h01, 2, 1, 64'h5_2000, 0));
    ring(pair_sq);
    expect_dispatch(newer, "first half waiting beside a re-entered pair");
    drain(500, "re-entered pair");
  endtask

  // Staging filled by commands that wait while the back end is stalled:
  // held commands, waiting pairs, lone first halves and a full ready queue.
  // Every payload must reach be_cmd_ unchanged. The round shifts the bank
  // parity with a command that ends in the block.
  task automatic staging_full(int round);
    sqf_command first;
    sqf_command second;

    if (round == 0)
      for (int s = 0; s < 12; s++)
        create_sq(32 + s, ring_base(32 + s), 16, 4, s % 8);
    lock_in_backend(20, 64'h5_8000, 63, first, second);
    backend.force_cmd_ready_low = 1'b1;
    for (int i = 0; i < round; i++)
      void'(submit(27, 8'h02, 0, 0, 64'h5_C000 + i, 0));
    for (int i = 0; i < 3; i++)
      void'(submit(27, 8'h02, 0, 1, 64'h5_C100 + i, 0));
    ring(27);
    wait_cycles(60);
    for (int p = 0; p < 3; p++) begin
      void'(submit(21 + p, 8'h05, 1, 1, 64'h5_8000 + 2 * p, 0));
      void'(submit(21 + p, 8'h01, 2, 1, 64'h5_8000 + 2 * p, 0));
      ring(21 + p);
    end
    for (int i = 0; i < 12; i++)
      void'(submit(25, 8'h01, 0, 1, 64'h5_8010 + i, 0));
    ring(25);
    for (int s = 0; s < 12; s++) begin
      void'(submit(32 + s, 8'h05, 1, 1, 64'h5_9000 + 64 * s, 0));
      ring(32 + s);
    end
    wait_cycles(150);
    for (int i = 0; i < 30; i++)
      void'(submit(26, 8'h02, 0, 1, 64'h5_A000 + i, 0));
    ring(26);
    wait_cycles(200);
    backend.force_cmd_ready_low = 1'b0;
    backend.retire_now(first.tag, core_edge + 1);
    backend.retire_now(second.tag, core_edge + 2);
    for (int s = 0; s < 12; s++) begin
      void'(submit(32 + s, 8'h01, 2, 1, 64'h5_9000 + 64 * s, 0));
      ring(32 + s);
    end
    drain(1500, "staging full");
  endtask

  // staging_drop_reuse.txt: while the back end is stalled, every SQE goes to
  // the staging bank that the stalled head does not read, so one bank fills
  // in slot order. An abort of the pair staged last frees both
  // of its slots, and four more SQEs must reuse only those and free ones.
  // The round shifts the bank parity.
  task automatic staging_drop_reuse(int round);
    sqf_command first;
    sqf_command second;
    sqf_command last [2];
    sqf_command late [$];
    longint     scan_done_edge;
    longint     done_edge;

    lock_in_backend(20, 64'h5_8000, 63, first, second);
    backend.force_cmd_ready_low = 1'b1;
    for (int i = 0; i < round; i++)
      void'(submit(27, 8'h02, 0, 0, 64'h5_D000 + i, 0));
    for (int i = 0; i < 3; i++)
      void'(submit(27, 8'h02, 0, 1, 64'h5_D100 + i, 0));
    ring(27);
    wait_cycles(60);

    // Waiting pairs, held commands, lone first halves, then the ready queue
    for (int p = 0; p < 2; p++) begin
      void'(submit(21 + p, 8'h05, 1, 1, 64'h5_8000 + 2 * p, 0));
      void'(submit(21 + p, 8'h01, 2, 1, 64'h5_8000 + 2 * p, 0));
      ring(21 + p);
    end
    for (int i = 0; i < 14; i++)
      void'(submit(25, 8'h01, 0, 1, 64'h5_8010 + i, 0));
    ring(25);
    for (int s = 0; s < 12; s++) begin
      void'(submit(32 + s, 8'h05, 1, 1, 64'h5_E000 + 64 * s, 0));
      ring(32 + s);
    end
    wait_cycles(150);
    for (int i = 0; i < 15; i++)
      void'(submit(26, 8'h02, 0, 1, 64'h5_F000 + i, 0));
    ring(26);
    wait_cycles(100);

    // Pair staged last, aborted by its first half, then four more SQEs
    last[0] = submit(23, 8'h05, 1, 1, 64'h5_8020, 0);
    last[1] = submit(23, 8'h01, 2, 1, 64'h5_8020, 0);
    ring(23);
    wait_accepted(last[1], 500, "staging drop and reuse, last pair");
    wait_cycles(20);
    purge_run(PURGE_ABORT, 23, last[0].cid, 0, scan_done_edge, done_edge);
    expect_completion(last[0], ST_ABORTED, "staging drop and reuse, first half");
    expect_completion(last[1], ST_FAILED_FUSED, "staging drop and reuse, second half");
    for (int i = 0; i < 4; i++)
      late.push_back(submit(24, 8'h02, 0, 1, 64'h6_0000 + i, 0));
    ring(24);
    foreach (late[i])
      wait_accepted(late[i], 500, "staging drop and reuse, later SQEs");
    wait_cycles(20);

    // Release and every payload to be_cmd_
    backend.force_cmd_ready_low = 1'b0;
    backend.retire_now(first.tag, core_edge + 1);
    backend.retire_now(second.tag, core_edge + 2);
    for (int s = 0; s < 12; s++) begin
      void'(submit(32 + s, 8'h01, 2, 1, 64'h5_E000 + 64 * s, 0));
      ring(32 + s);
    end
    drain(1500, "staging drop and reuse");
  endtask

  // model_fence_release.txt: an SQE fetched before an abort arrives after
  // the scan has read every context entry
  task automatic replay_fence_release(int sq);
    sqf_command list [$];
    sqf_purge   previous;
    longint     scan_done_edge;
    longint     done_edge;

    list.push_back(host.make(sq, 8'h01, 0, 1, 64'h0, 0));
    fetch_and_hold(list, sq);
    previous = model.purge;
    fork
      purge_run(PURGE_ABORT, sq, list[0].cid, 0, scan_done_edge, done_edge);
      begin
        while (!purge_started(previous))
          wait_cycles(1);
        while (core_edge < model.purge.scan_start + SCAN_CYCLES + 1)
          wait_cycles(1);
        host.hold = 1'b0;
      end
    join
    expect_completion(list[0], ST_ABORTED, "model_fence_release");
    if (done_edge <= list[0].accept_edge)
      fail("model_fence_release: purge done before the SQE fetched ahead of it arrived");
    drain(800, "model_fence_release");
  endtask

  // model_grant_bypass.txt: a write accepted in the cycle after the second
  // half of an overlapping pair, with no lock valid before
  task automatic replay_grant_bypass(int pair_sq, int write_sq);
    sqf_command list [$];
    sqf_command first;
    sqf_command second;
    sqf_command write;

    first  = host.make(pair_sq, 8'h05, 1, 1, 64'h10, 0);
    second = host.make(pair_sq, 8'h01, 2, 1, 64'h10, 0);
    first.hold_in_backend  = 1'b1;
    second.hold_in_backend = 1'b1;
    list.push_back(first);
    list.push_back(second);
    hold_fetches(list, pair_sq);
    write = host.make(write_sq, 8'h01, 0, 1, 64'h10, 0);
    list.delete();
    list.push_back(write);
    hold_fetches(list, write_sq);
    wait_cycles(host.latency_max + 4);
    release_sqes_at(core_edge + 2, 3);
    wait_accepted(write, 200, "model_grant_bypass");
    if (write.accept_edge != second.accept_edge + 1)
      fail("model_grant_bypass: write not accepted in the cycle after the second half");
    expect_dispatch(second, "model_grant_bypass");
    wait_cycles(40);
    if (write.first_valid_edge >= 0)
      fail("model_grant_bypass: write offered while the pair granted a cycle earlier holds its range");
    backend.retire_now(first.tag, core_edge + 2);
    backend.retire_now(second.tag, core_edge + 3);
    expect_dispatch(write, "model_grant_bypass");
    if (write.first_valid_edge <= second.retire_edge)
      fail("model_grant_bypass: write offered before both halves retired");
    host.budget = -1;
    drain(500, "model_grant_bypass");
  endtask

  // model_prior_overlap.txt: a write decided one cycle before an overlapping
  // pair is granted goes ahead of the pair, and both are in the back end
  task automatic replay_prior_overlap(int pair_sq, int write_sq);
    sqf_command list [$];
    sqf_command first;
    sqf_command second;
    sqf_command write;

    first = host.make(pair_sq, 8'h05, 1, 1, 64'h30, 1);
    list.push_back(first);
    fetch_and_hold(list, pair_sq);
    release_sqes_at(core_edge + 2, 1);
    wait_accepted(first, 200, "model_prior_overlap");
    write = host.make(write_sq, 8'h01, 0, 1, 64'h31, 0);
    write.hold_in_backend = 1'b1;
    list.delete();
    list.push_back(write);
    hold_fetches(list, write_sq);
    second = host.make(pair_sq, 8'h01, 2, 1, 64'h30, 1);
    list.delete();
    list.push_back(second);
    hold_fetches(list, pair_sq);
    wait_cycles(host.latency_max + 4);
    release_sqes_at(core_edge + 2, 2);
    wait_accepted(second, 200, "model_prior_overlap");
    if (second.accept_edge != write.accept_edge + 1)
      fail("model_prior_overlap: second half not accepted in the cycle after the write");
    expect_dispatch(second, "model_prior_overlap");
    if (write.first_valid_edge < 0 || write.first_valid_edge >= first.first_valid_edge)
      fail("model_prior_overlap: write decided before the grant was not offered ahead of the pair");
    if (write.retire_edge >= 0)
      fail("model_prior_overlap: write retired before the pair was offered");
    backend.retire_now(write.tag, core_edge + 1);
    host.budget = -1;
    drain(500, "model_prior_overlap");
  endtask

  // model_held_overflow.txt: HELD_ENTRIES + 4 overlapping writes in one
  // burst behind a locked pair in the back end
  task automatic replay_held_overflow(int pair_sq, int write_sq);
    sqf_command first;
    sqf_command second;
    sqf_command list [$];
    int         accepted;

    first  = host.make(pair_sq, 8'h05, 1, 1, 64'h40, 7);
    second = host.make(pair_sq, 8'h01, 2, 1, 64'h40, 7);
    first.hold_in_backend  = 1'b1;
    second.hold_in_backend = 1'b1;
    host.write(first);
    host.write(second);
    ring(pair_sq);
    expect_dispatch(second, "model_held_overflow");
    for (int i = 0; i < 20; i++)
      list.push_back(host.make(write_sq, 8'h01, 0, 1, 64'h40, 0));
    fetch_and_hold(list, write_sq);
    release_sqes_at(core_edge + 2, list.size());
    wait_cycles(100);
    accepted = 0;
    foreach (list[i]) begin
      if (list[i].accepted)
        accepted++;
      if (list[i].first_valid_edge >= 0)
        fail("model_held_overflow: write offered while the pair holds its lock");
    end
    if (accepted > 16)
      fail($sformatf("model_held_overflow: %0d overlapping writes taken for 16 held entries", accepted));
    if (accepted < 12)
      fail($sformatf("model_held_overflow: only %0d overlapping writes taken", accepted));
    backend.retire_now(first.tag, core_edge + 1);
    backend.retire_now(second.tag, core_edge + 2);
    foreach (list[i])
      expect_dispatch(list[i], "model_held_overflow");
    for (int i = 1; i < accepted; i++)
      if (list[i].first_valid_edge <= list[i-1].first_valid_edge)
        fail("model_held_overflow: held writes did not leave oldest first");
    host.budget = -1;
    drain(500, "model_held_overflow");
  endtask

  // model_pair_wakeup.txt: a waiting pair and a held write on one lock whose
  // halves retire in consecutive cycles
  task automatic replay_pair_wakeup(int lock_sq, int pair_sq, int write_sq);
    sqf_command first;
    sqf_command second;
    sqf_command waiting [$];
    sqf_command write;

    first  = host.make(lock_sq, 8'h05, 1, 1, 64'h20, 0);
    second = host.make(lock_sq, 8'h01, 2, 1, 64'h20, 0);
    first.hold_in_backend  = 1'b1;
    second.hold_in_backend = 1'b1;
    host.write(first);
    host.write(second);
    ring(lock_sq);
    expect_dispatch(second, "model_pair_wakeup");
    waiting.push_back(submit(pair_sq, 8'h05, 1, 1, 64'h20, 0));
    waiting.push_back(submit(pair_sq, 8'h01, 2, 1, 64'h20, 0));
    ring(pair_sq);
    wait_accepted(waiting[1], 500, "model_pair_wakeup");
    write = submit(write_sq, 8'h01, 0, 1, 64'h20, 0);
    ring(write_sq);
    wait_accepted(write, 500, "model_pair_wakeup");
    wait_cycles(20);
    if (waiting[0].first_valid_edge >= 0 || write.first_valid_edge >= 0)
      fail("model_pair_wakeup: command offered while the lock it overlaps is held");
    backend.retire_now(first.tag, core_edge + 1);
    backend.retire_now(second.tag, core_edge + 2);
    expect_dispatch(waiting[1], "model_pair_wakeup");
    expect_dispatch(write, "model_pair_wakeup");
    drain(500, "model_pair_wakeup");
    write = submit(write_sq, 8'h01, 0, 1, 64'h20, 0);
    ring(write_sq);
    expect_dispatch(write, "model_pair_wakeup, no lock left");
    if (write.first_valid_edge != write.accept_edge + ACCEPT_TO_DECIDE + DECIDE_TO_VALID)
      fail("model_pair_wakeup: a lock is still valid after both pairs retired");
    drain(500, "model_pair_wakeup");
  endtask

  // ===========================================================================
  // Run selection
  // ===========================================================================

  // ===========================================================================
  // 13. SQ delete
  // ===========================================================================

  // Waits until the host DMA holds a given number of SQEs
  task automatic hold_in_dma(sqf_command commands [$], int sq, int released);
    host.hold = 1'b1;
    foreach (commands[i])
      host.write(commands[i]);
    ring(sq);
    while (host.in_flight < commands.size() && !failed)
      wait_cycles(1);
    wait_cycles(host.latency_max + 4);
    host.budget = released;
    host.hold   = 1'b0;
  endtask

  // A delete stays busy while a command of any SQ waits between selection and
  // the back end, or a completion waits in the queue, so that nothing of the
  // deleted SQ leaves the block after its busy falls
  task automatic delete_drains();
    sqf_command list [$];
    sqf_command staged;
    longint     release_edge;
    int         data;

    create_sq(66, ring_base(66), 16, 4, 2);
    backend.force_cmd_ready_low = 1'b1;
    list.push_back(submit(66, 8'h02, 0, 1, 64'h7000, 0));
    ring(66);
    while (list[0].first_valid_edge < 0 && !failed)
      wait_cycles(1);
    delete_begin(66);
    wait_cycles(SCAN_CYCLES + 100);
    reg_read(REG_SQ_COMMAND, data);
    if (!data[31])
      fail("delete done while a command of the SQ waits on be_cmd_");
    release_edge = core_edge;
    backend.force_cmd_ready_low = 1'b0;
    delete_end(66);
    if (axi_r_edge < release_edge)
      fail("delete done before be_cmd_ took the command of the SQ");
    wait_resolved(list[0], 500, "command of a deleted SQ on be_cmd_");

    create_sq(66, ring_base(66), 16, 4, 2);
    staged = submit(66, 8'h02, 0, 1, 64'h7100, 0);
    backend.force_cmd_ready_low = 1'b1;
    ring(66);
    wait_accepted(staged, 500, "staged command of a deleted SQ");
    cpl_ready_percent = 0;
    delete_begin(66);
    wait_cycles(SCAN_CYCLES + 100);
    reg_read(REG_SQ_COMMAND, data);
    if (!data[31])
      fail("delete done while a completion of the SQ waits in the queue");
    release_edge = core_edge;
    cpl_ready_percent = 100;
    backend.force_cmd_ready_low = 1'b0;
    delete_end(66);
    if (axi_r_edge < release_edge)
      fail("delete done before the completion of the SQ was taken");
    drain(1000, "delete with its completion held");
  endtask

  task automatic delete_cases();
    sqf_command first;
    sqf_command second;
    sqf_command list [$];
    sqf_command traffic [$];
    longint     scan_done_edge;
    longint     done_edge;
    longint     busy_edge;
    int         resp;
    int         data;

    host.latency_min = 10;
    host.latency_max = 20;
    delete_fetch_wait();
    split_reset_judge();
    delete_pair_pipe();
    delete_orphan();
    delete_evict();
    delete_drains();
    for (int sq = 1; sq <= 8; sq++)
      create_sq(sq, ring_base(sq), 256, 16, sq % 8);
    create_sq(30, ring_base(30), 16, 4, 1);
    create_sq(31, ring_base(31), 16, 4, 2);

    // First half waiting, its second half not yet written
    first = submit(30, 8'h05, 1, 1, 64'h4000, 7);
    ring(30);
    wait_accepted(first, 500, "delete with a waiting first half");
    wait_cycles(20);
    delete_begin(30);
    reg_read(REG_PURGE_CTRL, data);
    if (!data[0] || data[5:4] != PURGE_SQ_DELETE)
      fail($sformatf("delete: PURGE_CONTROL reads %08h, expected busy with kind 3", data));
    axi_write(REG_PURGE_CTRL, PURGE_ABORT, resp);
    if (resp != RESP_SLVERR)
      fail($sformatf("PURGE_CONTROL write during a delete answered %0d, expected SLVERR", resp));
    axi_write(REG_PURGE_NSID, 3, resp);
    if (resp != RESP_SLVERR)
      fail($sformatf("PURGE_NSID write during a delete answered %0d, expected SLVERR", resp));
    reg_read(REG_SQ_COMMAND, data);
    if (!data[31])
      fail("delete with a waiting first half: SQ_COMMAND not busy during the purge");
    delete_end(30);
    expect_completion(first, ST_SQ_DELETED, "delete with a waiting first half");
    reg_expect(REG_SQ_FLAGS, 0, 1, "deleted SQ");

    // First half waiting, its second half held in the host DMA through the
    // scan; the delete reads busy until the second half has arrived
    list.delete();
    list.push_back(host.make(31, 8'h05, 1, 1, 64'h5000, 7));
    list.push_back(host.make(31, 8'h01, 2, 1, 64'h5000, 7));
    list.push_back(host.make(31, 8'h02, 0, 1, 64'h5100, 0));
    hold_in_dma(list, 31, 1);
    wait_accepted(list[0], 500, "delete with a second half in the host DMA");
    wait_cycles(10);
    busy_edge = -1;
    fork
      delete_sq(31);
      begin
        wait_cycles(SCAN_CYCLES + 300);
        busy_edge   = core_edge;
        host.budget = -1;
      end
    join
    if (busy_edge < 0 || axi_r_edge < busy_edge)
      fail("delete with a second half in the host DMA: busy fell before the second half arrived");
    foreach (list[i])
      expect_completion(list[i], ST_SQ_DELETED, "delete with a second half in the host DMA");

    // A delete is refused while a purge runs
    list.delete();
    for (int i = 0; i < 4; i++)
      list.push_back(host.make(1, 8'h01, 0, 9, 64'h6000 + i, 0));
    fetch_and_hold(list, 1);
    fork
      purge_run(PURGE_NS_RESET, 0, 0, 9, scan_done_edge, done_edge);
      begin
        wait_cycles(40);
        reg_write(REG_SQ_SELECT, 2);
        axi_write(REG_SQ_COMMAND, 2, resp);
        if (resp != RESP_SLVERR)
          fail($sformatf("delete during a purge answered %0d, expected SLVERR", resp));
        host.hold = 1'b0;
      end
    join
    reg_expect(REG_SQ_FLAGS, 1, 1, "SQ after a refused delete");
    drain(2000, "delete refused during a purge");

    // Both SQs again, and every resource back: every tag twice, and a first
    // half on 16 SQs at once
    create_sq(30, ring_base(30), 16, 4, 1);
    create_sq(31, ring_base(31), 16, 4, 2);
    for (int i = 0; i < 6; i++) begin
      traffic.push_back(submit(30, 8'h05, 1, 1, 64'h8000 + 64 * i, 7));
      traffic.push_back(submit(30, 8'h01, 2, 1, 64'h8000 + 64 * i, 7));
      traffic.push_back(submit(31, 8'h02, 0, 2, 64'h9000 + 64 * i, 7));
    end
    ring(30);
    ring(31);
    foreach (traffic[i])
      expect_dispatch(traffic[i], "traffic after the deletes");
    drain(2000, "traffic after the deletes");
    every_tag_twice();
    for (int sq = 40; sq < 56; sq++)
      create_sq(sq, ring_base(sq), 16, 4, sq % 8);
    traffic.delete();
    for (int sq = 40; sq < 56; sq++) begin
      traffic.push_back(submit(sq, 8'h05, 1, 3, 64'hA000 + 64 * sq, 7));
      ring(sq);
    end
    foreach (traffic[i])
      wait_accepted(traffic[i], 2000, "first halves on 16 SQs after the deletes");
    for (int sq = 40; sq < 56; sq++) begin
      traffic.push_back(submit(sq, 8'h01, 2, 3, 64'hA000 + 64 * sq, 7));
      ring(sq);
    end
    foreach (traffic[i])
      expect_dispatch(traffic[i], "pairs on 16 SQs after the deletes");
    drain(2000, "delete");
  endtask


  // ===========================================================================
  // Races of deletes, resets and fused pairs
  // ===========================================================================

  // Delete of an SQ whose fetch still waits on dma_fetch_
  task automatic delete_fetch_wait();
    sqf_command list [$];
    create_sq(60, ring_base(60), 64, 4, 1);
    fetch_ready_percent = 0;
    for (int i = 0; i < 4; i++)
      list.push_back(submit(60, 8'h02, 0, 1, 64'h1000 + 64 * i, 0));
    ring(60);
    while (!(dma_fetch_valid && dma_fetch_sq == 60))
      wait_cycles(1);
    wait_cycles(4);
    delete_begin(60);
    wait_cycles(100);
    fetch_ready_percent = 100;
    delete_end(60);
    foreach (list[i])
      expect_completion(list[i], ST_SQ_DELETED, "delete with a fetch waiting");
    drain(2000, "delete with a fetch waiting");
  endtask

  // First half waiting, plain SQE of its SQ in the host DMA at the delete
  // Tags held in the back end put the first half late in the scan.
  task automatic delete_evict();
    sqf_command first;
    sqf_command list [$];
    sqf_command filler [$];
    host.latency_min = 10;
    host.latency_max = 20;
    create_sq(65, ring_base(65), 256, 16, 1);
    create_sq(64, ring_base(64), 16, 4, 1);
    for (int i = 0; i < 120; i++) begin
      sqf_command command;
      command = host.make(65, 8'h02, 0, 2, 64'h10_0000 + 64 * i, 0);
      command.hold_in_backend = 1'b1;
      host.write(command);
      filler.push_back(command);
    end
    ring(65);
    foreach (filler[i])
      expect_dispatch(filler[i], "filler");
    first = submit(64, 8'h05, 1, 1, 64'h4000, 7);
    ring(64);
    wait_accepted(first, 500, "first half");
    wait_cycles(20);
    if (trace)
      $display("first half tag %0d", first.tag);
    list.push_back(host.make(64, 8'h02, 0, 1, 64'h5000, 0));
    hold_in_dma(list, 64, 0);
    delete_begin(64);
    wait_cycles(4);
    host.budget = -1;
    delete_end(64);
    foreach (filler[i])
      backend.retire_now(filler[i].tag, core_edge + 1 + i);
    expect_completion(list[0], ST_SQ_DELETED, "plain SQE at the delete");
    expect_completion(first, ST_SQ_DELETED, "waiting first half at the delete");
    drain(2000, "delete evict");
  endtask

  // Pair in two namespaces in the pipeline when a reset of the first half's
  // namespace arms, so that the reset meets the first half at the judgement
  task automatic split_reset_judge();
    sqf_command list [$];
    longint     scan_done_edge;
    longint     done_edge;
    host.latency_min = 10;
    host.latency_max = 20;
    create_sq(61, ring_base(61), 64, 4, 1);
    for (int delay = 4; delay <= 14; delay++) begin
      list.delete();
      list.push_back(host.make(61, 8'h05, 1, 1, 64'h4000, 7));
      list.push_back(host.make(61, 8'h01, 2, 2, 64'h4000, 7));
      hold_in_dma(list, 61, 0);
      fork
        purge_run(PURGE_NS_RESET, 0, 0, 1, scan_done_edge, done_edge);
        begin
          wait_cycles(delay);
          host.budget = 2;
        end
      join
      if (trace)
        $display("delay %0d accepts %0d %0d purge %0d", delay, list[0].accept_edge, list[1].accept_edge, purge_write_edge);
      wait_resolved(list[0], 2000, "first half");
      wait_resolved(list[1], 2000, "second half");
      drain(500, "split pair at the judgement");
    end
    drain(2000, "split reset judge");
  endtask

  // Pair of the SQ in the pipeline when its delete's fence arms
  task automatic delete_pair_pipe();
    sqf_command list [$];
    host.latency_min = 10;
    host.latency_max = 20;
    for (int delay = 10; delay <= 16; delay++) begin
      create_sq(62, ring_base(62), 64, 4, 1);
      list.delete();
      list.push_back(host.make(62, 8'h05, 1, 1, 64'h4000, 7));
      list.push_back(host.make(62, 8'h01, 2, 1, 64'h4000, 7));
      hold_in_dma(list, 62, 0);
      fork
        delete_sq(62);
        begin
          wait_cycles(delay);
          host.budget = 2;
        end
      join
      wait_resolved(list[0], 2000, "first half");
      wait_resolved(list[1], 2000, "second half");
      if (trace)
        $display("delay %0d accepts %0d %0d delete purge %0d status %02h %02h", delay, list[0].accept_edge, list[1].accept_edge, delete_purge_edge, list[0].cpl_status, list[1].cpl_status);
      // The pair rule gives the half that the delete did not meet 0x09
      foreach (list[i])
        if (list[i].cpl_edge >= 0 && !(list[i].cpl_status inside {ST_SQ_DELETED, ST_FAILED_FUSED}))
          fail($sformatf("pair at the delete, delay %0d: %s ended in the block with %02h, expected 08 or 09",
                         delay, list[i].name(), list[i].cpl_status));
      if (list[0].cpl_edge >= 0 && list[0].cpl_status != ST_SQ_DELETED && list[1].cpl_status != ST_SQ_DELETED)
        fail($sformatf("pair at the delete, delay %0d: neither half ended with 08", delay));
      drain(500, "pair at the delete");
    end
    drain(2000, "delete pair pipe");
  endtask

  // First half ended by its SQ's delete, then a lone second half in the SQ
  // created again
  task automatic delete_orphan();
    sqf_command first;
    sqf_command second;
    create_sq(63, ring_base(63), 16, 4, 1);
    first = submit(63, 8'h05, 1, 1, 64'h4000, 7);
    ring(63);
    wait_accepted(first, 500, "first half");
    wait_cycles(20);
    delete_sq(63);
    expect_completion(first, ST_SQ_DELETED, "first half");
    create_sq(63, ring_base(63), 16, 4, 1);
    second = submit(63, 8'h01, 2, 1, 64'h4000, 7);
    ring(63);
    expect_completion(second, ST_MISSING_FUSED, "second half alone in a new SQ");
    drain(2000, "delete orphan");
  endtask

  // ===========================================================================
  // 12. Forward progress of held commands
  // ===========================================================================

  localparam int HELD_ENTRIES   = 16;
  localparam int DISPATCH_BOUND = 9;
  localparam int STREAM_PAIRS   = 24;
  localparam int FILLER_BURST   = 12;
  localparam int ROOM_FREE      = 6;
  localparam int ROOM_STREAM    = 24;

  bit          other_ns_run = 1'b0;
  sqf_command  other_ns_commands [$];
  sqf_command  rate_seconds [$];

  // Pair with both halves in one fetch
  task automatic progress_pair(int sq, int nsid, longint slba, int nlb, bit hold,
                               output sqf_command first, output sqf_command second);
    first  = host.make(sq, 8'h05, 1, nsid, slba, nlb);
    second = host.make(sq, 8'h01, 2, nsid, slba, nlb);
    first.hold_in_backend  = hold;
    second.hold_in_backend = hold;
    host.write(first);
    host.write(second);
    ring(sq);
  endtask

  // Pairs on one range from a rota of SQs. Each is rung once the one before
  // it has been offered, so one pair waits while the one before holds the
  // lock. Two waiting pairs would starve each other on the holder's fixed
  // entry order.
  task automatic pair_stream(int sqs [$], int nsid, longint slba, int nlb, int count, string what,
                             output sqf_command last);
    sqf_command first;
    for (int k = 0; k < count && !failed; k++) begin
      progress_pair(sqs[k % sqs.size()], nsid, slba, nlb, 1'b0, first, last);
      while (first.first_valid_edge < 0 && !failed)
        wait_cycles(1);
    end
  endtask

  // Pairs and writes of another namespace, each on a range of its own
  task automatic other_namespace_traffic(int sq_a, int sq_b, int nsid, longint base);
    int count;
    count = 0;
    while (other_ns_run && !failed) begin
      int     sq;
      longint slba;
      sq   = (count % 2 == 0) ? sq_a : sq_b;
      slba = base + 64 * longint'(count);
      other_ns_commands.push_back(submit(sq, 8'h05, 1, nsid, slba, 7));
      other_ns_commands.push_back(submit(sq, 8'h01, 2, nsid, slba, 7));
      other_ns_commands.push_back(submit(sq, 8'h01, 0, nsid, slba + 32, 3));
      ring(sq);
      wait_cycles(24);
      count++;
    end
  endtask

  // Plain reads of another namespace, rung behind the next pair of a stream
  task automatic filler_burst(int sq, int nsid, longint slba, ref sqf_command burst [$]);
    burst.delete();
    for (int i = 0; i < FILLER_BURST; i++)
      burst.push_back(submit(sq, 8'h02, 0, nsid, slba + 8 * i, 0));
    ring(sq);
  endtask

  // Release the lock of a pair while a burst passes the intake, once the
  // waiting pair has been decided. The retire comes at most R after the
  // later of the second half's dispatch and a given edge, so that the lock
  // keeps within its life in the bound.
  task automatic release_busy(sqf_command first, sqf_command second, sqf_command waiting, sqf_command burst [$],
                              longint since);
    if (second.dispatch_edge > since)
      since = second.dispatch_edge;
    while (!failed) begin
      if (core_edge >= since + backend.retire_max - 2)
        break;
      if (waiting.accepted && core_edge >= waiting.accept_edge + ACCEPT_TO_DECIDE + 1
          && burst[0].accepted && !burst[FILLER_BURST - 4].accepted)
        break;
      wait_cycles(1);
    end
    backend.retire_now(first.tag, core_edge + 1);
    backend.retire_now(second.tag, core_edge + 2);
  endtask

  // Case 1: a read held on a lock of its range, and a stream of pairs on
  // that range from other SQs. Each pair waits on the lock of the one before
  // it, which is released while the intake is busy, so that the read cannot
  // re-enter in the cycle the lock falls and the pair, woken a cycle later,
  // is taken first.
  task automatic progress_one_range(int held_sq, int lock_sq, int filler_sq, int nsid, longint slba);
    sqf_command lock_first;
    sqf_command lock_second;
    sqf_command next_first;
    sqf_command next_second;
    sqf_command held;
    sqf_command burst [$];
    int         rota [$];

    progress_pair(lock_sq, nsid, slba, 15, 1'b1, lock_first, lock_second);
    expect_dispatch(lock_second, "one range, lock");
    held = submit(held_sq, 8'h02, 0, nsid, slba + 4, 7);
    ring(held_sq);
    wait_accepted(held, 500, "one range, held read");
    rota = '{lock_sq + 1, lock_sq + 2, lock_sq};
    for (int k = 0; k < STREAM_PAIRS && !failed; k++) begin
      progress_pair(rota[k % rota.size()], nsid, slba, 15, 1'b1, next_first, next_second);
      filler_burst(filler_sq + k % 4, nsid - 1, 64'h20_0000 + 256 * k, burst);
      release_busy(lock_first, lock_second, next_second, burst, held.accept_edge);
      wait_dispatched(next_second, 500, "one range, waiting pair");
      lock_first  = next_first;
      lock_second = next_second;
    end
    wait_dispatched(lock_second, 500, "one range, last pair");
    backend.retire_now(lock_first.tag, core_edge + 1);
    backend.retire_now(lock_second.tag, core_edge + 2);
    wait_resolved(held, 4000, "one range, held read");
    wait_resolved(lock_second, 1000, "one range, last pair");
  endtask

  // Case 2: a read over two ranges, with a stream of pairs on each
  task automatic progress_two_ranges(int held_sq, int lock_sq, int nsid, longint slba);
    sqf_command lock_first [2];
    sqf_command lock_second [2];
    sqf_command stream_first [2];
    sqf_command stream_second [2];
    sqf_command held;

    for (int r = 0; r < 2; r++) begin
      progress_pair(lock_sq + 2 * r, nsid, slba + 16 * r, 15, 1'b1, lock_first[r], lock_second[r]);
      expect_dispatch(lock_second[r], "two ranges, lock");
    end
    held = submit(held_sq, 8'h02, 0, nsid, slba + 8, 15);
    ring(held_sq);
    wait_accepted(held, 500, "two ranges, held read");
    for (int r = 0; r < 2; r++) begin
      progress_pair(lock_sq + 2 * r + 1, nsid, slba + 16 * r, 15, 1'b0, stream_first[r], stream_second[r]);
      wait_accepted(stream_second[r], 500, "two ranges, first waiting pair");
    end
    wait_cycles(8);

    // Releases half a lock's life apart, so that the streams stay out of step
    backend.retire_now(lock_first[0].tag, core_edge + 1);
    backend.retire_now(lock_second[0].tag, core_edge + 2);
    backend.retire_now(lock_first[1].tag, core_edge + 15);
    backend.retire_now(lock_second[1].tag, core_edge + 16);
    fork
      begin
        while (stream_first[0].first_valid_edge < 0 && !failed)
          wait_cycles(1);
        pair_stream('{lock_sq, lock_sq + 1}, nsid, slba, 15, STREAM_PAIRS - 1, "two ranges, first stream", stream_second[0]);
      end
      begin
        while (stream_first[1].first_valid_edge < 0 && !failed)
          wait_cycles(1);
        pair_stream('{lock_sq + 2, lock_sq + 3}, nsid, slba + 16, 15, STREAM_PAIRS - 1, "two ranges, second stream", stream_second[1]);
      end
    join
    wait_resolved(held, 4000, "two ranges, held read");
    foreach (stream_second[r])
      wait_resolved(stream_second[r], 1000, "two ranges, last pair");
  endtask

  // Every command of the other namespace within the dispatch bound
  task automatic check_other_namespace(int nsid);
    int worst;
    int checked;
    worst   = 0;
    checked = 0;
    foreach (other_ns_commands[i]) begin
      sqf_command command;
      longint     start;
      command = other_ns_commands[i];
      if (command.fuse == 2 || command.first_valid_edge < 0)
        continue;
      start = (command.fuse == 1) ? command.partner.accept_edge : command.accept_edge;
      checked++;
      if (command.first_valid_edge - start > worst)
        worst = int'(command.first_valid_edge - start);
      if (command.first_valid_edge - start > DISPATCH_BOUND)
        fail($sformatf("namespace %0d beside contention: %s offered %0d cycles after acceptance, bound %0d",
                       nsid, command.name(), command.first_valid_edge - start, DISPATCH_BOUND));
    end
    if (checked < 40)
      fail($sformatf("namespace %0d beside contention: only %0d commands offered", nsid, checked));
    $display("progress: namespace %0d beside contention, %0d commands, largest dispatch latency %0d cycles",
             nsid, checked, worst);
  endtask

  // P1: every waiting-pair entry full while reads are held on one lock
  task automatic progress_full_entries(int lock_sq, int read_sq, int pair_sq, int nsid, longint slba);
    sqf_command lock_first;
    sqf_command lock_second;
    sqf_command reads [$];
    sqf_command firsts [5];
    sqf_command seconds [5];
    sqf_command behind;
    int         taken;

    progress_pair(lock_sq, nsid, slba, 31, 1'b1, lock_first, lock_second);
    expect_dispatch(lock_second, "full entries, lock");
    for (int i = 0; i < 11; i++)
      reads.push_back(submit(read_sq, 8'h02, 0, nsid, slba + 2 * i, 1));
    ring(read_sq);
    foreach (reads[i])
      wait_accepted(reads[i], 500, "full entries, held reads");
    for (int p = 0; p < 5; p++) begin
      progress_pair(pair_sq + p, nsid, slba + 4 * p, 3, 1'b0, firsts[p], seconds[p]);
      wait_cycles(12);
    end
    behind = submit(read_sq, 8'h02, 0, nsid + 1, slba, 0);
    ring(read_sq);
    wait_cycles(150);
    taken = 0;
    foreach (seconds[p])
      if (seconds[p].accepted)
        taken++;
    if (taken != 4)
      fail($sformatf("full entries: %0d pairs taken with one lock held, expected 4", taken));
    foreach (reads[i])
      if (reads[i].first_valid_edge >= 0)
        fail("full entries: read offered while the lock it overlaps is held");
    backend.retire_now(lock_first.tag, core_edge + 1);
    backend.retire_now(lock_second.tag, core_edge + 2);
    foreach (reads[i])
      wait_resolved(reads[i], 2000, "full entries, held reads");
    foreach (seconds[p])
      wait_resolved(seconds[p], 2000, "full entries, pairs");
    expect_dispatch(behind, "full entries, read behind the pairs");
    drain(1000, "full entries");
  endtask

  // P2: a pair accepted around the release of the lock that holds a read,
  // so that in some round its cycle 4 falls in the cycle that the read
  // leaves the held list. Without overlap the pair waits, if at all, only
  // for the held read while every lock is free.
  task automatic progress_release_race(int lock_sq, int held_sq, int pair_sq, int nsid, longint slba, bit overlap);
    for (int offset = -8; offset <= 4; offset++) begin
      sqf_command lock_first;
      sqf_command lock_second;
      sqf_command held;
      sqf_command list [$];
      longint     release_edge;
      longint     pair_slba;
      string      what;

      what = $sformatf("release race, %s pair at offset %0d", overlap ? "overlapping" : "separate", offset);
      progress_pair(lock_sq, nsid, slba, 15, 1'b1, lock_first, lock_second);
      expect_dispatch(lock_second, what);
      held = submit(held_sq, 8'h02, 0, nsid, slba + 2, 3);
      ring(held_sq);
      wait_accepted(held, 500, what);
      pair_slba = overlap ? slba + 4 : slba + 64;
      list.push_back(host.make(pair_sq, 8'h05, 1, nsid, pair_slba, 7));
      list.push_back(host.make(pair_sq, 8'h01, 2, nsid, pair_slba, 7));
      fetch_and_hold(list, pair_sq);
      release_edge = core_edge + 20;
      backend.retire_now(lock_first.tag, release_edge - 1);
      backend.retire_now(lock_second.tag, release_edge);
      release_sqes_at(release_edge + offset, 2);
      wait_resolved(list[1], 2000, what);
      wait_resolved(held, 2000, what);
      host.budget = -1;
      drain(800, what);
    end
  endtask

  // Held-list age after reuse. Reads X, Y and Z are held on locks 0, 1 and 2
  // and take entries 0, 1 and 2. Y leaves, W on lock 2 takes entry 1, and X
  // leaves. Entry 2 still has entry 1 marked older from Y, and entry 1 has
  // entry 2 marked older, so at the release of lock 2 neither W nor Z is
  // the oldest. The pick must still be one of them, never the free entry 0
  // that holds X, which is in the back end.
  task automatic progress_stale_age(int lock_sq, int read_sq, int nsid, longint slba);
    sqf_command lock_first [3];
    sqf_command lock_second [3];
    sqf_command reads [4];
    int         lock_of [4];

    drain(1000, "held-list age");
    for (int r = 0; r < 3; r++) begin
      progress_pair(lock_sq + r, nsid, slba + 64 * r, 15, 1'b1, lock_first[r], lock_second[r]);
      expect_dispatch(lock_second[r], "held-list age, lock");
    end

    // X, Y and Z in entries 0 to 2
    lock_of = '{0, 1, 2, 2};
    for (int i = 0; i < 3; i++) begin
      reads[i] = submit(read_sq, 8'h02, 0, nsid, slba + 64 * lock_of[i] + 4, 3);
      ring(read_sq);
      wait_accepted(reads[i], 500, "held-list age, held read");
      wait_cycles(8);
    end
    reads[0].hold_in_backend = 1'b1;

    // Y leaves, W takes entry 1, X leaves
    backend.retire_now(lock_first[1].tag, core_edge + 1);
    backend.retire_now(lock_second[1].tag, core_edge + 2);
    expect_dispatch(reads[1], "held-list age, Y");
    reads[3] = submit(read_sq, 8'h02, 0, nsid, slba + 64 * lock_of[3] + 8, 3);
    ring(read_sq);
    wait_accepted(reads[3], 500, "held-list age, held read");
    wait_cycles(8);
    backend.retire_now(lock_first[0].tag, core_edge + 1);
    backend.retire_now(lock_second[0].tag, core_edge + 2);
    expect_dispatch(reads[0], "held-list age, X");
    if (reads[2].first_valid_edge >= 0 || reads[3].first_valid_edge >= 0)
      fail("held-list age: Z or W offered while lock 2 is held");

    // Z and W together
    wait_cycles(8);
    backend.retire_now(lock_first[2].tag, core_edge + 1);
    backend.retire_now(lock_second[2].tag, core_edge + 2);
    expect_dispatch(reads[2], "held-list age, Z");
    expect_dispatch(reads[3], "held-list age, W");
    wait_cycles(40);
    backend.retire_now(reads[0].tag, core_edge + 1);
    foreach (reads[i])
      wait_resolved(reads[i], 1000, "held-list age");
    drain(1000, "held-list age");
  endtask

  // SQEs of another namespace from one SQ, presented in consecutive cycles.
  // The intake must take them in consecutive cycles when the held list has
  // room for a full pipeline, and must leave a gap when it lacks one entry.
  task automatic held_room_stream(int sq, int nsid, longint slba, int in_use, bit full_rate, string what);
    sqf_command list [$];
    longint     gap_edge;
    int         gaps;

    for (int i = 0; i < ROOM_STREAM; i++)
      list.push_back(host.make(sq, 8'h02, 0, nsid, slba + 16 * i, 3));
    fetch_and_hold(list, sq);
    release_sqes_at(core_edge + 2, list.size());
    foreach (list[i])
      wait_accepted(list[i], 400, what);
    host.budget = -1;

    gaps     = 0;
    gap_edge = -1;
    for (int i = 1; i < list.size(); i++)
      if (list[i].accept_edge != list[i-1].accept_edge + 1) begin
        if (gaps == 0)
          gap_edge = list[i-1].accept_edge + 1;
        gaps++;
      end
    if (full_rate && gaps > 0)
      fail($sformatf("%s: intake stalled at edge %0d with %0d of %0d held entries in use, %0d gaps in %0d SQEs of namespace %0d",
                     what, gap_edge, in_use, HELD_ENTRIES, gaps, list.size(), nsid));
    if (!full_rate && gaps == 0)
      fail($sformatf("%s: %0d SQEs of namespace %0d taken in consecutive cycles with %0d of %0d held entries in use",
                     what, list.size(), nsid, in_use, HELD_ENTRIES));

    foreach (list[i]) begin
      wait_dispatched(list[i], 200, what);
      if (list[i].first_valid_edge - list[i].accept_edge > DISPATCH_BOUND)
        fail($sformatf("%s: %s offered %0d cycles after acceptance with %0d held entries in use, bound %0d",
                       what, list[i].name(), list[i].first_valid_edge - list[i].accept_edge, in_use, DISPATCH_BOUND));
    end
  endtask

  // Held-list room. Reads of one namespace fill the held list on three
  // locks, with those of the middle lock in entries low to low + 5, and the
  // middle lock is released. The intake counts the command it takes in a
  // cycle and the four in cycles 1 to 4 against the free entries of the
  // cycle before, so it keeps the full rate with six entries free and no
  // fewer. Three rounds place the free entries over every index.
  task automatic progress_held_room(int lock_sq, int read_sq, int other_sq, int nsid, longint slba);
    for (int round = 0; round < 3 && !failed; round++) begin
      sqf_command lock_first [3];
      sqf_command lock_second [3];
      sqf_command reads [$];
      sqf_command extra;
      int         low;
      string      what;

      low  = 5 * round;
      what = $sformatf("held room, entries %0d to %0d free", low, low + ROOM_FREE - 1);
      drain(1000, what);
      for (int r = 0; r < 3; r++) begin
        progress_pair(lock_sq + r, nsid, slba + 64 * r, 15, 1'b1, lock_first[r], lock_second[r]);
        expect_dispatch(lock_second[r], what);
      end

      // Entries below low on lock 0, six on lock 1, the rest on lock 2
      for (int e = 0; e < HELD_ENTRIES; e++) begin
        int lock;
        lock = (e < low) ? 0 : (e < low + ROOM_FREE) ? 1 : 2;
        reads.push_back(submit(read_sq, 8'h02, 0, nsid, slba + 64 * lock + 4, 3));
      end
      ring(read_sq);
      foreach (reads[e])
        wait_accepted(reads[e], 500, what);
      wait_cycles(8);
      foreach (reads[e])
        if (reads[e].first_valid_edge >= 0)
          fail($sformatf("%s: %s offered while its lock is held", what, reads[e].name()));

      backend.retire_now(lock_first[1].tag, core_edge + 1);
      backend.retire_now(lock_second[1].tag, core_edge + 2);
      for (int e = low; e < low + ROOM_FREE; e++)
        expect_dispatch(reads[e], what);
      wait_cycles(4);
      held_room_stream(other_sq, nsid + 1, slba + 64'h1000 * (2 * round + 1),
                       HELD_ENTRIES - ROOM_FREE, 1'b1, what);

      // One more read takes entry low
      extra = submit(read_sq, 8'h02, 0, nsid, slba + 8, 3);
      ring(read_sq);
      wait_accepted(extra, 500, what);
      wait_cycles(8);
      held_room_stream(other_sq, nsid + 1, slba + 64'h1000 * (2 * round + 2),
                       HELD_ENTRIES - ROOM_FREE + 1, 1'b0, what);

      backend.retire_now(lock_first[0].tag, core_edge + 1);
      backend.retire_now(lock_second[0].tag, core_edge + 2);
      backend.retire_now(lock_first[2].tag, core_edge + 3);
      backend.retire_now(lock_second[2].tag, core_edge + 4);
      foreach (reads[e])
        wait_resolved(reads[e], 1000, what);
      wait_resolved(extra, 1000, what);
    end
    drain(1000, "held room");
  endtask

  // Pairs on one range from two SQs, each followed by a read of the range
  task automatic rate_loop(int sq, int nsid, longint slba, longint stop_edge);
    sqf_command first;
    sqf_command second;
    while (core_edge < stop_edge && !failed) begin
      progress_pair(sq, nsid, slba, 15, 1'b0, first, second);
      void'(submit(sq, 8'h02, 0, nsid, slba + 8, 3));
      ring(sq);
      rate_seconds.push_back(second);
      wait_resolved(second, 4000, "pair rate");
    end
  endtask

  task automatic progress_pair_rate(int sq, int nsid, longint slba);
    longint stop_edge;
    longint rate_start;
    longint rate_end;
    int     completed;

    rate_seconds.delete();
    rate_start = core_edge + 200;
    rate_end   = rate_start + 2000;
    stop_edge  = rate_end + 100;
    fork
      rate_loop(sq, nsid, slba, stop_edge);
      rate_loop(sq + 1, nsid, slba, stop_edge);
    join
    drain(2000, "pair rate");
    completed = 0;
    foreach (rate_seconds[i])
      if (rate_seconds[i].retire_edge >= rate_start && rate_seconds[i].retire_edge < rate_end)
        completed++;
    $display("FIGURE fused_pair_rate_per_kcycle %0d", completed * 1000 / (rate_end - rate_start));
  endtask

  task automatic test_progress();
    int lock_life;

    review_options();
    start_block();
    host.latency_min   = 4;
    host.latency_max   = 8;
    backend.retire_min = 40;
    backend.retire_max = 40;
    for (int sq = 40; sq < 64; sq++)
      create_sq(sq, ring_base(sq), 64, 8, sq % 8);

    // Bounds: a held read is decided in cycle 4 and waits for the locks
    // valid at its decision, each living from its grant to the release that
    // follows its second half's retire, then leaves with the held list
    lock_life = (DISPATCH_BOUND - ACCEPT_TO_DECIDE) + 1 + backend.retire_max + 2;
    progress_plain_bound = ACCEPT_TO_DECIDE + range_locks * lock_life + HELD_ENTRIES + DISPATCH_BOUND;
    progress_pair_bound  = progress_plain_bound + range_locks * lock_life;
    $display("progress: bounds %0d cycles for a plain command, %0d for a pair, lock life %0d",
             progress_plain_bound, progress_pair_bound, lock_life);
    progress_armed = 1'b1;

    // Cases 1 and 2 beside another namespace
    other_ns_run = 1'b1;
    fork
      other_namespace_traffic(50, 51, 4, 64'h10_0000);
    join_none
    progress_measure = 1'b1;
    progress_one_range(40, 41, 56, 3, 64'h1000);
    progress_two_ranges(40, 44, 3, 64'h2000);
    progress_measure = 1'b0;
    other_ns_run = 1'b0;
    drain(1000, "other namespace");
    $display("FIGURE held_wait_max_cycles %0d", progress_held_wait());
    check_other_namespace(4);

    progress_pair_rate(61, 7, 64'h6000);
    progress_release_race(52, 53, 54, 6, 64'h4000, 1'b1);
    progress_release_race(52, 53, 54, 6, 64'h5000, 1'b0);
    backend.retire_min = 24;
    backend.retire_max = 32;
    progress_full_entries(52, 53, 54, 5, 64'h3000);

    // Held reads against waiting pairs of their namespace, both cases
    review_sequences(1'b1);
    backend.retire_min = 24;
    backend.retire_max = 32;

    // A fault of the held list ends the run at once, so the count comes first
    $display("progress: %0d commands over their bound, %0d passed by later pairs", progress_late, progress_passed);
    progress_stale_age(52, 55, 1, 64'h7000);
    progress_held_room(56, 59, 60, 8, 64'h8000);
    finish_traffic("progress");
    progress_verdict();
  endtask


  // ===========================================================================
  // 13. Held commands against waiting pairs of their namespace
  // ===========================================================================

  string review_case   = "starve";
  int    review_low    = -2;
  int    review_high   = -2;
  int    review_rounds = 12;

  // The same race, placed. Each round a burst of reads on the stream's
  // range is released around the retire of the lock that holds the
  // namespace, so the intake is busy while the held reads, the stream's
  // next pair and the separate pair re-enter.
  task automatic review_pair_placed(int lock_sq, int read_sq, int pair_sq, int nsid, longint slba,
                                    int offset, int rounds, output int lost);
    sqf_command lock_first;
    sqf_command lock_second;
    sqf_command held;
    sqf_command stream_first;
    sqf_command stream_second;
    sqf_command victim_first;
    sqf_command victim_second;
    sqf_command burst [$];

    lost = 0;
    drain(2000, "placed race");
    progress_pair(lock_sq, nsid, slba, 15, 1'b1, lock_first, lock_second);
    expect_dispatch(lock_second, "placed race, lock");
    held = submit(read_sq, 8'h02, 0, nsid, slba + 4, 3);
    ring(read_sq);
    wait_accepted(held, 500, "placed race, held read");
    wait_cycles(8);
    progress_pair(lock_sq + 1, nsid, slba, 15, 1'b1, stream_first, stream_second);
    wait_accepted(stream_second, 500, "placed race, stream pair");
    wait_cycles(8);
    progress_pair(pair_sq, nsid, slba + 256, 15, 1'b0, victim_first, victim_second);
    wait_accepted(victim_second, 500, "placed race, separate pair");
    wait_cycles(8);

    for (int k = 0; k < rounds && !failed; k++) begin
      longint release_edge;
      sqf_command next_first;
      sqf_command next_second;

      burst.delete();
      for (int i = 0; i < 8; i++)
        burst.push_back(host.make(read_sq, 8'h02, 0, nsid, slba + 8, 3));
      fetch_and_hold(burst, read_sq);
      release_edge = core_edge + 20;
      backend.retire_now(lock_first.tag, release_edge - 1);
      backend.retire_now(lock_second.tag, release_edge);
      release_sqes_at(release_edge + offset, burst.size());
      wait_dispatched(stream_second, 500, "placed race, stream pair");
      wait_cycles(30);
      host.budget = -1;
      if (victim_first.first_valid_edge >= 0)
        break;
      lost++;

      // The stream's pair holds the range, the next one waits in the lowest entry
      lock_first  = stream_first;
      lock_second = stream_second;
      progress_pair(lock_sq + (k + 2) % 2, nsid, slba, 15, 1'b1, next_first, next_second);
      wait_accepted(next_second, 500, "placed race, next stream pair");
      wait_cycles(12);
      stream_first  = next_first;
      stream_second = next_second;
    end
    host.budget = -1;
    host.hold   = 1'b0;
    $display("review: offset %0d, separate pair %s lost %0d rounds, %s", offset, victim_second.name(), lost,
             victim_first.first_valid_edge >= 0 ? $sformatf("offered %0d cycles after acceptance",
                                                            victim_first.first_valid_edge - victim_second.accept_edge)
                                                : "still waiting");
    if (lost == rounds)
      fail($sformatf("placed race: pair %s on a range of its own passed by %0d pairs of its namespace on another range, still waiting %0d cycles after acceptance",
                     victim_second.name(), rounds, core_edge - victim_second.accept_edge));
    backend.retire_now(lock_first.tag, core_edge + 1);
    backend.retire_now(lock_second.tag, core_edge + 2);
    wait_dispatched(stream_second, 1000, "placed race, last stream pair");
    backend.retire_now(stream_first.tag, core_edge + 1);
    backend.retire_now(stream_second.tag, core_edge + 2);
    drain(4000, "placed race");
  endtask

  // P3 through the reservation. A read of namespace 1 is held on every lock,
  // seven of them are released, and a pair of namespace 2 arrives with
  // seven lock entries invalid.
  task automatic review_reserved_locks(int lock_sq, int read_sq, int pair_sq, int nsid, longint slba,
                                       int hold_cycles);
    sqf_command lock_first [8];
    sqf_command lock_second [8];
    sqf_command held;
    sqf_command other_first;
    sqf_command other_second;
    longint     latency;

    drain(2000, "reserved locks");
    for (int r = 0; r < 8; r++) begin
      progress_pair(lock_sq + r % 4, nsid, slba + 16 * r, 15, 1'b1, lock_first[r], lock_second[r]);
      expect_dispatch(lock_second[r], "reserved locks, lock");
    end
    held = submit(read_sq, 8'h02, 0, nsid, slba, 127);
    ring(read_sq);
    wait_accepted(held, 500, "reserved locks, held read");
    wait_cycles(8);
    for (int r = 0; r < 7; r++) begin
      backend.retire_now(lock_first[r].tag, core_edge + 1);
      backend.retire_now(lock_second[r].tag, core_edge + 2);
    end
    wait_cycles(20);
    progress_pair(pair_sq, nsid + 1, slba, 15, 1'b0, other_first, other_second);
    wait_accepted(other_second, 500, "reserved locks, pair of namespace 2");
    wait_cycles(hold_cycles);
    backend.retire_now(lock_first[7].tag, core_edge + 1);
    backend.retire_now(lock_second[7].tag, core_edge + 2);
    wait_dispatched(other_first, 2000, "reserved locks, pair of namespace 2");
    latency = other_first.first_valid_edge - other_second.accept_edge;
    $display("review: pair of namespace %0d with seven lock entries invalid offered %0d cycles after acceptance, bound %0d",
             nsid + 1, latency, DISPATCH_BOUND);
    wait_resolved(held, 2000, "reserved locks, held read");
    drain(2000, "reserved locks");
    if (latency > DISPATCH_BOUND)
      fail($sformatf("reserved locks: pair %s of namespace %0d offered %0d cycles after acceptance with seven lock entries invalid, bound %0d",
                     other_second.name(), nsid + 1, latency, DISPATCH_BOUND));
  endtask

  task automatic review_options();
    void'($value$plusargs("review=%s", review_case));
    void'($value$plusargs("review_low=%d", review_low));
    void'($value$plusargs("review_high=%d", review_high));
    void'($value$plusargs("review_rounds=%d", review_rounds));
  endtask

  task automatic review_sequences(bit both);
    backend.retire_min = 20;
    backend.retire_max = 20;
    if (both || review_case == "reserved")
      review_reserved_locks(40, 48, 43, 1, 64'h20_0000, 300);
    if (both || review_case != "reserved")
      for (int offset = review_low; offset <= review_high; offset++) begin
        int lost;
        review_pair_placed(40, 48, 43, 2, 64'h9000 + 64'h1000 * (offset + 8), offset, review_rounds, lost);
      end
  endtask

  task automatic test_progress_review();
    review_options();
    start_block();
    host.latency_min   = 4;
    host.latency_max   = 8;
    for (int sq = 40; sq < 64; sq++)
      create_sq(sq, ring_base(sq), 64, 8, sq % 8);
    review_sequences(1'b0);
    finish_traffic("progress review");
  endtask

`include "sqf_tb_walker.svh"
`include "sqf_tb_skid.svh"
`include "sqf_tb_reservation.svh"
`include "sqf_tb_partner.svh"
`include "sqf_tb_urgent.svh"

  // A skid entry phase runs as a process of its own after its run, which
  // keeps the run's own process no larger for the C++ compiler.
  task automatic run_test();
    case (test_name)
      "workload": begin
        test_workload();
        test_weight1();
      end
      "purge": begin
        test_purge();
        fork
          partner_phase();
        join
        queue_entry_phase();
        purge_cid_bits_phase("purge");
      end
      "fused": begin
        test_fused();
        walker_staging_phase();
      end
      "reservation": begin
        test_reservation();
        fork
          reservation_types_phase();
        join
      end
      "abort": begin
        test_abort();
        fork
          skid_commands();
        join
      end
      "reset": begin
        test_reset();
        fork
          skid_resets();
        join
      end
      "reset_pulse": begin
        test_reset();
        fork
          skid_resets();
        join
        test_reset_pulse();
      end
      "doorbell": begin
        test_doorbell();
        walker_doorbell_phase();
        fairness_phase();
      end
      "axi": begin
        test_axi();
        fork
          skid_completions();
        join
        purge_room_phase();
      end
      "weight1": begin
        start_block();
        test_weight1();
      end
      "progress": begin
        test_progress();
        fork
          abort_waiting_phase("progress");
        join
      end
      "progress_review": test_progress_review();
      "holder": begin
        test_holder();
        walker_credit_phase();
        slow_tags_phase();
        urgent_turns_phase();
      end
      "fence":       test_fence();
      "purge_room":  test_purge_room();
      "abort_waiting": test_abort_waiting();
      "fairness":    test_fairness();
      "slow_tags":   test_slow_tags();
      "urgent_turns": test_urgent_turns();
      "purge_cid_bits": test_purge_cid_bits();
      "random": begin
        test_random();
        fork
          skid_pressure();
        join
      end
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
  endtask
