-- sizes
const
  BANK_COUNT: 2;
  TAG_COUNT: 2;
  FRAME_MODULUS: 3;
  FRAME_WINDOW: 2;
  RING_GROUPS: 2;
  GROUP_MODULUS: 4;
  CHANNEL_DEPTH: 2;
  LOSS_LIMIT: 1;
  COMMAND_LIMIT: 3;
  READ_CREDITS: 1;
  WRITE_CREDITS: 1;
  QUEUE_DEPTH: 1;
  READ_STAMP_MODULUS: 3;
  WRITE_STAMP_MODULUS: 2;

type
  bank_t: scalarset(BANK_COUNT);
  tag_t: scalarset(TAG_COUNT);
  value_t: 0..1;
  frame_seq_t: 0..FRAME_MODULUS-1;
  frame_count_t: 0..FRAME_WINDOW;
  frame_slot_t: 0..FRAME_WINDOW-1;
  group_seq_t: 0..GROUP_MODULUS-1;
  ring_count_t: 0..RING_GROUPS;
  ring_slot_t: 0..RING_GROUPS-1;
  channel_count_t: 0..CHANNEL_DEPTH;
  channel_slot_t: 0..CHANNEL_DEPTH-1;
  read_stamp_t: 0..READ_STAMP_MODULUS-1;
  write_stamp_t: 0..WRITE_STAMP_MODULUS-1;

  command_kind_t: enum { IDLE, READ, WRITE };

  command_t: record
    kind: command_kind_t;
    bank: bank_t;
    tag: tag_t;
    value: value_t;
  end;

  -- ack field: expected_group - 1 acked, nak names expected_group
  frame_t: record
    good: boolean;
    seq: frame_seq_t;
    command: command_t;
    nak: boolean;
    expected_group: group_seq_t;
  end;

  line_t: record
    valid: boolean;
    tag: tag_t;
    value: value_t;
  end;

  group_t: record
    good: boolean;
    sequenced: boolean;
    seq: group_seq_t;
    line: line_t;
    ds_expected: frame_seq_t;
    ds_nak: boolean;
  end;

  stored_group_t: record
    seq: group_seq_t;
    line: line_t;
  end;

  buffered_write_t: record
    value: value_t;
    stamp: read_stamp_t;
  end;

  tag_state_t: enum { FREE, SENT, ACCEPTED };
  replay_mode_t: enum { NORMAL, PENDING, REWIND };

var
  -- host
  host_frames: array [frame_slot_t] of command_t;
  host_base: frame_seq_t;
  host_count: frame_count_t;
  host_sent: frame_count_t;
  host_expected: group_seq_t;
  host_acked: group_seq_t;
  host_nak: boolean;
  host_reads_out: array [bank_t] of 0..READ_CREDITS;
  host_writes_out: array [bank_t] of 0..WRITE_CREDITS;
  host_last_write: array [bank_t] of value_t;
  commands: 0..COMMAND_LIMIT;
  tag_state: array [tag_t] of tag_state_t;

  -- links
  down: array [channel_slot_t] of frame_t;
  down_count: channel_count_t;
  up: array [channel_slot_t] of group_t;
  up_count: channel_count_t;
  losses: 0..LOSS_LIMIT;

  -- frame receiver and decoder
  ds_expected: frame_seq_t;
  ds_nak: boolean;

  -- scheduler and bank store
  staging: array [bank_t] of array [0..READ_CREDITS-1] of tag_t;
  staging_count: array [bank_t] of 0..READ_CREDITS;
  queue: array [bank_t] of array [0..QUEUE_DEPTH-1] of tag_t;
  queue_count: array [bank_t] of 0..QUEUE_DEPTH;
  read_stamp: array [tag_t] of write_stamp_t;
  write_buffer: array [bank_t] of array [0..WRITE_CREDITS-1] of buffered_write_t;
  write_count: array [bank_t] of 0..WRITE_CREDITS;
  rd_arrived: array [bank_t] of read_stamp_t;
  rd_issued: array [bank_t] of read_stamp_t;
  wr_arrived: array [bank_t] of write_stamp_t;
  wr_done: array [bank_t] of write_stamp_t;
  memory: array [bank_t] of value_t;

  -- response builder and replay ring
  building: line_t;
  next_seq: group_seq_t;
  base_seq: group_seq_t;
  unacked: ring_count_t;
  ring: array [ring_slot_t] of stored_group_t;
  mode: replay_mode_t;
  rewind_from: group_seq_t;
  rewind_pointer: group_seq_t;
  holdoff: boolean;
  holdoff_seq: group_seq_t;

  -- reference
  shadow: array [bank_t] of value_t;
  expect_value: array [tag_t] of value_t;
  last_read: array [bank_t] of tag_t;
  before: array [tag_t] of tag_t;

