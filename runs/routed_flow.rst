Clock trees to GDS
==================

These runs took the placed design through the clock and reset trees, global
and detailed routing, fill, extraction and the GDS merge, and then through
the full sign-off, first with the 8-tap equalizer and then with ``TAPS`` at 4.
They set how the SRAM clock pins join the tree and how clk_cfg is brought to
clk_core's insertion, and they showed that scan shift needs a hold repair of
its own. You can repeat the last one with ``make gds checks`` and
``make signoff``.

Flow
----

==============================  ==========================  ==============================
Stage                           Script                      Checkpoint
==============================  ==========================  ==============================
Clock and reset trees           ``flow/clock_tree.tcl``     ``6_clock_tree.odb``
Shift hold repair               ``flow/shift_hold.tcl``     ``6_shift_hold.odb``
Global route, antennas, fill    ``flow/global_route.tcl``   ``7_global_route.odb``
Detailed route                  ``flow/detail_route.tcl``   ``8_detail_route.odb``
Final layout and parasitics     ``flow/finish.tcl``         ``9_final.odb``, ``.def``,
                                                            ``.v``, ``.spef``
GDS merge                       ``flow/merge_gds.py``       ``final.gds``
==============================  ==========================  ==============================

Each reset synchronizer is moved with its test mode multiplexer to the
centroid of the flops that it clears, and the reset nets are buffered again
from there with a fanout of 8 at most. clk_core runs on a placed trunk and
an H of quadrant taps (see the clock trunk record), and the tree builder
builds the leaf trees below the taps and the other three clocks from their
pins, with clusters of 8 and a skew bound of 0.4 ns, every tree at its own
depth. Setup and hold are repaired at both corners after the tree
and again on the global route, with a hold margin of 0.1 ns. Global routing
reserves 65% of Metal2, 50% of Metal3 and 15% of Metal4 and Metal5. Fill
cells (``sg13g2_fill_1`` and ``_2``, no decaps) are placed before detailed
routing.

Result
------

Figures are from the sign-off on extracted parasitics at the slow, typical
and fast corners, in ns unless noted.

==================================  ==========================================
Item                                Figure
==================================  ==========================================
Verdict                             SIGNOFF PASS, 29 checks passed
Cells (no fill)                     44,496 routed, 37,585 at synthesis
Cell area                           749,712 um2 routed, 574,978 at synthesis
Utilization                         53.1% at synthesis, 58.9% routed
Setup, func, slow                   0.628 (``pilot_ram0`` read data)
Hold, func, fast                    0.024 (``header_ram`` write data)
Setup and hold, shift               22.87 (slow), 0.024 (fast)
Global route overflow               none
Router markers, DRC, LVS            0, 0, clean
Static IR drop                      0.08% (1.0 mV) per rail
==================================  ==========================================

``make check-clocks`` on the routed layout, without the 5% derating::

  check clocks: pass clk_core slow  4458 sinks, insertion 1.352 to 1.526 ns, mean 1.436, skew 0.175 ns
  check clocks: pass clk_core fast  4458 sinks, insertion 0.608 to 0.680 ns, mean 0.640, skew 0.072 ns
  check clocks: pass clk_cfg  slow   395 sinks, insertion 1.532 to 1.587 ns, mean 1.572, skew 0.055 ns
  check clocks: pass clk_adc  slow   432 sinks, insertion 0.595 to 0.626 ns, mean 0.617, skew 0.031 ns
  check clocks: pass clk_fec  slow   417 sinks, insertion 0.686 to 0.730 ns, mean 0.710, skew 0.044 ns
  check clocks: pass clk_cfg mean insertion +0.136 ns from clk_core's at slow

``make check-resets``::

  check resets: u_core_reset (clk_core) reaches 2262 reset flops
  check resets: 649 reset tree nets, largest fanout 8
  check resets: PASS 3024 reset flops, each reached from its synchronizer with no register in between

The worst setup paths are SRAM reads into their capture flops, as the
plan's read budget foresaw, and the worst hold ends are the ``header_ram``
data inputs at the fast corner. With the tree builder's own tree on the
same netlist, hold there was 0.057 ns, so the trunk costs about 33 ps of it.

SRAM clock pins
---------------

Left on the clock nets, the seven SRAMs got a tree of their own from the tree
builder, which arrived well before the registers. On a layout routed that
way (8 taps) the earliest clk_core sink was ``out_ram1`` at 1.034 ns against
registers up to 1.403 ns::

  check clocks: pass clk_core slow  4938 sinks, insertion 1.034 to 1.403 ns, mean 1.339, skew 0.368 ns
  check clocks:      earliest u_out_fifo.out_ram1.u_macro/A_CLK, latest u_equalizer.g_tap[4].u_tap.coefficient_i[15]$_DFF_PP0_/CLK

That stayed within the limits, but an SRAM clocked 0.37 ns early loses that
much setup on every write and as much hold on every read. The pins were then
taken off their nets before the tree and hung on the nearest register leaf
with fewer than 8 loads. With 4 taps that leaf lay 326 and 526 um from the
``out_ram`` write clocks, because the leaves near them were full, and the
long wire slowed the leaf itself::

  fail slew/func/typ_1p20V_25C: 150.31 ps (at most 150), u_carrier_loop.out_q[0]$_DFFE_PP0P_/CLK; 6 of 5674 pins over

