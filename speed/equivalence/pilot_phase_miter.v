// Pilot phase equivalence harness

module pilot_phase_miter (
  input         clk,
  input         rst_n,
  input         in_valid,
  input         in_first,
  input         in_last,
  input         in_abort,
  input  [1:0]  in_kind,
  input  [7:0]  in_i,
  input  [7:0]  in_q,
  input  [1:0]  in_scr,
  input         in_hbit,
  input  [20:0] in_tag
);

  wire [54:0] grade_out;
  wire [54:0] reference_out;

  grade u_grade (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .in_valid  (in_valid),
    .in_first  (in_first),
    .in_last   (in_last),
    .in_abort  (in_abort),
    .in_kind   (in_kind),
    .in_i      (in_i),
    .in_q      (in_q),
    .in_scr    (in_scr),
    .in_hbit   (in_hbit),
    .in_tag    (in_tag),
    .out_valid (grade_out[0]),
    .out_first (grade_out[1]),
    .out_last  (grade_out[2]),
    .out_abort (grade_out[3]),
    .out_i     (grade_out[11:4]),
    .out_q     (grade_out[19:12]),
    .out_phase (grade_out[31:20]),
    .out_tag   (grade_out[52:32]),
    .idle      (grade_out[53])
  );

  reference u_reference (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .in_valid  (in_valid),
    .in_first  (in_first),
    .in_last   (in_last),
    .in_abort  (in_abort),
    .in_kind   (in_kind),
    .in_i      (in_i),
    .in_q      (in_q),
    .in_scr    (in_scr),
    .in_hbit   (in_hbit),
    .in_tag    (in_tag),
    .out_valid (reference_out[0]),
    .out_first (reference_out[1]),
    .out_last  (reference_out[2]),
    .out_abort (reference_out[3]),
    .out_i     (reference_out[11:4]),
    .out_q     (reference_out[19:12]),
    .out_phase (reference_out[31:20]),
    .out_tag   (reference_out[52:32]),
    .idle      (reference_out[53])
  );

  assign grade_out[54]     = 1'b0;
  assign reference_out[54] = 1'b0;

  // Start in reset and release it once, for both designs at once
  reg started  = 1'b0;
  reg released = 1'b0;

  always @(posedge clk) begin
    started  <= 1'b1;
    released <= released | rst_n;
  end

  always @* begin
    if (!started) assume (!rst_n);
    if (released) assume (rst_n);
  end

  // Compare every output in every cycle
  always @* begin
    assert (grade_out == reference_out);
  end

endmodule
