-- Thrymr-MXD message protocol

-- Selects a broken variant for the script's negative runs, 0 is the design.
--   1 done notices share the allocate link and its ready
--   2 rule 6 as first planned: only unanswered requests of the other kind block
--   3 the ordering check holds engine reads only, not engine writes
--   4 first credit sent at once after own release
--   5 the L2 keeps responses to pre-reset requests
--   6 no replay of pending allocate notices after reset
--   7 pre-reset requests may still be performed after the engine leaves reset
const
  BUG: 0;

  SEQ_MOD: 8;
  SEQ_HALF: 4;
  LINES: 2;
  TILES: 2;
  ROWS: 2;
  WINDOW: 2;
  QUEUE: 3;
  L2_SLOTS: 2;
  RSP_SLOTS: 2;
  RESETS: 1;
  ITEMS: 3;
  FIRST_SEQ: SEQ_MOD - 2;

  INIT: SEQ_MOD;
  ANY: SEQ_MOD + 1;

type
  seq_t: 0..SEQ_MOD-1;
  line_t: 0..LINES-1;
  tile_t: 0..TILES-1;
  row_t: 0..ROWS-1;
  win_t: 0..WINDOW-1;
  qidx_t: 0..QUEUE-1;
  qcount_t: 0..QUEUE;
  token_t: 0..SEQ_MOD+1;
  kind_t: enum { CORE_STORE, ENG_LOAD, ENG_STORE, ENG_BARRIER };

  item_t: record
    live: boolean;
    kind: kind_t;
    accepted: boolean;
    written: boolean;
    tile: tile_t;
    base: line_t;
    stride: 0..1;
    expect: array [row_t] of token_t;
    performed: array [row_t] of boolean;
  end;

  window_entry_t: record
    valid: boolean;
    seq: seq_t;
    line: line_t;
  end;

  queue_entry_t: record
    seq: seq_t;
    issued: boolean;
    older: array [win_t] of boolean;
    sent: 0..ROWS;
    answered: array [row_t] of boolean;
  end;

  request_t: record
    valid: boolean;
    write: boolean;
    tile: tile_t;
    row: row_t;
    line: line_t;
    data: token_t;
    seq: seq_t;
  end;

  response_t: record
    valid: boolean;
    write: boolean;
    tile: tile_t;
    row: row_t;
    data: token_t;
  end;

var
  -- cluster stream
  item: array [seq_t] of item_t;
  next_seq: seq_t;
  created: 0..ITEMS;
  last_writer: array [line_t] of token_t;

  -- engine
  window: array [win_t] of window_entry_t;
  queue: array [qidx_t] of queue_entry_t;
  queue_count: qcount_t;
  request_credits: 0..L2_SLOTS;
  response_count: 0..RSP_SLOTS;
  response_granted: 0..RSP_SLOTS;
  engine_in_reset: boolean;
  engine_holdoff: boolean;

  -- L2
  l2_request: array [0..L2_SLOTS-1] of request_t;
  l2_granted: 0..L2_SLOTS;
  l2_response_credits: 0..RSP_SLOTS;
  l2_in_reset: boolean;
  l2_holdoff: boolean;
  memory: array [line_t] of token_t;

  -- response link
  response_link: array [0..RSP_SLOTS-1] of response_t;

  -- resets
  resets_left: 0..RESETS;
  both_asserted: boolean;

-- serial-number arithmetic
function older(a: seq_t; b: seq_t): boolean;
var d: 0..SEQ_MOD-1;
begin
  d := (b + SEQ_MOD - a) % SEQ_MOD;
  return d >= 1 & d < SEQ_HALF;
end;

function row_line(s: seq_t; r: row_t): line_t;
begin
  return (item[s].base + r * item[s].stride) % LINES;
end;

function is_engine(k: kind_t): boolean;
begin
  return k = ENG_LOAD | k = ENG_STORE | k = ENG_BARRIER;
end;

function window_full(): boolean;
begin
  for w: win_t do
    if !window[w].valid then return false; end;
  end;
  return true;
end;

function stream_head(): token_t;
var s: seq_t;
begin
  for d := SEQ_HALF to 1 by -1 do
    s := (next_seq + SEQ_MOD - d) % SEQ_MOD;
    if item[s].live & !item[s].accepted then return s; end;
  end;
  return INIT;
end;

function request_outstanding(j: qidx_t; r: row_t): boolean;
begin
  return queue[j].sent > r & !queue[j].answered[r];
