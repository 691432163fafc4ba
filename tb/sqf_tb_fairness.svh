// ============================================================================
// sqf_tb_fairness.svh    fetch turns of the ring walker under refusals
// ============================================================================

  // ===========================================================================
  // Ring filling
  // ===========================================================================

  longint      fairness_lba = 64'h80_0000;

  function automatic int fairness_written(int sq);
    return host.size[sq] - 1 - host.space(sq);
  endfunction

  function automatic longint fairness_rung(int sq);
    return model.sq_rung_total[sq] - model.sq_head_total[sq];
  endfunction

  // Plain reads up to a number of turns of entries written and not fetched,
  // then one doorbell for each SQ that took more
  task automatic fairness_fill(int sqs [$], int turns, output bit rung);
    rung = 1'b0;
    foreach (sqs[i]) begin
      int sq;
      int target;
      sq     = sqs[i];
      target = turns * host.weight[sq];
      if (target > host.size[sq] - 1)
        target = host.size[sq] - 1;
      if (fairness_written(sq) >= target)
        continue;
      while (fairness_written(sq) < target) begin
        void'(submit(sq, 8'h02, 0, 1, fairness_lba, 0));
        fairness_lba++;
      end
      ring(sq);
      rung = 1'b1;
    end
  endtask

  // ===========================================================================
  // Window of fetch handshakes
  // ===========================================================================

  // Every SQ of the set holds rung entries through the window. Each SQ's
  // handshakes must stay within spread percent of the mean, and no SQ may
  // take more than a given number of handshakes while another waits for its
  // next one. A period of 0 drives dma_fetch_ready high at percent of edges.
  task automatic fairness_window(string what, int sqs [$], int turns, int cycles, int period, int phase,
                                 int percent, int spread, int overtake_limit);
    bit rung;

    fairness_fill(sqs, turns, rung);
    if (rung)
      wait_cycles(60);

    // Window
    fetch_edges.delete();
    fetch_sqs.delete();
    fetch_sizes.delete();
    fetch_ready_period  = period;
    fetch_ready_phase   = phase;
    fetch_ready_percent = percent;
    record_fetches      = 1'b1;
    wait_cycles(cycles);
    record_fetches      = 1'b0;
    fetch_ready_period  = 0;
    fetch_ready_percent = 100;

    fairness_judge(what, sqs, cycles, spread, overtake_limit);
  endtask

  // The handshakes recorded in a window of a number of cycles, judged as
  // above
  function automatic void fairness_judge(string what, int sqs [$], longint cycles, int spread,
                                         int overtake_limit);
    int     counts [int];
    int     entries [int];
    int     since [int][int];
    int     total;
    int     worst;
    int     worst_sq;
    int     worst_waiter;
    longint worst_edge;
    real    mean;
    string  line;

    foreach (sqs[i]) begin
      counts[sqs[i]]  = 0;
      entries[sqs[i]] = 0;
      foreach (sqs[j])
        since[sqs[i]][sqs[j]] = 0;
    end

    foreach (sqs[i])
      if (fairness_rung(sqs[i]) <= 0) begin
        fail($sformatf("fairness: %s: SQ %0d ran out of rung entries, so the window does not hold", what, sqs[i]));
        return;
      end

    // Handshake order
    total        = 0;
    worst        = 0;
    worst_sq     = -1;
    worst_waiter = -1;
    worst_edge   = -1;
    foreach (fetch_sqs[k]) begin
      int sq;
      sq = fetch_sqs[k];
      if (!counts.exists(sq))
        continue;
      counts[sq]++;
      entries[sq] += fetch_sizes[k];
      total++;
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
      fail($sformatf("fairness: %s: no fetch handshake in %0d cycles", what, cycles));
      return;
    end
    mean = real'(total) / sqs.size();

    line = "";
    foreach (sqs[i])
      line = {line, $sformatf(" %0d:%0d/%0d", sqs[i], counts[sqs[i]], entries[sqs[i]])};
    $display("fairness: %s: handshakes/SQEs per SQ%s, at most %0d handshakes of one SQ while another waited",
             what, line, worst);

    // A starved SQ is named ahead of one served too often
    foreach (sqs[i]) begin
      int sq;
      sq = sqs[i];
      if (counts[sq] * 100.0 < mean * (100 - spread)) begin
        fail($sformatf("fairness: %s: SQ %0d took %0d of %0d fetch handshakes in %0d cycles while holding rung entries, more than %0d%% below the mean of %0.1f",
                       what, sq, counts[sq], total, cycles, spread, mean));
        return;
      end
    end
    foreach (sqs[i]) begin
      int sq;
      sq = sqs[i];
      if (counts[sq] * 100.0 > mean * (100 + spread)) begin
        fail($sformatf("fairness: %s: SQ %0d took %0d of %0d fetch handshakes in %0d cycles, more than %0d%% above the mean of %0.1f",
                       what, sq, counts[sq], total, cycles, spread, mean));
        return;
      end
    end
    if (worst > overtake_limit)
      fail($sformatf("fairness: %s: SQ %0d took %0d fetch handshakes up to edge %0d while SQ %0d, holding rung entries, took none",
                     what, worst_sq, worst, worst_edge, worst_waiter));
  endfunction

  // ===========================================================================
  // Run
  // ===========================================================================

  // Every pattern is held to the bounds of the specification, section 4.1:
  // shares within 20% of the mean, and at most three fetches of another SQ
  // between two of one SQ. A periodic pattern runs at every phase. The
  // windows of one cycle in two, four and three come first and keep the
  // lengths that the repair runs name in their messages. With slow set, the
  // patterns of one cycle in five, six and eight follow, with windows of
  // about sixteen fetches of each SQ.
  task automatic fairness_ready_sweep(string what, int sqs [$], bit slow);
    int n;
    int periods [$];
    n       = sqs.size();
    periods = slow ? '{2, 4, 3, 5, 6, 8} : '{2, 4, 3};
    foreach (periods[k]) begin
      int period;
      int cycles;
      period = periods[k];
      case (period)
        2, 4:    cycles = 400;
        3:       cycles = 600;
        default: cycles = 16 * n * period;
      endcase
      for (int phase = 0; phase < period; phase++)
        fairness_window($sformatf("%s, ready 1 in %0d at phase %0d", what, period, phase), sqs,
                        cycles / n + 20, cycles, period, phase, 100, 20, 3);
    end
    fairness_window($sformatf("%s, ready 50%%", what), sqs, 800 / n + 20, 800, 0, 0, 50, 20, 3);
    fairness_window($sformatf("%s, ready 30%%", what), sqs, 1200 / n + 20, 1200, 0, 0, 30, 20, 3);
  endtask

  // The phase creates SQs 0 to 3, 21, 22, 40 to 47, 77, 130, 200, 255 and
  // every seventh SQ from 100 to 233, so a run that appends it must leave
  // these alone
  task automatic fairness_phase();
    int four [$];
    int ten [$];
    int weighted [$];
    int heavy [$];
    int wide [$];

    $display("fairness phase from core edge %0d, %0d SQEs accepted", core_edge, accepted_total);
    // The phase takes about 35,000 cycles of its own
    watchdog_cycles = core_edge + 50000;
    host.latency_min   = 4;
    host.latency_max   = 4;
    backend.retire_min = 4;
    backend.retire_max = 4;

    four = '{0, 1, 2, 3};
    foreach (four[i]) begin
      create_sq(four[i], ring_base(four[i]), 1024, 1, 0);
      for (int n = 0; n < 600; n++) begin
        void'(submit(four[i], 8'h02, 0, 1, fairness_lba, 0));
        fairness_lba++;
      end
      ring(four[i]);
    end
    wait_cycles(100);
    fairness_ready_sweep("4 SQs", four, 1'b1);

    ten = '{0, 1, 2, 3, 21, 22, 77, 130, 200, 255};
    for (int i = 4; i < ten.size(); i++)
      create_sq(ten[i], ring_base(ten[i]), 1024, 1, i % 8);
    fairness_ready_sweep("10 SQs", ten, 1'b0);
    finish_traffic("fairness, weight 1");

    // Weights
    weighted = '{40, 41, 42, 43};
    foreach (weighted[i])
      create_sq(weighted[i], ring_base(weighted[i]), 1024, 1 << i, i);
    for (int phase = 0; phase < 2; phase++)
      fairness_window($sformatf("weights 1, 2, 4 and 8, ready 1 in 2 at phase %0d", phase), weighted, 100, 400, 2, phase, 100, 20, 3);
    for (int phase = 0; phase < 3; phase++)
      fairness_window($sformatf("weights 1, 2, 4 and 8, ready 1 in 3 at phase %0d", phase), weighted, 100, 600, 3, phase, 100, 20, 3);
    finish_traffic("fairness, weights");

    heavy = '{44, 45, 46, 47};
    foreach (heavy[i])
      create_sq(heavy[i], ring_base(heavy[i]), 1024, 4, i);
    fairness_window("4 SQs of weight 4 short of tags, ready high", heavy, 100, 600, 0, 0, 100, 20, 3);
    for (int phase = 0; phase < 3; phase++)
      fairness_window($sformatf("4 SQs of weight 4 short of tags, ready 1 in 3 at phase %0d", phase), heavy, 100, 600, 3, phase, 100, 20, 3);
    finish_traffic("fairness, tags");

    for (int i = 0; i < 20; i++) begin
      wide.push_back(100 + 7 * i);
      create_sq(100 + 7 * i, ring_base(100 + 7 * i), 1024, 8, i % 8);
    end
    fairness_window("20 SQs of weight 8 short of first-half entries, ready high", wide, 15, 1200, 0, 0, 100, 20, 3);
    fairness_window("20 SQs of weight 8 short of first-half entries, ready 1 in 3", wide, 15, 1200, 3, 0, 100, 20, 3);
    finish_traffic("fairness, first-half entries");
  endtask

  // ===========================================================================
  // Tags that come back slowly
  // ===========================================================================

  // The back end takes every command and retires none until fetches stop
  // with the tags used up. It then retires one tag at a time, the oldest it
  // holds at a steady period, or one of those it holds at random gaps of 10
  // to 70 cycles. Tags then come back more slowly than a refused fetch is
  // decided again, so each window holds the fetch order to the bounds of
  // the specification, section 4.1, for any timing of retires: shares of
  // the handshakes within 20%, and at most three fetches of another SQ
  // between two of one SQ. The model checks the count of every fetch
  // against the SQ's weight and ring, so equal turns give each SQ its
  // weight's share of the SQEs.

  // The tag that the back end retires next, or -1 when it holds none
  function automatic int slow_tags_pick(bit at_random);
    int     tags [$];
    int     tag;
    longint oldest;
    tag    = -1;
    oldest = -1;
    foreach (backend.held[t]) begin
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

  // One window of a number of retires, at a steady period or, with a period
  // of 0, at random gaps. The window ends one gap after the last retire.
  task automatic slow_tags_window(string what, int sqs [$], int period, int retires);
    longint start;
    int     tag;
    fetch_edges.delete();
    fetch_sqs.delete();
    fetch_sizes.delete();
    record_fetches = 1'b1;
    start          = core_edge;
    for (int n = 0; n <= retires; n++) begin
      wait_cycles(period > 0 ? period : random.range(10, 70));
      if (n == retires)
        break;
      tag = slow_tags_pick(period == 0);
      if (tag < 0) begin
        record_fetches = 1'b0;
        fail($sformatf("fairness: %s: the back end holds no tag to retire", what));
        return;
      end
      backend.retire_now(tag, core_edge + 1);
    end
    record_fetches = 1'b0;
    fairness_judge(what, sqs, core_edge - start, 20, 3);
  endtask

  // The SQs of a set are filled until the tags are used up, then each holds
  // enough rung entries for every retire of the windows that follow, with
  // room to spare, and the windows run one after the other. At the end the
  // back end retires what it holds and the rings drain.
  task automatic slow_tags_set(string what, int sqs [$], int weights [$], int periods [$], int retires [$]);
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

    // Fill: no retire until fetches stop
    backend.manual_retire = 1'b1;
    foreach (sqs[i]) begin
      for (int n = 0; n < TAGS * weights[i] / weight_sum + 2 * weights[i] + 8; n++) begin
        void'(submit(sqs[i], 8'h02, 0, 1, fairness_lba, 0));
        fairness_lba++;
      end
      ring(sqs[i]);
    end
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
    $display("fairness: %s: fetches stopped at core edge %0d with %0d tags in the back end",
             what, core_edge, backend.held.size());
    if (backend.held.size() < TAGS - 8) begin
      fail($sformatf("fairness: %s: fetches stopped with %0d tags in the back end", what, backend.held.size()));
      return;
    end

    // Rung entries for every retire to go to one SQ
    foreach (sqs[i]) begin
      while (fairness_written(sqs[i]) < total + 2 * weights[i] + 16) begin
        void'(submit(sqs[i], 8'h02, 0, 1, fairness_lba, 0));
        fairness_lba++;
      end
      ring(sqs[i]);
    end
    wait_cycles(60);

    foreach (periods[k])
      slow_tags_window($sformatf("%s, %0d retires %s", what, retires[k],
                                 periods[k] > 0 ? $sformatf("one every %0d cycles", periods[k]) : "at random gaps of 10 to 70 cycles"),
                       sqs, periods[k], retires[k]);

    // Drain
    backend.manual_retire = 1'b0;
    tag = 0;
    foreach (backend.held[t]) begin
      backend.retire_now(t, core_edge + 1 + tag);
      tag++;
    end
    finish_traffic($sformatf("fairness, %s", what));
  endtask

  // The phase creates SQs 0 to 5, so a run that appends it must leave
  // these alone. SQ 4 has weight 8 and SQ 5 weight 1; SQs 0 to 3 have
  // weight 1. The periods are those of one tag in 40 and 64 cycles for the
  // pair and in 40 and 46 cycles for the four, each longer than the 31
  // cycles after which release 2.2 gave up a refused SQ's turn.
  task automatic slow_tags_phase();
    $display("slow tags phase from core edge %0d, %0d SQEs accepted", core_edge, accepted_total);
    watchdog_cycles = core_edge + 60000;
    host.latency_min   = 4;
    host.latency_max   = 4;
    backend.retire_min = 4;
    backend.retire_max = 4;
    slow_tags_set("SQs 4 and 5 of weights 8 and 1", '{4, 5}, '{8, 1}, '{40, 64, 0}, '{108, 72, 108});
    slow_tags_set("SQs 0 to 3 of weight 1", '{0, 1, 2, 3}, '{1, 1, 1, 1}, '{40, 46, 0}, '{100, 80, 100});

    // The same four SQs with tags to spare and dma_fetch_ready high take one
    // fetch every two cycles (specification, section 4.1)
    fairness_window("SQs 0 to 3 of weight 1 with tags to spare, ready high", '{0, 1, 2, 3}, 120, 400, 0, 0, 100, 20, 3);
    $display("fairness: SQs 0 to 3 of weight 1 with tags to spare, ready high: %0d fetch handshakes in 400 cycles",
             fetch_sqs.size());
    if (fetch_sqs.size() < 200)
      fail($sformatf("fairness: SQs 0 to 3 of weight 1 with tags to spare, ready high: %0d fetch handshakes in 400 cycles, fewer than 200",
                     fetch_sqs.size()));
    finish_traffic("fairness, tags to spare");
  endtask

  task automatic test_slow_tags();
    start_block();
    slow_tags_phase();
  endtask

  task automatic test_fairness();
    start_block();
    fairness_phase();
  endtask
