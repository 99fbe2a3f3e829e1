// Square-root raised-cosine shaper for one of I and Q, two samples per symbol.
module lane_shaper #(
  parameter int SPAN = 8
) (
  input  logic               clk,
  input  logic signed [11:0] symbol,    // x[n], from the mapper output register
  output logic signed [11:0] sample0,   // s0, registered
  output logic signed [11:0] sample1    // s1, registered
);

  logic [12*SPAN-1:0]     delay_line;   // x[n-1] .. x[n-SPAN]
  logic [12*(SPAN+1)-1:0] history;      // x[n] .. x[n-SPAN]

  // SYMBOL DELAY LINE
  always_ff @(posedge clk) begin
    delay_line <= {delay_line[12*(SPAN-1)-1:0], symbol};
  end

  assign history = {delay_line, symbol};

  // EVEN AND ODD COEFFICIENTS
  lane_shaper_phase #(
    .SPAN  (SPAN),
    .PHASE (0)
  ) u_phase0 (
    .clk     (clk),
    .history (history),
    .sample  (sample0)
  );

  lane_shaper_phase #(
    .SPAN  (SPAN),
    .PHASE (1)
  ) u_phase1 (
    .clk     (clk),
    .history (history[12*SPAN-1:0]),
    .sample  (sample1)
  );

endmodule
