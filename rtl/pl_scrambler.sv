// PL scrambling sequence generator

module pl_scrambler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,
  input  logic        advance,
  input  logic [17:0] x0,
  input  logic [17:0] x1,
  output logic [1:0]  rotation
);

  // Start states of the y registers (ETSI EN 302 307-1, section 5.5.4).
  // Y_Q is the y state 131072 steps on, computed by the PL header model.
  localparam logic [17:0] Y_I = 18'h3FFFF;
  localparam logic [17:0] Y_Q = 18'h2FAA8;

  logic [17:0] x_i;
  logic [17:0] y_i;
  logic [17:0] x_q;
  logic [17:0] y_q;

  // Bit j holds the sequence value j steps ahead, so bit 0 is the output
  function automatic logic [17:0] x_step(input logic [17:0] state);
    return {state[0] ^ state[7], state[17:1]};
  endfunction

  function automatic logic [17:0] y_step(input logic [17:0] state);
    return {state[0] ^ state[5] ^ state[7] ^ state[10], state[17:1]};
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_i <= 18'h00001;
      y_i <= Y_I;
      x_q <= 18'h00001;
      y_q <= Y_Q;
    end else if (load) begin
      x_i <= x0;
      y_i <= Y_I;
      x_q <= x1;
      y_q <= Y_Q;
    end else if (advance) begin
      x_i <= x_step(x_i);
      y_i <= y_step(y_i);
      x_q <= x_step(x_q);
      y_q <= y_step(y_q);
    end
  end

  // R = 2 z(i + 131072) + z(i)
  assign rotation = {x_q[0] ^ y_q[0], x_i[0] ^ y_i[0]};

endmodule