end;

function entry_drained(j: qidx_t): boolean;
begin
  if queue[j].sent < ROWS then return false; end;
  for r: row_t do
    if !queue[j].answered[r] then return false; end;
  end;
  return true;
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

function responses_in_flight(): 0..RSP_SLOTS;
var n: 0..RSP_SLOTS;
begin
  n := 0;
  for m := 0 to RSP_SLOTS - 1 do
    if response_link[m].valid then n := n + 1; end;
  end;
  return n;
end;

function steady(): boolean;
begin
  return !engine_in_reset & !l2_in_reset;
end;

procedure free_item(s: seq_t);
begin
  undefine item[s];
  item[s].live := false;
end;

procedure remove_entry(j: qidx_t);
begin
  for k := j to QUEUE - 2 do
    queue[k] := queue[k + 1];
  end;
  undefine queue[QUEUE - 1];
  queue_count := queue_count - 1;
end;

procedure free_window(w: win_t);
begin
  undefine window[w];
  window[w].valid := false;
  for j: qidx_t do
    if j < queue_count & queue[j].issued then
      queue[j].older[w] := false;
    end;
  end;
end;

procedure clear_links();
begin
  if BUG != 5 then
    for k := 0 to RSP_SLOTS - 1 do
      undefine response_link[k];
      response_link[k].valid := false;
    end;
  end;
end;

startstate
begin
  for s: seq_t do
    undefine item[s];
    item[s].live := false;
  end;
  next_seq := FIRST_SEQ;
  created := 0;
  for l: line_t do
    last_writer[l] := INIT;
    memory[l] := INIT;
  end;
  for w: win_t do
    undefine window[w];
    window[w].valid := false;
  end;
  undefine queue;
  queue_count := 0;
  request_credits := 0;
  response_count := 0;
  response_granted := 0;
  engine_in_reset := false;
  engine_holdoff := false;
  for k := 0 to L2_SLOTS - 1 do
    undefine l2_request[k];
    l2_request[k].valid := false;
  end;
  l2_granted := 0;
  l2_response_credits := 0;
  l2_in_reset := false;
  l2_holdoff := false;
  for k := 0 to RSP_SLOTS - 1 do
    undefine response_link[k];
    response_link[k].valid := false;
  end;
  resets_left := RESETS;
  both_asserted := false;
end;

-- cluster: new stream items
ruleset kind: kind_t; tile: tile_t; stride: 0..1 do
  rule "cluster creates an item"
    created < ITEMS
    & (kind = CORE_STORE | kind = ENG_BARRIER -> tile = 0)
    & (kind = ENG_BARRIER -> stride = 0)
  ==>
  var n: seq_t;
  begin
    n := next_seq;
    item[n].live := true;
    item[n].kind := kind;
    item[n].accepted := false;
    item[n].written := false;
    if kind = ENG_BARRIER then
      undefine item[n].tile;
      undefine item[n].base;
      undefine item[n].stride;
      undefine item[n].expect;
      undefine item[n].performed;
    elsif kind = CORE_STORE then
      -- a core store names one line, taken from the stride choice
      undefine item[n].tile;
      item[n].base := stride;
      item[n].stride := 0;
      undefine item[n].expect;
      undefine item[n].performed;
    else
      item[n].tile := tile;
      item[n].base := 0;
      item[n].stride := stride;
      for r: row_t do
        item[n].performed[r] := false;
      end;
      undefine item[n].expect;
    end;

    -- expected data in program order
    if kind = ENG_LOAD then
      for r: row_t do
        item[n].expect[r] := last_writer[row_line(n, r)];
      end;
    elsif kind = ENG_STORE then
      for r: row_t do
        last_writer[row_line(n, r)] := n;
      end;
    elsif kind = CORE_STORE then
      last_writer[item[n].base] := n;
      -- A younger core store races older engine traffic on its line, which software orders with a barrier.
      for s: seq_t do
        if item[s].live & s != n & (item[s].kind = ENG_STORE | item[s].kind = ENG_LOAD) then
          for r: row_t do
            if row_line(s, r) = item[n].base & !item[s].performed[r] then
              if item[s].kind = ENG_STORE then
                last_writer[item[n].base] := ANY;
              else
                item[s].expect[r] := ANY;
              end;
            end;
          end;
        end;
      end;
    end;
    next_seq := (n + 1) % SEQ_MOD;
    created := created + 1;
  end;
end;

