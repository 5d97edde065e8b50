diff -ruN a/rtl/csr.sv b/rtl/csr.sv
--- a/rtl/csr.sv	2026-12-25 08:40:26.332974715 +0000
+++ b/rtl/csr.sv	2026-12-25 08:41:58.155794802 +0000
@@ -30,8 +30,9 @@
   output logic        quiesce,
   output logic [11:0] lock_threshold,
   output logic [2:0]  lock_window,
-  output logic [6:0]  clear_request,
-  input  logic [6:0]  clear_ack,
+  output logic [3:0]  snr_window,
+  output logic [7:0]  clear_request,
+  input  logic [7:0]  clear_ack,
 
   input  logic        quiesce_done,
   input  logic        sync_locked,
@@ -46,10 +47,13 @@
   input  logic [31:0] symbols_in,
   input  logic [15:0] symbols_dropped,
   input  logic [15:0] frames_sent,
-  input  logic [15:0] frames_erased
+  input  logic [15:0] frames_erased,
+  input  logic [7:0]  snr_sequence,
+  input  logic [23:0] snr_signal,
+  input  logic [23:0] snr_noise
 );
 
-  localparam logic [31:0] ID_VALUE         = 32'h564D_4433;
+  localparam logic [31:0] ID_VALUE         = 32'h564D_4434;
   localparam logic [3:0]  EQ_MU_RESET      = 4'd6;
   localparam logic [3:0]  LOOP_KP_RESET    = 4'd4;
   localparam logic [3:0]  LOOP_KI_RESET    = 4'd9;
@@ -58,6 +62,7 @@
   localparam logic [17:0] SCRAMBLE_X1_RESET = 18'h01008;
   localparam logic [11:0] LOCK_THRESHOLD_RESET = 12'd1024;
   localparam logic [2:0]  LOCK_WINDOW_RESET = 3'd4;
+  localparam logic [3:0]  SNR_WINDOW_RESET = 4'd6;
 
   localparam logic [1:0] RESP_OKAY   = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
@@ -74,6 +79,7 @@
   localparam logic [9:0] ADDR_SCRAMBLE_X1     = 10'h008;
   localparam logic [9:0] ADDR_LOCK_CONFIG     = 10'h009;
   localparam logic [9:0] ADDR_LOCK_METRIC     = 10'h00A;
+  localparam logic [9:0] ADDR_SNR_CONFIG      = 10'h00B;
   localparam logic [9:0] ADDR_LAST_HEADER     = 10'h00C;
   localparam logic [9:0] ADDR_FRAMES_DECODED  = 10'h010;
   localparam logic [9:0] ADDR_FRAMES_ABORTED  = 10'h011;
@@ -81,6 +87,8 @@
   localparam logic [9:0] ADDR_SYMBOLS_DROPPED = 10'h013;
   localparam logic [9:0] ADDR_FRAMES_SENT     = 10'h014;
   localparam logic [9:0] ADDR_FRAMES_ERASED   = 10'h015;
+  localparam logic [9:0] ADDR_SNR_SIGNAL      = 10'h016;
+  localparam logic [9:0] ADDR_SNR_NOISE       = 10'h017;
 
   // Address and data holding registers
   logic        write_address_held;
@@ -148,14 +156,15 @@
   logic [11:0] sync_threshold;
   logic [17:0] scramble_x0;
   logic [17:0] scramble_x1;
-  logic [6:0]  clear_write;
+  logic [7:0]  clear_write;
 
   always_comb begin
     unique case (write_address)
       ADDR_ID, ADDR_CONTROL, ADDR_STATUS, ADDR_COUNTER_CLEAR, ADDR_EQ_CONFIG, ADDR_LOOP_CONFIG,
       ADDR_SYNC_CONFIG, ADDR_SCRAMBLE_X0, ADDR_SCRAMBLE_X1, ADDR_LOCK_CONFIG, ADDR_LOCK_METRIC,
       ADDR_LAST_HEADER, ADDR_FRAMES_DECODED, ADDR_FRAMES_ABORTED, ADDR_SYMBOLS_IN, ADDR_SYMBOLS_DROPPED,
-      ADDR_FRAMES_SENT, ADDR_FRAMES_ERASED: write_mapped = 1'b1;
+      ADDR_FRAMES_SENT, ADDR_FRAMES_ERASED, ADDR_SNR_CONFIG, ADDR_SNR_SIGNAL,
+      ADDR_SNR_NOISE: write_mapped = 1'b1;
       default: write_mapped = 1'b0;
     endcase
   end
