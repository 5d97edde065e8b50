Release 1.1 sign-off
====================

Release 1.1 revises the layout scripts and the testbench of release 1.0. The RTL is the frozen one
(commit 62aebc8, ``TAPS`` = 4), and the outline is unchanged. This run rebuilt every stage from a clean
checkout of the release commit with ``build/`` empty and four threads in every stage, ran ``make
signoff`` and then ``make views check-views check-view-timing``. The flow, constraints and testbench are
those of commit 40e475f, and the testbench that of commit e334a29. Later commits change documents and
run records only.

Reset trees
-----------

Release 1.0 held the ``u_core_reset`` flops at 25 different depths, 5 to 29 buffers below the test mode
multiplexer, with 503 buffers, most of them ``sg13g2_buf_1``. A walk of each saved stage found the
cause in global placement: its timing-driven mode kept the buffers of its own repair of the 2,262-load
root net, which it built as chains (depths 2 to 15 after ``3_global_place``), and the repair passes of
detailed placement and global routing deepened them. The same happened to every domain.

The root nets are now kept from the placer's repair, and a stage of its own after scan stitching
(``flow/reset_tree.tcl``) builds each tree: the flops are grouped by placement, at most 8 within 60 um of
the first, a buffer goes at each group's centre, and the buffers are grouped by 8 level by level up to
one root buffer beside the synchronizer, which moves with its multiplexer to the centroid of its flops.
The tree's nets and buffers are kept from repair, since area recovery had sized the leaves down to
``sg13g2_buf_1`` with 0.6 ns edges in a first try. A first grouping by recursive halving alone left
leaves that spanned up to 300 um, because a group of 8 took outlying flops along, and put the core's
latest release 2.017 ns after the clock. The grouping by radius brought that to 1.838 ns.

``make check-reset-trees`` fails on the release 1.0 layout with 13 faults and passes here. Release is
the rising arrival at RESET_B at the slow corner, with derating, on the flow's parasitics.

========================  ==============  ===========  ===============  ==================  ==================
Synchronizer              Flops           Levels       Buffers          Release, slow (ns)  Release, slow (ns)
                                          1.0 / 1.1    1.0 / 1.1        release 1.0         release 1.1
========================  ==============  ===========  ===============  ==================  ==================
``u_core_reset``          2,262           5-29 / 4     503 / 390        2.859 to 7.495      2.794 to 3.532
``u_core_crossing_reset`` 77              0-9 / 3      18 / 15          2.132 to 5.201      2.502 to 2.945
``u_cfg_reset``           276             1-7 / 3      49 / 44          2.767 to 5.072      2.743 to 3.173
``u_cfg_crossing_reset``  74              1-4 / 3      14 / 16          2.545 to 3.748      2.873 to 3.310
``u_adc_reset``           74              1-6 / 3      21 / 13          1.694 to 2.724      1.775 to 2.068
``u_fec_reset``           261             5-13 / 3     67 / 43          1.991 to 4.155      1.747 to 2.147
========================  ==============  ===========  ===============  ==================  ==================

The core release now reaches its last flop 1.838 ns after the latest ``clk_core`` insertion at those
flops, against 5.725 ns in release 1.0 and the margin of 2.2 ns that the specification derives. In
shift, removal is timed from the reset port through the multiplexer, and every tree flop holds more than
0.4 ns of removal at the fast corner on its levels alone, so no delay stage was added at any root.

SRAM clock pins
---------------

Each SRAM clock pin now joins the branch of the flops that capture its read data, or of the flops that
launch into it for a port that is only written, beside the pin. ``make macro-clocks`` gives each pin's
arrival against the mean of those flops, without derating, on the sign-off's parasitics.

=============================  ===================  ===================
Pin, slow corner               Release 1.0 (ns)     Release 1.1 (ns)
=============================  ===================  ===================
``pilot_ram3`` B_CLK, capture  +0.111               -0.022
``pilot_ram1`` B_CLK, capture  +0.012               -0.007
``pilot_ram2`` B_CLK, capture  -0.057               -0.026
``out_ram0`` A_CLK, launch     +0.100               +0.023
``header_ram`` B_CLK, capture  -0.043               -0.025
=============================  ===================  ===================

Every SRAM clock pin now lies within 0.042 ns of its flops at the slow corner.

Stop and restart run
--------------------

The run now meets its pass criterion: every frame that starts on the stream ends at its full length, no
frame is cut by ``rst_fec_n``, and one frame (order 5) is completed with erasures to its last word. The
resets are held for exactly their minimum lengths, ``clk_core`` restarts three times on each ``clk_cfg``
edge, and orders 1 and 2 stop ``clk_adc`` with a symbol in transit (test plan, section Stop and restart
run). It takes 45,437 ``clk_core`` cycles, against 47,321 in release 1.0 and the goal of 49,999.

The testbench's other runs released ``rst_fec_n`` 12 ns into the power-up reset, before ``rst_core_n``
had been held for its minimum, against the interface specification's power-up order, and could release
a reset after its edge count but short of its minimum in ns (``rst_fec_n`` down to 1.6 ns). Both were
fixed in commit e334a29, and ``test=resets`` now fails unless each ``rst_fec_n`` abandons the frame on
the stream. Every run passes as before, with the same coverage and mutant scores.

