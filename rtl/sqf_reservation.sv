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

  // Command in cycle 2, namespace index and host one-hot
  input  logic [NAMESPACES-1:0]        ns_select,
  input  logic [7:0]                   opcode,
  input  logic [HOSTS-1:0]             host_select,
  output logic                         conflict
);

  localparam int ENTRIES = NAMESPACES * HOSTS;

  logic                write;
  logic                read;
  logic [ENTRIES-1:0]  write_conflict;
  logic [ENTRIES-1:0]  read_conflict;
  logic [ENTRIES-1:0]  entry_select;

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

  // Every namespace is judged for every host from the register file alone,
  // so the command's namespace and host only select one result.
  for (genvar ns = 0; ns < NAMESPACES; ns++) begin : g_namespace
    for (genvar id = 0; id < HOSTS; id++) begin : g_host
      logic [2:0] kind;
      logic       is_holder;
      logic       is_registrant;

      assign kind          = resv_type[ns*3 +: 3];
      assign is_holder     = resv_holder[ns*3 +: 3] == HOST_W'(id);
      assign is_registrant = resv_registrants[ns*HOSTS + id];

      // The holder never conflicts for types 1 to 4, and types 0 and 7 never do
      always_comb begin
        case (kind)
          3'd1:    {write_conflict[ns*HOSTS + id], read_conflict[ns*HOSTS + id]} = {!is_holder, 1'b0};
          3'd2:    {write_conflict[ns*HOSTS + id], read_conflict[ns*HOSTS + id]} = {2{!is_holder}};
          3'd3:    {write_conflict[ns*HOSTS + id], read_conflict[ns*HOSTS + id]} = {!is_holder && !is_registrant, 1'b0};
          3'd4:    {write_conflict[ns*HOSTS + id], read_conflict[ns*HOSTS + id]} = {2{!is_holder && !is_registrant}};
          3'd5:    {write_conflict[ns*HOSTS + id], read_conflict[ns*HOSTS + id]} = {!is_registrant, 1'b0};
          3'd6:    {write_conflict[ns*HOSTS + id], read_conflict[ns*HOSTS + id]} = {2{!is_registrant}};
          default: {write_conflict[ns*HOSTS + id], read_conflict[ns*HOSTS + id]} = 2'b00;
        endcase
      end
    end
  end

  always_comb begin
    for (int ns = 0; ns < NAMESPACES; ns++) begin
      entry_select[ns*HOSTS +: HOSTS] = {HOSTS{ns_select[ns]}} & host_select;
    end
  end

  assign conflict = (write && |(write_conflict & entry_select)) || (read && |(read_conflict & entry_select));

endmodule
