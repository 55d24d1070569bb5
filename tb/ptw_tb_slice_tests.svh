// ============================================================================
// ptw_tb_slice_tests.svh : queued misses and pages beside a shootdown
// ============================================================================

  // ==========================================================================
  // Misses that wait behind a finishing walk
  // ==========================================================================
  localparam logic [8:0] QUEUE_FAULT_CTX = 9'h0B9;
  localparam logic [8:0] QUEUE_HOLD_CTX  = 9'h146;
  localparam int         QUEUE_HOLDERS   = MAX_WALKERS - 1;
  localparam int         QUEUE_EARLIEST  = -16;
  localparam int         QUEUE_LATEST    = -2;

  function automatic logic [33:0] random_upper();
    return 34'({random_source::rand32(), random_source::rand32()});
  endfunction

  // Mapped page of the slice whose level-0 read is not held
  function automatic logic [35:0] unheld_page(int slice, ref bit held [longint]);
    logic [35:0] vpn;
    do vpn = page_with_low(slice, random_upper(), 2'(random_source::rand32()));
    while (held.exists(table_address(ref_model::roots[QUEUE_HOLD_CTX], vpn, 0) >>> 5));
    map_random(QUEUE_HOLD_CTX, vpn);
    return vpn;
  endfunction

  // Eleven walks held at the memory and one request that joins the first of
  // them leave each slice one walker. A context-fault walk takes it, and a
  // second request for that page comes 16 to 2 cycles before the walk's
  // response, so at some offset it finds the walk finished and waits for the
  // walker to retire. A miss to a mapped page follows one cycle later. When
  // the second request is looked up again, that miss is queued or holds the
  // last walker, so the second request must queue for a walker of its own.
  task automatic test_queued_misses();
    bit [44:0]   holders [4][$];
    bit          held [longint];
    longint      blocks [$];
    logic [35:0] vpn;
    request_rec  first [4];
    request_rec  second [4];
    request_rec  follow [4];
    int          slice_walk [4];
    int          offset;
    longint      due;

    axi_latency_min = 2;
    axi_latency_max = 4;
    axi_reorder     = 1'b0;
    reset_endpoints();
    startup();

    // Images
    void'(ref_model::new_image(QUEUE_FAULT_CTX));
    void'(ref_model::new_image(QUEUE_HOLD_CTX));
    ctx_write(QUEUE_FAULT_CTX, ref_model::root_pointer(QUEUE_FAULT_CTX) & ~64'd1);
    write_roots(QUEUE_HOLD_CTX, QUEUE_HOLD_CTX);
    cfg_idle();

    // Context-fault walk length, slices four cycles apart
    for (int s = 0; s < 4; s++) begin
      first[s] = send(s, QUEUE_FAULT_CTX, page_with_low(s, random_upper(), 2'(s)), 1'b0, cycle + 4 + 4 * s);
      first[s].expect_status = ST_CTX_FAULT;
    end
    for (int s = 0; s < 4; s++) begin
      wait_done(first[s]);
      slice_walk[s] = int'(first[s].done_cycle - first[s].accept_cycle);
    end

    // Held walks and one request that joins them
    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < QUEUE_HOLDERS; i++) begin
        vpn = page_with_low(s, random_upper(), 2'(random_source::rand32()));
        map_random(QUEUE_HOLD_CTX, vpn);
        holders[s].push_back(key_of(QUEUE_HOLD_CTX, vpn));
        blocks.push_back(table_address(ref_model::roots[QUEUE_HOLD_CTX], vpn, 0) >>> 5);
      end
    end
    axi_taken_block.delete();
    foreach (blocks[i]) begin
      axi_hold_block[blocks[i]] = 1'b1;
      held[blocks[i]]           = 1'b1;
    end
    for (int s = 0; s < 4; s++) foreach (holders[s][i]) void'(send(s, QUEUE_HOLD_CTX, holders[s][i][35:0]));
    wait_taken(blocks);
    for (int s = 0; s < 4; s++) void'(send(s, QUEUE_HOLD_CTX, holders[s][0][35:0]));
    tick(20);

    // Second request and a following miss at each offset
    for (int o = QUEUE_EARLIEST; o <= QUEUE_LATEST; o++) begin
      due = cycle + 4;
      for (int s = 0; s < 4; s++) begin
        offset    = slice_walk[s] + o < 1 ? 1 : slice_walk[s] + o;
        vpn       = page_with_low(s, random_upper(), 2'(random_source::rand32()));
        first[s]  = send(s, QUEUE_FAULT_CTX, vpn, 1'b0, due + 4 * s);
        second[s] = send(s, QUEUE_FAULT_CTX, vpn, 1'b0, due + 4 * s + offset);
        follow[s] = send(s, QUEUE_HOLD_CTX, unheld_page(s, held), 1'b0, due + 4 * s + offset + 1);
        first[s].expect_status  = ST_CTX_FAULT;
        second[s].expect_status = ST_CTX_FAULT;
        follow[s].expect_status = ST_OK;
      end
      for (int s = 0; s < 4; s++) begin
        wait_done(first[s], 600);
        wait_done(second[s], 600);
        wait_done(follow[s], 600);
      end
    end

    foreach (blocks[i]) axi_hold_block.delete(blocks[i]);
    wait_idle();
  endtask

  // ==========================================================================
  // Pages beside a page shootdown keep hitting
  // ==========================================================================
  localparam logic [8:0] BESIDE_CTX   = 9'h0D3;
  localparam int         BESIDE_GROUP = 4;

  // Page across VPN bit i from vpn, kept in its slice through bit i % 2
  function automatic logic [35:0] neighbour(logic [35:0] vpn, int i);
    return vpn ^ (36'd1 << i) ^ (36'd1 << (i % 2));
  endfunction

  // Each round takes a page with a group of four VPN bits all at one value
  // and caches its four neighbours across those bits, which share its set
  // from bit 10 up. Every port then asks for the neighbours while the page
  // is shot down, and they must hit throughout, since a shootdown forces a
  // miss only on the pages it covers. The rounds go over bits 2 to 35 at 1
  // and then at 0.
  task automatic test_sd_neighbours();
    bit [44:0]   neighbours [$];
    logic [35:0] page;
    int          round;
    int          slice;

    axi_latency_min = 2;
    axi_latency_max = 4;
    axi_reorder     = 1'b0;
    reset_endpoints();
    startup();
    enable_ports('1);
    void'(ref_model::new_image(BESIDE_CTX));
    write_roots(BESIDE_CTX, BESIDE_CTX);
    cfg_idle();

    round = 0;
    for (int value = 1; value >= 0; value--) begin
      for (int low = 2; low <= 35; low += BESIDE_GROUP) begin
        // Page and neighbours
        slice = round % 4;
        page  = {26'(random_source::rand32()), unused_set(slice), 2'b00};
        for (int i = low; i < low + BESIDE_GROUP && i <= 35; i++) page[i] = 1'(value);
        page[1:0] = 2'b00;
        page[1:0] = 2'(slice) ^ ref_model::slice_of_vpn(page);
        neighbours.delete();
        for (int i = low; i < low + BESIDE_GROUP && i <= 35; i++) begin
          map_random(BESIDE_CTX, neighbour(page, i));
          neighbours.push_back(key_of(BESIDE_CTX, neighbour(page, i)));
        end
        if (verbose) bench_log::note($sformatf("neighbours: page %h of slice %0d, bits %0d up at %0d", page, slice, low, value));

        // Walks, then one hit each
        send_all(neighbours);
        wait_requests();
        foreach (neighbours[i]) void'(send(i % 4, BESIDE_CTX, neighbours[i][35:0], 1'b1));
        wait_requests();

        // Hits on every port across the shootdown
        load_stream(neighbours);
        stream_hit = 1'b1;
        set_streams(1'b1);
        tick(16);
        shootdown(SCOPE_PAGE, BESIDE_CTX, page);
        sd_idle();
        tick(16);
        set_streams(1'b0);
        wait_requests();
        round++;
      end
    end
    wait_idle();
  endtask
