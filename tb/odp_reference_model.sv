// ============================================================================
// odp_reference_model.sv : scoreboard model of the interface rules
// ============================================================================

package odp_reference_pkg;

  import sneffels_odp_pkg::*;

  typedef logic [PASID_W+PAGE_W-1:0] page_key_t;

  localparam int     RESPONSE_LATENCY = 5;
  localparam longint NEVER            = -64'sd1000000000;

  localparam longint FOREVER          = 64'sd1000000000000;

  // Events of the same page up to this many edges before acceptance can still
  // decide an outcome, because a completion or a page response is queued
  // inside the block before its waiters are closed. A completion is also
  // taken as still queued until the ports show a lookup that came after it.
  localparam longint OUTCOME_WINDOW   = 128;

  // An operation passes ORD four edges after acceptance. Park evidence older
  // than acceptance plus this margin is taken as seen by the operation.
  localparam longint PARK_MARGIN      = 2;

  // Edges within which a miss shows at the ATS port, hub stalls included
  localparam longint MISS_SETTLE      = 24;

  function automatic page_key_t make_key(logic [PASID_W-1:0] pasid, logic [PAGE_W-1:0] page);
    return {pasid, page};
  endfunction

  function automatic bit is_malformed(dma_req_t request);
    return (request.reserved != 0) || (request.length == 0) ||
           ({1'b0, request.va[11:0]} + {1'b0, request.length} > 14'd4096);
  endfunction

  // --------------------------------------------------------------------------
  // Records
  // --------------------------------------------------------------------------

  class request_record;
    int unsigned id;
    dma_req_t    word;
    bit          malformed;
    page_key_t   key;
    longint      accepted   = -1;
    longint      answered   = -1;
    int          status     = -1;
    int          expected   = -1;     // fixed status for a directed request
    bit          open_at_accept;      // the page had an ATS request outstanding
    bit          overtaken;           // a later request of the slot was answered first
    bit          parked;              // parking proved at the ports
    bit          hit;
    bit          dropped;             // lost to a core reset
    logic [PA_W-1:0] pa;
    logic [1:0]  perm;
  endclass

  class park_evidence;
    longint        start;
    bit            inferred;          // one request that found parked work at ORD
    request_record members[$];

    function bit active();
      foreach (members[i]) begin
        if (members[i].answered >= 0) return 0;
      end
      return 1;
    endfunction

    function bit holds(request_record record);
      foreach (members[i]) begin
        if (members[i] == record) return 1;
      end
      return 0;
    endfunction
  endclass

  class suspicion;
    request_record parked;
    request_record passer;
    longint        start;
  endclass

  class fetch_record;
    longint          sent;
    longint          delivered;
    logic [PPN_W-1:0] ppn;
    logic [1:0]      perm;
  endclass

  class ats_record;
    logic [ATS_TAG_W-1:0] tag;
    longint               sent;
    bit                   write;
    bit                   prefetch;
  endclass

  class page_state;
    longint          last_ats_request    = NEVER;
    longint          last_ats_completion = NEVER;
    longint          last_error          = NEVER;
    longint          last_pri_failure    = NEVER;
    longint          last_pri_request    = NEVER;
    longint          last_pri_response   = NEVER;
    longint          invalidated         = NEVER;   // acceptance edge of the last invalidation done
    longint          inv_accepted        = NEVER;   // acceptance edge of the last invalidation taken
    longint          full_fill           = NEVER;
    longint          settled_after       = NEVER;   // lookups entering IN from here see the last completion
    int              faults_unanswered;             // not-present completions since the last page request
    int              ats_count;
    int              ats_write_count;
    int              pri_count;
    fetch_record     fetches[$];
    ats_record       open_ats[$];
    request_record   waiting[$];
  endclass

  class slow_answer;
    longint accepted;
    longint answered;
  endclass

  // --------------------------------------------------------------------------
  // Expected counter values, since the last clear
  // --------------------------------------------------------------------------

  class counter_expectation;
    longint requests;
    longint ats_requests;
    longint sure_prefetches;
    longint page_requests;
    longint non_ok;
    longint ok;
    longint clean_hits;
    longint fault_responses;
    longint parked_answers;
    longint pri_successes;
    longint protocol_errors;
    longint invalidations;
    longint stall_cycles;
    longint fault_completions;

    function void clear();
      requests = 0; ats_requests = 0; sure_prefetches = 0; page_requests = 0;
      non_ok = 0; ok = 0; clean_hits = 0; fault_responses = 0; parked_answers = 0;
      pri_successes = 0; protocol_errors = 0; invalidations = 0; stall_cycles = 0;
      fault_completions = 0;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Reference model
  // --------------------------------------------------------------------------

  class odp_reference_model;

    string  test_name = "";
    string  inject = "";                 // breaks one expected value, to show a check failing
    int     errors;
    int     message_limit = 40;
    longint now;

    // Checks that a test may switch
    bit     prefetch_allowed = 1;
    int     prefetch_grace;            // prefetches still allowed after disabling
    bit     refill_check;              // no ATS request for a page cached with full access
    int     tracker_depth;             // from the ID register
    int     livelock_limit = 24;

    // Requests
    request_record requests[$];
    request_record by_tag[int];
    request_record slot_open[int][$];
    request_record pending_ord[$];      // accepted, not yet past ORD
    park_evidence  parked[int][$];
    suspicion      suspects[$];
    slow_answer    slow[int][$];
    int            queue_load[QUEUES];

    // Pages and invalidations
    page_state     pages[page_key_t];
    longint        global_invalidated  = NEVER;
    longint        global_inv_accepted = NEVER;
    bit            inv_open;
    bit            inv_all_pages;
    page_key_t     inv_key;
    longint        inv_accepted;
    int            prefetches_open;

    // Figures
    counter_expectation expect_count = new();
    int     worst_hit;
    longint hits_checked;
    longint responses;
    longint answered_requests;
    longint fills;
    longint slow_responses;

    function new();
      expect_count.clear();
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= message_limit) begin
        $display("CHECK FAILED [%s] edge %0d: %s", test_name, now, message);
      end
      if (errors == message_limit) begin
        $display("CHECK FAILED [%s] further failures are counted only", test_name);
      end
    endfunction

    function page_state page_of(page_key_t key);
      if (!pages.exists(key)) pages[key] = new();
      return pages[key];
    endfunction

    function string key_text(page_key_t key);
      return $sformatf("pasid %05h page %013h", key[PASID_W+PAGE_W-1:PAGE_W], key[PAGE_W-1:0]);
    endfunction

    function int outstanding();
      return by_tag.size();
    endfunction

    // The oldest requests still open, for a failure report
    function void show_outstanding(int limit = 12);
      request_record open[$];
      foreach (by_tag[tag]) open.push_back(by_tag[tag]);
      open.sort(record) with (record.accepted);
      foreach (open[i]) begin
        if (i < limit) begin
          $display("OPEN tag %04h slot %0d queue %0d %s %s accepted at %0d%s", open[i].word.tag, open[i].word.slot,
                   open[i].word.slot % QUEUES, open[i].word.write ? "write" : "read", key_text(open[i].key),
                   open[i].accepted, open[i].malformed ? ", malformed" : "");
        end
      end
    endfunction

    // Requests that are no longer answered as hits
    function int slow_pending();
      int count = 0;
      foreach (by_tag[tag]) begin
        if (by_tag[tag].accepted < now - RESPONSE_LATENCY) count++;
      end
      return count;
    endfunction

    // ------------------------------------------------------------------------
    // Core reset: everything in flight is forgotten
    // ------------------------------------------------------------------------

    function void core_reset();
      foreach (by_tag[tag]) by_tag[tag].dropped = 1;
      by_tag.delete();
      slot_open.delete();
      pending_ord.delete();
      parked.delete();
      suspects.delete();
      slow.delete();
      pages.delete();
      foreach (queue_load[q]) queue_load[q] = 0;
      global_invalidated = NEVER;
      global_inv_accepted = NEVER;
      inv_open = 0;
      prefetches_open = 0;
      expect_count.clear();
    endfunction

    // ------------------------------------------------------------------------
    // Request accepted at edge now
    // ------------------------------------------------------------------------

    function void accept(request_record record);
      page_state page;
      int queue;

      record.accepted = now;
      record.malformed = is_malformed(record.word);
      record.key = make_key(record.word.pasid, record.word.va[VA_W-1:PAGE_OFFSET_W]);
      if (by_tag.exists(record.word.tag)) begin
        fail($sformatf("bench reused tag %04h while it is outstanding", record.word.tag));
      end
      by_tag[record.word.tag] = record;
      slot_open[record.word.slot].push_back(record);
      pending_ord.push_back(record);

      queue = record.word.slot % QUEUES;
      if (queue_load[queue] >= QUEUE_DEPTH) begin
        fail($sformatf("request of slot %0d accepted while queue %0d holds all %0d credits",
                       record.word.slot, queue, QUEUE_DEPTH));
      end
      queue_load[queue]++;

      page = page_of(record.key);
      record.open_at_accept = (page.open_ats.size() != 0);
      if (!record.malformed) begin
        page.waiting.push_back(record);
        foreach (page.open_ats[i]) begin
          if (page.open_ats[i].prefetch) begin
            page.open_ats[i].prefetch = 0;
            prefetches_open--;
          end
        end
      end
      expect_count.requests++;
    endfunction

    // ------------------------------------------------------------------------
    // Response at edge now
    // ------------------------------------------------------------------------

    function void respond(dma_rsp_t response);
      request_record record;
      page_state     page;
      longint        latency;
      bit            excused;

      responses++;
      if (!by_tag.exists(response.tag)) begin
        fail($sformatf("response with tag %04h names no outstanding request", response.tag));
        return;
      end
      record = by_tag[response.tag];
      by_tag.delete(response.tag);
      record.answered = now;
      record.status = response.status;
      record.pa = response.pa;
      record.perm = response.perm;
      answered_requests++;
      latency = now - record.accepted;
      page = page_of(record.key);

      remove_open(record);
      queue_load[record.word.slot % QUEUES]--;

      if (latency < RESPONSE_LATENCY) begin
        fail($sformatf("tag %04h answered %0d cycles after acceptance", response.tag, latency));
      end

      check_status(record, response, page);
      check_order(record, page);
      settle_suspects(record);

      // Hit and malformed latency
      excused = (page.last_ats_request >= record.accepted) ||
                completion_near(page, record.accepted) ||
                order_excuse(record);
      if (!excused && (response.status == RSP_OK || record.malformed)) begin
        longint expected_latency = RESPONSE_LATENCY + (inject == "latency");
        string  kind = "hit";
        if (record.malformed) kind = "malformed request";
        if (latency != expected_latency) begin
          fail($sformatf("%s of slot %0d tag %04h answered %0d cycles after acceptance, not %0d",
                         kind, record.word.slot, response.tag, latency, expected_latency));
        end
        if (response.status == RSP_OK) begin
          record.hit = 1;
          hits_checked++;
          if (latency > worst_hit) worst_hit = latency;
          if (page.last_ats_completion < record.accepted - 16) expect_count.clean_hits++;
        end
      end
      if (latency > RESPONSE_LATENCY) begin
        slow_answer entry = new();
        entry.accepted = record.accepted;
        entry.answered = now;
        slow[record.word.slot].push_back(entry);
        slow_responses++;
      end

      // The operation answered now entered IN five edges ago, after the
      // page's last completion, so later lookups see that completion.
      if (!record.malformed && now - RESPONSE_LATENCY > page.last_ats_completion &&
          page.settled_after > now - RESPONSE_LATENCY) begin
        page.settled_after = now - RESPONSE_LATENCY;
      end

      if (response.status == RSP_OK) expect_count.ok++;
      else expect_count.non_ok++;
      if (response.status == RSP_FAULT) expect_count.fault_responses++;
      else if (record.parked && !missed(record)) expect_count.parked_answers++;
    endfunction

    function void remove_open(request_record record);
      page_state page = page_of(record.key);
      int        slot = record.word.slot;
      for (int i = 0; i < slot_open[slot].size(); i++) begin
        if (slot_open[slot][i] == record) begin
          slot_open[slot].delete(i);
          break;
        end
      end
      foreach (page.waiting[i]) begin
        if (page.waiting[i] == record) begin
          page.waiting.delete(i);
          break;
        end
      end
    endfunction

    // The ports show that a request may have missed
    function bit missed(request_record record);
      page_state page = page_of(record.key);
      return record.open_at_accept || page.last_ats_request >= record.accepted ||
             completion_near(page, record.accepted);
    endfunction

    // A completion of the page arrived shortly before acceptance, or the
    // ports have not yet shown that it acted
    function bit completion_near(page_state page, longint accepted);
      return page.last_ats_completion >= accepted - OUTCOME_WINDOW || accepted < page.settled_after;
    endfunction

    // An earlier request of the slot answered late, after this one passed
    // ORD, shows that this one may have been parked behind it.
    function bit order_excuse(request_record record);
      longint keep_after = now - 4096;
      if (!slow.exists(record.word.slot)) return 0;
      while (slow[record.word.slot].size() != 0 && slow[record.word.slot][0].answered < keep_after) begin
        void'(slow[record.word.slot].pop_front());
      end
      for (int i = 0; i < slow[record.word.slot].size(); i++) begin
        if (slow[record.word.slot][i].accepted < record.accepted &&
            slow[record.word.slot][i].answered > record.accepted + RESPONSE_LATENCY - 1) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // ------------------------------------------------------------------------
    // Allowed outcomes of one request
    // ------------------------------------------------------------------------

    function void check_status(request_record record, dma_rsp_t response, page_state page);
      string who = $sformatf("tag %04h slot %0d %s %s", response.tag, record.word.slot,
                             record.word.write ? "write" : "read", key_text(record.key));

      if (record.expected >= 0 && response.status != record.expected) begin
        fail($sformatf("%s: status %0d, expected %0d", who, response.status, record.expected));
      end
      if (record.malformed != (response.status == RSP_MALFORMED)) begin
        fail($sformatf("%s: status %0d for a %s request", who, response.status,
                       record.malformed ? "malformed" : "well-formed"));
        return;
      end
      if (response.status != RSP_OK) begin
        if (response.pa != 0 || response.perm != 0) begin
          fail($sformatf("%s: status %0d with pa %016h perm %0b", who, response.status,
                         response.pa, response.perm));
        end
      end
      case (response.status)
        RSP_OK:        check_translation(record, response, page, who);
        RSP_FAULT: begin
          if (page.last_pri_failure < record.accepted - OUTCOME_WINDOW) begin
            fail($sformatf("%s: RSP_FAULT without a failed page request for its page", who));
          end
        end
        RSP_ERROR: begin
          if (page.last_error < record.accepted - OUTCOME_WINDOW && !(record.accepted < page.settled_after)) begin
            fail($sformatf("%s: RSP_ERROR without an error completion for its page", who));
          end
        end
        default: ;
      endcase
    endfunction

    function void check_translation(request_record record, dma_rsp_t response, page_state page, string who);
      longint floor_edge;
      bit     found;

      if (response.pa[PAGE_OFFSET_W-1:0] != record.word.va[PAGE_OFFSET_W-1:0]) begin
        fail($sformatf("%s: pa offset %03h, va offset %03h", who,
                       response.pa[PAGE_OFFSET_W-1:0], record.word.va[PAGE_OFFSET_W-1:0]));
      end
      if (!response.perm.read || (record.word.write && !response.perm.write)) begin
        fail($sformatf("%s: RSP_OK with perm %0b", who, response.perm));
      end

      // A translation counts only if its ATS request was sent after the last
      // invalidation of the page that is done.
      floor_edge = page.invalidated > global_invalidated ? page.invalidated : global_invalidated;
      foreach (page.fetches[i]) begin
        if (page.fetches[i].sent > floor_edge && page.fetches[i].delivered < now &&
            (page.fetches[i].ppn ^ PPN_W'(inject == "translation")) == response.pa[PA_W-1:PAGE_OFFSET_W] &&
            page.fetches[i].perm == response.perm) begin
          found = 1;
        end
      end
      if (!found) begin
        fail($sformatf("%s: translation ppn %013h perm %0b is not one the hub gave since the last invalidation done",
                       who, response.pa[PA_W-1:PAGE_OFFSET_W], response.perm));
      end
    endfunction

    // ------------------------------------------------------------------------
    // Per-slot order
    // ------------------------------------------------------------------------

    function void check_order(request_record record, page_state page);
      int slot = record.word.slot;

      // Parked work proved at the ports must not be passed
      if (!parked.exists(slot)) parked[slot] = {};
      if (!slot_open.exists(slot)) slot_open[slot] = {};
      for (int i = 0; i < parked[slot].size(); i++) begin
        if (parked[slot][i].start <= record.accepted + PARK_MARGIN &&
            !parked[slot][i].holds(record) && parked[slot][i].active() &&
            !(parked[slot][i].inferred && doubtful(parked[slot][i].members[0]))) begin
          if (parked[slot][i].inferred) begin
            // Inferred parking is only a suspicion until the parked request
            // is answered, because its ATS request may still come
            suspicion item = new();
            item.parked = parked[slot][i].members[0];
            item.passer = record;
            item.start = parked[slot][i].start;
            suspects.push_back(item);
          end else begin
            fail($sformatf("tag %04h of slot %0d passed parked work of its slot (tag %04h, parked by edge %0d)",
                           record.word.tag, slot, parked[slot][i].members[0].word.tag, parked[slot][i].start));
          end
          break;
        end
      end

      // Only a request that missed may be overtaken
      for (int i = 0; i < slot_open[slot].size(); i++) begin
        if (slot_open[slot][i].accepted < record.accepted) begin
          slot_open[slot][i].overtaken = 1;
          if (slot_open[slot][i].malformed) begin
            fail($sformatf("malformed tag %04h of slot %0d overtaken by tag %04h",
                           slot_open[slot][i].word.tag, slot, record.word.tag));
          end
        end
      end
      if (record.overtaken && !record.malformed) begin
        if (!missed(record)) begin
          fail($sformatf("tag %04h of slot %0d was overtaken by a later request of its slot but never missed",
                         record.word.tag, slot));
        end
      end
    endfunction

    // A request suspected of having been passed while parked is judged when
    // it is answered: only one that never showed a miss was parked.
    function void settle_suspects(request_record record);
      for (int i = suspects.size() - 1; i >= 0; i--) begin
        if (suspects[i].parked == record) begin
          if (!missed(record)) begin
            fail($sformatf("tag %04h of slot %0d passed parked work of its slot (tag %04h, parked by edge %0d)",
                           suspects[i].passer.word.tag, record.word.slot, record.word.tag, suspects[i].start));
          end
          suspects.delete(i);
        end
      end
    endfunction

    // A miss waits in the tracker and is not parked when it first passes ORD,
    // so a request counts as parked there only if it shows no miss in the
    // cycles its ATS request could take to appear.
    function bit doubtful(request_record record);
      return missed(record) || now - record.accepted < MISS_SETTLE;
    endfunction

    // A request that is neither answered five edges after acceptance nor
    // shown to have missed was parked at ORD.
    function void end_of_edge();
      while (pending_ord.size() != 0 && pending_ord[0].accepted <= now - RESPONSE_LATENCY) begin
        request_record record = pending_ord.pop_front();
        if (record.answered < 0 && !record.dropped && !missed(record)) begin
          park_evidence item = new();
          item.start = now;
          item.inferred = 1;
          item.members.push_back(record);
          record.parked = 1;
          if (!parked.exists(record.word.slot)) parked[record.word.slot] = {};
          parked[record.word.slot].push_back(item);
        end
      end
      if (now % 64 == 0) prune_parked();
    endfunction

    function void prune_parked();
      foreach (parked[slot]) begin
        for (int i = parked[slot].size() - 1; i >= 0; i--) begin
          if (!parked[slot][i].active()) parked[slot].delete(i);
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // ATS requests and completions
    // ------------------------------------------------------------------------

    function void ats_request(logic [ATS_TAG_W-1:0] tag, page_key_t key, bit write);
      page_state page = page_of(key);
      ats_record entry;
      bit        wanted_write;

      expect_count.ats_requests++;
      if (tag >= tracker_depth) begin
        fail($sformatf("ATS request tag %0d beyond the %0d tracker entries", tag, tracker_depth));
      end
      if (page.open_ats.size() != 0) begin
        fail($sformatf("second ATS request for %s while tag %0d is outstanding",
                       key_text(key), page.open_ats[0].tag));
      end
      if (refill_check && page.full_fill > NEVER &&
          page.full_fill > page.inv_accepted && page.full_fill > global_inv_accepted) begin
        fail($sformatf("ATS request for %s, already cached with read and write", key_text(key)));
      end

      entry = new();
      entry.tag = tag;
      entry.sent = now;
      entry.write = write;
      foreach (page.waiting[i]) begin
        if (page.waiting[i].word.write) wanted_write = 1;
      end
      if (page.waiting.size() == 0) begin
        entry.prefetch = 1;
        expect_count.sure_prefetches++;
        prefetches_open++;
        if (write) begin
          fail($sformatf("prefetch ATS request for %s asks for write", key_text(key)));
        end
        if (!prefetch_allowed) begin
          if (prefetch_grace > 0) prefetch_grace--;
          else fail($sformatf("ATS request for %s, which no request waits on, while prefetch is off", key_text(key)));
        end
        if (prefetches_open > tracker_depth / 2) begin
          fail($sformatf("%0d prefetch requests outstanding, more than %0d", prefetches_open, tracker_depth / 2));
        end
      end else if (write && !wanted_write) begin
        fail($sformatf("ATS request for %s asks for write, but only reads wait on it", key_text(key)));
      end
      page.open_ats.push_back(entry);
      page.last_ats_request = now;
      page.ats_count++;
      if (write) page.ats_write_count++;
    endfunction

    // Returns the edge at which the completion's request was sent
    function void ats_completion(logic [ATS_TAG_W-1:0] tag, page_key_t key,
                                 logic [PPN_W-1:0] ppn, logic [1:0] perm, logic [1:0] status,
                                 longint sent);
      page_state page = page_of(key);

      page.last_ats_completion = now;
      page.settled_after = FOREVER;
      foreach (page.open_ats[i]) begin
        if (page.open_ats[i].tag == tag) begin
          if (page.open_ats[i].prefetch) prefetches_open--;
          page.open_ats.delete(i);
          break;
        end
      end
      if (status != ATS_SUCCESS) begin
        page.last_error = now;
        return;
      end
      if (!perm[0] || !perm[1]) expect_count.fault_completions++;
      if (perm[0]) begin
        fetch_record fetch = new();
        fetch.sent = sent;
        fetch.delivered = now;
        fetch.ppn = ppn;
        fetch.perm = perm;
        page.fetches.push_back(fetch);
        fills++;
        if (perm == 2'b11 && sent > page.inv_accepted && sent > global_inv_accepted) page.full_fill = now;
      end
      if (!perm[0]) begin
        page.faults_unanswered++;
        if (page.faults_unanswered > livelock_limit) begin
          fail($sformatf("%0d not-present completions for %s without a new page request",
                         page.faults_unanswered, key_text(key)));
          page.faults_unanswered = 0;
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Invalidations
    // ------------------------------------------------------------------------

    function void inv_accept(bit all_pages, page_key_t key);
      if (inv_open) fail("invalidation accepted while one is outstanding");
      inv_open = 1;
      inv_all_pages = all_pages;
      inv_key = key;
      inv_accepted = now;
      if (all_pages) begin
        global_inv_accepted = now;
      end else begin
        page_state page = page_of(key);
        page.inv_accepted = now;
      end
    endfunction

    function void inv_done();
      expect_count.invalidations++;
      if (!inv_open) begin
        fail("ats_inv_done pulsed with no invalidation outstanding");
        return;
      end
      if (now - inv_accepted > (inv_all_pages ? 400 : 100)) begin
        fail($sformatf("%s invalidation done %0d cycles after acceptance",
                       inv_all_pages ? "global" : "page", now - inv_accepted));
      end
      inv_open = 0;
      if (inv_all_pages) begin
        global_invalidated = inv_accepted;
        foreach (pages[key]) prune_fetches(pages[key]);
      end else begin
        page_state page = page_of(inv_key);
        page.invalidated = inv_accepted;
        prune_fetches(page);
      end
    endfunction

    function void prune_fetches(page_state page);
      longint floor_edge = page.invalidated > global_invalidated ? page.invalidated : global_invalidated;
      for (int i = page.fetches.size() - 1; i >= 0; i--) begin
        if (page.fetches[i].sent <= floor_edge) page.fetches.delete(i);
      end
    endfunction

    // ------------------------------------------------------------------------
    // Page requests and responses
    // ------------------------------------------------------------------------

    function void pri_request(logic [PRG_INDEX_W-1:0] index, page_key_t key, bit write);
      page_state page = page_of(key);
      bit        one_slot = 1;
      bit        has_write;
      bit        queue_match;
      int        entry = index[PRI_ENTRY_W-1:0];

      expect_count.page_requests++;
      page.last_pri_request = now;
      page.pri_count++;
      page.faults_unanswered = 0;
      if (page.waiting.size() == 0) begin
        fail($sformatf("page request %03h for %s, which no request waits on", index, key_text(key)));
        return;
      end
      foreach (page.waiting[i]) begin
        if (page.waiting[i].word.slot != page.waiting[0].word.slot) one_slot = 0;
        if (page.waiting[i].word.write) has_write = 1;
        if (page.waiting[i].word.slot % QUEUES == entry - PRI_SHARED) queue_match = 1;
      end
      if (write && !has_write) begin
        fail($sformatf("page request %03h for %s asks for write, but only reads wait on it", index, key_text(key)));
      end
      if (entry >= PRI_SHARED && !queue_match) begin
        fail($sformatf("page request from kept entry %0d for %s, but no request of queue %0d waits on it",
                       entry, key_text(key), entry - PRI_SHARED));
      end

      // A page request proves that one of these requests is parked
      if (one_slot) begin
        park_evidence item = new();
        item.start = now;
        item.members = page.waiting;
        parked[page.waiting[0].word.slot].push_back(item);
      end
    endfunction

    function void pri_response(page_key_t key, logic [1:0] status);
      page_state page = page_of(key);
      page.last_pri_response = now;
      if (status == PRI_SUCCESS) expect_count.pri_successes++;
      else page.last_pri_failure = now;
    endfunction

  endclass

endpackage
