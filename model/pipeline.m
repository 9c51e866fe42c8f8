-- sizes
const
  GROUP_COUNT: 2;
  BANKS_PER_GROUP: 1;
  BANK_COUNT: GROUP_COUNT * BANKS_PER_GROUP;
  TAG_COUNT: 4;
  STAGING_DEPTH: 2;
  QUEUE_DEPTH: 1;
  HEAD_COUNT: 2;
  WRITE_DEPTH: 2;
  LATENCY_MAX: 1;
  RING_GROUPS: 1;
  GROUP_MODULUS: 2;
  READ_STAMP_MODULUS: TAG_COUNT + 1;
  WRITE_STAMP_MODULUS: WRITE_DEPTH + 1;

  -- host traffic
  WRITES: 1;
  NAKS: 0;

  -- due times in clk_fr cycles after the current cycle
  DUE_LATE: 3;
  DUE_ARRIVAL: 7;
  TABLE_CYCLES: 6;

  -- edges without a step while nothing outside holds the pipeline
  STUCK_LIMIT: 4;

type
  group_t: 0..GROUP_COUNT-1;
  bank_t: 0..BANK_COUNT-1;
  bank_choice_t: 0..BANK_COUNT;
  read_choice_t: 0..2*BANK_COUNT;
  staging_index_t: 0..STAGING_DEPTH;
  bank_index_t: 0..BANKS_PER_GROUP-1;
  tag_t: scalarset(TAG_COUNT);
  head_t: 0..HEAD_COUNT-1;
  head_choice_t: 0..HEAD_COUNT;
  value_t: 0..1;
  cycle_t: 0..3;
  due_t: DUE_LATE..DUE_ARRIVAL+LATENCY_MAX;
  offset_t: 0..TABLE_CYCLES-1;
  word_t: 0..1;
  window_t: 0..4;
  read_stamp_t: 0..READ_STAMP_MODULUS-1;
  write_stamp_t: 0..WRITE_STAMP_MODULUS-1;
  group_seq_t: 0..GROUP_MODULUS-1;
  ring_count_t: 0..RING_GROUPS;
  ring_slot_t: 0..RING_GROUPS-1;

  tag_state_t: enum { FREE, WAITING, PLACED };
  replay_mode_t: enum { NORMAL, PENDING, REWIND };
  group_kind_t: enum { EMPTY, SEQUENCED, REPLAYED };

  buffered_write_t: record
    bank: bank_t;
    value: value_t;
    stamp: read_stamp_t;
  end;

var
  -- frame_time[1:0] of the current clk_fr cycle
  cycle: cycle_t;

  -- read entries
  tag_state: array [tag_t] of tag_state_t;
  tag_bank: array [tag_t] of bank_t;
  due: array [tag_t] of due_t;
  read_stamp: array [tag_t] of write_stamp_t;
  arrival: array [tag_t] of read_stamp_t;

  -- scheduler tables
  -- a staging entry without a tag has been taken and waits for the front to pass it
  staging: array [group_t] of array [0..STAGING_DEPTH-1] of tag_t;
  staging_count: array [group_t] of 0..STAGING_DEPTH;
  queue: array [bank_t] of array [0..QUEUE_DEPTH-1] of tag_t;
  queue_count: array [bank_t] of 0..QUEUE_DEPTH;
  head: array [bank_t] of array [head_t] of tag_t;
  head_fresh: array [bank_t] of array [head_t] of boolean;
  -- a read taken from staging at a clk_q edge counts as staged up to the next clk_fr edge
  leaving: array [bank_t] of boolean;
  loading: array [group_t] of tag_t;
  loading_read: array [group_t] of boolean;
  yielded: array [group_t] of boolean;
  rd_arrived: array [bank_t] of read_stamp_t;
  rd_issued: array [bank_t] of read_stamp_t;

  -- bank store
  write_buffer: array [group_t] of array [0..WRITE_DEPTH-1] of buffered_write_t;
  write_count: array [group_t] of 0..WRITE_DEPTH;
  wr_arrived: array [bank_t] of write_stamp_t;
  wr_done: array [bank_t] of write_stamp_t;
  memory: array [bank_t] of value_t;
  reading: array [group_t] of tag_t;

  -- response builder: reserved word-times of the next cycles
  reserved: array [offset_t] of array [word_t] of tag_t;
  current_kind: group_kind_t;

  -- replay ring
  next_seq: group_seq_t;
  base_seq: group_seq_t;
  unacked: ring_count_t;
  in_progress: boolean;
  ring: array [ring_slot_t] of group_seq_t;
  mode: replay_mode_t;
  res_stop: boolean;
  stall_next: boolean;
  rewind_from: group_seq_t;
  rewind_pointer: group_seq_t;
  pending_groups: 0..2;
  holdoff: boolean;
  holdoff_seq: group_seq_t;

  -- reference
  shadow: array [bank_t] of value_t;
  expect_value: array [tag_t] of value_t;
  lone_tag: tag_t;
  stuck_edges: 0..STUCK_LIMIT;

