// pilot_phase unit testbench

module tb_pilot_phase;
  import demod_pkg::*;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_first = 1'b0;
  logic        in_last = 1'b0;
  logic        in_abort = 1'b0;
  logic [1:0]  in_kind = '0;
  logic [7:0]  in_i = '0;
  logic [7:0]  in_q = '0;
  logic [1:0]  in_scr = '0;
  logic        in_hbit = 1'b0;
  frame_tag_t  in_tag = '0;

  logic        out_valid;
  logic        out_first;
  logic        out_last;
  logic        out_abort;
  logic [7:0]  out_i;
  logic [7:0]  out_q;
  logic [11:0] out_phase;
  frame_tag_t  out_tag;
  logic        idle;

  pilot_phase dut (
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

  always #5 clk = ~clk;

  string  input_name;
  string  output_name;
  int     input_file;
  int     output_file;
  longint cycle = 0;
  longint last_output = 0;
  int     tokens = 0;
  int     outputs = 0;
  int     peak_buffer = 0;
  longint gated_cycles = 0;

  // Record every output token
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && out_valid) begin
      $fdisplay(output_file, "S %0d %0d %0d %0d %0d %0h", $signed(out_i), $signed(out_q),
                out_first, out_last, out_phase, out_tag);
      outputs <= outputs + 1;
      last_output <= cycle;
    end
    if (rst_n && out_abort) begin
      $fdisplay(output_file, "A");
    end
    if (rst_n && 13'(dut.write_pointer - dut.read_pointer) > peak_buffer) begin
      peak_buffer <= 13'(dut.write_pointer - dut.read_pointer);
    end
    if (rst_n && dut.estimator_enable) begin
      gated_cycles <= gated_cycles + 1;
    end
    if (rst_n && $isunknown({out_valid, out_abort, idle})) begin
      $error("tb_pilot_phase: unknown control output at cycle %0d", cycle);
    end
    if (rst_n && out_valid && $isunknown({out_first, out_last, out_phase, out_tag})) begin
      $error("tb_pilot_phase: unknown sideband on a symbol at cycle %0d", cycle);
    end
    if (rst_n && out_valid && out_abort) begin
      $error("tb_pilot_phase: symbol and abort marker in one cycle");
    end
  end

  initial begin
    int gap;
    int abort;
    int kind;
    int first;
    int last;
    int scr;
    int hbit;
    int value_i;
    int value_q;
    int tag;
    int fields;

    if (!$value$plusargs("input=%s", input_name)) $fatal(1, "tb_pilot_phase: +input= missing");
    if (!$value$plusargs("output=%s", output_name)) $fatal(1, "tb_pilot_phase: +output= missing");
    input_file = $fopen(input_name, "r");
    if (input_file == 0) $fatal(1, "tb_pilot_phase: cannot open %s", input_name);
    output_file = $fopen(output_name, "w");

    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (2) @(posedge clk);

    // Drive one token per line after its gap
    while (!$feof(input_file)) begin
      fields = $fscanf(input_file, "%d %d %d %d %d %d %d %d %d %h\n",
                       gap, abort, kind, first, last, scr, hbit, value_i, value_q, tag);
      if (fields != 10) begin
        if (fields <= 0 && $feof(input_file)) break;
        $fatal(1, "tb_pilot_phase: bad input line after token %0d", tokens);
      end
      repeat (gap - 1) @(posedge clk);
      #1;
      in_valid = !abort;
      in_abort = abort[0];
      in_kind  = kind[1:0];
      in_first = first[0];
      in_last  = last[0];
      in_scr   = scr[1:0];
      in_hbit  = hbit[0];
      in_i     = value_i[7:0];
      in_q     = value_q[7:0];
      in_tag   = tag[TAG_BITS-1:0];
      @(posedge clk);
      #1;
      in_valid = 1'b0;
      in_abort = 1'b0;
      tokens++;
      if (tokens % 20000 == 0) $display("tb_pilot_phase: %0d tokens in, %0d symbols out", tokens, outputs);
    end

    // Drain until the unit reports idle
    repeat (64) @(posedge clk);
    while (!idle && (cycle - last_output) < 10000) @(posedge clk);
    repeat (8) @(posedge clk);
    $fdisplay(output_file, "IDLE %0d", idle);
    $fdisplay(output_file, "PEAK %0d", peak_buffer);
    $fdisplay(output_file, "ESTIMATOR %0d %0d", gated_cycles, cycle);
    $display("tb_pilot_phase: %0d tokens in, %0d symbols out, %0d cycles, idle %0d",
             tokens, outputs, cycle, idle);
    $fclose(output_file);
    $finish;
  end

endmodule
