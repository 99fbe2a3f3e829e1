// Output register stage between the lanes and the DAC sample ports.
module dac_registers (
  input  logic            clk,
  input  logic            reset,
  input  logic [3:0][47:0] lane_data,
  input  logic [3:0]      lane_valid,
  input  logic [3:0]      lane_frame,
  output logic [191:0]    dac_data,
  output logic [3:0]      dac_valid,
  output logic [3:0]      dac_frame
);

  always_ff @(posedge clk) begin
    if (reset) begin
      dac_data  <= '0;
      dac_valid <= '0;
      dac_frame <= '0;
    end else begin
      dac_data  <= lane_data;
      dac_valid <= lane_valid;
      dac_frame <= lane_frame;
    end
  end

endmodule
