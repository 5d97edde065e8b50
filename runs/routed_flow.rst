Clock trees to GDS
==================

This run took the placed design through the clock and reset trees, global
and detailed routing, fill, extraction and the GDS merge, and then through
the full sign-off. It set how the SRAM clock pins join the tree and showed
that scan shift needs a hold repair of its own. You can repeat it with
``make gds checks`` and ``make signoff``.

Flow
----

===========================  ==========================  =========================
Stage                        Script                      Checkpoint
===========================  ==========================  =========================
Clock and reset trees        ``flow/clock_tree.tcl``     ``6_clock_tree.odb``
Shift hold repair            ``flow/shift_hold.tcl``     ``6_shift_hold.odb``
Global route, antennas,      ``flow/global_route.tcl``   ``7_global_route.odb``
fill
Detailed route               ``flow/detail_route.tcl``   ``8_detail_route.odb``
Final database, netlist,     ``flow/finish.tcl``         ``9_final.odb``, ``.def``,
parasitics                                               ``.v``, ``.spef``
GDS merge                    ``flow/merge_gds.py``       ``final.gds``
===========================  ==========================  =========================

Each reset synchronizer is moved with its test mode multiplexer to the
centroid of the flops that it clears, and the reset nets are buffered again
from there. The SRAM clock pins are taken off their nets before the tree is
built and each joins the nearest leaf of its own clock that drives fewer than
8 loads. Setup and hold are repaired at both corners after the tree and
again on the global route, with a hold margin of 0.1 ns. Global routing
reserves 65% of Metal2, 50% of Metal3 and 15% of Metal4 and Metal5. Fill
cells (``sg13g2_fill_1`` and ``_2``, no decaps) are placed before detailed
routing.

Result
------

Figures are from the sign-off on extracted parasitics unless noted. Slack is
in ns.

================================  ==========================================
Item                              Figure
================================  ==========================================
Cells after routing (no fill)     52,694, 855,408 um2 (45,799 and 673,534
                                  um2 at synthesis)
Utilization                       53.0% at synthesis, 58.7% routed
Setup, func, slow                 0.608
Hold, func, fast                  0.043 (into ``pilot_ram1`` address)
Setup and hold, shift             23.25 (slow), 0.008 (fast)
Global route overflow             none (38 gcell edges over the reserved
                                  capacity, all with free tracks)
Router markers                    0
Antenna violations                0
================================  ==========================================

``make check-clocks`` on the routed layout, without the 5% derating::

  check clocks: pass clk_core slow  4954 sinks, insertion 1.243 to 1.393 ns, mean 1.314, skew 0.150 ns
  check clocks: pass clk_core fast  4954 sinks, insertion 0.542 to 0.598 ns, mean 0.568, skew 0.055 ns
  check clocks: pass clk_cfg  slow   395 sinks, insertion 1.155 to 1.222 ns, mean 1.195, skew 0.067 ns
  check clocks: pass clk_adc  slow   432 sinks, insertion 0.591 to 0.633 ns, mean 0.625, skew 0.042 ns
  check clocks: pass clk_fec  slow   417 sinks, insertion 0.641 to 0.670 ns, mean 0.652, skew 0.029 ns
  check clocks: pass clk_cfg mean insertion -0.119 ns from clk_core's at slow

The tree builder balanced clk_cfg against clk_core by itself, so no delay
was added at the clk_cfg root.

``make check-resets``::

  check resets: u_core_reset (clk_core) reaches 2510 reset flops
  check resets: 718 reset tree nets, largest fanout 8
  check resets: PASS 3272 reset flops, each reached from its synchronizer with no register in between

SRAM clock pins
---------------

Left on the clock nets, the seven SRAMs got a tree of their own from the tree
builder, which arrived well before the registers. On a layout routed that
way the earliest clk_core sink was ``out_ram1`` at 1.034 ns against
registers up to 1.403 ns, and the ``out_ram`` read clocks led clk_fec by
0.3 ns::

  check clocks: pass clk_core slow  4938 sinks, insertion 1.034 to 1.403 ns, mean 1.339, skew 0.368 ns
  check clocks:      earliest u_out_fifo.out_ram1.u_macro/A_CLK, latest u_equalizer.g_tap[4].u_tap.coefficient_i[15]$_DFF_PP0_/CLK
  check clocks: pass clk_fec  slow   417 sinks, insertion 0.475 to 0.781 ns, mean 0.765, skew 0.306 ns

Both stayed within the limits, but an SRAM clocked 0.37 ns early loses that
much setup on every write and as much hold on every read. The pins
now join the register leaves, 53 to 235 um from the leaf registers.

==========================  =============  ==============
Skew at the slow corner     Macro tree     Register leaves
==========================  =============  ==============
clk_core (ns)               0.368          0.150
clk_fec (ns)                0.306          0.029
==========================  =============  ==============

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
constraints alone.

==================================  ======  ======
Shift hold (ns)                     Before  After
==================================  ======  ======
Estimate after the tree             -0.644  0.100
Sign-off, slow                      -0.664  0.160
Sign-off, fast                      -0.322  0.008
==================================  ======  ======

The fast corner kept only 8 ps, on a clk_fec to clk_cfg synchronizer path,
because the clk_cfg tree ends 0.25 ns after the clk_fec tree there. The
shift repair margin is now 0.2 ns. That setting has not yet been through a
sign-off.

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
stores are listed as unread inputs.

Not checked
-----------

* The SPEF from the layout tool is one nominal extraction, so the clock
  check reads the same wires at both corners. Sign-off extracts its own
  maximum and minimum RC.
* The design was rebuilt while the first sign-off ran, so that run read a mix
  of old and new files. The second run read a copy of the layout through
  ``-D flow=``.
