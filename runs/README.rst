Runs
====

Each run below decided something about the layout, and its record in this
folder gives the failing paths or report lines, the cause and the fix.
Setup slack is at the slow corner and hold slack at the fast corner, in ns,
from the sign-off on extracted parasitics unless the stage says otherwise.
Overflow counts global routing edges over their real capacity, DRC the
router's markers and the kit's DRC deck, and the area is standard-cell area
without fill.

====================  ===================  =======  ======================  ======  ===  ==================  ========  ==========  ==========
Run                   Record               Netlist  Stage reached           WNS     TNS  Hold                Overflow  DRC         Area (um2)
====================  ===================  =======  ======================  ======  ===  ==================  ========  ==========  ==========
First placement       first_placement      8 taps   detailed placement,     0.719   0    -0.567              not       not run     822,282
                                                    ideal clocks                                             routed
SRAM macro tree       routed_flow          8 taps   routed, layout tool's   0.855   0    0.077               0         0 router    851,746
                                                    extraction
Clock trunk           clock_trunk          8 taps   clock tree, estimate    0.274   0    0.101               not       not run     862,312
                                                                                                             routed
SRAM leaves           routed_flow          8 taps   sign-off, stopped in    0.608   0    0.043, shift 0.008  0         0 router,   855,408
                                                    the extra DRC rules                                                0 main
clk_cfg root delay    routed_flow          4 taps   sign-off, FAIL          0.622   0    0.045               0         0           781,304
                                                    (clock slew)
SRAM buffers          routed_flow          4 taps   sign-off, PASS          0.633   0    0.062, shift 0.062  0         0           778,570
Shift margin 0.15     routed_flow          4 taps   sign-off, FAIL          0.653   0    0.057, shift 0.057  0         0           746,602
                                                    (gate-level bench)
Clock trunk, second   clock_trunk,         4 taps   sign-off, PASS          0.628   0    0.024, shift 0.024  0         0           749,712
                      routed_flow
RTL freeze            rtl_freeze_signoff   4 taps   make signoff, PASS      0.628   0    0.024, shift 0.024  0         0           749,712
Input region          input_path           4 taps   sign-off slack, FAIL    0.492   0    -0.006 (shift)      0         0 router    749,717
                                                    (shift hold)
Modes at global       closure_signoff      4 taps   sign-off slack, PASS    0.436   0    0.002 (shift)       0         not run     not run
route
Shift hold on         closure_signoff      4 taps   sign-off slack, PASS    0.506   0    0.013, shift 0.013  0         not run     not run
global routes
Corner wire RC        closure_signoff      4 taps   sign-off slack, PASS    0.584   0    0.050, shift 0.050  0         not run     not run
Closure sign-off      closure_signoff      4 taps   make signoff, FAIL      0.584   0    0.050, shift 0.050  0         0           758,521
                                                    (record only)
Release 1.0           release_1_0          4 taps   signoff --release,      0.584   0    0.050, shift 0.050  0         0, extra    758,521
                                                    PASS                                                               rules 0
Reset trees, first    release_1_1          4 taps   sign-off slack, PASS    0.683   0    0.054, shift 0.054  0         not run     not run
Release 1.1 sign-off  release_1_1          4 taps   make signoff, PASS      0.741   0    0.073, shift 0.053  0         0           756,079
Release 1.2 sign-off  release_1_2          4 taps,  make signoff, PASS      0.636   0    0.072, shift 0.056  0         0           773,417
                                           ECO      (both configurations)
Spare plan, first     release_1_3          4 taps,  sign-off, PASS          0.644   0    0.072, shift 0.056  0         0           792,824
                                           ECO
Release 1.3 sign-off  release_1_3          4 taps,  make signoff, PASS      0.642   0    0.072, shift 0.056  0         0, extra    798,160
                                           ECO      (three configurations)                                             rules 0
Gated layout, first   release_2_0          4 taps,  sign-off, FAIL (rtl,    0.643   0    0.065, shift 0.065  0         0           819,310
                                           gated    frozen pins)
Gated layout          release_2_0          4 taps,  sign-off, PASS          0.772   0    0.054, shift 0.054  0         0           821,083
                                           gated
Release 2.0 sign-off  release_2_0          4 taps,  make signoff, PASS      0.772   0    0.054, shift 0.054  0         0           821,083
                                           gated    (four configurations)
Metal change, first   release_2_1          4 taps,  sign-off slack, FAIL    0.772   0    -0.010, shift       0         not run     821,083
                                           metal    (hold, new path)                     -0.010
Metal change          release_2_1          4 taps,  sign-off, PASS          0.772   0    0.052, shift 0.052  0         0           821,083
                                           metal
Release 2.1 sign-off  release_2_1          4 taps,  make signoff, PASS      0.772   0    0.052, shift 0.052  0         0, extra    821,083
                                           metal    (five configurations)                                              rules 0
