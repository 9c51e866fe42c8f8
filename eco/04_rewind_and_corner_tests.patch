diff -ruN a/tb/link_bank_host.sv b/tb/link_bank_host.sv
--- a/tb/link_bank_host.sv
+++ b/tb/link_bank_host.sv
@@ -15,6 +15,12 @@
   localparam int HOLDOFF = 200;
   localparam int WINDOW = 192;
 
+  // ns from the arrival edge of the nak that starts a rewind to the first replayed word at the east pins
+  localparam int REWIND_FIRST = 25;
+  localparam int REWIND_LAST = 35;
+  // naks of the group that heads the latest replay are ignored up to this many ns after its first word
+  localparam int REWIND_HOLDOFF = 109;
+
   class random_source;
     logic [63:0] state;
 
@@ -60,6 +66,7 @@
     int corrupt_bit;
     bit overrun;
     bit exact;
+    bit marker_fill;
     bit ack_override;
     bit ack_valid;
     bit ack_nak;
@@ -76,6 +83,7 @@
       corrupt_bit = -1;
       overrun = 1'b0;
       exact = 1'b0;
+      marker_fill = 1'b0;
       ack_override = 1'b0;
       ack_valid = 1'b0;
       ack_nak = 1'b0;
@@ -102,6 +110,7 @@
       result.config_valid = config_valid;
       result.config_address = config_address;
       result.config_data = config_data;
+      result.marker_fill = marker_fill;
       for (int s = 0; s < 4; s++) begin
         result.read_tag[s] = read_tag[s];
         result.read_address[s] = read_address[s];
@@ -233,6 +242,19 @@
     int watch_number;
     longint watch_cycle;
 
+    // rewind timing: arrival edges of the naks of the current episode with a good crc
+    longint nak_arrivals[$];
+    int replay_head;
+    longint replay_head_word;
+    int previous_head;
+    longint previous_head_word;
+    longint replayed_last;
+    longint rewind_nak;
+    longint rewind_delay;
+    int rewinds_timed;
+    int rewind_low;
+    int rewind_high;
+
     // all ones upstream while the clk_fr domain reset holds the transmit side
     longint ones_first;
     longint ones_last;
@@ -357,6 +379,16 @@
       replay_first_word = -1;
       watch_number = -1;
       watch_cycle = -1;
+      replay_head = -1;
+      replay_head_word = -1;
+      previous_head = -1;
+      previous_head_word = -1;
+      replayed_last = -1;
+      rewind_nak = -1;
+      rewind_delay = -1;
+      rewinds_timed = 0;
+      rewind_low = 1000;
+      rewind_high = 0;
       ones_first = -1;
       ones_last = -1;
       ones_checked = 0;
@@ -614,6 +646,8 @@
       end else begin
         ack_fields(valid, nak, ack_seq);
       end
