// ============================================================================
// reset_x_tb.sv : no unknown control output after reset
// ============================================================================

`timescale 1ns/1ps

module reset_x_tb;
  import ptw_pkg::*;

  localparam real CORE_NS   = 1.111;
  localparam real FABRIC_NS = 1.333;
  localparam int  SWEEP     = 300;

  // --------------------------------------------------------------------------
  // Clocks, resets and test pins
  // --------------------------------------------------------------------------
  logic core_clk     = 1'b0;
  logic fabric_clk   = 1'b0;
  logic core_rst_n   = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic scan_en      = 1'b0;
  logic scan_mode    = 1'b0;

  always #(CORE_NS / 2)   core_clk   = !core_clk;
  always #(FABRIC_NS / 2) fabric_clk = !fabric_clk;

`ifdef RESET_X_TOP
  // --------------------------------------------------------------------------
  // Top level: valids low, readies high, data unknown
  // --------------------------------------------------------------------------
  logic [23:0]          scan_in;
  logic [23:0]          scan_out;
  logic                 req0_valid = 1'b0;
  logic                 req1_valid = 1'b0;
  logic                 req2_valid = 1'b0;
  logic                 req3_valid = 1'b0;
  logic [REQ_W-1:0]     req0_data;
  logic [REQ_W-1:0]     req1_data;
  logic [REQ_W-1:0]     req2_data;
  logic [REQ_W-1:0]     req3_data;
  logic                 req0_ready;
  logic                 req1_ready;
  logic                 req2_ready;
  logic                 req3_ready;
  logic                 rsp0_valid;
  logic                 rsp1_valid;
  logic                 rsp2_valid;
  logic                 rsp3_valid;
  logic [RSP_W-1:0]     rsp0_data;
  logic [RSP_W-1:0]     rsp1_data;
  logic [RSP_W-1:0]     rsp2_data;
  logic [RSP_W-1:0]     rsp3_data;
  logic                 rsp0_ready = 1'b1;
  logic                 rsp1_ready = 1'b1;
  logic                 rsp2_ready = 1'b1;
  logic                 rsp3_ready = 1'b1;
  logic                 inv_valid;
  logic [INV_W-1:0]     inv_data;
  logic [ACK_PORTS-1:0] ack_valid = '0;
  logic                 cfg_in_valid = 1'b0;
  logic                 cfg_in_last;
  logic [63:0]          cfg_in_data;
  logic                 cfg_in_ready;
  logic                 cfg_out_valid;
  logic                 cfg_out_last;
  logic [63:0]          cfg_out_data;
  logic                 cfg_out_ready = 1'b1;
  logic                 axi_arvalid;
  logic [AXI_ID_W-1:0]  axi_arid;
  logic [PA_W-1:0]      axi_araddr;
  logic [7:0]           axi_arlen;
  logic [2:0]           axi_arsize;
  logic [1:0]           axi_arburst;
  logic                 axi_arready = 1'b1;
  logic                 axi_rvalid = 1'b0;
  logic [AXI_ID_W-1:0]  axi_rid;
  logic [255:0]         axi_rdata;
  logic [1:0]           axi_rresp;
  logic                 axi_rlast;
  logic                 axi_rready;

  cranefly_ptw dut (.*);
