diff -ruN a/tb/bench.mk b/tb/bench.mk
--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -21,7 +21,7 @@
 ALL_FILES   := $(RTL_FILES) $(MACRO_FILES) $(CELL_FILES) $(BENCH_FILES)
 
 TESTS       := workload miss_merge prefetch fault_replay order invalidate protocol_errors \
-               resources_full core_reset csr_reset registers review_cases
+               resources_full core_reset csr_reset registers review_cases replay_hold
 TEST        ?= workload
 SEED        ?= 1
 INJECT      ?=
diff -ruN a/tb/odp_reference_model.sv b/tb/odp_reference_model.sv
--- a/tb/odp_reference_model.sv
+++ b/tb/odp_reference_model.sv
@@ -55,6 +55,7 @@
     bit          parked;              // parking proved at the ports
     bit          hit;
     bit          dropped;             // lost to a core reset
+    bit          faulted;             // took the fault of a completion, so only a replay answers it
     logic [PA_W-1:0] pa;
     logic [1:0]  perm;
     request_record earlier[$];        // requests of the slot open at acceptance
@@ -105,6 +106,7 @@
     longint          last_ats_request    = NEVER;
     longint          last_ats_completion = NEVER;
     longint          last_error          = NEVER;
+    longint          last_usable         = NEVER;   // last completion that answers waiters (read or error)
     longint          last_pri_failure    = NEVER;
     longint          last_pri_request    = NEVER;
     longint          last_pri_response   = NEVER;
@@ -1372,6 +1374,7 @@
   // --------------------------------------------------------------------------
 
   localparam int     PREFETCH_IDLE_BIT = 2;        // STATUS bit of the C0 revision
+  localparam int     REPLAY_HOLD_BIT   = 2;        // CONTROL bit of the E1 revision
   localparam longint ALLOCATION_JUDGED = 128;      // edges before a prefetch allocation is judged
   localparam longint READ_JUDGED       = 4096;     // edges before a prefetch_idle read is judged unasked
   localparam longint CARRY_FREE        = 65535;    // counter events before a lower half can wrap
@@ -1516,6 +1519,7 @@
 
     setting_history     enable = new(1);
     setting_history     threshold = new(THRESHOLD_DEFAULT);
+    setting_history     replay_hold = new(0);
     register_access     pending;
     longint             counters_zero;
 
@@ -1583,6 +1587,8 @@
       if (!core_ready) access.last = FOREVER;
       if (write && address == CSR_CONTROL) begin
         access.effects.push_back(enable.add(SETTING_MAYBE, access.first, access.last, data[CONTROL_PREFETCH_ENABLE]));
+        access.effects.push_back(replay_hold.add(SETTING_MAYBE, access.first, access.last, data[REPLAY_HOLD_BIT]));
+        if (data[REPLAY_HOLD_BIT]) owner.hold.written = 1;
       end
       if (write && address == CSR_THRESHOLD) begin
         access.effects.push_back(threshold.add(SETTING_MAYBE, access.first, access.last, data[THRESHOLD_W-1:0]));
@@ -1622,6 +1628,7 @@
       end
       if (access.first == access.last && access.address == CSR_CONTROL) begin
         read_setting(enable, "CONTROL.prefetch_enable", access.first, read_data[CONTROL_PREFETCH_ENABLE]);
+        read_setting(replay_hold, "CONTROL.replay_hold", access.first, read_data[REPLAY_HOLD_BIT]);
       end
       if (access.first == access.last && access.address == CSR_THRESHOLD) begin
         read_setting(threshold, "THRESHOLD", access.first, read_data[THRESHOLD_W-1:0]);
@@ -1660,6 +1667,7 @@
         foreach (access.effects[i]) begin
           enable.remove(access.effects[i]);
           threshold.remove(access.effects[i]);
+          replay_hold.remove(access.effects[i]);
         end
       end else begin
         if (access.last > fall + 4) access.last = fall + 4;
@@ -2173,6 +2181,7 @@
       judge_all();
       enable.core_reset(e);
       threshold.core_reset(e);
+      replay_hold.core_reset(e);
       counters_zero = e;
       if (pending != null && !pending.done) begin
         if (pending.first <= e) pending.first = e + 1;
@@ -2218,6 +2227,261 @@
   endclass
 
   // --------------------------------------------------------------------------
