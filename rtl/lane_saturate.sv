// Clamps a rounded sum to a 12-bit two's-complement sample.
module lane_saturate #(
  parameter int WIDTH = 13
) (
  input  logic signed [WIDTH-1:0] value,
  output logic signed [11:0]      sample
);

  logic sign;
  logic overflow;

  assign sign = value[WIDTH-1];
  assign overflow = (value[WIDTH-1:11] != {(WIDTH - 11){sign}});
  assign sample = overflow ? {sign, {11{~sign}}} : value[11:0];

endmodule
