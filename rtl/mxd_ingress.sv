// Dispatch and store notice ingress

module mxd_ingress #(
  parameter int ORDER_DEPTH = 32,
  parameter int QUEUE_DEPTH = 64
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         ctrl_enable,

  // dispatch link
  input  logic         disp_valid,
  input  logic [127:0] disp_data,
  input  logic [15:0]  disp_seq,
  output logic         disp_ready,

  // store notice links
  input  logic         snot_valid,
  input  logic [15:0]  snot_seq,
  input  logic [37:0]  snot_line,
  output logic         snot_ready,
  input  logic         snot_done_valid,
  input  logic [15:0]  snot_done_seq,

  // command queue
  output logic         entry_valid,
  output logic [127:0] entry_data,
  output logic [15:0]  entry_seq,
  input  logic         entry_release,
  output logic [6:0]   queue_count,

  // ordering window
  output logic         alloc_valid,
  output logic [15:0]  alloc_seq,
  output logic [37:0]  alloc_line,
  output logic         done_valid,
  output logic [15:0]  done_seq,
  input  logic [5:0]   window_count,
  input  logic         window_free
);

  logic disp_accept;
  logic snot_accept;
  logic queue_room;
  logic window_room;
  logic [6:0] window_claimed;

  assign disp_accept = disp_valid && disp_ready;
  assign snot_accept = snot_valid && snot_ready;

  // Register accepted dispatch entries
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= disp_accept;
    end
  end

  // Load the data on valid alone to keep ready off the wide enables
  always_ff @(posedge clk) begin
    if (disp_valid) begin
      entry_data <= disp_data;
      entry_seq  <= disp_seq;
    end
  end

  // Count entries from acceptance until the scoreboard takes them
  always_ff @(posedge clk) begin
    if (reset) begin
      queue_count <= '0;
    end else if (disp_accept && !entry_release) begin
      queue_count <= queue_count + 1'b1;
    end else if (!disp_accept && entry_release) begin
      queue_count <= queue_count - 1'b1;
    end
  end

  // Leave room for an entry accepted this cycle
  // A release in this cycle is not counted, so the ready output comes
  // from the counter alone and frees a slot one cycle late.
  assign queue_room = (queue_count + 7'(disp_accept)) < 7'(QUEUE_DEPTH);

  always_ff @(posedge clk) begin
    if (reset) begin
      disp_ready <= 1'b0;
    end else begin
      disp_ready <= ctrl_enable && window_room && queue_room;
    end
  end

  // Register accepted allocate notices
  always_ff @(posedge clk) begin
    if (reset) begin
      alloc_valid <= 1'b0;
    end else begin
      alloc_valid <= snot_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (snot_valid) begin
      alloc_seq  <= snot_seq;
      alloc_line <= snot_line;
    end
  end

  // Reserve window entries for notices not yet counted by the window
  // The window counts an allocate on the edge that takes it from the
  // link register, so two notices can be in flight beyond its count. An
  // entry freed by a done notice in this cycle is counted as free already,
  // so that the ready rises in the second cycle after the notice. Both
  // readies come from this count, so dispatch stops in the first cycle in
  // which the window is full.
  assign window_claimed = 7'(window_count) + 7'(alloc_valid) + 7'(snot_accept) - 7'(window_free);
  assign window_room    = window_claimed < 7'(ORDER_DEPTH);

  always_ff @(posedge clk) begin
    if (reset) begin
      snot_ready <= 1'b0;
    end else begin
      snot_ready <= window_room;
    end
  end

  // Register done notices, which are always taken
  always_ff @(posedge clk) begin
    if (reset) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= snot_done_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (snot_done_valid) begin
      done_seq <= snot_done_seq;
    end
  end

endmodule