function group_of(b: bank_t): group_t;
begin
  return b / BANKS_PER_GROUP;
end;

function age(t: tag_t): read_stamp_t;
var b: bank_t;
begin
  b := tag_bank[t];
  return (arrival[t] + READ_STAMP_MODULUS - rd_issued[b]) % READ_STAMP_MODULUS;
end;

function tag_available(): boolean;
begin
  return exists t: tag_t do tag_state[t] = FREE end;
end;

function idle(): boolean;
begin
  for t: tag_t do
    if tag_state[t] != FREE then
      return false;
    end;
  end;
  for g: group_t do
    if write_count[g] > 0 then
      return false;
    end;
  end;
  return true;
end;

-- oldest head of a bank, or HEAD_COUNT
function oldest_head(b: bank_t): head_choice_t;
var best: head_choice_t;
begin
  best := HEAD_COUNT;
  for h: head_t do
    if !isundefined(head[b][h]) then
      if best = HEAD_COUNT then
        best := h;
      elsif age(head[b][h]) < age(head[b][best]) then
        best := h;
      end;
    end;
  end;
  return best;
end;

function empty_head(b: bank_t): head_choice_t;
begin
  for h: head_t do
    if isundefined(head[b][h]) then
      return h;
    end;
  end;
  return HEAD_COUNT;
end;

function ready_head(t: tag_t): boolean;
var b: bank_t;
begin
  b := tag_bank[t];
  return exists h: head_t do
    !isundefined(head[b][h]) & !head_fresh[b][h] & head[b][h] = t
  end;
end;

-- a refill of the bank read from the tag macro, due in a head at the next clk_q edge
function landing(b: bank_t): boolean;
begin
  if isundefined(loading[group_of(b)]) then
    return false;
  end;
  return tag_bank[loading[group_of(b)]] = b;
end;

-- at a clk_q edge, a fresh head holds a read of the frame before, which the design
-- keeps in a hold register until this edge
function held(b: bank_t): boolean;
begin
  return exists h: head_t do head_fresh[b][h] end;
end;

-- heads in use and a refill landing
function ahead_in_heads(b: bank_t): 0..HEAD_COUNT+1;
var count: 0..HEAD_COUNT+1;
begin
  count := 0;
  for h: head_t do
    if !isundefined(head[b][h]) then
      count := count + 1;
    end;
  end;
  if landing(b) then
    count := count + 1;
  end;
  return count;
end;

function oldest_staged(b: bank_t): staging_index_t;
var g: group_t;
begin
  g := group_of(b);
  for i: 0..STAGING_DEPTH-1 do
    if i < staging_count[g] then
      if !isundefined(staging[g][i]) then
        if tag_bank[staging[g][i]] = b then
          return i;
        end;
      end;
    end;
  end;
  return STAGING_DEPTH;
end;

-- reads of a bank queued behind its heads or on their way to one
function behind_heads(b: bank_t): 0..STAGING_DEPTH+QUEUE_DEPTH+2;
var count: 0..STAGING_DEPTH+QUEUE_DEPTH+2;
begin
  count := queue_count[b];
  for i: 0..STAGING_DEPTH-1 do
    if i < staging_count[group_of(b)] then
      if !isundefined(staging[group_of(b)][i]) then
        if tag_bank[staging[group_of(b)][i]] = b then
          count := count + 1;
        end;
      end;
    end;
  end;
  if leaving[b] then
    count := count + 1;
  end;
  if landing(b) then
    count := count + 1;
  end;
  return count;
end;

-- buffered writes of a group that rd_issued allows
function writable(g: group_t; i: 0..WRITE_DEPTH-1): boolean;
var b: bank_t;
begin
  if i >= write_count[g] then
    return false;
  end;
  b := write_buffer[g][i].bank;
  for j: 0..WRITE_DEPTH-1 do
    if j < i then
      if write_buffer[g][j].bank = b then
        return false;
      end;
    end;
  end;
  return rd_issued[b] = write_buffer[g][i].stamp;
end;

