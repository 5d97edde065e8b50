diff --git a/rtl/carrier_lock.sv b/rtl/carrier_lock.sv
new file mode 100644
index 0000000..57b4ef3
--- /dev/null
+++ b/rtl/carrier_lock.sv
@@ -0,0 +1,112 @@
+// Carrier lock indicator
+
+module carrier_lock (
+  input  logic        clk,
+  input  logic        rst_n,
+  input  logic        rst_crossing_n,
+  input  logic        sync_locked,
+  input  logic        restart,
+  input  logic        symbol_valid,
+  input  logic        symbol_first,
+  input  logic [13:0] symbol_remainder,
+  input  logic [11:0] threshold,
+  input  logic [2:0]  window,
+  output logic        locked,
+  output logic [11:0] metric
+);
+
+  // Clear in the cycle of the event, on the edge that drops SYNC_LOCKED in STATUS
+  // The clear acts on every stage at once, so it wins over a symbol at the
+  // slicer and over a window that ends in the same cycle.
+  logic clear;
+  assign clear = ~sync_locked | restart;
+
+  // Take the figure of each symbol that the slicer writes
+  logic        measure_valid;
+  logic        measure_first;
+  logic [11:0] measure;
+  logic [13:0] magnitude;
+  logic [12:0] half;
+
+  assign magnitude = symbol_remainder[13] ? 14'd0 - symbol_remainder : symbol_remainder;
+  assign half = 13'(magnitude >> 1);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      measure_valid <= 1'b0;
+      measure_first <= 1'b0;
+    end else begin
+      measure_valid <= symbol_valid & ~clear;
+      measure_first <= symbol_valid & symbol_first & ~clear;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    measure <= half[12] ? 12'd4095 : half[11:0];
+  end
+
+  // Sum the window and judge its mean at the last symbol
+  logic        waiting;
+  logic [24:0] sum;
+  logic [12:0] count;
+  logic [2:0]  window_size;
+  logic [11:0] window_threshold;
+  logic        remembered;
+
+  logic        counted;
+  logic        window_start;
+  logic        window_end;
+  logic [24:0] total;
+  logic [11:0] mean;
+  logic        against;
+
+  assign counted = measure_valid & (~waiting | measure_first);
+  assign window_start = (count == 13'd0);
+  assign window_end = (count == 13'((64 << window_size) - 1));
+  assign total = (window_start ? 25'd0 : sum) + 25'(measure);
+  assign mean = 12'(total >> ({1'b0, window_size} + 4'd6));
+  assign against = (mean > window_threshold) == locked;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      waiting          <= 1'b1;
+      sum              <= '0;
+      count            <= '0;
+      window_size      <= '0;
+      window_threshold <= '0;
+      remembered       <= 1'b0;
+    end else if (clear) begin
+      waiting    <= 1'b1;
+      count      <= '0;
+      remembered <= 1'b0;
+    end else if (counted) begin
+      waiting <= 1'b0;
+      sum     <= total;
+      count   <= window_end ? 13'd0 : count + 13'd1;
+      if (window_start) begin
+        window_size      <= window;
+        window_threshold <= threshold;
+      end
+      if (window_end) begin
+        remembered <= against & ~remembered;
+      end
+    end
+  end
+
+  // Publish the result to clk_cfg
+  always_ff @(posedge clk or negedge rst_crossing_n) begin
+    if (!rst_crossing_n) begin
+      locked <= 1'b0;
+      metric <= 12'd4095;
+    end else if (clear) begin
+      locked <= 1'b0;
+      metric <= 12'd4095;
+    end else if (counted && window_end) begin
+      metric <= mean;
+      if (against && remembered) begin
+        locked <= ~locked;
+      end
+    end
+  end
+
+endmodule
diff --git a/rtl/carrier_loop.sv b/rtl/carrier_loop.sv
index 7294d16..3bc55a3 100644
--- a/rtl/carrier_loop.sv
+++ b/rtl/carrier_loop.sv
@@ -21,7 +21,11 @@ module carrier_loop
   output logic [7:0]  out_i,
   output logic [7:0]  out_q,
   output frame_tag_t  out_tag,
-  output logic        idle
+  output logic        idle,
+  output logic        slice_valid,
+  output logic        slice_first,
+  output logic [13:0] slice_remainder,
+  output logic        entry_abort
 );
 
   localparam int STAGES = 10;
@@ -456,4 +460,10 @@ module carrier_loop
   assign out_last = stage_last[STAGES-1];
   assign idle = ~|(stage_valid | stage_abort);
 
+  // Show the slot write to the lock indicator
+  assign slice_valid = slot_write;
+  assign slice_first = stage_first[SLICE];
+  assign slice_remainder = theta_scaled ^ {s6_half, 13'd0};
+  assign entry_abort = entry_restart;
+
 endmodule
diff --git a/rtl/csr.sv b/rtl/csr.sv
index 881394a..bc24c9d 100644
--- a/rtl/csr.sv
+++ b/rtl/csr.sv
@@ -27,6 +27,8 @@ module csr
 
   output settings_t   settings,
   output logic        quiesce,
+  output logic [11:0] lock_threshold,
+  output logic [2:0]  lock_window,
   output logic [5:0]  clear_request,
   input  logic [5:0]  clear_ack,
 
@@ -34,6 +36,8 @@ module csr
   input  logic        sync_locked,
   input  logic        adc_clock_stopped,
   input  logic        fec_idle,
+  input  logic        carrier_locked,
+  input  logic [11:0] lock_metric,
   input  logic [6:0]  last_header,
   input  logic [15:0] frames_decoded,
   input  logic [15:0] frames_aborted,
@@ -43,13 +47,15 @@ module csr
   input  logic [15:0] frames_erased
 );
 
-  localparam logic [31:0] ID_VALUE         = 32'h564D_4431;
+  localparam logic [31:0] ID_VALUE         = 32'h564D_4432;
   localparam logic [3:0]  EQ_MU_RESET      = 4'd6;
   localparam logic [3:0]  LOOP_KP_RESET    = 4'd4;
   localparam logic [3:0]  LOOP_KI_RESET    = 4'd9;
   localparam logic [11:0] THRESHOLD_RESET  = 12'd96;
   localparam logic [17:0] SCRAMBLE_X0_RESET = 18'h00001;
   localparam logic [17:0] SCRAMBLE_X1_RESET = 18'h01008;
+  localparam logic [11:0] LOCK_THRESHOLD_RESET = 12'd1024;
+  localparam logic [2:0]  LOCK_WINDOW_RESET = 3'd4;
 
   localparam logic [1:0] RESP_OKAY   = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
@@ -64,6 +70,8 @@ module csr
   localparam logic [9:0] ADDR_SYNC_CONFIG     = 10'h006;
   localparam logic [9:0] ADDR_SCRAMBLE_X0     = 10'h007;
   localparam logic [9:0] ADDR_SCRAMBLE_X1     = 10'h008;
+  localparam logic [9:0] ADDR_LOCK_CONFIG     = 10'h009;
+  localparam logic [9:0] ADDR_LOCK_METRIC     = 10'h00A;
   localparam logic [9:0] ADDR_LAST_HEADER     = 10'h00C;
   localparam logic [9:0] ADDR_FRAMES_DECODED  = 10'h010;
   localparam logic [9:0] ADDR_FRAMES_ABORTED  = 10'h011;
@@ -143,9 +151,9 @@ module csr
   always_comb begin
     unique case (write_address)
       ADDR_ID, ADDR_CONTROL, ADDR_STATUS, ADDR_COUNTER_CLEAR, ADDR_EQ_CONFIG, ADDR_LOOP_CONFIG,
-      ADDR_SYNC_CONFIG, ADDR_SCRAMBLE_X0, ADDR_SCRAMBLE_X1, ADDR_LAST_HEADER, ADDR_FRAMES_DECODED,
-      ADDR_FRAMES_ABORTED, ADDR_SYMBOLS_IN, ADDR_SYMBOLS_DROPPED, ADDR_FRAMES_SENT,
-      ADDR_FRAMES_ERASED: write_mapped = 1'b1;
+      ADDR_SYNC_CONFIG, ADDR_SCRAMBLE_X0, ADDR_SCRAMBLE_X1, ADDR_LOCK_CONFIG, ADDR_LOCK_METRIC,
+      ADDR_LAST_HEADER, ADDR_FRAMES_DECODED, ADDR_FRAMES_ABORTED, ADDR_SYMBOLS_IN, ADDR_SYMBOLS_DROPPED,
+      ADDR_FRAMES_SENT, ADDR_FRAMES_ERASED: write_mapped = 1'b1;
       default: write_mapped = 1'b0;
     endcase
   end
@@ -161,6 +169,8 @@ module csr
       sync_threshold <= THRESHOLD_RESET;
       scramble_x0 <= SCRAMBLE_X0_RESET;
       scramble_x1 <= SCRAMBLE_X1_RESET;
+      lock_threshold <= LOCK_THRESHOLD_RESET;
+      lock_window <= LOCK_WINDOW_RESET;
     end else if (write_go) begin
       case (write_address)
         ADDR_CONTROL: begin
@@ -201,6 +211,14 @@ module csr
           if (write_strobe[2])
             scramble_x1[17:16] <= write_data[17:16];
         end
+        ADDR_LOCK_CONFIG: begin
+          if (write_strobe[0])
+            lock_threshold[7:0] <= write_data[7:0];
+          if (write_strobe[1]) begin
+            lock_threshold[11:8] <= write_data[11:8];
+            lock_window <= write_data[14:12];
+          end
+        end
         default: begin
         end
       endcase
@@ -242,13 +260,16 @@ module csr
     unique case (read_address)
       ADDR_ID:              read_value = ID_VALUE;
       ADDR_CONTROL:         read_value = {31'd0, quiesce};
-      ADDR_STATUS:          read_value = {28'd0, fec_idle, adc_clock_stopped, sync_locked, quiesce_done};
+      ADDR_STATUS:          read_value = {27'd0, carrier_locked, fec_idle, adc_clock_stopped, sync_locked,
+                                          quiesce_done};
       ADDR_COUNTER_CLEAR:   read_value = '0;
       ADDR_EQ_CONFIG:       read_value = {23'd0, eq_freeze, 4'd0, eq_mu};
       ADDR_LOOP_CONFIG:     read_value = {20'd0, loop_ki, 4'd0, loop_kp};
       ADDR_SYNC_CONFIG:     read_value = {20'd0, sync_threshold};
       ADDR_SCRAMBLE_X0:     read_value = {14'd0, scramble_x0};
       ADDR_SCRAMBLE_X1:     read_value = {14'd0, scramble_x1};
+      ADDR_LOCK_CONFIG:     read_value = {17'd0, lock_window, lock_threshold};
+      ADDR_LOCK_METRIC:     read_value = {20'd0, lock_metric};
       ADDR_LAST_HEADER:     read_value = {25'd0, last_header};
       ADDR_FRAMES_DECODED:  read_value = {16'd0, frames_decoded};
       ADDR_FRAMES_ABORTED:  read_value = {16'd0, frames_aborted};
diff --git a/rtl/demod.sv b/rtl/demod.sv
index 76ea169..cc365fb 100644
--- a/rtl/demod.sv
+++ b/rtl/demod.sv
@@ -114,6 +114,10 @@ module demod
   logic        sync_locked;
   logic        adc_clock_stopped;
   logic        fec_idle;
+  logic [11:0] lock_threshold;
+  logic [2:0]  lock_window;
+  logic        carrier_locked;
+  logic [11:0] lock_metric;
   logic [6:0]  last_header;
   logic [15:0] frames_decoded;
   logic [15:0] frames_aborted;
@@ -145,12 +149,16 @@ module demod
     .s_axil_rresp      (s_axil_rresp),
     .settings          (settings),
     .quiesce           (quiesce),
+    .lock_threshold    (lock_threshold),
+    .lock_window       (lock_window),
     .clear_request     (clear_request),
     .clear_ack         (clear_ack),
     .quiesce_done      (quiesce_done),
     .sync_locked       (sync_locked),
     .adc_clock_stopped (adc_clock_stopped),
     .fec_idle          (fec_idle),
+    .carrier_locked    (carrier_locked),
+    .lock_metric       (lock_metric),
     .last_header       (last_header),
     .frames_decoded    (frames_decoded),
     .frames_aborted    (frames_aborted),
@@ -359,34 +367,58 @@ module demod
   );
 
   // Decision-directed carrier loop
-  logic       loop_valid;
-  logic       loop_first;
-  logic       loop_last;
-  logic       loop_abort;
-  logic [7:0] loop_i;
-  logic [7:0] loop_q;
-  frame_tag_t loop_tag;
-  logic       loop_idle;
+  logic        loop_valid;
+  logic        loop_first;
+  logic        loop_last;
+  logic        loop_abort;
+  logic [7:0]  loop_i;
+  logic [7:0]  loop_q;
+  frame_tag_t  loop_tag;
+  logic        loop_idle;
+  logic        slice_valid;
+  logic        slice_first;
+  logic [13:0] slice_remainder;
+  logic        loop_entry_abort;
 
   carrier_loop u_carrier_loop (
-    .clk       (clk_core),
-    .rst_n     (core_rst_n),
-    .in_valid  (phase_valid),
-    .in_first  (phase_first),
-    .in_last   (phase_last),
-    .in_abort  (phase_abort),
-    .in_i      (phase_i),
-    .in_q      (phase_q),
-    .in_phase  (phase_correction),
-    .in_tag    (phase_tag),
-    .out_valid (loop_valid),
-    .out_first (loop_first),
-    .out_last  (loop_last),
-    .out_abort (loop_abort),
-    .out_i     (loop_i),
-    .out_q     (loop_q),
-    .out_tag   (loop_tag),
-    .idle      (loop_idle)
+    .clk             (clk_core),
+    .rst_n           (core_rst_n),
+    .in_valid        (phase_valid),
+    .in_first        (phase_first),
+    .in_last         (phase_last),
+    .in_abort        (phase_abort),
+    .in_i            (phase_i),
+    .in_q            (phase_q),
+    .in_phase        (phase_correction),
+    .in_tag          (phase_tag),
+    .out_valid       (loop_valid),
+    .out_first       (loop_first),
+    .out_last        (loop_last),
+    .out_abort       (loop_abort),
+    .out_i           (loop_i),
+    .out_q           (loop_q),
+    .out_tag         (loop_tag),
+    .idle            (loop_idle),
+    .slice_valid     (slice_valid),
+    .slice_first     (slice_first),
+    .slice_remainder (slice_remainder),
+    .entry_abort     (loop_entry_abort)
+  );
+
+  // Carrier lock indicator
+  carrier_lock u_carrier_lock (
+    .clk              (clk_core),
+    .rst_n            (core_rst_n),
+    .rst_crossing_n   (core_crossing_rst_n),
+    .sync_locked      (sync_locked_core),
+    .restart          (loop_entry_abort),
+    .symbol_valid     (slice_valid),
+    .symbol_first     (slice_first),
+    .symbol_remainder (slice_remainder),
+    .threshold        (lock_threshold),
+    .window           (lock_window),
+    .locked           (carrier_locked),
+    .metric           (lock_metric)
   );
 
   // Output FIFO and framer
diff --git a/tests/unit/carrier_lock/tb_carrier_lock.sv b/tests/unit/carrier_lock/tb_carrier_lock.sv
new file mode 100644
index 0000000..17b3982
--- /dev/null
+++ b/tests/unit/carrier_lock/tb_carrier_lock.sv
@@ -0,0 +1,109 @@
+// Carrier lock unit bench
+
+module tb_carrier_lock;
+
+  logic        clk = 1'b0;
+  logic        rst_n = 1'b1;
+  logic        rst_crossing_n = 1'b1;
+  logic        sync_locked = 1'b0;
+  logic        restart = 1'b0;
+  logic        symbol_valid = 1'b0;
+  logic        symbol_first = 1'b0;
+  logic [13:0] symbol_remainder = '0;
+  logic [11:0] threshold = 12'd1024;
+  logic [2:0]  window = 3'd4;
+  logic        locked;
+  logic [11:0] metric;
+
+  carrier_lock dut (.*);
+
+  always #4 clk = ~clk;
+
+  // Model the SYNC_LOCKED status register that CARRIER_LOCKED must never outlast
+  logic status_sync_locked;
+  int   violations = 0;
+
+  always @(posedge clk or negedge rst_crossing_n) begin
+    if (!rst_crossing_n) begin
+      status_sync_locked <= 1'b0;
+    end else begin
+      status_sync_locked <= sync_locked;
+    end
+  end
+
+  always @(negedge clk) begin
+    if (locked === 1'b1 && status_sync_locked !== 1'b1) begin
+      if (violations < 10) begin
+        $display("tb: CARRIER_LOCKED set with SYNC_LOCKED clear at %0t", $time);
+      end
+      violations++;
+    end
+  end
+
+  int    input_file;
+  int    output_file;
+  string input_name;
+  string output_name;
+
+  initial begin
+    int     reset;
+    int     crossing_reset;
+    int     sync;
+    int     abort;
+    int     valid;
+    int     first;
+    int     remainder;
+    int     level;
+    int     size;
+    int     fields;
+    longint cycle;
+    logic        last_locked;
+    logic [11:0] last_metric;
+
+    if (!$value$plusargs("in=%s", input_name) || !$value$plusargs("out=%s", output_name)) begin
+      $fatal(1, "usage: +in=FILE +out=FILE");
+    end
+    input_file = $fopen(input_name, "r");
+    output_file = $fopen(output_name, "w");
+    if (input_file == 0 || output_file == 0) begin
+      $fatal(1, "cannot open %s or %s", input_name, output_name);
+    end
+
+    // Apply one line of inputs per cycle and log every change of the outputs
+    cycle = 0;
+    #1;
+    while (!$feof(input_file)) begin
+      fields = $fscanf(input_file, "%d %d %d %d %d %d %h %h %d\n",
+                       reset, crossing_reset, sync, abort, valid, first, remainder, level, size);
+      if (fields != 9) begin
+        if (!$feof(input_file)) begin
+          $fatal(1, "bad stimulus line %0d", cycle + 1);
+        end
+        break;
+      end
+      rst_n            <= ~reset[0];
+      rst_crossing_n   <= ~crossing_reset[0];
+      sync_locked      <= sync[0];
+      restart          <= abort[0];
+      symbol_valid     <= valid[0];
+      symbol_first     <= first[0];
+      symbol_remainder <= remainder[13:0];
+      threshold        <= level[11:0];
+      window           <= size[2:0];
+      @(posedge clk);
+      if (cycle == 0 || locked !== last_locked || metric !== last_metric) begin
+        $fwrite(output_file, "%0d %b %0d\n", cycle, locked, metric);
+      end
+      last_locked = locked;
+      last_metric = metric;
+      cycle++;
+      if (cycle % 200000 == 0) begin
+        $display("tb: %0d cycles", cycle);
+      end
+    end
+    $display("tb: done, %0d cycles, %0d violations", cycle, violations);
+    $fclose(output_file);
+    $finish;
+  end
+
+endmodule
diff --git a/tests/unit/carrier_lock/test_carrier_lock.py b/tests/unit/carrier_lock/test_carrier_lock.py
new file mode 100644
index 0000000..d95e5bf
--- /dev/null
+++ b/tests/unit/carrier_lock/test_carrier_lock.py
@@ -0,0 +1,463 @@
+#!/usr/bin/env python3
+"""Carrier lock indicator: RTL against a cycle reference of the window, hysteresis and clearing rules."""
+
+import argparse
+import random
+import shlex
+import subprocess
+import sys
+from dataclasses import dataclass, field
+from pathlib import Path
+
+ROOT = Path(__file__).resolve().parents[3]
+HERE = Path(__file__).resolve().parent
+SIMULATION_TIMEOUT = 900
+METRIC_RESET = 4095
+
+
+@dataclass
+class Inputs:
+    reset: int = 0
+    crossing_reset: int = 0
+    sync: int = 1
+    abort: int = 0
+    valid: int = 0
+    first: int = 0
+    remainder: int = 0
+    threshold: int = 1024
+    window: int = 4
+
+
+@dataclass
+class Stage:
+    valid: bool = False
+    first: bool = False
+    measure: int = 0
+
+
+@dataclass
+class Tally:
+    windows: int = 0
+    rises: int = 0
+    falls: int = 0
+    clears_while_locked: int = 0
+    sizes: set = field(default_factory=set)
+    saturated: int = 0
+    dropped_at_clear: int = 0
+    window_ends_dropped: int = 0
+    last_symbols_dropped: int = 0
+    means_at_threshold: int = 0
+    skipped_waiting: int = 0
+    resets: int = 0
+
+
+def figure(remainder):
+    """Lock measure of one remainder, 14-bit two's complement"""
+    signed = remainder - 16384 if remainder & 0x2000 else remainder
+    return min(abs(signed) >> 1, 4095)
+
+
+class Reference:
+    """Cycle reference: m registered after the slicer, window step on the next edge, clears at once"""
+
+    def __init__(self):
+        self.tally = Tally()
+        self.locked = False
+        self.metric = METRIC_RESET
+        self.reset_core()
+
+    def reset_core(self):
+        self.stage = Stage()
+        self.waiting = True
+        self.samples = []
+        self.length = 0
+        self.threshold = 0
+        self.remembered = False
+
+    def symbols_to_end(self):
+        """Symbols that the window lacks after the next edge, or None where no window is open"""
+        stage = self.stage
+        taken = len(self.samples)
+        if stage.valid and (not self.waiting or stage.first):
+            if not self.samples:
+                return None
+            taken += 1
+        elif not self.samples:
+            return None
+        return self.length - taken
+
+    def outputs(self, inputs):
+        """Outputs seen during the cycle, after its asynchronous resets"""
+        if inputs.reset:
+            self.reset_core()
+        if inputs.crossing_reset:
+            self.locked = False
+            self.metric = METRIC_RESET
+        return int(self.locked), self.metric
+
+    def edge(self, inputs):
+        stage = self.stage
+        locked = self.locked
+        finished = None
+        clear = not inputs.sync or bool(inputs.abort)
+        if clear and not inputs.reset:
+            ending = self.symbols_to_end()
+            self.tally.window_ends_dropped += ending == 0
+            self.tally.last_symbols_dropped += bool(inputs.valid) and ending == 1
+
+        # Window step
+        if inputs.reset:
+            pass
+        elif clear:
+            self.waiting = True
+            self.samples = []
+            self.remembered = False
+        elif stage.valid and (not self.waiting or stage.first):
+            self.waiting = False
+            if not self.samples:
+                self.length = 64 << inputs.window
+                self.threshold = inputs.threshold
+                self.tally.sizes.add(inputs.window)
+            self.samples.append(stage.measure)
+            if len(self.samples) == self.length:
+                finished = sum(self.samples) // self.length
+                self.samples = []
+        elif stage.valid:
+            self.tally.skipped_waiting += 1
+
+        # Judge a finished window against the bit
+        if finished is not None:
+            self.tally.windows += 1
+            self.tally.means_at_threshold += finished == self.threshold
+            if not inputs.crossing_reset:
+                self.metric = finished
+            high = finished > self.threshold
+            if high != locked:
+                self.remembered = False
+            elif self.remembered:
+                locked = not locked
+                self.remembered = False
+            else:
+                self.remembered = True
+
+        # Clear the bit and the metric
+        if clear:
+            if self.locked:
+                self.tally.clears_while_locked += 1
+            locked = False
+            if not inputs.crossing_reset:
+                self.metric = METRIC_RESET
+        if not inputs.crossing_reset:
+            if locked and not self.locked:
+                self.tally.rises += 1
+            if self.locked and not locked:
+                self.tally.falls += 1
+            self.locked = locked
+
+        # Register the symbol at the slicer, which a clear in its cycle drops
+        if inputs.valid and clear:
+            self.tally.dropped_at_clear += 1
+        if inputs.valid and figure(inputs.remainder) == 4095:
+            self.tally.saturated += 1
+        if inputs.reset:
+            self.stage = Stage()
+        else:
+            self.stage = Stage(valid=bool(inputs.valid) and not clear,
+                               first=bool(inputs.valid and inputs.first) and not clear,
+                               measure=figure(inputs.remainder))
+
+
+@dataclass
+class Run:
+    name: str
+    seed: int
+    cycles: int
+    windows: tuple
+    locked_spread: tuple
+    regime_symbols: tuple
+    frame_symbols: tuple
+    gaps: tuple
+    sync_drop: float
+    abort_rate: float
+    config_rate: float
+    thresholds: tuple = ()
+    extremes: float = 0.0
+    core_resets: int = 0
+    constants: tuple = ()
+    end_clears: float = 0.0
+
+
+RUNS = [
+    Run("windows", seed=21, cycles=300000, windows=(0, 1, 2), locked_spread=(80, 900),
+        regime_symbols=(300, 4000), frame_symbols=(40, 1500), gaps=(1, 2, 2, 3, 4),
+        sync_drop=2e-5, abort_rate=1e-5, config_rate=2e-4),
+    Run("clears", seed=22, cycles=200000, windows=(0, 1), locked_spread=(100, 400),
+        regime_symbols=(2000, 8000), frame_symbols=(20, 400), gaps=(1, 2, 3),
+        sync_drop=3e-4, abort_rate=3e-4, config_rate=1e-4, end_clears=0.2),
+    Run("thresholds", seed=23, cycles=250000, windows=(0, 1, 2, 3), locked_spread=(200, 3000),
+        regime_symbols=(500, 3000), frame_symbols=(100, 3000), gaps=(2, 2, 3),
+        sync_drop=1e-5, abort_rate=5e-6, config_rate=3e-4,
+        thresholds=(0, 1, 4094, 4095, 1024, 2047, 2048), extremes=0.05),
+    Run("long", seed=24, cycles=500000, windows=(4, 5, 6, 7), locked_spread=(60, 300),
+        regime_symbols=(20000, 60000), frame_symbols=(3240, 16200), gaps=(2, 2, 2, 3),
+        sync_drop=1e-5, abort_rate=0.0, config_rate=6e-5, extremes=0.3, core_resets=2),
+    Run("boundary", seed=25, cycles=200000, windows=(0, 1, 2), locked_spread=(100, 300),
+        regime_symbols=(100, 400), frame_symbols=(200, 2000), gaps=(2, 3),
+        sync_drop=2e-5, abort_rate=0.0, config_rate=1e-4, thresholds=(0, 300, 1024, 4095),
+        constants=(-1, 0, 0, 1), end_clears=0.05),
+]
+
+EXTREME_REMAINDERS = (0x2000, 0x2001, 0x1FFF, 0x1FFE, 0x3FFF, 0x0000, 0x0001, 0x3FFE)
+
+
+def make_stimulus(run):
+    """One Inputs per clk_core cycle"""
+    rng = random.Random(run.seed)
+    cycles = []
+    threshold = 1024
+    window = rng.choice(run.windows)
+    locked_regime = True
+    spread = rng.uniform(*run.locked_spread)
+    regime_left = rng.randint(*run.regime_symbols)
+    frame_left = 0
+    next_symbol = 3
+    sync_down = 0
+    reset_cycles = {rng.randrange(run.cycles // 4, run.cycles) for _ in range(run.core_resets)}
+    reset_left = 0
+    constant = None
+    reference = Reference()
+
+    # Start in reset
+    for _ in range(4):
+        cycles.append(Inputs(reset=1, crossing_reset=1, sync=0, threshold=threshold, window=window))
+        reference.outputs(cycles[-1])
+        reference.edge(cycles[-1])
+
+    for cycle in range(len(cycles), run.cycles):
+        inputs = Inputs(threshold=threshold, window=window)
+
+        # Resets of the core, with the crossing copy lagging by two cycles
+        if cycle in reset_cycles:
+            reset_left = 8
+        if reset_left:
+            inputs.reset = 1
+            inputs.crossing_reset = int(reset_left <= 6)
+            reset_left -= 1
+            sync_down = max(sync_down, 40)
+
+        # SYNC_LOCKED drops and loop aborts
+        if sync_down == 0 and rng.random() < run.sync_drop:
+            sync_down = rng.randint(1, 300)
+        if sync_down:
+            inputs.sync = 0
+            sync_down -= 1
+            frame_left = 0
+        if rng.random() < run.abort_rate:
+            inputs.abort = 1
+            frame_left = 0
+
+        # Settings written from clk_cfg
+        if rng.random() < run.config_rate:
+            threshold = rng.choice(run.thresholds) if run.thresholds and rng.random() < 0.5 \
+                else rng.randrange(4096)
+            window = rng.choice(run.windows)
+            inputs.threshold = threshold
+            inputs.window = window
+
+        # Data symbols at the slicer
+        if cycle >= next_symbol and not inputs.reset:
+            inputs.valid = 1
+            if frame_left == 0:
+                frame_left = rng.randint(*run.frame_symbols)
+                inputs.first = 1
+            frame_left -= 1
+            if run.extremes and rng.random() < run.extremes:
+                inputs.remainder = rng.choice(EXTREME_REMAINDERS)
+            elif constant is not None:
+                inputs.remainder = (2 * max(0, min(4095, threshold + constant))) & 0x3FFF
+            elif locked_regime:
+                inputs.remainder = int(rng.gauss(0, spread)) & 0x3FFF
+            else:
+                inputs.remainder = rng.randrange(16384)
+            regime_left -= 1
+            if regime_left == 0:
+                locked_regime = not locked_regime
+                spread = rng.uniform(*run.locked_spread)
+                regime_left = rng.randint(*run.regime_symbols)
+                constant = rng.choice(run.constants) if run.constants and rng.random() < 0.7 else None
+            next_symbol = cycle + rng.choice(run.gaps)
+
+        # Clear in the cycle that a window ends and on a window's last symbol at the slicer
+        ending = reference.symbols_to_end()
+        if run.end_clears and (ending == 0 or (ending == 1 and inputs.valid)) and rng.random() < run.end_clears:
+            if rng.random() < 0.5:
+                inputs.abort = 1
+            else:
+                inputs.sync = 0
+        cycles.append(inputs)
+        reference.outputs(inputs)
+        reference.edge(inputs)
+    return cycles
+
+
+def expected_changes(stimulus):
+    reference = Reference()
+    changes = []
+    previous = None
+    for cycle, inputs in enumerate(stimulus):
+        now = reference.outputs(inputs)
+        if cycle == 0 or now != previous:
+            changes.append((cycle, *now))
+        previous = now
+        reference.edge(inputs)
+    return changes, reference.tally
+
+
+def write_stimulus(stimulus, path):
+    with open(path, "w") as handle:
+        for inputs in stimulus:
+            handle.write(f"{inputs.reset} {inputs.crossing_reset} {inputs.sync} {inputs.abort} {inputs.valid} "
+                         f"{inputs.first} {inputs.remainder:x} {inputs.threshold:x} {inputs.window}\n")
+
+
+def parse_output(path):
+    changes = []
+    for text in Path(path).read_text().splitlines():
+        fields = text.split()
+        if len(fields) != 3 or fields[1] not in ("0", "1") or not fields[0].isdigit() or not fields[2].isdigit():
+            raise ValueError(f"unparsed output line: {text!r}")
+        changes.append((int(fields[0]), int(fields[1]), int(fields[2])))
+    return changes
+
+
+def simulator_template(text):
+    if "{files}" not in text or "{top}" not in text:
+        raise argparse.ArgumentTypeError(f"'{text}' lacks {{files}} or {{top}}")
+    return text
+
+
+def simulation(template, work):
+    """Simulator command for the bench, without its plusargs"""
+    sources = [ROOT / "rtl" / "carrier_lock.sv", HERE / "tb_carrier_lock.sv"]
+    files = work / "files.f"
+    files.write_text("".join(f"{source}\n" for source in sources))
+    return shlex.split(template.format(files=files, top="tb_carrier_lock", seed=1))
+
+
+def compare(expected, actual):
+    """Index of the first difference, or None"""
+    for index, (want, got) in enumerate(zip(expected, actual)):
+        if want != got:
+            return index
+    if len(expected) != len(actual):
+        return min(len(expected), len(actual))
+    return None
+
+
+def coverage_misses(run, tally):
+    """Behaviour that the run was built to reach and did not"""
+    misses = []
+    wanted = {
+        "finished windows": tally.windows >= 20,
+        "rises of CARRIER_LOCKED": tally.rises >= 2,
+        "falls after two high windows": tally.falls >= 1,
+        "every window size of the run": tally.sizes == set(run.windows),
+    }
+    if run.sync_drop or run.abort_rate:
+        wanted["clears while locked"] = tally.clears_while_locked >= 1
+        wanted["symbols dropped at a clear"] = tally.dropped_at_clear >= 1
+        wanted["symbols skipped while waiting for a frame start"] = tally.skipped_waiting >= 1
+    if run.extremes:
+        wanted["saturated measures"] = tally.saturated >= 1
+    if run.end_clears:
+        wanted["clears in the cycle that a window ends"] = tally.window_ends_dropped >= 3
+        wanted["clears on a window's last symbol at the slicer"] = tally.last_symbols_dropped >= 3
+    if run.constants:
+        wanted["window means equal to THRESHOLD"] = tally.means_at_threshold >= 3
+    return [name for name, reached in wanted.items() if not reached]
+
+
+def main():
+    parser = argparse.ArgumentParser(description=__doc__)
+    parser.add_argument("--work", default=str(ROOT / "build" / "cl" / "carrier_lock"))
+    parser.add_argument("--inject", action="store_true", help="change one expected metric to check the test")
+    parser.add_argument("--simulator", required=True, type=simulator_template,
+                        help="simulator command with {files}, {top} and {seed}")
+    args = parser.parse_args()
+    work = Path(args.work)
+    work.mkdir(parents=True, exist_ok=True)
+
+    passed = 0
+    failed = 0
+    simulator = simulation(args.simulator, work)
+    for run in RUNS:
+        stimulus = make_stimulus(run)
+        expected, tally = expected_changes(stimulus)
+        if args.inject:
+            index = len(expected) // 2
+            cycle, locked, metric = expected[index]
+            expected[index] = (cycle, locked, metric ^ 1)
+        print(f"{run.name}: {len(stimulus)} cycles, {tally.windows} windows, {tally.rises} rises, "
+              f"{tally.falls} falls, {tally.clears_while_locked} clears while locked, "
+              f"{len(expected)} output changes expected")
+
+        # Check that the run reaches what it was built for
+        misses = coverage_misses(run, tally)
+        if misses:
+            print(f"FAIL {run.name}_coverage: {', '.join(misses)} not reached")
+            failed += 1
+        else:
+            print(f"PASS {run.name}_coverage")
+            passed += 1
+
+        stimulus_path = work / f"{run.name}.in"
+        result_path = work / f"{run.name}.out"
+        write_stimulus(stimulus, stimulus_path)
+        try:
+            result_path.unlink(missing_ok=True)
+            completed = subprocess.run(simulator + [f"+in={stimulus_path}", f"+out={result_path}"],
+                                       capture_output=True, text=True, timeout=SIMULATION_TIMEOUT)
+        except subprocess.TimeoutExpired:
+            print(f"FAIL {run.name}: simulation ran past {SIMULATION_TIMEOUT} s")
+            failed += 1
+            continue
+        bench_lines = [line for line in completed.stdout.splitlines() if line.startswith("tb:")]
+        print("\n".join("  " + line for line in bench_lines))
+        if completed.returncode != 0:
+            print(completed.stdout + completed.stderr)
+            print(f"FAIL {run.name}: simulator exit code {completed.returncode}")
+            failed += 1
+            continue
+
+        # The bench counts cycles with CARRIER_LOCKED set and SYNC_LOCKED clear
+        done = [line for line in bench_lines if line.startswith("tb: done,")]
+        if not done or not done[-1].endswith(" 0 violations"):
+            print(f"FAIL {run.name}_status: {done[-1] if done else 'no summary line from the bench'}")
+            failed += 1
+        else:
+            print(f"PASS {run.name}_status: CARRIER_LOCKED never set with SYNC_LOCKED clear")
+            passed += 1
+
+        try:
+            actual = parse_output(result_path)
+        except (OSError, ValueError) as error:
+            print(f"FAIL {run.name}: {error}")
+            failed += 1
+            continue
+        difference = compare(expected, actual)
+        if difference is None:
+            print(f"PASS {run.name}: {len(actual)} output changes equal to the reference")
+            passed += 1
+        else:
+            want = expected[difference] if difference < len(expected) else "nothing"
+            got = actual[difference] if difference < len(actual) else "nothing"
+            print(f"FAIL {run.name}: change {difference} is {got}, reference gives {want} "
+                  f"(cycle, CARRIER_LOCKED, LOCK_METRIC; {len(actual)} changes, reference {len(expected)})")
+            failed += 1
+
+    print(f"{passed} passed, {failed} failed")
+    return 1 if failed else 0
+
+
+if __name__ == "__main__":
+    sys.exit(main())
diff --git a/tests/unit/carrier_loop/tb_carrier_loop.sv b/tests/unit/carrier_loop/tb_carrier_loop.sv
index 257cd03..9de1b43 100644
--- a/tests/unit/carrier_loop/tb_carrier_loop.sv
+++ b/tests/unit/carrier_loop/tb_carrier_loop.sv
@@ -21,6 +21,10 @@ module tb_carrier_loop;
   logic [7:0]  out_q;
   frame_tag_t  out_tag;
   logic        idle;
+  logic        slice_valid;
+  logic        slice_first;
+  logic [13:0] slice_remainder;
+  logic        entry_abort;
 
   carrier_loop dut (.*);
 
diff --git a/tests/unit/infra/tb_csr.sv b/tests/unit/infra/tb_csr.sv
index 297007b..151bd54 100644
--- a/tests/unit/infra/tb_csr.sv
+++ b/tests/unit/infra/tb_csr.sv
@@ -57,6 +57,8 @@ module tb_csr;
 
   settings_t   settings;
   logic        quiesce;
+  logic [11:0] lock_threshold;
+  logic [2:0]  lock_window;
   logic [5:0]  clear_request;
   logic [5:0]  clear_ack;
   logic [2:0]  core_ack = '0;
@@ -91,12 +93,16 @@ module tb_csr;
     .s_axil_rresp      (rresp),
     .settings          (settings),
     .quiesce           (quiesce),
+    .lock_threshold    (lock_threshold),
+    .lock_window       (lock_window),
     .clear_request     (clear_request),
     .clear_ack         (clear_ack),
     .quiesce_done      (1'b1),
     .sync_locked       (1'b0),
     .adc_clock_stopped (1'b1),
     .fec_idle          (1'b0),
+    .carrier_locked    (1'b1),
+    .lock_metric       (12'hA5C),
     .last_header       (7'h55),
     .frames_decoded    (16'h1234),
     .frames_aborted    (16'h5678),
@@ -259,6 +265,7 @@ module tb_csr;
       12'h018: return 32'd96;
       12'h01C: return 32'h1;
       12'h020: return 32'h1008;
+      12'h024: return 32'h4400;
       default: return 32'h0;
     endcase
   endfunction
@@ -271,11 +278,12 @@ module tb_csr;
       12'h018: return 32'hFFF;
       12'h01C: return 32'h3FFFF;
       12'h020: return 32'h3FFFF;
+      12'h024: return 32'h7FFF;
       default: return 32'h0;
     endcase
   endfunction
 
-  logic [11:0] settings_addresses [6] = '{12'h004, 12'h010, 12'h014, 12'h018, 12'h01C, 12'h020};
+  logic [11:0] settings_addresses [7] = '{12'h004, 12'h010, 12'h014, 12'h018, 12'h01C, 12'h020, 12'h024};
 
   task automatic check_defaults(input string label);
     logic [31:0] data;
@@ -295,7 +303,7 @@ module tb_csr;
   initial begin
     logic [31:0] data;
     logic [1:0]  response;
-    logic [31:0] shadow [6];
+    logic [31:0] shadow [7];
     bit          ok;
     bit          ready_seen;
 
@@ -319,14 +327,16 @@ module tb_csr;
     tick();
     arvalid = 1'b0;
     while (!(rvalid && rready)) tick();
-    check("first_access_after_reset", rdata == 32'h564D_4431 && rresp == 2'b00);
+    check("first_access_after_reset", rdata == 32'h564D_4432 && rresp == 2'b00);
 
     $display("identity and defaults");
     read_register(12'h000, data, response);
-    check("id_value", data == 32'h564D_4431 && response == 2'b00);
+    check("id_value", data == 32'h564D_4432 && response == 2'b00);
     check_defaults("reset_values");
     read_register(12'h008, data, response);
-    check("status_fields", data == 32'h5 && response == 2'b00);
+    check("status_fields", data == 32'h15 && response == 2'b00);
+    read_register(12'h028, data, response);
+    check("lock_metric", data == 32'hA5C && response == 2'b00);
     read_register(12'h030, data, response);
     check("last_header", data == 32'h55);
     read_register(12'h040, data, response);
@@ -350,14 +360,14 @@ module tb_csr;
       logic [31:0] value;
       logic [3:0]  strobe;
       logic [31:0] mask;
-      pick = $urandom_range(5);
+      pick = $urandom_range(6);
       value = $urandom;
       strobe = 4'($urandom);
       mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}} & writable(settings_addresses[pick]);
       write_register(settings_addresses[pick], value, strobe, response);
       if (response != 2'b00) ok = 0;
       shadow[pick] = (shadow[pick] & ~mask) | (value & mask);
-      pick = $urandom_range(5);
+      pick = $urandom_range(6);
       read_register(settings_addresses[pick], data, response);
       if (data != shadow[pick] || response != 2'b00) begin
         ok = 0;
@@ -367,10 +377,10 @@ module tb_csr;
     check("write_readback_strobes", ok);
     check("settings_outputs", settings.eq_mu == shadow[1][3:0] && settings.loop_ki == shadow[2][11:8] &&
           settings.sync_threshold == shadow[3][11:0] && settings.scramble_x1 == shadow[5][17:0] &&
-          quiesce == shadow[0][0]);
+          quiesce == shadow[0][0] && lock_threshold == shadow[6][11:0] && lock_window == shadow[6][14:12]);
 
     $display("unmapped and read-only addresses");
-    read_register(12'h024, data, response);
+    read_register(12'h02C, data, response);
     check("unmapped_read_slverr", data == 0 && response == 2'b10);
     read_register(12'hFFC, data, response);
     check("top_address_slverr", data == 0 && response == 2'b10);
@@ -378,7 +388,11 @@ module tb_csr;
     check("unmapped_write_slverr", response == 2'b10);
     write_register(12'h000, 32'h0, 4'hF, response);
     read_register(12'h000, data, response);
-    check("id_read_only", data == 32'h564D_4431);
+    check("id_read_only", data == 32'h564D_4432);
+    write_register(12'h028, 32'h0, 4'hF, response);
+    check("lock_metric_write_okay", response == 2'b00);
+    read_register(12'h028, data, response);
+    check("lock_metric_read_only", data == 32'hA5C);
     read_register(12'h00C, data, response);
     check("counter_clear_reads_zero", data == 0 && response == 2'b00);
 
