// Framing configuration registers, frame counters and read-back, stream s at word offsets 16s to 16s + 15.
module framing_config (
  input  logic             clk,
  input  logic             reset,
  input  logic             test_mode,
  input  logic             cfg_valid,
  input  logic             cfg_write,
  input  logic [6:0]       cfg_addr,
  input  logic [31:0]      cfg_wdata,
  output logic [31:0]      cfg_rdata,
  output logic [1:0][2:0]  symbol_bits,
  output logic [1:0][7:0]  header_words,
  output logic [1:0][7:0]  payload_words,
  output logic [1:0][7:0]  pilot_period,
  output logic [1:0][7:0]  pilot_words,
  output logic [1:0][31:0] header_pattern,
  output logic [1:0][15:0] fill_timeout,
  input  logic [1:0]       frame_event,
  input  logic [1:0]       fill_event,
  input  logic [1:0]       padded_event,
  input  logic [1:0]       truncated_event
);

  localparam int REGISTER_COUNT = 7;
  localparam int COUNTER_COUNT = 4;
  localparam int COUNTER_OFFSET = 8;

  localparam int          REGISTER_WIDTH [REGISTER_COUNT] = '{3, 8, 8, 8, 8, 32, 16};
  localparam logic [31:0] REGISTER_RESET [REGISTER_COUNT] = '{
    32'd2,            // SYMBOL_BITS
    32'd8,            // HEADER_WORDS
    32'd64,           // PAYLOAD_WORDS
    32'd0,            // PILOT_PERIOD
    32'd1,            // PILOT_WORDS
    32'h1ACF_FC1D,    // HEADER_PATTERN
    32'd4096          // FILL_TIMEOUT
  };

  logic        access_valid;
  logic        access_write;
  logic [6:0]  access_address;
  logic [31:0] access_wdata;
  logic        write;
  logic [31:0] read_value [2];

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    access_write   <= cfg_write;
    access_address <= cfg_addr;
    access_wdata   <= cfg_wdata;
  end

  assign write = access_valid && access_write;

  for (genvar s = 0; s < 2; s++) begin : g_stream
    logic              window_hit;
    logic [31:0]       value [REGISTER_COUNT];
    logic [1:0]        events [COUNTER_COUNT];
    logic [15:0]       count [COUNTER_COUNT];

    assign window_hit = access_address[6:4] == 3'(s);

    // CONFIGURATION REGISTERS
    // Each register has its own clock gate, opened by a write to it and
    // during reset, so its flops need no load enable.
    for (genvar r = 0; r < REGISTER_COUNT; r++) begin : g_register
      logic                         register_clock;
      logic [REGISTER_WIDTH[r]-1:0] register_value;

      clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (reset || (write && window_hit && access_address[3:0] == 4'(r))),
        .test_enable (test_mode),
        .gated_clk   (register_clock)
      );

      always_ff @(posedge register_clock) begin
        if (reset) begin
          register_value <= REGISTER_RESET[r][REGISTER_WIDTH[r]-1:0];
        end else begin
          register_value <= access_wdata[REGISTER_WIDTH[r]-1:0];
        end
      end

      assign value[r] = 32'(register_value);
    end

    assign symbol_bits[s] = value[0][2:0];
    assign header_words[s] = value[1][7:0];
    assign payload_words[s] = value[2][7:0];
    assign pilot_period[s] = value[3][7:0];
    assign pilot_words[s] = value[4][7:0];
    assign header_pattern[s] = value[5];
    assign fill_timeout[s] = value[6][15:0];

    // COUNTERS
    // A write clears the counter and wins over an event in the same cycle.
    assign events[0] = frame_event;
    assign events[1] = fill_event;
    assign events[2] = padded_event;
    assign events[3] = truncated_event;

    for (genvar c = 0; c < COUNTER_COUNT; c++) begin : g_counter
      always_ff @(posedge clk) begin
        if (reset || (write && window_hit && access_address[3:0] == 4'(COUNTER_OFFSET + c))) begin
          count[c] <= '0;
        end else if (events[c][s]) begin
          count[c] <= count[c] + 16'd1;
        end
      end
    end

    // READ-BACK
    always_comb begin
      read_value[s] = '0;
      if (access_address[3:0] < 4'(REGISTER_COUNT)) begin
        read_value[s] = value[access_address[2:0]];
      end else if (access_address[3:2] == 2'b10) begin
        read_value[s] = 32'(count[access_address[1:0]]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_rdata <= '0;
    end else if (access_valid && !access_write) begin
      if (access_address[6:5] != '0) begin
        cfg_rdata <= '0;
      end else begin
        cfg_rdata <= read_value[access_address[4]];
      end
    end
  end

endmodule
