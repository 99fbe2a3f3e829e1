// Framing partition: two stream framers, their configuration and the 2x4 crossbar to the lanes.
module framing (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] s0_axis_tdata,
  input  logic        s0_axis_tvalid,
  input  logic        s0_axis_tlast,
  output logic        s0_axis_tready,
  input  logic [63:0] s1_axis_tdata,
  input  logic        s1_axis_tvalid,
  input  logic        s1_axis_tlast,
  output logic        s1_axis_tready,
  output logic        xbar0_valid,
  output logic [63:0] xbar0_data,
  input  logic        xbar0_ready,
  output logic        xbar1_valid,
  output logic [63:0] xbar1_data,
  input  logic        xbar1_ready,
  output logic        xbar2_valid,
  output logic [63:0] xbar2_data,
  input  logic        xbar2_ready,
  output logic        xbar3_valid,
  output logic [63:0] xbar3_data,
  input  logic        xbar3_ready,
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [6:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,
  input  logic        cfg_enable,
  input  logic        cfg_swap,
  output logic        status_idle,
  output logic [1:0]  status_geometry_ok,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [5:0]  scan_in,
  output logic [5:0]  scan_out
);

  logic             reset;
  logic             enable;
  logic             swap;
  logic [3:0]       lane_ready;

  logic [1:0][2:0]  symbol_bits;
  logic [1:0][7:0]  header_words;
  logic [1:0][7:0]  payload_words;
  logic [1:0][7:0]  pilot_period;
  logic [1:0][7:0]  pilot_words;
  logic [1:0][31:0] header_pattern;
  logic [1:0][15:0] fill_timeout;
  logic [1:0][7:0]  payload_read_words;
  logic [1:0]       geometry_legal;

  logic [1:0]       frame_event;
  logic [1:0]       fill_event;
  logic [1:0]       padded_event;
  logic [1:0]       truncated_event;
  logic [1:0]       stream_idle;

  logic [1:0]       word_valid;
  logic [1:0]       word_polarization;
  logic [1:0][63:0] word_data;
  logic [3:0]       lane_valid;
  logic [3:0][63:0] lane_data;

  logic [1:0][63:0] axis_tdata;
  logic [1:0]       axis_tvalid;
  logic [1:0]       axis_tlast;
  logic [1:0]       axis_tready;

  // RESET RETIMING
  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  // CONTROL INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      enable <= 1'b0;
      swap   <= 1'b0;
    end else begin
      enable <= cfg_enable;
      swap   <= cfg_swap;
    end
  end

  // CONFIGURATION
  framing_config u_config (
    .clk             (clk),
    .reset           (reset),
    .test_mode       (test_mode),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rdata       (cfg_rdata),
    .symbol_bits     (symbol_bits),
    .header_words    (header_words),
    .payload_words   (payload_words),
    .pilot_period    (pilot_period),
    .pilot_words     (pilot_words),
    .header_pattern  (header_pattern),
    .fill_timeout    (fill_timeout),
    .frame_event     (frame_event),
    .fill_event      (fill_event),
    .padded_event    (padded_event),
    .truncated_event (truncated_event)
  );

  // STREAMS
  assign axis_tdata[0] = s0_axis_tdata;
  assign axis_tvalid[0] = s0_axis_tvalid;
  assign axis_tlast[0] = s0_axis_tlast;
  assign s0_axis_tready = axis_tready[0];
  assign axis_tdata[1] = s1_axis_tdata;
  assign axis_tvalid[1] = s1_axis_tvalid;
  assign axis_tlast[1] = s1_axis_tlast;
  assign s1_axis_tready = axis_tready[1];

  for (genvar s = 0; s < 2; s++) begin : g_stream
    framing_geometry u_geometry (
      .clk                (clk),
      .reset              (reset),
      .symbol_bits        (symbol_bits[s]),
      .header_words       (header_words[s]),
      .payload_words      (payload_words[s]),
      .pilot_period       (pilot_period[s]),
      .pilot_words        (pilot_words[s]),
      .legal              (geometry_legal[s]),
      .payload_read_words (payload_read_words[s])
    );

    framing_stream #(
      .STREAM (1'(s))
    ) u_stream (
      .clk                (clk),
      .reset              (reset),
      .axis_tdata         (axis_tdata[s]),
      .axis_tvalid        (axis_tvalid[s]),
      .axis_tlast         (axis_tlast[s]),
      .axis_tready        (axis_tready[s]),
      .enable             (enable),
      .swap               (swap),
      .geometry_legal     (geometry_legal[s]),
      .payload_read_words (payload_read_words[s]),
      .symbol_bits        (symbol_bits[s]),
      .header_words       (header_words[s]),
      .payload_words      (payload_words[s]),
      .pilot_period       (pilot_period[s]),
      .pilot_words        (pilot_words[s]),
      .header_pattern     (header_pattern[s]),
      .fill_timeout       (fill_timeout[s]),
      .lane_ready         (lane_ready),
      .word_valid         (word_valid[s]),
      .word_polarization  (word_polarization[s]),
      .word_data          (word_data[s]),
      .frame_event        (frame_event[s]),
      .fill_event         (fill_event[s]),
      .padded_event       (padded_event[s]),
      .truncated_event    (truncated_event[s]),
      .idle               (stream_idle[s])
    );
  end

  // CROSSBAR
  framing_crossbar u_crossbar (
    .clk               (clk),
    .reset             (reset),
    .swap              (swap),
    .lane_ready_in     ({xbar3_ready, xbar2_ready, xbar1_ready, xbar0_ready}),
    .lane_ready        (lane_ready),
    .word_valid        (word_valid),
    .word_polarization (word_polarization),
    .word_data         (word_data),
    .lane_valid        (lane_valid),
    .lane_data         (lane_data)
  );

  assign xbar0_valid = lane_valid[0];
  assign xbar1_valid = lane_valid[1];
  assign xbar2_valid = lane_valid[2];
  assign xbar3_valid = lane_valid[3];
  assign xbar0_data = lane_data[0];
  assign xbar1_data = lane_data[1];
  assign xbar2_data = lane_data[2];
  assign xbar3_data = lane_data[3];

  // STATUS
  always_ff @(posedge clk) begin
    if (reset) begin
      status_idle <= 1'b1;
    end else begin
      status_idle <= &stream_idle && lane_valid == '0;
    end
  end

  assign status_geometry_ok = geometry_legal;

  // SCAN
  // Chains are stitched after synthesis, so the outputs are tied off here.
  assign scan_out = '0;

endmodule
