// Core side of the APB bridge: takes one request at a time from pclk and acknowledges it when done.
module bridge_core (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_mode,

  // request from pclk, address and data held stable while request is high
  input  logic        request,
  input  logic [9:0]  request_address,
  input  logic        request_write,
  input  logic [31:0] request_wdata,
  output logic        acknowledge,
  output logic        engaged,          // a request is taken and not yet seen low
  output logic        running,          // the core side is out of reset

  // access to the register file
  output logic        access_valid,
  output logic [9:0]  access_address,
  output logic        access_write,
  output logic [31:0] access_wdata,
  input  logic        response_valid
);

  logic request_sync;
  logic start;
  logic capture_clk;

  // REQUEST SYNCHRONIZER
  synchronizer #(.STAGES(2)) u_request_sync (
    .clk   (clk),
    .reset (reset),
    .d     (request),
    .q     (request_sync)
  );

  assign start = request_sync & ~engaged;

  // REQUEST CAPTURE
  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (test_mode),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    access_address <= request_address;
    access_write   <= request_write;
    access_wdata   <= request_wdata;
  end

  // HANDSHAKE
  // A core reset clears the handshake while the request may still be high, so the
  // access is taken again, on reset values, once the reset ends.
  always_ff @(posedge clk) begin
    running <= ~reset;
    if (reset) begin
      engaged      <= 1'b0;
      acknowledge  <= 1'b0;
      access_valid <= 1'b0;
    end else begin
      access_valid <= start;
      if (start) begin
        engaged <= 1'b1;
      end
      if (response_valid) begin
        acknowledge <= 1'b1;
      end
      if (acknowledge && !request_sync) begin
        acknowledge <= 1'b0;
        engaged     <= 1'b0;
      end
    end
  end

endmodule
