// Histogram updater: one macro per decided level, two 32-bit bins per 64-bit word.
// An update reads its word, adds one to its bin with saturation and writes the
// whole word back three cycles after the read. The three updates ahead of it are
// compared by level and word, and the newest of their words replaces the macro
// data, which covers the write in the cycle of the read that the macro returns
// as unknown. The clock stops when nothing is in flight.

module histogram_updater
  import greipaldin_eq_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_enable,
  input  logic        update_valid,
  input  logic [7:0]  update_bin,
  input  logic [1:0]  update_level,
  input  logic        clear_request,
  output logic        clear_busy,
  output logic        update_busy,
  input  logic        read_enable,
  input  logic [1:0]  read_level,
  input  logic [6:0]  read_word,
  output logic [63:0] read_data
);

  localparam int WORDS = 128;

  logic gated_clk;
  logic clock_enable;

  // read stage (address at the macro)
  logic       a_valid;
  logic [1:0] a_level;
  logic [6:0] a_word;
  logic       a_high;

  // macro data stage
  logic       b_valid;
  logic [1:0] b_level;
  logic [6:0] b_word;
  logic       b_high;
  logic       b_read;
  logic [1:0] b_read_level;

  // increment stage
  logic        c_valid;
  logic [1:0]  c_level;
  logic [6:0]  c_word;
  logic        c_high;
  logic [2:0]  c_forward;
  logic [63:0] c_macro_word;

  // write-back stage and the two words written before it
  logic        d_valid, e_valid, f_valid;
  logic [1:0]  d_level, e_level;
  logic [6:0]  d_word, e_word;
  logic [63:0] d_data, e_data, f_data;

  // clear
  logic       clear_waiting;
  logic       clearing;
  logic [6:0] clear_word;

  // macro ports
  logic [3:0]       macro_write;
  logic [6:0]       macro_write_word;
  logic [63:0]      macro_write_data;
  logic [3:0]       macro_read;
  logic [6:0]       macro_read_word;
  logic [3:0][63:0] macro_read_data;

  // clock gate
  assign clock_enable = reset | update_valid | clear_request | read_enable
                      | a_valid | b_valid | b_read | c_valid | d_valid | e_valid | f_valid
                      | clear_waiting | clearing;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_enable),
    .gated_clk   (gated_clk)
  );

  // read stage
  always_ff @(posedge gated_clk) begin
    if (reset) a_valid <= 1'b0;
    else       a_valid <= update_valid & ~clear_busy;
    a_level <= update_level;
    a_word  <= update_bin[7:1];
    a_high  <= update_bin[0];
  end

  assign macro_read_word = a_valid ? a_word : read_word;

  always_comb
    for (int level = 0; level < 4; level++)
      macro_read[level] = a_valid ? (a_level == 2'(level)) : (read_enable && read_level == 2'(level));

  // macro data stage
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      b_valid <= 1'b0;
      b_read  <= 1'b0;
    end else begin
      b_valid <= a_valid;
      b_read  <= a_valid | read_enable;
    end
    b_level      <= a_level;
    b_word       <= a_word;
    b_high       <= a_high;
    b_read_level <= a_valid ? a_level : read_level;
  end

  // Match against the updates one, two and three ahead by level and word. The
  // newest match wins, and the select is registered so that the increment stage
  // starts from flops only.
  logic match_c, match_d, match_e;

  assign match_c = c_valid && c_level == b_level && c_word == b_word;
  assign match_d = d_valid && d_level == b_level && d_word == b_word;
  assign match_e = e_valid && e_level == b_level && e_word == b_word;

  always_ff @(posedge gated_clk) begin
    if (reset) c_valid <= 1'b0;
    else       c_valid <= b_valid;
    c_level   <= b_level;
    c_word    <= b_word;
    c_high    <= b_high;
    c_forward <= {match_e & ~match_d & ~match_c, match_d & ~match_c, match_c};
    if (b_read) c_macro_word <= macro_read_data[b_read_level];
  end

  assign read_data = c_macro_word;

  // increment stage
  logic [63:0] c_word_in;
  logic [31:0] c_bin;
  logic [31:0] c_bin_next;

  always_comb begin
    if (c_forward[0])      c_word_in = d_data;
    else if (c_forward[1]) c_word_in = e_data;
    else if (c_forward[2]) c_word_in = f_data;
    else                   c_word_in = c_macro_word;
  end

  assign c_bin      = c_high ? c_word_in[63:32] : c_word_in[31:0];
  assign c_bin_next = &c_bin ? c_bin : c_bin + 32'd1;

  // write-back history
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      d_valid <= 1'b0;
      e_valid <= 1'b0;
      f_valid <= 1'b0;
    end else begin
      d_valid <= c_valid;
      e_valid <= d_valid;
      f_valid <= e_valid;
    end
    d_level <= c_level;
    d_word  <= c_word;
    d_data  <= c_high ? {c_bin_next, c_word_in[31:0]} : {c_word_in[63:32], c_bin_next};
    e_level <= d_level;
    e_word  <= d_word;
    e_data  <= d_data;
    f_data  <= e_data;
  end

  // Clear waits for the updates in flight to land, then writes zero to every
  // word of all four macros.
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      clear_waiting <= 1'b1;
      clearing      <= 1'b0;
      clear_word    <= '0;
    end else if (clearing) begin
      clear_word <= clear_word + 7'd1;
      if (clear_word == 7'(WORDS - 1)) clearing <= 1'b0;
    end else if (clear_waiting || clear_request) begin
      clear_waiting <= update_busy;
      clearing      <= ~update_busy;
      clear_word    <= '0;
    end
  end

  assign clear_busy  = clear_waiting | clearing;
  assign update_busy = a_valid | b_valid | c_valid | d_valid;

  // macros
  always_comb begin
    if (clearing) begin
      macro_write      = 4'b1111;
      macro_write_word = clear_word;
      macro_write_data = '0;
    end else begin
      for (int level = 0; level < 4; level++)
        macro_write[level] = d_valid && d_level == 2'(level);
      macro_write_word = d_word;
      macro_write_data = d_data;
    end
  end

  for (genvar level = 0; level < 4; level++) begin : gen_level
    regfile_128x64 u_regfile (
      .wclk      (gated_clk),
      .wen_in    (macro_write[level]),
      .waddr_in  (macro_write_word),
      .wdata_in  (macro_write_data),
      .wmask_in  ({64{1'b1}}),
      .rclk      (gated_clk),
      .ren_in    (macro_read[level]),
      .raddr_in  (macro_read_word),
      .rdata_out (macro_read_data[level])
    );
  end

endmodule
