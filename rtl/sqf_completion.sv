// ============================================================================
// sqf_completion.sv      completions of commands ended in the block
// ============================================================================

module sqf_completion
  import sqf_pkg::*;
#(
  parameter  int DEPTH = CPL_DEPTH,
  localparam int PTR_W = $clog2(DEPTH)
)(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,

  // Purge drops, partner lane first
  input  logic                 partner_valid,
  input  logic [TAG_W-1:0]     partner_tag,
  input  logic [SQ_W-1:0]      partner_sq,
  input  logic [15:0]          partner_cid,
  input  logic                 main_valid,
  input  logic [TAG_W-1:0]     main_tag,
  input  logic [SQ_W-1:0]      main_sq,
  input  logic [15:0]          main_cid,
  input  logic [2:0]           main_code,

  // Intake endings, cycle 4
  input  logic                 end_a_valid,
  input  logic [TAG_W-1:0]     end_a_tag,
  input  logic [15:0]          end_a_cid,
  input  logic [2:0]           end_a_code,
  input  logic                 end_b_valid,
  input  logic [TAG_W-1:0]     end_b_tag,
  input  logic [15:0]          end_b_cid,
  input  logic [2:0]           end_b_code,
  input  logic [SQ_W-1:0]      end_sq,

  // Completion port
  output logic                 cpl_valid,
  input  logic                 cpl_ready,
  output logic [SQ_W-1:0]      cpl_sq,
  output logic [15:0]          cpl_cid,
  output logic [7:0]           cpl_status,

  output logic                 handshake_valid,
  output logic [TAG_W-1:0]     handshake_tag,
  output logic [5:0]           completion_free,

  // Any completion of one SQ still in the block
  input  logic [SQ_W-1:0]      watch_sq,
  output logic                 holds_watch_sq,

  // Intake endings for the tag states, one cycle after cycle 4
  output logic                 ended_a_valid,
  output logic [TAG_W-1:0]     ended_a_tag,
  output logic                 ended_b_valid,
  output logic [TAG_W-1:0]     ended_b_tag
);

  localparam int LANES = 4;

  // ---------------------------------------------------------------------------
  // Lanes in queue order
  // ---------------------------------------------------------------------------

  logic [LANES-1:0]  lane_valid;
  logic [TAG_W-1:0]  lane_tag  [LANES];
  logic [SQ_W-1:0]   lane_sq   [LANES];
  logic [15:0]       lane_cid  [LANES];
  logic [2:0]        lane_code [LANES];

  // Intake endings wait one cycle in a staging register, which keeps the
  // cycle-4 decision off the queue's write selects. Purge drops go straight
  // in, so that a drop reaches cpl_valid two cycles after its match.
  logic              staged_a_q;
  logic [TAG_W-1:0]  staged_a_tag_q;
  logic [15:0]       staged_a_cid_q;
  logic [2:0]        staged_a_code_q;
  logic              staged_b_q;
  logic [TAG_W-1:0]  staged_b_tag_q;
  logic [15:0]       staged_b_cid_q;
  logic [2:0]        staged_b_code_q;
  logic [SQ_W-1:0]   staged_sq_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_a_q <= 1'b0;
      staged_b_q <= 1'b0;
    end else begin
      staged_a_q <= end_a_valid;
      staged_b_q <= end_b_valid;
    end
  end

  always_ff @(posedge clk) begin
    staged_a_tag_q  <= end_a_tag;
    staged_a_cid_q  <= end_a_cid;
    staged_a_code_q <= end_a_code;
    staged_b_tag_q  <= end_b_tag;
    staged_b_cid_q  <= end_b_cid;
    staged_b_code_q <= end_b_code;
    staged_sq_q     <= end_sq;
  end

  assign ended_a_valid = staged_a_q;
  assign ended_a_tag   = staged_a_tag_q;
  assign ended_b_valid = staged_b_q;
  assign ended_b_tag   = staged_b_tag_q;

  assign lane_valid   = {staged_b_q, staged_a_q, main_valid, partner_valid};
  assign lane_tag[0]  = partner_tag;
  assign lane_sq[0]   = partner_sq;
  assign lane_cid[0]  = partner_cid;
  assign lane_code[0] = END_FAILED_FUSED;
  assign lane_tag[1]  = main_tag;
  assign lane_sq[1]   = main_sq;
  assign lane_cid[1]  = main_cid;
  assign lane_code[1] = main_code;
  assign lane_tag[2]  = staged_a_tag_q;
  assign lane_sq[2]   = staged_sq_q;
  assign lane_cid[2]  = staged_a_cid_q;
  assign lane_code[2] = staged_a_code_q;
  assign lane_tag[3]  = staged_b_tag_q;
  assign lane_sq[3]   = staged_sq_q;
  assign lane_cid[3]  = staged_b_cid_q;
  assign lane_code[3] = staged_b_code_q;

  // ---------------------------------------------------------------------------
  // Queue
  // ---------------------------------------------------------------------------

  logic [DEPTH-1:0][TAG_W-1:0] q_tag_q;
  logic [DEPTH-1:0][SQ_W-1:0]  q_sq_q;
  logic [DEPTH-1:0][15:0]      q_cid_q;
  logic [DEPTH-1:0][2:0]       q_code_q;
  logic [PTR_W-1:0]  head_q;
  logic [PTR_W-1:0]  tail_q;
  logic [PTR_W:0]    count_q;
  logic [TAG_W-1:0]  out_tag_q;
  logic              skid_valid_q;
  logic [TAG_W-1:0]  skid_tag_q;
  logic [SQ_W-1:0]   skid_sq_q;
  logic [15:0]       skid_cid_q;
  logic [2:0]        skid_code_q;

  logic              out_room;
  logic              bypass;
  logic              refill;
  logic [2:0]        push_count;
  logic [2:0]        lane_position [LANES];

  // The skid entry takes the port's stall, so the queue sees only registers
  assign out_room = !skid_valid_q;
  assign refill   = out_room && count_q != '0;
  assign bypass   = out_room && count_q == '0 && |lane_valid;

  // Every lane is written into the queue, so that its position never waits
  // for the output stage. A lane taken straight into the output stage is
  // popped in the same cycle.
  always_comb begin
    logic [2:0] position;

    position = '0;
    for (int k = 0; k < LANES; k++) begin
      lane_position[k] = position;
      position         = position + 3'(lane_valid[k]);
    end
    push_count = position;
  end

  // The first lane taken straight into the output stage
  logic [TAG_W-1:0] first_tag;
  logic [SQ_W-1:0]  first_sq;
  logic [15:0]      first_cid;
  logic [2:0]       first_code;

  always_comb begin
    first_tag  = lane_tag[3];
    first_sq   = lane_sq[3];
    first_cid  = lane_cid[3];
    first_code = lane_code[3];
    for (int k = LANES - 1; k >= 0; k--) begin
      if (lane_valid[k]) begin
        first_tag  = lane_tag[k];
        first_sq   = lane_sq[k];
        first_cid  = lane_cid[k];
        first_code = lane_code[k];
      end
    end
  end

  // The lanes fill the entries from the tail on, one for each valid lane, so
  // an entry loads exactly when its distance from the tail is below the push
  // count. Each entry has its own clock gate on that condition.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_write;
    logic entry_clk;

    assign entry_write = PTR_W'(PTR_W'(i) - tail_q) < PTR_W'(push_count);

    sqf_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (test_mode),
      .clk_gated   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      for (int k = 0; k < LANES; k++) begin
        if (lane_valid[k] && tail_q + PTR_W'(lane_position[k]) == PTR_W'(i)) begin
          q_tag_q[i]  <= lane_tag[k];
          q_sq_q[i]   <= lane_sq[k];
          q_cid_q[i]  <= lane_cid[k];
          q_code_q[i] <= lane_code[k];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q          <= '0;
      tail_q          <= '0;
      count_q         <= '0;
      completion_free <= 6'(DEPTH);
    end else begin
      logic [PTR_W:0] count_next;

      count_next      = count_q + (PTR_W + 1)'(push_count) - (PTR_W + 1)'(refill || bypass);
      count_q         <= count_next;
      completion_free <= 6'(DEPTH) - 6'(count_next) - 6'(end_a_valid) - 6'(end_b_valid);
      tail_q          <= tail_q + PTR_W'(push_count);
      if (refill || bypass) begin
        head_q <= head_q + PTR_W'(1);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Output stage
  // ---------------------------------------------------------------------------

  logic              take;
  logic [TAG_W-1:0]  take_tag;
  logic [SQ_W-1:0]   take_sq;
  logic [15:0]       take_cid;
  logic [2:0]        take_code;
  logic              out_free;

  assign take      = refill || bypass;
  assign take_tag  = refill ? q_tag_q[head_q]  : first_tag;
  assign take_sq   = refill ? q_sq_q[head_q]   : first_sq;
  assign take_cid  = refill ? q_cid_q[head_q]  : first_cid;
  assign take_code = refill ? q_code_q[head_q] : first_code;
  assign out_free  = !cpl_valid || cpl_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid_q <= 1'b0;
      skid_tag_q   <= '0;
      skid_sq_q    <= '0;
      skid_cid_q   <= '0;
      skid_code_q  <= '0;
    end else begin
      skid_valid_q <= (skid_valid_q || take) && !out_free;
      if (take && !out_free) begin
        skid_tag_q  <= take_tag;
        skid_sq_q   <= take_sq;
        skid_cid_q  <= take_cid;
        skid_code_q <= take_code;
      end
    end
  end

  // The skid entry is older than the one taken, so it goes first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_valid  <= 1'b0;
      cpl_sq     <= '0;
      cpl_cid    <= '0;
      cpl_status <= '0;
      out_tag_q  <= '0;
    end else begin
      cpl_valid <= skid_valid_q || take || (cpl_valid && !cpl_ready);
      if (skid_valid_q && out_free) begin
        cpl_sq     <= skid_sq_q;
        cpl_cid    <= skid_cid_q;
        cpl_status <= end_status(skid_code_q);
        out_tag_q  <= skid_tag_q;
      end else if (take && out_free) begin
        cpl_sq     <= take_sq;
        cpl_cid    <= take_cid;
        cpl_status <= end_status(take_code);
        out_tag_q  <= take_tag;
      end
    end
  end

  // The tag is freed one cycle after the port handshake, to keep cpl_ready
  // off the tag state array.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      handshake_valid <= 1'b0;
      handshake_tag   <= '0;
    end else begin
      handshake_valid <= cpl_valid && cpl_ready;
      handshake_tag   <= out_tag_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (count_q + (PTR_W + 1)'(push_count) <= (PTR_W + 1)'(DEPTH))
        else $error("completion queue overflow");
      assert (!(|lane_valid && lane_code[2] == END_NONE && lane_valid[2]))
        else $error("completion without a status");
      assert (!(skid_valid_q && skid_sq_q == watch_sq) || holds_watch_sq)
        else $error("completion in the skid entry not counted for its SQ");
    end
  end

  // ---------------------------------------------------------------------------
  // Completions of the watched SQ
  // ---------------------------------------------------------------------------

  logic [DEPTH-1:0] watch_hit;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      logic [PTR_W-1:0] offset;
      offset       = PTR_W'(i) - head_q;
      watch_hit[i] = {1'b0, offset} < count_q && q_sq_q[i] == watch_sq;
    end
  end

  assign holds_watch_sq = |watch_hit
                       || (skid_valid_q && skid_sq_q == watch_sq)
                       || (cpl_valid && cpl_sq == watch_sq)
                       || ((staged_a_q || staged_b_q) && staged_sq_q == watch_sq);

endmodule
