// Symbol pointer of the skew FIFO: look-ahead word, slot select, frame-start hold and underrun count.
module lane_symbol_reader #(
  parameter int RELEASE_DELAY = 5
) (
  input  logic        clk,
  input  logic        reset,
  input  logic [63:0] read_word,
  input  logic        read_word_valid,
  output logic        read_word_take,
  output logic        lookahead_valid,
  input  logic        release_flag,     // from the align_release input flop
  output logic        align_marker,
  output logic        symbol_valid,     // mapper input register
  output logic [7:0]  symbol_slot,
  output logic        word_idle,        // no word in the look-ahead or being sent
  input  logic        underrun_clear,
  output logic [15:0] underruns
);

  logic [63:0]              lookahead;
  logic [55:0]              current;          // slots 1 to 7 of the word being sent
  logic [2:0]               slot;             // next slot of current, 0 when a new word is due
  logic [RELEASE_DELAY-2:0] release_pipe;
  logic [15:0]              provisional;      // underruns, with the cycles without a word since the last word start
  logic                     word_due;
  logic                     frame_due;
  logic                     word_start;

  // WORD START
  // A frame-start word waits in the look-ahead register until RELEASE_DELAY
  // cycles after the release input flop was set. The marker goes out when it
  // enters, at most eight symbols before it is due, and the alignment loop
  // gives the release no earlier than three cycles after the marker, so the
  // word is always due by the time the release has crossed release_pipe.
  assign word_due = slot == 3'd0;
  assign frame_due = lookahead[7];
  assign word_start = word_due && lookahead_valid && (!frame_due || release_pipe[RELEASE_DELAY-2]);
  assign read_word_take = read_word_valid && (!lookahead_valid || word_start);
  assign word_idle = word_due && !lookahead_valid;

  // LOOK-AHEAD AND CURRENT WORD
  always_ff @(posedge clk) begin
    if (read_word_take) begin
      lookahead <= read_word;
    end
    current <= word_due ? lookahead[63:8] : {8'd0, current[55:8]};
  end

  // SLOT POINTER AND HOLD
  always_ff @(posedge clk) begin
    if (reset) begin
      lookahead_valid <= 1'b0;
      slot <= '0;
      release_pipe <= '0;
      align_marker <= 1'b0;
    end else begin
      lookahead_valid <= read_word_take || (lookahead_valid && !word_start);
      if (!word_due) begin
        slot <= slot + 3'd1;
      end else if (word_start) begin
        slot <= 3'd1;
      end
      release_pipe <= {release_pipe[RELEASE_DELAY-3:0], release_flag};
      align_marker <= read_word_take && read_word[7];
    end
  end

  // MAPPER INPUT REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      symbol_valid <= 1'b0;
    end else begin
      symbol_valid <= !word_due || word_start;
    end
    symbol_slot <= word_due ? lookahead[7:0] : current[7:0];
  end

  // UNDERRUNS
  // The lane cannot see where a frame ends. Cycles without a word are counted
  // in provisional and reach underruns only when the next word continues a
  // frame. When the next word starts a frame, provisional drops them.
  always_ff @(posedge clk) begin
    if (reset || underrun_clear) begin
      provisional <= '0;
      underruns <= '0;
    end else if (word_start && frame_due) begin
      provisional <= underruns;
    end else if (word_start) begin
      underruns <= provisional;
    end else if (word_idle && provisional != 16'hFFFF) begin
      provisional <= provisional + 16'd1;
    end
  end

endmodule
