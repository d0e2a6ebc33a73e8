// ============================================================================
// sneffels_odp_tb.sv : self-checking testbench of the top level
// ============================================================================

`timescale 1ns/1ps

module sneffels_odp_tb;

  import sneffels_odp_pkg::*;
  import odp_reference_pkg::*;
  import odp_hub_pkg::*;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  real  core_period = 1.0;
  real  csr_period  = 10.0;
  logic core_clk    = 1'b0;
  logic csr_clk     = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.0;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // The register clock starts at an odd phase so that its edges never meet
  // the core clock's.
  initial begin
    #(3.37);
    forever #(csr_period / 2.0) csr_clk = ~csr_clk;
  end

  always @(posedge csr_clk) csr_edges++;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  logic                    core_rst_n        = 1'b1;
  logic                    csr_rst_n         = 1'b1;
  logic                    dma_req_valid     = 1'b0;
  logic                    dma_req_ready;
  logic [127:0]            dma_req_data      = '0;
  logic                    dma_rsp_valid;
  logic [83:0]             dma_rsp_data;
  logic                    ats_req_valid;
  logic                    ats_req_ready     = 1'b0;
  logic [ATS_TAG_W-1:0]    ats_req_tag;
  logic [PASID_W-1:0]      ats_req_pasid;
  logic [PAGE_W-1:0]       ats_req_page;
  logic                    ats_req_write;
  logic                    ats_cpl_valid     = 1'b0;
  logic                    ats_cpl_ready;
  logic [ATS_TAG_W-1:0]    ats_cpl_tag       = '0;
  logic [PASID_W-1:0]      ats_cpl_pasid     = '0;
  logic [PAGE_W-1:0]       ats_cpl_page      = '0;
  logic [PPN_W-1:0]        ats_cpl_ppn       = '0;
  logic [1:0]              ats_cpl_perm      = '0;
  logic [1:0]              ats_cpl_status    = '0;
  logic                    ats_inv_valid     = 1'b0;
  logic                    ats_inv_ready;
  logic [PASID_W-1:0]      ats_inv_pasid     = '0;
  logic [PAGE_W-1:0]       ats_inv_page      = '0;
  logic                    ats_inv_all_pages = 1'b0;
  logic                    ats_inv_done;
  logic                    pri_req_valid;
  logic                    pri_req_ready     = 1'b0;
  logic [PRG_INDEX_W-1:0]  pri_req_index;
  logic [PASID_W-1:0]      pri_req_pasid;
  logic [PAGE_W-1:0]       pri_req_page;
  logic                    pri_req_write;
  logic                    pri_rsp_valid     = 1'b0;
  logic                    pri_rsp_ready;
  logic [PRG_INDEX_W-1:0]  pri_rsp_index     = '0;
  logic [1:0]              pri_rsp_status    = '0;
  logic                    csr_req           = 1'b0;
  logic                    csr_ack;
  logic                    csr_write         = 1'b0;
  logic [CSR_ADDR_W-1:0]   csr_addr          = '0;
  logic [CSR_DATA_W-1:0]   csr_wdata         = '0;
  logic [CSR_DATA_W-1:0]   csr_rdata;
  logic                    scan_en           = 1'b0;
  logic [SCAN_CHAINS-1:0]  scan_in           = '0;
  logic [SCAN_CHAINS-1:0]  scan_out;

  sneffels_odp dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .csr_clk           (csr_clk),
    .csr_rst_n         (csr_rst_n),
    .dma_req_valid     (dma_req_valid),
    .dma_req_ready     (dma_req_ready),
    .dma_req_data      (dma_req_data),
    .dma_rsp_valid     (dma_rsp_valid),
    .dma_rsp_data      (dma_rsp_data),
    .ats_req_valid     (ats_req_valid),
    .ats_req_ready     (ats_req_ready),
    .ats_req_tag       (ats_req_tag),
    .ats_req_pasid     (ats_req_pasid),
    .ats_req_page      (ats_req_page),
    .ats_req_write     (ats_req_write),
    .ats_cpl_valid     (ats_cpl_valid),
    .ats_cpl_ready     (ats_cpl_ready),
    .ats_cpl_tag       (ats_cpl_tag),
    .ats_cpl_pasid     (ats_cpl_pasid),
    .ats_cpl_page      (ats_cpl_page),
    .ats_cpl_ppn       (ats_cpl_ppn),
    .ats_cpl_perm      (ats_cpl_perm),
    .ats_cpl_status    (ats_cpl_status),
    .ats_inv_valid     (ats_inv_valid),
    .ats_inv_ready     (ats_inv_ready),
    .ats_inv_pasid     (ats_inv_pasid),
    .ats_inv_page      (ats_inv_page),
    .ats_inv_all_pages (ats_inv_all_pages),
    .ats_inv_done      (ats_inv_done),
    .pri_req_valid     (pri_req_valid),
    .pri_req_ready     (pri_req_ready),
    .pri_req_index     (pri_req_index),
    .pri_req_pasid     (pri_req_pasid),
    .pri_req_page      (pri_req_page),
    .pri_req_write     (pri_req_write),
    .pri_rsp_valid     (pri_rsp_valid),
    .pri_rsp_ready     (pri_rsp_ready),
    .pri_rsp_index     (pri_rsp_index),
    .pri_rsp_status    (pri_rsp_status),
    .csr_req           (csr_req),
    .csr_ack           (csr_ack),
    .csr_write         (csr_write),
    .csr_addr          (csr_addr),
    .csr_wdata         (csr_wdata),
    .csr_rdata         (csr_rdata),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // --------------------------------------------------------------------------
  // Bench state
  // --------------------------------------------------------------------------

  odp_reference_model model;
  odp_hub_model       hub;
  string              test_name;
  string              inject;
  event               cycle_done;
  bit                 models_ready;

  longint             edge_count;
  request_record      drive_queue[$];
  bit                 tag_busy[int];
  int                 next_tag;
  int unsigned        next_id;

  // Core reset and initialization, as seen at the ports
  localparam longint  INIT_LIMIT = 600;
  bit                 reset_seen;
  bit                 in_core_reset;
  bit                 init_done;
  longint             release_edge;
  longint             init_edge;
  longint             request_ready_edge;
  logic [3:0]         ready_risen;
  bit                 count_enabled = 1;
  realtime            csr_reset_released;
  longint             csr_edges;
  longint             csr_release_edge;
  bit                 csr_after_reset;


  // Request stability on the block's own valid outputs
  bit                 ats_req_pending;
  ats_req_t           ats_req_last;
  bit                 pri_req_pending;
  pri_req_t           pri_req_last;

  // Statistics of the workload window
  longint             accepted_total;
  longint             stall_total;
  longint             offered_total;

  // Prefetch address-space watch
  bit                 watch_on;
  logic [PASID_W-1:0] watch_pasid;
  logic [PAGE_W-1:0]  watch_low;
  logic [PAGE_W-1:0]  watch_high;

  // Requests answered, in order, for directed order checks
  request_record      answer_log[$];
  bit                 answer_log_on;

  // --------------------------------------------------------------------------
  // Failure, finish and watchdog
  // --------------------------------------------------------------------------

  task automatic finish_run();
    model.cache.flush(edge_count + 1);
    model.cache.report();
    $display("SUMMARY test %s: %0d accepted, %0d answered, %0d hits checked, %0d ATS requests, %0d page requests, %0d checks failed",
             test_name, accepted_total, model.answered_requests, model.hits_checked,
             hub.ats_taken, hub.pri_taken, model.errors);
    if (model.worst_hit > 0) $display("FIGURE hit_latency_cycles %0d", model.worst_hit);
    if (model.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d checks failed in test %s", model.errors, test_name);
    $finish(0);
  endtask

  task automatic fatal(string message);
    model.fail(message);
    model.show_outstanding();
    finish_run();
  endtask

  // About four times the longest run, so that a hung run ends in seconds
  initial begin : watchdog
    longint limit_ns;
    if (!$value$plusargs("watchdog_ns=%d", limit_ns)) limit_ns = 150_000;
    #(limit_ns * 1.0);
    fatal($sformatf("watchdog expired after %0d ns", limit_ns));
  end

  // --------------------------------------------------------------------------
  // Requests
  // --------------------------------------------------------------------------

  function automatic logic [PAGE_W-1:0] page_in(int kind, longint index);
    return {kind[3:0], index[47:0]};
  endfunction

  function automatic page_key_t key_of(logic [PASID_W-1:0] pasid, logic [PAGE_W-1:0] page);
    return make_key(pasid, page);
  endfunction

  function automatic int take_tag();
    while (tag_busy.exists(next_tag)) next_tag = (next_tag + 1) % 65536;
    tag_busy[next_tag] = 1;
    take_tag = next_tag;
    next_tag = (next_tag + 1) % 65536;
  endfunction

  function automatic request_record send(int slot, logic [PASID_W-1:0] pasid, logic [VA_W-1:0] va,
                                         int length = 64, bit write = 0, int expected = -1,
                                         logic [4:0] reserved = 5'd0);
    request_record record = new();
    record.id = next_id++;
    record.word.slot = slot[SLOT_W-1:0];
    record.word.pasid = pasid;
    record.word.va = va;
    record.word.length = length[LENGTH_W-1:0];
    record.word.tag = take_tag();
    record.word.write = write;
    record.word.reserved = reserved;
    record.expected = expected;
    drive_queue.push_back(record);
    return record;
  endfunction

  function automatic request_record send_page(int slot, logic [PASID_W-1:0] pasid, logic [PAGE_W-1:0] page,
                                              bit write = 0, int expected = -1);
    logic [11:0] offset = 12'($urandom_range(63) * 64);
    return send(slot, pasid, {page, offset}, 64, write, expected);
  endfunction

  // --------------------------------------------------------------------------
  // Random traffic
  // --------------------------------------------------------------------------

  typedef enum int {
    MIX_HIT, MIX_STREAM, MIX_FRESH, MIX_FAULT, MIX_REFUSED, MIX_BROKEN, MIX_READ_ONLY,
    MIX_MALFORMED, MIX_TAKEN_BACK, MIX_FLAKY, MIX_POOL, MIX_KINDS
  } mix_e;

  bit                 traffic_on;
  int                 offer_pct = 100;
  int                 mix_weight[MIX_KINDS];
  int                 slot_low = 0;
  int                 slot_high = 63;
  int                 write_pct = 25;
  logic [PASID_W-1:0] traffic_pasid = 20'h00100;
  logic [PAGE_W-1:0]  hot_pages[$];
  logic [PASID_W-1:0] hot_pasid = 20'h00100;
  logic [PAGE_W-1:0]  pool_pages[$];
  longint             fresh_counter;
  longint             traffic_limit = -1;     // requests still to generate, -1 for no limit
  bit                 slot_owned_faults;      // fault pages carry their slot, for order evidence

  // Streams
  int                 stream_count;
  int                 stream_slot[64];
  logic [PASID_W-1:0] stream_pasid[64];
  logic [VA_W-1:0]    stream_va[64];
  longint             stream_step[64];
  int                 stream_left[64];

  function automatic void clear_mix();
    foreach (mix_weight[i]) mix_weight[i] = 0;
  endfunction

  function automatic int random_slot();
    return $urandom_range(slot_high, slot_low);
  endfunction

  function automatic void add_stream(int slot, logic [PASID_W-1:0] pasid, logic [VA_W-1:0] start,
                                     longint step, int requests);
    stream_slot[stream_count] = slot;
    stream_pasid[stream_count] = pasid;
    stream_va[stream_count] = start;
    stream_step[stream_count] = step;
    stream_left[stream_count] = requests;
    stream_count++;
  endfunction

  function automatic bit stream_request();
    int tries = 0;
    int chosen;
    if (stream_count == 0) return 0;
    chosen = $urandom_range(stream_count - 1);
    while (stream_left[chosen] == 0 && tries < stream_count) begin
      chosen = (chosen + 1) % stream_count;
      tries++;
    end
    if (stream_left[chosen] == 0) return 0;
    void'(send(stream_slot[chosen], stream_pasid[chosen], stream_va[chosen], 64, 0));
    stream_va[chosen] = stream_va[chosen] + stream_step[chosen];
    if (stream_left[chosen] > 0) stream_left[chosen]--;
    return 1;
  endfunction

  function automatic logic [PAGE_W-1:0] fresh_page(int kind, int slot);
    fresh_counter++;
    if (slot_owned_faults) return {kind[3:0], 8'h00, slot[11:0], fresh_counter[27:0]};
    return page_in(kind, 48'h0001_0000_0000 + fresh_counter);
  endfunction

  function automatic void random_request();
    int total = 0;
    int pick;
    int kind;
    int slot = random_slot();
    bit write = ($urandom_range(99) < write_pct);
    logic [PAGE_W-1:0] page;
    foreach (mix_weight[i]) total += mix_weight[i];
    if (total == 0) return;
    pick = $urandom_range(total - 1);
    for (kind = 0; kind < MIX_KINDS; kind++) begin
      if (pick < mix_weight[kind]) break;
      pick -= mix_weight[kind];
    end
    case (kind)
      MIX_HIT: begin
        if (hot_pages.size() == 0) return;
        void'(send_page(slot, hot_pasid, hot_pages[$urandom_range(hot_pages.size() - 1)], write));
      end
      MIX_POOL: begin
        if (pool_pages.size() == 0) return;
        void'(send_page(slot, traffic_pasid, pool_pages[$urandom_range(pool_pages.size() - 1)], write));
      end
      MIX_STREAM: void'(stream_request());
      MIX_FRESH: void'(send_page(slot, traffic_pasid, fresh_page(PAGE_READ_WRITE, slot), write));
      MIX_FAULT: void'(send_page(slot, traffic_pasid, fresh_page(PAGE_ON_DEMAND, slot), write));
      MIX_REFUSED: void'(send_page(slot, traffic_pasid, fresh_page(PAGE_REFUSED, slot), write));
      MIX_BROKEN: void'(send_page(slot, traffic_pasid, page_in(PAGE_BROKEN, $urandom_range(15)), write));
      MIX_READ_ONLY: void'(send_page(slot, traffic_pasid, page_in(PAGE_READ_ONLY, $urandom_range(31)), write));
      MIX_TAKEN_BACK: void'(send_page(slot, traffic_pasid, fresh_page(PAGE_TAKEN_BACK, slot), write));
      MIX_FLAKY: void'(send_page(slot, traffic_pasid, fresh_page(PAGE_FLAKY, slot), write));
      MIX_MALFORMED: begin
        case ($urandom_range(2))
          0: void'(send(slot, traffic_pasid, {page_in(0, 5), 12'h100}, 64, write, -1, 5'(1 << $urandom_range(4))));
          1: void'(send(slot, traffic_pasid, {page_in(0, 5), 12'h100}, 0, write));
          default: void'(send(slot, traffic_pasid, {page_in(0, 5), 12'hF80}, 256, write));
        endcase
      end
      default: ;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Drive, a tenth of a cycle after each rising edge
  // --------------------------------------------------------------------------

  // Inputs change after the edge, never at it, so that no simulator lets the
  // block sample a new value at the edge that produced it.

  task automatic drive_inputs();
    if (traffic_on && drive_queue.size() == 0 && traffic_limit != 0 &&
        $urandom_range(99) < offer_pct) begin
      random_request();
      if (traffic_limit > 0) traffic_limit--;
    end

    if (drive_queue.size() != 0) begin
      dma_req_valid = 1'b1;
      dma_req_data = drive_queue[0].word;
    end else begin
      dma_req_valid = 1'b0;
      dma_req_data = {$urandom, $urandom, $urandom, $urandom};
    end

    hub.plan(edge_count);
    ats_req_ready = hub.ats_req_ready;
    pri_req_ready = hub.pri_req_ready;

    if (hub.cpl_now != null) begin
      ats_cpl_valid = 1'b1;
      ats_cpl_tag = hub.cpl_now.tag;
      ats_cpl_pasid = hub.cpl_now.key[PASID_W+PAGE_W-1:PAGE_W];
      ats_cpl_page = hub.cpl_now.key[PAGE_W-1:0];
      ats_cpl_ppn = hub.cpl_now.ppn;
      ats_cpl_perm = hub.cpl_now.perm;
      ats_cpl_status = hub.cpl_now.status;
    end else begin
      ats_cpl_valid = 1'b0;
    end

    if (hub.rsp_now != null) begin
      pri_rsp_valid = 1'b1;
      pri_rsp_index = hub.rsp_now.index;
      pri_rsp_status = hub.rsp_now.status;
    end else begin
      pri_rsp_valid = 1'b0;
    end

    if (hub.inv_now != null) begin
      ats_inv_valid = 1'b1;
      ats_inv_all_pages = hub.inv_now.all_pages;
      ats_inv_pasid = hub.inv_now.key[PASID_W+PAGE_W-1:PAGE_W];
      ats_inv_page = hub.inv_now.key[PAGE_W-1:0];
    end else begin
      ats_inv_valid = 1'b0;
    end
  endtask

  // --------------------------------------------------------------------------
  // Sample, half a cycle before the edge named now
  // --------------------------------------------------------------------------

  function automatic void core_reset_seen();
    foreach (drive_queue[i]) drive_queue[i].dropped = 0;
    model.core_reset();
    hub.core_reset();
    tag_busy.delete();
    foreach (drive_queue[i]) tag_busy[drive_queue[i].word.tag] = 1;
    ats_req_pending = 0;
    pri_req_pending = 0;
    count_enabled = 1;
  endfunction

  // Port trace for failure analysis: +trace=FIRST:LAST edges
  bit     trace_on;
  longint trace_from;
  longint trace_to;

  initial begin
    string range;
    if ($value$plusargs("trace=%s", range)) begin
      trace_on = 1;
      void'($sscanf(range, "%d:%d", trace_from, trace_to));
    end
  end

  function automatic void trace_edge(longint now);
    string line = $sformatf("TRACE %0d rst %b rdy %b%b%b%b", now, core_rst_n, dma_req_ready,
                            ats_cpl_ready, ats_inv_ready, pri_rsp_ready);
    if (dma_req_valid && dma_req_ready) begin
      dma_req_t word = dma_req_data;
      line = {line, $sformatf(" | req slot %0d tag %04h va %016h len %0d w %b", word.slot, word.tag,
                              word.va, word.length, word.write)};
    end
    if (dma_rsp_valid) begin
      dma_rsp_t word = dma_rsp_data;
      line = {line, $sformatf(" | rsp tag %04h st %0d pa %016h perm %b", word.tag, word.status, word.pa, word.perm)};
    end
    if (ats_req_valid && ats_req_ready)
      line = {line, $sformatf(" | ats_req tag %0d %05h:%013h w %b", ats_req_tag, ats_req_pasid, ats_req_page, ats_req_write)};
    if (ats_cpl_valid && ats_cpl_ready)
      line = {line, $sformatf(" | ats_cpl tag %0d %05h:%013h ppn %013h perm %b st %0d", ats_cpl_tag, ats_cpl_pasid,
                              ats_cpl_page, ats_cpl_ppn, ats_cpl_perm, ats_cpl_status)};
    if (ats_inv_valid && ats_inv_ready)
      line = {line, $sformatf(" | inv all %b %05h:%013h", ats_inv_all_pages, ats_inv_pasid, ats_inv_page)};
    if (ats_inv_done) line = {line, " | inv_done"};
    if (pri_req_valid && pri_req_ready)
      line = {line, $sformatf(" | pri_req idx %03h %05h:%013h w %b", pri_req_index, pri_req_pasid, pri_req_page, pri_req_write)};
    if (pri_rsp_valid && pri_rsp_ready)
      line = {line, $sformatf(" | pri_rsp idx %03h st %0d", pri_rsp_index, pri_rsp_status)};
    $display("%s", line);
  endfunction

  task automatic sample_ports(longint now);
    logic [7:0] controls;
    bit         injected_dropped;
    model.now = now;
    controls = {dma_req_ready, dma_rsp_valid, ats_req_valid, ats_cpl_ready,
                ats_inv_ready, ats_inv_done, pri_req_valid, pri_rsp_ready};
    if (trace_on && now >= trace_from && now <= trace_to) trace_edge(now);

    // Core reset: every valid and ready output low from the moment it falls
    if (core_rst_n !== 1'b1) begin
      if (!in_core_reset) begin
        in_core_reset = 1;
        reset_seen = 1;
        init_done = 0;
        ready_risen = '0;
        core_reset_seen();
      end
      if (controls !== 8'h00) begin
        model.fail($sformatf("valid and ready outputs %08b in core reset, expected all low", controls));
      end
      return;
    end
    if (in_core_reset) begin
      in_core_reset = 0;
      release_edge = now;
    end
    if (!reset_seen) return;

    if ($isunknown(controls)) begin
      model.fail($sformatf("control outputs unknown after reset: %08b", controls));
      return;
    end

    // Initialization sweep. Each inbound ready rises on its own, within the
    // interface's bound, and a transfer at its first high edge is taken.
    if (!init_done) begin
      logic [3:0] inbound = {dma_req_ready, ats_cpl_ready, ats_inv_ready, pri_rsp_ready};
      if (inbound[3] && !ready_risen[3]) request_ready_edge = now;
      if ((ready_risen[2] && !ats_cpl_ready) || (ready_risen[0] && !pri_rsp_ready)) begin
        model.fail("ats_cpl_ready or pri_rsp_ready fell during initialization");
      end
      ready_risen |= inbound;
      if (ready_risen == 4'b1111) begin
        init_done = 1;
        init_edge = now;
      end else if (now - release_edge == INIT_LIMIT) begin
        model.fail($sformatf("only inbound readies %04b up %0d cycles after core reset",
                             ready_risen, INIT_LIMIT));
      end
      if (ready_risen == 4'b0000 && (dma_rsp_valid || ats_req_valid || pri_req_valid || ats_inv_done)) begin
        model.fail("output transfer during initialization");
      end
      if (ready_risen == 4'b0000) return;
    end
    if (init_done && (ats_cpl_ready !== 1'b1 || pri_rsp_ready !== 1'b1)) begin
      model.fail("ats_cpl_ready or pri_rsp_ready low after initialization");
    end

    // Valid outputs keep their data until taken
    if (ats_req_pending && (!ats_req_valid ||
        ats_req_last != {ats_req_write, ats_req_page, ats_req_pasid, ats_req_tag})) begin
      model.fail("ATS request withdrawn or changed before it was taken");
    end
    ats_req_pending = ats_req_valid && !ats_req_ready;
    ats_req_last = {ats_req_write, ats_req_page, ats_req_pasid, ats_req_tag};
    if (pri_req_pending && (!pri_req_valid ||
        pri_req_last != {pri_req_write, pri_req_page, pri_req_pasid, pri_req_index})) begin
      model.fail("page request withdrawn or changed before it was taken");
    end
    pri_req_pending = pri_req_valid && !pri_req_ready;
    pri_req_last = {pri_req_write, pri_req_page, pri_req_pasid, pri_req_index};

    // Invalidation handshake
    if (model.inv_open && ats_inv_ready) begin
      model.fail("ats_inv_ready high while an invalidation is outstanding");
    end
    if (ats_inv_done) begin
      model.inv_done();
      hub.inv_done(now);
    end

    // Responses
    if (dma_rsp_valid) begin
      dma_rsp_t response = dma_rsp_data;
      if ($isunknown(dma_rsp_data)) model.fail("dma_rsp_data unknown while valid");
      if (model.by_tag.exists(response.tag)) begin
        request_record record = model.by_tag[response.tag];
        model.respond(response);
        tag_busy.delete(response.tag);
        if (answer_log_on) answer_log.push_back(record);
      end else begin
        model.respond(response);
      end
    end

    // ATS completions
    if (ats_cpl_valid && ats_cpl_ready) begin
      if (hub.cpl_now == null) begin
        model.fail("bench lost its ATS completion");
      end else if (hub.cpl_now.injected) begin
        injected_dropped = 1;
      end else begin
        model.ats_completion(hub.cpl_now.tag, hub.cpl_now.key, hub.cpl_now.ppn, hub.cpl_now.perm,
                             hub.cpl_now.status, hub.cpl_now.sent);
      end
      hub.cpl_now = null;
    end

    // ATS requests
    if (ats_req_valid && ats_req_ready) begin
      page_key_t key = key_of(ats_req_pasid, ats_req_page);
      if ($isunknown({ats_req_tag, ats_req_pasid, ats_req_page, ats_req_write})) begin
        model.fail("ATS request fields unknown while valid");
      end
      model.ats_request(ats_req_tag, key, ats_req_write);
      hub.take_ats_request(ats_req_tag, key, ats_req_write, now);
      if (watch_on && ats_req_pasid == watch_pasid &&
          (ats_req_page < watch_low || ats_req_page > watch_high)) begin
        model.fail($sformatf("prefetch of page %013h outside the stream's end of the address space", ats_req_page));
      end
    end

    // Page responses
    if (pri_rsp_valid && pri_rsp_ready) begin
      if (hub.rsp_now == null) begin
        model.fail("bench lost its page response");
      end else if (hub.rsp_now.injected) begin
        injected_dropped = 1;
        hub.rsp_now = null;
      end else begin
        model.pri_response(hub.rsp_now.key, hub.rsp_now.status);
        hub.rsp_now = null;
      end
    end
    // Two drops at one edge count once
    if (injected_dropped && count_enabled) model.expect_count.protocol_errors++;

    // Page requests
    if (pri_req_valid && pri_req_ready) begin
      page_key_t key = key_of(pri_req_pasid, pri_req_page);
      if ($isunknown({pri_req_index, pri_req_pasid, pri_req_page, pri_req_write})) begin
        model.fail("page request fields unknown while valid");
      end
      model.pri_request(pri_req_index, key, pri_req_write);
      hub.take_pri_request(pri_req_index, key, pri_req_write, now);
    end

    // Invalidation taken
    if (ats_inv_valid && ats_inv_ready) begin
      model.inv_accept(ats_inv_all_pages, key_of(ats_inv_pasid, ats_inv_page));
      hub.inv_accepted();
    end

    // Request taken
    if (dma_req_valid && dma_req_ready) begin
      request_record record = drive_queue.pop_front();
      model.accept(record);
      accepted_total++;
    end
    if (dma_req_valid) offered_total++;
    if (init_done) model.ready_edge(dma_req_ready);
    if (!dma_req_ready) begin
      stall_total++;
      if (count_enabled) model.expect_count.stall_cycles++;
    end

    model.end_of_edge();
  endtask

  initial begin : main_loop
    wait (models_ready);
    forever begin
      @(posedge core_clk);
      edge_count++;
      #(core_period * 0.1);
      drive_inputs();
      @(negedge core_clk);
      sample_ports(edge_count + 1);
      -> cycle_done;
    end
  end

  // Requests accepted up to each edge
  longint accepted_at[longint];

  always @(cycle_done) accepted_at[edge_count + 1] = accepted_total;

  function automatic longint accepted_between(longint first, longint last);
    if (!accepted_at.exists(first) || !accepted_at.exists(last)) return -1;
    return accepted_at[last] - accepted_at[first];
  endfunction

  // --------------------------------------------------------------------------
  // Runs and the tasks they share
  // --------------------------------------------------------------------------

  // A class keeps every run a function of its own in the simulator's code,
  // where tasks of the module would be merged into one process.
  class bench_runner;

    // --------------------------------------------------------------------------
    // Waiting
    // --------------------------------------------------------------------------

    task automatic step(int cycles = 1);
      repeat (cycles) @(cycle_done);
    endtask

    function automatic string state_text();
      return $sformatf("%0d queued, %0d outstanding, %0d ATS and %0d page requests open at the hub, dma_req_ready %b",
                       drive_queue.size(), model.outstanding(), hub.ats_open.size(), hub.pri_open.size(), dma_req_ready);
    endfunction

    task automatic wait_answered(request_record record, int limit = 5000, string what = "");
      longint deadline = edge_count + limit;
      while (record.answered < 0) begin
        if (edge_count > deadline) begin
          fatal($sformatf("tag %04h %s not answered within %0d cycles: %s", record.word.tag, what, limit, state_text()));
        end
        step();
      end
    endtask

    task automatic wait_accepted(request_record record, int limit = 5000);
      longint deadline = edge_count + limit;
      while (record.accepted < 0) begin
        if (edge_count > deadline) fatal($sformatf("tag %04h not accepted within %0d cycles", record.word.tag, limit));
        step();
      end
    endtask

    task automatic wait_ats_request(page_key_t key, longint since, int limit = 2000, string what = "");
      longint deadline = edge_count + limit;
      while (model.page_of(key).last_ats_request < since) begin
        if (edge_count > deadline) fatal($sformatf("no ATS request for %s within %0d cycles %s", model.key_text(key), limit, what));
        step();
      end
    endtask

    task automatic wait_ats_completion(page_key_t key, longint since, int limit = 2000);
      longint deadline = edge_count + limit;
      while (model.page_of(key).last_ats_completion < since) begin
        if (edge_count > deadline) fatal($sformatf("no ATS completion for %s within %0d cycles", model.key_text(key), limit));
        step();
      end
    endtask

    task automatic wait_pri_request(page_key_t key, longint since, int limit = 2000, string what = "");
      longint deadline = edge_count + limit;
      while (model.page_of(key).last_pri_request < since) begin
        if (edge_count > deadline) fatal($sformatf("no page request for %s within %0d cycles %s", model.key_text(key), limit, what));
        step();
      end
    endtask

    task automatic wait_pri_response(page_key_t key, longint since, int limit = 2000);
      longint deadline = edge_count + limit;
      while (model.page_of(key).last_pri_response < since) begin
        if (edge_count > deadline) fatal($sformatf("no page response for %s within %0d cycles", model.key_text(key), limit));
        step();
      end
    endtask

    task automatic wait_page_requests(longint count, int limit = 3000);
      longint deadline = edge_count + limit;
      while (hub.pri_taken < count) begin
        if (edge_count > deadline) fatal($sformatf("%0d page requests taken, %0d expected within %0d cycles", hub.pri_taken, count, limit));
        step();
      end
    endtask

    task automatic wait_inv_idle(int limit = 2000);
      longint deadline = edge_count + limit;
      while (hub.inv_queue.size() != 0 || hub.inv_now != null || hub.inv_busy) begin
        if (edge_count > deadline) fatal("invalidations not done in time");
        step();
      end
    endtask

    // Requests not yet taken are withdrawn, as a source may do
    task automatic withdraw_offers();
      traffic_on = 0;
      foreach (drive_queue[i]) tag_busy.delete(drive_queue[i].word.tag);
      drive_queue.delete();
    endtask

    // Every request answered and the hub idle
    task automatic drain(int limit = 20000, string where = "");
      longint deadline = edge_count + limit;
      int quiet = 0;
      traffic_on = 0;
      while (quiet < 20) begin
        if (drive_queue.size() == 0 && model.outstanding() == 0 && hub.idle() && !ats_req_valid && !pri_req_valid)
          quiet++;
        else
          quiet = 0;
        if (edge_count > deadline) fatal($sformatf("not drained within %0d cycles %s: %s", limit, where, state_text()));
        step();
      end
    endtask

    task automatic run_traffic(longint requests, int limit = 60000, string where = "");
      longint deadline = edge_count + limit;
      traffic_limit = requests;
      traffic_on = 1;
      while (traffic_limit != 0) begin
        if (edge_count > deadline) fatal($sformatf("traffic %s not offered within %0d cycles: %s", where, limit, state_text()));
        step();
      end
      drain(limit, where);
    endtask

    // --------------------------------------------------------------------------
    // Register port master
    // --------------------------------------------------------------------------

    int csr_worst_rise;
    int csr_worst_fall;

    task automatic csr_raise(bit write, logic [CSR_ADDR_W-1:0] address, logic [CSR_DATA_W-1:0] data);
      @(posedge csr_clk);
      #(1.0);
      csr_write = write;
      csr_addr = address;
      csr_wdata = data;
      csr_req = 1'b1;
    endtask

    task automatic csr_drop();
      @(posedge csr_clk);
      #(1.0);
      csr_req = 1'b0;
    endtask

    // Returns the number of csr_clk cycles until csr_ack was seen at level
    task automatic csr_wait_ack(logic level, int limit, output int cycles);
      cycles = 0;
      do begin
        @(negedge csr_clk);
        cycles++;
        if (cycles > limit) fatal($sformatf("csr_ack not %0d within %0d csr_clk cycles", level, limit));
      end while (csr_ack !== level);

      // The csr_clk side leaves a register-port reset through two flops, and
      // the acknowledge crosses two more, so csr_ack stays low at the first
      // three csr_clk edges after csr_rst_n rises.
      if (level && csr_after_reset && csr_edges - csr_release_edge < 4) begin
        model.fail($sformatf("csr_ack high at csr_clk edge %0d after csr_rst_n rose, expected edge 4 or later",
                             csr_edges - csr_release_edge));
      end
      if (level) csr_after_reset = 0;
    endtask

    task automatic csr_access(bit write, logic [CSR_ADDR_W-1:0] address, logic [CSR_DATA_W-1:0] data,
                              output logic [CSR_DATA_W-1:0] read_data);
      int  cycles;
      bit  settled = init_done && core_rst_n && ($realtime - csr_reset_released > 3 * csr_period);
      logic [CSR_DATA_W-1:0] held;

      csr_raise(write, address, data);
      csr_wait_ack(1'b1, 400, cycles);
      read_data = csr_rdata;
      held = csr_rdata;
      if ($isunknown(read_data) && !write) model.fail($sformatf("register %03h read unknown", address));
      settled = settled && init_done && core_rst_n;
      if (settled) begin
        if (cycles > csr_worst_rise) csr_worst_rise = cycles;
        if (cycles > 3) model.fail($sformatf("csr_ack rose %0d csr_clk cycles after csr_req, more than 3", cycles));
      end

      csr_drop();
      cycles = 0;
      do begin
        @(negedge csr_clk);
        cycles++;
        if (csr_ack === 1'b1 && !write && csr_rdata !== held) begin
          model.fail($sformatf("csr_rdata changed while csr_ack was high (register %03h)", address));
        end
        if (cycles > 400) fatal("csr_ack did not fall");
      end while (csr_ack !== 1'b0);
      if (settled) begin
        if (cycles > csr_worst_fall) csr_worst_fall = cycles;
        if (cycles > 3) model.fail($sformatf("csr_ack fell %0d csr_clk cycles after csr_req, more than 3", cycles));
      end
    endtask

    task automatic csr_read(logic [CSR_ADDR_W-1:0] address, output logic [CSR_DATA_W-1:0] data);
      csr_access(1'b0, address, '0, data);
    endtask

    task automatic csr_write_register(logic [CSR_ADDR_W-1:0] address, logic [CSR_DATA_W-1:0] data);
      logic [CSR_DATA_W-1:0] unused;
      csr_access(1'b1, address, data, unused);
      if (address == CSR_CONTROL) count_enabled = data[CONTROL_COUNT_ENABLE];
    endtask

    task automatic csr_expect(logic [CSR_ADDR_W-1:0] address, logic [CSR_DATA_W-1:0] expected, string what = "");
      logic [CSR_DATA_W-1:0] value;
      csr_read(address, value);
      if (value !== expected) begin
        model.fail($sformatf("register %03h %s reads %08h, expected %08h", address, what, value, expected));
      end
    endtask

    task automatic set_prefetch(bit enable, int threshold);
      csr_write_register(CSR_CONTROL, {30'd0, count_enabled, enable});
      csr_write_register(CSR_THRESHOLD, threshold);
      model.prefetch_allowed = enable && threshold != 0;
    endtask

    // --------------------------------------------------------------------------
    // Counters against what the bench saw, with the block quiet
    // --------------------------------------------------------------------------

    task automatic clear_counters();
      csr_write_register(CSR_COUNTER_CLEAR, $urandom);
      model.expect_count.clear();
    endtask

    task automatic read_counters(output logic [31:0] value[COUNTERS]);
      for (int i = 0; i < COUNTERS; i++) begin
        csr_read(CSR_REQUESTS + 4 * i, value[i]);
      end
    endtask

    task automatic check_counters(string where);
      logic [31:0] value[COUNTERS];
      counter_expectation e = model.expect_count;
      longint stall_bench;
      read_counters(value);
      stall_bench = e.stall_cycles;

      $display("COUNTERS %s: requests %0d hits %0d misses %0d prefetches %0d faults %0d page_requests %0d replays %0d errors %0d protocol_errors %0d invalidations %0d stall_cycles %0d",
               where, value[EVENT_REQUEST], value[EVENT_HIT], value[EVENT_MISS], value[EVENT_PREFETCH],
               value[EVENT_FAULT], value[EVENT_PAGE_REQUEST], value[EVENT_REPLAY], value[EVENT_ERROR],
               value[EVENT_PROTOCOL_ERROR], value[EVENT_INVALIDATION], value[EVENT_STALL]);

      if (inject == "counter") e.requests++;
      if (value[EVENT_REQUEST] != e.requests)
        model.fail($sformatf("%s: REQUESTS %0d, bench accepted %0d", where, value[EVENT_REQUEST], e.requests));
      if (value[EVENT_HIT] < e.clean_hits || value[EVENT_HIT] > e.ok)
        model.fail($sformatf("%s: HITS %0d, bench saw %0d hits and %0d OK responses", where, value[EVENT_HIT], e.clean_hits, e.ok));
      if (value[EVENT_MISS] + value[EVENT_PREFETCH] != e.ats_requests)
        model.fail($sformatf("%s: MISSES %0d + PREFETCHES %0d, bench saw %0d ATS requests", where,
                             value[EVENT_MISS], value[EVENT_PREFETCH], e.ats_requests));
      if (value[EVENT_PREFETCH] < e.sure_prefetches)
        model.fail($sformatf("%s: PREFETCHES %0d, bench saw %0d ATS requests that no request waited on", where,
                             value[EVENT_PREFETCH], e.sure_prefetches));
      if (value[EVENT_FAULT] < e.page_requests || value[EVENT_FAULT] < e.fault_responses)
        model.fail($sformatf("%s: FAULTS %0d, bench saw %0d page requests and %0d RSP_FAULT", where,
                             value[EVENT_FAULT], e.page_requests, e.fault_responses));
      if (e.fault_completions == 0 && value[EVENT_FAULT] != 0)
        model.fail($sformatf("%s: FAULTS %0d without any faulting completion", where, value[EVENT_FAULT]));
      if (value[EVENT_PAGE_REQUEST] != e.page_requests)
        model.fail($sformatf("%s: PAGE_REQUESTS %0d, bench saw %0d", where, value[EVENT_PAGE_REQUEST], e.page_requests));
      if (value[EVENT_REPLAY] < e.fault_responses + e.parked_answers || value[EVENT_REPLAY] < e.pri_successes)
        model.fail($sformatf("%s: REPLAYS %0d, bench saw %0d parked answers and %0d granted page requests", where,
                             value[EVENT_REPLAY], e.fault_responses + e.parked_answers, e.pri_successes));
      if (value[EVENT_ERROR] != e.non_ok)
        model.fail($sformatf("%s: ERRORS %0d, bench saw %0d", where, value[EVENT_ERROR], e.non_ok));
      if (value[EVENT_PROTOCOL_ERROR] != e.protocol_errors)
        model.fail($sformatf("%s: PROTOCOL_ERRORS %0d, bench injected %0d", where, value[EVENT_PROTOCOL_ERROR], e.protocol_errors));
      if (value[EVENT_INVALIDATION] != e.invalidations)
        model.fail($sformatf("%s: INVALIDATIONS %0d, bench saw %0d", where, value[EVENT_INVALIDATION], e.invalidations));
      if (value[EVENT_STALL] < stall_bench || value[EVENT_STALL] > stall_bench + 2)
        model.fail($sformatf("%s: STALL_CYCLES %0d, bench saw %0d", where, value[EVENT_STALL], stall_bench));
    endtask

    // --------------------------------------------------------------------------
    // Resets
    // --------------------------------------------------------------------------

    // Asserted a fifth of a cycle after an edge, so a sample sees it at once
    task automatic assert_core_reset();
      @(posedge core_clk);
      #(core_period * 0.2);
      core_rst_n = 1'b0;
    endtask

    task automatic release_core_reset();
      @(posedge core_clk);
      #(core_period * 0.2);
      core_rst_n = 1'b1;
    endtask

    task automatic wait_init(int limit = 3000);
      longint deadline;
      void'($value$plusargs("init_limit=%d", limit));
      deadline = edge_count + limit;
      while (!init_done || in_core_reset) begin
        if (edge_count > deadline) fatal("initialization not done");
        step();
      end
    endtask

    task automatic power_on_reset();
      core_rst_n = 1'b0;
      csr_rst_n = 1'b0;
      repeat (4) @(posedge csr_clk);
      #(1.3);
      csr_rst_n = 1'b1;
      csr_reset_released = $realtime;
      repeat (3) @(posedge core_clk);
      release_core_reset();
      wait_init();
      read_depth();
    endtask

    // The tracker depth is a build parameter, so it is taken from the ID
    // register and checked against the accepted range.
    task automatic read_depth();
      logic [CSR_DATA_W-1:0] id;
      csr_read(CSR_ID, id);
      if (id[31:16] !== ID_CODE || id[7:0] !== 8'h00 || id[15:8] < 24 || id[15:8] > 40) begin
        model.fail($sformatf("ID reads %08h, expected code %04h and a tracker depth of 24 to 40", id, ID_CODE));
      end else begin
        model.tracker_depth = id[15:8];
      end
    endtask

    function automatic logic [CSR_DATA_W-1:0] id_value();
      return {ID_CODE, 8'(model.tracker_depth), 8'h00};
    endfunction

    // --------------------------------------------------------------------------
    // Shared set-ups
    // --------------------------------------------------------------------------

    // Reads every page once, so later requests to them hit
    task automatic warm(logic [PASID_W-1:0] pasid, logic [PAGE_W-1:0] first, int count, int slot_base = 0,
                        int slots = 64);
      for (int i = 0; i < count; i++) begin
        void'(send_page(slot_base + (i % slots), pasid, first + i, 0, RSP_OK));
      end
      drain(40000, "after warming");
    endtask

    function automatic void use_hot_pages(logic [PASID_W-1:0] pasid, logic [PAGE_W-1:0] first, int count);
      hot_pasid = pasid;
      hot_pages.delete();
      for (int i = 0; i < count; i++) hot_pages.push_back(first + i);
    endfunction

    // Requests of one slot sent behind a parked first request: none passes
    // it, and only a request that missed may be passed by a later one.
    function automatic void expect_answer_order(request_record sent[$], string what);
      for (int i = 0; i < sent.size(); i++) begin
        for (int j = i + 1; j < sent.size(); j++) begin
          if (sent[j].answered >= 0 && sent[j].answered < sent[i].answered &&
              (i == 0 || !model.missed(sent[i]))) begin
            model.fail($sformatf("%s: tag %04h answered before tag %04h", what, sent[j].word.tag,
                                 sent[i].word.tag));
            return;
          end
        end
      end
    endfunction

    `include "sneffels_odp_tb_tests.svh"

    task automatic start(string test);
      power_on_reset();
      case (test)
        "workload":        test_workload();
        "miss_merge":      test_miss_merge();
        "prefetch":        test_prefetch();
        "fault_replay":    test_fault_replay();
        "order":           test_order();
        "invalidate":      test_invalidate();
        "protocol_errors": test_protocol_errors();
        "resources_full":  test_resources_full();
        "core_reset":      test_core_reset();
        "csr_reset":       test_csr_reset();
        "registers":       test_registers();
        "review_cases":    test_review_cases();
        default:           model.fail($sformatf("unknown test %s", test));
      endcase
      drain(20000, "at the end");
    endtask

  endclass

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  bench_runner runner;

  initial begin : run
    int seed;
    model = new();
    hub = new(model);
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("inject=%s", inject)) inject = "";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    void'($value$plusargs("trace_set=%d", model.cache.trace_set));
    model.test_name = test_name;
    model.inject = inject;
    clear_mix();
    models_ready = 1;

    runner = new();
    runner.start(test_name);
    finish_run();
  end

endmodule