function backlog(g: group_t): boolean;
var count: 0..WRITE_DEPTH;
begin
  count := 0;
  for i: 0..WRITE_DEPTH-1 do
    if writable(g, i) then
      count := count + 1;
    end;
  end;
  return count >= 2;
end;

function window_offset(w: window_t): offset_t;
begin
  return 4 + w / 2;
end;

function window_word(w: window_t): word_t;
begin
  return w % 2;
end;

procedure release_tag(t: tag_t);
begin
  tag_state[t] := FREE;
  undefine tag_bank[t];
  undefine due[t];
  undefine read_stamp[t];
  undefine arrival[t];
  undefine expect_value[t];
  if !isundefined(lone_tag) then
    if lone_tag = t then
      undefine lone_tag;
    end;
  end;
end;

-- upstream group start
procedure send_new(has_lines: boolean);
begin
  if has_lines then
    assert unacked < RING_GROUPS "ring overwrites an unacknowledged group";
    ring[next_seq % RING_GROUPS] := next_seq;
    next_seq := (next_seq + 1) % GROUP_MODULUS;
    unacked := unacked + 1;
    in_progress := true;
    current_kind := SEQUENCED;
  else
    current_kind := EMPTY;
  end;
end;

procedure send_replay(has_lines: boolean);
begin
  assert !has_lines "a rewind drops a reserved line";
  assert ring[rewind_pointer % RING_GROUPS] = rewind_pointer "replay of an overwritten group";
  current_kind := REPLAYED;
  rewind_pointer := (rewind_pointer + 1) % GROUP_MODULUS;
  if rewind_pointer = next_seq then
    mode := NORMAL;
    undefine rewind_from;
    undefine rewind_pointer;
    pending_groups := 0;
  end;
end;

-- the design compares stamps with counters only for equality, so every
-- stamp is kept relative to rd_issued and wr_done to merge equivalent states
procedure rebase();
var
  read_shift: read_stamp_t;
  write_shift: write_stamp_t;
begin
  for b: bank_t do
    read_shift := rd_issued[b];
    write_shift := wr_done[b];
    rd_arrived[b] := (rd_arrived[b] + READ_STAMP_MODULUS - read_shift) % READ_STAMP_MODULUS;
    rd_issued[b] := 0;
    wr_arrived[b] := (wr_arrived[b] + WRITE_STAMP_MODULUS - write_shift) % WRITE_STAMP_MODULUS;
    wr_done[b] := 0;
    for t: tag_t do
      if tag_state[t] = WAITING then
        if tag_bank[t] = b then
          arrival[t] := (arrival[t] + READ_STAMP_MODULUS - read_shift) % READ_STAMP_MODULUS;
          read_stamp[t] := (read_stamp[t] + WRITE_STAMP_MODULUS - write_shift) % WRITE_STAMP_MODULUS;
        end;
      end;
    end;
    for i: 0..WRITE_DEPTH-1 do
      if i < write_count[group_of(b)] then
        if write_buffer[group_of(b)][i].bank = b then
          write_buffer[group_of(b)][i].stamp :=
            (write_buffer[group_of(b)][i].stamp + READ_STAMP_MODULUS - read_shift) % READ_STAMP_MODULUS;
        end;
      end;
    end;
  end;
end;

-- line values matter only relative to the SRAM, so each bank is kept
-- with a zero in its SRAM line
procedure flip_values();
begin
  for b: bank_t do
    if memory[b] = 1 then
      memory[b] := 0;
      shadow[b] := 1 - shadow[b];
      for t: tag_t do
        if !isundefined(expect_value[t]) then
          if tag_bank[t] = b then
            expect_value[t] := 1 - expect_value[t];
          end;
        end;
      end;
      for i: 0..WRITE_DEPTH-1 do
        if i < write_count[group_of(b)] then
          if write_buffer[group_of(b)][i].bank = b then
            write_buffer[group_of(b)][i].value := 1 - write_buffer[group_of(b)][i].value;
          end;
        end;
      end;
    end;
  end;
end;

-- a shift by the ring size keeps every ring slot, so base_seq stays below it
procedure shift_sequence();
begin
  if base_seq >= RING_GROUPS then
    base_seq := base_seq - RING_GROUPS;
    next_seq := (next_seq + GROUP_MODULUS - RING_GROUPS) % GROUP_MODULUS;
    for i: ring_slot_t do
      if !isundefined(ring[i]) then
        ring[i] := (ring[i] + GROUP_MODULUS - RING_GROUPS) % GROUP_MODULUS;
      end;
    end;
    if !isundefined(rewind_from) then
      rewind_from := (rewind_from + GROUP_MODULUS - RING_GROUPS) % GROUP_MODULUS;
    end;
    if !isundefined(rewind_pointer) then
      rewind_pointer := (rewind_pointer + GROUP_MODULUS - RING_GROUPS) % GROUP_MODULUS;
    end;
    if !isundefined(holdoff_seq) then
      holdoff_seq := (holdoff_seq + GROUP_MODULUS - RING_GROUPS) % GROUP_MODULUS;
    end;
  end;
