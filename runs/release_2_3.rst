Releases 2.3, 3.2 and 4.1 sign-off
==================================

Releases 2.2, 3.1 and 4.0 held the last slots of a frame with pilots when the input ended with one dummy
frame. The customer's input (a short QPSK frame, a short 32APSK frame with pilots, one dummy frame, then
no input) gave the first frame whole and the first 2,880 of the second frame's 3,240 words, and nothing
more: the frame stayed open on the stream, and an input abort later erased the rest although every symbol
had arrived.

Cause and fix
-------------

The frame synchronizer sends a dummy frame as its 90 header symbols and drops the payload. The equalizer
sends a symbol only when a later symbol arrives (its lag is REF + 1 = 2 at ``TAPS`` = 4), so the dummy
header's symbols 88 and 89 stayed in it until the next decoded header's first two symbols arrived.
``pilot_phase`` ends a header's estimate, the end anchor of the tail, only with header symbol 89, so the
tail waited with them. The reference model did the same, and the specification's Equalizer section said
so, so the model and the interface disagreed.

Releases 2.3, 3.2 and 4.1 let the frame synchronizer follow a dummy header with its first two payload
symbols as fill (kind 3, ``eco/dummy_flush_rtl.patch``, ``eco/dummy_flush_model.patch``). The equalizer
shifts them in as samples, so it filters and sends symbols 88 and 89 with the samples that really follow
them, and it never sends a fill symbol or updates its taps on one. Nothing after the equalizer sees a
fill. The change is 2 flops (the fill count) and a few gates in ``frame_sync`` and one comparison in the
equalizer; the RTL and the model agree bit for bit in the unit tests of the three sources.

With the fix the customer's input gives 11,340 words through the model, the second frame's 3,240 whole,
and the dummy end step that the bench of each release now ends ``test=settings`` with passes:

==========================================  =======================  =======================
Dummy end step, seed 1                      Releases 2.2, 3.1, 4.0   Releases 2.3, 3.2, 4.1
==========================================  =======================  =======================
Words of the pilot frame out                2,880 of 3,240           3,240 of 3,240
Last word against the last input symbol     never (bound 32.8 us)    46.3 us before (52.5
                                                                     us in release 3.2)
FEC_IDLE after the last frame               stays 0                  1
==========================================  =======================  =======================

The first error before the fix, the same on all three releases, is ``dummy end: frame 1 (MODCOD 25 short
pilots) has 2880 of 3240 words out and no tlast 32.8 us after the last input symbol``.

Cases and benches
-----------------

The fill changes the equalized values of a dummy header's last two symbols, and so the tail anchor of a
pilot frame before it and the first filtered symbols of a frame after it. ``make dummy-flush-cases``
rewrote the expected outputs of ``modcod_mix`` (continuous output and lock windows) and ``scramble_code``
(fresh output, 12 lines of the last frame's tail) from the mended model; their inputs came out byte for
byte the same, ``workload`` and every other locked case did not change, and ``make snr-cases`` rewrote the
estimate's ``snr_levels`` and lists, in which the closing dummy header now counts. With these cases
release 2.1's bench fails its three ``modcod`` runs, so ``make signoff`` and CI no longer run the benches
of releases 1.1 to 2.1, which stay signed off at commit 1d2d781.

Release 2.3's bench also takes the grade's ``speed/tb_resets.patch``: before it ``reset_sweep`` failed at
8.333 ns with seeds 8, 11 and 12 of 1 to 16 (``read data without a read``, 50 ns after a ``rst_core_n``
release with seed 8), because an immediate read presented its address past the control bus's 9.0 ns input
budget. With it ``resets`` and ``reset_sweep`` pass seeds 1 to 16 on the RTL and the final netlist of all
three releases (``make snr-seeds`` 64 of 64, ``make speed-seeds`` 144 of 144 with the overflow run,
``make derivative-seeds`` 64 of 64).

Layouts
-------

Release 2.3 is one functional ECO on release 2.1's routed block, as release 2.2 was, with the fill's cones
added to the estimate's. ``make snr-compare`` finds 76 changed endpoints on 75 registers (the estimate's
and ``quiesce_done``, ``u_equalizer.line_valid[0]``, ``u_frame_sync.emit1_kind``, ``emit1_valid`` and
the ``header_ram`` read enables of the fill) and 305 new registers; their cones hold 3,717 gates. The
first run of the patch step stopped with ``dbNet_getName: the object was destroyed``: two changed
endpoints released the same net, and the sweep met it again after destroying it. The step now keeps the
released nets once, by name, and skips a queued net that a sweep step destroyed; the estimate's ECO alone
gives the same lists as before. The routed ECO needed no fix stage (router's extraction: setup +0.707 ns,
hold +0.074 ns), and the frozen check passes with 4,762 cells added, 481 removed, none moved or resized and
7,010 nets rerouted. Releases 3.2 and 4.1 are laid out again by their own flows, unchanged; each flow's
finish gave setup +0.366 and +0.808 ns.

.. image:: layout_snr.png
   :width: 480
   :alt: routed layout of release 2.3 with the ECO's new cells marked

The picture (``make snr-pictures``, from this run) shows release 2.3 with north up, the ECO's new flops
yellow and its other new cells red. ``layout_150.png`` and ``layout_4sram.png`` are releases 3.2 and 4.1,
drawn by ``make speed-picture`` and ``make derivative-picture``.

