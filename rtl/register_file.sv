// Control and status registers, and the configuration bus to the partitions.
module register_file (
  input  logic            clk,
  input  logic            reset,
  input  logic            test_mode,

  // one access at a time from the bridge
  input  logic            access_valid,
  input  logic [9:0]      access_address,   // word address, byte address [11:2]
  input  logic            access_write,
  input  logic [31:0]     access_wdata,
  output logic            response_valid,
  output logic [31:0]     response_rdata,   // held until the next response
  output logic            response_error,

  // control and status
  output logic            ctrl_enable,
  output logic            ctrl_swap,
  input  logic            framing_idle,
  input  logic [3:0]      lane_idle,
  input  logic [1:0]      geometry_ok,

  // configuration bus
  output logic            framing_cfg_valid,
  output logic [3:0]      lane_cfg_valid,
  output logic            cfg_write,
  output logic [6:0]      cfg_address,
  output logic [31:0]     cfg_wdata,
  input  logic [31:0]     framing_cfg_rdata,
  input  logic [3:0][31:0] lane_cfg_rdata
);

  // Partition read data is valid from the second cycle after the partition's input
  // register takes cfg_valid. It is captured one cycle later than that for margin.
  localparam int READ_WAIT = 4;

  logic [2:0] status;                   // GEOMETRY1_OK, GEOMETRY0_OK, IDLE
  logic [3:0] idle_cycles;

  // STATUS
  // The last lane word can sit between the framing output register and a lane's FIFO for
  // two cycles in which both partitions report idle, so IDLE needs eight idle cycles in a row.
  always_ff @(posedge clk) begin
    if (reset) begin
      idle_cycles <= 4'd8;
    end else if (!(framing_idle & (&lane_idle))) begin
      idle_cycles <= 4'd0;
    end else if (!idle_cycles[3]) begin
      idle_cycles <= idle_cycles + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      status <= 3'b001;
    end else begin
      status <= {geometry_ok, idle_cycles[3] & framing_idle & (&lane_idle)};
    end
  end

  // ADDRESS DECODE
  logic       in_framing;
  logic       in_lane;
  logic [3:0] stream_word;
  logic [5:0] lane_word;
  logic       framing_config;
  logic       framing_counter;
  logic       lane_config;
  logic       lane_counter;
  logic       lane_level;
  logic [3:0] lane_select;

  assign in_framing  = access_address[9:5] == 5'b00010;
  assign in_lane     = access_address[9:8] == 2'b01;
  assign stream_word = access_address[3:0];
  assign lane_word   = access_address[5:0];

  assign framing_config  = stream_word <= 4'd6;
  assign framing_counter = stream_word[3:2] == 2'b10;
  assign lane_config     = lane_word <= 6'd34;
  assign lane_counter    = lane_word == 6'd36;
  assign lane_level      = lane_word == 6'd37;

  always_comb begin
    lane_select = '0;
    lane_select[access_address[7:6]] = in_lane & (lane_config | lane_counter | lane_level);
  end

  // DECODED ACCESS AND SHARED BUS REGISTERS
  logic decode_clk;
  logic target_ctrl;
  logic target_status;
  logic target_framing;
  logic [3:0] target_lane;
  logic config_register;
  logic read_only;

  clock_gate u_decode_gate (
    .clk         (clk),
    .enable      (access_valid | reset),
    .test_enable (test_mode),
    .gated_clk   (decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    if (reset) begin
      target_ctrl     <= 1'b0;
      target_status   <= 1'b0;
      target_framing  <= 1'b0;
      target_lane     <= '0;
      config_register <= 1'b0;
      read_only       <= 1'b0;
      cfg_write       <= 1'b0;
      cfg_address     <= '0;
      cfg_wdata       <= '0;
    end else begin
      target_ctrl     <= access_address == 10'h004;
      target_status   <= access_address == 10'h005;
      target_framing  <= in_framing & (framing_config | framing_counter);
      target_lane     <= lane_select;
      config_register <= (in_framing & framing_config) | (in_lane & lane_config);
      read_only       <= (access_address == 10'h005) | (in_lane & lane_level);
      cfg_write       <= access_write;
      cfg_address     <= in_framing ? {2'b00, access_address[4:0]} : {1'b0, access_address[5:0]};
      cfg_wdata       <= access_wdata;
    end
  end

  // REFUSAL CHECK
  logic config_open;
  logic register_present;
  logic ctrl_refused;
  logic refused;

  assign config_open      = ~ctrl_enable & status[0];
  assign register_present = target_ctrl | target_status | target_framing | (|target_lane);

  assign ctrl_refused = target_ctrl & cfg_write &
                        ((cfg_wdata[0] & ~(&status[2:1])) |
                         ((cfg_wdata[1] ^ ctrl_swap) & ~config_open));

  assign refused = ~register_present |
                   (cfg_write & read_only) |
                   (cfg_write & config_register & ~config_open) |
                   ctrl_refused;

  // ISSUE
  logic [READ_WAIT:0] stage;            // stage[0]: decoded, stage[1]: issued
  logic               refused_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage             <= '0;
      framing_cfg_valid <= 1'b0;
      lane_cfg_valid    <= '0;
      ctrl_enable       <= 1'b0;
      ctrl_swap         <= 1'b0;
      refused_q         <= 1'b0;
      response_valid    <= 1'b0;
    end else begin
      stage             <= {stage[READ_WAIT-1:0], access_valid};
      framing_cfg_valid <= stage[0] & target_framing & ~refused;
      lane_cfg_valid    <= {4{stage[0] & ~refused}} & target_lane;
      if (stage[0]) begin
        refused_q <= refused;
      end
      if (stage[0] && target_ctrl && cfg_write && !refused) begin
        ctrl_enable <= cfg_wdata[0];
        ctrl_swap   <= cfg_wdata[1];
      end
      response_valid <= stage[READ_WAIT];
    end
  end

  // READ CAPTURE
  logic        response_clk;
  logic [31:0] read_data;

  always_comb begin
    read_data = ({32{target_ctrl}} & {30'b0, ctrl_swap, ctrl_enable}) |
                ({32{target_status}} & {29'b0, status}) |
                ({32{target_framing}} & framing_cfg_rdata);
    for (int n = 0; n < 4; n++) begin
      read_data = read_data | ({32{target_lane[n]}} & lane_cfg_rdata[n]);
    end
  end

  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (stage[READ_WAIT]),
    .test_enable (test_mode),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_rdata <= refused_q ? 32'b0 : read_data;
    response_error <= refused_q;
  end

endmodule
