// ============================================================================
// odp_reference_model.sv : scoreboard model of the interface rules
// ============================================================================

package odp_reference_pkg;

  import sneffels_odp_pkg::*;

  typedef logic [PASID_W+PAGE_W-1:0] page_key_t;

  typedef class odp_reference_model;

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
    request_record earlier[$];        // requests of the slot open at acceptance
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
    bit                   read_miss;     // sent for a read that missed, so the page was not cached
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
    longint          inv_history[$];                // acceptance edges of its page invalidations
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
  // Replacement bits of one set
  // --------------------------------------------------------------------------

  function automatic int replacement_victim(bit [6:0] bits);
    bit half = bits[0];
    bit pair = bits[1 + half];
    bit way = bits[3 + {half, pair}];
    return {half, pair, way};
  endfunction

  function automatic bit [6:0] replacement_touch(bit [6:0] bits, int way);
    bit [2:0] w = way[2:0];
    bits[0] = ~w[2];
    bits[1 + w[2]] = ~w[1];
    bits[3 + w[2:1]] = ~w[0];
    return bits;
  endfunction

  function automatic bit [6:0] replacement_path(int way);
    bit [2:0] w = way[2:0];
    bit [6:0] mask = '0;
    mask[0] = 1'b1;
    mask[1 + w[2]] = 1'b1;
    mask[3 + w[2:1]] = 1'b1;
    return mask;
  endfunction

  // Known bits after an access that may or may not have happened
  function automatic bit [6:0] fuzzed_known(bit [6:0] bits, bit [6:0] known, int way);
    bit [6:0] mask = replacement_path(way);
    bit [6:0] after = replacement_touch(bits, way);
    return known & ~(mask & ((after ^ bits) | ~known));
  endfunction

  // --------------------------------------------------------------------------
  // Cache sets as the ports show them
  // --------------------------------------------------------------------------

  localparam int     WAY_OPTIONS   = 4;       // possible contents kept for one way
  localparam int     SET_STATES    = 16;      // alternative states kept for one set
  localparam int     ORDERINGS     = 512;     // orderings tried for one group of operations
  localparam longint FILL_WINDOW   = 1024;    // completion to fill probe, at most
  localparam int     MATCH_FILLS   = 64;     // fills placed together, at most

  typedef struct packed {
    logic       valid;
    logic [1:0] perm;
    page_key_t  key;
  } way_content_t;

  function automatic string set_key_text(page_key_t key);
    return $sformatf("%05h:%013h", key[PASID_W+PAGE_W-1:PAGE_W], key[PAGE_W-1:0]);
  endfunction

  // A used completion that fills or refreshes a way, with the edges at which
  // its probe may have entered the pipeline
  class fill_record;
    page_key_t        key;
    logic [1:0]       perm;
    logic [PPN_W-1:0] ppn;
    longint           sent;
    longint           completed;
    longint           lo;
    longint           hi;
    bit               uncached;       // no older copy of the page can be in the cache
    longint           previous;       // the page's completion before this one
    bit               resolved;
    longint           spots[$];
  endclass

  typedef enum int { OP_LOOKUP, OP_RETURN, OP_FILL, OP_CLEAR } cache_op_e;

  class cache_op;
    cache_op_e     kind;
    longint        lo;
    longint        hi;
    page_key_t     key;
    bit            write;
    bit            all_pages;
    request_record record;
    fill_record    fill;
    int            certain;            // orderings in which a lookup was checked
    int            tried;
    int            claimed;            // orderings in which the claim rule chose the victim
    int            claimed_sure;
    int            victims;            // orderings with one victim
    int            victim_way;
    bit            victim_same;
  endclass

  // Possible contents of the eight ways and the replacement bits
  class set_state;
    way_content_t option[CACHE_WAYS][WAY_OPTIONS];
    int           options[CACHE_WAYS];
    bit           any[CACHE_WAYS];
    bit [6:0]     bits;
    bit [6:0]     bits_known;

    function new();
      for (int w = 0; w < CACHE_WAYS; w++) begin
        option[w][0] = '0;
        options[w] = 1;
        any[w] = 0;
      end
      bits = '0;
      bits_known = '1;
    endfunction

    function set_state copy();
      set_state result = new();
      for (int w = 0; w < CACHE_WAYS; w++) begin
        for (int k = 0; k < WAY_OPTIONS; k++) result.option[w][k] = option[w][k];
        result.options[w] = options[w];
        result.any[w] = any[w];
      end
      result.bits = bits;
      result.bits_known = bits_known;
      return result;
    endfunction

    function bit same(set_state other);
      if (bits_known != other.bits_known || (bits & bits_known) != (other.bits & other.bits_known)) return 0;
      for (int w = 0; w < CACHE_WAYS; w++) begin
        if (any[w] != other.any[w]) return 0;
        if (!any[w] && options[w] != other.options[w]) return 0;
        if (!any[w]) begin
          for (int k = 0; k < options[w]; k++) if (option[w][k] != other.option[w][k]) return 0;
        end
      end
      return 1;
    endfunction

    // Ways
    function bit holds(int w, page_key_t key);
      if (any[w]) return 0;
      for (int k = 0; k < options[w]; k++) begin
        if (!option[w][k].valid || option[w][k].key != key) return 0;
      end
      return 1;
    endfunction

    function bit may_hold(int w, page_key_t key);
      if (any[w]) return 1;
      for (int k = 0; k < options[w]; k++) begin
        if (option[w][k].valid && option[w][k].key == key) return 1;
      end
      return 0;
    endfunction

    function bit surely_invalid(int w);
      if (any[w]) return 0;
      for (int k = 0; k < options[w]; k++) if (option[w][k].valid) return 0;
      return 1;
    endfunction

    function bit surely_valid(int w);
      if (any[w]) return 0;
      for (int k = 0; k < options[w]; k++) if (!option[w][k].valid) return 0;
      return 1;
    endfunction

    function void set_way(int w, way_content_t content);
      option[w][0] = content;
      options[w] = 1;
      any[w] = 0;
    endfunction

    function void add_option(int w, way_content_t content);
      int at;
      if (any[w]) return;
      for (int k = 0; k < options[w]; k++) if (option[w][k] == content) return;
      if (options[w] == WAY_OPTIONS) begin
        any[w] = 1;
        return;
      end
      at = options[w];
      while (at > 0 && option[w][at - 1] > content) begin
        option[w][at] = option[w][at - 1];
        at--;
      end
      option[w][at] = content;
      options[w]++;
    endfunction

    // Keeps the contents that pass, and reports whether any did
    function bit keep_key(int w, page_key_t key, bit keep);
      int kept = 0;
      if (any[w]) return 1;
      for (int k = 0; k < options[w]; k++) begin
        if ((option[w][k].valid && option[w][k].key == key) == keep) option[w][kept++] = option[w][k];
      end
      if (kept == 0) return 0;
      options[w] = kept;
      return 1;
    endfunction

    function void clear_key(page_key_t key);
      for (int w = 0; w < CACHE_WAYS; w++) begin
        if (!any[w] && may_hold(w, key)) begin
          if (keep_key(w, key, 0)) add_option(w, '0);
          else set_way(w, '0);
        end
      end
    endfunction

    function void clear_all();
      for (int w = 0; w < CACHE_WAYS; w++) set_way(w, '0);
    endfunction

    // Replacement bits
    function void touch(int w);
      bit [6:0] mask = replacement_path(w);
      bits = (bits & ~mask) | (replacement_touch(bits, w) & mask);
      bits_known |= mask;
    endfunction

    function void maybe_touch(int w);
      bits_known = fuzzed_known(bits, bits_known, w);
    endfunction

    function void victims_by_bits(bit [6:0] value, bit [6:0] known, ref int result[$]);
      // The bits on a way's path point to it when each is the complement
      // of what an access to that way writes.
      for (int w = 0; w < CACHE_WAYS; w++) begin
        bit [6:0] toward = ~replacement_touch(value, w);
        if (((toward ^ value) & replacement_path(w) & known) == '0) result.push_back(w);
      end
    endfunction

    function void merge(set_state other);
      for (int w = 0; w < CACHE_WAYS; w++) begin
        if (other.any[w]) any[w] = 1;
        else for (int k = 0; k < other.options[w]; k++) add_option(w, other.option[w][k]);
      end
      bits_known = bits_known & other.bits_known & ~(bits ^ other.bits);
    endfunction

    function string text();
      string line = $sformatf("bits %07b known %07b |", bits, bits_known);
      for (int w = 0; w < CACHE_WAYS; w++) begin
        line = {line, $sformatf(" %0d:", w)};
        if (any[w]) line = {line, "?"};
        else for (int k = 0; k < options[w]; k++) begin
          if (k > 0) line = {line, "/"};
          line = {line, option[w][k].valid ? set_key_text(option[w][k].key) : "-"};
        end
      end
      return line;
    endfunction
  endclass

  // A fill between its probe and its write, in one ordering
  class open_fill;
    cache_op    op;
    longint     probe;
    int         ways[$];
    way_content_t content;
  endclass

  class set_track;
    int            index;
    set_state      states[$];
    cache_op       ops[$];
    request_record open[$];            // requests of the set not yet answered
    string         history[$];
    longint        next_try;
  endclass

  // Predicts which way every fill takes and which pages stay resident, from
  // the ports alone. The fill probes are placed on the edges at which
  // dma_req_ready was low, and every ordering that the ports leave open is
  // followed as a state of its own.
  class odp_cache_model;

    odp_reference_model owner;
    int            trace_set = -1;      // prints the operations of one set

    set_track      sets[CACHE_SETS];
    fill_record    pending[$];
    int            pending_pages[page_key_t];
    bit            low_edge[longint];
    longint        low_list[$];        // the same edges in rising order
    bit            explained_edge[longint];
    bit            used_edge[longint];
    cache_op       open_clears[$];
    longint        global_inv[$];
    longint        last_floor = NEVER;

    longint        reach_list[MATCH_FILLS][$];

    // Figures
    longint        fills;
    longint        fills_single;
    longint        claimed;
    longint        claimed_sure;
    longint        hits_checked;
    longint        misses_checked;
    longint        groups_lost;
    longint        states_joined;
    longint        fills_unplaced;

    function new(odp_reference_model owner);
      this.owner = owner;
    endfunction

    function void reset();
      foreach (sets[i]) sets[i] = null;
      pending.delete();
      pending_pages.delete();
      low_edge.delete();
      low_list.delete();
      explained_edge.delete();
      used_edge.delete();
      open_clears.delete();
      global_inv.delete();
      last_floor = NEVER;
    endfunction

    function int set_of(page_key_t key);
      return key[SET_W-1:0];
    endfunction

    function set_track track(int index);
      if (sets[index] == null) begin
        set_track s = new();
        set_state start = new();
        s.index = index;
        s.states.push_back(start);
        sets[index] = s;
        foreach (open_clears[i]) if (open_clears[i].all_pages) insert(s, open_clears[i]);
      end
      return sets[index];
    endfunction

    function void insert(set_track s, cache_op op);
      int at = s.ops.size();
      while (at > 0 && s.ops[at - 1].lo > op.lo) at--;
      s.ops.insert(at, op);
    endfunction

    // ------------------------------------------------------------------------
    // Port events
    // ------------------------------------------------------------------------

    function void ready_edge(longint now, bit ready);
      if (!ready) begin
        low_edge[now] = 1;
        low_list.push_back(now);
      end
    endfunction

    function void lookup(request_record record);
      cache_op  op = new();
      set_track s = track(set_of(record.key));
      op.kind = OP_LOOKUP;
      op.lo = record.accepted;
      op.hi = record.accepted;
      op.key = record.key;
      op.write = record.word.write;
      op.record = record;
      insert(s, op);
      s.open.push_back(record);
    endfunction

    // Any later answer took a pipeline slot five edges before it
    function void response(request_record record, longint now);
      cache_op op;
      bound_fills(record, now);
      if (now - record.accepted <= RESPONSE_LATENCY) return;
      explained_edge[now - RESPONSE_LATENCY] = 1;
      if (record.status != RSP_OK || record.malformed) return;
      op = new();
      op.kind = OP_RETURN;
      op.lo = now - RESPONSE_LATENCY;
      op.hi = op.lo;
      op.key = record.key;
      insert(track(set_of(record.key)), op);
    endfunction

    // A translation of a page that had no older copy in the cache came from
    // its fill, so the fill's probe entered before the operation that gave
    // it. A waiter of the page's previous fill is answered from that fill
    // instead, and such a walk can hold the next probe back, so only
    // requests that came well after the previous completion count.
    function void bound_fills(request_record record, longint now);
      longint bound = now - RESPONSE_LATENCY - 1;
      if (record.status != RSP_OK || record.malformed || !pending_pages.exists(record.key)) return;
      if (now - record.accepted == RESPONSE_LATENCY) bound = record.accepted - 1;
      foreach (pending[i]) begin
        if (pending[i].uncached && pending[i].key == record.key && record.accepted > pending[i].previous + 16 &&
            bound >= pending[i].lo && bound < pending[i].hi) begin
          pending[i].hi = bound;
        end
      end
    endfunction

    function void completion(page_key_t key, logic [PPN_W-1:0] ppn, logic [1:0] perm, longint sent, bit uncached,
                             longint previous, longint now);
      fill_record f = new();
      cache_op    op = new();
      f.key = key;
      f.perm = perm;
      f.ppn = ppn;
      f.sent = sent;
      f.completed = now;
      f.uncached = uncached;
      f.previous = previous;
      f.lo = now + 2;
      f.hi = now + FILL_WINDOW;
      pending.push_back(f);
      if (pending_pages.exists(key)) pending_pages[key]++;
      else pending_pages[key] = 1;
      op.kind = OP_FILL;
      op.lo = f.lo;
      op.hi = f.hi;
      op.key = key;
      op.fill = f;
      insert(track(set_of(key)), op);
    endfunction

    function void inv_accept(bit all_pages, page_key_t key, longint now);
      cache_op op = new();
      op.kind = OP_CLEAR;
      op.lo = now + 1;
      op.hi = FOREVER;
      op.key = key;
      op.all_pages = all_pages;
      open_clears.push_back(op);
      if (all_pages) begin
        global_inv.push_back(now);
        foreach (sets[i]) if (sets[i] != null) insert(sets[i], op);
      end else begin
        insert(track(set_of(key)), op);
      end
    endfunction

    function void inv_done(longint now);
      foreach (open_clears[i]) open_clears[i].hi = now - 1;
      open_clears.delete();
    endfunction

    // No earlier request of the slot was still open when this one passed
    // ORD, so nothing parked it: it was answered five edges after
    // acceptance exactly when it hit.
    function bit clean(request_record record);
      foreach (record.earlier[i]) begin
        if (record.earlier[i].answered < 0 || record.earlier[i].answered > record.accepted + RESPONSE_LATENCY - 1) return 0;
      end
      return 1;
    endfunction

    // ------------------------------------------------------------------------
    // Fill probes placed on the edges with dma_req_ready low
    // ------------------------------------------------------------------------

    function bit free_edge(longint e);
      return low_edge.exists(e) && !explained_edge.exists(e) && !used_edge.exists(e);
    endfunction

    // Probes leave the completion queue in order, each takes a low edge and
    // its write the low edge four later. Fills that may compete for edges
    // are placed together once no later edge can change their placement.
    function void place_fills(longint now);
      int     count = 0;
      longint reach = NEVER;
      int     chain[$];
      while (count < pending.size() && count < MATCH_FILLS && (count == 0 || pending[count].lo <= reach + 4)) begin
        if (now < pending[count].hi + 10) return;
        if (pending[count].hi > reach) reach = pending[count].hi;
        count++;
      end
      if (count == 0) return;

      // Forward, each fill's edges that some placement of the fills before
      // it allows, then backward, those that some placement of the fills
      // after it allows. Only the write of the fill just before is taken
      // as a clash, so the sets may be larger than the exact ones. A fill
      // that may have found its entry stale may have no write, and stays
      // out of the chain.
      for (int j = 0; j < count; j++) begin
        int first = 0;
        int last = low_list.size();
        reach_list[j].delete();
        while (first < last) begin
          int middle = (first + last) / 2;
          if (low_list[middle] < pending[j].lo) first = middle + 1;
          else last = middle;
        end
        for (int k = first; k < low_list.size() && low_list[k] <= pending[j].hi; k++) begin
          if (low_list[k] > last_floor && free_edge(low_list[k]) && free_edge(low_list[k] + 4)) reach_list[j].push_back(low_list[k]);
        end
        if (!maybe_stale(pending[j].key, pending[j].sent, pending[j].hi) && reach_list[j].size() != 0) chain.push_back(j);
      end
      for (int n = 1; n < chain.size(); n++) begin
        longint low_first = NEVER;
        longint low_second = NEVER;
        longint before_list[$] = reach_list[chain[n - 1]];
        longint these[$] = reach_list[chain[n]];
        longint kept[$];
        foreach (before_list[k]) begin
          if (low_first == NEVER || before_list[k] < low_first) begin
            low_second = low_first;
            low_first = before_list[k];
          end else if (low_second == NEVER || before_list[k] < low_second) begin
            low_second = before_list[k];
          end
        end
        foreach (these[k]) begin
          if (low_first != NEVER && low_first < these[k] &&
              (low_first != these[k] - 4 || (low_second != NEVER && low_second < these[k]))) kept.push_back(these[k]);
        end
        reach_list[chain[n]] = kept;
      end
      for (int n = chain.size() - 2; n >= 0; n--) begin
        longint high_first = NEVER;
        longint high_second = NEVER;
        longint after_list[$] = reach_list[chain[n + 1]];
        longint these[$] = reach_list[chain[n]];
        longint kept[$];
        foreach (after_list[k]) begin
          if (high_first == NEVER || after_list[k] > high_first) begin
            high_second = high_first;
            high_first = after_list[k];
          end else if (high_second == NEVER || after_list[k] > high_second) begin
            high_second = after_list[k];
          end
        end
        foreach (these[k]) begin
          if (high_first != NEVER && high_first > these[k] &&
              (high_first != these[k] + 4 || (high_second != NEVER && high_second > these[k]))) kept.push_back(these[k]);
        end
        reach_list[chain[n]] = kept;
      end

      for (int j = 0; j < count; j++) begin
        fill_record f = pending.pop_front();
        pending_pages[f.key]--;
        if (pending_pages[f.key] == 0) pending_pages.delete(f.key);
        f.spots = reach_list[j];
        f.resolved = 1;
        if (set_of(f.key) == trace_set) begin
          $display("CACHE set %02h fill %s completed at %0d, probe edges %0d to %0d: %0d possible", trace_set,
                   set_key_text(f.key), f.completed, f.lo, f.hi, f.spots.size());
        end
        if (f.spots.size() == 0) begin
          fills_unplaced++;
        end else begin
          if (f.spots.size() == 1) begin
            used_edge[f.spots[0]] = 1;
            used_edge[f.spots[0] + 4] = 1;
          end
          if (chain.size() != 0 && j == chain[chain.size() - 1]) last_floor = f.spots[0];
        end
      end
    endfunction

    function void prune_edges(longint now);
      longint limit = now - 2 * FILL_WINDOW;
      longint e;
      if (pending.size() != 0 && pending[0].lo - 16 < limit) limit = pending[0].lo - 16;
      while (low_edge.first(e) && e < limit) low_edge.delete(e);
      while (low_list.size() != 0 && low_list[0] < limit) void'(low_list.pop_front());
      while (explained_edge.first(e) && e < limit) explained_edge.delete(e);
      while (used_edge.first(e) && e < limit) used_edge.delete(e);
    endfunction

    // ------------------------------------------------------------------------
    // Groups of operations of one set, in every order the ports allow
    // ------------------------------------------------------------------------

    function bit op_final(cache_op op, longint now);
      case (op.kind)
        OP_LOOKUP: return now > op.lo + RESPONSE_LATENCY;
        OP_FILL:   return op.fill.resolved;
        OP_CLEAR:  return op.hi != FOREVER;
        default:   return 1;
      endcase
    endfunction

    function longint op_end(cache_op op);
      case (op.kind)
        OP_FILL: begin
          longint last = op.fill.hi;
          if (op.fill.spots.size() != 0) last = op.fill.spots[$];
          return last + RESPONSE_LATENCY;
        end
        OP_CLEAR: return op.hi + 1;
        default:  return op.lo;
      endcase
    endfunction

    // Every few edges, as nothing waits for the outcome
    function void end_of_edge(longint now);
      if (now % 16 != 0) return;
      place_fills(now);
      foreach (sets[i]) begin
        if (sets[i] != null && sets[i].ops.size() != 0) run_set(sets[i], now);
      end
      if (now % 256 == 0) prune_edges(now);
    endfunction

    function void run_set(set_track s, longint now);
      if (now < s.next_try) return;
      while (s.ops.size() != 0) begin
        int     count = 0;
        longint reach = NEVER;
        while (count < s.ops.size() && (count == 0 || s.ops[count].lo <= reach)) begin
          if (!op_final(s.ops[count], now)) begin
            s.next_try = now + 64;
            return;
          end
          if (op_end(s.ops[count]) > reach) reach = op_end(s.ops[count]);
          count++;
        end
        if (reach >= now - RESPONSE_LATENCY - 1) begin
          s.next_try = reach + RESPONSE_LATENCY + 2;
          return;
        end
        run_group(s, count);
        repeat (count) void'(s.ops.pop_front());
      end
    endfunction

    // A fill whose page was invalidated around its completion may find its
    // entry stale and fill nothing.
    function bit maybe_stale(page_key_t key, longint sent, longint last);
      page_state page = owner.page_of(key);
      foreach (page.inv_history[i]) begin
        if (page.inv_history[i] >= sent - 32 && page.inv_history[i] <= last + 1) return 1;
      end
      foreach (global_inv[i]) begin
        if (global_inv[i] >= sent - 32 && global_inv[i] <= last + 1) return 1;
      end
      return 0;
    endfunction

    function void run_group(set_track s, int count);
      cache_op  group[$];
      longint   choice_list[$];
      int       choice_first[$];
      int       digit[$];
      longint   choice[$];
      longint   orderings = 1;
      set_state results[$];
      set_state fallback[$];
      string    first_problem = "";
      bit       lost = 0;
      longint   spots_list[$];
      int       spots_first[$];

      for (int i = 0; i < count; i++) begin
        group.push_back(s.ops[i]);
        s.ops[i].tried = 0;
        s.ops[i].certain = 0;
        s.ops[i].claimed = 0;
        s.ops[i].claimed_sure = 0;
        s.ops[i].victims = 0;
        s.ops[i].victim_way = -1;
        s.ops[i].victim_same = 1;
      end
      for (int i = s.open.size() - 1; i >= 0; i--) begin
        if (s.open[i].dropped || (s.open[i].answered >= 0 && s.open[i].answered < group[0].lo - 8)) s.open.delete(i);
      end

      // Probe edges that stand in the same place among the other
      // operations give the same outcome, so one of each kind is tried.
      foreach (group[i]) begin
        longint marks[$];
        bit     kinds[longint];
        int     below;
        spots_first.push_back(spots_list.size());
        if (group[i].kind == OP_FILL) begin
          foreach (group[j]) begin
            if (group[j].kind == OP_LOOKUP || group[j].kind == OP_RETURN) marks.push_back(group[j].lo);
            if (group[j].kind == OP_CLEAR) begin
              marks.push_back(group[j].lo);
              marks.push_back(group[j].hi);
            end
            if (group[j].kind == OP_FILL && j != i) begin
              foreach (group[j].fill.spots[k]) begin
                marks.push_back(group[j].fill.spots[k]);
                marks.push_back(group[j].fill.spots[k] + 4);
              end
            end
          end
          foreach (s.open[k]) begin
            marks.push_back(s.open[k].accepted + RESPONSE_LATENCY);
            if (s.open[k].answered >= 0) marks.push_back(s.open[k].answered);
          end
          // Spots and marks are both in rising order, so one pass counts
          // the marks below each spot.
          marks.sort();
          below = 0;
          foreach (group[i].fill.spots[k]) begin
            longint   e = group[i].fill.spots[k];
            bit [6:0] near = '0;
            longint   kind;
            while (below < marks.size() && marks[below] < e - 1) below++;
            for (int m = below; m < marks.size() && marks[m] <= e + 5; m++) near[marks[m] - e + 1] = 1;
            kind = 128 * longint'(below) + near;
            if (!kinds.exists(kind)) begin
              kinds[kind] = 1;
              spots_list.push_back(e);
            end
          end
        end
      end
      spots_first.push_back(spots_list.size());

      // The choices each operation leaves open: a fill's probe edge (or no
      // fill) and where an invalidation's clear falls among the others. A
      // group with too many is given up before they are listed.
      foreach (group[i]) begin
        if (group[i].kind == OP_FILL) begin
          if (group[i].fill.spots.size() == 0) lost = 1;
          orderings *= spots_first[i + 1] - spots_first[i] + 1;
        end else if (group[i].kind == OP_CLEAR) begin
          orderings *= 2 * count + 1;
        end
        if (orderings * s.states.size() > 4 * ORDERINGS) lost = 1;
      end
      if (lost) begin
        lose_group(s, group);
        return;
      end
      orderings = 1;
      foreach (group[i]) begin
        choice_first.push_back(choice_list.size());
        case (group[i].kind)
          OP_FILL: begin
            for (int k = spots_first[i]; k < spots_first[i + 1]; k++) choice_list.push_back(spots_list[k]);
            if (maybe_stale(group[i].key, group[i].fill.sent,
                            group[i].fill.spots.size() != 0 ? group[i].fill.spots[$] : group[i].fill.hi)) choice_list.push_back(-1);
          end
          OP_CLEAR: begin
            longint places[$];
            places.push_back(4 * group[i].lo - 1);
            foreach (group[j]) begin
              longint spots[$];
              if (group[j].kind == OP_FILL) begin
                foreach (group[j].fill.spots[k]) begin
                  spots.push_back(group[j].fill.spots[k]);
                  spots.push_back(group[j].fill.spots[k] + 4);
                end
              end else if (group[j].kind != OP_CLEAR) begin
                spots.push_back(group[j].lo);
              end
              foreach (spots[k]) begin
                if (spots[k] >= group[i].lo && spots[k] <= group[i].hi) places.push_back(4 * spots[k] + 3);
              end
            end
            places.sort();
            foreach (places[k]) if (k == 0 || places[k] != places[k - 1]) choice_list.push_back(places[k]);
          end
          default: choice_list.push_back(0);
        endcase
        orderings *= choice_list.size() - choice_first[i];
        if (choice_list.size() == choice_first[i]) lost = 1;
      end
      choice_first.push_back(choice_list.size());
      if (orderings * s.states.size() > ORDERINGS) lost = 1;
      if (lost) begin
        lose_group(s, group);
        return;
      end

      // Every ordering from every state the set may be in
      foreach (group[i]) digit.push_back(0);
      for (longint n = 0; n < orderings; n++) begin
        choice.delete();
        foreach (group[i]) choice.push_back(choice_list[choice_first[i] + digit[i]]);
        foreach (s.states[k]) begin
          set_state result;
          string    problem;
          int       verdict = simulate(s, s.states[k], group, choice, result, problem);
          if (verdict == 1) results.push_back(result);
          else if (verdict == 2) begin
            fallback.push_back(result);
            if (first_problem == "") first_problem = problem;
          end
        end
        begin
          bit carry = 1;
          for (int i = 0; i < group.size(); i++) begin
            if (carry) begin
              digit[i]++;
              carry = digit[i] == choice_first[i + 1] - choice_first[i];
              if (carry) digit[i] = 0;
            end
          end
        end
      end

      if (results.size() == 0) begin
        if (fallback.size() == 0) begin
          lose_group(s, group);
          return;
        end
        owner.fail($sformatf("victim check, set %02h: %s", s.index, first_problem));
        foreach (s.history[i]) $display("CACHE set %02h history: %s", s.index, s.history[i]);
        results = fallback;
        foreach (group[i]) group[i].tried = 0;
      end

      // Figures of the operations over the orderings that fit the ports
      foreach (group[i]) begin
        cache_op op = group[i];
        if (op.tried != 0 && op.kind == OP_LOOKUP && op.certain == op.tried) begin
          if (op.record.answered == op.lo + RESPONSE_LATENCY) hits_checked++;
          else misses_checked++;
        end
        if (op.tried != 0 && op.kind == OP_FILL) begin
          fills++;
          if (op.victims == op.tried && op.victim_same) begin
            string line = $sformatf("page %s into way %0d at edge %0d", set_key_text(op.key), op.victim_way, op.fill.spots[0]);
            if (op.claimed_sure == op.tried) line = {line, " by the claim rule"};
            fills_single++;
            s.history.push_back(line);
            if (s.history.size() > 6) void'(s.history.pop_front());
          end
          if (op.claimed != 0) claimed++;
          if (op.claimed_sure == op.tried && op.victims == op.tried && op.victim_same) claimed_sure++;
        end
      end

      if (s.index == trace_set) begin
        foreach (group[i]) $display("CACHE set %02h %s edges %0d to %0d page %s victim %0d", s.index, group[i].kind.name(),
                                    group[i].lo, group[i].hi, set_key_text(group[i].key), group[i].victim_way);
        foreach (results[i]) $display("CACHE set %02h after: %s", s.index, results[i].text());
      end

      // Alternatives of one set, merged when there are too many
      s.states.delete();
      foreach (results[i]) begin
        bit known = 0;
        foreach (s.states[k]) if (s.states[k].same(results[i])) known = 1;
        if (!known) s.states.push_back(results[i]);
      end
      if (s.states.size() > SET_STATES) begin
        set_state merged = s.states[0];
        for (int k = 1; k < s.states.size(); k++) merged.merge(s.states[k]);
        s.states.delete();
        s.states.push_back(merged);
        states_joined++;
      end
    endfunction

    // Too many orderings, or a fill without a probe edge: every way may now
    // hold what the group filled, and the replacement bits are unknown.
    function void lose_group(set_track s, cache_op group[$]);
      set_state merged = s.states[0];
      for (int k = 1; k < s.states.size(); k++) merged.merge(s.states[k]);
      foreach (group[i]) begin
        if (group[i].kind == OP_FILL) begin
          for (int w = 0; w < CACHE_WAYS; w++) merged.add_option(w, {1'b1, group[i].fill.perm, group[i].key});
          fills++;
        end else if (group[i].kind == OP_CLEAR) begin
          for (int w = 0; w < CACHE_WAYS; w++) begin
            if (group[i].all_pages || merged.may_hold(w, group[i].key)) merged.add_option(w, '0);
          end
        end
      end
      merged.bits_known = '0;
      s.states.delete();
      s.states.push_back(merged);
      groups_lost++;
    endfunction

    // The victim of a probe: the lowest-numbered invalid way that no open
    // fill claims, else the way the bits point to, or the lowest unclaimed
    // way if an open fill claims that one. The flag tells whether the claim
    // rule turned the first choice away.
    function void choose_victims(set_state st, open_fill opens[$], ref int cands[$], ref bit claim);
      bit claimed_sure[CACHE_WAYS];
      bit claimed_maybe[CACHE_WAYS];
      bit chosen[CACHE_WAYS];
      int found;
      int blind;
      int way;
      int by_bits[$];

      for (int w = 0; w < CACHE_WAYS; w++) begin
        claimed_sure[w] = 0;
        claimed_maybe[w] = 0;
        chosen[w] = 0;
      end
      foreach (opens[k]) begin
        if (opens[k].ways.size() == 1) claimed_sure[opens[k].ways[0]] = 1;
        else foreach (opens[k].ways[m]) claimed_maybe[opens[k].ways[m]] = 1;
      end

      // First choice without the claims
      blind = -1;
      for (int w = CACHE_WAYS - 1; w >= 0; w--) begin
        if (st.surely_invalid(w)) blind = w;
        else if (!st.surely_valid(w)) blind = -2;
      end
      if (blind == -1) begin
        st.victims_by_bits(st.bits, st.bits_known, by_bits);
        if (by_bits.size() == 1) blind = by_bits[0];
      end
      claim = blind >= 0 && claimed_sure[blind];

      // With the claims
      found = -1;
      for (int w = CACHE_WAYS - 1; w >= 0; w--) begin
        if (!claimed_sure[w] && st.surely_invalid(w) && !claimed_maybe[w]) found = w;
      end
      for (int w = 0; w < CACHE_WAYS; w++) begin
        if ((found < 0 || w < found) && !claimed_sure[w] && !st.surely_valid(w)) chosen[w] = 1;
      end
      if (found >= 0) begin
        chosen[found] = 1;
      end else begin
        by_bits.delete();
        st.victims_by_bits(st.bits, st.bits_known, by_bits);
        foreach (by_bits[i]) begin
          way = by_bits[i];
          if (!claimed_sure[way]) chosen[way] = 1;
          if (claimed_sure[way] || claimed_maybe[way]) begin
            for (int v = CACHE_WAYS - 1; v >= 0; v--) begin
              if (!claimed_sure[v] && !claimed_maybe[v]) way = v;
            end
            for (int v = 0; v <= way; v++) if (!claimed_sure[v]) chosen[v] = 1;
          end
        end
      end
      cands.delete();
      for (int w = 0; w < CACHE_WAYS; w++) if (chosen[w]) cands.push_back(w);
    endfunction

    function string ways_text(int ways[$]);
      string line = "";
      foreach (ways[i]) begin
        if (i > 0) line = {line, " or "};
        line = {line, $sformatf("%0d", ways[i])};
      end
      return line;
    endfunction

    // Runs one ordering of a group from one state. Returns 0 for an
    // ordering that the rules exclude, 1 when the ports agree with it and 2
    // when a lookup contradicts it.
    function int simulate(set_track s, set_state start, cache_op group[$], longint choice[$],
                          output set_state result, output string problem);
      set_state     st = start.copy();
      longint       order[$];
      int           step_op[$];
      int           step_phase[$];
      open_fill     opens[$];
      page_key_t    leave_key[$];
      int           leave_way[$];
      longint       leave_until[$];
      bit           checked[$];
      bit           op_claimed[$];
      int           op_victim[$];
      int           verdict = 1;

      problem = "";
      result = st;

      // Steps in pipeline order
      foreach (group[i]) begin
        longint keys[$];
        checked.push_back(0);
        op_claimed.push_back(0);
        op_victim.push_back(-1);
        case (group[i].kind)
          OP_FILL: begin
            if (choice[i] >= 0) begin
              keys.push_back(4 * choice[i] + 1);
              keys.push_back(4 * (choice[i] + 4) + 1);
            end
          end
          OP_CLEAR: keys.push_back(choice[i]);
          default:  keys.push_back(4 * group[i].lo + 1);
        endcase
        foreach (keys[k]) begin
          int at = order.size();
          while (at > 0 && order[at - 1] > keys[k]) at--;
          if (at > 0 && order[at - 1] == keys[k]) return 0;
          order.insert(at, keys[k]);
          step_op.insert(at, i);
          step_phase.insert(at, k);
        end
      end

      // Probes in completion order, and no clear between a fill's probe and write
      for (int i = 0; i < group.size(); i++) begin
        for (int j = i + 1; j < group.size(); j++) begin
          if (group[i].kind == OP_FILL && group[j].kind == OP_FILL && choice[i] >= 0 && choice[j] >= 0 &&
              choice[i] > choice[j]) return 0;
        end
      end
      foreach (order[n]) begin
        if (group[step_op[n]].kind == OP_CLEAR) begin
          foreach (group[i]) begin
            if (group[i].kind == OP_FILL && choice[i] >= 0 && order[n] > 4 * choice[i] + 1 &&
                order[n] < 4 * (choice[i] + 4) + 1) return 0;
          end
        end
      end

      foreach (order[n]) begin
        int       idx = step_op[n];
        cache_op  op = group[idx];
        longint   pos = (order[n] + 1) / 4;

        case (op.kind)

          // A new request: a hit accesses its way
          OP_LOOKUP: begin
            request_record r = op.record;
            bit  obs_hit = r.answered == pos + RESPONSE_LATENCY && r.status == RSP_OK;
            bit  obs_miss = !obs_hit && clean(r);
            int  sure = -1;
            int  maybe_ways[$];
            int  predicted = 0;
            bit  read_only_write = 0;
            bit  leaving = 0;
            int  forward = -1;
            foreach (opens[k]) if (opens[k].content.key == op.key && opens[k].probe < pos) forward = k;
            foreach (leave_key[k]) if (leave_key[k] == op.key && leave_until[k] >= pos) leaving = 1;
            if (forward >= 0) begin
              read_only_write = !(opens[forward].content.perm[0] && (!op.write || opens[forward].content.perm[1]));
              predicted = read_only_write ? 2 : 1;
              maybe_ways = opens[forward].ways;
              if (maybe_ways.size() == 1) sure = maybe_ways[0];
            end else begin
              for (int w = 0; w < CACHE_WAYS; w++) begin
                if (!leaving && st.holds(w, op.key)) sure = w;
                else if (st.may_hold(w, op.key)) maybe_ways.push_back(w);
              end
              if (sure >= 0) begin
                int allowed = 0;
                for (int k = 0; k < st.options[sure]; k++) begin
                  if (st.option[sure][k].perm[0] && (!op.write || st.option[sure][k].perm[1])) allowed++;
                end
                maybe_ways.push_back(sure);
                if (allowed == st.options[sure]) predicted = 1;
                else if (allowed == 0) begin
                  predicted = 2;
                  read_only_write = 1;
                end
              end else if (maybe_ways.size() == 0 && !leaving) begin
                predicted = 2;
              end
            end

            if (predicted == 1 && obs_miss) begin
              verdict = 2;
              problem = $sformatf("page %s of slot %0d (tag %04h, accepted at edge %0d) missed, but the model holds it in way %s: %s",
                                  set_key_text(op.key), r.word.slot, r.word.tag, pos, ways_text(maybe_ways), start.text());
            end else if (predicted == 2 && obs_hit) begin
              string held = "has evicted it";
              if (read_only_write) held = "holds it without the access";
              verdict = 2;
              problem = $sformatf("page %s of slot %0d (tag %04h, accepted at edge %0d) hit, but the model %s: %s",
                                  set_key_text(op.key), r.word.slot, r.word.tag, pos, held, start.text());
            end
            checked[idx] = predicted != 0 && (obs_hit || obs_miss);

            if (predicted == 1 && sure >= 0) begin
              st.touch(sure);
            end else if (predicted == 0 && obs_hit && maybe_ways.size() == 1 && !leaving && !st.any[maybe_ways[0]]) begin
              st.touch(maybe_ways[0]);
              void'(st.keep_key(maybe_ways[0], op.key, 1));
            end else if (predicted == 0 && obs_miss && !leaving) begin
              foreach (maybe_ways[k]) void'(st.keep_key(maybe_ways[k], op.key, 0));
            end else if (predicted != 2 || read_only_write) begin
              foreach (maybe_ways[k]) st.maybe_touch(maybe_ways[k]);
            end
          end

          // A waiter return or a replay: either may have accessed the page's way
          OP_RETURN: begin
            foreach (opens[k]) begin
              if (opens[k].content.key == op.key) foreach (opens[k].ways[m]) st.maybe_touch(opens[k].ways[m]);
            end
            for (int w = 0; w < CACHE_WAYS; w++) if (st.may_hold(w, op.key)) st.maybe_touch(w);
            foreach (leave_key[k]) if (leave_key[k] == op.key) st.maybe_touch(leave_way[k]);
          end

          OP_FILL: begin
            way_content_t content = {1'b1, op.fill.perm, op.key};
            if (step_phase[n] == 0) begin
              int  cands[$];
              int  parked_ways[$];
              bit  claim = 0;
              bit  refresh = 0;
              open_fill fill_open = new();

              // Replays issued ahead of their queue head may have accessed
              // their pages at any time
              foreach (s.open[k]) begin
                request_record r = s.open[k];
                if (!r.malformed && r.accepted <= pos - RESPONSE_LATENCY && (r.answered < 0 || r.answered > pos)) begin
                  for (int w = 0; w < CACHE_WAYS; w++) if (st.may_hold(w, r.key)) parked_ways.push_back(w);
                end
              end
              foreach (parked_ways[k]) st.maybe_touch(parked_ways[k]);

              foreach (opens[k]) begin
                if (opens[k].content.key == op.key) begin
                  cands = opens[k].ways;
                  refresh = 1;
                end
              end
              for (int w = 0; w < CACHE_WAYS && !refresh; w++) begin
                if (st.holds(w, op.key)) begin
                  cands.push_back(w);
                  refresh = 1;
                end
              end
              if (!refresh) begin
                choose_victims(st, opens, cands, claim);
                for (int w = 0; w < CACHE_WAYS; w++) begin
                  bit listed = 0;
                  foreach (cands[k]) if (cands[k] == w) listed = 1;
                  if (!listed && st.may_hold(w, op.key)) cands.push_back(w);
                end
              end
              op_victim[idx] = cands.size() == 1 ? cands[0] : -1;
              op_claimed[idx] = claim;

              // The fill accesses its way from the probe on, as a second fill
              // that follows while this one is open sees the replacement
              // bits updated by the first. The old page stays readable by
              // lookups that read the set before the write.
              if (cands.size() == 1) st.touch(cands[0]);
              else foreach (cands[k]) st.maybe_touch(cands[k]);
              if (!refresh) begin
                foreach (cands[k]) begin
                  for (int m = 0; m < st.options[cands[k]]; m++) begin
                    if (st.option[cands[k]][m].valid) begin
                      leave_key.push_back(st.option[cands[k]][m].key);
                      leave_way.push_back(cands[k]);
                      leave_until.push_back(pos + RESPONSE_LATENCY);
                    end
                  end
                end
              end
              fill_open.op = op;
              fill_open.probe = pos;
              fill_open.ways = cands;
              fill_open.content = content;
              opens.push_back(fill_open);
            end else begin
              int at = -1;
              foreach (opens[k]) if (opens[k].op == op) at = k;
              if (at >= 0) begin
                if (opens[at].ways.size() == 1) st.set_way(opens[at].ways[0], content);
                else foreach (opens[at].ways[m]) st.add_option(opens[at].ways[m], content);
                opens.delete(at);
              end
            end
          end

          OP_CLEAR: begin
            if (op.all_pages) st.clear_all();
            else st.clear_key(op.key);
          end
        endcase
      end

      result = st;
      if (verdict == 1) begin
        foreach (group[i]) begin
          group[i].tried++;
          if (checked[i]) group[i].certain++;
          if (op_claimed[i]) group[i].claimed++;
          if (op_claimed[i] && op_victim[i] >= 0) group[i].claimed_sure++;
          if (op_victim[i] >= 0) begin
            if (group[i].victims != 0 && group[i].victim_way != op_victim[i]) group[i].victim_same = 0;
            group[i].victims++;
            group[i].victim_way = op_victim[i];
          end
        end
      end
      return verdict;
    endfunction

    // ------------------------------------------------------------------------
    // End of the run
    // ------------------------------------------------------------------------

    // Every open operation is taken as final
    function void flush(longint now);
      foreach (pending[i]) pending[i].hi = pending[i].hi < now ? pending[i].hi : now;
      place_fills(now + FILL_WINDOW + 16);
      foreach (sets[i]) begin
        if (sets[i] != null) begin
          sets[i].next_try = NEVER;
          run_set(sets[i], now + 2 * FILL_WINDOW);
        end
      end
    endfunction

    function bit settled();
      if (pending.size() != 0) return 0;
      foreach (sets[i]) if (sets[i] != null && sets[i].ops.size() != 0) return 0;
      return 1;
    endfunction

    function void report();
      $display("CACHE %0d fills followed, %0d with one victim, %0d chosen by the claim rule (%0d for certain); %0d hits and %0d misses checked against the predicted contents; %0d groups of operations lost, %0d fills without a probe edge, %0d merges of set states",
               fills, fills_single, claimed, claimed_sure, hits_checked, misses_checked, groups_lost, fills_unplaced, states_joined);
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

    // Cache contents
    odp_cache_model cache;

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
      cache = new(this);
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
      cache.reset();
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
      if (slot_open.exists(record.word.slot)) record.earlier = slot_open[record.word.slot];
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
      if (!record.malformed) cache.lookup(record);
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
      cache.response(record, now);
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
      cache.end_of_edge(now);
    endfunction

    // dma_req_ready after the initialization sweep, for placing fill probes
    function void ready_edge(bit ready);
      cache.ready_edge(now, ready);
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
      entry.read_miss = page.waiting.size() != 0 && !write;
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
      bit        uncached = page.fetches.size() == 0;
      longint    previous = page.last_ats_completion;

      page.last_ats_completion = now;
      page.settled_after = FOREVER;
      foreach (page.open_ats[i]) begin
        if (page.open_ats[i].tag == tag && page.open_ats[i].read_miss) uncached = 1;
      end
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
      if (perm[0]) cache.completion(key, ppn, perm, sent, uncached, previous, now);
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
        page.inv_history.push_back(now);
      end
      cache.inv_accept(all_pages, key, now);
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
      cache.inv_done(now);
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