Release run
-----------

The releases are commit 7f18e411d6007c4ef0d3db4786fd5dff35cf808c; documents and a mutant target run by hand
follow it. ``make signoff`` on a clean checkout of it, with ``build/`` empty and the thread counts pinned,
took 85 minutes (5,072 s) and gave SIGNOFF PASS on ``demod_snr``, ``demod_150`` and ``demod_4sram``, 31
checks each with the record check, with the routed DEFs of the records below. Every own check passed but
the four-state core-alone case on each layout, listed in ``tb/pending``; the seed runs gave 64, 144 and 64
of 64, 144 and 64, ``make snr-unit-faults`` caught 7 of 7, ``make snr-bench-faults`` 7 of 7 and ``make
dummy-flush-unit-faults`` 3 of 3. CI took 34 minutes from a clean clone of the same commit while that run
went on.

Sign-off
--------

Each release was signed off with ``--record``, which wrote its row of ``runs/signoff.csv``. The routed DEFs
have the SHA-256 4cfe89ec... (release 2.3), 3063f4d8... (3.2) and f253f59e... (4.1).

=====================================  ===========  ===========  ===========  ===========  ===========  ===========
Figure                                 2.2          2.3          3.1          3.2          4.0          4.1
=====================================  ===========  ===========  ===========  ===========  ===========  ===========
Verdict, checks                        PASS, 30     PASS, 30     PASS, 30     PASS, 30     PASS, 30     PASS, 30
Setup, slow (ns)                       +0.773       +0.572       +0.362       +0.362       +0.783       +0.802
Hold, fast (ns)                        +0.054       +0.054       +0.012       +0.043       +0.080       +0.057
Power at the workload (mW)             35.58        35.69        46.25        45.17        35.05        35.08
Synthesized cells                      41,877       41,921       39,649       39,634       38,253       38,401
Cell area (um2)                        878,311      880,621      866,144      845,209      799,267      796,489
Coverage, lines and branches (%)       99.6, 96.8   99.6, 96.8   99.4, 96.4   99.6, 96.6   99.6, 96.6   99.6, 96.6
Mutants, all and control               29/30 17/20  29/30 17/20  29/30 16/20  29/30 16/20  29/30 17/20  29/30 17/20
Reset copies' assertion, setup (ns)    +1.434       +1.276       +0.351       +0.841       +1.792       +2.538
Reset copies' assertion, hold (ns)     +0.582       +0.589       +0.640       +0.661       +0.670       +0.646
=====================================  ===========  ===========  ===========  ===========  ===========  ===========

Release 2.3's worst setup path is now the estimate's sum across the die, from
``u_pilot_phase.u_snr_subblock.header_signal[2]`` to ``u_snr_window.signal_sum[29]``, +0.572 ns (release
2.2: +0.882 ns on that logic). Release 3.2's is again a ``header_ram`` read, and release 4.1's a
``pilot_ram0`` read. The survivors of the sign-off's draws are those listed since release 2.0 (96, 99 or
100, 102 or 103, 101 in the grade) and the carrier loop's entry gate enable stuck at 1, which only
clocks its registers more often. The kit's extra DRC rules gave 0 markers (862 rules) on the three GDS,
each in about 50 minutes. The timing of the crossing reset copies' assertion (``make snr-reset-assert``
and its twins, both modes and corners with the sign-off's parasitics) found no violation on the layouts
of releases 2.2, 3.1 and 4.0 or on the new ones, so no repair was needed.

The mutant draw in the modules that the fill changes (``make dummy-flush-mutants-changed``: ``frame_sync``,
``equalizer``, ``demod`` and the constellation package, release 2.3's bench) caught 21 of 30, under the 85%
bar, and 14 of 20 control mutants. The fill's own mutants are caught (24 and 103, by ``test=reset_sweep``)
or proved equivalent (7). The nine survivors lie in release 2.1's logic of those modules: six hold a clock
gate's enable open or change its reset term, three make registers load more often, and the rest hold the
frame synchronizer's or the equalizer's last flag at 0, flip a ring constant bit, hold a correlator bit, drop
the history clock's clear term or leave a read flag without reset. None of them has a better test or a
proof yet; the draw is listed in ``tb/pending``.

What failed or was not run
--------------------------

* ``make views-snr`` and ``make views-speed`` fail their timing comparison: the views give release 2.3's
  worst shift setup 30.9 ps and release 3.2's worst func setup 14.0 ps below the sign-off, against a
  tolerance of 5 ps. On each path one stage differs and every other agrees within 3 ps: release 2.3's
  ``eco_cell_36956`` (``sg13g2_nand3b_1``, 86 fF, into the window gate's enable) takes 1.220 ns with the
  views' parasitics against 1.151 ns, and release 3.2's buffer after ``header_ram``'s ``B_DOUT[4]``
  0.164 ns against 0.150 ns. The net totals in the views' slow SPEF are the sign-off's nominal values
  times 1.12, as the sign-off states its own slow corner, so the cause is not found. Release 4.1's views
  agree within 2.0 ps. Both are listed in ``tb/pending``.
* The equivalence checker was not run on the RTL of releases 2.3, 3.2 and 4.1 against that of releases
  2.2, 3.1 and 4.0; each release's netlists are proved against its own RTL in its sign-off.
* The dummy end step runs with seed 1 and one ``clk_adc`` phase; its time bound is loose (the frame
  leaves long before it).
