// ============================================================================
// ptw_tb_corner_tests.svh : set conflicts, odd contexts and long packets
// ============================================================================

  // ==========================================================================
  // Shared steps
  // ==========================================================================
  localparam logic [8:0] CORNER_CTX = 9'd13;

  // Pages of one slice that share a cache set and differ in their tags
  function automatic void same_set_pages(int slice, logic [7:0] set_index, int count,
                                         ref logic [35:0] pages [$]);
    logic [25:0] tag;
    logic [35:0] vpn;
    bit          used [bit [25:0]];
    foreach (pages[i]) used[pages[i][35:10]] = 1'b1;
    for (int i = 0; i < count; i++) begin
      do tag = 26'(random_source::rand32()); while (used.exists(tag));
      used[tag] = 1'b1;
      vpn = {tag, set_index, 2'b00};
      vpn[1:0] = 2'(slice) ^ ref_model::slice_of_vpn(vpn);
      pages.push_back(vpn);
    end
  endfunction

  // A packet of any length, cfg_in_last on its final beat only
  function automatic void send_long(bit [63:0] first, bit [63:0] second, int length);
    cfg_packet pkt;
    pkt = new();
    pkt.beats.push_back(first);
    if (length > 1) pkt.beats.push_back(second);
    for (int i = 2; i < length; i++) pkt.beats.push_back(random_source::rand64());
    cfg_queue.push_back(pkt);
  endfunction

  // ==========================================================================
  // Replacement in a full set
  // ==========================================================================
  task automatic set_conflict_steps();
    logic [35:0] pages [$];
    logic [7:0]  set_index;
    request_rec  r;
    request_rec  burst [$];
    int          slice;
    int          misses;

    slice     = random_source::rand32() % 4;
    set_index = 8'(random_source::rand32());
    same_set_pages(slice, set_index, 6, pages);
    foreach (pages[i]) map_random(CORNER_CTX, pages[i]);
    bench_log::note($sformatf("set conflict: six pages of slice %0d in set %0d", slice, set_index));

    // Six walks one after another, so the fills come in a known order
    foreach (pages[i]) begin
      r = send(i % 4, CORNER_CTX, pages[i]);
      r.expect_status = ST_OK;
      wait_done(r);
      if (r.hit) bench_log::fail($sformatf("set conflict: the first request for vpn %h hit", pages[i]));
    end

    // The two newest fills stay, so two of the first four were replaced
    r = send(1, CORNER_CTX, pages[5], 1'b1);
    wait_done(r);
    r = send(2, CORNER_CTX, pages[4], 1'b1);
    wait_done(r);
    misses = 0;
    for (int i = 0; i < 4; i++) begin
      r = send(3, CORNER_CTX, pages[i]);
      wait_done(r);
      if (!r.hit) misses++;
    end
    if (misses < 2) bench_log::fail($sformatf("set conflict: %0d of the four oldest pages missed, a set of four ways holds six", misses));

    // Six more pages of the same set from every port at once
    same_set_pages(slice, set_index, 6, pages);
    for (int i = 6; i < 12; i++) map_random(CORNER_CTX, pages[i]);
    for (int i = 0; i < 12; i++) burst.push_back(send(i % 4, CORNER_CTX, pages[(i * 5) % 12]));
    wait_requests();
    foreach (burst[i]) if (burst[i].result.status != ST_OK) bench_log::fail($sformatf("set conflict: vpn %h did not translate", burst[i].vpn));
    for (int i = 0; i < 12; i++) void'(send(i % 4, CORNER_CTX, pages[i]));
    wait_requests();
  endtask

  // ==========================================================================
  // Context table, odd contexts
  // ==========================================================================
  task automatic odd_context_steps();
    ctx_read(CORNER_CTX);
    ctx_read(CORNER_CTX + 2);
    ctx_write(CORNER_CTX + 2, random_source::rand64());
    ctx_read(CORNER_CTX + 2);
    ctx_read(511);
    cfg_idle();
  endtask

  // ==========================================================================
  // Packets longer than their opcode
  // ==========================================================================
  // Each is answered with ACK of result 2 and changes nothing, so the reads
  // and the shootdown that follow see the state from before.
  task automatic long_packet_steps();
    bit [63:0] word;
    bit [63:0] root_now;

    // A shootdown first, so that the bench knows the sequence numbers
    shootdown(SCOPE_PAGE, CORNER_CTX, '0);
    sd_idle();

    root_now = ref_model::roots[CORNER_CTX];
    word = header(OP_REG_WRITE, take_id());
    word[27:16] = REG_PORT_ENABLE;
    send_long(word, '0, 4);
    word = header(OP_SHOOTDOWN, take_id());
    word[17:16] = SCOPE_ALL;
    send_long(word, '0, 5);
    word = header(OP_CTX_WRITE, take_id());
    word[24:16] = CORNER_CTX;
    send_long(word, root_now ^ 64'h1, 3);
    send_long(header(OP_REG_READ, take_id()), '0, 4);
    send_long(header(8'h7E, take_id()), '0, 6);
    reg_read(REG_PORT_ENABLE);
    ctx_read(CORNER_CTX);
    reg_read(REG_ID);
    cfg_idle();

    // The next shootdown takes the next sequence number
    shootdown(SCOPE_CTX, CORNER_CTX, '0);
    sd_idle();
    reg_read(REG_STATUS);
    cfg_idle();
  endtask

  // ==========================================================================
  // Steps after any test, or on their own
  // ==========================================================================
  task automatic corner_steps();
    bench_log::note("corner steps");
    void'(ref_model::new_image(CORNER_CTX));
    write_roots(CORNER_CTX, CORNER_CTX);
    cfg_idle();
    set_conflict_steps();
    odd_context_steps();
    long_packet_steps();
    wait_idle();
  endtask

  task automatic test_corner();
    axi_latency_min = 2;
    axi_latency_max = 6;
    startup();
    enable_ports('1);
    cfg_idle();
    corner_steps();
  endtask

