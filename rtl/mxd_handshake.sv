// Four-phase handshake crossing

module mxd_handshake #(
  parameter int WIDTH         = 32,
  parameter int SETTLE_CYCLES = 3
) (
  input  logic             send_clk,
  input  logic             send_reset,
  input  logic             send_valid,
  input  logic [WIDTH-1:0] send_data,
  output logic             send_ready,

  input  logic             receive_clk,
  input  logic             receive_reset,
  output logic             receive_valid,
  output logic [WIDTH-1:0] receive_data
);

  localparam int COUNT_WIDTH = $clog2(SETTLE_CYCLES + 1);

  typedef enum logic [1:0] {
    SETTLE,
    IDLE,
    REQUEST,
    RELEASE
  } send_state_t;

  send_state_t          state;
  logic [COUNT_WIDTH-1:0] settle_count;
  logic                 request;
  logic                 acknowledge;
  logic                 acknowledge_seen;
  logic                 request_seen;
  logic [WIDTH-1:0]     hold_data;

  // Synchronize the acknowledge into the sender
  mxd_sync u_acknowledge_sync (
    .clk   (send_clk),
    .reset (send_reset),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  // Hold off while the far acknowledge is high
  // The receiver's reset raises it, and a request raised then would be taken
  // as answered.
  assign send_ready = (state == IDLE) && !acknowledge_seen;

  // Step the sender
  // After reset the sender waits SETTLE_CYCLES so that its acknowledge
  // synchronizer has refilled and a request cut by the reset has been
  // captured by the receiver, then for the far acknowledge to fall.
  always_ff @(posedge send_clk) begin
    if (send_reset) begin
      state        <= SETTLE;
      settle_count <= '0;
      request      <= 1'b0;
    end else begin
      case (state)
        SETTLE: begin
          settle_count <= settle_count + 1'b1;
          if (settle_count == COUNT_WIDTH'(SETTLE_CYCLES - 1)) begin
            state <= RELEASE;
          end
        end
        IDLE: begin
          if (send_ready && send_valid) begin
            request <= 1'b1;
            state   <= REQUEST;
          end
        end
        REQUEST: begin
          if (acknowledge_seen) begin
            request <= 1'b0;
            state   <= RELEASE;
          end
        end
        default: begin
          if (!acknowledge_seen) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Hold the word until the next request
  // The sender's reset leaves this register alone, so a word that the
  // receiver is still capturing never changes under it.
  always_ff @(posedge send_clk) begin
    if (!send_reset && send_ready && send_valid) begin
      hold_data <= send_data;
    end
  end

  // Synchronize the request into the receiver
  // The receiver's reset leaves these flops alone, so the receiver knows in
  // its first cycle after the reset whether a request is still high.
  mxd_sync u_request_sync (
    .clk   (receive_clk),
    .reset (1'b0),
    .d     (request),
    .q     (request_seen)
  );

  // Capture on a new request and answer it
  // The receiver's reset holds the acknowledge high. A request raised before
  // or during the reset is answered without a capture, so its word never
  // reaches the receiver after the reset, and the sender returns to idle.
  always_ff @(posedge receive_clk) begin
    if (receive_reset) begin
      acknowledge   <= 1'b1;
      receive_valid <= 1'b0;
      receive_data  <= '0;
    end else begin
      receive_valid <= request_seen && !acknowledge;
      if (request_seen && !acknowledge) begin
        acknowledge  <= 1'b1;
        receive_data <= hold_data;
      end else if (!request_seen && acknowledge) begin
        acknowledge <= 1'b0;
      end
    end
  end

endmodule
