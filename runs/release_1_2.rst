Release 1.2 sign-off
====================

Release 1.2 adds the carrier lock indicator (STATUS[4] CARRIER_LOCKED, LOCK_CONFIG and LOCK_METRIC,
specification section Carrier lock indicator) to release 1.1's routed block by a scripted functional
ECO. The frozen RTL (commit 62aebc8), the release 1.1 flow and its testbench stay in the tree, and
``make`` still rebuilds release 1.1's routed database with the same routed DEF. The RTL, model and
testbench changes are the patches in ``eco/``, which ``make eco-source`` applies to a copy under
``build/eco/source``. This run is a clean checkout of commit 48671cd with ``build/`` empty: ``make
signoff`` rebuilt release 1.1, signed it off, built the ECO on its final database and signed that off
under ``signoff/demod_eco.toml``, then ran the own checks on both. The hand-off views were then built from
the ECO's database with ``make views-eco``.

Cones
-----

The ECO synthesizes the patched RTL with the release's synthesis script and compares it with the frozen
netlist register by register. 4,522 register inputs differ in structure, because synthesis restructures
logic far from the change. ABC proves 4,488 of them equal to their frozen cones, none is left
undecided, and those keep their routed logic. The rest are the change:

===============================================  ======  ===================================================
Registers                                        Count   Why the cone changed
===============================================  ======  ===================================================
``u_csr.read_entry[0..1][0..14]``                30      read multiplexer: CARRIER_LOCKED in STATUS[4],
                                                         LOCK_CONFIG and LOCK_METRIC, ID bits 0 and 1
``u_csr.read_entry[0..1][33]``                   2       read response: 0x024 and 0x028 are mapped
``u_csr.write_entry[0..1][1]``                   2       write response: 0x024 and 0x028 are mapped
``u_carrier_lock.*``                             82      new unit
``u_csr.lock_threshold``, ``u_csr.lock_window``  15      new register LOCK_CONFIG
===============================================  ======  ===================================================

Their cones hold 982 gates of the new netlist, with 353 leaves in the routed database (register
outputs, ports and macro pins, matched by name). Each changed read-data bit brings its whole read
multiplexer, so the copy is larger than the change: ``make unit-size-eco`` gives 796 cells for the change
itself, synthesized flat (specification, section Size of the lock ECO). Once the 34 data pins had moved to
their new cones, 220 gates were left without loads and were swept.

Placement, scan, clock and reset
--------------------------------

The 1,079 new cells were placed with every start cell locked, 22.6 um on average from the centre of
their connections. Each new flop went after the nearest chain flop of its clock, and onto the nearest
clock leaf with fewer than 8 loads, and onto a leaf of its domain's reset tree with room, at that tree's
depth. Where no leaf within reach had room, a leaf buffer was added on the parent net: 10 for the clocks
and 7 for the resets. The 12 flops of ``carrier_lock`` that hold the symbol figure have no reset and take
a tie, as every such flop does.

==========================  =========================  =========================
Chain or tree               Release 1.1                Release 1.2
==========================  =========================  =========================
Chains 0 to 7 (flops)       882 882 882 882 883 341    882 882 906 940 883 356
                            423 397                    423 397
Longest chain, one load     883, 35.3 us               940, 37.6 us
``u_core_reset``            2,262 flops, 4 levels      2,319 flops, 4 levels
``u_core_crossing_reset``   77 flops, 3 levels         90 flops, 3 levels
``u_cfg_crossing_reset``    74 flops, 3 levels         89 flops, 3 levels
==========================  =========================  =========================

Nearness put the 82 flops of ``carrier_lock`` on chains 2 and 3, which pass beside it, so the longest
chain grew by 57 flops. Every parent near the lock unit was full, so the new reset leaf buffers hang from
parent nets up to 814 um away, which moves the latest ``u_core_reset`` release from 1.838 to 1.996 ns
after the latest ``clk_core`` insertion, against the specification's 2.2 ns.

Routing and repair
------------------

The nets whose pins changed were routed again incrementally, 1,609 of them. On the global routes the new
path from ``u_carrier_lock.count`` through the window-end compare to ``u_carrier_lock.locked``, about 35
gate levels in one cycle, read -4.538 ns. Repair was applied to the new cells and their nets only, with
every start cell locked: it added 539 cells (sizing, buffers and rebuilt cones, 160 of the copied gates
among them) and reached +0.217 ns on the global routes. Detailed routing left no marker. Fill was placed
again, and the GDS merged as in the release flow.

::

   eco route: 1108 new cells, 1609 nets to route again
   eco route: global routes before repair, setup -4.538 ns, hold 0.075 ns
   eco route: global routes, setup 0.217 ns, hold 0.075 ns, 539 repair cells
   eco route: 0 markers left
   eco finish: setup 0.747 ns (tns 0.000), hold 0.095 ns

Frozen check
------------

``signoff/demod_eco.toml`` keeps ports, pins, pin order, outline, placement and the clock tree of release
1.1's final DEF. Its ``except`` list, written by ``make eco-frozen`` from the ECO's own lists into
``signoff/demod_eco_frozen.toml``, names the 220 swept gates, the 97 new flops and the 10 clock leaf
buffers, and no pattern. The reset leaf buffers are no change to what ``keep`` names, and the sign-off
refuses an ``except`` name that matches no change. ``make eco`` fails if the build's lists differ from the
committed fragment. The goals come from the same lists: cells added 822 copied gates that stay, 97 flops,
12 ties, 17 leaf buffers and 539 repair cells (1,487), cells removed 220, cells resized 0, and nets
rerouted 1,988 from the lists plus 40% for neighbours that the router moves (2,783).