-- sequence arithmetic
function frame_distance(first: frame_seq_t; last: frame_seq_t): frame_seq_t;
begin
  return (last + FRAME_MODULUS - first) % FRAME_MODULUS;
end;

function group_distance(first: group_seq_t; last: group_seq_t): group_seq_t;
begin
  return (last + GROUP_MODULUS - first) % GROUP_MODULUS;
end;

function ring_slot(seq: group_seq_t): ring_slot_t;
begin
  return seq % RING_GROUPS;
end;

-- link queues
procedure push_down(frame: frame_t);
begin
  assert down_count < CHANNEL_DEPTH "downstream link overflow";
  down[down_count] := frame;
  down_count := down_count + 1;
end;

procedure pop_down();
begin
  for i: 0..CHANNEL_DEPTH-1 do
    if i < CHANNEL_DEPTH - 1 then
      down[i] := down[i + 1];
    end;
  end;
  undefine down[CHANNEL_DEPTH - 1];
  down_count := down_count - 1;
end;

procedure push_up(group: group_t);
begin
  assert up_count < CHANNEL_DEPTH "upstream link overflow";
  up[up_count] := group;
  up_count := up_count + 1;
end;

procedure pop_up();
begin
  for i: 0..CHANNEL_DEPTH-1 do
    if i < CHANNEL_DEPTH - 1 then
      up[i] := up[i + 1];
    end;
  end;
  undefine up[CHANNEL_DEPTH - 1];
  up_count := up_count - 1;
end;

-- host frame with the current ack field
procedure host_transmit(slot: frame_slot_t);
var frame: frame_t;
begin
  frame.good := true;
  frame.seq := (host_base + slot) % FRAME_MODULUS;
  frame.command := host_frames[slot];
  frame.nak := host_nak;
  if host_nak then
    frame.expected_group := host_expected;
  else
    frame.expected_group := host_acked;
  end;
  push_down(frame);
end;

-- host downstream ack from ds_expected
procedure host_take_ack(expected: frame_seq_t);
var acked: frame_seq_t;
begin
  acked := frame_distance(host_base, expected);
  assert acked <= host_count "ds_expected outside the host window";
  for i: frame_slot_t do
    if i + acked < FRAME_WINDOW then
      host_frames[i] := host_frames[i + acked];
    else
      undefine host_frames[i];
    end;
  end;
  host_base := expected;
  host_count := host_count - acked;
  if host_sent >= acked then
    host_sent := host_sent - acked;
  else
    host_sent := 0;
  end;
end;

-- host read completion
procedure host_complete(line: line_t);
var tag: tag_t;
begin
  tag := line.tag;
  assert tag_state[tag] = ACCEPTED "line for a tag that is not outstanding";
  assert line.value = expect_value[tag] "read returned stale or future data";
  assert isundefined(before[tag]) "read overtook an earlier read of its bank";
  for other: tag_t do
    if !isundefined(before[other]) then
      if before[other] = tag then
        undefine before[other];
      end;
    end;
  end;
  for b: bank_t do
    if !isundefined(last_read[b]) then
      if last_read[b] = tag then
        undefine last_read[b];
      end;
    end;
  end;
  tag_state[tag] := FREE;
  undefine expect_value[tag];
