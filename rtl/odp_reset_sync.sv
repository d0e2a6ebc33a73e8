// ============================================================================
// odp_reset_sync.sv : reset synchronizer, asynchronous assertion
// ============================================================================

// These two flops stay off the scan chains, since ASAP7 scan flops have no
// asynchronous reset.
module odp_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out_n
);

  logic stage_1;
  logic stage_2;

  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage_1 <= 1'b0;
      stage_2 <= 1'b0;
    end else begin
      stage_1 <= 1'b1;
      stage_2 <= stage_1;
    end
  end

  assign reset_out_n = stage_2;

endmodule
