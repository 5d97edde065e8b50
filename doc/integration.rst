VERONICA-DEMOD integration notes
================================

VERONICA-DEMOD is delivered as one hard block, ``demod``, in IHP SG13G2. It takes symbols from the tuner
front end on its west edge and sends frames to the LDPC/BCH decoder on its east edge, with AXI4-Lite
control and the resets on its south edge. The die is 2,142.24 x 1,436.40 um and holds seven SRAM macros.
Signals use Metal1 to Metal5, the supply pins are TopMetal1 stripes, and TopMetal2 is left free for your
straps. The function, floorplan and clocking are in the VERONICA-DEMOD specification, and what you see at
the ports and registers is in the interface specification.

Release 3.0 is the 150 MHz grade of release 2.1 (see `150 MHz grade`_): the same ports, pins, pin order,
outline, registers, ID and function, laid out again for ``clk_core`` at 150 MHz and ``clk_cfg`` at 75 MHz.
It is a separate block for the faster chip, with its own timing views (``make views-speed``), and the 120
MHz chip keeps release 2.1.

Release 2.2 (ID 0x564D_4434) is release 2.1's routed block with a signal-to-noise estimate added by a
functional ECO (see `Signal-to-noise estimate`_). Its ports, pins, pin order, outline and macros are
release 2.1's, and every output bit of the stream and of every register but ID is the same. New cells are
placed in free sites of the rows, so release 2.2 changes base masks as well as metal, unlike release 2.1,
and you build its timing views from its own database (``make views-snr``). Release 2.2 is signed off under
its own configuration, and its figures come from the run recorded as Release 2.2 sign-off.

Releases 2.3, 3.2 and 4.1 replace releases 2.2, 3.1 and 4.0. In them the frame synchronizer follows a dummy
frame's header with two of its payload symbols as fill, so that a frame with pilots leaves whole when the
input ends with one dummy frame, as the interface specification's section Input promises. The ports,
pins, pin order, outlines, registers and IDs are unchanged, so the ID does not tell a release with the fill
from one without it. Output words after a dummy frame can differ from the earlier releases' in their
least significant bits, because the equalizer filters the dummy header's last symbols with the samples
that follow them. Release 2.3 is again an ECO on release 2.1's routed block, and releases 3.2 and 4.1 are
laid out again, so you take new GDS and timing views of all three (``make views-snr``, ``make
views-speed``, ``make views-derivative``). The run record Releases 2.3, 3.2 and 4.1 sign-off gives their
figures.

