// Bit gearbox from 64-bit buffer words to eight data symbols of 1 to 5 bits per lane word.
module framing_gearbox (
  input  logic        clk,
  input  logic        reset,
  input  logic [2:0]  symbol_bits,
  input  logic        frame_start,
  input  logic        advance,
  input  logic        step,             // a payload lane word leaves the window
  output logic        ready,
  input  logic        queue_valid,
  input  logic        queue_last,
  input  logic [63:0] queue_data,
  output logic        queue_pop,
  output logic [39:0] symbols           // symbol k in [5k+4:5k], one cycle after step
);

  logic [63:0] low_word;
  logic [63:0] high_word;
  logic [1:0]  loaded;
  logic        zero_fill;
  logic [2:0]  offset;                  // byte offset of the next lane word in low_word
  logic [3:0]  offset_sum;
  logic        carry;
  logic        available;
  logic [63:0] next_word;
  logic        shift;
  logic        fill_low;
  logic        fill_high;
  logic [63:0] window_half;
  logic [63:0] stage_bits;
  logic [1:0]  stage_offset;
  logic [39:0] stage_aligned;

  // WINDOW CONTROL
  // A lane word takes symbol_bits bytes of the packet, so the window
  // moves in whole bytes and the funnel shift needs byte positions only.
  assign offset_sum = {1'b0, offset} + {1'b0, symbol_bits};
  assign carry = offset_sum[3];
  assign available = queue_valid || zero_fill;
  assign next_word = zero_fill ? '0 : queue_data;
  assign shift = step && carry;
  assign fill_low = !step && loaded == 2'd0 && available;
  assign fill_high = available && (shift || (!step && loaded == 2'd1));
  assign queue_pop = (fill_low || fill_high) && !zero_fill;
  assign ready = loaded == 2'd2;

  always_ff @(posedge clk) begin
    if (reset || frame_start) begin
      loaded    <= '0;
      zero_fill <= 1'b0;
      offset    <= '0;
    end else begin
      if (step) begin
        offset <= offset_sum[2:0];
      end
      if (shift && !available) begin
        loaded <= 2'd1;
      end else if (fill_low || (fill_high && !step)) begin
        loaded <= loaded + 2'd1;
      end
      if (queue_pop && queue_last) begin
        zero_fill <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (shift) begin
      low_word <= high_word;
    end else if (fill_low) begin
      low_word <= next_word;
    end
    if (fill_high) begin
      high_word <= next_word;
    end
  end

  // FUNNEL SHIFT, FIRST HALF
  assign window_half = offset[2] ? {high_word[31:0], low_word[63:32]} : low_word;

  always_ff @(posedge clk) begin
    if (advance) begin
      stage_bits   <= window_half;
      stage_offset <= offset[1:0];
    end
  end

  // FUNNEL SHIFT, SECOND HALF
  always_comb begin
    case (stage_offset)
      2'd0:    stage_aligned = stage_bits[39:0];
      2'd1:    stage_aligned = stage_bits[47:8];
      2'd2:    stage_aligned = stage_bits[55:16];
      default: stage_aligned = stage_bits[63:24];
    endcase
  end

  // SYMBOL SLICING
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      case (symbol_bits)
        3'd1:    symbols[5*k +: 5] = {4'b0, stage_aligned[k]};
        3'd2:    symbols[5*k +: 5] = {3'b0, stage_aligned[2*k +: 2]};
        3'd3:    symbols[5*k +: 5] = {2'b0, stage_aligned[3*k +: 3]};
        3'd4:    symbols[5*k +: 5] = {1'b0, stage_aligned[4*k +: 4]};
        3'd5:    symbols[5*k +: 5] = stage_aligned[5*k +: 5];
        default: symbols[5*k +: 5] = '0;
      endcase
    end
  end

endmodule
