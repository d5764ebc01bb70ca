diff -ruN a/tb/harq_tb_bench.sv b/tb/harq_tb_bench.sv
--- a/tb/harq_tb_bench.sv
+++ b/tb/harq_tb_bench.sv
@@ -113,6 +113,12 @@
     bit vector_mode = 0;
     expected_word_t vector_drains [$];
 
+    // CAPTURED PORT EVENTS
+    bit capture_drains = 0;
+    expected_word_t captured [$];
+    bit log_accepts = 0;
+    longint accept_cycles [$];
+
     harq_scoreboard model = new();
 
     function void drain_done(drain_t record);
@@ -179,6 +185,7 @@
         if (core_reset_seen && vif.in_valid && !vif.in_ready && core_low == 0) ingest_stalls++;
         if (beat_taken) begin
           beats_accepted++;
+          if (log_accepts) accept_cycles.push_back(vif.cycle);
           last_accept[beat_now.process] = vif.cycle;
           queued_beats[beat_now.process]--;
           if (beat_now.last) queued_repetitions[beat_now.process]--;
@@ -197,6 +204,8 @@
         if (core_reset_seen && vif.dr_valid && vif.dr_ready && !quiet_window) begin
           if (vector_mode) check_vector_word(vif.dr_llr, vif.dr_process, vif.dr_first, vif.dr_last);
           else model.check_drain_word(vif.dr_llr, vif.dr_process, vif.dr_first, vif.dr_last);
+          if (capture_drains)
+            captured.push_back('{process: int'(vif.dr_process), first: vif.dr_first, last: vif.dr_last, llr: vif.dr_llr});
         end
         while (model.finished.size() != 0) drain_done(model.finished.pop_front());
         last_dr_valid = vif.dr_valid;
@@ -242,7 +251,7 @@
             vif.in_offset = OFFSET_W'(beat_now.offset);
             vif.in_first = beat_now.first;
             vif.in_last = beat_now.last;
-            vif.in_rsvd = 2'($urandom_range(3));
+            vif.in_rsvd = 2'(beat_now.rsvd);
             vif.in_valid = 1'b1;
           end else begin
             vif.in_valid = 1'b0;
diff -ruN a/tb/harq_tb_pkg.sv b/tb/harq_tb_pkg.sv
--- a/tb/harq_tb_pkg.sv
+++ b/tb/harq_tb_pkg.sv
@@ -27,6 +27,7 @@
     int offset;
     bit first;
     bit last;
+    int rsvd;                                      // in_rsvd, the beat's weight code
     longint not_before;                            // first cycle in which it may be presented
     bit deferred;                                  // outcome settled later by the test
   } beat_t;
@@ -129,6 +130,16 @@
       return value == -32 ? -31 : value;
     endfunction
 
+    // Codes 2 and 3 both shift by two. The shift rounds half away from zero.
+    function int weighted(int value, int rsvd);
+      int shift = rsvd == 3 ? 2 : rsvd;
+      int magnitude = value < 0 ? -value : value;
+      int rounded;
+      if (shift == 0) return value;
+      rounded = (magnitude + (1 << (shift - 1))) >> shift;
+      return value < 0 ? -rounded : rounded;
+    endfunction
+
     function int saturate(int value, int limit);
       if (value > limit) return limit;
       if (value < -limit) return -limit;
@@ -237,7 +248,7 @@
     endfunction
 
     // BEATS
-    function void combine_beat(int process, int offset, llr_word_t llr);
+    function void combine_beat(int process, int offset, llr_word_t llr, int rsvd);
       int words = proc[process].length * NB;
       int word_a = offset / 32;
       int word_b = (word_a + 1) % words;
@@ -251,7 +262,7 @@
           memory[physical][LANES*8] = 1'b1;
         end
         value = int'($signed(memory[physical][8*lane +: 8]));
-        memory[physical][8*lane +: 8] = 8'(saturate(value + lane_llr(llr, i), 127));
+        memory[physical][8*lane +: 8] = 8'(saturate(value + weighted(lane_llr(llr, i), rsvd), 127));
       end
       note_later_write(process, word_a);
       if (offset % 32 != 0) note_later_write(process, word_b);
