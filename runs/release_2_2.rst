Release 2.2 sign-off
====================

Release 2.2 adds a signal-to-noise estimate from the PLHEADER symbols (SNR_CONFIG at 0x02C, SNR_SIGNAL at
0x058, SNR_NOISE at 0x05C, the clear through COUNTER_CLEAR[7] and the ID 0x564D_4434) to release 2.1's
routed block by a functional ECO, as release 1.2 added the lock indicator to release 1.1's. Its RTL, model
and bench are release 2.1's with ``eco/snr_rtl.patch``, ``eco/snr_model.patch``, ``eco/snr_tb.patch`` and
``eco/snr_tb_survivors.patch``,
which ``make snr-source`` applies to a copy under ``build/snr/source``. The ECO's scripts are in ``snr/``,
and the layout is signed off under ``signoff/demod_snr.toml``, which includes the locked
``signoff/demod_snr.limits.toml`` (release 2.1's limits) and the frozen fragment
``signoff/demod_snr_frozen.toml``. The specification's sections Signal-to-noise estimate (release 2.2) and
ECO plan of release 2.2 give the definition and the plan, and the design review's rows N1 to N5 and Q1 to
Q15 its review.

This run is ``make snr`` on release 2.1's final database (83 s after synthesis, on 8 threads) and two
sign-offs of its layout. The first passed 30 checks and failed only the record check, since
``runs/signoff.csv`` had no ``demod_snr`` row yet. The second, with ``--record``, gave SIGNOFF PASS with
30 checks and wrote the row. The routed DEF has the SHA-256 a5ab27ce5c6beea4..., and ``make snr`` from a
fresh source folder gave the same DEF.

Release run
-----------

The release is commit 1d2d781b41273abc96c0fd7c20ffa6feaa06c413; the documents follow it. ``make signoff``
on a clean checkout of it with ``build/`` empty and the thread counts pinned took 120 minutes (7,228 s) and
gave SIGNOFF PASS on all eight configurations: ``demod`` with 30 checks, and ``demod_eco``,
``demod_spare``, ``demod_lp``, ``demod_metal``, ``demod_150``, ``demod_4sram`` and ``demod_snr`` with 31
each, the record check included. The routed DEFs are those of the records: e0c95fe7 (release 1.1),
180a3b51 (1.2), 40c1c326 (1.3), da12da33 (2.0), e9b5ecd2 (2.1), 9be04984 (3.0 and 3.1), 9a7a8547 (4.0)
and a5ab27ce (2.2). Every own check passes but the four-state core-alone case on each layout, listed in
``tb/pending``. In that run release 2.2's draw caught 29 of 30 (96.7%, survivor 19) and 17 of 20 of the
control mutants (85.0%, survivors 96, 100 and 103), coverage was 99.6% of lines and 96.8% of branches,
the bench runs took 50 s in all, ``make snr-unit-faults`` caught 7 of 7 and ``make snr-bench-faults`` 7
of 7.

Cones
-----

Release 2.2's RTL synthesizes to 41,884 cells and 6,082 registers with the release's synthesis script
(release 2.1: 38,558 and 5,779), and the sign-off's size check counts 41,877 cells against the ceiling of
62,000. ``make snr-unit-size`` gives 3,326 more cells for the flat block, 1,874 of them in
``pilot_phase``, 1,296 in the new ``snr_window`` and 84 in ``csr``.

``make snr-compare`` compares the new netlist with release 2.1's synthesized netlist register by register
and names each register as release 2.1's database holds it. Five registers of release 2.1's metal change
are spare flops there (``clear_request[6]``, ``clear_again[6]``, ``lock_lost``, ``lock_lost_clear_ack``
and ``carrier_locked_last``), and the comparison maps them from release 2.1's plan. 4,754 endpoints
differ in structure, 4,685 of them have the same function, none is left undecided, and those keep their
routed logic. The rest are the change:

================================================  ======  ================================================
Endpoints                                         Count   Why the cone changed
================================================  ======  ================================================
``u_csr.read_entry[0..1][0..31]``                 64      read multiplexer: SNR_CONFIG, SNR_SIGNAL,
                                                          SNR_NOISE and the ID
``u_csr.read_entry[0..1][33]``                    2       read response: 0x02C, 0x058 and 0x05C are
                                                          mapped
``u_csr.write_entry[0..1][1]``                    2       write response: the same three addresses
``u_pilot_phase.u_estimator_gate.u_cell``, GATE   1       the sub-block busy flag joins the estimator
                                                          gate's enable
``u_pilot_phase.u_snr_subblock.*``                136     new flops on the estimator's gated clock
``u_snr_window.*``                                160     new flops behind the new gate
                                                          ``u_snr_window.u_window_gate``
``u_csr``, WINDOW                                 4       new flops behind the settings gate
``u_csr.clear_request[7]``, ``clear_again[7]``    2       new ``clk_cfg`` flops
``snr_clear_ack``                                 1       new ``clk_core`` flop
================================================  ======  ================================================

Their cones hold 3,534 gates of the new netlist, with 648 leaves in the routed database, 3 of them nets
of the reset roots that the window gate's enable reads. SNR_SIGNAL and SNR_NOISE use all 32 read-data bits,
so the whole read multiplexer of ``csr`` is copied, and the 426 gates left without loads were swept,
among them the two spare multiplexers that release 2.1 had put to work.

Placement
---------

The 3,838 new cells (3,534 gates, 303 flops and the gate) were placed with every start cell locked. Each
cell starts at the mean of its connections, where a net that an old cell drives counts only its driver,
and the global placer then spreads the new cells alone around the locked start at a density of 0.65.
Release 2.1 has little free room near ``pilot_phase``. A first placement by the legalizer alone packed
the new cells into one block, 178 um on average from their start, and left a global routing overflow of
21,668, -38 ns of setup on the global routes and 35,622 router markers. With the global placer first, the
new cells lie 429.1 um on average from the mean of their connections (857.6 um at most), and the
legalizer moves them 7.6 um on average and 98.3 um at most (68 cells over 12 rows).

Every new cell lies between x = 429 and 1,390 um, its mean at (845, 403) um. The window unit's 160 flops
lie around (814, 231) um, about 250 um from the mean of ``csr``'s old cells, because their snapshot feeds
the copied read multiplexer, and the sub-block flops around (873, 572) um at the south-west edge of
``pilot_phase``, below ``pilot_ram2``. The specification's plan had placed the window unit near
``pilot_phase`` in the north-east, about 2 mm from ``csr``, so the snapshot path into ``clk_cfg`` is far
shorter than planned.

.. image:: layout_snr.png
   :width: 480
   :alt: routed layout of release 2.2 with the ECO's new cells marked

The picture (``make snr-pictures``, part of ``make snr``, from this run) shows the routed layout with
north up. The new flops are yellow and every other new cell (copied gates, clock, reset and scan enable
buffers and repair cells) red. The copy of the read multiplexer and the window unit fill the region above
``csr`` in the south, and the sub-block logic runs north from there to ``pilot_phase``. A few repair cells
sit in the pilot channel.

Clock gate and branch
---------------------

The new gate ``u_snr_window.u_window_gate.u_cell`` stands at the centre of its 160 flops, at (788, 219)
um, on ``clk_core_tier_west_0``, the nearest tier buffer with room (206 um). Its own tree has a
``buf_16`` root beside the gate, 3 ``buf_16`` and 20 ``buf_8``. Without the root buffer the gate's output
took 0.6 ns, and the branch ended 0.23 ns after the latest old branch. With it the branch ends at 1.958 ns
against the latest old branch's 2.006 ns at placement, inside the 0.1 ns tolerance, so no delay buffer was
added. The legalizer later moved the root buffer 78.5 um, since no place was free nearer.

At the slow corner with the sign-off's parasitics and no derate, the gate's flops are clocked at 1.859 to
1.905 ns (mean 1.883 ns), within the other ``clk_core`` branches' means of 1.785 to 1.910 ns. The 136
sub-block flops take leaves of the estimator's gated tree, which with its new leaves reaches them at
1.800 to 1.961 ns. Where a tree had no leaf of the right depth with room within reach, a leaf buffer was
added at that depth: 20 for the clocks. The check ``make check-clocks`` (in ``make snr-checks``) reads
``clk_core`` at 1.649 to 1.823 ns over 4,840 sinks, a skew of 0.175 ns (0.085 ns at the fast corner),
against release 2.1's 1.641 to 1.793 ns and 0.152 ns over 4,543 sinks. The gate check passes with 55
gates of 55 open while their flops' reset is asserted.

Resets and scan
---------------

Each new flop joins a leaf of its reset tree at that tree's depth: the nearest net of that depth with
room within 120 um, the distance doubled at each level up. The flops left over are grouped by 8 under
copies of that level's buffer, 31 in all. Logic that reads a reset (the window gate's enable) takes a net
of the reset root's structure as a cone leaf, so the roots keep one test mode multiplexer each. A first
run that copied the synchronizer's test multiplexer failed the sign-off's port buffer rule and the reset
tree check.

