VERONICA-DEMOD integration notes
================================

VERONICA-DEMOD is delivered as one hard block, ``demod``, in IHP SG13G2. The die is 2,142.24 x
1,436.40 um and holds seven SRAM macros. Signals use Metal1 to Metal5, the supply pins are TopMetal1
stripes, and TopMetal2 is left free for the chip's own straps. The block's function, floorplan and
clocking are in the VERONICA-DEMOD specification, and what you see at its ports and registers is in the
interface specification.

Hand-off views
--------------

You build the hand-off views from a clean checkout with ``make views``, which runs the stages it needs,
from synthesis on, and writes into ``build/views/``. ``make check-views`` builds them and then checks
them against each other. The views are never committed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``demod.gds``
     - The routed layout merged with the kit's cell and SRAM layouts, top cell ``demod``
   * - ``demod.lef``
     - Abstract of the routed block: size, signal pins on their routing layers, the VDD and VSS
       stripes as supply pins on TopMetal1, and obstructions over the whole outline on Metal1 to
       TopMetal1
   * - ``demod.v``
     - Final netlist, without supply connections
   * - ``demod_slow_1p08V_125C.spef``, ``demod_typ_1p20V_25C.spef``, ``demod_fast_1p32V_m40C.spef``
     - Parasitics of the routed layout at each corner
   * - ``demod_slow_1p08V_125C.lib``, ``demod_typ_1p20V_25C.lib``, ``demod_fast_1p32V_m40C.lib``
     - Timing model of the block as one cell, from the functional constraints and that corner's
       parasitics
   * - ``demod_func.sdc``, ``demod_shift.sdc``
     - Stand-alone constraints of each mode, with the clock latencies and port delays as numbers

The TopMetal1 obstruction covers the supply stripes too, so the chip's grid reaches them from TopMetal2,
onto the pin shapes, and routes no signal on TopMetal1 over the block.

The routed DEF (``9_final.def``), the netlist with supply connections (``9_final_power.v``) and the
nominal SPEF (``9_final.spef``) stay in ``build/flow/`` after ``make final``. ``make feed-points``
writes the supply feed points into ``signoff/feed_points.toml``, and ``make picture`` draws
``runs/layout.png``.

Parasitics
~~~~~~~~~~

Each SPEF comes from the kit's reference extraction rules, which are nominal. The slow SPEF has its
capacitance scaled by 1.12 and the fast SPEF by 0.88, the spread that the sign-off timing applies for
maximum and minimum RC, and the typical SPEF is nominal. Resistance is nominal in all three. The scale
stands in the ``*C_UNIT`` line of each file, so your reader must honour a unit other than 1 PF. The kit's
separate minimum and maximum rule sets are not used, because they give about 2.6 times the nominal
capacitance with the extraction of this flow.

Timing models
~~~~~~~~~~~~~

Each corner's model is written in a session that has loaded that corner alone, because with several
corners loaded the fast model can take the slow corner's clock-to-output delays and hide hold misses at
the chip. The model is written from the functional constraints without their ``set_driving_cell`` lines,
so the arcs hold no delay of the block's assumed driver and you add your own. The fast model pairs the
cells at 1.32 V and -40 C with the kit's SRAM views at -55 C, which is the fast SRAM corner that the kit
ships.

Note that the model leaves out the exceptions that end at synchronizer pins. The reset ports therefore
carry ordinary setup and hold arcs to their domain's clock (``rst_core_n`` to ``clk_core`` needs 0.21 to
0.30 ns of hold at the slow corner, for example), where the block's own constraints bound the path and
release hold. Meeting those arcs is safe, only tighter than needed. ``test_mode``, ``scan_en`` and
``scan_in`` have no arcs, because they are held at 0 in the functional mode, and there is no model of the
shift mode.

Stand-alone constraints
~~~~~~~~~~~~~~~~~~~~~~~

