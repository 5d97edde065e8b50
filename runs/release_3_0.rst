Release 3.0 sign-off
====================

Release 3.0 is the 150 MHz grade of release 2.1: ``clk_core`` at 6.666 ns and ``clk_cfg`` at 13.332 ns,
with the ports, registers, ID and function of release 2.1, laid out again by the release flow in release
2.0's outline with its ports, pins and pin order. Its RTL is release 2.1's with ``speed/rtl.patch``, which
spreads every ``clk_core`` read of ``pilot_ram0`` to ``pilot_ram3`` over two cycles, its bench is release
2.1's with ``speed/tb.patch``, and it is signed off under ``signoff/demod_150.toml``, which includes the
locked ``signoff/demod_150.limits.toml``.

This run is a clean checkout of commit 77fe2c9 with ``build/`` empty: ``make signoff`` rebuilt and signed
off releases 1.1 to 2.1 as before and gave SIGNOFF PASS on ``demod``, ``demod_eco``, ``demod_spare``,
``demod_lp`` and ``demod_metal``, then laid out release 3.0 (``make speed``), signed it off under
``signoff/demod_150.toml`` and ran its own checks, first placement, placement by class, the eleven-run
coverage, mutants and netlist runs and the abort probe, in 86 minutes with the thread counts pinned. The
routed DEFs of releases 1.1, 1.2, 1.3, 2.0 and 2.1 keep the SHA-256 of their records (e0c95fe7...,
180a3b51..., 40c1c326..., da12da33... and e9b5ecd2...), and release 3.0's is 9be0498494d5bd6b..., the same
as the working tree's, whose sign-off figures this run repeats (the record check passes 18 of 18). The own
checks pass on all six layouts but the listed four-state case ``xcheck_netlist_core_alone``, which makes
``make signoff`` end with an error, as on every release. The hand-off views were built from the working
tree's identical database with ``make views-speed``, and the kit's extra DRC rules were run on its GDS
(``make signoff-drc-extra-speed``, 44 minutes).

First placement
---------------

``make speed-first`` placed release 2.1's RTL by the release flow at 6.666 ns with its reads in one cycle.
Four classes failed (specification, section What limits the grade):

=====================================  =========  =======  ================
Class                                  Endpoints  Failing  Worst slack (ns)
=====================================  =========  =======  ================
SRAM read, ``pilot_ram0`` to ``3``     128        128      -0.797
``clk_core`` logic, ``u_carrier_loop``  1094       16       -0.293
``clk_core`` logic, ``u_equalizer``     1562       81       -0.277
``clk_core`` logic, ``u_pilot_phase``   2676       1        -0.087
=====================================  =========  =======  ================

The pilot reads need about 7.3 ns at the slow corner, so they were spread over two cycles, with the
capture registers loading on a second-stage flag of the read enable, one pipeline stage more, an assertion
on every load and the constraints' ``-setup 2 -hold 1``. The three logic classes had no cause of their
own. The placer's repair started at -2.296 ns and stopped at -0.793 ns on the pilot capture registers,
which no sizing can mend, so it never reached them. With the reads in two cycles the same repair
takes every ``clk_core`` logic class of release 3.0 to +0.49 ns or better (``make speed-classes``):

=====================================  ==================  ================
Class                                  First placement     Release 3.0
=====================================  ==================  ================
``header_ram`` read                    +0.434              +0.437
``clk_core`` logic, ``u_carrier_loop``  -0.293              +0.493
``clk_core`` logic, ``u_equalizer``     -0.277              +0.525
``clk_core`` logic, ``u_pilot_phase``   -0.087              +0.552
``clk_core`` logic, ``u_carrier_lock``  +0.023              +0.568
``clk_core`` logic, ``u_frame_sync``    +0.240              +0.588
=====================================  ==================  ================

Restructured copies of the carrier loop, the carrier lock and the equalizer were timed as well, and gained
nothing once the reads were in two cycles, so none of them is in the release.

Layout
------

