Release 1.3 sign-off
====================

Release 1.3 places spare cells in the base layers of release 1.2's routed block by a scripted ECO
(``spare/``), so that a fault found after the base layers go to mask can be mended in metal alone. It also
closes what release 1.2 left open: the kit's extra DRC rules on the GDS, the core reset release, the
test-mode ``rst_fec_n`` mutant and the shift hold of release 1.2's chain links. The release 1.1 flow and the
release 1.2 ECO are unchanged, and ``make`` still rebuilds both routed DEFs with the SHA-256 of their
records (e0c95fe7... and 180a3b51...). This run is a clean checkout of commit e637d93 with ``build/``
empty: ``make signoff`` rebuilt release 1.1, signed it off, built the release 1.2 ECO and signed it off,
built the spare ECO on it and signed that off under ``signoff/demod_spare.toml``, and ran the own checks on
all three. The hand-off views were then built from the spare ECO's database with ``make views-spare``.

Plan
----

The specification, section Spare cells, gives the plan and its derivation, and ``make spare-plan-table``
writes its tables from release 1.2's routed database. The first plan used a reach of 141 um to a
cluster's centre. Its design review (cases P1 to P10) showed that the detour had left out the sign-off's
5% late derate and the driver's own net, and that a fix wires to one particular spare, not to a centre.
The plan now holds every standard cell within 133 um of a spare gate of each kind, on the placed sites:

==========================================================  ==========================================
Figure                                                      Value
==========================================================  ==========================================
Detour budget, tightest unit (``u_equalizer``)               0.708 ns, half its tenth-percentile slack
Distance to a spare gate of each kind                        133 um (Manhattan)
Grid                                                        rows 121 um apart, points 242 um apart
Clusters                                                    111: 17 focus, 85 grid, 9 gaps; 4 single
                                                            spares
Spares, ties                                                1,148 (21,145 um2), 465 (3,375 um2)
Share of release 1.2's 46,057 placed cells                  2.5% spares, 3.5% with ties
Farthest standard cell from a spare gate of each kind        132.2 um (``sg13g2_nor2_1``)
Farthest standard cell from a spare flop                    160.4 um (reported, not held)
Farthest standard cell from a cluster centre                125.5 um
Utilization, cells without fill with the SRAMs over core     59.7% before, 60.6% after
==========================================================  ==========================================

::

   spare plan: distance 133 um, set by u_equalizer (tenth percentile of setup slack 1.416 ns, detour budget 0.708 ns)
   spare plan: grid: 85 clusters, rows 121 um apart, points 242 um apart, phase 0 um and 30 um; 9 gap clusters
   spare plan: placed: 4 more spares where a kind was out of reach
   spare plan: farthest standard cell 132.2 um from a spare gate of each kind, 160.4 um from a spare flop
   spare place: every spare on its planned site, cells 94.8 um at most from their cluster's centre

Three placements led there. Left at each cluster's centre for the legalizer, the ten cells of one cluster
spread over 133 um in a crowded spot. Each cell on the free run nearest the centre, found by the placement
step, kept a cluster within 81 um, but the widest cell, the flop, landed up to 105 um from its centre in
the crowded middle of the block. There the nearest free run as wide as the flop lies up to 148 um from
some cells, so no placement holds every cell within 133 um of a spare flop. The plan therefore places
the cells itself on free runs found from the rows, holds the gates to the distance, adds single spares
where a gate kind is out of reach, and reports the flops' reach. The placement step puts each spare on
its planned site and stops if the legalizer moves one, which it did for seven cells that straddled the
edge of the input logic region until the plan split its free runs there.

Steps
-----

Each step saves its database (``build/spare/spare_N_*.odb``): fill out (223,143 fill cells), spares
placed with every start cell locked, ties and dont_touch, reset parents and leaves, incremental global
routing of the new nets with no repair, fill again (216,333 fill cells), detailed routing, and the final
database, netlist and parasitics. The GDS is merged as in the release flow. ``make spare`` takes under a
minute and gives the same routed DEF in every build (SHA-256 40c1c326...).

