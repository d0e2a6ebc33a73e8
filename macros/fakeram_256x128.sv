// ============================================================================
// fakeram_256x128.sv : simulation model of the 256x128 SRAM macro
// ============================================================================

// Pins as in the macro's LEF. A write replaces the word, and the read data of
// that cycle is the word from before the write. Read data is unknown after a
// cycle without ce_in, as in the kit's own model.
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] memory [256];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
