// Thrymr-MXD top-level testbench
`timescale 1ns/1ps

module thrymr_mxd_tb;
  import mxd_tb_pkg::*;
  import mxd_l2_pkg::*;
  import mxd_array_pkg::*;
  import mxd_store_path_pkg::*;

  // ports
  logic         clk;
  logic         hclk;
  logic         rst_n;
  logic         hresetn;
  logic         disp_valid;
  logic [127:0] disp_data;
  logic [15:0]  disp_seq;
  logic         disp_ready;
  logic         disp_ack_valid;
  logic [15:0]  disp_ack_seq;
  logic         snot_valid;
  logic [15:0]  snot_seq;
  logic [37:0]  snot_line;
  logic         snot_ready;
  logic         snot_done_valid;
  logic [15:0]  snot_done_seq;
  logic         l2_req_valid;
  logic         l2_req_write;
  logic [37:0]  l2_req_line;
  logic [9:0]   l2_req_tag;
  logic [511:0] l2_req_data;
  logic         l2_req_credit;
  logic         l2_rsp_valid;
  logic         l2_rsp_write;
  logic         l2_rsp_error;
  logic [9:0]   l2_rsp_tag;
  logic [511:0] l2_rsp_data;
  logic         l2_rsp_credit;
  logic         arr_cmd_valid;
  logic [15:0]  arr_cmd_op;
  logic [2:0]   arr_cmd_dst;
  logic         arr_cmd_ready;
  logic         arr_op_valid;
  logic [5:0]   arr_op_row;
  logic [511:0] arr_opa_data;
  logic [511:0] arr_opb_data;
  logic         arr_res_valid;
  logic [2:0]   arr_res_tile;
  logic [5:0]   arr_res_row;
  logic [511:0] arr_res_data;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  thrymr_mxd dut (.*);

  // run settings
  string   test_name;
  int      seed;
  real     period_ns;
  real     hclk_phase_ns;
  bit      verbose;
  bit      keep_going;
  int      watchdog_cycles;

  // clock counters
  int      cycle;
  int      hcycle;
  int      errors;

  // models
  L2Model    l2;
  ArrayModel array;
  StorePath  store_path;

  // ------------------------------------------------------------------
  // reporting

  function automatic void note(string msg);
    $display("[%0d] %s: %s", cycle, test_name, msg);
  endfunction

  // +keep_going reports every error and fails the run at its end
  function automatic void fail(string msg);
    errors++;
    $display("[%0d] ERROR %s", cycle, msg);
    if (keep_going && errors < 50) return;
    $display("BENCH FAIL %s: %s", test_name, msg);
    $error("%s", msg);
    $finish;
  endfunction

  // ------------------------------------------------------------------
  // reference state

  Instr      tile_producer [8];
  Instr      inflight [$];
  Instr      mem_ops [$];
  Instr      computes_waiting [$];
  Instr      computes_streaming [$];
  Instr      computes_returning [$];
  Instr      barriers_waiting [$];
  Instr      outstanding [bit [9:0]];
  CoreStore  core_open [$];
  Instr      array_current;

  int        beats_since_reset;
  int        retired_since_reset;
  bit [2:0]  expected_error;

  // forwarding measurement
  bit        forward_check;
  int        forward_pairs;
  int        forward_max;
  int        forward_late;

  // operand stream measurement
  int        pair_total;
  bit        burst_active;

  // engine reset tracking
  int        rst_request;
  int        rst_length;
  int        rst_fall_cycle;
  int        rst_rise_cycle;
  int        quiet_from;
  int        skew_l2;
  int        skew_store_path;
  int        skew_array;
  bit        reset_garbage;
  bit        skip_ready_rise_check;
  int        engine_resets;

  int        acks_total;

  Instr      release_on_command;
  realtime   engine_release_time;

  // expectations set by the tests
  bit        expect_ready_low;
  int        window_depth;
  int        free_expect_cycle;
  bit        check_free_timing;
  bit        enable_off;
  realtime   enable_off_from;

  // array command stability
  bit        cmd_waiting_prev;
  bit [15:0] cmd_op_prev;
  bit [2:0]  cmd_dst_prev;

  // sampled outputs
  bit         s_disp_ready;
  bit         s_ack_valid;
  bit [15:0]  s_ack_seq;
  bit         s_snot_ready;
  bit         s_req_valid;
  bit         s_req_write;
  bit [37:0]  s_req_line;
  bit [9:0]   s_req_tag;
  bit [511:0] s_req_data;
  bit         s_rsp_credit;
  bit         s_cmd_valid;
  bit [15:0]  s_cmd_op;
  bit [2:0]   s_cmd_dst;
  bit         s_op_valid;
  bit [5:0]   s_op_row;
  bit [511:0] s_opa;
  bit [511:0] s_opb;

  // ------------------------------------------------------------------
  // clocks

  task automatic run_clk();
    real high = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    real low = period_ns - high;
    forever begin
      #(low) clk = 1;
      #(high) clk = 0;
    end
  endtask

  task automatic run_hclk();
    #(hclk_phase_ns);
    forever begin
      #2.0 hclk = 1;
      #2.0 hclk = 0;
    end
  endtask

  // ------------------------------------------------------------------
  // engine reset

  function automatic void mark_lost(Instr instr);
    if (instr.finished || instr.lost) return;
    instr.lost = 1;
  endfunction

  function automatic void engine_reset_begin();
    Instr dropped [$];
    store_path.reset_begin(dropped);
    foreach (dropped[i]) mark_lost(dropped[i]);
    foreach (inflight[i]) mark_lost(inflight[i]);
    l2.reset_begin();
    array.reset_begin();
    for (int t = 0; t < 8; t++) tile_producer[t] = null;
    inflight.delete();
    mem_ops.delete();
    computes_waiting.delete();
    computes_streaming.delete();
    computes_returning.delete();
    barriers_waiting.delete();
    outstanding.delete();
    array_current = null;
    beats_since_reset = 0;
    retired_since_reset = 0;
    enable_off = 0;
    cmd_waiting_prev = 0;
    free_expect_cycle = -1;
    engine_resets++;
  endfunction

  function automatic int pick_skew(int setting);
    return setting >= 0 ? setting : rand_range(0, 3);
  endfunction

  // rst_n falls or rises at this negative edge
  function automatic void reset_control();
    if (rst_n === 1'b0) begin
      if (cycle >= rst_fall_cycle + rst_length) begin
        int r_edge = cycle + 2;
        rst_n = 1;
        rst_rise_cycle = cycle;
        engine_release_time = $realtime;
        l2.release_at(r_edge + pick_skew(skew_l2));
        store_path.release_at(r_edge + pick_skew(skew_store_path));
        array.release_at(r_edge + pick_skew(skew_array));
        note($sformatf("rst_n released, R at edge %0d", r_edge));
      end
    end else if (rst_request > 0) begin
      rst_n = 0;
      rst_fall_cycle = cycle;
      rst_length = rst_request;
      rst_request = 0;
      rst_rise_cycle = 1 << 30;
      quiet_from = cycle + 1;
      engine_reset_begin();
      note($sformatf("rst_n asserted for %0d cycles", rst_length));
    end
  endfunction

  function automatic bit engine_out_of_reset();
    return rst_n === 1'b1 && cycle > rst_rise_cycle + 1;
  endfunction

  // ------------------------------------------------------------------
  // reset checks

  function automatic void check_quiet();
    bit all_quiet = cycle >= quiet_from && cycle <= rst_rise_cycle + 1;
    bit ready_quiet = cycle >= quiet_from && cycle <= rst_rise_cycle + 2;
    bit credit_quiet = cycle >= quiet_from && cycle <= rst_rise_cycle + 5;
    if (all_quiet && (s_ack_valid || s_req_valid || s_cmd_valid || s_op_valid))
      fail($sformatf("engine output active in reset (ack %0b req %0b cmd %0b op %0b)",
                     s_ack_valid, s_req_valid, s_cmd_valid, s_op_valid));
    if (ready_quiet && (s_disp_ready || s_snot_ready))
      fail($sformatf("ready high before the first edge after R (disp %0b snot %0b)",
                     s_disp_ready, s_snot_ready));
    if (cycle == rst_rise_cycle + 1 && (disp_ack_seq != 0 || l2_req_write || l2_req_line != 0 || l2_req_tag != 0 ||
                      arr_cmd_op != 0 || arr_cmd_dst != 0 || arr_op_row != 0))
      fail($sformatf("engine output off its reset value in reset (ack seq %04h, req write %0b line %010h tag %03h, cmd op %04h dst %0d, op row %0d)",
                     disp_ack_seq, l2_req_write, l2_req_line, l2_req_tag, arr_cmd_op, arr_cmd_dst, arr_op_row));
    if (credit_quiet && s_rsp_credit)
      fail("l2_rsp_credit sooner than 4 cycles after R");
    if (cycle == rst_rise_cycle + 4 && !skip_ready_rise_check && !(s_disp_ready && s_snot_ready))
      fail($sformatf("ready not high by the second edge after R (disp %0b snot %0b)",
                     s_disp_ready, s_snot_ready));
  endfunction

  // ------------------------------------------------------------------
  // reference helpers

  function automatic Instr oldest_barrier();
    return barriers_waiting.size() > 0 ? barriers_waiting[0] : null;
  endfunction

  function automatic void check_not_past_barrier(Instr instr, string what);
    Instr barrier = oldest_barrier();
    if (barrier == null) return;
    if (barrier.pos < instr.pos)
      fail($sformatf("%s of %s before %s was acknowledged", what, instr.name(), barrier.name()));
  endfunction

  function automatic void finish(Instr instr);
    instr.finished = 1;
    instr.finish_cycle = cycle;
    retired_since_reset++;
  endfunction

  // expected row of a source tile, or unknown
  function automatic bit source_row(Instr producer, int row, string what, Instr reader,
                                    output bit [511:0] value);
    value = '0;
    if (producer == null) return 0;
    if (!producer.have[row])
      fail($sformatf("%s reads %s row %0d of %s before it was written",
                     reader.name(), what, row, producer.name()));
    value = producer.value[row];
    return producer.known[row];
  endfunction

  function automatic void take_instr(Instr instr);
    instr.accepted = 1;
    instr.accept_cycle = cycle;
    case (instr.kind)
      OP_LOAD: begin
        tile_producer[instr.tile] = instr;
        mem_ops.push_back(instr);
      end
      OP_STORE: begin
        instr.prod_t = tile_producer[instr.tile];
        mem_ops.push_back(instr);
      end
      OP_COMPUTE: begin
        instr.prod_a = tile_producer[instr.src_a];
        instr.prod_b = tile_producer[instr.src_b];
        tile_producer[instr.tile] = instr;
        computes_waiting.push_back(instr);
      end
      OP_BARRIER: barriers_waiting.push_back(instr);
      default: begin
        expected_error[0] = 1;
        finish(instr);
      end
    endcase
    if (!instr.finished) inflight.push_back(instr);
    if (verbose) note($sformatf("took %s", instr.name()));
  endfunction

  // ------------------------------------------------------------------
  // L2 request checks

  function automatic Instr find_mem_op(bit write, int tile);
    foreach (mem_ops[i]) begin
      Instr op = mem_ops[i];
      if (op.kind == (write ? OP_STORE : OP_LOAD) && op.tile == tile && op.n_requested < 64)
        return op;
    end
    return null;
  endfunction

  function automatic void observe_request();
    bit        write = s_req_write;
    int        tile = s_req_tag[8:6];
    int        row = s_req_tag[5:0];
    bit [37:0] line = s_req_line;
    Instr      instr;

    if (l2.in_reset) fail("L2 request while the L2 is in reset");
    if (l2.req_grants == 0) fail($sformatf("L2 request tag %03h without a credit", s_req_tag));
    if (s_req_tag[9] != write) fail($sformatf("tag %03h disagrees with l2_req_write", s_req_tag));
    if (outstanding.exists(s_req_tag)) fail($sformatf("tag %03h is already outstanding", s_req_tag));

    instr = find_mem_op(write, tile);
    if (instr == null)
      fail($sformatf("%s of tile %0d row %0d matches no LOAD or STORE", write ? "write" : "read", tile, row));
    if (row != instr.n_requested)
      fail($sformatf("%s sent row %0d, expected row %0d", instr.name(), row, instr.n_requested));
    if (line != row_line(instr.base, instr.stride, row))
      fail($sformatf("%s row %0d to line %010h, expected %010h", instr.name(), row, line,
                     row_line(instr.base, instr.stride, row)));
    check_not_past_barrier(instr, "L2 request");

    // own order, STORE behind every older beat and LOAD behind older STOREs
    foreach (mem_ops[i]) begin
      Instr older = mem_ops[i];
      if (older.pos >= instr.pos) break;
      if (older.n_answered < 64 && (write || older.kind == OP_STORE))
        fail($sformatf("%s row %0d sent while %s has %0d beats unanswered", instr.name(), row,
                       older.name(), 64 - older.n_answered));
    end

    // tile hazards
    foreach (inflight[i]) begin
      Instr older = inflight[i];
      if (older.pos >= instr.pos) break;
      if (!write && older.kind == OP_LOAD && older.tile == tile && older.n_answered < 64)
        fail($sformatf("%s started while %s still loads tile %0d", instr.name(), older.name(), tile));
      if (older.kind != OP_COMPUTE) continue;
      if (!write && older.writes_tile(tile) && older.n_results < 64)
        fail($sformatf("%s started while %s still writes tile %0d", instr.name(), older.name(), tile));
    end

    // store data
    if (write) begin
      Instr producer = instr.prod_t;
      if (producer != null) begin
        if ((producer.kind == OP_LOAD && producer.n_answered < 64) ||
            (producer.kind == OP_COMPUTE && producer.n_results < 64))
          fail($sformatf("%s started before %s finished", instr.name(), producer.name()));
        if (producer.known[row] && s_req_data != producer.value[row])
          fail($sformatf("%s row %0d data %h, expected %h", instr.name(), row, s_req_data[63:0],
                         producer.value[row][63:0]));
      end
    end

    // order against older core stores
    foreach (core_open[i]) begin
      CoreStore store = core_open[i];
      if (store.line == line && store.pos < instr.pos)
        fail($sformatf("%s row %0d to line %010h while older core store seq %04h is pending",
                       instr.name(), row, line, store.seq));
    end

    if (verbose) note($sformatf("request %s row %0d line %010h", instr.name(), row, line));
    outstanding[s_req_tag] = instr;
    instr.n_requested++;
    beats_since_reset++;
    l2.accept(cycle, write, line, s_req_tag, s_req_data);
  endfunction

  function automatic void observe_response();
    L2Response rsp = l2.sent;
    Instr      instr;
    int        row = rsp.tag[5:0];
    if (!outstanding.exists(rsp.tag)) fail($sformatf("bench lost tag %03h", rsp.tag));
    instr = outstanding[rsp.tag];
    outstanding.delete(rsp.tag);
    instr.n_answered++;
    instr.last_answer_cycle = cycle;
    if (rsp.error) expected_error[2] = 1;
    if (instr.kind == OP_LOAD) begin
      instr.value[row] = rsp.data;
      instr.known[row] = 1;
      instr.have[row] = 1;
      instr.beat_cycle[row] = cycle;
      if (instr.first_beat_cycle < 0) instr.first_beat_cycle = cycle;
    end
    if (instr.n_answered == 64) begin
      int index [$] = mem_ops.find_first_index(x) with (x == instr);
      finish(instr);
      mem_ops.delete(index[0]);
    end
  endfunction

  // ------------------------------------------------------------------
  // array checks

  // all beats or result rows seen in an earlier cycle than this one
  function automatic bit answered_before(Instr instr);
    return instr.n_answered == 64 && instr.last_answer_cycle < cycle;
  endfunction

  function automatic bit results_before(Instr instr);
    return instr.n_results == 64 && instr.last_result_cycle < cycle;
  endfunction

  function automatic void check_writer_done(Instr reader, Instr writer);
    if (writer == null) return;
    if (writer.kind == OP_COMPUTE && !results_before(writer))
      fail($sformatf("%s issued before %s finished", reader.name(), writer.name()));
  endfunction

  function automatic int load_beat(Instr producer, int row);
    if (producer == null) return -1;
    if (producer.kind != OP_LOAD) return -1;
    return producer.beat_cycle[row];
  endfunction

  function automatic void observe_command();
    Instr instr;
    if (verbose && computes_waiting.size() > 0)
      note($sformatf("command for %s: dst %0d sources %0d %0d", computes_waiting[0].name(),
                     computes_waiting[0].tile, computes_waiting[0].src_a, computes_waiting[0].src_b));
    if (array_current != null)
      fail($sformatf("array command before the last operand pair of %s", array_current.name()));
    if (computes_waiting.size() == 0) fail("array command with no COMPUTE waiting");
    instr = computes_waiting.pop_front();
    if (s_cmd_op != instr.op || s_cmd_dst != 3'(instr.tile))
      fail($sformatf("array command op %04h dst %0d, expected op %04h dst %0d for %s",
                     s_cmd_op, s_cmd_dst, instr.op, instr.tile, instr.name()));
    check_not_past_barrier(instr, "array command");

    foreach (inflight[i]) begin
      Instr older = inflight[i];
      if (older.pos >= instr.pos) break;
      if (older.kind == OP_LOAD && older.writes_tile(instr.tile) && !answered_before(older))
        fail($sformatf("%s issued while %s still loads tile %0d", instr.name(), older.name(), instr.tile));
      if (older.kind == OP_COMPUTE && older.writes_tile(instr.tile) && !results_before(older))
        fail($sformatf("%s issued while %s still writes tile %0d", instr.name(), older.name(), instr.tile));
      if (older.kind == OP_COMPUTE && older.reads_tile(instr.tile) && older.n_pairs < 64)
        fail($sformatf("%s issued while %s still reads tile %0d", instr.name(), older.name(), instr.tile));
    end
    check_writer_done(instr, instr.prod_a);
    check_writer_done(instr, instr.prod_b);

    instr.commanded = 1;
    instr.cmd_cycle = cycle;
    if (instr == release_on_command) begin
      l2.hold = 0;
      release_on_command = null;
    end
    array_current = instr;
    array.take_cmd(instr.op, instr.tile);
    if (verbose) note($sformatf("command %s", instr.name()));
  endfunction

  function automatic void observe_pair();
    Instr       instr = array_current;
    int         row = s_op_row;
    bit [511:0] a_value;
    bit [511:0] b_value;
    bit         a_known;
    bit         b_known;
    int         beat;

    if (instr == null) fail("operand pair with no array command");
    if (verbose) note($sformatf("pair %s row %0d", instr.name(), row));
    if (row != instr.n_pairs)
      fail($sformatf("%s operand row %0d, expected row %0d", instr.name(), row, instr.n_pairs));
    a_known = source_row(instr.prod_a, row, "A", instr, a_value);
    b_known = source_row(instr.prod_b, row, "B", instr, b_value);
    if (a_known && s_opa != a_value)
      fail($sformatf("%s operand A row %0d %h, expected %h", instr.name(), row, s_opa[63:0], a_value[63:0]));
    if (b_known && s_opb != b_value)
      fail($sformatf("%s operand B row %0d %h, expected %h", instr.name(), row, s_opb[63:0], b_value[63:0]));

    // waiting pairs and their forward time
    beat = load_beat(instr.prod_a, row);
    if (load_beat(instr.prod_b, row) > beat) beat = load_beat(instr.prod_b, row);
    if (beat >= 0 && (row == 0 ? beat > instr.cmd_cycle : beat >= instr.last_pair_cycle)) begin
      forward_pairs++;
      instr.waiting_pairs++;
      if (cycle - beat > forward_max) forward_max = cycle - beat;
      if (cycle - beat > 4) begin
        forward_late++;
        if (forward_late <= 5)
          note($sformatf("%s pair %0d left %0d cycles after its beat at %0d (previous pair at %0d, command at %0d, result burst %0b)",
                         instr.name(), row, cycle - beat, beat, instr.last_pair_cycle, instr.cmd_cycle,
                         burst_active));
        if (forward_check)
          fail($sformatf("%s pair %0d left %0d cycles after its beat", instr.name(), row, cycle - beat));
      end
    end

    // stream statistics
    if (row > 0) instr.gaps += cycle - instr.last_pair_cycle - 1;
    if (row == 0) begin
      instr.first_pair_cycle = cycle;
      instr.bursts_seen = burst_active;
    end
    pair_total++;

    instr.value[row] = array_result(instr.op, a_value, b_value);
    instr.known[row] = a_known && b_known;
    instr.n_pairs++;
    instr.last_pair_cycle = cycle;
    array.take_pair(cycle, s_opa, s_opb);
    if (instr.n_pairs == 64) begin
      computes_returning.push_back(instr);
      array_current = null;
    end
  endfunction

  function automatic void observe_result();
    Instr instr;
    if (computes_returning.size() == 0) fail("bench array returned a result with no COMPUTE");
    instr = computes_returning[0];
    instr.have[array.res_row] = 1;
    instr.n_results++;
    instr.last_result_cycle = cycle;
    if (array.res_row == 0) begin
      burst_active = 1;
      if (array_current != null) begin
        if (array_current.n_pairs > 0) array_current.bursts_seen++;
      end
    end
    if (array.res_row == 63) burst_active = 0;
    if (instr.n_results == 64) begin
      void'(computes_returning.pop_front());
      finish(instr);
    end
  endfunction

  // ------------------------------------------------------------------
  // acknowledge checks

  function automatic void observe_ack();
    Instr barrier = oldest_barrier();
    if (barrier == null) fail($sformatf("acknowledge of seq %04h with no BARRIER waiting", s_ack_seq));
    if (s_ack_seq != barrier.seq)
      fail($sformatf("acknowledge of seq %04h, expected %s", s_ack_seq, barrier.name()));
    foreach (inflight[i]) begin
      Instr older = inflight[i];
      if (older.pos >= barrier.pos) break;
      if (!older.finished || older.finish_cycle >= cycle)
        fail($sformatf("%s acknowledged before %s finished", barrier.name(), older.name()));
    end
    void'(barriers_waiting.pop_front());
    finish(barrier);
    acks_total++;
    if (verbose) note($sformatf("acknowledge %s", barrier.name()));
  endfunction

  // ------------------------------------------------------------------
  // engine cycle, sampled and driven on the falling edge

  function automatic void sample_outputs();
    s_disp_ready = disp_ready;
    s_ack_valid = disp_ack_valid;
    s_ack_seq = disp_ack_seq;
    s_snot_ready = snot_ready;
    s_req_valid = l2_req_valid;
    s_req_write = l2_req_write;
    s_req_line = l2_req_line;
    s_req_tag = l2_req_tag;
    s_req_data = l2_req_data;
    s_rsp_credit = l2_rsp_credit;
    s_cmd_valid = arr_cmd_valid;
    s_cmd_op = arr_cmd_op;
    s_cmd_dst = arr_cmd_dst;
    s_op_valid = arr_op_valid;
    s_op_row = arr_op_row;
    s_opa = arr_opa_data;
    s_opb = arr_opb_data;
  endfunction

  function automatic void drive_garbage();
    disp_valid = rand32() % 2;
    disp_data = {rand32(), rand32(), rand32(), rand32()};
    disp_seq = rand32();
    snot_valid = rand32() % 2;
    snot_seq = rand32();
    snot_line = rand_line();
    snot_done_valid = rand32() % 2;
    snot_done_seq = rand32();
    l2_req_credit = rand32() % 2;
    l2_rsp_valid = rand32() % 2;
    l2_rsp_write = rand32() % 2;
    l2_rsp_error = rand32() % 2;
    l2_rsp_tag = rand32();
    l2_rsp_data = rand_row();
    arr_cmd_ready = rand32() % 2;
    arr_res_valid = rand32() % 2;
    arr_res_tile = rand32();
    arr_res_row = rand32();
    arr_res_data = rand_row();
  endfunction

  function automatic void drive_inputs();
    disp_valid = store_path.disp_valid;
    disp_data = store_path.disp_data;
    disp_seq = store_path.disp_seq;
    snot_valid = store_path.snot_valid;
    snot_seq = store_path.snot_seq;
    snot_line = store_path.snot_line;
    snot_done_valid = store_path.done_valid;
    snot_done_seq = store_path.done_seq;
    l2_req_credit = l2.req_credit;
    l2_rsp_valid = l2.rsp_valid;
    l2_rsp_write = l2.rsp_write;
    l2_rsp_error = l2.rsp_error;
    l2_rsp_tag = l2.rsp_tag;
    l2_rsp_data = l2.rsp_data;
    arr_cmd_ready = array.cmd_ready;
    arr_res_valid = array.res_valid;
    arr_res_tile = array.res_tile;
    arr_res_row = array.res_row;
    arr_res_data = array.res_data;
  endfunction

  function automatic bit front_finished();
    if (inflight.size() == 0) return 0;
    return inflight[0].finished;
  endfunction

  function automatic void engine_cycle();
    bit window_was_full;
    cycle++;
    sample_outputs();
    reset_control();
    if (cycle > watchdog_cycles) fail($sformatf("watchdog: run exceeded %0d cycles", watchdog_cycles));

    check_quiet();

    // outputs of this cycle
    if (engine_out_of_reset()) begin
      if (s_rsp_credit) begin
        if (l2.in_reset) fail("l2_rsp_credit while the L2 is still in reset");
        l2.take_credit(cycle);
        if (l2.rsp_credits > RESPONSE_BUFFER)
          fail($sformatf("%0d response credits held, more than the %0d-row buffer",
                         l2.rsp_credits, RESPONSE_BUFFER));
      end
      if (s_ack_valid) observe_ack();
      if (s_req_valid) observe_request();
      if (s_op_valid) observe_pair();
      if (cmd_waiting_prev && (!s_cmd_valid || s_cmd_op != cmd_op_prev || s_cmd_dst != cmd_dst_prev))
        fail("array command changed before arr_cmd_ready");
      if (enable_off && $realtime >= enable_off_from && s_disp_ready)
        fail($sformatf("disp_ready high with CTRL.ENABLE at 0 (written by %0.3f ns)",
                       enable_off_from - 6 * period_ns - 2.0));
      if (expect_ready_low && (s_disp_ready || s_snot_ready))
        fail($sformatf("ready high with the window full (disp %0b snot %0b)", s_disp_ready, s_snot_ready));
      if (free_expect_cycle >= 0) begin
        if (s_snot_ready) free_expect_cycle = -1;
        else if (cycle >= free_expect_cycle)
          fail("snot_ready not high two cycles after a done notice freed a full window");
      end
    end

    // partners
    window_was_full = window_depth > 0 && store_path.pending.size() >= window_depth;
    store_path.step(cycle, s_disp_ready, s_snot_ready);
    l2.step(cycle);
    array.step(cycle);

    if (store_path.took_instr != null) take_instr(store_path.took_instr);
    if (verbose && store_path.took_notice != null)
      note($sformatf("allocate seq %04h line %010h, %0d pending", store_path.took_notice.seq,
                     store_path.took_notice.line, store_path.pending.size()));
    if (verbose && store_path.done_valid)
      note($sformatf("done notice seq %04h (snot_ready %0b)", store_path.done_seq, s_snot_ready));
    if (store_path.took_notice != null && store_path.pending.size() > MAX_ORDER_DEPTH)
      fail($sformatf("%0d stores allocated, more than any window", store_path.pending.size()));
    if (store_path.finished_store != null) begin
      int index [$] = core_open.find_first_index(x) with (x == store_path.finished_store);
      if (index.size() > 0) core_open.delete(index[0]);
      if (check_free_timing && window_was_full) free_expect_cycle = cycle + 2;
    end
    if (l2.sent != null) begin
      if (verbose) note($sformatf("response tag %03h%s", l2.sent.tag, l2.sent.error ? " error" : ""));
      observe_response();
    end
    if (array.res_valid) observe_result();

    // array command taken in this cycle
    if (engine_out_of_reset()) begin
      if (s_cmd_valid && array.cmd_ready) observe_command();
      cmd_waiting_prev = s_cmd_valid && !array.cmd_ready;
      cmd_op_prev = s_cmd_op;
      cmd_dst_prev = s_cmd_dst;
    end else begin
      cmd_waiting_prev = 0;
    end

    // retire finished work from the front
    while (front_finished()) void'(inflight.pop_front());

    if (reset_garbage && rst_n === 1'b0) drive_garbage();
    else if (reset_garbage && cycle == rst_rise_cycle) drive_garbage();
    else drive_inputs();
  endfunction

  always @(negedge clk) engine_cycle();

  // ------------------------------------------------------------------
  // AHB master

  class AhbXfer;
    bit         write;
    bit [11:0]  addr;
    bit [31:0]  wdata;
    bit         sel;
    bit [1:0]   trans;
    bit [2:0]   size;
    bit         started;
    bit         done;
    bit         aborted;
    bit [31:0]  rdata;
    int         waits;
    int         start_hcycle;
    int         end_hcycle;
    realtime    end_time;
  endclass

  AhbXfer  ahb_queue [$];
  AhbXfer  ahb_addr;
  AhbXfer  ahb_data;
  bit      ahb_data_ours;
  bit      ahb_prev_ready;
  int      ahb_idle_pct;
  bit      ahb_random_size;

  int      hreset_request;
  int      hreset_length;
  int      hreset_fall;
  int      hreset_rise;
  AhbXfer  hreset_trigger;
  int      hreset_trigger_delay;
  int      hreset_trigger_length;
  int      hreset_trigger_at;

  assign ahb_hready = ahb_data_ours ? ahb_hreadyout : 1'b1;

  function automatic bit is_ctrl(AhbXfer x);
    return x.sel && x.addr[11:2] == REG_CTRL[11:2];
  endfunction

  function automatic void ahb_abort(AhbXfer x);
    if (x == null) return;
    if (x.done) return;
    x.aborted = 1;
    if (x.write && is_ctrl(x)) enable_off = 0;
  endfunction

  function automatic void ahb_complete(AhbXfer x, bit [31:0] rdata);
    if (verbose) $display("[h%0d] AHB %s %03h %08h done, %0d waits", hcycle, x.write ? "write" : "read", x.addr,
                          x.write ? x.wdata : rdata, x.waits);
    x.done = 1;
    x.rdata = rdata;
    x.end_hcycle = hcycle;
    if (!x.sel || x.write == 0 || !is_ctrl(x)) return;
    x.end_time = $realtime + 2.0;
    if (!engine_out_of_reset()) return;

    // IN_RESET can read 1 for up to 3 hclk cycles after R. A write that ends
    // in that time only becomes the pending mode, which has no delivery bound,
    // so skip the ENABLE timing check for it.
    if ($realtime < engine_release_time + 2.0 * period_ns + 4 * 4.0) return;
    if (!x.wdata[0]) begin
      if (!enable_off) enable_off_from = $realtime + 2.0 + 6 * period_ns;
      enable_off = 1;
    end else begin
      enable_off = 0;
    end
  endfunction

  // Loop conditions of the test program go through these functions, because
  // the simulator misjudged a compound wait condition that mixed a signal
  // with a class handle.
  function automatic bit xfer_open(AhbXfer x);
    if (x.done) return 0;
    return !x.aborted;
  endfunction

  function automatic bit ports_busy();
    if (l2.waiting.size() > 0) return 1;
    if (!array.idle()) return 1;
    return outstanding.size() > 0;
  endfunction

  function automatic bit engine_reset_busy();
    if (rst_request > 0) return 1;
    return rst_n !== 1'b1;
  endfunction

  function automatic bit ahb_reset_busy();
    if (hreset_request > 0) return 1;
    return hresetn !== 1'b1;
  endfunction

  // The 20-cycle bound holds at the nominal clk period and is scaled for a
  // slower clk, because the CTRL handshake counts clk cycles.
  function automatic int ctrl_wait_limit();
    return period_ns <= 1.071 ? 20 : int'($ceil(20.0 * period_ns / 1.071));
  endfunction

  function automatic bit ahb_reset_pending();
    if (hresetn !== 1'b1) return 1;
    return hreset_trigger != null;
  endfunction

  function automatic void ahb_reset_now();
    if (verbose) $display("[h%0d] hresetn asserted", hcycle);
    hresetn = 0;
    hreset_fall = hcycle;
    hreset_length = hreset_request > 0 ? hreset_request : hreset_trigger_length;
    hreset_request = 0;
    hreset_trigger_at = 0;
    hreset_trigger = null;
    ahb_abort(ahb_addr);
    ahb_abort(ahb_data);
    ahb_addr = null;
    ahb_data = null;
    ahb_data_ours = 0;
  endfunction

  // IDLE or BUSY, which must not start a transfer
  function automatic void ahb_drive_idle(bit garbage);
    ahb_hsel = 1'(rand32());
    ahb_htrans = garbage ? 2'(rand32()) : {1'b0, 1'(rand32())};
    ahb_haddr = 12'(rand32());
    ahb_hwrite = 1'(rand32());
    ahb_hsize = 3'b010;
    ahb_hwdata = rand32();
  endfunction

  function automatic void ahb_cycle();
    bit s_ready = ahb_hreadyout;
    bit s_resp = ahb_hresp;
    bit [31:0] s_rdata = ahb_hrdata;
    bit ready_now;
    hcycle++;

    // reset control
    if (hresetn === 1'b0) begin
      if (hcycle >= hreset_fall + hreset_length) begin
        hresetn = 1;
        hreset_rise = hcycle;
        ahb_prev_ready = 1;
        ahb_addr = null;
        ahb_data = null;
      end
    end else if (hreset_request > 0 || (hreset_trigger_at > 0 && hcycle >= hreset_trigger_at)) begin
      ahb_reset_now();
    end

    if (hresetn === 1'b0) begin
      // Judge the outputs only after a rising hclk edge in reset, because the
      // slave resets synchronously and a netlist starts from random state.
      if (hcycle > hreset_fall + 1 && (s_ready !== 1'b1 || s_resp !== 1'b0 || s_rdata != 0))
        fail($sformatf("AHB outputs in hresetn: hreadyout %b hresp %b hrdata %08h", s_ready, s_resp, s_rdata));
      ahb_data_ours = 0;
      ahb_drive_idle(1);
      return;
    end

    // pipeline moved on at the last rising edge
    if (ahb_prev_ready) begin
      ahb_data = ahb_addr;
      ahb_addr = null;
    end
    ahb_data_ours = 0;
    if (ahb_data != null) ahb_data_ours = ahb_data.sel;
    ready_now = ahb_data_ours ? s_ready : 1'b1;

    // protocol
    if (s_resp !== 1'b0) fail("ahb_hresp not OKAY");
    if (!ahb_data_ours && s_ready !== 1'b1) fail("ahb_hreadyout low outside a data phase of this slave");

    // data phase
    if (ahb_data != null) begin
      if (ready_now) ahb_complete(ahb_data, s_rdata);
      else ahb_data.waits++;
    end

    // address phase
    if (ahb_addr == null && ahb_queue.size() > 0 && !chance(ahb_idle_pct)) begin
      ahb_addr = ahb_queue.pop_front();
      ahb_addr.started = 1;
      ahb_addr.start_hcycle = hcycle;
      if (hreset_trigger == ahb_addr) hreset_trigger_at = hcycle + hreset_trigger_delay;
    end

    // hresetn in the same cycle as the address phase
    if (hreset_trigger != null && hreset_trigger_at == hcycle) begin
      ahb_reset_now();
      ahb_drive_idle(1);
      return;
    end
    if (ahb_addr != null) begin
      ahb_hsel = ahb_addr.sel;
      ahb_htrans = ahb_addr.trans;
      ahb_haddr = ahb_addr.addr;
      ahb_hwrite = ahb_addr.write;
      ahb_hsize = ahb_addr.size;
    end else begin
      ahb_drive_idle(0);
    end
    ahb_hwdata = rand32();
    if (ahb_data != null) begin
      if (ahb_data.write) ahb_hwdata = ahb_data.wdata;
    end
    ahb_prev_ready = ready_now;
  endfunction

  always @(negedge hclk) ahb_cycle();

  // ------------------------------------------------------------------
  // test program

  // The tests are methods of a class so that the simulator compiles each
  // one once instead of expanding every call into the initial block.
  class Tests;

    // ------------------------------------------------------------------
    // AHB tasks

    function automatic AhbXfer ahb_push(bit write, bit [11:0] addr, bit [31:0] wdata, bit sel = 1);
      AhbXfer x = new;
      x.write = write;
      x.addr = addr;
      if (addr[1:0] == 0 && chance(20)) x.addr[1:0] = 2'(rand32());
      x.wdata = wdata;
      x.sel = sel;
      x.trans = chance(80) ? 2'b10 : 2'b11;
      x.size = ahb_random_size ? 3'(rand32()) : 3'b010;
      x.started = 0;
      x.done = 0;
      x.aborted = 0;
      x.rdata = 0;
      x.waits = 0;
      ahb_queue.push_back(x);
      return x;
    endfunction

    task automatic ahb_wait(AhbXfer x, int limit = 400);
      int count = 0;
      while (xfer_open(x)) begin
        @(posedge hclk);
        count++;
        if (count > limit) fail($sformatf("AHB transfer to %03h did not complete", x.addr));
      end
    endtask

    // CTRL wait states are bounded only while the engine stays out of reset
    function automatic void check_waits(AhbXfer x, int resets_before, realtime start);
      bit engine_steady = engine_resets == resets_before && engine_out_of_reset() &&
                          start > engine_release_time + 30 * 4.0;
      if (!is_ctrl(x) && x.waits != 0)
        fail($sformatf("access to %03h had %0d wait states", x.addr, x.waits));
      if (is_ctrl(x) && engine_steady && x.waits > ctrl_wait_limit())
        fail($sformatf("CTRL %s had %0d wait states", x.write ? "write" : "read", x.waits));
    endfunction

    task automatic ahb_write(bit [11:0] addr, bit [31:0] data);
      int      resets_before = engine_resets;
      realtime start = $realtime;
      AhbXfer  x = ahb_push(1, addr, data);
      ahb_wait(x);
      if (x.aborted) fail($sformatf("AHB write to %03h cut by hresetn", addr));
      check_waits(x, resets_before, start);
    endtask

    task automatic ahb_read(bit [11:0] addr, output bit [31:0] data);
      int      resets_before = engine_resets;
      realtime start = $realtime;
      AhbXfer  x = ahb_push(0, addr, 0);
      ahb_wait(x);
      if (x.aborted) fail($sformatf("AHB read of %03h cut by hresetn", addr));
      check_waits(x, resets_before, start);
      data = x.rdata;
    endtask

    task automatic expect_reg(bit [11:0] addr, bit [31:0] expected, bit [31:0] mask, string what);
      bit [31:0] data;
      ahb_read(addr, data);
      if ((data & mask) != (expected & mask))
        fail($sformatf("%s: register %03h reads %08h, expected %08h (mask %08h)", what, addr, data,
                       expected, mask));
    endtask

    task automatic poll_reg(bit [11:0] addr, bit [31:0] expected, bit [31:0] mask, int limit, string what);
      bit [31:0] data;
      int start = hcycle;
      forever begin
        ahb_read(addr, data);
        if ((data & mask) == (expected & mask)) break;
        if (hcycle - start > limit)
          fail($sformatf("%s: register %03h reads %08h, expected %08h (mask %08h) within %0d hclk cycles",
                         what, addr, data, expected, mask, limit));
      end
    endtask

    task automatic htick(int count);
      repeat (count) @(posedge hclk);
    endtask

    // wait out the snapshot bound, then read exactly
    task automatic expect_settled(bit [11:0] addr, bit [31:0] expected, bit [31:0] mask, string what);
      htick(17);
      expect_reg(addr, expected, mask, what);
    endtask

    // disp_ready follows the ENABLE bit that CTRL reads back, with nothing queued
    task automatic check_enable_matches(bit [31:0] mode, string what);
      int highs = 0;
      tick(8);
      repeat (16) begin
        @(posedge clk);
        highs += s_disp_ready;
      end
      if (highs != (mode[0] ? 16 : 0))
        fail($sformatf("%s: CTRL reads %08h, disp_ready high in %0d of 16 cycles", what, mode, highs));
    endtask

    task automatic set_ctrl(bit [1:0] value);
      bit [31:0] data;
      ahb_write(REG_CTRL, 32'(value));
      ahb_read(REG_CTRL, data);
      if (data != 32'(value)) fail($sformatf("CTRL reads %08h after writing %0h", data, value));
      tick(6);
    endtask

    // ------------------------------------------------------------------
    // stimulus helpers

    bit        fill_unused;
    int        done_min;
    int        done_max;
    bit [37:0] regions [8];
    int        last_loaded_tile;

    task automatic tick(int count);
      repeat (count) @(posedge clk);
    endtask

    function automatic Instr make_instr(int kind, int tile, int src_a, int src_b, bit [15:0] op,
                                        bit [37:0] base, bit [15:0] stride);
      Instr instr = new(kind);
      instr.tile = tile;
      instr.src_a = src_a;
      instr.src_b = src_b;
      instr.op = op;
      instr.base = base;
      instr.stride = stride;
      instr.word = encode(kind, tile, src_a, src_b, op, base, stride, fill_unused);
      store_path.push_instr(instr);
      return instr;
    endfunction

    function automatic Instr push_load(int tile, bit [37:0] base, bit [15:0] stride);
      last_loaded_tile = tile;
      return make_instr(OP_LOAD, tile, 0, 0, 0, base, stride);
    endfunction

    function automatic Instr push_store(int tile, bit [37:0] base, bit [15:0] stride);
      return make_instr(OP_STORE, tile, 0, 0, 0, base, stride);
    endfunction

    function automatic Instr push_compute(int dst, int src_a, int src_b, bit [15:0] op = 0);
      if (op == 0) op = 16'(rand32());
      return make_instr(OP_COMPUTE, dst, src_a, src_b, op, 0, 0);
    endfunction

    function automatic Instr push_barrier();
      return make_instr(OP_BARRIER, 0, 0, 0, 0, 0, 0);
    endfunction

    function automatic Instr push_unknown(int opcode);
      Instr instr = new(OP_UNKNOWN);
      instr.word = {rand32(), rand32(), rand32(), rand32()};
      instr.word[3:0] = 4'(opcode);
      store_path.push_instr(instr);
      return instr;
    endfunction

    function automatic CoreStore push_core(bit [37:0] line, bit hold = 0, int delay = -1);
      CoreStore store = new(line, hold, delay >= 0 ? delay : rand_range(done_min, done_max));
      store_path.push_store(store);
      core_open.push_back(store);
      return store;
    endfunction

    task automatic wait_for(Instr instr, int limit = 20000);
      int start = cycle;
      while (!instr.finished) begin
        @(posedge clk);
        if (instr.lost) fail($sformatf("%s lost without an engine reset", instr.name()));
        if (cycle - start > limit) fail($sformatf("%s not finished after %0d cycles", instr.name(), limit));
      end
    endtask

    task automatic wait_taken(Instr instr, int limit = 5000);
      int start = cycle;
      while (!instr.accepted) begin
        @(posedge clk);
        if (cycle - start > limit) fail($sformatf("%s not taken after %0d cycles", instr.name(), limit));
      end
    endtask

    task automatic wait_allocated(CoreStore store, int limit = 5000);
      int start = cycle;
      while (!store.accepted) begin
        @(posedge clk);
        if (cycle - start > limit) fail($sformatf("core store seq %04h not allocated", store.seq));
      end
    endtask

    task automatic release_core_stores();
      foreach (core_open[i]) core_open[i].hold = 0;
    endtask

    task automatic wait_core_stores(int limit = 20000);
      int start = cycle;
      while (core_open.size() > 0) begin
        @(posedge clk);
        if (cycle - start > limit) fail("core stores not done");
      end
    endtask

    // barrier, then wait for the ports to go idle
    task automatic drain(string what);
      Instr barrier = push_barrier();
      wait_for(barrier);
      while (ports_busy()) @(posedge clk);
      tick(12);
      if (l2.rsp_credits != RESPONSE_BUFFER)
        fail($sformatf("%s: %0d response credits returned when idle, expected %0d", what,
                       l2.rsp_credits, RESPONSE_BUFFER));
      if (inflight.size() > 0) fail($sformatf("%s: %s unfinished when idle", what, inflight[0].name()));
      if (verbose) note($sformatf("drained: %s", what));
    endtask

    task automatic engine_reset(int length);
      rst_request = length;
      while (engine_reset_busy()) @(posedge clk);
      tick(8);
    endtask

    task automatic ahb_reset(int length);
      hreset_request = length;
      while (ahb_reset_busy()) @(posedge hclk);
    endtask

    function automatic bit [37:0] fresh_region();
      return rand_line() & ~38'h3FF;
    endfunction

    function automatic bit [15:0] pick_stride();
      int pick = rand_range(0, 99);
      if (pick < 65) return 1;
      if (pick < 75) return 2;
      if (pick < 82) return 64;
      if (pick < 85) return 0;
      if (pick < 92) return 16'(rand_range(3, 40));
      return 16'(rand32());
    endfunction

    function automatic bit [37:0] pick_region();
      return regions[rand_range(0, 7)] + 38'(rand_range(0, 3) * 16);
    endfunction

    // fill every tile from fresh lines so that all contents are known
    task automatic load_all_tiles();
      for (int t = 0; t < 8; t++) void'(push_load(t, fresh_region(), 1));
      drain("initial tile loads");
    endtask

    function automatic void check_line(bit [37:0] line, bit [511:0] expected, string what);
      bit [511:0] data = l2.read_line(line);
      if (data != expected)
        fail($sformatf("%s: line %010h holds %h, expected %h", what, line, data[63:0], expected[63:0]));
    endfunction

    function automatic void check_rows(Instr instr, Instr reference, string what);
      for (int r = 0; r < 64; r++) begin
        if (!instr.known[r] || !reference.known[r]) fail($sformatf("%s: row %0d unknown", what, r));
        if (instr.value[r] != reference.value[r])
          fail($sformatf("%s: %s row %0d differs from %s", what, instr.name(), r, reference.name()));
      end
    endfunction

    // ------------------------------------------------------------------
    // random traffic

    int mix_load;
    int mix_store;
    int mix_compute;
    int mix_barrier;
    int mix_core;
    int mix_unknown;
    int traffic_backlog;

    function automatic void random_item();
      int total = mix_load + mix_store + mix_compute + mix_barrier + mix_core + mix_unknown;
      int pick = rand_range(0, total - 1);
      if (pick < mix_load) begin
        int tile = rand_range(0, 7);
        void'(push_load(tile, pick_region(), pick_stride()));
        if (chance(50)) void'(push_compute(rand_range(0, 7), tile, rand_range(0, 7)));
        return;
      end
      pick -= mix_load;
      if (pick < mix_store) begin
        void'(push_store(rand_range(0, 7), pick_region(), chance(90) ? 16'd1 : pick_stride()));
        return;
      end
      pick -= mix_store;
      if (pick < mix_compute) begin
        int src_a = chance(40) ? last_loaded_tile : rand_range(0, 7);
        void'(push_compute(rand_range(0, 7), src_a, rand_range(0, 7)));
        return;
      end
      pick -= mix_compute;
      if (pick < mix_barrier) begin
        void'(push_barrier());
        return;
      end
      pick -= mix_barrier;
      if (pick < mix_core) begin
        bit [37:0] line = chance(60) ? pick_region() + 38'(rand_range(0, 70)) : rand_line();
        void'(push_core(line));
        return;
      end
      void'(push_unknown(chance(50) ? 0 : rand_range(5, 15)));
    endfunction

    task automatic random_traffic(int length);
      int stop = cycle + length;
      int next_report = cycle + 1000;
      while (cycle < stop) begin
        while (store_path.backlog() < traffic_backlog) random_item();
        @(posedge clk);
        if (cycle >= next_report) begin
          note($sformatf("traffic: %0d beats, %0d pairs, %0d acknowledges", beats_since_reset, pair_total,
                         acks_total));
          next_report += 1000;
        end
      end
    endtask


    // ------------------------------------------------------------------
    // closing checks

    task automatic check_counters(string what);
      bit [31:0] data;
      htick(17);
      expect_reg(REG_BEAT_COUNT, beats_since_reset, '1, {what, ": BEAT_COUNT"});
      expect_reg(REG_INSTR_COUNT, retired_since_reset, '1, {what, ": INSTR_COUNT"});
    endtask

    task automatic finish_checks(bit [1:0] ctrl_expected);
      release_core_stores();
      drain("end of run");
      wait_core_stores();
      tick(10);
      expect_settled(REG_STATUS, 0, 32'h003F_7F03, "idle STATUS");
      expect_reg(REG_ERROR, expected_error, 32'h7, "ERROR at the end");
      expect_reg(REG_CTRL, ctrl_expected, '1, "CTRL at the end");
      check_counters("end of run");
    endtask

    // ------------------------------------------------------------------
    // tests

    // sustained mix, tile load time and forward time
    int tile_load_worst;

    task automatic measure_tile_load(int tile, output int result);
      Instr load;
      Instr barrier;
      bit   in_order = l2.in_order;
      int   latency_min = l2.latency_min;
      int   latency_max = l2.latency_max;
      int   error_pct = l2.error_pct;
      int   cap = l2.req_cap;
      drain("before tile load");
      l2.in_order = 1;
      l2.latency_min = 1;
      l2.latency_max = 1;
      l2.error_pct = 0;
      l2.req_cap = 63;
      tick(70);
      load = push_load(tile, fresh_region(), 1);
      barrier = push_barrier();
      wait_for(barrier);
      result = barrier.finish_cycle - load.first_beat_cycle;
      note($sformatf("tile load: first beat at %0d, acknowledge at %0d, %0d cycles", load.first_beat_cycle,
                     barrier.finish_cycle, result));
      l2.in_order = in_order;
      l2.latency_min = latency_min;
      l2.latency_max = latency_max;
      l2.error_pct = error_pct;
      l2.req_cap = cap;
    endtask

    // one step of a double-buffered tile product: two loads, a compute on
    // them while they load, and now and then a store of an older result
    function automatic void pipeline_step(int step);
      int        a_tile = step % 2;
      int        b_tile = 2 + step % 2;
      int        c_tile = 4 + step % 4;
      bit [37:0] a_base = regions[step % 8] + 38'(64 * (step % 5));
      bit [37:0] b_base = regions[(step + 3) % 8] + 38'(64 * (step % 7));
      if (chance(30)) void'(push_core(a_base + 38'(rand_range(0, 63))));
      void'(push_load(a_tile, a_base, 1));
      void'(push_load(b_tile, b_base, 1));
      void'(push_compute(c_tile, a_tile, b_tile));
      if (step % 4 == 3) void'(push_store(4 + (step + 2) % 4, fresh_region(), 1));
      if (step % 16 == 15) void'(push_barrier());
    endfunction

    task automatic test_workload();
      int first;
      int second;
      int step = 0;
      int stop;
      load_all_tiles();
      measure_tile_load(5, first);

      note("double-buffered tile products");
      l2.latency_min = 2;
      l2.latency_max = 16;
      array.ready_pct = 95;
      stop = cycle + 3500;
      while (cycle < stop) begin
        while (store_path.backlog() < 12) pipeline_step(step++);
        @(posedge clk);
      end
      note($sformatf("%0d steps, %0d beats, %0d pairs", step, beats_since_reset, pair_total));

      note("random mix");
      l2.latency_min = 2;
      l2.latency_max = 24;
      array.ready_pct = 90;
      traffic_backlog = 24;
      random_traffic(3000);
      measure_tile_load(2, second);
      tile_load_worst = first > second ? first : second;
      finish_checks(2'b11);
      if (forward_pairs == 0) fail("no waiting operand pair was seen, forward_cycles not measured");
      note($sformatf("%0d waiting pairs, %0d later than 4 cycles", forward_pairs, forward_late));
      $display("FIGURE tile_load_cycles %0d", tile_load_worst);
      $display("FIGURE forward_cycles %0d", forward_max);
    endtask

    // loads and STOREs against older and younger core stores
    task automatic test_ordering();
      bit [37:0] base;
      CoreStore  older;
      CoreStore  younger;
      CoreStore  second;
      Instr      load;
      Instr      store;
      bit [31:0] stalls_before;
      bit [31:0] stalls_after;

      load_all_tiles();

      note("allocate and dispatch of its LOAD or STORE in one cycle, queue empty");
      for (int k = 0; k < 6; k++) begin
        int row = k < 2 ? 0 : rand_range(1, 63);
        base = fresh_region();
        older = push_core(base + 38'(row), 1, 0);
        load = k % 2 ? push_store(k, base, 1) : push_load(k, base, 1);
        wait_taken(load);
        if (load.accept_cycle != older.accept_cycle)
          fail($sformatf("%s taken in cycle %0d, its older allocate in cycle %0d", load.name(), load.accept_cycle,
                         older.accept_cycle));
        for (int wait_cycles = 0; wait_cycles < 400 && load.n_requested < row; wait_cycles++) @(posedge clk);
        tick(30);
        if (load.n_requested != row)
          fail($sformatf("%s sent %0d rows with the store to row %0d pending", load.name(), load.n_requested, row));
        older.hold = 0;
        wait_for(load);
        drain("same-cycle allocate");
        if (k % 2) check_line(base + 38'(row), load.prod_t.value[row], "STORE over a same-cycle core store");
        else if (load.value[row] != older.data) fail("LOAD missed a core store allocated in its dispatch cycle");
      end

      ahb_read(REG_ORDER_STALL_COUNT, stalls_before);

      note("LOAD behind an older pending core store");
      base = fresh_region();
      older = push_core(base + 5, 1);
      load = push_load(1, base, 1);
      wait_taken(load);
      tick(300);
      if (load.n_requested > 5) fail("LOAD passed the pending core store");
      if (load.n_requested < 5) fail("LOAD did not send the rows ahead of the pending line");
      older.hold = 0;
      wait_for(load);
      if (load.value[5] != older.data) fail("LOAD did not read the older core store's data");
      htick(17);
      ahb_read(REG_ORDER_STALL_COUNT, stalls_after);
      if (stalls_after - stalls_before < 250)
        fail($sformatf("ORDER_STALL_COUNT rose by %0d over a 300-cycle hold", stalls_after - stalls_before));

      note("STORE behind an older pending core store");
      base = fresh_region();
      older = push_core(base + 40, 1);
      store = push_store(2, base, 1);
      wait_taken(store);
      tick(200);
      if (store.n_requested > 40) fail("STORE passed the pending core store");
      older.hold = 0;
      wait_for(store);
      drain("STORE behind core store");
      check_line(base + 40, store.prod_t.value[40], "STORE data left after the core store");

      note("younger core stores do not hold the engine");
      base = fresh_region();
      load = push_load(3, base, 2);
      younger = push_core(base + 10, 1);
      second = push_core(base + 11, 1);
      store = push_store(4, base + 1000, 1);
      void'(push_core(base + 1003, 1));
      wait_for(load);
      wait_for(store);
      release_core_stores();
      wait_core_stores();

      note("older store done while a younger one to the line stays pending");
      base = fresh_region();
      older = push_core(base + 7, 1);
      load = push_load(5, base, 1);
      younger = push_core(base + 7, 1);
      second = push_core(base + 7, 1);
      tick(150);
      older.hold = 0;
      wait_for(load, 3000);
      if (load.value[7] != older.data) fail("LOAD missed the older core store");
      release_core_stores();
      wait_core_stores();

      note("several older stores to one line, stride 0 and wrapping lines");
      base = 38'h3F_FFFF_FFF0;
      older = push_core(base + 2, 1, 0);
      second = push_core(38'h3, 1, 0);
      younger = push_core(base + 2, 1, 0);
      load = push_load(6, base, 1);
      store = push_store(0, base + 1, 0);
      tick(100);
      if (load.n_requested > 2) fail("wrapping LOAD passed a pending store");
      older.hold = 0;
      tick(60);
      if (load.n_requested > 2) fail("LOAD passed the second pending store to the line");
      younger.hold = 0;
      tick(60);
      if (load.n_requested > 19) fail("LOAD passed the pending store to line 3");
      second.hold = 0;
      wait_for(store);
      drain("wrapping lines");
      check_line(base + 1, store.prod_t.value[63], "stride 0 STORE leaves row 63");

      note("random mix with heavy core store traffic");
      mix_core = 40;
      done_min = 2;
      done_max = 150;
      traffic_backlog = 20;
      random_traffic(2500);
      finish_checks(2'b11);
    endtask

    // back-to-back COMPUTEs, bursts and bank conflicts
    task automatic compute_run(int count, bit alongside, output int pairs_x1000, output int worst_gap);
      Instr computes [$];
      int   span;
      worst_gap = 0;
      for (int k = 0; k < count; k++) begin
        int src_b = (k % 3 == 2) ? 0 : 1;
        computes.push_back(push_compute(2 + (k % 4), 0, src_b));
        if (alongside && k == 1) void'(push_load(6, fresh_region(), 1));
        if (alongside && k == 4) void'(push_store(7, fresh_region(), 1));
        if (alongside && k == 7) void'(push_load(6, fresh_region(), 1));
      end
      foreach (computes[k]) wait_for(computes[k]);
      foreach (computes[k]) begin
        if (computes[k].gaps > worst_gap) worst_gap = computes[k].gaps;
        if (!alongside && computes[k].gaps > computes[k].bursts_seen)
          fail($sformatf("%s stream had %0d gap cycles under %0d result bursts", computes[k].name(),
                         computes[k].gaps, computes[k].bursts_seen));
      end
      span = computes[count - 1].last_pair_cycle - computes[0].first_pair_cycle + 1;
      pairs_x1000 = (64 * count * 1000) / span;
      drain("compute run");
    endtask

    task automatic test_conflicts();
      int        rate;
      int        gap;
      bit [31:0] stalls;
      load_all_tiles();
      array.ready_pct = 100;
      array.latency_min = 1;
      array.latency_max = 1;

      note("back-to-back COMPUTEs alone");
      compute_run(12, 0, rate, gap);
      note($sformatf("alone: %0d pairs per 1000 cycles, worst stream gap %0d", rate, gap));

      note("back-to-back COMPUTEs with a LOAD and a STORE alongside");
      l2.latency_min = 1;
      l2.latency_max = 4;
      compute_run(12, 1, rate, gap);
      note($sformatf("with LOAD alongside: %0d pairs per 1000 cycles, worst stream gap %0d", rate, gap));
      ahb_read(REG_BANK_STALL_COUNT, stalls);
      note($sformatf("BANK_STALL_COUNT %0d", stalls));

      note("result bursts with random array latency");
      array.latency_min = 0;
      array.latency_max = 10;
      array.ready_pct = 70;
      for (int k = 0; k < 10; k++) void'(push_compute(rand_range(0, 7), rand_range(0, 7), rand_range(0, 7)));
      drain("random bursts");
      finish_checks(2'b11);
      $display("FIGURE pairs_per_cycle_x1000 %0d", rate);
    endtask

    // The first COMPUTE stalls on a held B row while the second one issues
    // and most of its A rows arrive. The first's rows are then released one
    // at a time, two of the second's rows are released during the first's
    // last three pairs and the rest only after the second's command.
    task automatic second_compute_case(string label, int round);
      int   stop_row = 12 + 9 * round;
      int   early_rows = 40;
      int   start;
      Instr load_b;
      Instr load_c;
      Instr first;
      Instr second;
      string source = round ? "also loading" : "loaded";

      note($sformatf("%s: second COMPUTE issued during the first's stream, B of the second %s", label, source));
      l2.in_order = 0;
      l2.latency_min = 1;
      l2.latency_max = 4;
      l2.hold_from[5] = stop_row;
      l2.hold_from[3] = 0;
      load_b = push_load(5, fresh_region(), 1);
      first = push_compute(6, 4, 5);
      load_c = push_load(3, fresh_region(), round ? 16'd2 : 16'd1);
      second = push_compute(7, 3, round ? 5 : 2);

      // stall the first on its held row
      start = cycle;
      while (first.n_pairs < stop_row || load_c.n_requested < early_rows) begin
        @(posedge clk);
        if (cycle - start > 3000)
          fail($sformatf("%s stalled at pair %0d, %s sent %0d requests", first.name(), first.n_pairs,
                         load_c.name(), load_c.n_requested));
      end
      tick(20);
      poll_reg(REG_STATUS, 0, 32'h0000_7F00, 100, "QUEUE_COUNT with the second COMPUTE behind a stalled one");
      if (first.n_pairs != stop_row || second.commanded)
        fail($sformatf("%s sent %0d pairs past its held row %0d", first.name(), first.n_pairs, stop_row));

      // return the second's early rows
      l2.hold_from[3] = early_rows;
      start = cycle;
      while (load_c.n_answered < early_rows) begin
        @(posedge clk);
        if (cycle - start > 2000) fail($sformatf("%s early rows not answered", load_c.name()));
      end
      if (first.n_pairs > 60)
        fail($sformatf("%s down to %0d pairs before the second's early rows were in", first.name(),
                       64 - first.n_pairs));

      // release the first's rows one at a time
      start = cycle;
      while (!second.commanded) begin
        tick(rand_range(2, 7));
        if (l2.hold_from[5] < 64) l2.hold_from[5]++;
        if (first.n_pairs >= 61 && l2.hold_from[3] < early_rows + 2) l2.hold_from[3]++;
        if (cycle - start > 2000) fail($sformatf("%s not commanded", second.name()));
      end

      // stall the second, then release its late rows one at a time
      start = cycle;
      while (second.n_pairs < l2.hold_from[3]) begin
        @(posedge clk);
        if (cycle - start > 2000) fail($sformatf("%s stalled at pair %0d", second.name(), second.n_pairs));
      end
      tick(10);
      while (l2.hold_from[3] < 64) begin
        tick(rand_range(2, 7));
        l2.hold_from[3]++;
      end
      wait_for(second);
      note($sformatf("waiting pairs: %0d of the first COMPUTE, %0d of the second", first.waiting_pairs,
                     second.waiting_pairs));
      if (forward_check && (first.waiting_pairs < 20 || second.waiting_pairs < 10))
        fail($sformatf("only %0d and %0d waiting pairs in the second-COMPUTE case", first.waiting_pairs,
                       second.waiting_pairs));
      drain("second COMPUTE");
      l2.hold_from[3] = 64;
      l2.hold_from[5] = 64;
    endtask

    // forwarding with one and with both operands loading
    task automatic forward_cases(string label);
      Instr load;
      Instr compute;
      note({label, ": one operand loading"});
      l2.in_order = 0;
      l2.latency_min = 2;
      l2.latency_max = 14;
      void'(push_load(1, fresh_region(), 1));
      void'(push_compute(2, 1, 0));
      void'(push_compute(3, 0, 1));
      drain("one operand");

      note({label, ": both operands loading"});
      void'(push_load(4, fresh_region(), 1));
      void'(push_load(5, fresh_region(), 3));
      void'(push_compute(6, 4, 5));
      drain("both operands");

      note({label, ": one tile as both operands"});
      void'(push_load(1, fresh_region(), 1));
      void'(push_compute(7, 1, 1));
      drain("same tile");

      note({label, ": in-order beats at full rate"});
      l2.in_order = 1;
      l2.latency_min = 1;
      l2.latency_max = 1;
      void'(push_load(2, fresh_region(), 1));
      void'(push_compute(3, 2, 0));
      void'(push_load(4, fresh_region(), 1));
      void'(push_load(5, fresh_region(), 1));
      void'(push_compute(6, 5, 4));
      drain("full rate");

      note({label, ": beats released after the command"});
      l2.hold = 1;
      array.ready_pct = 0;
      load = push_load(3, fresh_region(), 1);
      compute = push_compute(5, 3, 6);
      release_on_command = compute;
      while (load.n_requested < 8) @(posedge clk);
      array.ready_pct = 100;
      wait_for(compute);
      drain("beats after the command");

      note({label, ": beats right after the command during a result burst"});
      begin
        Instr first = push_compute(4, 6, 7);
        l2.hold = 1;
        array.ready_pct = 0;
        array.latency_min = 0;
        array.latency_max = 0;
        load = push_load(3, fresh_region(), 1);
        compute = push_compute(5, 3, 6);
        release_on_command = compute;
        while (first.n_pairs < 64) begin
          array.ready_pct = first.commanded ? 0 : 100;
          @(posedge clk);
        end
        array.ready_pct = 0;
        while (load.n_requested < 8 || first.n_results < 2) @(posedge clk);
        array.ready_pct = 100;
        wait_for(compute);
        array.latency_max = 6;
        drain("beats during a burst");
      end

      note({label, ": a row held by a core store"});
      l2.in_order = 0;
      l2.latency_min = 2;
      l2.latency_max = 8;
      begin
        bit [37:0] base = fresh_region();
        CoreStore  core = push_core(base + 1, 1);
        void'(push_load(0, base, 1));
        compute = push_compute(1, 0, 6);
        tick(60);
        if (compute.n_pairs > 1) fail("operand row 1 sent before its held load row");
        core.hold = 0;
        drain("held row");
      end

      note({label, ": B row held by a core store, A ready"});
      begin
        bit [37:0] base = fresh_region();
        CoreStore  core = push_core(base + 3, 1);
        void'(push_load(2, base, 1));
        compute = push_compute(3, 6, 2);
        tick(60);
        if (compute.n_pairs > 3) fail("operand row 3 sent before its held B row");
        core.hold = 0;
        drain("held B row");
      end

      note({label, ": A loaded fast, B held mid-way"});
      begin
        bit [37:0] base_b = fresh_region();
        CoreStore  core;
        Instr      load_a;
        l2.in_order = 1;
        l2.latency_min = 1;
        l2.latency_max = 1;
        load_a = push_load(4, fresh_region(), 1);
        core = push_core(base_b + 9, 1);
        void'(push_load(5, base_b, 1));
        compute = push_compute(6, 4, 5);
        wait_for(load_a);
        tick(40);
        if (compute.n_pairs > 9) fail("operand row 9 sent before its held B row");
        l2.in_order = 0;
        l2.latency_min = 2;
        l2.latency_max = 30;
        core.hold = 0;
        drain("B held mid-way");
      end

      note({label, ": B rows late and out of order"});
      l2.in_order = 0;
      l2.latency_min = 1;
      l2.latency_max = 2;
      begin
        Instr load_a = push_load(0, fresh_region(), 1);
        while (load_a.n_requested < 64) @(posedge clk);
        l2.latency_min = 5;
        l2.latency_max = 60;
        void'(push_load(7, fresh_region(), 2));
        void'(push_compute(2, 0, 7));
        void'(push_compute(3, 6, 7));
        drain("B late");
      end
      l2.latency_min = 2;
      l2.latency_max = 8;

      // The older LOAD answers slowly and the younger fast, so each pair
      // waits for both rows and the younger one's row arrives first.
      for (int order = 0; order < 2; order++) begin
        Instr slow_load;
        note($sformatf("%s: both rows missing, %s row first", label, order ? "B" : "A"));
        l2.in_order = 0;
        l2.latency_min = 90;
        l2.latency_max = 140;
        slow_load = push_load(order ? 0 : 7, fresh_region(), 1);
        void'(push_load(order ? 7 : 0, fresh_region(), 1));
        void'(push_compute(3, 0, 7));
        while (slow_load.n_requested < 64) @(posedge clk);
        l2.latency_min = 1;
        l2.latency_max = 3;
        drain("both rows missing");
      end
      l2.latency_min = 2;
      l2.latency_max = 8;

      note({label, ": two loading sources at random speeds"});
      for (int k = 0; k < 16; k++) begin
        int   tile_a = rand_range(0, 3);
        int   tile_b = 4 + rand_range(0, 3);
        Instr first;
        if (k % 2) begin
          int swap = tile_a;
          tile_a = tile_b;
          tile_b = swap;
        end
        l2.in_order = chance(30);
        l2.latency_min = rand_range(1, 40);
        l2.latency_max = l2.latency_min + rand_range(0, 60);
        first = push_load(tile_b, fresh_region(), chance(70) ? 16'd1 : 16'd0);
        void'(push_load(tile_a, fresh_region(), 1));
        void'(push_compute(rand_range(0, 7) == tile_a ? tile_b : tile_a, tile_a, tile_b));
        if (chance(50)) void'(push_compute(7 - tile_a, tile_b, tile_a));
        while (first.n_requested < rand_range(0, 64)) @(posedge clk);
        l2.latency_min = rand_range(1, 20);
        l2.latency_max = l2.latency_min + rand_range(0, 40);
        drain("random speeds");
      end
      l2.in_order = 0;
      l2.latency_min = 2;
      l2.latency_max = 8;

      note({label, ": slow beats"});
      l2.in_order = 0;
      l2.latency_min = 5;
      l2.latency_max = 40;
      void'(push_load(0, fresh_region(), 1));
      void'(push_compute(1, 0, 7));
      void'(push_compute(7, 0, 0));
      drain("slow beats");

      for (int round = 0; round < 2; round++) second_compute_case(label, round);
      l2.latency_min = 2;
      l2.latency_max = 14;
    endtask

    task automatic test_forward();
      bit [31:0] count_on;
      bit [31:0] count_off;
      Instr      load;
      Instr      compute;
      load_all_tiles();
      array.ready_pct = 100;

      forward_check = 1;
      forward_cases("forwarding on");
      forward_check = 0;
      if (forward_pairs == 0) fail("no waiting operand pair was seen");
      note($sformatf("forwarding on: %0d waiting pairs, worst %0d cycles", forward_pairs, forward_max));
      expect_settled(REG_FORWARD_COUNT, 0, 0, "settle");
      ahb_read(REG_FORWARD_COUNT, count_on);
      if (count_on == 0) fail("FORWARD_COUNT is 0 after forwarded pairs");

      set_ctrl(2'b01);
      forward_max = 0;
      forward_pairs = 0;
      forward_cases("forwarding off");
      note($sformatf("forwarding off: %0d waiting pairs, worst %0d cycles", forward_pairs, forward_max));
      expect_settled(REG_FORWARD_COUNT, count_on, '1, "FORWARD_COUNT with forwarding off");

      note("FORWARD_ENABLE changed in the middle of COMPUTEs");
      l2.latency_min = 10;
      l2.latency_max = 50;
      load = push_load(3, fresh_region(), 1);
      compute = push_compute(4, 3, 2);
      void'(push_compute(5, 3, 3));
      while (compute.n_pairs < 20) @(posedge clk);
      ahb_write(REG_CTRL, 32'h3);
      while (compute.n_pairs < 40) @(posedge clk);
      ahb_write(REG_CTRL, 32'h1);
      tick(30);
      ahb_write(REG_CTRL, 32'h3);
      drain("forward toggled");
      expect_reg(REG_CTRL, 32'h3, '1, "CTRL after toggling");
      ahb_read(REG_FORWARD_COUNT, count_off);
      note($sformatf("FORWARD_COUNT %0d", count_off));
      finish_checks(2'b11);
    endtask

    // credits with skewed releases
    task automatic test_credits();
      Instr load;
      Instr barrier;
      int   budget;
      int   took;
      for (int k = 0; k < 4; k++) begin
        note($sformatf("engine reset, L2 released %0d cycles after R", k));
        skew_l2 = k;
        skew_store_path = 3 - k;
        skew_array = rand_range(0, 3);
        reset_garbage = k % 2;
        budget = 7 + 3 * k;
        l2.req_budget = budget;
        engine_reset(4 + k);
        reset_garbage = 0;
        tick(40);
        if (l2.credits_seen != RESPONSE_BUFFER)
          fail($sformatf("%0d response credits after reset, expected %0d", l2.credits_seen, RESPONSE_BUFFER));
        if (l2.first_credit_cycle < rst_rise_cycle + 6)
          fail("first response credit sooner than 4 cycles after R");
        if (l2.grants_given != budget) fail("bench L2 did not grant its budget");

        // exactly the granted credits are used
        load = push_load(k, fresh_region(), 1);
        wait_taken(load);
        tick(80);
        took = load.n_requested;
        note($sformatf("%0d requests on %0d request credits", took, budget));
        if (took != budget) fail($sformatf("%0d requests sent on %0d request credits", took, budget));

        // then a full tile load
        l2.req_budget = -1;
        l2.in_order = 1;
        l2.latency_min = 1;
        l2.latency_max = 1;
        drain("after credit count");
        tick(70);
        load = push_load(4 + k, fresh_region(), 1);
        barrier = push_barrier();
        wait_for(barrier);
        note($sformatf("tile load after skewed reset: %0d cycles", barrier.finish_cycle - load.first_beat_cycle));
        l2.in_order = 0;
        l2.latency_min = 2;
        l2.latency_max = 20;
      end
      skew_l2 = -1;
      skew_store_path = -1;
      skew_array = -1;
      traffic_backlog = 16;
      load_all_tiles();
      random_traffic(800);
      finish_checks(2'b11);
    endtask

    // the engine's own STORE and LOAD order
    task automatic test_own_order();
      bit [37:0]  base;
      bit [511:0] old_lines [64];
      Instr       store;
      Instr       load;
      Instr       store_b;
      Instr       store_c;
      CoreStore   core;

      load_all_tiles();

      note("STORE then LOAD of the same lines, slow write answers");
      l2.latency_min = 20;
      l2.latency_max = 60;
      base = fresh_region();
      store = push_store(0, base, 1);
      load = push_load(1, base, 1);
      drain("STORE then LOAD");
      check_rows(load, store.prod_t, "LOAD after STORE");

      note("LOAD then STORE of the same lines, slow read answers");
      base = fresh_region();
      for (int r = 0; r < 64; r++) old_lines[r] = l2.read_line(base + 38'(r));
      load = push_load(2, base, 1);
      store = push_store(3, base, 1);
      drain("LOAD then STORE");
      for (int r = 0; r < 64; r++) begin
        if (load.value[r] != old_lines[r]) fail($sformatf("LOAD row %0d saw the younger STORE", r));
        check_line(base + 38'(r), store.prod_t.value[r], "younger STORE data");
      end

      note("LOAD held mid-way by a core store, younger STORE waiting");
      l2.latency_min = 2;
      l2.latency_max = 12;
      base = fresh_region();
      for (int r = 0; r < 64; r++) old_lines[r] = l2.read_line(base + 38'(r));
      core = push_core(base + 20, 1);
      load = push_load(4, base, 1);
      store = push_store(5, base, 1);
      wait_taken(store);
      tick(250);
      if (store.n_requested != 0) fail("STORE wrote while an older LOAD had beats unsent");
      if (load.n_requested != 20) fail($sformatf("held LOAD sent %0d rows, expected 20", load.n_requested));
      core.hold = 0;
      drain("held LOAD");
      for (int r = 0; r < 64; r++) begin
        bit [511:0] expected = r == 20 ? core.data : old_lines[r];
        if (load.value[r] != expected) fail($sformatf("held LOAD row %0d wrong", r));
        check_line(base + 38'(r), store.prod_t.value[r], "STORE behind held LOAD");
      end

      note("overlapping STOREs to the same lines");
      base = fresh_region();
      store = push_store(0, base, 1);
      store_b = push_store(1, base + 32, 1);
      store_c = push_store(2, base + 10, 0);
      load = push_load(3, base, 1);
      drain("overlapping STOREs");
      for (int r = 0; r < 96; r++) begin
        bit [511:0] expected;
        if (r == 10) expected = store_c.prod_t.value[63];
        else if (r >= 32) expected = store_b.prod_t.value[r - 32];
        else expected = store.prod_t.value[r];
        check_line(base + 38'(r), expected, "overlapping STOREs");
        if (r < 64 && load.value[r] != expected) fail($sformatf("LOAD after STOREs row %0d wrong", r));
      end

      note("core store, STORE over its line, LOAD of the lines at another stride");
      base = fresh_region();
      core = push_core(base + 4, 1);
      store = push_store(0, base, 1);
      load = push_load(1, base + 1, 3);
      tick(150);
      if (store.n_requested > 4) fail("STORE passed the pending core store");
      if (load.n_requested != 0) fail("LOAD passed the older STORE");
      core.hold = 0;
      drain("core store, STORE, LOAD");
      for (int r = 0; r < 64; r++) begin
        bit [37:0] line = base + 1 + 38'(3 * r);
        if (line - base < 64 && load.value[r] != store.prod_t.value[line - base])
          fail($sformatf("LOAD row %0d missed the STORE's data", r));
      end
      check_line(base + 4, store.prod_t.value[4], "STORE over a core store");

      note("two STOREs to one line set, then a LOAD into the first STORE's tile");
      base = fresh_region();
      store = push_store(0, base, 1);
      store_b = push_store(1, base, 1);
      load = push_load(0, base, 1);
      drain("tag reuse");
      check_rows(load, store_b.prod_t, "LOAD after two STOREs");

      note("STOREs from two tiles to one line set, LOAD into a third tile");
      l2.latency_min = 20;
      l2.latency_max = 60;
      base = fresh_region();
      store = push_store(0, base, 1);
      store_b = push_store(1, base, 1);
      load = push_load(2, base, 1);
      drain("two STOREs, third tile");
      check_rows(load, store_b.prod_t, "LOAD into a third tile after two STOREs");

      note("one tile stored twice while its first writes are outstanding");
      base = fresh_region();
      store = push_store(3, base, 1);
      store_b = push_store(3, base + 16, 1);
      store_c = push_store(3, base + 16, 1);
      load = push_load(4, base, 1);
      drain("tile stored twice");
      for (int r = 0; r < 64; r++) begin
        bit [511:0] expected = r < 16 ? store.prod_t.value[r] : store_c.prod_t.value[r - 16];
        check_line(base + 38'(r), expected, "tile stored twice");
        if (load.value[r] != expected) fail($sformatf("LOAD after a tile stored twice, row %0d wrong", r));
      end
      l2.latency_min = 2;
      l2.latency_max = 12;

      note("STORE, unrelated work, then LOAD of its lines");
      base = fresh_region();
      store = push_store(6, base, 2);
      void'(push_compute(4, 5, 6));
      void'(push_load(7, fresh_region(), 1));
      void'(push_compute(2, 7, 3));
      load = push_load(0, base, 2);
      drain("STORE with gap");
      check_rows(load, store.prod_t, "LOAD after STORE with a gap");

      note("LOAD, STORE, LOAD, STORE chain on one line set");
      l2.latency_min = 1;
      l2.latency_max = 30;
      base = fresh_region();
      for (int k = 0; k < 3; k++) begin
        void'(push_load(k, base, 1));
        void'(push_store(k + 3, base, 1));
      end
      load = push_load(7, base, 1);
      drain("chain");
      check_rows(load, tile_producer[5], "chain");

      random_traffic(1000);
      finish_checks(2'b11);
    endtask

    // Fill the window with held stores in a shuffled line order and dispatch
    // a LOAD or STORE with them, so that every entry is older than it. The
    // stores are then released in the instruction's row order, which makes
    // the request of each row meet its store while that store is pending.
    task automatic window_entry_round(int depth, bit engine_store, int round);
      bit [37:0] base = fresh_region();
      int        order [$];
      CoreStore  stores [$];
      CoreStore  by_row [int];
      Instr      instr;
      int        tile = 1 + round % 3;

      for (int k = 0; k < depth; k++) order.push_back(k);
      for (int k = depth - 1; k > 0; k--) begin
        int pick = rand_range(0, k);
        int swap = order[k];
        order[k] = order[pick];
        order[pick] = swap;
      end
      foreach (order[k]) begin
        CoreStore store = push_core(base + 38'(64 * order[k]), 1, 0);
        stores.push_back(store);
        by_row[order[k]] = store;
      end
      instr = engine_store ? push_store(tile, base, 64) : push_load(tile, base, 64);
      wait_taken(instr, 60 + depth);
      if (instr.accept_cycle != stores[depth - 1].accept_cycle)
        fail($sformatf("%s taken in cycle %0d, last allocate in cycle %0d", instr.name(), instr.accept_cycle,
                       stores[depth - 1].accept_cycle));

      for (int row = 0; row < depth; row++) begin
        int start = cycle;
        while (instr.n_requested < row) begin
          @(posedge clk);
          if (cycle - start > 200) fail($sformatf("%s stuck before row %0d", instr.name(), row));
        end
        tick(rand_range(3, 8));
        if (instr.n_requested != row)
          fail($sformatf("%s sent row %0d while the store to its line is pending", instr.name(), row));
        by_row[row].hold = 0;
      end
      drain("window entries");
      for (int row = 0; row < depth; row++) begin
        if (engine_store) check_line(base + 38'(64 * row), instr.prod_t.value[row], "STORE over a window store");
        else if (instr.value[row] != by_row[row].data)
          fail($sformatf("%s row %0d missed the core store", instr.name(), row));
      end
    endtask

    // full window with allocates waiting
    task automatic test_window();
      bit [37:0] base;
      bit [37:0] wait_base;
      CoreStore  filled [$];
      CoreStore  waiting [$];
      Instr      load;
      Instr      barrier;
      int        depth;
      bit [31:0] status;

      load_all_tiles();

      note("fill the window until snot_ready falls");
      base = fresh_region();
      for (int k = 0; k < MAX_ORDER_DEPTH + 1; k++) filled.push_back(push_core(base + 38'(64 * k), 1));
      tick(MAX_ORDER_DEPTH + 40);
      depth = store_path.pending.size();
      note($sformatf("window holds %0d stores", depth));
      if (depth < MIN_ORDER_DEPTH || depth > MAX_ORDER_DEPTH) fail($sformatf("window depth %0d", depth));
      if (s_snot_ready) fail("snot_ready high with the window full");
      expect_settled(REG_STATUS, depth << 16, 32'h003F_0000, "WINDOW_COUNT when full");
      window_depth = depth;

      note("allocates and a LOAD of their lines wait behind the full window");
      wait_base = fresh_region();
      for (int k = 0; k < 6; k++) waiting.push_back(push_core(wait_base + 38'(3 * k), 1));
      load = push_load(2, wait_base, 1);
      void'(push_core(wait_base + 1, 1));
      void'(push_compute(3, 2, 1));
      barrier = push_barrier();
      expect_ready_low = 1;
      tick(60);
      expect_ready_low = 0;
      if (load.accepted) fail("LOAD dispatched ahead of older allocate notices");

      note("done notices free the window one by one");
      check_free_timing = 1;
      foreach (filled[k]) begin
        wait_allocated(filled[k]);
        filled[k].hold = 0;
        filled[k].delay = 0;
        tick(rand_range(1, 6));
      end
      wait_taken(load);
      check_free_timing = 0;
      tick(100);
      if (load.n_requested != 0) fail("LOAD read a line of a pending store");
      foreach (waiting[k]) begin
        waiting[k].hold = 0;
        tick(30);
      end
      release_core_stores();
      wait_for(barrier);
      for (int k = 0; k < 6; k++)
        if (load.value[3 * k] != waiting[k].data) fail($sformatf("LOAD row %0d missed the core store", 3 * k));
      window_depth = 0;

      note("every window entry holds a store older than a LOAD or STORE");
      for (int round = 0; round < 4; round++) window_entry_round(depth, round % 2, round);

      note("done notices alongside waiting allocates, both link orders");
      done_min = 1;
      done_max = 40;
      for (int round = 0; round < 3; round++) begin
        base = fresh_region();
        for (int k = 0; k < depth; k++) void'(push_core(base + 38'(k), 0, rand_range(20, 80)));
        for (int k = 0; k < 24; k++) begin
          bit [37:0] line = base + 38'(rand_range(0, depth + 20));
          case (rand_range(0, 3))
            0: void'(push_load(rand_range(0, 7), line, 1));
            1: void'(push_store(rand_range(0, 7), line, 1));
            default: void'(push_core(line));
          endcase
        end
        drain("window round");
      end
      mix_core = 45;
      done_max = 300;
      random_traffic(1500);
      finish_checks(2'b11);
    endtask

    // registers, errors and barriers
    task automatic test_registers();
      bit [31:0] data;
      AhbXfer    write_x;
      AhbXfer    read_x;
      Instr      load;
      Instr      barrier;
      Instr      entries [$];
      CoreStore  core;
      int        taken;
      bit [11:0] unused [5] = '{12'h024, 12'h028, 12'h100, 12'h7FC, 12'hFFC};
      bit [1:0]  values [6] = '{2'b01, 2'b00, 2'b10, 2'b11, 2'b10, 2'b11};

      note("ID, CTRL reset value and unused addresses");
      expect_reg(REG_ID, ID_VALUE, '1, "ID");
      expect_reg(REG_CTRL, CTRL_RESET, '1, "CTRL after reset");
      expect_settled(REG_STATUS, 0, '1, "STATUS after reset");
      expect_reg(REG_ERROR, 0, '1, "ERROR after reset");
      for (int k = 0; k < 5; k++) expect_reg(REG_INSTR_COUNT + 12'(4 * k), 0, '1, "counter after reset");
      foreach (unused[k]) begin
        bit [11:0] addr = unused[k];
        ahb_write(addr, 32'hFFFF_FFFF);
        expect_reg(addr, 0, '1, "unused address");
      end
      ahb_write(REG_ID, 32'h0);
      ahb_write(REG_STATUS, 32'hFFFF_FFFF);
      for (int k = 0; k < 5; k++) ahb_write(REG_INSTR_COUNT + 12'(4 * k), 32'h1234_5678);
      for (int k = 0; k < 5; k++) expect_reg(REG_INSTR_COUNT + 12'(4 * k), 0, '1, "counter after a write");
      expect_reg(REG_ID, ID_VALUE, '1, "ID after a write");
      expect_reg(REG_STATUS, 0, '1, "STATUS after a write");

      note("transfers to another slave are ignored");
      void'(ahb_push(1, REG_CTRL, 32'h0, 0));
      void'(ahb_push(1, REG_ERROR, 32'h7, 0));
      void'(ahb_push(0, REG_ID, 0, 0));
      expect_reg(REG_CTRL, CTRL_RESET, '1, "CTRL after a write to another slave");

      note("CTRL write followed at once by a CTRL read");
      ahb_random_size = 1;
      foreach (values[k]) begin
        bit [1:0] value = values[k];
        write_x = ahb_push(1, REG_CTRL, 32'(value) | 32'hFFFF_FFF0);
        read_x = ahb_push(0, REG_CTRL, 0);
        ahb_wait(read_x);
        if (read_x.rdata != 32'(value))
          fail($sformatf("CTRL read right after writing %0h returned %08h", value, read_x.rdata));
        if (write_x.waits > ctrl_wait_limit() || read_x.waits > ctrl_wait_limit())
          fail($sformatf("CTRL access had more than %0d wait states", ctrl_wait_limit()));
      end
      ahb_random_size = 0;
      tick(6);

      note("ENABLE at 0 stops dispatch");
      set_ctrl(2'b10);
      core = push_core(fresh_region(), 0, 5);
      load = push_load(0, fresh_region(), 1);
      barrier = push_barrier();
      tick(150);
      if (load.accepted) fail("entry taken with ENABLE at 0");
      if (!core.done) fail("store notices not taken with ENABLE at 0");
      expect_settled(REG_STATUS, 0, 32'h7F01, "STATUS with dispatch stopped");
      set_ctrl(2'b11);
      wait_for(barrier);

      note("ENABLE at 0 lets queued work finish");
      l2.hold = 1;
      load = push_load(1, fresh_region(), 1);
      barrier = push_barrier();
      for (int k = 0; k < 10; k++) entries.push_back(push_compute(2 + k % 4, 1, 0));
      foreach (entries[k]) wait_taken(entries[k]);
      expect_settled(REG_STATUS, 32'h1, 32'h1, "STATUS.BUSY with a held LOAD");
      ahb_read(REG_STATUS, data);
      if (data[14:8] != 10 && data[14:8] != 11) fail($sformatf("QUEUE_COUNT %0d, expected 10 or 11", data[14:8]));
      set_ctrl(2'b10);
      l2.hold = 0;
      wait_for(barrier);
      foreach (entries[k]) wait_for(entries[k]);
      set_ctrl(2'b11);
      entries.delete();

      note("command queue full");
      l2.hold = 1;
      load = push_load(1, fresh_region(), 1);
      barrier = push_barrier();
      for (int k = 0; k < QUEUE_DEPTH + 8; k++) entries.push_back(k % 5 == 4 ? push_barrier() : push_compute(2 + k % 4, 0, 1));
      tick(300);
      taken = 0;
      foreach (entries[k]) taken += entries[k].accepted;
      note($sformatf("%0d entries taken behind the held BARRIER", taken));
      if (taken < QUEUE_DEPTH - 2 || taken > QUEUE_DEPTH + 2)
        fail($sformatf("%0d entries taken behind a held BARRIER, queue holds %0d", taken, QUEUE_DEPTH));
      if (s_disp_ready) fail("disp_ready high with the command queue full");
      ahb_read(REG_STATUS, data);
      if (data[14:8] > QUEUE_DEPTH || data[14:8] < QUEUE_DEPTH - 3) fail($sformatf("QUEUE_COUNT %0d when full", data[14:8]));
      l2.hold = 0;
      drain("queue full");
      entries.delete();

      note("unknown opcodes");
      void'(push_unknown(0));
      void'(push_unknown(5));
      void'(push_unknown(15));
      barrier = push_barrier();
      wait_for(barrier);
      expect_settled(REG_ERROR, 32'h1, '1, "ERROR.OPCODE");
      ahb_write(REG_ERROR, 32'h6);
      expect_reg(REG_ERROR, 32'h1, '1, "ERROR after clearing other bits");
      ahb_write(REG_ERROR, 32'h1);
      expect_reg(REG_ERROR, 32'h0, '1, "ERROR.OPCODE cleared");

      note("queued BARRIERs and unknown opcodes retire one a cycle");
      for (int round = 0; round < 2; round++) begin
        Instr queued [$];
        Instr first = null;
        l2.hold = 1;
        load = push_load(1, fresh_region(), 1);
        for (int k = 0; k < 48; k++) begin
          bit unknown = round == 1 && k > 0 && chance(30);
          queued.push_back(unknown ? push_unknown(chance(50) ? 0 : rand_range(5, 15)) : push_barrier());
        end
        foreach (queued[k]) wait_taken(queued[k]);
        tick(10);
        l2.hold = 0;
        foreach (queued[k]) wait_for(queued[k]);
        foreach (queued[k]) begin
          if (queued[k].kind != OP_BARRIER) continue;
          if (first == null) first = queued[k];
          else if (queued[k].finish_cycle - first.finish_cycle != queued[k].pos - first.pos)
            fail($sformatf("%s acknowledged %0d cycles after %s, %0d entries apart", queued[k].name(),
                           queued[k].finish_cycle - first.finish_cycle, first.name(), queued[k].pos - first.pos));
        end
        note($sformatf("%0d queued entries retired in %0d cycles", queued.size(),
                       queued[queued.size() - 1].finish_cycle - first.finish_cycle + 1));
      end
      htick(17);
      ahb_write(REG_ERROR, 32'h1);
      expected_error = 0;

      note("done notice that matches nothing");
      core = push_core(fresh_region() + 9, 1);
      wait_allocated(core);
      store_path.bogus_done_seq = core.seq + 16'h4000;
      store_path.bogus_done_request = 1;
      load = push_load(2, core.line - 9, 1);
      tick(150);
      if (load.n_requested > 9) fail("done notice that matched nothing released a pending store");
      expect_reg(REG_ERROR, 32'h2, '1, "ERROR.NOTICE");
      core.hold = 0;
      wait_for(load);
      store_path.bogus_done_seq = core.seq;
      store_path.bogus_done_request = 1;
      tick(20);
      expect_settled(REG_ERROR, 32'h2, '1, "ERROR.NOTICE again");
      ahb_write(REG_ERROR, 32'h2);
      expect_reg(REG_ERROR, 32'h0, '1, "ERROR.NOTICE cleared");

      note("L2 errors on reads and writes");
      l2.error_pct = 10;
      void'(push_load(3, fresh_region(), 1));
      void'(push_compute(4, 3, 3));
      void'(push_store(3, fresh_region(), 1));
      drain("L2 errors");
      l2.error_pct = 0;
      expect_settled(REG_ERROR, 32'h4, '1, "ERROR.L2");
      ahb_write(REG_ERROR, 32'h7);
      expect_reg(REG_ERROR, 32'h0, '1, "ERROR cleared");
      expected_error = 0;

      note("BARRIER cases");
      core = push_core(fresh_region(), 1);
      barrier = push_barrier();
      wait_for(barrier, 300);
      if (core.done) fail("bench released the held core store");
      core.hold = 0;
      barrier = push_barrier();
      wait_for(barrier);
      for (int k = 0; k < 4; k++) entries.push_back(push_barrier());
      foreach (entries[k]) wait_for(entries[k]);
      entries.delete();
      l2.latency_min = 80;
      l2.latency_max = 120;
      void'(push_store(5, fresh_region(), 1));
      barrier = push_barrier();
      wait_for(barrier);
      l2.latency_min = 2;
      l2.latency_max = 20;
      array.latency_min = 30;
      array.latency_max = 30;
      void'(push_compute(6, 5, 5));
      barrier = push_barrier();
      void'(push_unknown(9));
      entries.push_back(push_barrier());
      wait_for(entries[0]);
      array.latency_min = 0;
      array.latency_max = 6;
      expected_error = 1;

      note("counters");
      drain("before counters");
      check_counters("counters");
      random_traffic(800);
      finish_checks(2'b11);
    endtask

    // engine reset alone in mid-traffic
    task automatic test_engine_reset();
      bit [37:0] base;
      bit [31:0] data;
      AhbXfer    read_x;
      Instr      load;
      Instr      barrier;
      CoreStore  held;
      CoreStore  held_two;
      int        resets_before;

      load_all_tiles();

      note("engine reset with loads outstanding and stores pending");
      l2.latency_min = 20;
      l2.latency_max = 60;
      base = fresh_region();
      held = push_core(base + 12, 1);
      held_two = push_core(base + 30, 1);
      void'(push_store(6, fresh_region(), 1));
      load = push_load(3, base, 1);
      void'(push_compute(4, 3, 1));
      void'(push_load(5, fresh_region(), 2));
      void'(push_compute(7, 5, 5));
      traffic_backlog = 12;
      random_traffic(300);
      if (!(load.n_requested > 0 && load.n_answered < 64)) note("LOAD not mid-way at the reset");
      rst_request = 80;
      while (rst_n !== 1'b0) @(posedge clk);
      htick(6);

      note("registers while the engine is in reset");
      expect_reg(REG_STATUS, 32'h2, 32'h2, "STATUS.IN_RESET");
      read_x = ahb_push(0, REG_CTRL, 0);
      ahb_wait(read_x);
      if (read_x.rdata != CTRL_RESET || read_x.waits != 0)
        fail($sformatf("CTRL in reset read %08h with %0d wait states", read_x.rdata, read_x.waits));
      while (rst_n !== 1'b1) @(posedge clk);

      note("access in the first cycle after the reset, reload of the same tile");
      for (int r = 0; r < 64; r += 9) void'(push_core(base + 38'(r)));
      load = push_load(3, base, 1);
      barrier = push_barrier();
      tick(200);
      if (load.n_requested > 12) fail("LOAD after reset passed a replayed pending store");
      held.hold = 0;
      tick(50);
      if (load.n_requested > 30) fail("LOAD after reset passed the second replayed store");
      held_two.hold = 0;
      wait_for(barrier);
      if (load.value[12] != held.data) fail("reloaded row 12 misses the replayed store");
      expect_settled(REG_BEAT_COUNT, beats_since_reset, '1, "BEAT_COUNT counts from the reset");
      expect_reg(REG_INSTR_COUNT, retired_since_reset, '1, "INSTR_COUNT counts from the reset");

      note("STORE cut by an engine reset, then a core store and a LOAD of its line");
      for (int k = 0; k < 3; k++) begin
        Instr     store;
        CoreStore core;
        int       row = 5 + 17 * k;
        l2.latency_min = 40;
        l2.latency_max = 90;
        base = fresh_region();
        store = push_store(0, base, 1);
        while (store.n_requested < row + 8) @(posedge clk);
        if (store.n_answered >= store.n_requested) fail("bench L2 answered every write before the reset");
        engine_reset(4 + k);
        l2.latency_min = 2;
        l2.latency_max = 20;
        core = push_core(base + 38'(row), 0, 3);
        if (k == 0) begin
          wait_allocated(core);
          while (!core.done) @(posedge clk);
        end
        load = push_load(1, base, 1);
        wait_for(load);
        if (!core.done) fail("LOAD finished before the older core store was done");
        if (load.value[row] != core.data)
          fail($sformatf("LOAD row %0d after the reset missed the core store", row));
      end

      note("engine reset while notices wait on a full window of replays");
      l2.latency_min = 2;
      l2.latency_max = 30;
      traffic_backlog = 20;
      mix_core = 40;
      done_max = 200;
      random_traffic(400);
      engine_reset(5);
      random_traffic(400);
      engine_reset(4);
      load_all_tiles();

      note("error bits survive an engine reset");
      void'(push_unknown(7));
      barrier = push_barrier();
      wait_for(barrier);
      expect_settled(REG_ERROR, 32'h1, '1, "ERROR.OPCODE before the engine reset");
      engine_reset(6);
      poll_reg(REG_STATUS, 0, 32'h2, 40, "IN_RESET after the engine reset");
      expect_settled(REG_ERROR, 32'h1, '1, "ERROR.OPCODE after the engine reset");
      ahb_write(REG_ERROR, 32'h1);
      expected_error = 0;

      note("CTRL accesses during a long engine reset");
      skip_ready_rise_check = 1;
      for (int round = 0; round < 2; round++) begin
        bit [31:0] first_value = round ? 32'h0 : 32'h1;
        bit [31:0] middle_value = round ? 32'h3 : 32'h0;
        bit [31:0] last_value = round ? 32'h1 : 32'h2;
        AhbXfer    accesses [$];
        bit [31:0] expected [$];

        // leave a mode other than the reset value
        set_ctrl(round ? 2'b10 : 2'b01);
        rst_request = 500;
        while (rst_n !== 1'b0) @(posedge clk);
        poll_reg(REG_STATUS, 32'h2, 32'h2, 40, "IN_RESET during the engine reset");

        // queue reads and writes back to back
        accesses.push_back(ahb_push(0, REG_CTRL, 0));
        expected.push_back(CTRL_RESET);
        accesses.push_back(ahb_push(1, REG_CTRL, first_value));
        expected.push_back(first_value);
        accesses.push_back(ahb_push(0, REG_CTRL, 0));
        expected.push_back(first_value);
        accesses.push_back(ahb_push(1, REG_CTRL, middle_value));
        expected.push_back(middle_value);
        accesses.push_back(ahb_push(1, REG_CTRL, last_value));
        expected.push_back(last_value);
        accesses.push_back(ahb_push(0, REG_CTRL, 0));
        expected.push_back(last_value);
        accesses.push_back(ahb_push(0, REG_CTRL, 0));
        expected.push_back(last_value);
        ahb_wait(accesses[accesses.size() - 1], 1000);

        // check wait states, then read data
        foreach (accesses[i]) begin
          AhbXfer x = accesses[i];
          string  kind = x.write ? "write" : "read";
          if (x.aborted) fail("CTRL access aborted without hresetn");
          if (x.waits != 0)
            fail($sformatf("CTRL %s %0d during the engine reset had %0d wait states after IN_RESET read 1",
                           kind, i, x.waits));
        end
        if (rst_n !== 1'b0) fail("CTRL accesses not finished inside the engine reset");
        foreach (accesses[i])
          if (!accesses[i].write && accesses[i].rdata != expected[i])
            fail($sformatf("CTRL read %0d during the engine reset returned %08h, expected %08h", i,
                           accesses[i].rdata, expected[i]));

        // check the last write after the reset
        while (engine_reset_busy()) @(posedge clk);
        poll_reg(REG_STATUS, 0, 32'h2, 40, "IN_RESET after the engine reset");
        expect_reg(REG_CTRL, last_value, '1, "CTRL after writes during the engine reset");
        check_enable_matches(last_value, "last CTRL write during the engine reset");
        set_ctrl(2'b11);
      end
      skip_ready_rise_check = 0;

      note("CTRL writes before, during and after short engine resets");
      skip_ready_rise_check = 1;
      for (int k = 0; k < 30; k++) begin
        bit [1:0] value = 2'(k % 3);
        int       timing = (k / 3) % 3;
        real      offset = 0.53 * real'(k) + 0.17 * real'(seed % 7);
        AhbXfer   write_x;
        while (offset >= 8.0) offset -= 8.0;
        case (timing)
          0: begin
            write_x = ahb_push(1, REG_CTRL, 32'(value));
            ahb_wait(write_x);
            #(offset);
            rst_request = 4 + k % 3;
          end
          1: begin
            write_x = ahb_push(1, REG_CTRL, 32'(value));
            while (!write_x.started) @(posedge hclk);
            #(offset);
            rst_request = 4 + k % 3;
          end
          default: begin
            rst_request = 4 + k % 3;
            while (rst_n !== 1'b0) @(posedge clk);
            #(offset + 2.0 * real'(k % 4));
            write_x = ahb_push(1, REG_CTRL, 32'(value));
          end
        endcase
        while (engine_reset_busy()) @(posedge clk);
        ahb_wait(write_x, 1000);
        if (write_x.aborted) fail("CTRL write aborted without hresetn");
        poll_reg(REG_STATUS, 0, 32'h2, 60, "IN_RESET after a short reset");
        ahb_read(REG_CTRL, data);
        if (data != CTRL_RESET && data != 32'(value))
          fail($sformatf("CTRL %08h after a reset met a write of %0h (timing %0d)", data, value, timing));
        check_enable_matches(data, $sformatf("write of %0h, timing %0d", value, timing));
        set_ctrl(2'b11);
      end
      load = push_load(2, fresh_region(), 1);
      wait_for(load);
      skip_ready_rise_check = 0;

      note("ENABLE at 0, then rst_n alone");
      set_ctrl(2'b10);
      engine_reset(6);
      poll_reg(REG_STATUS, 0, 32'h2, 40, "IN_RESET after the engine reset");
      expect_reg(REG_CTRL, CTRL_RESET, '1, "CTRL after the engine reset");
      load = push_load(1, fresh_region(), 1);
      wait_for(load);
      load_all_tiles();
      random_traffic(500);
      finish_checks(2'b11);
    endtask

    // AHB reset alone
    task automatic test_ahb_reset();
      bit [31:0] data;
      bit [31:0] forward_before;
      AhbXfer    write_x;
      AhbXfer    read_x;
      Instr      load;
      Instr      barrier;

      load_all_tiles();

      note("AHB reset in mid-traffic, the engine keeps its mode");
      set_ctrl(2'b01);
      expect_settled(REG_FORWARD_COUNT, 0, 0, "settle");
      ahb_read(REG_FORWARD_COUNT, forward_before);
      traffic_backlog = 20;
      fork
        random_traffic(1500);
        begin
          htick(60);
          barrier = push_barrier();
          ahb_reset(5);
          htick(40);
          ahb_reset(4);
          wait_for(barrier);
        end
      join
      expect_reg(REG_CTRL, 32'h1, '1, "CTRL after hresetn");
      drain("after AHB resets");
      expect_settled(REG_FORWARD_COUNT, forward_before, '1, "FORWARD_COUNT with forwarding off");

      note("CTRL write and read in the first cycle after release");
      ahb_idle_pct = 0;
      hreset_request = 4;
      while (hresetn !== 1'b0) @(posedge hclk);
      write_x = ahb_push(1, REG_CTRL, 32'h3);
      read_x = ahb_push(0, REG_CTRL, 0);
      ahb_wait(read_x);
      if (write_x.start_hcycle != hreset_rise) fail("CTRL write was not in the first cycle after release");
      if (read_x.rdata != 32'h3) fail($sformatf("CTRL read %08h after the first-cycle write", read_x.rdata));

      hreset_request = 4;
      while (hresetn !== 1'b0) @(posedge hclk);
      read_x = ahb_push(0, REG_CTRL, 0);
      ahb_wait(read_x);
      if (read_x.start_hcycle != hreset_rise) fail("CTRL read was not in the first cycle after release");
      if (read_x.rdata != 32'h3) fail($sformatf("first CTRL read after hresetn %08h", read_x.rdata));

      ahb_idle_pct = 20;

      note("ENABLE at 0, then hresetn alone");
      set_ctrl(2'b10);
      ahb_reset(6);
      expect_reg(REG_CTRL, 32'h2, '1, "CTRL after hresetn with ENABLE at 0");
      load = push_load(0, fresh_region(), 1);
      tick(120);
      if (load.accepted) fail("entry taken after hresetn with ENABLE at 0");
      set_ctrl(2'b11);
      wait_for(load);

      note("hresetn clears the error bits and leaves IN_RESET alone");
      void'(push_unknown(6));
      barrier = push_barrier();
      wait_for(barrier);
      expect_settled(REG_ERROR, 32'h1, '1, "ERROR.OPCODE before hresetn");
      ahb_reset(4);
      expect_reg(REG_CTRL, 32'h3, '1, "CTRL after hresetn");
      expect_settled(REG_ERROR, 32'h0, '1, "ERROR after hresetn");
      expected_error = 0;
      rst_request = 120;
      while (rst_n !== 1'b0) @(posedge clk);
      htick(5);
      ahb_reset(3);
      expect_reg(REG_STATUS, 32'h2, 32'h2, "IN_RESET right after hresetn during an engine reset");
      while (rst_n !== 1'b1) @(posedge clk);
      poll_reg(REG_STATUS, 0, 32'h2, 40, "IN_RESET after the engine reset");
      expect_settled(REG_ERROR, 32'h0, '1, "ERROR after both resets");

      note("registers right after hresetn");
      ahb_idle_pct = 0;
      load = push_load(2, fresh_region(), 1);
      drain("before the snapshot check");
      hreset_request = 4;
      while (hresetn !== 1'b0) @(posedge hclk);
      read_x = ahb_push(0, REG_BEAT_COUNT, 0);
      ahb_wait(read_x);
      if (read_x.rdata != 0 && read_x.rdata != beats_since_reset)
        fail($sformatf("BEAT_COUNT %0d in the first transfer after hresetn, engine has %0d", read_x.rdata,
                       beats_since_reset));
      expect_reg(REG_CTRL, 32'h3, '1, "CTRL after hresetn");
      expect_reg(REG_BEAT_COUNT, beats_since_reset, '1, "BEAT_COUNT once CTRL has been read");
      expect_reg(REG_INSTR_COUNT, retired_since_reset, '1, "INSTR_COUNT once CTRL has been read");
      ahb_idle_pct = 20;

      note("hresetn during a CTRL write");
      for (int delay = 0; delay < 6; delay++) begin
        bit [1:0] value = delay % 2 ? 2'b00 : 2'b01;
        write_x = ahb_push(1, REG_CTRL, 32'(value));
        hreset_trigger = write_x;
        hreset_trigger_delay = delay;
        hreset_trigger_length = 3 + delay % 3;
        while (xfer_open(write_x)) @(posedge hclk);
        while (ahb_reset_pending()) @(posedge hclk);
        ahb_read(REG_CTRL, data);
        note($sformatf("hresetn %0d cycles into a CTRL write of %0h: CTRL reads %0h", delay, value, data));
        if (data != 32'h3 && data != 32'(value)) fail($sformatf("cut CTRL write left %08h", data));
        set_ctrl(2'b11);
      end

      note("short engine resets while a CTRL copy is in flight");
      skip_ready_rise_check = 1;
      for (int k = 0; k < 8; k++) begin
        bit [1:0] value = 2'(k % 3);
        write_x = ahb_push(1, REG_CTRL, 32'(value));
        ahb_wait(write_x);
        #(0.37 * k + 0.11 * (seed % 5));
        rst_request = 5;
        while (engine_reset_busy()) @(posedge clk);
        poll_reg(REG_STATUS, 0, 32'h2, 60, "IN_RESET after a short reset");
        ahb_read(REG_CTRL, data);
        if (data != 32'h3 && data != 32'(value))
          fail($sformatf("CTRL %08h after a reset met a write of %0h", data, value));
        set_ctrl(2'b11);
        load = push_load(k % 8, fresh_region(), 1);
        barrier = push_barrier();
        wait_for(barrier);
        expect_settled(REG_BEAT_COUNT, beats_since_reset, '1, "BEAT_COUNT after a short reset");
      end
      skip_ready_rise_check = 0;
      load_all_tiles();
      random_traffic(500);
      finish_checks(2'b11);
    endtask

    // random runs
    task automatic test_random();
      load_all_tiles();
      mix_unknown = 1;
      fill_unused = 1;
      store_path.seq_gap_pct = 5;
      l2.latency_min = 1;
      l2.latency_max = 40;
      array.ready_pct = 80;
      traffic_backlog = 20;
      random_traffic(4000);
      note("short dispatch bursts with idle gaps");
      store_path.disp_gap_pct = 60;
      random_traffic(2000);
      store_path.disp_gap_pct = 0;
      mix_barrier = 12;
      random_traffic(3000);
      finish_checks(2'b11);
    endtask

    task automatic test_stress();
      load_all_tiles();
      mix_unknown = 1;
      mix_core = 35;
      store_path.seq_gap_pct = 10;
      store_path.disp_gap_pct = 30;
      store_path.notice_gap_pct = 30;
      l2.req_cap = 3;
      l2.credit_gap_pct = 40;
      l2.latency_min = 1;
      l2.latency_max = 80;
      array.ready_pct = 25;
      array.latency_min = 0;
      array.latency_max = 30;
      traffic_backlog = 12;
      random_traffic(3500);
      note("toggling FORWARD_ENABLE under traffic");
      l2.req_cap = 40;
      l2.credit_gap_pct = 0;
      fork
        random_traffic(2500);
        for (int k = 0; k < 10; k++) begin
          ahb_write(REG_CTRL, k % 2 ? 32'h3 : 32'h1);
          htick(rand_range(10, 60));
        end
      join
      set_ctrl(2'b11);
      finish_checks(2'b11);
    endtask

    function new();
      fill_unused = 0;
      done_min = 2;
      done_max = 80;
      for (int k = 0; k < 8; k++) regions[k] = fresh_region();
      last_loaded_tile = 0;
      mix_load = 30;
      mix_store = 12;
      mix_compute = 30;
      mix_barrier = 4;
      mix_core = 24;
      mix_unknown = 0;
      traffic_backlog = 24;
      tile_load_worst = 0;
    endfunction

    task run(string name);
      case (name)
        "workload":     test_workload();
        "ordering":     test_ordering();
        "conflicts":    test_conflicts();
        "forward":      test_forward();
        "credits":      test_credits();
        "own_order":    test_own_order();
        "window":       test_window();
        "registers":    test_registers();
        "engine_reset": test_engine_reset();
        "ahb_reset":    test_ahb_reset();
        "random":       test_random();
        "stress":       test_stress();
        default:        fail($sformatf("unknown test %s", name));
      endcase
    endtask
  endclass

  Tests tests;

  // ------------------------------------------------------------------
  // run

  task automatic init_bench();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.071;
    verbose = $test$plusargs("verbose");
    keep_going = $test$plusargs("keep_going");
    rand_seed(seed * 7919 + test_name.len() * 131 + int'(test_name[0]));
    hclk_phase_ns = real'(rand_range(0, 3999)) / 1000.0;

    clk = 0;
    hclk = 0;
    rst_n = 0;
    hresetn = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    cycle = 0;
    hcycle = 0;
    errors = 0;
    watchdog_cycles = 60000;

    l2 = new;
    array = new;
    store_path = new(l2, 16'(rand_range(0, 3) == 0 ? 16'hFF80 + rand_range(0, 100) : rand32()));
    for (int t = 0; t < 8; t++) tile_producer[t] = null;
    array_current = null;
    beats_since_reset = 0;
    retired_since_reset = 0;
    expected_error = 0;
    forward_check = 0;
    forward_pairs = 0;
    forward_max = 0;
    forward_late = 0;
    pair_total = 0;
    burst_active = 0;
    rst_request = 0;
    rst_length = 8;
    rst_fall_cycle = 0;
    rst_rise_cycle = 1 << 30;
    quiet_from = 3;
    skew_l2 = -1;
    skew_store_path = -1;
    skew_array = -1;
    reset_garbage = 0;
    skip_ready_rise_check = 0;
    engine_resets = 0;
    expect_ready_low = 0;
    window_depth = 0;
    free_expect_cycle = -1;
    check_free_timing = 0;
    release_on_command = null;
    engine_release_time = 0;
    enable_off = 0;
    enable_off_from = 0;
    cmd_waiting_prev = 0;
    cmd_op_prev = 0;
    cmd_dst_prev = 0;
    acks_total = 0;

    ahb_addr = null;
    ahb_data = null;
    ahb_data_ours = 0;
    ahb_prev_ready = 1;
    ahb_idle_pct = 20;
    ahb_random_size = 0;
    hreset_request = 0;
    hreset_length = 4;
    hreset_fall = 0;
    hreset_rise = 0;
    hreset_trigger = null;
    hreset_trigger_delay = 0;
    hreset_trigger_length = 0;
    hreset_trigger_at = 0;
    ahb_drive_idle(1);


    tests = new;
    engine_reset_begin();
    engine_resets = 0;
    disp_valid = 0;
    disp_data = '0;
    disp_seq = 0;
    snot_valid = 0;
    snot_seq = 0;
    snot_line = 0;
    snot_done_valid = 0;
    snot_done_seq = 0;
    l2_req_credit = 0;
    l2_rsp_valid = 0;
    l2_rsp_write = 0;
    l2_rsp_error = 0;
    l2_rsp_tag = 0;
    l2_rsp_data = '0;
    arr_cmd_ready = 0;
    arr_res_valid = 0;
    arr_res_tile = 0;
    arr_res_row = 0;
    arr_res_data = '0;

    $display("thrymr_mxd_tb: test %s, seed %0d, clk %0.3f ns, hclk phase %0.3f ns", test_name, seed,
             period_ns, hclk_phase_ns);
  endtask

  initial begin
    init_bench();
    fork
      run_clk();
      run_hclk();
    join_none

    // power-up: both resets held, AHB released first
    hreset_fall = 0;
    hreset_length = 5;
    while (hresetn !== 1'b1) @(posedge clk);
    while (rst_n !== 1'b1) @(posedge clk);
    repeat (8) @(posedge clk);

    tests.run(test_name);

    $display("FIGURE cycles %0d", cycle);
    if (errors != 0) begin
      keep_going = 0;
      fail($sformatf("%0d errors", errors));
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
