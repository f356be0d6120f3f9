package greipaldin_eq_pkg;

  // record geometry
  localparam int BLOCKS_PER_RECORD = 512;
  localparam int LMS_LOOP_BLOCKS = 24;

  // output buffer read latency, from read enable to data at the wrapper output
  localparam int OUTPUT_READ_LATENCY = 2;

  typedef struct packed {
    logic            record_readout;
    logic [2:0][7:0] ctle;
    logic [4:0][9:0] ffe_init;
    logic [9:0]      dfe_init;
    logic [3:0][7:0] target;
    logic [3:0]      step_ffe;
    logic [3:0]      step_dfe;
    logic [3:0]      step_level;
    logic            freeze_ffe;
    logic            freeze_dfe;
    logic            freeze_level;
  } config_t;

  typedef struct packed {
    logic adapt_restart;
    logic hist_start;
    logic hist_clear;
    logic hist_dump;
    logic hist_stop;
    logic counter_clear;
  } command_t;

  typedef struct packed {
    logic            hist_running;
    logic            hist_stopping;
    logic            hist_busy;
    logic            cmd_rejected;
    logic            record_active;
    logic            core_ready;
    logic [31:0]     record_count;
    logic [31:0]     dropped_count;
    logic [4:0][9:0] ffe_tap;
    logic [9:0]      dfe_tap;
    logic [3:0][9:0] level;
  } status_t;

  // travels with each block from the sample buffer read to the slicer output
  typedef struct packed {
    logic first;
    logic last;
    logic output_half;
    logic output_write;
    logic hist_count;
  } block_tag_t;

  localparam logic [31:0] ID_VALUE = 32'h4745_5131;

endpackage
