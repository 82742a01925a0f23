--- a/model/tmux_model_pkg.sv
+++ b/model/tmux_model_pkg.sv
@@ -8,6 +8,7 @@
   localparam int LINKS_PER_PARTITION = 12;
   localparam int CROSSINGS = 18;
   localparam int BANK_ENTRIES = 512;
+  localparam int CROSSING_CAP = 160;    // stored stubs of one crossing in a bank, ECO revision
 
   // TIMING FRAME
   localparam int CROSSING_CYCLES = 32;
@@ -358,6 +359,7 @@
     // FIGURES
     int drain_most;
     int packets_checked;
+    int checked_slice;
     int stubs_checked;
     int stubs_offered;
     int fate_count[6];
@@ -388,6 +390,7 @@
       slice_start = -1000;
       drain_most = 0;
       packets_checked = 0;
+      checked_slice = -1;
       stubs_checked = 0;
       stubs_offered = 0;
       truncations_checked = 0;
@@ -879,6 +882,7 @@
       if (drain > drain_most)
         drain_most = drain;
       packets_checked++;
+      checked_slice = sending.number;
     endfunction
 
     function void check_quad(int quad);
@@ -887,18 +891,21 @@
       bit [54:0] data;
       longint newest[LINKS_PER_QUAD];
       int position;
-      int unsure;
       int stored[CROSSINGS];
+      int offered[CROSSINGS];
+      longint last_stored[LINKS_PER_QUAD][CROSSINGS];
+      longint last_stored_link[LINKS_PER_QUAD];
       int wanted_truncations[LINKS_PER_QUAD][CROSSINGS];
       int sum;
+      int truncated;
+      int undecided;
+      bit truncating;
+      bit capped;
       bit cut;
       bit gap;
+      bit gaps[CROSSINGS];
 
       expected = sending.stubs[quad].items;
-      unsure = 0;
-      foreach (expected[i])
-        if (expected[i].fate == FATE_MAYBE_OVERFLOW)
-          unsure++;
 
       // STREAM AGAINST HEADERS
       position = 0;
@@ -941,11 +948,22 @@
       // COMPLETENESS AND TRUNCATION
       for (int crossing = 0; crossing < CROSSINGS; crossing++) begin
         stored[crossing] = 0;
+        offered[crossing] = 0;
         for (int link = 0; link < LINKS_PER_QUAD; link++)
           wanted_truncations[link][crossing] = 0;
+        if (header_count[quad][crossing] > CROSSING_CAP)
+          fail($sformatf("slice %0d quad %0d crossing %0d: COUNT %0d is over the cap of %0d", sending.number, quad, crossing,
+                         header_count[quad][crossing], CROSSING_CAP));
       end
 
-      if (expected.size() <= BANK_ENTRIES) begin
+      foreach (expected[i])
+        offered[expected[i].crossing]++;
+      truncating = expected.size() > BANK_ENTRIES;
+      for (int crossing = 0; crossing < CROSSINGS; crossing++)
+        if (offered[crossing] > CROSSING_CAP)
+          truncating = 1;
+
+      if (!truncating) begin
         foreach (expected[i]) begin
           entry = expected[i];
           if (entry.fate == FATE_MAYBE_OVERFLOW) begin
@@ -962,38 +980,77 @@
           end
         end
       end
-      else if (unsure > 0)
-        bench_fail($sformatf("slice %0d quad %0d: %0d stubs with %0d possible overflows leave the truncated set open", sending.number, quad,
-                             expected.size(), unsure));
       else begin
+        // Within a slice neither a full bank nor a crossing at the cap ever
+        // clears. A truncated stub therefore needs one of them at the end,
+        // and no later stub of its link and crossing may be stored. After a
+        // truncation that only a full bank explains, no later stub of the
+        // link may be stored at all.
         sum = 0;
-        foreach (expected[i])
-          if (expected[i].seen) begin
+        foreach (last_stored[link, crossing])
+          last_stored[link][crossing] = -1;
+        foreach (last_stored_link[link])
+          last_stored_link[link] = -1;
+        foreach (expected[i]) begin
+          entry = expected[i];
+          if (entry.seen) begin
             sum++;
-            stored[expected[i].crossing]++;
+            stored[entry.crossing]++;
+            last_stored[entry.link % LINKS_PER_QUAD][entry.crossing] = entry.arrived;
+            last_stored_link[entry.link % LINKS_PER_QUAD] = entry.arrived;
           end
-        if (sum != BANK_ENTRIES)
-          fail($sformatf("slice %0d quad %0d: %0d stubs stored of %0d offered, expected a full bank of %0d", sending.number, quad, sum,
-                         expected.size(), BANK_ENTRIES));
+        end
+
+        truncated = 0;
+        undecided = 0;
         for (int link = 0; link < LINKS_PER_QUAD; link++) begin
           gap = 0;
