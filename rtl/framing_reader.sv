// Ingress buffer read side: payload check, word fetch into a prefetch queue and the skip to the packet end.
module framing_reader (
  input  logic        clk,
  input  logic        reset,
  input  logic [7:0]  payload_read_words,   // words a full payload takes
  input  logic        packet_start,
  output logic        payload_ready,
  output logic        payload_padded,
  output logic        payload_truncated,
  input  logic [8:0]  write_pointer,
  input  logic [8:0]  occupancy,            // one cycle late
  input  logic        end_available,
  input  logic [8:0]  end_pointer,
  output logic        end_pop,
  output logic [8:0]  read_pointer,
  output logic        read_enable,
  input  logic [63:0] read_data,
  output logic        queue_valid,
  output logic        queue_last,
  output logic [63:0] queue_data,
  input  logic        queue_pop
);

  localparam int QUEUE_DEPTH = 4;

  typedef enum logic [1:0] {
    READER_IDLE,
    READER_FETCH,
    READER_SKIP
  } reader_state_t;

  reader_state_t state;
  logic [7:0]    words_left;
  logic [7:0]    read_words;
  logic [1:0]    idle_cycles;
  logic          head_found;
  logic          head_filled;
  logic [8:0]    head_pointer;
  logic          head_complete;
  logic          head_enough;
  logic [8:0]    packet_length;
  logic          packet_short;
  logic          packet_long;
  logic          issue;
  logic          read_last;
  logic          data_pending;
  logic          data_last;
  logic [2:0]    outstanding;
  logic          skip_done;

  logic [63:0]   queue_entry [QUEUE_DEPTH];
  logic          queue_entry_last [QUEUE_DEPTH];
  logic [1:0]    queue_write_index;
  logic [1:0]    queue_read_index;
  logic [2:0]    queue_count;

  // PAYLOAD CHECK
  // While the reader is idle the head packet starts at read_pointer and its
  // buffered words only grow, so the check may run on a late view of the
  // buffer, provided that view was taken after the reader went idle. It
  // takes three stages: table head, packet length, comparisons.
  always_ff @(posedge clk) begin
    if (reset || state != READER_IDLE || packet_start) begin
      idle_cycles <= '0;
    end else if (idle_cycles != 2'd3) begin
      idle_cycles <= idle_cycles + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    head_found    <= end_available;
    head_filled   <= occupancy >= {1'b0, payload_read_words};
    head_pointer  <= end_pointer;
    head_complete <= head_found;
    head_enough   <= head_filled;
    packet_length <= head_pointer - read_pointer;
  end

  assign packet_short = packet_length < {1'b0, payload_read_words};
  assign packet_long = packet_length > {1'b0, payload_read_words};

  always_ff @(posedge clk) begin
    if (reset) begin
      payload_ready <= 1'b0;
    end else begin
      payload_ready <= idle_cycles == 2'd3 && state == READER_IDLE && !packet_start
                       && (head_complete || head_enough);
    end
  end

  always_ff @(posedge clk) begin
    read_words        <= head_complete && packet_short ? packet_length[7:0] : payload_read_words;
    payload_padded    <= head_complete && packet_short;
    payload_truncated <= !head_complete || packet_long;
  end

  // FETCH
  assign outstanding = queue_count + 3'(read_enable) + 3'(data_pending);
  assign issue = state == READER_FETCH && words_left != '0 && outstanding < 3'(QUEUE_DEPTH);
  assign skip_done = state == READER_SKIP && !read_enable && end_available;
  assign end_pop = skip_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= READER_IDLE;
    end else begin
      case (state)
        READER_IDLE: begin
          if (packet_start) begin
            state <= READER_FETCH;
          end
        end
        READER_FETCH: begin
          if (issue && words_left == 8'd1) begin
            state <= READER_SKIP;
          end
        end
        READER_SKIP: begin
          if (skip_done) begin
            state <= READER_IDLE;
          end
        end
        default: begin
          state <= READER_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == READER_IDLE && packet_start) begin
      words_left <= read_words;
    end else if (issue) begin
      words_left <= words_left - 8'd1;
    end
  end

  // Excess words of a long packet are skipped by moving the pointer, to
  // the packet end once its tlast is buffered and to the write pointer
  // until then, so the source is never held up by a dropped tail.
  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= '0;
    end else if (state == READER_SKIP && !read_enable) begin
      read_pointer <= end_available ? end_pointer : write_pointer;
    end else if (read_enable) begin
      read_pointer <= read_pointer + 9'd1;
    end
  end

  // READ PIPELINE
  always_ff @(posedge clk) begin
    if (reset) begin
      read_enable  <= 1'b0;
      data_pending <= 1'b0;
    end else begin
      read_enable  <= issue;
      data_pending <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    read_last <= words_left == 8'd1;
    data_last <= read_last;
  end

  // PREFETCH QUEUE
  always_ff @(posedge clk) begin
    if (data_pending) begin
      queue_entry[queue_write_index]      <= read_data;
      queue_entry_last[queue_write_index] <= data_last;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_write_index <= '0;
      queue_read_index  <= '0;
      queue_count       <= '0;
    end else begin
      if (data_pending) begin
        queue_write_index <= queue_write_index + 2'd1;
      end
      if (queue_pop) begin
        queue_read_index <= queue_read_index + 2'd1;
      end
      queue_count <= queue_count + 3'(data_pending) - 3'(queue_pop);
    end
  end

  assign queue_valid = queue_count != '0;
  assign queue_data = queue_entry[queue_read_index];
  assign queue_last = queue_entry_last[queue_read_index];

endmodule
