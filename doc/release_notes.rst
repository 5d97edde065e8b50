Release notes
=============

VERONICA-DEMOD has three lines of releases. The main line runs from release 1.0 to release 2.3 at
120 MHz, the 150 MHz grade is releases 3.0 to 3.2, and the derivative with four SRAMs is releases 4.0 and
4.1. Releases 2.3, 3.2 and 4.1 are the delivered ones. Each release below gives its commit, its sign-off
configuration, the run record that its figures come from, and the items it left open. The figures of
releases 2.3, 3.2 and 4.1 that the README's table of targets gives are not repeated here, and the README at
commit 78dadb9 gives those of releases 2.2, 3.1 and 4.0 in the same table.

Each release names its commit by hash, because the repository holds no tags. The hand-off views of a
release are built, not committed. ``make views`` (release 1.1), ``make views-eco`` (release 1.2), ``make
views-spare`` (release 1.3), ``make views-lp`` (release 2.0), ``make views-metal`` (release 2.1), ``make
views-snr`` (releases 2.2 and 2.3), ``make views-speed`` (releases 3.0 to 3.2) or ``make
views-derivative`` (releases 4.0 and 4.1) on its commit writes them.


Items common to every release
-----------------------------

* The four-state simulation of the netlist (``make xcheck-netlist``) fails one case on every layout, in
  which ``rst_fec_n`` is released before ``rst_core_n`` was ever asserted. No change can define the
  outputs there, because they depend on the state of a core that was never reset, and the interface
  specification requires the opposite order at power-up. The case stays listed in ``tb/pending``.
* The kit's density rules were not run: the block has no metal fill, and the chip's fill must meet them.
  The kit's extra DRC rules gave 0 markers on the GDS of releases 1.3, 2.0, 2.1, 2.2, 2.3, 3.0, 3.2, 4.0 and
  4.1
  (``make signoff-drc-extra-lp``, ``make signoff-drc-extra-metal``, ``make signoff-drc-extra-snr``,
  ``make signoff-drc-extra-speed``, ``make signoff-drc-extra-derivative``, about 40 minutes each).
* The stop and restart run stops ``clk_adc`` for longer than the 32-cycle stall limit in every order.


Release 1.0
-----------

Release 1.0 is commit 0f81375de52f5b1ab41e25e4308a359a1636e78d, signed off under ``signoff/demod.toml``.
The run record Release 1.0 gives its release run of the sign-off command. Its figures come from the run
recorded as Closure sign-off, a clean checkout of commit d672561, whose layout the release commit rebuilds
unchanged.

============================================  ======================================
Figure                                        Release 1.0
============================================  ======================================
Setup slack (func, slow)                      +0.584 ns
Hold slack (both modes, fast)                 +0.050 ns
Worst removal (shift, fast, ``rst_core_n``)   +0.116 ns
Recovery                                      +1.838 ns
``clk_core`` insertion; skew                  1.472 to 1.685 ns; 0.213 ns
Routed cells                                  45,046 (758,521 um2)
IR drop                                       0.066% (VDD), 0.045% (VSS)
Stop and restart run                          47,321 cycles
============================================  ======================================

Its open items were the four-state case at power-up, the density rules not run, three surviving mutants,
the long core reset tree, the ``pilot_ram3`` read clocked from a leaf 299 um away, and the stop and
restart run, whose frames were cut by ``rst_fec_n``.


Release 1.1
-----------

Release 1.1 is commit e334a2925f0802ea435b815d7349503dae75e161, signed off under ``signoff/demod.toml``
and recorded as Release 1.1 sign-off. It revises the layout scripts and the testbench of release 1.0 on the
same RTL. Each reset tree is built by its own stage from its synchronizer, each SRAM clock pin joins the
clock branch of its own flops, and the stop and restart run cuts no frame. ``make`` at release 1.2's commit
still rebuilds its routed DEF unchanged.

The RTL of release 1.1 is frozen at commit 62aebc8 (``TAPS`` = 4), and the outline with it: core
2,111.52 x 1,406.16 um, die 2,142.24 x 1,436.40 um. The plan's estimate of 31,000 cells is an estimate that
the design comes nearest to at ``TAPS`` = 4, its least tap count, and the specification gives the size of
every unit and of each change. The reset tree targets, the SRAM clock pin rule, the clock gate plan and the
spare cells' distance are the specification's (sections Reset trees, Clock trees, Clock gates and Spare
cells).

