// ============================================================================
// odp_pipeline.sv : operation registers of the IN to SEL stages
// ============================================================================

module odp_pipeline
  import sneffels_odp_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset_n,

  // Owner of the IN slot, one-hot by operation kind
  input  logic [7:0]               in_kind,

  // New request
  input  dma_req_t                 request,

  // Replay candidate
  input  logic [SLOT_W-1:0]        replay_slot,
  input  logic [PASID_W-1:0]       replay_pasid,
  input  logic [PAGE_W-1:0]        replay_page,
  input  logic [PAGE_OFFSET_W-1:0] replay_offset,
  input  logic [TAG_W-1:0]         replay_tag,
  input  logic                     replay_write,
  input  logic [1:0]               replay_status,
  input  logic [2:0]               replay_queue,
  input  logic [5:0]               replay_index,
  input  logic                     replay_pri_valid,
  input  logic [PRI_ENTRY_W-1:0]   replay_pri_entry,

  // Waiter from the walk: record and completion payload
  input  logic [SLOT_W-1:0]        waiter_slot,
  input  logic [PAGE_OFFSET_W-1:0] waiter_offset,
  input  logic [TAG_W-1:0]         waiter_tag,
  input  logic                     waiter_write,
  input  logic [PASID_W-1:0]       walk_pasid,
  input  logic [PAGE_W-1:0]        walk_page,
  input  logic [PPN_W-1:0]         walk_ppn,
  input  perm_t                    walk_perm,
  input  logic                     walk_error,

  // Fill probe
  input  logic [ATS_TAG_W-1:0]     probe_entry,
  input  logic [PASID_W-1:0]       probe_pasid,
  input  logic [PAGE_W-1:0]        probe_page,
  input  logic [PPN_W-1:0]         probe_ppn,
  input  perm_t                    probe_perm,
  input  logic [1:0]               probe_status,

  // Invalidation probe and clear, initialization
  input  logic [PASID_W-1:0]       inv_pasid,
  input  logic [PAGE_W-1:0]        inv_page,
  input  logic                     clear_global,
  input  logic [SET_W-1:0]         clear_set,
  input  logic [SLOT_W-1:0]        init_index,

  // IN stage
  output logic                     in_lookup,
  output logic [SLOT_W-1:0]        in_slot,
  output logic [SET_W-1:0]         in_set,

  // RD stage
  output logic [7:0]               rd_kind,
  output logic [SLOT_W-1:0]        rd_slot,

  // CMP stage
  output logic [7:0]               cmp_kind,
  output logic                     cmp_lookup,
  output logic [SLOT_W-1:0]        cmp_slot,
  output logic [PASID_W-1:0]       cmp_pasid,
  output logic [PAGE_W-1:0]        cmp_page,

  // SEL stage
  output logic [7:0]               sel_kind,
  output logic                     sel_lookup,
  output logic [SLOT_W-1:0]        sel_slot,
  output logic [PASID_W-1:0]       sel_pasid,
  output logic [PAGE_W-1:0]        sel_page,
  output logic [PAGE_OFFSET_W-1:0] sel_offset,
  output logic [TAG_W-1:0]         sel_tag,
  output logic                     sel_write,
  output logic [1:0]               sel_status,
  output logic [PPN_W-1:0]         sel_ppn,
  output perm_t                    sel_perm,
  output logic [ATS_TAG_W-1:0]     sel_entry,
  output logic [2:0]               sel_queue,
  output logic [5:0]               sel_index,
  output logic                     sel_pri_valid,
  output logic [PRI_ENTRY_W-1:0]   sel_pri_entry,
  output logic                     sel_global,

  // Requests accepted and not yet at SEL
  output logic [2:0]               requests_in_flight,
  output logic                     busy
);

  localparam int KIND_REQUEST = 0;
  localparam int KIND_REPLAY  = 1;
  localparam int KIND_WAITER  = 2;
  localparam int KIND_PROBE   = 3;
  localparam int KIND_FILL    = 4;
  localparam int KIND_INV     = 5;
  localparam int KIND_CLEAR   = 6;
  localparam int KIND_INIT    = 7;

  typedef struct packed {
    logic [7:0]               kind;
    logic                     lookup;
    logic [SLOT_W-1:0]        slot;
    logic [PASID_W-1:0]       pasid;
    logic [PAGE_W-1:0]        page;
    logic [PAGE_OFFSET_W-1:0] offset;
    logic [TAG_W-1:0]         tag;
    logic                     write;
    logic [1:0]               status;
    logic [PPN_W-1:0]         ppn;
    perm_t                    perm;
    logic [ATS_TAG_W-1:0]     entry;
    logic [2:0]               queue_number;
    logic [5:0]               index;
    logic                     pri_valid;
    logic [PRI_ENTRY_W-1:0]   pri_entry;
    logic                     all_sets;
  } operation_t;

  // --------------------------------------------------------------------------
  // Request checks
  // --------------------------------------------------------------------------

  logic        malformed;
  logic [13:0] request_end;

  assign request_end = {2'b00, request.va[PAGE_OFFSET_W-1:0]} + {1'b0, request.length};
  assign malformed   = (request.reserved != '0) | (request.length == '0) |
                       (request_end > 14'd4096);

  // --------------------------------------------------------------------------
  // Waiter outcome
  // --------------------------------------------------------------------------

  logic [1:0] waiter_status;

  always_comb begin
    if (walk_error) begin
      waiter_status = RSP_ERROR;
    end else if (!walk_perm.read || (waiter_write && !walk_perm.write)) begin
      waiter_status = RSP_FAULT;
    end else begin
      waiter_status = RSP_OK;
    end
  end

  // --------------------------------------------------------------------------
  // IN stage operation
  // --------------------------------------------------------------------------

  operation_t in_op;

  always_comb begin
    in_op      = '0;
    in_op.kind = in_kind;
    // A plain case, since a unique one leaves an overlap of kinds undefined,
    // which the equivalence proof would have to take as any value.
    case (1'b1)
      in_kind[KIND_REQUEST]: begin
        in_op.slot   = request.slot;
        in_op.pasid  = request.pasid;
        in_op.page   = request.va[VA_W-1:PAGE_OFFSET_W];
        in_op.offset = request.va[PAGE_OFFSET_W-1:0];
        in_op.tag    = request.tag;
        in_op.write  = request.write;
        in_op.status = malformed ? RSP_MALFORMED : RSP_OK;
        in_op.lookup = ~malformed;
      end
      in_kind[KIND_REPLAY]: begin
        in_op.slot      = replay_slot;
        in_op.pasid     = replay_pasid;
        in_op.page      = replay_page;
        in_op.offset    = replay_offset;
        in_op.tag       = replay_tag;
        in_op.write     = replay_write;
        in_op.status    = replay_status;
        in_op.lookup    = (replay_status == RSP_OK);
        in_op.queue_number     = replay_queue;
        in_op.index     = replay_index;
        in_op.pri_valid = replay_pri_valid;
        in_op.pri_entry = replay_pri_entry;
      end
      in_kind[KIND_WAITER]: begin
        in_op.slot   = waiter_slot;
        in_op.pasid  = walk_pasid;
        in_op.page   = walk_page;
        in_op.offset = waiter_offset;
        in_op.tag    = waiter_tag;
        in_op.write  = waiter_write;
        in_op.status = waiter_status;
        in_op.ppn    = walk_ppn;
        in_op.perm   = walk_perm;
      end
      in_kind[KIND_PROBE]: begin
        in_op.pasid  = probe_pasid;
        in_op.page   = probe_page;
        in_op.status = probe_status;
        in_op.ppn    = probe_ppn;
        in_op.perm   = probe_perm;
        in_op.entry  = probe_entry;
      end
      in_kind[KIND_INV]: begin
        in_op.pasid = inv_pasid;
        in_op.page  = inv_page;
      end
      in_kind[KIND_CLEAR]: begin
        in_op.page[SET_W-1:0] = clear_set;
        in_op.all_sets          = clear_global;
      end
      in_kind[KIND_INIT]: begin
        in_op.slot            = init_index;
        in_op.page[SET_W-1:0] = init_index[SET_W-1:0];
      end
      default: begin
      end
    endcase
  end

  assign in_lookup = in_op.lookup;
  assign in_slot   = in_op.slot;
  assign in_set    = in_op.page[SET_W-1:0];

  // --------------------------------------------------------------------------
  // Stage registers
  // --------------------------------------------------------------------------

  operation_t rd_op;
  operation_t cmp_op;
  operation_t sel_op;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rd_op.kind    <= '0;
      rd_op.lookup  <= 1'b0;
      cmp_op.kind   <= '0;
      cmp_op.lookup <= 1'b0;
      sel_op.kind   <= '0;
      sel_op.lookup <= 1'b0;
    end else begin
      rd_op.kind    <= in_op.kind;
      rd_op.lookup  <= in_op.lookup;
      cmp_op.kind   <= rd_op.kind;
      cmp_op.lookup <= rd_op.lookup;
      sel_op.kind   <= cmp_op.kind;
      sel_op.lookup <= cmp_op.lookup;
    end
  end

  always_ff @(posedge clk) begin
    rd_op.slot       <= in_op.slot;
    rd_op.pasid      <= in_op.pasid;
    rd_op.page       <= in_op.page;
    rd_op.offset     <= in_op.offset;
    rd_op.tag        <= in_op.tag;
    rd_op.write      <= in_op.write;
    rd_op.status     <= in_op.status;
    rd_op.ppn        <= in_op.ppn;
    rd_op.perm       <= in_op.perm;
    rd_op.entry      <= in_op.entry;
    rd_op.queue_number      <= in_op.queue_number;
    rd_op.index      <= in_op.index;
    rd_op.pri_valid  <= in_op.pri_valid;
    rd_op.pri_entry  <= in_op.pri_entry;
    rd_op.all_sets     <= in_op.all_sets;

    cmp_op.slot      <= rd_op.slot;
    cmp_op.pasid     <= rd_op.pasid;
    cmp_op.page      <= rd_op.page;
    cmp_op.offset    <= rd_op.offset;
    cmp_op.tag       <= rd_op.tag;
    cmp_op.write     <= rd_op.write;
    cmp_op.status    <= rd_op.status;
    cmp_op.ppn       <= rd_op.ppn;
    cmp_op.perm      <= rd_op.perm;
    cmp_op.entry     <= rd_op.entry;
    cmp_op.queue_number     <= rd_op.queue_number;
    cmp_op.index     <= rd_op.index;
    cmp_op.pri_valid <= rd_op.pri_valid;
    cmp_op.pri_entry <= rd_op.pri_entry;
    cmp_op.all_sets    <= rd_op.all_sets;

    sel_op.slot      <= cmp_op.slot;
    sel_op.pasid     <= cmp_op.pasid;
    sel_op.page      <= cmp_op.page;
    sel_op.offset    <= cmp_op.offset;
    sel_op.tag       <= cmp_op.tag;
    sel_op.write     <= cmp_op.write;
    sel_op.status    <= cmp_op.status;
    sel_op.ppn       <= cmp_op.ppn;
    sel_op.perm      <= cmp_op.perm;
    sel_op.entry     <= cmp_op.entry;
    sel_op.queue_number     <= cmp_op.queue_number;
    sel_op.index     <= cmp_op.index;
    sel_op.pri_valid <= cmp_op.pri_valid;
    sel_op.pri_entry <= cmp_op.pri_entry;
    sel_op.all_sets    <= cmp_op.all_sets;
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  assign rd_kind       = rd_op.kind;
  assign rd_slot       = rd_op.slot;

  assign cmp_kind      = cmp_op.kind;
  assign cmp_lookup    = cmp_op.lookup;
  assign cmp_slot      = cmp_op.slot;
  assign cmp_pasid     = cmp_op.pasid;
  assign cmp_page      = cmp_op.page;

  assign sel_kind      = sel_op.kind;
  assign sel_lookup    = sel_op.lookup;
  assign sel_slot      = sel_op.slot;
  assign sel_pasid     = sel_op.pasid;
  assign sel_page      = sel_op.page;
  assign sel_offset    = sel_op.offset;
  assign sel_tag       = sel_op.tag;
  assign sel_write     = sel_op.write;
  assign sel_status    = sel_op.status;
  assign sel_ppn       = sel_op.ppn;
  assign sel_perm      = sel_op.perm;
  assign sel_entry     = sel_op.entry;
  assign sel_queue     = sel_op.queue_number;
  assign sel_index     = sel_op.index;
  assign sel_pri_valid = sel_op.pri_valid;
  assign sel_pri_entry = sel_op.pri_entry;
  assign sel_global    = sel_op.all_sets;

  assign requests_in_flight = 3'(in_op.kind[KIND_REQUEST]) + 3'(rd_op.kind[KIND_REQUEST]) +
                              3'(cmp_op.kind[KIND_REQUEST]);

  assign busy = ~reset_n | (|in_op.kind) | (|rd_op.kind) | (|cmp_op.kind) | (|sel_op.kind);

  logic unused_fields;
  assign unused_fields = ^{KIND_FILL, rd_op.lookup};

endmodule
