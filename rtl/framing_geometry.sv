// Legality of one stream's frame geometry and the buffer words its payload takes.
module framing_geometry (
  input  logic       clk,
  input  logic       reset,
  input  logic [2:0] symbol_bits,
  input  logic [7:0] header_words,
  input  logic [7:0] payload_words,
  input  logic [7:0] pilot_period,
  input  logic [7:0] pilot_words,
  output logic       legal,
  output logic [7:0] payload_read_words
);

  localparam logic [16:0] LONGEST_FRAME = 17'd224;

  logic [7:0]  dividend;
  logic [7:0]  remainder [9];
  logic [7:0]  quotient;
  logic [11:0] product_low;
  logic [11:0] product_high;
  logic [16:0] frame_words;
  logic        fields_legal;
  logic [10:0] payload_bits_bytes;

  // PILOT BLOCK COUNT
  // floor((W - 1) / P) by restoring division, one quotient bit a stage.
  // The geometry changes only while framing is stopped, so the stages run
  // on the live register values and settle ten cycles after a write.
  assign dividend = payload_words - 8'd1;
  assign remainder[8] = '0;

  // Stage i keeps 8 - i remainder bits, as many as its partial dividend.
  for (genvar i = 7; i >= 0; i--) begin : g_divide
    logic [8:0] partial;
    logic       fits;
    logic [7:0] difference;
    logic [7-i:0] stage_remainder;
    logic       stage_quotient;

    assign partial = {remainder[i+1], dividend[i]};
    assign fits = partial >= {1'b0, pilot_period};
    assign difference = 8'(partial - {1'b0, pilot_period});

    always_ff @(posedge clk) begin
      if (reset) begin
        stage_remainder <= '0;
        stage_quotient  <= 1'b0;
      end else begin
        stage_remainder <= fits ? difference[7-i:0] : partial[7-i:0];
        stage_quotient  <= fits;
      end
    end

    assign remainder[i] = 8'(stage_remainder);
    assign quotient[i] = stage_quotient;
  end

  // PILOT WORDS
  always_ff @(posedge clk) begin
    if (reset) begin
      product_low  <= '0;
      product_high <= '0;
    end else begin
      product_low  <= pilot_words[3:0] * quotient;
      product_high <= pilot_words[7:4] * quotient;
    end
  end

  // FRAME LENGTH CHECK
  assign frame_words = 17'(header_words) + 17'(payload_words)
                       + (pilot_period == '0 ? 17'd0 : 17'(product_low) + {1'b0, product_high, 4'b0});
  assign fields_legal = symbol_bits >= 3'd1 && symbol_bits <= 3'd5
                        && header_words != '0 && payload_words != '0
                        && (pilot_period == '0 || pilot_words != '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      legal <= 1'b1;
    end else begin
      legal <= fields_legal && frame_words <= LONGEST_FRAME;
    end
  end

  // PAYLOAD WORDS
  // ceil(8 * W * b / 64), that is ceil(W * b / 8).
  assign payload_bits_bytes = 11'(payload_words) * 11'(symbol_bits) + 11'd7;

  always_ff @(posedge clk) begin
    payload_read_words <= payload_bits_bytes[10:3];
  end

endmodule
