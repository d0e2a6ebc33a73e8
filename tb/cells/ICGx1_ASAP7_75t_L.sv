// ============================================================================
// ICGx1_ASAP7_75t_L.sv : behavioural model of the kit clock gate
// ============================================================================

// Latch open while CLK is low, as in the kit cell. Only for the bench's own
// runs; the sign-off simulations take the kit's model.
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