@@ -184,6 +193,7 @@
       scramble_x1 <= SCRAMBLE_X1_RESET;
       lock_threshold <= LOCK_THRESHOLD_RESET;
       lock_window <= LOCK_WINDOW_RESET;
+      snr_window <= SNR_WINDOW_RESET;
     end else if (write_go) begin
       case (write_address)
         ADDR_CONTROL: begin
@@ -232,6 +242,10 @@
             lock_window <= write_data[14:12];
           end
         end
+        ADDR_SNR_CONFIG: begin
+          if (write_strobe[0])
+            snr_window <= write_data[3:0];
+        end
         default: begin
         end
       endcase
@@ -247,11 +261,11 @@
   assign settings.scramble_x1    = scramble_x1;
 
   // Counter clear requests, held as levels until acknowledged. Request 6
-  // clears LOCK_LOST in clk_core.
-  logic [6:0] clear_again;
-  logic [6:0] clear_issue;
+  // clears LOCK_LOST and request 7 the signal-to-noise estimate in clk_core.
+  logic [7:0] clear_again;
+  logic [7:0] clear_issue;
 
-  assign clear_write = (write_go && write_address == ADDR_COUNTER_CLEAR && write_strobe[0]) ? write_data[6:0] : 7'd0;
+  assign clear_write = (write_go && write_address == ADDR_COUNTER_CLEAR && write_strobe[0]) ? write_data[7:0] : 8'd0;
   assign clear_issue = ~clear_request & ~clear_ack & (clear_write | clear_again);
 
   always_ff @(posedge clk or negedge rst_crossing_n) begin