The committed constraints count port delays from the mean clock arrival at the port registers, which they
look up in the layout with a helper of the sign-off command. ``demod_func.sdc`` and ``demod_shift.sdc``
are written after reading them on ideal clocks, so the port delays are the plain budgets, and each clock
carries the measured mean arrival as its latency, the fast corner's as ``-min`` and the slow corner's as
``-max``. They source no file and name no library file. Read them with ideal clocks, so that the port
budgets count from the block's tree as in the committed constraints. Paths inside the block then see
the spread between the two corners as skew, so time the inside with the committed constraints or the
Liberty models. The shift mode takes the functional latencies, because every clock port drives the same
tree in both modes.

.. list-table::
   :header-rows: 1

   * - Clock
     - Mean arrival, fast (ns)
     - Mean arrival, typical (ns)
     - Mean arrival, slow (ns)
   * - ``clk_core``
     - 0.621
     - 0.918
     - 1.452
   * - ``clk_cfg``
     - 0.654
     - 0.978
     - 1.577
   * - ``clk_adc``
     - 0.244
     - 0.357
     - 0.563
   * - ``clk_fec``
     - 0.281
     - 0.408
     - 0.632

View check
~~~~~~~~~~

``make check-views`` runs ``scripts/check_views.py``, which fails unless all of the following hold:

* Every view is present and not empty.
* The LEF pins and the Liberty pins of every corner equal the netlist's top ports in name and
  direction.
* The signal pins lie on Metal2 to Metal5, and the two supply pins on TopMetal1.
* Every Liberty file parses.
* The fast model's clock-to-output delay from ``clk_fec`` to ``m_axis_tvalid`` is below the slow model's.
* The fast SPEF holds less capacitance than the slow one.
* Each SDC creates the four clocks with a minimum and a maximum latency, and names no file.
* The GDS has the single top cell ``demod``, with the outline of the LEF.

``make test-views`` runs the check on small views in ``tests/cases/views/`` and on ten faulty copies of
them, and every copy must fail.

On the current routed layout the check gave these figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Outline in the LEF and GDS
     - 2,142.24 x 1,436.40 um
   * - Signal pins (netlist, LEF and each Liberty file)
     - 181, of which 105 inputs and 76 outputs, 130 on Metal2 and 51 on Metal3
   * - Supply pins
     - VDD and VSS, TopMetal1
   * - Clock-to-output, ``clk_fec`` to ``m_axis_tvalid``, lightest load
     - 1.275 ns slow, 0.803 ns typical, 0.532 ns fast
   * - Capacitance in the SPEF, 44,799 nets
     - 304.9 pF slow, 272.2 pF typical, 239.6 pF fast
   * - File sizes
     - GDS 62.6 MB, netlist 13.6 MB, each SPEF 55.8 MB, each Liberty file 0.48 MB, LEF 0.09 MB

Pins
----

Every signal pin sits on the edge that faces the unit it connects to in the chip. Pins on the south edge are
vertical on Metal2, and pins on the west and east edges are horizontal on Metal3. The ranges along each
edge are given in the VERONICA-DEMOD specification, section Pins, and the exact shapes are in the DEF.

.. list-table::
   :header-rows: 1
   :widths: 44 20 14 22

   * - Ports
     - Edge
     - Layer
     - Clock
   * - ``clk_core``, ``clk_cfg``
     - South, at the southwest corner
     - Metal2
     -
   * - ``clk_adc``, ``in_valid``, ``in_i``, ``in_q``
     - West
     - Metal3
     - ``clk_adc``
   * - ``clk_fec``, ``m_axis_*``
     - East
     - Metal3
     - ``clk_fec``
   * - ``s_axil_*``
     - South, west part
     - Metal2
     - ``clk_cfg``
   * - ``rst_core_n``, ``rst_cfg_n``, ``rst_adc_n``, ``rst_fec_n``
     - South, middle
     - Metal2
     - asynchronous
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - South, east part
     - Metal2
     - shift clock

