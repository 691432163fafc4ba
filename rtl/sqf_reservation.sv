// ============================================================================
// sqf_reservation.sv     namespace reservation check
// ============================================================================

module sqf_reservation
  import sqf_pkg::*;
(
  // Register file, config domain
  input  logic [NAMESPACES*3-1:0]      resv_type,
  input  logic [NAMESPACES*3-1:0]      resv_holder,
  input  logic [NAMESPACES*HOSTS-1:0]  resv_registrants,

  // Command in cycle 2
  input  logic [31:0]                  nsid,
  input  logic [7:0]                   opcode,
  input  logic [HOST_W-1:0]            host,
  output logic                         conflict
);

  logic [NS_W-1:0]   ns;
  logic [2:0]        kind;
  logic [2:0]        holder;
  logic [HOSTS-1:0]  registrants;
  logic              is_holder;
  logic              is_registrant;
  logic              write;
  logic              read;

  assign ns            = NS_W'(nsid - 32'd1);
  assign kind          = resv_type[ns*3 +: 3];
  assign holder        = resv_holder[ns*3 +: 3];
  assign registrants   = resv_registrants[ns*HOSTS +: HOSTS];
  assign is_holder     = holder == host;
  assign is_registrant = registrants[host];

  always_comb begin
    case (opcode)
      8'h00, 8'h01, 8'h04, 8'h08, 8'h09, 8'h19: write = 1'b1;
      default:                                  write = 1'b0;
    endcase
    case (opcode)
      8'h02, 8'h05, 8'h0C: read = 1'b1;
      default:             read = 1'b0;
    endcase
  end

  // The holder never conflicts for types 1 to 4, and types 0 and 7 never do
  always_comb begin
    case (kind)
      3'd1:    conflict = write && !is_holder;
      3'd2:    conflict = (read || write) && !is_holder;
      3'd3:    conflict = write && !is_holder && !is_registrant;
      3'd4:    conflict = (read || write) && !is_holder && !is_registrant;
      3'd5:    conflict = write && !is_registrant;
      3'd6:    conflict = (read || write) && !is_registrant;
      default: conflict = 1'b0;
    endcase
  end

endmodule
