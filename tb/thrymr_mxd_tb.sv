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

  // window depth
  // Define MXD_ORDER_DEPTH to build the RTL at another depth. Netlists carry
  // no parameter, so the default instance stays bare.
`ifdef MXD_ORDER_DEPTH
  localparam int ORDER_DEPTH = `MXD_ORDER_DEPTH;
  thrymr_mxd #(.ORDER_DEPTH(ORDER_DEPTH)) dut (.*);
`else
  localparam int ORDER_DEPTH = 16;
  thrymr_mxd dut (.*);
`endif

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
  int        row0_waiting;
  int        forward_judged;
  int        forward_worst;

  // FORWARD_ENABLE known to be 1 in the engine
  bit        forward_unsure;
  realtime   forward_sure_from;
  int        forward_off_cycle;
  int        ctrl_writes_open;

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
  Instr      release_on_offer;
  int        release_offer_delay;
  int        release_offer_cycle;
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

  // rst_n between clk edges
  // A change in the low phase of clk is booked as one at the last falling
  // edge, and a change in the high phase as one at the next falling edge.
  // The same rising edges sample it in either case.
  function automatic void engine_reset_assert_now(int length);
    rst_n = 0;
    rst_fall_cycle = cycle + 1;
    rst_length = length;
    rst_request = 0;
    rst_rise_cycle = 1 << 30;
    quiet_from = cycle + 1;
    engine_reset_begin();
    note($sformatf("rst_n asserted at %0.3f ns, %0.3f ns into the clk period, for %0d cycles", $realtime,
                   clk_phase_ns(), length));
  endfunction

  function automatic void engine_reset_release_now();
    int rise = clk === 1'b1 ? cycle + 1 : cycle;
    int r_edge = rise + 2;
    rst_n = 1;
    rst_rise_cycle = rise;
    engine_release_time = $realtime;
    l2.release_at(r_edge + pick_skew(skew_l2));
    store_path.release_at(r_edge + pick_skew(skew_store_path));
    array.release_at(r_edge + pick_skew(skew_array));
    note($sformatf("rst_n released at %0.3f ns, %0.3f ns into the clk period, R at edge %0d", $realtime,
                   clk_phase_ns(), r_edge));
  endfunction

  // time since the last falling clk edge
  function automatic real clk_phase_ns();
    real t = $realtime;
    return t - period_ns * $floor(t / period_ns + 1.0e-6);
  endfunction

  // within 20 ps of a clk edge
  // Changes of rst_n are kept out of this window to avoid a race over which
  // rising edge samples them.
  function automatic bit near_clk_edge();
    real phase = clk_phase_ns();
    real low = period_ns - $floor(period_ns * 500.0 + 0.5) / 1000.0;
    return phase < 0.02 || phase > period_ns - 0.02 || (phase > low - 0.02 && phase < low + 0.02);
  endfunction

  // ready, valid and credit outputs low
  function automatic bit engine_outputs_low();
    return disp_ready === 1'b0 && snot_ready === 1'b0 && disp_ack_valid === 1'b0 && l2_req_valid === 1'b0 &&
           l2_rsp_credit === 1'b0 && arr_cmd_valid === 1'b0 && arr_op_valid === 1'b0;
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
        fail($sformatf("rule 6: %s row %0d sent while %s has %0d beats unanswered", instr.name(), row,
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

  // Count the row-0 cases that met their plan
  // The last case of each set checks the count. Verilator read a stale copy
  // of it in the task whose loops call the cases.
  function automatic void count_row0_waiting(bit hit);
    if (hit) row0_waiting++;
  endfunction

  function automatic void check_row0_burst_cases(int cases);
    note($sformatf("forward bound: %0d of %0d cases with a waiting row 0", row0_waiting, cases));
    if (row0_waiting == 0) fail("forward bound: no case made a waiting row 0 behind a result burst");
  endfunction

  function automatic void check_row0_command_cases(int cases);
    if (row0_waiting != cases)
      fail($sformatf("forward bound: row 0 beat at the planned cycle in %0d of %0d cases", row0_waiting, cases));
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
    if (beat >= 0 && (row == 0 ? beat >= instr.cmd_cycle : beat >= instr.last_pair_cycle)) begin
      forward_pairs++;
      instr.waiting_pairs++;
      if (cycle - beat > forward_max) forward_max = cycle - beat;
      if (cycle - beat > 4) forward_late++;

      // judge only pairs with FORWARD_ENABLE at 1 from the beat on
      if (beat > forward_off_cycle) begin
        forward_judged++;
        if (cycle - beat > forward_worst) forward_worst = cycle - beat;
        if (cycle - beat > 4)
          fail($sformatf("forward bound: %s pair %0d left %0d cycles after its completing beat at %0d, at most 4 allowed (previous pair at %0d, command at %0d, result burst %0b)",
                         instr.name(), row, cycle - beat, beat, instr.last_pair_cycle, instr.cmd_cycle,
                         burst_active));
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

  // readies against the window occupancy
  // The occupancy counts allocates taken and done notices presented before
  // this cycle, so an entry freed in this cycle still counts as taken.
  function automatic void check_window_ready();
    int taken = store_path.pending.size();
    if (taken < ORDER_DEPTH) return;
    if (s_disp_ready)
      fail($sformatf("rule 2: disp_ready high with the ordering window full (%0d of %0d entries)",
                     taken, ORDER_DEPTH));
    if (s_snot_ready)
      fail($sformatf("rule 3: snot_ready high with the ordering window full (%0d of %0d entries)",
                     taken, ORDER_DEPTH));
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
    if (forward_unsure || $realtime < forward_sure_from) forward_off_cycle = cycle;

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
      check_window_ready();
      if (expect_ready_low && (s_disp_ready || s_snot_ready))
        fail($sformatf("ready high with the window full (disp %0b snot %0b)", s_disp_ready, s_snot_ready));
      if (free_expect_cycle >= 0) begin
        if (s_snot_ready) free_expect_cycle = -1;
        else if (cycle >= free_expect_cycle)
          fail("snot_ready not high two cycles after a done notice freed a full window");
      end
    end

    // release the L2 a set number of cycles after the command is offered
    if (release_on_offer != null && s_cmd_valid && engine_out_of_reset()) begin
      release_offer_cycle = cycle + release_offer_delay;
      release_on_offer = null;
    end
    if (release_offer_cycle >= 0 && cycle >= release_offer_cycle) begin
      l2.hold = 0;
      release_offer_cycle = -1;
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
    bit         rdata_unknown;
    int         waits;
    int         start_hcycle;
    int         end_hcycle;
    realtime    start_time;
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

  // FORWARD_ENABLE tracking
  // A CTRL write of FORWARD_ENABLE 0 makes the mode unsure from its address
  // phase. The mode is sure again 4 clk after a later write of 1 ends with the
  // engine steady, or once a CTRL read returns 1 with no write open, because
  // a read waits until the slave's copy of the mode is current.
  function automatic bit engine_steady_for_ctrl();
    return engine_out_of_reset() && $realtime >= engine_release_time + 2.0 * period_ns + 4 * 4.0;
  endfunction

  function automatic void forward_ctrl_started(AhbXfer x);
    ctrl_writes_open++;
    if (!x.wdata[1]) forward_unsure = 1;
  endfunction

  function automatic void forward_ctrl_done(AhbXfer x);
    if (x.write) begin
      ctrl_writes_open--;
      if (!x.wdata[1] || ctrl_writes_open > 0 || !forward_unsure || !engine_steady_for_ctrl()) return;
      forward_unsure = 0;
      forward_sure_from = x.end_time + 5 * period_ns;
    end else if (x.rdata[1] && ctrl_writes_open == 0 && forward_unsure && engine_steady_for_ctrl()) begin
      forward_unsure = 0;
      forward_sure_from = x.end_time + period_ns;
    end
  endfunction

  function automatic void ahb_abort(AhbXfer x);
    if (x == null) return;
    if (x.done) return;
    x.aborted = 1;
    if (x.write && is_ctrl(x) && x.started) ctrl_writes_open--;
    if (x.write && is_ctrl(x)) enable_off = 0;
  endfunction

  function automatic void ahb_complete(AhbXfer x, bit [31:0] rdata, bit rdata_unknown);
    if (verbose) $display("[h%0d] AHB %s %03h %08h done, %0d waits", hcycle, x.write ? "write" : "read", x.addr,
                          x.write ? x.wdata : rdata, x.waits);
    x.done = 1;
    x.rdata = rdata;
    x.rdata_unknown = rdata_unknown;
    x.end_hcycle = hcycle;
    x.end_time = $realtime + 2.0;
    if (is_ctrl(x)) forward_ctrl_done(x);
    if (!x.sel || x.write == 0 || !is_ctrl(x)) return;
    if (!engine_out_of_reset()) return;

    // IN_RESET can read 1 for up to 3 hclk cycles after R. A write that ends
    // in that time can become the pending mode, bound only to 20 hclk after
    // R, so skip the ENABLE timing check for it.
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
    bit s_rdata_unknown = $isunknown(ahb_hrdata);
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
      if (ready_now) ahb_complete(ahb_data, s_rdata, s_rdata_unknown);
      else ahb_data.waits++;
    end

    // address phase
    if (ahb_addr == null && ahb_queue.size() > 0 && !chance(ahb_idle_pct)) begin
      ahb_addr = ahb_queue.pop_front();
      ahb_addr.started = 1;
      ahb_addr.start_hcycle = hcycle;
      ahb_addr.start_time = $realtime + 2.0;
      if (ahb_addr.write && is_ctrl(ahb_addr)) forward_ctrl_started(ahb_addr);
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
      x.rdata_unknown = 0;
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

    AhbXfer last_read;

    task automatic ahb_read(bit [11:0] addr, output bit [31:0] data);
      int      resets_before = engine_resets;
      realtime start = $realtime;
      AhbXfer  x = ahb_push(0, addr, 0);
      ahb_wait(x);
      if (x.aborted) fail($sformatf("AHB read of %03h cut by hresetn", addr));
      check_waits(x, resets_before, start);
      last_read = x;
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

    // Fail a counter read on any unknown bit. The read data is kept in two
    // states, where a floating counter would read as 0.
    task automatic read_counter(bit [11:0] addr, output bit [31:0] data, input string what);
      htick(17);
      ahb_read(addr, data);
      if (last_read.rdata_unknown) fail($sformatf("%s: register %03h reads unknown bits", what, addr));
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
    task automatic compute_run(int count, bit alongside, output int pairs_x1000, output int worst_gap,
                               output int total_gaps);
      Instr computes [$];
      int   span;
      worst_gap = 0;
      total_gaps = 0;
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
        total_gaps += computes[k].gaps;
        if (!alongside && computes[k].gaps > computes[k].bursts_seen)
          fail($sformatf("%s stream had %0d gap cycles under %0d result bursts", computes[k].name(),
                         computes[k].gaps, computes[k].bursts_seen));
      end
      span = computes[count - 1].last_pair_cycle - computes[0].first_pair_cycle + 1;
      pairs_x1000 = (64 * count * 1000) / span;
      drain("compute run");
    endtask

    // BANK_STALL_COUNT over a run with every operand row in its bank and no
    // LOAD or STORE. Result writes are then the only rivals of operand reads,
    // so a pair is late only while one of its reads loses, and every gap cycle
    // between pairs counts. The count rises by at most one a cycle, and the
    // first read may be up to 16 hclk old.
    function automatic void check_stall_rise(bit [31:0] first, bit [31:0] last, int cycles, int gaps,
                                             int least, string what);
      bit [31:0] rise = last - first;
      int        low = gaps > least ? gaps : least;
      int        high = cycles + int'($ceil(16 * 4.0 / period_ns)) + 1;
      note($sformatf("%s: BANK_STALL_COUNT %0d to %0d, %0d stream gap cycles", what, first, last, gaps));
      if (rise < 32'(low) || rise > 32'(high))
        fail($sformatf("%s: BANK_STALL_COUNT rose by %0d with %0d stream gap cycles in %0d cycles, expected %0d to %0d",
                       what, rise, gaps, cycles, low, high));
    endfunction

    task automatic test_conflicts();
      int        rate;
      int        gap;
      int        gaps;
      int        phase_rate;
      int        phase_gap;
      int        phase_gaps;
      int        start_cycle;
      bit [31:0] stalls_start;
      bit [31:0] stalls_end;
      bit [31:0] stalls_idle;
      load_all_tiles();
      array.ready_pct = 100;
      array.latency_min = 1;
      array.latency_max = 1;

      // no operand read since the engine reset
      read_counter(REG_BANK_STALL_COUNT, stalls_start, "BANK_STALL_COUNT before any COMPUTE");
      start_cycle = cycle;
      if (stalls_start != 0)
        fail($sformatf("BANK_STALL_COUNT reads %0d with only LOADs since the engine reset, expected 0",
                       stalls_start));

      note("back-to-back COMPUTEs alone");
      compute_run(12, 0, rate, gap, gaps);
      note($sformatf("alone: %0d pairs per 1000 cycles, worst stream gap %0d", rate, gap));
      read_counter(REG_BANK_STALL_COUNT, stalls_end, "BANK_STALL_COUNT after COMPUTEs alone");
      check_stall_rise(stalls_start, stalls_end, cycle - start_cycle, gaps, 0, "COMPUTEs alone");

      note("back-to-back COMPUTEs with a LOAD and a STORE alongside");
      l2.latency_min = 1;
      l2.latency_max = 4;
      compute_run(12, 1, rate, gap, gaps);
      note($sformatf("with LOAD alongside: %0d pairs per 1000 cycles, worst stream gap %0d", rate, gap));
      read_counter(REG_BANK_STALL_COUNT, stalls_start, "BANK_STALL_COUNT after COMPUTEs with a LOAD alongside");
      start_cycle = cycle;
      note($sformatf("BANK_STALL_COUNT %0d", stalls_start));

      // Result rows take the banks in turn, one a cycle, and the stream reads
      // two neighbouring banks a cycle. Eight array latencies give every bank
      // offset, so some result write must meet a read.
      note("result bursts in eight phases against the next COMPUTE's stream");
      gaps = 0;
      for (int latency = 0; latency < 8; latency++) begin
        array.latency_min = latency;
        array.latency_max = latency;
        compute_run(2, 0, phase_rate, phase_gap, phase_gaps);
        gaps += phase_gaps;
      end
      read_counter(REG_BANK_STALL_COUNT, stalls_end, "BANK_STALL_COUNT after result bursts in eight phases");
      check_stall_rise(stalls_start, stalls_end, cycle - start_cycle, gaps, 1, "result bursts in eight phases");

      // no count while idle
      tick(100);
      read_counter(REG_BANK_STALL_COUNT, stalls_idle, "BANK_STALL_COUNT idle");
      if (stalls_idle != stalls_end)
        fail($sformatf("BANK_STALL_COUNT moved from %0d to %0d with the engine idle", stalls_end, stalls_idle));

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

    // forward bound cases, judged by the pair checker
    task automatic bound_burst_case(int left, int latency, int l2_latency, bit last);
      Instr first;
      Instr second;
      int   beat;
      l2.in_order = 1;
      l2.latency_min = l2_latency;
      l2.latency_max = l2_latency;
      array.ready_pct = 100;
      array.latency_min = latency;
      array.latency_max = latency;
      first = push_compute(5, 0, 3);
      while (first.n_pairs < 64 - left) @(posedge clk);
      void'(push_load(2, fresh_region(), 1));
      second = push_compute(3, 1, 2);
      wait_for(second);
      beat = load_beat(second.prod_b, 0);
      count_row0_waiting(beat >= second.cmd_cycle);
      if (last) check_row0_burst_cases(60);
      drain("result burst in the command cycle");
    endtask

    // Hold the L2 until the command is offered, so that row 0's beat is in
    // the command cycle or a cycle or two later. The COMPUTE is dispatched
    // only after row 0 was requested. With burst set, an older COMPUTE's
    // result burst runs at the command.
    task automatic bound_command_case(bit a_loading, int beat_delay, bit burst, bit last);
      Instr load;
      Instr compute;
      l2.in_order = 1;
      l2.latency_min = 1;
      l2.latency_max = 1;
      array.ready_pct = 100;
      array.latency_min = 0;
      array.latency_max = 0;
      if (burst) void'(push_compute(4, 6, 7));
      l2.hold = 1;
      load = push_load(1, fresh_region(), 1);
      while (load.n_requested < 2) @(posedge clk);
      compute = a_loading ? push_compute(2, 1, 6) : push_compute(2, 6, 1);
      release_on_offer = compute;
      release_offer_delay = beat_delay;
      wait_for(compute);
      count_row0_waiting(load.beat_cycle[0] == compute.cmd_cycle + beat_delay);
      if (last) check_row0_command_cases(12);
      if (load.beat_cycle[0] != compute.cmd_cycle + beat_delay) note($sformatf("row 0 beat at %0d, command at %0d", load.beat_cycle[0], compute.cmd_cycle));
      drain("row 0 beat in the command cycle");
    endtask

    // B row 8 answered some cycles ahead of B row 7, then A row 8 right after
    // pair 7. With flood set, the other rows of both loads follow at once.
    task automatic bound_ahead_case(int lead, bit flood);
      Instr load_a;
      Instr load_b;
      Instr compute;
      int   start;
      int   pair_seven;
      l2.in_order = 0;
      l2.latency_min = 1;
      l2.latency_max = 1;
      l2.hold_from[0] = 9;
      l2.hold_row[0] = 8;
      l2.hold_from[7] = 8;
      l2.hold_row[7] = 7;
      array.ready_pct = 100;
      load_a = push_load(0, fresh_region(), 1);
      load_b = push_load(7, fresh_region(), 1);
      compute = push_compute(3, 0, 7);
      start = cycle;
      while (compute.n_pairs < 7 || !load_a.have[7] || load_b.n_requested < 9) begin
        @(posedge clk);
        if (cycle - start > 2000) fail("forward bound case: pairs 0 to 6 not sent");
      end
      tick(4);

      // B row 8, then B row 7
      l2.hold_from[7] = 9;
      tick(lead);
      l2.hold_row[7] = -1;
      while (compute.n_pairs < 8) begin
        @(posedge clk);
        if (cycle - start > 2000) fail("forward bound case: pair 7 not sent");
      end

      // A row 8 right after pair 7
      l2.hold_row[0] = -1;
      pair_seven = compute.last_pair_cycle;
      @(posedge clk);
      if (flood) begin
        l2.hold_from[0] = 64;
        l2.hold_from[7] = 64;
      end
      while (compute.n_pairs < 9) @(posedge clk);
      note($sformatf("B row 8 beat at %0d, B row 7 at %0d, pair 7 at %0d, A row 8 at %0d, pair 8 at %0d",
                     load_b.beat_cycle[8], load_b.beat_cycle[7], pair_seven, load_a.beat_cycle[8],
                     compute.last_pair_cycle));
      if (!(load_b.beat_cycle[8] < load_b.beat_cycle[7] && load_a.beat_cycle[8] == pair_seven + 1))
        fail("forward bound case: beats not in the planned order");
      l2.hold_from[0] = 64;
      l2.hold_from[7] = 64;
      wait_for(compute);
      drain("row answered ahead of the next row");
    endtask

    // A held from row 5 while B streams, so that B rows 7 and 8 land in
    // their banks ahead of the operand's next row. A rows 5 to 7 follow one
    // at a time, then A row 8 right after pair 7.
    task automatic bound_behind_case(int gap);
      Instr load_a;
      Instr load_b;
      Instr compute;
      int   start;
      int   pair_seven;
      l2.in_order = 0;
      l2.latency_min = 1;
      l2.latency_max = 1;
      l2.hold_from[0] = 5;
      l2.hold_row[0] = 8;
      l2.hold_from[7] = 12;
      array.ready_pct = 100;
      load_a = push_load(0, fresh_region(), 1);
      load_b = push_load(7, fresh_region(), 1);
      compute = push_compute(3, 0, 7);
      start = cycle;
      while (compute.n_pairs < 5 || load_b.n_answered < 12 || load_a.n_requested < 9) begin
        @(posedge clk);
        if (cycle - start > 2000) fail("forward bound case: pairs 0 to 4 or B rows not seen");
      end
      tick(4);

      // A rows 5 to 7 one at a time
      for (int row = 5; row < 8; row++) begin
        if (row > 5) tick(gap);
        l2.hold_from[0] = row + 1;
      end
      l2.hold_from[0] = 9;
      while (compute.n_pairs < 8) begin
        @(posedge clk);
        if (cycle - start > 2000) fail("forward bound case: pair 7 not sent");
      end

      // A row 8 right after pair 7
      l2.hold_row[0] = -1;
      pair_seven = compute.last_pair_cycle;
      while (compute.n_pairs < 9) @(posedge clk);
      note($sformatf("B row 8 beat at %0d, pair 7 at %0d, A row 8 at %0d, pair 8 at %0d", load_b.beat_cycle[8],
                     pair_seven, load_a.beat_cycle[8], compute.last_pair_cycle));
      if (load_a.beat_cycle[8] != pair_seven + 1) fail("forward bound case: A row 8 not right after pair 7");
      l2.hold_from[0] = 64;
      l2.hold_from[7] = 64;
      wait_for(compute);
      drain("rows in their banks ahead of the next row");
    endtask

    // B row 8 answered while B's next row is 5, so that it goes to its bank
    // and is read from there, then B row 5, and A row 8 in the cycle of pair
    // 7. With burst set, an older COMPUTE's result rows 24 and 25 take banks
    // 0 and 1 when B row 8's write is due, and row 32 takes bank 0 when B
    // row 8 can first be read.
    task automatic bound_beyond_lead_case(bit burst);
      Instr first;
      Instr load_a;
      Instr load_b;
      Instr compute;
      int   start;
      int   due;
      int   pair_seven;
      l2.in_order = 0;
      l2.latency_min = 1;
      l2.latency_max = 1;
      l2.hold_from[0] = 8;
      l2.hold_from[7] = 8;
      l2.hold_row[7] = 5;
      array.ready_pct = 100;
      array.latency_min = 0;
      array.latency_max = 0;
      if (burst) first = push_compute(5, 6, 4);
      load_a = push_load(0, fresh_region(), 1);
      load_b = push_load(7, fresh_region(), 1);
      compute = push_compute(3, 0, 7);
      start = cycle;
      while (compute.n_pairs < 5 || !load_a.have[7] || !load_b.have[6] || !load_b.have[7]) begin
        @(posedge clk);
        if (cycle - start > 2000) fail("forward bound case: pairs 0 to 4 or B rows 6 and 7 not seen");
      end

      // B row 8 with result row 24, then B row 5
      if (burst) begin
        if (first.n_results >= 24) fail("forward bound case: result row 24 before pair 4");
        while (first.n_results < 24) @(posedge clk);
      end
      l2.hold_from[7] = 9;
      due = cycle + 1;
      tick(4);
      l2.hold_row[7] = -1;

      // A row 8 in the cycle of pair 7
      while (compute.n_pairs < 7) begin
        @(posedge clk);
        if (cycle - start > 2000) fail("forward bound case: pair 6 not sent");
      end
      l2.hold_from[0] = 9;
      while (compute.n_pairs < 8) @(posedge clk);
      pair_seven = compute.last_pair_cycle;
      while (compute.n_pairs < 9) @(posedge clk);
      note($sformatf("B row 8 beat at %0d, B row 5 at %0d, pair 7 at %0d, A row 8 at %0d, pair 8 at %0d",
                     load_b.beat_cycle[8], load_b.beat_cycle[5], pair_seven, load_a.beat_cycle[8],
                     compute.last_pair_cycle));
      if (!(load_b.beat_cycle[8] == due && load_b.beat_cycle[5] == due + 4 && load_a.beat_cycle[8] == pair_seven))
        fail("forward bound case: beats not in the planned order");
      l2.hold_from[0] = 64;
      l2.hold_from[7] = 64;
      wait_for(compute);
      drain("row answered beyond the lead");
    endtask

    // Load tile 7 for B of a COMPUTE with A in its bank, every answer held.
    // The COMPUTE is issued before any B row arrives, and B row 0 stays held,
    // so B's next row is row 0 while later rows are answered one at a time.
    task automatic start_b_ahead(output Instr load_b, output Instr compute);
      l2.in_order = 0;
      l2.latency_min = 1;
      l2.latency_max = 1;
      l2.hold_from[7] = 0;
      array.ready_pct = 100;
      load_b = push_load(7, fresh_region(), 1);
      compute = push_compute(3, 6, 7);
      wait_taken(compute);
      while (load_b.n_requested < 4) @(posedge clk);
      tick(20);
      l2.hold_row[7] = 0;
    endtask

    task automatic answer_b_row(Instr load_b, int row);
      int start = cycle;
      l2.hold_from[7] = row + 1;
      while (!load_b.have[row]) begin
        @(posedge clk);
        if (cycle - start > 200) fail($sformatf("B row %0d not answered", row));
      end
      tick(2);
    endtask

    function automatic void release_b_rows();
      l2.hold_row[7] = -1;
      l2.hold_from[7] = 64;
    endfunction

    // Rows one to three beyond B's next row are taken from the forward path,
    // the third because A holds its own rows while B's next row is missing
    // (Thrymr-MXD design, Forwarding and the partner store).
    task automatic forward_count_ahead_case();
      int        taken [4] = '{0, 1, 1, 1};
      bit [31:0] count_before;
      bit [31:0] count_after;
      Instr      load_b;
      Instr      compute;
      note("B rows answered one to three ahead of B's next row, FORWARD_COUNT");
      start_b_ahead(load_b, compute);
      expect_settled(REG_FORWARD_COUNT, 0, 0, "settle");
      ahb_read(REG_FORWARD_COUNT, count_before);

      // answer B rows 1 to 3 with row 0 held
      for (int row = 1; row <= 3; row++) begin
        answer_b_row(load_b, row);
        expect_settled(REG_FORWARD_COUNT, 0, 0, "settle");
        ahb_read(REG_FORWARD_COUNT, count_after);
        note($sformatf("B row %0d answered at %0d, FORWARD_COUNT %0d", row, load_b.beat_cycle[row], count_after));
        if (count_after - count_before != 32'(taken[row]))
          fail($sformatf("FORWARD_COUNT rose by %0d for B row %0d answered %0d ahead of B's next row, expected %0d",
                         count_after - count_before, row, row, taken[row]));
        count_before = count_after;
      end

      release_b_rows();
      wait_for(compute);
      drain("B rows ahead of the next row");
    endtask

    // B row 6 answered while B's next row is 3, so that it goes to its bank,
    // then B rows 3 and 4, then B row 5, which completes pair 5, and A row 6
    // in the cycle of pair 5. A read of B row 6 requested only once B row 5
    // is captured leaves pair 6 too late. With burst set, an older
    // COMPUTE's result rows run, and phase sets the result count at which B
    // row 5 is released. Result rows go to the banks in turn, so in one of
    // eight phases in a row a result row takes bank 6 in the read's cycle.
    task automatic bound_next_row_case(int phase, bit burst);
      Instr first;
      Instr load_a;
      Instr load_b;
      Instr compute;
      int   start;
      int   pair_five;
      l2.in_order = 0;
      l2.latency_min = 1;
      l2.latency_max = 1;
      l2.hold_from[0] = 64;
      l2.hold_row[0] = 6;
      l2.hold_from[7] = 3;
      l2.answer_row[7] = 6;
      array.ready_pct = 100;
      array.latency_min = 0;
      array.latency_max = 0;
      if (burst) first = push_compute(5, 6, 4);
      load_a = push_load(0, fresh_region(), 1);
      load_b = push_load(7, fresh_region(), 1);
      compute = push_compute(3, 0, 7);
      start = cycle;
      while (compute.n_pairs < 3 || !load_b.have[6] || !load_a.have[5]) begin
        @(posedge clk);
        if (cycle - start > 2000) fail("forward bound case: pairs 0 to 2 or B row 6 not seen");
      end

      // B rows 3 and 4
      l2.hold_from[7] = 5;
      while (compute.n_pairs < 5) begin
        @(posedge clk);
        if (cycle - start > 2000) fail("forward bound case: pairs 3 and 4 not sent");
      end
      tick(4);

      // B row 5, then A row 6 in the cycle of pair 5
      if (burst) begin
        if (first.n_results >= phase) fail($sformatf("forward bound case: result row %0d before pair 4", phase));
        while (first.n_results < phase) @(posedge clk);
      end
      l2.hold_from[7] = 7;
      tick(3);
      l2.hold_row[0] = -1;
      while (compute.n_pairs < 6) @(posedge clk);
      pair_five = compute.last_pair_cycle;
      while (compute.n_pairs < 7) @(posedge clk);
      note($sformatf("B row 6 beat at %0d, B row 5 at %0d, pair 5 at %0d, A row 6 at %0d, pair 6 at %0d",
                     load_b.beat_cycle[6], load_b.beat_cycle[5], pair_five, load_a.beat_cycle[6],
                     compute.last_pair_cycle));
      if (load_a.beat_cycle[6] != pair_five) fail("forward bound case: A row 6 not in the cycle of pair 5");
      l2.hold_from[0] = 64;
      l2.hold_from[7] = 64;
      l2.answer_row[7] = -1;
      wait_for(compute);
      drain("row in its bank next to the next row");
    endtask

    // Rows 3, 4 and 6 of tile 7 answered before the COMPUTE is issued, so
    // that they are in their banks, then its rows 0 to 2 eight cycles apart
    // and, gap cycles after row 2, its row 5, with row 7 and later rows held.
    // Tile 6 is loaded at the same time with its rows from stop on held, so
    // its operand reads no bank from row stop on; with stop_alone set, row
    // stop alone is held, and tile 6's later rows lie in their banks, where
    // the row behind its next row can be read ahead. With stop_beat set, row
    // stop is answered a cycle after tile 7's row 5, so that its beat can
    // come in the cycle after row 5 is taken. Tile 7's row 4 is read from its
    // bank once its pointer has stepped over rows 2 and 3, and for one gap
    // row 5's beat comes in the cycle of that read's grant and is taken one
    // ahead. Row 6 is then read from its bank. Tile 6's held rows are
    // answered before tile 7's, so a read of tile 7's row 7 from its bank
    // before row 7 is answered shows as a row read before it was written.
    // With phase at 0 or more, a COMPUTE of tile 5 from tiles 0 and 1 is
    // issued right before this one, and tile 7's row 2 is let go once phase
    // of its result rows have come, so that the result burst holds back the
    // bank writes of rows 2 and 5. For some phases row 5 is then not yet in
    // its bank in the skip cycle of its operand, while the beat of tile 6's
    // row stop and the grant of tile 6's read ahead come in that cycle.
    // Tile 7 is A with ahead_a set, B otherwise.
    task automatic grant_then_capture_case(bit ahead_a, int gap, int stop, bit stop_beat, bit stop_alone,
                                           int phase = -1);
      int    ahead_rows [3] = '{3, 4, 6};
      Instr  first;
      Instr  load_partner;
      Instr  load_ahead;
      Instr  compute;
      int    start;
      string ahead_name = ahead_a ? "A" : "B";
      string partner_name = ahead_a ? "B" : "A";
      l2.in_order = 0;
      l2.latency_min = 1;
      l2.latency_max = 1;
      l2.hold_from[6] = stop_alone ? 64 : stop;
      l2.hold_row[6] = stop_alone ? stop : -1;
      l2.hold_from[7] = 0;
      array.ready_pct = 100;
      array.latency_min = 0;
      array.latency_max = 0;
      load_partner = push_load(6, fresh_region(), 1);
      load_ahead = push_load(7, fresh_region(), 1);
      start = cycle;
      foreach (ahead_rows[k]) begin
        l2.answer_row[7] = ahead_rows[k];
        while (!load_ahead.have[ahead_rows[k]]) begin
          @(posedge clk);
          if (cycle - start > 2000) fail($sformatf("%s row %0d not answered", ahead_name, ahead_rows[k]));
        end
      end
      l2.answer_row[7] = -1;
      while (!load_partner.have[stop - 1]) begin
        @(posedge clk);
        if (cycle - start > 2000) fail($sformatf("%s rows 0 to %0d not answered", partner_name, stop - 1));
      end
      tick(10);
      if (phase >= 0) first = push_compute(5, 0, 1);
      compute = ahead_a ? push_compute(3, 7, 6) : push_compute(3, 6, 7);
      while (!compute.commanded) begin
        @(posedge clk);
        if (cycle - start > 2000) fail("COMPUTE command not taken");
      end
      tick(4);
      for (int row = 0; row < 3; row++) begin
        l2.hold_from[7] = row + 1;
        while (!load_ahead.have[row]) begin
          @(posedge clk);
          if (cycle - start > 2000) fail($sformatf("%s row %0d not answered", ahead_name, row));
        end
        if (row < 2) tick(8);
        if (row == 1 && phase >= 0) begin
          if (first.n_results > phase)
            fail($sformatf("result row %0d before %s row 2 was let go", phase, ahead_name));
          while (first.n_results < phase) @(posedge clk);
        end
      end
      tick(gap);
      l2.hold_from[7] = 6;
      if (stop_beat) begin
        @(posedge clk);
        l2.hold_from[6] = stop_alone ? 64 : stop + 1;
        l2.hold_row[6] = -1;
      end
      while (!load_ahead.have[5]) @(posedge clk);
      tick(12);
      l2.hold_from[6] = 64;
      l2.hold_row[6] = -1;
      while (!load_partner.have[stop]) @(posedge clk);
      tick(12);
      l2.hold_from[7] = 64;
      wait_for(compute);
      if (phase >= 0) wait_for(first);
      drain({ahead_name, " row taken one ahead in the cycle of a bank grant"});
    endtask

    // A rows 0 and 1 are held while B rows 0 to b_rows - 1 are answered one
    // at a time, so that B runs ahead on forwarded rows with A's next row
    // missing. A row 1 then lands in its bank behind A's held next row, where
    // it can be read ahead, and A row 0 follows twelve cycles later.
    task automatic partner_ahead_case(int b_rows, int delay);
      Instr load_a;
      Instr load_b;
      Instr compute;
      int   start;
      l2.in_order = 0;
      l2.latency_min = 1;
      l2.latency_max = 1;
      l2.hold_from[6] = 0;
      l2.hold_from[7] = 0;
      array.ready_pct = 100;
      array.latency_min = 0;
      array.latency_max = 0;
      load_a = push_load(7, fresh_region(), 1);
      load_b = push_load(6, fresh_region(), 1);
      compute = push_compute(3, 7, 6);
      start = cycle;
      while (load_a.n_requested < 64 || load_b.n_requested < 64) begin
        @(posedge clk);
        if (cycle - start > 2000) fail("requests of both LOADs not sent");
      end
      tick(4);

      // answer B rows one at a time, so that their order is fixed
      for (int row = 0; row < b_rows; row++) begin
        l2.hold_from[6] = row + 1;
        while (!load_b.have[row]) begin
          @(posedge clk);
          if (cycle - start > 2000) fail($sformatf("B row %0d not answered", row));
        end
      end

      // answer A row 1, then A row 0
      tick(delay);
      l2.answer_row[7] = 1;
      while (!load_a.have[1]) begin
        @(posedge clk);
        if (cycle - start > 2000) fail("A row 1 not answered");
      end
      tick(12);
      l2.answer_row[7] = 0;
      while (!load_a.have[0]) @(posedge clk);
      l2.answer_row[7] = -1;
      l2.hold_from[6] = 64;
      l2.hold_from[7] = 64;
      wait_for(compute);
      note($sformatf("B rows 0 to %0d at %0d to %0d, A row 1 at %0d, A row 0 at %0d, pair 0 at %0d", b_rows - 1,
                     load_b.beat_cycle[0], load_b.beat_cycle[b_rows - 1], load_a.beat_cycle[1],
                     load_a.beat_cycle[0], compute.first_pair_cycle));
      drain("A row in its bank behind A's held next row");
    endtask

    function automatic string cycle_offset(int value);
      return $sformatf("%s%0d", value >= 0 ? "+" : "", value);
    endfunction

    // Tile 2 is loaded, then tile 1, for a COMPUTE of tile 5 that reads
    // both. Tile 2's rows come first but for row 3 (and row 4 with next_rows
    // 2), so that its rows 0 to 2 wait for their partners. Tile 2's row 3
    // comes in cycle b and its row 4 in b+1. Tile 1's rows follow one a cycle
    // in the order of late_rows, so that its row 3 comes gap cycles after b
    // and completes waiting pair 3. With next_rows 2, tile 1's row 4 comes
    // three cycles after its row 3 and completes waiting pair 4. Tile 2 is A
    // with early_a set, B otherwise.
    //
    // With phase at 0 or more, a COMPUTE of tile 4 from tiles 6 and 7 is
    // issued first, its result row phase is on arr_res_valid in cycle b, and
    // tile 2's rows 61 to 63 come in b-3 to b-1. Load writes leave the
    // response buffer in arrival order, so each of these rows waits in turn
    // for the result rows in its bank pair, and tile 2's rows 3 and 4 reach
    // their banks up to five cycles late.
    task automatic bound_full_lead_case(bit early_a, int gap, int next_rows, int phase, output bit waiting);
      int    late_rows [9];
      int    late_offset [9];
      int    pair_cycle [5];
      int    pairs = 3 + next_rows;
      int    tail = phase >= 0 ? 3 : 0;
      int    first;
      int    last;
      int    b;
      int    seen;
      int    start;
      bit    planned;
      Instr  older;
      Instr  load_early;
      Instr  load_late;
      Instr  compute;
      string early_name = early_a ? "A" : "B";
      string late_name = early_a ? "B" : "A";
      string early_beats = "";
      string late_beats = "";
      string pair_beats = "";

      // plan tile 1's beats relative to b
      // A row of -1 leaves an idle cycle. Tile 1's rows that would share a
      // cycle with tile 2's rows come before them instead.
      if (next_rows == 1) late_rows = '{0, 1, 2, 4, 6, 3, 8, 9, 7};
      else late_rows = '{0, 1, 2, 5, 6, 3, -1, -1, 4};
      first = -tail;
      foreach (late_offset[i]) begin
        late_offset[i] = gap - 5 + i;
        if (late_offset[i] >= -tail && late_offset[i] < next_rows) late_offset[i] -= tail + next_rows;
        if (late_offset[i] < first) first = late_offset[i];
      end
      last = late_offset[8];

      l2.in_order = 0;
      l2.latency_min = 1;
      l2.latency_max = 1;
      l2.hold_from[2] = next_rows == 1 ? 64 - tail : 3;
      l2.hold_row[2] = next_rows == 1 ? 3 : -1;
      l2.hold_from[1] = 0;
      array.ready_pct = 100;
      array.latency_min = phase >= 0 ? 60 : 0;
      array.latency_max = array.latency_min;
      if (phase >= 0) older = push_compute(4, 6, 7);
      load_early = push_load(2, fresh_region(), 1);
      load_late = push_load(1, fresh_region(), 1);
      compute = early_a ? push_compute(5, 2, 1) : push_compute(5, 1, 2);
      start = cycle;

      // answer tile 2's rows from row 5 on one at a time
      // The L2 model holds back a single row of a tile, so with rows 3 and 4
      // both held, tile 2 is held from row 3 on.
      for (int row = 5; next_rows > 1 && row < 64 - tail; row++) begin
        l2.answer_row[2] = row;
        while (!load_early.have[row]) begin
          @(posedge clk);
          if (cycle - start > 2000) fail($sformatf("forward bound case: tile 2 row %0d not answered", row));
        end
      end
      l2.answer_row[2] = -1;

      while (!compute.commanded || load_early.n_answered < 64 - next_rows - tail || load_late.n_requested < 64) begin
        @(posedge clk);
        if (cycle - start > 2000) fail("forward bound case: command, tile 2 rows or tile 1 requests not seen");
      end

      // line result row phase up with cycle b
      // The older burst was delayed by 60 cycles, so that it runs once tile
      // 1's reads are sent rather than from the command on.
      if (phase < 0) begin
        tick(20);
      end else begin
        array.latency_min = 0;
        array.latency_max = 0;
        if (older.n_results > phase + first)
          fail($sformatf("forward bound case: result row %0d before tile 1's reads were sent", phase + first));
        while (older.n_results < phase + first) begin
          @(posedge clk);
          if (cycle - start > 2000) fail("forward bound case: result burst not seen");
        end
      end

      // answer one planned row a cycle
      l2.hold_from[2] = 0;
      l2.hold_row[2] = -1;
      b = cycle + 1 - first;
      note($sformatf("tile 2 as %s, its row 3 at b %0d, tile 1's row 3 at b+%0d%s", early_name, b, gap,
                     phase >= 0 ? $sformatf(", result row %0d at b", phase) : ""));
      seen = 0;
      planned = 1;
      for (int t = first; t <= last || seen < pairs; t++) begin
        l2.answer_row[2] = -1;
        if (t >= -tail && t < next_rows) l2.answer_row[2] = t < 0 ? 64 + t : 3 + t;
        l2.answer_row[1] = -1;
        foreach (late_offset[i]) if (late_offset[i] == t) l2.answer_row[1] = late_rows[i];
        if (t > last) l2.hold_from[1] = 64;
        @(posedge clk);
        if (t == 0 && phase >= 0 && older.n_results != phase + 1) planned = 0;
        if (seen < pairs && compute.n_pairs > seen) begin
          pair_cycle[seen] = compute.last_pair_cycle;
          seen++;
        end
        if (cycle - start > 2000) fail($sformatf("forward bound case: pairs 0 to %0d not sent", pairs - 1));
      end
      l2.answer_row[1] = -1;
      l2.answer_row[2] = -1;
      l2.hold_from[1] = 64;
      l2.hold_from[2] = 64;

      // check the plan
      for (int row = 64 - tail; row < 64; row++) if (load_early.beat_cycle[row] != b + row - 64) planned = 0;
      for (int row = 3; row < pairs; row++) begin
        if (load_early.beat_cycle[row] != b + row - 3) planned = 0;
        early_beats = {early_beats, " ", cycle_offset(load_early.beat_cycle[row] - b)};
      end
      foreach (late_rows[i])
        if (late_rows[i] >= 0 && load_late.beat_cycle[late_rows[i]] != b + late_offset[i]) planned = 0;
      for (int row = 0; row < pairs; row++) begin
        late_beats = {late_beats, " ", cycle_offset(load_late.beat_cycle[row] - b)};
        pair_beats = {pair_beats, " ", cycle_offset(pair_cycle[row] - b)};
      end
      waiting = 1;
      for (int row = 3; row < pairs; row++) if (load_late.beat_cycle[row] < pair_cycle[row - 1]) waiting = 0;
      note($sformatf("%s rows 3 to %0d at%s, %s rows 0 to %0d at%s, pairs at%s, command at %s",
                     early_name, pairs - 1, early_beats, late_name, pairs - 1, late_beats, pair_beats,
                     cycle_offset(compute.cmd_cycle - b)));
      if (!planned) fail("forward bound case: beats not in the planned cycles");
      if (compute.cmd_cycle >= load_late.first_beat_cycle)
        fail("forward bound case: command taken after tile 1's first row");
      if (load_late.beat_cycle[3] <= forward_off_cycle)
        fail("forward bound case: FORWARD_ENABLE not known to be 1 at the completing beat");
      wait_for(compute);
      drain("next rows beside a full lead");
    endtask

    // answer rows of a LOAD one after another, each as soon as it can go
    task automatic answer_rows(Instr load, int rows [$]);
      int start = cycle;
      foreach (rows[k]) begin
        l2.answer_row[load.tile] = rows[k];
        while (!load.have[rows[k]]) begin
          @(posedge clk);
          if (cycle - start > 2000) fail($sformatf("%s row %0d not answered", load.name(), rows[k]));
        end
      end
      l2.answer_row[load.tile] = -1;
    endtask

    // A COMPUTE of tile 4 from tiles 5 and 6 is issued first, then tiles 0
    // and 7 are loaded for a COMPUTE of tile 3 that reads both. Tile 0's rows
    // 0 to 3 and 5 to 12 are answered first and tile 7's rows 0, 2, 3 and 5
    // once the command is taken, so that pair 0 leaves and tile 7's operand
    // holds rows 2 and 3 with its next row 1 missing. The other rows follow,
    // but for tile 0's rows 4, 56, 58, 60 and 62 and tile 7's rows 1, 4 and
    // 6. Tile 0's even rows then come one a cycle in b-5 to b-2, tile 7's
    // rows 6, 4 and 1 in b-1 to b+1 and tile 0's row 4 in b+delay, where it
    // completes pair 4. Tile 7's row 4 comes three rows ahead of its
    // operand's next row. Tile 7 is A with ahead_a set, B otherwise.
    //
    // The older COMPUTE's result row phase is on arr_res_valid in cycle b.
    // Load writes leave the response buffer in arrival order, and tile 0's
    // even rows wait in turn for the result rows in their bank pairs, so that
    // tile 7's row 4 reaches its bank four to six cycles after its beat.
    task automatic bound_three_ahead_case(bit ahead_a, int phase, int delay, output bit waiting);
      int    plan_tile [8] = '{0, 0, 0, 0, 7, 7, 7, 0};
      int    plan_row [8] = '{56, 58, 60, 62, 6, 4, 1, 4};
      int    plan_offset [8];
      int    first = -5;
      int    rows [$];
      int    pair_cycle [5];
      int    seen;
      int    b;
      int    start;
      bit    planned;
      Instr  older;
      Instr  load_partner;
      Instr  load_ahead;
      Instr  compute;
      string ahead_name = ahead_a ? "A" : "B";
      string pair_beats = "";
      plan_offset = '{-5, -4, -3, -2, -1, 0, 1, delay};
      l2.in_order = 0;
      l2.latency_min = 1;
      l2.latency_max = 1;
      l2.hold_from[0] = 0;
      l2.hold_from[7] = 0;
      array.ready_pct = 100;
      array.latency_min = 100;
      array.latency_max = 100;
      older = push_compute(4, 5, 6);
      load_partner = push_load(0, fresh_region(), 1);
      load_ahead = push_load(7, fresh_region(), 1);
      compute = ahead_a ? push_compute(3, 7, 0) : push_compute(3, 0, 7);
      start = cycle;

      // answer every row outside the plan
      rows = '{0, 1, 2, 3, 5, 6, 7, 8, 9, 10, 11, 12};
      answer_rows(load_partner, rows);
      while (!compute.commanded) begin
        @(posedge clk);
        if (cycle - start > 2000) fail("forward bound case: command not taken");
      end
      array.latency_min = 0;
      array.latency_max = 0;
      rows = '{0, 2, 3, 5};
      answer_rows(load_ahead, rows);
      rows.delete();
      for (int row = 13; row < 64; row++) if (row < 56 || row % 2) rows.push_back(row);
      answer_rows(load_partner, rows);
      rows.delete();
      for (int row = 7; row < 64; row++) rows.push_back(row);
      answer_rows(load_ahead, rows);

      // line result row phase up with cycle b
      if (older.n_results > phase + first)
        fail($sformatf("forward bound case: result row %0d before the rows outside the plan were answered", phase + first));
      while (older.n_results < phase + first) begin
        @(posedge clk);
        if (cycle - start > 3000) fail("forward bound case: result burst not seen");
      end

      // answer one planned row a cycle
      b = cycle + 1 - first;
      note($sformatf("tile 7 as %s, its row 4 at b %0d, tile 0's row 4 at b%s, result row %0d at b", ahead_name, b,
                     cycle_offset(delay), phase));
      seen = compute.n_pairs;
      planned = seen == 1;
      for (int t = first; t <= delay || seen < 5; t++) begin
        l2.answer_row[0] = -1;
        l2.answer_row[7] = -1;
        foreach (plan_offset[i]) if (plan_offset[i] == t) l2.answer_row[plan_tile[i]] = plan_row[i];
        @(posedge clk);
        if (t == 0 && older.n_results != phase + 1) planned = 0;
        if (seen < 5 && compute.n_pairs > seen) begin
          pair_cycle[seen] = compute.last_pair_cycle;
          seen++;
        end
        if (cycle - start > 4000) fail("forward bound case: pairs 1 to 4 not sent");
      end
      l2.answer_row[0] = -1;
      l2.answer_row[7] = -1;
      l2.hold_from[0] = 64;
      l2.hold_from[7] = 64;

      // check the plan
      foreach (plan_offset[i]) begin
        Instr load = load_ahead;
        if (plan_tile[i] == 0) load = load_partner;
        if (load.beat_cycle[plan_row[i]] != b + plan_offset[i]) planned = 0;
      end
      pair_cycle[0] = compute.first_pair_cycle;
      foreach (pair_cycle[i]) pair_beats = {pair_beats, " ", cycle_offset(pair_cycle[i] - b)};
      waiting = load_partner.beat_cycle[4] >= pair_cycle[3];
      note($sformatf("pairs 0 to 4 at%s, command at %s", pair_beats, cycle_offset(compute.cmd_cycle - b)));
      if (!planned) fail("forward bound case: beats not in the planned cycles");
      if (load_partner.beat_cycle[4] <= forward_off_cycle)
        fail("forward bound case: FORWARD_ENABLE not known to be 1 at the completing beat");
      wait_for(compute);
      drain("row three ahead of the next row");
    endtask

    // A COMPUTE of tile 5 from tiles 6 and 7 is issued first, then tile 4 is
    // loaded once and tile 1 twice, for a COMPUTE of tile 2 that reads tiles
    // 4 and 1. The second LOAD of tile 1 waits for the first to finish, and
    // the COMPUTE issues right behind it, six cycles after the beat of the
    // first LOAD's last row when that row's write is not held back. Tile 4's
    // odd rows and its even rows up to 64-2*gap are answered first, and the
    // first LOAD of tile 1 but for one row. That row comes in b-gap, tile
    // 4's other even rows one a cycle after it, and tile 4's row 0 in b, from
    // three cycles before the issue (gap 3) to one after it (gap 7). The
    // second LOAD of tile 1 has its row 0 answered first, delay cycles after
    // the command, where it completes pair 0. Tile 4 is A with early_a set, B
    // otherwise.
    //
    // The older COMPUTE's result row phase is on arr_res_valid in cycle b,
    // and tile 4's even rows wait in turn for the result rows in their bank
    // pairs, so that tile 4's row 0 reaches its bank late. The first LOAD's
    // last row is taken from the bank pair opposite the result row of its
    // write cycle, so that neither its write nor the issue is held back.
    task automatic bound_issue_case(bit early_a, int gap, int phase, int delay, output bit waiting);
      int    first = -gap;
      int    last_row = 56 + (phase - gap + 4) % 8;
      int    rows [$];
      int    b;
      int    start;
      bit    planned;
      Instr  older;
      Instr  load_early;
      Instr  load_first;
      Instr  load_late;
      Instr  compute;
      string early_name = early_a ? "A" : "B";
      string late_name = early_a ? "B" : "A";
      l2.in_order = 0;
      l2.latency_min = 1;
      l2.latency_max = 1;
      l2.hold_from[1] = 0;
      l2.hold_from[4] = 0;
      array.ready_pct = 100;
      array.latency_min = 100;
      array.latency_max = 100;
      older = push_compute(5, 6, 7);
      load_early = push_load(4, fresh_region(), 1);
      load_first = push_load(1, fresh_region(), 1);
      load_late = push_load(1, fresh_region(), 1);
      compute = early_a ? push_compute(2, 4, 1) : push_compute(2, 1, 4);
      start = cycle;

      // answer every row outside the plan
      for (int row = 1; row < 64; row++) if (row < 66 - 2 * gap || row % 2) rows.push_back(row);
      answer_rows(load_early, rows);
      rows.delete();
      for (int row = 0; row < 64; row++) if (row != last_row) rows.push_back(row);
      answer_rows(load_first, rows);
      while (older.n_pairs < 64) begin
        @(posedge clk);
        if (cycle - start > 2000) fail("forward bound case: older COMPUTE's pairs not sent");
      end
      array.latency_min = 0;
      array.latency_max = 0;

      // line result row phase up with cycle b
      if (older.n_results > phase + first)
        fail($sformatf("forward bound case: result row %0d before the rows outside the plan were answered", phase + first));
      while (older.n_results < phase + first) begin
        @(posedge clk);
        if (cycle - start > 3000) fail("forward bound case: result burst not seen");
      end

      // answer the first LOAD's last row, tile 4's even rows and its row 0
      b = cycle + 1 - first;
      note($sformatf("tile 4 as %s, its row 0 at b %0d, the first LOAD of tile 1 ended with its row %0d at b-%0d, result row %0d at b",
                     early_name, b, last_row, gap, phase));
      planned = 1;
      for (int t = first; t <= 0; t++) begin
        l2.answer_row[1] = t == first ? last_row : -1;
        l2.answer_row[4] = t == 0 ? 0 : t > first ? 64 + 2 * t : -1;
        @(posedge clk);
        if (t == 0 && older.n_results != phase + 1) planned = 0;
      end
      l2.answer_row[1] = -1;
      l2.answer_row[4] = -1;

      // answer the second LOAD's row 0 after the command
      while (!compute.commanded) begin
        @(posedge clk);
        if (cycle - start > 4000) fail("forward bound case: command not taken");
      end
      while (cycle < compute.cmd_cycle + delay - 1) @(posedge clk);
      l2.answer_row[1] = 0;
      while (!load_late.have[0]) begin
        @(posedge clk);
        if (cycle - start > 4000) fail($sformatf("forward bound case: %s row 0 not answered", late_name));
      end
      l2.answer_row[1] = -1;
      l2.hold_from[1] = 64;
      l2.hold_from[4] = 64;
      wait_for(compute);

      // check the plan
      if (load_first.beat_cycle[last_row] != b + first || load_early.beat_cycle[0] != b ||
          load_late.beat_cycle[0] != compute.cmd_cycle + delay)
        planned = 0;
      for (int t = first + 1; t < 0; t++) if (load_early.beat_cycle[64 + 2 * t] != b + t) planned = 0;
      waiting = load_late.beat_cycle[0] >= compute.cmd_cycle;
      note($sformatf("command at %s, %s row 0 at %s, pair 0 at %s", cycle_offset(compute.cmd_cycle - b), late_name,
                     cycle_offset(load_late.beat_cycle[0] - b), cycle_offset(compute.first_pair_cycle - b)));
      if (!planned) fail("forward bound case: beats not in the planned cycles");
      if (load_late.beat_cycle[0] <= forward_off_cycle)
        fail("forward bound case: FORWARD_ENABLE not known to be 1 at the completing beat");
      drain("row 0 beat just before the issue");
    endtask

    // One source's row 0 first, then the other's rows 1 to 3, which are
    // taken one, two and three ahead of its next row. Row 3 lands in its
    // bank before row 0 comes, so the step over rows 0 to 2 lands on a row
    // held in the partner store, which must not be read again. Any read in
    // the following cycles would be of that row, since the next rows of
    // both sources are still held, and an older COMPUTE's result rows take
    // bank 3 once in every eight cycles, so in one of eight phases such a
    // read would lose a cycle and raise BANK_STALL_COUNT.
    task automatic far_row_landing_case(bit far_a, int phase);
      Instr      older;
      Instr      load_far;
      Instr      load_other;
      Instr      compute;
      bit [31:0] stalls_before;
      bit [31:0] stalls_after;
      int        far_tile = far_a ? 0 : 7;
      int        other_tile = far_a ? 7 : 0;
      int        start;
      l2.in_order = 0;
      l2.latency_min = 1;
      l2.latency_max = 1;
      l2.hold_from[0] = 0;
      l2.hold_from[7] = 0;
      array.ready_pct = 100;
      array.latency_min = 300;
      array.latency_max = 300;
      older = push_compute(4, 5, 6);
      load_far = push_load(far_tile, fresh_region(), 1);
      load_other = push_load(other_tile, fresh_region(), 1);
      compute = push_compute(3, 0, 7);
      wait_taken(compute);
      start = cycle;
      while (older.n_pairs < 64 || load_far.n_requested < 4 || load_other.n_requested < 4) begin
        @(posedge clk);
        if (cycle - start > 2000) fail("far row case: older COMPUTE's pairs or the LOADs' requests not seen");
      end
      tick(20);

      // the other source's row 0, then rows 1 to 3
      answer_rows(load_other, '{0});
      tick(4);
      answer_rows(load_far, '{1, 2, 3});
      tick(12);
      read_counter(REG_BANK_STALL_COUNT, stalls_before, "BANK_STALL_COUNT before the step onto a held row");

      // row 0 in the given phase of the older result burst
      array.latency_min = 0;
      array.latency_max = 0;
      if (older.n_results > 8 + phase) fail("far row case: result burst started before its phase");
      while (older.n_results < 8 + phase) begin
        @(posedge clk);
        if (cycle - start > 2000) fail("far row case: result burst not seen");
      end
      answer_rows(load_far, '{0});
      tick(16);
      read_counter(REG_BANK_STALL_COUNT, stalls_after, "BANK_STALL_COUNT after the step onto a held row");
      note($sformatf("%s row 0 at %0d, %s rows 1 to 3 at %0d to %0d, row 0 at %0d with result row %0d, BANK_STALL_COUNT %0d to %0d",
                     far_a ? "B" : "A", load_other.beat_cycle[0], far_a ? "A" : "B", load_far.beat_cycle[1],
                     load_far.beat_cycle[3], load_far.beat_cycle[0], 8 + phase, stalls_before, stalls_after));
      if (compute.n_pairs != 1) fail($sformatf("far row case: %0d pairs sent with only row 0 of both sources", compute.n_pairs));
      if (stalls_after != stalls_before)
        fail($sformatf("far row case: BANK_STALL_COUNT rose by %0d after the step onto a row held in the partner store, with no row in a bank to read",
                       stalls_after - stalls_before));
      l2.hold_from[0] = 64;
      l2.hold_from[7] = 64;
      wait_for(compute);
      drain("row three ahead in its bank when the step lands on it");
    endtask

    task automatic forward_bound_cases();
      int ahead_leads [3] = '{1, 2, 6};
      int full_lead_waiting;
      int three_ahead_waiting;
      int issue_waiting;
      bit waiting;
      note("forward bound: result burst into bank 0 in the command cycle");
      row0_waiting = 0;
      for (int left = 9; left <= 13; left++)
        for (int latency = 0; latency <= 2; latency++)
          for (int l2_latency = 1; l2_latency <= 4; l2_latency++)
            bound_burst_case(left, latency, l2_latency, left == 13 && latency == 2 && l2_latency == 4);

      note("forward bound: row 0 beat in the command cycle, partner in its bank");
      row0_waiting = 0;
      for (int burst = 0; burst < 2; burst++)
        for (int a_loading = 0; a_loading < 2; a_loading++)
          for (int delay = 0; delay <= 2; delay++)
            bound_command_case(a_loading, delay, burst, burst == 1 && a_loading == 1 && delay == 2);

      note("forward bound: B row answered ahead of the operand's next row");
      for (int flood = 0; flood < 2; flood++)
        foreach (ahead_leads[k]) bound_ahead_case(ahead_leads[k], flood);
      for (int gap = 1; gap <= 6; gap += 5) bound_behind_case(gap);

      note("forward bound: B row answered three rows ahead of B's next row, with and without a result burst");
      for (int burst = 1; burst >= 0; burst--) bound_beyond_lead_case(burst);

      note("forward bound: B row in its bank next to B's next row, result rows in eight phases");
      bound_next_row_case(0, 0);
      for (int phase = 30; phase < 38; phase++) bound_next_row_case(phase, 1);

      note("B row taken one ahead of B's next row in the cycle of a bank grant, A's later rows held");
      for (int gap = 0; gap <= 1; gap++) begin
        for (int stop_beat = 0; stop_beat < 2; stop_beat++)
          for (int stop = 6; stop <= 7; stop++) grant_then_capture_case(0, gap, stop, stop_beat, 0);
        for (int stop = 5; stop <= 7; stop++) grant_then_capture_case(0, gap, stop, 1, 1);
      end

      note("B row taken one ahead beside A's capture and A's read ahead, B's bank writes held back by a result burst");
      for (int stop = 4; stop <= 5; stop++)
        for (int phase = 25; phase < 33; phase++) grant_then_capture_case(0, 0, stop, 1, 1, phase);

      note("A row taken one ahead of A's next row in the cycle of a bank grant, B's later rows held");
      for (int gap = 0; gap <= 1; gap++) begin
        for (int stop = 6; stop <= 7; stop++) grant_then_capture_case(1, gap, stop, gap, 0);
        for (int stop = 5; stop <= 7; stop++) grant_then_capture_case(1, gap, stop, 1, 1);
      end

      note("A row taken one ahead beside B's capture and B's read ahead, A's bank writes held back by a result burst");
      for (int stop = 4; stop <= 5; stop++)
        for (int phase = 28; phase < 33; phase += 3) grant_then_capture_case(1, 0, stop, 1, 1, phase);

      note("A row in its bank behind A's held next row, three to six B rows forwarded ahead");
      for (int b_rows = 3; b_rows <= 6; b_rows++)
        for (int delay = 0; delay <= 6; delay += 6) partner_ahead_case(b_rows, delay);

      note("forward bound: a source's row 3 answered beside its full lead, the partner's row 3 five to eight cycles later");
      full_lead_waiting = 0;
      for (int early_a = 0; early_a < 2; early_a++)
        for (int gap = 5; gap <= 8; gap++) begin
          bound_full_lead_case(early_a, gap, 1, -1, waiting);
          if (waiting) full_lead_waiting++;
        end
      note($sformatf("forward bound: %0d of 8 cases with a waiting pair 3", full_lead_waiting));
      if (full_lead_waiting == 0) fail("forward bound: no case made a waiting pair 3");

      // Gap 5 is left out behind a result burst, because tile 1's row 0 then
      // comes ahead of tile 2's rows 61 to 63 and pair 0 leaves before b.
      note("forward bound: the same behind tile 2's rows 61 to 63, result rows of an older COMPUTE in three phases");
      full_lead_waiting = 0;
      for (int early_a = 0; early_a < 2; early_a++)
        for (int gap = 6; gap <= 8; gap++)
          for (int phase = 31; phase <= 33; phase++) begin
            bound_full_lead_case(early_a, gap, 1, phase, waiting);
            if (waiting) full_lead_waiting++;
          end
      note($sformatf("forward bound: %0d of 18 cases with a waiting pair 3", full_lead_waiting));
      if (full_lead_waiting == 0) fail("forward bound: no case made a waiting pair 3 behind a result burst");

      note("forward bound: a source's rows 3 and 4 answered beside its full lead, behind the same rows and result rows");
      full_lead_waiting = 0;
      for (int early_a = 0; early_a < 2; early_a++)
        for (int gap = 6; gap <= 7; gap++)
          for (int phase = 31; phase <= 33; phase++) begin
            bound_full_lead_case(early_a, gap, 2, phase, waiting);
            if (waiting) full_lead_waiting++;
          end
      note($sformatf("forward bound: %0d of 12 cases with waiting pairs 3 and 4", full_lead_waiting));
      if (full_lead_waiting == 0) fail("forward bound: no case made waiting pairs 3 and 4");

      note("forward bound: a source's row 4 answered three rows ahead of its next row, the partner's row 4 around pair 3, result rows in three phases");
      three_ahead_waiting = 0;
      for (int ahead_a = 1; ahead_a >= 0; ahead_a--)
        for (int phase = 22; phase <= 24; phase++)
          for (int delay = 5; delay <= 7; delay++) begin
            bound_three_ahead_case(ahead_a, phase, delay, waiting);
            if (waiting) three_ahead_waiting++;
          end
      note($sformatf("forward bound: %0d of 18 cases with a waiting pair 4", three_ahead_waiting));
      if (three_ahead_waiting == 0) fail("forward bound: no case made a waiting pair 4 behind a row three ahead");

      note("forward bound: a source's row 0 answered three cycles before to one after the COMPUTE issues, the partner's row 0 after the command, result rows in three phases");
      issue_waiting = 0;
      for (int early_a = 1; early_a >= 0; early_a--)
        for (int gap = 3; gap <= 7; gap++)
          for (int phase = 20; phase <= 22; phase++)
            for (int delay = 5; delay <= 6; delay++) begin
              bound_issue_case(early_a, gap, phase, delay, waiting);
              if (waiting) issue_waiting++;
            end
      note($sformatf("forward bound: %0d of 60 cases with a waiting row 0", issue_waiting));
      if (issue_waiting == 0) fail("forward bound: no case made a waiting row 0 beside a row 0 beat before the issue");

      note("a source's rows 1 to 3 taken ahead of its next row, row 3 in its bank when row 0 comes");
      for (int far_a = 0; far_a < 2; far_a++)
        for (int phase = 0; phase < 8; phase++) far_row_landing_case(far_a, phase);

      l2.in_order = 0;
      l2.latency_min = 2;
      l2.latency_max = 14;
      array.latency_min = 0;
      array.latency_max = 6;
    endtask

    // Tiles 0 and 7 are loaded for a COMPUTE of tile 3 with A = tile 0 and
    // B = tile 7, and every answer is held until the command is taken in
    // cycle c. Tile 0 is answered in order in c+4 to c+67 with tile 7 held,
    // so that A takes five rows ahead of its next pair from the forward
    // path. FORWARD_ENABLE is then cleared, and tile 7's row 1 comes 49
    // cycles after tile 0's last row and its row 0 22 cycles later. B reads
    // its row 1 from its bank ahead of its next row 0 and must still find an
    // entry for row 0.
    //
    // With captured set, the answers start once tile 7's rows 0 to 3 have
    // been requested, with tile 7's row 0, tile 0's row 0 and tile 7's row 3,
    // which B takes two ahead of its next row before A holds four rows. Tile
    // 0's other rows follow in order. With forwarding off, tile 7's row 2
    // comes 49 cycles after tile 0's last row, its rows 4 to 63 from 22
    // cycles later and its row 1 last.
    task automatic forward_off_lead_case(bit captured);
      int    lead_tiles [3] = '{7, 0, 7};
      int    lead_rows [3] = '{0, 0, 3};
      int    ahead_row = captured ? 2 : 1;
      int    next_row = captured ? 1 : 0;
      int    c;
      int    first;
      int    last;
      int    written;
      int    start;
      bit    planned;
      Instr  load_a;
      Instr  load_b;
      Instr  compute;
      note(captured ? "B row 3 taken two ahead, then B rows 2, 4 to 63 and 1 with forwarding off"
                    : "B rows 1, 0 and 2 to 63 with forwarding off");
      l2.in_order = 1;
      l2.latency_min = 1;
      l2.latency_max = 1;
      l2.hold = 1;
      l2.hold_from[7] = 0;
      array.ready_pct = 100;
      load_a = push_load(0, fresh_region(), 1);
      load_b = push_load(7, fresh_region(), 1);
      compute = push_compute(3, 0, 7);
      start = cycle;

      // hold the L2 until the command is taken, or until tile 0's requests
      // are all sent while the command waits for a row 0
      while (!(compute.commanded || load_a.n_requested == 64) || (captured && load_b.n_requested < 4)) begin
        @(posedge clk);
        if (cycle - start > 2000) fail("forward-off case: command or tile 7's requests not seen");
      end
      c = compute.commanded ? compute.cmd_cycle : cycle;

      // answer tile 0 in order, behind tile 7's rows 0 and 3 with captured set
      if (!captured) while (cycle < c + 3) @(posedge clk);
      first = cycle + 1;
      l2.hold = 0;
      if (captured) begin
        l2.in_order = 0;
        l2.hold_from[0] = 0;
        foreach (lead_rows[k]) begin
          l2.answer_row[lead_tiles[k]] = lead_rows[k];
          @(posedge clk);
          l2.answer_row[lead_tiles[k]] = -1;
        end
        l2.hold_from[0] = 64;
        l2.in_order = 1;
      end
      while (load_a.n_answered < 64) begin
        @(posedge clk);
        if (cycle - start > 2000) fail("forward-off case: tile 0 not answered");
      end
      last = load_a.beat_cycle[63];

      // clear FORWARD_ENABLE
      ahb_write(REG_CTRL, 32'h1);
      written = cycle;

      // answer tile 7 with forwarding off, B's next row last
      l2.in_order = 0;
      while (cycle < last + 48) @(posedge clk);
      l2.answer_row[7] = ahead_row;
      while (!load_b.have[ahead_row]) begin
        @(posedge clk);
        if (cycle - start > 2000) fail($sformatf("forward-off case: tile 7 row %0d not answered", ahead_row));
      end
      l2.answer_row[7] = -1;
      while (cycle < last + 70) @(posedge clk);
      if (captured) begin
        l2.hold_row[7] = next_row;
        l2.hold_from[7] = 64;
        while (load_b.n_answered < 63) begin
          @(posedge clk);
          if (cycle - start > 2000) fail("forward-off case: tile 7's rows 4 to 63 not answered");
        end
      end
      l2.answer_row[7] = next_row;
      while (!load_b.have[next_row]) begin
        @(posedge clk);
        if (cycle - start > 2000) fail($sformatf("forward-off case: tile 7 row %0d not answered", next_row));
      end
      l2.answer_row[7] = -1;
      l2.hold_row[7] = -1;
      l2.hold_from[7] = 64;
      l2.in_order = 1;

      // check the plan
      planned = 1;
      if (captured) begin
        if (load_b.beat_cycle[0] != first || load_a.beat_cycle[0] != first + 1 || load_b.beat_cycle[3] != first + 2)
          planned = 0;
        for (int row = 1; row < 64; row++) if (load_a.beat_cycle[row] != first + 2 + row) planned = 0;
        if (load_b.beat_cycle[1] != load_b.last_answer_cycle) planned = 0;
        note($sformatf("L2 held to c %0d, command at c%s, tile 7 rows 0 and 3 at c%s and c%s, tile 0 rows 0 to 63 at c%s to c%s, CTRL written by c%s, tile 7 row 2 at c%s, rows 4 to 63 from c%s, row 1 at c%s",
                       c, cycle_offset(compute.cmd_cycle - c), cycle_offset(load_b.beat_cycle[0] - c), cycle_offset(load_b.beat_cycle[3] - c),
                       cycle_offset(load_a.beat_cycle[0] - c), cycle_offset(last - c), cycle_offset(written - c),
                       cycle_offset(load_b.beat_cycle[2] - c), cycle_offset(last + 71 - c),
                       cycle_offset(load_b.beat_cycle[1] - c)));
      end else begin
        if (first != c + 4) planned = 0;
        for (int row = 0; row < 64; row++) if (load_a.beat_cycle[row] != first + row) planned = 0;
        if (load_b.beat_cycle[0] != last + 71) planned = 0;
        note($sformatf("L2 held to c %0d, command at c%s, tile 0 rows 0 to 63 at c%s to c%s, CTRL written by c%s, tile 7 row 1 at c%s, row 0 at c%s",
                       c, cycle_offset(compute.cmd_cycle - c), cycle_offset(first - c), cycle_offset(last - c), cycle_offset(written - c),
                       cycle_offset(load_b.beat_cycle[1] - c), cycle_offset(load_b.beat_cycle[0] - c)));
      end
      if (load_b.beat_cycle[ahead_row] != last + 49) planned = 0;
      if (!planned) fail("forward-off case: beats not in the planned cycles");
      if (written + 20 >= load_b.beat_cycle[ahead_row])
        fail("forward-off case: CTRL write not done 20 cycles before tile 7's first row with forwarding off");

      // wait for every pair
      start = cycle;
      while (compute.n_pairs < 64 && cycle - start < 400) @(posedge clk);
      if (compute.n_pairs < 64)
        fail($sformatf("forward-off case: %s sent %0d of 64 pairs in the %0d cycles since B row %0d was answered at %0d, with FORWARD_ENABLE at 0",
                       compute.name(), compute.n_pairs, cycle - load_b.beat_cycle[next_row], next_row,
                       load_b.beat_cycle[next_row]));
      wait_for(compute);
      set_ctrl(2'b11);
      drain("FORWARD_ENABLE cleared beside a full A lead");
    endtask

    task automatic test_forward();
      bit [31:0] count_on;
      bit [31:0] count_off;
      Instr      load;
      Instr      compute;
      // raise the watchdog, because this run takes about 125,000 cycles
      watchdog_cycles = 140000;

      load_all_tiles();
      array.ready_pct = 100;

      forward_check = 1;
      forward_cases("forwarding on");
      forward_bound_cases();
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

      note("FORWARD_ENABLE cleared while A holds rows ahead of its next pair and B's next row is missing");
      for (int captured = 0; captured < 2; captured++) forward_off_lead_case(captured);

      forward_count_ahead_case();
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

    // hold every read answer of the L2, or let them go
    function automatic void hold_reads(bit on);
      foreach (l2.hold_from[t]) l2.hold_from[t] = on ? 0 : 64;
    endfunction

    task automatic wait_credits_held(int count);
      int start = cycle;
      while (l2.req_grants < count) begin
        @(posedge clk);
        if (cycle - start > 200) fail($sformatf("engine holds %0d request credits, expected %0d", l2.req_grants, count));
      end
    endtask

    // wait until every beat of the instructions is on l2_req_valid
    task automatic wait_requests_sent(Instr instrs [$]);
      int start = cycle;
      foreach (instrs[k])
        while (instrs[k].n_requested < 64) begin
          @(posedge clk);
          if (cycle - start > 2000)
            fail($sformatf("%s sent %0d of 64 requests", instrs[k].name(), instrs[k].n_requested));
        end
    endtask

    // the engine's own STORE and LOAD order
    task automatic test_own_order();
      bit [37:0]  base;
      bit [511:0] old_lines [64];
      Instr       store;
      Instr       load;
      Instr       loads [$];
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

      note("two LOADs with every read held, 63 request credits granted ahead, then a STORE");
      l2.req_cap = 63;
      hold_reads(1);
      wait_credits_held(63);
      l2.req_budget = 0;
      loads.push_back(push_load(0, fresh_region(), 1));
      loads.push_back(push_load(1, fresh_region(), 1));
      store = push_store(7, fresh_region(), 1);
      tick(150);
      if (loads[0].n_requested + loads[1].n_requested != 63)
        fail($sformatf("%0d reads sent on 63 request credits",
                       loads[0].n_requested + loads[1].n_requested));
      l2.req_budget = -1;
      wait_requests_sent(loads);
      tick(200);
      if (store.n_requested != 0)
        fail($sformatf("rule 6: STORE sent %0d writes with 128 reads of older LOADs unanswered",
                       store.n_requested));
      hold_reads(0);
      drain("two held LOADs and a STORE");
      for (int r = 0; r < 64; r++) check_line(store.base + 38'(r), store.prod_t.value[r], "STORE behind held LOADs");
      loads.delete();

      note("LOADs into all eight tiles with every read held, then a STORE");
      hold_reads(1);
      for (int t = 0; t < 8; t++) loads.push_back(push_load(t, fresh_region(), 1));
      store = push_store(7, fresh_region(), 1);
      wait_requests_sent(loads);
      expect_settled(REG_STATUS, 32'h1, 32'h1, "STATUS.BUSY with 512 reads unanswered");
      tick(100);
      l2.hold_from[7] = 64;
      wait_for(loads[7], 500);
      tick(200);
      if (store.n_requested != 0)
        fail($sformatf("rule 6: STORE sent %0d writes with 448 reads of older LOADs unanswered",
                       store.n_requested));
      hold_reads(0);
      drain("eight held LOADs and a STORE");
      for (int r = 0; r < 64; r++) check_line(store.base + 38'(r), store.prod_t.value[r], "STORE behind eight LOADs");
      loads.delete();

      note("STORE with every write held, then a LOAD");
      l2.hold = 1;
      store = push_store(2, fresh_region(), 1);
      load = push_load(3, fresh_region(), 1);
      loads.push_back(store);
      wait_requests_sent(loads);
      loads.delete();
      tick(200);
      if (load.n_requested != 0)
        fail($sformatf("rule 6: LOAD sent %0d reads with 64 writes of an older STORE unanswered",
                       load.n_requested));
      l2.hold = 0;
      drain("held STORE and a LOAD");
      l2.req_cap = 48;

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

    // Fill the window with held stores and offer dispatch entries behind
    // them. With refill set, one more allocate waits ahead of the entries
    // and takes the entry that a done notice frees, so the entries are
    // offered from the cycle of that refill.
    task automatic window_ready_round(int depth, bit refill);
      bit [37:0] base = fresh_region();
      CoreStore  stores [$];
      Instr      entries [$];
      int        full_from;

      for (int k = 0; k < depth + refill; k++) stores.push_back(push_core(base + 38'(k), 1, 0));
      for (int k = 0; k < 4; k++) entries.push_back(push_barrier());
      wait_allocated(stores[depth - 1], 200 + depth);
      full_from = stores[depth - 1].accept_cycle + 1;

      // free one entry for the waiting allocate
      if (refill) begin
        tick(10);
        stores[0].hold = 0;
        wait_allocated(stores[depth], 200);
        full_from = stores[depth].accept_cycle + 1;
      end
      tick(30);

      // check the entries offered with the window full
      note($sformatf("window full from cycle %0d%s", full_from, refill ? " after a refill" : ""));
      foreach (entries[k])
        if (entries[k].accepted && entries[k].accept_cycle >= full_from)
          fail($sformatf("rule 2: %s taken in cycle %0d with the ordering window full since cycle %0d",
                         entries[k].name(), entries[k].accept_cycle, full_from));

      foreach (stores[k]) stores[k].hold = 0;
      foreach (entries[k]) wait_for(entries[k]);
      wait_core_stores();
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
      if (depth != ORDER_DEPTH) fail($sformatf("window holds %0d stores, ORDER_DEPTH is %0d", depth, ORDER_DEPTH));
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

      note("dispatch entries offered behind a full window");
      window_ready_round(depth, 0);
      window_ready_round(depth, 1);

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

    // ------------------------------------------------------------------
    // rst_n between clock edges

    function automatic bit output_high(int which);
      case (which)
        0: return l2_rsp_credit === 1'b1;
        1: return l2_req_valid === 1'b1;
        2: return arr_op_valid === 1'b1;
        3: return arr_cmd_valid === 1'b1;
        4: return disp_ack_valid === 1'b1;
        default: return disp_ready === 1'b1 && snot_ready === 1'b1;
      endcase
    endfunction

    // Assert rst_n between clock edges while the output named is high, and
    // judge the outputs 10 ps later. They must already be low, because rst_n
    // is asynchronous and no clock edge has cleared the registers behind them.
    task automatic reset_while_high(int which, string what, int length);
      int start = cycle;
      while (!output_high(which) || near_clk_edge()) begin
        #(0.07 + 0.001 * real'(rand_range(0, 90)));
        if (cycle - start > 3000) fail($sformatf("%s did not rise before the planned engine reset", what));
      end
      engine_reset_assert_now(length);
      #0.01;
      if (!engine_outputs_low())
        fail({$sformatf("outputs not low right after rst_n fell with %s high: disp_ready %b snot_ready %b", what,
                        disp_ready, snot_ready),
              $sformatf(" disp_ack_valid %b l2_req_valid %b l2_rsp_credit %b arr_cmd_valid %b arr_op_valid %b",
                        disp_ack_valid, l2_req_valid, l2_rsp_credit, arr_cmd_valid, arr_op_valid)});
      while (engine_reset_busy()) @(posedge clk);
      tick(8);
    endtask

    // ------------------------------------------------------------------
    // CTRL writes ending near an edge of rst_n
    //
    // IN_RESET follows the engine reset within 3 hclk cycles. A CTRL write
    // made while IN_RESET reads 1 has no wait states, becomes the pending
    // mode and takes effect whole once the engine leaves reset. Any other
    // CTRL write that meets the reset takes effect whole or leaves 0x3. Out
    // of reset, a CTRL read behind a write ends within 20 hclk cycles of the
    // later of the write and R, and returns the written value. A write ending
    // 2 clk + 4 hclk or more after rst_n rises also arms the ENABLE timing
    // check in ahb_complete. The open cases are listed in tb/pending.txt.

    // Push a CTRL write and a CTRL read behind it, and change rst_n `lead`
    // ns before the rising hclk edge that ends the data phase of the write
    // (after it when `lead` is negative). A transfer pushed just after a
    // falling hclk edge has its address phase at the second rising edge and
    // its data phase ends 4 ns later, with no idle cycles or wait states.
    task automatic ctrl_write_near_rst(bit rising, real lead, bit [1:0] value, int length,
                                       output AhbXfer write_x, output AhbXfer read_x,
                                       output realtime rst_time);
      realtime push_time;
      realtime end_time;
      @(negedge hclk);
      #0.1;
      push_time = $realtime;
      end_time = push_time + 9.9;
      while (end_time - lead < $realtime + 0.3) begin
        push_time += 4.0;
        end_time += 4.0;
      end
      rst_time = end_time - lead;
      if (rst_time < push_time) begin
        #(rst_time - $realtime);
        while (near_clk_edge()) #0.013;
        rst_time = $realtime;
        if (rising) engine_reset_release_now();
        else engine_reset_assert_now(length);
        #(push_time - $realtime);
      end else begin
        #(push_time - $realtime);
      end
      write_x = ahb_push(1, REG_CTRL, 32'(value));
      read_x = ahb_push(0, REG_CTRL, 0);
      if (rst_time >= push_time) begin
        #(rst_time - $realtime);
        while (near_clk_edge()) #0.013;
        rst_time = $realtime;
        if (rising) engine_reset_release_now();
        else engine_reset_assert_now(length);
      end
    endtask

    // wait out the reset, then check CTRL
    task automatic check_mode_after(bit [1:0] value, bit may_be_lost, string what);
      bit [31:0] data;
      while (engine_reset_busy()) @(posedge clk);
      poll_reg(REG_STATUS, 0, 32'h2, 60, {what, ": IN_RESET after the engine reset"});
      ahb_read(REG_CTRL, data);
      if (verbose || may_be_lost) note($sformatf("%s: CTRL reads %08h after the reset", what, data));
      if (data != 32'(value) && !(may_be_lost && data == CTRL_RESET))
        fail($sformatf("%s: CTRL reads %08h, expected %0h%s", what, data, value, may_be_lost ? " or 3" : ""));
      check_enable_matches(data, what);
    endtask

    // CTRL write ending near the release
    // The write takes effect whether IN_RESET still reads 1 or the engine is
    // already out of reset.
    task automatic ctrl_write_near_release(real lead, bit [1:0] value);
      AhbXfer  write_x;
      AhbXfer  read_x;
      realtime rise_time;
      realtime latest;
      real     limit_ns = real'(ctrl_wait_limit() + 3) * 4.0;
      string   what;
      engine_reset_assert_now(1 << 20);
      poll_reg(REG_STATUS, 32'h2, 32'h2, 40, "IN_RESET before a CTRL write near the release");
      htick(rand_range(0, 2));
      ctrl_write_near_rst(1, lead, value, 0, write_x, read_x, rise_time);
      ahb_wait(read_x, 1000);
      what = $sformatf("CTRL write of %0h ending %0.3f ns after rst_n rose (%0.3f ns into the clk period, %0d waits)",
                       value, write_x.end_time - rise_time, clk_phase_at(rise_time), write_x.waits);
      note(what);
      if (write_x.aborted || read_x.aborted) fail({what, ": transfer aborted without hresetn"});
      if (read_x.rdata != 32'(value))
        fail($sformatf("%s: the CTRL read behind it returned %08h", what, read_x.rdata));
      latest = write_x.end_time > rise_time + 2.0 * period_ns ? write_x.end_time : rise_time + 2.0 * period_ns;
      if (read_x.end_time > latest + limit_ns)
        fail($sformatf("%s: the CTRL read behind it ended %0.3f ns after the later of the write and R", what,
                       read_x.end_time - latest));
      check_mode_after(value, 0, what);
    endtask

    // CTRL write ending near the assertion
    // A write whose transfer starts 4 hclk cycles or more after rst_n falls
    // is made while IN_RESET reads 1 and must take effect. An earlier one
    // may also leave 0x3.
    task automatic ctrl_write_near_assertion(real lead, bit [1:0] value);
      AhbXfer  write_x;
      AhbXfer  read_x;
      realtime fall_time;
      bit      in_reset_write;
      string   what;
      ctrl_write_near_rst(0, lead, value, 48, write_x, read_x, fall_time);
      ahb_wait(read_x, 1000);
      in_reset_write = write_x.start_time >= fall_time + 4.0 * 4.0;
      what = $sformatf("CTRL write of %0h ending %0.3f ns after rst_n fell (%0.3f ns into the clk period, %0d waits)",
                       value, write_x.end_time - fall_time, clk_phase_at(fall_time), write_x.waits);
      note(what);
      if (write_x.aborted || read_x.aborted) fail({what, ": transfer aborted without hresetn"});
      if (write_x.end_time >= engine_release_time && rst_n === 1'b1)
        fail({what, ": the engine left reset before the write ended"});
      if (in_reset_write && (write_x.waits != 0 || read_x.waits != 0 || read_x.rdata != 32'(value)))
        fail($sformatf("%s: made while IN_RESET reads 1, write had %0d wait states, read %0d and returned %08h",
                       what, write_x.waits, read_x.waits, read_x.rdata));
      check_mode_after(value, !in_reset_write, what);
    endtask

    function automatic real clk_phase_at(realtime t);
      return t - period_ns * $floor(t / period_ns + 1.0e-6);
    endfunction

    // Set the AHB idle share and the ready check at every point, and loop
    // over integers. In a Verilator build, an idle share set
    // once before two loops over reals was read at its old value in the
    // second loop, and the transfers started late.
    task automatic ctrl_writes_near_release(real first, real step, int count, inout int points);
      for (int k = 0; k < count; k++) begin
        ahb_idle_pct = 0;
        skip_ready_rise_check = 1;
        ctrl_write_near_release(first + step * real'(k), 2'(points % 3));
        points++;
      end
    endtask

    task automatic ctrl_writes_near_assertion(real first, real step, int count, inout int points);
      for (int k = 0; k < count; k++) begin
        ahb_idle_pct = 0;
        skip_ready_rise_check = 1;
        ctrl_write_near_assertion(first + step * real'(k), 2'(points % 3));
        points++;
      end
    endtask

    task automatic ctrl_writes_near_reset_edges();
      real window = 2.0 * period_ns + 4.0 * 4.0;
      real shift = 0.29 * real'(seed % 5);
      int  points = 0;
      note($sformatf("CTRL writes ending within %0.3f ns (2 clk + 4 hclk) of an edge of rst_n", window));
      ctrl_writes_near_release(-6.0 + shift, 1.31, int'($ceil((window + 12.0) / 1.31)), points);
      ctrl_writes_near_assertion(-window - 1.0 + shift, 1.57, int'($ceil((2.0 * window + 9.0) / 1.57)), points);
      note($sformatf("%0d CTRL writes near an edge of rst_n", points));
      ahb_idle_pct = 20;
      skip_ready_rise_check = 0;
      set_ctrl(2'b11);
    endtask

    // ------------------------------------------------------------------
    // CTRL writes superseded during an engine reset
    //
    // Only the last CTRL write made while IN_RESET reads 1 takes effect
    // after R. A write that met the reset and was replaced must never reach
    // the engine, even for a few cycles.

    // With nothing offered and neither the reset mode nor the last write at
    // ENABLE 0, disp_ready must be high in every cycle from the second edge
    // after R.
    task automatic check_ready_held(string what);
      int lows = 0;
      int first_low = -1;
      while (cycle < rst_rise_cycle + 4) @(posedge clk);
      for (int k = 0; k < 150; k++) begin
        if (!s_disp_ready) begin
          if (first_low < 0) first_low = cycle - rst_rise_cycle - 2;
          lows++;
        end
        @(posedge clk);
      end
      if (lows > 0)
        fail($sformatf("%s: superseded CTRL write took effect after the engine reset, disp_ready low in %0d of 150 cycles from R+2 (first at R+%0d), but only the last CTRL write made while IN_RESET reads 1 may take effect (Engine reset alone)",
                       what, lows, first_low));
    endtask

    // The last write has ENABLE 0 here and the reset mode has ENABLE 1, so
    // disp_ready may be high until the pending mode lands but must not rise
    // again once it has fallen.
    task automatic check_ready_falls_once(string what);
      int highs = 0;
      int fell = -1;
      while (cycle < rst_rise_cycle + 4) @(posedge clk);
      for (int k = 0; k < 150; k++) begin
        if (s_disp_ready) begin
          if (fell >= 0) begin
            fail($sformatf("%s: disp_ready rose at R+%0d after the last CTRL write's ENABLE 0 took effect at R+%0d (Engine reset alone, only the last CTRL write made while IN_RESET reads 1 takes effect)",
                           what, cycle - rst_rise_cycle - 2, fell));
            break;
          end
          highs++;
        end else if (fell < 0) begin
          fell = cycle - rst_rise_cycle - 2;
        end
        @(posedge clk);
      end
      note($sformatf("%s: disp_ready high for %0d cycles from R+2", what, highs));
    endtask

    // Variant 0: 0x2 over mode 0x3 ends `delay` ns before rst_n falls, and
    // 0x3 is written in the reset. Variant 1 adds a write of 0x0 whose data
    // phase is still waiting as rst_n falls. Variant 2 is the reverse order,
    // 0x3 over mode 0x2, then 0x0 in the reset.
    task automatic superseded_ctrl_write(int variant, real delay);
      AhbXfer    first_x;
      AhbXfer    waiting_x;
      AhbXfer    last_x;
      AhbXfer    read_x;
      bit [1:0]  start_mode = variant == 2 ? 2'b10 : 2'b11;
      bit [1:0]  cut_mode = variant == 2 ? 2'b11 : 2'b10;
      bit [1:0]  last_mode = variant == 2 ? 2'b00 : 2'b11;
      realtime   fall_time;
      string     what;

      set_ctrl(start_mode);
      htick(4);
      @(negedge hclk);
      first_x = ahb_push(1, REG_CTRL, 32'(cut_mode));
      if (variant == 1) waiting_x = ahb_push(1, REG_CTRL, 32'h0);
      ahb_wait(first_x);
      #(delay);
      while (near_clk_edge()) #0.013;
      engine_reset_assert_now(60);
      fall_time = $realtime;
      what = $sformatf("CTRL %0h over %0h ending %0.3f ns before rst_n fell", cut_mode, start_mode,
                       fall_time - first_x.end_time);
      if (variant == 1) what = {what, " with a write of 0 waiting"};
      what = {what, $sformatf(", then %0h in the reset", last_mode)};
      note(what);
      if (first_x.aborted) fail({what, ": first write aborted without hresetn"});
      if (variant == 1 && !xfer_open(waiting_x)) note({what, ": the second write ended before rst_n fell"});

      // write the last mode about 8 hclk into the reset
      poll_reg(REG_STATUS, 32'h2, 32'h2, 40, {what, ": IN_RESET"});
      while ($realtime < fall_time + 8 * 4.0) @(posedge hclk);
      last_x = ahb_push(1, REG_CTRL, 32'(last_mode));
      read_x = ahb_push(0, REG_CTRL, 0);
      ahb_wait(read_x);
      if (rst_n !== 1'b0) fail({what, ": the engine left reset before the CTRL accesses in it ended"});
      if (last_x.aborted || read_x.aborted) fail({what, ": transfer aborted without hresetn"});
      if (last_x.waits != 0 || read_x.waits != 0 || read_x.rdata != 32'(last_mode))
        fail($sformatf("%s: made while IN_RESET reads 1, write had %0d wait states, read %0d and returned %08h",
                       what, last_x.waits, read_x.waits, read_x.rdata));

      // judge disp_ready after R, and a CTRL read as soon as IN_RESET reads 0
      while (rst_n !== 1'b1) @(posedge clk);
      fork
        if (last_mode[0]) check_ready_held(what);
        else check_ready_falls_once(what);
        begin
          realtime r_time = engine_release_time + 2.0 * period_ns;
          real     limit_ns = real'(ctrl_wait_limit() + 3) * 4.0;
          poll_reg(REG_STATUS, 0, 32'h2, 60, {what, ": IN_RESET after the engine reset"});
          read_x = ahb_push(0, REG_CTRL, 0);
          ahb_wait(read_x, 1000);
          if (read_x.aborted) fail({what, ": CTRL read after the reset aborted without hresetn"});
          if (read_x.rdata != 32'(last_mode))
            fail($sformatf("%s: CTRL reads %08h after the reset, expected %0h", what, read_x.rdata, last_mode));
          note($sformatf("%s: CTRL read after the reset ended %0.3f ns after R with %0d wait states", what,
                         read_x.end_time - r_time, read_x.waits));
          if (read_x.end_time > r_time + limit_ns)
            fail($sformatf("%s: CTRL read after the reset ended %0.3f ns after R, %0d wait states (CTRL, 20 hclk wait bound)", what,
                           read_x.end_time - r_time, read_x.waits));
        end
      join
      check_enable_matches(read_x.rdata, what);
    endtask

    task automatic superseded_ctrl_writes();
      real shift = 0.13 * real'(seed % 5);
      note("CTRL writes meeting an engine reset and superseded in it");
      release_core_stores();
      wait_core_stores();
      drain("before superseded CTRL writes");
      ahb_idle_pct = 0;
      skip_ready_rise_check = 1;
      for (int k = 0; k < 5; k++) superseded_ctrl_write(0, 0.2 + shift + 0.8 * real'(k));
      for (int k = 0; k < 3; k++) superseded_ctrl_write(1, 0.2 + shift + 1.0 * real'(k));
      for (int k = 0; k < 5; k++) superseded_ctrl_write(2, 0.2 + shift + 0.8 * real'(k));
      ahb_idle_pct = 20;
      skip_ready_rise_check = 0;
      set_ctrl(2'b11);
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
        int       cut_cycle;
        l2.latency_min = 40;
        l2.latency_max = 90;
        base = fresh_region();
        store = push_store(0, base, 1);
        while (store.n_requested < row + 8) @(posedge clk);
        if (store.n_answered >= store.n_requested) fail("bench L2 answered every write before the reset");
        engine_reset(4 + k);
        cut_cycle = cycle;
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
        // Read the line again after the longest L2 latency. No write of the
        // cut STORE may land after the core store, however late its answer
        // would have been due.
        while (cycle < cut_cycle + 100) @(posedge clk);
        check_line(base + 38'(row), core.data, "core store's line after a STORE cut by the engine reset");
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

      note("rst_n asserted between clock edges while an output is high");
      rst_request = 5;
      while (rst_n !== 1'b1) @(posedge clk);
      reset_while_high(0, "l2_rsp_credit", 4 + rand_range(0, 3));
      reset_while_high(5, "disp_ready and snot_ready", 4 + rand_range(0, 3));
      void'(push_load(2, fresh_region(), 1));
      reset_while_high(1, "l2_req_valid", 4 + rand_range(0, 3));
      void'(push_compute(3, 4, 5));
      reset_while_high(2, "arr_op_valid", 4 + rand_range(0, 3));
      array.ready_pct = 0;
      void'(push_compute(6, 7, 7));
      reset_while_high(3, "arr_cmd_valid", 4 + rand_range(0, 3));
      array.ready_pct = 100;
      void'(push_barrier());
      reset_while_high(4, "disp_ack_valid", 4 + rand_range(0, 3));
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

      ctrl_writes_near_reset_edges();
      superseded_ctrl_writes();

      note("ENABLE at 0, then rst_n alone");
      set_ctrl(2'b10);
      engine_reset(6);
      poll_reg(REG_STATUS, 0, 32'h2, 40, "IN_RESET after the engine reset");
      expect_reg(REG_CTRL, CTRL_RESET, '1, "CTRL after the engine reset");
      load = push_load(1, fresh_region(), 1);
      wait_for(load);
      load_all_tiles();
      random_traffic(500);
      release_core_stores();
      drain("random traffic");
      wait_core_stores();

      // Leave B row 1 captured ahead of B's next row, which stays held, so
      // the reset meets the sequencer's skip of that row still pending.
      note("engine reset while a B row captured ahead of its next row is held");
      begin
        Instr load_b;
        Instr compute;
        int   start;
        start_b_ahead(load_b, compute);
        answer_b_row(load_b, 1);
        engine_reset(4);
        release_b_rows();

        // reload the tiles, undefined after the reset
        load_all_tiles();
        compute = push_compute(3, 6, 7);
        start = cycle;
        while (!compute.finished) begin
          @(posedge clk);
          if (cycle - start > 2000)
            fail($sformatf("%s after the engine reset sent %0d of 64 operand pairs in 2000 cycles", compute.name(),
                           compute.n_pairs));
        end
        drain("COMPUTE after the reset");
      end
      finish_checks(2'b11);
    endtask

    // ------------------------------------------------------------------
    // engine values right after a long hresetn
    //
    // Until the first snapshot arrives, STATUS (apart from IN_RESET) and the
    // counters read 0. Any other value must show every engine event older
    // than 16 hclk cycles. The bench logs the beat count and its own BUSY at
    // every clk edge and judges each read against the log.

    realtime log_time [$];
    int      log_beats [$];
    bit      log_busy [$];
    bit      logging;

    function automatic bit bench_busy();
      foreach (inflight[i]) if (!inflight[i].finished) return 1;
      return 0;
    endfunction

    task automatic log_engine();
      log_time.delete();
      log_beats.delete();
      log_busy.delete();
      while (logging) begin
        @(posedge clk);
        log_time.push_back($realtime);
        log_beats.push_back(beats_since_reset);
        log_busy.push_back(bench_busy());
      end
    endtask

    // beat count logged at or before `t`
    function automatic int beats_at(realtime t);
      int value = log_beats.size() > 0 ? log_beats[0] : 0;
      foreach (log_time[i]) begin
        if (log_time[i] > t) break;
        value = log_beats[i];
      end
      return value;
    endfunction

    function automatic bit busy_seen(realtime from, realtime to, bit value);
      foreach (log_time[i])
        if (log_time[i] >= from && log_time[i] <= to && log_busy[i] == value) return 1;
      return 0;
    endfunction

    // Judge one read whose address phase ended at `sampled`. One hclk of
    // margin is added to the 16-cycle bound, and one clk to the upper end.
    function automatic void judge_snapshot_read(AhbXfer x, realtime release_time, inout bit snapshot_seen,
                                                input string what);
      realtime sampled = x.start_time;
      realtime oldest = sampled - 17 * 4.0;
      realtime newest = sampled + period_ns;
      int      low = beats_at(oldest);
      int      high = beats_at(newest);
      bit      zero_ok = !snapshot_seen && low <= beats_at(release_time);
      string   zero_note = "";
      if (zero_ok) zero_note = "0 before the first snapshot or ";
      if (x.aborted) fail({what, ": read aborted"});
      if (x.waits != 0) fail($sformatf("%s: read of %03h had %0d wait states", what, x.addr, x.waits));
      if (x.addr[11:2] == REG_BEAT_COUNT[11:2]) begin
        if (x.rdata != 0) snapshot_seen = 1;
        if (!(x.rdata == 0 && zero_ok) && (x.rdata < low || x.rdata > high))
          fail($sformatf("%s: BEAT_COUNT reads %0d %0.1f ns after the release, expected %s%0d to %0d, the engine's count in the 16 hclk cycles before (AHB reset alone and Engine values, 16 hclk bound)",
                         what, x.rdata, sampled - release_time, zero_note, low, high));
      end else begin
        bit busy = x.rdata[0];
        if ((x.rdata & ~32'h2) != 0) snapshot_seen = 1;
        if (!(busy == 0 && zero_ok) && !busy_seen(oldest, newest, busy))
          fail($sformatf("%s: STATUS reads %08h %0.1f ns after the release, but the engine's BUSY was %0b throughout the 16 hclk cycles before (AHB reset alone and Engine values, 16 hclk bound)",
                         what, x.rdata, sampled - release_time, !busy));
      end
    endfunction

    // Hold hresetn low for `length` hclk cycles while LOADs run, then read
    // BEAT_COUNT and STATUS in turn every few cycles, with no CTRL read.
    // A single LOAD normally finishes inside the reset, so a BUSY of 1 read
    // after the release is then stale.
    task automatic snapshot_after_hresetn(int length, int loads);
      AhbXfer  reads [$];
      Instr    first;
      Instr    last;
      realtime release_time;
      bit      snapshot_seen = 0;
      string   what = $sformatf("hresetn for %0d hclk cycles with %0d LOADs", length, loads);

      first = push_load(0, fresh_region(), 1);
      last = first;
      for (int k = 1; k < loads; k++) last = push_load(k % 8, fresh_region(), 1);
      while (first.n_requested < 8) @(posedge clk);
      hreset_request = length;
      while (hresetn !== 1'b0) @(posedge hclk);
      reads.push_back(ahb_push(0, REG_BEAT_COUNT, 0));
      while (hresetn !== 1'b1) @(posedge hclk);
      release_time = $realtime;
      if (last.finished) note($sformatf("%s: %0d beats at the release, last LOAD finished", what, beats_since_reset));
      else note($sformatf("%s: %0d beats at the release, last LOAD still running", what, beats_since_reset));
      for (int k = 1; k < 16; k++) begin
        htick(rand_range(0, 2));
        reads.push_back(ahb_push(0, k % 2 ? REG_STATUS : REG_BEAT_COUNT, 0));
        ahb_wait(reads[k - 1]);
      end
      ahb_wait(reads[reads.size() - 1]);
      foreach (reads[i]) judge_snapshot_read(reads[i], release_time, snapshot_seen, what);
      if (!snapshot_seen) note({what, ": every read returned 0"});
      wait_for(last);
    endtask

    task automatic snapshots_after_hresetn();
      int lengths [4] = '{30, 47, 63, 80};
      int latency_min = l2.latency_min;
      int latency_max = l2.latency_max;
      note("BEAT_COUNT and STATUS.BUSY soon after a long hresetn");
      drain("before reads after long hresetn");
      ahb_idle_pct = 0;
      l2.latency_min = 2;
      l2.latency_max = 20;
      logging = 1;
      fork
        log_engine();
        begin
          foreach (lengths[i]) begin
            snapshot_after_hresetn(lengths[i], 10);
            snapshot_after_hresetn(lengths[i], 1);
          end
          logging = 0;
        end
      join
      ahb_idle_pct = 20;
      l2.latency_min = latency_min;
      l2.latency_max = latency_max;
      drain("after reads after long hresetn");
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

      snapshots_after_hresetn();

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
    watchdog_cycles = 80000;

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
    forward_judged = 0;
    forward_worst = 0;
    forward_unsure = 0;
    forward_sure_from = 0;
    forward_off_cycle = -1;
    ctrl_writes_open = 0;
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
    release_on_offer = null;
    release_offer_delay = 0;
    release_offer_cycle = -1;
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

    $display("[%0d] %s: worst beat to pair %0d cycles over %0d waiting pairs with FORWARD_ENABLE at 1", cycle,
             test_name, forward_worst, forward_judged);
    $display("FIGURE cycles %0d", cycle);
    if (errors != 0) begin
      keep_going = 0;
      fail($sformatf("%0d errors", errors));
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
