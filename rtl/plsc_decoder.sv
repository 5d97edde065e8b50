// PL signalling decoder

module plsc_decoder (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clear,
  input  logic       start,
  input  logic       pilots,
  input  logic       sample_valid,
  input  logic [6:0] sample_index,
  input  logic [9:0] sample_i,
  input  logic [9:0] sample_q,
  output logic       busy,
  output logic       done,
  output logic [4:0] word,
  output logic       short_frame
);

  // Start of frame and PLSC scrambling bits, first sent in the MSB
  // (ETSI EN 302 307-1, sections 5.5.2.1 and 5.5.2.4)
  localparam logic [31:0] SOF = {26'h18D2E82, 6'd0};
  localparam logic [63:0] PLSC_SCRAMBLE = 64'h719D83C953422DFA;

  logic        pilots_held;

  // Remove the pi/2-BPSK rotation and the known bit of each symbol
  logic        flip;
  logic [11:0] rotated_re;
  logic [11:0] rotated_im;
  logic [5:0]  plsc_position;

  assign plsc_position = 6'(sample_index - 7'd26);

  always_comb begin
    if (sample_index < 7'd26) begin
      flip = SOF[5'd31 - 5'(sample_index)];
    end else begin
      flip = PLSC_SCRAMBLE[6'd63 - plsc_position];
    end
    if (!sample_index[0]) begin
      rotated_re = 12'($signed(sample_i)) + 12'($signed(sample_q));
      rotated_im = 12'($signed(sample_q)) - 12'($signed(sample_i));
    end else begin
      rotated_re = 12'($signed(sample_q)) - 12'($signed(sample_i));
      rotated_im = -12'($signed(sample_q)) - 12'($signed(sample_i));
    end
  end

  logic        symbol_valid;
  logic [6:0]  symbol_index;
  logic [11:0] symbol_re;
  logic [11:0] symbol_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_valid <= 1'b0;
    end else begin
      symbol_valid <= sample_valid & busy & ~clear & ~start;
    end
  end

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      symbol_index <= sample_index;
      symbol_re    <= flip ? -rotated_re : rotated_re;
      symbol_im    <= flip ? -rotated_im : rotated_im;
    end
  end

  // Accumulate the SOF phase reference and combine PLSC pairs
  logic signed [16:0] reference_re;
  logic signed [16:0] reference_im;
  logic signed [11:0] even_re;
  logic signed [11:0] even_im;
  logic               pair_valid;
  logic [4:0]         pair_index;
  logic signed [12:0] pair_re;
  logic signed [12:0] pair_im;
  logic [5:0]         symbol_position;

  assign symbol_position = 6'(symbol_index - 7'd26);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reference_re <= '0;
      reference_im <= '0;
      pair_valid   <= 1'b0;
    end else if (clear || start) begin
      reference_re <= '0;
      reference_im <= '0;
      pair_valid   <= 1'b0;
    end else begin
      pair_valid <= symbol_valid && symbol_index >= 7'd26 && symbol_position[0];
      if (symbol_valid && symbol_index < 7'd26) begin
        reference_re <= reference_re + 17'($signed(symbol_re));
        reference_im <= reference_im + 17'($signed(symbol_im));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (symbol_valid && !symbol_position[0]) begin
      even_re <= $signed(symbol_re);
      even_im <= $signed(symbol_im);
    end
    if (symbol_valid) begin
      pair_index <= symbol_position[5:1];
      if (pilots_held) begin
        pair_re <= 13'(even_re) - 13'($signed(symbol_re));
        pair_im <= 13'(even_im) - 13'($signed(symbol_im));
      end else begin
        pair_re <= 13'(even_re) + 13'($signed(symbol_re));
        pair_im <= 13'(even_im) + 13'($signed(symbol_im));
      end
    end
  end

  // Quantize the reference phase to the nearest of eight directions
  logic [16:0] magnitude_re;
  logic [16:0] magnitude_im;
  logic [1:0]  direction_re;
  logic [1:0]  direction_im;

  assign magnitude_re = reference_re[16] ? 17'(-reference_re) : 17'(reference_re);
  assign magnitude_im = reference_im[16] ? 17'(-reference_im) : 17'(reference_im);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      direction_re <= 2'd0;
      direction_im <= 2'd0;
    end else begin
      if (5 * 20'(magnitude_im) < 2 * 20'(magnitude_re)) begin
        direction_re <= reference_re[16] ? 2'b11 : 2'b01;
        direction_im <= 2'b00;
      end else if (5 * 20'(magnitude_re) < 2 * 20'(magnitude_im)) begin
        direction_re <= 2'b00;
        direction_im <= reference_im[16] ? 2'b11 : 2'b01;
      end else begin
        direction_re <= reference_re[16] ? 2'b11 : 2'b01;
        direction_im <= reference_im[16] ? 2'b11 : 2'b01;
      end
    end
  end

  // Project each pair on the reference direction
  logic               term_valid;
  logic [4:0]         term_index;
  logic signed [13:0] term_re;
  logic signed [13:0] term_im;
  logic signed [13:0] project_sum;
  logic               projection_valid;
  logic [4:0]         projection_index;
  logic signed [7:0]  projection;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_valid       <= 1'b0;
      projection_valid <= 1'b0;
    end else begin
      term_valid       <= pair_valid & ~clear & ~start;
      projection_valid <= term_valid & ~clear & ~start;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      term_index <= pair_index;
      case (direction_re)
        2'b01:   term_re <= 14'(pair_re);
        2'b11:   term_re <= -14'(pair_re);
        default: term_re <= '0;
      endcase
      case (direction_im)
        2'b01:   term_im <= 14'(pair_im);
        2'b11:   term_im <= -14'(pair_im);
        default: term_im <= '0;
      endcase
    end
  end

  assign project_sum = term_re + term_im;

  always_ff @(posedge clk) begin
    if (term_valid) begin
      projection_index <= term_index;
      projection       <= 8'(project_sum >>> 6);
    end
  end

  // Correlate with the 32 first-order Reed-Muller words by a fast Hadamard
  // transform: five radix-2 stages, each with a delay line, stepped on every
  // projection and then on 35 flush ticks. The words leave the last stage in
  // natural order on ticks 35 to 66.
  logic               tick;
  logic               flushing;
  logic [6:0]         tick_count;
  logic signed [12:0] stage_data [6];

  assign tick          = projection_valid | flushing;
  assign stage_data[0] = 13'(projection);

  for (genvar s = 0; s < 5; s++) begin : stage
    localparam int DEPTH  = 16 >> s;
    localparam int WIDTH  = 9 + s;
    localparam int OFFSET = (s == 0) ? 0 : (s == 1) ? 17 : (s == 2) ? 26 : (s == 3) ? 31 : 34;

    logic signed [WIDTH-1:0] line [DEPTH];
    logic signed [WIDTH-1:0] incoming;
    logic signed [WIDTH-1:0] delayed;
    logic [6:0]              local_tick;

    assign incoming   = WIDTH'(stage_data[s]);
    assign delayed    = line[DEPTH-1];
    assign local_tick = tick_count - 7'(OFFSET);

    always_ff @(posedge clk) begin
      if (tick) begin
        for (int k = 1; k < DEPTH; k++) begin
          line[k] <= line[k - 1];
        end
        if (!local_tick[$clog2(DEPTH)]) begin
          line[0]           <= incoming;
          stage_data[s + 1] <= 13'(delayed);
        end else begin
          line[0]           <= delayed - incoming;
          stage_data[s + 1] <= 13'(delayed + incoming);
        end
      end
    end
  end

  // Keep the strongest word, the first one wins a tie
  logic               result_valid;
  logic [4:0]         result_word;
  logic [12:0]        candidate_magnitude;
  logic [12:0]        best_magnitude;
  logic [4:0]         best_word;
  logic               best_negative;

  assign candidate_magnitude = stage_data[5][12] ? 13'(-stage_data[5]) : 13'(stage_data[5]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy           <= 1'b0;
      pilots_held    <= 1'b0;
      flushing       <= 1'b0;
      tick_count     <= '0;
      result_valid   <= 1'b0;
      result_word    <= '0;
      best_magnitude <= '0;
      best_word      <= '0;
      best_negative  <= 1'b0;
      done           <= 1'b0;
    end else begin
      done <= 1'b0;
      if (clear) begin
        busy         <= 1'b0;
        flushing     <= 1'b0;
        result_valid <= 1'b0;
      end else if (start) begin
        busy         <= 1'b1;
        pilots_held  <= pilots;
        flushing     <= 1'b0;
        tick_count   <= '0;
        result_valid <= 1'b0;
        result_word  <= '0;
      end else begin
        if (tick) begin
          tick_count <= tick_count + 7'd1;
        end
        if (projection_valid && projection_index == 5'd31) begin
          flushing <= 1'b1;
        end else if (tick && tick_count == 7'd66) begin
          flushing <= 1'b0;
        end
        result_valid <= tick && tick_count >= 7'd35 && tick_count <= 7'd66;
        if (result_valid) begin
          if (result_word == 5'd0 || candidate_magnitude > best_magnitude) begin
            best_magnitude <= candidate_magnitude;
            best_word      <= result_word;
            best_negative  <= stage_data[5][12];
          end
          result_word <= result_word + 5'd1;
          if (result_word == 5'd31) begin
            busy <= 1'b0;
            done <= 1'b1;
          end
        end
      end
    end
  end

  // Result registers settle in the cycle that done is asserted
  assign word        = best_word;
  assign short_frame = best_negative;

endmodule