Each SRAM clock pin now gets a buffer of its own, placed at the pin, which
copies the nearest leaf buffer of its clock and hangs on that buffer's input
net. The pin then sees the depth of the leaves through a short wire. The
three arrangements were compared on the tree builder's own tree.

==========================  ==========  ==============  ===========
Slow corner                 Macro tree  Register leaf   Own buffer
==========================  ==========  ==============  ===========
Netlist                     8 taps      4 taps          4 taps
clk_core skew (ns)          0.368       0.184           0.144
clk_fec skew (ns)           0.306       0.052           0.048
Worst clock pin slew (ps)   not taken   322             90
==========================  ==========  ==============  ===========

clk_cfg insertion
-----------------

With the trees balanced against each other by the tree builder, clk_cfg
ended after clk_core, by 0.229 ns of mean insertion at the slow corner on
the 4-tap netlist, close to the 0.3 ns that the synchronous paths allow.
The trees are now built at their own depths, and buffers are added at the
clk_cfg pin until its mean insertion is no more than half a buffer's delay
short of clk_core's on the placement estimate. Seven ``sg13g2_buf_4`` took
it from 0.710 to 1.651 ns against 1.681 ns. After routing, clk_cfg ends
0.136 ns after clk_core at the slow corner and 0.022 ns at the fast corner,
because routing takes more off the long clk_core tree than off the clk_cfg
delay buffers.

Scan shift hold
---------------

The first sign-off found hold misses in the shift mode only::

  fail hold/shift/slow_1p08V_125C: -0.66417 ns (at least 0), u_frames_erased.count_gray[10]$_DFF_PP0_/Q
    to u_frames_erased.g_gray_sync[10].u_sync.sync_stage1$_DFF_PP0_/D; 73 of 12556 endpoints miss, by 37.86 ns in all

In shift every clock port carries the one shift clock, so the paths into the
synchronizer first stages are timed for hold there, while the functional
constraints release them. The shift hold repair had read the shift
constraints on top of the functional ones, whose false paths still hid these
ends. The repair now runs as a stage of its own that reads the shift
constraints alone. With a margin of 0.1 ns the fast corner kept only 8 ps,
on a clk_fec to clk_cfg synchronizer path. A margin of 0.2 ns took 4,451
hold buffers, because most chain paths hold by 0.15 to 0.2 ns, so the margin
is 0.15 ns (559 buffers with the trunk). The fast corner figure of the
last column is the functional hold into ``header_ram``, which both modes
share, not a chain path.

==============================  ==========  ===========  ============
Shift hold (ns)                 Combined    Own stage,   Own stage,
                                            0.1 margin   0.15 margin
==============================  ==========  ===========  ============
Netlist                         8 taps      8 taps       4 taps
Sign-off, slow                  -0.664      0.160        0.152
Sign-off, fast                  -0.322      0.008        0.024
==============================  ==========  ===========  ============

Gate-level bench
----------------

One sign-off failed a gate-level run on the final netlist only::

  fail final/test=resets: fails from seed1, seed2, seed3, ones: BENCH FAIL: 6 errors in run resets
  BENCH ERROR 461197.2 ns: scan_out 0x84 in functional mode

The ``resets`` run sets ``test_mode`` to 1 around a ``rst_fec_n`` pulse, and
the bench's monitor expected every ``scan_out`` bit to stay 0 all the time.
In the RTL ``scan_out`` is always 0, but after stitching each bit is
``test_mode`` AND its chain's last flop. The monitor now pauses while
``test_mode`` is 1, and the run passes on both netlists.

Sign-off configuration
----------------------

The crossing check listed 778 crossings without an entry. clk_cfg and
clk_core are now declared related, since the generator makes clk_cfg from
clk_core with aligned edges and the constraints time them together. Each
remaining scheme has an entry with its reason: the Gray pointers, flush
handshakes, the idle flag, the Gray counters and their clear handshakes, the
clk_adc watchdog toggle, the input FIFO words as qualified data, and the four
resets in ``func``, with a separate entry for ``shift``, where the
synchronizers are bypassed. The 19 AXI4-Lite input bits that no register
stores are listed as unread inputs. The kit's extra DRC rules are left out,
as at a release of a block of this size, because they had not finished after
28 minutes while everything else took 8.

Checks seen to fail
-------------------

``check_clocks.tcl`` failed on a copy of the routed DEF in which
``pilot_ram3``'s read clock was moved onto the clock port's own net::

  check clocks: FAIL clk_core skew 1.409 ns at slow; clk_core skew 0.619 ns at fast

``check_resets.py`` failed on a copy of the routed netlist in which one
clk_core flop's clear pin was driven by another register::

  check resets: FAIL u_carrier_loop.early_vector[0]$_DFF_PP0_: reset through u_carrier_loop.s0_i[1]$_DFF_P_

``utilization.py`` failed when given the routed netlist as the synthesized
one::

  utilization: FAIL synthesis utilization 58.7% is not within 1.0% of 53.0%

Not checked
-----------

* The kit's extra DRC rules and the density rules. The main rules found
  nothing, and the four extra decks that finished on the 8-tap layout found
  nothing.
* The SPEF from the layout tool is one nominal extraction, so the clock
  check reads the same wires at both corners. Sign-off extracts its own
  maximum and minimum RC.
* The design was rebuilt while the first sign-off ran, so that run read a mix
  of old and new files. Later runs read a copy of the layout through
  ``-D flow=``.