============================================  ======================================
Figure                                        Release 1.1
============================================  ======================================
Setup slack (func, slow)                      +0.741 ns
Hold slack (fast)                             +0.073 ns (func), +0.053 ns (shift)
Worst removal (shift, fast, ``rst_core_n``)   +0.163 ns
Recovery                                      +5.730 ns
``clk_core`` insertion; skew                  1.481 to 1.617 ns; 0.136 ns
``clk_cfg`` mean insertion                    0.255 ns after ``clk_core``'s
Core reset release after the clock            1.838 ns
Routed cells; wire                            44,790 (756,079 um2); 2.033 m
Power at the workload                         49.6 mW
IR drop                                       0.114% (VDD), 0.037% (VSS)
Stop and restart run                          45,437 cycles
Mutants, all and control                      29 of 30, 18 of 20
============================================  ======================================

Open item:

* The gate reset check (``make check-gate-resets``) fails on releases 1.1 to 1.3, whose estimator gate in
  ``pilot_phase`` opens without the reset of its flops. Their layouts stay as they were signed off, so
  their ``make checks`` leaves the check out and ``tb/pending`` lists the case. Release 2.0 mends it.


Release 1.2
-----------

Release 1.2 is commit 48671cd56e54913bf3d3211bb5add9ee4240d286, signed off under
``signoff/demod_eco.toml`` and recorded as Release 1.2 sign-off. It adds the carrier lock indicator
(STATUS[4] CARRIER_LOCKED, LOCK_CONFIG at 0x024, LOCK_METRIC at 0x028, ID 0x564D_4432) by a functional
ECO on release 1.1's final database, with the RTL, model and testbench changes as patches in ``eco/``. Its
RTL is release 1.1's with ``eco/rtl.patch`` applied.

============================================  ======================================
Figure                                        Release 1.2
============================================  ======================================
Setup slack (func, slow)                      +0.636 ns
Hold slack (fast)                             +0.072 ns (func), +0.056 ns (shift)
Worst removal                                 +0.164 ns
Recovery                                      +5.478 ns
``clk_core`` insertion; skew                  1.502 to 1.647 ns; 0.145 ns
``clk_cfg`` mean insertion                    0.248 ns after ``clk_core``'s
Core reset release after the clock            1.996 ns
Routed cells; wire                            46,057 (773,417 um2); 2.170 m
Power at the workload                         50.7 mW
IR drop                                       0.117% (VDD), 0.037% (VSS)
Mutants, all and control                      28 of 30, 18 of 20
============================================  ======================================

Open item:

* The lock measure comes from the slicer's decisions, so noise raises it. At the reset THRESHOLD the
  indicator reads lock only well above each modulation's working Es/N0 (QPSK above 9 dB, 32APSK above
  20 dB), and software must set THRESHOLD for its link. The specification and the interface give the
  figures.


Release 1.3
-----------

Release 1.3 is commit e637d932f6d2174b47e5feff047e13fd6510cfcf, signed off under
``signoff/demod_spare.toml`` and recorded as Release 1.3 sign-off. It places 111 clusters of spare cells
and 4 single spares in release 1.2's routed block by a scripted ECO (``spare/``), gives release 1.2's far
reset leaves and flops parents and leaves near them, and adds a testbench step that catches the test-mode
``rst_fec_n`` mutant. It keeps release 1.2's RTL. The specification's section Power gives its power
tables.

============================================  ======================================
Figure                                        Release 1.3
============================================  ======================================
Setup slack (func, slow)                      +0.642 ns
Hold slack (fast)                             +0.072 ns (func), +0.056 ns (shift)
Worst removal                                 +0.165 ns
Recovery                                      +5.685 ns
``clk_core`` insertion; skew                  1.501 to 1.646 ns; 0.144 ns
``clk_cfg`` mean insertion                    0.249 ns after ``clk_core``'s
Core reset release after the clock            1.871 ns
Routed cells; wire                            47,691 (798,160 um2); 2.187 m
Power at the workload                         50.7 mW
IR drop                                       0.117% (VDD), 0.038% (VSS)
Farthest cell from a spare of each kind       132.2 um
Kit's extra DRC rules                         no marker
Mutants, all and control                      29 of 30, 18 of 20
============================================  ======================================

The gate reset check fails on release 1.3 as on release 1.1, and ``tb/pending`` lists it once.


Release 2.0
-----------

Release 2.0 is commit 7cfef69894313133124033beca50c83840ca173d, signed off under ``signoff/demod_lp.toml``
and recorded as Release 2.0 sign-off. It lays the block out again for power from release 1.2's RTL with
``lp/rtl.patch``, keeps release 1.3's pins and outline, and places its spares by release 1.3's steps.
``make`` at its commit still rebuilds the routed DEFs of releases 1.1, 1.2 and 1.3 unchanged. The
specification's section Power gives its power tables.

