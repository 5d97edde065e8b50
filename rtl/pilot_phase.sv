// Pilot-aided phase estimation

module pilot_phase
  import demod_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_last,
  input  logic        in_abort,
  input  logic [1:0]  in_kind,
  input  logic [7:0]  in_i,
  input  logic [7:0]  in_q,
  input  logic [1:0]  in_scr,
  input  logic        in_hbit,
  input  frame_tag_t  in_tag,

  output logic        out_valid,
  output logic        out_first,
  output logic        out_last,
  output logic        out_abort,
  output logic [7:0]  out_i,
  output logic [7:0]  out_q,
  output logic [11:0] out_phase,
  output frame_tag_t  out_tag,
  output logic        idle
);

  localparam int FRACTION_BITS = 24;
  localparam int ACCUMULATOR_BITS = 12 + FRACTION_BITS;
  localparam int COUNT_BITS = 15;
  localparam int DEPTH = 4;

  localparam logic [2:0] POST_IDLE   = 3'd0;
  localparam logic [2:0] POST_DELTA  = 3'd1;
  localparam logic [2:0] POST_SLOPE  = 3'd2;
  localparam logic [2:0] POST_SUM    = 3'd3;
  localparam logic [2:0] POST_OFFSET = 3'd4;
  localparam logic [2:0] POST_CLOSE  = 3'd5;
  localparam logic [2:0] POST_OPEN   = 3'd6;

  // Input stage

  logic              s1_valid;
  logic              s1_abort;
  logic              s1_first;
  logic              s1_last;
  logic [1:0]        s1_kind;
  logic signed [7:0] s1_i;
  logic signed [7:0] s1_q;
  logic              s1_hbit;
  frame_tag_t        s1_tag;

  logic [7:0] descrambled_i;
  logic [7:0] descrambled_q;

  // Negate with saturation, because -128 has no positive twin in 8 bits
  function automatic logic [7:0] negate(input logic [7:0] value);
    return (value == 8'h80) ? 8'h7F : (~value + 8'd1);
  endfunction

  // Multiply by j**-R
  always_comb begin
    case (in_scr)
      2'd1: begin
        descrambled_i = in_q;
        descrambled_q = negate(in_i);
      end
      2'd2: begin
        descrambled_i = negate(in_i);
        descrambled_q = negate(in_q);
      end
      2'd3: begin
        descrambled_i = negate(in_q);
        descrambled_q = in_i;
      end
      default: begin
        descrambled_i = in_i;
        descrambled_q = in_q;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_abort <= 1'b0;
    end else begin
      s1_valid <= in_valid;
      s1_abort <= in_abort;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      s1_first <= in_first;
      s1_last  <= in_last;
      s1_kind  <= in_kind;
      s1_i     <= descrambled_i;
      s1_q     <= descrambled_q;
      s1_hbit  <= in_hbit;
      s1_tag   <= in_tag;
    end
  end

  logic s1_data;
  logic s1_anchor;
  logic s1_header;

  assign s1_header = s1_valid && (s1_kind == KIND_HEADER);
  assign s1_anchor = s1_valid && (s1_kind == KIND_HEADER || s1_kind == KIND_PILOT);
  assign s1_data   = s1_valid && (s1_kind == KIND_DATA);

  // Estimator on a gated clock

  logic        estimator_clk;
  logic        estimator_enable;
  logic        estimator_end;
  logic        estimator_busy;
  logic        estimator_done;
  logic        estimator_header;
  logic [11:0] estimator_angle;
  logic        estimator_idle;

  // Run the estimator clock only for header and pilot blocks and their CORDIC
  assign estimator_enable = s1_anchor || estimator_busy || s1_abort;

  clock_gate u_estimator_gate (
    .clk         (clk),
    .enable      (estimator_enable),
    .test_enable (scan_en),
    .gated_clk   (estimator_clk)
  );

  phase_estimator u_estimator (
    .clk           (estimator_clk),
    .rst_n         (rst_n),
    .clear         (s1_abort),
    .symbol_valid  (s1_anchor),
    .symbol_header (s1_header),
    .symbol_first  (s1_first),
    .symbol_hbit   (s1_hbit),
    .symbol_i      (s1_i),
    .symbol_q      (s1_q),
    .symbol_end    (estimator_end),
    .busy          (estimator_busy),
    .done          (estimator_done),
    .done_header   (estimator_header),
    .angle         (estimator_angle),
    .idle          (estimator_idle)
  );

  // Frame and segment tracking

  logic                  frame_active;
  frame_tag_t            frame_tag;
  logic                  after_header;
  logic                  segment_open;
  logic [COUNT_BITS-1:0] segment_count;
  logic                  segment_first;
  logic                  segment_pilots;
  frame_tag_t            segment_tag;

  logic                  pending_valid;
  logic [COUNT_BITS-1:0] pending_count;
  logic                  pending_first;
  logic                  pending_last;
  frame_tag_t            pending_tag;

  logic                  data_accept;
  logic                  close_segment;
  logic                  close_last;
  logic [COUNT_BITS-1:0] count_next;
  logic                  first_next;
  logic                  pilots_next;
  frame_tag_t            tag_next;
  logic                  close_push;

  assign data_accept   = s1_data && frame_active;
  assign close_last    = data_accept && s1_last;
  assign close_segment = close_last || (s1_anchor && segment_open);

  assign count_next  = data_accept ? ((segment_open ? segment_count : '0) + 1'b1) : segment_count;
  assign first_next  = segment_open ? segment_first : after_header;
  assign pilots_next = segment_open ? segment_pilots : frame_tag.pilots;
  assign tag_next    = segment_open ? segment_tag : frame_tag;
  assign close_push  = close_segment && !pilots_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_active   <= 1'b0;
      frame_tag      <= '0;
      after_header   <= 1'b0;
      segment_open   <= 1'b0;
      segment_count  <= '0;
      segment_first  <= 1'b0;
      segment_pilots <= 1'b0;
      segment_tag    <= '0;
    end else if (s1_abort) begin
      frame_active   <= 1'b0;
      after_header   <= 1'b0;
      segment_open   <= 1'b0;
      segment_count  <= '0;
    end else if (s1_valid) begin
      if (s1_header && s1_first) begin
        frame_active <= 1'b1;
        frame_tag    <= s1_tag;
      end else if (s1_last) begin
        frame_active <= 1'b0;
      end
      if (s1_anchor) begin
        after_header <= s1_header;
      end
      if (close_segment) begin
        segment_open <= 1'b0;
      end else if (data_accept) begin
        segment_open <= 1'b1;
      end
      if (data_accept) begin
        segment_count  <= count_next;
        segment_first  <= first_next;
        segment_pilots <= pilots_next;
        segment_tag    <= tag_next;
      end
    end
  end

  // Keep the tag of the header under estimation
  // A dummy frame has no payload, so the next header can load frame_tag before
  // the dummy's estimate is ready. The estimate therefore takes its tag from here.
  frame_tag_t anchor_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      anchor_tag <= '0;
    end else if (s1_header && estimator_end) begin
      anchor_tag <= frame_tag;
    end
  end

  // Hold a closed pilot segment until its end anchor is known
  logic pending_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_count <= '0;
      pending_first <= 1'b0;
      pending_last  <= 1'b0;
      pending_tag   <= '0;
    end else if (s1_abort) begin
      pending_valid <= 1'b0;
    end else if (close_segment && pilots_next) begin
      pending_valid <= 1'b1;
      pending_count <= count_next;
      pending_first <= first_next;
      pending_last  <= close_last;
      pending_tag   <= tag_next;
    end else if (pending_take) begin
      pending_valid <= 1'b0;
    end
  end

  // Buffer writes, two symbols to a word

  logic [12:0] write_pointer;
  logic [15:0] pair_low;
  logic        write_enable;
  logic [10:0] write_word;
  logic [31:0] write_data;
  logic [11:0] committed_word;
  logic [3:0]  ram_write;
  logic [8:0]  ram_write_address;
  logic [31:0] ram_write_data;

  always_comb begin
    write_enable = 1'b0;
    write_word   = write_pointer[11:1];
    write_data   = {16'h0000, pair_low};
    if (data_accept) begin
      if (write_pointer[0]) begin
        write_enable = 1'b1;
        write_data   = {s1_q, s1_i, pair_low};
      end else if (s1_last) begin
        write_enable = 1'b1;
        write_data   = {16'h0000, s1_q, s1_i};
      end
    end else if (s1_anchor && segment_open && write_pointer[0]) begin
      write_enable = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer  <= '0;
      committed_word <= '0;
      ram_write      <= '0;
    end else if (s1_abort) begin
      write_pointer  <= '0;
      committed_word <= '0;
      ram_write      <= '0;
    end else begin
      // Segments start on an even symbol, so a closed odd segment leaves a gap
      if (data_accept) begin
        write_pointer <= write_pointer + ((!write_pointer[0] && s1_last) ? 13'd2 : 13'd1);
      end else if (s1_anchor && segment_open && write_pointer[0]) begin
        write_pointer <= write_pointer + 13'd1;
      end
      for (int ram = 0; ram < 4; ram++) begin
        ram_write[ram] <= write_enable && (write_word[10:9] == 2'(ram));
      end
      if (|ram_write) begin
        committed_word <= committed_word + 12'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (data_accept && !write_pointer[0]) begin
      pair_low <= {s1_q, s1_i};
    end
    if (write_enable) begin
      ram_write_address <= write_word[8:0];
      ram_write_data    <= write_data;
    end
  end

  // Anchor interpolation

  logic [2:0]                  post_state;
  logic [11:0]                 new_phase;
  logic                        new_header;
  logic [11:0]                 previous_phase;
  logic                        previous_header;
  logic                        previous_valid;
  logic [11:0]                 base_phase;
  logic [11:0]                 difference;
  logic [12:0]                 distance;
  logic [16:0]                 reciprocal;
  logic [16:0]                 reciprocal_held;
  logic signed [12:0]          delta;
  logic signed [21:0]          slope_low;
  logic signed [20:0]          slope_high;
  logic signed [29:0]          slope;
  logic signed [36:0]          offset_double;
  logic [ACCUMULATOR_BITS-1:0] offset;
  logic                        open_frame;

  assign base_phase = previous_valid ? previous_phase : new_phase;
  assign difference = new_phase - base_phase;
  assign distance   = (previous_header ? 13'd45 : 13'd18) + 13'(pending_count)
                    + (new_header ? 13'd45 : 13'd18);
  assign open_frame = new_header && !anchor_tag.pilots && !anchor_tag.dummy;

  // Divide by the anchor distance with round(2**24 / distance), one constant per case
  always_comb begin
    case (distance)
      13'd423:  reciprocal = 17'd39662;
      13'd783:  reciprocal = 17'd21427;
      13'd963:  reciprocal = 17'd17422;
      13'd1143: reciprocal = 17'd14678;
      13'd1233: reciprocal = 17'd13607;
      13'd1476: reciprocal = 17'd11367;
      13'd1503: reciprocal = 17'd11162;
      default:  reciprocal = 17'd0;
    endcase
  end

  assign offset_double = 37'(slope) * (previous_header ? 37'sd91 : 37'sd37);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      post_state      <= POST_IDLE;
      new_phase       <= '0;
      new_header      <= 1'b0;
      previous_phase  <= '0;
      previous_header <= 1'b1;
      previous_valid  <= 1'b0;
      delta           <= '0;
      reciprocal_held <= '0;
      slope_low       <= '0;
      slope_high      <= '0;
      slope           <= '0;
      offset          <= '0;
    end else if (s1_abort) begin
      post_state      <= POST_IDLE;
      previous_header <= 1'b1;
      previous_valid  <= 1'b0;
    end else begin
      case (post_state)
        POST_IDLE: begin
          if (estimator_done) begin
            new_phase  <= estimator_angle;
            new_header <= estimator_header;
            post_state <= POST_DELTA;
          end
        end

        // Unwrap the step between anchors to (-pi, pi]
        POST_DELTA: begin
          delta           <= (difference > 12'd2048) ? (13'(difference) - 13'sd4096)
                                                     : 13'(difference);
          reciprocal_held <= reciprocal;
          post_state      <= POST_SLOPE;
        end

        // Multiply by the reciprocal in two halves over two cycles
        POST_SLOPE: begin
          slope_low  <= delta * $signed({1'b0, reciprocal_held[8:0]});
          slope_high <= delta * $signed({1'b0, reciprocal_held[16:9]});
          post_state <= POST_SUM;
        end

        POST_SUM: begin
          slope      <= 30'(slope_low) + (30'(slope_high) <<< 9);
          post_state <= POST_OFFSET;
        end

        // Advance half a block plus half a symbol to the first data symbol
        POST_OFFSET: begin
          offset     <= ACCUMULATOR_BITS'(offset_double >>> 1);
          post_state <= POST_CLOSE;
        end

        POST_CLOSE: begin
          previous_phase  <= new_phase;
          previous_header <= new_header;
          previous_valid  <= 1'b1;
          post_state      <= open_frame ? POST_OPEN : POST_IDLE;
        end

        default: begin
          post_state <= POST_IDLE;
        end
      endcase
    end
  end

  // Segment queue

  logic [2:0]                  queue_write;
  logic [2:0]                  queue_read;
  logic [ACCUMULATOR_BITS-1:0] queue_start  [DEPTH];
  logic signed [29:0]          queue_slope  [DEPTH];
  logic [COUNT_BITS-1:0]       queue_count  [DEPTH];
  logic                        queue_closed [DEPTH];
  logic                        queue_first  [DEPTH];
  logic                        queue_last   [DEPTH];
  frame_tag_t                  queue_tag    [DEPTH];

  logic                        push;
  logic                        push_pilot;
  logic                        pop;
  logic [1:0]                  head;
  logic                        queue_empty;

  logic [2:0]                  close_write;
  logic [2:0]                  close_read;
  logic [COUNT_BITS-1:0]       close_count [DEPTH];
  logic                        close_empty;
  logic                        pop_close;

  assign push_pilot   = (post_state == POST_CLOSE) && pending_valid;
  assign push         = push_pilot || (post_state == POST_OPEN);
  assign pending_take = push_pilot;
  assign head         = queue_read[1:0];
  assign queue_empty  = queue_write == queue_read;
  assign close_empty  = close_write == close_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read  <= '0;
      close_write <= '0;
      close_read  <= '0;
    end else if (s1_abort) begin
      queue_write <= '0;
      queue_read  <= '0;
      close_write <= '0;
      close_read  <= '0;
    end else begin
      if (push) begin
        queue_write <= queue_write + 3'd1;
      end
      if (pop) begin
        queue_read <= queue_read + 3'd1;
      end
      if (s1_valid && close_push) begin
        close_write <= close_write + 3'd1;
      end
      if (pop_close) begin
        close_read <= close_read + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push_pilot) begin
      queue_start[queue_write[1:0]]  <= {base_phase, 24'd0} + offset
                                      + ACCUMULATOR_BITS'(1 << (FRACTION_BITS - 1));
      queue_slope[queue_write[1:0]]  <= slope;
      queue_count[queue_write[1:0]]  <= pending_count;
      queue_closed[queue_write[1:0]] <= 1'b1;
      queue_first[queue_write[1:0]]  <= pending_first;
      queue_last[queue_write[1:0]]   <= pending_last;
      queue_tag[queue_write[1:0]]    <= pending_tag;
    end else if (push) begin
      queue_start[queue_write[1:0]]  <= {new_phase, 24'd0}
                                      + ACCUMULATOR_BITS'(1 << (FRACTION_BITS - 1));
      queue_slope[queue_write[1:0]]  <= '0;
      queue_count[queue_write[1:0]]  <= '0;
      queue_closed[queue_write[1:0]] <= 1'b0;
      queue_first[queue_write[1:0]]  <= 1'b1;
      queue_last[queue_write[1:0]]   <= 1'b1;
      queue_tag[queue_write[1:0]]    <= anchor_tag;
    end
    if (s1_valid && close_push) begin
      close_count[close_write[1:0]] <= count_next;
    end
  end

  // Reader

  logic                        segment_loaded;
  logic [COUNT_BITS-1:0]       position;
  logic [ACCUMULATOR_BITS-1:0] accumulator;
  logic [12:0]                 read_pointer;
  logic                        read_wait;
  logic                        count_known;
  logic [COUNT_BITS-1:0]       head_count;
  logic                        segment_done;
  logic                        issue;

  assign count_known  = queue_closed[head] || !close_empty;
  assign head_count   = queue_closed[head] ? queue_count[head] : close_count[close_read[1:0]];
  assign segment_done = segment_loaded && count_known && (position == head_count);
  assign pop          = segment_done;
  assign pop_close    = segment_done && !queue_closed[head];
  assign issue        = segment_loaded && !segment_done && !read_wait
                     && (read_pointer[12:1] != committed_word);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_loaded <= 1'b0;
      position       <= '0;
      accumulator    <= '0;
      read_pointer   <= '0;
      read_wait      <= 1'b0;
    end else if (s1_abort) begin
      segment_loaded <= 1'b0;
      read_pointer   <= '0;
      read_wait      <= 1'b0;
    end else begin
      read_wait <= issue;
      if (!segment_loaded) begin
        if (!queue_empty) begin
          segment_loaded <= 1'b1;
          position       <= '0;
          accumulator    <= queue_start[head];
        end
      end else if (segment_done) begin
        segment_loaded <= 1'b0;
        read_pointer   <= read_pointer + 13'(read_pointer[0]);
      end else if (issue) begin
        position     <= position + 1'b1;
        accumulator  <= accumulator + ACCUMULATOR_BITS'(queue_slope[head]);
        read_pointer <= read_pointer + 13'd1;
      end
    end
  end

  // Read pipeline

  logic        p1_valid;
  logic        p2_valid;
  logic        p3_valid;
  logic        p1_half;
  logic        p2_half;
  logic        p3_half;
  logic [1:0]  p1_ram;
  logic [1:0]  p2_ram;
  logic [1:0]  p3_ram;
  logic [11:0] p1_phase;
  logic [11:0] p2_phase;
  logic [11:0] p3_phase;
  logic        p1_first;
  logic        p2_first;
  logic        p3_first;
  logic        p1_last;
  logic        p2_last;
  logic        p3_last;
  frame_tag_t  p1_tag;
  frame_tag_t  p2_tag;
  frame_tag_t  p3_tag;
  logic [3:0]  ram_read;
  logic [8:0]  ram_read_address;
  logic [31:0] ram_data [4];
  logic [31:0] captured [4];
  logic [31:0] read_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
      p2_valid <= 1'b0;
      p3_valid <= 1'b0;
      ram_read <= '0;
    end else if (s1_abort) begin
      p1_valid <= 1'b0;
      p2_valid <= 1'b0;
      p3_valid <= 1'b0;
      ram_read <= '0;
    end else begin
      p1_valid <= issue;
      p2_valid <= p1_valid;
      p3_valid <= p2_valid;
      for (int ram = 0; ram < 4; ram++) begin
        ram_read[ram] <= issue && !read_pointer[0] && (read_pointer[11:10] == 2'(ram));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      ram_read_address <= read_pointer[9:1];
      p1_half          <= read_pointer[0];
      p1_ram           <= read_pointer[11:10];
      p1_phase         <= accumulator[ACCUMULATOR_BITS-1:FRACTION_BITS];
      p1_first         <= queue_first[head] && (position == '0);
      p1_last          <= queue_last[head] && count_known && (position == head_count - 1'b1);
      p1_tag           <= queue_tag[head];
    end
    p2_half  <= p1_half;
    p2_ram   <= p1_ram;
    p2_phase <= p1_phase;
    p2_first <= p1_first;
    p2_last  <= p1_last;
    p2_tag   <= p1_tag;
    p3_half  <= p2_half;
    p3_ram   <= p2_ram;
    p3_phase <= p2_phase;
    p3_first <= p2_first;
    p3_last  <= p2_last;
    p3_tag   <= p2_tag;
  end

  // Capture read data straight from the macro pins
  always_ff @(posedge clk) begin
    for (int ram = 0; ram < 4; ram++) begin
      captured[ram] <= ram_data[ram];
    end
  end

  assign read_word = captured[p3_ram];

  // Pilot buffer

  sram_2p_512x32 pilot_ram0 (
    .wr_clk  (clk),
    .wr_en   (ram_write[0]),
    .wr_addr (ram_write_address),
    .wr_data (ram_write_data),
    .rd_clk  (clk),
    .rd_en   (ram_read[0]),
    .rd_addr (ram_read_address),
    .rd_data (ram_data[0])
  );

  sram_2p_512x32 pilot_ram1 (
    .wr_clk  (clk),
    .wr_en   (ram_write[1]),
    .wr_addr (ram_write_address),
    .wr_data (ram_write_data),
    .rd_clk  (clk),
    .rd_en   (ram_read[1]),
    .rd_addr (ram_read_address),
    .rd_data (ram_data[1])
  );

  sram_2p_512x32 pilot_ram2 (
    .wr_clk  (clk),
    .wr_en   (ram_write[2]),
    .wr_addr (ram_write_address),
    .wr_data (ram_write_data),
    .rd_clk  (clk),
    .rd_en   (ram_read[2]),
    .rd_addr (ram_read_address),
    .rd_data (ram_data[2])
  );

  sram_2p_512x32 pilot_ram3 (
    .wr_clk  (clk),
    .wr_en   (ram_write[3]),
    .wr_addr (ram_write_address),
    .wr_data (ram_write_data),
    .rd_clk  (clk),
    .rd_en   (ram_read[3]),
    .rd_addr (ram_read_address),
    .rd_data (ram_data[3])
  );

  // Output

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_abort <= 1'b0;
      out_first <= 1'b0;
      out_last  <= 1'b0;
      out_i     <= '0;
      out_q     <= '0;
      out_phase <= '0;
      out_tag   <= '0;
    end else begin
      out_valid <= p3_valid && !s1_abort;
      out_abort <= s1_abort;
      if (p3_valid && !s1_abort) begin
        out_first <= p3_first;
        out_last  <= p3_last;
        out_i     <= p3_half ? read_word[23:16] : read_word[7:0];
        out_q     <= p3_half ? read_word[31:24] : read_word[15:8];
        out_phase <= p3_phase;
        out_tag   <= p3_tag;
      end
    end
  end

  assign idle = !s1_valid && !s1_abort && estimator_idle && (post_state == POST_IDLE)
             && !pending_valid && !segment_open && queue_empty && close_empty
             && !segment_loaded && (read_pointer == write_pointer) && !(|ram_write)
             && !p1_valid && !p2_valid && !p3_valid;

  // Checks

  queue_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || s1_abort)
    !(push && !queue_empty && (queue_write[1:0] == queue_read[1:0])));

  anchor_overlap: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || s1_abort)
    !(estimator_done && (post_state != POST_IDLE)));

  pending_overrun: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || s1_abort)
    !(close_segment && pilots_next && pending_valid && !pending_take));

  buffer_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || s1_abort)
    13'(write_pointer - read_pointer) < 13'd4094);

endmodule
