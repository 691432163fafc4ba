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
    bit     rung;

    fairness_fill(sqs, turns, rung);
    if (rung)
      wait_cycles(60);
    foreach (sqs[i]) begin
      counts[sqs[i]]  = 0;
      entries[sqs[i]] = 0;
      foreach (sqs[j])
        since[sqs[i]][sqs[j]] = 0;
    end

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
  endtask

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

  task automatic test_fairness();
    start_block();
    fairness_phase();
  endtask
