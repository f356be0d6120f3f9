// Reset synchronizer: asynchronous assertion and synchronous release, then two
// ordinary stages, so that both edges of the output are synchronous. These two
// flip-flops are the only ones in the design with an asynchronous clear, and
// they stay out of the scan chains.

module reset_synchronizer (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  logic release_first;
  logic release_second;
  logic release_synced;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      release_first  <= 1'b0;
      release_second <= 1'b0;
    end else begin
      release_first  <= 1'b1;
      release_second <= release_first;
    end
  end

  bit_synchronizer u_release_sync (
    .clk   (clk),
    .reset (1'b0),
    .d     (release_second),
    .q     (release_synced)
  );

  assign reset = ~release_synced;

endmodule
