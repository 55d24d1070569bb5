// ============================================================================
// ptw_slice_out.sv : response merge and output registers
// ============================================================================

module ptw_slice_out
  import ptw_pkg::*;
#(
  parameter int WALKERS     = 8,
  parameter int WALKER_IX_W = $clog2(WALKERS)
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic [1:0]             slice_id,

  // hit register
  input  logic                   hit_fresh,
  input  logic                   hit_relook,
  input  logic                   hit_response,
  input  logic [1:0]             hit_port,
  input  logic [TAG_W-1:0]       hit_tag,
  input  logic [CTX_W-1:0]       hit_ctx,
  input  logic [ACC_W-1:0]       hit_access,
  input  logic [WALKER_IX_W-1:0] hit_walker,
  input  logic                   hit,
  input  logic [47:0]            hit_pte,

  // walk results
  input  logic [WALKERS-1:0]     walker_done,
  input  logic [WALKERS-1:0]     walker_fill_need,
  input  logic [WALKERS*64-1:0]  walker_pte,
  input  logic [WALKERS*2-1:0]   walker_status,
  output logic                   sent,

  // response lane
  output logic                   out_valid,
  output logic [1:0]             out_port,
  output logic [RSP_W-1:0]       out_data,
  output logic                   in_credit
);

  logic             walk_done;
  logic             hit_sent;
  logic             walk_sent;
  logic [47:0]      walk_pte;
  logic [1:0]       walk_status;
  logic [35:0]      ppn;
  logic [11:0]      attributes;
  logic             translated;
  logic [1:0]       status;
  logic [RSP_W-1:0] response;
  logic             out_clk;

  // --------------------------------------------------------------------------
  // Merge
  // --------------------------------------------------------------------------
  always_comb begin
    walk_done   = 1'b0;
    walk_pte    = '0;
    walk_status = ST_OK;
    for (int w = 0; w < WALKERS; w++) begin
      if (hit_walker == WALKER_IX_W'(w)) begin
        walk_done   = walker_done[w] && !walker_fill_need[w];
        walk_pte    = {walker_pte[w*64 + 52 +: 12], walker_pte[w*64 + 12 +: 36]};
        walk_status = walker_status[w*2 +: 2];
      end
    end
  end

  // A walk response goes out only while its walker still holds a result whose
  // cache fill is written, so a walk that was dropped and has ended again
  // since the slot was asked for waits for its new fill.
  assign hit_sent  = (hit_fresh || hit_relook) && hit;
  assign walk_sent = hit_response && walk_done;
  assign sent      = hit_sent || walk_sent;

  // Faults carry no page number or attributes.
  assign translated = hit_sent || walk_status == ST_OK;
  assign status     = hit_sent ? ST_OK : walk_status;
  assign ppn        = !translated ? 36'd0 : hit_sent ? hit_pte[35:0]  : walk_pte[35:0];
  assign attributes = !translated ? 12'd0 : hit_sent ? hit_pte[47:36] : walk_pte[47:36];

  always_comb begin
    response                                 = '0;
    response[RSP_TAG_LSB    +: TAG_W] = hit_tag;
    response[RSP_PPN_LSB    +: 36]    = ppn;
    response[RSP_ATTR_LSB   +: 12]    = attributes;
    response[RSP_STATUS_LSB +: 2]     = status;
    response[RSP_HIT_LSB]             = hit_sent;
    response[RSP_SLICE_LSB  +: 2]     = slice_id;
    response[RSP_ACC_LSB    +: ACC_W] = hit_access;
    response[RSP_CTX_LSB    +: CTX_W] = hit_ctx;
  end

  // --------------------------------------------------------------------------
  // Output registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      in_credit <= 1'b0;
    end else begin
      out_valid <= sent;
      in_credit <= sent;
    end
  end

  ptw_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (sent),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_port <= hit_port;
    out_data <= response;
  end

endmodule
