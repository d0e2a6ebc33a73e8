// ============================================================================
// sneffels_odp_tb_tests.svh : the runs of the top-level testbench
// ============================================================================

    // --------------------------------------------------------------------------
    // Helpers shared by the runs
    // --------------------------------------------------------------------------

    task automatic global_invalidate();
      hub.invalidate(1, '0, 0);
      wait_inv_idle();
    endtask

    function automatic int pri_entry_for(page_key_t key);
      foreach (hub.pri_open[i]) begin
        if (hub.pri_open[i].key == key) return hub.pri_open[i].index;
      end
      return -1;
    endfunction

    function automatic int ats_tag_for(page_key_t key);
      foreach (hub.ats_open[i]) begin
        if (hub.ats_open[i].key == key) return hub.ats_open[i].tag;
      end
      return -1;
    endfunction

    task automatic wait_all_answered(request_record records[$], int limit, string what);
      foreach (records[i]) wait_answered(records[i], limit, what);
    endtask

    function automatic void set_page(page_key_t key, bit present, bit writable, page_class_e kind);
      page_entry entry = hub.entry_of(key);
      entry.present = present;
      entry.writable = writable;
      entry.kind = kind;
    endfunction

    // Sixteen faults from queues 1 to 7 whose page responses the hub holds
    task automatic take_shared_pri_entries(logic [PASID_W-1:0] pasid, int first_page,
                                           output request_record held[$]);
      longint taken = hub.pri_taken;
      for (int i = 0; i < PRI_SHARED; i++) begin
        int slot = (i / 7) * 8 + 1 + (i % 7);
        page_key_t key = key_of(pasid, page_in(PAGE_ON_DEMAND, first_page + i));
        hub.hold_pri[key] = 1;
        held.push_back(send_page(slot, pasid, key[PAGE_W-1:0], 0, RSP_OK));
      end
      wait_page_requests(taken + PRI_SHARED, 4000);
      foreach (hub.pri_open[i]) begin
        if (hub.pri_open[i].index[PRI_ENTRY_W-1:0] >= PRI_SHARED) begin
          model.fail("a kept PRI entry used while shared entries were free");
        end
      end
    endtask

    // --------------------------------------------------------------------------
    // workload: sustained traffic, throughput and hit latency
    // --------------------------------------------------------------------------

    // Hits alone until no fill, waiter return or ATS request is left and
    // dma_req_ready has stayed high, so a window edge cuts no internal work.
    task automatic settle_on_hits(string where);
      longint deadline = edge_count + 5000;
      int     quiet = 0;
      clear_mix();
      mix_weight[MIX_HIT] = 1;
      while (quiet < 20) begin
        if (hub.ats_open.size() == 0 && hub.cpl_now == null && !ats_req_valid && dma_req_ready &&
            model.slow_pending() == 0)
          quiet++;
        else
          quiet = 0;
        if (edge_count > deadline) fatal($sformatf("workload not settled %s: %s", where, state_text()));
        step();
      end
    endtask

    task automatic workload_mix();
      clear_mix();
      mix_weight[MIX_HIT] = 85;
      mix_weight[MIX_STREAM] = 12;
      mix_weight[MIX_FRESH] = 3;
    endtask

    task automatic test_workload();
      longint window = 30000;
      longint start_edge;
      longint accepted_start;
      longint fills_start;
      longint slow_start;
      longint stall_start;
      longint cycles;
      longint fills;
      longint slow_answers;
      longint accepted;
      longint stalls;
      longint taken;
      real    lookups;

      void'($value$plusargs("workload_cycles=%d", window));

      // Working set of 1,024 pages, four in each set
      use_hot_pages(20'h00100, page_in(PAGE_READ_WRITE, 48'h10_0000), 1024);
      hub.ats_delay_min = 10;
      hub.ats_delay_max = 40;
      warm(hot_pasid, hot_pages[0], 1024, 0, 256);
      clear_counters();

      // Sixteen streams of 512-byte steps, eight requests a page
      for (int s = 0; s < 16; s++) begin
        add_stream(320 + s, 20'h00200, {page_in(PAGE_READ_WRITE, 48'h20_0000 + s * 48'h1000), 12'h000}, 512, -1);
      end
      workload_mix();
      slot_low = 0;
      slot_high = 255;
      write_pct = 30;
      traffic_pasid = 20'h00300;
      hub.ats_delay_min = 20;
      hub.ats_delay_max = 60;
      offer_pct = 100;
      traffic_limit = -1;
      traffic_on = 1;
      step(500);

      // The window opens and closes on hits alone, so every fill and waiter
      // return counted in it also took its pipeline slots in it.
      settle_on_hits("before the window");
      $display("FIGURE window_start_ns %0d", longint'($realtime));
      start_edge = edge_count;
      accepted_start = accepted_total;
      fills_start = model.fills;
      slow_start = model.slow_responses;
      stall_start = stall_total;
      workload_mix();
      step(window);
      settle_on_hits("after the window");
      $display("FIGURE window_end_ns %0d", longint'($realtime));
      cycles = edge_count - start_edge;
      accepted = accepted_total - accepted_start;
      fills = model.fills - fills_start;
      slow_answers = model.slow_responses - slow_start;
      stalls = stall_total - stall_start;

      // A fill takes a probe and a write, and every answer that was not a hit
      // took one pipeline slot as a waiter return.
      taken = 2 * fills + slow_answers;
      // Rounded down, so a shortfall of one request never prints as 1.0
      lookups = real'(accepted) / (real'(cycles - taken) * core_period);
      lookups = real'(longint'($floor(lookups * 10000.0))) / 10000.0;
      $display("WORKLOAD window %0d cycles: %0d requests accepted, %0d stall cycles, %0d fills (2 cycles each), %0d answers after more than 5 cycles (1 cycle each), %0d cycles taken out, %0d available",
               cycles, accepted, stalls, fills, slow_answers, taken, cycles - taken);
      $display("FIGURE lookups_per_ns %.4f", lookups);
      if (accepted < cycles - taken) begin
        model.fail($sformatf("%0d requests accepted in %0d available cycles, lookups_per_ns %.4f, below the specification's 1.0",
                             accepted, cycles - taken, lookups));
      end

      drain(40000, "after the workload");
      check_counters("workload");
    endtask

    // --------------------------------------------------------------------------
    // Replacement and the claim rule in directed sets
    // --------------------------------------------------------------------------

    // Eight pages fill an empty set in ways 0 to 7, a random run of hits
    // moves the replacement bits, and a ninth page must evict exactly the
    // way they point to.
    task automatic check_replacement(logic [PASID_W-1:0] pasid, logic [7:0] set, int hits);
      logic [PAGE_W-1:0] page[9];
      bit [6:0]          bits;
      int                order[$];
      int                victim;
      request_record     record;
      request_record     burst[$];

      for (int i = 0; i < 9; i++) page[i] = page_in(PAGE_READ_WRITE, {32'h0007_0000 + i, set});
      for (int i = 0; i < 8; i++) begin
        record = send_page(80 + i, pasid, page[i], 0, RSP_OK);
        wait_answered(record, 2000, "(filling a set)");
        bits = replacement_touch(bits, i);
      end
      step(10);
      for (int i = 0; i < hits; i++) begin
        int way = $urandom_range(7);
        burst.push_back(send_page(80 + (i % 8), pasid, page[way], i % 2, RSP_OK));
        bits = replacement_touch(bits, way);
      end
      victim = replacement_victim(bits);
      burst.push_back(send_page(88, pasid, page[8], 0, RSP_OK));
      wait_all_answered(burst, 2000, "(hits before the ninth page)");
      step(10);

      // The survivors hit, then the victim misses
      for (int i = 0; i < 8; i++) if (i != victim) order.push_back(i);
      order.shuffle();
      order.push_back(victim);
      foreach (order[n]) begin
        int ats_before = model.page_of(key_of(pasid, page[order[n]])).ats_count;
        record = send_page(90, pasid, page[order[n]], 0, RSP_OK);
        wait_answered(record, 2000, "(after the ninth page)");
        if ((model.page_of(key_of(pasid, page[order[n]])).ats_count != ats_before) != (order[n] == victim)) begin
          string seen = "evicted";
          if (order[n] == victim) seen = "still cached";
          model.fail($sformatf("set %02h: way %0d %s after the ninth page, the replacement bits %07b point to way %0d",
                               set, order[n], seen, bits, victim));
        end
      end
      drain(4000, "after a replacement check");
    endtask

    // Two new pages of a set complete a few edges apart, so both fills are
    // open at once, in an empty set or in a full one with hits between
    // them. Each must take a way of its own: both then hit.
    task automatic check_claim(logic [PASID_W-1:0] pasid, logic [7:0] set, int gap, int hits, bit full);
      page_key_t         keys[2];
      logic [PAGE_W-1:0] resident[8];
      request_record     record;
      request_record     pair[$];
      bit [6:0]          bits;
      int                victim[2];
      for (int i = 0; i < 8; i++) begin
        resident[i] = page_in(PAGE_READ_WRITE, {32'h0008_0000 + i, set});
        if (full) begin
          record = send_page(80 + i, pasid, resident[i], 0, RSP_OK);
          wait_answered(record, 2000, "(filling a set)");
          bits = replacement_touch(bits, i);
        end
      end

      // Without hits between them, the second fill takes the way that the
      // bits give after the first
      victim[0] = replacement_victim(bits);
      victim[1] = replacement_victim(replacement_touch(bits, victim[0]));
      for (int k = 0; k < 2; k++) begin
        keys[k] = key_of(pasid, page_in(PAGE_READ_WRITE, {32'h0008_0010 + k, set}));
        hub.hold_ats[keys[k]] = 1;
        pair.push_back(send_page(88 + k, pasid, keys[k][PAGE_W-1:0], 0, RSP_OK));
      end
      wait_ats_request(keys[0], 0);
      wait_ats_request(keys[1], 0);
      step(4);
      hub.release_ats(keys[0], edge_count);
      for (int h = 0; h < hits && full; h++) void'(send_page(80 + (h % 8), pasid, resident[$urandom_range(7)], 0, RSP_OK));
      step(gap);
      hub.release_ats(keys[1], edge_count);
      wait_all_answered(pair, 2000, "(two fills of one set)");
      drain(2000, "(two fills of one set)");
      for (int k = 0; k < 2; k++) begin
        record = send_page(90 + k, pasid, keys[k][PAGE_W-1:0], 0, RSP_OK);
        wait_answered(record, 2000, "(after two fills of one set)");
        if (model.page_of(keys[k]).ats_count != 1) begin
          model.fail($sformatf("set %02h: fill %0d of two fills %0d edges apart was lost, %0d ATS requests",
                               set, k + 1, gap, model.page_of(keys[k]).ats_count));
        end
      end
      // With hits between the fills the reference model alone predicts
      // the two victims, and checks each of these lookups against them.
      if (full) begin
        for (int i = 0; i < 8; i++) begin
          if (hits != 0 || (i != victim[0] && i != victim[1])) begin
            int ats_before = model.page_of(key_of(pasid, resident[i])).ats_count;
            record = send_page(80 + i, pasid, resident[i], 0, RSP_OK);
            wait_answered(record, 2000, "(resident after two fills)");
            if (hits == 0 && model.page_of(key_of(pasid, resident[i])).ats_count != ats_before) begin
              model.fail($sformatf("set %02h: way %0d evicted by two fills, the replacement bits give ways %0d and %0d",
                                   set, i, victim[0], victim[1]));
            end
          end
        end
      end
      drain(4000, "after two fills of one set");
    endtask

    // A set with some free ways gets two new pages whose fills are open at
    // once. The first takes the lowest free way, the second finds that way
    // claimed and takes the next free one. The set is then filled up, so
    // that the last two pages evict, and every page is looked up after each
    // step: the reference model checks each lookup against the ways it
    // predicted.
    task automatic check_claim_free(logic [PASID_W-1:0] pasid, logic [7:0] set, int residents);
      logic [PAGE_W-1:0] page[$];
      page_key_t         keys[2];
      request_record     record;
      request_record     pair[$];

      for (int i = 0; i < residents; i++) begin
        page.push_back(page_in(PAGE_READ_WRITE, {32'h000A_0000 + i, set}));
        record = send_page(80 + i, pasid, page[i], 0, RSP_OK);
        wait_answered(record, 2000, "(partly filling a set)");
      end
      step(10);
      for (int k = 0; k < 2; k++) begin
        keys[k] = key_of(pasid, page_in(PAGE_READ_WRITE, {32'h000A_0010 + k, set}));
        hub.hold_ats[keys[k]] = 1;
        pair.push_back(send_page(88 + k, pasid, keys[k][PAGE_W-1:0], 0, RSP_OK));
        page.push_back(keys[k][PAGE_W-1:0]);
      end
      wait_ats_request(keys[0], 0);
      wait_ats_request(keys[1], 0);
      step(4);
      hub.release_ats(keys[0], edge_count);
      hub.release_ats(keys[1], edge_count);
      wait_all_answered(pair, 2000, "(two fills in a set with free ways)");
      drain(2000, "(two fills in a set with free ways)");
      foreach (page[i]) begin
        record = send_page(90, pasid, page[i], 0, RSP_OK);
        wait_answered(record, 2000, "(after two fills in a set with free ways)");
      end

      for (int i = page.size(); i < 10; i++) begin
        page.push_back(page_in(PAGE_READ_WRITE, {32'h000A_0020 + i, set}));
        record = send_page(91, pasid, page[i], 0, RSP_OK);
        wait_answered(record, 2000, "(filling the set up)");
      end
      step(10);
      foreach (page[i]) begin
        record = send_page(92, pasid, page[i], 0, RSP_OK);
        wait_answered(record, 2000, "(after filling the set up)");
      end
      drain(4000, "after two fills in a set with free ways");
    endtask

    // The reference model places fills some edges after the ports show
    // them, so a count is read once it has caught up.
    task automatic wait_cache_settled(string where);
      longint deadline = edge_count + 3000;
      while (!model.cache.settled()) begin
        if (edge_count > deadline) fatal($sformatf("reference model of the cache not settled %s", where));
        step();
      end
    endtask

    // --------------------------------------------------------------------------
    // miss_merge: merges, a miss beside its page's fill, back-to-back fills
    // --------------------------------------------------------------------------

    task automatic test_miss_merge();
      logic [PASID_W-1:0] pasid = 20'h01000;
      request_record      sent[$];
      page_key_t          keys[$];

      set_prefetch(0, 2);

      // Eight slots miss on each of four pages while their requests are held
      global_invalidate();
      model.refill_check = 1;
      for (int p = 0; p < 4; p++) begin
        keys.push_back(key_of(pasid, page_in(PAGE_READ_WRITE, 16'h100 + p)));
        hub.hold_ats[keys[p]] = 1;
      end
      for (int i = 0; i < 8; i++) begin
        for (int p = 0; p < 4; p++) begin
          sent.push_back(send_page(10 + i, pasid, keys[p][PAGE_W-1:0], (i % 3) == 0, RSP_OK));
        end
      end
      foreach (keys[p]) wait_ats_request(keys[p], 0);
      step(30);
      foreach (keys[p]) begin
        if (model.page_of(keys[p]).ats_count != 1) begin
          model.fail($sformatf("%0d ATS requests for %s, merged misses need one",
                               model.page_of(keys[p]).ats_count, model.key_text(keys[p])));
        end
        hub.release_ats(keys[p], edge_count);
        step(3);
      end

      // A read miss and a write miss of a read-only page share one request
      begin
        page_key_t key = key_of(pasid, page_in(PAGE_READ_ONLY, 16'h100));
        hub.hold_ats[key] = 1;
        sent.push_back(send_page(20, pasid, key[PAGE_W-1:0], 0, RSP_OK));
        sent.push_back(send_page(21, pasid, key[PAGE_W-1:0], 1, RSP_OK));
        wait_ats_request(key, 0);
        step(20);
        hub.release_ats(key, edge_count);
      end
      wait_all_answered(sent, 4000, "(merged miss)");
      drain(4000, "after merges");
      model.refill_check = 0;

      // A second miss of page P from three cycles before to ten after P's
      // completion, which covers a miss one cycle ahead of the fill probe
      for (int d = -3; d <= 10; d++) begin
        page_key_t     key = key_of(pasid, page_in(PAGE_READ_WRITE, 16'h200 + d + 3));
        request_record first;
        request_record second;
        hub.hold_ats[key] = 1;
        first = send_page(30, pasid, key[PAGE_W-1:0], 0, RSP_OK);
        wait_ats_request(key, 0);
        step(5);
        if (d < 0) begin
          second = send_page(31, pasid, key[PAGE_W-1:0], 0, RSP_OK);
          step(-d);
          hub.release_ats(key, edge_count);
        end else begin
          hub.release_ats(key, edge_count);
          step(d);
          second = send_page(31, pasid, key[PAGE_W-1:0], 0, RSP_OK);
        end
        wait_answered(first, 2000, "(miss before fill)");
        wait_answered(second, 2000, "(miss beside fill)");
        if (model.page_of(key).ats_count != 1) begin
          model.fail($sformatf("miss %0d cycles from the completion of %s sent %0d ATS requests",
                               d, model.key_text(key), model.page_of(key).ats_count));
        end
      end
      drain(4000, "after misses beside fills");

      // Six completions at consecutive edges, with a lookup of them every cycle
      global_invalidate();
      model.refill_check = 1;
      keys.delete();
      sent.delete();
      for (int p = 0; p < 6; p++) begin
        keys.push_back(key_of(pasid, page_in(PAGE_READ_WRITE, 16'h300 + p)));
        hub.hold_ats[keys[p]] = 1;
        sent.push_back(send_page(40 + p, pasid, keys[p][PAGE_W-1:0], 0, RSP_OK));
      end
      foreach (keys[p]) wait_ats_request(keys[p], 0);
      step(10);
      hub.in_order = 1;
      foreach (keys[p]) hub.release_ats(keys[p], edge_count);
      for (int i = 0; i < 48; i++) begin
        sent.push_back(send_page(48 + (i % 8), pasid, keys[i % 6][PAGE_W-1:0], i % 2, RSP_OK));
        step(1);
      end
      wait_all_answered(sent, 4000, "(lookup beside back-to-back fills)");
      foreach (keys[p]) begin
        if (model.page_of(keys[p]).ats_count != 1) begin
          model.fail($sformatf("%s fetched %0d times around back-to-back fills",
                               model.key_text(keys[p]), model.page_of(keys[p]).ats_count));
        end
      end
      hub.in_order = 0;
      drain(4000, "after back-to-back fills");
      model.refill_check = 0;

      // Replacement order in four empty sets, and two fills open in a full set
      for (int t = 0; t < 4; t++) check_replacement(pasid, 8'hA0 + t, 4 + 6 * t);
      for (int t = 0; t < 8; t++) check_claim(pasid, 8'hB0 + t, t % 4, 0, 0);
      for (int t = 0; t < 8; t++) check_claim(pasid, 8'hC0 + t, t % 4, (t < 4) ? 0 : t - 2, 1);

      // The claim rule in sets with one to six ways taken
      begin
        longint claimed_before;
        wait_cache_settled("before the claim cases");
        claimed_before = model.cache.claimed_sure;
        for (int r = 1; r <= 6; r++) check_claim_free(pasid, 8'hD0 + r, r);
        wait_cache_settled("after the claim cases");
        $display("CLAIM %0d of 6 second fills in sets with free ways found the lowest free way claimed",
                 model.cache.claimed_sure - claimed_before);
        if (model.cache.claimed_sure == claimed_before) begin
          model.fail("no fill in the claim cases found its first choice claimed by an open fill");
        end
      end

      // Random misses and merges on a pool of 64 pages
      for (int p = 0; p < 64; p++) pool_pages.push_back(page_in(PAGE_READ_WRITE, 16'h400 + p));
      traffic_pasid = 20'h01001;
      clear_mix();
      mix_weight[MIX_POOL] = 1;
      slot_low = 0;
      slot_high = 63;
      write_pct = 30;
      offer_pct = 70;
      hub.ats_delay_min = 2;
      hub.ats_delay_max = 60;
      hub.ats_ready_pct = 80;
      run_traffic(1200, 40000, "(random merges)");
      global_invalidate();
      run_traffic(1200, 40000, "(random merges after invalidation)");
      hub.ats_ready_pct = 100;
      check_counters("miss_merge");
    endtask

    // --------------------------------------------------------------------------
    // prefetch: enables, the address-space ends, a demand on a faulting prefetch
    // --------------------------------------------------------------------------

    task automatic run_streams(logic [PASID_W-1:0] pasid, int first_slot, int streams, int pages,
                               int per_page, logic [PAGE_W-1:0] base, longint step_pages = 1,
                               int offer = 100);
      stream_count = 0;
      for (int s = 0; s < streams; s++) begin
        logic [PAGE_W-1:0] start = base + s * 48'h1000;
        add_stream(first_slot + s, pasid, {start, 12'h000}, step_pages * 4096 / per_page, pages * per_page);
      end
      clear_mix();
      mix_weight[MIX_STREAM] = 1;
      offer_pct = offer;
      run_traffic(streams * pages * per_page, 40000, "(streams)");
      offer_pct = 100;
    endtask

    // One stream of a fixed page stride at threshold 2 becomes confident on
    // its fourth page, offers the next two pages there and one page further
    // at every later page. Each page from the first to two strides past the
    // last is fetched exactly once, and no other page of the PASID.
    function automatic logic [PAGE_W-1:0] page_at(logic [PAGE_W-1:0] base, int step, int stride);
      longint offset = longint'(step) * longint'(stride);
      return base + offset[PAGE_W-1:0];
    endfunction

    task automatic check_offers(int slot, logic [PASID_W-1:0] pasid, logic [PAGE_W-1:0] base,
                                int stride, int pages, int per_page, int gap = 12);
      int            fetched = 0;
      request_record sent[$];
      for (int k = 0; k < pages; k++) begin
        for (int r = 0; r < per_page; r++) begin
          sent.push_back(send(slot, pasid, {page_at(base, k, stride), 12'(r * 4096 / per_page)}, 64, 0, RSP_OK));
          step(gap);
        end
      end
      wait_all_answered(sent, 4000, "(stream of fixed stride)");
      drain(4000, "after a stream of fixed stride");
      foreach (model.pages[key]) begin
        if (key[PASID_W+PAGE_W-1:PAGE_W] == pasid) fetched += model.pages[key].ats_count;
      end
      for (int k = 0; k <= pages + 1; k++) begin
        int count = model.page_of(key_of(pasid, page_at(base, k, stride))).ats_count;
        if (count != 1) begin
          model.fail($sformatf("stride %0d: page %0d of the stream fetched %0d times, expected once", stride, k, count));
        end
      end
      if (fetched != pages + 2) begin
        model.fail($sformatf("stride %0d: %0d ATS requests for the stream's PASID, expected %0d", stride, fetched, pages + 2));
      end
    endtask

    // A step between two pages that does not fit the 8-bit stride leaves the
    // stride at 0, even where its low byte matches the stride that follows.
    // At threshold 1 the stream is therefore not confident after its third
    // page, and only the three pages it asked for are fetched.
    task automatic check_wide_step(int slot, logic [PASID_W-1:0] pasid, logic [PAGE_W-1:0] base,
                                   int jump, int stride);
      request_record sent[$];
      int            fetched = 0;
      logic [PAGE_W-1:0] pages[3];
      pages[0] = base;
      pages[1] = page_at(base, 1, jump);
      pages[2] = page_at(pages[1], 1, stride);
      foreach (pages[k]) begin
        sent.push_back(send(slot, pasid, {pages[k], 12'h000}, 64, 0, RSP_OK));
        step(12);
      end
      wait_all_answered(sent, 4000, "(stream with a wide step)");
      drain(4000, "after a stream with a wide step");
      foreach (model.pages[key]) begin
        if (key[PASID_W+PAGE_W-1:PAGE_W] == pasid) fetched += model.pages[key].ats_count;
      end
      if (fetched != 3) begin
        model.fail($sformatf("step of %0d pages then %0d: %0d ATS requests for the stream's PASID, expected 3",
                             jump, stride, fetched));
      end
    endtask

    task automatic test_prefetch();
      longint            prefetches_before;
      int                page_hits;
      page_key_t         key;
      request_record     demand;
      logic [PASID_W-1:0] pasid;
      logic [PAGE_W-1:0] base;

      // Threshold 0 disables prefetch
      set_prefetch(1, 0);
      run_streams(20'h02000, 100, 4, 12, 4, page_in(PAGE_READ_WRITE, 48'h10_0000));

      // So does prefetch_enable
      set_prefetch(0, 2);
      run_streams(20'h02001, 100, 4, 12, 4, page_in(PAGE_READ_WRITE, 48'h20_0000));

      // Enabled: streams run ahead of their demands, slower than the hub answers
      set_prefetch(1, 2);
      prefetches_before = model.expect_count.sure_prefetches;
      answer_log.delete();
      answer_log_on = 1;
      hub.ats_delay_min = 4;
      hub.ats_delay_max = 16;
      run_streams(20'h02002, 100, 4, 16, 4, page_in(PAGE_READ_WRITE, 48'h30_0000), 1, 10);
      answer_log_on = 0;
      foreach (answer_log[i]) begin
        if (answer_log[i].word.va[11:0] == 0 && answer_log[i].status == RSP_OK &&
            answer_log[i].answered - answer_log[i].accepted == RESPONSE_LATENCY) page_hits++;
      end
      $display("PREFETCH %0d prefetch requests, %0d of 64 first requests to a page hit",
               model.expect_count.sure_prefetches - prefetches_before, page_hits);
      if (model.expect_count.sure_prefetches == prefetches_before) model.fail("confident streams sent no prefetch");
      if (page_hits == 0) model.fail("no stream request that entered a new page hit a prefetched page");

      // Exact offers of streams with strides 1, -2 and 3
      hub.ats_delay_min = 4;
      hub.ats_delay_max = 8;
      check_offers(112, 20'h02010, page_in(PAGE_READ_WRITE, 48'h50_0000), 1, 10, 4);
      check_offers(113, 20'h02011, page_in(PAGE_READ_WRITE, 48'h51_0100), -2, 8, 2);
      check_offers(114, 20'h02012, page_in(PAGE_READ_WRITE, 48'h52_0000), 3, 6, 1);

      // The same in each stream bank, and up to the top of the address space
      check_offers(140, 20'h02013, page_in(PAGE_READ_WRITE, 48'h53_0000), 1, 10, 2);
      check_offers(300, 20'h02014, page_in(PAGE_READ_WRITE, 48'h54_0000), 2, 8, 2);
      check_offers(450, 20'h02015, page_in(PAGE_READ_WRITE, 48'h55_0000), -1, 8, 2);
      check_offers(115, 20'h02016, 52'hF_FFFF_FFFF_FFF0, 1, 10, 2);

      // Steps outside -128 to 127 whose low byte equals the next stride
      set_prefetch(1, 1);
      check_wide_step(130, 20'h02030, page_in(PAGE_READ_WRITE, 48'h57_0000), 257, 1);
      check_wide_step(131, 20'h02031, page_in(PAGE_READ_WRITE, 48'h57_1000), -257, -1);
      check_wide_step(132, 20'h02032, page_in(PAGE_READ_WRITE, 48'h57_2000), 384, -128);
      check_wide_step(133, 20'h02033, page_in(PAGE_READ_WRITE, 48'h57_3000), -129, 127);
      set_prefetch(1, 2);

      // Back to back, so demands meet their own prefetches in the tracker
      for (int per_page = 1; per_page <= 6; per_page++) begin
        check_offers(116 + per_page, 20'h02020 + per_page, page_in(PAGE_READ_WRITE, 48'h56_0000 + per_page * 48'h100),
                     1, 12, per_page, 0);
      end

      // A rising stream at the top of the address space stops at its end
      watch_on = 1;
      watch_pasid = 20'h02003;
      watch_low = 52'hF_FFFF_FFFF_FFF0;
      watch_high = 52'hF_FFFF_FFFF_FFFF;
      prefetches_before = model.expect_count.sure_prefetches;
      run_streams(20'h02003, 110, 1, 16, 4, 52'hF_FFFF_FFFF_FFF0);
      if (model.expect_count.sure_prefetches == prefetches_before) model.fail("the stream at the top sent no prefetch");

      // A falling stream at the bottom stops at page 0
      watch_pasid = 20'h02004;
      watch_low = 52'h0;
      watch_high = 52'hF;
      stream_count = 0;
      add_stream(111, 20'h02004, {52'hF, 12'hC00}, -1024, 64);
      clear_mix();
      mix_weight[MIX_STREAM] = 1;
      prefetches_before = model.expect_count.sure_prefetches;
      run_traffic(64, 20000, "(falling stream)");
      if (model.expect_count.sure_prefetches == prefetches_before) model.fail("the stream at the bottom sent no prefetch");
      watch_on = 0;

      // A demand miss attached to a prefetch whose completion faults
      pasid = 20'h02005;
      base = page_in(PAGE_READ_WRITE, 48'h40_0000);
      key = key_of(pasid, base + 8);
      set_page(key, 0, 0, PAGE_ON_DEMAND);
      hub.hold_ats[key] = 1;
      for (int p = 0; p < 8; p++) begin
        void'(send(120, pasid, {base + p, 12'h000}, 64, 0, RSP_OK));
        void'(send(120, pasid, {base + p, 12'h800}, 64, 0, RSP_OK));
        step(20);
      end
      wait_ats_request(key, 0, 2000, "(prefetch of the page ahead)");
      demand = send(120, pasid, {base + 8, 12'h000}, 64, 0, RSP_OK);
      wait_accepted(demand);
      step(20);
      hub.release_ats(key, edge_count);
      wait_pri_request(key, demand.accepted, 2000, "(demand attached to a faulting prefetch)");
      wait_answered(demand, 4000, "(demand attached to a faulting prefetch)");
      drain(4000, "after prefetch");
      check_counters("prefetch");
    endtask

    // --------------------------------------------------------------------------
    // fault_replay: faults, page requests and replays
    // --------------------------------------------------------------------------

    // A head whose replay faults again writes its new shared PRI entry a
    // cycle after taking it, and a fault parked in that cycle must not take
    // the same entry. Faults parked in queue 1 hold all shared entries but
    // two, the head of queue 0 takes the lower and, when its replay faults,
    // the higher, and a fault of slot 8 is parked at offsets around that
    // cycle. The head's second page request fails, so a fault sharing its
    // entry would be answered with RSP_FAULT or never. In the one cycle with
    // no idle shared entry the fault takes kept entry 16, which shows that the
    // offsets reached it. Entries 1 to 15 are each taken by the head in turn.
    task automatic head_meets_park(logic [PASID_W-1:0] pasid, int offset, int number, output bit reached);
      page_key_t     key_head = key_of(pasid, page_in(PAGE_ON_DEMAND, 16'hB00 + number));
      page_key_t     key_park = key_of(pasid, page_in(PAGE_ON_DEMAND, 16'hC00 + number));
      page_entry     entry = hub.entry_of(key_head);
      request_record head;
      request_record park;
      longint        since = edge_count;
      longint        deadline;
      int            park_entry = -1;

      // Head of queue 0, its replay's completion held
      entry.grant_without_map = 1;
      head = send_page(0, pasid, key_head[PAGE_W-1:0], 0, RSP_FAULT);
      wait_pri_request(key_head, since, 2000, "(head of queue 0)");
      hub.hold_ats[key_head] = 1;
      wait_pri_response(key_head, since);
      entry.forced_pri = PRI_INVALID;
      wait_ats_request(key_head, model.page_of(key_head).last_pri_response, 2000, "(replay of the head)");

      // A miss of slot 8 waits on its own held completion
      hub.hold_ats[key_park] = 1;
      park = send_page(8, pasid, key_park[PAGE_W-1:0], 0, RSP_OK);
      wait_ats_request(key_park, since, 2000, "(miss of slot 8)");
      step(20);

      // Both completions say not present, the miss's offset cycles later
      if (offset >= 0) begin
        hub.release_ats(key_head, edge_count);
        step(offset);
        hub.release_ats(key_park, edge_count);
      end else begin
        hub.release_ats(key_park, edge_count);
        step(-offset);
        hub.release_ats(key_head, edge_count);
      end

      deadline = edge_count + 3000;
      while (head.answered < 0 || park.answered < 0) begin
        int index = pri_entry_for(key_park);
        if (index >= 0) park_entry = index[PRI_ENTRY_W-1:0];
        if (edge_count > deadline) begin
          fatal($sformatf("offset %0d: head tag %04h or fault tag %04h not answered within 3000 cycles: %s",
                          offset, head.word.tag, park.word.tag, state_text()));
        end
        step();
      end
      reached = (park_entry == PRI_SHARED);
    endtask

    task automatic shared_entry_meets_park(logic [PASID_W-1:0] pasid);
      localparam int REACH = 16;
      request_record held[page_key_t];
      int            faults = 0;
      int            number = 0;
      int            window = 0;
      bit            window_found = 0;
      int            reached_entries = 0;

      hub.pri_delay_min = 8;
      hub.pri_delay_max = 12;

      // No prefetch completions, which would shift the cycle of the park
      set_prefetch(0, 2);

      // Queue 1 holds every shared entry, then gives back entries 0 and 1
      for (int i = 0; i < PRI_SHARED; i++) hold_fault_in_queue_1(pasid, faults, held);
      for (int i = 0; i < PRI_SHARED; i++) wait_entry_held(i);
      give_back_entry(0, held);
      give_back_entry(1, held);

      for (int shared = 1; shared < PRI_SHARED; shared++) begin
        int first = window_found ? window - 1 : -REACH;
        int last = window_found ? window + 1 : REACH;
        int hits = 0;

        // Idle entries shared - 1 and shared
        if (shared > 1) begin
          give_back_entry(shared, held);
          hold_fault_in_queue_1(pasid, faults, held);
          wait_entry_held(shared - 2);
        end

        for (int offset = first; offset <= last; offset++) begin
          bit reached;
          head_meets_park(pasid, offset, number++, reached);
          if (reached) begin
            hits++;
            if (!window_found) window = offset;
            window_found = 1;
          end
        end
        if (hits == 0) begin
          model.fail($sformatf("no offset parked a fault in the cycle that writes the head's new shared entry %0d", shared));
        end else begin
          reached_entries++;
        end
      end

      $display("PRI_SWEEP shared entries 1 to %0d: the park met the head's new entry at offset %0d for %0d of them",
               PRI_SHARED - 1, window, reached_entries);
      set_prefetch(1, 2);
      foreach (held[key]) hub.release_pri(key, edge_count);
      foreach (held[key]) wait_answered(held[key], 4000, "(faults that held shared entries)");
      drain(5000, "after the shared-entry sweep");
    endtask

    // A fault of queue 1 whose page request the hub holds
    function automatic void hold_fault_in_queue_1(logic [PASID_W-1:0] pasid, inout int faults,
                                                  ref request_record held[page_key_t]);
      page_key_t key = key_of(pasid, page_in(PAGE_ON_DEMAND, 16'hA00 + faults));
      hub.hold_pri[key] = 1;
      held[key] = send_page(1 + 8 * faults, pasid, key[PAGE_W-1:0], 0, RSP_OK);
      faults++;
    endfunction

    task automatic wait_entry_held(int shared);
      longint deadline = edge_count + 3000;
      while (!pri_entry_open(shared)) begin
        if (edge_count > deadline) fatal($sformatf("no page request from shared entry %0d", shared));
        step();
      end
    endtask

    function automatic bit pri_entry_open(int shared);
      foreach (hub.pri_open[i]) begin
        if (hub.pri_open[i].index[PRI_ENTRY_W-1:0] == shared) return 1;
      end
      return 0;
    endfunction

    // The fault on the entry, head of queue 1, is answered and leaves
    task automatic give_back_entry(int shared, ref request_record held[page_key_t]);
      page_key_t key;
      bit        found = 0;
      foreach (hub.pri_open[i]) begin
        if (hub.pri_open[i].index[PRI_ENTRY_W-1:0] == shared) begin
          key = hub.pri_open[i].key;
          found = 1;
        end
      end
      if (!found || !held.exists(key)) begin
        fatal($sformatf("no held fault on shared entry %0d", shared));
      end
      hub.release_pri(key, edge_count);
      wait_answered(held[key], 3000, "(fault giving back its shared entry)");
      held.delete(key);
      step(10);
    endtask

    task automatic test_fault_replay();
      logic [PASID_W-1:0] pasid = 20'h03000;
      logic [PASID_W-1:0] hot = 20'h03001;
      logic [PAGE_W-1:0]  hot_first = page_in(PAGE_READ_WRITE, 48'h1000);
      page_key_t          key;
      request_record      first;
      request_record      sent[$];
      page_entry          entry;
      longint             first_answer;
      longint             last_answer;
      real                rate;

      hub.pri_delay_min = 30;
      hub.pri_delay_max = 60;
      warm(hot, hot_first, 48);

      // A second fault on a page whose page request was answered
      key = key_of(pasid, page_in(PAGE_ON_DEMAND, 16'h10));
      entry = hub.entry_of(key);
      entry.grant_without_map = 1;
      first = send_page(1, pasid, key[PAGE_W-1:0], 0, RSP_OK);
      wait_pri_request(key, 0);
      sent.delete();
      for (int i = 0; i < 40; i++) begin
        sent.push_back(send_page(2, pasid, key[PAGE_W-1:0], 0, RSP_OK));
        step(4);
      end
      wait_answered(first, 5000, "(fault after an answered page request)");
      wait_all_answered(sent, 5000, "(fault after an answered page request)");
      if (model.page_of(key).pri_count < 2) begin
        model.fail($sformatf("%0d page requests for a page that stayed unmapped after its first answer",
                             model.page_of(key).pri_count));
      end

      // The host takes the page back after answering success
      key = key_of(pasid, page_in(PAGE_TAKEN_BACK, 16'h10));
      first = send_page(3, pasid, key[PAGE_W-1:0], 0, RSP_OK);
      wait_answered(first, 5000, "(page taken back)");
      if (model.page_of(key).pri_count < 2) begin
        model.fail("no new page request after the host took the page back");
      end

      // A read fault joins the outstanding read page request of its page, in
      // each of the sixteen shared entries in turn; the earlier entries stay
      // taken, so each new page request lands in the next one
      begin
        request_record joined[$];
        page_key_t     held[$];
        for (int e = 0; e < PRI_SHARED; e++) begin
          key = key_of(pasid, page_in(PAGE_ON_DEMAND, 16'h800 + e));
          held.push_back(key);
          hub.hold_pri[key] = 1;
          joined.push_back(send_page(1 + (e % 7), pasid, key[PAGE_W-1:0], 0, RSP_OK));
          wait_pri_request(key, 0);
          joined.push_back(send_page(9 + (e % 7), pasid, key[PAGE_W-1:0], 0, RSP_OK));
          wait_accepted(joined[$]);
          wait_ats_completion(key, joined[$].accepted);
          step(30);
          if (model.page_of(key).pri_count != 1) begin
            model.fail($sformatf("a read fault on a page whose read page request is outstanding in entry %0d sent %0d page requests, not 1",
                                 pri_entry_for(key) % 32, model.page_of(key).pri_count));
          end
        end
        foreach (held[k]) hub.release_pri(held[k], edge_count);
        wait_all_answered(joined, 5000, "(faults that joined page requests)");
        drain(5000, "after joined page requests");
      end

      // Recovery of a slot that kept sending after a fault
      key = key_of(pasid, page_in(PAGE_ON_DEMAND, 16'h20));
      hub.hold_pri[key] = 1;
      answer_log.delete();
      answer_log_on = 1;
      sent.delete();
      sent.push_back(send_page(9, pasid, key[PAGE_W-1:0], 0, RSP_OK));
      wait_pri_request(key, 0);
      for (int i = 0; i < 40; i++) sent.push_back(send_page(9, hot, hot_first + i, (i % 4) == 0, RSP_OK));
      wait_accepted(sent[$]);
      step(60);
      hub.release_pri(key, edge_count);
      wait_all_answered(sent, 5000, "(replay after a fault)");
      first_answer = sent[0].answered;
      last_answer = sent[0].answered;
      foreach (sent[i]) begin
        if (sent[i].answered < first_answer) first_answer = sent[i].answered;
        if (sent[i].answered > last_answer) last_answer = sent[i].answered;
      end
      rate = real'(sent.size()) / real'(last_answer - first_answer + 1);
      $display("REPLAY rate %.2f responses per cycle: %0d parked requests of slot 9 answered in %0d cycles",
               rate, sent.size(), last_answer - first_answer + 1);
      if (rate <= 0.2) model.fail($sformatf("replay rate %.2f, no better than one replay every five cycles", rate));
      expect_answer_order(sent, "slot 9 behind its fault");
      answer_log_on = 0;

      // An error and a malformed request behind parked work of the slot
      key = key_of(pasid, page_in(PAGE_ON_DEMAND, 16'h30));
      hub.hold_pri[key] = 1;
      answer_log.delete();
      answer_log_on = 1;
      sent.delete();
      sent.push_back(send_page(17, pasid, key[PAGE_W-1:0], 0, RSP_OK));
      wait_pri_request(key, 0);
      sent.push_back(send_page(17, pasid, page_in(PAGE_BROKEN, 3), 0, RSP_ERROR));
      sent.push_back(send(17, pasid, {page_in(PAGE_READ_WRITE, 9), 12'hF00}, 512, 0, RSP_MALFORMED));
      sent.push_back(send_page(17, hot, hot_first + 1, 0, RSP_OK));
      wait_accepted(sent[$]);
      step(80);
      hub.release_pri(key, edge_count);
      wait_all_answered(sent, 5000, "(error behind parked work)");
      expect_answer_order(sent, "slot 17 behind its fault");
      answer_log_on = 0;
      drain(5000, "after directed faults");

      shared_entry_meets_park(20'h03010);

      // Random faults, refusals, errors and replays
      use_hot_pages(hot, hot_first, 48);
      clear_mix();
      mix_weight[MIX_HIT] = 40;
      mix_weight[MIX_FRESH] = 15;
      mix_weight[MIX_FAULT] = 12;
      mix_weight[MIX_REFUSED] = 5;
      mix_weight[MIX_BROKEN] = 5;
      mix_weight[MIX_READ_ONLY] = 8;
      mix_weight[MIX_MALFORMED] = 3;
      mix_weight[MIX_TAKEN_BACK] = 4;
      mix_weight[MIX_FLAKY] = 5;
      slot_low = 0;
      slot_high = 47;
      write_pct = 30;
      offer_pct = 80;
      traffic_pasid = pasid;
      hub.pri_delay_min = 10;
      hub.pri_delay_max = 150;
      hub.ats_delay_min = 4;
      hub.ats_delay_max = 50;
      hub.ats_ready_pct = 85;
      hub.pri_ready_pct = 85;
      run_traffic(1500, 100000, "(random faults)");
      hub.ats_ready_pct = 100;
      hub.pri_ready_pct = 100;
      check_counters("fault_replay");

      // Every shared PRI entry was given back after the traffic, including
      // those that heads dropped when they faulted again
      begin
        request_record shared[$];
        take_shared_pri_entries(20'h03002, 16'h900, shared);
        hub.hold_pri.delete();
        foreach (hub.pri_open[i]) hub.release_pri(hub.pri_open[i].key, edge_count);
        wait_all_answered(shared, 4000, "(faults on every shared entry)");
      end
    endtask

    // --------------------------------------------------------------------------
    // order: per-slot order behind parked work
    // --------------------------------------------------------------------------

    task automatic test_order();
      logic [PASID_W-1:0] pasid = 20'h04000;
      logic [PASID_W-1:0] hot = 20'h04001;
      logic [PAGE_W-1:0]  hot_first = page_in(PAGE_READ_WRITE, 48'h2000);
      page_key_t          key;
      request_record      slot3[$];
      request_record      others[$];

      warm(hot, hot_first, 32);

      // Slot 3 parks on a fault, and everything after it waits
      key = key_of(pasid, page_in(PAGE_ON_DEMAND, 16'h40));
      hub.hold_pri[key] = 1;
      answer_log.delete();
      answer_log_on = 1;
      slot3.push_back(send_page(3, pasid, key[PAGE_W-1:0], 0, RSP_OK));
      wait_pri_request(key, 0);
      slot3.push_back(send_page(3, hot, hot_first, 0, RSP_OK));
      others.push_back(send_page(11, hot, hot_first + 2, 0, RSP_OK));
      slot3.push_back(send_page(3, pasid, page_in(PAGE_READ_WRITE, 16'h41), 0, RSP_OK));
      slot3.push_back(send_page(3, pasid, page_in(PAGE_BROKEN, 5), 0, RSP_ERROR));
      others.push_back(send_page(11, hot, hot_first + 3, 1, RSP_OK));
      slot3.push_back(send(3, pasid, {page_in(PAGE_READ_WRITE, 16'h41), 12'h000}, 0, 0, RSP_MALFORMED));
      slot3.push_back(send_page(3, pasid, page_in(PAGE_REFUSED, 16'h42), 0, RSP_FAULT));
      slot3.push_back(send_page(3, hot, hot_first + 1, 1, RSP_OK));
      others.push_back(send_page(19, hot, hot_first + 4, 0, RSP_OK));
      slot3.push_back(send_page(3, pasid, page_in(PAGE_READ_ONLY, 16'h43), 1, RSP_OK));
      slot3.push_back(send_page(3, pasid, page_in(PAGE_ON_DEMAND, 16'h44), 0, RSP_OK));
      slot3.push_back(send_page(3, hot, hot_first + 5, 0, RSP_OK));
      wait_accepted(slot3[$]);
      step(100);
      foreach (others[i]) begin
        if (others[i].answered < 0) model.fail("a slot of the same queue without parked work waited behind slot 3");
      end
      hub.release_pri(key, edge_count);
      wait_all_answered(slot3, 8000, "(slot 3 behind its fault)");
      expect_answer_order(slot3, "slot 3 behind its fault");
      answer_log_on = 0;
      drain(5000, "after directed order");

      // Random traffic whose fault pages belong to one slot each
      use_hot_pages(hot, hot_first, 32);
      slot_owned_faults = 1;
      clear_mix();
      mix_weight[MIX_HIT] = 45;
      mix_weight[MIX_FRESH] = 15;
      mix_weight[MIX_FAULT] = 15;
      mix_weight[MIX_REFUSED] = 5;
      mix_weight[MIX_BROKEN] = 5;
      mix_weight[MIX_MALFORMED] = 5;
      mix_weight[MIX_READ_ONLY] = 5;
      mix_weight[MIX_FLAKY] = 5;
      slot_low = 0;
      slot_high = 15;
      write_pct = 30;
      offer_pct = 90;
      traffic_pasid = pasid;
      hub.pri_delay_min = 50;
      hub.pri_delay_max = 300;
      run_traffic(2500, 100000, "(random order)");
      slot_owned_faults = 0;
      check_counters("order");
    endtask

    // --------------------------------------------------------------------------
    // invalidate: invalidations beside completions, global sweeps
    // --------------------------------------------------------------------------

    task automatic test_invalidate();
      logic [PASID_W-1:0] pasid = 20'h05000;
      logic [PASID_W-1:0] hot = 20'h05001;
      logic [PAGE_W-1:0]  hot_first = page_in(PAGE_READ_WRITE, 48'h3000);
      longint             stall_before;
      longint             accepted_edge;

      set_prefetch(0, 2);

      // An invalidation 0 to 4 cycles after a completion of the same page
      for (int variant = 0; variant < 2; variant++) begin
        for (int k = variant; k <= 4; k++) begin
          page_key_t     key = key_of(pasid, page_in(PAGE_READ_WRITE, 16'h100 + variant * 16 + k));
          request_record first;
          longint        released;
          hub.hold_ats[key] = 1;
          first = send_page(60, pasid, key[PAGE_W-1:0], 0, RSP_OK);
          wait_ats_request(key, 0);
          for (int i = 0; i < 4; i++) void'(send_page(61 + i, pasid, key[PAGE_W-1:0], i % 2, RSP_OK));
          step(8);

          // The completion is taken two edges after this release
          released = edge_count;
          hub.release_ats(key, edge_count);
          if (variant == 0) begin
            hub.invalidate(0, key, released + 2 + k);
          end else begin
            step(1);
            begin
              page_entry entry = hub.entry_of(key);
              entry.version++;
            end
            hub.invalidate(0, key, released + 2 + k);
          end
          for (int i = 0; i < 40; i++) begin
            void'(send_page(61 + (i % 8), pasid, key[PAGE_W-1:0], i % 3 == 0, RSP_OK));
            step(1);
          end
          wait_inv_idle();
          drain(4000, "(invalidation beside a completion)");
        end
      end

      // Six pages filled one after another, then each remapped and looked
      // up again, so nothing from before an invalidation may be given after
      // it, not even from a forwarding entry
      begin
        page_key_t     keys[$];
        request_record record;
        for (int p = 0; p < 6; p++) begin
          keys.push_back(key_of(20'h05004, page_in(PAGE_READ_WRITE, 16'h700 + p)));
          record = send_page(72 + p, 20'h05004, keys[p][PAGE_W-1:0], 0, RSP_OK);
          wait_answered(record, 2000, "(fill before a remap)");
        end
        foreach (keys[p]) begin
          hub.remap(keys[p]);
          wait_inv_idle();
        end
        // Lookups of all six every cycle while another page fills, before
        // and after its forwarding entry is made, and while their own fills
        // make more
        begin
          page_key_t     fresh = key_of(20'h05004, page_in(PAGE_READ_WRITE, 16'h710));
          request_record lookups[$];
          hub.hold_ats[fresh] = 1;
          lookups.push_back(send_page(78, 20'h05004, fresh[PAGE_W-1:0], 0, RSP_OK));
          wait_ats_request(fresh, 0);
          step(5);
          hub.release_ats(fresh, edge_count);
          for (int n = 0; n < 36; n++) begin
            lookups.push_back(send_page(72 + (n % 6), 20'h05004, keys[5 - (n % 6)][PAGE_W-1:0], 0, RSP_OK));
          end
          wait_all_answered(lookups, 2000, "(lookup after a remap)");
        end
        foreach (keys[p]) begin
          if (model.page_of(keys[p]).ats_count != 2) begin
            model.fail($sformatf("%s fetched %0d times around its remap, expected twice",
                                 model.key_text(keys[p]), model.page_of(keys[p]).ats_count));
          end
        end
        drain(4000, "after remapped lookups");
      end

      // Ten demand misses whose pages are remapped while their requests are
      // outstanding, and whose completions still carry the old mapping. Each
      // entry goes stale, asks again and answers from the new mapping.
      begin
        page_key_t     keys[$];
        request_record sent[$];
        hub.answer_early = 1;
        for (int p = 0; p < 10; p++) begin
          keys.push_back(key_of(20'h05005, page_in(PAGE_READ_WRITE, 16'h720 + p)));
          hub.hold_ats[keys[p]] = 1;
          sent.push_back(send_page(82 + p, 20'h05005, keys[p][PAGE_W-1:0], p % 2, RSP_OK));
        end
        foreach (keys[p]) wait_ats_request(keys[p], 0);
        hub.answer_early = 0;
        foreach (keys[p]) begin
          hub.remap(keys[p]);
          wait_inv_idle();
        end
        foreach (keys[p]) hub.release_ats(keys[p], edge_count);
        wait_all_answered(sent, 3000, "(miss whose entry went stale)");
        foreach (keys[p]) begin
          if (model.page_of(keys[p]).ats_count != 2) begin
            model.fail($sformatf("%s fetched %0d times, a stale entry must ask exactly once more",
                                 model.key_text(keys[p]), model.page_of(keys[p]).ats_count));
          end
        end
        drain(4000, "after stale demand entries");
      end

      // A prefetch whose page is invalidated while its request is
      // outstanding goes stale. Its completion, which still carries the old
      // translation, neither fills nor answers, so the next request of the
      // page sends a new ATS request.
      begin
        logic [PAGE_W-1:0] base = page_in(PAGE_READ_WRITE, 48'h60_0000);
        page_key_t         stale_key = key_of(20'h05003, base + 3);
        page_entry         entry;
        request_record     after;
        set_prefetch(1, 1);
        hub.hold_prefetches = 1;
        for (int p = 0; p < 3; p++) begin
          void'(send(70, 20'h05003, {base + p, 12'h000}, 64, 0, RSP_OK));
          step(10);
        end
        wait_ats_request(stale_key, 0, 500, "(prefetch two pages ahead)");
        hub.hold_prefetches = 0;
        hub.invalidate(0, stale_key, 0);
        wait_inv_idle();
        hub.release_ats(stale_key, edge_count);
        wait_ats_completion(stale_key, 0);
        entry = hub.entry_of(stale_key);
        entry.version++;
        step(20);
        after = send(71, 20'h05003, {base + 3, 12'h040}, 64, 0, RSP_OK);
        wait_answered(after, 2000, "(request after a stale prefetch)");
        if (model.page_of(stale_key).ats_count != 2) begin
          model.fail($sformatf("%0d ATS requests for a page whose prefetch went stale, expected 2",
                               model.page_of(stale_key).ats_count));
        end
        hub.hold_ats.delete();
        set_prefetch(0, 2);
        drain(4000, "after a stale prefetch");
      end

      // Global invalidation with six pages remapped and traffic on all
      warm(hot, hot_first, 24);
      use_hot_pages(hot, hot_first, 24);
      for (int p = 0; p < 6; p++) begin
        page_entry entry = hub.entry_of(key_of(hot, hot_first + 4 * p));
        entry.version++;
      end
      clear_mix();
      mix_weight[MIX_HIT] = 1;
      slot_low = 0;
      slot_high = 31;
      write_pct = 20;
      offer_pct = 100;
      traffic_limit = -1;
      traffic_on = 1;
      step(50);
      stall_before = stall_total;
      hub.invalidate(1, '0, 0);
      wait_inv_idle(1000);
      $display("INVALIDATE global sweep: %0d cycles with dma_req_ready low", stall_total - stall_before);
      step(200);
      drain(5000, "after global invalidation");

      // Random invalidations, remaps and global sweeps under traffic
      pool_pages.delete();
      for (int p = 0; p < 48; p++) pool_pages.push_back(page_in(PAGE_READ_WRITE, 16'h400 + p));
      traffic_pasid = 20'h05002;
      clear_mix();
      mix_weight[MIX_POOL] = 90;
      mix_weight[MIX_FRESH] = 10;
      slot_low = 0;
      slot_high = 63;
      offer_pct = 80;
      traffic_limit = -1;
      traffic_on = 1;
      for (int t = 0; t < 100; t++) begin
        page_key_t key = key_of(traffic_pasid, pool_pages[$urandom_range(pool_pages.size() - 1)]);
        step($urandom_range(40, 10));
        if (t % 40 == 39) hub.invalidate(1, '0, 0);
        else if ($urandom_range(1)) hub.remap(key);
        else hub.invalidate(0, key, 0);
      end
      drain(10000, "after random invalidations");
      wait_inv_idle();
      check_counters("invalidate");
    endtask

    // --------------------------------------------------------------------------
    // protocol_errors: stray and malformed inputs, dropped and counted
    // --------------------------------------------------------------------------

    task automatic test_protocol_errors();
      logic [PASID_W-1:0] pasid = 20'h06000;
      page_key_t          key;
      page_key_t          other;
      request_record      first;
      request_record      second;
      int                 tag;
      int                 other_tag;
      int                 index;
      logic [PAGE_W-1:0]  page;

      set_prefetch(0, 2);

      // A second completion for one request, at once and later
      key = key_of(pasid, page_in(PAGE_READ_WRITE, 16'h10));
      hub.hold_ats[key] = 1;
      first = send_page(1, pasid, key[PAGE_W-1:0], 0, RSP_OK);
      wait_ats_request(key, 0);
      tag = ats_tag_for(key);
      hub.release_ats(key, edge_count);
      wait_ats_completion(key, 0);
      hub.inject_completion(tag, key);
      step(30);
      hub.inject_completion(tag, key);
      wait_answered(first, 2000, "(beside a second completion)");
      step(10);

      // A completion that matches nothing
      hub.inject_completion(5, key_of(20'hABCDE, 52'h123));
      step(10);

      // A tag that names another entry, and a tag that names an idle entry
      key = key_of(pasid, page_in(PAGE_READ_WRITE, 16'h20));
      other = key_of(pasid, page_in(PAGE_READ_WRITE, 16'h21));
      hub.hold_ats[key] = 1;
      hub.hold_ats[other] = 1;
      first = send_page(2, pasid, key[PAGE_W-1:0], 0, RSP_OK);
      second = send_page(3, pasid, other[PAGE_W-1:0], 1, RSP_OK);
      wait_ats_request(key, 0);
      wait_ats_request(other, 0);
      tag = ats_tag_for(key);
      other_tag = ats_tag_for(other);
      hub.inject_completion(other_tag, key);
      step(5);
      for (int t = 0; t < 32; t++) begin
        if (t != tag && t != other_tag) begin
          hub.inject_completion(t, key);
          break;
        end
      end
      step(5);
      hub.release_ats(key, edge_count);
      hub.release_ats(other, edge_count);
      wait_answered(first, 2000, "(after a completion with another tag)");
      wait_answered(second, 2000, "(after a completion with another tag)");

      // A completion at the edge at which its request is taken
      key = key_of(pasid, page_in(PAGE_READ_WRITE, 16'h30));
      hub.ats_ready_pct = 0;
      first = send_page(4, pasid, key[PAGE_W-1:0], 0, RSP_OK);
      begin
        longint deadline = edge_count + 200;
        while (!(ats_req_valid === 1'b1 && ats_req_page == key[PAGE_W-1:0])) begin
          if (edge_count > deadline) fatal("ATS request not raised");
          step();
        end
      end
      hub.inject_completion(ats_req_tag, key);
      hub.ats_ready_pct = 100;
      wait_answered(first, 2000, "(completion at the edge of its request)");
      step(10);

      // Page responses for entries 24 and 31 and for an idle entry
      hub.inject_pri_response({4'd0, 5'd24});
      step(4);
      hub.inject_pri_response({4'd7, 5'd31});
      step(4);
      hub.inject_pri_response({4'd0, 5'd3});
      step(4);

      // A stray completion and a stray page response at one edge count once
      hub.inject_completion(7, key_of(20'hABCDE, 52'h124));
      hub.inject_pri_response({4'd2, 5'd26});
      step(4);

      // A stale generation, then a second response to one page request
      key = key_of(pasid, page_in(PAGE_ON_DEMAND, 16'h50));
      hub.hold_pri[key] = 1;
      first = send_page(5, pasid, key[PAGE_W-1:0], 0, RSP_OK);
      wait_pri_request(key, 0);
      index = pri_entry_for(key);
      hub.inject_pri_response({4'(index[8:5] + 1), index[4:0]});
      step(6);
      hub.release_pri(key, edge_count);
      wait_pri_response(key, 0);
      step(2);
      hub.inject_pri_response(index);
      wait_answered(first, 3000, "(beside stray page responses)");
      step(6);

      // A page response at the edge at which its request is taken
      key = key_of(pasid, page_in(PAGE_ON_DEMAND, 16'h60));
      hub.pri_ready_pct = 0;
      first = send_page(6, pasid, key[PAGE_W-1:0], 0, RSP_OK);
      begin
        longint deadline = edge_count + 400;
        while (!(pri_req_valid === 1'b1 && pri_req_page == key[PAGE_W-1:0])) begin
          if (edge_count > deadline) fatal("page request not raised");
          step();
        end
      end
      hub.inject_pri_response(pri_req_index);
      hub.pri_ready_pct = 100;
      wait_answered(first, 3000, "(page response at the edge of its request)");

      // Malformed requests, and legal ones at the limits
      page = page_in(PAGE_READ_WRITE, 16'h70);
      void'(send_page(7, pasid, page, 0, RSP_OK));
      drain(2000, "before malformed requests");
      for (int b = 0; b < 5; b++) void'(send(7, pasid, {page, 12'h040}, 64, b % 2, RSP_MALFORMED, 5'(1 << b)));
      void'(send(7, pasid, {page, 12'h040}, 0, 0, RSP_MALFORMED));
      void'(send(7, pasid, {page, 12'hF01}, 256, 1, RSP_MALFORMED));
      void'(send(7, pasid, {page, 12'h000}, 4096, 0, RSP_OK));
      void'(send(7, pasid, {page, 12'h001}, 4096, 0, RSP_MALFORMED));
      void'(send(7, pasid, {page, 12'hFFF}, 1, 1, RSP_OK));
      void'(send(7, pasid, {page, 12'h000}, 4097, 0, RSP_MALFORMED));
      void'(send(7, pasid, {page, 12'h800}, 2048, 0, RSP_OK));
      void'(send(7, pasid, {page, 12'h801}, 2048, 0, RSP_MALFORMED));
      void'(send(7, pasid, {page, 12'h000}, 8191, 0, RSP_MALFORMED));
      drain(4000, "after malformed requests");
      $display("PROTOCOL %0d drops injected", model.expect_count.protocol_errors);
      check_counters("protocol_errors");
    endtask

    // --------------------------------------------------------------------------
    // resources_full: every shared resource taken
    // --------------------------------------------------------------------------

    task automatic test_resources_full();
      logic [PASID_W-1:0] pasid = 20'h07000;
      logic [PASID_W-1:0] hot = 20'h07001;
      logic [PASID_W-1:0] demand_pasid = 20'h07002;
      logic [PAGE_W-1:0]  hot_first = page_in(PAGE_READ_WRITE, 48'h4000);
      page_key_t          key_b;
      page_key_t          key_f;
      request_record      shared[$];
      request_record      head;
      request_record      fault;
      request_record      sent[$];
      longint             stall_before;
      int                 index;
      int                 most_open;

      warm(hot, hot_first, 64);
      key_b = key_of(hot, hot_first);

      // Every shared PRI entry held by faults of queues 1 to 7
      take_shared_pri_entries(pasid, 16'h100, shared);

      // Slot 0 faults with no shared entry free: its head uses kept entry 16
      key_f = key_of(pasid, page_in(PAGE_ON_DEMAND, 16'h200));
      hub.hold_pri[key_f] = 1;
      fault = send_page(0, pasid, key_f[PAGE_W-1:0], 0, RSP_OK);
      wait_pri_request(key_f, 0, 3000, "(head of queue 0 on its kept entry)");
      index = pri_entry_for(key_f);
      if (index[PRI_ENTRY_W-1:0] != PRI_SHARED) begin
        model.fail($sformatf("head of queue 0 sent its page request from entry %0d, not kept entry 16",
                             index[PRI_ENTRY_W-1:0]));
      end

      // A hit of slot 0 parks for order only
      head = send_page(0, hot, hot_first, 0, RSP_OK);
      wait_accepted(head);

      // Tracker demand share and waiter pool taken by held misses
      for (int j = 0; j < 40; j++) hub.hold_ats[key_of(demand_pasid, page_in(PAGE_READ_WRITE, 16'h300 + j))] = 1;
      for (int j = 0; j < 100; j++) begin
        sent.push_back(send_page(200 + (j % 40), demand_pasid, page_in(PAGE_READ_WRITE, 16'h300 + (j % 40)), 0, RSP_OK));
      end
      step(100);
      stall_before = stall_total;
      step(200);
      $display("RESOURCES %0d ATS requests open, %0d requests outstanding, dma_req_ready low %0d of 200 cycles",
               hub.ats_open.size(), model.outstanding(), stall_total - stall_before);
      if (stall_total - stall_before < 200) model.fail("dma_req_ready not held low with the tracker's demand share taken");

      // The host takes B back, so the order-parked head faults on its replay
      hub.unmap(key_b);
      wait_inv_idle();
      hub.release_pri(key_f, edge_count);
      wait_answered(fault, 4000, "(fault on kept entry)");
      wait_answered(head, 6000, "(order-parked head whose replay faults)");
      if (model.page_of(key_b).pri_count < 1) model.fail("the head's replay fault sent no page request");

      hub.hold_ats.delete();
      hub.hold_pri.delete();
      wait_all_answered(sent, 8000, "(held demand misses)");
      wait_all_answered(shared, 8000, "(faults on shared entries)");
      drain(8000, "after the tracker was full");

      // Waiter pool: four held pages and a hundred requests on them. The
      // pool fills, dma_req_ready holds, and every record is answered once.
      begin
        request_record waiting[$];
        for (int j = 0; j < 4; j++) hub.hold_ats[key_of(demand_pasid, page_in(PAGE_READ_WRITE, 16'h380 + j))] = 1;
        for (int j = 0; j < 100; j++) begin
          waiting.push_back(send_page(200 + (j % 50), demand_pasid, page_in(PAGE_READ_WRITE, 16'h380 + (j % 4)), j % 3 == 0, RSP_OK));
          // Records 52 to 60 are taken one at a time, each after idle cycles
          if (j >= 52 && j <= 60) begin
            wait_accepted(waiting[$], 200);
            step(3);
          end
        end
        step(200);
        stall_before = stall_total;
        step(100);
        $display("RESOURCES %0d requests wait on four pages, dma_req_ready low %0d of 100 cycles",
                 model.outstanding(), stall_total - stall_before);
        if (model.outstanding() < WAITERS - 2 || stall_total - stall_before != 100) begin
          model.fail($sformatf("waiter pool: %0d requests waiting and dma_req_ready low %0d of 100 cycles, expected %0d or more and 100",
                               model.outstanding(), stall_total - stall_before, WAITERS - 2));
        end
        hub.hold_ats.delete();
        wait_all_answered(waiting, 4000, "(requests in a full waiter pool)");
        drain(4000, "after the full waiter pool");
      end

      // Waiter pool taken one record at a time down to the last, each after
      // idle cycles, so every next record is picked in a cycle that takes
      // none. Every record is answered once.
      begin
        request_record waiting[$];
        longint        deadline;
        for (int j = 0; j < 2; j++) hub.hold_ats[key_of(demand_pasid, page_in(PAGE_READ_WRITE, 16'h390 + j))] = 1;
        for (int j = 0; j < WAITERS + 2; j++) begin
          waiting.push_back(send_page(200 + (j % 48), demand_pasid, page_in(PAGE_READ_WRITE, 16'h390 + (j % 2)), 0, RSP_OK));
          deadline = edge_count + 100;
          while (waiting[$].accepted < 0 && edge_count < deadline) step();
          step(3);
        end
        $display("RESOURCES %0d requests wait on two pages, taken one record at a time", model.outstanding());
        if (model.outstanding() < WAITERS) begin
          model.fail($sformatf("waiter pool taken one record at a time holds %0d requests, expected %0d",
                               model.outstanding(), WAITERS));
        end
        hub.hold_ats.delete();
        wait_all_answered(waiting, 4000, "(waiter pool taken one record at a time)");
        drain(4000, "after the waiter pool taken one record at a time");
      end

      // Prefetch share: the hub holds every prefetch, and each of 16 streams
      // stops on the page where it becomes confident, so none of its
      // requests turns a prefetch into a demand entry
      set_prefetch(1, 1);
      hub.hold_prefetches = 1;
      stream_count = 0;
      for (int s = 0; s < 16; s++) add_stream(300 + s, 20'h07003, {page_in(PAGE_READ_WRITE, 48'h50_0000 + s * 48'h1000), 12'h000}, 2048, 5);
      clear_mix();
      mix_weight[MIX_STREAM] = 1;
      offer_pct = 25;
      traffic_limit = 80;
      traffic_on = 1;
      for (int i = 0; i < 600; i++) begin
        if (model.prefetches_open > most_open) most_open = model.prefetches_open;
        step();
      end
      $display("RESOURCES %0d prefetch requests open at most, share is %0d", most_open, model.tracker_depth / 2);
      if (most_open < model.tracker_depth / 2) begin
        model.fail($sformatf("held prefetches reached %0d, not the share of %0d", most_open, model.tracker_depth / 2));
      end
      hub.hold_prefetches = 0;
      hub.hold_ats.delete();
      offer_pct = 100;
      drain(8000, "after the prefetch share");
      set_prefetch(1, 2);

      // One full queue holds every slot off, and recovers
      key_f = key_of(pasid, page_in(PAGE_ON_DEMAND, 16'h400));
      hub.hold_pri[key_f] = 1;
      sent.delete();
      sent.push_back(send_page(5, pasid, key_f[PAGE_W-1:0], 0, RSP_OK));
      wait_pri_request(key_f, 0);
      for (int i = 0; i < 70; i++) sent.push_back(send_page(5, hot, hot_first + 1 + (i % 63), 0, RSP_OK));
      sent.push_back(send_page(6, hot, hot_first + 1, 0, RSP_OK));
      begin
        longint deadline = edge_count + 2000;
        while (model.queue_load[5] < 62) begin
          if (edge_count > deadline) fatal($sformatf("queue 5 holds only %0d requests", model.queue_load[5]));
          step();
        end
      end
      step(20);
      stall_before = stall_total;
      step(300);
      $display("RESOURCES queue 5 holds %0d requests, dma_req_ready low %0d of 300 cycles",
               model.queue_load[5], stall_total - stall_before);
      if (stall_total - stall_before != 300) model.fail("dma_req_ready not held low while a queue was full");
      csr_expect(CSR_STATUS, 32'h3, "with queue 5 full");
      hub.release_pri(key_f, edge_count);
      wait_all_answered(sent, 8000, "(full queue)");
      drain(8000, "after the full queue");
      csr_expect(CSR_STATUS, 32'h1, "after queue 5 drained");
      check_counters("resources_full");
    endtask

    // --------------------------------------------------------------------------
    // core_reset: core reset in each phase of a register access
    // --------------------------------------------------------------------------

    task automatic inject_strays(ats_job old_ats[$], pri_job old_pri[$]);
      int count;
      foreach (old_ats[i]) begin
        if (count < 4) begin
          hub.inject_completion(old_ats[i].tag, old_ats[i].key);
          step(3);
          count++;
        end
      end
      if (count == 0) begin
        hub.inject_completion(1, key_of(20'h08000, page_in(PAGE_READ_WRITE, 16'h77)));
        step(3);
      end
      count = 0;
      foreach (old_pri[i]) begin
        if (count < 4) begin
          hub.inject_pri_response(old_pri[i].index);
          step(3);
          count++;
        end
      end
      if (count == 0) begin
        hub.inject_pri_response({4'd0, 5'd2});
        step(3);
      end
      step(10);
    endtask

    task automatic test_core_reset();
      logic [PASID_W-1:0]    hot = 20'h08001;
      logic [PAGE_W-1:0]     hot_first = page_in(PAGE_READ_WRITE, 48'h5000);
      logic [CSR_DATA_W-1:0] value;
      logic [CSR_DATA_W-1:0] held;
      request_record         first_after;
      ats_job                old_ats[$];
      pri_job                old_pri[$];
      int                    cycles;

      for (int phase = 1; phase <= 4; phase++) begin
        warm(hot, hot_first, 32);
        use_hot_pages(hot, hot_first, 32);
        traffic_pasid = 20'h08000;
        clear_mix();
        mix_weight[MIX_HIT] = 50;
        mix_weight[MIX_FRESH] = 20;
        mix_weight[MIX_FAULT] = 15;
        mix_weight[MIX_BROKEN] = 5;
        mix_weight[MIX_MALFORMED] = 5;
        mix_weight[MIX_REFUSED] = 5;
        slot_low = 0;
        slot_high = 31;
        offer_pct = 90;
        hub.pri_delay_min = 20;
        hub.pri_delay_max = 200;
        traffic_limit = -1;
        traffic_on = 1;
        if (phase == 2) csr_write_register(CSR_THRESHOLD, 6);
        step(300);
        hub.invalidate(0, key_of(hot, hot_first + 3), 0);
        step(2);
        old_ats = hub.ats_open;
        old_pri = hub.pri_open;

        case (phase)
          // Request raised, and the core reset before the core can see it
          1: begin
            csr_raise(1'b1, CSR_THRESHOLD, 5);
            #(0.2);
            core_rst_n = 1'b0;
            repeat (60) @(posedge core_clk);
            withdraw_offers();
            first_after = send_page(40, hot, hot_first, 0, RSP_OK);
            release_core_reset();
            csr_wait_ack(1'b1, 400, cycles);
            if (!init_done || in_core_reset) model.fail("register access performed before the initialization sweep was done");
            csr_drop();
            csr_wait_ack(1'b0, 10, cycles);
            csr_expect(CSR_THRESHOLD, 5, "written by a request held through core reset");
            csr_expect(CSR_CONTROL, 3, "after core reset");
          end

          // Request and acknowledge high
          2: begin
            csr_raise(1'b0, CSR_THRESHOLD, 0);
            csr_wait_ack(1'b1, 10, cycles);
            held = csr_rdata;
            if (held !== 6) model.fail($sformatf("THRESHOLD read %08h before core reset, expected 6", held));
            assert_core_reset();
            repeat (3) begin
              @(negedge csr_clk);
              if (csr_ack !== 1'b1 || csr_rdata !== held) model.fail("acknowledge or read data lost in core reset");
            end
            csr_drop();
            cycles = 0;
            do begin
              @(negedge csr_clk);
              cycles++;
              if (csr_ack === 1'b1 && csr_rdata !== held) model.fail("read data changed under acknowledge in core reset");
              if (cycles > 3) model.fail("csr_ack did not fall within 3 cycles in core reset");
            end while (csr_ack !== 1'b0 && cycles < 10);
            repeat (20) @(posedge core_clk);
            withdraw_offers();
            first_after = send_page(40, hot, hot_first, 0, RSP_OK);
            release_core_reset();
            wait_init();
            csr_expect(CSR_THRESHOLD, 2, "after core reset");
          end

          // Request low, acknowledge still high
          3: begin
            csr_raise(1'b0, CSR_ID, 0);
            csr_wait_ack(1'b1, 10, cycles);
            held = csr_rdata;
            csr_drop();
            #(0.3);
            core_rst_n = 1'b0;
            cycles = 0;
            do begin
              @(negedge csr_clk);
              cycles++;
              if (csr_ack === 1'b1 && csr_rdata !== held) model.fail("read data changed under acknowledge in core reset");
              if (cycles > 3) model.fail("csr_ack did not fall within 3 cycles in core reset");
            end while (csr_ack !== 1'b0 && cycles < 10);
            repeat (20) @(posedge core_clk);
            withdraw_offers();
            first_after = send_page(40, hot, hot_first, 0, RSP_OK);
            release_core_reset();
            wait_init();
            csr_expect(CSR_ID, id_value(), "after core reset");
          end

          // Handshake idle; an access in the first register cycle after the reset
          default: begin
            assert_core_reset();
            repeat (20) @(posedge core_clk);
            withdraw_offers();
            first_after = send_page(40, hot, hot_first, 0, RSP_OK);
            release_core_reset();
            csr_raise(1'b0, CSR_STATUS, 0);
            csr_wait_ack(1'b1, 400, cycles);
            if (!init_done) model.fail("register access performed before the initialization sweep was done");
            if (csr_rdata !== 32'h1) model.fail($sformatf("STATUS read %08h after core reset, expected 1", csr_rdata));
            csr_drop();
            csr_wait_ack(1'b0, 10, cycles);
          end
        endcase

        // The request offered since the reset ended is taken once the sweep is done
        wait_answered(first_after, 2000, "(first request after core reset)");
        if (first_after.accepted != request_ready_edge) begin
          model.fail($sformatf("request offered through core reset taken at edge %0d, dma_req_ready rose at %0d",
                               first_after.accepted, request_ready_edge));
        end
        drain(8000, "after core reset");

        // Answers from before the reset are dropped and counted
        inject_strays(old_ats, old_pri);
        drain(4000, "after stray answers");
        check_counters($sformatf("core reset in handshake phase %0d", phase));
      end
    endtask

    // --------------------------------------------------------------------------
    // csr_reset: register-port reset alone, in mid-traffic
    // --------------------------------------------------------------------------

    // A low time of 0 holds the reset over three csr_clk edges and a bit more
    task automatic csr_port_reset(real delay, real low_time = 0.0);
      realtime fell;
      #(delay);
      csr_rst_n = 1'b0;
      csr_req = 1'b0;
      fell = $realtime;
      @(posedge csr_clk);
      @(negedge csr_clk);
      if (csr_ack !== 1'b0) model.fail("csr_ack not low at the first csr_clk edge of a register-port reset");
      if (low_time > 0.0) begin
        #(low_time - ($realtime - fell));
      end else begin
        repeat (3) @(posedge csr_clk);
        #(1.3);
      end
      csr_rst_n = 1'b1;
      csr_reset_released = $realtime;
      csr_release_edge = csr_edges;
      csr_after_reset = 1;
    endtask

    task automatic test_csr_reset();
      real                   delays[$] = '{0.15, 0.6, 1.1, 1.7, 2.3, 3.1, 4.6, 8.0};
      logic [CSR_DATA_W-1:0] value;
      longint                reference_raise;
      longint                reference_ack;
      longint                cut_raise;
      longint                cut_fall;
      longint                read_raise;
      longint                read_ack;
      longint                kept_low;
      longint                kept_high;
      longint                done_low;
      longint                done_high;
      int                    cycles;

      warm(20'h09001, page_in(PAGE_READ_WRITE, 48'h6000), 32);
      use_hot_pages(20'h09001, page_in(PAGE_READ_WRITE, 48'h6000), 32);
      traffic_pasid = 20'h09000;
      clear_mix();
      mix_weight[MIX_HIT] = 70;
      mix_weight[MIX_FRESH] = 20;
      mix_weight[MIX_FAULT] = 10;
      slot_low = 0;
      slot_high = 31;
      offer_pct = 90;
      csr_write_register(CSR_THRESHOLD, 3);
      traffic_limit = -1;
      traffic_on = 1;

      foreach (delays[d]) begin
        step(50);

        // A counter clear performed normally
        csr_raise(1'b1, CSR_COUNTER_CLEAR, 0);
        reference_raise = edge_count;
        csr_wait_ack(1'b1, 10, cycles);
        reference_ack = edge_count + 1;
        csr_drop();
        csr_wait_ack(1'b0, 10, cycles);
        step(100);

        // A counter clear cut short by the register-port reset
        csr_raise(1'b1, CSR_COUNTER_CLEAR, 0);
        cut_raise = edge_count;
        fork
          begin
            #(delays[d]);
            cut_fall = edge_count;
          end
          csr_port_reset(delays[d]);
        join

        // An access at the first edge at which the reset is seen high
        csr_raise(1'b0, CSR_REQUESTS, 0);
        read_raise = edge_count;
        csr_wait_ack(1'b1, 10, cycles);
        read_ack = edge_count + 1;
        value = csr_rdata;
        csr_drop();
        csr_wait_ack(1'b0, 10, cycles);

        // Either the clear was never performed, or it was performed before
        // the reset reached the core, four edges after csr_rst_n fell.
        kept_low = accepted_between(reference_ack, read_raise) - 1;
        kept_high = accepted_between(reference_raise, read_ack) + 1;
        done_low = accepted_between(cut_fall + 4, read_raise) - 1;
        done_high = accepted_between(cut_raise, read_ack) + 1;
        if (!(value >= kept_low && value <= kept_high) && !(value >= done_low && value <= done_high)) begin
          model.fail($sformatf("REQUESTS %0d after a clear cut by the register-port reset %.2f ns after csr_req: not kept (%0d to %0d) nor done before the reset (%0d to %0d)",
                               value, delays[d], kept_low, kept_high, done_low, done_high));
        end else begin
          string outcome = "performed before the reset";
          if (value >= kept_low && value <= kept_high) outcome = "not performed";
          $display("CSR_RESET %.2f ns after csr_req: the cut clear was %s (REQUESTS %0d)", delays[d], outcome, value);
        end
      end

      // Reset with the acknowledge high
      csr_raise(1'b0, CSR_THRESHOLD, 0);
      csr_wait_ack(1'b1, 10, cycles);
      csr_port_reset(0.3);
      csr_expect(CSR_THRESHOLD, 3, "after register-port resets");
      csr_expect(CSR_CONTROL, 3, "after register-port resets");

      // Configuration and counters were left alone
      drain(8000, "after register-port resets");
      clear_counters();
      clear_mix();
      mix_weight[MIX_HIT] = 80;
      mix_weight[MIX_FRESH] = 20;
      run_traffic(300, 20000, "(after register-port resets)");
      check_counters("csr_reset");
    endtask

    // --------------------------------------------------------------------------
    // registers: every register, counters and clear, unmapped addresses
    // --------------------------------------------------------------------------

    task automatic test_registers();
      logic [CSR_ADDR_W-1:0] unmapped[$] = '{12'h014, 12'h018, 12'h0FC, 12'h12C, 12'h130, 12'h200,
                                             12'h800, 12'hFFC, 12'h001, 12'h002, 12'h003, 12'h005,
                                             12'h101, 12'h106, 12'h10F, 12'h127};
      logic [PASID_W-1:0]    pasid = 20'h0A000;
      logic [PASID_W-1:0]    hot = 20'h0A001;
      logic [PAGE_W-1:0]     hot_first = page_in(PAGE_READ_WRITE, 48'h7000);
      logic [31:0]           counted[COUNTERS];
      logic [31:0]           after[COUNTERS];

      // Reset values
      csr_expect(CSR_ID, id_value(), "ID");
      csr_expect(CSR_CONTROL, 32'h3, "CONTROL at reset");
      csr_expect(CSR_THRESHOLD, 32'h2, "THRESHOLD at reset");
      csr_expect(CSR_STATUS, 32'h1, "STATUS at reset");
      csr_expect(CSR_COUNTER_CLEAR, 32'h0, "COUNTER_CLEAR");
      check_counters("at reset");

      // Unmapped addresses read 0 and ignore writes
      foreach (unmapped[i]) begin
        csr_expect(unmapped[i], 0, "unmapped");
        csr_write_register(unmapped[i], 32'hFFFF_FFFF);
        csr_expect(unmapped[i], 0, "unmapped, after a write");
      end
      csr_expect(CSR_CONTROL, 32'h3, "after writes to unmapped addresses");
      csr_expect(CSR_THRESHOLD, 32'h2, "after writes to unmapped addresses");

      // Read-write fields
      csr_write_register(CSR_CONTROL, 32'hFFFF_FFFF);
      csr_expect(CSR_CONTROL, 32'h3, "written all ones");
      foreach (counted[i]) begin
        csr_write_register(CSR_CONTROL, i % 4);
        csr_expect(CSR_CONTROL, i % 4, "read back");
      end
      csr_write_register(CSR_CONTROL, 32'h3);
      csr_write_register(CSR_THRESHOLD, 32'hFFFF_FFFF);
      csr_expect(CSR_THRESHOLD, 32'h7, "written all ones");
      csr_write_register(CSR_THRESHOLD, 32'h5);
      csr_expect(CSR_THRESHOLD, 32'h5, "read back");
      csr_write_register(CSR_THRESHOLD, 32'hFFFF_FFF8);
      csr_expect(CSR_THRESHOLD, 32'h0, "written with bits [2:0] zero");
      csr_write_register(CSR_THRESHOLD, 32'h2);

      // Read-only registers ignore writes
      csr_write_register(CSR_ID, 32'hFFFF_FFFF);
      csr_expect(CSR_ID, id_value(), "after a write");
      csr_write_register(CSR_STATUS, 32'hFFFF_FFFF);
      csr_expect(CSR_STATUS, 32'h1, "after a write");

      // Counters after a burst of known events
      warm(hot, hot_first, 16);
      set_prefetch(0, 2);
      clear_counters();
      for (int i = 0; i < 20; i++) void'(send_page(i, hot, hot_first + (i % 16), i % 2, RSP_OK));
      for (int i = 0; i < 5; i++) void'(send_page(30 + i, pasid, page_in(PAGE_READ_WRITE, 16'h10 + i), 0, RSP_OK));
      void'(send_page(40, pasid, page_in(PAGE_ON_DEMAND, 16'h20), 0, RSP_OK));
      void'(send_page(41, pasid, page_in(PAGE_REFUSED, 16'h21), 0, RSP_FAULT));
      void'(send_page(42, pasid, page_in(PAGE_BROKEN, 16'h22), 0, RSP_ERROR));
      void'(send(43, pasid, {page_in(PAGE_READ_WRITE, 16'h23), 12'h000}, 0, 0, RSP_MALFORMED));
      void'(send(44, pasid, {page_in(PAGE_READ_WRITE, 16'h23), 12'h000}, 64, 0, RSP_MALFORMED, 5'h10));
      void'(send_page(45, pasid, page_in(PAGE_READ_ONLY, 16'h24), 0, RSP_OK));
      drain(4000, "after a known burst");
      void'(send_page(46, pasid, page_in(PAGE_READ_ONLY, 16'h24), 1, RSP_OK));
      hub.invalidate(0, key_of(hot, hot_first), 0);
      hub.inject_completion(9, key_of(20'hABCDE, 52'h99));
      step(5);
      hub.inject_pri_response({4'd1, 5'd25});
      drain(4000, "after a known burst");
      check_counters("after a known burst");

      // Counters are read-only
      read_counters(counted);
      for (int i = 0; i < COUNTERS; i++) csr_write_register(CSR_REQUESTS + 4 * i, 32'hFFFF_FFFF);
      read_counters(after);
      for (int i = 0; i < COUNTERS; i++) begin
        if (after[i] != counted[i]) model.fail($sformatf("counter %03h changed by a write", CSR_REQUESTS + 4 * i));
      end

      // Nothing counts while count_enable is 0
      csr_write_register(CSR_CONTROL, 32'h1);
      for (int i = 0; i < 20; i++) void'(send_page(i, hot, hot_first + (i % 16), 0, RSP_OK));
      void'(send_page(47, pasid, page_in(PAGE_ON_DEMAND, 16'h30), 0, RSP_OK));
      void'(send_page(48, pasid, page_in(PAGE_READ_WRITE, 16'h31), 0, RSP_OK));
      void'(send(49, pasid, {page_in(PAGE_READ_WRITE, 16'h23), 12'h000}, 0, 0, RSP_MALFORMED));
      drain(4000, "with counting off");
      hub.inject_completion(9, key_of(20'hABCDE, 52'h99));
      step(10);
      read_counters(after);
      for (int i = 0; i < COUNTERS; i++) begin
        if (after[i] != counted[i]) begin
          model.fail($sformatf("counter %03h moved from %0d to %0d with count_enable 0",
                               CSR_REQUESTS + 4 * i, counted[i], after[i]));
        end
      end
      csr_write_register(CSR_CONTROL, 32'h3);

      // Any write to COUNTER_CLEAR clears every counter
      csr_write_register(CSR_COUNTER_CLEAR, 32'h1234_5678);
      model.expect_count.clear();
      check_counters("after a clear");
      csr_expect(CSR_COUNTER_CLEAR, 0, "after a write");
      $display("REGISTERS csr_ack rose at most %0d and fell at most %0d csr_clk cycles after csr_req",
               csr_worst_rise, csr_worst_fall);
    endtask

    // --------------------------------------------------------------------------
    // review_cases: the six cases of the second plan review
    // --------------------------------------------------------------------------

    task automatic test_review_cases();
      logic [PASID_W-1:0]    hot = 20'h0B001;
      logic [PAGE_W-1:0]     hot_first = page_in(PAGE_READ_WRITE, 48'h8000);
      page_key_t             key;
      page_key_t             key_b;
      request_record         first;
      request_record         second;
      request_record         third;
      request_record         sent[$];
      request_record         shared[$];
      page_entry             entry;
      int                    index;
      int                    ats_before;
      int                    most_open;
      longint                stall_before;
      longint                raise_edge;
      longint                ack_edge;
      logic [CSR_DATA_W-1:0] value;
      logic [CSR_DATA_W-1:0] threshold;
      real                   cuts[$] = '{0.5, 3.0, 9.0, 16.0, 24.0, 33.0, 45.0};
      bit                    acked;
      int                    cycles;

      warm(hot, hot_first, 16);

      // 1. A write that hits a page cached read-only is a miss, as a new
      // request and again as the replay after its page request. The second
      // completion refreshes the way, so later writes hit.
      key = key_of(20'h0B010, page_in(PAGE_READ_ONLY, 16'h10));
      first = send_page(7, 20'h0B010, key[PAGE_W-1:0], 0, RSP_OK);
      wait_answered(first, 2000, "(read of a read-only page)");
      second = send_page(5, 20'h0B010, key[PAGE_W-1:0], 1, RSP_OK);
      wait_answered(second, 4000, "(write to a page cached read-only)");
      if (model.page_of(key).ats_count != 3 || model.page_of(key).ats_write_count != 2 ||
          model.page_of(key).pri_count != 1) begin
        model.fail($sformatf("write to a read-only page took %0d ATS requests (%0d for write) and %0d page requests, expected 3, 2 and 1",
                             model.page_of(key).ats_count, model.page_of(key).ats_write_count,
                             model.page_of(key).pri_count));
      end
      third = send_page(6, 20'h0B010, key[PAGE_W-1:0], 1, RSP_OK);
      wait_answered(third, 2000, "(write after the refresh)");
      first = send_page(8, 20'h0B010, key[PAGE_W-1:0], 0, RSP_OK);
      wait_answered(first, 2000, "(read after the refresh)");
      if (third.answered - third.accepted != RESPONSE_LATENCY || first.perm != 2'b11 ||
          model.page_of(key).ats_count != 3) begin
        model.fail($sformatf("after the refresh a write took %0d cycles and a read got perm %b, with %0d ATS requests",
                             third.answered - third.accepted, first.perm, model.page_of(key).ats_count));
      end
      drain(4000, "after case 1");

      // The same with a write and then a read of one slot, on a page that
      // is read-only at the host: the read attaches to the write's request,
      // the write faults, and its replay after the grant must fetch again
      // with write. One page request, the write answered first.
      key = key_of(20'h0B011, page_in(PAGE_READ_ONLY, 16'h11));
      first = send_page(9, 20'h0B011, key[PAGE_W-1:0], 1, RSP_OK);
      second = send_page(9, 20'h0B011, key[PAGE_W-1:0], 0, RSP_OK);
      wait_answered(first, 4000, "(write of a read-only page, then a read)");
      wait_answered(second, 4000, "(read behind a faulted write)");
      if (model.page_of(key).pri_count != 1 || model.page_of(key).ats_count != 2 ||
          model.page_of(key).ats_write_count != 2 || second.answered < first.answered || second.perm != 2'b11) begin
        model.fail($sformatf("write then read of a read-only page: %0d page requests, %0d ATS requests (%0d for write), read answered %0s the write with perm %b",
                             model.page_of(key).pri_count, model.page_of(key).ats_count,
                             model.page_of(key).ats_write_count, second.answered < first.answered ? "before" : "after",
                             second.perm));
      end
      drain(4000, "after case 1 in one slot");

      // 2. Admission with the prefetch share and the demand share taken by
      // held requests, then new-page misses back to back. A head parked
      // before must still find a kept entry for its replay miss.
      set_prefetch(1, 1);
      key = key_of(20'h0B022, page_in(PAGE_ON_DEMAND, 16'h100));
      hub.hold_pri[key] = 1;
      first = send_page(3, 20'h0B022, key[PAGE_W-1:0], 0, RSP_OK);
      wait_pri_request(key, 0);
      hub.hold_pasid[20'h0B020] = 1;
      hub.hold_pasid[20'h0B021] = 1;
      stream_count = 0;
      for (int s = 0; s < 6; s++) add_stream(40 + s, 20'h0B020, {page_in(PAGE_READ_WRITE, 48'h10_0000 + s * 48'h1000), 12'h000}, 2048, 24);
      clear_mix();
      mix_weight[MIX_STREAM] = 1;
      traffic_limit = 144;
      traffic_on = 1;
      step(200);
      for (int j = 0; j < 60; j++) sent.push_back(send_page(50 + j, 20'h0B021, page_in(PAGE_READ_WRITE, 16'h100 + j), 0, RSP_OK));
      for (int i = 0; i < 300; i++) begin
        if (hub.ats_open.size() > most_open) most_open = hub.ats_open.size();
        if (i == 100) stall_before = stall_total;
        step();
      end
      $display("REVIEW case 2: %0d ATS requests open at most, %0d prefetches open, dma_req_ready low %0d of 200 cycles",
               most_open, model.prefetches_open, stall_total - stall_before);
      if (stall_total - stall_before < 200) model.fail("dma_req_ready not held low with the tracker taken");
      if (most_open > model.tracker_depth - KEPT_TRACKER) begin
        model.fail($sformatf("%0d ATS requests of new requests and prefetches open, more than %0d entries outside the kept ones",
                             most_open, model.tracker_depth - KEPT_TRACKER));
      end
      hub.release_pri(key, edge_count);
      wait_answered(first, 1000, "(replay miss with the demand share taken)");
      hub.hold_pasid.delete();
      wait_all_answered(sent, 6000, "(demand miss behind a full tracker)");
      drain(6000, "after case 2");
      set_prefetch(1, 2);

      // The models' admission case: the unkept entries nearly all held, a
      // confident stream enters a new cached page, which offers a prefetch,
      // and two new-page misses arrive back to back with it. Every miss
      // must get an entry or wait at the ready; none is lost.
      begin
        logic [PAGE_W-1:0] stream_base = page_in(PAGE_READ_WRITE, 48'h12_0000);
        int                stream_page = 0;
        int                fresh = 0;
        set_prefetch(0, 1);
        warm(20'h0B060, stream_base, 40, 100, 8);
        for (int i = 0; i < 3; i++) begin
          first = send_page(60, 20'h0B060, stream_base + stream_page++, 0, RSP_OK);
          wait_answered(first, 2000, "(training a stream)");
        end
        for (int used = model.tracker_depth - KEPT_TRACKER - 6; used < model.tracker_depth - KEPT_TRACKER; used++) begin
          for (int order = 0; order < 2; order++) begin
            request_record burst[$];
            request_record held[$];
            hub.hold_pasid[20'h0B061] = 1;
            for (int j = 0; j < used; j++) begin
              held.push_back(send_page(64 + (j % 8), 20'h0B061, page_in(PAGE_READ_WRITE, 48'h13_0000 + fresh++), 0, RSP_OK));
              wait_accepted(held[$], 300);
            end
            step(20);
            set_prefetch(1, 1);
            hub.hold_prefetches = 1;
            if (order == 1) burst.push_back(send_page(61, 20'h0B061, page_in(PAGE_READ_WRITE, 48'h13_0000 + fresh++), 0, RSP_OK));
            burst.push_back(send_page(60, 20'h0B060, stream_base + stream_page++, 0, RSP_OK));
            burst.push_back(send_page(62, 20'h0B061, page_in(PAGE_READ_WRITE, 48'h13_0000 + fresh++), 0, RSP_OK));
            if (order == 0) burst.push_back(send_page(63, 20'h0B061, page_in(PAGE_READ_WRITE, 48'h13_0000 + fresh++), 0, RSP_OK));
            step(60);
            hub.hold_prefetches = 0;
            set_prefetch(0, 1);
            hub.hold_pasid.delete();
            hub.hold_ats.delete();
            wait_all_answered(burst, 2000, "(new-page misses beside a prefetch with the tracker nearly full)");
            wait_all_answered(held, 2000, "(held misses)");
            drain(2000, "after a nearly full tracker");
          end
        end
        set_prefetch(1, 2);
      end

      // 3. Queue 0 holds H (page A) in kept entry 16, then N (page B,
      // refused) and D, which faults on A. D must not join the kept entry.
      // The host takes A back after its first grant, so H faults again and
      // needs its kept entry back, and A gets a third page request once D
      // is the head.
      take_shared_pri_entries(20'h0B030, 16'h100, shared);
      key = key_of(20'h0B031, page_in(PAGE_TAKEN_BACK, 16'h500));
      key_b = key_of(20'h0B031, page_in(PAGE_REFUSED, 16'h501));
      hub.hold_pri[key] = 1;
      first = send_page(0, 20'h0B031, key[PAGE_W-1:0], 0, RSP_OK);
      wait_pri_request(key, 0, 3000, "(head on its kept entry)");
      index = pri_entry_for(key);
      if (index[PRI_ENTRY_W-1:0] != PRI_SHARED) model.fail($sformatf("head used entry %0d, not kept entry 16", index[PRI_ENTRY_W-1:0]));
      second = send_page(8, 20'h0B031, key_b[PAGE_W-1:0], 0, RSP_FAULT);
      wait_accepted(second);
      wait_ats_completion(key_b, second.accepted);
      step(20);
      third = send_page(16, 20'h0B031, key[PAGE_W-1:0], 0, RSP_OK);
      wait_accepted(third);
      wait_ats_completion(key, third.accepted);
      step(20);
      hub.release_pri(key, edge_count);
      wait_answered(first, 4000, "(head on kept entry)");
      wait_answered(second, 4000, "(descriptor behind the head, page refused)");
      wait_answered(third, 4000, "(fault on the kept entry's page)");
      if (model.page_of(key).pri_count != 3 || model.page_of(key).last_pri_request < first.answered) begin
        model.fail($sformatf("page A had %0d page requests, not 3, the last at edge %0d; the fault behind its kept entry needs its own after edge %0d",
                             model.page_of(key).pri_count, model.page_of(key).last_pri_request, first.answered));
      end
      hub.hold_pri.delete();
      wait_all_answered(shared, 6000, "(faults on shared entries)");
      drain(6000, "after case 3");

      // 4. Two heads whose replays miss on one page: one ATS request, both
      // heads woken by its completion, each answered once
      key = key_of(20'h0B040, page_in(PAGE_ON_DEMAND, 16'h600));
      hub.hold_ats[key] = 1;
      first = send_page(0, 20'h0B040, key[PAGE_W-1:0], 0, RSP_OK);
      second = send_page(1, 20'h0B040, key[PAGE_W-1:0], 0, RSP_OK);
      wait_ats_request(key, 0);
      wait_accepted(second);
      step(10);
      hub.hold_pri[key] = 1;
      hub.release_ats(key, edge_count);
      wait_pri_request(key, 0);
      step(40);
      if (model.page_of(key).pri_count != 1) model.fail("two faults on one page sent two page requests");
      hub.hold_ats[key] = 1;
      ats_before = model.page_of(key).ats_count;
      hub.release_pri(key, edge_count);
      wait_pri_response(key, 0);
      step(80);
      if (model.page_of(key).ats_count != ats_before + 1) begin
        model.fail($sformatf("two heads replaying on one page sent %0d ATS requests, expected one",
                             model.page_of(key).ats_count - ats_before));
      end
      hub.release_ats(key, edge_count);
      wait_answered(first, 3000, "(head of queue 0)");
      wait_answered(second, 3000, "(head of queue 1)");
      drain(4000, "after case 4");

      // A head whose replay misses on an entry that a later request of its
      // slot opened: no second ATS request, the head answered once and first
      key = key_of(20'h0B041, page_in(PAGE_ON_DEMAND, 16'h610));
      hub.hold_pri[key] = 1;
      first = send_page(3, 20'h0B041, key[PAGE_W-1:0], 0, RSP_OK);
      wait_pri_request(key, 0);
      hub.hold_ats[key] = 1;
      second = send_page(3, 20'h0B041, key[PAGE_W-1:0], 0, RSP_OK);
      wait_accepted(second);
      wait_ats_request(key, second.accepted);
      ats_before = model.page_of(key).ats_count;
      hub.release_pri(key, edge_count);
      wait_pri_response(key, 0);
      step(60);
      if (model.page_of(key).ats_count != ats_before) begin
        model.fail("a head's replay sent an ATS request while its page had an open entry");
      end
      hub.release_ats(key, edge_count);
      wait_answered(first, 3000, "(head marked on an open entry)");
      wait_answered(second, 3000, "(waiter on that entry)");
      if (second.answered < first.answered) model.fail("the waiter of slot 3 was answered before its parked head");
      drain(4000, "after case 4 in one slot");

      // 5. An error status on the completion of a replay miss returns the
      // head with RSP_ERROR and empties the queue
      key = key_of(20'h0B050, page_in(PAGE_ON_DEMAND, 16'h700));
      first = send_page(2, 20'h0B050, key[PAGE_W-1:0], 0, RSP_ERROR);
      wait_pri_request(key, 0);
      entry = hub.entry_of(key);
      entry.forced_ats = ATS_ABORT;
      wait_answered(first, 3000, "(replay whose completion has an error)");
      step(300);
      if (model.page_of(key).ats_count > 2) begin
        model.fail($sformatf("%0d ATS requests for a replay answered with an error", model.page_of(key).ats_count));
      end
      third = send_page(10, hot, hot_first, 0, RSP_OK);
      wait_answered(third, 2000, "(page cached again)");
      second = send_page(2, hot, hot_first, 0, RSP_OK);
      wait_answered(second, 2000, "(slot 2 after its head left with an error)");
      if (second.answered - second.accepted != RESPONSE_LATENCY) begin
        model.fail($sformatf("hit of slot 2 answered after %0d cycles, its queue should be empty",
                             second.answered - second.accepted));
      end
      drain(4000, "after case 5");

      // The head and two later reads of its slot, which wait on a new entry.
      // The host then disables the page and invalidates it, so the entry
      // goes stale, asks again and gets an error: the head is answered
      // RSP_ERROR once and first, then the two reads.
      key = key_of(20'h0B051, page_in(PAGE_ON_DEMAND, 16'h710));
      hub.hold_pri[key] = 1;
      first = send_page(4, 20'h0B051, key[PAGE_W-1:0], 0, RSP_ERROR);
      wait_pri_request(key, 0);
      hub.hold_ats[key] = 1;
      second = send_page(4, 20'h0B051, key[PAGE_W-1:0], 0, RSP_ERROR);
      third = send_page(4, 20'h0B051, key[PAGE_W-1:0], 0, RSP_ERROR);
      wait_accepted(third);
      wait_ats_request(key, second.accepted);
      step(10);
      ats_before = model.page_of(key).ats_count;
      entry = hub.entry_of(key);
      entry.forced_ats = ATS_ABORT;
      hub.release_pri(key, edge_count);
      hub.invalidate(0, key, 0);
      wait_inv_idle();
      hub.release_ats(key, edge_count);
      wait_answered(first, 3000, "(head whose entry went stale and failed)");
      wait_answered(second, 3000, "(read behind it)");
      wait_answered(third, 3000, "(read behind it)");
      step(200);
      if (second.answered < first.answered || third.answered < first.answered ||
          model.page_of(key).ats_count - ats_before > 2) begin
        model.fail($sformatf("head and two reads with an error: answered at %0d, %0d and %0d, %0d ATS requests after the grant",
                             first.answered, second.answered, third.answered, model.page_of(key).ats_count - ats_before));
      end
      drain(4000, "after case 5 with waiters");

      // 6. Register-port reset, of the minimum length, while a write is
      // being performed: the write is done once or not at all, and no other
      // register changes.
      use_hot_pages(hot, hot_first, 16);
      clear_mix();
      mix_weight[MIX_HIT] = 1;
      slot_low = 0;
      slot_high = 31;
      offer_pct = 90;
      traffic_limit = -1;
      traffic_on = 1;
      csr_read(CSR_THRESHOLD, threshold);
      foreach (cuts[c]) begin
        logic [CSR_DATA_W-1:0] written = (threshold % 7) + 1;
        csr_raise(1'b1, CSR_THRESHOLD, written);
        #(cuts[c]);
        acked = (csr_ack === 1'b1);
        csr_port_reset(0.0, 3 * csr_period);
        repeat (2) @(posedge csr_clk);
        csr_read(CSR_THRESHOLD, value);
        if (value != written && (acked || value != threshold)) begin
          model.fail($sformatf("THRESHOLD %0d after a reset %.1f ns into a write of %0d (old value %0d, %s)",
                               value, cuts[c], written, threshold, acked ? "acknowledged" : "not yet acknowledged"));
        end
        csr_expect(CSR_CONTROL, 32'h3, "after a register-port reset during a write");
        threshold = value;
      end

      // A counter clear acknowledged, then the reset: performed exactly once
      step(100);
      csr_raise(1'b1, CSR_COUNTER_CLEAR, 0);
      raise_edge = edge_count;
      csr_wait_ack(1'b1, 10, cycles);
      ack_edge = edge_count + 1;
      step(40);
      @(posedge core_clk);
      csr_port_reset(core_period - 0.02, 3 * csr_period);
      step(300);
      drain(4000, "after case 6");
      csr_read(CSR_REQUESTS, value);
      if (value < accepted_between(ack_edge, edge_count) - 1 || value > accepted_between(raise_edge, edge_count) + 1) begin
        model.fail($sformatf("REQUESTS %0d after a register-port reset under an acknowledged clear, expected %0d to %0d",
                             value, accepted_between(ack_edge, edge_count), accepted_between(raise_edge, edge_count)));
      end
      csr_write_register(CSR_THRESHOLD, THRESHOLD_DEFAULT);
    endtask