+          foreach (gaps[crossing])
+            gaps[crossing] = 0;
           foreach (expected[i]) begin
             entry = expected[i];
             if (entry.link % LINKS_PER_QUAD != link)
               continue;
-            if (!entry.seen) begin
-              gap = 1;
-              wanted_truncations[link][entry.crossing]++;
+            if (entry.seen) begin
+              if (entry.fate == FATE_MAYBE_OVERFLOW)
+                overflow[entry.link].settle(entry.arrived, 0);
+              if (gap || gaps[entry.crossing])
+                quad_fail($sformatf("slice %0d quad %0d crossing %0d: link %0d stub from edge %0d stored after an older one was truncated",
+                                    sending.number, quad, entry.crossing, entry.link, entry.arrived));
+              continue;
+            end
+
+            capped = stored[entry.crossing] >= CROSSING_CAP;
+            if (entry.fate == FATE_MAYBE_OVERFLOW) begin
+              if (entry.arrived < last_stored[link][entry.crossing]
+                  || (!capped && (sum < BANK_ENTRIES || entry.arrived < last_stored_link[link]))) begin
+                overflow[entry.link].settle(entry.arrived, 1);
+                overflows_settled++;
+              end
+              else
+                undecided++;
+              continue;
             end
-            else if (gap )
-              quad_fail($sformatf("slice %0d quad %0d: link %0d stub from edge %0d stored after an older stub of that link was truncated",
-                             sending.number, quad, entry.link, entry.arrived));
+
+            if (!capped && sum < BANK_ENTRIES) begin
+              quad_fail($sformatf("slice %0d quad %0d crossing %0d: stub of link %0d from edge %0d missing, crossing at %0d and bank at %0d",
+                                  sending.number, quad, entry.crossing, entry.link, entry.arrived, stored[entry.crossing], sum));
+              continue;
+            end
+            wanted_truncations[link][entry.crossing]++;
+            truncated++;
+            gaps[entry.crossing] = 1;
+            if (!capped)
+              gap = 1;
           end
         end
-        truncations_checked += expected.size() - sum;
+        if (undecided > 0)
+          bench_fail($sformatf("slice %0d quad %0d: %0d stubs could be overflows or truncations, which leaves the truncated set open",
+                               sending.number, quad, undecided));
+        truncations_checked += truncated;
       end
 
-      if (verbose && expected.size() > BANK_ENTRIES) begin
+      if (verbose && truncating) begin
         string text;
         text = "";
         for (int crossing = 0; crossing < CROSSINGS; crossing++)
@@ -1028,7 +1085,7 @@
         else begin
           if (header_overrun[quad][crossing])
             fail($sformatf("slice %0d quad %0d crossing %0d: OVERRUN set on a whole crossing", sending.number, quad, crossing));
-          if (header_count[quad][crossing] != stored[crossing] && expected.size() <= BANK_ENTRIES)
+          if (header_count[quad][crossing] != stored[crossing] && !truncating)
             fail($sformatf("slice %0d quad %0d crossing %0d: COUNT %0d, expected %0d", sending.number, quad, crossing,
                            header_count[quad][crossing], stored[crossing]));
         end
--- a/tb/tmux_tb.sv
+++ b/tb/tmux_tb.sv
@@ -746,6 +746,7 @@
       "resets": test_resets();
       "regs": test_regs();
       "counters": test_counters();
+      "cap": test_cap();
       default: model.bench_fail($sformatf("no test named %s", test_name));
     endcase
 
--- a/tb/tmux_tests.svh
+++ b/tb/tmux_tests.svh
@@ -856,3 +856,193 @@
   for (int link = 0; link < LINKS; link += 7)
     read_link_counters(link);
 endtask
