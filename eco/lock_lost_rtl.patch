diff -ru a/rtl/csr.sv b/rtl/csr.sv
--- a/rtl/csr.sv
+++ b/rtl/csr.sv
@@ -30,14 +30,15 @@
   output logic        quiesce,
   output logic [11:0] lock_threshold,
   output logic [2:0]  lock_window,
-  output logic [5:0]  clear_request,
-  input  logic [5:0]  clear_ack,
+  output logic [6:0]  clear_request,
+  input  logic [6:0]  clear_ack,
 
   input  logic        quiesce_done,
   input  logic        sync_locked,
   input  logic        adc_clock_stopped,
   input  logic        fec_idle,
   input  logic        carrier_locked,
+  input  logic        lock_lost,
   input  logic [11:0] lock_metric,
   input  logic [6:0]  last_header,
   input  logic [15:0] frames_decoded,
@@ -48,7 +49,7 @@
   input  logic [15:0] frames_erased
 );
 
-  localparam logic [31:0] ID_VALUE         = 32'h564D_4432;
+  localparam logic [31:0] ID_VALUE         = 32'h564D_4433;
   localparam logic [3:0]  EQ_MU_RESET      = 4'd6;
   localparam logic [3:0]  LOOP_KP_RESET    = 4'd4;
   localparam logic [3:0]  LOOP_KI_RESET    = 4'd9;
@@ -147,7 +148,7 @@
   logic [11:0] sync_threshold;
   logic [17:0] scramble_x0;
   logic [17:0] scramble_x1;
-  logic [5:0]  clear_write;
+  logic [6:0]  clear_write;
 
   always_comb begin
     unique case (write_address)
@@ -245,11 +246,12 @@
   assign settings.scramble_x0    = scramble_x0;
   assign settings.scramble_x1    = scramble_x1;
 
-  // Counter clear requests, held as levels until acknowledged
-  logic [5:0] clear_again;
-  logic [5:0] clear_issue;
+  // Counter clear requests, held as levels until acknowledged. Request 6
+  // clears LOCK_LOST in clk_core.
+  logic [6:0] clear_again;
+  logic [6:0] clear_issue;
 
-  assign clear_write = (write_go && write_address == ADDR_COUNTER_CLEAR && write_strobe[0]) ? write_data[5:0] : 6'd0;
+  assign clear_write = (write_go && write_address == ADDR_COUNTER_CLEAR && write_strobe[0]) ? write_data[6:0] : 7'd0;
   assign clear_issue = ~clear_request & ~clear_ack & (clear_write | clear_again);
 
   always_ff @(posedge clk or negedge rst_crossing_n) begin
@@ -272,8 +274,8 @@
     unique case (read_address)
       ADDR_ID:              read_value = ID_VALUE;
       ADDR_CONTROL:         read_value = {31'd0, quiesce};
-      ADDR_STATUS:          read_value = {27'd0, carrier_locked, fec_idle, adc_clock_stopped, sync_locked,
-                                          quiesce_done};
+      ADDR_STATUS:          read_value = {26'd0, lock_lost, carrier_locked, fec_idle, adc_clock_stopped,
+                                          sync_locked, quiesce_done};
       ADDR_COUNTER_CLEAR:   read_value = '0;
       ADDR_EQ_CONFIG:       read_value = {23'd0, eq_freeze, 4'd0, eq_mu};
       ADDR_LOOP_CONFIG:     read_value = {20'd0, loop_ki, 4'd0, loop_kp};
diff -ru a/rtl/demod.sv b/rtl/demod.sv
--- a/rtl/demod.sv
+++ b/rtl/demod.sv
@@ -108,8 +108,8 @@
   // Control registers
   settings_t   settings;
   logic        quiesce;
-  logic [5:0]  clear_request;
-  logic [5:0]  clear_ack;
+  logic [6:0]  clear_request;
+  logic [6:0]  clear_ack;
   logic        quiesce_done;
   logic        sync_locked;
   logic        adc_clock_stopped;
@@ -117,6 +117,7 @@
   logic [11:0] lock_threshold;
   logic [2:0]  lock_window;
   logic        carrier_locked;
+  logic        lock_lost;
   logic [11:0] lock_metric;
   logic [6:0]  last_header;
   logic [15:0] frames_decoded;
@@ -159,6 +160,7 @@
     .adc_clock_stopped (adc_clock_stopped),
     .fec_idle          (fec_idle),
     .carrier_locked    (carrier_locked),
+    .lock_lost         (lock_lost),
     .lock_metric       (lock_metric),
     .last_header       (last_header),
     .frames_decoded    (frames_decoded),
@@ -487,9 +489,10 @@
   logic [2:0] core_clear;
   logic [2:0] core_clear_ack;
   logic [2:0] async_clear_ack;
+  logic       lock_lost_clear_ack;
 
   assign core_clear = clear_request[2:0] & ~core_clear_ack;
-  assign clear_ack = {async_clear_ack, core_clear_ack};
+  assign clear_ack = {lock_lost_clear_ack, async_clear_ack, core_clear_ack};
 
   always_ff @(posedge clk_core or negedge core_crossing_rst_n) begin
     if (!core_crossing_rst_n) begin
@@ -499,6 +502,29 @@
     end
   end
 
+  // LOCK_LOST: set when CARRIER_LOCKED falls, cleared once on a rising clear
+  // request with the fall winning. It takes the reset of CARRIER_LOCKED, and
+  // its flops run on the free clk_core, since a clear from clk_cfg can come
+  // while the lock window's gate is closed.
+  logic carrier_locked_last;
+  logic lock_lost_clear;
+  logic lock_fall;
+
+  assign lock_lost_clear = clear_request[6] & ~lock_lost_clear_ack;
+  assign lock_fall = carrier_locked_last & ~carrier_locked;
+
+  always_ff @(posedge clk_core or negedge core_crossing_rst_n) begin
+    if (!core_crossing_rst_n) begin
+      carrier_locked_last <= 1'b0;
+      lock_lost_clear_ack <= 1'b0;
+      lock_lost <= 1'b0;
+    end else begin
+      carrier_locked_last <= carrier_locked;
+      lock_lost_clear_ack <= clear_request[6];
+      lock_lost <= lock_fall | (lock_lost & ~lock_lost_clear);
+    end
+  end
+
   // Clock the counters on an event, a clear and reset. The clear comes from
   // clk_cfg, which is synchronous with clk_core and timed with it.
   logic frame_count_clk;