end;

-- one clk_fr edge
procedure step(read_bank: bank_choice_t; slow: boolean; write_bank: bank_choice_t;
               prefer: bank_index_t);
var
  next: cycle_t;
  clk_q_edge: boolean;
  boundary: boolean;
  stopped: boolean;
  stall: boolean;
  moved: boolean;
  unacked_before: ring_count_t;
  later_groups: ring_count_t;
  new_group: boolean;
  write_pick: array [group_t] of 0..WRITE_DEPTH;
  candidate: array [group_t] of tag_t;
  eligible: array [group_t] of boolean;
  issue: array [group_t] of boolean;
  issue_bank: array [group_t] of bank_t;
  place: array [group_t] of window_t;
  serve: array [group_t] of staging_index_t;
  serve_store: array [group_t] of boolean;
  front_taken: array [group_t] of boolean;
  held_before: array [bank_t] of boolean;
  loaded: boolean;
  issuing: boolean;
  drain: boolean;
  ring_full: boolean;
  taken: array [window_t] of boolean;
  order: array [0..GROUP_COUNT-1] of group_t;
  bypass: head_choice_t;
  tag: tag_t;
  found: boolean;
  b: bank_t;
  g: group_t;
  h: head_choice_t;
  w: window_t;
  due_window: window_t;
  has_lines: boolean;
  reserved_ahead: boolean;
  last_window: window_t;
  yield_now: boolean;
  swap: group_t;
