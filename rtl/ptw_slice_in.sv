// ============================================================================
// ptw_slice_in.sv : request lane registers, miss queue and slot requests
// ============================================================================

module ptw_slice_in
  import ptw_pkg::*;
#(
  parameter int WALKERS     = 8,
  parameter int WALKER_IX_W = $clog2(WALKERS)
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  // request lane
  input  logic                   in_valid,
  input  logic                   in_slot,
  input  logic [1:0]             in_port,
  input  logic [SREQ_W-1:0]      in_data,

  // slot requests
  output logic                   slot_req,
  output logic [1:0]             slot_port,
  output logic                   slot_rsp,
  input  logic                   generic_want,

  // item for the SRAM cycle
  output logic                   lane_fresh,
  output logic                   lane_entry_item,
  output logic                   lane_relook,
  output logic                   lane_response,
  output logic                   lane_sram_free,
  output logic [3:0]             lane_entry,
  output logic [1:0]             lane_port,
  output logic [SREQ_W-1:0]      lane_data,
  output logic [WALKER_IX_W-1:0] lane_walker,
  output logic                   lane_promoted,

  // outcome of the item in the hit register
  input  logic                   done_fresh,
  input  logic                   done_entry_item,
  input  logic                   done_relook,
  input  logic [3:0]             done_entry,
  input  logic [1:0]             done_port,
  input  logic [SREQ_W-1:0]      done_data,
  input  logic                   done_hit,
  input  logic                   done_sent,
  input  logic                   decide_join,
  input  logic                   decide_wait,
  input  logic [WALKER_IX_W-1:0] decide_walker,

  // walkers
  input  logic [WALKERS-1:0]     walker_busy,
  input  logic [WALKERS-1:0]     walker_done,
  input  logic [WALKERS-1:0]     walker_fill_need,
  input  logic [4:0]             free_count,
  output logic [WALKERS-1:0]     walker_waiters,
  output logic                   waiting_any,
  output logic [4:0]             promoted_count
);

  localparam int ENTRIES = 16;
  localparam int TICKETS = 4;

  // --------------------------------------------------------------------------
  // Entry states
  // --------------------------------------------------------------------------
  typedef enum logic [2:0] {
    FREE        = 3'd0,
    NEED_WALKER = 3'd1,
    NEED_LOOKUP = 3'd2,
    ON_WALKER   = 3'd3,
    WAIT_RETIRE = 3'd4
  } entry_state_t;

  entry_state_t               state    [ENTRIES];
  logic [WALKER_IX_W-1:0]     walker   [ENTRIES];
  logic [ENTRIES-1:0]         promoted;
  logic [ENTRIES-1:0]         in_lane;
  logic [SREQ_W-1:0]          payload  [ENTRIES];
  logic [1:0]                 port     [ENTRIES];

  logic [2**WALKER_IX_W-1:0]  busy_wide;
  logic [2**WALKER_IX_W-1:0]  done_wide;
  logic [2**WALKER_IX_W-1:0]  filled_wide;

  assign busy_wide   = (2**WALKER_IX_W)'(walker_busy);
  assign done_wide   = (2**WALKER_IX_W)'(walker_done);
  assign filled_wide = (2**WALKER_IX_W)'(walker_done & ~walker_fill_need);

  // --------------------------------------------------------------------------
  // Boundary registers
  // --------------------------------------------------------------------------
  logic                       in_valid_q;
  logic                       in_slot_q;
  logic [1:0]                 in_port_q;
  logic [SREQ_W-1:0]          in_data_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid_q <= 1'b0;
      in_slot_q  <= 1'b0;
    end else begin
      in_valid_q <= in_valid;
      in_slot_q  <= in_slot;
    end
  end

  always_ff @(posedge clk) begin
    in_port_q <= in_port;
    in_data_q <= in_data;
  end

  // --------------------------------------------------------------------------
  // Slot tickets
  // --------------------------------------------------------------------------
  logic                       ticket_generic [TICKETS];
  logic [3:0]                 ticket_entry   [TICKETS];
  logic [1:0]                 ticket_head;
  logic [1:0]                 ticket_tail;
  logic [2:0]                 ticket_count;
  logic [2:0]                 generic_count;
  logic                       ticket_pop;
  logic                       ticket_push;
  logic                       push_generic;
  logic                       prefer_generic;

  logic [ENTRIES-1:0]         need_slot;
  logic                       ask_any;
  logic [3:0]                 ask_entry;
  logic                       ask_generic;

  assign ticket_pop = in_slot_q && ticket_count != 3'd0;

  // A walk's waiter asks for its response slot only once the walk's cache fill
  // is written, or the walk ended without one, so that the fill is in the
  // cache before the response leaves (Specification, Section 6).
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      need_slot[e] = !in_lane[e]
                  && (state[e] == NEED_LOOKUP
                  || (state[e] == ON_WALKER && filled_wide[walker[e]]));
    end
  end

  ptw_rr_arbiter #(
    .N (ENTRIES)
  ) u_slot_arbiter (
    .clk     (clk),
    .reset   (reset),
    .request (need_slot),
    .advance (ticket_push && !push_generic),
    .any     (ask_any),
    .index   (ask_entry)
  );

  // Generic slots alternate with entry slots, two of them outstanding at most.
  assign ask_generic  = generic_want && generic_count < 3'd2;
  assign ticket_push  = ticket_count < 3'(TICKETS) && (ask_generic || ask_any);
  assign push_generic = ask_generic && (!ask_any || prefer_generic);

  always_ff @(posedge clk) begin
    if (reset) begin
      ticket_head    <= 2'd0;
      ticket_tail    <= 2'd0;
      ticket_count   <= 3'd0;
      generic_count  <= 3'd0;
      prefer_generic <= 1'b0;
      slot_req       <= 1'b0;
      slot_rsp       <= 1'b0;
      slot_port      <= 2'd0;
    end else begin
      ticket_count  <= ticket_count + {2'd0, ticket_push} - {2'd0, ticket_pop};
      generic_count <= generic_count + {2'd0, ticket_push && push_generic}
                                     - {2'd0, ticket_pop && ticket_generic[ticket_head]};
      if (ticket_pop) begin
        ticket_head <= ticket_head + 2'd1;
      end
      if (ticket_push) begin
        ticket_tail    <= ticket_tail + 2'd1;
        prefer_generic <= !push_generic;
      end
      slot_req  <= ticket_push;
      slot_rsp  <= ticket_push && !push_generic;
      slot_port <= ticket_push && !push_generic ? port[ask_entry] : 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (ticket_push) begin
      ticket_generic[ticket_tail] <= push_generic;
      ticket_entry[ticket_tail]   <= ask_entry;
    end
  end

  // --------------------------------------------------------------------------
  // Lane item
  // --------------------------------------------------------------------------
  logic [3:0] head_entry;

  assign head_entry      = ticket_entry[ticket_head];
  assign lane_fresh      = in_valid_q;
  assign lane_entry_item = ticket_pop && !ticket_generic[ticket_head];
  assign lane_relook     = lane_entry_item && state[head_entry] == NEED_LOOKUP;
  assign lane_response   = lane_entry_item && state[head_entry] == ON_WALKER;
  assign lane_sram_free  = ticket_pop && !lane_relook;
  assign lane_entry      = head_entry;
  assign lane_port       = in_valid_q ? in_port_q : port[head_entry];
  assign lane_data       = in_valid_q ? in_data_q : payload[head_entry];
  assign lane_walker     = walker[head_entry];
  assign lane_promoted   = promoted[head_entry];

  // --------------------------------------------------------------------------
  // Promotion of waiting misses
  // --------------------------------------------------------------------------
  logic [ENTRIES-1:0] waiting;
  logic               promote_any;
  logic [3:0]         promote_entry;
  logic               promote;

  always_comb begin
    promoted_count = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      waiting[e]     = state[e] == NEED_WALKER;
      promoted_count = promoted_count + {4'd0, state[e] == NEED_LOOKUP && promoted[e]};
    end
  end

  ptw_rr_arbiter #(
    .N (ENTRIES)
  ) u_promote_arbiter (
    .clk     (clk),
    .reset   (reset),
    .request (waiting),
    .advance (promote),
    .any     (promote_any),
    .index   (promote_entry)
  );

  assign waiting_any = |waiting;
  assign promote     = promote_any && free_count > promoted_count;

  // --------------------------------------------------------------------------
  // Entry updates
  // --------------------------------------------------------------------------
  logic                   free_any;
  logic [3:0]             free_entry;
  logic                   insert;
  entry_state_t           decided;

  always_comb begin
    free_any   = 1'b0;
    free_entry = 4'd0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (state[e] == FREE) begin
        free_any   = 1'b1;
        free_entry = 4'(e);
      end
    end
  end

  assign insert  = done_fresh && !done_hit && free_any;
  assign decided = decide_join ? ON_WALKER
                 : decide_wait ? WAIT_RETIRE
                 : NEED_WALKER;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic              entry_clk;
    logic [SREQ_W-1:0] entry_data;
    logic [1:0]        entry_port;

    always_ff @(posedge clk) begin
      if (reset) begin
        state[e]    <= FREE;
        walker[e]   <= '0;
        promoted[e] <= 1'b0;
        in_lane[e]  <= 1'b0;
      end else begin
        if (done_entry_item && done_entry == 4'(e)) begin
          in_lane[e] <= 1'b0;
          if (done_relook && !done_hit) begin
            state[e]    <= decided;
            walker[e]   <= decide_walker;
            promoted[e] <= 1'b0;
          end else if (done_sent) begin
            state[e]    <= FREE;
            promoted[e] <= 1'b0;
          end
        end else if (insert && free_entry == 4'(e)) begin
          state[e]  <= decided;
          walker[e] <= decide_walker;
        end else if (promote && promote_entry == 4'(e)) begin
          state[e]    <= NEED_LOOKUP;
          promoted[e] <= 1'b1;
        end else if (state[e] == WAIT_RETIRE
                     && !(busy_wide[walker[e]] && done_wide[walker[e]])) begin
          state[e] <= NEED_LOOKUP;
        end
        if (ticket_push && !push_generic && ask_entry == 4'(e)) begin
          in_lane[e] <= 1'b1;
        end
      end
    end

    ptw_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (insert && free_entry == 4'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= done_data;
      entry_port <= done_port;
    end

    assign payload[e] = entry_data;
    assign port[e]    = entry_port;
  end

  // --------------------------------------------------------------------------
  // Waiters of each walker
  // --------------------------------------------------------------------------
  always_comb begin
    for (int w = 0; w < WALKERS; w++) begin
      walker_waiters[w] = 1'b0;
      for (int e = 0; e < ENTRIES; e++) begin
        if (state[e] == ON_WALKER && walker[e] == WALKER_IX_W'(w)) begin
          walker_waiters[w] = 1'b1;
        end
      end
    end
  end

endmodule