@@ -311,7 +322,7 @@
       end
       while (recent_beats.size() != 0 && recent_beats[0].cycle + 16 < cycle) void'(recent_beats.pop_front());
       recent_beats.push_back('{process: process, cycle: cycle});
-      combine_beat(process, beat.offset, beat.llr);
+      combine_beat(process, beat.offset, beat.llr, beat.rsvd);
       if (beat.last) repetition_done(process, beat.rv);
     endfunction
 
diff -ruN a/tb/harq_tb_tests.sv b/tb/harq_tb_tests.sv
--- a/tb/harq_tb_tests.sv
+++ b/tb/harq_tb_tests.sv
@@ -167,10 +167,12 @@
       return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
     endfunction
 
+    // A negative weight code picks one at random.
     function void queue_beat(int process, int rv, int offset, bit first, bit last, llr_word_t llr,
-                             longint not_before = 0, bit deferred = 0);
+                             longint not_before = 0, bit deferred = 0, int rsvd = -1);
       beat_t beat;
       beat.llr = llr;
+      beat.rsvd = rsvd < 0 ? $urandom_range(3) : rsvd;
       beat.process = process;
       beat.rv = rv;
       beat.offset = offset;
@@ -183,9 +185,9 @@
       if (last) queued_repetitions[process]++;
     endfunction
 
-    function void queue_repetition(int process, int rv, int offset, int beats, int words);
+    function void queue_repetition(int process, int rv, int offset, int beats, int words, int rsvd = -1);
       for (int i = 0; i < beats; i++)
-        queue_beat(process, rv, (offset + 32 * i) % (32 * words), i == 0, i == beats - 1, random_llr());
+        queue_beat(process, rv, (offset + 32 * i) % (32 * words), i == 0, i == beats - 1, random_llr(), 0, 0, rsvd);
     endfunction
 
     function int region_words(int process);
@@ -1326,14 +1328,14 @@
       result_policy = RESULTS_PASS;
       for (int position = 0; position < 256; position++) values[position] = position < 255 ? position - 127 : 127;
 
-      // every sum through every shift
+      // every sum through every shift, unweighted so that the sums stay exact
       for (int shift = 0; shift < 4; shift++) begin
         set_config(shift, 0, 1);
         arm(20, 10, 2, 5);
         for (int rep = 0; rep < 5; rep++)
           for (int word = 0; word < 8; word++) begin
             for (int lane = 0; lane < LANES; lane++) llr[6*lane +: 6] = 6'(split_part(values[32 * word + lane], rep, 5));
-            queue_beat(20, rep % 4, 32 * word, word == 0, word == 7, llr);
+            queue_beat(20, rep % 4, 32 * word, word == 0, word == 7, llr, 0, 0, 0);
           end
         settle();
       end
@@ -1355,7 +1357,7 @@
       end
       check_counters();
 
-      // sums that land exactly on -128 in every lane, then climb back into the drain range
+      // sums that land exactly on -128 in every lane, then climb back into the drain range, unweighted
       for (int variant = 0; variant < 2; variant++) begin
         set_config(0, 0, 1);
         arm(25, 30 + variant, 1, 11);
@@ -1370,7 +1372,7 @@
               else value = (3 * lane + word + variant) % 32;
               llr[6*lane +: 6] = 6'(value);
             end
-            queue_beat(25, rep % 4, 32 * word, word == 0, word == NB - 1, llr);
+            queue_beat(25, rep % 4, 32 * word, word == 0, word == NB - 1, llr, 0, 0, 0);
           end
         settle();
       end
@@ -1579,7 +1581,8 @@
             longint target = beats_accepted;
             fields = $sscanf(line, "%s %h %h %h %h %h %h", command, a, b, c, d, e, llr);
             if (fields != 7) fail($sformatf("line %0d: %s", line_number, line));
