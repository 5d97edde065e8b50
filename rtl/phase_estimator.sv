// Header and pilot phase estimator

module phase_estimator (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              clear,
  input  logic              symbol_valid,
  input  logic              symbol_header,
  input  logic              symbol_first,
  input  logic              symbol_hbit,
  input  logic signed [7:0] symbol_i,
  input  logic signed [7:0] symbol_q,
  output logic              symbol_end,
  output logic              busy,
  output logic              done,
  output logic              done_header,
  output logic [11:0]       angle,
  output logic              idle
);

  localparam int HEADER_LENGTH = 90;
  localparam int PILOT_LENGTH  = 36;

  logic signed [15:0] sum_real;
  logic signed [15:0] sum_imaginary;
  logic         [6:0] block_count;
  logic               block_header;
  logic               launch;
  logic               cordic_busy;
  logic               term_valid;
  logic               term_restart;
  logic               term_end;
  logic               term_header;
  logic signed  [9:0] held_real;
  logic signed  [9:0] held_imaginary;

  logic               restart;
  logic         [6:0] count_base;
  logic         [6:0] count_next;
  logic signed [15:0] real_base;
  logic signed [15:0] imaginary_base;
  logic signed  [9:0] total;
  logic signed  [9:0] difference;
  logic signed  [9:0] term_real;
  logic signed  [9:0] term_imaginary;
  logic signed [15:0] real_next;
  logic signed [15:0] imaginary_next;
  logic               block_end;

  // Restart the sum at the first header symbol
  assign restart    = symbol_header && symbol_first;
  assign count_base = restart ? 7'd0 : block_count;

  // Correlate with the conjugate reference, (1+j) or (-1+j) times +-1
  assign total      = 10'(symbol_i) + 10'(symbol_q);
  assign difference = 10'(symbol_q) - 10'(symbol_i);

  always_comb begin
    if (symbol_header && count_base[0]) begin
      term_real      = difference;
      term_imaginary = -total;
    end else begin
      term_real      = total;
      term_imaginary = difference;
    end
    if (symbol_header && symbol_hbit) begin
      term_real      = -term_real;
      term_imaginary = -term_imaginary;
    end
  end

  assign count_next = count_base + 7'd1;
  assign block_end  = symbol_header ? (count_next == 7'(HEADER_LENGTH))
                                    : (count_next == 7'(PILOT_LENGTH));

  // Count the block and register the term
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_count <= '0;
      term_valid  <= 1'b0;
    end else if (clear) begin
      block_count <= '0;
      term_valid  <= 1'b0;
    end else begin
      term_valid <= symbol_valid;
      if (symbol_valid) begin
        block_count <= block_end ? 7'd0 : count_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (symbol_valid) begin
      held_real      <= term_real;
      held_imaginary <= term_imaginary;
      term_restart   <= restart;
      term_end       <= block_end;
      term_header    <= symbol_header;
    end
  end

  assign real_base      = term_restart ? 16'sd0 : sum_real;
  assign imaginary_base = term_restart ? 16'sd0 : sum_imaginary;
  assign real_next      = real_base + 16'(held_real);
  assign imaginary_next = imaginary_base + 16'(held_imaginary);

  // Accumulate, then hand the sum to the CORDIC in the next cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_real      <= '0;
      sum_imaginary <= '0;
      block_header  <= 1'b0;
      launch        <= 1'b0;
    end else if (clear) begin
      sum_real      <= '0;
      sum_imaginary <= '0;
      launch        <= 1'b0;
    end else if (launch) begin
      sum_real      <= '0;
      sum_imaginary <= '0;
      launch        <= 1'b0;
    end else if (term_valid) begin
      sum_real      <= real_next;
      sum_imaginary <= imaginary_next;
      if (term_end) begin
        block_header <= term_header;
        launch       <= 1'b1;
      end
    end
  end

  cordic_atan2 u_cordic (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (clear),
    .start (launch),
    .x_in  (sum_real),
    .y_in  (sum_imaginary),
    .busy  (cordic_busy),
    .done  (done),
    .angle (angle)
  );

  assign symbol_end  = symbol_valid && block_end;
  assign busy        = term_valid || launch || cordic_busy;
  assign done_header = block_header;
  assign idle        = !busy && (block_count == 7'd0);

endmodule