Outside test, you must tie ``test_mode``, ``scan_en`` and ``scan_in`` low. ``scan_out`` is then held at
0 by the AND with ``test_mode`` that ends each chain.

Supplies and IR drop
--------------------

The supply pins are the vertical TopMetal1 stripes, VDD and VSS in pairs, 4 um wide and 4 um apart at a
75.6 um pitch, which run over the full height of the die. There are 28 pairs. VDD stripes are centred at
x = 43.36 + 75.6 k um and VSS stripes at x = 35.36 + 75.6 k um (k = 0 to 27), measured from the die
origin. The SRAM supplies (``VDD!``, ``VDDARRAY!`` and ``VSS!``) are joined to VDD and VSS inside the
block.

The chip feeds the block through its TopMetal2 straps, which must cross the stripes horizontally. The
block was checked with straps 5 um wide at a 150 um pitch, the first 75 um above the south edge of the
die, which gives 10 straps and 280 feed points per net. If your straps lie elsewhere, change the strap
pitch and first position in ``scripts/feed_points.py``, run ``make feed-points`` and repeat the IR drop
check of sign-off.

The specification allows 3% static IR drop per rail, and that is the block's own share, from the feed
points to the cells. The drop along your straps, above the feed points, adds to it and belongs to the
chip's budget. To set your share, use the block's current from the sign-off at RTL freeze.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Power on the ``workload`` run, typical corner (1.20 V, 25 C)
     - 49.32 mW, of which 2.63 mW in the SRAMs and 11.36 mW in the clock trees
   * - Average current per rail
     - 49.32 mW / 1.20 V = 41.1 mA
   * - Block's static drop, VDD
     - 0.083% (0.996 mV), worst at ``rebuffer9966`` (1,396.83, 600.85)
   * - Block's static drop, VSS
     - 0.050% (0.602 mV), worst at ``_52121_`` (1,574.42, 1,051.13)

The activity comes from a zero-delay simulation of the testbench run ``workload``, which carries input
at the core's full rate of 60 Msym/s. Glitch power is left out, so treat the current as an estimate.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Clock
     - Period (ns)
     - Requirement
   * - ``clk_core``
     - 8.333
     - From the chip clock generator at the southwest corner. It may be stopped only as described below.
   * - ``clk_cfg``
     - 16.666
     - ``clk_core`` divided by 2 in the same generator, with rising edges aligned at the block's pins.
       Every path between the two is timed as synchronous, so you must not let their phase drift. It must
       keep running while ``clk_core`` is stopped.
   * - ``clk_adc``
     - 10.417
     - From the tuner front end, asynchronous to the others.
   * - ``clk_fec``
     - 10.000
     - From the decoder, asynchronous to the others.

``clk_cfg`` is declared at exactly twice the ``clk_core`` period, because at 16.667 ns its edges would
drift 1 ps a cycle from those of ``clk_core`` in timing analysis. The block aligns the two trees inside.
Insertion delays from the pins are in the VERONICA-DEMOD specification, section Clock trees.

The clock stop rules are in the interface specification, section Clock stop. In short, you stop
``clk_core`` only after the quiesce handshake and restart it edge-aligned with ``clk_cfg``, while
``clk_adc`` and ``clk_fec`` may stop at any time, with or without their resets. No partial frame then
leaves the block, except the frame that ``rst_fec_n`` abandons.

Power-up and resets
-------------------

Each reset is active low, asserted asynchronously and released through the block's own synchronizer, so
you need no synchronizer outside. At power-up, do the following:

1. Assert all four resets together.
2. Start ``clk_core`` and ``clk_cfg``, and keep ``rst_core_n`` and ``rst_cfg_n`` asserted for at least
   their minimum lengths with both clocks running.
3. Release ``rst_fec_n`` only after ``rst_core_n`` has been asserted for its minimum length.

