// Ordering window

module mxd_order_window #(
  parameter int ORDER_DEPTH = 32
) (
  input  logic        clk,
  input  logic        reset,

  // store notices
  input  logic        alloc_valid,
  input  logic [15:0] alloc_seq,
  input  logic [37:0] alloc_line,
  input  logic        done_valid,
  input  logic [15:0] done_seq,

  // occupancy
  output logic [5:0]  window_count,
  output logic        window_free,
  output logic        notice_error,

  // line check of the load-store unit
  input  logic        check_start,
  input  logic [15:0] check_seq,
  input  logic [37:0] check_line,
  output logic        check_hold
);

  logic [ORDER_DEPTH-1:0]        entry_valid;
  logic [ORDER_DEPTH-1:0]        entry_older;
  logic [ORDER_DEPTH-1:0][15:0]  entry_seq;
  logic [ORDER_DEPTH-1:0][37:0]  entry_line;
  logic [ORDER_DEPTH-1:0]        free_entry;
  logic [ORDER_DEPTH-1:0]        alloc_select;
  logic [ORDER_DEPTH-1:0]        done_match;
  logic [ORDER_DEPTH-1:0]        older_than_check;
  logic [ORDER_DEPTH-1:0]        line_match;
  logic [5:0]                    count_next;
  logic                          alloc_take;
  logic                          done_take;

  // Pick the lowest free entry
  always_comb begin
    free_entry   = ~entry_valid;
    alloc_select = free_entry & (~free_entry + ORDER_DEPTH'(1));
  end

  // Match a done notice by sequence number
  always_comb begin
    for (int i = 0; i < ORDER_DEPTH; i++) begin
      done_match[i] = entry_valid[i] & (entry_seq[i] == done_seq);
    end
  end

  assign alloc_take = alloc_valid & |alloc_select;
  assign done_take  = done_valid & |done_match;
  assign window_free = done_take;

  // Compare ages in serial-number arithmetic
  always_comb begin
    for (int i = 0; i < ORDER_DEPTH; i++) begin
      logic [15:0] distance;
      distance            = check_seq - entry_seq[i];
      older_than_check[i] = (distance != 16'd0) & ~distance[15];
    end
  end

  // Update the entries
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
      entry_older <= '0;
    end else begin
      for (int i = 0; i < ORDER_DEPTH; i++) begin
        if (alloc_valid & alloc_select[i]) begin
          entry_valid[i] <= 1'b1;
        end else if (done_valid & done_match[i]) begin
          entry_valid[i] <= 1'b0;
        end
        if (alloc_valid & alloc_select[i]) begin
          entry_older[i] <= 1'b0;
        end else if (check_start) begin
          entry_older[i] <= entry_valid[i] & older_than_check[i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ORDER_DEPTH; i++) begin
      if (alloc_valid & alloc_select[i]) begin
        entry_seq[i]  <= alloc_seq;
        entry_line[i] <= alloc_line;
      end
    end
  end

  // Hold a request while an older pending store has its line
  always_comb begin
    for (int i = 0; i < ORDER_DEPTH; i++) begin
      line_match[i] = entry_valid[i] & entry_older[i] & (entry_line[i] == check_line);
    end
  end

  assign check_hold = |line_match;

  // Count the entries
  assign count_next = window_count + 6'(alloc_take) - 6'(done_take);

  always_ff @(posedge clk) begin
    if (reset) begin
      window_count <= '0;
      notice_error <= 1'b0;
    end else begin
      window_count <= count_next;
      notice_error <= done_valid & ~|done_match;
    end
  end

endmodule
