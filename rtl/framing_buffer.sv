// Ingress buffer of 256 words in two register-file macros, word address bit 7 selecting the macro.
module framing_buffer (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [63:0] read_data      // macro output, valid in the cycle after read_enable
);

  logic [63:0] macro_data [2];
  logic        read_select;

  for (genvar m = 0; m < 2; m++) begin : g_macro
    sram_128x64 u_sram (
      .clk           (clk),
      .write_enable  (write_enable && write_address[7] == 1'(m)),
      .write_address (write_address[6:0]),
      .write_data    (write_data),
      .read_enable   (read_enable && read_address[7] == 1'(m)),
      .read_address  (read_address[6:0]),
      .read_data     (macro_data[m])
    );
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_select <= read_address[7];
    end
  end

  assign read_data = read_select ? macro_data[1] : macro_data[0];

endmodule