-- cluster: core store writes its line
ruleset s: seq_t do
  rule "core store writes the L2"
    item[s].live & item[s].kind = CORE_STORE & item[s].accepted & !item[s].written
    & forall t: seq_t do
        !(item[t].live & item[t].kind = CORE_STORE & !item[t].written
          & item[t].base = item[s].base & older(t, s))
      endforall
  ==>
  begin
    memory[item[s].base] := s;
    item[s].written := true;
  end;
end;

-- notice links
rule "allocate notice accepted"
  !engine_in_reset & stream_head() != INIT
  & item[stream_head()].kind = CORE_STORE & !window_full()
==>
var s: seq_t;
    placed: boolean;
begin
  s := stream_head();
  placed := false;
  for w: win_t do
    if !placed & !window[w].valid then
      window[w].valid := true;
      window[w].seq := s;
      window[w].line := item[s].base;
      placed := true;
    end;
  end;
  item[s].accepted := true;
end;

ruleset s: seq_t do
  rule "done notice presented"
    item[s].live & item[s].kind = CORE_STORE & item[s].accepted & item[s].written
    & (BUG = 1 -> !engine_in_reset & !window_full())
  ==>
  var matched: boolean;
  begin
    if !engine_in_reset then
      matched := false;
      for w: win_t do
        if !matched & window[w].valid & window[w].seq = s then
          free_window(w);
          matched := true;
        end;
      end;
      assert matched "done notice matches no window entry";
    end;
    free_item(s);
  end;
end;

-- dispatch link
rule "dispatch entry accepted"
  !engine_in_reset & stream_head() != INIT
  & is_engine(item[stream_head()].kind)
  & !window_full() & queue_count < QUEUE
==>
var s: seq_t;
begin
  s := stream_head();
  queue[queue_count].seq := s;
  queue[queue_count].issued := false;
  undefine queue[queue_count].older;
  queue[queue_count].sent := 0;
  for r: row_t do
    queue[queue_count].answered[r] := false;
  end;
  queue_count := queue_count + 1;
  item[s].accepted := true;
end;

-- scoreboard: in-order issue
ruleset i: qidx_t do
  rule "scoreboard issues"
    !engine_in_reset & i < queue_count & !queue[i].issued
    & (i = 0 | queue[i - 1].issued)
    & item[queue[i].seq].kind != ENG_BARRIER
  ==>
  var s: seq_t;
      t: seq_t;
      blocked: boolean;
  begin
    s := queue[i].seq;
    blocked := false;
    for j: qidx_t do
      if j < i then
        t := queue[j].seq;
        if item[t].kind != ENG_BARRIER & item[t].tile = item[s].tile then
          -- a LOAD writes its tile, a STORE reads it
          if item[t].kind = ENG_LOAD | item[s].kind = ENG_LOAD then
            blocked := true;
          end;
        end;
      end;
    end;
    if !blocked then
      queue[i].issued := true;
      for w: win_t do
        queue[i].older[w] := window[w].valid & older(window[w].seq, s);
      end;
    end;
  end;
end;

rule "barrier acknowledged"
  !engine_in_reset & queue_count > 0 & !queue[0].issued
  & item[queue[0].seq].kind = ENG_BARRIER
==>
var s: seq_t;
begin
  s := queue[0].seq;
  for t: seq_t do
    assert !(item[t].live & is_engine(item[t].kind) & item[t].accepted & older(t, s))
      "barrier acknowledged before an older instruction finished";
  end;
  free_item(s);
  remove_entry(0);
end;