@@ -284,6 +298,7 @@
       ADDR_SCRAMBLE_X1:     read_value = {14'd0, scramble_x1};
       ADDR_LOCK_CONFIG:     read_value = {17'd0, lock_window, lock_threshold};
       ADDR_LOCK_METRIC:     read_value = {20'd0, lock_metric};
+      ADDR_SNR_CONFIG:      read_value = {28'd0, snr_window};
       ADDR_LAST_HEADER:     read_value = {25'd0, last_header};
       ADDR_FRAMES_DECODED:  read_value = {16'd0, frames_decoded};
       ADDR_FRAMES_ABORTED:  read_value = {16'd0, frames_aborted};
@@ -291,6 +306,8 @@
       ADDR_SYMBOLS_DROPPED: read_value = {16'd0, symbols_dropped};
       ADDR_FRAMES_SENT:     read_value = {16'd0, frames_sent};
       ADDR_FRAMES_ERASED:   read_value = {16'd0, frames_erased};
+      ADDR_SNR_SIGNAL:      read_value = {snr_sequence, snr_signal};
+      ADDR_SNR_NOISE:       read_value = {snr_sequence, snr_noise};
       default:              read_mapped = 1'b0;
     endcase
   end
diff -ruN a/rtl/demod.sv b/rtl/demod.sv
--- a/rtl/demod.sv	2026-12-25 08:40:26.332078929 +0000
+++ b/rtl/demod.sv	2026-12-25 08:42:12.318113863 +0000
@@ -108,8 +108,8 @@
   // Control registers
   settings_t   settings;
   logic        quiesce;
-  logic [6:0]  clear_request;
-  logic [6:0]  clear_ack;
+  logic [7:0]  clear_request;
+  logic [7:0]  clear_ack;
   logic        quiesce_done;
   logic        sync_locked;
   logic        adc_clock_stopped;
@@ -126,6 +126,10 @@
   logic [15:0] symbols_dropped;
   logic [15:0] frames_sent;
   logic [15:0] frames_erased;
+  logic [3:0]  snr_window;
+  logic [7:0]  snr_sequence;
+  logic [23:0] snr_signal;
+  logic [23:0] snr_noise;
 
   csr u_csr (
     .clk               (clk_cfg),
@@ -153,6 +157,7 @@
     .quiesce           (quiesce),
     .lock_threshold    (lock_threshold),
     .lock_window       (lock_window),
+    .snr_window        (snr_window),
     .clear_request     (clear_request),
     .clear_ack         (clear_ack),
     .quiesce_done      (quiesce_done),
@@ -168,7 +173,10 @@
     .symbols_in        (symbols_in),
     .symbols_dropped   (symbols_dropped),
     .frames_sent       (frames_sent),
-    .frames_erased     (frames_erased)
+    .frames_erased     (frames_erased),
+    .snr_sequence      (snr_sequence),
+    .snr_signal        (snr_signal),
+    .snr_noise         (snr_noise)
   );
 
   // Input FIFO
@@ -345,6 +353,9 @@
   logic [11:0] phase_correction;
   frame_tag_t  phase_tag;
   logic        phase_idle;
+  logic               header_snr_done;
+  logic signed [26:0] header_snr_signal;
+  logic        [25:0] header_snr_noise;
 
   pilot_phase u_pilot_phase (
     .clk       (clk_core),
@@ -368,7 +379,10 @@
     .out_q     (phase_q),
     .out_phase (phase_correction),
     .out_tag   (phase_tag),
-    .idle      (phase_idle)
+    .idle      (phase_idle),
+    .snr_done   (header_snr_done),
+    .snr_signal (header_snr_signal),
+    .snr_noise  (header_snr_noise)
   );
 
   // Decision-directed carrier loop
@@ -490,9 +504,10 @@
   logic [2:0] core_clear_ack;
   logic [2:0] async_clear_ack;
   logic       lock_lost_clear_ack;
+  logic       snr_clear_ack;
 
   assign core_clear = clear_request[2:0] & ~core_clear_ack;
-  assign clear_ack = {lock_lost_clear_ack, async_clear_ack, core_clear_ack};
+  assign clear_ack = {snr_clear_ack, lock_lost_clear_ack, async_clear_ack, core_clear_ack};
 
   always_ff @(posedge clk_core or negedge core_crossing_rst_n) begin
     if (!core_crossing_rst_n) begin
@@ -525,6 +540,36 @@
     end
   end
 
+  // Signal-to-noise estimate, cleared once on a rising clear request
+  // The acknowledge runs on the free clk_core, as LOCK_LOST's does, because
+  // the window's gate opens only on a header or a clear.
+  logic snr_clear;
+
+  assign snr_clear = clear_request[7] & ~snr_clear_ack;
+
+  always_ff @(posedge clk_core or negedge core_crossing_rst_n) begin
+    if (!core_crossing_rst_n) begin
+      snr_clear_ack <= 1'b0;
+    end else begin
+      snr_clear_ack <= clear_request[7];
+    end
+  end
+
+  snr_window u_snr_window (
+    .clk             (clk_core),
+    .rst_n           (core_rst_n),
+    .rst_crossing_n  (core_crossing_rst_n),
+    .scan_en         (scan_en),
+    .header_done     (header_snr_done),
+    .header_signal   (header_snr_signal),
+    .header_noise    (header_snr_noise),
+    .window          (snr_window),
+    .clear           (snr_clear),
+    .sequence_number (snr_sequence),
+    .signal          (snr_signal),
+    .noise           (snr_noise)
+  );
+
   // Clock the counters on an event, a clear and reset. The clear comes from
   // clk_cfg, which is synchronous with clk_core and timed with it.
   logic frame_count_clk;
diff -ruN a/rtl/pilot_phase.sv b/rtl/pilot_phase.sv
--- a/rtl/pilot_phase.sv	2026-12-25 08:40:26.332725729 +0000
+++ b/rtl/pilot_phase.sv	2026-12-25 08:41:58.155481145 +0000
@@ -26,7 +26,11 @@
   output logic [7:0]  out_q,
   output logic [11:0] out_phase,
   output frame_tag_t  out_tag,
-  output logic        idle
+  output logic        idle,
+
+  output logic               snr_done,
+  output logic signed [26:0] snr_signal,
+  output logic        [25:0] snr_noise
 );
 
   localparam int FRACTION_BITS = 24;
@@ -134,10 +138,12 @@
   logic        estimator_header;
   logic [11:0] estimator_angle;
   logic        estimator_idle;
+  logic        snr_busy;
 
-  // Run the estimator clock only for header and pilot blocks and their CORDIC,
-  // and in reset so that the estimator loads its reset values
-  assign estimator_enable = s1_anchor || estimator_busy || s1_abort || !rst_n;
+  // Run the estimator clock only for header and pilot blocks, their CORDIC and
+  // the header's sub-block squares, and in reset so that the estimator loads
+  // its reset values
+  assign estimator_enable = s1_anchor || estimator_busy || snr_busy || s1_abort || !rst_n;
 
   clock_gate u_estimator_gate (
     .clk         (clk),
@@ -164,6 +170,22 @@
     .idle          (estimator_idle)
   );
 
+  // Header sums for the signal-to-noise estimate
+  snr_subblock u_snr_subblock (
+    .clk           (estimator_clk),
+    .rst_n         (rst_n),
+    .clear         (s1_abort),
+    .symbol_header (s1_header),
+    .symbol_first  (s1_first),
+    .symbol_hbit   (s1_hbit),
+    .symbol_i      (s1_i),
+    .symbol_q      (s1_q),
+    .busy          (snr_busy),
+    .header_done   (snr_done),
+    .header_signal (snr_signal),
+    .header_noise  (snr_noise)
+  );
+
   // Frame and segment tracking
 
   logic                  frame_active;
diff -ruN a/rtl/snr_subblock.sv b/rtl/snr_subblock.sv
--- a/rtl/snr_subblock.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/snr_subblock.sv	2026-12-25 08:50:41.462269467 +0000
@@ -0,0 +1,204 @@
+// Header sub-block sums for the signal-to-noise estimate
+
+module snr_subblock (
+  input  logic               clk,
+  input  logic               rst_n,
+  input  logic               clear,
+  input  logic               symbol_header,
+  input  logic               symbol_first,
+  input  logic               symbol_hbit,
+  input  logic signed [7:0]  symbol_i,
+  input  logic signed [7:0]  symbol_q,
+  output logic               busy,
+  output logic               header_done,
+  output logic signed [26:0] header_signal,
+  output logic        [25:0] header_noise
+);
+
+  localparam int BLOCK_SYMBOLS = 9;
+  localparam int HEADER_BLOCKS = 10;
+
+  // Header and sub-block position
+  logic       header_open;
+  logic [3:0] position;
+  logic [3:0] block;
+
+  logic       take;
+  logic [3:0] position_base;
+  logic [3:0] block_base;
+  logic       block_end;
+  logic       header_end;
+  logic       odd;
+
+  assign take          = symbol_header && (symbol_first || header_open) && !clear;
+  assign position_base = symbol_first ? 4'd0 : position;
+  assign block_base    = symbol_first ? 4'd0 : block;
+  assign block_end     = position_base == 4'(BLOCK_SYMBOLS - 1);
+  assign header_end    = block_end && (block_base == 4'(HEADER_BLOCKS - 1));
+
+  // The header index is 9 * block + position, so its parity is that of their sum
+  assign odd = block_base[0] ^ position_base[0];
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      header_open <= 1'b0;
+      position    <= '0;
+      block       <= '0;
+    end else if (clear) begin
+      header_open <= 1'b0;
+      position    <= '0;
+      block       <= '0;
+    end else if (take) begin
+      header_open <= !header_end;
+      position    <= block_end ? 4'd0 : position_base + 4'd1;
+      block       <= header_end ? 4'd0 : (block_end ? block_base + 4'd1 : block_base);
+    end
+  end
+
+  // Correlate as the phase estimator does, and take the symbol energy
+  logic signed [9:0]  total;
+  logic signed [9:0]  difference;
+  logic signed [9:0]  term_real;
+  logic signed [9:0]  term_imaginary;
+  logic        [15:0] energy;
+
+  assign total      = 10'(symbol_i) + 10'(symbol_q);
+  assign difference = 10'(symbol_q) - 10'(symbol_i);
+
+  always_comb begin
+    if (odd) begin
+      term_real      = difference;
+      term_imaginary = -total;
+    end else begin
+      term_real      = total;
+      term_imaginary = difference;
+    end
+    if (symbol_hbit) begin
+      term_real      = -term_real;
+      term_imaginary = -term_imaginary;
+    end
+  end
+
+  assign energy = 16'(symbol_i * symbol_i) + 16'(symbol_q * symbol_q);
+
+  // Sum the sub-block, restarting at its first symbol
+  // An abort leaves these sums alone, because the last sub-block of a
+  // complete header is still being squared in the two cycles after its last
+  // symbol. A dropped header's sums are never used.
+  logic signed [12:0] block_real;
+  logic signed [12:0] block_imaginary;
+  logic        [18:0] block_energy;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      block_real      <= '0;
+      block_imaginary <= '0;
+      block_energy    <= '0;
+    end else if (take) begin
+      block_real      <= ((position_base == 4'd0) ? 13'sd0 : block_real) + 13'(term_real);
+      block_imaginary <= ((position_base == 4'd0) ? 13'sd0 : block_imaginary) + 13'(term_imaginary);
+      block_energy    <= ((position_base == 4'd0) ? 19'd0 : block_energy) + 19'(energy);
+    end
+  end
+
+  // Square the two sums in the two cycles after the sub-block's last symbol
+  // Symbols reach this stage at least two cycles apart, so the sums hold
+  // through both cycles before the next sub-block overwrites them.
+  logic               square_real;
+  logic               square_imaginary;
+  logic               add_imaginary;
+  logic               product_first;
+  logic               product_last;
+  logic signed [12:0] square_input;
+  logic        [22:0] square;
+  logic        [22:0] square_held;
+
+  assign square_input = square_imaginary ? block_imaginary : block_real;
+  assign square       = 23'(square_input * square_input);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      square_real      <= 1'b0;
+      square_imaginary <= 1'b0;
+      add_imaginary    <= 1'b0;
+      product_first    <= 1'b0;
+      product_last     <= 1'b0;
+      square_held      <= '0;
+    end else begin
+      square_real      <= take && block_end;
+      square_imaginary <= square_real;
+      add_imaginary    <= square_imaginary;
+      if (take && block_end) begin
+        product_first <= block_base == 4'd0;
+        product_last  <= header_end;
+      end
+      if (square_real || square_imaginary) begin
+        square_held <= square;
+      end
+    end
+  end
+
+  // Add the sub-block's terms to the header's, one operand a cycle
+  // The energy terms go in while the sums still hold, then each square in the
+  // cycle after it is taken. The noise sum never falls below 0 on the way,
+  // because 18 E is at least the sum of the two squares.
+  logic [24:0] energy_signal;
+  logic [24:0] energy_noise;
+
+  assign energy_signal = 25'({block_energy, 1'b0});
+  assign energy_noise  = 25'({block_energy, 4'b0000}) + 25'({block_energy, 1'b0});
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      header_signal <= '0;
+      header_noise  <= '0;
+      header_done   <= 1'b0;
+    end else begin
+      header_done <= add_imaginary && product_last;
+      if (square_real) begin
+        header_signal <= (product_first ? 27'sd0 : header_signal) - 27'(energy_signal);
+        header_noise  <= (product_first ? 26'd0 : header_noise) + 26'(energy_noise);
+      end else if (square_imaginary || add_imaginary) begin
+        header_signal <= header_signal + 27'(square_held);
+        header_noise  <= header_noise - 26'(square_held);
+      end
+    end
+  end
+
+  assign busy = square_real || square_imaginary || add_imaginary || header_done;
+
+  // Checks
+
+  block_real_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+    (block_real >= -13'sd2304) && (block_real <= 13'sd2304));
+
+  block_imaginary_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+    (block_imaginary >= -13'sd2304) && (block_imaginary <= 13'sd2304));
+
+  block_energy_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+    block_energy <= 19'd294912);
+
+  square_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+    (square_real || square_imaginary) |-> (square <= 23'd5308416));
+
+  // Check each sub-block's terms from its two squares and its energy
+  magnitude_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+    add_imaginary |-> (32'($past(square_held)) + 32'(square_held) <= 32'd5308416));
+
+  block_noise_sign: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+    add_imaginary |-> (32'($past(square_held)) + 32'(square_held) <= 32'd18 * 32'($past(block_energy, 2))));
+
+  block_signal_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+    add_imaginary |-> ((32'($past(square_held)) + 32'(square_held) + 32'd589824 >= 32'd2 * 32'($past(block_energy, 2)))
+                       && (32'($past(square_held)) + 32'(square_held) <= 32'd2 * 32'($past(block_energy, 2)) + 32'd4718592)));
+
+  header_signal_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+    header_done |-> ((header_signal >= -27'sd5898240) && (header_signal <= 27'sd47185920)));
+
+  header_noise_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+    header_done |-> (header_noise <= 26'd53084160));
+
+  product_overlap: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+    !(take && square_real));
+
+endmodule
diff -ruN a/rtl/snr_window.sv b/rtl/snr_window.sv
--- a/rtl/snr_window.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/snr_window.sv	2026-12-25 08:53:24.267408471 +0000
@@ -0,0 +1,121 @@
+// Signal-to-noise window and snapshot
+
+module snr_window (
+  input  logic               clk,
+  input  logic               rst_n,
+  input  logic               rst_crossing_n,
+  input  logic               scan_en,
+  input  logic               header_done,
+  input  logic signed [26:0] header_signal,
+  input  logic        [25:0] header_noise,
+  input  logic [3:0]         window,
+  input  logic               clear,
+  output logic [7:0]         sequence_number,
+  output logic [23:0]        signal,
+  output logic [23:0]        noise
+);
+
+  logic [15:0]        count;
+  logic signed [41:0] signal_sum;
+  logic [40:0]        noise_sum;
+  logic [3:0]         window_size;
+  logic               publish;
+
+  // A clear wins over a header that completes in its cycle and over a window
+  // that is published in its cycle, both of which are then lost.
+  logic               accumulate;
+  logic [15:0]        count_next;
+  logic [3:0]         size;
+  logic               window_end;
+  logic [4:0]         shift;
+  logic signed [41:0] signal_mean;
+  logic [40:0]        noise_mean;
+
+  assign accumulate  = header_done & ~clear;
+  assign count_next  = count + 16'd1;
+  assign size        = (count == 16'd0) ? window : window_size;
+  assign window_end  = count_next == (16'd1 << size);
+  assign shift       = {1'b0, window_size} + 5'd5;
+  assign signal_mean = signal_sum >>> shift;
+  assign noise_mean  = noise_sum >> shift;
+
+  // Clock the window and the snapshot on a complete header, its publication,
+  // a clear and either reset
+  logic window_clk;
+
+  clock_gate u_window_gate (
+    .clk         (clk),
+    .enable      (header_done | publish | clear | ~rst_n | ~rst_crossing_n),
+    .test_enable (scan_en),
+    .gated_clk   (window_clk)
+  );
+
+  // Sum the window, and publish it in the cycle after its last header
+  always_ff @(posedge window_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      publish     <= 1'b0;
+      count       <= '0;
+      signal_sum  <= '0;
+      noise_sum   <= '0;
+      window_size <= '0;
+    end else begin
+      publish     <= accumulate & window_end;
+      if (accumulate) begin
+        if (count == 16'd0) begin
+          window_size <= window;
+        end
+        count      <= window_end ? 16'd0 : count_next;
+        signal_sum <= signal_sum + 42'(header_signal);
+        noise_sum  <= noise_sum + 41'(header_noise);
+      end else if (clear || publish) begin
+        count      <= '0;
+        signal_sum <= '0;
+        noise_sum  <= '0;
+      end
+    end
+  end
+
+  // Publish the window's means to clk_cfg
+  always_ff @(posedge window_clk or negedge rst_crossing_n) begin
+    if (!rst_crossing_n) begin
+      sequence_number <= '0;
+      signal          <= '0;
+      noise           <= '0;
+    end else if (publish || clear) begin
+      sequence_number <= sequence_number + 8'd1;
+      signal          <= clear ? 24'd0 : signal_mean[23:0];
+      noise           <= clear ? 24'd0 : noise_mean[23:0];
+    end
+  end
+
+  // Checks
+
+  logic signed [42:0] signal_wide;
+  logic        [41:0] noise_wide;
+
+  assign signal_wide = 43'(signal_sum) + 43'(header_signal);
+  assign noise_wide  = 42'(noise_sum) + 42'(header_noise);
+
+  count_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+    (count == 16'd0) || (17'(count) < (17'd1 << window_size)));
+
+  signal_sum_width: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+    accumulate |-> (signal_wide[42] == signal_wide[41]));
+
+  noise_sum_width: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+    accumulate |-> !noise_wide[41]);
+
+  signal_sum_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+    !publish |-> (($signed(64'(signal_sum)) <= $signed(64'(count)) * 64'sd47185920)
+                  && ($signed(64'(signal_sum)) >= -($signed(64'(count)) * 64'sd5898240))));
+
+  noise_sum_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+    !publish |-> (64'(noise_sum) <= 64'(count) * 64'd53084160));
+
+  signal_range: assert property (@(posedge clk) disable iff (rst_crossing_n !== 1'b1)
+    ($signed(signal) >= -24'sd184320) && ($signed(signal) <= 24'sd1474560));
+
+  noise_range: assert property (@(posedge clk) disable iff (rst_crossing_n !== 1'b1)
+    noise <= 24'd1658880);
+
+endmodule
