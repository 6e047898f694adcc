-- Thrymr-MXD LSU pipeline, one rule firing per engine cycle

-- Scenario, a fixed program with free timing:
--   1 window full: C(line 0), C(line 1), C(line 0), LOAD T0
--   2 own ordering with a gap: C(line 0), STORE T0, LOAD T1 from line 1 on
--   3 two stores to one line: STORE T0, STORE T1, LOAD T0
--   4 reset in mid-traffic: C(line 0), LOAD T0, C(line 1), LOAD T0, with one rst_n pulse
--   5 forwarding: C(line 1), LOAD T0, COMPUTE T1 from T0
-- Broken variant, 0 is the design:
--   1 done notices wait on snot_ready
--   2 rule 6 as first planned
--   3 the ordering check holds engine reads only
--   4 hold-off of one cycle before the first credit
--   5 the L2 keeps pre-reset requests and answers them after release
--   6 no replay of pending allocate notices after reset
--   7 older bits taken from the window only, not the ingress register
const
  SCENARIO: 1;
  BUG: 0;

  ITEMS: 4;
  SEQ_MOD: 8;
  SEQ_HALF: 4;
  FIRST_SEQ: 6;
  LINES: 2;
  TILES: 2;
  ROWS: 2;
  WINDOW: 2;
  QUEUE: 3;
  L2_SLOTS: 2;
  RSP_SLOTS: 2;
  RESET_CYCLES: 2;
  SKEW: 3;
  HOLDOFF: 4;
  TOKENS: 16;
  ANY: TOKENS - 1;

type
  item_t: 0..ITEMS-1;
  seq_t: 0..SEQ_MOD-1;
  line_t: 0..LINES-1;
  tile_t: 0..TILES-1;
  row_t: 0..ROWS-1;
  win_t: 0..WINDOW-1;
  token_t: 0..TOKENS-1;
  kind_t: enum { NONE, CORE_STORE, ENG_LOAD, ENG_STORE, ENG_COMPUTE };
  phase_t: enum { WAITING, ACCEPTED, ISSUED, FINISHED, LOST };

  program_t: record
    kind: kind_t;
    line: line_t;
    tile: tile_t;
    source: tile_t;
    data: token_t;
    expect: array [row_t] of token_t;
  end;

  state_t: record
    phase: phase_t;
    written: boolean;
    accept_cycle_done: boolean;
    older: array [win_t] of boolean;
    sent: 0..ROWS;
    answered: array [row_t] of boolean;
  end;

  window_entry_t: record
    valid: boolean;
    item: item_t;
  end;

  request_t: record
    valid: boolean;
    item: item_t;
    row: row_t;
    pre_reset: boolean;
  end;

  beat_t: record
    valid: boolean;
    write: boolean;
    tile: tile_t;
    row: row_t;
    data: token_t;
  end;

var
  program: array [item_t] of program_t;
  state: array [item_t] of state_t;

  -- ingress registers and window
  alloc_register: record valid: boolean; item: item_t; end;
  done_register: record valid: boolean; item: item_t; end;
  window: array [win_t] of window_entry_t;

  -- command queue (program indices in order)
  queue: array [0..QUEUE-1] of record valid: boolean; item: item_t; end;

  -- tile file
  row_valid: array [tile_t] of array [row_t] of boolean;
  tile_data: array [tile_t] of array [row_t] of token_t;

  -- response path
  input_register: beat_t;
  response_buffer: array [0..RSP_SLOTS-1] of beat_t;
  response_granted: 0..RSP_SLOTS;
  response_credit_pulse: boolean;
  request_credits: 0..L2_SLOTS;
  request_credit_pulse: boolean;

  -- array operand stream
  stream_row: 0..ROWS;

  -- L2
  l2_request: array [0..L2_SLOTS-1] of request_t;
  l2_beat: beat_t;
  l2_granted: 0..L2_SLOTS;
  l2_response_credits: 0..RSP_SLOTS;
  memory: array [line_t] of token_t;

  -- resets
  engine_reset: 0..RESET_CYCLES + 2 * SKEW;
  l2_reset: 0..RESET_CYCLES + 2 * SKEW;
  engine_holdoff: 0..HOLDOFF;
  l2_holdoff: 0..HOLDOFF;
  resets_left: 0..1;

