Release 3.1 sign-off
====================

Release 3.1 is release 3.0's layout of the 150 MHz grade, signed off. Its RTL, constraints, flow and
routed DEF are release 3.0's. Its testbench is the locked one with release 3.0's ``speed/tb.patch`` and four
patches after it, one for each reason: ``speed/tb_overflow.patch`` (the ``overflow`` run's stimulus in
nanoseconds), ``speed/tb_overflow_cut.patch`` (where the full output FIFO cuts a frame),
``speed/tb_resets.patch`` (reads after a reset release within the AXI4-Lite input budget) and
``speed/tb_survivors.patch`` (a frame that fills the empty output FIFO after a long pilot buffer segment).

This run is a clean checkout of commit 7e04e30 with ``build/`` empty: ``make signoff`` rebuilt and
signed off releases 1.1 to 2.1 as before, laid out release 3.0's RTL again by the release flow (``make
speed``), signed it off under ``signoff/demod_150.toml`` and ran its own checks, the seed runs, the faulty
copies, the full-rate run, the abort probe and the timing of the crossing reset copies, in 84
minutes with the thread counts pinned::

   SIGNOFF PASS demod: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS demod_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS demod_spare: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS demod_lp: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS demod_metal: 31 passed; not applicable: rebuilt, levels, faults
   PASS  bench        18 of 18 items passed
   PASS  coverage     3 of 3 items passed
           note: lines: 99.4% by the design's own bench alone, which is what binds at a release
           note: branches: 96.4% by the design's own bench alone, which is what binds at a release
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS demod_150: 31 passed; not applicable: rebuilt, levels, faults

The routed DEFs of releases 1.1, 1.2, 1.3, 2.0 and 2.1 keep the SHA-256 of their records (e0c95fe7...,
180a3b51..., 40c1c326..., da12da33... and e9b5ecd2...), and release 3.1's is 9be0498494d5bd6b61ab2fecc1b7537e328afa181a1dca65704ce1faf1b8e99c, release 3.0's.

The overflow run
----------------

The locked ``overflow`` run feeds two ``clk_core`` cycles a symbol, 75 Msym/s at 6.666 ns, while its
decoder side takes 72.7% of the ``clk_fec`` cycles, so the output FIFO could not drain after the stop at
any design of this function. In the sign-off the run now feeds a symbol every 16.666 ns (60 Msym/s) and
stops ``clk_fec`` for as long as 3,000 and 2,500 cycles of 8.333 ns, as release 2.1 signed it off, and
checks in addition that the cut frame keeps the 1,023 words that filled the FIFO. The FIFO fills in 17.5 us
at that rate, and the stops last 26.4 us and 21.1 us (to QUIESCE) at 6.666 ns. With seed 1 the cuts fall
1,026 and 1,028 symbols after the words on the bus at the stops. At 8.333 ns the changed run and the locked
run print the same lines with seeds 1 to 4::

   same output: test=overflow.seed1.8.333: 66 lines equal
   same output: test=overflow.seed2.8.333: 67 lines equal
   same output: test=overflow.seed3.8.333: 67 lines equal
   same output: test=overflow.seed4.8.333: 66 lines equal
   same output: 4 of 4 runs give the same output

The run fails on each faulty copy (``make speed-overflow-faults``)::

   overflow faults: erased_clear_done fails the overflow run: BENCH ERROR 298757.8 ns: FRAMES_ERASED reads 0 after two overflows
   overflow faults: keep_writing fails the overflow run: BENCH ERROR 226674.9 ns: first clk_fec stop: frame 0 erased from symbol 2206, before the 3226 symbols that filled the FIFO
   overflow faults: no_full fails the overflow run: BENCH ERROR 83654.9 ns: output frame with tuser 0x0b1 and 3240 symbols was not expected

The locked run at the core's full rate stays outside the sign-off and fails as before, listed in
``signoff/pending``::

   BENCH ERROR 159897.8 ns: frame 2 (MODCOD 26 short) cut after 1027 of 3240 symbols with no abort caused

A copy that writes no abort marker when the FIFO fills passes the changed run, because the next frame's
first word reaches the full FIFO in both stops and the framer cuts at the same word.

