Release 2.1 sign-off
====================

Release 2.1 is release 2.0's routed block with a sticky loss-of-lock flag (STATUS[5] LOCK_LOST, cleared
through COUNTER_CLEAR[6]) and the ID 0x564D_4433, made in Metal1 to Metal5 and Via1 to Via4 alone from
release 2.0's spare cells. Its RTL is release 2.0's with ``eco/lock_lost_rtl.patch``, and the metal stage
(``make metal``, scripts in ``metal/``) makes the same function on release 2.0's routed database from
15 spares, by the plan that the specification, section Metal-only changes, gives before the run.

This run is a clean checkout of commit 8b8da51 with ``build/`` empty: ``make signoff`` rebuilt and
signed off releases 1.1, 1.2, 1.3 and 2.0 as before, made release 2.1's change on release 2.0's routed
block (``make metal``), signed it off under ``signoff/demod_metal.toml`` and ran the own checks on all
five layouts, in 60 minutes. The routed DEFs of releases 1.1, 1.2, 1.3 and 2.0 keep the SHA-256 of their
records (e0c95fe7..., 180a3b51..., 40c1c326... and da12da33...), and release 2.1's is
e9b5ecd21acff4ff..., the same as the working tree's. The hand-off views were built from release 2.1's
database with ``make views-metal``, and the kit's extra DRC rules were run on release 2.0's and release
2.1's GDS (``make signoff-drc-extra-lp``, ``make signoff-drc-extra-metal``, 41 and 37 minutes).

Metal stage
-----------

The plan found every net of the change in release 2.0's netlist by its function and checked it before
anything was joined: the ID and STATUS decodes over all 1,024 read addresses, the read value bits 0 and 5
of both read entries, and the clear write term of COUNTER_CLEAR against the next state of all six request
flops. Synthesis had kept each as a net of its own, so no signal had to be built from spares.

The first routed run joined 13 spares. Its sign-off (``--only frozen,equiv,timing``) passed the
equivalence with release 2.1's synthesized RTL, the frozen check (no cell added, removed, moved or
resized, base layers and TopVia1 to TopMetal2 unchanged), parasitics, electrical rules and every setup
check, and missed one hold check::

   FAIL  slack        40 of 42 items passed
         fail hold/func/fast_1p32V_m40C: -0.010378 ns (at least 0), spare_reset_synchronizers_0_133/Q to spare_csr_0_1/D
         fail hold/shift/fast_1p32V_m40C: -0.010378 ns (at least 0), spare_reset_synchronizers_0_133/Q to spare_csr_0_1/D

That is the request of the seventh clear (``clear_request``, in ``clk_cfg``) into its acknowledge
(``clear_ack``, in ``clk_core``) with nothing between them. Its ``clk_cfg`` leaf delivers the clock at
0.640 ns at the fast corner and the acknowledge's ``clk_core`` leaf at 0.878 ns. The layout tool's own
report had read the path at +0.100 ns, because it takes the nominal extraction without the sign-off's
derates, and it had also read the first path group's slack for each net rather than the least; the report
now takes the least, and a hold fix is judged by the sign-off's figure. The plan then put a spare inverter
pair of the nearest cluster into the path and picked the later gates with the pair in it, which moved one
AOI21 from a grid cluster to the pair's cluster. The second run passed every timing check, with this path
the thinnest hold of the block at +0.052 ns.

The detailed router, run on the patched database with no repair, placement or fill, routed only the nets
whose wires the patch had destroyed: two markers after the first pass, none after the second, and no
antenna violation. The stage compares every instance with release 2.0's DEF afterwards and found none
added, removed, moved or resized.

Results
-------

All five configurations gave SIGNOFF PASS: ``demod`` with 30 checks, ``demod_eco``, ``demod_spare``,
``demod_lp`` and ``demod_metal`` with 31 each, its recorded figures in ``runs/signoff.csv`` among them.
``signoff/demod_metal.toml`` passed in ``func`` and ``shift`` at the slow and the fast corner with every
goal: ``power_mw`` 35.27 (at most 40.5), ``bench_cycles_per_symbol`` 2.0, ``bench_stop_restart_cycles``
45,437, no cell added, removed, moved or resized, 62 nets rerouted against at most 172, base layers,
ports, pins, pin order, outline and TopVia1 to TopMetal2 unchanged, and the equivalence of the metal
netlist with release 2.1's synthesized RTL. The own checks (``make metal-checks``) passed on release 2.1
with its 1,342 remaining spares on the list and the 15 used ones judged as working cells, but the listed
four-state case of the netlist (``xcheck_netlist_core_alone``, as on every release). The GDS comparison
found every layer but Metal1 to Metal5 and Via1 to Via4 equal and the 266,078 placed cells equal in name
and transformation. The view check passed, and the views time the routed netlist within 1.5 ps of this
sign-off (setup, slow) and 0.1 ps (hold, fast). The kit's extra DRC rules (862) gave 0 markers on both
GDS files. The team's equivalence checker proved the routed netlist equal to release 2.1's RTL from the four
resets (``make metal-equivalence``, 8 minutes).

=====================================================  ==================  ==================
Figure                                                 Release 2.0         Release 2.1
=====================================================  ==================  ==================
Spares used, by kind                                   none                5 ``sdfrbp_1``, 3 ``a21oi_1``,
                                                                           2 ``mux2_1``, 2 ``inv_1``,
                                                                           ``nand2_1``, ``nor2_1``,
                                                                           ``o21ai_1``
