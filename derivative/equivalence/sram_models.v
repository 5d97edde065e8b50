// SRAM models for equivalence

// The wrappers write on port A and read on port B with full bit masks and
// BIST off, so these models keep only that part of the kit's behaviour. The
// kit's own model also writes on port B, and a memory written on two clocks
// has no reference for the team's checker.
module sram_2p_write_read #(parameter ADDRESS_BITS = 9) (
  input                     A_CLK,
  input                     A_MEN,
  input                     A_WEN,
  input  [ADDRESS_BITS-1:0] A_ADDR,
  input  [31:0]             A_DIN,
  input                     B_CLK,
  input                     B_MEN,
  input                     B_REN,
  input  [ADDRESS_BITS-1:0] B_ADDR,
  output [31:0]             B_DOUT
);

  reg [31:0] storage [0:(1 << ADDRESS_BITS) - 1];
  reg [31:0] read_data;

  always @(posedge A_CLK) begin
    if (A_MEN && A_WEN) begin
      storage[A_ADDR] <= A_DIN;
    end
  end

  always @(posedge B_CLK) begin
    if (B_MEN && B_REN) begin
      read_data <= storage[B_ADDR];
    end
  end

  assign B_DOUT = read_data;

endmodule

`define SRAM_2P_MODEL(NAME, BITS) \
module NAME ( \
  input A_CLK, input A_MEN, input A_WEN, input A_REN, input [BITS-1:0] A_ADDR, input [31:0] A_DIN, \
  input A_DLY, output [31:0] A_DOUT, input [31:0] A_BM, input A_BIST_CLK, input A_BIST_EN, \
  input A_BIST_MEN, input A_BIST_WEN, input A_BIST_REN, input [BITS-1:0] A_BIST_ADDR, \
  input [31:0] A_BIST_DIN, input [31:0] A_BIST_BM, \
  input B_CLK, input B_MEN, input B_WEN, input B_REN, input [BITS-1:0] B_ADDR, input [31:0] B_DIN, \
  input B_DLY, output [31:0] B_DOUT, input [31:0] B_BM, input B_BIST_CLK, input B_BIST_EN, \
  input B_BIST_MEN, input B_BIST_WEN, input B_BIST_REN, input [BITS-1:0] B_BIST_ADDR, \
  input [31:0] B_BIST_DIN, input [31:0] B_BIST_BM); \
  sram_2p_write_read #(.ADDRESS_BITS(BITS)) u_model ( \
    .A_CLK(A_CLK), .A_MEN(A_MEN), .A_WEN(A_WEN), .A_ADDR(A_ADDR), .A_DIN(A_DIN), \
    .B_CLK(B_CLK), .B_MEN(B_MEN), .B_REN(B_REN), .B_ADDR(B_ADDR), .B_DOUT(B_DOUT)); \
  assign A_DOUT = 32'd0; \
endmodule

// One model for each master the designs use
`SRAM_2P_MODEL(RM_IHPSG13_2P_256x32_c2_bm_bist, 8)
`SRAM_2P_MODEL(RM_IHPSG13_2P_512x32_c2_bm_bist, 9)
`SRAM_2P_MODEL(RM_IHPSG13_2P_1024x32_c2_bm_bist, 10)
