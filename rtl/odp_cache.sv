// ============================================================================
// odp_cache.sv : translation cache, way select, fill forwarding, PLRU
// ============================================================================

module odp_cache
  import sneffels_odp_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,

  // IN stage
  input  logic                   in_read,          // lookup, fill probe or invalidation probe
  input  logic                   in_fill,
  input  logic                   in_clear,         // page invalidation clear
  input  logic                   in_clear_all,     // global clear or initialization of a set
  input  logic                   in_plru_clear,
  input  logic [SET_W-1:0]       in_set,

  // CMP stage
  input  logic                   cmp_lookup,
  input  logic                   cmp_probe,
  input  logic                   cmp_inv,
  input  logic [PASID_W-1:0]     cmp_pasid,
  input  logic [PAGE_W-1:0]      cmp_page,

  // SEL stage
  input  logic                   sel_lookup,
  input  logic                   sel_probe,
  input  logic                   sel_probe_success, // completion would fill, before the stale check
  input  logic                   sel_fill,          // fill probe that fills
  input  logic                   sel_inv,
  input  logic [PASID_W-1:0]     sel_pasid,
  input  logic [PAGE_W-1:0]      sel_page,
  input  logic [PPN_W-1:0]       sel_fill_ppn,
  input  perm_t                  sel_fill_perm,

  output logic                   sel_hit,
  output logic [PPN_W-1:0]       sel_ppn,
  output perm_t                  sel_perm,

  output logic                   busy
);

  localparam int FORWARDS = 3;

  // --------------------------------------------------------------------------
  // PLRU helpers, tree of seven bits
  // --------------------------------------------------------------------------

  // Node 0 is the root, nodes 1 and 2 pick a quarter, nodes 3 to 6 a way.
  // A node value of 1 points the victim to the upper half below it.
  function automatic logic [6:0] plru_touch(input logic [6:0] bits, input logic [2:0] way);
    logic [6:0] result;
    result = bits;
    result[0] = ~way[2];
    result[1 + way[2]] = ~way[1];
    result[3 + {way[2], way[1]}] = ~way[0];
    return result;
  endfunction

  function automatic logic [2:0] plru_victim(input logic [6:0] bits);
    logic half;
    logic quarter;
    logic leaf;
    half    = bits[0];
    quarter = bits[1 + half];
    leaf    = bits[3 + {half, quarter}];
    return {half, quarter, leaf};
  endfunction

  function automatic logic [2:0] encode_way(input logic [CACHE_WAYS-1:0] onehot);
    logic [2:0] result;
    result = '0;
    for (int w = 0; w < CACHE_WAYS; w++) begin
      if (onehot[w]) begin
        result = result | w[2:0];
      end
    end
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Stage copies of the set
  // --------------------------------------------------------------------------

  logic [SET_W-1:0] rd_set;
  logic [SET_W-1:0] cmp_set;
  logic [SET_W-1:0] sel_set;
  logic [SET_W-1:0] ord_set;
  logic             rd_busy;
  logic             cmp_busy;

  always_ff @(posedge clk) begin
    rd_set  <= in_set;
    cmp_set <= rd_set;
    sel_set <= cmp_set;
    ord_set <= sel_set;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rd_busy  <= 1'b0;
      cmp_busy <= 1'b0;
    end else begin
      rd_busy  <= in_read | in_fill | in_clear | in_clear_all | in_plru_clear;
      cmp_busy <= rd_busy;
    end
  end

  // --------------------------------------------------------------------------
  // Fill forwarding entries
  // --------------------------------------------------------------------------

  // An entry lives for the three cycles from its probe's SEL edge until the
  // fill's SRAM write is seen by every later lookup, so three entries cover
  // a fill probe in every cycle.
  logic [FORWARDS-1:0]   forward_valid;
  logic [1:0]            forward_age    [FORWARDS];
  logic [SET_W-1:0]      forward_set    [FORWARDS];
  logic [2:0]            forward_way    [FORWARDS];
  logic [PASID_W-1:0]    forward_pasid  [FORWARDS];
  logic [PAGE_W-1:0]     forward_page   [FORWARDS];
  logic [PPN_W-1:0]      forward_ppn    [FORWARDS];
  perm_t                 forward_perm   [FORWARDS];
  logic [1:0]            forward_next;
  logic                  created_last;
  logic [1:0]            created_index;

  logic                  create;
  logic [2:0]            fill_way;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      forward_valid <= '0;
      forward_next  <= 2'd0;
      created_last  <= 1'b0;
      created_index <= 2'd0;
      for (int i = 0; i < FORWARDS; i++) begin
        forward_age[i] <= 2'd0;
      end
    end else begin
      for (int i = 0; i < FORWARDS; i++) begin
        if (forward_valid[i]) begin
          forward_age[i] <= forward_age[i] + 2'd1;
          if (forward_age[i] == 2'd2) begin
            forward_valid[i] <= 1'b0;
          end
        end
      end
      // The created index is read only in the cycle after a create
      created_last  <= create;
      created_index <= forward_next;
      if (create) begin
        forward_valid[forward_next] <= 1'b1;
        forward_age[forward_next]   <= 2'd0;
        forward_next                <= (forward_next == 2'd2) ? 2'd0 : forward_next + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (create) begin
      forward_set[forward_next]   <= sel_set;
      forward_way[forward_next]   <= fill_way;
      forward_pasid[forward_next] <= sel_pasid;
      forward_page[forward_next]  <= sel_page;
      forward_ppn[forward_next]   <= sel_fill_ppn;
      forward_perm[forward_next]  <= sel_fill_perm;
    end
  end

  // An entry number can name four entries. Reads by number go through these
  // copies, in which number 3 names entry 1, so no read reaches past the end
  // of an array.
  logic [2:0]         way_numbered   [4];
  logic [SET_W-1:0]   set_numbered   [4];
  logic [PASID_W-1:0] pasid_numbered [4];
  logic [PAGE_W-1:0]  page_numbered  [4];
  logic [PPN_W-1:0]   ppn_numbered   [4];
  perm_t              perm_numbered  [4];

  for (genvar n = 0; n < 4; n++) begin : gen_by_number
    localparam int ENTRY = (n < FORWARDS) ? n : n - 2;

    assign way_numbered[n]   = forward_way[ENTRY];
    assign set_numbered[n]   = forward_set[ENTRY];
    assign pasid_numbered[n] = forward_pasid[ENTRY];
    assign page_numbered[n]  = forward_page[ENTRY];
    assign ppn_numbered[n]   = forward_ppn[ENTRY];
    assign perm_numbered[n]  = forward_perm[ENTRY];
  end

  // --------------------------------------------------------------------------
  // SRAM controls, registered at the end of IN
  // --------------------------------------------------------------------------

  logic [CACHE_WAYS-1:0] inv_mask;
  logic [CACHE_WAYS-1:0] way_enable;
  logic [CACHE_WAYS-1:0] way_write;
  logic [SET_W-1:0]      way_address;
  logic                  write_fill;
  logic [1:0]            write_index;

  logic [CACHE_WAYS-1:0] fill_onehot;
  logic [CACHE_WAYS-1:0] next_enable;
  logic [CACHE_WAYS-1:0] next_write;
  logic [SET_W-1:0]      next_address;
  logic                  fill_ready;

  assign fill_ready  = in_fill & created_last;
  assign fill_onehot = CACHE_WAYS'(1) << way_numbered[created_index];

  always_comb begin
    next_enable  = '0;
    next_write   = '0;
    next_address = in_set;
    if (in_read) begin
      next_enable = '1;
    end
    if (fill_ready) begin
      next_enable  = fill_onehot;
      next_write   = fill_onehot;
      next_address = set_numbered[created_index];
    end
    if (in_clear) begin
      next_enable = inv_mask;
      next_write  = inv_mask;
    end
    if (in_clear_all) begin
      next_enable = '1;
      next_write  = '1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      way_enable <= '0;
      way_write  <= '0;
      write_fill <= 1'b0;
    end else begin
      way_enable <= next_enable;
      way_write  <= next_write;
      write_fill <= fill_ready;
    end
  end

  always_ff @(posedge clk) begin
    way_address <= next_address;
    write_index <= created_index;
  end

  // Clears write an all-zero word
  logic [127:0] write_data;

  assign write_data = write_fill ? {9'd0, 1'b1, pasid_numbered[write_index],
                                    page_numbered[write_index][PAGE_W-1:SET_W],
                                    ppn_numbered[write_index], perm_numbered[write_index]}
                                 : 128'd0;

  // --------------------------------------------------------------------------
  // Ways
  // --------------------------------------------------------------------------

  logic                  cmp_compare;
  logic [CACHE_WAYS-1:0] way_hit;
  logic [CACHE_WAYS-1:0] way_valid;
  logic [PPN_W-1:0]      way_ppn  [CACHE_WAYS];
  perm_t                 way_perm [CACHE_WAYS];

  assign cmp_compare = cmp_lookup | cmp_probe | cmp_inv;

  for (genvar w = 0; w < CACHE_WAYS; w++) begin : gen_way
    odp_cache_way u_way (
      .clk           (clk),
      .reset_n       (reset_n),
      .enable        (way_enable[w]),
      .write         (way_write[w]),
      .address       (way_address),
      .write_data    (write_data),
      .compare       (cmp_compare),
      .compare_pasid (cmp_pasid),
      .compare_tag   (cmp_page[PAGE_W-1:SET_W]),
      .hit           (way_hit[w]),
      .entry_valid   (way_valid[w]),
      .ppn           (way_ppn[w]),
      .perm          (way_perm[w])
    );
  end

  // --------------------------------------------------------------------------
  // Forwarding compare at CMP
  // --------------------------------------------------------------------------

  logic [FORWARDS-1:0] forward_match;
  logic                sel_patch_match;
  logic                forward_hit_next;
  logic [PPN_W-1:0]    forward_hit_ppn_next;
  perm_t               forward_hit_perm_next;
  logic [2:0]          forward_hit_way_next;

  always_comb begin
    for (int i = 0; i < FORWARDS; i++) begin
      forward_match[i] = forward_valid[i] & (forward_pasid[i] == cmp_pasid) &
                         (forward_page[i] == cmp_page);
    end
    sel_patch_match = sel_probe & sel_probe_success & (sel_pasid == cmp_pasid) &
                      (sel_page == cmp_page);
  end

  // At most one entry or the probe at SEL matches, because a second fill of
  // a page needs a new ATS request, which takes far longer than an entry
  // lives, so the matches are ORed.
  always_comb begin
    forward_hit_next      = |forward_match;
    forward_hit_ppn_next  = '0;
    forward_hit_perm_next = '0;
    forward_hit_way_next  = '0;
    for (int i = 0; i < FORWARDS; i++) begin
      forward_hit_ppn_next  = forward_hit_ppn_next | ({PPN_W{forward_match[i]}} & forward_ppn[i]);
      forward_hit_perm_next = forward_hit_perm_next | ({2{forward_match[i]}} & forward_perm[i]);
      forward_hit_way_next  = forward_hit_way_next | ({3{forward_match[i]}} & forward_way[i]);
    end
    if (sel_patch_match) begin
      forward_hit_next      = 1'b1;
      forward_hit_ppn_next  = sel_fill_ppn;
      forward_hit_perm_next = sel_fill_perm;
      forward_hit_way_next  = fill_way;
    end
  end

  logic        forward_hit;
  logic        forward_hit_patch;
  logic [PPN_W-1:0] forward_hit_ppn;
  perm_t       forward_hit_perm;
  logic [2:0]  forward_hit_way;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      forward_hit       <= 1'b0;
      forward_hit_patch <= 1'b0;
    end else begin
      forward_hit       <= (cmp_lookup | cmp_probe) & forward_hit_next;
      forward_hit_patch <= sel_patch_match & ~(|forward_match);
    end
  end

  always_ff @(posedge clk) begin
    forward_hit_ppn  <= forward_hit_ppn_next;
    forward_hit_perm <= forward_hit_perm_next;
    forward_hit_way  <= forward_hit_way_next;
  end

  // --------------------------------------------------------------------------
  // Way select at SEL
  // --------------------------------------------------------------------------

  // A patched hit stands only if the probe at SEL really made its entry, as
  // an invalidation may have marked its tracker entry stale.
  logic             forward_hit_final;
  logic             way_hit_any;
  logic [2:0]       way_hit_index;
  logic [PPN_W-1:0] way_hit_ppn;
  perm_t            way_hit_perm;
  logic [2:0]       hit_way;

  assign forward_hit_final = forward_hit & (~forward_hit_patch | created_last);
  assign way_hit_any       = |way_hit;
  assign way_hit_index     = encode_way(way_hit);

  always_comb begin
    way_hit_ppn  = '0;
    way_hit_perm = '0;
    for (int w = 0; w < CACHE_WAYS; w++) begin
      way_hit_ppn  = way_hit_ppn | ({PPN_W{way_hit[w]}} & way_ppn[w]);
      way_hit_perm = way_hit_perm | ({2{way_hit[w]}} & way_perm[w]);
    end
  end

  assign sel_hit  = forward_hit_final | way_hit_any;
  assign sel_ppn  = forward_hit_final ? forward_hit_ppn : way_hit_ppn;
  assign sel_perm = forward_hit_final ? forward_hit_perm : way_hit_perm;
  assign hit_way  = forward_hit_final ? forward_hit_way : way_hit_index;

  // --------------------------------------------------------------------------
  // PLRU table
  // --------------------------------------------------------------------------

  // The table has no reset; the initialization sweep clears every set
  // before the first lookup.
  logic [6:0] plru_table [CACHE_SETS];
  logic [6:0] rd_plru;
  logic [6:0] cmp_plru;
  logic [6:0] sel_plru_loaded;
  logic [6:0] sel_plru;
  logic       sel_set_as_ord;
  logic [6:0] ord_plru;
  logic [6:0] ord_plru_next;
  logic       ord_touch;
  logic       ord_clear;
  logic [2:0] ord_way;
  logic       plru_write;
  logic [6:0] plru_write_value;

  assign plru_write       = ord_touch | ord_clear;
  assign plru_write_value = ord_clear ? 7'd0 : plru_touch(ord_plru, ord_way);

  always_ff @(posedge clk) begin
    if (plru_write) begin
      plru_table[ord_set] <= plru_write_value;
    end
  end

  // Every stage takes the value written at ORD for its set in the same edge
  always_ff @(posedge clk) begin
    rd_plru         <= (plru_write && (ord_set == in_set))  ? plru_write_value : plru_table[in_set];
    cmp_plru        <= (plru_write && (ord_set == rd_set))  ? plru_write_value : rd_plru;
    sel_plru_loaded <= (plru_write && (ord_set == cmp_set)) ? plru_write_value : cmp_plru;
    ord_plru        <= ord_plru_next;
    sel_set_as_ord  <= (cmp_set == sel_set);
  end

  // The fill victim at SEL must see the ORD write of the same cycle. The
  // victim reads only the root and the half that this write leaves alone, so
  // those bits come straight from the ORD registers, which keeps the victim
  // off the write value that drives the whole table. The set compare is made
  // a cycle early.
  logic [6:0] plru_ahead;

  assign plru_ahead    = ord_clear ? 7'd0 : {ord_plru[6:1], ~ord_way[2]};
  assign sel_plru      = (plru_write && sel_set_as_ord) ? plru_ahead : sel_plru_loaded;
  assign ord_plru_next = (plru_write && sel_set_as_ord) ? plru_write_value : sel_plru_loaded;

  // --------------------------------------------------------------------------
  // Fill way and PLRU update at SEL
  // --------------------------------------------------------------------------

  logic [CACHE_WAYS-1:0] claimed;
  logic [CACHE_WAYS-1:0] open_ways;
  logic [CACHE_WAYS-1:0] free_ways;
  logic [2:0]            victim;
  logic [2:0]            plru_way;

  always_comb begin
    claimed = '0;
    for (int i = 0; i < FORWARDS; i++) begin
      if (forward_valid[i] && (forward_set[i] == sel_set)) begin
        claimed[forward_way[i]] = 1'b1;
      end
    end
  end

  assign open_ways = ~claimed;
  assign free_ways = ~way_valid & open_ways;
  assign plru_way  = plru_victim(sel_plru);

  always_comb begin
    victim = plru_way;
    if (claimed[plru_way]) begin
      for (int w = CACHE_WAYS - 1; w >= 0; w--) begin
        if (open_ways[w]) begin
          victim = w[2:0];
        end
      end
    end
    if (|free_ways) begin
      victim = 3'd0;
      for (int w = CACHE_WAYS - 1; w >= 0; w--) begin
        if (free_ways[w]) begin
          victim = w[2:0];
        end
      end
    end
  end

  // A page already present, in a way or in a fill on its way, is refreshed
  // in place, so it is never held twice.
  assign fill_way = (forward_hit_final || way_hit_any) ? hit_way : victim;
  assign create   = sel_probe & sel_fill;

  logic sel_plru_clear;
  logic cmp_plru_clear;
  logic rd_plru_clear;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rd_plru_clear  <= 1'b0;
      cmp_plru_clear <= 1'b0;
      sel_plru_clear <= 1'b0;
      ord_clear      <= 1'b0;
      ord_touch      <= 1'b0;
    end else begin
      rd_plru_clear  <= in_plru_clear;
      cmp_plru_clear <= rd_plru_clear;
      sel_plru_clear <= cmp_plru_clear;
      ord_clear      <= sel_plru_clear;
      ord_touch      <= (sel_lookup & sel_hit) | create;
    end
  end

  always_ff @(posedge clk) begin
    ord_way <= create ? fill_way : hit_way;
  end

  // --------------------------------------------------------------------------
  // Invalidation way mask
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      inv_mask <= '0;
    end else if (sel_inv) begin
      inv_mask <= way_hit;
    end
  end

  // --------------------------------------------------------------------------
  // Clock enable
  // --------------------------------------------------------------------------

  assign busy = ~reset_n | in_read | in_fill | in_clear | in_clear_all | in_plru_clear |
                rd_busy | cmp_busy | sel_lookup | sel_probe | sel_inv | sel_plru_clear |
                ord_touch | ord_clear | (|forward_valid) | forward_hit;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  way_onehot : assert property (@(posedge clk) disable iff (!reset_n)
    ((way_hit & (way_hit - 1'b1)) == '0));

  victim_open : assert property (@(posedge clk) disable iff (!reset_n)
    !(create && !forward_hit_final && !way_hit_any && claimed[fill_way]));

  // Held only at a fill probe, since the PLRU table and its stage registers
  // have no reset and stay unknown in four-state simulation until the
  // initialization sweep has passed.
  victim_ahead : assert property (@(posedge clk) disable iff (!reset_n)
    sel_probe |-> (plru_victim(sel_plru) == plru_victim(ord_plru_next)));

  forward_single : assert property (@(posedge clk) disable iff (!reset_n)
    ((forward_match & (forward_match - 1'b1)) == '0) && !(sel_patch_match && (|forward_match)));

endmodule