+  // Replay hold
+  // --------------------------------------------------------------------------
+
+  localparam longint HOLD_APPLIES    = 1;          // edges from the CONTROL write to the edge of effect
+  localparam longint ISSUE_TO_JUDGED = 2;          // a head's own page request is made as it is judged
+  localparam longint ISSUE_TO_IN     = 4;          // earliest IN edge after the issue edge
+  localparam int     ISSUED_AHEAD    = 2;          // replays issued and not yet in IN, at most
+  localparam longint HOLD_JUDGED     = 64;         // edges before a replay outcome is judged
+
+  // An answer or a kept-entry page request that only a replay can give
+  class replay_outcome;
+    longint seen;
+    int     queue;
+    bit     kept_request;
+    string  text;
+  endclass
+
+  // A request that a later one of its queue passed, judged when it is answered
+  class queue_suspect;
+    request_record parked;
+    request_record passer;
+  endclass
+
+  class odp_hold_model;
+
+    odp_reference_model owner;
+    bit                 written;                     // a write of the bit as 1 was raised
+    replay_outcome      to_judge[$];
+    int                 answers_from[longint];       // group edge A: answers of replays issued at or before A
+    int                 requests_from[longint][int]; // group edge A and queue: kept-entry page requests
+    queue_suspect       suspects[$];
+    longint             now;
+
+    // Edges of every replay answer, for the directed runs
+    longint             answer_edges[$];
+
+    // Figures
+    longint             answers_judged;
+    longint             answers_held;
+    longint             requests_judged;
+    longint             requests_held;
+    longint             queue_orders;
+
+    function new(odp_reference_model owner);
+      this.owner = owner;
+    endfunction
+
+    // ------------------------------------------------------------------------
+    // Edges at which a replay may be issued
+    // ------------------------------------------------------------------------
+
+    // CONTROL takes the bit at the write's edge p, the register beside the
+    // issue one edge later, and from p + 2 on no replay is issued while the
+    // bit is 1. Issue at edge i is therefore barred when the bit is surely 1
+    // after edge i - 2. A write of 0 at p' allows issue again from p' + 2.
+    function bit barred(longint i);
+      if (!written) return 0;
+      return owner.prefetch.replay_hold.possible(i - 1 - HOLD_APPLIES) == 2;
+    endfunction
+
+    // The last edge no later than x at which a replay may have been issued
+    function longint last_allowed(longint x);
+      setting_history hold = owner.prefetch.replay_hold;
+      longint         points[$];
+      longint         e = x - 1 - HOLD_APPLIES;
+      foreach (hold.events[i]) begin
+        points.push_back(hold.events[i].first);
+        points.push_back(hold.events[i].last);
+      end
+      points.sort();
+
+      // The possible values only change at the edges of the events
+      forever begin
+        int     values = hold.possible(e);
+        longint start = NEVER;
+        if (values[0]) return e + 1 + HOLD_APPLIES;
+        foreach (points[k]) if (points[k] <= e) start = points[k];
+        if (start == NEVER) return NEVER;
+        e = start - 1;
+      end
+    endfunction
+
+    // A replay that enters IN at edge t was issued at t - 4 or earlier. For
+    // every allowed edge A followed by barred edges up to t - 4, it was
+    // issued at or before A and was not yet in IN after A. At most two
+    // replays are in that state after any edge.
+    function void answer_groups(longint t, ref longint groups[$]);
+      groups.delete();
+      if (barred(t - ISSUE_TO_IN)) groups.push_back(last_allowed(t - ISSUE_TO_IN - 1));
+      for (longint j = t - ISSUE_TO_IN; j < t; j++) begin
+        if (!barred(j) && barred(j + 1)) groups.push_back(j);
+      end
+    endfunction
+
+    // ------------------------------------------------------------------------
+    // Outcomes at the ports
+    // ------------------------------------------------------------------------
+
+    // Only a replay answers a request that was parked or faulted, and every
+    // RSP_FAULT comes from the replay of a head whose page request failed.
+    function bit replay_answer(request_record record, int status);
+      return status == RSP_FAULT || record.faulted || (record.parked && !owner.missed(record));
+    endfunction
+
+    function void answered(request_record record, int status);
+      replay_outcome item;
+      now = owner.now;
+      settle_queue_order(record);
+      if (!replay_answer(record, status)) return;
+      answer_edges.push_back(now);
+      if (record.parked && !owner.missed(record)) check_queue_order(record);
+      item = new();
+      item.seen = now;
+      item.queue = record.word.slot % QUEUES;
+      item.text = $sformatf("tag %04h of slot %0d", record.word.tag, record.word.slot);
+      to_judge.push_back(item);
+    endfunction
+
+    // A kept entry serves the head of its queue alone, and the head makes
+    // its page request only when its replay is judged.
+    function void page_request(int entry, page_key_t key);
+      replay_outcome item;
+      now = owner.now;
+      if (entry < PRI_SHARED || entry >= PRI_ENTRIES) return;
+      item = new();
+      item.seen = now;
+      item.queue = entry - PRI_SHARED;
+      item.kept_request = 1;
+      item.text = $sformatf("page request from kept entry %0d for %s", entry, owner.key_text(key));
+      to_judge.push_back(item);
+    endfunction
+
+    // Waiting requests that take the fault of a completion park with it. A
+    // request counts only if it was past its SEL stage, no completion of the
+    // page that answers waiters came near it, and no invalidation could make
+    // the entry stale.
+    function void completion_fault(page_state page, logic [1:0] perm);
+      now = owner.now;
+      foreach (page.waiting[i]) begin
+        request_record record = page.waiting[i];
+        longint        since = record.accepted - OUTCOME_WINDOW;
+        if (record.answered >= 0 || record.malformed || record.accepted + RESPONSE_LATENCY >= now) continue;
+        if (perm[0] && !record.word.write) continue;
+        if (page.last_usable >= since || page.inv_accepted >= since || owner.global_inv_accepted >= since ||
+            owner.inv_open) continue;
+        record.faulted = 1;
+      end
+    endfunction
+
+    // ------------------------------------------------------------------------
+    // Queue order of parked work
+    // ------------------------------------------------------------------------
+
+    // A request parked at its first ORD is behind every request of its queue
+    // parked there before it, whatever their slots. An earlier request of
+    // the queue still open counts once its answer shows that it never
+    // missed, and so was parked too.
+    function void check_queue_order(request_record record);
+      int queue = record.word.slot % QUEUES;
+      foreach (owner.by_tag[tag]) begin
+        request_record other = owner.by_tag[tag];
+        if (other != record && other.word.slot % QUEUES == queue && other.word.slot != record.word.slot &&
+            other.accepted < record.accepted && other.parked && !other.dropped) begin
+          queue_suspect item = new();
+          item.parked = other;
+          item.passer = record;
+          suspects.push_back(item);
+        end
+      end
+    endfunction
+
+    function void settle_queue_order(request_record record);
+      for (int i = suspects.size() - 1; i >= 0; i--) begin
+        if (suspects[i].parked == record) begin
+          queue_orders++;
+          if (!owner.missed(record)) begin
+            owner.fail($sformatf("tag %04h of slot %0d answered before tag %04h of slot %0d, parked ahead of it in queue %0d",
+                                 suspects[i].passer.word.tag, suspects[i].passer.word.slot, record.word.tag,
+                                 record.word.slot, record.word.slot % QUEUES));
+          end
+          suspects.delete(i);
+        end
+      end
+    endfunction
+
+    // ------------------------------------------------------------------------
+    // Judgement, once the writes around an outcome are settled
+    // ------------------------------------------------------------------------
+
+    function void judge(replay_outcome item);
+      longint groups[$];
+      if (item.kept_request) begin
+        longint latest = item.seen - 1 - ISSUE_TO_JUDGED;
+        requests_judged++;
+        if (!barred(latest)) return;
+        groups.push_back(last_allowed(latest - 1));
+        requests_held++;
+        foreach (groups[g]) begin
+          requests_from[groups[g]][item.queue]++;
+          if (requests_from[groups[g]][item.queue] > 1) begin
+            owner.fail($sformatf("%s taken at edge %0d: no replay is issued after edge %0d, and the head's request made before it was already taken",
+                                 item.text, item.seen, groups[g]));
+          end
+        end
+        return;
+      end
+
+      answers_judged++;
+      answer_groups(item.seen - RESPONSE_LATENCY, groups);
+      if (groups.size() != 0) answers_held++;
+      foreach (groups[g]) begin
+        answers_from[groups[g]]++;
+        if (answers_from[groups[g]] > ISSUED_AHEAD) begin
+          owner.fail($sformatf("%s answered at edge %0d by a replay issued while the hold stood: no replay is issued after edge %0d, at most %0d issued by then were not yet in IN, and this is answer %0d from them",
+                               item.text, item.seen, groups[g], ISSUED_AHEAD, answers_from[groups[g]]));
+        end
+      end
+    endfunction
+
+    // An outcome is judged once no register access that could move the bit
+    // before it is still open
+    function void end_of_edge(longint e);
+      register_access access = owner.prefetch.pending;
+      now = e;
+      while (to_judge.size() != 0 && to_judge[0].seen + HOLD_JUDGED <= now) begin
+        if (access != null && !access.done && access.first <= to_judge[0].seen) break;
+        judge(to_judge.pop_front());
+      end
+    endfunction
+
+    function void flush(longint e);
+      now = e;
+      while (to_judge.size() != 0) judge(to_judge.pop_front());
+    endfunction
+
+    function void core_reset(longint e);
+      flush(e);
+      suspects.delete();
+    endfunction
+
+    // Replay answers given after edge first and up to edge last
+    function int answers_between(longint first, longint last);
+      int count = 0;
+      foreach (answer_edges[i]) if (answer_edges[i] > first && answer_edges[i] <= last) count++;
+      return count;
+    endfunction
+
+    function void report();
+      $display("REPLAY_HOLD_RULES %0d replay answers judged, %0d of them while issue was held; %0d kept-entry page requests judged, %0d while held; %0d queue orders settled",
+               answers_judged, answers_held, requests_judged, requests_held, queue_orders);
+    endfunction
+
+  endclass
+
+  // --------------------------------------------------------------------------
   // Reference model
   // --------------------------------------------------------------------------
 