============================================  ======================================
Figure                                        Release 2.0
============================================  ======================================
Power at the workload                         35.25 mW
Setup slack (func, slow)                      +0.772 ns
Hold slack (both modes, fast)                 +0.054 ns
Worst removal                                 +0.162 ns
Recovery                                      +5.719 ns
``clk_core`` insertion; skew                  1.641 to 1.793 ns; 0.152 ns
``clk_cfg`` mean insertion                    0.147 ns before ``clk_core``'s
Core reset release after the clock            1.794 ns
Routed cells; wire                            48,832 (821,083 um2); 2.169 m
IR drop                                       0.053% (VDD), 0.051% (VSS)
Farthest cell from a spare of each kind       119.9 um
Kit's extra DRC rules                         no marker
Mutants, all and control                      29 of 30, 17 of 20
============================================  ======================================

Open items:

* The equivalence of release 2.0's RTL with release 1.2's, each gate taken as an enable, was tried and
  ended with no answer, because the held operand registers take other values in cycles without a valid
  symbol. The locked testbench, unchanged since release 1.2, holds the two to the same function, and the
  sign-off proves release 2.0's netlists against its own RTL (``tools/``, section Low-power layout).
* Two gates save nothing at the workload: the carrier loop's flag gate costs 0.13 mW more than it saves,
  and the equalizer's product gate comes out even (specification, section Power).
* The spares are 2.8% of release 2.0's placed cells (3.9% with their ties), more than the 1.5% that a spare
  budget usually takes, because the distance that the slack allows sets their number. The spare flops are
  not held to that distance (farthest cell 135.4 um from one).
* The draw of mutants from the modules that the power patch changes (``make lp-mutants-changed``) catches
  26 of 30 and 14 of 20 only with the header testbench that release 2.0 adds as an extra bench, which a
  release does not count, and 24 of 30 without it. Its survivors, and those of the sign-off's draw, change
  no output. The test plan gives each with its signals and cycles.


Release 2.1
-----------

Release 2.1 is commit 8b8da51426a9d906772b329d24a8f4eb1e7948cc, signed off under
``signoff/demod_metal.toml`` and recorded as Release 2.1 sign-off, with SIGNOFF PASS on ``demod_metal``.
It adds STATUS[5] LOCK_LOST, its clear through COUNTER_CLEAR[6] and the ID 0x564D_4433 to release 2.0's
routed block in Metal1 to Metal5 and Via1 to Via4 alone, from 15 of its spares, with the RTL, model and
testbench changes as patches in ``eco/`` (``lock_lost_*.patch``). Its RTL is release 2.0's with
``eco/lock_lost_rtl.patch``. The specification's section Metal-only changes gives its plan: the nets that
the change reaches, the spares it takes and why, and the leaves, resets and chain places of its flops.
``make`` at its commit still rebuilds the routed DEFs of releases 1.1, 1.2, 1.3 and 2.0 unchanged.

============================================  ======================================
Figure                                        Release 2.1
============================================  ======================================
Power at the workload                         35.27 mW
Setup slack (func, slow)                      +0.772 ns
Hold slack (both modes, fast)                 +0.052 ns, the new request path into ``clear_ack``
Worst removal                                 +0.163 ns
Cells added, removed, moved or resized        none
Nets rerouted                                 62, against at most 172
Masks other than Metal1-5 and Via1-4          every base mask and TopVia1 to TopMetal2 equal
``clk_core`` insertion; skew                  1.641 to 1.793 ns; 0.152 ns
Coverage, lines and branches                  99.6%, 96.3%
Mutants, all and control                      29 of 30, 17 of 20
============================================  ======================================

Open items:

* Release 2.1's change leaves the cells near the spares that it used farther from a spare of that kind.
  The farthest standard cell lies 187.8 um from a spare multiplexer and 142.2 um from a spare AOI21,
  against the 120 um of the spare plan. The distance is a rule of the spares as placed in the base
  layers, which release 2.1 keeps, so its own checks report the reach left and do not hold it.
* Release 2.1's request path into its acknowledge (``clear_request`` to ``clear_ack``, a ``clk_cfg`` leaf
  to a ``clk_core`` leaf) is release 2.1's thinnest hold, +0.052 ns at the fast corner with a spare inverter
  pair in it. The first routed run missed it by 10 ps without the pair.
* Mutants of release 2.1's new logic (``make metal-mutants-new``, 16 hand-made mutants against the
  bench): 14 of 16 caught. ``ack_reset_lost`` and ``again6_stuck_0`` survive and are listed with their
  reasoning in the test plan. The draw of the sign-off command in the modules that the change touches
  (``make metal-mutants-changed``) catches 27 of 30 and 17 of 20.
* The equivalence of release 2.1's routed netlist with its RTL passes in the sign-off, and by the team's
  checker only with both designs started from the four resets (``make metal-equivalence``). From free
  starts the checker found no relation between the registers.
