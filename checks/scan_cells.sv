// ============================================================================
// scan_cells.sv : scan flop and clock gate models for the shift test
// ============================================================================

`timescale 1ns/1ps

// The clock tree is simulated without delays, so a flop on a deeper branch
// would take its neighbour's new value at the same edge. QN therefore changes
// 1 ps after the edge.
module scan_shift_flop (
  output logic QN,
  input  logic D,
  input  logic SE,
  input  logic SI,
  input  logic CLK
);

  always @(posedge CLK) QN <= #0.001 ~(SE ? SI : D);

endmodule

// Every ICG size, latch open while CLK is low as in the kit cells
module scan_clock_gate (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable;

  always @(CLK or ENA or SE) begin
    if (!CLK) enable = ENA | SE;
  end

  assign GCLK = CLK & enable;

endmodule
