package modulator_tb_pkg;

  import modulator_model_pkg::*;

  // RANDOM NUMBERS
  // A local generator keeps the stimulus of a seed the same in every simulator.
  class prng;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed;
    endfunction

    function bit [63:0] next();
      bit [63:0] z;
      state = state + 64'h9E37_79B9_7F4A_7C15;
      z = state;
      z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
      return z ^ (z >> 31);
    endfunction

    function int range(int low, int high);
      bit [63:0] width;
      width = 64'(high - low + 1);
      return low + int'(next() % width);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // REGISTER MAP
  localparam bit [11:0] ID_ADDRESS = 12'h000;
  localparam bit [11:0] BRIDGE_ADDRESS = 12'h004;
  localparam bit [11:0] CTRL_ADDRESS = 12'h010;
  localparam bit [11:0] STATUS_ADDRESS = 12'h014;
  localparam bit [31:0] ID_VALUE = 32'h4B4D_0100;

  // stream offsets
  localparam bit [11:0] SYMBOL_BITS = 12'h00;
  localparam bit [11:0] HEADER_WORDS = 12'h04;
  localparam bit [11:0] PAYLOAD_WORDS = 12'h08;
  localparam bit [11:0] PILOT_PERIOD = 12'h0C;
  localparam bit [11:0] PILOT_WORDS = 12'h10;
  localparam bit [11:0] HEADER_PATTERN = 12'h14;
  localparam bit [11:0] FILL_TIMEOUT = 12'h18;
  localparam bit [11:0] FRAMES = 12'h20;
  localparam bit [11:0] FILLS = 12'h24;
  localparam bit [11:0] PADDED = 12'h28;
  localparam bit [11:0] TRUNCATED = 12'h2C;

  // lane offsets
  localparam bit [11:0] TABLE_BASE = 12'h00;
  localparam bit [11:0] TAP0 = 12'h80;
  localparam bit [11:0] TAP1 = 12'h84;
  localparam bit [11:0] TAP2 = 12'h88;
  localparam bit [11:0] UNDERRUNS = 12'h90;
  localparam bit [11:0] LEVEL = 12'h94;

  typedef enum int {
    REGISTER_NONE,
    REGISTER_ID,
    REGISTER_BRIDGE,
    REGISTER_CTRL,
    REGISTER_STATUS,
    REGISTER_CONFIG,
    REGISTER_COUNTER,
    REGISTER_UNDERRUNS,
    REGISTER_LEVEL
  } register_kind_t;

  function automatic bit [11:0] stream_register(int stream, bit [11:0] offset);
    return 12'h100 + 12'(stream * 'h40) + offset;
  endfunction

  function automatic bit [11:0] lane_register(int lane, bit [11:0] offset);
    return 12'h400 + 12'(lane * 'h100) + offset;
  endfunction

  function automatic register_kind_t register_kind(bit [11:0] address);
    bit [11:0] word;
    bit [11:0] offset;
    word = {address[11:2], 2'b00};
    case (word)
      ID_ADDRESS: return REGISTER_ID;
      BRIDGE_ADDRESS: return REGISTER_BRIDGE;
      CTRL_ADDRESS: return REGISTER_CTRL;
      STATUS_ADDRESS: return REGISTER_STATUS;
      default: ;
    endcase
    if (word >= 12'h100 && word < 12'h180) begin
      offset = (word - 12'h100) & 12'h03F;
      if (offset <= FILL_TIMEOUT) begin
        return REGISTER_CONFIG;
      end
      if (offset >= FRAMES && offset <= TRUNCATED) begin
        return REGISTER_COUNTER;
      end
      return REGISTER_NONE;
    end
    if (word >= 12'h400 && word < 12'h800) begin
      offset = word & 12'h0FF;
      if (offset < TAP0 || offset == TAP0 || offset == TAP1 || offset == TAP2) begin
        return REGISTER_CONFIG;
      end
      if (offset == UNDERRUNS) begin
        return REGISTER_UNDERRUNS;
      end
      if (offset == LEVEL) begin
        return REGISTER_LEVEL;
      end
    end
    return REGISTER_NONE;
  endfunction

  // Bits that hold a field
  function automatic bit [31:0] register_mask(bit [11:0] address);
    bit [11:0] word;
    bit [11:0] offset;
    word = {address[11:2], 2'b00};
    case (register_kind(word))
      REGISTER_ID: return 32'hFFFF_FFFF;
      REGISTER_BRIDGE: return 32'h1;
      REGISTER_CTRL: return 32'h3;
      REGISTER_STATUS: return 32'h7;
      REGISTER_COUNTER: return 32'hFFFF;
      REGISTER_UNDERRUNS: return 32'hFFFF;
      REGISTER_LEVEL: return 32'h1FF;
      REGISTER_CONFIG: begin
        if (word < 12'h400) begin
          offset = (word - 12'h100) & 12'h03F;
          case (offset)
            SYMBOL_BITS: return 32'h7;
            HEADER_PATTERN: return 32'hFFFF_FFFF;
            FILL_TIMEOUT: return 32'hFFFF;
            default: return 32'hFF;
          endcase
        end
        offset = word & 12'h0FF;
        if (offset < TAP0) begin
          return 32'h0FFF_0FFF;
        end
        return 32'hFFF;
      end
      default: return 32'h0;
    endcase
  endfunction

  function automatic bit [31:0] register_reset(bit [11:0] address);
    bit [11:0] word;
    bit [11:0] offset;
    word = {address[11:2], 2'b00};
    case (register_kind(word))
      REGISTER_ID: return ID_VALUE;
      REGISTER_BRIDGE: return 32'h1;
      REGISTER_STATUS: return 32'h7;
      REGISTER_CONFIG: begin
        if (word < 12'h400) begin
          offset = (word - 12'h100) & 12'h03F;
          case (offset)
            SYMBOL_BITS: return 32'd2;
            HEADER_WORDS: return 32'd8;
            PAYLOAD_WORDS: return 32'd64;
            PILOT_WORDS: return 32'd1;
            HEADER_PATTERN: return 32'h1ACF_FC1D;
            FILL_TIMEOUT: return 32'd4096;
            default: return 32'd0;
          endcase
        end
        offset = word & 12'h0FF;
        return (offset == TAP1) ? 32'd1024 : 32'd0;
      end
      default: return 32'h0;
    endcase
  endfunction

  // STREAM TRACKER
  // Words taken at one stream port, cut into frame payloads as the specification's
  // packet rules say: the fragment after a core reset is dropped up to its tlast, and
  // words beyond a payload are dropped up to the packet's tlast.
  class stream_tracker;
    bit [63:0] word_data[$];
    bit        word_last[$];
    longint    word_cycle[$];
    bit        dropping;
    bit        skipping;
    int        frames;
    int        fills;
    int        padded;
    int        truncated;
    int        frames_total;
    longint    dropped_words;

    function new();
      reset();
      frames_total = 0;
    endfunction

    function void reset();
      word_data.delete();
      word_last.delete();
      word_cycle.delete();
      dropping = 1;
      skipping = 0;
      dropped_words = 0;
      clear_counts();
    endfunction

    // Whole packets buffered
    function int packets();
      int count;
      count = 0;
      foreach (word_last[k]) begin
        count += int'(word_last[k]);
      end
      return count;
    endfunction

    function void clear_counts();
      frames = 0;
      fills = 0;
      padded = 0;
      truncated = 0;
    endfunction

    function void accept(bit [63:0] data, bit last, longint cycle);
      if (dropping || skipping) begin
        dropped_words++;
        if (last) begin
          dropping = 0;
          skipping = 0;
        end
        return;
      end
      word_data.push_back(data);
      word_last.push_back(last);
      word_cycle.push_back(cycle);
    endfunction

    // Edge at which the next payload was complete, or -1 while it is not
    function longint payload_ready_cycle(geometry_t geometry);
      int need;
      need = payload_source_words(geometry);
      for (int k = 0; k < word_data.size() && k < need; k++) begin
        if (word_last[k] || k == need - 1) begin
          return word_cycle[k];
        end
      end
      return -1;
    endfunction

    function frame peek(geometry_t geometry);
      bit [63:0] payload[$];
      int        need;
      frame      result;
      need = payload_source_words(geometry);
      for (int k = 0; k < word_data.size() && k < need; k++) begin
        payload.push_back(word_data[k]);
        if (word_last[k]) begin
          break;
        end
      end
      result = build_frame(geometry, payload, 0);
      return result;
    endfunction

    function frame take(geometry_t geometry);
      frame result;
      int   need;
      int   used;
      bit   ended;
      result = peek(geometry);
      need = payload_source_words(geometry);
      used = 0;
      ended = 0;
      while (used < need && !ended && word_data.size() > 0) begin
        ended = word_last.pop_front();
        void'(word_data.pop_front());
        void'(word_cycle.pop_front());
        used++;
      end
      if (!ended) begin
        truncated++;
        while (word_data.size() > 0 && !ended) begin
          ended = word_last.pop_front();
          void'(word_data.pop_front());
          void'(word_cycle.pop_front());
        end
        skipping = !ended;
      end else if (used < need) begin
        padded++;
      end
      frames++;
      frames_total++;
      return result;
    endfunction

    function void count_fill();
      frames++;
      fills++;
      frames_total++;
    endfunction
  endclass

  // LANE CHECKER
  // The lane's expected output, kept as one model or, while a Y frame may be either the
  // next packet or a fill frame, as two until the samples tell them apart.
  class lane_checker;
    lane_model candidate[$];
    bit        candidate_fill[$];
    bit        deciding;
    bit        decided_fill;
    longint    frame_start;
    int        frame_symbols;
    longint    occupied;

    function new();
      lane_model first;
      first = new();
      candidate.push_back(first);
      candidate_fill.push_back(0);
      deciding = 0;
      decided_fill = 0;
      frame_start = -1;
      frame_symbols = 0;
      occupied = 0;
    endfunction

    function void clear();
      lane_model first;
      first = candidate[0];
      first.clear();
      candidate.delete();
      candidate_fill.delete();
      candidate.push_back(first);
      candidate_fill.push_back(0);
      deciding = 0;
      frame_start = -1;
    endfunction

    function void configure_table(int index, bit [31:0] entry);
      foreach (candidate[k]) begin
        candidate[k].configure_table(index, entry);
      end
    endfunction

    function void configure_tap(int index, bit [11:0] value);
      foreach (candidate[k]) begin
        candidate[k].configure_tap(index, value);
      end
    endfunction

    function bit busy();
      return candidate[0].busy();
    endfunction

    function int remaining();
      return candidate[0].remaining();
    endfunction

    function void start(frame next, longint cycle);
      foreach (candidate[k]) begin
        candidate[k].start_frame(next);
      end
      frame_start = cycle;
      frame_symbols = next.symbols();
    endfunction

    function void start_either(frame data_frame, frame fill_frame, longint cycle);
      lane_model twin;
      twin = candidate[0].copy();
      candidate[0].start_frame(data_frame);
      twin.start_frame(fill_frame);
      candidate.push_back(twin);
      candidate_fill.delete();
      candidate_fill.push_back(0);
      candidate_fill.push_back(1);
      deciding = 1;
      frame_start = cycle;
      frame_symbols = data_frame.symbols();
    endfunction

    // Steps every candidate and keeps those that match; returns how many are left. When
    // a choice between data and fill has just been made, resolved is set.
    function int check(bit [47:0] data, bit valid, output bit [47:0] expected_data,
                       output bit expected_valid, output bit resolved);
      bit [47:0] candidate_data[$];
      bit        candidate_valid[$];
      lane_model kept[$];
      bit        kept_fill[$];
      resolved = 0;

      // one model
      if (candidate.size() == 1 && !deciding) begin
        candidate[0].step(expected_data, expected_valid);
        if (candidate[0].symbol_now) begin
          occupied++;
        end
        return (expected_data == data && expected_valid == valid) ? 1 : 0;
      end

      // data and fill candidates
      foreach (candidate[k]) begin
        bit [47:0] step_data;
        bit        step_valid;
        candidate[k].step(step_data, step_valid);
        candidate_data.push_back(step_data);
        candidate_valid.push_back(step_valid);
      end
      expected_data = candidate_data[0];
      expected_valid = candidate_valid[0];
      if (candidate[0].symbol_now) begin
        occupied++;
      end
      foreach (candidate[k]) begin
        if (candidate_data[k] == data && candidate_valid[k] == valid) begin
          kept.push_back(candidate[k]);
          kept_fill.push_back(candidate_fill[k]);
        end
      end
      if (kept.size() == 0) begin
        return 0;
      end
      candidate = kept;
      candidate_fill = kept_fill;
      if (deciding && candidate.size() == 1) begin
        deciding = 0;
        decided_fill = candidate_fill[0];
        resolved = 1;
      end
      return candidate.size();
    endfunction
  endclass

  // REGISTER MODEL
  // The registers as the bench expects them: written values, the expected response of a
  // write and what a read may return. The bench's frame models follow the written
  // configuration, which can only change while framing is disabled and idle.
  typedef enum int {EXPECT_ACCEPT, EXPECT_REFUSE, EXPECT_EITHER} response_t;
  typedef enum int {IDLE_UNKNOWN, IDLE_YES} idle_state_t;

  class register_model;
    bit [31:0]     shadow[bit [11:0]];
    geometry_t     geometry[2];
    bit            ctrl_enable;
    bit            ctrl_swap;
    idle_state_t   idle_state;
    stream_tracker tracker[2];
    lane_checker   lane_check[4];

    function new(stream_tracker tracker0, stream_tracker tracker1, lane_checker lane0,
                 lane_checker lane1, lane_checker lane2, lane_checker lane3);
      tracker[0] = tracker0;
      tracker[1] = tracker1;
      lane_check[0] = lane0;
      lane_check[1] = lane1;
      lane_check[2] = lane2;
      lane_check[3] = lane3;
      reset();
    endfunction

    // Core reset: every core register returns to its reset value.
    function void reset();
      bit [11:0] address;
      shadow.delete();
      shadow[CTRL_ADDRESS] = 0;
      for (int s = 0; s < 2; s++) begin
        for (int offset = 0; offset <= FILL_TIMEOUT; offset += 4) begin
          address = stream_register(s, 12'(offset));
          shadow[address] = register_reset(address);
        end
        geometry[s] = reset_geometry();
      end
      for (int l = 0; l < 4; l++) begin
        for (int offset = 0; offset <= TAP2; offset += 4) begin
          address = lane_register(l, 12'(offset));
          shadow[address] = register_reset(address);
        end
        for (int k = 0; k < 32; k++) begin
          lane_check[l].configure_table(k, 0);
        end
        lane_check[l].configure_tap(0, 0);
        lane_check[l].configure_tap(1, 1024);
        lane_check[l].configure_tap(2, 0);
      end
      ctrl_enable = 0;
      ctrl_swap = 0;
      idle_state = IDLE_YES;
    endfunction

    function bit holds(bit [11:0] address, bit [31:0] data);
      return shadow.exists(address) && shadow[address] == (data & register_mask(address));
    endfunction

    // A config write is refused while enabled or while the outputs were busy throughout
    // the access; it is taken once STATUS.IDLE has been seen after the last stop.
    function response_t config_response(bit busy);
      if (ctrl_enable || busy) begin
        return EXPECT_REFUSE;
      end
      return (idle_state == IDLE_YES) ? EXPECT_ACCEPT : EXPECT_EITHER;
    endfunction

    function response_t write_response(bit [11:0] address, bit [31:0] data, bit busy);
      case (register_kind(address))
        REGISTER_NONE: return EXPECT_REFUSE;
        REGISTER_ID, REGISTER_BRIDGE, REGISTER_STATUS, REGISTER_LEVEL: return EXPECT_REFUSE;
        REGISTER_CONFIG: return config_response(busy);
        REGISTER_CTRL: begin
          if (data[1] != ctrl_swap && config_response(busy) != EXPECT_ACCEPT) begin
            return config_response(busy);
          end
          if (data[0] && !ctrl_enable && !(geometry_legal(geometry[0]) && geometry_legal(geometry[1]))) begin
            return EXPECT_REFUSE;
          end
          return EXPECT_ACCEPT;
        end
        default: return EXPECT_ACCEPT;
      endcase
    endfunction

    function void apply_write(bit [11:0] address, bit [31:0] data);
      bit [11:0] word;
      bit [31:0] value;
      bit [11:0] offset;
      int        s;
      int        l;
      word = {address[11:2], 2'b00};
      value = data & register_mask(word);
      case (register_kind(word))
        REGISTER_CTRL: begin
          if (!value[0] && ctrl_enable) begin
            idle_state = IDLE_UNKNOWN;
          end
          ctrl_enable = value[0];
          ctrl_swap = value[1];
          shadow[CTRL_ADDRESS] = value;
        end
        REGISTER_CONFIG: begin
          shadow[word] = value;
          if (word < 12'h400) begin
            s = (word - 12'h100) / 12'h40;
            offset = (word - 12'h100) & 12'h03F;
            case (offset)
              SYMBOL_BITS: geometry[s].symbol_bits = value[2:0];
              HEADER_WORDS: geometry[s].header_words = value[7:0];
              PAYLOAD_WORDS: geometry[s].payload_words = value[7:0];
              PILOT_PERIOD: geometry[s].pilot_period = value[7:0];
              PILOT_WORDS: geometry[s].pilot_words = value[7:0];
              HEADER_PATTERN: geometry[s].header_pattern = value;
              FILL_TIMEOUT: geometry[s].fill_timeout = value[15:0];
              default: ;
            endcase
          end else begin
            l = (word - 12'h400) / 12'h100;
            offset = word & 12'h0FF;
            if (offset < TAP0) begin
              lane_check[l].configure_table(offset / 4, value);
            end else begin
              lane_check[l].configure_tap((offset - TAP0) / 4, value[11:0]);
            end
          end
        end
        REGISTER_COUNTER: begin
          s = (word - 12'h100) / 12'h40;
          offset = (word - 12'h100) & 12'h03F;
          case (offset)
            FRAMES: tracker[s].frames = 0;
            FILLS: tracker[s].fills = 0;
            PADDED: tracker[s].padded = 0;
            TRUNCATED: tracker[s].truncated = 0;
            default: ;
          endcase
        end
        default: ;
      endcase
    endfunction

    function bit quiet();
      return idle_state == IDLE_YES && !ctrl_enable;
    endfunction

    // Expected read value and the bits of it that are known
    function void read_expectation(bit [11:0] address, bit busy, output bit [31:0] value,
                                   output bit [31:0] known);
      bit [11:0] word;
      bit [11:0] offset;
      int        s;
      word = {address[11:2], 2'b00};
      value = 0;
      known = 32'hFFFF_FFFF;
      case (register_kind(word))
        REGISTER_ID: value = ID_VALUE;
        REGISTER_BRIDGE: known = ~32'h1;
        REGISTER_CTRL: value = shadow[CTRL_ADDRESS];
        REGISTER_STATUS: begin
          if (quiet()) begin
            value[0] = 1;
          end else if (!busy) begin
            known[0] = 0;
          end
          value[2:1] = {geometry_legal(geometry[1]), geometry_legal(geometry[0])};
        end
        REGISTER_CONFIG: value = shadow[word];
        REGISTER_COUNTER: begin
          s = (word - 12'h100) / 12'h40;
          offset = (word - 12'h100) & 12'h03F;
          if (quiet()) begin
            case (offset)
              FRAMES: value = 32'(tracker[s].frames[15:0]);
              FILLS: value = 32'(tracker[s].fills[15:0]);
              PADDED: value = 32'(tracker[s].padded[15:0]);
              default: value = 32'(tracker[s].truncated[15:0]);
            endcase
          end else begin
            known = 32'hFFFF_0000;
          end
        end
        REGISTER_LEVEL: begin
          if (!quiet()) begin
            known = 32'hFFFF_FE00;
          end
        end
        default: ;
      endcase
    endfunction

    // Checks one completed access; returns a description of the first fault, or "".
    function string check(bit write, bit [11:0] address, bit [31:0] data, bit [31:0] read_data,
                          bit error, bit busy, response_t forced, bit force_expectation);
      response_t response;
      bit [31:0] expected;
      bit [31:0] known;
      string     fault;
      fault = "";
      if (write) begin
        response = force_expectation ? forced : write_response(address, data, busy);
        if (response == EXPECT_ACCEPT && error) begin
          fault = $sformatf("write of %08h to %03h refused", data, address);
        end
        if (response == EXPECT_REFUSE && !error) begin
          fault = $sformatf("write of %08h to %03h taken, expected PSLVERR", data, address);
        end
        if (!error && register_kind(address) != REGISTER_NONE) begin
          apply_write(address, data);
        end
        return fault;
      end
      read_expectation(address, busy, expected, known);
      if (register_kind(address) == REGISTER_NONE && !error) begin
        fault = $sformatf("read of %03h, which holds no register, gave no PSLVERR", address);
      end
      if (register_kind(address) != REGISTER_NONE && error) begin
        fault = $sformatf("read of %03h refused", address);
      end
      if ((read_data & known) != (expected & known)) begin
        fault = $sformatf("read of %03h gave %08h, expected %08h (bits %08h)", address, read_data,
                          expected, known);
      end
      if ((read_data & ~register_mask(address)) != 0) begin
        fault = $sformatf("read of %03h gave %08h: reserved bits set", address, read_data);
      end
      return fault;
    endfunction
  endclass

endpackage
