// ============================================================================
// odp_tracker.sv : ATS request tracker, CAM, waiter lists and walk
// ============================================================================

module odp_tracker
  import sneffels_odp_pkg::*;
#(
  parameter int TRACKER_DEPTH = 32
) (
  input  logic                     clk,
  input  logic                     gated_clk,
  input  logic                     reset_n,
  input  logic                     ports_open,

  // ATS translation request port
  output logic                     ats_req_valid,
  input  logic                     ats_req_ready,
  output logic [ATS_TAG_W-1:0]     ats_req_tag,
  output logic [PASID_W-1:0]       ats_req_pasid,
  output logic [PAGE_W-1:0]        ats_req_page,
  output logic                     ats_req_write,

  // ATS completion port
  input  logic                     ats_cpl_valid,
  output logic                     ats_cpl_ready,
  input  logic [ATS_TAG_W-1:0]     ats_cpl_tag,
  input  logic [PASID_W-1:0]       ats_cpl_pasid,
  input  logic [PAGE_W-1:0]        ats_cpl_page,
  input  logic [PPN_W-1:0]         ats_cpl_ppn,
  input  logic [1:0]               ats_cpl_perm,
  input  logic [1:0]               ats_cpl_status,

  // Slot plan
  input  logic [7:0]               next_owner,
  input  logic [7:0]               in_owner,

  // CMP stage
  input  logic [7:0]               cmp_kind,
  input  logic                     cmp_lookup,
  input  logic [PASID_W-1:0]       cmp_pasid,
  input  logic [PAGE_W-1:0]        cmp_page,

  // SEL stage
  input  logic [7:0]               sel_kind,
  input  logic                     sel_lookup,
  input  logic [SLOT_W-1:0]        sel_slot,
  input  logic [PASID_W-1:0]       sel_pasid,
  input  logic [PAGE_W-1:0]        sel_page,
  input  logic [PAGE_OFFSET_W-1:0] sel_offset,
  input  logic [TAG_W-1:0]         sel_tag,
  input  logic                     sel_write,
  input  logic [1:0]               sel_status,
  input  logic [ATS_TAG_W-1:0]     sel_entry,
  input  logic [2:0]               sel_queue,
  input  logic                     sel_global,
  input  logic                     sel_is_head,
  input  logic                     cache_hit,
  input  perm_t                    cache_perm,

  // SEL stage results
  output logic                     sel_probe_success,
  output logic                     sel_fill,
  output logic                     head_wait,
  output logic [2:0]               head_wait_queue,
  output logic                     head_wait_write,
  output logic                     wake_valid,
  output logic [QUEUES-1:0]        wake_mask,
  output logic                     wake_error,
  output perm_t                    wake_perm,

  // Fill probe source
  output logic                     probe_valid,
  output logic                     probe_fills,
  output logic [ATS_TAG_W-1:0]     probe_entry,
  output logic [PASID_W-1:0]       probe_pasid,
  output logic [PAGE_W-1:0]        probe_page,
  output logic [PPN_W-1:0]         probe_ppn,
  output perm_t                    probe_perm,
  output logic [1:0]               probe_status,

  // Waiter walk source
  output logic                     walk_valid,
  output logic                     walk_last,
  output logic                     walk_idle,
  output logic [SLOT_W-1:0]        waiter_slot,
  output logic [PAGE_OFFSET_W-1:0] waiter_offset,
  output logic [TAG_W-1:0]         waiter_tag,
  output logic                     waiter_write,
  output logic [PASID_W-1:0]       walk_pasid,
  output logic [PAGE_W-1:0]        walk_page,
  output logic [PPN_W-1:0]         walk_ppn,
  output perm_t                    walk_perm,
  output logic                     walk_error,

  // Prefetch candidate
  input  logic                     candidate_valid,
  input  logic [PASID_W-1:0]       candidate_pasid,
  input  logic [PAGE_W-1:0]        candidate_page,
  output logic                     candidate_taken,
  input  logic                     prefetch_room,
  input  logic                     walk_hold,

  // Admission
  output logic [6:0]               tracker_free,
  output logic [6:0]               waiter_free,
  output logic                     sel_request_miss,
  output logic                     sel_request_allocate,

  // Counter events
  output logic                     event_miss,
  output logic                     event_prefetch,
  output logic                     event_protocol_error,

  output logic                     busy
);

  localparam int KIND_REQUEST = 0;
  localparam int KIND_REPLAY  = 1;
  localparam int KIND_WAITER  = 2;
  localparam int KIND_PROBE   = 3;
  localparam int KIND_INV     = 5;
  localparam int KIND_CLEAR   = 6;

  localparam int DEPTH    = TRACKER_DEPTH;
  localparam int ENTRY_W  = $clog2(DEPTH);
  localparam int RECORD_W = 6;

  localparam logic [1:0] STATE_FREE   = 2'd0;
  localparam logic [1:0] STATE_OPEN   = 2'd1;
  localparam logic [1:0] STATE_DONE   = 2'd2;
  localparam logic [1:0] STATE_CLOSED = 2'd3;

  // Completion outcome held in the entry
  localparam logic [1:0] OUTCOME_SUCCESS = 2'd0;
  localparam logic [1:0] OUTCOME_FAULT   = 2'd1;
  localparam logic [1:0] OUTCOME_ERROR   = 2'd2;

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  logic [1:0]          entry_state    [DEPTH];
  logic [DEPTH-1:0]    entry_unsent;
  logic [DEPTH-1:0]    entry_stale;
  logic [DEPTH-1:0]    entry_prefetch;
  logic [DEPTH-1:0]    entry_kept;
  logic [QUEUES-1:0]   entry_wake     [DEPTH];
  logic [DEPTH-1:0]    entry_listed;
  logic [RECORD_W-1:0] entry_first    [DEPTH];
  logic [RECORD_W-1:0] entry_last     [DEPTH];
  logic [PASID_W-1:0]  entry_pasid    [DEPTH];
  logic [PAGE_W-1:0]   entry_page     [DEPTH];
  logic [DEPTH-1:0]    entry_write;
  logic [PPN_W-1:0]    entry_ppn      [DEPTH];
  perm_t               entry_perm     [DEPTH];
  logic [1:0]          entry_outcome  [DEPTH];

  logic [DEPTH-1:0]    entry_free;
  logic [DEPTH-1:0]    matchable;
  logic [DEPTH-1:0]    awaiting;
  logic [DEPTH-1:0]    not_taken;

  // An entry awaits its completion only from the edge after the hub took
  // its request, so a completion at the edge of the transfer is dropped.
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      entry_free[e] = (entry_state[e] == STATE_FREE);
      matchable[e]  = (entry_state[e] == STATE_OPEN) | (entry_state[e] == STATE_DONE);
      awaiting[e]   = (entry_state[e] == STATE_OPEN) & ~entry_unsent[e] & ~not_taken[e];
    end
  end

  // --------------------------------------------------------------------------
  // Entries by number
  // --------------------------------------------------------------------------

  // An entry number can name 2^ENTRY_W entries. Reads by number go through
  // these copies, in which a number past the last entry names the entry with
  // its top bit cleared, so no read reaches past the end of an array. The
  // copies leave one index bit free in the upper rows, as a read past the end
  // would, so the read multiplexers keep their size.
  localparam int NUMBERS = 2 ** ENTRY_W;

  logic [NUMBERS-1:0]  stale_numbered;
  logic [NUMBERS-1:0]  listed_numbered;
  logic [NUMBERS-1:0]  kept_numbered;
  logic [NUMBERS-1:0]  prefetch_numbered;
  logic [NUMBERS-1:0]  write_numbered;
  logic [QUEUES-1:0]   wake_numbered    [NUMBERS];
  logic [PASID_W-1:0]  pasid_numbered   [NUMBERS];
  logic [PAGE_W-1:0]   page_numbered    [NUMBERS];
  logic [PPN_W-1:0]    ppn_numbered     [NUMBERS];
  perm_t               perm_numbered    [NUMBERS];
  logic [1:0]          outcome_numbered [NUMBERS];

  for (genvar n = 0; n < NUMBERS; n++) begin : gen_by_number
    localparam int ENTRY = (n < DEPTH) ? n : n - NUMBERS / 2;

    assign stale_numbered[n]    = entry_stale[ENTRY];
    assign listed_numbered[n]   = entry_listed[ENTRY];
    assign kept_numbered[n]     = entry_kept[ENTRY];
    assign prefetch_numbered[n] = entry_prefetch[ENTRY];
    assign write_numbered[n]    = entry_write[ENTRY];
    assign wake_numbered[n]     = entry_wake[ENTRY];
    assign pasid_numbered[n]    = entry_pasid[ENTRY];
    assign page_numbered[n]     = entry_page[ENTRY];
    assign ppn_numbered[n]      = entry_ppn[ENTRY];
    assign perm_numbered[n]     = entry_perm[ENTRY];
    assign outcome_numbered[n]  = entry_outcome[ENTRY];
  end

  // --------------------------------------------------------------------------
  // Counts for admission
  // --------------------------------------------------------------------------

  // Kept as counters of the allocations and frees, so that admission and
  // the prefetch share read a register rather than a population count.
  logic [6:0] free_total;
  logic [6:0] kept_used;
  logic [6:0] prefetch_used;

  // Four entries stay back for replay misses
  logic [6:0] reserve_open;
  assign reserve_open = 7'(KEPT_TRACKER) - kept_used;
  assign tracker_free = (free_total > reserve_open) ? free_total - reserve_open : 7'd0;

  // --------------------------------------------------------------------------
  // Lookup CAM at CMP
  // --------------------------------------------------------------------------

  // The match vector is registered here and patched at SEL with the entry
  // that the older operation at SEL, or a prefetch, allocates in this cycle.
  // Both ends mask it with the entry state, as a free entry keeps the page of
  // its last use and may be taken for another page in between.
  logic             cmp_same_as_sel;
  logic             cmp_same_as_prefetch;
  logic             cmp_compare;

  logic             prefetch_stage_valid;
  logic [PASID_W-1:0] prefetch_stage_pasid;
  logic [PAGE_W-1:0]  prefetch_stage_page;

  assign cmp_compare = cmp_lookup | cmp_kind[KIND_INV];

  logic [DEPTH-1:0] sel_match_raw;

  always_ff @(posedge gated_clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      sel_match_raw[e] <= matchable[e] & (entry_pasid[e] == cmp_pasid) & (entry_page[e] == cmp_page);
    end
    cmp_same_as_sel      <= (sel_pasid == cmp_pasid) & (sel_page == cmp_page);
    cmp_same_as_prefetch <= prefetch_stage_valid & (prefetch_stage_pasid == cmp_pasid) &
                            (prefetch_stage_page == cmp_page);
  end

  logic sel_compare;
  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      sel_compare <= 1'b0;
    end else begin
      sel_compare <= cmp_compare;
    end
  end

  // --------------------------------------------------------------------------
  // SEL stage list operations
  // --------------------------------------------------------------------------

  logic                last_sel_alloc;
  logic [ENTRY_W-1:0]  last_sel_entry;
  logic                last_prefetch_alloc;
  logic [ENTRY_W-1:0]  last_prefetch_entry;

  logic [DEPTH-1:0]    match_vector;
  logic                match_any;
  logic [ENTRY_W-1:0]  match_entry;

  always_comb begin
    match_vector = sel_match_raw & matchable & {DEPTH{sel_compare}};
    if (sel_compare && cmp_same_as_sel && last_sel_alloc) begin
      match_vector[last_sel_entry] = 1'b1;
    end
    if (sel_compare && cmp_same_as_prefetch && last_prefetch_alloc) begin
      match_vector[last_prefetch_entry] = 1'b1;
    end
    match_any   = |match_vector;
    match_entry = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (match_vector[e]) begin
        match_entry = match_entry | ENTRY_W'(e);
      end
    end
  end

  // Lowest free entry for SEL, highest for prefetches
  logic               low_free_any;
  logic [ENTRY_W-1:0] low_free;
  logic [ENTRY_W-1:0] high_free;

  always_comb begin
    low_free_any = |entry_free;
    low_free     = '0;
    high_free    = '0;
    for (int e = DEPTH - 1; e >= 0; e--) begin
      if (entry_free[e]) begin
        low_free = ENTRY_W'(e);
      end
    end
    for (int e = 0; e < DEPTH; e++) begin
      if (entry_free[e]) begin
        high_free = ENTRY_W'(e);
      end
    end
  end

  logic permitted;
  logic miss;
  logic request_miss;
  logic replay_miss;
  logic attach;
  logic allocate;
  logic wake_attach;
  logic kept_allocate;
  logic record_take;

  assign permitted     = cache_perm.read & (~sel_write | cache_perm.write);
  assign miss          = sel_lookup & ~(cache_hit & permitted);
  assign request_miss  = sel_kind[KIND_REQUEST] & miss;
  assign replay_miss   = sel_kind[KIND_REPLAY] & sel_is_head & miss;
  assign attach        = request_miss & match_any;
  assign allocate      = request_miss & ~match_any;
  assign wake_attach   = replay_miss & match_any;
  assign kept_allocate = replay_miss & ~match_any & low_free_any &
                         (kept_used < 7'(KEPT_TRACKER));
  assign record_take   = request_miss;

  assign sel_request_miss     = request_miss;
  assign sel_request_allocate = allocate;

  assign head_wait       = wake_attach | kept_allocate;
  assign head_wait_queue = sel_queue;
  assign head_wait_write = sel_write;

  // Fill probe at SEL
  logic               probe_at_sel;
  logic [ENTRY_W-1:0] probe_index;
  logic               probe_stale;
  logic               probe_keeps;
  logic               probe_listed;
  logic               probe_kept;
  logic               probe_prefetch;
  logic [QUEUES-1:0]  probe_wake;

  assign probe_at_sel   = sel_kind[KIND_PROBE];
  assign probe_index    = sel_entry[ENTRY_W-1:0];
  assign probe_stale    = stale_numbered[probe_index];
  assign probe_listed   = listed_numbered[probe_index];
  assign probe_kept     = kept_numbered[probe_index];
  assign probe_prefetch = prefetch_numbered[probe_index];
  assign probe_wake     = wake_numbered[probe_index];

  assign probe_keeps       = probe_listed | (probe_wake != '0);
  assign sel_probe_success = (sel_status == OUTCOME_SUCCESS);
  assign sel_fill          = probe_at_sel & ~probe_stale & (sel_status == OUTCOME_SUCCESS);

  assign wake_valid = probe_at_sel & ~probe_stale & (probe_wake != '0);
  assign wake_mask  = probe_wake;
  assign wake_error = (sel_status == OUTCOME_ERROR);
  assign wake_perm  = perm_numbered[probe_index];

  // Invalidation marks
  logic             inv_mark;
  logic             global_mark;
  assign inv_mark    = sel_kind[KIND_INV];
  assign global_mark = sel_kind[KIND_CLEAR] & sel_global;

  // --------------------------------------------------------------------------
  // Waiter records
  // --------------------------------------------------------------------------

  logic [WAITERS-1:0]  record_free;
  logic [RECORD_W-1:0] record_next [WAITERS];
  logic [RECORD_W-1:0] record_pick;
  logic [6:0]          record_count;

  logic                walk_read;
  logic [RECORD_W-1:0] walk_record;
  logic [63:0]         record_data;

  odp_regfile_64x64 u_waiters (
    .clk           (gated_clk),
    .read_enable   (walk_read),
    .read_address  (walk_record),
    .read_data     (record_data),
    .write_enable  (record_take),
    .write_address (record_pick),
    .write_data    ({26'd0, sel_write, sel_tag, sel_offset, sel_slot})
  );

  assign waiter_slot   = record_data[SLOT_W-1:0];
  assign waiter_offset = record_data[SLOT_W +: PAGE_OFFSET_W];
  assign waiter_tag    = record_data[SLOT_W + PAGE_OFFSET_W +: TAG_W];
  assign waiter_write  = record_data[SLOT_W + PAGE_OFFSET_W + TAG_W];

  logic [WAITERS-1:0] record_free_next;
  logic [RECORD_W-1:0] record_pick_next;

  // Both next picks are found from early signals; the late decision to
  // take a record at SEL only selects between them.
  logic [WAITERS-1:0]  record_free_kept;
  logic [WAITERS-1:0]  record_free_taken;
  logic [RECORD_W-1:0] pick_kept;
  logic [RECORD_W-1:0] pick_taken;

  always_comb begin
    record_free_kept = record_free;
    if (walk_read) begin
      record_free_kept[walk_record] = 1'b1;
    end
    record_free_taken              = record_free_kept;
    record_free_taken[record_pick] = 1'b0;
    pick_kept  = '0;
    pick_taken = '0;
    for (int r = WAITERS - 1; r >= 0; r--) begin
      if (record_free_kept[r]) begin
        pick_kept = RECORD_W'(r);
      end
      if (record_free_taken[r]) begin
        pick_taken = RECORD_W'(r);
      end
    end
    record_free_next = record_take ? record_free_taken : record_free_kept;
    record_pick_next = record_take ? pick_taken : pick_kept;
  end

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      record_free  <= '1;
      record_pick  <= '0;
      record_count <= 7'(WAITERS);
    end else begin
      record_free  <= record_free_next;
      record_pick  <= record_pick_next;
      record_count <= record_count - 7'(record_take) + 7'(walk_read);
    end
  end

  assign waiter_free = record_count;

  // --------------------------------------------------------------------------
  // Shared entry read port
  // --------------------------------------------------------------------------

  // One entry read a cycle: the probe source first, then the walk, then the
  // ATS request port.
  logic               read_probe;
  logic               read_walk;
  logic               read_send;
  logic [ENTRY_W-1:0] read_entry;

  logic [PASID_W-1:0] read_pasid;
  logic [PAGE_W-1:0]  read_page;
  logic [PPN_W-1:0]   read_ppn;
  perm_t              read_perm;
  logic [1:0]         read_outcome;
  logic               read_write;
  logic               read_prefetch;
  logic               read_stale;

  logic               queue_any;
  logic [ENTRY_W-1:0] queue_head_entry;
  logic               walk_start;
  logic [ENTRY_W-1:0] walk_start_entry;
  logic               send_any;
  logic [ENTRY_W-1:0] send_entry;

  assign read_entry = read_probe ? queue_head_entry : (read_walk ? walk_start_entry : send_entry);

  assign read_pasid    = pasid_numbered[read_entry];
  assign read_page     = page_numbered[read_entry];
  assign read_ppn      = ppn_numbered[read_entry];
  assign read_perm     = perm_numbered[read_entry];
  assign read_outcome  = outcome_numbered[read_entry];
  assign read_write    = write_numbered[read_entry];
  assign read_prefetch = prefetch_numbered[read_entry];
  assign read_stale    = stale_numbered[read_entry];

  // --------------------------------------------------------------------------
  // Completion queue and probe source
  // --------------------------------------------------------------------------

  localparam int QUEUE_W = ENTRY_W;

  logic [ENTRY_W-1:0] done_queue [DEPTH];
  logic [QUEUE_W-1:0] done_read;
  logic [QUEUE_W-1:0] done_write;
  logic [QUEUE_W:0]   done_count;
  logic               done_push;
  logic [ENTRY_W-1:0] done_push_entry;

  logic [ENTRY_W-1:0] done_numbered [NUMBERS];

  for (genvar n = 0; n < NUMBERS; n++) begin : gen_done_by_number
    localparam int ENTRY = (n < DEPTH) ? n : n - NUMBERS / 2;

    assign done_numbered[n] = done_queue[ENTRY];
  end

  assign queue_any        = (done_count != '0);
  assign queue_head_entry = done_numbered[done_read];

  // The next probe loads at the edge that ends its predecessor's IN cycle,
  // so a probe can be planned every third cycle. The IN owner bit is copied
  // here, since the intake's own copy fans out across the block and this
  // one selects the shared entry read port.
  logic probe_taken;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      probe_taken <= 1'b0;
    end else begin
      probe_taken <= next_owner[KIND_PROBE];
    end
  end

  assign read_probe = queue_any & (~probe_valid | probe_taken);

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      done_read   <= '0;
      done_write  <= '0;
      done_count  <= '0;
      probe_valid <= 1'b0;
    end else begin
      if (done_push) begin
        done_write <= (done_write == QUEUE_W'(DEPTH - 1)) ? '0 : done_write + 1'b1;
      end
      if (read_probe) begin
        done_read <= (done_read == QUEUE_W'(DEPTH - 1)) ? '0 : done_read + 1'b1;
      end
      done_count <= done_count + (QUEUE_W+1)'(done_push) - (QUEUE_W+1)'(read_probe);
      if (read_probe) begin
        probe_valid <= 1'b1;
      end else if (probe_taken) begin
        probe_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (done_push) begin
      done_queue[done_write] <= done_push_entry;
    end
    if (read_probe) begin
      probe_entry  <= ATS_TAG_W'(queue_head_entry);
      probe_pasid  <= read_pasid;
      probe_page   <= read_page;
      probe_ppn    <= read_ppn;
      probe_perm   <= read_perm;
      probe_status <= read_outcome;
      probe_fills  <= (read_outcome == OUTCOME_SUCCESS) & ~read_stale;
    end
  end

  // --------------------------------------------------------------------------
  // Waiter walk
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    WALK_IDLE,
    WALK_ACTIVE,
    WALK_FINISH
  } walk_state_e;

  walk_state_e        walk_state;
  logic [DEPTH-1:0]   walk_pending;
  logic [ENTRY_W-1:0] walk_entry;
  logic [RECORD_W-1:0] walk_end;
  logic               walk_done;

  always_comb begin
    walk_start_entry = '0;
    for (int e = DEPTH - 1; e >= 0; e--) begin
      if (walk_pending[e]) begin
        walk_start_entry = ENTRY_W'(e);
      end
    end
  end

  assign walk_start = (walk_state == WALK_IDLE) & (|walk_pending) & ~read_probe & ~walk_hold;
  assign read_walk  = walk_start;

  // The record is read in the cycle before the waiter's IN slot, so the
  // macro output feeds the IN stage directly.
  assign walk_read  = next_owner[KIND_WAITER] & (walk_state == WALK_ACTIVE);
  assign walk_valid = (walk_state == WALK_ACTIVE);
  assign walk_last  = (walk_record == walk_end);
  // A probe at SEL may close a list at this edge, after the fill
  // reservation that covered it has ended.
  assign walk_idle  = (walk_state == WALK_IDLE) & ~(|walk_pending) & ~probe_at_sel;
  assign walk_done  = (walk_state == WALK_FINISH);

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      walk_state <= WALK_IDLE;
    end else begin
      unique case (walk_state)
        WALK_IDLE: begin
          if (walk_start) begin
            walk_state <= WALK_ACTIVE;
          end
        end
        WALK_ACTIVE: begin
          if (walk_read && walk_last) begin
            walk_state <= WALK_FINISH;
          end
        end
        WALK_FINISH: begin
          walk_state <= WALK_IDLE;
        end
        default: begin
          walk_state <= WALK_IDLE;
        end
      endcase
    end
  end

  // First and last records of the lowest pending entry
  logic [DEPTH-1:0]    start_select;
  logic [RECORD_W-1:0] start_first;
  logic [RECORD_W-1:0] start_last;

  assign start_select = DEPTH'(1) << walk_start_entry;

  always_comb begin
    start_first = '0;
    start_last  = '0;
    for (int e = 0; e < DEPTH; e++) begin
      start_first = start_first | ({RECORD_W{start_select[e]}} & entry_first[e]);
      start_last  = start_last | ({RECORD_W{start_select[e]}} & entry_last[e]);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (walk_start) begin
      walk_entry  <= walk_start_entry;
      walk_record <= start_first;
      walk_end    <= start_last;
      walk_pasid  <= read_pasid;
      walk_page   <= read_page;
      walk_ppn    <= read_ppn;
      walk_perm   <= read_perm;
      walk_error  <= (read_outcome == OUTCOME_ERROR);
    end else if (walk_read) begin
      walk_record <= record_next[walk_record];
    end
  end

  // --------------------------------------------------------------------------
  // ATS request port
  // --------------------------------------------------------------------------

  // valid falls in the edge of its transfer, which takes one gate from
  // ats_req_ready; a registered copy would send the request twice. The data
  // registers load only while valid is low.
  logic                 request_valid;
  logic                 request_prefetch;
  logic                 request_taken;
  logic [ATS_TAG_W-1:0] taken_tag;

  // An entry is marked unsent only as it opens, so the mark alone is read
  always_comb begin
    send_entry = '0;
    for (int e = DEPTH - 1; e >= 0; e--) begin
      if (entry_unsent[e]) begin
        send_entry = ENTRY_W'(e);
      end
    end
  end

  assign send_any = |entry_unsent;

  assign read_send = send_any & ~request_valid & ~read_probe & ~read_walk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_valid  <= 1'b0;
      request_taken  <= 1'b0;
      event_miss     <= 1'b0;
      event_prefetch <= 1'b0;
    end else begin
      request_valid  <= read_send | (request_valid & ~ats_req_ready);
      request_taken  <= request_valid & ats_req_ready;
      event_miss     <= request_valid & ats_req_ready & ~request_prefetch;
      event_prefetch <= request_valid & ats_req_ready & request_prefetch;
    end
  end

  always_ff @(posedge clk) begin
    taken_tag <= ats_req_tag;
  end

  always_comb begin
    not_taken = '0;
    if (request_valid) begin
      not_taken[ats_req_tag[ENTRY_W-1:0]] = 1'b1;
    end
    if (request_taken) begin
      not_taken[taken_tag[ENTRY_W-1:0]] = 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      ats_req_tag      <= '0;
      ats_req_pasid    <= '0;
      ats_req_page     <= '0;
      ats_req_write    <= 1'b0;
      request_prefetch <= 1'b0;
    end else if (read_send) begin
      ats_req_tag      <= ATS_TAG_W'(send_entry);
      ats_req_pasid    <= read_pasid;
      ats_req_page     <= read_page;
      ats_req_write    <= read_write;
      request_prefetch <= read_prefetch;
    end
  end

  assign ats_req_valid = request_valid;

  // --------------------------------------------------------------------------
  // Completion port and broadcast CAM
  // --------------------------------------------------------------------------

  logic                 port_valid;
  logic                 port_ready_seen;
  logic                 ready;
  logic [ATS_TAG_W-1:0] port_tag;
  logic [PASID_W-1:0]   port_pasid;
  logic [PAGE_W-1:0]    port_page;
  logic [PPN_W-1:0]     port_ppn;
  perm_t                port_perm;
  logic [1:0]           port_status;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_valid      <= 1'b0;
      port_ready_seen <= 1'b0;
      ready           <= 1'b0;
    end else begin
      port_valid      <= ats_cpl_valid;
      port_ready_seen <= ready;
      ready           <= ports_open;
    end
  end

  always_ff @(posedge clk) begin
    port_tag    <= ats_cpl_tag;
    port_pasid  <= ats_cpl_pasid;
    port_page   <= ats_cpl_page;
    port_ppn    <= ats_cpl_ppn;
    port_perm   <= ats_cpl_perm;
    port_status <= ats_cpl_status;
  end

  assign ats_cpl_ready = ready;

  // A completion owns the broadcast; a prefetch candidate searches in a
  // cycle without one.
  logic               completion;
  logic               search;
  logic [PASID_W-1:0] broadcast_pasid;
  logic [PAGE_W-1:0]  broadcast_page;
  logic [DEPTH-1:0]   broadcast_match;

  assign completion      = port_valid & port_ready_seen;
  assign search          = ~completion & candidate_valid;
  assign candidate_taken = search;
  assign broadcast_pasid = completion ? port_pasid : candidate_pasid;
  assign broadcast_page  = completion ? port_page : candidate_page;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      broadcast_match[e] = (entry_pasid[e] == broadcast_pasid) & (entry_page[e] == broadcast_page);
    end
  end

  // The tag must name a matching entry that awaits its completion. A second
  // completion for the entry in the next cycle is caught against stage C.
  logic [DEPTH-1:0]   tag_onehot;
  logic               completion_ok;
  logic               stage_valid;
  logic [ENTRY_W-1:0] stage_entry;
  logic [PPN_W-1:0]   stage_ppn;
  perm_t              stage_perm;
  logic [1:0]         stage_outcome;
  logic [1:0]         port_outcome;

  assign tag_onehot    = DEPTH'(1) << port_tag;
  assign completion_ok = completion & (|(tag_onehot & broadcast_match & awaiting)) &
                         ~(stage_valid && (ATS_TAG_W'(stage_entry) == port_tag));

  always_comb begin
    if (port_status != ATS_SUCCESS) begin
      port_outcome = OUTCOME_ERROR;
    end else if (!port_perm.read) begin
      port_outcome = OUTCOME_FAULT;
    end else begin
      port_outcome = OUTCOME_SUCCESS;
    end
  end

  // The entry that a prefetch at stage C allocates opens only at this edge,
  // so a candidate of the same page searching behind it is dropped here.
  logic prefetch_allocate;
  logic prefetch_ahead;

  assign prefetch_ahead = prefetch_allocate & (prefetch_stage_pasid == candidate_pasid) &
                          (prefetch_stage_page == candidate_page);

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      stage_valid          <= 1'b0;
      prefetch_stage_valid <= 1'b0;
      event_protocol_error <= 1'b0;
    end else begin
      stage_valid          <= completion_ok;
      prefetch_stage_valid <= search & ~(|(broadcast_match & ~entry_free)) & ~prefetch_ahead &
                              ~(sel_lookup && (sel_pasid == candidate_pasid) && (sel_page == candidate_page));
      event_protocol_error <= completion & ~completion_ok;
    end
  end

  always_ff @(posedge gated_clk) begin
    stage_entry          <= port_tag[ENTRY_W-1:0];
    stage_ppn            <= port_ppn;
    stage_perm           <= port_perm;
    stage_outcome        <= port_outcome;
    prefetch_stage_pasid <= candidate_pasid;
    prefetch_stage_page  <= candidate_page;
  end

  assign done_push       = stage_valid;
  assign done_push_entry = stage_entry;

  // Prefetch allocation at stage C, only from the surplus above the demand
  // reservation and within half the tracker.
  assign prefetch_allocate = prefetch_stage_valid & prefetch_room &
                             (prefetch_used < 7'(DEPTH / 2)) & low_free_any &
                             (low_free != high_free) &
                             ~(sel_lookup && (sel_pasid == prefetch_stage_pasid) &&
                               (sel_page == prefetch_stage_page));

  logic                link_pending;
  logic [ENTRY_W-1:0]  link_entry;
  logic [RECORD_W-1:0] link_record;
  logic                link_listed;

  // --------------------------------------------------------------------------
  // Entry counters
  // --------------------------------------------------------------------------

  logic probe_free;
  logic prefetch_clear;

  assign probe_free     = probe_at_sel & (probe_stale ? ~probe_keeps : ~probe_listed);
  assign prefetch_clear = (attach | wake_attach) & (|(entry_prefetch & match_vector));

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      free_total    <= 7'(DEPTH);
      kept_used     <= '0;
      prefetch_used <= '0;
    end else begin
      free_total    <= free_total - 7'(allocate | kept_allocate) - 7'(prefetch_allocate) +
                       7'(probe_free) + 7'(walk_done);
      kept_used     <= kept_used + 7'(kept_allocate) -
                       7'(probe_free && probe_kept) -
                       7'(walk_done && kept_numbered[walk_entry]);
      prefetch_used <= prefetch_used + 7'(prefetch_allocate) - 7'(prefetch_clear) -
                       7'(probe_free && probe_prefetch) -
                       7'(walk_done && prefetch_numbered[walk_entry]);
    end
  end

  // --------------------------------------------------------------------------
  // Entry updates
  // --------------------------------------------------------------------------

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      last_sel_alloc      <= 1'b0;
      last_prefetch_alloc <= 1'b0;
      walk_pending        <= '0;
      for (int e = 0; e < DEPTH; e++) begin
        entry_state[e] <= STATE_FREE;
      end
      entry_unsent   <= '0;
      entry_stale    <= '0;
      entry_prefetch <= '0;
      entry_kept     <= '0;
      entry_listed   <= '0;
      for (int e = 0; e < DEPTH; e++) begin
        entry_wake[e] <= '0;
      end
    end else begin
      last_sel_alloc      <= allocate | kept_allocate;
      last_prefetch_alloc <= prefetch_allocate;

      // ATS request loaded into the port
      if (read_send) begin
        entry_unsent[send_entry] <= 1'b0;
      end

      // Completion taken
      if (stage_valid) begin
        entry_state[stage_entry] <= STATE_DONE;
      end

      // Invalidation marks open entries stale
      for (int e = 0; e < DEPTH; e++) begin
        if ((inv_mark && match_vector[e]) || (global_mark && matchable[e])) begin
          entry_stale[e] <= 1'b1;
        end
      end

      // Attach a waiter or mark a waiting queue head
      if (attach) begin
        entry_prefetch[match_entry] <= 1'b0;
        entry_listed[match_entry]   <= 1'b1;
      end
      if (wake_attach) begin
        entry_prefetch[match_entry]              <= 1'b0;
        entry_wake[match_entry][sel_queue]       <= 1'b1;
      end

      // Allocate for a demand miss or a replay miss
      if (allocate || kept_allocate) begin
        entry_state[low_free]    <= STATE_OPEN;
        entry_unsent[low_free]   <= 1'b1;
        entry_stale[low_free]    <= 1'b0;
        entry_prefetch[low_free] <= 1'b0;
        entry_kept[low_free]     <= kept_allocate;
        entry_listed[low_free]   <= allocate;
        entry_wake[low_free]     <= kept_allocate ? (QUEUES'(1) << sel_queue) : '0;
      end

      // Allocate for a prefetch
      if (prefetch_allocate) begin
        entry_state[high_free]    <= STATE_OPEN;
        entry_unsent[high_free]   <= 1'b1;
        entry_stale[high_free]    <= 1'b0;
        entry_prefetch[high_free] <= 1'b1;
        entry_kept[high_free]     <= 1'b0;
        entry_listed[high_free]   <= 1'b0;
        entry_wake[high_free]     <= '0;
      end

      // Fill probe at SEL: a stale entry asks again if anyone waits on it,
      // else the list closes and is walked.
      if (probe_at_sel) begin
        if (probe_stale) begin
          if (probe_keeps) begin
            entry_state[probe_index]  <= STATE_OPEN;
            entry_unsent[probe_index] <= 1'b1;
            entry_stale[probe_index]  <= 1'b0;
          end else begin
            entry_state[probe_index] <= STATE_FREE;
          end
        end else begin
          entry_wake[probe_index] <= '0;
          if (probe_listed) begin
            entry_state[probe_index]  <= STATE_CLOSED;
            walk_pending[probe_index] <= 1'b1;
          end else begin
            entry_state[probe_index] <= STATE_FREE;
          end
        end
      end

      // Walk start and end
      if (walk_start) begin
        walk_pending[walk_start_entry] <= 1'b0;
      end
      if (walk_done) begin
        entry_state[walk_entry]  <= STATE_FREE;
        entry_listed[walk_entry] <= 1'b0;
      end
    end
  end

  // A lookup at SEL writes its page into the lowest free entry, and a
  // prefetch candidate into the highest, whether or not they allocate, which
  // keeps the late decisions off these enables. A free entry is never read,
  // and with one free entry the lookup's write comes last. With no free
  // entry both picks point at entry 0, which is in use, so nothing is
  // written.
  always_ff @(posedge gated_clk) begin
    last_sel_entry      <= low_free;
    last_prefetch_entry <= high_free;
    if (prefetch_stage_valid && low_free_any) begin
      entry_pasid[high_free] <= prefetch_stage_pasid;
      entry_page[high_free]  <= prefetch_stage_page;
      entry_write[high_free] <= 1'b0;
    end
    if (sel_lookup && low_free_any) begin
      entry_pasid[low_free] <= sel_pasid;
      entry_page[low_free]  <= sel_page;
      entry_write[low_free] <= sel_write;
      entry_first[low_free] <= record_pick;
      entry_last[low_free]  <= record_pick;
    end
    if (link_pending) begin
      entry_last[link_entry] <= link_record;
      if (!link_listed) begin
        entry_first[link_entry] <= link_record;
      end
    end
    if (stage_valid) begin
      entry_ppn[stage_entry]     <= stage_ppn;
      entry_perm[stage_entry]    <= stage_perm;
      entry_outcome[stage_entry] <= stage_outcome;
    end
  end

  // --------------------------------------------------------------------------
  // Waiter list links
  // --------------------------------------------------------------------------

  // An attach is linked into its list one cycle after SEL. An attach to the
  // same entry in that cycle links behind the pending record, and a list is
  // walked no earlier than two cycles after its last attach.
  logic [RECORD_W-1:0] link_from;
  logic [RECORD_W-1:0] match_last;
  logic [RECORD_W-1:0] attach_from;

  always_comb begin
    match_last = '0;
    for (int e = 0; e < DEPTH; e++) begin
      match_last = match_last | ({RECORD_W{match_vector[e]}} & entry_last[e]);
    end
  end

  assign attach_from = (link_pending && (link_entry == match_entry)) ? link_record : match_last;

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      link_pending <= 1'b0;
    end else begin
      link_pending <= attach;
    end
  end

  always_ff @(posedge gated_clk) begin
    link_entry  <= match_entry;
    link_record <= record_pick;
    link_listed <= |(entry_listed & match_vector);
    link_from   <= attach_from;
  end

  always_ff @(posedge gated_clk) begin
    if (link_pending && link_listed) begin
      record_next[link_from] <= link_record;
    end
  end

  // --------------------------------------------------------------------------
  // Clock enable
  // --------------------------------------------------------------------------

  assign busy = ~reset_n | ~(&entry_free) | completion | candidate_valid | stage_valid |
                prefetch_stage_valid | cmp_compare | sel_compare | (|sel_kind) | request_valid |
                request_taken | probe_valid | queue_any | (walk_state != WALK_IDLE) |
                (|walk_pending) | event_protocol_error;

  logic unused_inputs;
  assign unused_inputs = ^{sel_entry, OUTCOME_FAULT, in_owner};

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  logic [6:0] free_counted;
  logic [6:0] kept_counted;
  logic [6:0] prefetch_counted;

  always_comb begin
    free_counted     = '0;
    kept_counted     = '0;
    prefetch_counted = '0;
    for (int e = 0; e < DEPTH; e++) begin
      free_counted     = free_counted + 7'(entry_free[e]);
      kept_counted     = kept_counted + 7'(entry_kept[e] && !entry_free[e]);
      prefetch_counted = prefetch_counted + 7'(entry_prefetch[e] && !entry_free[e]);
    end
  end

  entry_counts : assert property (@(posedge gated_clk) disable iff (!reset_n)
    (free_total == free_counted) && (kept_used == kept_counted) &&
    (prefetch_used == prefetch_counted));

  single_match : assert property (@(posedge gated_clk) disable iff (!reset_n)
    ((match_vector & (match_vector - 1'b1)) == '0));

  demand_entry : assert property (@(posedge gated_clk) disable iff (!reset_n)
    !(allocate && !low_free_any));

  demand_record : assert property (@(posedge gated_clk) disable iff (!reset_n)
    !(record_take && !record_free[record_pick]));

  logic [DEPTH-1:0] open_entries;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      open_entries[e] = (entry_state[e] == STATE_OPEN);
    end
  end

  unsent_open : assert property (@(posedge gated_clk) disable iff (!reset_n)
    (entry_unsent & ~open_entries) == '0);

endmodule
