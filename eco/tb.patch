--- a/tb/anatase_mod_tb.sv
+++ b/tb/anatase_mod_tb.sv
@@ -165,7 +165,7 @@
     return {opcode, 6'b000000, rail, window, 1'b0, entry, 8'h00, half};
   endfunction
 
-  function automatic logic [63:0] swap_word();
+  function automatic logic [63:0] swap_request();
     return {OP_SWAP, 56'h0};
   endfunction
 
@@ -173,6 +173,7 @@
   typedef struct packed {
     logic [63:0] data;
     logic        frame;
+    logic        commit;           // committing frame start of the armed swap
     longint      accept_edge;
     longint      write_edge;
     longint      read_edge;
@@ -241,6 +242,19 @@
   logic [9:0]  low_target = '0;
   logic [31:0] low_data = '0;
 
+  // ECO swap state
+  bit          swap_armed = 0;
+  bit          frame_wanted = 0;
+  longint      arm_edge = -1;
+  longint      commit_edge = -1;     // f + 2, once the committing frame start is read
+  longint      commit_read_edge = -1;
+  longint      commits = 0;
+  longint      dropped_highs = 0;
+  longint      dropped_requests = 0;
+  int          frames_waiting_at_arm = 0;
+  longint      last_accept_edge = -1;
+  longint      scheduler_stops = 0;
+
   // registers
   int coef [SKEW_TAPS];
   int gain_ii = 1024;
@@ -359,6 +373,9 @@
     active_bank = 1'b0;
     accepted_bank = 1'b0;
     low_valid = 0;
+    swap_armed = 0;
+    frame_wanted = 0;
+    commit_edge = -1;
     for (int k = 0; k < SKEW_TAPS; k++)
       coef[k] = (k == REF_TAP) ? 1024 : 0;
     gain_ii = 1024;
@@ -409,12 +426,14 @@
 
     if (first_accept_after_reset < 0)
       first_accept_after_reset = t;
+    last_accept_edge = t;
 
     if (user[0] !== 1'b1) begin
       low_valid = 0;
       word = '0;
       word.data = data;
       word.frame = user[1];
+      word.commit = swap_armed && frame_wanted && user[1] === 1'b1;
       word.accept_edge = t;
       word.write_edge = -1;
       word.read_edge = -1;
@@ -424,6 +443,8 @@
         frames_accepted++;
         last_frame_accept = t;
       end
+      if (word.commit)
+        frame_wanted = 0;
       return;
     end
 
@@ -447,20 +468,43 @@
         low_data = data[31:0];
       end
       OP_HIGH: begin
-        if (low_valid && low_target == target)
+        if (swap_armed)
+          dropped_highs++;
+        else if (low_valid && low_target == target)
           table_pending.push_back('{edge_at: t + 3, bank: ~accepted_bank, rail: data[49], window: data[48],
                                     entry: data[46:40], data: {data[31:0], low_data}});
         low_valid = 0;
       end
       OP_SWAP: begin
         low_valid = 0;
-        accepted_bank = ~accepted_bank;
-        swap_pending.push_back(t + 4);
+        if (swap_armed) begin
+          dropped_requests++;
+        end else begin
+          swap_armed = 1;
+          frame_wanted = 1;
+          arm_edge = t;
+          frames_waiting_at_arm = 0;
+          foreach (port_q[index])
+            frames_waiting_at_arm += port_q[index].frame;
+          foreach (buffer_q[index])
+            frames_waiting_at_arm += buffer_q[index].frame;
+        end
       end
       default: low_valid = 0;
     endcase
   endtask
 
+  // MODEL: ECO COMMIT
+  // The committing frame start is read at edge f. Table reads from f + 3 use
+  // the new bank, and words accepted from f + 2 on no longer meet the swap.
+  task automatic end_armed(input longint t);
+    if (swap_armed && commit_edge >= 0 && t >= commit_edge) begin
+      swap_armed = 0;
+      commit_edge = -1;
+      accepted_bank = ~accepted_bank;
+    end
+  endtask
+
   // MODEL: BUFFER READS AND WRITES
   task automatic schedule(input longint t);
     bit read_now;
@@ -468,10 +512,12 @@
 
     read_now = 0;
     if (scheduler_run && t == next_slot) begin
-      if (buffer_q.size() > 0)
+      if (buffer_q.size() > 0) begin
         read_now = 1;
-      else
+      end else begin
         scheduler_run = 0;
+        scheduler_stops++;
+      end
     end else if (!scheduler_run && buffer_q.size() > 0) begin
       read_now = 1;
     end
@@ -480,6 +526,12 @@
       word = buffer_q.pop_front();
       word.read_edge = t;
       split_q.push_back(word);
+      if (word.commit) begin
+        swap_pending.push_back(t + 3);
+        commit_edge = t + 2;
+        commit_read_edge = t;
+        commits++;
+      end
       scheduler_run = 1;
       next_slot = t + SLOT_CLOCKS;
       words_read++;
@@ -747,6 +799,7 @@
         fail("a word was accepted while the internal reset is asserted");
       model_reset(edge_count, next_is_reset);
     end else begin
+      end_armed(edge_count);
       if (accepted)
         take_word(edge_count, data, user, last);
       schedule(edge_count);
@@ -880,7 +933,17 @@
   endtask
 
   task automatic swap_banks();
-    send(swap_word(), 2'b01, 1'b1);
+    send(swap_request(), 2'b01, 1'b1);
+  endtask
+
+  // A swap request commits on the next frame start, so a setup swap sends
+  // one in the fill pattern and waits for the commit.
+  task automatic commit_swap();
+    swap_banks();
+    send(background_data(), 2'b10);
+    flush();
+    while (swap_armed)
+      @(model_step);
   endtask
 
   task automatic pulse_reset(input int periods);
@@ -957,7 +1020,7 @@
   task automatic load_both(input int first_kind, input int second_kind);
     make_image(first_kind);
     load_image();
-    swap_banks();
+    commit_swap();
     make_image(second_kind);
     load_image();
     flush();
@@ -1004,7 +1067,7 @@
 
     make_image(0);
     load_image();
-    swap_banks();
+    commit_swap();
     flush();
 
     measure_latency(latency);
@@ -1424,7 +1487,7 @@
     int pairs [12][2];
     image_impulse();
     load_image();
-    swap_banks();
+    commit_swap();
     flush();
 
     pairs = '{'{0, 0}, '{1, 0}, '{2, 2}, '{3, 1}, '{4, 0}, '{5, 7}, '{6, 6}, '{9, 3}, '{12, 12},
@@ -1454,7 +1517,7 @@
 
     make_image(2);
     load_image();
-    swap_banks();
+    commit_swap();
     flush();
 
     // latency from several start phases, each after the scheduler has stopped
@@ -1499,7 +1562,7 @@
   task automatic test_burst();
     make_image(2);
     load_image();
-    swap_banks();
+    commit_swap();
     flush();
 
     // full-rate bursts longer than two read slots
@@ -1698,7 +1761,7 @@
       write_entry(1, 0, 7'd0, {phase_q[3], phase_q[2], phase_q[1], phase_q[0]});
       write_entry(0, 1, 7'd0, 64'h0);
       write_entry(1, 1, 7'd0, 64'h0);
-      swap_banks();
+      commit_swap();
       for (int g = 0; g < 4; g++)
         write_register(REG_GAIN_II + 8'(g), 16'(gains[g]));
       clocks(45);
@@ -1716,7 +1779,7 @@
     int settings [5][12];
     image_extreme();
     load_image();
-    swap_banks();
+    commit_swap();
     flush();
 
     // clipping in the window sum
@@ -1759,7 +1822,7 @@
     // Booth groups of all ones in every coefficient and gain
     make_image(3);
     load_image();
-    swap_banks();
+    commit_swap();
     for (int round = 0; round < 2; round++) begin
       for (int k = 0; k < SKEW_TAPS; k++)
         write_register(8'(k), (round == 1 || k == REF_TAP) ? 16'h03ff : 16'h0fff);
@@ -1847,10 +1910,10 @@
     // the case has rrc_a035 in bank 0 and reset registers
     make_image(1);
     load_image();
-    swap_banks();
+    commit_swap();
     make_image(0);
     load_image();
-    swap_banks();
+    commit_swap();
     flush();
     wait_idle();
     clocks(40);
@@ -1891,6 +1954,663 @@
     $display("model case: %0d lines, %0d differ from the pins, %0d from the bench", CASE_LINES, model_misses,
              bench_misses);
     clocks(20);
+    eco_model_case();
+  endtask
+
+  // ECO STIMULUS
+  // A word pushed after the model step of edge t is accepted at edge t + 1
+  // while s_axis_tready is high, so the source must be idle before the call.
+  task automatic send_at(input longint target, input logic [63:0] data, input logic [1:0] user,
+                         input logic last = 1'b0);
+    if (edge_count >= target) begin
+      fail($sformatf("word for edge %0d placed after edge %0d", target, edge_count));
+      return;
+    end
+    until_edge(target - 1);
+    send(data, user, last);
+    until_edge(target);
+    if (last_accept_edge != target)
+      fail($sformatf("word placed for edge %0d was not accepted at that edge", target));
+  endtask
+
+  function automatic logic [63:0] random_entry();
+    return {random_sum(12000), random_sum(12000), random_sum(12000), random_sum(12000)};
+  endfunction
+
+  // Returns after edge f - 1, when the committing frame start heads the
+  // buffer and the next read slot is the following edge.
+  task automatic until_before_commit_read();
+    while (!(scheduler_run && next_slot == edge_count + 1 && buffer_q.size() > 0 && buffer_q[0].commit))
+      @(model_step);
+  endtask
+
+  // Read edge of the committing frame start, once it waits in the buffer
+  // and the scheduler runs
+  function automatic longint commit_read_forecast();
+    foreach (buffer_q[index])
+      if (buffer_q[index].commit && scheduler_run)
+        return next_slot + SLOT_CLOCKS * index;
+    return -1;
+  endfunction
+
+  task automatic wait_commit(input longint count);
+    while (commits < count || swap_armed)
+      @(model_step);
+  endtask
+
+  task automatic expect_count(input string what, input longint actual, input longint expected);
+    if (actual != expected)
+      fail($sformatf("%s: %0d, expected %0d", what, actual, expected));
+  endtask
+
+  task automatic quiet();
+    fill_level = 0;
+    frame_period = 0;
+    wait_idle();
+  endtask
+
+  // Data words with frame starts on the last ones, so that on an idle
+  // modulator the frame starts wait in the buffer.
+  task automatic words_ahead(input int count, input int frames);
+    for (int index = 0; index < count; index++)
+      send({$urandom, $urandom}, (index >= count - frames) ? 2'b10 : 2'b00);
+  endtask
+
+  // R5: frame starts accepted before the swap request never commit it.
+  task automatic buffer_cases();
+    int frames [5];
+    longint commits_before;
+    longint accept_edge;
+    quiet();
+    frames = '{0, 0, 1, 3, 5};
+
+    for (int round = 0; round < 5; round++) begin
+      wait_idle();
+      clocks(10 + 7 * round);
+      commits_before = commits;
+      if (round > 0)
+        words_ahead(6, frames[round]);
+      swap_banks();
+      if (round == 4)
+        words_ahead(3, 3);
+      else
+        send({$urandom, $urandom}, 2'b10);
+      send({$urandom, $urandom}, 2'b00);
+      send({$urandom, $urandom}, 2'b10);
+      send({$urandom, $urandom}, 2'b00);
+      flush();
+      expect_count("frame starts waiting at the swap request", frames_waiting_at_arm,
+                   (round == 4) ? 5 : frames[round]);
+      wait_commit(commits_before + 1);
+      expect_count("commits", commits, commits_before + 1);
+    end
+
+    // the committing frame start accepted two clocks before a read slot, so
+    // that it waits in the holding register, and around that clock
+    for (int offset = -2; offset <= 2; offset++) begin
+      wait_idle();
+      commits_before = commits;
+      words_ahead(4, 1);
+      swap_banks();
+      flush();
+      clocks(2);
+      send_at(next_slot - 2 + offset, {$urandom, $urandom}, 2'b10);
+      words_ahead(3, 2);
+      flush();
+      wait_commit(commits_before + 1);
+    end
+
+    // A commit on a lone frame start, then a full buffer while the next swap
+    // is armed. The buffer address of the old committing frame start comes
+    // round again one word before the new one, and must not commit. Behind a
+    // full buffer the commit comes at most 8,192 + 16 clocks after the
+    // committing frame start's acceptance.
+    wait_idle();
+    commits_before = commits;
+    swap_banks();
+    send({$urandom, $urandom}, 2'b10);
+    flush();
+    wait_commit(commits_before + 1);
+    wait_idle();
+    fill_level = 2 * BUFFER_WORDS;
+    for (int count = 0; count < 2000 && outstanding_words < BUFFER_WORDS; count++)
+      @(model_step);
+    commits_before = commits;
+    swap_banks();
+    send({$urandom, $urandom}, 2'b10);
+    flush();
+    accept_edge = last_accept_edge;
+    clocks(100);
+    fill_level = 0;
+    wait_commit(commits_before + 1);
+    $display("committing frame start behind a full buffer: accepted at edge %0d, commit at edge %0d", accept_edge,
+             commit_read_edge + 2);
+    if (commit_read_edge + 2 - accept_edge > BUFFER_WORDS * SLOT_CLOCKS + 16)
+      fail("the commit behind a full buffer comes later than 8,208 clocks after the frame start");
+    if (commit_read_edge + 2 - accept_edge < (BUFFER_WORDS - 2) * SLOT_CLOCKS)
+      fail("the buffer was not full when the committing frame start was accepted");
+    quiet();
+
+    // frame starts in a running stream, the request at random points of a frame
+    fill_level = 4;
+    frame_period = 2;
+    for (int round = 0; round < 6; round++) begin
+      clocks(40 + $urandom_range(120));
+      commits_before = commits;
+      swap_banks();
+      flush();
+      if (frames_waiting_at_arm == 0)
+        fail("no frame start waits in the buffer at the swap request");
+      wait_commit(commits_before + 1);
+    end
+    fill_level = 0;
+    wait_idle();
+    clocks(20);
+  endtask
+
+  // Window 0 of both rails holds one entry everywhere, so each bank gives
+  // fixed samples and the first sample of the new bank is easy to place.
+  localparam int BANK_FIRST [4] = '{1600, 3200, 4800, 6400};
+  localparam int BANK_SECOND [4] = '{-1600, -4800, 8000, 11200};
+
+  task automatic image_constant(input int phases [4]);
+    for (int rail = 0; rail < 2; rail++)
+      for (int entry = 0; entry < 128; entry++) begin
+        image[rail][0][entry] = {16'(phases[3]), 16'(phases[2]), 16'(phases[1]), 16'(phases[0])};
+        image[rail][1][entry] = 64'h0;
+      end
+  endtask
+
+  task automatic rails_switch(input int new_delay_i, input int new_delay_q, input int old_bank [4],
+                              input int new_bank [4]);
+    longint commits_before;
+    longint observed_before;
+    longint first_i;
+    longint first_q;
+    int expected;
+
+    write_register(REG_DELAY_I, 16'(new_delay_i));
+    write_register(REG_DELAY_Q, 16'(new_delay_q));
+    flush();
+    clocks(40);
+    commits_before = commits;
+    swap_banks();
+    send({$urandom, $urandom}, 2'b10);
+    flush();
+    wait_commit(commits_before + 1);
+    observed_before = observed_frames;
+    while (observed_frames == observed_before)
+      @(model_step);
+    clocks(8);
+
+    // I changes on the flagged sample, Q two samples later plus the delay difference
+    first_i = 4*observed_frame_edge + (REF_TAP + new_delay_i) % 4;
+    first_q = first_i + 2 + new_delay_q - new_delay_i;
+    for (int offset = -4; offset < 4; offset++) begin
+      expected = (offset < 0) ? old_bank[offset + 4] / 16 : new_bank[offset] / 16;
+      if (!predicted_known[sample_slot(first_i + offset)] || !predicted_known[sample_slot(first_q + offset)])
+        fail($sformatf("delays %0d/%0d: sample %0d from the frame start is not predicted", new_delay_i,
+                       new_delay_q, offset));
+      if (seen_i[sample_slot(first_i + offset)] != expected || seen_q[sample_slot(first_q + offset)] != expected)
+        fail($sformatf("delays %0d/%0d: sample %0d from the frame start shows I %0d Q %0d, expected %0d",
+                       new_delay_i, new_delay_q, offset, seen_i[sample_slot(first_i + offset)],
+                       seen_q[sample_slot(first_q + offset)], expected));
+    end
+  endtask
+
+  // R5: a swap request as the next word after a lone committing frame start,
+  // then a whole turn of buffer addresses at line rate before the next frame
+  // start. The data word written at the old frame start's address must not
+  // commit the new swap, so the bank is checked up to the frame's first symbol.
+  task automatic address_turn_case(input int held_bank [4], input int next_bank [4]);
+    longint commits_before;
+    longint start;
+    longint observed_before;
+    longint first_i;
+    longint first_q;
+    int expected;
+
+    quiet();
+    clocks(40);
+    commits_before = commits;
+    swap_banks();
+    send({$urandom, $urandom}, 2'b10);
+    flush();
+    wait_commit(commits_before + 1);
+    swap_banks();
+    flush();
+    expect_count("second swap request armed at", arm_edge, last_accept_edge);
+
+    // one data word per read slot, no frame start
+    start = edge_count;
+    for (int index = 1; index <= BUFFER_WORDS + 1; index++) begin
+      until_edge(start + SLOT_CLOCKS * index);
+      send({$urandom, $urandom});
+    end
+    until_edge(start + SLOT_CLOCKS * (BUFFER_WORDS + 2));
+    expect_count("commits before the next frame start", commits, commits_before + 1);
+    if (!swap_armed)
+      fail("the swap is no longer armed before its frame start");
+
+    observed_before = observed_frames;
+    send({$urandom, $urandom}, 2'b10);
+    flush();
+    wait_commit(commits_before + 2);
+    while (observed_frames == observed_before)
+      @(model_step);
+    clocks(8);
+
+    // the last three read slots before the frame start and its first symbol
+    first_i = 4*observed_frame_edge + REF_TAP % 4;
+    first_q = first_i + 2;
+    for (int offset = -12 * SLOT_CLOCKS; offset < 4; offset++) begin
+      expected = (offset < 0) ? held_bank[offset & 3] / 16 : next_bank[offset] / 16;
+      if (!predicted_known[sample_slot(first_i + offset)] || !predicted_known[sample_slot(first_q + offset)])
+        fail($sformatf("address turn: sample %0d from the frame start is not predicted", offset));
+      if (seen_i[sample_slot(first_i + offset)] != expected || seen_q[sample_slot(first_q + offset)] != expected)
+        fail($sformatf("address turn: sample %0d from the frame start shows I %0d Q %0d, expected %0d", offset,
+                       seen_i[sample_slot(first_i + offset)], seen_q[sample_slot(first_q + offset)], expected));
+    end
+    clocks(20);
+  endtask
+
+  // R1: both rails change banks on the committing frame's first symbol.
+  task automatic rails_cases();
+    int pairs [4][2];
+    image_constant(BANK_FIRST);
+    load_image();
+    commit_swap();
+    image_constant(BANK_SECOND);
+    load_image();
+    flush();
+
+    // each switch goes back to the other bank
+    fill_level = 3;
+    pairs = '{'{0, 0}, '{3, 3}, '{2, 7}, '{9, 1}};
+    foreach (pairs[index])
+      if (index % 2 == 0)
+        rails_switch(pairs[index][0], pairs[index][1], BANK_FIRST, BANK_SECOND);
+      else
+        rails_switch(pairs[index][0], pairs[index][1], BANK_SECOND, BANK_FIRST);
+    write_register(REG_DELAY_I, 16'd0);
+    write_register(REG_DELAY_Q, 16'd0);
+    address_turn_case(BANK_SECOND, BANK_FIRST);
+
+    // random banks, so that an entry from the macro that was not read shows
+    fill_level = 0;
+    wait_idle();
+    load_both(2, 3);
+    fill_level = 3;
+    frame_period = 4;
+    for (int round = 0; round < 10; round++) begin
+      longint commits_before;
+      clocks($urandom_range(100));
+      commits_before = commits;
+      swap_banks();
+      flush();
+      wait_commit(commits_before + 1);
+    end
+    clocks(100);
+  endtask
+
+  // R6, R13, R14: table high halves and swap requests that meet an armed
+  // swap are dropped. Entries 127 and 0 are read by the all-ones and
+  // all-zeros words that follow, so a write that lands in the wrong bank shows.
+  task automatic commit_on_ones(input longint commits_before);
+    send('1, 2'b10);
+    send('1);
+    send('0);
+    send('1);
+    flush();
+    wait_commit(commits_before + 1);
+    wait_idle();
+    clocks(20);
+  endtask
+
+  task automatic drop_cases();
+    logic [63:0] value;
+    longint start;
+    longint arm;
+    longint read_edge;
+    longint commits_before;
+    longint highs_before;
+    longint requests_before;
+
+    quiet();
+
+    // edges a - 2 to a + 5
+    for (int round = 0; round < 2; round++) begin
+      wait_idle();
+      commits_before = commits;
+      highs_before = dropped_highs;
+      requests_before = dropped_requests;
+      words_ahead(4, 0);
+      flush();
+      start = edge_count + 2;
+      value = random_entry();
+      send_at(start, entry_word(OP_LOW, round[0], 0, 7'd127, value[31:0]), 2'b01);
+      send_at(start + 1, entry_word(OP_HIGH, round[0], 0, 7'd127, value[63:32]), 2'b01);
+      arm = start + 2;
+      send_at(arm, swap_request(), 2'b01, 1'b1);
+      if (round == 0) begin
+        value = random_entry();
+        send_at(arm + 1, entry_word(OP_LOW, 1, 1, 7'd127, value[31:0]), 2'b01);
+        send_at(arm + 2, entry_word(OP_HIGH, 1, 1, 7'd127, value[63:32]), 2'b01);
+        send_at(arm + 3, swap_request(), 2'b01, 1'b1);
+      end else begin
+        send_at(arm + 1, swap_request(), 2'b01, 1'b1);
+        value = random_entry();
+        send_at(arm + 2, entry_word(OP_LOW, 0, 1, 7'd0, value[31:0]), 2'b01);
+        send_at(arm + 3, entry_word(OP_HIGH, 0, 1, 7'd0, value[63:32]), 2'b01);
+      end
+      value = random_entry();
+      send_at(arm + 4, entry_word(OP_LOW, 1, 0, 7'd0, value[31:0]), 2'b01);
+      send_at(arm + 5, entry_word(OP_HIGH, 1, 0, 7'd0, value[63:32]), 2'b01);
+      expect_count("swap armed at", arm_edge, arm);
+      commit_on_ones(commits_before);
+      expect_count("high halves dropped", dropped_highs, highs_before + 2);
+      expect_count("swap requests dropped", dropped_requests, requests_before + 1);
+    end
+
+    // edges f to f + 2
+    for (int round = 0; round < 4; round++) begin
+      wait_idle();
+      commits_before = commits;
+      highs_before = dropped_highs;
+      requests_before = dropped_requests;
+      words_ahead(3, 1);
+      swap_banks();
+      words_ahead(1, 1);
+      words_ahead(2, 0);
+      flush();
+      until_before_commit_read();
+      read_edge = edge_count + 1;
+      value = random_entry();
+      case (round)
+        0: begin
+          send_at(read_edge, entry_word(OP_LOW, 0, 0, 7'd127, value[31:0]), 2'b01);
+          send_at(read_edge + 1, entry_word(OP_HIGH, 0, 0, 7'd127, value[63:32]), 2'b01);
+        end
+        1: begin
+          send_at(read_edge + 1, entry_word(OP_LOW, 1, 1, 7'd127, value[31:0]), 2'b01);
+          send_at(read_edge + 2, entry_word(OP_HIGH, 1, 1, 7'd127, value[63:32]), 2'b01);
+        end
+        2: send_at(read_edge + 1, swap_request(), 2'b01, 1'b1);
+        default: send_at(read_edge + 2, swap_request(), 2'b01, 1'b1);
+      endcase
+      expect_count("committing frame start read at", commit_read_edge, read_edge);
+
+      // a further frame start commits only the request of f + 2
+      commit_on_ones(commits_before + ((round == 3) ? 1 : 0));
+      expect_count("commits", commits, commits_before + ((round == 3) ? 2 : 1));
+      expect_count("high halves dropped", dropped_highs, highs_before + ((round == 0) ? 1 : 0));
+      expect_count("swap requests dropped", dropped_requests, requests_before + ((round == 2) ? 1 : 0));
+
+      // one more swap reads the bank that the write of f + 2 went to
+      commits_before = commits;
+      swap_banks();
+      commit_on_ones(commits_before);
+    end
+  endtask
+
+  // R13: a configuration packet right behind the committing frame start
+  // takes no clock from the stream.
+  task automatic packet_cases();
+    longint commits_before;
+    longint stops_before;
+    longint read_before;
+
+    quiet();
+    fill_level = 2;
+    clocks(200);
+    for (int round = 0; round < 4; round++) begin
+      commits_before = commits;
+      stops_before = scheduler_stops;
+      swap_banks();
+      send({$urandom, $urandom}, 2'b10);
+      write_register(REG_OFFSET_I, 16'(5 * round));
+      for (int index = 0; index < 3; index++)
+        write_entry(index[0], index[1], 7'($urandom), random_entry());
+      swap_banks();
+      write_entry(1, 1, 7'($urandom), random_entry());
+      write_register(REG_GAIN_QQ, 16'(1000 + round));
+      flush();
+      wait_commit(commits_before + 1);
+      read_before = words_read;
+      clocks(200);
+      expect_count("scheduler stops in the frame", scheduler_stops, stops_before);
+      if (words_read < read_before + 6)
+        fail($sformatf("only %0d words read in 200 clocks after the commit", words_read - read_before));
+    end
+
+    // a whole table load right behind the committing frame start, its
+    // first entries dropped and the rest written to the new shadow bank
+    commits_before = commits;
+    swap_banks();
+    send({$urandom, $urandom}, 2'b10);
+    make_image(4);
+    load_image();
+    flush();
+    wait_commit(commits_before + 1);
+    commits_before = commits;
+    swap_banks();
+    send({$urandom, $urandom}, 2'b10);
+    flush();
+    wait_commit(commits_before + 1);
+    clocks(400);
+  endtask
+
+  // Register writes are not held for a swap.
+  task automatic register_cases();
+    logic [7:0] addresses [8];
+    longint commits_before;
+
+    quiet();
+    commits_before = commits;
+    for (int index = 0; index < 40; index++)
+      send({$urandom, $urandom}, (index % 8 == 0) ? 2'b10 : 2'b00);
+    swap_banks();
+    send({$urandom, $urandom}, 2'b10);
+    flush();
+
+    addresses = '{8'h00, 8'(REF_TAP), REG_GAIN_II, REG_GAIN_IQ, REG_GAIN_QQ, REG_OFFSET_I, REG_DELAY_I,
+                  REG_DELAY_Q};
+    foreach (addresses[index]) begin
+      case (addresses[index])
+        REG_DELAY_I, REG_DELAY_Q: write_register(addresses[index], 16'($urandom_range(15)));
+        REG_OFFSET_I: write_register(addresses[index], 16'($urandom_range(200) - 100));
+        default: write_register(addresses[index], 16'($urandom_range(1200) - 200));
+      endcase
+      clocks(60);
+      if (!swap_armed)
+        fail("the swap committed before the register writes were checked");
+    end
+    wait_commit(commits_before + 1);
+    default_registers();
+    wait_idle();
+    clocks(40);
+  endtask
+
+  // A reset disarms a swap, and a swap request in the first clock after it arms one.
+  task automatic test_eco_reset();
+    longint commits_before;
+    longint read_edge;
+
+    load_both(2, 3);
+
+    // armed with no frame start yet, then frames after the reset
+    fill_level = 3;
+    clocks(100);
+    commits_before = commits;
+    swap_banks();
+    clocks(60);
+    pulse_reset(4);
+    frame_period = 3;
+    clocks(300);
+    expect_count("commits after a reset while armed", commits, commits_before);
+
+    // the committing frame start still in the buffer
+    fill_level = 0;
+    frame_period = 0;
+    wait_idle();
+    words_ahead(5, 2);
+    swap_banks();
+    words_ahead(3, 2);
+    flush();
+    clocks(20);
+    pulse_reset(4);
+    words_ahead(6, 3);
+    wait_idle();
+    expect_count("commits after a reset with the frame start buffered", commits, commits_before);
+
+    // the first reset edge from f - 2 to f + 5
+    for (int offset = 0; offset < 8; offset++) begin
+      wait_idle();
+      words_ahead(3, 0);
+      swap_banks();
+      words_ahead(2, 1);
+      flush();
+      clocks(4);
+      read_edge = commit_read_forecast();
+      if (read_edge < 0) begin
+        fail("the committing frame start is not in the buffer");
+        continue;
+      end
+      until_edge(read_edge - 6 + offset);
+      pulse_reset(4);
+      if (reset_start_edge < read_edge - 3 || reset_start_edge > read_edge + 6)
+        fail($sformatf("first reset edge %0d is not near the read at edge %0d", reset_start_edge, read_edge));
+      words_ahead(4, 2);
+      wait_idle();
+      clocks(40);
+    end
+
+    // a swap request as the first word after the reset, before and during an armed swap
+    for (int round = 0; round < 2; round++) begin
+      wait_idle();
+      if (round == 1)
+        swap_banks();
+      words_ahead(2, 1 - round);
+      flush();
+      if (swap_armed != (round == 1))
+        fail("the swap is not armed as the case needs before the reset");
+      commits_before = commits;
+      fork
+        pulse_reset(4);
+        begin
+          while (!reset_prev)
+            @(model_step);
+          swap_banks();
+        end
+      join
+      expect_count("swap request accepted at", arm_edge, reset_end_edge + 1);
+      if (!swap_armed)
+        fail("the swap request of the first clock after reset did not arm a swap");
+      words_ahead(3, 2);
+      flush();
+      wait_commit(commits_before + 1);
+      wait_idle();
+      clocks(40);
+    end
+  endtask
+
+  task automatic test_eco_swap();
+    rails_cases();
+    buffer_cases();
+    drop_cases();
+    packet_cases();
+    register_cases();
+  endtask
+
+  // MODEL CASE, ECO REVISION
+  // The case follows the base revision's case, which leaves rrc_a035 active,
+  // rrc_a025 in the shadow bank and the registers at reset. Its words carry
+  // their acceptance edge, counted from 1 at the first word.
+  localparam int ECO_CASE_WORDS = 46;
+  localparam int ECO_CASE_LINES = 2368;
+
+  // Lines other than comments, or -1 for a file that cannot be read
+  function automatic int data_lines(input string path);
+    int handle;
+    int count;
+    string text;
+    handle = $fopen(path, "r");
+    if (handle == 0)
+      return -1;
+    count = 0;
+    while ($fgets(text, handle) > 0)
+      if (text.len() > 1 && text.substr(0, 1) != "//")
+        count++;
+    $fclose(handle);
+    return count;
+  endfunction
+
+  task automatic eco_model_case();
+    logic [63:0] words [4*ECO_CASE_WORDS];
+    logic [11:0] lines [2*ECO_CASE_LINES];
+    string words_path;
+    string lines_path;
+    longint origin;
+    longint commits_before;
+    longint observed_before;
+    longint first_sample;
+    longint sample;
+    int file_i;
+    int file_q;
+    int model_misses;
+    int bench_misses;
+
+    words_path = "tests/cases/stream_eco_words.hex";
+    lines_path = "tests/cases/stream_eco_dac.hex";
+    if (data_lines(words_path) != ECO_CASE_WORDS || data_lines(lines_path) != ECO_CASE_LINES) begin
+      fail($sformatf("%s and %s must hold %0d words and %0d lines", words_path, lines_path, ECO_CASE_WORDS,
+                     ECO_CASE_LINES));
+      return;
+    end
+    $readmemh(words_path, words);
+    $readmemh(lines_path, lines);
+
+    wait_idle();
+    clocks(40);
+    commits_before = commits;
+    origin = edge_count + 1;
+    observed_before = observed_frames;
+    fork
+      for (int index = 0; index < ECO_CASE_WORDS; index++)
+        send_at(origin + longint'(words[4*index]), words[4*index + 3], words[4*index + 1][1:0],
+                words[4*index + 2][0]);
+      begin
+        while (observed_frames == observed_before)
+          @(model_step);
+        first_sample = 4*observed_frame_edge + (REF_TAP + delay_i) % 4;
+        model_misses = 0;
+        bench_misses = 0;
+        for (int line = 0; line < ECO_CASE_LINES; line++) begin
+          sample = first_sample + line;
+          until_edge(sample / 4 + 2);
+          file_i = int'($signed(lines[2*line]));
+          file_q = int'($signed(lines[2*line + 1]));
+          if (seen_i[sample_slot(sample)] != file_i || seen_q[sample_slot(sample)] != file_q) begin
+            model_misses++;
+            if (model_misses <= 5)
+              fail($sformatf("ECO case line %0d: pins show I %0d Q %0d, the model gives I %0d Q %0d", line,
+                             seen_i[sample_slot(sample)], seen_q[sample_slot(sample)], file_i, file_q));
+          end
+          if (!predicted_known[sample_slot(sample)] || predicted_i[sample_slot(sample)] != file_i ||
+              predicted_q[sample_slot(sample)] != file_q) begin
+            bench_misses++;
+            if (bench_misses <= 5)
+              fail($sformatf("ECO case line %0d: the bench predicts I %0d Q %0d (known %0d), the model I %0d Q %0d",
+                             line, predicted_i[sample_slot(sample)], predicted_q[sample_slot(sample)],
+                             predicted_known[sample_slot(sample)], file_i, file_q));
+          end
+        end
+      end
+    join
+    expect_count("commits in the ECO case", commits, commits_before + 3);
+    $display("ECO model case: %0d lines, %0d differ from the pins, %0d from the bench", ECO_CASE_LINES,
+             model_misses, bench_misses);
+    clocks(20);
   endtask
 
   // MAIN
@@ -1922,6 +2642,8 @@
       "extreme": test_extreme();
       "mbus": test_mbus();
       "model": test_model();
+      "eco_swap": test_eco_swap();
+      "eco_reset": test_eco_reset();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_bench();
@@ -1930,7 +2652,7 @@
   initial begin : watchdog
     watchdog_ns = 60000.0 * 0.8888;
     #1;
-    if (test_name == "workload")
+    if (test_name == "workload" || test_name == "eco_swap")
       watchdog_ns = 60000.0 * mod_period_ns;
     else
       watchdog_ns = 30000.0 * mod_period_ns;
