// Decision resolver of the lookahead DFE. Every lane gives a map from the prior
// decision to its own, and a parallel prefix composes the maps of a block in two
// stages, so that prefix i gives lane i's decision from the last decision of the
// block before. Only the carry register and one 4:1 select by the last prefix
// close in a cycle. The carry copies then spread the carry along the lanes for
// the final selects, which are a feed-forward stage.

module decision_resolver #(
  parameter int SYMBOLS = 16
) (
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         map_valid,
  input  logic                         map_first,
  input  logic [SYMBOLS-1:0][3:0][1:0] map,
  output logic [SYMBOLS-1:0][1:0]      decision,
  output logic [SYMBOLS-1:0][1:0]      prior
);

  localparam int LEVELS = $clog2(SYMBOLS);
  localparam int FIRST_LEVELS = LEVELS / 2;
  localparam int LANES_PER_COPY = 4;
  localparam int COPIES = SYMBOLS / LANES_PER_COPY;

  typedef logic [3:0][1:0] map_t;
  typedef map_t [SYMBOLS-1:0] block_maps_t;

  // later o earlier: apply the earlier map first
  function automatic map_t compose(map_t later, map_t earlier);
    map_t result;
    for (int p = 0; p < 4; p++) result[p] = later[earlier[p]];
    return result;
  endfunction

  function automatic block_maps_t prefix_level(block_maps_t maps, int span);
    block_maps_t result;
    for (int i = 0; i < SYMBOLS; i++)
      result[i] = (i >= span) ? compose(maps[i], maps[i - span]) : maps[i];
    return result;
  endfunction

  block_maps_t folded;
  block_maps_t partial_next;
  block_maps_t partial;
  block_maps_t prefix_next;
  block_maps_t prefix;
  logic        partial_valid, partial_first;
  logic        prefix_valid, prefix_first;

  logic [1:0]              carry;
  logic [1:0]              carry_next;
  logic [COPIES-1:0][1:0]  carry_copy;
  logic [1:0]              carry_in;

  // A record starts from prior level 0, so the first block's lane 0 map is
  // replaced by the constant map to its entry 0 and the carry drops out.
  always_comb begin
    folded = map;
    if (map_first) folded[0] = {4{map[0][0]}};
  end

  // prefix, first levels
  always_comb begin
    partial_next = folded;
    for (int level = 0; level < FIRST_LEVELS; level++)
      partial_next = prefix_level(partial_next, 1 << level);
  end

  always_ff @(posedge clk) begin
    if (reset) partial_valid <= 1'b0;
    else       partial_valid <= map_valid;
    partial_first <= map_first;
    partial       <= partial_next;
  end

  // prefix, remaining levels
  always_comb begin
    prefix_next = partial;
    for (int level = FIRST_LEVELS; level < LEVELS; level++)
      prefix_next = prefix_level(prefix_next, 1 << level);
  end

  always_ff @(posedge clk) begin
    if (reset) prefix_valid <= 1'b0;
    else       prefix_valid <= partial_valid;
    prefix_first <= partial_first;
    prefix       <= prefix_next;
  end

  // carry loop
  assign carry_next = prefix[SYMBOLS-1][carry];

  always_ff @(posedge clk) begin
    if (reset) begin
      carry      <= '0;
      carry_copy <= '0;
    end else if (prefix_valid) begin
      carry <= carry_next;
      for (int copy = 0; copy < COPIES; copy++) carry_copy[copy] <= carry_next;
    end
  end

  // decisions
  always_ff @(posedge clk) begin
    for (int i = 0; i < SYMBOLS; i++)
      decision[i] <= prefix[i][carry_copy[i / LANES_PER_COPY]];
    carry_in <= prefix_first ? 2'd0 : carry_copy[0];
  end

  assign prior = {decision[SYMBOLS-2:0], carry_in};

endmodule
