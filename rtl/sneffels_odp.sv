// ============================================================================
// sneffels_odp.sv : translation prefetch and page-fault replay engine
// ============================================================================

module sneffels_odp
  import sneffels_odp_pkg::*;
#(
  parameter int TRACKER_DEPTH = 32
) (
  // Clocks and resets
  input  logic                     core_clk,
  input  logic                     core_rst_n,
  input  logic                     csr_clk,
  input  logic                     csr_rst_n,

  // DMA translation request
  input  logic                     dma_req_valid,
  output logic                     dma_req_ready,
  input  logic [127:0]             dma_req_data,

  // DMA translation response
  output logic                     dma_rsp_valid,
  output logic [83:0]              dma_rsp_data,

  // ATS translation request
  output logic                     ats_req_valid,
  input  logic                     ats_req_ready,
  output logic [ATS_TAG_W-1:0]     ats_req_tag,
  output logic [PASID_W-1:0]       ats_req_pasid,
  output logic [PAGE_W-1:0]        ats_req_page,
  output logic                     ats_req_write,

  // ATS completion
  input  logic                     ats_cpl_valid,
  output logic                     ats_cpl_ready,
  input  logic [ATS_TAG_W-1:0]     ats_cpl_tag,
  input  logic [PASID_W-1:0]       ats_cpl_pasid,
  input  logic [PAGE_W-1:0]        ats_cpl_page,
  input  logic [PPN_W-1:0]         ats_cpl_ppn,
  input  logic [1:0]               ats_cpl_perm,
  input  logic [1:0]               ats_cpl_status,

  // ATS invalidation
  input  logic                     ats_inv_valid,
  output logic                     ats_inv_ready,
  input  logic [PASID_W-1:0]       ats_inv_pasid,
  input  logic [PAGE_W-1:0]        ats_inv_page,
  input  logic                     ats_inv_all_pages,
  output logic                     ats_inv_done,

  // PRI page request
  output logic                     pri_req_valid,
  input  logic                     pri_req_ready,
  output logic [PRG_INDEX_W-1:0]   pri_req_index,
  output logic [PASID_W-1:0]       pri_req_pasid,
  output logic [PAGE_W-1:0]        pri_req_page,
  output logic                     pri_req_write,

  // PRI page response
  input  logic                     pri_rsp_valid,
  output logic                     pri_rsp_ready,
  input  logic [PRG_INDEX_W-1:0]   pri_rsp_index,
  input  logic [1:0]               pri_rsp_status,

  // Register port
  input  logic                     csr_req,
  output logic                     csr_ack,
  input  logic                     csr_write,
  input  logic [CSR_ADDR_W-1:0]    csr_addr,
  input  logic [CSR_DATA_W-1:0]    csr_wdata,
  output logic [CSR_DATA_W-1:0]    csr_rdata,

  // Scan
  input  logic                     scan_en,
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  output logic [SCAN_CHAINS-1:0]   scan_out
);

endmodule
