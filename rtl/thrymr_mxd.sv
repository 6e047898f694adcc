// Thrymr-MXD top

module thrymr_mxd #(
  parameter int ORDER_DEPTH = 16
) (
  // clocks and resets
  input  logic         clk,
  input  logic         hclk,
  input  logic         rst_n,
  input  logic         hresetn,

  // dispatch
  input  logic         disp_valid,
  input  logic [127:0] disp_data,
  input  logic [15:0]  disp_seq,
  output logic         disp_ready,
  output logic         disp_ack_valid,
  output logic [15:0]  disp_ack_seq,

  // store notices
  input  logic         snot_valid,
  input  logic [15:0]  snot_seq,
  input  logic [37:0]  snot_line,
  output logic         snot_ready,
  input  logic         snot_done_valid,
  input  logic [15:0]  snot_done_seq,

  // L2 request
  output logic         l2_req_valid,
  output logic         l2_req_write,
  output logic [37:0]  l2_req_line,
  output logic [9:0]   l2_req_tag,
  output logic [511:0] l2_req_data,
  input  logic         l2_req_credit,

  // L2 response
  input  logic         l2_rsp_valid,
  input  logic         l2_rsp_write,
  input  logic         l2_rsp_error,
  input  logic [9:0]   l2_rsp_tag,
  input  logic [511:0] l2_rsp_data,
  output logic         l2_rsp_credit,

  // array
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

  // AHB-Lite configuration slave
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  // scan, stitched after placement
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Engine reset
  logic reset;

  mxd_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .reset     (reset)
  );

  // Mode and events
  logic       ctrl_enable;
  logic       ctrl_forward_enable;
  logic       retire_event;
  logic       beat_event;
  logic       forward_event;
  logic       order_stall_event;
  logic       bank_stall_event;
  logic       opcode_error;
  logic       notice_error;
  logic       l2_error_event;

  // Ingress and queue
  logic         ingress_disp_ready;
  logic         ingress_snot_ready;
  logic         entry_valid;
  logic [127:0] entry_data;
  logic [15:0]  entry_seq;
  logic [6:0]   queue_count;
  logic         alloc_valid;
  logic [15:0]  alloc_seq;
  logic [37:0]  alloc_line;
  logic         done_valid;
  logic [15:0]  done_seq;
  logic [5:0]   window_count;
  logic         window_free;
  logic         head_valid;
  logic [127:0] head_entry;
  logic [15:0]  head_seq;
  logic         head_take;

  mxd_ingress #(
    .ORDER_DEPTH (ORDER_DEPTH)
  ) u_ingress (
    .clk             (clk),
    .reset           (reset),
    .ctrl_enable     (ctrl_enable),
    .disp_valid      (disp_valid),
    .disp_data       (disp_data),
    .disp_seq        (disp_seq),
    .disp_ready      (ingress_disp_ready),
    .snot_valid      (snot_valid),
    .snot_seq        (snot_seq),
    .snot_line       (snot_line),
    .snot_ready      (ingress_snot_ready),
    .snot_done_valid (snot_done_valid),
    .snot_done_seq   (snot_done_seq),
    .entry_valid     (entry_valid),
    .entry_data      (entry_data),
    .entry_seq       (entry_seq),
    .entry_release   (retire_event),
    .queue_count     (queue_count),
    .alloc_valid     (alloc_valid),
    .alloc_seq       (alloc_seq),
    .alloc_line      (alloc_line),
    .done_valid      (done_valid),
    .done_seq        (done_seq),
    .window_count    (window_count),
    .window_free     (window_free)
  );

  mxd_cmd_queue u_cmd_queue (
    .clk         (clk),
    .reset       (reset),
    .write_valid (entry_valid),
    .write_entry (entry_data),
    .write_seq   (entry_seq),
    .head_valid  (head_valid),
    .head_entry  (head_entry),
    .head_seq    (head_seq),
    .head_take   (head_take)
  );

  // Ordering window
  logic        check_start;
  logic [15:0] check_seq;
  logic [37:0] check_line;
  logic        check_hold;

  mxd_order_window #(
    .ORDER_DEPTH (ORDER_DEPTH)
  ) u_order_window (
    .clk          (clk),
    .reset        (reset),
    .alloc_valid  (alloc_valid),
    .alloc_seq    (alloc_seq),
    .alloc_line   (alloc_line),
    .done_valid   (done_valid),
    .done_seq     (done_seq),
    .window_count (window_count),
    .window_free  (window_free),
    .notice_error (notice_error),
    .check_start  (check_start),
    .check_seq    (check_seq),
    .check_line   (check_line),
    .check_hold   (check_hold)
  );

  // Scoreboard
  logic         lsu_issue_valid;
  logic         lsu_issue_ready;
  logic         lsu_issue_store;
  logic [2:0]   lsu_issue_tile;
  logic [37:0]  lsu_issue_line;
  logic [15:0]  lsu_issue_stride;
  logic [15:0]  lsu_issue_seq;
  logic         lsu_row_written;
  logic [2:0]   lsu_row_tile;
  logic [5:0]   lsu_row_index;
  logic         lsu_load_done;
  logic [2:0]   lsu_load_tile;
  logic         lsu_store_done;
  logic [2:0]   lsu_store_tile;
  logic         lsu_busy;
  logic         cmp_issue_valid;
  logic         cmp_issue_ready;
  logic [15:0]  cmp_issue_op;
  logic [2:0]   cmp_issue_dst;
  logic [2:0]   cmp_issue_src_a;
  logic [2:0]   cmp_issue_src_b;
  logic         cmp_issue_same;
  logic [511:0] row_valid;
  logic         cmp_reads_done;
  logic         cmp_write_done;
  logic [2:0]   cmp_write_tile;
  logic         array_busy;
  logic         scoreboard_ack_valid;
  logic         scoreboard_busy;

  mxd_scoreboard u_scoreboard (
    .clk              (clk),
    .reset            (reset),
    .head_valid       (head_valid),
    .head_entry       (head_entry),
    .head_seq         (head_seq),
    .head_take        (head_take),
    .lsu_issue_valid  (lsu_issue_valid),
    .lsu_issue_ready  (lsu_issue_ready),
    .lsu_issue_store  (lsu_issue_store),
    .lsu_issue_tile   (lsu_issue_tile),
    .lsu_issue_line   (lsu_issue_line),
    .lsu_issue_stride (lsu_issue_stride),
    .lsu_issue_seq    (lsu_issue_seq),
    .lsu_row_written  (lsu_row_written),
    .lsu_row_tile     (lsu_row_tile),
    .lsu_row_index    (lsu_row_index),
    .lsu_load_done    (lsu_load_done),
    .lsu_load_tile    (lsu_load_tile),
    .lsu_store_done   (lsu_store_done),
    .lsu_store_tile   (lsu_store_tile),
    .cmp_issue_valid  (cmp_issue_valid),
    .cmp_issue_ready  (cmp_issue_ready),
    .cmp_issue_op     (cmp_issue_op),
    .cmp_issue_dst    (cmp_issue_dst),
    .cmp_issue_src_a  (cmp_issue_src_a),
    .cmp_issue_src_b  (cmp_issue_src_b),
    .cmp_issue_same   (cmp_issue_same),
    .row_valid        (row_valid),
    .cmp_reads_done   (cmp_reads_done),
    .cmp_write_done   (cmp_write_done),
    .cmp_write_tile   (cmp_write_tile),
    .disp_ack_valid   (scoreboard_ack_valid),
    .disp_ack_seq     (disp_ack_seq),
    .busy             (scoreboard_busy),
    .retire_event     (retire_event),
    .opcode_error     (opcode_error)
  );

  // Load-store unit
  logic         lsu_req_valid;
  logic         lsu_rsp_credit;
  logic         fwd_valid;
  logic [2:0]   fwd_tile;
  logic [5:0]   fwd_row;
  logic [511:0] fwd_data;
  logic         ld_valid;
  logic [2:0]   ld_tile;
  logic [5:0]   ld_row;
  logic         ld_grant;
  logic [511:0] ld_data;
  logic         st_valid;
  logic [2:0]   st_tile;
  logic [5:0]   st_row;
  logic         st_grant;

  mxd_lsu u_lsu (
    .clk               (clk),
    .reset             (reset),
    .test_enable       (scan_en),
    .lsu_issue_valid   (lsu_issue_valid),
    .lsu_issue_ready   (lsu_issue_ready),
    .lsu_issue_store   (lsu_issue_store),
    .lsu_issue_tile    (lsu_issue_tile),
    .lsu_issue_line    (lsu_issue_line),
    .lsu_issue_stride  (lsu_issue_stride),
    .lsu_issue_seq     (lsu_issue_seq),
    .lsu_row_written   (lsu_row_written),
    .lsu_row_tile      (lsu_row_tile),
    .lsu_row_index     (lsu_row_index),
    .lsu_load_done     (lsu_load_done),
    .lsu_load_tile     (lsu_load_tile),
    .lsu_store_done    (lsu_store_done),
    .lsu_store_tile    (lsu_store_tile),
    .lsu_busy          (lsu_busy),
    .l2_req_valid      (lsu_req_valid),
    .l2_req_write      (l2_req_write),
    .l2_req_line       (l2_req_line),
    .l2_req_tag        (l2_req_tag),
    .l2_req_credit     (l2_req_credit),
    .l2_rsp_valid      (l2_rsp_valid),
    .l2_rsp_write      (l2_rsp_write),
    .l2_rsp_error      (l2_rsp_error),
    .l2_rsp_tag        (l2_rsp_tag[8:0]),
    .l2_rsp_data       (l2_rsp_data),
    .l2_rsp_credit     (lsu_rsp_credit),
    .check_start       (check_start),
    .check_seq         (check_seq),
    .check_line        (check_line),
    .check_hold        (check_hold),
    .fwd_valid         (fwd_valid),
    .fwd_tile          (fwd_tile),
    .fwd_row           (fwd_row),
    .fwd_data          (fwd_data),
    .ld_valid          (ld_valid),
    .ld_tile           (ld_tile),
    .ld_row            (ld_row),
    .ld_grant          (ld_grant),
    .ld_data           (ld_data),
    .st_valid          (st_valid),
    .st_tile           (st_tile),
    .st_row            (st_row),
    .st_grant          (st_grant),
    .beat_event        (beat_event),
    .order_stall_event (order_stall_event),
    .l2_error_event    (l2_error_event)
  );

  // Array sequencer
  logic         array_cmd_valid;
  logic         array_op_valid;
  logic         res_valid;
  logic [2:0]   res_tile;
  logic [5:0]   res_row;
  logic [511:0] res_data;
  logic         opa_valid;
  logic [2:0]   opa_tile;
  logic [5:0]   opa_row;
  logic         opa_both;
  logic         opa_grant;
  logic         opb_valid;
  logic [2:0]   opb_tile;
  logic [5:0]   opb_row;
  logic         opb_grant;
  logic [511:0] opa_data;
  logic [511:0] opb_data;

  mxd_array_seq u_array_seq (
    .clk                 (clk),
    .reset               (reset),
    .test_enable         (scan_en),
    .cmp_issue_valid     (cmp_issue_valid),
    .cmp_issue_ready     (cmp_issue_ready),
    .cmp_issue_op        (cmp_issue_op),
    .cmp_issue_dst       (cmp_issue_dst),
    .cmp_issue_src_a     (cmp_issue_src_a),
    .cmp_issue_src_b     (cmp_issue_src_b),
    .cmp_issue_same      (cmp_issue_same),
    .row_valid           (row_valid),
    .lsu_row_written     (lsu_row_written),
    .lsu_row_tile        (lsu_row_tile),
    .lsu_row_index       (lsu_row_index),
    .cmp_reads_done      (cmp_reads_done),
    .cmp_write_done      (cmp_write_done),
    .cmp_write_tile      (cmp_write_tile),
    .array_busy          (array_busy),
    .fwd_valid           (fwd_valid),
    .fwd_tile            (fwd_tile),
    .fwd_row             (fwd_row),
    .fwd_data            (fwd_data),
    .ctrl_forward_enable (ctrl_forward_enable),
    .arr_cmd_valid       (array_cmd_valid),
    .arr_cmd_op          (arr_cmd_op),
    .arr_cmd_dst         (arr_cmd_dst),
    .arr_cmd_ready       (arr_cmd_ready),
    .arr_op_valid        (array_op_valid),
    .arr_op_row          (arr_op_row),
    .arr_opa_data        (arr_opa_data),
    .arr_opb_data        (arr_opb_data),
    .arr_res_valid       (arr_res_valid),
    .arr_res_tile        (arr_res_tile),
    .arr_res_row         (arr_res_row),
    .arr_res_data        (arr_res_data),
    .res_valid           (res_valid),
    .res_tile            (res_tile),
    .res_row             (res_row),
    .res_data            (res_data),
    .opa_valid           (opa_valid),
    .opa_tile            (opa_tile),
    .opa_row             (opa_row),
    .opa_both            (opa_both),
    .opa_grant           (opa_grant),
    .opb_valid           (opb_valid),
    .opb_tile            (opb_tile),
    .opb_row             (opb_row),
    .opb_grant           (opb_grant),
    .opa_data            (opa_data),
    .opb_data            (opb_data),
    .forward_event       (forward_event),
    .bank_stall_event    (bank_stall_event)
  );

  // Bank arbiter
  logic [7:0]      bank_ce;
  logic [7:0]      bank_we;
  logic [7:0][5:0] bank_addr;
  logic [7:0]      bank_write_result;
  logic [7:0]      bank_read_a;
  logic [7:0]      bank_read_b;
  logic [7:0]      bank_read_s;

  mxd_bank_arbiter u_bank_arbiter (
    .clk               (clk),
    .reset             (reset),
    .res_valid         (res_valid),
    .res_tile          (res_tile),
    .res_row           (res_row),
    .opa_valid         (opa_valid),
    .opa_tile          (opa_tile),
    .opa_row           (opa_row),
    .opa_both          (opa_both),
    .opa_grant         (opa_grant),
    .opb_valid         (opb_valid),
    .opb_tile          (opb_tile),
    .opb_row           (opb_row),
    .opb_grant         (opb_grant),
    .ld_valid          (ld_valid),
    .ld_tile           (ld_tile),
    .ld_row            (ld_row),
    .ld_grant          (ld_grant),
    .st_valid          (st_valid),
    .st_tile           (st_tile),
    .st_row            (st_row),
    .st_grant          (st_grant),
    .bank_ce           (bank_ce),
    .bank_we           (bank_we),
    .bank_addr         (bank_addr),
    .bank_write_result (bank_write_result),
    .bank_read_a       (bank_read_a),
    .bank_read_b       (bank_read_b),
    .bank_read_s       (bank_read_s)
  );

  // Tile banks
  logic [3:0][511:0] pair_write_data;
  logic [7:0][511:0] bank_read_data;
  logic [7:0]        bank_tag_a;
  logic [7:0]        bank_tag_b;
  logic [7:0]        bank_tag_s;

  for (genvar k = 0; k < 8; k++) begin : g_bank
    mxd_tile_bank u_tile_bank (
      .clk        (clk),
      .reset      (reset),
      .ce         (bank_ce[k]),
      .we         (bank_we[k]),
      .addr       (bank_addr[k]),
      .read_a     (bank_read_a[k]),
      .read_b     (bank_read_b[k]),
      .read_s     (bank_read_s[k]),
      .write_data (pair_write_data[k / 2]),
      .read_data  (bank_read_data[k]),
      .read_tag_a (bank_tag_a[k]),
      .read_tag_b (bank_tag_b[k]),
      .read_tag_s (bank_tag_s[k])
    );
  end

  // Crossbar
  // Its store row register is the L2 request data register, loaded in the
  // cycle that the load-store unit registers the request.
  mxd_crossbar u_crossbar (
    .clk               (clk),
    .reset             (reset),
    .test_enable       (scan_en),
    .bank_read_a       (bank_read_a),
    .bank_read_b       (bank_read_b),
    .bank_read_s       (bank_read_s),
    .bank_read_data    (bank_read_data),
    .bank_tag_a        (bank_tag_a),
    .bank_tag_b        (bank_tag_b),
    .bank_tag_s        (bank_tag_s),
    .bank_write_result (bank_write_result),
    .pair_write_data   (pair_write_data),
    .res_valid         (res_valid),
    .res_data          (res_data),
    .ld_grant          (ld_grant),
    .ld_data           (ld_data),
    .opa_data          (opa_data),
    .opb_data          (opb_data),
    .store_data        (l2_req_data)
  );

  // AHB slave and mode registers
  logic engine_busy;

  assign engine_busy = (queue_count != '0) || scoreboard_busy || lsu_busy || array_busy;

  mxd_ahb_regs u_ahb_regs (
    .hclk                (hclk),
    .hresetn             (hresetn),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr),
    .ahb_htrans          (ahb_htrans),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hready          (ahb_hready),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hresp           (ahb_hresp),
    .ahb_hrdata          (ahb_hrdata),
    .clk                 (clk),
    .reset               (reset),
    .ctrl_enable         (ctrl_enable),
    .ctrl_forward_enable (ctrl_forward_enable),
    .engine_busy         (engine_busy),
    .queue_count         (queue_count),
    .window_count        (window_count),
    .retire_event        (retire_event),
    .beat_event          (beat_event),
    .forward_event       (forward_event),
    .order_stall_event   (order_stall_event),
    .bank_stall_event    (bank_stall_event),
    .opcode_error        (opcode_error),
    .notice_error        (notice_error),
    .l2_error_event      (l2_error_event)
  );

  // Hold every ready, valid and credit output low in reset
  // The engine reset asserts without a clock, so the registered outputs
  // are also gated to be low from the first moment of reset.
  assign disp_ready     = ingress_disp_ready && !reset;
  assign snot_ready     = ingress_snot_ready && !reset;
  assign disp_ack_valid = scoreboard_ack_valid && !reset;
  assign l2_req_valid   = lsu_req_valid && !reset;
  assign l2_rsp_credit  = lsu_rsp_credit && !reset;
  assign arr_cmd_valid  = array_cmd_valid && !reset;
  assign arr_op_valid   = array_op_valid && !reset;

  // Ignore the transfer size, the scan inputs and the response tag's write bit
  // Every access is a word, the scan chains are stitched after placement,
  // and responses are classified by l2_rsp_write.
  logic unused_inputs;

  assign unused_inputs = ^{ahb_hsize, scan_in, l2_rsp_tag[9]};

  assign scan_out = '0;

endmodule