* Release 2.1's thinnest margins are its request path above (+0.052 ns), the hold of the write data into
  ``pilot_ram3`` (+0.054 ns, fast, both modes, unchanged by release 2.1), the removal of ``rst_core_n``
  into its synchronizer in shift (+0.163 ns, fast, 0.4 ps more) and the ``clk_fec`` skew (0.345 ns against
  0.5, unchanged). The shift hold of ``scan_in[5]`` went from +0.076 ns to +0.074 ns.


Release 2.2
-----------

Release 2.2 is commit 1d2d781b41273abc96c0fd7c20ffa6feaa06c413 (documents after it), signed off under ``signoff/demod_snr.toml`` and recorded as Release 2.2
sign-off. It adds a signal-to-noise estimate from the PLHEADER symbols (SNR_CONFIG at 0x02C, SNR_SIGNAL at
0x058, SNR_NOISE at 0x05C, the clear through COUNTER_CLEAR[7] and the ID 0x564D_4434) to release 2.1's
routed block by a functional ECO, as release 1.2 added the lock indicator to release 1.1's. Its RTL, model
and bench are release 2.1's with ``eco/snr_rtl.patch``, ``eco/snr_model.patch``, ``eco/snr_tb.patch`` and
``eco/snr_tb_survivors.patch``,
and its limits are release 2.1's (``signoff/demod_snr.limits.toml``). The specification's sections
Signal-to-noise estimate (release 2.2) and ECO plan of release 2.2 give the definition, the accuracy
target and the plan.

``make snr`` builds the ECO on release 2.1's final database in 83 s after synthesis on 8 threads, and a
rebuild from a fresh source folder gives the same routed DEF (a5ab27ce5c6beea4...). Its sign-off gave
SIGNOFF PASS on ``demod_snr`` with 30 checks, and its figures are recorded in ``runs/signoff.csv``. The
clean ``make signoff`` of the commit, with ``build/`` empty and the thread counts pinned, took 120 minutes
(7,228 s) and gave SIGNOFF PASS on all eight configurations (``demod_snr`` with 31 checks, the record check
included) with the DEFs of their records. Every own check passes but
the listed four-state case. In its picture (``runs/layout_snr.png``, north up) the new flops are yellow
and the other new cells red, in the south of the die between ``csr`` and ``pilot_phase``. The figures
that release 2.2 alone has are these, and the README's table of targets gives the rest.

.. list-table::
   :header-rows: 1
   :widths: 40 16 44

   * - Target
     - Limit
     - Release 2.2
   * - Estimate against the equalized symbols' Es/N0, 0 to 15 dB, reset window (``make snr-accuracy``,
       one window of 64 headers per point, seed 1)
     - 0.5 dB
     - within 0.45 dB from 2.5 to 15 dB where the equalizer holds; 11 of 112 points miss, open
   * - Cones of the change (``make snr-compare``)
     - reported
     - 69 changed endpoints, 303 new flops, 1 new clock gate, 3,534 gates copied, 426 swept
   * - Cells added, removed, moved, resized; nets rerouted (sign-off frozen check)
     - 4,497, 426, 0, 0; 7,090 nets
     - 4,497, 426, 0, 0; 6,378 nets
   * - Snapshot into ``clk_cfg``, setup slow, hold fast (``make snr-snapshot-paths``)
     - 0
     - +5.364 ns, +0.370 ns
   * - New logic, setup slow and hold fast (``make snr-snapshot-paths``)
     - 0
     - ``u_snr_window`` +0.882, +0.235 ns; ``u_snr_subblock`` +0.965, +0.220 ns
   * - Longest scan chain, one load
     - reported
     - 959 flops, 38.36 us (release 2.1: 901, 36.04 us)
   * - Unit tests of the estimate and their faulty copies (``make snr-unit-tests``, ``make
       snr-unit-faults``)
     - every test, every copy
     - 65 of 65 pass; 7 of 7 copies caught
   * - Bench steps on faulty copies (``make snr-bench-faults``)
     - each copy fails
     - 6 of 6 fail ``test=normal``
   * - Mutants of the changed modules (``make snr-mutants-changed``)
     - 85%, 70%
     - 26 of 30, 19 of 20
   * - Kit's extra DRC rules (``make signoff-drc-extra-snr``)
     - 0
     - 0 markers, 862 rules, 45 minutes

Open items:

* The estimate misses the 0.5 dB at 11 of the model's 112 points from 0 to 15 dB. At 0 dB, 8 points
  read high (+0.57 to +8.27 dB), because the frame synchronizer finds only 48 to 55% of the headers and
  those it finds carry less noise. Where the equalizer holds (QPSK) the error there is +0.36 to +0.45 dB
  over 6 windows. The other 3 misses are 16APSK and 32APSK at 2.5 and 5 dB, where the equalizer diverged
  at MU 6. The target is listed as missed with its cause and is not relaxed. Each point is one window
  from one seed, except QPSK at 0 dB, so the mean over many windows that the specification asks for is
  not yet measured.
