// ============================================================================
// sqf_tb.sv              self-checking top-level testbench of sqf
// ============================================================================

module sqf_tb;

  // The clocks' real delays round to this precision. A `timescale left by an
  // earlier file in the list (the kit's cell models use 10 ps) would
  // otherwise stretch clk_core to 1.12 ns.
  timeunit 1ns;
  timeprecision 1ps;

  import sqf_model_pkg::*;
  import sqf_tb_pkg::*;

  // ===========================================================================
  // Registers
  // ===========================================================================

  localparam int REG_ID           = 12'h000;
  localparam int REG_PARAMS       = 12'h004;
  localparam int REG_SQ_SELECT    = 12'h010;
  localparam int REG_SQ_BASE_LO   = 12'h014;
  localparam int REG_SQ_BASE_HI   = 12'h018;
  localparam int REG_SQ_CONFIG    = 12'h01C;
  localparam int REG_SQ_COMMAND   = 12'h020;
  localparam int REG_SQ_STATUS    = 12'h024;
  localparam int REG_SQ_FLAGS     = 12'h028;
  localparam int REG_PURGE_SQ_CID = 12'h040;
  localparam int REG_PURGE_NSID   = 12'h044;
  localparam int REG_PURGE_CTRL   = 12'h048;
  localparam int REG_NS_RESV      = 12'h100;

  localparam int RESP_OKAY   = 0;
  localparam int RESP_SLVERR = 2;

  localparam int ID_VALUE = 32'h5351_4601;

  // ===========================================================================
  // Ports
  // ===========================================================================

  logic         clk_core = 1'b0;
  logic         clk_db = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_db_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         cfg_phase;

  logic         dma_fetch_valid;
  logic         dma_fetch_ready = 1'b0;
  logic [63:0]  dma_fetch_addr;
  logic [7:0]   dma_fetch_count;
  logic [7:0]   dma_fetch_sq;
  logic [2:0]   dma_fetch_host;
  logic         dma_sqe_valid = 1'b0;
  logic         dma_sqe_ready;
  logic [511:0] dma_sqe_data = '0;
  logic [7:0]   dma_sqe_sq = '0;
  logic [2:0]   dma_sqe_host = '0;

  logic         be_cmd_valid;
  logic         be_cmd_ready = 1'b0;
  logic [511:0] be_cmd_data;
  logic [8:0]   be_cmd_tag;
  logic [7:0]   be_cmd_sq;
  logic         be_retire_valid = 1'b0;
  logic         be_retire_ready;
  logic [8:0]   be_retire_tag = '0;
  logic         be_purge_valid;
  logic         be_purge_ready = 1'b0;
  logic [8:0]   be_purge_tag;

  logic         db_valid = 1'b0;
  logic         db_ready;
  logic [7:0]   db_sq = '0;
  logic [15:0]  db_tail = '0;

  logic         cpl_valid;
  logic         cpl_ready = 1'b0;
  logic [7:0]   cpl_sq;
  logic [15:0]  cpl_cid;
  logic [7:0]   cpl_status;

  logic         axi_awvalid = 1'b0;
  logic         axi_awready;
  logic [11:0]  axi_awaddr = '0;
  logic         axi_wvalid = 1'b0;
  logic         axi_wready;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = 4'hF;
  logic         axi_bvalid;
  logic         axi_bready = 1'b1;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid = 1'b0;
  logic         axi_arready;
  logic [11:0]  axi_araddr = '0;
  logic         axi_rvalid;
  logic         axi_rready = 1'b1;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;

  sqf dut (
    .clk_core        (clk_core),
    .clk_db          (clk_db),
    .rst_core_n      (rst_core_n),
    .rst_db_n        (rst_db_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .cfg_phase       (cfg_phase),
    .dma_fetch_valid (dma_fetch_valid),
    .dma_fetch_ready (dma_fetch_ready),
    .dma_fetch_addr  (dma_fetch_addr),
    .dma_fetch_count (dma_fetch_count),
    .dma_fetch_sq    (dma_fetch_sq),
    .dma_fetch_host  (dma_fetch_host),
    .dma_sqe_valid   (dma_sqe_valid),
    .dma_sqe_ready   (dma_sqe_ready),
    .dma_sqe_data    (dma_sqe_data),
    .dma_sqe_sq      (dma_sqe_sq),
    .dma_sqe_host    (dma_sqe_host),
    .be_cmd_valid    (be_cmd_valid),
    .be_cmd_ready    (be_cmd_ready),
    .be_cmd_data     (be_cmd_data),
    .be_cmd_tag      (be_cmd_tag),
    .be_cmd_sq       (be_cmd_sq),
    .be_retire_valid (be_retire_valid),
    .be_retire_ready (be_retire_ready),
    .be_retire_tag   (be_retire_tag),
    .be_purge_valid  (be_purge_valid),
    .be_purge_ready  (be_purge_ready),
    .be_purge_tag    (be_purge_tag),
    .db_valid        (db_valid),
    .db_ready        (db_ready),
    .db_sq           (db_sq),
    .db_tail         (db_tail),
    .cpl_valid       (cpl_valid),
    .cpl_ready       (cpl_ready),
    .cpl_sq          (cpl_sq),
    .cpl_cid         (cpl_cid),
    .cpl_status      (cpl_status),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awaddr      (axi_awaddr),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp)
  );

  // ===========================================================================
  // Bench state
  // ===========================================================================

  sqf_random   random;
  sqf_model    model;
  sqf_host     host;
  sqf_backend  backend;

  string       test_name = "workload";
  int          seed = 1;
  real         core_period = 1.111;
  real         db_period = 2.0;
  longint      watchdog_cycles = 40000;
  bit          trace = 1'b0;

  longint      core_edge = 0;
  longint      db_edge = 0;
  bit          failed = 1'b0;
  bit          finished = 1'b0;

  event        core_tick;
  event        cfg_tick;
  event        db_tick;

  // Reset windows: outputs are judged from four edges after a pin falls
  longint      core_fall_edge = -10;
  longint      core_rise_edge = -10;
  bit          core_pin_low = 1'b1;
  longint      db_own_fall_edge = -10;
  longint      db_own_rise_edge = -10;
  bit          db_own_pin_low = 1'b1;
  longint      db_core_fall_edge = -10;
  longint      db_core_rise_edge = -10;
  bit          judge_core = 1'b0;
  bit          judge_db = 1'b0;
  int          cfg_edges_after_reset = 0;

  // Port policies
  int          fetch_ready_percent = 100;
  int          fetch_ready_period = 0;
  int          fetch_ready_phase = 0;
  int          cpl_ready_percent = 100;
  int          cpl_ready_period = 0;
  bit          present_in_reset = 1'b0;

  // Sampled outputs and previous values for the stability checks
  bit          prev_fetch_pending = 1'b0;
  logic [63:0] prev_fetch_addr;
  logic [7:0]  prev_fetch_count;
  logic [7:0]  prev_fetch_sq;
  bit          prev_cmd_pending = 1'b0;
  logic [8:0]  prev_cmd_tag;
  logic [511:0] prev_cmd_data;
  bit          prev_purge_pending = 1'b0;
  logic [8:0]  prev_purge_tag;
  bit          prev_cpl_pending = 1'b0;
  logic [31:0] prev_cpl_word;
  bit          prev_b_pending = 1'b0;
  bit          prev_r_pending = 1'b0;

  // AXI master
  bit          cfg_edge_now = 1'b0;
  bit          axi_write_hs = 1'b0;
  bit          axi_b_hs = 1'b0;
  bit          axi_ar_hs = 1'b0;
  bit          axi_r_hs = 1'b0;
  int          axi_bresp_sample = 0;
  int          axi_rresp_sample = 0;
  int          axi_rdata_sample = 0;
  longint      axi_write_edge = 0;
  longint      axi_r_edge = 0;
  bit          axi_write_busy = 1'b0;
  bit          axi_read_busy = 1'b0;
  bit          purge_write_armed = 1'b0;
  int          purge_write_kind = 0;
  int          purge_write_sq = 0;
  int          purge_write_cid = 0;
  int          purge_write_nsid = 0;
  longint      purge_write_edge = -1;
  bit          delete_write_armed = 1'b0;
  int          delete_write_sq = 0;
  longint      delete_purge_edge = -1;
  longint      fetch_request_edge = -1;
  int          range_locks = 16;

  // Figures
  bit          measure_purge_window = 1'b0;
  longint      accepted_total = 0;
  longint      window_start = -1;
  longint      window_end = -1;
  longint      window_accepts = 0;

  // Completions taken since the last core reset, so the completion queue's
  // tail is this count modulo its depth whenever the block is drained
  longint      cpl_taken = 0;

  // SQE handshake bookkeeping
  sqf_command  presented_sqe = null;

  // Edges of fetch handshakes, kept while a run asks for them
  bit          record_fetches = 1'b0;
  longint      fetch_edges [$];
  int          fetch_sqs [$];
  int          fetch_sizes [$];
  bit          fetch_seconds [$];

  // Forward progress, armed by the runs that keep the back end ready
  bit          progress_armed = 1'b0;
  bit          progress_measure = 1'b0;
  longint      progress_plain_bound = 0;
  longint      progress_pair_bound = 0;
  sqf_command  progress_live [int unsigned];
  bit          progress_measured [int unsigned];
  int          progress_late = 0;
  int          progress_passed = 0;
  string       progress_first = "";
  longint      held_wait_max = 0;

  // ===========================================================================
  // Failure and pass
  // ===========================================================================

  function automatic void fail(string message);
    if (failed || finished)
      return;
    failed = 1'b1;
    $display("BENCH FAIL %s (test %s, core edge %0d)", message, test_name, core_edge);
    $error("%s", message);
    $finish;
  endfunction

  function automatic void check_errors();
    if (model.error != "")
      fail(model.error);
    if (host.error != "")
      fail(host.error);
    if (backend.error != "")
      fail(backend.error);
  endfunction

  // ===========================================================================
  // Forward progress
  // ===========================================================================

  // A first half waits for its second half through no fault of the block, so
  // its age counts from the second half's acceptance.
  function automatic longint progress_start(sqf_command command);
    if (command.fuse != 1)
      return command.accept_edge;
    if (command.partner == null || !command.partner.accepted)
      return -1;
    return command.partner.accept_edge;
  endfunction

  function automatic longint progress_leave(sqf_command command);
    if (command.dispatch_edge >= 0)
      return command.dispatch_edge;
    if (command.cpl_valid_edge >= 0)
      return command.cpl_valid_edge;
    if (command.resolved)
      return core_edge;
    return -1;
  endfunction

  function automatic bit progress_plain(sqf_command command);
    return command.fuse == 0 || command.fuse == 3;
  endfunction

  function automatic void progress_note(string message);
    $display("PROGRESS %s (core edge %0d)", message, core_edge);
    if (progress_first == "")
      progress_first = message;
  endfunction

  // Violations are printed as they happen and fail the run at its end, so
  // that the later sequences and the figures still run.
  function automatic void progress_check();
    int unsigned left [$];
    foreach (progress_live[id]) begin
      sqf_command command;
      longint     start;
      longint     leave;
      longint     bound;
      command = progress_live[id];
      start   = progress_start(command);
      leave   = progress_leave(command);
      if (leave >= 0) begin
        if (progress_measured.exists(id) && progress_plain(command) && command.ranged && leave - start > held_wait_max)
          held_wait_max = leave - start;
        progress_measured.delete(id);
        left.push_back(id);
        continue;
      end
      if (start < 0)
        continue;
      bound = progress_plain(command) ? progress_plain_bound : progress_pair_bound;
      if (core_edge - start == bound + 1) begin
        progress_late++;
        progress_note($sformatf("forward progress: SQ %0d CID %04h tag %s (%s) accepted at edge %0d still in the block after %0d cycles, bound %0d",
                                command.sq, command.cid, command.tag >= 0 ? $sformatf("%0d", command.tag) : "not yet shown",
                                command.name(), start, core_edge - start, bound));
      end
    end
    foreach (left[i])
      progress_live.delete(left[i]);
  endfunction

  // A pair accepted after an overlapping plain command must not reach the
  // back end before it
  function automatic void progress_offer(sqf_command first);
    sqf_command second;
    if (first == null || first.fuse != 1 || first.first_valid_edge != core_edge || first.partner == null)
      return;
    second = first.partner;
    foreach (progress_live[id]) begin
      sqf_command command;
      command = progress_live[id];
      if (!progress_plain(command) || command.first_valid_edge >= 0 || progress_leave(command) >= 0)
        continue;
      if (command.accept_edge >= second.accept_edge || !command.overlaps(second.nsid, second.slba, second.range_end))
        continue;
      progress_passed++;
      progress_note($sformatf("held command passed: pair SQ %0d CID %04h accepted at edge %0d offered before SQ %0d CID %04h accepted at edge %0d, waiting %0d cycles",
                              second.sq, second.cid, second.accept_edge, command.sq, command.cid, command.accept_edge,
                              core_edge - command.accept_edge));
    end
  endfunction

  // Largest wait of a plain command, counting those still in the block
  function automatic longint progress_held_wait();
    longint wait_max;
    wait_max = held_wait_max;
    foreach (progress_live[id]) begin
      sqf_command command;
      command = progress_live[id];
      if (progress_measured.exists(id) && progress_plain(command) && command.ranged && progress_leave(command) < 0
          && core_edge - command.accept_edge > wait_max)
        wait_max = core_edge - command.accept_edge;
    end
    return wait_max;
  endfunction

  function automatic void progress_verdict();
    if (progress_late > 0 || progress_passed > 0)
      fail($sformatf("forward progress: %0d commands over their bound, %0d passed by later pairs, first: %s",
                     progress_late, progress_passed, progress_first));
  endfunction

  // ===========================================================================
  // Clocks
  // ===========================================================================

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.111;
    random  = new(longint'(seed) * 7919 + test_name.len());
    model   = new();
    host    = new(model, random);
    backend = new(random);
  end

  // Outputs are sampled just before each rising edge and inputs are driven a
  // quarter period after it, so zero-delay clock trees in a netlist see
  // stable inputs.
  initial begin
    #0.001;
    forever begin
      #(core_period / 2.0);
      core_edge = core_edge + 1;
      core_sample();
      clk_core = 1'b1;
      #(core_period / 4.0);
      core_drive();
      -> core_tick;
      if (cfg_edge_now)
        -> cfg_tick;
      #(core_period / 4.0);
      clk_core = 1'b0;
    end
  end

  // Doorbell clock, asynchronous phase
  initial begin
    #0.377;
    forever begin
      #(db_period / 2.0);
      db_edge = db_edge + 1;
      db_sample();
      clk_db = 1'b1;
      #(db_period / 4.0);
      db_drive();
      -> db_tick;
      #(db_period / 4.0);
      clk_db = 1'b0;
    end
  end

  // ===========================================================================
  // Reset windows
  // ===========================================================================

  function automatic bit core_in_reset(longint edge_value);
    if (edge_value < core_fall_edge + 4)
      return 0;
    if (core_pin_low)
      return 1;
    return edge_value <= core_rise_edge + 2;
  endfunction

  // Registered outputs leave their reset values one edge after the
  // synchronized reset rises
  function automatic bit core_running(longint edge_value);
    return !core_pin_low && edge_value > core_rise_edge + 3;
  endfunction

  function automatic bit db_in_reset(longint edge_value);
    bit own;
    bit other;
    own   = (edge_value >= db_own_fall_edge + 4) && (db_own_pin_low || edge_value <= db_own_rise_edge + 2);
    other = (edge_value >= db_core_fall_edge + 4) && (core_pin_low || edge_value <= db_core_rise_edge + 2);
    return own || other;
  endfunction

  // ===========================================================================
  // Core edge: sample and check
  // ===========================================================================

  function automatic bit is_x(logic value);
    return $isunknown(value);
  endfunction

  task automatic core_sample();
    bit fetch_hs;
    bit sqe_hs;
    bit cmd_hs;
    bit retire_hs;
    bit purge_hs;
    bit cpl_hs;
    bit in_reset;
    bit running;
    bit purge_offered;

    model.now    = core_edge;
    in_reset     = core_in_reset(core_edge);
    running      = core_running(core_edge);
    cfg_edge_now = 1'b0;
    axi_write_hs = 1'b0;
    axi_b_hs     = 1'b0;
    axi_ar_hs    = 1'b0;
    axi_r_hs     = 1'b0;

    if (core_edge == 4)
      judge_core = 1'b1;
    if (!judge_core)
      return;

    // Unknown control outputs after reset has acted
    if (is_x(cfg_phase) || is_x(dma_fetch_valid) || is_x(dma_sqe_ready) || is_x(be_cmd_valid) ||
        is_x(be_retire_ready) || is_x(be_purge_valid) || is_x(cpl_valid) || is_x(axi_awready) ||
        is_x(axi_wready) || is_x(axi_bvalid) || is_x(axi_arready) || is_x(axi_rvalid)) begin
      fail("a control output is unknown after reset");
      return;
    end

    // Outputs in reset
    if (in_reset) begin
      if (dma_fetch_valid || dma_sqe_ready || be_cmd_valid || be_retire_ready || be_purge_valid || cpl_valid || cfg_phase)
        fail($sformatf("core output high in reset: fetch %b sqe_ready %b cmd %b retire_ready %b purge %b cpl %b cfg_phase %b",
                       dma_fetch_valid, dma_sqe_ready, be_cmd_valid, be_retire_ready, be_purge_valid, cpl_valid, cfg_phase));
      if (axi_awready || axi_wready || axi_bvalid || axi_arready || axi_rvalid)
        fail("AXI output high while the core domain is in reset");
      prev_fetch_pending = 0;
      prev_cmd_pending   = 0;
      prev_purge_pending = 0;
      prev_cpl_pending   = 0;
      prev_b_pending     = 0;
      prev_r_pending     = 0;
      cfg_edges_after_reset = 0;
      return;
    end

    // The config domain stays in reset for two config edges after the core
    if (cfg_phase) begin
      cfg_edges_after_reset++;
      if (cfg_edges_after_reset <= 2 && (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid))
        fail($sformatf("AXI output high at config edge %0d after the core reset, before the config reset ends", cfg_edges_after_reset));
    end
    if (!running)
      return;

    if (!be_retire_ready)
      fail("be_retire_ready low while the core domain is out of reset");

    // Config edges: the first two after a core reset still hold the config
    // domain in reset
    if (cfg_phase) begin
      cfg_edge_now = 1'b1;
      axi_write_hs = axi_awvalid && axi_wvalid && axi_awready && axi_wready;
      if (axi_awvalid && axi_wvalid && (axi_awready != axi_wready))
        fail("axi_awready and axi_wready differ");
      if ((axi_awready && !(axi_awvalid && axi_wvalid)))
        fail("axi_awready raised without a write presented");
      axi_b_hs  = axi_bvalid && axi_bready;
      axi_ar_hs = axi_arvalid && axi_arready;
      axi_r_hs  = axi_rvalid && axi_rready;
      if (axi_bvalid && prev_b_pending && axi_bresp != axi_bresp_sample)
        fail("axi_bresp changed while bvalid was waiting");
      if (prev_b_pending && !axi_bvalid)
        fail("axi_bvalid fell before its handshake");
      if (prev_r_pending && !axi_rvalid)
        fail("axi_rvalid fell before its handshake");
      prev_b_pending = axi_bvalid && !axi_bready;
      prev_r_pending = axi_rvalid && !axi_rready;
      if (axi_write_hs)
        axi_write_edge = core_edge;
      if (axi_b_hs)
        axi_bresp_sample = axi_bresp;
      if (axi_r_hs) begin
        axi_rdata_sample = axi_rdata;
        axi_rresp_sample = axi_rresp;
        axi_r_edge       = core_edge;
      end
      if (axi_write_hs && purge_write_armed && axi_awaddr == REG_PURGE_CTRL) begin
        purge_write_armed = 1'b0;
        purge_write_edge  = core_edge;
        if (trace)
          $display("%0d purge start kind %0d sq %0d cid %h nsid %0d", core_edge, purge_write_kind, purge_write_sq, purge_write_cid, purge_write_nsid);
        model.purge_start(purge_write_kind, purge_write_sq, purge_write_cid, purge_write_nsid, core_edge);
        // Acceptances whose cycle-2 context write falls in the scan
        if (measure_purge_window) begin
          window_start   = core_edge + SCAN_START - 2;
          window_end     = window_start + SCAN_CYCLES;
          window_accepts = 0;
        end
      end
      // An SQ delete starts its purge when the ring walker finishes it
      if (axi_write_hs && delete_write_armed && axi_awaddr == REG_SQ_COMMAND) begin
        delete_write_armed = 1'b0;
        delete_purge_edge  = core_edge + DELETE_TO_PURGE;
      end
      if (core_edge == delete_purge_edge) begin
        if (trace)
          $display("%0d delete purge start sq %0d", core_edge, delete_write_sq);
        model.purge_start(PURGE_SQ_DELETE, delete_write_sq, 0, 0, core_edge);
      end
      if (axi_write_hs && axi_awaddr >= REG_NS_RESV && axi_awaddr < REG_NS_RESV + 4 * NAMESPACES)
        model.set_reservation((axi_awaddr - REG_NS_RESV) / 4, axi_wdata[2:0], axi_wdata[6:4], axi_wdata[15:8]);
    end

    // Fetch requests
    fetch_hs = dma_fetch_valid && dma_fetch_ready;
    if (!prev_fetch_pending)
      fetch_request_edge = core_edge;
    if (prev_fetch_pending && (!dma_fetch_valid || dma_fetch_addr != prev_fetch_addr ||
                               dma_fetch_count != prev_fetch_count || dma_fetch_sq != prev_fetch_sq))
      fail("dma_fetch_ request changed before its handshake");
    prev_fetch_pending = dma_fetch_valid && !dma_fetch_ready;
    prev_fetch_addr    = dma_fetch_addr;
    prev_fetch_count   = dma_fetch_count;
    prev_fetch_sq      = dma_fetch_sq;
    if (fetch_hs) begin
      if (trace)
        $display("%0d fetch sq %0d addr %h count %0d", core_edge, dma_fetch_sq, dma_fetch_addr, dma_fetch_count);
      if (record_fetches) begin
        fetch_edges.push_back(core_edge);
        fetch_sqs.push_back(dma_fetch_sq);
        fetch_sizes.push_back(dma_fetch_count);
        fetch_seconds.push_back(dma_fetch_count == 1 && model.sq_last_fuse[dma_fetch_sq] == 1);
      end
      // A request shown before a delete's T0 may wait on the port past it
      model.fetch_before_delete = !host.created[dma_fetch_sq] && !model.sq_enabled[dma_fetch_sq]
                               && fetch_request_edge <= model.sq_enable_changed[dma_fetch_sq] + DELETE_TO_PURGE + 1;
      if (!host.created[dma_fetch_sq] && !model.fetch_before_delete)
        fail($sformatf("fetch from SQ %0d, which firmware has not created", dma_fetch_sq));
      else begin
        bit second_half;
        second_half = dma_fetch_count == 1 && model.sq_last_fuse[dma_fetch_sq] == 1;
        host.on_fetch(dma_fetch_sq, dma_fetch_addr, dma_fetch_count, dma_fetch_host, core_edge);
        check_fetch_credit(second_half);
      end
    end

    // SQE stream
    sqe_hs = dma_sqe_valid && dma_sqe_ready;
    if (sqe_hs && presented_sqe != null) begin
      if (trace)
        $display("%0d accept %s", core_edge, presented_sqe.name());
      model.on_accept(presented_sqe);
      host.on_sqe_accept();
      accepted_total++;
      if (core_edge > window_start && core_edge <= window_end)
        window_accepts++;
      if (progress_armed)
        progress_live[presented_sqe.id] = presented_sqe;
      if (progress_measure)
        progress_measured[presented_sqe.id] = 1'b1;
      presented_sqe = null;
    end

    // Back-end commands
    model.cmd_port(be_cmd_ready);
    cmd_hs = be_cmd_valid && be_cmd_ready;
    if (prev_cmd_pending && (!be_cmd_valid || be_cmd_tag != prev_cmd_tag || be_cmd_data != prev_cmd_data))
      fail("be_cmd_ command changed before its handshake");
    prev_cmd_pending = be_cmd_valid && !be_cmd_ready;
    prev_cmd_tag     = be_cmd_tag;
    prev_cmd_data    = be_cmd_data;
    if (be_cmd_valid) begin
      if (trace)
        $display("%0d be_cmd tag %0d id %0d ready %b", core_edge, be_cmd_tag, be_cmd_data[95:64], be_cmd_ready);
      model.on_cmd_valid(be_cmd_data, be_cmd_tag, be_cmd_sq, be_cmd_ready);
      if (progress_armed)
        progress_offer(model.find_data(be_cmd_data));
      if (cmd_hs) begin
        sqf_command command;
        command = model.find_data(be_cmd_data);
        if (command != null) begin
          model.on_cmd_handshake(command);
          backend.on_cmd(command, be_cmd_tag, core_edge);
        end
      end
    end

    // Retires
    retire_hs = be_retire_valid && be_retire_ready;
    if (retire_hs) begin
      if (trace)
        $display("%0d retire tag %0d", core_edge, be_retire_tag);
      purge_offered = be_purge_valid && be_purge_tag == be_retire_tag;
      model.on_retire(be_retire_tag, purge_offered || prev_purge_pending && prev_purge_tag == be_retire_tag);
      backend.on_retire(be_retire_tag);
    end

    // Purge requests
    model.purge_port(be_purge_ready);
    purge_hs = be_purge_valid && be_purge_ready;
    if (prev_purge_pending && (!be_purge_valid || be_purge_tag != prev_purge_tag))
      fail("be_purge_ request changed before its handshake");
    prev_purge_pending = be_purge_valid && !be_purge_ready;
    prev_purge_tag     = be_purge_tag;
    if (be_purge_valid) begin
      if (trace)
        $display("%0d be_purge tag %0d ready %b", core_edge, be_purge_tag, be_purge_ready);
      model.on_purge_valid(be_purge_tag, be_purge_ready);
      if (purge_hs) begin
        model.on_purge_handshake(be_purge_tag);
        backend.on_purge(be_purge_tag);
      end
    end

    // Completions
    model.cpl_port(cpl_ready);
    cpl_hs = cpl_valid && cpl_ready;
    if (prev_cpl_pending && (!cpl_valid || {cpl_sq, cpl_cid, cpl_status} != prev_cpl_word))
      fail("cpl_ status changed before its handshake");
    prev_cpl_pending = cpl_valid && !cpl_ready;
    prev_cpl_word    = {cpl_sq, cpl_cid, cpl_status};
    if (cpl_valid) begin
      if (trace)
        $display("%0d cpl sq %0d cid %h status %02h ready %b", core_edge, cpl_sq, cpl_cid, cpl_status, cpl_ready);
      queue_entry_check(cpl_hs);
      cid_bits_check();
      model.on_cpl_valid(cpl_sq, cpl_cid, cpl_status, cpl_ready);
      if (cpl_hs) begin
        model.on_cpl_handshake(cpl_sq, cpl_cid);
        cpl_taken++;
      end
    end

    model.end_edge();
    if (progress_armed)
      progress_check();
    if (core_edge % 1024 == 0)
      model.forget_resolved();
    check_errors();
  endtask

  // Tags reserved at fetch and first-half entries. The block's own counts lag
  // the ports, which only makes it stricter than this check.
  function automatic void check_fetch_credit(bit second_half);
    bit owners [int];
    int waiting = 0;
    foreach (host.fetches[i])
      owners[host.fetches[i].commands[0].sq] = 1;
    for (int sq = 0; sq < SQS; sq++) begin
      sqf_command first;
      first = model.waiting_first[sq];
      if (first != null) begin
        if (first.accept_edge <= core_edge - 8 && !first.resolved) begin
          owners[sq] = 1;
          waiting++;
        end
      end
    end
    if (owners.num() > 16)
      fail($sformatf("%0d SQs own first-half entries after a fetch, more than 16", owners.num()));
    if (model.live_count + host.in_flight + (second_half ? 0 : waiting) > TAGS)
      fail($sformatf("fetch issued with %0d commands in the block, %0d SQEs in flight and %0d first halves waiting",
                     model.live_count, host.in_flight, waiting));
  endfunction

  // ===========================================================================
  // Core edge: drive
  // ===========================================================================

  task automatic core_drive();
    sqf_command next;
    int         tag;

    if (core_pin_low || !core_running(core_edge + 1)) begin
      // Offer transfers through the reset; none may be taken
      dma_fetch_ready = 1'b1;
      be_cmd_ready    = 1'b1;
      be_purge_ready  = 1'b1;
      cpl_ready       = 1'b1;
      dma_sqe_valid   = present_in_reset && core_pin_low;
      be_retire_valid = present_in_reset && core_pin_low;
      be_retire_tag   = 9'd5;
      presented_sqe   = null;
      return;
    end

    // A fixed pattern is high at the edges whose count modulo the period
    // equals the phase
    if (fetch_ready_period > 0)
      dma_fetch_ready = (core_edge + 1) % fetch_ready_period == fetch_ready_phase;
    else
      dma_fetch_ready = random.chance(fetch_ready_percent);
    be_cmd_ready    = backend.cmd_ready();
    be_purge_ready  = backend.purge_ready();
    cpl_ready       = random.chance(cpl_ready_percent);
    // A period overrides the percentage but keeps its draw, so that the
    // other ports see the same random sequence
    if (cpl_ready_period > 0)
      cpl_ready = (core_edge + 1) % cpl_ready_period == 0;

    // SQE stream: a valid SQE stays presented until it is taken
    if (presented_sqe == null) begin
      next = host.next_sqe(core_edge + 1);
      if (next != null && (host.gap_percent == 0 || !random.chance(host.gap_percent)))
        presented_sqe = next;
    end
    if (presented_sqe != null) begin
      dma_sqe_valid = 1'b1;
      dma_sqe_data  = presented_sqe.data;
      dma_sqe_sq    = presented_sqe.sq[7:0];
      dma_sqe_host  = presented_sqe.host[2:0];
    end
    else begin
      dma_sqe_valid = 1'b0;
    end

    // Retires
    tag = backend.next_retire(core_edge + 1);
    if (tag >= 0) begin
      be_retire_valid = 1'b1;
      be_retire_tag   = tag[8:0];
    end
    else begin
      be_retire_valid = 1'b0;
    end
  endtask

  // ===========================================================================
  // Doorbell clock
  // ===========================================================================

  sqf_doorbell db_presented = null;
  bit          db_prev_ready = 1'b0;

  task automatic db_sample();
    if (db_edge == 4)
      judge_db = 1'b1;
    if (!judge_db)
      return;
    if (is_x(db_ready)) begin
      fail("db_ready is unknown after reset");
      return;
    end
    if (db_in_reset(db_edge)) begin
      if (db_ready)
        fail("db_ready high while a reset is active");
      return;
    end
    if (db_valid && db_ready) begin
      if (db_presented != null) begin
        if (trace)
          $display("%0d doorbell sq %0d tail %0d (db edge %0d)", core_edge, db_presented.sq, db_presented.tail, db_edge);
        if (host.created[db_presented.sq])
          model.doorbell(db_presented.sq, db_presented.tail);
        void'(host.doorbells.pop_front());
        db_presented = null;
      end
    end
  endtask

  task automatic db_drive();
    if (db_own_pin_low || core_pin_low) begin
      db_valid = present_in_reset;
      db_presented = null;
      return;
    end
    if (db_presented == null && host.doorbells.size() > 0)
      db_presented = host.doorbells[0];
    if (db_presented != null) begin
      db_valid = 1'b1;
      db_sq    = db_presented.sq[7:0];
      db_tail  = db_presented.tail[15:0];
    end
    else begin
      db_valid = 1'b0;
    end
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================

  // Pins change half way through the low phase, away from both clocks' edges
  task automatic core_reset_assert();
    @(core_tick);
    core_pin_low      = 1'b1;
    core_fall_edge    = core_edge;
    db_core_fall_edge = db_edge;
    rst_core_n        = 1'b0;
    repeat (4) @(core_tick);
    model.core_reset(core_edge);
    host.core_reset();
    backend.core_reset();
    presented_sqe = null;
    db_presented  = null;
    host.doorbells.delete();
  endtask

  task automatic core_reset_release();
    @(core_tick);
    core_pin_low      = 1'b0;
    core_rise_edge    = core_edge;
    db_core_rise_edge = db_edge;
    rst_core_n        = 1'b1;
    cfg_edges_after_reset = 0;
    cpl_taken         = 0;
  endtask

  task automatic db_reset_assert();
    @(db_tick);
    db_own_pin_low   = 1'b1;
    db_own_fall_edge = db_edge;
    rst_db_n         = 1'b0;
  endtask

  task automatic db_reset_release();
    @(db_tick);
    db_own_pin_low   = 1'b0;
    db_own_rise_edge = db_edge;
    rst_db_n         = 1'b1;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(core_tick);
  endtask

  // ===========================================================================
  // AXI4-Lite master on cfg_phase
  // ===========================================================================

  // The write and read channels are independent, so one write and one read
  // may be in progress at once
  task automatic axi_write(input int address, input int data, output int resp);
    int guard;
    while (axi_write_busy)
      @(core_tick);
    axi_write_busy = 1'b1;
    @(cfg_tick);
    axi_awaddr  = address[11:0];
    axi_wdata   = data;
    axi_wstrb   = 4'hF;
    axi_awvalid = 1'b1;
    axi_wvalid  = 1'b1;
    guard = 0;
    do begin
      @(cfg_tick);
      guard++;
      if (guard > 2000)
        fail($sformatf("AXI write to %03h never taken", address));
    end while (!axi_write_hs);
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    @(cfg_tick);
    if (!axi_b_hs)
      fail($sformatf("AXI write to %03h: bvalid not given in the config cycle after the write", address));
    resp = axi_bresp_sample;
    axi_write_busy = 1'b0;
  endtask

  task automatic axi_read(input int address, output int data, output int resp);
    int guard;
    while (axi_read_busy)
      @(core_tick);
    axi_read_busy = 1'b1;
    @(cfg_tick);
    axi_araddr  = address[11:0];
    axi_arvalid = 1'b1;
    guard = 0;
    do begin
      @(cfg_tick);
      guard++;
      if (guard > 2000)
        fail($sformatf("AXI read of %03h never taken", address));
    end while (!axi_ar_hs);
    axi_arvalid = 1'b0;
    @(cfg_tick);
    if (!axi_r_hs)
      fail($sformatf("AXI read of %03h: rvalid not given in the config cycle after the read", address));
    data = axi_rdata_sample;
    resp = axi_rresp_sample;
    axi_read_busy = 1'b0;
  endtask

  task automatic reg_write(input int address, input int data);
    int resp;
    axi_write(address, data, resp);
    if (resp != RESP_OKAY)
      fail($sformatf("write of %08h to %03h answered %0d", data, address, resp));
  endtask

  task automatic reg_read(input int address, output int data);
    int resp;
    axi_read(address, data, resp);
    if (resp != RESP_OKAY)
      fail($sformatf("read of %03h answered %0d", address, resp));
  endtask

  task automatic reg_expect(input int address, input int expected, input int mask, input string what);
    int data;
    reg_read(address, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("%s: register %03h reads %08h, expected %08h under mask %08h", what, address, data, expected, mask));
  endtask

  // ===========================================================================
  // Firmware sequences
  // ===========================================================================

  task automatic sq_command_wait(input string what);
    int data;
    int guard;
    guard = 0;
    do begin
      reg_read(REG_SQ_COMMAND, data);
      guard++;
      if (guard > 1000)
        fail($sformatf("%s: SQ_COMMAND stays busy", what));
    end while (data[31]);
  endtask

  task automatic create_sq(int sq, longint unsigned base, int entries, int weight, int sq_host);
    reg_write(REG_SQ_SELECT, sq);
    reg_write(REG_SQ_BASE_LO, int'(base[31:0]) & 32'hFFFF_F000);
    reg_write(REG_SQ_BASE_HI, int'(base[63:32]));
    reg_write(REG_SQ_CONFIG, ((sq_host & 7) << 24) | ((weight & 255) << 16) | ((entries - 1) & 16'hFFFF));
    reg_write(REG_SQ_COMMAND, 1);
    sq_command_wait("create");
    model.sq_create(sq, base, entries, weight, sq_host);
    host.create(sq, base, entries, (weight == 0) ? 1 : weight, sq_host);
  endtask

  // A delete reads busy until its purge is done, so every SQE of the SQ
  // fetched before it has passed the fence by then
  task automatic delete_begin(int sq);
    reg_write(REG_SQ_SELECT, sq);
    delete_write_sq    = sq;
    delete_write_armed = 1'b1;
    reg_write(REG_SQ_COMMAND, 2);
    model.sq_delete(sq);
    host.created[sq] = 0;
  endtask

  task automatic delete_end(int sq);
    sqf_purge p;
    sq_command_wait("delete");
    p = model.purge;
    if (p == null || p.kind != PURGE_SQ_DELETE || p.sq != sq)
      fail($sformatf("delete of SQ %0d: no purge of the SQ started", sq));
    else if (p.early_outstanding > 0)
      fail($sformatf("delete of SQ %0d done while %0d SQEs fetched before it are still in the host DMA", sq, p.early_outstanding));
    else if (axi_r_edge < p.fence_release_min())
      fail($sformatf("delete of SQ %0d done at edge %0d, before its scan ended", sq, axi_r_edge));
    else begin
      p.done_poll_edge = axi_r_edge;
      p.done_seen      = 1'b1;
    end
  endtask

  task automatic delete_sq(int sq);
    delete_begin(sq);
    delete_end(sq);
  endtask

  task automatic set_reservation(int nsid, int kind, int holder, int registrants);
    reg_write(REG_NS_RESV + 4 * (nsid - 1), (registrants << 8) | (holder << 4) | kind);
  endtask

  function automatic longint unsigned ring_base(int sq);
    return 64'h0000_0040_0000_0000 + (longint'(sq) << 20);
  endfunction

  task automatic read_params();
    int data;
    reg_read(REG_PARAMS, data);
    range_locks       = data[7:0];
    model.range_locks = range_locks;
    if (range_locks < 8 || range_locks > 32)
      fail($sformatf("PARAMS gives %0d range locks, outside 8 to 32", range_locks));
    if (data[15:8] != 16)
      fail($sformatf("PARAMS gives %0d first-half entries, expected 16", data[15:8]));
    if (data[23:16] != 4)
      fail($sformatf("PARAMS gives %0d waiting pairs, expected 4", data[23:16]));
    if (data[31:24] != 0)
      fail("PARAMS reserved bits set");
  endtask

  // Purge through the register file; returns the edges of the scan-done and
  // done polls
  task automatic purge_run(input int kind, input int sq, input int cid, input int nsid,
                           output longint scan_done_edge, output longint done_edge);
    int     data;
    int     resp;
    int     guard;
    bit     hold_uncertain;
    sqf_command holding;
    sqf_purge p;
    if (kind == PURGE_ABORT)
      reg_write(REG_PURGE_SQ_CID, ((sq & 255) << 16) | (cid & 16'hFFFF));
    else
      reg_write(REG_PURGE_NSID, nsid);
    purge_write_kind  = kind;
    purge_write_sq    = sq;
    purge_write_cid   = cid;
    purge_write_nsid  = nsid;
    purge_write_armed = 1'b1;
    axi_write(REG_PURGE_CTRL, kind, resp);
    if (resp != RESP_OKAY)
      fail($sformatf("PURGE_CONTROL write answered %0d", resp));
    p = model.purge;
    scan_done_edge = -1;
    done_edge      = -1;
    guard = 0;
    forever begin
      axi_read(REG_PURGE_CTRL, data, resp);
      guard++;
      if (data[5:4] != kind)
        fail($sformatf("PURGE_CONTROL kind reads %0d during a purge of kind %0d", data[5:4], kind));
      if (data[1] && scan_done_edge < 0) begin
        scan_done_edge = axi_r_edge;
        if (axi_r_edge < p.scan_start + SCAN_CYCLES)
          fail($sformatf("scan done read at edge %0d, before S+512 = %0d", axi_r_edge, p.scan_start + SCAN_CYCLES));
      end
      if (data[2]) begin
        done_edge = axi_r_edge;
        if (!data[1])
          fail("PURGE_CONTROL shows done without scan done");
        if (data[0])
          fail("PURGE_CONTROL shows busy together with done");
        if (p.early_outstanding > 0)
          fail($sformatf("purge done while %0d SQEs fetched before it are still in the host DMA", p.early_outstanding));
        else if (axi_r_edge < p.fence_release_min())
          fail("purge done before the scan and the early SQEs were complete");
        else begin
          holding = model.first_holds(p, hold_uncertain);
          if (holding != null && !hold_uncertain)
            fail($sformatf("abort done while first half %s of its SQ waits for its second half", holding.name()));
        end
        p.done_poll_edge = axi_r_edge;
        p.done_seen      = 1'b1;
        break;
      end
      if (!data[0])
        fail("PURGE_CONTROL not busy before done");
      if (guard > 4000)
        fail("purge never done");
    end
  endtask

  // ===========================================================================
  // Traffic sequences
  // ===========================================================================

  function automatic sqf_command submit(int sq, int opcode, int fuse, int nsid, longint slba, int nlb);
    sqf_command command;
    command = host.make(sq, opcode, fuse, nsid, slba, nlb);
    host.write(command);
    return command;
  endfunction

  task automatic ring(int sq);
    host.ring_doorbell(sq);
  endtask

  // Wait until every command has reached its end and the ports are idle
  task automatic drain(input int limit, input string what);
    sqf_command first;
    int         count;
    int         waited;
    waited      = 0;
    host.budget = -1;
    host.hold   = 1'b0;
    forever begin
      if (model.live_count == 0 && host.fetches.size() == 0 && backend.held.size() == 0 && host.doorbells.size() == 0)
        if (model.rung_not_fetched() == 0)
          break;
      if (waited >= limit) begin
        count = model.unresolved(first);
        if (first != null)
          fail($sformatf("%s: %0d commands never ended, first %s (accepted %0d, offered %0d, dispatched %0d)",
                         what, count, first.name(), first.accept_edge, first.first_valid_edge, first.dispatch_edge));
        else if (host.fetches.size() > 0 || backend.held.size() > 0 || host.doorbells.size() > 0)
          fail($sformatf("%s: ports never idle (%0d fetches, %0d in the back end, %0d doorbells)",
                         what, host.fetches.size(), backend.held.size(), host.doorbells.size()));
        else
          for (int sq = 0; sq < SQS; sq++)
            if (model.sq_enabled[sq] && model.sq_rung_total[sq] != model.sq_head_total[sq]) begin
              fail($sformatf("%s: SQ %0d has %0d rung entries never fetched (head %0d, tail %0d)", what, sq,
                             model.sq_rung_total[sq] - model.sq_head_total[sq], model.sq_head[sq], model.sq_rung[sq]));
              break;
            end
        break;
      end
      wait_cycles(1);
      waited++;
    end
  endtask

  // Every rung entry of every created SQ must be fetched
  task automatic check_rings_empty(input string what);
    foreach (host.ring[key]) begin
      int sq;
      sq = key >> 16;
      if (host.created[sq] && model.sq_enabled[sq]) begin
        int index;
        index = key & 16'hFFFF;
        if (model.ring_pending(sq, model.sq_rung[sq]) > 0) begin
          fail($sformatf("%s: SQ %0d entry %0d rung but never fetched (head %0d, tail %0d)",
                         what, sq, index, model.sq_head[sq], model.sq_rung[sq]));
          return;
        end
      end
    end
  endtask

  // Bring the block out of reset and read the parameters
  task automatic start_block();
    wait_cycles(6);
    rst_db_n       = 1'b1;
    db_own_pin_low = 1'b0;
    db_own_rise_edge = db_edge;
    core_reset_release();
    wait_cycles(12);
    read_params();
    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
  endtask

`include "sqf_tb_fairness.svh"
`include "sqf_tb_tests.svh"
`include "sqf_tb_purge_room.svh"
`include "sqf_tb_abort_waiting.svh"
`include "sqf_tb_reset_pulse.svh"
`include "sqf_tb_survivors.svh"
`include "sqf_tb_cid_bits.svh"

  // ===========================================================================
  // Main
  // ===========================================================================

  initial begin
    #0.002;
    wait (model != null);
    run_test();
    if (!failed) begin
      $display("%s: %0d core cycles, %0d SQEs accepted", test_name, core_edge, accepted_total);
      finished = 1'b1;
      $display("BENCH PASS");
      $finish;
    end
  end

  // Watchdog
  initial begin
    #0.003;
    void'($value$plusargs("cycles=%d", watchdog_cycles));
    while (core_edge < watchdog_cycles)
      @(core_tick);
    fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
  end

endmodule
