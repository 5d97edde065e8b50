// Input symbol FIFO

module in_fifo (
  input  logic       write_clk,
  input  logic       write_rst_n,
  input  logic       in_valid,
  input  logic [9:0] in_i,
  input  logic [9:0] in_q,
  output logic       drop,

  input  logic       read_clk,
  input  logic       read_rst_n,
  input  logic       discard,
  input  logic       out_ready,
  output logic       out_valid,
  output logic [9:0] out_i,
  output logic [9:0] out_q,
  output logic       out_gap,
  output logic       restart
);

  localparam int DEPTH = 16;

  logic        write_request;
  logic        write_ack;
  logic        write_flushing;
  logic        read_request;
  logic        read_ack;
  logic        read_flushing;

  logic        input_valid;
  logic [9:0]  input_i;
  logic [9:0]  input_q;

  logic [20:0] storage [DEPTH];
  logic [4:0]  write_ptr;
  logic [4:0]  write_gray;
  logic [4:0]  read_ptr;
  logic [4:0]  read_gray;

  logic [4:0]  read_gray_sync;
  logic [4:0]  read_gray_delay1;
  logic [4:0]  read_gray_delay2;
  logic [4:0]  write_gray_sync;
  logic [4:0]  write_gray_delay1;
  logic [4:0]  write_gray_delay2;

  logic        gap_pending;
  logic        full;
  logic        accept;
  logic [4:0]  write_ptr_next;
  logic [4:0]  read_ptr_next;
  logic [4:0]  write_ptr_seen;
  logic        pop;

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

  flush_handshake u_read_flush (
    .clk                (read_clk),
    .rst_n              (read_rst_n),
    .ready              (1'b1),
    .remote_request     (write_request),
    .remote_ack         (write_ack),
    .request            (read_request),
    .ack                (read_ack),
    .flushing           (read_flushing),
    .remote_flush_start (restart)
  );

  // Register the input at the boundary
  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= in_valid;
    end
  end

  always_ff @(posedge write_clk) begin
    input_i <= in_i;
    input_q <= in_q;
  end

  // Synchronize the read pointer
  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_read_gray_sync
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

  // Write side
  assign full = (write_gray == {~read_gray_delay2[4:3], read_gray_delay2[2:0]});
  assign accept = input_valid & ~write_flushing & ~full;
  assign drop = input_valid & ~accept;
  assign write_ptr_next = write_ptr + 5'd1;

  // Mark the next word after any dropped symbol, also one dropped late in a
  // flush. The restart from the flush reaches the core when the flush opens,
  // so the core cannot tell a later drop from a contiguous stream.
  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_ptr <= '0;
      write_gray <= '0;
      gap_pending <= 1'b0;
    end else if (write_flushing) begin
      write_ptr <= '0;
      write_gray <= '0;
      gap_pending <= gap_pending | input_valid;
    end else if (accept) begin
      write_ptr <= write_ptr_next;
      write_gray <= write_ptr_next ^ (write_ptr_next >> 1);
      gap_pending <= 1'b0;
    end else if (input_valid) begin
      gap_pending <= 1'b1;
    end
  end

  always_ff @(posedge write_clk) begin
    if (accept) begin
      storage[write_ptr[3:0]] <= {gap_pending, input_i, input_q};
    end
  end

  // Synchronize the write pointer
  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_write_gray_sync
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

  // Read side
  assign out_valid = (read_gray != write_gray_delay2) & ~read_flushing & ~discard;
  assign pop = out_valid & out_ready;
  assign read_ptr_next = read_ptr + 5'd1;
  assign {out_gap, out_i, out_q} = storage[read_ptr[3:0]];

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      write_ptr_seen[k] = ^(write_gray_delay2 >> k);
    end
  end

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_ptr <= '0;
      read_gray <= '0;
    end else if (read_flushing) begin
      read_ptr <= '0;
      read_gray <= '0;
    end else if (discard) begin
      read_ptr <= write_ptr_seen;
      read_gray <= write_gray_delay2;
    end else if (pop) begin
      read_ptr <= read_ptr_next;
      read_gray <= read_ptr_next ^ (read_ptr_next >> 1);
    end
  end

endmodule
