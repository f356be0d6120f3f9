// Scan shift of every chain with the functional inputs toggling at random

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam realtime PERIOD = 4.0;

  int max_length;
  int cycles;
  int errors [CHAINS];
  int compared [CHAINS];
  int first_error [CHAINS];

  // One scan clock on the three clock pins
  logic scan_clk = 1'b0;
  logic scan_enable = 1'b1;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  logic core_rst_n;
  logic host_rst_n;
  logic cfg_rst_n;
  logic [127:0] sample_data;
  logic sample_valid;
  logic readout_tready;
  logic reg_req;
  logic reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  wire sample_ready;
  wire [31:0] decision_data;
  wire decision_valid;
  wire [255:0] readout_tdata;
  wire readout_tvalid;
  wire readout_tlast;
  wire [1:0] readout_tuser;
  wire reg_ack;
  wire [31:0] reg_rdata;

  greipaldin_eq dut (
    .core_clk       (scan_clk),
    .host_clk       (scan_clk),
    .cfg_clk        (scan_clk),
    .core_rst_n     (core_rst_n),
    .host_rst_n     (host_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .sample_data    (sample_data),
    .sample_valid   (sample_valid),
    .sample_ready   (sample_ready),
    .decision_data  (decision_data),
    .decision_valid (decision_valid),
    .readout_tdata  (readout_tdata),
    .readout_tvalid (readout_tvalid),
    .readout_tlast  (readout_tlast),
    .readout_tuser  (readout_tuser),
    .readout_tready (readout_tready),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .scan_enable    (scan_enable),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #(PERIOD / 2) scan_clk = ~scan_clk;

  // Bits shifted in, per cycle, for all chains
  logic [CHAINS-1:0] shifted [$];

  task automatic randomize_functional_inputs();
    core_rst_n = 1'($urandom);
    host_rst_n = 1'($urandom);
    cfg_rst_n = 1'($urandom);
    sample_data = {$urandom, $urandom, $urandom, $urandom};
    sample_valid = 1'($urandom);
    readout_tready = 1'($urandom);
    reg_req = 1'($urandom);
    reg_write = 1'($urandom);
    reg_addr = 16'($urandom);
    reg_wdata = $urandom;
  endtask

  initial begin
    max_length = 0;
    foreach (CHAIN_LENGTH[k]) begin
      if (CHAIN_LENGTH[k] > max_length) max_length = CHAIN_LENGTH[k];
      errors[k] = 0;
      compared[k] = 0;
      first_error[k] = -1;
    end
    // Every flop carries a full chain's worth of random bits past the output
    cycles = 2 * max_length + 8;
    $display("shifting %0d cycles through %0d chains, longest %0d", cycles, CHAINS, max_length);

    // Inputs change at the falling edge, outputs are read just before it
    randomize_functional_inputs();
    scan_in = CHAINS'({$urandom, $urandom});
    for (int cycle = 0; cycle < cycles; cycle++) begin
      shifted.push_back(scan_in);
      @(negedge scan_clk);
      foreach (CHAIN_LENGTH[k]) begin
        // After the edge of this cycle, scan_out holds the bit shifted in
        // CHAIN_LENGTH cycles earlier, through the chain's inversions
        automatic int source = cycle - CHAIN_LENGTH[k] + 1;
        if (source >= 0) begin
          automatic logic expected = shifted[source][k] ^ CHAIN_INVERTS[k];
          compared[k]++;
          if (scan_out[k] !== expected) begin
            if (errors[k] == 0) first_error[k] = cycle;
            errors[k]++;
          end
        end
      end
      randomize_functional_inputs();
      scan_in = CHAINS'({$urandom, $urandom});
    end

    foreach (CHAIN_LENGTH[k]) begin
      if (errors[k] || compared[k] < max_length)
        $display("chain %0d: FAIL, %0d flops, %0d of %0d bits wrong, first at cycle %0d",
                 k, CHAIN_LENGTH[k], errors[k], compared[k], first_error[k]);
      else
        $display("chain %0d: pass, %0d flops, %0d bits compared", k, CHAIN_LENGTH[k], compared[k]);
    end
    foreach (errors[k]) begin
      if (errors[k] || compared[k] < max_length) begin
        $error("SCAN SHIFT FAIL");
        $finish;
      end
    end
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
