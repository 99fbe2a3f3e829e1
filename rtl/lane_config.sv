// Lane configuration registers: constellation table, pre-emphasis taps and status read-back.
module lane_config (
  input  logic               clk,
  input  logic               reset,
  input  logic               test_mode,
  input  logic               access_valid,     // from the cfg_* input flops
  input  logic               access_write,
  input  logic [6:0]         access_address,   // word offset in the lane window
  input  logic [31:0]        access_wdata,
  input  logic [15:0]        underruns,
  input  logic [8:0]         level,
  output logic               underrun_clear,
  output logic [32*24-1:0]   table_entries,    // entry k = {Q, I} at [24k+23:24k]
  output logic [3*12-1:0]    taps,             // TAP0 [11:0], TAP1 [23:12], TAP2 [35:24]
  output logic [31:0]        cfg_rdata
);

  localparam int TABLE_SIZE = 32;
  localparam int TAP_COUNT = 3;
  localparam logic [6:0] TAP_ADDRESS = 7'd32;
  localparam logic [6:0] UNDERRUNS_ADDRESS = 7'd36;
  localparam logic [6:0] LEVEL_ADDRESS = 7'd37;
  localparam logic [3*12-1:0] TAP_RESET = {12'd0, 12'd1024, 12'd0};

  logic        write;
  logic [11:0] table_i [TABLE_SIZE];
  logic [11:0] table_q [TABLE_SIZE];
  logic [11:0] tap [TAP_COUNT];
  logic [27:0] read_value;
  logic [27:0] read_data;                     // bits 31 to 28 of every register are reserved

  assign write = access_valid && access_write;
  assign underrun_clear = write && access_address == UNDERRUNS_ADDRESS;

  // CONSTELLATION TABLE
  // Each entry has its own clock gate, opened by a write to that entry and
  // during reset, so the entry flops need no load enable.
  for (genvar k = 0; k < TABLE_SIZE; k++) begin : g_table
    logic        entry_clock;
    logic [11:0] entry_i;
    logic [11:0] entry_q;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (reset || (write && access_address == 7'(k))),
      .test_enable (test_mode),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      if (reset) begin
        entry_i <= '0;
        entry_q <= '0;
      end else begin
        entry_i <= access_wdata[11:0];
        entry_q <= access_wdata[27:16];
      end
    end

    assign table_i[k] = entry_i;
    assign table_q[k] = entry_q;
    assign table_entries[24*k +: 24] = {entry_q, entry_i};
  end

  // PRE-EMPHASIS TAPS
  for (genvar k = 0; k < TAP_COUNT; k++) begin : g_tap
    logic        tap_clock;
    logic [11:0] tap_value;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (reset || (write && access_address == TAP_ADDRESS + 7'(k))),
      .test_enable (test_mode),
      .gated_clk   (tap_clock)
    );

    always_ff @(posedge tap_clock) begin
      if (reset) begin
        tap_value <= TAP_RESET[12*k +: 12];
      end else begin
        tap_value <= access_wdata[11:0];
      end
    end

    assign tap[k] = tap_value;
    assign taps[12*k +: 12] = tap_value;
  end

  // READ-BACK
  always_comb begin
    read_value = '0;
    if (access_address < 7'(TABLE_SIZE)) begin
      read_value = {table_q[access_address[4:0]], 4'd0, table_i[access_address[4:0]]};
    end else if (access_address == TAP_ADDRESS) begin
      read_value[11:0] = tap[0];
    end else if (access_address == TAP_ADDRESS + 7'd1) begin
      read_value[11:0] = tap[1];
    end else if (access_address == TAP_ADDRESS + 7'd2) begin
      read_value[11:0] = tap[2];
    end else if (access_address == UNDERRUNS_ADDRESS) begin
      read_value[15:0] = underruns;
    end else if (access_address == LEVEL_ADDRESS) begin
      read_value[8:0] = level;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_data <= '0;
    end else if (access_valid && !access_write) begin
      read_data <= read_value;
    end
  end

  assign cfg_rdata = {4'd0, read_data};

endmodule
