// Gearbox window properties of one framing stream that make a2's window term exact.
module framing_term_checker (
  input  logic       clk,
  input  logic       reset,
  input  logic [1:0] loaded,            // words in the gearbox window
  input  logic       available,         // a queue or zero-fill word can load
  input  logic       prime,
  input  logic       packet_payload     // payload slot of a packet frame
);

  logic initial_cycle = 1'b1;

  always_ff @(posedge clk) begin
    initial_cycle <= 1'b0;
  end

  // RESET AT START
  always_comb begin
    if (initial_cycle) begin
      assume (reset);
    end
  end

  // WINDOW TERM
  // prime_window covers the term without available, and payload_window a
  // payload step taken on the term in place of a full window.
  always_comb begin
    if (!initial_cycle) begin
      prime_window: assert (!(prime && loaded == 2'd1 && !available));
      payload_window: assert (!(packet_payload && loaded == 2'd1 && available));
    end
  end

  // SUPPORTING INVARIANTS
  always_comb begin
    if (!initial_cycle) begin
      window_size: assert (loaded != 2'd3);
      payload_full: assert (!(packet_payload && loaded != 2'd2));
    end
  end

endmodule

// Bound into the builder so that its state names resolve there. The gearbox
// is reached by an upward reference through framing_stream.
bind framing_builder framing_term_checker u_term_checker (
  .clk            (clk),
  .reset          (reset),
  .loaded         (u_gearbox.loaded),
  .available      (u_gearbox.available),
  .prime          (state == BUILD_PRIME),
  .packet_payload (state == BUILD_PAYLOAD && !frame_fill)
);