@@ -2257,6 +2521,7 @@
     // Cache contents, and the prefetch rules
     odp_cache_model     cache;
     odp_prefetch_model  prefetch;
+    odp_hold_model      hold;
 
     // Figures
     counter_expectation expect_count = new();
@@ -2271,6 +2536,7 @@
       expect_count.clear();
       cache = new(this);
       prefetch = new(this);
+      hold = new(this);
     endfunction
 
     function void fail(string message);
@@ -2339,6 +2605,7 @@
       prefetches_open = 0;
       expect_count.clear();
       cache.reset();
+      hold.core_reset(now);
       prefetch.core_reset(now);
     endfunction
 
@@ -2459,6 +2726,7 @@
       if (response.status == RSP_FAULT) expect_count.fault_responses++;
       else if (record.parked && !missed(record)) expect_count.parked_answers++;
       cache.response(record, now);
+      hold.answered(record, response.status);
     endfunction
 
     function void remove_open(request_record record);
@@ -2661,6 +2929,7 @@
       if (now % 64 == 0) prune_parked();
       cache.end_of_edge(now);
       prefetch.end_of_edge(now);
+      hold.end_of_edge(now);
     endfunction
 
     // dma_req_ready after the initialization sweep, for placing fill probes
@@ -2748,6 +3017,8 @@
           break;
         end
       end
+      if (status == ATS_SUCCESS && (!perm[0] || !perm[1])) hold.completion_fault(page, perm);
+      if (status != ATS_SUCCESS || perm[0]) page.last_usable = now;
       if (status != ATS_SUCCESS) begin
         page.last_error = now;
         return;
@@ -2836,6 +3107,7 @@
       int        entry = index[PRI_ENTRY_W-1:0];
 
       expect_count.page_requests++;
+      hold.page_request(entry, key);
       page.last_pri_request = now;
       page.pri_count++;
       page.faults_unanswered = 0;
diff -ruN a/tb/sneffels_odp_tb.sv b/tb/sneffels_odp_tb.sv
--- a/tb/sneffels_odp_tb.sv
+++ b/tb/sneffels_odp_tb.sv
@@ -182,6 +182,8 @@
   longint             request_ready_edge;
   logic [3:0]         ready_risen;
   bit                 count_enabled = 1;
+  bit                 enable_written = 1;     // CONTROL.prefetch_enable as last written
+  bit                 hold_written;           // CONTROL.replay_hold as last written
   realtime            csr_reset_released;
   longint             csr_edges;
   realtime            csr_edge_time;
@@ -220,6 +222,8 @@
     model.cache.report();
     model.prefetch.flush(edge_count + 1);
     model.prefetch.report();
+    model.hold.flush(edge_count + 1);
+    model.hold.report();
     $display("SUMMARY test %s: %0d accepted, %0d answered, %0d hits checked, %0d ATS requests, %0d page requests, %0d checks failed",
              test_name, accepted_total, model.answered_requests, model.hits_checked,
              hub.ats_taken, hub.pri_taken, model.errors);
@@ -467,6 +471,8 @@
     ats_req_pending = 0;
     pri_req_pending = 0;
     count_enabled = 1;
+    enable_written = 1;
+    hold_written = 0;
   endfunction
 
   // Port trace for failure analysis: +trace=FIRST:LAST edges
