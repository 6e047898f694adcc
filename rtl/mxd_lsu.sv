// Load-store unit

module mxd_lsu (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,

  // issue from the scoreboard
  input  logic         lsu_issue_valid,
  output logic         lsu_issue_ready,
  input  logic         lsu_issue_store,
  input  logic [2:0]   lsu_issue_tile,
  input  logic [37:0]  lsu_issue_line,
  input  logic [15:0]  lsu_issue_stride,
  input  logic [15:0]  lsu_issue_seq,

  // completion to the scoreboard
  output logic         lsu_row_written,
  output logic [2:0]   lsu_row_tile,
  output logic [5:0]   lsu_row_index,
  output logic         lsu_load_done,
  output logic [2:0]   lsu_load_tile,
  output logic         lsu_store_done,
  output logic [2:0]   lsu_store_tile,
  output logic         lsu_busy,

  // L2 request
  output logic         l2_req_valid,
  output logic         l2_req_write,
  output logic [37:0]  l2_req_line,
  output logic [9:0]   l2_req_tag,
  input  logic         l2_req_credit,

  // L2 response
  input  logic         l2_rsp_valid,
  input  logic         l2_rsp_write,
  input  logic         l2_rsp_error,
  input  logic [9:0]   l2_rsp_tag,
  input  logic [511:0] l2_rsp_data,
  output logic         l2_rsp_credit,

  // ordering window check
  output logic         check_start,
  output logic [15:0]  check_seq,
  output logic [37:0]  check_line,
  input  logic         check_hold,

  // forward path
  output logic         fwd_valid,
  output logic [2:0]   fwd_tile,
  output logic [5:0]   fwd_row,
  output logic [511:0] fwd_data,

  // bank arbiter and crossbar
  output logic         ld_valid,
  output logic [2:0]   ld_tile,
  output logic [5:0]   ld_row,
  input  logic         ld_grant,
  output logic [511:0] ld_data,
  output logic         st_valid,
  output logic [2:0]   st_tile,
  output logic [5:0]   st_row,
  input  logic         st_grant,

  // events
  output logic         beat_event,
  output logic         order_stall_event,
  output logic         l2_error_event
);

  localparam int BUFFER_ROWS  = 8;
  localparam int CREDIT_DELAY = 4;

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    START,
    SEND
  } state_t;

  state_t        state;
  logic          op_store;
  logic [2:0]    op_tile;
  logic [37:0]   op_line;
  logic [15:0]   op_stride;
  logic [15:0]   op_seq;
  logic [5:0]    op_row;
  logic          may_start;
  logic          can_request;
  logic          send_read;
  logic          send_store;
  logic          last_row;

  logic [6:0]    reads_pending;
  logic [6:0]    writes_pending;
  logic [5:0]    req_credits;
  logic          credit_in;

  logic          rsp_valid;
  logic          rsp_write;
  logic          rsp_error;
  logic [8:0]    rsp_tag;
  logic [511:0]  rsp_data;
  logic          rsp_clock;
  logic          rsp_read;
  logic          rsp_ack;

  logic [BUFFER_ROWS-1:0][511:0] buffer_data;
  logic [BUFFER_ROWS-1:0][8:0]   buffer_tag;
  logic [BUFFER_ROWS-1:0]        buffer_clock;
  logic [2:0]    buffer_head;
  logic [2:0]    buffer_tail;
  logic [3:0]    buffer_count;
  logic          buffer_empty;
  logic          buffer_push;
  logic          buffer_pop;
  logic          direct_write;

  logic          written_stage;
  logic [2:0]    written_tile;
  logic [5:0]    written_row;
  logic [7:0][5:0] rows_written;
  logic [5:0]    acks_received;

  logic [2:0]    store_stage_valid;
  logic [2:0][37:0] store_stage_line;
  logic [2:0][8:0]  store_stage_tag;

  logic [3:0]    credits_owed;
  logic [2:0]    credit_wait;
  logic [1:0]    slots_freed;
  logic          credit_send;

  // Accept one instruction at a time
  assign lsu_issue_ready = (state == IDLE);

  // Order against older L2 traffic
  assign may_start = op_store ? (reads_pending == '0 && writes_pending == '0)
                              : (writes_pending == '0);

  assign can_request = (state == SEND) & (req_credits != '0) & ~check_hold;
  assign send_read   = can_request & ~op_store;
  assign send_store  = st_grant;
  assign last_row    = (op_row == 6'd63);

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (lsu_issue_valid) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (may_start) begin
            state <= START;
          end
        end
        START: begin
          state <= SEND;
        end
        SEND: begin
          if ((send_read | send_store) & last_row) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      op_store  <= lsu_issue_store;
      op_tile   <= lsu_issue_tile;
      op_line   <= lsu_issue_line;
      op_stride <= lsu_issue_stride;
      op_seq    <= lsu_issue_seq;
      op_row    <= '0;
    end else if (send_read | send_store) begin
      op_line <= op_line + 38'(op_stride);
      op_row  <= op_row + 6'd1;
    end
  end

  // Check each line against the window
  assign check_start = (state == START);
  assign check_seq   = op_seq;
  assign check_line  = op_line;

  assign st_valid = can_request & op_store;
  assign st_tile  = op_tile;
  assign st_row   = op_row;

  // Count request credits
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_in   <= 1'b0;
      req_credits <= '0;
    end else begin
      credit_in   <= l2_req_credit;
      req_credits <= req_credits + 6'(credit_in) - 6'(send_read | send_store);
    end
  end

  // Carry store rows to the request register
  always_ff @(posedge clk) begin
    if (reset) begin
      store_stage_valid <= '0;
    end else begin
      store_stage_valid <= {store_stage_valid[1:0], send_store};
    end
  end

  always_ff @(posedge clk) begin
    store_stage_line[0] <= op_line;
    store_stage_tag[0]  <= {op_tile, op_row};
    store_stage_line[1] <= store_stage_line[0];
    store_stage_tag[1]  <= store_stage_tag[0];
    store_stage_line[2] <= store_stage_line[1];
    store_stage_tag[2]  <= store_stage_tag[1];
  end

  // Register the L2 request
  always_ff @(posedge clk) begin
    if (reset) begin
      l2_req_valid <= 1'b0;
      l2_req_write <= 1'b0;
    end else begin
      l2_req_valid <= send_read | store_stage_valid[2];
      l2_req_write <= store_stage_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    if (store_stage_valid[2]) begin
      l2_req_line <= store_stage_line[2];
      l2_req_tag  <= {1'b1, store_stage_tag[2]};
    end else if (send_read) begin
      l2_req_line <= op_line;
      l2_req_tag  <= {1'b0, op_tile, op_row};
    end
  end

  assign beat_event        = l2_req_valid;
  assign order_stall_event = (state == SEND) & (req_credits != '0) & check_hold;

  // Count requests not yet answered
  always_ff @(posedge clk) begin
    if (reset) begin
      reads_pending  <= '0;
      writes_pending <= '0;
    end else begin
      reads_pending  <= reads_pending + 7'(send_read) - 7'(rsp_read);
      writes_pending <= writes_pending + 7'(send_store) - 7'(rsp_ack);
    end
  end

  // Register the L2 response
  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= l2_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    rsp_write <= l2_rsp_write;
    rsp_error <= l2_rsp_error;
    rsp_tag   <= l2_rsp_tag[8:0];
  end

  mxd_clock_gate u_gate_rsp (
    .clk         (clk),
    .enable      (l2_rsp_valid),
    .test_enable (test_enable),
    .gated_clock (rsp_clock)
  );

  always_ff @(posedge rsp_clock) begin
    rsp_data <= l2_rsp_data;
  end

  assign rsp_read       = rsp_valid & ~rsp_write;
  assign rsp_ack        = rsp_valid & rsp_write;
  assign l2_error_event = rsp_valid & rsp_error;

  // Forward every load beat
  assign fwd_valid = rsp_read;
  assign fwd_tile  = rsp_tag[8:6];
  assign fwd_row   = rsp_tag[5:0];
  assign fwd_data  = rsp_data;

  // Write the oldest load row, from the buffer or the input register
  assign buffer_empty = (buffer_count == '0);
  assign direct_write = buffer_empty & rsp_read;

  assign ld_valid = ~buffer_empty | rsp_read;
  assign ld_tile  = buffer_empty ? rsp_tag[8:6] : buffer_tag[buffer_head][8:6];
  assign ld_row   = buffer_empty ? rsp_tag[5:0] : buffer_tag[buffer_head][5:0];
  assign ld_data  = buffer_empty ? rsp_data : buffer_data[buffer_head];

  assign buffer_pop  = ~buffer_empty & ld_grant;
  assign buffer_push = rsp_read & ~(direct_write & ld_grant);

  // Hold rows that lost their bank
  for (genvar i = 0; i < BUFFER_ROWS; i++) begin : g_buffer
    mxd_clock_gate u_gate_row (
      .clk         (clk),
      .enable      (buffer_push & (buffer_tail == 3'(i))),
      .test_enable (test_enable),
      .gated_clock (buffer_clock[i])
    );

    logic [511:0] row_data;
    logic [8:0]   row_tag;

    always_ff @(posedge buffer_clock[i]) begin
      row_data <= rsp_data;
      row_tag  <= rsp_tag;
    end

    assign buffer_data[i] = row_data;
    assign buffer_tag[i]  = row_tag;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_head  <= '0;
      buffer_tail  <= '0;
      buffer_count <= '0;
    end else begin
      if (buffer_pop) begin
        buffer_head <= buffer_head + 3'd1;
      end
      if (buffer_push) begin
        buffer_tail <= buffer_tail + 3'd1;
      end
      buffer_count <= buffer_count + 4'(buffer_push) - 4'(buffer_pop);
    end
  end

  // Report rows written and whole tiles loaded
  always_ff @(posedge clk) begin
    if (reset) begin
      written_stage   <= 1'b0;
      lsu_row_written <= 1'b0;
      lsu_load_done   <= 1'b0;
      rows_written    <= '0;
    end else begin
      written_stage   <= ld_valid & ld_grant;
      lsu_row_written <= written_stage;
      lsu_load_done   <= written_stage & (rows_written[written_tile] == 6'd63);
      if (written_stage) begin
        rows_written[written_tile] <= rows_written[written_tile] + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    written_tile  <= ld_tile;
    written_row   <= ld_row;
    lsu_row_tile  <= written_tile;
    lsu_row_index <= written_row;
    lsu_load_tile <= written_tile;
  end

  // Count store acknowledges
  always_ff @(posedge clk) begin
    if (reset) begin
      acks_received  <= '0;
      lsu_store_done <= 1'b0;
    end else begin
      lsu_store_done <= rsp_ack & (acks_received == 6'd63);
      if (rsp_ack) begin
        acks_received <= acks_received + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    lsu_store_tile <= rsp_tag[8:6];
  end

  // Return a response credit for each slot freed
  assign slots_freed = 2'(ld_valid & ld_grant) + 2'(rsp_ack);
  assign credit_send = (credit_wait == 3'(CREDIT_DELAY)) & (credits_owed != '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      credits_owed  <= 4'(BUFFER_ROWS);
      credit_wait   <= '0;
      l2_rsp_credit <= 1'b0;
    end else begin
      if (credit_wait != 3'(CREDIT_DELAY)) begin
        credit_wait <= credit_wait + 3'd1;
      end
      l2_rsp_credit <= credit_send;
      credits_owed  <= credits_owed + 4'(slots_freed) - 4'(credit_send);
    end
  end

  assign lsu_busy = (state != IDLE) | (reads_pending != '0) | (writes_pending != '0) |
                    rsp_valid | ~buffer_empty | written_stage | lsu_row_written |
                    (store_stage_valid != '0) | l2_req_valid;

endmodule
