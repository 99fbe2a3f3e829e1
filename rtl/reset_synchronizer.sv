// Reset synchronizer that asserts asynchronously and releases after STAGES edges.
module reset_synchronizer #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic async_reset_n,
  output logic sync_reset_n
);

  logic [STAGES-1:0] stage;

  always_ff @(posedge clk or negedge async_reset_n) begin
    if (!async_reset_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[STAGES-2:0], 1'b1};
    end
  end

  assign sync_reset_n = stage[STAGES-1];

endmodule