`else
  // --------------------------------------------------------------------------
  // Slice: valids low, data unknown
  // --------------------------------------------------------------------------
  logic [1:0]             slice_id = 2'd2;
  logic [3:0]             scan_in;
  logic [3:0]             scan_out;
  logic                   in_valid = 1'b0;
  logic                   in_slot  = 1'b0;
  logic [1:0]             in_port;
  logic [SREQ_W-1:0]      in_data;
  logic                   in_credit;
  logic                   slot_req;
  logic [1:0]             slot_port;
  logic                   slot_rsp;
  logic                   out_valid;
  logic [1:0]             out_port;
  logic [RSP_W-1:0]       out_data;
  logic                   fetch_valid;
  logic                   fetch_ctx;
  logic [WALKER_ID_W-1:0] fetch_walker;
  logic [PA_W-4:0]        fetch_addr;
  logic                   fetch_credit = 1'b0;
  logic                   fill_valid   = 1'b0;
  logic [WALKER_ID_W-1:0] fill_walker;
  logic                   fill_error;
  logic [63:0]            fill_data;
  logic                   sd_valid = 1'b0;
  logic [SD_W-1:0]        sd_data;
  logic                   sd_applied;
  logic                   sd_drained;
  logic                   sweep_done;

  ptw_slice dut (.*);
`endif

  // --------------------------------------------------------------------------
  // Records of unknown samples
  // --------------------------------------------------------------------------
  string    names[$];
  int       samples[string];
  int       unknown[string];
  int       idle_unknown[string];
  realtime  first_unknown[string];
  bit       checking_core   = 1'b0;
  bit       checking_fabric = 1'b0;

  function automatic void enter(string name);
    if (!samples.exists(name)) begin
      names.push_back(name);
      samples[name] = 0;
      unknown[name] = 0;
      idle_unknown[name] = 0;
    end
  endfunction

  function automatic void record(string name, bit is_unknown);
    enter(name);
    samples[name]++;
    if (is_unknown) begin
      if (unknown[name] == 0) first_unknown[name] = $realtime;
      unknown[name]++;
    end
  endfunction

  // A field that its valid qualifies is checked while the valid is high; its
  // unknown cycles while idle are counted for the report only.
  function automatic void record_field(string name, logic valid, bit is_unknown);
    if (valid === 1'b1) record(name, is_unknown);
    else begin
      enter(name);
      if (is_unknown) idle_unknown[name]++;
    end
  endfunction

`define ALWAYS(signal)        record(`"signal`", $isunknown(signal));
`define WITH(valid, signal)   record_field(`"signal`", valid, $isunknown(signal));

  // --------------------------------------------------------------------------
  // Samples, before each rising edge
  // --------------------------------------------------------------------------
`ifdef RESET_X_TOP
  always @(negedge core_clk) if (checking_core) begin
    `ALWAYS(req0_ready)
    `ALWAYS(req1_ready)
    `ALWAYS(req2_ready)
    `ALWAYS(req3_ready)
    `ALWAYS(rsp0_valid)
    `ALWAYS(rsp1_valid)
    `ALWAYS(rsp2_valid)
    `ALWAYS(rsp3_valid)
    `WITH(rsp0_valid, rsp0_data[65:64])
    `WITH(rsp1_valid, rsp1_data[65:64])
    `WITH(rsp2_valid, rsp2_data[65:64])
    `WITH(rsp3_valid, rsp3_data[65:64])
    `ALWAYS(inv_valid)
    `ALWAYS(cfg_in_ready)
    `ALWAYS(cfg_out_valid)
    `WITH(cfg_out_valid, cfg_out_last)
    `WITH(cfg_out_valid, cfg_out_data)
    `ALWAYS(scan_out[21:0])
  end

  always @(negedge fabric_clk) if (checking_fabric) begin
    `ALWAYS(axi_arvalid)
    `ALWAYS(axi_rready)
    `ALWAYS(axi_arlen)
    `ALWAYS(axi_arsize)
    `ALWAYS(axi_arburst)
    `WITH(axi_arvalid, axi_arid)
    `ALWAYS(scan_out[23:22])
  end
`else
  always @(negedge core_clk) if (checking_core) begin
    `ALWAYS(in_credit)
    `ALWAYS(slot_req)
    `WITH(slot_req, slot_port)
    `WITH(slot_req, slot_rsp)
    `ALWAYS(out_valid)
    `WITH(out_valid, out_port)
    `WITH(out_valid, out_data[65:64])
    `ALWAYS(fetch_valid)
    `WITH(fetch_valid, fetch_ctx)
    `WITH(fetch_valid, fetch_walker)
    `ALWAYS(sd_applied)
    `ALWAYS(sd_drained)
    `ALWAYS(sweep_done)
    `ALWAYS(scan_out)
  end
`endif

  // --------------------------------------------------------------------------
  // Reset sequence
  // --------------------------------------------------------------------------
  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic release_core();
    @(negedge core_clk);
    core_rst_n = 1'b1;
    checking_core = 1'b1;
  endtask

  task automatic release_fabric();
    @(negedge fabric_clk);
    fabric_rst_n = 1'b1;
    checking_fabric = 1'b1;
  endtask

