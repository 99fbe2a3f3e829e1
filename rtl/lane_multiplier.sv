// Signed 12 x 12 multiplier in two pipeline stages.
module lane_multiplier (
  input  logic               clk,
  input  logic signed [11:0] sample,
  input  logic signed [11:0] coefficient,
  output logic signed [23:0] product       // registered, two cycles after the inputs
);

  // The coefficient is split into a signed upper and an unsigned lower half, so
  // the first stage holds two 12 x 6 products and the second adds them.
  logic signed [6:0]  lower_half;
  logic signed [5:0]  upper_half;
  logic signed [17:0] lower_product;
  logic signed [17:0] upper_product;

  assign lower_half = {1'b0, coefficient[5:0]};
  assign upper_half = coefficient[11:6];

  // STAGE 1: PARTIAL PRODUCTS
  always_ff @(posedge clk) begin
    lower_product <= 18'(sample) * 18'(lower_half);
    upper_product <= 18'(sample) * 18'(upper_half);
  end

  // STAGE 2: PRODUCT
  always_ff @(posedge clk) begin
    product <= (24'(upper_product) <<< 6) + 24'(lower_product);
  end

endmodule
