// Top level of the modulator: framing, four lanes, the APB bridge and registers, alignment and DAC registers.
module modulator (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // frame inputs
  input  logic [63:0]  s0_axis_tdata,
  input  logic         s0_axis_tvalid,
  input  logic         s0_axis_tlast,
  output logic         s0_axis_tready,
  input  logic [63:0]  s1_axis_tdata,
  input  logic         s1_axis_tvalid,
  input  logic         s1_axis_tlast,
  output logic         s1_axis_tready,

  // DAC samples
  output logic [191:0] dac_data,
  output logic [3:0]   dac_valid,
  output logic [3:0]   dac_frame,

  // APB
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [41:0]  scan_in,
  output logic [41:0]  scan_out
);

  // CORE RESET
  logic core_reset_n;                   // synchronized, to every partition
  logic core_reset;                     // retimed again, as inside each partition

  reset_synchronizer #(.STAGES(2)) u_core_reset_sync (
    .clk           (clk),
    .async_reset_n (rst_n),
    .sync_reset_n  (core_reset_n)
  );

  always_ff @(posedge clk) begin
    core_reset <= ~core_reset_n;
  end

  // APB RESET
  logic apb_reset_n;
  logic apb_reset;

  reset_synchronizer #(.STAGES(2)) u_apb_reset_sync (
    .clk           (pclk),
    .async_reset_n (presetn),
    .sync_reset_n  (apb_reset_n)
  );

  always_ff @(posedge pclk) begin
    apb_reset <= ~apb_reset_n;
  end

  // PORT GATES
  // Each gate closes as soon as its reset pin falls and opens at the edge at which the
  // retimed reset behind the port releases. It is built from the same synchronizer
  // as that reset, so that the two can never release one edge apart.
  logic stream_port_open;
  logic apb_port_open;
  logic framing_s0_tready;
  logic framing_s1_tready;
  logic bridge_ready;
  logic bridge_error;

  assign stream_port_open = core_reset_n & ~core_reset;
  assign apb_port_open    = apb_reset_n & ~apb_reset;

  assign s0_axis_tready = framing_s0_tready & stream_port_open;
  assign s1_axis_tready = framing_s1_tready & stream_port_open;
  assign apb_pready     = bridge_ready & apb_port_open;
  assign apb_pslverr    = bridge_error & apb_port_open;

  // APB BRIDGE
  logic        request;
  logic [9:0]  request_address;
  logic        request_write;
  logic [31:0] request_wdata;
  logic        acknowledge;
  logic        engaged;
  logic        core_running;
  logic [31:0] response_rdata;
  logic        response_error;

  apb_bridge u_apb_bridge (
    .pclk            (pclk),
    .reset           (apb_reset),
    .test_mode       (test_mode),
    .rst_n           (rst_n),
    .paddr           (apb_paddr),
    .psel            (apb_psel),
    .penable         (apb_penable),
    .pwrite          (apb_pwrite),
    .pwdata          (apb_pwdata),
    .prdata          (apb_prdata),
    .ready           (bridge_ready),
    .error           (bridge_error),
    .request         (request),
    .request_address (request_address),
    .request_write   (request_write),
    .request_wdata   (request_wdata),
    .acknowledge     (acknowledge),
    .engaged         (engaged),
    .core_running    (core_running),
    .response_rdata  (response_rdata),
    .response_error  (response_error)
  );

  logic        access_valid;
  logic [9:0]  access_address;
  logic        access_write;
  logic [31:0] access_wdata;
  logic        response_valid;

  bridge_core u_bridge_core (
    .clk             (clk),
    .reset           (core_reset),
    .test_mode       (test_mode),
    .request         (request),
    .request_address (request_address),
    .request_write   (request_write),
    .request_wdata   (request_wdata),
    .acknowledge     (acknowledge),
    .engaged         (engaged),
    .running         (core_running),
    .access_valid    (access_valid),
    .access_address  (access_address),
    .access_write    (access_write),
    .access_wdata    (access_wdata),
    .response_valid  (response_valid)
  );

  // REGISTER FILE
  logic             ctrl_enable;
  logic             ctrl_swap;
  logic             framing_idle;
  logic [3:0]       lane_idle;
  logic [1:0]       geometry_ok;
  logic             framing_cfg_valid;
  logic [3:0]       lane_cfg_valid;
  logic             cfg_write;
  logic [6:0]       cfg_address;
  logic [31:0]      cfg_wdata;
  logic [31:0]      framing_cfg_rdata;
  logic [3:0][31:0] lane_cfg_rdata;

  register_file u_register_file (
    .clk               (clk),
    .reset             (core_reset),
    .test_mode         (test_mode),
    .access_valid      (access_valid),
    .access_address    (access_address),
    .access_write      (access_write),
    .access_wdata      (access_wdata),
    .response_valid    (response_valid),
    .response_rdata    (response_rdata),
    .response_error    (response_error),
    .ctrl_enable       (ctrl_enable),
    .ctrl_swap         (ctrl_swap),
    .framing_idle      (framing_idle),
    .lane_idle         (lane_idle),
    .geometry_ok       (geometry_ok),
    .framing_cfg_valid (framing_cfg_valid),
    .lane_cfg_valid    (lane_cfg_valid),
    .cfg_write         (cfg_write),
    .cfg_address       (cfg_address),
    .cfg_wdata         (cfg_wdata),
    .framing_cfg_rdata (framing_cfg_rdata),
    .lane_cfg_rdata    (lane_cfg_rdata)
  );

  // ALIGNMENT
  logic [3:0] align_marker;
  logic [1:0] carrier_release;

  alignment_controller u_alignment_controller (
    .clk             (clk),
    .reset           (core_reset),
    .lane_marker     (align_marker),
    .carrier_release (carrier_release)
  );

  // DAC REGISTERS
  logic [3:0][47:0] lane_out_data;
  logic [3:0]       lane_out_valid;
  logic [3:0]       lane_out_frame;

  dac_registers u_dac_registers (
    .clk        (clk),
    .reset      (core_reset),
    .lane_data  (lane_out_data),
    .lane_valid (lane_out_valid),
    .lane_frame (lane_out_frame),
    .dac_data   (dac_data),
    .dac_valid  (dac_valid),
    .dac_frame  (dac_frame)
  );

  // FRAMING PARTITION
  // The lane words run from framing's output registers straight to the lanes' input
  // registers, with no flop in the top.
  logic [3:0]       xbar_valid;
  logic [3:0][63:0] xbar_data;
  logic [3:0]       xbar_ready;

  framing u_framing (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .s0_axis_tdata      (s0_axis_tdata),
    .s0_axis_tvalid     (s0_axis_tvalid),
    .s0_axis_tlast      (s0_axis_tlast),
    .s0_axis_tready     (framing_s0_tready),
    .s1_axis_tdata      (s1_axis_tdata),
    .s1_axis_tvalid     (s1_axis_tvalid),
    .s1_axis_tlast      (s1_axis_tlast),
    .s1_axis_tready     (framing_s1_tready),
    .xbar0_valid        (xbar_valid[0]),
    .xbar0_data         (xbar_data[0]),
    .xbar0_ready        (xbar_ready[0]),
    .xbar1_valid        (xbar_valid[1]),
    .xbar1_data         (xbar_data[1]),
    .xbar1_ready        (xbar_ready[1]),
    .xbar2_valid        (xbar_valid[2]),
    .xbar2_data         (xbar_data[2]),
    .xbar2_ready        (xbar_ready[2]),
    .xbar3_valid        (xbar_valid[3]),
    .xbar3_data         (xbar_data[3]),
    .xbar3_ready        (xbar_ready[3]),
    .cfg_valid          (framing_cfg_valid),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_address),
    .cfg_wdata          (cfg_wdata),
    .cfg_rdata          (framing_cfg_rdata),
    .cfg_enable         (ctrl_enable),
    .cfg_swap           (ctrl_swap),
    .status_idle        (framing_idle),
    .status_geometry_ok (geometry_ok),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[37:32]),
    .scan_out           (scan_out[37:32])
  );

  // LANE PARTITIONS
  lane u_lane0 (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .in_valid      (xbar_valid[0]),
    .in_data       (xbar_data[0]),
    .in_ready      (xbar_ready[0]),
    .out_data      (lane_out_data[0]),
    .out_valid     (lane_out_valid[0]),
    .out_frame     (lane_out_frame[0]),
    .align_marker  (align_marker[0]),
    .align_release (carrier_release[0]),
    .cfg_valid     (lane_cfg_valid[0]),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_address),
    .cfg_wdata     (cfg_wdata),
    .cfg_rdata     (lane_cfg_rdata[0]),
    .status_idle   (lane_idle[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7:0]),
    .scan_out      (scan_out[7:0])
  );

  lane u_lane1 (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .in_valid      (xbar_valid[1]),
    .in_data       (xbar_data[1]),
    .in_ready      (xbar_ready[1]),
    .out_data      (lane_out_data[1]),
    .out_valid     (lane_out_valid[1]),
    .out_frame     (lane_out_frame[1]),
    .align_marker  (align_marker[1]),
    .align_release (carrier_release[0]),
    .cfg_valid     (lane_cfg_valid[1]),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_address),
    .cfg_wdata     (cfg_wdata),
    .cfg_rdata     (lane_cfg_rdata[1]),
    .status_idle   (lane_idle[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[15:8]),
    .scan_out      (scan_out[15:8])
  );

  lane u_lane2 (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .in_valid      (xbar_valid[2]),
    .in_data       (xbar_data[2]),
    .in_ready      (xbar_ready[2]),
    .out_data      (lane_out_data[2]),
    .out_valid     (lane_out_valid[2]),
    .out_frame     (lane_out_frame[2]),
    .align_marker  (align_marker[2]),
    .align_release (carrier_release[1]),
    .cfg_valid     (lane_cfg_valid[2]),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_address),
    .cfg_wdata     (cfg_wdata),
    .cfg_rdata     (lane_cfg_rdata[2]),
    .status_idle   (lane_idle[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[23:16]),
    .scan_out      (scan_out[23:16])
  );

  lane u_lane3 (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .in_valid      (xbar_valid[3]),
    .in_data       (xbar_data[3]),
    .in_ready      (xbar_ready[3]),
    .out_data      (lane_out_data[3]),
    .out_valid     (lane_out_valid[3]),
    .out_frame     (lane_out_frame[3]),
    .align_marker  (align_marker[3]),
    .align_release (carrier_release[1]),
    .cfg_valid     (lane_cfg_valid[3]),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_address),
    .cfg_wdata     (cfg_wdata),
    .cfg_rdata     (lane_cfg_rdata[3]),
    .status_idle   (lane_idle[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[31:24]),
    .scan_out      (scan_out[31:24])
  );

  // The top's own chains are stitched by the scan insertion step.
  assign scan_out[41:38] = '0;

endmodule
