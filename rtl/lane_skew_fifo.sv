// Skew FIFO storage in two register-file macros, with its fill level and read-data register.
module lane_skew_fifo (
  input  logic        clk,
  input  logic        reset,
  input  logic        write_valid,      // from the in_valid input flop
  input  logic [63:0] write_data,
  output logic        in_ready,
  output logic [8:0]  level,            // words in the macros, not yet read
  output logic [63:0] read_word,
  output logic        read_word_valid,
  input  logic        read_word_take,
  input  logic        lookahead_valid,
  output logic        empty
);

  localparam int ALMOST_FULL = 248;

  logic [7:0]  write_address;
  logic [7:0]  read_address;
  logic [8:0]  level_next;
  logic        read_issue;
  logic        read_pending;            // macro output holds a word for read_word
  logic        read_bank;
  logic [63:0] bank0_data;
  logic [63:0] bank1_data;
  logic [1:0]  words_ahead;

  // READ ISSUE
  // At most two words are fetched ahead of the word being sent, so the
  // read-data register is always free when the macro output arrives. A word
  // is read only once the level counts it, one cycle after its write.
  assign words_ahead = 2'(read_pending) + 2'(read_word_valid) + 2'(lookahead_valid);
  assign read_issue = (level != '0) && (words_ahead < 2'd2);

  assign level_next = level + 9'(write_valid) - 9'(read_issue);

  assign empty = (level == '0) && !read_pending && !read_word_valid;

  // MACROS
  sram_128x64 u_sram0 (
    .clk           (clk),
    .write_enable  (write_valid && !write_address[7]),
    .write_address (write_address[6:0]),
    .write_data    (write_data),
    .read_enable   (read_issue && !read_address[7]),
    .read_address  (read_address[6:0]),
    .read_data     (bank0_data)
  );

  sram_128x64 u_sram1 (
    .clk           (clk),
    .write_enable  (write_valid && write_address[7]),
    .write_address (write_address[6:0]),
    .write_data    (write_data),
    .read_enable   (read_issue && read_address[7]),
    .read_address  (read_address[6:0]),
    .read_data     (bank1_data)
  );

  // POINTERS AND LEVEL
  always_ff @(posedge clk) begin
    if (reset) begin
      write_address <= '0;
      read_address <= '0;
      level <= '0;
      in_ready <= 1'b0;
      read_pending <= 1'b0;
      read_word_valid <= 1'b0;
    end else begin
      if (write_valid) begin
        write_address <= write_address + 8'd1;
      end
      if (read_issue) begin
        read_address <= read_address + 8'd1;
      end
      level <= level_next;
      in_ready <= level_next < 9'(ALMOST_FULL);
      read_pending <= read_issue;
      read_word_valid <= read_pending || (read_word_valid && !read_word_take);
    end
  end

  // READ-DATA REGISTER
  always_ff @(posedge clk) begin
    if (read_issue) begin
      read_bank <= read_address[7];
    end
    if (read_pending) begin
      read_word <= read_bank ? bank1_data : bank0_data;
    end
  end

endmodule
