/* ECO comparison case, patched netlist: written by hand for tests/eco/test_compare.py */
module top(clk, rst_n, x, y, z);
  input clk;
  input rst_n;
  input x;
  input y;
  output z;
  wire a_and;
  wire a_d;
  wire b_d;
  wire a_q;
  wire b_q;
  wire c_q;
  wire d_d;
  sg13g2_and2_1 _20_ (
    .X(a_and),
    .A(y),
    .B(x)
  );
  sg13g2_inv_1 _21_ (
    .Y(a_d),
    .A(a_and)
  );
  sg13g2_or2_1 _22_ (
    .X(b_d),
    .A(x),
    .B(y)
  );
  sg13g2_xor2_1 _23_ (
    .X(d_d),
    .A(a_q),
    .B(b_q)
  );
  sg13g2_dfrbpq_1 \a_reg  (
    .Q(a_q),
    .CLK(clk),
    .D(a_d),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \b_reg  (
    .Q(b_q),
    .CLK(clk),
    .D(b_d),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \c_reg  (
    .Q(c_q),
    .CLK(clk),
    .D(b_q),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \d_reg  (
    .Q(z),
    .CLK(clk),
    .D(d_d),
    .RESET_B(rst_n)
  );
endmodule
