// Ping-pong output buffer: two halves of four 256 x 64 macros, each half the
// stored slicer inputs of one record

module output_buffer
  import greipaldin_eq_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_enable,
  input  logic         slicer_valid,
  input  block_tag_t   slicer_tag,
  input  logic [127:0] slicer_data,
  input  logic         read_enable,
  input  logic         read_half,
  input  logic [7:0]   read_word,
  output logic [255:0] read_data
);

  localparam int COUNT_BITS = $clog2(BLOCKS_PER_RECORD);

  // Block n of a record goes to word n / 2 of macro pair n mod 2, so that one
  // 256-bit read word holds 32 consecutive symbols. Macro 4h + 2b + c holds
  // half h, pair b, and the low (c = 0) or high 64 bits.
  logic [COUNT_BITS-1:0] block_count;
  logic [COUNT_BITS-1:0] block_index;
  logic                  write_valid;
  logic                  write_half;
  logic [COUNT_BITS-1:0] write_block;
  logic [127:0]          write_data;
  logic                  write_clk;
  logic [7:0][63:0]      macro_data;
  logic                  read_pending;
  logic                  read_pending_half;
  logic                  read_clk;

  // write stage
  assign block_index = slicer_tag.first ? '0 : block_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      block_count <= '0;
      write_valid <= 1'b0;
    end else begin
      if (slicer_valid) block_count <= block_index + 1'b1;
      write_valid <= slicer_valid & slicer_tag.output_write;
    end
    write_half  <= slicer_tag.output_half;
    write_block <= block_index;
  end

  clock_gate u_write_clock_gate (
    .clk         (clk),
    .enable      (slicer_valid),
    .test_enable (scan_enable),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) write_data <= slicer_data;

  // macros
  for (genvar m = 0; m < 8; m++) begin : gen_macro
    logic write_hit;
    logic read_hit;

    assign write_hit = write_valid && write_half == m[2] && write_block[0] == m[1];
    assign read_hit  = read_enable && read_half == m[2];

    sram_256x64 u_sram (
      .clk     (clk),
      .ce_in   (write_hit | read_hit),
      .we_in   (write_hit),
      .addr_in (write_hit ? write_block[COUNT_BITS-1:1] : read_word),
      .wd_in   (write_data[64*m[0] +: 64]),
      .rd_out  (macro_data[m])
    );
  end

  // read data
  always_ff @(posedge clk) begin
    if (reset) read_pending <= 1'b0;
    else       read_pending <= read_enable;
    read_pending_half <= read_half;
  end

  clock_gate u_read_clock_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk)
    read_data <= read_pending_half ? macro_data[7:4] : macro_data[3:0];

endmodule