@@ -924,7 +930,11 @@
     task automatic csr_write_register(logic [CSR_ADDR_W-1:0] address, logic [CSR_DATA_W-1:0] data);
       logic [CSR_DATA_W-1:0] unused;
       csr_access(1'b1, address, data, unused);
-      if (address == CSR_CONTROL) count_enabled = data[CONTROL_COUNT_ENABLE];
+      if (address == CSR_CONTROL) begin
+        count_enabled = data[CONTROL_COUNT_ENABLE];
+        enable_written = data[CONTROL_PREFETCH_ENABLE];
+        hold_written = data[REPLAY_HOLD_BIT];
+      end
     endtask
 
     task automatic csr_expect(logic [CSR_ADDR_W-1:0] address, logic [CSR_DATA_W-1:0] expected, string what = "");
@@ -936,7 +946,7 @@
     endtask
 
     task automatic set_prefetch(bit enable, int threshold);
-      csr_write_register(CSR_CONTROL, {30'd0, count_enabled, enable});
+      csr_write_register(CSR_CONTROL, {29'd0, hold_written, count_enabled, enable});
       csr_write_register(CSR_THRESHOLD, threshold);
     endtask
 
@@ -1105,6 +1115,7 @@
         "csr_reset":       test_csr_reset();
         "registers":       test_registers();
         "review_cases":    test_review_cases();
+        "replay_hold":     test_replay_hold();
         default:           model.fail($sformatf("unknown test %s", test));
       endcase
       drain(20000, "at the end");
diff -ruN a/tb/sneffels_odp_tb_tests.svh b/tb/sneffels_odp_tb_tests.svh
--- a/tb/sneffels_odp_tb_tests.svh
+++ b/tb/sneffels_odp_tb_tests.svh
@@ -62,7 +62,7 @@
     int     stream_next[int];      // next page index of each trained slot
 
     function automatic logic [CSR_DATA_W-1:0] control_value(bit enable);
-      return {30'd0, count_enabled, enable};
+      return {29'd0, hold_written, count_enabled, enable};
     endfunction
 
     // CONTROL.prefetch_enable written alone, and the edge it took effect
@@ -385,6 +385,125 @@
     endtask
 
     // --------------------------------------------------------------------------
+    // Replay hold, shared by the registers and replay_hold runs
+    // --------------------------------------------------------------------------
+
+    // Edges from the page response of a parked head to its first issue, in a
+    // quiet block, where the arbiter gives the replay the first IN slot
+    longint issue_delay = -1;
+
+    function automatic logic [CSR_DATA_W-1:0] hold_value(bit hold);
+      return {29'd0, hold, count_enabled, enable_written};
+    endfunction
+
+    function automatic logic [CSR_DATA_W-1:0] status_value(bit full);
+      return {29'd0, !enable_written, full, 1'b1};
+    endfunction
+
+    // CONTROL written with the hold bit and the enables as they stand
+    task automatic write_hold(bit hold, output longint performed);
+      csr_write_register(CSR_CONTROL, hold_value(hold));
+      performed = csr_last_access.first;
+    endtask
+
+    // A fault parked at the head of its queue, with its page request taken
+    // and the response held by the hub
+    task automatic park_held_fault(int slot, page_key_t key, int expected, output request_record head);
+      longint since = edge_count;
+      hub.hold_pri[key] = 1;
+      head = send_page(slot, key[PASID_W+PAGE_W-1:PAGE_W], key[PAGE_W-1:0], 0, expected);
+      wait_pri_request(key, since, 2000, "(fault parked at the head of its queue)");
+      step(20);
+    endtask
+
+    // The held page response is taken at edge r, two edges after its release
+    task automatic answer_page_at(page_key_t key, longint r, string what);
+      step_to(r - 2);
+      hub.release_pri(key, edge_count);
+      wait_pri_response(key, r, 400);
+      if (model.page_of(key).last_pri_response != r) begin
+        model.fail($sformatf("page response %s taken at edge %0d, planned for edge %0d", what,
+                             model.page_of(key).last_pri_response, r));
+      end
+    endtask
+
+    // Planned edge of a CONTROL write raised at the csr_clk edge after next,
+    // at least 16 edges ahead
+    task automatic plan_write(output longint planned);
+      do begin
+        step();
+        planned = access_edge(1);
+      end while (planned - edge_count < 16);
+    endtask
+
+    // The head of a refused page is answered with RSP_FAULT by its replay.
+    // The edge of the answer, less the issue-to-answer latency of the
+    // interface (IN at i + 4, answered at IN + 5), gives the issue edge.
+    task automatic measure_issue_delay(int slot, logic [PASID_W-1:0] pasid, int number);
+      longint delays[2];
+      for (int n = 0; n < 2; n++) begin
+        page_key_t     key = key_of(pasid, page_in(PAGE_REFUSED, number + n));
+        request_record head;
+        longint        r;
+        park_held_fault(slot + 8 * n, key, RSP_FAULT, head);
+        r = edge_count + 4;
+        answer_page_at(key, r, "of a head without a hold");
+        wait_answered(head, 1000, "(head after its page response)");
+        delays[n] = head.answered - r - ISSUE_TO_IN - RESPONSE_LATENCY;
+        drain(2000, "after a head without a hold");
+      end
+      issue_delay = delays[0];
+      $display("REPLAY_HOLD a parked head is issued %0d and %0d edges after its page response", delays[0], delays[1]);
+      if (delays[0] != delays[1] || delays[0] < 1 || delays[0] > 32) begin
+        model.fail($sformatf("a parked head issued %0d and %0d edges after its page response in a quiet block, expected one delay of 1 to 32",
+                             delays[0], delays[1]));
+      end
+    endtask
+
+    // A parked head whose page response is placed so that it can first be
+    // issued at edge H + k, where H = p + 1 and the write of data is
+    // performed at p. At k <= 0 it is issued before the hold applies and is
+    // answered at H + k + 9 while the hold stands. At k >= 1 it waits for the
+    // write of 0 at p' and is answered at p' + 11 or later.
+    task automatic hold_at_edge(int k, logic [CSR_DATA_W-1:0] data, logic [CSR_DATA_W-1:0] readback,
+                                string what, int slot, page_key_t key);
+      request_record head;
+      longint        planned;
+      longint        issue;
+      longint        released;
+
+      park_held_fault(slot, key, RSP_FAULT, head);
+      plan_write(planned);
+      start_access(1, CSR_CONTROL, data, 1, planned);
+      issue = planned + HOLD_APPLIES + k;
+      answer_page_at(key, issue - issue_delay, $sformatf("for a first issue at H %0s %0d", k < 0 ? "-" : "+", k < 0 ? -k : k));
+      finish_access(planned, $sformatf("CONTROL write of %08h beside a parked head", data));
+      count_enabled = data[CONTROL_COUNT_ENABLE];
+      enable_written = data[CONTROL_PREFETCH_ENABLE];
+      hold_written = data[REPLAY_HOLD_BIT];
+      step_to(issue + ISSUE_TO_IN + RESPONSE_LATENCY + 40);
+
+      if (k <= 0 && head.answered != issue + ISSUE_TO_IN + RESPONSE_LATENCY) begin
+        model.fail($sformatf("head first issuable at edge %0d, the hold applying at %0d, answered at edge %0d, expected %0d",
+                             issue, planned + HOLD_APPLIES, head.answered, issue + ISSUE_TO_IN + RESPONSE_LATENCY));
+      end
+      if (k > 0 && head.answered >= 0) begin
+        model.fail($sformatf("head first issuable at edge %0d answered at edge %0d, while the hold applying at edge %0d stood",
+                             issue, head.answered, planned + HOLD_APPLIES));
+      end
+      csr_expect(CSR_CONTROL, readback, what);
+      write_hold(0, released);
+      wait_answered(head, 1000, "(head beside the edge of effect)");
+      if (k > 0 && head.answered < released + 2 + ISSUE_TO_IN + RESPONSE_LATENCY) begin
+        model.fail($sformatf("head held from edge %0d answered at edge %0d, the hold released by a write at edge %0d",
+                             planned + HOLD_APPLIES, head.answered, released));
+      end
+      $display("REPLAY_HOLD head first issuable at H %0s %0d, hold written at edge %0d: answered at edge %0d, released by a write at edge %0d",
+               k < 0 ? "-" : "+", k < 0 ? -k : k, planned, head.answered, released);
+      drain(2000, "after a head beside the edge of effect");
+    endtask
+
+    // --------------------------------------------------------------------------
     // workload: sustained traffic, throughput and hit latency
     // --------------------------------------------------------------------------
 
@@ -2323,9 +2442,13 @@
       csr_expect(CSR_CONTROL, 32'h3, "after writes to unmapped addresses");
       csr_expect(CSR_THRESHOLD, 32'h2, "after writes to unmapped addresses");
 
-      // Read-write fields
-      csr_write_register(CSR_CONTROL, 32'hFFFF_FFFF);
-      csr_expect(CSR_CONTROL, 32'h3, "written all ones");
+      // Read-write fields. All ones also sets replay_hold, which applies
+      // one edge after the write: a parked head first issuable at that edge
+      // is answered under the hold, and one first issuable an edge later
+      // waits for the write of 0.
+      measure_issue_delay(40, pasid, 16'h50);
+      hold_at_edge(0, 32'hFFFF_FFFF, 32'h7, "written all ones", 50, key_of(pasid, page_in(PAGE_REFUSED, 16'h52)));
+      hold_at_edge(1, 32'hFFFF_FFFF, 32'h7, "written all ones", 58, key_of(pasid, page_in(PAGE_REFUSED, 16'h53)));
       foreach (counted[i]) begin
         csr_write_register(CSR_CONTROL, i % 4);
         csr_expect(CSR_CONTROL, i % 4, "read back");
@@ -2751,3 +2874,430 @@
       disable_with_offers();
       idle_around_disable();
     endtask
+
+    // --------------------------------------------------------------------------
+    // replay_hold: CONTROL.replay_hold at its edge of effect, heads that need
+    // their own page request, queue order on release, a full queue, resets
+    // and a fault storm
+    // --------------------------------------------------------------------------
+
+    // E-r1: the head of queue 2 is issued at edge H + k, before the hold
+    // applies. Its replay misses, and the completion says not present again,
+    // so the head needs a new page request of its own. It is sent only after
+    // the release, when the head is issued and judged again.
+    task automatic repeat_fault_under_hold(int k, page_key_t key);
+      page_entry     entry = hub.entry_of(key);
+      request_record head;
+      longint        planned;
+      longint        issue;
+      longint        released;
+
+      entry.grant_without_map = 1;
+      park_held_fault(2, key, RSP_OK, head);
+      plan_write(planned);
+      start_access(1, CSR_CONTROL, hold_value(1), 1, planned);
+      issue = planned + HOLD_APPLIES + k;
+      answer_page_at(key, issue - issue_delay, "of a head issued just before the hold");
+      finish_access(planned, "write of the hold beside a head's replay");
+      hold_written = 1;
+
+      // The replay issued before the hold goes on: it misses and is refused
+      // again. Its repeat fault comes after H, so any page request for the
+      // page from then until the release was sent under the hold.
+      wait_ats_request(key, issue, 400, "(replay issued before the hold applied)");
+      wait_ats_completion(key, model.page_of(key).last_ats_request + 1, 400);
+      step(300);
+      if (head.answered >= 0) model.fail($sformatf("head whose replay faulted again answered at edge %0d under the hold", head.answered));
+      if (model.page_of(key).last_pri_request > planned + HOLD_APPLIES) begin
+        model.fail($sformatf("the head's page request after its repeat fault taken at edge %0d, under the hold applying at edge %0d",
+                             model.page_of(key).last_pri_request, planned + HOLD_APPLIES));
+      end
+
+      write_hold(0, released);
+      wait_pri_request(key, released, 400, "(the head's own page request after the release)");
+      if (model.page_of(key).last_pri_request < released + 2 + ISSUE_TO_JUDGED + 1) begin
+        model.fail($sformatf("the head's own page request taken at edge %0d, the hold released by a write at edge %0d",
+                             model.page_of(key).last_pri_request, released));
+      end
+      $display("REPLAY_HOLD repeat fault of a head issued at H %0s %0d: hold written at edge %0d, released at %0d, page request taken at %0d",
+               k < 0 ? "-" : "+", k < 0 ? -k : k, planned, released, model.page_of(key).last_pri_request);
+      wait_answered(head, 4000, "(head whose replay faulted again under the hold)");
+      drain(4000, "after a repeat fault under the hold");
+    endtask
+
+    // Queue 5 is issued last before the hold. Heads of the seven other
+    // queues park and have their page requests refused under the hold. On
+    // release the queues go round robin from where the pick stood, so the
+    // heads are answered in the queue order 6, 7, 0, 1, 2, 3, 4.
+    task automatic round_robin_after_hold(logic [PASID_W-1:0] pasid);
+      int            expected[$] = '{6, 7, 0, 1, 2, 3, 4};
+      request_record last;
+      request_record heads[$];
+      request_record ordered[$];
+      page_key_t     keys[$];
+      page_key_t     key;
+      longint        held;
+      longint        released;
+      string         seen = "";
+
+      key = key_of(pasid, page_in(PAGE_REFUSED, 16'h100));
+      park_held_fault(133, key, RSP_FAULT, last);
+      hub.release_pri(key, edge_count);
+      wait_answered(last, 1000, "(head of queue 5 before the hold)");
+      step(20);
+
+      write_hold(1, held);
+      foreach (expected[i]) begin
+        key = key_of(pasid, page_in(PAGE_REFUSED, 16'h110 + expected[i]));
+        keys.push_back(key);
+        heads.push_back(send_page(128 + expected[i], pasid, key[PAGE_W-1:0], 0, RSP_FAULT));
+      end
+      foreach (keys[i]) wait_pri_request(keys[i], held, 2000, "(fault parked under the hold, shared entry)");
+      foreach (keys[i]) wait_pri_response(keys[i], held, 3000);
+      step(40);
+      foreach (heads[i]) begin
+        if (heads[i].answered >= 0) model.fail($sformatf("head of queue %0d answered at edge %0d under the hold", expected[i], heads[i].answered));
+      end
+
+      write_hold(0, released);
+      wait_all_answered(heads, 2000, "(heads of seven queues after the hold)");
+      ordered = heads;
+      ordered.sort(record) with (record.answered);
+      foreach (ordered[i]) begin
+        seen = {seen, $sformatf(" %0d", ordered[i].word.slot % QUEUES)};
+        if (ordered[i] != heads[i]) begin
+          model.fail($sformatf("after the release at edge %0d the head of queue %0d was answered at position %0d, expected queue %0d",
+                               released, ordered[i].word.slot % QUEUES, i + 1, expected[i]));
+        end
+      end
+      if (ordered[0].answered < released + 2 + ISSUE_TO_IN + RESPONSE_LATENCY) begin
+        model.fail($sformatf("first head answered at edge %0d, the hold released by a write at edge %0d", ordered[0].answered, released));
+      end
+      $display("REPLAY_HOLD release at edge %0d after queue 5: heads answered in queue order%s from edge %0d", released, seen, ordered[0].answered);
+      drain(4000, "after the round robin");
+    endtask
+
+    // The hold is released and set again by back-to-back writes while one
+    // slot has a refused head and sixty hits parked behind it. Replays start
+    // at p' + 2, stop after the second hold applies, except for at most two
+    // already issued, and the rest follow the last release in order.
+    task automatic back_to_back_writes(logic [PASID_W-1:0] pasid, logic [PASID_W-1:0] hot, logic [PAGE_W-1:0] hot_first);
+      page_key_t     key = key_of(pasid, page_in(PAGE_REFUSED, 16'h200));
+      request_record sent[$];
+      request_record head;
+      longint        held;
+      longint        released;
+      longint        again;
+      longint        last_release;
+      int            early = 0;
+      int            resumed = 0;
+      int            late = 0;
+      int            left = 0;
+
+      write_hold(1, held);
+      park_held_fault(30, key, RSP_FAULT, head);
+      sent.push_back(head);
+      for (int i = 0; i < 60; i++) sent.push_back(send_page(30, hot, hot_first + i, 0, RSP_OK));
+      wait_accepted(sent[$]);
+      step(20);
+      hub.release_pri(key, edge_count);
+      wait_pri_response(key, held, 400);
+      step(40);
+
+      write_hold(0, released);
+      write_hold(1, again);
+      step(200);
+      foreach (sent[i]) begin
+        if (sent[i].answered >= 0 && sent[i].answered < released + 2 + ISSUE_TO_IN + RESPONSE_LATENCY) early++;
+        else if (sent[i].answered >= 0 && sent[i].answered <= again + HOLD_APPLIES + RESPONSE_LATENCY) resumed++;
+        else if (sent[i].answered >= 0) late++;
+        else left++;
+      end
+      $display("REPLAY_HOLD writes of 0 at edge %0d and 1 at edge %0d: %0d answered between them, %0d after the new hold applied, %0d left",
+               released, again, resumed, late, left);
+      if (early != 0) model.fail($sformatf("%0d parked requests answered before the release at edge %0d took effect", early, released));
+      if (resumed == 0) model.fail("no replay between a write of 0 and a write of 1 in back-to-back accesses");
+      if (late > ISSUED_AHEAD) model.fail($sformatf("%0d replays answered after the hold written at edge %0d applied, at most %0d were issued before",
+                                                   late, again, ISSUED_AHEAD));
+      if (left == 0) model.fail("every parked request answered between the writes, so the second hold held nothing");
+
+      write_hold(0, last_release);
+      wait_all_answered(sent, 4000, "(parked behind a refused head)");
+      late = 0;
+      foreach (sent[i]) begin
+        if (sent[i].answered > again + HOLD_APPLIES + RESPONSE_LATENCY &&
+            sent[i].answered < last_release + 2 + ISSUE_TO_IN + RESPONSE_LATENCY) late++;
+      end
+      if (late > ISSUED_AHEAD) model.fail($sformatf("%0d replays answered while the hold written at edge %0d stood", late, again));
+      expect_answer_order(sent, "slot 30 through back-to-back writes");
+      drain(4000, "after back-to-back writes");
+    endtask
+
+    // Under the hold the page requests of shared entries go on: sixteen
+    // faults take them all. A fault of queue 0 then parks "request not sent",
+    // and its head takes kept entry 16 and sends the page request only when
+    // it is issued after the release.
+    task automatic not_sent_under_hold(logic [PASID_W-1:0] pasid);
+      page_key_t     key = key_of(pasid, page_in(PAGE_ON_DEMAND, 16'h300));
+      request_record shared[$];
+      request_record head;
+      longint        held;
+      longint        released;
+      int            index;
+
+      write_hold(1, held);
+      take_shared_pri_entries(pasid, 16'h280, shared);
+      hub.hold_pri[key] = 1;
+      head = send_page(0, pasid, key[PAGE_W-1:0], 0, RSP_OK);
+      wait_ats_completion(key, edge_count, 2000);
+      step(300);
+      if (model.page_of(key).pri_count != 0) begin
+        model.fail($sformatf("head parked with no shared PRI entry free sent its page request at edge %0d under the hold",
+                             model.page_of(key).last_pri_request));
+      end
+
+      write_hold(0, released);
+      wait_pri_request(key, released, 400, "(head parked with no shared entry, after the release)");
+      index = pri_entry_for(key);
+      if (index[PRI_ENTRY_W-1:0] != PRI_SHARED) begin
+        model.fail($sformatf("head of queue 0 parked with no shared entry sent its page request from entry %0d, not kept entry %0d",
+                             index[PRI_ENTRY_W-1:0], PRI_SHARED));
+      end
+      if (model.page_of(key).last_pri_request < released + 2 + ISSUE_TO_JUDGED + 1) begin
+        model.fail($sformatf("kept-entry page request taken at edge %0d, the hold released by a write at edge %0d",
+                             model.page_of(key).last_pri_request, released));
+      end
+      $display("REPLAY_HOLD head parked \"request not sent\" under the hold: page request from entry %0d at edge %0d, released at %0d",
+               index[PRI_ENTRY_W-1:0], model.page_of(key).last_pri_request, released);
+      hub.hold_pri.delete();
+      foreach (hub.pri_open[i]) hub.release_pri(hub.pri_open[i].key, edge_count);
+      wait_answered(head, 4000, "(head that used its kept entry)");
+      wait_all_answered(shared, 4000, "(faults on every shared entry)");
+      drain(4000, "after the kept entry under the hold");
+    endtask
+
+    // A granted head and the hits parked behind it fill queue 5 under the
+    // hold, and dma_req_ready falls for every slot by the admission rule. It
+    // rises again as the queue drains after the release.
+    task automatic queue_fills_under_hold(logic [PASID_W-1:0] pasid, logic [PASID_W-1:0] hot, logic [PAGE_W-1:0] hot_first);
+      page_key_t     key = key_of(pasid, page_in(PAGE_ON_DEMAND, 16'h400));
+      request_record sent[$];
+      request_record other;
+      longint        held;
+      longint        released;
+      longint        stall_before;
+      longint        deadline;
+      longint        first_answer = FOREVER;
+
+      write_hold(1, held);
+      sent.push_back(send_page(5, pasid, key[PAGE_W-1:0], 0, RSP_OK));
+      wait_pri_response(key, held, 2000);
+      for (int i = 0; i < 70; i++) sent.push_back(send_page(5, hot, hot_first + 1 + (i % 63), 0, RSP_OK));
+      other = send_page(6, hot, hot_first, 0, RSP_OK);
+      deadline = edge_count + 2000;
+      while (model.queue_load[5] < 62) begin
+        if (edge_count > deadline) fatal($sformatf("queue 5 holds only %0d requests under the hold", model.queue_load[5]));
+        step();
+      end
+      step(20);
+      stall_before = stall_total;
+      step(300);
+      $display("REPLAY_HOLD queue 5 holds %0d requests under the hold, dma_req_ready low %0d of 300 cycles",
+               model.queue_load[5], stall_total - stall_before);
+      if (stall_total - stall_before != 300) model.fail("dma_req_ready not held low while queue 5 filled under the hold");
+      csr_expect(CSR_STATUS, status_value(1), "with queue 5 full under the hold");
+      foreach (sent[i]) if (sent[i].answered >= 0) model.fail($sformatf("tag %04h of slot 5 answered under the hold", sent[i].word.tag));
+
+      write_hold(0, released);
+      wait_all_answered(sent, 8000, "(queue 5 after the hold)");
+      wait_answered(other, 2000, "(slot 6 held off by the full queue)");
+      foreach (sent[i]) if (sent[i].answered < first_answer) first_answer = sent[i].answered;
+      if (first_answer < released + 2 + ISSUE_TO_IN + RESPONSE_LATENCY) begin
+        model.fail($sformatf("queue 5 answered from edge %0d, the hold released by a write at edge %0d", first_answer, released));
+      end
+      if (other.accepted < released) model.fail($sformatf("slot 6 accepted at edge %0d while queue 5 was full", other.accepted));
+      expect_answer_order(sent, "slot 5 after the hold");
+      drain(8000, "after the full queue under the hold");
+      csr_expect(CSR_STATUS, status_value(0), "after queue 5 drained");
+    endtask
+
+    // A register-port reset alone leaves the hold in force. A write of 0 cut
+    // short by it is not performed; one performed before it releases.
+    task automatic port_resets_under_hold(logic [PASID_W-1:0] pasid);
+      page_key_t     key = key_of(pasid, page_in(PAGE_REFUSED, 16'h500));
+      request_record head;
+      longint        held;
+      longint        released;
+
+      write_hold(1, held);
+      park_held_fault(6, key, RSP_FAULT, head);
+      hub.release_pri(key, edge_count);
+      wait_pri_response(key, held, 400);
+      step(30);
+
+      // Handshake idle, and a read in the first access after the reset
+      csr_port_reset(2.0);
+      csr_expect(CSR_CONTROL, hold_value(1), "in the first access after a register-port reset under the hold");
+      step(200);
+      if (head.answered >= 0) model.fail($sformatf("head answered at edge %0d after a register-port reset alone under the hold", head.answered));
+
+      // A write of 0 cut before any core edge sampled csr_req
+      csr_raise(1'b1, CSR_CONTROL, hold_value(0));
+      csr_port_reset(0.05);
+      csr_expect(CSR_CONTROL, hold_value(1), "after a register-port reset that cut the write of 0");
+      step(200);
+      if (head.answered >= 0) model.fail($sformatf("head answered at edge %0d after a reset cut the write of 0", head.answered));
+
+      // A write of 0 that the core performed before the reset reached it
+      csr_raise(1'b1, CSR_CONTROL, hold_value(0));
+      released = csr_last_access.first;
+      csr_port_reset(6.0);
+      hold_written = 0;
+      csr_expect(CSR_CONTROL, hold_value(0), "after a register-port reset behind a performed write of 0");
+      wait_answered(head, 1000, "(head released by a write of 0 before a register-port reset)");
+      if (head.answered < released + 2 + ISSUE_TO_IN + RESPONSE_LATENCY) begin
+        model.fail($sformatf("head answered at edge %0d, the write of 0 performed at edge %0d", head.answered, released));
+      end
+      drain(4000, "after register-port resets under the hold");
+    endtask
+
+    // Random faults, refusals, errors and hits in 24 slots
+    task automatic storm_traffic(logic [PASID_W-1:0] pasid, logic [PASID_W-1:0] hot, logic [PAGE_W-1:0] hot_first);
+      use_hot_pages(hot, hot_first, 64);
+      traffic_pasid = pasid;
+      clear_mix();
+      mix_weight[MIX_HIT] = 40;
+      mix_weight[MIX_FRESH] = 10;
+      mix_weight[MIX_FAULT] = 25;
+      mix_weight[MIX_REFUSED] = 10;
+      mix_weight[MIX_READ_ONLY] = 5;
+      mix_weight[MIX_BROKEN] = 5;
+      mix_weight[MIX_MALFORMED] = 5;
+      slot_low = 0;
+      slot_high = 23;
+      write_pct = 25;
+      offer_pct = 90;
+      hub.pri_delay_min = 10;
+      hub.pri_delay_max = 80;
+      traffic_limit = -1;
+      traffic_on = 1;
+    endtask
+
+    // Under the hold a queue fills as every slot of it gets parked work.
+    // Requests of its slots that are not parked still free credits, so
+    // dma_req_ready may rise at times until then, and afterwards it stays low.
+    task automatic wait_ready_held(int cycles, string what);
+      longint deadline = edge_count + 4000;
+      longint start = edge_count;
+      int     run = 0;
+      int     most = 0;
+      while (run < cycles) begin
+        longint stall_before = stall_total;
+        if (edge_count > deadline) fatal($sformatf("dma_req_ready not held low for %0d cycles %s", cycles, what));
+        step();
+        if (stall_total > stall_before) run++;
+        else run = 0;
+      end
+      foreach (model.queue_load[q]) if (model.queue_load[q] > most) most = model.queue_load[q];
+      $display("REPLAY_HOLD %s: dma_req_ready low for %0d cycles in a row, %0d cycles after the search began, %0d requests in the fullest queue",
+               what, cycles, edge_count - start, most);
+      if (most < QUEUE_DEPTH - 2) model.fail($sformatf("dma_req_ready held low %s with at most %0d requests in a queue", what, most));
+    endtask
+
+    // A fault storm held until a queue is full, released and held again by
+    // back-to-back writes, then released for good
+    task automatic storm_under_hold(logic [PASID_W-1:0] pasid, logic [PASID_W-1:0] hot, logic [PAGE_W-1:0] hot_first);
+      longint held;
+      longint released;
+      longint again;
+      longint last_release;
+
+      storm_traffic(pasid, hot, hot_first);
+      step(300);
+      write_hold(1, held);
+      wait_ready_held(100, "in a fault storm under the hold");
+      csr_expect(CSR_STATUS, status_value(1), "in a fault storm under the hold");
+      if (model.hold.answers_between(held + HOLD_APPLIES + RESPONSE_LATENCY, edge_count) > ISSUED_AHEAD) begin
+        model.fail($sformatf("%0d replay answers after the hold applied at edge %0d",
+                             model.hold.answers_between(held + HOLD_APPLIES + RESPONSE_LATENCY, edge_count), held + HOLD_APPLIES));
+      end
+
+      write_hold(0, released);
+      write_hold(1, again);
+      $display("REPLAY_HOLD fault storm: hold at edge %0d, released at %0d and held again at %0d, %0d replay answers between",
+               held, released, again, model.hold.answers_between(released, again + HOLD_APPLIES + RESPONSE_LATENCY));
+      step(400);
+      write_hold(0, last_release);
+
+      // The intake resumes as the queues drain
+      while (!dma_req_ready) begin
+        if (edge_count > last_release + 3000) fatal($sformatf("dma_req_ready still low 3000 cycles after the release at edge %0d", last_release));
+        step();
+      end
+      $display("REPLAY_HOLD fault storm released at edge %0d: dma_req_ready high again at edge %0d", last_release, edge_count + 1);
+      traffic_limit = 400;
+      while (traffic_limit != 0) step();
+      drain(20000, "after the fault storm");
+      check_counters("fault storm under the hold");
+    endtask
+
+    // A core reset during the hold returns CONTROL to 0x3, so replays run
+    // again without a write
+    task automatic core_reset_under_hold(logic [PASID_W-1:0] pasid, logic [PASID_W-1:0] hot, logic [PAGE_W-1:0] hot_first);
+      page_key_t             key = key_of(pasid, page_in(PAGE_REFUSED, 16'h600));
+      logic [CSR_DATA_W-1:0] value;
+      request_record         head;
+      longint                held;
+      int                    cycles;
+
+      storm_traffic(pasid, hot, hot_first);
+      step(300);
+      write_hold(1, held);
+      step(400);
+      assert_core_reset();
+      repeat (20) @(posedge core_clk);
+      withdraw_offers();
+      release_core_reset();
+
+      // The first access after the reset
+      csr_raise(1'b0, CSR_CONTROL, 0);
+      csr_wait_ack(1'b1, 400, cycles);
+      value = csr_rdata;
+      csr_drop();
+      csr_wait_ack(1'b0, 10, cycles);
+      if (value !== 32'h3) model.fail($sformatf("CONTROL read %08h in the first access after a core reset under the hold, expected 3", value));
+      if (!init_done) model.fail("register access performed before the initialization sweep was done");
+
+      set_prefetch(0, 2);
+      warm(hot, hot_first, 64);
+      head = send_page(4, pasid, key[PAGE_W-1:0], 0, RSP_FAULT);
+      wait_answered(head, 3000, "(refused head after a core reset under the hold)");
+      storm_traffic(pasid, hot, hot_first);
+      traffic_limit = 300;
+      while (traffic_limit != 0) step();
+      drain(20000, "after a core reset under the hold");
+      check_counters("after a core reset under the hold");
+    endtask
+
+    task automatic test_replay_hold();
+      logic [PASID_W-1:0] pasid = 20'h0C000;
+      logic [PASID_W-1:0] hot = 20'h0C001;
+      logic [PAGE_W-1:0]  hot_first = page_in(PAGE_READ_WRITE, 48'h9000);
+
+      // Prefetching off, so that a quiet block has no internal work
+      set_prefetch(0, 2);
+      warm(hot, hot_first, 64);
+      measure_issue_delay(3, pasid, 16'h10);
+      for (int k = -2; k <= 3; k++) begin
+        hold_at_edge(k, hold_value(1), {29'd0, 1'b1, count_enabled, enable_written}, "under the hold", 3,
+                     key_of(pasid, page_in(PAGE_REFUSED, 16'h20 + k + 2)));
+      end
+      for (int k = -1; k <= 0; k++) repeat_fault_under_hold(k, key_of(pasid, page_in(PAGE_ON_DEMAND, 16'h30 + k + 1)));
+      round_robin_after_hold(pasid);
+      back_to_back_writes(pasid, hot, hot_first);
+      not_sent_under_hold(20'h0C010);
+      queue_fills_under_hold(pasid, hot, hot_first);
+      port_resets_under_hold(pasid);
+      storm_under_hold(20'h0C020, hot, hot_first);
+      core_reset_under_hold(20'h0C030, hot, hot_first);
+    endtask
