// Fixed-width radix-4 Booth multiplier

module booth_mult #(
  parameter int WIDTH = 10
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] product
);

  localparam int ROWS = WIDTH / 2;
  localparam int KEPT_BELOW = 2;
  localparam int CUT = WIDTH - 1 - KEPT_BELOW;
  localparam int SPAN = WIDTH + KEPT_BELOW;
  localparam int BIAS_ROWS = ROWS - 1;

  // Each row is worth -2^(2*row+WIDTH) once its sign bit is inverted
  localparam logic [SPAN-1:0] SIGN_CONSTANT = SPAN'(-((((1 << WIDTH) - 1) / 3) << (WIDTH - CUT)));
  localparam logic [SPAN-1:0] HALF_LSB = SPAN'(1 << (KEPT_BELOW - 1));

  logic [SPAN-1:0]      placed [ROWS];
  logic [SPAN-1:0]      negatives;
  logic [ROWS-1:0]      nonzero;
  logic [ROWS-1:0]      negative_digit;
  logic [$clog2(ROWS):0] nonzero_count;
  logic [SPAN-1:0]      bias;
  logic [SPAN-1:0]      total;

  for (genvar row = 0; row < ROWS; row++) begin : g_row
    logic             high;
    logic             middle;
    logic             low;
    logic             one;
    logic             two;
    logic             negative;
    logic             sign;
    logic [WIDTH-1:0] bits;

    // Recode three multiplier bits
    assign high = b[2*row+1];
    assign middle = b[2*row];
    if (row == 0) begin : g_first
      assign low = 1'b0;
    end else begin : g_other
      assign low = b[2*row-1];
    end
    assign one = middle ^ low;
    assign two = (high & ~middle & ~low) | (~high & middle & low);
    assign negative = high & ~(middle & low);
    assign nonzero[row] = one | two;
    assign negative_digit[row] = negative;

    // Select the multiple and invert it for a negative digit
    assign bits[0] = (one & a[0]) ^ negative;
    for (genvar position = 1; position < WIDTH; position++) begin : g_bit
      assign bits[position] = ((one & a[position]) | (two & a[position-1])) ^ negative;
    end
    assign sign = ((one | two) & a[WIDTH-1]) ^ negative;

    // Place the kept columns of the row
    for (genvar column = 0; column < SPAN; column++) begin : g_column
      localparam int POSITION = CUT + column - 2 * row;
      if (POSITION >= 0 && POSITION < WIDTH) begin : g_data
        assign placed[row][column] = bits[POSITION];
      end else if (POSITION == WIDTH) begin : g_sign
        assign placed[row][column] = ~sign;
      end else begin : g_empty
        assign placed[row][column] = 1'b0;
      end
    end
  end

  // Add one for each negative digit in a kept column
  for (genvar column = 0; column < SPAN; column++) begin : g_negative
    localparam int ROW = (CUT + column) / 2;
    if ((CUT + column) % 2 == 0 && ROW < ROWS) begin : g_row_start
      assign negatives[column] = negative_digit[ROW];
    end else begin : g_none
      assign negatives[column] = 1'b0;
    end
  end

  // Compensate the dropped columns with half the nonzero low digits
  always_comb begin
    nonzero_count = '0;
    for (int row = 0; row < BIAS_ROWS; row++) begin
      nonzero_count = nonzero_count + {{$clog2(ROWS){1'b0}}, nonzero[row]};
    end
  end

  assign bias = SPAN'(nonzero_count >> 1);

  // Sum rows, signs and bias
  always_comb begin
    total = SIGN_CONSTANT + HALF_LSB + negatives + bias;
    for (int row = 0; row < ROWS; row++) begin
      total = total + placed[row];
    end
  end

  assign product = total[SPAN-1:KEPT_BELOW];

endmodule