function seq_of(p: item_t): seq_t;
begin
  return (FIRST_SEQ + p) % SEQ_MOD;
end;

function older(a: seq_t; b: seq_t): boolean;
var d: 0..SEQ_MOD-1;
begin
  d := (b + SEQ_MOD - a) % SEQ_MOD;
  return d >= 1 & d < SEQ_HALF;
end;

function row_line(p: item_t; r: row_t): line_t;
begin
  return (program[p].line + r) % LINES;
end;

function is_lsu(p: item_t): boolean;
begin
  return program[p].kind = ENG_LOAD | program[p].kind = ENG_STORE;
end;

function window_count(): 0..WINDOW;
var n: 0..WINDOW;
begin
  n := 0;
  for w: win_t do
    if window[w].valid then n := n + 1; end;
  end;
  return n;
end;

function responses_held(): 0..RSP_SLOTS + 1;
var n: 0..RSP_SLOTS + 1;
begin
  n := 0;
  if input_register.valid then n := n + 1; end;
  for k := 0 to RSP_SLOTS - 1 do
    if response_buffer[k].valid then n := n + 1; end;
  end;
  return n;
end;

function l2_occupancy(): 0..L2_SLOTS;
var n: 0..L2_SLOTS;
begin
  n := 0;
  for k := 0 to L2_SLOTS - 1 do
    if l2_request[k].valid then n := n + 1; end;
  end;
  return n;
end;

function drained(p: item_t): boolean;
begin
  for r: row_t do
    if !state[p].answered[r] then return false; end;
  end;
  return state[p].sent = ROWS;
end;

-- The next program item that the cluster has not yet handed over.
function stream_next(): 0..ITEMS;
begin
  for p: item_t do
    if state[p].phase = WAITING then return p; end;
  end;
  return ITEMS;
end;

function all_finished(): boolean;
begin
  for p: item_t do
    if !(state[p].phase = FINISHED | state[p].phase = LOST) then
      return false;
    end;
  end;
  return engine_reset = 0 & l2_reset = 0;
end;

procedure set_core(p: item_t; line: line_t; data: token_t);
begin
  program[p].kind := CORE_STORE;
  program[p].line := line;
  program[p].data := data;
  undefine program[p].tile;
  undefine program[p].source;
  undefine program[p].expect;
end;

procedure set_engine(p: item_t; kind: kind_t; tile: tile_t; e0: token_t; e1: token_t);
begin
  program[p].kind := kind;
  program[p].line := 0;
  program[p].tile := tile;
  undefine program[p].source;
  undefine program[p].data;
  program[p].expect[0] := e0;
  program[p].expect[1] := e1;
end;

procedure clear_engine();
begin
  undefine alloc_register;
  alloc_register.valid := false;
  undefine done_register;
  done_register.valid := false;
  for w: win_t do
    undefine window[w];
    window[w].valid := false;
  end;
  for k := 0 to QUEUE - 1 do
    undefine queue[k];
    queue[k].valid := false;
  end;
  undefine input_register;
  input_register.valid := false;
  for k := 0 to RSP_SLOTS - 1 do
    undefine response_buffer[k];
    response_buffer[k].valid := false;
  end;
  response_granted := 0;
  response_credit_pulse := false;
  request_credits := 0;
  request_credit_pulse := false;
  stream_row := 0;
end;

procedure enqueue(p: item_t);
var placed: boolean;
begin
  placed := false;
  for k := 0 to QUEUE - 1 do
    if !placed & !queue[k].valid then
      queue[k].valid := true;
      queue[k].item := p;
      placed := true;
    end;
  end;
  assert placed "dispatch entry taken into a full queue";
end;

-- A done notice frees its entry and every registered older bit that points at it.
procedure free_entry(p: item_t);
var found: boolean;
begin
  found := false;
  for w: win_t do
    if window[w].valid & window[w].item = p then
      undefine window[w];
      window[w].valid := false;
      for q: item_t do
        if state[q].phase = ISSUED & is_lsu(q) then
          state[q].older[w] := false;
        end;
      end;
      found := true;
    end;
  end;
  assert found "done notice matches no window entry";
end;