begin
  next := (cycle + 1) % 4;
  clk_q_edge := next % 2 = 0;
  boundary := next = 0;
  stopped := res_stop;
  stall := stall_next;
  stall_next := false;
  moved := stopped | (stall & clk_q_edge);
  unacked_before := unacked;

  -- due times count down
  for t: tag_t do
    if tag_state[t] = WAITING then
      if due[t] > DUE_LATE then
        due[t] := due[t] - 1;
        moved := true;
      end;
    end;
  end;

  -- anything else in flight makes the lone read contend
  if !isundefined(lone_tag) then
    if read_bank != BANK_COUNT | write_bank != BANK_COUNT | stall | mode != NORMAL then
      undefine lone_tag;
    end;
  end;

  -- reserved word-times move one cycle on
  for d: offset_t do
    for x: word_t do
      if d + 1 < TABLE_CYCLES then
        if isundefined(reserved[d + 1][x]) then
          undefine reserved[d][x];
        else
          reserved[d][x] := reserved[d + 1][x];
          moved := true;
        end;
      else
        undefine reserved[d][x];
      end;
    end;
  end;

  -- bank store: write slot, or a read slot its group left free
  for gg: group_t do
    write_pick[gg] := WRITE_DEPTH;
    if clk_q_edge | isundefined(reading[gg]) then
      for i: 0..WRITE_DEPTH-1 do
        if write_pick[gg] = WRITE_DEPTH & writable(gg, i) then
          write_pick[gg] := i;
        end;
      end;
    end;
  end;

  -- data SRAM read slot
  if !clk_q_edge then
    for gg: group_t do
      if !isundefined(reading[gg]) then
        assert write_pick[gg] = WRITE_DEPTH "write and read share a data SRAM slot";
        tag := reading[gg];
        assert memory[tag_bank[tag]] = expect_value[tag] "read returned stale or future data";
        undefine expect_value[tag];
        undefine tag_bank[tag];
        undefine reading[gg];
      end;
    end;
  end;

  -- head bypass decision on pre-edge heads
  -- a bank takes one read per clk_q edge, so a read after a held one of its bank is staged
  bypass := HEAD_COUNT;
  if read_bank != BANK_COUNT then
    b := read_bank;
    if !(clk_q_edge & held(b)) then
      if behind_heads(b) = 0 then
        bypass := empty_head(b);
      end;
    end;
  end;
  for bb: bank_t do
    held_before[bb] := clk_q_edge & held(bb);
    leaving[bb] := false;
  end;

  -- scheduler issue at a clk_q edge
  for gg: group_t do
    undefine candidate[gg];
    undefine issue_bank[gg];
    eligible[gg] := false;
    issue[gg] := false;
    undefine place[gg];
    serve[gg] := STAGING_DEPTH;
    serve_store[gg] := false;
    front_taken[gg] := staging_count[gg] > 0 & isundefined(staging[gg][0]);
  end;
  ring_full := false;
  if clk_q_edge then
    for gg: group_t do
      yield_now := backlog(gg) & !yielded[gg];
      yielded[gg] := yield_now;
      for k: bank_index_t do
        b := gg * BANKS_PER_GROUP + (k + prefer) % BANKS_PER_GROUP;
        h := oldest_head(b);
        if !eligible[gg] & h != HEAD_COUNT then
          tag := head[b][h];
          if !head_fresh[b][h]
             & wr_done[b] = read_stamp[tag]
             & due[tag] <= 5
             & !stall & !stopped & !yield_now then
            candidate[gg] := tag;
            eligible[gg] := true;
          end;
        end;
      end;
    end;

    -- ring rule for a group that holds no reservation yet
    later_groups := 0;
    if next = 0 then
      new_group := true;
      for d: 0..3 do
        for x: word_t do
          if !isundefined(reserved[d][x]) then
            later_groups := 1;
          end;
        end;
      end;
    else
      new_group := isundefined(reserved[2][0]) & isundefined(reserved[2][1])
                   & isundefined(reserved[3][0]) & isundefined(reserved[3][1]);
    end;
    ring_full := new_group & unacked_before + later_groups >= RING_GROUPS;
    if ring_full then
      for gg: group_t do
        if eligible[gg] then
          moved := true;
          if !isundefined(lone_tag) then
            if lone_tag = candidate[gg] then
              undefine lone_tag;
            end;
          end;
          eligible[gg] := false;
        end;
      end;
    end;

    -- placement in due order, ties to the lower group
    for gg: group_t do
      order[gg] := gg;
    end;
    for i: group_t do
      for j: group_t do
        if i < j then
          if eligible[order[j]] then
            if !eligible[order[i]]
               | due[candidate[order[j]]] < due[candidate[order[i]]]
               | (due[candidate[order[j]]] = due[candidate[order[i]]] & order[j] < order[i]) then
              swap := order[i];
              order[i] := order[j];
              order[j] := swap;
            end;
          end;
        end;
      end;
    end;
    if next = 2 then
      last_window := 2;
    else
      last_window := 3;
    end;
    for x: window_t do
      taken[x] := x > last_window;
    end;
    for i: group_t do
      g := order[i];
      if eligible[g] then
        tag := candidate[g];
        w := 4;
        for x: window_t do
          if w = 4 & !taken[x] then
            w := x;
          end;
        end;
        if due[tag] >= 4 then
          due_window := 2 * (due[tag] - 4);
          if !taken[due_window] then w := due_window; end;
        end;
        if w != 4 then
          taken[w] := true;
          issue[g] := true;
          issue_bank[g] := tag_bank[tag];
          place[g] := w;
        end;
      end;
    end;

    -- due time rule
    -- the oldest read of a bank, with its writes done and due in reach, must be in a ready head
    if !stall & !stopped & !ring_full then
      for t: tag_t do
        if tag_state[t] = WAITING then
          if arrival[t] = rd_issued[tag_bank[t]]
             & wr_done[tag_bank[t]] = read_stamp[t]
             & due[t] <= 5 then
            assert ready_head(t) "read not a candidate at the edge of its due time";
          end;
        end;
      end;
    end;

    -- staging FIFO serve
    -- an issuing bank left without a head takes its oldest staged read, otherwise the front
    -- goes to a free head of its bank or, with two reads of the bank ahead, to the tag macro
    for gg: group_t do
      if issue[gg] then
        b := issue_bank[gg];
        if queue_count[b] = 0 & !landing(b) & ahead_in_heads(b) = 1 & !held(b) then
          serve[gg] := oldest_staged(b);
        end;
      end;
      if serve[gg] = STAGING_DEPTH & staging_count[gg] > 0 & !front_taken[gg] then
        b := tag_bank[staging[gg][0]];
        if !held(b) then
          issuing := false;
          if issue[gg] then
            issuing := issue_bank[gg] = b;
          end;
          drain := queue_count[b] > 0 | (!issuing & ahead_in_heads(b) >= HEAD_COUNT);
          if drain then
            if queue_count[b] < QUEUE_DEPTH then
              serve[gg] := 0;
              serve_store[gg] := true;
            end;
          elsif !landing(b) then
            serve[gg] := 0;
          end;
        end;
      end;
    end;
  end;

  -- apply writes
  for gg: group_t do
    if write_pick[gg] != WRITE_DEPTH then
      b := write_buffer[gg][write_pick[gg]].bank;
      memory[b] := write_buffer[gg][write_pick[gg]].value;
      wr_done[b] := (wr_done[b] + 1) % WRITE_STAMP_MODULUS;
      for i: 0..WRITE_DEPTH-1 do
        if i >= write_pick[gg] then
          if i + 1 < write_count[gg] then
            write_buffer[gg][i] := write_buffer[gg][i + 1];
          else
            undefine write_buffer[gg][i];
          end;
        end;
      end;
      write_count[gg] := write_count[gg] - 1;
      moved := true;
    end;
  end;

  -- apply issues
  for gg: group_t do
    if issue[gg] then
      tag := candidate[gg];
      b := tag_bank[tag];
      assert arrival[tag] = rd_issued[b] "read overtook an earlier read of its bank";
      if !isundefined(lone_tag) then
        if lone_tag = tag then
          assert due[tag] >= 4 & place[gg] = 2 * (due[tag] - 4) "lone read missed its due word-time";
        end;
      end;
      for hh: head_t do
        if !isundefined(head[b][hh]) then
          if head[b][hh] = tag then
            undefine head[b][hh];
            head_fresh[b][hh] := false;
          end;
        end;
      end;
      rd_issued[b] := (rd_issued[b] + 1) % READ_STAMP_MODULUS;
      reading[gg] := tag;
      moved := true;
      reserved[window_offset(place[gg])][window_word(place[gg])] := tag;
      tag_state[tag] := PLACED;
      undefine due[tag];
      undefine read_stamp[tag];
      undefine arrival[tag];
    end;
  end;

  -- a lone read must not wait past its due word-time
  if clk_q_edge & !isundefined(lone_tag) then
    if tag_state[lone_tag] = WAITING then
      assert due[lone_tag] > 5 "lone read missed its due word-time";
    end;
  end;

  -- heads loaded at the previous edge may now issue
  for bb: bank_t do
    for hh: head_t do
      head_fresh[bb][hh] := false;
    end;
  end;

  -- tag macro read slot and refill landing
  for gg: group_t do
    if !isundefined(loading[gg]) then
      moved := true;
      if loading_read[gg] then
        tag := loading[gg];
        b := tag_bank[tag];
        h := empty_head(b);
        assert h != HEAD_COUNT "refill lands on full heads";
        head[b][h] := tag;
        head_fresh[b][h] := true;
        undefine loading[gg];
        loading_read[gg] := false;
      else
        loading_read[gg] := true;
      end;
    end;
  end;

  -- refill for the bank that issues: address at the clk_q edge, head two cycles later
  for gg: group_t do
    if issue[gg] then
      b := issue_bank[gg];
      if queue_count[b] > 0 then
        loading[gg] := queue[b][0];
        for i: 0..QUEUE_DEPTH-1 do
          if i + 1 < queue_count[b] then
            queue[b][i] := queue[b][i + 1];
          else
            undefine queue[b][i];
          end;
        end;
        queue_count[b] := queue_count[b] - 1;
      end;
    end;
  end;

  -- serve, leaving the entry marked until the front passes it
  for gg: group_t do
    if serve[gg] != STAGING_DEPTH then
      tag := staging[gg][serve[gg]];
      b := tag_bank[tag];
      undefine staging[gg][serve[gg]];
      leaving[b] := true;
      moved := true;
      if serve_store[gg] then
        assert queue_count[b] < QUEUE_DEPTH "bank queue overflow";
        queue[b][queue_count[b]] := tag;
        queue_count[b] := queue_count[b] + 1;
      else
        h := empty_head(b);
        assert h != HEAD_COUNT "staged read finds full heads";
        head[b][h] := tag;
        head_fresh[b][h] := true;
      end;
    end;
  end;

  -- the front passes a taken entry, one per clk_fr edge, and its read credit returns
  for gg: group_t do
    if front_taken[gg] then
      for i: 0..STAGING_DEPTH-1 do
        if i + 1 < staging_count[gg] & !isundefined(staging[gg][i + 1]) then
          staging[gg][i] := staging[gg][i + 1];
        else
          undefine staging[gg][i];
        end;
      end;
      staging_count[gg] := staging_count[gg] - 1;
      moved := true;
    end;
  end;

  -- arriving read
  if read_bank != BANK_COUNT then
    b := read_bank;
    g := group_of(b);
    found := false;
    for t: tag_t do
      if !found & tag_state[t] = FREE then
        tag := t;
        found := true;
      end;
    end;
    assert found "no free tag";
    if idle() & !slow & write_bank = BANK_COUNT & mode = NORMAL & unacked < RING_GROUPS then
      lone_tag := tag;
    end;
    tag_state[tag] := WAITING;
    tag_bank[tag] := b;
    if slow then
      due[tag] := DUE_ARRIVAL + LATENCY_MAX;
    else
      due[tag] := DUE_ARRIVAL;
    end;
    read_stamp[tag] := wr_arrived[b];
    arrival[tag] := rd_arrived[b];
    expect_value[tag] := shadow[b];
    rd_arrived[b] := (rd_arrived[b] + 1) % READ_STAMP_MODULUS;
    if bypass != HEAD_COUNT then
      h := empty_head(b);
      assert h != HEAD_COUNT "straight read finds full heads";
      head[b][h] := tag;
      head_fresh[b][h] := true;
    else
      assert staging_count[g] < STAGING_DEPTH "read beyond its credits";
      staging[g][staging_count[g]] := tag;
      staging_count[g] := staging_count[g] + 1;
    end;
  end;

  -- the heads of a bank take one read per clk_q edge, a held one included
  if clk_q_edge then
    for bb: bank_t do
      loaded := held_before[bb];
      for hh: head_t do
        if head_fresh[bb][hh] then
          assert !loaded "bank heads take two reads at one clk_q edge";
          loaded := true;
        end;
      end;
    end;
  end;

  -- arriving write, after the read of the same frame
  if write_bank != BANK_COUNT then
    b := write_bank;
    g := group_of(b);
    assert write_count[g] < WRITE_DEPTH "write beyond its credits";
    shadow[b] := 1 - shadow[b];
    write_buffer[g][write_count[g]].bank := b;
    write_buffer[g][write_count[g]].value := shadow[b];
    write_buffer[g][write_count[g]].stamp := rd_arrived[b];
    write_count[g] := write_count[g] + 1;
    wr_arrived[b] := (wr_arrived[b] + 1) % WRITE_STAMP_MODULUS;
  end;

  -- upstream multiplexer at a group boundary
  -- the rewind waits for reservations made at this same edge too, and
  -- starts at the oldest group still unacknowledged, since an ack after
  -- the nak frees the slot of the named group
  if boundary then
    in_progress := false;
    has_lines := false;
    reserved_ahead := false;
    for d: offset_t do
      for x: word_t do
        if !isundefined(reserved[d][x]) then
          reserved_ahead := true;
          if d <= 3 then
            has_lines := true;
          end;
        end;
      end;
    end;
    switch mode
    case NORMAL:
      send_new(has_lines);
    case PENDING:
      if reserved_ahead then
        assert pending_groups < 2 "rewind starts more than two groups after the nak";
        pending_groups := pending_groups + 1;
        send_new(has_lines);
      elsif unacked = 0 then
        mode := NORMAL;
        undefine rewind_from;
        pending_groups := 0;
        send_new(has_lines);
      else
        mode := REWIND;
        rewind_pointer := base_seq;
        holdoff := true;
        holdoff_seq := base_seq;
        send_replay(has_lines);
      end;
    case REWIND:
      send_replay(has_lines);
    end;
  end;

  -- word-times of this cycle leave
  for x: word_t do
    if !isundefined(reserved[0][x]) then
      tag := reserved[0][x];
      assert current_kind = SEQUENCED "reserved line outside a new sequenced group";
      assert !(next = 3 & x = 1) "line in the control word-time";
      assert tag_state[tag] = PLACED "line for a tag that is not placed";
      release_tag(tag);
      undefine reserved[0][x];
      moved := true;
    end;
  end;

  if idle() | moved | (read_bank != BANK_COUNT & bypass != HEAD_COUNT) then
    stuck_edges := 0;
  else
    assert stuck_edges + 1 < STUCK_LIMIT "no step for STUCK_LIMIT edges: deadlock";
    stuck_edges := stuck_edges + 1;
  end;

  res_stop := mode != NORMAL;
  cycle := next;
  rebase();
  flip_values();
  shift_sequence();
