// Array sequencer

module mxd_array_seq (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,

  // issue from the scoreboard
  input  logic         cmp_issue_valid,
  output logic         cmp_issue_ready,
  input  logic [15:0]  cmp_issue_op,
  input  logic [2:0]   cmp_issue_dst,
  input  logic [2:0]   cmp_issue_src_a,
  input  logic [2:0]   cmp_issue_src_b,
  input  logic [511:0] row_valid,

  // completion to the scoreboard
  output logic         cmp_reads_done,
  output logic         cmp_write_done,
  output logic [2:0]   cmp_write_tile,
  output logic         array_busy,

  // forward path
  input  logic         fwd_valid,
  input  logic [2:0]   fwd_tile,
  input  logic [5:0]   fwd_row,
  input  logic [511:0] fwd_data,
  input  logic         ctrl_forward_enable,

  // array port
  output logic         arr_cmd_valid,
  output logic [15:0]  arr_cmd_op,
  output logic [2:0]   arr_cmd_dst,
  input  logic         arr_cmd_ready,
  output logic         arr_op_valid,
  output logic [5:0]   arr_op_row,
  output logic [511:0] arr_opa_data,
  output logic [511:0] arr_opb_data,
  input  logic         arr_res_valid,
  input  logic [2:0]   arr_res_tile,
  input  logic [5:0]   arr_res_row,
  input  logic [511:0] arr_res_data,

  // result write to the arbiter and crossbar
  output logic         res_valid,
  output logic [2:0]   res_tile,
  output logic [5:0]   res_row,
  output logic [511:0] res_data,

  // operand reads
  output logic         opa_valid,
  output logic [2:0]   opa_tile,
  output logic [5:0]   opa_row,
  output logic         opa_both,
  input  logic         opa_grant,
  output logic         opb_valid,
  output logic [2:0]   opb_tile,
  output logic [5:0]   opb_row,
  input  logic         opb_grant,
  input  logic [511:0] opa_data,
  input  logic [511:0] opb_data,

  // events
  output logic         forward_event,
  output logic         bank_stall_event
);

  localparam int ROWS = 5;
  localparam int SRC  = ROWS + 2;
  localparam int PORT = 0;
  localparam int FWD  = 1;

  typedef struct packed {
    logic            valid;
    logic [5:0]      row;
    logic [SRC-1:0]  a_select;
    logic [SRC-1:0]  b_select;
  } slot_t;

  // instruction
  logic        active;
  logic        streaming;
  logic [15:0] op;
  logic [2:0]  dst;
  logic [2:0]  src_a;
  logic [2:0]  src_b;
  logic        same;

  // pointers: next A row, next B row, next pair to schedule, pairs sent
  logic [6:0]  next_a;
  logic [6:0]  next_b;
  logic [6:0]  next_pair;
  logic [6:0]  pairs_sent;

  // partner store
  logic [ROWS-1:0]        entry_valid;
  logic [ROWS-1:0]        entry_a;
  logic [ROWS-1:0]        entry_b;
  logic [ROWS-1:0][5:0]   entry_row;
  logic [ROWS-1:0][2:0]   entry_wait;
  logic [ROWS-1:0][2:0]   entry_release;
  logic [ROWS-1:0][511:0] entry_data;
  logic [ROWS-1:0]        entry_clock;
  logic [ROWS-1:0]        entry_write;
  logic [ROWS-1:0]        write_from_a;
  logic [ROWS-1:0]        write_from_b;
  logic [ROWS-1:0]        write_from_fwd;

  // read tag pipelines, one-hot entry or zero for a row sent straight on
  logic [3:0][ROWS-1:0]   a_pipe;
  logic [3:0][ROWS-1:0]   b_pipe;
  logic [ROWS-1:0]        fwd_entry;
  logic [511:0]           fwd_row_data;
  logic                   fwd_clock;

  // schedule of pairs by cycles to go
  slot_t [3:0]  schedule;
  slot_t        new_slot;
  logic [2:0]   new_delay;
  logic [2:0]   min_delay;

  logic         a_left;
  logic         b_left;
  logic         a_row_ready;
  logic         b_row_ready;
  logic         a_at_pair;
  logic         b_at_pair;
  logic [ROWS-1:0] a_hit;
  logic [ROWS-1:0] b_hit;
  logic         a_stored;
  logic         b_stored;
  logic [2:0]   a_wait;
  logic [2:0]   b_wait;
  logic         fwd_a;
  logic         fwd_b;
  logic         fwd_any;
  logic         fwd_live;
  logic         fwd_store;
  logic [ROWS-1:0] free_bank;
  logic [ROWS-1:0] free_fwd;
  logic [ROWS-1:0] pick_fwd;
  logic [ROWS-1:0] free_after_fwd;
  logic [ROWS-1:0] pick_a;
  logic [ROWS-1:0] free_after_a;
  logic [ROWS-1:0] pick_b;
  logic         a_live_ok;
  logic         b_live_ok;
  logic         a_want;
  logic         b_want;
  logic         same_bank;
  logic         prefer_b;
  logic         a_live;
  logic         b_live;
  logic         a_keep;
  logic         b_keep;
  logic         stored_pair;
  logic [ROWS-1:0] release_entries;

  logic         op_clock;
  logic         res_clock;
  logic         last_result;
  logic [2:0]   last_tile;

  // Accept a compute and offer its command
  assign cmp_issue_ready = ~active;
  assign streaming       = active & ~arr_cmd_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      active        <= 1'b0;
      arr_cmd_valid <= 1'b0;
    end else begin
      if (cmp_issue_valid & ~active) begin
        active        <= 1'b1;
        arr_cmd_valid <= 1'b1;
      end else begin
        if (arr_cmd_ready) begin
          arr_cmd_valid <= 1'b0;
        end
        if (cmp_reads_done) begin
          active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (~active) begin
      op    <= cmp_issue_op;
      dst   <= cmp_issue_dst;
      src_a <= cmp_issue_src_a;
      src_b <= cmp_issue_src_b;
      same  <= (cmp_issue_src_a == cmp_issue_src_b);
    end
  end

  assign arr_cmd_op  = op;
  assign arr_cmd_dst = dst;

  // Start reads and captures while the command waits, but send no pair before it is taken

  // Find the rows of the next pair in the partner store
  always_comb begin
    for (int e = 0; e < ROWS; e++) begin
      a_hit[e] = entry_valid[e] & entry_a[e] & (entry_row[e] == next_pair[5:0]);
      b_hit[e] = entry_valid[e] & entry_b[e] & (entry_row[e] == next_pair[5:0]);
    end
  end

  always_comb begin
    a_wait = '0;
    b_wait = '0;
    for (int e = 0; e < ROWS; e++) begin
      a_wait = a_wait | (a_hit[e] ? entry_wait[e] : 3'd0);
      b_wait = b_wait | (b_hit[e] ? entry_wait[e] : 3'd0);
    end
  end

  assign a_stored = |a_hit;
  assign b_stored = |b_hit;

  // Keep every scheduled pair ahead of a new one
  always_comb begin
    if (schedule[3].valid) begin
      min_delay = 3'd4;
    end else if (schedule[2].valid) begin
      min_delay = 3'd3;
    end else if (schedule[1].valid) begin
      min_delay = 3'd2;
    end else begin
      min_delay = 3'd1;
    end
  end

  assign a_left      = ~next_a[6];
  assign b_left      = ~next_b[6];
  assign a_at_pair   = (next_a == next_pair);
  assign b_at_pair   = (next_b == next_pair);
  assign a_row_ready = row_valid[{src_a, next_a[5:0]}];
  assign b_row_ready = row_valid[{src_b, next_b[5:0]}];

  // Capture a load row at the head of either operand
  assign fwd_a   = active & ctrl_forward_enable & fwd_valid & a_left &
                   (fwd_tile == src_a) & (fwd_row == next_a[5:0]);
  assign fwd_b   = active & ctrl_forward_enable & fwd_valid & b_left & ~same &
                   (fwd_tile == src_b) & (fwd_row == next_b[5:0]);
  assign fwd_any = fwd_a | fwd_b;

  // A captured row goes straight on when its partner is readable next cycle
  always_comb begin
    if (same) begin
      fwd_live = streaming & fwd_a & a_at_pair & (min_delay == 3'd1);
    end else begin
      fwd_live = streaming & ((fwd_a & a_at_pair & b_stored & (b_wait <= 3'd1) & (min_delay == 3'd1)) |
                              (fwd_b & b_at_pair & a_stored & (a_wait <= 3'd1) & (min_delay == 3'd1)));
    end
  end

  // Allocate partner store entries
  always_comb begin
    for (int e = 0; e < ROWS; e++) begin
      free_bank[e] = ~entry_valid[e];
      free_fwd[e]  = ~entry_valid[e] & (entry_release[e] <= 3'd1);
    end
  end

  assign pick_fwd       = free_fwd & (~free_fwd + ROWS'(1));
  assign fwd_store      = fwd_any & ~fwd_live & (pick_fwd != '0);
  assign free_after_fwd = free_bank & ~(fwd_store ? pick_fwd : '0);
  assign pick_a         = free_after_fwd & (~free_after_fwd + ROWS'(1));
  assign free_after_a   = free_after_fwd & ~((a_want & ~a_live_ok) ? pick_a : '0);
  assign pick_b         = free_after_a & (~free_after_a + ROWS'(1));

  // Request bank reads, straight on when the partner is already stored
  assign a_live_ok = streaming & (same ? a_at_pair : (a_at_pair & b_stored));
  assign b_live_ok = streaming & b_at_pair & a_stored;

  assign a_want = active & a_left & a_row_ready & ~fwd_a &
                  (a_live_ok | (~same & (pick_a != '0)));
  assign b_want = active & b_left & b_row_ready & ~fwd_b & ~same &
                  (b_live_ok | (pick_b != '0));

  assign same_bank = (next_a[2:0] == next_b[2:0]);

  always_comb begin
    if (b_live_ok) begin
      prefer_b = 1'b1;
    end else if (a_live_ok) begin
      prefer_b = 1'b0;
    end else begin
      prefer_b = (next_b < next_a);
    end
  end

  assign opa_valid = a_want & ~(b_want & same_bank & prefer_b);
  assign opa_tile  = src_a;
  assign opa_row   = next_a[5:0];
  assign opa_both  = same;
  assign opb_valid = b_want & ~(a_want & same_bank & ~prefer_b);
  assign opb_tile  = src_b;
  assign opb_row   = next_b[5:0];

  assign bank_stall_event = (opa_valid & ~opa_grant) | (opb_valid & ~opb_grant);

  assign a_live = opa_grant & a_live_ok;
  assign b_live = opb_grant & b_live_ok;
  assign a_keep = opa_grant & ~a_live;
  assign b_keep = opb_grant & ~b_live;

  // Schedule the next pair
  assign stored_pair = streaming & ~next_pair[6] & a_stored & b_stored;

  always_comb begin
    new_slot          = '0;
    new_slot.row      = next_pair[5:0];
    new_delay         = 3'd4;
    release_entries   = '0;
    if (a_live | b_live) begin
      new_slot.valid    = 1'b1;
      new_slot.a_select = a_live ? SRC'(1 << PORT) : {a_hit, 2'b00};
      new_slot.b_select = (b_live | same) ? SRC'(1 << PORT) : {b_hit, 2'b00};
      release_entries   = (a_live ? '0 : a_hit) | (b_live ? '0 : b_hit);
    end else if (fwd_live) begin
      new_slot.valid    = 1'b1;
      new_slot.a_select = (fwd_a | same) ? SRC'(1 << FWD) : {a_hit, 2'b00};
      new_slot.b_select = (fwd_b | same) ? SRC'(1 << FWD) : {b_hit, 2'b00};
      new_delay         = 3'd1;
      release_entries   = (fwd_a | same ? '0 : a_hit) | (fwd_b | same ? '0 : b_hit);
    end else if (stored_pair) begin
      new_slot.valid    = 1'b1;
      new_slot.a_select = {a_hit, 2'b00};
      new_slot.b_select = {b_hit, 2'b00};
      new_delay         = min_delay;
      if (a_wait > new_delay) begin
        new_delay = a_wait;
      end
      if (b_wait > new_delay) begin
        new_delay = b_wait;
      end
      release_entries   = a_hit | b_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      schedule <= '0;
    end else begin
      schedule[0] <= schedule[1];
      schedule[1] <= schedule[2];
      schedule[2] <= schedule[3];
      schedule[3] <= '0;
      if (new_slot.valid) begin
        schedule[new_delay - 3'd1] <= new_slot;
      end
    end
  end

  // Advance the pointers
  always_ff @(posedge clk) begin
    if (~active) begin
      next_a     <= '0;
      next_b     <= '0;
      next_pair  <= '0;
      pairs_sent <= '0;
    end else begin
      if (opa_grant | (fwd_a & (fwd_live | fwd_store))) begin
        next_a <= next_a + 7'd1;
      end
      if (opb_grant | (fwd_b & (fwd_live | fwd_store))) begin
        next_b <= next_b + 7'd1;
      end
      if (new_slot.valid) begin
        next_pair <= next_pair + 7'd1;
      end
      if (schedule[0].valid) begin
        pairs_sent <= pairs_sent + 7'd1;
      end
    end
  end

  assign cmp_reads_done = schedule[0].valid & (pairs_sent == 7'd63);
  assign forward_event  = fwd_live | fwd_store;

  // Track every entry: owner, arrival and last read
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
    end else begin
      for (int e = 0; e < ROWS; e++) begin
        if ((fwd_store & pick_fwd[e]) | (a_keep & pick_a[e]) | (b_keep & pick_b[e])) begin
          entry_valid[e] <= 1'b1;
        end else if (release_entries[e]) begin
          entry_valid[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_release <= '0;
      entry_wait    <= '0;
    end else begin
      for (int e = 0; e < ROWS; e++) begin
        if (release_entries[e]) begin
          entry_release[e] <= new_delay - 3'd1;
        end else if (entry_release[e] != '0) begin
          entry_release[e] <= entry_release[e] - 3'd1;
        end
        if (fwd_store & pick_fwd[e]) begin
          entry_wait[e] <= 3'd1;
        end else if ((a_keep & pick_a[e]) | (b_keep & pick_b[e])) begin
          entry_wait[e] <= 3'd4;
        end else if (entry_wait[e] != '0) begin
          entry_wait[e] <= entry_wait[e] - 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ROWS; e++) begin
      if (fwd_store & pick_fwd[e]) begin
        entry_a[e]   <= fwd_a | same;
        entry_b[e]   <= fwd_b | same;
        entry_row[e] <= fwd_a ? next_a[5:0] : next_b[5:0];
      end else if (a_keep & pick_a[e]) begin
        entry_a[e]   <= 1'b1;
        entry_b[e]   <= 1'b0;
        entry_row[e] <= next_a[5:0];
      end else if (b_keep & pick_b[e]) begin
        entry_a[e]   <= 1'b0;
        entry_b[e]   <= 1'b1;
        entry_row[e] <= next_b[5:0];
      end
    end
  end

  // Follow each read to its entry
  always_ff @(posedge clk) begin
    if (reset) begin
      a_pipe    <= '0;
      b_pipe    <= '0;
      fwd_entry <= '0;
    end else begin
      a_pipe    <= {a_pipe[2:0], (a_keep ? pick_a : ROWS'(0))};
      b_pipe    <= {b_pipe[2:0], (b_keep ? pick_b : ROWS'(0))};
      fwd_entry <= fwd_store ? pick_fwd : '0;
    end
  end

  // Register the captured row
  mxd_clock_gate u_gate_fwd (
    .clk         (clk),
    .enable      (fwd_live | fwd_store),
    .test_enable (test_enable),
    .gated_clock (fwd_clock)
  );

  always_ff @(posedge fwd_clock) begin
    fwd_row_data <= fwd_data;
  end

  // Write arriving rows into their entries
  assign write_from_a   = a_pipe[3];
  assign write_from_b   = b_pipe[3];
  assign write_from_fwd = fwd_entry;
  assign entry_write    = write_from_a | write_from_b | write_from_fwd;

  for (genvar e = 0; e < ROWS; e++) begin : g_entry
    logic [511:0] row_data;

    mxd_clock_gate u_gate_entry (
      .clk         (clk),
      .enable      (entry_write[e]),
      .test_enable (test_enable),
      .gated_clock (entry_clock[e])
    );

    always_ff @(posedge entry_clock[e]) begin
      if (write_from_fwd[e]) begin
        row_data <= fwd_row_data;
      end else if (write_from_b[e]) begin
        row_data <= opb_data;
      end else begin
        row_data <= opa_data;
      end
    end

    assign entry_data[e] = row_data;
  end

  // Send the scheduled pair
  mxd_clock_gate u_gate_op (
    .clk         (clk),
    .enable      (schedule[0].valid),
    .test_enable (test_enable),
    .gated_clock (op_clock)
  );

  always_ff @(posedge op_clock) begin
    logic [511:0] a_row;
    logic [511:0] b_row;
    a_row = (schedule[0].a_select[PORT] ? opa_data : '0) |
            (schedule[0].a_select[FWD] ? fwd_row_data : '0);
    b_row = (schedule[0].b_select[PORT] ? opb_data : '0) |
            (schedule[0].b_select[FWD] ? fwd_row_data : '0);
    for (int e = 0; e < ROWS; e++) begin
      a_row = a_row | (schedule[0].a_select[e + 2] ? entry_data[e] : '0);
      b_row = b_row | (schedule[0].b_select[e + 2] ? entry_data[e] : '0);
    end
    arr_opa_data <= a_row;
    arr_opb_data <= b_row;
    arr_op_row   <= schedule[0].row;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      arr_op_valid <= 1'b0;
    end else begin
      arr_op_valid <= schedule[0].valid;
    end
  end

  // Register the result row
  mxd_clock_gate u_gate_res (
    .clk         (clk),
    .enable      (arr_res_valid),
    .test_enable (test_enable),
    .gated_clock (res_clock)
  );

  always_ff @(posedge res_clock) begin
    res_data <= arr_res_data;
  end

  always_ff @(posedge clk) begin
    res_tile <= arr_res_tile;
    res_row  <= arr_res_row;
  end

  // Report the last result row once it is written
  always_ff @(posedge clk) begin
    if (reset) begin
      res_valid      <= 1'b0;
      last_result    <= 1'b0;
      cmp_write_done <= 1'b0;
    end else begin
      res_valid      <= arr_res_valid;
      last_result    <= res_valid & (res_row == 6'd63);
      cmp_write_done <= last_result;
    end
  end

  always_ff @(posedge clk) begin
    last_tile      <= res_tile;
    cmp_write_tile <= last_tile;
  end

  assign array_busy = active | res_valid | last_result | cmp_write_done;

endmodule
