// ============================================================================
// sqf_tb_skid.svh        skid entry phases of the sqf testbench
// ============================================================================

  // ===========================================================================
  // Skid entries: bookkeeping
  // ===========================================================================

  localparam int SKID_PLACE_OTHER   = 0;
  localparam int SKID_PLACE_SKID    = 1;
  localparam int SKID_PLACE_LEAVING = 2;
  localparam int SKID_PLACE_OUTPUT  = 3;

  // A command reaches the skid entry at most this many edges after its
  // decision when the command ahead of it is stalled on be_cmd_
  localparam int SKID_SETTLE = 4;

  // Seed of the back-pressure phase of the random run
  localparam int PRESSURE_SEED = 11;

  int          skid_reached [string];
  sqf_command  skid_shown [longint];
  bit          skid_ready [longint];
  sqf_command  skid_cpl_shown [longint];
  bit          skid_cpl_ready [longint];
  bit          skid_watching = 1'b0;
  realtime     skid_tick_time = 0;

  task automatic skid_phase_start(string phase, string run);
    $display("PHASE %s after %s: core edge %0d, %0d SQEs accepted", phase, run, core_edge, accepted_total);
    skid_reached.delete();
    skid_shown.delete();
    skid_ready.delete();
    skid_cpl_shown.delete();
    skid_cpl_ready.delete();
    skid_watching = 1'b1;
    fork
      while (skid_watching) begin
        @(core_tick);
        skid_tick_time = $realtime;
        if (model.cmd_shown.exists(core_edge))
          skid_shown[core_edge] = model.cmd_shown[core_edge];
        if (model.cmd_ready_history.exists(core_edge))
          skid_ready[core_edge] = model.cmd_ready_history[core_edge];
        if (model.cpl_shown.exists(core_edge))
          skid_cpl_shown[core_edge] = model.cpl_shown[core_edge];
        if (model.cpl_ready_history.exists(core_edge))
          skid_cpl_ready[core_edge] = model.cpl_ready_history[core_edge];
        skid_left(core_edge);
      end
    join_none
  endtask

  function automatic bit skid_stalled(longint e, sqf_command ahead);
    return skid_shown.exists(e) && skid_shown[e] == ahead && skid_ready.exists(e) && !skid_ready[e];
  endfunction

  function automatic bit skid_cpl_stalled(longint e, sqf_command ahead);
    return skid_cpl_shown.exists(e) && skid_cpl_shown[e] == ahead && skid_cpl_ready.exists(e) && !skid_cpl_ready[e];
  endfunction

  // A command first offered, or a completion first shown, in the edge after
  // the handshake of one that had waited at least two edges left through
  // the skid entry
  function automatic void skid_left(longint e);
    sqf_command now_shown;
    sqf_command ahead;
    if (skid_shown.exists(e) && skid_shown.exists(e - 1)) begin
      now_shown = skid_shown[e];
      ahead     = skid_shown[e - 1];
      if (now_shown.first_valid_edge == e && ahead != now_shown && ahead.dispatch_edge == e - 1
          && skid_stalled(e - 2, ahead) && skid_stalled(e - 3, ahead))
        skid_count("be_cmd_ offered from the skid entry");
    end
    if (skid_cpl_shown.exists(e) && skid_cpl_shown.exists(e - 1)) begin
      now_shown = skid_cpl_shown[e];
      ahead     = skid_cpl_shown[e - 1];
      if (now_shown.cpl_valid_edge == e && ahead != now_shown && ahead.cpl_edge == e - 1
          && skid_cpl_stalled(e - 2, ahead) && skid_cpl_stalled(e - 3, ahead))
        skid_count("cpl_ shown from the skid entry");
    end
  endfunction

  // Every case the phase names must have been reached at least once
  task automatic skid_phase_end(string phase, string cases [$]);
    skid_watching = 1'b0;
    foreach (skid_reached[name])
      $display("SKID %s: %s reached %0d times", phase, name, skid_reached[name]);
    foreach (cases[i])
      if (!skid_reached.exists(cases[i]))
        fail($sformatf("%s: case '%s' never reached", phase, cases[i]));
  endtask

  // Literals of two lengths in one conditional are padded to the longer in
  // one simulator, so the choice between two names is a function
  function automatic string skid_pick(bit choice, string when_set, string when_clear);
    return choice ? when_set : when_clear;
  endfunction

  function automatic void skid_count(string name);
    if (skid_reached.exists(name))
      skid_reached[name]++;
    else
      skid_reached[name] = 1;
  endfunction

  // Place of a command at edge e, read from the be_cmd_ port. A command is in
  // the skid entry when the command ahead of it was held in the output
  // register from its settling edge to e and it was offered right after that
  // command's handshake.
  function automatic int skid_place(sqf_command command, longint e);
    sqf_command ahead;
    if (command.first_valid_edge >= 0 && command.first_valid_edge <= e
        && (command.dispatch_edge < 0 || command.dispatch_edge >= e))
      return SKID_PLACE_OUTPUT;
    if (!skid_shown.exists(e))
      return SKID_PLACE_OTHER;
    ahead = skid_shown[e];
    if (ahead == command || ahead.dispatch_edge < e || command.first_valid_edge != ahead.dispatch_edge + 1)
      return SKID_PLACE_OTHER;
    if (command.decide_edge < 0 || command.decide_edge + SKID_SETTLE > e)
      return SKID_PLACE_OTHER;
    for (longint x = command.decide_edge + SKID_SETTLE; x <= e; x++)
      if (!skid_shown.exists(x) || skid_shown[x] != ahead)
        return SKID_PLACE_OTHER;
    return ahead.dispatch_edge == e ? SKID_PLACE_LEAVING : SKID_PLACE_SKID;
  endfunction

  function automatic string skid_place_name(int place);
    case (place)
      SKID_PLACE_SKID:    return "skid entry";
      SKID_PLACE_LEAVING: return "skid entry leaving";
      SKID_PLACE_OUTPUT:  return "output register";
      default:            return "elsewhere";
    endcase
  endfunction

  // Edge of the lane that names a matched command: the main lane one edge
  // before the action edge of its tag, the partner lane one edge after the
  // main lane of the other half
  function automatic longint skid_lane_edge(sqf_purge p, sqf_command command, output bit partner_lane);
    partner_lane = 1'b0;
    if (p == null || command.tag < 0)
      return -1;
    if (command.scan_hit)
      return p.action_edge(command.tag) - 1;
    if (command.partner_hit && command.partner != null && command.partner.tag >= 0) begin
      partner_lane = 1'b1;
      return p.action_edge(command.partner.tag);
    end
    return -1;
  endfunction

  // Records where a matched command was when its lane named it
  function automatic int skid_note(string kind, sqf_purge p, sqf_command command);
    bit     partner_lane;
    longint lane;
    int     place;
    lane = skid_lane_edge(p, command, partner_lane);
    if (lane < 0)
      return SKID_PLACE_OTHER;
    place = skid_place(command, lane);
    skid_count($sformatf("%s, %s lane on the %s", kind, skid_pick(partner_lane, "partner", "main"), skid_place_name(place)));
    if (trace)
      $display("%0d skid %s: tag %0d %s lane at edge %0d, %s", core_edge, kind, command.tag,
               skid_pick(partner_lane, "partner", "main"), lane, skid_place_name(place));
    return place;
  endfunction

  // ===========================================================================
  // Skid entries: command lines behind a stalled be_cmd_
  // ===========================================================================

  task automatic skid_enter(sqf_command command, string what);
    command.hold_in_backend = 1'b1;
    host.write(command);
    ring(command.sq);
    wait_accepted(command, 500, what);
  endtask

  task automatic skid_enter_pair(sqf_command first, sqf_command second, string what);
    first.hold_in_backend  = 1'b1;
    second.hold_in_backend = 1'b1;
    host.write(first);
    host.write(second);
    ring(first.sq);
    wait_accepted(second, 500, what);
  endtask

  // With be_cmd_ready low the first command of the line waits in the output
  // register, the second in the skid entry and the third in the staging read
  task automatic skid_line_settle(sqf_command line [$], string what);
    while (line[0].first_valid_edge < 0 && !failed)
      wait_cycles(1);
    wait_cycles(16);
    if (line[1].first_valid_edge >= 0 || line[0].dispatch_edge >= 0)
      fail($sformatf("%s: be_cmd_ took a command while be_cmd_ready was low", what));
  endtask

  // Every matched command of the line that leaves on be_cmd_ is then purged,
  // both halves of a pair alike. The others are retired.
  task automatic skid_line_finish(sqf_command line [$], string what);
    int waited;
    foreach (line[i]) begin
      waited = 0;
      while (line[i].dispatch_edge < 0 && line[i].cpl_edge < 0 && !failed) begin
        wait_cycles(1);
        waited++;
        if (waited > 3000)
          fail($sformatf("%s: %s never left the block", what, line[i].name()));
      end
    end
    waited = 0;
    while (waited < 60 && !failed) begin
      bit open;
      open = 1'b0;
      foreach (line[i])
        if ((line[i].scan_hit || line[i].partner_hit) && !line[i].resolved)
          open = 1'b1;
      if (!open)
        break;
      wait_cycles(1);
      waited++;
    end
    foreach (line[i]) begin
      sqf_command command;
      command = line[i];
      if (command.cpl_edge >= 0)
        continue;
      if (command.scan_hit || command.partner_hit) begin
        if (command.purge_valid_edge < 0 && command.retire_edge < 0)
          fail($sformatf("%s: %s matched by the purge left on be_cmd_ at edge %0d with tag %0d and was never purged",
                         what, command.name(), command.dispatch_edge, command.tag));
        else if (command.purge_valid_edge >= 0 && command.purge_valid_edge <= command.dispatch_edge)
          fail($sformatf("%s: purge of tag %0d offered at edge %0d, not after its be_cmd_ handshake at %0d",
                         what, command.tag, command.purge_valid_edge, command.dispatch_edge));
        if (command.partner != null && command.partner.dispatch_edge >= 0
            && (command.partner.purge_valid_edge < 0) != (command.purge_valid_edge < 0))
          fail($sformatf("%s: one half of the pair of %s purged and the other not", what, command.name()));
      end
      else if (!command.resolved) begin
        if (command.purge_valid_edge >= 0)
          fail($sformatf("%s: %s purged without a match", what, command.name()));
        backend.retire_now(command.tag, core_edge + 1);
      end
    end
    drain(800, what);
  endtask

  // Plain commands in namespace nsid at distinct ranges
  function automatic sqf_command skid_plain(int sq, int nsid, int index);
    return host.make(sq, 8'h01, 0, nsid, 64'h2_0000 + 64'h40 * index, 7);
  endfunction

  // One line held through a whole purge, released once it is done. A delete
  // must stay busy until then, because a DISPATCH_PURGE tag of its SQ is
  // still in the dispatch unit.
  task automatic skid_held_purge(sqf_command line [$], int kind, int sq, int cid, int nsid, string what);
    longint   scan_done_edge;
    longint   done_edge;
    int       data;
    sqf_purge p;
    skid_line_settle(line, what);
    if (kind == PURGE_SQ_DELETE) begin
      delete_begin(sq);
      wait_cycles(SCAN_CYCLES + 80);
      reg_read(REG_SQ_COMMAND, data);
      if (!data[31])
        fail($sformatf("%s: delete done while a command of the SQ waits before be_cmd_", what));
    end
    else begin
      purge_run(kind, sq, cid, nsid, scan_done_edge, done_edge);
      wait_cycles(20);
    end
    p = model.purge;
    foreach (line[i])
      if (line[i].purge_valid_edge >= 0)
        fail($sformatf("%s: purge request for tag %0d before its be_cmd_ handshake", what, line[i].tag));
    backend.force_cmd_ready_low = 1'b0;
    fork
      if (kind == PURGE_SQ_DELETE)
        delete_end(sq);
      skid_line_finish(line, what);
    join
    foreach (line[i])
      void'(skid_note(what, p, line[i]));
    backend.force_cmd_ready_low = 1'b1;
  endtask

  // be_cmd_ready rises at edge release_edge (a handshake there) and stays high.
  // The flag set at an edge drives ready from the second edge after it.
  task automatic skid_release_at(longint release_edge);
    while (core_edge < release_edge - 2 && !failed)
      wait_cycles(1);
    backend.force_cmd_ready_low = 1'b0;
  endtask

  // Tag bound to the SQE accepted after the given command in a quiet block:
  // the lowest free one, since that command took the prefetched tag
  function automatic int skid_next_tag(sqf_command command);
    for (int t = 0; t < TAGS; t++)
      if (t != command.tag && model.tag_owner[t] == null)
        return t;
    return -1;
  endfunction

  // A line released at an offset from the lane edge of its second command,
  // whose tag is predicted from the first command's. The back end retires
  // the second command a given number of edges after its handshake, racing
  // its purge request.
  task automatic skid_release_race(int sq, int nsid, int offset, int retire_delay, string what);
    sqf_command line [$];
    sqf_purge   previous;
    longint     scan_done_edge;
    longint     done_edge;
    longint     lane;
    int         guess;
    line.push_back(skid_plain(sq, nsid + 1, 0));
    line.push_back(skid_plain(sq, nsid, 1));
    line.push_back(skid_plain(sq, nsid + 2, 2));
    foreach (line[i])
      skid_enter(line[i], what);
    line[1].hold_in_backend = 1'b0;
    skid_line_settle(line, what);
    guess    = skid_next_tag(line[0]);
    previous = model.purge;
    backend.retire_min = retire_delay;
    backend.retire_max = retire_delay;
    fork
      purge_run(PURGE_NS_RESET, 0, 0, nsid, scan_done_edge, done_edge);
      begin
        while (!purge_started(previous))
          wait_cycles(1);
        lane = model.purge.action_edge(guess) - 1;
        skid_release_at(lane + offset);
      end
    join
    wait_dispatched(line[1], 3000, what);
    wait_resolved(line[1], 500, what);
    if (line[1].tag == guess) begin
      void'(skid_note("retire race", model.purge, line[1]));
      if (line[1].purge_valid_edge >= 0)
        skid_count("retire race, retire after the purge offer");
      else
        skid_count("retire race, retire cancels the pending purge");
      if (trace)
        $display("%0d skid retire race: handshake %0d, purge offered %0d, retire %0d", core_edge,
                 line[1].dispatch_edge, line[1].purge_valid_edge, line[1].retire_edge);
    end
    if (line[1].retire_edge < 0 && line[1].purge_edge < 0)
      fail($sformatf("%s: %s neither retired nor purged", what, line[1].name()));
    backend.retire_min = 4;
    backend.retire_max = 30;
    skid_line_finish(line, what);
    backend.force_cmd_ready_low = 1'b1;
  endtask

  // A split pair released as its own lane or its partner lane names the half
  // in the skid entry
  task automatic skid_pair_release(int sq, int nsid, bit named_second, string what);
    sqf_command line [$];
    sqf_purge   previous;
    longint     scan_done_edge;
    longint     done_edge;
    longint     lane;
    int         guess;
    line.push_back(host.make(sq, 8'h05, 1, nsid, 64'h3_0000, 7));
    line.push_back(host.make(sq, 8'h01, 2, nsid, 64'h3_0000, 7));
    line.push_back(skid_plain(sq, nsid, 3));
    skid_enter_pair(line[0], line[1], what);
    skid_enter(line[2], what);
    skid_line_settle(line, what);
    guess    = skid_next_tag(line[0]);
    previous = model.purge;
    fork
      purge_run(PURGE_ABORT, sq, named_second ? line[1].cid : line[0].cid, 0, scan_done_edge, done_edge);
      begin
        while (!purge_started(previous))
          wait_cycles(1);
        lane = named_second ? model.purge.action_edge(guess) - 1 : model.purge.action_edge(line[0].tag);
        skid_release_at(lane);
      end
    join
    skid_line_finish(line, what);
    if (line[1].tag == guess)
      void'(skid_note(what, model.purge, line[1]));
    backend.force_cmd_ready_low = 1'b1;
  endtask

  // be_cmd_ready follows a pattern of low and high edges while the block
  // takes a stream of plain commands and pairs through two namespace resets
  bit skid_pattern_on = 1'b0;

  // Low and high runs of be_cmd_ready, repeated while the flag is set
  task automatic skid_pattern();
    int low [4]  = '{2, 1, 5, 3};
    int high [4] = '{1, 1, 2, 1};
    int step;
    step = 0;
    while (skid_pattern_on) begin
      backend.force_cmd_ready_low = 1'b1;
      wait_cycles(low[step % 4]);
      backend.force_cmd_ready_low = 1'b0;
      wait_cycles(high[step % 4]);
      step++;
    end
  endtask

  task automatic skid_pattern_traffic(int sq_low, string what);
    longint stop_edge;
    longint scan_done_edge;
    longint done_edge;
    sqf_purge p;
    int     made;
    int     pattern_last_nsid;
    pattern_last_nsid = 22;
    skid_pattern_on = 1'b1;
    stop_edge       = core_edge + 2400;
    made       = 0;
    fork
      skid_pattern();
    join_none
    fork
      begin
        while (core_edge < stop_edge && !failed) begin
          for (int s = 0; s < 2; s++) begin
            int sq;
            sq = sq_low + s;
            if (host.space(sq) >= 4) begin
              if (made % 5 == 4) begin
                void'(submit(sq, 8'h05, 1, 21 + made % 2, 64'h4_0000 + 64'h40 * made, 7));
                void'(submit(sq, 8'h01, 2, 21 + made % 2, 64'h4_0000 + 64'h40 * made, 7));
              end
              else begin
                void'(submit(sq, 8'h01, 0, 21 + made % 2, 64'h4_0000 + 64'h40 * made, 3));
              end
              made++;
              ring(sq);
            end
          end
          wait_cycles(6);
        end
      end
      begin
        wait_cycles(300);
        for (int nsid = 21; nsid <= pattern_last_nsid; nsid++) begin
          purge_run(PURGE_NS_RESET, 0, 0, nsid, scan_done_edge, done_edge);
          p = model.purge;
          wait_cycles(40);
          skid_pressure_notes(p, "pattern namespace reset");
          wait_cycles(100);
        end
      end
    join
    skid_pattern_on = 1'b0;
    wait_cycles(8);
    backend.force_cmd_ready_low = 1'b0;
    finish_traffic(what);
  endtask

  // Lines held through a whole purge. Cases 0 and 1 abort the command in the
  // skid entry and the one in the output register, 2 and 3 a pair split
  // between them, one half each, 4 to 6 are namespace resets and 7 to 9 SQ
  // deletes that match the skid entry alone, the output register alone and
  // both.
  int skid_held_cases  = 10;
  int skid_race_rounds = 4;
  int skid_pair_rounds = 2;

  task automatic skid_held_line(input int index, ref sqf_command line [$], output int kind, output int sq,
                                output int cid, output int nsid, output string what);
    int values [3];
    line.delete();
    cid  = 0;
    nsid = 0;
    if (index < 2) begin
      kind = PURGE_ABORT;
      sq   = 100;
      what = skid_pick(index == 0, "abort of the skid entry", "abort of the output register");
      for (int i = 0; i < 3; i++)
        line.push_back(skid_plain(100, 20, i));
      cid = line[1 - index].cid;
    end
    else if (index < 4) begin
      kind = PURGE_ABORT;
      sq   = 101;
      what = skid_pick(index == 3, "abort of the second half", "abort of the first half");
      line.push_back(host.make(101, 8'h05, 1, 20, 64'h2_1000, 7));
      line.push_back(host.make(101, 8'h01, 2, 20, 64'h2_1000, 7));
      line.push_back(skid_plain(101, 20, 8));
      cid = line[index - 2].cid;
    end
    else if (index < 7) begin
      kind      = PURGE_NS_RESET;
      sq        = 0;
      nsid      = 22;
      what      = "namespace reset";
      values[0] = index == 4 ? 21 : 22;
      values[1] = index == 5 ? 21 : 22;
      values[2] = 23;
      for (int i = 0; i < 3; i++)
        line.push_back(skid_plain(102, values[i], 16 + i));
    end
    else begin
      kind      = PURGE_SQ_DELETE;
      sq        = 96 + index;
      what      = "SQ delete";
      values[0] = index == 7 ? 109 : sq;
      values[1] = index == 8 ? 109 : sq;
      values[2] = 109;
      for (int i = 0; i < 3; i++)
        line.push_back(skid_plain(values[i], 24, 4 * index + i));
    end
    foreach (line[i]) begin
      line[i].hold_in_backend = 1'b1;
      host.write(line[i]);
      // A pair is rung once, so that both halves arrive in one fetch
      if (line[i].fuse != 1) begin
        ring(line[i].sq);
        wait_accepted(line[i], 500, what);
      end
    end
  endtask

  // ===========================================================================
  // Skid entries: phase of the abort run
  // ===========================================================================

  task automatic skid_commands();
    sqf_command line [$];
    string      cases [$];

    skid_phase_start("command skid entry", "abort");
    host.latency_min = 10;
    host.latency_max = 20;
    for (int sq = 100; sq < 112; sq++)
      create_sq(sq, ring_base(sq), 32, 4, sq % 8);
    backend.force_cmd_ready_low = 1'b1;

    for (int index = 0; index < skid_held_cases; index++) begin
      int    kind;
      int    purge_sq;
      int    purge_cid;
      int    purge_nsid;
      string what;
      skid_held_line(index, line, kind, purge_sq, purge_cid, purge_nsid, what);
      skid_held_purge(line, kind, purge_sq, purge_cid, purge_nsid, what);
    end

    // Release at the lane edge of the command in the skid entry, one edge
    // before and one after, with a retire racing its purge request
    for (int round = 0; round < skid_race_rounds; round++)
      skid_release_race(106, 25, 1 - round % 3, 1 + round, "retire race");

    // Split pair released as a lane names the half in the skid entry
    for (int named = skid_pair_rounds - 1; named >= 0; named--)
      skid_pair_release(107, 26, named[0], skid_pick(named[0], "pair released at the main lane",
                                                     "pair released at the partner lane"));

    backend.force_cmd_ready_low = 1'b0;
    skid_pattern_traffic(110, "be_cmd_ready pattern");

    cases = '{"abort of the skid entry, main lane on the skid entry",
              "abort of the output register, main lane on the output register",
              "abort of the first half, main lane on the output register",
              "abort of the first half, partner lane on the skid entry",
              "abort of the second half, main lane on the skid entry",
              "abort of the second half, partner lane on the output register",
              "namespace reset, main lane on the skid entry",
              "namespace reset, main lane on the output register",
              "SQ delete, main lane on the skid entry",
              "SQ delete, main lane on the output register",
              "retire race, main lane on the skid entry",
              "retire race, main lane on the skid entry leaving",
              "retire race, main lane on the output register",
              "retire race, retire after the purge offer",
              "retire race, retire cancels the pending purge",
              "pair released at the main lane, main lane on the skid entry leaving",
              "pair released at the partner lane, partner lane on the skid entry leaving",
              "pattern namespace reset, matched command offered from the skid entry"};
    skid_phase_end("command skid entry", cases);
  endtask

  // ===========================================================================
  // Skid entries: completions held during a delete and a namespace reset
  // ===========================================================================

  // An SQE with an invalid NSID ends at intake with 0x0B
  task automatic skid_ending(int sq, int nsid, ref sqf_command list [$], input string what);
    sqf_command command;
    command = submit(sq, 8'h01, 0, nsid, 64'h5_0000 + 64'h40 * list.size(), 0);
    ring(sq);
    wait_accepted(command, 500, what);
    list.push_back(command);
  endtask

  int skid_completion_deletes = 3;
  int skid_completion_resets  = 2;

  task automatic skid_completions();
    sqf_command ended [$];
    sqf_command line [$];
    sqf_purge   p;
    longint     scan_done_edge;
    longint     done_edge;
    longint     release_edge;
    int         data;
    string      cases [$];

    skid_phase_start("completion skid entry", "axi");
    host.latency_min = 10;
    host.latency_max = 20;
    for (int sq = 120; sq < 126; sq++)
      create_sq(sq, ring_base(sq), 32, 4, sq % 8);

    // SQ delete while cpl_ready is low: the skid entry alone, the output
    // register alone and both hold completions of the deleted SQ
    for (int variant = 0; variant < skid_completion_deletes; variant++) begin
      int sqs [3];
      int deleted;
      deleted = 120 + variant;
      sqs[0]  = variant == 0 ? 125 : deleted;
      sqs[1]  = variant == 1 ? 125 : deleted;
      sqs[2]  = variant == 2 ? deleted : 125;
      cpl_ready_percent = 0;
      ended.delete();
      for (int i = 0; i < 3; i++)
        skid_ending(sqs[i], 40, ended, "completion skid delete");
      wait_cycles(16);
      if (ended[0].cpl_valid_edge < 0 || ended[1].cpl_valid_edge >= 0)
        fail("completion skid delete: the first completion is not waiting on cpl_");
      delete_begin(deleted);
      wait_cycles(SCAN_CYCLES + 80);
      p = model.purge;
      reg_read(REG_SQ_COMMAND, data);
      if (!data[31])
        fail($sformatf("completion skid delete: SQ %0d delete done while its completion waits", deleted));
      release_edge = core_edge;
      cpl_ready_percent = 100;
      delete_end(deleted);
      foreach (ended[i]) begin
        if (ended[i].cpl_edge < 0)
          fail($sformatf("completion skid delete: %s not completed", ended[i].name()));
        else if (ended[i].sq == deleted && axi_r_edge <= ended[i].cpl_edge)
          fail($sformatf("completion skid delete: SQ %0d read done at edge %0d, its completion taken at %0d",
                         deleted, axi_r_edge, ended[i].cpl_edge));
      end
      if (ended[1].cpl_valid_edge == ended[0].cpl_edge + 1 && ended[0].cpl_edge > release_edge) begin
        if (ended[1].sq == deleted)
          skid_count($sformatf("SQ delete, skid entry %s", skid_pick(ended[0].sq == deleted, "and output register", "alone")));
        else
          skid_count("SQ delete, output register alone");
        $display("SKID completion skid delete of SQ %0d: last completion of the SQ taken at edge %0d, done read at edge %0d",
                 deleted, ended[2].sq == deleted ? ended[2].cpl_edge : ended[1].sq == deleted ? ended[1].cpl_edge : ended[0].cpl_edge,
                 axi_r_edge);
      end
      drain(800, "completion skid delete");
    end

    // Namespace reset while cpl_ready and be_cmd_ready are low. The skid
    // entry holds a reservation conflict of the reset namespace, which is
    // ENDED, so the scan leaves it, and the scan drops queue behind it.
    set_reservation(27, 1, 7, 0);
    wait_cycles(40);
    for (int round = 0; round < skid_completion_resets; round++) begin
      cpl_ready_percent = 0;
      backend.force_cmd_ready_low = 1'b1;
      ended.delete();
      line.delete();
      skid_ending(125, 40, ended, "completion skid namespace reset");
      if (round == 0)
        skid_ending(125, 40, ended, "completion skid namespace reset");
      else begin
        ended.push_back(submit(125, 8'h01, 0, 27, 64'h5_1000, 0));
        ring(125);
        wait_accepted(ended[1], 500, "completion skid namespace reset");
      end
      for (int i = 0; i < 5; i++) begin
        line.push_back(host.make(124, 8'h02, 0, 27, 64'h5_2000 + 64'h40 * i, 0));
        line[i].hold_in_backend = 1'b1;
        host.write(line[i]);
      end
      ring(124);
      wait_accepted(line[4], 500, "completion skid namespace reset");
      wait_cycles(16);
      purge_run(PURGE_NS_RESET, 0, 0, 27, scan_done_edge, done_edge);
      p = model.purge;
      if (ended[1].cpl_valid_edge >= 0)
        fail("completion skid namespace reset: the skid entry was taken while cpl_ready was low");
      cpl_ready_percent = 100;
      backend.force_cmd_ready_low = 1'b0;
      expect_completion(ended[0], ST_INVALID_NS, "completion on cpl_ through a namespace reset");
      expect_completion(ended[1], round == 0 ? ST_INVALID_NS : ST_RESV_CONFLICT,
                        "completion in the skid entry through a namespace reset");
      if (ended[1].cpl_valid_edge == ended[0].cpl_edge + 1)
        skid_count(skid_pick(round == 0, "namespace reset, skid entry of another namespace",
                             "namespace reset, skid entry of the reset namespace"));
      skid_line_finish(line, "completion skid namespace reset");
      foreach (line[i]) begin
        if (line[i].cpl_edge >= 0 && line[i].cpl_edge <= ended[1].cpl_edge)
          fail($sformatf("completion skid namespace reset: drop of %s taken at edge %0d, before the skid entry at %0d",
                         line[i].name(), line[i].cpl_edge, ended[1].cpl_edge));
        if (line[i].cpl_edge >= 0)
          skid_count("namespace reset, drop queued behind the skid entry");
      end
    end
    set_reservation(27, 0, 0, 0);

    cases = '{"SQ delete, skid entry alone", "SQ delete, output register alone",
              "SQ delete, skid entry and output register",
              "namespace reset, skid entry of another namespace",
              "namespace reset, skid entry of the reset namespace",
              "namespace reset, drop queued behind the skid entry"};
    skid_phase_end("completion skid entry", cases);
    finish_traffic("completion skid entry");
  endtask

  // ===========================================================================
  // Skid entries: each reset alone with both entries full
  // ===========================================================================

  // Three commands behind a stalled be_cmd_ and three endings behind a
  // stalled cpl_, so both skid entries are full
  task automatic skid_fill_both(int sq, ref sqf_command line [$], ref sqf_command ended [$], input string what);
    backend.force_cmd_ready_low = 1'b1;
    cpl_ready_percent           = 0;
    line.delete();
    ended.delete();
    for (int i = 0; i < 3; i++) begin
      line.push_back(skid_plain(sq, 1, 40 + i));
      skid_enter(line[i], what);
    end
    for (int i = 0; i < 3; i++)
      skid_ending(sq + 1, 40, ended, what);
    skid_line_settle(line, what);
    if (ended[0].cpl_valid_edge < 0 || ended[1].cpl_valid_edge >= 0)
      fail($sformatf("%s: the first completion is not waiting on cpl_", what));
  endtask

  // The doorbell pin rises at a clk_db tick that falls after the drive of a
  // core edge and well before the next one, so that readies set here are
  // seen at the first core edge after the rise in both simulators
  task automatic skid_db_release();
    realtime phase;
    do begin
      @(db_tick);
      phase = ($realtime - skid_tick_time) / core_period + 0.25;
    end while (phase < 0.35 || phase > 0.85);
    db_own_pin_low   = 1'b0;
    db_own_rise_edge = db_edge;
    rst_db_n         = 1'b1;
  endtask

  task automatic skid_resets();
    sqf_command line [$];
    sqf_command ended [$];
    longint     first_edge;
    longint     first_db;
    int         guard;
    string      cases [$];

    skid_phase_start("skid entries through resets", "reset");
    host.latency_min = 10;
    host.latency_max = 20;
    for (int sq = 90; sq < 92; sq++)
      create_sq(sq, ring_base(sq), 32, 4, sq % 8);

    // Doorbell reset: the core domain keeps both entries. be_cmd_ and cpl_
    // are ready at the first core edge after the pin rises, and a doorbell
    // offered through the reset is taken at the first clk_db edge out of it,
    // the fourth after the pin rises.
    skid_fill_both(90, line, ended, "doorbell reset with full skid entries");
    void'(submit(90, 8'h02, 0, 1, 64'h6_0000, 0));
    present_in_reset = 1'b1;
    db_reset_assert();
    repeat (8) @(db_tick);
    ring(90);
    skid_db_release();
    first_edge   = core_edge + 1;
    be_cmd_ready = 1'b1;
    cpl_ready    = 1'b1;
    backend.force_cmd_ready_low = 1'b0;
    cpl_ready_percent           = 100;
    present_in_reset = 1'b0;
    model.doorbells_lost();
    first_db = db_edge;
    guard    = 0;
    while (host.doorbells.size() > 0 && guard < 20) begin
      @(db_tick);
      guard++;
    end
    if (host.doorbells.size() > 0)
      fail("doorbell offered through a doorbell reset with full skid entries never taken");
    else if (db_edge != first_db + 4)
      fail($sformatf("doorbell offered through a doorbell reset taken at clk_db edge %0d, pin rose after edge %0d",
                     db_edge, first_db));
    else
      skid_count("doorbell reset, doorbell in the first clk_db cycle");
    wait_cycles(8);
    if (line[0].dispatch_edge != first_edge || line[1].first_valid_edge != first_edge + 1)
      fail($sformatf("doorbell reset: be_cmd_ handshake at edge %0d and skid entry offered at %0d, expected %0d and %0d",
                     line[0].dispatch_edge, line[1].first_valid_edge, first_edge, first_edge + 1));
    else
      skid_count("doorbell reset, be_cmd_ handshake in the first core cycle");
    if (ended[0].cpl_edge != first_edge || ended[1].cpl_valid_edge != first_edge + 1)
      fail($sformatf("doorbell reset: cpl_ handshake at edge %0d and skid entry shown at %0d, expected %0d and %0d",
                     ended[0].cpl_edge, ended[1].cpl_valid_edge, first_edge, first_edge + 1));
    else
      skid_count("doorbell reset, cpl_ handshake in the first core cycle");
    skid_line_finish(line, "doorbell reset with full skid entries");
    finish_traffic("doorbell reset with full skid entries");

    // Core reset: both entries are lost. An AXI write and a doorbell wait
    // through the reset for their first cycles, and nothing of the entries
    // reaches a port afterwards.
    skid_fill_both(90, line, ended, "core reset with full skid entries");
    present_in_reset = 1'b1;
    core_reset_assert();
    wait_cycles(10);
    axi_write_busy = 1'b1;
    axi_awaddr     = REG_SQ_SELECT;
    axi_wdata      = 32'h90;
    axi_awvalid    = 1'b1;
    axi_wvalid     = 1'b1;
    host.ring_raw(90, 4);
    core_reset_release();
    present_in_reset = 1'b0;
    backend.force_cmd_ready_low = 1'b0;
    cpl_ready_percent           = 100;
    first_db = db_edge;
    guard    = 0;
    while (!axi_write_hs && guard < 20) begin
      @(cfg_tick);
      guard++;
    end
    if (!axi_write_hs || cfg_edges_after_reset > 4)
      fail($sformatf("write offered through a core reset with full skid entries taken at config edge %0d",
                     cfg_edges_after_reset));
    else begin
      skid_count($sformatf("core reset, AXI write at config edge %0d", cfg_edges_after_reset));
      skid_count("core reset, AXI write taken");
    end
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    while (!axi_b_hs)
      @(cfg_tick);
    axi_write_busy = 1'b0;
    wait_cycles(100);
    if (host.doorbells.size() > 0)
      fail("doorbell offered through a core reset with full skid entries never taken");
    else
      skid_count("core reset, doorbell taken after the reset");
    foreach (line[i])
      if (line[i].dispatch_edge >= 0 || (i > 0 && line[i].first_valid_edge >= 0))
        fail($sformatf("core reset: %s, lost in the reset, reached be_cmd_", line[i].name()));
    foreach (ended[i])
      if (ended[i].cpl_edge >= 0 || (i > 0 && ended[i].cpl_valid_edge >= 0))
        fail($sformatf("core reset: %s, lost in the reset, reached cpl_", ended[i].name()));
    reg_expect(REG_SQ_SELECT, 32'h90, 32'hFFFF_FFFF, "write on the first config edge after a core reset");
    skid_count("core reset, both skid entries lost");

    // Both SQs again, with commands and endings taken at once
    for (int sq = 90; sq < 92; sq++)
      create_sq(sq, ring_base(sq) + 64'h8_0000, 32, 4, sq % 8);
    line.delete();
    ended.delete();
    for (int i = 0; i < 3; i++) begin
      line.push_back(skid_plain(90, 1, 48 + i));
      skid_enter(line[i], "after a core reset with full skid entries");
    end
    for (int i = 0; i < 2; i++)
      skid_ending(91, 40, ended, "after a core reset with full skid entries");
    skid_line_finish(line, "after a core reset with full skid entries");
    finish_traffic("after a core reset with full skid entries");

    cases = '{"doorbell reset, doorbell in the first clk_db cycle",
              "doorbell reset, be_cmd_ handshake in the first core cycle",
              "doorbell reset, cpl_ handshake in the first core cycle",
              "core reset, AXI write taken",
              "core reset, doorbell taken after the reset",
              "core reset, both skid entries lost"};
    skid_phase_end("skid entries through resets", cases);
  endtask

  // ===========================================================================
  // Skid entries: random traffic under back-pressure
  // ===========================================================================

  // be_cmd_ready is high at 25% of the edges and cpl_ready at 50%, drawn
  // edge by edge, so both skid entries fill and drain all through the phase.
  // The phase draws from a generator of its own, so the part of the run
  // before it is unchanged.
  task automatic skid_pressure();
    longint stop_edge;
    longint last_edge;
    longint next_purge;
    longint scan_done_edge;
    longint done_edge;
    int     sq_list [8];
    int     found;
    string  cases [$];

    skid_phase_start("back-pressure", "random");
    $display("PHASE back-pressure: seed %0d, be_cmd_ready high at 25%% and cpl_ready at 50%% of edges", PRESSURE_SEED);
    random = new(longint'(PRESSURE_SEED) * 7919 + test_name.len());
    host.random    = random;
    backend.random = random;
    host.latency_min            = 5;
    host.latency_max            = 60;
    host.gap_percent            = 0;
    backend.cmd_ready_percent   = 25;
    backend.purge_ready_percent = 80;
    backend.retire_min          = 2;
    backend.retire_max          = 60;
    cpl_ready_percent           = 50;
    fetch_ready_percent         = 100;

    found = 0;
    for (int sq = 140; sq < 256 && found < 8; sq++) begin
      if (host.created[sq] || model.sq_enabled[sq])
        continue;
      sq_list[found] = sq;
      create_sq(sq, ring_base(sq), 32, random.range(1, 8), random.range(0, 7));
      found++;
    end
    wait_cycles(40);

    // The phase runs 4,000 cycles, and on until both cases have been
    // reached, for at most 12,000 more.
    cases = '{"back-pressure, matched command offered from the skid entry",
              "back-pressure, completion offered from the skid entry"};
    stop_edge  = core_edge + 4000;
    last_edge  = core_edge + 16000;
    next_purge = core_edge + 400;
    while (!failed && core_edge < last_edge
           && (core_edge < stop_edge || !skid_reached.exists(cases[0]) || !skid_reached.exists(cases[1]))) begin
      int index;
      int s;
      index = random.range(0, 7);
      s     = sq_list[index];
      if (host.space(s) >= 6) begin
        int count;
        count = random.range(1, 4);
        for (int i = 0; i < count; i++) begin
          int     pick;
          longint slba;
          int     nsid;
          int     nlb;
          pick = random.range(0, 99);
          slba = longint'(random.range(0, 63)) * 16;
          nsid = random.chance(5) ? 40 : random.range(1, 3);
          nlb  = random.range(0, 15);
          if (pick < 15 && i == 0) begin
            nsid = random.range(1, 3);
            void'(submit(s, 8'h05, 1, nsid, slba, nlb));
            void'(submit(s, 8'h01, 2, nsid, slba, nlb));
          end
          else begin
            int opcode;
            opcode = random.chance(50) ? 8'h01 : 8'h02;
            void'(submit(s, opcode, 0, nsid, slba, nlb));
          end
        end
        ring(s);
      end
      if (core_edge >= next_purge) begin
        sqf_command target;
        int         kind;
        int         purge_sq;
        int         purge_cid;
        int         purge_nsid;
        target = null;
        // Past the first 4,000 cycles, and until a matched command has been
        // offered from the skid entry, be_cmd_ready is held low from the
        // choice of an abort's target to two edges after the abort's write.
        // The traffic goes on, for up to 200 cycles, until a plain command
        // has settled behind the stalled one. The oldest such command is the
        // one in the skid entry, so it stays there until after the write and
        // is offered from there.
        if (core_edge >= stop_edge && !skid_reached.exists(cases[0])) begin
          longint chosen_edge;
          backend.cmd_ready_percent = 0;
          target = skid_pressure_target();
          if (target == null && core_edge < next_purge + 200) begin
            wait_cycles(random.range(1, 6));
            continue;
          end
          chosen_edge = core_edge;
          fork
            begin
              while (purge_write_edge < chosen_edge)
                @(core_tick);
              wait_cycles(2);
              backend.cmd_ready_percent = 25;
            end
          join_none
        end
        // Then an abort names a decided command that has not yet been
        // offered, which waits in the skid entry or the ready queue behind
        // the stalled be_cmd_.
        if (core_edge >= stop_edge && target == null) begin
          foreach (model.commands[id])
            if (!model.commands[id].resolved && model.commands[id].decide_edge >= 0
                && model.commands[id].first_valid_edge < 0 && target == null)
              target = model.commands[id];
        end
        if (target == null && random.chance(50)) begin
          foreach (model.commands[id])
            if (!model.commands[id].resolved && model.commands[id].accepted && target == null && random.chance(20))
              target = model.commands[id];
        end
        kind       = PURGE_ABORT;
        purge_sq   = 0;
        purge_cid  = 0;
        purge_nsid = 0;
        if (target != null) begin
          purge_sq  = target.sq;
          purge_cid = target.cid;
        end
        else begin
          kind       = PURGE_NS_RESET;
          purge_nsid = random.range(1, 3);
        end
        purge_run(kind, purge_sq, purge_cid, purge_nsid, scan_done_edge, done_edge);
        wait_cycles(40);
        skid_pressure_notes(model.purge, "back-pressure");
        next_purge = core_edge + (core_edge >= stop_edge ? random.range(40, 120) : random.range(100, 400));
      end
      wait_cycles(random.range(1, 6));
    end
    finish_traffic("back-pressure");
    skid_phase_end("back-pressure", cases);
  endtask

  // Oldest plain command settled in the ready path behind the command shown
  // on be_cmd_, not held and not yet offered
  function automatic sqf_command skid_pressure_target();
    sqf_command best;
    bit         held [int unsigned];
    if (!model.cmd_shown.exists(core_edge) || model.cmd_shown[core_edge] == null)
      return null;
    foreach (model.held_maybe[i])
      held[model.held_maybe[i].id] = 1'b1;
    best = null;
    foreach (model.commands[id]) begin
      sqf_command command;
      command = model.commands[id];
      if (command.resolved || command.fuse != 0 || !command.allow_dispatch || command.allow_status != 0
          || command.decide_edge < 0 || command.decide_edge + SKID_SETTLE > core_edge
          || command.first_valid_edge >= 0 || command.cpl_valid_edge >= 0 || held.exists(command.id))
        continue;
      if (best == null || command.decide_edge < best.decide_edge)
        best = command;
    end
    return best;
  endfunction

  // The scan may be stretched by cpl_ready, so the lane edges are unknown.
  // A matched command offered in the edge after a stalled command's
  // handshake, behind a stall of at least two edges, left through the skid
  // entry, and likewise a completion behind a stalled completion.
  bit          skid_counted [int unsigned];

  task automatic skid_pressure_notes(sqf_purge p, string kind);
    foreach (model.commands[id]) begin
      sqf_command command;
      sqf_command ahead;
      longint     f;
      command = model.commands[id];
      if (!command.accepted || command.accept_edge >= p.write_edge || skid_counted.exists(id))
        continue;
      skid_counted[id] = 1'b1;
      f = command.first_valid_edge;
      if ((command.scan_hit || command.partner_hit) && f >= p.write_edge && skid_shown.exists(f - 1)) begin
        ahead = skid_shown[f - 1];
        if (ahead != command && ahead.dispatch_edge == f - 1 && skid_stalled(f - 2, ahead) && skid_stalled(f - 3, ahead))
          skid_count({kind, ", matched command offered from the skid entry"});
      end
      f = command.cpl_valid_edge;
      if (f >= p.write_edge && skid_cpl_shown.exists(f - 1)) begin
        ahead = skid_cpl_shown[f - 1];
        if (ahead != command && ahead.cpl_edge == f - 1 && skid_cpl_stalled(f - 2, ahead) && skid_cpl_stalled(f - 3, ahead))
          skid_count({kind, ", completion offered from the skid entry"});
      end
    end
  endtask