The resets runs
---------------

``resets`` failed at 6.666 ns with seeds 3, 5, 6 and 7, and ``reset_sweep`` at 8.333 ns with seeds 4 and
8, each with ``read data without a read``. In the waveform of seed 3 ``rst_core_n`` rose at 509,268.804 ns,
13.068 ns into a 13.332 ns ``clk_cfg`` cycle, and the bench presented a read at that instant, after its
monitor's sample 0.5 ns before the edge. The design took the address on the edge and gave one beat of
correct data two edges later. ``csr`` was out of reset throughout and no handshake was dropped, so the
stimulus, which changed an AXI4-Lite input 4.07 ns after its 9.0 ns budget, was at fault, not the design.
With the read started after the next edge, both runs pass at both periods with seeds 1 to 8 on the RTL and
on the final netlist (``make speed-seeds``, with the overflow run's seeds)::

   seed runs: pass rtl +test=resets seed 3 at 6.666 ns (4 s)
   seed runs: pass final +test=reset_sweep seed 8 at 8.333 ns (8 s)
   seed runs: 80 of 80 runs pass

The survivors
-------------

Changed-module mutant 14 (``position[14]`` stuck at 0 in the last-symbol compare) now fails
``test=normal``: its lost last flag leaves the output FIFO's write side open, and the frame that fills the
empty FIFO after QUIESCE is cut at word 1,022 instead of 1,023. Survivors 4 and 101 of that draw were
proved equal to the design by the team's equivalence checker on their unit from reset, and 7 by a
structural check of the flattened block (bits 8 to 13 of the tag reach no output). Survivors 8 and 92 rest
on an argument. The sign-off's own draw on all twelve runs::

   96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
   80 % (at least 70), 16 of 20 caught (3 others proved equivalent)

Mutant 11 of release 3.0's eleven-run draw (``u_frames_erased.clear_done`` stuck at 0) is drawn again and
now caught by the ``overflow`` run. The survivors are 18, 96, 99 and 103, as in release 3.0, and 101
(``out_q``'s load condition in ``pilot_phase``), argued in the test plan

Crossing reset copies
---------------------

With the timer's clear arcs on, one corner a session, on the routed DEF and the sign-off's parasitics
(``make speed-reset-assert``), the assertion of each crossing reset copy through the registers it clears
into the other clock is met at both corners:

================================================  ==========  ==========  =========  =========
Copy, into                                        Setup slow  Setup fast  Hold slow  Hold fast
================================================  ==========  ==========  =========  =========
``rst_core_n``'s copy, 93 registers, ``clk_cfg``  +2.605      +4.798      +1.780     +0.747
``rst_cfg_n``'s copy, 91 registers, ``clk_core``  +0.351      +4.074      +1.723     +0.640
================================================  ==========  ==========  =========  =========

The worst path leaves ``u_cfg_crossing_reset.sync_stage2`` on ``clk_cfg``, clears ``u_csr.quiesce``
(RESET_B to Q 0.693 ns) and reaches ``u_frame_sync.take_i[1]`` through 1.27 ns of hold buffers. In func
mode the reset ports reach only the copies' first stages, and every path starts at a copy's clock. With
the clear arcs on for the whole block the timer reports false violations from the main synchronizers,
whose outputs fall only from their ports, so the script times the copies' paths alone. It stops on a
violated or untimed check (seen with 1.0 ns more setup uncertainty on ``clk_core``: -0.449 ns).

Equivalence of the pilot buffer
-------------------------------

The check of the whole block gave no answer, because release 3.0's pilot reads leave ``pilot_phase`` one
cycle later. ``make speed-pilot-equivalence`` therefore compares release 3.0's ``pilot_phase`` with release
2.1's followed by one register stage. The stage delays the symbol outputs and resets them as release 3.0's
output registers are reset. ``out_abort`` is passed through, because the grade registers it from the input
stage exactly as release 2.1 does, and ``idle`` is release 2.1's ``idle`` with ``out_valid`` low, because the
grade's extra read stage holds exactly the symbol that release 2.1 shows on ``out_valid``. Both designs run
from ``rst_n``, asserted in the first cycle and released once, with ``scan_en`` at 0 and every other input
free, ``in_abort`` included.

The two designs differ. The shortest difference takes 81 cycles, with a symbol in every cycle, and breaks
the design's own check ``pending_overrun``. With symbols at most every second cycle it takes 116 cycles. The
trace that the search finds then can still break ``pending_overrun``, so one that breaks no check is kept as
``tests/cases/pilot_abort_read_second.hex``. Its replay with the kit's macro model shows one differing cycle:

.. code-block:: text

   replay: cycle 115 differs (grade / reference): valid 0 / 1; first 0 / 1; last 0 / 1; i 00 / 89; q 00 / 81;
   phase 000 / e8f; tag 000000 / 004000

The read of that symbol was issued in cycle 110, and ``in_abort`` rose in cycle 113, the second cycle of the
read. Release 2.1 sends the symbol in cycle 114, one cycle before its ``out_abort``. The grade holds it in the
extra stage, where the abort clears it. This is the behaviour that the interface allows for the grade
(section Speed grades), not a fault of the wrapper.

With that rule added to the wrapper (a symbol that leaves release 2.1 in the cycle in which the abort reaches
the input stage is dropped, and the outputs keep their value), the check is proved without a bound. This is
not a proof that the two grades are equal. It proves that the dropped symbol is their only difference at the
ports of ``pilot_phase``.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Time
   * - Release 3.0 against itself in a plain wrapper
     - proved
     - 9 s
   * - Wrapper that also delays ``out_abort`` and ``idle`` (must fail)
     - difference in cycle 2
     - 10 s
   * - Release 2.1 with one output stage, inputs free
     - difference in cycle 80
     - 102 s
   * - The same, symbols at most every second cycle
     - difference in cycle 115, replayed with the kit's model
     - 190 s
   * - Release 2.1 with the output stage and the grade's abort rule
     - proved, unbounded
     - 14 s
   * - The same with the kit's macro model in both designs
     - proved, unbounded
     - 390 s
   * - Release 2.1 with one output stage, symbols spaced, kit's macro model
     - difference in cycle 115
     - 2,616 s

The unbounded results hold under these conditions. Every register that both designs have powers up with
the same value in both, and the registers that only the grade has (``p4_*``, ``read_first``,
``read_second``) power up free. Clock gates are read as register enables, so glitches and timing are not
checked. The design's assertions are left out. Except in the last run, both designs read each macro through
one shared read register that takes a free value on every read, and the harness checks that their macro
pins agree in every cycle, so the macros are assumed to start with the same contents. A capture one edge
early in the grade is proved equal too, because the kit's model answers at the read edge. Only the
assertion ``capture_timing`` guards that edge.

The team's equivalence checker, given the same pair with the macros as registers of the kit's model,
gave no answer after 1,528 s (``tools/``, section Pilot phase against release 2.1).

Before and after
----------------

==================================================  ======================  ======================
Item                                                Release 3.0             Release 3.1
==================================================  ======================  ======================
Sign-off of ``demod_150``                           OPEN, 26 passed         PASS, 31 passed
Testbench runs at 6.666 ns                          11 of 12                12 of 12
Coverage, lines and branches                        99.6%, 96.4% (11 runs)  99.4%, 96.4%
Mutants, all and control                            28/30, 16/20 (11 runs)  29/30, 16/20
Netlist runs                                        22 of 24                24 of 24
``resets`` seeds 1 to 8 at 6.666 ns                 4 of 8                  8 of 8
Changed-module draw                                 26/30, 18/20            27/30, 18/20
Crossing reset copies' assertion                    not timed               +0.351 ns
Setup, hold (func)                                  +0.362, +0.012 ns       the same
Power at the workload                               46.25 mW                the same
==================================================  ======================  ======================

Not run in this release: the kit's extra DRC rules (release 3.0's GDS gave 0 markers, and the layout is
the same) and the density rules. The hand-off views were built from this run's database by ``make
views-speed``, and their timing is within 1.3 ps of the sign-off's setup (slow) and 0.3 ps of its hold (fast).