::

   PASS  frozen       7 of 7 items passed
           pass ports: 0 changes
           pass pins: 0 changes
           pass pin_order: 0 changes
           pass outline: 0 changes
           pass placement: 0 changes
           pass clock_tree: 0 changes
   figures: cells_added=1487 cells_removed=220 cells_resized=0 cells_moved=0 nets_rerouted=2600

The router moved 612 neighbour nets, 31% of the ECO's own.

Results
-------

Both configurations gave SIGNOFF PASS: ``demod`` (release 1.1's layout) with 30 checks, and ``demod_eco``
with 31 checks (its recorded figures in ``runs/signoff.csv`` among them), in ``func`` and ``shift`` at the slow and the fast corner, its goals and the frozen check
included. The own checks passed on both layouts, but the listed four-state case of the netlist
(``xcheck_netlist_core_alone``, 771 unknown samples on both, as in release 1.1).

=====================================================  ==================  ==================
Figure                                                 Release 1.1         Release 1.2
=====================================================  ==================  ==================
Setup slack, func, slow (ns)                           +0.741              +0.636
Hold slack, func, fast (ns)                            +0.073              +0.072
Hold slack, shift, fast (ns), ``scan_in[5]``           +0.053              +0.056
Recovery, func, slow (ns)                              +5.730              +5.478
Removal, worst (ns), shift, fast, ``rst_core_n``       +0.163              +0.164
``clk_core`` insertion, slow (ns), skew                1.481 to 1.617,     1.502 to 1.647,
                                                       0.136               0.145
``clk_cfg`` skew, slow (ns)                            0.013               0.038
``clk_cfg`` mean after ``clk_core``'s, slow (ns)       0.255               0.248
Core reset release after the clock, slow (ns)          1.838               1.996
Placed cells                                           44,790              46,057
Cell area (um2)                                        756,079             773,417
Wire length (m)                                        2.033               2.170
Wire capacitance, slow (pF)                            306.8               334.8
Power (mW)                                             49.6                50.7
IR drop, VDD and VSS                                   0.114%, 0.037%      0.117%, 0.037%
Synthesized cells                                      37,585              38,381
Stop and restart run (cycles)                          45,437              45,437
Coverage, lines and branches                           99.2%, 97.2%        99.4%, 97.6%
Mutants, all and control                               29 of 30, 18 of 20  28 of 30, 18 of 20
=====================================================  ==================  ==================

The ECO costs setup margin on its own new path (``count`` to ``locked``), which repair closed with
+0.636 ns left, and it costs release margin on the core reset tree, for the reason given above. The wire
length grows by 137 mm, 7%, because the copied read multiplexers of ``csr`` reach their sources across the
die from cells placed between ``csr`` and ``carrier_lock`` (see the picture), and because of the rerouted
neighbours. The added capacitance gives the 1.1 mW of power. The ``clk_cfg`` skew comes from the three new
``clk_cfg`` leaf buffers. The other watched margins are unchanged within 3 ps: the hold into the
``pilot_ram2`` read address (+0.072 ns) and ``scan_in[5]`` in shift (+0.056 ns). The paths between
``clk_cfg`` and ``clk_core`` that the change adds (LOCK_CONFIG into ``carrier_lock``, CARRIER_LOCKED and
LOCK_METRIC into the read multiplexer) are timed with no exception and are not among the worst.

The release 1.1 layout of this run has the same routed DEF as release 1.1's record (SHA-256 e0c95fe7...),
and the ECO's routed DEF is the same as that of the earlier ECO builds (180a3b51...).

The hand-off views of the ECO's database time the routed netlist within 0.9 ps of sign-off (setup, slow)
and 0.1 ps (hold, fast), and the view check passes.

.. image:: eco_cells.png
   :width: 480
   :alt: routed layout of release 1.2 with the ECO's new cells marked

The picture (``make eco-pictures``, from this run) marks the new flops in yellow and every other new cell
(copied gates, ties, leaf buffers and repair cells) in red. The flops sit beside ``carrier_loop`` and the
read multiplexer's copies run from there towards ``csr`` in the south-west.

Not run or open
---------------

* The mutant draw of the ECO's bench leaves four survivors (23, 26, 93 and 101), three of them known
  from release 1.1. Survivor 23, the test mode path of the ``rst_fec_n`` synchronizer stuck, is new to
  this draw: it leaves one bit synchronizer of the output FIFO's write pointer unreset in test mode, and
  the ``resets`` run's ``rst_fec_n`` in test mode does not catch it. A draw from the changed modules alone
  leaves two: a CORDIC step bit of ``carrier_loop`` and bit 12 of FRAMES_DECODED (test plan).
* The new chain links had no hold repair of their own in ``shift``. Sign-off's worst shift hold is still
  the old path of ``scan_in[5]``.
* The kit's extra DRC rules and density rules were not run on the ECO's GDS.