Result
------

The first ``make signoff`` on the build passed every check but ``record``, whose only miss was the new
stop and restart count::

  FAIL  record       16 of 17 items passed, 0 s
          fail bench_stop_restart_cycles: 45437, recorded as 47321 (within 946)

``signoff run signoff/demod.toml --record`` renewed ``runs/signoff.csv``, and the clean checkout of the
release commit (e334a29) then gave the same figures, the same routed DEF, a GDS that differs only in
its time stamps, and::

  SIGNOFF PASS demod: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every project check passed (clocks, resets, reset trees, utilization, floorplan and chains, scan shift,
four-state simulation of the RTL) but the four-state case of the netlist that stays listed in
``signoff/pending``. ``make signoff-drc-extra`` ran the kit's 862 extra DRC rules on the GDS of commit
af242f9, whose records equal this one's but for the time stamps, in 41 minutes and found no marker. The
views timed the routed netlist within 0.7 ps (setup, slow) and 0.1 ps (hold, fast) of the sign-off.

=========================================  ======================================  ======================================
Figure                                     Release 1.0                             Release 1.1
=========================================  ======================================  ======================================
Setup, func, slow                          +0.584 ns (``pilot_ram3`` read)         +0.741 ns (``pilot_ram2`` read)
Hold, func, fast                           +0.050 ns (``header_ram`` write data)   +0.073 ns (``pilot_ram2`` read address)
Hold, shift, fast                          +0.050 ns (``header_ram`` write data)   +0.053 ns (``scan_in[5]`` into chain 5)
Recovery, func, slow and fast              +1.838, +5.602 ns                       +5.730, +7.101 ns
Removal, func, slow and fast               +0.819, +0.294 ns                       +1.143, +0.435 ns
Recovery, shift, slow and fast             +22.456, +26.260 ns                     +26.139, +27.697 ns
Removal, shift, slow and fast              +0.351, +0.116 ns                       +0.519, +0.163 ns
clk_core insertion, slow                   1.472 to 1.685 ns, skew 0.213 ns        1.481 to 1.617 ns, skew 0.136 ns
clk_core insertion, fast                   0.684 to 0.804 ns, skew 0.120 ns        0.674 to 0.730 ns, skew 0.056 ns
clk_cfg mean against clk_core, slow        +0.200 ns                               +0.255 ns
Routed cells, no fill                      45,046, 758,521 um2                     44,790, 756,079 um2
Utilization, routed                        59.2%                                   59.2%
Wire length                                2.058 m                                 2.033 m
Power, workload, typical                   49.7 mW (clock 11.6 mW)                 49.6 mW (clock 11.7 mW)
Static IR drop                             VDD 0.066%, VSS 0.045%                  VDD 0.114%, VSS 0.037%
Stop and restart run                       47,321 cycles, 6 frames cut             45,437 cycles, none cut
=========================================  ======================================  ======================================

The removal figures in ``shift`` are those of the synchronizers' own first stages, which the reset port
clears directly. Their worst path, ``rst_core_n`` into ``u_core_reset.sync_stage1`` at the fast corner,
gained 47 ps. Some lines of the report::

  setup/func/slow_1p08V_125C     0.74106 ns (at least 0), u_pilot_phase.pilot_ram2.u_macro/B_DOUT[31] to u_pilot_phase.captured[2][31]$_DFF_P_/D
  hold/func/fast_1p32V_m40C      0.073259 ns (at least 0), u_pilot_phase.ram_read_address[4]$_DFFE_PP_/Q to u_pilot_phase.pilot_ram2.u_macro/B_ADDR[4]
  recovery/func/slow_1p08V_125C  5.7297 ns (at least 0), u_core_reset.sync_stage2$_DFF_PN0_/Q to u_pilot_phase.u_estimator.u_cordic.x[6]$_DFFE_PP0P_/RESET_B
  removal/shift/fast_1p32V_m40C  0.16302 ns (at least 0), rst_core_n to u_core_reset.sync_stage1$_DFF_PN0_/RESET_B

Margins and what stays open
---------------------------

No margin that release 1.0 listed was lost. The hold into ``header_ram`` write data rose from +0.050 to
+0.088 ns at the fast corner, and the removal of ``rst_core_n`` in shift from +0.116 to +0.163 ns. The
thinnest margins are now the hold of ``scan_in[5]`` in shift (+0.053 ns at fast), which the second shift
hold repair holds at its margin of 0.05 ns on the global routes, and the hold into the ``pilot_ram2`` read
address (+0.073 ns). The ``clk_cfg`` mean moved 0.055 ns later against ``clk_core``'s and lies 0.255 ns
after it at slow, against the limit of 0.3 ns. The VDD drop rose to 0.114%, still far below 3%. The
``rst_cfg_n`` path from its pin to its synchronizer grew from 0.68 to 0.95 ns at slow with the new
placement, whose cause was not traced, so the chip has 7.17 ns of the cycle left for it (integration
notes, section Constraints for the chip).

The four-state case of the netlist at power-up stays listed, the kit's density rules were not run, and
the three surviving mutants remain. ``test=reset_sweep`` still releases the resets from power-up in a
random order on purpose. The clock stop in the stop and restart run is always longer than the
32-cycle stall limit.
