// ============================================================================
// odp_reset_bridge.sv : reset taken into a running domain synchronously
// ============================================================================

// No asynchronous clear here: both edges of the foreign reset reach the
// running logic on a clock edge, so the handshake flops it resets all see it
// in the same cycle.
module odp_reset_bridge (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out_n
);

  logic stage_1;
  logic stage_2;

  always_ff @(posedge clk) begin
    stage_1 <= reset_in_n;
    stage_2 <= stage_1;
  end

  assign reset_out_n = stage_2;

endmodule
