  // test: due_order
  // word-times and edges count from t0, the clk_q edge at which frame_time is 0

  // Random traffic keeps at most 24 reads of a bank outstanding, below the 32 that fill a bank
  // queue, because a full queue stops the staging FIFO of its group and the due time rule does
  // not describe that stop.
  localparam int RULE_QUEUE_LIMIT = 24;

  typedef struct {
    int frame_index;
    int slot;
    int tag;
    int bank;
    int latency;
    longint west;
    longint release_time;
    longint due;
    longint issue;
    longint placed;
    longint seen;
  } rule_read_t;

  rule_read_t rule_reads[$];
  int rule_bank_queue[16][$];
  int rule_tag_queue[256][$];
  int rule_index[longint];
  longint rule_origin;
  int rule_pad;
  longint rule_edge;
  int rule_fed;
  int rule_lines;
  int rule_oldest;
  int rule_deepest;
  bit rule_strict;
  int rule_resends;
  int rule_replays;
  string due_order_failures[$];
  int due_order_checks;

  function automatic longint rule_first_edge(longint due);
    return ((due - 10 + 3) / 4) * 4;
  endfunction

  function automatic string rule_describe(int index);
    return $sformatf("tag %0d of bank %0d (frame %0d, slot %0d, bank latency %0d) released at word-time %0d, due at %0d",
                     rule_reads[index].tag, rule_reads[index].bank, rule_reads[index].frame_index, rule_reads[index].slot,
                     rule_reads[index].latency, rule_reads[index].release_time, rule_reads[index].due);
  endfunction

  function automatic string rule_owner(longint word);
    for (int i = rule_reads.size() - 1; i >= 0 && i >= rule_reads.size() - 512; i--) begin
      if (rule_reads[i].placed == word)
        return $sformatf(", which it gives to tag %0d of bank %0d (frame %0d, slot %0d, due at %0d)",
                         rule_reads[i].tag, rule_reads[i].bank, rule_reads[i].frame_index, rule_reads[i].slot, rule_reads[i].due);
    end
    return "";
  endfunction

  // new frames, in sequence order
  function automatic void rule_feed();
    while (rule_fed < host.next_frame) begin
      host_frame frame;
      longint release_time;
      frame = host.buffer[rule_fed % 256];
      rule_fed++;
      if (frame == null)
        continue;
      if (rule_strict && frame.write_valid)
        host.fail($sformatf("due order: frame %0d carries a write, which the reference does not follow", frame.index));
      release_time = host.release_of(frame.west_cycle) - rule_origin;
      for (int s = 0; s < 4; s++) begin
        if (frame.read_valid[s]) begin
          rule_read_t read;
          read_record record;
          record = host.board.outstanding[frame.read_tag[s]];
          if (record == null) begin
            host.fail($sformatf("due order: no record of the read in slot %0d of frame %0d", s, frame.index));
            return;
          end
          read.frame_index = frame.index;
          read.slot = s;
          read.tag = frame.read_tag[s];
          read.bank = record.bank;
          read.latency = record.latency_bank;
          read.west = frame.west_cycle;
          read.release_time = release_time;
          read.due = release_time + 16 + 2 * record.latency_bank;
          read.issue = -1;
          read.placed = -1;
          read.seen = -1;
          rule_index[4 * longint'(frame.index) + s] = rule_reads.size();
          rule_bank_queue[read.bank].push_back(rule_reads.size());
          rule_tag_queue[read.tag].push_back(rule_reads.size());
          rule_reads.push_back(read);
          if (rule_bank_queue[read.bank].size() > rule_deepest)
            rule_deepest = rule_bank_queue[read.bank].size();
        end
      end
    end
  endfunction

  // one clk_q edge of the rule
  function automatic void rule_issue(longint issue_edge);
    int pick[4];
    int rank[4];
    bit taken[4];
    for (int g = 0; g < 4; g++) begin
      pick[g] = -1;
      for (int bank = g; bank < 16; bank += 4) begin
        if (rule_bank_queue[bank].size() > 0) begin
          int head;
          head = rule_bank_queue[bank][0];
          if (rule_reads[head].due <= issue_edge + 10 && (pick[g] < 0 || rule_reads[head].due < rule_reads[pick[g]].due))
            pick[g] = head;
        end
      end
    end

    // groups by due time, the lower group first on a tie
    for (int g = 0; g < 4; g++)
      rank[g] = g;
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
          later = rule_reads[pick[a]].due > rule_reads[pick[b]].due;
        if (later) begin
          rank[j - 1] = b;
          rank[j] = a;
        end
      end
    end

    for (int w = 0; w < 4; w++)
      taken[w] = (issue_edge + 8 + w) % 8 == 7;
    for (int i = 0; i < 4; i++) begin
      int read;
      longint word;
      read = pick[rank[i]];
      if (read >= 0) begin
        word = rule_reads[read].due > issue_edge + 8 ? rule_reads[read].due : issue_edge + 8;
        while (word <= issue_edge + 11 && taken[word - issue_edge - 8])
          word++;
        if (word <= issue_edge + 11) begin
          taken[word - issue_edge - 8] = 1'b1;
          rule_reads[read].issue = issue_edge;
          rule_reads[read].placed = word;
          void'(rule_bank_queue[rule_reads[read].bank].pop_front());
        end
      end
    end
  endfunction

  function automatic void rule_observe();
    while (rule_lines < host.line_tag.size()) begin
      int tag;
      int index;
      longint word;
      tag = host.line_tag[rule_lines];
      word = host.line_cycle[rule_lines] - rule_origin - 6 - rule_pad;
      rule_lines++;
      if (rule_tag_queue[tag].size() == 0) begin
        if (rule_strict)
          host.fail($sformatf("due order: line with tag %0d at word-time %0d belongs to no read under check", tag, word));
        continue;
      end
      index = rule_tag_queue[tag].pop_front();
      rule_reads[index].seen = word;
      if (rule_strict && rule_reads[index].placed < 0)
        host.fail($sformatf("due order: %s left at word-time %0d, before the due time rule issues it", rule_describe(index), word));
      else if (rule_strict && word != rule_reads[index].placed)
        host.fail($sformatf("due order: %s left at word-time %0d, the due time rule gives %0d (issue edge %0d)%s",
                            rule_describe(index), word, rule_reads[index].placed, rule_reads[index].issue, rule_owner(word)));
    end
  endfunction

  // a line is in the host's records by the end of its group, at most 7 cycles after its word-time
  function automatic void rule_overdue();
    while (rule_oldest < rule_reads.size() && rule_reads[rule_oldest].seen >= 0)
      rule_oldest++;
    for (int i = rule_oldest; i < rule_reads.size(); i++) begin
      if (rule_reads[i].seen < 0 && rule_reads[i].placed >= 0 && rule_origin + rule_reads[i].placed + 6 + rule_pad + 8 < cycle) begin
        host.fail($sformatf("due order: %s did not leave at word-time %0d, which the due time rule gives (issue edge %0d)",
                            rule_describe(i), rule_reads[i].placed, rule_reads[i].issue));
        return;
      end
    end
  endfunction

  task automatic rule_monitor();
    forever begin
      @(posedge clk_ln);
      rule_feed();
      while (rule_origin + rule_edge <= cycle) begin
        rule_issue(rule_edge);
        rule_edge += 4;
      end
      rule_observe();
      if (rule_strict) begin
        if (host.resends != rule_resends || host.replays != rule_replays)
          host.fail($sformatf("due order: %0d resends and %0d replays under check, whose timing the reference does not follow",
                              host.resends - rule_resends, host.replays - rule_replays));
        if (cycle % 8 == 0)
          rule_overdue();
      end
    end
  endtask

  // time base from the block reset of start_link, which holds rst_ln_n low for 16 cycles
  task automatic rule_start();
    longint last_low;
    last_low = host.ln_reset_cycle + 16;
    rule_origin = host.edge_after(last_low + 6, host.ln_reset_cycle + 1, 4);
    // frames that arrive on clk_fr edges take receive pad 0 and transmit pad 1
    rule_pad = ((host.word_origin + host.down.arrival_delay() - host.ln_reset_cycle) % 2 == 0) ? 1 : 0;
    $display("due order: t0 at cycle %0d, transmit pad %0d, control word-times at cycles %0d modulo 8",
             rule_origin, rule_pad, host.group_phase);
    if ((rule_origin + 13 + rule_pad) % 8 != host.group_phase)
      fail($sformatf("due order: control word-times expected at cycles %0d modulo 8, seen at %0d",
                     (rule_origin + 13 + rule_pad) % 8, host.group_phase));
    quiesce(20000);
    host.line_tag.delete();
    host.line_cycle.delete();
    host.line_group.delete();
    host.record_lines = 1'b1;
    rule_lines = 0;
    rule_fed = host.next_frame;
    rule_edge = ((cycle - rule_origin + 3) / 4) * 4;
    rule_oldest = 0;
    rule_deepest = 0;
    rule_strict = 1'b0;
    fork
      rule_monitor();
    join_none
  endtask

  // frames in consecutive entries, the first released on a clk_q edge (phase 0) or between two (phase 1)
  task automatic due_order_send(host_frame frames[$], int phase, output longint release_time);
    longint upcoming;
    quiesce(4000);
    forever begin
      @(posedge clk_ln);
      upcoming = cycle + 1;
      if ((upcoming - host.word_origin) % 2 == 0
          && (host.release_of(upcoming + host.down.arrival_delay()) - rule_origin) % 4 == 2 * phase)
        break;
    end
    foreach (frames[i])
      send(frames[i]);
    wait_created(frames[frames.size() - 1], 400);
    release_time = host.release_of(frames[0].west_cycle) - rule_origin;
    foreach (frames[i]) begin
      if (frames[i].index != frames[0].index + i)
        fail($sformatf("due order: frames %0d and %0d of one case not in consecutive entries", frames[0].index, frames[i].index));
    end
    if (release_time % 4 != 2 * phase)
      fail($sformatf("due order: release at word-time %0d, phase %0d intended", release_time, phase));
    quiesce(4000);
    // the monitor takes the last line at the next clk_ln edge
    cycles(2);
  endtask

  function automatic string due_order_phase(longint release_time);
    return release_time % 4 == 0 ? "release on a clk_q edge" : "release between clk_q edges";
  endfunction

  // one read against the word-time that the rule gives by hand; the reference must agree
  function automatic void due_order_expect(string label, host_frame frame, int slot, longint issue, longint expected);
    int index;
    longint latency;
    longint seen_latency;
    string verdict;
    if (!rule_index.exists(4 * longint'(frame.index) + slot)) begin
      host.fail($sformatf("due order: %s: the read in slot %0d of frame %0d was never followed", label, slot, frame.index));
      return;
    end
    index = rule_index[4 * longint'(frame.index) + slot];
    if (rule_reads[index].issue != issue || rule_reads[index].placed != expected)
      host.fail($sformatf("due order: %s: the reference issues %s at edge %0d into word-time %0d, the case gives edge %0d and word-time %0d",
                          label, rule_describe(index), rule_reads[index].issue, rule_reads[index].placed, issue, expected));
    due_order_checks++;
    latency = rule_origin + expected + 6 + rule_pad - rule_reads[index].west;
    seen_latency = rule_origin + rule_reads[index].seen + 6 + rule_pad - rule_reads[index].west;
    if (rule_reads[index].seen < 0)
      verdict = "never seen: FAIL";
    else if (rule_reads[index].seen == expected)
      verdict = $sformatf("seen at %0d (%0d ns): pass", rule_reads[index].seen, seen_latency);
    else
      verdict = $sformatf("seen at %0d (%0d ns): FAIL, %0d word-times %s", rule_reads[index].seen, seen_latency,
                          rule_reads[index].seen > expected ? rule_reads[index].seen - expected : expected - rule_reads[index].seen,
                          rule_reads[index].seen > expected ? string'("late") : string'("early"));
    $display("due order: %s: bank %0d in slot %0d, due at word-time %0d, issue edge %0d, word-time %0d (%0d ns); %s",
             label, rule_reads[index].bank, slot, rule_reads[index].due, issue, expected, latency, verdict);
    if (rule_reads[index].seen < 0)
      due_order_failures.push_back($sformatf("%s: bank %0d in slot %0d never seen, the rule gives word-time %0d (%0d ns)",
                                             label, rule_reads[index].bank, slot, expected, latency));
    else if (rule_reads[index].seen != expected)
      due_order_failures.push_back($sformatf("%s: bank %0d in slot %0d left at word-time %0d (%0d ns), the rule gives %0d (%0d ns)",
                                             label, rule_reads[index].bank, slot, rule_reads[index].seen, seen_latency, expected, latency));
  endfunction

  function automatic void due_order_read(host_frame frame, int slot, int bank);
    frame.read_valid[slot] = 1'b1;
    frame.read_address[slot] = host.address_of(bank + 16 * host.random.below(4));
  endfunction

  // case A: a zero-latency read beside a read of another bank of its group at latency 30
  task automatic due_order_probes();
    int latencies[16];
    int long_banks[5];
    int probe_banks[5];
    long_banks = '{11, 0, 13, 2, 15};
    probe_banks = '{7, 12, 1, 10, 3};
    for (int pair = 0; pair < 5; pair++) begin
      for (int b = 0; b < 16; b++)
        latencies[b] = 0;
      latencies[long_banks[pair]] = 30;
      set_latencies(latencies);
      for (int slot = 0; slot < 4; slot++) begin
        for (int phase = 0; phase < 2; phase++) begin
          host_frame frames[$];
          host_frame frame;
          longint release_time;
          longint due;
          string label;
          if (pair > 0 && slot != 1 + (pair - 1) % 3)
            continue;
          frame = new();
          due_order_read(frame, slot == 0 ? 1 : 0, long_banks[pair]);
          due_order_read(frame, slot, probe_banks[pair]);
          frames.push_back(frame);
          due_order_send(frames, phase, release_time);
          label = $sformatf("case A, slot %0d, bank %0d at latency 30 in slot %0d, %s", slot, long_banks[pair], slot == 0 ? 1 : 0,
                            due_order_phase(release_time));
          due = release_time + 16;
          due_order_expect(label, frame, slot, rule_first_edge(due), due);
          due_order_expect(label, frame, slot == 0 ? 1 : 0, rule_first_edge(due + 60), due + 60);
        end
      end
    end
    for (int b = 0; b < 16; b++)
      latencies[b] = 0;
    set_latencies(latencies);

    // lone reads in every slot
    for (int slot = 0; slot < 4; slot++) begin
      for (int phase = 0; phase < 2; phase++) begin
        host_frame frames[$];
        host_frame frame;
        longint release_time;
        frame = new();
        due_order_read(frame, slot, (5 * slot + 3 * phase) % 16);
        frames.push_back(frame);
        due_order_send(frames, phase, release_time);
        due_order_expect($sformatf("lone read, %s", due_order_phase(release_time)), frame, slot,
                         rule_first_edge(release_time + 16), release_time + 16);
      end
    end
  endtask

  // case B: banks 1, 9 and 5 in slots 0 to 2, every order, due together
  task automatic due_order_ties();
    int orders[6][3];
    orders = '{'{1, 9, 5}, '{1, 5, 9}, '{9, 1, 5}, '{9, 5, 1}, '{5, 1, 9}, '{5, 9, 1}};
    for (int order = 0; order < 6; order++) begin
      for (int phase = 0; phase < 2; phase++) begin
        host_frame frames[$];
        host_frame frame;
        longint release_time;
        longint due;
        longint first;
        string label;
        frame = new();
        for (int s = 0; s < 3; s++)
          due_order_read(frame, s, orders[order][s]);
        frames.push_back(frame);
        due_order_send(frames, phase, release_time);
        label = $sformatf("case B, banks %0d %0d %0d in slots 0 1 2, %s", orders[order][0], orders[order][1], orders[order][2],
                          due_order_phase(release_time));
        due = release_time + 16;
        first = rule_first_edge(due);
        // lower bank first, one read at each clk_q edge
        for (int s = 0; s < 3; s++) begin
          int rank;
          longint issue;
          rank = 0;
          for (int other = 0; other < 3; other++) begin
            if (orders[order][other] < orders[order][s])
              rank++;
          end
          issue = first + 4 * rank;
          due_order_expect(label, frame, s, issue, issue + 8 > due ? issue + 8 : due);
        end
      end
    end
  endtask

  // three reads of one bank in consecutive frames, released 2 ns apart
  task automatic due_order_bank();
    int banks[2];
    banks = '{6, 13};
    for (int variant = 0; variant < 2; variant++) begin
      for (int phase = 0; phase < 2; phase++) begin
        host_frame frames[$];
        longint release_time;
        longint issue;
        string label;
        for (int j = 0; j < 3; j++) begin
          host_frame frame;
          frame = new();
          due_order_read(frame, variant == 0 ? 0 : j, banks[variant]);
          frames.push_back(frame);
        end
        due_order_send(frames, phase, release_time);
        label = $sformatf("three reads of bank %0d released 2 ns apart, %s", banks[variant], due_order_phase(release_time));
        issue = -4;
        for (int j = 0; j < 3; j++) begin
          longint due;
          due = release_time + 2 * j + 16;
          issue = rule_first_edge(due) > issue + 4 ? rule_first_edge(due) : issue + 4;
          due_order_expect($sformatf("%s, read %0d", label, j + 1), frames[j], variant == 0 ? 0 : j, issue, issue + 8 > due ? issue + 8 : due);
        end
      end
    end
  endtask

  // random reads within the host's read credits and free tags, and within limits per group in a frame and per bank
  task automatic due_order_traffic(int frames, int density, int focus, int focus_percent, int hot_percent, int gap_percent,
                                   int group_limit, int bank_limit, inout int most_in_group);
    int hot[4];
    for (int g = 0; g < 4; g++)
      hot[g] = g + 4 * host.random.below(4);
    for (int f = 0; f < frames; f++) begin
      host_frame frame;
      int in_group[4];
      int in_bank[16];
      int tags;
      while (host.explicit_queue.size() > 0)
        @(posedge clk_ln);
      frame = new();
      for (int g = 0; g < 4; g++)
        in_group[g] = 0;
      for (int b = 0; b < 16; b++)
        in_bank[b] = 0;
      tags = host.free_tags();
      if (host.random.below(100) >= gap_percent) begin
        for (int s = 0; s < 4; s++) begin
          if (host.random.below(100) < density) begin
            int g;
            int bank;
            g = (focus >= 0 && host.random.below(100) < focus_percent) ? focus : host.random.below(4);
            bank = host.random.below(100) < hot_percent ? hot[g] : g + 4 * host.random.below(4);
            if (host.read_credits(g) - in_group[g] > 0 && tags > 0 && in_group[g] < group_limit
                && host.board.bank_order[bank].size() + in_bank[bank] < bank_limit) begin
              due_order_read(frame, s, bank);
              in_group[g]++;
              in_bank[bank]++;
              tags--;
            end
          end
        end
      end
      for (int g = 0; g < 4; g++) begin
        if (in_group[g] > most_in_group)
          most_in_group = in_group[g];
      end
      send(frame);
    end
  endtask

  task automatic due_order_random();
    string names[7];
    int only;
    int total;
    names = '{"one read of a group in a frame, latencies 0 to 8", "zero latency, four reads a frame", "one group, zero latency",
              "latencies 0 to 16, 70% load", "latencies 40 to 120, one busy bank a group", "one group at latencies 0, 0, 25 and 60",
              "bursts at latencies 0 to 255"};
    if (!$value$plusargs("pass=%d", only))
      only = -1;
    total = 0;
    quiesce(20000);
    rule_resends = host.resends;
    rule_replays = host.replays;
    rule_strict = 1'b1;
    for (int pass = 0; pass < 7; pass++) begin
      int latencies[16];
      int first;
      int most_in_group;
      int late;
      int focus;
      if (only >= 0 && pass != only)
        continue;
      focus = host.random.below(4);
      for (int b = 0; b < 16; b++) begin
        case (pass)
          0: latencies[b] = host.random.below(9);
          3: latencies[b] = host.random.below(17);
          4: latencies[b] = 40 + host.random.below(81);
          5: latencies[b] = b % 4 != focus || b < 8 ? 0 : (b < 12 ? 25 : 60);
          6: latencies[b] = host.random.below(256);
          default: latencies[b] = 0;
        endcase
      end
      set_latencies(latencies);
      quiesce(4000);
      first = rule_reads.size();
      rule_deepest = 0;
      most_in_group = 0;
      case (pass)
        0: due_order_traffic(1500, 100, -1, 0, 0, 0, 1, 2, most_in_group);
        1: due_order_traffic(1500, 100, -1, 0, 0, 0, 4, RULE_QUEUE_LIMIT, most_in_group);
        2: due_order_traffic(800, 100, focus, 90, 0, 0, 4, RULE_QUEUE_LIMIT, most_in_group);
        3: due_order_traffic(1500, 30, -1, 0, 0, 0, 4, RULE_QUEUE_LIMIT, most_in_group);
        4: due_order_traffic(1500, 100, -1, 0, 60, 0, 4, RULE_QUEUE_LIMIT, most_in_group);
        5: due_order_traffic(1000, 100, focus, 75, 0, 0, 4, RULE_QUEUE_LIMIT, most_in_group);
        default: due_order_traffic(1000, 75, -1, 0, 30, 50, 4, RULE_QUEUE_LIMIT, most_in_group);
      endcase
      quiesce(20000);
      cycles(16);
      if (host.failed)
        return;
      late = 0;
      for (int i = first; i < rule_reads.size(); i++) begin
        if (rule_reads[i].seen < 0 || rule_reads[i].seen != rule_reads[i].placed) begin
          fail($sformatf("due order: %s left at word-time %0d, the due time rule gives %0d", rule_describe(i), rule_reads[i].seen, rule_reads[i].placed));
          return;
        end
        if (rule_reads[i].placed > rule_reads[i].due)
          late++;
      end
      if (rule_reads.size() - first < 300) begin
        fail($sformatf("due order: only %0d reads in pass '%s'", rule_reads.size() - first, names[pass]));
        return;
      end
      total += rule_reads.size() - first;
      $display("due order: random pass '%s': %0d reads at their word-times, %0d after their due word-time, up to %0d of one group in a frame, bank queues up to %0d reads",
               names[pass], rule_reads.size() - first, late, most_in_group, rule_deepest);
    end
    rule_strict = 1'b0;
    $display("due order: %0d random reads, every line at the word-time of the due time rule", total);
  endtask

  task automatic test_due_order();
    string part;
    int pad;
    if (!$value$plusargs("part=%s", part))
      part = "all";
    if (part != "all" && part != "probe" && part != "ties" && part != "bank" && part != "random") begin
      fail({"due order: unknown part ", part});
      return;
    end
    // +due_pad sets the transmit pad, so that each run covers a known one
    if (!$value$plusargs("due_pad=%d", pad))
      pad = -1;
    start_link(pad);
    for (int b = 0; b < 16; b++)
      bank_latency[b] = 0;
    write_lines(0, 64, 1);
    rule_start();
    due_order_checks = 0;
    if (part == "all" || part == "probe")
      due_order_probes();
    if (part == "all" || part == "ties")
      due_order_ties();
    if (part == "all" || part == "bank")
      due_order_bank();
    if (host.failed)
      return;
    if (due_order_failures.size() > 0) begin
      fail($sformatf("due order: %0d of %0d reads off the word-time of the due time rule, the first %s",
                     due_order_failures.size(), due_order_checks, due_order_failures[0]));
      return;
    end
    if (due_order_checks > 0)
      $display("due order: %0d reads of the directed cases at the word-times of the due time rule", due_order_checks);
    if (part == "all" || part == "random")
      due_order_random();
  endtask
