// Timed two-port SRAM, 512 x 32
`timescale 1ns/1ps

module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [8:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [8:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  // Read output timing in ns, slow corner with derate
  localparam real HOLD_NS   = 0.5;
  localparam real ACCESS_NS = 6.9;

  logic [31:0] memory [512];
  logic [31:0] read_data;
  int unsigned read_count;

  // Port A only writes, so its read data is never valid
  assign A_DOUT = 'x;

  // Stop at any pin use outside write-only A, read-only B and BIST off
  always @(posedge A_CLK) begin
    if (A_REN !== 1'b0 || A_BIST_EN !== 1'b0 || A_DLY !== 1'b1) begin
      $fatal(1, "port A used outside writes (REN %b, BIST_EN %b, DLY %b)", A_REN, A_BIST_EN,
             A_DLY);
    end
  end

  always @(posedge B_CLK) begin
    if (B_WEN !== 1'b0 || B_BIST_EN !== 1'b0 || B_DLY !== 1'b1) begin
      $fatal(1, "port B used outside reads (WEN %b, BIST_EN %b, DLY %b)", B_WEN, B_BIST_EN,
             B_DLY);
    end
  end

  // Write port A
  // The array takes the word after the edge, so a read of the same word at
  // the same edge returns the old contents.
  always @(posedge A_CLK) begin
    if (A_MEN === 1'b1 && A_WEN === 1'b1) begin
      if (A_BM !== '1) begin
        $fatal(1, "partial bit mask %h on a write", A_BM);
      end
      memory[A_ADDR] <= A_DIN;
    end
  end

  // Read port B
  // B_DOUT holds for HOLD_NS, shows the complement of the word until
  // ACCESS_NS and then the word, so a capture inside the window gets wrong
  // data in two-state simulation too. A new read restarts the window, and
  // the older read is dropped. An unknown enable or address reads as X.
  always @(posedge B_CLK) begin
    if (B_MEN !== 1'b0 && B_REN !== 1'b0) begin
      if (B_MEN === 1'b1 && B_REN === 1'b1 && !$isunknown(B_ADDR)) begin
        read_data = memory[B_ADDR];
      end else begin
        read_data = 'x;
      end
      read_count = read_count + 1;
      fork
        automatic int unsigned serial = read_count;
        automatic logic [31:0] word = read_data;
        show_read(serial, word);
      join_none
    end
  end

  task automatic show_read(input int unsigned serial, input logic [31:0] word);
    #(HOLD_NS);
    if (serial == read_count) begin
      B_DOUT = ~word;
    end
    #(ACCESS_NS - HOLD_NS);
    if (serial == read_count) begin
      B_DOUT = word;
    end
  endtask

endmodule
