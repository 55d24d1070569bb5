// ============================================================================
// ptw_req_xbar.sv : request allocator and crossbar to the slices
// ============================================================================

module ptw_req_xbar
  import ptw_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,

  input  logic [PORTS-1:0][SLICES-1:0]              offer_valid,
  input  logic [PORTS-1:0][SLICES-1:0][SREQ_W-1:0]  offer_data,
  output logic [PORTS-1:0][SLICES-1:0]              grant,

  input  logic [PORTS-1:0]                          port_room,
  output logic [PORTS-1:0]                          reserve,

  output logic [SLICES-1:0]                         lane_valid,
  output logic [SLICES-1:0]                         lane_slot,
  output logic [SLICES-1:0][1:0]                    lane_port,
  output logic [SLICES-1:0][SREQ_W-1:0]             lane_data,
  output logic [SLICES-1:0]                         lane_reserve,

  input  logic [SLICES-1:0]                         in_credit,
  input  logic [SLICES-1:0]                         slot_req,
  input  logic [SLICES-1:0][1:0]                    slot_port,
  input  logic [SLICES-1:0]                         slot_rsp
);

  localparam int PERMS   = 24;
  localparam int CREDITS = 16;

  // Slice of each port in each permutation, port 0 in the low bits
  localparam logic [7:0] PERM_TABLE [PERMS] = '{
    8'hE4, 8'hB4, 8'hD8, 8'h78, 8'h9C, 8'h6C, 8'hE1, 8'hB1,
    8'hC9, 8'h39, 8'h8D, 8'h2D, 8'hD2, 8'h72, 8'hC6, 8'h36,
    8'h4E, 8'h1E, 8'h93, 8'h63, 8'h87, 8'h27, 8'h4B, 8'h1B
  };

  // --------------------------------------------------------------------------
  // Slot request queues
  // --------------------------------------------------------------------------
  // Each queue shifts toward entry 0, so its head and valid bit come straight
  // from flops into the slot grants and the matching. A slice has at most
  // four slot requests outstanding, so a queue never overflows. slot_claim_q
  // repeats the port of a head that carries a response, decoded, because it
  // starts the longest path of the matching.
  localparam int SLOT_DEPTH = 4;

  logic [SLICES-1:0]                      slot_head_valid;
  logic [SLICES-1:0][1:0]                 slot_head_port;
  logic [SLICES-1:0]                      slot_head_rsp;
  logic [SLICES-1:0]                      slot_grant;
  logic [SLICES-1:0][SLOT_DEPTH-1:0]      slot_valid_q;
  logic [SLICES-1:0][SLOT_DEPTH-1:0][2:0] slot_entry_q;
  logic [SLICES-1:0][PORTS-1:0]           slot_claim_q;

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      logic [SLOT_DEPTH-1:0]      valid;
      logic [SLOT_DEPTH-1:0][2:0] word;
      valid = slot_valid_q[s];
      word  = slot_entry_q[s];
      if (slot_grant[s]) begin
        valid = valid >> 1;
        word  = word >> 3;
      end
      for (int i = 0; i < SLOT_DEPTH; i++) begin
        if (slot_req[s] & ~valid[i] & ((i == 0) | valid[(i + SLOT_DEPTH - 1) % SLOT_DEPTH])) begin
          word[i] = {slot_rsp[s], slot_port[s]};
        end
      end
      if (slot_req[s]) begin
        valid = {valid[SLOT_DEPTH-2:0], 1'b1};
      end
      if (!rst_n) begin
        slot_valid_q[s] <= '0;
        slot_claim_q[s] <= '0;
      end else begin
        slot_valid_q[s] <= valid;
        slot_claim_q[s] <= (valid[0] & word[0][2]) ? (PORTS'(1) << word[0][1:0]) : '0;
      end
      slot_entry_q[s] <= word;
    end
  end

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      slot_head_valid[s] = slot_valid_q[s][0];
      slot_head_rsp[s]   = slot_entry_q[s][0][2];
      slot_head_port[s]  = slot_entry_q[s][0][1:0];
    end
  end

  // --------------------------------------------------------------------------
  // Slot grants
  // --------------------------------------------------------------------------
  // Slots that carry a response compete for their port, one a port a cycle,
  // from a rotating first slice.
  logic [SLICES-1:0]            slot_first_q;
  logic [PORTS-1:0][SLICES-1:0] slot_winner;
  logic [PORTS-1:0]             slot_takes_port;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_first_q <= SLICES'(1);
    end else begin
      slot_first_q <= {slot_first_q[SLICES-2:0], slot_first_q[SLICES-1]};
    end
  end

  // Slice s loses to a contender i places before it unless the rotation
  // starts between the two.
  always_comb begin
    for (int q = 0; q < PORTS; q++) begin
      logic [SLICES-1:0] contender;
      for (int s = 0; s < SLICES; s++) begin
        contender[s] = slot_claim_q[s][q] & port_room[q];
      end
      for (int s = 0; s < SLICES; s++) begin
        logic blocked;
        blocked = 1'b0;
        for (int i = 1; i < SLICES; i++) begin
          logic start_between;
          start_between = 1'b0;
          for (int j = 0; j < i; j++) begin
            start_between = start_between | slot_first_q[(s - j + SLICES) % SLICES];
          end
          blocked = blocked | (contender[(s - i + SLICES) % SLICES] & ~start_between);
        end
        slot_winner[q][s] = contender[s] & ~blocked;
      end
      slot_takes_port[q] = |contender;
    end
  end

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      logic won;
      won = 1'b0;
      for (int q = 0; q < PORTS; q++) begin
        won = won | slot_winner[q][s];
      end
      slot_grant[s] = slot_head_valid[s] & (~slot_head_rsp[s] | won);
    end
  end

  // --------------------------------------------------------------------------
  // Request credits
  // --------------------------------------------------------------------------
  logic [SLICES-1:0][4:0] credit_q;
  logic [SLICES-1:0]      credit_ok_q;

  // Both outcomes are formed ahead of the grant, which only selects one
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      logic [4:0] kept;
      logic [4:0] spent;
      logic       kept_ok;
      logic       spent_ok;
      kept     = credit_q[s] + 5'(in_credit[s]);
      spent    = in_credit[s] ? credit_q[s] : credit_q[s] - 5'd1;
      kept_ok  = in_credit[s] | (credit_q[s] != 5'd0);
      spent_ok = in_credit[s] | (credit_q[s] > 5'd1);
      if (!rst_n) begin
        credit_q[s]    <= 5'(CREDITS);
        credit_ok_q[s] <= 1'b1;
      end else if (lane_valid[s]) begin
        credit_q[s]    <= spent;
        credit_ok_q[s] <= spent_ok;
      end else begin
        credit_q[s]    <= kept;
        credit_ok_q[s] <= kept_ok;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Eligibility
  // --------------------------------------------------------------------------
  logic [PORTS-1:0][SLICES-1:0] eligible;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int s = 0; s < SLICES; s++) begin
        eligible[p][s] = offer_valid[p][s]
                       & credit_ok_q[s] & ~slot_head_valid[s]
                       & port_room[p] & ~slot_takes_port[p];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Maximum-size matching
  // --------------------------------------------------------------------------
  // Every permutation is scored by how many of its pairs are eligible. The
  // largest score wins, and ties go to the first permutation at or after a
  // pointer that moves on every cycle.
  logic [PERMS-1:0] first_mask_q;
  logic [PERMS-1:0] score4;
  logic [PERMS-1:0] score3;
  logic [PERMS-1:0] score2;
  logic [PERMS-1:0] score1;
  logic [PERMS-1:0] best;
  logic [PERMS-1:0] candidates;
  logic [PERMS-1:0] chosen;
  logic [3:1]       level_any;
  logic [3:0]       level_ahead;
  logic             ahead;

  always_ff @(posedge clk) begin
    if (!rst_n || first_mask_q[PERMS-1:PERMS-2] == 2'b10) begin
      first_mask_q <= '1;
    end else begin
      first_mask_q <= {first_mask_q[PERMS-2:0], 1'b0};
    end
  end

  always_comb begin
    for (int k = 0; k < PERMS; k++) begin
      logic [PORTS-1:0] hit;
      for (int p = 0; p < PORTS; p++) begin
        hit[p] = eligible[p][PERM_TABLE[k][2*p +: 2]];
      end
      score4[k] = &hit;
      score3[k] = (hit[0] & hit[1] & (hit[2] | hit[3]))
                | (hit[2] & hit[3] & (hit[0] | hit[1]));
      score2[k] = (hit[0] & (hit[1] | hit[2] | hit[3]))
                | (hit[1] & (hit[2] | hit[3]))
                | (hit[2] & hit[3]);
      score1[k] = |hit;
    end
  end

  // Whether each score level has a permutation, and one at or after the
  // pointer, is found for all levels side by side, so the level choice and
  // the pointer choice are one select ahead of a single search.
  assign level_any   = {|score4, |score3, |score2};
  assign level_ahead = {|(score4 & first_mask_q), |(score3 & first_mask_q),
                        |(score2 & first_mask_q), |(score1 & first_mask_q)};

  assign best  = level_any[3] ? score4
               : level_any[2] ? score3
               : level_any[1] ? score2
               : score1;
  assign ahead = level_any[3] ? level_ahead[3]
               : level_any[2] ? level_ahead[2]
               : level_any[1] ? level_ahead[1]
               : level_ahead[0];

  assign candidates = ahead ? (best & first_mask_q) : best;

  // First candidate, searched in four groups of six
  always_comb begin
    logic [3:0] group_any;
    group_any = '0;
    for (int g = 0; g < 4; g++) begin
      group_any[g] = |candidates[6*g +: 6];
    end
    for (int g = 0; g < 4; g++) begin
      for (int k = 0; k < 6; k++) begin
        chosen[6*g+k] = candidates[6*g+k]
                      & ~|(group_any & 4'((1 << g) - 1))
                      & ~|(candidates[6*g +: 6] & 6'((1 << k) - 1));
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int s = 0; s < SLICES; s++) begin
        logic picked;
        picked = 1'b0;
        for (int k = 0; k < PERMS; k++) begin
          if (PERM_TABLE[k][2*p +: 2] == 2'(s)) begin
            picked = picked | chosen[k];
          end
        end
        grant[p][s] = picked & eligible[p][s];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Crossbar select
  // --------------------------------------------------------------------------
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      logic [1:0] port;
      lane_data[s] = '0;
      port         = '0;
      for (int p = 0; p < PORTS; p++) begin
        lane_data[s] = lane_data[s] | (offer_data[p][s] & {SREQ_W{grant[p][s]}});
        port         = port | (2'(p) & {2{grant[p][s]}});
      end
      lane_valid[s]   = |{grant[3][s], grant[2][s], grant[1][s], grant[0][s]};
      lane_slot[s]    = slot_grant[s];
      lane_port[s]    = slot_grant[s] ? slot_head_port[s] : port;
      lane_reserve[s] = lane_valid[s] | (slot_grant[s] & slot_head_rsp[s]);
    end
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      reserve[p] = (|grant[p]) | slot_takes_port[p];
    end
  end

endmodule
