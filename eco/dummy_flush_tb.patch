diff -ruN a/tb/tb_dummy_end.svh b/tb/tb_dummy_end.svh
--- a/tb/tb_dummy_end.svh
+++ b/tb/tb_dummy_end.svh
@@ -0,0 +1,94 @@
+// Input that ends with one dummy frame
+
+  // One pilot period at the specified input rate: 16 slots and a pilot block, 1,476 symbols in 32.8 us.
+  // The most that the interface lets wait behind the input is a 16-slot segment held for its end
+  // anchor, the header delay line and the input FIFO (1,680 symbols), which the core passes on in
+  // 28.0 us at two 8.333 ns cycles a symbol.
+  localparam int DUMMY_END_PERIOD_SYMBOLS = 16 * 90 + 36;
+  localparam real DUMMY_END_BOUND_US = DUMMY_END_PERIOD_SYMBOLS / RATE_SLOW;
+
+  // Send the customer's input from power-up: a short QPSK frame, a short 32APSK frame with pilots and
+  // a single dummy frame, then nothing
+  // The pilot frame's last four slots wait for the dummy frame's header as their end anchor, and no
+  // later input pushes them. Both frames must leave whole and equal to the model, each with tlast on
+  // its last word, within the bound after the clk_adc edge that takes the last input symbol, and no
+  // other word may follow.
+  task automatic dummy_end();
+    int frames_before;
+    int matched_before;
+    int erased_before;
+    longint words_before;
+    int words_expected;
+    real last_input_at;
+    real limit;
+
+    watchdog_us += 500.0;
+    load_case("dummy_end");
+
+    // Check the case's frame plan
+    words_expected = 0;
+    foreach (frames[f]) if (frame_is_sent(f)) words_expected += frames[f].data_symbols;
+    if (frames.size() != 3 || !frames[1].pilots || !frames[2].dummy || words_expected != 11340 ||
+        cont_count != words_expected) begin
+      fail($sformatf("dummy end: case has %0d frames and %0d of %0d expected words, not two frames of 11,340 words and a dummy frame",
+                     frames.size(), cont_count, words_expected));
+      return;
+    end
+
+    // Reset as at power-up, with every register at its reset value
+    axis_random_ready = 1'b0;
+    tready_hold = 0;
+    start_clean();
+    expect_register(REG_SCRAMBLE_X0, 32'h3FFFF, 32'h00001, "dummy end: SCRAMBLE_X0 of Gold code 0");
+    expect_register(REG_SCRAMBLE_X1, 32'h3FFFF, 32'h01008, "dummy end: SCRAMBLE_X1 of Gold code 0");
+
+    // Send every line of the case, the dummy frame last
+    frames_before = frames_out;
+    matched_before = frames_matched;
+    erased_before = frames_erased;
+    words_before = words_out;
+    symbols_sent = 0;
+    feed_start(0, frames.size() - 1, RATE_SLOW, 0, REF_CONT);
+    feed_wait();
+    @(posedge clk_adc);
+    last_input_at = $realtime;
+    $display("%0t: dummy end: last input symbol taken, %0d words out", $realtime, words_out - words_before);
+
+    // Wait for both frames within the bound
+    limit = last_input_at + DUMMY_END_BOUND_US * 1000.0;
+    while ((strict_frames_left() > 0 || frame_open()) && $realtime < limit) wait_ns(10.0);
+    if (strict_frames_left() > 0 || frame_open()) begin
+      if (expected.size() > 0)
+        fail($sformatf("dummy end: frame %0d (MODCOD %0d%s%s) has %0d of %0d words out and no tlast %0.1f us after the last input symbol",
+                       expected[0].frame, expected[0].modcod, expected[0].short_frame ? " short" : "",
+                       expected[0].pilots ? " pilots" : "", frame_words.size(), expected[0].length,
+                       DUMMY_END_BOUND_US));
+      else
+        fail($sformatf("dummy end: an open frame of %0d words has no tlast %0.1f us after the last input symbol",
+                       frame_words.size(), DUMMY_END_BOUND_US));
+    end else if (last_tlast_time <= last_input_at) begin
+      $display("%0t: dummy end: last tlast %0.1f us before the last input symbol, bound %0.1f us after it",
+               $realtime, (last_input_at - last_tlast_time) / 1000.0, DUMMY_END_BOUND_US);
+    end else begin
+      $display("%0t: dummy end: last tlast %0.1f us after the last input symbol, bound %0.1f us", $realtime,
+               (last_tlast_time - last_input_at) / 1000.0, DUMMY_END_BOUND_US);
+    end
+
+    // Watch for words after the last frame for another bound
+    limit = last_input_at + 2.0 * DUMMY_END_BOUND_US * 1000.0;
+    if ($realtime < limit) wait_ns(limit - $realtime);
+    if (words_out - words_before != words_expected || frames_out - frames_before != 2 ||
+        frames_matched - matched_before != 2 || frames_erased != erased_before || frame_open())
+      fail($sformatf("dummy end: %0d words in %0d frames out, %0d matched and %0d erased, %0d words of an open frame %0.1f us after the last input symbol; expected %0d words in 2 frames that match",
+                     words_out - words_before, frames_out - frames_before, frames_matched - matched_before,
+                     frames_erased - erased_before, frame_words.size(), 2.0 * DUMMY_END_BOUND_US,
+                     words_expected));
+    else
+      $display("%0t: dummy end: %0d words in 2 frames match the model, no word after them", $realtime,
+               words_expected);
+
+    // Read the status and the counters once the decoder side is idle
+    wait_status(STATUS_FEC_IDLE, 1'b1, 10, "dummy end: FEC_IDLE after the last frame");
+    check_counters(symbols_sent);
+    expect_register(REG_LAST_HEADER, 32'h7F, 32'h00, "dummy end: LAST_HEADER after the dummy frame");
+  endtask
diff -ruN a/tb/tb_runs.svh b/tb/tb_runs.svh
--- a/tb/tb_runs.svh
+++ b/tb/tb_runs.svh
@@ -840,6 +840,9 @@
     feed_case(RATE_SLOW, REF_CONT);
     feed_wait();
     wait_output_done(400.0);
+
+    // A pilot frame closed by a single dummy frame
+    dummy_end();
   endtask
 
   // Assert a reset alone, then use its port in the first cycle after it ends
@@ -1250,6 +1253,10 @@
         watchdog_us = 2000.0;
         run_settings();
       end
+      "dummy_end": begin
+        watchdog_us = 0.0;
+        dummy_end();
+      end
       "resets": begin
         watchdog_us = 2000.0;
         run_resets();
@@ -1268,3 +1275,5 @@
              frames_out, frames_matched, frames_erased, frames_abandoned, frames_dropped,
              frames_unchecked);
   endtask
+
+  `include "tb_dummy_end.svh"
