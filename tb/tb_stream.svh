// Output stream monitor and frame checker

  typedef struct {
    int frame;
    int reference;
    int line;
    int modcod;
    bit short_frame;
    bit pilots;
    int length;
    int open_tail;
    bit may_drop;
    bit header_cut;
  } expect_t;

  // A frame's last three symbols pass the equalizer's taps ahead of the reference tap together with
  // the first symbols of the next header. When a shortened feed closes with the case's dummy frame
  // instead, those three symbols are checked for their sideband only.
  localparam int EQUALIZER_LOOKAHEAD = 3;

  expect_t expected [$];
  logic [25:0] frame_words [$];
  int frame_length = 0;
  int frame_error_from = -1;
  bit frame_broken = 1'b0;

  event frame_started;
  int frames_out = 0;
  int frames_matched = 0;
  int frames_erased = 0;
  int frames_abandoned = 0;
  int frames_dropped = 0;
  int frames_unchecked = 0;
  longint words_out = 0;
  real last_tlast_time = 0.0;
  bit verbose_frames = 1'b1;
  int last_closed_frame = -1;
  int last_closed_reference = REF_NONE;

  // Event lines of the stop and restart run
  // A line holds the order that the event belongs to, 0 before the first order, and the clk_core edges
  // counted so far. Other runs leave event_order at -1 and print none.
  int event_order = -1;

  function automatic void report_event(input string kind, input string fields);
    if (event_order < 0) return;
    if (fields.len() > 0) fields = {" ", fields};
    $display("EVENT order=%0d cycle=%0d time_ns=%0.1f event=%s%s", event_order, core_cycles, $realtime,
             kind, fields);
  endfunction

  function automatic string reference_name(input int reference);
    case (reference)
      REF_CONT: return "expected_cont.hex";
      REF_FRESH: return "expected_fresh.hex";
      REF_LATE: return "expected_late.hex";
      default: return "none";
    endcase
  endfunction

  // Give the case frame on the stream and the words of it taken so far
  function automatic string output_position();
    if (frame_words.size() == 0) return "output_frame=none output_words=0";
    foreach (expected[k]) begin
      if (!expected[k].header_cut && sideband_matches(expected[k]))
        return $sformatf("output_frame=%0d output_words=%0d", expected[k].frame, frame_words.size());
    end
    return $sformatf("output_frame=unknown output_words=%0d", frame_words.size());
  endfunction

  // Queue the expected output of a frame that has started to enter
  function automatic void announce_frame(input int index);
    expect_t entry;
    if (!frame_is_sent(index)) return;
    entry.frame = index;
    entry.modcod = frames[index].modcod;
    entry.short_frame = frames[index].short_frame;
    entry.pilots = frames[index].pilots;
    entry.length = frames[index].data_symbols;
    entry.may_drop = 1'b0;
    entry.header_cut = 1'b0;
    entry.line = 0;
    entry.open_tail = (feed_closing && index == feed_last) ? EQUALIZER_LOOKAHEAD : 0;
    if (feed_reference == REF_CONT || feed_reference == REF_LATE) begin
      entry.reference = feed_reference;
      entry.line = frames[index].cont_line;
    end else if (feed_reference == REF_FRESH && feed_frames_announced == 0) begin
      entry.reference = REF_FRESH;
      entry.line = frames[index].fresh_line;
    end else begin
      entry.reference = REF_NONE;
    end
    feed_frames_announced++;
    expected.push_back(entry);
  endfunction

  // Let every frame still expected be erased or missing, after an abort
  task automatic expect_abort(input string cause);
    foreach (expected[k]) expected[k].may_drop = 1'b1;
    $display("%0t: %s, %0d expected frames may now be erased or lost", $realtime, cause,
             expected.size());
  endtask

  // After an input-side abort only the frames still near the input may be cut
  // A frame with pilots waits for the next header as its end anchor, so a frame that entered up to
  // 2,000 symbols before the cut may be cut as well.
  task automatic expect_input_abort(input string cause);
    int marked;
    marked = 0;
    foreach (expected[k]) begin
      if (frames[expected[k].frame].input_start + frames[expected[k].frame].length + 2000 >
          feed_index) begin
        expected[k].may_drop = 1'b1;
        marked++;
      end
    end
    $display("%0t: %s, %0d of %0d expected frames may now be erased or lost", $realtime, cause, marked,
             expected.size());
  endtask

  // Expect no output from frames whose first header symbols were dropped at the input
  // The core starts a new search at the first symbol it takes after a drop, so the first frame whose
  // header is taken whole starts from the reset state (expected_fresh.hex) and later ones are unchecked.
  function automatic void expect_input_drops(input int first_line, input int dropped);
    int whole;
    if (dropped == 0) return;
    whole = 0;
    foreach (expected[k]) begin
      if (frames[expected[k].frame].input_start < first_line + dropped) begin
        expected[k].header_cut = 1'b1;
      end else if (whole == 0) begin
        expected[k].reference = REF_FRESH;
        expected[k].line = frames[expected[k].frame].fresh_line;
        whole++;
      end else begin
        expected[k].reference = REF_NONE;
        whole++;
      end
    end
    feed_reference = REF_FRESH;
    feed_frames_announced = whole;
    $display("%0t: %0d symbols dropped from input line %0d, the next whole header restarts the search",
             $realtime, dropped, first_line);
  endfunction

  function automatic logic [25:0] reference_word(input expect_t entry, input int position);
    if (entry.reference == REF_CONT) return cont_words[entry.line + position][25:0];
    if (entry.reference == REF_LATE) return late_words[entry.line + position][25:0];
    return fresh_words[entry.line + position][25:0];
  endfunction

  // Compare the frame held in frame_words with one expected frame
  function automatic int first_difference(input expect_t entry, input int count);
    if (entry.reference == REF_NONE) return -1;
    for (int k = 0; k < count; k++) begin
      if (k >= entry.length - entry.open_tail) begin
        if (frame_words[k][25:16] !== reference_word(entry, k)[25:16]) return k;
      end else if (frame_words[k] !== reference_word(entry, k)) begin
        return k;
      end
    end
    return -1;
  endfunction

  function automatic bit sideband_matches(input expect_t entry);
    logic [8:0] user;
    user = frame_words[0][24:16];
    return user[5:1] == entry.modcod[4:0] && user[7] == entry.short_frame && user[6] == entry.pilots;
  endfunction

  // Match a finished or abandoned output frame against the queue
  function automatic void close_frame(input bit abandoned);
    expect_t entry;
    int checked;
    int difference;
    bit damaged;
    string label;

    damaged = abandoned || frame_error_from >= 0 || frame_broken;
    checked = frame_words.size();
    if (frame_error_from >= 0) checked = frame_error_from;
    frames_out++;
    if (frame_error_from >= 0) frames_erased++;
    if (abandoned) frames_abandoned++;

    while (expected.size() > 0) begin
      entry = expected[0];

      // A frame whose header was cut at the input must not leave
      if (entry.header_cut) begin
        void'(expected.pop_front());
        if (sideband_matches(entry) &&
            !(expected.size() > 0 && sideband_matches(expected[0]) &&
              first_difference(expected[0], checked) < 0)) begin
          fail($sformatf("frame %0d left the block although its first header symbol was dropped",
                         entry.frame));
          return;
        end
        frames_dropped++;
        $display("%0t: frame %0d not sent, its first header symbol was dropped", $realtime, entry.frame);
        report_event("lost", $sformatf("frame=%0d cause=header_cut", entry.frame));
        continue;
      end

      difference = -1;
      if (sideband_matches(entry)) difference = first_difference(entry, checked);
      if (sideband_matches(entry) && difference < 0) begin
        void'(expected.pop_front());
        last_closed_frame = entry.frame;
        last_closed_reference = entry.reference;
        label = $sformatf("frame %0d (MODCOD %0d", entry.frame, entry.modcod);
        if (entry.short_frame) label = {label, " short"};
        if (entry.pilots) label = {label, " pilots"};
        label = {label, ")"};
        if (damaged && !entry.may_drop) begin
          fail($sformatf("%s cut after %0d of %0d symbols with no abort caused", label, checked,
                         entry.length));
        end else if (entry.reference == REF_NONE) begin
          frames_unchecked++;
        end else if (!damaged) begin
          frames_matched++;
        end
        if (abandoned)
          report_event("cut", $sformatf("frame=%0d words=%0d erased_from=%s", entry.frame,
                                        frame_words.size(), erasure_start()));
        else if (frame_error_from >= 0)
          report_event("erased", $sformatf("frame=%0d words=%0d erased_from=%0d", entry.frame,
                                           frame_words.size(), frame_error_from));
        else if (frame_broken)
          report_event("broken", $sformatf("frame=%0d words=%0d", entry.frame, frame_words.size()));
        else if (entry.reference == REF_NONE)
          report_event("unchecked", $sformatf("frame=%0d words=%0d", entry.frame, frame_words.size()));
        else
          report_event("matched", $sformatf("frame=%0d words=%0d reference=%s", entry.frame, checked,
                                            reference_name(entry.reference)));
        if (verbose_frames) begin
          if (abandoned)
            $display("%0t: %s abandoned by the stream reset after %0d symbols", $realtime, label,
                     frame_words.size());
          else if (frame_error_from >= 0)
            $display("%0t: %s erased from symbol %0d, prefix matches", $realtime, label,
                     frame_error_from);
          else if (entry.reference == REF_NONE)
            $display("%0t: %s complete, data not checked", $realtime, label);
          else
            $display("%0t: %s matches the model, %0d symbols", $realtime, label, checked);
        end
        return;
      end
      if (entry.may_drop) begin
        void'(expected.pop_front());
        frames_dropped++;
        $display("%0t: frame %0d lost after an abort", $realtime, entry.frame);
        report_event("lost", $sformatf("frame=%0d cause=abort", entry.frame));
        continue;
      end
      if (!sideband_matches(entry)) begin
        fail($sformatf("output frame has tuser 0x%03h, expected frame %0d (MODCOD %0d, short %0d, pilots %0d)",
                       frame_words[0][24:16], entry.frame, entry.modcod, entry.short_frame,
                       entry.pilots));
      end else begin
        fail($sformatf("frame %0d symbol %0d of %0d: got %07h, model %07h", entry.frame, difference,
                       entry.length, frame_words[difference], reference_word(entry, difference)));
      end
      report_event("mismatch", $sformatf("frame=%0d words=%0d reference=%s", entry.frame,
                                         frame_words.size(), reference_name(entry.reference)));
      last_closed_frame = entry.frame;
      last_closed_reference = entry.reference;
      void'(expected.pop_front());
      return;
    end
    fail($sformatf("output frame with tuser 0x%03h and %0d symbols was not expected",
                   frame_words[0][24:16], frame_words.size()));
  endfunction

  function automatic string erasure_start();
    if (frame_error_from < 0) return "none";
    return $sformatf("%0d", frame_error_from);
  endfunction

  function automatic void reset_frame();
    frame_words.delete();
    frame_length = 0;
    frame_error_from = -1;
    frame_broken = 1'b0;
  endfunction

  // Check one word taken by the decoder
  function automatic void take_word(input logic [25:0] word);
    logic last;
    logic [8:0] user;
    logic [15:0] data;
    int position;

    last = word[25];
    user = word[24:16];
    data = word[15:0];
    position = frame_words.size();
    words_out++;

    if (position == 0) begin
      -> frame_started;
      if (user[0] !== 1'b1) begin
        fail($sformatf("symbol outside a frame: tuser 0x%03h tdata 0x%04h", user, data));
        return;
      end
      frame_length = data_symbols(int'(user[5:1]), user[7]);
      if (frame_length == 0) begin
        fail($sformatf("frame with MODCOD %0d sent", user[5:1]));
        return;
      end
    end else begin
      if (user[0] !== 1'b0)
        fail($sformatf("start of frame at symbol %0d of %0d", position, frame_length));
      if (user[7:1] !== frame_words[0][23:17])
        fail($sformatf("sideband changed at symbol %0d: 0x%03h after 0x%03h", position, user,
                       frame_words[0][24:16]));
    end

    if (frame_error_from >= 0 && user[8] !== 1'b1)
      fail($sformatf("error bit cleared at symbol %0d of an erased frame", position));
    if (user[8] === 1'b1 && frame_error_from < 0) begin
      report_event("erasure", output_position());
      frame_error_from = position;
    end
    if (user[8] === 1'b1 && data !== 16'h0000)
      fail($sformatf("erasure at symbol %0d carries data 0x%04h", position, data));

    frame_words.push_back(word);
    if (last === 1'b1) last_tlast_time = $realtime;
    if (last !== (position == frame_length - 1)) begin
      fail($sformatf("tlast %b at symbol %0d of a %0d-symbol frame", last, position, frame_length));
      if (last === 1'b1) begin
        frame_broken = 1'b1;
        close_frame(1'b0);
        reset_frame();
      end
      return;
    end
    if (position == frame_length - 1) begin
      close_frame(1'b0);
      reset_frame();
    end
  endfunction

  // Take the word seen after the previous edge, then look at the next one
  bit axis_take_seen = 1'b0;
  logic [25:0] axis_word_seen;

  always @(posedge clk_fec) begin
    if (axis_take_seen) take_word(axis_word_seen);
    axis_take_seen = 1'b0;
    #(MONITOR_DELAY);
    axis_take_seen = m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1 && rst_fec_n === 1'b1;
    axis_word_seen = {m_axis_tlast, m_axis_tuser, m_axis_tdata};
  end

  // A stream reset abandons the frame in flight on both sides
  // Every frame that starts on the stream must end at its full length, so a run fails on an abandoned
  // frame unless cutting frames with rst_fec_n is what it tests.
  bit stream_cut_expected = 1'b0;

  always @(negedge rst_fec_n) begin
    axis_take_seen = 1'b0;
    if (setup_done && frame_words.size() > 0) begin
      if (!stream_cut_expected)
        fail($sformatf("rst_fec_n cut a frame on the stream after %0d of %0d words", frame_words.size(),
                       frame_length));
      close_frame(1'b1);
      reset_frame();
    end
  end

  function automatic bit frame_open();
    return frame_words.size() > 0;
  endfunction

  function automatic int strict_frames_left();
    int count;
    count = 0;
    foreach (expected[k]) if (!expected[k].may_drop && !expected[k].header_cut) count++;
    return count;
  endfunction

  // Wait until every expected frame has left, or fail after a time-out
  task automatic wait_output_done(input real timeout_us);
    real limit;
    limit = $realtime + timeout_us * 1000.0;
    while ((strict_frames_left() > 0 || frame_open()) && $realtime < limit) wait_ns(10.0);
    if (strict_frames_left() > 0 || frame_open())
      fail($sformatf("%0d frames still expected and %0d symbols of an open frame after %0.1f us",
                     strict_frames_left(), frame_words.size(), timeout_us));
  endtask

  // Forget the frames that were sent in but are not waited for
  task automatic discard_expected();
    frames_unchecked += expected.size();
    expected.delete();
  endtask

  // Drop the expectations that an abort left behind
  task automatic clear_expected();
    foreach (expected[k]) begin
      if (!expected[k].may_drop && !expected[k].header_cut) begin
        fail($sformatf("frame %0d never left the block", expected[k].frame));
      end else begin
        frames_dropped++;
        if (expected[k].header_cut)
          report_event("lost", $sformatf("frame=%0d cause=header_cut", expected[k].frame));
        else
          report_event("lost", $sformatf("frame=%0d cause=abort", expected[k].frame));
      end
    end
    expected.delete();
  endtask

  // Wait until the given number of frames has closed and the next one has sent some symbols
  task automatic wait_frame_progress(input int closed, input int open_words, input real timeout_us);
    real limit;
    limit = $realtime + timeout_us * 1000.0;
    while (!(frames_out >= closed && frame_words.size() >= open_words) && $realtime < limit)
      wait_ns(20.0);
    if ($realtime >= limit)
      fail($sformatf("output did not reach frame %0d symbol %0d within %0.1f us", closed, open_words,
                     timeout_us));
  endtask