==========================  =========================  =========================
Chain or tree               Release 2.1                Release 2.2
==========================  =========================  =========================
Chains 0 to 7 (flops)       898 899 901 899 899 358    959 959 959 958 958 364
                            424 399                    424 399
Longest chain, one load     901, 36.04 us              959, 38.36 us
``u_core_reset``            2,319 flops, 4 levels      2,559 flops, 4 levels
``u_core_crossing_reset``   93 flops, 3 levels         150 flops, 3 levels
``u_cfg_crossing_reset``    91 flops, 3 levels         97 flops, 3 levels
Reset flops                 3,117                      3,420
Core release after clock    1.795 ns                   1.853 ns
==========================  =========================  =========================

The 297 new ``clk_core`` flops were cut by x into five stretches and shared over chains 0 to 4, the
shortest chain first, so the five chains stay within one flop of each other. The 6 ``clk_cfg`` flops
joined chain 5. The scan enable took 7 new buffers. Every reset tree keeps one depth, and the latest
``u_core_reset`` release comes 1.853 ns after the latest ``clk_core`` insertion, against the
specification's 2.2 ns.

Routing and repair
------------------

The router routed again the 4,487 nets whose pins had changed. The incremental global route left an
overflow of 36, and the router routed those nets again with the nets around the congestion. Repair, kept
to the new cells and their nets with every start cell locked, added 668 cells and brought the global
routes from -1.433 to +0.007 ns of setup and from -0.056 to +0.047 ns of hold. Detailed routing left no
marker. The fix stage on the routed database found nothing to fix in either mode::

   eco route: 3920 new cells, 4487 nets to route again
   eco route: global routes before repair, setup -1.433 ns, hold -0.056 ns
   eco route: global routes, setup 0.007 ns, hold 0.047 ns, 668 repair cells
   eco route: 0 markers left
   snr fix: func mode on the router's extraction, setup 0.790 ns (0 endpoints below 0), hold 0.074 ns (0 below 0.02)
   snr fix: shift mode on the router's extraction, setup 24.431 ns (0 endpoints below 0), hold 0.074 ns (0 below 0.02)

