// ============================================================================
// sneffels_odp.sv : translation prefetch and page-fault replay engine
// ============================================================================

module sneffels_odp
  import sneffels_odp_pkg::*;
#(
  parameter int TRACKER_DEPTH = 24
) (
  // Clocks and resets
  input  logic                     core_clk,
  input  logic                     core_rst_n,
  input  logic                     csr_clk,
  input  logic                     csr_rst_n,

  // DMA translation request
  input  logic                     dma_req_valid,
  output logic                     dma_req_ready,
  input  logic [127:0]             dma_req_data,

  // DMA translation response
  output logic                     dma_rsp_valid,
  output logic [83:0]              dma_rsp_data,

  // ATS translation request
  output logic                     ats_req_valid,
  input  logic                     ats_req_ready,
  output logic [ATS_TAG_W-1:0]     ats_req_tag,
  output logic [PASID_W-1:0]       ats_req_pasid,
  output logic [PAGE_W-1:0]        ats_req_page,
  output logic                     ats_req_write,

  // ATS completion
  input  logic                     ats_cpl_valid,
  output logic                     ats_cpl_ready,
  input  logic [ATS_TAG_W-1:0]     ats_cpl_tag,
  input  logic [PASID_W-1:0]       ats_cpl_pasid,
  input  logic [PAGE_W-1:0]        ats_cpl_page,
  input  logic [PPN_W-1:0]         ats_cpl_ppn,
  input  logic [1:0]               ats_cpl_perm,
  input  logic [1:0]               ats_cpl_status,

  // ATS invalidation
  input  logic                     ats_inv_valid,
  output logic                     ats_inv_ready,
  input  logic [PASID_W-1:0]       ats_inv_pasid,
  input  logic [PAGE_W-1:0]        ats_inv_page,
  input  logic                     ats_inv_all_pages,
  output logic                     ats_inv_done,

  // PRI page request
  output logic                     pri_req_valid,
  input  logic                     pri_req_ready,
  output logic [PRG_INDEX_W-1:0]   pri_req_index,
  output logic [PASID_W-1:0]       pri_req_pasid,
  output logic [PAGE_W-1:0]        pri_req_page,
  output logic                     pri_req_write,

  // PRI page response
  input  logic                     pri_rsp_valid,
  output logic                     pri_rsp_ready,
  input  logic [PRG_INDEX_W-1:0]   pri_rsp_index,
  input  logic [1:0]               pri_rsp_status,

  // Register port
  input  logic                     csr_req,
  output logic                     csr_ack,
  input  logic                     csr_write,
  input  logic [CSR_ADDR_W-1:0]    csr_addr,
  input  logic [CSR_DATA_W-1:0]    csr_wdata,
  output logic [CSR_DATA_W-1:0]    csr_rdata,

  // Scan
  input  logic                     scan_en,
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  output logic [SCAN_CHAINS-1:0]   scan_out
);

  localparam int KIND_REQUEST = 0;
  localparam int KIND_REPLAY  = 1;
  localparam int KIND_WAITER  = 2;
  localparam int KIND_PROBE   = 3;
  localparam int KIND_FILL    = 4;
  localparam int KIND_INV     = 5;
  localparam int KIND_CLEAR   = 6;
  localparam int KIND_INIT    = 7;

  // --------------------------------------------------------------------------
  // Core reset
  // --------------------------------------------------------------------------

  logic core_reset_n;
  logic port_reset_n;

  odp_reset_sync u_core_reset (
    .clk         (core_clk),
    .reset_in_n  (core_rst_n),
    .reset_out_n (core_reset_n)
  );

  // A second synchronizer holds the handshake outputs low in reset, so its
  // output drives eight gates rather than the whole reset tree.
  odp_reset_sync u_port_reset (
    .clk         (core_clk),
    .reset_in_n  (core_rst_n),
    .reset_out_n (port_reset_n)
  );

  // --------------------------------------------------------------------------
  // Unit clocks
  // --------------------------------------------------------------------------

  logic intake_busy;
  logic invalidate_busy;
  logic pipeline_busy;
  logic cache_busy;
  logic stream_busy;
  logic tracker_busy;
  logic replay_busy;
  logic order_busy;

  logic intake_clk;
  logic invalidate_clk;
  logic pipeline_clk;
  logic cache_clk;
  logic stream_clk;
  logic tracker_clk;
  logic replay_clk;
  logic order_clk;

  odp_clock_gate u_gate_intake (
    .clk       (core_clk),
    .enable    (intake_busy),
    .scan_en   (scan_en),
    .gated_clk (intake_clk)
  );

  odp_clock_gate u_gate_invalidate (
    .clk       (core_clk),
    .enable    (invalidate_busy),
    .scan_en   (scan_en),
    .gated_clk (invalidate_clk)
  );

  odp_clock_gate u_gate_pipeline (
    .clk       (core_clk),
    .enable    (pipeline_busy),
    .scan_en   (scan_en),
    .gated_clk (pipeline_clk)
  );

  odp_clock_gate u_gate_cache (
    .clk       (core_clk),
    .enable    (cache_busy),
    .scan_en   (scan_en),
    .gated_clk (cache_clk)
  );

  odp_clock_gate u_gate_stream (
    .clk       (core_clk),
    .enable    (stream_busy),
    .scan_en   (scan_en),
    .gated_clk (stream_clk)
  );

  odp_clock_gate u_gate_tracker (
    .clk       (core_clk),
    .enable    (tracker_busy),
    .scan_en   (scan_en),
    .gated_clk (tracker_clk)
  );

  odp_clock_gate u_gate_replay (
    .clk       (core_clk),
    .enable    (replay_busy),
    .scan_en   (scan_en),
    .gated_clk (replay_clk)
  );

  odp_clock_gate u_gate_order (
    .clk       (core_clk),
    .enable    (order_busy),
    .scan_en   (scan_en),
    .gated_clk (order_clk)
  );

  // --------------------------------------------------------------------------
  // Nets between units
  // --------------------------------------------------------------------------

  // Slot plan and IN stage
  logic [7:0]               in_kind;
  logic [7:0]               in_owner;
  logic [7:0]               next_owner;
  dma_req_t                 request;
  logic                     init_done;
  logic                     ports_open;
  logic [SLOT_W-1:0]        init_index;
  logic                     in_lookup;
  logic [SLOT_W-1:0]        in_slot;
  logic [SET_W-1:0]         in_set;
  logic [2:0]               requests_in_flight;

  // RD and CMP stages
  logic [7:0]               rd_kind;
  logic [SLOT_W-1:0]        rd_slot;
  logic [7:0]               cmp_kind;
  logic                     cmp_lookup;
  logic [SLOT_W-1:0]        cmp_slot;
  logic [PASID_W-1:0]       cmp_pasid;
  logic [PAGE_W-1:0]        cmp_page;

  // SEL stage
  logic [7:0]               sel_kind;
  logic                     sel_lookup;
  logic [SLOT_W-1:0]        sel_slot;
  logic [PASID_W-1:0]       sel_pasid;
  logic [PAGE_W-1:0]        sel_page;
  logic [PAGE_OFFSET_W-1:0] sel_offset;
  logic [TAG_W-1:0]         sel_tag;
  logic                     sel_write;
  logic [1:0]               sel_status;
  logic [PPN_W-1:0]         sel_ppn;
  perm_t                    sel_perm;
  logic [ATS_TAG_W-1:0]     sel_entry;
  logic [2:0]               sel_queue;
  logic [5:0]               sel_index;
  logic                     sel_pri_valid;
  logic [PRI_ENTRY_W-1:0]   sel_pri_entry;
  logic                     sel_global;
  logic                     sel_is_head;

  // Cache results
  logic                     cache_hit;
  logic [PPN_W-1:0]         cache_ppn;
  perm_t                    cache_perm;

  // Tracker results and sources
  logic                     sel_probe_success;
  logic                     sel_fill;
  logic                     head_wait;
  logic [2:0]               head_wait_queue;
  logic                     head_wait_write;
  logic                     wake_valid;
  logic [QUEUES-1:0]        wake_mask;
  logic                     wake_error;
  perm_t                    wake_perm;
  logic                     probe_valid;
  logic                     probe_fills;
  logic [ATS_TAG_W-1:0]     probe_entry;
  logic [PASID_W-1:0]       probe_pasid;
  logic [PAGE_W-1:0]        probe_page;
  logic [PPN_W-1:0]         probe_ppn;
  perm_t                    probe_perm;
  logic [1:0]               probe_status;
  logic                     walk_valid;
  logic                     walk_last;
  logic                     walk_idle;
  logic                     walk_hold;
  logic [SLOT_W-1:0]        waiter_slot;
  logic [PAGE_OFFSET_W-1:0] waiter_offset;
  logic [TAG_W-1:0]         waiter_tag;
  logic                     waiter_write;
  logic [PASID_W-1:0]       walk_pasid;
  logic [PAGE_W-1:0]        walk_page;
  logic [PPN_W-1:0]         walk_ppn;
  perm_t                    walk_perm;
  logic                     walk_error;
  logic [6:0]               tracker_free;
  logic [6:0]               waiter_free;
  logic                     sel_request_miss;
  logic                     sel_request_allocate;

  // Stream candidates
  logic                     candidate_valid;
  logic [PASID_W-1:0]       candidate_pasid;
  logic [PAGE_W-1:0]        candidate_page;
  logic                     candidate_taken;
  logic                     prefetch_room;

  // Replay candidates
  logic [1:0]               replay_count;
  logic [SLOT_W-1:0]        replay_slot;
  logic [PASID_W-1:0]       replay_pasid;
  logic [PAGE_W-1:0]        replay_page;
  logic [PAGE_OFFSET_W-1:0] replay_offset;
  logic [TAG_W-1:0]         replay_tag;
  logic                     replay_write;
  logic [1:0]               replay_status;
  logic [2:0]               replay_queue;
  logic [5:0]               replay_index;
  logic                     replay_pri_valid;
  logic [PRI_ENTRY_W-1:0]   replay_pri_entry;

  // Invalidation
  logic                     inv_probe_request;
  logic                     inv_clear_request;
  logic                     inv_global_active;
  logic [PASID_W-1:0]       inv_pasid;
  logic [PAGE_W-1:0]        inv_page;
  logic                     clear_global;
  logic [SET_W-1:0]         clear_set;

  // ORD register
  logic                     ord_head_return;
  logic [2:0]               ord_queue;
  logic                     ord_replay;
  logic                     ord_replay_head;
  logic [5:0]               ord_index;
  logic                     ord_pri_valid;
  logic [PRI_ENTRY_W-1:0]   ord_pri_entry;
  logic                     park_valid;
  logic [1:0]               park_kind;
  logic [SLOT_W-1:0]        park_slot;
  logic [PASID_W-1:0]       park_pasid;
  logic [PAGE_W-1:0]        park_page;
  logic [PAGE_OFFSET_W-1:0] park_offset;
  logic [TAG_W-1:0]         park_tag;
  logic                     park_write;
  logic                     credit_release;
  logic [2:0]               credit_queue;
  logic                     queue_full;

  // Settings and events
  logic                     prefetch_enable;
  logic [THRESHOLD_W-1:0]   threshold;
  logic                     event_hit;
  logic                     event_error;
  logic                     event_replay;
  logic                     event_fault;
  logic                     event_miss;
  logic                     event_prefetch;
  logic                     event_tracker_protocol;
  logic                     event_page_request;
  logic                     event_head_fault;
  logic                     event_replay_protocol;

  // Registered port outputs before the reset hold
  logic                     request_ready;
  logic                     response_valid;
  logic                     ats_request_valid;
  logic                     completion_ready;
  logic                     invalidation_ready;
  logic                     invalidation_done;
  logic                     page_request_valid;
  logic                     page_response_ready;

  // --------------------------------------------------------------------------
  // Intake and invalidation
  // --------------------------------------------------------------------------

  odp_intake #(
    .TRACKER_DEPTH (TRACKER_DEPTH)
  ) u_intake (
    .clk                  (intake_clk),
    .reset_n              (core_reset_n),
    .dma_req_valid        (dma_req_valid),
    .dma_req_data         (dma_req_data),
    .dma_req_ready        (request_ready),
    .in_kind              (in_kind),
    .in_owner             (in_owner),
    .next_owner           (next_owner),
    .request              (request),
    .init_done            (init_done),
    .ports_open           (ports_open),
    .init_index           (init_index),
    .walk_valid           (walk_valid),
    .walk_last            (walk_last),
    .walk_idle            (walk_idle),
    .probe_valid          (probe_valid),
    .probe_fills          (probe_fills),
    .replay_count         (replay_count),
    .inv_probe_request    (inv_probe_request),
    .inv_clear_request    (inv_clear_request),
    .inv_global_active    (inv_global_active),
    .requests_in_flight   (requests_in_flight),
    .tracker_free         (tracker_free),
    .waiter_free          (waiter_free),
    .sel_request_miss     (sel_request_miss),
    .sel_request_allocate (sel_request_allocate),
    .credit_release       (credit_release),
    .credit_queue         (credit_queue),
    .prefetch_room        (prefetch_room),
    .walk_hold            (walk_hold),
    .queue_full           (queue_full),
    .busy                 (intake_busy)
  );

  odp_invalidate u_invalidate (
    .clk               (core_clk),
    .gated_clk         (invalidate_clk),
    .reset_n           (core_reset_n),
    .ports_open        (ports_open),
    .ats_inv_valid     (ats_inv_valid),
    .ats_inv_ready     (invalidation_ready),
    .ats_inv_pasid     (ats_inv_pasid),
    .ats_inv_page      (ats_inv_page),
    .ats_inv_all_pages (ats_inv_all_pages),
    .ats_inv_done      (invalidation_done),
    .next_owner        (next_owner),
    .in_owner          (in_owner),
    .inv_probe_request (inv_probe_request),
    .inv_clear_request (inv_clear_request),
    .inv_global_active (inv_global_active),
    .inv_pasid         (inv_pasid),
    .inv_page          (inv_page),
    .clear_global      (clear_global),
    .clear_set         (clear_set),
    .busy              (invalidate_busy)
  );

  // --------------------------------------------------------------------------
  // Pipeline registers
  // --------------------------------------------------------------------------

  odp_pipeline u_pipeline (
    .clk                (pipeline_clk),
    .reset_n            (core_reset_n),
    .in_kind            (in_kind),
    .request            (request),
    .replay_slot        (replay_slot),
    .replay_pasid       (replay_pasid),
    .replay_page        (replay_page),
    .replay_offset      (replay_offset),
    .replay_tag         (replay_tag),
    .replay_write       (replay_write),
    .replay_status      (replay_status),
    .replay_queue       (replay_queue),
    .replay_index       (replay_index),
    .replay_pri_valid   (replay_pri_valid),
    .replay_pri_entry   (replay_pri_entry),
    .waiter_slot        (waiter_slot),
    .waiter_offset      (waiter_offset),
    .waiter_tag         (waiter_tag),
    .waiter_write       (waiter_write),
    .walk_pasid         (walk_pasid),
    .walk_page          (walk_page),
    .walk_ppn           (walk_ppn),
    .walk_perm          (walk_perm),
    .walk_error         (walk_error),
    .probe_entry        (probe_entry),
    .probe_pasid        (probe_pasid),
    .probe_page         (probe_page),
    .probe_ppn          (probe_ppn),
    .probe_perm         (probe_perm),
    .probe_status       (probe_status),
    .inv_pasid          (inv_pasid),
    .inv_page           (inv_page),
    .clear_global       (clear_global),
    .clear_set          (clear_set),
    .init_index         (init_index),
    .in_lookup          (in_lookup),
    .in_slot            (in_slot),
    .in_set             (in_set),
    .rd_kind            (rd_kind),
    .rd_slot            (rd_slot),
    .cmp_kind           (cmp_kind),
    .cmp_lookup         (cmp_lookup),
    .cmp_slot           (cmp_slot),
    .cmp_pasid          (cmp_pasid),
    .cmp_page           (cmp_page),
    .sel_kind           (sel_kind),
    .sel_lookup         (sel_lookup),
    .sel_slot           (sel_slot),
    .sel_pasid          (sel_pasid),
    .sel_page           (sel_page),
    .sel_offset         (sel_offset),
    .sel_tag            (sel_tag),
    .sel_write          (sel_write),
    .sel_status         (sel_status),
    .sel_ppn            (sel_ppn),
    .sel_perm           (sel_perm),
    .sel_entry          (sel_entry),
    .sel_queue          (sel_queue),
    .sel_index          (sel_index),
    .sel_pri_valid      (sel_pri_valid),
    .sel_pri_entry      (sel_pri_entry),
    .sel_global         (sel_global),
    .requests_in_flight (requests_in_flight),
    .busy               (pipeline_busy)
  );

  // --------------------------------------------------------------------------
  // Cache
  // --------------------------------------------------------------------------

  odp_cache u_cache (
    .clk               (cache_clk),
    .reset_n           (core_reset_n),
    .in_read           (in_lookup | in_kind[KIND_PROBE] | in_kind[KIND_INV]),
    .in_fill           (in_kind[KIND_FILL]),
    .in_clear          (in_kind[KIND_CLEAR] & ~clear_global),
    .in_clear_all      ((in_kind[KIND_CLEAR] & clear_global) | in_kind[KIND_INIT]),
    .in_plru_clear     (in_kind[KIND_INIT]),
    .in_set            (in_set),
    .cmp_lookup        (cmp_lookup),
    .cmp_probe         (cmp_kind[KIND_PROBE]),
    .cmp_inv           (cmp_kind[KIND_INV]),
    .cmp_pasid         (cmp_pasid),
    .cmp_page          (cmp_page),
    .sel_lookup        (sel_lookup),
    .sel_probe         (sel_kind[KIND_PROBE]),
    .sel_probe_success (sel_probe_success),
    .sel_fill          (sel_fill),
    .sel_inv           (sel_kind[KIND_INV]),
    .sel_pasid         (sel_pasid),
    .sel_page          (sel_page),
    .sel_fill_ppn      (sel_ppn),
    .sel_fill_perm     (sel_perm),
    .sel_hit           (cache_hit),
    .sel_ppn           (cache_ppn),
    .sel_perm          (cache_perm),
    .busy              (cache_busy)
  );

  // --------------------------------------------------------------------------
  // Stream detectors
  // --------------------------------------------------------------------------

  odp_stream u_stream (
    .clk             (stream_clk),
    .reset_n         (core_reset_n),
    .prefetch_enable (prefetch_enable),
    .threshold       (threshold),
    .in_train        (in_kind[KIND_REQUEST] & in_lookup),
    .in_init         (in_kind[KIND_INIT]),
    .in_slot         (in_slot),
    .rd_slot         (rd_slot),
    .cmp_slot        (cmp_slot),
    .sel_slot        (sel_slot),
    .sel_pasid       (sel_pasid),
    .sel_page        (sel_page),
    .candidate_valid (candidate_valid),
    .candidate_pasid (candidate_pasid),
    .candidate_page  (candidate_page),
    .candidate_taken (candidate_taken),
    .busy            (stream_busy)
  );

  // --------------------------------------------------------------------------
  // Tracker
  // --------------------------------------------------------------------------

  odp_tracker #(
    .TRACKER_DEPTH (TRACKER_DEPTH)
  ) u_tracker (
    .clk                  (core_clk),
    .gated_clk            (tracker_clk),
    .reset_n              (core_reset_n),
    .ports_open           (ports_open),
    .ats_req_valid        (ats_request_valid),
    .ats_req_ready        (ats_req_ready),
    .ats_req_tag          (ats_req_tag),
    .ats_req_pasid        (ats_req_pasid),
    .ats_req_page         (ats_req_page),
    .ats_req_write        (ats_req_write),
    .ats_cpl_valid        (ats_cpl_valid),
    .ats_cpl_ready        (completion_ready),
    .ats_cpl_tag          (ats_cpl_tag),
    .ats_cpl_pasid        (ats_cpl_pasid),
    .ats_cpl_page         (ats_cpl_page),
    .ats_cpl_ppn          (ats_cpl_ppn),
    .ats_cpl_perm         (ats_cpl_perm),
    .ats_cpl_status       (ats_cpl_status),
    .next_owner           (next_owner),
    .in_owner             (in_owner),
    .cmp_kind             (cmp_kind),
    .cmp_lookup           (cmp_lookup),
    .cmp_pasid            (cmp_pasid),
    .cmp_page             (cmp_page),
    .sel_kind             (sel_kind),
    .sel_lookup           (sel_lookup),
    .sel_slot             (sel_slot),
    .sel_pasid            (sel_pasid),
    .sel_page             (sel_page),
    .sel_offset           (sel_offset),
    .sel_tag              (sel_tag),
    .sel_write            (sel_write),
    .sel_status           (sel_status),
    .sel_entry            (sel_entry),
    .sel_queue            (sel_queue),
    .sel_global           (sel_global),
    .sel_is_head          (sel_is_head),
    .cache_hit            (cache_hit),
    .cache_perm           (cache_perm),
    .sel_probe_success    (sel_probe_success),
    .sel_fill             (sel_fill),
    .head_wait            (head_wait),
    .head_wait_queue      (head_wait_queue),
    .head_wait_write      (head_wait_write),
    .wake_valid           (wake_valid),
    .wake_mask            (wake_mask),
    .wake_error           (wake_error),
    .wake_perm            (wake_perm),
    .probe_valid          (probe_valid),
    .probe_fills          (probe_fills),
    .probe_entry          (probe_entry),
    .probe_pasid          (probe_pasid),
    .probe_page           (probe_page),
    .probe_ppn            (probe_ppn),
    .probe_perm           (probe_perm),
    .probe_status         (probe_status),
    .walk_valid           (walk_valid),
    .walk_last            (walk_last),
    .walk_idle            (walk_idle),
    .waiter_slot          (waiter_slot),
    .waiter_offset        (waiter_offset),
    .waiter_tag           (waiter_tag),
    .waiter_write         (waiter_write),
    .walk_pasid           (walk_pasid),
    .walk_page            (walk_page),
    .walk_ppn             (walk_ppn),
    .walk_perm            (walk_perm),
    .walk_error           (walk_error),
    .candidate_valid      (candidate_valid),
    .candidate_pasid      (candidate_pasid),
    .candidate_page       (candidate_page),
    .candidate_taken      (candidate_taken),
    .prefetch_room        (prefetch_room),
    .walk_hold            (walk_hold),
    .tracker_free         (tracker_free),
    .waiter_free          (waiter_free),
    .sel_request_miss     (sel_request_miss),
    .sel_request_allocate (sel_request_allocate),
    .event_miss           (event_miss),
    .event_prefetch       (event_prefetch),
    .event_protocol_error (event_tracker_protocol),
    .busy                 (tracker_busy)
  );

  // --------------------------------------------------------------------------
  // Order and response
  // --------------------------------------------------------------------------

  odp_order u_order (
    .clk             (order_clk),
    .reset_n         (core_reset_n),
    .in_kind         (in_kind),
    .in_slot         (in_slot),
    .rd_slot         (rd_slot),
    .cmp_slot        (cmp_slot),
    .sel_kind        (sel_kind),
    .sel_lookup      (sel_lookup),
    .sel_slot        (sel_slot),
    .sel_pasid       (sel_pasid),
    .sel_page        (sel_page),
    .sel_offset      (sel_offset),
    .sel_tag         (sel_tag),
    .sel_write       (sel_write),
    .sel_status      (sel_status),
    .sel_ppn         (sel_ppn),
    .sel_perm        (sel_perm),
    .sel_queue       (sel_queue),
    .sel_index       (sel_index),
    .sel_pri_valid   (sel_pri_valid),
    .sel_pri_entry   (sel_pri_entry),
    .cache_hit       (cache_hit),
    .cache_ppn       (cache_ppn),
    .cache_perm      (cache_perm),
    .replay_is_head  (sel_is_head),
    .ord_head_return (ord_head_return),
    .ord_queue       (ord_queue),
    .ord_replay      (ord_replay),
    .ord_replay_head (ord_replay_head),
    .ord_index       (ord_index),
    .ord_pri_valid   (ord_pri_valid),
    .ord_pri_entry   (ord_pri_entry),
    .park_valid      (park_valid),
    .park_kind       (park_kind),
    .park_slot       (park_slot),
    .park_pasid      (park_pasid),
    .park_page       (park_page),
    .park_offset     (park_offset),
    .park_tag        (park_tag),
    .park_write      (park_write),
    .dma_rsp_valid   (response_valid),
    .dma_rsp_data    (dma_rsp_data),
    .credit_release  (credit_release),
    .credit_queue    (credit_queue),
    .event_hit       (event_hit),
    .event_error     (event_error),
    .event_replay    (event_replay),
    .event_fault     (event_fault),
    .busy            (order_busy)
  );

  // --------------------------------------------------------------------------
  // Replay queues and PRI
  // --------------------------------------------------------------------------

  odp_replay u_replay (
    .clk                  (core_clk),
    .gated_clk            (replay_clk),
    .reset_n              (core_reset_n),
    .ports_open           (ports_open),
    .pri_req_valid        (page_request_valid),
    .pri_req_ready        (pri_req_ready),
    .pri_req_index        (pri_req_index),
    .pri_req_pasid        (pri_req_pasid),
    .pri_req_page         (pri_req_page),
    .pri_req_write        (pri_req_write),
    .pri_rsp_valid        (pri_rsp_valid),
    .pri_rsp_ready        (page_response_ready),
    .pri_rsp_index        (pri_rsp_index),
    .pri_rsp_status       (pri_rsp_status),
    .sel_queue            (sel_queue),
    .sel_index            (sel_index),
    .sel_is_head          (sel_is_head),
    .head_wait            (head_wait),
    .head_wait_queue      (head_wait_queue),
    .head_wait_write      (head_wait_write),
    .wake_valid           (wake_valid),
    .wake_mask            (wake_mask),
    .wake_error           (wake_error),
    .wake_perm            (wake_perm),
    .sel_valid            (|sel_kind),
    .sel_pasid            (sel_pasid),
    .sel_page             (sel_page),
    .ord_head_return      (ord_head_return),
    .ord_queue            (ord_queue),
    .ord_replay           (ord_replay),
    .ord_replay_head      (ord_replay_head),
    .ord_index            (ord_index),
    .ord_pri_valid        (ord_pri_valid),
    .ord_pri_entry        (ord_pri_entry),
    .park_valid           (park_valid),
    .park_kind            (park_kind),
    .park_slot            (park_slot),
    .park_pasid           (park_pasid),
    .park_page            (park_page),
    .park_offset          (park_offset),
    .park_tag             (park_tag),
    .park_write           (park_write),
    .replay_taken         (in_owner[KIND_REPLAY]),
    .replay_count         (replay_count),
    .replay_slot          (replay_slot),
    .replay_pasid         (replay_pasid),
    .replay_page          (replay_page),
    .replay_offset        (replay_offset),
    .replay_tag           (replay_tag),
    .replay_write         (replay_write),
    .replay_status        (replay_status),
    .replay_queue         (replay_queue),
    .replay_index         (replay_index),
    .replay_pri_valid     (replay_pri_valid),
    .replay_pri_entry     (replay_pri_entry),
    .event_page_request   (event_page_request),
    .event_head_fault     (event_head_fault),
    .event_protocol_error (event_replay_protocol),
    .busy                 (replay_busy)
  );

  // --------------------------------------------------------------------------
  // Register port
  // --------------------------------------------------------------------------

  logic [COUNTERS-1:0] events;

  always_comb begin
    events                       = '0;
    events[EVENT_REQUEST]        = in_kind[KIND_REQUEST];
    events[EVENT_HIT]            = event_hit;
    events[EVENT_MISS]           = event_miss;
    events[EVENT_PREFETCH]       = event_prefetch;
    events[EVENT_FAULT]          = event_fault | event_head_fault;
    events[EVENT_PAGE_REQUEST]   = event_page_request;
    events[EVENT_REPLAY]         = event_replay;
    events[EVENT_ERROR]          = event_error;
    events[EVENT_PROTOCOL_ERROR] = event_tracker_protocol | event_replay_protocol;
    events[EVENT_INVALIDATION]   = invalidation_done;
    events[EVENT_STALL]          = init_done & ~request_ready;
  end

  odp_csr #(
    .TRACKER_DEPTH (TRACKER_DEPTH)
  ) u_csr (
    .core_clk        (core_clk),
    .core_reset_n    (core_reset_n),
    .csr_clk         (csr_clk),
    .csr_rst_n       (csr_rst_n),
    .scan_en         (scan_en),
    .csr_req         (csr_req),
    .csr_ack         (csr_ack),
    .csr_write       (csr_write),
    .csr_addr        (csr_addr),
    .csr_wdata       (csr_wdata),
    .csr_rdata       (csr_rdata),
    .init_done       (init_done),
    .queue_full      (queue_full),
    .events          (events),
    .prefetch_enable (prefetch_enable),
    .threshold       (threshold)
  );

  // --------------------------------------------------------------------------
  // Port handshakes
  // --------------------------------------------------------------------------

  // Each valid and ready output comes from a register and is also held low
  // by the synchronized core reset, which asserts without a clock edge.
  assign dma_req_ready = request_ready & port_reset_n;
  assign dma_rsp_valid = response_valid & port_reset_n;
  assign ats_req_valid = ats_request_valid & port_reset_n;
  assign ats_cpl_ready = completion_ready & port_reset_n;
  assign ats_inv_ready = invalidation_ready & port_reset_n;
  assign ats_inv_done  = invalidation_done & port_reset_n;
  assign pri_req_valid = page_request_valid & port_reset_n;
  assign pri_rsp_ready = page_response_ready & port_reset_n;

  // Scan chains are stitched after placement
  assign scan_out = '0;

  logic unused_inputs;
  assign unused_inputs = ^{scan_in, rd_kind, KIND_WAITER};

endmodule
