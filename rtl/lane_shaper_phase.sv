// One polyphase branch of the shaper, folded by symmetry and built from shift-add trees.
module lane_shaper_phase
  import shaper_coefficients_pkg::*;
#(
  parameter int SPAN  = 8,
  parameter int PHASE = 0
) (
  input  logic                         clk,
  input  logic [12*(SPAN+1-PHASE)-1:0] history,   // x[n-j] at [12j+11:12j]
  output logic signed [11:0]           sample      // registered
);

  localparam int TAPS = SPAN + 1 - PHASE;
  localparam int FOLDED = (TAPS + 1) / 2;
  localparam int DIGITS = 12;
  localparam int ROUNDING = 512;
  localparam int PAIR_BOUND = 4096;
  localparam int CENTRE_BOUND = 2048;

  // COEFFICIENT DIGITS
  function automatic int tap_coefficient(input int tap);
    return coefficient(SPAN, 2 * tap + PHASE);
  endfunction

  // Canonical signed digit (non-adjacent form) of value at one position
  function automatic int csd_digit(input int value, input int position);
    int rest;
    int digit;
    rest = value;
    digit = 0;
    for (int place = 0; place <= position; place++) begin
      digit = (rest % 2 == 0) ? 0 : 2 - ((rest % 4 + 4) % 4);
      rest = (rest - digit) / 2;
    end
    return digit;
  endfunction

  function automatic int csd_terms(input int value);
    int count;
    count = 0;
    for (int place = 0; place < DIGITS; place++) begin
      if (csd_digit(value, place) != 0) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int csd_position(input int value, input int term);
    int count;
    int position;
    count = 0;
    position = 0;
    for (int place = 0; place < DIGITS; place++) begin
      if (csd_digit(value, place) != 0) begin
        if (count == term) begin
          position = place;
        end
        count++;
      end
    end
    return position;
  endfunction

  // LEAF PLAN
  // A folded tap gives one leaf for each pair of its digits, and the rounding
  // constant is the last leaf.
  function automatic int tap_leaves(input int tap);
    return (csd_terms(tap_coefficient(tap)) + 1) / 2;
  endfunction

  function automatic int leaf_offset(input int tap);
    int offset;
    offset = 0;
    for (int previous = 0; previous < tap; previous++) begin
      offset += tap_leaves(previous);
    end
    return offset;
  endfunction

  localparam int LEAVES = leaf_offset(FOLDED) + 1;

  function automatic int leaf_tap(input int leaf);
    int owner;
    owner = 0;
    for (int tap = 0; tap < FOLDED; tap++) begin
      if (leaf >= leaf_offset(tap)) begin
        owner = tap;
      end
    end
    return owner;
  endfunction

  // Multiple of the tap operand that a leaf contributes
  function automatic int leaf_multiple(input int leaf);
    int tap;
    int value;
    int first;
    int multiple;
    tap = leaf_tap(leaf);
    value = tap_coefficient(tap);
    first = 2 * (leaf - leaf_offset(tap));
    multiple = 0;
    for (int term = first; term < first + 2 && term < csd_terms(value); term++) begin
      multiple += csd_digit(value, csd_position(value, term)) * (1 << csd_position(value, term));
    end
    return multiple;
  endfunction

  // A leaf whose digits are all negative is held as its magnitude.
  function automatic bit leaf_negative(input int leaf);
    int tap;
    int value;
    int first;
    bit negative;
    if (leaf == LEAVES - 1) begin
      return 1'b0;
    end
    tap = leaf_tap(leaf);
    value = tap_coefficient(tap);
    first = 2 * (leaf - leaf_offset(tap));
    negative = 1'b1;
    for (int term = first; term < first + 2 && term < csd_terms(value); term++) begin
      if (csd_digit(value, csd_position(value, term)) > 0) begin
        negative = 1'b0;
      end
    end
    return negative;
  endfunction

  function automatic int leaf_bound(input int leaf);
    int tap;
    int multiple;
    if (leaf == LEAVES - 1) begin
      return ROUNDING;
    end
    tap = leaf_tap(leaf);
    multiple = leaf_multiple(leaf);
    if (multiple < 0) begin
      multiple = -multiple;
    end
    return multiple * ((2 * tap + 1 == TAPS) ? CENTRE_BOUND : PAIR_BOUND);
  endfunction

  // Low bits that are zero in every value of a leaf
  function automatic int leaf_zeros(input int leaf);
    int tap;
    if (leaf == LEAVES - 1) begin
      return $clog2(ROUNDING);
    end
    tap = leaf_tap(leaf);
    return csd_position(tap_coefficient(tap), 2 * (leaf - leaf_offset(tap)));
  endfunction

  // TREE PLAN
  // A node covers an aligned range of leaves. It is held as a magnitude only
  // when every leaf below it is, so the root, which holds the rounding
  // constant, is never negated.
  function automatic int range_bound(input int first, input int count);
    int bound;
    bound = 0;
    for (int leaf = first; leaf < first + count && leaf < LEAVES; leaf++) begin
      bound += leaf_bound(leaf);
    end
    return bound;
  endfunction

  function automatic bit range_negative(input int first, input int count);
    bit negative;
    negative = 1'b1;
    for (int leaf = first; leaf < first + count && leaf < LEAVES; leaf++) begin
      if (!leaf_negative(leaf)) begin
        negative = 1'b0;
      end
    end
    return negative;
  endfunction

  function automatic int range_zeros(input int first, input int count);
    int zeros;
    zeros = DIGITS;
    for (int leaf = first; leaf < first + count && leaf < LEAVES; leaf++) begin
      if (leaf_zeros(leaf) < zeros) begin
        zeros = leaf_zeros(leaf);
      end
    end
    return zeros;
  endfunction

  function automatic int signed_width(input int bound);
    int width;
    width = 1;
    while ((1 << (width - 1)) <= bound) begin
      width++;
    end
    return width;
  endfunction

  localparam int SUM_WIDTH = signed_width(range_bound(0, LEAVES));
  localparam int LEVEL1 = (LEAVES + 1) / 2;
  localparam int LEVEL2 = (LEVEL1 + 1) / 2;

  function automatic logic signed [SUM_WIDTH-1:0] combine(
    input logic signed [SUM_WIDTH-1:0] first,
    input logic signed [SUM_WIDTH-1:0] second,
    input bit                          first_negative,
    input bit                          second_negative
  );
    if (first_negative == second_negative) begin
      return first + second;
    end else if (second_negative) begin
      return first - second;
    end else begin
      return second - first;
    end
  endfunction

  // Three adder levels after the leaves keep the latency fixed over SPAN 6 to 10.
  if (LEAVES > 8) begin : g_too_many_leaves
    $error("lane_shaper_phase: %0d leaves need a deeper tree", LEAVES);
  end

  logic signed [SUM_WIDTH-1:0] leaf [LEAVES];
  logic signed [SUM_WIDTH-1:0] level1 [LEVEL1];
  logic signed [SUM_WIDTH-1:0] level2 [LEVEL2];
  logic signed [SUM_WIDTH-1:0] total;
  logic signed [11:0]          rounded;

  // STAGE 1: PRE-ADD AND FIRST SHIFT-ADD LEVEL
  for (genvar tap = 0; tap < FOLDED; tap++) begin : g_tap
    localparam int COEFFICIENT = tap_coefficient(tap);
    localparam int TERMS = csd_terms(COEFFICIENT);
    localparam bit CENTRE = (2 * tap + 1 == TAPS);
    localparam int OFFSET = leaf_offset(tap);

    if (CENTRE && TERMS == 1) begin : g_delayed
      // A centre tap of one digit needs no register of its own, because the
      // next delay-line register already holds its symbol one cycle later.
      localparam int SHIFT = csd_position(COEFFICIENT, 0);
      assign leaf[OFFSET] = SUM_WIDTH'(signed'(history[12*(tap+1) +: 12])) <<< SHIFT;
    end else begin : g_registered
      logic signed [12:0]          operand;
      logic signed [SUM_WIDTH-1:0] wide_operand;

      if (CENTRE) begin : g_centre
        assign operand = 13'(signed'(history[12*tap +: 12]));
      end else begin : g_pair
        assign operand = 13'(signed'(history[12*tap +: 12])) + 13'(signed'(history[12*(TAPS-1-tap) +: 12]));
      end

      assign wide_operand = SUM_WIDTH'(operand);

      for (genvar part = 0; part < (TERMS + 1) / 2; part++) begin : g_leaf
        localparam int LEAF = OFFSET + part;
        localparam int WIDTH = signed_width(leaf_bound(LEAF));
        localparam int ZEROS = leaf_zeros(LEAF);
        localparam int FIRST_SHIFT = csd_position(COEFFICIENT, 2 * part);
        localparam int FIRST_DIGIT = csd_digit(COEFFICIENT, FIRST_SHIFT);

        logic signed [SUM_WIDTH-1:0]   combined;
        logic signed [WIDTH-ZEROS-1:0] leaf_q;

        if (2 * part + 1 < TERMS) begin : g_pair
          localparam int SECOND_SHIFT = csd_position(COEFFICIENT, 2 * part + 1);
          localparam int SECOND_DIGIT = csd_digit(COEFFICIENT, SECOND_SHIFT);
          assign combined = combine(wide_operand <<< FIRST_SHIFT, wide_operand <<< SECOND_SHIFT,
                                    FIRST_DIGIT < 0, SECOND_DIGIT < 0);
        end else begin : g_single
          assign combined = wide_operand <<< FIRST_SHIFT;
        end

        always_ff @(posedge clk) begin
          leaf_q <= combined[WIDTH-1:ZEROS];
        end

        assign leaf[LEAF] = SUM_WIDTH'(leaf_q) <<< ZEROS;
      end
    end
  end

  assign leaf[LEAVES-1] = SUM_WIDTH'(ROUNDING);

  // STAGE 2: TWO ADDER LEVELS
  for (genvar node = 0; node < LEVEL1; node++) begin : g_level1
    localparam int WIDTH = signed_width(range_bound(2 * node, 2));
    localparam bit FIRST_NEGATIVE = range_negative(2 * node, 1);
    localparam bit SECOND_NEGATIVE = range_negative(2 * node + 1, 1);

    logic signed [WIDTH-1:0] node_value;

    if (2 * node + 1 < LEAVES) begin : g_add
      assign node_value = WIDTH'(combine(leaf[2*node], leaf[2*node+1], FIRST_NEGATIVE, SECOND_NEGATIVE));
    end else begin : g_pass
      assign node_value = WIDTH'(leaf[2*node]);
    end

    assign level1[node] = SUM_WIDTH'(node_value);
  end

  for (genvar node = 0; node < LEVEL2; node++) begin : g_level2
    localparam int WIDTH = signed_width(range_bound(4 * node, 4));
    localparam int ZEROS = range_zeros(4 * node, 4);
    localparam bit FIRST_NEGATIVE = range_negative(4 * node, 2);
    localparam bit SECOND_NEGATIVE = range_negative(4 * node + 2, 2);

    logic signed [SUM_WIDTH-1:0] node_value;
    logic signed [WIDTH-ZEROS-1:0] node_q;

    if (2 * node + 1 < LEVEL1) begin : g_add
      assign node_value = combine(level1[2*node], level1[2*node+1], FIRST_NEGATIVE, SECOND_NEGATIVE);
    end else begin : g_pass
      assign node_value = level1[2*node];
    end

    always_ff @(posedge clk) begin
      node_q <= node_value[WIDTH-1:ZEROS];
    end

    assign level2[node] = SUM_WIDTH'(node_q) <<< ZEROS;
  end

  // STAGE 3: LAST ADDER LEVEL, ROUNDING AND SATURATION
  localparam bit LOWER_NEGATIVE = range_negative(0, 4);
  localparam bit UPPER_NEGATIVE = range_negative(4, 4);

  if (LEVEL2 == 2) begin : g_root_add
    assign total = combine(level2[0], level2[1], LOWER_NEGATIVE, UPPER_NEGATIVE);
  end else begin : g_root_pass
    assign total = level2[0];
  end

  lane_saturate #(
    .WIDTH (SUM_WIDTH - 10)
  ) u_saturate (
    .value  (total[SUM_WIDTH-1:10]),
    .sample (rounded)
  );

  always_ff @(posedge clk) begin
    sample <= rounded;
  end

endmodule
