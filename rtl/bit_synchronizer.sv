// Two-stage synchronizer for one level

module bit_synchronizer (
  input  logic clk,
  input  logic reset,
  input  logic d,
  output logic q
);

  logic first_stage;

  always_ff @(posedge clk) begin
    if (reset) begin
      first_stage <= 1'b0;
      q           <= 1'b0;
    end else begin
      first_stage <= d;
      q           <= first_stage;
    end
  end

endmodule
