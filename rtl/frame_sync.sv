// Frame synchronizer

module frame_sync
  import demod_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       in_valid,
  output logic       in_ready,
  input  logic [9:0] in_i,
  input  logic [9:0] in_q,
  input  logic       in_gap,
  input  logic       in_restart,
  input  logic       quiesce,
  input  settings_t  settings,
  output logic       out_valid,
  output logic       out_first,
  output logic       out_last,
  output logic       out_abort,
  output logic [1:0] out_kind,
  output logic [9:0] out_i,
  output logic [9:0] out_q,
  output logic [1:0] out_scr,
  output logic       out_hbit,
  output frame_tag_t out_tag,
  output logic       locked,
  output logic       ev_frame,
  output logic       ev_abort,
  output logic       ev_symbol,
  output logic       idle
);

  // Fixed lag of the delay line, and hits ignored after a decode starts.
  // The decode takes at most about 230 cycles, which the holdoff (256 cycles
  // or more) and the lag (270 cycles or more after the hit) both cover.
  localparam logic [15:0] DELAY   = 16'd224;
  localparam logic [7:0]  HOLDOFF = 8'd128;

  // Words skipped after a clear or reset, so that the first header window
  // checked starts at the first word taken. An earlier hit would point its
  // header at a word in header_ram from before the clear.
  localparam logic [7:0]  CLEAR_HOLDOFF = 8'd89;

  // Start of frame and PLSC scrambling bits, first sent in the MSB
  // (ETSI EN 302 307-1, sections 5.5.2.1 and 5.5.2.4)
  localparam logic [31:0] SOF = {26'h18D2E82, 6'd0};
  localparam logic [63:0] PLSC_SCRAMBLE = 64'h719D83C953422DFA;

  // Slots per frame (0 for reserved MODCOD values)
  function automatic logic [8:0] slot_count(input logic [4:0] modcod, input logic short_frame);
    if (modcod == 5'd0) begin
      return 9'd36;
    end else if (modcod <= 5'd11) begin
      return short_frame ? 9'd90 : 9'd360;
    end else if (modcod <= 5'd17) begin
      return short_frame ? 9'd60 : 9'd240;
    end else if (modcod <= 5'd23) begin
      return short_frame ? 9'd45 : 9'd180;
    end else if (modcod <= 5'd28) begin
      return short_frame ? 9'd36 : 9'd144;
    end
    return 9'd0;
  endfunction

  // Symbols after the header: slots of 90 and pilot blocks of 36
  function automatic logic [15:0] payload_length(input logic [4:0] modcod, input logic short_frame,
                                                 input logic pilots);
    logic use_pilots;
    use_pilots = pilots && modcod != 5'd0;
    case (slot_count(modcod, short_frame))
      9'd360:  return use_pilots ? 16'd33192 : 16'd32400;
      9'd240:  return use_pilots ? 16'd22104 : 16'd21600;
      9'd180:  return use_pilots ? 16'd16596 : 16'd16200;
      9'd144:  return use_pilots ? 16'd13248 : 16'd12960;
      9'd90:   return use_pilots ? 16'd8280 : 16'd8100;
      9'd60:   return use_pilots ? 16'd5508 : 16'd5400;
      9'd45:   return use_pilots ? 16'd4122 : 16'd4050;
      9'd36:   return use_pilots ? 16'd3312 : 16'd3240;
      default: return 16'd0;
    endcase
  endfunction

  // Take input at most every second cycle
  logic pop;
  logic popped;
  logic restart_seen;
  logic quiesce_seen;
  logic restart_event;
  logic quiesce_event;

  assign in_ready      = ~quiesce & ~in_restart & ~popped;
  assign pop           = in_valid & in_ready;
  assign restart_event = in_restart & ~restart_seen;
  assign quiesce_event = quiesce & ~quiesce_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      popped       <= 1'b0;
      restart_seen <= 1'b0;
      quiesce_seen <= 1'b0;
    end else begin
      popped       <= pop;
      restart_seen <= in_restart;
      quiesce_seen <= quiesce;
    end
  end

  // Register the taken word and number it. The count steps a cycle after the
  // pop to keep the input ports off the incrementer, which the two-cycle
  // spacing of pops allows.
  logic        take_valid;
  logic        take_gap;
  logic        take_event;
  logic        take_marker;
  logic [9:0]  take_i;
  logic [9:0]  take_q;
  logic [15:0] take_index;
  logic [15:0] next_index;
  logic        clear;
  logic        abort_marker;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_valid  <= 1'b0;
      take_gap    <= 1'b0;
      take_event  <= 1'b0;
      take_marker <= 1'b0;
      next_index  <= '0;
    end else begin
      take_valid <= pop;
      take_gap   <= pop & in_gap;
      take_event <= restart_event | quiesce_event;

      // A restart while quiesce is 1 sends no marker of its own. No word has
      // been taken since the quiesce marker, and a restart in the same cycle
      // as the quiesce edge shares that marker.
      take_marker <= quiesce_event | (restart_event & ~quiesce);

      if (take_valid) begin
        next_index <= next_index + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      take_i     <= in_i;
      take_q     <= in_q;
      take_index <= next_index;
    end
  end

  // A gap word is kept as the first symbol of a new search
  assign clear = take_event | (take_valid & take_gap);

  // Mark every abort downstream, with or without a frame in flight here,
  // because later units still hold loop states and the tail of a frame
  assign abort_marker = take_marker | (take_valid & take_gap);

  // Quantize to six bits and pair with the previous symbol
  logic [5:0]        last_i;
  logic [5:0]        last_q;
  logic              quant_valid;
  logic signed [5:0] quant_i;
  logic signed [5:0] quant_q;
  logic signed [5:0] quant_prev_i;
  logic signed [5:0] quant_prev_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_i      <= '0;
      last_q      <= '0;
      quant_valid <= 1'b0;
    end else begin
      quant_valid <= take_valid;
      if (take_valid) begin
        last_i <= take_i[9:4];
        last_q <= take_q[9:4];
      end else if (clear) begin
        last_i <= '0;
        last_q <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_valid) begin
      quant_i      <= take_i[9:4];
      quant_q      <= take_q[9:4];
      quant_prev_i <= clear ? 6'd0 : last_i;
      quant_prev_q <= clear ? 6'd0 : last_q;
    end
  end

  // Multiply for Im(r_k conj(r_k-1))
  logic               product_valid;
  logic signed [11:0] product_a;
  logic signed [11:0] product_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= quant_valid & ~clear;
    end
  end

  always_ff @(posedge clk) begin
    if (quant_valid) begin
      product_a <= quant_q * quant_prev_i;
      product_b <= quant_i * quant_prev_q;
    end
  end

  // Round, limit to +-3 and shift into the history
  logic signed [12:0] difference;
  logic signed [6:0]  scaled;
  logic signed [2:0]  soft_value;
  logic signed [2:0]  history [1:89];
  logic               history_valid;

  assign difference = 13'(product_a) - 13'(product_b);
  assign scaled     = 7'((difference + 13'sd32) >>> 6);

  always_comb begin
    if (scaled > 7'sd3) begin
      soft_value = 3'sd3;
    end else if (scaled < -7'sd3) begin
      soft_value = -3'sd3;
    end else begin
      soft_value = 3'(scaled);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_valid <= 1'b0;
      for (int k = 1; k <= 89; k++) begin
        history[k] <= '0;
      end
    end else if (clear) begin
      history_valid <= 1'b0;
      for (int k = 1; k <= 89; k++) begin
        history[k] <= '0;
      end
    end else begin
      history_valid <= product_valid;
      if (product_valid) begin
        for (int k = 1; k < 89; k++) begin
          history[k] <= history[k + 1];
        end
        history[89] <= soft_value;
      end
    end
  end

  // Correlate in eight partial sums: four over the SOF, four over the PLSC pairs
  function automatic logic [2:0] sof_group(input int k);
    return (k <= 7) ? 3'd0 : 3'((k - 2) / 6);
  endfunction

  logic signed [6:0] partial_next [8];
  logic signed [6:0] partial [8];
  logic              partial_valid;

  always_comb begin
    for (int group = 0; group < 8; group++) begin
      partial_next[group] = '0;
    end
    for (int k = 1; k <= 25; k++) begin
      if (SOF[31 - k] ^ SOF[32 - k] ^ ~k[0]) begin
        partial_next[sof_group(k)] = partial_next[sof_group(k)] - 7'(history[k]);
      end else begin
        partial_next[sof_group(k)] = partial_next[sof_group(k)] + 7'(history[k]);
      end
    end
    for (int pair = 0; pair < 32; pair++) begin
      if (PLSC_SCRAMBLE[63 - 2 * pair] ^ PLSC_SCRAMBLE[62 - 2 * pair]) begin
        partial_next[4 + pair / 8] = partial_next[4 + pair / 8] - 7'(history[27 + 2 * pair]);
      end else begin
        partial_next[4 + pair / 8] = partial_next[4 + pair / 8] + 7'(history[27 + 2 * pair]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= history_valid & ~clear;
    end
  end

  always_ff @(posedge clk) begin
    if (history_valid) begin
      for (int group = 0; group < 8; group++) begin
        partial[group] <= partial_next[group];
      end
    end
  end

  // Add the partial sums
  logic signed [8:0] sof_sum;
  logic signed [8:0] plsc_sum;
  logic              sum_valid;
  logic [15:0]       sum_index;

  // Number the word in this stage. The pipeline loses no word except on a
  // clear, after which the next word to arrive is the one counted next.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_index <= '0;
    end else begin
      sum_valid <= partial_valid & ~clear;
      if (clear) begin
        sum_index <= next_index;
      end else if (sum_valid) begin
        sum_index <= sum_index + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (partial_valid) begin
      sof_sum  <= 9'(partial[0]) + 9'(partial[1]) + 9'(partial[2]) + 9'(partial[3]);
      plsc_sum  <= 9'(partial[4]) + 9'(partial[5]) + 9'(partial[6]) + 9'(partial[7]);
    end
  end

  // Compare the metric with the threshold, held in a local register to keep
  // the control register path short
  logic [11:0]        threshold;
  logic signed [12:0] metric;
  logic               hit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold <= '0;
    end else begin
      threshold <= settings.sync_threshold;
    end
  end

  assign metric = 13'(sof_sum) + (plsc_sum[8] ? -13'(plsc_sum) : 13'(plsc_sum));
  assign hit    = metric >= $signed({1'b0, threshold});

  // Search, or check the next header where it is expected
  logic        decode_start;
  logic        decode_pilots;
  logic [15:0] header_start;
  logic [15:0] header_end;
  logic [7:0]  holdoff;
  logic [15:0] expect_index;
  logic        start_now;
  logic        decode_done;
  logic [4:0]  decode_word;
  logic        decode_short;
  logic [4:0]  decode_modcod;
  logic        decode_busy;

  always_comb begin
    start_now = 1'b0;
    if (sum_valid && !clear && holdoff == 8'd0) begin
      if (locked) begin
        start_now = sum_index == expect_index && hit;
      end else begin
        start_now = hit;
      end
    end
  end

  assign decode_modcod = {decode_word[0], decode_word[1], decode_word[2], decode_word[3], decode_word[4]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decode_start  <= 1'b0;
      decode_pilots <= 1'b0;
      header_start  <= '0;
      header_end    <= '0;
      holdoff       <= CLEAR_HOLDOFF;
      locked        <= 1'b0;
      expect_index  <= '0;
    end else if (clear) begin
      decode_start <= 1'b0;
      holdoff      <= CLEAR_HOLDOFF;
      locked       <= 1'b0;
    end else begin
      decode_start <= start_now;
      if (sum_valid) begin
        if (holdoff != 8'd0) begin
          holdoff <= holdoff - 8'd1;
        end else if (locked && sum_index == expect_index && !hit) begin
          locked <= 1'b0;
        end
      end
      if (start_now) begin
        holdoff       <= HOLDOFF;
        decode_pilots <= plsc_sum[8];
        header_start  <= sum_index - 16'd89;
        header_end    <= sum_index;
      end
      if (decode_done) begin
        if (decode_modcod >= 5'd29) begin
          locked <= 1'b0;
        end else begin
          locked       <= 1'b1;
          expect_index <= header_end + 16'd90 + payload_length(decode_modcod, decode_short, decode_pilots);
        end
      end
    end
  end

  // Read the stored header, one symbol in every cycle the emission leaves free
  logic        reading;
  logic [6:0]  read_count;
  logic        read_issue;
  logic        read1_decode;
  logic [6:0]  read1_count;
  logic        read2_decode;
  logic [6:0]  read2_count;
  logic        emit_read;
  logic [7:0]  emit_address;
  logic        ram_read;
  logic [7:0]  ram_read_address;
  logic [31:0] ram_data;
  logic [19:0] ram_q;

  assign read_issue       = reading & ~take_valid;
  assign ram_read         = emit_read | read_issue;
  assign ram_read_address = take_valid ? emit_address : 8'(header_start[7:0] + 8'(read_count));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading      <= 1'b0;
      read_count   <= '0;
      read1_decode <= 1'b0;
      read2_decode <= 1'b0;
    end else if (clear) begin
      reading      <= 1'b0;
      read1_decode <= 1'b0;
      read2_decode <= 1'b0;
    end else begin
      read1_decode <= read_issue;
      read2_decode <= read1_decode;
      if (decode_start) begin
        reading    <= 1'b1;
        read_count <= '0;
      end else if (read_issue) begin
        read_count <= read_count + 7'd1;
        if (read_count == 7'd89) begin
          reading <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    read1_count <= read_count;
    read2_count <= read1_count;
  end

  // Capture the read port straight into a flop
  always_ff @(posedge clk) begin
    ram_q <= ram_data[19:0];
  end

  sram_2p_256x32 header_ram (
    .wr_clk  (clk),
    .wr_en   (take_valid),
    .wr_addr (take_index[7:0]),
    .wr_data ({12'd0, take_i, take_q}),
    .rd_clk  (clk),
    .rd_en   (ram_read),
    .rd_addr (ram_read_address),
    .rd_data (ram_data)
  );

  plsc_decoder u_plsc_decoder (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (clear),
    .start        (decode_start),
    .pilots       (decode_pilots),
    .sample_valid (read2_decode),
    .sample_index (read2_count),
    .sample_i     (ram_q[19:10]),
    .sample_q     (ram_q[9:0]),
    .busy         (decode_busy),
    .done         (decode_done),
    .word         (decode_word),
    .short_frame  (decode_short)
  );

  // Hold the decoded frame until the delay line reaches its header. The
  // settings are sampled into it at the hit, which is safe because the frame
  // is released long before the next header can be decoded.
  logic        pending;
  logic [15:0] pending_release;
  logic [4:0]  pending_word;
  frame_tag_t  pending_tag;
  logic [17:0] pending_x0;
  logic [17:0] pending_x1;
  logic        emit_start;
  logic        active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending       <= 1'b0;
      pending_release <= '0;
      pending_word  <= '0;
      pending_tag   <= '0;
      pending_x0    <= '0;
      pending_x1    <= '0;
    end else if (clear) begin
      pending <= 1'b0;
    end else begin
      if (start_now) begin
        pending_tag.eq_mu     <= settings.eq_mu;
        pending_tag.eq_freeze <= settings.eq_freeze;
        pending_tag.loop_kp   <= settings.loop_kp;
        pending_tag.loop_ki   <= settings.loop_ki;
        pending_x0            <= settings.scramble_x0;
        pending_x1            <= settings.scramble_x1;
      end
      if (decode_done && decode_modcod < 5'd29) begin
        pending                 <= 1'b1;
        pending_release         <= header_start + DELAY;
        pending_word            <= decode_word;
        pending_tag.modcod      <= decode_modcod;
        pending_tag.short_frame <= decode_short;
        pending_tag.pilots      <= decode_pilots;
        pending_tag.dummy       <= decode_modcod == 5'd0;
      end else if (emit_start) begin
        pending <= 1'b0;
      end
    end
  end

  // Emit the symbol leaving the delay line
  logic        emit_header;
  logic        emit_payload;
  logic [6:0]  position;
  logic        in_pilot;
  logic [5:0]  pilot_count;
  logic [6:0]  slot_position;
  logic [8:0]  slots_done;
  logic [8:0]  slots;
  frame_tag_t  frame_tag;
  logic [4:0]  frame_word;
  logic [1:0]  rotation;
  logic [5:0]  header_offset;
  logic        header_bit;
  logic        frame_cut;

  assign emit_address  = take_index[7:0] - DELAY[7:0];
  assign emit_start    = take_valid & ~clear & ~active & pending & (pending_release == take_index);
  assign emit_header   = take_valid & ~clear & active & (position < 7'd90);
  assign emit_payload  = take_valid & ~clear & active & (position == 7'd90);
  assign emit_read     = emit_start | emit_header | emit_payload;
  assign frame_cut     = clear & active;
  assign header_offset = 6'(position - 7'd26);

  always_comb begin
    if (position < 7'd26) begin
      header_bit = SOF[5'd31 - 5'(position)];
    end else begin
      header_bit = ^(frame_word & header_offset[5:1]) ^ frame_tag.short_frame
                   ^ (header_offset[0] & frame_tag.pilots) ^ PLSC_SCRAMBLE[6'd63 - header_offset];
    end
  end

  pl_scrambler u_pl_scrambler (
    .clk      (clk),
    .rst_n    (rst_n),
    .load     (emit_start),
    .advance  (emit_payload),
    .x0       (pending_x0),
    .x1       (pending_x1),
    .rotation (rotation)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active        <= 1'b0;
      position      <= '0;
      in_pilot      <= 1'b0;
      pilot_count   <= '0;
      slot_position <= '0;
      slots_done    <= '0;
      slots         <= '0;
      frame_tag     <= '0;
      frame_word    <= '0;
    end else if (clear) begin
      active <= 1'b0;
    end else if (emit_start) begin
      active        <= 1'b1;
      position      <= 7'd1;
      in_pilot      <= 1'b0;
      pilot_count   <= '0;
      slot_position <= '0;
      slots_done    <= '0;
      slots         <= slot_count(pending_tag.modcod, pending_tag.short_frame);
      frame_tag     <= pending_tag;
      frame_word    <= pending_word;
    end else if (emit_header) begin
      position <= position + 7'd1;
      if (position == 7'd89 && frame_tag.dummy) begin
        active <= 1'b0;
      end
    end else if (emit_payload) begin
      if (in_pilot) begin
        pilot_count <= pilot_count + 6'd1;
        if (pilot_count == 6'd35) begin
          in_pilot    <= 1'b0;
          pilot_count <= '0;
        end
      end else begin
        slot_position <= slot_position + 7'd1;
        if (slot_position == 7'd89) begin
          slot_position <= '0;
          slots_done    <= slots_done + 9'd1;
          if (slots_done + 9'd1 == slots) begin
            active <= 1'b0;
          end else if (frame_tag.pilots && slots_done[3:0] == 4'hF) begin
            in_pilot <= 1'b1;
          end
        end
      end
    end
  end

  // Carry the symbol's sideband alongside the read
  logic       emit1_valid;
  logic       emit1_abort;
  logic       emit1_first;
  logic       emit1_last;
  logic [1:0] emit1_kind;
  logic [1:0] emit1_scr;
  logic       emit1_hbit;
  logic       emit2_valid;
  logic       emit2_abort;
  logic       emit2_first;
  logic       emit2_last;
  logic [1:0] emit2_kind;
  logic [1:0] emit2_scr;
  logic       emit2_hbit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emit1_valid <= 1'b0;
      emit1_abort <= 1'b0;
      emit2_valid <= 1'b0;
      emit2_abort <= 1'b0;
    end else begin
      emit1_valid <= emit_read;
      emit1_abort <= abort_marker;
      emit2_valid <= emit1_valid;
      emit2_abort <= emit1_abort;
    end
  end

  always_ff @(posedge clk) begin
    emit1_first <= emit_start;
    emit1_last  <= (emit_header & position == 7'd89 & frame_tag.dummy)
                   | (emit_payload & ~in_pilot & slot_position == 7'd89 & slots_done + 9'd1 == slots);
    emit1_kind  <= emit_payload ? (in_pilot ? KIND_PILOT : KIND_DATA) : KIND_HEADER;
    emit1_scr   <= emit_payload ? rotation : 2'd0;
    emit1_hbit  <= emit_start ? SOF[31] : (emit_header & header_bit);
    emit2_first <= emit1_first;
    emit2_last  <= emit1_last;
    emit2_kind  <= emit1_kind;
    emit2_scr   <= emit1_scr;
    emit2_hbit  <= emit1_hbit;
  end

  // Drive the outputs from registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_abort <= 1'b0;
      out_first <= 1'b0;
      out_last  <= 1'b0;
      out_kind  <= KIND_HEADER;
      out_i     <= '0;
      out_q     <= '0;
      out_scr   <= '0;
      out_hbit  <= 1'b0;
      out_tag   <= '0;
    end else begin
      out_valid <= emit2_valid;
      out_abort <= emit2_abort;
      out_first <= emit2_valid & emit2_first;
      out_last  <= emit2_valid & emit2_last;
      if (emit2_valid) begin
        out_kind <= emit2_kind;
        out_i    <= ram_q[19:10];
        out_q    <= ram_q[9:0];
        out_scr  <= emit2_scr;
        out_hbit <= emit2_hbit;
      end
      if (emit2_valid && emit2_first) begin
        out_tag <= frame_tag;
      end
    end
  end

  // Count events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_symbol <= 1'b0;
      ev_abort  <= 1'b0;
      ev_frame  <= 1'b0;
    end else begin
      ev_symbol <= pop;
      ev_abort  <= frame_cut;
      ev_frame  <= decode_done & ~clear & (decode_modcod < 5'd29);
    end
  end

  assign idle = ~(take_valid | take_event | quant_valid | product_valid | history_valid
                  | partial_valid | sum_valid | decode_start | reading | read1_decode
                  | read2_decode | decode_busy | pending | active | emit1_valid | emit2_valid
                  | emit1_abort | emit2_abort | out_valid | out_abort);

endmodule
