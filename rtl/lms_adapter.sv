// Sign-sign LMS of the FFE taps, the DFE tap and the four slicer levels. One
// error a block is taken from lane n mod SYMBOLS, and its update reaches the
// 16-bit accumulators in block order. The accumulators feed the lanes through
// a few broadcast stages, which also form the DFE feedback terms and the
// thresholds. The error path is padded so that the loop is exactly
// LMS_LOOP_BLOCKS blocks long.

module lms_adapter
  import greipaldin_eq_pkg::*;
#(
  parameter int SYMBOLS = 16
) (
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_enable,
  input  config_t                       datapath_config,
  input  logic                          adapt_restart,
  input  logic                          record_start,
  input  logic                          sign_valid,
  input  logic                          sign_first,
  input  logic [SYMBOLS-1:0][4:0][1:0]  ctle_sign,
  input  logic [SYMBOLS-1:0][10:0]      slicer_input,
  input  logic [SYMBOLS-1:0][1:0]       slicer_decision,
  input  logic [SYMBOLS-1:0][1:0]       slicer_prior,
  output logic [SYMBOLS/4-1:0][4:0][9:0] ffe_tap,
  output logic [2:0][3:0][10:0]         threshold,
  output logic [3:0][9:0]               feedback,
  output logic [4:0][9:0]               ffe_status,
  output logic [9:0]                    dfe_status,
  output logic [3:0][9:0]               level_status
);

  // Loop accounting, in cycles of a block's passage. A lane uses the taps in
  // its FFE product stage, the thresholds 3 cycles later and the feedback terms
  // 7 cycles later, and its slicer register is loaded 8 cycles after the taps
  // were used. From there the error takes the input, sign and pad stages to the
  // accumulators, and the new state takes TAP_STAGES back to the lanes. Block m
  // thus sees the updates of blocks up to m - LMS_LOOP_BLOCKS when
  // 8 + 2 + PAD_STAGES + 1 + TAP_STAGES = LMS_LOOP_BLOCKS.
  localparam int TAP_TO_SLICER = 8;
  localparam int SIGN_TO_SLICER = 8;
  localparam int TAP_STAGES = 2;
  localparam int TAP_COPIES = SYMBOLS / 4;
  localparam int THRESHOLD_STAGES = TAP_STAGES + 3;
  localparam int FEEDBACK_STAGES = TAP_STAGES + 7;
  localparam int PAD_STAGES = LMS_LOOP_BLOCKS - TAP_TO_SLICER - 3 - TAP_STAGES;
  localparam int ERROR_BLOCKS = BLOCKS_PER_RECORD - LMS_LOOP_BLOCKS;
  localparam int LANE_BITS = $clog2(SYMBOLS);
  localparam int COUNT_BITS = $clog2(BLOCKS_PER_RECORD);

  typedef struct packed {
    logic                 valid;
    logic [LANE_BITS-1:0] lane;
    logic [4:0][1:0]      sign;
  } pick_t;

  typedef struct packed {
    logic            valid;
    logic [10:0]     slicer_input;
    logic [1:0]      decision;
    logic [1:0]      prior;
    logic [4:0][1:0] sign;
  } error_t;

  typedef struct packed {
    logic            valid;
    logic [10:0]     slicer_input;
    logic [1:0]      decision;
    logic [4:0][1:0] ffe_direction;
    logic [1:0]      dfe_direction;
  } update_t;

  function automatic logic [1:0] sign_of(logic signed [11:0] value);
    return value[11] ? 2'b11 : {1'b0, |value};
  endfunction

  function automatic logic [1:0] sign_product(logic [1:0] a, logic [1:0] b);
    if (a == 2'b00 || b == 2'b00) return 2'b00;
    return (a[1] ^ b[1]) ? 2'b11 : 2'b01;
  endfunction

  // value + direction * 2^step, saturated to 16 bits
  function automatic logic [15:0] adjust(logic [15:0] value, logic [1:0] direction, logic [3:0] step);
    logic signed [17:0] amount;
    logic signed [17:0] result;
    amount = 18'sd1 <<< step;
    result = 18'($signed(value));
    if (direction == 2'b01) result = result + amount;
    if (direction == 2'b11) result = result - amount;
    if (result > 18'sd32767)  return 16'h7fff;
    if (result < -18'sd32768) return 16'h8000;
    return result[15:0];
  endfunction

  logic gated_clk;
  logic all_frozen;
  logic reload_pending;

  logic [COUNT_BITS-1:0] block_count;
  logic [COUNT_BITS-1:0] block_index;

  pick_t [SIGN_TO_SLICER-1:0] pick;
  error_t                     error;
  update_t                    signs;
  update_t [PAD_STAGES-1:0]   pad;
  update_t                    update;

  logic [4:0][15:0] ffe_accumulator;
  logic [15:0]      dfe_accumulator;
  logic [3:0][15:0] level_accumulator;

  logic [4:0][9:0]                            tap_stage;
  logic [TAP_COPIES-1:0][4:0][9:0]            tap_copy;
  logic [FEEDBACK_STAGES-1:0][3:0][9:0]       feedback_stage;
  logic [THRESHOLD_STAGES-3:0][2:0][9:0]      midpoint_stage;
  logic [1:0][2:0][3:0][10:0]                 threshold_stage;

  // The accumulators and the error path stop while everything is frozen, but
  // keep their clock for a reset and for the reload.
  assign all_frozen = datapath_config.freeze_ffe & datapath_config.freeze_dfe
                    & datapath_config.freeze_level;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (reset | reload_pending | ~all_frozen),
    .test_enable (scan_enable),
    .gated_clk   (gated_clk)
  );

  // The configuration that arrives after a core reset, or that comes with a
  // restart, is loaded until the next record reaches the lanes.
  always_ff @(posedge clk) begin
    if (reset || adapt_restart) reload_pending <= 1'b1;
    else if (record_start)      reload_pending <= 1'b0;
  end

  // block count
  assign block_index = sign_first ? '0 : block_count;

  always_ff @(posedge gated_clk) begin
    if (reset)           block_count <= '0;
    else if (sign_valid) block_count <= block_index + 1'b1;
  end

  // error lane pick
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      for (int stage = 0; stage < SIGN_TO_SLICER; stage++) pick[stage].valid <= 1'b0;
    end else begin
      pick[0].valid <= sign_valid && block_index < COUNT_BITS'(ERROR_BLOCKS);
      for (int stage = 1; stage < SIGN_TO_SLICER; stage++) pick[stage].valid <= pick[stage - 1].valid;
    end
    pick[0].lane <= block_index[LANE_BITS-1:0];
    pick[0].sign <= ctle_sign[block_index[LANE_BITS-1:0]];
    for (int stage = 1; stage < SIGN_TO_SLICER; stage++) begin
      pick[stage].lane <= pick[stage - 1].lane;
      pick[stage].sign <= pick[stage - 1].sign;
    end
  end

  // error input
  always_ff @(posedge gated_clk) begin
    if (reset) error.valid <= 1'b0;
    else       error.valid <= pick[SIGN_TO_SLICER-1].valid;
    error.slicer_input <= slicer_input[pick[SIGN_TO_SLICER-1].lane];
    error.decision     <= slicer_decision[pick[SIGN_TO_SLICER-1].lane];
    error.prior        <= slicer_prior[pick[SIGN_TO_SLICER-1].lane];
    error.sign         <= pick[SIGN_TO_SLICER-1].sign;
  end

  // error and tap directions
  always_ff @(posedge gated_clk) begin
    logic [1:0] error_sign;
    error_sign = sign_of(12'($signed(error.slicer_input))
                         - 12'($signed(datapath_config.target[error.decision])));
    if (reset) signs.valid <= 1'b0;
    else       signs.valid <= error.valid;
    signs.slicer_input <= error.slicer_input;
    signs.decision     <= error.decision;
    for (int j = 0; j < 5; j++)
      signs.ffe_direction[j] <= sign_product(sign_product(error_sign, error.sign[j]), 2'b11);
    signs.dfe_direction <= sign_product(error_sign,
                                        sign_of(12'($signed(datapath_config.target[error.prior]))));
  end

  // loop pad
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      for (int stage = 0; stage < PAD_STAGES; stage++) pad[stage].valid <= 1'b0;
    end else begin
      pad[0] <= signs;
      for (int stage = 1; stage < PAD_STAGES; stage++) pad[stage] <= pad[stage - 1];
    end
  end

  assign update = pad[PAD_STAGES-1];

  // accumulators
  always_ff @(posedge gated_clk) begin
    if (reset || reload_pending) begin
      for (int j = 0; j < 5; j++) ffe_accumulator[j] <= {datapath_config.ffe_init[j], 6'd0};
      dfe_accumulator <= {datapath_config.dfe_init, 6'd0};
      for (int l = 0; l < 4; l++)
        level_accumulator[l] <= {{2{datapath_config.target[l][7]}}, datapath_config.target[l], 6'd0};
    end else if (update.valid) begin
      if (!datapath_config.freeze_ffe)
        for (int j = 0; j < 5; j++)
          ffe_accumulator[j] <= adjust(ffe_accumulator[j], update.ffe_direction[j],
                                       datapath_config.step_ffe);
      if (!datapath_config.freeze_dfe)
        dfe_accumulator <= adjust(dfe_accumulator, update.dfe_direction, datapath_config.step_dfe);
      if (!datapath_config.freeze_level)
        for (int l = 0; l < 4; l++)
          if (update.decision == 2'(l))
            level_accumulator[l] <= adjust(level_accumulator[l],
                                           sign_of(12'($signed(update.slicer_input))
                                                   - 12'($signed(level_accumulator[l][15:6]))),
                                           datapath_config.step_level);
    end
  end

  // status
  always_comb begin
    for (int j = 0; j < 5; j++) ffe_status[j] = ffe_accumulator[j][15:6];
    dfe_status = dfe_accumulator[15:6];
    for (int l = 0; l < 4; l++) level_status[l] = level_accumulator[l][15:6];
  end

  // Broadcast: taps, in TAP_STAGES stages. The last stage has a copy for every
  // four lanes, because each tap bit drives some twenty partial products a lane.
  always_ff @(posedge clk) begin
    tap_stage <= ffe_status;
    for (int copy = 0; copy < TAP_COPIES; copy++) tap_copy[copy] <= tap_stage;
  end

  assign ffe_tap = tap_copy;

  // broadcast: feedback terms and level midpoints
  always_ff @(posedge clk) begin
    logic signed [23:0] product;
    for (int p = 0; p < 4; p++) begin
      product = 24'($signed(dfe_status)) * 24'($signed(datapath_config.target[p])) + 24'sd128;
      feedback_stage[0][p] <= 10'(product >>> 8);
    end
    for (int t = 0; t < 3; t++)
      midpoint_stage[0][t] <= 10'((11'($signed(level_status[t])) + 11'($signed(level_status[t + 1]))) >>> 1);
    for (int stage = 1; stage < FEEDBACK_STAGES; stage++) feedback_stage[stage] <= feedback_stage[stage - 1];
    for (int stage = 1; stage < THRESHOLD_STAGES - 2; stage++) midpoint_stage[stage] <= midpoint_stage[stage - 1];
  end

  assign feedback = feedback_stage[FEEDBACK_STAGES-1];

  // broadcast: thresholds
  always_ff @(posedge clk) begin
    for (int t = 0; t < 3; t++)
      for (int p = 0; p < 4; p++)
        threshold_stage[0][t][p] <= 11'($signed(midpoint_stage[THRESHOLD_STAGES-3][t]))
                                  + 11'($signed(feedback_stage[THRESHOLD_STAGES-3][p]));
    threshold_stage[1] <= threshold_stage[0];
  end

  assign threshold = threshold_stage[1];

endmodule
