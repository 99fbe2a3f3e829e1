// One stream of the framing partition, from its AXI4-Stream input to the word that waits for its lane.
module framing_stream #(
  parameter logic STREAM = 1'b0
) (
  input  logic        clk,
  input  logic        reset,
  input  logic [63:0] axis_tdata,
  input  logic        axis_tvalid,
  input  logic        axis_tlast,
  output logic        axis_tready,
  input  logic        enable,
  input  logic        swap,
  input  logic        geometry_legal,
  input  logic [7:0]  payload_read_words,
  input  logic [2:0]  symbol_bits,
  input  logic [7:0]  header_words,
  input  logic [7:0]  payload_words,
  input  logic [7:0]  pilot_period,
  input  logic [7:0]  pilot_words,
  input  logic [31:0] header_pattern,
  input  logic [15:0] fill_timeout,
  input  logic [3:0]  lane_ready,
  output logic        word_valid,
  output logic        word_polarization,
  output logic [63:0] word_data,
  output logic        frame_event,
  output logic        fill_event,
  output logic        padded_event,
  output logic        truncated_event,
  output logic        idle
);

  logic        write_enable;
  logic [7:0]  write_address;
  logic [63:0] write_data;
  logic [8:0]  write_pointer;
  logic [8:0]  occupancy;
  logic        end_available;
  logic [8:0]  end_pointer;
  logic        end_pop;
  logic [8:0]  read_pointer;
  logic        read_enable;
  logic [63:0] read_data;

  logic        payload_ready;
  logic        payload_padded;
  logic        payload_truncated;
  logic        packet_start;
  logic        frame_start;

  logic        queue_valid;
  logic        queue_last;
  logic [63:0] queue_data;
  logic        queue_pop;

  logic        window_ready;
  logic        payload_step;
  logic        advance;
  logic [39:0] symbols;

  framing_ingress u_ingress (
    .clk           (clk),
    .reset         (reset),
    .axis_tdata    (axis_tdata),
    .axis_tvalid   (axis_tvalid),
    .axis_tlast    (axis_tlast),
    .axis_tready   (axis_tready),
    .read_pointer  (read_pointer),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_pointer (write_pointer),
    .occupancy     (occupancy),
    .end_available (end_available),
    .end_pointer   (end_pointer),
    .end_pop       (end_pop)
  );

  framing_buffer u_buffer (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable),
    .read_address  (read_pointer[7:0]),
    .read_data     (read_data)
  );

  framing_reader u_reader (
    .clk                (clk),
    .reset              (reset),
    .payload_read_words (payload_read_words),
    .packet_start       (packet_start),
    .payload_ready      (payload_ready),
    .payload_padded     (payload_padded),
    .payload_truncated  (payload_truncated),
    .write_pointer      (write_pointer),
    .occupancy          (occupancy),
    .end_available      (end_available),
    .end_pointer        (end_pointer),
    .end_pop            (end_pop),
    .read_pointer       (read_pointer),
    .read_enable        (read_enable),
    .read_data          (read_data),
    .queue_valid        (queue_valid),
    .queue_last         (queue_last),
    .queue_data         (queue_data),
    .queue_pop          (queue_pop)
  );

  framing_gearbox u_gearbox (
    .clk         (clk),
    .reset       (reset),
    .symbol_bits (symbol_bits),
    .frame_start (frame_start),
    .advance     (advance),
    .step        (payload_step),
    .ready       (window_ready),
    .queue_valid (queue_valid),
    .queue_last  (queue_last),
    .queue_data  (queue_data),
    .queue_pop   (queue_pop),
    .symbols     (symbols)
  );

  framing_builder #(
    .STREAM (STREAM)
  ) u_builder (
    .clk               (clk),
    .reset             (reset),
    .enable            (enable),
    .swap              (swap),
    .geometry_legal    (geometry_legal),
    .header_words      (header_words),
    .payload_words     (payload_words),
    .pilot_period      (pilot_period),
    .pilot_words       (pilot_words),
    .header_pattern    (header_pattern),
    .fill_timeout      (fill_timeout),
    .payload_ready     (payload_ready),
    .payload_padded    (payload_padded),
    .payload_truncated (payload_truncated),
    .packet_start      (packet_start),
    .frame_start       (frame_start),
    .window_ready      (window_ready),
    .symbols           (symbols),
    .payload_step      (payload_step),
    .advance           (advance),
    .lane_ready        (lane_ready),
    .word_valid        (word_valid),
    .word_polarization (word_polarization),
    .word_data         (word_data),
    .frame_event       (frame_event),
    .fill_event        (fill_event),
    .padded_event      (padded_event),
    .truncated_event   (truncated_event),
    .idle              (idle)
  );

endmodule
