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
  input  logic         cmp_issue_same,
  input  logic [511:0] row_valid,
  input  logic         lsu_row_written,
  input  logic [2:0]   lsu_row_tile,
  input  logic [5:0]   lsu_row_index,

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

  // Rows A and B may each run LEAD rows ahead of the next pair. Every row
  // obtained or captured for a pair that is not yet scheduled holds the
  // entry of its own offset, so at most 2 * LEAD entries are valid before
  // the command is taken and 2 * LEAD - 1 while pairs stream, because a
  // complete head pair is scheduled at once. The rows captured three and
  // four ahead of a missing head row can make that 2 * LEAD + 1, but they
  // are taken only while no entry is closed, and no pair can follow before
  // the head row. A released entry stays closed to captures while its slot
  // may still read it, at most two entries released with a delay of 3 in the
  // previous cycle. A compute is taken, and starts to capture, only in the
  // cycle after the older one has scheduled its last pair, so the two never
  // hold entries at the same time. Rows of the younger one that arrive
  // before then are read from the banks. Eight entries therefore always
  // leave one free for a capture. Every load row within the lead is captured
  // as it passes, whether or not it is its operand's next row. While pairs
  // stream and the other operand holds no row, an operand's next row is
  // captured up to BEYOND rows ahead, while four entries are free ahead of
  // the cycle's read grants. A row further ahead is read from its bank after
  // its write. A read of a head pair's missing row needs only its own entry
  // and the one kept for a capture, whatever rows the operands hold ahead.
  localparam int LEAD   = 3;
  localparam int BEYOND = 5;
  localparam int ROWS = 8;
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
  logic        fwd_active;
  logic        issuing;
  logic        running;
  logic        streaming;
  logic        command_wait;
  logic        command_clear;
  logic [15:0] op;
  logic [2:0]  dst;
  logic [2:0]  src_a;
  logic [2:0]  src_b;
  logic        same;
  logic        cur_same;
  logic        active_copy;
  logic        same_copy;
  logic        cur_same_copy;
  logic        tile_a_match;
  logic        tile_b_match;

  // row pointers and the rows of each source tile held in their banks
  logic [6:0]  next_a;
  logic [6:0]  next_b;
  logic [6:0]  next_pair;
  logic [6:0]  pairs_sent;
  logic [2:0]  a_ahead;
  logic [2:0]  b_ahead;
  logic [63:0] a_rows;
  logic [63:0] b_rows;
  logic [63:0] a_rows_next;
  logic [63:0] b_rows_next;
  logic [63:0] written_mask;

  // partner store
  logic [ROWS-1:0]        entry_valid;
  logic [ROWS-1:0]        entry_a;
  logic [ROWS-1:0]        entry_b;
  logic [ROWS-1:0][2:0]   entry_offset;
  logic [ROWS-1:0][2:0]   entry_wait;
  logic [ROWS-1:0][1:0]   entry_release;
  logic [ROWS-1:0][511:0] entry_data;
  logic [ROWS-1:0]        entry_clock;
  logic [ROWS-1:0]        entry_write;
  logic [ROWS-1:0]        write_from_a;
  logic [ROWS-1:0]        write_from_b;
  logic [ROWS-1:0]        write_from_fwd;

  // read tag pipelines, one-hot entry
  logic [3:0][ROWS-1:0]   a_pipe;
  logic [3:0][ROWS-1:0]   b_pipe;
  logic [ROWS-1:0]        fwd_entry;
  logic [511:0]           fwd_row_data;
  logic                   fwd_clock;

  // schedule of pairs by cycles to go; a delay never exceeds 3
  slot_t [2:0]  schedule;
  slot_t        new_slot;
  logic [1:0]   new_delay;
  logic [1:0]   min_delay;

  logic         a_left;
  logic         b_left;
  logic         a_room;
  logic         b_room;
  logic         beyond_room;
  logic         a_at_pair;
  logic         b_at_pair;
  logic [ROWS-1:0] a_hit;
  logic [ROWS-1:0] b_hit;
  logic         a_stored;
  logic         b_stored;
  logic [2:0]   a_wait;
  logic [2:0]   b_wait;
  logic [1:0]   a_need;
  logic [1:0]   b_need;
  logic         a_beat;
  logic         b_beat;
  logic         fwd_a;
  logic         fwd_b;
  logic [6:0]   fwd_back_one;
  logic [6:0]   fwd_back_two;
  logic         a_one_ahead;
  logic         a_two_ahead;
  logic         b_one_ahead;
  logic         b_two_ahead;
  logic         a_held_two;
  logic         b_held_two;
  logic [1:0]   a_span;
  logic [1:0]   b_span;
  logic         early_a;
  logic         early_b;
  logic [6:0]   a_distance;
  logic [6:0]   b_distance;
  logic         a_far_ahead;
  logic         b_far_ahead;
  logic         far_a;
  logic         far_b;
  logic [4:3]   a_far_rows;
  logic [4:3]   b_far_rows;
  logic         early_store;
  logic         a_skip;
  logic         b_skip;
  logic         a_held_step;
  logic         b_held_step;
  logic         fwd_write;
  logic         entry_fill;
  logic         cap_a;
  logic         cap_b;
  logic [1:0]   fwd_select;
  logic [3:0]   case_direct;
  logic [3:0]   case_store;
  logic [3:0]   case_taken;
  logic [3:0]   case_pair;
  logic         pair_go;
  logic         fwd_direct;
  logic         fwd_store;
  logic         fwd_taken;
  logic         delay_one;
  logic [ROWS-1:0] free_entry;
  logic [ROWS-1:0] free_after_fwd;
  logic [ROWS-1:0] pick_fwd;
  logic [ROWS-1:0] pick_a;
  logic [ROWS-1:0] pick_b;
  logic         one_free;
  logic         a_granted;
  logic         b_granted;
  logic         a_read;
  logic         b_read;
  logic         opa_ahead;
  logic         opb_ahead;
  logic [15:0]  ahead_a_case;
  logic [15:0]  ahead_b_case;
  logic         a_advance;
  logic         b_advance;
  logic         active_next;
  logic [6:0]   next_a_step;
  logic [2:0]   a_ahead_step;
  logic [2:0]   b_ahead_step;
  logic [6:0]   next_b_step;
  logic         a_ready_hold;
  logic         a_ready_step;
  logic         b_ready_hold;
  logic         b_ready_step;
  logic [1:0]   any_free;
  logic [1:0]   two_free;
  logic         entry_closed;
  logic [1:0]   three_free;
  logic [1:0]   four_free;
  logic         spare_entries;
  logic [15:0]  request_a;
  logic [15:0]  request_b;
  logic [3:0]   request_select;
  logic [ROWS-1:0] release_entries;
  logic [2:0][2:0] a_capture_offset;
  logic [2:0][2:0] b_capture_offset;
  logic [2:0][2:0] a_capture_paired;
  logic [2:0][2:0] b_capture_paired;

  logic         op_clock;
  logic         res_clock;
  logic         last_result;
  logic [2:0]   last_tile;

  // Accept a compute and offer its command
  // Hold the command back until row 0 of one source is captured or granted,
  // or both wait in their banks. A row-0 beat that passed before the issue,
  // whose write has not landed, then also counts as still to come. The
  // command is offered two cycles after the grant, so a row-0 beat in or
  // after the command cycle always finds its partner held or read granted
  // at least one cycle earlier and pair 0 leaves within four cycles of the
  // beat. Until the command is taken each ahead count equals its pointer, so
  // a nonzero count means row 0 is held.
  assign cmp_issue_ready = ~active;
  assign issuing         = cmp_issue_valid & ~active;
  assign running         = fwd_active | cmp_issue_valid;
  assign streaming       = active & ~command_wait;
  assign command_clear   = (a_ahead != 3'd0) | (b_ahead != 3'd0) | (a_ready_hold & b_ready_hold) |
                           cur_same_copy;

  always_ff @(posedge clk) begin
    if (reset) begin
      active        <= 1'b0;
      command_wait  <= 1'b0;
      arr_cmd_valid <= 1'b0;
    end else begin
      if (issuing) begin
        active        <= 1'b1;
        command_wait  <= 1'b1;
        arr_cmd_valid <= command_clear;
      end else begin
        if (arr_cmd_valid & arr_cmd_ready) begin
          command_wait  <= 1'b0;
          arr_cmd_valid <= 1'b0;
        end else if (command_wait & command_clear) begin
          arr_cmd_valid <= 1'b1;
        end
        if (cmp_reads_done) begin
          active <= 1'b0;
        end
      end
    end
  end

  // Keep copies of active and same for the pair and request decisions
  // These start the longest paths, and active itself drives every enable of
  // the sequencer. The synthesis script keeps every register, so the copies
  // stay apart.
  always_ff @(posedge clk) begin
    if (reset) begin
      fwd_active  <= 1'b0;
      active_copy <= 1'b0;
    end else begin
      fwd_active  <= active_next;
      active_copy <= active_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      op  <= '0;
      dst <= '0;
    end else if (~active) begin
      op  <= cmp_issue_op;
      dst <= cmp_issue_dst;
    end
  end

  always_ff @(posedge clk) begin
    if (~active) begin
      src_a     <= cmp_issue_src_a;
      src_b     <= cmp_issue_src_b;
      same      <= cmp_issue_same;
      same_copy <= cmp_issue_same;
    end
  end

  assign arr_cmd_op  = op;
  assign arr_cmd_dst = dst;

  // Copy the row-valid bits of both sources at issue and follow the load writes
  // The scoreboard clears a tile before a compute behind its load issues,
  // and no load of a source tile issues while the compute reads it.
  always_comb begin
    written_mask = '0;
    written_mask[lsu_row_index] = lsu_row_written;
  end

  always_comb begin
    if (issuing) begin
      a_rows_next = row_valid[{cmp_issue_src_a, 6'd0} +: 64] |
                    (lsu_row_tile == cmp_issue_src_a ? written_mask : '0);
      b_rows_next = row_valid[{cmp_issue_src_b, 6'd0} +: 64] |
                    (lsu_row_tile == cmp_issue_src_b ? written_mask : '0);
    end else begin
      a_rows_next = a_rows | (lsu_row_tile == src_a ? written_mask : '0);
      b_rows_next = b_rows | (lsu_row_tile == src_b ? written_mask : '0);
    end
  end

  always_ff @(posedge clk) begin
    a_rows <= a_rows_next;
    b_rows <= b_rows_next;
  end

  // Find the rows of the next pair in the partner store
  always_comb begin
    for (int e = 0; e < ROWS; e++) begin
      a_hit[e] = entry_valid[e] & entry_a[e] & (entry_offset[e] == 3'd0);
      b_hit[e] = entry_valid[e] & entry_b[e] & (entry_offset[e] == 3'd0);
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

  // A row still in flight from its bank passes the read port one cycle
  // before it lands in its entry, and a pair can take it there.
  assign a_need = (a_wait >= 3'd2) ? 2'(a_wait - 3'd1) : 2'd0;
  assign b_need = (b_wait >= 3'd2) ? 2'(b_wait - 3'd1) : 2'd0;

  // Keep every scheduled pair ahead of a new one
  always_comb begin
    if (schedule[2].valid) begin
      min_delay = 2'd3;
    end else if (schedule[1].valid) begin
      min_delay = 2'd2;
    end else begin
      min_delay = 2'd1;
    end
  end

  assign a_left    = ~next_a[6];
  assign b_left    = ~next_b[6];
  assign a_room    = (a_ahead < 3'(LEAD)) | (beyond_room & (a_ahead < 3'(BEYOND)) & (b_ahead == 3'd0));
  assign b_room    = (b_ahead < 3'(LEAD)) | (beyond_room & (b_ahead < 3'(BEYOND)) & (a_ahead == 3'd0));
  assign a_at_pair = (a_ahead == 3'd0);
  assign b_at_pair = (b_ahead == 3'd0);

  // Capture a load row at the head of either operand, from the issue on
  assign cur_same      = fwd_active ? same : cmp_issue_same;
  assign cur_same_copy = active_copy ? same_copy : cmp_issue_same;
  assign tile_a_match  = fwd_active ? (fwd_tile == src_a) : (fwd_tile == cmp_issue_src_a);
  assign tile_b_match  = fwd_active ? (fwd_tile == src_b) & ~same
                                    : (fwd_tile == cmp_issue_src_b) & ~cmp_issue_same;

  assign a_beat  = running & ctrl_forward_enable & fwd_valid & tile_a_match;
  assign b_beat  = running & ctrl_forward_enable & fwd_valid & tile_b_match;
  assign fwd_a   = a_beat & a_left & a_room & (fwd_row == next_a[5:0]);
  assign fwd_b   = b_beat & b_left & b_room & (fwd_row == next_b[5:0]);
  assign cap_a   = fwd_a & a_at_pair;
  assign cap_b   = fwd_b & b_at_pair;

  // Capture a load row one or two ahead of the next row as well
  // Such a row would otherwise reach its operand only through a bank read
  // after its write, which a result burst can hold back for several cycles,
  // too late for a pair that the partner's beat completes. It takes the
  // entry of its own offset within the lead, and the pointer steps over it
  // without a read, together with the row it leaves. None is taken while the
  // other operand runs past its lead, whose rows already wait for these.
  assign fwd_back_one = {1'b0, fwd_row} - 7'd1;
  assign fwd_back_two = {1'b0, fwd_row} - 7'd2;
  assign a_one_ahead  = (fwd_back_one == next_a) & (a_ahead < 3'd2) & ~b_ahead[2];
  assign a_two_ahead  = (fwd_back_two == next_a) & (a_ahead == 3'd0) & ~b_ahead[2];
  assign b_one_ahead  = (fwd_back_one == next_b) & (b_ahead < 3'd2) & ~a_ahead[2];
  assign b_two_ahead  = (fwd_back_two == next_b) & (b_ahead == 3'd0) & ~a_ahead[2];
  assign early_a      = a_beat & (a_one_ahead | a_two_ahead | a_far_ahead);
  assign early_b      = b_beat & (b_one_ahead | b_two_ahead | b_far_ahead);
  assign early_store  = (early_a | early_b) & one_free;

  // Capture load rows three and four rows ahead of a missing head row
  // Such a row's bank write can land after the pairs before it have gone,
  // when a queue of load writes or a result burst holds it back. Only the
  // operand whose head row is missing takes these rows, while the other
  // holds its own and none of them, and only while two entries are free
  // ahead of the cycle's grants and none is closed.
  assign a_distance  = {1'b0, fwd_row} - next_a;
  assign b_distance  = {1'b0, fwd_row} - next_b;
  assign a_far_ahead = (a_distance >= 7'd3) & (a_distance <= 7'd4) & (a_ahead == 3'd0) & (b_ahead != 3'd0) &
                       ~b_ahead[2] & (b_far_rows == '0) & two_free[0] & ~entry_closed;
  assign b_far_ahead = (b_distance >= 7'd3) & (b_distance <= 7'd4) & (b_ahead == 3'd0) & (a_ahead != 3'd0) &
                       ~a_ahead[2] & (a_far_rows == '0) & two_free[0] & ~entry_closed;
  assign far_a       = early_store & a_beat & a_far_ahead;
  assign far_b       = early_store & b_beat & b_far_ahead;

  always_comb begin
    new_delay = min_delay;
    if (a_need > new_delay) begin
      new_delay = a_need;
    end
    if (b_need > new_delay) begin
      new_delay = b_need;
    end
  end

  // A captured row goes straight on only with a delay of 1, else it needs an entry
  // The pair is written from the delay and the free entry, both from flops,
  // rather than from the capture outcome, to keep it off the capture compare.
  always_comb begin
    logic [ROWS-1:0] late;
    for (int e = 0; e < ROWS; e++) begin
      late[e] = entry_wait[e] >= 3'd3;
    end
    delay_one = ~schedule[2].valid & ~schedule[1].valid & ~|((a_hit | b_hit) & late);
  end

  // Schedule the head pair once both rows are stored, in flight or captured
  // Every outcome is formed for each value of the two forward matches, which
  // are the latest inputs here and then only select.
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic match_a;
      logic match_b;
      logic take_a;
      logic take_b;
      logic have_a;
      logic have_b;
      logic ready;
      logic direct;
      logic store;
      {match_a, match_b} = 2'(c);
      take_a = match_a & a_at_pair;
      take_b = match_b & b_at_pair;
      have_a = a_stored | take_a;
      have_b = cur_same_copy ? have_a : (b_stored | take_b);
      ready  = streaming & ~next_pair[6] & have_a & have_b;
      direct = ready & (take_a | take_b) & delay_one;
      store  = (match_a | match_b) & ~direct & one_free;
      case_direct[c] = direct;
      case_store[c]  = store;
      case_taken[c]  = direct | store;
      case_pair[c]   = ready & (~(take_a | take_b) | one_free | delay_one);
    end
  end

  assign fwd_select = {fwd_a, fwd_b};
  assign fwd_direct = case_direct[fwd_select];
  assign fwd_store  = case_store[fwd_select];
  assign fwd_taken  = case_taken[fwd_select];
  assign pair_go    = case_pair[fwd_select];
  assign fwd_write  = fwd_taken | early_store;
  assign entry_fill = fwd_store | early_store;

  // Allocate partner store entries
  always_comb begin
    for (int e = 0; e < ROWS; e++) begin
      free_entry[e] = ~entry_valid[e] & (entry_release[e] <= 2'd1);
    end
  end

  // Keep the lowest free entry for a capture whether or not one comes, so
  // that the read entries do not wait for the capture compares. A read is
  // requested only while two entries are free, three when both operands
  // request, so the read still finds its own. A head row's read that may
  // take the last entry takes the one kept for a capture, since none can
  // come then.
  assign pick_fwd       = free_entry & (~free_entry + ROWS'(1));
  assign free_after_fwd = free_entry & ~pick_fwd;
  assign pick_a         = (free_after_fwd != '0) ? free_after_fwd & (~free_after_fwd + ROWS'(1)) : pick_fwd;

  always_comb begin
    pick_b = '0;
    for (int e = 0; e < ROWS; e++) begin
      if (free_entry[e]) begin
        pick_b = ROWS'(1) << e;
      end
    end
  end

  assign one_free = |free_entry;

  always_comb begin
    entry_closed = 1'b0;
    for (int e = 0; e < ROWS; e++) begin
      entry_closed = entry_closed | (entry_release[e] != 2'd0);
    end
  end

  // Count the entries free in the next cycle ahead, taking every request of
  // this cycle as granted and no entry as released. The count is low by at
  // most the lost requests and the releases, which only delays a read. Both
  // outcomes of a capture are counted, which then only selects.
  always_comb begin
    for (int f = 0; f < 2; f++) begin
      logic [ROWS-1:0] taken_fwd;
      logic [ROWS-1:0] left;
      logic [ROWS-1:0] taken_a;
      logic [ROWS-1:0] taken_b;
      int              free_count;
      taken_fwd = (f == 1) ? pick_fwd : '0;
      left      = free_entry & ~taken_fwd;
      taken_a   = left & (~left + ROWS'(1));
      taken_b   = '0;
      for (int e = 0; e < ROWS; e++) begin
        if (left[e]) begin
          taken_b = ROWS'(1) << e;
        end
      end
      free_count = 0;
      for (int e = 0; e < ROWS; e++) begin
        logic stays_free;
        stays_free = ~entry_valid[e] & (entry_release[e] <= 2'd2) & ~taken_fwd[e] &
                     ~(opa_valid & taken_a[e]) & ~(opb_valid & taken_b[e]);
        free_count = free_count + int'(stays_free);
      end
      any_free[f]   = (free_count >= 1);
      two_free[f]   = (free_count >= 2);
      three_free[f] = (free_count >= 3);
      four_free[f]  = (free_count >= 4);
    end
  end

  // Let one operand run past its lead while the other holds no row
  // Its next row can then arrive while the lead is full, and its partner a
  // few beats later, sooner than the row could come back from its bank. Such
  // a row is captured only while four entries are free before the cycle's
  // grants, so one is left after them and the capture, and the other operand
  // captures no row ahead meanwhile. Its next row completes the head pair at
  // once. The count is registered to keep it off the capture compares.
  always_ff @(posedge clk) begin
    if (reset) begin
      spare_entries <= 1'b0;
    end else begin
      spare_entries <= four_free[entry_fill];
    end
  end

  assign beyond_room = streaming & ~cur_same_copy & spare_entries;

  // Register the bank read requests, chosen from the pointers of the next cycle
  // Every outcome of the grants, the pair and the capture is evaluated from
  // flops, and those late signals only select, so the arbiter sees flops
  // alone. A request for a row that is captured in the same cycle stays out,
  // and its grant is dropped below.
  // A step leaves the pointer's row and every row captured ahead right
  // behind it, so the row beyond them is looked up and requested at once.
  assign active_next  = issuing | (active & ~cmp_reads_done);
  assign a_span       = a_held_step ? (a_held_two ? 2'd3 : 2'd2) : 2'd1;
  assign b_span       = cur_same ? a_span : b_held_step ? (b_held_two ? 2'd3 : 2'd2) : 2'd1;
  assign next_a_step  = next_a + 7'(a_span);
  assign a_ahead_step = a_ahead + 3'(a_span);
  assign b_ahead_step = b_ahead + 3'(b_span);
  assign next_b_step  = next_b + 7'(b_span);

  // Look the rows up in the registered copies and compare the row written in
  // this cycle on its own, to keep the written mask off the row selects.
  // The pointers are cleared before an issue, so an issuing compute looks up
  // rows 0 and 1 alone rather than a whole tile of row-valid bits.
  always_comb begin
    logic       a_written;
    logic       b_written;
    a_written = lsu_row_written & (lsu_row_tile == (issuing ? cmp_issue_src_a : src_a));
    b_written = lsu_row_written & (lsu_row_tile == (issuing ? cmp_issue_src_b : src_b));
    if (issuing) begin
      a_ready_hold = row_valid[{cmp_issue_src_a, 6'd0}] | (a_written & (lsu_row_index == 6'd0));
      a_ready_step = row_valid[{cmp_issue_src_a, 6'd1}] | (a_written & (lsu_row_index == 6'd1));
      b_ready_hold = row_valid[{cmp_issue_src_b, 6'd0}] | (b_written & (lsu_row_index == 6'd0));
      b_ready_step = row_valid[{cmp_issue_src_b, 6'd1}] | (b_written & (lsu_row_index == 6'd1));
    end else begin
      a_ready_hold = a_rows[next_a[5:0]] | (a_written & (lsu_row_index == next_a[5:0]));
      a_ready_step = a_rows[next_a_step[5:0]] | (a_written & (lsu_row_index == next_a_step[5:0]));
      b_ready_hold = b_rows[next_b[5:0]] | (b_written & (lsu_row_index == next_b[5:0]));
      b_ready_step = b_rows[next_b_step[5:0]] | (b_written & (lsu_row_index == next_b_step[5:0]));
    end
  end

  // Index the requests by the forward matches and the grants, the latest
  // inputs, and form the pointer steps of each case from them
  // While the pointer's row is not yet in its bank, and so can only come
  // from the forward path or a later write, the row right behind it is read
  // ahead if it is in its bank and within the lead. It is held as a row
  // captured ahead is, and the step that leaves the pointer's row spans it.
  // An ahead grant moves no pointer, and the row it reads is requested by
  // no other case of the same cycle.
  always_comb begin
    for (int c = 0; c < 16; c++) begin
      logic       match_a;
      logic       match_b;
      logic       grant_a;
      logic       grant_b;
      logic       taken;
      logic       step_a;
      logic       step_b;
      logic       got_a;
      logic       got_b;
      logic       paired;
      logic       captured;
      logic [2:0] held_a;
      logic [2:0] held_b;
      logic       lead_a;
      logic       lead_b;
      logic       near_a;
      logic       near_b;
      logic       read_on_a;
      logic       read_on_b;
      logic       want_a;
      logic       want_b;
      logic       head_a;
      logic       head_b;
      logic       b_first;
      logic       a_full;
      logic       b_full;
      logic       one_bank;
      logic       favour_b;
      {match_a, match_b, grant_a, grant_b} = 4'(c);
      taken    = case_taken[{match_a, match_b}];
      got_a    = grant_a & opa_ahead;
      got_b    = grant_b & opb_ahead;
      step_a   = a_skip | (grant_a & ~opa_ahead & ~match_a) | (match_a & taken);
      step_b   = cur_same_copy ? step_a : (b_skip | (grant_b & ~opb_ahead & ~match_b) | (match_b & taken));
      paired   = case_pair[{match_a, match_b}];
      captured = match_a | match_b | a_beat | b_beat;
      held_a   = a_ahead + (step_a ? 3'(a_span) : 3'd0);
      held_b   = b_ahead + (step_b ? 3'(b_span) : 3'd0);

      // Compare the rows held before the pair, which takes one of each, so
      // that the pair only selects
      lead_a   = paired ? (held_a <= 3'(LEAD)) : (held_a < 3'(LEAD));
      lead_b   = paired ? (held_b <= 3'(LEAD)) : (held_b < 3'(LEAD));
      near_a   = paired ? (held_a <= 3'd2) : (held_a < 3'd2);
      near_b   = paired ? (held_b <= 3'd2) : (held_b < 3'd2);
      read_on_a = step_a | ~a_ready_hold;
      read_on_b = step_b | ~b_ready_hold;
      ahead_a_case[c] = ~step_a & ~a_ready_hold;
      ahead_b_case[c] = ~step_b & ~b_ready_hold;
      if (step_a) begin
        want_a = ~got_a & ~next_a_step[6] & lead_a & a_ready_step & ~(a_held_step & a_held_two & a_far_rows[3]);
      end else if (a_ready_hold) begin
        want_a = ~next_a[6] & lead_a;
      end else begin
        want_a = ~got_a & ~a_held_step & ~next_a_step[6] & near_a & a_ready_step;
      end
      if (step_b) begin
        want_b = ~got_b & ~next_b_step[6] & lead_b & b_ready_step & ~(b_held_step & b_held_two & b_far_rows[3]);
      end else if (b_ready_hold) begin
        want_b = ~next_b[6] & lead_b;
      end else begin
        want_b = ~got_b & ~b_held_step & ~next_b_step[6] & near_b & b_ready_step;
      end

      // Keep an entry for each read and one for a capture
      // A read of a head pair's missing row goes first, so that it is never
      // held back by rows that the other operand holds ahead.

      // Let the head row's read take the last entry while no capture can
      // come: its operand holds both rows behind it, and the other operand
      // its whole lead
      a_full   = a_held_step & a_held_two & (b_ahead >= 3'(LEAD));
      b_full   = b_held_step & b_held_two & (a_ahead >= 3'(LEAD));
      head_a   = a_at_pair & ~step_a & a_ready_hold;
      head_b   = b_at_pair & ~step_b & b_ready_hold;
      want_a   = active_next & want_a;
      want_b   = active_next & want_b & ~cur_same_copy;
      b_first  = want_b & head_b & ~head_a;
      {want_a, want_b} = {want_a & (three_free[captured] | (two_free[captured] & ~b_first) |
                                    (any_free[captured] & head_a & a_full)),
                          want_b & (three_free[captured] | (two_free[captured] & (~want_a | b_first)) |
                                    (any_free[captured] & head_b & b_full))};
      one_bank = ((read_on_a ? next_a_step[2:0] : next_a[2:0]) == (read_on_b ? next_b_step[2:0] : next_b[2:0]));
      favour_b = (held_b < held_a);
      request_a[c] = want_a & ~(want_b & one_bank & favour_b);
      request_b[c] = want_b & ~(want_a & one_bank & ~favour_b);
    end
  end

  assign request_select = {fwd_a, fwd_b, opa_grant, opb_grant};

  always_ff @(posedge clk) begin
    if (reset) begin
      opa_valid <= 1'b0;
      opb_valid <= 1'b0;
      opa_ahead <= 1'b0;
      opb_ahead <= 1'b0;
    end else begin
      opa_valid <= request_a[request_select];
      opb_valid <= request_b[request_select];
      opa_ahead <= ahead_a_case[request_select];
      opb_ahead <= ahead_b_case[request_select];
    end
  end

  assign opa_tile  = src_a;
  assign opa_row   = opa_ahead ? next_a_step[5:0] : next_a[5:0];
  assign opa_both  = same;
  assign opb_tile  = src_b;
  assign opb_row   = opb_ahead ? next_b_step[5:0] : next_b[5:0];

  // A grant of the pointer's row steps the pointer unless the row is
  // captured in the same cycle. A grant of the row behind it is kept.
  assign a_granted = opa_grant & ~opa_ahead & ~fwd_a;
  assign b_granted = opb_grant & ~opb_ahead & ~fwd_b;
  assign a_read    = opa_grant & (opa_ahead | ~fwd_a);
  assign b_read    = opb_grant & (opb_ahead | ~fwd_b);

  assign bank_stall_event = (opa_valid & ~opa_grant) | (opb_valid & ~opb_grant);

  // Select each operand of the new pair
  always_comb begin
    new_slot          = '0;
    new_slot.valid    = pair_go;
    new_slot.row      = next_pair[5:0];
    release_entries   = '0;
    if (cap_a) begin
      new_slot.a_select = fwd_direct ? SRC'(1 << FWD) : {pick_fwd, 2'b00};
    end else if (a_need == new_delay) begin
      new_slot.a_select = SRC'(1 << PORT);
    end else begin
      new_slot.a_select = {a_hit, 2'b00};
    end
    if (cur_same) begin
      new_slot.b_select = new_slot.a_select;
    end else if (cap_b) begin
      new_slot.b_select = fwd_direct ? SRC'(1 << FWD) : {pick_fwd, 2'b00};
    end else if (b_need == new_delay) begin
      new_slot.b_select = SRC'(1 << PORT);
    end else begin
      new_slot.b_select = {b_hit, 2'b00};
    end
    if (pair_go) begin
      release_entries = a_hit | b_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      schedule <= '0;
    end else begin
      schedule[0] <= schedule[1];
      schedule[1] <= schedule[2];
      schedule[2] <= '0;
      if (pair_go) begin
        schedule[new_delay - 2'd1] <= new_slot;
      end
    end
  end

  // Advance the pointers
  assign a_advance = a_granted | (fwd_a & fwd_taken) | a_skip;
  assign b_advance = cur_same ? a_advance : (b_granted | (fwd_b & fwd_taken) | b_skip);

  // Form both pointer steps ahead, so that the late advance only selects
  always_ff @(posedge clk) begin
    if (~running | cmp_reads_done) begin
      next_a     <= '0;
      next_b     <= '0;
      next_pair  <= '0;
      pairs_sent <= '0;
      a_ahead    <= '0;
      b_ahead    <= '0;
    end else begin
      next_a    <= a_advance ? next_a_step : next_a;
      next_b    <= b_advance ? next_b_step : next_b;
      next_pair <= next_pair + 7'(pair_go);
      a_ahead   <= a_advance ? (pair_go ? a_ahead_step - 3'd1 : a_ahead_step)
                             : (pair_go ? a_ahead - 3'd1 : a_ahead);
      b_ahead   <= b_advance ? (pair_go ? b_ahead_step - 3'd1 : b_ahead_step)
                             : (pair_go ? b_ahead - 3'd1 : b_ahead);
      if (schedule[0].valid) begin
        pairs_sent <= pairs_sent + 7'd1;
      end
    end
  end

  // Follow rows captured ahead until the pointer has stepped over them
  // A step spans the rows held at the start of the cycle. A row captured in
  // the cycle of the step that lands the pointer on it is stepped over in
  // the next cycle, as a skip, which requests the row beyond it at once.
  always_ff @(posedge clk) begin
    logic a_one;
    logic a_two;
    logic b_one;
    logic b_two;
    logic [4:0] a_far;
    logic [4:0] b_far;
    logic [4:0] a_far_left;
    logic [4:0] b_far_left;
    a_one = a_held_step | (early_store & a_beat & a_one_ahead) | (opa_grant & opa_ahead);
    a_two = a_held_two | (early_store & a_beat & a_two_ahead);
    b_one = b_held_step | (early_store & b_beat & b_one_ahead) | (opb_grant & opb_ahead);
    b_two = b_held_two | (early_store & b_beat & b_two_ahead);

    // Shift the rows held further ahead by the step, and hand those that come
    // within two rows of the pointer to the flags above
    a_far = {a_far_rows, 3'b000} | (far_a ? 5'(1) << a_distance[2:0] : 5'd0);
    b_far = {b_far_rows, 3'b000} | (far_b ? 5'(1) << b_distance[2:0] : 5'd0);
    a_far_left = a_advance ? a_far >> a_span : a_far;
    b_far_left = b_advance ? b_far >> b_span : b_far;
    if (~running | cmp_reads_done) begin
      a_skip      <= 1'b0;
      a_held_step <= 1'b0;
      a_held_two  <= 1'b0;
      a_far_rows  <= '0;
      b_skip      <= 1'b0;
      b_held_step <= 1'b0;
      b_held_two  <= 1'b0;
      b_far_rows  <= '0;
    end else begin
      a_skip      <= (a_advance & (a_held_step ? ~a_held_two & a_two : a_one)) | (a_advance & a_far_left[0]);
      a_held_step <= (a_advance ? ~a_held_step & a_two : a_one) | (a_advance & a_far_left[1]);
      a_held_two  <= (~a_advance & a_two) | (a_advance & a_far_left[2]);
      a_far_rows  <= a_far_left[4:3];
      b_skip      <= (b_advance & (b_held_step ? ~b_held_two & b_two : b_one)) | (b_advance & b_far_left[0]);
      b_held_step <= (b_advance ? ~b_held_step & b_two : b_one) | (b_advance & b_far_left[1]);
      b_held_two  <= (~b_advance & b_two) | (b_advance & b_far_left[2]);
      b_far_rows  <= b_far_left[4:3];
    end
  end

  assign cmp_reads_done = schedule[0].valid & (pairs_sent == 7'd63);
  assign forward_event  = fwd_write;

  // Track every entry: owner, row, arrival and last read
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid   <= '0;
      entry_release <= '0;
      entry_wait    <= '0;
    end else begin
      for (int e = 0; e < ROWS; e++) begin
        if ((entry_fill & pick_fwd[e] & ~(pair_go & (cap_a | cap_b))) |
            (a_read & pick_a[e]) | (b_read & pick_b[e])) begin
          entry_valid[e] <= 1'b1;
        end else if (release_entries[e]) begin
          entry_valid[e] <= 1'b0;
        end
        if (release_entries[e] | (fwd_store & pick_fwd[e] & pair_go & (cap_a | cap_b))) begin
          entry_release[e] <= new_delay - 2'd1;
        end else if (entry_release[e] != '0) begin
          entry_release[e] <= entry_release[e] - 2'd1;
        end
        if (entry_fill & pick_fwd[e]) begin
          entry_wait[e] <= 3'd1;
        end else if ((a_read & pick_a[e]) | (b_read & pick_b[e])) begin
          entry_wait[e] <= 3'd4;
        end else if (entry_wait[e] != '0) begin
          entry_wait[e] <= entry_wait[e] - 3'd1;
        end
      end
    end
  end

  // Select each new offset first and take the pair off last, because the pair
  // is the latest of the controls
  // The offsets of a capture are summed from the flops for each distance
  // ahead, both with and without the pair, so the compares only select.
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      a_capture_offset[k] = a_ahead + 3'(k);
      b_capture_offset[k] = b_ahead + 3'(k);
      a_capture_paired[k] = a_ahead + 3'(k) - 3'd1;
      b_capture_paired[k] = b_ahead + 3'(k) - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ROWS; e++) begin
      logic [2:0] offset;
      logic [2:0] paired_offset;
      offset        = entry_offset[e];
      paired_offset = entry_offset[e] - 3'd1;
      if (entry_fill & pick_fwd[e]) begin
        entry_a[e]   <= fwd_a | early_a | cur_same;
        entry_b[e]   <= fwd_b | early_b | cur_same;
        offset        = (fwd_a | early_a) ? a_capture_offset[{a_two_ahead, a_one_ahead}]
                                          : b_capture_offset[{b_two_ahead, b_one_ahead}];
        paired_offset = (fwd_a | early_a) ? a_capture_paired[{a_two_ahead, a_one_ahead}]
                                          : b_capture_paired[{b_two_ahead, b_one_ahead}];
        if (far_a | far_b) begin
          offset        = far_a ? a_distance[2:0] : b_distance[2:0];
          paired_offset = offset - 3'd1;
        end
      end else if (a_read & pick_a[e]) begin
        entry_a[e]   <= 1'b1;
        entry_b[e]   <= cur_same;
        offset        = a_ahead + 3'(opa_ahead);
        paired_offset = offset - 3'd1;
      end else if (b_read & pick_b[e]) begin
        entry_a[e]   <= 1'b0;
        entry_b[e]   <= 1'b1;
        offset        = b_ahead + 3'(opb_ahead);
        paired_offset = offset - 3'd1;
      end
      entry_offset[e] <= pair_go ? paired_offset : offset;
    end
  end

  // Follow each read to its entry
  always_ff @(posedge clk) begin
    if (reset) begin
      a_pipe    <= '0;
      b_pipe    <= '0;
      fwd_entry <= '0;
    end else begin
      a_pipe    <= {a_pipe[2:0], (a_read ? pick_a : ROWS'(0))};
      b_pipe    <= {b_pipe[2:0], (b_read ? pick_b : ROWS'(0))};
      fwd_entry <= entry_fill ? pick_fwd : '0;
    end
  end

  // Register the captured row
  mxd_clock_gate u_gate_fwd (
    .clk         (clk),
    .enable      (fwd_write),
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
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      arr_op_valid <= 1'b0;
      arr_op_row   <= '0;
    end else begin
      arr_op_valid <= schedule[0].valid;
      if (schedule[0].valid) begin
        arr_op_row <= schedule[0].row;
      end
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
