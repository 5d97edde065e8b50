Release 4.0 sign-off
====================

Release 4.0 is the derivative of release 2.1 with four SRAMs: the pilot buffer in two 512x32 macros, the
output FIFO in one 1024x32 and ``header_ram`` as before, laid out in the smaller outline that the 53% rule
gives for them. The function, ports, registers, ID, clocks, modes and port budgets are release 2.1's. Its
RTL is release 2.1's with ``derivative/rtl.patch``, its bench is the 150 MHz grade's at 8.333 ns with
``derivative/tb.patch`` and ``derivative/tb_survivors.patch`` after the grade's patches, and it is signed
off under
``signoff/demod_4sram.toml``, which includes the locked ``signoff/demod_4sram.limits.toml``. The
specification's section Derivative with four SRAMs gives the plan, and the design review's cases D1 and E1
to E9 its review.

This run is ``make derivative`` and the sign-off of commit ff1ff9f, recorded with ``--record``: SIGNOFF
PASS on ``demod_4sram``, 30 checks. The layout took the first floorplan as planned, and the first routed
run met every check, so no ECO stage was run on the routed database. The first sign-off of the same
layout failed only the record check, since no row existed yet. A second one failed its ``macros`` check,
because a rebuild of the source folder removed the RTL while it ran, and was run again.

Release run
-----------

The release is commit 150697b (documents follow it). ``make signoff`` on a clean checkout of it with
``build/`` empty and the thread counts pinned took 82 minutes (4,943 s): SIGNOFF PASS on ``demod`` (30
checks), ``demod_eco``, ``demod_spare``, ``demod_lp``, ``demod_metal``, ``demod_150`` and ``demod_4sram``
(31 each, the record check among them). The routed DEFs of releases 1.1 to 2.1 keep the SHA-256 of their
records (e0c95fe7..., 180a3b51..., 40c1c326..., da12da33..., e9b5ecd2...), release 3.1's is release 3.0's
(9be0498494d5bd6b...), and release 4.0's is 9a7a8547e8d22e78..., the same as this run's. Every own check
passes but the listed four-state case ``xcheck_netlist_core_alone``, which makes ``make signoff`` end with
an error, as on every release. The release run's bench carries the flush sweep, so its coverage is 99.6%
of lines and 96.6% of branches, and the other figures equal this run's.

First placement
---------------

The RTL froze at 38,253 synthesized cells and 581,571 um2 of cell area, so the core is (581,571 +
661,734) / 0.53 = 2,345,858 um2, 1,875.84 x 1,251.18 um, and the die 1,906.56 x 1,281.42 um. The first
placement, by the release flow with scan flops, clock gates, OCV and uncertainty in, met every class at
the slow corner (``make derivative-classes``, ``doc/derivative_placement.inc``). The classes nearest to
failing, beside release 2.0's placement in its own outline:

======================================  =========  =======  ================  ================
Class                                   Endpoints  Failing  Worst slack (ns)  Release 2.0 (ns)
======================================  =========  =======  ================  ================
``clk_core`` logic, ``u_equalizer``     1562       0        +0.769            +0.872
SRAM read, ``pilot_ram1``               32         0        +0.822            +0.820
SRAM read, ``pilot_ram0``               32         0        +0.823            +0.822
``clk_core`` logic, ``u_carrier_loop``  1094       0        +0.829            +0.818
``clk_core`` logic, ``u_pilot_phase``   2592       0        +0.848            +0.923
SRAM read, ``out_ram``                  25         0        +1.548            +2.438 (``out_ram0``)
SRAM read, ``header_ram``               20         0        +2.053            +2.035
======================================  =========  =======  ================  ================

The first listing of the placement had no ``out_ram`` read, because its timer had been given the views of
the 256x32 and 512x32 alone, so the 1024x32 had no arcs. The listing now reads the derivative's masters.
Global routing left 0 edges over their real capacity (5 over the flow's adjusted capacity, each with free
tracks), and the router left 0 markers.

Layout
------

