// Tile scoreboard and in-order issue

module mxd_scoreboard (
  input  logic         clk,
  input  logic         reset,

  // queue head
  input  logic         head_valid,
  input  logic [127:0] head_entry,
  input  logic [15:0]  head_seq,
  output logic         head_take,

  // load-store unit
  output logic         lsu_issue_valid,
  input  logic         lsu_issue_ready,
  output logic         lsu_issue_store,
  output logic [2:0]   lsu_issue_tile,
  output logic [37:0]  lsu_issue_line,
  output logic [15:0]  lsu_issue_stride,
  output logic [15:0]  lsu_issue_seq,
  input  logic         lsu_row_written,
  input  logic [2:0]   lsu_row_tile,
  input  logic [5:0]   lsu_row_index,
  input  logic         lsu_load_done,
  input  logic [2:0]   lsu_load_tile,
  input  logic         lsu_store_done,
  input  logic [2:0]   lsu_store_tile,

  // array sequencer
  output logic         cmp_issue_valid,
  input  logic         cmp_issue_ready,
  output logic [15:0]  cmp_issue_op,
  output logic [2:0]   cmp_issue_dst,
  output logic [2:0]   cmp_issue_src_a,
  output logic [2:0]   cmp_issue_src_b,
  output logic         cmp_issue_same,
  output logic [511:0] row_valid,
  input  logic         cmp_reads_done,
  input  logic         cmp_write_done,
  input  logic [2:0]   cmp_write_tile,

  // barrier acknowledge
  output logic         disp_ack_valid,
  output logic [15:0]  disp_ack_seq,

  // status and events
  output logic         busy,
  output logic         retire_event,
  output logic         opcode_error
);

  localparam logic [3:0] OP_LOAD    = 4'd1;
  localparam logic [3:0] OP_STORE   = 4'd2;
  localparam logic [3:0] OP_COMPUTE = 4'd3;
  localparam logic [3:0] OP_BARRIER = 4'd4;

  // Limit the stores of one tile in flight so that a count cannot wrap
  localparam logic [2:0] READER_LIMIT = 3'd6;

  // Decode the head entry
  logic [3:0]  opcode;
  logic [2:0]  tile;
  logic [2:0]  src_a;
  logic [2:0]  src_b;
  logic [15:0] array_op;
  logic [37:0] base_line;
  logic [15:0] stride;

  assign opcode    = head_entry[3:0];
  assign tile      = head_entry[6:4];
  assign src_a     = head_entry[10:8];
  assign src_b     = head_entry[14:12];
  assign array_op  = head_entry[31:16];
  assign base_line = head_entry[101:64];
  assign stride    = head_entry[127:112];

  // Ignore the reserved bits
  logic unused_reserved;

  assign unused_reserved = ^{head_entry[111:102], head_entry[63:32], head_entry[15], head_entry[11], head_entry[7]};

  logic is_load;
  logic is_store;
  logic is_compute;
  logic is_barrier;
  logic is_unknown;

  assign is_load    = (opcode == OP_LOAD);
  assign is_store   = (opcode == OP_STORE);
  assign is_compute = (opcode == OP_COMPUTE);
  assign is_barrier = (opcode == OP_BARRIER);
  assign is_unknown = !(is_load || is_store || is_compute || is_barrier);

  // Tile state
  logic [7:0] writer_busy;
  logic [7:0] writer_compute;
  logic [7:0] writer_left;
  logic [2:0] store_readers [8];
  logic [7:0] compute_reading;
  logic [7:0] reader_idle;
  logic [7:0] reader_room;

  // Sources of the computes whose operand streams are running
  logic [3:0] source_valid;
  logic [2:0] source_a [4];
  logic [2:0] source_b [4];
  logic [1:0] source_read;
  logic [1:0] source_write;
  logic       source_full;

  assign source_full = source_valid[source_write];

  always_comb begin
    for (int t = 0; t < 8; t++) begin
      compute_reading[t] = 1'b0;
      for (int i = 0; i < 4; i++) begin
        compute_reading[t] = compute_reading[t]
                          || (source_valid[i] && ((source_a[i] == 3'(t)) || (source_b[i] == 3'(t))));
      end
      reader_idle[t] = (store_readers[t] == '0) && !compute_reading[t];
      reader_room[t] = (store_readers[t] < READER_LIMIT);
    end
  end

  // Retire writers finishing in this cycle
  always_comb begin
    writer_left = writer_busy;
    if (lsu_load_done) begin
      writer_left[lsu_load_tile] = 1'b0;
    end
    if (cmp_write_done) begin
      writer_left[cmp_write_tile] = 1'b0;
    end
  end

  // Check hazards of the head instruction
  logic lsu_slot_free;
  logic cmp_slot_free;
  logic drained;
  logic load_go;
  logic store_go;
  logic compute_go;
  logic barrier_go;
  logic unknown_go;

  assign lsu_slot_free = !lsu_issue_valid || lsu_issue_ready;
  assign cmp_slot_free = !cmp_issue_valid || cmp_issue_ready;

  // Count writers finishing in this cycle as drained, so that a barrier
  // is acknowledged in the cycle after the last load row is reported.
  assign drained = (writer_left == '0) && (reader_idle == 8'hff)
                && !lsu_issue_valid && !cmp_issue_valid;

  assign load_go = head_valid && is_load && lsu_slot_free
                && !writer_busy[tile] && reader_idle[tile];

  assign store_go = head_valid && is_store && lsu_slot_free
                 && !writer_busy[tile] && reader_room[tile];

  // A compute may read a tile that a load is still filling
  assign compute_go = head_valid && is_compute && cmp_slot_free && !source_full
                   && !writer_busy[tile] && reader_idle[tile]
                   && !(writer_busy[src_a] && writer_compute[src_a])
                   && !(writer_busy[src_b] && writer_compute[src_b]);

  assign barrier_go = head_valid && is_barrier && drained;
  assign unknown_go = head_valid && is_unknown;

  assign head_take = load_go || store_go || compute_go || barrier_go || unknown_go;

  // Hold the load-store issue until taken
  always_ff @(posedge clk) begin
    if (reset) begin
      lsu_issue_valid <= 1'b0;
    end else if (load_go || store_go) begin
      lsu_issue_valid <= 1'b1;
    end else if (lsu_issue_ready) begin
      lsu_issue_valid <= 1'b0;
    end
  end

  // Load the issue fields whenever the slot is free, to keep the issue
  // decision off their enables
  always_ff @(posedge clk) begin
    if (lsu_slot_free) begin
      lsu_issue_store  <= is_store;
      lsu_issue_tile   <= tile;
      lsu_issue_line   <= base_line;
      lsu_issue_stride <= stride;
      lsu_issue_seq    <= head_seq;
    end
  end

  // Hold the compute issue until taken
  always_ff @(posedge clk) begin
    if (reset) begin
      cmp_issue_valid <= 1'b0;
    end else if (compute_go) begin
      cmp_issue_valid <= 1'b1;
    end else if (cmp_issue_ready) begin
      cmp_issue_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cmp_slot_free) begin
      cmp_issue_op    <= array_op;
      cmp_issue_dst   <= tile;
      cmp_issue_src_a <= src_a;
      cmp_issue_src_b <= src_b;
      cmp_issue_same  <= (src_a == src_b);
    end
  end

  // Track the writer of each tile
  always_ff @(posedge clk) begin
    if (reset) begin
      writer_busy    <= '0;
      writer_compute <= '0;
    end else begin
      writer_busy <= writer_left;
      if (load_go || compute_go) begin
        writer_busy[tile]    <= 1'b1;
        writer_compute[tile] <= compute_go;
      end
    end
  end

  // Queue the sources of each issued compute
  always_ff @(posedge clk) begin
    if (reset) begin
      source_valid <= '0;
      source_read  <= '0;
      source_write <= '0;
    end else begin
      if (cmp_reads_done) begin
        source_valid[source_read] <= 1'b0;
        source_read               <= source_read + 1'b1;
      end
      if (compute_go) begin
        source_valid[source_write] <= 1'b1;
        source_write               <= source_write + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (compute_go) begin
      source_a[source_write] <= src_a;
      source_b[source_write] <= src_b;
    end
  end

  // Count the stores reading each tile
  // Both next counts are formed before the issue decision, which only
  // selects between them.
  logic [2:0] store_readers_up [8];
  logic [2:0] store_readers_kept [8];

  always_comb begin
    for (int t = 0; t < 8; t++) begin
      if (lsu_store_done && (lsu_store_tile == 3'(t))) begin
        store_readers_up[t]   = store_readers[t];
        store_readers_kept[t] = store_readers[t] - 1'b1;
      end else begin
        store_readers_up[t]   = store_readers[t] + 1'b1;
        store_readers_kept[t] = store_readers[t];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int t = 0; t < 8; t++) begin
        store_readers[t] <= '0;
      end
    end else begin
      for (int t = 0; t < 8; t++) begin
        if (store_go && (tile == 3'(t))) begin
          store_readers[t] <= store_readers_up[t];
        end else begin
          store_readers[t] <= store_readers_kept[t];
        end
      end
    end
  end

  // Mark rows that hold their data
  // A load clears its tile one cycle after it issues, to keep the issue
  // decision off 512 enables. A compute behind it reaches the array
  // sequencer a cycle later still, and the load's first row takes an L2
  // round trip. Rows come back valid from reset, because tile contents
  // survive it.
  logic       clear_valid;
  logic [2:0] clear_tile;

  always_ff @(posedge clk) begin
    if (reset) begin
      clear_valid <= 1'b0;
    end else begin
      clear_valid <= load_go;
    end
  end

  always_ff @(posedge clk) begin
    clear_tile <= tile;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      row_valid <= '1;
    end else begin
      if (clear_valid) begin
        row_valid[{clear_tile, 6'd0} +: 64] <= '0;
      end
      if (lsu_row_written) begin
        row_valid[{lsu_row_tile, lsu_row_index}] <= 1'b1;
      end
    end
  end

  // Acknowledge a drained barrier
  always_ff @(posedge clk) begin
    if (reset) begin
      disp_ack_valid <= 1'b0;
      disp_ack_seq   <= '0;
    end else begin
      disp_ack_valid <= barrier_go;
      if (head_valid && is_barrier) begin
        disp_ack_seq <= head_seq;
      end
    end
  end

  // Report events and activity
  always_ff @(posedge clk) begin
    if (reset) begin
      retire_event <= 1'b0;
      opcode_error <= 1'b0;
      busy         <= 1'b0;
    end else begin
      retire_event <= head_take;
      opcode_error <= unknown_go;
      busy         <= head_valid || !drained;
    end
  end

endmodule
