// ============================================================================
// sqf_purge.sv           purge fence and context scan
// ============================================================================

module sqf_purge
  import sqf_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 cfg_phase,

  // Purge request from the register file
  input  logic                 purge_toggle,
  input  logic [1:0]           purge_kind,
  input  logic [SQ_W-1:0]      purge_sq,
  input  logic [15:0]          purge_cid,
  input  logic [31:0]          purge_nsid,
  output logic                 purge_seen_toggle,
  output logic                 status_busy,
  output logic                 status_scan_done,
  output logic                 status_done,
  output logic [1:0]           status_kind,

  // SQ delete from the ring walker
  input  logic                 delete_start,
  input  logic [SQ_W-1:0]      delete_sq,

  // SQEs fetched and not yet in cycle 2
  input  logic [9:0]           sqe_in_flight,
  input  logic                 fetch_loaded,
  input  logic                 fetch_valid,
  input  logic                 fetch_ready,
  input  logic [7:0]           fetch_count,

  // Intake
  output logic                 fence_armed,
  output logic [1:0]           match_kind,
  output logic [SQ_W-1:0]      match_sq,
  output logic                 accept_allowed,
  input  logic                 bind_valid,
  input  logic [TAG_W-1:0]     bind_tag,
  input  logic                 write_valid,
  input  logic [TAG_W-1:0]     write_tag,
  input  logic                 fence_matched,
  input  logic                 first_arriving,
  input  logic                 first_waiting,

  // Context scan
  output logic                 scan_read,
  output logic [7:0]           scan_address,
  input  logic [CTX_W-1:0]     context_bank0,
  input  logic [CTX_W-1:0]     context_bank1,
  input  logic [5:0]           completion_free,

  // Commands of a deleted SQ still on their way out
  input  logic                 dispatch_purge_busy,
  input  logic                 completion_holds_sq,

  // Main lane
  output logic                 main_valid,
  output logic [TAG_W-1:0]     main_tag,
  output logic [SLOT_W-1:0]    main_slot,
  input  logic [2:0]           main_state,
  output logic                 drop_main,

  // Partner lane
  input  logic                 lock_partner_found,
  input  logic [TAG_W-1:0]     lock_partner_tag,
  input  logic [SLOT_W-1:0]    lock_partner_slot,
  input  logic [15:0]          lock_partner_cid,
  input  logic                 lock_partner_done,
  input  logic                 holder_partner_found,
  input  logic [TAG_W-1:0]     holder_partner_tag,
  input  logic [SLOT_W-1:0]    holder_partner_slot,
  input  logic [15:0]          holder_partner_cid,
  output logic                 partner_valid,
  output logic [TAG_W-1:0]     partner_tag,
  output logic [SLOT_W-1:0]    partner_slot,
  input  logic [2:0]           partner_state,
  output logic                 drop_partner,

  // Completions of dropped commands
  output logic                 cpl_main_valid,
  output logic [SQ_W-1:0]      cpl_main_sq,
  output logic [15:0]          cpl_main_cid,
  output logic [2:0]           cpl_main_code,
  output logic                 cpl_partner_valid,
  output logic [SQ_W-1:0]      cpl_partner_sq,
  output logic [15:0]          cpl_partner_cid
);

  // A read issues only with room for the drops of two reads in flight and
  // for every command in the intake pipeline.
  localparam int READ_ROOM = 18;

  // ---------------------------------------------------------------------------
  // Start, fence and arrivals
  // ---------------------------------------------------------------------------

  logic       start;
  logic       start_register;
  logic       purge_busy;
  logic [1:0] kind_q;
  logic [SQ_W-1:0] sq_q;
  logic       purge_scan_done;
  logic       purge_done;
  logic [1:0] lead_q;
  logic       parity_q;
  logic       scanning_q;
  logic       last_read_q;
  logic [9:0] outstanding_q;
  logic [9:0] early_fetches;
  logic [9:0] fetches_plus;
  logic [9:0] fetches_minus;
  logic [9:0] early_if_ready;
  logic [9:0] early_if_waiting;
  logic       first_hold;

  // The register file refuses a delete while a purge is pending and a purge
  // while a delete is busy, so the two starts never meet.
  assign start_register = purge_toggle != purge_seen_toggle && !purge_busy && !delete_start;
  assign start          = start_register || delete_start;

  // The walker's count takes in a request one cycle after it is loaded, and
  // still holds a request that waits on the port. The fence of an abort or a
  // namespace reset counts only fetches handshaken up to the start cycle. A
  // delete also counts a fetch that still waits, because it may be of the
  // deleted SQ.
  assign fetches_plus  = sqe_in_flight + 10'(fetch_count);
  assign fetches_minus = sqe_in_flight - 10'(fetch_count);

  always_comb begin
    early_if_ready   = fetch_loaded ? fetches_plus : sqe_in_flight;
    early_if_waiting = sqe_in_flight;
    if (fetch_loaded && delete_start) begin
      early_if_waiting = fetches_plus;
    end
    if (!fetch_loaded && fetch_valid && !delete_start) begin
      early_if_waiting = fetches_minus;
    end
  end

  // Both counts are formed ahead of the port's late ready, which only selects
  // one. The select is an AND-OR, because a multiplexer lets synthesis share
  // one adder between the counts and put ready ahead of its carry chain.
  assign early_fetches = ({10{fetch_ready}} & early_if_ready) | ({10{!fetch_ready}} & early_if_waiting);

  // Kind and SQ of the purge in progress. The CID and NSID come from the
  // register file, which refuses writes to them while a purge runs.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kind_q <= '0;
      sq_q   <= '0;
    end else if (start) begin
      kind_q <= delete_start ? PURGE_SQ_DELETE : purge_kind;
      sq_q   <= delete_start ? delete_sq : purge_sq;
    end
  end

  // A delete is done only once nothing of its SQ is left between selection
  // and the back end or in the completion queue, held for eight cycles so
  // that the ending of the last fenced SQE has reached the queue. Another
  // kind is done at once.
  logic [2:0] settle_q;
  logic       drained;

  assign drained = kind_q != PURGE_SQ_DELETE || settle_q == 3'd7;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      settle_q <= '0;
    end else if (!purge_scan_done || outstanding_q != '0 || dispatch_purge_busy || completion_holds_sq) begin
      settle_q <= '0;
    end else if (settle_q != 3'd7) begin
      settle_q <= settle_q + 3'd1;
    end
  end

  assign match_kind    = kind_q;
  assign match_sq      = sq_q;
  assign cpl_main_code = (kind_q == PURGE_SQ_DELETE) ? END_SQ_DELETED : END_ABORTED;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      purge_seen_toggle <= 1'b0;
      purge_busy        <= 1'b0;
      purge_scan_done   <= 1'b0;
      purge_done        <= 1'b0;
      fence_armed       <= 1'b0;
      lead_q            <= '0;
      parity_q          <= 1'b0;
      outstanding_q     <= '0;
    end else begin
      parity_q <= !parity_q;
      if (start_register) begin
        purge_seen_toggle <= purge_toggle;
      end
      if (start) begin
        purge_busy        <= 1'b1;
        purge_scan_done   <= 1'b0;
        purge_done        <= 1'b0;
        fence_armed       <= 1'b1;
        lead_q            <= '0;
        parity_q          <= 1'b1;
        outstanding_q     <= early_fetches;
      end else if (purge_busy) begin
        if (lead_q != 2'd3) begin
          lead_q <= lead_q + 2'd1;
        end
        if (write_valid && outstanding_q != '0) begin
          outstanding_q <= outstanding_q - 10'd1;
        end
        if (last_read_q && parity_q) begin
          purge_scan_done <= 1'b1;
        end
        if (purge_scan_done && outstanding_q == '0 && drained && !first_hold) begin
          purge_busy  <= 1'b0;
          purge_done  <= 1'b1;
          fence_armed <= 1'b0;
        end
      end
    end
  end

  // The register file samples the status at clk_cfg edges. The copies change
  // only on core edges where clk_cfg does not rise, because on an edge of
  // both clocks a zero-delay simulation would show the config registers the
  // new value.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_busy      <= 1'b0;
      status_scan_done <= 1'b0;
      status_done      <= 1'b0;
      status_kind      <= '0;
    end else if (start) begin
      status_busy      <= 1'b1;
      status_scan_done <= 1'b0;
      status_done      <= 1'b0;
      status_kind      <= delete_start ? PURGE_SQ_DELETE : purge_kind;
    end else if (!cfg_phase) begin
      status_busy      <= purge_busy;
      status_scan_done <= purge_scan_done;
      status_done      <= purge_done;
    end
  end

  // Intake writes the context only in cycles without a scan read, and an SQE
  // writes two cycles after its acceptance.
  assign accept_allowed = !(purge_busy && !last_read_q && parity_q);

  // ---------------------------------------------------------------------------
  // Scan reads, one address of both banks every second cycle
  // ---------------------------------------------------------------------------

  logic [7:0] address_q;

  assign scan_read    = scanning_q && !parity_q && completion_free >= 6'(READ_ROOM);
  assign scan_address = address_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scanning_q  <= 1'b0;
      last_read_q <= 1'b0;
      address_q   <= '0;
    end else begin
      if (start) begin
        scanning_q  <= 1'b0;
        last_read_q <= 1'b0;
        address_q   <= '0;
      end else if (purge_busy && lead_q == 2'd2) begin
        scanning_q <= 1'b1;
      end else if (scan_read) begin
        address_q <= address_q + 8'd1;
        if (address_q == 8'hFF) begin
          scanning_q  <= 1'b0;
          last_read_q <= 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Match, one cycle after the read
  // ---------------------------------------------------------------------------

  logic             read_q;
  logic [7:0]       read_address_q;
  logic [1:0]       stale_q;

  function automatic logic context_match(input logic [63:0] entry,
                                         input logic [1:0] kind,
                                         input logic [SQ_W-1:0] sq,
                                         input logic [15:0] cid,
                                         input logic [31:0] nsid);
    logic abort_hit;
    logic reset_hit;
    logic sq_hit;
    sq_hit    = entry[7:0] == sq;
    abort_hit = sq_hit && entry[23:8] == cid;
    reset_hit = entry[63:32] == nsid;
    return (kind == PURGE_ABORT && abort_hit) || (kind == PURGE_NS_RESET && reset_hit)
        || (kind == PURGE_SQ_DELETE && sq_hit);
  endfunction

  // A tag bound or written after its read holds a new command, so the match
  // read before is stale.
  function automatic logic rebound(input logic [TAG_W-1:0] tag,
                                   input logic bind_on, input logic [TAG_W-1:0] bind_at,
                                   input logic write_on, input logic [TAG_W-1:0] write_at);
    return (bind_on && bind_at == tag) || (write_on && write_at == tag);
  endfunction

  logic [TAG_W-1:0] scan_tag0;
  logic [TAG_W-1:0] scan_tag1;
  logic [TAG_W-1:0] read_tag0;
  logic [TAG_W-1:0] read_tag1;

  assign scan_tag0 = {1'b0, address_q};
  assign scan_tag1 = {1'b1, address_q};
  assign read_tag0 = {1'b0, read_address_q};
  assign read_tag1 = {1'b1, read_address_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q         <= 1'b0;
      read_address_q <= '0;
      stale_q        <= '0;
    end else begin
      read_q         <= scan_read;
      read_address_q <= address_q;
      stale_q[0]     <= rebound(scan_tag0, bind_valid, bind_tag, write_valid, write_tag);
      stale_q[1]     <= rebound(scan_tag1, bind_valid, bind_tag, write_valid, write_tag);
    end
  end

  logic match0;
  logic match1;

  assign match0 = read_q && !stale_q[0]
               && !rebound(read_tag0, bind_valid, bind_tag, write_valid, write_tag)
               && context_match(context_bank0[63:0], kind_q, sq_q, purge_cid, purge_nsid);
  assign match1 = read_q && !stale_q[1]
               && !rebound(read_tag1, bind_valid, bind_tag, write_valid, write_tag)
               && context_match(context_bank1[63:0], kind_q, sq_q, purge_cid, purge_nsid);

  // ---------------------------------------------------------------------------
  // Main lane: bank 0 two cycles after the read, bank 1 one cycle later
  // ---------------------------------------------------------------------------

  logic             bank1_valid_q;
  logic [TAG_W-1:0] bank1_tag_q;
  logic [SLOT_W-1:0] bank1_slot_q;
  logic [SQ_W-1:0]  bank1_sq_q;
  logic [15:0]      bank1_cid_q;
  logic [SQ_W-1:0]  main_sq_q;
  logic [15:0]      main_cid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid    <= 1'b0;
      main_tag      <= '0;
      main_slot     <= '0;
      main_sq_q     <= '0;
      main_cid_q    <= '0;
      bank1_valid_q <= 1'b0;
      bank1_tag_q   <= '0;
      bank1_slot_q  <= '0;
      bank1_sq_q    <= '0;
      bank1_cid_q   <= '0;
    end else begin
      bank1_valid_q <= match1;
      bank1_tag_q   <= read_tag1;
      bank1_slot_q  <= context_bank1[75:69];
      bank1_sq_q    <= context_bank1[7:0];
      bank1_cid_q   <= context_bank1[23:8];
      if (match0) begin
        main_valid <= 1'b1;
        main_tag   <= read_tag0;
        main_slot  <= context_bank0[75:69];
        main_sq_q  <= context_bank0[7:0];
        main_cid_q <= context_bank0[23:8];
      end else begin
        main_valid <= bank1_valid_q
                   && !rebound(bank1_tag_q, bind_valid, bind_tag, write_valid, write_tag);
        main_tag   <= bank1_tag_q;
        main_slot  <= bank1_slot_q;
        main_sq_q  <= bank1_sq_q;
        main_cid_q <= bank1_cid_q;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Action on the main lane
  // ---------------------------------------------------------------------------

  logic main_live;

  assign main_live = main_valid
                  && (main_state == TAG_STAGED
                   || main_state == TAG_DISPATCHING
                   || main_state == TAG_BACKEND);

  // A pair on tags a and a+256 (or a+256 and a+1) can bring one half onto the
  // main lane in the cycle that the partner lane carries it. The partner lane
  // alone drops it then, so that it is completed once and with 0x09.
  logic main_on_partner;

  assign main_on_partner = partner_valid && partner_tag == main_tag;

  assign drop_main      = main_valid && main_state == TAG_STAGED && !main_on_partner;
  assign cpl_main_valid = drop_main;
  assign cpl_main_sq    = main_sq_q;
  assign cpl_main_cid   = main_cid_q;

  // ---------------------------------------------------------------------------
  // Partner lane, one cycle after the main lane
  // ---------------------------------------------------------------------------

  logic [SQ_W-1:0] partner_sq_q;
  logic [15:0]     partner_cid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partner_valid <= 1'b0;
      partner_tag   <= '0;
      partner_slot  <= '0;
      partner_sq_q  <= '0;
      partner_cid_q <= '0;
    end else begin
      partner_valid <= main_live
                    && ((lock_partner_found && !lock_partner_done) || holder_partner_found);
      partner_sq_q  <= main_sq_q;
      if (lock_partner_found) begin
        partner_tag   <= lock_partner_tag;
        partner_slot  <= lock_partner_slot;
        partner_cid_q <= lock_partner_cid;
      end else begin
        partner_tag   <= holder_partner_tag;
        partner_slot  <= holder_partner_slot;
        partner_cid_q <= holder_partner_cid;
      end
    end
  end

  assign drop_partner      = partner_valid && partner_state == TAG_STAGED;
  assign cpl_partner_valid = drop_partner;
  assign cpl_partner_sq    = partner_sq_q;
  assign cpl_partner_cid   = partner_cid_q;

  // ---------------------------------------------------------------------------
  // Abort held by a waiting first half
  // ---------------------------------------------------------------------------

  // Until an abort has found its command live in the block, a first half of
  // its SQ that waits keeps the fence armed, because the second half may be
  // that command and meets the fence only on arrival. The trail covers a
  // first half from its cycle 2 until the holder's registered flag shows it,
  // two edges after its cycle 4.
  logic [3:0] first_trail_q;
  logic       found_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_trail_q <= '0;
    end else begin
      first_trail_q <= {first_trail_q[2:0], first_arriving};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      found_q <= 1'b0;
    end else if (main_live || fence_matched) begin
      found_q <= 1'b1;
    end
  end

  assign first_hold = kind_q == PURGE_ABORT && !found_q && (first_waiting || first_trail_q != '0);

endmodule