end;

-- read choice: 0 none, 2b+1 bank b, 2b+2 bank b at LATENCY_MAX
function input_legal(read: read_choice_t; write_bank: bank_choice_t): boolean;
begin
  if read > 0 then
    if staging_count[group_of((read - 1) / 2)] >= STAGING_DEPTH | !tag_available() then
      return false;
    end;
    if LATENCY_MAX = 0 & read % 2 = 0 then
      return false;
    end;
  end;
  if write_bank != BANK_COUNT then
    if WRITES = 0 | write_count[group_of(write_bank)] >= WRITE_DEPTH then
      return false;
    end;
  end;
  return true;
end;

-- complete groups the host may ack
function ack_limit(): ring_count_t;
begin
  if in_progress then
    return unacked - 1;
  else
    return unacked;
  end;
end;

startstate "reset"
begin
  cycle := 3;
  for t: tag_t do
    tag_state[t] := FREE;
  end;
  undefine tag_bank;
  undefine due;
  undefine read_stamp;
  undefine arrival;
  undefine expect_value;
  undefine lone_tag;
  stuck_edges := 0;
  undefine staging;
  undefine queue;
  undefine head;
  undefine loading;
  undefine write_buffer;
  undefine reading;
  undefine reserved;
  undefine ring;
  for g: group_t do
    staging_count[g] := 0;
    loading_read[g] := false;
    yielded[g] := false;
    write_count[g] := 0;
  end;
  for b: bank_t do
    queue_count[b] := 0;
    for h: head_t do
      head_fresh[b][h] := false;
    end;
    leaving[b] := false;
    rd_arrived[b] := 0;
    rd_issued[b] := 0;
    wr_arrived[b] := 0;
    wr_done[b] := 0;
    memory[b] := 0;
    shadow[b] := 0;
  end;
  current_kind := EMPTY;
  next_seq := 0;
  base_seq := 0;
  unacked := 0;
  in_progress := false;
  mode := NORMAL;
  res_stop := false;
  stall_next := false;
  undefine rewind_from;
  undefine rewind_pointer;
  pending_groups := 0;
  holdoff := false;
  undefine holdoff_seq;