Frozen check
------------

``signoff/demod_snr.toml`` keeps ports, pins, pin order, outline, placement and clock tree of release
2.1's final DEF, and ``make snr-macros`` finds all 7 SRAMs with their master, place and orientation
unchanged. The ``except`` list, written by ``make snr-frozen`` from the ECO's own lists, allows 426 changes
to the placement and 348 to the clock tree, and ``make snr`` fails if the build's lists differ from the
committed fragment. The goals come from the same lists: cells added 4,497 (3,443 copied gates that
repair kept, 303 flops, the gate, 24 buffers of its tree, 20 clock, 31 reset and 7 scan enable buffers
and 668 repair cells), cells removed 426, moved 0, resized 0, and nets rerouted 7,090 (5,064 from the
lists plus 40% for neighbours that the router moves). The sign-off counted 6,378 rerouted nets, so the
router moved 1,314 neighbour nets, 26% of the ECO's own.

Results
-------

The recording sign-off gave SIGNOFF PASS on ``demod_snr`` in ``func`` and ``shift`` at the slow and the
fast corner, with every goal and the frozen check:

::

   PASS  bench        18 of 18 items passed, 155 s
           note: the runs took 60 s in all; over 40 s makes gatesim and mutants slow
   PASS  slack        42 of 42 items passed, 211 s
   PASS  frozen       7 of 7 items passed, 290 s
           note: placement: frozen.except allows 426 changes
           note: clock_tree: frozen.except allows 348 changes
   PASS  goals        9 of 9 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS demod_snr: 30 passed; not applicable: rebuilt, levels, faults, record

