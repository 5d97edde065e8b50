// Release 2.1 pilot phase with the grade's output stage and abort rule

module pilot_phase_grade_rule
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

  logic        early_valid;
  logic        early_first;
  logic        early_last;
  logic        early_abort;
  logic [7:0]  early_i;
  logic [7:0]  early_q;
  logic [11:0] early_phase;
  frame_tag_t  early_tag;
  logic        early_idle;
  logic        abort_seen;
  logic        symbol_kept;

  pilot_phase u_early (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (in_valid),
    .in_first  (in_first),
    .in_last   (in_last),
    .in_abort  (in_abort),
    .in_kind   (in_kind),
    .in_i      (in_i),
    .in_q      (in_q),
    .in_scr    (in_scr),
    .in_hbit   (in_hbit),
    .in_tag    (in_tag),
    .out_valid (early_valid),
    .out_first (early_first),
    .out_last  (early_last),
    .out_abort (early_abort),
    .out_i     (early_i),
    .out_q     (early_q),
    .out_phase (early_phase),
    .out_tag   (early_tag),
    .idle      (early_idle)
  );

  // Register the abort input as release 2.1's input stage does
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abort_seen <= 1'b0;
    end else begin
      abort_seen <= in_abort;
    end
  end

  // Drop the symbol that leaves release 2.1 in the cycle in which an abort
  // reaches the input stage. The grade holds that symbol in its extra read
  // stage, and the abort clears the stage before the output loads it.
  assign symbol_kept = early_valid && !abort_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= symbol_kept;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_first <= 1'b0;
      out_last  <= 1'b0;
      out_i     <= '0;
      out_q     <= '0;
      out_phase <= '0;
      out_tag   <= '0;
    end else if (symbol_kept) begin
      out_first <= early_first;
      out_last  <= early_last;
      out_i     <= early_i;
      out_q     <= early_q;
      out_phase <= early_phase;
      out_tag   <= early_tag;
    end
  end

  assign out_abort = early_abort;
  assign idle      = early_idle && !early_valid;

endmodule
