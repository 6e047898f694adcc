// Thrymr-MXD testbench store path
`timescale 1ns/1ps

package mxd_store_path_pkg;
  import mxd_tb_pkg::*;
  import mxd_l2_pkg::*;

  class StorePath;
    L2Model   l2;
    bit [15:0] next_seq;
    int        next_pos;
    int        seq_gap_pct;

    // the stream, split by link, in sequence order
    Instr      instr_queue [$];
    CoreStore  notice_queue [$];
    CoreStore  pending [$];
    bit        disp_presented;
    bit        notice_presented;

    bit        in_reset;
    int        release_cycle;

    // settings
    int        disp_gap_pct;
    int        notice_gap_pct;
    int        done_gap_pct;
    bit        stop_dispatch;
    bit        bogus_done_request;
    bit [15:0] bogus_done_seq;

    // outputs of this cycle
    bit         disp_valid;
    bit [127:0] disp_data;
    bit [15:0]  disp_seq;
    bit         snot_valid;
    bit [15:0]  snot_seq;
    bit [37:0]  snot_line;
    bit         done_valid;
    bit [15:0]  done_seq;

    // what was taken in this cycle
    Instr       took_instr;
    CoreStore   took_notice;
    CoreStore   finished_store;

    function new(L2Model l2_in, bit [15:0] first_seq);
      l2 = l2_in;
      next_seq = first_seq;
      next_pos = 1;
      seq_gap_pct = 0;
      disp_gap_pct = 0;
      notice_gap_pct = 0;
      done_gap_pct = 0;
      stop_dispatch = 0;
      bogus_done_request = 0;
      bogus_done_seq = 0;
      disp_presented = 0;
      notice_presented = 0;
      in_reset = 1;
      release_cycle = 0;
      clear_outputs();
    endfunction

    function bit [15:0] take_seq();
      bit [15:0] seq;
      if (chance(seq_gap_pct)) next_seq += 16'(rand_range(1, 7));
      seq = next_seq;
      next_seq++;
      return seq;
    endfunction

    function void push_instr(Instr instr);
      instr.pos = next_pos++;
      instr.seq = take_seq();
      instr_queue.push_back(instr);
    endfunction

    function void push_store(CoreStore store);
      store.pos = next_pos++;
      store.seq = take_seq();
      notice_queue.push_back(store);
    endfunction

    function int backlog();
      return instr_queue.size() + notice_queue.size();
    endfunction

    function void clear_outputs();
      disp_valid = 0;
      disp_data = '0;
      disp_seq = 0;
      snot_valid = 0;
      snot_seq = 0;
      snot_line = 0;
      done_valid = 0;
      done_seq = 0;
      took_instr = null;
      took_notice = null;
      finished_store = null;
    endfunction

    // Drop the entries not yet taken and queue every pending store's
    // allocate again, ahead of all later entries.
    function void reset_begin(ref Instr dropped [$]);
      foreach (instr_queue[i]) dropped.push_back(instr_queue[i]);
      instr_queue.delete();
      for (int i = pending.size() - 1; i >= 0; i--) begin
        pending[i].accepted = 0;
        pending[i].accept_cycle = -1;
        notice_queue.push_front(pending[i]);
      end
      pending.delete();
      disp_presented = 0;
      notice_presented = 0;
      in_reset = 1;
      release_cycle = 0;
      clear_outputs();
    endfunction

    function void release_at(int cycle);
      release_cycle = cycle;
    endfunction

    function bit done_eligible(int index, int cycle);
      CoreStore store = pending[index];
      if (store.hold || store.accept_cycle >= cycle || cycle < store.accept_cycle + store.delay)
        return 0;
      for (int i = 0; i < index; i++)
        if (pending[i].line == store.line) return 0;
      return 1;
    endfunction

    function bit later_notice(int pos);
      if (notice_queue.size() < 2) return 1;
      return notice_queue[1].pos > pos;
    endfunction

    function bit later_instr(int pos);
      if (instr_queue.size() < 2) return 1;
      return instr_queue[1].pos > pos;
    endfunction

    function void step(int cycle, bit disp_ready, bit snot_ready);
      Instr     head_instr;
      CoreStore head_store;
      bit       want_disp;
      bit       want_notice;
      int       eligible [$];

      clear_outputs();
      if (in_reset && release_cycle > 0 && cycle >= release_cycle) in_reset = 0;
      if (in_reset) return;

      head_instr = instr_queue.size() > 0 ? instr_queue[0] : null;
      head_store = notice_queue.size() > 0 ? notice_queue[0] : null;
      want_disp = head_instr != null && (disp_presented || (!stop_dispatch && !chance(disp_gap_pct)));
      want_notice = head_store != null && (notice_presented || !chance(notice_gap_pct));

      // hold a dispatch entry behind an older notice not taken by this cycle
      // the simulator may evaluate both sides of &&, so null checks are nested
      if (want_disp && head_store != null) begin
        if (head_store.pos < head_instr.pos &&
            !(want_notice && snot_ready && (notice_queue.size() == 1 || later_notice(head_instr.pos))))
          want_disp = 0;
      end

      // hold a notice behind an older dispatch entry not taken by this cycle
      if (want_notice && head_instr != null) begin
        if (head_instr.pos < head_store.pos &&
            !(want_disp && disp_ready && (instr_queue.size() == 1 || later_instr(head_store.pos))))
          want_notice = 0;
      end

      // dispatch link
      if (want_disp) begin
        disp_valid = 1;
        disp_data = head_instr.word;
        disp_seq = head_instr.seq;
      end
      disp_presented = want_disp && !disp_ready;
      if (want_disp && disp_ready) begin
        took_instr = head_instr;
        void'(instr_queue.pop_front());
      end

      // allocate link
      if (want_notice) begin
        snot_valid = 1;
        snot_seq = head_store.seq;
        snot_line = head_store.line;
      end
      notice_presented = want_notice && !snot_ready;
      if (want_notice && snot_ready) begin
        took_notice = head_store;
        head_store.accepted = 1;
        head_store.accept_cycle = cycle;
        pending.push_back(head_store);
        void'(notice_queue.pop_front());
      end

      // done link; the store reaches the L2 before its notice
      if (!chance(done_gap_pct))
        foreach (pending[i]) if (done_eligible(i, cycle)) eligible.push_back(i);
      if (eligible.size() > 0) begin
        int pick = eligible[rand_range(0, eligible.size() - 1)];
        CoreStore store = pending[pick];
        store.data = rand_row();
        l2.write_line(store.line, store.data);
        store.done = 1;
        store.done_cycle = cycle;
        pending.delete(pick);
        finished_store = store;
        done_valid = 1;
        done_seq = store.seq;
      end else if (bogus_done_request) begin
        done_valid = 1;
        done_seq = bogus_done_seq;
        bogus_done_request = 0;
      end
    endfunction
  endclass

endpackage
