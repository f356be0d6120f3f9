// Status snapshot from core_clk to cfg_clk. The core side reloads its holding
// register each time the four-phase handshake returns to idle, so the cfg copy
// is renewed continuously. The handshake runs through a core reset, which only
// changes the status it carries, and both sides restart on a cfg reset.

module status_transfer
  import greipaldin_eq_pkg::*;
(
  input  logic    core_clk,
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
  logic core_side_reset;
  logic acknowledge_sync;
  logic load;

  // The cfg side is reset first and takes nothing until the core side has
  // followed it, so a cut request is never taken.
  bit_synchronizer u_cfg_reset_sync (
    .clk   (core_clk),
    .reset (1'b0),
    .d     (cfg_reset),
    .q     (core_side_reset)
  );

  bit_synchronizer u_acknowledge_sync (
    .clk   (core_clk),
    .reset (core_side_reset),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  assign load = !request && !acknowledge_sync;

  always_ff @(posedge core_clk) begin
    if (core_side_reset)                  request <= 1'b0;
    else if (load)                        request <= 1'b1;
    else if (request && acknowledge_sync) request <= 1'b0;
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
