diff -ruN a/tb/demod_tb.sv b/tb/demod_tb.sv
--- a/tb/demod_tb.sv
+++ b/tb/demod_tb.sv
@@ -24,7 +24,8 @@
   localparam logic [11:0] REG_FRAMES_SENT = 12'h050;
   localparam logic [11:0] REG_FRAMES_ERASED = 12'h054;
 
-  localparam logic [31:0] ID_VALUE = 32'h564D_4432;
+  // Release 2.1 reads 0x564D_4433, releases 1.2 to 2.0 read 0x564D_4432
+  localparam logic [31:0] ID_VALUE = 32'h564D_4433;
   localparam logic [1:0] RESP_OKAY = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
 
@@ -33,6 +34,7 @@
   localparam int STATUS_ADC_CLOCK_STOPPED = 2;
   localparam int STATUS_FEC_IDLE = 3;
   localparam int STATUS_CARRIER_LOCKED = 4;
+  localparam int STATUS_LOCK_LOST = 5;
 
   // Minimum reset lengths in cycles of each domain's own clock
   localparam int RESET_CORE_CYCLES = 3;
@@ -247,6 +249,7 @@
   `include "tb_stream.svh"
   `include "tb_protocol.svh"
   `include "tb_lock.svh"
+  `include "tb_lock_lost.svh"
   `include "tb_resets.svh"
   `include "tb_runs.svh"
 
diff -ruN a/tb/tb_axil.svh b/tb/tb_axil.svh
--- a/tb/tb_axil.svh
+++ b/tb/tb_axil.svh
@@ -61,6 +61,7 @@
 
     wait (!axil_busy);
     axil_busy = 1'b1;
+    if (address == REG_COUNTER_CLEAR && data[6] && strobe[0]) lost_clear_noted();
     resets_before = cfg_resets;
     cfg_step();
     s_axil_awvalid = 1'b1;
diff -ruN a/tb/tb_lock.svh b/tb/tb_lock.svh
--- a/tb/tb_lock.svh
+++ b/tb/tb_lock.svh
@@ -122,6 +122,7 @@
     lock_falls = 0;
     lock_reads = 0;
     lock_last_bit = 0;
+    lost_sightings = 0;
     lock_core_reset();
     lock_poll_on = 1'b1;
   endtask
@@ -132,6 +133,7 @@
     lock_check_on = 1'b0;
     lock_mode = LOCK_OFF;
     clearing = 1'b0;
+    lost_follow = 1'b0;
   endtask
 
   task automatic lock_poll_pause();
@@ -339,6 +341,8 @@
   function automatic void lock_note_address();
     lock_ar_words = words_out;
     lock_ar_lines = lines_fed;
+    lost_ar_time = $realtime;
+    lost_ar_core_running = core_enable;
   endfunction
 
   // Every read of STATUS and LOCK_METRIC passes here
@@ -359,6 +363,7 @@
                    segment_words(lock_ar_words));
       end
       lock_check(1'b0, int'(data[STATUS_CARRIER_LOCKED]), data[STATUS_SYNC_LOCKED]);