-- LSU: one L2 request
ruleset i: qidx_t do
  rule "LSU sends a request"
    !engine_in_reset & !engine_holdoff & request_credits > 0
    & i < queue_count & queue[i].issued & queue[i].sent < ROWS
  ==>
  var s: seq_t;
      t: seq_t;
      r: row_t;
      l: line_t;
      write: boolean;
      hold: boolean;
      placed: boolean;
  begin
    s := queue[i].seq;
    r := queue[i].sent;
    l := row_line(s, r);
    write := item[s].kind = ENG_STORE;
    hold := false;

    -- sequencers and rule 6
    for j: qidx_t do
      if j < i then
        t := queue[j].seq;
        if item[t].kind = item[s].kind & queue[j].sent < ROWS then
          hold := true;
        end;
        if BUG = 2 then
          if item[t].kind != item[s].kind then
            for k: row_t do
              if request_outstanding(j, k) then hold := true; end;
            end;
          end;
        else
          if (write | item[t].kind = ENG_STORE) & !entry_drained(j) then
            hold := true;
          end;
        end;
      end;
    end;

    -- ordering check against older core stores
    if !(BUG = 3 & write) then
      for w: win_t do
        if queue[i].older[w] & window[w].valid & window[w].line = l then
          hold := true;
        end;
      end;
    end;

    if !hold then
      for t: seq_t do
        assert !(item[t].live & item[t].kind = CORE_STORE & older(t, s) & item[t].base = l)
          "engine request to a line with an older core store pending";
      end;
      for j: qidx_t do
        if j < queue_count & j != i & queue[j].issued
           & (item[queue[j].seq].kind = ENG_STORE) = write
           & item[queue[j].seq].tile = item[s].tile & request_outstanding(j, r) then
          error "two outstanding requests with one tag";
        end;
      end;

      request_credits := request_credits - 1;
      queue[i].sent := queue[i].sent + 1;
      if !l2_in_reset then
        l2_granted := l2_granted - 1;
        placed := false;
        for k := 0 to L2_SLOTS - 1 do
          if !placed & !l2_request[k].valid then
            l2_request[k].valid := true;
            l2_request[k].write := write;
            l2_request[k].tile := item[s].tile;
            l2_request[k].row := r;
            l2_request[k].line := l;
            if write then
              l2_request[k].data := s;
            else
              undefine l2_request[k].data;
            end;
            l2_request[k].seq := s;
            placed := true;
          end;
        end;
        assert placed "request without a free L2 slot";
      end;
    end;
  end;
end;

-- L2: perform one request
ruleset k: 0..L2_SLOTS-1 do
  rule "L2 performs a request"
    !l2_in_reset & l2_request[k].valid & l2_response_credits > 0
  ==>
  var s: seq_t;
      l: line_t;
      data: token_t;
      placed: boolean;
  begin
    s := l2_request[k].seq;
    l := l2_request[k].line;

    -- order of engine traffic at the L2
    if item[s].live & item[s].accepted & is_engine(item[s].kind) then
      for t: seq_t do
        if item[t].live & item[t].accepted & older(t, s)
           & (item[t].kind = ENG_STORE | (l2_request[k].write & item[t].kind = ENG_LOAD)) then
          for r: row_t do
            assert !(row_line(t, r) = l & !item[t].performed[r])
              "L2 performs a request ahead of an older engine request to its line";
          end;
        end;
      end;
      item[s].performed[l2_request[k].row] := true;
    end;

    if l2_request[k].write then
      memory[l] := l2_request[k].data;
      undefine data;
    else
      data := memory[l];
    end;

    placed := false;
    for m := 0 to RSP_SLOTS - 1 do
      if !placed & !response_link[m].valid then
        response_link[m].valid := true;
        response_link[m].write := l2_request[k].write;
        response_link[m].tile := l2_request[k].tile;
        response_link[m].row := l2_request[k].row;
        if l2_request[k].write then
          undefine response_link[m].data;
        else
          response_link[m].data := data;
        end;
        placed := true;
      end;
    end;
    assert placed "response without a response credit slot";
    l2_response_credits := l2_response_credits - 1;
    undefine l2_request[k];
    l2_request[k].valid := false;
  end;
end;

-- L2 in reset: a pre-reset request completes or is dropped
ruleset k: 0..L2_SLOTS-1; perform: boolean do
  rule "L2 in reset retires a request"
    l2_in_reset & l2_request[k].valid
  ==>
  begin
    if perform & l2_request[k].write then
      memory[l2_request[k].line] := l2_request[k].data;
    end;
    undefine l2_request[k];
    l2_request[k].valid := false;
  end;
end;

-- engine: one response
ruleset m: 0..RSP_SLOTS-1 do
  rule "engine takes a response"
    response_link[m].valid & !(BUG = 5 & engine_in_reset)
  ==>
  var found: boolean;
      s: seq_t;
      expect: token_t;
  begin
    if !engine_in_reset then
      found := false;
      for j: qidx_t do
        if !found & j < queue_count & queue[j].issued
           & (item[queue[j].seq].kind = ENG_STORE) = response_link[m].write
           & item[queue[j].seq].tile = response_link[m].tile
           & request_outstanding(j, response_link[m].row) then
          found := true;
          s := queue[j].seq;
          if !response_link[m].write then
            expect := item[s].expect[response_link[m].row];
            assert expect = ANY | expect = response_link[m].data
              "load reads data other than the latest older store";
          end;
          queue[j].answered[response_link[m].row] := true;
          response_granted := response_granted - 1;
          response_count := response_count + 1;
          if entry_drained(j) then
            free_item(s);
            remove_entry(j);
          end;
        end;
      end;
      assert found "response matches no outstanding request";
    end;
    undefine response_link[m];
    response_link[m].valid := false;
  end;
