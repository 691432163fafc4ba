// ============================================================================
// sqf_tb_walker.svh      ring walker phases appended to bench runs
// ============================================================================

  // ===========================================================================
  // Phase boundary
  // ===========================================================================

  function automatic void walker_phase_start(string what);
    $display("%s: walker phase from core edge %0d, %0d SQEs accepted", what, core_edge, accepted_total);
  endfunction

  // ===========================================================================
  // Round robin under a doorbell flood
  // ===========================================================================

  // Two SQs of member 5 and 10 with one SQE a fetch must be served in turn
  // while a stream of doorbells for SQ 26, also member 10, keeps every other
  // slot of the SQ state pipeline. SQ 26 is never created, so its doorbells
  // are discarded.
  task automatic walker_doorbell_turns();
    sqf_command list [2][$];
    int         sqs [2];
    int         index [2];
    int         last;
    int         run;
    int         longest;

    host.latency_min = 10;
    host.latency_max = 20;
    sqs[0] = 5;
    sqs[1] = 10;
    foreach (sqs[s]) begin
      create_sq(sqs[s], ring_base(sqs[s]), 64, 1, s);
      for (int i = 0; i < 24; i++)
        list[s].push_back(submit(sqs[s], 8'h02, 0, 1, 64'h7_0000 + 64 * s + i, 0));
    end
    ring(sqs[1]);
    ring(sqs[0]);
    for (int i = 0; i < 40; i++)
      host.ring_raw(26, i % 16);
    finish_traffic("doorbell flood turns");

    // Merge the two rings by fetch edge while both still hold entries
    index   = '{0, 0};
    last    = -1;
    run     = 0;
    longest = 0;
    while (index[0] < list[0].size() && index[1] < list[1].size()) begin
      int pick;
      pick = (list[0][index[0]].fetch_edge <= list[1][index[1]].fetch_edge) ? 0 : 1;
      run  = (pick == last) ? run + 1 : 1;
      if (run > longest)
        longest = run;
      last = pick;
      index[pick]++;
    end
    $display("doorbell flood turns: at most %0d fetches of one SQ in a row", longest);
    if (longest > 3)
      fail($sformatf("doorbell flood turns: one SQ fetched %0d times in a row while SQs %0d and %0d both held entries",
                     longest, sqs[0], sqs[1]));
  endtask

  task automatic walker_doorbell_phase();
    walker_phase_start("doorbell");
    walker_doorbell_turns();
  endtask

  // ===========================================================================
  // Fetch gate with the tags nearly used up
  // ===========================================================================

  // Commands of one SQ that the back end keeps until released
  task automatic walker_hold_tags(int sq, int count, ref sqf_command held [$]);
    sqf_command command;
    for (int i = 0; i < count; i++) begin
      command = host.make(sq, 8'h02, 0, 3, 64'h10_0000 + 64 * held.size(), 0);
      command.hold_in_backend = 1'b1;
      host.write(command);
      held.push_back(command);
    end
    ring(sq);
    foreach (held[i])
      wait_dispatched(held[i], 4000, "tags held in the back end");
  endtask

  task automatic walker_release_tags(ref sqf_command held [$]);
    foreach (held[i])
      backend.retire_now(held[i].tag, core_edge + 1 + i);
    held.delete();
  endtask

  // A ring of 0x8000 entries is fetched to head 0x1000 and then rung to
  // tail 0x4000 while 300 tags are held. Neither the weight of 255 nor the
  // 0x3000 entries to the tail are covered by the 212 free tags, and only
  // bit 12 of the head is set, so the tail bound's carry tree must stop the
  // carry of bit 13 at bit 14. A fetch would fail the bench's tag count.
  task automatic walker_tail_bound(int sq, int hold_sq, ref sqf_command held [$]);
    create_sq(sq, ring_base(sq), 32'h8000, 255, 4);
    for (int i = 0; i < 32'h1000; i++)
      void'(submit(sq, 8'h02, 0, 2, 64'h20_0000 + i, 0));
    ring(sq);
    drain(12000, "tail bound, head to 0x1000");

    walker_hold_tags(hold_sq, 300, held);
    for (int i = 0; i < 255; i++)
      void'(submit(sq, 8'h02, 0, 2, 64'h30_0000 + i, 0));
    host.ring_raw(sq, 32'h4000);
    wait_cycles(400);

    // Entries past 0x10FF were never written
    delete_sq(sq);
  endtask

  // SQ 50 (group 3, member 2) has a first half waiting and its second half
  // rung while SQs 49 and 34 wait for tags that only an urgent fetch may
  // use. SQ 49 is rung first, and its refused fetch keeps its place, so the
  // search pointer stands on SQ 49 or just below it, below SQ 50 in its
  // group, and SQ 34 never gets a turn. The one spare tag must go to SQ 50.
  // A fetch from SQ 34, the same member one group lower, would fail the
  // bench's tag count. The rounds ring the second half at different offsets
  // against the refused fetch's retries. SQs 49 and 34 are rung only once
  // the first half is in, since a refused fetch ahead of it would keep it
  // out, and at the end of each round eight held tags come back, SQs 49 and
  // 34 drain, and eight tags are held again.
  task automatic walker_urgent_pointer(int hold_sq, ref sqf_command held [$]);
    sqf_command first;
    sqf_command second;
    sqf_command waiters [$];

    create_sq(49, ring_base(49), 16, 4, 0);
    create_sq(50, ring_base(50), 16, 1, 1);
    create_sq(34, ring_base(34), 16, 4, 2);
    walker_hold_tags(hold_sq, 510 - held.size(), held);

    for (int round = 0; round < 4; round++) begin
      first = submit(50, 8'h05, 1, 4, 64'h42_0000 + 64 * round, 0);
      ring(50);
      wait_accepted(first, 1000, "urgent pointer, first half");
      waiters.delete();
      for (int i = 0; i < 4; i++)
        waiters.push_back(submit(49, 8'h02, 0, 3, 64'h40_0000 + 4 * round + i, 0));
      ring(49);
      wait_cycles(20);
      for (int i = 0; i < 4; i++)
        waiters.push_back(submit(34, 8'h02, 0, 3, 64'h41_0000 + 4 * round + i, 0));
      ring(34);
      wait_cycles(40 + round);
      second = submit(50, 8'h01, 2, 4, 64'h42_0000 + 64 * round, 0);
      ring(50);
      wait_resolved(first, 1000, "urgent pointer, first half");
      wait_resolved(second, 1000, "urgent pointer, second half");

      for (int i = 0; i < 8; i++)
        backend.retire_now(held[i].tag, core_edge + 1 + i);
      held = held[8:$];
      foreach (waiters[i])
        wait_resolved(waiters[i], 2000, "urgent pointer, SQs 49 and 34 after eight tags came back");
      walker_hold_tags(hold_sq, 8, held);
    end
  endtask

  task automatic walker_credit_phase();
    sqf_command held [$];

    walker_phase_start("holder");
    host.latency_min = 10;
    host.latency_max = 20;
    create_sq(151, ring_base(151), 1024, 64, 5);
    walker_tail_bound(150, 151, held);
    walker_urgent_pointer(151, held);
    walker_release_tags(held);
    finish_traffic("walker credit");
  endtask

  // ===========================================================================
  // Staging slots after a pair drop
  // ===========================================================================

  // With the back end stalled, a read at the head of the ready queue sends
  // every later SQE to the other staging bank. Here the head is placed in
  // bank 1, so bank 0 fills in slot order to 46 slots before the pair staged
  // last is aborted. Only the two slots of that pair may be freed by the
  // drop, and four later SQEs reuse them. Each lone invalid-namespace SQE
  // ahead of the head flips the bank that the head takes, and the rounds
  // take 0, 1 and 1 of them, so one round fills bank 0 whatever the parity
  // of a round.
  task automatic walker_staging_round(int flips, int round);
    sqf_command first;
    sqf_command second;
    sqf_command last [2];
    sqf_command lone;
    sqf_command late [$];
    longint     scan_done_edge;
    longint     done_edge;
    string      what;

    what = $sformatf("staging drop in bank 0, round %0d", round);
    lock_in_backend(20, 64'h5_8000, 63, first, second);
    expect_dispatch(second, what);
    backend.force_cmd_ready_low = 1'b1;
    for (int i = 0; i < 3; i++)
      void'(submit(27, 8'h02, 0, 1, 64'h6_1000 + i, 0));
    ring(27);
    wait_cycles(60);
    for (int i = 0; i < flips; i++) begin
      lone = submit(27, 8'h02, 0, 0, 64'h6_1100 + i, 0);
      ring(27);
      expect_completion(lone, ST_INVALID_NS, what);
      wait_cycles(20);
    end

    // Head of the ready queue, then the SQEs that wait behind it
    for (int i = 0; i < 2; i++)
      void'(submit(26, 8'h02, 0, 1, 64'h6_1200 + i, 0));
    ring(26);
    wait_cycles(60);
    for (int p = 0; p < 2; p++) begin
      void'(submit(21 + p, 8'h05, 1, 1, 64'h5_8000 + 2 * p, 0));
      void'(submit(21 + p, 8'h01, 2, 1, 64'h5_8000 + 2 * p, 0));
      ring(21 + p);
    end
    for (int i = 0; i < 14; i++)
      void'(submit(25, 8'h01, 0, 1, 64'h5_8010 + i, 0));
    ring(25);
    for (int s = 0; s < 12; s++) begin
      void'(submit(32 + s, 8'h05, 1, 1, 64'h6_2000 + 64 * s, 0));
      ring(32 + s);
    end
    wait_cycles(150);
    for (int i = 0; i < 13; i++)
      void'(submit(26, 8'h02, 0, 1, 64'h6_1300 + i, 0));
    ring(26);
    wait_cycles(100);

    // Pair staged last, aborted by its first half, then four more SQEs
    last[0] = submit(23, 8'h05, 1, 1, 64'h5_8020, 0);
    last[1] = submit(23, 8'h01, 2, 1, 64'h5_8020, 0);
    ring(23);
    wait_accepted(last[1], 500, what);
    wait_cycles(20);
    purge_run(PURGE_ABORT, 23, last[0].cid, 0, scan_done_edge, done_edge);
    expect_completion(last[0], ST_ABORTED, what);
    expect_completion(last[1], ST_FAILED_FUSED, what);
    for (int i = 0; i < 4; i++)
      late.push_back(submit(24, 8'h02, 0, 1, 64'h6_3000 + i, 0));
    ring(24);
    foreach (late[i])
      wait_accepted(late[i], 500, what);
    wait_cycles(20);

    // Release, and every payload must reach be_cmd_ as fetched
    backend.force_cmd_ready_low = 1'b0;
    backend.retire_now(first.tag, core_edge + 1);
    backend.retire_now(second.tag, core_edge + 2);
    for (int s = 0; s < 12; s++) begin
      void'(submit(32 + s, 8'h01, 2, 1, 64'h6_2000 + 64 * s, 0));
      ring(32 + s);
    end
    drain(1500, what);
  endtask

  task automatic walker_staging_phase();
    walker_phase_start("fused");
    walker_staging_round(0, 0);
    walker_staging_round(1, 1);
    walker_staging_round(1, 2);
    finish_traffic("staging drop in bank 0");
  endtask
