Closure sign-off
================

This run rebuilt every stage from a clean checkout of commit d672561 with ``build/`` empty and ran
``make signoff`` on the result. It is the first whole sign-off after the input logic was given its own
placement region beside its pins (run record Input path), the wire capacitance of
the flow was scaled to the sign-off corners, and the shift hold repair was repeated on the global routes.
The RTL is the frozen one (commit 62aebc8, ``TAPS`` = 4), and the flow pins four threads in every stage.

Result
------

The sign-off command passed every check but ``record``, which compares the figures with
``runs/signoff.csv`` of the RTL freeze::

  FAIL  record       16 of 17 items passed, 0 s
          fail wire_length_um: 2.0579e+06, recorded as 1.9589e+06 (within 3.92e+04)
  SIGNOFF FAIL demod (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The wire length grew by 5% because the header buffer and the input logic moved. A run with ``--record``
on the same build then renewed ``runs/signoff.csv``, and the release checkout's ``make signoff`` gives
SIGNOFF PASS against it (run record Release 1.0).

=========================================  ======================================  ======================================
Figure                                     RTL freeze                              Closure sign-off
=========================================  ======================================  ======================================
Synthesized cells                          37,585                                  37,585
Routed cells, no fill                      44,496, 749,712 um2                     45,046, 758,521 um2
Utilization, routed                        58.9%                                   59.2%
Wire length                                1.959 m                                 2.058 m
Setup, func, slow                          +0.628 ns (``pilot_ram0`` read)         +0.584 ns (``pilot_ram3`` read)
Hold, func and shift, fast                 +0.024 ns (``header_ram`` write data)   +0.050 ns (``header_ram`` write data)
Removal, worst                             +0.185 ns (shift, fast, ``rst_adc_n``)  +0.116 ns (shift, fast, ``rst_core_n``)
Recovery, func, slow                       +2.800 ns                               +1.838 ns
clk_core insertion, slow                   1.352 to 1.526 ns, skew 0.175 ns        1.472 to 1.685 ns, skew 0.213 ns
Other skews, slow                          0.055, 0.031, 0.044 ns                  clk_cfg 0.019, clk_adc 0.074, clk_fec 0.066 ns
clk_cfg mean against clk_core, slow        +0.136 ns                               +0.200 ns
Clock slew, typical                        51.5 ps                                 65.1 ps
Static IR drop                             VDD 0.083%, VSS 0.050%                  VDD 0.066%, VSS 0.045%
Power, workload, typical                   49.3 mW                                 49.7 mW
Coverage, lines and branches               99.2%, 97.2%                            99.2%, 97.2%
Mutants, all and control                   29 of 30, 18 of 20                      29 of 30, 18 of 20
=========================================  ======================================  ======================================

The clock figures are those of ``make check-clocks``, which now runs in the layout tool. The RTL freeze
figures came from OpenROAD, whose fast corner had read no wire load (tools README, Notes).

Some lines of the report::

  setup/func/slow_1p08V_125C    0.58446 ns (at least 0), u_pilot_phase.pilot_ram3.u_macro/B_DOUT[16] to u_pilot_phase.captured[3][16]$_DFF_P_/D
  hold/func/fast_1p32V_m40C     0.050036 ns (at least 0), u_frame_sync.take_q[4]$_DFFE_PP_/Q to u_frame_sync.header_ram.u_macro/A_DIN[4]
  removal/shift/fast_1p32V_m40C 0.11638 ns (at least 0), rst_core_n to u_core_reset.sync_stage1$_DFF_PN0_/RESET_B
  drop/VDD                      0.065583 % (at most 3), 0.787 mV at _55913_ (1385.32, 571.179)
  top/demod                     compared 272215 instances, 51168 nets and 183 ports

Margins
-------

Setup lost 44 ps. The worst path is still an SRAM read into its capture flop, now from ``pilot_ram3``.
The clk_core insertion grew by 0.12 to 0.16 ns with the new placement, and the cause of the setup loss
was not traced further. Hold gained 26 ps, because the flow's fast corner now reads the sign-off's
capacitance, so its hold repair aims at what the sign-off measures. The worst removal is now that of
``rst_core_n`` in shift at the fast corner, +0.116 ns. In shift the reset pins drive their flops
directly, and the removal counts from the clk_core mean arrival at the port registers (0.728 ns), while
the core reset synchronizer's first stage is clocked at 0.800 ns and the path from the pin takes
0.167 ns. The removal of ``rst_adc_n``, +0.185 ns before, no longer binds.

Runs that led here
------------------

The first routed layout with the input region failed shift hold by 5.7 ps, from
``u_out_fifo.read_idle`` into ``u_fec_idle_sync.sync_stage1`` (run record Input
path). The shift paths were repaired only on the placement estimate after the clock tree, and routing
ends the clk_cfg tree later against the others. A first try read both modes' constraints into the global
route session, so that its repair would mend both. The session's reports showed the functional paths
only, the repair did not reach that path, and sign-off gave +0.002 ns on it, so the change was dropped. A stage of
its own with the shift constraints alone (``flow/route_shift_hold.tcl``) then repaired it on the global
routes: +0.013 ns at sign-off, now on the ``out_ram0`` write data in both modes. The flow's estimates
used the nominal wire capacitance at both corners, and its fast-corner hold read 37 ps better than the
sign-off there. With the capacitance scaled to the sign-off's corners (``flow/wire_rc.tcl``), the repair
aims at what the sign-off measures, which gave this run.

Own checks
----------

==========================  ==========================================================
Check                       Result
==========================  ==========================================================
``make checks``             clocks, resets (3,024 reset flops, fanout 8 at most) and
                            utilization (53.1% at synthesis, 59.2% routed) pass
``make check-floorplan``    pass, with the new input region rule
``make scan-sim``           all eight chains shift through the final netlist
``make xcheck``             the RTL passes all five reset cases
``make xcheck-netlist``     fails the case in which ``rst_fec_n`` is released before
                            ``rst_core_n`` was ever asserted (listed in
                            ``signoff/pending``, settled by analysis)
``make check-view-timing``  the views time the netlist within 1.5 ps of the sign-off
==========================  ==========================================================

Weaknesses found
----------------

* The SRAM clock pins get a leaf buffer copied from the nearest register leaf whose parent net has room.
  For ``pilot_ram3`` that leaf is 296 um (``A_CLK``) and 299 um (``B_CLK``) away, on the southeast tap,
  so the read port is clocked 0.312 ns after its capture flops, and that read is the worst setup path.
  Choosing the leaf by the tap of the capture flops rather than by distance would win setup back. It was
  not changed, because the path meets timing by 0.584 ns.
* The reset tree from ``u_core_reset`` holds about 30 buffers in series after repair, and the recovery
  margin fell from +2.800 to +1.838 ns.
* The path from ``rst_adc_n`` to its synchronizer grew from 0.53 to 0.94 ns, because ``u_adc_reset`` now
  sits in the input region. The chip keeps 7.18 ns of the 8.333 ns bound on that reset (integration
  notes, section Constraints for the chip).

Not checked
-----------

* The kit's extra DRC rules, which ``[decks] extra_rules = false`` leaves out, as a release of a block of
  this size does. A separate run of them on this GDS (``make signoff-drc-extra``, 862 rules in 2,109 s)
  found no marker (run record Release 1.0). The density rules were not run, because the block has no
  metal fill.
* The thinnest margin is now the removal of ``rst_core_n`` in shift at the fast corner, +0.116 ns.
