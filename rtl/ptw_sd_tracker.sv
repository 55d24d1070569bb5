// ============================================================================
// ptw_sd_tracker.sv : outstanding shootdowns, broadcast and completion
// ============================================================================

module ptw_sd_tracker
  import ptw_pkg::*;
#(
  parameter int BUFFER_W = 4
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  // Intake from the configuration decoder
  input  logic                             push,
  input  logic [1:0]                       push_scope,
  input  logic [CTX_W-1:0]                 push_ctx,
  input  logic [VPN_W-1:0]                 push_vpn,
  input  logic [7:0]                       push_id,
  output logic                             full,
  output logic [3:0]                       held,

  // Slices
  output logic                             sd_valid,
  output logic [SD_W-1:0]                  sd_data,
  input  logic [SLICES-1:0]                sd_applied,
  input  logic [SLICES-1:0]                sd_drained,

  // Response drain
  input  logic [PORTS-1:0][BUFFER_W-1:0]   buffered,
  input  logic [PORTS-1:0]                 rsp_valid,
  input  logic [PORTS-1:0]                 handover,

  // Broadcast and acknowledgments
  output logic                             inv_valid,
  output logic [INV_W-1:0]                 inv_data,
  output logic [3:0]                       awaiting,
  input  logic                             all_acked,

  // Completion
  output logic                             done_valid,
  output logic [SEQ_W-1:0]                 done_seq,
  output logic [7:0]                       done_id,
  input  logic                             done_taken
);

  localparam int SCOPE_W = 2 + CTX_W + VPN_W;
  localparam int ENTRY_W = 8 + SCOPE_W;

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------
  // An entry holds the packet id above the scope, context and page. Sequence
  // numbers follow the entry order, so they are counted at the oldest entry
  // and at the one being sent rather than stored.
  logic [3:0]                           head_q;
  logic [3:0]                           tail_q;
  logic [3:0]                           sent_q;
  logic [SEQ_W-1:0]                     head_seq_q;
  logic [SEQ_W-1:0]                     sent_seq_q;
  logic [SD_SLOTS-1:0][ENTRY_W-1:0]     entry;
  logic [3:0]                           count;
  logic                                 take;

  assign count = tail_q - head_q;
  assign full  = (count == 4'(SD_SLOTS));
  assign held  = count;
  assign take  = push & ~full;

  for (genvar i = 0; i < SD_SLOTS; i++) begin : gen_entry
    logic               entry_clk;
    logic [ENTRY_W-1:0] word;

    assign entry[i] = word;

    ptw_clock_gate u_gate (
      .clk         (clk),
      .enable      (take & (tail_q[2:0] == 3'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= {push_id, push_scope, push_ctx, push_vpn};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_q <= '0;
    end else if (take) begin
      tail_q <= tail_q + 4'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Notice to the slices
  // --------------------------------------------------------------------------
  // One shootdown at a time goes to the slices, and the next one follows its
  // broadcast.
  logic                          busy_q;
  logic                          draining_q;
  logic [SLICES-1:0]             applied_q;
  logic [SLICES-1:0]             applied;
  logic [PORTS-1:0][BUFFER_W:0]  pending_q;
  logic                          drained_out;
  logic [ENTRY_W-1:0]            current;
  logic                          start;
  logic                          finish;

  assign current  = entry[sent_q[2:0]];
  assign start    = ~busy_q & (sent_q != tail_q);
  assign applied  = applied_q | sd_applied;
  assign sd_valid = start;
  assign sd_data  = {sent_seq_q, current[SCOPE_W-1:0]};

  always_comb begin
    drained_out = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      drained_out = drained_out & (pending_q[p] == '0);
    end
  end

  assign finish = draining_q & drained_out;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q     <= 1'b0;
      draining_q <= 1'b0;
      applied_q  <= '0;
      sent_q     <= '0;
      sent_seq_q <= '0;
    end else if (start) begin
      busy_q    <= 1'b1;
      applied_q <= '0;
    end else if (finish) begin
      busy_q     <= 1'b0;
      draining_q <= 1'b0;
      sent_q     <= sent_q + 4'd1;
      sent_seq_q <= sent_seq_q + SEQ_W'(1);
    end else if (busy_q & ~draining_q) begin
      applied_q  <= applied;
      draining_q <= &applied;
    end
  end

  // --------------------------------------------------------------------------
  // Response drain
  // --------------------------------------------------------------------------
  // Responses written into a port buffer before the last slice applied the
  // shootdown must be handed over at their pin before it is broadcast.
  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (!rst_n) begin
        pending_q[p] <= '0;
      end else if (busy_q & ~draining_q & (&applied)) begin
        pending_q[p] <= (BUFFER_W + 1)'(buffered[p]) + (BUFFER_W + 1)'(rsp_valid[p])
                      - (BUFFER_W + 1)'(handover[p]);
      end else if (handover[p] & (pending_q[p] != '0)) begin
        pending_q[p] <= pending_q[p] - (BUFFER_W + 1)'(1);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Broadcast
  // --------------------------------------------------------------------------
  logic                     inv_valid_q;
  logic                     inv_clk;
  logic [ENTRY_W+SEQ_W-1:0] inv_entry_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inv_valid_q <= 1'b0;
    end else begin
      inv_valid_q <= finish;
    end
  end

  ptw_clock_gate u_inv_gate (
    .clk         (clk),
    .enable      (finish),
    .test_enable (scan_en),
    .gated_clk   (inv_clk)
  );

  always_ff @(posedge inv_clk) begin
    inv_entry_q <= {current[ENTRY_W-1 -: 8], sd_data};
  end

  assign inv_valid = inv_valid_q;
  assign inv_data  = {{(INV_W - ENTRY_W - SEQ_W){1'b0}}, inv_entry_q};

  // --------------------------------------------------------------------------
  // Completion
  // --------------------------------------------------------------------------
  // The count of broadcasts awaiting completion moves with the acknowledgment
  // counters, and the acknowledgment check is registered, so completion rests
  // for one cycle after each completion while that check catches up. The
  // sequence number of the oldest entry moves on in that rest cycle, which
  // keeps cfg_out_ready off its enable.
  logic [3:0]               awaiting_q;
  logic [SLICES-1:0][3:0]   drained_ptr_q;
  logic                     rest_q;
  logic                     drained_all;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      awaiting_q    <= '0;
      drained_ptr_q <= '0;
      head_q        <= '0;
      head_seq_q    <= '0;
      rest_q        <= 1'b0;
    end else begin
      awaiting_q <= awaiting_q + 4'(inv_valid_q) - 4'(done_taken);
      for (int k = 0; k < SLICES; k++) begin
        if (sd_drained[k]) begin
          drained_ptr_q[k] <= drained_ptr_q[k] + 4'd1;
        end
      end
      if (done_taken) begin
        head_q <= head_q + 4'd1;
      end
      if (rest_q) begin
        head_seq_q <= head_seq_q + SEQ_W'(1);
      end
      rest_q <= done_taken;
    end
  end

  always_comb begin
    drained_all = 1'b1;
    for (int k = 0; k < SLICES; k++) begin
      drained_all = drained_all & (drained_ptr_q[k] != head_q);
    end
  end

  assign awaiting   = awaiting_q;
  assign done_valid = (awaiting_q != '0) & drained_all & all_acked & ~rest_q;
  assign done_seq   = head_seq_q;
  assign done_id    = entry[head_q[2:0]][ENTRY_W-1 -: 8];

endmodule
