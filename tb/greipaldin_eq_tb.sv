// Self-checking top-level testbench of Greipaldin-EQ
module greipaldin_eq_tb;
  import greipaldin_eq_model::*;
  import greipaldin_eq_stimulus::*;

  // clocks and resets
  logic core_clk;
  logic host_clk;
  logic cfg_clk;
  logic core_rst_n;
  logic host_rst_n;
  logic cfg_rst_n;
  real  core_period;

  // ports
  logic [127:0] sample_data;
  logic         sample_valid;
  logic         sample_ready;
  logic [31:0]  decision_data;
  logic         decision_valid;
  logic [255:0] readout_tdata;
  logic         readout_tvalid;
  logic         readout_tlast;
  logic [1:0]   readout_tuser;
  logic         readout_tready;
  logic         reg_req;
  logic         reg_write;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_enable;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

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
    .decision_data  (decision_data),
    .decision_valid (decision_valid),
    .readout_tdata  (readout_tdata),
    .readout_tvalid (readout_tvalid),
    .readout_tready (readout_tready),
    .readout_tlast  (readout_tlast),
    .readout_tuser  (readout_tuser),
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

  // run settings
  string test_name;
  int    seed;
  string phase;
  real   watchdog_us;

  // bench state
  equalizer_model model;
  random_source   random;
  random_source   timing_random;
  pam4_channel    channel;
  int             errors;
  string          first_error;
  logic           checks_armed;
  longint         core_cycle;
  longint         host_cycle;
  int             records_made;
  int             records_stored;
  realtime        last_stored_time;

  // cfg_clk locked to core_clk (half period in core cycles, 0 runs it free)
  int             cfg_half_cycles;
  int             cfg_slip_cycles;

  // protocol checkers
  int  readout_protocol_errors;
  int  register_protocol_errors;
  logic core_reset_active;
  logic host_reset_active;
  logic cfg_reset_active;

  axi_stream_checker readout_checker (
    .clk         (host_clk),
    .enable      (checks_armed),
    .reset_guard (host_reset_active),
    .tdata       (readout_tdata),
    .tvalid      (readout_tvalid),
    .tready      (readout_tready),
    .tlast       (readout_tlast),
    .tuser       (readout_tuser),
    .errors      (readout_protocol_errors)
  );

  register_port_checker register_checker (
    .clk         (cfg_clk),
    .enable      (checks_armed),
    .reset_guard (cfg_reset_active),
    .req         (reg_req),
    .write       (reg_write),
    .addr        (reg_addr),
    .wdata       (reg_wdata),
    .ack         (reg_ack),
    .rdata       (reg_rdata),
    .errors      (register_protocol_errors)
  );