end;

-- accepted frame: execute its command
procedure execute(command: command_t);
var b: bank_t;
begin
  switch command.kind
  case READ:
    b := command.bank;
    assert staging_count[b] < READ_CREDITS "read beyond its credits";
    assert tag_state[command.tag] = SENT "read for a tag that is not sent";
    staging[b][staging_count[b]] := command.tag;
    staging_count[b] := staging_count[b] + 1;
    read_stamp[command.tag] := wr_arrived[b];
    rd_arrived[b] := (rd_arrived[b] + 1) % READ_STAMP_MODULUS;
    tag_state[command.tag] := ACCEPTED;
    expect_value[command.tag] := shadow[b];
    if !isundefined(last_read[b]) then
      before[command.tag] := last_read[b];
    end;
    last_read[b] := command.tag;
  case WRITE:
    b := command.bank;
    assert write_count[b] < WRITE_CREDITS "write beyond its credits";
    write_buffer[b][write_count[b]].value := command.value;
    write_buffer[b][write_count[b]].stamp := rd_arrived[b];
    write_count[b] := write_count[b] + 1;
    wr_arrived[b] := (wr_arrived[b] + 1) % WRITE_STAMP_MODULUS;
    shadow[b] := command.value;
  else
  end;
end;

-- upstream ack and nak, acted on in every good frame
procedure take_ack(nak: boolean; expected: group_seq_t);
var acked: group_seq_t;
begin
  acked := group_distance(base_seq, expected);
  assert acked <= unacked "ack outside the unacknowledged window";
  base_seq := expected;
  unacked := unacked - acked;
  if nak & unacked > 0 then
    if mode = NORMAL & !(holdoff & holdoff_seq = expected) then
      mode := PENDING;
      rewind_from := expected;
    end;
  end;
end;

-- group send
procedure send_new();
var group: group_t;
begin
  group.good := true;
  group.ds_expected := ds_expected;
  group.ds_nak := ds_nak;
  group.line := building;
  if building.valid then
    assert unacked < RING_GROUPS "ring overwrites an unacknowledged group";
    group.sequenced := true;
    group.seq := next_seq;
    ring[ring_slot(next_seq)].seq := next_seq;
    ring[ring_slot(next_seq)].line := building;
    next_seq := (next_seq + 1) % GROUP_MODULUS;
    unacked := unacked + 1;
  else
    group.sequenced := false;
    undefine group.seq;
    undefine group.line.tag;
    undefine group.line.value;
  end;
  push_up(group);
  building.valid := false;
  undefine building.tag;
  undefine building.value;
end;

procedure send_replay();
var group: group_t;
begin
  assert ring[ring_slot(rewind_pointer)].seq = rewind_pointer "replay of an overwritten group";
  group.good := true;
  group.ds_expected := ds_expected;
  group.ds_nak := ds_nak;
  group.sequenced := true;
  group.seq := rewind_pointer;
  group.line := ring[ring_slot(rewind_pointer)].line;
  push_up(group);
  rewind_pointer := (rewind_pointer + 1) % GROUP_MODULUS;
  if rewind_pointer = next_seq then
    mode := NORMAL;
    undefine rewind_from;
    undefine rewind_pointer;
  end;
end;

startstate "reset"
begin
  undefine host_frames;
  host_base := 0;
  host_count := 0;
  host_sent := 0;
  host_expected := 0;
  host_acked := 0;
  host_nak := false;
  for b: bank_t do
    host_reads_out[b] := 0;
    host_writes_out[b] := 0;
    host_last_write[b] := 0;
  end;
  commands := 0;
  for t: tag_t do
    tag_state[t] := FREE;
  end;
  undefine down;
  down_count := 0;
  undefine up;
  up_count := 0;
  losses := 0;
  ds_expected := 0;
  ds_nak := false;
  undefine staging;
  undefine queue;
  undefine read_stamp;
  undefine write_buffer;
  for b: bank_t do
    staging_count[b] := 0;
    queue_count[b] := 0;
    write_count[b] := 0;
    rd_arrived[b] := 0;
    rd_issued[b] := 0;
    wr_arrived[b] := 0;
    wr_done[b] := 0;
    memory[b] := 0;
    shadow[b] := 0;
  end;
  building.valid := false;
  undefine building.tag;
  undefine building.value;
  next_seq := 0;
  base_seq := 0;
  unacked := 0;
  undefine ring;
  mode := NORMAL;
  undefine rewind_from;
  undefine rewind_pointer;
  holdoff := false;
  undefine holdoff_seq;
  undefine expect_value;
  undefine last_read;
  undefine before;
