// Iterative CORDIC angle

module cordic_atan2 (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               start,
  input  logic signed [15:0] x_in,
  input  logic signed [15:0] y_in,
  output logic               busy,
  output logic               done,
  output logic [11:0]        angle
);

  localparam int ITERATIONS = 14;

  logic signed [19:0] x;
  logic signed [19:0] y;
  logic        [15:0] z;
  logic         [3:0] iteration;
  logic               shift_ready;

  logic signed [19:0] x_start;
  logic signed [19:0] y_start;
  logic signed [19:0] x_shifted;
  logic signed [19:0] y_shifted;
  logic        [15:0] step_angle;
  logic        [15:0] step_held;

  // Arctangent of 2**-i, 65536 to a turn
  always_comb begin
    case (iteration)
      4'd0:    step_angle = 16'd8192;
      4'd1:    step_angle = 16'd4836;
      4'd2:    step_angle = 16'd2555;
      4'd3:    step_angle = 16'd1297;
      4'd4:    step_angle = 16'd651;
      4'd5:    step_angle = 16'd326;
      4'd6:    step_angle = 16'd163;
      4'd7:    step_angle = 16'd81;
      4'd8:    step_angle = 16'd41;
      4'd9:    step_angle = 16'd20;
      4'd10:   step_angle = 16'd10;
      4'd11:   step_angle = 16'd5;
      4'd12:   step_angle = 16'd3;
      default: step_angle = 16'd1;
    endcase
  end

  // Scale the input up by four for guard bits
  assign x_start = {{2{x_in[15]}}, x_in, 2'b00};
  assign y_start = {{2{y_in[15]}}, y_in, 2'b00};

  // Shift in one cycle and add in the next, to keep the barrel shifter off the adders
  always_ff @(posedge clk) begin
    if (busy && !shift_ready) begin
      x_shifted <= x >>> iteration;
      y_shifted <= y >>> iteration;
      step_held <= step_angle;
    end
  end

  assign done  = busy && (iteration == 4'(ITERATIONS));
  assign angle = 12'((z + 16'd8) >> 4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy        <= 1'b0;
      iteration   <= '0;
      shift_ready <= 1'b0;
      x           <= '0;
      y           <= '0;
      z           <= '0;
    end else if (clear) begin
      busy        <= 1'b0;
      iteration   <= '0;
      shift_ready <= 1'b0;
    end else if (start) begin
      // Turn the left half-plane by pi so the rotations converge
      busy        <= 1'b1;
      iteration   <= '0;
      shift_ready <= 1'b0;
      if (x_start < 0) begin
        x <= -x_start;
        y <= -y_start;
        z <= 16'h8000;
      end else begin
        x <= x_start;
        y <= y_start;
        z <= 16'h0000;
      end
    end else if (busy) begin
      if (iteration == 4'(ITERATIONS)) begin
        busy <= 1'b0;
      end else if (!shift_ready) begin
        shift_ready <= 1'b1;
      end else begin
        shift_ready <= 1'b0;
        iteration   <= iteration + 4'd1;
        if (y >= 0) begin
          x <= x + y_shifted;
          y <= y - x_shifted;
          z <= z + step_held;
        end else begin
          x <= x - y_shifted;
          y <= y + x_shifted;
          z <= z - step_held;
        end
      end
    end
  end

endmodule
