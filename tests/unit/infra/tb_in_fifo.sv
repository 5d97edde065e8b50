// Input FIFO unit bench

`timescale 1ps / 1ps

module tb_in_fifo;

  logic       clk_adc = 1'b0;
  logic       clk_core = 1'b0;
  logic       adc_rst_n = 1'b0;
  logic       core_rst_n = 1'b0;
  logic       adc_running = 1'b1;

  logic       in_valid = 1'b0;
  logic [9:0] in_i = '0;
  logic [9:0] in_q = '0;
  logic       drop;
  logic       discard = 1'b0;
  logic       out_ready;
  logic       out_valid;
  logic [9:0] out_i;
  logic [9:0] out_q;
  logic       out_gap;
  logic       restart;

  always #5208 clk_adc = adc_running ? ~clk_adc : clk_adc;
  always #4166 clk_core = ~clk_core;

  in_fifo dut (
    .write_clk   (clk_adc),
    .write_rst_n (adc_rst_n),
    .in_valid    (in_valid),
    .in_i        (in_i),
    .in_q        (in_q),
    .drop        (drop),
    .read_clk    (clk_core),
    .read_rst_n  (core_rst_n),
    .discard     (discard),
    .out_ready   (out_ready),
    .out_valid   (out_valid),
    .out_i       (out_i),
    .out_q       (out_q),
    .out_gap     (out_gap),
    .restart     (restart)
  );

  localparam int LIMIT = 1 << 20;

  int  checks = 0;
  int  failures = 0;
  int  valid_percent = 45;
  int  pop_spacing = 2;
  int  next_sequence = 1;
  int  last_received = 0;
  int  received = 0;
  int  dropped = 0;
  int  gaps = 0;
  int  order_errors = 0;
  int  gap_errors = 0;
  int  restarts = 0;
  int  gap_missed = 0;
  bit  hold_reader = 1'b0;
  int  flush_drops = 0;
  bit  was_dropped [LIMIT];
  bit  was_received [LIMIT];

  task automatic check(input string name, input bit ok);
    checks++;
    if (ok) begin
      $display("CHECK %s PASS", name);
    end else begin
      failures++;
      $display("CHECK %s FAIL", name);
    end
  endtask

  // Tuner side: a sequence number in I and Q
  always @(posedge clk_adc) begin
    if ($urandom_range(99) < valid_percent) begin
      in_valid <= 1'b1;
      {in_i, in_q} <= 20'(next_sequence);
      next_sequence <= next_sequence + 1;
    end else begin
      in_valid <= 1'b0;
    end
  end

  always @(posedge clk_adc) begin
    if (adc_rst_n && drop) begin
      was_dropped[int'({dut.input_i, dut.input_q})] = 1'b1;
      flush_drops += int'(dut.write_flushing);
      dropped++;
    end
  end

  // Core side, one pop every pop_spacing cycles at most
  int wait_cycles = 0;

  assign out_ready = (wait_cycles == 0) && !hold_reader;

  always @(posedge clk_core) begin
    if (!core_rst_n) begin
      wait_cycles <= 0;
    end else if (out_valid && out_ready) begin
      wait_cycles <= pop_spacing - 1;
    end else if (wait_cycles > 0) begin
      wait_cycles <= wait_cycles - 1;
    end
  end

  always @(posedge clk_core) begin
    int sequence_number;
    if (core_rst_n && restart) begin
      restarts++;
    end
    if (core_rst_n && out_valid && out_ready) begin
      sequence_number = int'({out_i, out_q});
      if (sequence_number <= last_received) begin
        order_errors++;
      end
      if (out_gap && !was_dropped[sequence_number - 1]) begin
        gap_errors++;
      end
      if (!out_gap && was_dropped[sequence_number - 1]) begin
        gap_missed++;
      end
      gaps += int'(out_gap);
      was_received[sequence_number] = 1'b1;
      last_received = sequence_number;
      received++;
    end
  end

  // Count presented symbols that were neither received nor dropped
  function automatic int missing(input int first, input int last);
    int count;
    count = 0;
    for (int n = first; n <= last; n++) begin
      if (!was_received[n] && !was_dropped[n]) begin
        if (count < 5) $display("  symbol %0d neither received nor dropped", n);
        count++;
      end
    end
    return count;
  endfunction

  task automatic settle();
    valid_percent = 0;
    pop_spacing = 2;
    repeat (200) @(posedge clk_core);
    valid_percent = 45;
  endtask

  initial begin
    int mark;
    int count_before;
    int drops_before;
    int gaps_before;
    int errors_before;
    int missed_before;

    repeat (3) @(posedge clk_core);
    adc_rst_n = 1'b1;
    core_rst_n = 1'b1;

    $display("steady traffic at 45 percent valid");
    repeat (100) @(posedge clk_core);
    mark = next_sequence;
    count_before = dropped;
    gaps_before = gaps;
    repeat (20000) @(posedge clk_core);
    settle();
    check("steady_in_order", order_errors == 0);
    check("steady_no_drops", dropped == count_before && gaps == gaps_before);
    check("steady_none_missing", missing(mark, next_sequence - 1) == 0);

    $display("slow reader: overflow drops");
    mark = next_sequence;
    pop_spacing = 9;
    repeat (20000) @(posedge clk_core);
    settle();
    check("overflow_drops_counted", dropped > 0 && missing(mark, next_sequence - 1) == 0);
    check("overflow_gap_flags", gap_errors == 0 && gap_missed == 0 && gaps > 0);
    check("overflow_in_order", order_errors == 0);

    $display("tuner side reset in mid traffic");
    count_before = restarts;
    drops_before = flush_drops;
    errors_before = gap_errors;
    missed_before = gap_missed;
    repeat (777) @(posedge clk_core);
    @(negedge clk_adc);
    adc_rst_n = 1'b0;
    mark = next_sequence;
    repeat (5) @(posedge clk_adc);
    @(negedge clk_adc);
    adc_rst_n = 1'b1;
    repeat (5000) @(posedge clk_core);
    settle();
    check("adc_reset_restart_pulse", restarts == count_before + 1);
    check("adc_reset_in_order", order_errors == 0);
    check("adc_reset_traffic_resumes", last_received > mark);
    check("adc_reset_flush_drop_sets_gap",
          flush_drops > drops_before && gap_errors == errors_before && gap_missed == missed_before);

    $display("core side reset in mid traffic");
    drops_before = flush_drops;
    errors_before = gap_errors;
    missed_before = gap_missed;
    repeat (333) @(posedge clk_core);
    @(negedge clk_core);
    core_rst_n = 1'b0;
    mark = next_sequence;
    last_received = 0;
    repeat (4) @(posedge clk_core);
    @(negedge clk_core);
    core_rst_n = 1'b1;
    count_before = received;
    @(posedge clk_core iff received > count_before);
    check("core_reset_no_stale_word", last_received >= mark);
    repeat (5000) @(posedge clk_core);
    settle();
    check("core_reset_in_order", order_errors == 0);
    check("core_reset_flush_drop_sets_gap",
          flush_drops > drops_before && gap_errors == errors_before && gap_missed == missed_before);

    $display("watchdog discard");
    pop_spacing = 30;
    repeat (1000) @(posedge clk_core);
    @(negedge clk_core);
    discard = 1'b1;
    @(negedge clk_core);
    discard = 1'b0;
    pop_spacing = 2;
    repeat (2000) @(posedge clk_core);
    settle();
    check("discard_in_order", order_errors == 0);

    $display("40 resets at random phases and lengths");
    for (int round = 0; round < 40; round++) begin
      repeat ($urandom_range(300, 20)) @(posedge clk_core);
      #($urandom_range(9999));
      if ($urandom_range(1) == 0) begin
        adc_rst_n = 1'b0;
        #($urandom_range(40000, 1));
        adc_rst_n = 1'b1;
      end else begin
        core_rst_n = 1'b0;
        last_received = 0;
        #($urandom_range(40000, 1));
        core_rst_n = 1'b1;
      end
      if (round % 10 == 9) begin
        $display("  %0d resets done", round + 1);
      end
    end
    mark = next_sequence;
    repeat (3000) @(posedge clk_core);
    check("random_resets_traffic_resumes", last_received > mark);
    check("random_resets_in_order", order_errors == 0);
    check("random_resets_gap_flags", gap_errors == 0);

    $display("clk_adc stopped with a full FIFO");
    hold_reader = 1'b1;
    repeat (200) @(posedge clk_core);
    adc_running = 1'b0;
    hold_reader = 1'b0;
    repeat (200) @(posedge clk_core);
    check("stopped_clock_drains", !out_valid);
    adc_running = 1'b1;
    mark = next_sequence;
    repeat (2000) @(posedge clk_core);
    check("stopped_clock_resumes", last_received > mark && order_errors == 0);

    $display("%0d received, %0d dropped", received, dropped);
    $display("%0d passed, %0d failed", checks - failures, failures);
    $finish;
  end

endmodule
