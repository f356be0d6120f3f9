// Asynchronous FIFO from core_clk to host_clk for readout words. The storage
// is on core_clk and the host reads it through Gray pointers that cross in
// two-stage synchronizers. Each side resets only its own pointer, and only
// after the other side has acknowledged the reset, so neither side ever
// samples a pointer that jumps. A reset of either side is a four-phase
// exchange of levels (flush request and acknowledge) that returns the FIFO to
// empty on both sides before the core writes again.

module readout_fifo
  import greipaldin_eq_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         host_clk,
  input  logic         host_reset,
  input  logic         write_enable,
  input  logic [255:0] write_data,
  input  logic [1:0]   write_kind,
  input  logic         write_last,
  output logic [4:0]   write_free,
  output logic         write_flush,
  output logic         dropped,
  output logic [2:0]   dropped_packets,
  output logic         host_resetting,
  output logic         read_valid,
  output logic [255:0] read_data,
  output logic [1:0]   read_kind,
  output logic         read_last,
  input  logic         read_enable,
  output logic         read_flush,
  input  logic         packet_delivered
);

  localparam int DEPTH = 16;
  localparam int POINTER_BITS = $clog2(DEPTH) + 1;

  // The side that zeroes its pointer holds the flush request for this many of
  // its own cycles afterwards, so that the other side's synchronizer shows the
  // zero before it sees the request fall.
  localparam int SETTLE_CYCLES = 4;

  typedef logic [POINTER_BITS-1:0] pointer_t;

  function automatic pointer_t to_gray(pointer_t value);
    return value ^ (value >> 1);
  endfunction

  function automatic pointer_t to_binary(pointer_t gray);
    pointer_t value;
    value[POINTER_BITS-1] = gray[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--) value[i] = value[i+1] ^ gray[i];
    return value;
  endfunction

  // exchange levels
  logic core_request, core_acknowledge;
  logic host_request, host_acknowledge;

  // pointers and the delivered packet count
  pointer_t   write_pointer, write_gray;
  pointer_t   read_pointer, read_gray;
  logic [1:0] delivered_gray;

  // storage on core_clk
  logic [DEPTH-1:0][255:0] storage_data;
  logic [DEPTH-1:0][1:0]   storage_kind;
  logic [DEPTH-1:0]        storage_last;

  // ---------------------------------------------------------------------------
  // core side

  logic       host_request_sync, host_acknowledge_sync;
  pointer_t   read_gray_sync;
  pointer_t   read_pointer_core;
  logic [1:0] delivered_sync, delivered_seen;

  // Not cleared by the core reset, so that the core can tell a reset of both
  // sides from a core reset alone.
  bit_synchronizer u_host_request_sync (
    .clk (core_clk), .reset (1'b0), .d (host_request), .q (host_request_sync)
  );

  assign host_resetting = host_request_sync;

  bit_synchronizer u_host_acknowledge_sync (
    .clk (core_clk), .reset (core_reset), .d (host_acknowledge), .q (host_acknowledge_sync)
  );

  for (genvar i = 0; i < POINTER_BITS; i++) begin : gen_read_gray_sync
    bit_synchronizer u_sync (
      .clk (core_clk), .reset (core_reset), .d (read_gray[i]), .q (read_gray_sync[i])
    );
  end

  for (genvar i = 0; i < 2; i++) begin : gen_delivered_sync
    bit_synchronizer u_sync (
      .clk (core_clk), .reset (core_reset), .d (delivered_gray[i]), .q (delivered_sync[i])
    );
  end

  logic core_run;
  logic core_track;
  logic write_accept;
  logic in_packet;
  logic [2:0] outstanding;
  logic [1:0] core_wait;
  logic [$clog2(SETTLE_CYCLES+1)-1:0] core_settle;

  assign core_run     = ~core_request & ~core_acknowledge & ~host_request_sync & ~host_acknowledge_sync;
  assign core_track   = ~core_request & ~core_acknowledge & ~host_acknowledge_sync;
  assign write_flush  = ~core_run;
  assign write_accept = write_enable & core_run;
  assign write_free   = core_run ? pointer_t'(DEPTH) - (write_pointer - read_pointer_core) : '0;

  always_ff @(posedge core_clk)
    read_pointer_core <= to_binary(read_gray_sync);

  // core exchange
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      core_request     <= 1'b1;
      core_acknowledge <= 1'b0;
      core_wait        <= '0;
      core_settle      <= '0;
      dropped          <= 1'b0;
      dropped_packets  <= '0;
    end else begin
      dropped <= 1'b0;

      // own reset: zero the pointer once the host holds off, then settle
      if (core_request && host_acknowledge_sync && core_settle == '0)
        core_settle <= 1;
      else if (core_settle != '0 && core_settle != SETTLE_CYCLES[$bits(core_settle)-1:0])
        core_settle <= core_settle + 1'b1;
      else if (core_settle == SETTLE_CYCLES[$bits(core_settle)-1:0]) begin
        core_request <= 1'b0;
        core_settle  <= '0;
      end

      // Host reset: wait two cycles for deliveries already in the synchronizer,
      // count what is left as dropped, zero the pointer and acknowledge.
      if (host_request_sync && !core_acknowledge && !core_request) begin
        core_wait <= core_wait + 1'b1;
        if (core_wait == 2'd2) begin
          core_acknowledge <= 1'b1;
          core_wait        <= '0;
          dropped          <= outstanding != '0;
          dropped_packets  <= outstanding;
        end
      end else if (host_request_sync && !core_acknowledge) begin
        core_acknowledge <= 1'b1;
      end else if (!host_request_sync) begin
        core_acknowledge <= 1'b0;
        core_wait        <= '0;
      end
    end
  end

  // write pointer, zeroed only while the host cannot sample it
  always_ff @(posedge core_clk) begin
    if ((core_request && host_acknowledge_sync) || (host_request_sync && !core_acknowledge && core_wait == 2'd2)
        || (host_request_sync && core_request)) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (write_accept) begin
      write_pointer <= write_pointer + 1'b1;
      write_gray    <= to_gray(write_pointer + 1'b1);
    end
  end

  always_ff @(posedge core_clk)
    if (write_accept) begin
      storage_data[write_pointer[POINTER_BITS-2:0]] <= write_data;
      storage_kind[write_pointer[POINTER_BITS-2:0]] <= write_kind;
      storage_last[write_pointer[POINTER_BITS-2:0]] <= write_last;
    end

  // packets started and not yet delivered
  logic delivered_step;
  logic packet_start;

  assign delivered_step = delivered_sync != delivered_seen;
  assign packet_start   = write_accept & ~in_packet;

  always_ff @(posedge core_clk) begin
    delivered_seen <= delivered_sync;
    if (core_reset || !core_track) begin
      in_packet   <= 1'b0;
      outstanding <= '0;
    end else begin
      if (write_accept) in_packet <= ~write_last;
      outstanding <= outstanding + 3'(packet_start) - 3'(delivered_step);
    end
  end

  // ---------------------------------------------------------------------------
  // host side

  logic     core_request_sync, core_acknowledge_sync;
  pointer_t write_gray_sync;

  bit_synchronizer u_core_request_sync (
    .clk (host_clk), .reset (host_reset), .d (core_request), .q (core_request_sync)
  );

  bit_synchronizer u_core_acknowledge_sync (
    .clk (host_clk), .reset (host_reset), .d (core_acknowledge), .q (core_acknowledge_sync)
  );

  for (genvar i = 0; i < POINTER_BITS; i++) begin : gen_write_gray_sync
    bit_synchronizer u_sync (
      .clk (host_clk), .reset (host_reset), .d (write_gray[i]), .q (write_gray_sync[i])
    );
  end

  logic host_run;
  logic host_zero;
  logic [$clog2(SETTLE_CYCLES+1)-1:0] host_settle;

  assign host_run   = ~host_request & ~host_acknowledge & ~core_request_sync & ~core_acknowledge_sync;
  assign read_flush = core_request_sync | host_acknowledge;
  assign read_valid = host_run & (read_gray != write_gray_sync);
  assign read_data  = storage_data[read_pointer[POINTER_BITS-2:0]];
  assign read_kind  = storage_kind[read_pointer[POINTER_BITS-2:0]];
  assign read_last  = storage_last[read_pointer[POINTER_BITS-2:0]];

  assign host_zero = (host_request && core_acknowledge_sync) || (core_request_sync && !host_acknowledge);

  // host exchange
  always_ff @(posedge host_clk) begin
    if (host_reset) begin
      host_request     <= 1'b1;
      host_acknowledge <= 1'b0;
      host_settle      <= '0;
    end else begin
      if (host_request && core_acknowledge_sync && host_settle == '0)
        host_settle <= 1;
      else if (host_settle != '0 && host_settle != SETTLE_CYCLES[$bits(host_settle)-1:0])
        host_settle <= host_settle + 1'b1;
      else if (host_settle == SETTLE_CYCLES[$bits(host_settle)-1:0]) begin
        host_request <= 1'b0;
        host_settle  <= '0;
      end

      if (core_request_sync)  host_acknowledge <= 1'b1;
      else                    host_acknowledge <= 1'b0;
    end
  end

  // read pointer and delivered count, zeroed only while the core cannot sample them
  always_ff @(posedge host_clk) begin
    if (host_zero) begin
      read_pointer <= '0;
      read_gray    <= '0;
    end else if (read_enable && read_valid) begin
      read_pointer <= read_pointer + 1'b1;
      read_gray    <= to_gray(read_pointer + 1'b1);
    end
  end

  always_ff @(posedge host_clk) begin
    if (host_request && core_acknowledge_sync)
      delivered_gray <= '0;
    else if (packet_delivered && !host_request)
      delivered_gray <= {delivered_gray[0], ~delivered_gray[1]};
  end

endmodule
