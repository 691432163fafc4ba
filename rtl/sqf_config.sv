// ============================================================================
// sqf_config.sv          AXI4-Lite slave and register file
// ============================================================================

module sqf_config
  import sqf_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                clk_core,
  input  logic                                cfg_phase,
  input  logic                                test_mode,

  // AXI4-Lite slave
  input  logic                                axi_awvalid,
  output logic                                axi_awready,
  input  logic [11:0]                         axi_awaddr,
  input  logic                                axi_wvalid,
  output logic                                axi_wready,
  input  logic [31:0]                         axi_wdata,
  output logic                                axi_bvalid,
  input  logic                                axi_bready,
  output logic [1:0]                          axi_bresp,
  input  logic                                axi_arvalid,
  output logic                                axi_arready,
  input  logic [11:0]                         axi_araddr,
  output logic                                axi_rvalid,
  input  logic                                axi_rready,
  output logic [31:0]                         axi_rdata,
  output logic [1:0]                          axi_rresp,

  // SQ commands to the ring walker
  output logic [SQ_W-1:0]                     sq_select,
  output logic                                sq_command_request,
  output logic [1:0]                          sq_command_kind,
  output logic [SQ_W-1:0]                     sq_command_sq,
  output logic [51:0]                         sq_command_base,
  output logic [15:0]                         sq_command_size_minus_one,
  output logic [7:0]                          sq_command_weight,
  output logic [HOST_W-1:0]                   sq_command_host,
  input  logic                                sq_command_ack,
  input  logic [31:0]                         sq_status,
  input  logic                                sq_selected_enable,

  // Purge
  output logic                                purge_request,
  output logic [1:0]                          purge_kind,
  output logic [SQ_W-1:0]                     purge_sq,
  output logic [15:0]                         purge_cid,
  output logic [31:0]                         purge_nsid,
  input  logic                                purge_ack,
  input  logic                                purge_busy,
  input  logic                                purge_scan_done,
  input  logic                                purge_done,
  input  logic [1:0]                          purge_status_kind,

  // Namespace reservations
  output logic [NAMESPACES-1:0][2:0]          ns_type,
  output logic [NAMESPACES-1:0][HOST_W-1:0]   ns_holder,
  output logic [NAMESPACES-1:0][HOSTS-1:0]    ns_registrants
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [11:0] ADDRESS_ID            = 12'h000;
  localparam logic [11:0] ADDRESS_PARAMS        = 12'h004;
  localparam logic [11:0] ADDRESS_SQ_SELECT     = 12'h010;
  localparam logic [11:0] ADDRESS_SQ_BASE_LO    = 12'h014;
  localparam logic [11:0] ADDRESS_SQ_BASE_HI    = 12'h018;
  localparam logic [11:0] ADDRESS_SQ_CONFIG     = 12'h01C;
  localparam logic [11:0] ADDRESS_SQ_COMMAND    = 12'h020;
  localparam logic [11:0] ADDRESS_SQ_STATUS     = 12'h024;
  localparam logic [11:0] ADDRESS_SQ_FLAGS      = 12'h028;
  localparam logic [11:0] ADDRESS_PURGE_SQ_CID  = 12'h040;
  localparam logic [11:0] ADDRESS_PURGE_NSID    = 12'h044;
  localparam logic [11:0] ADDRESS_PURGE_CONTROL = 12'h048;

  localparam logic [31:0] ID_VALUE     = 32'h5351_4601;
  localparam logic [31:0] PARAMS_VALUE = {8'd0, 8'(WAITING_PAIRS), 8'(FIRST_HALVES), 8'(RANGE_LOCKS)};

  localparam logic [1:0]  RESPONSE_OKAY   = 2'b00;
  localparam logic [1:0]  RESPONSE_SLVERR = 2'b10;

  function automatic logic is_reservation(input logic [11:0] address);
    is_reservation = (address[11:7] == 5'b00010) & (address[1:0] == 2'b00);
  endfunction

  // ---------------------------------------------------------------------------
  // Handshakes
  // ---------------------------------------------------------------------------

  logic write_ready;
  logic write_take;
  logic write_response_valid;
  logic read_ready;
  logic read_take;
  logic read_response_valid;
  logic write_ready_next;
  logic write_response_valid_next;
  logic read_ready_next;
  logic read_response_valid_next;

  // Ready is raised for one cycle once both write channels are valid, and
  // only while no response is waiting.
  assign write_take = write_ready & axi_awvalid & axi_wvalid;
  assign read_take  = read_ready & axi_arvalid;

  assign write_ready_next          = axi_awvalid & axi_wvalid & ~write_ready & ~write_response_valid;
  assign write_response_valid_next = write_take | (write_response_valid & ~axi_bready);
  assign read_ready_next           = axi_arvalid & ~read_ready & ~read_response_valid;
  assign read_response_valid_next  = read_take | (read_response_valid & ~axi_rready);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ready          <= 1'b0;
      write_response_valid <= 1'b0;
      read_ready           <= 1'b0;
      read_response_valid  <= 1'b0;
    end else begin
      write_ready          <= write_ready_next;
      write_response_valid <= write_response_valid_next;
      read_ready           <= read_ready_next;
      read_response_valid  <= read_response_valid_next;
    end
  end

  // The config registers see no edge while the divider is parked, so the
  // handshake outputs are clk_core copies that the reset clears. A copy loads
  // only on the core edges where clk_cfg rises, and then takes the value that
  // its config register takes at that edge. Its paths from the AXI inputs and
  // to the AXI outputs therefore have two core cycles.
  always_ff @(posedge clk_core) begin
    if (cfg_phase | test_mode | rst) begin
      axi_awready <= write_ready_next & ~rst;
      axi_wready  <= write_ready_next & ~rst;
      axi_bvalid  <= write_response_valid_next & ~rst;
      axi_arready <= read_ready_next & ~rst;
      axi_rvalid  <= read_response_valid_next & ~rst;
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  logic [4:0] axi_handshake_outputs;

  assign axi_handshake_outputs = {axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid};

  always_ff @(posedge clk_core) begin
    if (!rst && !test_mode) begin
      assert (axi_handshake_outputs == $past(axi_handshake_outputs) || $past(cfg_phase) || $past(rst)
              || $past(test_mode))
        else $error("AXI output changed on a core edge without a clk_cfg rise");
    end
  end

  // ---------------------------------------------------------------------------
  // Write decode
  // ---------------------------------------------------------------------------

  logic       sq_busy;
  logic       delete_busy;
  logic       sq_command_busy;
  logic       delete_refused;
  logic       purge_pending;
  logic       sq_command_valid;
  logic       purge_command_valid;
  logic       write_sq_select;
  logic       write_sq_base_lo;
  logic       write_sq_base_hi;
  logic       write_sq_config;
  logic       write_purge_sq_cid;
  logic       write_purge_nsid;
  logic       sq_command_start;
  logic       purge_start;
  logic [1:0] write_response;

  // A delete stays busy through the purge that the ring walker starts for it,
  // and is refused while another purge runs.
  assign sq_busy             = sq_command_request != sq_command_ack;
  assign purge_pending       = (purge_request != purge_ack) | purge_busy;
  assign delete_busy         = (sq_busy & (sq_command_kind == SQ_CMD_DELETE))
                             | (purge_busy & (purge_status_kind == PURGE_SQ_DELETE));
  assign sq_command_busy     = sq_busy | delete_busy;
  assign delete_refused      = (axi_wdata[1:0] == SQ_CMD_DELETE) & purge_pending;
  assign sq_command_valid    = (axi_wdata[31:2] == 30'd0) & (axi_wdata[1:0] != 2'd0);
  assign purge_command_valid = (axi_wdata == 32'(PURGE_ABORT)) | (axi_wdata == 32'(PURGE_NS_RESET));

  assign write_sq_select    = write_take & (axi_awaddr == ADDRESS_SQ_SELECT);
  assign write_sq_base_lo   = write_take & (axi_awaddr == ADDRESS_SQ_BASE_LO);
  assign write_sq_base_hi   = write_take & (axi_awaddr == ADDRESS_SQ_BASE_HI);
  assign write_sq_config    = write_take & (axi_awaddr == ADDRESS_SQ_CONFIG);
  assign write_purge_sq_cid = write_take & (axi_awaddr == ADDRESS_PURGE_SQ_CID) & ~purge_pending;
  assign write_purge_nsid   = write_take & (axi_awaddr == ADDRESS_PURGE_NSID) & ~purge_pending;

  assign sq_command_start = write_take & (axi_awaddr == ADDRESS_SQ_COMMAND) & ~sq_command_busy & sq_command_valid
                          & ~delete_refused;
  assign purge_start      = write_take & (axi_awaddr == ADDRESS_PURGE_CONTROL) & ~purge_pending & ~delete_busy
                          & purge_command_valid;

  // Read-only registers ignore writes without an error. A command written
  // while busy or with an undefined value is refused.
  always_comb begin
    case (axi_awaddr)
      ADDRESS_ID,
      ADDRESS_PARAMS,
      ADDRESS_SQ_SELECT,
      ADDRESS_SQ_BASE_LO,
      ADDRESS_SQ_BASE_HI,
      ADDRESS_SQ_CONFIG,
      ADDRESS_SQ_STATUS,
      ADDRESS_SQ_FLAGS:      write_response = RESPONSE_OKAY;
      ADDRESS_PURGE_SQ_CID,
      ADDRESS_PURGE_NSID:    write_response = purge_pending ? RESPONSE_SLVERR : RESPONSE_OKAY;
      ADDRESS_SQ_COMMAND:    write_response = (sq_command_busy | ~sq_command_valid | delete_refused) ? RESPONSE_SLVERR
                                                                                                    : RESPONSE_OKAY;
      ADDRESS_PURGE_CONTROL: write_response = (purge_pending | delete_busy | ~purge_command_valid) ? RESPONSE_SLVERR
                                                                                                   : RESPONSE_OKAY;
      default:               write_response = is_reservation(axi_awaddr) ? RESPONSE_OKAY : RESPONSE_SLVERR;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      axi_bresp <= RESPONSE_OKAY;
    end else if (write_take) begin
      axi_bresp <= write_response;
    end
  end

  // ---------------------------------------------------------------------------
  // SQ window
  // ---------------------------------------------------------------------------

  logic [31:12] sq_base_lo;
  logic [31:0]  sq_base_hi;
  logic [15:0]  sq_size_minus_one;
  logic [7:0]   sq_weight;
  logic [2:0]   sq_host;
  logic         sq_base_lo_clk;
  logic         sq_base_hi_clk;
  logic         sq_config_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      sq_select <= '0;
    end else if (write_sq_select) begin
      sq_select <= axi_wdata[7:0];
    end
  end

  sqf_clock_gate u_sq_base_lo_gate (
    .clk         (clk),
    .enable      (rst | write_sq_base_lo),
    .test_enable (test_mode),
    .clk_gated   (sq_base_lo_clk)
  );

  always_ff @(posedge sq_base_lo_clk) begin
    if (rst) begin
      sq_base_lo <= '0;
    end else begin
      sq_base_lo <= axi_wdata[31:12];
    end
  end

  sqf_clock_gate u_sq_base_hi_gate (
    .clk         (clk),
    .enable      (rst | write_sq_base_hi),
    .test_enable (test_mode),
    .clk_gated   (sq_base_hi_clk)
  );

  always_ff @(posedge sq_base_hi_clk) begin
    if (rst) begin
      sq_base_hi <= '0;
    end else begin
      sq_base_hi <= axi_wdata;
    end
  end

  sqf_clock_gate u_sq_config_gate (
    .clk         (clk),
    .enable      (rst | write_sq_config),
    .test_enable (test_mode),
    .clk_gated   (sq_config_clk)
  );

  always_ff @(posedge sq_config_clk) begin
    if (rst) begin
      sq_size_minus_one <= '0;
      sq_weight         <= '0;
      sq_host           <= '0;
    end else begin
      sq_size_minus_one <= axi_wdata[15:0];
      sq_weight         <= axi_wdata[23:16];
      sq_host           <= axi_wdata[26:24];
    end
  end

  // ---------------------------------------------------------------------------
  // SQ command
  // ---------------------------------------------------------------------------

  logic sq_request_phase;
  logic sq_command_clk;

  // The command works on a copy of the window, so the window can be
  // rewritten while the ring walker is busy.
  sqf_clock_gate u_sq_command_gate (
    .clk         (clk),
    .enable      (sq_command_start),
    .test_enable (test_mode),
    .clk_gated   (sq_command_clk)
  );

  always_ff @(posedge sq_command_clk) begin
    sq_command_sq             <= sq_select;
    sq_command_base           <= {sq_base_hi, sq_base_lo};
    sq_command_size_minus_one <= sq_size_minus_one;
    sq_command_weight         <= sq_weight;
    sq_command_host           <= sq_host;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sq_request_phase <= 1'b0;
      sq_command_kind  <= 2'd0;
    end else if (sq_command_start) begin
      sq_request_phase <= ~sq_request_phase;
      sq_command_kind  <= axi_wdata[1:0];
    end
  end

  // The request is a phase that the walker answers by copying it. A stale
  // phase left from before a core reset is hidden until this domain is
  // cleared.
  assign sq_command_request = sq_request_phase & ~rst;

  // ---------------------------------------------------------------------------
  // Purge
  // ---------------------------------------------------------------------------

  logic purge_request_phase;
  logic purge_sq_cid_clk;
  logic purge_nsid_clk;

  sqf_clock_gate u_purge_sq_cid_gate (
    .clk         (clk),
    .enable      (rst | write_purge_sq_cid),
    .test_enable (test_mode),
    .clk_gated   (purge_sq_cid_clk)
  );

  always_ff @(posedge purge_sq_cid_clk) begin
    if (rst) begin
      purge_cid <= '0;
      purge_sq  <= '0;
    end else begin
      purge_cid <= axi_wdata[15:0];
      purge_sq  <= axi_wdata[23:16];
    end
  end

  sqf_clock_gate u_purge_nsid_gate (
    .clk         (clk),
    .enable      (rst | write_purge_nsid),
    .test_enable (test_mode),
    .clk_gated   (purge_nsid_clk)
  );

  always_ff @(posedge purge_nsid_clk) begin
    if (rst) begin
      purge_nsid <= '0;
    end else begin
      purge_nsid <= axi_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      purge_request_phase <= 1'b0;
      purge_kind          <= 2'd0;
    end else if (purge_start) begin
      purge_request_phase <= ~purge_request_phase;
      purge_kind          <= axi_wdata[1:0];
    end
  end

  assign purge_request = purge_request_phase & ~rst;

  // ---------------------------------------------------------------------------
  // Namespace reservations
  // ---------------------------------------------------------------------------

  for (genvar space = 0; space < NAMESPACES; space++) begin : g_namespace
    logic              reservation_write;
    logic              reservation_clk;
    logic [2:0]        reservation_type;
    logic [HOST_W-1:0] reservation_holder;
    logic [HOSTS-1:0]  reservation_registrants;

    assign reservation_write = write_take
                             & is_reservation(axi_awaddr)
                             & (axi_awaddr[6:2] == 5'(space));

    sqf_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst | reservation_write),
      .test_enable (test_mode),
      .clk_gated   (reservation_clk)
    );

    always_ff @(posedge reservation_clk) begin
      if (rst) begin
        reservation_type        <= '0;
        reservation_holder      <= '0;
        reservation_registrants <= '0;
      end else begin
        reservation_type        <= axi_wdata[2:0];
        reservation_holder      <= axi_wdata[6:4];
        reservation_registrants <= axi_wdata[15:8];
      end
    end

    assign ns_type[space]        = reservation_type;
    assign ns_holder[space]      = reservation_holder;
    assign ns_registrants[space] = reservation_registrants;
  end

  // ---------------------------------------------------------------------------
  // Read
  // ---------------------------------------------------------------------------

  logic [31:0] read_value;
  logic [1:0]  read_response;
  logic [1:0]  purge_read_kind;

  // The kind of a purge written and not yet started is the written one
  assign purge_read_kind = (purge_request != purge_ack) ? purge_kind : purge_status_kind;
  logic [4:0]  read_space;
  logic        read_data_clk;

  assign read_space = axi_araddr[6:2];

  always_comb begin
    read_response = RESPONSE_OKAY;
    case (axi_araddr)
      ADDRESS_ID:            read_value = ID_VALUE;
      ADDRESS_PARAMS:        read_value = PARAMS_VALUE;
      ADDRESS_SQ_SELECT:     read_value = {24'd0, sq_select};
      ADDRESS_SQ_BASE_LO:    read_value = {sq_base_lo, 12'd0};
      ADDRESS_SQ_BASE_HI:    read_value = sq_base_hi;
      ADDRESS_SQ_CONFIG:     read_value = {5'd0, sq_host, sq_weight, sq_size_minus_one};
      ADDRESS_SQ_COMMAND:    read_value = {sq_command_busy, 29'd0, sq_command_kind};
      ADDRESS_SQ_STATUS:     read_value = sq_status;
      ADDRESS_SQ_FLAGS:      read_value = {31'd0, sq_selected_enable};
      ADDRESS_PURGE_SQ_CID:  read_value = {8'd0, purge_sq, purge_cid};
      ADDRESS_PURGE_NSID:    read_value = purge_nsid;
      ADDRESS_PURGE_CONTROL: read_value = {26'd0, purge_read_kind, 1'b0, purge_done, purge_scan_done, purge_pending};
      default: begin
        if (is_reservation(axi_araddr)) begin
          read_value = {16'd0, ns_registrants[read_space], 1'b0, ns_holder[read_space], 1'b0, ns_type[read_space]};
        end else begin
          read_value    = 32'd0;
          read_response = RESPONSE_SLVERR;
        end
      end
    endcase
  end

  sqf_clock_gate u_read_data_gate (
    .clk         (clk),
    .enable      (rst | read_take),
    .test_enable (test_mode),
    .clk_gated   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    if (rst) begin
      axi_rdata <= '0;
      axi_rresp <= RESPONSE_OKAY;
    end else begin
      axi_rdata <= read_value;
      axi_rresp <= read_response;
    end
  end

endmodule
