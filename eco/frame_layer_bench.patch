--- a/design.json
+++ b/design.json
@@ -75,10 +75,10 @@
     "seconds": 40,
     "plusargs": [
       "+test=workload",
-      "+test=slow_vc,refill_failure",
+      "+test=slow_vc,refill_failure,duplicate_full_region",
       "+test=nack_storm",
-      "+test=sequence_wrap,counter_limits,counter_meet",
-      "+test=soft_reset,reset_round_trip",
+      "+test=sequence_wrap,counter_limits,counter_meet,damaged_control",
+      "+test=soft_reset,reset_round_trip,soft_reset_outbound",
       "+test=broken,end_flag_one_word,end_flag_eop_word,end_flag_middle_word,end_flag_wrap",
       "+test=chip_reset,counter_poll",
       "+test=reset_phase",
--- a/tb/chip_tests_pkg.sv
+++ b/tb/chip_tests_pkg.sv
@@ -62,6 +62,19 @@
   // pattern packets from make_pattern_packet are 37 words long
   localparam int PATTERN_WORDS = 37;
 
+  // Lane soft resets of each port under outbound traffic. The traffic streams when at least 3 of the 6.25 word
+  // slots carry frame words in each of four 500 ns windows in a row, about half the line rate.
+  localparam int OUTBOUND_RESETS = 12;
+  localparam real STREAM_WINDOW_NS = 500.0;
+  localparam int STREAM_WORDS = 3;
+  localparam int STREAM_WINDOWS = 4;
+
+  // A duplicate of 20 words overflows a region whose far end has used all its credit, because credit returns
+  // in steps of 16 words and at most 15 freed words wait for the next step. The region is filled in steps of
+  // 32 words until the router has stopped reading it.
+  localparam int DUPLICATE_WORDS = 20;
+  localparam int FILL_WORDS = 32;
+
   // A held core clock is released after the words sent meanwhile have reached the receive crossing FIFO: one word
   // to finish, the words themselves, and the capture, alignment and write (about 100 ns) with margin.
   function automatic real crossing_fill_ns(input int words);
@@ -1897,6 +1910,8 @@
         partners[port].bad_fct_interval = 0;
         partners[port].stray_acks = 0;
         for (int vc = 0; vc < VC_COUNT; vc++) partners[port].drain_interval[vc] = 0;
+        foreach (partners[port].hold_credit[vc]) partners[port].hold_credit[vc] = 0;
+        partners[port].record_replies = 0;
       end
     endfunction
 
@@ -2908,6 +2923,277 @@
       reg_check(REG_INJECT, 32'h0, 32'h7F, "INJECT arms used");
     endtask
 
+    // IDLE, INIT1 and INIT2 codes with a nonzero field byte
+    function word_t damaged_word(input int index, input bit good_check);
+      word_t word;
+      case (index)
+        0: word = control_word(K_IDLE, 8'h00, 8'h01);
+        1: word = control_word(K_INIT1, 8'h02, 8'h00);
+        default: word = control_word(K_INIT2, 8'h00, 8'h80);
+      endcase
+      if (!good_check) word[24] = !word[24];
+      return word;
+    endfunction
+
+    // A damaged IDLE, INIT1 or INIT2 reaches the frame layer in ACTIVE and is one control error, whether its
+    // check byte is good or not. It has no other effect.
+    task test_damaged_control();
+      int losses_before;
+      realtime deadline;
+      string check_text;
+      string what;
+      partner_defaults();
+      restart_chip();
+      clear_counters();
+      for (int port = 1; port <= 3; port++) begin
+        for (int good = 1; good >= 0; good--) begin
+          if (good) check_text = "a good";
+          else check_text = "a wrong";
+          what = $sformatf("damaged IDLE, INIT1 and INIT2 on port %0d with %s check byte", port, check_text);
+          note(what);
+
+          // empty the counters
+          reg_write(REG_CTRL_ERRORS + 7'(port), 32'hFFFF_FFFF);
+          reg_write(REG_PORT_STATS + 7'(port), 32'hFFFF_FFFF);
+          losses_before = partners[port].link_losses;
+
+          // send the three words on an idle link
+          for (int index = 0; index < 3; index++) partners[port].raw_words.push_back(damaged_word(index, good));
+          deadline = $realtime + 2000.0;
+          while (partners[port].raw_words.size() > 0 && $realtime < deadline) #20;
+          if (partners[port].raw_words.size() > 0) fail($sformatf("%s: partner %0d did not send them", what, port));
+
+          // read the counts 5 us later
+          #5000;
+          check_bytes(REG_CTRL_ERRORS + 7'(port), 3, 0, -1, -1, $sformatf("%s, CTRL_ERRORS_%0d", what, port));
+          check_bytes(REG_PORT_STATS + 7'(port), 0, 0, 0, 0, $sformatf("%s, PORT_STATS_%0d", what, port));
+          if (partners[port].link_losses != losses_before) fail($sformatf("%s: the link went down", what));
+        end
+
+        // check the link still carries packets
+        send(make_packet(port, 0, (port % 3) + 1, 60, -1, 0));
+        send(make_packet((port % 3) + 1, 0, port, 60, -1, 0));
+        wait_delivered(40000.0, $sformatf("packets through port %0d after damaged control words", port));
+      end
+    endtask
+
+    // wait until the port's frame words stream out
+    task wait_streaming(input int port, input string what);
+      longint payload_before;
+      realtime deadline;
+      int windows;
+      deadline = $realtime + 40000.0;
+      windows = 0;
+      while (windows < STREAM_WINDOWS && $realtime < deadline) begin
+        payload_before = partners[port].payload_rx;
+        #(STREAM_WINDOW_NS);
+        if (partners[port].payload_rx - payload_before >= STREAM_WORDS) windows++;
+        else windows = 0;
+      end
+      if (windows < STREAM_WINDOWS) fail($sformatf("%s: port %0d did not stream frame words within 40 us", what, port));
+    endtask
+
+    // Lane soft resets of one port at random moments while all three ports send to it, so that its transmitter
+    // writes a frame word whenever the transmit crossing FIFO has room. Each reset takes the link down and back
+    // up, and the port carries packets both ways afterwards.
+    task test_soft_reset_outbound();
+      int losses_before;
+      real delay;
+      realtime deadline;
+      string what;
+      partner_defaults();
+      restart_chip();
+      clear_counters();
+      for (int port = 1; port <= 3; port++) begin
+        note($sformatf("port %0d: %0d lane soft resets under traffic from ports 1 to 3", port, OUTBOUND_RESETS));
+        disturb_begin(4'(1 << port));
+        partners[port].measuring = 1;
+        for (int n = 0; n < OUTBOUND_RESETS; n++) begin
+          what = $sformatf("port %0d lane soft reset %0d", port, n + 1);
+
+          // keep traffic queued to the port at every lane port
+          for (int source = 1; source <= 3; source++) begin
+            if (partners[source].queued_words() < 240) begin
+              for (int vc = 0; vc < VC_COUNT; vc++) queue_traffic(source, vc, port, 240 / VC_COUNT, 60, 200);
+            end
+          end
+
+          // hold the SPI write before its last edge until frame words stream out
+          spi.write_start(REG_SOFT_RESET, 32'(1) << (port - 1));
+          wait_streaming(port, what);
+
+          // end the write at a random moment of the stream
+          delay = $urandom_range(0, 4999) / 10.0;
+          #(delay);
+          losses_before = partners[port].link_losses;
+          note($sformatf("%s, %0.1f ns after %0.0f ns of streaming", what, delay, STREAM_WINDOWS * STREAM_WINDOW_NS));
+          spi.write_finish();
+
+          // wait for the link to go down and return
+          deadline = $realtime + 20000.0;
+          while (partners[port].link_losses == losses_before && $realtime < deadline) #100;
+          if (partners[port].link_losses != losses_before + 1) begin
+            fail($sformatf("%s: the far end saw %0d link losses, expected 1", what,
+                           partners[port].link_losses - losses_before));
+          end
+          wait_links(3'b111, 30000.0, what);
+        end
+        partners[port].measuring = 0;
+        disturb_end();
+
+        // send packets through the port both ways
+        for (int source = 1; source <= 3; source++) begin
+          for (int vc = 0; vc < VC_COUNT; vc++) begin
+            send(make_packet(source, vc, port, 200, -1, 0));
+            send(make_packet(port, vc, source, 200, -1, 0));
+          end
+        end
+        wait_delivered(400000.0, $sformatf("packets through port %0d after its lane soft resets", port));
+        note($sformatf("port %0d: packets delivered after %0d lane soft resets", port, OUTBOUND_RESETS));
+      end
+      check_tmr_clean("after lane soft resets");
+      report_partners();
+    endtask
+
+    // words that a partner may still send on a VC with the credit the device has granted
+    function int credit_left(input int port, input int vc);
+      return 16 * partners[port].credit_count[vc] - partners[port].words_sent[vc];
+    endfunction
+
+    // wait until a partner is idle and the device's credit has had time to return
+    task settle_partner(input int port, input string what);
+      wait_partner_idle(port, what);
+      #4000;
+    endtask
+
+    // a packet of exactly the given number of words, path address included
+    function packet make_sized_packet(input int source, input int vc, input int destination, input int words);
+      if (words == 1) return make_short_packet(source, vc, destination);
+      return make_packet(source, vc, destination, 4 * words - 1, -1, 0);
+    endfunction
+
+    // Check that the recorded replies hold exactly one word of the given code and sequence number, and return
+    // whether it came.
+    function bit replied(input int port, input logic [7:0] code, input logic [7:0] sequence_number,
+                         input string what);
+      bit found;
+      string kind;
+      found = 0;
+      foreach (partners[port].replies[i]) begin
+        word_t word;
+        word = partners[port].replies[i];
+        if (word[7:0] == K_ACK) kind = "ACK";
+        else kind = "NACK";
+        if (word[7:0] == code && word[23:16] == sequence_number && !found) found = 1;
+        else fail($sformatf("%s: port %0d sent %s %0d", what, port, kind, word[23:16]));
+      end
+      return found;
+    endfunction
+
+    // A frame that the device has committed is sent again after its region is full of committed frames. It is
+    // a duplicate, acknowledged again without a NACK or a frame error, although its words do not fit.
+    task duplicate_case(input int port, input int vc, input int destination);
+      frame item;
+      logic [31:0] stats;
+      logic [7:0] sequence_number;
+      int left;
+      int rounds;
+      realtime deadline;
+      string what;
+      what = $sformatf("duplicate on port %0d VC %0d", port, vc);
+      note($sformatf("%s: port %0d holds back the credit of VC %0d", what, destination, vc));
+      partners[destination].hold_credit[vc] = 1;
+
+      // fill the output path until the router stops reading the region
+      queue_traffic(port, vc, destination, 384, 100, 400);
+      settle_partner(port, what);
+      left = credit_left(port, vc);
+      rounds = 0;
+      while (left > RX_REGION - FILL_WORDS && rounds < 40) begin
+        send(make_sized_packet(port, vc, destination, FILL_WORDS));
+        settle_partner(port, what);
+        left = credit_left(port, vc);
+        rounds++;
+      end
+      note($sformatf("%s: the router stopped reading with credit for %0d words left", what, left));
+      if (left < DUPLICATE_WORDS || left > RX_REGION - FILL_WORDS) begin
+        fail($sformatf("%s: credit for %0d words left, so the region cannot be filled as planned", what, left));
+        partners[destination].hold_credit[vc] = 0;
+        return;
+      end
+
+      // fill the region, the last frame of exactly 20 words
+      if (left > DUPLICATE_WORDS) begin
+        send(make_sized_packet(port, vc, destination, left - DUPLICATE_WORDS));
+        settle_partner(port, what);
+      end
+      send(make_sized_packet(port, vc, destination, DUPLICATE_WORDS));
+      settle_partner(port, what);
+      left = credit_left(port, vc);
+      item = partners[port].last_frame;
+      if (left != 0 || item == null || item.vc != vc || item.words.size() != DUPLICATE_WORDS) begin
+        fail($sformatf("%s: the region was not filled by a frame of %0d words (credit for %0d words left)", what,
+                       DUPLICATE_WORDS, left));
+        partners[destination].hold_credit[vc] = 0;
+        return;
+      end
+      sequence_number = item.sequence_number;
+      note($sformatf("%s: region full, frame %0d of %0d words committed last", what, sequence_number, DUPLICATE_WORDS));
+
+      // send that frame again and record the replies
+      reg_read(REG_PORT_STATS + 7'(port), stats);
+      partners[port].replies.delete();
+      partners[port].record_replies = 1;
+      partners[port].resend_frame(item);
+      settle_partner(port, what);
+      partners[port].record_replies = 0;
+
+      // check for ACK of that frame and no NACK
+      if (!replied(port, K_ACK, sequence_number, what)) begin
+        fail($sformatf("%s: port %0d sent no ACK %0d for the duplicate", what, port, sequence_number));
+      end
+      else begin
+        note($sformatf("%s: port %0d sent ACK %0d for the duplicate and no NACK", what, port, sequence_number));
+      end
+      check_bytes(REG_PORT_STATS + 7'(port), stats[7:0], stats[15:8], -1, -1,
+                  $sformatf("%s, PORT_STATS_%0d", what, port));
+
+      // A new frame past the credit still overflows the region, is not committed and draws NACK(E). The partner
+      // ignores that NACK, so that its time-out replays the frame once the region has drained.
+      what = $sformatf("frame %0d past the credit on port %0d VC %0d", 8'(sequence_number + 1), port, vc);
+      reg_read(REG_PORT_STATS + 7'(port), stats);
+      partners[port].replies.delete();
+      partners[port].record_replies = 1;
+      partners[port].drop_rx_nacks = 1;
+      partners[port].overrun_frames = 1;
+      send(make_sized_packet(port, vc, destination, DUPLICATE_WORDS));
+      deadline = $realtime + 10000.0;
+      while ((partners[port].queued_words() > 0 || partners[port].open_frame != null) && $realtime < deadline) #100;
+      #4000;
+      partners[port].record_replies = 0;
+      if (!replied(port, K_NACK, 8'(sequence_number + 1), what)) begin
+        fail($sformatf("%s: port %0d sent no NACK %0d for the overflow", what, port, 8'(sequence_number + 1)));
+      end
+      check_bytes(REG_PORT_STATS + 7'(port), int'(stats[7:0]) + 1, int'(stats[15:8]) + 1, -1, -1,
+                  $sformatf("%s, PORT_STATS_%0d", what, port));
+
+      // return the credit and drain every packet
+      partners[destination].hold_credit[vc] = 0;
+      wait_delivered(200000.0, what);
+      partners[port].drop_rx_nacks = 0;
+      note($sformatf("duplicate on port %0d VC %0d: every packet delivered after the credit returned", port, vc));
+    endtask
+
+    task test_duplicate_full_region();
+      partner_defaults();
+      restart_chip();
+      clear_counters();
+      duplicate_case(1, 1 % VC_COUNT, 2);
+      duplicate_case(2, 0, 3);
+      duplicate_case(3, VC_COUNT - 1, 1);
+      report_partners();
+    endtask
+
     // one run by name
     task run(input string test_list);
       string names[$];
@@ -2947,6 +3233,9 @@
         "end_flag_eop_word": test_end_flag_eop_word();
         "end_flag_middle_word": test_end_flag_middle_word();
         "end_flag_wrap": test_end_flag_wrap();
+        "damaged_control": test_damaged_control();
+        "soft_reset_outbound": test_soft_reset_outbound();
+        "duplicate_full_region": test_duplicate_full_region();
         default: fail($sformatf("no run named %s", test_name));
       endcase
       extraction_on = 0;
--- a/tb/link_partner_pkg.sv
+++ b/tb/link_partner_pkg.sv
@@ -133,6 +133,19 @@
     // the open frame's EDF waits while this is set
     bit hold_edf;
 
+    // words that go out as they are, ahead of every other word
+    word_t raw_words[$];
+
+    // the last frame closed, kept for sending again
+    frame last_frame;
+
+    // VCs whose region is not drained, so that no credit returns to the device
+    bit hold_credit[VC_COUNT];
+
+    // ACKs and NACKs from the device, in arrival order, while recording
+    bit record_replies;
+    word_t replies[$];
+
     // VCs of the new frames from the device, in link order, while recording
     bit record_frame_vcs;
     int frame_vcs[$];
@@ -231,6 +244,9 @@
       stray_acks = 0;
       stray_acks_sent = 0;
       hold_edf = 0;
+      last_frame = null;
+      record_replies = 0;
+      foreach (hold_credit[vc]) hold_credit[vc] = 0;
       overrun_frames = 0;
       open_overrun = 0;
       hold_frames = 0;
@@ -342,6 +358,7 @@
       line_acks.delete();
       late_replies.delete();
       late_reply_due.delete();
+      raw_words.delete();
       assembly_ended = 0;
       ack_cover_sequence.delete();
       ack_cover_time.delete();
@@ -374,7 +391,7 @@
 
     // nothing left to send or acknowledge
     function bit idle();
-      return queued_words() == 0 && unacked.size() == 0 && !in_frame;
+      return queued_words() == 0 && raw_words.size() == 0 && unacked.size() == 0 && !in_frame;
     endfunction
 
     function bit active();
@@ -583,11 +600,13 @@
         end
         K_ACK: begin
           if (measuring) control_rx++;
+          if (record_replies) replies.push_back(word);
           if (in_frame && rx_replayed) replay_acks++;
           take_reply(word);
         end
         K_NACK: begin
           if (measuring) control_rx++;
+          if (record_replies) replies.push_back(word);
           if (in_frame && rx_replayed) replay_nacks++;
           take_reply(word);
         end
@@ -784,7 +803,7 @@
         ack_pending = 1;
         ack_sequence = rx_sequence;
       end
-      if (drain_interval[rx_vc] == 0) begin
+      if (drain_interval[rx_vc] == 0 && !hold_credit[rx_vc]) begin
         while (region_committed[rx_vc] > 0) drain_word(rx_vc);
       end
     endfunction
@@ -953,6 +972,13 @@
       open_overrun = 0;
     endfunction
 
+    // send a closed frame again as it was, as after a lost ACK and a time-out
+    function void resend_frame(input frame item);
+      raw_words.push_back(control_word(K_SDF, 8'(item.vc), item.sequence_number));
+      foreach (item.words[i]) raw_words.push_back(item.words[i]);
+      raw_words.push_back(control_word(K_EDF, item.crc[15:8], item.crc[7:0]));
+    endfunction
+
     function void start_replay();
       replaying = 0;
       foreach (unacked[i]) begin
@@ -1044,6 +1070,7 @@
             note($sformatf("%s: losing the EDF of frame %0d on VC %0d", name(), item.sequence_number, vc));
           end
           item.closed = 1;
+          last_frame = item;
           open_frame = null;
           open_overrun = 0;
           return 1;
@@ -1114,6 +1141,7 @@
       service_late_replies();
       service_timeout();
       for (int vc = 0; vc < VC_COUNT; vc++) begin
+        if (hold_credit[vc]) continue;
         if (drain_interval[vc] == 0) begin
           while (region_committed[vc] > 0) drain_word(vc);
         end
@@ -1128,6 +1156,9 @@
       words_since_repeat++;
       if (measuring) slots_tx++;
 
+      // raw words
+      if (raw_words.size() > 0) return raw_words.pop_front();
+
       // first replayed word
       if (replaying && replay_first) return replay_word();
 
