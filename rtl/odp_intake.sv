// ============================================================================
// odp_intake.sv : request register, admission and IN slot arbiter
// ============================================================================

module odp_intake
  import sneffels_odp_pkg::*;
#(
  parameter int TRACKER_DEPTH = 32
) (
  input  logic                 clk,
  input  logic                 reset_n,

  // DMA request port
  input  logic                 dma_req_valid,
  input  logic [127:0]         dma_req_data,
  output logic                 dma_req_ready,

  // Slot owners, one-hot by operation kind
  output logic [7:0]           in_kind,
  output logic [7:0]           in_owner,
  output logic [7:0]           next_owner,
  output dma_req_t             request,

  // Initialization sweep
  output logic                 init_done,
  output logic                 ports_open,
  output logic [SLOT_W-1:0]    init_index,

  // Internal work
  input  logic                 walk_valid,
  input  logic                 walk_last,
  input  logic                 walk_idle,
  input  logic                 probe_valid,
  input  logic                 probe_fills,
  input  logic [1:0]           replay_count,
  input  logic                 inv_probe_request,
  input  logic                 inv_clear_request,
  input  logic                 inv_global_active,

  // Admission
  input  logic [2:0]           requests_in_flight, // accepted and not yet at SEL
  input  logic [6:0]           tracker_free,       // free entries outside the replay reserve
  input  logic [6:0]           waiter_free,
  input  logic                 sel_request_miss,     // takes a waiter record
  input  logic                 sel_request_allocate, // takes a tracker entry
  input  logic                 credit_release,
  input  logic [2:0]           credit_queue,
  output logic                 prefetch_room,
  output logic                 walk_hold,
  output logic                 queue_full,

  output logic                 busy
);

  localparam int KIND_REQUEST = 0;
  localparam int KIND_REPLAY  = 1;
  localparam int KIND_WAITER  = 2;
  localparam int KIND_PROBE   = 3;
  localparam int KIND_FILL    = 4;
  localparam int KIND_INV     = 5;
  localparam int KIND_CLEAR   = 6;
  localparam int KIND_INIT    = 7;

  // A fill write and an invalidation clear follow their probe by four slots
  localparam int RESERVE = 5;

  // --------------------------------------------------------------------------
  // Request register
  // --------------------------------------------------------------------------

  // Both are taken at every edge while the ready register is high, with no
  // logic in front, and acceptance is decided from the registered copies.
  logic     request_valid;
  dma_req_t request_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= dma_req_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_data <= dma_req_data;
  end

  assign request = request_data;

  // --------------------------------------------------------------------------
  // Initialization sweep
  // --------------------------------------------------------------------------

  logic [7:0]      next_owner_next;
  logic [SLOT_W:0] init_planned;
  logic [SLOT_W:0] init_issued;
  logic            init_planning;

  assign init_planning = ~init_planned[SLOT_W];
  assign init_index    = init_issued[SLOT_W-1:0];

  // The inbound ready registers load this one edge ahead of init_done, so
  // they rise at the same edge as dma_req_ready.
  assign ports_open = init_planned[SLOT_W];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      init_planned <= '0;
      init_issued  <= '0;
      init_done    <= 1'b0;
    end else begin
      if (next_owner_next[KIND_INIT]) begin
        init_planned <= init_planned + 1'b1;
      end
      if (in_owner[KIND_INIT]) begin
        init_issued <= init_issued + 1'b1;
      end
      if (!init_planning) begin
        init_done <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Credits of the replay queues
  // --------------------------------------------------------------------------

  // Every admitted request holds one place in the queue of its slot until
  // its response is returned.
  logic [6:0] credits_used [QUEUES];
  logic [QUEUES-1:0] credit_take;
  logic [QUEUES-1:0] credit_ok;
  logic [QUEUES-1:0] credit_low;

  always_comb begin
    credit_take = '0;
    if (in_kind[KIND_REQUEST]) begin
      credit_take[request_data.slot[2:0]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int q = 0; q < QUEUES; q++) begin
        credits_used[q] <= '0;
      end
    end else begin
      for (int q = 0; q < QUEUES; q++) begin
        credits_used[q] <= credits_used[q] + 7'(credit_take[q]) -
                           7'(credit_release && (credit_queue == 3'(q)));
      end
    end
  end

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      credit_ok[q]  = (credits_used[q] + 7'(credit_take[q])) <= 7'(QUEUE_DEPTH - 2);
      credit_low[q] = credits_used[q] > 7'(QUEUE_DEPTH - 2);
    end
  end

  assign queue_full = |credit_low;

  // --------------------------------------------------------------------------
  // Admission
  // --------------------------------------------------------------------------

  // Room for every request that may still take an entry or a record: those
  // not yet at SEL, one at SEL that allocates or attaches, the one that the
  // ready register may take at this edge, and one for the next edge. The SEL
  // outcome is settled late in the cycle, so both sums are compared in
  // advance and the outcome only selects between them.
  logic [7:0] claims;
  logic       entries_ok;
  logic       entries_ok_taken;
  logic       waiters_ok;
  logic       waiters_ok_taken;
  logic       prefetch_ok;
  logic       prefetch_ok_taken;
  logic       admit;

  assign claims            = 8'(requests_in_flight) + 8'(next_owner[KIND_REQUEST]) + 8'd1;
  assign entries_ok        = {1'b0, tracker_free} >= claims;
  assign entries_ok_taken  = {1'b0, tracker_free} >= claims + 8'd1;
  assign waiters_ok        = {1'b0, waiter_free} >= claims;
  assign waiters_ok_taken  = {1'b0, waiter_free} >= claims + 8'd1;
  assign prefetch_ok       = {1'b0, tracker_free} >= claims + 8'd1;
  assign prefetch_ok_taken = {1'b0, tracker_free} >= claims + 8'd2;

  assign prefetch_room = sel_request_allocate ? prefetch_ok_taken : prefetch_ok;
  assign admit         = (sel_request_allocate ? entries_ok_taken : entries_ok) &
                         (sel_request_miss ? waiters_ok_taken : waiters_ok) & (&credit_ok);

  // --------------------------------------------------------------------------
  // Slot plan
  // --------------------------------------------------------------------------

  logic [RESERVE-1:0] reserve_fill;
  logic [RESERVE-1:0] reserve_clear;
  logic               walk_ready;
  logic               probe_ready;
  logic               replay_ready;
  logic               inv_ready_to_enter;
  logic [1:0]         replay_claimed;

  assign walk_ready = walk_valid & ~(next_owner[KIND_WAITER] & walk_last);

  assign probe_ready = probe_valid & ~next_owner[KIND_PROBE] & ~in_owner[KIND_PROBE] &
                       ~inv_probe_request & ~inv_global_active & ~(|reserve_clear);

  assign replay_claimed = 2'(next_owner[KIND_REPLAY]) + 2'(in_owner[KIND_REPLAY]);
  assign replay_ready   = (replay_count > replay_claimed) & ~inv_global_active;

  // An invalidation probe waits until no fill lies between its probe and its
  // write and no list is closed or being walked. Walks of lists closed
  // before it may still start while it waits, since their waiters must pass
  // ORD ahead of its clear, but none starts between its probe and its clear.
  assign walk_hold = (|reserve_clear) | inv_global_active;

  assign inv_ready_to_enter = inv_probe_request & ~(|reserve_fill) & walk_idle &
                              ~next_owner[KIND_PROBE] & ~in_owner[KIND_PROBE];

  always_comb begin
    next_owner_next = '0;
    if (reserve_fill[1]) begin
      next_owner_next[KIND_FILL] = 1'b1;
    end else if (reserve_clear[1]) begin
      next_owner_next[KIND_CLEAR] = 1'b1;
    end else if (init_planning) begin
      next_owner_next[KIND_INIT] = 1'b1;
    end else if (inv_clear_request) begin
      next_owner_next[KIND_CLEAR] = 1'b1;
    end else if (walk_ready) begin
      next_owner_next[KIND_WAITER] = 1'b1;
    end else if (inv_ready_to_enter) begin
      next_owner_next[KIND_INV] = 1'b1;
    end else if (probe_ready) begin
      next_owner_next[KIND_PROBE] = 1'b1;
    end else if (replay_ready) begin
      next_owner_next[KIND_REPLAY] = 1'b1;
    end else if (admit && !inv_global_active) begin
      next_owner_next[KIND_REQUEST] = 1'b1;
    end
  end

  // A reservation set with a probe's plan reaches bit 1 when the slot four
  // after the probe's is planned.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reserve_fill  <= '0;
      reserve_clear <= '0;
      next_owner    <= '0;
      in_owner      <= '0;
    end else begin
      reserve_fill  <= {1'b0, reserve_fill[RESERVE-1:1]};
      reserve_clear <= {1'b0, reserve_clear[RESERVE-1:1]};
      if (next_owner_next[KIND_PROBE] && probe_fills) begin
        reserve_fill[RESERVE-1] <= 1'b1;
      end
      if (next_owner_next[KIND_INV]) begin
        reserve_clear[RESERVE-1] <= 1'b1;
      end
      next_owner <= next_owner_next;
      in_owner   <= next_owner;
    end
  end

  assign dma_req_ready = next_owner[KIND_REQUEST];

  always_comb begin
    in_kind               = in_owner;
    in_kind[KIND_REQUEST] = in_owner[KIND_REQUEST] & request_valid;
  end

  // --------------------------------------------------------------------------
  // Clock enable
  // --------------------------------------------------------------------------

  assign busy = ~reset_n | ~init_done | (|next_owner) | (|in_owner) | (|next_owner_next) |
                (|reserve_fill) | (|reserve_clear) | credit_release | walk_valid |
                probe_valid | (|replay_count) | inv_probe_request | inv_clear_request |
                inv_global_active | (requests_in_flight != 3'd0);

  logic unused_inputs;
  assign unused_inputs = ^{KIND_REPLAY, TRACKER_DEPTH};

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  owner_onehot : assert property (@(posedge clk) disable iff (!reset_n)
    ((next_owner & (next_owner - 1'b1)) == '0));

  reserve_apart : assert property (@(posedge clk) disable iff (!reset_n)
    !(reserve_fill[1] && reserve_clear[1]));

endmodule
