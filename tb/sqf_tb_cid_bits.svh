// ============================================================================
// sqf_tb_cid_bits.svh    purge CID bits phase of the testbench
// ============================================================================

  // ===========================================================================
  // Staged commands dropped by a purge, with every CID bit at 0 and at 1
  // ===========================================================================

  // Each SQ's CIDs count up from a point of its own, so the bits of a CID
  // that a purge lane carries depend on the SQ and the count. Here staged
  // commands carry the CIDs below, which hold every bit at 0 and at 1, and
  // adjacent bits at unequal values, on every purge lane. A round runs on
  // the tags of one context bank: bank 0 (tags 0 to 255) with the back end
  // empty, and bank 1 (tags 256 to 511) with every tag but 300 to 313 held
  // in the back end. In each round an abort drops one command with bit 15
  // of its CID at 1, and a namespace reset drops the rest; each must end
  // once on cpl_ with its own SQ, CID and 0x07. Four fused pairs then carry
  // such CIDs onto the partner lane, two from the lock table and two from
  // the fused holder.
  localparam int CID_BITS_SQ      = 20;   // SQs 20, 21 and 22
  localparam int CID_BITS_SQS     = 3;
  localparam int CID_BITS_PER_SQ  = 3;
  localparam int CID_BITS_BLOCKER = 23;
  localparam int CID_BITS_NSID    = 9;

  localparam logic [15:0] CID_BITS_LIST [2][CID_BITS_SQS * CID_BITS_PER_SQ] = '{
    '{16'hFFFE, 16'h8000, 16'h0000, 16'h7FFF, 16'hAAAA, 16'h5555, 16'hFF00, 16'h00FF, 16'h8001},
    '{16'h8000, 16'hFFFE, 16'h5555, 16'hAAAA, 16'h0001, 16'h7FFE, 16'h0F0F, 16'hF0F0, 16'hFFFD}
  };

  bit          cid_bits_on = 1'b0;
  sqf_command  cid_bits_held [int];   // by (SQ << 16) | CID

  // Called from the completion sample ahead of the model, so that a CID
  // that no staged command of the phase carries fails with this message
  function automatic void cid_bits_check();
    int    key;
    string cids;
    if (!cid_bits_on || cpl_sq < CID_BITS_SQ || cpl_sq >= CID_BITS_SQ + CID_BITS_SQS)
      return;
    key = (int'(cpl_sq) << 16) | int'(cpl_cid);
    if (cid_bits_held.exists(key))
      return;
    cids = "";
    foreach (cid_bits_held[k])
      if ((k >> 16) == int'(cpl_sq))
        cids = {cids, $sformatf(" %04h", k & 16'hFFFF)};
    fail($sformatf("purge CID bits: cpl_ shows sq %0d cid %04h status %02h, a CID that no staged command of that SQ carries (CIDs%s)",
                   cpl_sq, cpl_cid, cpl_status, cids));
  endfunction

  task automatic cid_bits_round(int bank);
    sqf_command blocker [$];
    sqf_command staged [$];
    sqf_command aborted;
    longint     scan_done_edge;
    longint     done_edge;
    int         accepted_before;
    int         retired;
    int         sq;
    longint     offset;
    int         tag;
    string      what;

    what = $sformatf("purge CID bits, bank %0d", bank);
    backend.manual_retire = 1'b1;
    if (bank == 1) begin
      // Every tag in the back end, then tags 300 to 313 retired: the lowest
      // quarter with a free tag is then tags 256 to 383
      accepted_before = backend.accepted;
      for (int s = 1; s <= 8; s++) begin
        for (int i = 0; i < 64; i++)
          void'(submit(s, 8'h01, 0, 6, 64'hA0_0000 + 64 * longint'(s * 64 + i), 7));
        ring(s);
      end
      wait_backend_fill(accepted_before, what);
      for (int tag = 300; tag < 314; tag++)
        backend.retire_now(tag, core_edge + 1 + tag - 300);
      wait_cycles(20);
    end

    // Three commands stalled at be_cmd_ and in the dispatch unit behind it,
    // so that the phase's commands stay staged
    backend.force_cmd_ready_low = 1'b1;
    for (int i = 0; i < 3; i++)
      blocker.push_back(submit(CID_BITS_BLOCKER, 8'h02, 0, 3, 64'hB_0000 + i, 0));
    ring(CID_BITS_BLOCKER);
    foreach (blocker[i])
      wait_accepted(blocker[i], 500, {what, ", stalled commands"});

    cid_bits_held.delete();
    for (int s = 0; s < CID_BITS_SQS; s++) begin
      sq = CID_BITS_SQ + s;
      for (int i = 0; i < CID_BITS_PER_SQ; i++) begin
        host.next_cid[sq] = CID_BITS_LIST[bank][s * CID_BITS_PER_SQ + i];
        staged.push_back(submit(sq, 8'h02, 0, CID_BITS_NSID, 64'hC_0000 + 64 * longint'(s * 8 + i), 0));
        cid_bits_held[(sq << 16) | staged[$].cid] = staged[$];
      end
      ring(sq);
    end
    foreach (staged[i])
      wait_accepted(staged[i], 500, what);
    wait_cycles(20);
    foreach (staged[i])
      if (staged[i].first_valid_edge >= 0 || staged[i].cpl_valid_edge >= 0)
        fail($sformatf("%s: %s left the block while be_cmd_ready was held low", what, staged[i].name()));

    // An abort of the command in the list's first place, then a namespace
    // reset of the others
    cid_bits_on = 1'b1;
    aborted = staged[0];
    if (aborted.cid[15] != 1'b1)
      fail($sformatf("%s: the aborted command has CID %04h", what, aborted.cid));
    purge_run(PURGE_ABORT, aborted.sq, aborted.cid, 0, scan_done_edge, done_edge);
    expect_completion(aborted, ST_ABORTED, {what, ", abort"});
    // The drop's scan cycle gives its tag: address a of bank 0 drops at
    // S + 2a + 3, and of bank 1 one cycle later
    offset = aborted.cpl_valid_edge - (model.purge.scan_start + SCAN_TO_ACTION);
    tag    = (offset % 2) * 256 + int'(offset / 2);
    if (offset < 0 || offset % 2 != bank || (bank == 1 && (tag < 300 || tag > 313)))
      fail($sformatf("%s: the abort dropped %s at scan offset %0d, not on a tag of the round",
                     what, aborted.name(), offset));
    foreach (staged[i])
      if (i > 0 && staged[i].cpl_valid_edge >= 0)
        fail($sformatf("%s: the abort of %s also ended %s", what, aborted.name(), staged[i].name()));
    purge_run(PURGE_NS_RESET, 0, 0, CID_BITS_NSID, scan_done_edge, done_edge);
    foreach (staged[i])
      expect_completion(staged[i], ST_ABORTED, {what, ", namespace reset"});

    backend.force_cmd_ready_low = 1'b0;
    foreach (blocker[i])
      expect_dispatch(blocker[i], {what, ", stalled commands"});
    retired = 0;
    foreach (backend.held[tag]) begin
      backend.retire_now(tag, core_edge + 1 + retired);
      retired++;
    end
    backend.manual_retire = 1'b0;
    drain(2000, what);
    cid_bits_on = 1'b0;
    $display("purge CID bits, bank %0d: %0d staged commands ended with their own CIDs, the aborted one on tag %0d",
             bank, staged.size(), tag);
  endtask

  // A pair's half on the partner lane takes its CID from the lock table or
  // from the fused holder's waiting pairs. Each pair below has an abort name
  // one half, and the other half must end with 0x09 and its own CID.
  function automatic sqf_command cid_bits_submit(int sq, logic [15:0] cid, int opcode, int fuse, int nsid, longint slba);
    sqf_command command;
    host.next_cid[sq] = cid;
    command = submit(sq, opcode, fuse, nsid, slba, 7);
    cid_bits_held[(sq << 16) | command.cid] = command;
    return command;
  endfunction

  task automatic cid_bits_abort(sqf_command named, sqf_command partner, string what);
    longint scan_done_edge;
    longint done_edge;
    purge_run(PURGE_ABORT, named.sq, named.cid, 0, scan_done_edge, done_edge);
    expect_completion(named, ST_ABORTED, what);
    expect_completion(partner, ST_FAILED_FUSED, what);
  endtask

  task automatic cid_bits_pairs();
    sqf_command blocker [$];
    sqf_command first [4];
    sqf_command second [4];
    sqf_command lock_first;
    sqf_command lock_second;
    string      what;

    // Two locked pairs staged behind three stalled commands
    what = "purge CID bits, partner in the lock table";
    backend.force_cmd_ready_low = 1'b1;
    for (int i = 0; i < 3; i++)
      blocker.push_back(submit(CID_BITS_BLOCKER, 8'h02, 0, 3, 64'hB_1000 + i, 0));
    ring(CID_BITS_BLOCKER);
    foreach (blocker[i])
      wait_accepted(blocker[i], 500, {what, ", stalled commands"});
    cid_bits_held.delete();
    first[0]  = cid_bits_submit(CID_BITS_SQ + 1, 16'hFFFE, 8'h05, 1, 2, 64'hD_0000);
    second[0] = cid_bits_submit(CID_BITS_SQ + 1, 16'h0001, 8'h01, 2, 2, 64'hD_0000);
    ring(CID_BITS_SQ + 1);
    first[1]  = cid_bits_submit(CID_BITS_SQ + 2, 16'h5555, 8'h05, 1, 2, 64'hD_1000);
    second[1] = cid_bits_submit(CID_BITS_SQ + 2, 16'hAAAA, 8'h01, 2, 2, 64'hD_1000);
    ring(CID_BITS_SQ + 2);
    for (int p = 0; p < 2; p++)
      wait_accepted(second[p], 500, what);
    wait_cycles(20);
    for (int p = 0; p < 2; p++)
      if (first[p].first_valid_edge >= 0 || second[p].first_valid_edge >= 0)
        fail($sformatf("%s: pair %0d offered while be_cmd_ready is held low", what, p));
    cid_bits_on = 1'b1;
    cid_bits_abort(second[0], first[0], what);
    cid_bits_abort(first[1], second[1], what);
    backend.force_cmd_ready_low = 1'b0;
    foreach (blocker[i])
      expect_dispatch(blocker[i], {what, ", stalled commands"});
    drain(2000, what);

    // Two pairs waiting in the holder behind a lock in the back end
    what = "purge CID bits, partner in the holder";
    lock_in_backend(CID_BITS_BLOCKER, 64'hE_0000, 7, lock_first, lock_second);
    first[2]  = cid_bits_submit(CID_BITS_SQ + 1, 16'h7FFF, 8'h05, 1, 1, 64'hE_0002);
    second[2] = cid_bits_submit(CID_BITS_SQ + 1, 16'h8000, 8'h01, 2, 1, 64'hE_0002);
    ring(CID_BITS_SQ + 1);
    wait_accepted(second[2], 500, what);
    first[3]  = cid_bits_submit(CID_BITS_SQ + 2, 16'hFF00, 8'h05, 1, 1, 64'hE_0003);
    second[3] = cid_bits_submit(CID_BITS_SQ + 2, 16'h00FF, 8'h01, 2, 1, 64'hE_0003);
    ring(CID_BITS_SQ + 2);
    wait_accepted(second[3], 500, what);
    wait_cycles(20);
    for (int p = 2; p < 4; p++)
      if (first[p].first_valid_edge >= 0 || second[p].first_valid_edge >= 0)
        fail($sformatf("%s: pair %0d offered while its range is locked", what, p));
    cid_bits_abort(first[2], second[2], what);
    cid_bits_abort(second[3], first[3], what);
    backend.retire_now(lock_first.tag, core_edge + 1);
    backend.retire_now(lock_second.tag, core_edge + 2);
    drain(2000, what);
    cid_bits_on = 1'b0;
    $display("purge CID bits: four pair halves ended with 0x09 and their own CIDs on the partner lane");
  endtask

  task automatic purge_cid_bits_phase(string run);
    $display("PHASE purge CID bits after %s: core edge %0d, %0d SQEs accepted", run, core_edge, accepted_total);
    for (int sq = CID_BITS_SQ; sq < CID_BITS_SQ + CID_BITS_SQS; sq++)
      create_sq(sq, ring_base(sq), 64, 8, sq % 8);
    create_sq(CID_BITS_BLOCKER, ring_base(CID_BITS_BLOCKER), 64, 8, CID_BITS_BLOCKER % 8);
    cid_bits_round(0);
    cid_bits_round(1);
    cid_bits_pairs();
  endtask

  // The phase alone, on a block with SQs 1 to 8 set up as in the purge run
  task automatic test_purge_cid_bits();
    start_block();
    host.latency_min = 30;
    host.latency_max = 60;
    for (int sq = 1; sq <= 8; sq++)
      create_sq(sq, ring_base(sq), 256, 32, sq % 8);
    purge_cid_bits_phase("reset");
  endtask
