// Frame alignment: releases both lanes of a carrier together once both have shown a frame marker.
module alignment_controller (
  input  logic       clk,
  input  logic       reset,
  input  logic [3:0] lane_marker,
  output logic [1:0] carrier_release    // bit c releases lanes 2c and 2c+1
);

  logic [3:0] marker_q;                 // top marker input flops
  logic [3:0] seen;
  logic [3:0] marker_held;
  logic [1:0] pair_complete;
  logic [3:0] channel_clear;

  // PAIR COMPARE
  assign marker_held = seen | marker_q;

  assign pair_complete[0] = marker_held[0] & marker_held[1];
  assign pair_complete[1] = marker_held[2] & marker_held[3];

  assign channel_clear = {{2{pair_complete[1]}}, {2{pair_complete[0]}}};

  // MARKER, SEEN AND RELEASE FLOPS
  always_ff @(posedge clk) begin
    if (reset) begin
      marker_q        <= '0;
      seen            <= '0;
      carrier_release <= '0;
    end else begin
      marker_q        <= lane_marker;
      seen            <= marker_held & ~channel_clear;
      carrier_release <= pair_complete;
    end
  end

endmodule
