// Pilot phase replay bench

`ifndef DUT
`define DUT pilot_phase
`endif

module tb_pilot_replay;
  import demod_pkg::*;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        in_valid;
  logic        in_first;
  logic        in_last;
  logic        in_abort;
  logic [1:0]  in_kind;
  logic [7:0]  in_i;
  logic [7:0]  in_q;
  logic [1:0]  in_scr;
  logic        in_hbit;
  frame_tag_t  in_tag;

  logic        out_valid;
  logic        out_first;
  logic        out_last;
  logic        out_abort;
  logic [7:0]  out_i;
  logic [7:0]  out_q;
  logic [11:0] out_phase;
  frame_tag_t  out_tag;
  logic        idle;

  logic [51:0] stimulus [0:4095];
  string       path;
  int          cycles;

  `DUT u_dut (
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
    .out_valid (out_valid),
    .out_first (out_first),
    .out_last  (out_last),
    .out_abort (out_abort),
    .out_i     (out_i),
    .out_q     (out_q),
    .out_phase (out_phase),
    .out_tag   (out_tag),
    .idle      (idle)
  );

  // Apply one word a cycle, print the outputs before the rising edge
  initial begin
    if (!$value$plusargs("stimulus=%s", path) || !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "replay: give +stimulus=FILE and +cycles=N");
    end
    $readmemh(path, stimulus);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if ($isunknown(stimulus[cycle])) begin
        $fatal(1, "replay: no stimulus for cycle %0d", cycle);
      end
      {rst_n, in_valid, in_kind, in_first, in_last, in_abort, in_i, in_q, in_scr, in_hbit, in_tag}
        = stimulus[cycle][46:0];
      #1;
      $display("replay %0d valid=%b first=%b last=%b abort=%b i=%h q=%h phase=%h tag=%h idle=%b", cycle,
               out_valid, out_first, out_last, out_abort, out_i, out_q, out_phase, out_tag, idle);
      #4 clk = 1'b1;
      #5 clk = 1'b0;
    end
    $finish;
  end

endmodule