The worst setup path is a pilot read, as in release 2.1::

   setup/func/slow_1p08V_125C  0.78294 ns, u_pilot_phase.pilot_ram1.u_macro/B_DOUT[0] to u_pilot_phase.captured[1][0]$_DFF_P_/D

The ``out_ram`` read into ``clk_fec`` keeps +1.508 ns at the slow corner with the sign-off's parasitics
(``make derivative-routed-classes``), against the specification's 1.50 ns at the tree's slews. The
thinnest hold is a write into ``header_ram``, and the ``out_ram`` write side holds at both corners (``make
derivative-sram-paths``)::

   hold/func/fast_1p32V_m40C  0.079801 ns, u_frame_sync.take_i[7]$_DFFE_PP_/Q to u_frame_sync.header_ram.u_macro/A_DIN[17]
   sram paths: fast_1p32V_m40C u_out_fifo.out_ram.u_macro A input hold slack 0.114 from u_out_fifo.write_enable$_DFF_PP0_/Q
   sram paths: slow_1p08V_125C u_out_fifo.out_ram.u_macro A input hold slack 0.326 from u_out_fifo.write_word[7]$_DFFE_PP_/Q
   sram paths: slow_1p08V_125C u_out_fifo.out_ram.u_macro read setup slack 1.508 to u_out_fifo.read_data0[11]$_DFF_P_/D

The frozen check compares the ports and their order along each edge with release 2.0's routed DEF and
passes, 2 of 2, across the two outlines. The floorplan check holds the 29 stream pins in the output band
between the halos (y 440.49 to 579.92 um) and the 181 pins in release 2.0's order on every edge.

Results
-------

=====================================================  ==================  ==================
Figure                                                 Release 2.1         Release 4.0
=====================================================  ==================  ==================
Die (um), area (um2)                                   2,142.24 x          1,906.56 x
                                                       1,436.40,           1,281.42,
                                                       3,077,115           2,443,104
Core (um), area (um2)                                  2,111.52 x          1,875.84 x
                                                       1,406.16,           1,251.18,
                                                       2,969,135           2,347,013
SRAMs, area (um2)                                      7, 1,000,167        4, 661,734
Synthesized cells, registers, cell area (um2)          38,551, 5,779,      38,253, 5,678,
                                                       588,737             581,571
Routed cells with spares, area (um2), utilization      48,832, 821,083,    47,210, 799,267,
                                                       61.3%               62.2%
Wire (um)                                              2,170,680           1,916,300
Setup slack, func, slow (ns)                           +0.772 (pilot       +0.783 (pilot
                                                       read)               read)
Pilot reads, setup slow (ns)                           +0.772 to +0.790    +0.782, +0.792
``header_ram`` read, setup slow (ns)                   +1.048              +1.668
``out_ram`` read on ``clk_fec``, setup slow (ns)       +2.399, +2.403      +1.508
``clk_core`` logic, worst class, slow (ns)             +1.015 (equalizer)  +0.930 (pilot_phase)
Setup slack, shift, slow (ns)                          +24.462             +24.229
Hold slack, func and shift, fast (ns)                  +0.052, +0.052      +0.080, +0.080
``out_ram`` write hold, fast and slow (ns)             +0.093, +0.284      +0.114, +0.326
Recovery, func, slow (ns)                              +5.719              +5.717
Removal, worst, shift, fast (ns)                       +0.163              +0.212 (``rst_cfg_n``)
``clk_core`` insertion, slow (ns), skew                1.641 to 1.793,     1.453 to 1.709,
                                                       0.152               0.256
Skew of ``clk_cfg``, ``clk_adc``, ``clk_fec``, slow    0.113, 0.200,       0.144, 0.100,
(ns)                                                   0.345               0.245
``clk_cfg`` mean against ``clk_core``'s, slow (ns)     -0.133 (bound 0.3)  -0.032 (bound 0.3)
Core reset release after the clock, slow (ns)          1.795               1.728
Reset flops; longest scan chain                        3,117; 901          3,108; 885
Clock gates open in reset                              54 of 54            54 of 54
Power at the workload (mW)                             35.27               35.05 (estimate
                                                                           35.66)