+      if (valid && nak && nak_pending && ack_seq == 8'(nak_group))
+        nak_arrivals.push_back(now + down.arrival_delay());
       bits[7:0] = 8'(seq);
       bits[8] = valid;
       bits[9] = nak;
@@ -643,9 +677,64 @@
         bits[959:896] = noise.next();
         bits[991:960] = 32'(noise.next());
       end
+      // MARKER as word1 of each lane whose word1 holds no field of the frame
+      if (frame.marker_fill) begin
+        if (!frame.read_valid[0])
+          bits[127:64] = MARKER;
+        if (!frame.read_valid[2])
+          bits[255:192] = MARKER;
+        if (!frame.write_valid && !frame.config_valid)
+          bits[383:320] = MARKER;
+        for (int k = 3; k < 7; k++) begin
+          if (!frame.write_valid)
+            bits[128 * k + 64 +: 64] = MARKER;
+        end
+      end
       return frame_seal(bits);
     endfunction
 
+    // a frame with a bad crc carries no nak
+    function void forget_nak();
+      if (nak_arrivals.size() > 0 && nak_arrivals[$] == now + down.arrival_delay())
+        void'(nak_arrivals.pop_back());
+    endfunction
+
+    // The earliest nak that the block acts on arrives after the last replayed group has left
+    // and, for the group that heads that replay, after the hold-off. Earlier naks of the
+    // episode may be ignored, so the lower bound holds only when the first one counts.
+    function void time_rewind(int number, longint first_word);
+      longint start;
+      int delay;
+      start = -1;
+      foreach (nak_arrivals[i]) begin
+        if (start < 0 && nak_arrivals[i] > replayed_last
+            && !(number == replay_head && nak_arrivals[i] <= replay_head_word + REWIND_HOLDOFF))
+          start = nak_arrivals[i];
+      end
+      if (start < 0) begin
+        fail($sformatf("group %0d replayed from cycle %0d with no nak that could start its rewind", number, first_word));
+        return;
+      end
+      delay = int'(first_word - start);
+      if (delay > REWIND_LAST || (start == nak_arrivals[0] && delay < REWIND_FIRST))
+        fail($sformatf("group %0d replayed from cycle %0d, %0d ns after the nak arriving at cycle %0d (%0d to %0d ns)",
+                       number, first_word, delay, start, REWIND_FIRST, REWIND_LAST));
+      if (start == nak_arrivals[0]) begin
+        if (delay < rewind_low)
+          rewind_low = delay;
+        if (delay > rewind_high)
+          rewind_high = delay;
+      end
+      rewind_nak = start;
+      rewind_delay = delay;
+      rewinds_timed++;
+      previous_head = replay_head;
+      previous_head_word = replay_head_word;
+      replay_head = number;
+      replay_head_word = first_word;
+      nak_arrivals.delete();
+    endfunction
+
     // release edge of a frame that arrives at the given edge
     function longint release_of(longint arrival);
       return edge_after(arrival + 8, ln_reset_cycle + 1, 2) + 4;
@@ -741,8 +830,10 @@
       if (inject_queue.size() > 0) begin
         frame = inject_queue.pop_front();
         bits = frame_bits(frame, frame.seq_override);
-        if (frame.corrupt_bit >= 0)
+        if (frame.corrupt_bit >= 0) begin
           bits[frame.corrupt_bit] = ~bits[frame.corrupt_bit];
+          forget_nak();
+        end
         note_sent(frame);
         return bits;
       end
@@ -766,6 +857,7 @@
       bits = frame_bits(frame, frame.index % 256);
       if (frame.corrupt_bit >= 0) begin
         bits[frame.corrupt_bit] = ~bits[frame.corrupt_bit];
+        forget_nak();
         if (frame.index > nak_limit)
           nak_limit = frame.index;
         frame.corrupt_bit = -1;
@@ -854,6 +946,10 @@
       next_new = 0;
       spoil_stored.delete();
       spoil_lines.delete();
+      nak_arrivals.delete();
+      replay_head = -1;
+      replay_head_word = -1;
+      replayed_last = -1;
       for (int i = 0; i < 256; i++)
         buffer[i] = null;
     endfunction
@@ -1028,6 +1124,8 @@
       end else begin
         if (replay_first_word < 0)
           replay_first_word = cycle - 7;
+        if (diff != 0 || !nak_pending)
+          replayed_last = cycle;
         if (number == watch_number)
           watch_cycle = cycle;
       end
@@ -1049,6 +1147,7 @@
         if (!nak_pending) begin
           if (diff != 0)
             fail($sformatf("spoiled group %0d arrived while group %0d was expected", number, up_expected));
+          nak_arrivals.delete();
           nak_pending = 1'b1;
           nak_group = number;
           nak_since = now;
@@ -1069,6 +1168,7 @@
       end
       if (drop_request) begin
         drop_request = 1'b0;
+        nak_arrivals.delete();
         nak_pending = 1'b1;
         nak_group = number;
         nak_since = now;
@@ -1080,6 +1180,8 @@
         return;
       end
       if (nak_pending && copies_to_drop > 0) begin
+        time_rewind(number, cycle - 7);
+        replayed_last = cycle;
         copies_to_drop--;
         copies_seen++;
         copy_first_word.push_back(cycle - 7);
@@ -1089,6 +1191,8 @@
         return;
       end
       if (nak_pending) begin
+        time_rewind(number, cycle - 7);
+        replayed_last = cycle;
         if (copies_seen > 0)
           copy_first_word.push_back(cycle - 7);
         nak_pending = 1'b0;
diff -ruN a/tb/link_bank_tb.sv b/tb/link_bank_tb.sv
--- a/tb/link_bank_tb.sv
+++ b/tb/link_bank_tb.sv
@@ -380,6 +380,14 @@
     host.read_slots = 4;
     host.write_percent = 12;
     host.line_span = 64;
+
+    // scan_clk at 100 MHz through the measurement, which scan_mode = 0 keeps off every internal clock
+    fork
+      repeat (400) begin
+        #5.0 scan_clk = 1'b1;
+        #5.0 scan_clk = 1'b0;
+      end
+    join_none
     cycles(1000);
     host.counting = 1'b1;
     cycles(4000);
@@ -1168,18 +1176,33 @@
     $display("fault: group %0d naked, packet released at cycle %0d, replay from cycle %0d, replayed group %0d at cycle %0d intact, group %0d spoiled",
              dropped, release_edge, host.replay_first_word, number, host.watch_cycle, number + 256);
 
-    // a short rewind and the second new group after it spoiled, so that its nak arrives in the hold-off
+    // a lone group naked and the first new group after its replay spoiled, so that the nak of the
+    // spoiled group arrives in the hold-off of that replay and starts a rewind of its own
+    host.nak_delay = 0;
+    quiesce(4000);
     earlier = host.spoils;
-    host.replay_first_word = -1;
+    number = host.next_new + 1;
+    send(fault_frame(1'b1, number));
     host.drop_request = 1'b1;
+    send(read_frame(host.random.below(1024)));
     wait_nak(2000);
     dropped = host.nak_group;
-    wait_replay_start(2000);
-    number = host.next_new + 1;
-    send(fault_frame(1'b1, number));
+    send(read_frame(host.random.below(1024)));
     expect_spoil(earlier, number, 6000);
-    $display("fault: group %0d naked, replay from cycle %0d, group %0d spoiled at cycle %0d (nak arriving from cycle %0d) and replayed at cycle %0d",
-             dropped, host.replay_first_word, number, host.spoil_cycle, host.spoil_cycle + 1 + host.down.arrival_delay(), host.spoil_replayed);
+    if (host.failed)
+      return;
+    if (host.replay_head != number || host.previous_head != dropped)
+      fail($sformatf("spoiled group %0d not replayed by a rewind of its own after that of group %0d (rewinds of %0d and %0d)",
+                     number, dropped, host.previous_head, host.replay_head));
+    else if (host.rewind_nak - host.previous_head_word > REWIND_HOLDOFF)
+      fail($sformatf("nak of spoiled group %0d arrived %0d ns after the first word of the replay of group %0d, after its hold-off",
+                     number, host.rewind_nak - host.previous_head_word, dropped));
+    else
+      $display("fault: group %0d naked and replayed at cycle %0d, spoiled group %0d naked %0d ns later in the hold-off, replayed %0d ns after the nak",
+               dropped, host.previous_head_word, number, host.rewind_nak - host.previous_head_word, host.rewind_delay);
+    quiesce(4000);
+    host.traffic = 1'b1;
+    cycles(100);
 
     // while the replay is on the pins, for a group near its end
     earlier = host.spoils;
@@ -1412,6 +1435,7 @@
     fault_rewind();
     fault_replaced();
     $display("replay: %0d replays, %0d resends, %0d lines, %0d spoiled groups", host.replays, host.resends, host.board.returned_lines, host.spoils);
+    $display("replay: %0d rewinds timed, first replayed word %0d to %0d ns after the first nak", host.rewinds_timed, host.rewind_low, host.rewind_high);
   endtask
 
   // test: errors
@@ -1512,12 +1536,36 @@
     quiesce(4000);
   endtask
 
+  // MARKER as word1 of seven lanes, in fillers and in frames with a read; the entries keep their grid
+  task automatic marker_words();
+    host_frame frame;
+    int resends;
+    quiesce(4000);
+    resends = host.resends;
+    for (int i = 0; i < 8; i++) begin
+      frame = new();
+      frame.marker_fill = 1'b1;
+      if (i % 2 == 1) begin
+        frame.read_valid[1] = 1'b1;
+        frame.read_address[1] = host.address_of(host.random.below(64));
+      end
+      send(frame);
+    end
+    wait_created(frame, 2000);
+    quiesce(4000);
+    if (host.resends != resends)
+      fail($sformatf("%0d resends after frames with MARKER as word1", host.resends - resends));
+    else
+      $display("errors: 8 frames with MARKER as word1 of lanes 0 to 6 accepted in sequence");
+  endtask
+
   task automatic test_errors();
     int returned;
     int group_seen;
     int count;
     start_link();
     write_lines(0, 64, 1);
+    marker_words();
     host.traffic = 1'b1;
     host.read_slots = 2;
     host.write_percent = 10;
@@ -1847,12 +1895,72 @@
     end
   endtask
 
+  // lone reads with two writes to another bank of their group in nearby frames, at both clk_fr phases
+  task automatic writes_beside_reads();
+    int reads;
+    reads = 0;
+    for (int g = 0; g < 4; g++) begin
+      for (int distance = -4; distance <= 4; distance++) begin
+        for (int parity = 0; parity < 2; parity++) begin
+          host_frame frames[$];
+          int bank;
+          int other;
+          int first;
+          int last;
+          bank = host.random.below(4);
+          other = (bank + 1 + host.random.below(3)) % 4;
+          first = distance < 0 ? distance : 0;
+          last = distance + 1 > 0 ? distance + 1 : 0;
+          for (int f = first; f <= last; f++) begin
+            host_frame frame;
+            if (f == distance || f == distance + 1)
+              frame = write_frame(g + 4 * other + 16 * host.random.below(64), host.random.line());
+            else
+              frame = new();
+            if (f == 0) begin
+              frame.read_valid[0] = 1'b1;
+              frame.read_address[0] = host.address_of(g + 4 * bank + 16 * host.random.below(64));
+              frame.exact = 1'b1;
+            end
+            frames.push_back(frame);
+          end
+          quiesce(4000);
+          align_entry(parity);
+          foreach (frames[i])
+            send(frames[i]);
+          quiesce(4000);
+          reads++;
+        end
+      end
+    end
+    $display("ordering: %0d reads free of contention beside two writes to another bank of their group", reads);
+  endtask
+
+  // Refresh stalls of 14 in every 16 clk_q cycles hold the reads of bank 1, so its queue in the
+  // tag memory fills and then the staging FIFO of group 1, which takes single reads as credits return.
+  task automatic full_bank_queue();
+    int last;
+    send(config_frame(8'h11, 14));
+    send(config_frame(8'h10, 16));
+    last = host.board.returned_lines;
+    for (int f = 0; f < 96; f++)
+      send(read_frame(1 + 16 * host.random.below(64)));
+    quiesce(20000);
+    send(config_frame(8'h10, 0));
+    send(config_frame(8'h11, 0));
+    if (host.board.returned_lines - last != 96)
+      fail($sformatf("%0d lines returned for 96 reads to bank 1 behind refresh stalls", host.board.returned_lines - last));
+    else
+      $display("ordering: 96 reads to bank 1 returned through a full bank queue and staging FIFO");
+  endtask
+
   task automatic test_ordering();
     int last;
     int worst;
     int count;
     start_link();
     write_lines(0, 64, 1);
+    writes_beside_reads();
 
     // read then write in consecutive frames, zero latency
     for (int b = 0; b < 16; b += 5)
@@ -1934,6 +2042,7 @@
     quiesce(20000);
     if (host.board.returned_lines - last != 128)
       fail($sformatf("%0d lines returned for 128 reads to one group", host.board.returned_lines - last));
+    full_bank_queue();
   endtask
 
   // test: due
