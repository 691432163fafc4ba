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

  // A ring of 0x8000 entries whose head stands at 0x1000 is rung up to
  // 0x4000 while 300 tags are held. Neither the weight of 255 nor the 0x3000
  // entries to the tail are covered by the 212 free tags, so no fetch may
  // go. These values set bit 12 of the head alone, which carries through
  // bits 13 and 14 of the tail bound's adder only in a broken carry tree.
  task automatic walker_tail_bound(int sq, int hold_sq, ref sqf_command held [$]);
    sqf_command waiting [$];

    create_sq(sq, ring_base(sq), 32'h8000, 255, 4);
    for (int i = 0; i < 32'h1000; i++)
      void'(submit(sq, 8'h02, 0, 2, 64'h20_0000 + i, 0));
    ring(sq);
    drain(12000, "tail bound, head to 0x1000");
    if (model.sq_head[sq] != 32'h1000)
      fail($sformatf("tail bound: head of SQ %0d at %0d after the first 4096 entries", sq, model.sq_head[sq]));

    walker_hold_tags(hold_sq, 300, held);
    for (int i = 0; i < 255; i++)
      waiting.push_back(submit(sq, 8'h02, 0, 2, 64'h30_0000 + i, 0));
    host.ring_raw(sq, 32'h4000);
    wait_cycles(400);
    foreach (waiting[i])
      if (waiting[i].fetch_edge >= 0) begin
        fail($sformatf("tail bound: SQ %0d fetched at edge %0d with %0d tags held", sq, waiting[i].fetch_edge, held.size()));
        break;
      end

    // The entries past 0x10FF were never written, so the SQ goes
    delete_sq(sq);
  endtask

  // SQ 49 (group 3, member 1) has a first half waiting and its second half
  // rung while SQs 48 and 33 wait for tags that only an urgent fetch may
  // use. The search pointer then stands on SQ 48 in most cycles, below SQ 49
  // in its group, and the one spare tag must go to SQ 49. Each round starts
  // the second half at another offset against the pointer's turns.
  task automatic walker_urgent_pointer(int hold_sq, ref sqf_command held [$]);
    sqf_command first;
    sqf_command second;

    create_sq(48, ring_base(48), 16, 4, 0);
    create_sq(49, ring_base(49), 16, 1, 1);
    create_sq(33, ring_base(33), 16, 4, 2);
    walker_hold_tags(hold_sq, 510 - held.size(), held);
    for (int i = 0; i < 8; i++) begin
      void'(submit(48, 8'h02, 0, 3, 64'h40_0000 + i, 0));
      void'(submit(33, 8'h02, 0, 3, 64'h41_0000 + i, 0));
    end
    ring(48);
    ring(33);
    wait_cycles(100);

    for (int round = 0; round < 4; round++) begin
      first = submit(49, 8'h05, 1, 4, 64'h42_0000 + 64 * round, 0);
      ring(49);
      wait_accepted(first, 1000, "urgent pointer, first half");
      wait_cycles(40 + round);
      second = submit(49, 8'h01, 2, 4, 64'h42_0000 + 64 * round, 0);
      ring(49);
      wait_resolved(first, 1000, "urgent pointer, first half");
      wait_resolved(second, 1000, "urgent pointer, second half");
      if (first.dispatch_edge < 0 || second.dispatch_edge < 0)
        fail($sformatf("urgent pointer: pair of round %0d not dispatched", round));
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