`ifdef INTERNAL_CHECKS
  // Configuration handshake. The core may take the holding register only
  // while its synchronized request is high, and never within a core_clk
  // period of a load, when the bits may still be changing. The names are
  // those of the RTL, so netlist simulations build without this block.
  realtime last_load_time;
  realtime last_deliver_time;

  initial begin
    last_load_time = -1.0e9;
    last_deliver_time = -1.0e9;
  end

  always @(posedge cfg_clk)
    if (dut.u_config_transfer.load === 1'b1) begin
      last_load_time = $realtime;
      if (checks_armed && last_deliver_time == $realtime)
        error("the core took the configuration holding register on the cfg_clk edge that loaded it");
    end

  always @(posedge core_clk)
    if (checks_armed && dut.u_config_transfer.deliver === 1'b1) begin
      last_deliver_time = $realtime;
      if (dut.u_config_transfer.request_sync !== 1'b1)
        error($sformatf("the core took the configuration holding register with the synchronized request low (request %b)",
                        dut.u_config_transfer.request));
      if ($realtime - last_load_time < core_period)
        error($sformatf("the core took the configuration holding register %0.3f ns after a load",
                        $realtime - last_load_time));
    end

  // Record control may get the command of one COMMAND write once at most.
  // Deliveries are counted from the write's request until the next COMMAND
  // write, because a repeat can follow shortly after reg_ack.
  int        command_deliveries;
  bit        command_written;
  bit [31:0] command_bits;
  logic      request_seen_high;

  initial begin
    command_deliveries = 0;
    command_written = 0;
  end

  always @(posedge cfg_clk) begin
    if (reg_req === 1'b1 && request_seen_high !== 1'b1 && reg_write === 1'b1 && reg_addr == 16'(ADDR_COMMAND)) begin
      command_written = 1;
      command_deliveries = 0;
      command_bits = reg_wdata;
    end
    request_seen_high = reg_req;
  end

  always @(posedge core_clk)
    if (checks_armed && command_written && dut.u_config_transfer.core_command_valid === 1'b1) begin
      command_deliveries++;
      if (command_deliveries == 2)
        error($sformatf("record control got the command of one COMMAND write twice (bits %h)", command_bits));
    end
`endif

  function automatic void error(string message);
    errors++;
    if (errors == 1) first_error = message;
    $display("ERROR %t [%s]: %s", $realtime, phase, message);
    if (errors >= 20) begin
      $display("BENCH FAIL: %0d errors, first: %s", errors, first_error);
      $finish;
    end
  endfunction

  // each protocol error counts as a bench error at once
  always @(readout_protocol_errors)
    if (readout_protocol_errors != 0) error("the readout protocol checker reported an error");

  always @(register_protocol_errors)
    if (register_protocol_errors != 0) error("the register port checker reported an error");

  // sample source, the acquisition memory controller

  sample_record send_queue [$];
  sample_record stored_queue [$];
  sample_record sending;
  int           send_beat;
  int           source_gap_percent;
  bit           source_abort;
  longint       record_accept_cycle [$];

  always @(posedge core_clk) begin
    bit moved;
    core_cycle <= core_cycle + 1;
    if (checks_armed) begin
      moved = sample_valid === 1'b1 && sample_ready === 1'b1 && core_rst_n === 1'b1 && !core_reset_active;
      if (core_rst_n === 1'b1 && !core_reset_active && $isunknown(sample_ready)) error("sample_ready is unknown");
      if (moved && sending != null) begin
        if (send_beat == 0) record_accept_cycle.push_back(core_cycle);
        send_beat++;
        if (send_beat == BLOCKS) begin
          stored_queue.push_back(sending);
          records_stored++;
          last_stored_time = $realtime;
          sending = null;
        end
      end

      // a core reset abandons the record being sent
      if (source_abort) begin
        sending = null;
        source_abort = 0;
        moved = 1;
      end
      if (sending == null && send_queue.size() != 0) begin
        sending = send_queue.pop_front();
        send_beat = 0;
        moved = 1;
      end

      if (sending == null) begin
        sample_valid <= 1'b0;
        sample_data <= {timing_random.next(), timing_random.next(), timing_random.next(), timing_random.next()};
      end else if (sample_valid === 1'b1 && !moved) begin
        sample_valid <= 1'b1;
      end else if (source_gap_percent > 0 && timing_random.chance(source_gap_percent)) begin
        sample_valid <= 1'b0;
        sample_data <= {timing_random.next(), timing_random.next(), timing_random.next(), timing_random.next()};
      end else begin
        sample_valid <= 1'b1;
        sample_data <= sending.beat(send_beat);
      end
    end
  end

  // decision stream against the model

  record_result processing;
  int           decision_beat;
  longint       record_start_cycle [$];
  int           records_completed;
  expected_packet expected_queue [$];

  function automatic void expect_record_packet(record_result result);
    expected_packet packet;
    packet = new(KIND_RECORD, $sformatf("record %0d", result.index), RECORD_BEATS);
    for (int r = 0; r < RECORD_BEATS; r++) packet.beats[r] = result.readout_beats[r];
    expected_queue.push_back(packet);
  endfunction

  function automatic expected_packet dump_packet();
    expected_packet packet;
    packet = new(KIND_HISTOGRAM, "histogram dump", DUMP_BEATS);
    for (int r = 0; r < DUMP_BEATS; r++) packet.beats[r] = model.dump_beat(r);
    return packet;
  endfunction

  function automatic void expect_dump_packet();
    expected_queue.push_back(dump_packet());
  endfunction

  always @(posedge core_clk) begin
    sample_record record;
    if (checks_armed) begin
      if (core_rst_n === 1'b1 && !core_reset_active && $isunknown(decision_valid)) error("decision_valid is unknown");
      if (decision_valid === 1'b1) begin
        if (processing == null) begin
          if (stored_queue.size() == 0) begin
            error("decision_valid rose with no stored record");
          end else begin
            record = stored_queue.pop_front();
            processing = model.process_record(record.samples);
            processing.index = record.index;
            decision_beat = 0;
            record_start_cycle.push_back(core_cycle);
          end
        end
        if (processing != null) begin
          if (decision_data !== processing.decision_beats[decision_beat])
            error($sformatf("record %0d decision beat %0d is %h, the model gives %h",
                            processing.index, decision_beat, decision_data,
                            processing.decision_beats[decision_beat]));
          decision_beat++;
          if (decision_beat == BLOCKS) begin
            if (processing.readout) expect_record_packet(processing);
            records_completed++;
            processing = null;
          end
        end
      end else if (processing != null && !core_reset_active) begin
        error($sformatf("decision_valid fell after beat %0d of record %0d", decision_beat, processing.index));
        processing = null;
      end
    end
  end

  // readout: tready, packet assembly and matching

  int          tready_percent;
  bit          tready_hold_low;
  bit [255:0]  received [$];
  int          received_kind;
  int          filler_from;
  bit          receiving;
  int          packets_checked;
  int          dropped_uncertain;
  realtime     last_readout_time;
  longint      readout_beats_moved;
  int          dump_packets;
  int          dump_packets_allowed;

  function automatic bit beats_match(bit [255:0] beats []);
    if (beats.size() != received.size()) return 0;
    for (int r = 0; r < received.size(); r++) begin
      if (filler_from >= 0 && r >= filler_from) break;
      if (received[r] !== beats[r]) return 0;
    end
    return 1;
  endfunction

  function automatic bit packet_matches(expected_packet head);
    if (head.kind != received_kind) return 0;
    if (filler_from >= 0 && !head.core_cuttable) return 0;
    if (beats_match(head.beats)) return 1;
    return head.alternative.size() != 0 && beats_match(head.alternative);
  endfunction

  function automatic void report_mismatch(expected_packet head);
    int first;
    first = -1;
    for (int r = 0; r < received.size() && r < head.beats.size(); r++)
      if (received[r] !== head.beats[r] && first < 0) first = r;
    if (head.kind != received_kind)
      error($sformatf("readout packet of kind %0d arrived, %s was next", received_kind, head.name));
    else if (head.beats.size() != received.size())
      error($sformatf("%s arrived with %0d beats", head.name, received.size()));
    else if (filler_from >= 0)
      error($sformatf("%s was cut at beat %0d without a core reset", head.name, filler_from));
    else
      error($sformatf("%s beat %0d is %h, the model gives %h", head.name, first, received[first], head.beats[first]));
  endfunction

  function automatic void drop_head();
    expected_packet head;
    head = expected_queue.pop_front();
    if (head.host_droppable && !head.count_cleared) begin
      if (head.core_cuttable) dropped_uncertain++;
      else model.dropped_count++;
    end
    $display("NOTE %t: %s was dropped", $realtime, head.name);
  endfunction

  function automatic void match_packet();
    expected_packet head;
    while (1) begin
      if (expected_queue.size() == 0) begin
        error($sformatf("unexpected readout packet of kind %0d", received_kind));
        return;
      end
      head = expected_queue[0];
      if (packet_matches(head)) begin
        if (filler_from >= 0) $display("NOTE %t: %s was cut by filler from beat %0d", $realtime, head.name, filler_from);
        void'(expected_queue.pop_front());
        packets_checked++;
        return;
      end
      if (!(head.host_droppable || head.core_cuttable)) begin
        report_mismatch(head);
        void'(expected_queue.pop_front());
        return;
      end
      drop_head();
    end
  endfunction

  always @(posedge host_clk) begin
    host_cycle <= host_cycle + 1;
    readout_tready <= !tready_hold_low && (tready_percent >= 100 || timing_random.below(100) < tready_percent);
    if (checks_armed && !host_reset_active && host_rst_n === 1'b1) begin
      if (readout_tvalid === 1'b1 && readout_tready === 1'b1) begin
        readout_beats_moved++;
        last_readout_time = $realtime;
        if (!receiving) begin
          receiving = 1;
          received.delete();
          received_kind = int'(readout_tuser);
          filler_from = -1;
        end
        if (readout_tuser == 2'd3 && filler_from < 0) filler_from = received.size();
        received.push_back(readout_tdata);
        if (readout_tlast === 1'b1) begin
          if (received_kind == KIND_HISTOGRAM) begin
            dump_packets++;
            if (dump_packets > dump_packets_allowed)
              error($sformatf("%0d dump packets arrived for one COMMAND write of HIST_DUMP",
                              dump_packets - dump_packets_allowed + 1));
          end
          match_packet();
          receiving = 0;
        end
      end
    end
  end

  // Waits until every expected packet has arrived, or has stayed away for
  // quiet_ns after a reset that may drop it.
  task automatic settle_readout(real quiet_ns);
    bit only_droppable;
    while (1) begin
      @(posedge host_clk);
      if (expected_queue.size() == 0 && !receiving) break;
      only_droppable = 1;
      foreach (expected_queue[i])
        if (!(expected_queue[i].host_droppable || expected_queue[i].core_cuttable)) only_droppable = 0;
      if (only_droppable && !receiving && $realtime - last_readout_time > quiet_ns) begin
        while (expected_queue.size() != 0) drop_head();
        break;
      end
    end
  endtask

  // register port

  bit register_busy;
  realtime last_ack_time;

  task automatic register_access(input bit write, input int address, input bit [31:0] data,
                                 output bit [31:0] read_data, output bit completed, input bit at_edge = 0);
    completed = 0;
    read_data = 0;
    if (register_busy) error("two register accesses at once in the bench");
    register_busy = 1;
    if (!at_edge) @(posedge cfg_clk);
    while (reg_ack === 1'b1) @(posedge cfg_clk);
    reg_write <= write;
    reg_addr <= 16'(address);
    reg_wdata <= data;
    reg_req <= 1'b1;
    while (1) begin
      @(posedge cfg_clk);
      if (cfg_reset_active) begin
        reg_req <= 1'b0;
        register_busy = 0;
        return;
      end
      if (reg_ack === 1'b1) break;
    end
    read_data = reg_rdata;
    last_ack_time = $realtime;
    reg_req <= 1'b0;
    while (1) begin
      @(posedge cfg_clk);
      if (cfg_reset_active || reg_ack !== 1'b1) break;
    end
    if (write && read_data !== '0) error($sformatf("reg_rdata is %h after a write to %h", read_data, address));
    completed = 1;
    register_busy = 0;
  endtask

  task automatic write_register(int address, bit [31:0] data);
    bit [31:0] unused;
    bit completed;
    register_access(1, address, data, unused, completed);
    model.write_register(address, data);
  endtask

  task automatic read_register(int address, output bit [31:0] data);
    bit completed;
    register_access(0, address, 0, data, completed);
  endtask

  task automatic check_register(int address, bit [31:0] expected);
    bit [31:0] value;
    read_register(address, value);
    if (value !== expected) error($sformatf("register %h reads %h, expected %h", address, value, expected));
  endtask

  // The model takes the command first, so that a dump is expected before
  // its first beat can arrive.
  task automatic issue_command(bit [31:0] bits);
    bit [31:0] unused;
    bit completed;
    if (model.command(bits)) expect_dump_packet();
    register_access(1, ADDR_COMMAND, bits, unused, completed);
  endtask

  // A COMMAND write that a cfg reset may cut off. The model takes the
  // command only once reg_ack has come, so a dump among its bits must not be
  // able to reach the readout before the write completes.
  task automatic try_command(bit [31:0] bits, output bit completed, input bit at_edge = 0);
    bit [31:0] unused;
    register_access(1, ADDR_COMMAND, bits, unused, completed, at_edge);
    if (completed && model.command(bits)) expect_dump_packet();
  endtask

  // A command written while a record is processed. A dump among its bits
  // waits behind a stop until the record ends, so its packet is expected
  // after the record's own packet.
  task automatic issue_command_in_record(bit [31:0] bits);
    bit [31:0] unused;
    bit completed;
    int record_end;
    expected_packet dump;
    if (processing == null) error("no record was being processed when the command was written, so the test proves nothing");
    record_end = records_completed + 1;
    dump = null;
    if (model.command(bits)) dump = dump_packet();
    register_access(1, ADDR_COMMAND, bits, unused, completed);
    if (dump != null) begin
      wait_records_completed(record_end);
      expected_queue.push_back(dump);
    end
  endtask

  // The status registers are a snapshot at most 2 us old, so they are read
  // until they agree with the model or that age has clearly passed. Packets
  // that a host reset or a core reset may have dropped leave DROPPED_COUNT
  // within a range, and the model takes the value read.
  task automatic check_status();
    bit [31:0] value;
    bit [31:0] expected;
    bit [31:0] dropped;
    string detail;
    realtime deadline;
    deadline = $realtime + 3000.0;
    while (1) begin
      detail = "";
      for (int a = ADDR_STATUS; a <= ADDR_LEVEL23; a++) begin
        read_register(a, value);
        expected = model.read_register(a);
        if (a == ADDR_DROPPED_COUNT) begin
          dropped = value;
          if (value >= expected && value <= expected + dropped_uncertain) continue;
        end
        if (value !== expected) detail = {detail, $sformatf(" %h:%h/%h", a, value, expected)};
      end
      if (detail == "") begin
        model.dropped_count = dropped;
        dropped_uncertain = 0;
        return;
      end
      if ($realtime > deadline) begin
        error($sformatf("status registers (address:read/model)%s", detail));
        return;
      end
    end
  endtask

  // Reads the settled status for 2 us at each of several core phases and
  // fails on any read that differs. check_status waits out stale snapshots,
  // and with them a bit that is wrong in only some core cycles. cfg_clk is
  // locked to 18 core cycles, so every snapshot falls in one core phase, and
  // each step slips it by one cycle.
  task automatic check_status_phases(int steps);
    bit [31:0] value;
    bit [31:0] expected;
    realtime deadline;
    check_status();
    cfg_half_cycles = 9;
    #2100.0;
    for (int step = 0; step < steps; step++) begin
      cfg_slip_cycles = 1;
      deadline = $realtime + 2100.0;
      while ($realtime < deadline)
        for (int a = ADDR_STATUS; a <= ADDR_LEVEL23; a++) begin
          read_register(a, value);
          expected = model.read_register(a);
          if (value !== expected)
            error($sformatf("register %h reads %h in phase step %0d, the model gives %h", a, value, step + 1, expected));
        end
    end
    cfg_half_cycles = 0;
  endtask

  // resets

  function automatic void mark_pending(bit host, bit core);
    foreach (expected_queue[i]) begin
      if (host) expected_queue[i].host_droppable = 1;
      if (core) expected_queue[i].core_cuttable = 1;
    end
  endfunction

  // pin levels that decide whether a core reset clears DROPPED_COUNT
  bit core_pin_low;
  bit host_pin_low;
  bit host_in_core_reset;

  function automatic void core_reset_begin();
    core_reset_active = 1;
    core_pin_low = 1;
    host_in_core_reset = host_pin_low;
    source_abort = 1;
    mark_pending(0, 1);
  endfunction

  function automatic void core_reset_end();
    core_pin_low = 0;
    model.core_reset(host_in_core_reset);
    stored_queue.delete();
    processing = null;
    mark_pending(0, 1);
    if (host_in_core_reset) begin
      foreach (expected_queue[i]) expected_queue[i].count_cleared = 1;
      dropped_uncertain = 0;
    end
  endfunction

  // A packet with beats already taken is the one being read out, so it is
  // dropped for certain. Packets still waiting may be dropped or come whole.
  function automatic void host_reset_begin();
    host_reset_active = 1;
    host_pin_low = 1;
    if (core_pin_low) host_in_core_reset = 1;
    mark_pending(1, 0);
    if (receiving && expected_queue.size() != 0) drop_head();
    receiving = 0;
  endfunction

  function automatic void host_reset_end();
    host_pin_low = 0;
    mark_pending(1, 0);
    receiving = 0;
  endfunction

  // An unaligned pulse starts delay_ns after the call and lasts length_ns,
  // or the minimum of 4 cycles when length_ns is zero.
  task automatic pulse_core_reset(bit aligned = 1, real delay_ns = 0.0, real length_ns = 0.0);
    if (aligned) @(posedge core_clk);
    else if (delay_ns > 0.0) #(delay_ns);
    core_reset_begin();
    if (aligned) begin
      core_rst_n <= 1'b0;
      repeat (4) @(posedge core_clk);
      core_rst_n <= 1'b1;
    end else begin
      core_rst_n = 1'b0;
      #(length_ns > 0.0 ? length_ns : 4.0 * core_period);
      core_rst_n = 1'b1;
    end
    core_reset_end();
    @(posedge core_clk);
    if (sample_ready !== 1'b0) error("sample_ready is not low after the core reset");
    if (decision_valid !== 1'b0) error("decision_valid is not low after the core reset");
    core_reset_active = 0;
  endtask

  task automatic pulse_host_reset(bit aligned = 1, real delay_ns = 0.0, real length_ns = 0.0);
    if (aligned) @(posedge host_clk);
    else if (delay_ns > 0.0) #(delay_ns);
    host_reset_begin();
    if (aligned) begin
      host_rst_n <= 1'b0;
      repeat (4) @(posedge host_clk);
      host_rst_n <= 1'b1;
    end else begin
      host_rst_n = 1'b0;
      #(length_ns > 0.0 ? length_ns : 4.0);
      host_rst_n = 1'b1;
    end
    host_reset_end();
    @(posedge host_clk);
    if (readout_tvalid !== 1'b0) error("readout_tvalid is not low after the host reset");
    host_reset_active = 0;
  endtask

  task automatic pulse_cfg_reset(bit aligned = 1);
    if (aligned) @(posedge cfg_clk);
    cfg_reset_active = 1;
    model.reset_registers();
    if (aligned) begin
      cfg_rst_n <= 1'b0;
      repeat (4) @(posedge cfg_clk);
      cfg_rst_n <= 1'b1;
    end else begin
      cfg_rst_n = 1'b0;
      #40.0;
      cfg_rst_n = 1'b1;
    end
    fork
      begin
        @(posedge cfg_clk);
        if (reg_ack !== 1'b0) error("reg_ack is not low after the cfg reset");
      end
    join_none
    cfg_reset_active = 0;
  endtask

  task automatic pulse_all_resets();
    fork
      pulse_core_reset(0);
      pulse_host_reset(0);
      pulse_cfg_reset(0);
    join
  endtask

  // records and waiting

  function automatic void queue_record(byte samples []);
    sample_record record;
    record = new(records_made, samples);
    records_made++;
    send_queue.push_back(record);
  endfunction

  function automatic void queue_channel_records(int count);
    byte samples [];
    for (int r = 0; r < count; r++) begin
      channel.make_record(samples);
      queue_record(samples);
    end
  endfunction

  function automatic bit records_idle();
    return send_queue.size() == 0 && sending == null && stored_queue.size() == 0 && processing == null;
  endfunction

  task automatic wait_records_idle();
    while (!records_idle()) @(posedge core_clk);
    repeat (8) @(posedge core_clk);
  endtask

  task automatic wait_idle();
    wait_records_idle();
    settle_readout(2000.0);
  endtask

  task automatic wait_core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // One simulator missed updates of the bench's own variables in some inline
  // wait conditions, so every wait tests a function.
  function automatic bit decision_reached(int beat);
    return processing != null && decision_beat >= beat;
  endfunction

  function automatic bit completed_at_least(int count);
    return records_completed >= count;
  endfunction

  function automatic bit beats_moved_at_least(longint count);
    return readout_beats_moved >= count;
  endfunction

  function automatic bit stored_at_least(int count);
    return records_stored >= count;
  endfunction

  task automatic wait_records_completed(int count);
    while (!completed_at_least(count)) @(posedge core_clk);
  endtask

  task automatic wait_decision_beat(int beat);
    while (!decision_reached(beat)) @(posedge core_clk);
  endtask

  task automatic wait_records_stored(int count);
    while (!stored_at_least(count)) @(posedge core_clk);
  endtask

  task automatic wait_readout_beats(int count);
    longint target;
    target = readout_beats_moved + count;
    while (!beats_moved_at_least(target)) @(posedge host_clk);
  endtask

  task automatic set_config(bit [31:0] ctle, bit [31:0] ffe01, bit [31:0] ffe23, bit [31:0] ffe4_dfe,
                            bit [31:0] target, bit [31:0] adapt);
    write_register(ADDR_CTLE, ctle);
    write_register(ADDR_FFE_INIT01, ffe01);
    write_register(ADDR_FFE_INIT23, ffe23);
    write_register(ADDR_FFE_INIT4_DFE, ffe4_dfe);
    write_register(ADDR_TARGET, target);
    write_register(ADDR_ADAPT, adapt);
    issue_command(CMD_ADAPT_RESTART);
  endtask

  task automatic restore_defaults();
    for (int a = ADDR_CONTROL; a <= ADDR_ADAPT; a++) write_register(a, register_reset_value(a));
  endtask

  // the usual end of a test: stop, dump, status
  task automatic stop_dump_and_check();
    wait_idle();
    issue_command(CMD_HIST_STOP);
    issue_command(CMD_HIST_DUMP);
    wait_idle();
    check_status();
  endtask

  // tests

  // Sustained back-to-back records with histograms and adaptation running
  task automatic test_workload();
    longint span;
    phase = "setup";
    channel.set(64, 20, 28, 4);
    set_config(32'h00_F8_48, 32'h0000_0100, 32'h0, 32'h0, 32'h6020_E0A0, 32'h0000_0444);
    issue_command(CMD_HIST_START);

    phase = "records";
    queue_channel_records(8);
    wait_records_idle();
    for (int r = 3; r < record_start_cycle.size(); r++)
      if (record_start_cycle[r] - record_start_cycle[r - 1] != BLOCKS)
        error($sformatf("record %0d started %0d cycles after the one before", r,
                        record_start_cycle[r] - record_start_cycle[r - 1]));
    if (record_start_cycle.size() != 8) error($sformatf("%0d records were processed, 8 were sent", record_start_cycle.size()));
    else begin
      span = record_start_cycle[7] - record_start_cycle[3];
      $display("FIGURE cycles_per_record %0d", span / 4);
    end

    phase = "dump";
    stop_dump_and_check();
  endtask

  // Random tready, a dump between two groups of records, readout off for one record
  task automatic test_backpressure();
    phase = "records";
    tready_percent = 45;
    source_gap_percent = 20;
    channel.set(48, 0, 30, 3);
    issue_command(CMD_HIST_START);
    queue_channel_records(3);
    wait_records_idle();

    phase = "dump";
    issue_command(CMD_HIST_STOP);
    issue_command(CMD_HIST_DUMP);
    tready_percent = 30;
    queue_channel_records(2);
    wait_records_idle();

    phase = "readout off";
    tready_percent = 60;
    settle_readout(2000.0);
    write_register(ADDR_CONTROL, 0);
    issue_command(CMD_HIST_START);
    queue_channel_records(1);
    wait_records_idle();
    write_register(ADDR_CONTROL, 1);
    queue_channel_records(2);
    wait_records_idle();
    stop_dump_and_check();
  endtask

  // Reset values, read back, unlisted addresses, and accesses right after resets
  task automatic test_registers();
    bit [31:0] value;
    bit completed;
    bit [31:0] data;
    int unlisted [$];
    bit [31:0] freeze_pairs [3];

    freeze_pairs = '{32'h0006_0444, 32'h0005_0444, 32'h0003_0444};

    phase = "reset values";
    for (int a = ADDR_ID; a <= ADDR_ADAPT; a++) check_register(a, register_reset_value(a));
    check_status();

    phase = "read back";
    for (int round = 0; round < 3; round++)
      for (int a = ADDR_CONTROL; a <= ADDR_ADAPT; a++) begin
        data = random.next();
        write_register(a, data);
        check_register(a, data & register_mask(a));
      end
    for (int a = ADDR_CONTROL; a <= ADDR_ADAPT; a++) check_register(a, model.registers[a]);

    phase = "unlisted";
    unlisted = '{'h09, 'h0A, 'h0F, 'h18, 'h19, 'h1F, 'h20, 'h100, 'h8001, 'hFFFF};
    repeat (4) unlisted.push_back(random.between('h18, 'hFFFF));
    foreach (unlisted[i]) write_register(unlisted[i], random.next() | 1);
    write_register(ADDR_ID, 32'h0);
    write_register(ADDR_STATUS, 32'hFFFF_FFFF);
    write_register(ADDR_RECORD_COUNT, 32'h1234);
    foreach (unlisted[i]) check_register(unlisted[i], 0);
    for (int a = ADDR_ID; a <= ADDR_ADAPT; a++) check_register(a, model.read_register(a));

    // a record with the registers as they now stand
    phase = "record";
    restore_defaults();
    write_register(ADDR_CTLE, 32'h08_E0_50);
    write_register(ADDR_TARGET, 32'h5C_1E_E2_A4);
    write_register(ADDR_ADAPT, 32'h0000_0333);
    issue_command(CMD_ADAPT_RESTART);
    channel.set(40, 0, 30, 3);
    queue_channel_records(1);
    wait_idle();
    check_status();

    // each freeze bit alone
    write_register(ADDR_ADAPT, 32'h0002_0555);
    queue_channel_records(1);
    wait_idle();
    write_register(ADDR_ADAPT, 32'h0004_0222);
    queue_channel_records(1);
    wait_idle();
    check_status();

    // each pair of freeze bits, with the third value still adapting
    foreach (freeze_pairs[i]) begin
      write_register(ADDR_ADAPT, freeze_pairs[i]);
      queue_channel_records(1);
      wait_idle();
      check_status();
    end

    // A configuration written during a record leaves that record as it
    // started and applies from the next one on.
    phase = "configuration during a record";
    write_register(ADDR_ADAPT, 32'h0000_0444);
    queue_channel_records(1);
    wait_decision_beat(60);
    write_register(ADDR_CTLE, 32'h0C_D8_38);
    write_register(ADDR_TARGET, 32'h5A_1C_E6_A6);
    write_register(ADDR_ADAPT, 32'h0002_0535);
    if (processing == null) error("the record ended before the configuration was written, so the test proves nothing");
    queue_channel_records(1);
    wait_idle();
    check_status();

    // cfg reset, then a read in its first cycle
    phase = "cfg reset";
    pulse_cfg_reset();
    register_access(0, ADDR_CTLE, 0, value, completed, 1);
    if (value !== register_reset_value(ADDR_CTLE)) error($sformatf("CTLE reads %h in the first access after the cfg reset", value));
    for (int a = ADDR_ID; a <= ADDR_ADAPT; a++) check_register(a, register_reset_value(a));

    // cfg reset, then a write in its first cycle
    write_register(ADDR_ADAPT, 32'h0007_0555);
    pulse_cfg_reset();
    register_access(1, ADDR_CTLE, 32'h00_10_44, value, completed, 1);
    model.write_register(ADDR_CTLE, 32'h00_10_44);
    check_register(ADDR_CTLE, 32'h00_10_44);
    check_register(ADDR_ADAPT, register_reset_value(ADDR_ADAPT));

    // core and host resets, with a register read right after each
    phase = "core and host resets";
    pulse_core_reset();
    check_register(ADDR_ID, ID_VALUE);
    pulse_host_reset();
    check_register(ADDR_ID, ID_VALUE);
    queue_channel_records(1);
    wait_idle();
    check_status();
  endtask

  // A core reset that starts 4 cfg_clk cycles after cfg_rst_n falls and ends
  // while it is held low. From the third cfg_clk edge after the fall no
  // transfer reaches the core until cfg_rst_n rises (interface specification,
  // Resets), so sample_ready must stay low on every core_clk edge of the hold,
  // although a record waits to be sent. Once cfg_rst_n has risen the core
  // receives the defaults, and the waiting record goes through with them.
  task automatic core_reset_in_cfg_reset(int hold_cycles);
    int ready_edges;
    int held_edges;
    realtime released;

    @(posedge cfg_clk);
    cfg_reset_active = 1;
    model.reset_registers();
    cfg_rst_n <= 1'b0;
    repeat (4) @(posedge cfg_clk);
    pulse_core_reset();
    queue_channel_records(1);
    ready_edges = 0;
    held_edges = 0;
    fork
      begin
        repeat (hold_cycles) @(posedge cfg_clk);
        cfg_rst_n <= 1'b1;
      end
      begin
        while (cfg_rst_n !== 1'b1) begin
          @(posedge core_clk);
          held_edges++;
          if (sample_ready !== 1'b0) ready_edges++;
        end
      end
    join
    released = $realtime;
    if (ready_edges != 0)
      error($sformatf("sample_ready was high on %0d of %0d core_clk edges while cfg_rst_n held the configuration back",
                      ready_edges, held_edges));
    fork
      begin
        @(posedge cfg_clk);
        if (reg_ack !== 1'b0) error("reg_ack is not low after the cfg reset");
      end
    join_none
    cfg_reset_active = 0;
    while (sample_ready !== 1'b1) @(posedge core_clk);
    $display("NOTE %t: cfg_rst_n held low for %0d core_clk edges after the core reset, sample_ready high %0.1f ns after it rose",
             $realtime, held_edges, $realtime - released);
    wait_idle();
    check_status();
  endtask

  // Each reset alone in mid-traffic at its minimum length, then all together
  task automatic test_resets();
    bit [31:0] value;
    bit completed;
    int base;

    phase = "setup";
    tready_percent = 70;
    channel.set(56, 16, 28, 4);
    set_config(32'h00_F4_50, 32'h0010_0120, 32'h0, 32'h0020_0000, 32'h6020_E0A0, 32'h0000_0345);
    issue_command(CMD_HIST_START);

    // core reset in the middle of a record, with the next record being sent
    phase = "core reset";
    queue_channel_records(3);
    wait_decision_beat(300);
    pulse_core_reset();
    queue_channel_records(1);
    wait_idle();
    check_status();
    issue_command(CMD_HIST_DUMP);
    wait_idle();

    // host reset while a record packet is being read out
    phase = "host reset";
    issue_command(CMD_COUNTER_CLEAR);
    issue_command(CMD_HIST_START);
    tready_percent = 50;
    base = records_completed;
    queue_channel_records(3);
    wait_records_completed(base + 2);
    wait_readout_beats(40);
    pulse_host_reset();
    queue_channel_records(1);
    wait_idle();
    check_status();

    // cfg reset while registers are read and records flow; the register file
    // holds the default configuration, so the records see no change
    phase = "cfg reset";
    restore_defaults();
    queue_channel_records(2);
    wait_decision_beat(100);
    fork
      begin
        repeat (6) begin
          register_access(0, ADDR_RECORD_COUNT, 0, value, completed);
          if (!completed) break;
        end
      end
      begin
        repeat (25) @(posedge cfg_clk);
        pulse_cfg_reset(0);
      end
    join
    register_access(0, ADDR_CTLE, 0, value, completed, 1);
    if (value !== register_reset_value(ADDR_CTLE)) error($sformatf("CTLE reads %h after the cfg reset", value));
    wait_idle();
    check_status();

    // cfg reset with a changed configuration while idle: the defaults reach the core
    phase = "cfg reset to defaults";
    set_config(32'h00_E8_60, 32'h0000_0100, 32'h0, 32'h0, 32'h6020_E0A0, 32'h0007_0444);
    pulse_cfg_reset();
    queue_channel_records(1);
    wait_idle();
    check_status();

    // all three together in mid-traffic
    phase = "all resets";
    set_config(32'h00_F4_50, 32'h0000_0110, 32'h0, 32'h0, 32'h6020_E0A0, 32'h0000_0444);
    issue_command(CMD_COUNTER_CLEAR);
    issue_command(CMD_HIST_START);
    queue_channel_records(3);
    wait_decision_beat(200);
    wait_core_cycles(600);
    pulse_all_resets();
    queue_channel_records(2);
    wait_idle();
    check_status();
    issue_command(CMD_HIST_DUMP);
    wait_idle();

    // a core reset inside a cfg reset, with a changed configuration before it
    phase = "core reset inside a cfg reset";
    set_config(32'h00_E8_60, 32'h0000_0100, 32'h0, 32'h0, 32'h6020_E0A0, 32'h0007_0444);
    core_reset_in_cfg_reset(20);
  endtask

  // the same traffic from a random start state
  task automatic test_random_start();
    phase = "records";
    tready_percent = 80;
    channel.set(48, 12, 28, 4);
    issue_command(CMD_HIST_START);
    queue_channel_records(3);
    stop_dump_and_check();
  endtask

  // Receiver resets in each cycle of a configuration, a status and a FIFO
  // pointer transfer
  task automatic test_transfer_resets();
    bit [31:0] value;
    bit completed;
    bit [31:0] ctle;
    int first;
    int last;
    int step;

    if (!$value$plusargs("first=%d", first)) first = 0;
    if (!$value$plusargs("last=%d", last)) last = 200;
    if (!$value$plusargs("step=%d", step)) step = 1;

    // core reset at each core cycle after a configuration write starts
    phase = "config transfer";
    for (int offset = first; offset <= last; offset += step) begin
      phase = $sformatf("config transfer, core reset %0d cycles into it", offset);
      ctle = {8'd0, 8'(offset % 7), 8'(-offset % 16), 8'(60 + offset % 9)};
      fork
        write_register(ADDR_CTLE, ctle);
        begin
          @(posedge cfg_clk);
          repeat (offset) @(posedge core_clk);
          pulse_core_reset();
        end
      join
      issue_command(CMD_COUNTER_CLEAR);
      issue_command(CMD_COUNTER_CLEAR);
      check_status();
      if (errors != 0) begin
        $display("NOTE: config transfer cut at core cycle %0d", offset);
        return;
      end
    end
    channel.set(40, 10, 30, 3);
    queue_channel_records(1);
    wait_idle();
    check_status();

    // cfg reset at each cfg cycle of the status transfer
    phase = "status transfer";
    for (int offset = 0; offset < 12; offset++) begin
      phase = $sformatf("status transfer, cfg reset %0d cycles in", offset);
      issue_command(CMD_COUNTER_CLEAR);
      queue_channel_records(1);
      wait_idle();
      repeat (offset) @(posedge cfg_clk);
      #(0.37 * offset);
      pulse_cfg_reset(0);
      check_status();
      if (errors != 0) begin
        $display("NOTE: status transfer cut at cfg cycle %0d", offset);
        return;
      end
    end

    // host and core resets at each cycle while a dump moves through the FIFO
    phase = "pointer transfer";
    issue_command(CMD_HIST_START);
    queue_channel_records(1);
    wait_idle();
    issue_command(CMD_HIST_STOP);
    for (int offset = 0; offset < 12; offset++) begin
      phase = $sformatf("pointer transfer, host reset %0d cycles into a dump", offset);
      issue_command(CMD_HIST_DUMP);
      while (readout_tvalid !== 1'b1) @(posedge host_clk);
      repeat (offset) @(posedge host_clk);
      pulse_host_reset();
      issue_command(CMD_HIST_DUMP);
      wait_idle();
    end
    check_status();
    for (int offset = 0; offset < 12; offset++) begin
      phase = $sformatf("pointer transfer, core reset %0d cycles into a dump", offset);
      issue_command(CMD_HIST_DUMP);
      while (readout_tvalid !== 1'b1) @(posedge host_clk);
      repeat (offset) @(posedge core_clk);
      pulse_core_reset();
      issue_command(CMD_HIST_DUMP);
      wait_idle();
    end
    check_status();
  endtask

  // Core and host reset in mid-packet with tready held low
  task automatic test_readout_resets();
    phase = "core reset, tready low";
    channel.set(48, 12, 28, 4);
    issue_command(CMD_HIST_START);
    queue_channel_records(3);
    wait_records_completed(1);
    wait_readout_beats(100);
    tready_hold_low = 1;
    repeat (20) @(posedge host_clk);
    pulse_core_reset();
    repeat (60) @(posedge host_clk);
    tready_hold_low = 0;
    queue_channel_records(2);
    wait_idle();
    check_status();

    phase = "host reset, tready low";
    issue_command(CMD_COUNTER_CLEAR);
    queue_channel_records(3);
    wait_records_completed(4);
    wait_readout_beats(100);
    tready_hold_low = 1;
    repeat (20) @(posedge host_clk);
    pulse_host_reset();
    repeat (60) @(posedge host_clk);
    tready_hold_low = 0;
    queue_channel_records(1);
    wait_idle();
    check_status();

    phase = "core reset in a dump, tready low";
    issue_command(CMD_HIST_START);
    queue_channel_records(1);
    wait_idle();
    issue_command(CMD_HIST_STOP);
    issue_command(CMD_HIST_DUMP);
    wait_readout_beats(200);
    tready_hold_low = 1;
    repeat (20) @(posedge host_clk);
    pulse_core_reset();
    repeat (40) @(posedge host_clk);
    tready_hold_low = 0;
    issue_command(CMD_HIST_DUMP);
    wait_idle();
    check_status();
  endtask

  // A host reset alone drops a record packet that waits with tready low
  task automatic drop_stalled_record();
    tready_hold_low = 1;
    queue_channel_records(1);
    wait_records_idle();
    while (readout_tvalid !== 1'b1) @(posedge host_clk);
    pulse_host_reset();
    tready_hold_low = 0;
    issue_command(CMD_HIST_DUMP);
    wait_idle();
  endtask

  // One pair of reset pulses, timed from a common start, while a dump is
  // read out with its words filling the FIFO and a record packet behind it
  task automatic reset_pair(string name, real host_delay, real host_length, real core_delay, real core_length);
    bit [31:0] count_before;
    phase = {"before ", name};
    issue_command(CMD_COUNTER_CLEAR);
    drop_stalled_record();
    check_status();
    count_before = model.dropped_count;

    phase = name;
    issue_command(CMD_HIST_DUMP);
    queue_channel_records(1);
    wait_readout_beats(100);
    tready_hold_low = 1;
    wait_records_idle();
    repeat (10) @(posedge host_clk);
    fork
      pulse_host_reset(0, host_delay, host_length);
      pulse_core_reset(0, core_delay, core_length);
    join
    tready_hold_low = 0;
    wait_idle();
    check_status();
    $display("NOTE %t: DROPPED_COUNT %0d before, %0d after %s", $realtime, count_before, model.dropped_count, name);
  endtask

  // DROPPED_COUNT through core and host resets that overlap in either order
  // and at their minimum lengths, and through pairs that just miss each other
  task automatic test_reset_overlap();
    real core_minimum;
    core_minimum = 4.0 * core_period;
    channel.set(48, 12, 28, 4);

    reset_pair("host reset around a core reset", 0.0, 12.0, 4.0, 4.0);
    reset_pair("host reset, then a core reset that outlasts it", 0.0, 6.0, 3.0, 8.0);
    reset_pair("core reset around a host reset", 4.0, 4.0, 0.0, 12.0);
    reset_pair("core reset, then a host reset that outlasts it", 3.0, 8.0, 0.0, 6.0);

    // both at their minimum lengths, the second from each cycle of the first
    for (int cycle = 0; cycle < 6; cycle++)
      reset_pair($sformatf("core reset from core cycle %0d of a host reset", cycle),
                 0.0, 4.0, cycle * core_period, core_minimum);
    reset_pair("core reset from the last host reset cycle", 0.0, 4.0, 3.6, core_minimum);
    for (int cycle = 1; cycle < 4; cycle++)
      reset_pair($sformatf("host reset from core cycle %0d of a core reset", cycle),
                 cycle * core_period, 4.0, 0.0, core_minimum);
    reset_pair("host reset from the last core reset cycle", core_minimum - 0.4, 4.0, 0.0, core_minimum);

    // Pin levels that do not overlap. A core reset alone keeps the count.
    reset_pair("core reset 20 ns after a host reset", 0.0, 4.0, 24.0, core_minimum);
    reset_pair("host reset 20 ns after a core reset", core_minimum + 20.0, 4.0, 0.0, core_minimum);
    reset_pair("host reset 300 ns after a core reset", core_minimum + 300.0, 4.0, 0.0, core_minimum);
  endtask

  // One record with two bins of one word at every spacing for every updater.
  // With CTLE and FFE at unity, DFE tap 0 and adaptation frozen, the slicer
  // input equals the sample, so the sample picks bin and level.
  function automatic void queue_forwarding_record(int start);
    byte samples [];
    int same_words [4];
    int cross_words [3];
    int pairs [$];
    int block;
    int word;
    int first_bin;
    int second_bin;
    int background;

    same_words = '{14, 48, 80, 110};
    cross_words = '{32, 64, 96};
    samples = new[RECORD_LENGTH];
    for (int k = 0; k < RECORD_LENGTH; k++) samples[k] = byte'(random.between(-127, 127));

    for (int h = 0; h < UPDATERS; h++) begin
      // background words 2 to 9 and 118 to 125 repeat no sooner than every 16 blocks
      for (int n = 0; n < BLOCKS; n++) begin
        background = (n % 16 < 8) ? 2 * (2 + n % 8) : 2 * (118 + n % 8);
        samples[SYMBOLS * n + 4 * h + n % 4] = byte'(background + (n / 16) % 2 - 128);
      end

      block = start + h;
      for (int distance = 1; distance <= 7; distance++)
        for (int variant = 0; variant < 6; variant++) begin
          if (variant < 3) word = same_words[(distance + variant + h) % 4];
          else word = cross_words[(distance + variant + h) % 3];
          case (variant % 3)
            0: begin first_bin = 2 * word; second_bin = 2 * word + 1; end
            1: begin first_bin = 2 * word + 1; second_bin = 2 * word; end
            default: begin first_bin = 2 * word; second_bin = 2 * word; end
          endcase
          samples[SYMBOLS * block + 4 * h + block % 4] = byte'(first_bin - 128);
          samples[SYMBOLS * (block + distance) + 4 * h + (block + distance) % 4] = byte'(second_bin - 128);
          block += distance + 6;
        end
    end
    queue_record(samples);
  endfunction

  task automatic test_histogram_forwarding();
    phase = "forwarding";
    set_config(32'h40, 32'h0000_0100, 32'h0, 32'h0, 32'h6020_E0A0, 32'h0007_0444);
    issue_command(CMD_HIST_START);
    queue_forwarding_record(0);
    queue_forwarding_record(3);
    stop_dump_and_check();
  endtask

  // Gains that drive the slicer input beyond 8 bits
  task automatic test_wide_values();
    phase = "wide values";
    channel.set(48, 16, 40, 6);
    set_config(32'h10_D0_7F, 32'h0000_0180, 32'h0, 32'h0, 32'h6020_E0A0, 32'h0001_0444);
    issue_command(CMD_HIST_START);
    queue_channel_records(2);
    wait_idle();
    set_config(32'h00_00_7F, 32'h0000_01FF, 32'h0, 32'h0, 32'h7F40_C080, 32'h0007_0444);
    queue_channel_records(1);

    // steps large enough to drive every accumulator into saturation
    wait_idle();
    set_config(32'h00_E0_70, 32'h0040_0100, 32'h0, 32'h0, 32'h6020_E0A0, 32'h0000_0CFF);
    queue_channel_records(1);
    stop_dump_and_check();
  endtask

  // Commands after the input has gone idle, and a clear behind a stalled dump
  task automatic test_idle_commands();
    bit [31:0] value;
    bit completed;
    realtime deadline;
    phase = "idle commands";
    channel.set(48, 12, 28, 4);
    issue_command(CMD_HIST_START);
    queue_channel_records(2);
    wait_records_idle();
    wait_core_cycles(1500);
    issue_command(CMD_HIST_DUMP);
    issue_command(CMD_HIST_CLEAR);
    issue_command(CMD_HIST_STOP);
    issue_command(CMD_HIST_DUMP);
    issue_command(CMD_HIST_CLEAR);
    issue_command(CMD_HIST_DUMP);
    wait_idle();
    check_status();
    issue_command(CMD_COUNTER_CLEAR);
    issue_command(CMD_HIST_START);
    wait_idle();
    check_status();

    // stop, dump, clear and start written back to back, then as one write
    phase = "back to back";
    queue_channel_records(1);
    wait_records_idle();
    issue_command(CMD_HIST_STOP);
    issue_command(CMD_HIST_DUMP);
    issue_command(CMD_HIST_CLEAR);
    issue_command(CMD_HIST_START);
    queue_channel_records(1);
    wait_records_idle();
    issue_command(CMD_HIST_STOP | CMD_HIST_DUMP | CMD_HIST_CLEAR | CMD_HIST_START);
    queue_channel_records(1);
    wait_idle();
    check_status();

    // a clear written while a dump is stalled must wait for it
    phase = "clear behind a stalled dump";
    issue_command(CMD_HIST_STOP);
    tready_hold_low = 1;
    issue_command(CMD_HIST_DUMP);

    // the stalled dump shows as HIST_BUSY within the snapshot's age
    deadline = $realtime + 2500.0;
    do read_register(ADDR_STATUS, value);
    while (!value[STATUS_HIST_BUSY] && $realtime < deadline);
    if (!value[STATUS_HIST_BUSY]) error("STATUS did not show HIST_BUSY while the dump was stalled");

    fork
      begin
        issue_command(CMD_HIST_CLEAR);
        issue_command(CMD_HIST_DUMP);
      end
      begin
        repeat (1500) @(posedge host_clk);
        tready_hold_low = 0;
      end
    join
    wait_idle();
    check_status();

    // a stop that reaches the core during a record ends counting with that record
    phase = "stop during a record";
    issue_command(CMD_HIST_START);
    queue_channel_records(1);
    wait_decision_beat(150);
    register_access(1, ADDR_COMMAND, CMD_HIST_STOP, value, completed);
    if (processing == null) error("the record ended before the stop was taken, so the test proves nothing");
    // the model counted the whole record when it started, so counting simply ends here
    model.counting = 0;
    queue_channel_records(1);
    wait_idle();
    issue_command(CMD_HIST_DUMP);
    wait_idle();
    check_status();

    // Stop and dump during a record, as one write and then as the usual
    // sequence of four writes. The dump waits for the stop, so it returns the
    // counts of the whole record.
    phase = "stop and dump during a record";
    issue_command(CMD_HIST_CLEAR | CMD_HIST_START);
    queue_channel_records(1);
    wait_decision_beat(150);
    issue_command_in_record(CMD_HIST_STOP | CMD_HIST_DUMP);
    wait_idle();
    check_status();
    issue_command(CMD_HIST_START);
    queue_channel_records(1);
    wait_decision_beat(100);
    issue_command_in_record(CMD_HIST_STOP);
    issue_command_in_record(CMD_HIST_DUMP);
    issue_command(CMD_HIST_CLEAR);
    issue_command(CMD_HIST_START);
    queue_channel_records(1);
    wait_idle();
    issue_command(CMD_HIST_STOP | CMD_HIST_DUMP);
    wait_idle();
    check_status();

    // ADAPT_RESTART loads the taps at the start of the next record, not before
    phase = "restart at the next record";
    write_register(ADDR_FFE_INIT01, 32'h0008_00F0);
    write_register(ADDR_FFE_INIT4_DFE, 32'h0010_0000);
    issue_command(CMD_ADAPT_RESTART);
    wait_core_cycles(200);
    check_status();
    queue_channel_records(1);
    wait_idle();
    check_status();

    // idle, then with a start waiting for a record
    phase = "idle status at each core phase";
    check_status_phases(3);
    issue_command(CMD_HIST_START);
    check_status_phases(3);
    issue_command(CMD_HIST_STOP);
  endtask

  // Counting stopped and cleared, counters cleared and the default
  // configuration restarted, so that each part starts from a known state
  task automatic fresh_start();
    wait_idle();
    issue_command(CMD_HIST_STOP | CMD_HIST_CLEAR | CMD_COUNTER_CLEAR);
    restore_defaults();
    issue_command(CMD_ADAPT_RESTART);
    wait_idle();
    check_status();
  endtask

  // A command written while a dump runs on the readout, then a record stored
  // while the dump still runs. The record must see the command.
  task automatic record_behind_dump(bit [31:0] bits);
    int checked;
    int stored;
    realtime acknowledged;
    checked = packets_checked;
    stored = records_stored;
    issue_command(bits);
    acknowledged = last_ack_time;
    queue_channel_records(1);
    wait_records_stored(stored + 1);
    $display("NOTE %t: record stored %0.0f ns after reg_ack of command %h", $realtime,
             last_stored_time - acknowledged, bits);
    if (packets_checked != checked) error("the dump had left before the record was stored, so the test proves nothing");
  endtask

  // Commands that wait behind a dump or a draining pipeline, and the record
  // that arrives meanwhile
  task automatic test_waiting_commands();
    int stored;
    realtime acknowledged;

    phase = "start behind a dump";
    fresh_start();
    channel.set(48, 12, 28, 4);
    issue_command(CMD_HIST_START);
    queue_channel_records(1);
    wait_idle();
    issue_command(CMD_HIST_STOP);
    issue_command(CMD_HIST_DUMP);
    record_behind_dump(CMD_HIST_START);
    wait_idle();
    issue_command(CMD_HIST_STOP | CMD_HIST_DUMP);
    wait_idle();
    check_status();

    // the record must start from the restarted LMS state
    phase = "restart behind a dump";
    write_register(ADDR_ADAPT, 32'h0000_0555);
    issue_command(CMD_ADAPT_RESTART);
    issue_command(CMD_HIST_START);
    queue_channel_records(1);
    wait_idle();
    issue_command(CMD_HIST_STOP);
    issue_command(CMD_HIST_DUMP);
    record_behind_dump(CMD_HIST_DUMP | CMD_HIST_CLEAR | CMD_HIST_START | CMD_ADAPT_RESTART);
    wait_idle();
    issue_command(CMD_HIST_STOP | CMD_HIST_DUMP);
    wait_idle();
    check_status();

    // The restart waits for the first record to drain and the stop waits
    // behind it. The second record arrives at full rate and is ready as the
    // first ends, so it must wait for both.
    phase = "restart and stop during a record";
    issue_command(CMD_HIST_CLEAR | CMD_HIST_START | CMD_ADAPT_RESTART);
    stored = records_stored;
    queue_channel_records(2);
    wait_decision_beat(1);
    issue_command(CMD_ADAPT_RESTART);
    issue_command(CMD_HIST_STOP);
    acknowledged = last_ack_time;
    if (processing == null || records_stored != stored + 1)
      error("the first record had ended or the second was stored before the stop, so the test proves nothing");
    wait_records_stored(stored + 2);
    $display("NOTE %t: second record stored %0.0f ns after reg_ack of the stop", $realtime, last_stored_time - acknowledged);
    if (processing == null) error("the second record was stored after the first had ended, so the test proves nothing");
    if (last_stored_time - acknowledged < 100.0) error("the second record was stored too soon after the stop to be bound by it");
    wait_idle();
    issue_command(CMD_HIST_DUMP);
    wait_idle();
    check_status();
  endtask

  // Configuration and COUNTER_CLEAR written while a dump is stalled by tready
  task automatic test_config_behind_command();
    int stored;
    realtime written;

    // the CTLE write must reach the core although a clear waits
    phase = "configuration behind a waiting clear";
    fresh_start();
    channel.set(48, 12, 28, 4);
    write_register(ADDR_ADAPT, 32'h0007_0444);
    issue_command(CMD_ADAPT_RESTART);
    tready_hold_low = 1;
    issue_command(CMD_HIST_DUMP);
    issue_command(CMD_HIST_CLEAR);
    #250.0;
    write_register(ADDR_CTLE, 32'h0000_1840);
    written = last_ack_time;
    #1000.0;
    stored = records_stored;
    queue_channel_records(1);
    wait_records_stored(stored + 1);
    $display("NOTE %t: record stored %0.0f ns after the CTLE write", $realtime, last_stored_time - written);
    #1000.0;
    tready_hold_low = 0;
    wait_idle();
    check_status();

    // a record processed while COUNTER_CLEAR waits must still be counted
    phase = "counter clear behind a stalled dump";
    issue_command(CMD_COUNTER_CLEAR);
    queue_channel_records(2);
    wait_idle();
    check_status();
    tready_hold_low = 1;
    issue_command(CMD_HIST_DUMP);
    issue_command(CMD_COUNTER_CLEAR);
    written = last_ack_time;
    #1000.0;
    stored = records_stored;
    queue_channel_records(1);
    wait_records_stored(stored + 1);
    $display("NOTE %t: record stored %0.0f ns after reg_ack of COUNTER_CLEAR", $realtime, last_stored_time - written);
    #1000.0;
    tready_hold_low = 0;
    wait_idle();
    check_status();
  endtask

  // A cfg reset while a COMMAND write waits for reg_ack behind a stalled dump
  // and a waiting start. The start was acknowledged, so it must take effect,
  // and the cut write must have none.
  task automatic test_cfg_reset_in_command();
    bit completed;

    phase = "records before the cfg reset";
    fresh_start();
    channel.set(56, 16, 28, 4);
    set_config(32'h00_F4_50, 32'h0010_0120, 32'h0, 32'h0020_0000, 32'h6020_E0A0, 32'h0000_0345);
    issue_command(CMD_HIST_START);
    queue_channel_records(1);
    wait_idle();
    issue_command(CMD_HIST_STOP);

    phase = "cfg reset with a command waiting";
    tready_hold_low = 1;
    issue_command(CMD_HIST_DUMP);
    write_register(ADDR_CTLE, 32'h0022_2222);
    issue_command(CMD_HIST_START);
    fork
      try_command(CMD_ADAPT_RESTART, completed);
      begin
        repeat (30) @(posedge cfg_clk);
        pulse_cfg_reset();
      end
    join
    if (completed) error("the last COMMAND write completed before the cfg reset, so the test proves nothing");
    for (int a = ADDR_ID; a <= ADDR_ADAPT; a++) check_register(a, register_reset_value(a));

    // the start takes effect after the dump, with the default configuration
    phase = "records after the cfg reset";
    repeat (200) @(posedge host_clk);
    tready_hold_low = 0;
    queue_channel_records(2);
    wait_idle();
    issue_command(CMD_HIST_STOP | CMD_HIST_DUMP);
    wait_idle();
    check_status();
  endtask

  // Status read while core_rst_n is held low for 4 us with every clock running
  task automatic test_status_in_core_reset();
    bit [31:0] value;
    bit [31:0] mask;
    int addresses [2];
    int reads;
    realtime reset_start;

    addresses = '{ADDR_STATUS, ADDR_RECORD_COUNT};

    phase = "records before the core reset";
    fresh_start();
    channel.set(48, 12, 28, 4);
    issue_command(CMD_HIST_START);
    queue_channel_records(2);
    wait_idle();
    check_status();

    // every read from 2.1 us on must show a snapshot taken in the reset
    phase = "status in a long core reset";
    reads = 0;
    reset_start = $realtime;
    fork
      pulse_core_reset(0, 0.0, 4000.0);
      begin
        #2100.0;
        while ($realtime < reset_start + 3800.0)
          foreach (addresses[i]) begin
            read_register(addresses[i], value);
            mask = model.reset_read_mask(addresses[i]);
            reads++;
            if ((value & mask) !== (model.reset_read(addresses[i]) & mask))
              error($sformatf("register %h reads %h %0.0f ns into the core reset, the model gives %h in the bits %h",
                              addresses[i], value, $realtime - reset_start, model.reset_read(addresses[i]), mask));
          end
      end
    join
    $display("NOTE %t: %0d status reads in the core reset", $realtime, reads);

    phase = "records after the core reset";
    check_status();
    queue_channel_records(1);
    wait_idle();
    check_status();
  endtask

  // A cfg reset while a clear waits behind a stalled dump, then a COMMAND
  // write that waits for reg_ack behind the clear. The record stored in the
  // wait must be processed with the default configuration. The write is
  // requested on the given cfg_clk edge after cfg_rst_n rises (0 is the edge
  // of the rise). The record's last sample is accepted record_ns and
  // readout_tready rises ready_ns after the rise.
  task automatic default_behind_command(int request_edge, real record_ns, real ready_ns);
    bit completed;
    int stored;
    int ended;
    realtime released;

    write_register(ADDR_ADAPT, 32'h0007_0444);
    write_register(ADDR_CTLE, 32'h0000_1840);
    issue_command(CMD_ADAPT_RESTART);
    tready_hold_low = 1;
    issue_command(CMD_HIST_DUMP);
    issue_command(CMD_HIST_CLEAR);

    pulse_cfg_reset();
    released = $realtime;
    stored = records_stored;
    ended = records_completed;
    fork
      begin
        if (request_edge > 0) repeat (request_edge - 1) @(posedge cfg_clk);
        try_command(CMD_HIST_START, completed, request_edge == 0);
        if (!completed) error("the COMMAND write after the cfg reset was never acknowledged");
        if (records_completed == ended)
          error("the COMMAND write was acknowledged before the record ended, so the test proves nothing");
      end
      begin
        #(record_ns - BLOCKS * core_period);
        queue_channel_records(1);
        wait_records_stored(stored + 1);
        $display("NOTE %t: record stored %0.0f ns after cfg_rst_n rose", $realtime, last_stored_time - released);
      end
      begin
        #(ready_ns);
        tready_hold_low = 0;
      end
    join
    check_register(ADDR_CTLE, register_reset_value(ADDR_CTLE));
    check_register(ADDR_ADAPT, register_reset_value(ADDR_ADAPT));

    // the start takes effect with the next record
    queue_channel_records(1);
    wait_idle();
    issue_command(CMD_HIST_STOP | CMD_HIST_DUMP);
    wait_idle();
    check_status();
  endtask

  // The default configuration waits through the reset synchronizer and the
  // guard, so the COMMAND write is requested on each edge from 0 to 6 after
  // the reset. Edge 1 keeps the record 2 us and the readout 6 us away.
  task automatic test_reset_default_behind_command();
    int first;
    int last;

    if (!$value$plusargs("first=%d", first)) first = 0;
    if (!$value$plusargs("last=%d", last)) last = 6;
    fresh_start();
    channel.set(48, 12, 28, 4);
    for (int cycle = first; cycle <= last; cycle++) begin
      phase = $sformatf("default configuration, COMMAND write on cfg_clk edge %0d after the cfg reset", cycle);
      if (cycle == 1) default_behind_command(cycle, 2000.0, 6000.0);
      else default_behind_command(cycle, 1000.0, 2000.0);
    end
  endtask

  // A core reset at each point of a COMMAND write's handshake, timed from
  // the cfg_clk edge on which reg_req rises. The write is acknowledged and
  // carried out or dropped, so it gives one dump packet at most. The packet
  // holds the counts from before the reset, or the cleared counts when the
  // dump is carried out after it.
  task automatic test_core_reset_in_command();
    bit [31:0] unused;
    bit completed;
    expected_packet dump;
    real first_ns;
    real last_ns;
    real step_ns;
    real delay;
    int dumps_before;
    int steps;
    int arrived;

    if (!$value$plusargs("first_ns=%f", first_ns)) first_ns = 20.0;
    if (!$value$plusargs("last_ns=%f", last_ns)) last_ns = 70.0;
    if (!$value$plusargs("step_ns=%f", step_ns)) step_ns = 2.5;

    phase = "core reset in a COMMAND write";
    fresh_start();
    channel.set(48, 12, 28, 4);
    steps = 0;
    arrived = 0;
    for (int length = 4; length <= 12; length += 4)
      for (int i = 0; first_ns + i * step_ns <= last_ns + 0.001; i++) begin
        delay = first_ns + i * step_ns;
        phase = $sformatf("core reset %0.1f ns after a COMMAND request, %0d core cycles long", delay, length);

        // counts that a dump from before the reset shows
        issue_command(CMD_HIST_START);
        queue_channel_records(1);
        wait_idle();
        issue_command(CMD_HIST_STOP);

        if (!model.command(CMD_HIST_DUMP)) error("the dump was rejected in the model");
        dump = dump_packet();
        dump.alternative = new[DUMP_BEATS];
        expected_queue.push_back(dump);
        dumps_before = dump_packets;
        dump_packets_allowed = dump_packets + 1;
        @(posedge cfg_clk);
        fork
          register_access(1, ADDR_COMMAND, CMD_HIST_DUMP, unused, completed, 1);
          pulse_core_reset(0, delay, length * core_period);
        join
        if (!completed) error("the COMMAND write was not acknowledged");

        // a repeated dump would start well within 1 us
        settle_readout(1000.0);
        while (receiving || $realtime - last_readout_time < 1000.0) @(posedge host_clk);
        dump_packets_allowed = 32'h7FFF_FFFF;
        steps++;
        arrived += dump_packets - dumps_before;
        check_status();
      end
    $display("NOTE %t: %0d COMMAND writes met a core reset, %0d dump packets arrived", $realtime, steps, arrived);

    phase = "records after the core resets";
    issue_command(CMD_HIST_START);
    queue_channel_records(1);
    wait_idle();
    issue_command(CMD_HIST_STOP | CMD_HIST_DUMP);
    wait_idle();
    check_status();
  endtask

  // every part of the command and configuration transfer in one run
  task automatic test_command_transfer();
    test_waiting_commands();
    test_config_behind_command();
    test_cfg_reset_in_command();
    test_status_in_core_reset();
    test_reset_default_behind_command();
    test_core_reset_in_command();
  endtask

  // run

  initial begin

    core_clk = 0;
    host_clk = 0;
    cfg_clk = 0;
    core_rst_n = 0;
    host_rst_n = 0;
    cfg_rst_n = 0;
    sample_valid = 0;
    sample_data = 0;
    readout_tready = 0;
    reg_req = 0;
    reg_write = 0;
    reg_addr = 0;
    reg_wdata = 0;
    scan_enable = 0;
    scan_in = 0;
    errors = 0;
    first_error = "";
    checks_armed = 0;
    core_cycle = 0;
    host_cycle = 0;
    records_made = 0;
    records_stored = 0;
    last_stored_time = 0;
    cfg_half_cycles = 0;
    cfg_slip_cycles = 0;
    core_reset_active = 0;
    host_reset_active = 0;
    cfg_reset_active = 0;
    sending = null;
    send_beat = 0;
    source_gap_percent = 0;
    source_abort = 0;
    processing = null;
    decision_beat = 0;
    records_completed = 0;
    tready_percent = 100;
    tready_hold_low = 0;
    receiving = 0;
    received_kind = 0;
    filler_from = -1;
    packets_checked = 0;
    dropped_uncertain = 0;
    last_readout_time = 0;
    readout_beats_moved = 0;
    dump_packets = 0;
    dump_packets_allowed = 32'h7FFF_FFFF;
    register_busy = 0;
    last_ack_time = 0;
    phase = "reset";
    $timeformat(-9, 1, " ns", 0);

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.714;
    if (!$value$plusargs("watchdog_us=%f", watchdog_us))
      case (test_name)
        "transfer_resets": watchdog_us = 400.0;
        "reset_default_behind_command": watchdog_us = 300.0;
        "core_reset_in_command", "command_transfer": watchdog_us = 500.0;
        default: watchdog_us = 100.0;
      endcase
    model = new();
    random = new(seed);
    timing_random = new(seed * 7919 + 17);
    channel = new(random);
    $display("test %s, seed %0d, core_clk period %0.3f ns", test_name, seed, core_period);

    // asynchronous clocks with unrelated phases
    fork
      begin
        #0.1;
        forever #(core_period / 2.0) core_clk = ~core_clk;
      end
      begin
        #0.23;
        forever #0.5 host_clk = ~host_clk;
      end
      begin
        #1.7;
        forever begin
          if (cfg_half_cycles == 0) #5.0;
          else begin
            repeat (cfg_half_cycles) @(posedge core_clk);
            while (cfg_slip_cycles > 0) begin
              @(posedge core_clk);
              cfg_slip_cycles--;
            end
            // clear of the core_clk edge
            #(0.3 * core_period);
          end
          cfg_clk = ~cfg_clk;
        end
      end
      begin
        #(watchdog_us * 1000.0);
        $display("waiting: %0d records to send, %0d stored, %0d readout packets%s", send_queue.size() + (sending != null),
                 stored_queue.size() + (processing != null), expected_queue.size(),
                 expected_queue.size() != 0 ? {", next ", expected_queue[0].name} : "");
        $display("BENCH FAIL: watchdog after %0.1f us in phase %s", watchdog_us, phase);
        $finish;
      end
    join_none

    // power-on reset, every domain at least its minimum length
    #1.0;
    repeat (5) @(posedge cfg_clk);
    fork
      begin @(posedge core_clk); core_rst_n <= 1'b1; end
      begin @(posedge host_clk); host_rst_n <= 1'b1; end
      begin @(posedge cfg_clk); cfg_rst_n <= 1'b1; end
    join
    @(posedge core_clk);
    checks_armed = 1;

    case (test_name)
      "workload": test_workload();
      "backpressure": test_backpressure();
      "registers": test_registers();
      "resets": test_resets();
      "random_start": test_random_start();
      "transfer_resets": test_transfer_resets();
      "readout_resets": test_readout_resets();
      "reset_overlap": test_reset_overlap();
      "histogram_forwarding": test_histogram_forwarding();
      "wide_values": test_wide_values();
      "idle_commands": test_idle_commands();
      "waiting_commands": test_waiting_commands();
      "config_behind_command": test_config_behind_command();
      "cfg_reset_in_command": test_cfg_reset_in_command();
      "status_in_core_reset": test_status_in_core_reset();
      "reset_default_behind_command": test_reset_default_behind_command();
      "core_reset_in_command": test_core_reset_in_command();
      "command_transfer": test_command_transfer();
      default: error($sformatf("unknown test %s", test_name));
    endcase

    phase = "end";
    wait_idle();
    if (expected_queue.size() != 0) error($sformatf("%0d readout packets never arrived", expected_queue.size()));
    $display("checked %0d records and %0d readout packets", records_completed, packets_checked);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors, first: %s", errors, first_error);
    $finish;
  end

endmodule
