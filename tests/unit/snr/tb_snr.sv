// Signal-to-noise estimate unit testbench

module tb_snr;
  import demod_pkg::*;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        rst_crossing_n = 1'b0;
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
  logic [3:0]  window = 4'd6;
  logic        clear = 1'b0;

  logic        out_valid;
  logic        out_first;
  logic        out_last;
  logic        out_abort;
  logic [7:0]  out_i;
  logic [7:0]  out_q;
  logic [11:0] out_phase;
  frame_tag_t  out_tag;
  logic        idle;

  logic               header_done;
  logic signed [26:0] header_signal;
  logic        [25:0] header_noise;
  logic [7:0]         sequence_number;
  logic [23:0]        signal;
  logic [23:0]        noise;

  pilot_phase dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .in_valid   (in_valid),
    .in_first   (in_first),
    .in_last    (in_last),
    .in_abort   (in_abort),
    .in_kind    (in_kind),
    .in_i       (in_i),
    .in_q       (in_q),
    .in_scr     (in_scr),
    .in_hbit    (in_hbit),
    .in_tag     (in_tag),
    .out_valid  (out_valid),
    .out_first  (out_first),
    .out_last   (out_last),
    .out_abort  (out_abort),
    .out_i      (out_i),
    .out_q      (out_q),
    .out_phase  (out_phase),
    .out_tag    (out_tag),
    .idle       (idle),
    .snr_done   (header_done),
    .snr_signal (header_signal),
    .snr_noise  (header_noise)
  );

  snr_window u_window (
    .clk             (clk),
    .rst_n           (rst_n),
    .rst_crossing_n  (rst_crossing_n),
    .scan_en         (1'b0),
    .header_done     (header_done),
    .header_signal   (header_signal),
    .header_noise    (header_noise),
    .window          (window),
    .clear           (clear),
    .sequence_number (sequence_number),
    .signal          (signal),
    .noise           (noise)
  );

  always #5 clk = ~clk;

  string  input_name;
  string  output_name;
  int     input_file;
  int     output_file;
  longint cycle = 0;
  int     tokens = 0;
  int     headers = 0;
  longint gated_cycles = 0;
  logic [55:0] published = '0;

  // Record every complete header and every change of the published registers
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && header_done) begin
      $fdisplay(output_file, "H %0d %0d", header_signal, header_noise);
      headers <= headers + 1;
    end
    if (cycle > 1 && {sequence_number, signal, noise} !== published) begin
      $fdisplay(output_file, "P %0d %0d %0d", sequence_number, $signed(signal), noise);
    end
    published <= {sequence_number, signal, noise};
    if (rst_n && dut.estimator_enable) begin
      gated_cycles <= gated_cycles + 1;
    end
    if (rst_n && $isunknown({header_done, sequence_number, signal, noise})) begin
      $error("tb_snr: unknown estimate output at cycle %0d", cycle);
    end
    if (rst_n && dut.snr_busy && !dut.estimator_enable) begin
      $error("tb_snr: sub-block squares running behind a closed gate at cycle %0d", cycle);
    end
  end

  initial begin
    int operation;
    int gap;
    int kind;
    int first;
    int last;
    int scr;
    int hbit;
    int value_i;
    int value_q;
    int value;
    int fields;

    if (!$value$plusargs("input=%s", input_name)) $fatal(1, "tb_snr: +input= missing");
    if (!$value$plusargs("output=%s", output_name)) $fatal(1, "tb_snr: +output= missing");
    input_file = $fopen(input_name, "r");
    if (input_file == 0) $fatal(1, "tb_snr: cannot open %s", input_name);
    output_file = $fopen(output_name, "w");

    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;
    @(posedge clk);
    #1 rst_crossing_n = 1'b1;
    repeat (2) @(posedge clk);

    // Drive one operation per line after its gap
    while (!$feof(input_file)) begin
      fields = $fscanf(input_file, "%d %d %d %d %d %d %d %d %d %d\n",
                       operation, gap, kind, first, last, scr, hbit, value_i, value_q, value);
      if (fields != 10) begin
        if (fields <= 0 && $feof(input_file)) break;
        $fatal(1, "tb_snr: bad input line after token %0d", tokens);
      end
      repeat (gap - 1) @(posedge clk);
      #1;
      case (operation)
        0: begin
          in_valid = 1'b1;
          in_kind  = kind[1:0];
          in_first = first[0];
          in_last  = last[0];
          in_scr   = scr[1:0];
          in_hbit  = hbit[0];
          in_i     = value_i[7:0];
          in_q     = value_q[7:0];
          in_tag   = '0;
          in_tag.pilots = value[0];
          in_tag.dummy  = value[1];
        end
        1: in_abort = 1'b1;
        2: clear = 1'b1;
        3: window = value[3:0];
        4: begin
          rst_n = 1'b0;
          rst_crossing_n = 1'b0;
          repeat (value) @(posedge clk);
          #1 rst_n = 1'b1;
          @(posedge clk);
          #1 rst_crossing_n = 1'b1;
        end
        5: ;
        default: $fatal(1, "tb_snr: unknown operation %0d", operation);
      endcase
      @(posedge clk);
      #1;
      in_valid = 1'b0;
      in_abort = 1'b0;
      clear    = 1'b0;
      tokens++;
      if (tokens % 20000 == 0) $display("tb_snr: %0d tokens in, %0d headers", tokens, headers);
    end

    // Let the last products finish
    repeat (64) @(posedge clk);
    $fdisplay(output_file, "ESTIMATOR %0d %0d", gated_cycles, cycle);
    $display("tb_snr: %0d tokens in, %0d headers, %0d cycles", tokens, headers, cycle);
    $fclose(output_file);
    $finish;
  end

endmodule
