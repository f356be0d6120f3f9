// Simulation model of the kit's fakeregfile_128x64 macro, with the pins of its
// LEF. wmask_in selects the bits that a write changes. A read takes one cycle,
// and a read of the address written in the same cycle, or the output after a
// cycle without read enable, is unknown.

module fakeregfile_128x64 (
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [6:0]  raddr_in,
  output reg  [63:0] rdata_out
);

  reg [63:0] memory [0:127];

  always @(posedge wclk)
    if (wen_in) memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);

  always @(posedge rclk)
    if (ren_in && !(wen_in && waddr_in == raddr_in)) rdata_out <= memory[raddr_in];
    else                                             rdata_out <= {64{1'bx}};

endmodule
