// FIFO flush handshake

module flush_handshake (
  input  logic clk,
  input  logic rst_n,
  input  logic ready,
  input  logic remote_request,
  input  logic remote_ack,
  output logic request,
  output logic ack,
  output logic flushing,
  output logic remote_flush_start
);

  logic remote_request_sync;
  logic remote_ack_sync;
  logic remote_request_seen;

  sync_bit u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (remote_request),
    .q     (remote_request_sync)
  );

  sync_bit u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (remote_ack),
    .q     (remote_ack_sync)
  );

  // Hold this side's reset as a request until the other side acknowledges it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b1;
    end else if (remote_ack_sync) begin
      request <= 1'b0;
    end
  end

  // Acknowledge a remote request once the local side may let it go
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else begin
      ack <= remote_request_sync & (ack | ready);
    end
  end

  // Mark the first cycle of a remote request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remote_request_seen <= 1'b0;
    end else begin
      remote_request_seen <= remote_request_sync;
    end
  end

  assign remote_flush_start = remote_request_sync & ~remote_request_seen;

  // Stay flushed until both four-phase handshakes have closed
  assign flushing = request | remote_ack_sync | remote_request_sync | ack;

endmodule