Spares used, by cluster                                none                reset synchronizers 0: 4,
                                                                           grid 10: 4, ``csr``: 2,
                                                                           reset synchronizers 4: 2,
                                                                           grid 3: 2, gap 0: 1
Spares left, ties                                      1,355, 551          1,342, 551
Nets changed; rerouted (goal)                          none                61; 62 (at most 172)
Cells added, removed, moved, resized                   none                0, 0, 0, 0
Layers changed, shapes added / removed                 none                Metal2 238/196, Metal3 175/108,
                                                                           Metal4 77/43, Metal5 23/11,
                                                                           Via1 43/26, Via2 173/142,
                                                                           Via3 121/51, Via4 49/27;
                                                                           Metal1 and every other layer
                                                                           none
New paths, func, slow: setup, hold (ns)                none                +5.416, +0.361
New paths, func, fast: setup, hold (ns)                none                +6.834, +0.052
New paths, shift, slow: setup, hold (ns)               none                +33.952, +0.361
New paths, shift, fast: setup, hold (ns)               none                +36.976, +0.052
Setup slack, func, slow (ns)                           +0.772              +0.772
Hold slack, func and shift, fast (ns)                  +0.054, +0.054      +0.052, +0.052
Hold into ``pilot_ram3`` write data, fast (ns)         +0.054              +0.054
Shift hold of ``scan_in[5]`` (ns)                      +0.076              +0.074
Recovery, func, slow (ns)                              +5.719              +5.719
Removal, worst (ns), shift, fast, ``rst_core_n``       +0.162              +0.163
``clk_core`` insertion, slow (ns), skew                1.641 to 1.793,     1.641 to 1.793,
                                                       0.152               0.152
Skew of ``clk_cfg``, ``clk_adc``, ``clk_fec``, slow    0.114, 0.200,       0.113, 0.200,
(ns)                                                   0.345               0.345
``clk_cfg`` mean after ``clk_core``'s, slow (ns)       -0.147              -0.133
Core reset release after the clock, slow (ns)          1.794               1.795
Reset flops; longest scan chain                        3,112; 899          3,117; 901
Power at the workload (mW)                             35.25               35.27
IR drop, VDD and VSS                                   0.053%, 0.051%      0.053%, 0.051%
DRC main rules, extra rules; LVS; antennas             0, 0; 0; 0          0, 0; 0; 0
Coverage, lines and branches                           99.6%, 96.3%        99.6%, 96.3%
Mutants, all and control                               29 of 30, 17 of 20  29 of 30, 17 of 20
Mutants of the changed modules, all and control        26 of 30, 14 of 20  27 of 30, 17 of 20
Mutants of the new logic (``make metal-mutants-new``)  none                14 of 16
Farthest cell from a spare gate of each kind           119.9 um (held)     187.8 um (mux2), reported
=====================================================  ==================  ==================

The new flops took these leaves (slow corner, arrival before and after, in ns): ``clear_request``
``clknet_leaf_12_clk_cfg_tap_net`` (4 loads, 1.601 to 1.620), ``clear_again``
``clknet_leaf_9_clk_cfg_tap_net`` (7, 1.611 to 1.633), ``clear_ack``
``clknet_leaf_24_clk_core_tap_southwest_net`` (4, 1.818 to 1.822), and ``locked_last`` and ``lock_lost``
``clknet_leaf_31_clk_core_tap_southwest_net`` (4, 1.823 to 1.835), the nearest free ``clk_core`` leaf with
room, 126.8 um from ``locked_last``, and no new buffer was needed. Each leaf is a few picoseconds later
with its new loads, and ``clk_core``'s insertion and skew over its 4,543 sinks stay as they were. The three
``clk_core`` flops joined chain 2 (898 to 901 flops) and the two ``clk_cfg`` flops chain 5 (356 to 358),
so one scan load takes 36.04 us. The scan shift simulation passes through all eight chains.

The margins to watch from release 2.0 stay where they were: the hold of the write data into
``pilot_ram3`` (+0.054 ns), the removal of ``rst_core_n`` in shift (+0.163 ns on the same path, 0.4 ps more) and the
``clk_fec`` skew (0.345 ns), since the change touches neither ``pilot_phase``, the reset trees' roots nor
``clk_fec``. The new request path is now the thinnest hold, 2 ps under ``pilot_ram3``'s.

.. image:: metal_fix.png
   :width: 640
   :alt: the region of release 2.1's change in release 2.0 and in release 2.1

The picture (``make metal-picture``, from this run) shows the region of the change, 247 x 230 um, in
release 2.0 (left) and release 2.1 (right): the used spares red, the spare flops yellow, the unused spares
green, and the wiring that the change adds cyan.

Not run or open
---------------

* Two hand-made mutants of the new logic survive: the acknowledge without its reset, and the re-arm of the
  seventh clear stuck at 0. The test plan gives the reasoning for each; no proof was made.
* The mutant whose last-value register loses its reset is caught only by a reset of a locked core in test
  mode, since in ``func`` the indicator's own clear reaches the register first.
* The team's equivalence checker proves the routed netlist equal to release 2.1's RTL only from the four
  resets; from free starts it gave no answer (``tools/``, section Metal-only change).
* The kit's density rules were not run.
* The four-state case at power-up stays listed.
