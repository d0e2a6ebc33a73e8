// ============================================================================
// odp_stream.sv : per-slot stream detectors and prefetch candidates
// ============================================================================

module odp_stream
  import sneffels_odp_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,

  // Settings
  input  logic                   prefetch_enable,
  input  logic [THRESHOLD_W-1:0] threshold,

  // IN stage
  input  logic                   in_train,         // well-formed new request
  input  logic                   in_init,
  input  logic [SLOT_W-1:0]      in_slot,

  // Stage slots
  input  logic [SLOT_W-1:0]      rd_slot,
  input  logic [SLOT_W-1:0]      cmp_slot,
  input  logic [SLOT_W-1:0]      sel_slot,
  input  logic [PASID_W-1:0]     sel_pasid,
  input  logic [PAGE_W-1:0]      sel_page,

  // Candidate queue head
  output logic                   candidate_valid,
  output logic [PASID_W-1:0]     candidate_pasid,
  output logic [PAGE_W-1:0]      candidate_page,
  input  logic                   candidate_taken,

  output logic                   busy
);

  localparam int CANDIDATES = 4;

  // --------------------------------------------------------------------------
  // State word
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic              valid;
    logic [2:0]        confidence;
    logic [7:0]        stride;
    logic [PAGE_W-1:0] last;
  } stream_t;

  // --------------------------------------------------------------------------
  // Stage flags
  // --------------------------------------------------------------------------

  logic rd_train;
  logic cmp_train;
  logic sel_train;
  logic ord_train;
  logic rd_init;
  logic cmp_init;
  logic sel_init;
  logic ord_init;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rd_train  <= 1'b0;
      cmp_train <= 1'b0;
      sel_train <= 1'b0;
      ord_train <= 1'b0;
      rd_init   <= 1'b0;
      cmp_init  <= 1'b0;
      sel_init  <= 1'b0;
      ord_init  <= 1'b0;
    end else begin
      rd_train  <= in_train;
      cmp_train <= rd_train;
      sel_train <= cmp_train;
      ord_train <= sel_train;
      rd_init   <= in_init;
      cmp_init  <= rd_init;
      sel_init  <= cmp_init;
      ord_init  <= sel_init;
    end
  end

  // --------------------------------------------------------------------------
  // Update at ORD
  // --------------------------------------------------------------------------

  // The page step is subtracted at SEL. After any update of the slot at ORD
  // the last page is that operation's page, so SEL subtracts from it when
  // ORD holds the same slot, and the loop at ORD carries no wide subtract.
  logic [SLOT_W-1:0]   ord_slot;
  logic [PASID_W-1:0]  ord_pasid;
  logic [PAGE_W-1:0]   ord_page;
  logic [PAGE_W-1:0]   ord_delta;
  stream_t             ord_state;
  stream_t             sel_state;
  stream_t             new_state;
  logic                state_write;
  logic                offer;
  logic                offer_both;

  logic                same_page;
  logic                delta_fits;
  logic                same_stride;
  logic                confident_before;
  logic                confident_after;

  assign same_page        = (ord_delta == '0);
  assign delta_fits       = (ord_delta[PAGE_W-1:7] == '0) | (ord_delta[PAGE_W-1:7] == '1);
  assign same_stride      = delta_fits & (ord_delta[7:0] == ord_state.stride);
  assign confident_before = ord_state.valid & (threshold != '0) &
                            (ord_state.confidence >= threshold);

  always_comb begin
    new_state       = ord_state;
    state_write     = 1'b0;
    offer           = 1'b0;
    offer_both      = 1'b0;
    confident_after = 1'b0;
    if (ord_init) begin
      new_state   = '0;
      state_write = 1'b1;
    end else if (ord_train && !ord_state.valid) begin
      new_state       = '0;
      new_state.valid = 1'b1;
      new_state.last  = ord_page;
      state_write     = 1'b1;
    end else if (ord_train && !same_page) begin
      state_write    = 1'b1;
      new_state.last = ord_page;
      if (same_stride) begin
        new_state.confidence = (ord_state.confidence == 3'd7) ? 3'd7 : ord_state.confidence + 3'd1;
      end else begin
        new_state.stride     = delta_fits ? ord_delta[7:0] : 8'd0;
        new_state.confidence = 3'd0;
      end
      confident_after = (threshold != '0) & (new_state.confidence >= threshold);
      offer           = prefetch_enable & confident_after;
      offer_both      = ~confident_before;
    end
  end

  // --------------------------------------------------------------------------
  // State banks
  // --------------------------------------------------------------------------

  logic              write_valid;
  logic [SLOT_W-1:0] write_slot;
  stream_t           write_state;
  logic [3:0]        bank_read;
  logic [3:0]        bank_write;
  logic [63:0]       bank_data [4];

  always_comb begin
    bank_read  = '0;
    bank_write = '0;
    bank_read[in_slot[8:7]]     = in_train;
    bank_write[write_slot[8:7]] = write_valid;
  end

  for (genvar b = 0; b < 4; b++) begin : gen_bank
    odp_regfile_128x64 u_regfile (
      .clk           (clk),
      .read_enable   (bank_read[b]),
      .read_address  (in_slot[6:0]),
      .read_data     (bank_data[b]),
      .write_enable  (bank_write[b]),
      .write_address (write_slot[6:0]),
      .write_data    (write_state)
    );
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= state_write;
    end
  end

  always_ff @(posedge clk) begin
    write_slot  <= ord_slot;
    write_state <= new_state;
  end

  // --------------------------------------------------------------------------
  // Forwarding to younger requests of the slot
  // --------------------------------------------------------------------------

  // The bank read at the end of IN misses the write in flight and the
  // update at ORD in that cycle; both are caught here.
  logic              rd_forward;
  stream_t           rd_forward_state;
  logic [1:0]        rd_bank;
  stream_t           rd_state;
  stream_t           cmp_state;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rd_forward <= 1'b0;
    end else begin
      rd_forward <= (state_write && (ord_slot == in_slot)) || (write_valid && (write_slot == in_slot));
    end
  end

  always_ff @(posedge clk) begin
    rd_forward_state <= (state_write && (ord_slot == in_slot)) ? new_state : write_state;
    rd_bank          <= in_slot[8:7];
  end

  // Only a trained request reads its bank, so the unknown word of an idle
  // bank never reaches the update.
  always_comb begin
    if (rd_forward) begin
      rd_state = rd_forward_state;
    end else if (rd_train) begin
      rd_state = bank_data[rd_bank];
    end else begin
      rd_state = '0;
    end
  end

  // Whether ORD will hold a trained update of the SEL operation's slot is
  // known a cycle early, which keeps the slot compare off the subtract.
  logic              sel_follows;
  logic [PAGE_W-1:0] sel_last;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sel_follows <= 1'b0;
    end else begin
      sel_follows <= sel_train & (sel_slot == cmp_slot);
    end
  end

  assign sel_last = sel_follows ? ord_page : sel_state.last;

  always_ff @(posedge clk) begin
    cmp_state <= (state_write && (ord_slot == rd_slot))  ? new_state : rd_state;
    sel_state <= (state_write && (ord_slot == cmp_slot)) ? new_state : cmp_state;
    ord_state <= (state_write && (ord_slot == sel_slot)) ? new_state : sel_state;
    ord_delta <= sel_page - sel_last;
    ord_slot  <= sel_slot;
    ord_pasid <= sel_pasid;
    ord_page  <= sel_page;
  end

  // --------------------------------------------------------------------------
  // Candidate pages
  // --------------------------------------------------------------------------

  logic               offer_valid;
  logic               offer_from;
  logic [PASID_W-1:0] offer_pasid;
  logic [PAGE_W-1:0]  offer_page;
  logic [7:0]         offer_stride;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      offer_valid <= 1'b0;
    end else begin
      offer_valid <= offer;
    end
  end

  always_ff @(posedge clk) begin
    offer_from   <= offer_both;
    offer_pasid  <= ord_pasid;
    offer_page   <= ord_page;
    offer_stride <= new_state.stride;
  end

  // A step of one or two strides fits in nine bits, so only the low nine
  // bits of the page are added. The upper bits step by one at most, which
  // an incrementer and a decrementer give beside the add, and a page that
  // would pass either end of the address space is not offered.
  localparam int LOW_W  = 9;
  localparam int HIGH_W = PAGE_W - LOW_W;

  logic               step_down;
  logic [LOW_W-1:0]   step_one;
  logic [LOW_W-1:0]   step_two;
  logic [LOW_W:0]     low_one;
  logic [LOW_W:0]     low_two;
  logic [HIGH_W-1:0]  high_page;
  logic [HIGH_W-1:0]  high_up;
  logic [HIGH_W-1:0]  high_down;
  logic               high_ones;
  logic               high_zero;
  logic [HIGH_W-1:0]  high_one;
  logic [HIGH_W-1:0]  high_two;
  logic               outside_one;
  logic               outside_two;

  assign step_down = offer_stride[7];
  assign step_one  = {offer_stride[7], offer_stride};
  assign step_two  = {offer_stride, 1'b0};
  assign low_one   = {1'b0, offer_page[LOW_W-1:0]} + {1'b0, step_one};
  assign low_two   = {1'b0, offer_page[LOW_W-1:0]} + {1'b0, step_two};
  assign high_page = offer_page[PAGE_W-1:LOW_W];
  assign high_up   = high_page + 1'b1;
  assign high_down = high_page - 1'b1;
  assign high_ones = &high_page;
  assign high_zero = ~(|high_page);

  always_comb begin
    if (step_down) begin
      high_one    = low_one[LOW_W] ? high_page : high_down;
      high_two    = low_two[LOW_W] ? high_page : high_down;
      outside_one = ~low_one[LOW_W] & high_zero;
      outside_two = ~low_two[LOW_W] & high_zero;
    end else begin
      high_one    = low_one[LOW_W] ? high_up : high_page;
      high_two    = low_two[LOW_W] ? high_up : high_page;
      outside_one = low_one[LOW_W] & high_ones;
      outside_two = low_two[LOW_W] & high_ones;
    end
  end

  logic               push_one;
  logic               push_two;
  logic [PASID_W-1:0] push_pasid;
  logic [PAGE_W-1:0]  page_one;
  logic [PAGE_W-1:0]  page_two;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      push_one <= 1'b0;
      push_two <= 1'b0;
    end else begin
      push_one <= offer_valid & offer_from & ~outside_one;
      push_two <= offer_valid & ~outside_two;
    end
  end

  always_ff @(posedge clk) begin
    push_pasid <= offer_pasid;
    page_one   <= {high_one, low_one[LOW_W-1:0]};
    page_two   <= {high_two, low_two[LOW_W-1:0]};
  end

  // --------------------------------------------------------------------------
  // Candidate queue, oldest dropped when full
  // --------------------------------------------------------------------------

  // A ring of four. Pushes land after the entries that stay, and an
  // overflow moves the head past the oldest entries it overwrote.
  logic [PASID_W-1:0] queue_pasid [CANDIDATES];
  logic [PAGE_W-1:0]  queue_page  [CANDIDATES];
  logic [1:0]         queue_head;
  logic [2:0]         queue_count;

  logic [2:0]         stay_count;
  logic [1:0]         stay_head;
  logic [1:0]         push_count;
  logic [3:0]         total_count;
  logic [1:0]         first_slot;
  logic [1:0]         second_slot;
  logic [1:0]         drop_count;
  logic [PAGE_W-1:0]  first_page;

  assign stay_count  = queue_count - 3'(candidate_taken);
  assign stay_head   = queue_head + 2'(candidate_taken);
  assign push_count  = 2'(push_one) + 2'(push_two);
  assign total_count = 4'(stay_count) + 4'(push_count);
  assign drop_count  = (total_count > 4'(CANDIDATES)) ? 2'(total_count - 4'(CANDIDATES)) : 2'd0;
  assign first_slot  = stay_head + stay_count[1:0];
  assign second_slot = first_slot + 2'd1;
  assign first_page  = push_one ? page_one : page_two;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_head  <= '0;
      queue_count <= '0;
    end else begin
      queue_head  <= stay_head + drop_count;
      queue_count <= (total_count > 4'(CANDIDATES)) ? 3'(CANDIDATES) : total_count[2:0];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < CANDIDATES; i++) begin
      if ((push_count != 2'd0) && (first_slot == 2'(i))) begin
        queue_pasid[i] <= push_pasid;
        queue_page[i]  <= first_page;
      end
      if ((push_count == 2'd2) && (second_slot == 2'(i))) begin
        queue_pasid[i] <= push_pasid;
        queue_page[i]  <= page_two;
      end
    end
  end

  assign candidate_valid = (queue_count != '0);
  assign candidate_pasid = queue_pasid[queue_head];
  assign candidate_page  = queue_page[queue_head];

  // --------------------------------------------------------------------------
  // Clock enable
  // --------------------------------------------------------------------------

  assign busy = ~reset_n | in_train | in_init | rd_train | cmp_train | sel_train | ord_train |
                rd_init | cmp_init | sel_init | ord_init | write_valid | offer_valid |
                push_one | push_two | candidate_valid;

  logic unused_bits;
  assign unused_bits = ^{confident_after};

  candidate_bound : assert property (@(posedge clk) disable iff (!reset_n)
    queue_count <= 3'(CANDIDATES));

endmodule
