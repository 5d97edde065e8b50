// Event counter read across clocks

module gray_counter_sync (
  input  logic        source_clk,
  input  logic        source_rst_n,
  input  logic        event_pulse,
  input  logic        read_clk,
  input  logic        read_rst_n,
  input  logic        clear_request,
  output logic        clear_ack,
  output logic [15:0] value
);

  logic        clear_request_sync;
  logic        clear_done;
  logic [15:0] count;
  logic [15:0] count_gray;
  logic [15:0] count_gray_sync;
  logic [15:0] count_binary;

  // Source side
  sync_bit u_clear_sync (
    .clk   (source_clk),
    .rst_n (source_rst_n),
    .d     (clear_request),
    .q     (clear_request_sync)
  );

  // Clear once on a rising request and let the clear win over an event
  always_ff @(posedge source_clk or negedge source_rst_n) begin
    if (!source_rst_n) begin
      count <= '0;
      clear_done <= 1'b0;
    end else begin
      clear_done <= clear_request_sync;
      if (clear_request_sync && !clear_done) begin
        count <= '0;
      end else if (event_pulse) begin
        count <= count + 16'd1;
      end
    end
  end

  always_ff @(posedge source_clk or negedge source_rst_n) begin
    if (!source_rst_n) begin
      count_gray <= '0;
    end else begin
      count_gray <= count ^ (count >> 1);
    end
  end

  // Read side
  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_gray_sync
    sync_bit u_sync (
      .clk   (read_clk),
      .rst_n (read_rst_n),
      .d     (count_gray[bit_index]),
      .q     (count_gray_sync[bit_index])
    );
  end

  sync_bit u_ack_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (clear_done),
    .q     (clear_ack)
  );

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      count_binary[k] = ^(count_gray_sync >> k);
    end
  end

  // Read 0 while a clear is in flight, because the Gray code jumps when it clears
  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      value <= '0;
    end else if (clear_request || clear_ack) begin
      value <= '0;
    end else begin
      value <= count_binary;
    end
  end

endmodule
