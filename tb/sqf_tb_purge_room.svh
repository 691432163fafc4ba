// ============================================================================
// sqf_tb_purge_room.svh  purge scan against endings at intake
// ============================================================================

  // ===========================================================================
  // 14. Purge scan under a slow cpl_ready
  // ===========================================================================

  // Both bounds count from the purge's start edge (the model's write edge)
  // to the edge at which cpl_ready has been high N times, plus 522 cycles.
  // With cpl_ready high one cycle in k that is 522 + k x N:
  //
  //   scan done  N = ROOM_DEFICIT + D
  //   done       N = ROOM_DEFICIT + D + E, and ROOM_QUEUE more for a delete
  //
  // D is the number of commands that the scan can end in the block (matched,
  // accepted before the start and not yet offered or completed), E the
  // number of SQEs that the fence counts at the start. ROOM_DEFICIT is the
  // scan's room of 18 entries less the 8 that the intake may leave before
  // the fence is armed, and ROOM_QUEUE covers the queue, the skid entry and
  // the output register that a delete waits to see free of its SQ.
  localparam int ROOM_SCAN_DONE = 522;
  localparam int ROOM_DEFICIT   = 10;
  localparam int ROOM_QUEUE     = 34;
  localparam int ROOM_SQS       = 4;

  longint      room_ready_edges [$];
  bit          room_watch = 1'b0;
  int          room_period = 0;

  // Edges at which cpl_ready is high
  task automatic room_watch_ready();
    room_ready_edges.delete();
    room_watch = 1'b1;
    while (room_watch && !failed) begin
      @(core_tick);
      if (cpl_ready)
        room_ready_edges.push_back(core_edge + 1);
    end
  endtask

  // Edge of a bound, or -1 while cpl_ready has not yet been high often
  // enough after the start for it to be known, so that it still lies ahead
  function automatic longint room_bound(longint start, int entries);
    int seen;
    seen = 0;
    foreach (room_ready_edges[i]) begin
      if (room_ready_edges[i] <= start)
        continue;
      seen++;
      if (seen == entries)
        return room_ready_edges[i] + ROOM_SCAN_DONE;
    end
    return -1;
  endfunction

  function automatic string room_formula(int entries);
    if (room_period > 0)
      return $sformatf("522 + %0d cpl_ready highs at 1 in %0d", entries, room_period);
    return $sformatf("522 + %0d cpl_ready highs at random", entries);
  endfunction

  function automatic int room_drops(sqf_command list [$], sqf_purge p);
    int count;
    count = 0;
    foreach (list[i]) begin
      sqf_command command;
      command = list[i];
      if (!command.accepted || command.accept_edge >= p.write_edge || command.resolved)
        continue;
      if (command.first_valid_edge >= 0 || command.cpl_valid_edge >= 0)
        continue;
      if (p.covers(command))
        count++;
    end
    return count;
  endfunction

  // Each ring filled and rung once. The mix ends at intake with 0x0B, 0x0A,
  // 0x83 and 0x09, and its pairs avoid the last SQ and the purged NSID, so
  // that no pair straddles the start of a delete or a namespace reset.
  task automatic room_fill(ref sqf_command list [$], input int per_sq, input int nsid, input bit mixed);
    for (int sq = 0; sq < ROOM_SQS; sq++) begin
      for (int i = 0; i < per_sq; i++) begin
        int     opcode;
        int     fuse;
        int     ns;
        longint slba;
        opcode = 8'h02;
        fuse   = 0;
        ns     = nsid;
        slba   = 64'h10_0000 * longint'(sq) + 8 * longint'(i);
        if (mixed) begin
          case (random.range(0, 9))
            0, 1:    ns = 0;
            2, 3:    ns = random.range(33, 40);
            4:       begin
                       ns   = 0;
                       fuse = 2;
                       if (sq < ROOM_SQS - 1 && i + 1 < per_sq) begin
                         list.push_back(submit(sq, 8'h05, 1, ns, slba, 7));
                         i++;
                       end
                     end
            5, 6:    begin
                       opcode = 8'h01;
                       ns     = 5;
                     end
            default: ns = 1;
          endcase
        end
        list.push_back(submit(sq, opcode, fuse, ns, slba, 7));
      end
      ring(sq);
    end
  endtask

  // Purge with cpl_ready high one cycle in `period`, or at random in
  // `percent` of the cycles when period is 0
  task automatic room_purge(input string what, input int kind, input int purge_sq, input int purge_nsid,
                            input int per_sq, input int nsid, input bit mixed, input bit stall,
                            input int period, input int percent);
    sqf_command list [$];
    sqf_command target;
    sqf_purge   previous;
    sqf_purge   p;
    longint     start;
    longint     scan_bound;
    longint     done_bound;
    longint     scan_done_edge;
    longint     done_edge;
    int         drops;
    int         early;
    int         entries_scan;
    int         entries_done;
    int         position;
    int         data;
    int         resp;
    int         guard;

    room_period = period;
    backend.force_cmd_ready_low = stall;
    room_fill(list, per_sq, nsid, mixed);

    // An abort names a command late in its ring, which meets the fence
    target   = null;
    position = 0;
    foreach (list[i]) begin
      if (list[i].sq != purge_sq)
        continue;
      position++;
      if (position == per_sq - 8)
        target = list[i];
    end

    wait_cycles(200);
    cpl_ready_period  = period;
    cpl_ready_percent = percent;
    fork
      room_watch_ready();
    join_none
    wait_cycles(100);

    // Start
    previous = model.purge;
    if (kind == PURGE_SQ_DELETE) begin
      delete_begin(purge_sq);
    end
    else begin
      if (kind == PURGE_ABORT)
        reg_write(REG_PURGE_SQ_CID, ((purge_sq & 255) << 16) | (target.cid & 16'hFFFF));
      else
        reg_write(REG_PURGE_NSID, purge_nsid);
      purge_write_kind  = kind;
      purge_write_sq    = purge_sq;
      purge_write_cid   = (kind == PURGE_ABORT) ? target.cid : 0;
      purge_write_nsid  = purge_nsid;
      purge_write_armed = 1'b1;
      axi_write(REG_PURGE_CTRL, kind, resp);
      if (resp != RESP_OKAY)
        fail($sformatf("purge_room: %s: PURGE_CONTROL write answered %0d", what, resp));
    end
    while (model.purge == previous && !failed)
      wait_cycles(1);
    p            = model.purge;
    start        = p.write_edge;
    drops        = room_drops(list, p);
    early        = p.early_outstanding;
    entries_scan = ROOM_DEFICIT + drops;
    entries_done = entries_scan + early + ((kind == PURGE_SQ_DELETE) ? ROOM_QUEUE : 0);

    // Poll until done
    scan_done_edge = -1;
    done_edge      = -1;
    guard          = 0;
    while (done_edge < 0 && !failed) begin
      axi_read(REG_PURGE_CTRL, data, resp);
      guard++;
      if (data[5:4] != kind)
        fail($sformatf("purge_room: %s: PURGE_CONTROL kind reads %0d, expected %0d", what, data[5:4], kind));
      if (data[1] && scan_done_edge < 0)
        scan_done_edge = axi_r_edge;
      if (data[2])
        done_edge = axi_r_edge;
      scan_bound = room_bound(start, entries_scan);
      done_bound = room_bound(start, entries_done);
      if (scan_done_edge < 0 && scan_bound >= 0 && axi_r_edge > scan_bound)
        fail($sformatf("purge_room: %s: scan not done %0d cycles after the purge start, bound %0d (%s, %0d drops)",
                       what, axi_r_edge - start, scan_bound - start, room_formula(entries_scan), drops));
      else if (done_edge < 0 && done_bound >= 0 && axi_r_edge > done_bound)
        fail($sformatf("purge_room: %s: purge not done %0d cycles after its start, bound %0d (%s, %0d drops, %0d SQEs counted)",
                       what, axi_r_edge - start, done_bound - start, room_formula(entries_done), drops, early));
      if (guard > 20000)
        fail($sformatf("purge_room: %s: purge never done", what));
    end
    room_watch = 1'b0;
    if (failed)
      return;
    p.done_poll_edge = done_edge;
    p.done_seen      = 1'b1;
    $display("purge_room: %s: scan done %0d cycles after the start (bound %s), done %0d (bound %s), %0d drops, %0d SQEs counted",
             what, scan_done_edge - start, room_formula(entries_scan), done_edge - start, room_formula(entries_done),
             drops, early);

    // The rest at full rate
    cpl_ready_period            = 0;
    cpl_ready_percent           = 100;
    backend.force_cmd_ready_low = 1'b0;
    if (kind == PURGE_SQ_DELETE)
      delete_end(purge_sq);
    drain(8000, $sformatf("purge_room: %s", what));
  endtask

  // With cpl_ready high the scan keeps its table and the intake its purge
  // rate while every SQE ends at the fence
  task automatic room_full_rate();
    sqf_command list [$];
    longint     scan_done_edge;
    longint     done_edge;
    longint     rate;

    room_fill(list, 400, 1, 1'b0);
    wait_cycles(300);
    measure_purge_window = 1'b1;
    purge_run(PURGE_NS_RESET, 0, 0, 1, scan_done_edge, done_edge);
    measure_purge_window = 1'b0;
    rate = window_accepts * 1000 / (window_end - window_start);
    if (scan_done_edge - purge_write_edge > ROOM_SCAN_DONE)
      fail($sformatf("purge_room: scan with every SQE ending at the fence done %0d cycles after the write, expected %0d",
                     scan_done_edge - purge_write_edge, ROOM_SCAN_DONE));
    if (rate < 500)
      fail($sformatf("purge_room: %0d SQEs per kcycle during a scan with every SQE ending at the fence, expected 500",
                     rate));
    $display("purge_room: cpl_ready high, scan done %0d cycles after the write, %0d SQEs per kcycle",
             scan_done_edge - purge_write_edge, rate);
    drain(8000, "purge_room: cpl_ready high");
  endtask

  task automatic purge_room_phase();
    $display("PHASE purge scan under a slow cpl_ready: core edge %0d, %0d SQEs accepted", core_edge, accepted_total);
    host.latency_min   = 10;
    host.latency_max   = 10;
    backend.retire_min = 20;
    backend.retire_max = 20;
    for (int sq = 0; sq < ROOM_SQS; sq++)
      create_sq(sq, ring_base(sq), 1024, 16, sq);

    // Writes of hosts other than host 1 conflict under Write Exclusive
    set_reservation(5, 1, 1, 0);
    wait_cycles(40);

    room_full_rate();
    room_purge("namespace reset, NSID 1 reads ending at the fence, cpl_ready high 1 cycle in 3",
               PURGE_NS_RESET, 0, 1, 1000, 1, 1'b0, 1'b0, 3, 100);
    room_purge("namespace reset, NSID 0 reads ending with 0x0B, cpl_ready high 1 cycle in 3",
               PURGE_NS_RESET, 0, 1, 1000, 0, 1'b0, 1'b0, 3, 100);
    room_purge("abort, NSID 35 reads ending with 0x0B, cpl_ready high 1 cycle in 2",
               PURGE_ABORT, 2, 0, 300, 35, 1'b0, 1'b0, 2, 100);
    room_purge("SQ delete, mixed endings at intake, cpl_ready high 1 cycle in 4",
               PURGE_SQ_DELETE, 3, 0, 300, 0, 1'b1, 1'b0, 4, 100);
    create_sq(3, ring_base(3), 1024, 16, 3);
    room_purge("namespace reset, mixed endings at intake, cpl_ready high in 30% of cycles",
               PURGE_NS_RESET, 0, 1, 300, 0, 1'b1, 1'b0, 0, 30);
    room_purge("namespace reset of staged commands, be_cmd_ready low, cpl_ready high 1 cycle in 5",
               PURGE_NS_RESET, 0, 1, 300, 1, 1'b0, 1'b1, 5, 100);
  endtask

  task automatic test_purge_room();
    start_block();
    purge_room_phase();
  endtask