You receive release 2.1, release 2.0's routed block with a loss-of-lock flag and a new ID made in its
metal layers alone (see `Loss of lock`_). Every base mask and TopVia1, TopMetal1, TopVia2 and TopMetal2 are
release 2.0's; only Metal1 to Metal5 and Via1 to Via4 change, so a chip that has taken release 2.0's base
masks takes release 2.1 by a new metal set. Its ports, pins, pin order, outline, cells and their places are
release 2.0's, and you build its timing views with ``make views-metal``. Release 2.0 is the block laid out
again for power. Its function, ports, pins, pin order and outline are release 1.3's, and its registers are
clock-gated from the data flow, so it takes 35.3 mW at the workload against release 1.3's 50.7 mW. Its
placement, clock trees, routing and spares are new, so its timing views differ from release 1.3's: you
build them with ``make views-lp``. Release 1.3 is release
1.2's routed block with spare cells added to its base layers by a second ECO (see `Spare cells and
metal-only fixes`_), and release 1.2 is release 1.1's routed block with the carrier lock indicator added by
a functional ECO (see `Carrier lock before decoding`_). Both ECOs keep release 1.1's ports, pins, pin
order, outline, placement and clock tree. The pins, supplies, budgets and constraints below hold for all
five releases. You build release 1.3's hand-off views with ``make views-spare`` and release 1.2's with
``make views-eco``.

The measured figures in these notes come from the run recorded as Release 1.1 sign-off in the run
records, a clean checkout of release 1.1's commit with ``make signoff`` and ``make views check-views
check-view-timing pin-table``. The figures that the ECOs move are given here from the runs recorded as
Release 1.2 sign-off, Release 1.3 sign-off, Release 2.0 sign-off, Release 2.1 sign-off and Release 2.2
sign-off, and those records compare every figure of the releases.
Figures from other runs name their run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
     - Release 1.3
     - Release 2.0
     - Release 2.1
     - Release 2.2
   * - Setup slack, func, slow
     - +0.741 ns
     - +0.636 ns
     - +0.642 ns
     - +0.772 ns
     - +0.772 ns
     - +0.773 ns
   * - Hold slack, func and shift, fast
     - +0.073 ns, +0.053 ns
     - +0.072 ns, +0.056 ns
     - +0.072 ns, +0.056 ns
     - +0.054 ns, +0.054 ns
     - +0.052 ns, +0.052 ns
     - +0.054 ns, +0.054 ns
   * - ``clk_core`` insertion, slow, and skew
     - 1.481 to 1.617 ns, 0.136 ns
     - 1.502 to 1.647 ns, 0.145 ns
     - 1.501 to 1.646 ns, 0.144 ns
     - 1.641 to 1.793 ns, 0.152 ns
     - 1.641 to 1.793 ns, 0.152 ns
     - 1.649 to 1.823 ns, 0.175 ns
   * - ``clk_cfg`` mean insertion after ``clk_core``'s, slow
     - 0.255 ns
     - 0.248 ns
     - 0.249 ns
     - -0.147 ns (before)
     - -0.133 ns (before)
     - -0.133 ns (before)
   * - Core reset release after the latest ``clk_core`` insertion, slow
     - 1.838 ns
     - 1.996 ns
     - 1.871 ns
     - 1.794 ns
     - 1.795 ns
     - 1.853 ns
   * - Longest scan chain, one load at 25 MHz
     - 883 flops, 35.3 us
     - 940 flops, 37.6 us
     - 940 flops, 37.6 us
     - 899 flops, 36.0 us
     - 901 flops, 36.0 us
     - 959 flops, 38.4 us
   * - Power (workload run), IR drop VDD
     - 49.6 mW, 0.114%
     - 50.7 mW, 0.117%
     - 50.7 mW, 0.117%
     - 35.3 mW, 0.053%
     - 35.3 mW, 0.053%
     - 35.6 mW, 0.053%


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 10 26 52

   * - Clock
     - Period (ns)
     - Pin (um from the die origin)
     - Requirement
   * - ``clk_core``
     - 8.333
     - South edge, x 20.16, Metal2
     - From the chip clock generator at the southwest corner. It may be stopped only after the quiesce
       handshake.
   * - ``clk_cfg``
     - 16.666
     - South edge, x 25.44, Metal2
     - ``clk_core`` divided by 2 in the same generator, rising edges aligned at the block's pins. It
       must keep running while ``clk_core`` is stopped.
   * - ``clk_adc``
     - 10.417
     - West edge, y 569.94, Metal3
     - From the tuner front end, asynchronous to the others. It may stop at any time.
   * - ``clk_fec``
     - 10.000
     - East edge, y 303.66, Metal3
     - From the decoder, asynchronous to the others. It may stop at any time.

The pin positions are those of the release 1.1 sign-off's routed layout (see `Pins`_).

``clk_cfg`` is specified at exactly twice the ``clk_core`` period, and every path between the two clocks
is timed as synchronous, so you must not let their phase drift. The block builds the ``clk_cfg`` tree to
arrive with ``clk_core``'s, and its timing was closed with the two pins aligned. Any skew that you add
between the two pins adds directly to the difference of their trees below. No budget for that skew was
measured.

The insertion delays below are from the clock pin to every sink, without derating, from
``make check-clocks`` on the routed layout of the release 1.1 sign-off. The mean arrival at the port
registers is that sign-off's, with derating, and is the reference from which the port budgets count (see
`Port budgets`_). For ``clk_core``, which has no data ports, it is the mean over the scan port registers
of the shift mode.

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Insertion, slow (ns)
     - Insertion, fast (ns)
     - Skew, slow and fast (ns)
     - Mean arrival at port registers, slow, typical, fast (ns)
   * - ``clk_core``
     - 4,458
     - 1.481 to 1.617, mean 1.544
     - 0.674 to 0.730, mean 0.699
     - 0.136, 0.056
     - 1.654, 1.071, 0.743
   * - ``clk_cfg``
     - 395
     - 1.793 to 1.805, mean 1.799
     - 0.765 to 0.770, mean 0.767
     - 0.013, 0.005
     - 1.839, 1.149, 0.777
   * - ``clk_adc``
     - 432
     - 0.544 to 0.626, mean 0.596
     - 0.238 to 0.271, mean 0.259
     - 0.081, 0.032
     - 0.630, 0.400, 0.273
   * - ``clk_fec``
     - 417
     - 0.660 to 0.730, mean 0.704
     - 0.299 to 0.320, mean 0.313
     - 0.070, 0.021
     - 0.757, 0.490, 0.338

In the release 1.1 sign-off the ``clk_cfg`` mean insertion lies 0.255 ns after ``clk_core``'s at the
slow corner and 0.068 ns after it at the fast corner, against the specification's 0.3 ns. The largest
clock slew is 64.0 ps at the typical corner, against 150 ps.

Resets and power-up
-------------------

Each reset is active low, asserted asynchronously and released through the block's own two-flop
synchronizer, so you need no synchronizer outside. A domain leaves reset on the second rising edge of its
clock after the pin rises. The reset pins are on the south edge on Metal2, at the positions of the
release 1.1 sign-off's pin table, and the reset flops are counted by ``make check-resets`` in the same
run.

.. list-table::
   :header-rows: 1

   * - Reset
     - Pin, x (um)
     - Minimum assertion
     - Clock during reset
     - Synchronizer
     - Reset flops
   * - ``rst_core_n``
     - 780.00
     - 3 ``clk_core`` cycles (25.0 ns)
     - running
     - ``u_core_reset``, ``u_core_crossing_reset``
     - 2,262 and 77
   * - ``rst_cfg_n``
     - 797.28
     - 3 ``clk_cfg`` cycles (50.0 ns)
     - running
     - ``u_cfg_reset``, ``u_cfg_crossing_reset``
     - 276 and 74
   * - ``rst_adc_n``
     - 649.44
     - 10.4 ns
     - may be stopped
     - ``u_adc_reset``
     - 74
   * - ``rst_fec_n``
     - 909.60
     - 10.0 ns
     - may be stopped
     - ``u_fec_reset``
     - 261

The minimum lengths and what each reset alone does at the ports are given in the interface specification,
sections Resets and Minimum reset length. ``rst_core_n`` and ``rst_cfg_n`` need three edges of a running
clock, because the registers that cross between ``clk_cfg`` and ``clk_core`` take a copy of the reset
that is synchronized without an asynchronous clear. ``rst_adc_n`` and ``rst_fec_n`` act without a clock.

Every one of the 3,024 reset flops is reached from its synchronizer with no register in between
(``make check-resets``). Each synchronizer drives its flops through its test mode multiplexer and a buffer
tree of its own (specification, section Reset trees). In the release 1.1 sign-off ``make
check-reset-trees`` found every flop of a domain at the same depth, four buffer levels below
``u_core_reset`` and three below each of the other synchronizers. The release of ``u_core_reset`` reaches
its last flop 1.838 ns after the latest ``clk_core`` insertion at those flops, at the slow corner on the
flow's parasitics, against the specification's 2.2 ns.

In the same run the worst recovery is +5.730 ns (``func``, slow, from ``u_core_reset``), the worst removal
in ``func`` is +0.435 ns (fast, from ``u_core_crossing_reset``), and the worst removal overall is
+0.163 ns in ``shift`` at the fast corner, from the ``rst_core_n`` pin into the first stage of
``u_core_reset``.

Power-up order
~~~~~~~~~~~~~~

At power-up, you must assert all four resets together, start ``clk_core`` and ``clk_cfg``, and release
``rst_fec_n`` only after ``rst_core_n`` has been asserted for its minimum length with ``clk_core``
running. Your reset controller must keep this order at every power-up, also when the decoder leaves its
own reset early. Once ``rst_core_n`` has been asserted for its minimum length, you may release the
resets in any order.

If ``rst_fec_n`` is released before the core has ever been reset, the core runs from an arbitrary state
and the decoder side sends what it writes. Frames with ``m_axis_tuser[8]`` clear, an arbitrary MODCOD
field and arbitrary data can reach the decoder, and STATUS and the core counters read arbitrary values.
The next ``rst_core_n`` completes any frame in progress with erasures (up to 32,399 words), and the block
then behaves as after a correct power-up. No change inside the block can prevent this, because the
decoder side keeps its frame through ``rst_core_n`` and cannot tell a core that was never reset from one
that was. If your chip cannot keep the order, the decoder must ignore the stream until the core has been
reset. The four-state simulation of the netlist shows this case as unknown outputs, and it stays listed
as open in the sign-off configuration (interface specification, section Minimum reset length).

Quiesce and clock stop
----------------------

You stop ``clk_core`` only through the quiesce handshake. The registers are in the interface
specification, section Control registers.

1. Write 1 to CONTROL.QUIESCE (address 0x004, bit 0). The core stops taking input in the next
   ``clk_core`` cycle and aborts the frame in flight, which then leaves the block completed with
   erasures and the frame error bit.
2. Read STATUS (address 0x008) until QUIESCE_DONE (bit 0) is 1. It rises no earlier than 7 ``clk_core``
   cycles after the write while a frame is in flight, and it never waits for ``clk_fec``.
3. Stop ``clk_core``. ``clk_cfg`` keeps running and the registers stay accessible. Symbols that arrive
   meanwhile fill the input FIFO and are then dropped and counted in SYMBOLS_DROPPED.
4. Restart ``clk_core`` edge-aligned with ``clk_cfg``, then write 0 to CONTROL.QUIESCE. The core searches
   for the next header.

``clk_adc`` and ``clk_fec`` may stop and restart at any time, with or without their resets. A ``clk_adc``
stop longer than 32 ``clk_core`` cycles sets ADC_CLOCK_STOPPED and completes the frame in flight with
erasures. A ``clk_fec`` stop stalls the stream, and the output FIFO absorbs 1,023 words before it cuts a
frame. The full rules are in the interface specification, section Clock stop. No partial frame leaves the
block, except the frame that ``rst_fec_n`` cuts (see `When to assert rst_fec_n`_).

Carrier lock before decoding
----------------------------

From release 1.2 (ID 0x564D_4432) STATUS[4] CARRIER_LOCKED tells your software that the carrier loop
follows the signal, which SYNC_LOCKED (STATUS[1]) alone does not. After a retune or a reset you enable the
decoder as follows:

1. Read ID (address 0x000). 0x564D_4431 is release 1.1, which has no lock indicator.
2. Set LOCK_CONFIG (address 0x024) in one write if the reset values do not suit the link: THRESHOLD in
   bits 11 to 0 (reset 1,024) and WINDOW in bits 14 to 12, a window of 2^(WINDOW + 6) data symbols (reset
   4, 1,024 symbols). Keep WINDOW at 4 or more.
3. Read STATUS until SYNC_LOCKED and CARRIER_LOCKED are both 1. At 45 Msym/s two windows of 1,024 symbols
   take 46 us of data after the first frame's header. With MODCODs mixed on the stream, wait until
   CARRIER_LOCKED has stayed 1 over a whole cycle of them.
4. Enable the decoder. If CARRIER_LOCKED later falls, the block lost the frame synchronizer's lock or the
   loop stopped following, and you treat the stream as you would after a retune.

The reset THRESHOLD suits strong signals: on the nominal test channel (Es/N0 30 dB) the window means are
about 110 for QPSK and 430 for 32APSK, against about 2,060 for a loop that does not follow. Noise raises the
locked figures (QPSK 1,155 at 9 dB, 32APSK 1,279 at 20 dB), so for a weaker link you read LOCK_METRIC
(address 0x028) on the locked link and set THRESHOLD between it and the unlocked level, as the interface
specification, section Carrier lock, explains. From release 2.2 the block also gives the link's Es/N0
(see `Signal-to-noise estimate`_), which you can compare with the locked means of the specification's
section Carrier lock indicator. LOCK_METRIC reads 4,095 until a window has completed after
the last clear. ``rst_cfg_n`` returns LOCK_CONFIG to its reset values, so you write it again after that
reset.

Port budgets
------------

Outputs come straight from flip-flops, and data inputs are registered at the boundary. The ready inputs
(``m_axis_tready``, ``s_axil_bready``, ``s_axil_rready``) drive the enable of their output register
directly. Each budget counts from the clock edge as it arrives, on average, at the block's own port
registers, which is the pin plus the mean arrival given in `Clocks`_. An input budget is the time your
logic may take before the block's registers, and an output budget the time your logic needs after the
block's registers. Every minimum delay is 0.

.. list-table::
   :header-rows: 1
   :widths: 30 12 14 14 30

   * - Ports
     - Clock
     - Input budget (ns)
     - Output budget (ns)
     - Port registers, skew at slow in the release 1.1 sign-off (ns)
   * - ``in_valid``, ``in_i``, ``in_q``
     - ``clk_adc``
     - 4.7
     -
     - 21, 0.051
   * - ``m_axis_tready`` and ``m_axis_*`` outputs
     - ``clk_fec``
     - 5.0
     - 5.0
     - 62, 0.015
   * - ``s_axil_*``
     - ``clk_cfg``
     - 9.0
     - 9.0
     - 91, 0.008
   * - Resets
     - asynchronous
     - bounded by 8.333 ns to the synchronizers
     -
     -

In the release 1.1 sign-off, with these budgets, the worst output setup slack is +3.759 ns
(``m_axis_tuser[8]``, slow) and the worst output hold slack +0.149 ns (``m_axis_tdata[1]``, fast). The
sign-off reports no separate input figure, so the input paths below were taken from its timing of every
endpoint in ``func``.

.. list-table::
   :header-rows: 1

   * - Inputs
     - Worst setup, slow (ns)
     - Worst hold, fast (ns)
   * - ``in_valid``, ``in_i``, ``in_q``
     - +4.439 (``in_q[6]``)
     - +0.142 (``in_q[5]``)
   * - ``m_axis_tready``
     - +2.214 (into ``u_frames_erased.count[11]``)
     - +0.192 (into the ``m_axis_tvalid`` register)
   * - ``s_axil_*``
     - +4.543 (into ``u_csr.s_axil_rdata[29]``)
     - +0.134 (into ``u_csr.write_data[10]``)

The inputs were timed with a ``sg13g2_buf_4`` driver, the clock pins with a ``sg13g2_buf_8`` driver and
every output with a 20 fF load.

Constraints by mode
~~~~~~~~~~~~~~~~~~~

Both modes are signed off at the slow corner (1.08 V, 125 C) for setup and at the slow and fast corners
(1.32 V, -40 C) for hold, with 5% derating early and late. The committed constraints look the port
registers up with a helper of the sign-off command, so you must read them where that command is
installed. Elsewhere, use the stand-alone constraints of the hand-off views.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Mode
     - File
     - Contents
   * - ``func``
     - ``constraints/demod_func.sdc``
     - The four clocks with 3% setup and 50 ps hold uncertainty, ``test_mode``, ``scan_en`` and
       ``scan_in`` held at 0, and the budgets above.
   * - ``shift``
     - ``constraints/demod_shift.sdc``
     - One 40 ns clock on all four clock pins, 1.2 ns setup and 50 ps hold uncertainty, ``test_mode`` and
       ``scan_en`` held at 1, so the reset synchronizers are bypassed. A 10 ns budget on every port, and
       recovery and removal timed from the reset pins.

The functional constraints hold these exceptions, each bounded rather than cut.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Paths
     - Bound and reason
   * - Reset pins to the synchronizer stages
     - ``set_max_delay`` 8.333 ns, hold released. The assertion is asynchronous, and the two stages
       absorb the release.
   * - Every clock to the first stage of a bit synchronizer
     - ``set_max_delay`` 8.333 ns, hold released. Gray pointer bits arrive within one cycle of each
       other, and the two stages absorb the rest.
   * - Input FIFO storage to ``clk_core``
     - ``set_max_delay`` 8.333 ns, hold released. A word is read only once the synchronized write pointer
       covers it, so it has settled for two core cycles.

Constraints for the chip
~~~~~~~~~~~~~~~~~~~~~~~~

The timing models and the stand-alone constraints carry the block's port budgets. The exceptions that
end at synchronizer pins inside the block are not in the models, so the chip must constrain the ports
that they start from. The block has no asynchronous output. Every output is launched by ``clk_fec`` or
``clk_cfg``, and ``scan_out`` is held at 0 outside test.

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - Ports
     - Kind
     - Constraint at the chip
   * - ``rst_core_n``, ``rst_cfg_n``, ``rst_adc_n``, ``rst_fec_n``
     - Asynchronous inputs, asserted low
     - ``set_false_path -hold`` to the port, and ``set_max_delay`` from the reset source to the port of
       8.333 ns less the block's own path (below). Release is synchronized inside the block, so the
       model's setup and hold arcs on these ports need not be met.
   * - ``test_mode``, ``scan_en``, ``scan_in[*]``
     - Static in function
     - Tie low outside test and set case analysis 0, as the block's functional constraints do.
       In scan shift they are timed against the 40 ns shift clock with a 10 ns budget.
   * - ``in_valid``, ``in_i[*]``, ``in_q[*]``
     - Synchronous to ``clk_adc``
     - Input delay at most 4.7 ns and at least 0 ns
   * - ``m_axis_tready``
     - Synchronous to ``clk_fec``
     - Input delay at most 5.0 ns and at least 0 ns
   * - ``m_axis_tvalid``, ``m_axis_tdata[*]``, ``m_axis_tlast``, ``m_axis_tuser[*]``
     - Synchronous to ``clk_fec``
     - Output delay at most 5.0 ns and at least 0 ns, 20 fF load
   * - ``s_axil_*`` inputs and outputs
     - Synchronous to ``clk_cfg``
     - Input and output delay at most 9.0 ns and at least 0 ns, 20 fF load on outputs

Every budget counts from the clock's arrival at the block's registers (see Stand-alone constraints), with
``sg13g2_buf_4`` driving each data input and ``sg13g2_buf_8`` each clock port. The block was closed with
these clock uncertainties for setup: 0.25 ns on ``clk_core``, 0.5 ns on ``clk_cfg``, 0.3125 ns on
``clk_adc`` and 0.3 ns on ``clk_fec``, and 50 ps for hold on all four.

The block's own path from each reset port to its synchronizer stages, at the slow corner with the slow
SPEF, leaves this much of the 8.333 ns bound to the chip. The slack left for the chip is the release 1.1
sign-off's, on the port's worst path. The path delay was read from a timing of the hand-off views of the
same layout with their functional constraints, whose slack on those paths agrees with the sign-off's
within 0.1 ps.

.. list-table::
   :header-rows: 1

   * - Port
     - Path inside the block (ns)
     - Left for the chip (ns)
   * - ``rst_core_n``
     - 0.66, into ``u_core_crossing_reset``
     - 7.49
   * - ``rst_cfg_n``
     - 0.95, into ``u_cfg_reset``
     - 7.17
   * - ``rst_adc_n``
     - 0.67, into ``u_adc_reset``
     - 7.46
   * - ``rst_fec_n``
     - 0.66, into ``u_fec_reset``
     - 7.46

Inside the block, the paths into the first stage of every bit synchronizer and from the input FIFO
storage into ``clk_core`` are bounded by 8.333 ns with hold released. They start and end inside the
block, so they need nothing from the chip, but note that a flat timing of the chip must read the block's
committed or stand-alone constraints for them to hold.

Pins
----

Every signal pin sits on the edge that faces the unit it connects to in the chip. Pins on the south edge
are vertical on Metal2, and pins on the west and east edges are horizontal on Metal3. The release 1.1
sign-off's layout has 181 signal pins, 105 inputs and 76 outputs, of which 130 are on Metal2 and 51 on
Metal3 (view check of its hand-off views).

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

Pin table
~~~~~~~~~

The table below gives every signal pin of the release 1.1 sign-off's routed DEF (``9_final.def``), written
by ``scripts/pin_table.py``. The hand-off views' ``make pin-table`` writes the same table into
``build/views/pin_table.rst``.

.. include:: pin_table.inc

Supplies and IR drop
--------------------

The supply pins are the vertical TopMetal1 stripes, VDD and VSS in pairs, 4 um wide and 4 um apart at a
75.6 um pitch, which run over the full height of the die. There are 28 pairs. VDD stripes are centred at
x = 43.36 + 75.6 k um and VSS stripes at x = 35.36 + 75.6 k um (k = 0 to 27), from the die origin. The
SRAM supplies (``VDD!``, ``VDDARRAY!`` and ``VSS!``) are joined to VDD and VSS inside the block, so the
block has one supply and one ground.

The chip feeds the block where its TopMetal2 straps cross the stripes. The block was checked with straps 5
um wide at a 150 um pitch, the first 75 um above the south edge of the die, which gives 10 straps and 280
feed points per net, as ``signoff/feed_points.toml`` lists them for the release 1.1 sign-off. ``make
feed-points`` lists the points from the routed DEF into the sign-off configuration. If your straps lie
elsewhere, change the strap pitch and first position in ``scripts/feed_points.py``, run ``make
feed-points`` and repeat the IR drop check of sign-off.

The specification gives the block 3% static IR drop per rail, from the feed points to the cells, as its
share of the chip's budget. The drop along your straps, above the feed points, adds to it and is the
chip's share.

.. list-table:: Power, current and static IR drop in the release 1.1 sign-off
   :header-rows: 1

   * - Figure
     - Value
   * - Power on the ``workload`` run, typical corner (1.20 V, 25 C)
     - 49.61 mW, of which 2.63 mW in the SRAMs and 11.67 mW in the clock trees
   * - Average current, VDD and VSS alike
     - 49.61 mW / 1.20 V = 41.3 mA, about 0.15 mA per feed point if shared evenly over 280
   * - Block's static drop, VDD
     - 0.114% of its 3% (1.372 mV), worst at ``_33737_`` (1,391.31, 464.61)
   * - Block's static drop, VSS
     - 0.037% of its 3% (0.449 mV), worst at ``clkbuf_leaf_29_clk_core_tap_northeast_net``
       (1,594.32, 726.15)

In release 2.0 the same run takes 35.25 mW, of which 2.63 mW in the SRAMs, 9.20 mW in the clock trees and
15.76 mW in the registers, an average current of 29.4 mA, and the block's static drop is 0.053% (VDD) and
0.051% (VSS) (run record Release 2.0 sign-off).

The activity comes from a zero-delay simulation of the testbench run ``workload``, which carries input at
the core's full rate of 60 Msym/s against the specified 45 Msym/s. Glitch power is left out, so treat the
current as an estimate. Peak current, dynamic IR drop and electromigration were not measured.

TopMetal2
---------

The block draws nothing on TopMetal2. The chip must provide:

* Horizontal TopMetal2 straps of VDD and VSS that cross the TopMetal1 stripes, with the vias from
  TopMetal2 down to the stripes. The IR drop of the block was judged with 5 um straps at a 150 um pitch,
  the first 75 um above the south edge of the die.
* The drop along those straps within the chip's share of the budget, for 41.3 mA per rail.
* Any signal routing on TopMetal1 over the block only between the supply stripes, which are the block's
  TopMetal1 pins. The LEF obstructs Metal1 to Metal5 over the whole outline and leaves TopMetal1 and
  TopMetal2 open, so your grid reaches the stripes from TopMetal2, onto the pin shapes.

SRAMs
-----

The seven macros (``header_ram``, ``pilot_ram0`` to ``pilot_ram3``, ``out_ram0``, ``out_ram1``) sit behind
the wrappers ``sram_2p_256x32`` and ``sram_2p_512x32``, which tie their pins as below. Port A writes
and port B reads in every macro.

.. list-table::
   :header-rows: 1

   * - Pins
     - Tied to
   * - ``A_DLY``, ``B_DLY``
     - 1
   * - ``A_BM``, ``B_BM``
     - all ones, so every write writes the whole word
   * - ``A_REN``, ``B_WEN``, ``B_DIN``
     - 0, since port A never reads and port B never writes
   * - ``A_DOUT``
     - unconnected
   * - ``A_BIST_*``, ``B_BIST_*`` (CLK, EN, MEN, WEN, REN, ADDR, DIN, BM)
     - 0, their inactive values

Each SRAM clock pin has a clock buffer of its own beside the pin, on the branch of the flops that capture
its read data, or of the flops that launch into it for a port that is only written (specification,
section Clock trees). In the release 1.1 sign-off every SRAM clock pin arrives within 0.042 ns of the mean
arrival at those flops at the slow corner (``make macro-clocks``).

The BIST pins are not brought out to block pins, so the chip cannot run a memory test through them, and
the scan chains do not reach inside the macros. The memories are tested only through the functional
paths. Their contents are never assumed at power-up. The macros are black boxes in the sign-off's DRC and
LVS, which check their edges and compare them with the kit's own layouts.

Scan
----

The block has eight scan chains, each within one clock domain, so no lockup latch is needed. Chain k runs
from ``scan_in[k]`` to ``scan_out[k]``, and its last flop drives ``scan_out[k]`` through an AND with
``test_mode``.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops, release 1.2 (release 1.1)
   * - 0, 1
     - ``clk_core``
     - 882 each (882)
   * - 2
     - ``clk_core``
     - 906 (882)
   * - 3
     - ``clk_core``
     - 940 (882)
   * - 4
     - ``clk_core``
     - 883 (883)
   * - 5
     - ``clk_cfg``
     - 356 (341)
   * - 6
     - ``clk_adc``
     - 423 (423)
   * - 7
     - ``clk_fec``
     - 397 (397)

The lengths are those that the floorplan check and ``make scan-sim`` traced in the release 1.2 and 1.1 sign-offs.

To shift, you hold ``test_mode`` and ``scan_en`` at 1 and drive all four clock pins from one 25 MHz scan
clock, edge-aligned at the pins. With ``test_mode`` at 1 the reset synchronizers are bypassed, so the
reset pins act directly on their flops, and you must hold them high while you shift. ``scan_in`` and
``scan_out`` have a budget of 10 ns each against the chain's clock. One load of the longest chain takes
940 x 40 ns = 37.6 us in release 1.2 (883 x 40 ns = 35.3 us in release 1.1). The shift paths between the domains' trees were repaired for hold with a margin of
0.15 ns after the clock trees were built and again with 0.05 ns on the global routes, which assumes the
four clock pins aligned. The skew that you may add between them was not measured.

In ``shift`` the release 1.1 sign-off's worst setup slack is +25.657 ns (slow, from ``rst_core_n`` into
the enable of the clock gate ``u_equalizer.u_tap_gate``) and its worst recovery +26.139 ns (slow, from
``rst_core_n``). The worst hold slack is +0.053 ns (fast, from ``scan_in[5]`` into the first flop of chain
5) and the worst removal +0.163 ns (fast, ``rst_core_n``). ``make scan-sim`` shifted through all eight
chains of its final netlist. No test patterns were generated and no fault coverage was measured.

Loss of lock
------------

Release 2.1 (ID 0x564D_4433) adds LOCK_LOST in STATUS[5]. It reads 1 once CARRIER_LOCKED has fallen since
you last cleared it, for any reason, so a fall and a rise between two of your STATUS reads is not lost. You
clear it by writing 1 to COUNTER_CLEAR[6]. With it, step 3 above becomes:

3. Once SYNC_LOCKED and CARRIER_LOCKED are both 1, write 0x40 to COUNTER_CLEAR, wait your cycle of the
   MODCODs, and read STATUS. Enable the decoder if CARRIER_LOCKED is 1 and LOCK_LOST is 0, and start the
   wait again if LOCK_LOST is 1.

The flag rises one ``clk_core`` cycle after CARRIER_LOCKED falls, a fall in the cycle of a clear wins over
the clear, and a clear written while ``clk_core`` is stopped acts when the clock runs again. Every QUIESCE
while CARRIER_LOCKED is 1 sets it, so you clear it after a clock stop. ``rst_core_n`` clears it as it
clears CARRIER_LOCKED, and ``rst_cfg_n`` leaves it. Releases 2.0 and earlier read 0 in STATUS[5] and
ignore COUNTER_CLEAR[6]; you tell them apart by ID. The interface specification, section Loss of lock,
gives the full rules.

Signal-to-noise estimate
------------------------

Release 2.2 (ID 0x564D_4434) tells your software the Es/N0 of the link, for a signal-quality display, for
the return-channel report of an ACM link, or to set the lock measure's THRESHOLD (see `Carrier lock before
decoding`_). The block measures it on the PLHEADER symbols after the equalizer, over a window of
2^WINDOW headers. Headers are pi/2-BPSK in every frame, so the estimate needs no knowledge of the
MODCODs, and a window may hold several. Releases 2.1 and earlier, release 3.0 and release 4.0 have no
estimate. They answer SLVERR at its addresses and ignore COUNTER_CLEAR[7].

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Address
     - Register
     - Bits
   * - 0x00C
     - COUNTER_CLEAR
     - [7] write 1 to clear the estimate
   * - 0x02C
     - SNR_CONFIG
     - [3:0] WINDOW, a window of 2^WINDOW headers (reset 6, 64 headers)
   * - 0x058
     - SNR_SIGNAL
     - [23:0] SIGNAL, two's complement, [31:24] SEQ
   * - 0x05C
     - SNR_NOISE
     - [23:0] NOISE, unsigned, [31:24] SEQ

At 45 Msym/s the reset window of 64 headers takes 4.7 ms of short 32APSK frames and 47 ms of normal QPSK
frames with pilots. A smaller WINDOW answers sooner with more spread. The window runs on across frames,
aborts and a retune, so you measure a new link as follows:

1. Set SNR_CONFIG if the reset window does not suit the link.
2. Once SYNC_LOCKED (STATUS[1]) is 1, write 0x80 to COUNTER_CLEAR. Both registers then read 0 with SEQ
   one higher than before, and the next window holds only the new link's headers.
3. Read SNR_SIGNAL and SNR_NOISE until their SEQ fields are equal to each other and differ from the SEQ
   that the clear left. That pair is the first window after the clear, and each later change of SEQ
   gives a new window.
4. Form Es/N0 from the pair by the rules below, in this order.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Pair read
     - Result
   * - SEQ fields differ
     - A window ended or a clear took effect between the reads. Read both again.
   * - SIGNAL at or below 0
     - Below the range of the estimate. SIGNAL and NOISE both 0 mean that no window has ended since
       the reset or the clear, which SEQ tells you.
   * - NOISE 0
     - Above the range of the estimate.
   * - Otherwise
     - Es/N0 (dB) = 10 log10(SIGNAL / NOISE)

.. code-block:: c

   enum snr_result { SNR_READ_AGAIN, SNR_BELOW_RANGE, SNR_ABOVE_RANGE, SNR_VALID };

   enum snr_result snr_es_n0(uint32_t signal_word, uint32_t noise_word, double *es_n0_db)
   {
       int32_t signal = (int32_t)(signal_word & 0xFFFFFF);
       uint32_t noise = noise_word & 0xFFFFFF;

       if ((signal_word >> 24) != (noise_word >> 24))
           return SNR_READ_AGAIN;
       if (signal & 0x800000)
           signal -= 0x1000000;
       if (signal <= 0)
           return SNR_BELOW_RANGE;
       if (noise == 0)
           return SNR_ABOVE_RANGE;
       *es_n0_db = 10.0 * log10((double)signal / (double)noise);
       return SNR_VALID;
   }

The estimate is that of the equalized symbols. Its target is a mean over windows within 0.5 dB of it from
0 to 15 dB at the reset window, for every modulation, with and without pilots, at carrier offsets up to
0.002 of the symbol rate, and a single window spreads about that mean. The target is met from 2.5 to 15 dB
wherever the equalizer converges, and missed in half of the cases at 0 dB, as given below. The equalizer's
own gradient noise is part of it, so the channel's Es/N0 is higher by the equalizer's loss, which the
specification's section Signal-to-noise estimate (release 2.2) gives by MU and modulation.

The model's accuracy run (``make snr-accuracy``) gives the rest. Above 15 dB the estimate follows the
equalized symbols within 0.1 dB up to a channel Es/N0 of 30 dB without a carrier offset, and reads about
0.5 dB high at 40 dB. With a carrier offset of 0.002 of the symbol rate the carrier turns within each
sub-block of nine header symbols, and the estimate cannot read above about 29.3 dB: it reads 0.3 to 0.5 dB
low at 20 dB, about 1.1 dB low at 25 dB and 2.7 dB low at 30 dB. At 0 dB the estimate reads high, because
the frame synchronizer then finds only about half of the headers, and those it finds are the less noisy
ones. Where the equalizer holds (QPSK without pilots) the mean error is +0.36 to +0.45 dB, within the
target, and where the equalizer diverges the estimate misses the target by up to 8 dB. At the reset MU of
6 and a channel Es/N0 of 0 dB the equalizer loses 0.65 dB on QPSK and 0.70 dB on 8PSK, 4.61 dB on 32APSK,
and 16APSK diverges. MU 7 keeps the loss at 0 dB between 0.20 and 0.45 dB.

Both registers carry 45 times a mean energy per symbol in i\ :sup:`2` + q\ :sup:`2` units of the 8-bit
equalized symbols, whose nominal radius is 64, so a clean signal reads a SIGNAL near 45 x 4,096 =
184,320. SIGNAL + NOISE is 45 times the mean energy of the header symbols, within 2 below it, which also
tells you the level after the equalizer.

``rst_core_n`` sets both registers to 0 with SEQ 0, and a clear written while it is held acts when it
ends, so both then read 0x0100_0000. Keep ``clk_core`` running through ``rst_core_n``: with the clock
stopped, the reset empties the window but leaves both registers as they were. ``rst_cfg_n`` returns
WINDOW to 6, so you write SNR_CONFIG again after that reset. It loses a clear only while ``clk_core`` is
stopped or the core is in reset. While ``clk_core`` is stopped the registers keep their values, and a
clear written then acts when the clock runs again. A header of a false lock counts like any other, until the missing
header drops SYNC_LOCKED. The interface specification, section Signal-to-noise estimate, gives the full
rules.

Spare cells and metal-only fixes
--------------------------------

Release 1.3 adds 111 clusters of spare cells and 4 single spares to the base layers, so that a fault found
after the base layers go to mask can be mended by a change of Metal1 to Metal5 and the vias between them.
Each cluster holds two inverters, a NAND2, a NOR2, an AOI21, an OAI21, a two-input multiplexer, an XOR2, a
``sg13g2_buf_8`` and a scan flop with reset (``sg13g2_sdfrbp_1``), three flops in the 17 clusters beside
the units where a late change is most likely, with their inputs tied through ``sg13g2_tielo`` and
``sg13g2_tiehi`` cells of the cluster and their outputs open. No standard cell lies farther than 133 um
(Manhattan) from a spare gate of each kind, a detour that a drive-1 gate of the tightest unit, the
equalizer, can take within half of the setup slack that most of its paths keep, with the sign-off's
derate. A spare flop lies within 160.4 um of every cell. The specification, section Spare cells, derives
the distance and gives the mix and the placement. Release 2.0 places the same mix on its own layout, 140
clusters of 1,355 spares, with a distance of 120 um set by the carrier loop's slack, and a spare flop
within 135.4 um of every cell.

Every spare's name begins with ``spare_`` and its cluster's name, and the ECO's spare list gives each spare
and tie with its master and cluster. The spares and ties are marked dont_touch in the database, so that
no repair step of a later ECO takes one. The spare flops have their clock, data, scan data and scan enable
tied low and their reset tied high: they are no sink of a clock tree, on no reset tree and on no scan
chain, so your clock, reset and test plans see the same sinks, reset flops and chains as in release 1.2.

To make a metal-only fix, you start from the final DEF of the release whose base masks you hold and change only Metal1 to Metal5 and Via1
to Via4. TopMetal1 carries the grid and TopMetal2 is yours, so TopVia1, TopMetal1, TopVia2 and TopMetal2
stay as they are, as do the cells, their places and the fill. The fix's sign-off configuration keeps
``base_layers``, ports, pins, pin order and outline in its ``[frozen]`` table and names TopVia1,
TopMetal1, TopVia2 and TopMetal2 under ``layers``, and an XOR of every other layer but Metal1 to Metal5 and
Via1 to Via4 against that release's GDS must find nothing. A spare takes part by cutting its inputs from
their ties and joining them and its output to the fix's nets. A spare flop that is used joins the clock
branch of the flops that it exchanges data with, its reset tree by what the register does (the crossing
copy for a register read across ``clk_cfg`` and ``clk_core``), and the nearest chain of its domain. Each
such join changes a leaf's skew and a chain's length, and the fix's sign-off must time it in both modes.

Release 2.1 is such a fix, made on release 2.0's final DEF and GDS. It uses 15 spares (5 flops, 2
multiplexers, 3 AOI21, a NOR2, a NAND2, an OAI21 and 2 inverters) in 6 clusters around ``csr`` and the
carrier lock unit, changes 61 nets, and changes only Metal2 to Metal5 and Via1 to Via4 (Metal1 not at
all). The XOR of every other layer against release 2.0's GDS finds no difference, and the placed cells are
equal in name, master and place. The used spares are working cells, so release 2.1's spare list holds
1,342 spares, and the reach that it leaves for a later fix is reported, not held to the distance: the
farthest standard cell lies 187.8 um from a spare ``sg13g2_mux2_1`` and 142.2 um from an
``sg13g2_a21oi_1``, against 120 um before (specification, section Metal-only changes).

Hand-off views
--------------

You build the hand-off views from a clean checkout with ``make views``, which runs the stages it needs,
from synthesis on, and writes into ``build/views/``. ``make check-views`` builds them and then checks
them against each other. The views are never committed.

.. list-table::
   :header-rows: 1
   :widths: 26 16 58

   * - File
     - Corners
     - Contents and limits
   * - ``demod.gds``
     - none
     - The routed layout merged with the kit's cell and SRAM layouts, top cell ``demod``. It has no metal
       fill, and the kit's density rules were not run on it.
   * - ``demod.lef``
     - none
     - Size, signal pins on the die edges (Metal2 south, Metal3 west and east), the VDD and VSS stripes
       as supply pins on TopMetal1, and obstructions over the whole outline on Metal1 to Metal5. Nothing
       lies on TopMetal2.
   * - ``demod.v``
     - none
     - Final netlist without supply connections. The netlist with them (``9_final_power.v``) stays in
       ``build/flow/``.
   * - ``demod_slow_1p08V_125C.spef``, ``demod_typ_1p20V_25C.spef``, ``demod_fast_1p32V_m40C.spef``
     - slow, typical, fast
     - Parasitics of the routed layout at each corner, in picofarads and ohms (see `Parasitics`_).
   * - ``demod_slow_1p08V_125C.lib``, ``demod_typ_1p20V_25C.lib``, ``demod_fast_1p32V_m40C.lib``
     - slow, typical, fast
     - Timing model of the block as one cell, from the functional constraints and that corner's
       parasitics. There is no model of the shift mode. The fast model pairs the cells at 1.32 V and
       -40 C with the kit's SRAM views at -55 C, which is the fast SRAM corner that the kit ships.
   * - ``demod_func.sdc``, ``demod_shift.sdc``
     - slow and fast
     - Stand-alone constraints of each mode, with the clock latencies and port budgets as numbers. They
       source no file and name no library file.

The routed DEF (``9_final.def``) stays in ``build/flow/`` after ``make final``, and ``make picture``
draws ``runs/layout.png``.

Parasitics
~~~~~~~~~~

The parasitics are extracted once, nominal, with the kit's extraction rules and the via resistances of
its technology LEF, by the extractor that the sign-off timing uses. The kit ships these rules for the
nominal corner only: its flow configuration names them for the nominal corners alone (IHP SG13G2 PDK,
LibreLane configuration, section OpenRCX Rules File), and they hold a single density model. The kit's
separate minimum, nominal and maximum rule sets, made with open tools, are left out of that
configuration and are not used here either.

Each corner's SPEF is that extraction with every capacitance (to ground and coupling, and each net's
total) multiplied by the corner's factor. Resistance is not scaled, because the sign-off timing does not
scale it either. Every file has the customary units, ``*C_UNIT 1 PF`` and ``*R_UNIT 1 OHM``, so you can
read it with any SPEF reader.

.. list-table:: SPEF totals of the release 1.1 sign-off's views, from their view check
   :header-rows: 1

   * - Corner
     - Capacitance factor
     - Resistance factor
     - Total capacitance (pF)
   * - ``slow_1p08V_125C``
     - 1.12 (maximum RC)
     - 1
     - 306.8
   * - ``typ_1p20V_25C``
     - 1
     - 1
     - 273.9
   * - ``fast_1p32V_m40C``
     - 0.88 (minimum RC)
     - 1
     - 241.1

Each SPEF holds 45,067 nets and 7.559 Mohm of summed resistance at every corner. The sign-off's own
parasitics of the same layout read the same totals (306.8, 273.9 and 241.1 pF).

The factors of 1.12 and 0.88 are those of the maximum and minimum RC corners of the sign-off timing,
which the sign-off command's documentation defines (its help on timing, item corners and parasitics, about
11% from nominal for this kit) and which its corners check states for this layout ("IHP_rcx_patterns.rules
is nominal only: max and min RC are its capacitance times 1.12 and 0.88"). They are not a figure of the
kit. The kit's process specification gives the spread of the metal area
capacitances as about 17% to 21% from target (SG13G2 Process Specification, Rev. 1.2, section 2.17
Parasitic Capacitances, for example Metal2 to Metal3 at 54, 68 and 82 aF/um²), so the block's corners
are narrower than the process limits. If your chip times at other RC corners, scale the typical SPEF
with your own factors.

The layout tool's own extraction was not used. On the layout of the sign-off at RTL freeze, whose nominal
extraction held 260.8 pF, it gave 272.2 pF with the same rules, 4.4% more than the extractor above, and
it moved the worst shift setup slack by 35 ps against sign-off (4 ps in ``func``). The cause of the
difference was not traced further.

Timing models
~~~~~~~~~~~~~

Each corner's model is written by the layout tool in a session that has loaded that corner's cell and
SRAM libraries alone, with that corner's SPEF. With several corners loaded, the fast model can take the
slow corner's clock-to-output delays and hide hold misses at the chip. The session stops if it finds any
other library loaded. The model is written from the functional constraints without their
``set_driving_cell`` lines, so the arcs hold no delay of the block's assumed drivers and you add your own.

Note that the fast model pairs the cells at 1.32 V and -40 C with the kit's SRAM views at 1.32 V and
-55 C. The kit ships no fast SRAM view at -40 C: its SRAM libraries are characterized at
``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m55C`` (``nom_temperature : -55``), while its
cell library's fast corner is ``fast_1p32V_m40C`` (``nom_temperature : -40``). The SRAM paths of the
fast model are therefore 15 C colder than the cells', which is the usual direction for a hold corner.

The model leaves out the exceptions that end at synchronizer pins (see Constraints for the chip). The
reset ports therefore carry ordinary setup and hold arcs to their domain's clock. In the release 1.1
sign-off's slow model the hold arc of ``rst_core_n`` to ``clk_core`` is about 0.62 to 1.65 ns over the
model's slew range. ``test_mode``, ``scan_en`` and ``scan_in`` have no arcs, because they are held at 0
in the functional mode, and there is no model of the shift mode.

The view check reads each Liberty file on its own in the layout tool, as well as parsing it, and fails
if the tool refuses it.

Stand-alone constraints
~~~~~~~~~~~~~~~~~~~~~~~

The committed constraints count each port budget from the clock's arrival at a register of the block,
the one nearest the mean arrival, late for the largest delays and early for the least, with the 5%
derates applied. They look that register up with a helper of the sign-off command. ``demod_func.sdc`` and
``demod_shift.sdc`` hold the same constraints with the port delays as plain budgets, and give each clock
that arrival as its latency: the late arrival at the slow corner as ``-max`` and the early arrival at the
fast corner as ``-min``. They source no file and name no library file.

.. list-table:: Latencies of the release 1.1 sign-off's stand-alone constraints
   :header-rows: 1

   * - Clock
     - Early, fast (ns)
     - Late, typical (ns)
     - Late, slow (ns)
   * - ``clk_core``
     - 0.7061
     - 1.1244
     - 1.7365
   * - ``clk_cfg``
     - 0.7384
     - 1.2061
     - 1.9314
   * - ``clk_adc``
     - 0.2597
     - 0.4197
     - 0.6612
   * - ``clk_fec``
     - 0.3204
     - 0.5144
     - 0.7952

The early fast and late slow arrivals are the ``-min`` and ``-max`` latencies of ``demod_func.sdc`` and
``demod_shift.sdc``. The late typical arrival is measured in the same way but goes into no file. The
arrivals are measured in each mode with that corner's views alone, and are equal in both modes.

To time the block flat with its netlist and SPEF, propagate the clocks. The latencies then no longer
apply, so count each port delay from them yourself: at the slow corner add the ``-max`` latency of the
delay's clock to every input delay and subtract it from every output delay, and at the fast corner do the
same with the ``-min`` latency. ``scripts/view_timing.tcl`` does exactly this. If you read the constraints
with ideal clocks instead, paths inside the block see the spread between the two corners as skew.

``make check-view-timing`` times the routed netlist (``demod.v``) in the layout tool with these
constraints, the SPEF of each corner and the kit's cell and SRAM libraries of that corner, and compares
the worst slacks with the sign-off run of the same DEF. It fails if worst setup at the slow corner or
worst hold at the fast corner differs by more than 5 ps, if the sign-off report is of another DEF, or if
a session gives no result.

.. list-table:: View timing of the release 1.1 sign-off's views against its sign-off timing
   :header-rows: 1

   * - Mode
     - Check
     - Views (ns)
     - Sign-off (ns)
     - Difference (ps)
   * - ``func``
     - Setup, slow
     - 0.7404
     - 0.7411
     - -0.7
   * - ``func``
     - Hold, fast
     - 0.0734
     - 0.0733
     - 0.1
   * - ``shift``
     - Setup, slow
     - 25.6585
     - 25.6569
     - 1.7
   * - ``shift``
     - Hold, fast
     - 0.0535
     - 0.0534
     - 0.1

Setup at the fast corner and hold at the slow corner are printed but not compared. The ``-min`` latency
is the fast corner's early arrival and the ``-max`` latency the slow corner's late one, so ports timed at
the fast corner for setup launch 10% of the latency early, and inputs timed at the slow corner for hold
arrive 10% of it late. In the release 1.1 sign-off's views that read 33.5 ps more setup slack than
sign-off at the fast corner in ``func`` and 74.3 ps more in ``shift``. Hold at the slow corner read 3.7 ps
less than sign-off in ``func``, where the worst path lies inside the block, and 48.7 ps more in
``shift``, where sign-off's worst path starts at ``scan_in[5]``.

On the views of the sign-off at RTL freeze, with a slow SPEF whose unit was changed to ``*C_UNIT 1 FF``,
the check failed as it should, with
``func`` setup 32.6 ps and ``shift`` setup 1,260.8 ps off.

View check
~~~~~~~~~~

``make check-views`` runs ``scripts/check_views.py``, which fails unless all of the following hold:

* Every view is present and not empty.
* The LEF pins and the Liberty pins of every corner equal the netlist's top ports in name and
  direction.
* Every signal pin is a single shape on the die edge, on Metal2 at the south and north edges and on
  Metal3 at the west and east edges.
* The obstructions cover the outline on exactly Metal1 to Metal5, and nothing lies on TopMetal2.
* Every Liberty file reads on its own in the layout tool.
* Every SPEF has ``*C_UNIT 1 PF`` and ``*R_UNIT 1 OHM``, its total capacitance is 1.12 (slow), 1 and
  0.88 (fast) times the typical one, and its total resistance equals the typical one.
* The fast model's clock-to-output delay from ``clk_fec`` to ``m_axis_tvalid`` is below the slow model's.
* Each SDC creates the four clocks with a minimum and a maximum latency, and names no file.
* The GDS has the single top cell ``demod``, with the outline of the LEF.

``make test-views`` runs the check on small views in ``tests/cases/views/`` and on 21 faulty copies of
them, one for each rule and more, and every copy must fail.

Stop and restart results
------------------------

The testbench run ``stop_restart`` stops and restarts ``clk_adc``, ``clk_fec`` and ``clk_core`` mid-frame
on short 32APSK frames in all six orders, with every reset held for exactly its minimum length between
orders, and compares the first whole frame after each restart with the reference model. In the release
1.1 sign-off it passed in 45,437 ``clk_core`` cycles, under the specification's goal of at most 49,999.
Every frame that started on the stream ended at its full length with ``m_axis_tlast``, and no frame was
cut by ``rst_fec_n``. The table below is written by ``make stop-restart-table`` from that run's log, and
the test plan, section Stop and restart run, gives how each stop point was chosen. Cycle counts are
``clk_core`` cycles from the start of the run.

.. include:: stop_restart_table.inc

In order 5, ``clk_core`` is stopped while frame 1 is on the stream. The decoder side completes the frame
with erasures from word 82 to its last word while ``clk_core`` stands, and the next frame after the
restart matches the model::

  EVENT order=5 cycle=30563 time_ns=259555.1 event=stop clock=clk_core last_edge_ns=259554.1 input_frame=1 input_symbol=421 output_frame=1 output_words=83
  EVENT order=5 cycle=30563 time_ns=291122.3 event=erased frame=1 words=3240 erased_from=82
  EVENT order=5 cycle=30563 time_ns=292340.1 event=restart clock=clk_core stopped_ns=32786.0 phase_shift_ns=0.000 cfg_edge=rising input_frame=1 input_symbol=421 output_frame=none output_words=0
  EVENT order=5 cycle=37947 time_ns=353877.4 event=matched frame=5 words=3240 reference=expected_fresh.hex

In the other orders the clocks stop while the next frame is still inside the block, and that frame leaves
nothing.

When to assert rst_fec_n
~~~~~~~~~~~~~~~~~~~~~~~~

A frame that is on the stream when ``rst_fec_n`` is asserted is cut at the port: ``m_axis_tvalid`` falls
at once, and the frame never gets the rest of its words or its ``m_axis_tlast`` (interface
specification, section Frame completion). Every other stop or reset completes the frame in flight with
erasures (``m_axis_tdata`` 0) and the frame error bit, so you must assert ``rst_fec_n`` only

* while the stream is between frames, that is after the decoder has taken a word with ``m_axis_tlast``
  and before it takes the next word, or
* together with the decoder's own reset, so that the decoder discards the frame it was taking.

In the second case the decoder must discard every word that it has taken since the last word with
``m_axis_tuser[0]`` set, and start the next frame at the next word with ``m_axis_tuser[0]`` set. That bit
marks the first data symbol of a frame and no other word (interface specification, section Output
stream), and the first word that the block sends after ``rst_fec_n`` always has it set. The testbench
runs ``resets`` and ``reset_sweep`` assert ``rst_fec_n`` while frames leave and check this behaviour.

150 MHz grade
-------------

Release 3.0 takes ``clk_core`` at 6.666 ns and ``clk_cfg`` at 13.332 ns from the same generator, divided by
two with rising edges aligned at the block's pins. ``clk_adc``, ``clk_fec``, the scan clock, the pins and
the port budgets are those of release 2.1, and so are the registers, the ID (0x564D_4433) and the function.
Frames that are not aborted leave the block bit for bit as in the 120 MHz grade of the same fill (release
4.1 for release 3.2). An aborted frame may start its
erasures one symbol earlier, because the pilot buffer's reads take one cycle more.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Release 2.1 (120 MHz)
     - Release 3.0 (150 MHz)
   * - ``clk_core``, ``clk_cfg`` period
     - 8.333 ns, 16.666 ns
     - 6.666 ns, 13.332 ns
   * - Setup uncertainty of ``clk_core``, ``clk_cfg``
     - 0.25 ns, 0.5 ns
     - 0.2 ns, 0.4 ns
   * - AXI4-Lite budget outside the block, each way
     - 9.0 ns
     - 9.0 ns, which leaves 3.93 ns inside the block
   * - Reset ports, ``set_max_delay`` from the reset source to the port
     - 8.333 ns less the block's own path
     - 6.666 ns less the block's own path
   * - Core's ceiling at two cycles a symbol, against the specified 45 Msym/s input
     - 60 Msym/s
     - 75 Msym/s
   * - Output FIFO fill time at the core's own rate
     - 17.0 us
     - 13.6 us
   * - ``clk_adc`` watchdog, 32 ``clk_core`` cycles
     - 267 ns
     - 213 ns
   * - Minimum assertion of ``rst_core_n``, ``rst_cfg_n``
     - 25.0 ns, 50.0 ns
     - 25.0 ns, 50.0 ns (more than three cycles)
   * - ``clk_core`` insertion from the pin, slow, and skew
     - 1.641 to 1.793 ns, 0.152 ns
     - 1.665 to 1.863 ns, 0.198 ns
   * - ``clk_cfg`` mean against ``clk_core``'s, slow
     - 0.133 ns before
     - 0.080 ns before
   * - Power at the workload, typical corner
     - 35.27 mW at 60 Msym/s
     - 46.25 mW at 75 Msym/s
   * - Setup and hold slack, slow and fast corners
     - +0.772 ns, +0.052 ns
     - +0.362 ns, +0.012 ns

A ``clk_adc`` stop of 240 ns in the middle of a frame is a stall at 120 MHz and an input restart at
150 MHz, since the watchdog counts core cycles. The timing views of release 3.0 come from its own database
(``make views-speed``, written to ``build/views_150/``). Their stand-alone functional constraints carry the
grade's clocks and the two-cycle paths from the pilot macros to their capture registers, and the view
check times the routed netlist from them within 1.3 ps of the sign-off (setup, slow) and 0.3 ps (hold,
fast). The thinnest margin of release 3.0 is the hold of the output FIFO's write data into ``out_ram0``
and ``out_ram1`` (+0.012 ns, fast corner).
The figures come from the run recorded as Release 3.0 sign-off.

Derivative with four SRAMs
--------------------------

Release 4.0 is release 2.1's function in a smaller block, and release 4.1 adds the frame synchronizer's
fill after a dummy header. Its ports, registers, ID (0x564D_4433), clocks,
port budgets, scan and reset rules are release 2.1's, and every output bit is the same, so all the
sections above hold for it, except for the outline, the pin positions, the supply feed points and the
SRAMs given here. The specification's section Derivative with four SRAMs gives the plan.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Release 2.1
     - Release 4.0
   * - Die, origin at the southwest corner
     - 2,142.24 x 1,436.40 um
     - 1,906.56 x 1,281.42 um (2,443,104 um2)
   * - SRAM macros
     - seven: ``header_ram``, ``pilot_ram0`` to ``3``, ``out_ram0``, ``out_ram1``
     - four: ``header_ram``, ``pilot_ram0``, ``pilot_ram1`` (512x32), ``out_ram`` (1024x32)
   * - Pins
     - 181 signal pins on the south, west and east edges
     - the same pins, layers and order along each edge, at new positions
   * - TopMetal1 supply stripes
     - 28 pairs
     - 25 pairs, VDD at x = 43.36 + 75.6 k um and VSS at x = 35.36 + 75.6 k um (k = 0 to 24)
   * - Feed points per net, straps 5 um wide every 150 um from y = 75 um
     - 280 (10 straps)
     - 225 (9 straps), listed in ``signoff/feed_points_4sram.toml``
   * - Power at the workload, typical corner; average current per rail
     - 35.27 mW; 29.4 mA
     - 35.05 mW, of which 3.83 mW in the SRAMs; 29.2 mA, about 0.13 mA per feed point
   * - Block's static IR drop, VDD and VSS
     - 0.053%, 0.051%
     - 0.044% (0.524 mV), 0.057% (0.684 mV)
   * - Setup and hold slack, slow and fast corners
     - +0.772 ns, +0.052 ns
     - +0.783 ns, +0.080 ns

Each group of pins keeps its stretch of edge, scaled from release 2.0's stretch to the new outline, so
the pins keep their order. The clock pins stay 5 and 10 um from the southwest core corner. The stream pins
and ``clk_fec`` lie on the east edge between y 440.49 and 579.92 um, in the output band between the
``out_ram`` and ``pilot_ram1`` halos, the input pins on the west edge between y 441.57 and 841.57 um, and
the AXI4-Lite, reset and test pins on the south edge between x 45.36 and 1,165.28 um. The table below
gives every signal pin of release 4.0's routed DEF (``make derivative-pin-table``).

.. include:: pin_table_4sram.inc

The 1024x32 sits behind the wrapper ``sram_2p_1024x32``, which ties its pins as the other wrappers do
(section SRAMs), with port A writing on ``clk_core`` and port B reading on ``clk_fec``. The hand-off views
of release 4.0 come from its own database (``make views-derivative``, written to ``build/views_4sram/``),
and the view check times the routed netlist from them within 4.5 ps of the sign-off (setup, slow, 1.1 ps
in ``func``) and 0.1 ps (hold, fast). The figures come from the run recorded as Release 4.0 sign-off.

Block results
-------------

In the release 1.1 sign-off the sign-off command passed every check that applies to the routed block.
The checks ``frozen``, ``rebuilt``, ``levels`` and ``faults`` do not apply to it.

Of the project's own checks, the clock, reset, reset tree, utilization, floorplan and scan shift checks
passed, and the four-state simulation of the RTL passed all five cases. The four-state simulation of the
final netlist fails one case, which is listed as open (see `Power-up order`_), and ``make signoff`` ends
with that failure.

.. list-table:: Block results of the release 1.1 sign-off
   :header-rows: 1

   * - Check
     - Result
   * - Setup slack, ``func``, slow corner
     - +0.741 ns (``pilot_ram2`` read into ``captured[2][31]``)
   * - Hold slack, ``func``, fast corner
     - +0.073 ns (into the ``pilot_ram2`` read address)
   * - Setup slack, ``shift``, slow corner
     - +25.657 ns (``rst_core_n`` into the enable of ``u_equalizer.u_tap_gate``)
   * - Hold slack, ``shift``, fast corner
     - +0.053 ns (``scan_in[5]`` into chain 5)
   * - Recovery and removal, worst
     - +0.163 ns (removal, ``shift``, fast, ``rst_core_n``)
   * - Reset trees
     - every flop of a domain at one depth, 4 levels below ``u_core_reset`` and 3 below the others
   * - SRAM clock pins against their flops, slow corner
     - within 0.042 ns
   * - Clock slew, typical corner
     - 64.0 ps, against 150 ps
   * - Slew, capacitance and fanout
     - 0 pins over at every corner in both modes
   * - DRC (main rules), antennas, router markers
     - 0
   * - LVS
     - clean, 272,710 instances, 50,911 nets and 183 ports compared
   * - Equivalence of the final netlist with the synthesized one
     - 68 of 68 outputs and 5,674 of 5,674 registers proved equal
   * - Cells
     - 37,585 synthesized, 44,790 routed without fill (756,079 um2)
   * - Utilization
     - 53.1% at synthesis, 59.2% routed
   * - Static IR drop
     - VDD 0.114%, VSS 0.037%
   * - Power, ``workload``, typical corner
     - 49.6 mW

The kit's extra DRC rules are left out of the sign-off, as a release of a block of this size does. A
separate run of them (``make signoff-drc-extra``, 862 rules in 41 minutes) found no marker on the release
1.1 GDS, as on release 1.0's, and ``make spare-drc-extra`` found none on release 1.3's (862 rules in 47
minutes). The block carries no metal or active fill, only filler cells in its rows, so the kit's density
rules do not apply to it alone: they apply to the chip once its fill is in. Your chip flow fills the block's
area together with the rest of the die and runs the density rules on the filled chip.

The thinnest margins of the block are both hold slacks at the fast corner. In ``shift`` the path from
``scan_in[5]`` into its chain holds +0.053 ns with the port's minimum delay of 0, and in ``func`` the
``pilot_ram2`` read address holds +0.073 ns.
