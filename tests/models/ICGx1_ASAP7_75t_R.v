// Behavioural model of the kit's clock gating cell, for RTL simulation only.
// The kit's own model is built on a primitive that the simulators here lack.

module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latched;

  always_latch
    if (!CLK) enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;

endmodule
