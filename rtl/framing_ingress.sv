// Stream input port, ingress buffer write side and the table of buffered packet ends.
module framing_ingress (
  input  logic        clk,
  input  logic        reset,
  input  logic [63:0] axis_tdata,
  input  logic        axis_tvalid,
  input  logic        axis_tlast,
  output logic        axis_tready,
  input  logic [8:0]  read_pointer,
  output logic        write_enable,
  output logic [7:0]  write_address,
  output logic [63:0] write_data,
  output logic [8:0]  write_pointer,
  output logic [8:0]  occupancy,        // buffered words, one cycle late
  output logic        end_available,
  output logic [8:0]  end_pointer,      // first word after the oldest buffered tlast
  input  logic        end_pop
);

  localparam int END_DEPTH = 16;

  // Room is kept for the word in the input flops and the one that may be
  // handed over at the next edge, since both are accepted before the
  // registered tready can fall, and for a write that the registered
  // occupancy does not show yet.
  localparam logic [8:0] WORD_LIMIT = 9'd252;
  localparam logic [4:0] END_LIMIT = 5'(END_DEPTH - 3);

  logic [63:0] data_in;
  logic        valid_in;
  logic        last_in;
  logic        ready_seen;
  logic        accepted;
  logic        discarding;

  logic [8:0]  end_entry [END_DEPTH];
  logic [3:0]  end_write_index;
  logic [3:0]  end_read_index;
  logic [4:0]  end_count;
  logic        end_push;

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    data_in  <= axis_tdata;
    valid_in <= axis_tvalid;
    last_in  <= axis_tlast;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_seen <= 1'b0;
    end else begin
      ready_seen <= axis_tready;
    end
  end

  assign accepted = valid_in && ready_seen && !reset;

  // DROP UP TO THE FIRST TLAST
  always_ff @(posedge clk) begin
    if (reset) begin
      discarding <= 1'b1;
    end else if (accepted && last_in) begin
      discarding <= 1'b0;
    end
  end

  // BUFFER WRITE
  assign write_enable = accepted && !discarding;
  assign write_address = write_pointer[7:0];
  assign write_data = data_in;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
    end else if (write_enable) begin
      write_pointer <= write_pointer + 9'd1;
    end
  end

  // PACKET ENDS
  assign end_push = write_enable && last_in;

  always_ff @(posedge clk) begin
    if (end_push) begin
      end_entry[end_write_index] <= write_pointer + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      end_write_index <= '0;
      end_read_index  <= '0;
      end_count       <= '0;
    end else begin
      if (end_push) begin
        end_write_index <= end_write_index + 4'd1;
      end
      if (end_pop) begin
        end_read_index <= end_read_index + 4'd1;
      end
      end_count <= end_count + 5'(end_push) - 5'(end_pop);
    end
  end

  assign end_available = end_count != '0;
  assign end_pointer = end_entry[end_read_index];

  // READY
  always_ff @(posedge clk) begin
    if (reset) begin
      occupancy <= '0;
    end else begin
      occupancy <= write_pointer - read_pointer;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      axis_tready <= 1'b0;
    end else begin
      axis_tready <= occupancy <= WORD_LIMIT && end_count <= END_LIMIT;
    end
  end

endmodule