end;

-- host: new frames
rule "host sends an idle frame"
  host_sent = host_count & host_count < FRAME_WINDOW & down_count < CHANNEL_DEPTH
==>
begin
  host_frames[host_count].kind := IDLE;
  host_count := host_count + 1;
  host_transmit(host_sent);
  host_sent := host_sent + 1;
end;

ruleset b: bank_t; t: tag_t do
  rule "host sends a read"
    host_sent = host_count & host_count < FRAME_WINDOW & down_count < CHANNEL_DEPTH
    & tag_state[t] = FREE & commands < COMMAND_LIMIT
    & host_reads_out[b] < READ_CREDITS
  ==>
  begin
    commands := commands + 1;
    host_frames[host_count].kind := READ;
    host_frames[host_count].bank := b;
    host_frames[host_count].tag := t;
    host_count := host_count + 1;
    host_transmit(host_sent);
    host_sent := host_sent + 1;
    tag_state[t] := SENT;
    host_reads_out[b] := host_reads_out[b] + 1;
  end;
end;

-- each write to a bank flips its line
ruleset b: bank_t do
  rule "host sends a write"
    host_sent = host_count & host_count < FRAME_WINDOW & down_count < CHANNEL_DEPTH
    & host_writes_out[b] < WRITE_CREDITS & commands < COMMAND_LIMIT
  ==>
  begin
    commands := commands + 1;
    host_last_write[b] := 1 - host_last_write[b];
    host_frames[host_count].kind := WRITE;
    host_frames[host_count].bank := b;
    host_frames[host_count].value := host_last_write[b];
    host_count := host_count + 1;
    host_transmit(host_sent);
    host_sent := host_sent + 1;
    host_writes_out[b] := host_writes_out[b] + 1;
  end;
end;

-- host: go-back-N resend
rule "host resends a frame"
  host_sent < host_count & down_count < CHANNEL_DEPTH
==>
begin
  host_transmit(host_sent);
  host_sent := host_sent + 1;
end;

-- host: upstream receive
ruleset resend: boolean do
  rule "host receives a group"
    up_count > 0 & (resend -> (up[0].good & up[0].ds_nak))
  ==>
  var
    group: group_t;
    distance: group_seq_t;
  begin
    group := up[0];
    pop_up();
    if !group.good then
      host_nak := true;
    else
      host_take_ack(group.ds_expected);
      if resend then
        host_sent := 0;
      end;
      if group.sequenced then
        assert group.line.valid "sequenced group without a line";
        distance := group_distance(host_expected, group.seq);
        if distance = 0 then
          host_complete(group.line);
          host_expected := (host_expected + 1) % GROUP_MODULUS;
          if host_nak then
            host_acked := host_expected;
          end;
          host_nak := false;
        elsif distance < RING_GROUPS then
          host_nak := true;
        end;
      else
        assert !group.line.valid "line in an unsequenced group";
      end;
    end;
  end;
end;

-- the host may hold back its acks until the ring fills
rule "host acks what it holds"
  host_acked != host_expected & !host_nak
==>
begin
  host_acked := host_expected;
end;

-- block: downstream receive
rule "block receives a frame"
  down_count > 0
