// ============================================================================
// ptw_walk_sched.sv : miss allocation, merge and table fetches
// ============================================================================

module ptw_walk_sched
  import ptw_pkg::*;
#(
  parameter int WALKERS     = 8,
  parameter int WALKER_IX_W = $clog2(WALKERS)
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_en,
  input  logic [1:0]                 slice_id,

  // miss in the hit register
  input  logic                       miss_valid,
  input  logic [CTX_W+33:0]          miss_page,
  input  logic                       miss_promoted,
  input  logic                       waiting_any,
  input  logic [4:0]                 promoted_count,
  output logic                       decide_join,
  output logic                       decide_wait,
  output logic [WALKER_IX_W-1:0]     decide_walker,
  output logic [4:0]                 free_count,

  // walker control and status
  input  logic [WALKERS-1:0]         drop,
  input  logic [WALKERS-1:0]         fill_written,
  input  logic [WALKERS-1:0]         walker_waiters,
  output logic [WALKERS-1:0]         walker_busy,
  output logic [WALKERS-1:0]         walker_done,
  output logic [WALKERS-1:0]         walker_dropped,
  output logic [WALKERS-1:0]         walker_fill_need,
  output logic [WALKERS*CTX_W-1:0]   walker_ctx,
  output logic [WALKERS*34-1:0]      walker_vpn,
  output logic [WALKERS*64-1:0]      walker_pte,
  output logic [WALKERS*2-1:0]       walker_status,

  // table fetches
  output logic                       fetch_valid,
  output logic                       fetch_ctx,
  output logic [WALKER_ID_W-1:0]     fetch_walker,
  output logic [PA_W-4:0]            fetch_addr,
  input  logic                       fetch_credit,
  input  logic                       fill_valid,
  input  logic [WALKER_ID_W-1:0]     fill_walker,
  input  logic                       fill_error,
  input  logic [63:0]                fill_data
);

  logic [WALKERS-1:0]         start;
  logic [WALKERS-1:0]         fetch_want;
  logic [WALKERS-1:0]         fetch_root;
  logic [WALKERS*45-1:0]      fetch_address;
  logic [WALKERS-1:0]         fetch_grant;
  logic [WALKERS-1:0]         walker_fill;

  logic                       fill_valid_q;
  logic [WALKER_ID_W-1:0]     fill_walker_q;
  logic                       fill_error_q;
  logic [63:0]                fill_data_q;
  logic                       credit_q;

  logic [CTX_W-1:0]           miss_ctx;
  logic [33:0]                miss_vpn;
  logic [1:0]                 miss_low;

  // --------------------------------------------------------------------------
  // Fill boundary register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      fill_valid_q <= 1'b0;
      credit_q     <= 1'b0;
    end else begin
      fill_valid_q <= fill_valid;
      credit_q     <= fetch_credit;
    end
  end

  always_ff @(posedge clk) begin
    fill_walker_q <= fill_walker;
    fill_error_q  <= fill_error;
    fill_data_q   <= fill_data;
  end

  // --------------------------------------------------------------------------
  // Miss decision
  // --------------------------------------------------------------------------
  logic [WALKERS-1:0]     page_match;
  logic [WALKERS-1:0]     join_match;
  logic [WALKERS-1:0]     wait_match;
  logic                   free_any;
  logic [WALKER_IX_W-1:0] free_index;
  logic [WALKER_IX_W-1:0] match_index;
  logic                   allocate_ok;
  logic                   allocate;

  assign miss_ctx = miss_page[34 +: CTX_W];
  assign miss_vpn = miss_page[0 +: 34];
  assign miss_low = low_bits_of(slice_id, miss_vpn);

  always_comb begin
    free_count  = '0;
    free_any    = 1'b0;
    free_index  = '0;
    match_index = '0;
    for (int w = WALKERS - 1; w >= 0; w--) begin
      page_match[w] = walker_busy[w]
                   && walker_ctx[w*CTX_W +: CTX_W] == miss_ctx
                   && walker_vpn[w*34 +: 34] == miss_vpn;
      if (!walker_busy[w]) begin
        free_any   = 1'b1;
        free_index = WALKER_IX_W'(w);
      end
      if (page_match[w]) begin
        match_index = WALKER_IX_W'(w);
      end
    end
    for (int w = 0; w < WALKERS; w++) begin
      free_count = free_count + {4'd0, !walker_busy[w]};
    end
  end

  // Waiting misses keep one free walker each for their own look-up again.
  assign allocate_ok = miss_promoted ? free_any
                                     : !waiting_any && free_count > promoted_count;
  assign join_match  = page_match & ~walker_done;
  assign wait_match  = page_match & walker_done;
  assign allocate    = !(|page_match) && allocate_ok && free_any;

  assign decide_join   = |join_match || allocate;
  assign decide_wait   = |wait_match;
  assign decide_walker = |page_match ? match_index : free_index;

  always_comb begin
    for (int w = 0; w < WALKERS; w++) begin
      start[w] = miss_valid && allocate && free_index == WALKER_IX_W'(w);
    end
  end

  // --------------------------------------------------------------------------
  // Walkers
  // --------------------------------------------------------------------------
  for (genvar w = 0; w < WALKERS; w++) begin : g_walker
    assign walker_fill[w] = fill_valid_q && fill_walker_q == WALKER_ID_W'(w);

    ptw_walker u_walker (
      .clk           (clk),
      .reset         (reset),
      .scan_en       (scan_en),
      .start         (start[w]),
      .start_ctx     (miss_ctx),
      .start_vpn     (miss_vpn),
      .start_low     (miss_low),
      .drop          (drop[w]),
      .fill_written  (fill_written[w]),
      .waiters       (walker_waiters[w]),
      .fetch_want    (fetch_want[w]),
      .fetch_root    (fetch_root[w]),
      .fetch_address (fetch_address[w*45 +: 45]),
      .fetch_grant   (fetch_grant[w]),
      .fill          (walker_fill[w]),
      .fill_error    (fill_error_q),
      .fill_data     (fill_data_q),
      .busy          (walker_busy[w]),
      .done          (walker_done[w]),
      .dropped       (walker_dropped[w]),
      .fill_need     (walker_fill_need[w]),
      .ctx           (walker_ctx[w*CTX_W +: CTX_W]),
      .vpn           (walker_vpn[w*34 +: 34]),
      .pte           (walker_pte[w*64 +: 64]),
      .status        (walker_status[w*2 +: 2])
    );
  end

  // --------------------------------------------------------------------------
  // Fetch arbitration and credits
  // --------------------------------------------------------------------------
  logic [1:0]             credits;
  logic                   pick_any;
  logic [WALKER_IX_W-1:0] pick;
  logic                   issue;

  ptw_rr_arbiter #(
    .N (WALKERS)
  ) u_fetch_arbiter (
    .clk     (clk),
    .reset   (reset),
    .request (fetch_want),
    .advance (issue),
    .any     (pick_any),
    .index   (pick)
  );

  assign issue = pick_any && credits != 2'd0;

  always_comb begin
    for (int w = 0; w < WALKERS; w++) begin
      fetch_grant[w] = issue && pick == WALKER_IX_W'(w);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      credits     <= 2'd2;
      fetch_valid <= 1'b0;
    end else begin
      credits     <= credits - {1'b0, issue} + {1'b0, credit_q};
      fetch_valid <= issue;
    end
  end

  logic            fetch_clk;
  logic            pick_root;
  logic [PA_W-4:0] pick_address;

  always_comb begin
    pick_root    = 1'b0;
    pick_address = '0;
    for (int w = 0; w < WALKERS; w++) begin
      if (pick == WALKER_IX_W'(w)) begin
        pick_root    = fetch_root[w];
        pick_address = fetch_address[w*45 +: 45];
      end
    end
  end

  ptw_clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    fetch_ctx    <= pick_root;
    fetch_walker <= WALKER_ID_W'(pick);
    fetch_addr   <= pick_address;
  end

endmodule
