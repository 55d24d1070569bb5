// ============================================================================
// ptw_fetch_arb.sv : table fetch and context read arbiter
// ============================================================================

module ptw_fetch_arb
  import ptw_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // Slices
  input  logic [SLICES-1:0]            fetch_valid,
  input  logic [SLICES-1:0]            fetch_ctx,
  input  logic [SLICES-1:0][3:0]       fetch_walker,
  input  logic [SLICES-1:0][44:0]      fetch_addr,
  output logic [SLICES-1:0]            fetch_credit,
  output logic [SLICES-1:0]            fill_valid,
  output logic [SLICES-1:0][3:0]       fill_walker,
  output logic [SLICES-1:0]            fill_error,
  output logic [SLICES-1:0][63:0]      fill_data,

  // Context table
  output logic                         ctx_read_valid,
  output logic [CTX_W-1:0]             ctx_read_ctx,
  output logic [AXI_ID_W-1:0]          ctx_read_tag,
  input  logic                         ctx_read_ready,
  input  logic                         ctx_result_valid,
  input  logic [AXI_ID_W-1:0]          ctx_result_tag,
  input  logic [63:0]                  ctx_result_data,

  // Read address queue toward the fabric
  output logic                         ar_push,
  output logic [AXI_ID_W+45-1:0]       ar_data,
  input  logic                         ar_full,
  input  logic                         fabric_down,

  // Read data queue from the fabric
  input  logic                         r_valid,
  input  logic [AXI_ID_W+64:0]         r_data,
  output logic                         r_pop
);

  localparam int IDS = 1 << AXI_ID_W;

  // --------------------------------------------------------------------------
  // Fetch queues
  // --------------------------------------------------------------------------
  logic [SLICES-1:0]       queue_valid;
  logic [SLICES-1:0]       queue_ctx;
  logic [SLICES-1:0][3:0]  queue_walker;
  logic [SLICES-1:0][44:0] queue_addr;
  logic [SLICES-1:0]       take_ctx;
  logic [SLICES-1:0]       take_fetch;

  for (genvar s = 0; s < SLICES; s++) begin : gen_queue
    ptw_top_fifo #(
      .WIDTH (50),
      .DEPTH (2)
    ) u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (fetch_valid[s]),
      .push_data  ({fetch_ctx[s], fetch_walker[s], fetch_addr[s]}),
      .pop        (take_ctx[s] | take_fetch[s]),
      .head_valid (queue_valid[s]),
      .head_data  ({queue_ctx[s], queue_walker[s], queue_addr[s]}),
      // verilator lint_off PINCONNECTEMPTY
      .count      ()
      // verilator lint_on PINCONNECTEMPTY
    );
  end

  assign fetch_credit = take_ctx | take_fetch;

  // --------------------------------------------------------------------------
  // Round-robin picks
  // --------------------------------------------------------------------------
  logic [1:0] ctx_turn_q;
  logic [1:0] fetch_turn_q;
  logic [1:0] ctx_pick;
  logic [1:0] fetch_pick;
  logic       ctx_any;
  logic       fetch_any;

  always_comb begin
    ctx_pick   = '0;
    fetch_pick = '0;
    ctx_any    = 1'b0;
    fetch_any  = 1'b0;
    for (int i = SLICES - 1; i >= 0; i--) begin
      logic [1:0] s;
      s = ctx_turn_q + 2'(i);
      if (queue_valid[s] & queue_ctx[s]) begin
        ctx_pick = s;
        ctx_any  = 1'b1;
      end
      s = fetch_turn_q + 2'(i);
      if (queue_valid[s] & ~queue_ctx[s]) begin
        fetch_pick = s;
        fetch_any  = 1'b1;
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      take_ctx[s]   = ctx_any & ctx_read_ready & (ctx_pick == 2'(s));
      take_fetch[s] = fetch_any & (~ar_full | fabric_down) & (fetch_pick == 2'(s));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctx_turn_q   <= '0;
      fetch_turn_q <= '0;
    end else begin
      if (|take_ctx) begin
        ctx_turn_q <= ctx_pick + 2'd1;
      end
      if (|take_fetch) begin
        fetch_turn_q <= fetch_pick + 2'd1;
      end
    end
  end

  // Context reads
  assign ctx_read_valid = |take_ctx;
  assign ctx_read_ctx   = queue_addr[ctx_pick][CTX_W-1:0];
  assign ctx_read_tag   = {ctx_pick, queue_walker[ctx_pick]};

  // Table fetches
  logic [AXI_ID_W-1:0] fetch_id;

  assign fetch_id = {fetch_pick, queue_walker[fetch_pick]};
  assign ar_push  = (|take_fetch) & ~fabric_down;
  assign ar_data  = {fetch_id, queue_addr[fetch_pick]};

  // --------------------------------------------------------------------------
  // Outstanding reads
  // --------------------------------------------------------------------------
  // A fabric reset loses every read in flight, so each one that is still
  // outstanding, and each fetch taken while the fabric is down, is answered
  // with a bus error.
  logic [IDS-1:0]      outstanding_q;
  logic [IDS-1:0]      error_due_q;
  logic [AXI_ID_W-1:0] r_id;
  logic [63:0]         r_word;
  logic                r_error;
  logic                r_known;
  logic [1:0]          r_slice;
  logic [IDS-1:0]      r_done;
  logic [IDS-1:0]      error_done;
  logic [IDS-1:0]      error_new;

  assign {r_id, r_word, r_error} = r_data;
  assign r_slice = r_id[AXI_ID_W-1 -: 2];
  assign r_known = outstanding_q[r_id];

  // --------------------------------------------------------------------------
  // Fill lanes
  // --------------------------------------------------------------------------
  // Context results come at a fixed time and take their lane first. Read data
  // waits while its lane is taken, and error answers take what is left. The
  // data of an error answer is not read by the walker, so it is not cleared.
  logic [1:0]        ctx_slice;
  logic [SLICES-1:0] ctx_lane;
  logic [SLICES-1:0] r_lane;

  assign ctx_slice = ctx_result_tag[AXI_ID_W-1 -: 2];

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      ctx_lane[s] = ctx_result_valid & (ctx_slice == 2'(s));
      r_lane[s]   = r_valid & r_known & (r_slice == 2'(s)) & ~ctx_lane[s];
    end
  end

  // The done mask takes the outstanding bit of each ID directly rather than
  // through r_known, which keeps the ID select off its path.
  logic           r_lane_free;
  logic [IDS-1:0] r_match;

  assign r_lane_free = ~ctx_lane[r_slice];
  assign r_pop       = r_valid & (~r_known | r_lane_free);
  assign r_match     = IDS'(1) << r_id;
  assign r_done      = (r_valid & r_lane_free) ? (r_match & outstanding_q) : '0;

  always_comb begin
    error_done = '0;
    for (int s = 0; s < SLICES; s++) begin
      logic [15:0] due;
      logic [15:0] first;
      due   = error_due_q[16*s +: 16];
      first = due & ~(due - 16'd1);
      fill_valid[s]  = 1'b0;
      fill_walker[s] = '0;
      fill_error[s]  = 1'b0;
      fill_data[s]   = ctx_lane[s] ? ctx_result_data : r_word;
      if (ctx_lane[s]) begin
        fill_valid[s]  = 1'b1;
        fill_walker[s] = ctx_result_tag[3:0];
      end else if (r_lane[s]) begin
        fill_valid[s]  = 1'b1;
        fill_walker[s] = r_id[3:0];
        fill_error[s]  = r_error;
      end else if (|due) begin
        fill_valid[s]  = 1'b1;
        fill_error[s]  = 1'b1;
        for (int w = 0; w < 16; w++) begin
          fill_walker[s] = fill_walker[s] | (4'(w) & {4{first[w]}});
        end
        error_done[16*s +: 16] = first;
      end
    end
  end

  // A taken fetch is entered in the record one cycle later, from a register,
  // which keeps the pick and the ID decode off the record's inputs. Its read
  // cannot return that soon, and a fabric reset in that cycle still finds it.
  logic                taken_q;
  logic                taken_error_q;
  logic [AXI_ID_W-1:0] taken_id_q;
  logic [IDS-1:0]      taken_mask;
  logic [IDS-1:0]      issued;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_q <= 1'b0;
    end else begin
      taken_q <= |take_fetch;
    end
  end

  always_ff @(posedge clk) begin
    taken_error_q <= fabric_down;
    taken_id_q    <= fetch_id;
  end

  assign taken_mask = taken_q ? (IDS'(1) << taken_id_q) : '0;
  assign issued     = taken_error_q ? '0 : taken_mask;
  assign error_new  = taken_error_q ? taken_mask : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding_q <= '0;
      error_due_q   <= '0;
    end else if (fabric_down) begin
      outstanding_q <= '0;
      error_due_q   <= (error_due_q & ~error_done) | ((outstanding_q | issued) & ~r_done) | error_new;
    end else begin
      outstanding_q <= (outstanding_q & ~r_done) | issued;
      error_due_q   <= (error_due_q & ~error_done) | error_new;
    end
  end

endmodule