end;

ruleset read: read_choice_t; write_bank: bank_choice_t; prefer: bank_index_t do
  rule "clk_fr edge"
    input_legal(read, write_bank)
  ==>
  begin
    if read = 0 then
      step(BANK_COUNT, false, write_bank, prefer);
    else
      step((read - 1) / 2, read % 2 = 0, write_bank, prefer);
    end;
  end;
end;

-- frame receiver: the ack and nak fields of a good frame
ruleset k: 1..RING_GROUPS do
  rule "host acks groups"
    k <= ack_limit()
  ==>
  begin
    base_seq := (base_seq + k) % GROUP_MODULUS;
    unacked := unacked - k;
    shift_sequence();
  end;
end;

ruleset k: 0..RING_GROUPS do
  rule "host naks the group after the acked ones"
    NAKS = 1 & k <= ack_limit()
  ==>
  begin
    base_seq := (base_seq + k) % GROUP_MODULUS;
    unacked := unacked - k;
    if unacked > 0 then
      if mode = NORMAL & !(holdoff & holdoff_seq = base_seq) then
        mode := PENDING;
        rewind_from := base_seq;
        pending_groups := 0;
      end;
    end;
    shift_sequence();
  end;
end;

-- refresh: no read issues at the next clk_q edge
rule "refresh stall"
  !stall_next & (cycle + 1) % 2 = 0
