// Frame synchronizer unit bench

module tb_frame_sync;
  import demod_pkg::*;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       in_valid = 1'b0;
  logic       in_ready;
  logic [9:0] in_i = '0;
  logic [9:0] in_q = '0;
  logic       in_gap = 1'b0;
  logic       in_restart = 1'b0;
  logic       quiesce = 1'b0;
  settings_t  settings;
  logic       out_valid;
  logic       out_first;
  logic       out_last;
  logic       out_abort;
  logic [1:0] out_kind;
  logic [9:0] out_i;
  logic [9:0] out_q;
  logic [1:0] out_scr;
  logic       out_hbit;
  frame_tag_t out_tag;
  logic       locked;
  logic       ev_frame;
  logic       ev_abort;
  logic       ev_symbol;
  logic       idle;

  frame_sync dut (.*);

  always #5 clk = ~clk;

  // Record the output stream and the events
  int output_file;
  int frames = 0;
  int aborts = 0;
  int symbols = 0;
  int errors = 0;
  int last_valid_cycle = -10;
  int last_abort_cycle = -1000;
  int closest_abort_after_symbol = 1000;
  int closest_abort_after_abort = 1000;
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && $isunknown({in_ready, out_valid, out_abort, out_first, out_last, locked, ev_frame, ev_abort,
                             ev_symbol, idle})) begin
      $display("ERROR: unknown control output at cycle %0d", cycle);
      errors++;
    end
    if (rst_n) begin
      if (out_valid) begin
        $fdisplay(output_file, "S %0d %0d %0d %0d %0d %0d %0d %06x",
                  $signed(out_i), $signed(out_q), out_kind, out_first, out_last, out_scr, out_hbit,
                  out_tag);
        if (cycle - last_valid_cycle < 2) begin
          $display("ERROR: output symbols %0d cycles apart at cycle %0d", cycle - last_valid_cycle, cycle);
          errors++;
        end
        last_valid_cycle <= cycle;
      end
      if (out_abort) begin
        $fdisplay(output_file, "A");
        if (out_valid) begin
          $display("ERROR: abort marker with a valid symbol at cycle %0d", cycle);
          errors++;
        end
        if (cycle - last_valid_cycle < closest_abort_after_symbol) begin
          closest_abort_after_symbol <= cycle - last_valid_cycle;
        end
        if (cycle - last_abort_cycle < closest_abort_after_abort) begin
          closest_abort_after_abort <= cycle - last_abort_cycle;
        end
        last_abort_cycle <= cycle;
      end
      frames  <= frames + int'(ev_frame);
      aborts  <= aborts + int'(ev_abort);
      symbols <= symbols + int'(ev_symbol);
    end
  end

  // Measure the decode time and check it against the holdoff
  int decode_cycles = 0;
  int decode_longest = 0;
  bit decoding = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (dut.decode_start) begin
        decoding <= 1'b1;
        decode_cycles <= 0;
      end else if (decoding) begin
        decode_cycles <= decode_cycles + 1;
        if (dut.decode_done || dut.clear) begin
          decoding <= 1'b0;
          if (decode_cycles + 1 > decode_longest) begin
            decode_longest <= decode_cycles + 1;
          end
        end
      end
      if (dut.sum_valid && dut.holdoff == 8'd0 && (dut.decode_busy || dut.reading)) begin
        $display("ERROR: holdoff ended before the decode at cycle %0d", cycle);
        errors++;
      end
    end
  end

  // Drive the commands of the stimulus file
  int stimulus;
  int code;
  string command;
  int idle_cycles;
  int value_i;
  int value_q;
  int gap;
  logic taken;
  int words = 0;
  int mu, freeze, kp, ki, threshold, x0, x1;
  int quiesce_level;
  int restart_level;
  string stimulus_name;
  string output_name;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_name) || !$value$plusargs("output=%s", output_name)) begin
      $display("ERROR: give +stimulus= and +output=");
      $finish;
    end
    stimulus = $fopen(stimulus_name, "r");
    output_file = $fopen(output_name, "w");
    if (stimulus == 0 || output_file == 0) begin
      $display("ERROR: cannot open the stimulus or the output file");
      $finish;
    end
    settings = '0;
    settings.eq_mu = 4'd6;
    settings.loop_kp = 4'd4;
    settings.loop_ki = 4'd9;
    settings.sync_threshold = 12'd96;
    settings.scramble_x0 = 18'h00001;
    settings.scramble_x1 = 18'h01008;

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    while (!$feof(stimulus)) begin
      code = $fscanf(stimulus, "%s", command);
      if (code != 1) begin
        break;
      end
      if (command == "W") begin
        code = $fscanf(stimulus, "%d %d %d %d", idle_cycles, value_i, value_q, gap);
        repeat (idle_cycles) @(negedge clk);
        in_valid = 1'b1;
        in_i = 10'(value_i);
        in_q = 10'(value_q);
        in_gap = gap[0];
        // Sample ready after the inputs set in this step have settled
        do begin
          #1 taken = in_ready;
          @(negedge clk);
        end while (!taken);
        in_valid = 1'b0;
        in_gap = 1'b0;
        words++;
        if (words % 20000 == 0) begin
          $display("%0d words taken", words);
        end
      end else if (command == "R") begin
        in_restart = 1'b1;
        @(negedge clk);
        in_restart = 1'b0;
        $display("restart after %0d words", words);
      end else if (command == "Q") begin
        code = $fscanf(stimulus, "%d", idle_cycles);
        quiesce = 1'b1;
        repeat (idle_cycles) @(negedge clk);
        while (!idle) begin
          @(negedge clk);
        end
        quiesce = 1'b0;
        $display("quiesce after %0d words", words);
      end else if (command == "L") begin
        code = $fscanf(stimulus, "%d %d %d", quiesce_level, restart_level, idle_cycles);
        quiesce = quiesce_level[0];
        in_restart = restart_level[0];
        repeat (idle_cycles) @(negedge clk);
        $display("quiesce %0d and restart %0d after %0d words", quiesce, in_restart, words);
      end else if (command == "S") begin
        code = $fscanf(stimulus, "%d %d %d %d %d %h %h", mu, freeze, kp, ki, threshold, x0, x1);
        settings.eq_mu = 4'(mu);
        settings.eq_freeze = freeze[0];
        settings.loop_kp = 4'(kp);
        settings.loop_ki = 4'(ki);
        settings.sync_threshold = 12'(threshold);
        settings.scramble_x0 = 18'(x0);
        settings.scramble_x1 = 18'(x1);
      end else begin
        $display("ERROR: unknown command %s", command);
        errors++;
        break;
      end
    end

    // Let the pipeline drain
    repeat (600) @(negedge clk);
    $fdisplay(output_file, "E %0d %0d %0d", frames, aborts, symbols);
    $fclose(output_file);
    $display("bench done: %0d words, %0d frames decoded, %0d aborts, longest decode %0d cycles, %0d errors",
             words, frames, aborts, decode_longest, errors);
    $display("closest abort marker: %0d cycles after a symbol, %0d cycles after a marker",
             closest_abort_after_symbol, closest_abort_after_abort);
    if (errors != 0) begin
      $display("ERROR: bench checks failed");
    end
    $finish;
  end

endmodule