* The ECO keeps release 2.1's outline, which the 53% rule sized for release 2.1's netlist. Release 2.2's
  synthesized cells fill 55.0% of that core, so the utilization check judges the outline against release
  2.1's netlist, and the excess is listed.
* Mutant 27 of the first sign-off's draw, and 5 of the changed-module draw, invert the new busy flag in
  the estimator gate's enable. The header-end sweep at the end of ``test=overflow`` catches both (test
  plan, section Mutants and equivalence of release 2.2): the changed-module draw then catches 27 of 30
  and 19 of 20. Its survivors 10, 11, 19 and 101 are release 2.1's logic (test plan, section Survivors
  of the release 3.0 draws).
* The team's equivalence checker gave no answer on release 2.2's RTL against release 2.1's from the four
  resets (``make snr-rtl-equivalence``, 1,359 s of the 1,800 s budget, no counterexample or trace). The
  sign-off proves release 2.2's netlists against its own RTL.
* A clear in the same cycle as a header's arrival and an abort within 4 cycles after a header's last
  symbol are unit-tested only and not reached at the top level, WINDOW 15 was not simulated, and the new
  bench steps ran on the netlist only within the sign-off's netlist runs.
* The bench's twelve runs take 50 to 60 s, over the 40 s above which the sign-off's netlist runs and mutants slow
  down.
* The ECO leaves the farthest standard cell 139.6 um from a spare AOI21 (133.0 um in release 2.1), 122.2
  um from an OAI21 and 128.2 um from a NOR2. The reach is reported and not held, as in release 2.1.


Release 3.0
-----------

