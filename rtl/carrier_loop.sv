// Decision-directed carrier loop

module carrier_loop
  import demod_pkg::*;
  import constellation_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_last,
  input  logic        in_abort,
  input  logic [7:0]  in_i,
  input  logic [7:0]  in_q,
  input  logic [11:0] in_phase,
  input  frame_tag_t  in_tag,
  output logic        out_valid,
  output logic        out_first,
  output logic        out_last,
  output logic        out_abort,
  output logic [7:0]  out_i,
  output logic [7:0]  out_q,
  output frame_tag_t  out_tag,
  output logic        idle
);

  localparam int STAGES = 10;
  localparam int ENTRY = 5;
  localparam int SLICE = 6;
  localparam int NCO_BITS = 24;

  typedef struct packed {
    logic [11:0] x;
    logic [11:0] y;
    logic [13:0] z;
  } vector_t;

  // Arctangent of 2^-step, 16384 to a turn
  function automatic logic [13:0] atan_step(input int step);
    case (step)
      0: atan_step = 14'd2048;
      1: atan_step = 14'd1209;
      2: atan_step = 14'd639;
      3: atan_step = 14'd324;
      4: atan_step = 14'd163;
      5: atan_step = 14'd81;
      6: atan_step = 14'd41;
      7: atan_step = 14'd20;
      8: atan_step = 14'd10;
      default: atan_step = 14'd5;
    endcase
  endfunction

  // Take one of two CORDIC steps, sharing the adders between them
  function automatic vector_t cordic_step_of(input vector_t v, input int early, input int late,
                                             input logic take_late);
    vector_t next;
    logic signed [11:0] x_shifted;
    logic signed [11:0] y_shifted;
    logic [13:0]        angle_step;
    x_shifted = take_late ? $signed(v.x) >>> late : $signed(v.x) >>> early;
    y_shifted = take_late ? $signed(v.y) >>> late : $signed(v.y) >>> early;
    angle_step = take_late ? atan_step(late) : atan_step(early);
    if (!v.y[11]) begin
      next.x = v.x + y_shifted;
      next.y = v.y - x_shifted;
      next.z = v.z + angle_step;
    end else begin
      next.x = v.x - y_shifted;
      next.y = v.y + x_shifted;
      next.z = v.z - angle_step;
    end
    return next;
  endfunction

  function automatic vector_t cordic_step(input vector_t v, input int step);
    return cordic_step_of(v, step, step, 1'b0);
  endfunction

  // Stage control
  logic [STAGES-1:0] stage_valid;
  logic [STAGES-1:0] stage_abort;
  logic [STAGES-1:0] stage_first;
  logic [STAGES-1:0] stage_last;
  logic [STAGES-1:0] stage_parity;

  // Frame tags, two banks selected by frame parity
  frame_tag_t tag_bank [2];
  logic       tag_parity;
  logic       in_start;
  logic       parity_now;
  frame_tag_t tag_now;

  // Stage data
  logic signed [7:0]  s0_i;
  logic signed [7:0]  s0_q;
  logic [11:0]        s0_phase;
  logic [4:0]         s0_modcod;
  logic [3:0]         s0_kp;
  logic [3:0]         s0_ki;

  logic [15:0]        s1_square;
  logic [4:0]         s1_modcod;
  logic [3:0]         s1_kp;
  logic [3:0]         s1_ki;

  logic [1:0]         s2_points;
  logic               s2_half;
  logic [3:0]         s2_kp;
  logic [3:0]         s2_ki;

  logic [1:0]         s3_points;
  logic               s3_half;
  logic [3:0]         s3_kp;
  logic [3:0]         s3_ki;

  logic [1:0]         s4_points;
  logic               s4_half;
  logic [3:0]         s4_kp;
  logic [3:0]         s4_ki;

  logic [13:0]        s5_angle;
  logic [11:0]        s5_magnitude;
  logic [1:0]         s5_points;
  logic               s5_half;

  logic [13:0]        s6_theta;
  logic [11:0]        s6_magnitude;
  logic [1:0]         s6_points;
  logic               s6_half;
  logic [1:0]         s6_slot;

  logic signed [11:0] s7_sine;
  logic signed [11:0] s7_cosine;
  logic [11:0]        s7_magnitude;

  // Loop state
  logic [NCO_BITS-1:0] nco_phase;
  logic [NCO_BITS-1:0] nco_frequency;
  logic [1:0]          symbol_count;
  logic [3:0]          slot_valid;
  logic [13:0]         slot_remainder [4];
  logic [1:0]          slot_points [4];
  logic [NCO_BITS-1:0] term_kp;
  logic [NCO_BITS-1:0] term_ki;

  // Pick the tag of the symbol at the input
  assign in_start = in_valid & in_first;
  assign parity_now = in_start ? ~tag_parity : tag_parity;
  assign tag_now = in_start ? in_tag : tag_bank[tag_parity];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_parity  <= 1'b0;
      tag_bank[0] <= '0;
      tag_bank[1] <= '0;
    end else if (in_start) begin
      tag_parity            <= ~tag_parity;
      tag_bank[~tag_parity] <= in_tag;
    end
  end

  // Move control flags down the pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid  <= '0;
      stage_abort  <= '0;
      stage_first  <= '0;
      stage_last   <= '0;
      stage_parity <= '0;
    end else begin
      stage_valid  <= {stage_valid[STAGES-2:0], in_valid};
      stage_abort  <= {stage_abort[STAGES-2:0], in_abort};
      stage_first  <= {stage_first[STAGES-2:0], in_valid & in_first};
      stage_last   <= {stage_last[STAGES-2:0], in_valid & in_last};
      stage_parity <= {stage_parity[STAGES-2:0], parity_now};
    end
  end

  // Register the input
  always_ff @(posedge clk) begin
    s0_i      <= in_i;
    s0_q      <= in_q;
    s0_phase  <= in_phase;
    s0_modcod <= tag_now.modcod;
    s0_kp     <= tag_now.loop_kp;
    s0_ki     <= tag_now.loop_ki;
  end

  // Turn into the right half plane
  vector_t start_vector;
  always_comb begin
    if (s0_i[7]) begin
      start_vector.x = -{{4{s0_i[7]}}, s0_i} <<< 2;
      start_vector.y = -{{4{s0_q[7]}}, s0_q} <<< 2;
      start_vector.z = 14'd8192 - {s0_phase, 2'b00};
    end else begin
      start_vector.x = {{4{s0_i[7]}}, s0_i} <<< 2;
      start_vector.y = {{4{s0_q[7]}}, s0_q} <<< 2;
      start_vector.z = 14'd0 - {s0_phase, 2'b00};
    end
  end

  // Run steps 0 to 3 and 4 to 7 in two passes each
  // Each vector register works on one symbol for two cycles, which the two-cycle symbol spacing allows.
  vector_t early_vector;
  vector_t late_vector;
  vector_t early_input;
  vector_t late_input;
  logic    early_second;
  logic    late_second;

  assign early_second = ~stage_valid[0];
  assign late_second = ~stage_valid[2];
  assign early_input = early_second ? early_vector : start_vector;
  assign late_input = late_second ? late_vector : early_vector;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early_vector <= '0;
      late_vector  <= '0;
    end else begin
      early_vector <= cordic_step_of(cordic_step_of(early_input, 0, 2, early_second), 1, 3, early_second);
      late_vector  <= cordic_step_of(cordic_step_of(late_input, 4, 6, late_second), 5, 7, late_second);
    end
  end

  // Square the magnitude for the ring decision
  logic signed [15:0] i_wide;
  logic signed [15:0] q_wide;
  assign i_wide = 16'(s0_i);
  assign q_wide = 16'(s0_q);

  always_ff @(posedge clk) begin
    s1_square <= 16'(i_wide * i_wide) + 16'(q_wide * q_wide);
    s1_modcod <= s0_modcod;
    s1_kp     <= s0_kp;
    s1_ki     <= s0_ki;
  end

  // Choose the ring from the squared magnitude
  logic [1:0] ring;
  logic [4:0] ring_size;
  assign ring = 2'(s1_square >= ring_threshold_sq(s1_modcod, 2'd0))
              + 2'(s1_square >= ring_threshold_sq(s1_modcod, 2'd1));
  assign ring_size = ring_points(s1_modcod, ring);

  always_ff @(posedge clk) begin
    // Code ring sizes 4, 8, 12 and 16 as 0 to 3
    s2_points <= ring_size[3:2] - 2'd1;
    s2_half   <= ring_offset_half(s1_modcod, ring);
    s2_kp     <= s1_kp;
    s2_ki     <= s1_ki;
  end

  always_ff @(posedge clk) begin
    s3_points <= s2_points;
    s3_half   <= s2_half;
    s3_kp     <= s2_kp;
    s3_ki     <= s2_ki;
  end

  always_ff @(posedge clk) begin
    s4_points <= s3_points;
    s4_half   <= s3_half;
    s4_kp     <= s3_kp;
    s4_ki     <= s3_ki;
  end

  vector_t s5_next;
  assign s5_next = cordic_step(cordic_step(late_vector, 8), 9);

  always_ff @(posedge clk) begin
    s5_angle     <= s5_next.z;
    s5_magnitude <= s5_next.x;
    s5_points    <= s4_points;
    s5_half      <= s4_half;
  end

  // Filter the error of the symbol four back, one cycle ahead of the entry
  logic               entry_restart;
  logic [13:0]        stored_remainder;
  logic signed [23:0] error;

  assign entry_restart = stage_abort[ENTRY];
  assign stored_remainder = slot_remainder[symbol_count];

  always_comb begin
    case (slot_points[symbol_count])
      2'd0: error = 24'($signed(stored_remainder)) <<< 10;
      2'd1: error = 24'($signed(stored_remainder)) <<< 9;
      2'd2: error = 24'($signed(stored_remainder)) * 24'sd341;
      default: error = 24'($signed(stored_remainder)) <<< 8;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_kp <= '0;
      term_ki <= '0;
    end else if (slot_valid[symbol_count] && !entry_restart) begin
      term_kp <= NCO_BITS'(error >>> ({1'b0, s4_kp} + 5'd2));
      term_ki <= NCO_BITS'(error >>> ({1'b0, s4_ki} + 5'd2));
    end else begin
      term_kp <= '0;
      term_ki <= '0;
    end
  end

  // Advance the NCO and remove its angle
  logic [NCO_BITS-1:0] phase_next;
  logic [11:0]         nco_angle;
  logic                slot_write;

  assign phase_next = stage_first[ENTRY] ? '0 : nco_phase + nco_frequency + term_kp;
  assign nco_angle = phase_next[NCO_BITS-1 -: 12];
  assign slot_write = stage_valid[SLICE] & ~entry_restart;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nco_phase     <= '0;
      nco_frequency <= '0;
      symbol_count  <= '0;
      slot_valid    <= '0;
    end else if (entry_restart) begin
      nco_phase     <= '0;
      nco_frequency <= '0;
      symbol_count  <= '0;
      slot_valid    <= '0;
    end else begin
      if (stage_valid[ENTRY]) begin
        nco_phase     <= phase_next;
        nco_frequency <= nco_frequency + term_ki;
        symbol_count  <= symbol_count + 2'd1;
      end
      if (slot_write) begin
        slot_valid[s6_slot] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    s6_theta     <= s5_angle - {nco_angle, 2'b00};
    s6_magnitude <= s5_magnitude;
    s6_points    <= s5_points;
    s6_half      <= s5_half;
    s6_slot      <= symbol_count;
  end

  // Slice to the nearest point of the ring and keep N times the angle error
  logic [13:0] theta_scaled;
  always_comb begin
    case (s6_points)
      2'd0: theta_scaled = s6_theta << 2;
      2'd1: theta_scaled = s6_theta << 3;
      2'd2: theta_scaled = (s6_theta << 3) + (s6_theta << 2);
      default: theta_scaled = s6_theta << 4;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_remainder <= '{default: '0};
      slot_points    <= '{default: '0};
    end else if (slot_write) begin
      slot_remainder[s6_slot] <= theta_scaled ^ {s6_half, 13'd0};
      slot_points[s6_slot]    <= s6_points;
    end
  end

  // Look up the output direction
  logic [13:0]        theta_rounded;
  logic signed [11:0] sine;
  logic signed [11:0] cosine;

  assign theta_rounded = s6_theta + 14'd2;

  sincos_table u_sincos (
    .angle  (theta_rounded[13:2]),
    .sine   (sine),
    .cosine (cosine)
  );

  // Hold the direction for the two passes through the multiplier
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s7_sine      <= '0;
      s7_cosine    <= '0;
      s7_magnitude <= '0;
    end else if (stage_valid[SLICE]) begin
      s7_sine      <= sine;
      s7_cosine    <= cosine;
      s7_magnitude <= s6_magnitude;
    end
  end

  // Scale cosine, then sine, by the magnitude
  logic               second_pass;
  logic signed [11:0] coefficient;
  logic signed [11:0] product;

  assign second_pass = stage_valid[SLICE+2];
  assign coefficient = second_pass ? s7_sine : s7_cosine;

  booth_mult #(.WIDTH(12)) u_mult (
    .a       (s7_magnitude),
    .b       (coefficient),
    .product (product)
  );

  // Round off two bits and saturate
  function automatic logic [7:0] round_saturate(input logic signed [11:0] value);
    logic signed [10:0] rounded;
    rounded = 11'((13'(value) + 13'sd2) >>> 2);
    if (rounded > 11'sd127) begin
      return 8'h7f;
    end else if (rounded < -11'sd128) begin
      return 8'h80;
    end
    return rounded[7:0];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_i   <= '0;
      out_q   <= '0;
      out_tag <= '0;
    end else begin
      if (stage_valid[SLICE+1]) begin
        out_i <= round_saturate(product);
      end
      if (second_pass) begin
        out_q <= round_saturate(product);
      end
      if (stage_valid[STAGES-2] && stage_first[STAGES-2]) begin
        out_tag <= tag_bank[stage_parity[STAGES-2]];
      end
    end
  end

  // Check the stream rules that the shared circuits and tag banks rely on
  logic [STAGES-3:0] bank_in_use;
  assign bank_in_use = stage_valid[STAGES-3:0] & stage_first[STAGES-3:0]
                     & ~(stage_parity[STAGES-3:0] ^ {(STAGES-2){~tag_parity}});

  always_ff @(posedge clk) begin
    if (rst_n === 1'b1) begin
      assert (!(in_valid && stage_valid[0]));
      assert (!(in_start && |bank_in_use));
    end
  end

  assign out_valid = stage_valid[STAGES-1];
  assign out_abort = stage_abort[STAGES-1];
  assign out_first = stage_first[STAGES-1];
  assign out_last = stage_last[STAGES-1];
  assign idle = ~|(stage_valid | stage_abort);

endmodule
