// Output symbol FIFO

module out_fifo
  import demod_pkg::*;
(
  input  logic        write_clk,
  input  logic        write_rst_n,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_last,
  input  logic        in_abort,
  input  logic [7:0]  in_i,
  input  logic [7:0]  in_q,
  input  frame_tag_t  in_tag,
  output logic        write_idle,

  input  logic        read_clk,
  input  logic        read_rst_n,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic [15:0] m_axis_tdata,
  output logic        m_axis_tlast,
  output logic [8:0]  m_axis_tuser,
  output logic        frame_sent,
  output logic        frame_erased,
  output logic        read_idle
);

  logic        write_request;
  logic        write_ack;
  logic        write_flushing;
  logic        read_request;
  logic        read_ack;
  logic        read_flushing;
  logic        frame_idle;
  logic        stream_empty;

  // Flush handshakes
  flush_handshake u_write_flush (
    .clk                (write_clk),
    .rst_n              (write_rst_n),
    .ready              (1'b1),
    .remote_request     (read_request),
    .remote_ack         (read_ack),
    .request            (write_request),
    .ack                (write_ack),
    .flushing           (write_flushing),
    .remote_flush_start ()
  );

  // The read side acknowledges a flush only after the framer has closed its frame
  flush_handshake u_read_flush (
    .clk                (read_clk),
    .rst_n              (read_rst_n),
    .ready              (frame_idle),
    .remote_request     (write_request),
    .remote_ack         (write_ack),
    .request            (read_request),
    .ack                (read_ack),
    .flushing           (read_flushing),
    .remote_flush_start ()
  );

  // Write side pointers
  logic [10:0] write_ptr;
  logic [10:0] write_gray;
  logic [10:0] read_gray;
  logic [10:0] read_ptr;
  logic        read_enable;
  logic [10:0] read_gray_sync;
  logic [10:0] read_gray_delay1;
  logic [10:0] read_gray_delay2;
  logic [10:0] read_ptr_binary;
  logic [10:0] read_ptr_seen;
  logic [10:0] used;
  logic        data_full;

  for (genvar bit_index = 0; bit_index < 11; bit_index++) begin : g_read_gray_sync
    sync_bit u_sync (
      .clk   (write_clk),
      .rst_n (write_rst_n),
      .d     (read_gray[bit_index]),
      .q     (read_gray_sync[bit_index])
    );
  end

  // Delay the pointer two more stages so that a flush request always arrives
  // first, since the pointer of a side in reset jumps asynchronously.
  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      read_gray_delay1 <= '0;
      read_gray_delay2 <= '0;
    end else if (write_flushing) begin
      read_gray_delay1 <= '0;
      read_gray_delay2 <= '0;
    end else begin
      read_gray_delay1 <= read_gray_sync;
      read_gray_delay2 <= read_gray_delay1;
    end
  end

  always_comb begin
    for (int k = 0; k < 11; k++) begin
      read_ptr_binary[k] = ^(read_gray_delay2 >> k);
    end
  end

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      read_ptr_seen <= '0;
    end else if (write_flushing) begin
      read_ptr_seen <= '0;
    end else begin
      read_ptr_seen <= read_ptr_binary;
    end
  end

  // Count data full at 1,023 words so that an abort marker always fits
  assign used = write_ptr - read_ptr_seen;
  assign data_full = (used >= 11'd1023);

  // Write decision
  logic        writing;
  logic [4:0]  frame_modcod;
  logic        frame_pilots;
  logic        frame_short;
  logic        write_data;
  logic        write_marker;
  logic        write_enable;
  logic [9:0]  write_address;
  logic [25:0] write_word;

  assign write_data   = ~write_flushing & ~in_abort & in_valid & ~data_full & (in_first | writing);
  assign write_marker = ~write_flushing & writing & (in_abort | (in_valid & data_full));

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      writing <= 1'b0;
      frame_modcod <= '0;
      frame_pilots <= 1'b0;
      frame_short <= 1'b0;
    end else if (write_flushing | write_marker) begin
      writing <= 1'b0;
    end else if (in_valid & in_first) begin
      writing <= ~data_full & ~in_last;
      frame_modcod <= in_tag.modcod;
      frame_pilots <= in_tag.pilots;
      frame_short <= in_tag.short_frame;
    end else if (write_data & in_last) begin
      writing <= 1'b0;
    end
  end

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_ptr <= '0;
      write_gray <= '0;
      write_enable <= 1'b0;
    end else begin
      if (write_flushing) begin
        write_ptr <= '0;
      end else if (write_data | write_marker) begin
        write_ptr <= write_ptr + 11'd1;
      end
      write_enable <= write_data | write_marker;
      write_gray <= write_flushing ? 11'd0 : (write_ptr ^ (write_ptr >> 1));
    end
  end

  // Tag fields come from the first word, which carries the tag on the core stream
  always_ff @(posedge write_clk) begin
    if (write_data | write_marker) begin
      write_address <= write_ptr[9:0];
      write_word[15:0]  <= write_marker ? 16'd0 : {in_q, in_i};
      write_word[16]    <= write_data & in_first;
      write_word[17]    <= write_data & in_last;
      write_word[22:18] <= in_first ? in_tag.modcod : frame_modcod;
      write_word[23]    <= in_first ? in_tag.pilots : frame_pilots;
      write_word[24]    <= in_first ? in_tag.short_frame : frame_short;
      write_word[25]    <= write_marker;
    end
  end

  assign write_idle = ~writing & ~write_enable;

  // Memories, lower half in out_ram0
  logic [31:0] ram_read_data0;
  logic [31:0] ram_read_data1;

  sram_2p_512x32 out_ram0 (
    .wr_clk  (write_clk),
    .wr_en   (write_enable & ~write_address[9]),
    .wr_addr (write_address[8:0]),
    .wr_data ({6'd0, write_word}),
    .rd_clk  (read_clk),
    .rd_en   (read_enable & ~read_ptr[9]),
    .rd_addr (read_ptr[8:0]),
    .rd_data (ram_read_data0)
  );

  sram_2p_512x32 out_ram1 (
    .wr_clk  (write_clk),
    .wr_en   (write_enable & write_address[9]),
    .wr_addr (write_address[8:0]),
    .wr_data ({6'd0, write_word}),
    .rd_clk  (read_clk),
    .rd_en   (read_enable & read_ptr[9]),
    .rd_addr (read_ptr[8:0]),
    .rd_data (ram_read_data1)
  );

  // Read side pointers
  logic [10:0] write_gray_sync;
  logic [10:0] write_gray_delay1;
  logic [10:0] write_gray_delay2;
  logic [10:0] read_ptr_next;
  logic        fifo_empty;

  for (genvar bit_index = 0; bit_index < 11; bit_index++) begin : g_write_gray_sync
    sync_bit u_sync (
      .clk   (read_clk),
      .rst_n (read_rst_n),
      .d     (write_gray[bit_index]),
      .q     (write_gray_sync[bit_index])
    );
  end

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      write_gray_delay1 <= '0;
      write_gray_delay2 <= '0;
    end else if (read_flushing) begin
      write_gray_delay1 <= '0;
      write_gray_delay2 <= '0;
    end else begin
      write_gray_delay1 <= write_gray_sync;
      write_gray_delay2 <= write_gray_delay1;
    end
  end

  // Prefetch queue and read pipeline
  logic        stage1_valid;
  logic        stage1_select;
  logic        stage2_valid;
  logic        stage2_select;
  logic [25:0] read_data0;
  logic [25:0] read_data1;
  logic [25:0] queue_entry [4];
  logic [2:0]  queue_count;
  logic [1:0]  queue_write_index;
  logic [1:0]  queue_read_index;
  logic [2:0]  queue_committed;
  logic        word_take;
  logic [25:0] queue_in;

  assign fifo_empty = (read_gray == write_gray_delay2);
  assign queue_committed = queue_count + {2'd0, stage1_valid} + {2'd0, stage2_valid};
  assign read_enable = ~read_flushing & ~fifo_empty & (queue_committed < 3'd4);
  assign read_ptr_next = read_ptr + 11'd1;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_ptr <= '0;
      read_gray <= '0;
    end else if (read_flushing) begin
      read_ptr <= '0;
      read_gray <= '0;
    end else if (read_enable) begin
      read_ptr <= read_ptr_next;
      read_gray <= read_ptr_next ^ (read_ptr_next >> 1);
    end
  end

  // Capture the read data every cycle, with no logic ahead of the flops
  always_ff @(posedge read_clk) begin
    read_data0 <= ram_read_data0[25:0];
    read_data1 <= ram_read_data1[25:0];
  end

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      stage1_valid <= 1'b0;
      stage1_select <= 1'b0;
      stage2_valid <= 1'b0;
      stage2_select <= 1'b0;
    end else begin
      stage1_valid <= read_enable;
      stage1_select <= read_ptr[9];
      stage2_valid <= stage1_valid & ~read_flushing;
      stage2_select <= stage1_select;
    end
  end

  assign queue_in = stage2_select ? read_data1 : read_data0;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      queue_count <= '0;
      queue_write_index <= '0;
      queue_read_index <= '0;
    end else if (read_flushing) begin
      queue_count <= '0;
      queue_write_index <= '0;
      queue_read_index <= '0;
    end else begin
      queue_count <= queue_count + {2'd0, stage2_valid} - {2'd0, word_take};
      if (stage2_valid) begin
        queue_write_index <= queue_write_index + 2'd1;
      end
      if (word_take) begin
        queue_read_index <= queue_read_index + 2'd1;
      end
    end
  end

  always_ff @(posedge read_clk) begin
    if (stage2_valid) begin
      queue_entry[queue_write_index] <= queue_in;
    end
  end

  stream_framer u_framer (
    .clk           (read_clk),
    .rst_n         (read_rst_n),
    .word_valid    (queue_count != 3'd0),
    .word          (queue_entry[queue_read_index]),
    .flush         (read_flushing),
    .word_take     (word_take),
    .frame_idle    (frame_idle),
    .stream_empty  (stream_empty),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .frame_sent    (frame_sent),
    .frame_erased  (frame_erased)
  );

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_idle <= 1'b1;
    end else begin
      read_idle <= frame_idle & stream_empty & fifo_empty & (queue_count == 3'd0) & ~stage1_valid & ~stage2_valid;
    end
  end

endmodule
