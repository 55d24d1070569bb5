// ============================================================================
// ptw_tb_tests.svh : test sequences of the top-level testbench
// ============================================================================

  // ==========================================================================
  // Shared steps
  // ==========================================================================
  function automatic logic [35:0] random_vpn();
    return {4'(random_source::rand32()), random_source::rand32()};
  endfunction

  function automatic bit [44:0] key_of(int ctx, logic [35:0] vpn);
    return {ctx[8:0], vpn};
  endfunction

  // Consecutive mapped pages from first
  function automatic void map_run(int ctx, logic [35:0] first, int count, ref bit [44:0] keys [$]);
    for (int i = 0; i < count; i++) begin
      map_random(ctx, first + 36'(i));
      keys.push_back(key_of(ctx, first + 36'(i)));
    end
  endfunction

  // Mapped pages spread over a few level-3 tables
  function automatic void map_regions(int ctx, int regions, int per_region, ref bit [44:0] keys [$]);
    logic [35:0] base;
    logic [35:0] vpn;
    for (int g = 0; g < regions; g++) begin
      base = random_vpn() & ~36'h1FF;
      for (int i = 0; i < per_region; i++) begin
        vpn = base | 36'(random_source::rand32() % 512);
        map_random(ctx, vpn);
        keys.push_back(key_of(ctx, vpn));
      end
    end
  endfunction

  // Pages whose leaf entry is left invalid, next to mapped ones
  function automatic void add_holes(bit [44:0] mapped [$], int count, ref bit [44:0] holes [$]);
    bit [44:0]   key;
    logic [35:0] vpn;
    for (int i = 0; i < count; i++) begin
      key = mapped[random_source::rand32() % mapped.size()];
      vpn = key[35:0] ^ 36'(1 + random_source::rand32() % 511);
      if (ref_model::mem_word(ref_model::entry_address(int'(key[44:36]), vpn, 3)) == 64'd0) holes.push_back(key_of(int'(key[44:36]), vpn));
    end
  endfunction

  function automatic void write_roots(int first, int last);
    for (int c = first; c <= last; c++) ctx_write(c, ref_model::root_pointer(c));
  endfunction

  function automatic void send_owed(int port);
    manual_pulses[port] = manual_pulses[port] + owed[port];
    owed[port] = 0;
  endfunction

  function automatic void send_all(bit [44:0] keys [$]);
    foreach (keys[i]) void'(send(i % 4, keys[i][44:36], keys[i][35:0]));
  endfunction

  task automatic wait_broadcast(int limit = 5000);
    wait_for(FOR_BROADCAST, limit);
  endtask

  task automatic wait_memory(int limit = 20000);
    wait_for(FOR_MEMORY, limit);
  endtask

  // Consecutive pages from a 4-aligned start must cover all four slices
  function automatic void check_spread(request_rec list [$], string what);
    int       per_slice [4];
    bit [3:0] seen;
    for (int s = 0; s < 4; s++) per_slice[s] = 0;
    for (int i = 0; i + 3 < list.size(); i += 4) begin
      seen = '0;
      for (int j = 0; j < 4; j++) seen[list[i + j].slice] = 1'b1;
      if (seen != 4'hF) bench_log::fail($sformatf("%s: pages %h to %h do not cover all four slices", what, list[i].vpn, list[i + 3].vpn));
    end
    foreach (list[i]) per_slice[list[i].slice]++;
    for (int s = 0; s < 4; s++) begin
      if (per_slice[s] * 4 != list.size()) bench_log::fail($sformatf("%s: slice %0d served %0d of %0d consecutive pages", what, s, per_slice[s], list.size()));
    end
    bench_log::note($sformatf("%s: %0d consecutive pages served %0d, %0d, %0d and %0d by the four slices",
                   what, list.size(), per_slice[0], per_slice[1], per_slice[2], per_slice[3]));
  endfunction

  task automatic core_reset_assert();
    #(core_period * 0.37);
    core_rst_n = 1'b0;
    core_state_lost();
    bench_log::note("core_rst_n asserted");
  endtask

  task automatic core_reset_release();
    #(core_period * 0.41);
    core_rst_n = 1'b1;
    release_cycle = cycle + 1;
    ref_model::core_release(cycle + 1);
    bench_log::note("core_rst_n released");
  endtask

  // Requests held on the pins through a reset; taken in the first ready cycle
  function automatic void hold_on_pins(bit [44:0] keys [$], ref request_rec held [$]);
    request_rec r;
    for (int p = 0; p < 4; p++) begin
      r = send(p, keys[p][44:36], keys[p][35:0]);
      r.expect_status = ST_CTX_FAULT;
      held.push_back(r);
    end
  endfunction

  task automatic check_first_cycle(request_rec held [$]);
    foreach (held[i]) begin
      wait_done(held[i]);
      if (held[i].hit) bench_log::fail($sformatf("port %0d: request held through the reset hit in the cache", held[i].port));
    end
    for (int p = 0; p < 4; p++) begin
      if (first_accept[p] != ready_rise[p]) begin
        bench_log::fail($sformatf("port %0d: first request after the reset accepted at cycle %0d, ready rose at %0d",
                       p, first_accept[p], ready_rise[p]));
      end
    end
  endtask

  // ==========================================================================
  // Sustained hits over all slices, hit latency and throughput
  // ==========================================================================
  // The window is long because the request side runs at full load: over a
  // few thousand cycles the figure still varies by about 0.01.
  localparam int SUSTAINED_CYCLES = 20000;

  task automatic test_workload();
    logic [35:0] base;
    bit [44:0]   keys [$];
    request_rec  warm [$];
    request_rec  r;
    realtime     start_ns;
    realtime     end_ns;

    startup();
    base = random_vpn() & ~36'hFF;
    void'(ref_model::new_image(1));
    map_run(1, base, 256, keys);
    write_roots(1, 1);
    cfg_idle();

    // Warm-up walks
    foreach (keys[i]) warm.push_back(send(i % 4, 1, keys[i][35:0]));
    wait_requests();
    check_spread(warm, "warm-up");

    // Uncontended hits
    for (int k = 0; k < 16; k++) begin
      tick(24);
      r = send(k % 4, 1, keys[random_source::rand32() % keys.size()][35:0], 1'b1);
      wait_done(r);
    end
    if (solo_hits == 0) bench_log::fail("no uncontended hit was measured");

    // Sustained window
    load_stream(keys);
    stream_hit = 1'b1;
    set_streams(1'b1);
    tick(500);
    window_start = cycle;
    window_end   = cycle + SUSTAINED_CYCLES;
    start_ns     = $realtime;
    tick(SUSTAINED_CYCLES);
    end_ns = $realtime;
    set_streams(1'b0);
    wait_requests();

    $display("FIGURE hit_translations_per_cycle %0.4f", real'(window_hits) / real'(SUSTAINED_CYCLES));
    $display("FIGURE hit_latency_cycles %0d", max_solo_latency);
    $display("FIGURE sustained_start_ns %0.1f", start_ns);
    $display("FIGURE sustained_end_ns %0.1f", end_ns);
    wait_idle();
  endtask

  // ==========================================================================
  // Misses, walks, faults and bus errors
  // ==========================================================================
  task automatic test_walks();
    bit [44:0]   mapped [$];
    bit [44:0]   fresh [$];
    bit [44:0]   merged [$];
    bit [44:0]   pool [$];
    bit [44:0]   special [$];
    int          special_status [$];
    bit [44:0]   key;
    request_rec  r;
    request_rec  burst [$];
    logic [35:0] vpn;
    logic [35:0] f_level0;
    logic [35:0] f_level1;
    logic [35:0] f_level2;
    logic [35:0] f_level3;
    logic [35:0] f_leaf;
    logic [35:0] b_leaf;
    logic [35:0] b_level2;
    logic [35:0] b_level0;
    logic [35:0] c_invalid;
    logic [35:0] c_unwritten;
    bit [63:0]   entry;
    longint      due;
    int          slice;

    if (axi_slow) begin
      axi_latency_min = 20;
      axi_latency_max = 90;
      axi_arready_pct = 60;
    end else begin
      axi_latency_min = 1;
      axi_latency_max = 5;
    end
    axi_reorder = 1'b1;
    startup();

    // Images
    for (int c = 2; c <= 6; c++) void'(ref_model::new_image(c));
    map_regions(2, 8, 40, mapped);
    map_regions(3, 16, 4, mapped);
    map_regions(2, 2, 64, fresh);
    map_regions(2, 1, 24, merged);

    // Translation faults at every level
    do f_level0 = random_vpn(); while (ref_model::mem_word(ref_model::entry_address(3, f_level0, 0)) != 64'd0);
    do f_level1 = random_vpn(); while (ref_model::mem_word(ref_model::entry_address(3, f_level1, 0)) != 64'd0);
    entry = random_source::rand64();
    entry[1:0] = 2'b01;
    ref_model::set_entry(3, f_level1, 1, entry);
    do f_level2 = random_vpn(); while (ref_model::mem_word(ref_model::entry_address(3, f_level2, 0)) != 64'd0);
    entry[1:0] = 2'b10;
    ref_model::set_entry(3, f_level2, 2, entry);
    do f_level3 = random_vpn(); while (ref_model::mem_word(ref_model::entry_address(3, f_level3, 0)) != 64'd0);
    entry[1:0] = 2'b01;
    ref_model::set_entry(3, f_level3, 3, entry);
    key = mapped[0];
    f_leaf = key[35:0];
    do f_leaf = {key[35:9], 9'(random_source::rand32())}; while (ref_model::mem_word(ref_model::entry_address(2, f_leaf, 3)) != 64'd0);

    // Bus errors at the leaf, in the middle and at the top of a walk
    do b_leaf = random_vpn(); while (ref_model::mem_word(ref_model::entry_address(2, b_leaf, 0)) != 64'd0);
    map_random(2, b_leaf);
    ref_model::set_bad(ref_model::entry_address(2, b_leaf, 3), 1'b1);
    do b_level2 = random_vpn(); while (ref_model::mem_word(ref_model::entry_address(2, b_level2, 0)) != 64'd0);
    map_random(2, b_level2);
    ref_model::set_bad(ref_model::entry_address(2, b_level2, 2), 1'b1);
    b_level0 = random_vpn();
    map_random(5, b_level0);
    ref_model::set_bad(ref_model::entry_address(5, b_level0, 0), 1'b1);

    // Context faults: a root written invalid, and one never written
    c_invalid = random_vpn();
    map_random(4, c_invalid);
    c_unwritten = random_vpn();
    map_random(6, c_unwritten);

    write_roots(2, 3);
    write_roots(5, 5);
    ctx_write(4, ref_model::root_pointer(4) & ~64'd1);
    cfg_idle();
    ctx_read(2);
    ctx_read(4);
    ctx_read(6);
    cfg_idle();

    special = '{key_of(3, f_level0), key_of(3, f_level1), key_of(3, f_level2), key_of(3, f_level3),
                key_of(2, f_leaf), key_of(2, b_leaf), key_of(2, b_level2), key_of(5, b_level0),
                key_of(4, c_invalid), key_of(6, c_unwritten)};
    special_status = '{ST_XLATE_FAULT, ST_XLATE_FAULT, ST_XLATE_FAULT, ST_XLATE_FAULT,
                       ST_XLATE_FAULT, ST_BUS_ERROR, ST_BUS_ERROR, ST_BUS_ERROR,
                       ST_CTX_FAULT, ST_CTX_FAULT};
    foreach (special[i]) begin
      r = send(i % 4, special[i][44:36], special[i][35:0]);
      r.expect_status = special_status[i];
    end
    wait_requests();

    // The same page from all four ports in one cycle
    foreach (merged[i]) begin
      due = cycle + 6 + 3 * i;
      for (int p = 0; p < 4; p++) void'(send(p, 2, merged[i][35:0], 1'b0, due));
    end
    wait_requests();

    // More misses than walkers in one slice, with hits to cached pages behind them
    slice = random_source::rand32() % 4;
    foreach (fresh[i]) begin
      if (ref_model::slice_of_vpn(fresh[i][35:0]) == slice) burst.push_back(send(i % 4, 2, fresh[i][35:0]));
      if (i % 4 == 0) void'(send((i + 1) % 4, 2, merged[(i / 4) % merged.size()][35:0], 1'b1));
    end
    wait_requests();

    // Random traffic with gaps
    pool = mapped;
    foreach (fresh[i]) pool.push_back(fresh[i]);
    foreach (special[i]) pool.push_back(special[i]);
    for (int p = 0; p < 4; p++) req_valid_pct[p] = 50 + 15 * p;
    for (int i = 0; i < 900; i++) begin
      key = pool[random_source::rand32() % pool.size()];
      void'(send(random_source::rand32() % 4, key[44:36], key[35:0]));
    end
    wait_requests(40000);
    for (int p = 0; p < 4; p++) req_valid_pct[p] = 100;

    // Fault, map, request again: nothing of a failed walk was kept
    map_random(2, f_leaf);
    image_changed(2);
    ref_model::set_entry(3, f_level1, 1, 64'd0);
    map_random(3, f_level1);
    image_changed(3);
    ref_model::set_bad(ref_model::entry_address(2, b_leaf, 3), 1'b0);
    image_changed(2);
    ctx_write(4, ref_model::root_pointer(4));
    ctx_write(6, ref_model::root_pointer(6));
    cfg_idle();
    special = '{key_of(2, f_leaf), key_of(3, f_level1), key_of(2, b_leaf), key_of(4, c_invalid), key_of(6, c_unwritten)};
    foreach (special[i]) begin
      r = send(i % 4, special[i][44:36], special[i][35:0]);
      r.expect_status = ST_OK;
      wait_done(r);
      if (r.hit) bench_log::fail($sformatf("ctx %0d vpn %h: a failed walk was kept in the cache", r.ctx, r.vpn));
      r = send((i + 1) % 4, special[i][44:36], special[i][35:0], 1'b1);
      wait_done(r);
    end
    wait_idle();
  endtask

  // ==========================================================================
  // Shootdowns of every scope under random traffic and image changes
  // ==========================================================================
  task automatic test_shootdown();
    bit [44:0]  live [$];
    bit [44:0]  holes [$];
    bit [44:0]  everything [$];
    bit [44:0]  key;
    int         choice;
    int         index;
    int         ctx;
    int         changed;

    axi_latency_min = 1;
    axi_latency_max = 8;
    axi_reorder     = 1'b1;
    ack_delay_min   = 1;
    ack_delay_max   = 24;
    startup();
    enable_ports('1);
    for (int c = 1; c <= 4; c++) begin
      void'(ref_model::new_image(c));
      map_regions(c, 3, 24, live);
    end
    add_holes(live, 40, holes);
    write_roots(1, 4);
    cfg_idle();

    everything = live;
    foreach (holes[i]) everything.push_back(holes[i]);
    load_stream(everything);
    stream_hit = 1'b0;
    for (int p = 0; p < 4; p++) begin
      req_valid_pct[p] = 45;
      rsp_ready_pct[p] = 90;
    end
    set_streams(1'b1);

    for (int event_number = 0; event_number < 32; event_number++) begin
      tick(random_source::rand_range(30, 110));
      while (sd_open.size() >= 6) tick();
      choice = random_source::rand32() % 100;
      if (choice < 40) begin
        key = live[random_source::rand32() % live.size()];
        map_random(key[44:36], key[35:0]);
        image_changed(key[44:36]);
        shootdown(SCOPE_PAGE, key[44:36], key[35:0]);
      end else if (choice < 52 && live.size() > 8) begin
        index = random_source::rand32() % live.size();
        key = live[index];
        ref_model::set_entry(key[44:36], key[35:0], 3, 64'd0);
        image_changed(key[44:36]);
        shootdown(SCOPE_PAGE, key[44:36], key[35:0]);
        live.delete(index);
        holes.push_back(key);
      end else if (choice < 64 && holes.size() > 0) begin
        index = random_source::rand32() % holes.size();
        key = holes[index];
        map_random(key[44:36], key[35:0]);
        image_changed(key[44:36]);
        holes.delete(index);
        live.push_back(key);
      end else if (choice < 80) begin
        ctx = 1 + random_source::rand32() % 4;
        changed = 0;
        foreach (live[i]) begin
          if (live[i][44:36] == ctx && changed < 4 && random_source::chance(20)) begin
            map_random(ctx, live[i][35:0]);
            changed++;
          end
        end
        image_changed(ctx);
        shootdown(SCOPE_CTX, ctx, '0);
      end else if (choice < 88) begin
        for (int j = 0; j < 3; j++) begin
          key = live[random_source::rand32() % live.size()];
          map_random(key[44:36], key[35:0]);
          image_changed(key[44:36]);
        end
        shootdown(SCOPE_ALL, '0, '0);
      end else begin
        key = everything[random_source::rand32() % everything.size()];
        shootdown(random_source::chance(50) ? SCOPE_PAGE : SCOPE_CTX, key[44:36], key[35:0]);
      end
    end
    set_streams(1'b0);
    for (int p = 0; p < 4; p++) rsp_ready_pct[p] = 100;
    wait_idle(30000);

    // Every page once more, after every change was shot down
    send_all(everything);
    wait_idle();
  endtask

  // ==========================================================================
  // Directed shootdown cases
  // ==========================================================================
  task automatic test_sd_cases();
    logic [35:0] base_spread;
    logic [35:0] base_fill;
    logic [35:0] page;
    bit [44:0]   spread [$];
    bit [44:0]   ctx6 [$];
    bit [44:0]   fill [$];
    request_rec  list [$];
    request_rec  r;
    request_rec  first;
    request_rec  second;
    bit [63:0]   root_b;
    int          walk_cycles;
    int          waited;
    longint      due;

    axi_latency_min = 2;
    axi_latency_max = 4;
    startup();
    enable_ports('1);
    base_spread = random_vpn() & ~36'h3F;
    base_fill   = random_vpn() & ~36'hFF;
    void'(ref_model::new_image(1));
    void'(ref_model::new_image(6));
    void'(ref_model::new_image(7));
    map_run(1, base_spread, 64, spread);
    map_regions(6, 2, 24, ctx6);
    map_run(7, base_fill, 128, fill);
    write_roots(1, 1);
    write_roots(6, 7);
    cfg_idle();

    // Consecutive pages over all slices
    foreach (spread[i]) list.push_back(send(i % 4, 1, spread[i][35:0]));
    wait_requests();
    check_spread(list, "consecutive pages");

    // Stale hit held at a response port while its shootdown is applied
    page = base_spread + 5;
    r = send(2, 1, page, 1'b1);
    wait_done(r);
    rsp_hold[2] = 1'b1;
    r = send(2, 1, page, 1'b1);
    waited = 0;
    while (rsp_valid[2] !== 1'b1 && waited < 200) begin
      tick();
      waited++;
    end
    if (rsp_valid[2] !== 1'b1) bench_log::fail("the stale hit never reached rsp2");
    map_random(1, page);
    image_changed(1);
    shootdown(SCOPE_PAGE, 1, page);
    tick(300);
    if (sd_open.size() != 1) bench_log::fail("the page shootdown was not taken");
    else if (sd_open[0].broadcast_cycle >= 0) bench_log::fail("invalidation broadcast while a stale hit still waited at rsp2");
    rsp_hold[2] = 1'b0;
    wait_done(r);
    sd_idle();
    r = send(2, 1, page);
    wait_done(r);
    if (r.hit) bench_log::fail("the page hit in the cache after its shootdown");

    // Root write and context shootdown back to back while misses arrive
    load_stream(ctx6);
    stream_hit = 1'b0;
    req_valid_pct[0] = 60;
    req_valid_pct[1] = 60;
    stream_on[0] = 1'b1;
    stream_on[1] = 1'b1;
    tick(150);
    root_b = ref_model::new_image(6);
    foreach (ctx6[i]) map_random(6, ctx6[i][35:0]);
    image_changed(6);
    ctx_write(6, root_b);
    shootdown(SCOPE_CTX, 6, '0);
    sd_idle();
    tick(300);
    set_streams(1'b0);
    req_valid_pct[0] = 100;
    req_valid_pct[1] = 100;
    wait_idle();

    // Second request for a page at every cycle offset around its fill
    r = send(0, 7, fill[0][35:0]);
    wait_done(r);
    walk_cycles = int'(r.done_cycle - r.accept_cycle);
    bench_log::note($sformatf("an uncontended walk takes %0d cycles", walk_cycles));
    for (int offset = 0; offset <= walk_cycles + 8 && offset + 1 < fill.size(); offset++) begin
      page   = fill[offset + 1][35:0];
      due    = cycle + 4;
      first  = send(0, 7, page, 1'b0, due);
      second = send(1, 7, page, 1'b0, due + offset);
      wait_done(first);
      wait_done(second);
      if (second.accept_cycle - first.accept_cycle != offset) begin
        bench_log::note($sformatf("offset %0d ran as %0d", offset, second.accept_cycle - first.accept_cycle));
      end
      r = send(2, 7, page, 1'b1);
      wait_done(r);
    end
    wait_idle();
  endtask

  // ==========================================================================
  // Acknowledgment counters, port enables and packet errors
  // ==========================================================================
  task automatic test_acks();
    logic [35:0] base;
    bit [44:0]   keys [$];
    bit [35:0]   all_ports;
    bit [63:0]   word;
    int          done_before;

    startup();
    base = random_vpn() & ~36'h3F;
    void'(ref_model::new_image(1));
    map_run(1, base, 32, keys);
    write_roots(1, 1);
    cfg_idle();
    send_all(keys);
    wait_requests();

    // Registers after reset
    reg_read(REG_PORT_ENABLE);
    reg_read(REG_PROTO_ERROR);
    reg_read(REG_ACK_COUNT0);
    reg_read(REG_ACK_COUNT1);
    reg_read(REG_ACK_COUNT2);
    reg_read(REG_STATUS);
    cfg_idle();

    // Packet errors
    send_beats(header(8'h55, take_id()), '0, 1);
    word = header(OP_SHOOTDOWN, take_id());
    word[17:16] = 2'd3;
    send_beats(word, '0, 2);
    word = header(OP_REG_WRITE, take_id());
    word[27:16] = REG_PORT_ENABLE;
    send_beats(word, '0, 1);
    word = header(OP_REG_READ, take_id());
    word[27:16] = REG_ID;
    send_beats(word, '0, 2);
    reg_write(REG_ID, 64'h1);
    reg_write(REG_ACK_COUNT0, 64'h1);
    reg_write(REG_STATUS, 64'h1);
    reg_write(12'h123, 64'h1);
    ctx_write(300, random_source::rand64());
    ctx_read(300);
    reg_read(REG_ID);
    cfg_idle();

    // Port 9 and port 20 stay silent and disabled
    all_ports = '1;
    ack_mode[9]  = 1;
    ack_mode[20] = 1;
    enable_ports(all_ports & ~(36'd1 << 9) & ~(36'd1 << 20));
    reg_read(REG_PORT_ENABLE);
    cfg_idle();
    load_stream(keys);
    stream_hit = 1'b0;
    for (int p = 0; p < 4; p++) req_valid_pct[p] = 30;
    set_streams(1'b1);

    // A stray pulse on a zero count is an error and is not counted
    manual_pulses[5] = 1;
    tick(8);
    reg_read(REG_PROTO_ERROR);
    reg_read(REG_ACK_COUNT0);
    cfg_idle();
    ack_mode[5] = 2;
    done_before = sd_done_replies;
    shootdown(SCOPE_PAGE, 1, keys[3][35:0]);
    wait_broadcast();
    tick(150);
    if (sd_done_replies != done_before) bench_log::fail("shootdown completed without the acknowledgment of port 5");
    send_owed(5);
    sd_idle();
    ack_mode[5] = 0;
    reg_write(REG_PROTO_ERROR, 64'd1 << 5);
    reg_read(REG_PROTO_ERROR);
    cfg_idle();

    // A port with a nonzero count cannot be enabled
    reg_read(REG_ACK_COUNT0);
    reg_read(REG_ACK_COUNT1);
    enable_ports(all_ports & ~(36'd1 << 20));
    reg_read(REG_PORT_ENABLE);
    cfg_idle();

    // Port 9 pays what it owes, is enabled, and a newer shootdown waits for its own pulse
    send_owed(9);
    tick(8);
    reg_read(REG_ACK_COUNT0);
    enable_ports(all_ports & ~(36'd1 << 20));
    reg_read(REG_PORT_ENABLE);
    cfg_idle();
    ack_mode[9] = 2;
    done_before = sd_done_replies;
    shootdown(SCOPE_PAGE, 1, keys[7][35:0]);
    wait_broadcast();
    tick(150);
    if (sd_done_replies != done_before) bench_log::fail("shootdown completed without the acknowledgment of the newly enabled port 9");
    send_owed(9);
    sd_idle();
    ack_mode[9] = 0;

    // Counts saturate at 15 on the silent disabled port
    for (int i = 0; i < 17; i++) begin
      while (sd_open.size() >= 6) tick();
      shootdown(SCOPE_PAGE, 1, keys[i % keys.size()][35:0]);
      tick(4);
    end
    sd_idle();
    reg_read(REG_ACK_COUNT1);
    cfg_idle();

    // ACK_CLEAR clears a disabled port and refuses an enabled one
    reg_write(REG_ACK_CLEAR, 64'd1 << 20);
    reg_write(REG_ACK_CLEAR, 64'd1 << 3);
    reg_read(REG_ACK_COUNT0);
    reg_read(REG_ACK_COUNT1);
    cfg_idle();

    // Nine shootdowns with a dead enabled port: SD_BUSY, and cfg still moves
    ack_mode[7] = 1;
    for (int i = 0; i < 9; i++) shootdown(SCOPE_PAGE, 1, keys[i][35:0]);
    reg_write(REG_PROTO_ERROR, 64'd0);
    reg_read(REG_STATUS, 64'hF);
    cfg_idle();
    if (sd_busy_replies != 1) bench_log::fail($sformatf("%0d SD_BUSY replies to the ninth shootdown, expected 1", sd_busy_replies));
    tick(100);
    if (sd_open.size() != 8) bench_log::fail($sformatf("%0d shootdowns held behind the dead port, expected 8", sd_open.size()));

    // Disabling the dead port lets the eight complete; its count is then cleared
    enable_ports(all_ports & ~(36'd1 << 7) & ~(36'd1 << 20));
    cfg_idle();
    sd_idle();
    reg_read(REG_ACK_COUNT0);
    reg_write(REG_ACK_CLEAR, 64'd1 << 7);
    reg_read(REG_ACK_COUNT0);
    cfg_idle();
    owed[7] = 0;
    ack_mode[7] = 0;
    enable_ports(all_ports & ~(36'd1 << 20));

    // Context and all scopes with every enabled port answering
    shootdown(SCOPE_CTX, 1, '0);
    shootdown(SCOPE_ALL, '0, '0);
    sd_idle();
    set_streams(1'b0);
    reg_read(REG_STATUS);
    reg_read(REG_PROTO_ERROR);
    reg_read(REG_ACK_COUNT0);
    reg_read(REG_ACK_COUNT1);
    reg_read(REG_ACK_COUNT2);
    wait_idle();
  endtask

  // ==========================================================================
  // Back-pressure on every port
  // ==========================================================================
  task automatic test_backpressure();
    bit [44:0]  live [$];
    bit [44:0]  holes [$];
    bit [44:0]  everything [$];
    bit [44:0]  key;
    int         port;

    axi_latency_min = 1;
    axi_latency_max = 16;
    axi_arready_pct = 50;
    axi_reorder     = 1'b1;
    ack_delay_max   = 40;
    startup();
    enable_ports('1);
    for (int c = 1; c <= 2; c++) begin
      void'(ref_model::new_image(c));
      map_regions(c, 4, 24, live);
    end
    add_holes(live, 16, holes);
    write_roots(1, 2);
    cfg_idle();
    everything = live;
    foreach (holes[i]) everything.push_back(holes[i]);

    req_valid_pct     = '{35, 60, 85, 100};
    rsp_ready_pct     = '{30, 55, 80, 95};
    cfg_out_ready_pct = 40;
    load_stream(everything);
    stream_hit = 1'b0;
    set_streams(1'b1);
    for (int event_number = 0; event_number < 14; event_number++) begin
      tick(random_source::rand_range(60, 160));
      port = random_source::rand32() % 4;
      case (random_source::rand32() % 4)
        0: begin
          rsp_hold[port] = 1'b1;
          tick(150);
          rsp_hold[port] = 1'b0;
        end
        1: begin
          key = live[random_source::rand32() % live.size()];
          map_random(key[44:36], key[35:0]);
          image_changed(key[44:36]);
          shootdown(SCOPE_PAGE, key[44:36], key[35:0]);
        end
        2: begin
          reg_read(REG_ACK_COUNT0, '0);
          reg_read(REG_PORT_ENABLE);
          reg_read(REG_STATUS, '0);
        end
        default: begin
          key = live[random_source::rand32() % live.size()];
          map_random(key[44:36], key[35:0]);
          image_changed(key[44:36]);
          shootdown(SCOPE_CTX, key[44:36], '0);
        end
      endcase
    end
    set_streams(1'b0);
    wait_idle(30000);
    req_valid_pct     = '{100, 100, 100, 100};
    rsp_ready_pct     = '{100, 100, 100, 100};
    cfg_out_ready_pct = 100;
    send_all(everything);
    wait_idle();
  endtask

  // ==========================================================================
  // Core reset alone in mid-traffic
  // ==========================================================================
  task automatic test_core_reset();
    logic [35:0] base;
    bit [44:0]   cached [$];
    bit [44:0]   cold [$];
    bit [44:0]   mixed [$];
    request_rec  held [$];
    request_rec  r;
    int          done_before;

    axi_latency_min = 4;
    axi_latency_max = 20;
    axi_reorder     = 1'b1;
    ack_delay_max   = 10;
    startup();
    enable_ports('1);
    base = random_vpn() & ~36'h7F;
    void'(ref_model::new_image(1));
    void'(ref_model::new_image(2));
    map_run(1, base, 128, cached);
    map_regions(2, 4, 32, cold);
    write_roots(1, 2);
    cfg_idle();
    send_all(cached);
    wait_requests();

    // Port 3 keeps the acknowledgment of a shootdown from before the reset
    ack_mode[3] = 2;
    shootdown(SCOPE_PAGE, 1, cached[0][35:0]);
    wait_broadcast();
    tick(40);

    // Mid-traffic: hits, walks and a register read in flight
    mixed = cached;
    foreach (cold[i]) mixed.push_back(cold[i]);
    load_stream(mixed);
    stream_hit = 1'b0;
    set_streams(1'b1);
    tick(150);
    while (axi_outstanding == 0) tick();
    reg_read(REG_STATUS, '0);
    tick(2);
    set_streams(1'b0);
    core_reset_assert();

    // In reset: the image changes, requests and a register read wait at the pins,
    // and an acknowledgment pulse is lost
    foreach (cached[i]) map_random(1, cached[i][35:0]);
    hold_on_pins(cached, held);
    reg_read(REG_PORT_ENABLE);
    tick(3);
    ack_quiet = 1'b0;
    manual_pulses[10] = 1;
    tick(3);
    ack_quiet = 1'b1;
    tick(4);
    core_reset_release();
    wait_ready();
    check_first_cycle(held);
    cfg_idle();
    ack_quiet = 1'b0;
    reg_read(REG_PROTO_ERROR);
    reg_read(REG_ACK_COUNT0);
    reg_read(REG_STATUS);
    cfg_idle();

    // The port that owed an acknowledgment from before the reset sends it now
    send_owed(3);
    tick(8);
    reg_read(REG_PROTO_ERROR);
    reg_read(REG_ACK_COUNT0);
    reg_write(REG_PROTO_ERROR, '1);
    enable_ports('1);
    cfg_idle();

    // Pages cached before the reset are walked again
    write_roots(1, 2);
    cfg_idle();
    for (int i = 0; i < 16; i++) begin
      r = send(i % 4, 1, cached[i * 5][35:0]);
      wait_done(r);
      if (r.hit) bench_log::fail($sformatf("vpn %h cached before the core reset hit after it", r.vpn));
    end

    // A shootdown after the reset needs a fresh pulse from port 3
    done_before = sd_done_replies;
    shootdown(SCOPE_PAGE, 1, cached[1][35:0]);
    wait_broadcast();
    tick(100);
    if (sd_done_replies != done_before) bench_log::fail("shootdown completed without the pulse of port 3 after the reset");
    send_owed(3);
    sd_idle();
    ack_mode[3] = 0;

    // Second reset with walks, a shootdown and packets in flight
    set_streams(1'b1);
    tick(120);
    shootdown(SCOPE_CTX, 2, '0);
    tick(6);
    reg_read(REG_ACK_COUNT0, '0);
    set_streams(1'b0);
    core_reset_assert();
    held.delete();
    hold_on_pins(cold, held);
    tick(6);
    core_reset_release();
    wait_ready();
    check_first_cycle(held);
    ack_quiet = 1'b0;
    owed[3] = 0;
    write_roots(1, 2);
    enable_ports('1);
    cfg_idle();
    for (int p = 0; p < 36; p++) owed[p] = 0;
    send_all(mixed);
    wait_idle();
    reg_write(REG_PROTO_ERROR, '1);
    shootdown(SCOPE_ALL, '0, '0);
    wait_idle();
  endtask

  // ==========================================================================
  // Fabric reset alone in mid-traffic
  // ==========================================================================
  task automatic test_fabric_reset();
    bit [44:0]   live [$];
    bit [44:0]   late [$];
    bit [44:0]   cold [$];
    request_rec  r;
    int          waited;

    axi_latency_min = 8;
    axi_latency_max = 30;
    axi_reorder     = 1'b1;
    startup();
    enable_ports('1);
    void'(ref_model::new_image(2));
    void'(ref_model::new_image(3));
    map_regions(2, 6, 40, live);
    map_regions(3, 2, 32, late);
    map_regions(3, 2, 32, cold);
    write_roots(2, 3);
    cfg_idle();

    load_stream(live);
    stream_hit = 1'b0;
    for (int p = 0; p < 4; p++) req_valid_pct[p] = 60;
    set_streams(1'b1);
    tick(150);
    shootdown(SCOPE_CTX, 2, '0);
    while (axi_outstanding < 4) tick();

    // Walks are waiting on the memory when the fabric side is reset
    #(fabric_period * 0.29);
    fabric_rst_n = 1'b0;
    fabric_up = 1'b0;
    ref_model::fabric_reset_start(cycle);
    bench_log::note("fabric_rst_n asserted");
    tick(16);
    reg_read(REG_STATUS, 64'h20);
    repeat (60) @(posedge fabric_clk);
    #(fabric_period * 0.53);
    fabric_rst_n = 1'b1;
    ref_model::fabric_reset_end(cycle + 1);
    bench_log::note("fabric_rst_n released");

    // A miss in the first cycle after the reset
    r = send(0, 3, late[0][35:0], 1'b0, cycle + 1);
    tick(80);
    fabric_up = 1'b1;
    reg_read(REG_STATUS, 64'h20);
    tick(300);
    set_streams(1'b0);
    for (int p = 0; p < 4; p++) req_valid_pct[p] = 100;
    wait_idle();

    // After the reset every walk succeeds again
    send_all(late);
    send_all(live);
    wait_idle();

    // A short fabric reset while an address waits on AR
    axi_ar_stall = 1'b1;
    load_stream(cold);
    set_streams(1'b1);
    waited = 0;
    while (axi_arvalid !== 1'b1 && waited < 2000) begin
      tick();
      waited++;
    end
    if (axi_arvalid !== 1'b1) bench_log::fail("no read reached AR for the short fabric reset");
    tick(10);
    set_streams(1'b0);
    #(fabric_period * 0.31);
    fabric_rst_n = 1'b0;
    ref_model::fabric_reset_start(cycle);
    repeat (3) @(posedge fabric_clk);
    axi_ar_stall = 1'b0;
    #(fabric_period * 0.47);
    fabric_rst_n = 1'b1;
    ref_model::fabric_reset_end(cycle + 1);
    wait_idle();
    wait_memory();
  endtask

  // ==========================================================================
  // Core reset while an address waits on AR, and orphaned reads
  // ==========================================================================
  task automatic test_core_reset_ar();
    bit [44:0]   live [$];
    request_rec  held [$];
    logic [47:0] address;
    logic [5:0]  id;
    int          waited;

    axi_latency_min = 4;
    axi_latency_max = 12;
    startup();
    void'(ref_model::new_image(2));
    map_regions(2, 6, 40, live);
    write_roots(2, 2);
    cfg_idle();

    load_stream(live);
    stream_hit = 1'b0;
    set_streams(1'b1);
    tick(100);

    // Hold AR and the reads already taken, then reset the core side
    axi_ar_stall = 1'b1;
    waited = 0;
    while (axi_arvalid !== 1'b1 && waited < 2000) begin
      tick();
      waited++;
    end
    if (axi_arvalid !== 1'b1) bench_log::fail("no read reached AR before the core reset");
    tick(20);
    address = axi_araddr;
    id      = axi_arid;
    axi_hold_before = fabric_cycle;
    axi_hold_until  = fabric_cycle + 700;
    set_streams(1'b0);
    core_reset_assert();
    hold_on_pins(live, held);
    tick(10);
    core_reset_release();
    tick(20);
    if (axi_arvalid !== 1'b1 || axi_araddr != address || axi_arid != id) bench_log::fail("the address on AR was withdrawn or changed by the core reset");
    axi_ar_stall = 1'b0;
    wait_ready();
    check_first_cycle(held);
    ack_quiet = 1'b0;

    // New walks while the orphans are still out
    write_roots(2, 2);
    cfg_idle();
    set_streams(1'b1);
    tick(600);
    set_streams(1'b0);
    wait_idle(30000);
    wait_memory();
    send_all(live);
    wait_idle();
  endtask

  // ==========================================================================
  // Miss storms, drops at every walk step and drain of older walks
  // ==========================================================================
  // Entry address of a level under a given root, without building tables
  function automatic longint table_address(bit [63:0] root, logic [35:0] vpn, int level);
    longint    base;
    bit [63:0] entry;
    base = longint'(root[47:12]) << 12;
    for (int l = 0; l < level; l++) begin
      entry = ref_model::mem_word(base + 8 * ref_model::level_index(vpn, l));
      base  = longint'(entry[47:12]) << 12;
    end
    return base + 8 * ref_model::level_index(vpn, level);
  endfunction

  function automatic void split_slices(bit [44:0] keys [$], ref bit [44:0] lists [4][$]);
    for (int s = 0; s < 4; s++) lists[s].delete();
    foreach (keys[i]) lists[ref_model::slice_of_vpn(keys[i][35:0])].push_back(keys[i]);
  endfunction

  task automatic wait_taken(longint blocks [$], int limit = 3000);
    longint start;
    bit     all_taken;
    start = cycle;
    do begin
      tick();
      all_taken = 1'b1;
      foreach (blocks[i]) if (!axi_taken_block.exists(blocks[i])) all_taken = 1'b0;
      if (cycle - start > limit) begin
        bench_log::fail($sformatf("%0d held table reads did not reach the memory in %0d cycles", blocks.size(), limit));
        return;
      end
    end while (!all_taken);
  endtask

  // SD_DONE waits for a walk in one slice that began before the shootdown and
  // that the shootdown does not cover; its read is held past every acknowledgment.
  task automatic drain_round(int slice, int ctx, bit [44:0] walk_key, bit [44:0] other_key);
    longint     blocks [$];
    request_rec r;
    int         done_before;
    int         unpaid;

    blocks.push_back(table_address(ref_model::roots[ctx], walk_key[35:0], 1) >>> 5);
    axi_taken_block.delete();
    axi_hold_block[blocks[0]] = 1'b1;
    r = send(slice, ctx, walk_key[35:0]);
    wait_taken(blocks);
    done_before = sd_done_replies;
    shootdown(SCOPE_PAGE, ctx, other_key[35:0]);
    wait_broadcast();
    tick(150);
    unpaid = 0;
    for (int p = 0; p < 36; p++) if (owed[p] > 0) unpaid++;
    if (unpaid != 0) bench_log::note($sformatf("slice %0d drain: %0d ports still owe an acknowledgment", slice, unpaid));
    if (sd_done_replies != done_before) begin
      bench_log::fail($sformatf("SD_DONE left while a walk in slice %0d that began before the shootdown still waited for its read", slice));
    end
    axi_hold_block.delete(blocks[0]);
    wait_done(r);
    sd_idle();
  endtask

  task automatic test_storm();
    bit [44:0]   drain_keys [$];
    bit [44:0]   fill_keys [$];
    bit [44:0]   drop_keys [$];
    bit [44:0]   live [$];
    bit [44:0]   holes [$];
    bit [44:0]   everything [$];
    bit [44:0]   lists [4][$];
    bit [44:0]   pair [4][2];
    bit [44:0]   key;
    bit [63:0]   root_a;
    bit [63:0]   root_b;
    bit [63:0]   root_now;
    bit [63:0]   root_next;
    request_rec  r;
    request_rec  first [4];
    request_rec  second [4];
    longint      blocks [$];
    longint      held_x [$];
    longint      held_y [$];
    longint      due;
    longint      released;
    longint      taken;
    bit [127:0]  used;
    logic [35:0] vpn;
    int          walk_cycles;
    int          slice_walk [4];
    int          offset;

    axi_latency_min = 3;
    axi_latency_max = 3;
    axi_reorder     = 1'b0;
    startup();
    enable_ports('1);

    // Images: drain pages, fill pages, two trees for drops, storm pages
    void'(ref_model::new_image(8));
    map_regions(8, 2, 16, drain_keys);
    void'(ref_model::new_image(9));
    map_run(9, random_vpn() & ~36'hFF, 256, fill_keys);
    // Each trial takes two pages a slice, under distinct level-0 entries
    for (int i = 0; i < 14 * 8; i++) begin
      if (i % 8 == 0) used = '0;
      do vpn = random_vpn(); while (ref_model::slice_of_vpn(vpn) != (i % 8) / 2 || used[vpn[35:29]]);
      used[vpn[35:29]] = 1'b1;
      drop_keys.push_back(key_of(10, vpn));
    end
    void'(ref_model::new_image(10));
    foreach (drop_keys[i]) map_random(10, drop_keys[i][35:0]);
    root_a = ref_model::root_pointer(10);
    void'(ref_model::new_image(10));
    foreach (drop_keys[i]) map_random(10, drop_keys[i][35:0]);
    root_b = ref_model::root_pointer(10);
    void'(ref_model::new_image(11));
    map_regions(11, 6, 24, live);
    add_holes(live, 60, holes);
    for (int i = 0; i < 40; i++) begin
      do vpn = random_vpn(); while (ref_model::mem_word(ref_model::entry_address(11, vpn, 0)) != 64'd0);
      holes.push_back(key_of(11, vpn));
    end
    write_roots(8, 9);
    ctx_write(10, root_a);
    write_roots(11, 11);
    cfg_idle();

    // Drain of an older walk, one slice at a time
    split_slices(drain_keys, lists);
    for (int s = 0; s < 4; s++) begin
      if (lists[s].size() == 0 || lists[(s + 1) % 4].size() == 0) continue;
      drain_round(s, 8, lists[s][0], lists[(s + 1) % 4][lists[(s + 1) % 4].size() - 1]);
    end
    wait_idle();

    // A second miss at every cycle offset around the end of the first one's walk
    split_slices(fill_keys, lists);
    key = lists[0].pop_front();
    r = send(0, 9, key[35:0]);
    wait_done(r);
    walk_cycles = int'(r.done_cycle - r.accept_cycle);
    bench_log::note($sformatf("an uncontended walk takes %0d cycles", walk_cycles));
    // Each slice's offset follows the length of its own previous walk
    for (int s = 0; s < 4; s++) slice_walk[s] = walk_cycles;
    for (int pass = 0; pass < 2; pass++) begin
      axi_latency_min = 3 + 3 * pass;
      axi_latency_max = 3 + 3 * pass;
      for (int o = -24; o <= 6; o++) begin
        due = cycle + 4;
        for (int s = 0; s < 4; s++) begin
          offset    = slice_walk[s] + o < 1 ? 1 : slice_walk[s] + o;
          key       = lists[s].pop_front();
          first[s]  = send(s, 9, key[35:0], 1'b0, due);
          second[s] = send((s + 1) % 4, 9, key[35:0], 1'b0, due + offset);
        end
        for (int s = 0; s < 4; s++) begin
          wait_done(first[s], 2000);
          wait_done(second[s], 2000);
          if (first[s].done) slice_walk[s] = int'(first[s].done_cycle - first[s].accept_cycle);
        end
      end
    end
    wait_idle();

    // An all shootdown against walks whose next read is about to be granted
    axi_latency_min = 2;
    axi_latency_max = 2;
    root_now  = root_a;
    root_next = root_b;
    for (int t = 0; t < 14; t++) begin
      blocks.delete();
      held_x.delete();
      held_y.delete();
      used = '0;
      for (int s = 0; s < 4; s++) begin
        for (int k = 0; k < 2; k++) begin
          pair[s][k] = drop_keys[t * 8 + 2 * s + k];
          if (k == 1) held_y.push_back(table_address(root_now, pair[s][k][35:0], 0) >>> 5);
          else        held_x.push_back(table_address(root_now, pair[s][k][35:0], 0) >>> 5);
        end
      end
      axi_taken_block.delete();
      foreach (held_x[i]) axi_hold_block[held_x[i]] = 1'b1;
      foreach (held_y[i]) axi_hold_block[held_y[i]] = 1'b1;
      blocks = held_x;
      foreach (held_y[i]) blocks.push_back(held_y[i]);
      due = cycle + 2;
      for (int s = 0; s < 4; s++) begin
        void'(send(s, 10, pair[s][0][35:0], 1'b0, due));
        void'(send(s, 10, pair[s][1][35:0], 1'b0, due + 3));
      end
      wait_taken(blocks);
      ctx_write(10, root_next);
      cfg_idle();

      offset = t - 11;
      if (offset < 0) begin
        foreach (held_y[i]) axi_hold_block.delete(held_y[i]);
        released = cycle;
        tick(-offset);
      end
      shootdown(SCOPE_ALL, 10, '0);
      while (sd_open.size() == 0) tick();
      taken = sd_open[0].send_cycle;
      if (offset >= 0) begin
        while (cycle < taken + offset) tick();
        foreach (held_y[i]) axi_hold_block.delete(held_y[i]);
        released = cycle;
      end
      sd_idle();
      if (verbose) bench_log::note($sformatf("drop trial %0d: reads released %0d cycles after the shootdown was taken",
                                             t, released - taken));
      foreach (held_x[i]) axi_hold_block.delete(held_x[i]);
      wait_requests();
      for (int s = 0; s < 4; s++) begin
        void'(send(s, 10, pair[s][0][35:0]));
        void'(send((s + 1) % 4, 10, pair[s][1][35:0]));
      end
      wait_requests();
      root_now  = root_next;
      root_next = root_now == root_a ? root_b : root_a;
    end
    wait_idle();

    // Miss storm: every walker busy, faults among the walks, queues and credits used up
    everything = live;
    foreach (holes[i]) everything.push_back(holes[i]);
    load_stream(everything);
    stream_hit      = 1'b0;
    axi_latency_min = 8;
    axi_latency_max = 40;
    axi_reorder     = 1'b1;
    set_streams(1'b1);
    for (int round = 0; round < 3; round++) begin
      tick(500);
      for (int j = 0; j < 3; j++) begin
        key = live[random_source::rand32() % live.size()];
        map_random(11, key[35:0]);
      end
      image_changed(11);
      shootdown(round == 1 ? SCOPE_CTX : SCOPE_ALL, 11, '0);
      key = live[random_source::rand32() % live.size()];
      shootdown(SCOPE_PAGE, 11, key[35:0]);
    end
    tick(300);
    set_streams(1'b0);
    wait_idle(30000);
    send_all(everything);
    wait_idle();
  endtask