ruleset skew: 0..2 * SKEW do
  startstate
  begin
    for p: item_t do
      program[p].kind := NONE;
      undefine program[p].line;
      undefine program[p].tile;
      undefine program[p].source;
      undefine program[p].data;
      undefine program[p].expect;
    end;

    -- Tile rows start as 8 + 2 * tile + row and memory lines as 0. A load row racing a younger core store expects ANY.
    if SCENARIO = 1 then
      set_core(0, 0, 1);
      set_core(1, 1, 2);
      set_core(2, 0, 3);
      set_engine(3, ENG_LOAD, 0, 3, 2);
    elsif SCENARIO = 2 then
      set_core(0, 0, 1);
      set_engine(1, ENG_STORE, 0, 0, 0);
      set_engine(2, ENG_LOAD, 1, 9, 8);
      program[2].line := 1;
    elsif SCENARIO = 3 then
      set_engine(0, ENG_STORE, 0, 0, 0);
      set_engine(1, ENG_STORE, 1, 0, 0);
      set_engine(2, ENG_LOAD, 0, 10, 11);
    elsif SCENARIO = 4 then
      set_core(0, 0, 1);
      set_engine(1, ENG_LOAD, 0, 1, ANY);
      set_core(2, 1, 2);
      set_engine(3, ENG_LOAD, 0, 1, 2);
    else
      set_core(0, 1, 1);
      set_engine(1, ENG_LOAD, 0, 0, 1);
      set_engine(2, ENG_COMPUTE, 1, 0, 1);
      program[2].source := 0;
    end;

    for p: item_t do
      state[p].phase := WAITING;
      state[p].written := false;
      state[p].accept_cycle_done := false;
      undefine state[p].older;
      state[p].sent := 0;
      for r: row_t do state[p].answered[r] := false; end;
      if program[p].kind = NONE then
        undefine state[p];
        state[p].phase := FINISHED;
      end;
    end;

    clear_engine();
    for t: tile_t do
      for r: row_t do
        row_valid[t][r] := true;
        tile_data[t][r] := 8 + 2 * t + r;
      end;
    end;
    for k := 0 to L2_SLOTS - 1 do
      undefine l2_request[k];
      l2_request[k].valid := false;
    end;
    undefine l2_beat;
    l2_beat.valid := false;
    l2_granted := 0;
    l2_response_credits := 0;
    for l: line_t do memory[l] := 0; end;

    -- both sides leave reset, the L2 up to three cycles later
    engine_reset := SKEW;
    l2_reset := skew;
    engine_holdoff := 0;
    l2_holdoff := (skew = 0 ? (BUG = 4 ? 1 : HOLDOFF) : 0);
    resets_left := (SCENARIO = 4 ? 1 : 0);
  end;
end;

-- rst_n in mid-traffic
ruleset skew: 0..2 * SKEW; perform: boolean do
  rule "rst_n pulse"
    resets_left > 0 & engine_reset = 0 & l2_reset = 0
  ==>
  begin
    resets_left := 0;
    engine_reset := RESET_CYCLES + SKEW;
    l2_reset := RESET_CYCLES + skew;
    clear_engine();
    engine_holdoff := 0;
    for t: tile_t do
      for rr: row_t do row_valid[t][rr] := true; end;
    end;

    -- lose the instructions, keep pending stores for replay
    for p: item_t do
      if program[p].kind = CORE_STORE then
        if state[p].phase = ACCEPTED & BUG != 6 then
          state[p].phase := WAITING;
          state[p].accept_cycle_done := false;
        end;
      elsif program[p].kind != NONE & (state[p].phase = ACCEPTED | state[p].phase = ISSUED) then
        state[p].phase := LOST;
      end;
    end;

    -- The L2 answers nothing made before the reset, and any pre-reset write lands or not before the engine leaves reset.
    for k := 0 to L2_SLOTS - 1 do
      if l2_request[k].valid then
        if BUG = 5 then
          l2_request[k].pre_reset := true;
        else
          if perform & program[l2_request[k].item].kind = ENG_STORE then
            memory[row_line(l2_request[k].item, l2_request[k].row)] := tile_data[program[l2_request[k].item].tile][l2_request[k].row];
          end;
          undefine l2_request[k];
          l2_request[k].valid := false;
        end;
      end;
    end;
    undefine l2_beat;
    l2_beat.valid := false;
    l2_granted := 0;
    l2_response_credits := 0;
    l2_holdoff := 0;
  end;
end;

