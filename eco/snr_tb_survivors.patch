diff -ruN a/tb/demod_tb.sv b/tb/demod_tb.sv
--- a/tb/demod_tb.sv
+++ b/tb/demod_tb.sv
@@ -256,6 +256,7 @@
   `include "tb_resets.svh"
   `include "tb_runs.svh"
   `include "tb_snr.svh"
+  `include "tb_snr_abort.svh"
   `include "tb_survivors.svh"
 
   // Watchdog
diff -ruN a/tb/snr_abort_probe.sv b/tb/snr_abort_probe.sv
--- a/tb/snr_abort_probe.sv
+++ b/tb/snr_abort_probe.sv
@@ -0,0 +1,50 @@
+// Header end probe
+
+// Bound into pilot_phase for the count of the header-end abort sweep. The sign-off bench must not
+// reach inside the design, so this file is built only with runs by hand.
+module snr_abort_probe (
+  input logic clk,
+  input logic s1_abort,
+  input logic s1_anchor,
+  input logic estimator_busy,
+  input logic snr_busy,
+  input logic header_products
+);
+
+  longint cycle = 0;
+  longint header_end = -1;
+  logic abort_before = 1'b0;
+  logic armed_before = 1'b0;
+
+  initial demod_tb.snr_probe_on = 1'b1;
+
+  // Sample every cycle at its falling edge
+  // header_products is high in the cycle after a header's symbol 89 was at s1, and the lag reads -1 when
+  // the abort came before it. In the cycle after an abort, a gate enable held only by the sub-block
+  // products shows that the abort cut the estimator's own busy while the products still ran.
+  always @(negedge clk) begin
+    cycle++;
+    if (demod_tb.snr_abort_armed && !armed_before) header_end = -1;
+    armed_before = demod_tb.snr_abort_armed;
+    if (header_products) header_end = cycle - 1;
+    if (demod_tb.snr_abort_armed) begin
+      if (abort_before && !s1_abort) begin
+        demod_tb.snr_abort_held = snr_busy && !estimator_busy && !s1_anchor;
+        demod_tb.snr_abort_armed = 1'b0;
+      end else if (s1_abort && !abort_before) begin
+        demod_tb.snr_abort_lag = header_end < 0 ? -1 : int'(cycle - header_end);
+      end
+    end
+    abort_before = s1_abort;
+  end
+
+endmodule
+
+bind pilot_phase snr_abort_probe u_snr_abort_probe (
+  .clk             (clk),
+  .s1_abort        (s1_abort),
+  .s1_anchor       (s1_anchor),
+  .estimator_busy  (estimator_busy),
+  .snr_busy        (snr_busy),
+  .header_products (u_snr_subblock.square_real && u_snr_subblock.product_last)
+);
diff -ruN a/tb/tb_runs.svh b/tb/tb_runs.svh
--- a/tb/tb_runs.svh
+++ b/tb/tb_runs.svh
@@ -696,6 +696,7 @@
       wait_cfg(4);
     end
     snr_aborts();
+    snr_abort_sweep();
   endtask
 
   // Counter reads with stopped clocks, 20 frames counted on both core phases, then LOCK_LOST
diff -ruN a/tb/tb_snr_abort.svh b/tb/tb_snr_abort.svh
--- a/tb/tb_snr_abort.svh
+++ b/tb/tb_snr_abort.svh
@@ -0,0 +1,153 @@
+// QUIESCE against a header's end
+
+  // Written by the header end probe, which the sign-off bench leaves out
+  // While armed, the probe records for the first abort that reaches pilot_phase the clk_core cycles
+  // from the header's symbol 89 at s1 to the abort there, and whether the estimator's clock gate was then
+  // held open by the sub-block products alone.
+  bit snr_probe_on = 1'b0;
+  bit snr_abort_armed = 1'b0;
+  int snr_abort_lag = -1;
+  bit snr_abort_held = 1'b0;
+
+  localparam int SNR_ABORT_TRIALS = 6;
+  localparam int SNR_ABORT_FIRST = 1;
+  localparam int SNR_ABORT_LATE = 40;
+
+  // Find a window of a list of the loaded case
+  function automatic int snr_window_state(input string key, input int number);
+    foreach (snr_state_table[k])
+      if (snr_state_table[k].key == key && !snr_state_table[k].is_clear && snr_state_table[k].number == number)
+        return k;
+    return -1;
+  endfunction
+
+  // Send frame 4 of snr_steps up to the line that brings its last header symbol to pilot_phase, then
+  // QUIESCE the given clk_core cycles later
+  task automatic snr_header_then_quiesce(input int stop, input int delay);
+    feed_symbols(frames[4].input_start, stop, RATE_FULL);
+    feed_wait();
+    wait_core(delay);
+    write_register(REG_CONTROL, 32'h1);
+    wait_status(STATUS_QUIESCE_DONE, 1'b1, 40, "QUIESCE_DONE at a header's end");
+    write_register(REG_CONTROL, 32'h0);
+    wait_ns(SNR_ACTION_NS);
+  endtask
+
+  // QUIESCE written one clk_core cycle later in each trial across a header's end
+  // With WINDOW 0 each header is a window of its own, and every header of frame 4 sent from a clean start
+  // gives the model's window 0 of list after_reset. An abort before the header's last symbol drops it and
+  // one after it leaves it to count, so the first read may show either. The clear and a second header
+  // quiesced long after its end must then give exactly one window, so a header held back past the abort
+  // must not land in the new window.
+  task automatic snr_abort_sweep();
+    int lags [SNR_ABORT_TRIALS];
+    bit held [SNR_ABORT_TRIALS];
+    int state;
+    int stop;
+    int sequence_number;
+    int counted;
+    int hits;
+    int failures;
+    logic [31:0] signal;
+    logic [31:0] noise;
+    logic [23:0] model_signal;
+    logic [23:0] model_noise;
+    logic [23:0] last_signal;
+    logic [23:0] last_noise;
+    string outcome;
+    string text;
+
+    watchdog_us += 200.0;
+    load_case("snr_steps");
+    start_clean();
+    state = snr_window_state("after_reset", 0);
+    if (state < 0) begin
+      fail("snr_steps has no window 0 in list after_reset");
+      return;
+    end
+    model_signal = snr_state_table[state].signal[23:0];
+    model_noise = snr_state_table[state].noise[23:0];
+    stop = frames[4].input_start + snr_state_table[state].line + 1;
+    write_register(REG_SNR_CONFIG, 32'h0);
+    sequence_number = 0;
+    last_signal = 24'h0;
+    last_noise = 24'h0;
+    counted = 0;
+
+    for (int trial = 0; trial < SNR_ABORT_TRIALS; trial++) begin
+      failures = fail_count;
+      snr_abort_lag = -1;
+      snr_abort_held = 1'b0;
+      snr_abort_armed = 1'b1;
+      snr_header_then_quiesce(stop, SNR_ABORT_FIRST + trial);
+      snr_abort_armed = 1'b0;
+      lags[trial] = snr_abort_lag;
+      held[trial] = snr_abort_held;
+
+      // Read the window after the pause, where the header is either dropped or counted whole
+      read_register(REG_SNR_SIGNAL, signal);
+      read_register(REG_SNR_NOISE, noise);
+      if (signal == {8'(sequence_number), last_signal} && noise == {8'(sequence_number), last_noise}) begin
+        outcome = "dropped";
+      end else if (signal == {8'(sequence_number + 1), model_signal} &&
+                   noise == {8'(sequence_number + 1), model_noise}) begin
+        outcome = "counted";
+        sequence_number++;
+        counted++;
+      end else begin
+        fail($sformatf("header end trial %0d: SNR_SIGNAL 0x%08h and SNR_NOISE 0x%08h, expected SEQ %0d unchanged or SEQ %0d with 0x%06h and 0x%06h",
+                       trial, signal, noise, sequence_number, sequence_number + 1, model_signal, model_noise));
+        outcome = "wrong";
+      end
+
+      // Clear, then one header far from any abort fills exactly one window
+      write_register(REG_COUNTER_CLEAR, CLEAR_ESTIMATE);
+      sequence_number++;
+      wait_cfg(8);
+      expect_register(REG_SNR_SIGNAL, 32'hFFFF_FFFF, {8'(sequence_number), 24'h0},
+                      $sformatf("SNR_SIGNAL after the clear of header end trial %0d", trial));
+      snr_header_then_quiesce(stop, SNR_ABORT_LATE);
+      sequence_number++;
+      last_signal = model_signal;
+      last_noise = model_noise;
+      expect_register(REG_SNR_SIGNAL, 32'hFFFF_FFFF, {8'(sequence_number), model_signal},
+                      $sformatf("SNR_SIGNAL of the header after the clear of header end trial %0d", trial));
+      expect_register(REG_SNR_NOISE, 32'hFFFF_FFFF, {8'(sequence_number), model_noise},
+                      $sformatf("SNR_NOISE of the header after the clear of header end trial %0d", trial));
+      if (snr_probe_on && lags[trial] > 0 && outcome == "dropped")
+        fail($sformatf("header end trial %0d: the abort reached s1 %0d cycles after symbol 89 and the header was dropped",
+                       trial, lags[trial]));
+      if (snr_probe_on)
+        $display("%0t: header end trial %0d: QUIESCE %0d clk_core cycles on, header %s, the abort reached s1 %0d cycles after symbol 89%s",
+                 $realtime, trial, SNR_ABORT_FIRST + trial, outcome, lags[trial],
+                 held[trial] ? ", gate held by the products alone" : "");
+      else
+        $display("%0t: header end trial %0d: QUIESCE %0d clk_core cycles on, header %s, one window after the clear",
+                 $realtime, trial, SNR_ABORT_FIRST + trial, outcome);
+
+      // Stop at the first failed trial, because a header held back spoils the count of every later one
+      if (fail_count > failures) return;
+    end
+    write_register(REG_SNR_CONFIG, SNR_CONFIG_RESET);
+    if (counted == 0 || counted == SNR_ABORT_TRIALS)
+      fail($sformatf("header end sweep: %0d of %0d headers counted, so the QUIESCE points miss the header's end",
+                     counted, SNR_ABORT_TRIALS));
+
+    // Count the aborts in the products' cycles, where the probe sees them
+    if (!snr_probe_on) begin
+      $display("header end sweep: %0d trials, %0d headers counted, abort phase not observed in this build",
+               SNR_ABORT_TRIALS, counted);
+      return;
+    end
+    hits = 0;
+    text = "";
+    foreach (lags[k]) begin
+      if (held[k]) hits++;
+      text = {text, $sformatf(" %0d", lags[k])};
+    end
+    $display("header end sweep: cycles from symbol 89 to the abort%s, %0d of %0d trials with the gate held by the products alone",
+             text, hits, SNR_ABORT_TRIALS);
+    if (hits == 0)
+      fail($sformatf("header end sweep: none of %0d aborts reached s1 while the products alone held the gate",
+                     SNR_ABORT_TRIALS));
+  endtask