::

   spare tie: 465 ties on 465 nets for 115 clusters
   spare global route: 513 nets to route
   spare global route: 0 antenna diodes
   spare detail route: 0 markers left

Core reset release
------------------

Release 1.2 hung its seven new reset leaf buffers from parents up to 814 um away and joined 37 of its
flops to existing leaves up to 147 um away, about twice the tree's leaf radius of 60 um. The reset step
gives each group of those leaves a new parent of the same level near them, and each group of flops
farther than 60 um from its leaf a new leaf near them, at most 8 flops within 60 um, so every tree keeps
one depth and a fanout of 8. A new parent hangs from the net one level up with room whose flops keep the
most recovery slack, because the new load delays that net's whole subtree. With the new parents alone,
hung from the nearest net with room, whose subtree holds the block's latest reset flops, the release came
to 1.962 ns. With the far flops on leaves of their own as well, 1.927 ns, and with each new parent hung from
the net whose flops keep the most slack, 1.870 ns (1.871 ns with the final spares). The step added 6
parents and 15 leaves.

===================================================  ===========  ===========  ===========
``u_core_reset``, slow corner                        Release 1.1  Release 1.2  Release 1.3
===================================================  ===========  ===========  ===========
Latest release after the latest insertion (ns)        1.838        1.996        1.871
Synchronizer clock, latest (ns)                       1.600        1.618        1.617
Latest release at ``sum_real[15]`` (ns)               3.523        3.633        3.598
===================================================  ===========  ===========  ===========

The remaining 0.032 ns against release 1.1 has two causes. Release 1.2's clock leaf buffers make the
synchronizer's clock 0.018 ns later, and the frozen clock tree keeps them. The leaf of the estimator's
latest flops lost one release 1.2 flop and was routed again 15 um longer (139.9 um against 124.8 um),
which costs 0.038 ns at that leaf. Taking the flop back would bring back release 1.2's 185.6 um leaf.

Frozen check
------------

``signoff/demod_spare.toml`` keeps ports, pins, pin order, outline, placement, clock tree and logic of
release 1.2's final DEF. The clock tree and logic items count each spare flop as a change, a new register
and a new flop, so ``except`` names the 145 spare flops, written by ``make spare-frozen`` from the ECO's
spare list, with no pattern. Spare gates, ties and reset buffers are no change to what ``keep`` names. The
goals come from the same lists: cells added 1,148 spares, 465 ties, 6 reset parents and 15 reset leaves
(1,634), none removed or resized, and nets rerouted 465 tie nets and 48 reset tree nets plus the 1,296
routed nets whose Metal1 or Metal2 wiring crosses a new cell, which the router may move to reach the new
pins (1,809).

::

   PASS  frozen       8 of 8 items passed
           pass ports: 0 changes
           pass pins: 0 changes
           pass pin_order: 0 changes
           pass outline: 0 changes
           pass placement: 0 changes
           pass clock_tree: 0 changes
           pass logic: 0 changes
           pass listed: 0 frozen.except names that match no change
   figures: cells_added=1634 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=842

The router moved 329 neighbour nets, 64% of the ECO's own, more than release 1.2's 31%, because every
spare lands on free sites beneath routed Metal2, whose pins the router must reach.

Results
-------

All three configurations gave SIGNOFF PASS: ``demod`` (release 1.1's layout) with 30 checks,
``demod_eco`` (release 1.2) with 31 and ``demod_spare`` (release 1.3) with 31, their recorded figures in
``runs/signoff.csv`` among them, in ``func`` and ``shift`` at the slow and the fast corner, the goals and
frozen checks included. The own checks passed on all three layouts but the listed four-state case of the
netlist (``xcheck_netlist_core_alone``, 771 unknown samples on each). On release 1.3 they held 1,148 spares
and 465 ties to the spare rule with no fault, and judged the 4,540 ``clk_core`` sinks, 3,109 reset flops
and 5,669 chain flops of release 1.2. The kit's extra DRC rules (``make spare-drc-extra``, 862 rules in
47 minutes on one core) found no marker in release 1.3's GDS.

