// Equalizer unit bench

module tb_equalizer;
  import demod_pkg::*;

  parameter int TAPS = 8;

  logic       clk;
  logic       rst_n;
  logic       in_valid;
  logic       in_first;
  logic       in_last;
  logic       in_abort;
  logic [1:0] in_kind;
  logic [9:0] in_i;
  logic [9:0] in_q;
  logic [1:0] in_scr;
  logic       in_hbit;
  frame_tag_t in_tag;
  logic       out_valid;
  logic       out_first;
  logic       out_last;
  logic       out_abort;
  logic [1:0] out_kind;
  logic [7:0] out_i;
  logic [7:0] out_q;
  logic [1:0] out_scr;
  logic       out_hbit;
  frame_tag_t out_tag;
  logic       idle;

  equalizer #(
    .TAPS (TAPS)
  ) u_dut (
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
    .out_kind  (out_kind),
    .out_i     (out_i),
    .out_q     (out_q),
    .out_scr   (out_scr),
    .out_hbit  (out_hbit),
    .out_tag   (out_tag),
    .idle      (idle)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  int out_file;
  int outputs;

  // Record every output symbol and abort marker
  always @(posedge clk) begin
    if (rst_n && out_valid) begin
      $fwrite(out_file, "S %0d %0d %0d %0d %0d %0d %0d %06x\n", $signed(out_i), $signed(out_q), out_kind,
              out_first, out_last, out_scr, out_hbit, out_tag);
      outputs++;
    end
    if (rst_n && out_abort) begin
      $fwrite(out_file, "A\n");
      outputs++;
    end
    if (rst_n && out_valid && out_abort) begin
      $error("symbol and abort in one cycle");
    end
  end

  initial begin
    string in_path;
    string out_path;
    int    in_file;
    int    kind;
    int    gap;
    int    value_i;
    int    value_q;
    int    symbol_kind;
    int    first;
    int    last;
    int    scr;
    int    hbit;
    int    tag;
    int    tokens;

    if (!$value$plusargs("tokens=%s", in_path) || !$value$plusargs("outputs=%s", out_path)) begin
      $fatal(1, "give +tokens=FILE and +outputs=FILE");
    end
    in_file = $fopen(in_path, "r");
    out_file = $fopen(out_path, "w");
    if (in_file == 0 || out_file == 0) begin
      $fatal(1, "cannot open %s or %s", in_path, out_path);
    end

    // Reset
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_first = 1'b0;
    in_last = 1'b0;
    in_abort = 1'b0;
    in_kind = '0;
    in_i = '0;
    in_q = '0;
    in_scr = '0;
    in_hbit = 1'b0;
    in_tag = '0;
    outputs = 0;
    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;
    if (!idle) begin
      $error("not idle after reset");
    end

    // Drive each token after its gap of idle cycles
    tokens = 0;
    while ($fscanf(in_file, "%d %d %d %d %d %d %d %d %d %h\n", kind, gap, value_i, value_q, symbol_kind,
                   first, last, scr, hbit, tag) == 10) begin
      repeat (gap) @(posedge clk);
      #1;
      in_valid = (kind == 0);
      in_abort = (kind == 1);
      in_i = value_i[9:0];
      in_q = value_q[9:0];
      in_kind = symbol_kind[1:0];
      in_first = first[0];
      in_last = last[0];
      in_scr = scr[1:0];
      in_hbit = hbit[0];
      in_tag = frame_tag_t'(tag);
      @(posedge clk);
      #1;
      in_valid = 1'b0;
      in_abort = 1'b0;
      tokens++;
      if (tokens % 5000 == 0) begin
        $display("driven %0d tokens, %0d outputs", tokens, outputs);
      end
    end

    // Let the pipeline finish and report whether it went idle
    repeat (20) @(posedge clk);
    $fwrite(out_file, "IDLE %0d\n", idle);
    $fclose(in_file);
    $fclose(out_file);
    $display("driven %0d tokens, %0d outputs in all", tokens, outputs);
    $finish;
  end

endmodule
