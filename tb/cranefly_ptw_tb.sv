// ============================================================================
// cranefly_ptw_tb.sv : self-checking top-level testbench of cranefly_ptw
// ============================================================================

`timescale 1ns/1ps

module cranefly_ptw_tb;

  // Port encodings come from ptw_tb_pkg, not from the RTL's package.
  import ptw_tb_pkg::*;
  import ptw_ref_model::*;

  // ==========================================================================
  // Run settings
  // ==========================================================================
  string  test_name     = "workload";
  int     seed          = 1;
  real    core_period   = 1.111;
  real    fabric_period = 1.333;
  longint max_cycles    = 40000;
  int     axi_slow      = 0;
  int     verbose       = 0;

  // ==========================================================================
  // Clocks, resets and design ports
  // ==========================================================================
  logic         core_clk     = 1'b0;
  logic         fabric_clk   = 1'b0;
  logic         core_rst_n   = 1'b1;
  logic         fabric_rst_n = 1'b1;

  logic         req_valid [4] = '{default: 1'b0};
  logic [95:0]  req_data  [4] = '{default: '0};
  logic         req_ready [4];
  logic         rsp_valid [4];
  logic [79:0]  rsp_data  [4];
  logic         rsp_ready [4] = '{default: 1'b0};

  logic         inv_valid;
  logic [95:0]  inv_data;
  logic [35:0]  ack_valid     = '0;

  logic         cfg_in_valid  = 1'b0;
  logic         cfg_in_last   = 1'b0;
  logic [63:0]  cfg_in_data   = '0;
  logic         cfg_in_ready;
  logic         cfg_out_valid;
  logic         cfg_out_last;
  logic [63:0]  cfg_out_data;
  logic         cfg_out_ready = 1'b0;

  logic         axi_arvalid;
  logic [5:0]   axi_arid;
  logic [47:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_arready;
  logic         axi_rvalid;
  logic [5:0]   axi_rid;
  logic [255:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         axi_rready;

  logic [23:0]  scan_out;

  cranefly_ptw dut (
    .core_clk      (core_clk),
    .fabric_clk    (fabric_clk),
    .core_rst_n    (core_rst_n),
    .fabric_rst_n  (fabric_rst_n),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (24'd0),
    .scan_out      (scan_out),
    .req0_valid    (req_valid[0]),
    .req0_data     (req_data[0]),
    .req0_ready    (req_ready[0]),
    .rsp0_valid    (rsp_valid[0]),
    .rsp0_data     (rsp_data[0]),
    .rsp0_ready    (rsp_ready[0]),
    .req1_valid    (req_valid[1]),
    .req1_data     (req_data[1]),
    .req1_ready    (req_ready[1]),
    .rsp1_valid    (rsp_valid[1]),
    .rsp1_data     (rsp_data[1]),
    .rsp1_ready    (rsp_ready[1]),
    .req2_valid    (req_valid[2]),
    .req2_data     (req_data[2]),
    .req2_ready    (req_ready[2]),
    .rsp2_valid    (rsp_valid[2]),
    .rsp2_data     (rsp_data[2]),
    .rsp2_ready    (rsp_ready[2]),
    .req3_valid    (req_valid[3]),
    .req3_data     (req_data[3]),
    .req3_ready    (req_ready[3]),
    .rsp3_valid    (rsp_valid[3]),
    .rsp3_data     (rsp_data[3]),
    .rsp3_ready    (rsp_ready[3]),
    .inv_valid     (inv_valid),
    .inv_data      (inv_data),
    .ack_valid     (ack_valid),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_last   (cfg_in_last),
    .cfg_in_data   (cfg_in_data),
    .cfg_in_ready  (cfg_in_ready),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_last  (cfg_out_last),
    .cfg_out_data  (cfg_out_data),
    .cfg_out_ready (cfg_out_ready),
    .axi_arvalid   (axi_arvalid),
    .axi_arid      (axi_arid),
    .axi_araddr    (axi_araddr),
    .axi_arlen     (axi_arlen),
    .axi_arsize    (axi_arsize),
    .axi_arburst   (axi_arburst),
    .axi_arready   (axi_arready),
    .axi_rvalid    (axi_rvalid),
    .axi_rid       (axi_rid),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_rlast     (axi_rlast),
    .axi_rready    (axi_rready)
  );

  ptw_axi_subordinate u_memory (
    .clk     (fabric_clk),
    .rst_n   (fabric_rst_n),
    .arvalid (axi_arvalid),
    .arid    (axi_arid),
    .araddr  (axi_araddr),
    .arlen   (axi_arlen),
    .arsize  (axi_arsize),
    .arburst (axi_arburst),
    .arready (axi_arready),
    .rvalid  (axi_rvalid),
    .rid     (axi_rid),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp),
    .rlast   (axi_rlast),
    .rready  (axi_rready)
  );

  // Clock generators
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.111;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    if (!$value$plusargs("fabric_ns=%f", fabric_period)) fabric_period = 1.333;
    #(0.237);
    forever #(fabric_period / 2.0) fabric_clk = ~fabric_clk;
  end

  // ==========================================================================
  // Bench state
  // ==========================================================================
  longint      cycle = 0;
  longint      release_cycle = -1;
  int          core_down_edges = 0;
  bit          fabric_up = 1'b1;

  // Request agents
  request_rec  current     [4];
  request_rec  pending     [4][$];
  bit          stream_on   [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  bit          stream_hit  = 1'b0;
  bit [44:0]   stream_pool [4][$];
  logic [15:0] next_tag    [4] = '{16'h0000, 16'h4000, 16'h8000, 16'hC000};
  request_rec  in_flight   [bit [17:0]];
  int          total_outstanding = 0;
  longint      uid_next = 0;
  longint      last_activity = 0;
  request_rec  solo_req = null;
  bit          ready_last  [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  longint      ready_rise  [4] = '{-1, -1, -1, -1};
  longint      first_accept [4] = '{-1, -1, -1, -1};

  // Response agents
  bit          rsp_waiting [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  logic [79:0] rsp_last    [4];
  longint      rsp_present [4];
  longint      responses = 0;
  longint      window_start = -1;
  longint      window_end = -1;
  int          window_hits = 0;
  int          max_solo_latency = -1;
  int          solo_hits = 0;

  // Acknowledgment agents and the counter model
  int          ack_mode      [36];   // 0 answers after a delay, 1 silent, 2 by the test
  int          manual_pulses [36];
  int          owed          [36];
  int          countdown     [36];
  int          ack_delay_min = 1;
  int          ack_delay_max = 12;
  bit          ack_quiet     = 1'b1;
  int          ack_count     [36];
  bit [35:0]   port_enable   = '0;
  bit [35:0]   proto_error   = '0;

  // Configuration agent
  cfg_packet   cfg_queue [$];
  cfg_packet   cfg_current = null;
  int          cfg_index = 0;
  cfg_expect   cfg_wait [$];
  bit [63:0]   reply_beats [$];
  bit          reply_waiting = 1'b0;
  bit          reply_last_flag = 1'b0;
  logic [63:0] reply_last;
  bit [7:0]    cfg_id_next = 8'h01;
  bit [63:0]   last_read_data = '0;
  int          sd_busy_replies = 0;
  int          sd_done_replies = 0;
  bit          print_reads = 1'b0;

  // Shootdowns
  sd_rec       sd_open [$];
  int          sd_number = 0;
  int          sd_serial = 0;
  bit          seq_known = 1'b0;
  logic [15:0] seq_base = '0;

  initial begin
    for (int p = 0; p < 36; p++) begin
      ack_mode[p]      = 0;
      manual_pulses[p] = 0;
      ack_count[p]     = 0;
      owed[p]          = 0;
      countdown[p]     = 0;
    end
    for (int p = 0; p < 4; p++) begin
      current[p]     = null;
      rsp_last[p]    = '0;
      rsp_present[p] = 0;
    end
  end

  // ==========================================================================
  // Cycle count, watchdog and reset checks
  // ==========================================================================
  always @(posedge core_clk) begin
    cycle     <= cycle + 1;
    bench_log::now_cycle = cycle + 1;
    if (cycle == max_cycles) begin
      bench_log::fail($sformatf("watchdog: run still busy after %0d cycles (%0d requests in flight, %0d shootdowns open, %0d replies awaited, %0d reads at the memory)",
                     max_cycles, total_outstanding, sd_open.size(), cfg_wait.size(), axi_outstanding));
      finish_run();
    end
  end

  function automatic bit any_ready();
    bit ready;
    ready = cfg_in_ready !== 1'b0;
    for (int p = 0; p < 4; p++) if (req_ready[p] !== 1'b0) ready = 1'b1;
    return ready;
  endfunction

  // No port may accept while the core logic is in reset or sweeping
  always @(negedge core_rst_n) begin
    #0.02;
    if (any_ready()) bench_log::fail("a request port or cfg_in_ready is high right after core_rst_n fell");
  end

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b0) begin
      core_down_edges = core_down_edges + 1;
      if (any_ready()) bench_log::fail("a request port or cfg_in_ready is high while core_rst_n is low");
      if (core_down_edges > 1) begin
        for (int p = 0; p < 4; p++) begin
          if (rsp_valid[p] !== 1'b0) bench_log::fail($sformatf("rsp%0d_valid is not low in core reset", p));
        end
        if (inv_valid !== 1'b0) bench_log::fail("inv_valid is not low in core reset");
        if (cfg_out_valid !== 1'b0) bench_log::fail("cfg_out_valid is not low in core reset");
      end
    end else begin
      core_down_edges = 0;
      if (release_cycle >= 0 && cycle - release_cycle < 256 && any_ready()) begin
        bench_log::fail($sformatf("a port is ready %0d cycles after the core reset ended, before the 256-cycle sweep", cycle - release_cycle));
      end
      if (release_cycle >= 0 && cycle - release_cycle > 2) begin
        for (int p = 0; p < 4; p++) begin
          if ($isunknown(req_ready[p]) || $isunknown(rsp_valid[p])) bench_log::fail($sformatf("port %0d ready or valid is unknown", p));
        end
        if ($isunknown(inv_valid) || $isunknown(cfg_out_valid) || $isunknown(cfg_in_ready)) bench_log::fail("inv_valid or a cfg handshake is unknown");
      end
    end
  end

  // ==========================================================================
  // Request and response agents
  // ==========================================================================
  function automatic logic [95:0] pack_request(request_rec r);
    logic [95:0] data;
    data = '0;
    data[REQ_VA_LSB  +: VA_W]  = {r.vpn, r.offset};
    data[REQ_CTX_LSB +: CTX_W] = r.ctx;
    data[REQ_TAG_LSB +: TAG_W] = r.tag;
    data[REQ_ACC_LSB +: ACC_W] = r.access;
    data[95:75]                = r.spare;
    return data;
  endfunction

  function automatic request_rec new_request(int port, logic [8:0] ctx, logic [35:0] vpn);
    request_rec r;
    r = new();
    r.uid    = uid_next;
    uid_next = uid_next + 1;
    r.port   = port;
    r.ctx    = ctx;
    r.vpn    = vpn;
    r.access = random_source::rand32() % 4;
    r.offset = random_source::rand32();
    r.spare  = random_source::rand32();
    r.page   = ref_model::get_page(ctx, vpn);
    return r;
  endfunction

  function automatic void take_tag(request_rec r);
    while (in_flight.exists({r.port[1:0], next_tag[r.port]})) next_tag[r.port] = next_tag[r.port] + 1;
    r.tag = next_tag[r.port];
    next_tag[r.port] = next_tag[r.port] + 1;
  endfunction

  function automatic request_rec stream_request(int port);
    request_rec r;
    int         slice;
    bit [44:0]  key;
    slice = random_source::rand32() % 4;
    for (int i = 0; i < 4 && stream_pool[slice].size() == 0; i++) slice = (slice + 1) % 4;
    if (stream_pool[slice].size() == 0) return null;
    key = stream_pool[slice][random_source::rand32() % stream_pool[slice].size()];
    r = new_request(port, key[44:36], key[35:0]);
    r.expect_hit = stream_hit;
    return r;
  endfunction

  function automatic request_rec next_request(int port);
    request_rec r;
    r = null;
    if (stream_on[port]) begin
      if (random_source::chance(req_valid_pct[port])) r = stream_request(port);
    end else if (pending[port].size() > 0 && pending[port][0].due <= cycle && random_source::chance(req_valid_pct[port])) begin
      r = pending[port].pop_front();
    end
    if (r != null) take_tag(r);
    return r;
  endfunction

  function automatic void accept_request(request_rec r);
    r.accepted     = 1'b1;
    r.accept_cycle = cycle;
    r.busy_start   = ref_model::accept(r.page, cycle);
    in_flight[{r.port[1:0], r.tag}] = r;
    total_outstanding++;
  endfunction

  function automatic void handle_response(int port, logic [79:0] data, longint present);
    request_rec r;
    xlate_t     got;
    string      message;
    bit [17:0]  key;
    int         latency;

    key = {port[1:0], data[RSP_TAG_LSB +: TAG_W]};
    if (!in_flight.exists(key)) begin
      bench_log::fail($sformatf("port %0d: response with tag %h that no request in flight carries (data %h)", port, data[15:0], data));
      return;
    end
    r = in_flight[key];
    in_flight.delete(key);
    total_outstanding--;

    got.status = data[RSP_STATUS_LSB +: 2];
    got.ppn    = data[RSP_PPN_LSB +: 36];
    got.attr   = data[RSP_ATTR_LSB +: 12];
    r.hit      = data[RSP_HIT_LSB];
    r.slice    = data[RSP_SLICE_LSB +: 2];
    r.result   = got;

    if (data[RSP_CTX_LSB +: CTX_W] != r.ctx) bench_log::fail($sformatf("port %0d tag %h: ctx echo %0d, request %0d", port, r.tag, data[RSP_CTX_LSB +: CTX_W], r.ctx));
    if (data[RSP_ACC_LSB +: ACC_W] != r.access) bench_log::fail($sformatf("port %0d tag %h: access echo %0d, request %0d", port, r.tag, data[RSP_ACC_LSB +: ACC_W], r.access));
    if (r.slice != ref_model::slice_of_vpn(r.vpn)) bench_log::fail($sformatf("port %0d tag %h: vpn %h served by slice %0d, its hash gives %0d", port, r.tag, r.vpn, r.slice, ref_model::slice_of_vpn(r.vpn)));
    message = ref_model::check(r.page, r.busy_start, got, r.hit, cycle);
    if (message != "") bench_log::fail($sformatf("port %0d tag %h accepted at cycle %0d: %s", port, r.tag, r.accept_cycle, message));
    if (r.expect_hit && !r.hit) bench_log::fail($sformatf("port %0d tag %h: ctx %0d vpn %h missed where a hit was expected", port, r.tag, r.ctx, r.vpn));
    if (r.expect_status >= 0 && got.status != r.expect_status) begin
      bench_log::fail($sformatf("port %0d tag %h: ctx %0d vpn %h status %s, the case expects status %0d", port, r.tag, r.ctx, r.vpn, ref_model::show(got), r.expect_status));
    end

    latency = int'(present - r.accept_cycle);
    if (r.solo && r.hit) begin
      solo_hits++;
      if (latency > max_solo_latency) max_solo_latency = latency;
      if (latency > 9) bench_log::fail($sformatf("port %0d: uncontended hit took %0d cycles, more than 9", port, latency));
    end
    if (r.hit && cycle >= window_start && cycle < window_end) window_hits++;
    if (verbose > 1) bench_log::note($sformatf("port %0d tag %h ctx %0d vpn %h accepted at %0d: %s hit %0d", port, r.tag, r.ctx, r.vpn, r.accept_cycle, ref_model::show(got), r.hit));

    ref_model::retire(r.page, cycle);
    r.present_cycle = present;
    r.done_cycle    = cycle;
    r.done          = 1'b1;
    responses++;
    last_activity = cycle;
    if (solo_req == r) solo_req = null;
  endfunction

  function automatic bit quiet_block();
    return cycle - last_activity >= 16 && sd_open.size() == 0 && cfg_current == null
           && cfg_wait.size() == 0 && axi_outstanding == 0;
  endfunction

  always @(posedge core_clk) begin
    int accepted_before;
    int accepts;
    request_rec taken;

    if (core_rst_n !== 1'b0) begin
      // Responses
      for (int p = 0; p < 4; p++) begin
        if (rsp_valid[p] === 1'b1) begin
          if (!rsp_waiting[p]) rsp_present[p] = cycle;
          else if (rsp_data[p] !== rsp_last[p]) bench_log::fail($sformatf("rsp%0d_data changed while rsp%0d_ready was low", p, p));
          if (rsp_ready[p]) begin
            handle_response(p, rsp_data[p], rsp_present[p]);
            rsp_waiting[p] = 1'b0;
          end else begin
            rsp_waiting[p] = 1'b1;
            rsp_last[p]    = rsp_data[p];
          end
        end else begin
          if (rsp_waiting[p]) bench_log::fail($sformatf("rsp%0d_valid fell before rsp%0d_ready", p, p));
          rsp_waiting[p] = 1'b0;
        end
      end

      // Requests
      accepted_before  = total_outstanding;
      accepts = 0;
      taken   = null;
      for (int p = 0; p < 4; p++) begin
        if (req_ready[p] === 1'b1 && !ready_last[p]) begin
          ready_rise[p]   = cycle;
          first_accept[p] = -1;
        end
        ready_last[p] = req_ready[p] === 1'b1;
        if (req_valid[p] && req_ready[p] === 1'b1) begin
          if (first_accept[p] < 0) first_accept[p] = cycle;
          accept_request(current[p]);
          taken      = current[p];
          current[p] = null;
          accepts++;
        end
      end
      if (accepts > 0) begin
        if (accepts == 1 && accepted_before == 0 && quiet_block()) begin
          taken.solo = 1'b1;
          solo_req   = taken;
        end else if (solo_req != null) begin
          solo_req.solo = 1'b0;
          solo_req      = null;
        end
        last_activity = cycle;
      end
    end

    for (int p = 0; p < 4; p++) begin
      if (current[p] == null) current[p] = next_request(p);
      req_valid[p] <= current[p] != null;
      if (current[p] != null) req_data[p] <= pack_request(current[p]);
      rsp_ready[p] <= !rsp_hold[p] && random_source::chance(rsp_ready_pct[p]);
    end
  end

  // ==========================================================================
  // Invalidation bus and acknowledgment agents
  // ==========================================================================
  function automatic void handle_broadcast(logic [95:0] data);
    sd_rec s;
    int    scope;
    s = null;
    foreach (sd_open[i]) begin
      if (sd_open[i].broadcast_cycle < 0) begin
        s = sd_open[i];
        break;
      end
    end
    if (s == null) begin
      bench_log::fail($sformatf("inv_valid with no shootdown waiting for its broadcast (inv_data %h)", data));
      return;
    end
    scope = data[INV_SCOPE_LSB +: 2];
    if (scope != s.scope) bench_log::fail($sformatf("inv_data scope %0d, shootdown %0d has scope %0d", scope, s.number, s.scope));
    if (s.scope <= 1 && data[INV_CTX_LSB +: CTX_W] != s.ctx) bench_log::fail($sformatf("inv_data ctx %0d, shootdown has %0d", data[INV_CTX_LSB +: CTX_W], s.ctx));
    if (s.scope == 0 && data[INV_VPN_LSB +: VPN_W] != s.vpn) bench_log::fail($sformatf("inv_data vpn %h, shootdown has %h", data[INV_VPN_LSB +: VPN_W], s.vpn));
    if (data[INV_ID_LSB +: 8] != s.id) bench_log::fail($sformatf("inv_data id %h, shootdown packet id %h", data[INV_ID_LSB +: 8], s.id));
    if (data[95:71] != '0) bench_log::fail($sformatf("inv_data reserved bits %h are not 0", data[95:71]));
    if (!seq_known) begin
      seq_base  = data[INV_SEQ_LSB +: SEQ_W] - 16'(s.number);
      seq_known = 1'b1;
      bench_log::note($sformatf("first sequence number after reset is %0d", seq_base));
    end else if (data[INV_SEQ_LSB +: SEQ_W] != 16'(seq_base + s.number)) begin
      bench_log::fail($sformatf("inv_data sequence %0d, expected %0d", data[INV_SEQ_LSB +: SEQ_W], 16'(seq_base + s.number)));
    end
    s.broadcast_cycle = cycle;
    if (verbose) bench_log::note($sformatf("shootdown %0d (scope %0d ctx %0d vpn %h, sent at %0d) broadcast", s.number, s.scope, s.ctx, s.vpn, s.send_cycle));
    ref_model::sd_broadcast(s.number + 1000 * sd_serial, s.scope, s.ctx, s.vpn, cycle, s.send_cycle);
    for (int p = 0; p < 36; p++) begin
      if (ack_count[p] < 15) ack_count[p]++;
      if (owed[p] == 0) countdown[p] = random_source::rand_range(ack_delay_min, ack_delay_max, STREAM_ACK);
      owed[p]++;
    end
    last_activity = cycle;
    if (solo_req != null) begin
      solo_req.solo = 1'b0;
      solo_req      = null;
    end
  endfunction

  always @(posedge core_clk) begin
    bit [35:0] pulses;
    if (core_rst_n !== 1'b0) begin
      // A pulse is counted before a broadcast of its own cycle
      for (int p = 0; p < 36; p++) begin
        if (ack_valid[p]) begin
          if (ack_count[p] == 0) proto_error[p] = 1'b1;
          else ack_count[p]--;
        end
      end
      if (inv_valid === 1'b1) handle_broadcast(inv_data);
    end
    pulses = '0;
    if (!ack_quiet) begin
      for (int p = 0; p < 36; p++) begin
        if (manual_pulses[p] > 0) begin
          pulses[p] = 1'b1;
          manual_pulses[p]--;
        end else if (ack_mode[p] == 0 && owed[p] > 0) begin
          if (countdown[p] <= 1) begin
            pulses[p] = 1'b1;
            owed[p]--;
            countdown[p] = random_source::rand_range(ack_delay_min, ack_delay_max, STREAM_ACK);
          end else begin
            countdown[p]--;
          end
        end
      end
    end
    if (verbose > 2 && pulses != 0) bench_log::note($sformatf("acknowledgment pulses %h", pulses));
    ack_valid <= pulses;
  end

  // ==========================================================================
  // Configuration agent and register model
  // ==========================================================================
  function automatic bit [63:0] counters_word(int first, int count);
    bit [63:0] word;
    word = '0;
    for (int i = 0; i < count; i++) word[4*i +: 4] = 4'(ack_count[first + i]);
    return word;
  endfunction

  function automatic void expect_reply(bit [7:0] opcode, bit [7:0] id, int result, int length,
                                       bit [63:0] data, bit [63:0] care, string what);
    cfg_expect e;
    e = new();
    e.opcode = opcode;
    e.id     = id;
    e.result = result;
    e.length = length;
    e.data   = data;
    e.care   = care;
    e.what   = what;
    cfg_wait.push_back(e);
  endfunction

  function automatic int register_write(bit [11:0] index, bit [63:0] data);
    bit refused;
    refused = 1'b0;
    case (index)
      REG_PORT_ENABLE: begin
        for (int p = 0; p < 36; p++) begin
          if (data[p] && !port_enable[p]) begin
            if (ack_count[p] == 0) port_enable[p] = 1'b1;
            else refused = 1'b1;
          end else if (!data[p]) begin
            port_enable[p] = 1'b0;
          end
        end
        return refused ? RES_REFUSED : RES_OK;
      end
      REG_ACK_CLEAR: begin
        for (int p = 0; p < 36; p++) begin
          if (data[p]) begin
            if (port_enable[p]) refused = 1'b1;
            else ack_count[p] = 0;
          end
        end
        return refused ? RES_REFUSED : RES_OK;
      end
      REG_PROTO_ERROR: begin
        proto_error = proto_error & ~data[35:0];
        return RES_OK;
      end
      default: return RES_ERROR;
    endcase
  endfunction

  function automatic void expect_register_read(bit [7:0] id, bit [11:0] index, bit [63:0] care);
    bit [63:0] status;
    case (index)
      REG_ID:          expect_reply(OP_READ_DATA, id, RES_OK, 2, ID_VALUE, care, "ID");
      REG_PORT_ENABLE: expect_reply(OP_READ_DATA, id, RES_OK, 2, {28'd0, port_enable}, care, "PORT_ENABLE");
      REG_PROTO_ERROR: expect_reply(OP_READ_DATA, id, RES_OK, 2, {28'd0, proto_error}, care, "PROTO_ERROR");
      REG_ACK_COUNT0:  expect_reply(OP_READ_DATA, id, RES_OK, 2, counters_word(0, 16), care, "ACK_COUNT0");
      REG_ACK_COUNT1:  expect_reply(OP_READ_DATA, id, RES_OK, 2, counters_word(16, 16), care, "ACK_COUNT1");
      REG_ACK_COUNT2:  expect_reply(OP_READ_DATA, id, RES_OK, 2, counters_word(32, 4), care, "ACK_COUNT2");
      REG_STATUS: begin
        status = '0;
        status[3:0] = 4'(sd_open.size());
        status[4]   = 1'b1;
        status[5]   = fabric_up;
        expect_reply(OP_READ_DATA, id, RES_OK, 2, status, care, "STATUS");
      end
      default: expect_reply(OP_READ_DATA, id, RES_ERROR, 2, '0, '0, "read of an unknown register");
    endcase
  endfunction

  // Model effects of a packet, at the handshake of its last beat
  function automatic void packet_sent(cfg_packet pkt);
    bit [7:0]  opcode;
    bit [7:0]  id;
    int        length;
    int        scope;
    sd_rec     s;
    opcode = pkt.beats[0][7:0];
    id     = pkt.beats[0][15:8];
    length = pkt.beats.size();
    case (opcode)
      OP_REG_WRITE: begin
        if (length != 2) expect_reply(OP_ACK, id, RES_ERROR, 1, '0, '0, "REG_WRITE of the wrong length");
        else expect_reply(OP_ACK, id, register_write(pkt.beats[0][27:16], pkt.beats[1]), 1, '0, '0,
                          $sformatf("REG_WRITE %h", pkt.beats[0][27:16]));
      end
      OP_REG_READ: begin
        if (length != 1) expect_reply(OP_ACK, id, RES_ERROR, 1, '0, '0, "REG_READ of the wrong length");
        else expect_register_read(id, pkt.beats[0][27:16], pkt.care);
      end
      OP_CTX_WRITE: begin
        if (length != 2) expect_reply(OP_ACK, id, RES_ERROR, 1, '0, '0, "CTX_WRITE of the wrong length");
        else begin
          ref_model::write_root(int'(pkt.beats[0][24:16]), pkt.beats[1], cycle);
          expect_reply(OP_ACK, id, RES_OK, 1, '0, '0, "CTX_WRITE");
        end
      end
      OP_CTX_READ: begin
        if (length != 1) expect_reply(OP_ACK, id, RES_ERROR, 1, '0, '0, "CTX_READ of the wrong length");
        else expect_reply(OP_READ_DATA, id, RES_OK, 2, ref_model::roots[pkt.beats[0][24:16]], pkt.care, "CTX_READ");
      end
      OP_SHOOTDOWN: begin
        scope = pkt.beats[0][17:16];
        if (length != 2 || scope == 3) expect_reply(OP_ACK, id, RES_ERROR, 1, '0, '0, "SHOOTDOWN of the wrong length or scope 3");
        else if (sd_open.size() >= SD_SLOTS) expect_reply(OP_SD_BUSY, id, -1, 1, '0, '0, "SD_BUSY");
        else begin
          s = new();
          s.number     = sd_number;
          sd_number    = sd_number + 1;
          s.id         = id;
          s.scope      = scope;
          s.ctx        = pkt.beats[0][26:18];
          s.vpn        = pkt.beats[1][35:0];
          s.send_cycle = cycle;
          sd_open.push_back(s);
          if (verbose) bench_log::note($sformatf("shootdown %0d (scope %0d ctx %0d vpn %h) sent", s.number, s.scope, s.ctx, s.vpn));
          ref_model::sd_sent(s.number + 1000 * sd_serial, s.scope, s.ctx, s.vpn);
        end
      end
      default: expect_reply(OP_ACK, id, RES_ERROR, 1, '0, '0, $sformatf("unknown opcode %h", opcode));
    endcase
    if (solo_req != null) begin
      solo_req.solo = 1'b0;
      solo_req      = null;
    end
  endfunction

  function automatic void handle_sd_done(bit [63:0] header);
    sd_rec s;
    int    broadcast_open;
    if (sd_open.size() == 0) begin
      bench_log::fail($sformatf("SD_DONE %h with no shootdown open", header));
      return;
    end
    s = sd_open[0];
    if (header[15:8] != s.id) bench_log::fail($sformatf("SD_DONE id %h, oldest open shootdown has id %h", header[15:8], s.id));
    if (seq_known && header[31:16] != 16'(seq_base + s.number)) bench_log::fail($sformatf("SD_DONE sequence %0d, expected %0d", header[31:16], 16'(seq_base + s.number)));
    if (s.broadcast_cycle < 0) bench_log::fail($sformatf("SD_DONE for shootdown %0d before its broadcast on inv_valid", s.number));
    broadcast_open = 0;
    foreach (sd_open[i]) if (sd_open[i].broadcast_cycle >= 0) broadcast_open++;
    for (int p = 0; p < 36; p++) begin
      if (port_enable[p] && ack_count[p] > broadcast_open - 1) begin
        bench_log::fail($sformatf("SD_DONE for shootdown %0d before enabled port %0d acknowledged it (count %0d, %0d broadcast open)",
                       s.number, p, ack_count[p], broadcast_open));
      end
    end
    s.done = 1'b1;
    if (verbose) bench_log::note($sformatf("shootdown %0d completed", s.number));
    void'(sd_open.pop_front());
    sd_done_replies++;
  endfunction

  function automatic void handle_reply();
    cfg_expect e;
    bit [7:0]  opcode;
    opcode = reply_beats[0][7:0];
    if (opcode == OP_SD_DONE && reply_beats.size() == 1) begin
      handle_sd_done(reply_beats[0]);
      return;
    end
    if (cfg_wait.size() == 0) begin
      bench_log::fail($sformatf("cfg_out reply %h with no packet waiting for one", reply_beats[0]));
      return;
    end
    e = cfg_wait.pop_front();
    if (opcode != e.opcode) bench_log::fail($sformatf("reply to %s: opcode %h, expected %h", e.what, opcode, e.opcode));
    else if (reply_beats[0][15:8] != e.id) bench_log::fail($sformatf("reply to %s: id %h, expected %h", e.what, reply_beats[0][15:8], e.id));
    else if (reply_beats.size() != e.length) bench_log::fail($sformatf("reply to %s: %0d beats, expected %0d", e.what, reply_beats.size(), e.length));
    else if (e.result >= 0 && opcode != OP_SD_BUSY && reply_beats[0][17:16] != e.result) begin
      bench_log::fail($sformatf("reply to %s: result %0d, expected %0d", e.what, reply_beats[0][17:16], e.result));
    end else if (e.length == 2 && ((reply_beats[1] ^ e.data) & e.care) != 0) begin
      bench_log::fail($sformatf("reply to %s: data %h, expected %h (mask %h)", e.what, reply_beats[1], e.data, e.care));
    end
    if (opcode == OP_SD_BUSY) sd_busy_replies++;
    if (reply_beats.size() == 2) last_read_data = reply_beats[1];
    if (print_reads && reply_beats.size() == 2) bench_log::note($sformatf("reply to %s reads %h", e.what, reply_beats[1]));
  endfunction

  always @(posedge core_clk) begin
    if (core_rst_n !== 1'b0) begin
      if (cfg_current != null && cfg_in_valid && cfg_in_ready === 1'b1) begin
        cfg_index++;
        last_activity = cycle;
        if (cfg_index == cfg_current.beats.size()) begin
          packet_sent(cfg_current);
          cfg_current = null;
        end
      end
      if (cfg_out_valid === 1'b1) begin
        if (reply_waiting && (cfg_out_data !== reply_last || cfg_out_last !== reply_last_flag)) bench_log::fail("cfg_out changed while cfg_out_ready was low");
        if (cfg_out_ready) begin
          reply_beats.push_back(cfg_out_data);
          if (cfg_out_last) begin
            handle_reply();
            reply_beats.delete();
          end
          reply_waiting = 1'b0;
        end else begin
          reply_waiting   = 1'b1;
          reply_last      = cfg_out_data;
          reply_last_flag = cfg_out_last;
        end
      end else begin
        if (reply_waiting) bench_log::fail("cfg_out_valid fell before cfg_out_ready");
        reply_waiting = 1'b0;
      end
    end
    if (cfg_current == null && cfg_queue.size() > 0) begin
      cfg_current = cfg_queue.pop_front();
      cfg_index   = 0;
    end
    cfg_in_valid <= cfg_current != null;
    if (cfg_current != null) begin
      cfg_in_data <= cfg_current.beats[cfg_index];
      cfg_in_last <= cfg_index == cfg_current.beats.size() - 1;
    end else begin
      cfg_in_last <= 1'b0;
    end
    cfg_out_ready <= random_source::chance(cfg_out_ready_pct);
  end

  // ==========================================================================
  // Stimulus helpers
  // ==========================================================================
  task automatic tick(int n = 1);
    repeat (n) @(posedge core_clk);
  endtask

  function automatic bit [63:0] header(bit [7:0] opcode, bit [7:0] id);
    bit [63:0] word;
    word = '0;
    word[7:0]  = opcode;
    word[15:8] = id;
    return word;
  endfunction

  function automatic bit [7:0] take_id();
    bit [7:0] id;
    id = cfg_id_next;
    cfg_id_next = cfg_id_next + 1;
    return id;
  endfunction

  function automatic void send_beats(bit [63:0] first, bit [63:0] second, int length, bit [63:0] care = '1);
    cfg_packet pkt;
    pkt = new();
    pkt.beats.push_back(first);
    if (length > 1) pkt.beats.push_back(second);
    pkt.care = care;
    cfg_queue.push_back(pkt);
  endfunction

  function automatic void reg_write(bit [11:0] index, bit [63:0] data);
    bit [63:0] word;
    word = header(OP_REG_WRITE, take_id());
    word[27:16] = index;
    send_beats(word, data, 2);
  endfunction

  function automatic void reg_read(bit [11:0] index, bit [63:0] care = '1);
    bit [63:0] word;
    word = header(OP_REG_READ, take_id());
    word[27:16] = index;
    send_beats(word, '0, 1, care);
  endfunction

  function automatic void ctx_write(int ctx, bit [63:0] root);
    bit [63:0] word;
    word = header(OP_CTX_WRITE, take_id());
    word[24:16] = ctx;
    send_beats(word, root, 2);
  endfunction

  function automatic void ctx_read(int ctx);
    bit [63:0] word;
    word = header(OP_CTX_READ, take_id());
    word[24:16] = ctx;
    send_beats(word, '0, 1);
  endfunction

  function automatic void shootdown(int scope, logic [8:0] ctx, logic [35:0] vpn);
    bit [63:0] word;
    bit [63:0] page;
    word = header(OP_SHOOTDOWN, take_id());
    word[17:16] = scope;
    word[26:18] = ctx;
    page = random_source::rand64();
    page[35:0] = vpn;
    if (scope == 2) page[35:0] = random_source::rand64();
    send_beats(word, page, 2);
  endfunction

  // Conditions a test can wait for, as a mask
  localparam int FOR_REQUESTS  = 1;
  localparam int FOR_CFG       = 2;
  localparam int FOR_SD        = 4;
  localparam int FOR_MEMORY    = 8;
  localparam int FOR_BROADCAST = 16;
  localparam int FOR_IDLE      = FOR_REQUESTS | FOR_CFG | FOR_SD;

  function automatic bit requests_idle();
    bit idle;
    idle = total_outstanding == 0;
    for (int p = 0; p < 4; p++) begin
      if (current[p] != null || pending[p].size() > 0 || stream_on[p]) idle = 1'b0;
    end
    return idle;
  endfunction

  function automatic int busy_mask(int what);
    int busy;
    busy = 0;
    if (!requests_idle()) busy |= FOR_REQUESTS;
    if (cfg_queue.size() > 0 || cfg_current != null || cfg_wait.size() > 0) busy |= FOR_CFG;
    if (sd_open.size() > 0) busy |= FOR_SD;
    if (axi_outstanding > 0) busy |= FOR_MEMORY;
    if (cfg_queue.size() > 0 || cfg_current != null) busy |= FOR_BROADCAST;
    foreach (sd_open[i]) if (sd_open[i].broadcast_cycle < 0) busy |= FOR_BROADCAST;
    return busy & what;
  endfunction

  // Register contents are printed next to the model's when a shootdown hangs
  function automatic void report_wait(int busy, int limit);
    if (busy & FOR_REQUESTS) begin
      bench_log::fail($sformatf("%0d requests still unanswered after %0d cycles", total_outstanding, limit));
      foreach (in_flight[k]) begin
        bench_log::note($sformatf("  in flight: port %0d tag %h ctx %0d vpn %h accepted at %0d",
                       in_flight[k].port, in_flight[k].tag, in_flight[k].ctx, in_flight[k].vpn, in_flight[k].accept_cycle));
      end
    end
    if (busy & FOR_CFG) bench_log::fail($sformatf("configuration replies missing after %0d cycles (%0d awaited)", limit, cfg_wait.size()));
    if (busy & FOR_MEMORY) bench_log::fail($sformatf("%0d reads at the memory never had their R beat taken", axi_outstanding));
    if (busy & (FOR_SD | FOR_BROADCAST)) begin
      bench_log::fail($sformatf("%0d shootdowns not completed after %0d cycles", sd_open.size(), limit));
      foreach (sd_open[i]) begin
        bench_log::note($sformatf("  open: shootdown %0d scope %0d ctx %0d vpn %h sent at %0d, broadcast at %0d",
                       sd_open[i].number, sd_open[i].scope, sd_open[i].ctx, sd_open[i].vpn,
                       sd_open[i].send_cycle, sd_open[i].broadcast_cycle));
      end
      bench_log::note($sformatf("model counts %h %h %h, enabled %h", counters_word(0, 16), counters_word(16, 16),
                     counters_word(32, 4), port_enable));
      print_reads = 1'b1;
      reg_read(REG_ACK_COUNT0, '0);
      reg_read(REG_ACK_COUNT1, '0);
      reg_read(REG_ACK_COUNT2, '0);
      reg_read(REG_STATUS, '0);
    end
  endfunction

  task automatic wait_for(int what, int limit = 20000);
    longint start;
    start = cycle;
    while (busy_mask(what) != 0) begin
      if (cycle - start > limit) begin
        report_wait(busy_mask(what), limit);
        return;
      end
      @(posedge core_clk);
    end
  endtask

  task automatic cfg_idle(int limit = 20000);
    wait_for(FOR_CFG, limit);
  endtask

  task automatic sd_idle(int limit = 20000);
    wait_for(FOR_SD, limit);
  endtask

  task automatic wait_requests(int limit = 20000);
    wait_for(FOR_REQUESTS, limit);
  endtask

  task automatic wait_idle(int limit = 20000);
    wait_for(FOR_IDLE, limit);
  endtask

  task automatic wait_done(request_rec r, int limit = 20000);
    longint start;
    start = cycle;
    while (!r.done && !r.lost) begin
      if (cycle - start > limit) begin
        bench_log::fail($sformatf("port %0d: no response for ctx %0d vpn %h after %0d cycles", r.port, r.ctx, r.vpn, limit));
        return;
      end
      @(posedge core_clk);
    end
  endtask

  function automatic request_rec send(int port, logic [8:0] ctx, logic [35:0] vpn,
                                      bit expect_hit = 1'b0, longint due = 0);
    request_rec r;
    r = new_request(port, ctx, vpn);
    r.expect_hit = expect_hit;
    r.due        = due;
    pending[port].push_back(r);
    return r;
  endfunction

  function automatic void image_changed(int ctx);
    ref_model::refresh(ctx, cycle);
  endfunction

  function automatic logic [35:0] random_ppn();
    return {4'h0, random_source::rand32()};
  endfunction

  function automatic void map_random(int ctx, logic [35:0] vpn);
    ref_model::map_page(ctx, vpn, random_ppn() ^ {random_source::rand32() % 16, 32'd0}, random_source::rand32());
  endfunction

  function automatic void load_stream(bit [44:0] keys [$]);
    for (int s = 0; s < 4; s++) stream_pool[s].delete();
    foreach (keys[i]) stream_pool[ref_model::slice_of_vpn(keys[i][35:0])].push_back(keys[i]);
  endfunction

  function automatic void set_streams(bit on);
    for (int p = 0; p < 4; p++) stream_on[p] = on;
  endfunction

  function automatic void enable_ports(bit [35:0] mask);
    reg_write(REG_PORT_ENABLE, {28'd0, mask});
  endfunction

  // Every request agent and shootdown record is dropped with the core state
  function automatic void core_state_lost();
    foreach (in_flight[k]) in_flight[k].lost = 1'b1;
    in_flight.delete();
    total_outstanding = 0;
    solo_req = null;
    for (int p = 0; p < 4; p++) begin
      rsp_waiting[p] = 1'b0;
      ready_last[p]  = 1'b0;
    end
    cfg_queue.delete();
    cfg_current = null;
    cfg_wait.delete();
    reply_beats.delete();
    reply_waiting = 1'b0;
    sd_open.delete();
    sd_number = 0;
    sd_serial = sd_serial + 1;
    seq_known = 1'b0;
    for (int p = 0; p < 36; p++) ack_count[p] = 0;
    port_enable = '0;
    proto_error = '0;
    ack_quiet = 1'b1;
    ref_model::core_reset();
  endfunction

  task automatic wait_ready(int limit = 2000);
    longint start;
    bit     ready;
    start = cycle;
    do begin
      tick();
      ready = cfg_in_ready === 1'b1;
      for (int p = 0; p < 4; p++) if (req_ready[p] !== 1'b1) ready = 1'b0;
      if (cycle - start > limit) begin
        bench_log::fail($sformatf("ports not ready %0d cycles after the core reset ended", limit));
        return;
      end
    end while (!ready);
    bench_log::note($sformatf("ports ready %0d cycles after the core reset ended", cycle - release_cycle));
  endtask

  task automatic startup();
    #(0.3);
    core_rst_n   = 1'b0;
    fabric_rst_n = 1'b0;
    core_state_lost();
    tick(12);
    #(0.21);
    fabric_rst_n = 1'b1;
    tick(3);
    #(0.4);
    core_rst_n = 1'b1;
    release_cycle = cycle + 1;
    ref_model::core_release(cycle + 1);
    wait_ready();
    ack_quiet = 1'b0;
    reg_read(REG_ID);
    reg_read(REG_STATUS);
    reg_read(REG_PORT_ENABLE);
    cfg_idle();
  endtask

  function automatic void finish_run();
    $display("FIGURE cycles %0d", cycle);
    $display("NOTE  %s: %0d responses checked, %0d reads served, %0d shootdowns completed, %0d errors",
             bench_log::run_name, responses, axi_reads, sd_done_replies, bench_log::error_count);
    if (bench_log::error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endfunction

  // ==========================================================================
  // Tests
  // ==========================================================================
  `include "ptw_tb_tests.svh"
  `include "ptw_tb_fault_tests.svh"
  `include "ptw_tb_corner_tests.svh"
  `include "ptw_tb_order_tests.svh"
  `include "ptw_tb_slice_tests.svh"

  // A run may name a second sequence, which starts where the test ended
  task automatic run_then();
    string then_name;
    if (!$value$plusargs("then=%s", then_name)) return;
    bench_log::note($sformatf("then %s", then_name));
    case (then_name)
      "faults":        test_faults();
      "corner":        corner_steps();
      "fill_order":    test_fill_order();
      "ack_broadcast": test_ack_broadcast();
      "queued_misses": test_queued_misses();
      "sd_neighbours": test_sd_neighbours();
      default:         bench_log::fail($sformatf("unknown sequence %s", then_name));
    endcase
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("axi_slow=%d", axi_slow));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    void'($value$plusargs("verbose=%d", verbose));
    bench_log::run_name = $sformatf("test=%s,seed=%0d", test_name, seed);
    random_source::seed_all(seed);
    case (test_name)
      "workload":      test_workload();
      "walks":         test_walks();
      "shootdown":     test_shootdown();
      "sd_cases":      test_sd_cases();
      "acks":          test_acks();
      "backpressure":  test_backpressure();
      "core_reset":    test_core_reset();
      "fabric_reset":  test_fabric_reset();
      "core_reset_ar": test_core_reset_ar();
      "storm":         test_storm();
      "corner":        test_corner();
      "fill_order":    test_fill_order();
      "ack_broadcast": test_ack_broadcast();
      "queued_misses": test_queued_misses();
      "sd_neighbours": test_sd_neighbours();
      default:         bench_log::fail($sformatf("unknown test %s", test_name));
    endcase
    run_then();
    finish_run();
  end

endmodule
