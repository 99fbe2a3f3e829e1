// Frame sequencer, X and Y choice and slot formatting for one stream.
module framing_builder #(
  parameter logic STREAM = 1'b0
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        enable,
  input  logic        swap,
  input  logic        geometry_legal,
  input  logic [7:0]  header_words,
  input  logic [7:0]  payload_words,
  input  logic [7:0]  pilot_period,
  input  logic [7:0]  pilot_words,
  input  logic [31:0] header_pattern,
  input  logic [15:0] fill_timeout,
  input  logic        payload_ready,
  input  logic        payload_padded,
  input  logic        payload_truncated,
  output logic        packet_start,
  output logic        frame_start,
  input  logic        window_ready,
  input  logic [39:0] symbols,
  output logic        payload_step,
  output logic        advance,
  input  logic [3:0]  lane_ready,       // registered in_ready of lanes 0 to 3
  output logic        word_valid,
  output logic        word_polarization,
  output logic [63:0] word_data,
  output logic        frame_event,
  output logic        fill_event,
  output logic        padded_event,
  output logic        truncated_event,
  output logic        idle
);

  typedef enum logic [2:0] {
    BUILD_WAIT,
    BUILD_PRIME,
    BUILD_HEADER,
    BUILD_PAYLOAD,
    BUILD_PILOT
  } build_state_t;

  localparam logic [7:0] PILOT_SLOT = 8'b0010_0000;

  build_state_t state;
  logic         polarization;           // lane of the next frame, 1 for Y
  logic [15:0]  wait_cycles;
  logic         timeout_reached;
  logic         fill_start;

  logic         frame_fill;
  logic         frame_padded;
  logic         frame_truncated;
  logic [7:0]   header_left;
  logic [7:0]   payload_left;
  logic [7:0]   period_left;
  logic [7:0]   pilot_left;
  logic [1:0]   header_byte;
  logic         first_header;

  logic         emit_header;
  logic         emit_payload;
  logic         emit_pilot;
  logic         pilot_due;
  logic         frame_end;

  logic         slot_valid;
  logic         slot_header;
  logic         slot_pilot;
  logic         slot_first;
  logic         slot_fill;
  logic         slot_polarization;
  logic [7:0]   slot_header_bits;
  logic [63:0]  formatted;

  // STALL
  // The word waiting for its lane holds the whole stream pipeline.
  assign advance = !word_valid || lane_ready[{STREAM ^ swap, word_polarization}];

  // FRAME START
  // A Y frame owed after enable falls is taken from a buffered payload,
  // or else sent at once as a fill frame.
  assign timeout_reached = wait_cycles >= fill_timeout;
  assign packet_start = state == BUILD_WAIT && geometry_legal && payload_ready
                        && (enable || polarization);
  assign fill_start = state == BUILD_WAIT && geometry_legal && !payload_ready
                      && polarization && (!enable || timeout_reached);
  assign frame_start = packet_start || fill_start;

  // WORD CHOICE
  assign emit_header = advance && state == BUILD_HEADER;
  assign emit_payload = advance && state == BUILD_PAYLOAD && (frame_fill || window_ready);
  assign emit_pilot = advance && state == BUILD_PILOT;
  assign pilot_due = pilot_period != '0 && period_left == 8'd1;
  assign frame_end = emit_payload && payload_left == 8'd1;
  assign payload_step = emit_payload && !frame_fill;

  // FRAME STATE
  // A packet frame holds its header until the gearbox window is full, so
  // that the frame leaves one word a cycle with no gap.
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= BUILD_WAIT;
    end else begin
      case (state)
        BUILD_WAIT: begin
          if (packet_start) begin
            state <= BUILD_PRIME;
          end else if (fill_start) begin
            state <= BUILD_HEADER;
          end
        end
        BUILD_PRIME: begin
          if (window_ready) begin
            state <= BUILD_HEADER;
          end
        end
        BUILD_HEADER: begin
          if (emit_header && header_left == 8'd1) begin
            state <= BUILD_PAYLOAD;
          end
        end
        BUILD_PAYLOAD: begin
          if (frame_end) begin
            state <= BUILD_WAIT;
          end else if (emit_payload && pilot_due) begin
            state <= BUILD_PILOT;
          end
        end
        BUILD_PILOT: begin
          if (emit_pilot && pilot_left == 8'd1) begin
            state <= BUILD_PAYLOAD;
          end
        end
        default: begin
          state <= BUILD_WAIT;
        end
      endcase
    end
  end

  // FRAME COUNTERS
  // Loaded once a frame from the geometry, so each word needs only a
  // decrement and a test for one.
  always_ff @(posedge clk) begin
    if (frame_start) begin
      header_left     <= header_words;
      payload_left    <= payload_words;
      period_left     <= pilot_period;
      pilot_left      <= pilot_words;
      header_byte     <= '0;
      first_header    <= 1'b1;
      frame_fill      <= fill_start;
      frame_padded    <= packet_start && payload_padded;
      frame_truncated <= packet_start && payload_truncated;
    end else begin
      if (emit_header) begin
        header_left  <= header_left - 8'd1;
        header_byte  <= header_byte + 2'd1;
        first_header <= 1'b0;
      end
      if (emit_payload) begin
        payload_left <= payload_left - 8'd1;
        if (pilot_due) begin
          period_left <= pilot_period;
          pilot_left  <= pilot_words;
        end else begin
          period_left <= period_left - 8'd1;
        end
      end
      if (emit_pilot) begin
        pilot_left <= pilot_left - 8'd1;
      end
    end
  end

  // X AND Y
  always_ff @(posedge clk) begin
    if (reset) begin
      polarization <= 1'b0;
    end else if (frame_end) begin
      polarization <= !polarization;
    end
  end

  // Cycles waited for the Y frame
  always_ff @(posedge clk) begin
    if (reset || frame_end || !polarization) begin
      wait_cycles <= '0;
    end else if (state == BUILD_WAIT && wait_cycles != '1) begin
      wait_cycles <= wait_cycles + 16'd1;
    end
  end

  // SLOT STAGE
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= 1'b0;
    end else if (advance) begin
      slot_valid <= emit_header || emit_payload || emit_pilot;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      slot_header       <= state == BUILD_HEADER;
      slot_pilot        <= state == BUILD_PILOT;
      slot_first        <= first_header;
      slot_fill         <= frame_fill;
      slot_polarization <= polarization;
      slot_header_bits  <= header_pattern[8*header_byte +: 8] ^ {8{frame_fill}};
    end
  end

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      if (slot_header) begin
        formatted[8*j +: 8] = {slot_first && j == 0, 1'b1, 1'b0, 4'b0, slot_header_bits[j]};
      end else if (slot_pilot) begin
        formatted[8*j +: 8] = PILOT_SLOT;
      end else begin
        formatted[8*j +: 8] = {3'b0, slot_fill ? 5'b0 : symbols[5*j +: 5]};
      end
    end
  end

  // WORD STAGE
  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid <= 1'b0;
    end else if (advance) begin
      word_valid <= slot_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      word_polarization <= slot_polarization;
      word_data         <= formatted;
    end
  end

  // EVENTS AND STATUS
  always_ff @(posedge clk) begin
    if (reset) begin
      frame_event     <= 1'b0;
      fill_event      <= 1'b0;
      padded_event    <= 1'b0;
      truncated_event <= 1'b0;
    end else begin
      frame_event     <= frame_end;
      fill_event      <= frame_end && frame_fill;
      padded_event    <= frame_end && frame_padded;
      truncated_event <= frame_end && frame_truncated;
    end
  end

  assign idle = state == BUILD_WAIT && !polarization && !enable && !slot_valid && !word_valid;

endmodule
