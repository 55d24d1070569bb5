// ============================================================================
// scan_shift_tb.sv : shift test of every scan chain of a netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 24;
`else
  localparam int CHAINS = 4;
`endif
  localparam int MAX_CYCLES  = 20000;
  localparam int MARKER      = 16;
  localparam real PERIOD_NS  = 10.0;

  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // --------------------------------------------------------------------------
  // Design in mode shift
  // --------------------------------------------------------------------------
`ifdef SCAN_TOP
  cranefly_ptw dut (
    .core_clk      (clock),
    .fabric_clk    (clock),
    .core_rst_n    (1'b1),
    .fabric_rst_n  (1'b1),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .req0_valid    (1'b0),
    .req0_data     ('0),
    .req0_ready    (),
    .req1_valid    (1'b0),
    .req1_data     ('0),
    .req1_ready    (),
    .req2_valid    (1'b0),
    .req2_data     ('0),
    .req2_ready    (),
    .req3_valid    (1'b0),
    .req3_data     ('0),
    .req3_ready    (),
    .rsp0_valid    (),
    .rsp0_data     (),
    .rsp0_ready    (1'b0),
    .rsp1_valid    (),
    .rsp1_data     (),
    .rsp1_ready    (1'b0),
    .rsp2_valid    (),
    .rsp2_data     (),
    .rsp2_ready    (1'b0),
    .rsp3_valid    (),
    .rsp3_data     (),
    .rsp3_ready    (1'b0),
    .inv_valid     (),
    .inv_data      (),
    .ack_valid     ('0),
    .cfg_in_valid  (1'b0),
    .cfg_in_last   (1'b0),
    .cfg_in_data   ('0),
    .cfg_in_ready  (),
    .cfg_out_valid (),
    .cfg_out_last  (),
    .cfg_out_data  (),
    .cfg_out_ready (1'b0),
    .axi_arvalid   (),
    .axi_arid      (),
    .axi_araddr    (),
    .axi_arlen     (),
    .axi_arsize    (),
    .axi_arburst   (),
    .axi_arready   (1'b0),
    .axi_rvalid    (1'b0),
    .axi_rid       ('0),
    .axi_rdata     ('0),
    .axi_rresp     ('0),
    .axi_rlast     (1'b0),
    .axi_rready    ()
  );
`else
  ptw_slice dut (
    .core_clk     (clock),
    .core_rst_n   (1'b1),
    .slice_id     (2'd0),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .in_valid     (1'b0),
    .in_slot      (1'b0),
    .in_port      ('0),
    .in_data      ('0),
    .in_credit    (),
    .slot_req     (),
    .slot_port    (),
    .slot_rsp     (),
    .out_valid    (),
    .out_port     (),
    .out_data     (),
    .fetch_valid  (),
    .fetch_ctx    (),
    .fetch_walker (),
    .fetch_addr   (),
    .fetch_credit (1'b0),
    .fill_valid   (1'b0),
    .fill_walker  ('0),
    .fill_error   (1'b0),
    .fill_data    ('0),
    .sd_valid     (1'b0),
    .sd_data      ('0),
    .sd_applied   (),
    .sd_drained   (),
    .sweep_done   ()
  );
`endif

  // --------------------------------------------------------------------------
  // Chains traced from the netlist
  // --------------------------------------------------------------------------
  int length [CHAINS];
  bit invert [CHAINS];

  task automatic read_chains(output int errors);
    int count;
    int value;
    errors = 0;
    if (!$value$plusargs("chains=%d", count) || count != CHAINS) begin
      $display("scan_shift: +chains must give %0d chains", CHAINS);
      errors++;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("scan_shift: no traced length for chain %0d", chain);
        errors++;
        value = 0;
      end
      length[chain] = value;
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), value)) begin
        $display("scan_shift: no traced inversion for chain %0d", chain);
        errors++;
        value = 0;
      end
      invert[chain] = value[0];
    end
  endtask

  // --------------------------------------------------------------------------
  // Stimulus: a lone 1 behind zeros, then a pseudo-random stream
  // --------------------------------------------------------------------------
  bit   stimulus [CHAINS][MAX_CYCLES];
  logic response [CHAINS][MAX_CYCLES];

  task automatic make_stimulus(int cycles, int seed);
    bit [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h1234_5678 ^ (chain * 32'h9e37_79b9) ^ seed;
      if (state == 0) state = 1;
      for (int cycle = 0; cycle < cycles; cycle++) begin
        state = {state[30:0], 1'b0} ^ (state[31] ? 32'h0040_0007 : 32'h0);
        if (cycle < MARKER) stimulus[chain][cycle] = (cycle == 0);
        else stimulus[chain][cycle] = state[0];
      end
    end
  endtask

  // Inputs change and outputs are sampled while the clock is low, so the
  // sample before edge t+1 holds the bit shifted in at t - length.
  task automatic shift(int cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = stimulus[chain][cycle];
      #(PERIOD_NS * 0.4);
      for (int chain = 0; chain < CHAINS; chain++) response[chain][cycle] = scan_out[chain];
      #(PERIOD_NS * 0.1);
      clock = 1'b1;
      #(PERIOD_NS * 0.5);
      clock = 1'b0;
    end
  endtask

  // --------------------------------------------------------------------------
  // Comparison
  // --------------------------------------------------------------------------

  // Delay at which the marker first comes out, in either polarity
  function automatic int measured_length(int chain, int cycles);
    for (int cycle = 1; cycle + MARKER <= cycles; cycle++) begin
      logic lead;
      bit   found;
      lead = response[chain][cycle];
      if ($isunknown(lead)) continue;
      found = 1;
      for (int offset = 1; offset < MARKER; offset++)
        if (response[chain][cycle + offset] !== ~lead) found = 0;
      if (found) return cycle;
    end
    return -1;
  endfunction

  initial begin
    int errors;
    int cycles;
    int seed;
    int failed;
    int longest;

    read_chains(errors);
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    longest = 0;
    foreach (length[chain]) longest = (length[chain] > longest) ? length[chain] : longest;
    cycles = 2 * longest + 2 * MARKER;
    if (cycles > MAX_CYCLES) begin
      $display("scan_shift: %0d cycles exceed the bench's %0d", cycles, MAX_CYCLES);
      errors++;
    end
    if (errors != 0) begin
      $error("SCAN SHIFT FAIL: the chain description is incomplete");
      $finish;
    end

    make_stimulus(cycles, seed);
    shift(cycles);

    $display("%5s %7s %9s %10s %9s %10s %8s  %s",
             "chain", "length", "measured", "inversion", "compared", "mismatches", "unknown", "verdict");
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int compared;
      int mismatches;
      int unknown;
      int measured;
      bit bad;
      logic expected;
      compared = 0;
      mismatches = 0;
      unknown = 0;
      for (int cycle = length[chain]; cycle < cycles; cycle++) begin
        expected = stimulus[chain][cycle - length[chain]] ^ invert[chain];
        compared++;
        if ($isunknown(response[chain][cycle])) unknown++;
        else if (response[chain][cycle] !== expected) mismatches++;
      end
      measured = measured_length(chain, cycles);
      bad = length[chain] < 1 || measured != length[chain] || mismatches != 0 || unknown != 0;
      failed += bad;
      $display("%5d %7d %9s %10s %9d %10d %8d  %s", chain, length[chain],
               (measured < 0) ? "-" : $sformatf("%0d", measured), invert[chain] ? "odd" : "even",
               compared, mismatches, unknown, bad ? "FAIL" : "pass");
    end

    $display("scan_shift: %0d chains, %0d cycles at %.1f ns", CHAINS, cycles, PERIOD_NS);
    if (failed != 0) $error("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    else $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