-            queue_beat(int'(a[5:0]), int'(b[1:0]), int'(c[OFFSET_W-1:0]), d[0], e[0], llr);
+            // The vector file has no weight field and its drain words are for unweighted beats.
+            queue_beat(int'(a[5:0]), int'(b[1:0]), int'(c[OFFSET_W-1:0]), d[0], e[0], llr, 0, 0, 0);
             target++;
             // following BEAT lines go out back to back
             while (!$feof(file)) begin
@@ -1596,7 +1599,7 @@
               line_number++;
               fields = $sscanf(next_line, "%s %h %h %h %h %h %h", command, a, b, c, d, e, llr);
               if (fields != 7) fail($sformatf("line %0d: %s", line_number, next_line));
-              queue_beat(int'(a[5:0]), int'(b[1:0]), int'(c[OFFSET_W-1:0]), d[0], e[0], llr);
+              queue_beat(int'(a[5:0]), int'(b[1:0]), int'(c[OFFSET_W-1:0]), d[0], e[0], llr, 0, 0, 0);
               target++;
             end
             wait_accepted(target);
@@ -1729,10 +1732,10 @@
       result_policy = RESULTS_PASS;
       for (int process = 0; process < processes; process++) arm(process, 2 * process, 2, expected);
 
-      // one-beat repetitions in turn
+      // one-beat repetitions in turn, unweighted
       for (int i = 0; i < processes * (expected - 2); i++) begin
         int process = i % processes;
-        queue_beat(process, i % 4, $urandom_range(32 * region_words(process) - 1), 1, 1, random_llr());
+        queue_beat(process, i % 4, $urandom_range(32 * region_words(process) - 1), 1, 1, random_llr(), 0, 0, 0);
       end
       while (!vif.in_valid) cycles(1);
       cycles(8);
@@ -1751,7 +1754,7 @@
       // final drains of every process
       for (int i = 0; i < 2 * processes; i++) begin
         int process = i % processes;
-        queue_beat(process, 3, $urandom_range(32 * region_words(process) - 1), 1, 1, random_llr());
+        queue_beat(process, 3, $urandom_range(32 * region_words(process) - 1), 1, 1, random_llr(), 0, 0, 0);
       end
       settle();
       check_processes(0, processes - 1);
@@ -1823,6 +1826,218 @@
       check_counters();
     endtask
 
+    // REPETITION WEIGHTS
+    function int lane_value(llr_word_t llr, int lane);
+      return int'($signed(llr[6*lane +: 6]));
+    endfunction
+
+    function llr_word_t small_llr(int limit);
+      llr_word_t llr;
+      for (int lane = 0; lane < LANES; lane++) llr[6*lane +: 6] = 6'(int'($urandom_range(2 * limit)) - limit);
+      return llr;
+    endfunction
+
+    function llr_word_t drained(int process, int word);
+      int start = -1;
+      foreach (captured[i])
+        if (captured[i].process == process && captured[i].first) start = i;
+      if (start < 0 || start + word >= captured.size()) begin
+        fail($sformatf("no drain word %0d of process %0d was captured", word, process));
+        return '0;
+      end
+      return captured[start + word].llr;
+    endfunction
+
+    task test_weight_values();
+      int inputs [13] = '{1, -1, 2, -2, 3, -3, 5, -5, 6, -6, 31, -31, -32};
+      int halves [13] = '{1, -1, 1, -1, 2, -2, 3, -3, 3, -3, 16, -16, -16};
+      int quarters [13] = '{0, 0, 1, -1, 1, -1, 1, -1, 2, -2, 8, -8, -8};
+      llr_word_t llr;
+      start_run(20000);
+      result_policy = RESULTS_PASS;
+      capture_drains = 1;
+
+      // rounding table through each code
+      set_config(0, 0, 1);
+      for (int rsvd = 0; rsvd < 4; rsvd++) begin
+        llr = '0;
+        foreach (inputs[i]) llr[6*i +: 6] = 6'(inputs[i]);
+        arm(30, 40, 1, 1);
+        queue_beat(30, rsvd, 0, 1, 1, llr, 0, 0, rsvd);
+        settle();
+        foreach (inputs[i]) begin
+          int expected = rsvd == 1 ? halves[i] : rsvd > 1 ? quarters[i] : inputs[i] == -32 ? -31 : inputs[i];
+          int value = lane_value(drained(30, 0), i);
+          if (value != expected)
+            fail($sformatf("in_rsvd %0d: LLR %0d drained as %0d, expected %0d", rsvd, inputs[i], value, expected));
+        end
+      end
+
+      // every code on the first write and on the add
+      for (int first_code = 0; first_code < 4; first_code++)
+        for (int add_code = 0; add_code < 4; add_code++) begin
+          set_config((first_code + add_code) % 4, 0, 1);
+          arm(31, 44, 2, 2);
+          queue_repetition(31, 0, 32 * first_code + 5 * add_code, 8, 8, first_code);
+          queue_repetition(31, 1, 32 * add_code + 3 * first_code + 1, 8, 8, add_code);
+          settle();
+        end
+
+      // a first write that weights to zero over old sums
+      set_config(0, 0, 1);
+      arm(32, 50, 1, 1);
+      for (int word = 0; word < NB; word++) queue_beat(32, 0, 32 * word, word == 0, word == NB - 1, {32{6'd31}}, 0, 0, 0);
+      settle();
+      arm(33, 50, 1, 2);
+      for (int lane = 0; lane < LANES; lane++) llr[6*lane +: 6] = 6'(lane % 3 - 1);
+      queue_beat(33, 0, 37, 1, 1, llr, 0, 0, 2);
+      queue_beat(33, 1, 105, 1, 1, small_llr(9), 0, 0, 1);
+      settle();
+      if (drained(33, 1) != '0 || drained(33, 2) != '0)
+        fail($sformatf("words written with weighted zeros drained as %h and %h", drained(33, 1), drained(33, 2)));
+      capture_drains = 0;
+      check_counters();
+    endtask
+
+    // Each group starts on an idle block, so no other request waits for the state port and the
+    // one-beat repetitions go in on consecutive cycles. The spaced form puts a beat of another
+    // process between them, so the same word is two cycles back.
+    task same_word_group(int codes [$], int offsets [$], bit spaced, int limit);
+      arm(34, 60, 1, codes.size());
+      if (spaced) arm(35, 64, 1, codes.size() - 1);
+      cycles(16);
+      accept_cycles.delete();
+      log_accepts = 1;
+      foreach (codes[i]) begin
+        if (spaced && i > 0) queue_beat(35, 0, 32 * i + 11, 1, 1, small_llr(limit));
+        queue_beat(34, i % 4, offsets[i] % 128, 1, 1, small_llr(limit), 0, 0, codes[i]);
+      end
+      wait_ingest_idle();
+      log_accepts = 0;
+      for (int i = 1; i < accept_cycles.size(); i++)
+        if (accept_cycles[i] != accept_cycles[i - 1] + 1)
+          fail($sformatf("same-word group accepted in cycles %0d and %0d", accept_cycles[i - 1], accept_cycles[i]));
+      settle();
+    endtask
+
+    task test_weight_bypass();
+      start_run(30000);
+      result_policy = RESULTS_PASS;
+      set_config(0, 0, 1);
+
+      // every pair of codes, one and two cycles apart
+      for (int spaced = 0; spaced < 2; spaced++)
+        for (int first_code = 0; first_code < 4; first_code++)
+          for (int second_code = 0; second_code < 4; second_code++) begin
+            int offset = 32 * ((first_code + second_code) % NB) + 7 * second_code + spaced;
+            same_word_group('{first_code, second_code}, '{offset, offset + second_code}, spaced, 15);
+          end
+
+      // three in a row, the last one seeing both bypass registers
+      for (int variant = 0; variant < 8; variant++) begin
+        int offset = 32 * (variant % NB) + 13 * variant % 32;
+        same_word_group('{variant % 4, (variant + 1 + variant / 4) % 4, (variant + 3) % 4}, '{offset, offset, offset + 2}, 0,
+                        10);
+      end
+      check_counters();
+    endtask
+
+    task test_weight_wrap();
+      start_run(30000);
+      result_policy = RESULTS_PASS;
+
+      // repetitions longer than the region, a code per beat
+      for (int variant = 0; variant < 12; variant++) begin
+        int length = 1 + variant % 3;
+        int words = length * NB;
+        int offset = variant < 6 ? 32 * (words - 1) + 1 + 5 * variant : $urandom_range(32 * words - 1);
+        bit exact = variant % 2 == 0;
+        set_config(exact ? 0 : 2, 0, 1);
+        arm(36, 20 + 4 * variant, length, 2);
+        for (int rep = 0; rep < 2; rep++) begin
+          int beats = words + 1 + $urandom_range(words);
+          for (int beat = 0; beat < beats; beat++)
+            queue_beat(36, rep, (offset + 32 * beat + 17 * rep) % (32 * words), beat == 0, beat == beats - 1,
+                       exact ? small_llr(7) : random_llr(), 0, 0, (beat + variant + rep) % 4);
+        end
+        settle();
+      end
+
+      // across the end of the largest region
+      set_config(1, 0, 1);
+      arm(37, 0, 128, 1);
+      queue_beat(37, 0, 16370, 1, 0, random_llr(), 0, 0, 1);
+      queue_beat(37, 0, 18, 0, 0, random_llr(), 0, 0, 2);
+      queue_beat(37, 0, 50, 0, 1, random_llr(), 0, 0, 3);
+      settle();
+      check_counters();
+    endtask
+
+    // Four unweighted repetitions take every lane to +-124, a weighted one takes it to or past the
+    // limit (-128 included), and the rest bring it back into the drain range, where it is exact.
+    task test_weight_saturation();
+      int up_codes [NB] = '{1, 2, 3, 1};
+      int down_codes [NB] = '{2, 1, 3, 1};
+      llr_word_t llr;
+      start_run(20000);
+      result_policy = RESULTS_PASS;
+      set_config(0, 0, 1);
+      for (int variant = 0; variant < 2; variant++) begin
+        arm(38, 80 + variant, 1, 9);
+        for (int rep = 0; rep < 9; rep++)
+          for (int word = 0; word < NB; word++) begin
+            int code = rep == 4 ? up_codes[word] : rep == 8 ? down_codes[word] : 0;
+            for (int lane = 0; lane < LANES; lane++) begin
+              int sign = (lane + variant) % 2 == 0 ? 1 : -1;
+              int value;
+              if (rep < 4) value = 31 * sign;
+              else if (rep == 4) value = sign * (2 * (lane / 2) + word % 2);
+              else if (rep < 8) value = -31 * sign;
+              else value = -sign * (16 + lane % 16);
+              if (value == -31 && rep % 2 == 0) value = -32;
+              llr[6*lane +: 6] = 6'(value);
+            end
+            queue_beat(38, rep % 4, 32 * word, word == 0, word == NB - 1, llr, 0, 0, code);
+          end
+        settle();
+      end
+      check_counters();
+    endtask
+
+    // Words 0 and 1 carry x and -x, words 2 and 3 -x and x, so each pair must drain as negatives.
+    task test_weight_symmetry();
+      llr_word_t llr;
+      start_run(20000);
+      result_policy = RESULTS_PASS;
+      capture_drains = 1;
+      for (int variant = 0; variant < 12; variant++) begin
+        int reps = 1 + variant / 4;
+        set_config(variant % 4, 0, 1);
+        arm(39, 90, 1, reps);
+        for (int rep = 0; rep < reps; rep++)
+          for (int word = 0; word < NB; word++) begin
+            for (int lane = 0; lane < LANES; lane++) begin
+              int magnitude = (lane + 7 * rep) % 32 + (word < 2 ? 0 : 1);
+              int value = word == 0 || word == 3 ? magnitude : -magnitude;
+              if (value == 32) value = 31;
+              llr[6*lane +: 6] = 6'(value);
+            end
+            queue_beat(39, rep % 4, 32 * word, word == 0, word == NB - 1, llr, 0, 0, (variant + rep) % 4);
+          end
+        settle();
+        for (int pair = 0; pair < NB; pair += 2)
+          for (int lane = 0; lane < LANES; lane++) begin
+            int value = lane_value(drained(39, pair), lane);
+            int mirror = lane_value(drained(39, pair + 1), lane);
+            if (mirror != -value)
+              fail($sformatf("variant %0d word %0d lane %0d drained as %0d, its negated input as %0d", variant, pair,
+                             lane, value, mirror));
+          end
+      end
+      capture_drains = 0;
+      check_counters();
+    endtask
+
     // RUN
     task run_test(string name);
       longint start_cycle = vif.cycle;
@@ -1844,6 +2059,11 @@
         "random": test_random();
         "ingest_rate": test_ingest_rate();
         "refusals": test_refusals();
+        "weight_values": test_weight_values();
+        "weight_bypass": test_weight_bypass();
+        "weight_wrap": test_weight_wrap();
+        "weight_saturation": test_weight_saturation();
+        "weight_symmetry": test_weight_symmetry();
         default: fail($sformatf("unknown test '%s'", name));
       endcase
       $display("%s: %0d cycles, %0d beats, %0d drains, %0d drain words checked", name, vif.cycle - start_cycle,