The first routed run stopped in the reset tree stage: synthesis had copied ``u_adc_reset``'s test mode
multiplexer for one gate of logic, and the stage took the copy as the root. The stage now takes the
multiplexer that reaches the most pins and folds the copies into the root net. The second routed run broke
the 512x32's load limit of 64 fF on 32 DOUT pins (127 fF worst), because the flow kept every SRAM read net
from repair for the flops at the pins, and the two-cycle reads now pass a load enable first. Those nets are
now left to repair. The third run met every check but those of the locked overflow run (below)::

   OPEN  bench        17 of 18 items passed
   OPEN  coverage     1 of 2 items passed
   OPEN  mutants      0 of 1 items passed
   OPEN  gatesim      22 of 24 items passed
   SIGNOFF OPEN demod_150 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim

The worst setup path is a ``header_ram`` read, kept in one cycle::

   Startpoint: u_frame_sync.header_ram.u_macro (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: u_frame_sync.ram_q[1]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
   slack +0.361 ns (func, slow)

and the thinnest hold is the write data into ``out_ram0``, whose write clock joins the southeast tap's
leaf 150 um to 204 um from its pin::

   Startpoint: u_out_fifo.write_word[19]$_DFFE_PP_
   Endpoint: u_out_fifo.out_ram0.u_macro/A_DIN[19]
   slack +0.012 ns (func and shift, fast)

The locked overflow run
-----------------------

At ``+period_ns=6.666`` the locked testbench's ``overflow`` run fails on release 2.1's RTL and on release
3.0's alike. It feeds at the core's full rate of two cycles a symbol, 75 Msym/s, above the specified
45 Msym/s, which is 73.0 M data words/s for its frames of 3,240 words in 3,330 symbols, while its decoder
takes 72.7% of the ``clk_fec`` cycles. After the 21.6 us stop of ``clk_fec`` the output FIFO stays at its
1,023 words: it fills at 49.7 us in the stop and again at 107.8 us and 152.2 us, and the last cut falls in
frame 2, which the run does not expect::

   BENCH ERROR 159897.8 ns: frame 2 (MODCOD 26 short) cut after 1027 of 3240 symbols with no abort caused

At 8.333 ns the same run brings 58.4 M words/s and passes. No design with the grade's function can pass it,
so it stays listed in ``signoff/pending`` with the coverage, mutant and netlist items that need every run
to pass. ``make speed-eleven`` judges those on the other eleven runs and the extra bench: lines 99.6%,
branches 96.4%, mutants 28 of 30 and 16 of 20 (the bars met), and every netlist run passing. The locked
``resets`` run passes with its own seed, but at this period its 25 ns ``rst_core_n`` pulse can end in the
last 0.5 ns before a ``clk_cfg`` edge, where the testbench's own monitor misses the next read's address.

Results
-------

=====================================================  ==================  ==================
Figure                                                 Release 2.1         Release 3.0
=====================================================  ==================  ==================
``clk_core``, ``clk_cfg`` period (ns)                  8.333, 16.666       6.666, 13.332
Synthesized cells, registers                           38,551, 5,779       39,649, 5,820
Routed cells with spares, area (um2), utilization      48,832, 821,083,    53,398, 866,144,
                                                       61.3%               62.9%
Wire (um)                                              2,170,680           2,276,267
Setup slack, func, slow (ns)                           +0.772 (pilot       +0.362 (``header_ram``
                                                       read)               read)
Pilot reads, setup slow, hold fast (ns)                +0.772, single      +4.690, +2.339, two
                                                       cycle               cycles
``header_ram`` read, setup slow (ns)                   above +0.772        +0.361
``out_ram`` read on ``clk_fec``, setup slow (ns)       above +0.772        +2.397
Setup slack, ``clk_cfg``, ``clk_adc``, ``clk_fec``     above +0.772        +1.662, +4.249, +1.741
(ns)
Setup slack, shift, slow (ns)                          +24.462             +23.891
Hold slack, func and shift, fast (ns)                  +0.052, +0.052      +0.012, +0.012
Hold into ``clear_ack``, fast (ns)                     +0.052              +0.448 or more
Hold into ``pilot_ram3`` write data, fast (ns)         +0.054              +0.135
Recovery, func, slow (ns)                              +5.719              +4.088
Removal, worst, shift, fast (ns)                       +0.163              +0.268
``clk_core`` insertion, slow (ns), skew                1.641 to 1.793,     1.665 to 1.863,
                                                       0.152               0.198
Skew of ``clk_cfg``, ``clk_adc``, ``clk_fec``, slow    0.113, 0.200,       0.117, 0.082,
(ns)                                                   0.345               0.336
``clk_cfg`` mean after ``clk_core``'s, slow (ns)       -0.133 (bound 0.3)  -0.080 (bound 0.24)
Core reset release after the clock, slow (ns)          1.795               1.773
Reset flops; longest scan chain                        3,117; 901          3,126; 908
Clock gates                                            54                  54
Power at the workload (mW)                             35.27 at 60 Msym/s  46.25 at 75 Msym/s
                                                                           (estimate 43.85)
Clock tree, sequential, combinational, macro (mW)      9.20, 15.78,        11.59, 19.84,
                                                       7.66, 2.63          11.41, 3.42
Energy per symbol (nJ)                                 0.589               0.618
IR drop, VDD and VSS                                   0.053%, 0.051%      0.07%, 0.07%
DRC main rules; LVS; antennas                          0; 0; 0             0; 0; 0
Spares, ties; farthest cell from a gate, a flop (um)   1,342, 551;         1,351, 556;
                                                       187.8, reported     119.7, 135.1
Coverage, lines and branches                           99.6%, 96.3%        99.6%, 96.4% (eleven
                                                                           runs)
Mutants, all and control                               29 of 30, 17 of 20  28 of 30, 16 of 20
                                                                           (eleven runs)
Mutants of the changed modules, all and control        27 of 30, 17 of 20  26 of 30, 18 of 20
Kit's extra DRC rules                                  0 markers           0 markers (44 minutes)
=====================================================  ==================  ==================

The energy per symbol is the workload's energy over its 29,502 input symbols, 18,236 nJ against release
2.1's 17,385 nJ.

The margins to watch from release 2.1 moved as follows. The hold of the request into ``clear_ack`` is no
longer a spare-cell path: the flow placed and timed the register, and every path into it holds by 0.448 ns
or more. The write data into ``pilot_ram3`` holds by 0.135 ns. The removal of ``rst_core_n`` in shift is
+0.338 ns, and the worst removal of the block +0.268 ns (``rst_cfg_n``). The ``clk_fec`` skew is 0.336 ns.
The new thinnest margin is the hold of ``write_word`` into ``out_ram0`` and ``out_ram1``, +0.012 ns, where
the flow's estimate read +0.033 ns.

.. image:: layout_150.png
   :width: 640
   :alt: routed layout of release 3.0, two-cycle read registers red, clock gates yellow

The picture (``make speed-picture``, from this run) shows release 3.0's routed layout with the pilot
buffer's capture registers, read flags and fourth read stage red, in the channel beside the pilot macros,
and the clock gates yellow.

Not run or open
---------------

* The locked ``overflow`` run at 6.666 ns, and the coverage, mutant and netlist items that rest on it,
  stay open in ``signoff/pending`` (above).
* The team's equivalence checker gave no answer on release 3.0's RTL against release 2.1's from the four
  resets (``make speed-rtl-equivalence``, its budget spent after 938 s with no relation between the
  registers found). The read path holds one register more, so the two are not equal cycle by cycle.
* Mutant survivors of the eleven-run draw: 11 (``u_frames_erased.clear_done`` stuck at 0), which the
  locked overflow run, left out of the draw, is the run to catch, 101 (the fourth read stage's load
  condition stuck at 1), whose extra loads ``carrier_loop`` takes only with a valid, and 18, 96, 99 and
  103, listed since release 2.0.
* The hold of the write data into ``out_ram0`` keeps 12 ps. No ECO stage was run on the routed database,
  since every check passes.
* The assertion edge of the crossing reset copies is not timed (design review H7), and the four-state
  case ``xcheck_netlist_core_alone`` stays listed as on every release.
