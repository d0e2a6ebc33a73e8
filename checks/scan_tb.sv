// ============================================================================
// scan_tb.sv : shifts random bits through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_tb;

  `include "chains.svh"

  localparam int CHAINS = 16;
  localparam int EXTRA  = 64;

  // Both clocks at 100 MHz in phase, as the tester drives them in shift
  logic clock = 1'b1;
  always #5 clock = ~clock;

  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  sneffels_odp u_dut (
    .core_clk          (clock),
    .csr_clk           (clock),
    .core_rst_n        (1'b1),
    .csr_rst_n         (1'b1),
    .scan_en           (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .dma_req_valid     (1'b0),
    .dma_req_data      ('0),
    .ats_req_ready     (1'b0),
    .ats_cpl_valid     (1'b0),
    .ats_cpl_tag       ('0),
    .ats_cpl_pasid     ('0),
    .ats_cpl_page      ('0),
    .ats_cpl_ppn       ('0),
    .ats_cpl_perm      ('0),
    .ats_cpl_status    ('0),
    .ats_inv_valid     (1'b0),
    .ats_inv_pasid     ('0),
    .ats_inv_page      ('0),
    .ats_inv_all_pages (1'b0),
    .pri_req_ready     (1'b0),
    .pri_rsp_valid     (1'b0),
    .pri_rsp_index     ('0),
    .pri_rsp_status    ('0),
    .csr_req           (1'b0),
    .csr_write         (1'b0),
    .csr_addr          ('0),
    .csr_wdata         ('0)
  );

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------

  // Bit k enters at rising edge k and reaches scan_out after edge
  // k + length - 1, inverted once for each flop and inverter on the way.
  localparam int SHIFTS = LONGEST + EXTRA;

  int compared;
  int mismatches [CHAINS];
  bit sent [CHAINS][SHIFTS];

  initial begin
    for (int cycle = 0; cycle < SHIFTS; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= chain_length(chain)) begin
          compared++;
          if (scan_out[chain] !== (sent[chain][cycle - chain_length(chain)] ^ CHAIN_INVERTS[chain]))
            mismatches[chain]++;
        end
        sent[chain][cycle] = $random;
        scan_in[chain] = sent[chain][cycle];
      end
    end

    begin
      int failed;
      int shortest;
      failed = 0;
      shortest = LONGEST;
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("chain %2d: %5d flops, %0d of %0d bits wrong", chain, chain_length(chain),
                 mismatches[chain], SHIFTS - chain_length(chain));
        if (mismatches[chain] > 0) failed++;
        if (chain_length(chain) < shortest) shortest = chain_length(chain);
      end
      if (failed > 0)
        $display("FAIL scan %0d of %0d chains shift wrongly", failed, CHAINS);
      else
        $display("PASS scan %0d chains of %0d to %0d flops, %0d bits compared after %0d shifts",
                 CHAINS, shortest, LONGEST, compared, SHIFTS);
    end
    $finish;
  end

endmodule
