diff -ruN a/tb/demod_tb.sv b/tb/demod_tb.sv
--- a/tb/demod_tb.sv
+++ b/tb/demod_tb.sv
@@ -23,9 +23,12 @@
   localparam logic [11:0] REG_SYMBOLS_DROPPED = 12'h04C;
   localparam logic [11:0] REG_FRAMES_SENT = 12'h050;
   localparam logic [11:0] REG_FRAMES_ERASED = 12'h054;
+  localparam logic [11:0] REG_SNR_CONFIG = 12'h02C;
+  localparam logic [11:0] REG_SNR_SIGNAL = 12'h058;
+  localparam logic [11:0] REG_SNR_NOISE = 12'h05C;
 
-  // Release 2.1 reads 0x564D_4433, releases 1.2 to 2.0 read 0x564D_4432
-  localparam logic [31:0] ID_VALUE = 32'h564D_4433;
+  // Release 2.2 reads 0x564D_4434, release 2.1 0x564D_4433 and releases 1.2 to 2.0 0x564D_4432
+  localparam logic [31:0] ID_VALUE = 32'h564D_4434;
   localparam logic [1:0] RESP_OKAY = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
 
@@ -252,6 +255,8 @@
   `include "tb_lock_lost.svh"
   `include "tb_resets.svh"
   `include "tb_runs.svh"
+  `include "tb_snr.svh"
+  `include "tb_survivors.svh"
 
   // Watchdog
   initial begin
diff -ruN a/tb/tb_case.svh b/tb/tb_case.svh
--- a/tb/tb_case.svh
+++ b/tb/tb_case.svh
@@ -199,6 +199,7 @@
       feed_index++;
       symbols_sent++;
       lines_fed++;
+      if (snr_mode == SNR_SEGMENT) snr_note_line();
       if (feed_index >= feed_stop && feed_closing) begin
         feed_closing = 1'b0;
         feed_index = frames[frames.size() - 1].input_start;
diff -ruN a/tb/tb_lock.svh b/tb/tb_lock.svh
--- a/tb/tb_lock.svh
+++ b/tb/tb_lock.svh
@@ -81,6 +81,7 @@
     lock_write_t write;
     lock_table.delete();
     lock_write_table.delete();
+    snr_load_now(case_name);
     file = $fopen({folder, "/lock.txt"}, "r");
     if (file == 0) return;
     while (!$feof(file)) begin
@@ -142,7 +143,7 @@
   endtask
 
   task automatic lock_poll_resume();
-    if (lock_check_on) lock_poll_on = 1'b1;
+    if (lock_check_on || snr_mode == SNR_SEGMENT) lock_poll_on = 1'b1;
   endtask
 
   // rst_core_n sets LOCK_METRIC to 4,095 and CARRIER_LOCKED to 0
@@ -342,6 +343,7 @@
     lock_ar_words = words_out;
     lock_ar_lines = lines_fed;
     lost_ar_time = $realtime;
+    snr_ar_time = $realtime;
     lost_ar_core_running = core_enable;
   endfunction
 
@@ -367,6 +369,10 @@
     end else if (address == REG_LOCK_METRIC) begin
       if (data[31:12] !== 20'h0) fail($sformatf("LOCK_METRIC reads 0x%08h", data));
       lock_check(1'b1, int'(data[11:0]), 1'b1);
+    end else if (address == REG_SNR_SIGNAL || address == REG_SNR_NOISE) begin
+      snr_note_read(address, data);
+    end else if (address == REG_SNR_CONFIG) begin
+      if (data[31:4] !== 28'h0) fail($sformatf("SNR_CONFIG reads 0x%08h", data));
     end
   endfunction
 
@@ -425,7 +431,8 @@
     end
   end
 
-  // Read STATUS and LOCK_METRIC in turn while the checker runs
+  // Read STATUS and LOCK_METRIC in turn while the checker runs, and the estimate's two registers while
+  // it follows a list, every few rounds when both run
   initial begin
     logic [31:0] data;
     logic [1:0] response;
@@ -433,14 +440,18 @@
     forever begin
       wait (lock_poll_on);
       lock_poll_busy = 1'b1;
-      axil_read(REG_STATUS, data, response);
-      axil_read(REG_LOCK_METRIC, data, response);
-      if (lost_clear_wanted) begin
-        lost_clear_wanted = 1'b0;
-        clear_lock_lost();
+      if (lock_check_on) begin
+        axil_read(REG_STATUS, data, response);
+        axil_read(REG_LOCK_METRIC, data, response);
+        if (lost_clear_wanted) begin
+          lost_clear_wanted = 1'b0;
+          clear_lock_lost();
+        end
       end
+      if (snr_mode == SNR_SEGMENT && (!lock_check_on || snr_poll_turn == 0)) snr_poll_pair();
+      snr_poll_turn = (snr_poll_turn + 1) % SNR_POLL_ROUNDS;
       lock_poll_busy = 1'b0;
-      wait_cfg(lock_poll_gap);
+      wait_cfg(lock_check_on ? lock_poll_gap : snr_poll_gap);
     end
   end
 
diff -ruN a/tb/tb_resets.svh b/tb/tb_resets.svh
--- a/tb/tb_resets.svh
+++ b/tb/tb_resets.svh
@@ -32,6 +32,7 @@
     if (value == 1'b0 && domain == DOMAIN_CORE) begin
       lock_core_reset();
       lost_core_reset();
+      snr_core_reset();
     end
     case (domain)
       DOMAIN_CORE: rst_core_n = value;
@@ -98,6 +99,7 @@
     rst_fec_n = 1'b0;
     lock_core_reset();
     lost_core_reset();
+    snr_core_reset();
     foreach (reset_asserted_at[domain]) reset_asserted_at[domain] = $realtime;
     $display("%0t: all resets asserted", $realtime);
     foreach (reset_asserted_at[domain]) report_event("reset_asserted", {"reset=", domain_name(domain)});
diff -ruN a/tb/tb_runs.svh b/tb/tb_runs.svh
--- a/tb/tb_runs.svh
+++ b/tb/tb_runs.svh
@@ -60,6 +60,7 @@
       lock_begin();
       lost_follow = 1'b1;
     end
+    if (snr_has_list("cont")) snr_begin("cont");
     symbols_sent = 0;
     feed_case(rate_msps, REF_CONT);
     feed_wait();
@@ -70,6 +71,8 @@
       lost_expect_model(name);
       lock_end();
     end
+    snr_final_check(name);
+    snr_end();
     check_counters(symbols_sent);
     expect_register(REG_LAST_HEADER, 32'h7F, 32'h00, "LAST_HEADER after the closing dummy frame");
     wait_status(STATUS_FEC_IDLE, 1'b1, 10, "FEC_IDLE after the last frame");
@@ -273,12 +276,14 @@
   endtask
 
   // Normal frames, pilot buffer depth, LOCK_CONFIG moving a locked stream across THRESHOLD, then a
-  // reserved MODCOD and a lost header
+  // reserved MODCOD and a lost header, a normal frame without pilots read as one segment, and the
+  // estimate at four levels
   task automatic run_normal();
     load_case("normal_frames");
     start_clean();
     lock_begin();
     lost_follow = 1'b1;
+    snr_begin("cont");
     symbols_sent = 0;
     feed_case(RATE_FULL, REF_CONT);
     fork
@@ -292,11 +297,15 @@
     lock_expect_model_changes("normal_frames");
     lost_expect_model("normal_frames");
     lock_end();
+    snr_final_check("normal_frames");
+    snr_end();
     check_counters(symbols_sent);
     expect_register(REG_LAST_HEADER, 32'h7F, 32'h00, "LAST_HEADER after the closing dummy frame");
     wait_status(STATUS_FEC_IDLE, 1'b1, 10, "FEC_IDLE after the last frame");
     expect_register(REG_STATUS, 32'h2, 32'h2, "SYNC_LOCKED after the last frame");
     play_case("lock_clears", RATE_FULL, 1'b1);
+    long_segment();
+    snr_levels();
   endtask
 
   // Stop and restart the three clocks mid-frame in all six orders
@@ -575,6 +584,7 @@
     load_case("phase_large");
     start_clean();
     check_register_map();
+    snr_check_registers();
     read_register(REG_SYNC_CONFIG, threshold);
     axis_random_ready = 1'b1;
     axis_drop_percent = 25;
@@ -597,6 +607,7 @@
     axis_random_ready = 1'b0;
     axil_random_ready = 1'b0;
     check_counters(symbols_sent);
+    expect_register(REG_SNR_SIGNAL, 32'hFFFF_FFFF, 32'h0100_0000, "SNR_SIGNAL with fewer headers than the reset window");
   endtask
 
   // Output FIFO overflow with clk_fec stopped, then QUIESCE with clk_fec stopped
@@ -684,6 +695,7 @@
       write_register(REG_CONTROL, 32'h0);
       wait_cfg(4);
     end
+    snr_aborts();
   endtask
 
   // Counter reads with stopped clocks, 20 frames counted on both core phases, then LOCK_LOST
@@ -830,8 +842,8 @@
   endtask
 
   // Assert a reset alone, then use its port in the first cycle after it ends
-  // The read after rst_core_n is FRAMES_DECODED or LOCK_METRIC, the one after rst_cfg_n ID or
-  // LOCK_CONFIG.
+  // The read after rst_core_n is FRAMES_DECODED, LOCK_METRIC or SNR_SIGNAL, the one after rst_cfg_n ID,
+  // LOCK_CONFIG or SNR_CONFIG.
   task automatic reset_alone(input int domain, input logic [11:0] first_read = 12'h000);
     logic [31:0] data;
     logic [1:0] response;
@@ -844,6 +856,10 @@
           axil_read(REG_LOCK_METRIC, data, response, 1'b1);
           if (response !== RESP_OKAY || data !== LOCK_METRIC_RESET)
             fail($sformatf("LOCK_METRIC reads 0x%08h (%b) right after rst_core_n", data, response));
+        end else if (first_read == REG_SNR_SIGNAL) begin
+          axil_read(REG_SNR_SIGNAL, data, response, 1'b1);
+          if (response !== RESP_OKAY || data !== 32'h0)
+            fail($sformatf("SNR_SIGNAL reads 0x%08h (%b) right after rst_core_n", data, response));
         end else begin
           axil_read(REG_FRAMES_DECODED, data, response, 1'b1);
           if (response !== RESP_OKAY || data[15:0] !== 16'h0)
@@ -856,6 +872,10 @@
           axil_read(REG_LOCK_CONFIG, data, response, 1'b1);
           if (response !== RESP_OKAY || data !== LOCK_CONFIG_RESET)
             fail($sformatf("LOCK_CONFIG reads 0x%08h (%b) right after rst_cfg_n", data, response));
+        end else if (first_read == REG_SNR_CONFIG) begin
+          axil_read(REG_SNR_CONFIG, data, response, 1'b1);
+          if (response !== RESP_OKAY || data !== SNR_CONFIG_RESET)
+            fail($sformatf("SNR_CONFIG reads 0x%08h (%b) right after rst_cfg_n", data, response));
         end else begin
           axil_read(REG_ID, data, response, 1'b1);
           if (response !== RESP_OKAY || data !== ID_VALUE)
@@ -1072,6 +1092,7 @@
     lock_final_check("frame 5 after the dropped symbols");
     lock_end();
     lost_cfg_reset();
+    snr_resets();
   endtask
 
   // Resets at their minimum length, alone and together, across transfers between clocks
diff -ruN a/tb/tb_snr.svh b/tb/tb_snr.svh
--- a/tb/tb_snr.svh
+++ b/tb/tb_snr.svh
@@ -0,0 +1,501 @@
+// Signal-to-noise estimate checker
+
+  localparam logic [31:0] SNR_CONFIG_RESET = 32'h0000_0006;
+  localparam logic [31:0] CLEAR_ESTIMATE = 32'h80;
+
+  // A window's registers have surely changed this long after the input line that completes its last
+  // header was sent, and a clear this long after its write was answered
+  localparam real SNR_SETTLE_NS = 2000.0;
+
+  // Wait after an action with the input halted before it is sent on, so that the action has reached
+  // clk_core before the next header symbol does
+  localparam real SNR_ACTION_NS = 1000.0;
+
+  // Rounds of the poller between reads of the estimate while the lock indicator is polled too
+  localparam int SNR_POLL_ROUNDS = 4;
+
+  localparam int SNR_OFF = 0;
+  localparam int SNR_ZERO = 1;
+  localparam int SNR_SEGMENT = 2;
+
+  typedef struct {
+    string key;
+    bit is_clear;
+    int number;
+    int seq;
+    int line;
+    logic [31:0] signal;
+    logic [31:0] noise;
+  } snr_state_t;
+
+  typedef struct {
+    string key;
+    int line;
+    string action;
+    int argument;
+  } snr_event_t;
+
+  typedef struct {
+    string key;
+    int first;
+    int window;
+  } snr_segment_t;
+
+  // Lists of the loaded case
+  snr_segment_t snr_segment_table [$];
+  snr_state_t snr_state_table [$];
+  snr_event_t snr_event_table [$];
+
+  // The list followed now, with the times its states became reachable and were surely passed
+  int snr_mode = SNR_OFF;
+  string snr_key = "";
+  snr_state_t snr_states [$];
+  snr_event_t snr_events [$];
+  real snr_reach [$];
+  real snr_pass [$];
+  longint snr_lines_base = 0;
+  int snr_line_next = 0;
+  int snr_position = 0;
+  real snr_ar_time = 0.0;
+
+  // Reads, pairs and what they matched
+  int snr_reads = 0;
+  int snr_pairs = 0;
+  int snr_torn = 0;
+  int snr_match_signal = -1;
+  int snr_match_noise = -1;
+  int snr_poll_gap = 32;
+  int snr_poll_turn = 0;
+
+  // Read the lists of a case, if it has them
+  task automatic snr_load_now(input string name);
+    string line;
+    string key;
+    string action;
+    int file;
+    int fields;
+    snr_segment_t segment;
+    snr_state_t state;
+    snr_event_t event_line;
+    snr_segment_table.delete();
+    snr_state_table.delete();
+    snr_event_table.delete();
+    file = $fopen({cases_folder, "/snr_lists/", name, ".txt"}, "r");
+    if (file == 0) return;
+    while (!$feof(file)) begin
+      line = "";
+      void'($fgets(line, file));
+      if (line.len() == 0 || line[0] == "#" || line[0] == "\n") continue;
+      state.is_clear = 1'b0;
+      state.number = -1;
+      if (line[0] == "K") begin
+        fields = $sscanf(line, "K %s %d %d", key, segment.first, segment.window);
+        segment.key = key;
+        if (fields != 3) fail($sformatf("snr list %s: unreadable line '%s'", name, line));
+        else snr_segment_table.push_back(segment);
+      end else if (line[0] == "W") begin
+        fields = $sscanf(line, "W %s %d %d %d %h %h", key, state.number, state.seq, state.line,
+                         state.signal, state.noise);
+        state.key = key;
+        if (fields != 6) fail($sformatf("snr list %s: unreadable line '%s'", name, line));
+        else snr_state_table.push_back(state);
+      end else if (line[0] == "C") begin
+        fields = $sscanf(line, "C %s %d %d", key, state.seq, state.line);
+        state.key = key;
+        state.is_clear = 1'b1;
+        state.signal = {8'(state.seq), 24'h0};
+        state.noise = {8'(state.seq), 24'h0};
+        if (fields != 3) fail($sformatf("snr list %s: unreadable line '%s'", name, line));
+        else snr_state_table.push_back(state);
+      end else if (line[0] == "E") begin
+        fields = $sscanf(line, "E %s %d %s %d", key, event_line.line, action, event_line.argument);
+        event_line.key = key;
+        event_line.action = action;
+        if (fields != 4) fail($sformatf("snr list %s: unreadable line '%s'", name, line));
+        else snr_event_table.push_back(event_line);
+      end else begin
+        fail($sformatf("snr list %s: unreadable line '%s'", name, line));
+      end
+    end
+    $fclose(file);
+    $display("case %s: %0d signal-to-noise lists, %0d windows and clears, %0d events", name,
+             snr_segment_table.size(), snr_state_table.size(), snr_event_table.size());
+  endtask
+
+  function automatic bit snr_has_list(input string key);
+    foreach (snr_segment_table[k]) if (snr_segment_table[k].key == key) return 1'b1;
+    return 1'b0;
+  endfunction
+
+  // Follow one list from a core reset with nothing sent since, and write its WINDOW
+  task automatic snr_begin(input string key);
+    snr_state_t initial_state;
+    int window;
+    int first;
+    window = -1;
+    foreach (snr_segment_table[k]) begin
+      if (snr_segment_table[k].key == key) begin
+        window = snr_segment_table[k].window;
+        first = snr_segment_table[k].first;
+      end
+    end
+    if (window < 0) begin
+      fail($sformatf("case %s has no signal-to-noise list %s", case_name, key));
+      return;
+    end
+    write_register(REG_SNR_CONFIG, 32'(window));
+    initial_state.key = key;
+    initial_state.is_clear = 1'b0;
+    initial_state.number = -1;
+    initial_state.seq = 0;
+    initial_state.line = -1;
+    initial_state.signal = 32'h0;
+    initial_state.noise = 32'h0;
+    snr_states.delete();
+    snr_reach.delete();
+    snr_pass.delete();
+    snr_states.push_back(initial_state);
+    snr_reach.push_back($realtime);
+    snr_pass.push_back($realtime);
+    foreach (snr_state_table[k]) begin
+      if (snr_state_table[k].key != key) continue;
+      snr_states.push_back(snr_state_table[k]);
+      snr_reach.push_back(-1.0);
+      snr_pass.push_back(-1.0);
+    end
+    snr_events.delete();
+    foreach (snr_event_table[k]) if (snr_event_table[k].key == key) snr_events.push_back(snr_event_table[k]);
+    snr_key = key;
+    snr_lines_base = lines_fed;
+    snr_line_next = 1;
+    snr_position = 0;
+    snr_reads = 0;
+    snr_pairs = 0;
+    snr_torn = 0;
+    snr_mode = SNR_SEGMENT;
+    lock_poll_resume();
+    $display("%0t: signal-to-noise estimate follows list %s of %s from frame %0d with WINDOW %0d, %0d states",
+             $realtime, key, case_name, first, window, snr_states.size() - 1);
+  endtask
+
+
+  task automatic snr_end();
+    lock_poll_pause();
+    snr_mode = SNR_OFF;
+    lock_poll_resume();
+  endtask
+
+  // rst_core_n returns both registers to 0 and ends the list
+  function automatic void snr_core_reset();
+    if (snr_mode != SNR_OFF) snr_mode = SNR_ZERO;
+  endfunction
+
+  // Mark the windows whose last line the input driver has just sent
+  function automatic void snr_note_line();
+    while (snr_line_next < snr_states.size()) begin
+      if (snr_states[snr_line_next].is_clear) begin
+        if (snr_reach[snr_line_next] < 0.0) break;
+      end else if (lines_fed - snr_lines_base > snr_states[snr_line_next].line) begin
+        snr_reach[snr_line_next] = $realtime;
+        snr_pass[snr_line_next] = $realtime + SNR_SETTLE_NS;
+      end else begin
+        break;
+      end
+      snr_line_next++;
+    end
+  endfunction
+
+  function automatic string snr_describe(input int first, input int last);
+    string text;
+    text = "";
+    for (int k = first; k <= last && k < first + 4; k++) begin
+      if (k == 0) text = {text, " reset"};
+      else if (snr_states[k].is_clear) text = {text, $sformatf(" clear@%0d", snr_states[k].seq)};
+      else text = {text, $sformatf(" w%0d@%0d=%06h/%06h", snr_states[k].number, snr_states[k].seq,
+                                   snr_states[k].signal[23:0], snr_states[k].noise[23:0])};
+    end
+    if (last >= first + 4) text = {text, " ..."};
+    return text;
+  endfunction
+
+  // Check one read of SNR_SIGNAL or SNR_NOISE against the list
+  // The read shows a state between the last one surely passed when its address was taken and the last
+  // one reachable when it returned, never one before a state already read.
+  function automatic void snr_note_read(input logic [11:0] address, input logic [31:0] data);
+    int lower;
+    int upper;
+    int first;
+    int found;
+    logic [31:0] value;
+    string name;
+    name = address == REG_SNR_SIGNAL ? "SNR_SIGNAL" : "SNR_NOISE";
+    if (snr_mode == SNR_OFF) return;
+    if (snr_mode == SNR_ZERO) begin
+      if (data !== 32'h0) fail($sformatf("%s reads 0x%08h after rst_core_n", name, data));
+      return;
+    end
+    snr_reads++;
+    lower = 0;
+    upper = 0;
+    foreach (snr_states[k]) begin
+      if (snr_pass[k] >= 0.0 && snr_pass[k] <= snr_ar_time) lower = k;
+      if (snr_reach[k] >= 0.0) upper = k;
+    end
+    first = lower > snr_position ? lower : snr_position;
+    found = -1;
+    for (int k = first; k <= upper; k++) begin
+      value = address == REG_SNR_SIGNAL ? snr_states[k].signal : snr_states[k].noise;
+      if (data === value) begin
+        found = k;
+        break;
+      end
+    end
+    if (found < 0) begin
+      fail($sformatf("%s reads 0x%08h: the model allows states %0d to %0d of list %s (%s)", name, data, first,
+                     upper, snr_key, snr_describe(first, upper)));
+      return;
+    end
+    snr_position = found;
+    if (address == REG_SNR_SIGNAL) snr_match_signal = found;
+    else snr_match_noise = found;
+  endfunction
+
+  // A pair belongs together when both SEQ fields match, and then shows one window
+  function automatic void snr_note_pair(input logic [31:0] signal, input logic [31:0] noise);
+    if (snr_mode != SNR_SEGMENT || $isunknown({signal, noise})) return;
+    snr_pairs++;
+    if (snr_match_signal != snr_match_noise) begin
+      snr_torn++;
+      if (signal[31:24] == noise[31:24])
+        fail($sformatf("SNR_SIGNAL 0x%08h and SNR_NOISE 0x%08h come from states %0d and %0d with one SEQ",
+                       signal, noise, snr_match_signal, snr_match_noise));
+    end else if (signal[31:24] != noise[31:24]) begin
+      fail($sformatf("SNR_SIGNAL 0x%08h and SNR_NOISE 0x%08h show one state with two SEQ fields", signal,
+                     noise));
+    end
+  endfunction
+
+
+  // Read SNR_SIGNAL and SNR_NOISE back to back for the poller
+  task automatic snr_poll_pair();
+    logic [31:0] signal;
+    logic [31:0] noise;
+    logic [1:0] response;
+    snr_match_signal = -1;
+    snr_match_noise = -2;
+    axil_read(REG_SNR_SIGNAL, signal, response);
+    if (response === RESP_OKAY) axil_read(REG_SNR_NOISE, noise, response);
+    if (response === RESP_OKAY) snr_note_pair(signal, noise);
+  endtask
+
+  // Halt the input with every case line before the given one sent, and let the core take them
+  task automatic snr_halt_at(input int line, output int stop);
+    stop = feed_stop;
+    if (!feed_active || feed_index > line || line >= feed_stop) begin
+      fail($sformatf("list %s: the input is at line %0d, past the event at line %0d", snr_key, feed_index, line));
+      return;
+    end
+    feed_stop = line;
+    wait (!feed_active);
+    wait_core(100);
+  endtask
+
+  task automatic snr_resume(input int stop);
+    feed_stop = stop;
+    feed_active = 1'b1;
+  endtask
+
+  // Read SNR_SIGNAL before the line that ends a window and SNR_NOISE once it has surely ended
+  task automatic snr_torn_pair(input int line, input int stop);
+    logic [31:0] signal;
+    logic [31:0] noise;
+    logic [31:0] again;
+    int earlier;
+    lock_poll_pause();
+    read_register(REG_SNR_SIGNAL, signal);
+    earlier = snr_match_signal;
+    snr_resume(stop);
+    wait (feed_index > line || !feed_active);
+    wait_ns(SNR_SETTLE_NS);
+    read_register(REG_SNR_NOISE, noise);
+    read_register(REG_SNR_SIGNAL, again);
+    if (snr_match_noise != earlier + 1 || signal[31:24] == noise[31:24])
+      fail($sformatf("SNR_SIGNAL 0x%08h before and SNR_NOISE 0x%08h after a window's end: the pair is not told apart by SEQ",
+                     signal, noise));
+    else if (again[31:24] != noise[31:24] || snr_match_signal != snr_match_noise)
+      fail($sformatf("SNR_SIGNAL 0x%08h read again after SNR_NOISE 0x%08h does not match it", again, noise));
+    else
+      $display("%0t: SNR_SIGNAL 0x%08h before and SNR_NOISE 0x%08h after the end of window %0d, then SNR_SIGNAL 0x%08h",
+               $realtime, signal, noise, snr_states[snr_match_noise].number, again);
+    lock_poll_resume();
+  endtask
+
+  // Carry out the list's events on the feed that has just started
+  // Events at one line share one halt, and the input goes on after the last of them, from the frame
+  // that a QUIESCE among them names.
+  task automatic snr_run_events();
+    int stop;
+    int resume;
+    resume = -1;
+    foreach (snr_events[k]) begin
+      if (k == 0 || snr_events[k].line != snr_events[k - 1].line) snr_halt_at(snr_events[k].line, stop);
+      $display("%0t: %s at case line %0d of list %s", $realtime, snr_events[k].action, snr_events[k].line,
+               snr_key);
+      case (snr_events[k].action)
+        "tear": begin
+          snr_torn_pair(snr_events[k].line, stop);
+          continue;
+        end
+        "window": write_register(REG_SNR_CONFIG, 32'(snr_events[k].argument));
+        "clear": begin
+          if (snr_line_next >= snr_states.size() || !snr_states[snr_line_next].is_clear) begin
+            fail($sformatf("list %s has no clear at event %0d", snr_key, k));
+            return;
+          end
+          snr_reach[snr_line_next] = $realtime;
+          write_register(REG_COUNTER_CLEAR, CLEAR_ESTIMATE);
+          snr_pass[snr_line_next] = $realtime + SNR_SETTLE_NS;
+          snr_line_next++;
+        end
+        "cfg_reset": reset_alone(DOMAIN_CFG, REG_SNR_CONFIG);
+        "quiesce": begin
+          expect_input_abort("QUIESCE");
+          lock_clear_event("QUIESCE");
+          write_register(REG_CONTROL, 32'h1);
+          wait_status(STATUS_QUIESCE_DONE, 1'b1, 40, "QUIESCE_DONE");
+          write_register(REG_CONTROL, 32'h0);
+          wait_output_done(200.0);
+          clear_expected();
+          resume = snr_events[k].argument;
+        end
+        "core_reset": begin
+          expect_abort("rst_core_n with a window open");
+          reset_alone(DOMAIN_CORE, REG_SNR_SIGNAL);
+          wait_output_done(100.0);
+          clear_expected();
+          return;
+        end
+        default: fail($sformatf("list %s: unknown event %s", snr_key, snr_events[k].action));
+      endcase
+      if (k + 1 < snr_events.size() && snr_events[k + 1].line == snr_events[k].line) continue;
+      wait_ns(SNR_ACTION_NS);
+      if (resume >= 0) feed_start(resume, frames.size() - 1, RATE_FULL, 8, REF_FRESH);
+      else snr_resume(stop);
+      resume = -1;
+    end
+  endtask
+
+  // Read both registers once every window of the list has surely ended, so that they show its last state
+  task automatic snr_final_check(input string label);
+    logic [31:0] signal;
+    logic [31:0] noise;
+    int last;
+    if (snr_mode != SNR_SEGMENT) return;
+    lock_poll_pause();
+    wait_ns(SNR_SETTLE_NS);
+    snr_match_signal = -1;
+    snr_match_noise = -2;
+    read_register(REG_SNR_SIGNAL, signal);
+    read_register(REG_SNR_NOISE, noise);
+    snr_note_pair(signal, noise);
+    last = snr_states.size() - 1;
+    if (snr_position != last)
+      fail($sformatf("%s: the estimate is at state %0d of %0d in list %s (%s)", label, snr_position, last,
+                     snr_key, snr_describe(snr_position, last)));
+    else
+      $display("%s: estimate at the last state of list %s, SEQ %0d, after %0d checked reads, %0d pairs, %0d of them torn",
+               label, snr_key, snr_states[last].seq, snr_reads, snr_pairs, snr_torn);
+    lock_poll_resume();
+  endtask
+
+  // Register reset values, the width of WINDOW, read-only values and a clear with no header
+  task automatic snr_check_registers();
+    logic [1:0] response;
+    expect_register(REG_SNR_CONFIG, 32'hFFFF_FFFF, SNR_CONFIG_RESET, "SNR_CONFIG reset value");
+    expect_register(REG_SNR_SIGNAL, 32'hFFFF_FFFF, 32'h0, "SNR_SIGNAL reset value");
+    expect_register(REG_SNR_NOISE, 32'hFFFF_FFFF, 32'h0, "SNR_NOISE reset value");
+    write_register(REG_SNR_CONFIG, 32'hFFFF_FFFF);
+    expect_register(REG_SNR_CONFIG, 32'hFFFF_FFFF, 32'hF, "SNR_CONFIG after a write of ones");
+    axil_write(REG_SNR_CONFIG, 32'h0000_0A03, response, 4'b0010);
+    expect_register(REG_SNR_CONFIG, 32'hFFFF_FFFF, 32'hF, "SNR_CONFIG after a write of byte 1");
+    axil_write(REG_SNR_CONFIG, 32'hFFFF_FF03, response, 4'b0001);
+    expect_register(REG_SNR_CONFIG, 32'hFFFF_FFFF, 32'h3, "SNR_CONFIG after a write of byte 0");
+    write_register(REG_SNR_CONFIG, SNR_CONFIG_RESET);
+    axil_write(REG_SNR_SIGNAL, 32'hFFFF_FFFF, response);
+    if (response !== RESP_OKAY) fail($sformatf("write to SNR_SIGNAL answered %b", response));
+    axil_write(REG_SNR_NOISE, 32'hFFFF_FFFF, response);
+    if (response !== RESP_OKAY) fail($sformatf("write to SNR_NOISE answered %b", response));
+    expect_register(REG_SNR_SIGNAL, 32'hFFFF_FFFF, 32'h0, "SNR_SIGNAL after a write");
+    expect_register(REG_SNR_NOISE, 32'hFFFF_FFFF, 32'h0, "SNR_NOISE after a write");
+
+    // A clear counts SEQ up and leaves both values at 0
+    write_register(REG_COUNTER_CLEAR, CLEAR_ESTIMATE);
+    wait_cfg(8);
+    expect_register(REG_COUNTER_CLEAR, 32'hFFFF_FFFF, 32'h0, "COUNTER_CLEAR after a clear of the estimate");
+    expect_register(REG_SNR_SIGNAL, 32'hFFFF_FFFF, 32'h0100_0000, "SNR_SIGNAL after a clear");
+    expect_register(REG_SNR_NOISE, 32'hFFFF_FFFF, 32'h0100_0000, "SNR_NOISE after a clear");
+    $display("%0t: SNR_CONFIG, SNR_SIGNAL and SNR_NOISE at their reset values, widths and clear", $realtime);
+  endtask
+
+  // Four levels on the echo channel, a WINDOW change while running and a pair read across a window's end
+  task automatic snr_levels();
+    watchdog_us += 600.0;
+    load_case("snr_levels");
+    start_clean();
+    snr_begin("levels");
+    symbols_sent = 0;
+    feed_case(RATE_FULL, REF_CONT);
+    snr_run_events();
+    feed_wait();
+    wait_output_done(400.0);
+    snr_final_check("snr_levels");
+    snr_end();
+    check_counters(symbols_sent);
+  endtask
+
+  // A clear with a header open, then rst_cfg_n and rst_core_n alone with a window open
+  task automatic snr_resets();
+    watchdog_us += 600.0;
+    load_case("snr_steps");
+    start_clean();
+    snr_begin("resets");
+    feed_case(RATE_FULL, REF_CONT);
+    snr_run_events();
+    expect_register(REG_SNR_NOISE, 32'hFFFF_FFFF, 32'h0, "SNR_NOISE after rst_core_n");
+    expect_register(REG_SNR_CONFIG, 32'hFFFF_FFFF, SNR_CONFIG_RESET, "SNR_CONFIG after rst_cfg_n and rst_core_n");
+    wait_cfg(16);
+    snr_begin("after_reset");
+    feed_start(4, frames.size() - 1, RATE_FULL, 8, REF_FRESH);
+    feed_wait();
+    wait_output_done(200.0);
+    snr_final_check("snr_steps after rst_core_n");
+    snr_end();
+
+    // A clear written while rst_core_n is held acts after the reset, and further writes while one is
+    // held add one more clear
+    snr_clears_in_reset(1, 32'h0100_0000);
+    snr_clears_in_reset(3, 32'h0200_0000);
+  endtask
+
+  task automatic snr_clears_in_reset(input int writes, input logic [31:0] value);
+    drive_reset(DOMAIN_CORE, 1'b0);
+    for (int k = 0; k < writes; k++) write_register(REG_COUNTER_CLEAR, CLEAR_ESTIMATE);
+    drive_reset(DOMAIN_CORE, 1'b1);
+    wait_cfg(8);
+    expect_register(REG_SNR_SIGNAL, 32'hFFFF_FFFF, value, $sformatf("SNR_SIGNAL after %0d clears during rst_core_n", writes));
+    expect_register(REG_SNR_NOISE, 32'hFFFF_FFFF, value, $sformatf("SNR_NOISE after %0d clears during rst_core_n", writes));
+  endtask
+
+  // QUIESCE inside a pilot block and inside a header, which keep the window
+  task automatic snr_aborts();
+    watchdog_us += 600.0;
+    load_case("snr_steps");
+    start_clean();
+    snr_begin("aborts");
+    feed_case(RATE_FULL, REF_CONT);
+    snr_run_events();
+    feed_wait();
+    wait_output_done(200.0);
+    snr_final_check("snr_steps with aborts");
+    snr_end();
+  endtask
diff -ruN a/tb/tb_survivors.svh b/tb/tb_survivors.svh
--- a/tb/tb_survivors.svh
+++ b/tb/tb_survivors.svh
@@ -0,0 +1,48 @@
+// Long pilot buffer segment
+
+  localparam int OUTPUT_FULL_WORDS = 1023;
+
+  // Read a pilot buffer segment longer than 2**14 symbols, then fill the output FIFO from empty
+  // A normal 8PSK frame without pilots is one segment of 21,600 data symbols, so the reader's position
+  // has its top bit set at the frame's last symbol. That symbol's last flag also closes the frame on
+  // the output FIFO's write side, which the framer's own count hides from the stream. A QUIESCE with
+  // no frame in flight must then leave the stopped decoder side's FIFO empty, so that the next frame
+  // is cut by the full FIFO after exactly its first 1,023 words.
+  task automatic long_segment();
+    int matched_before;
+    int erased_from;
+    real limit;
+    watchdog_us += 700.0;
+    load_case("long_segment");
+    start_clean();
+    matched_before = frames_matched;
+    feed_start(0, 0, RATE_FULL, 8, REF_CONT);
+    feed_wait();
+    wait_output_done(400.0);
+    if (frames_matched != matched_before + 1)
+      fail("the normal 8PSK frame without pilots does not match the model");
+
+    // Quiesce with the decoder side stopped and no frame in flight
+    stop_clock(CLOCK_FEC);
+    write_register(REG_CONTROL, 32'h1);
+    wait_status(STATUS_QUIESCE_DONE, 1'b1, 40, "QUIESCE_DONE after the long segment");
+    write_register(REG_CONTROL, 32'h0);
+    $display("%0t: QUIESCE set and cleared with clk_fec stopped after the long segment", $realtime);
+
+    // Fill the output FIFO with the next frame while clk_fec stands
+    feed_start(1, 1, RATE_FULL, 8, REF_FRESH);
+    feed_wait();
+    wait_core(200);
+    expect_abort("full output FIFO with clk_fec stopped");
+    restart_clock(CLOCK_FEC);
+
+    // Check where the full FIFO cut the frame
+    limit = $realtime + 100000.0;
+    while (frame_error_from < 0 && $realtime < limit) wait_ns(10.0);
+    erased_from = frame_error_from;
+    $display("%0t: frame 1 of long_segment erased from word %0d", $realtime, erased_from);
+    if (erased_from != OUTPUT_FULL_WORDS)
+      fail($sformatf("frame 1 filled the empty output FIFO and was erased from word %0d, expected %0d",
+                     erased_from, OUTPUT_FULL_WORDS));
+    wait_output_done(200.0);
+  endtask
