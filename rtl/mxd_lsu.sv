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
  input  logic [8:0]   l2_rsp_tag,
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
  logic [15:0]   op_stride;
  logic [15:0]   op_seq;
  logic          may_start;

  // check stage: the row whose line is in the ordering check
  logic          check_valid;
  logic          check_ready;
  logic          check_hold_seen;
  logic [37:0]   check_row_line;
  logic [37:0]   check_next_line;
  logic [5:0]    check_row;
  logic          check_move;
  logic [15:0]   line_low;
  logic          line_carry;
  logic [21:0]   line_high_step;

  // send queue: rows that have passed the check
  logic [1:0][37:0] queue_line;
  logic [1:0][5:0]  queue_row;
  logic [1:0]    queue_count;
  logic          queue_head;
  logic          queue_tail;
  logic          send_valid;
  logic [37:0]   send_line;
  logic [5:0]    send_row;
  logic          can_request;
  logic          send_read;
  logic          send_store;
  logic          send_any;
  logic          last_row;

  logic [9:0]    reads_pending;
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
  logic [3:0]    buffer_count_next;
  logic          buffer_empty;
  logic          data_direct;
  logic [8:0]    head_tag;
  logic [8:0]    head_tag_hold;
  logic [8:0]    head_tag_step;
  logic          buffer_push;
  logic          buffer_pop;
  logic          direct_write;

  logic          written_stage;
  logic [2:0]    written_tile;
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

  assign can_request = send_valid & (req_credits != '0);
  assign send_read   = can_request & ~op_store;
  assign send_store  = st_grant;
  assign send_any    = send_read | send_store;
  assign last_row    = (send_row == 6'd63);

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
          if (send_any & last_row) begin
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
      op_stride <= lsu_issue_stride;
      op_seq    <= lsu_issue_seq;
    end
  end

  // Check each line against the window a cycle before it moves to the queue
  // The window compares the line that the check stage holds next, and the
  // result is registered before it steers the check and queue registers. A
  // registered pass stays valid, because every entry allocated after the
  // start is younger and entries only leave the window. A registered hold
  // can be one cycle stale, which only delays the row.
  assign check_start = (state == START);
  assign check_seq   = op_seq;
  assign check_move  = check_valid & check_ready & ~check_hold_seen & (queue_count != 2'd2);
  assign check_line  = check_move ? check_next_line : check_row_line;

  // Compare from the cycle after the start, once the older bits are set
  always_ff @(posedge clk) begin
    if (reset) begin
      check_ready     <= 1'b0;
      check_hold_seen <= 1'b0;
    end else begin
      check_ready     <= check_valid & ~(check_move & (check_row == 6'd63));
      check_hold_seen <= check_hold;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      check_valid <= 1'b0;
    end else if (state == START) begin
      check_valid <= 1'b1;
    end else if (check_move & (check_row == 6'd63)) begin
      check_valid <= 1'b0;
    end
  end

  // Add the stride to the low half and select the high half by its carry
  assign {line_carry, line_low} = {1'b0, check_next_line[15:0]} + {1'b0, op_stride};
  assign line_high_step         = check_next_line[37:16] + 22'd1;

  // Step the next line once in START and then with every move, so that the
  // adder has no select on its inputs
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      check_row_line  <= lsu_issue_line;
      check_next_line <= lsu_issue_line;
      check_row       <= '0;
    end else begin
      if (check_move) begin
        check_row_line <= check_next_line;
        check_row      <= check_row + 6'd1;
      end
      if (check_move | (state == START)) begin
        check_next_line <= {line_carry ? line_high_step : check_next_line[37:16], line_low[15:0]};
      end
    end
  end

  // Queue two checked rows, so that neither the check result nor a store
  // grant reaches the other stage's enables. The free tail slot is loaded
  // in every cycle, and only the count says whether it holds a row.
  always_ff @(posedge clk) begin
    if (reset) begin
      queue_count <= '0;
      queue_head  <= 1'b0;
      queue_tail  <= 1'b0;
    end else begin
      queue_count <= queue_count + 2'(check_move) - 2'(send_any);
      if (check_move) begin
        queue_tail <= ~queue_tail;
      end
      if (send_any) begin
        queue_head <= ~queue_head;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if ((queue_count != 2'd2) & (queue_tail == 1'(i))) begin
        queue_line[i] <= check_row_line;
        queue_row[i]  <= check_row;
      end
    end
  end

  assign send_valid = (queue_count != '0);
  assign send_line  = queue_line[queue_head];
  assign send_row   = queue_row[queue_head];

  assign st_valid = can_request & op_store;
  assign st_tile  = op_tile;
  assign st_row   = send_row;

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
    store_stage_line[0] <= send_line;
    store_stage_tag[0]  <= {op_tile, send_row};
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
      l2_req_line  <= '0;
      l2_req_tag   <= '0;
    end else begin
      l2_req_valid <= send_read | store_stage_valid[2];
      l2_req_write <= store_stage_valid[2];
      if (store_stage_valid[2]) begin
        l2_req_line <= store_stage_line[2];
        l2_req_tag  <= {1'b1, store_stage_tag[2]};
      end else if (send_read) begin
        l2_req_line <= send_line;
        l2_req_tag  <= {1'b0, op_tile, send_row};
      end
    end
  end

  assign beat_event        = l2_req_valid;
  assign order_stall_event = check_valid & check_ready & check_hold_seen & ~send_valid &
                             (req_credits != '0);

  // Count requests not yet answered
  always_ff @(posedge clk) begin
    if (reset) begin
      reads_pending  <= '0;
      writes_pending <= '0;
    end else begin
      reads_pending  <= reads_pending + 10'(send_read) - 10'(rsp_read);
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
    rsp_tag   <= l2_rsp_tag;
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
  // The empty flag and the head tag are registered, and the data select
  // has its own copy of the flag, to keep the 512-bit mux off the requests.
  assign direct_write = buffer_empty & rsp_read;

  assign ld_valid = ~buffer_empty | rsp_read;
  assign ld_tile  = buffer_empty ? rsp_tag[8:6] : head_tag[8:6];
  assign ld_row   = buffer_empty ? rsp_tag[5:0] : head_tag[5:0];
  assign ld_data  = data_direct ? rsp_data : buffer_data[buffer_head];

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

  assign buffer_count_next = buffer_count + 4'(buffer_push) - 4'(buffer_pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_head  <= '0;
      buffer_tail  <= '0;
      buffer_count <= '0;
      buffer_empty <= 1'b1;
      data_direct  <= 1'b1;
    end else begin
      if (buffer_pop) begin
        buffer_head <= buffer_head + 3'd1;
      end
      if (buffer_push) begin
        buffer_tail <= buffer_tail + 3'd1;
      end
      buffer_count <= buffer_count_next;
      buffer_empty <= (buffer_count_next == '0);
      data_direct  <= (buffer_count_next == '0);
    end
  end

  // Form the tag of the next head for both outcomes of the load grant
  // The grant comes last, from the bank arbiter, and only selects.
  always_comb begin
    logic [2:0] head_step;
    head_step     = buffer_head + 3'd1;
    head_tag_hold = (rsp_read & (buffer_tail == buffer_head)) ? rsp_tag : buffer_tag[buffer_head];
    if (buffer_empty) begin
      head_tag_step = buffer_tag[buffer_head];
    end else begin
      head_tag_step = (rsp_read & (buffer_tail == head_step)) ? rsp_tag : buffer_tag[head_step];
    end
  end

  always_ff @(posedge clk) begin
    head_tag <= ld_grant ? head_tag_step : head_tag_hold;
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
      lsu_row_written <= ld_valid & ld_grant;
      lsu_load_done   <= written_stage & (rows_written[written_tile] == 6'd63);
      if (written_stage) begin
        rows_written[written_tile] <= rows_written[written_tile] + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    written_tile  <= ld_tile;
    lsu_row_tile  <= ld_tile;
    lsu_row_index <= ld_row;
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
