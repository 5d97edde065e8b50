// Carrier loop unit bench

module tb_carrier_loop;
  import demod_pkg::*;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_first = 1'b0;
  logic        in_last = 1'b0;
  logic        in_abort = 1'b0;
  logic [7:0]  in_i = '0;
  logic [7:0]  in_q = '0;
  logic [11:0] in_phase = '0;
  frame_tag_t  in_tag = '0;
  logic        out_valid;
  logic        out_first;
  logic        out_last;
  logic        out_abort;
  logic [7:0]  out_i;
  logic [7:0]  out_q;
  frame_tag_t  out_tag;
  logic        idle;

  carrier_loop dut (.*);

  always #4 clk = ~clk;

  int    input_file;
  int    output_file;
  string input_name;
  string output_name;
  int    tokens = 0;
  int    outputs = 0;
  longint cycles = 0;

  // Log every output token
  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (rst_n && out_valid) begin
      $fwrite(output_file, "S %0d %0d %02x %02x %06x\n", out_first, out_last, out_i, out_q, out_tag);
      outputs <= outputs + 1;
    end
    if (rst_n && out_abort) begin
      $fwrite(output_file, "A\n");
    end
  end

  initial begin
    int gap;
    int valid;
    int first;
    int last;
    int abort;
    int i;
    int q;
    int phase;
    int tag;
    int fields;
    int drain;

    if (!$value$plusargs("in=%s", input_name) || !$value$plusargs("out=%s", output_name)) begin
      $fatal(1, "usage: +in=FILE +out=FILE");
    end
    input_file = $fopen(input_name, "r");
    output_file = $fopen(output_name, "w");
    if (input_file == 0 || output_file == 0) begin
      $fatal(1, "cannot open %s or %s", input_name, output_name);
    end

    // Release reset
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    // Drive each token after its gap
    while (!$feof(input_file)) begin
      fields = $fscanf(input_file, "%d %d %d %d %d %h %h %h %h\n", gap, valid, first, last, abort, i, q, phase, tag);
      if (fields != 9) begin
        if (!$feof(input_file)) begin
          $fatal(1, "bad token line %0d", tokens + 1);
        end
        break;
      end
      repeat (gap) @(posedge clk);
      in_valid <= valid[0];
      in_first <= first[0];
      in_last  <= last[0];
      in_abort <= abort[0];
      in_i     <= i[7:0];
      in_q     <= q[7:0];
      in_phase <= phase[11:0];
      in_tag   <= frame_tag_t'(tag);
      @(posedge clk);
      in_valid <= 1'b0;
      in_first <= 1'b0;
      in_last  <= 1'b0;
      in_abort <= 1'b0;
      tokens++;
      if (tokens % 10000 == 0) begin
        $display("tb: %0d tokens in, %0d symbols out", tokens, outputs);
      end
    end

    // Wait for the pipeline to drain
    drain = 0;
    while (!idle || drain < 4) begin
      @(posedge clk);
      drain = idle ? drain + 1 : 0;
    end
    $display("tb: done, %0d tokens in, %0d symbols out, %0d cycles", tokens, outputs, cycles);
    $fclose(output_file);
    $finish;
  end

endmodule
