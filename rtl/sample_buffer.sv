// Ping-pong sample buffer: two halves of four 256 x 64 macros, one record each

module sample_buffer
  import greipaldin_eq_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_enable,
  input  logic         write_enable,
  input  logic         write_half,
  input  logic [8:0]   write_beat,
  input  logic [127:0] write_data,
  input  logic         read_enable,
  input  logic         read_half,
  input  logic [8:0]   read_beat,
  input  block_tag_t   read_tag,
  output logic         block_valid,
  output block_tag_t   block_tag,
  output logic [127:0] block_samples
);

  // Macro 4h + 2b + c holds half h, beats b*256 to b*256 + 255, and the low
  // (c = 0) or high 64 bits of each beat.
  logic [7:0][63:0] macro_data;
  logic             read_pending;
  logic [1:0]       read_pair;
  block_tag_t       read_pending_tag;
  logic             data_clk;

  for (genvar m = 0; m < 8; m++) begin : gen_macro
    logic write_hit;
    logic read_hit;

    assign write_hit = write_enable && write_half == m[2] && write_beat[8] == m[1];
    assign read_hit  = read_enable && read_half == m[2] && read_beat[8] == m[1];

    sram_256x64 u_sram (
      .clk     (clk),
      .ce_in   (write_hit | read_hit),
      .we_in   (write_hit),
      .addr_in (write_hit ? write_beat[7:0] : read_beat[7:0]),
      .wd_in   (write_data[64*m[0] +: 64]),
      .rd_out  (macro_data[m])
    );
  end

  // macro read cycle
  always_ff @(posedge clk) begin
    if (reset) read_pending <= 1'b0;
    else       read_pending <= read_enable;
    read_pair        <= {read_half, read_beat[8]};
    read_pending_tag <= read_tag;
  end

  // block register
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) block_samples <= {macro_data[2*read_pair+1], macro_data[2*read_pair]};

  always_ff @(posedge clk) begin
    if (reset) block_valid <= 1'b0;
    else       block_valid <= read_pending;
    block_tag <= read_pending_tag;
  end

endmodule