The lengths and the reason for the order are in the interface specification, section Minimum reset
length. If ``rst_fec_n`` is released before the core has ever been reset, the decoder side can read an
undefined output FIFO pointer and start a frame of undefined length. The four-state simulation of the
netlist shows this case, and it is listed as a miss in the test plan.

Constraints by mode
-------------------

Both modes use the slow corner (1.08 V, 125 C) for setup and both the slow and fast corners for hold,
with 5% derating early and late. Port delays count from the mean clock arrival at the port registers,
which the constraints look up with a helper of the sign-off command, so you must read them where that
command is installed. Where it is not, use the stand-alone constraints of the hand-off views.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Mode
     - File
     - Contents
   * - ``func``
     - ``constraints/demod_func.sdc``
     - The four clocks with 3% setup and 50 ps hold uncertainty. ``test_mode``, ``scan_en`` and
       ``scan_in`` held at 0. Input delay 4.7 ns on ``in_*`` (``clk_adc``), input and output delay
       5.0 ns on ``m_axis_*`` (``clk_fec``), and 9.0 ns on ``s_axil_*`` (``clk_cfg``). Inputs driven by
       ``sg13g2_buf_4``, clock ports by ``sg13g2_buf_8``, 20 fF on every output.
   * - ``shift``
     - ``constraints/demod_shift.sdc``
     - One 40 ns clock on all four clock ports, 1.2 ns setup and 50 ps hold uncertainty. ``test_mode``
       and ``scan_en`` held at 1, so the reset synchronizers are bypassed. A 10 ns budget on every port,
       and recovery and removal timed from the reset ports.

The functional constraints hold these exceptions, each bounded rather than cut.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Paths
     - Bound and reason
   * - Reset ports to the synchronizer stages
     - ``set_max_delay`` 8.333 ns, hold released. The assertion is asynchronous, and the two stages
       absorb the release.
   * - Every clock to the first stage of a bit synchronizer
     - ``set_max_delay`` 8.333 ns, hold released. Gray pointer bits arrive within one cycle of each
       other, and the two stages absorb the rest.
   * - Input FIFO storage to ``clk_core``
     - ``set_max_delay`` 8.333 ns, hold released. A word is read only once the synchronized write pointer
       covers it, so it has settled for two core cycles.

Stop and restart results
------------------------

The testbench run ``stop_restart`` stops and restarts ``clk_adc``, ``clk_fec`` and ``clk_core`` mid-frame
on short 32APSK frames in all six orders, with all four resets between orders. The cycles of each order
are tabulated in the test plan, section Stop and restart run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - Orders passed
     - 6 of 6
   * - ``clk_core`` cycles
     - 47,321, against the specification's 50,000
   * - Unknown control outputs
     - none
   * - Partial frames
     - none, other than the 6 frames abandoned by ``rst_fec_n``
   * - Frames completed with erasures
     - 6, each with the frame error bit
   * - First whole frame after each restart
     - 6 of 6 equal to the reference model

Block results
-------------

The last sign-off run of the routed block gave the figures below. The block is not yet signed off. That
run failed on the clock slew at the typical corner (150.31 ps against 150 ps, at 6 of 5,674 clock pins),
and the four-state simulation of the netlist has one listed miss (see Power-up and resets).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Setup slack, ``func``, slow corner
     - 0.622 ns
   * - Hold slack, ``func``, fast corner
     - 0.045 ns
   * - Setup and hold slack, ``shift``
     - 22.915 ns (slow), 0.045 ns (fast)
   * - Skew at the port registers
     - 0.020 ns (``clk_adc``), 0.013 ns (``clk_cfg``), 0.011 ns (``clk_fec``), at most 0.5
   * - DRC, LVS, antennas
     - 0 violations, LVS clean
   * - Equivalence of the final netlist
     - equal to the synthesized netlist, every register and output
   * - Utilization after routing
     - 60.0% (48,349 cells)
