// Control outputs known after the resets, from an unknown start, in functional mode

`timescale 1ns/1ps

module reset_x_tb;

  localparam realtime CORE_PERIOD = 0.714;
  localparam realtime HOST_PERIOD = 1.0;
  localparam realtime CFG_PERIOD = 10.0;
  localparam int RESET_CYCLES = 4;
  localparam realtime RECOVERY_LIMIT = 3000.0;
  localparam int TRAFFIC_CYCLES = 1500;

  logic core_clk = 1'b0;
  logic host_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic host_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  logic [127:0] sample_data = '0;
  logic sample_valid = 1'b0;
  logic readout_tready = 1'b1;
  wire sample_ready;
  wire decision_valid;
  wire readout_tvalid;
  wire readout_tlast;
  wire [1:0] readout_tuser;
  wire reg_ack;

  // scan_out is left out: in functional mode it shows the last flop of each
  // chain, which no reset clears
  greipaldin_eq dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .host_clk       (host_clk),
    .host_rst_n     (host_rst_n),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .sample_data    (sample_data),
    .sample_valid   (sample_valid),
    .sample_ready   (sample_ready),
    .decision_data  (),
    .decision_valid (decision_valid),
    .readout_tdata  (),
    .readout_tvalid (readout_tvalid),
    .readout_tlast  (readout_tlast),
    .readout_tuser  (readout_tuser),
    .readout_tready (readout_tready),
    .reg_req        (1'b0),
    .reg_write      (1'b0),
    .reg_addr       (16'h0000),
    .reg_wdata      (32'h0000_0000),
    .reg_ack        (reg_ack),
    .reg_rdata      (),
    .scan_enable    (1'b0),
    .scan_in        (16'h0000),
    .scan_out       ()
  );

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(HOST_PERIOD / 2) host_clk = ~host_clk;
  always #(CFG_PERIOD / 2) cfg_clk = ~cfg_clk;

  // Checking windows: the handshakes from the fourth edge of their clock in
  // reset on, every control output once the core has recovered. A value is
  // read at an edge, so the fourth edge's result is read at the fifth.
  bit handshakes_checked = 1'b0;
  bit recovered = 1'b0;
  bit all_checked = 1'b0;
  int core_edges = 0;
  int host_edges = 0;
  int cfg_edges = 0;

  typedef enum int {SAMPLE_READY, DECISION_VALID, READOUT_TVALID, READOUT_TLAST, READOUT_TUSER, REG_ACK, OUTPUTS} output_t;
  string names [OUTPUTS] = '{"sample_ready", "decision_valid", "readout_tvalid", "readout_tlast", "readout_tuser", "reg_ack"};
  int checked [OUTPUTS];
  int unknown [OUTPUTS];
  int high [OUTPUTS];
  realtime first_unknown [OUTPUTS];

  function automatic void sample(output_t which, logic [1:0] value, bit handshake);
    if (!(all_checked || (handshake && handshakes_checked))) return;
    checked[which]++;
    if (value != '0 && !$isunknown(value)) high[which]++;
    if ($isunknown(value)) begin
      if (unknown[which] == 0) first_unknown[which] = $realtime;
      unknown[which]++;
    end
  endfunction

  always @(posedge core_clk) begin
    core_edges++;
    if (core_edges > RESET_CYCLES) begin
      sample(SAMPLE_READY, {1'b0, sample_ready}, 1'b1);
      sample(DECISION_VALID, {1'b0, decision_valid}, 1'b1);
    end
  end

  always @(posedge host_clk) begin
    host_edges++;
    if (host_edges > RESET_CYCLES) begin
      sample(READOUT_TVALID, {1'b0, readout_tvalid}, 1'b1);
      sample(READOUT_TLAST, {1'b0, readout_tlast}, 1'b0);
      sample(READOUT_TUSER, readout_tuser, 1'b0);
    end
  end

  always @(posedge cfg_clk) begin
    cfg_edges++;
    if (cfg_edges > RESET_CYCLES) sample(REG_ACK, {1'b0, reg_ack}, 1'b1);
  end

  // At power-up the resets are asserted together and each is held for the
  // minimum length of the slowest clock, 4 cycles of cfg_clk, which the
  // interface specification asks for. Released earlier, the core samples the
  // configuration request before the cfg side has reset it.
  initial begin
    repeat (RESET_CYCLES) @(posedge cfg_clk);
    @(negedge core_clk) core_rst_n = 1'b1;
  end
  initial begin
    repeat (RESET_CYCLES) @(posedge cfg_clk);
    @(negedge host_clk) host_rst_n = 1'b1;
  end
  initial begin
    repeat (RESET_CYCLES) @(posedge cfg_clk);
    @(negedge cfg_clk) cfg_rst_n = 1'b1;
  end

  initial begin
    foreach (checked[i]) begin
      checked[i] = 0;
      unknown[i] = 0;
      high[i] = 0;
    end
    handshakes_checked = 1'b1;

    // Recovery ends when the core takes samples again
    fork
      wait (cfg_rst_n && core_rst_n && host_rst_n && sample_ready === 1'b1);
      #(RECOVERY_LIMIT);
    join_any
    disable fork;
    if (sample_ready !== 1'b1) begin
      $display("sample_ready did not rise within %0d ns of the start", int'(RECOVERY_LIMIT));
      report();
    end
    recovered = 1'b1;
    $display("recovered at %0.1f ns", $realtime);
    all_checked = 1'b1;

    // Records in, random backpressure out
    repeat (TRAFFIC_CYCLES) begin
      @(negedge core_clk);
      if (!sample_valid || sample_ready === 1'b1) begin
        sample_valid = 1'($urandom);
        sample_data = {$urandom, $urandom, $urandom, $urandom};
      end
      readout_tready = 1'($urandom);
    end

    report();
  end

  task automatic report();
    bit failed = 1'b0;
    foreach (names[i]) begin
      if (checked[i] == 0 || unknown[i] != 0) failed = 1'b1;
      if (unknown[i] != 0)
        $display("%s: FAIL, unknown at %0d of %0d edges, first at %0.3f ns", names[i], unknown[i], checked[i], first_unknown[i]);
      else if (checked[i] == 0)
        $display("%s: FAIL, never checked", names[i]);
      else
        $display("%s: pass, known at %0d edges, not zero at %0d", names[i], checked[i], high[i]);
    end
    if (!recovered) failed = 1'b1;
    if (failed) $error("RESET X FAIL");
    else $display("RESET X PASS");
    $finish;
  endtask

endmodule
