// Equalizer tap

module equalizer_tap (
  input  logic       clk,
  input  logic       tap_clk,
  input  logic       rst_n,
  input  logic       reference_tap,
  input  logic       symbol_valid,
  input  logic       clear,
  input  logic [9:0] sample_i,
  input  logic [9:0] sample_q,
  input  logic [7:0] late_i,
  input  logic [7:0] late_q,
  input  logic [7:0] later_i,
  input  logic [7:0] later_q,
  input  logic [7:0] weight_i,
  input  logic [7:0] weight_q,
  input  logic [3:0] error_mu,
  output logic [9:0] product_first,
  output logic [9:0] product_second
);

  localparam logic signed [17:0] TAP_ONE = 18'sd65536;

  function automatic logic signed [17:0] saturate(input logic signed [20:0] value);
    if (value[20:17] == 4'b0000 || value[20:17] == 4'b1111) begin
      saturate = value[17:0];
    end else begin
      saturate = value[20] ? 18'sh20000 : 18'sh1FFFF;
    end
  endfunction

  logic               phase_a;
  logic               phase_b;
  logic signed [17:0] coefficient_i;
  logic signed [17:0] coefficient_q;
  logic [9:0]         top_i;
  logic [9:0]         top_q;
  logic [9:0]         first;
  logic [9:0]         second;
  logic signed [7:0]  operand_i;
  logic signed [7:0]  operand_q;
  logic signed [15:0] update_sum;
  logic signed [20:0] widened;
  logic signed [20:0] scaled_i;
  logic signed [20:0] scaled_q;
  logic signed [20:0] round_i;
  logic signed [20:0] round_q;
  logic signed [20:0] next_i;
  logic signed [20:0] next_q;

  // Keep local copies of the slot phases to limit the fan-out of the shared ones
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_a <= 1'b0;
      phase_b <= 1'b0;
    end else begin
      phase_a <= symbol_valid;
      phase_b <= phase_a;
    end
  end

  // Multiply the sample by the tap, real part in phase A and imaginary part in phase B
  assign top_i = coefficient_i[17:8];
  assign top_q = coefficient_q[17:8];

  booth_mult #(
    .WIDTH (10)
  ) u_first (
    .a       (sample_i),
    .b       (phase_b ? top_q : top_i),
    .product (first)
  );

  booth_mult #(
    .WIDTH (10)
  ) u_second (
    .a       (sample_q),
    .b       (phase_b ? top_i : top_q),
    .product (second)
  );

  always_ff @(posedge clk) begin
    if (phase_a || phase_b) begin
      product_first <= first;
      product_second <= second;
    end
  end

  // Correlate the error with the sample, real part in phase B and imaginary part in phase A
  assign operand_i = phase_b ? late_i : later_i;
  assign operand_q = phase_b ? late_q : later_q;
  assign update_sum = 16'(signed'(weight_i)) * 16'(operand_i) + 16'(signed'(weight_q)) * 16'(operand_q);

  // Scale by 16 / 2^mu, keeping one more bit to round with
  assign widened = signed'({update_sum, 5'b00000}) >>> error_mu;

  always_ff @(posedge clk) begin
    if (phase_b) begin
      scaled_i <= widened;
    end
    if (phase_a) begin
      scaled_q <= widened;
    end
  end

  // Accumulate into the taps, rounding half up, and saturate on overflow
  assign round_i = {20'd0, scaled_i[0]};
  assign round_q = {20'd0, scaled_q[0]};
  assign next_i = 21'(coefficient_i) + (scaled_i >>> 1) + round_i;
  assign next_q = 21'(coefficient_q) + (scaled_q >>> 1) + round_q;

  always_ff @(posedge tap_clk or negedge rst_n) begin
    if (!rst_n) begin
      coefficient_i <= reference_tap ? TAP_ONE : 18'sd0;
      coefficient_q <= 18'sd0;
    end else if (clear) begin
      coefficient_i <= reference_tap ? TAP_ONE : 18'sd0;
      coefficient_q <= 18'sd0;
    end else begin
      coefficient_i <= saturate(next_i);
      coefficient_q <= saturate(next_q);
    end
  end

endmodule
