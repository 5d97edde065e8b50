// Bench runs

  localparam real RATE_FULL = 0.0;
  localparam real RATE_SLOW = 45.0;

  localparam int CLOCK_ADC = 0;
  localparam int CLOCK_FEC = 1;
  localparam int CLOCK_CORE = 2;

  real run_rate = RATE_FULL;

  // QUIESCE points after a lone header, in clk_core cycles
  localparam int QUIESCE_SWEEP_FIRST = 48;
  localparam int QUIESCE_SWEEP_LAST = 208;
  localparam int QUIESCE_SWEEP_STEP = 8;

  // Stream ready with random drops
  bit axis_random_ready = 1'b0;
  int axis_drop_percent = 0;
  int tready_hold = 0;

  always @(posedge clk_fec) begin
    #(READY_DELAY);
    m_axis_tready = next_ready(tready_hold, axis_random_ready, axis_drop_percent);
  end

  function automatic int decoded_frames(input int first, input int last);
    int count;
    count = 0;
    for (int f = first; f <= last; f++) if (frames[f].modcod <= 28) count++;
    return count;
  endfunction

  function automatic int sent_frames(input int first, input int last);
    int count;
    count = 0;
    for (int f = first; f <= last; f++) if (frame_is_sent(f)) count++;
    return count;
  endfunction

  // Check the counters after the whole case was sent once from reset with nothing lost
  task automatic check_counters(input int symbols);
    int last;
    last = frames.size() - 1;
    wait_counter_lag(last_tlast_time);
    expect_register(REG_FRAMES_DECODED, 32'hFFFF, decoded_frames(0, last), "FRAMES_DECODED");
    expect_register(REG_FRAMES_ABORTED, 32'hFFFF, 0, "FRAMES_ABORTED");
    expect_register(REG_SYMBOLS_IN, 32'hFFFF_FFFF, symbols, "SYMBOLS_IN");
    expect_register(REG_SYMBOLS_DROPPED, 32'hFFFF, 0, "SYMBOLS_DROPPED");
    expect_register(REG_FRAMES_SENT, 32'hFFFF, sent_frames(0, last), "FRAMES_SENT");
    expect_register(REG_FRAMES_ERASED, 32'hFFFF, 0, "FRAMES_ERASED");
  endtask

  // Send the case once from reset and compare every frame
  task automatic play_case(input string name, input real rate_msps);
    load_case(name);
    start_clean();
    symbols_sent = 0;
    feed_case(rate_msps, REF_CONT);
    feed_wait();
    wait_output_done(400.0);
    check_counters(symbols_sent);
    expect_register(REG_LAST_HEADER, 32'h7F, 32'h00, "LAST_HEADER after the closing dummy frame");
    wait_status(STATUS_FEC_IDLE, 1'b1, 10, "FEC_IDLE after the last frame");
    expect_register(REG_STATUS, 32'h2, 32'h2, "SYNC_LOCKED after the last frame");
  endtask

  // Last rising edge and period of each clock that can stop, and restarts waiting for their first edge
  real last_edge_at [3] = '{default: 0.0};
  real edge_period [3] = '{default: 0.0};
  real edge_before_stop [3] = '{default: 0.0};
  real period_before_stop [3] = '{default: 0.0};
  bit restart_waiting [3] = '{default: 1'b0};

  // Report a restart at the clock's first edge
  // clk_adc and clk_fec come back at the moment they are enabled, so the restart shifts their phase
  // against the edges they would have had. clk_core comes back on the next clk_cfg edge, rising or
  // falling. The shift is taken against the period measured before the stop, because the bench
  // rounds each half period to 1 ps.
  function automatic void note_edge(input int clock);
    real period;
    real gap;
    real shift;
    string fields;
    if (restart_waiting[clock]) begin
      restart_waiting[clock] = 1'b0;
      period = period_before_stop[clock];
      gap = $realtime - edge_before_stop[clock];
      shift = period > 0.0 ? gap - period * $floor(gap / period + 0.0005) : 0.0;
      if (shift < 0.0) shift = 0.0;
      fields = $sformatf("clock=%s stopped_ns=%0.1f phase_shift_ns=%0.3f", clock_name(clock), gap,
                         shift);
      if (clock == CLOCK_CORE) begin
        if (clk_cfg) fields = {fields, " cfg_edge=rising"};
        else fields = {fields, " cfg_edge=falling"};
      end
      report_event("restart", {fields, " ", input_position(), " ", output_position()});
    end else begin
      edge_period[clock] = $realtime - last_edge_at[clock];
    end
    last_edge_at[clock] = $realtime;
  endfunction

  always @(posedge clk_adc) note_edge(CLOCK_ADC);
  always @(posedge clk_fec) note_edge(CLOCK_FEC);
  always @(posedge clk_core) note_edge(CLOCK_CORE);

  // in_valid as the last clk_adc edge took it
  logic valid_at_adc_edge = 1'b0;

  always @(posedge clk_adc) valid_at_adc_edge = in_valid;

  function automatic void report_stop(input int clock);
    string fields;
    edge_before_stop[clock] = last_edge_at[clock];
    period_before_stop[clock] = edge_period[clock];
    fields = $sformatf("clock=%s last_edge_ns=%0.1f", clock_name(clock), last_edge_at[clock]);
    if (clock == CLOCK_ADC) fields = $sformatf("%s last_in_valid=%b", fields, valid_at_adc_edge);
    report_event("stop", {fields, " ", input_position(), " ", output_position()});
  endfunction

  // Stop one clock, clk_core only through the quiesce handshake
  task automatic stop_clock(input int clock);
    case (clock)
      CLOCK_ADC: begin
        adc_enable = 1'b0;
        $display("%0t: clk_adc stopped", $realtime);
      end
      CLOCK_FEC: begin
        fec_enable = 1'b0;
        $display("%0t: clk_fec stopped", $realtime);
      end
      default: begin
        write_register(REG_CONTROL, 32'h1);
        wait_status(STATUS_QUIESCE_DONE, 1'b1, 40, "QUIESCE_DONE");
        core_enable = 1'b0;
        $display("%0t: clk_core stopped after QUIESCE_DONE", $realtime);
      end
    endcase
    report_stop(clock);
  endtask

  // Restart one clock, clk_core on the rising or the falling clk_cfg edge
  // The generator raises clk_core on the next clk_cfg edge after it is enabled, so enabling it just
  // after a falling edge restarts it on a rising one.
  // Stop clk_adc just after an edge that took a symbol
  // The feed stops before it drives the next symbol, so the last clk_adc cycle writes a word into the
  // input FIFO that the core has not yet seen.
  task automatic stop_adc_in_transit();
    do @(posedge clk_adc); while (in_valid !== 1'b1);
    wait_ns(DRIVE_DELAY / 2.0);
    adc_enable = 1'b0;
    feed_halt();
    $display("%0t: clk_adc stopped with a symbol in transit", $realtime);
    report_stop(CLOCK_ADC);
  endtask

  task automatic restart_clock(input int clock, input bit cfg_rising = 1'b0);
    restart_waiting[clock] = event_order >= 0;
    case (clock)
      CLOCK_ADC: begin
        wait_ns(0.1 * $urandom_range(90));
        adc_enable = 1'b1;
        $display("%0t: clk_adc restarted", $realtime);
      end
      CLOCK_FEC: begin
        wait_ns(0.1 * $urandom_range(90));
        fec_enable = 1'b1;
        $display("%0t: clk_fec restarted", $realtime);
      end
      default: begin
        if (cfg_rising) @(negedge clk_cfg);
        else @(posedge clk_cfg);
        core_enable = 1'b1;
        wait_cfg(2);
        write_register(REG_CONTROL, 32'h0);
        $display("%0t: clk_core restarted and QUIESCE cleared", $realtime);
      end
    endcase
  endtask

  function automatic string clock_name(input int clock);
    case (clock)
      CLOCK_ADC: return "clk_adc";
      CLOCK_FEC: return "clk_fec";
      default: return "clk_core";
    endcase
  endfunction

  // Sustained workload: throughput and frames against the model
  task automatic run_workload();
    logic [31:0] symbols_before;
    logic [31:0] symbols_after;
    longint cycles_before;
    longint cycles_after;
    int backlog_before;
    int backlog_after;
    real cycles_per_symbol;

    load_case("workload");
    start_clean();
    expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    symbols_sent = 0;
    feed_case(RATE_FULL, REF_CONT);

    // Measure over at least 10,000 symbols while the input FIFO holds its level
    wait_core(1000);
    read_register(REG_SYMBOLS_IN, symbols_before);
    cycles_before = ar_core_cycle;
    backlog_before = symbols_sent - symbols_before;
    wait_core(20400);
    read_register(REG_SYMBOLS_IN, symbols_after);
    cycles_after = ar_core_cycle;
    backlog_after = symbols_sent - symbols_after;
    $display("symbols sent and not yet taken: %0d before and %0d after the window", backlog_before,
             backlog_after);
    if (backlog_before < 4 || backlog_after < 4)
      fail("the input FIFO may have run empty during the throughput window");
    if (!feed_active) fail("the workload case ran out before the throughput window closed");
    if (symbols_after - symbols_before < 10000)
      fail($sformatf("only %0d symbols taken in %0d core cycles", symbols_after - symbols_before,
                     cycles_after - cycles_before));
    cycles_per_symbol = real'(cycles_after - cycles_before) / real'(symbols_after - symbols_before);
    $display("%0d symbols taken in %0d core cycles", symbols_after - symbols_before,
             cycles_after - cycles_before);
    $display("FIGURE cycles_per_symbol %0.4f", cycles_per_symbol);
    if (cycles_per_symbol > 2.0)
      fail($sformatf("%0.4f core cycles per symbol, the limit is 2.0", cycles_per_symbol));

    // Status while a frame leaves
    wait_frame_progress(frames_out, 500, 200.0);
    expect_register(REG_STATUS, 32'hF, 32'h2, "STATUS while a frame leaves");

    feed_wait();
    wait_output_done(200.0);
    check_counters(symbols_sent);
    $display("workload: %0d frames matched, %0d symbols sent", frames_matched, symbols_sent);
  endtask

  // MODCOD changing every frame at one input rate
  task automatic run_modcod();
    play_case("modcod_mix", run_rate);
    if (frames_matched != sent_frames(0, frames.size() - 1))
      fail($sformatf("%0d frames matched the model", frames_matched));
  endtask

  // Normal frames, pilot buffer depth
  task automatic run_normal();
    play_case("normal_frames", RATE_FULL);
  endtask

  // Stop and restart the three clocks mid-frame in all six orders
  // Every order stops once the frame before has left whole, with the next frame in the core and not yet
  // in the output FIFO, so that it leaves nothing, except order 5. That order stops clk_core while its
  // frame is on the stream, and the frame is completed with erasures while clk_core stands. An order
  // that starts with clk_adc stops it with a symbol in transit. clk_core restarts on a rising clk_cfg
  // edge in odd orders and on a falling one in even orders, and the resets between orders are
  // asserted together in odd orders and one at a time in even orders, each for its minimum length.
  task automatic run_stop_restart();
    int orders [6][3] = '{
      '{CLOCK_ADC, CLOCK_FEC, CLOCK_CORE},
      '{CLOCK_ADC, CLOCK_CORE, CLOCK_FEC},
      '{CLOCK_FEC, CLOCK_ADC, CLOCK_CORE},
      '{CLOCK_FEC, CLOCK_CORE, CLOCK_ADC},
      '{CLOCK_CORE, CLOCK_ADC, CLOCK_FEC},
      '{CLOCK_CORE, CLOCK_FEC, CLOCK_ADC}
    };
    localparam int ERASED_ORDER = 4;
    localparam int STOP_GAP_CFG = 24;
    longint order_start;
    int matched_before;
    int erased_before;
    int closed_before;
    bit on_stream;
    string result;

    event_order = 0;
    load_case("stop_restart");
    start_clean(1'b1);
    order_start = core_cycles;
    report_event("start", $sformatf("cycles=%0d", core_cycles));

    for (int order = 0; order <= 6; order++) begin
      matched_before = frames_matched;

      // Every second round resumes in the middle of the case, against the fresh-start output
      if (order % 2 == 0) feed_case(RATE_FULL, REF_CONT);
      else feed_start(order, frames.size() - 1, RATE_FULL, 8, REF_FRESH);

      // Let the first frame leave whole, except in the first round
      if (order > 0) begin
        wait_frame_progress(frames_out + 1, 0, 200.0);
        result = "equal";
        if (frames_matched != matched_before + 1) begin
          result = "different";
          fail($sformatf("order %0d: the frame after the restart does not match the model", order));
        end
        report_event("compare", $sformatf("frame=%0d reference=%s result=%s", last_closed_frame,
                                          reference_name(last_closed_reference), result));
        $display("order %0d and the frame after it: %0d clk_core cycles", order,
                 core_cycles - order_start);
        report_event("order_end", $sformatf("cycles=%0d", core_cycles - order_start));
        order_start = core_cycles;
      end
      if (order == 6) break;
      event_order = order + 1;

      // Pick the point to stop at
      // The frame before leaves the block about 270 input symbols into the next frame, whose first data
      // symbol reaches the output FIFO about 90 symbols later, so the input stops as soon as the frame
      // before has left. The first round has no frame before and stops 200 symbols into its frame.
      on_stream = order == ERASED_ORDER;
      if (on_stream) wait_frame_progress(frames_out, 64, 200.0);
      else if (order == 0) wait (feed_index >= frames[0].input_start + 200);
      erased_before = frames_erased;
      closed_before = frames_out;
      $display("order %0d: %s, %s, %s", order + 1, clock_name(orders[order][0]),
               clock_name(orders[order][1]), clock_name(orders[order][2]));
      report_event("order", $sformatf("clocks=%s,%s,%s", clock_name(orders[order][0]),
                                      clock_name(orders[order][1]), clock_name(orders[order][2])));
      if (orders[order][0] != CLOCK_ADC) feed_halt();
      expect_input_abort("clocks stopping");

      // Stop the clocks one after another, then restart them in the same order
      for (int k = 0; k < 3; k++) begin
        if (k == 0 && orders[order][k] == CLOCK_ADC) stop_adc_in_transit();
        else stop_clock(orders[order][k]);
        if (on_stream && orders[order][k] == CLOCK_CORE) begin
          wait_frame_progress(closed_before + 1, 0, 100.0);
          if (frames_erased != erased_before + 1)
            fail($sformatf("order %0d: the frame on the stream was not completed with erasures",
                           order + 1));
        end
        wait_cfg(STOP_GAP_CFG);
      end
      for (int k = 0; k < 3; k++) begin
        restart_clock(orders[order][k], order % 2 == 0);
        wait_cfg(STOP_GAP_CFG);
      end
      if (!on_stream && frames_erased != erased_before)
        fail($sformatf("order %0d: a frame reached the stream before the clocks stopped", order + 1));
      if (frame_open()) fail($sformatf("order %0d: a frame is still on the stream before the resets",
                                       order + 1));

      // Reset every domain for its minimum length and wait for the FIFO flushes to close
      exact_resets(order % 2 == 0);
      clear_expected();
      wait_cfg(16);
      write_case_registers();
    end

    feed_halt();
    discard_expected();
    $display("stop and restart: %0d clk_core cycles, %0d frames matched, %0d erased, %0d abandoned",
             core_cycles, frames_matched, frames_erased, frames_abandoned);
    report_event("done", $sformatf("cycles=%0d matched=%0d erased=%0d abandoned=%0d", core_cycles,
                                   frames_matched, frames_erased, frames_abandoned));
    $display("FIGURE stop_restart_cycles %0d", core_cycles);
    if (frames_abandoned != 0)
      fail($sformatf("%0d frames were cut on the stream", frames_abandoned));
    if (core_cycles >= 50000)
      fail($sformatf("stop and restart took %0d clk_core cycles, the limit is 50,000", core_cycles));
  endtask

  // Register reset values, unmapped addresses, byte strobes, and a read meeting a write
  task automatic check_register_map();
    logic [31:0] data;
    logic [31:0] read_value;
    logic [1:0] response;
    bit same_cycle;

    expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    expect_register(REG_CONTROL, 32'hFFFF_FFFF, 32'h0, "CONTROL reset value");
    expect_register(REG_STATUS, 32'h7, 32'h0, "STATUS reset value");
    expect_register(REG_COUNTER_CLEAR, 32'hFFFF_FFFF, 32'h0, "COUNTER_CLEAR");
    expect_register(REG_EQ_CONFIG, 32'h10F, 32'h006, "EQ_CONFIG reset value");
    expect_register(REG_LOOP_CONFIG, 32'hF0F, 32'h904, "LOOP_CONFIG reset value");
    expect_register(REG_SYNC_CONFIG, 32'hFFF, 32'd96, "SYNC_CONFIG reset value");
    expect_register(REG_SCRAMBLE_X0, 32'h3FFFF, 32'h00001, "SCRAMBLE_X0 reset value");
    expect_register(REG_SCRAMBLE_X1, 32'h3FFFF, 32'h01008, "SCRAMBLE_X1 reset value");
    expect_register(REG_LAST_HEADER, 32'h7F, 32'h0, "LAST_HEADER reset value");

    // Unmapped addresses answer SLVERR
    axil_read(12'h100, data, response);
    if (response !== RESP_SLVERR || data !== 32'h0)
      fail($sformatf("read of unmapped 0x100 gave 0x%08h with %b", data, response));
    axil_write(12'h100, 32'hFFFF_FFFF, response);
    if (response !== RESP_SLVERR) fail($sformatf("write to unmapped 0x100 answered %b", response));

    // A write to a read-only register changes nothing
    axil_write(REG_ID, 32'h0, response);
    if (response !== RESP_OKAY) fail($sformatf("write to ID answered %b", response));
    expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");

    // Byte strobes
    axil_write(REG_LOOP_CONFIG, 32'h0000_0A05, response, 4'b0010);
    expect_register(REG_LOOP_CONFIG, 32'hF0F, 32'hA04, "LOOP_CONFIG after a write of byte 1");
    write_register(REG_LOOP_CONFIG, 32'h904);

    // A read accepted with a write to the same register returns the old value
    axil_write_and_read(REG_SYNC_CONFIG, 32'd77, read_value, same_cycle);
    if (same_cycle && read_value[11:0] !== 12'd96)
      fail($sformatf("SYNC_CONFIG read %0d in the cycle of a write of 77 over 96", read_value[11:0]));
    else if (read_value[11:0] !== 12'd96 && read_value[11:0] !== 12'd77)
      fail($sformatf("SYNC_CONFIG read %0d during a write of 77 over 96", read_value[11:0]));
    $display("write and read of SYNC_CONFIG %s, read %0d", same_cycle ? "in one cycle" : "apart",
             read_value[11:0]);
    expect_register(REG_SYNC_CONFIG, 32'hFFF, 32'd77, "SYNC_CONFIG after the write");
    write_register(REG_SYNC_CONFIG, 32'd96);
  endtask

  // Random ready drops on the stream and the control bus, large carrier phase
  task automatic run_stalls();
    logic [31:0] data;
    logic [31:0] threshold;
    load_case("phase_large");
    start_clean();
    check_register_map();
    read_register(REG_SYNC_CONFIG, threshold);
    axis_random_ready = 1'b1;
    axis_drop_percent = 25;
    axil_random_ready = 1'b1;
    axil_drop_percent = 40;
    symbols_sent = 0;
    feed_case(RATE_SLOW, REF_CONT);

    // Keep the control bus busy while frames flow
    while (feed_active) begin
      expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
      write_register(REG_SYNC_CONFIG, threshold);
      expect_register(REG_SYNC_CONFIG, 32'hFFF, threshold, "SYNC_CONFIG");
      read_register(REG_SYMBOLS_IN, data);
      if (data > symbols_sent)
        fail($sformatf("SYMBOLS_IN %0d above the %0d symbols sent", data, symbols_sent));
      wait_cfg(50);
    end
    wait_output_done(400.0);
    axis_random_ready = 1'b0;
    axil_random_ready = 1'b0;
    check_counters(symbols_sent);
  endtask

  // Output FIFO overflow with clk_fec stopped, then QUIESCE with clk_fec stopped
  task automatic run_overflow();
    logic [31:0] data;
    real read_start;
    load_case("stop_restart");
    start_clean();
    axis_random_ready = 1'b1;
    axis_drop_percent = 20;

    // Clear the decoder-side counters first, so that the counts checked below follow a clear
    write_register(REG_COUNTER_CLEAR, 32'h30);
    wait_cfg(4);
    expect_register(REG_FRAMES_SENT, 32'hFFFF, 0, "FRAMES_SENT after a clear");
    expect_register(REG_FRAMES_ERASED, 32'hFFFF, 0, "FRAMES_ERASED after a clear");
    feed_case(RATE_FULL, REF_CONT);

    // Overflow aborts only at the FIFO, so later frames still match the model
    wait_frame_progress(0, 100, 200.0);
    expect_abort("clk_fec stopping");
    stop_clock(CLOCK_FEC);
    wait_core(3000);
    restart_clock(CLOCK_FEC);
    wait_frame_progress(3, 0, 400.0);
    if (frames_erased == 0) fail("no frame erased after 3,000 cycles with clk_fec stopped");

    // QUIESCE_DONE must not wait for clk_fec
    wait_frame_progress(frames_out, 100, 200.0);
    expect_abort("clk_fec stopping before QUIESCE");
    stop_clock(CLOCK_FEC);
    wait_core(2500);
    feed_halt();
    wait_core(40);
    expect_input_abort("QUIESCE");
    write_register(REG_CONTROL, 32'h1);
    wait_status(STATUS_QUIESCE_DONE, 1'b1, 40, "QUIESCE_DONE with clk_fec stopped");
    expect_register(REG_STATUS, 32'hB, 32'h1, "STATUS after QUIESCE with clk_fec stopped");
    wait_core(500);
    restart_clock(CLOCK_FEC);
    write_register(REG_CONTROL, 32'h0);
    wait_output_done(200.0);
    clear_expected();
    wait_counter_lag(last_tlast_time);
    read_start = $realtime;
    read_register(REG_FRAMES_ERASED, data);
    $display("FRAMES_ERASED reads %0d, read from %0.1f ns after the last tlast", data,
             read_start - last_tlast_time);
    if (data[15:0] < 2) fail($sformatf("FRAMES_ERASED reads %0d after two overflows", data[15:0]));
    expect_register(REG_FRAMES_ERASED, 32'hFFFF, frames_erased, "FRAMES_ERASED against the frames seen");
    expect_register(REG_FRAMES_SENT, 32'hFFFF, frames_out, "FRAMES_SENT against the frames seen");

    // The input resumes at the third frame with the loops at their reset values
    feed_start(2, 3, RATE_FULL, 8, REF_FRESH);
    feed_wait();
    wait_output_done(200.0);

    // QUIESCE after a lone header, at each point of its decode, while the rest of the core is empty
    // The rising QUIESCE sends an abort marker through every core unit, at least seven clk_core cycles
    // with the three of the equalizer, so a read taken two clk_cfg cycles after the write must still
    // show QUIESCE_DONE at 0.
    for (int delay = QUIESCE_SWEEP_FIRST; delay <= QUIESCE_SWEEP_LAST; delay += QUIESCE_SWEEP_STEP) begin
      int lag;
      feed_symbols(frames[1].input_start - 120, frames[1].input_start + 90, RATE_FULL);
      feed_wait();
      wait_core(delay);
      axil_write_then_read(REG_CONTROL, 32'h1, REG_STATUS, data, lag);
      $display("%0t: QUIESCE %0d cycles after a lone header, STATUS 0x%01h read %0d cycles after the write",
               $realtime, delay, data[3:0], lag);
      if (lag > 2)
        fail($sformatf("STATUS read taken %0d clk_cfg cycles after the QUIESCE write, too late to judge", lag));
      else if (data[STATUS_QUIESCE_DONE] !== 1'b0)
        fail($sformatf("QUIESCE_DONE reads 1 %0d clk_cfg cycles after the QUIESCE write", lag));
      wait_status(STATUS_QUIESCE_DONE, 1'b1, 40, "QUIESCE_DONE after a lone header");
      write_register(REG_CONTROL, 32'h0);
      wait_cfg(4);
    end
  endtask

  // Counter reads with stopped clocks, and 20 frames counted on both core phases
  task automatic run_counters();
    logic [31:0] data;
    int remaining;
    logic [11:0] counters [6] = '{REG_FRAMES_DECODED, REG_FRAMES_ABORTED, REG_SYMBOLS_IN,
                                  REG_SYMBOLS_DROPPED, REG_FRAMES_SENT, REG_FRAMES_ERASED};
    load_case("stop_restart");
    start_clean();
    feed_case(RATE_FULL, REF_CONT);

    // Stop clk_adc mid-frame: the frame ends in erasures, and a different stream follows
    wait_frame_progress(0, 100, 200.0);
    feed_halt();
    expect_input_abort("clk_adc stopping");
    stop_clock(CLOCK_ADC);
    wait_frame_progress(1, 0, 200.0);
    if (frames_erased != 1) fail("the frame cut by the clk_adc stop was not erased");
    expect_register(REG_LAST_HEADER, 32'h7F,
                    {25'h0, frames[0].pilots, frames[0].short_frame, 5'(frames[0].modcod)},
                    "LAST_HEADER after the first header");

    // Read every counter with clk_adc and clk_fec stopped and their resets held
    drive_reset(DOMAIN_ADC, 1'b0);
    stop_clock(CLOCK_FEC);
    drive_reset(DOMAIN_FEC, 1'b0);
    wait_cfg(40);
    wait_status(STATUS_ADC_CLOCK_STOPPED, 1'b1, 20, "ADC_CLOCK_STOPPED");
    foreach (counters[k]) read_register(counters[k], data);
    expect_register(REG_SYMBOLS_DROPPED, 32'hFFFF, 0, "SYMBOLS_DROPPED with rst_adc_n held");
    expect_register(REG_FRAMES_SENT, 32'hFFFF, 0, "FRAMES_SENT with rst_fec_n held");
    expect_register(REG_FRAMES_ERASED, 32'hFFFF, 0, "FRAMES_ERASED with rst_fec_n held");
    restart_clock(CLOCK_FEC);
    wait_fec(RESET_FEC_CYCLES);
    rst_fec_n = 1'b1;
    restart_clock(CLOCK_ADC);
    wait_adc(RESET_ADC_CYCLES);
    rst_adc_n = 1'b1;
    wait_status(STATUS_ADC_CLOCK_STOPPED, 1'b0, 4, "ADC_CLOCK_STOPPED after the restart");
    wait_cfg(20);
    clear_expected();

    // Count 20 frames, started on each phase of clk_cfg
    for (int phase = 0; phase < 2; phase++) begin
      write_register(REG_COUNTER_CLEAR, 32'h3F);
      foreach (counters[k])
        expect_register(counters[k], 32'hFFFF, 0, $sformatf("counter 0x%03h after clear", counters[k]));
      @(posedge clk_cfg);
      wait_ns(DRIVE_DELAY + phase * core_period);
      // Send whole cases, then the first frames and the closing dummy frame up to 20 headers
      remaining = 20;
      for (int pass = 0; remaining > 0; pass++) begin
        if (remaining >= frames.size()) begin
          feed_case(RATE_FULL, (phase == 0 && pass == 0) ? REF_CONT : REF_NONE);
          remaining -= frames.size();
        end else if (remaining == 1) begin
          feed_start(frames.size() - 1, frames.size() - 1, RATE_FULL, 8, REF_NONE);
          remaining = 0;
        end else begin
          feed_start(0, remaining - 2, RATE_FULL, 8, REF_NONE);
          remaining = 0;
        end
        feed_drain();
      end
      wait_output_done(200.0);
      expect_register(REG_FRAMES_DECODED, 32'hFFFF, 20, $sformatf("FRAMES_DECODED on phase %0d", phase));
      expect_register(REG_FRAMES_ABORTED, 32'hFFFF, 0, "FRAMES_ABORTED");
    end
  endtask

  // Register writes either side of a header decode, then another scrambling code
  // The header decode samples the settings six clk_core cycles after the core takes the header's last
  // symbol. At 45 Msym/s the input FIFO is nearly empty, so the core takes a symbol about eight cycles
  // after it is sent, and the bench places the writes by the input position.
  task automatic run_settings();
    int header_end;
    longint sent_cycle;
    longint acknowledged;

    load_case("settings_switch");
    header_end = frames[2].input_start + 89;

    // Writes acknowledged just before frame 2 decodes apply from frame 2
    start_clean();
    feed_start(0, 3, RATE_SLOW, 0, REF_CONT);
    wait (feed_index >= header_end - 10);
    write_case_registers(2);
    acknowledged = core_cycles;
    wait (feed_index > header_end);
    sent_cycle = core_cycles;
    $display("group acknowledged %0d clk_core cycles before the header's last symbol was sent",
             sent_cycle - acknowledged);
    if (acknowledged > sent_cycle) fail("the group before the decode was acknowledged too late");
    feed_wait();
    wait_output_done(400.0);

    // Writes issued just after frame 2 decodes apply from frame 3
    start_clean();
    feed_start(0, 3, RATE_SLOW, 0, REF_LATE);
    wait (feed_index > header_end);
    wait_core(24);
    $display("group issued 24 clk_core cycles after the header's last symbol was sent");
    write_case_registers(2);
    feed_wait();
    wait_output_done(400.0);

    // Pilots and data scrambled with another Gold code
    load_case("scramble_code");
    start_clean();
    expect_register(REG_SCRAMBLE_X0, 32'h3FFFF, case_registers[0].data, "SCRAMBLE_X0");
    feed_case(RATE_SLOW, REF_CONT);
    feed_wait();
    wait_output_done(400.0);
  endtask

  // Assert a reset alone, then use its port in the first cycle after it ends
  task automatic reset_alone(input int domain);
    logic [31:0] data;
    logic [1:0] response;
    pulse_reset(domain);
    case (domain)
      DOMAIN_CORE: begin
        single_symbol_now();
        axil_read(REG_FRAMES_DECODED, data, response, 1'b1);
        if (response !== RESP_OKAY || data[15:0] !== 16'h0)
          fail($sformatf("FRAMES_DECODED reads 0x%08h (%b) right after rst_core_n", data, response));
      end
      DOMAIN_ADC: single_symbol_now();
      DOMAIN_CFG: begin
        axil_read(REG_ID, data, response, 1'b1);
        if (response !== RESP_OKAY || data !== ID_VALUE)
          fail($sformatf("ID reads 0x%08h (%b) right after rst_cfg_n", data, response));
      end
      default: ;
    endcase
  endtask

  // Each reset alone in mid-traffic
  task automatic run_resets();
    logic [31:0] data;
    logic [31:0] earlier;
    int abandoned_before;
    int positions [3] = '{1, 1000, 3239};

    load_case("stop_restart");
    start_clean();
    axis_random_ready = 1'b1;
    axis_drop_percent = 20;
    stream_cut_expected = 1'b1;

    // rst_core_n while the framer sends output symbol 1, 1,000 and the last of a frame
    foreach (positions[k]) begin
      feed_case(RATE_FULL, REF_CONT);
      wait_frame_progress(frames_out, positions[k], 300.0);
      feed_halt();
      expect_abort($sformatf("rst_core_n at output symbol %0d", positions[k]));
      reset_alone(DOMAIN_CORE);
      wait_output_done(100.0);
      clear_expected();
    end

    // rst_adc_n in the middle of the second frame's input
    feed_case(RATE_FULL, REF_CONT);
    wait (feed_index > frames[1].input_start + 1500);
    feed_halt();
    expect_input_abort("rst_adc_n");
    reset_alone(DOMAIN_ADC);
    wait_output_done(200.0);
    clear_expected();
    expect_register(REG_FRAMES_ABORTED, 32'hFFFF, 1, "FRAMES_ABORTED after rst_adc_n");

    // rst_fec_n while a frame leaves, with the core running on so that later frames still match
    reset_alone(DOMAIN_CORE);
    wait_cfg(16);
    feed_start(0, 3, RATE_FULL, 8, REF_CONT);
    wait_frame_progress(frames_out, 800, 200.0);
    expect_abort("rst_fec_n");
    abandoned_before = frames_abandoned;
    reset_alone(DOMAIN_FEC);
    if (frames_abandoned != abandoned_before + 1)
      fail("rst_fec_n did not abandon the frame on the stream");
    wait_counter_lag(reset_asserted_at[DOMAIN_FEC]);
    $display("%0t: FRAMES_SENT read from %0.1f ns after rst_fec_n was asserted", $realtime,
             $realtime - reset_asserted_at[DOMAIN_FEC]);
    expect_register(REG_FRAMES_SENT, 32'hFFFF, 0, "FRAMES_SENT after rst_fec_n");

    // Repeat rst_fec_n in test mode, where the port must clear the decoder side without its synchronizer
    wait_frame_progress(frames_out + 1, 800, 200.0);
    expect_register(REG_FRAMES_SENT, 32'hFFFF, 1, "FRAMES_SENT before rst_fec_n in test mode");
    test_mode = 1'b1;
    $display("%0t: test_mode set", $realtime);
    wait_fec(2);
    expect_abort("rst_fec_n in test mode");
    abandoned_before = frames_abandoned;
    fork
      reset_alone(DOMAIN_FEC);
      begin
        @(negedge rst_fec_n);
        wait_ns(0.5);
        if (m_axis_tvalid !== 1'b0) fail("tvalid still asserted 0.5 ns into rst_fec_n in test mode");
      end
    join
    if (frames_abandoned != abandoned_before + 1)
      fail("rst_fec_n in test mode did not abandon the frame on the stream");

    // Stay in test mode until the counter has been read and the next frame has started. Leaving it
    // while the synchronizer still holds its reset would clear the decoder side through the
    // synchronizer and hide a flop that the bypass missed.
    wait_counter_lag(reset_asserted_at[DOMAIN_FEC]);
    expect_register(REG_FRAMES_SENT, 32'hFFFF, 0, "FRAMES_SENT after rst_fec_n in test mode");
    wait_frame_progress(frames_out, 1, 200.0);
    $display("%0t: first word after rst_fec_n in test mode starts a frame", $realtime);

    // Leave test mode between clk_fec edges
    wait_fec(1);
    wait_ns(DRIVE_DELAY);
    test_mode = 1'b0;
    $display("%0t: test_mode cleared", $realtime);
    feed_wait();
    wait_output_done(200.0);
    clear_expected();

    // An odd number of counter clears, then rst_core_n alone, must issue no clear later on
    for (int k = 0; k < 3; k++) write_register(REG_COUNTER_CLEAR, 32'h1);
    reset_alone(DOMAIN_CORE);
    wait_cfg(16);
    symbols_sent = 0;
    feed_start(0, 2, RATE_FULL, 8, REF_CONT);
    wait_frame_progress(frames_out + 1, 0, 200.0);

    // rst_cfg_n alone mid-traffic: counters in the core keep counting
    read_register(REG_FRAMES_DECODED, earlier);
    reset_alone(DOMAIN_CFG);
    wait_cfg(30);
    read_register(REG_FRAMES_DECODED, data);
    if (data[15:0] < earlier[15:0])
      fail($sformatf("FRAMES_DECODED fell from %0d to %0d across rst_cfg_n", earlier[15:0], data[15:0]));
    expect_register(REG_CONTROL, 32'h1, 32'h0, "CONTROL after rst_cfg_n");
    feed_wait();
    wait_output_done(200.0);
    expect_register(REG_FRAMES_DECODED, 32'hFFFF, 4, "FRAMES_DECODED after rst_core_n and rst_cfg_n");

    // rst_cfg_n during QUIESCE releases the core, and the next frames match the model
    feed_case(RATE_FULL, REF_NONE);
    wait_frame_progress(frames_out, 200, 200.0);
    feed_halt();
    wait_core(40);
    expect_input_abort("QUIESCE");
    write_register(REG_CONTROL, 32'h1);
    wait_status(STATUS_QUIESCE_DONE, 1'b1, 40, "QUIESCE_DONE");
    reset_alone(DOMAIN_CFG);
    wait_status(STATUS_QUIESCE_DONE, 1'b0, 40, "QUIESCE_DONE after rst_cfg_n");
    wait_output_done(200.0);
    clear_expected();
    feed_start(0, 1, RATE_FULL, 8, REF_CONT);
    feed_wait();
    wait_output_done(200.0);
  endtask

  // Resets at their minimum length, alone and together, across transfers between clocks
  task automatic run_reset_sweep();
    logic [31:0] data;
    logic [31:0] dropped;
    logic [31:0] early_dropped;
    logic [1:0] response;
    int order [4] = '{DOMAIN_CORE, DOMAIN_CFG, DOMAIN_ADC, DOMAIN_FEC};

    load_case("stop_restart");
    stream_cut_expected = 1'b1;

    // Release the resets one at a time in a random order from the power-up state
    order.shuffle();
    foreach (order[k]) begin
      wait_ns(3.0 + 0.1 * $urandom_range(200));
      hold_reset(order[k]);
      drive_reset(order[k], 1'b1);
      $display("%0t: %s released first time", $realtime, domain_name(order[k]));
    end
    wait_cfg(4);
    wait_fec(4);
    x_check_on = 1'b1;
    cfg_released = 1'b1;
    fec_released = 1'b1;
    expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");

    // QUIESCE set, with rst_cfg_n or rst_core_n in each cycle of its way into the core
    for (int delay = 0; delay < 6; delay++) begin
      foreach (order[k]) begin
        if (order[k] != DOMAIN_CFG && order[k] != DOMAIN_CORE) continue;
        fork
          axil_write(REG_CONTROL, 32'h1, response);
          begin
            @(write_data_taken);
            wait_core(delay);
            pulse_reset(order[k]);
          end
        join
        wait_cfg(4);
        read_register(REG_CONTROL, data);
        if (order[k] == DOMAIN_CFG && data[0] !== 1'b0)
          fail($sformatf("QUIESCE still set after rst_cfg_n, %0d cycles into the write", delay));
        wait_status(STATUS_QUIESCE_DONE, data[0], 40, "QUIESCE_DONE following QUIESCE");
        write_register(REG_CONTROL, 32'h0);
        wait_status(STATUS_QUIESCE_DONE, 1'b0, 40, "QUIESCE_DONE after QUIESCE cleared");
      end
    end

    // Counter clear with rst_core_n in each cycle of its way into the core
    for (int delay = 0; delay < 6; delay++) begin
      fork
        axil_write(REG_COUNTER_CLEAR, 32'h3F, response);
        begin
          @(write_data_taken);
          wait_core(delay);
          pulse_reset(DOMAIN_CORE);
        end
      join
      wait_cfg(4);
      expect_register(REG_FRAMES_DECODED, 32'hFFFF, 0, "FRAMES_DECODED after clear and rst_core_n");
    end

    // rst_adc_n and rst_core_n in each cycle of a symbol's way through the input FIFO
    for (int delay = 0; delay < 4; delay++) begin
      feed_start(0, 0, RATE_FULL, 0, REF_NONE);
      wait_adc(40);
      @(posedge clk_adc);
      wait_adc(delay);
      pulse_reset(delay % 2 == 0 ? DOMAIN_ADC : DOMAIN_CORE);
      feed_halt();
      wait_core(100);
      expected.delete();
    end

    // rst_fec_n and rst_core_n in each cycle of a frame start's way out
    for (int delay = 0; delay < 4; delay++) begin
      reset_alone(DOMAIN_CORE);
      feed_start(0, 1, RATE_FULL, 8, REF_NONE);
      @(frame_started);
      expect_abort("reset at a frame start");
      if (delay % 2 == 0) begin
        wait_fec(delay);
        pulse_reset(DOMAIN_FEC);
      end else begin
        wait_core(delay);
        pulse_reset(DOMAIN_CORE);
      end
      feed_halt();
      wait_output_done(100.0);
      clear_expected();
    end

    // Every reset together at its minimum length, with the input starting before the flushes close
    reset_all();
    wait_cfg(4);
    symbols_sent = 0;
    feed_start(0, 1, RATE_FULL, 8, REF_CONT);

    // Count the symbols dropped before the flushes closed, and expect frames from the new search
    wait_cfg(32);
    read_register(REG_SYMBOLS_DROPPED, early_dropped);
    expect_input_drops(frames[0].input_start, early_dropped[15:0]);

    // Every symbol sent is either taken or dropped, once the input FIFO has drained
    feed_drain();
    wait_output_done(200.0);
    read_register(REG_SYMBOLS_IN, data);
    read_register(REG_SYMBOLS_DROPPED, dropped);
    $display("%0d symbols sent after the resets, SYMBOLS_IN %0d, SYMBOLS_DROPPED %0d", symbols_sent,
             data, dropped[15:0]);
    if (data + 32'(dropped[15:0]) != symbols_sent)
      fail($sformatf("%0d symbols sent after the resets, SYMBOLS_IN %0d and SYMBOLS_DROPPED %0d",
                     symbols_sent, data, dropped[15:0]));
    if (dropped[15:0] != early_dropped[15:0])
      fail($sformatf("SYMBOLS_DROPPED rose from %0d to %0d after the flushes closed",
                     early_dropped[15:0], dropped[15:0]));
  endtask

  task automatic run_test(input string name);
    case (name)
      "workload": begin
        watchdog_us = 800.0;
        run_workload();
      end
      "modcod": begin
        watchdog_us = 2000.0;
        run_modcod();
      end
      "normal": begin
        watchdog_us = 2000.0;
        run_normal();
      end
      "stop_restart": begin
        watchdog_us = 800.0;
        run_stop_restart();
      end
      "stalls": begin
        watchdog_us = 1200.0;
        run_stalls();
      end
      "overflow": begin
        watchdog_us = 800.0;
        run_overflow();
      end
      "counters": begin
        watchdog_us = 4000.0;
        run_counters();
      end
      "settings": begin
        watchdog_us = 2000.0;
        run_settings();
      end
      "resets": begin
        watchdog_us = 2000.0;
        run_resets();
      end
      "reset_sweep": begin
        watchdog_us = 2000.0;
        run_reset_sweep();
      end
      default: begin
        fail({"unknown run ", name});
      end
    endcase
    if (strict_frames_left() > 0)
      fail($sformatf("%0d expected frames never left", strict_frames_left()));
    $display("frames: %0d out, %0d matched, %0d erased, %0d abandoned, %0d lost, %0d unchecked",
             frames_out, frames_matched, frames_erased, frames_abandoned, frames_dropped,
             frames_unchecked);
  endtask
