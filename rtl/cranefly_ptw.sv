// ============================================================================
// cranefly_ptw.sv : page-table walker and shootdown engine top level
// ============================================================================

module cranefly_ptw
  import ptw_pkg::*;
(
  input  logic                core_clk,
  input  logic                fabric_clk,
  input  logic                core_rst_n,
  input  logic                fabric_rst_n,
  input  logic                scan_en,
  input  logic                scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [23:0]         scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [23:0]         scan_out,

  input  logic                req0_valid,
  input  logic [REQ_W-1:0]    req0_data,
  output logic                req0_ready,
  input  logic                req1_valid,
  input  logic [REQ_W-1:0]    req1_data,
  output logic                req1_ready,
  input  logic                req2_valid,
  input  logic [REQ_W-1:0]    req2_data,
  output logic                req2_ready,
  input  logic                req3_valid,
  input  logic [REQ_W-1:0]    req3_data,
  output logic                req3_ready,

  output logic                rsp0_valid,
  output logic [RSP_W-1:0]    rsp0_data,
  input  logic                rsp0_ready,
  output logic                rsp1_valid,
  output logic [RSP_W-1:0]    rsp1_data,
  input  logic                rsp1_ready,
  output logic                rsp2_valid,
  output logic [RSP_W-1:0]    rsp2_data,
  input  logic                rsp2_ready,
  output logic                rsp3_valid,
  output logic [RSP_W-1:0]    rsp3_data,
  input  logic                rsp3_ready,

  output logic                inv_valid,
  output logic [INV_W-1:0]    inv_data,
  input  logic [ACK_PORTS-1:0] ack_valid,

  input  logic                cfg_in_valid,
  input  logic                cfg_in_last,
  input  logic [63:0]         cfg_in_data,
  output logic                cfg_in_ready,
  output logic                cfg_out_valid,
  output logic                cfg_out_last,
  output logic [63:0]         cfg_out_data,
  input  logic                cfg_out_ready,

  output logic                axi_arvalid,
  output logic [AXI_ID_W-1:0] axi_arid,
  output logic [PA_W-1:0]     axi_araddr,
  output logic [7:0]          axi_arlen,
  output logic [2:0]          axi_arsize,
  output logic [1:0]          axi_arburst,
  input  logic                axi_arready,
  input  logic                axi_rvalid,
  input  logic [AXI_ID_W-1:0] axi_rid,
  input  logic [255:0]        axi_rdata,
  input  logic [1:0]          axi_rresp,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                axi_rlast,
  // verilator lint_on UNUSEDSIGNAL
  output logic                axi_rready
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  logic core_reset_n;
  logic core_ready_reset_n;
  logic fabric_reset_n;

  ptw_reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_reset_n)
  );

  // The request and configuration readies take their own copy of the core
  // reset, so that the gate at each ready pin is not behind the buffer tree
  // of the whole domain's reset.
  ptw_reset_sync u_core_ready_reset (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_ready_reset_n)
  );

  ptw_reset_sync u_fabric_reset (
    .clk        (fabric_clk),
    .rst_n      (fabric_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (fabric_reset_n)
  );

  // --------------------------------------------------------------------------
  // Port groups as arrays
  // --------------------------------------------------------------------------
  logic [PORTS-1:0]              req_valid;
  logic [PORTS-1:0][REQ_W-1:0]   req_data;
  logic [PORTS-1:0]              req_ready;
  logic [PORTS-1:0]              rsp_valid;
  logic [PORTS-1:0][RSP_W-1:0]   rsp_data;
  logic [PORTS-1:0]              rsp_ready;

  assign req_valid = {req3_valid, req2_valid, req1_valid, req0_valid};
  assign req_data  = {req3_data, req2_data, req1_data, req0_data};
  assign rsp_ready = {rsp3_ready, rsp2_ready, rsp1_ready, rsp0_ready};

  assign {req3_ready, req2_ready, req1_ready, req0_ready} = req_ready;
  assign {rsp3_valid, rsp2_valid, rsp1_valid, rsp0_valid} = rsp_valid;
  assign {rsp3_data, rsp2_data, rsp1_data, rsp0_data}     = rsp_data;

  // --------------------------------------------------------------------------
  // Request ports
  // --------------------------------------------------------------------------
  logic                                      open;
  logic [PORTS-1:0][SLICES-1:0]              offer_valid;
  logic [PORTS-1:0][SLICES-1:0][SREQ_W-1:0]  offer_data;
  logic [PORTS-1:0][SLICES-1:0]              grant;

  for (genvar p = 0; p < PORTS; p++) begin : gen_req_port
    ptw_req_port u_req_port (
      .clk         (core_clk),
      .rst_n       (core_reset_n),
      .ready_rst_n (core_ready_reset_n),
      .scan_en     (scan_en),
      .open        (open),
      .req_valid   (req_valid[p]),
      .req_data    (req_data[p]),
      .req_ready   (req_ready[p]),
      .offer_valid (offer_valid[p]),
      .offer_data  (offer_data[p]),
      .grant       (grant[p])
    );
  end

  // --------------------------------------------------------------------------
  // Request crossbar
  // --------------------------------------------------------------------------
  logic [PORTS-1:0]               port_room;
  logic [PORTS-1:0]               reserve;
  logic [SLICES-1:0]              lane_valid;
  logic [SLICES-1:0]              lane_slot;
  logic [SLICES-1:0][1:0]         lane_port;
  logic [SLICES-1:0][SREQ_W-1:0]  lane_data;
  logic [SLICES-1:0]              lane_reserve;
  logic [SLICES-1:0]              in_credit;
  logic [SLICES-1:0]              slot_req;
  logic [SLICES-1:0][1:0]         slot_port;
  logic [SLICES-1:0]              slot_rsp;

  ptw_req_xbar u_req_xbar (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .offer_valid  (offer_valid),
    .offer_data   (offer_data),
    .grant        (grant),
    .port_room    (port_room),
    .reserve      (reserve),
    .lane_valid   (lane_valid),
    .lane_slot    (lane_slot),
    .lane_port    (lane_port),
    .lane_data    (lane_data),
    .lane_reserve (lane_reserve),
    .in_credit    (in_credit),
    .slot_req     (slot_req),
    .slot_port    (slot_port),
    .slot_rsp     (slot_rsp)
  );

  // --------------------------------------------------------------------------
  // Slice lanes
  // --------------------------------------------------------------------------
  logic [SLICES-1:0]              fetch_credit_d;
  logic [SLICES-1:0]              fill_valid_d;
  logic [SLICES-1:0][3:0]         fill_walker_d;
  logic [SLICES-1:0]              fill_error_d;
  logic [SLICES-1:0][63:0]        fill_data_d;
  logic                           sd_valid_d;
  logic [SD_W-1:0]                sd_data_d;

  logic [SLICES-1:0]              slice_rst_n;
  logic [SLICES-1:0]              slice_in_valid;
  logic [SLICES-1:0]              slice_in_slot;
  logic [SLICES-1:0][1:0]         slice_in_port;
  logic [SLICES-1:0][SREQ_W-1:0]  slice_in_data;
  logic [SLICES-1:0]              slice_fetch_credit;
  logic [SLICES-1:0]              slice_fill_valid;
  logic [SLICES-1:0][3:0]         slice_fill_walker;
  logic [SLICES-1:0]              slice_fill_error;
  logic [SLICES-1:0][63:0]        slice_fill_data;
  logic [SLICES-1:0]              slice_sd_valid;
  logic [SLICES-1:0][SD_W-1:0]    slice_sd_data;

  logic [SLICES-1:0]              slice_in_credit;
  logic [SLICES-1:0]              slice_slot_req;
  logic [SLICES-1:0][1:0]         slice_slot_port;
  logic [SLICES-1:0]              slice_slot_rsp;
  logic [SLICES-1:0]              slice_out_valid;
  logic [SLICES-1:0][RSP_W-1:0]   slice_out_data;
  logic [SLICES-1:0]              slice_fetch_valid;
  logic [SLICES-1:0]              slice_fetch_ctx;
  logic [SLICES-1:0][3:0]         slice_fetch_walker;
  logic [SLICES-1:0][44:0]        slice_fetch_addr;
  logic [SLICES-1:0]              slice_sd_applied;
  logic [SLICES-1:0]              slice_sd_drained;
  logic [SLICES-1:0]              slice_sweep_done;

  logic [SLICES-1:0]              sd_applied;
  logic [SLICES-1:0]              sd_drained;
  logic [SLICES-1:0]              sweep_done;

  ptw_top_lane u_lane_to_slice0 (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .in_valid_d     (lane_valid[0]),
    .in_slot_d      (lane_slot[0]),
    .in_port_d      (lane_port[0]),
    .in_data_d      (lane_data[0]),
    .fetch_credit_d (fetch_credit_d[0]),
    .fill_valid_d   (fill_valid_d[0]),
    .fill_walker_d  (fill_walker_d[0]),
    .fill_error_d   (fill_error_d[0]),
    .fill_data_d    (fill_data_d[0]),
    .sd_valid_d     (sd_valid_d),
    .sd_data_d      (sd_data_d),
    .slice_rst_n    (slice_rst_n[0]),
    .in_valid       (slice_in_valid[0]),
    .in_slot        (slice_in_slot[0]),
    .in_port        (slice_in_port[0]),
    .in_data        (slice_in_data[0]),
    .fetch_credit   (slice_fetch_credit[0]),
    .fill_valid     (slice_fill_valid[0]),
    .fill_walker    (slice_fill_walker[0]),
    .fill_error     (slice_fill_error[0]),
    .fill_data      (slice_fill_data[0]),
    .sd_valid       (slice_sd_valid[0]),
    .sd_data        (slice_sd_data[0]),
    .in_credit_d    (slice_in_credit[0]),
    .slot_req_d     (slice_slot_req[0]),
    .slot_port_d    (slice_slot_port[0]),
    .slot_rsp_d     (slice_slot_rsp[0]),
    .sd_applied_d   (slice_sd_applied[0]),
    .sd_drained_d   (slice_sd_drained[0]),
    .sweep_done_d   (slice_sweep_done[0]),
    .in_credit      (in_credit[0]),
    .slot_req       (slot_req[0]),
    .slot_port      (slot_port[0]),
    .slot_rsp       (slot_rsp[0]),
    .sd_applied     (sd_applied[0]),
    .sd_drained     (sd_drained[0]),
    .sweep_done     (sweep_done[0])
  );

  ptw_top_lane u_lane_to_slice1 (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .in_valid_d     (lane_valid[1]),
    .in_slot_d      (lane_slot[1]),
    .in_port_d      (lane_port[1]),
    .in_data_d      (lane_data[1]),
    .fetch_credit_d (fetch_credit_d[1]),
    .fill_valid_d   (fill_valid_d[1]),
    .fill_walker_d  (fill_walker_d[1]),
    .fill_error_d   (fill_error_d[1]),
    .fill_data_d    (fill_data_d[1]),
    .sd_valid_d     (sd_valid_d),
    .sd_data_d      (sd_data_d),
    .slice_rst_n    (slice_rst_n[1]),
    .in_valid       (slice_in_valid[1]),
    .in_slot        (slice_in_slot[1]),
    .in_port        (slice_in_port[1]),
    .in_data        (slice_in_data[1]),
    .fetch_credit   (slice_fetch_credit[1]),
    .fill_valid     (slice_fill_valid[1]),
    .fill_walker    (slice_fill_walker[1]),
    .fill_error     (slice_fill_error[1]),
    .fill_data      (slice_fill_data[1]),
    .sd_valid       (slice_sd_valid[1]),
    .sd_data        (slice_sd_data[1]),
    .in_credit_d    (slice_in_credit[1]),
    .slot_req_d     (slice_slot_req[1]),
    .slot_port_d    (slice_slot_port[1]),
    .slot_rsp_d     (slice_slot_rsp[1]),
    .sd_applied_d   (slice_sd_applied[1]),
    .sd_drained_d   (slice_sd_drained[1]),
    .sweep_done_d   (slice_sweep_done[1]),
    .in_credit      (in_credit[1]),
    .slot_req       (slot_req[1]),
    .slot_port      (slot_port[1]),
    .slot_rsp       (slot_rsp[1]),
    .sd_applied     (sd_applied[1]),
    .sd_drained     (sd_drained[1]),
    .sweep_done     (sweep_done[1])
  );

  ptw_top_lane u_lane_to_slice2 (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .in_valid_d     (lane_valid[2]),
    .in_slot_d      (lane_slot[2]),
    .in_port_d      (lane_port[2]),
    .in_data_d      (lane_data[2]),
    .fetch_credit_d (fetch_credit_d[2]),
    .fill_valid_d   (fill_valid_d[2]),
    .fill_walker_d  (fill_walker_d[2]),
    .fill_error_d   (fill_error_d[2]),
    .fill_data_d    (fill_data_d[2]),
    .sd_valid_d     (sd_valid_d),
    .sd_data_d      (sd_data_d),
    .slice_rst_n    (slice_rst_n[2]),
    .in_valid       (slice_in_valid[2]),
    .in_slot        (slice_in_slot[2]),
    .in_port        (slice_in_port[2]),
    .in_data        (slice_in_data[2]),
    .fetch_credit   (slice_fetch_credit[2]),
    .fill_valid     (slice_fill_valid[2]),
    .fill_walker    (slice_fill_walker[2]),
    .fill_error     (slice_fill_error[2]),
    .fill_data      (slice_fill_data[2]),
    .sd_valid       (slice_sd_valid[2]),
    .sd_data        (slice_sd_data[2]),
    .in_credit_d    (slice_in_credit[2]),
    .slot_req_d     (slice_slot_req[2]),
    .slot_port_d    (slice_slot_port[2]),
    .slot_rsp_d     (slice_slot_rsp[2]),
    .sd_applied_d   (slice_sd_applied[2]),
    .sd_drained_d   (slice_sd_drained[2]),
    .sweep_done_d   (slice_sweep_done[2]),
    .in_credit      (in_credit[2]),
    .slot_req       (slot_req[2]),
    .slot_port      (slot_port[2]),
    .slot_rsp       (slot_rsp[2]),
    .sd_applied     (sd_applied[2]),
    .sd_drained     (sd_drained[2]),
    .sweep_done     (sweep_done[2])
  );

  ptw_top_lane u_lane_to_slice3 (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .in_valid_d     (lane_valid[3]),
    .in_slot_d      (lane_slot[3]),
    .in_port_d      (lane_port[3]),
    .in_data_d      (lane_data[3]),
    .fetch_credit_d (fetch_credit_d[3]),
    .fill_valid_d   (fill_valid_d[3]),
    .fill_walker_d  (fill_walker_d[3]),
    .fill_error_d   (fill_error_d[3]),
    .fill_data_d    (fill_data_d[3]),
    .sd_valid_d     (sd_valid_d),
    .sd_data_d      (sd_data_d),
    .slice_rst_n    (slice_rst_n[3]),
    .in_valid       (slice_in_valid[3]),
    .in_slot        (slice_in_slot[3]),
    .in_port        (slice_in_port[3]),
    .in_data        (slice_in_data[3]),
    .fetch_credit   (slice_fetch_credit[3]),
    .fill_valid     (slice_fill_valid[3]),
    .fill_walker    (slice_fill_walker[3]),
    .fill_error     (slice_fill_error[3]),
    .fill_data      (slice_fill_data[3]),
    .sd_valid       (slice_sd_valid[3]),
    .sd_data        (slice_sd_data[3]),
    .in_credit_d    (slice_in_credit[3]),
    .slot_req_d     (slice_slot_req[3]),
    .slot_port_d    (slice_slot_port[3]),
    .slot_rsp_d     (slice_slot_rsp[3]),
    .sd_applied_d   (slice_sd_applied[3]),
    .sd_drained_d   (slice_sd_drained[3]),
    .sweep_done_d   (slice_sweep_done[3]),
    .in_credit      (in_credit[3]),
    .slot_req       (slot_req[3]),
    .slot_port      (slot_port[3]),
    .slot_rsp       (slot_rsp[3]),
    .sd_applied     (sd_applied[3]),
    .sd_drained     (sd_drained[3]),
    .sweep_done     (sweep_done[3])
  );

  ptw_slice u_slice0 (
    .core_clk     (core_clk),
    .core_rst_n   (slice_rst_n[0]),
    .slice_id     (2'd0),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:0]),
    .scan_out     (scan_out[3:0]),
    .in_valid     (slice_in_valid[0]),
    .in_slot      (slice_in_slot[0]),
    .in_port      (slice_in_port[0]),
    .in_data      (slice_in_data[0]),
    .in_credit    (slice_in_credit[0]),
    .slot_req     (slice_slot_req[0]),
    .slot_port    (slice_slot_port[0]),
    .slot_rsp     (slice_slot_rsp[0]),
    .out_valid    (slice_out_valid[0]),
    // verilator lint_off PINCONNECTEMPTY
    .out_port     (),
    // verilator lint_on PINCONNECTEMPTY
    .out_data     (slice_out_data[0]),
    .fetch_valid  (slice_fetch_valid[0]),
    .fetch_ctx    (slice_fetch_ctx[0]),
    .fetch_walker (slice_fetch_walker[0]),
    .fetch_addr   (slice_fetch_addr[0]),
    .fetch_credit (slice_fetch_credit[0]),
    .fill_valid   (slice_fill_valid[0]),
    .fill_walker  (slice_fill_walker[0]),
    .fill_error   (slice_fill_error[0]),
    .fill_data    (slice_fill_data[0]),
    .sd_valid     (slice_sd_valid[0]),
    .sd_data      (slice_sd_data[0]),
    .sd_applied   (slice_sd_applied[0]),
    .sd_drained   (slice_sd_drained[0]),
    .sweep_done   (slice_sweep_done[0])
  );

  ptw_slice u_slice1 (
    .core_clk     (core_clk),
    .core_rst_n   (slice_rst_n[1]),
    .slice_id     (2'd1),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:4]),
    .scan_out     (scan_out[7:4]),
    .in_valid     (slice_in_valid[1]),
    .in_slot      (slice_in_slot[1]),
    .in_port      (slice_in_port[1]),
    .in_data      (slice_in_data[1]),
    .in_credit    (slice_in_credit[1]),
    .slot_req     (slice_slot_req[1]),
    .slot_port    (slice_slot_port[1]),
    .slot_rsp     (slice_slot_rsp[1]),
    .out_valid    (slice_out_valid[1]),
    // verilator lint_off PINCONNECTEMPTY
    .out_port     (),
    // verilator lint_on PINCONNECTEMPTY
    .out_data     (slice_out_data[1]),
    .fetch_valid  (slice_fetch_valid[1]),
    .fetch_ctx    (slice_fetch_ctx[1]),
    .fetch_walker (slice_fetch_walker[1]),
    .fetch_addr   (slice_fetch_addr[1]),
    .fetch_credit (slice_fetch_credit[1]),
    .fill_valid   (slice_fill_valid[1]),
    .fill_walker  (slice_fill_walker[1]),
    .fill_error   (slice_fill_error[1]),
    .fill_data    (slice_fill_data[1]),
    .sd_valid     (slice_sd_valid[1]),
    .sd_data      (slice_sd_data[1]),
    .sd_applied   (slice_sd_applied[1]),
    .sd_drained   (slice_sd_drained[1]),
    .sweep_done   (slice_sweep_done[1])
  );

  ptw_slice u_slice2 (
    .core_clk     (core_clk),
    .core_rst_n   (slice_rst_n[2]),
    .slice_id     (2'd2),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:8]),
    .scan_out     (scan_out[11:8]),
    .in_valid     (slice_in_valid[2]),
    .in_slot      (slice_in_slot[2]),
    .in_port      (slice_in_port[2]),
    .in_data      (slice_in_data[2]),
    .in_credit    (slice_in_credit[2]),
    .slot_req     (slice_slot_req[2]),
    .slot_port    (slice_slot_port[2]),
    .slot_rsp     (slice_slot_rsp[2]),
    .out_valid    (slice_out_valid[2]),
    // verilator lint_off PINCONNECTEMPTY
    .out_port     (),
    // verilator lint_on PINCONNECTEMPTY
    .out_data     (slice_out_data[2]),
    .fetch_valid  (slice_fetch_valid[2]),
    .fetch_ctx    (slice_fetch_ctx[2]),
    .fetch_walker (slice_fetch_walker[2]),
    .fetch_addr   (slice_fetch_addr[2]),
    .fetch_credit (slice_fetch_credit[2]),
    .fill_valid   (slice_fill_valid[2]),
    .fill_walker  (slice_fill_walker[2]),
    .fill_error   (slice_fill_error[2]),
    .fill_data    (slice_fill_data[2]),
    .sd_valid     (slice_sd_valid[2]),
    .sd_data      (slice_sd_data[2]),
    .sd_applied   (slice_sd_applied[2]),
    .sd_drained   (slice_sd_drained[2]),
    .sweep_done   (slice_sweep_done[2])
  );

  ptw_slice u_slice3 (
    .core_clk     (core_clk),
    .core_rst_n   (slice_rst_n[3]),
    .slice_id     (2'd3),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:12]),
    .scan_out     (scan_out[15:12]),
    .in_valid     (slice_in_valid[3]),
    .in_slot      (slice_in_slot[3]),
    .in_port      (slice_in_port[3]),
    .in_data      (slice_in_data[3]),
    .in_credit    (slice_in_credit[3]),
    .slot_req     (slice_slot_req[3]),
    .slot_port    (slice_slot_port[3]),
    .slot_rsp     (slice_slot_rsp[3]),
    .out_valid    (slice_out_valid[3]),
    // verilator lint_off PINCONNECTEMPTY
    .out_port     (),
    // verilator lint_on PINCONNECTEMPTY
    .out_data     (slice_out_data[3]),
    .fetch_valid  (slice_fetch_valid[3]),
    .fetch_ctx    (slice_fetch_ctx[3]),
    .fetch_walker (slice_fetch_walker[3]),
    .fetch_addr   (slice_fetch_addr[3]),
    .fetch_credit (slice_fetch_credit[3]),
    .fill_valid   (slice_fill_valid[3]),
    .fill_walker  (slice_fill_walker[3]),
    .fill_error   (slice_fill_error[3]),
    .fill_data    (slice_fill_data[3]),
    .sd_valid     (slice_sd_valid[3]),
    .sd_data      (slice_sd_data[3]),
    .sd_applied   (slice_sd_applied[3]),
    .sd_drained   (slice_sd_drained[3]),
    .sweep_done   (slice_sweep_done[3])
  );

  // The top's own chains are stitched after placement
  assign scan_out[23:16] = '0;

  // --------------------------------------------------------------------------
  // Response crossbar and ports
  // --------------------------------------------------------------------------
  logic [PORTS-1:0]              buffer_valid;
  logic [PORTS-1:0][RSP_W-1:0]   buffer_data;
  logic [PORTS-1:0][3:0]         buffered;
  logic [PORTS-1:0]              buffer_pop;
  logic [PORTS-1:0]              handover;

  ptw_rsp_xbar u_rsp_xbar (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .reserve      (reserve),
    .lane_reserve (lane_reserve),
    .lane_port    (lane_port),
    .port_room    (port_room),
    .out_valid    (slice_out_valid),
    .out_data     (slice_out_data),
    .head_valid   (buffer_valid),
    .head_data    (buffer_data),
    .buffered     (buffered),
    .pop          (buffer_pop),
    .handover     (handover)
  );

  for (genvar p = 0; p < PORTS; p++) begin : gen_rsp_port
    ptw_rsp_port u_rsp_port (
      .clk        (core_clk),
      .rst_n      (core_reset_n),
      .scan_en    (scan_en),
      .head_valid (buffer_valid[p]),
      .head_data  (buffer_data[p]),
      .pop        (buffer_pop[p]),
      .handover   (handover[p]),
      .rsp_valid  (rsp_valid[p]),
      .rsp_data   (rsp_data[p]),
      .rsp_ready  (rsp_ready[p])
    );
  end

  // --------------------------------------------------------------------------
  // Table fetches
  // --------------------------------------------------------------------------
  logic                       ctx_read_valid;
  logic [CTX_W-1:0]           ctx_read_ctx;
  logic [AXI_ID_W-1:0]        ctx_read_tag;
  logic                       ctx_read_ready;
  logic                       ctx_result_valid;
  logic [AXI_ID_W-1:0]        ctx_result_tag;
  logic [63:0]                ctx_result_data;
  logic                       ar_push;
  logic [AXI_ID_W+44:0]       ar_data;
  logic                       ar_full;
  logic                       fabric_down;
  logic                       r_valid;
  logic [AXI_ID_W+64:0]       r_data;
  logic                       r_pop;

  ptw_fetch_arb u_fetch_arb (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .fetch_valid      (slice_fetch_valid),
    .fetch_ctx        (slice_fetch_ctx),
    .fetch_walker     (slice_fetch_walker),
    .fetch_addr       (slice_fetch_addr),
    .fetch_credit     (fetch_credit_d),
    .fill_valid       (fill_valid_d),
    .fill_walker      (fill_walker_d),
    .fill_error       (fill_error_d),
    .fill_data        (fill_data_d),
    .ctx_read_valid   (ctx_read_valid),
    .ctx_read_ctx     (ctx_read_ctx),
    .ctx_read_tag     (ctx_read_tag),
    .ctx_read_ready   (ctx_read_ready),
    .ctx_result_valid (ctx_result_valid),
    .ctx_result_tag   (ctx_result_tag),
    .ctx_result_data  (ctx_result_data),
    .ar_push          (ar_push),
    .ar_data          (ar_data),
    .ar_full          (ar_full),
    .fabric_down      (fabric_down),
    .r_valid          (r_valid),
    .r_data           (r_data),
    .r_pop            (r_pop)
  );

  ptw_axi_rd u_axi_rd (
    .scan_en      (scan_en),
    .core_clk     (core_clk),
    .core_rst_n   (core_reset_n),
    .ar_push      (ar_push),
    .ar_data      (ar_data),
    .ar_full      (ar_full),
    .fabric_down  (fabric_down),
    .r_valid      (r_valid),
    .r_data       (r_data),
    .r_pop        (r_pop),
    .fabric_clk   (fabric_clk),
    .fabric_rst_n (fabric_reset_n),
    .axi_arvalid  (axi_arvalid),
    .axi_arid     (axi_arid),
    .axi_araddr   (axi_araddr),
    .axi_arready  (axi_arready),
    .axi_rvalid   (axi_rvalid),
    .axi_rid      (axi_rid),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .axi_rready   (axi_rready)
  );

  // Single-beat 32-byte incrementing reads
  assign axi_arlen   = 8'd0;
  assign axi_arsize  = 3'd5;
  assign axi_arburst = 2'b01;

  // --------------------------------------------------------------------------
  // Context table
  // --------------------------------------------------------------------------
  logic              ctx_sweep_done;
  logic              ctx_write_valid;
  logic [CTX_W-1:0]  ctx_write_ctx;
  logic [63:0]       ctx_write_data;
  logic              ctx_write_done;
  logic              ctx_lookup_valid;
  logic [CTX_W-1:0]  ctx_lookup_ctx;
  logic              ctx_lookup_done;
  logic [63:0]       ctx_lookup_data;

  ptw_ctx_table u_ctx_table (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .sweep_done   (ctx_sweep_done),
    .read_valid   (ctx_read_valid),
    .read_ctx     (ctx_read_ctx),
    .read_tag     (ctx_read_tag),
    .read_ready   (ctx_read_ready),
    .result_valid (ctx_result_valid),
    .result_tag   (ctx_result_tag),
    .result_data  (ctx_result_data),
    .write_valid  (ctx_write_valid),
    .write_ctx    (ctx_write_ctx),
    .write_data   (ctx_write_data),
    .write_done   (ctx_write_done),
    .lookup_valid (ctx_lookup_valid),
    .lookup_ctx   (ctx_lookup_ctx),
    .lookup_done  (ctx_lookup_done),
    .lookup_data  (ctx_lookup_data)
  );

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------
  logic                                  enable_write;
  logic                                  clear_write;
  logic                                  error_clear_write;
  logic [ACK_PORTS-1:0]                  write_data;
  logic                                  enable_refused;
  logic                                  clear_refused;
  logic [ACK_PORTS-1:0]                  port_enable;
  logic [ACK_PORTS-1:0]                  proto_error;
  logic [ACK_PORTS-1:0][ACK_COUNT_W-1:0] ack_counts;
  logic                                  sd_push;
  logic [1:0]                            sd_scope;
  logic [CTX_W-1:0]                      sd_ctx;
  logic [VPN_W-1:0]                      sd_vpn;
  logic [7:0]                            sd_id;
  logic                                  sd_full;
  logic [3:0]                            sd_held;
  logic                                  done_valid;
  logic [SEQ_W-1:0]                      done_seq;
  logic [7:0]                            done_id;
  logic                                  done_taken;

  ptw_cfg u_cfg (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .ready_rst_n       (core_ready_reset_n),
    .scan_en           (scan_en),
    .cfg_in_valid      (cfg_in_valid),
    .cfg_in_last       (cfg_in_last),
    .cfg_in_data       (cfg_in_data),
    .cfg_in_ready      (cfg_in_ready),
    .cfg_out_valid     (cfg_out_valid),
    .cfg_out_last      (cfg_out_last),
    .cfg_out_data      (cfg_out_data),
    .cfg_out_ready     (cfg_out_ready),
    .ctx_sweep_done    (ctx_sweep_done),
    .slice_sweep_done  (sweep_done),
    .fabric_up         (~fabric_down),
    .open              (open),
    .enable_write      (enable_write),
    .clear_write       (clear_write),
    .error_clear_write (error_clear_write),
    .write_data        (write_data),
    .enable_refused    (enable_refused),
    .clear_refused     (clear_refused),
    .port_enable       (port_enable),
    .proto_error       (proto_error),
    .counts            (ack_counts),
    .ctx_write_valid   (ctx_write_valid),
    .ctx_write_ctx     (ctx_write_ctx),
    .ctx_write_data    (ctx_write_data),
    .ctx_write_done    (ctx_write_done),
    .ctx_lookup_valid  (ctx_lookup_valid),
    .ctx_lookup_ctx    (ctx_lookup_ctx),
    .ctx_lookup_done   (ctx_lookup_done),
    .ctx_lookup_data   (ctx_lookup_data),
    .sd_push           (sd_push),
    .sd_scope          (sd_scope),
    .sd_ctx            (sd_ctx),
    .sd_vpn            (sd_vpn),
    .sd_id             (sd_id),
    .sd_full           (sd_full),
    .sd_held           (sd_held),
    .done_valid        (done_valid),
    .done_seq          (done_seq),
    .done_id           (done_id),
    .done_taken        (done_taken)
  );

  // --------------------------------------------------------------------------
  // Shootdowns
  // --------------------------------------------------------------------------
  logic       all_acked;
  logic [3:0] awaiting;

  ptw_sd_tracker u_sd_tracker (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .push       (sd_push),
    .push_scope (sd_scope),
    .push_ctx   (sd_ctx),
    .push_vpn   (sd_vpn),
    .push_id    (sd_id),
    .full       (sd_full),
    .held       (sd_held),
    .sd_valid   (sd_valid_d),
    .sd_data    (sd_data_d),
    .sd_applied (sd_applied),
    .sd_drained (sd_drained),
    .buffered   (buffered),
    .rsp_valid  (rsp_valid),
    .handover   (handover),
    .inv_valid  (inv_valid),
    .inv_data   (inv_data),
    .awaiting   (awaiting),
    .all_acked  (all_acked),
    .done_valid (done_valid),
    .done_seq   (done_seq),
    .done_id    (done_id),
    .done_taken (done_taken)
  );

  ptw_ack_count u_ack_count (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .ack_valid         (ack_valid),
    .broadcast         (inv_valid),
    .awaiting          (awaiting),
    .all_acked         (all_acked),
    .enable_write      (enable_write),
    .clear_write       (clear_write),
    .error_clear_write (error_clear_write),
    .write_data        (write_data),
    .enable_refused    (enable_refused),
    .clear_refused     (clear_refused),
    .port_enable       (port_enable),
    .proto_error       (proto_error),
    .counts            (ack_counts)
  );

endmodule
