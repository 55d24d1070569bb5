// ============================================================================
// ptw_tb_order_tests.svh : fill before walk response, pulses at broadcasts
// ============================================================================

  // ==========================================================================
  // Shared steps
  // ==========================================================================
  // Middle of the next cycle, where every process of its edge has run
  task automatic tick_to_middle(int n = 1);
    repeat (n) @(posedge core_clk);
    #(core_period * 0.25);
  endtask

  // ==========================================================================
  // Walk responses leave after their fills
  // ==========================================================================
  // Pages of set 0x2E of slice 0, the first one in two contexts
  localparam logic [35:0] CLOSE_PAGE_A      = 36'h3_2855_2CB9;
  localparam logic [35:0] CLOSE_PAGE_B      = 36'h3_2851_2CB8;
  localparam int          FILL_CONTEXTS [3] = '{21, 511, 0};
  localparam int          FILL_TRIALS       = 12;

  // A request taken after the walk response for its page hits on its own
  // lookup. Slots of the slice's other walks can hold it back one cycle, so
  // nine cycles are allowed, one more than the hit path.
  localparam int          FOLLOW_LATENCY = 9;

  // One walk from each port of the mask, all taken in one cycle, for pages of
  // one slice. While a walk response is on its pin, port p ^ 1 offers two
  // requests for that page, taken in the two cycles after the handover.
  task automatic close_walks(bit [3:0] ports, int ctx [4], logic [35:0] vpn [4], ref request_rec list [$]);
    request_rec walk   [4];
    request_rec follow [4][2];
    request_rec r;
    bit [3:0]   waiting;
    longint     due;
    longint     start;
    longint     handover;
    int         latency;

    due = cycle + 2;
    for (int p = 0; p < 4; p++) begin
      walk[p] = null;
      if (ports[p]) begin
        walk[p] = send(p, ctx[p], vpn[p], 1'b0, due);
        list.push_back(walk[p]);
      end
    end

    // Follow-up requests
    waiting = ports;
    start   = cycle;
    while (waiting != 0 && cycle - start < 2000) begin
      tick_to_middle();
      for (int p = 0; p < 4; p++) begin
        if (waiting[p] && walk[p].accepted && rsp_valid[p] === 1'b1 && rsp_ready[p] === 1'b1
            && rsp_data[p][RSP_TAG_LSB +: TAG_W] == walk[p].tag) begin
          for (int k = 0; k < 2; k++) begin
            follow[p][k] = send(p ^ 1, ctx[p], vpn[p], 1'b1, cycle);
            list.push_back(follow[p][k]);
          end
          waiting[p] = 1'b0;
        end
      end
    end
    if (waiting != 0) bench_log::fail($sformatf("close walks: no walk response on ports %b within 2000 cycles", waiting));
    wait_requests();

    // Each pair taken right after the handover, answered as hits in order
    for (int p = 0; p < 4; p++) begin
      if (!ports[p] || waiting[p]) continue;
      handover = walk[p].done_cycle;
      for (int k = 0; k < 2; k++) begin
        r       = follow[p][k];
        latency = int'(r.present_cycle - r.accept_cycle);
        if (verbose) begin
          bench_log::note($sformatf("close walks: ctx %0d vpn %h handed over on port %0d at cycle %0d, port %0d tag %h taken at +%0d, answered at +%0d, hit %0d",
                         ctx[p], vpn[p], p, handover, p ^ 1, r.tag, r.accept_cycle - handover, r.present_cycle - handover, r.hit));
        end
        if (r.accept_cycle != handover + 1 + k) begin
          bench_log::fail($sformatf("close walks: port %0d took tag %h %0d cycles after the handover on port %0d, not %0d",
                         p ^ 1, r.tag, r.accept_cycle - handover, p, 1 + k));
        end
        if (latency > FOLLOW_LATENCY) begin
          bench_log::fail($sformatf("close walks: ctx %0d vpn %h handed over on port %0d at cycle %0d: port %0d took tag %h at +%0d and answered it at +%0d, %0d cycles, more than %0d",
                         ctx[p], vpn[p], p, handover, p ^ 1, r.tag, r.accept_cycle - handover, r.present_cycle - handover,
                         latency, FOLLOW_LATENCY));
        end
      end
      if (follow[p][1].done_cycle <= follow[p][0].done_cycle) begin
        bench_log::fail($sformatf("close walks: ctx %0d vpn %h: port %0d answered tag %h at cycle %0d before tag %h at cycle %0d",
                       ctx[p], vpn[p], p ^ 1, follow[p][1].tag, follow[p][1].done_cycle, follow[p][0].tag, follow[p][0].done_cycle));
      end
    end
  endtask

  // Rules over every request of the run, which has no shootdown, no reset and
  // no replacement: a request taken after a miss response for its page was
  // handed over hits, and two hits for one page from one port leave in the
  // order of their requests.
  function automatic void check_fill_rules(request_rec list [$]);
    request_rec early;
    request_rec late;
    int         followers;

    followers = 0;
    foreach (list[i]) begin
      foreach (list[j]) begin
        early = list[i];
        late  = list[j];
        if (i == j || early.page != late.page || !early.done || !late.done) continue;
        if (!early.hit && early.result.status == ST_OK && late.accept_cycle > early.done_cycle) begin
          followers++;
          if (!late.hit) begin
            bench_log::fail($sformatf("fill rules: ctx %0d vpn %h: tag %h taken at cycle %0d missed, the walk response of tag %h was handed over at cycle %0d",
                           late.ctx, late.vpn, late.tag, late.accept_cycle, early.tag, early.done_cycle));
          end
        end
        if (early.port == late.port && early.hit && late.hit && early.accept_cycle < late.accept_cycle
            && early.done_cycle > late.done_cycle) begin
          bench_log::fail($sformatf("fill rules: ctx %0d vpn %h: port %0d answered tag %h before the older tag %h",
                         late.ctx, late.vpn, late.port, late.tag, early.tag));
        end
      end
    end
    bench_log::note($sformatf("fill rules: %0d requests, %0d taken after a walk response for their page", list.size(), followers));
  endfunction

  // Endpoints reset with the block, so a sequence after another test starts
  // with no acknowledgment owed
  function automatic void reset_endpoints();
    axi_arready_pct = 100;
    axi_ar_stall    = 1'b0;
    axi_r_stall     = 1'b0;
    for (int p = 0; p < 36; p++) begin
      ack_mode[p]      = 0;
      manual_pulses[p] = 0;
      owed[p]          = 0;
    end
  endfunction

  task automatic test_fill_order();
    request_rec  list [$];
    int          ctx  [4];
    logic [35:0] vpn  [4];
    logic [7:0]  set;
    logic [25:0] tag;
    int          slice;

    axi_latency_min = 3;
    axi_latency_max = 3;
    axi_reorder     = 1'b0;
    reset_endpoints();
    startup();

    // Images
    foreach (FILL_CONTEXTS[i]) void'(ref_model::new_image(FILL_CONTEXTS[i]));
    map_random(21, CLOSE_PAGE_A);
    map_random(511, CLOSE_PAGE_A);
    map_random(0, CLOSE_PAGE_B);
    foreach (FILL_CONTEXTS[i]) write_roots(FILL_CONTEXTS[i], FILL_CONTEXTS[i]);
    cfg_idle();

    // Three walks of one set on ports 0, 2 and 3
    ctx = '{511, 0, 0, 21};
    vpn = '{CLOSE_PAGE_A, '0, CLOSE_PAGE_B, CLOSE_PAGE_A};
    close_walks(4'b1101, ctx, vpn, list);

    // Fresh sets of every slice, table reads of 2 to 6 fabric cycles
    for (int trial = 0; trial < FILL_TRIALS; trial++) begin
      slice           = trial % 4;
      axi_latency_min = 2 + trial % 5;
      axi_latency_max = axi_latency_min;
      set             = unused_set(slice);
      tag             = 26'(random_source::rand32());
      for (int p = 0; p < 4; p++) begin
        ctx[p] = FILL_CONTEXTS[(trial + p) % 3];
        vpn[p] = page_in_set(slice, set, tag + 26'(p * 40503));
        map_random(ctx[p], vpn[p]);
      end
      close_walks(trial % 3 == 0 ? 4'b1101 : 4'b1111, ctx, vpn, list);
    end

    check_fill_rules(list);
    wait_idle();
  endtask

  // ==========================================================================
  // Acknowledgment pulses in the cycle of a broadcast
  // ==========================================================================
  localparam logic [8:0]  BROADCAST_CTX    = 9'd5;
  localparam int          EARLY_PORT       = 14;
  localparam int          SATURATED_PORT   = 20;

  // ACK_PENDING, read where the ID register gives revision 2
  localparam logic [11:0] PENDING_REGISTER = 12'h008;

  // Cycles from taking a shootdown to its broadcast, on an idle block
  int broadcast_delay = -1;

  task automatic measure_broadcast(logic [35:0] vpn);
    sd_rec s;

    shootdown(SCOPE_PAGE, BROADCAST_CTX, vpn);
    wait_broadcast();
    s = sd_open[sd_open.size() - 1];
    broadcast_delay = int'(s.broadcast_cycle - s.send_cycle);
    bench_log::note($sformatf("a shootdown on an idle block is broadcast %0d cycles after it is taken", broadcast_delay));
    sd_idle();
  endtask

  // A page shootdown whose inv_valid cycle also carries one pulse of the port
  task automatic shootdown_with_pulse(int port, logic [35:0] vpn, ref sd_rec s);
    longint broadcast;

    shootdown(SCOPE_PAGE, BROADCAST_CTX, vpn);
    do tick_to_middle(); while (sd_open.size() == 0);
    s = sd_open[sd_open.size() - 1];
    broadcast = s.send_cycle + broadcast_delay;
    if (cycle > broadcast - 1) bench_log::fail($sformatf("shootdown %0d was taken too late to place a pulse in its broadcast cycle", s.number));
    while (cycle < broadcast - 1) tick_to_middle();
    manual_pulses[port] = 1;
    tick_to_middle();
    if (inv_valid !== 1'b1 || ack_valid[port] !== 1'b1) begin
      bench_log::fail($sformatf("shootdown %0d: inv_valid %b and ack_valid[%0d] %b in the predicted broadcast cycle %0d",
                     s.number, inv_valid, port, ack_valid[port], broadcast));
    end
  endtask

  task automatic test_ack_broadcast();
    sd_rec     s;
    bit [35:0] all_ports;
    bit        revision_2;
    int        done_before;

    axi_latency_min = 2;
    axi_latency_max = 6;
    axi_reorder     = 1'b0;
    reset_endpoints();
    startup();
    void'(ref_model::new_image(BROADCAST_CTX));
    write_roots(BROADCAST_CTX, BROADCAST_CTX);
    all_ports = '1;
    enable_ports(all_ports);
    reg_read(REG_ID);
    cfg_idle();
    revision_2 = last_read_data[63:32] == 32'd2;

    // Shootdown 0 completes with every counter back at 0
    measure_broadcast(36'h1);
    tick(20);

    // Port 14 pulses in the broadcast cycle of shootdown 1 and owes it still
    ack_mode[EARLY_PORT] = 2;
    done_before = sd_done_replies;
    shootdown_with_pulse(EARLY_PORT, 36'h2, s);
    tick(120);
    if (sd_done_replies != done_before) begin
      bench_log::fail($sformatf("SD_DONE for shootdown %0d although port %0d pulsed only in its broadcast cycle", s.number, EARLY_PORT));
    end
    reg_read(REG_PROTO_ERROR);
    reg_read(REG_ACK_COUNT0);
    reg_read(REG_STATUS);
    cfg_idle();
    if (revision_2) begin
      reg_read(PENDING_REGISTER);
      cfg_idle();
      if (last_read_data != 64'd1 << EARLY_PORT) begin
        bench_log::fail($sformatf("ACK_PENDING reads %h, only port %0d owes shootdown %0d", last_read_data, EARLY_PORT, s.number));
      end
    end
    send_owed(EARLY_PORT);
    sd_idle();
    ack_mode[EARLY_PORT] = 0;
    reg_read(REG_ACK_COUNT0);
    reg_write(REG_PROTO_ERROR, 64'd1 << EARLY_PORT);
    reg_read(REG_PROTO_ERROR);
    cfg_idle();

    // Port 20, silent and disabled, saturates at 15
    ack_mode[SATURATED_PORT] = 1;
    enable_ports(all_ports & ~(36'd1 << SATURATED_PORT));
    cfg_idle();
    for (int i = 0; i < 15; i++) begin
      while (sd_open.size() >= 6) tick();
      shootdown(SCOPE_PAGE, BROADCAST_CTX, 36'(16 + i));
      tick(4);
    end
    sd_idle();
    reg_read(REG_ACK_COUNT1);
    cfg_idle();
    tick(20);

    // A pulse on the saturated counter in a broadcast cycle leaves it at 15
    shootdown_with_pulse(SATURATED_PORT, 36'h40, s);
    sd_idle();
    reg_read(REG_ACK_COUNT1);
    reg_read(REG_PROTO_ERROR);
    cfg_idle();

    // Port 20 cleared and enabled again
    owed[SATURATED_PORT]     = 0;
    ack_mode[SATURATED_PORT] = 0;
    reg_write(REG_ACK_CLEAR, 64'd1 << SATURATED_PORT);
    enable_ports(all_ports);
    reg_read(REG_ACK_COUNT1);
    cfg_idle();
    shootdown(SCOPE_CTX, BROADCAST_CTX, '0);
    wait_idle();
  endtask
