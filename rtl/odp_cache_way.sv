// ============================================================================
// odp_cache_way.sv : one cache way with its tag compare
// ============================================================================

module odp_cache_way
  import sneffels_odp_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,

  // SRAM port, driven from registers of the RD stage
  input  logic                   enable,
  input  logic                   write,
  input  logic [SET_W-1:0]       address,
  input  logic [127:0]           write_data,

  // CMP stage
  input  logic                   compare,
  input  logic [PASID_W-1:0]     compare_pasid,
  input  logic [CACHE_TAG_W-1:0] compare_tag,

  // SEL stage channel registers
  output logic                   hit,
  output logic                   entry_valid,
  output logic [PPN_W-1:0]       ppn,
  output perm_t                  perm
);

  // --------------------------------------------------------------------------
  // Word layout
  // --------------------------------------------------------------------------

  localparam int VALID_BIT = 118;
  localparam int PASID_LSB = 98;
  localparam int TAG_LSB   = 54;
  localparam int PPN_LSB   = 2;

  logic [127:0] read_data;

  odp_sram_256x128 u_sram (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .read_data  (read_data)
  );

  // --------------------------------------------------------------------------
  // Compare beside the macro
  // --------------------------------------------------------------------------

  // compare is low whenever the macro was not read in the cycle before, so
  // the unknown read data of an idle macro never reaches hit or entry_valid.
  logic stored_valid;
  logic tag_equal;

  assign stored_valid = compare & read_data[VALID_BIT];
  assign tag_equal    = (read_data[PASID_LSB +: PASID_W] == compare_pasid) &
                        (read_data[TAG_LSB +: CACHE_TAG_W] == compare_tag);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hit         <= 1'b0;
      entry_valid <= 1'b0;
    end else begin
      hit         <= stored_valid & tag_equal;
      entry_valid <= stored_valid;
    end
  end

  always_ff @(posedge clk) begin
    ppn         <= read_data[PPN_LSB +: PPN_W];
    perm        <= read_data[1:0];
  end

  logic unused_bits;
  assign unused_bits = ^{read_data[127:119]};

endmodule
