  // test: yield
  // word-times and edges count from t0, the clk_q edge at which frame_time is 0

  // Group 2 takes every write, all to bank 6, and reads of banks 2, 10 and 14. Bank 6 is read
  // only while the host holds both write credits of the group, so no read waits for a write
  // and the due time rule gives every line its word-time, apart from the reads given up.
  localparam int YIELD_GROUP = 2;
  localparam int YIELD_WRITE_BANK = 6;
  localparam int YIELD_READ_PERCENT = 50;
  // below the 32 reads that fill a bank queue, whose stop the due time rule does not describe
  localparam int YIELD_QUEUE_LIMIT = 20;
  localparam int YIELD_LEAST = 32;

  typedef struct {
    int tag;
    int group;
    int bank;
    int frame_index;
    longint due;
    longint issue;
    longint placed;
    longint seen;
    longint given_up;
  } yield_read_t;

  yield_read_t yield_reads[$];
  int yield_bank_queue[16][$];
  int yield_tag_queue[256][$];
  longint yield_origin;
  int yield_pad;
  longint yield_edge;
  int yield_fed;
  int yield_lines;
  bit yield_active;
  int yield_resends;
  int yield_replays;
  int yield_writes[4];
  longint yield_last[4];
  int yield_count[4];
  int yield_windows;
  int yield_contested;
  longint yield_closest;
  longint yield_write_release[$];
  longint yield_write_sent[$];
  longint yield_write_return[$];
  int yield_returned_base;

  function automatic string yield_describe(int index);
    return $sformatf("tag %0d of bank %0d (frame %0d) due at word-time %0d", yield_reads[index].tag, yield_reads[index].bank,
                     yield_reads[index].frame_index, yield_reads[index].due);
  endfunction

  // new frames, in sequence order
  function automatic void yield_feed();
    while (yield_fed < host.next_frame) begin
      host_frame frame;
      longint release_time;
      frame = host.buffer[yield_fed % 256];
      yield_fed++;
      if (frame == null)
        continue;
      release_time = host.release_of(frame.west_cycle) - yield_origin;
      if (frame.write_valid) begin
        yield_writes[group_of(frame.write_address)]++;
        if (group_of(frame.write_address) == YIELD_GROUP) begin
          yield_write_release.push_back(release_time);
          yield_write_sent.push_back(frame.sent_cycle);
        end
      end
      for (int s = 0; s < 4; s++) begin
        if (frame.read_valid[s]) begin
          yield_read_t read;
          read_record record;
          record = host.board.outstanding[frame.read_tag[s]];
          if (record == null) begin
            host.fail($sformatf("yield: no record of the read in slot %0d of frame %0d", s, frame.index));
            return;
          end
          read.tag = frame.read_tag[s];
          read.group = record.group;
          read.bank = record.bank;
          read.frame_index = frame.index;
          read.due = release_time + 16 + 2 * record.latency_bank;
          read.issue = -1;
          read.placed = -1;
          read.seen = -1;
          read.given_up = -1;
          yield_bank_queue[read.bank].push_back(yield_reads.size());
          yield_tag_queue[read.tag].push_back(yield_reads.size());
          yield_reads.push_back(read);
        end
      end
    end
  endfunction

  function automatic void yield_observe();
    while (yield_lines < host.line_tag.size()) begin
      int tag;
      longint word;
      tag = host.line_tag[yield_lines];
      word = host.line_cycle[yield_lines] - yield_origin - 6 - yield_pad;
      yield_lines++;
      if (yield_tag_queue[tag].size() == 0) begin
        host.fail($sformatf("yield: line with tag %0d at word-time %0d belongs to no read under check", tag, word));
        return;
      end
      yield_reads[yield_tag_queue[tag].pop_front()].seen = word;
    end
  endfunction

  // line word-times of one window under the due time rule, with the read of group skip given up
  function automatic void yield_place(longint issue_edge, int pick[4], int skip, output longint word_of[4]);
    int rank[4];
    bit taken[4];
    for (int g = 0; g < 4; g++) begin
      rank[g] = g;
      word_of[g] = -1;
    end

    // groups by due time, the lower group first on a tie
    for (int i = 1; i < 4; i++) begin
      for (int j = i; j > 0; j--) begin
        int a;
        int b;
        bit later;
        a = rank[j - 1];
        b = rank[j];
        if (pick[a] < 0)
          later = pick[b] >= 0;
        else if (pick[b] < 0)
          later = 1'b0;
        else
          later = yield_reads[pick[a]].due > yield_reads[pick[b]].due;
        if (later) begin
          rank[j - 1] = b;
          rank[j] = a;
        end
      end
    end

    for (int w = 0; w < 4; w++)
      taken[w] = (issue_edge + 8 + w) % 8 == 7;
    for (int i = 0; i < 4; i++) begin
      int g;
      longint word;
      g = rank[i];
      if (pick[g] >= 0 && g != skip) begin
        word = yield_reads[pick[g]].due > issue_edge + 8 ? yield_reads[pick[g]].due : issue_edge + 8;
        while (word <= issue_edge + 11 && taken[word - issue_edge - 8])
          word++;
        if (word <= issue_edge + 11) begin
          taken[word - issue_edge - 8] = 1'b1;
          word_of[g] = word;
        end
      end
    end
  endfunction

  function automatic bit yield_agrees(longint issue_edge, int pick[4], longint word_of[4]);
    for (int g = 0; g < 4; g++) begin
      if (pick[g] >= 0) begin
        longint seen;
        seen = yield_reads[pick[g]].seen;
        if (word_of[g] >= 0 ? seen != word_of[g] : seen >= 0 && seen <= issue_edge + 11)
          return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic string yield_window_report(longint issue_edge, int pick[4], longint word_of[4]);
    string text;
    text = "";
    for (int g = 0; g < 4; g++) begin
      if (pick[g] >= 0) begin
        text = {text, $sformatf("; group %0d: %s, the rule gives %0d, seen at %0d", g, yield_describe(pick[g]), word_of[g],
                                yield_reads[pick[g]].seen)};
        if (yield_reads[pick[g]].given_up >= 0)
          text = {text, $sformatf(" (given up at edge %0d)", yield_reads[pick[g]].given_up)};
      end
    end
    return text;
  endfunction

  // one clk_q edge, judged once the lines of its window and the next have left
  function automatic void yield_judge(longint issue_edge);
    int pick[4];
    longint word_of[4];
    int giver;
    bit control;
    control = issue_edge % 8 == 4;
    for (int g = 0; g < 4; g++) begin
      pick[g] = -1;
      for (int bank = g; bank < 16; bank += 4) begin
        if (yield_bank_queue[bank].size() > 0) begin
          int head;
          head = yield_bank_queue[bank][0];
          if (yield_reads[head].due <= issue_edge + 10 && (pick[g] < 0 || yield_reads[head].due < yield_reads[pick[g]].due))
            pick[g] = head;
        end
      end
    end

    // a window that ends on a control word-time may lose the read of one group
    giver = -1;
    yield_place(issue_edge, pick, -1, word_of);
    if (control && pick[YIELD_GROUP] >= 0 && word_of[YIELD_GROUP] >= 0)
      yield_contested++;
    if (!yield_agrees(issue_edge, pick, word_of)) begin
      longint ruled[4];
      string expected;
      ruled = word_of;
      expected = yield_window_report(issue_edge, pick, word_of);
      for (int g = 0; g < 4; g++) begin
        longint other[4];
        if (giver < 0 && pick[g] >= 0 && word_of[g] >= 0) begin
          yield_place(issue_edge, pick, g, other);
          if (yield_agrees(issue_edge, pick, other)) begin
            giver = g;
            word_of = other;
          end
        end
      end
      if (giver < 0 || !control) begin
        for (int g = 0; g < 4; g++) begin
          if (pick[g] >= 0 && yield_reads[pick[g]].given_up >= 0 && yield_reads[pick[g]].seen != ruled[g]) begin
            host.fail($sformatf("yield: %s, given up at edge %0d, did not issue at edge %0d: seen at word-time %0d, the rule gives %0d, so it was held more than one clk_q cycle",
                                yield_describe(pick[g]), yield_reads[pick[g]].given_up, issue_edge, yield_reads[pick[g]].seen, ruled[g]));
            return;
          end
        end
        if (giver >= 0)
          host.fail($sformatf("yield: group %0d gave up its read at edge %0d, whose window (word-times %0d to %0d) does not end on a control word-time%s",
                              giver, issue_edge, issue_edge + 8, issue_edge + 11, expected));
        else
          host.fail($sformatf("yield: window of edge %0d (word-times %0d to %0d%s) off the due time rule%s%s", issue_edge, issue_edge + 8,
                              issue_edge + 11, control ? string'(", ending on a control word-time") : string'(""),
                              control ? string'(", and no single group giving up its read explains it") : string'(""), expected));
        return;
      end
    end
    if (control)
      yield_windows++;

    if (giver >= 0) begin
      int read;
      read = pick[giver];
      yield_reads[read].given_up = issue_edge;
      yield_count[giver]++;
      if (yield_writes[giver] == 0)
        host.fail($sformatf("yield: group %0d gave up its read at edge %0d with no write sent to it (%s, seen at word-time %0d)",
                            giver, issue_edge, yield_describe(read), yield_reads[read].seen));
      if (yield_last[giver] == issue_edge - 8)
        host.fail($sformatf("yield: group %0d gave up its read at edges %0d and %0d, of two consecutive windows that end on a control word-time (%s, seen at word-time %0d)",
                            giver, issue_edge - 8, issue_edge, yield_describe(read), yield_reads[read].seen));
      if (yield_last[giver] >= 0 && issue_edge - yield_last[giver] < yield_closest)
        yield_closest = issue_edge - yield_last[giver];
      yield_last[giver] = issue_edge;
    end

    for (int g = 0; g < 4; g++) begin
      if (pick[g] >= 0 && word_of[g] >= 0) begin
        int read;
        read = pick[g];
        if (yield_reads[read].given_up >= 0 && issue_edge != yield_reads[read].given_up + 4)
          host.fail($sformatf("yield: %s given up at edge %0d issued at edge %0d, more than one clk_q cycle later",
                              yield_describe(read), yield_reads[read].given_up, issue_edge));
        yield_reads[read].issue = issue_edge;
        yield_reads[read].placed = word_of[g];
        void'(yield_bank_queue[yield_reads[read].bank].pop_front());
      end
    end
  endfunction

  task automatic yield_monitor();
    while (yield_active) begin
      @(posedge clk_ln);
      yield_feed();
      yield_observe();
      while (host.wr_returned[YIELD_GROUP] - yield_returned_base > yield_write_return.size())
        yield_write_return.push_back(cycle);
      while (yield_origin + yield_edge + 40 + yield_pad <= cycle && !host.failed) begin
        yield_judge(yield_edge);
        yield_edge += 4;
      end
      if (host.resends != yield_resends || host.replays != yield_replays)
        host.fail($sformatf("yield: %0d resends and %0d replays under check, whose timing the rule does not follow",
                            host.resends - yield_resends, host.replays - yield_replays));
    end
  endtask

  // time base from the block reset of start_link, which holds rst_ln_n low for 16 cycles
  task automatic yield_start();
    yield_origin = host.edge_after(host.ln_reset_cycle + 16 + 6, host.ln_reset_cycle + 1, 4);
    yield_pad = ((host.word_origin + host.down.arrival_delay() - host.ln_reset_cycle) % 2 == 0) ? 1 : 0;
    if ((yield_origin + 13 + yield_pad) % 8 != host.group_phase)
      fail($sformatf("yield: control word-times expected at cycles %0d modulo 8, seen at %0d", (yield_origin + 13 + yield_pad) % 8,
                     host.group_phase));
    quiesce(20000);
    host.line_tag.delete();
    host.line_cycle.delete();
    host.line_group.delete();
    host.record_lines = 1'b1;
    yield_reads.delete();
    for (int b = 0; b < 16; b++)
      yield_bank_queue[b].delete();
    for (int t = 0; t < 256; t++)
      yield_tag_queue[t].delete();
    for (int g = 0; g < 4; g++) begin
      yield_writes[g] = 0;
      yield_last[g] = -1;
      yield_count[g] = 0;
    end
    yield_lines = 0;
    yield_fed = host.next_frame;
    yield_edge = ((cycle - yield_origin + 3) / 4) * 4;
    yield_windows = 0;
    yield_contested = 0;
    yield_closest = 64'h7FFF_FFFF_FFFF_FFFF;
    yield_write_release.delete();
    yield_write_sent.delete();
    yield_write_return.delete();
    yield_returned_base = host.wr_returned[YIELD_GROUP];
    yield_resends = host.resends;
    yield_replays = host.replays;
    yield_active = 1'b1;
    fork
      yield_monitor();
    join_none
  endtask

  // returns in the cycle before an entry, so that a frame queued now sees the latest credits
  task automatic yield_wait_entry();
    while (host.explicit_queue.size() > 0)
      @(posedge clk_ln);
    do
      @(posedge clk_ln);
    while ((cycle + 1 - host.word_origin) % 2 != 0);
  endtask

  // the group's read in about every other frame, of back_line unless it is negative, and a read of another group at other_percent
  function automatic host_frame yield_frame(int other_percent, int back_line, output bit back_taken);
    host_frame frame;
    int in_group[4];
    int tags;
    int lines[$];
    int read_banks[3];
    read_banks = '{2, 10, 14};
    frame = new();
    back_taken = 1'b0;
    if (host.random.below(100) < YIELD_READ_PERCENT) begin
      back_taken = back_line >= 0;
      lines.push_back(back_line >= 0 ? back_line : read_banks[host.random.below(3)] + 16 * host.random.below(4));
    end
    if (host.random.below(100) < other_percent) begin
      int others[3];
      others = '{0, 1, 3};
      lines.push_back(others[host.random.below(3)] + 4 * host.random.below(4) + 16 * host.random.below(4));
    end

    for (int g = 0; g < 4; g++)
      in_group[g] = 0;
    tags = host.free_tags();
    foreach (lines[i]) begin
      int g;
      int bank;
      int slot;
      g = lines[i] % 4;
      bank = lines[i] % 16;
      if (host.read_credits(g) - in_group[g] > 0 && tags > 0 && host.board.bank_order[bank].size() < YIELD_QUEUE_LIMIT) begin
        do
          slot = host.random.below(4);
        while (frame.read_valid[slot]);
        frame.read_valid[slot] = 1'b1;
        frame.read_address[slot] = host.address_of(lines[i]);
        in_group[g]++;
        tags--;
      end else if (i == 0) begin
        back_taken = 1'b0;
      end
    end
    return frame;
  endfunction

  // 64 writes to distinct lines of bank 6, then every line read back. With pairing < 0 each write
  // goes as soon as the host holds a credit. Otherwise the host waits for both credits and sends
  // two writes in consecutive frames, the first released on a clk_q edge (pairing 0) or between
  // two (pairing 1).
  task automatic yield_segment(int other_percent, int pairing, inout int frames);
    int lines[$];
    int written[$];
    int first;
    int waited;
    bit second;
    bit taken;
    first = host.random.below(64);
    for (int i = 0; i < 64; i++)
      lines.push_back(YIELD_WRITE_BANK + 16 * ((first + 7 * i) % 64));

    waited = 0;
    second = 1'b0;
    while ((lines.size() > 0 || host.write_credits(YIELD_GROUP) < WRITE_CREDITS) && !host.failed) begin
      host_frame frame;
      bit spare;
      bit write;
      yield_wait_entry();
      frame = yield_frame(other_percent, -1, taken);
      spare = host.write_credits(YIELD_GROUP) > 0;
      write = 1'b0;
      // A credit can also come back in the control word that the host takes just before the
      // entry, so a write goes in then as well. Without that credit the host sends an empty
      // frame in its place, and the write comes out again.
      if (lines.size() > 0) begin
        if (pairing < 0)
          write = spare || (cycle + 1) % 8 == host.group_phase;
        else if (second)
          write = spare;
        else
          write = host.write_credits(YIELD_GROUP) == WRITE_CREDITS
                  && (host.release_of(cycle + 1 + host.down.arrival_delay()) - yield_origin) % 4 == 2 * pairing;
      end
      second = pairing >= 0 && write && !second;
      if (write) begin
        frame.write_valid = 1'b1;
        frame.write_address = host.address_of(lines[0]);
        frame.write_data = host.random.line();
        written.push_back(lines.pop_front());
        waited = 0;
      end
      send(frame);
      if (write && !spare) begin
        @(posedge clk_ln);
        if (frame.index < 0) begin
          frame.write_valid = 1'b0;
          lines.push_front(written.pop_back());
        end
      end
      frames++;
      waited++;
      if (waited > 1000) begin
        fail($sformatf("yield: write credits of group %0d not back within 1000 frames", YIELD_GROUP));
        return;
      end
    end

    while (written.size() > 0 && !host.failed) begin
      host_frame frame;
      yield_wait_entry();
      frame = yield_frame(other_percent, written[0], taken);
      if (taken)
        void'(written.pop_front());
      send(frame);
      frames++;
    end
  endtask

  task automatic test_yield();
    int pad;
    int checked;
    int latencies[16];
    longint reaction;
    longint round_trip;
    string counts;
    if (!$value$plusargs("yield_pad=%d", pad))
      pad = -1;
    start_link(pad);
    for (int b = 0; b < 16; b++)
      bank_latency[b] = 0;
    write_lines(0, 64, 1);
    yield_start();
    $display("yield: t0 at cycle %0d, transmit pad %0d", yield_origin, yield_pad);
    checked = host.board.checked_lines;

    // the group alone, then beside reads of the other groups at latencies 0 to 4
    for (int part = 0; part < 2; part++) begin
      int given_up;
      int writes;
      int frames;
      frames = 0;
      given_up = yield_count[YIELD_GROUP];
      writes = yield_writes[YIELD_GROUP];
      if (part == 1) begin
        for (int b = 0; b < 16; b++)
          latencies[b] = b % 4 == YIELD_GROUP ? 0 : host.random.below(5);
        set_latencies(latencies);
      end
      for (int segment = 0; segment < 6; segment++)
        yield_segment(part == 0 ? 0 : 40, segment % 3 - 1, frames);
      quiesce(20000);
      cycles(60);
      if (host.failed)
        return;
      $display("yield: %s: %0d frames, %0d writes to group %0d, its read given up in %0d windows",
               part == 0 ? string'("group alone") : string'("beside reads of groups 0, 1 and 3"), frames,
               yield_writes[YIELD_GROUP] - writes, YIELD_GROUP, yield_count[YIELD_GROUP] - given_up);
    end
    yield_active = 1'b0;

    foreach (yield_reads[i]) begin
      if (yield_reads[i].seen < 0 || yield_reads[i].seen != yield_reads[i].placed) begin
        fail($sformatf("yield: %s left at word-time %0d, the due time rule gives %0d", yield_describe(i), yield_reads[i].seen,
                       yield_reads[i].placed));
        return;
      end
    end
    // the traffic must provoke the case often
    if (yield_count[YIELD_GROUP] < YIELD_LEAST) begin
      fail($sformatf("yield: group %0d gave up its read in only %0d of %0d windows that end on a control word-time (%0d of them with its read placed), %0d needed",
                     YIELD_GROUP, yield_count[YIELD_GROUP], yield_windows, yield_contested, YIELD_LEAST));
      return;
    end

    // how fast the host refilled the write buffer
    reaction = -1;
    round_trip = -1;
    for (int k = WRITE_CREDITS; k < yield_write_release.size(); k++) begin
      longint spent;
      spent = yield_write_sent[k] - yield_write_return[k - WRITE_CREDITS];
      if (reaction < 0 || spent < reaction)
        reaction = spent;
      if (round_trip < 0 || yield_write_release[k] - yield_write_release[k - WRITE_CREDITS] < round_trip)
        round_trip = yield_write_release[k] - yield_write_release[k - WRITE_CREDITS];
    end
    counts = "";
    for (int g = 0; g < 4; g++)
      counts = {counts, $sformatf(" %0d", yield_count[g])};
    $display("yield: %0d reads and %0d writes to group %0d, %0d lines compared with written data", yield_reads.size(),
             yield_writes[YIELD_GROUP], YIELD_GROUP, host.board.checked_lines - checked);
    $display("yield: %0d windows that end on a control word-time, %0d with a read of group %0d placed; reads given up by groups 0 to 3:%s",
             yield_windows, yield_contested, YIELD_GROUP, counts);
    $display("yield: each write of group %0d sent %0d or more cycles after the control word that returned its credit, and released %0d ns or more after the write whose credit it took",
             YIELD_GROUP, reaction, round_trip);
    $display("yield: no group gave up its read in two consecutive windows that end on a control word-time (group %0d at least %0d windows apart), every read given up issued at the next clk_q edge",
             YIELD_GROUP, yield_closest / 8);
  endtask
