// ============================================================================
// sqf.sv                 submission fencing and fused-command engine
// ============================================================================

module sqf
  import sqf_pkg::*;
(
  // Clocks and resets
  input  logic                 clk_core,
  input  logic                 clk_db,
  input  logic                 rst_core_n,
  input  logic                 rst_db_n,

  // Test
  input  logic                 test_mode,
  input  logic                 scan_en,
  input  logic [15:0]          scan_in,
  output logic [15:0]          scan_out,
  output logic                 cfg_phase,

  // Host DMA fetch requests
  output logic                 dma_fetch_valid,
  input  logic                 dma_fetch_ready,
  output logic [63:0]          dma_fetch_addr,
  output logic [7:0]           dma_fetch_count,
  output logic [7:0]           dma_fetch_sq,
  output logic [2:0]           dma_fetch_host,

  // Host DMA SQE stream
  input  logic                 dma_sqe_valid,
  output logic                 dma_sqe_ready,
  input  logic [511:0]         dma_sqe_data,
  input  logic [7:0]           dma_sqe_sq,
  input  logic [2:0]           dma_sqe_host,

  // Back-end commands
  output logic                 be_cmd_valid,
  input  logic                 be_cmd_ready,
  output logic [511:0]         be_cmd_data,
  output logic [8:0]           be_cmd_tag,
  output logic [7:0]           be_cmd_sq,

  // Back-end retires
  input  logic                 be_retire_valid,
  output logic                 be_retire_ready,
  input  logic [8:0]           be_retire_tag,

  // Back-end purge requests
  output logic                 be_purge_valid,
  input  logic                 be_purge_ready,
  output logic [8:0]           be_purge_tag,

  // Doorbells
  input  logic                 db_valid,
  output logic                 db_ready,
  input  logic [7:0]           db_sq,
  input  logic [15:0]          db_tail,

  // Completion status
  output logic                 cpl_valid,
  input  logic                 cpl_ready,
  output logic [7:0]           cpl_sq,
  output logic [15:0]          cpl_cid,
  output logic [7:0]           cpl_status,

  // AXI4-Lite register slave
  input  logic                 axi_awvalid,
  output logic                 axi_awready,
  input  logic [11:0]          axi_awaddr,
  input  logic                 axi_wvalid,
  output logic                 axi_wready,
  input  logic [31:0]          axi_wdata,
  input  logic [3:0]           axi_wstrb,
  output logic                 axi_bvalid,
  input  logic                 axi_bready,
  output logic [1:0]           axi_bresp,
  input  logic                 axi_arvalid,
  output logic                 axi_arready,
  input  logic [11:0]          axi_araddr,
  output logic                 axi_rvalid,
  input  logic                 axi_rready,
  output logic [31:0]          axi_rdata,
  output logic [1:0]           axi_rresp
);

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  logic clk_cfg;
  logic core_reset;
  logic cfg_reset;
  logic db_reset;
  logic core_reset_in_db;
  logic db_reset_in_core;
  logic rst_n;

  sqf_clocks u_clocks (
    .clk_core         (clk_core),
    .clk_db           (clk_db),
    .rst_core_n       (rst_core_n),
    .rst_db_n         (rst_db_n),
    .test_mode        (test_mode),
    .clk_cfg          (clk_cfg),
    .cfg_phase        (cfg_phase),
    .core_reset       (core_reset),
    .cfg_reset        (cfg_reset),
    .db_reset         (db_reset),
    .core_reset_in_db (core_reset_in_db),
    .db_reset_in_core (db_reset_in_core)
  );

  assign rst_n = ~core_reset;

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // ===========================================================================
  // Doorbells, register file and ring walker
  // ===========================================================================

  logic                         doorbell_valid;
  logic [SQ_W-1:0]              doorbell_sq;
  logic [15:0]                  doorbell_tail;
  logic                         doorbell_pop;

  sqf_doorbell_fifo u_doorbell_fifo (
    .clk_db           (clk_db),
    .clk_core         (clk_core),
    .test_mode        (test_mode),
    .db_reset         (db_reset),
    .core_reset_in_db (core_reset_in_db),
    .core_reset       (core_reset),
    .db_reset_in_core (db_reset_in_core),
    .db_valid         (db_valid),
    .db_ready         (db_ready),
    .db_sq            (db_sq),
    .db_tail          (db_tail),
    .doorbell_valid   (doorbell_valid),
    .doorbell_sq      (doorbell_sq),
    .doorbell_tail    (doorbell_tail),
    .doorbell_pop     (doorbell_pop)
  );

  logic [SQ_W-1:0]              sq_select;
  logic                         sq_command_request;
  logic [1:0]                   sq_command_kind;
  logic [SQ_W-1:0]              sq_command_sq;
  logic [51:0]                  sq_command_base;
  logic [15:0]                  sq_command_size_minus_one;
  logic [7:0]                   sq_command_weight;
  logic [HOST_W-1:0]            sq_command_host;
  logic                         sq_command_ack;
  logic [31:0]                  sq_status;
  logic                         sq_selected_enable;

  logic                         purge_toggle;
  logic [1:0]                   purge_kind;
  logic [SQ_W-1:0]              purge_sq;
  logic [15:0]                  purge_cid;
  logic [31:0]                  purge_nsid;
  logic                         purge_seen_toggle;
  logic                         purge_busy;
  logic                         purge_scan_done;
  logic                         purge_done;
  logic [1:0]                   purge_status_kind;
  logic                         delete_done;
  logic [SQ_W-1:0]              delete_sq;
  logic                         create_done;
  logic [SQ_W-1:0]              create_sq;
  logic [1:0]                   match_kind;
  logic [SQ_W-1:0]              match_sq;
  logic [2:0]                   cpl_main_code;
  logic                         dispatch_purge_busy;
  logic                         completion_holds_sq;

  logic [NAMESPACES-1:0][2:0]        ns_type;
  logic [NAMESPACES-1:0][HOST_W-1:0] ns_holder;
  logic [NAMESPACES-1:0][HOSTS-1:0]  ns_registrants;

  sqf_config u_config (
    .clk                       (clk_cfg),
    .rst                       (cfg_reset),
    .clk_core                  (clk_core),
    .cfg_phase                 (cfg_phase),
    .test_mode                 (test_mode),
    .axi_awvalid               (axi_awvalid),
    .axi_awready               (axi_awready),
    .axi_awaddr                (axi_awaddr),
    .axi_wvalid                (axi_wvalid),
    .axi_wready                (axi_wready),
    .axi_wdata                 (axi_wdata),
    .axi_bvalid                (axi_bvalid),
    .axi_bready                (axi_bready),
    .axi_bresp                 (axi_bresp),
    .axi_arvalid               (axi_arvalid),
    .axi_arready               (axi_arready),
    .axi_araddr                (axi_araddr),
    .axi_rvalid                (axi_rvalid),
    .axi_rready                (axi_rready),
    .axi_rdata                 (axi_rdata),
    .axi_rresp                 (axi_rresp),
    .sq_select                 (sq_select),
    .sq_command_request        (sq_command_request),
    .sq_command_kind           (sq_command_kind),
    .sq_command_sq             (sq_command_sq),
    .sq_command_base           (sq_command_base),
    .sq_command_size_minus_one (sq_command_size_minus_one),
    .sq_command_weight         (sq_command_weight),
    .sq_command_host           (sq_command_host),
    .sq_command_ack            (sq_command_ack),
    .sq_status                 (sq_status),
    .sq_selected_enable        (sq_selected_enable),
    .purge_request             (purge_toggle),
    .purge_kind                (purge_kind),
    .purge_sq                  (purge_sq),
    .purge_cid                 (purge_cid),
    .purge_nsid                (purge_nsid),
    .purge_ack                 (purge_seen_toggle),
    .purge_busy                (purge_busy),
    .purge_scan_done           (purge_scan_done),
    .purge_done                (purge_done),
    .purge_status_kind         (purge_status_kind),
    .ns_type                   (ns_type),
    .ns_holder                 (ns_holder),
    .ns_registrants            (ns_registrants)
  );

  logic                         second_half_fetch_valid;
  logic [SQ_W-1:0]              second_half_fetch_sq;
  logic [9:0]                   tags_free;
  logic                         sqe_arrived;
  logic                         first_arriving;
  logic                         fence_matched;
  logic                         first_waiting;
  logic [4:0]                   first_halves_waiting;
  logic                         credit_owned;
  logic                         credit_free;
  logic [SQ_W-1:0]              credit_query_sq;
  logic                         fetch_issue;
  logic [9:0]                   sqe_in_flight;

  sqf_ring_walker u_ring_walker (
    .clk                       (clk_core),
    .rst                       (core_reset),
    .test_mode                 (test_mode),
    .cfg_phase                 (cfg_phase),
    .doorbell_valid            (doorbell_valid),
    .doorbell_sq               (doorbell_sq),
    .doorbell_tail             (doorbell_tail),
    .doorbell_pop              (doorbell_pop),
    .sq_command_request        (sq_command_request),
    .sq_command_kind           (sq_command_kind),
    .sq_command_sq             (sq_command_sq),
    .sq_command_base           (sq_command_base),
    .sq_command_size_minus_one (sq_command_size_minus_one),
    .sq_command_weight         (sq_command_weight),
    .sq_command_host           (sq_command_host),
    .sq_command_ack            (sq_command_ack),
    .delete_done               (delete_done),
    .delete_sq                 (delete_sq),
    .create_done               (create_done),
    .create_sq                 (create_sq),
    .sq_status                 (sq_status),
    .sq_select                 (sq_select),
    .sq_selected_enable        (sq_selected_enable),
    .fused_fetch_valid         (second_half_fetch_valid),
    .fused_fetch_sq            (second_half_fetch_sq),
    .free_tags                 (tags_free),
    .tag_bound                 (sqe_arrived),
    .waiting_first_halves      (first_halves_waiting),
    .first_half_entry_free     (credit_free),
    .fetch_check_sq            (credit_query_sq),
    .fetch_check_owned         (credit_owned),
    .fetch_issued              (fetch_issue),
    .reserved_tags             (sqe_in_flight),
    .dma_fetch_valid           (dma_fetch_valid),
    .dma_fetch_ready           (dma_fetch_ready),
    .dma_fetch_addr            (dma_fetch_addr),
    .dma_fetch_count           (dma_fetch_count),
    .dma_fetch_sq              (dma_fetch_sq),
    .dma_fetch_host            (dma_fetch_host)
  );

  // ===========================================================================
  // Core nets
  // ===========================================================================

  // Tags and slots
  logic                         tag_available;
  logic [TAG_W-1:0]             tag_next;
  logic [2:0]                   tags_ready;
  logic                         tag_take;
  logic [1:0]                   slot_available;
  logic [5:0]                   slot_next_bank0;
  logic [5:0]                   slot_next_bank1;
  logic [SLOT_W:0]              slots_free;
  logic [1:0]                   slot_take;

  // Cycle 2 writes
  logic                         staging_write;
  logic [SLOT_W-1:0]            staging_slot;
  logic [SQE_W-1:0]             staging_data;
  logic                         context_write;
  logic [TAG_W-1:0]             context_tag;
  logic [CTX_W-1:0]             context_data;
  logic [NAMESPACES-1:0]        resv_ns_select;
  logic [7:0]                   resv_opcode;
  logic [HOSTS-1:0]             resv_host_select;
  logic                         resv_conflict;

  // Purge
  logic                         fence_armed;
  logic                         accept_allowed;
  logic                         bind_valid;
  logic [TAG_W-1:0]             bind_tag;
  logic                         write_valid;
  logic [TAG_W-1:0]             write_tag;
  logic                         scan_read;
  logic [7:0]                   scan_address;
  logic [CTX_W-1:0]             context_bank0;
  logic [CTX_W-1:0]             context_bank1;
  logic                         purge_main_valid;
  logic [TAG_W-1:0]             purge_main_tag;
  logic [SLOT_W-1:0]            purge_main_slot;
  logic [2:0]                   purge_main_state;
  logic                         drop_main;
  logic                         purge_partner_valid;
  logic [TAG_W-1:0]             purge_partner_tag;
  logic [SLOT_W-1:0]            purge_partner_slot;
  logic [2:0]                   purge_partner_state;
  logic                         drop_partner;
  logic                         cpl_main_valid;
  logic [SQ_W-1:0]              cpl_main_sq;
  logic [15:0]                  cpl_main_cid;
  logic                         cpl_partner_valid;
  logic [SQ_W-1:0]              cpl_partner_sq;
  logic [15:0]                  cpl_partner_cid;
  logic [TAGS-1:0]              purge_pending;

  // Locks
  logic                         check_has_range;
  logic [NS_W-1:0]              check_ns;
  logic [LBA_W-1:0]             check_start;
  logic [LBA_W-1:0]             check_end;
  logic                         next_has_range;
  logic [NS_W-1:0]              next_ns;
  logic [LBA_W-1:0]             next_start;
  logic [LBA_W-1:0]             next_end;
  logic                         blocked;
  logic [RANGE_LOCKS-1:0]       block_mask;
  logic                         lock_free;
  logic [RANGE_LOCKS-1:0]       lock_valid;
  logic                         lock_released;
  logic                         next_ns_held;
  logic                         held_left;
  logic                         grant_valid;
  logic [TAG_W-1:0]             grant_tag_first;
  logic [TAG_W-1:0]             grant_tag_second;
  logic [SLOT_W-1:0]            grant_slot_first;
  logic [SLOT_W-1:0]            grant_slot_second;
  logic [15:0]                  grant_cid_first;
  logic [15:0]                  grant_cid_second;
  logic                         lock_partner_found;
  logic [TAG_W-1:0]             lock_partner_tag;
  logic [SLOT_W-1:0]            lock_partner_slot;
  logic [15:0]                  lock_partner_cid;
  logic                         lock_partner_done;

  // Holder
  logic                         decided_valid;
  logic [SQ_W-1:0]              decided_sq;
  logic                         first_present;
  logic [TAG_W-1:0]             first_tag;
  logic [SLOT_W-1:0]            first_slot;
  logic [15:0]                  first_cid;
  logic [2:0]                   first_code;
  logic [NS_W-1:0]              first_ns;
  logic                         first_store;
  logic [2:0]                   first_store_code;
  logic                         first_clear;
  logic                         pair_store;
  logic                         pair_rewait;
  logic                         pair_release;
  logic [$clog2(WAITING_PAIRS)-1:0] pair_decided_index;
  logic [TAG_W-1:0]             pair_first_tag;
  logic [SLOT_W-1:0]            pair_first_slot;
  logic [15:0]                  pair_first_cid;
  logic [2:0]                   pairs_free;
  logic                         pair_reentry_valid;
  logic [$clog2(WAITING_PAIRS)-1:0] pair_reentry_index;
  logic [SQ_W-1:0]              pair_reentry_sq;
  logic [TAG_W-1:0]             pair_reentry_first_tag;
  logic [SLOT_W-1:0]            pair_reentry_first_slot;
  logic [15:0]                  pair_reentry_first_cid;
  logic [TAG_W-1:0]             pair_reentry_second_tag;
  logic [SLOT_W-1:0]            pair_reentry_second_slot;
  logic [15:0]                  pair_reentry_second_cid;
  logic                         pair_reentry_has_range;
  logic [NS_W-1:0]              pair_reentry_ns;
  logic [LBA_W-1:0]             pair_reentry_start;
  logic [LBA_W-1:0]             pair_reentry_end;
  logic                         pair_reentry_take;
  logic                         holder_partner_found;
  logic [TAG_W-1:0]             holder_partner_tag;
  logic [SLOT_W-1:0]            holder_partner_slot;
  logic [15:0]                  holder_partner_cid;

  // Cycle 4 command
  logic [TAG_W-1:0]             decided_tag;
  logic [SLOT_W-1:0]            decided_slot;
  logic [15:0]                  decided_cid;
  logic [NS_W-1:0]              decided_ns;
  logic [LBA_W-1:0]             decided_start;
  logic [LBA_W-1:0]             decided_end;
  logic                         decided_has_range;
  logic                         decided_read_bank;
  logic                         decided_bank_valid;
  logic                         ready_push_first;
  logic                         ready_first_pair;
  logic [TAG_W-1:0]             ready_first_tag;
  logic [SLOT_W-1:0]            ready_first_slot;
  logic                         ready_push_second;
  logic                         held_push;
  logic                         end_a_valid;
  logic [TAG_W-1:0]             end_a_tag;
  logic [SLOT_W-1:0]            end_a_slot;
  logic [15:0]                  end_a_cid;
  logic [2:0]                   end_a_code;
  logic                         end_b_valid;
  logic [TAG_W-1:0]             end_b_tag;
  logic [SLOT_W-1:0]            end_b_slot;
  logic [15:0]                  end_b_cid;
  logic [2:0]                   end_b_code;

  // Dispatch
  logic                         held_reentry_valid;
  logic [TAG_W-1:0]             held_reentry_tag;
  logic [SLOT_W-1:0]            held_reentry_slot;
  logic [SQ_W-1:0]              held_reentry_sq;
  logic [NS_W-1:0]              held_reentry_ns;
  logic [LBA_W-1:0]             held_reentry_start;
  logic [LBA_W-1:0]             held_reentry_end;
  logic                         held_reentry_take;
  logic [4:0]                   held_free;
  logic                         read_valid;
  logic [SLOT_W-1:0]            read_slot;
  logic                         data_bank;
  logic [SQE_W-1:0]             read_data;
  logic                         read_bank_known;
  logic                         read_bank_next;
  logic                         handshake_valid;
  logic [TAG_W-1:0]             handshake_tag;
  logic                         handshake_purge;
  logic                         main_dispatching;
  logic                         main_dispatch_purge;
  logic                         partner_dispatching;
  logic                         partner_dispatch_purge;
  logic                         dispatch_skid_valid;
  logic [TAG_W-1:0]             dispatch_skid_tag;
  logic                         purge_handshake_valid;
  logic [TAG_W-1:0]             purge_handshake_tag;
  logic                         retire_valid;
  logic [TAG_W-1:0]             retire_tag;

  // Completion
  logic                         completion_handshake_valid;
  logic [TAG_W-1:0]             completion_handshake_tag;
  logic                         ended_a_valid;
  logic [TAG_W-1:0]             ended_a_tag;
  logic                         ended_b_valid;
  logic [TAG_W-1:0]             ended_b_tag;
  logic [5:0]                   completion_free;
  logic [5:0]                   ready_free;

  // ===========================================================================
  // Intake and check pipeline
  // ===========================================================================

  sqf_intake #(
    .PAIRS (WAITING_PAIRS)
  ) u_intake (
    .clk                      (clk_core),
    .rst_n                    (rst_n),
    .test_mode                (test_mode),
    .dma_sqe_valid            (dma_sqe_valid),
    .dma_sqe_ready            (dma_sqe_ready),
    .dma_sqe_data             (dma_sqe_data),
    .dma_sqe_sq               (dma_sqe_sq),
    .dma_sqe_host             (dma_sqe_host),
    .sqe_arrived              (sqe_arrived),
    .first_arriving           (first_arriving),
    .tag_available            (tag_available),
    .tag_next                 (tag_next),
    .tags_ready               (tags_ready),
    .tag_take                 (tag_take),
    .slot_available           (slot_available),
    .slot_next_bank0          (slot_next_bank0),
    .slot_next_bank1          (slot_next_bank1),
    .slots_free               (slots_free),
    .slot_take                (slot_take),
    .read_bank_known          (read_bank_known),
    .read_bank_next           (read_bank_next),
    .staging_write            (staging_write),
    .staging_slot             (staging_slot),
    .staging_data             (staging_data),
    .context_write            (context_write),
    .context_tag              (context_tag),
    .context_data             (context_data),
    .resv_ns_select           (resv_ns_select),
    .resv_opcode              (resv_opcode),
    .resv_host_select         (resv_host_select),
    .resv_conflict            (resv_conflict),
    .fence_armed              (fence_armed),
    .sq_create                (create_done),
    .sq_create_sq             (create_sq),
    .purge_kind               (match_kind),
    .purge_sq                 (match_sq),
    .purge_cid                (purge_cid),
    .purge_nsid               (purge_nsid),
    .accept_allowed           (accept_allowed),
    .fence_matched            (fence_matched),
    .held_free                (held_free),
    .pairs_free               (pairs_free),
    .completion_free          (completion_free),
    .ready_free               (ready_free),
    .check_has_range          (check_has_range),
    .check_ns                 (check_ns),
    .check_start              (check_start),
    .check_end                (check_end),
    .next_has_range           (next_has_range),
    .next_ns                  (next_ns),
    .next_start               (next_start),
    .next_end                 (next_end),
    .blocked                  (blocked),
    .lock_free                (lock_free),
    .next_ns_held             (next_ns_held),
    .grant_valid              (grant_valid),
    .grant_tag_first          (grant_tag_first),
    .grant_tag_second         (grant_tag_second),
    .grant_slot_first         (grant_slot_first),
    .grant_slot_second        (grant_slot_second),
    .grant_cid_first          (grant_cid_first),
    .grant_cid_second         (grant_cid_second),
    .decided_valid            (decided_valid),
    .decided_sq               (decided_sq),
    .first_present            (first_present),
    .first_tag                (first_tag),
    .first_slot               (first_slot),
    .first_cid                (first_cid),
    .first_code               (first_code),
    .first_ns                 (first_ns),
    .first_store              (first_store),
    .first_store_code         (first_store_code),
    .first_clear              (first_clear),
    .pair_store               (pair_store),
    .pair_rewait              (pair_rewait),
    .pair_release             (pair_release),
    .pair_decided_index       (pair_decided_index),
    .pair_first_tag           (pair_first_tag),
    .pair_first_slot          (pair_first_slot),
    .pair_first_cid           (pair_first_cid),
    .pair_reentry_valid       (pair_reentry_valid),
    .pair_reentry_index       (pair_reentry_index),
    .pair_reentry_sq          (pair_reentry_sq),
    .pair_reentry_first_tag   (pair_reentry_first_tag),
    .pair_reentry_first_slot  (pair_reentry_first_slot),
    .pair_reentry_first_cid   (pair_reentry_first_cid),
    .pair_reentry_second_tag  (pair_reentry_second_tag),
    .pair_reentry_second_slot (pair_reentry_second_slot),
    .pair_reentry_second_cid  (pair_reentry_second_cid),
    .pair_reentry_has_range   (pair_reentry_has_range),
    .pair_reentry_ns          (pair_reentry_ns),
    .pair_reentry_start       (pair_reentry_start),
    .pair_reentry_end         (pair_reentry_end),
    .pair_reentry_take        (pair_reentry_take),
    .held_reentry_valid       (held_reentry_valid),
    .held_reentry_tag         (held_reentry_tag),
    .held_reentry_slot        (held_reentry_slot),
    .held_reentry_sq          (held_reentry_sq),
    .held_reentry_ns          (held_reentry_ns),
    .held_reentry_start       (held_reentry_start),
    .held_reentry_end         (held_reentry_end),
    .held_reentry_take        (held_reentry_take),
    .decided_tag              (decided_tag),
    .decided_slot             (decided_slot),
    .decided_cid              (decided_cid),
    .decided_ns               (decided_ns),
    .decided_start            (decided_start),
    .decided_end              (decided_end),
    .decided_has_range        (decided_has_range),
    .decided_read_bank        (decided_read_bank),
    .decided_bank_valid       (decided_bank_valid),
    .ready_push_first         (ready_push_first),
    .ready_first_pair         (ready_first_pair),
    .ready_first_tag          (ready_first_tag),
    .ready_first_slot         (ready_first_slot),
    .ready_push_second        (ready_push_second),
    .held_push                (held_push),
    .end_a_valid              (end_a_valid),
    .end_a_tag                (end_a_tag),
    .end_a_slot               (end_a_slot),
    .end_a_cid                (end_a_cid),
    .end_a_code               (end_a_code),
    .end_b_valid              (end_b_valid),
    .end_b_tag                (end_b_tag),
    .end_b_slot               (end_b_slot),
    .end_b_cid                (end_b_cid),
    .end_b_code               (end_b_code),
    .drop_main                (drop_main),
    .drop_main_tag            (purge_main_tag),
    .drop_partner             (drop_partner),
    .drop_partner_tag         (purge_partner_tag),
    .bind_valid               (bind_valid),
    .bind_tag                 (bind_tag),
    .write_valid              (write_valid),
    .write_tag                (write_tag)
  );

  sqf_reservation u_reservation (
    .resv_type        (ns_type),
    .resv_holder      (ns_holder),
    .resv_registrants (ns_registrants),
    .ns_select        (resv_ns_select),
    .opcode           (resv_opcode),
    .host_select      (resv_host_select),
    .conflict         (resv_conflict)
  );

  sqf_range_locks #(
    .LOCKS (RANGE_LOCKS)
  ) u_range_locks (
    .clk                   (clk_core),
    .rst_n                 (rst_n),
    .test_mode             (test_mode),
    .check_has_range       (check_has_range),
    .check_ns              (check_ns),
    .check_start           (check_start),
    .check_end             (check_end),
    .next_has_range        (next_has_range),
    .next_ns               (next_ns),
    .next_start            (next_start),
    .next_end              (next_end),
    .grant_valid           (grant_valid),
    .grant_tag_first       (grant_tag_first),
    .grant_tag_second      (grant_tag_second),
    .grant_slot_first      (grant_slot_first),
    .grant_slot_second     (grant_slot_second),
    .grant_cid_first       (grant_cid_first),
    .grant_cid_second      (grant_cid_second),
    .blocked               (blocked),
    .block_mask            (block_mask),
    .lock_free             (lock_free),
    .lock_valid            (lock_valid),
    .lock_released         (lock_released),
    .retire_valid          (retire_valid),
    .retire_tag            (retire_tag),
    .purge_handshake_valid (purge_handshake_valid),
    .purge_handshake_tag   (purge_handshake_tag),
    .ended_main_valid      (drop_main),
    .ended_main_tag        (purge_main_tag),
    .ended_partner_valid   (drop_partner),
    .ended_partner_tag     (purge_partner_tag),
    .partner_query_tag     (purge_main_tag),
    .partner_found         (lock_partner_found),
    .partner_tag           (lock_partner_tag),
    .partner_slot          (lock_partner_slot),
    .partner_cid           (lock_partner_cid),
    .partner_done          (lock_partner_done)
  );

  // The walker's one-SQE fetch request is a single pulse, taken at once
  sqf_fused_holder #(
    .HALVES (FIRST_HALVES),
    .PAIRS  (WAITING_PAIRS)
  ) u_fused_holder (
    .clk                     (clk_core),
    .rst_n                   (rst_n),
    .test_mode               (test_mode),
    .credit_query_sq         (credit_query_sq),
    .credit_owned            (credit_owned),
    .credit_free             (credit_free),
    .fetch_issue             (fetch_issue),
    .fetch_issue_sq          (dma_fetch_sq),
    .fetch_issue_count       (dma_fetch_count),
    .first_halves_waiting    (first_halves_waiting),
    .watch_sq                (match_sq),
    .watch_first             (first_waiting),
    .second_half_fetch_valid (second_half_fetch_valid),
    .second_half_fetch_sq    (second_half_fetch_sq),
    .second_half_fetch_taken (second_half_fetch_valid),
    .decided_valid           (decided_valid),
    .decided_sq              (decided_sq),
    .first_present           (first_present),
    .first_tag               (first_tag),
    .first_slot              (first_slot),
    .first_cid               (first_cid),
    .first_code              (first_code),
    .first_ns                (first_ns),
    .first_store             (first_store),
    .store_tag               (decided_tag),
    .store_slot              (decided_slot),
    .store_cid               (decided_cid),
    .store_code              (first_store_code),
    .store_ns                (decided_ns),
    .first_clear             (first_clear),
    .pair_store              (pair_store),
    .pair_sq                 (decided_sq),
    .pair_first_tag          (pair_first_tag),
    .pair_first_slot         (pair_first_slot),
    .pair_first_cid          (pair_first_cid),
    .pair_second_tag         (decided_tag),
    .pair_second_slot        (decided_slot),
    .pair_second_cid         (decided_cid),
    .pair_has_range          (decided_has_range),
    .pair_ns                 (decided_ns),
    .pair_start              (decided_start),
    .pair_end                (decided_end),
    .pair_rewait             (pair_rewait),
    .pair_release            (pair_release),
    .pair_decided_index      (pair_decided_index),
    .pairs_free              (pairs_free),
    .lock_released           (lock_released),
    .held_left               (held_left),
    .lock_free               (lock_free),
    .reentry_valid           (pair_reentry_valid),
    .reentry_index           (pair_reentry_index),
    .reentry_sq              (pair_reentry_sq),
    .reentry_first_tag       (pair_reentry_first_tag),
    .reentry_first_slot      (pair_reentry_first_slot),
    .reentry_first_cid       (pair_reentry_first_cid),
    .reentry_second_tag      (pair_reentry_second_tag),
    .reentry_second_slot     (pair_reentry_second_slot),
    .reentry_second_cid      (pair_reentry_second_cid),
    .reentry_has_range       (pair_reentry_has_range),
    .reentry_ns              (pair_reentry_ns),
    .reentry_start           (pair_reentry_start),
    .reentry_end             (pair_reentry_end),
    .reentry_take            (pair_reentry_take),
    .drop_main_valid         (drop_main),
    .drop_main_slot          (purge_main_slot),
    .drop_partner_valid      (drop_partner),
    .drop_partner_slot       (purge_partner_slot),
    .partner_query_tag       (purge_main_tag),
    .partner_found           (holder_partner_found),
    .partner_tag             (holder_partner_tag),
    .partner_slot            (holder_partner_slot),
    .partner_cid             (holder_partner_cid)
  );

  // ===========================================================================
  // Memories
  // ===========================================================================

  sqf_context_table u_context_table (
    .clk                        (clk_core),
    .rst_n                      (rst_n),
    .test_mode                  (test_mode),
    .context_write              (context_write),
    .context_tag                (context_tag),
    .context_data               (context_data),
    .scan_read                  (scan_read),
    .scan_address               (scan_address),
    .context_bank0              (context_bank0),
    .context_bank1              (context_bank1),
    .tag_available              (tag_available),
    .tag_next                   (tag_next),
    .tags_ready                 (tags_ready),
    .tag_take                   (tag_take),
    .tags_free                  (tags_free),
    .ended_a_valid              (ended_a_valid),
    .ended_a_tag                (ended_a_tag),
    .ended_b_valid              (ended_b_valid),
    .ended_b_tag                (ended_b_tag),
    .handshake_valid            (handshake_valid),
    .handshake_tag              (handshake_tag),
    .handshake_purge            (handshake_purge),
    .retire_valid               (retire_valid),
    .retire_tag                 (retire_tag),
    .completion_handshake_valid (completion_handshake_valid),
    .completion_handshake_tag   (completion_handshake_tag),
    .purge_handshake_valid      (purge_handshake_valid),
    .purge_handshake_tag        (purge_handshake_tag),
    .offer_busy                 (be_purge_valid),
    .offer_tag                  (be_purge_tag),
    .skid_valid                 (dispatch_skid_valid),
    .skid_tag                   (dispatch_skid_tag),
    .purge_main_valid           (purge_main_valid),
    .purge_main_tag             (purge_main_tag),
    .main_dispatching           (main_dispatching),
    .main_dispatch_purge        (main_dispatch_purge),
    .purge_partner_valid        (purge_partner_valid),
    .purge_partner_tag          (purge_partner_tag),
    .partner_dispatching        (partner_dispatching),
    .partner_dispatch_purge     (partner_dispatch_purge),
    .main_state                 (purge_main_state),
    .partner_state              (purge_partner_state),
    .purge_pending              (purge_pending)
  );

  sqf_staging u_staging (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .write_valid       (staging_write),
    .write_slot        (staging_slot),
    .write_data        (staging_data),
    .read_valid        (read_valid),
    .read_slot         (read_slot),
    .data_bank         (data_bank),
    .read_data         (read_data),
    .slot_available    (slot_available),
    .slot_next_bank0   (slot_next_bank0),
    .slot_next_bank1   (slot_next_bank1),
    .slots_free        (slots_free),
    .slot_take         (slot_take),
    .end_a_valid       (end_a_valid),
    .end_a_slot        (end_a_slot),
    .end_b_valid       (end_b_valid),
    .end_b_slot        (end_b_slot),
    .drop_main         (drop_main),
    .drop_main_slot    (purge_main_slot),
    .drop_partner      (drop_partner),
    .drop_partner_slot (purge_partner_slot)
  );

  // ===========================================================================
  // Purge
  // ===========================================================================

  sqf_purge u_purge (
    .clk                  (clk_core),
    .rst_n                (rst_n),
    .cfg_phase            (cfg_phase),
    .purge_toggle         (purge_toggle),
    .purge_kind           (purge_kind),
    .purge_sq             (purge_sq),
    .purge_cid            (purge_cid),
    .purge_nsid           (purge_nsid),
    .purge_seen_toggle    (purge_seen_toggle),
    .status_busy          (purge_busy),
    .status_scan_done     (purge_scan_done),
    .status_done          (purge_done),
    .status_kind          (purge_status_kind),
    .delete_start         (delete_done),
    .delete_sq            (delete_sq),
    .sqe_in_flight        (sqe_in_flight),
    .fetch_loaded         (fetch_issue),
    .fetch_valid          (dma_fetch_valid),
    .fetch_ready          (dma_fetch_ready),
    .fetch_count          (dma_fetch_count),
    .fence_armed          (fence_armed),
    .match_kind           (match_kind),
    .match_sq             (match_sq),
    .accept_allowed       (accept_allowed),
    .bind_valid           (bind_valid),
    .bind_tag             (bind_tag),
    .write_valid          (write_valid),
    .write_tag            (write_tag),
    .fence_matched        (fence_matched),
    .first_arriving       (first_arriving),
    .first_waiting        (first_waiting),
    .scan_read            (scan_read),
    .scan_address         (scan_address),
    .context_bank0        (context_bank0),
    .context_bank1        (context_bank1),
    .completion_free      (completion_free),
    .dispatch_purge_busy  (dispatch_purge_busy),
    .completion_holds_sq  (completion_holds_sq),
    .main_valid           (purge_main_valid),
    .main_tag             (purge_main_tag),
    .main_slot            (purge_main_slot),
    .main_state           (purge_main_state),
    .drop_main            (drop_main),
    .lock_partner_found   (lock_partner_found),
    .lock_partner_tag     (lock_partner_tag),
    .lock_partner_slot    (lock_partner_slot),
    .lock_partner_cid     (lock_partner_cid),
    .lock_partner_done    (lock_partner_done),
    .holder_partner_found (holder_partner_found),
    .holder_partner_tag   (holder_partner_tag),
    .holder_partner_slot  (holder_partner_slot),
    .holder_partner_cid   (holder_partner_cid),
    .partner_valid        (purge_partner_valid),
    .partner_tag          (purge_partner_tag),
    .partner_slot         (purge_partner_slot),
    .partner_state        (purge_partner_state),
    .drop_partner         (drop_partner),
    .cpl_main_valid       (cpl_main_valid),
    .cpl_main_sq          (cpl_main_sq),
    .cpl_main_cid         (cpl_main_cid),
    .cpl_main_code        (cpl_main_code),
    .cpl_partner_valid    (cpl_partner_valid),
    .cpl_partner_sq       (cpl_partner_sq),
    .cpl_partner_cid      (cpl_partner_cid)
  );

  // ===========================================================================
  // Dispatch and completion
  // ===========================================================================

  sqf_dispatch #(
    .LOCKS (RANGE_LOCKS),
    .HELD  (HELD_ENTRIES)
  ) u_dispatch (
    .clk                   (clk_core),
    .rst_n                 (rst_n),
    .test_mode             (test_mode),
    .be_cmd_valid          (be_cmd_valid),
    .be_cmd_ready          (be_cmd_ready),
    .be_cmd_data           (be_cmd_data),
    .be_cmd_tag            (be_cmd_tag),
    .be_cmd_sq             (be_cmd_sq),
    .be_retire_valid       (be_retire_valid),
    .be_retire_ready       (be_retire_ready),
    .be_retire_tag         (be_retire_tag),
    .be_purge_valid        (be_purge_valid),
    .be_purge_ready        (be_purge_ready),
    .be_purge_tag          (be_purge_tag),
    .ready_push_first      (ready_push_first),
    .ready_first_pair      (ready_first_pair),
    .ready_first_tag       (ready_first_tag),
    .ready_first_slot      (ready_first_slot),
    .ready_push_second     (ready_push_second),
    .held_push             (held_push),
    .decided_tag           (decided_tag),
    .decided_slot          (decided_slot),
    .decided_sq            (decided_sq),
    .decided_ns            (decided_ns),
    .decided_start         (decided_start),
    .decided_end           (decided_end),
    .block_mask            (block_mask),
    .decided_bank_valid    (decided_bank_valid),
    .decided_read_bank     (decided_read_bank),
    .ready_free            (ready_free),
    .lock_valid            (lock_valid),
    .held_reentry_valid    (held_reentry_valid),
    .held_reentry_tag      (held_reentry_tag),
    .held_reentry_slot     (held_reentry_slot),
    .held_reentry_sq       (held_reentry_sq),
    .held_reentry_ns       (held_reentry_ns),
    .held_reentry_start    (held_reentry_start),
    .held_reentry_end      (held_reentry_end),
    .held_reentry_take     (held_reentry_take),
    .held_free             (held_free),
    .check_ns              (check_ns),
    .next_ns_held          (next_ns_held),
    .held_left             (held_left),
    .staging_write         (staging_write),
    .staging_write_slot    (staging_slot),
    .read_valid            (read_valid),
    .read_slot             (read_slot),
    .data_bank             (data_bank),
    .read_data             (read_data),
    .read_bank_known       (read_bank_known),
    .read_bank_next        (read_bank_next),
    .purge_main_valid      (purge_main_valid),
    .purge_main_tag        (purge_main_tag),
    .purge_main_state      (purge_main_state),
    .drop_main             (drop_main),
    .drop_main_slot        (purge_main_slot),
    .purge_partner_valid   (purge_partner_valid),
    .purge_partner_tag     (purge_partner_tag),
    .purge_partner_state   (purge_partner_state),
    .drop_partner          (drop_partner),
    .drop_partner_slot     (purge_partner_slot),
    .purge_pending         (purge_pending),
    .dispatch_purge_busy   (dispatch_purge_busy),
    .main_dispatching      (main_dispatching),
    .main_dispatch_purge   (main_dispatch_purge),
    .partner_dispatching   (partner_dispatching),
    .partner_dispatch_purge (partner_dispatch_purge),
    .skid_valid            (dispatch_skid_valid),
    .skid_tag              (dispatch_skid_tag),
    .handshake_valid       (handshake_valid),
    .handshake_tag         (handshake_tag),
    .handshake_purge       (handshake_purge),
    .purge_handshake_valid (purge_handshake_valid),
    .purge_handshake_tag   (purge_handshake_tag),
    .retire_valid          (retire_valid),
    .retire_tag            (retire_tag)
  );

  sqf_completion u_completion (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .partner_valid   (cpl_partner_valid),
    .partner_tag     (purge_partner_tag),
    .partner_sq      (cpl_partner_sq),
    .partner_cid     (cpl_partner_cid),
    .main_valid      (cpl_main_valid),
    .main_tag        (purge_main_tag),
    .main_sq         (cpl_main_sq),
    .main_cid        (cpl_main_cid),
    .main_code       (cpl_main_code),
    .end_a_valid     (end_a_valid),
    .end_a_tag       (end_a_tag),
    .end_a_cid       (end_a_cid),
    .end_a_code      (end_a_code),
    .end_b_valid     (end_b_valid),
    .end_b_tag       (end_b_tag),
    .end_b_cid       (end_b_cid),
    .end_b_code      (end_b_code),
    .end_sq          (decided_sq),
    .cpl_valid       (cpl_valid),
    .cpl_ready       (cpl_ready),
    .cpl_sq          (cpl_sq),
    .cpl_cid         (cpl_cid),
    .cpl_status      (cpl_status),
    .handshake_valid (completion_handshake_valid),
    .handshake_tag   (completion_handshake_tag),
    .completion_free (completion_free),
    .watch_sq        (match_sq),
    .holds_watch_sq  (completion_holds_sq),
    .ended_a_valid   (ended_a_valid),
    .ended_a_tag     (ended_a_tag),
    .ended_b_valid   (ended_b_valid),
    .ended_b_tag     (ended_b_tag)
  );

endmodule
