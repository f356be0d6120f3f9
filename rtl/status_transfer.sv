// Status snapshot from core_clk to cfg_clk. The core side reloads its holding
// register each time the four-phase handshake returns to idle, so the cfg copy
// is renewed continuously.

module status_transfer
  import greipaldin_eq_pkg::*;
#(
  parameter int RESET_GUARD_CYCLES = 64
) (
  input  logic    core_clk,
  input  logic    core_reset,
  input  logic    cfg_clk,
  input  logic    cfg_reset,
  input  status_t core_status,
  output status_t register_status
);

  // holding register, cleared by no reset
  status_t holding;

  logic request;
  logic acknowledge;

  // core side
  logic acknowledge_sync;
  logic load;
  logic [$clog2(RESET_GUARD_CYCLES + 1)-1:0] guard;

  bit_synchronizer u_acknowledge_sync (
    .clk   (core_clk),
    .reset (core_reset),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // A core reset can cut a request that the cfg side is still about to take.
  // The guard covers its synchronizer and capture (three cfg cycles) before the
  // holding register may change.
  assign load = !request && !acknowledge_sync && guard == '0;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      request <= 1'b0;
      guard   <= RESET_GUARD_CYCLES[$bits(guard)-1:0];
    end else begin
      if (guard != '0) guard <= guard - 1'b1;
      if (load)                             request <= 1'b1;
      else if (request && acknowledge_sync) request <= 1'b0;
    end
  end

  always_ff @(posedge core_clk)
    if (load) holding <= core_status;

  // cfg side
  logic request_sync;
  logic request_seen;

  bit_synchronizer u_request_sync (
    .clk   (cfg_clk),
    .reset (cfg_reset),
    .d     (request),
    .q     (request_sync)
  );

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      request_seen    <= 1'b0;
      acknowledge     <= 1'b0;
      register_status <= '0;
    end else begin
      request_seen <= request_sync;
      if (request_sync && !request_seen) begin
        register_status <= holding;
        acknowledge     <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

endmodule
