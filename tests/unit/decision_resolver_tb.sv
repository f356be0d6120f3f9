// Decision resolver against the serial slicer definition d_i = M_i(d_(i-1))

module decision_resolver_tb;

  localparam int SYMBOLS = 16;
  localparam int BLOCKS = 4000;
  localparam int LATENCY = 3;

  logic                         clk = 1'b0;
  logic                         reset = 1'b1;
  logic                         map_valid = 1'b0;
  logic                         map_first = 1'b0;
  logic [SYMBOLS-1:0][3:0][1:0] map = '0;
  logic [SYMBOLS-1:0][1:0]      decision;
  logic [SYMBOLS-1:0][1:0]      prior;

  logic [SYMBOLS-1:0][1:0] expected_decision [$];
  logic [SYMBOLS-1:0][1:0] expected_prior [$];
  logic [1:0]              last_decision;
  logic [LATENCY:1]        valid_delay = '0;
  int                      errors = 0;
  int                      checked = 0;

  decision_resolver #(.SYMBOLS(SYMBOLS)) dut (.*);

  always #1 clk = ~clk;

  // reference
  task automatic expect_block();
    logic [SYMBOLS-1:0][1:0] block_decision;
    logic [SYMBOLS-1:0][1:0] block_prior;
    logic [1:0]              previous;
    previous = map_first ? 2'd0 : last_decision;
    for (int i = 0; i < SYMBOLS; i++) begin
      block_prior[i]    = previous;
      block_decision[i] = map[i][previous];
      previous          = block_decision[i];
    end
    last_decision = previous;
    expected_decision.push_back(block_decision);
    expected_prior.push_back(block_prior);
  endtask

  // compare
  always @(posedge clk) begin
    valid_delay <= {valid_delay[LATENCY-1:1], map_valid};
    if (valid_delay[LATENCY]) begin
      if (decision !== expected_decision[0] || prior !== expected_prior[0]) begin
        $error("block %0d: decision %h prior %h, expected %h %h", checked,
               decision, prior, expected_decision[0], expected_prior[0]);
        errors++;
      end
      void'(expected_decision.pop_front());
      void'(expected_prior.pop_front());
      checked++;
    end
  end

  // stimulus: records of random length, with gaps of zero to three cycles
  initial begin
    int remaining;
    repeat (3) @(negedge clk);
    reset = 1'b0;
    remaining = 0;
    for (int block = 0; block < BLOCKS; block++) begin
      @(negedge clk);
      if (remaining == 0 && $urandom_range(3) != 0) begin
        map_valid = 1'b0;
        map       = {SYMBOLS * 8 {1'bx}};
        continue;
      end
      map_valid = 1'b1;
      map_first = (remaining == 0);
      if (remaining == 0) remaining = $urandom_range(40, 1);
      remaining--;
      for (int i = 0; i < SYMBOLS; i++)
        for (int p = 0; p < 4; p++) map[i][p] = 2'($urandom_range(3));
      expect_block();
    end
    @(negedge clk);
    map_valid = 1'b0;
    repeat (LATENCY + 2) @(negedge clk);
    if (errors == 0 && checked > 0 && expected_decision.size() == 0)
      $display("PASS: %0d blocks", checked);
    else
      $error("FAIL: %0d errors in %0d blocks", errors, checked);
    $finish;
  end

endmodule
