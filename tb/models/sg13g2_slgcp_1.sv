// Clock gate cell, simulation model

// The kit's own cell model uses primitives that Verilator rejects, so the
// benches compile this behavioural copy of its function instead.
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable_latch;

  // Hold the enable while the clock is high
  always_latch begin
    if (!CLK) enable_latch = GATE | SCE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
