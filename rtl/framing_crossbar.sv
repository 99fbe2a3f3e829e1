// Crossbar from the two streams to the four lanes, with the lane ready input flops and the lane word output registers.
module framing_crossbar (
  input  logic             clk,
  input  logic             reset,
  input  logic             swap,
  input  logic [3:0]       lane_ready_in,     // in_ready of lanes 0 to 3
  output logic [3:0]       lane_ready,
  input  logic [1:0]       word_valid,
  input  logic [1:0]       word_polarization,
  input  logic [1:0][63:0] word_data,
  output logic [3:0]       lane_valid,
  output logic [3:0][63:0] lane_data
);

  // READY INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      lane_ready <= '0;
    end else begin
      lane_ready <= lane_ready_in;
    end
  end

  // LANE OUTPUT REGISTERS
  // Lane n belongs to carrier n / 2, fed by stream (n / 2) ^ swap, and
  // takes the X frames when n is even and the Y frames when n is odd.
  for (genvar n = 0; n < 4; n++) begin : g_lane
    logic        source;
    logic        load;
    logic        valid_register;
    logic [63:0] data_register;

    assign source = 1'(n / 2) ^ swap;
    assign load = word_valid[source] && word_polarization[source] == 1'(n % 2) && lane_ready[n];

    always_ff @(posedge clk) begin
      if (reset) begin
        valid_register <= 1'b0;
      end else begin
        valid_register <= load;
      end
    end

    always_ff @(posedge clk) begin
      if (load) begin
        data_register <= word_data[source];
      end
    end

    assign lane_valid[n] = valid_register;
    assign lane_data[n] = data_register;
  end

endmodule
