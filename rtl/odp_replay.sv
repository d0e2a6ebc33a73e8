// ============================================================================
// odp_replay.sv : replay queues, PRI table and page request ports
// ============================================================================

module odp_replay
  import sneffels_odp_pkg::*;
(
  input  logic                     clk,
  input  logic                     gated_clk,
  input  logic                     reset_n,
  input  logic                     ports_open,

  // PRI page request port
  output logic                     pri_req_valid,
  input  logic                     pri_req_ready,
  output logic [PRG_INDEX_W-1:0]   pri_req_index,
  output logic [PASID_W-1:0]       pri_req_pasid,
  output logic [PAGE_W-1:0]        pri_req_page,
  output logic                     pri_req_write,

  // PRI page response port
  input  logic                     pri_rsp_valid,
  output logic                     pri_rsp_ready,
  input  logic [PRG_INDEX_W-1:0]   pri_rsp_index,
  input  logic [1:0]               pri_rsp_status,

  // Head check at SEL
  input  logic [2:0]               sel_queue,
  input  logic [5:0]               sel_index,
  output logic                     sel_is_head,

  // Head miss at SEL, from the tracker
  input  logic                     head_wait,
  input  logic [2:0]               head_wait_queue,
  input  logic                     head_wait_write,

  // Wake of waiting heads, from the tracker
  input  logic                     wake_valid,
  input  logic [QUEUES-1:0]        wake_mask,
  input  logic                     wake_error,
  input  perm_t                    wake_perm,

  // SEL stage page, for the join compare
  input  logic                     sel_valid,
  input  logic [PASID_W-1:0]       sel_pasid,
  input  logic [PAGE_W-1:0]        sel_page,

  // ORD register
  input  logic                     ord_head_return,
  input  logic [2:0]               ord_queue,
  input  logic                     ord_replay,
  input  logic                     ord_replay_head,
  input  logic [5:0]               ord_index,
  input  logic                     ord_pri_valid,
  input  logic [PRI_ENTRY_W-1:0]   ord_pri_entry,

  // Park, from the ORD register
  input  logic                     park_valid,
  input  logic [1:0]               park_kind,
  input  logic [SLOT_W-1:0]        park_slot,
  input  logic [PASID_W-1:0]       park_pasid,
  input  logic [PAGE_W-1:0]        park_page,
  input  logic [PAGE_OFFSET_W-1:0] park_offset,
  input  logic [TAG_W-1:0]         park_tag,
  input  logic                     park_write,

  // Replay candidates
  input  logic                     replay_taken,
  output logic [1:0]               replay_count,
  output logic [SLOT_W-1:0]        replay_slot,
  output logic [PASID_W-1:0]       replay_pasid,
  output logic [PAGE_W-1:0]        replay_page,
  output logic [PAGE_OFFSET_W-1:0] replay_offset,
  output logic [TAG_W-1:0]         replay_tag,
  output logic                     replay_write,
  output logic [1:0]               replay_status,
  output logic [2:0]               replay_queue,
  output logic [5:0]               replay_index,
  output logic                     replay_pri_valid,
  output logic [PRI_ENTRY_W-1:0]   replay_pri_entry,

  // Counter events
  output logic                     event_page_request,
  output logic                     event_head_fault,
  output logic                     event_protocol_error,

  output logic                     busy
);

  localparam logic [1:0] PARK_ORDER     = 2'd0;
  localparam logic [1:0] PARK_FAULT     = 2'd1;
  localparam logic [1:0] PARK_ERROR     = 2'd2;
  localparam logic [1:0] PARK_MALFORMED = 2'd3;

  localparam logic [1:0] PRI_IDLE     = 2'd0;
  localparam logic [1:0] PRI_PENDING  = 2'd1;
  localparam logic [1:0] PRI_SENT     = 2'd2;
  localparam logic [1:0] PRI_ANSWERED = 2'd3;

  localparam int REFS_W = 10;

  // --------------------------------------------------------------------------
  // Descriptor layout
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [8:0]               spare;
    logic                     not_sent;
    logic [PRI_ENTRY_W-1:0]   pri_entry;
    logic                     pri_valid;
    logic [1:0]               kind;
    logic                     write;
    logic [TAG_W-1:0]         tag;
    logic [PAGE_OFFSET_W-1:0] offset;
    logic [PAGE_W-1:0]        page;
    logic [PASID_W-1:0]       pasid;
    logic [SLOT_W-1:0]        slot;
  } descriptor_t;

  // --------------------------------------------------------------------------
  // PRI response port registers
  // --------------------------------------------------------------------------

  logic                   response_valid;
  logic                   port_valid;
  logic                   port_ready_seen;
  logic [PRG_INDEX_W-1:0] response_index;
  logic [1:0]             response_status;
  logic                   response_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_valid      <= 1'b0;
      port_ready_seen <= 1'b0;
      response_ready  <= 1'b0;
    end else begin
      port_valid      <= pri_rsp_valid;
      port_ready_seen <= response_ready;
      response_ready  <= ports_open;
    end
  end

  assign response_valid = port_valid & port_ready_seen;

  always_ff @(posedge clk) begin
    response_index  <= pri_rsp_index;
    response_status <= pri_rsp_status;
  end

  assign pri_rsp_ready = response_ready;

  // --------------------------------------------------------------------------
  // Queue state
  // --------------------------------------------------------------------------

  logic [5:0]              head       [QUEUES];
  logic [5:0]              tail       [QUEUES];
  logic [6:0]              fill_count [QUEUES];
  logic [5:0]              issue      [QUEUES];
  logic [QUEUES-1:0]       wait_wake;
  logic [QUEUES-1:0]       wait_write;
  logic [QUEUES-1:0]       head_pri_valid;
  logic [PRI_ENTRY_W-1:0]  head_pri   [QUEUES];
  logic [QUEUES-1:0]       head_needs_pri;
  logic [QUEUES-1:0]       head_error;
  logic [QUEUES-1:0]       blocked;

  // Head seen at ORD: the ORD operation may return the head in this edge
  logic [5:0] sel_head;

  assign sel_head    = head[sel_queue] + 6'(ord_head_return && (ord_queue == sel_queue));
  assign sel_is_head = (sel_index == sel_head);

  // --------------------------------------------------------------------------
  // PRI table
  // --------------------------------------------------------------------------

  logic [1:0]             pri_state [PRI_ENTRIES];
  logic [PRI_ENTRIES-1:0] pri_ok;
  logic [PRI_GEN_W-1:0]   pri_gen   [PRI_ENTRIES];
  logic [PASID_W-1:0]     pri_pasid [PRI_ENTRIES];
  logic [PAGE_W-1:0]      pri_page  [PRI_ENTRIES];
  logic [PRI_ENTRIES-1:0] pri_write;
  logic [REFS_W-1:0]      pri_refs  [PRI_SHARED];

  // An entry number can name 32 entries. Reads by a number that comes from
  // a descriptor or the port go through these copies, in which a number past
  // the last entry names the entry with its top bit cleared, so no read
  // reaches past the end of the table.
  localparam int PRI_NUMBERS = 2 ** PRI_ENTRY_W;

  logic [1:0]             state_numbered [PRI_NUMBERS];
  logic [PRI_GEN_W-1:0]   gen_numbered   [PRI_NUMBERS];
  logic [PRI_NUMBERS-1:0] ok_numbered;

  for (genvar n = 0; n < PRI_NUMBERS; n++) begin : gen_by_number
    localparam int ENTRY = (n < PRI_ENTRIES) ? n : n - PRI_NUMBERS / 2;

    assign state_numbered[n] = pri_state[ENTRY];
    assign gen_numbered[n]   = pri_gen[ENTRY];
    assign ok_numbered[n]    = pri_ok[ENTRY];
  end

  logic [PRI_SHARED-1:0]  shared_idle;
  logic [PRI_SHARED-1:0]  shared_outstanding;
  logic [PRI_ENTRIES-1:0] pending;

  // An entry taken by a head is written a cycle later and is kept out of
  // the idle set meanwhile.
  logic                   table_pending;
  logic                   table_shared;
  logic [3:0]             table_entry;
  logic [2:0]             table_queue;
  logic [PASID_W-1:0]     table_pasid;
  logic [PAGE_W-1:0]      table_page;
  logic                   table_write;

  always_comb begin
    for (int i = 0; i < PRI_SHARED; i++) begin
      shared_idle[i]        = (pri_state[i] == PRI_IDLE) &
                              ~(table_pending && table_shared && (table_entry == 4'(i)));
      shared_outstanding[i] = (pri_state[i] == PRI_PENDING) | (pri_state[i] == PRI_SENT);
    end
    for (int i = 0; i < PRI_ENTRIES; i++) begin
      pending[i] = (pri_state[i] == PRI_PENDING);
    end
  end

  // --------------------------------------------------------------------------
  // Join compare at SEL
  // --------------------------------------------------------------------------

  logic [PRI_SHARED-1:0] sel_match;
  logic                  sel_same_as_park;

  always_comb begin
    for (int i = 0; i < PRI_SHARED; i++) begin
      sel_match[i] = (pri_pasid[i] == sel_pasid) & (pri_page[i] == sel_page);
    end
  end

  assign sel_same_as_park = (park_pasid == sel_pasid) & (park_page == sel_page);

  logic [PRI_SHARED-1:0] park_match;
  logic                  park_same_as_last;

  always_ff @(posedge gated_clk) begin
    park_match        <= sel_match;
    park_same_as_last <= sel_same_as_park & park_valid;
  end

  // --------------------------------------------------------------------------
  // Park: PRI join or allocation, descriptor write
  // --------------------------------------------------------------------------

  // A faulted descriptor joins a shared entry of its page whose request is
  // outstanding, and only with the access it needs. The match registered at
  // SEL misses the allocation made by the park just before, which is
  // patched here.
  logic [2:0]              park_queue;
  logic                    park_fault;
  logic [PRI_SHARED-1:0]   join_vector;
  logic                    join_found;
  logic [3:0]              join_entry;
  logic                    last_alloc_valid;
  logic [3:0]              last_alloc_entry;
  logic                    last_alloc_write;
  logic                    alloc_any;
  logic [3:0]              alloc_entry;
  logic                    park_join;
  logic                    park_alloc;
  logic [3:0]              park_entry;
  descriptor_t             park_descriptor;

  assign park_queue = park_slot[2:0];
  assign park_fault = park_valid & (park_kind == PARK_FAULT);

  always_comb begin
    for (int i = 0; i < PRI_SHARED; i++) begin
      join_vector[i] = park_match[i] & shared_outstanding[i] & (pri_write[i] | ~park_write);
    end
  end

  // The joined entry is kept one-hot, so the count update needs no decode
  logic [PRI_SHARED-1:0] join_onehot;
  logic                  join_patch;

  assign join_patch = park_same_as_last & last_alloc_valid & (last_alloc_write | ~park_write);

  always_comb begin
    join_found  = (|join_vector) | join_patch;
    join_onehot = join_vector & ~(join_vector - 1'b1);
    join_entry  = '0;
    for (int i = PRI_SHARED - 1; i >= 0; i--) begin
      if (join_vector[i]) begin
        join_entry = 4'(i);
      end
    end
    if (join_patch) begin
      join_onehot = PRI_SHARED'(1) << last_alloc_entry;
      join_entry  = last_alloc_entry;
    end
  end

  // The lowest idle entry, also one-hot for the page writes
  logic [PRI_SHARED-1:0] lowest_idle;

  always_comb begin
    for (int i = 0; i < PRI_SHARED; i++) begin
      lowest_idle[i] = shared_idle[i] & ~(|(shared_idle & PRI_SHARED'((1 << i) - 1)));
    end
  end

  always_comb begin
    alloc_any   = |shared_idle;
    alloc_entry = '0;
    for (int i = PRI_SHARED - 1; i >= 0; i--) begin
      if (shared_idle[i]) begin
        alloc_entry = 4'(i);
      end
    end
  end

  assign park_join  = park_fault & join_found;
  assign park_alloc = park_fault & ~join_found & alloc_any;
  assign park_entry = join_found ? join_entry : alloc_entry;

  always_comb begin
    park_descriptor           = '0;
    park_descriptor.slot      = park_slot;
    park_descriptor.pasid     = park_pasid;
    park_descriptor.page      = park_page;
    park_descriptor.offset    = park_offset;
    park_descriptor.tag       = park_tag;
    park_descriptor.write     = park_write;
    park_descriptor.kind      = park_kind;
    park_descriptor.pri_valid = park_join | park_alloc;
    park_descriptor.pri_entry = {1'b0, park_entry};
    park_descriptor.not_sent  = park_fault & ~join_found & ~alloc_any;
  end

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      last_alloc_valid <= 1'b0;
    end else begin
      last_alloc_valid <= park_alloc;
    end
  end

  always_ff @(posedge gated_clk) begin
    last_alloc_entry <= alloc_entry;
    last_alloc_write <= park_write;
  end

  // --------------------------------------------------------------------------
  // Descriptor SRAMs
  // --------------------------------------------------------------------------

  logic [3:0]             pair_read;
  logic [6:0]             read_address;
  logic [63:0]            read_low  [4];
  logic [63:0]            read_high [4];
  logic [3:0]             pair_write;
  logic [6:0]             write_address;
  logic [127:0]           write_word;

  always_comb begin
    pair_write = '0;
    pair_write[park_queue[2:1]] = park_valid;
  end

  assign write_address = {park_queue[0], tail[park_queue]};
  assign write_word    = park_descriptor;

  for (genvar p = 0; p < 4; p++) begin : gen_pair
    odp_regfile_128x64 u_low (
      .clk           (gated_clk),
      .read_enable   (pair_read[p]),
      .read_address  (read_address),
      .read_data     (read_low[p]),
      .write_enable  (pair_write[p]),
      .write_address (write_address),
      .write_data    (write_word[63:0])
    );

    odp_regfile_128x64 u_high (
      .clk           (gated_clk),
      .read_enable   (pair_read[p]),
      .read_address  (read_address),
      .read_data     (read_high[p]),
      .write_enable  (pair_write[p]),
      .write_address (write_address),
      .write_data    (write_word[127:64])
    );
  end

  // --------------------------------------------------------------------------
  // Replay issue: read
  // --------------------------------------------------------------------------

  // One read a cycle, never two for one queue in flight. The issue pointer
  // runs ahead of the head; a replay that is not the head at ORD is dropped
  // there and the pointer is wound back.
  logic                  fifo_room;
  logic [QUEUES-1:0]     eligible;
  logic [2:0]            pick_queue;
  logic                  pick_valid;
  logic                  read_valid;
  logic [2:0]            read_queue;
  logic [5:0]            read_index;
  logic                  fetch_valid;
  logic [2:0]            fetch_queue;
  logic [5:0]            fetch_index;
  descriptor_t           fetch_descriptor;
  logic [1:0]            fifo_used;

  assign fifo_room = (3'(fifo_used) + 3'(read_valid) + 3'(fetch_valid)) < 3'd2;

  logic [QUEUES-1:0] read_mask;
  logic [QUEUES-1:0] fetch_mask;

  // A full queue has its tail on its head, so issue == tail does not mean
  // that all is issued. Far fewer than 64 replays are ever in flight, so a
  // full queue always has work left.
  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      eligible[q] = ((issue[q] != tail[q]) | fill_count[q][6]) & ~wait_wake[q] & ~blocked[q] &
                    ~read_mask[q] & ~fetch_mask[q];
    end
  end

  // Round robin, starting after the last queue read: the lowest eligible
  // queue above the last pick, else the lowest eligible queue. The grant is
  // one-hot so that the issue pointer is picked by an AND-OR tree, and the
  // queues above the last pick are kept as a mask.
  logic [QUEUES-1:0] above_last;
  logic [QUEUES-1:0] eligible_above;
  logic [QUEUES-1:0] grant_candidates;
  logic [QUEUES-1:0] grant;
  logic [5:0]        pick_issue;

  assign eligible_above   = eligible & above_last;
  assign grant_candidates = (eligible_above != '0) ? eligible_above : eligible;
  assign pick_valid       = (eligible != '0);

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      grant[q] = grant_candidates[q] & ~(|(grant_candidates & QUEUES'((1 << q) - 1)));
    end
  end

  always_comb begin
    pick_queue = '0;
    pick_issue = '0;
    for (int q = 0; q < QUEUES; q++) begin
      pick_queue = pick_queue | ({3{grant[q]}} & 3'(q));
      pick_issue = pick_issue | ({6{grant[q]}} & issue[q]);
    end
  end

  logic start_read;
  assign start_read = pick_valid & fifo_room;

  always_comb begin
    pair_read = '0;
    pair_read[pick_queue[2:1]] = start_read;
  end

  assign read_address = {pick_queue[0], pick_issue};

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
      read_mask  <= '0;
      fetch_mask <= '0;
      above_last <= ~QUEUES'(1);
    end else begin
      read_valid <= start_read;
      read_mask  <= start_read ? grant : '0;
      fetch_mask <= read_mask;
      if (start_read) begin
        above_last <= ~(grant | (grant - 1'b1));
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    read_queue <= pick_queue;
    read_index <= pick_issue;
  end

  // --------------------------------------------------------------------------
  // Replay issue: fetch
  // --------------------------------------------------------------------------

  // The descriptor is registered before it is judged, so the macro's read
  // time and the PRI table lookup fall in different cycles.

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= read_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    fetch_queue      <= read_queue;
    fetch_index      <= read_index;
    fetch_descriptor <= {read_high[read_queue[2:1]], read_low[read_queue[2:1]]};
  end

  // --------------------------------------------------------------------------
  // Replay issue: evaluate
  // --------------------------------------------------------------------------

  logic                    fetch_is_head;
  logic                    fetch_pri_valid;
  logic [PRI_ENTRY_W-1:0]  fetch_pri_entry;
  logic [1:0]              fetch_pri_state;
  logic                    candidate;
  logic [1:0]              candidate_status;
  logic                    block;
  logic                    head_alloc;        // head takes a new PRI entry
  logic                    head_alloc_shared;
  logic [3:0]              head_alloc_entry;
  logic                    head_release;      // head drops its shared entry
  logic [3:0]              head_release_entry;
  logic                    kept_request;
  logic [2:0]              kept_queue;

  assign fetch_is_head    = (fetch_index == head[fetch_queue]);
  assign fetch_pri_valid  = (fetch_is_head && head_pri_valid[fetch_queue]) ? 1'b1 : fetch_descriptor.pri_valid;
  assign fetch_pri_entry  = (fetch_is_head && head_pri_valid[fetch_queue]) ? head_pri[fetch_queue]
                                                                         : fetch_descriptor.pri_entry;
  assign fetch_pri_state  = state_numbered[fetch_pri_entry];

  // The highest idle shared entry, so a park in the same cycle can take the
  // lowest.
  logic       high_idle_any;
  logic [3:0] high_idle_entry;

  always_comb begin
    high_idle_any   = |shared_idle;
    high_idle_entry = '0;
    for (int i = 0; i < PRI_SHARED; i++) begin
      if (shared_idle[i]) begin
        high_idle_entry = 4'(i);
      end
    end
  end

  always_comb begin
    candidate          = 1'b0;
    candidate_status   = RSP_OK;
    block              = 1'b0;
    head_alloc         = 1'b0;
    head_alloc_shared  = 1'b0;
    head_alloc_entry   = high_idle_entry;
    head_release       = 1'b0;
    head_release_entry = fetch_pri_entry[3:0];
    kept_request       = 1'b0;
    kept_queue         = fetch_queue;
    if (fetch_valid) begin
      if (fetch_is_head && head_error[fetch_queue]) begin
        candidate        = 1'b1;
        candidate_status = RSP_ERROR;
      end else if (fetch_is_head && (head_needs_pri[fetch_queue] ||
                   (fetch_descriptor.not_sent && !head_pri_valid[fetch_queue]))) begin
        // A head that faulted again takes a free shared entry, else its
        // kept one; a head parked without a request takes its kept entry.
        block      = 1'b1;
        head_alloc = 1'b1;
        if (head_needs_pri[fetch_queue] && high_idle_any &&
            !(park_alloc && (alloc_entry == high_idle_entry))) begin
          head_alloc_shared = 1'b1;
        end else begin
          kept_request = 1'b1;
        end
        head_release = fetch_pri_valid && !fetch_pri_entry[4];
      end else if (fetch_descriptor.not_sent && !fetch_is_head) begin
        block = 1'b1;
      end else if (fetch_pri_valid) begin
        if (fetch_pri_state == PRI_ANSWERED) begin
          candidate        = 1'b1;
          candidate_status = ok_numbered[fetch_pri_entry] ? RSP_OK : RSP_FAULT;
        end else begin
          block = 1'b1;
        end
      end else begin
        candidate = 1'b1;
        unique case (fetch_descriptor.kind)
          PARK_ERROR:     candidate_status = RSP_ERROR;
          PARK_MALFORMED: candidate_status = RSP_MALFORMED;
          default:        candidate_status = RSP_OK;
        endcase
      end
    end
  end

  // The PRI table takes a head's new entry one cycle after the judgement,
  // which keeps the judgement off the table's write enables.
  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      table_pending <= 1'b0;
    end else begin
      table_pending <= head_alloc;
    end
  end

  always_ff @(posedge gated_clk) begin
    table_shared <= head_alloc_shared;
    table_entry  <= head_alloc_entry;
    table_queue  <= kept_queue;
    table_pasid  <= fetch_descriptor.pasid;
    table_page   <= fetch_descriptor.page;
    table_write  <= fetch_descriptor.write;
  end

  // --------------------------------------------------------------------------
  // Candidate FIFO
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [SLOT_W-1:0]        slot;
    logic [PASID_W-1:0]       pasid;
    logic [PAGE_W-1:0]        page;
    logic [PAGE_OFFSET_W-1:0] offset;
    logic [TAG_W-1:0]         tag;
    logic                     write;
    logic [1:0]               status;
    logic [2:0]               queue_number;
    logic [5:0]               index;
    logic                     pri_valid;
    logic [PRI_ENTRY_W-1:0]   pri_entry;
  } candidate_t;

  candidate_t fifo [2];
  candidate_t candidate_word;

  always_comb begin
    candidate_word.slot      = fetch_descriptor.slot;
    candidate_word.pasid     = fetch_descriptor.pasid;
    candidate_word.page      = fetch_descriptor.page;
    candidate_word.offset    = fetch_descriptor.offset;
    candidate_word.tag       = fetch_descriptor.tag;
    candidate_word.write     = fetch_descriptor.write;
    candidate_word.status    = candidate_status;
    candidate_word.queue_number = fetch_queue;
    candidate_word.index     = fetch_index;
    candidate_word.pri_valid = fetch_pri_valid;
    candidate_word.pri_entry = fetch_pri_entry;
  end

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      fifo_used <= '0;
    end else begin
      fifo_used <= fifo_used + 2'(candidate) - 2'(replay_taken);
    end
  end

  // Entry 0 is the head. Every judged descriptor is written behind what
  // stays, and only a candidate counts, so the late judgement does not
  // reach the write enables.
  always_ff @(posedge gated_clk) begin
    if (replay_taken) begin
      fifo[0] <= fifo[1];
    end
    if (fetch_valid) begin
      if (replay_taken ? (fifo_used == 2'd1) : (fifo_used == 2'd0)) begin
        fifo[0] <= candidate_word;
      end else if (replay_taken ? (fifo_used == 2'd2) : (fifo_used == 2'd1)) begin
        fifo[1] <= candidate_word;
      end
    end
  end

  assign replay_count     = fifo_used;
  assign replay_slot      = fifo[0].slot;
  assign replay_pasid     = fifo[0].pasid;
  assign replay_page      = fifo[0].page;
  assign replay_offset    = fifo[0].offset;
  assign replay_tag       = fifo[0].tag;
  assign replay_write     = fifo[0].write;
  assign replay_status    = fifo[0].status;
  assign replay_queue     = fifo[0].queue_number;
  assign replay_index     = fifo[0].index;
  assign replay_pri_valid = fifo[0].pri_valid;
  assign replay_pri_entry = fifo[0].pri_entry;

  // --------------------------------------------------------------------------
  // Queue updates
  // --------------------------------------------------------------------------

  logic [5:0] ord_offset_from_head;
  logic       ord_ahead;
  logic       rewind;

  assign ord_offset_from_head = ord_index - head[ord_queue];
  assign ord_ahead            = {1'b0, ord_offset_from_head} < fill_count[ord_queue];
  assign rewind               = (ord_replay & ~ord_replay_head & ord_ahead) |
                                (ord_replay_head & ~ord_head_return);

  logic response_any;
  assign response_any = response_valid;

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      wait_wake      <= '0;
      wait_write     <= '0;
      head_pri_valid <= '0;
      head_needs_pri <= '0;
      head_error     <= '0;
      blocked        <= '0;
      for (int q = 0; q < QUEUES; q++) begin
        head[q]       <= '0;
        tail[q]       <= '0;
        fill_count[q] <= '0;
        issue[q]      <= '0;
        head_pri[q]   <= '0;
      end
    end else begin
      for (int q = 0; q < QUEUES; q++) begin
        // Occupancy
        fill_count[q] <= fill_count[q] + 7'(park_valid && (park_queue == 3'(q))) -
                         7'(ord_head_return && (ord_queue == 3'(q)));
        if (park_valid && (park_queue == 3'(q))) begin
          tail[q] <= tail[q] + 6'd1;
        end

        // Issue pointer
        if (candidate && (fetch_queue == 3'(q))) begin
          issue[q] <= fetch_index + 6'd1;
        end
        if (rewind && (ord_queue == 3'(q))) begin
          issue[q] <= head[q];
        end
        if (ord_head_return && (ord_queue == 3'(q))) begin
          head[q]           <= head[q] + 6'd1;
          head_pri_valid[q] <= 1'b0;
          head_needs_pri[q] <= 1'b0;
          head_error[q]     <= 1'b0;
          if (issue[q] == head[q]) begin
            issue[q] <= head[q] + 6'd1;
          end
        end

        // Blocking, cleared by any page response, a new head or a wake of
        // the head, which may leave the head needing a new page request
        if (block && (fetch_queue == 3'(q))) begin
          blocked[q] <= 1'b1;
        end
        if (response_any || (ord_head_return && (ord_queue == 3'(q))) ||
            (wake_valid && wake_mask[q] && wait_wake[q])) begin
          blocked[q] <= 1'b0;
        end

        // Wait for the completion of a replay miss
        if (head_wait && (head_wait_queue == 3'(q))) begin
          wait_wake[q]  <= 1'b1;
          wait_write[q] <= head_wait_write;
        end
        if (wake_valid && wake_mask[q] && wait_wake[q]) begin
          wait_wake[q] <= 1'b0;
          if (wake_error) begin
            head_error[q] <= 1'b1;
          end else if (!wake_perm.read || (wait_write[q] && !wake_perm.write)) begin
            head_needs_pri[q] <= 1'b1;
          end
        end

        // New PRI entry of the head
        if (head_alloc && (fetch_queue == 3'(q))) begin
          head_needs_pri[q] <= 1'b0;
          head_pri_valid[q] <= 1'b1;
          head_pri[q]       <= head_alloc_shared ? {1'b0, head_alloc_entry}
                                                 : 5'(PRI_SHARED + q);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // PRI table updates
  // --------------------------------------------------------------------------

  // Shared entries count the descriptors that name them and are freed when
  // the last one leaves its queue. A kept entry is freed when its head
  // leaves. The generation counts the requests sent by the entry, so a
  // response that names an earlier one is stray.
  logic                   send_load;
  logic [PRI_ENTRY_W-1:0] send_entry;
  logic [PRI_ENTRIES-1:0] send_select;
  logic [PRI_GEN_W-1:0]   send_gen;
  logic [PASID_W-1:0]     send_pasid;
  logic [PAGE_W-1:0]      send_page;
  logic                   response_match;
  logic [PRI_ENTRY_W-1:0] response_entry;
  logic                   return_release;

  assign response_entry = response_index[PRI_ENTRY_W-1:0];
  assign response_match = response_valid &&
                          (response_entry < 5'(PRI_ENTRIES)) &&
                          (state_numbered[response_entry] == PRI_SENT) &&
                          (gen_numbered[response_entry] == response_index[PRG_INDEX_W-1:PRI_ENTRY_W] + 1'b1);

  assign return_release = ord_head_return & ord_pri_valid;

  // A head that takes a new entry drops its shared one a cycle later. The
  // dropped entry was answered, so no park can join it meanwhile.
  logic       release_pending;
  logic [3:0] release_entry;

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      release_pending <= 1'b0;
    end else begin
      release_pending <= head_release;
    end
  end

  always_ff @(posedge gated_clk) begin
    release_entry <= head_release_entry;
  end

  // The count steps by +1, -1 or -2 in a cycle. The stepped values and
  // their zero tests come from the register, and the events only select.
  logic [REFS_W-1:0]     refs_next  [PRI_SHARED];
  logic [PRI_SHARED-1:0] refs_zero;
  logic [PRI_SHARED-1:0] join_here;
  logic [1:0]            leave_here [PRI_SHARED];

  always_comb begin
    for (int i = 0; i < PRI_SHARED; i++) begin
      join_here[i]  = park_fault & join_onehot[i];
      leave_here[i] = 2'(return_release && (ord_pri_entry == 5'(i))) +
                      2'(release_pending && (release_entry == 4'(i)));
      refs_next[i] = pri_refs[i];
      refs_zero[i] = (pri_refs[i] == '0);
      if (join_here[i] && (leave_here[i] == 2'd2)) begin
        refs_next[i] = pri_refs[i] - 1'b1;
        refs_zero[i] = (pri_refs[i] == REFS_W'(1));
      end else if (!join_here[i] && (leave_here[i] == 2'd1)) begin
        refs_next[i] = pri_refs[i] - 1'b1;
        refs_zero[i] = (pri_refs[i] == REFS_W'(1));
      end else if (!join_here[i] && (leave_here[i] == 2'd2)) begin
        refs_next[i] = pri_refs[i] - REFS_W'(2);
        refs_zero[i] = (pri_refs[i] == REFS_W'(2));
      end else if (join_here[i] && (leave_here[i] == 2'd0)) begin
        refs_next[i] = pri_refs[i] + 1'b1;
        refs_zero[i] = 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      for (int i = 0; i < PRI_ENTRIES; i++) begin
        pri_state[i] <= PRI_IDLE;
        pri_gen[i]   <= '0;
      end
      for (int i = 0; i < PRI_SHARED; i++) begin
        pri_refs[i] <= '0;
      end
    end else begin
      // Shared entries
      for (int i = 0; i < PRI_SHARED; i++) begin
        pri_refs[i] <= refs_next[i];
        if ((pri_state[i] != PRI_IDLE) && refs_zero[i]) begin
          pri_state[i] <= PRI_IDLE;
        end
        if (park_alloc && (alloc_entry == 4'(i))) begin
          pri_state[i] <= PRI_PENDING;
          pri_refs[i]  <= REFS_W'(1);
        end
        if (table_pending && table_shared && (table_entry == 4'(i))) begin
          pri_state[i] <= PRI_PENDING;
          pri_refs[i]  <= REFS_W'(1);
        end
      end

      // Kept entries
      for (int q = 0; q < QUEUES; q++) begin
        if (ord_head_return && ord_pri_valid && (ord_pri_entry == 5'(PRI_SHARED + q))) begin
          pri_state[PRI_SHARED + q] <= PRI_IDLE;
        end
        if (table_pending && !table_shared && (table_queue == 3'(q))) begin
          pri_state[PRI_SHARED + q] <= PRI_PENDING;
        end
      end

      // Request sent and response taken
      if (send_load) begin
        pri_state[send_entry] <= PRI_SENT;
        pri_gen[send_entry]   <= send_gen + 1'b1;
      end
      if (response_match) begin
        pri_state[response_entry] <= PRI_ANSWERED;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (response_match) begin
      pri_ok[response_entry] <= (response_status == PRI_SUCCESS);
    end
    // A faulted park writes the lowest idle entry whether or not it takes
    // it; the head's own write, which may pick the same entry, comes last.
    // With no idle entry nothing is written.
    for (int i = 0; i < PRI_SHARED; i++) begin
      if (park_fault && lowest_idle[i]) begin
        pri_pasid[i] <= park_pasid;
        pri_page[i]  <= park_page;
        pri_write[i] <= park_write;
      end
    end
    if (table_pending) begin
      if (table_shared) begin
        pri_pasid[5'(table_entry)] <= table_pasid;
        pri_page[5'(table_entry)]  <= table_page;
        pri_write[5'(table_entry)] <= table_write;
      end else begin
        pri_pasid[5'(PRI_SHARED) + 5'(table_queue)] <= table_pasid;
        pri_page[5'(PRI_SHARED) + 5'(table_queue)]  <= table_page;
        pri_write[5'(PRI_SHARED) + 5'(table_queue)] <= table_write;
      end
    end
  end

  // --------------------------------------------------------------------------
  // PRI request port
  // --------------------------------------------------------------------------

  // valid falls in the edge of its transfer, which takes one gate from
  // pri_req_ready; a registered copy would send the request twice. The data
  // registers load only while valid is low.
  logic request_valid;

  always_comb begin
    send_load  = 1'b0;
    send_entry = '0;
    for (int i = PRI_ENTRIES - 1; i >= 0; i--) begin
      if (pending[i]) begin
        send_entry = 5'(i);
      end
    end
    send_load = (|pending) & ~request_valid;
  end

  // Fields of the lowest pending entry, which is send_entry
  assign send_select = pending & ~(pending - 1'b1);

  always_comb begin
    send_gen   = '0;
    send_pasid = '0;
    send_page  = '0;
    for (int i = 0; i < PRI_ENTRIES; i++) begin
      send_gen   = send_gen | ({PRI_GEN_W{send_select[i]}} & pri_gen[i]);
      send_pasid = send_pasid | ({PASID_W{send_select[i]}} & pri_pasid[i]);
      send_page  = send_page | ({PAGE_W{send_select[i]}} & pri_page[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_valid      <= 1'b0;
      event_page_request <= 1'b0;
    end else begin
      request_valid      <= send_load | (request_valid & ~pri_req_ready);
      event_page_request <= request_valid & pri_req_ready;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      pri_req_index <= '0;
      pri_req_pasid <= '0;
      pri_req_page  <= '0;
      pri_req_write <= 1'b0;
    end else if (send_load) begin
      pri_req_index <= {send_gen, send_entry};
      pri_req_pasid <= send_pasid;
      pri_req_page  <= send_page;
      pri_req_write <= |(pri_write & send_select);
    end
  end

  assign pri_req_valid = request_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      event_protocol_error <= 1'b0;
    end else begin
      event_protocol_error <= response_valid & ~response_match;
    end
  end

  // --------------------------------------------------------------------------
  // Head faults for the FAULTS counter
  // --------------------------------------------------------------------------

  // A head that faults again is counted when it takes its new PRI entry.
  // The count waits for a cycle without a faulted park, which the order
  // unit counts, so that no fault is lost to a shared counter cycle.
  logic [3:0] faults_owed;
  logic       head_fault;

  assign head_fault       = head_alloc & head_needs_pri[fetch_queue];
  assign event_head_fault = (faults_owed != '0) & ~park_fault;

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      faults_owed <= '0;
    end else begin
      faults_owed <= faults_owed + 4'(head_fault) - 4'(event_head_fault);
    end
  end

  // --------------------------------------------------------------------------
  // Clock enable
  // --------------------------------------------------------------------------

  logic [QUEUES-1:0] queue_busy;

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      queue_busy[q] = (fill_count[q] != '0);
    end
  end

  assign busy = ~reset_n | (|queue_busy) | sel_valid | park_valid | fetch_valid | (|fifo_used) |
                (|pending) | request_valid | response_valid | head_wait | wake_valid |
                ord_replay | last_alloc_valid | release_pending | table_pending |
                (faults_owed != '0);

  logic unused_inputs;
  assign unused_inputs = ^{PARK_ORDER, fetch_descriptor.spare, kept_request};

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  logic park_queue_full;
  assign park_queue_full = (fill_count[park_queue] == 7'(QUEUE_DEPTH));

  queue_bound : assert property (@(posedge gated_clk) disable iff (!reset_n)
    !(park_valid && park_queue_full));

endmodule
