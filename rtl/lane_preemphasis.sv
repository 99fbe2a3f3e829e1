// Three-tap pre-emphasis on the two-sample stream of one of I and Q.
module lane_preemphasis (
  input  logic               clk,
  input  logic signed [11:0] sample0,   // s[2n]
  input  logic signed [11:0] sample1,   // s[2n+1]
  input  logic [3*12-1:0]    taps,      // TAP0 [11:0], TAP1 [23:12], TAP2 [35:24]
  output logic signed [11:0] result0,   // y[2n], for the output register
  output logic signed [11:0] result1    // y[2n+1], for the output register
);

  localparam int ROUNDING = 512;

  logic signed [11:0] previous0;        // s[2n-2]
  logic signed [11:0] previous1;        // s[2n-1]
  logic signed [11:0] window [4];       // s[2n+1] .. s[2n-2]
  logic signed [23:0] product [2][3];
  logic signed [11:0] result [2];

  always_ff @(posedge clk) begin
    previous0 <= sample0;
    previous1 <= sample1;
  end

  assign window[0] = sample1;
  assign window[1] = sample0;
  assign window[2] = previous1;
  assign window[3] = previous0;

  // PRODUCTS
  // Output 0 takes TAPk times s[2n-k], and output 1 takes TAPk times s[2n+1-k].
  for (genvar output_index = 0; output_index < 2; output_index++) begin : g_output
    for (genvar tap = 0; tap < 3; tap++) begin : g_tap
      lane_multiplier u_multiplier (
        .clk         (clk),
        .sample      (window[tap + 1 - output_index]),
        .coefficient (taps[12*tap +: 12]),
        .product     (product[output_index][tap])
      );
    end
  end

  // SUM, ROUNDING AND SATURATION
  for (genvar output_index = 0; output_index < 2; output_index++) begin : g_sum
    logic signed [24:0] total;

    assign total = 25'(product[output_index][0]) + 25'(product[output_index][1])
                 + 25'(product[output_index][2]) + 25'(ROUNDING);

    lane_saturate #(
      .WIDTH (15)
    ) u_saturate (
      .value  (total[24:10]),
      .sample (result[output_index])
    );
  end

  assign result0 = result[0];
  assign result1 = result[1];

endmodule
