// Lane sample datapath: mapper, shaper, pre-emphasis and output register.
module lane_datapath #(
  parameter int SPAN = 8
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              symbol_valid,
  input  logic [7:0]        symbol_slot,     // {frame_start, header, pilot, index[4:0]}
  input  logic [32*24-1:0]  table_entries,   // entry k = {Q, I} at [24k+23:24k]
  input  logic [3*12-1:0]   taps,            // TAP0 [11:0], TAP1 [23:12], TAP2 [35:24]
  output logic [47:0]       out_data,        // {Q1, I1, Q0, I0}
  output logic              out_valid,
  output logic              out_frame
);

  // Registers between the mapper output and the output register: three in the
  // shaper and two in the pre-emphasis multipliers.
  localparam int FILTER_STAGES = 5;
  localparam int WINDOW = SPAN + 2;          // symbols that reach one output cycle

  logic signed [11:0] symbol_i;
  logic signed [11:0] symbol_q;
  logic signed [11:0] shaped0_i;
  logic signed [11:0] shaped1_i;
  logic signed [11:0] shaped0_q;
  logic signed [11:0] shaped1_q;
  logic signed [11:0] emphasized0_i;
  logic signed [11:0] emphasized1_i;
  logic signed [11:0] emphasized0_q;
  logic signed [11:0] emphasized1_q;

  // MAPPER
  lane_mapper u_mapper (
    .clk           (clk),
    .symbol_valid  (symbol_valid),
    .symbol_slot   (symbol_slot[6:0]),
    .table_entries (table_entries),
    .symbol_i      (symbol_i),
    .symbol_q      (symbol_q)
  );

  // SHAPER
  // The filter registers have no reset. They are flushed to zero by SPAN + 1
  // cycles without a symbol, which the reset and the alignment hold always give
  // before the first symbol after reset.
  lane_shaper #(
    .SPAN (SPAN)
  ) u_shaper_i (
    .clk     (clk),
    .symbol  (symbol_i),
    .sample0 (shaped0_i),
    .sample1 (shaped1_i)
  );

  lane_shaper #(
    .SPAN (SPAN)
  ) u_shaper_q (
    .clk     (clk),
    .symbol  (symbol_q),
    .sample0 (shaped0_q),
    .sample1 (shaped1_q)
  );

  // PRE-EMPHASIS
  lane_preemphasis u_preemphasis_i (
    .clk     (clk),
    .sample0 (shaped0_i),
    .sample1 (shaped1_i),
    .taps    (taps),
    .result0 (emphasized0_i),
    .result1 (emphasized1_i)
  );

  lane_preemphasis u_preemphasis_q (
    .clk     (clk),
    .sample0 (shaped0_q),
    .sample1 (shaped1_q),
    .taps    (taps),
    .result0 (emphasized0_q),
    .result1 (emphasized1_q)
  );

  // VALID AND FRAME FLAGS
  // window_count runs alongside the mapper output register and stays non-zero
  // while any of the last WINDOW mapped values was a symbol.
  logic [$clog2(WINDOW+1)-1:0] window_count;
  logic                        frame_start;
  logic [FILTER_STAGES-1:0]    valid_pipe;
  logic [FILTER_STAGES-1:0]    frame_pipe;

  always_ff @(posedge clk) begin
    if (reset) begin
      window_count <= '0;
      frame_start <= 1'b0;
      valid_pipe <= '0;
      frame_pipe <= '0;
    end else begin
      if (symbol_valid) begin
        window_count <= ($bits(window_count))'(WINDOW);
      end else if (window_count != '0) begin
        window_count <= window_count - 1'b1;
      end
      frame_start <= symbol_valid && symbol_slot[7];
      valid_pipe <= {valid_pipe[FILTER_STAGES-2:0], window_count != '0};
      frame_pipe <= {frame_pipe[FILTER_STAGES-2:0], frame_start};
    end
  end

  // OUTPUT REGISTER
  // Samples are forced to zero outside the valid window, where the filters
  // would give zero anyway, so the output is clean while the filter registers
  // still flush after a reset.
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_frame <= 1'b0;
    end else begin
      out_valid <= valid_pipe[FILTER_STAGES-1];
      out_frame <= frame_pipe[FILTER_STAGES-1];
    end
  end

  always_ff @(posedge clk) begin
    if (reset || !valid_pipe[FILTER_STAGES-1]) begin
      out_data <= '0;
    end else begin
      out_data <= {emphasized1_q, emphasized1_i, emphasized0_q, emphasized0_i};
    end
  end

endmodule