Clock tree, sequential, combinational, macro (mW)      9.20, 15.78,        8.56, 15.27,
                                                       7.66, 2.63          7.39, 3.83
SRAM share of the power                                7.5%                10.9%
IR drop, VDD and VSS                                   0.053%, 0.051%      0.044%, 0.057%
DRC main rules; LVS; antennas                          0; 0; 0             0; 0; 0
Spares, ties; farthest cell from a gate, a flop (um)   1,342, 551;         1,178, 476;
                                                       187.8, reported     119.1, 135.2
Coverage, lines and branches                           99.6%, 96.3%        99.6%, 96.6%
Mutants, all and control                               29 of 30, 17 of 20  29 of 30, 17 of 20
Mutants of the changed modules, all and control        27 of 30, 17 of 20  26 of 30, 19 of 20
Kit's extra DRC rules                                  0 markers           0 markers (41 minutes)
=====================================================  ==================  ==================

Release 2.1's layout figures are those of its own run record, its SRAM paths timed again on its routed
DEF with its sign-off's parasitics by the same scripts. The power is 0.61 mW below the estimate, mostly in the clock tree
(8.56 mW against 8.80 mW) and the combinational logic (7.39 mW against 7.66 mW) of a die 20.6% smaller,
and the macros take 3.83 mW against the estimated 3.82 mW. The energy of the workload is 17,275 nJ against
release 2.1's 17,385 nJ.

.. image:: layout_4sram.png
   :width: 640
   :alt: routed layout of release 4.0, output FIFO red, pilot capture flops yellow

The picture (``make derivative-picture``, from this run) shows the routed layout with north up. The
output FIFO's cells are red, in the output band between ``out_ram`` in the southeast corner and
``pilot_ram1``, and the pilot buffer's 64 capture flops yellow, along the DOUT edges of both pilot macros
in the pilot channel.

Checks of the project
---------------------

The own checks (``make derivative-checks``) pass on the routed layout with its spares: clocks, resets,
reset trees (one depth in every tree, core release 1.728 ns after the latest insertion against 2.2 ns),
utilization, floorplan and chains (with the output band and the pin order), gates open in reset (54 of
54), and scan shift through all 8 chains. The four-state simulation of the netlist fails the listed case
``xcheck_netlist_core_alone`` as on every release. ``make derivative-bench-faults`` shows both new bench
steps pass on the derivative and fail on the 1,024-symbol pilot buffer and the marker-less output FIFO,
``make derivative-unit-faults`` catches its three faulty copies in the unit tests, and the hand-off views
(``make views-derivative``) pass the view check and time the routed netlist within 4.5 ps of the
sign-off (setup, slow, ``shift``; 1.1 ps in ``func``) and 0.1 ps (hold, fast).

Not run or open
---------------

* The team's equivalence checker gave no answer on release 4.0's RTL against release 2.1's from the four
  resets, with the SRAMs as register models (``make derivative-rtl-equivalence``, budget spent after
  1,455 s with no relation found between the registers). The two buffers differ in their depth, so they
  are equal only within the 2,046-symbol bound of ``buffer_overflow``, which the checker did not find.
* The changed-module draw (``make derivative-mutants-changed``) caught 25 of 30 at first, below the 85%
  that a release's own draw must reach, and 19 of 20 control mutants. Survivor 31 now has a test, a sweep
  of the write-side flush's end across a frame's first symbol at the end of ``test=reset_sweep``, which
  fails on the mutant and passes on the design, and the draw run again catches 26 of 30 and 19 of 20.
  Survivors 100, 7 and 6 were shown by checks run by hand to change no output, and 14 and 10 rest on an
  argument (test plan, section Survivors of the release 4.0 draw).
* The kit's extra DRC rules are left out of the sign-off, as for every release of this size. A separate
  run on release 4.0's GDS (``make signoff-drc-extra-derivative``) ran 862 rules in 41 minutes and found
  no marker. The density rules were not run, since the block carries no fill.
