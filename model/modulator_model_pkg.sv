package modulator_model_pkg;

  import shaper_coefficients_pkg::*;

  // Shaper span of the lane as built: change it here when the lane's default changes
  localparam int SHAPER_SPAN = 10;
  localparam int MAX_SPAN = (MAX_TAPS - 1) / 2;

  localparam int MAX_FRAME_WORDS = 224;
  localparam int DIAGONAL_LEVEL = 1448;
  localparam int SAMPLE_MAX = 2047;
  localparam int SAMPLE_MIN = -2048;

  // SLOT FLAGS
  localparam int SLOT_FRAME_START = 7;
  localparam int SLOT_HEADER = 6;
  localparam int SLOT_PILOT = 5;

  typedef struct packed {
    logic [2:0]  symbol_bits;
    logic [7:0]  header_words;
    logic [7:0]  payload_words;
    logic [7:0]  pilot_period;
    logic [7:0]  pilot_words;
    logic [31:0] header_pattern;
    logic [15:0] fill_timeout;
  } geometry_t;

  function automatic geometry_t reset_geometry();
    geometry_t geometry;
    geometry.symbol_bits = 3'd2;
    geometry.header_words = 8'd8;
    geometry.payload_words = 8'd64;
    geometry.pilot_period = 8'd0;
    geometry.pilot_words = 8'd1;
    geometry.header_pattern = 32'h1ACF_FC1D;
    geometry.fill_timeout = 16'd4096;
    return geometry;
  endfunction

  // GEOMETRY
  function automatic int pilot_blocks(geometry_t geometry);
    if (geometry.pilot_period == 0 || geometry.payload_words == 0) begin
      return 0;
    end
    return (int'(geometry.payload_words) - 1) / int'(geometry.pilot_period);
  endfunction

  function automatic int frame_words(geometry_t geometry);
    return int'(geometry.header_words) + int'(geometry.payload_words)
           + int'(geometry.pilot_words) * pilot_blocks(geometry);
  endfunction

  function automatic bit geometry_legal(geometry_t geometry);
    if (geometry.symbol_bits < 1 || geometry.symbol_bits > 5) begin
      return 0;
    end
    if (geometry.header_words < 1 || geometry.payload_words < 1) begin
      return 0;
    end
    if (geometry.pilot_period != 0 && geometry.pilot_words < 1) begin
      return 0;
    end
    return frame_words(geometry) <= MAX_FRAME_WORDS;
  endfunction

  // Packet words that hold one frame's payload
  function automatic int payload_source_words(geometry_t geometry);
    return (8 * int'(geometry.payload_words) * int'(geometry.symbol_bits) + 63) / 64;
  endfunction

  // FRAME
  class frame;
    bit [7:0] slot[];
    bit       fill;

    function new(int symbols);
      slot = new[symbols];
      fill = 0;
    endfunction

    function int symbols();
      return slot.size();
    endfunction
  endclass

  function automatic bit payload_bit(bit [63:0] payload[$], int position);
    if (position / 64 >= payload.size()) begin
      return 1'b0;
    end
    return payload[position / 64][position % 64];
  endfunction

  // Packet words beyond payload_source_words are ignored, and missing ones read as zero.
  function automatic frame build_frame(geometry_t geometry, bit [63:0] payload[$], bit fill);
    int   bits;
    int   symbols;
    int   position;
    int   data_symbol;
    frame result;

    // The size is computed first because one simulator mis-evaluates a nested call given to new.
    bits = int'(geometry.symbol_bits);
    symbols = 8 * frame_words(geometry);
    position = 0;
    data_symbol = 0;
    result = new(symbols);
    result.fill = fill;

    // header
    for (int i = 0; i < 8 * int'(geometry.header_words); i++) begin
      bit pattern_bit = geometry.header_pattern[i % 32] ^ fill;
      result.slot[position] = {(i == 0), 1'b1, 1'b0, 4'b0000, pattern_bit};
      position++;
    end

    // payload and pilot blocks
    for (int word = 0; word < int'(geometry.payload_words); word++) begin
      for (int j = 0; j < 8; j++) begin
        bit [4:0] index = '0;
        if (!fill) begin
          for (int k = 0; k < bits; k++) begin
            index[k] = payload_bit(payload, data_symbol * bits + k);
          end
        end
        result.slot[position] = {3'b000, index};
        position++;
        data_symbol++;
      end
      if (geometry.pilot_period != 0 && (word + 1) % int'(geometry.pilot_period) == 0
          && word + 1 < int'(geometry.payload_words)) begin
        for (int j = 0; j < 8 * int'(geometry.pilot_words); j++) begin
          result.slot[position] = 8'b0010_0000;
          position++;
        end
      end
    end

    return result;
  endfunction

  // MAPPER
  function automatic void map_symbol(input bit [7:0] slot, input bit [31:0] table_entry,
                                     output int i, output int q);
    if (slot[SLOT_HEADER]) begin
      i = slot[0] ? -DIAGONAL_LEVEL : DIAGONAL_LEVEL;
      q = i;
    end else if (slot[SLOT_PILOT]) begin
      i = DIAGONAL_LEVEL;
      q = DIAGONAL_LEVEL;
    end else begin
      i = int'($signed(table_entry[11:0]));
      q = int'($signed(table_entry[27:16]));
    end
  endfunction

  // ROUNDING AND SATURATION
  function automatic int round_saturate(longint sum);
    longint rounded = (sum + 512) >>> 10;
    if (rounded > SAMPLE_MAX) begin
      return SAMPLE_MAX;
    end
    if (rounded < SAMPLE_MIN) begin
      return SAMPLE_MIN;
    end
    return int'(rounded);
  endfunction

  // LANE OUTPUT
  // One step is one output cycle n: x[n] is the next symbol of the frame in progress, or
  // zero, and the result is the lane's dac_data slice and dac_valid for that cycle.
  class lane_model;
    int        span;
    int        coefficient[2 * MAX_SPAN + 1];
    bit [31:0] table_entry[32];
    int        tap[3];

    frame      current;
    int        position;
    bit        symbol_now;

    // Fixed arrays sized for the widest span, because dynamic arrays cost far more per step
    int        history_i[MAX_SPAN + 1];
    int        history_q[MAX_SPAN + 1];
    bit        present[MAX_SPAN + 2];
    int        last_s0_i;
    int        last_s1_i;
    int        last_s0_q;
    int        last_s1_q;

    function new(int shaper_span = SHAPER_SPAN);
      span = shaper_span;
      foreach (coefficient[k]) begin
        coefficient[k] = (k <= 2 * span) ? shaper_coefficients_pkg::coefficient(span, k) : 0;
      end
      foreach (table_entry[k]) begin
        table_entry[k] = '0;
      end
      tap[0] = 0;
      tap[1] = 1024;
      tap[2] = 0;
      clear();
    endfunction

    function void configure_table(int index, bit [31:0] entry);
      table_entry[index] = entry;
    endfunction

    function void configure_tap(int index, bit [11:0] value);
      tap[index] = int'($signed(value));
    endfunction

    function void clear();
      current = null;
      position = 0;
      symbol_now = 0;
      foreach (history_i[j]) begin
        history_i[j] = 0;
        history_q[j] = 0;
      end
      foreach (present[j]) begin
        present[j] = 0;
      end
      last_s0_i = 0;
      last_s1_i = 0;
      last_s0_q = 0;
      last_s1_q = 0;
    endfunction

    function bit busy();
      return current != null && position < current.symbols();
    endfunction

    function int remaining();
      return busy() ? current.symbols() - position : 0;
    endfunction

    function void start_frame(frame next);
      current = next;
      position = 0;
    endfunction

    function lane_model copy();
      lane_model twin = new(span);
      twin.table_entry = table_entry;
      twin.tap = tap;
      twin.current = current;
      twin.position = position;
      twin.symbol_now = symbol_now;
      twin.history_i = history_i;
      twin.history_q = history_q;
      twin.present = present;
      twin.last_s0_i = last_s0_i;
      twin.last_s1_i = last_s1_i;
      twin.last_s0_q = last_s0_q;
      twin.last_s1_q = last_s1_q;
      return twin;
    endfunction

    local function int preemphasis(int now, int previous, int before_previous);
      longint sum = longint'(tap[0]) * now + longint'(tap[1]) * previous
                    + longint'(tap[2]) * before_previous;
      return round_saturate(sum);
    endfunction

    function void step(output bit [47:0] data, output bit valid);
      int     x_i = 0;
      int     x_q = 0;
      longint sum0_i = 0;
      longint sum1_i = 0;
      longint sum0_q = 0;
      longint sum1_q = 0;
      int     s0_i;
      int     s1_i;
      int     s0_q;
      int     s1_q;
      int     y0_i;
      int     y1_i;
      int     y0_q;
      int     y1_q;

      symbol_now = busy();
      if (symbol_now) begin
        bit [7:0] slot = current.slot[position];
        map_symbol(slot, table_entry[slot[4:0]], x_i, x_q);
        position++;
      end

      // delay lines
      for (int j = span; j > 0; j--) begin
        history_i[j] = history_i[j - 1];
        history_q[j] = history_q[j - 1];
      end
      history_i[0] = x_i;
      history_q[0] = x_q;
      for (int j = span + 1; j > 0; j--) begin
        present[j] = present[j - 1];
      end
      present[0] = symbol_now;

      // shaper phases
      for (int j = 0; j <= span; j++) begin
        sum0_i += longint'(coefficient[2 * j]) * history_i[j];
        sum0_q += longint'(coefficient[2 * j]) * history_q[j];
      end
      for (int j = 0; j < span; j++) begin
        sum1_i += longint'(coefficient[2 * j + 1]) * history_i[j];
        sum1_q += longint'(coefficient[2 * j + 1]) * history_q[j];
      end
      s0_i = round_saturate(sum0_i);
      s1_i = round_saturate(sum1_i);
      s0_q = round_saturate(sum0_q);
      s1_q = round_saturate(sum1_q);

      // pre-emphasis on s[2n] = s0[n], s[2n + 1] = s1[n]
      y0_i = preemphasis(s0_i, last_s1_i, last_s0_i);
      y1_i = preemphasis(s1_i, s0_i, last_s1_i);
      y0_q = preemphasis(s0_q, last_s1_q, last_s0_q);
      y1_q = preemphasis(s1_q, s0_q, last_s1_q);
      last_s0_i = s0_i;
      last_s1_i = s1_i;
      last_s0_q = s0_q;
      last_s1_q = s1_q;

      data = {y1_q[11:0], y1_i[11:0], y0_q[11:0], y0_i[11:0]};
      valid = 0;
      foreach (present[j]) begin
        valid |= present[j];
      end
    endfunction
  endclass

endpackage
