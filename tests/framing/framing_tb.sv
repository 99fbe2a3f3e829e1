module framing_tb;

  import modulator_model_pkg::*;
  import modulator_tb_pkg::*;

  localparam int  MAX_ERRORS = 8;
  localparam real SCRAMBLE_PHASE = 0.05;    // inputs take random values just after each edge
  localparam real SETTLE_PHASE = 0.75;      // and settle here, the latest that the port budget allows
  localparam real SAMPLE_PHASE = 0.9;
  localparam int  RESET_EDGES = 8;
  localparam int  LANE_FIFO_WORDS = 256;
  localparam int  LANE_ALMOST_FULL = 248;
  localparam int  READ_LATENCY = 2;         // cfg_rdata is valid from the second cycle after cfg_valid
  localparam int  GEOMETRY_SETTLE = 12;     // cycles for the geometry flags to follow a write
  localparam int  STALL_WINDOW = 4;         // cycles a low in_ready may take to open a gap in a frame
  localparam int  FILL_MARGIN = 8;          // cycles of slack around the fill decision
  localparam int  PIPELINE_ALLOWANCE = 4;   // registers from the builder to the lane port, with one to spare
  localparam int  LIVENESS_CYCLES = 64;     // quiet cycles after which a stopped partition must say so
  localparam int  ENABLE_ALLOWANCE = 8;     // cycles for status_idle to follow cfg_enable

  localparam int  REGISTER_COUNT = 7;       // SYMBOL_BITS to FILL_TIMEOUT, word offsets 0 to 6
  localparam int  COUNTER_WORD = 8;         // FRAMES, FILLS, PADDED, TRUNCATED at word offsets 8 to 11
  localparam int  COUNT_FRAMES = 0;
  localparam int  COUNT_FILLS = 1;
  localparam int  COUNT_PADDED = 2;
  localparam int  COUNT_TRUNCATED = 3;

  // DUT PORTS
  logic              clk;
  logic              rst_n;
  logic [1:0][63:0]  stream_data;
  logic [1:0]        stream_valid;
  logic [1:0]        stream_last;
  logic [1:0]        stream_ready;
  logic [3:0]        lane_valid;
  logic [3:0][63:0]  lane_data;
  logic [3:0]        lane_ready;
  logic              cfg_valid;
  logic              cfg_write;
  logic [6:0]        cfg_addr;
  logic [31:0]       cfg_wdata;
  logic [31:0]       cfg_rdata;
  logic              cfg_enable;
  logic              cfg_swap;
  logic              status_idle;
  logic [1:0]        status_geometry_ok;
  logic              scan_en;
  logic              test_mode;
  logic [5:0]        scan_in;
  logic [5:0]        scan_out;

  framing dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .s0_axis_tdata      (stream_data[0]),
    .s0_axis_tvalid     (stream_valid[0]),
    .s0_axis_tlast      (stream_last[0]),
    .s0_axis_tready     (stream_ready[0]),
    .s1_axis_tdata      (stream_data[1]),
    .s1_axis_tvalid     (stream_valid[1]),
    .s1_axis_tlast      (stream_last[1]),
    .s1_axis_tready     (stream_ready[1]),
    .xbar0_valid        (lane_valid[0]),
    .xbar0_data         (lane_data[0]),
    .xbar0_ready        (lane_ready[0]),
    .xbar1_valid        (lane_valid[1]),
    .xbar1_data         (lane_data[1]),
    .xbar1_ready        (lane_ready[1]),
    .xbar2_valid        (lane_valid[2]),
    .xbar2_data         (lane_data[2]),
    .xbar2_ready        (lane_ready[2]),
    .xbar3_valid        (lane_valid[3]),
    .xbar3_data         (lane_data[3]),
    .xbar3_ready        (lane_ready[3]),
    .cfg_valid          (cfg_valid),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_rdata          (cfg_rdata),
    .cfg_enable         (cfg_enable),
    .cfg_swap           (cfg_swap),
    .status_idle        (status_idle),
    .status_geometry_ok (status_geometry_ok),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // RUN SETTINGS
  string  test_name;
  int     seed;
  real    clk_period;
  prng    rng;
  prng    noise;                            // values of inputs that carry nothing
  int     errors;
  longint cycle;
  longint max_cycles;

  // RESET
  bit     reset_request;                    // rst_n low while set
  bit     checks_armed;                     // a reset has been applied once
  longint reset_end_cycle;                  // first cycle in which the partition's own reset is over

  // CONTROL
  bit     enable_request;
  bit     swap_request;
  bit     swap_now;
  longint last_enable_low;                  // last cycle with cfg_enable low
  longint last_enable_high;

  // STREAM SOURCES
  bit [63:0]     source_data[2][$];
  bit            source_last[2][$];
  int            source_wait[2][$];         // idle cycles before the word
  int            source_gap_percent;
  bit            presenting[2];
  bit            waiting[2];
  int            wait_left[2];
  stream_tracker tracker[2];

  // LANES
  // Each lane is stood in for by its FIFO level, drained at random, and an in_ready that
  // is registered from it as the lane's own is.
  int     lane_level[4];
  int     lane_drain_percent[4];
  bit     lane_ready_next[4];
  longint lane_low_cycle[4];                // last cycle with xbar_ready low
  longint any_lane_low_cycle;
  longint last_word_cycle;                  // last cycle with a lane word on any lane

  // FRAMES AT THE LANE PORTS
  frame   lane_frame[4];                    // frame being sent on the lane, or null
  int     lane_word[4];
  int     lane_stream[4];
  longint lane_start[4];
  bit     lane_fill[4];
  int     stream_lane[2];                   // lane of the stream's unfinished frame, or -1
  bit     next_y[2];                        // the stream's next frame goes to Y
  longint x_end[2];                         // cycle of the last word of the stream's last X frame
  longint x_left[2];                        // earliest cycle in which that word can have left the builder
  longint x_lane_stalls[2];                 // low in_ready cycles of the X lane since the last Y frame
  longint y_deadline[2];
  bit     y_late_reported[2];
  int     x_after_stop[2];                  // X frames begun since cfg_enable last fell
  longint done_count[2][4];                 // frames whose last word has left, per counter
  longint begun_count[2][4];
  longint count_base[2][4];                 // done_count at the last clear

  // CONFIGURATION MODEL
  geometry_t geometry[2];
  bit [31:0] register_value[2][REGISTER_COUNT];
  longint    geometry_write_cycle[2];

  // CONFIGURATION PORT
  typedef struct {
    bit        write;
    bit [6:0]  address;
    bit [31:0] data;
    int        gap;                         // idle cycles before the access
  } access_t;

  typedef struct {
    longint    issue;
    bit [6:0]  address;
    bit [31:0] value;
    bit        counter;
    bit        exact;
    longint    low;
    longint    high;
    bit        high_set;
  } read_t;

  access_t access_queue[$];
  int      access_gap_left;
  bit      access_started;
  bit      access_on_port;
  read_t   read_pending[$];                 // issued, not yet valid
  read_t   read_current;
  bit      read_current_valid;

  // RUN TOTALS
  longint  total_frames;
  longint  total_fills;
  longint  total_padded;
  longint  total_truncated;
  longint  total_words;
  longint  total_reads;
  longint  total_stalls;

  // STATUS
  bit      idle_previous;
  bit [3:0] valid_previous;

  // HELD LANE DATA
  bit [3:0]        data_known;
  bit [3:0][63:0]  data_sent;

  // REPORTING
  function automatic void fail(string message);
    errors++;
    $display("ERROR %0.3f ns cycle %0d: %s", $realtime, cycle, message);
  endfunction

  function automatic void finish_run();
    if (errors == 0) begin
      $display("framing bench: test %s, %0d cycles, %0d frames (%0d fill, %0d padded, %0d truncated), %0d words, %0d reads, %0d stalled cycles",
               test_name, cycle, total_frames, total_fills, total_padded, total_truncated, total_words,
               total_reads, total_stalls);
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
      $error("test %s failed", test_name);
      $finish;
    end
  endfunction

  // CLOCK AND WATCHDOG
  task automatic clock_generator();
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  endtask

  task automatic watchdog();
    wait (cycle >= max_cycles || errors >= MAX_ERRORS);
    if (errors < MAX_ERRORS) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, max_cycles));
    end
    finish_run();
  endtask

  // HELPERS
  // Outputs are not judged while rst_n is low and in the cycle after, while the partition's
  // retimed reset still holds it: the documents define them only once that reset is over.
  function automatic bit in_reset_window();
    return reset_request || cycle < reset_end_cycle;
  endfunction

  function automatic bit [6:0] word_address(int s, int word);
    return 7'(16 * s + word);
  endfunction

  function automatic bit [31:0] word_mask(int word);
    return register_mask(stream_register(0, 12'(4 * word)));
  endfunction

  function automatic bit [31:0] word_reset(int word);
    return register_reset(stream_register(0, 12'(4 * word)));
  endfunction

  function automatic bit [63:0] frame_word(frame f, int w);
    bit [63:0] word;
    for (int j = 0; j < 8; j++) begin
      word[8 * j +: 8] = f.slot[8 * w + j];
    end
    return word;
  endfunction

  function automatic int frame_length(frame f);
    return f.symbols() / 8;
  endfunction

  function automatic bit stream_busy(int s);
    return stream_lane[s] >= 0 || next_y[s];
  endfunction

  function automatic bit bench_quiet();
    return !enable_request && status_idle === 1'b1 && !stream_busy(0) && !stream_busy(1)
           && cycle - last_enable_high > 2;
  endfunction

  // INPUT DRIVE
  // Every input but the scan pins takes random values just after the edge and its real
  // value at 75% of the period, so a register that samples ahead of the coming edge sees noise.
  function automatic void scramble_inputs();
    rst_n = noise.chance(50);
    for (int s = 0; s < 2; s++) begin
      stream_data[s] = noise.next();
      stream_valid[s] = noise.chance(50);
      stream_last[s] = noise.chance(50);
    end
    lane_ready = 4'(noise.next());
    cfg_valid = noise.chance(50);
    cfg_write = noise.chance(50);
    cfg_addr = 7'(noise.next());
    cfg_wdata = 32'(noise.next());
    cfg_enable = noise.chance(50);
    cfg_swap = noise.chance(50);
  endfunction

  function automatic void drive_inputs();
    rst_n = !reset_request;
    cfg_enable = enable_request;
    cfg_swap = swap_request;

    // streams
    for (int s = 0; s < 2; s++) begin
      if (in_reset_window()) begin
        presenting[s] = 0;
      end else if (!presenting[s] && source_data[s].size() > 0) begin
        if (!waiting[s]) begin
          wait_left[s] = source_wait[s][0];
          waiting[s] = 1;
        end
        if (wait_left[s] > 0) begin
          wait_left[s]--;
        end else if (source_gap_percent == 0 || !noise.chance(source_gap_percent)) begin
          presenting[s] = 1;
        end
      end
      stream_valid[s] = presenting[s];
      if (presenting[s]) begin
        stream_data[s] = source_data[s][0];
        stream_last[s] = source_last[s][0];
      end else begin
        stream_data[s] = noise.next();
        stream_last[s] = noise.chance(50);
      end
    end

    // lanes
    for (int n = 0; n < 4; n++) begin
      lane_ready[n] = in_reset_window() ? 1'b0 : lane_ready_next[n];
    end

    // configuration port
    access_on_port = 0;
    if (!in_reset_window() && access_queue.size() > 0) begin
      if (!access_started) begin
        access_gap_left = access_queue[0].gap;
        access_started = 1;
      end
      if (access_gap_left > 0) begin
        access_gap_left--;
      end else begin
        access_on_port = 1;
      end
    end
    cfg_valid = access_on_port;
    if (access_on_port) begin
      cfg_write = access_queue[0].write;
      cfg_addr = access_queue[0].address;
      cfg_wdata = access_queue[0].data;
    end else begin
      cfg_write = noise.chance(50);
      cfg_addr = 7'(noise.next());
      cfg_wdata = 32'(noise.next());
    end

    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
  endfunction

  // RESET OF THE BENCH STATE
  function automatic void clear_frames();
    for (int n = 0; n < 4; n++) begin
      lane_frame[n] = null;
      lane_word[n] = 0;
      lane_stream[n] = -1;
      lane_level[n] = 0;
      lane_ready_next[n] = 1;
    end
    for (int s = 0; s < 2; s++) begin
      stream_lane[s] = -1;
      next_y[s] = 0;
      x_end[s] = 0;
      x_left[s] = 0;
      x_lane_stalls[s] = 0;
      y_late_reported[s] = 0;
      x_after_stop[s] = 0;
      for (int k = 0; k < 4; k++) begin
        done_count[s][k] = 0;
        begun_count[s][k] = 0;
        count_base[s][k] = 0;
      end
    end
  endfunction

  function automatic void clear_registers();
    for (int s = 0; s < 2; s++) begin
      geometry[s] = reset_geometry();
      for (int word = 0; word < REGISTER_COUNT; word++) begin
        register_value[s][word] = word_reset(word);
      end
      geometry_write_cycle[s] = 0;
      tracker[s].reset();
      presenting[s] = 0;
      waiting[s] = 0;
    end
    swap_now = 0;
    access_queue.delete();
    access_started = 0;
    read_pending.delete();
    read_current_valid = 0;
  endfunction

  // SAMPLE AND CHECK
  // Runs late in each period: the values seen here are those at the coming edge.
  function automatic void sample_ports();
    if (cfg_enable) begin
      last_enable_high = cycle;
      x_after_stop[0] = 0;
      x_after_stop[1] = 0;
    end else begin
      last_enable_low = cycle;
    end

    if (in_reset_window()) begin
      return;
    end

    if ($isunknown({stream_ready, lane_valid, status_idle, status_geometry_ok})) begin
      fail($sformatf("control output unknown: tready %b xbar valid %b idle %b geometry %b",
                     stream_ready, lane_valid, status_idle, status_geometry_ok));
      return;
    end

    check_status();
    take_stream_words();
    check_lane_words();
    update_lanes();
    take_access();
    check_read_data();
    check_geometry_flags();
  endfunction

  function automatic void take_stream_words();
    for (int s = 0; s < 2; s++) begin
      if (presenting[s] && stream_ready[s]) begin
        tracker[s].accept(stream_data[s], stream_last[s], cycle + 1);
        void'(source_data[s].pop_front());
        void'(source_last[s].pop_front());
        void'(source_wait[s].pop_front());
        presenting[s] = 0;
        waiting[s] = 0;
      end
    end
  endfunction

  // LANE WORDS
  function automatic void check_lane_words();
    // A stream writes one lane word a cycle, to one of its carrier's two lanes.
    for (int c = 0; c < 2; c++) begin
      if (lane_valid[2 * c] && lane_valid[2 * c + 1]) begin
        fail($sformatf("lanes %0d and %0d take a word in the same cycle from one stream", 2 * c, 2 * c + 1));
      end
    end

    for (int n = 0; n < 4; n++) begin
      if (lane_valid[n]) begin
        last_word_cycle = cycle;
        if (lane_frame[n] == null) begin
          begin_frame(n);
        end
        if (lane_frame[n] != null) begin
          check_word(n);
        end
      end else if (lane_frame[n] != null && lane_low_cycle[n] < cycle - STALL_WINDOW) begin
        fail($sformatf("lane %0d: gap at word %0d of a frame while the lane was ready", n, lane_word[n]));
      end
    end

    // xbar<n>_data holds the last word sent while xbar<n>_valid is low.
    for (int n = 0; n < 4; n++) begin
      if (lane_valid[n]) begin
        data_sent[n] = lane_data[n];
        data_known[n] = 1;
      end else if (data_known[n] && lane_data[n] !== data_sent[n]) begin
        fail($sformatf("lane %0d: data %h changed to %h while valid was low", n, data_sent[n], lane_data[n]));
        data_sent[n] = lane_data[n];
      end
    end

    for (int s = 0; s < 2; s++) begin
      check_y_deadline(s);
    end
  endfunction

  function automatic void begin_frame(int n);
    int        s;
    bit        y;
    bit        fill;
    longint    ready;
    int        padded_before;
    int        truncated_before;
    frame      expected;
    bit [63:0] none[$];

    s = (n / 2) ^ int'(swap_now);
    y = n % 2;
    if (stream_lane[s] >= 0) begin
      fail($sformatf("stream %0d starts a frame on lane %0d before its frame on lane %0d has ended", s, n,
                     stream_lane[s]));
      lane_frame[stream_lane[s]] = null;
      stream_lane[s] = -1;
    end
    if (y != next_y[s]) begin
      fail($sformatf("stream %0d starts a frame on lane %0d, but its next frame is due on %s", s, n,
                     next_y[s] ? "Y" : "X"));
    end

    // The header bit of slot 0 tells a fill frame, whose header pattern is complemented.
    fill = lane_data[n][0] ^ geometry[s].header_pattern[0];
    ready = tracker[s].payload_ready_cycle(geometry[s]);
    padded_before = tracker[s].padded;
    truncated_before = tracker[s].truncated;

    if (!y) begin
      if (!cfg_enable) begin
        x_after_stop[s]++;
        if (x_after_stop[s] > 1) begin
          fail($sformatf("stream %0d starts a second X frame after cfg_enable fell", s));
        end
      end
    end

    if (fill) begin
      if (!y) begin
        fail($sformatf("stream %0d sends a fill frame to X lane %0d", s, n));
      end
      check_fill(s, ready);
      expected = build_frame(geometry[s], none, 1);
    end else begin
      if (ready < 0 || ready >= cycle) begin
        fail($sformatf("stream %0d starts a frame on lane %0d before a payload is buffered", s, n));
      end
      if (y) begin
        check_y_payload(s, ready);
      end
      expected = tracker[s].take(geometry[s]);
      if (tracker[s].padded != padded_before) begin
        begun_count[s][COUNT_PADDED]++;
      end
      if (tracker[s].truncated != truncated_before) begin
        begun_count[s][COUNT_TRUNCATED]++;
      end
    end
    expected.fill = fill;
    total_frames++;
    total_fills += fill;
    total_padded += tracker[s].padded != padded_before;
    total_truncated += tracker[s].truncated != truncated_before;
    begun_count[s][COUNT_FRAMES]++;
    if (fill) begin
      begun_count[s][COUNT_FILLS]++;
    end

    lane_frame[n] = expected;
    lane_word[n] = 0;
    lane_stream[n] = s;
    lane_start[n] = cycle;
    lane_fill[n] = fill;
    stream_lane[s] = n;
    next_y[s] = !y;
  endfunction

  // A fill frame follows an X frame once FILL_TIMEOUT has run out with cfg_enable high, or at
  // once after a stop. A payload buffered well before that moment wins over it. The timeout
  // runs from the cycle in which the X frame's last word left the builder, which a low
  // in_ready of the X lane can hide from the ports: x_left is the earliest that cycle can be.
  function automatic void check_fill(int s, longint ready);
    longint timeout;
    bit     enabled_throughout;
    timeout = longint'(geometry[s].fill_timeout);
    enabled_throughout = last_enable_low < x_left[s] - FILL_MARGIN;
    if (enabled_throughout && cycle - x_left[s] < timeout) begin
      fail($sformatf("stream %0d: fill frame %0d cycles after its X frame ended (%0d low in_ready cycles), with FILL_TIMEOUT %0d",
                     s, cycle - x_end[s], x_end[s] - x_left[s] - PIPELINE_ALLOWANCE, timeout));
    end
    if (ready >= 0 && ready + FILL_MARGIN < x_left[s] + (enabled_throughout ? timeout : 0)) begin
      fail($sformatf("stream %0d: fill frame although a payload was buffered at cycle %0d (X frame ended %0d)",
                     s, ready, x_end[s]));
    end
  endfunction

  // A Y frame from a packet must not come from a payload that was buffered only after the
  // stream had to send a fill frame.
  function automatic void check_y_payload(int s, longint ready);
    longint timeout;
    longint stop;
    timeout = longint'(geometry[s].fill_timeout);
    stop = (last_enable_high + 1 > x_end[s]) ? last_enable_high + 1 : x_end[s];
    if (last_enable_low < x_end[s] - FILL_MARGIN && ready > x_end[s] + timeout + FILL_MARGIN) begin
      fail($sformatf("stream %0d: Y frame from a payload buffered at cycle %0d, after the fill timeout of the X frame that ended %0d",
                     s, ready, x_end[s]));
    end
    if (!cfg_enable && ready > stop + FILL_MARGIN) begin
      fail($sformatf("stream %0d: stopped, Y frame from a payload buffered at cycle %0d rather than a fill frame at once after cycle %0d",
                     s, ready, stop));
    end
  endfunction

  function automatic void check_word(int n);
    bit [63:0] expected;
    string     kind;
    total_words++;
    expected = frame_word(lane_frame[n], lane_word[n]);
    if (lane_data[n] !== expected) begin
      kind = lane_fill[n] ? "fill frame" : "frame";
      for (int j = 0; j < 8; j++) begin
        if (lane_data[n][8 * j +: 8] !== expected[8 * j +: 8]) begin
          fail($sformatf("lane %0d: %s begun at cycle %0d, word %0d of %0d: %016h, expected %016h (first at slot %0d: %08b, expected %08b)",
                         n, kind, lane_start[n], lane_word[n],
                         frame_length(lane_frame[n]), lane_data[n], expected, j, lane_data[n][8 * j +: 8],
                         expected[8 * j +: 8]));
          break;
        end
      end
    end
    lane_word[n]++;
    if (lane_word[n] == frame_length(lane_frame[n])) begin
      end_frame(n);
    end
  endfunction

  function automatic void end_frame(int n);
    int s;
    s = lane_stream[n];
    done_count[s][COUNT_FRAMES]++;
    if (lane_fill[n]) begin
      done_count[s][COUNT_FILLS]++;
    end
    done_count[s][COUNT_PADDED] = begun_count[s][COUNT_PADDED];
    done_count[s][COUNT_TRUNCATED] = begun_count[s][COUNT_TRUNCATED];
    if (n % 2 == 0) begin
      x_end[s] = cycle;
      x_left[s] = cycle - x_lane_stalls[s] - PIPELINE_ALLOWANCE;
      y_deadline[s] = cycle + LIVENESS_CYCLES
                      + ((last_enable_low < cycle - FILL_MARGIN) ? longint'(geometry[s].fill_timeout) : 0);
      y_late_reported[s] = 0;
    end
    if (n % 2 == 1) begin
      x_lane_stalls[s] = 0;
    end
    lane_frame[n] = null;
    stream_lane[s] = -1;
  endfunction

  // The Y frame must follow within its timeout, or at once after a stop, once the
  // partition's pipeline and any low in_ready of the Y lane are allowed for.
  function automatic void check_y_deadline(int s);
    int y_lane;
    if (!next_y[s] || stream_lane[s] >= 0) begin
      return;
    end
    y_lane = 2 * (s ^ int'(swap_now)) + 1;
    if (!lane_ready[y_lane]) begin
      y_deadline[s]++;
    end
    if (!cfg_enable && last_enable_high == cycle - 1 && y_deadline[s] > cycle + LIVENESS_CYCLES) begin
      y_deadline[s] = cycle + LIVENESS_CYCLES;
    end
    if (cycle > y_deadline[s] && !y_late_reported[s]) begin
      fail($sformatf("stream %0d: no Y frame %0d cycles after its X frame ended", s, cycle - x_end[s]));
      y_late_reported[s] = 1;
    end
  endfunction

  // LANE MODEL
  function automatic void update_lanes();
    for (int n = 0; n < 4; n++) begin
      if (!lane_ready[n]) begin
        lane_low_cycle[n] = cycle;
        any_lane_low_cycle = cycle;
        total_stalls += lane_frame[n] != null;
      end
      if (lane_valid[n]) begin
        lane_level[n]++;
        if (lane_level[n] > LANE_FIFO_WORDS) begin
          fail($sformatf("lane %0d: word sent into a full FIFO (%0d words)", n, lane_level[n]));
          lane_level[n] = LANE_FIFO_WORDS;
        end
      end
      if (!lane_ready[n] && n % 2 == 0) begin
        x_lane_stalls[(n / 2) ^ int'(swap_now)]++;
      end
      if (lane_level[n] > 0 && noise.chance(lane_drain_percent[n])) begin
        lane_level[n]--;
      end
      lane_ready_next[n] = lane_level[n] < LANE_ALMOST_FULL;
    end
  endfunction

  // STATUS
  // status_idle is registered: both streams stopped at a pair boundary and not building, and no
  // lane word sent, in the cycle before. The documents give no cycle in which the streams must
  // stop after cfg_enable falls, so that part is held with allowances for the registers.
  function automatic void check_status();
    bit pair_open;
    pair_open = stream_busy(0) || stream_busy(1);

    if (status_idle && lane_valid != 0) begin
      fail($sformatf("status_idle is high while lane words are sent (xbar valid %b)", lane_valid));
    end
    // The flag is registered, so it stays low in the cycle after a lane word.
    if (status_idle && valid_previous != 0) begin
      fail($sformatf("status_idle is high in the cycle after a lane word (xbar valid %b)", valid_previous));
    end
    valid_previous = lane_valid;
    if (status_idle && pair_open) begin
      fail("status_idle is high while a stream is inside a pair of frames");
    end
    if (status_idle && cycle - last_enable_low > ENABLE_ALLOWANCE) begin
      fail($sformatf("status_idle is high with cfg_enable high for %0d cycles", cycle - last_enable_low));
    end
    if (idle_previous && !status_idle && cycle - last_enable_high > ENABLE_ALLOWANCE) begin
      fail("status_idle falls while cfg_enable is low");
    end

    // Stopped, quiet and ready for a while: both streams must be at a pair boundary and say so.
    if (cycle - last_enable_high > LIVENESS_CYCLES && cycle - last_word_cycle > LIVENESS_CYCLES
        && cycle - any_lane_low_cycle > LIVENESS_CYCLES && cycle - reset_end_cycle > LIVENESS_CYCLES) begin
      if (!status_idle) begin
        fail($sformatf("status_idle still low %0d cycles after the last lane word with cfg_enable low",
                       cycle - last_word_cycle));
        last_word_cycle = cycle;
      end
      for (int s = 0; s < 2; s++) begin
        if (stream_busy(s)) begin
          fail($sformatf("stream %0d stopped inside a pair of frames", s));
          next_y[s] = 0;
        end
      end
    end
    idle_previous = status_idle;
  endfunction

  // The top's GEOMETRY0_OK and GEOMETRY1_OK follow a write within 12 cycles, which bounds the
  // partition's flags. Before that they may show either value.
  function automatic void check_geometry_flags();
    for (int s = 0; s < 2; s++) begin
      if (cycle - geometry_write_cycle[s] >= GEOMETRY_SETTLE && cycle - reset_end_cycle >= GEOMETRY_SETTLE
          && status_geometry_ok[s] != geometry_legal(geometry[s])) begin
        fail($sformatf("status_geometry_ok[%0d] is %b, expected %b", s, status_geometry_ok[s],
                       geometry_legal(geometry[s])));
      end
    end
  endfunction

  // CONFIGURATION ACCESSES
  function automatic void take_access();
    access_t access;
    read_t   read;
    int      s;
    int      word;
    if (!access_on_port) begin
      return;
    end
    access = access_queue.pop_front();
    access_started = 0;
    s = access.address[4];
    word = access.address[3:0];

    if (access.write) begin
      if (word < REGISTER_COUNT) begin
        if (!bench_quiet()) begin
          fail("bench: configuration write while the partition is not stopped and idle");
        end
        register_value[s][word] = access.data & word_mask(word);
        case (word)
          0: geometry[s].symbol_bits = access.data[2:0];
          1: geometry[s].header_words = access.data[7:0];
          2: geometry[s].payload_words = access.data[7:0];
          3: geometry[s].pilot_period = access.data[7:0];
          4: geometry[s].pilot_words = access.data[7:0];
          5: geometry[s].header_pattern = access.data;
          default: geometry[s].fill_timeout = access.data[15:0];
        endcase
        geometry_write_cycle[s] = cycle;
      end else begin
        count_base[s][word - COUNTER_WORD] = done_count[s][word - COUNTER_WORD];
      end
      return;
    end

    read.issue = cycle;
    read.address = access.address;
    read.counter = word >= COUNTER_WORD;
    read.high_set = 0;
    read.value = 0;
    read.exact = 1;
    read.low = 0;
    read.high = 0;
    if (read.counter) begin
      read.low = done_count[s][word - COUNTER_WORD] - count_base[s][word - COUNTER_WORD];
      read.exact = status_idle && !stream_busy(0) && !stream_busy(1);
      read.high = read.low;
      read.high_set = read.exact;
    end else begin
      read.value = register_value[s][word];
    end
    read_pending.push_back(read);
  endfunction

  // Read data holds from the second cycle after the read until the next read arrives. In that
  // cycle and the one after, cfg_rdata is not defined.
  function automatic void check_read_data();
    int s;
    int word;
    while (read_pending.size() > 0 && read_pending[0].issue <= cycle - READ_LATENCY) begin
      read_current = read_pending.pop_front();
      read_current_valid = 1;
    end
    if (!read_current_valid || read_pending.size() > 0) begin
      return;
    end
    if (read_current.issue == cycle - READ_LATENCY) begin
      total_reads++;
    end
    s = read_current.address[4];
    word = read_current.address[3:0];
    if (!read_current.counter) begin
      if (cfg_rdata !== read_current.value) begin
        fail($sformatf("read of stream %0d word %0d (cycle %0d) gives %08h, expected %08h", s, word,
                       read_current.issue, cfg_rdata, read_current.value));
        read_current_valid = 0;
      end
      return;
    end
    if (!read_current.high_set) begin
      read_current.high = begun_count[s][word - COUNTER_WORD] + 1 - count_base[s][word - COUNTER_WORD];
      read_current.high_set = 1;
    end
    if ($isunknown(cfg_rdata) || cfg_rdata[31:16] != 0 || longint'(cfg_rdata[15:0]) < read_current.low
        || longint'(cfg_rdata[15:0]) > read_current.high) begin
      fail($sformatf("read of stream %0d counter %0d (cycle %0d) gives %08h, expected %0d to %0d", s,
                     word - COUNTER_WORD, read_current.issue, cfg_rdata, read_current.low, read_current.high));
      read_current_valid = 0;
    end
  endfunction

  // PER CYCLE
  task automatic cycle_monitor();
    forever begin
      @(posedge clk);
      cycle++;
      #(clk_period * SCRAMBLE_PHASE);
      scramble_inputs();
      #(clk_period * (SETTLE_PHASE - SCRAMBLE_PHASE));
      drive_inputs();
      #(clk_period * (SAMPLE_PHASE - SETTLE_PHASE));
      if (checks_armed) begin
        sample_ports();
      end
    end
  endtask

  // STIMULUS
  // Stimulus changes just after an edge, once the cycle count has moved on.
  task automatic next_cycle();
    @(posedge clk);
    #(clk_period * 0.01);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) next_cycle();
  endtask

  task automatic wait_accesses();
    int limit;
    limit = 2000;
    while (access_queue.size() > 0 && limit > 0) begin
      next_cycle();
      limit--;
    end
    if (limit == 0) begin
      fail("bench: configuration accesses not taken");
    end
    wait_cycles(READ_LATENCY + 1);
  endtask

  function automatic int access_gap();
    return rng.chance(30) ? 0 : rng.range(1, 6);
  endfunction

  // Idle cycles before the access are drawn at random unless given.
  function automatic void queue_access(bit write, int s, int word, bit [31:0] data, int gap = -1);
    access_t access;
    access.write = write;
    access.address = word_address(s, word);
    access.data = data;
    access.gap = (gap < 0) ? access_gap() : gap;
    access_queue.push_back(access);
  endfunction

  // The bench's own generator, so that a seed gives the same stimulus in every simulator
  function automatic void shuffle(ref int order[$]);
    for (int k = order.size() - 1; k > 0; k--) begin
      int j;
      int value;
      j = rng.range(0, k);
      value = order[k];
      order[k] = order[j];
      order[j] = value;
    end
  endfunction

  function automatic int readable_word();
    int word;
    word = rng.range(0, REGISTER_COUNT + 3);
    return (word < REGISTER_COUNT) ? word : COUNTER_WORD + word - REGISTER_COUNT;
  endfunction

  function automatic void queue_random_reads(int count);
    int s;
    int word;
    for (int k = 0; k < count; k++) begin
      s = rng.range(0, 1);
      word = readable_word();
      queue_access(0, s, word, 32'(rng.next()));
    end
  endfunction

  task automatic read_all_registers();
    int order[$];
    for (int s = 0; s < 2; s++) begin
      for (int k = 0; k < REGISTER_COUNT + 4; k++) begin
        order.push_back(16 * s + ((k < REGISTER_COUNT) ? k : COUNTER_WORD + k - REGISTER_COUNT));
      end
    end
    shuffle(order);
    foreach (order[k]) begin
      queue_access(0, order[k] / 16, order[k] % 16, 32'(rng.next()));
    end
    wait_accesses();
  endtask

  // Writes a stream's geometry in a random order, with noise in the reserved bits. Now and then
  // a field is first written with a value that makes the geometry illegal.
  task automatic configure_stream(int s, geometry_t value);
    bit [31:0] field[REGISTER_COUNT];
    int        order[$];
    field[0] = 32'(value.symbol_bits);
    field[1] = 32'(value.header_words);
    field[2] = 32'(value.payload_words);
    field[3] = 32'(value.pilot_period);
    field[4] = 32'(value.pilot_words);
    field[5] = value.header_pattern;
    field[6] = 32'(value.fill_timeout);
    for (int word = 0; word < REGISTER_COUNT; word++) begin
      order.push_back(word);
    end
    shuffle(order);
    if (rng.chance(30)) begin
      queue_access(1, s, 1, 32'(rng.next()) & ~32'hFF);
      queue_access(0, s, 1, 0);
      wait_accesses();
      wait_cycles(GEOMETRY_SETTLE);
    end
    foreach (order[k]) begin
      queue_access(1, s, order[k], field[order[k]] | (32'(rng.next()) & ~word_mask(order[k])));
      if (rng.chance(30)) begin
        queue_access(0, s, order[k], 32'(rng.next()));
      end
    end
    wait_accesses();
  endtask

  function automatic geometry_t random_geometry();
    geometry_t value;
    do begin
      value = reset_geometry();
      value.symbol_bits = 3'(rng.range(1, 5));
      value.header_words = 8'(rng.range(1, 6));
      value.payload_words = 8'(rng.chance(20) ? rng.range(1, 3) : rng.range(4, 40));
      value.pilot_period = rng.chance(25) ? 8'd0 : 8'(rng.range(1, 8));
      value.pilot_words = 8'(rng.range(1, 3));
      value.header_pattern = 32'(rng.next());
      case (rng.range(0, 3))
        0: value.fill_timeout = 16'd0;
        1: value.fill_timeout = 16'(rng.range(1, 40));
        2: value.fill_timeout = 16'(rng.range(40, 300));
        default: value.fill_timeout = 16'd4096;
      endcase
    end while (!geometry_legal(value));
    return value;
  endfunction

  // One packet: short (padded), exact or long (truncated) against the payload.
  function automatic void queue_packet(int s, int idle_before);
    int need;
    int words;
    need = payload_source_words(geometry[s]);
    case (rng.range(0, 3))
      0: words = rng.range(1, need);
      1: words = need + rng.range(1, 3);
      default: words = need;
    endcase
    for (int k = 0; k < words; k++) begin
      source_data[s].push_back(rng.next());
      source_last[s].push_back(k == words - 1);
      source_wait[s].push_back((k == 0) ? idle_before : (rng.chance(5) ? rng.range(1, 8) : 0));
    end
  endfunction

  function automatic void queue_packets(int s, int count, int longest_pause);
    for (int k = 0; k < count; k++) begin
      queue_packet(s, rng.chance(40) ? rng.range(0, longest_pause) : 0);
    end
  endfunction

  function automatic void set_lanes(int drain_percent, bit start_full);
    for (int n = 0; n < 4; n++) begin
      lane_drain_percent[n] = drain_percent;
      if (start_full) begin
        lane_level[n] = rng.range(LANE_ALMOST_FULL - 40, LANE_ALMOST_FULL - 1);
      end
    end
  endfunction

  task automatic set_enable(bit value);
    enable_request = value;
    next_cycle();
  endtask

  task automatic stop_and_wait(int timeout_cycles = 20000);
    int waited;
    enable_request = 0;
    waited = 0;
    wait_cycles(ENABLE_ALLOWANCE);
    while (!bench_quiet() && waited < timeout_cycles) begin
      next_cycle();
      waited++;
    end
    if (!bench_quiet()) begin
      fail($sformatf("partition not stopped and idle %0d cycles after cfg_enable fell", timeout_cycles));
    end
  endtask

  // Every packet sent and every whole payload framed.
  task automatic wait_traffic(int timeout_cycles);
    int waited;
    bit pending;
    waited = 0;
    do begin
      next_cycle();
      waited++;
      pending = 0;
      for (int s = 0; s < 2; s++) begin
        pending |= source_data[s].size() > 0 || presenting[s] || stream_lane[s] >= 0
                   || tracker[s].payload_ready_cycle(geometry[s]) >= 0;
      end
    end while (pending && waited < timeout_cycles);
    if (pending) begin
      fail($sformatf("traffic still pending after %0d cycles", timeout_cycles));
    end
  endtask

  task automatic reset_partition(int edges);
    reset_request = 1;
    enable_request = 0;
    swap_request = 0;
    wait_cycles(edges);
    reset_request = 0;
    reset_end_cycle = cycle + 1;
    clear_frames();
    clear_registers();
    checks_armed = 1;
    idle_previous = 1;
    valid_previous = 0;
    data_known = 0;
    next_cycle();
  endtask

  task automatic check_reset_values();
    for (int s = 0; s < 2; s++) begin
      for (int word = 0; word < REGISTER_COUNT; word++) begin
        if (register_value[s][word] != word_reset(word)) begin
          fail("bench: register model not at reset values");
        end
      end
    end
    read_all_registers();
  endtask

  // One run of traffic with a fresh configuration.
  task automatic traffic_epoch(int packets, bit stop_inside);
    geometry_t value;
    int        pause;

    stop_and_wait();
    for (int s = 0; s < 2; s++) begin
      value = random_geometry();
      configure_stream(s, value);
    end
    if (rng.chance(40)) begin
      swap_request = !swap_request;
      wait_cycles(2);
      swap_now = swap_request;
    end
    read_all_registers();
    if (rng.chance(50)) begin
      for (int s = 0; s < 2; s++) begin
        for (int k = 0; k < 4; k++) begin
          if (rng.chance(50)) begin
            queue_access(1, s, COUNTER_WORD + k, 32'(rng.next()));
          end
        end
      end
      wait_accesses();
    end

    case (rng.range(0, 3))
      0: set_lanes(100, 0);
      1: set_lanes(rng.range(60, 95), 1);
      2: set_lanes(rng.range(20, 60), 1);
      default: set_lanes(rng.range(90, 100), 0);
    endcase
    source_gap_percent = rng.chance(50) ? 0 : rng.range(5, 40);
    pause = rng.range(0, 3) * 40;
    for (int s = 0; s < 2; s++) begin
      queue_packets(s, packets + rng.range(0, 3), pause);
    end

    set_enable(1);
    if (stop_inside) begin
      wait_cycles(rng.range(10, 400));
      stop_and_wait();
      queue_random_reads(4);
      wait_accesses();
      set_enable(1);
    end
    queue_random_reads(rng.range(3, 8));
    wait_traffic(40000);
    stop_and_wait();
    set_lanes(100, 0);
    read_all_registers();
  endtask

  task automatic test_frames();
    geometry_t value;
    int        packets;
    bit        stop_inside;

    // pilots and every symbol width on stream 0 first
    for (int bits = 1; bits <= 5; bits++) begin
      stop_and_wait();
      value = reset_geometry();
      value.symbol_bits = 3'(bits);
      value.header_words = 8'(rng.range(1, 4));
      value.payload_words = 8'(rng.range(6, 24));
      value.pilot_period = 8'(rng.range(1, 4));
      value.pilot_words = 8'(rng.range(1, 3));
      value.header_pattern = 32'(rng.next());
      value.fill_timeout = 16'(rng.range(0, 60));
      configure_stream(0, value);
      configure_stream(1, random_geometry());
      set_lanes(100, 0);
      source_gap_percent = 10;
      queue_packets(0, 5, 60);
      queue_packets(1, 5, 60);
      set_enable(1);
      wait_traffic(20000);
      stop_and_wait();
      read_all_registers();
    end

    for (int epoch = 0; epoch < 30; epoch++) begin
      packets = rng.range(4, 10);
      stop_inside = rng.chance(50);
      traffic_epoch(packets, stop_inside);
    end
  endtask

  task automatic test_reset();
    geometry_t value;
    int        at;
    int        drain;
    int        stream;

    check_reset_values();
    for (int epoch = 0; epoch < 20; epoch++) begin
      for (int s = 0; s < 2; s++) begin
        if (rng.chance(60)) begin
          configure_stream(s, random_geometry());
        end
      end
      drain = rng.chance(50) ? 100 : rng.range(50, 95);
      set_lanes(drain, rng.chance(30));
      source_gap_percent = rng.chance(50) ? 0 : 20;
      for (int s = 0; s < 2; s++) begin
        queue_packets(s, rng.range(3, 8), 40);
      end
      set_enable(1);

      // reset in mid-traffic, or while stopped
      at = rng.range(1, 600);
      wait_cycles(at);
      if (rng.chance(20)) begin
        stop_and_wait();
      end
      reset_partition(RESET_EDGES);

      // an access in the first cycle in which the partition is out of reset
      if (rng.chance(50)) begin
        stream = rng.range(0, 1);
        queue_access(0, stream, readable_word(), 0, 0);
        wait_accesses();
      end else begin
        value = random_geometry();
        queue_access(1, 0, 1, 32'(value.header_words), 0);
        wait_accesses();
        queue_access(0, 0, 1, 0, 0);
        wait_accesses();
        configure_stream(0, reset_geometry());
      end
      check_reset_values();

      // traffic on the reset geometry: the fragment in flight is dropped up to its tlast
      drain = rng.chance(50) ? 100 : rng.range(30, 90);
      set_lanes(drain, rng.chance(50));
      for (int s = 0; s < 2; s++) begin
        queue_packets(s, rng.range(2, 6), 40);
      end
      set_enable(1);
      wait_traffic(40000);
      stop_and_wait();
      read_all_registers();
      for (int s = 0; s < 2; s++) begin
        source_data[s].delete();
        source_last[s].delete();
        source_wait[s].delete();
      end
    end
  endtask

  // RUN
  initial begin : run
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "frames";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 0.9259;
    end
    rng = new(64'(seed) * 64'h1000_0001);
    noise = new(64'(seed) * 64'h2000_0003 + 64'd7);
    errors = 0;
    cycle = 0;
    total_frames = 0;
    total_fills = 0;
    total_padded = 0;
    total_truncated = 0;
    total_words = 0;
    total_reads = 0;
    total_stalls = 0;
    max_cycles = 300000;
    for (int s = 0; s < 2; s++) begin
      tracker[s] = new();
    end
    for (int n = 0; n < 4; n++) begin
      lane_low_cycle[n] = 0;
      lane_drain_percent[n] = 100;
    end
    any_lane_low_cycle = 0;
    last_word_cycle = 0;
    last_enable_low = 0;
    last_enable_high = 0;
    reset_request = 0;
    enable_request = 0;
    swap_request = 0;
    checks_armed = 0;
    reset_end_cycle = 0;
    source_gap_percent = 0;
    idle_previous = 1;
    valid_previous = 0;
    data_known = 0;
    clear_frames();
    clear_registers();

    clk = 1'b0;
    rst_n = 1'b1;
    scramble_inputs();
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    fork
      clock_generator();
      cycle_monitor();
      watchdog();
    join_none

    $display("test %s seed %0d clk %0.4f ns", test_name, seed, clk_period);

    // The design runs from its initial state for a while before the first reset.
    wait_cycles(rng.range(3, 20));
    reset_partition(RESET_EDGES);

    case (test_name)
      "frames": test_frames();
      "reset": test_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(20);
    finish_run();
  end

endmodule
