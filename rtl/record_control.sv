// Record control on core_clk. Beats from the sample pins fill the two sample
// buffer halves in turn, and a record is read for 512 consecutive cycles once
// all its beats are stored and it has an output half. The next record may fill
// the first macro pair of a half while the second pair of the stored record is
// still read, which keeps one record every 512 cycles. Configuration and LMS
// restarts wait for an empty pipeline, histogram commands run one at a time in
// order, and a record waits while a command that it must see is still queued.
// Finished records and histogram dumps leave through the readout FIFO as
// whole packets in the order they became ready.

module record_control
  import greipaldin_eq_pkg::*;
#(
  parameter int HIST_READ_LATENCY = 2,
  parameter int HIST_DRAIN_CYCLES = 16
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [127:0]     sample_data,
  input  logic             sample_valid,
  output logic             sample_ready,
  output logic             sample_write_enable,
  output logic             sample_write_half,
  output logic [8:0]       sample_write_beat,
  output logic [127:0]     sample_write_data,
  output logic             sample_read_enable,
  output logic             sample_read_half,
  output logic [8:0]       sample_read_beat,
  output block_tag_t       sample_read_tag,
  output config_t          datapath_config,
  output logic             adapt_restart,
  input  logic             slicer_valid,
  input  block_tag_t       slicer_tag,
  output logic             output_read_enable,
  output logic             output_read_half,
  output logic [7:0]       output_read_word,
  input  logic [255:0]     output_read_data,
  output logic             hist_clear,
  output logic [3:0]       hist_read_enable,
  output logic [1:0]       hist_read_level,
  output logic [6:0]       hist_read_word,
  input  logic [3:0][63:0] hist_read_data,
  input  logic [3:0]       hist_clear_busy,
  input  logic [3:0]       hist_update_busy,
  input  config_t          core_config,
  input  logic             core_config_valid,
  input  command_t         core_command,
  input  logic             core_command_valid,
  output logic             core_command_ready,
  output logic             fifo_write_enable,
  output logic [255:0]     fifo_write_data,
  output logic [1:0]       fifo_write_kind,
  output logic             fifo_write_last,
  input  logic [4:0]       fifo_write_free,
  input  logic             fifo_write_flush,
  input  logic             fifo_dropped,
  input  logic [2:0]       fifo_dropped_packets,
  input  logic             fifo_host_resetting,
  output logic             status_hist_running,
  output logic             status_hist_stopping,
  output logic             status_hist_busy,
  output logic             status_cmd_rejected,
  output logic             status_record_active,
  output logic             status_core_ready,
  output logic [31:0]      status_record_count,
  output logic [31:0]      status_dropped_count
);

  localparam int LAST_BEAT = BLOCKS_PER_RECORD - 1;
  localparam int PAIR_BEAT = BLOCKS_PER_RECORD / 2;

  logic record_start;
  logic record_end;
  logic command_hold;
  logic config_pending;
  logic restart_pending;

  // ---------------------------------------------------------------------------
  // sample input

  logic [127:0] pin_data;
  logic         pin_valid;
  logic         pin_ready;
  logic         accept;
  logic [9:0]   write_position;
  logic [9:0]   known_position;
  logic [9:0]   next_position;

  always_ff @(posedge clk) begin
    pin_data <= sample_data;
    if (reset) begin
      pin_valid <= 1'b0;
      pin_ready <= 1'b0;
    end else begin
      pin_valid <= sample_valid;
      pin_ready <= sample_ready;
    end
  end

  assign accept = pin_valid & pin_ready;

  always_ff @(posedge clk) begin
    if (reset) write_position <= '0;
    else       write_position <= write_position + 10'(accept);
  end

  assign sample_write_enable = accept;
  assign sample_write_half   = write_position[9];
  assign sample_write_beat   = write_position[8:0];
  assign sample_write_data   = pin_data;

  // Half state: stored holds a complete record that is not yet fully read.
  logic [1:0] stored;
  logic       reading;
  logic       read_half;
  logic [8:0] read_beat;

  // A beat may go into a half whose record is still being read only into the
  // first macro pair, and only once the read has moved to the second pair.
  function automatic logic writable(logic [9:0] position);
    logic half;
    half = position[9];
    return !stored[half]
        || (reading && read_half == half && read_beat >= 9'(PAIR_BEAT) && position[8:0] < 9'(PAIR_BEAT));
  endfunction

  // sample_ready is decided a cycle ahead, so it must also cover the beat that
  // may move while it is high.
  assign known_position = write_position + 10'(accept);
  assign next_position  = known_position + 10'd1;

  always_ff @(posedge clk) begin
    if (reset) sample_ready <= 1'b0;
    else       sample_ready <= status_core_ready && writable(known_position) && writable(next_position);
  end

  // ---------------------------------------------------------------------------
  // record read

  logic       next_read_half;
  logic [1:0] output_busy;
  logic       output_next;
  logic       record_readout_now;
  logic       counting;
  logic       output_ready;

  assign record_readout_now = datapath_config.record_readout;
  assign output_ready       = !record_readout_now || !output_busy[output_next];
  assign record_start       = (!reading || read_beat == 9'(LAST_BEAT)) && stored[next_read_half]
                              && output_ready && !config_pending && !restart_pending && !command_hold
                              && status_core_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      reading         <= 1'b0;
      read_half       <= 1'b0;
      read_beat       <= '0;
      next_read_half  <= 1'b0;
      output_next     <= 1'b0;
      sample_read_tag <= '0;
    end else if (record_start) begin
      reading        <= 1'b1;
      read_half      <= next_read_half;
      read_beat      <= '0;
      next_read_half <= ~next_read_half;
      if (record_readout_now) output_next <= ~output_next;
      sample_read_tag <= '{first: 1'b1, last: 1'b0, output_half: output_next,
                           output_write: record_readout_now, hist_count: counting};
    end else if (reading && read_beat != 9'(LAST_BEAT)) begin
      read_beat             <= read_beat + 1'b1;
      sample_read_tag.first <= 1'b0;
      sample_read_tag.last  <= read_beat == 9'(LAST_BEAT - 1);
    end else begin
      reading <= 1'b0;
    end
  end

  assign sample_read_enable = reading;
  assign sample_read_half   = read_half;
  assign sample_read_beat   = read_beat;

  // stored halves
  always_ff @(posedge clk) begin
    if (reset) begin
      stored <= '0;
    end else begin
      for (int half = 0; half < 2; half++) begin
        if (accept && write_position[9] == half[0] && write_position[8:0] == 9'(LAST_BEAT))
          stored[half] <= 1'b1;
        else if (reading && read_half == half[0] && read_beat == 9'(LAST_BEAT))
          stored[half] <= 1'b0;
      end
    end
  end

  // records in the pipeline, from the first read to the last slicer block
  logic [1:0] records_in_pipeline;
  logic [1:0] counted_in_pipeline;

  assign record_end = slicer_valid & slicer_tag.last;

  logic unused_slicer_first;
  assign unused_slicer_first = slicer_tag.first;

  always_ff @(posedge clk) begin
    if (reset) begin
      records_in_pipeline <= '0;
      counted_in_pipeline <= '0;
    end else begin
      records_in_pipeline <= records_in_pipeline + 2'(record_start) - 2'(record_end);
      counted_in_pipeline <= counted_in_pipeline + 2'(record_start & counting)
                             - 2'(record_end & slicer_tag.hist_count);
    end
  end

  // ---------------------------------------------------------------------------
  // configuration and LMS restart, only with an empty pipeline

  logic config_apply;
  logic restart_apply;
  logic restart_request;

  assign config_apply  = config_pending && records_in_pipeline == '0 && !reading;
  assign restart_apply = restart_pending && !config_pending && records_in_pipeline == '0 && !reading;

  // The first configuration after a reset also loads the LMS state.
  always_ff @(posedge clk) begin
    if (reset) begin
      config_pending    <= 1'b0;
      restart_pending   <= 1'b0;
      adapt_restart     <= 1'b0;
      status_core_ready <= 1'b0;
    end else begin
      if (core_config_valid) config_pending <= 1'b1;
      else if (config_apply) config_pending <= 1'b0;

      if (restart_request)    restart_pending <= 1'b1;
      else if (restart_apply) restart_pending <= 1'b0;

      adapt_restart <= restart_apply || (config_apply && !status_core_ready);
      if (config_apply) status_core_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk)
    if (config_apply) datapath_config <= core_config;

  // ---------------------------------------------------------------------------
  // histogram commands, one step at a time in the order of the command bits

  typedef enum logic [2:0] {
    STEP_IDLE,
    STEP_STOP,
    STEP_DUMP_WAIT,
    STEP_DUMP,
    STEP_CLEAR_START,
    STEP_CLEAR,
    STEP_START,
    STEP_RESTART
  } step_t;

  step_t      step;
  command_t   command_queued;
  command_t   command_left;
  command_t   command_waiting;
  logic       command_next;
  logic       stopping;
  logic       dump_queue;
  logic       dump_done;
  logic       updates_idle;
  logic [$clog2(HIST_DRAIN_CYCLES+1)-1:0] drain;

  assign counting     = status_hist_running && !stopping;
  assign updates_idle = counted_in_pipeline == '0 && drain == '0 && hist_update_busy == '0;

  // A record packet that becomes ready in the same cycle goes first.
  assign dump_queue = step == STEP_DUMP_WAIT && hist_clear_busy == '0 && !(record_end && slicer_tag.output_write);

  // A start, restart or stop that has not yet taken effect holds the next
  // record, so that the record sees every command acknowledged before it as if
  // it had taken effect at once. A stop holds only while counting runs, since
  // it changes nothing else.
  assign command_waiting = command_queued | command_left;
  assign command_hold    = command_waiting.hist_start || command_waiting.adapt_restart
                           || (command_waiting.hist_stop && counting)
                           || step == STEP_START || step == STEP_RESTART;

  // One command waits in the queue while the one before it runs.
  assign command_next       = step == STEP_IDLE && command_left == '0 && command_queued != '0;
  assign core_command_ready = command_queued == '0 && !reset;
  assign restart_request    = step == STEP_RESTART && !restart_pending;

  always_ff @(posedge clk) begin
    if (reset) drain <= '0;
    else if (record_end && slicer_tag.hist_count) drain <= HIST_DRAIN_CYCLES[$bits(drain)-1:0];
    else if (drain != '0) drain <= drain - 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      step                 <= STEP_IDLE;
      command_queued       <= '0;
      command_left         <= '0;
      stopping             <= 1'b0;
      status_hist_running  <= 1'b0;
      status_cmd_rejected  <= 1'b0;
      hist_clear           <= 1'b0;
    end else begin
      hist_clear <= 1'b0;

      // stop at the end of the counted records, once their updates have landed
      if (stopping && updates_idle) begin
        stopping            <= 1'b0;
        status_hist_running <= 1'b0;
      end

      unique case (step)
        STEP_IDLE: begin
          if (command_left.counter_clear) begin
            command_left.counter_clear <= 1'b0;
            status_cmd_rejected        <= 1'b0;
          end else if (command_left.hist_stop) begin
            command_left.hist_stop <= 1'b0;
            if (status_hist_running) begin
              stopping <= 1'b1;
              step     <= STEP_STOP;
            end
          end else if (command_left.hist_dump) begin
            command_left.hist_dump <= 1'b0;
            if (counting) status_cmd_rejected <= 1'b1;
            else          step <= STEP_DUMP_WAIT;
          end else if (command_left.hist_clear) begin
            command_left.hist_clear <= 1'b0;
            if (counting) status_cmd_rejected <= 1'b1;
            else begin
              hist_clear <= 1'b1;
              step       <= STEP_CLEAR_START;
            end
          end else if (command_left.hist_start) begin
            command_left.hist_start <= 1'b0;
            step                    <= STEP_START;
          end else if (command_left.adapt_restart) begin
            command_left.adapt_restart <= 1'b0;
            step                       <= STEP_RESTART;
          end
        end

        STEP_STOP:
          if (!stopping) step <= STEP_IDLE;

        STEP_DUMP_WAIT:
          if (dump_queue) step <= STEP_DUMP;

        STEP_DUMP:
          if (dump_done) step <= STEP_IDLE;

        STEP_CLEAR_START:
          step <= STEP_CLEAR;

        STEP_CLEAR:
          if (hist_clear_busy == '0) step <= STEP_IDLE;

        // counting must not begin while the updaters clear after a reset
        STEP_START:
          if (hist_clear_busy == '0) begin
            status_hist_running <= 1'b1;
            step                <= STEP_IDLE;
          end

        STEP_RESTART:
          if (restart_apply) step <= STEP_IDLE;

        default:
          step <= STEP_IDLE;
      endcase

      if (core_command_valid) command_queued <= core_command;
      else if (command_next)  command_queued <= '0;
      if (command_next) command_left <= command_queued;
    end
  end

  assign status_hist_stopping = stopping;

  always_ff @(posedge clk) begin
    if (reset) status_hist_busy <= 1'b1;
    else       status_hist_busy <= hist_clear_busy != '0 || step inside {STEP_DUMP_WAIT, STEP_DUMP,
                                                                       STEP_CLEAR_START, STEP_CLEAR};
  end

  // ---------------------------------------------------------------------------
  // packet queue, in the order the packets became ready

  localparam int QUEUE_DEPTH = 4;

  logic [QUEUE_DEPTH-1:0] queue_dump;
  logic [QUEUE_DEPTH-1:0] queue_half;
  logic [1:0]             queue_write, queue_read;
  logic [2:0]             queue_count;
  logic                   queue_push, queue_push_dump, queue_push_half;
  logic                   packet_finish;

  assign queue_push      = (record_end && slicer_tag.output_write) || dump_queue;
  assign queue_push_dump = dump_queue;
  assign queue_push_half = slicer_tag.output_half;

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push)    queue_write <= queue_write + 1'b1;
      if (packet_finish) queue_read  <= queue_read + 1'b1;
      queue_count <= queue_count + 3'(queue_push) - 3'(packet_finish);
    end
  end

  always_ff @(posedge clk)
    if (queue_push) begin
      queue_dump[queue_write] <= queue_push_dump;
      queue_half[queue_write] <= queue_push_half;
    end

  // ---------------------------------------------------------------------------
  // readout engine: one packet at a time, a word reserved in the FIFO before
  // each read so that nothing in flight can find it full

  localparam int RECORD_WORDS = BLOCKS_PER_RECORD / 2;
  localparam int DUMP_READS   = 4 * 4 * 128;

  logic        packet_ready;
  logic        packet_dump;
  logic        packet_half;
  logic [10:0] issue_index;
  logic        issue_done;
  logic [4:0]  reserved;
  logic        packet_started;
  logic        reserve;
  logic        issue_record, issue_dump;
  logic        write_accept;
  logic        packet_drop;

  assign packet_ready = queue_count != '0;
  assign packet_dump  = queue_dump[queue_read];
  assign packet_half  = queue_half[queue_read];

  assign reserve      = !fifo_write_flush && fifo_write_free > reserved;
  assign issue_record = packet_ready && !packet_dump && !issue_done && reserve;
  assign issue_dump   = packet_ready && packet_dump && !issue_done && !fifo_write_flush
                        && (issue_index[1:0] != 2'd0 || reserve);
  assign write_accept = fifo_write_enable && !fifo_write_flush;

  // A host reset drops a packet that has a word in the FIFO and restarts one
  // that has not.
  assign packet_drop   = packet_ready && fifo_write_flush && packet_started;
  assign packet_finish = (write_accept && fifo_write_last) || packet_drop;
  assign dump_done     = packet_finish && packet_dump;

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_index   <= '0;
      issue_done    <= 1'b0;
      reserved      <= '0;
      packet_started <= 1'b0;
    end else begin
      if (packet_finish || fifo_write_flush) begin
        issue_index <= '0;
        issue_done  <= 1'b0;
      end else if (issue_record) begin
        issue_index <= issue_index + 1'b1;
        issue_done  <= issue_index == 11'(RECORD_WORDS - 1);
      end else if (issue_dump) begin
        issue_index <= issue_index + 1'b1;
        issue_done  <= issue_index == 11'(DUMP_READS - 1);
      end

      if (fifo_write_flush) reserved <= '0;
      else reserved <= reserved + 5'((issue_record || (issue_dump && issue_index[1:0] == 2'd0)))
                                - 5'(write_accept);

      if (packet_finish)     packet_started <= 1'b0;
      else if (write_accept) packet_started <= 1'b1;
    end
  end

  // output half ownership, from record start to the end of its packet
  always_ff @(posedge clk) begin
    if (reset) begin
      output_busy <= '0;
    end else begin
      for (int half = 0; half < 2; half++) begin
        if (record_start && record_readout_now && output_next == half[0])
          output_busy[half] <= 1'b1;
        else if (packet_finish && !packet_dump && packet_half == half[0])
          output_busy[half] <= 1'b0;
      end
    end
  end

  // reads
  always_ff @(posedge clk) begin
    if (reset) begin
      output_read_enable <= 1'b0;
      hist_read_enable   <= '0;
    end else begin
      output_read_enable <= issue_record;
      hist_read_enable   <= issue_dump ? 4'b0001 << issue_index[10:9] : 4'b0000;
    end
    output_read_half <= packet_half;
    output_read_word <= issue_index[7:0];
    hist_read_level  <= issue_index[8:7];
    hist_read_word   <= issue_index[6:0];
  end

  // returns; a host reset cancels the reads in flight
  logic [OUTPUT_READ_LATENCY:0] record_return;
  logic [OUTPUT_READ_LATENCY:0] record_return_last;
  logic [HIST_READ_LATENCY:0]   dump_return;
  logic [HIST_READ_LATENCY:0]   dump_return_last;
  logic [HIST_READ_LATENCY:0][1:0] dump_return_updater;
  logic [HIST_READ_LATENCY:0][1:0] dump_return_lane;
  logic [1:0]                   dump_updater;

  always_ff @(posedge clk) begin
    if (reset || fifo_write_flush) begin
      record_return <= '0;
      dump_return   <= '0;
    end else begin
      record_return <= {record_return[OUTPUT_READ_LATENCY-1:0], issue_record};
      dump_return   <= {dump_return[HIST_READ_LATENCY-1:0], issue_dump};
    end
    record_return_last  <= {record_return_last[OUTPUT_READ_LATENCY-1:0], issue_index == 11'(RECORD_WORDS - 1)};
    dump_return_last    <= {dump_return_last[HIST_READ_LATENCY-1:0], issue_index == 11'(DUMP_READS - 1)};
    dump_return_updater <= {dump_return_updater[HIST_READ_LATENCY-1:0], issue_index[10:9]};
    dump_return_lane    <= {dump_return_lane[HIST_READ_LATENCY-1:0], issue_index[1:0]};
  end

  // Index 0 of each return line is the cycle of the read enable, so index
  // LATENCY is the cycle in which the data arrive.
  assign dump_updater = dump_return_updater[HIST_READ_LATENCY];

  always_ff @(posedge clk) begin
    if (reset || fifo_write_flush) begin
      fifo_write_enable <= 1'b0;
    end else begin
      fifo_write_enable <= record_return[OUTPUT_READ_LATENCY]
                        || (dump_return[HIST_READ_LATENCY] && dump_return_lane[HIST_READ_LATENCY] == 2'd3);
    end

    if (record_return[OUTPUT_READ_LATENCY]) begin
      fifo_write_data <= output_read_data;
      fifo_write_kind <= 2'd0;
      fifo_write_last <= record_return_last[OUTPUT_READ_LATENCY];
    end else if (dump_return[HIST_READ_LATENCY]) begin
      // Write each lane through a constant slice. Read by synthesis, a variable
      // part-select becomes a shift by a negative offset, which the simulator
      // ignores in the flattened netlist, so every lane landed in lane 0.
      for (int lane = 0; lane < 4; lane++)
        if (dump_return_lane[HIST_READ_LATENCY] == 2'(lane))
          fifo_write_data[64*lane +: 64] <= hist_read_data[dump_updater];
      fifo_write_kind <= 2'd1;
      fifo_write_last <= dump_return_last[HIST_READ_LATENCY];
    end
  end

  // ---------------------------------------------------------------------------
  // counters

  // The counts are cleared as the command arrives, ahead of commands still
  // running, so records that end after its acknowledge are counted. Only
  // CMD_REJECTED waits for its turn, since an earlier clear or dump may set it.
  logic counter_clear;

  assign counter_clear = core_command_valid && core_command.counter_clear;

  always_ff @(posedge clk) begin
    if (reset || counter_clear) status_record_count <= '0;
    else                        status_record_count <= status_record_count + 32'(record_end);
  end

  // The dropped count survives a core reset alone. It starts from zero when
  // the host side was in reset at the same time. The core sees a host reset
  // a few cycles late through the FIFO's synchronizers, so one that it sees
  // within JOINT_WINDOW cycles after its own reset still counts as joint.
  localparam int JOINT_WINDOW = 16;
  logic [4:0] joint_countdown;

  always_ff @(posedge clk) begin
    if (reset)                      joint_countdown <= 5'(JOINT_WINDOW);
    else if (joint_countdown != '0) joint_countdown <= joint_countdown - 5'd1;
  end

  always_ff @(posedge clk) begin
    if ((reset || joint_countdown != '0) && fifo_host_resetting) status_dropped_count <= '0;
    else if (counter_clear)                                   status_dropped_count <= '0;
    else if (fifo_dropped) status_dropped_count <= status_dropped_count + 32'(fifo_dropped_packets);
  end

  assign status_record_active = records_in_pipeline != '0;

endmodule
