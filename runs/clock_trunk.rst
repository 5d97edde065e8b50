Clock trunk from the corner pin
===============================

These runs built clk_core as the plan lays it out: a buffered trunk from the
southwest corner pin to a tap at the core centre, an H of taps below it with
one tap in each quadrant, every clk_core sink moved to the tap of its
quadrant, and the tree builder balancing the leaf trees below the taps. The
tree builder is given only the quadrant tap nets, the two gated clock nets
and the roots of the other three clocks. The first attempt missed both
clk_core limits. The second one meets them and is the flow's tree.

First attempt
-------------

Four trunk buffers (``sg13g2_buf_16``) stood on the line from the pin to the
centre, one more at the centre, at the west and east midpoints and at each
quadrant centre, and the clock gates were sinks of their quadrant like any
register. It was judged at the clock tree stage (8-tap netlist), against the
tree builder's own tree built from the pin. Latency is taken at the slow
corner on wires estimated from placement, with the constraints' 5% derating.

==================================  ===============  ===============
Figure                              Builder's tree   Trunk and taps
==================================  ===============  ===============
clk_core latency, earliest (ns)     1.41             1.59
clk_core latency, latest (ns)       2.00             2.98
clk_core skew (ns)                  0.59             1.38
Setup slack after the tree (ns)     0.65             0.27
==================================  ===============  ===============

The latest sinks were the equalizer's tap registers::

     1.59         network latency u_pilot_phase.pair_low[4]$_DFFE_PP_/CLK
             2.98 network latency u_equalizer.g_tap[2].u_tap.coefficient_q[0]$_DFF_PP0_/CLK

Two faults added up. With a list of nets, the tree builder balances each
listed net on its own, so the tree behind the equalizer's clock gate started
where the gate's clock pin sat on a leaf of its quadrant and ended about
0.8 ns after the ungated registers. The trunk itself also cost more than the
builder's root: seven buffers lay between the pin and the leaf trees, and
the quadrant loads differed by seven to one (2,252 sinks in the southwest
against 318 in the northeast), so the quadrant trees ended at different
depths. A retune of the standing tree took the skew only to 1.29 ns.

Second attempt
--------------

Each fault got its own fix:

* The trunk has two buffers, one at the pin and one halfway to the centre,
  so five buffers lie between the pin and a quadrant tree.
* Each clock gate hangs on the half tap of its side, one level above the
  quadrant taps, so that the tree behind it starts level with them.
* After the tree is built, each branch (a quadrant tap or a clock gate) whose
  mean arrival lies more than 0.1 ns before the latest branch gets a buffer
  ahead of its tap or gate, round by round. A tolerance under one buffer's
  delay (about 0.12 ns) made the branches overtake each other and the whole
  tree drift later by a buffer per round.

The levelling took one round, with buffers ahead of the northeast tap and
the pilot estimator's gate::

  clock tree: round 0 branch clk_core_tap_northeast mean 1.547 ns
  clock tree: round 0 branch u_pilot_phase.u_estimator_gate.u_cell mean 1.534 ns
  clock tree: round 1 branch clk_core_tap_southwest mean 1.720 ns
  clock tree: round 1 branch clk_core_tap_northeast mean 1.682 ns
  clock tree: round 1 branch u_pilot_phase.u_estimator_gate.u_cell mean 1.671 ns

Both trees were then routed on the 4-tap netlist, with the SRAM clock pins
on buffers of their own and the clk_cfg root delay, and measured by
``make check-clocks`` without derating:

==================================  ===============  ===============
Figure                              Builder's tree   Trunk and taps
==================================  ===============  ===============
clk_core insertion, slow (ns)       1.263 to 1.407   1.352 to 1.526
clk_core skew, slow (ns)            0.144            0.175
clk_core skew, fast (ns)            0.083            0.072
clk_cfg mean after clk_core (ns)    0.115            0.136
Setup slack, layout tool (ns)       0.676            0.634
==================================  ===============  ===============

Decision
--------

The trunk meets the 2.7 ns insertion limit and the 0.6 ns skew limit with
margin, and it keeps the structure that the floorplan was drawn for, so it
is the flow's tree. It costs 0.12 ns of insertion and 0.03 ns of skew at the
slow corner against the builder's own tree, which stays the fallback. The
trunk nets are routed on the layers that the router picks, not held to
Metal5.
