// ============================================================================
// xreset_tb.sv : no unknown control output after each reset
// ============================================================================

`timescale 1ns/1ps

module xreset_tb;

  import sneffels_odp_pkg::*;

  localparam int RUN_CYCLES = 1500;
  localparam int PAGES      = 48;

  // --------------------------------------------------------------------------
  // Clocks, resets and ports
  // --------------------------------------------------------------------------

  logic core_clk   = 1'b0;
  logic csr_clk    = 1'b0;
  logic core_rst_n = 1'b1;
  logic csr_rst_n  = 1'b1;

  always #0.5 core_clk = ~core_clk;

  initial begin
    #1.37;
    forever #5 csr_clk = ~csr_clk;
  end

  logic                   dma_req_valid = 1'b0;
  logic                   dma_req_ready;
  dma_req_t               dma_req_data  = '0;
  logic                   dma_rsp_valid;
  logic [83:0]            dma_rsp_data;
  logic                   ats_req_valid;
  logic                   ats_req_ready = 1'b0;
  ats_req_t               ats_req;
  logic                   ats_cpl_valid = 1'b0;
  logic                   ats_cpl_ready;
  ats_cpl_t               ats_cpl       = '0;
  logic                   ats_inv_valid = 1'b0;
  logic                   ats_inv_ready;
  logic [PASID_W-1:0]     ats_inv_pasid = '0;
  logic [PAGE_W-1:0]      ats_inv_page  = '0;
  logic                   ats_inv_all   = 1'b0;
  logic                   ats_inv_done;
  logic                   pri_req_valid;
  logic                   pri_req_ready = 1'b0;
  logic [PRG_INDEX_W-1:0] pri_req_index;
  logic [PASID_W-1:0]     pri_req_pasid;
  logic [PAGE_W-1:0]      pri_req_page;
  logic                   pri_req_write;
  logic                   pri_rsp_valid = 1'b0;
  logic                   pri_rsp_ready;
  logic [PRG_INDEX_W-1:0] pri_rsp_index = '0;
  logic [1:0]             pri_rsp_status = '0;
  logic                   csr_req       = 1'b0;
  logic                   csr_ack;
  logic                   csr_write     = 1'b0;
  logic [CSR_ADDR_W-1:0]  csr_addr      = '0;
  logic [CSR_DATA_W-1:0]  csr_wdata     = '0;
  logic [CSR_DATA_W-1:0]  csr_rdata;
  logic [SCAN_CHAINS-1:0] scan_out;

  sneffels_odp u_dut (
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
    .ats_req_tag       (ats_req.tag),
    .ats_req_pasid     (ats_req.pasid),
    .ats_req_page      (ats_req.page),
    .ats_req_write     (ats_req.write),
    .ats_cpl_valid     (ats_cpl_valid),
    .ats_cpl_ready     (ats_cpl_ready),
    .ats_cpl_tag       (ats_cpl.tag),
    .ats_cpl_pasid     (ats_cpl.pasid),
    .ats_cpl_page      (ats_cpl.page),
    .ats_cpl_ppn       (ats_cpl.ppn),
    .ats_cpl_perm      (ats_cpl.perm),
    .ats_cpl_status    (ats_cpl.status),
    .ats_inv_valid     (ats_inv_valid),
    .ats_inv_ready     (ats_inv_ready),
    .ats_inv_pasid     (ats_inv_pasid),
    .ats_inv_page      (ats_inv_page),
    .ats_inv_all_pages (ats_inv_all),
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
    .scan_en           (1'b0),
    .scan_in           ('0),
    .scan_out          (scan_out)
  );

  // --------------------------------------------------------------------------
  // Unknown control outputs
  // --------------------------------------------------------------------------

  wire [7:0] core_controls = {dma_req_ready, dma_rsp_valid, ats_req_valid, ats_cpl_ready,
                              ats_inv_ready, ats_inv_done, pri_req_valid, pri_rsp_ready};

  string core_names [8] = '{"dma_req_ready", "dma_rsp_valid", "ats_req_valid", "ats_cpl_ready",
                             "ats_inv_ready", "ats_inv_done", "pri_req_valid", "pri_rsp_ready"};

  bit checking;
  int unknown_cycles;
  int checked_cycles;
  bit [7:0] core_unknown;
  bit [SCAN_CHAINS-1:0] scan_unknown;
  bit ack_unknown;

  // Outputs are sampled half a cycle after the edge that loads them.
  always @(negedge core_clk) begin
    if (checking) begin
      checked_cycles++;
      if ($isunknown({core_controls, scan_out})) begin
        unknown_cycles++;
        for (int bit_index = 0; bit_index < 8; bit_index++)
          core_unknown[bit_index] |= $isunknown(core_controls[bit_index]);
        for (int bit_index = 0; bit_index < SCAN_CHAINS; bit_index++)
          scan_unknown[bit_index] |= $isunknown(scan_out[bit_index]);
        if (unknown_cycles <= 5)
          $display("%t unknown output: ready/valid %b scan_out %b", $time, core_controls, scan_out);
      end
    end
  end

  always @(negedge csr_clk) begin
    if (checking && $isunknown(csr_ack)) begin
      unknown_cycles++;
      ack_unknown = 1'b1;
      if (unknown_cycles <= 5)
        $display("%t unknown output: csr_ack %b", $time, csr_ack);
    end
  end

  function automatic string unknown_names();
    string names = "";
    for (int bit_index = 7; bit_index >= 0; bit_index--)
      if (core_unknown[bit_index]) names = {names, " ", core_names[7 - bit_index]};
    if (ack_unknown) names = {names, " csr_ack"};
    for (int bit_index = 0; bit_index < SCAN_CHAINS; bit_index++)
      if (scan_unknown[bit_index]) names = {names, $sformatf(" scan_out[%0d]", bit_index)};
    return names;
  endfunction

  // --------------------------------------------------------------------------
  // Random legal traffic
  // --------------------------------------------------------------------------

  ats_req_t             ats_open[$];
  logic [PRG_INDEX_W-1:0] pri_open[$];
  int responses;
  int ats_requests;
  int page_requests;
  int invalidations;
  int acknowledges;

  function automatic dma_req_t random_request();
    dma_req_t request;
    request        = '0;
    request.slot   = SLOT_W'($urandom_range(0, 15));
    request.pasid  = PASID_W'($urandom_range(0, 1));
    request.va     = {PAGE_W'($urandom_range(0, PAGES - 1)), PAGE_OFFSET_W'($urandom_range(0, 4031))};
    request.length = LENGTH_W'($urandom_range(1, 64));
    request.tag    = TAG_W'($urandom);
    request.write  = $urandom_range(0, 3) == 0;
    return request;
  endfunction

  // The hub answers every request once, in any order, and forgets them all
  // in a core reset.
  always @(posedge core_clk or negedge core_rst_n) begin
    automatic logic [3:0] taken;
    if (!core_rst_n) begin
      ats_open.delete();
      pri_open.delete();
      dma_req_valid = 1'b0;
      ats_cpl_valid = 1'b0;
      ats_inv_valid = 1'b0;
      pri_rsp_valid = 1'b0;
    end else begin
      if (dma_rsp_valid) responses++;
      if (ats_inv_done) invalidations++;
      if (ats_req_valid && ats_req_ready) begin
        ats_open.push_back(ats_req);
        ats_requests++;
      end
      if (pri_req_valid && pri_req_ready) begin
        pri_open.push_back(pri_req_index);
        page_requests++;
      end
      taken = {dma_req_valid & dma_req_ready, ats_cpl_valid & ats_cpl_ready,
               pri_rsp_valid & pri_rsp_ready, ats_inv_valid & ats_inv_ready};

      // Inputs change a tenth of a cycle after the edge.
      #0.1;
      if (taken[3]) dma_req_valid = 1'b0;
      if (taken[2]) ats_cpl_valid = 1'b0;
      if (taken[1]) pri_rsp_valid = 1'b0;
      if (taken[0]) ats_inv_valid = 1'b0;
      if (!dma_req_valid || $urandom_range(0, 7) == 0) begin
        dma_req_valid = $urandom_range(0, 3) != 0;
        dma_req_data  = random_request();
      end
      ats_req_ready = $urandom_range(0, 3) != 0;
      pri_req_ready = $urandom_range(0, 3) != 0;

      if (!ats_cpl_valid && ats_open.size() > 0 && $urandom_range(0, 2) == 0) begin
        automatic int pick = $urandom_range(0, ats_open.size() - 1);
        ats_cpl.tag    = ats_open[pick].tag;
        ats_cpl.pasid  = ats_open[pick].pasid;
        ats_cpl.page   = ats_open[pick].page;
        ats_cpl.ppn    = PPN_W'($urandom);
        ats_cpl.perm   = 2'($urandom_range(0, 3));
        ats_cpl.status = $urandom_range(0, 15) == 0 ? 2'($urandom_range(1, 3)) : 2'd0;
        ats_cpl_valid  = 1'b1;
        ats_open.delete(pick);
      end

      if (!pri_rsp_valid && pri_open.size() > 0 && $urandom_range(0, 3) == 0) begin
        automatic int pick = $urandom_range(0, pri_open.size() - 1);
        pri_rsp_index  = pri_open[pick];
        pri_rsp_status = $urandom_range(0, 7) == 0 ? 2'($urandom_range(1, 3)) : 2'd0;
        pri_rsp_valid  = 1'b1;
        pri_open.delete(pick);
      end

      if (!ats_inv_valid && $urandom_range(0, 199) == 0) begin
        ats_inv_pasid = PASID_W'($urandom_range(0, 1));
        ats_inv_page  = PAGE_W'($urandom_range(0, PAGES - 1));
        ats_inv_all   = $urandom_range(0, 9) == 0;
        ats_inv_valid = 1'b1;
      end
    end
  end

  // Register master, four phases
  logic [CSR_ADDR_W-1:0] csr_map[] = '{CSR_ID, CSR_CONTROL, CSR_THRESHOLD, CSR_STATUS,
                                       CSR_COUNTER_CLEAR, CSR_REQUESTS, CSR_HITS, CSR_MISSES};

  always @(posedge csr_clk) begin
    #1;
    if (csr_rst_n) begin
      if (!csr_req && !csr_ack && $urandom_range(0, 3) == 0) begin
        csr_addr  = csr_map[$urandom_range(0, csr_map.size() - 1)];
        csr_write = $urandom_range(0, 2) == 0;
        csr_wdata = csr_addr == CSR_CONTROL ? 32'($urandom_range(1, 3)) : 32'($urandom_range(0, 7));
        csr_req   = 1'b1;
      end else if (csr_req && csr_ack) begin
        csr_req = 1'b0;
        acknowledges++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  int failures;

  task automatic run_phase(string name);
    int responses_before;
    int requests_before;
    int acks_before;
    responses_before = responses;
    requests_before  = ats_requests;
    acks_before      = acknowledges;
    repeat (RUN_CYCLES) @(posedge core_clk);
    $display("%s: responses %0d, ATS requests %0d, register accesses %0d", name,
             responses - responses_before, ats_requests - requests_before, acknowledges - acks_before);
    if (responses == responses_before || ats_requests == requests_before || acknowledges == acks_before) begin
      $display("%s: the block stayed idle", name);
      failures++;
    end
  endtask

  initial begin
    // Power-up: both resets low with the clocks running, released in random order
    #0.2;
`ifndef XRESET_NO_CORE_RESET
    core_rst_n = 1'b0;
