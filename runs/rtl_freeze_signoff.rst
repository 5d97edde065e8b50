Sign-off at RTL freeze
======================

This run rebuilt every stage from the frozen RTL (commit 62aebc8, ``TAPS`` = 4) with the outline frozen
at that RTL's synthesized cell area, and ran ``make signoff`` on the result: the sign-off command, then
the project's own checks. It is the first whole sign-off on files that all come from one build, and it
decided the RTL freeze.

Result
------

The sign-off command passed every check that applies::

  SIGNOFF PASS demod: 30 passed; not applicable: frozen, rebuilt, levels, faults

=========================================  ======================================
Figure                                     Value
=========================================  ======================================
Synthesized cells                          37,585 (35,869 without buffers and ties)
Routed cells, no fill                      44,496, 749,712 um2
Utilization                                53.1% at synthesis, 58.9% routed
Setup, func, slow                          +0.628 ns (``pilot_ram0`` read into its capture flop)
Hold, func and shift, fast                 +0.024 ns (into ``header_ram`` write data)
Recovery and removal, worst                +0.185 ns (shift, fast, ``rst_adc_n``)
clk_core insertion, slow                   1.352 to 1.526 ns, skew 0.175 ns
Other skews, slow                          clk_cfg 0.055, clk_adc 0.031, clk_fec 0.044 ns
clk_cfg mean against clk_core              +0.136 ns slow, +0.022 ns fast
Static IR drop                             VDD 0.083%, VSS 0.050%
Power, workload, typical                   49.3 mW
Coverage                                   lines 99.2%, branches 97.2%
Mutants                                    29 of 30, control 18 of 20
=========================================  ======================================

Some lines of the report::

  setup/func/slow_1p08V_125C  0.62801 ns (at least 0), u_pilot_phase.pilot_ram0.u_macro/B_DOUT[8] to u_pilot_phase.captured[0][8]$_DFF_P_/D
  hold/func/fast_1p32V_m40C   0.024171 ns (at least 0), u_frame_sync.take_i[3]$_DFFE_PP_/Q to u_frame_sync.header_ram.u_macro/A_DIN[13]
  drop/VDD                    0.083 % (at most 3), 0.996 mV at rebuffer9966 (1396.83, 600.852)
  lvs top/demod               compared 274685 instances, 50623 nets and 183 ports

Own checks
----------

==========================  ==========================================================
Check                       Result
==========================  ==========================================================
``make checks``             clocks, resets (3,024 reset flops, fanout 8 at most) and
                            utilization pass
``make check-floorplan``    pass
``make scan-sim``           all eight chains shift through the final netlist
``make xcheck``             the RTL passes all five reset cases
``make xcheck-netlist``     fails the case in which ``rst_fec_n`` is released before
                            ``rst_core_n`` was ever asserted (listed in
                            ``signoff/pending``)
==========================  ==========================================================

Not checked
-----------

* The kit's extra DRC rules, which ``[decks] extra_rules = false`` leaves out, as a release of a block of
  this size does. A separate run of them on the same GDS (``make signoff-drc-extra``) passed in 2,295 s
  with no marker. The kit's density rules were not run, because the block has no metal fill.
* The hold slack into ``header_ram`` is 24 ps at the fast corner, the thinnest margin of the block.