+      lost_note_status(data);
     end else if (address == REG_LOCK_METRIC) begin
       if (data[31:12] !== 20'h0) fail($sformatf("LOCK_METRIC reads 0x%08h", data));
       lock_check(1'b1, int'(data[11:0]), 1'b1);
@@ -430,6 +435,10 @@
       lock_poll_busy = 1'b1;
       axil_read(REG_STATUS, data, response);
       axil_read(REG_LOCK_METRIC, data, response);
+      if (lost_clear_wanted) begin
+        lost_clear_wanted = 1'b0;
+        clear_lock_lost();
+      end
       lock_poll_busy = 1'b0;
       wait_cfg(lock_poll_gap);
     end
@@ -494,6 +503,8 @@
       if (value == 0 && level == 1) falls++;
       level = value;
     end
+    lock_model_falls = falls;
+    lock_model_unsure = unsure;
     if (unsure) $display("%s: rises and falls not counted, an optional window changes the bit", label);
     else lock_expect_changes(rises, falls, label);
   endtask
diff -ruN a/tb/tb_lock_lost.svh b/tb/tb_lock_lost.svh
--- a/tb/tb_lock_lost.svh
+++ b/tb/tb_lock_lost.svh
@@ -0,0 +1,402 @@
+// Loss-of-lock flag checks
+
+  localparam logic [31:0] CLEAR_LOCK_LOST = 32'h40;
+
+  // Reads whose address is taken this soon after rst_core_n falls may still show the state before it
+  localparam int LOST_RESET_SETTLE_CYCLES = 8;
+
+  // Every STATUS read is checked against the flag's rules while the watch is on
+  bit lost_watch = 1'b1;
+  real lost_reset_at = -1.0e9;
+  real lost_ar_time = 0.0;
+  bit lost_ar_core_running = 1'b1;
+  int lost_locked_before = -1;
+  bit lost_fall_pending = 1'b0;
+  bit lost_sticky = 1'b0;
+  bit lost_clear_check = 1'b0;
+  bit lost_clear_held = 1'b0;
+  int lost_sightings = 0;
+
+  // In list runs the poller clears the flag each time it reads 1, so that every fall is counted alone
+  bit lost_follow = 1'b0;
+  bit lost_clear_wanted = 1'b0;
+
+  // Falls of CARRIER_LOCKED in the list of the last segment
+  int lock_model_falls = 0;
+  bit lock_model_unsure = 1'b0;
+
+  function automatic void lost_forget();
+    lost_locked_before = -1;
+    lost_fall_pending = 1'b0;
+    lost_sticky = 1'b0;
+    lost_clear_wanted = 1'b0;
+  endfunction
+
+  // rst_core_n sets LOCK_LOST to 0 and CARRIER_LOCKED to 0 without a rise of the flag
+  function automatic void lost_core_reset();
+    lost_reset_at = $realtime;
+    lost_clear_check = 1'b0;
+    lost_forget();
+  endfunction
+
+  // A write of COUNTER_CLEAR[6] has the bus; reads from now on may show the cleared flag
+  // With clk_core stopped the clear waits for its first edge, and reads until then are not checked.
+  function automatic void lost_clear_noted();
+    lost_clear_check = lost_locked_before == 0;
+    lost_clear_held = !core_enable;
+    lost_forget();
+  endfunction
+
+  // rst_cfg_n withdraws a clear in its handshake, which may or may not have acted
+  always @(negedge rst_cfg_n) begin
+    lost_clear_check = 1'b0;
+    lost_clear_held = 1'b0;
+  end
+
+  // Check one STATUS read
+  // The flag never falls but by a clear or rst_core_n, and reads 1 from the read after the one that
+  // first shows CARRIER_LOCKED at 0. Right after a clear with the indicator at 0 it reads 0.
+  function automatic void lost_note_status(input logic [31:0] data);
+    bit lost;
+    bit locked;
+    if (!lost_watch || lost_ar_time < lost_reset_at + LOST_RESET_SETTLE_CYCLES * core_period) return;
+    if (lost_clear_held && !lost_ar_core_running) return;
+    lost_clear_held = 1'b0;
+    lost = data[STATUS_LOCK_LOST];
+    locked = data[STATUS_CARRIER_LOCKED];
+    if (lost_clear_check && lost && !locked)
+      fail($sformatf("STATUS 0x%02h: LOCK_LOST still 1 after COUNTER_CLEAR[6] with CARRIER_LOCKED at 0",
+                     data[7:0]));
+    else if (!lost && lost_sticky)
+      fail($sformatf("STATUS 0x%02h: LOCK_LOST fell to 0 with no clear and no rst_core_n", data[7:0]));
+    else if (!lost && lost_fall_pending)
+      fail($sformatf("STATUS 0x%02h: LOCK_LOST still 0 one read after CARRIER_LOCKED fell", data[7:0]));
+    lost_clear_check = 1'b0;
+    lost_fall_pending = !lost && lost_locked_before == 1 && !locked;
+    if (lost && !lost_sticky) begin
+      lost_sightings++;
+      if (lock_mode == LOCK_SEGMENT && lock_position >= 0)
+        $display("%0t: LOCK_LOST reads 1 with CARRIER_LOCKED %0d, at state%s of the list", $realtime, locked,
+                 lock_describe(lock_position, lock_position));
+      else
+        $display("%0t: LOCK_LOST reads 1 with CARRIER_LOCKED %0d", $realtime, locked);
+      if (lost_follow) lost_clear_wanted = 1'b1;
+    end
+    lost_sticky = lost;
+    lost_locked_before = locked;
+  endfunction
+
+  task automatic clear_lock_lost();
+    write_register(REG_COUNTER_CLEAR, CLEAR_LOCK_LOST);
+  endtask
+
+  // The flag after a list segment against the falls of the model's bit
+  // The poller has cleared the flag after each fall (lost_follow), so the times it was seen at 1 equal
+  // the falls.
+  task automatic lost_expect_model(input string label);
+    logic [31:0] data;
+    read_register(REG_STATUS, data);
+    if (lock_model_unsure) begin
+      $display("%s: LOCK_LOST not compared, an optional window changes the bit", label);
+      return;
+    end
+    $display("%s: LOCK_LOST seen set %0d times, the model's bit fell %0d times", label, lost_sightings,
+             lock_model_falls);
+    if (lost_sightings != lock_model_falls)
+      fail($sformatf("%s: LOCK_LOST seen set %0d times, the model's bit fell %0d times", label,
+                     lost_sightings, lock_model_falls));
+  endtask
+
+  // Clear LOCK_LOST with a STATUS read taken in the same cycle, and rst_adc_n asserted shift clk_core
+  // cycles after a clk_cfg edge, a fixed time before the two are presented
+  // Gives CARRIER_LOCKED and LOCK_LOST as that read returns them.
+  localparam int RACE_LEAD_CFG = 6;
+
+  task automatic lost_race(input int shift, output bit locked_same, output bit lost_same,
+                           output bit same_cycle);
+    bit address_taken;
+    bit data_taken;
+    bit read_taken;
+    bit response_taken;
+    bit read_data_taken;
+    int write_edge;
+    int read_edge;
+    logic [31:0] read_data;
+
+    wait (!axil_busy);
+    axil_busy = 1'b1;
+    @(posedge clk_cfg);
+    fork
+      begin
+        wait_ns(shift * core_period + 2.0);
+        drive_reset(DOMAIN_ADC, 1'b0);
+        hold_reset(DOMAIN_ADC);
+        drive_reset(DOMAIN_ADC, 1'b1);
+      end
+      begin
+        wait_cfg(RACE_LEAD_CFG - 1);
+        wait_ns(DRIVE_DELAY);
+        lost_clear_noted();
+        s_axil_awvalid = 1'b1;
+        s_axil_awaddr = REG_COUNTER_CLEAR;
+        s_axil_wvalid = 1'b1;
+        s_axil_wdata = CLEAR_LOCK_LOST;
+        s_axil_wstrb = 4'hF;
+        s_axil_arvalid = 1'b1;
+        s_axil_araddr = REG_STATUS;
+        write_edge = -1;
+        read_edge = -1;
+        response_taken = 1'b0;
+        read_data_taken = 1'b0;
+        read_data = 'x;
+        for (int waited = 0; waited < AXIL_TIMEOUT && !(response_taken && read_data_taken); waited++) begin
+          address_taken = s_axil_awvalid && s_axil_awready === 1'b1;
+          data_taken = s_axil_wvalid && s_axil_wready === 1'b1;
+          read_taken = s_axil_arvalid && s_axil_arready === 1'b1;
+          if (s_axil_rvalid === 1'b1 && s_axil_rready === 1'b1 && !read_data_taken) begin
+            read_data_taken = 1'b1;
+            read_data = s_axil_rdata;
+          end
+          if (s_axil_bvalid === 1'b1 && s_axil_bready === 1'b1) response_taken = 1'b1;
+          cfg_step();
+          if (address_taken) s_axil_awvalid = 1'b0;
+          if (data_taken) begin
+            s_axil_wvalid = 1'b0;
+            write_edge = waited;
+          end
+          if (read_taken) begin
+            s_axil_arvalid = 1'b0;
+            read_edge = waited;
+          end
+        end
+        if (!(response_taken && read_data_taken)) begin
+          fail($sformatf("clear of LOCK_LOST and STATUS read not both answered within %0d cycles",
+                         AXIL_TIMEOUT));
+          s_axil_awvalid = 1'b0;
+          s_axil_wvalid = 1'b0;
+          s_axil_arvalid = 1'b0;
+        end
+        same_cycle = write_edge == read_edge && write_edge >= 0;
+        locked_same = read_data[STATUS_CARRIER_LOCKED];
+        lost_same = read_data[STATUS_LOCK_LOST];
+      end
+    join
+    axil_busy = 1'b0;
+  endtask
+
+  // A fall of CARRIER_LOCKED in each clk_core cycle around a clear of LOCK_LOST
+  // Each trial locks on frame 1 with 64-symbol windows, clears the flag, and then drops the indicator
+  // with rst_adc_n one clk_core cycle later than the trial before, against a clear written at a fixed
+  // time. The STATUS read taken with the write returns both bits from before the clear. A trial before
+  // the last one whose read shows the indicator at 0 fell at least a cycle before that read, so the
+  // flag was set before the clear, which must leave 0. A read taken a cycle after the write already
+  // shows the clear, so every later trial falls in the clear's cycle or after it and must leave 1.
+  localparam int RACE_FIRST = 3;
+  localparam int RACE_LAST = 16;
+  localparam logic [31:0] LOCK_CONFIG_SHORT = 32'h0000_0400;
+
+  task automatic lost_clear_sweep();
+    bit locked_same [RACE_FIRST:RACE_LAST];
+    bit lost_same [RACE_FIRST:RACE_LAST];
+    bit lost_after [RACE_FIRST:RACE_LAST];
+    bit same_cycle;
+    logic [31:0] data;
+    int read_lag;
+    int last_fallen;
+    int first_set;
+
+    write_register(REG_LOCK_CONFIG, LOCK_CONFIG_SHORT);
+    for (int shift = RACE_FIRST; shift <= RACE_LAST; shift++) begin
+
+      // Lock on frame 1 and let the core go idle with the indicator set
+      feed_start(1, 1, RATE_FULL, 8, REF_NONE);
+      wait_status(STATUS_CARRIER_LOCKED, 1'b1, 400, "CARRIER_LOCKED before the clear race");
+      feed_halt();
+      wait_core(100);
+      clear_lock_lost();
+      expect_register(REG_STATUS, 32'h30, 32'h10, "CARRIER_LOCKED and LOCK_LOST before the clear race");
+
+      // Race the clear against the fall, and read the flag once both are over
+      expect_input_abort("rst_adc_n against a clear of LOCK_LOST");
+      lost_watch = 1'b0;
+      lost_race(shift, locked_same[shift], lost_same[shift], same_cycle);
+      if (!same_cycle) fail($sformatf("shift %0d: the clear and the STATUS read were taken apart", shift));
+      wait_cfg(8);
+      read_register(REG_STATUS, data);
+      lost_after[shift] = data[STATUS_LOCK_LOST];
+      if (data[STATUS_CARRIER_LOCKED] !== 1'b0)
+        fail($sformatf("shift %0d: CARRIER_LOCKED still 1 after rst_adc_n", shift));
+      $display("%0t: rst_adc_n %0d clk_core cycles on: the read taken with the clear shows CARRIER_LOCKED %0d and LOCK_LOST %0d, LOCK_LOST %0d after",
+               $realtime, shift, locked_same[shift], lost_same[shift], lost_after[shift]);
+      lost_watch = 1'b1;
+      lost_clear_check = 1'b0;
+      lost_forget();
+
+      // Cut the erasures short and wait for the flushes
+      pulse_reset(DOMAIN_FEC);
+      wait_output_done(100.0);
+      clear_expected();
+      wait_cfg(16);
+    end
+
+    // Place the fall against the read taken with the clear
+    last_fallen = RACE_FIRST - 1;
+    first_set = RACE_LAST + 1;
+    for (int shift = RACE_FIRST; shift <= RACE_LAST; shift++) begin
+      if (!locked_same[shift]) last_fallen = shift;
+      if (lost_after[shift] && first_set > RACE_LAST) first_set = shift;
+    end
+    $display("clear race: the indicator had fallen at the read up to shift %0d, LOCK_LOST kept from shift %0d",
+             last_fallen, first_set);
+    if (last_fallen < RACE_FIRST + 2 || last_fallen + 4 > RACE_LAST)
+      fail($sformatf("clear race: the falls do not span the clear (last fall before the read at shift %0d of %0d to %0d)",
+                     last_fallen, RACE_FIRST, RACE_LAST));
+
+    for (int shift = RACE_FIRST; shift <= RACE_LAST; shift++) begin
+      if (shift < last_fallen && locked_same[shift])
+        fail($sformatf("shift %0d: CARRIER_LOCKED reads 1 with the clear, and 0 after a later fall", shift));
+      if (locked_same[shift] && lost_same[shift])
+        fail($sformatf("shift %0d: LOCK_LOST reads 1 before the indicator fell", shift));
+      if (shift < last_fallen && !lost_same[shift])
+        fail($sformatf("shift %0d: LOCK_LOST still 0 a clk_core cycle after CARRIER_LOCKED fell, in the read taken with the clear",
+                       shift));
+      if (shift < last_fallen && lost_after[shift])
+        fail($sformatf("shift %0d: LOCK_LOST 1 after a clear that followed the fall", shift));
+      if (shift > last_fallen && !lost_after[shift])
+        fail($sformatf("shift %0d: the clear wiped a fall %0d clk_core cycles after the read taken with it",
+                       shift, shift - last_fallen));
+    end
+
+    // A read taken in the cycle after a clear shows 0
+    read_register(REG_STATUS, data);
+    if (data[STATUS_LOCK_LOST] !== 1'b1) begin
+      fail("LOCK_LOST 0 after the last clear race, so the read after a clear cannot be judged");
+      return;
+    end
+    lost_clear_noted();
+    axil_write_then_read(REG_COUNTER_CLEAR, CLEAR_LOCK_LOST, REG_STATUS, data, read_lag);
+    $display("%0t: the STATUS read taken %0d cycle after a clear shows LOCK_LOST %0d", $realtime, read_lag,
+             data[STATUS_LOCK_LOST]);
+    if (read_lag != 1) fail($sformatf("the STATUS read was taken %0d cycles after the clear", read_lag));
+    else if (data[STATUS_LOCK_LOST] !== 1'b0) fail("LOCK_LOST still 1 in a read taken the cycle after its clear");
+  endtask
+
+  // rst_core_n with the indicator set, after a clear of LOCK_LOST, with the flag set, and in test mode
+  // rst_core_n clears CARRIER_LOCKED without a fall, so LOCK_LOST must read 0 after it either way. The
+  // second pass sets the flag with THRESHOLD 0 and locks again before the reset. Through the reset
+  // synchronizer the core's clear of the indicator can come an edge before the reset reaches STATUS and
+  // hide a STATUS flop that the reset misses. The third pass therefore sets test_mode, so that the port
+  // resets those flops at once.
+  task automatic lost_core_reset_locked();
+    logic [31:0] data;
+    real settled;
+    string mode;
+
+    for (int pass = 0; pass < 3; pass++) begin
+
+      // Lock on frame 1 and let the core go idle with the indicator set
+      feed_start(1, 1, RATE_FULL, 8, REF_NONE);
+      wait_status(STATUS_CARRIER_LOCKED, 1'b1, 400, "CARRIER_LOCKED before rst_core_n");
+      if (pass == 1) begin
+        write_register(REG_LOCK_CONFIG, 32'h0);
+        wait_status(STATUS_CARRIER_LOCKED, 1'b0, 400, "CARRIER_LOCKED at THRESHOLD 0");
+        write_register(REG_LOCK_CONFIG, LOCK_CONFIG_SHORT);
+        wait_status(STATUS_CARRIER_LOCKED, 1'b1, 400, "CARRIER_LOCKED back at THRESHOLD 1,024");
+      end
+      feed_halt();
+      wait_core(100);
+      if (pass == 1) begin
+        expect_register(REG_STATUS, 32'h30, 32'h30, "CARRIER_LOCKED and LOCK_LOST before rst_core_n");
+      end else begin
+        clear_lock_lost();
+        expect_register(REG_STATUS, 32'h30, 32'h10, "LOCK_LOST cleared before rst_core_n");
+      end
+
+      // Enter test mode between clk_core edges
+      mode = "";
+      if (pass == 2) begin
+        mode = " in test mode";
+        wait_core(1);
+        wait_ns(DRIVE_DELAY);
+        test_mode = 1'b1;
+        $display("%0t: test_mode set", $realtime);
+      end
+
+      // Reset the core and read STATUS once the checker takes reads again, and once more later
+      expect_abort("rst_core_n with the indicator set");
+      pulse_reset(DOMAIN_CORE);
+      settled = reset_asserted_at[DOMAIN_CORE] + LOST_RESET_SETTLE_CYCLES * core_period;
+      if ($realtime < settled) wait_ns(settled - $realtime);
+      read_register(REG_STATUS, data);
+      $display("%0t: rst_core_n with CARRIER_LOCKED 1 and LOCK_LOST %0d%s, then CARRIER_LOCKED %0d and LOCK_LOST %0d",
+               $realtime, pass == 1, mode, data[STATUS_CARRIER_LOCKED], data[STATUS_LOCK_LOST]);
+      if (data[STATUS_LOCK_LOST] !== 1'b0 || data[STATUS_CARRIER_LOCKED] !== 1'b0)
+        fail($sformatf("STATUS 0x%02h after rst_core_n, CARRIER_LOCKED and LOCK_LOST must read 0", data[7:0]));
+      wait_cfg(16);
+      expect_register(REG_STATUS, 32'h30, 32'h00, "CARRIER_LOCKED and LOCK_LOST settled after rst_core_n");
+
+      if (pass == 2) begin
+        wait_core(1);
+        wait_ns(DRIVE_DELAY);
+        test_mode = 1'b0;
+        $display("%0t: test_mode cleared", $realtime);
+      end
+
+      // Cut the erasures short and wait for the flushes
+      pulse_reset(DOMAIN_FEC);
+      wait_output_done(100.0);
+      clear_expected();
+      wait_cfg(16);
+    end
+  endtask
+
+  // rst_cfg_n keeps LOCK_LOST and withdraws a clear in its handshake
+  // The resets run ends with the indicator and the flag set. A clear written while clk_core stands
+  // waits for its first edge, so rst_cfg_n withdraws it before it can act and the flag must still read
+  // 1 once the clock runs. A clear cut by rst_cfg_n while clk_core runs may or may not have acted, but
+  // the flag must not change after the reset.
+  task automatic lost_cfg_reset();
+    logic [31:0] first;
+    logic [31:0] data;
+    logic [1:0] response;
+    int kept;
+
+    expect_register(REG_STATUS, 32'h30, 32'h30, "CARRIER_LOCKED and LOCK_LOST before rst_cfg_n");
+    reset_alone(DOMAIN_CFG);
+    expect_register(REG_STATUS, 32'h30, 32'h30, "CARRIER_LOCKED and LOCK_LOST after rst_cfg_n");
+
+    stop_clock(CLOCK_CORE);
+    clear_lock_lost();
+    expect_register(REG_STATUS, 32'h20, 32'h20, "LOCK_LOST with its clear waiting for clk_core");
+    pulse_reset(DOMAIN_CFG);
+    wait_cfg(4);
+    restart_clock(CLOCK_CORE);
+    wait_cfg(8);
+    expect_register(REG_STATUS, 32'h20, 32'h20, "LOCK_LOST once clk_core runs, its clear withdrawn by rst_cfg_n");
+
+    // rst_cfg_n in each cycle of a clear's way into the core
+    kept = 0;
+    for (int delay = 0; delay < 6; delay++) begin
+      fork
+        axil_write(REG_COUNTER_CLEAR, CLEAR_LOCK_LOST, response);
+        begin
+          @(write_data_taken);
+          wait_core(delay);
+          pulse_reset(DOMAIN_CFG);
+        end
+      join
+      wait_cfg(4);
+      read_register(REG_STATUS, first);
+      wait_cfg(40);
+      read_register(REG_STATUS, data);
+      $display("%0t: rst_cfg_n %0d clk_core cycles into a clear of LOCK_LOST, which then reads %0d", $realtime,
+               delay, first[STATUS_LOCK_LOST]);
+      if (data[STATUS_LOCK_LOST] !== first[STATUS_LOCK_LOST])
+        fail($sformatf("LOCK_LOST went from %0d to %0d after rst_cfg_n withdrew its clear",
+                       first[STATUS_LOCK_LOST], data[STATUS_LOCK_LOST]));
+      if (first[STATUS_LOCK_LOST]) kept++;
+    end
+    $display("rst_cfg_n in each cycle of a clear: LOCK_LOST kept in %0d of 6", kept);
+    clear_lock_lost();
+    expect_register(REG_STATUS, 32'h20, 32'h00, "LOCK_LOST after a clear");
+  endtask
diff -ruN a/tb/tb_resets.svh b/tb/tb_resets.svh
--- a/tb/tb_resets.svh
+++ b/tb/tb_resets.svh
@@ -29,7 +29,10 @@
 
   task automatic drive_reset(input int domain, input logic value);
     if (value == 1'b0 && reset_level(domain) !== 1'b0) reset_asserted_at[domain] = $realtime;
-    if (value == 1'b0 && domain == DOMAIN_CORE) lock_core_reset();
+    if (value == 1'b0 && domain == DOMAIN_CORE) begin
+      lock_core_reset();
+      lost_core_reset();
+    end
     case (domain)
       DOMAIN_CORE: rst_core_n = value;
       DOMAIN_CFG: rst_cfg_n = value;
@@ -94,6 +97,7 @@
     rst_adc_n = 1'b0;
     rst_fec_n = 1'b0;
     lock_core_reset();
+    lost_core_reset();
     foreach (reset_asserted_at[domain]) reset_asserted_at[domain] = $realtime;
     $display("%0t: all resets asserted", $realtime);
     foreach (reset_asserted_at[domain]) report_event("reset_asserted", {"reset=", domain_name(domain)});
diff -ruN a/tb/tb_runs.svh b/tb/tb_runs.svh
--- a/tb/tb_runs.svh
+++ b/tb/tb_runs.svh
@@ -56,7 +56,10 @@
   task automatic play_case(input string name, input real rate_msps, input bit lock = 1'b0);
     load_case(name);
     start_clean();
-    if (lock) lock_begin();
+    if (lock) begin
+      lock_begin();
+      lost_follow = 1'b1;
+    end
     symbols_sent = 0;
     feed_case(rate_msps, REF_CONT);
     feed_wait();
@@ -64,6 +67,7 @@
     if (lock) begin
       lock_final_check(name);
       lock_expect_model_changes(name);
+      lost_expect_model(name);
       lock_end();
     end
     check_counters(symbols_sent);
@@ -207,6 +211,7 @@
     load_case("workload");
     start_clean();
     lock_begin();
+    lost_follow = 1'b1;
     expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
     symbols_sent = 0;
     feed_case(RATE_FULL, REF_CONT);
@@ -243,6 +248,7 @@
     wait_output_done(200.0);
     lock_final_check("workload");
     lock_expect_model_changes("workload");
+    lost_expect_model("workload");
     lock_end();
     check_counters(symbols_sent);
     $display("workload: %0d frames matched, %0d symbols sent", frames_matched, symbols_sent);
@@ -272,6 +278,7 @@
     load_case("normal_frames");
     start_clean();
     lock_begin();
+    lost_follow = 1'b1;
     symbols_sent = 0;
     feed_case(RATE_FULL, REF_CONT);
     fork
@@ -283,6 +290,7 @@
     join
     lock_final_check("normal_frames");
     lock_expect_model_changes("normal_frames");
+    lost_expect_model("normal_frames");
     lock_end();
     check_counters(symbols_sent);
     expect_register(REG_LAST_HEADER, 32'h7F, 32'h00, "LAST_HEADER after the closing dummy frame");
@@ -493,6 +501,7 @@
     expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
     expect_register(REG_CONTROL, 32'hFFFF_FFFF, 32'h0, "CONTROL reset value");
     expect_register(REG_STATUS, 32'h17, 32'h0, "STATUS reset value");
+    expect_register(REG_STATUS, 32'h20, 32'h0, "LOCK_LOST reset value");
     expect_register(REG_COUNTER_CLEAR, 32'hFFFF_FFFF, 32'h0, "COUNTER_CLEAR");
     expect_register(REG_EQ_CONFIG, 32'h10F, 32'h006, "EQ_CONFIG reset value");
     expect_register(REG_LOOP_CONFIG, 32'hF0F, 32'h904, "LOOP_CONFIG reset value");
@@ -677,7 +686,7 @@
     end
   endtask
 
-  // Counter reads with stopped clocks, and 20 frames counted on both core phases
+  // Counter reads with stopped clocks, 20 frames counted on both core phases, then LOCK_LOST
   task automatic run_counters();
     logic [31:0] data;
     int remaining;
@@ -704,6 +713,7 @@
     drive_reset(DOMAIN_FEC, 1'b0);
     wait_cfg(40);
     wait_status(STATUS_ADC_CLOCK_STOPPED, 1'b1, 20, "ADC_CLOCK_STOPPED");
+    expect_register(REG_STATUS, 32'h30, 32'h00, "CARRIER_LOCKED and LOCK_LOST after a restart before any lock");
     foreach (counters[k]) read_register(counters[k], data);
     expect_register(REG_SYMBOLS_DROPPED, 32'hFFFF, 0, "SYMBOLS_DROPPED with rst_adc_n held");
     expect_register(REG_FRAMES_SENT, 32'hFFFF, 0, "FRAMES_SENT with rst_fec_n held");
@@ -744,6 +754,34 @@
       expect_register(REG_FRAMES_DECODED, 32'hFFFF, 20, $sformatf("FRAMES_DECODED on phase %0d", phase));
       expect_register(REG_FRAMES_ABORTED, 32'hFFFF, 0, "FRAMES_ABORTED");
     end
+
+    // LOCK_LOST set by two windows above THRESHOLD, kept by a clear of the six counters, then set by a
+    // clk_adc stop
+    reset_alone(DOMAIN_CORE);
+    write_register(REG_LOCK_CONFIG, LOCK_CONFIG_SHORT);
+    wait_cfg(16);
+    feed_start(1, 2, RATE_FULL, 8, REF_NONE);
+    wait_status(STATUS_CARRIER_LOCKED, 1'b1, 400, "CARRIER_LOCKED with 64-symbol windows");
+    expect_register(REG_STATUS, 32'h20, 32'h00, "LOCK_LOST with no fall since rst_core_n");
+    write_register(REG_LOCK_CONFIG, 32'h0);
+    wait_status(STATUS_CARRIER_LOCKED, 1'b0, 400, "CARRIER_LOCKED at THRESHOLD 0");
+    expect_register(REG_STATUS, 32'h32, 32'h22, "SYNC_LOCKED and LOCK_LOST after two windows above THRESHOLD");
+    write_register(REG_COUNTER_CLEAR, 32'h3F);
+    expect_register(REG_STATUS, 32'h20, 32'h20, "LOCK_LOST after a clear of the six counters");
+    write_register(REG_LOCK_CONFIG, LOCK_CONFIG_SHORT);
+    wait_status(STATUS_CARRIER_LOCKED, 1'b1, 400, "CARRIER_LOCKED back at THRESHOLD 1,024");
+    expect_register(REG_STATUS, 32'h20, 32'h20, "LOCK_LOST after the indicator rose again");
+    clear_lock_lost();
+    expect_register(REG_STATUS, 32'h30, 32'h10, "CARRIER_LOCKED and LOCK_LOST after COUNTER_CLEAR[6]");
+    feed_halt();
+    expect_input_abort("clk_adc stopping with the indicator set");
+    stop_clock(CLOCK_ADC);
+    wait_status(STATUS_ADC_CLOCK_STOPPED, 1'b1, 20, "ADC_CLOCK_STOPPED");
+    expect_register(REG_STATUS, 32'h30, 32'h20, "CARRIER_LOCKED and LOCK_LOST after a clk_adc stop");
+    restart_clock(CLOCK_ADC);
+    wait_status(STATUS_ADC_CLOCK_STOPPED, 1'b0, 4, "ADC_CLOCK_STOPPED after the restart");
+    wait_output_done(200.0);
+    clear_expected();
   endtask
 
   // Register writes either side of a header decode, then another scrambling code
@@ -854,6 +892,7 @@
       if (k == 2) begin
         write_register(REG_LOCK_CONFIG, LOCK_CONFIG_KEPT);
         expect_register(REG_STATUS, 32'h12, 32'h12, "SYNC_LOCKED and CARRIER_LOCKED before rst_core_n");
+        expect_register(REG_STATUS, 32'h20, 32'h00, "LOCK_LOST with no fall since rst_core_n");
         reset_alone(DOMAIN_CORE, REG_LOCK_METRIC);
         expect_register(REG_STATUS, 32'h10, 32'h00, "CARRIER_LOCKED after rst_core_n");
         expect_register(REG_LOCK_CONFIG, 32'hFFFF_FFFF, LOCK_CONFIG_KEPT, "LOCK_CONFIG after rst_core_n");
@@ -870,16 +909,19 @@
     feed_halt();
     expect_input_abort("rst_adc_n");
     expect_register(REG_STATUS, 32'h10, 32'h10, "CARRIER_LOCKED before rst_adc_n");
+    expect_register(REG_STATUS, 32'h20, 32'h00, "LOCK_LOST before rst_adc_n");
     lock_clear_event("rst_adc_n");
     reset_alone(DOMAIN_ADC);
     wait_cfg(16);
     expect_register(REG_STATUS, 32'h12, 32'h00, "SYNC_LOCKED and CARRIER_LOCKED after rst_adc_n");
+    expect_register(REG_STATUS, 32'h20, 32'h20, "LOCK_LOST after rst_adc_n");
     wait_output_done(200.0);
     clear_expected();
     expect_register(REG_FRAMES_ABORTED, 32'hFFFF, 1, "FRAMES_ABORTED after rst_adc_n");
 
     // rst_fec_n while a frame leaves, with the core running on so that later frames still match
     reset_alone(DOMAIN_CORE);
+    expect_register(REG_STATUS, 32'h20, 32'h00, "LOCK_LOST after rst_core_n");
     wait_cfg(16);
     feed_start(0, 3, RATE_FULL, 8, REF_CONT);
     wait_frame_progress(frames_out, 800, 200.0);
@@ -985,13 +1027,19 @@
     wait_core(40);
     expect_input_abort("QUIESCE with clk_core stopped");
     expect_register(REG_STATUS, 32'h10, 32'h10, "CARRIER_LOCKED before QUIESCE");
+    expect_register(REG_STATUS, 32'h20, 32'h00, "LOCK_LOST before QUIESCE");
     lock_clear_event("QUIESCE");
     stop_clock(CLOCK_CORE);
+
+    // QUIESCE set LOCK_LOST, which reads 1 while clk_core stands, also after a clear that waits for it
     for (int k = 0; k < 4; k++) begin
       wait_cfg(20);
       expect_register(REG_STATUS, 32'h13, 32'h01, "STATUS while clk_core is stopped");
+      expect_register(REG_STATUS, 32'h20, 32'h20, "LOCK_LOST while clk_core is stopped");
+      if (k == 1) clear_lock_lost();
     end
     restart_clock(CLOCK_CORE, 1'b1);
+    expect_register(REG_STATUS, 32'h20, 32'h00, "LOCK_LOST once clk_core runs after a clear written while it stood");
     wait_output_done(200.0);
     clear_expected();
 
@@ -1000,6 +1048,7 @@
     wait (feed_index > frames[3].input_start + 1000);
     read_register(REG_SYMBOLS_DROPPED, earlier);
     expect_register(REG_STATUS, 32'h10, 32'h10, "CARRIER_LOCKED two windows after the restart");
+    expect_register(REG_STATUS, 32'h20, 32'h00, "LOCK_LOST before the dropped input symbols");
     expect_input_abort("dropped input symbols");
     lock_poll_pause();
     lock_clear_event("dropped input symbols");
@@ -1014,6 +1063,7 @@
     $display("%0t: SYMBOLS_DROPPED from %0d to %0d after %0d symbols back to back", $realtime,
              earlier[15:0], data[15:0], OVERRUN_SYMBOLS);
     if (data[15:0] == earlier[15:0]) fail("no input symbol dropped by the overrun");
+    expect_register(REG_STATUS, 32'h20, 32'h20, "LOCK_LOST after the dropped input symbols");
 
     // The bit rises again in the next frame
     feed_start(5, 5, RATE_FULL, 8, REF_FRESH);
@@ -1021,6 +1071,7 @@
     wait_output_done(200.0);
     lock_final_check("frame 5 after the dropped symbols");
     lock_end();
+    lost_cfg_reset();
   endtask
 
   // Resets at their minimum length, alone and together, across transfers between clocks
@@ -1139,6 +1190,8 @@
     if (dropped[15:0] != early_dropped[15:0])
       fail($sformatf("SYMBOLS_DROPPED rose from %0d to %0d after the flushes closed",
                      early_dropped[15:0], dropped[15:0]));
+    lost_clear_sweep();
+    lost_core_reset_locked();
   endtask
 
   task automatic run_test(input string name);