`endif
    csr_rst_n = 1'b0;
    @(posedge csr_clk);
    checking = 1'b1;
    repeat (3) @(posedge csr_clk);
    if ($urandom_range(0, 1)) begin
      #0.3 core_rst_n = 1'b1;
      #($urandom_range(100, 9000) / 1000.0) csr_rst_n = 1'b1;
    end else begin
      #0.3 csr_rst_n = 1'b1;
      #($urandom_range(100, 9000) / 1000.0) core_rst_n = 1'b1;
    end
    run_phase("power-up");

    // Core reset alone, between edges, for one to three cycles or more
    #($urandom_range(200, 900) / 1000.0) core_rst_n = 1'b0;
    repeat ($urandom_range(2, 4)) @(posedge core_clk);
    #0.3 core_rst_n = 1'b1;
    run_phase("core reset alone");

    // Register-port reset alone; the master drops its request with it
    @(posedge core_clk);
    #($urandom_range(100, 900) / 1000.0);
    csr_req   = 1'b0;
    csr_rst_n = 1'b0;
    repeat ($urandom_range(5, 7)) @(posedge csr_clk);
    #0.3 csr_rst_n = 1'b1;
    run_phase("register reset alone");

    if (page_requests == 0 || invalidations == 0) begin
      $display("no page request or no invalidation was exercised");
      failures++;
    end
    if (unknown_cycles > 0) begin
      $display("FAIL xreset %0d of %0d cycles with an unknown control output:%s", unknown_cycles, checked_cycles,
               unknown_names());
      $error("unknown control output");
    end else if (failures > 0) begin
      $display("FAIL xreset %0d of %0d cycles checked, traffic missing", unknown_cycles, checked_cycles);
      $error("traffic missing");
    end else begin
      $display("PASS xreset %0d of %0d cycles with an unknown control output, three resets", unknown_cycles, checked_cycles);
    end
    $finish;
  end

endmodule