First placement at    release_3_0          4 taps,  detailed placement,     -0.797  109  -0.514              not       not run     not run
150 MHz                                    2.1 RTL  ideal clocks                                             routed
Grade, first route    release_3_0          4 taps,  sign-off, FAIL          0.346   0    0.032, shift 0.032  0         0           852,540
                                           150 MHz  (SRAM DOUT load)
Grade layout          release_3_0          4 taps,  sign-off, OPEN          0.362   0    0.012, shift 0.012  0         0, extra    866,144
                                           150 MHz  (locked overflow run)                                              rules 0
Release 3.1 sign-off  release_3_1          4 taps,  make signoff, PASS      0.362   0    0.012, shift 0.012  0         0           866,144
                                           150 MHz  (six configurations)
Release 4.0 sign-off  release_4_0          4 taps,  sign-off, PASS          0.783   0    0.080, shift 0.080  0         0           799,267
                                           4 SRAMs  (first routed run)
Release 4.0, clean    release_4_0          4 taps,  make signoff, PASS      0.783   0    0.080, shift 0.080  0         0, extra    799,267
make signoff                               4 SRAMs  (seven configurations)                                             rules 0
Release 2.2, first    release_2_2          4 taps,  sign-off, FAIL          0.773   0    0.054, shift 0.054  36, then  0 router,   878,311
sign-off                                   SNR ECO  (record only)                                            rerouted  0 main
Release 2.2 sign-off  release_2_2          4 taps,  sign-off, PASS          0.773   0    0.054, shift 0.054  36, then  0, extra    878,311
                                           SNR ECO  (recorded)                                               rerouted  rules 0
Release 2.2, clean    release_2_2          4 taps,  make signoff, PASS      0.773   0    0.054, shift 0.054  36, then  0, extra    878,311
make signoff                               SNR ECO  (eight configurations)                                   rerouted  rules 0
Release 2.3 sign-off  release_2_3          4 taps,  sign-off, PASS          0.572   0    0.054, shift 0.054  37, then  0, extra    880,621
                                           ECO      (recorded)                                               rerouted  rules 0
Release 3.2 sign-off  release_2_3          4 taps,  sign-off, PASS          0.362   0    0.079, shift 0.043  0         0, extra    845,209
                                           150 MHz  (recorded)                                                         rules 0
Release 4.1 sign-off  release_2_3          4 taps,  sign-off, PASS          0.802   0    0.083, shift 0.057  0         0, extra    796,489
                                           4 SRAMs  (recorded)                                                         rules 0
Releases 2.3, 3.2,    release_2_3          4 taps   make signoff, PASS      0.572,  0    0.054, 0.043,       as above  0, extra    as above
4.1, clean make                                     (three configurations)  0.362,       0.057                         rules 0
signoff                                                                     0.802
====================  ===================  =======  ======================  ======  ===  ==================  ========  ==========  ==========

``signoff.csv`` holds the main figures of the last recorded sign-off of each
configuration and is written by ``signoff run signoff/NAME.toml --record``.
``layout.png`` is release 1.1's routed layout and ``placement.png`` its placed
one, both drawn by ``make picture``. ``layout_eco.png`` is release 1.2's routed
layout and ``eco_cells.png`` the same with the ECO's new cells marked, both
drawn by ``make eco-pictures`` in the run Release 1.2 sign-off.
``spare_cells.png`` is release 1.3's routed layout with its spare cells
marked, drawn by ``make spare-pictures`` in the run Release 1.3 sign-off.
``layout_lp.png`` is release 2.0's routed layout with its clock gates marked,
drawn by ``make lp-picture`` in the run Gated layout. ``metal_fix.png`` is the
region of release 2.1's change in release 2.0 and in release 2.1, drawn by
``make metal-picture`` in the run Metal change.
``layout_150.png`` is release 3.0's routed layout with its two-cycle read
registers and clock gates marked, drawn by ``make speed-picture`` in the run
Grade layout. ``layout_4sram.png`` is release 4.0's routed layout with the
output FIFO's cells marked red and the pilot buffer's capture flops yellow,
drawn by ``make derivative-picture`` in the run Release 4.0 sign-off. The
marked pictures were drawn again in release 4.0 with north up, from the same
routed DEFs: the drawing script had reversed its rows twice and drew them
with north down.
``layout_snr.png`` is release 2.3's routed layout with the ECO's new flops
marked yellow and its other new cells red, drawn by ``make snr-pictures``
(part of ``make snr``) in the run Release 2.3 sign-off; ``layout_150.png``
and ``layout_4sram.png`` now show releases 3.2 and 4.1, drawn by ``make
speed-picture`` and ``make derivative-picture`` in the runs Release 3.2
sign-off and Release 4.1 sign-off. The pictures of releases 2.2, 3.0 and 4.0
are in the repository at commit 78dadb9.
