// ============================================================================
// ptw_tb_fault_tests.svh : directed cases for ways, drops, walkers and races
// ============================================================================

  // ==========================================================================
  // Pages placed by slice and set
  // ==========================================================================
  // Page of a slice at a given position in its group of four. Bits 3 and 2
  // are changed to reach the slice.
  function automatic logic [35:0] page_with_low(int slice, logic [33:0] upper, logic [1:0] low);
    logic [35:0] vpn;
    vpn = {upper, low};
    vpn[3:2] = vpn[3:2] ^ (2'(slice) ^ ref_model::slice_of_vpn(vpn));
    return vpn;
  endfunction

  // Page of a slice with the given set index and tag
  function automatic logic [35:0] page_in_set(int slice, logic [7:0] set, logic [25:0] tag);
    logic [35:0] vpn;
    vpn = {tag, set, 2'b00};
    vpn[1:0] = 2'(slice) ^ ref_model::slice_of_vpn(vpn);
    return vpn;
  endfunction

  // A set of the slice that no page named so far maps to
  function automatic logic [7:0] unused_set(int slice);
    bit         used [256];
    logic [7:0] set;
    foreach (ref_model::pages[k]) begin
      if (ref_model::slice_of_vpn(k[35:0]) == 2'(slice)) used[k[9:2]] = 1'b1;
    end
    do set = 8'(random_source::rand32()); while (used[set]);
    return set;
  endfunction

  // Reads of a slice that wait at the memory
  function automatic int reads_held(int slice);
    int count;
    count = 0;
    for (int w = 0; w < 16; w++) if (u_memory.id_busy[16 * slice + w]) count++;
    return count;
  endfunction

  // ==========================================================================
  // Four ways of a set, then round-robin replacement
  // ==========================================================================
  // Every slice fills an empty set with four pages, one walk at a time, and
  // all four must then hit. Four more pages replace the four ways in turn, so
  // those four must hit as well.
  task automatic fault_cache_ways(int ctx);
    logic [35:0] pages [4][8];
    logic [7:0]  set;
    logic [25:0] tag;

    void'(ref_model::new_image(ctx));
    for (int s = 0; s < 4; s++) begin
      set = unused_set(s);
      tag = 26'(random_source::rand32());
      for (int i = 0; i < 8; i++) begin
        pages[s][i] = page_in_set(s, set, tag + 26'(i * 40503));
        map_random(ctx, pages[s][i]);
      end
    end
    write_roots(ctx, ctx);
    cfg_idle();

    // Empty set: one walk at a time in each slice
    for (int i = 0; i < 4; i++) begin
      for (int s = 0; s < 4; s++) void'(send(s, ctx, pages[s][i]));
      wait_requests();
    end
    for (int i = 0; i < 4; i++) begin
      for (int s = 0; s < 4; s++) void'(send((s + i) % 4, ctx, pages[s][i], 1'b1));
    end
    wait_requests();

    // Full set: every way replaced once
    for (int i = 4; i < 8; i++) begin
      for (int s = 0; s < 4; s++) void'(send(s, ctx, pages[s][i]));
      wait_requests();
    end
    for (int i = 4; i < 8; i++) begin
      for (int s = 0; s < 4; s++) void'(send((s + i) % 4, ctx, pages[s][i], 1'b1));
    end
    wait_requests();
  endtask

  // ==========================================================================
  // Drops of walks in flight, by context and page
  // ==========================================================================
  // One walk in each slice waits for its level-0 read while the context gets a
  // new root and a shootdown of context scope, or of page scope for each page.
  // The reads return only after the broadcast, so every response must follow
  // the new root.
  task automatic fault_drop_scopes(int ctx);
    logic [35:0] pages [2][4];
    bit [63:0]   root_a;
    bit [63:0]   root_b;
    bit [63:0]   root_now;
    bit [63:0]   root_next;
    longint      blocks [$];
    request_rec  list [4];

    for (int t = 0; t < 2; t++) begin
      for (int s = 0; s < 4; s++) begin
        pages[t][s] = page_with_low(s, 34'({random_source::rand32(), random_source::rand32()}), 2'(random_source::rand32()));
      end
    end
    void'(ref_model::new_image(ctx));
    foreach (pages[t, s]) map_random(ctx, pages[t][s]);
    root_a = ref_model::root_pointer(ctx);
    void'(ref_model::new_image(ctx));
    foreach (pages[t, s]) map_random(ctx, pages[t][s]);
    root_b = ref_model::root_pointer(ctx);
    ctx_write(ctx, root_a);
    cfg_idle();

    root_now  = root_a;
    root_next = root_b;
    for (int t = 0; t < 2; t++) begin
      blocks.delete();
      for (int s = 0; s < 4; s++) blocks.push_back(table_address(root_now, pages[t][s], 0) >>> 5);
      axi_taken_block.delete();
      foreach (blocks[i]) axi_hold_block[blocks[i]] = 1'b1;
      for (int s = 0; s < 4; s++) list[s] = send(s, ctx, pages[t][s]);
      wait_taken(blocks);
      ctx_write(ctx, root_next);
      cfg_idle();
      if (t == 0) shootdown(SCOPE_CTX, ctx, '0);
      else for (int s = 0; s < 4; s++) shootdown(SCOPE_PAGE, ctx, pages[t][s]);
      wait_broadcast();
      foreach (blocks[i]) axi_hold_block.delete(blocks[i]);
      foreach (list[s]) wait_done(list[s]);
      sd_idle();
      root_now  = root_next;
      root_next = root_now == root_a ? root_b : root_a;
    end
    wait_idle();
  endtask

  // ==========================================================================
  // Every walker of every slice busy at once
  // ==========================================================================
  // Twelve misses to distinct pages of one slice take its twelve walkers, so
  // twelve reads of that slice, each with its own ID, wait at the memory.
  task automatic fault_all_walkers(int ctx);
    bit [44:0]   keys [$];
    bit [44:0]   lists [4][$];
    logic [35:0] vpn;
    longint      blocks [$];
    longint      start;
    bit          full;

    void'(ref_model::new_image(ctx));
    for (int i = 0; i < 4 * MAX_WALKERS; i++) begin
      vpn = page_with_low(i % 4, 34'({random_source::rand32(), random_source::rand32()}), 2'(i / 4));
      map_random(ctx, vpn);
      keys.push_back(key_of(ctx, vpn));
    end
    write_roots(ctx, ctx);
    cfg_idle();
    split_slices(keys, lists);

    axi_taken_block.delete();
    foreach (keys[i]) begin
      blocks.push_back(table_address(ref_model::roots[ctx], keys[i][35:0], 0) >>> 5);
      axi_hold_block[blocks[i]] = 1'b1;
    end
    foreach (keys[i]) void'(send(i % 4, ctx, keys[i][35:0]));
    start = cycle;
    do begin
      tick();
      full = 1'b1;
      for (int s = 0; s < 4; s++) if (reads_held(s) < lists[s].size()) full = 1'b0;
    end while (!full && cycle - start < 2000);
    for (int s = 0; s < 4; s++) begin
      if (reads_held(s) != lists[s].size()) begin
        bench_log::fail($sformatf("slice %0d: %0d reads wait at the memory for %0d misses to distinct pages, expected one a walker",
                       s, reads_held(s), lists[s].size()));
      end
    end
    foreach (blocks[i]) axi_hold_block.delete(blocks[i]);
    wait_requests();
  endtask

  // ==========================================================================
  // Second request around the end of a faulting walk
  // ==========================================================================
  // A context whose root pointer is not valid ends every walk with CTX_FAULT
  // after the context read alone, so the walk length does not depend on the
  // fabric clock. Nothing is cached, and a second request for the page from
  // twelve to six cycles before the first walk ends shares the walk or walks
  // again, but is answered. The sweep runs once for each number of request
  // entries taken beforehand, by walks of another context held at the memory
  // and, from the twelfth, by requests that join them.
  task automatic fault_retire_race(int ctx, int other);
    bit [44:0]   keys [$];
    bit [44:0]   lists [4][$];
    bit [44:0]   holders [4][$];
    bit [44:0]   key;
    logic [35:0] vpn;
    longint      blocks [$];
    request_rec  first [4];
    request_rec  second [4];
    int          slice_walk [4];
    int          offset;
    longint      due;

    void'(ref_model::new_image(ctx));
    for (int i = 0; i < 4 * 140; i++) begin
      vpn = page_with_low(i % 4, 34'({random_source::rand32(), random_source::rand32()}), 2'(random_source::rand32()));
      map_random(ctx, vpn);
      keys.push_back(key_of(ctx, vpn));
    end
    ctx_write(ctx, ref_model::root_pointer(ctx) & ~64'd1);
    void'(ref_model::new_image(other));
    write_roots(other, other);
    cfg_idle();
    split_slices(keys, lists);

    // Slices start four cycles apart, so that their context reads never meet
    for (int s = 0; s < 4; s++) begin
      key = lists[s].pop_front();
      first[s] = send(s, ctx, key[35:0], 1'b0, cycle + 4 + 4 * s);
      first[s].expect_status = ST_CTX_FAULT;
    end
    for (int s = 0; s < 4; s++) begin
      wait_done(first[s]);
      slice_walk[s] = int'(first[s].done_cycle - first[s].accept_cycle);
    end

    axi_taken_block.delete();
    for (int taken = 0; taken < 15; taken++) begin
      // One more entry of each slice taken
      if (taken > 0 && taken < MAX_WALKERS) begin
        blocks.delete();
        for (int s = 0; s < 4; s++) begin
          vpn = page_with_low(s, 34'({random_source::rand32(), random_source::rand32()}), 2'(random_source::rand32()));
          map_random(other, vpn);
          holders[s].push_back(key_of(other, vpn));
          blocks.push_back(table_address(ref_model::roots[other], vpn, 0) >>> 5);
          axi_hold_block[blocks[s]] = 1'b1;
          void'(send(s, other, vpn));
        end
        wait_taken(blocks);
      end else if (taken >= MAX_WALKERS) begin
        for (int s = 0; s < 4; s++) void'(send(s, other, holders[s][taken - MAX_WALKERS][35:0]));
        tick(20);
      end

      for (int o = -12; o <= -6; o++) begin
        due = cycle + 4;
        for (int s = 0; s < 4; s++) begin
          offset    = slice_walk[s] + o < 1 ? 1 : slice_walk[s] + o;
          key       = lists[s].pop_front();
          first[s]  = send(s, ctx, key[35:0], 1'b0, due + 4 * s);
          second[s] = send(s, ctx, key[35:0], 1'b0, due + 4 * s + offset);
          first[s].expect_status  = ST_CTX_FAULT;
          second[s].expect_status = ST_CTX_FAULT;
        end
        for (int s = 0; s < 4; s++) begin
          wait_done(first[s], 400);
          wait_done(second[s], 400);
        end
      end
    end
    axi_hold_block.delete();
    wait_idle();
  endtask

  // ==========================================================================
  // Shootdown of a finished walk whose response is held back
  // ==========================================================================
  // A walk finishes while its port has no response reservation left, so it
  // still holds its result when a context shootdown arrives. It is redone,
  // fills the cache with the new translation and then responds, so the page
  // hits afterwards. Walks of another context held at the memory take the
  // first walkers, 4 * trial + slice of them, so that over three trials the
  // finished walk moves through all twelve walker numbers.
  task automatic fault_redo_done(int ctx, int other);
    bit [44:0]   warm [$];
    bit [44:0]   holders [$];
    logic [35:0] target [4];
    logic [35:0] vpn;
    longint      hold_blocks [$];
    longint      leaf_blocks [$];
    request_rec  list [4];

    void'(ref_model::new_image(ctx));
    void'(ref_model::new_image(other));
    for (int i = 0; i < 8; i++) begin
      vpn = page_with_low(i % 4, 34'({random_source::rand32(), random_source::rand32()}), 2'(i / 4));
      map_random(other, vpn);
      warm.push_back(key_of(other, vpn));
    end
    write_roots(ctx, ctx);
    write_roots(other, other);
    cfg_idle();
    send_all(warm);
    wait_requests();

    for (int trial = 0; trial < MAX_WALKERS / 4; trial++) begin
      // A walker can retire a few cycles after its response, so each trial
      // starts from quiet slices
      tick(30);

      // Walkers taken by reads held at the memory
      holders.delete();
      hold_blocks.delete();
      leaf_blocks.delete();
      for (int s = 0; s < 4; s++) begin
        for (int i = 0; i < 4 * trial + s; i++) begin
          vpn = page_with_low(s, 34'({random_source::rand32(), random_source::rand32()}), 2'(random_source::rand32()));
          map_random(other, vpn);
          holders.push_back(key_of(other, vpn));
          hold_blocks.push_back(table_address(ref_model::roots[other], vpn, 0) >>> 5);
        end
      end
      for (int s = 0; s < 4; s++) begin
        target[s] = page_in_set(s, unused_set(s), 26'(random_source::rand32()));
        map_random(ctx, target[s]);
        leaf_blocks.push_back(table_address(ref_model::roots[ctx], target[s], 3) >>> 5);
      end
      axi_taken_block.delete();
      foreach (hold_blocks[i]) axi_hold_block[hold_blocks[i]] = 1'b1;
      foreach (leaf_blocks[i]) axi_hold_block[leaf_blocks[i]] = 1'b1;
      send_all(holders);
      wait_taken(hold_blocks);
      for (int s = 0; s < 4; s++) list[s] = send(s, ctx, target[s]);
      wait_taken(leaf_blocks);

      // Every reservation of the four ports taken by hits held at the pins
      for (int p = 0; p < 4; p++) rsp_hold[p] = 1'b1;
      for (int p = 0; p < 4; p++) begin
        for (int i = 0; i < 8; i++) void'(send(p, other, warm[(p + i) % warm.size()][35:0], 1'b1));
      end
      tick(40);
      foreach (leaf_blocks[i]) axi_hold_block.delete(leaf_blocks[i]);
      tick(60);

      // Shootdown while the finished walks wait for their response slots
      for (int s = 0; s < 4; s++) map_random(ctx, target[s]);
      image_changed(ctx);
      shootdown(SCOPE_CTX, ctx, '0);
      tick(40);
      for (int p = 0; p < 4; p++) rsp_hold[p] = 1'b0;
      wait_broadcast();
      foreach (hold_blocks[i]) axi_hold_block.delete(hold_blocks[i]);
      wait_requests();
      sd_idle();

      // Redone walks filled the cache
      for (int s = 0; s < 4; s++) void'(send((s + 1) % 4, ctx, target[s], 1'b1));
      wait_requests();
    end
    wait_idle();
  endtask

  // ==========================================================================
  // Directed cases after the main test
  // ==========================================================================
  task automatic test_faults();
    axi_latency_min = 2;
    axi_latency_max = 4;
    axi_reorder     = 1'b0;
    for (int p = 0; p < 4; p++) begin
      req_valid_pct[p] = 100;
      rsp_ready_pct[p] = 100;
    end
    enable_ports('1);
    cfg_idle();

    fault_cache_ways(9'h0C3);
    fault_all_walkers(9'h13C);
    fault_retire_race(9'h0A6, 9'h159);
    fault_redo_done(9'h0F1, 9'h10E);

    // Complementary context numbers compare every context bit at 0 and at 1
    fault_drop_scopes(9'h1A5);
    fault_drop_scopes(9'h05A);
    wait_idle();
  endtask

