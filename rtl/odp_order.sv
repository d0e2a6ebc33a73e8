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

  // ORD register, for the replay unit
  output logic                     ord_head_return,
  output logic [2:0]               ord_queue,
  output logic                     ord_replay,
  output logic                     ord_replay_head,
  output logic [5:0]               ord_index,
  output logic                     ord_pri_valid,
  output logic [PRI_ENTRY_W-1:0]   ord_pri_entry,

  // Park, in the ORD register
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

  // Credit of a response returned at the end of ORD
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
  // Parked counts and their forwarding
  // --------------------------------------------------------------------------

  // The table has no reset; the initialization sweep writes every slot.
  // The read is split over IN and RD: IN selects a group of eight counts,
  // RD selects the count. Each count in flight takes the decision made at
  // SEL for its slot in the same edge, and the read also takes the table
  // write of that edge, so the count at SEL is exact.
  logic [6:0]   count_table [SLOTS];
  logic [55:0]  in_group;
  logic [55:0]  rd_group;
  logic         rd_forward;
  logic [6:0]   rd_forward_value;
  logic [6:0]   rd_count;
  logic [6:0]   cmp_count;
  logic [6:0]   sel_count;

  logic         count_write;
  logic [6:0]   count_value;
  logic         ord_count_write;
  logic [6:0]   ord_count_value;
  logic [SLOT_W-1:0] ord_slot;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      in_group[i*7 +: 7] = count_table[{in_slot[SLOT_W-1:3], 3'(i)}];
    end
  end

  always_ff @(posedge clk) begin
    if (ord_count_write) begin
      count_table[ord_slot] <= ord_count_value;
    end
  end

  assign rd_count = rd_forward ? rd_forward_value : rd_group[rd_slot[2:0]*7 +: 7];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rd_forward <= 1'b0;
    end else begin
      rd_forward <= (count_write && (sel_slot == in_slot)) ||
                    (ord_count_write && (ord_slot == in_slot));
    end
  end

  always_ff @(posedge clk) begin
    rd_group         <= in_group;
    rd_forward_value <= (count_write && (sel_slot == in_slot)) ? count_value : ord_count_value;
    cmp_count        <= (count_write && (sel_slot == rd_slot)) ? count_value : rd_count;
    sel_count        <= (count_write && (sel_slot == cmp_slot)) ? count_value : cmp_count;
  end

  // --------------------------------------------------------------------------
  // Order decision at SEL
  // --------------------------------------------------------------------------

  // The head of a queue always returns. Any other response returns only
  // while its slot has nothing parked, else it parks behind that work.
  logic       head_replay;
  logic       returned;
  logic       parked;
  logic       head_return;
  logic [1:0] parked_kind;

  assign head_replay = sel_replay & replay_is_head;
  assign returned    = response & (head_replay | (sel_count == 7'd0));
  assign parked      = fault | (response & ~returned);
  assign head_return = head_replay & response;

  always_comb begin
    if (fault) begin
      parked_kind = PARK_FAULT;
    end else if (response_status == RSP_MALFORMED) begin
      parked_kind = PARK_MALFORMED;
    end else if (response_status == RSP_ERROR) begin
      parked_kind = PARK_ERROR;
    end else begin
      parked_kind = PARK_ORDER;
    end
  end

  assign count_write = sel_kind[KIND_INIT] | parked | head_return;

  always_comb begin
    if (sel_kind[KIND_INIT]) begin
      count_value = 7'd0;
    end else if (parked) begin
      count_value = sel_count + 7'd1;
    end else begin
      count_value = sel_count - 7'd1;
    end
  end

  // --------------------------------------------------------------------------
  // ORD register, which drives the response port
  // --------------------------------------------------------------------------

  dma_rsp_t response_data;

  always_comb begin
    response_data        = '0;
    response_data.tag    = sel_tag;
    response_data.status = response_status;
    if (response_status == RSP_OK) begin
      response_data.pa   = {response_ppn, sel_offset};
      response_data.perm = response_perm;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dma_rsp_valid   <= 1'b0;
      dma_rsp_data    <= '0;
      park_valid      <= 1'b0;
      ord_count_write <= 1'b0;
      ord_head_return <= 1'b0;
      ord_replay      <= 1'b0;
      ord_replay_head <= 1'b0;
      event_hit       <= 1'b0;
      event_error     <= 1'b0;
      event_replay    <= 1'b0;
      event_fault     <= 1'b0;
      credit_release  <= 1'b0;
    end else begin
      // The data loads for every operation that can answer, which keeps the
      // late return decision off the enables of its 84 flops.
      dma_rsp_valid   <= returned;
      if (sel_request || sel_replay || sel_waiter) begin
        dma_rsp_data <= response_data;
      end
      park_valid      <= parked;
      ord_count_write <= count_write;
      ord_head_return <= head_return;
      ord_replay      <= sel_replay;
      ord_replay_head <= head_replay;
      event_hit       <= returned & lookup_hit & (sel_request | sel_replay);
      event_error     <= returned & (response_status != RSP_OK);
      event_replay    <= head_replay;
      event_fault     <= fault;
      credit_release  <= returned;
    end
  end

  always_ff @(posedge clk) begin
    ord_count_value <= count_value;
    ord_slot        <= sel_slot;
    ord_queue       <= sel_queue;
    ord_index       <= sel_index;
    ord_pri_valid   <= sel_pri_valid;
    ord_pri_entry   <= sel_pri_entry;
    credit_queue    <= sel_slot[2:0];
    park_kind       <= parked_kind;
    park_slot       <= sel_slot;
    park_pasid      <= sel_pasid;
    park_page       <= sel_page;
    park_offset     <= sel_offset;
    park_tag        <= sel_tag;
    park_write      <= sel_write;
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

  assign busy = ~reset_n | (|in_kind) | rd_busy | cmp_busy | (|sel_kind) | ord_count_write |
                ord_replay | dma_rsp_valid | park_valid | credit_release | event_hit | event_error |
                event_replay | event_fault;

  logic unused_inputs;
  assign unused_inputs = ^{GROUPS};

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  count_range : assert property (@(posedge clk) disable iff (!reset_n)
    !(parked && sel_count == 7'd127) && !(head_return && sel_count == 7'd0));

endmodule
