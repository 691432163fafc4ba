// ============================================================================
// sqf_tb_reset_pulse.svh short pulses on one reset pin at a time
// ============================================================================

  // ===========================================================================
  // Pulse state
  // ===========================================================================

  localparam int PULSE_SQ       = 0;
  localparam int PULSE_PHASES   = 10;
  localparam int PULSE_RANDOM   = 40;
  localparam int PULSE_WATCH    = 100;
  localparam int PULSE_LATE     = 70;
  localparam int PULSE_DB_READY = 4;

  real         pulse_lows [7] = '{4.0, 4.03, 4.5, 5.0, 5.5, 6.0, 8.0};

  // scan_out is left out. The RTL ties it low, and in a netlist it shows the
  // last flop of each chain, which may be a doorbell-side flop or the core's
  // copy of the doorbell reset, so the reset changes it in function mode.
  typedef struct packed {
    logic         dma_fetch_valid;
    logic [63:0]  dma_fetch_addr;
    logic [7:0]   dma_fetch_count;
    logic [7:0]   dma_fetch_sq;
    logic [2:0]   dma_fetch_host;
    logic         dma_sqe_ready;
    logic         be_cmd_valid;
    logic [511:0] be_cmd_data;
    logic [8:0]   be_cmd_tag;
    logic [7:0]   be_cmd_sq;
    logic         be_retire_ready;
    logic         be_purge_valid;
    logic [8:0]   be_purge_tag;
    logic         cpl_valid;
    logic [7:0]   cpl_sq;
    logic [15:0]  cpl_cid;
    logic [7:0]   cpl_status;
    logic         axi_awready;
    logic         axi_wready;
    logic         axi_bvalid;
    logic [1:0]   axi_bresp;
    logic         axi_arready;
    logic         axi_rvalid;
    logic [31:0]  axi_rdata;
    logic [1:0]   axi_rresp;
  } pulse_ports_t;

  pulse_ports_t pulse_before;
  bit          pulse_watching = 1'b0;
  bit          pulse_core_pin = 1'b0;
  longint      pulse_rise_db_edge = 0;
  logic        pulse_cfg_phase;
  string       pulse_what = "";
  string       pulse_problem = "";
  int          pulse_through = 0;
  int          pulse_count_db = 0;
  int          pulse_count_core = 0;

  // Last clock edges
  realtime     pulse_core_edge_time = 0.0;
  realtime     pulse_core_edge_step = 1.0;
  realtime     pulse_db_edge_time = 0.0;

  always @(posedge clk_core) begin
    pulse_core_edge_step = $realtime - pulse_core_edge_time;
    pulse_core_edge_time = $realtime;
  end

  always @(posedge clk_db)
    pulse_db_edge_time = $realtime;

  // ===========================================================================
  // Pin pulses
  // ===========================================================================

  // A pin change in the time step of a clock edge meets the edge in an order
  // that the language leaves open, so such a change is moved by 5 ps.
  function automatic realtime pulse_off_edges(realtime at);
    realtime core_next;
    realtime db_next;
    for (int tries = 0; tries < 4; tries++) begin
      core_next = pulse_core_edge_time;
      while (core_next < at - 0.002)
        core_next += pulse_core_edge_step;
      db_next = pulse_db_edge_time;
      while (db_next < at - 0.002)
        db_next += db_period;
      if (core_next > at + 0.002 && db_next > at + 0.002)
        break;
      at += 0.005;
    end
    return at;
  endfunction

  function automatic pulse_ports_t pulse_ports();
    pulse_ports_t ports;
    ports.dma_fetch_valid = dma_fetch_valid;
    ports.dma_fetch_addr  = dma_fetch_addr;
    ports.dma_fetch_count = dma_fetch_count;
    ports.dma_fetch_sq    = dma_fetch_sq;
    ports.dma_fetch_host  = dma_fetch_host;
    ports.dma_sqe_ready   = dma_sqe_ready;
    ports.be_cmd_valid    = be_cmd_valid;
    ports.be_cmd_data     = be_cmd_data;
    ports.be_cmd_tag      = be_cmd_tag;
    ports.be_cmd_sq       = be_cmd_sq;
    ports.be_retire_ready = be_retire_ready;
    ports.be_purge_valid  = be_purge_valid;
    ports.be_purge_tag    = be_purge_tag;
    ports.cpl_valid       = cpl_valid;
    ports.cpl_sq          = cpl_sq;
    ports.cpl_cid         = cpl_cid;
    ports.cpl_status      = cpl_status;
    ports.axi_awready     = axi_awready;
    ports.axi_wready      = axi_wready;
    ports.axi_bvalid      = axi_bvalid;
    ports.axi_bresp       = axi_bresp;
    ports.axi_arready     = axi_arready;
    ports.axi_rvalid      = axi_rvalid;
    ports.axi_rdata       = axi_rdata;
    ports.axi_rresp       = axi_rresp;
    return ports;
  endfunction

  function automatic string pulse_changed_port(pulse_ports_t now);
    if (now.dma_fetch_addr !== pulse_before.dma_fetch_addr)   return "dma_fetch_addr";
    if (now.dma_fetch_count !== pulse_before.dma_fetch_count) return "dma_fetch_count";
    if (now.dma_fetch_sq !== pulse_before.dma_fetch_sq)       return "dma_fetch_sq";
    if (now.dma_fetch_host !== pulse_before.dma_fetch_host)   return "dma_fetch_host";
    if (now.dma_sqe_ready !== pulse_before.dma_sqe_ready)     return "dma_sqe_ready";
    if (now.be_cmd_valid !== pulse_before.be_cmd_valid)       return "be_cmd_valid";
    if (now.be_cmd_data !== pulse_before.be_cmd_data)         return "be_cmd_data";
    if (now.be_cmd_tag !== pulse_before.be_cmd_tag)           return "be_cmd_tag";
    if (now.be_cmd_sq !== pulse_before.be_cmd_sq)             return "be_cmd_sq";
    if (now.be_retire_ready !== pulse_before.be_retire_ready) return "be_retire_ready";
    if (now.be_purge_valid !== pulse_before.be_purge_valid)   return "be_purge_valid";
    if (now.be_purge_tag !== pulse_before.be_purge_tag)       return "be_purge_tag";
    if (now.cpl_valid !== pulse_before.cpl_valid)             return "cpl_valid";
    if (now.cpl_sq !== pulse_before.cpl_sq)                   return "cpl_sq";
    if (now.cpl_cid !== pulse_before.cpl_cid)                 return "cpl_cid";
    if (now.cpl_status !== pulse_before.cpl_status)           return "cpl_status";
    if (now.axi_awready !== pulse_before.axi_awready)         return "axi_awready";
    if (now.axi_wready !== pulse_before.axi_wready)           return "axi_wready";
    if (now.axi_bvalid !== pulse_before.axi_bvalid)           return "axi_bvalid";
    if (now.axi_bresp !== pulse_before.axi_bresp)             return "axi_bresp";
    if (now.axi_arready !== pulse_before.axi_arready)         return "axi_arready";
    if (now.axi_rvalid !== pulse_before.axi_rvalid)           return "axi_rvalid";
    if (now.axi_rdata !== pulse_before.axi_rdata)             return "axi_rdata";
    if (now.axi_rresp !== pulse_before.axi_rresp)             return "axi_rresp";
    return "";
  endfunction

  // Pin low for low ns, from delay ns after a clk_db edge
  task automatic pulse_pin(input bit core_pin, input real low, input real delay);
    realtime fall;
    realtime rise;
    @(posedge clk_db);
    fall = pulse_off_edges($realtime + delay);
    rise = pulse_off_edges(fall + low);
    #(fall - $realtime);
    if (core_pin) begin
      core_pin_low      = 1'b1;
      core_fall_edge    = core_edge;
      db_core_fall_edge = db_edge;
      rst_core_n        = 1'b0;
      model.core_reset(core_edge);
      host.core_reset();
      backend.core_reset();
      presented_sqe = null;
      db_presented  = null;
      host.doorbells.delete();
    end
    else begin
      db_own_pin_low   = 1'b1;
      db_own_fall_edge = db_edge;
      rst_db_n         = 1'b0;
    end
    for (int i = 0; i < pulse_through; i++) begin
      void'(submit(PULSE_SQ, 8'h02, 0, 1, 64'h10_0000 + 8 * i, 0));
      ring(PULSE_SQ);
    end
    #(rise - $realtime);
    if (core_pin) begin
      core_pin_low      = 1'b0;
      core_rise_edge    = core_edge;
      db_core_rise_edge = db_edge;
      rst_core_n        = 1'b1;
      cfg_edges_after_reset = 0;
      cpl_taken         = 0;
    end
    else begin
      db_own_pin_low   = 1'b0;
      db_own_rise_edge = db_edge;
      rst_db_n         = 1'b1;
    end
    pulse_rise_db_edge = db_edge;
  endtask

  // ===========================================================================
  // Port checks
  // ===========================================================================

  // A fetch beyond the doorbelled tail fails at the core tick after it is
  // offered, ahead of its handshake. Other findings wait for the end of the
  // watch, because stale doorbells for one SQ keep it out of the fetch search
  // until they stop, so their fetch comes last.
  function automatic void pulse_check();
    string  port;
    longint pending;
    if (dma_fetch_valid) begin
      pending = model.sq_rung_total[dma_fetch_sq] - model.sq_head_total[dma_fetch_sq];
      if (!host.created[dma_fetch_sq] || dma_fetch_count > pending) begin
        fail($sformatf("%s: SQ %0d asks for %0d SQEs beyond its doorbelled tail (head %0d with %0d doorbelled), a stale doorbell was replayed",
                       pulse_what, dma_fetch_sq, dma_fetch_count, model.sq_head_total[dma_fetch_sq],
                       model.sq_rung_total[dma_fetch_sq]));
        return;
      end
    end
    if (pulse_problem != "")
      return;
    if (!pulse_core_pin && pulse_through == 0) begin
      port = pulse_changed_port(pulse_ports());
      if (port != "")
        pulse_problem = $sformatf("%s: %s changed, and a doorbell reset alone changes no other port", pulse_what, port);
      else if (cfg_phase === pulse_cfg_phase)
        pulse_problem = $sformatf("%s: cfg_phase stopped toggling", pulse_what);
      pulse_cfg_phase = cfg_phase;
    end
    if (!db_ready && !db_own_pin_low && !core_pin_low && db_edge > pulse_rise_db_edge + PULSE_DB_READY)
      pulse_problem = $sformatf("%s: db_ready low at clk_db edge %0d after the pin rose, the FIFO reads full",
                                pulse_what, db_edge - pulse_rise_db_edge);
  endfunction

  task automatic pulse_watch();
    while (pulse_watching && !failed) begin
      @(core_tick);
      if (pulse_watching)
        pulse_check();
    end
  endtask

  // ===========================================================================
  // Sequences
  // ===========================================================================

  // Reads with a doorbell each, run to the end
  task automatic pulse_reads(int count, string what);
    for (int i = 0; i < count; i++) begin
      longint slba;
      slba = longint'(random.range(0, 1 << 16)) * 8;
      void'(submit(PULSE_SQ, 8'h02, 0, 1, slba, 0));
      ring(PULSE_SQ);
    end
    finish_traffic(what);
  endtask

  // One pulse on an idle block. The SQ is created again right after a core
  // pulse, so that a stale doorbell would reach an enabled SQ.
  task automatic pulse_one(input bit core_pin, input real low, input real delay, input int quiet, input int through);
    pulse_what = $sformatf("%s low %.2f ns, %.2f ns after a clk_db edge, clk_core %.3f ns%s",
                           core_pin ? "rst_core_n" : "rst_db_n", low, delay, core_period,
                           (through > 0) ? $sformatf(", %0d doorbells rung during it", through) : "");
    if (trace)
      $display("%0d pulse %s", core_edge, pulse_what);
    wait_cycles(quiet);
    pulse_core_pin      = core_pin;
    pulse_through       = through;
    pulse_before        = pulse_ports();
    pulse_cfg_phase     = cfg_phase;
    pulse_rise_db_edge  = db_edge + 1000;
    pulse_problem       = "";
    pulse_watching      = 1'b1;
    fork
      pulse_watch();
    join_none
    pulse_pin(core_pin, low, delay);
    if (core_pin) begin
      pulse_count_core++;
      while (!core_running(core_edge))
        wait_cycles(1);
      create_sq(PULSE_SQ, ring_base(PULSE_SQ), 16, 4, 0);
      wait_cycles(PULSE_LATE);
    end
    else begin
      pulse_count_db++;
      wait_cycles(PULSE_WATCH);
    end
    pulse_watching = 1'b0;
    wait_cycles(1);
    if (pulse_problem != "")
      fail(pulse_problem);
  endtask

  task automatic test_reset_pulse();
    real periods [2];
    int  shift;

    watchdog_cycles = core_edge + 200000;
    host.latency_min   = 10;
    host.latency_max   = 20;
    backend.retire_min = 4;
    backend.retire_max = 12;
    create_sq(PULSE_SQ, ring_base(PULSE_SQ), 16, 4, 0);

    // Reported case
    for (int batch = 0; batch < 4; batch++)
      pulse_reads(5, "reads before the first pulse");
    pulse_one(1'b0, 4.03, 0.05, 50, 0);
    if (failed)
      return;

    // Each pin, low time and clk_db phase at both core periods. clk_core at
    // 1.0 ns keeps its phase to clk_db, so a few cycles at 1.111 ns move it
    // between pulses.
    periods[0] = core_period;
    periods[1] = (core_period < 1.05) ? 1.111 : 1.0;
    shift = 0;
    foreach (periods[p]) begin
      core_period = periods[p];
      for (int pin = 0; pin < 2; pin++)
        foreach (pulse_lows[l])
          for (int phase = 0; phase < PULSE_PHASES; phase++) begin
            pulse_reads(2 + (phase + l) % 5, "reads between pulses");
            if (core_period < 1.05) begin
              shift = (shift + 4) % 9;
              core_period = 1.111;
              wait_cycles(shift);
              core_period = periods[p];
            end
            pulse_one(pin == 1, pulse_lows[l], 0.05 + 0.2 * phase, 20, 0);
            if (failed)
              return;
          end
    end

    // Random pins, low times and phases
    core_period = periods[0];
    for (int i = 0; i < PULSE_RANDOM; i++) begin
      bit  core_pin;
      real low;
      real delay;
      int  count;
      int  through;
      count    = random.range(1, 8);
      core_pin = random.chance(50);
      low      = 4.0 + 0.001 * random.range(0, 4000);
      delay    = 0.001 * random.range(1, 1999);
      through  = core_pin ? 0 : random.range(0, 3);
      pulse_reads(count, "reads between random pulses");
      pulse_one(core_pin, low, delay, 20, through);
      if (failed)
        return;
    end

    pulse_reads(5, "reads after the last pulse");
    $display("reset_pulse: %0d pulses on rst_db_n and %0d on rst_core_n, none replayed a doorbell",
             pulse_count_db, pulse_count_core);
  endtask
