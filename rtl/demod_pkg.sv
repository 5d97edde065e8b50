// Demodulator shared types

package demod_pkg;

  // Symbol kinds on the core stream
  localparam logic [1:0] KIND_HEADER = 2'd0;
  localparam logic [1:0] KIND_DATA   = 2'd1;
  localparam logic [1:0] KIND_PILOT  = 2'd2;

  // Per-frame descriptor, valid with the first symbol of a frame.
  // Settings are taken from the control registers once, at header decode.
  typedef struct packed {
    logic [4:0] modcod;
    logic       short_frame;
    logic       pilots;
    logic       dummy;
    logic [3:0] eq_mu;
    logic       eq_freeze;
    logic [3:0] loop_kp;
    logic [3:0] loop_ki;
  } frame_tag_t;

  localparam int TAG_BITS = $bits(frame_tag_t);

  // Per-frame settings as held by the control registers
  typedef struct packed {
    logic [3:0]  eq_mu;
    logic        eq_freeze;
    logic [3:0]  loop_kp;
    logic [3:0]  loop_ki;
    logic [11:0] sync_threshold;
    logic [17:0] scramble_x0;
    logic [17:0] scramble_x1;
  } settings_t;

endpackage
