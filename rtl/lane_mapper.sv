// Constellation mapper from slot to registered I and Q.
module lane_mapper (
  input  logic               clk,
  input  logic               symbol_valid,
  input  logic [6:0]         symbol_slot,     // {header, pilot, index[4:0]}
  input  logic [32*24-1:0]   table_entries,   // entry k = {Q, I} at [24k+23:24k]
  output logic signed [11:0] symbol_i,
  output logic signed [11:0] symbol_q
);

  localparam logic signed [11:0] PLUS_POINT  = 12'sd1448;
  localparam logic signed [11:0] MINUS_POINT = -12'sd1448;

  logic       header;
  logic       pilot;
  logic [4:0] index;
  logic [23:0] point;                         // {Q, I}

  assign header = symbol_slot[6];
  assign pilot = symbol_slot[5];
  assign index = symbol_slot[4:0];

  always_comb begin
    if (!symbol_valid) begin
      point = '0;
    end else if (header) begin
      point = index[0] ? {MINUS_POINT, MINUS_POINT} : {PLUS_POINT, PLUS_POINT};
    end else if (pilot) begin
      point = {PLUS_POINT, PLUS_POINT};
    end else begin
      point = table_entries[24*index +: 24];
    end
  end

  // MAPPER OUTPUT REGISTER
  always_ff @(posedge clk) begin
    symbol_i <= point[11:0];
    symbol_q <= point[23:12];
  end

endmodule
