// Bit-exact reference model of Greipaldin-EQ for the testbench
package greipaldin_eq_model;

  // record geometry
  localparam int SYMBOLS = 16;
  localparam int BLOCKS = 512;
  localparam int RECORD_LENGTH = SYMBOLS * BLOCKS;
  localparam int LOOP_DELAY = 24;
  localparam int ERROR_BLOCKS = BLOCKS - LOOP_DELAY;
  localparam int UPDATERS = 4;
  localparam int LEVELS = 4;
  localparam int BINS = 256;
  localparam int WORDS = BINS / 2;

  // packet kinds and lengths
  localparam int KIND_RECORD = 0;
  localparam int KIND_HISTOGRAM = 1;
  localparam int KIND_FILLER = 3;
  localparam int RECORD_BEATS = 256;
  localparam int DUMP_BEATS = 512;

  // register map
  localparam int ADDR_ID = 'h00;
  localparam int ADDR_CONTROL = 'h01;
  localparam int ADDR_CTLE = 'h02;
  localparam int ADDR_FFE_INIT01 = 'h03;
  localparam int ADDR_FFE_INIT23 = 'h04;
  localparam int ADDR_FFE_INIT4_DFE = 'h05;
  localparam int ADDR_TARGET = 'h06;
  localparam int ADDR_ADAPT = 'h07;
  localparam int ADDR_COMMAND = 'h08;
  localparam int ADDR_STATUS = 'h10;
  localparam int ADDR_RECORD_COUNT = 'h11;
  localparam int ADDR_DROPPED_COUNT = 'h12;
  localparam int ADDR_FFE_TAP01 = 'h13;
  localparam int ADDR_FFE_TAP23 = 'h14;
  localparam int ADDR_FFE_TAP4_DFE = 'h15;
  localparam int ADDR_LEVEL01 = 'h16;
  localparam int ADDR_LEVEL23 = 'h17;
  localparam int REGISTER_SPAN = 'h18;

  localparam bit [31:0] ID_VALUE = 32'h4745_5131;

  // COMMAND bits
  localparam bit [31:0] CMD_ADAPT_RESTART = 32'h01;
  localparam bit [31:0] CMD_HIST_START = 32'h02;
  localparam bit [31:0] CMD_HIST_STOP = 32'h04;
  localparam bit [31:0] CMD_HIST_CLEAR = 32'h08;
  localparam bit [31:0] CMD_HIST_DUMP = 32'h10;
  localparam bit [31:0] CMD_COUNTER_CLEAR = 32'h20;

  // STATUS bits
  localparam int STATUS_HIST_RUNNING = 0;
  localparam int STATUS_HIST_STOPPING = 1;
  localparam int STATUS_HIST_BUSY = 2;
  localparam int STATUS_CMD_REJECTED = 3;
  localparam int STATUS_RECORD_ACTIVE = 4;
  localparam int STATUS_CORE_READY = 5;

  function automatic bit register_listed(int address);
    return (address >= ADDR_ID && address <= ADDR_COMMAND) ||
           (address >= ADDR_STATUS && address <= ADDR_LEVEL23);
  endfunction

  function automatic bit register_writable(int address);
    return address >= ADDR_CONTROL && address <= ADDR_ADAPT;
  endfunction

  function automatic bit [31:0] register_mask(int address);
    case (address)
      ADDR_CONTROL: return 32'h0000_0001;
      ADDR_CTLE: return 32'h00FF_FFFF;
      ADDR_FFE_INIT01, ADDR_FFE_INIT23, ADDR_FFE_INIT4_DFE: return 32'h03FF_03FF;
      ADDR_TARGET: return 32'hFFFF_FFFF;
      ADDR_ADAPT: return 32'h0007_0FFF;
      default: return 32'h0;
    endcase
  endfunction

  function automatic bit [31:0] register_reset_value(int address);
    case (address)
      ADDR_ID: return ID_VALUE;
      ADDR_CONTROL: return 32'h0000_0001;
      ADDR_CTLE: return 32'h0000_0040;
      ADDR_FFE_INIT01: return 32'h0000_0100;
      ADDR_TARGET: return 32'h6020_E0A0;
      ADDR_ADAPT: return 32'h0000_0444;
      default: return 32'h0;
    endcase
  endfunction

  // number formats
  function automatic int saturate(int value, int bits);
    int high;
    int low;
    high = (1 << (bits - 1)) - 1;
    low = -(1 << (bits - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic int sign(int value);
    if (value > 0) return 1;
    if (value < 0) return -1;
    return 0;
  endfunction

  function automatic int signed_field(bit [31:0] word, int low, int bits);
    bit [31:0] raw;
    raw = (word >> low) & ((32'd1 << bits) - 1);
    if (raw[bits - 1]) return int'(raw) - (1 << bits);
    return int'(raw);
  endfunction

  function automatic int unsigned_field(bit [31:0] word, int low, int bits);
    return int'((word >> low) & ((32'd1 << bits) - 1));
  endfunction

  function automatic bit [31:0] pack_pair(int low_value, int high_value);
    bit [31:0] word;
    word = 0;
    word[9:0] = low_value[9:0];
    word[25:16] = high_value[9:0];
    return word;
  endfunction

  // Configuration as the core holds it
  class equalizer_config;
    bit record_readout;
    int ctle [3];
    int ffe_init [5];
    int dfe_init;
    int target [4];
    int step_ffe;
    int step_dfe;
    int step_level;
    bit freeze_ffe;
    bit freeze_dfe;
    bit freeze_level;

    function void decode(bit [31:0] registers [REGISTER_SPAN]);
      record_readout = registers[ADDR_CONTROL][0];
      for (int i = 0; i < 3; i++) ctle[i] = signed_field(registers[ADDR_CTLE], 8 * i, 8);
      ffe_init[0] = signed_field(registers[ADDR_FFE_INIT01], 0, 10);
      ffe_init[1] = signed_field(registers[ADDR_FFE_INIT01], 16, 10);
      ffe_init[2] = signed_field(registers[ADDR_FFE_INIT23], 0, 10);
      ffe_init[3] = signed_field(registers[ADDR_FFE_INIT23], 16, 10);
      ffe_init[4] = signed_field(registers[ADDR_FFE_INIT4_DFE], 0, 10);
      dfe_init = signed_field(registers[ADDR_FFE_INIT4_DFE], 16, 10);
      for (int l = 0; l < LEVELS; l++) target[l] = signed_field(registers[ADDR_TARGET], 8 * l, 8);
      step_ffe = unsigned_field(registers[ADDR_ADAPT], 0, 4);
      step_dfe = unsigned_field(registers[ADDR_ADAPT], 4, 4);
      step_level = unsigned_field(registers[ADDR_ADAPT], 8, 4);
      freeze_ffe = registers[ADDR_ADAPT][16];
      freeze_dfe = registers[ADDR_ADAPT][17];
      freeze_level = registers[ADDR_ADAPT][18];
    endfunction
  endclass

  // What one record gives at the ports
  class record_result;
    int index;
    bit readout;
    bit counted;
    bit [31:0] decision_beats [BLOCKS];
    bit [255:0] readout_beats [RECORD_BEATS];
    bit [1:0] decisions [RECORD_LENGTH];
    byte stored [RECORD_LENGTH];
  endclass

  class equalizer_model;
    bit [31:0] registers [REGISTER_SPAN];
    equalizer_config settings;

    // LMS accumulators
    int ffe_acc [5];
    int dfe_acc;
    int level_acc [LEVELS];

    // histogram and command state
    bit [31:0] histogram [UPDATERS][LEVELS][BINS];
    bit [31:0] dump_copy [UPDATERS][LEVELS][BINS];
    bit counting;
    bit start_pending;
    bit stop_pending;
    bit restart_pending;
    bit cmd_rejected;
    bit [31:0] record_count;
    bit [31:0] dropped_count;
    int records_processed;

    // per-record working arrays
    int ctle_out [RECORD_LENGTH];
    int slicer_in [RECORD_LENGTH];
    int block_ffe [BLOCKS][5];
    int block_dfe [BLOCKS];
    int block_level [BLOCKS][LEVELS];

    function new();
      settings = new();
      reset_registers();
      core_reset(1);
    endfunction

    // register file
    function void reset_registers();
      for (int a = 0; a < REGISTER_SPAN; a++) registers[a] = register_reset_value(a);
      settings.decode(registers);
    endfunction

    function void write_register(int address, bit [31:0] data);
      if (register_writable(address)) registers[address] = data & register_mask(address);
      settings.decode(registers);
    endfunction

    function bit [31:0] status_word(bit busy, bit stopping, bit active);
      bit [31:0] word;
      word = 0;
      word[STATUS_HIST_RUNNING] = counting | start_pending;
      word[STATUS_HIST_STOPPING] = stopping;
      word[STATUS_HIST_BUSY] = busy;
      word[STATUS_CMD_REJECTED] = cmd_rejected;
      word[STATUS_RECORD_ACTIVE] = active;
      word[STATUS_CORE_READY] = 1'b1;
      return word;
    endfunction

    // expected read of an idle block; unlisted addresses read zero
    function bit [31:0] read_register(int address);
      // until the next record starts, the accumulators follow the configuration
      if (restart_pending) load_accumulators();
      case (address)
        ADDR_STATUS: return status_word(0, 0, 0);
        ADDR_RECORD_COUNT: return record_count;
        ADDR_DROPPED_COUNT: return dropped_count;
        ADDR_FFE_TAP01: return pack_pair(ffe_acc[0] >>> 6, ffe_acc[1] >>> 6);
        ADDR_FFE_TAP23: return pack_pair(ffe_acc[2] >>> 6, ffe_acc[3] >>> 6);
        ADDR_FFE_TAP4_DFE: return pack_pair(ffe_acc[4] >>> 6, dfe_acc >>> 6);
        ADDR_LEVEL01: return pack_pair(level_acc[0] >>> 6, level_acc[1] >>> 6);
        ADDR_LEVEL23: return pack_pair(level_acc[2] >>> 6, level_acc[3] >>> 6);
        ADDR_COMMAND: return 0;
        default: begin
          if (address < REGISTER_SPAN && register_listed(address)) return registers[address];
          return 0;
        end
      endcase
    endfunction

    // Expected read while core_rst_n is held low, in the bits that the mask
    // sets. Counting has stopped, no record runs, RECORD_COUNT and
    // CMD_REJECTED are zero and the core is not ready. HIST_BUSY, the taps
    // and the levels are left open.
    function bit [31:0] reset_read(int address);
      return 0;
    endfunction

    function bit [31:0] reset_read_mask(int address);
      bit [31:0] mask;
      mask = 0;
      case (address)
        ADDR_STATUS: begin
          mask[STATUS_HIST_RUNNING] = 1'b1;
          mask[STATUS_HIST_STOPPING] = 1'b1;
          mask[STATUS_CMD_REJECTED] = 1'b1;
          mask[STATUS_RECORD_ACTIVE] = 1'b1;
          mask[STATUS_CORE_READY] = 1'b1;
        end
        ADDR_RECORD_COUNT: mask = 32'hFFFF_FFFF;
        default: ;
      endcase
      return mask;
    endfunction

    // core reset and ADAPT_RESTART
    function void load_accumulators();
      for (int j = 0; j < 5; j++) ffe_acc[j] = settings.ffe_init[j] * 64;
      dfe_acc = settings.dfe_init * 64;
      for (int l = 0; l < LEVELS; l++) level_acc[l] = settings.target[l] * 64;
    endfunction

    function void clear_histograms();
      for (int h = 0; h < UPDATERS; h++)
        for (int l = 0; l < LEVELS; l++)
          for (int b = 0; b < BINS; b++) histogram[h][l][b] = 0;
    endfunction

    // A core reset keeps DROPPED_COUNT unless host_rst_n was low at some
    // time while core_rst_n was low.
    function void core_reset(bit host_in_reset = 0);
      load_accumulators();
      clear_histograms();
      counting = 0;
      start_pending = 0;
      stop_pending = 0;
      restart_pending = 1;
      record_count = 0;
      cmd_rejected = 0;
      if (host_in_reset) dropped_count = 0;
    endfunction

    // Commands of an idle block, in the order the register file carries them
    // out. Returns 1 when a dump was taken; its counts are in dump_copy.
    function bit command(bit [31:0] bits);
      bit dumped;
      bit running;
      dumped = 0;
      if ((bits & CMD_COUNTER_CLEAR) != 0) begin
        record_count = 0;
        dropped_count = 0;
        cmd_rejected = 0;
      end
      if ((bits & CMD_HIST_STOP) != 0) begin
        counting = 0;
        start_pending = 0;
      end
      running = counting | start_pending;
      if ((bits & CMD_HIST_DUMP) != 0) begin
        if (running) cmd_rejected = 1;
        else begin
          dump_copy = histogram;
          dumped = 1;
        end
      end
      if ((bits & CMD_HIST_CLEAR) != 0) begin
        if (running) cmd_rejected = 1;
        else clear_histograms();
      end
      if ((bits & CMD_HIST_START) != 0 && !counting) start_pending = 1;
      if ((bits & CMD_ADAPT_RESTART) != 0) restart_pending = 1;
      return dumped;
    endfunction

    function bit [255:0] dump_beat(int beat);
      bit [255:0] data;
      int h;
      int l;
      int w;
      h = beat / 128;
      l = (beat / 32) % 4;
      for (int q = 0; q < 4; q++) begin
        w = (beat % 32) * 4 + q;
        data[64 * q +: 32] = dump_copy[h][l][2 * w];
        data[64 * q + 32 +: 32] = dump_copy[h][l][2 * w + 1];
      end
      return data;
    endfunction

    // equalizer helpers
    function int history(int k);
      if (k < 0) return 0;
      return ctle_out[k];
    endfunction

    // One record, from the samples to decisions, stored inputs, LMS and counts
    function record_result process_record(byte samples []);
      record_result result;
      int start_ffe [5];
      int start_dfe;
      int start_level [LEVELS];
      int ffe [5];
      int dfe;
      int level [LEVELS];
      int f [5];
      int b;
      int slicer_level [LEVELS];
      int feedback [LEVELS];
      int threshold [3][LEVELS];
      int sum;
      int u;
      int map [LEVELS];
      int prior;
      int k;
      int e;
      int l;
      int lane;
      int bin;

      result = new();
      if (restart_pending) begin
        load_accumulators();
        restart_pending = 0;
      end
      if (start_pending) begin
        counting = 1;
        start_pending = 0;
      end
      result.index = records_processed;
      result.readout = settings.record_readout;
      result.counted = counting;
      start_ffe = ffe_acc;
      start_dfe = dfe_acc;
      start_level = level_acc;

      // CTLE
      for (int n = 0; n < RECORD_LENGTH; n++) begin
        sum = settings.ctle[0] * int'(samples[n]) + 32;
        if (n >= 1) sum += settings.ctle[1] * int'(samples[n - 1]);
        if (n >= 2) sum += settings.ctle[2] * int'(samples[n - 2]);
        ctle_out[n] = saturate(sum >>> 6, 10);
      end

      for (int m = 0; m < BLOCKS; m++) begin
        // taps as of block m - 24
        if (m < LOOP_DELAY) begin
          ffe = start_ffe;
          dfe = start_dfe;
          level = start_level;
        end else begin
          ffe = block_ffe[m - LOOP_DELAY];
          dfe = block_dfe[m - LOOP_DELAY];
          level = block_level[m - LOOP_DELAY];
        end
        for (int j = 0; j < 5; j++) f[j] = ffe[j] >>> 6;
        b = dfe >>> 6;
        for (int t = 0; t < LEVELS; t++) slicer_level[t] = level[t] >>> 6;
        for (int p = 0; p < LEVELS; p++) begin
          feedback[p] = (b * settings.target[p] + 128) >>> 8;
          for (int t = 0; t < 3; t++)
            threshold[t][p] = ((slicer_level[t] + slicer_level[t + 1]) >>> 1) + feedback[p];
        end

        // FFE and serial DFE
        for (int i = 0; i < SYMBOLS; i++) begin
          k = SYMBOLS * m + i;
          sum = 128;
          for (int j = 0; j < 5; j++) sum += f[j] * history(k - j);
          u = saturate(sum >>> 8, 10);
          for (int p = 0; p < LEVELS; p++)
            map[p] = int'(u > threshold[0][p]) + int'(u > threshold[1][p]) + int'(u > threshold[2][p]);
          prior = (k == 0) ? 0 : int'(result.decisions[k - 1]);
          result.decisions[k] = 2'(map[prior]);
          slicer_in[k] = u - feedback[prior];
          result.stored[k] = byte'(saturate(slicer_in[k], 8));
        end

        // LMS, one error per block
        if (m < ERROR_BLOCKS) begin
          k = SYMBOLS * m + m % SYMBOLS;
          e = slicer_in[k] - settings.target[result.decisions[k]];
          if (!settings.freeze_ffe)
            for (int j = 0; j < 5; j++)
              ffe_acc[j] = saturate(ffe_acc[j] - sign(e) * sign(history(k - j)) * (1 << settings.step_ffe), 16);
          if (!settings.freeze_dfe) begin
            prior = (k == 0) ? 0 : int'(result.decisions[k - 1]);
            dfe_acc = saturate(dfe_acc + sign(e) * sign(settings.target[prior]) * (1 << settings.step_dfe), 16);
          end
          if (!settings.freeze_level) begin
            l = result.decisions[k];
            level_acc[l] = saturate(level_acc[l] + sign(slicer_in[k] - (level_acc[l] >>> 6)) * (1 << settings.step_level), 16);
          end
        end
        block_ffe[m] = ffe_acc;
        block_dfe[m] = dfe_acc;
        block_level[m] = level_acc;

        // histograms
        if (counting) begin
          for (int h = 0; h < UPDATERS; h++) begin
            lane = 4 * h + m % 4;
            k = SYMBOLS * m + lane;
            bin = int'(result.stored[k]) + 128;
            l = result.decisions[k];
            if (histogram[h][l][bin] != 32'hFFFF_FFFF) histogram[h][l][bin] += 1;
          end
        end
      end

      // port images
      for (int m = 0; m < BLOCKS; m++)
        for (int i = 0; i < SYMBOLS; i++)
          result.decision_beats[m][2 * i +: 2] = result.decisions[SYMBOLS * m + i];
      for (int r = 0; r < RECORD_BEATS; r++)
        for (int j = 0; j < 32; j++)
          result.readout_beats[r][8 * j +: 8] = result.stored[32 * r + j];

      records_processed++;
      record_count++;
      if (stop_pending) begin
        counting = 0;
        stop_pending = 0;
      end
      return result;
    endfunction
  endclass

endpackage
