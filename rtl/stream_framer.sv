// Output stream framer

module stream_framer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        word_valid,
  input  logic [25:0] word,
  input  logic        flush,
  output logic        word_take,
  output logic        frame_idle,
  output logic        stream_empty,

  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic [15:0] m_axis_tdata,
  output logic        m_axis_tlast,
  output logic [8:0]  m_axis_tuser,
  output logic        frame_sent,
  output logic        frame_erased
);

  // Word fields
  logic [15:0] word_data;
  logic        word_first;
  logic        word_marker;
  logic [4:0]  word_modcod;
  logic        word_pilots;
  logic        word_short;

  assign word_data   = word[15:0];
  assign word_first  = word[16];
  assign word_modcod = word[22:18];
  assign word_pilots = word[23];
  assign word_short  = word[24];
  assign word_marker = word[25];

  logic        in_frame;
  logic        erasing;
  logic [14:0] remaining;
  logic [4:0]  frame_modcod;
  logic        frame_pilots;
  logic        frame_short;

  logic [1:0]  skid_count;
  logic        skid_write_index;
  logic        skid_read_index;
  logic [25:0] skid_entry [2];
  logic        skid_space;
  logic        skid_push;
  logic        skid_pop;
  logic [25:0] skid_in;

  logic        start_frame;
  logic        send_data;
  logic        send_erasure;
  logic        frame_done;
  logic [14:0] frame_length;

  // Data symbols per frame, slots x 90
  always_comb begin
    if (word_modcod >= 5'd24) begin
      frame_length = word_short ? 15'd3240 : 15'd12960;
    end else if (word_modcod >= 5'd18) begin
      frame_length = word_short ? 15'd4050 : 15'd16200;
    end else if (word_modcod >= 5'd12) begin
      frame_length = word_short ? 15'd5400 : 15'd21600;
    end else begin
      frame_length = word_short ? 15'd8100 : 15'd32400;
    end
  end

  // Frame decisions
  assign skid_space   = (skid_count != 2'd2);
  assign start_frame  = skid_space & ~in_frame & word_valid & ~flush & word_first & ~word_marker;
  assign send_erasure = skid_space & in_frame & (erasing | flush);
  assign send_data    = skid_space & in_frame & ~erasing & ~flush & word_valid & ~word_marker & ~word_first;
  assign frame_done   = (send_data | send_erasure) & (remaining == 15'd1);

  // Take every word outside a frame, and inside one all but a new first word
  assign word_take = skid_space & word_valid & ~flush & (~in_frame | (~erasing & (word_marker | ~word_first)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      erasing <= 1'b0;
      remaining <= '0;
      frame_modcod <= '0;
      frame_pilots <= 1'b0;
      frame_short <= 1'b0;
    end else if (start_frame) begin
      in_frame <= 1'b1;
      erasing <= 1'b0;
      remaining <= frame_length - 15'd1;
      frame_modcod <= word_modcod;
      frame_pilots <= word_pilots;
      frame_short <= word_short;
    end else if (frame_done) begin
      in_frame <= 1'b0;
      erasing <= 1'b0;
      remaining <= '0;
    end else begin
      if (send_data | send_erasure) begin
        remaining <= remaining - 15'd1;
      end
      if (in_frame & (flush | (skid_space & word_valid & (word_marker | word_first)))) begin
        erasing <= 1'b1;
      end
    end
  end

  assign frame_idle = ~in_frame;

  // Symbol to send
  always_comb begin
    skid_in = '0;
    if (start_frame) begin
      skid_in[15:0]  = word_data;
      skid_in[17]    = 1'b1;
      skid_in[22:18] = word_modcod;
      skid_in[23]    = word_pilots;
      skid_in[24]    = word_short;
    end else begin
      skid_in[15:0]  = send_data ? word_data : 16'd0;
      skid_in[16]    = (remaining == 15'd1);
      skid_in[22:18] = frame_modcod;
      skid_in[23]    = frame_pilots;
      skid_in[24]    = frame_short;
      skid_in[25]    = send_erasure;
    end
  end

  // Skid buffer
  assign skid_push = start_frame | send_data | send_erasure;
  assign skid_pop  = (skid_count != 2'd0) & (~m_axis_tvalid | m_axis_tready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_count <= '0;
      skid_write_index <= 1'b0;
      skid_read_index <= 1'b0;
      skid_entry[0] <= '0;
      skid_entry[1] <= '0;
    end else begin
      skid_count <= skid_count + {1'b0, skid_push} - {1'b0, skid_pop};
      if (skid_push) begin
        skid_entry[skid_write_index] <= skid_in;
        skid_write_index <= ~skid_write_index;
      end
      if (skid_pop) begin
        skid_read_index <= ~skid_read_index;
      end
    end
  end

  // Output stage, enabled by tready
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tdata <= '0;
      m_axis_tlast <= 1'b0;
      m_axis_tuser <= '0;
    end else if (~m_axis_tvalid | m_axis_tready) begin
      m_axis_tvalid <= skid_pop;
      if (skid_pop) begin
        m_axis_tdata <= skid_entry[skid_read_index][15:0];
        m_axis_tlast <= skid_entry[skid_read_index][16];
        m_axis_tuser <= {skid_entry[skid_read_index][25], skid_entry[skid_read_index][24:18], skid_entry[skid_read_index][17]};
      end
    end
  end

  assign frame_sent   = m_axis_tvalid & m_axis_tready & m_axis_tlast;
  assign frame_erased = frame_sent & m_axis_tuser[8];
  assign stream_empty = (skid_count == 2'd0) & ~m_axis_tvalid;

endmodule
