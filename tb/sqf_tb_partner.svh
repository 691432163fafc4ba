// ============================================================================
// sqf_tb_partner.svh     purge partner-lane phase of the sqf testbench
// ============================================================================

  // ===========================================================================
  // Partner lookup in every lock entry and in the holder
  // ===========================================================================

  // Locks are granted to the lowest free entry, so with the table empty the
  // eight pairs below take entries 0 to 7 in order. Pair 0 stays in the back
  // end until a write overlapping its range has been checked, which shows
  // that the eighth grant did not reuse its entry.
  task automatic partner_phase();
    sqf_command blocker [$];
    sqf_command first [8];
    sqf_command second [8];
    sqf_command overlap;
    sqf_command lock_first;
    sqf_command lock_second;
    sqf_command waiting_first [2];
    sqf_command waiting_second [2];
    longint     scan_done_edge;
    longint     done_edge;

    $display("PHASE partner lane after purge: core edge %0d, %0d SQEs accepted", core_edge, accepted_total);
    host.latency_min = 10;
    host.latency_max = 20;
    for (int sq = 13; sq <= 16; sq++)
      create_sq(sq, ring_base(sq), 64, 8, sq % 8);

    // Stalled commands ahead of the pairs
    backend.force_cmd_ready_low = 1'b1;
    for (int i = 0; i < 3; i++)
      blocker.push_back(submit(13, 8'h02, 0, 3, 64'hA_0000 + i, 0));
    ring(13);
    foreach (blocker[i])
      wait_accepted(blocker[i], 500, "partner lane, stalled commands");

    // Eight locked pairs, every lock entry taken
    for (int p = 0; p < 8; p++) begin
      first[p]  = host.make(14, 8'h05, 1, 2, 64'hB_0000 + 64'h100 * p, 7);
      second[p] = host.make(14, 8'h01, 2, 2, 64'hB_0000 + 64'h100 * p, 7);
      first[p].hold_in_backend  = (p == 0);
      second[p].hold_in_backend = (p == 0);
      host.write(first[p]);
      host.write(second[p]);
    end
    ring(14);
    foreach (second[p])
      wait_accepted(second[p], 1000, "partner lane, locked pairs");
    overlap = submit(15, 8'h01, 0, 2, 64'hB_0004, 0);
    ring(15);
    wait_accepted(overlap, 500, "partner lane, write on the range of lock 0");
    wait_cycles(20);
    foreach (first[p])
      if (first[p].first_valid_edge >= 0 || second[p].first_valid_edge >= 0)
        fail($sformatf("partner lane: pair %0d offered while be_cmd_ready is held low", p));

    // Abort of a plain command takes no pair half
    purge_run(PURGE_ABORT, 13, blocker[2].cid, 0, scan_done_edge, done_edge);

    // Second half named, partner in lock entries 7 and 5
    purge_run(PURGE_ABORT, 14, second[7].cid, 0, scan_done_edge, done_edge);
    expect_completion(second[7], ST_ABORTED, "partner lane, second half in lock entry 7");
    expect_completion(first[7], ST_FAILED_FUSED, "partner lane, first half in lock entry 7");
    purge_run(PURGE_ABORT, 14, second[5].cid, 0, scan_done_edge, done_edge);
    expect_completion(second[5], ST_ABORTED, "partner lane, second half in lock entry 5");
    expect_completion(first[5], ST_FAILED_FUSED, "partner lane, first half in lock entry 5");

    // First half named, partner in lock entry 3
    purge_run(PURGE_ABORT, 14, first[3].cid, 0, scan_done_edge, done_edge);
    expect_completion(first[3], ST_ABORTED, "partner lane, first half in lock entry 3");
    expect_completion(second[3], ST_FAILED_FUSED, "partner lane, second half in lock entry 3");

    // The write waits on lock 0 until pair 0 retires
    backend.force_cmd_ready_low = 1'b0;
    wait_resolved(blocker[2], 500, "partner lane, plain abort");
    foreach (first[p]) begin
      if (p == 3 || p == 5 || p == 7)
        continue;
      expect_dispatch(second[p], "partner lane, remaining pairs");
    end
    wait_cycles(100);
    if (overlap.first_valid_edge >= 0)
      fail("partner lane: write on the range of lock 0 offered while its pair is in the back end");
    backend.retire_now(first[0].tag, core_edge + 1);
    backend.retire_now(second[0].tag, core_edge + 2);
    expect_dispatch(overlap, "partner lane, write on the range of lock 0");
    drain(2000, "partner lane, lock entries");

    // Two waiting pairs in the holder behind a lock in the back end
    lock_in_backend(16, 64'hC_0000, 7, lock_first, lock_second);
    for (int w = 0; w < 2; w++) begin
      waiting_first[w]  = submit(14 + w, 8'h05, 1, 1, 64'hC_0002 + w, 0);
      waiting_second[w] = submit(14 + w, 8'h01, 2, 1, 64'hC_0002 + w, 0);
      ring(14 + w);
      wait_accepted(waiting_second[w], 500, "partner lane, waiting pairs");
    end
    wait_cycles(20);

    // Second half of the newer waiting pair, then first half of the older
    purge_run(PURGE_ABORT, 15, waiting_second[1].cid, 0, scan_done_edge, done_edge);
    expect_completion(waiting_second[1], ST_ABORTED, "partner lane, second half of a waiting pair");
    expect_completion(waiting_first[1], ST_FAILED_FUSED, "partner lane, first half of a waiting pair");
    purge_run(PURGE_ABORT, 14, waiting_first[0].cid, 0, scan_done_edge, done_edge);
    expect_completion(waiting_first[0], ST_ABORTED, "partner lane, first half of a waiting pair");
    expect_completion(waiting_second[0], ST_FAILED_FUSED, "partner lane, second half of a waiting pair");

    backend.retire_now(lock_first.tag, core_edge + 1);
    backend.retire_now(lock_second.tag, core_edge + 2);
    finish_traffic("partner lane");
  endtask
