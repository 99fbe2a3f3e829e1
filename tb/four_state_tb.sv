// Four-state reset testbench: control outputs of the top and its partitions after minimum resets.
`timescale 1ns/1ps

module four_state_tb #(
  parameter int CORE_RESET_EDGES = 8,      // minimum rst_n length
  parameter int CORE_RESET_PCLK_EDGES = 2, // and with presetn asserted together, in pclk edges
  parameter int APB_RESET_EDGES = 4        // minimum presetn length
);

  localparam realtime CLK_PERIOD = 0.9259;
  localparam realtime PCLK_PERIOD = 10.0;
  localparam realtime PCLK_START = 2.7;    // pclk's first edge, unrelated to clk
  localparam int IDLE_CYCLES = 200;
  localparam int APB_TIMEOUT_EDGES = 32;

  // PORTS
  // Every input starts unknown. The resets, valids, selects and test controls are driven from
  // the moment the resets fall; data, addresses and scan inputs stay unknown outside a transfer.
  logic         clk = 1'bx;
  logic         rst_n = 1'bx;
  logic         pclk = 1'bx;
  logic         presetn = 1'bx;
  logic [63:0]  s0_axis_tdata = 'x;
  logic         s0_axis_tvalid = 1'bx;
  logic         s0_axis_tlast = 1'bx;
  logic         s0_axis_tready;
  logic [63:0]  s1_axis_tdata = 'x;
  logic         s1_axis_tvalid = 1'bx;
  logic         s1_axis_tlast = 1'bx;
  logic         s1_axis_tready;
  logic [191:0] dac_data;
  logic [3:0]   dac_valid;
  logic [3:0]   dac_frame;
  logic [11:0]  apb_paddr = 'x;
  logic         apb_psel = 1'bx;
  logic         apb_penable = 1'bx;
  logic         apb_pwrite = 1'bx;
  logic [31:0]  apb_pwdata = 'x;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en = 1'bx;
  logic         test_mode = 1'bx;
  logic [41:0]  scan_in = 'x;
  logic [41:0]  scan_out;

  modulator dut (.*);

  // CLOCKS
  bit clocks_running;

  initial begin
    wait (clocks_running);
    clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  initial begin
    wait (clocks_running);
    #(PCLK_START);
    pclk = 1'b0;
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  // CHECKS
  int failures;
  bit reported [string];

  // Only the first fault of each signal is reported; all are counted.
  function automatic void fail(string name, string text);
    if (!reported.exists(name)) begin
      reported[name] = 1'b1;
      $error("four-state: %s", text);
    end
    failures++;
  endfunction

  function automatic void expect_known(string name, logic [3:0] value, string when);
    if ($isunknown(value)) begin
      fail(name, $sformatf("%s is unknown (%b) %s", name, value, when));
    end
  endfunction

  function automatic void expect_low(string name, logic value, string when);
    if (value !== 1'b0) begin
      fail({name, " in reset"}, $sformatf("%s is %b, not 0, %s", name, value, when));
    end
  endfunction

`define LANE_OUTPUTS(n, when) \
    expect_known($sformatf("u_lane%0d.in_ready", n), dut.u_lane``n.in_ready, when); \
    expect_known($sformatf("u_lane%0d.align_marker", n), dut.u_lane``n.align_marker, when); \
    expect_known($sformatf("u_lane%0d.out_valid", n), dut.u_lane``n.out_valid, when); \
    expect_known($sformatf("u_lane%0d.out_frame", n), dut.u_lane``n.out_frame, when); \
    expect_known($sformatf("u_lane%0d.status_idle", n), dut.u_lane``n.status_idle, when);

  function automatic void check_core_outputs(string when);
    expect_known("s0_axis_tready", s0_axis_tready, when);
    expect_known("s1_axis_tready", s1_axis_tready, when);
    expect_known("dac_valid", dac_valid, when);
    expect_known("dac_frame", dac_frame, when);
    expect_known("u_framing.s0_axis_tready", dut.u_framing.s0_axis_tready, when);
    expect_known("u_framing.s1_axis_tready", dut.u_framing.s1_axis_tready, when);
    expect_known("u_framing.xbar_valid", {dut.u_framing.xbar3_valid, dut.u_framing.xbar2_valid,
                                          dut.u_framing.xbar1_valid, dut.u_framing.xbar0_valid}, when);
    expect_known("u_framing.status_idle", dut.u_framing.status_idle, when);
    expect_known("u_framing.status_geometry_ok", dut.u_framing.status_geometry_ok, when);
    `LANE_OUTPUTS(0, when)
    `LANE_OUTPUTS(1, when)
    `LANE_OUTPUTS(2, when)
    `LANE_OUTPUTS(3, when)
  endfunction

  function automatic void check_apb_outputs(string when);
    expect_known("apb_pready", apb_pready, when);
    expect_known("apb_pslverr", apb_pslverr, when);
  endfunction

  // The stream ports close as rst_n falls, and the APB port as presetn falls, so these hold in
  // reset too. Every control output must be known from the edge after its reset rises.
  bit core_reset_seen;
  bit apb_reset_seen;
  bit core_released;
  bit apb_released;
  int core_cycles_after_reset;
  int pclk_cycles_after_reset;

  always @(negedge clk) begin
    if (core_reset_seen && !core_released) begin
      expect_low("s0_axis_tready", s0_axis_tready, "while rst_n is low");
      expect_low("s1_axis_tready", s1_axis_tready, "while rst_n is low");
    end
    if (core_released) begin
      core_cycles_after_reset++;
      check_core_outputs($sformatf("%0d clk cycles after rst_n rose", core_cycles_after_reset));
    end
  end

  always @(negedge pclk) begin
    if (apb_reset_seen && !apb_released) begin
      expect_low("apb_pready", apb_pready, "while presetn is low");
      expect_low("apb_pslverr", apb_pslverr, "while presetn is low");
    end
    if (apb_released) begin
      pclk_cycles_after_reset++;
      check_apb_outputs($sformatf("%0d pclk cycles after presetn rose", pclk_cycles_after_reset));
    end
  end

  // APB READ
  task automatic apb_read(string name, logic [11:0] address, logic [31:0] expected);
    int waited;
    @(posedge pclk);
    #1;
    apb_paddr = address;
    apb_pwrite = 1'b0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    waited = 0;
    @(negedge pclk);
    while (apb_pready !== 1'b1 && waited < APB_TIMEOUT_EDGES) begin
      @(negedge pclk);
      waited++;
    end
    if (apb_pready !== 1'b1) begin
      fail(name, $sformatf("the read of %s did not complete in %0d pclk cycles", name, APB_TIMEOUT_EDGES));
    end else if (apb_pslverr !== 1'b0 || apb_prdata !== expected) begin
      fail(name, $sformatf("the read of %s gave %h with pslverr %b, not %h", name, apb_prdata, apb_pslverr,
                     expected));
    end
    @(posedge pclk);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_paddr = 'x;
    apb_pwrite = 1'bx;
  endtask

  // SEQUENCE
  initial begin
    #2;
    rst_n = 1'b0;
    presetn = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    s0_axis_tvalid = 1'b0;
    s1_axis_tvalid = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    clocks_running = 1'b1;
    #0.01;
    expect_low("s0_axis_tready", s0_axis_tready, "as rst_n falls");
    expect_low("s1_axis_tready", s1_axis_tready, "as rst_n falls");
    expect_low("apb_pready", apb_pready, "as presetn falls");
    expect_low("apb_pslverr", apb_pslverr, "as presetn falls");
    core_reset_seen = 1'b1;
    apb_reset_seen = 1'b1;

    fork
      begin
        fork
          repeat (CORE_RESET_EDGES) @(posedge clk);
          repeat (CORE_RESET_PCLK_EDGES) @(posedge pclk);
        join
        @(negedge clk);
        rst_n = 1'b1;
        core_released = 1'b1;
      end
      begin
        repeat (APB_RESET_EDGES) @(posedge pclk);
        @(negedge pclk);
        presetn = 1'b1;
        apb_released = 1'b1;
      end
    join

    // One access on each side of the bridge.
    apb_read("ID", 12'h000, 32'h4B4D_0100);
    apb_read("STATUS", 12'h014, 32'h0000_0007);

    while (core_cycles_after_reset < IDLE_CYCLES) begin
      @(negedge clk);
    end

    if (failures > 0) begin
      $error("four-state: FAIL, %0d unknown or wrong values", failures);
    end else begin
      $display("four-state: PASS, %0d clk and %0d pclk cycles checked after reset",
               core_cycles_after_reset, pclk_cycles_after_reset);
    end
    $finish;
  end

endmodule
