// Configuration and commands from cfg_clk to core_clk. The cfg side loads a
// holding register only while the four-phase handshake is idle and raises the
// request. The core side takes the holding register while the synchronized
// request is high and acknowledges. Configuration that is waiting to be sent
// always goes in a transfer of its own, ahead of any command, so it never
// waits behind one. A transfer that carries a command waits until record
// control has room for it, and the COMMAND write is acknowledged only once
// the core has taken it. A command that the core has taken is not loaded
// again, whatever a reset of either side does to the handshake.

module config_transfer
  import greipaldin_eq_pkg::*;
#(
  parameter int RESET_GUARD_CYCLES = 4
) (
  input  logic     cfg_clk,
  input  logic     cfg_reset,
  input  logic     core_clk,
  input  logic     core_reset,
  input  config_t  register_config,
  input  logic     config_written,
  input  command_t command,
  input  logic     command_request,
  output logic     command_taken,
  output config_t  core_config,
  output logic     core_config_valid,
  output command_t core_command,
  output logic     core_command_valid,
  input  logic     core_command_ready
);

  // holding register, cleared by no reset
  config_t  holding_config;
  command_t holding_command;

  logic request;
  logic acknowledge;

  // cfg side
  logic acknowledge_sync;
  logic configuration_needed;
  logic configuration_needed_sync;
  logic send_pending;
  logic carrying_command;
  logic command_waiting;
  logic load_command;
  logic load;
  logic [$clog2(RESET_GUARD_CYCLES + 1)-1:0] guard;

  bit_synchronizer u_acknowledge_sync (
    .clk   (cfg_clk),
    .reset (cfg_reset),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // A core reset is far shorter than a cfg cycle, so the core holds a level
  // until its first delivery instead.
  bit_synchronizer u_configuration_needed_sync (
    .clk   (cfg_clk),
    .reset (cfg_reset),
    .d     (configuration_needed),
    .q     (configuration_needed_sync)
  );

  // command_taken stays high from the acknowledge of the transfer that carried
  // the command until the register file has cleared command_request, so a
  // short acknowledge cut by a core reset cannot load the command again.
  assign command_waiting = command_request && !command_taken;

  // A cfg reset cuts the request, and the core goes on taking the holding
  // register until it has seen the request fall. Loading waits a few cycles
  // after the reset so that the core sees it first. Pending configuration is
  // loaded before a command, without it.
  assign load         = request == 1'b0 && !acknowledge_sync && guard == '0 && (send_pending || command_waiting);
  assign load_command = command_waiting && !send_pending;

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      request          <= 1'b0;
      carrying_command <= 1'b0;
      send_pending     <= 1'b1;
      command_taken    <= 1'b0;
      guard            <= RESET_GUARD_CYCLES[$bits(guard)-1:0];
    end else begin
      if (guard != '0) guard <= guard - 1'b1;
      send_pending  <= config_written | configuration_needed_sync | (send_pending & ~load);
      command_taken <= (request & acknowledge_sync & carrying_command) | (command_taken & command_request);
      if (load) begin
        request          <= 1'b1;
        carrying_command <= load_command;
      end else if (request && acknowledge_sync) begin
        request          <= 1'b0;
        carrying_command <= 1'b0;
      end
    end
  end

  always_ff @(posedge cfg_clk)
    if (load) begin
      holding_config  <= register_config;
      holding_command <= load_command ? command : '0;
    end

  // core side
  logic request_sync;
  logic request_seen;
  logic pending;
  logic stale;
  logic deliver;

  bit_synchronizer u_request_sync (
    .clk   (core_clk),
    .reset (1'b0),
    .d     (request),
    .q     (request_sync)
  );

  // request_seen starts low after a core reset, so a request that is still high
  // counts as new and the holding register is delivered again. The command in
  // it is dropped, because it may have been cut by the reset. A request that
  // falls before delivery was cut by a cfg reset and is dropped whole.
  assign deliver = pending && request_sync && (stale || holding_command == '0 || core_command_ready);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      configuration_needed <= 1'b1;
      stale                <= 1'b1;
      request_seen         <= 1'b0;
      pending              <= 1'b0;
      acknowledge          <= 1'b0;
      core_config_valid    <= 1'b0;
      core_command_valid   <= 1'b0;
    end else begin
      if (deliver) configuration_needed <= 1'b0;
      if (!request_sync || deliver) stale <= 1'b0;
      request_seen       <= request_sync;
      core_config_valid  <= deliver;
      core_command_valid <= deliver && !stale && holding_command != '0;
      if (request_sync && !request_seen)  pending <= 1'b1;
      else if (deliver || !request_sync) pending <= 1'b0;
      if (deliver)            acknowledge <= 1'b1;
      else if (!request_sync) acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge core_clk)
    if (deliver) begin
      core_config  <= holding_config;
      core_command <= holding_command;
    end

endmodule
