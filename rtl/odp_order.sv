// ============================================================================
// odp_order.sv : SEL and ORD stages, per-slot order and response
// ============================================================================

module odp_order
  import sneffels_odp_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset_n,

  // Stage slots
  input  logic [7:0]               in_kind,
  input  logic [SLOT_W-1:0]        in_slot,
  input  logic [SLOT_W-1:0]        rd_slot,
  input  logic [SLOT_W-1:0]        cmp_slot,

  // SEL stage operation
  input  logic [7:0]               sel_kind,
  input  logic                     sel_lookup,
  input  logic [SLOT_W-1:0]        sel_slot,
  input  logic [PASID_W-1:0]       sel_pasid,
  input  logic [PAGE_W-1:0]        sel_page,
  input  logic [PAGE_OFFSET_W-1:0] sel_offset,
  input  logic [TAG_W-1:0]         sel_tag,
  input  logic                     sel_write,
  input  logic [1:0]               sel_status,
  input  logic [PPN_W-1:0]         sel_ppn,
  input  perm_t                    sel_perm,
  input  logic [2:0]               sel_queue,
  input  logic [5:0]               sel_index,
  input  logic                     sel_pri_valid,
  input  logic [PRI_ENTRY_W-1:0]   sel_pri_entry,

  // SEL stage results
  input  logic                     cache_hit,
  input  logic [PPN_W-1:0]         cache_ppn,
  input  perm_t                    cache_perm,
  input  logic                     replay_is_head,

  // ORD stage operation, for the replay unit
  output logic [PASID_W-1:0]       ord_pasid,
  output logic [PAGE_W-1:0]        ord_page,
  output logic                     ord_head_return,
  output logic [2:0]               ord_queue,
  output logic                     ord_replay,
  output logic                     ord_replay_head,
  output logic [5:0]               ord_index,
  output logic                     ord_pri_valid,
  output logic [PRI_ENTRY_W-1:0]   ord_pri_entry,

  // Park, registered at the end of ORD
  output logic                     park_valid,
  output logic [1:0]               park_kind,
  output logic [SLOT_W-1:0]        park_slot,
  output logic [PASID_W-1:0]       park_pasid,
  output logic [PAGE_W-1:0]        park_page,
  output logic [PAGE_OFFSET_W-1:0] park_offset,
  output logic [TAG_W-1:0]         park_tag,
  output logic                     park_write,

  // Response port
  output logic                     dma_rsp_valid,
  output logic [83:0]              dma_rsp_data,

  // Credit of a returned response
  output logic                     credit_release,
  output logic [2:0]               credit_queue,

  // Counter events
  output logic                     event_hit,
  output logic                     event_error,
  output logic                     event_replay,
  output logic                     event_fault,

  output logic                     busy
);

  localparam int KIND_REQUEST = 0;
  localparam int KIND_REPLAY  = 1;
  localparam int KIND_WAITER  = 2;
  localparam int KIND_INIT    = 7;

  localparam logic [1:0] PARK_ORDER     = 2'd0;
  localparam logic [1:0] PARK_FAULT     = 2'd1;
  localparam logic [1:0] PARK_ERROR     = 2'd2;
  localparam logic [1:0] PARK_MALFORMED = 2'd3;

  localparam int GROUPS = SLOTS / 8;

  // --------------------------------------------------------------------------
  // SEL stage decision
  // --------------------------------------------------------------------------

  logic       sel_request;
  logic       sel_replay;
  logic       sel_waiter;
  logic       permitted;
  logic       lookup_hit;
  logic       response;
  logic [1:0] response_status;
  logic [PPN_W-1:0] response_ppn;
  perm_t      response_perm;
  logic       fault;

  assign sel_request = sel_kind[KIND_REQUEST];
  assign sel_replay  = sel_kind[KIND_REPLAY];
  assign sel_waiter  = sel_kind[KIND_WAITER];

  // A hit without the access the request needs counts as a miss
  assign permitted  = cache_perm.read & (~sel_write | cache_perm.write);
  assign lookup_hit = sel_lookup & cache_hit & permitted;

  always_comb begin
    response        = 1'b0;
    response_status = RSP_OK;
    response_ppn    = cache_ppn;
    response_perm   = cache_perm;
    fault           = 1'b0;
    if (sel_request) begin
      response        = lookup_hit | ~sel_lookup;
      response_status = sel_status;
    end
    if (sel_replay && replay_is_head) begin
      response        = lookup_hit | ~sel_lookup;
      response_status = sel_status;
    end
    if (sel_waiter) begin
      response        = (sel_status != RSP_FAULT);
      response_status = sel_status;
      response_ppn    = sel_ppn;
      response_perm   = sel_perm;
      fault           = (sel_status == RSP_FAULT);
    end
  end

  // --------------------------------------------------------------------------
  // ORD stage register
  // --------------------------------------------------------------------------

  logic                     ord_response;
  logic                     ord_fault;
  logic                     ord_init;
  logic                     ord_hit;
  logic [1:0]               ord_status;
  logic [PPN_W-1:0]         ord_ppn;
  perm_t                    ord_perm;
  logic [SLOT_W-1:0]        ord_slot;
  logic [PAGE_OFFSET_W-1:0] ord_offset;
  logic [TAG_W-1:0]         ord_tag;
  logic                     ord_write;
  logic [6:0]               ord_count;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ord_response    <= 1'b0;
      ord_fault       <= 1'b0;
      ord_init        <= 1'b0;
      ord_hit         <= 1'b0;
      ord_replay      <= 1'b0;
      ord_replay_head <= 1'b0;
    end else begin
      ord_response    <= response;
      ord_fault       <= fault;
      ord_init        <= sel_kind[KIND_INIT];
      ord_hit         <= lookup_hit & (sel_request | sel_replay);
      ord_replay      <= sel_replay;
      ord_replay_head <= sel_replay & replay_is_head;
    end
  end

  always_ff @(posedge clk) begin
    ord_status    <= response_status;
    ord_ppn       <= response_ppn;
    ord_perm      <= response_perm;
    ord_slot      <= sel_slot;
    ord_pasid     <= sel_pasid;
    ord_page      <= sel_page;
    ord_offset    <= sel_offset;
    ord_tag       <= sel_tag;
    ord_write     <= sel_write;
    ord_queue     <= sel_queue;
    ord_index     <= sel_index;
    ord_pri_valid <= sel_pri_valid;
    ord_pri_entry <= sel_pri_entry;
  end

  // --------------------------------------------------------------------------
  // Order decision at ORD
  // --------------------------------------------------------------------------

  // The head of a queue always returns. Any other response returns only
  // while its slot has nothing parked, else it parks behind that work.
  logic       returned;
  logic       parked;
  logic [1:0] parked_kind;
  logic       count_write;
  logic [6:0] count_value;

  assign returned = ord_response & (ord_replay_head | (ord_count == 7'd0));
  assign parked   = ord_fault | (ord_response & ~returned);

  always_comb begin
    if (ord_fault) begin
      parked_kind = PARK_FAULT;
    end else if (ord_status == RSP_MALFORMED) begin
      parked_kind = PARK_MALFORMED;
    end else if (ord_status == RSP_ERROR) begin
      parked_kind = PARK_ERROR;
    end else begin
      parked_kind = PARK_ORDER;
    end
  end

  assign ord_head_return = ord_replay_head & ord_response;

  assign count_write = ord_init | parked | ord_head_return;

  always_comb begin
    if (ord_init) begin
      count_value = 7'd0;
    end else if (parked) begin
      count_value = ord_count + 7'd1;
    end else begin
      count_value = ord_count - 7'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Parked counts and their forwarding
  // --------------------------------------------------------------------------

  // The table has no reset; the initialization sweep writes every slot.
  // The read is split over IN and RD: IN selects a group of eight counts,
  // RD selects the count and applies the write of the edge in between.
  logic [6:0]   count_table [SLOTS];
  logic [55:0]  rd_group;
  logic         rd_forward;
  logic [6:0]   rd_forward_value;
  logic [6:0]   rd_count;
  logic [6:0]   cmp_count;
  logic [6:0]   sel_count;
  logic [55:0]  in_group;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      in_group[i*7 +: 7] = count_table[{in_slot[SLOT_W-1:3], 3'(i)}];
    end
  end

  always_ff @(posedge clk) begin
    if (count_write) begin
      count_table[ord_slot] <= count_value;
    end
  end

  assign rd_count = rd_forward ? rd_forward_value : rd_group[rd_slot[2:0]*7 +: 7];

  always_ff @(posedge clk) begin
    rd_group         <= in_group;
    rd_forward       <= count_write && (ord_slot == in_slot);
    rd_forward_value <= count_value;
    cmp_count        <= (count_write && (ord_slot == rd_slot))  ? count_value : rd_count;
    sel_count        <= (count_write && (ord_slot == cmp_slot)) ? count_value : cmp_count;
    ord_count        <= (count_write && (ord_slot == sel_slot)) ? count_value : sel_count;
  end

  // --------------------------------------------------------------------------
  // Response and park registers
  // --------------------------------------------------------------------------

  dma_rsp_t response_data;

  always_comb begin
    response_data        = '0;
    response_data.tag    = ord_tag;
    response_data.status = ord_status;
    if (ord_status == RSP_OK) begin
      response_data.pa   = {ord_ppn, ord_offset};
      response_data.perm = ord_perm;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dma_rsp_valid  <= 1'b0;
      dma_rsp_data   <= '0;
      park_valid     <= 1'b0;
      credit_release <= 1'b0;
      event_hit      <= 1'b0;
      event_error    <= 1'b0;
      event_replay   <= 1'b0;
      event_fault    <= 1'b0;
    end else begin
      dma_rsp_valid  <= returned;
      if (returned) begin
        dma_rsp_data <= response_data;
      end
      park_valid     <= parked;
      credit_release <= returned;
      event_hit      <= returned & ord_hit;
      event_error    <= returned & (ord_status != RSP_OK);
      event_replay   <= ord_replay_head;
      event_fault    <= ord_fault;
    end
  end

  always_ff @(posedge clk) begin
    credit_queue <= ord_slot[2:0];
    park_kind    <= parked_kind;
    park_slot    <= ord_slot;
    park_pasid   <= ord_pasid;
    park_page    <= ord_page;
    park_offset  <= ord_offset;
    park_tag     <= ord_tag;
    park_write   <= ord_write;
  end

  // --------------------------------------------------------------------------
  // Clock enable
  // --------------------------------------------------------------------------

  logic rd_busy;
  logic cmp_busy;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rd_busy  <= 1'b0;
      cmp_busy <= 1'b0;
    end else begin
      rd_busy  <= |in_kind;
      cmp_busy <= rd_busy;
    end
  end

  assign busy = ~reset_n | (|in_kind) | rd_busy | cmp_busy | (|sel_kind) | ord_response | ord_fault | ord_init |
                ord_replay | dma_rsp_valid | park_valid | credit_release | event_replay |
                event_fault | rd_forward | count_write;

  logic unused_inputs;
  assign unused_inputs = ^{GROUPS};

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  count_range : assert property (@(posedge clk) disable iff (!reset_n)
    !(parked && ord_count == 7'd127) && !(ord_head_return && ord_count == 7'd0));

endmodule