ruleset present_alloc: boolean; present_done: boolean; core_write: boolean;
        serve: 0..L2_SLOTS; bank_busy: boolean do
  rule "clock"
    !all_finished()
    & (serve > 0 -> l2_request[serve - 1].valid)
  ==>
  var engine_active: boolean;
      l2_active: boolean;
      next_beat: beat_t;
      sent: boolean;
      best: 0..ITEMS;
      p: item_t;
      r: row_t;
      hold: boolean;
      n: 0..ITEMS;
      allocated: boolean;
      snot_ready: boolean;
      free_slot: boolean;
      first_done: 0..ITEMS;
      written_row: boolean;
  begin
    engine_active := engine_reset = 0;
    l2_active := l2_reset = 0;

    -- L2 takes last cycle's credit pulses
    -- A pulse that reaches a partner in reset is lost.
    if request_credit_pulse & engine_active then
      request_credits := request_credits + 1;
    end;
    request_credit_pulse := false;
    if response_credit_pulse & l2_active then
      l2_response_credits := l2_response_credits + 1;
    end;
    response_credit_pulse := false;

    -- L2 performs one request and answers it on the port next cycle
    undefine next_beat;
    next_beat.valid := false;
    if l2_active & serve > 0 & l2_response_credits > 0 then
      p := l2_request[serve - 1].item;
      r := l2_request[serve - 1].row;
      next_beat.valid := true;
      next_beat.write := program[p].kind = ENG_STORE;
      next_beat.tile := program[p].tile;
      next_beat.row := r;
      if program[p].kind = ENG_STORE then
        memory[row_line(p, r)] := tile_data[program[p].tile][r];
        undefine next_beat.data;
      else
        next_beat.data := memory[row_line(p, r)];
      end;
      l2_response_credits := l2_response_credits - 1;
      undefine l2_request[serve - 1];
      l2_request[serve - 1].valid := false;
      l2_granted := l2_granted + 1;
      request_credit_pulse := true;
    end;

    -- L2 hands out its initial request credits after its hold-off
    if l2_active & !request_credit_pulse then
      if l2_holdoff > 0 then
        l2_holdoff := l2_holdoff - 1;
      elsif l2_granted + l2_occupancy() < L2_SLOTS then
        l2_granted := l2_granted + 1;
        request_credit_pulse := true;
      end;
    end;

    -- cluster: core store writes the L2
    if core_write then
      for q: item_t do
        if program[q].kind = CORE_STORE & !state[q].written
           & state[q].phase = ACCEPTED then
          memory[program[q].line] := program[q].data;
          state[q].written := true;
        end;
      end;
    end;

    if engine_active then
      -- take the beat on the port into the west input register
      written_row := false;

      -- operand stream: row-valid bit or the forward path from the input register
      for q: item_t do
        if program[q].kind = ENG_COMPUTE & state[q].phase = ISSUED & stream_row < ROWS then
          if row_valid[program[q].source][stream_row] then
            assert tile_data[program[q].source][stream_row] = program[q].expect[stream_row]
              "operand row carries the wrong data";
            stream_row := stream_row + 1;
          elsif input_register.valid & !input_register.write
                & input_register.tile = program[q].source & input_register.row = stream_row then
            assert input_register.data = program[q].expect[stream_row]
              "forwarded operand row carries the wrong data";
            stream_row := stream_row + 1;
          end;
          if stream_row = ROWS then
            state[q].phase := FINISHED;
            stream_row := 0;
          end;
        end;
      end;

      -- free at most one response slot a cycle: a write answer, a buffered row, or the input row
      if input_register.valid & input_register.write then
        written_row := true;
        undefine input_register;
        input_register.valid := false;
      end;
      if !bank_busy & !written_row then
        for k := 0 to RSP_SLOTS - 1 do
          if !written_row & response_buffer[k].valid then
            tile_data[response_buffer[k].tile][response_buffer[k].row] := response_buffer[k].data;
            row_valid[response_buffer[k].tile][response_buffer[k].row] := true;
            undefine response_buffer[k];
            response_buffer[k].valid := false;
            written_row := true;
          end;
        end;
      end;
      if input_register.valid then
        if !bank_busy & !written_row then
          tile_data[input_register.tile][input_register.row] := input_register.data;
          row_valid[input_register.tile][input_register.row] := true;
          written_row := true;
        else
          free_slot := false;
          for k := 0 to RSP_SLOTS - 1 do
            if !free_slot & !response_buffer[k].valid then
              response_buffer[k] := input_register;
              free_slot := true;
            end;
          end;
          assert free_slot "response buffer overflow";
        end;
        undefine input_register;
        input_register.valid := false;
      end;

      -- one response slot freed gives one credit pulse
      if written_row then
        response_credit_pulse := true;
      elsif engine_holdoff > 0 then
        engine_holdoff := engine_holdoff - 1;
      elsif response_granted < RSP_SLOTS then
        response_granted := response_granted + 1;
        response_credit_pulse := true;
      end;
    end;

    -- L2 beat reaches the port
    if l2_beat.valid & engine_active then
      -- match the tag against the outstanding rows
      n := ITEMS;
      for q: item_t do
        if state[q].phase = ISSUED & is_lsu(q)
           & (program[q].kind = ENG_STORE) = l2_beat.write & program[q].tile = l2_beat.tile
           & state[q].sent > l2_beat.row & !state[q].answered[l2_beat.row] then
          n := q;
        end;
      end;
      assert n != ITEMS "response matches no outstanding request";
      if !l2_beat.write then
        assert program[n].expect[l2_beat.row] = ANY | l2_beat.data = program[n].expect[l2_beat.row]
          "load reads data other than the latest older store";
      end;
      state[n].answered[l2_beat.row] := true;
      input_register := l2_beat;
    end;
    l2_beat := next_beat;
    if l2_beat.valid & !engine_active & BUG != 5 then
      undefine l2_beat;
      l2_beat.valid := false;
    end;

    if engine_active then
      -- retire drained LOADs once their rows are in the bank, STOREs at the last answer
      for q: item_t do
        if state[q].phase = ISSUED & is_lsu(q) & drained(q) then
          if program[q].kind = ENG_STORE
             | forall rr: row_t do row_valid[program[q].tile][rr] endforall then
            state[q].phase := FINISHED;
          end;
        end;
      end;

      -- LSU: one request a cycle, oldest eligible first
      sent := false;
      if request_credits > 0 then
        for q: item_t do
          if !sent & state[q].phase = ISSUED & is_lsu(q) & state[q].sent < ROWS then
            hold := false;
            for o: item_t do
              if o < q & is_lsu(o) & state[o].phase = ISSUED then
                if program[o].kind = program[q].kind & state[o].sent < ROWS then
                  hold := true;
                end;
                if BUG = 2 then
                  if program[o].kind != program[q].kind then
                    for k: row_t do
                      if state[o].sent > k & !state[o].answered[k] then hold := true; end;
                    end;
                  end;
                elsif (program[q].kind = ENG_STORE | program[o].kind = ENG_STORE) & !drained(o) then
                  hold := true;
                end;
              end;
            end;
            r := state[q].sent;
            if !(BUG = 3 & program[q].kind = ENG_STORE) then
              for w: win_t do
                if state[q].older[w] & window[w].valid & program[window[w].item].line = row_line(q, r) then
                  hold := true;
                end;
              end;
            end;
            if !hold then
              for c: item_t do
                assert !(program[c].kind = CORE_STORE & state[c].phase != FINISHED
                         & c < q & program[c].line = row_line(q, r))
                  "engine request to a line with an older core store pending";
              end;
              free_slot := false;
              for k := 0 to L2_SLOTS - 1 do
                if !free_slot & !l2_request[k].valid then
                  if l2_active then
                    l2_granted := l2_granted - 1;
                    l2_request[k].valid := true;
                    l2_request[k].item := q;
                    l2_request[k].row := r;
                    l2_request[k].pre_reset := false;
                  end;
                  free_slot := true;
                end;
              end;
              assert free_slot "request without a free L2 slot";
              request_credits := request_credits - 1;
              state[q].sent := state[q].sent + 1;
              sent := true;
            end;
          end;
        end;
      end;

      -- scoreboard: issue the queue head
      if queue[0].valid then
        p := queue[0].item;
        hold := false;
        for o: item_t do
          if state[o].phase = ISSUED & program[o].kind != CORE_STORE then
            if program[p].kind = ENG_LOAD
               & (program[o].tile = program[p].tile
                  | program[o].kind = ENG_STORE & program[o].tile = program[p].tile
                  | program[o].kind = ENG_COMPUTE & program[o].source = program[p].tile) then
              hold := true;
            end;
            if program[p].kind = ENG_STORE & program[o].kind != ENG_STORE & program[o].tile = program[p].tile then
              hold := true;
            end;
            if program[p].kind = ENG_COMPUTE & program[o].kind = ENG_COMPUTE then
              hold := true;
            end;
          end;
        end;
        if !hold then
          state[p].phase := ISSUED;
          if is_lsu(p) then
            for w: win_t do
              state[p].older[w] := window[w].valid & older(seq_of(window[w].item), seq_of(p));
            end;
            -- An allocate still in the ingress register lands in the first free entry this cycle.
            if alloc_register.valid & BUG != 7 & older(seq_of(alloc_register.item), seq_of(p)) then
              allocated := false;
              for w: win_t do
                if !allocated & !window[w].valid then
                  state[p].older[w] := true;
                  allocated := true;
                end;
              end;
            end;
          end;
          if program[p].kind = ENG_LOAD then
            for rr: row_t do row_valid[program[p].tile][rr] := false; end;
          end;
          for k := 0 to QUEUE - 2 do queue[k] := queue[k + 1]; end;
          undefine queue[QUEUE - 1];
          queue[QUEUE - 1].valid := false;
        end;
      end;

      -- window takes last cycle's notices
      if alloc_register.valid then
        allocated := false;
        for w: win_t do
          if !allocated & !window[w].valid then
            window[w].valid := true;
            window[w].item := alloc_register.item;
            allocated := true;
          end;
        end;
        assert allocated "allocate notice taken into a full window";
        undefine alloc_register;
        alloc_register.valid := false;
      end;
      if done_register.valid then
        free_entry(done_register.item);
        undefine done_register;
        done_register.valid := false;
      end;
    end;

    -- notice and dispatch links
    for q: item_t do
      if state[q].phase = ACCEPTED & program[q].kind = CORE_STORE then
        state[q].accept_cycle_done := true;
      end;
    end;
    snot_ready := engine_active & window_count() + (alloc_register.valid ? 1 : 0) < WINDOW;
    if present_done then
      first_done := ITEMS;
      for q: item_t do
        if first_done = ITEMS & program[q].kind = CORE_STORE & state[q].phase = ACCEPTED
           & state[q].accept_cycle_done & state[q].written then
          first_done := q;
        end;
      end;
      if first_done != ITEMS & (BUG != 1 | snot_ready) then
        state[first_done].phase := FINISHED;
        if engine_active then
          done_register.valid := true;
          done_register.item := first_done;
        end;
      end;
    end;
    for link := 0 to 1 do
      n := stream_next();
      if n != ITEMS & engine_active then
        if program[n].kind = CORE_STORE then
          if present_alloc & snot_ready & !alloc_register.valid then
            alloc_register.valid := true;
            alloc_register.item := n;
            state[n].phase := ACCEPTED;
            snot_ready := false;
          end;
        elsif window_count() + (alloc_register.valid ? 1 : 0) < WINDOW & !queue[QUEUE - 1].valid then
          enqueue(n);
          state[n].phase := ACCEPTED;
        end;
      end;
    end;

    -- reset counters
    if engine_reset > 0 then
      engine_reset := engine_reset - 1;
      if engine_reset = 0 then engine_holdoff := (BUG = 4 ? 1 : HOLDOFF); end;
    end;
    if l2_reset > 0 then
      l2_reset := l2_reset - 1;
      if l2_reset = 0 then l2_holdoff := (BUG = 4 ? 1 : HOLDOFF); end;
    end;
  end;
end;

rule "finished"
  all_finished()
==>
begin
end;

-- A request answered by the L2 frees its slot before its credit goes out.
invariant "request credits conserved"
  BUG = 5 | (engine_reset = 0 & l2_reset = 0
             -> l2_granted = request_credits + (request_credit_pulse ? 1 : 0));

invariant "response credits conserved"
  engine_reset = 0 & l2_reset = 0
  -> response_granted = l2_response_credits + responses_held() + (l2_beat.valid ? 1 : 0)
                        + (response_credit_pulse ? 1 : 0);

invariant "response credits within the buffer"
  response_granted <= RSP_SLOTS & responses_held() <= RSP_SLOTS;

liveness "the program completes"
  all_finished();
