// ============================================================================
// ptw_slice.sv : walker slice, one hardened partition
// ============================================================================

module ptw_slice
  import ptw_pkg::*;
#(
  parameter int WALKERS = 12
) (
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic [1:0]             slice_id,
  input  logic                   scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]             scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]             scan_out,

  // request lane
  input  logic                   in_valid,
  input  logic                   in_slot,
  input  logic [1:0]             in_port,
  input  logic [SREQ_W-1:0]      in_data,
  output logic                   in_credit,

  // slot requests
  output logic                   slot_req,
  output logic [1:0]             slot_port,
  output logic                   slot_rsp,

  // response lane
  output logic                   out_valid,
  output logic [1:0]             out_port,
  output logic [RSP_W-1:0]       out_data,

  // table fetches and context reads
  output logic                   fetch_valid,
  output logic                   fetch_ctx,
  output logic [WALKER_ID_W-1:0] fetch_walker,
  output logic [PA_W-4:0]        fetch_addr,
  input  logic                   fetch_credit,
  input  logic                   fill_valid,
  input  logic [WALKER_ID_W-1:0] fill_walker,
  input  logic                   fill_error,
  input  logic [63:0]            fill_data,

  // shootdowns
  input  logic                   sd_valid,
  input  logic [SD_W-1:0]        sd_data,
  output logic                   sd_applied,
  output logic                   sd_drained,
  output logic                   sweep_done
);

  localparam int WALKER_IX_W = $clog2(WALKERS);

  // --------------------------------------------------------------------------
  // Reset and slice number
  // --------------------------------------------------------------------------
  logic       reset;
  logic [1:0] slice;

  always_ff @(posedge core_clk) begin
    reset <= !core_rst_n;
    slice <= slice_id;
  end

  // Chains are stitched after placement.
  assign scan_out = 4'd0;

  // --------------------------------------------------------------------------
  // Connections
  // --------------------------------------------------------------------------
  logic                       lane_fresh;
  logic                       lane_entry_item;
  logic                       lane_relook;
  logic                       lane_response;
  logic                       lane_sram_free;
  logic [3:0]                 lane_entry;
  logic [1:0]                 lane_port;
  logic [SREQ_W-1:0]          lane_data;
  logic [WALKER_IX_W-1:0]     lane_walker;
  logic                       lane_promoted;

  logic                       hit_fresh;
  logic                       hit_entry_item;
  logic                       hit_relook;
  logic                       hit_response;
  logic [3:0]                 hit_entry;
  logic [1:0]                 hit_port;
  logic [SREQ_W-1:0]          hit_data;
  logic [WALKER_IX_W-1:0]     hit_walker;
  logic                       hit_promoted;
  logic                       hit;
  logic [47:0]                hit_pte;
  logic                       sent;

  logic                       decide_join;
  logic                       decide_wait;
  logic [WALKER_IX_W-1:0]     decide_walker;
  logic [4:0]                 free_count;
  logic                       waiting_any;
  logic [4:0]                 promoted_count;
  logic                       generic_want;

  logic [WALKERS-1:0]         walker_busy;
  logic [WALKERS-1:0]         walker_done;
  logic [WALKERS-1:0]         walker_dropped;
  logic [WALKERS-1:0]         walker_fill_need;
  logic [WALKERS-1:0]         walker_waiters;
  logic [WALKERS*CTX_W-1:0]   walker_ctx;
  logic [WALKERS*34-1:0]      walker_vpn;
  logic [WALKERS*64-1:0]      walker_pte;
  logic [WALKERS*2-1:0]       walker_status;
  logic [WALKERS-1:0]         drop;
  logic [WALKERS-1:0]         fill_hold;
  logic [7:0]                 fill_set;
  logic                       fill_set_pending;
  logic [WALKERS-1:0]         fill_written;

  logic                       sd_active;
  logic [1:0]                 sd_scope;
  logic [CTX_W-1:0]           sd_ctx;
  logic [33:0]                sd_vpn;
  logic                       sd_page_here;
  logic                       inv_want;
  logic                       inv_write;
  logic [7:0]                 inv_set;
  logic [WAYS-1:0]            inv_ways;
  logic                       inv_take;
  logic                       inv_read_done;
  logic [7:0]                 inv_read_set;
  logic [WAYS-1:0]            inv_read_match;

  // --------------------------------------------------------------------------
  // Request lane and miss queue
  // --------------------------------------------------------------------------
  ptw_slice_in #(
    .WALKERS (WALKERS)
  ) u_in (
    .clk             (core_clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .in_valid        (in_valid),
    .in_slot         (in_slot),
    .in_port         (in_port),
    .in_data         (in_data),
    .slot_req        (slot_req),
    .slot_port       (slot_port),
    .slot_rsp        (slot_rsp),
    .generic_want    (generic_want),
    .lane_fresh      (lane_fresh),
    .lane_entry_item (lane_entry_item),
    .lane_relook     (lane_relook),
    .lane_response   (lane_response),
    .lane_sram_free  (lane_sram_free),
    .lane_entry      (lane_entry),
    .lane_port       (lane_port),
    .lane_data       (lane_data),
    .lane_walker     (lane_walker),
    .lane_promoted   (lane_promoted),
    .done_fresh      (hit_fresh),
    .done_entry_item (hit_entry_item),
    .done_relook     (hit_relook),
    .done_entry      (hit_entry),
    .done_port       (hit_port),
    .done_data       (hit_data),
    .done_hit        (hit),
    .done_sent       (sent),
    .decide_join     (decide_join),
    .decide_wait     (decide_wait),
    .decide_walker   (decide_walker),
    .walker_busy     (walker_busy),
    .walker_done     (walker_done),
    .walker_fill_need (walker_fill_need),
    .free_count      (free_count),
    .walker_waiters  (walker_waiters),
    .waiting_any     (waiting_any),
    .promoted_count  (promoted_count)
  );

  // --------------------------------------------------------------------------
  // Walk cache
  // --------------------------------------------------------------------------
  ptw_wc_pipe #(
    .WALKERS (WALKERS)
  ) u_pipe (
    .clk              (core_clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .sweep_done       (sweep_done),
    .lane_fresh       (lane_fresh),
    .lane_entry_item  (lane_entry_item),
    .lane_relook      (lane_relook),
    .lane_response    (lane_response),
    .lane_sram_free   (lane_sram_free),
    .lane_entry       (lane_entry),
    .lane_port        (lane_port),
    .lane_data        (lane_data),
    .lane_walker      (lane_walker),
    .lane_promoted    (lane_promoted),
    .hit_fresh        (hit_fresh),
    .hit_entry_item   (hit_entry_item),
    .hit_relook       (hit_relook),
    .hit_response     (hit_response),
    .hit_entry        (hit_entry),
    .hit_port         (hit_port),
    .hit_data         (hit_data),
    .hit_walker       (hit_walker),
    .hit_promoted     (hit_promoted),
    .hit              (hit),
    .hit_pte          (hit_pte),
    .sd_active        (sd_active),
    .sd_scope         (sd_scope),
    .sd_ctx           (sd_ctx),
    .sd_vpn           (sd_vpn),
    .sd_page_here     (sd_page_here),
    .inv_want         (inv_want),
    .inv_write        (inv_write),
    .inv_set          (inv_set),
    .inv_ways         (inv_ways),
    .inv_take         (inv_take),
    .inv_read_done    (inv_read_done),
    .inv_read_set     (inv_read_set),
    .inv_read_match   (inv_read_match),
    .walker_fill_need (walker_fill_need),
    .fill_hold        (fill_hold),
    .fill_set         (fill_set),
    .fill_set_pending (fill_set_pending),
    .walker_ctx       (walker_ctx),
    .walker_vpn       (walker_vpn),
    .walker_pte       (walker_pte),
    .fill_written     (fill_written),
    .generic_want     (generic_want)
  );

  // --------------------------------------------------------------------------
  // Walkers
  // --------------------------------------------------------------------------
  ptw_walk_sched #(
    .WALKERS (WALKERS)
  ) u_sched (
    .clk              (core_clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .slice_id         (slice),
    .miss_valid       ((hit_fresh || hit_relook) && !hit),
    .miss_page        (hit_data[SREQ_VPN_LSB +: 43]),
    .miss_promoted    (hit_relook && hit_promoted),
    .waiting_any      (waiting_any),
    .promoted_count   (promoted_count),
    .decide_join      (decide_join),
    .decide_wait      (decide_wait),
    .decide_walker    (decide_walker),
    .free_count       (free_count),
    .drop             (drop),
    .fill_written     (fill_written),
    .walker_waiters   (walker_waiters),
    .walker_busy      (walker_busy),
    .walker_done      (walker_done),
    .walker_dropped   (walker_dropped),
    .walker_fill_need (walker_fill_need),
    .walker_ctx       (walker_ctx),
    .walker_vpn       (walker_vpn),
    .walker_pte       (walker_pte),
    .walker_status    (walker_status),
    .fetch_valid      (fetch_valid),
    .fetch_ctx        (fetch_ctx),
    .fetch_walker     (fetch_walker),
    .fetch_addr       (fetch_addr),
    .fetch_credit     (fetch_credit),
    .fill_valid       (fill_valid),
    .fill_walker      (fill_walker),
    .fill_error       (fill_error),
    .fill_data        (fill_data)
  );

  // --------------------------------------------------------------------------
  // Shootdowns
  // --------------------------------------------------------------------------
  ptw_slice_sd #(
    .WALKERS (WALKERS)
  ) u_sd (
    .clk              (core_clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .slice_id         (slice),
    .sd_valid         (sd_valid),
    .sd_data          (sd_data),
    .sd_applied       (sd_applied),
    .sd_drained       (sd_drained),
    .sd_active        (sd_active),
    .sd_scope         (sd_scope),
    .sd_ctx           (sd_ctx),
    .sd_vpn           (sd_vpn),
    .sd_page_here     (sd_page_here),
    .walker_busy      (walker_busy),
    .walker_done      (walker_done),
    .walker_dropped   (walker_dropped),
    .walker_waiters   (walker_waiters),
    .walker_ctx       (walker_ctx),
    .walker_vpn       (walker_vpn),
    .drop             (drop),
    .fill_hold        (fill_hold),
    .fill_set         (fill_set),
    .fill_set_pending (fill_set_pending),
    .inv_want         (inv_want),
    .inv_write        (inv_write),
    .inv_set          (inv_set),
    .inv_ways         (inv_ways),
    .inv_take         (inv_take),
    .inv_read_done    (inv_read_done),
    .inv_read_set     (inv_read_set),
    .inv_read_match   (inv_read_match)
  );

  // --------------------------------------------------------------------------
  // Responses
  // --------------------------------------------------------------------------
  ptw_slice_out #(
    .WALKERS (WALKERS)
  ) u_out (
    .clk           (core_clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .slice_id      (slice),
    .hit_fresh     (hit_fresh),
    .hit_relook    (hit_relook),
    .hit_response  (hit_response),
    .hit_port      (hit_port),
    .hit_tag       (hit_data[SREQ_TAG_LSB +: TAG_W]),
    .hit_ctx       (hit_data[SREQ_CTX_LSB +: CTX_W]),
    .hit_access    (hit_data[SREQ_ACC_LSB +: ACC_W]),
    .hit_walker    (hit_walker),
    .hit           (hit),
    .hit_pte       (hit_pte),
    .walker_done   (walker_done),
    .walker_fill_need (walker_fill_need),
    .walker_pte    (walker_pte),
    .walker_status (walker_status),
    .sent          (sent),
    .out_valid     (out_valid),
    .out_port      (out_port),
    .out_data      (out_data),
    .in_credit     (in_credit)
  );

endmodule