Release 3.0 is commit 77fe2c96561912580ab4c8eba6bd52f1837716a0 (documents and the changed-module mutant
script's handling of an unchanged top follow it), signed off under ``signoff/demod_150.toml`` and recorded
as Release 3.0 sign-off, which compares it with release 2.1. It is the 150 MHz grade of release 2.1, laid
out again from release 2.1's RTL with ``speed/rtl.patch`` in release 2.0's outline with its pins, with the
bench patch ``speed/tb.patch``. The specification's section 150 MHz speed grade gives what limits the grade,
by class, with the cause and fix of each, the two-cycle pilot reads, the derived targets, the spares, the
floorplan and the power estimate, before release 3.0's results.

Its layout figures are release 3.1's, in the README's table of targets. Its sign-off was open on the locked
``overflow`` run at the core's full rate: 11 of 12 runs, and coverage 99.6% and 96.4% and mutants 28 of 30
and 16 of 20 on the eleven other runs. ``make signoff`` on a clean checkout of the commit with ``build/``
empty took 86 minutes: SIGNOFF PASS on releases 1.1 to 2.1 with their routed DEFs unchanged, SIGNOFF OPEN on
release 3.0 (routed DEF 9be0498494d5bd6b...), and every own check passing but the listed four-state case. CI
took 22 minutes from a clean clone of commit a435da4, after which only documents changed.

Open items:

* Equivalence of release 3.0's ``pilot_phase`` with release 2.1's followed by one register stage, from
  reset with every input free, gave a counterexample. A symbol whose read is in its second cycle when
  ``in_abort`` rises leaves release 2.1 and is dropped by the grade (trace of 116 cycles kept as
  ``tests/cases/pilot_abort_read_second.hex``, replayed with the kit's macro model). With that rule added
  to release 2.1's wrapper the two are proved equal without a bound, with shared registers powering up
  alike and clock gates read as enables (``make speed-pilot-equivalence``). The team's checker gave no
  answer on the same pair after 1,528 s. On the whole block, cycle by cycle, the checker gave no answer as
  before (``make speed-rtl-equivalence``).
* At the grade the spare rule gives no distance, so release 3.0 keeps release 2.0's 120 um grid, and a
  metal fix in its tightest units must be timed on its own before it is made.


Release 3.1
-----------

Release 3.1 is commit 7e04e30e97367b50b567f218c999f30a3859e1b8 (documents, the pilot phase equivalence
target and its tools notes follow it), signed off under ``signoff/demod_150.toml`` and recorded as Release
3.1 sign-off. It is release 3.0's layout, RTL, constraints and flow with four bench patches after
``speed/tb.patch`` (``speed/tb_overflow.patch``, ``speed/tb_overflow_cut.patch``, ``speed/tb_resets.patch``
and ``speed/tb_survivors.patch``), one for each reason (test plan, section Release 3.1 testbench), and the
sign-off configuration names them. Its limits are the specification's for the grade
(``signoff/demod_150.limits.toml``). Its picture is ``runs/layout_150.png``.

``make signoff`` on a clean checkout of the commit with ``build/`` empty took 84 minutes: SIGNOFF PASS on
releases 1.1 to 2.1 with their routed DEFs unchanged and on release 3.1, whose routed DEF keeps release
3.0's SHA-256 (9be0498494d5bd6b...), and every own check passing but the listed four-state case. The locked
full-rate ``overflow`` run gave SIGNOFF OPEN under its own name, on its listed failure. CI took 24 minutes.
The figures that the grade alone has are these, and the README's table of targets gives the rest.

.. list-table::
   :header-rows: 1
   :widths: 40 16 44

   * - Target
     - Limit
     - Release 3.1
   * - ``overflow``, ``resets`` and ``reset_sweep`` over seeds at 6.666 and 8.333 ns, RTL and final netlist
     - every run passes
     - 80 of 80 (seeds 1 to 4, 1 to 8 and 1 to 8)
   * - Locked ``overflow`` run at the core's full rate (75 Msym/s), outside the sign-off
     - every run passes
     - fails, frame 2 cut at the full output FIFO (also on release 2.1's RTL), open, listed
   * - Assertion of the crossing reset copies into the other clock, clear arcs on, both corners
     - 0
     - setup +0.351 ns (slow, ``rst_cfg_n``'s copy), hold +0.640 ns (fast)

Open items:

* The locked ``overflow`` run at the core's full rate fails at 6.666 ns, stands outside the sign-off and is
  listed in ``tb/pending`` as ``demod_150_full_rate:bench:run/test=overflow``.
* A copy of the output FIFO that writes no abort marker when it fills passes the 150 MHz grade's
  ``overflow`` run, because the next frame's first word arrives while the FIFO is still full and the
  framer cuts the frame at the same word. Release 4.0's bench catches such a copy in a step of its own
  (test plan, section Abort marker at the full output FIFO), which the grade's bench does not take.
* After a reset release later in the ``clk_cfg`` cycle than the AXI4-Lite input budget, the grade's bench
  starts its read one edge later, so the first cycle after a release is reached only when the release
  falls early in its cycle. The locked bench of releases 1.1 to 2.1 drives such reads at the release
  instant and fails ``reset_sweep`` at 8.333 ns with seeds 4 and 8. Those releases were signed off with
  the bench's own seed and keep their bench.
* Release 3.1's thinnest margin is the hold of the output FIFO's write data into ``out_ram0`` and
  ``out_ram1``, +0.012 ns at the fast corner, met. The specification (section Write data hold into the
  output FIFO) says what would raise it in a later layout. No ECO stage was run, since every check passes.
* The assertion of ``rst_cfg_n``'s crossing reset copy through ``u_csr.quiesce`` into ``clk_core`` has
  +0.351 ns at the slow corner (``make speed-reset-assert``), a path that the sign-off's own timing does not
  see, so a later repair near ``u_frame_sync.take_*`` must be timed again by that target. Other clear paths
  stay untimed.
* Mutant survivors of the sign-off's twelve-run draw: 101 (``out_q``'s load condition in ``pilot_phase``),
  and 18, 96, 99 and 103 as before. The changed-module draw (``make speed-mutants-changed``) catches 27 of
  30 and 18 of 20. Of its survivors, 4, 7 and 101 are shown by a check to change no output, and 8 and 92
  (the same mutant as 101 above) rest on an argument without a proof (test plan, section Survivors of the
  release 3.0 draws). Release 2.1's hand-made survivors ``ack_reset_lost`` and ``again6_stuck_0`` still
  survive the grade's bench, with the reasons in the test plan.


Release 4.0
-----------

Release 4.0 is commit 150697be6e4315ada0f09884e0ec24a441b89bde (documents follow it), signed off under
``signoff/demod_4sram.toml`` and recorded as Release 4.0 sign-off, with SIGNOFF PASS on ``demod_4sram``.
It is the derivative with four SRAMs. It keeps release 2.1's function, ports, registers, ID (0x564D_4433),
clocks (``clk_core`` at 120 MHz, ``clk_cfg`` at 60 MHz, ``clk_adc``, ``clk_fec``), modes and port budgets,
with the pilot buffer in two 512x32 macros (2,048 symbols against a worst fill of 1,460), the output FIFO
in one 1024x32 and ``header_ram`` as before. The SRAMs take 661,734 um2 against release 2.1's 1,000,167,
and the outline that the 53% rule gives for the derivative's frozen cell area is 1,906.56 x 1,281.42 um,
20.6% below release 2.1's die.

Its RTL is release 2.1's with ``derivative/rtl.patch``, and its outline is frozen with it at the
synthesized cell area of 581,571 um2. Its bench is the 150 MHz grade's at 8.333 ns with
``derivative/tb.patch`` and ``derivative/tb_survivors.patch`` after the grade's patches. It is laid out by
the release flow with its own floorplan (``derivative/``) and keeps release 2.0's ports and pin order, and
its limits are the specification's for the derivative (``signoff/demod_4sram.limits.toml``). The
specification's section Derivative with four SRAMs gives its memories, the pilot buffer's worst fill, the
output FIFO in one macro, the SRAM timing, the outline, the floorplan, the power estimate and the spares,
and states where the derivative departs from the requirements: four SRAM macros, not seven, and a pilot
buffer of 2,048 symbols, not two pilot periods.

``make signoff`` on a clean checkout of the commit with ``build/`` empty took 82 minutes: SIGNOFF PASS on
releases 1.1 to 3.1 with the routed DEFs of their records and on release 4.0 (routed DEF
9a7a8547e8d22e78...), and every own check passing but the listed four-state case. In its picture
(``runs/layout_4sram.png``, north up) the output FIFO's cells are red, in the output band between
``out_ram`` and ``pilot_ram1``, and the pilot buffer's capture flops yellow, in the channel between the two
pilot macros. The figures that the derivative alone has are these, and the README's table of targets gives
the rest, with release 2.1's die (3,077,115 um2), power (35.27 mW) and synthesized cells (38,551) to
compare.

.. list-table::
   :header-rows: 1
   :widths: 40 16 44

   * - Target
     - Limit
     - Release 4.0
   * - Pilot buffer at its worst fill (bench step in ``normal``)
     - 2,048 symbols
     - 1,438 exactly in the pause, at most 1,483 bound from the ports, 1,459 by the probe
   * - New bench steps on faulty copies (``make derivative-bench-faults``)
     - each copy fails
     - 3 of 3 fail: a 1,024-symbol pilot buffer, a marker-less output FIFO and a FIFO that counts itself
       full for a cycle after a write-side flush
   * - Unit tests at the new depth, peak pilot fill at the full rate
     - 2,048 symbols
     - 1,458 (19 and 74 checks pass); three faulty copies caught
   * - Mutants of the changed modules (``make derivative-mutants-changed``)
     - 85%, 70%
     - 26 of 30, 19 of 20 (25 of 30 before the flush sweep)

Open items:

* Release 4.0's changed-module mutant draw (``make derivative-mutants-changed``) caught 25 of 30 and 19 of
  20 at first. Survivor 31 is caught by a flush sweep added to ``test=reset_sweep``
  (``derivative/tb_survivors.patch``), and the draw run again gives 26 of 30 and 19 of 20. Of the other
  survivors, 100, 7 and 6 are shown by checks run by hand to change no output, and 14 and 10 rest on an
  argument without a proof (test plan, section Survivors of the release 4.0 draw). The sign-off's own
  draw passes (29 of 30, 17 of 20; survivors 18, 96, 99 and 102 as listed since release 2.0).
* The team's equivalence checker gave no answer on release 4.0's RTL against release 2.1's from the four
  resets, with the SRAMs as register models (``make derivative-rtl-equivalence``, 1,455 s of the 1,800 s
  budget). The two pilot buffers have different depths and agree only within the bound of
  ``buffer_overflow``. The sign-off proves release 4.0's netlists against its own RTL, and its bench holds
  every output bit to release 2.1's model.
* Release 4.0's bench derives the pilot buffer's fill from the ports: 1,438 symbols exactly while the tail
  waits, and at most 1,483 over the step. The true peak, 1,459, is read only by the probe build (``make
  derivative-fill-probe``), since the sign-off bench may not reach inside the design. The grade's abort
  probe is not run for release 4.0, whose pilot reads take one cycle, so no abort can meet a read's second
  cycle.

Releases 2.3, 3.2 and 4.1
-------------------------

Releases 2.3, 3.2 and 4.1 are commit 7f18e411d6007c4ef0d3db4786fd5dff35cf808c (documents follow it), signed off under
``signoff/demod_snr.toml``, ``signoff/demod_150.toml`` and ``signoff/demod_4sram.toml`` and recorded as
Releases 2.3, 3.2 and 4.1 sign-off. They are releases 2.2, 3.1 and 4.0 with one change: the frame
synchronizer follows a dummy frame's header with the frame's first two payload symbols as fill, so that the
equalizer sends the header's last two symbols without waiting for the next frame, and a frame with pilots
leaves whole when the input ends with one dummy frame, as the interface specification's section Input
promises. Releases 2.2, 3.1 and 4.0 held the last slots of such a frame (360 words for the customer's
32APSK frame with pilots) until a later header arrived. The RTL, model and bench patches
(``eco/dummy_flush_rtl.patch``, ``eco/dummy_flush_model.patch``, ``eco/dummy_flush_snr_model.patch`` and
``eco/dummy_flush_tb.patch``) follow each release's own. Registers, IDs, ports, pins and outlines do not
change, so the ID does not tell these releases from the ones they replace.

The clean ``make signoff`` of the commit, with ``build/`` empty and the thread counts pinned, took 85
minutes (5,072 s) and gave SIGNOFF PASS on the three configurations, 31 checks each with the record check,
with the DEFs of their records. Every own check passes but the listed four-state case. Release 2.3 is
again one functional ECO on release 2.1's routed block, now with the estimate's cones and the
fill's (76 changed endpoints, 305 new flops, 3,717 gates copied), and releases 3.2 and 4.1 are laid out
again by their flows from their new RTL. The same commit adds to each release's bench the read after a
reset release of the grade's ``speed/tb_resets.patch`` (release 2.3) and the dummy end step at the end of
``test=settings``, which fails on releases 2.2, 3.1 and 4.0. The committed expected outputs of
``modcod_mix`` and ``scramble_code`` and the estimate's lists now come from the mended model, so the benches
of releases 1.1 to 2.2, 3.1 and 4.0 no longer pass on them, and those releases stay signed off at commit
1d2d781.

.. list-table::
   :header-rows: 1
   :widths: 40 16 44

   * - Target
     - Limit
     - Releases 2.3, 3.2 and 4.1
   * - Dummy end step: the pilot frame before one closing dummy frame leaves whole
     - 3,240 words, within 32.8 us of the last input symbol
     - 3,240 words on each, 46.3 us before the last input symbol (52.5 us on release 3.2); releases 2.2,
       3.1 and 4.0 give 2,880
   * - Fill's unit tests on the three sources (``make dummy-flush-unit-tests``) and faulty copies (``make
       dummy-flush-unit-faults``)
     - every test passes; every copy fails
     - frame_sync 4, equalizer 7 and the pair 70 checks pass on each source; 3 of 3 copies caught
   * - Seeds 1 to 16 of ``resets`` and ``reset_sweep`` on RTL and final netlist (``make snr-seeds``,
       ``speed-seeds``, ``derivative-seeds``)
     - every run passes
     - 64 of 64 (release 2.3), 144 of 144 with the overflow run (3.2), 64 of 64 (4.1)
   * - Crossing reset copies' assertion, setup slow and hold fast, both modes (``make snr-reset-assert``,
       ``speed-reset-assert``, ``derivative-reset-assert``)
     - 0
     - release 2.3 +1.276 and +0.589 ns, 3.2 +0.841 and +0.661 ns, 4.1 +2.538 and +0.646 ns; on the
       layouts of releases 2.2, 3.1 and 4.0 +1.434 and +0.582, +0.351 and +0.640, +1.792 and +0.670 ns
   * - Release 2.3's ECO: cells added, removed, moved, resized; nets rerouted (sign-off frozen check)
     - as the frozen fragment lists
     - 4,762, 481, 0, 0; 7,010 nets
   * - Mutants of the modules that the fill changes, release 2.3's bench (``make
       dummy-flush-mutants-changed``)
     - 85%, 70%
     - 21 of 30 (under the bar, listed in ``tb/pending``), 14 of 20

