// ============================================================================
// sqf_tb_urgent.svh      fetch turns beside urgent second-half fetches
// ============================================================================

  // ===========================================================================
  // Rings of fused pairs
  // ===========================================================================

  // Compare-and-write pairs up to a number of pairs written and not fetched
  task automatic urgent_fill_pairs(int sq, int pairs);
    while (fairness_written(sq) < 2 * pairs) begin
      void'(submit(sq, 8'h05, 1, 1, fairness_lba, 0));
      void'(submit(sq, 8'h01, 2, 1, fairness_lba, 0));
      fairness_lba++;
    end
    ring(sq);
  endtask

  task automatic urgent_fill_plain(int sq, int entries);
    while (fairness_written(sq) < entries) begin
      void'(submit(sq, 8'h02, 0, 1, fairness_lba, 0));
      fairness_lba++;
    end
    ring(sq);
  endtask

  // ===========================================================================
  // Judging turns
  // ===========================================================================

  // A fetch of one SQE that follows a fetch ending on a first half carries
  // that pair's second half. It is no turn of its SQ, so it is left out of
  // the shares, but it counts among the fetches that pass an SQ waiting for
  // its next turn.
  function automatic void urgent_judge(string what, int sqs [$], int pair_sq, longint cycles, int spread,
                                       int overtake_limit);
    int     turns [int];
    int     seconds;
    int     since [int][int];
    int     total;
    int     worst;
    int     worst_sq;
    int     worst_waiter;
    longint worst_edge;
    real    mean;
    string  line;

    foreach (sqs[i]) begin
      turns[sqs[i]] = 0;
      foreach (sqs[j])
        since[sqs[i]][sqs[j]] = 0;
    end

    foreach (sqs[i])
      if (fairness_rung(sqs[i]) <= 0) begin
        fail($sformatf("urgent turns: %s: SQ %0d ran out of rung entries, so the window does not hold", what, sqs[i]));
        return;
      end

    total        = 0;
    seconds      = 0;
    worst        = 0;
    worst_sq     = -1;
    worst_waiter = -1;
    worst_edge   = -1;
    foreach (fetch_sqs[k]) begin
      int sq;
      sq = fetch_sqs[k];
      if (!turns.exists(sq))
        continue;
      if (fetch_seconds[k]) begin
        if (sq != pair_sq) begin
          fail($sformatf("urgent turns: %s: SQ %0d, which holds no fused pair, took a second-half fetch", what, sq));
          return;
        end
        seconds++;
      end else begin
        turns[sq]++;
        total++;
      end
      foreach (sqs[i]) begin
        int waiter;
        waiter = sqs[i];
        if (waiter == sq)
          continue;
        since[waiter][sq]++;
        if (since[waiter][sq] > worst) begin
          worst        = since[waiter][sq];
          worst_sq     = sq;
          worst_waiter = waiter;
          worst_edge   = fetch_edges[k];
        end
      end
      foreach (sqs[i])
        since[sq][sqs[i]] = 0;
    end
    if (total == 0) begin
      fail($sformatf("urgent turns: %s: no fetch handshake in %0d cycles", what, cycles));
      return;
    end
    mean = real'(total) / sqs.size();

    line = "";
    foreach (sqs[i])
      line = {line, $sformatf(" %0d:%0d", sqs[i], turns[sqs[i]])};
    $display("urgent turns: %s: turns per SQ%s, %0d second-half fetches of SQ %0d, at most %0d fetches of one SQ while another waited",
             what, line, seconds, pair_sq, worst);

    if (seconds == 0) begin
      fail($sformatf("urgent turns: %s: SQ %0d took no second-half fetch, so the window does not hold", what, pair_sq));
      return;
    end
    foreach (sqs[i]) begin
      int sq;
      sq = sqs[i];
      if (turns[sq] * 100.0 < mean * (100 - spread)) begin
        fail($sformatf("urgent turns: %s: SQ %0d took %0d of %0d turns in %0d cycles while holding rung entries, more than %0d%% below the mean of %0.1f",
                       what, sq, turns[sq], total, cycles, spread, mean));
        return;
      end
    end
    foreach (sqs[i]) begin
      int sq;
      sq = sqs[i];
      if (turns[sq] * 100.0 > mean * (100 + spread)) begin
        fail($sformatf("urgent turns: %s: SQ %0d took %0d of %0d turns in %0d cycles, more than %0d%% above the mean of %0.1f",
                       what, sq, turns[sq], total, cycles, spread, mean));
        return;
      end
    end
    if (worst > overtake_limit)
      fail($sformatf("urgent turns: %s: SQ %0d took %0d fetch handshakes up to edge %0d while SQ %0d, holding rung entries, took none",
                     what, worst_sq, worst, worst_edge, worst_waiter));
  endfunction

  // ===========================================================================
  // Windows with tags to spare
  // ===========================================================================

  // dma_fetch_ready high one cycle in a period, so each first half is
  // decided and its second half asked for before its SQ's next turn
  task automatic urgent_ready_window(string what, int sqs [$], int weights [$], int pair_sq, int period,
                                     int phase, int cycles);
    int turns;
    turns = 2 * cycles / (period * sqs.size()) + 8;
    foreach (sqs[i])
      if (sqs[i] == pair_sq)
        urgent_fill_pairs(sqs[i], turns);
      else
        urgent_fill_plain(sqs[i], turns * weights[i]);
    wait_cycles(60);

    fetch_edges.delete();
    fetch_sqs.delete();
    fetch_sizes.delete();
    fetch_seconds.delete();
    fetch_ready_period  = period;
    fetch_ready_phase   = phase;
    fetch_ready_percent = 100;
    record_fetches      = 1'b1;
    wait_cycles(cycles);
    record_fetches      = 1'b0;
    fetch_ready_period  = 0;

    urgent_judge($sformatf("%s, ready 1 in %0d at phase %0d", what, period, phase), sqs, pair_sq, cycles, 20, 3);
  endtask

  // ===========================================================================
  // Windows of slow retires
  // ===========================================================================

  // Each pair holds a range lock until it retires, and the block has eight.
  // The back end retires both halves of a pair four cycles after dispatch,
  // and keeps plain commands until the window retires them.
  bit urgent_pairs_retiring = 1'b0;

  task automatic urgent_pair_retirer();
    bit asked [int unsigned];
    while (urgent_pairs_retiring) begin
      foreach (backend.held[t]) begin
        sqf_command command;
        command = backend.held[t];
        if (command.fuse != 0 && !asked.exists(command.id) && command.dispatch_edge + 4 <= core_edge) begin
          backend.retire_now(t, core_edge + 1);
          asked[command.id] = 1'b1;
        end
      end
      wait_cycles(1);
    end
  endtask

  // The plain command that the back end retires next, or -1
  function automatic int urgent_pick(bit at_random);
    int     tags [$];
    int     tag;
    longint oldest;
    tag    = -1;
    oldest = -1;
    foreach (backend.held[t]) begin
      if (backend.held[t].fuse != 0)
        continue;
      tags.push_back(t);
      if (oldest < 0 || backend.held[t].dispatch_edge < oldest) begin
        oldest = backend.held[t].dispatch_edge;
        tag    = t;
      end
    end
    if (at_random && tags.size() > 0)
      tag = tags[random.range(0, tags.size() - 1)];
    return tag;
  endfunction

  // As the slow tags phase, with one SQ of compare-and-write pairs. Each
  // first half holds one tag back, which only its second half's fetch may
  // use, so a retire can go to the urgent fetch while a refused fetch of
  // another SQ waits.
  task automatic urgent_slow_window(string what, int sqs [$], int pair_sq, int period, int retires);
    longint start;
    int     tag;
    fetch_edges.delete();
    fetch_sqs.delete();
    fetch_sizes.delete();
    fetch_seconds.delete();
    record_fetches = 1'b1;
    start          = core_edge;
    for (int n = 0; n <= retires; n++) begin
      wait_cycles(period > 0 ? period : random.range(4, 16));
      if (n == retires)
        break;
      tag = urgent_pick(period == 0);
      if (tag < 0) begin
        record_fetches = 1'b0;
        fail($sformatf("urgent turns: %s: the back end holds no tag to retire", what));
        return;
      end
      backend.retire_now(tag, core_edge + 1);
    end
    record_fetches = 1'b0;
    urgent_judge(what, sqs, pair_sq, core_edge - start, 20, 3);
  endtask

  task automatic urgent_slow_set(string what, int sqs [$], int weights [$], int pair_sq, int periods [$],
                                 int retires [$]);
    int     weight_sum;
    int     total;
    int     quiet;
    longint last_accepted;
    int     tag;

    foreach (sqs[i])
      create_sq(sqs[i], ring_base(sqs[i]), 1024, weights[i], i % 8);
    weight_sum = 0;
    foreach (weights[i])
      weight_sum += weights[i];
    total = 0;
    foreach (retires[i])
      total += retires[i];

    // Fill: no retire of a plain command until fetches stop
    backend.manual_retire = 1'b1;
    urgent_pairs_retiring = 1'b1;
    fork
      urgent_pair_retirer();
    join_none
    foreach (sqs[i])
      if (sqs[i] == pair_sq)
        urgent_fill_pairs(sqs[i], TAGS / weight_sum + 8);
      else
        urgent_fill_plain(sqs[i], TAGS * weights[i] / weight_sum + 2 * weights[i] + 8);
    quiet         = 0;
    last_accepted = accepted_total;
    while (quiet < 200) begin
      wait_cycles(1);
      if (accepted_total != last_accepted || host.fetches.size() != 0) begin
        quiet         = 0;
        last_accepted = accepted_total;
      end else
        quiet++;
    end
    $display("urgent turns: %s: fetches stopped at core edge %0d with %0d tags in the back end",
             what, core_edge, backend.held.size());
    if (backend.held.size() < TAGS - 8) begin
      fail($sformatf("urgent turns: %s: fetches stopped with %0d tags in the back end", what, backend.held.size()));
      return;
    end

    // Rung entries for every retire to go to one SQ
    foreach (sqs[i])
      if (sqs[i] == pair_sq)
        urgent_fill_pairs(sqs[i], total / 4 + 16);
      else
        urgent_fill_plain(sqs[i], total + 2 * weights[i] + 16);
    wait_cycles(60);

    foreach (periods[k])
      urgent_slow_window($sformatf("%s, %0d retires %s", what, retires[k],
                                   periods[k] > 0 ? $sformatf("one every %0d cycles", periods[k]) : "at random gaps of 4 to 16 cycles"),
                         sqs, pair_sq, periods[k], retires[k]);

    // Drain
    urgent_pairs_retiring = 1'b0;
    wait_cycles(4);
    backend.manual_retire = 1'b0;
    tag = 0;
    foreach (backend.held[t]) begin
      backend.retire_now(t, core_edge + 1 + tag);
      tag++;
    end
    finish_traffic($sformatf("urgent turns, %s", what));
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================

  // The phase creates SQs 60 to 65 and 80 to 84, so a run that appends it
  // must leave these alone. SQ 62 and SQ 82 send only compare-and-write
  // pairs, with weight 1, so each of their turns fetches a first half and
  // the fused holder asks for its second half. SQs 61 and 81 have weight 8,
  // the others weight 1.
  task automatic urgent_turns_phase();
    int sqs [$];
    int weights [$];

    $display("urgent turns phase from core edge %0d, %0d SQEs accepted", core_edge, accepted_total);
    watchdog_cycles = core_edge + 60000;
    host.latency_min   = 4;
    host.latency_max   = 4;
    backend.retire_min = 4;
    backend.retire_max = 4;

    sqs     = '{60, 61, 62, 63, 64, 65};
    weights = '{1, 8, 1, 1, 1, 1};
    foreach (sqs[i])
      create_sq(sqs[i], ring_base(sqs[i]), 1024, weights[i], i % 8);
    for (int phase = 0; phase < 5; phase++)
      urgent_ready_window("SQs 60 to 65, pairs on SQ 62", sqs, weights, 62, 5, phase, 1500);
    for (int phase = 0; phase < 6; phase++)
      urgent_ready_window("SQs 60 to 65, pairs on SQ 62", sqs, weights, 62, 6, phase, 1800);
    finish_traffic("urgent turns, tags to spare");

    urgent_slow_set("SQs 80 to 84, pairs on SQ 82", '{80, 81, 82, 83, 84}, '{1, 8, 1, 1, 1}, 82,
                    '{6, 8, 12, 40, 0}, '{120, 120, 120, 60, 120});
  endtask

  task automatic test_urgent_turns();
    start_block();
    urgent_turns_phase();
  endtask
