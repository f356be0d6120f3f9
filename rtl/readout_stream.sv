// AXI4-Stream master for the readout. readout_tready enables the output stage
// at the pins directly, and a two-entry skid buffer behind it is filled from
// the FIFO on registered state only, so tready reaches no further. A packet
// that is open when the core side resets is completed with filler beats.

module readout_stream
  import greipaldin_eq_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  output logic [255:0] readout_tdata,
  output logic         readout_tvalid,
  output logic         readout_tlast,
  output logic [1:0]   readout_tuser,
  input  logic         readout_tready,
  input  logic         fifo_valid,
  input  logic [255:0] fifo_data,
  input  logic [1:0]   fifo_kind,
  input  logic         fifo_last,
  output logic         fifo_read,
  input  logic         fifo_flush,
  output logic         packet_delivered
);

  localparam logic [1:0] KIND_RECORD = 2'd0;
  localparam logic [1:0] KIND_FILLER = 2'd3;
  localparam int RECORD_BEATS    = 256;
  localparam int HISTOGRAM_BEATS = 512;

  // packet tracking where words enter the skid buffer
  logic       packet_open;
  logic       filling;
  logic [8:0] beats_left;

  // skid buffer
  logic [1:0][255:0] skid_data;
  logic [1:0][1:0]   skid_kind;
  logic [1:0]        skid_last;
  logic [1:0]        skid_report;
  logic              skid_write, skid_read;
  logic [1:0]        skid_count;

  logic push, push_word, push_filler;
  logic filler_last;

  assign push_word   = ~filling & fifo_valid & (skid_count != 2'd2);
  assign push_filler = filling & (skid_count != 2'd2);
  assign push        = push_word | push_filler;
  assign fifo_read   = push_word;
  assign filler_last = beats_left == 9'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      packet_open <= 1'b0;
      filling     <= 1'b0;
      beats_left  <= '0;
    end else if (push_word) begin
      packet_open <= ~fifo_last;
      if (!packet_open) beats_left <= 9'(fifo_kind == KIND_RECORD ? RECORD_BEATS - 1 : HISTOGRAM_BEATS - 1);
      else              beats_left <= beats_left - 1'b1;
    end else if (push_filler) begin
      beats_left <= beats_left - 1'b1;
      if (filler_last) begin
        packet_open <= 1'b0;
        filling     <= 1'b0;
      end
    end else if (fifo_flush && packet_open) begin
      filling <= 1'b1;
    end
  end

  // The FIFO is empty to the reader while fifo_flush is high, so no word can
  // follow the cut packet before its filler beats.
  always_ff @(posedge clk)
    if (push) begin
      skid_data[skid_write] <= push_word ? fifo_data : '0;
      skid_kind[skid_write] <= push_word ? fifo_kind : KIND_FILLER;
      skid_last[skid_write] <= push_word ? fifo_last : filler_last;
    end

  // Beats that were in the stream when the core reset count as delivered to
  // nobody, because the core has forgotten their packets.
  always_ff @(posedge clk) begin
    if (reset || fifo_flush) skid_report <= '0;
    else if (push)           skid_report[skid_write] <= push_word;
  end

  // output stage
  logic output_load;
  logic output_report;

  assign output_load = readout_tready | ~readout_tvalid;

  always_ff @(posedge clk) begin
    if (reset) begin
      readout_tvalid <= 1'b0;
      skid_write     <= 1'b0;
      skid_read      <= 1'b0;
      skid_count     <= '0;
    end else begin
      if (push) skid_write <= ~skid_write;
      if (output_load) begin
        readout_tvalid <= skid_count != '0;
        if (skid_count != '0) skid_read <= ~skid_read;
      end
      skid_count <= skid_count + 2'(push) - 2'(output_load && skid_count != '0);
    end
  end

  always_ff @(posedge clk)
    if (output_load && skid_count != '0) readout_tdata <= skid_data[skid_read];

  always_ff @(posedge clk) begin
    if (reset) begin
      readout_tuser <= '0;
      readout_tlast <= 1'b0;
    end else if (output_load && skid_count != '0) begin
      readout_tuser <= skid_kind[skid_read];
      readout_tlast <= skid_last[skid_read];
    end
  end

  always_ff @(posedge clk) begin
    if (reset || fifo_flush)                     output_report <= 1'b0;
    else if (output_load && skid_count != '0)    output_report <= skid_report[skid_read];
  end

  always_ff @(posedge clk) begin
    if (reset) packet_delivered <= 1'b0;
    else       packet_delivered <= readout_tvalid & readout_tready & readout_tlast & output_report;
  end

endmodule
