// ============================================================================
// sqf_pkg.sv             sizes, codes and states shared by sqf units
// ============================================================================

package sqf_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------

  localparam int SQS           = 256;
  localparam int TAGS          = 512;
  localparam int SLOTS         = 128;
  localparam int NAMESPACES    = 32;
  localparam int HOSTS         = 8;
  localparam int RANGE_LOCKS   = 8;
  localparam int FIRST_HALVES  = 16;
  localparam int WAITING_PAIRS = 4;
  localparam int HELD_ENTRIES  = 16;
  localparam int DB_DEPTH      = 16;
  localparam int CPL_DEPTH     = 32;
  localparam int READY_DEPTH   = 32;

  localparam int SQ_W   = 8;
  localparam int TAG_W  = 9;
  localparam int SLOT_W = 7;
  localparam int NS_W   = 5;
  localparam int HOST_W = 3;
  localparam int LBA_W  = 48;

  // ---------------------------------------------------------------------------
  // Completion status codes
  // ---------------------------------------------------------------------------

  localparam logic [7:0] STATUS_FAILED_FUSED  = 8'h09;
  localparam logic [7:0] STATUS_MISSING_FUSED = 8'h0A;
  localparam logic [7:0] STATUS_ABORTED       = 8'h07;
  localparam logic [7:0] STATUS_SQ_DELETED    = 8'h08;
  localparam logic [7:0] STATUS_INVALID_NS    = 8'h0B;
  localparam logic [7:0] STATUS_RESV_CONFLICT = 8'h83;

  // ---------------------------------------------------------------------------
  // Tag states
  // ---------------------------------------------------------------------------

  typedef enum logic [2:0] {
    TAG_FREE           = 3'd0,
    TAG_STAGED         = 3'd1,
    TAG_DISPATCHING    = 3'd2,
    TAG_DISPATCH_PURGE = 3'd3,
    TAG_BACKEND        = 3'd4,
    TAG_PURGE_PENDING  = 3'd5,
    TAG_PURGE_OFFERED  = 3'd6,
    TAG_ENDED          = 3'd7
  } tag_state_e;

  // ---------------------------------------------------------------------------
  // Purge kinds and SQ commands
  // ---------------------------------------------------------------------------

  localparam logic [1:0] PURGE_ABORT     = 2'd1;
  localparam logic [1:0] PURGE_NS_RESET  = 2'd2;
  localparam logic [1:0] PURGE_SQ_DELETE = 2'd3;

  localparam logic [1:0] SQ_CMD_CREATE = 2'd1;
  localparam logic [1:0] SQ_CMD_DELETE = 2'd2;
  localparam logic [1:0] SQ_CMD_READ   = 2'd3;

  // ---------------------------------------------------------------------------
  // SQE fields
  // ---------------------------------------------------------------------------

  localparam int SQE_W = 512;

  localparam logic [1:0] FUSE_FIRST  = 2'b01;
  localparam logic [1:0] FUSE_SECOND = 2'b10;

  // Context entry layout, 128 bits per tag
  localparam int CTX_W = 128;

  // ---------------------------------------------------------------------------
  // Endings inside the block
  // ---------------------------------------------------------------------------

  typedef enum logic [2:0] {
    END_NONE          = 3'd0,
    END_FAILED_FUSED  = 3'd1,
    END_MISSING_FUSED = 3'd2,
    END_ABORTED       = 3'd3,
    END_INVALID_NS    = 3'd4,
    END_RESV_CONFLICT = 3'd5,
    END_SQ_DELETED    = 3'd6
  } end_code_e;

  function automatic logic [7:0] end_status(input logic [2:0] code);
    logic [7:0] status;
    case (code)
      END_FAILED_FUSED:  status = STATUS_FAILED_FUSED;
      END_MISSING_FUSED: status = STATUS_MISSING_FUSED;
      END_ABORTED:       status = STATUS_ABORTED;
      END_INVALID_NS:    status = STATUS_INVALID_NS;
      END_SQ_DELETED:    status = STATUS_SQ_DELETED;
      default:           status = STATUS_RESV_CONFLICT;
    endcase
    return status;
  endfunction

  // Endings given by the purge fence
  function automatic logic fence_ending(input logic [2:0] code);
    return code == END_ABORTED || code == END_SQ_DELETED;
  endfunction

  // ---------------------------------------------------------------------------
  // Check pipeline command kinds
  // ---------------------------------------------------------------------------

  typedef enum logic [2:0] {
    KIND_PLAIN       = 3'd0,
    KIND_FIRST       = 3'd1,
    KIND_SECOND      = 3'd2,
    KIND_ORPHAN      = 3'd3,
    KIND_HELD        = 3'd4,
    KIND_PAIR        = 3'd5
  } kind_e;

endpackage
