// ============================================================================
// ptw_axi_rd.sv : AXI4 read master and its clock crossing
// ============================================================================

module ptw_axi_rd
  import ptw_pkg::*;
(
  input  logic                      scan_en,

  // Core side
  input  logic                      core_clk,
  input  logic                      core_rst_n,
  input  logic                      ar_push,
  input  logic [AXI_ID_W+45-1:0]    ar_data,
  output logic                      ar_full,
  output logic                      fabric_down,
  output logic                      r_valid,
  output logic [AXI_ID_W+64:0]      r_data,
  input  logic                      r_pop,

  // Fabric side
  input  logic                      fabric_clk,
  input  logic                      fabric_rst_n,
  output logic                      axi_arvalid,
  output logic [AXI_ID_W-1:0]       axi_arid,
  output logic [PA_W-1:0]           axi_araddr,
  input  logic                      axi_arready,
  input  logic                      axi_rvalid,
  input  logic [AXI_ID_W-1:0]       axi_rid,
  input  logic [255:0]              axi_rdata,
  input  logic [1:0]                axi_rresp,
  output logic                      axi_rready
);

  localparam int IDS     = 1 << AXI_ID_W;
  localparam int DEPTH   = 8;
  localparam int USED_W  = $clog2(DEPTH) + 1;
  localparam int AR_W    = AXI_ID_W + 45;
  localparam int R_W     = AXI_ID_W + 65;

  // --------------------------------------------------------------------------
  // Clock crossings
  // --------------------------------------------------------------------------
  logic              ar_head_valid;
  logic [AR_W-1:0]   ar_head;
  logic              ar_pop;
  logic              ar_fabric_clear;
  logic              ar_core_clear;

  logic              r_push;
  logic [R_W-1:0]    r_push_data;
  logic [USED_W-1:0] r_used;
  logic              r_fabric_clear;

  ptw_async_fifo #(
    .WIDTH (AR_W),
    .DEPTH (DEPTH)
  ) u_ar_fifo (
    .scan_en     (scan_en),
    .write_clk   (core_clk),
    .write_rst_n (core_rst_n),
    .write_push  (ar_push),
    .write_data  (ar_data),
    .write_full  (ar_full),
    // verilator lint_off PINCONNECTEMPTY
    .write_used  (),
    // verilator lint_on PINCONNECTEMPTY
    .write_clear (ar_core_clear),
    .read_clk    (fabric_clk),
    .read_rst_n  (fabric_rst_n),
    .read_pop    (ar_pop),
    .read_valid  (ar_head_valid),
    .read_data   (ar_head),
    .read_clear  (ar_fabric_clear)
  );

  ptw_async_fifo #(
    .WIDTH (R_W),
    .DEPTH (DEPTH)
  ) u_r_fifo (
    .scan_en     (scan_en),
    .write_clk   (fabric_clk),
    .write_rst_n (fabric_rst_n),
    .write_push  (r_push),
    .write_data  (r_push_data),
    // verilator lint_off PINCONNECTEMPTY
    .write_full  (),
    // verilator lint_on PINCONNECTEMPTY
    .write_used  (r_used),
    .write_clear (r_fabric_clear),
    .read_clk    (core_clk),
    .read_rst_n  (core_rst_n),
    .read_pop    (r_pop),
    .read_valid  (r_valid),
    .read_data   (r_data),
    // verilator lint_off PINCONNECTEMPTY
    .read_clear  ()
    // verilator lint_on PINCONNECTEMPTY
  );

  assign fabric_down = ar_core_clear;

  // --------------------------------------------------------------------------
  // Read address channel
  // --------------------------------------------------------------------------
  // The address register is cleared by the fabric reset alone, so a read that
  // is on the bus at a core reset stays there until it is accepted.
  logic [AXI_ID_W-1:0] head_id;
  logic [44:0]         head_addr;
  logic [IDS-1:0]      outstanding_q;
  logic [IDS-1:0]      orphan_q;
  logic [IDS-1:0][1:0] word_q;
  logic                arvalid_q;

  assign {head_id, head_addr} = ar_head;
  assign ar_pop = ar_head_valid & ~outstanding_q[head_id] & (~arvalid_q | axi_arready);

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      arvalid_q <= 1'b0;
    end else if (ar_pop) begin
      arvalid_q <= 1'b1;
    end else if (axi_arready) begin
      arvalid_q <= 1'b0;
    end
  end

  logic address_clk;

  ptw_clock_gate u_address_gate (
    .clk         (fabric_clk),
    .enable      (ar_pop),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    axi_arid   <= head_id;
    axi_araddr <= {head_addr[44:2], 5'b0};
  end

  assign axi_arvalid = arvalid_q & fabric_rst_n;

  // --------------------------------------------------------------------------
  // Read data channel
  // --------------------------------------------------------------------------
  logic                rready_q;
  logic                accept;
  logic                capture_valid_q;
  logic [AXI_ID_W-1:0] capture_id_q;
  logic [63:0]         capture_word_q;
  logic                capture_error_q;
  logic                capture_keep;

  assign axi_rready = rready_q & fabric_rst_n;
  assign accept     = axi_rvalid & axi_rready;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      capture_valid_q <= 1'b0;
    end else begin
      capture_valid_q <= accept;
    end
  end

  always_ff @(posedge fabric_clk) begin
    capture_id_q    <= axi_rid;
    capture_word_q  <= axi_rdata[64*word_q[axi_rid] +: 64];
    capture_error_q <= (axi_rresp != 2'b00);
  end

  // Beats of orphans and of unknown IDs are dropped
  assign capture_keep = capture_valid_q & outstanding_q[capture_id_q] & ~orphan_q[capture_id_q];
  assign r_push       = capture_keep;
  assign r_push_data  = {capture_id_q, capture_word_q, capture_error_q};

  // Room for the beat in the capture register, one being accepted and one more
  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      rready_q <= 1'b0;
    end else begin
      rready_q <= ~r_fabric_clear
                & ((r_used + USED_W'(capture_valid_q) + USED_W'(accept)) < USED_W'(DEPTH));
    end
  end

  // --------------------------------------------------------------------------
  // Outstanding reads
  // --------------------------------------------------------------------------
  // While the core side is in reset every outstanding read becomes an orphan,
  // whose ID is not issued again until its beat has come back.
  logic [IDS-1:0] issued;
  logic [IDS-1:0] returned;

  assign issued   = ar_pop ? (IDS'(1) << head_id) : '0;
  assign returned = capture_valid_q ? (IDS'(1) << capture_id_q) : '0;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      outstanding_q <= '0;
      orphan_q      <= '0;
    end else begin
      outstanding_q <= (outstanding_q & ~returned) | issued;
      if (ar_fabric_clear) begin
        orphan_q <= (orphan_q & ~returned) | (outstanding_q & ~returned);
      end else begin
        orphan_q <= (orphan_q & ~returned) & ~issued;
      end
    end
  end

  always_ff @(posedge fabric_clk) begin
    for (int i = 0; i < IDS; i++) begin
      if (issued[i]) begin
        word_q[i] <= head_addr[1:0];
      end
    end
  end

endmodule
