// Output FIFO unit bench

`timescale 1ps / 1ps

module tb_out_fifo;

  import demod_pkg::*;

  logic        clk_core = 1'b0;
  logic        clk_fec = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        fec_rst_n = 1'b0;
  logic        fec_running = 1'b1;

  logic        in_valid = 1'b0;
  logic        in_first = 1'b0;
  logic        in_last = 1'b0;
  logic        in_abort = 1'b0;
  logic [7:0]  in_i = '0;
  logic [7:0]  in_q = '0;
  frame_tag_t  in_tag = '0;
  logic        write_idle;

  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
  logic [15:0] m_axis_tdata;
  logic        m_axis_tlast;
  logic [8:0]  m_axis_tuser;
  logic        frame_sent;
  logic        frame_erased;
  logic        read_idle;

  always #4166 clk_core = ~clk_core;
  always #5000 clk_fec = fec_running ? ~clk_fec : clk_fec;

  out_fifo dut (
    .write_clk     (clk_core),
    .write_rst_n   (core_rst_n),
    .in_valid      (in_valid),
    .in_first      (in_first),
    .in_last       (in_last),
    .in_abort      (in_abort),
    .in_i          (in_i),
    .in_q          (in_q),
    .in_tag        (in_tag),
    .write_idle    (write_idle),
    .read_clk      (clk_fec),
    .read_rst_n    (fec_rst_n),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .frame_sent    (frame_sent),
    .frame_erased  (frame_erased),
    .read_idle     (read_idle)
  );

  int    token_file;
  int    word_file;
  int    failures = 0;
  int    checks = 0;
  int    ready_percent = 70;
  int    ready_hold = 0;
  int    words_seen = 0;
  int    frames_seen = 0;
  string scenario;

  task automatic check(input string name, input bit ok);
    checks++;
    if (ok) begin
      $display("CHECK %s PASS", name);
    end else begin
      failures++;
      $display("CHECK %s FAIL", name);
    end
  endtask

  // Decoder side: random tready and a log of every word taken
  always @(posedge clk_fec) begin
    if (ready_hold > 0) begin
      m_axis_tready <= 1'b0;
    end else begin
      m_axis_tready <= ($urandom_range(99) < ready_percent);
    end
  end

  always @(posedge clk_fec) begin
    if (fec_rst_n && m_axis_tvalid && m_axis_tready) begin
      $fwrite(word_file, "%0d %0d %0d\n", m_axis_tdata, m_axis_tuser, m_axis_tlast);
      words_seen++;
      if (m_axis_tlast) begin
        frames_seen++;
      end
    end
  end

  // Hold tvalid and the word while tready is low
  logic        stalled = 1'b0;
  logic [25:0] stalled_word;
  int          protocol_errors = 0;

  always @(posedge clk_fec) begin
    if (stalled && fec_rst_n && (!m_axis_tvalid || {m_axis_tdata, m_axis_tuser, m_axis_tlast} != stalled_word)) begin
      protocol_errors++;
    end
    stalled <= fec_rst_n && m_axis_tvalid && !m_axis_tready;
    stalled_word <= {m_axis_tdata, m_axis_tuser, m_axis_tlast};
  end

  int reset_valid_errors = 0;

  always @(posedge clk_fec) begin
    if (!fec_rst_n && m_axis_tvalid) begin
      reset_valid_errors++;
    end
  end

  // Core side
  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic send_symbol(input bit first, input bit last, input frame_tag_t tag);
    @(posedge clk_core);
    #1;
    in_valid = 1'b1;
    in_first = first;
    in_last = last;
    in_i = 8'($urandom);
    in_q = 8'($urandom);
    in_tag = tag;
    $fwrite(token_file, "S %0d %0d %0d %0d %0d %0d %0d\n", in_i, in_q, first, last, tag.modcod, tag.pilots, tag.short_frame);
    @(posedge clk_core);
    #1;
    in_valid = 1'b0;
    in_first = 1'b0;
    in_last = 1'b0;
    repeat ($urandom_range(1) == 0 ? 0 : $urandom_range(2)) @(posedge clk_core);
  endtask

  task automatic send_abort();
    @(posedge clk_core);
    #1;
    in_abort = 1'b1;
    $fwrite(token_file, "A\n");
    @(posedge clk_core);
    #1;
    in_abort = 1'b0;
  endtask

  function automatic int frame_length(input frame_tag_t tag);
    int slots;
    if (tag.modcod >= 24) slots = tag.short_frame ? 36 : 144;
    else if (tag.modcod >= 18) slots = tag.short_frame ? 45 : 180;
    else if (tag.modcod >= 12) slots = tag.short_frame ? 60 : 240;
    else slots = tag.short_frame ? 90 : 360;
    return slots * 90;
  endfunction

  function automatic frame_tag_t make_tag(input int modcod, input bit short_frame, input bit pilots);
    frame_tag_t tag;
    tag = '0;
    tag.modcod = 5'(modcod);
    tag.short_frame = short_frame;
    tag.pilots = pilots;
    return tag;
  endfunction

  // Send a frame, cut after `count` symbols when count is below its length
  task automatic send_frame(input frame_tag_t tag, input int count);
    int length;
    length = frame_length(tag);
    if (count > length) count = length;
    for (int n = 0; n < count; n++) begin
      send_symbol(n == 0, n == length - 1, tag);
    end
  endtask

  task automatic stop_input();
    in_valid = 1'b0;
    in_first = 1'b0;
    in_last = 1'b0;
    in_abort = 1'b0;
  endtask

  task automatic wait_write_ready();
    while (dut.write_flushing) @(posedge clk_core);
  endtask

  task automatic wait_drained(input int limit);
    int cycles;
    cycles = 0;
    repeat (50) @(posedge clk_fec);
    while (!(read_idle && write_idle && dut.u_framer.frame_idle) && cycles < limit) begin
      @(posedge clk_fec);
      cycles++;
    end
    repeat (20) @(posedge clk_fec);
  endtask

  task automatic core_reset_at_output_word(input int target);
    while (words_seen < target) @(posedge clk_fec);
    @(negedge clk_core);
    core_rst_n = 1'b0;
    $fwrite(token_file, "F\n");
    core_cycles(4);
    @(negedge clk_core);
    core_rst_n = 1'b1;
  endtask

  initial begin
    string prefix;
    int    frame_start;
    if (!$value$plusargs("scenario=%s", scenario) || !$value$plusargs("prefix=%s", prefix)) begin
      $fatal(1, "give +scenario=NAME and +prefix=PATH");
    end
    token_file = $fopen({prefix, ".tokens"}, "w");
    word_file = $fopen({prefix, ".words"}, "w");

    // Release both resets
    core_cycles(3);
    core_rst_n = 1'b1;
    fec_rst_n = 1'b1;
    core_cycles(10);
    check("tvalid_low_after_reset", m_axis_tvalid == 1'b0);
    wait_write_ready();
    repeat (20) @(posedge clk_fec);
    check("handshake_closes_after_reset", !dut.write_flushing && !dut.read_flushing);

    case (scenario)
      "frames": begin
        $display("sending four whole frames");
        send_frame(make_tag(28, 1, 0), 99999);
        send_frame(make_tag(20, 1, 1), 99999);
        send_frame(make_tag(5, 1, 0), 99999);
        send_frame(make_tag(26, 0, 0), 99999);
        wait_drained(200000);
        check("four_frames_sent", frames_seen == 4);
      end

      "abort": begin
        // Wait out each erasure run so that the FIFO never fills and the model applies
        $display("sending frames cut by abort markers");
        send_frame(make_tag(28, 1, 0), 1);
        send_abort();
        wait_drained(100000);
        send_frame(make_tag(28, 1, 0), 1700);
        send_abort();
        send_abort();
        wait_drained(100000);
        send_frame(make_tag(14, 1, 0), 5000);
        $display("starting a frame inside a frame");
        send_frame(make_tag(25, 1, 0), 3240);
        wait_drained(100000);
        send_abort();
        send_frame(make_tag(27, 1, 1), 200);
        ready_percent = 30;
        send_abort();
        wait_drained(100000);
        ready_percent = 70;
        send_frame(make_tag(28, 1, 0), 3240);
        wait_drained(400000);
        check("six_frames_sent", frames_seen == 6);
        check("write_side_idle", write_idle);
      end

      "core_reset": begin
        $display("resetting the write side at output words 1, 1000 and 3239");
        ready_percent = 50;
        fork
          send_frame(make_tag(28, 1, 0), 99999);
          core_reset_at_output_word(words_seen + 1);
        join_any
        disable fork;
        stop_input();
        wait_write_ready();
        send_frame(make_tag(28, 1, 0), 99999);
        wait_drained(100000);
        fork
          send_frame(make_tag(28, 1, 0), 99999);
          core_reset_at_output_word(words_seen + 1000);
        join_any
        disable fork;
        stop_input();
        wait_write_ready();
        send_frame(make_tag(28, 1, 0), 99999);
        wait_drained(100000);
        ready_percent = 100;
        frame_start = words_seen;
        send_frame(make_tag(28, 1, 0), 99999);
        core_reset_at_output_word(frame_start + 3239);
        wait_write_ready();
        send_frame(make_tag(28, 1, 0), 99999);
        wait_drained(100000);
        check("six_frames_sent", frames_seen == 6);
      end

      "full": begin
        $display("holding tready low until the FIFO fills");
        ready_hold = 1;
        send_frame(make_tag(28, 1, 0), 99999);
        send_frame(make_tag(28, 1, 0), 99999);
        check("write_idle_while_full", write_idle);
        check("nothing_sent_while_stalled", words_seen == 0);
        ready_hold = 0;
        wait_drained(100000);
        send_frame(make_tag(28, 1, 0), 99999);
        wait_drained(100000);
        check("two_frames_sent", frames_seen == 2);
      end

      "fec_reset": begin
        $display("resetting the read side inside a frame");
        ready_percent = 60;
        fork
          send_frame(make_tag(28, 1, 0), 99999);
          begin
            while (words_seen < 500) @(posedge clk_fec);
            @(negedge clk_fec);
            fec_rst_n = 1'b0;
            $fwrite(word_file, "R\n");
            repeat (3) @(posedge clk_fec);
            check("tvalid_low_in_reset", m_axis_tvalid == 1'b0);
            @(negedge clk_fec);
            fec_rst_n = 1'b1;
          end
        join
        $fwrite(token_file, "R\n");
        send_frame(make_tag(26, 1, 0), 99999);
        wait_drained(100000);
        $display("stopping clk_fec during a frame");
        fork
          send_frame(make_tag(24, 1, 0), 99999);
          begin
            while (words_seen < 3000) @(posedge clk_fec);
            fec_running = 1'b0;
            core_cycles(3000);
            fec_running = 1'b1;
          end
        join
        wait_drained(100000);
        check("frames_after_read_reset", frames_seen >= 2);
      end

      default: $fatal(1, "unknown scenario %s", scenario);
    endcase

    check("tdata_held_while_stalled", protocol_errors == 0);
    check("tvalid_low_during_read_reset", reset_valid_errors == 0);
    $display("%0d words in %0d frames", words_seen, frames_seen);
    $display("%0d passed, %0d failed", checks - failures, failures);
    $fclose(token_file);
    $fclose(word_file);
    $finish;
  end

  // Stop a hung run
  initial begin
    #(64'd50000000000);
    $display("CHECK timeout FAIL");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
