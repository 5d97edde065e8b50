Clock trunk from the corner pin
===============================

This run tried the clk_core structure of the first plan: a buffered trunk
from the southwest corner pin to a tap at the core centre, an H of four
quadrant taps below it, every clk_core sink moved to the tap of its quadrant,
and the tree builder balancing the leaf trees below the four taps (with the
tap nets, the two gated clock nets and the other three clock roots as the
only nets given to it). It was judged at the clock tree stage and not routed.
The flow keeps the tree builder's own tree, built from the pin with a skew
bound and clusters of 8, so the trunk below is not in ``flow/``.

Setup
-----

Four trunk buffers (``sg13g2_buf_16``) stood on the line from the pin to the
centre, and one more at the centre, at the west and east midpoints and at
each quadrant centre, all placed and then legalized. The quadrants took
their sinks by location:

==========  =====
Quadrant    Sinks
==========  =====
southwest   2,252
southeast   974
northwest   917
northeast   318
==========  =====

Result
------

Latency is taken at the slow corner on wires estimated from placement, with
the constraints' 5% derating, the same way for both trees.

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

Cause
-----

Two faults add up. With a list of nets, the tree builder balances each listed
net on its own, so the tree behind the equalizer's clock gate starts where
the gate's clock pin sits on a leaf of its quadrant and ends about 0.8 ns
after the ungated registers. The trunk itself also costs more than the
builder's root: seven buffers lie between the pin and the leaf trees,
and the quadrant loads differ by seven to one, so the quadrant trees end
at different depths. A retune of the standing tree (four rounds, aimed at
0.3 ns) took the skew only to 1.29 ns and cost 0.19 ns of setup slack.

Decision
--------

The trunk misses the 2.7 ns insertion limit and the 0.6 ns skew limit, where
the builder's tree meets both with margin (after routing 1.24 to 1.39 ns and
0.15 ns, see the routed run). The builder's tree is kept. A trunk could be
made to work by hanging each clock gate on its quadrant tap, ahead of the
leaves, and by setting the quadrant boundaries so that the taps carry similar
loads. That was not tried.