The worst setup path is a ``pilot_ram2`` read and the thinnest hold the write data into ``pilot_ram3``,
both release 2.1's paths, in the sign-off's timing reports::

   setup/func/slow_1p08V_125C 0.77277 ns, u_pilot_phase.pilot_ram2.u_macro/B_DOUT[6] to u_pilot_phase.captured[2][6]$_DFF_P_/D
        1.9128 ^ u_pilot_phase.pilot_ram2.u_macro/B_CLK (RM_IHPSG13_2P_512x32_c2_bm_bist)
        8.8351 ^ u_pilot_phase.pilot_ram2.u_macro/B_DOUT[6] (RM_IHPSG13_2P_512x32_c2_bm_bist)
       10.0390 ^ u_pilot_phase.captured[2][6]$_DFF_P_/CLK (sg13g2_sdfrbp_1)
   hold/func/fast_1p32V_m40C 0.05444 ns, u_pilot_phase.ram_write_data[28]$_DFFE_PP_/Q to u_pilot_phase.pilot_ram3.u_macro/A_DIN[28]

The paths of the change, timed by ``make snr-snapshot-paths`` on the same layout with the sign-off's
parasitics, read::

   snr snapshot paths: snapshot into clk_cfg, setup at slow, slack 5.364 ns, u_snr_window.noise[2]$_DFFE_PP0P_/Q to u_csr.read_entry[1][2]$_DFFE_PP0P_/D
   snr snapshot paths: into u_snr_window (160 flops), setup at slow, slack 0.882 ns, from u_pilot_phase.u_snr_subblock.header_signal[1]$_DFFE_PP0P_/Q
   snr snapshot paths: into snr_clear_ack$_DFF_PP0_ (1 flops), hold at fast, slack 0.210 ns, from u_csr.clear_request[7]$_DFF_PP0_/Q

=====================================================  ==================  ==================
Figure                                                 Release 2.1         Release 2.2
=====================================================  ==================  ==================
Synthesized cells, registers                           38,551, 5,779       41,877, 6,082
Routed cells with spares, area (um2), utilization      48,832, 821,083,    52,903, 878,311,
                                                       61.3%               63.3%
Wire (um); wire capacitance, slow (pF)                 2,170,680; 327.3    2,414,000; 378.1
Setup slack, func, slow (ns)                           +0.772 (pilot_ram2  +0.773 (pilot_ram2
                                                       read)               read)
Setup slack, shift, slow (ns)                          +24.462             +24.244
``u_pilot_phase`` class, setup slow (ns)               +1.128              +0.965 (new logic)
``u_carrier_lock`` class, setup slow (ns)              +1.048              +1.024
Top level class, setup slow (ns)                       +1.863              +1.766
``clk_core`` into ``clk_cfg``, setup slow (ns)         +5.416              +5.359
Snapshot into ``clk_cfg``, setup, hold (ns)            none                +5.364, +0.370
Clear 7 into ``snr_clear_ack``, setup, hold (ns)       none                +6.731, +0.210
``u_snr_window``, ``u_snr_subblock``, setup (ns)       none                +0.882, +0.965
``u_snr_window``, ``u_snr_subblock``, hold (ns)        none                +0.235, +0.220
Hold slack, func and shift, fast (ns)                  +0.052, +0.052      +0.054, +0.054
Release 2.1's clear into ``clear_ack``, hold (ns)      +0.052              +0.063
Recovery, func, slow (ns)                              +5.719              +5.613
Removal, worst, shift, fast, ``rst_core_n`` (ns)       +0.163              +0.177
``clk_core`` insertion, slow (ns), skew                1.641 to 1.793,     1.649 to 1.823,
                                                       0.152               0.175