`ifdef RESET_X_TOP
  // --------------------------------------------------------------------------
  // One transfer on each port, so the fields that a valid qualifies are seen
  // --------------------------------------------------------------------------

  // Every root pointer is 0 after reset, so each request ends in CTX_FAULT
  // without a table fetch.
  task automatic send_request(int port);
    logic [REQ_W-1:0] word;
    word = '0;
    word[REQ_VA_LSB  +: VA_W]  = 48'h0000_1234_5000 + (port << 12);
    word[REQ_CTX_LSB +: CTX_W] = 9'd5 + port;
    word[REQ_TAG_LSB +: TAG_W] = 16'h0100 + port;
    case (port)
      0: begin req0_data = word; req0_valid = 1'b1; do @(posedge core_clk); while (!req0_ready); end
      1: begin req1_data = word; req1_valid = 1'b1; do @(posedge core_clk); while (!req1_ready); end
      2: begin req2_data = word; req2_valid = 1'b1; do @(posedge core_clk); while (!req2_ready); end
      3: begin req3_data = word; req3_valid = 1'b1; do @(posedge core_clk); while (!req3_ready); end
    endcase
    @(negedge core_clk);
    {req0_valid, req1_valid, req2_valid, req3_valid} = '0;
    {req0_data, req1_data, req2_data, req3_data} = 'x;
  endtask

  // REG_READ of STATUS, answered by a two-beat READ_DATA
  task automatic read_status();
    cfg_in_data  = {36'd0, 12'h007, 8'h42, OP_REG_READ};
    cfg_in_last  = 1'b1;
    cfg_in_valid = 1'b1;
    do @(posedge core_clk); while (!cfg_in_ready);
    @(negedge core_clk);
    cfg_in_valid = 1'b0;
    cfg_in_last  = 1'bx;
    cfg_in_data  = 'x;
  endtask
`else
  // --------------------------------------------------------------------------
  // One request, answered by a fill of root pointer 0 (CTX_FAULT), with the
  // slots that it asks for granted in order
  // --------------------------------------------------------------------------
  logic [1:0] slots_wanted[$];

  always @(posedge core_clk) begin
    if (slot_req === 1'b1) slots_wanted.push_back(slot_port);
  end

  task automatic send_request();
    @(negedge core_clk);
    in_data = '0;
    in_data[SREQ_VPN_LSB +: 34]    = 34'h1_2345;
    in_data[SREQ_CTX_LSB +: CTX_W] = 9'd7;
    in_data[SREQ_TAG_LSB +: TAG_W] = 16'h0200;
    in_port  = 2'd1;
    in_valid = 1'b1;
    @(negedge core_clk);
    in_valid = 1'b0;
    in_port  = 'x;
    in_data  = 'x;
  endtask

  always @(negedge core_clk) begin
    fill_valid   <= 1'b0;
    fetch_credit <= 1'b0;
    in_slot      <= 1'b0;
    if (core_rst_n && fetch_valid === 1'b1) begin
      fill_valid   <= 1'b1;
      fill_walker  <= fetch_walker;
      fill_error   <= 1'b0;
      fill_data    <= '0;
      fetch_credit <= 1'b1;
    end
    if (core_rst_n && slots_wanted.size() != 0 && !in_valid) begin
      in_slot <= 1'b1;
      in_port <= slots_wanted.pop_front();
    end
  end
`endif

  initial begin
    int failed;

    // Both resets from power-on
    core_cycles(8);
    release_core();
    release_fabric();
    core_cycles(SWEEP);

`ifdef RESET_X_TOP
    // Fabric reset alone, then core reset alone, in a running block
    @(negedge fabric_clk);
    fabric_rst_n = 1'b0;
    repeat (6) @(posedge fabric_clk);
    release_fabric();
    core_cycles(40);
`endif
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_cycles(8);
    release_core();
    core_cycles(SWEEP);
`ifdef RESET_X_TOP
    @(negedge core_clk);
    for (int port = 0; port < 4; port++) send_request(port);
    read_status();
    core_cycles(100);
`else
    send_request();
    core_cycles(100);
`endif

    // Report
    $display("%30s %8s %8s %12s %12s", "output", "samples", "unknown", "first (ns)", "idle unknown");
    failed = 0;
    foreach (names[index]) begin
      string name;
      name = names[index];
      failed += unknown[name] != 0;
      $display("%30s %8d %8d %12s %12d", name, samples[name], unknown[name],
               unknown[name] ? $sformatf("%.3f", first_unknown[name]) : "-", idle_unknown[name]);
    end
    if (names.size() == 0) $error("RESET X FAIL: nothing was sampled");
    else if (failed != 0) $error("RESET X FAIL: %0d of %0d outputs unknown after reset", failed, names.size());
    else $display("RESET X PASS: %0d outputs known after reset", names.size());
    $finish;
  end

endmodule