=====================================================  ==================  ==================
Figure                                                 Release 1.2         Release 1.3
=====================================================  ==================  ==================
Setup slack, func, slow (ns)                           +0.636              +0.642
Hold slack, func, fast (ns)                            +0.072              +0.072
Hold slack, shift, fast (ns), ``scan_in[5]``           +0.056              +0.056
Worst shift hold of release 1.2's chain links (ns)     not measured        +0.116
Recovery, func, slow (ns)                              +5.478              +5.685
Removal, worst (ns), shift, fast, ``rst_core_n``       +0.164              +0.165
``clk_core`` insertion, slow (ns), skew                1.502 to 1.647,     1.501 to 1.646,
                                                       0.145               0.144
``clk_cfg`` skew, slow (ns)                            0.038               0.039
``clk_cfg`` mean after ``clk_core``'s, slow (ns)       0.248               0.249
Core reset release after the clock, slow (ns)          1.996               1.871
Placed cells                                           46,057              47,691
Cell area (um2)                                        773,417             798,160
Wire length (m)                                        2.170               2.187
Wire capacitance, slow (pF)                            334.8               338.4
Power (mW)                                             50.7                50.7
IR drop, VDD and VSS                                   0.117%, 0.037%      0.117%, 0.038%
Mutants, all and control                               28 of 30, 18 of 20  29 of 30, 18 of 20
Coverage, lines and branches                           99.4%, 97.6%        99.4%, 97.6%
=====================================================  ==================  ==================

The spares cost no margin that the release watches. Setup moves by +6 ps with the rerouted neighbours, and
the recovery gains 0.2 ns because the reset step shortened the far reset wires of release 1.2. The hold into the ``pilot_ram2`` read address
(+0.072 ns), the shift hold of ``scan_in[5]`` (+0.056 ns), the removal of ``rst_core_n`` (+0.165 ns) and
the ``clk_cfg`` lag (0.249 ns against 0.3) are unchanged within 2 ps. The wire grows by 17 mm, 0.8%, from
the tie nets, the new reset nets and the rerouted neighbours, and the spares' leakage and the extra wire
add 0.01 mW. The worst of the 193 chain links that release 1.2 added (the scan input of each new flop and
the one that its output now drives) holds +0.116 ns in ``shift`` at the fast corner, at
``u_carrier_lock.measure[1]`` (``make spare-link-hold``, from this sign-off's final layout and fast
parasitics, with the fast views alone). The mutant of the test-mode ``rst_fec_n`` path, which survived
release 1.2's draw, is caught by the new step of the ``resets`` run.

The routed DEFs of this run are those of the records: release 1.1 e0c95fe7..., release 1.2 180a3b51...
and release 1.3 40c1c326....

The hand-off views of the spare ECO's database (``make views-spare``) pass the view check and time the
routed netlist within 0.9 ps of this sign-off (setup, slow) and 0.2 ps (hold, fast).

.. image:: spare_cells.png
   :width: 480
   :alt: routed layout of release 1.3 with the spare cells marked

The picture (``make spare-pictures``, from this run) marks the spare flops in yellow and every other new
cell (spare gates, ties and reset buffers) in red.

Not run or open
---------------

* The kit's density rules were not run: the block has no metal fill, and the chip's fill must meet them.
* The spare flops are not held to the 133 um distance: in the crowded middle the nearest free run as wide
  as a flop lies up to 148 um from some cells, and the farthest cell lies 160.4 um from a spare flop.
* The core reset release stays 0.033 ns above release 1.1's, for the reasons above.
* No metal-only fix was made, so the procedure's scripts, its frozen configuration and the GDS comparison
  of the base masks are not written.
* The mutant draw leaves the three survivors known from release 1.1, which change nothing at the ports.
