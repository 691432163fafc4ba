// ============================================================================
// sqf_tb_survivors.svh   completion queue entry 30 phase of the testbench
// ============================================================================

  // ===========================================================================
  // Partner-lane drop into completion queue entry 30
  // ===========================================================================

  localparam int QUEUE_DEPTH   = 32;
  localparam int QUEUE_ENTRY   = 30;
  localparam int QUEUE_WAITING = 6;

  sqf_command  queue_due [$];
  logic [7:0]  queue_due_status [$];
  sqf_command  queue_partner = null;

  // Called from the completion sample ahead of the model, so that a wrong
  // word on cpl_ fails with this phase's message
  function automatic void queue_entry_check(bit handshake);
    sqf_command due;
    logic [7:0] status;
    if (queue_due.size() == 0)
      return;
    due    = queue_due[0];
    status = queue_due_status[0];
    if (cpl_sq != due.sq[7:0] || cpl_cid != due.cid[15:0] || cpl_status != status) begin
      if (due == queue_partner)
        fail($sformatf("completion queue entry 30: cpl_ shows sq %0d cid %0h status %02h where the partner-lane drop of %s was due with %02h",
                       cpl_sq, cpl_cid, cpl_status, due.name(), status));
      else
        fail($sformatf("completion queue entry 30 phase: cpl_ shows sq %0d cid %0h status %02h where %s was due with %02h",
                       cpl_sq, cpl_cid, cpl_status, due.name(), status));
      return;
    end
    if (!handshake)
      return;
    if (due == queue_partner && cpl_taken % QUEUE_DEPTH != QUEUE_ENTRY)
      fail($sformatf("completion queue entry 30 phase: the partner-lane drop was completion %0d since reset, queue entry %0d",
                     cpl_taken, cpl_taken % QUEUE_DEPTH));
    void'(queue_due.pop_front());
    void'(queue_due_status.pop_front());
  endfunction

  // The queue's tail is first moved to entry 23 with cpl_ready high. Six
  // intake endings then wait behind a low cpl_ready, in the output register,
  // the skid entry and entries 23 to 26. An abort of the second half of a
  // staged pair puts that half into entry 29 on the main lane, and one cycle
  // later its first half into entry 30 on the partner lane.
  task automatic queue_entry_phase();
    sqf_command blocker [$];
    sqf_command ending [$];
    sqf_command first;
    sqf_command second;
    longint     scan_done_edge;
    longint     done_edge;
    int         fill;
    int         ready_percent;

    $display("PHASE completion queue entry 30 after purge: core edge %0d, %0d SQEs accepted", core_edge, accepted_total);
    ready_percent = cpl_ready_percent;
    for (int sq = 17; sq <= 19; sq++)
      create_sq(sq, ring_base(sq), 64, 8, sq % 8);

    // Tail to entry 23
    fill = int'((QUEUE_ENTRY - 1 - QUEUE_WAITING - cpl_taken % QUEUE_DEPTH + QUEUE_DEPTH) % QUEUE_DEPTH);
    for (int i = 0; i < fill; i++)
      ending.push_back(submit(17, 8'h01, 0, 40, 64'h8_0000 + 64'h40 * i, 0));
    if (fill > 0)
      ring(17);
    foreach (ending[i])
      expect_completion(ending[i], ST_INVALID_NS, "queue entry 30, tail moved");
    drain(1000, "queue entry 30, tail moved");
    if (cpl_taken % QUEUE_DEPTH != QUEUE_ENTRY - 1 - QUEUE_WAITING)
      fail($sformatf("queue entry 30: %0d completions since reset after the tail was moved, queue entry %0d",
                     cpl_taken, cpl_taken % QUEUE_DEPTH));

    // Stalled commands ahead of one staged pair
    backend.force_cmd_ready_low = 1'b1;
    for (int i = 0; i < 3; i++)
      blocker.push_back(submit(18, 8'h02, 0, 3, 64'h9_0000 + i, 0));
    ring(18);
    foreach (blocker[i])
      wait_accepted(blocker[i], 500, "queue entry 30, stalled commands");
    first  = submit(19, 8'h05, 1, 2, 64'h9_8000, 3);
    second = submit(19, 8'h01, 2, 2, 64'h9_8000, 3);
    ring(19);
    wait_accepted(second, 500, "queue entry 30, staged pair");
    wait_cycles(20);

    // Intake endings behind a low cpl_ready
    cpl_ready_percent = 0;
    ending.delete();
    for (int i = 0; i < QUEUE_WAITING; i++)
      ending.push_back(submit(17, 8'h01, 0, 40, 64'h8_1000 + 64'h40 * i, 0));
    ring(17);
    foreach (ending[i])
      wait_accepted(ending[i], 500, "queue entry 30, waiting endings");
    wait_cycles(16);
    if (ending[0].cpl_valid_edge < 0 || ending[1].cpl_valid_edge >= 0)
      fail("queue entry 30: the first intake ending is not waiting on cpl_");

    foreach (ending[i]) begin
      queue_due.push_back(ending[i]);
      queue_due_status.push_back(ST_INVALID_NS);
    end
    queue_due.push_back(second);
    queue_due_status.push_back(ST_ABORTED);
    queue_due.push_back(first);
    queue_due_status.push_back(ST_FAILED_FUSED);
    queue_partner = first;

    // Second half into entry 29, first half into entry 30
    purge_run(PURGE_ABORT, 19, second.cid, 0, scan_done_edge, done_edge);
    if (first.cpl_valid_edge >= 0 || second.cpl_valid_edge >= 0)
      fail("queue entry 30: a half of the aborted pair reached cpl_ while cpl_ready was low");

    cpl_ready_percent = ready_percent;
    backend.force_cmd_ready_low = 1'b0;
    expect_completion(second, ST_ABORTED, "queue entry 30, second half named");
    expect_completion(first, ST_FAILED_FUSED, "queue entry 30, first half on the partner lane");
    foreach (blocker[i])
      expect_dispatch(blocker[i], "queue entry 30, stalled commands");
    if (queue_due.size() > 0)
      fail($sformatf("queue entry 30: %0d completions never shown, first %s", queue_due.size(), queue_due[0].name()));
    finish_traffic("queue entry 30");
  endtask
