// Pilot phase under a plain wrapper

module pilot_phase_same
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
    .out_valid (out_valid),
    .out_first (out_first),
    .out_last  (out_last),
    .out_abort (out_abort),
    .out_i     (out_i),
    .out_q     (out_q),
    .out_phase (out_phase),
    .out_tag   (out_tag),
    .idle      (idle)
  );

endmodule
