// Thrymr-MXD testbench L2 model
`timescale 1ns/1ps

package mxd_l2_pkg;
  import mxd_tb_pkg::*;

  class L2Response;
    bit [9:0]   tag;
    bit         write;
    bit [37:0]  line;
    bit [511:0] data;
    bit         error;
    int         ready_cycle;
  endclass

  class L2Model;
    bit [511:0] mem [bit [37:0]];
    L2Response  waiting [$];

    // credits held
    int rsp_credits;
    int req_grants;

    // settings
    int req_cap;
    int req_budget;
    int credit_gap_pct;
    int latency_min;
    int latency_max;
    bit in_order;
    int error_pct;
    bit hold;
    int hold_from [8];
    int hold_row [8];
    int answer_row [8];

    // reset state
    bit in_reset;
    int release_cycle;
    int credits_seen;
    int first_credit_cycle;
    int grants_given;

    // outputs of this cycle
    bit         rsp_valid;
    bit         rsp_write;
    bit         rsp_error;
    bit [9:0]   rsp_tag;
    bit [511:0] rsp_data;
    bit         req_credit;
    L2Response  sent;

    function new();
      req_cap = 48;
      req_budget = -1;
      credit_gap_pct = 0;
      latency_min = 2;
      latency_max = 20;
      in_order = 0;
      error_pct = 0;
      hold = 0;
      foreach (hold_from[t]) hold_from[t] = 64;
      foreach (hold_row[t]) hold_row[t] = -1;
      foreach (answer_row[t]) answer_row[t] = -1;
      reset_begin();
    endfunction

    // hold back a tile's read answers from row hold_from[tile] on, and row
    // hold_row[tile], but answer row answer_row[tile] in any case
    function bit held(L2Response rsp);
      int row = rsp.tag[5:0];
      int tile = rsp.tag[8:6];
      return !rsp.write && row != answer_row[tile] && (row >= hold_from[tile] || row == hold_row[tile]);
    endfunction

    function bit [511:0] read_line(bit [37:0] line);
      if (mem.exists(line)) return mem[line];
      return line_fill(line);
    endfunction

    function void write_line(bit [37:0] line, bit [511:0] data);
      mem[line] = data;
    endfunction

    // drop every request and credit, as the partner's own reset does
    function void reset_begin();
      waiting.delete();
      rsp_credits = 0;
      req_grants = 0;
      in_reset = 1;
      release_cycle = 0;
      credits_seen = 0;
      first_credit_cycle = -1;
      grants_given = 0;
      clear_outputs();
    endfunction

    function void release_at(int cycle);
      release_cycle = cycle;
    endfunction

    function void clear_outputs();
      rsp_valid = 0;
      rsp_write = 0;
      rsp_error = 0;
      rsp_tag = 0;
      rsp_data = '0;
      req_credit = 0;
      sent = null;
    endfunction

    // take a request; the caller has checked the credit
    function void accept(int cycle, bit write, bit [37:0] line, bit [9:0] tag, bit [511:0] data);
      L2Response rsp = new;
      if (req_grants > 0) req_grants--;
      rsp.tag = tag;
      rsp.write = write;
      rsp.line = line;
      rsp.error = chance(error_pct);
      rsp.ready_cycle = cycle + rand_range(latency_min, latency_max);
      if (write) begin
        write_line(line, data);
        rsp.data = rand_row();
      end else begin
        rsp.data = read_line(line);
      end
      waiting.push_back(rsp);
    endfunction

    function void take_credit(int cycle);
      rsp_credits++;
      credits_seen++;
      if (first_credit_cycle < 0) first_credit_cycle = cycle;
    endfunction

    function void step(int cycle);
      int ready_list [$];
      int pick;
      clear_outputs();
      if (in_reset && release_cycle > 0 && cycle >= release_cycle) in_reset = 0;
      if (in_reset) return;

      // grant request credits
      if (cycle >= release_cycle + 4 && req_grants < req_cap && req_budget != 0
          && !chance(credit_gap_pct)) begin
        req_credit = 1;
        req_grants++;
        grants_given++;
        if (req_budget > 0) req_budget--;
      end

      // answer one request
      if (hold || rsp_credits == 0 || waiting.size() == 0) return;
      if (in_order) begin
        if (waiting[0].ready_cycle > cycle || held(waiting[0])) return;
        pick = 0;
      end else begin
        foreach (waiting[i]) if (waiting[i].ready_cycle <= cycle && !held(waiting[i])) ready_list.push_back(i);
        if (ready_list.size() == 0) return;
        pick = ready_list[rand_range(0, ready_list.size() - 1)];
      end
      sent = waiting[pick];
      waiting.delete(pick);
      rsp_credits--;
      rsp_valid = 1;
      rsp_write = sent.write;
      rsp_error = sent.error;
      rsp_tag = sent.tag;
      rsp_data = sent.data;
    endfunction
  endclass

endpackage