+
+// CAP
+// The crossing cap of the ECO revision, in slice 1 on quads 0 to 5 and in
+// slice 2 on quads 6 to 17, so in both banks and in every partition. A
+// crossing goes past 160 stubs from one link in back-to-back cycles, from two
+// links in consecutive cycles and from two links in one cycle. In each bank
+// one quad also fills its bank, one takes crossings to exactly 160 and 159,
+// and one link sends about 450 stubs into one crossing, so that its
+// truncation count saturates. In slice 3 quads 0 to 4 take the crossings
+// capped in slice 1 again, below the cap. Quads 11 to 17 carry light random
+// traffic until the middle of slice 1.
+task automatic test_cap();
+  longint first;
+  longint finish;
+  bit parity;
+  int number;
+  int offered[QUADS];
+  int truncations;
+  bit [71:0] background;
+
+  power_up(4, 0);
+  background = '0;
+  background[71:44] = '1;
+  tag_error_permille = 5;
+  finish = model.edge_at(4, 0);
+  traffic(background, 8, 50, model.edge_at(1, 300));
+
+  // slice 1
+  first = model.edge_at(1, 0) - EARLY_CYCLES;
+  parity = !model.parity;
+  number = model.number + 1;
+  offered[0] = saturating_stubs(first, 0, 5, parity);
+  offered[1] = pattern_stubs(first, 296, "aba-", 4, 5, 9, parity);
+  offered[2] = pattern_stubs(first, 296, "baa-", 8, 10, 0, parity);
+  offered[3] = pattern_stubs(first, 1, "a", 13, 14, 17, parity) + pattern_stubs(first + 2, 330, "2--", 13, 14, 17, parity);
+  full_bank_stubs(first, 4, 7, parity);
+  void'(pattern_stubs(first, 320, "a-b-", 20, 21, 12, parity));
+  void'(pattern_stubs(first + 1, 318, "a-b-", 22, 23, 3, parity));
+
+  // slice 2
+  first = model.edge_at(2, 0) - EARLY_CYCLES;
+  offered[6] = saturating_stubs(first, 27, 11, !parity);
+  offered[7] = pattern_stubs(first, 1, "a", 28, 30, 4, !parity) + pattern_stubs(first + 2, 330, "2--", 28, 30, 4, !parity);
+  offered[8] = pattern_stubs(first, 296, "abb-", 33, 35, 16, !parity);
+  full_bank_stubs(first, 9, 0, !parity);
+  void'(pattern_stubs(first, 320, "a-b-", 40, 43, 17, !parity));
+  void'(pattern_stubs(first + 1, 318, "a-b-", 41, 42, 8, !parity));
+  offered[11] = pattern_stubs(first, 296, "aba-", 44, 47, 2, !parity);
+  offered[12] = saturating_stubs(first, 49, 13, !parity);
+  offered[13] = pattern_stubs(first, 296, "baa-", 53, 54, 10, !parity);
+  offered[14] = pattern_stubs(first, 1, "a", 56, 59, 6, !parity) + pattern_stubs(first + 2, 330, "2--", 56, 59, 6, !parity);
+  full_bank_stubs(first, 15, 14, !parity);
+  void'(pattern_stubs(first, 320, "a-b-", 64, 65, 1, !parity));
+  void'(pattern_stubs(first + 1, 318, "a-b-", 66, 67, 15, !parity));
+  offered[17] = pattern_stubs(first, 296, "aba-", 68, 69, 12, !parity);
+
+  // slice 3, the crossings of slice 1 below the cap
+  first = model.edge_at(3, 0) - EARLY_CYCLES;
+  void'(pattern_stubs(first, 300, "a-b-", 0, 3, 5, parity));
+  void'(pattern_stubs(first, 300, "a-b-", 6, 7, 9, parity));
+  void'(pattern_stubs(first, 300, "a-b-", 11, 9, 0, parity));
+  void'(pattern_stubs(first, 300, "a-b-", 12, 15, 17, parity));
+  void'(pattern_stubs(first, 300, "a-b-", 18, 17, 7, parity));
+
+  wait_packet(number);
+  expect_header(0, 5, 160, offered[0] - 160, 255);
+  expect_header(1, 9, 160, offered[1] - 160, offered[1] - 160);
+  expect_header(2, 0, 160, offered[2] - 160, offered[2] - 160);
+  expect_header(3, 17, 160, offered[3] - 160, offered[3] - 160);
+  expect_header(4, 7, 160, 50, 50);
+  expect_header(5, 12, 160, 0, 0);
+  expect_header(5, 3, 159, 0, 0);
+  read(overflow_address(0));
+  read(lost_address(4));
+
+  wait_packet(number + 1);
+  expect_header(6, 11, 160, offered[6] - 160, 255);
+  expect_header(7, 4, 160, offered[7] - 160, offered[7] - 160);
+  expect_header(8, 16, 160, offered[8] - 160, offered[8] - 160);
+  expect_header(9, 0, 160, 50, 50);
+  expect_header(10, 17, 160, 0, 0);
+  expect_header(10, 8, 159, 0, 0);
+  expect_header(11, 2, 160, offered[11] - 160, offered[11] - 160);
+  expect_header(12, 13, 160, offered[12] - 160, 255);
+  expect_header(13, 10, 160, offered[13] - 160, offered[13] - 160);
+  expect_header(14, 6, 160, offered[14] - 160, offered[14] - 160);
+  expect_header(15, 14, 160, 50, 50);
+  expect_header(16, 1, 160, 0, 0);
+  expect_header(16, 15, 159, 0, 0);
+  expect_header(17, 12, 160, offered[17] - 160, offered[17] - 160);
+  read(overflow_address(27));
+  read(overflow_address(49));
+  read(lost_address(9));
+  read(lost_address(15));
+
+  wait_until(finish);
+  wait_output();
+  truncations = 3 * 60;
+  foreach (offered[quad])
+    if (offered[quad] > 0)
+      truncations += offered[quad] - 160;
+  expect_at_least("packets", model.packets_checked, 4);
+  expect_at_least("truncations checked", model.truncations_checked, truncations);
+  figure_drain();
+endtask
+
+// Stubs of one crossing, one step of a repeated pattern at each edge from
+// first. Step a sends on link_a, b on link_b, 2 on both and - on neither.
+// Every quad's traffic here stays within what the model takes as surely
+// queued, so that each truncation is counted.
+function automatic int pattern_stubs(longint first, int edges, string pattern, int link_a, int link_b, int crossing, bit parity);
+  int count;
+  byte step;
+
+  count = 0;
+  for (int offset = 0; offset < edges; offset++) begin
+    step = pattern[offset % pattern.len()];
+    if (step == "a" || step == "2") begin
+      schedule(first + offset, link_a, crossing, parity, FATE_QUEUED);
+      count++;
+    end
+    if (step == "b" || step == "2") begin
+      schedule(first + offset, link_b, crossing, parity, FATE_QUEUED);
+      count++;
+    end
+  end
+  return count;
+endfunction
+
+// One link into one crossing for the whole window of a slice. The first 96
+// stubs come in every cycle, which the model leaves open between queued and
+// overflow, but all of them are stored. After a pause the rest come three in
+// every four cycles, stubs 160 and 161 back to back.
+function automatic int saturating_stubs(longint first, int link, int crossing, bit parity);
+  int count;
+
+  count = 0;
+  for (int offset = 0; offset < 96; offset++) begin
+    schedule(first + offset, link, crossing, parity, FATE_ANY);
+    count++;
+  end
+  count += pattern_stubs(first + 104, EARLY_CYCLES + SLICE_CYCLES - 104, "aaa-", link, link, crossing, parity);
+  return count;
+endfunction
+
+// All four links of a quad in turn, one stub a cycle: 200 stubs of the
+// capped crossing, then 352 of the others, which fill the bank, and after a
+// pause 20 more, half of them in the capped crossing.
+function automatic void full_bank_stubs(longint first, int quad, int capped, bit parity);
+  int crossing;
+
+  for (int offset = 0; offset < 580; offset++) begin
+    crossing = (capped + 1 + offset % (CROSSINGS - 1)) % CROSSINGS;
+    if (offset < 200 || (offset >= 560 && offset % 2 == 0))
+      crossing = capped;
+    if (offset < 552 || offset >= 560)
+      schedule(first + offset, 4 * quad + offset % 4, crossing, parity, FATE_QUEUED);
+  end
+endfunction
+
+// Waits for the packet of a slice to be checked
+task automatic wait_packet(int number);
+  int guard;
+
+  guard = 0;
+  while (model.checked_slice != (number & 8'hFF) && guard < 4 * SLICE_CYCLES) begin
+    @(cycle_done);
+    guard++;
+  end
+  if (model.checked_slice != (number & 8'hFF))
+    model.bench_fail($sformatf("no packet of slice %0d was checked", number));
+endtask
+
+// COUNT and the sum of the TRUNC fields of one crossing in the packet just
+// checked. truncated is what the links sent beyond the cap, shown is what the
+// fields add up to once they saturate.
+function automatic void expect_header(int quad, int crossing, int count, int truncated, int shown);
+  int sum;
+
+  sum = 0;
+  for (int link = 0; link < LINKS_PER_QUAD; link++)
+    sum += model.header_truncations[quad][link][crossing];
+  $display("tmux_tb: slice %0d quad %0d crossing %0d: COUNT %0d, TRUNC %0d %0d %0d %0d, %0d truncated", model.checked_slice, quad,
+           crossing, model.header_count[quad][crossing], model.header_truncations[quad][0][crossing],
+           model.header_truncations[quad][1][crossing], model.header_truncations[quad][2][crossing],
+           model.header_truncations[quad][3][crossing], truncated);
+  if (model.header_count[quad][crossing] != count || sum != shown)
+    model.fail($sformatf("slice %0d quad %0d crossing %0d: COUNT %0d and TRUNC fields adding to %0d, expected %0d and %0d",
+                         model.checked_slice, quad, crossing, model.header_count[quad][crossing], sum, count, shown));
+endfunction