==>
begin
  stall_next := true;
end;

rule "rewind hold-off ends"
  holdoff
==>
begin
  holdoff := false;
  undefine holdoff_seq;
end;

-- every read entry sits in exactly one table
function places(t: tag_t): 0..8;
var count: 0..8;
begin
  count := 0;
  for g: group_t do
    for i: 0..STAGING_DEPTH-1 do
      if i < staging_count[g] then
        if !isundefined(staging[g][i]) then
          if staging[g][i] = t then count := count + 1; end;
        end;
      end;
    end;
    if !isundefined(loading[g]) then
      if loading[g] = t then count := count + 1; end;
    end;
  end;
  for b: bank_t do
    for i: 0..QUEUE_DEPTH-1 do
      if i < queue_count[b] then
        if queue[b][i] = t then count := count + 1; end;
      end;
    end;
    for h: head_t do
      if !isundefined(head[b][h]) then
        if head[b][h] = t then count := count + 1; end;
      end;
    end;
  end;
  for d: offset_t do
    for x: word_t do
      if !isundefined(reserved[d][x]) then
        if reserved[d][x] = t then count := count + 1; end;
      end;
    end;
  end;
  return count;
end;

invariant "every read entry sits in exactly one table"
  forall t: tag_t do
    (tag_state[t] = FREE -> places(t) = 0) & (tag_state[t] != FREE -> places(t) = 1)
  end;

invariant "ring within its size"
  unacked <= RING_GROUPS;
