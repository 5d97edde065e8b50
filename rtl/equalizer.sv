// Radius-directed LMS equalizer

module equalizer
  import demod_pkg::*;
  import constellation_pkg::*;
#(
  parameter int TAPS = 8
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       in_valid,
  input  logic       in_first,
  input  logic       in_last,
  input  logic       in_abort,
  input  logic [1:0] in_kind,
  input  logic [9:0] in_i,
  input  logic [9:0] in_q,
  input  logic [1:0] in_scr,
  input  logic       in_hbit,
  input  frame_tag_t in_tag,
  output logic       out_valid,
  output logic       out_first,
  output logic       out_last,
  output logic       out_abort,
  output logic [1:0] out_kind,
  output logic [7:0] out_i,
  output logic [7:0] out_q,
  output logic [1:0] out_scr,
  output logic       out_hbit,
  output frame_tag_t out_tag,
  output logic       idle
);

  localparam int REFERENCE = (TAPS - 1) / 2;
  localparam int SENT = REFERENCE + 1;
  localparam int LINE = TAPS + 3;
  localparam int SUM_WIDTH = 15;
  localparam logic signed [SUM_WIDTH-1:0] Y_LIMIT = SUM_WIDTH'(255);
  localparam logic signed [12:0] UNIT_SQUARE = 13'sd512;
  localparam logic signed [12:0] DISTANCE_LIMIT = 13'sd2047;
  localparam logic signed [11:0] E_LIMIT = 12'sd127;

  function automatic logic signed [7:0] limit_error(input logic [11:0] value);
    if (signed'(value) > E_LIMIT) begin
      limit_error = 8'sd127;
    end else if (signed'(value) < -E_LIMIT) begin
      limit_error = -8'sd127;
    end else begin
      limit_error = value[7:0];
    end
  endfunction

  // Run phase A and phase B after each accepted symbol
  logic phase_a;
  logic phase_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_a <= 1'b0;
      phase_b <= 1'b0;
    end else begin
      phase_a <= in_valid;
      phase_b <= phase_a;
    end
  end

  // Delay line, newest sample at index 0
  logic [9:0] line_i [LINE];
  logic [9:0] line_q [LINE];
  logic       line_valid [SENT+1];
  logic [1:0] line_kind [SENT+1];
  logic       line_first [SENT+1];
  logic       line_last [SENT+1];
  logic [1:0] line_scr [SENT+1];
  logic       line_hbit [SENT+1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < LINE; index++) begin
        line_i[index] <= '0;
        line_q[index] <= '0;
      end
    end else if (in_abort) begin
      for (int index = 0; index < LINE; index++) begin
        line_i[index] <= '0;
        line_q[index] <= '0;
      end
    end else if (in_valid) begin
      line_i[0] <= in_i;
      line_q[0] <= in_q;
      for (int index = 1; index < LINE; index++) begin
        line_i[index] <= line_i[index-1];
        line_q[index] <= line_q[index-1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index <= SENT; index++) begin
        line_valid[index] <= 1'b0;
        line_kind[index] <= '0;
        line_first[index] <= 1'b0;
        line_last[index] <= 1'b0;
        line_scr[index] <= '0;
        line_hbit[index] <= 1'b0;
      end
    end else if (in_abort) begin
      for (int index = 0; index <= SENT; index++) begin
        line_valid[index] <= 1'b0;
      end
    end else if (in_valid) begin
      line_valid[0] <= 1'b1;
      line_kind[0] <= in_kind;
      line_first[0] <= in_first;
      line_last[0] <= in_last;
      line_scr[0] <= in_scr;
      line_hbit[0] <= in_hbit;
      for (int index = 1; index <= SENT; index++) begin
        line_valid[index] <= line_valid[index-1];
        line_kind[index] <= line_kind[index-1];
        line_first[index] <= line_first[index-1];
        line_last[index] <= line_last[index-1];
        line_scr[index] <= line_scr[index-1];
        line_hbit[index] <= line_hbit[index-1];
      end
    end
  end

  // Hold the tag of the frame that started last
  frame_tag_t incoming_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      incoming_tag <= '0;
    end else if (in_valid && in_first) begin
      incoming_tag <= in_tag;
    end
  end

  // Share the error operands and update control with every tap
  logic signed [7:0]  error_i;
  logic signed [7:0]  error_q;
  logic [3:0]         error_mu;
  logic               update_valid;
  logic [7:0]         weight_i;
  logic [7:0]         weight_q;
  logic               commit;
  logic               tap_clk;

  assign commit = phase_b && update_valid;

  // Gate the tap clock except on updates, aborts and reset. Reset opens the gate too, so that a
  // two-state simulation that starts with rst_n already low still loads the reset values.
  clock_gate u_tap_gate (
    .clk         (clk),
    .enable      (commit || in_abort || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (tap_clk)
  );

  // Taps
  logic [9:0] product_first [TAPS];
  logic [9:0] product_second [TAPS];

  for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
    equalizer_tap u_tap (
      .clk            (clk),
      .tap_clk        (tap_clk),
      .rst_n          (rst_n),
      .reference_tap  (tap == REFERENCE),
      .symbol_valid   (in_valid),
      .clear          (in_abort),
      .sample_i       (line_i[tap]),
      .sample_q       (line_q[tap]),
      .late_i         (line_i[tap+2][9:2]),
      .late_q         (line_q[tap+2][9:2]),
      .later_i        (line_i[tap+3][9:2]),
      .later_q        (line_q[tap+3][9:2]),
      .weight_i       (weight_i),
      .weight_q       (weight_q),
      .error_mu       (error_mu),
      .product_first  (product_first[tap]),
      .product_second (product_second[tap])
    );
  end

  // Sum the real products in phase B and the imaginary products in phase A
  logic signed [SUM_WIDTH-1:0] sum_first;
  logic signed [SUM_WIDTH-1:0] sum_second;
  logic signed [SUM_WIDTH-1:0] total;
  logic signed [8:0]           filtered;
  logic signed [8:0]           y_i;
  logic signed [8:0]           y_q;

  always_comb begin
    sum_first = '0;
    sum_second = '0;
    for (int tap = 0; tap < TAPS; tap++) begin
      sum_first = sum_first + SUM_WIDTH'(signed'(product_first[tap]));
      sum_second = sum_second + SUM_WIDTH'(signed'(product_second[tap]));
    end
  end

  assign total = phase_b ? sum_first - sum_second : sum_first + sum_second;
  assign filtered = (total > Y_LIMIT) ? 9'sd255 : (total < -Y_LIMIT) ? -9'sd255 : total[8:0];

  always_ff @(posedge clk) begin
    if (phase_b) begin
      y_i <= filtered;
    end
    if (phase_a) begin
      y_q <= filtered;
    end
  end

  // Capture the symbol one slot behind the reference tap
  logic       send_valid;
  logic       send_error;
  logic [1:0] send_kind;
  logic       send_first;
  logic       send_last;
  logic [1:0] send_scr;
  logic       send_hbit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_valid <= 1'b0;
      send_error <= 1'b0;
      send_kind <= '0;
      send_first <= 1'b0;
      send_last <= 1'b0;
      send_scr <= '0;
      send_hbit <= 1'b0;
    end else if (phase_a) begin
      send_valid <= line_valid[SENT];
      send_error <= line_valid[SENT] && !in_abort;
      send_kind <= line_kind[SENT];
      send_first <= line_first[SENT];
      send_last <= line_last[SENT];
      send_scr <= line_scr[SENT];
      send_hbit <= line_hbit[SENT];
    end else if (in_abort) begin
      send_error <= 1'b0;
    end
  end

  // Round to the output scale and send in phase B
  logic signed [9:0] rounded_i;
  logic signed [9:0] rounded_q;
  logic signed [7:0] sent_i;
  logic signed [7:0] sent_q;

  assign rounded_i = (10'(y_i) + 10'sd1) >>> 1;
  assign rounded_q = (10'(y_q) + 10'sd1) >>> 1;
  assign sent_i = (rounded_i > 10'sd127) ? 8'sd127 : rounded_i[7:0];
  assign sent_q = (rounded_q > 10'sd127) ? 8'sd127 : rounded_q[7:0];

  // Send the symbol, and load the tag and ring table of a new frame
  logic [13:0] threshold [2];
  logic [9:0]  ring_square [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_last <= 1'b0;
      out_kind <= '0;
      out_i <= '0;
      out_q <= '0;
      out_scr <= '0;
      out_hbit <= 1'b0;
      out_tag <= '0;
      threshold[0] <= 14'h3FFF;
      threshold[1] <= 14'h3FFF;
      ring_square[0] <= 10'(UNIT_SQUARE);
      ring_square[1] <= '0;
      ring_square[2] <= '0;
    end else begin
      out_valid <= phase_b && send_valid;
      if (phase_b && send_valid) begin
        out_first <= send_first;
        out_last <= send_last;
        out_kind <= send_kind;
        out_i <= sent_i;
        out_q <= sent_q;
        out_scr <= send_scr;
        out_hbit <= send_hbit;
      end
      if (phase_b && send_valid && send_first) begin
        out_tag <= incoming_tag;
        for (int boundary = 0; boundary < 2; boundary++) begin
          threshold[boundary] <= 14'((17'(ring_threshold_sq(incoming_tag.modcod, 2'(boundary))) + 17'd7) >> 3);
        end
        for (int ring = 0; ring < 3; ring++) begin
          ring_square[ring] <= 10'((17'(ring_radius_sq(incoming_tag.modcod, 2'(ring))) + 17'd4) >> 3);
        end
      end
    end
  end

  // Square the filter output and measure its distance from the nearest ring in phase B
  logic [15:0]        square_i;
  logic [15:0]        square_q;
  logic [16:0]        square_sum;
  logic signed [12:0] magnitude;
  logic signed [12:0] from_ring [3];
  logic signed [12:0] from_unit;
  logic               above [2];
  logic               is_data;
  logic signed [12:0] distance;
  logic signed [11:0] distance_clamped;

  assign square_i = 16'(y_i) * 16'(y_i);
  assign square_q = 16'(y_q) * 16'(y_q);
  assign square_sum = 17'(square_i) + 17'(square_q);
  assign magnitude = 13'(square_sum >> 5);

  for (genvar ring = 0; ring < 3; ring++) begin : g_from_ring
    assign from_ring[ring] = 13'(ring_square[ring]) - magnitude;
  end

  for (genvar boundary = 0; boundary < 2; boundary++) begin : g_above
    assign above[boundary] = 14'(magnitude) >= threshold[boundary];
  end

  assign from_unit = UNIT_SQUARE - magnitude;
  assign is_data = (send_kind == KIND_DATA);

  always_comb begin
    if (!is_data) begin
      distance = from_unit;
    end else if (above[1]) begin
      distance = from_ring[2];
    end else if (above[0]) begin
      distance = from_ring[1];
    end else begin
      distance = from_ring[0];
    end
  end

  assign distance_clamped = (distance < -DISTANCE_LIMIT) ? -12'sd2047 : distance[11:0];

  logic signed [8:0]  hold_i;
  logic signed [8:0]  hold_q;
  logic signed [11:0] hold_distance;
  logic               square_valid;

  always_ff @(posedge clk) begin
    if (phase_b) begin
      hold_i <= y_i;
      hold_q <= y_q;
      hold_distance <= distance_clamped;
    end
  end

  // Scale the filter output by the distance in phase A, e = y (R^2 - |y|^2)
  logic [11:0] error_product [2];

  booth_mult #(
    .WIDTH (12)
  ) u_error_i (
    .a       (12'(signed'({hold_i, 1'b0}))),
    .b       (hold_distance),
    .product (error_product[0])
  );

  booth_mult #(
    .WIDTH (12)
  ) u_error_q (
    .a       (12'(signed'({hold_q, 1'b0}))),
    .b       (hold_distance),
    .product (error_product[1])
  );

  always_ff @(posedge clk) begin
    if (phase_a) begin
      error_i <= limit_error(error_product[0]);
      error_q <= limit_error(error_product[1]);
    end
  end

  // Load the weights a cycle early, e for phase B and -j e for the next phase A
  always_ff @(posedge clk) begin
    if (phase_a) begin
      weight_i <= limit_error(error_product[0]);
      weight_q <= limit_error(error_product[1]);
    end else if (in_valid) begin
      weight_i <= error_q;
      weight_q <= -error_i;
    end
  end

  // Advance the update valids and step sizes with the slots
  logic error_valid;
  logic correlate_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
      error_valid <= 1'b0;
      correlate_valid <= 1'b0;
      update_valid <= 1'b0;
      error_mu <= '0;
    end else if (in_abort) begin
      square_valid <= 1'b0;
      error_valid <= 1'b0;
      correlate_valid <= 1'b0;
      update_valid <= 1'b0;
    end else begin
      if (phase_b) begin
        square_valid <= send_error;
        correlate_valid <= error_valid;
      end
      if (phase_a) begin
        error_valid <= square_valid && !out_tag.eq_freeze;
        error_mu <= out_tag.eq_mu;
        update_valid <= correlate_valid;
      end
    end
  end

  // Pass the abort marker after any symbol released before it
  logic [1:0] abort_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abort_delay <= '0;
      out_abort <= 1'b0;
    end else begin
      abort_delay <= {abort_delay[0], in_abort};
      out_abort <= abort_delay[1];
    end
  end

  // Report idle when no symbol or update is held
  logic line_busy;

  always_comb begin
    line_busy = 1'b0;
    for (int index = 0; index <= SENT; index++) begin
      line_busy = line_busy || line_valid[index];
    end
  end

  assign idle = !(line_busy || square_valid || error_valid || correlate_valid || update_valid ||
                  phase_a || phase_b || out_valid || (|abort_delay) || out_abort);

  // Symbols arrive at most every second cycle, and never with an abort
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(in_valid && phase_a))
    else $error("equalizer: symbols one cycle apart");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(in_valid && in_abort))
    else $error("equalizer: symbol and abort together");

endmodule
