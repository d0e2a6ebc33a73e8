// ============================================================================
// odp_hub_model.sv : PCIe hub peer for ATS, PRI and invalidations
// ============================================================================

package odp_hub_pkg;

  import sneffels_odp_pkg::*;
  import odp_reference_pkg::*;

  // --------------------------------------------------------------------------
  // Page classes, chosen by va[63:60] (page bits [51:48])
  // --------------------------------------------------------------------------

  typedef enum int {
    PAGE_READ_WRITE   = 0,   // present, read and write
    PAGE_READ_ONLY    = 1,   // present read-only, a write page request grants write
    PAGE_ON_DEMAND    = 2,   // not present, a page request maps it
    PAGE_REFUSED      = 3,   // not present, every page request fails
    PAGE_BROKEN       = 4,   // every completion has an error status
    PAGE_TAKEN_BACK   = 5,   // as PAGE_ON_DEMAND, but unmapped again after the first grant
    PAGE_FLAKY        = 6    // as PAGE_ON_DEMAND, but the first page request fails
  } page_class_e;

  function automatic page_class_e class_of(logic [PAGE_W-1:0] page);
    case (page[PAGE_W-1:PAGE_W-4])
      4'h1:    return PAGE_READ_ONLY;
      4'h2:    return PAGE_ON_DEMAND;
      4'h3:    return PAGE_REFUSED;
      4'h4:    return PAGE_BROKEN;
      4'h5:    return PAGE_TAKEN_BACK;
      4'h6:    return PAGE_FLAKY;
      default: return PAGE_READ_WRITE;
    endcase
  endfunction

  class page_entry;
    page_class_e kind;
    bit          present;
    bit          writable;
    bit          broken;
    int          version;
    int          grants;
    int          refusals;
    int          forced_pri = -1;     // next page responses, until cleared
    int          forced_ats = -1;
    bit          grant_without_map;   // one success that leaves the page unmapped
    bit          grant_read_only;     // a grant adds read only
  endclass

  class ats_job;
    logic [ATS_TAG_W-1:0] tag;
    page_key_t            key;
    bit                   write;
    longint               sent;
    longint               due;
    bit                   early;       // answer fixed when the request was taken
    page_entry            answer;
  endclass

  class pri_job;
    logic [PRG_INDEX_W-1:0] index;
    page_key_t              key;
    bit                     write;
    longint                 sent;
    longint                 due;
  endclass

  class inv_job;
    bit        all_pages;
    page_key_t key;
    longint    not_before;
  endclass

  class cpl_beat;
    bit                   injected;
    logic [ATS_TAG_W-1:0] tag;
    page_key_t            key;
    logic [PPN_W-1:0]     ppn;
    logic [1:0]           perm;
    logic [1:0]           status;
    longint               sent;
  endclass

  class rsp_beat;
    bit                     injected;
    logic [PRG_INDEX_W-1:0] index;
    logic [1:0]             status;
    page_key_t              key;
  endclass

  class take_back_job;
    page_key_t key;
    longint    due;
  endclass

  // --------------------------------------------------------------------------
  // Hub
  // --------------------------------------------------------------------------

  class odp_hub_model;

    odp_reference_model model;

    // Behaviour
    int  ats_delay_min   = 6;
    int  ats_delay_max   = 40;
    int  pri_delay_min   = 20;
    int  pri_delay_max   = 120;
    int  ats_ready_pct   = 100;
    int  pri_ready_pct   = 100;
    int  inv_ready_gap   = 0;       // cycles between invalidations
    int  ats_error_pct   = 0;       // extra error status on any page
    bit  in_order        = 0;
    bit  hold_all_ats    = 0;
    bit  hold_all_pri    = 0;
    bit  hold_prefetches = 0;       // hold ATS requests that no request waits on
    bit  answer_early    = 0;       // a completion carries the mapping of its request's time

    // State
    page_entry     page_table[page_key_t];
    ats_job        ats_open[$];
    pri_job        pri_open[$];
    inv_job        inv_queue[$];
    take_back_job  take_backs[$];
    cpl_beat       cpl_inject[$];
    rsp_beat       rsp_inject[$];
    bit            hold_ats[page_key_t];
    bit            hold_pri[page_key_t];
    bit            hold_pasid[logic [PASID_W-1:0]];
    int            generation[PRI_ENTRIES];
    bit            inv_busy;

    // Port values for the next cycle
    bit         ats_req_ready;
    bit         pri_req_ready;
    cpl_beat    cpl_now;
    rsp_beat    rsp_now;
    inv_job     inv_now;

    // Counts
    longint ats_taken;
    longint pri_taken;
    longint cpl_given;
    longint rsp_given;
    longint injected_dropped;
    longint last_inv_done = NEVER;

    function new(odp_reference_model model);
      this.model = model;
    endfunction

    function int pick(int low, int high);
      if (high <= low) return low;
      return $urandom_range(high, low);
    endfunction

    // ------------------------------------------------------------------------
    // Page table
    // ------------------------------------------------------------------------

    function page_entry entry_of(page_key_t key);
      if (!page_table.exists(key)) begin
        page_entry entry = new();
        entry.kind = class_of(key[PAGE_W-1:0]);
        entry.present = entry.kind inside {PAGE_READ_WRITE, PAGE_READ_ONLY};
        entry.writable = entry.kind == PAGE_READ_WRITE;
        entry.broken = entry.kind == PAGE_BROKEN;
        page_table[key] = entry;
      end
      return page_table[key];
    endfunction

    function logic [PPN_W-1:0] ppn_of(page_key_t key, int version);
      logic [63:0] mixed;
      mixed = {12'h0, key[PAGE_W-1:0]} ^ {key[PASID_W+PAGE_W-1:PAGE_W], 44'h0};
      mixed = mixed * 64'h9E37_79B9_7F4A_7C15;
      mixed = mixed ^ (mixed >> 29);
      return {version[11:0], mixed[39:0]};
    endfunction

    // The host changes a mapping and invalidates the old one
    function void remap(page_key_t key);
      page_entry entry = entry_of(key);
      entry.version++;
      invalidate(0, key, 0);
    endfunction

    function void unmap(page_key_t key);
      page_entry entry = entry_of(key);
      entry.present = 0;
      entry.writable = 0;
      entry.version++;
      invalidate(0, key, 0);
    endfunction

    function void invalidate(bit all_pages, page_key_t key, longint not_before);
      inv_job job = new();
      job.all_pages = all_pages;
      job.key = key;
      job.not_before = not_before;
      inv_queue.push_back(job);
    endfunction

    // ------------------------------------------------------------------------
    // Port events, sampled at an edge
    // ------------------------------------------------------------------------

    function void take_ats_request(logic [ATS_TAG_W-1:0] tag, page_key_t key, bit write, longint now);
      ats_job job = new();
      foreach (ats_open[i]) begin
        if (ats_open[i].tag == tag) begin
          model.fail($sformatf("ATS request with tag %0d while that tag is outstanding", tag));
        end
      end
      job.tag = tag;
      job.key = key;
      job.write = write;
      job.sent = now;
      job.due = now + pick(ats_delay_min, ats_delay_max);
      if (answer_early) begin
        page_entry entry = entry_of(key);
        job.early = 1;
        job.answer = new entry;
      end
      ats_open.push_back(job);
      void'(entry_of(key));
      if (hold_prefetches && model.page_of(key).waiting.size() == 0) hold_ats[key] = 1;
      ats_taken++;
    endfunction

    function void take_pri_request(logic [PRG_INDEX_W-1:0] index, page_key_t key, bit write, longint now);
      pri_job job = new();
      int entry = index[PRI_ENTRY_W-1:0];
      if (entry >= PRI_ENTRIES) begin
        model.fail($sformatf("page request names entry %0d", entry));
      end else begin
        if (index[PRG_INDEX_W-1:PRI_ENTRY_W] != generation[entry][PRI_GEN_W-1:0]) begin
          model.fail($sformatf("page request from entry %0d with generation %0d, expected %0d",
                               entry, index[PRG_INDEX_W-1:PRI_ENTRY_W], generation[entry] % 16));
        end
        generation[entry]++;
      end
      foreach (pri_open[i]) begin
        if (pri_open[i].index[PRI_ENTRY_W-1:0] == index[PRI_ENTRY_W-1:0]) begin
          model.fail($sformatf("page request from entry %0d while that entry has one outstanding", entry));
        end
      end
      job.index = index;
      job.key = key;
      job.write = write;
      job.sent = now;
      job.due = now + pick(pri_delay_min, pri_delay_max);
      pri_open.push_back(job);
      void'(entry_of(key));
      pri_taken++;
    endfunction

    function void inv_accepted();
      inv_busy = 1;
      inv_now = null;
    endfunction

    function void inv_done(longint now);
      inv_busy = 0;
      last_inv_done = now;
    endfunction

    // A released request is answered at the next cycle, whatever its delay
    function void release_ats(page_key_t key, longint now);
      hold_ats.delete(key);
      foreach (ats_open[i]) if (ats_open[i].key == key && ats_open[i].due > now) ats_open[i].due = now;
    endfunction

    function void release_pri(page_key_t key, longint now);
      hold_pri.delete(key);
      foreach (pri_open[i]) if (pri_open[i].key == key && pri_open[i].due > now) pri_open[i].due = now;
    endfunction

    function bit pri_open_for(page_key_t key);
      foreach (pri_open[i]) if (pri_open[i].key == key) return 1;
      return 0;
    endfunction

    function bit ats_open_for(page_key_t key);
      foreach (ats_open[i]) if (ats_open[i].key == key) return 1;
      return 0;
    endfunction

    function bit idle();
      return ats_open.size() == 0 && pri_open.size() == 0 && inv_queue.size() == 0 &&
             !inv_busy && inv_now == null && cpl_now == null && rsp_now == null &&
             cpl_inject.size() == 0 && rsp_inject.size() == 0 && take_backs.size() == 0;
    endfunction

    // ------------------------------------------------------------------------
    // Outputs for the cycle after edge now
    // ------------------------------------------------------------------------

    function void plan(longint now);
      ats_req_ready = ($urandom_range(99) < ats_ready_pct);
      pri_req_ready = ($urandom_range(99) < pri_ready_pct);

      while (take_backs.size() != 0 && take_backs[0].due <= now) begin
        take_back_job job = take_backs.pop_front();
        unmap(job.key);
      end

      if (cpl_now == null) begin
        if (cpl_inject.size() != 0) cpl_now = cpl_inject.pop_front();
        else cpl_now = next_completion(now);
      end
      if (rsp_now == null) begin
        if (rsp_inject.size() != 0) rsp_now = rsp_inject.pop_front();
        else rsp_now = next_pri_response(now);
      end
      if (inv_now == null && !inv_busy && inv_queue.size() != 0 &&
          inv_queue[0].not_before <= now + 1 && now >= last_inv_done + inv_ready_gap) begin
        inv_now = inv_queue.pop_front();
      end
    endfunction

    function cpl_beat next_completion(longint now);
      int       ready_jobs[$];
      int       choice;
      ats_job   job;
      cpl_beat  beat;
      page_entry entry;

      if (hold_all_ats) return null;
      foreach (ats_open[i]) begin
        if (ats_open[i].due <= now && !hold_ats.exists(ats_open[i].key) &&
            !hold_pasid.exists(ats_open[i].key[PASID_W+PAGE_W-1:PAGE_W])) begin
          ready_jobs.push_back(i);
          if (in_order) break;
        end
      end
      if (ready_jobs.size() == 0) return null;
      choice = ready_jobs[in_order ? 0 : $urandom_range(ready_jobs.size() - 1)];
      job = ats_open[choice];
      ats_open.delete(choice);

      // The payload is read from the page table as it stands now, or as it
      // stood when the request was taken
      entry = job.early ? job.answer : entry_of(job.key);
      beat = new();
      beat.tag = job.tag;
      beat.key = job.key;
      beat.sent = job.sent;
      if (entry.forced_ats >= 0) begin
        beat.status = entry.forced_ats;
      end else if (entry.broken || (ats_error_pct != 0 && $urandom_range(99) < ats_error_pct)) begin
        beat.status = 2'($urandom_range(3, 1));
      end else begin
        beat.status = ATS_SUCCESS;
      end
      if (beat.status == ATS_SUCCESS && entry.present) begin
        beat.perm = {entry.writable, 1'b1};
        beat.ppn = ppn_of(job.key, entry.version);
      end else begin
        beat.perm = 2'b00;
        beat.ppn = '0;
      end
      cpl_given++;
      return beat;
    endfunction

    function rsp_beat next_pri_response(longint now);
      int        ready_jobs[$];
      int        choice;
      pri_job    job;
      rsp_beat   beat;
      page_entry entry;
      bit        grant;

      if (hold_all_pri) return null;
      foreach (pri_open[i]) begin
        if (pri_open[i].due <= now && !hold_pri.exists(pri_open[i].key)) begin
          ready_jobs.push_back(i);
          if (in_order) break;
        end
      end
      if (ready_jobs.size() == 0) return null;
      choice = ready_jobs[in_order ? 0 : $urandom_range(ready_jobs.size() - 1)];
      job = pri_open[choice];
      pri_open.delete(choice);

      entry = entry_of(job.key);
      beat = new();
      beat.index = job.index;
      beat.key = job.key;
      if (entry.forced_pri >= 0) begin
        grant = entry.forced_pri == PRI_SUCCESS;
        beat.status = entry.forced_pri;
      end else begin
        case (entry.kind)
          PAGE_REFUSED: grant = 0;
          PAGE_BROKEN:  grant = 0;
          PAGE_FLAKY:   grant = entry.refusals != 0;
          default:      grant = 1;
        endcase
        beat.status = grant ? PRI_SUCCESS : 2'($urandom_range(3, 1));
      end

      // The host maps the page before it answers
      if (grant) begin
        if (entry.grant_without_map) begin
          entry.grant_without_map = 0;
        end else begin
          if (!entry.present) entry.version++;
          entry.present = 1;
          if (!entry.grant_read_only && (entry.kind != PAGE_READ_ONLY || job.write)) entry.writable = 1;
          entry.grants++;
          if (entry.kind == PAGE_TAKEN_BACK && entry.grants == 1) begin
            take_back_job back = new();
            back.key = job.key;
            back.due = now;
            take_backs.push_back(back);
          end
        end
      end else begin
        entry.refusals++;
      end
      rsp_given++;
      return beat;
    endfunction

    // ------------------------------------------------------------------------
    // Injected answers that the block must drop
    // ------------------------------------------------------------------------

    function void inject_completion(logic [ATS_TAG_W-1:0] tag, page_key_t key);
      cpl_beat beat = new();
      beat.injected = 1;
      beat.tag = tag;
      beat.key = key;
      beat.perm = 2'b11;
      beat.ppn = ppn_of(key, 4000);
      beat.status = ATS_SUCCESS;
      cpl_inject.push_back(beat);
    endfunction

    function void inject_pri_response(logic [PRG_INDEX_W-1:0] index);
      rsp_beat beat = new();
      beat.injected = 1;
      beat.index = index;
      beat.status = PRI_SUCCESS;
      rsp_inject.push_back(beat);
    endfunction

    // ------------------------------------------------------------------------
    // Core reset: the hub forgets its ATS and PRI state (integration rule)
    // ------------------------------------------------------------------------

    function void core_reset();
      ats_open.delete();
      pri_open.delete();
      inv_queue.delete();
      take_backs.delete();
      cpl_inject.delete();
      rsp_inject.delete();
      cpl_now = null;
      rsp_now = null;
      inv_now = null;
      inv_busy = 0;
      foreach (generation[i]) generation[i] = 0;
    endfunction

  endclass

endpackage
