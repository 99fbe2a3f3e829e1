// APB side of the bridge: answers ID and BRIDGE itself and carries every other access to the core side.
module apb_bridge (
  input  logic        pclk,
  input  logic        reset,            // retimed APB reset
  input  logic        test_mode,
  input  logic        rst_n,            // core reset pin, for the core-alive view

  // APB completer
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        ready,
  output logic        error,

  // request to the core side
  output logic        request,
  output logic [9:0]  request_address,
  output logic        request_write,
  output logic [31:0] request_wdata,

  // from the core side
  input  logic        acknowledge,
  input  logic        engaged,
  input  logic        core_running,
  input  logic [31:0] response_rdata,
  input  logic        response_error
);

  localparam logic [31:0] IDENTIFICATION = 32'h4B4D_0100;

  typedef enum logic [2:0] {
    IDLE,
    WAIT,                               // previous handshake not yet seen idle
    REQUEST,
    RESPOND,
    CONFIRM                             // check that the core stayed up through the response
  } bridge_state_t;

  // CORE SIDE VIEW
  logic acknowledge_sync;
  logic engaged_sync;
  logic running_sync;
  logic core_reset_released;
  logic core_alive;
  logic core_alive_q;

  // These synchronizers are not reset, so that they show the core side's true state
  // as soon as the APB side leaves its own reset.
  synchronizer #(.STAGES(2)) u_acknowledge_sync (
    .clk   (pclk),
    .reset (1'b0),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  synchronizer #(.STAGES(2)) u_engaged_sync (
    .clk   (pclk),
    .reset (1'b0),
    .d     (engaged),
    .q     (engaged_sync)
  );

  synchronizer #(.STAGES(2)) u_running_sync (
    .clk   (pclk),
    .reset (1'b0),
    .d     (core_running),
    .q     (running_sync)
  );

  reset_synchronizer #(.STAGES(2)) u_core_reset_sync (
    .clk           (pclk),
    .async_reset_n (rst_n),
    .sync_reset_n  (core_reset_released)
  );

  // core_alive falls as soon as rst_n does and rises only after the core side has been
  // seen running, by which time any acknowledge from before the reset has left the synchronizer.
  assign core_alive = core_reset_released & running_sync;

  always_ff @(posedge pclk) begin
    core_alive_q <= core_alive;
  end

  // ACCESS DECODE
  bridge_state_t state;
  logic access_phase;
  logic local_access;
  logic handshake_idle;
  logic respond_local;
  logic launch;
  logic respond_core;
  logic drain_done;

  assign access_phase   = psel & penable;
  assign local_access   = paddr[11:3] == 9'b0;
  assign handshake_idle = ~request & ~acknowledge_sync & ~engaged_sync;

  assign respond_local = (state == IDLE) & access_phase & local_access;
  assign launch        = ((state == IDLE) & access_phase & ~local_access & handshake_idle) |
                         ((state == WAIT) & handshake_idle);
  assign respond_core  = (state == REQUEST) & acknowledge_sync & core_alive_q;

  // A request left raised by an APB reset is dropped only once it has been acknowledged,
  // so the core side always sees it fall and never merges it with the next one.
  assign drain_done = (reset | (state == IDLE) | (state == WAIT)) & acknowledge_sync & core_alive_q;

  // STATE MACHINE
  logic ready_q;
  logic error_q;
  logic local_q;

  always_ff @(posedge pclk) begin
    if (reset) begin
      state   <= IDLE;
      ready_q <= 1'b0;
      error_q <= 1'b0;
      local_q <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (respond_local) begin
            ready_q <= 1'b1;
            error_q <= pwrite;
            local_q <= 1'b1;
            state   <= RESPOND;
          end else if (launch) begin
            state   <= REQUEST;
          end else if (access_phase) begin
            state   <= WAIT;
          end
        end
        WAIT: begin
          if (launch) begin
            state <= REQUEST;
          end
        end
        REQUEST: begin
          if (respond_core) begin
            ready_q <= 1'b1;
            error_q <= response_error;
            local_q <= 1'b0;
            state   <= RESPOND;
          end
        end
        RESPOND: begin
          ready_q <= 1'b0;
          state   <= local_q ? IDLE : CONFIRM;
        end
        CONFIRM: begin
          // If rst_n fell during the response, ready was withheld and the core side will
          // take the still-raised request again after its reset.
          state <= core_alive_q ? IDLE : REQUEST;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // REQUEST
  // Only while both domains are in reset can a request fall unacknowledged. The core
  // side then either clears its synchronizer or shows engaged until it has seen it fall.
  always_ff @(posedge pclk) begin
    if (reset && !core_alive_q) begin
      request <= 1'b0;
    end else if (launch && !reset) begin
      request <= 1'b1;
    end else if (drain_done || (state == CONFIRM && core_alive_q && !reset)) begin
      request <= 1'b0;
    end
  end

  // A core response is shown only while the core is up, so none completes during a core reset.
  assign ready = ready_q & (local_q | core_alive);
  assign error = error_q & ready;

  // REQUEST HOLD
  logic request_clk;

  clock_gate u_request_gate (
    .clk         (pclk),
    .enable      (launch & ~reset),
    .test_enable (test_mode),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_address <= paddr[11:2];
    request_write   <= pwrite;
    request_wdata   <= pwdata;
  end

  // READ DATA
  logic read_clk;

  clock_gate u_read_gate (
    .clk         (pclk),
    .enable      (respond_local | respond_core | reset),
    .test_enable (test_mode),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (reset) begin
      prdata <= '0;
    end else if (respond_local) begin
      prdata <= paddr[2] ? {31'b0, ~core_alive_q} : IDENTIFICATION;
    end else begin
      prdata <= response_rdata;
    end
  end

endmodule
