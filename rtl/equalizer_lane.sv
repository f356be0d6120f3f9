// One symbol phase of the equalizer. The lane computes its own CTLE output from
// three samples and takes the four before it from its neighbours, applies the
// FFE taps and compares the FFE output with the twelve thresholds, which gives
// its decision map for the resolver. The FFE output then waits for the resolved prior
// decision, which selects the feedback term of the slicer input.

module equalizer_lane (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_enable,
  input  logic                  window_valid,
  input  logic [2:0][7:0]       window,           // window[j] is x[k-j]
  input  logic [4:1][9:0]       neighbour_ctle,   // y[k-j]
  input  logic [2:0][7:0]       ctle,
  input  logic [4:0][9:0]       ffe_tap,
  input  logic [2:0][3:0][10:0] threshold,        // [t][p]
  input  logic [3:0][9:0]       feedback,
  input  logic [1:0]            prior,
  input  logic [1:0]            decision,
  output logic [9:0]            ctle_output,
  output logic [4:0][1:0]       ctle_sign,        // sg(y[k-j]), two's complement
  output logic [3:0][1:0]       map,
  output logic [10:0]           slicer_input,
  output logic [1:0]            slicer_decision,
  output logic [1:0]            slicer_prior
);

  localparam int BUSY_STAGES = 9;

  function automatic logic [9:0] saturate_10(logic signed [23:0] value);
    if (value > 24'sd511)  return 10'h1ff;
    if (value < -24'sd512) return 10'h200;
    return value[9:0];
  endfunction

  logic                   gated_clk;
  logic [BUSY_STAGES-1:0] busy;
  logic [2:0][7:0]        ctle_copy;

  logic [2:0][15:0]      ctle_product;
  logic [4:0][9:0]       ctle_window;
  logic [4:0][14:0]      ffe_high;
  logic [4:0][14:0]      ffe_low;
  logic [1:0][22:0]      ffe_sum;
  logic [9:0]            ffe_output;
  logic [3:0][9:0]       ffe_delay;

  // The lane's clock runs only while a block is in it. The busy flags see the
  // block from the window to the slicer register.
  always_ff @(posedge clk) begin
    if (reset) busy <= '0;
    else       busy <= {busy[BUSY_STAGES-2:0], window_valid};
  end

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (window_valid | (|busy)),
    .test_enable (scan_enable),
    .gated_clk   (gated_clk)
  );

  // The coefficients reach every CTLE product and change only while no block
  // is in the datapath, so each lane keeps a copy on the free-running clock.
  always_ff @(posedge clk) ctle_copy <= ctle;

  // CTLE products
  always_ff @(posedge gated_clk) begin
    for (int t = 0; t < 3; t++) ctle_product[t] <= $signed(ctle_copy[t]) * $signed(window[t]);
  end

  // CTLE sum
  always_ff @(posedge gated_clk) begin
    logic signed [23:0] sum;
    sum = 24'($signed(ctle_product[0])) + 24'($signed(ctle_product[1]))
        + 24'($signed(ctle_product[2])) + 24'sd32;
    ctle_output <= saturate_10(sum >>> 6);
  end

  assign ctle_window = {neighbour_ctle, ctle_output};

  always_comb begin
    for (int j = 0; j < 5; j++)
      ctle_sign[j] = ctle_window[j][9] ? 2'b11 : {1'b0, |ctle_window[j]};
  end

  // FFE partial products, each CTLE output split into a signed high and an
  // unsigned low half of five bits
  always_ff @(posedge gated_clk) begin
    for (int j = 0; j < 5; j++) begin
      ffe_high[j] <= $signed(ffe_tap[j]) * $signed(ctle_window[j][9:5]);
      ffe_low[j]  <= $signed(ffe_tap[j]) * $signed({1'b0, ctle_window[j][4:0]});
    end
  end

  // FFE sums, taps 0 to 2 and taps 3 and 4
  always_ff @(posedge gated_clk) begin
    logic signed [22:0] early;
    logic signed [22:0] late;
    early = 23'sd128;
    late  = '0;
    for (int j = 0; j < 3; j++)
      early += (23'($signed(ffe_high[j])) <<< 5) + 23'($signed(ffe_low[j]));
    for (int j = 3; j < 5; j++)
      late += (23'($signed(ffe_high[j])) <<< 5) + 23'($signed(ffe_low[j]));
    ffe_sum <= {late, early};
  end

  // FFE output
  always_ff @(posedge gated_clk) begin
    logic signed [22:0] sum;
    sum = $signed(ffe_sum[0]) + $signed(ffe_sum[1]);
    ffe_output <= saturate_10(24'(sum >>> 8));
  end

  // decision map: thresholds exceeded for each prior decision
  always_ff @(posedge gated_clk) begin
    for (int p = 0; p < 4; p++)
      map[p] <= 2'($signed(ffe_output) > $signed(threshold[0][p]))
              + 2'($signed(ffe_output) > $signed(threshold[1][p]))
              + 2'($signed(ffe_output) > $signed(threshold[2][p]));
  end

  // wait for the resolver
  always_ff @(posedge gated_clk) ffe_delay <= {ffe_delay[2:0], ffe_output};

  // slicer input
  always_ff @(posedge gated_clk) begin
    slicer_input    <= 11'($signed(ffe_delay[3])) - 11'($signed(feedback[prior]));
    slicer_decision <= decision;
    slicer_prior    <= prior;
  end

endmodule