Skew of ``clk_cfg``, ``clk_adc``, ``clk_fec`` (ns)     0.113, 0.200,       0.116, 0.200,
                                                       0.345               0.344
``clk_cfg`` mean against ``clk_core``'s, slow (ns)     -0.133              -0.133
Core reset release after the clock, slow (ns)          1.795               1.853
Reset flops; longest scan chain                        3,117; 901          3,420; 959
Clock gates open in reset                              54 of 54            55 of 55
Power at the workload (mW)                             35.27               35.58 (estimate
                                                                           about 37.6, limit
                                                                           40.5)
Clock tree, sequential, combinational, macro (mW)      9.20, 15.78, 7.66,  9.27, 15.84, 7.84,
                                                       2.63                2.63
Energy of the workload (nJ)                            17,385              17,536
IR drop, VDD and VSS                                   0.053%, 0.051%      0.053%, 0.051%
DRC main rules, extra rules; LVS; antennas             0, 0; 0; 0          0, 0; 0; 0
Spares, ties                                           1,340, 551          1,340, 551
Coverage, lines and branches                           99.6%, 96.3%        99.6%, 96.8%
Mutants, all and control                               29 of 30, 17 of 20  29 of 30, 17 of 20
Mutants of the changed modules, all and control        27 of 30, 17 of 20  27 of 30, 19 of 20
Bench runs, time in all (s)                            38                  50
Stop and restart run (cycles)                          45,437              45,437
=====================================================  ==================  ==================

Release 2.1's figures are those of its layout in the same build, signed off under
``signoff/demod_metal.toml``, and its classes and spare reach were measured by the same targets. The
setup by class comes from ``make snr-routed-classes`` and the snapshot and new logic paths from ``make
snr-snapshot-paths``, both with each layout's sign-off parasitics at the slow corner for setup and the fast
corner for hold.

The change costs setup margin mainly in ``pilot_phase``, whose worst class path is now in the new
sub-block logic (+0.965 against +1.128 ns), and in the top level (+1.766 against +1.863 ns). No other class
that had less than 2 ns lost more than 24 ps, and the worst path of the block stays the ``pilot_ram2``
read, 1 ps better than in release 2.1. The snapshot path into ``clk_cfg`` keeps +5.364 ns at the slow
corner, since the window unit sits near ``csr``, and the clear request into ``snr_clear_ack`` +6.731 ns.
The thinnest hold is again the write data into ``pilot_ram3`` (+0.054 ns, as in release 2.0), and
release 2.1's request path into ``clear_ack`` now has +0.063 ns.

The specification's rough estimate scaled release 1.2's 1.1 mW by read-data bits and expected the change
to cost somewhat more than 2.35 mW, about 37.6 mW at the workload. The sign-off measures 35.58 mW, 0.31 mW above release
2.1's and 4.9 mW under the limit of 40.5 mW, and the new cells take 0.25 mW of it. The wire grew by 243 mm
(11%), and the utilization of the routed core rose from 61.3% to 63.3%.

Checks of the project
---------------------

The own checks (``make snr-checks``) pass on the routed layout with release 2.1's 1,340 spares and 551
ties on the list: clocks, resets, reset trees, utilization, floorplan and chains (28 of 28), gates open in
reset (55 of 55) and scan shift through all 8 chains. The four-state simulation of the netlist fails the
listed case ``xcheck_netlist_core_alone`` as on every release. The utilization check holds the frozen
outline to the netlist that sized it, release 2.1's synthesized netlist. Release 2.2's own synthesized
cells fill 55.0% of the frozen core, above the 53% that sizes an outline at RTL freeze, and the ECO
cannot change the outline, so this stays listed.

