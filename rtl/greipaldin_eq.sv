// Greipaldin-EQ top level

module greipaldin_eq
  import greipaldin_eq_pkg::*;
#(
  parameter int SYMBOLS = 16
) (
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   host_clk,
  input  logic                   host_rst_n,
  input  logic                   cfg_clk,
  input  logic                   cfg_rst_n,

  input  logic [8*SYMBOLS-1:0]   sample_data,
  input  logic                   sample_valid,
  output logic                   sample_ready,

  output logic [2*SYMBOLS-1:0]   decision_data,
  output logic                   decision_valid,

  output logic [255:0]           readout_tdata,
  output logic                   readout_tvalid,
  output logic                   readout_tlast,
  output logic [1:0]             readout_tuser,
  input  logic                   readout_tready,

  input  logic                   reg_req,
  input  logic                   reg_write,
  input  logic [15:0]            reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic [31:0]            reg_rdata,

  input  logic                   scan_enable,
  input  logic [15:0]            scan_in,
  output logic [15:0]            scan_out
);

  // Stage of a block in the datapath, in cycles after its sample buffer read
  // enable: window 3, CTLE products 4, CTLE output 5, decision map 9, resolved decisions 12,
  // slicer input 13, slicer stream and decision pins 14.
  localparam int WINDOW_STAGE = 3;
  localparam int SIGN_STAGE = 5;
  localparam int MAP_STAGE = 9;
  localparam int SLICER_STAGE = 14;
  localparam int UPDATERS = 4;
  localparam int CTLE_STAGE = 4;
  localparam int HISTORY = 2;
  localparam int CTLE_HISTORY = 4;

  function automatic logic [7:0] saturate_8(logic [10:0] value);
    if ($signed(value) > 11'sd127)  return 8'h7f;
    if ($signed(value) < -11'sd128) return 8'h80;
    return value[7:0];
  endfunction

  // resets
  logic core_reset;
  logic host_reset;
  logic cfg_reset;

  reset_synchronizer u_core_reset_sync (.clk(core_clk), .reset_n(core_rst_n), .reset(core_reset));
  reset_synchronizer u_host_reset_sync (.clk(host_clk), .reset_n(host_rst_n), .reset(host_reset));
  reset_synchronizer u_cfg_reset_sync  (.clk(cfg_clk),  .reset_n(cfg_rst_n),  .reset(cfg_reset));

  // scan chains are stitched after placement
  assign scan_out = '0;

  // record control
  logic         sample_write_enable;
  logic         sample_write_half;
  logic [8:0]   sample_write_beat;
  logic [127:0] sample_write_data;
  logic         sample_read_enable;
  logic         sample_read_half;
  logic [8:0]   sample_read_beat;
  block_tag_t   sample_read_tag;
  config_t      datapath_config;
  logic         adapt_restart;
  logic         slicer_valid;
  block_tag_t   slicer_tag;
  logic         output_read_enable;
  logic         output_read_half;
  logic [7:0]   output_read_word;
  logic [255:0] output_read_data;

  logic                          hist_clear;
  logic [UPDATERS-1:0]           hist_read_enable;
  logic [1:0]                    hist_read_level;
  logic [6:0]                    hist_read_word;
  logic [UPDATERS-1:0][63:0]     hist_read_data;
  logic [UPDATERS-1:0]           hist_clear_busy;
  logic [UPDATERS-1:0]           hist_update_busy;

  config_t      core_config;
  logic         core_config_valid;
  command_t     core_command;
  logic         core_command_valid;
  logic         core_command_ready;

  logic         fifo_write_enable;
  logic [255:0] fifo_write_data;
  logic [1:0]   fifo_write_kind;
  logic         fifo_write_last;
  logic [4:0]   fifo_write_free;
  logic         fifo_write_flush;
  logic         fifo_dropped;
  logic [2:0]   fifo_dropped_packets;
  logic         fifo_host_resetting;

  logic         status_hist_running;
  logic         status_hist_stopping;
  logic         status_hist_busy;
  logic         status_cmd_rejected;
  logic         status_record_active;
  logic         status_core_ready;
  logic [31:0]  status_record_count;
  logic [31:0]  status_dropped_count;

  record_control u_record_control (
    .clk                  (core_clk),
    .reset                (core_reset),
    .sample_data          (sample_data),
    .sample_valid         (sample_valid),
    .sample_ready         (sample_ready),
    .sample_write_enable  (sample_write_enable),
    .sample_write_half    (sample_write_half),
    .sample_write_beat    (sample_write_beat),
    .sample_write_data    (sample_write_data),
    .sample_read_enable   (sample_read_enable),
    .sample_read_half     (sample_read_half),
    .sample_read_beat     (sample_read_beat),
    .sample_read_tag      (sample_read_tag),
    .datapath_config      (datapath_config),
    .adapt_restart        (adapt_restart),
    .slicer_valid         (slicer_valid),
    .slicer_tag           (slicer_tag),
    .output_read_enable   (output_read_enable),
    .output_read_half     (output_read_half),
    .output_read_word     (output_read_word),
    .output_read_data     (output_read_data),
    .hist_clear           (hist_clear),
    .hist_read_enable     (hist_read_enable),
    .hist_read_level      (hist_read_level),
    .hist_read_word       (hist_read_word),
    .hist_read_data       (hist_read_data),
    .hist_clear_busy      (hist_clear_busy),
    .hist_update_busy     (hist_update_busy),
    .core_config          (core_config),
    .core_config_valid    (core_config_valid),
    .core_command         (core_command),
    .core_command_valid   (core_command_valid),
    .core_command_ready   (core_command_ready),
    .fifo_write_enable    (fifo_write_enable),
    .fifo_write_data      (fifo_write_data),
    .fifo_write_kind      (fifo_write_kind),
    .fifo_write_last      (fifo_write_last),
    .fifo_write_free      (fifo_write_free),
    .fifo_write_flush     (fifo_write_flush),
    .fifo_dropped         (fifo_dropped),
    .fifo_dropped_packets (fifo_dropped_packets),
    .fifo_host_resetting  (fifo_host_resetting),
    .status_hist_running  (status_hist_running),
    .status_hist_stopping (status_hist_stopping),
    .status_hist_busy     (status_hist_busy),
    .status_cmd_rejected  (status_cmd_rejected),
    .status_record_active (status_record_active),
    .status_core_ready    (status_core_ready),
    .status_record_count  (status_record_count),
    .status_dropped_count (status_dropped_count)
  );

  // sample buffer
  logic         block_valid;
  block_tag_t   block_tag;
  logic [127:0] block_samples;

  sample_buffer u_sample_buffer (
    .clk           (core_clk),
    .reset         (core_reset),
    .scan_enable   (scan_enable),
    .write_enable  (sample_write_enable),
    .write_half    (sample_write_half),
    .write_beat    (sample_write_beat),
    .write_data    (sample_write_data),
    .read_enable   (sample_read_enable),
    .read_half     (sample_read_half),
    .read_beat     (sample_read_beat),
    .read_tag      (sample_read_tag),
    .block_valid   (block_valid),
    .block_tag     (block_tag),
    .block_samples (block_samples)
  );

  // block tags along the datapath
  logic       stage_valid [WINDOW_STAGE:SLICER_STAGE];
  block_tag_t stage_tag   [WINDOW_STAGE:SLICER_STAGE];

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      for (int stage = WINDOW_STAGE; stage <= SLICER_STAGE; stage++) stage_valid[stage] <= 1'b0;
    end else begin
      stage_valid[WINDOW_STAGE] <= block_valid;
      for (int stage = WINDOW_STAGE + 1; stage <= SLICER_STAGE; stage++)
        stage_valid[stage] <= stage_valid[stage - 1];
    end
    stage_tag[WINDOW_STAGE] <= block_tag;
    for (int stage = WINDOW_STAGE + 1; stage <= SLICER_STAGE; stage++)
      stage_tag[stage] <= stage_tag[stage - 1];
  end

  // Lane window: the block and the last two samples of the block before, which
  // are zero for the first block of a record. Entry 0 is the oldest sample.
  logic [SYMBOLS+HISTORY-1:0][7:0] window;

  always_ff @(posedge core_clk) begin
    if (block_valid) begin
      window[SYMBOLS+HISTORY-1:HISTORY] <= block_samples;
      window[HISTORY-1:0] <= block_tag.first ? '0 : window[SYMBOLS+HISTORY-1:SYMBOLS];
    end
  end

  // lanes
  logic [SYMBOLS/4-1:0][4:0][9:0] ffe_tap;
  logic [2:0][3:0][10:0]         threshold;
  logic [3:0][9:0]               feedback;
  logic [SYMBOLS-1:0][9:0]       ctle_output;
  logic [CTLE_HISTORY-1:0][9:0]  ctle_history;
  logic [SYMBOLS-1:0][4:0][1:0]  ctle_sign;
  logic [SYMBOLS-1:0][3:0][1:0]  map;
  logic [SYMBOLS-1:0][1:0]       decision;
  logic [SYMBOLS-1:0][1:0]       prior;
  logic [SYMBOLS-1:0][10:0]      lane_slicer_input;
  logic [SYMBOLS-1:0][1:0]       lane_slicer_decision;
  logic [SYMBOLS-1:0][1:0]       lane_slicer_prior;
  logic [4:0][9:0]               ffe_status;
  logic [9:0]                    dfe_status;
  logic [3:0][9:0]               level_status;

  // The CTLE outputs of the last four lanes wait a cycle for lanes 0 to 3 of
  // the next block, and are zero for the first block of a record.
  always_ff @(posedge core_clk) begin
    if (stage_valid[CTLE_STAGE])
      ctle_history <= stage_tag[CTLE_STAGE].first ? '0 : ctle_output[SYMBOLS-1:SYMBOLS-CTLE_HISTORY];
  end

  for (genvar i = 0; i < SYMBOLS; i++) begin : gen_lane
    logic [2:0][7:0] lane_window;
    logic [4:1][9:0] neighbour_ctle;

    for (genvar j = 0; j < 3; j++) begin : gen_sample
      assign lane_window[j] = window[HISTORY + i - j];
    end

    for (genvar j = 1; j < 5; j++) begin : gen_neighbour
      if (i >= j) begin : gen_lane_output
        assign neighbour_ctle[j] = ctle_output[i - j];
      end else begin : gen_history
        assign neighbour_ctle[j] = ctle_history[CTLE_HISTORY + i - j];
      end
    end

    equalizer_lane u_lane (
      .clk             (core_clk),
      .reset           (core_reset),
      .scan_enable     (scan_enable),
      .window_valid    (stage_valid[WINDOW_STAGE]),
      .window          (lane_window),
      .neighbour_ctle  (neighbour_ctle),
      .ctle            (datapath_config.ctle),
      .ffe_tap         (ffe_tap[i / 4]),
      .threshold       (threshold),
      .feedback        (feedback),
      .prior           (prior[i]),
      .decision        (decision[i]),
      .ctle_output     (ctle_output[i]),
      .ctle_sign       (ctle_sign[i]),
      .map             (map[i]),
      .slicer_input    (lane_slicer_input[i]),
      .slicer_decision (lane_slicer_decision[i]),
      .slicer_prior    (lane_slicer_prior[i])
    );
  end

  // resolver
  decision_resolver #(.SYMBOLS(SYMBOLS)) u_decision_resolver (
    .clk       (core_clk),
    .reset     (core_reset),
    .map_valid (stage_valid[MAP_STAGE]),
    .map_first (stage_tag[MAP_STAGE].first),
    .map       (map),
    .decision  (decision),
    .prior     (prior)
  );

  // LMS
  lms_adapter #(.SYMBOLS(SYMBOLS)) u_lms_adapter (
    .clk             (core_clk),
    .reset           (core_reset),
    .scan_enable     (scan_enable),
    .datapath_config (datapath_config),
    .adapt_restart   (adapt_restart),
    .record_start    (block_valid & block_tag.first),
    .sign_valid      (stage_valid[SIGN_STAGE]),
    .sign_first      (stage_tag[SIGN_STAGE].first),
    .ctle_sign       (ctle_sign),
    .slicer_input    (lane_slicer_input),
    .slicer_decision (lane_slicer_decision),
    .slicer_prior    (lane_slicer_prior),
    .ffe_tap         (ffe_tap),
    .threshold       (threshold),
    .feedback        (feedback),
    .ffe_status      (ffe_status),
    .dfe_status      (dfe_status),
    .level_status    (level_status)
  );

  // Decision stream. The decisions cross the long arm to the east edge
  // through a stage of their own before the pin registers.
  logic [SYMBOLS-1:0][1:0] decision_travel;

  always_ff @(posedge core_clk) begin
    decision_travel <= decision;
    decision_data   <= decision_travel;
    if (core_reset) decision_valid <= 1'b0;
    else            decision_valid <= stage_valid[SLICER_STAGE-1];
  end

  // slicer stream
  logic [SYMBOLS-1:0][7:0] slicer_data;
  logic [SYMBOLS-1:0][1:0] slicer_level;

  assign slicer_valid = stage_valid[SLICER_STAGE];
  assign slicer_tag   = stage_tag[SLICER_STAGE];

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < SYMBOLS; i++) slicer_data[i] <= saturate_8(lane_slicer_input[i]);
    slicer_level <= lane_slicer_decision;
  end

  // output buffer
  output_buffer u_output_buffer (
    .clk          (core_clk),
    .reset        (core_reset),
    .scan_enable  (scan_enable),
    .slicer_valid (slicer_valid),
    .slicer_tag   (slicer_tag),
    .slicer_data  (slicer_data),
    .read_enable  (output_read_enable),
    .read_half    (output_read_half),
    .read_word    (output_read_word),
    .read_data    (output_read_data)
  );

  // Histogram updates: updater h counts lane 4h + (n mod 4) of block n. The
  // pick is registered beside the lanes and again beside the updaters.
  logic [1:0]                hist_count;
  logic [1:0]                hist_phase;
  logic [UPDATERS-1:0]       hist_pick_valid;
  logic [UPDATERS-1:0][7:0]  hist_pick_bin;
  logic [UPDATERS-1:0][1:0]  hist_pick_level;
  logic [UPDATERS-1:0]       hist_update_valid;
  logic [UPDATERS-1:0][7:0]  hist_update_bin;
  logic [UPDATERS-1:0][1:0]  hist_update_level;

  assign hist_phase = slicer_tag.first ? 2'd0 : hist_count;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      hist_count        <= '0;
      hist_pick_valid   <= '0;
      hist_update_valid <= '0;
    end else begin
      if (slicer_valid) hist_count <= hist_phase + 1'b1;
      hist_pick_valid   <= {UPDATERS{slicer_valid & slicer_tag.hist_count}};
      hist_update_valid <= hist_pick_valid;
    end
    for (int h = 0; h < UPDATERS; h++) begin
      hist_pick_bin[h]   <= slicer_data[4*h + int'(hist_phase)] ^ 8'h80;
      hist_pick_level[h] <= slicer_level[4*h + int'(hist_phase)];
    end
    hist_update_bin   <= hist_pick_bin;
    hist_update_level <= hist_pick_level;
  end

  for (genvar h = 0; h < UPDATERS; h++) begin : gen_histogram
    histogram_updater u_histogram (
      .clk           (core_clk),
      .reset         (core_reset),
      .scan_enable   (scan_enable),
      .update_valid  (hist_update_valid[h]),
      .update_bin    (hist_update_bin[h]),
      .update_level  (hist_update_level[h]),
      .clear_request (hist_clear),
      .clear_busy    (hist_clear_busy[h]),
      .update_busy   (hist_update_busy[h]),
      .read_enable   (hist_read_enable[h]),
      .read_level    (hist_read_level),
      .read_word     (hist_read_word),
      .read_data     (hist_read_data[h])
    );
  end

  // readout
  logic         fifo_read_valid;
  logic [255:0] fifo_read_data;
  logic [1:0]   fifo_read_kind;
  logic         fifo_read_last;
  logic         fifo_read_enable;
  logic         fifo_read_flush;
  logic         packet_delivered;

  readout_fifo u_readout_fifo (
    .core_clk         (core_clk),
    .core_reset       (core_reset),
    .host_clk         (host_clk),
    .host_reset       (host_reset),
    .write_enable     (fifo_write_enable),
    .write_data       (fifo_write_data),
    .write_kind       (fifo_write_kind),
    .write_last       (fifo_write_last),
    .write_free       (fifo_write_free),
    .write_flush      (fifo_write_flush),
    .dropped          (fifo_dropped),
    .dropped_packets  (fifo_dropped_packets),
    .host_resetting   (fifo_host_resetting),
    .read_valid       (fifo_read_valid),
    .read_data        (fifo_read_data),
    .read_kind        (fifo_read_kind),
    .read_last        (fifo_read_last),
    .read_enable      (fifo_read_enable),
    .read_flush       (fifo_read_flush),
    .packet_delivered (packet_delivered)
  );

  readout_stream u_readout_stream (
    .clk              (host_clk),
    .reset            (host_reset),
    .readout_tdata    (readout_tdata),
    .readout_tvalid   (readout_tvalid),
    .readout_tlast    (readout_tlast),
    .readout_tuser    (readout_tuser),
    .readout_tready   (readout_tready),
    .fifo_valid       (fifo_read_valid),
    .fifo_data        (fifo_read_data),
    .fifo_kind        (fifo_read_kind),
    .fifo_last        (fifo_read_last),
    .fifo_read        (fifo_read_enable),
    .fifo_flush       (fifo_read_flush),
    .packet_delivered (packet_delivered)
  );

  // register port and transfers
  config_t  register_config;
  logic     config_written;
  command_t command;
  logic     command_request;
  logic     command_taken;
  status_t  register_status;
  status_t  core_status;

  // status assembly
  always_comb begin
    core_status.hist_running  = status_hist_running;
    core_status.hist_stopping = status_hist_stopping;
    core_status.hist_busy     = status_hist_busy;
    core_status.cmd_rejected  = status_cmd_rejected;
    core_status.record_active = status_record_active;
    core_status.core_ready    = status_core_ready;
    core_status.record_count  = status_record_count;
    core_status.dropped_count = status_dropped_count;
    core_status.ffe_tap       = ffe_status;
    core_status.dfe_tap       = dfe_status;
    core_status.level         = level_status;
  end

  register_file u_register_file (
    .clk             (cfg_clk),
    .reset           (cfg_reset),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .register_config (register_config),
    .config_written  (config_written),
    .command         (command),
    .command_request (command_request),
    .command_taken   (command_taken),
    .register_status (register_status)
  );

  config_transfer u_config_transfer (
    .cfg_clk            (cfg_clk),
    .cfg_reset          (cfg_reset),
    .core_clk           (core_clk),
    .core_reset         (core_reset),
    .register_config    (register_config),
    .config_written     (config_written),
    .command            (command),
    .command_request    (command_request),
    .command_taken      (command_taken),
    .core_config        (core_config),
    .core_config_valid  (core_config_valid),
    .core_command       (core_command),
    .core_command_valid (core_command_valid),
    .core_command_ready (core_command_ready)
  );

  status_transfer u_status_transfer (
    .core_clk        (core_clk),
    .cfg_clk         (cfg_clk),
    .cfg_reset       (cfg_reset),
    .core_status     (core_status),
    .register_status (register_status)
  );

endmodule