==>
var frame: frame_t;
begin
  frame := down[0];
  pop_down();
  if !frame.good then
    ds_nak := true;
  else
    take_ack(frame.nak, frame.expected_group);
    if frame.seq = ds_expected then
      execute(frame.command);
      ds_expected := (ds_expected + 1) % FRAME_MODULUS;
      ds_nak := false;
    else
      ds_nak := true;
    end;
  end;
end;

-- scheduler: staging to bank queue, credit returned
ruleset b: bank_t do
  rule "staging to bank queue"
    staging_count[b] > 0
    & queue_count[b] < QUEUE_DEPTH
  ==>
  begin
    assert queue_count[b] < QUEUE_DEPTH "bank queue overflow";
    queue[b][queue_count[b]] := staging[b][0];
    queue_count[b] := queue_count[b] + 1;
    for i: 0..READ_CREDITS-1 do
      if i < READ_CREDITS - 1 then
        staging[b][i] := staging[b][i + 1];
      end;
    end;
    undefine staging[b][READ_CREDITS - 1];
    staging_count[b] := staging_count[b] - 1;
    host_reads_out[b] := host_reads_out[b] - 1;
  end;
end;

-- scheduler: issue with a reservation in the next group
ruleset b: bank_t do
  rule "read issues"
    queue_count[b] > 0 & mode = NORMAL & !building.valid
    & wr_done[b] = read_stamp[queue[b][0]]
    & unacked < RING_GROUPS
  ==>
  var tag: tag_t;
  begin
    tag := queue[b][0];
    for i: 0..QUEUE_DEPTH-1 do
      if i < QUEUE_DEPTH - 1 then
        queue[b][i] := queue[b][i + 1];
      end;
    end;
    undefine queue[b][QUEUE_DEPTH - 1];
    queue_count[b] := queue_count[b] - 1;
    undefine read_stamp[tag];
    rd_issued[b] := (rd_issued[b] + 1) % READ_STAMP_MODULUS;
    building.valid := true;
    building.tag := tag;
    building.value := memory[b];
  end;
end;

-- bank store: a write waits for every earlier read of its bank
ruleset b: bank_t do
  rule "write is done"
    write_count[b] > 0
    & rd_issued[b] = write_buffer[b][0].stamp
  ==>
  begin
    memory[b] := write_buffer[b][0].value;
    for i: 0..WRITE_CREDITS-1 do
      if i < WRITE_CREDITS - 1 then
        write_buffer[b][i] := write_buffer[b][i + 1];
      end;
    end;
    undefine write_buffer[b][WRITE_CREDITS - 1];
    write_count[b] := write_count[b] - 1;
    wr_done[b] := (wr_done[b] + 1) % WRITE_STAMP_MODULUS;
    host_writes_out[b] := host_writes_out[b] - 1;
  end;
end;

-- upstream multiplexer: one group per step
rule "block sends a group"
  up_count < CHANNEL_DEPTH
==>
begin
  switch mode
  case NORMAL:
    send_new();
  case PENDING:
    if building.valid then
      send_new();
    elsif unacked = 0 then
      mode := NORMAL;
      undefine rewind_from;
      send_new();
    else
      mode := REWIND;
      rewind_pointer := base_seq;
      holdoff := true;
      holdoff_seq := base_seq;
      send_replay();
    end;
  case REWIND:
    send_replay();
  end;
end;

rule "rewind hold-off ends"
  holdoff
==>
begin
  holdoff := false;
  undefine holdoff_seq;
end;

-- link errors
rule "downstream frame corrupted"
  down_count > 0 & down[0].good & losses < LOSS_LIMIT
==>
begin
  down[0].good := false;
  losses := losses + 1;
end;

rule "upstream group corrupted"
  up_count > 0 & up[0].good & losses < LOSS_LIMIT
==>
begin
  up[0].good := false;
  losses := losses + 1;
end;

invariant "ring within its size"
  unacked <= RING_GROUPS;

invariant "host never waits beyond the block"
  group_distance(base_seq, host_expected) <= unacked;

liveness "every read completes"
  forall t: tag_t do tag_state[t] = FREE end;
