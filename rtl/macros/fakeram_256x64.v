// Simulation model of the kit's fakeram_256x64 macro, with the pins of its LEF.
// A read takes one cycle. The word read in a write cycle, and the output after
// a cycle without chip enable, are unknown.

module fakeram_256x64 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [7:0]  addr_in,
  input  wire [63:0] wd_in,
  output reg  [63:0] rd_out
);

  reg [63:0] memory [0:255];

  always @(posedge clk) begin
    if (ce_in && we_in) memory[addr_in] <= wd_in;
    if (ce_in && !we_in) rd_out <= memory[addr_in];
    else                 rd_out <= {64{1'bx}};
  end

endmodule