end;

rule "engine frees a response slot"
  !engine_in_reset & response_count > 0
==>
begin
  response_count := response_count - 1;
end;

-- credits
-- A credit pulse that reaches a partner in reset is lost.
rule "L2 sends a request credit"
  !l2_in_reset & !l2_holdoff
  & l2_granted + l2_occupancy() < L2_SLOTS
==>
begin
  l2_granted := l2_granted + 1;
  if !engine_in_reset then
    request_credits := request_credits + 1;
  end;
end;

rule "engine sends a response credit"
  !engine_in_reset & !engine_holdoff
  & response_granted + response_count < RSP_SLOTS
==>
begin
  response_granted := response_granted + 1;
  if !l2_in_reset then
    l2_response_credits := l2_response_credits + 1;
  end;
end;

-- resets
rule "engine reset asserts"
  !engine_in_reset & !l2_in_reset & resets_left > 0
  | l2_in_reset & !engine_in_reset & !both_asserted
==>
begin
  if !l2_in_reset then
    resets_left := resets_left - 1;
  else
    both_asserted := true;
    clear_links();
  end;
  engine_in_reset := true;
  engine_holdoff := false;

  -- lose the instructions, keep pending stores for replay
  for s: seq_t do
    if item[s].live & item[s].accepted then
      if is_engine(item[s].kind) then
        if item[s].kind = ENG_STORE then
          for l: line_t do
            if last_writer[l] = s then last_writer[l] := ANY; end;
          end;
          for t: seq_t do
            if item[t].live & item[t].kind = ENG_LOAD & !item[t].accepted then
              for r: row_t do
                if item[t].expect[r] = s then item[t].expect[r] := ANY; end;
              end;
            end;
          end;
        end;
        free_item(s);
      elsif BUG != 6 then
        item[s].accepted := false;
      end;
    end;
  end;
  for w: win_t do
    undefine window[w];
    window[w].valid := false;
  end;
  undefine queue;
  queue_count := 0;
  request_credits := 0;
  response_count := 0;
  response_granted := 0;
end;

rule "L2 reset asserts"
  !l2_in_reset & !engine_in_reset & resets_left > 0
  | engine_in_reset & !l2_in_reset & !both_asserted
==>
begin
  if !engine_in_reset then
    resets_left := resets_left - 1;
  else
    both_asserted := true;
    clear_links();
  end;
  l2_in_reset := true;
  l2_holdoff := false;
  l2_granted := 0;
  l2_response_credits := 0;
end;

-- The L2 performs or drops every pre-reset request before the engine leaves reset, or a late write would land after younger stores.
rule "engine reset releases"
  engine_in_reset & both_asserted & (l2_occupancy() = 0 | BUG = 7)
==>
begin
  engine_in_reset := false;
  engine_holdoff := true;
  if !l2_in_reset then both_asserted := false; end;
end;

rule "L2 reset releases"
  l2_in_reset & both_asserted
  & forall k: 0..L2_SLOTS-1 do !l2_request[k].valid endforall
==>
begin
  l2_in_reset := false;
  l2_holdoff := true;
  if !engine_in_reset then both_asserted := false; end;
end;

-- The hold-off of four cycles outlasts the partners' release skew of three, which is taken here as the partner being out of reset.
rule "engine hold-off ends"
  engine_holdoff & (!l2_in_reset | BUG = 4)
==>
begin
  engine_holdoff := false;
end;

rule "L2 hold-off ends"
  l2_holdoff & (!engine_in_reset | BUG = 4)
==>
begin
  l2_holdoff := false;
end;

-- credits
invariant "request credits conserved"
  steady() -> l2_granted = request_credits;

invariant "response credits conserved"
  steady() -> response_granted = l2_response_credits
                + responses_in_flight();

invariant "response buffer within its size"
  response_count + response_granted <= RSP_SLOTS;

-- end of the stream
rule "stream finished"
  created = ITEMS & steady() & forall s: seq_t do !item[s].live endforall
==>
begin
end;

liveness "the stream can finish"
  created = ITEMS & forall s: seq_t do !item[s].live endforall;
