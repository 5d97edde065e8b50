// Case files and symbol input

  localparam int INPUT_DEPTH = 1 << 17;
  localparam int OUTPUT_DEPTH = 1 << 17;
  localparam logic [20:0] INPUT_END = 21'h10_0000;
  localparam logic [26:0] OUTPUT_END = 27'h400_0000;

  localparam int REF_NONE = 0;
  localparam int REF_CONT = 1;
  localparam int REF_FRESH = 2;
  localparam int REF_LATE = 3;

  typedef struct {
    int input_start;
    int length;
    int modcod;
    bit short_frame;
    bit pilots;
    bit dummy;
    int data_symbols;
    int cont_line;
    int fresh_line;
  } frame_info_t;

  typedef struct {
    int when;
    logic [11:0] address;
    logic [31:0] data;
  } register_write_t;

  logic [20:0] input_words [INPUT_DEPTH];
  logic [26:0] cont_words [OUTPUT_DEPTH];
  logic [26:0] fresh_words [OUTPUT_DEPTH];
  logic [26:0] late_words [OUTPUT_DEPTH];
  frame_info_t frames [$];
  register_write_t case_registers [$];
  string case_name = "";
  int input_count = 0;
  int cont_count = 0;
  int fresh_count = 0;

  // Frame length in data symbols
  function automatic int data_symbols(input int modcod, input bit short_frame);
    int slots;
    if (modcod >= 1 && modcod <= 11) slots = short_frame ? 90 : 360;
    else if (modcod >= 12 && modcod <= 17) slots = short_frame ? 60 : 240;
    else if (modcod >= 18 && modcod <= 23) slots = short_frame ? 45 : 180;
    else if (modcod >= 24 && modcod <= 28) slots = short_frame ? 36 : 144;
    else slots = 0;
    return slots * 90;
  endfunction

  function automatic bit frame_is_sent(input int index);
    return !frames[index].dummy && frames[index].modcod >= 1 && frames[index].modcod <= 28;
  endfunction

  // Load one case from tests/cases
  task automatic load_case(input string name);
    string folder;
    string line;
    int file;
    int fields;
    frame_info_t info;
    int number;
    int when;
    int short_flag;
    int pilot_flag;
    int dummy_flag;
    logic [31:0] address;
    logic [31:0] data;

    folder = {"tests/cases/", name};
    case_name = name;

    // Fill with end markers, then read the words
    for (int k = 0; k < INPUT_DEPTH; k++) input_words[k] = INPUT_END;
    for (int k = 0; k < OUTPUT_DEPTH; k++) begin
      cont_words[k] = OUTPUT_END;
      fresh_words[k] = OUTPUT_END;
      late_words[k] = OUTPUT_END;
    end
    $readmemh({folder, "/input.hex"}, input_words);
    $readmemh({folder, "/expected_cont.hex"}, cont_words);
    $readmemh({folder, "/expected_fresh.hex"}, fresh_words);
    if (name == "settings_switch") $readmemh({folder, "/expected_late.hex"}, late_words);
    input_count = 0;
    while (input_count < INPUT_DEPTH && input_words[input_count] != INPUT_END) input_count++;
    cont_count = 0;
    while (cont_count < OUTPUT_DEPTH && cont_words[cont_count] != OUTPUT_END) cont_count++;
    fresh_count = 0;
    while (fresh_count < OUTPUT_DEPTH && fresh_words[fresh_count] != OUTPUT_END) fresh_count++;

    // Read the frame index
    frames.delete();
    file = $fopen({folder, "/frames.txt"}, "r");
    if (file == 0) begin
      fail({"cannot open ", folder, "/frames.txt"});
      finish_bench();
    end
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n") continue;
      fields = $sscanf(line, "%d %d %d %d %d %d %d %d %d %d", number, info.input_start, info.length,
                       info.modcod, short_flag, pilot_flag, dummy_flag, info.data_symbols,
                       info.cont_line, info.fresh_line);
      if (fields != 10 || number != frames.size()) begin
        fail($sformatf("%s/frames.txt: unreadable line '%s'", folder, line));
        continue;
      end
      info.short_frame = short_flag != 0;
      info.pilots = pilot_flag != 0;
      info.dummy = dummy_flag != 0;
      frames.push_back(info);
    end
    $fclose(file);

    // Read the register settings
    case_registers.delete();
    file = $fopen({folder, "/regs.txt"}, "r");
    if (file == 0) begin
      fail({"cannot open ", folder, "/regs.txt"});
    end else begin
      while (!$feof(file)) begin
        line = "";
        void'($fgets(line, file));
        if (line.len() == 0 || line[0] == "#" || line[0] == "\n") continue;
        if ($sscanf(line, "%d %h %h", when, address, data) != 3) begin
          fail($sformatf("%s/regs.txt: unreadable line '%s'", folder, line));
          continue;
        end
        case_registers.push_back('{when, address[11:0], data});
      end
      $fclose(file);
    end

    // Check the index against the words
    if (input_count == 0 || cont_count == 0 || frames.size() == 0) begin
      fail($sformatf("case %s is empty: %0d input words, %0d output words, %0d frames",
                     name, input_count, cont_count, frames.size()));
      finish_bench();
    end
    foreach (frames[f]) begin
      if (frame_is_sent(f) &&
          frames[f].data_symbols != data_symbols(frames[f].modcod, frames[f].short_frame))
        fail($sformatf("case %s frame %0d: %0d data symbols listed, MODCOD %0d gives %0d", name, f,
                       frames[f].data_symbols, frames[f].modcod,
                       data_symbols(frames[f].modcod, frames[f].short_frame)));
    end
    $display("case %s: %0d input symbols, %0d frames, %0d output symbols", name, input_count,
             frames.size(), cont_count);
  endtask

  // Symbol input driver
  bit feed_active = 1'b0;
  int feed_index = 0;
  int feed_stop = 0;
  int feed_frame = 0;
  int feed_interval_ps = 0;
  int feed_credit_ps = 0;
  int feed_burst = 0;
  int feed_reference = REF_CONT;
  int feed_frames_announced = 0;
  int symbols_sent = 0;
  int feed_last_sent = -1;
  bit feed_closing = 1'b0;
  int feed_last = 0;
  int adc_period_ps;

  always @(posedge clk_adc) begin
    bit send;
    #(DRIVE_DELAY);
    send = 1'b0;
    if (feed_active && feed_index < feed_stop) begin
      if (feed_burst > 0) begin
        send = 1'b1;
        feed_burst--;
      end else begin
        feed_credit_ps += adc_period_ps;
        if (feed_credit_ps >= feed_interval_ps) begin
          send = 1'b1;
          feed_credit_ps -= feed_interval_ps;
        end
      end
    end
    if (send) begin
      while (feed_frame < frames.size() && frames[feed_frame].input_start <= feed_index) begin
        announce_frame(feed_frame);
        feed_frame++;
      end
      in_valid = 1'b1;
      in_i = input_words[feed_index][19:10];
      in_q = input_words[feed_index][9:0];
      feed_last_sent = feed_index;
      feed_index++;
      symbols_sent++;
      if (feed_index >= feed_stop && feed_closing) begin
        feed_closing = 1'b0;
        feed_index = frames[frames.size() - 1].input_start;
        feed_stop = input_count;
        feed_frame = frames.size();
      end
      if (feed_index >= feed_stop) feed_active = 1'b0;
    end else begin
      // Drive noise while idle so that data taken without in_valid shows up
      in_valid = 1'b0;
      in_i = 10'($urandom);
      in_q = 10'($urandom);
    end
  end

  // Start sending frames first to last (inclusive) of the loaded case
  // rate_msps 0 runs at the core's capacity of one symbol every two clk_core cycles; burst symbols go
  // back to back first, to keep the input FIFO from running empty at that rate. The closing dummy frame
  // of the case follows the last frame, because the delay lines hold the end of a frame until more
  // symbols arrive.
  task automatic feed_start(input int first, input int last, input real rate_msps, input int burst,
                            input int reference);
    adc_period_ps = int'(adc_period * 1000.0);
    if (rate_msps == 0.0) feed_interval_ps = int'(2.0 * core_period * 1000.0);
    else feed_interval_ps = int'(1.0e6 / rate_msps);
    feed_credit_ps = feed_interval_ps;
    feed_burst = burst;
    feed_reference = reference;
    feed_frames_announced = 0;
    feed_frame = first;
    feed_index = frames[first].input_start;
    feed_stop = (last + 1 < frames.size()) ? frames[last + 1].input_start : input_count;
    feed_closing = last + 1 < frames.size() && frames[frames.size() - 1].dummy;
    feed_last = last;
    feed_active = 1'b1;
    $display("%0t: sending frames %0d to %0d of %s (symbols %0d to %0d)", $realtime, first, last,
             case_name, feed_index, feed_stop - 1);
  endtask

  // Send input symbols first to stop - 1 without announcing a frame, for runs that expect no output
  task automatic feed_symbols(input int first, input int stop, input real rate_msps);
    adc_period_ps = int'(adc_period * 1000.0);
    if (rate_msps == 0.0) feed_interval_ps = int'(2.0 * core_period * 1000.0);
    else feed_interval_ps = int'(1.0e6 / rate_msps);
    feed_credit_ps = feed_interval_ps;
    feed_burst = 0;
    feed_frame = frames.size();
    feed_index = first;
    feed_stop = stop;
    feed_closing = 1'b0;
    feed_active = 1'b1;
  endtask

  task automatic feed_halt();
    feed_active = 1'b0;
  endtask

  // Present one zero symbol from now until the next clk_adc edge has taken it
  task automatic single_symbol_now();
    in_valid = 1'b1;
    in_i = '0;
    in_q = '0;
    symbols_sent++;
  endtask

  // Give the case frame and symbol of the last symbol sent
  function automatic string input_position();
    foreach (frames[f]) begin
      if (feed_last_sent >= frames[f].input_start &&
          feed_last_sent < frames[f].input_start + frames[f].length)
        return $sformatf("input_frame=%0d input_symbol=%0d", f, feed_last_sent - frames[f].input_start);
    end
    return "input_frame=none input_symbol=none";
  endfunction

  // Send the whole case from its first line
  task automatic feed_case(input real rate_msps, input int reference);
    feed_start(0, frames.size() - 1, rate_msps, 8, reference);
  endtask

  task automatic feed_wait();
    wait (!feed_active);
  endtask

  // Wait until the input FIFO has passed on the last symbol sent
  task automatic feed_drain();
    feed_wait();
    wait_core(100);
  endtask
