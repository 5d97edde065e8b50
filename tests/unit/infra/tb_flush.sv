// Flush handshake unit bench

`timescale 1ps / 1ps

module tb_flush;

  logic clk_a = 1'b0;
  logic clk_b = 1'b0;
  logic rst_a_n = 1'b0;
  logic rst_b_n = 1'b0;
  logic ready_b = 1'b1;
  int   half_period_a = 4166;
  int   half_period_b = 5000;

  always #(half_period_a) clk_a = ~clk_a;
  always #(half_period_b) clk_b = ~clk_b;

  logic request_a;
  logic ack_a;
  logic flushing_a;
  logic start_a;
  logic request_b;
  logic ack_b;
  logic flushing_b;
  logic start_b;

  flush_handshake u_side_a (
    .clk                (clk_a),
    .rst_n              (rst_a_n),
    .ready              (1'b1),
    .remote_request     (request_b),
    .remote_ack         (ack_b),
    .request            (request_a),
    .ack                (ack_a),
    .flushing           (flushing_a),
    .remote_flush_start (start_a)
  );

  flush_handshake u_side_b (
    .clk                (clk_b),
    .rst_n              (rst_b_n),
    .ready              (ready_b),
    .remote_request     (request_a),
    .remote_ack         (ack_a),
    .request            (request_b),
    .ack                (ack_b),
    .flushing           (flushing_b),
    .remote_flush_start (start_b)
  );

  int checks = 0;
  int failures = 0;
  int starts_a = 0;
  int starts_b = 0;

  always @(posedge clk_a) if (rst_a_n && start_a) starts_a++;
  always @(posedge clk_b) if (rst_b_n && start_b) starts_b++;

  task automatic check(input string name, input bit ok);
    checks++;
    if (ok) begin
      $display("CHECK %s PASS", name);
    end else begin
      failures++;
      $display("CHECK %s FAIL", name);
    end
  endtask

  initial begin
    int missed_b;
    int missed_a;
    int stuck;
    int before_a;
    int before_b;

    #20000;
    rst_a_n = 1'b1;
    rst_b_n = 1'b1;
    repeat (60) @(posedge clk_b);
    check("closes_after_power_up", !flushing_a && !flushing_b);

    $display("300 reset pulses of random side, phase and length");
    missed_a = 0;
    missed_b = 0;
    stuck = 0;
    for (int round = 0; round < 300; round++) begin
      int side;
      half_period_a = $urandom_range(6000, 3000);
      half_period_b = $urandom_range(6000, 3000);
      side = $urandom_range(2);
      before_a = starts_a;
      before_b = starts_b;
      #($urandom_range(20000));
      if (side != 1) rst_a_n = 1'b0;
      if (side != 0) rst_b_n = 1'b0;
      #($urandom_range(30000, 1));
      rst_a_n = 1'b1;
      #($urandom_range(3000));
      rst_b_n = 1'b1;
      repeat (60) @(posedge clk_b);
      if (side != 1 && rst_b_n && starts_b == before_b) missed_b++;
      if (side != 0 && starts_a == before_a) missed_a++;
      if (flushing_a || flushing_b) stuck++;
      if (round % 100 == 99) $display("  %0d rounds", round + 1);
    end
    check("every_reset_reaches_other_side", missed_a == 0 && missed_b == 0);
    check("no_handshake_left_open", stuck == 0);

    $display("other side holds its acknowledge until ready");
    ready_b = 1'b0;
    @(negedge clk_a);
    rst_a_n = 1'b0;
    @(negedge clk_a);
    rst_a_n = 1'b1;
    repeat (200) @(posedge clk_a);
    check("waits_for_ready", flushing_a && flushing_b);
    ready_b = 1'b1;
    repeat (60) @(posedge clk_b);
    check("closes_after_ready", !flushing_a && !flushing_b);

    $display("%0d passed, %0d failed", checks - failures, failures);
    $finish;
  end

endmodule
