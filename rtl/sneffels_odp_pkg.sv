// ============================================================================
// sneffels_odp_pkg.sv : link structures, codes and register map
// ============================================================================

package sneffels_odp_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------

  localparam int SLOTS         = 512;
  localparam int SLOT_W        = 9;
  localparam int PASID_W       = 20;
  localparam int VA_W          = 64;
  localparam int PAGE_OFFSET_W = 12;
  localparam int PAGE_W        = VA_W - PAGE_OFFSET_W;   // virtual page number
  localparam int PPN_W         = 52;                     // physical page number
  localparam int PA_W          = PPN_W + PAGE_OFFSET_W;
  localparam int LENGTH_W      = 13;
  localparam int TAG_W         = 16;
  localparam int ATS_TAG_W     = 6;
  localparam int PRG_INDEX_W   = 9;
  localparam int PRI_ENTRY_W   = 5;
  localparam int PRI_GEN_W     = PRG_INDEX_W - PRI_ENTRY_W;

  localparam int CACHE_WAYS    = 8;
  localparam int CACHE_SETS    = 256;
  localparam int SET_W         = 8;
  localparam int CACHE_TAG_W   = PAGE_W - SET_W;

  localparam int QUEUES        = 8;
  localparam int QUEUE_DEPTH   = 64;
  localparam int PRI_SHARED    = 16;
  localparam int PRI_KEPT      = QUEUES;
  localparam int PRI_ENTRIES   = PRI_SHARED + PRI_KEPT;
  localparam int WAITERS       = 64;
  localparam int KEPT_TRACKER  = 4;

  localparam int CSR_ADDR_W    = 12;
  localparam int CSR_DATA_W    = 32;
  localparam int SCAN_CHAINS   = 16;

  // --------------------------------------------------------------------------
  // Access permissions, {write, read}
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic write;
    logic read;
  } perm_t;

  // --------------------------------------------------------------------------
  // DMA translation request, dma_req_data[127:0]
  // --------------------------------------------------------------------------

  // A request with a reserved bit set, a zero length, or a length that runs
  // past the end of its 4 KB page is answered with RSP_MALFORMED.
  typedef struct packed {
    logic [4:0]          reserved;
    logic                write;
    logic [TAG_W-1:0]    tag;
    logic [LENGTH_W-1:0] length;
    logic [VA_W-1:0]     va;
    logic [PASID_W-1:0]  pasid;
    logic [SLOT_W-1:0]   slot;
  } dma_req_t;

  // --------------------------------------------------------------------------
  // DMA translation response, dma_rsp_data[83:0]
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    RSP_OK        = 2'd0,   // translation returned
    RSP_FAULT     = 2'd1,   // page request answered with a failure
    RSP_ERROR     = 2'd2,   // translation completion with an error status
    RSP_MALFORMED = 2'd3    // request broke the request word's rules
  } rsp_status_e;

  typedef struct packed {
    logic [1:0]          status;
    perm_t               perm;
    logic [PA_W-1:0]     pa;
    logic [TAG_W-1:0]    tag;
  } dma_rsp_t;

  // --------------------------------------------------------------------------
  // ATS translation request to the hub (ats_req_*)
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic                 write;
    logic [PAGE_W-1:0]    page;
    logic [PASID_W-1:0]   pasid;
    logic [ATS_TAG_W-1:0] tag;
  } ats_req_t;

  // --------------------------------------------------------------------------
  // ATS completion from the hub (ats_cpl_*)
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    ATS_SUCCESS     = 2'd0,
    ATS_UNSUPPORTED = 2'd1,
    ATS_ABORT       = 2'd2,
    ATS_RESERVED    = 2'd3   // taken as an error status
  } ats_status_e;

  // A successful completion with perm.read = 0 is "not present", and one
  // without perm.write is a fault for a write.
  typedef struct packed {
    logic [1:0]           status;
    perm_t                perm;
    logic [PPN_W-1:0]     ppn;
    logic [PAGE_W-1:0]    page;
    logic [PASID_W-1:0]   pasid;
    logic [ATS_TAG_W-1:0] tag;
  } ats_cpl_t;

  // --------------------------------------------------------------------------
  // ATS invalidation from the hub (ats_inv_*)
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic                all_pages;
    logic [PAGE_W-1:0]   page;
    logic [PASID_W-1:0]  pasid;
  } ats_inv_t;

  // --------------------------------------------------------------------------
  // PRI page request to the hub (pri_req_*)
  // --------------------------------------------------------------------------

  // The PRG index is {generation, entry}. Entries 0 to 15 are shared and
  // entry 16 + q is kept for the head of queue q.
  typedef struct packed {
    logic                   write;
    logic [PAGE_W-1:0]      page;
    logic [PASID_W-1:0]     pasid;
    logic [PRG_INDEX_W-1:0] index;
  } pri_req_t;

  // --------------------------------------------------------------------------
  // PRI page response from the hub (pri_rsp_*)
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    PRI_SUCCESS  = 2'd0,
    PRI_INVALID  = 2'd1,
    PRI_FAILURE  = 2'd2,
    PRI_RESERVED = 2'd3   // taken as a failure
  } pri_status_e;

  typedef struct packed {
    logic [1:0]             status;
    logic [PRG_INDEX_W-1:0] index;
  } pri_rsp_t;

  // --------------------------------------------------------------------------
  // Register map, byte addresses on csr_addr[11:0]
  // --------------------------------------------------------------------------

  localparam logic [CSR_ADDR_W-1:0] CSR_ID              = 12'h000;  // RO
  localparam logic [CSR_ADDR_W-1:0] CSR_CONTROL         = 12'h004;  // RW
  localparam logic [CSR_ADDR_W-1:0] CSR_THRESHOLD       = 12'h008;  // RW
  localparam logic [CSR_ADDR_W-1:0] CSR_STATUS          = 12'h00C;  // RO
  localparam logic [CSR_ADDR_W-1:0] CSR_COUNTER_CLEAR   = 12'h010;  // WO, reads 0

  localparam logic [CSR_ADDR_W-1:0] CSR_REQUESTS        = 12'h100;
  localparam logic [CSR_ADDR_W-1:0] CSR_HITS            = 12'h104;
  localparam logic [CSR_ADDR_W-1:0] CSR_MISSES          = 12'h108;
  localparam logic [CSR_ADDR_W-1:0] CSR_PREFETCHES      = 12'h10C;
  localparam logic [CSR_ADDR_W-1:0] CSR_FAULTS          = 12'h110;
  localparam logic [CSR_ADDR_W-1:0] CSR_PAGE_REQUESTS   = 12'h114;
  localparam logic [CSR_ADDR_W-1:0] CSR_REPLAYS         = 12'h118;
  localparam logic [CSR_ADDR_W-1:0] CSR_ERRORS          = 12'h11C;
  localparam logic [CSR_ADDR_W-1:0] CSR_PROTOCOL_ERRORS = 12'h120;
  localparam logic [CSR_ADDR_W-1:0] CSR_INVALIDATIONS   = 12'h124;
  localparam logic [CSR_ADDR_W-1:0] CSR_STALL_CYCLES    = 12'h128;

  localparam int COUNTERS = 11;

  // Counter events, one pulse per event in core_clk
  typedef enum int {
    EVENT_REQUEST        = 0,   // request accepted
    EVENT_HIT            = 1,   // translation returned from the cache
    EVENT_MISS           = 2,   // demand ATS request sent
    EVENT_PREFETCH       = 3,   // prefetch ATS request sent
    EVENT_FAULT          = 4,   // descriptor parked by a fault
    EVENT_PAGE_REQUEST   = 5,   // PRI page request sent
    EVENT_REPLAY         = 6,   // replay passed ORD as the queue head
    EVENT_ERROR          = 7,   // response returned with a non-OK status
    EVENT_PROTOCOL_ERROR = 8,   // completion or page response dropped
    EVENT_INVALIDATION   = 9,   // invalidation done
    EVENT_STALL          = 10   // dma_req_ready low after initialization
  } event_e;

  // CONTROL fields
  localparam int CONTROL_PREFETCH_ENABLE = 0;   // reset 1
  localparam int CONTROL_COUNT_ENABLE    = 1;   // reset 1

  // THRESHOLD: bits [2:0], reset 2; 0 disables prefetch
  localparam int THRESHOLD_W       = 3;
  localparam int THRESHOLD_DEFAULT = 2;

  // STATUS fields
  localparam int STATUS_INIT_DONE  = 0;
  localparam int STATUS_QUEUE_FULL = 1;   // some queue has under two free credits

  // ID reads {ID_CODE, TRACKER_DEPTH[7:0], 8'h00}
  localparam logic [15:0] ID_CODE = 16'h0D9A;

endpackage