The spare reach is reported and not held (``make snr-spare-measure``). Every spare of release 2.1 is in
its place, and the new cells took sites beside some of them:

===================================  ===========  ===========
Farthest standard cell from a spare  Release 2.1  Release 2.2
===================================  ===========  ===========
``mux2_1``                           187.8 um     187.8 um
``a21oi_1``                          133.0 um     139.6 um
``sdfrbp_1``                         135.4 um     135.4 um
``nor2_1``                           127.8 um     128.2 um
``o21ai_1``                          119.7 um     122.2 um
Every other kind                     at most      unchanged
                                     119.8 um
===================================  ===========  ===========

The unit tests of the estimate (``make snr-unit-tests``) pass 65 of 65 against the model, and ``make
snr-unit-faults`` catches all 7 faulty copies. ``make snr-bench-faults`` shows that the bench steps pass
on release 2.2 and fail on each of its 6 faulty copies (no bias term, one sum, pilots counted, a long
window, a short window and no SEQ), each with a BENCH ERROR in ``test=normal``. The changed-module draw
(``make snr-mutants-changed``) catches 26 of 30 and 19 of 20.

The hand-off views (``make views-snr``) pass the view check and time the routed netlist within 1.7 ps of
the sign-off (setup, slow) and 0.2 ps (hold, fast). The kit's extra DRC rules, left out of the sign-off
as for every release of this size, ran on release 2.2's GDS in a separate run (``make
signoff-drc-extra-snr``): 862 rules in 45 minutes, no marker.

Not run or open
---------------

* The team's equivalence checker gave no answer on release 2.2's RTL against release 2.1's, both from
  the four resets with the new registers' addresses filtered out (``make snr-rtl-equivalence``, after
  1,359 s of the 1,800 s budget, with no counterexample and no trace). The sign-off proves release 2.2's
  netlists against its own RTL, and 557 of its 20,502 compare points rest on 20,000 random cycles, as in
  release 2.1.
* The first sign-off's draw left two survivors of 30: 19 (the enable of ``u_carrier_loop.u_entry_gate``
  stuck at 1), listed since release 2.0 with its argument, and 27, the new busy flag inverted in the
  estimator gate's enable. The header-end sweep at the end of ``test=overflow``
  (``eco/snr_tb_survivors.patch``) catches 27 (test plan, section Mutants and equivalence of release 2.2),
  and the release run's draw caught 29 of 30. The control survivors 96, 100 and 103 are listed since
  releases 2.0 and 2.1 with their arguments.
* The changed-module draw (``make snr-mutants-changed``) caught 26 of 30 and 19 of 20 before the sweep,
  and 27 of 30 and 19 of 20 with it: its mutant 5 is the same change as 27. Survivors 10, 11, 19 and 101
  are release 2.1's logic, explained in the test plan's section Survivors of the release 3.0 draws.
* The model's accuracy run (``make snr-accuracy``) misses the specification's 0.5 dB at 11 of its 112
  points from 0 to 15 dB. At 0 dB, 8 points read high (+0.57 to +8.27 dB), because the frame
  synchronizer finds only 48 to 55% of the headers and those it finds carry less noise. Where the
  equalizer holds (QPSK) the error there is +0.36 to +0.45 dB over 6 windows. The other 3 misses are
  16APSK and 32APSK at 2.5 and 5 dB, where the equalizer diverged at MU 6. The target is listed as missed
  with its cause and is not relaxed. Each point is one window of 64 headers from one seed, except QPSK at
  0 dB, so the mean over many windows that the specification asks for is not yet measured.
* The bench's runs take 50 to 60 s in all (50 s in the release run), over the 40 s above which the sign-off's netlist runs and
  mutants slow down.
* No gate-level run of the new bench steps was made beyond the sign-off's netlist runs. WINDOW 15 was
  not simulated. A clear in the same cycle as a header's arrival, and an abort within 4 cycles after a
  header's last symbol, are unit-tested only and not reached at the top level. A top-level test of the
  abort is in hand.
* The kit's density rules were not run, since the block carries no fill.
