// Lane partition: skew FIFO, frame alignment, configuration and sample datapath.
module lane #(
  parameter int SPAN = 10
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [63:0] in_data,
  output logic        in_ready,
  output logic [47:0] out_data,
  output logic        out_valid,
  output logic        out_frame,
  output logic        align_marker,
  input  logic        align_release,
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [6:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,
  output logic        status_idle,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // out_valid follows a symbol into lane_datapath by its latency (8 cycles).
  // The idle flag waits longer than that after the last symbol, so that it
  // does not rest on that latency.
  localparam int SETTLE_CYCLES = 15;

  logic        reset;
  logic        write_valid;
  logic [63:0] write_data;
  logic        release_flag;
  logic        access_valid;
  logic        access_write;
  logic [6:0]  access_address;
  logic [31:0] access_wdata;
  logic [8:0]  level;
  logic [63:0] read_word;
  logic        read_word_valid;
  logic        read_word_take;
  logic        lookahead_valid;
  logic        fifo_empty;
  logic        word_idle;
  logic        symbol_valid;
  logic [7:0]  symbol_slot;
  logic        underrun_clear;
  logic [15:0] underruns;
  logic [32*24-1:0] table_entries;
  logic [3*12-1:0]  taps;
  logic [3:0]  settle_count;

  // RESET RETIMING
  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  // INPUT REGISTERS
  // These flops have no reset, so a transfer in the first cycle after rst_n
  // rises reaches logic that has just left reset. Whatever they capture
  // during reset is dropped by the reset of the logic behind them.
  always_ff @(posedge clk) begin
    write_valid <= in_valid;
    release_flag <= align_release;
    access_valid <= cfg_valid;
    write_data <= in_data;
    access_write <= cfg_write;
    access_address <= cfg_addr;
    access_wdata <= cfg_wdata;
  end

  // SKEW FIFO
  lane_skew_fifo u_fifo (
    .clk             (clk),
    .reset           (reset),
    .write_valid     (write_valid),
    .write_data      (write_data),
    .in_ready        (in_ready),
    .level           (level),
    .read_word       (read_word),
    .read_word_valid (read_word_valid),
    .read_word_take  (read_word_take),
    .lookahead_valid (lookahead_valid),
    .empty           (fifo_empty)
  );

  lane_symbol_reader u_reader (
    .clk             (clk),
    .reset           (reset),
    .read_word       (read_word),
    .read_word_valid (read_word_valid),
    .read_word_take  (read_word_take),
    .lookahead_valid (lookahead_valid),
    .release_flag    (release_flag),
    .align_marker    (align_marker),
    .symbol_valid    (symbol_valid),
    .symbol_slot     (symbol_slot),
    .word_idle       (word_idle),
    .underrun_clear  (underrun_clear),
    .underruns       (underruns)
  );

  // CONFIGURATION
  lane_config u_config (
    .clk            (clk),
    .reset          (reset),
    .test_mode      (test_mode),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .underruns      (underruns),
    .level          (level),
    .underrun_clear (underrun_clear),
    .table_entries  (table_entries),
    .taps           (taps),
    .cfg_rdata      (cfg_rdata)
  );

  // SAMPLE DATAPATH
  lane_datapath #(
    .SPAN (SPAN)
  ) u_datapath (
    .clk           (clk),
    .reset         (reset),
    .symbol_valid  (symbol_valid),
    .symbol_slot   (symbol_slot),
    .table_entries (table_entries),
    .taps          (taps),
    .out_data      (out_data),
    .out_valid     (out_valid),
    .out_frame     (out_frame)
  );

  // IDLE STATUS
  always_ff @(posedge clk) begin
    if (reset) begin
      settle_count <= 4'(SETTLE_CYCLES);
      status_idle <= 1'b1;
    end else begin
      if (symbol_valid) begin
        settle_count <= '0;
      end else if (settle_count != 4'(SETTLE_CYCLES)) begin
        settle_count <= settle_count + 4'd1;
      end
      status_idle <= !write_valid && fifo_empty && word_idle && !symbol_valid
                     && settle_count == 4'(SETTLE_CYCLES) && !out_valid;
    end
  end

  // SCAN
  // Chains are stitched after placement, which replaces this tie.
  assign scan_out = '0;

endmodule