Open items:

* The hand-off views of release 2.3 time the worst shift-mode setup 30.9 ps below the sign-off, on one
  stage of the ECO (``eco_cell_36956``, a ``sg13g2_nand3b_1`` driving 86 fF into the window gate's enable),
  and those of release 3.2 the worst func setup 14.0 ps below it, on the buffer after a ``header_ram``
  output; the check's tolerance is 5 ps, and release 4.1's views agree within 2.0 ps. Both are listed in
  ``tb/pending``; the cause is not found.
* The mutant draw in the modules that the fill changes catches 21 of 30, under the 85% bar (14 of 20
  control). The fill's own mutants are caught or proved equivalent; the nine survivors lie in release
  2.1's logic of ``frame_sync`` and ``equalizer`` and have no better test yet (``tb/pending``).
* The dummy end step's time bound (32.8 us after the last input symbol) is loose: the mended blocks release
  the frame about 46 us before the input ends, so a block that released it only once the input went idle
  would pass too.
* The fill is two symbols, the equalizer's lag at ``TAPS`` = 4, the only value that ``demod`` uses. At a
  larger ``TAPS`` the last REF - 1 header symbols of a dummy frame would still wait.
* The read after a reset release that falls past the control bus's input budget starts after the next edge
  (release 2.3's bench, as the grade's), so at 8.333 ns the first ``clk_cfg`` cycle after a core reset is
  read for LOCK_METRIC with none of seeds 1 to 16 and for SNR_SIGNAL with two.
