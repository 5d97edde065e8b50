VERONICA-DEMOD specification
============================

VERONICA-DEMOD is the inner receiver of one DVB-S2 tuner path in a twin-tuner set-top chip. It takes
timing-corrected symbols from the tuner front end on its west edge, finds each physical-layer frame,
equalizes it, removes the carrier phase with pilot-aided and decision-directed tracking, and streams the
data symbols with their frame sideband to the LDPC/BCH decoder on its east edge. It is built in IHP SG13G2
at 120 MHz and signed off as one flat level, ``demod``, with seven SRAM macros (four in the derivative of
section Derivative with four SRAMs).

This document is the design's reference. The ports and registers, with every rule that a testbench needs,
are in the interface specification. Release 2.2 adds a signal-to-noise estimate to release 2.1 by a
functional ECO (`Signal-to-noise estimate (release 2.2)`_). Releases 2.3, 3.2 and 4.1 are releases 2.2,
3.1 and 4.0 with the frame synchronizer's fill after a dummy header (`Frame synchronization`_), which this
document describes. Earlier releases send a dummy frame's header alone, so its last two symbols wait in
the equalizer for the next frame. The test plan lists the testbench runs.

Data path
---------

The core runs at an initiation interval of two: every unit accepts one symbol every second ``clk_core``
cycle, so the core sustains 60 Msym/s against an input of at most 45 Msym/s. No unit of the core applies
backpressure to the unit before it. Each symbol carries its kind (header, data or pilot, and fill from
the frame synchronizer to the equalizer alone), first and last flags, its scrambling rotation and, for
header symbols, the transmitted header bit. The first symbol of a frame carries the frame tag: MODCOD,
the short-frame, pilot and dummy flags, and the settings that the frame uses.

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Unit
     - Clock
     - Function
   * - ``in_fifo``
     - ``clk_adc`` to ``clk_core``
     - 16-entry flop FIFO with Gray pointers. Overflow drops the symbol, counts it, and marks the next
       word with a gap flag.
   * - ``frame_sync``
     - ``clk_core``
     - Differential correlation over the start of frame and the signalling code, PLSC decode, header
       descrambling, generation of the PL scrambling sequence, frame and slot counting. ``header_ram``
       is its delay line.
   * - ``equalizer``
     - ``clk_core``
     - Complex T-spaced radius-directed LMS equalizer with ``TAPS`` taps.
   * - ``pilot_phase``
     - ``clk_core``
     - Payload descrambling, phase estimates from every header and pilot block, linear interpolation
       between them. ``pilot_ram0`` to ``pilot_ram3`` hold the symbols while the next estimate is made.
   * - ``carrier_loop``
     - ``clk_core``
     - Derotator, ring-aware slicer, phase detector, second-order loop filter and NCO.
   * - ``out_fifo``
     - ``clk_core`` to ``clk_fec``
     - 1,024-word FIFO in ``out_ram0`` and ``out_ram1``, Gray pointers, and the framer that sends every
       started frame to its full length on AXI4-Stream.
   * - ``csr``
     - ``clk_cfg``
     - AXI4-Lite registers: control, settings, status and counters.

Settings are taken from ``csr`` once per frame, when ``frame_sync`` decodes the header, and travel with
the frame tag. A write that is acknowledged before frame N's header decodes applies from frame N.

Loop delays are counted in symbols, never in cycles, because symbols arrive with gaps. Every loop state
advances only on a valid symbol, so the output does not depend on input timing and equals the reference
model's bit for bit.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (ns)
     - Source
   * - ``clk_core``
     - 8.333
     - Chip clock generator, southwest corner. Software stops it after the quiesce handshake.
   * - ``clk_cfg``
     - 16.666
     - ``clk_core`` divided by 2 in the generator, edge-aligned and synchronous. Runs while ``clk_core``
       is stopped.
   * - ``clk_adc``
     - 10.417
     - Tuner front end, asynchronous. Stops during a retune.
   * - ``clk_fec``
     - 10.000
     - Decoder, asynchronous. Stops while the decoder sleeps.

``clk_cfg`` is specified at 16.666 ns, exactly twice the ``clk_core`` period, so that its edges stay
aligned with those of ``clk_core`` in timing analysis. At 16.667 ns they would drift apart by 1 ps a cycle.

In the functional mode ``func``, ``test_mode`` and ``scan_en`` are 0. In the scan shift mode ``shift``,
every clock port carries the 25 MHz scan clock, ``test_mode`` and ``scan_en`` are 1, and the reset
synchronizers are bypassed, so each reset port drives its flip-flops directly. Setup uncertainty is 3% of
the period and hold uncertainty 50 ps in both modes.

Paths between ``clk_cfg`` and ``clk_core`` are timed as synchronous, with no exception. They carry the
settings, QUIESCE and the clear requests into ``clk_core``, LOCK_CONFIG and SNR_CONFIG among the
settings, and STATUS with CARRIER_LOCKED, LAST_HEADER, the core counters, LOCK_METRIC, SNR_SIGNAL and
SNR_NOISE into ``clk_cfg``. Every other pair of
clocks meets only through the crossings below.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Scheme
   * - ``clk_adc`` to ``clk_core``
     - ``in_fifo`` Gray pointers through two-flop synchronizers, data qualified by them
   * - ``clk_core`` to ``clk_fec``
     - ``out_fifo`` Gray pointers through two-flop synchronizers, SRAM data qualified by them
   * - ``clk_adc`` and ``clk_fec`` counters into ``clk_cfg``
     - Gray-coded and synchronized all the time, so no read waits on a stopped clock
   * - ``clk_adc`` activity into ``clk_core``
     - a toggle through a two-flop synchronizer (clock stop watchdog)
   * - reset ports
     - reset synchronizer in each domain, asynchronous assertion and synchronous release
   * - one FIFO side's reset into the other side
     - flush request held until acknowledged, both edges synchronized

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Size (um)
     - Write port A
     - Read port B
   * - ``header_ram``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 702.83 x 136.97
     - ``clk_core``
     - ``clk_core``
   * - ``pilot_ram0`` to ``pilot_ram3``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.49 x 219.77
     - ``clk_core``
     - ``clk_core``
   * - ``out_ram0``, ``out_ram1``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.49 x 219.77
     - ``clk_core``
     - ``clk_fec``

Every macro sits behind a wrapper (``sram_2p_256x32``, ``sram_2p_512x32``) that ties A_DLY and B_DLY to 1,
the BIST pins to their inactive values and the bit masks to all ones. Contents are never assumed at power
up. At the slow corner the read clock-to-output time is 6.56 ns for the 512x32 and 5.25 ns for the 256x32,
so read data goes straight into a flip-flop placed at the DOUT pins. The margin left for wire and skew on a
512x32 read is

   8.333 - 0.250 (uncertainty) - 6.56 x 1.05 (derate) - 0.15 (setup) = 1.05 ns.

At the 150 MHz grade the same sum gives 6.666 - 0.2 - 6.56 x 1.05 - 0.15 = -0.57 ns, so the grade spreads
every ``clk_core`` read of the 512x32s over two cycles (section Two-cycle pilot reads). A 256x32 read
keeps 6.666 - 0.2 - 5.25 x 1.05 - 0.15 = 0.80 ns and stays in one cycle.

Frame synchronization
---------------------

``frame_sync`` writes every word that it takes from the input FIFO into ``header_ram``, which serves as
a delay line of fixed length. A differential correlator looks for a PLHEADER in the newest symbols.
When it finds one, the signalling code is decoded from the stored header while it waits in the delay
line, and the frame is sent on once its first header symbol reaches the far end. The unit takes at most
one word every second ``clk_core`` cycle. Word n is written to address n mod 256 and releases word
n - 224, so 224 words are held and 32 addresses are free for the write ahead. The released symbol is on
the output registers four cycles after word n is taken. Because every word releases at most one symbol,
and which one depends only on the words and events before it, the output depends only on the sequence of
words and events, never on their timing.

``in_ready`` is 0 while ``quiesce`` or ``in_restart`` is 1 and in the cycle after a word is taken. Output
symbols are at least two cycles apart. ``out_abort`` is never 1 together with ``out_valid``, but it can
come in the cycle right after a symbol or right after another marker, and every later unit accepts
both.

Correlation metric
~~~~~~~~~~~~~~~~~~

Each sample is cut to its six upper bits (``in_i[9:4]``, ``in_q[9:4]``, radius 16). The differential of
header symbol k with the symbol before it, Im(r\ :sub:`k` conj(r\ :sub:`k-1`)), is computed exactly,
rounded as ``(d + 32) >>> 6`` and limited to -3 to +3. For a pi/2-BPSK header its sign depends only on
the two header bits, whatever the carrier phase. Two sums are formed over the last 89 differentials with
their expected signs:

* S, over the 25 SOF differentials (k = 1 to 25), whose bits are known.
* P, over the 32 differentials inside the PLSC pairs (k = 27, 29, ..., 89), whose signs are known up to
  one common sign, the pilot flag.

The metric is ``S + |P|``, from -75 to 171. A header is seen (a hit) when the metric is at least
SYNC_CONFIG.THRESHOLD, and a negative P means pilots on. The threshold is copied into a local register,
so a new value acts one cycle after it arrives. The metric scales with the square of the input
amplitude. The table gives the metric that the model measured on short frames, over 62,628 positions
away from a header, with a carrier offset of 0.0004 of the symbol rate.

.. list-table::
   :header-rows: 1

   * - Es/N0
     - At the header, lowest
     - At the header, mean
     - Elsewhere, highest
   * - 10 dB
     - 160
     - 163
     - 78
   * - 3 dB
     - 117
     - 127
     - 82
   * - 0 dB
     - 59
     - 100
     - 74

Search and lock
~~~~~~~~~~~~~~~

The unit is searching or locked, and it ignores every hit for 128 words after it starts a decode. After a
reset or an abort it ignores the first 89 words taken, so a header is found only if all 90 of its symbols
were taken after the abort. A header whose symbol 0 was lost to the abort, or taken before it, gives no
frame.

.. list-table::
   :header-rows: 1

   * - State
     - Word
     - Action
   * - searching
     - hit
     - Decode the header whose symbol 89 is this word.
   * - locked
     - where the next header's symbol 89 is expected, hit
     - Decode that header.
   * - locked
     - where the next header's symbol 89 is expected, no hit
     - Drop lock and search from the next word.
   * - locked
     - any other word
     - None.

After a decode the next header's symbol 89 is expected 90 + L words after this header's symbol 89, where
L is the payload length: 90 symbols per slot and 36 per pilot block, with a pilot block after every 16
slots except the last, and none in a dummy frame. A decode that gives MODCOD 29 to 31 drops lock. One missed header drops lock, and
a false lock lasts until the header it expects fails.

Header decode
~~~~~~~~~~~~~

The 90 header symbols are read back from ``header_ram`` in the cycles that the emission leaves free. Each
is multiplied by conj((1 + j) j\ :sup:`k mod 2`), which is exact in integers, and its sign is flipped by
the known bit: the SOF bit for k < 26, the PLSC scrambling bit for k >= 26.

1. The 26 SOF values are summed to a phase reference, quantized to the nearest of eight directions
   (an axis if the smaller component is below 0.4 of the larger).
2. The two values of each PLSC pair are added, or subtracted when P gave pilots on, projected on that
   direction and shifted right by 6 to an 8-bit value x\ :sub:`i`, i = 0 to 31.
3. A five-stage fast Hadamard transform gives T\ :sub:`m` = sum of x\ :sub:`i`
   (-1)\ :sup:`popcount(m & i)`, m = 0 to 31.
4. The m with the largest \|T\ :sub:`m`\| wins, the lowest m on a tie. A negative T\ :sub:`m` means a
   short frame. MODCOD is m with its five bits reversed.

Because the phase reference comes from the SOF alone, the carrier offset must stay within about 0.002 of
the symbol rate. At 0.003 the decode starts to fail.

Emission and scrambling
~~~~~~~~~~~~~~~~~~~~~~~

A decoded frame waits in a one-entry buffer until its header symbol 0 is released. The unit then sends
the 90 header symbols and the payload, with pilot blocks in place, and marks the last data symbol with
``out_last``. ``out_hbit`` carries the SOF bits for header symbols 0 to 25 and the transmitted PLSC bits
of the decoded header for 26 to 89.

``out_scr`` is the rotation R of the PL scrambling sequence (ETSI EN 302 307-1, section 5.5.4), with
received = sent x j\ :sup:`R`. At header symbol 0, the x register of the I branch is loaded from
SCRAMBLE_X0, the x register of the Q branch from SCRAMBLE_X1, the y register of the I branch with
0x3FFFF and the y register of the Q branch with 0x2FAA8 (its state 131,072 steps on). They step once per
payload symbol, pilots included, so the first symbol after the header gets R(0).
R = 2 (x\ :sub:`Q` XOR y\ :sub:`Q`) + (x\ :sub:`I` XOR y\ :sub:`I`), from bit 0 of each register.

A dummy frame (MODCOD 0) is sent as its 90 header symbols, with ``tag.dummy`` set and ``out_last`` on
header symbol 89, and then its first two payload symbols as fill (kind 3). Fill symbols carry no
``out_first`` or ``out_last``, and ``out_scr`` and ``out_hbit`` are 0. They give the equalizer the samples
that follow header symbol 89, so that the whole header leaves it without waiting for the next frame. The
other 3,238 payload symbols are dropped, and the next header is expected after the whole payload. An abort
during the fill drops the rest of it and counts no frame in ``ev_abort``.
A header with MODCOD 29 to 31 gives no frame and no ``ev_frame``.

Aborts
~~~~~~

Three events abort: a word with the gap flag, a rising ``in_restart`` and a rising ``quiesce``. Each
clears the correlator history, the pipeline, the decode, the waiting frame and the lock, and sends one
``out_abort`` marker in the output slot that the word or event would have used, whether or not a frame
is in flight in this unit. Later units hold a frame longer and keep loop states across frames, so they
need the marker to return to their reset state.

.. list-table::
   :header-rows: 1

   * - Event
     - Markers
   * - Word with the gap flag
     - 1
   * - Rising ``in_restart`` while ``quiesce`` is 0
     - 1
   * - Rising ``quiesce``
     - 1
   * - Rising ``in_restart`` and rising ``quiesce`` in the same cycle
     - 1
   * - Rising ``in_restart`` while ``quiesce`` stays 1
     - 0

Events in different cycles send a marker each. A gap word is not sent on itself and becomes the first
word of the new search. ``ev_abort`` pulses only when the abort cuts a frame that has started to leave
(header symbol 0 sent and its last symbol not yet), so FRAMES_ABORTED counts cut frames, not markers. A
frame that was decoded but not yet started is dropped. The edge detectors reset to 0, so if
``in_restart`` or ``quiesce`` is 1 when the core reset ends, the unit sends a marker in its first cycles.

Equalizer
---------

``equalizer`` is a T-spaced complex FIR filter of ``TAPS`` taps (4 to 10, 4 in ``demod``) whose taps adapt
by radius-directed LMS. The error of each output symbol is measured against the nearest ring radius of
its frame's MODCOD, so the filter needs no carrier phase and runs ahead of carrier recovery. Header,
data and pilot symbols all pass through it, and each of them leaves once, in order, unless an abort
drops it. A fill symbol enters the delay line as a sample, but it is never sent and makes no tap update.

Output symbol n is y(n) = sum over k of c(k) x(n + REF - k), where REF = (TAPS - 1) / 2, rounded down,
is the reference tap. Symbol n leaves only after REF + 1 further symbols, fill symbols included, have
arrived.

.. list-table::
   :header-rows: 1

   * - TAPS
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
   * - Reference tap REF
     - 1
     - 2
     - 2
     - 3
     - 3
     - 4
     - 4
   * - Lag in symbols
     - 2
     - 3
     - 3
     - 4
     - 4
     - 5
     - 5

After reset and after an abort, tap REF holds 1.0 and the others 0, so an input radius of 256 leaves with
a radius of 64, and symbols before the first one count as zero.

Arithmetic
~~~~~~~~~~

The filter products use ``booth_mult`` at width 10, with the sample as multiplicand and the upper 10
bits of the tap as the recoded multiplier. The error products use ``booth_mult`` at width 12. The
update products are exact. Every right shift is arithmetic.

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - Quantity
     - Format
     - Rule
   * - Sample x
     - 10 bits, 1.0 = 256
     - Input
   * - Tap c
     - 18 bits, 1.0 = 65,536
     - -2.0 to 2.0 - 2\ :sup:`-16`
   * - Filter product
     - 10 bits, 1.0 = 128
     - ``booth_mult(x, c >> 8, 10)``
   * - Filter output y
     - 9 bits, 1.0 = 128
     - y\ :sub:`i` = sum of ``booth(x_i, c_i >> 8) - booth(x_q, c_q >> 8)``, y\ :sub:`q` = sum of
       ``booth(x_i, c_q >> 8) + booth(x_q, c_i >> 8)``, saturated to +-255 after the sum
   * - Output
     - 8 bits, 1.0 = 64
     - ``(y + 1) >> 1``, saturated to +-127
   * - \|y\|\ :sup:`2`
     - 13 bits, 1.0 = 512
     - ``(yi*yi + yq*yq) >> 5``
   * - Ring radius R\ :sup:`2`
     - 10 bits, 1.0 = 512
     - ``(ring table square + 4) >> 3``, ring table as in `Slicer and loop filter`_
   * - Distance d
     - 12 bits, 1.0 = 512
     - R\ :sup:`2` - \|y\|\ :sup:`2`, limited below at -2047
   * - Error e
     - 8 bits, 1.0 = 64
     - ``booth_mult(2y, d, 12)`` per part, saturated to +-127
   * - Update sample u
     - 8 bits, 1.0 = 64
     - ``x >> 2``
   * - Update product P
     - 16 bits, 1.0 = 4,096
     - Real and imaginary parts of e conj(u), exact
   * - Tap step
     - 21 bits, tap LSB
     - ``(((P << 5) >> mu) + 1) >> 1``

The new tap is the old tap plus the step, saturated to 18 bits, which is
c(k) += 2\ :sup:`-mu` e(n) conj(x(n + REF - k)) with e(n) = y(n) (R\ :sup:`2` - \|y(n)\|\ :sup:`2`).
``mu`` is the frame's MU. R is 1.0 for header and pilot symbols. For a data symbol it is the ring of the
frame's MODCOD nearest to \|y\|, chosen with the carrier loop's squared thresholds: ring b + 1 is taken
when 8 \|y\|\ :sup:`2` is at least threshold b. Only a filter product of a sample of exactly -512 with
a tap of exactly -2.0 wraps, and the model carries the same wrap.

LMS delay
~~~~~~~~~

Every accepted symbol starts a slot of two cycles, phase A and phase B, and all filter and update work
advances only in slots.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Slot
     - Work for output symbol n
   * - n + REF
     - Filter products, real part in phase A, imaginary part in phase B
   * - n + REF + 1
     - Imaginary sum in phase A. In phase B the symbol is sent, and \|y\|\ :sup:`2` and d are formed.
   * - n + REF + 2
     - e in phase A, real update products in phase B
   * - n + REF + 3
     - Imaginary update products in phase A, tap write at the end of phase B

The update from output symbol n is first used for output symbol n + 4, for every ``TAPS``.
``out_valid`` rises three cycles after the ``in_valid`` that releases the symbol. The ring table, MU and
FREEZE used for a symbol's update are those of its own frame.

Freeze, abort and input rules
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the frame's FREEZE at 1 its symbols make no update. The tap registers are clocked through a
``clock_gate`` that opens only for a tap write, an abort or while the core reset is asserted, with
``scan_en`` as its test enable. The gate opens during reset so that a two-state simulation in which the
reset starts asserted, with no falling edge, still loads the tap reset values.

``in_abort`` clears the delay line, returns the taps to their reset values and drops every pending
update and every symbol whose sending slot has not started. ``out_abort`` follows three cycles after
``in_abort``, after any symbol already being sent. The last REF + 1 symbols of a stream stay in the unit
until more symbols or an abort arrive, and ``idle`` stays 0 meanwhile. At ``TAPS`` = 4 the two fill symbols
after a dummy header are those held symbols, so every header symbol has left. The tap updates of header
symbols 88 and 89 still wait for the next symbol, so ``idle`` stays 0 after the fill until the next frame
or an abort. At a larger ``TAPS`` the last REF - 1 header symbols of a dummy frame stay until the next
frame. The unit asserts that ``in_valid``
never comes in two consecutive cycles and never with ``in_abort``.

Pilot phase
-----------

``pilot_phase`` measures the carrier phase on every PLHEADER and pilot block, buffers the data symbols,
and sends each data symbol on with ``out_phase``, the phase that the carrier loop removes. Header and
pilot symbols are not sent on. In frames with pilots the phase is interpolated linearly between
anchors. In frames without pilots every data symbol carries the header's estimate. Every symbol is
descrambled at the input by j\ :sup:`-R`, an exact swap and negation in which -128 saturates to +127.

Phase estimator
~~~~~~~~~~~~~~~

Each anchor block is correlated with its known reference, leaving out the 1/sqrt(2).

.. list-table::
   :header-rows: 1

   * - Block
     - Symbols
     - Term added per symbol r
   * - Header, k even
     - 90
     - s (1 - j) r, s = 1 - 2y\ :sub:`k`
   * - Header, k odd
     -
     - s (-1 - j) r
   * - Pilot block
     - 36
     - (1 - j) r

The sums are 16 bits signed. Their angle comes from an iterative vectoring CORDIC of 14 iterations on
20-bit values, two cycles each. The sum is scaled by four, a sum in the left half-plane is first turned
by pi, and the angle is kept with 16 bits to the turn and rounded to 12 bits at the end. The arctangents
are 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3 and 1 (65,536 to a turn). Each step
turns toward the x axis as in the carrier loop, and the angle is rounded as ``(angle + 8) >> 4``. The
estimator (sums, block counter and CORDIC) runs on a clock from a ``clock_gate``, enabled while a header
or pilot symbol is in the input register, while a block is being estimated and in the cycle of an abort.
In the unit test it ran in 3.7% of the cycles at full rate.

Interpolation
~~~~~~~~~~~~~

Each header and each pilot block is an anchor at the centre of its block (between header symbols 44
and 45, between pilot symbols 17 and 18). Positions count symbols as this unit receives them, so a dummy
frame takes 90 positions. In a frame with pilots, segment 0 runs from the header to the first pilot
block, and the tail runs from the last pilot block to the next header received, whatever frame that
header starts. The distance D between two anchors is half the first block, plus the data symbols between
them, plus half the second block.

.. list-table::
   :header-rows: 1

   * - Segment
     - Data symbols
     - D
     - round(2\ :sup:`24` / D)
   * - Header to pilot, pilot to pilot
     - 1,440
     - 1,503 or 1,476
     - 11,162 or 11,367
   * - Tail of 4 slots (short 32APSK, normal 16APSK)
     - 360
     - 423
     - 39,662
   * - Tail of 8 slots (normal QPSK)
     - 720
     - 783
     - 21,427
   * - Tail of 10 slots (short QPSK)
     - 900
     - 963
     - 17,422
   * - Tail of 12 slots (short 8PSK)
     - 1,080
     - 1,143
     - 14,678
   * - Tail of 13 slots (short 16APSK)
     - 1,170
     - 1,233
     - 13,607
   * - Tail of 16 slots (normal 8PSK and 32APSK)
     - 1,440
     - 1,503
     - 11,162

Any other distance follows a stream fault and gives a slope of zero at the phase of the first anchor.
The step between the two anchor phases is unwrapped to -2047 to +2048 and multiplied by the reciprocal
of D, giving a slope with 24 fraction bits. Data symbol n of the segment (n = 0, 1, ...) gets

   phase\ :sub:`n` = floor(phase\ :sub:`a` + slope x (h\ :sub:`a` + 1/2 + n) + 1/2) mod 4096

where phase\ :sub:`a` is the first anchor's phase and h\ :sub:`a` is half its block (45 or 18). The RTL
and the model keep the sum in a 36-bit accumulator and add the slope once per symbol, so they agree bit
for bit.

Buffer and output order
~~~~~~~~~~~~~~~~~~~~~~~

Data symbols are stored in ``pilot_ram0`` to ``pilot_ram3``, two per 32-bit word, the even one in bits 15:0
and the odd one in bits 31:16, each as Q in the upper byte and I in the lower. The first symbol of a pair
waits in a register, so every word is written once. The 12-bit symbol address selects the macro with
bits 11:10 and the word with bits 9:1. Every segment starts on an even symbol. Read data is captured in a
flip-flop at each macro, and the macro is selected after it.

Symbols leave in the order of arrival, at most one every second cycle. A segment of a frame with pilots
leaves about 45 cycles after the last symbol of its end anchor, so a data symbol can wait up to one pilot
period and a header (about 1,530 symbols). The data of a frame without pilots leave once the header
estimate is ready, behind any earlier symbols. The last tail of a frame with pilots needs the next
header, and until then ``idle`` stays 0.

An abort marker empties the unit: every buffered symbol is dropped, including a tail waiting for its end
anchor, and the estimator, anchor history and segment queues return to their reset values. The marker
leaves one cycle after it is registered at the input, after every symbol sent before it. How many
symbols of a cut frame leave before the marker depends on input timing, so before a marker the RTL
sends a prefix of what the model sends, and after it both agree exactly.

.. list-table::
   :header-rows: 1

   * - Unit test result
     - Value
   * - RTL equal to the model, gaps of 2 to 4 cycles and full rate
     - pass
   * - Peak buffer fill, full rate
     - 1,458 of 4,096 symbols
   * - Phase error with pilots (rms, maximum)
     - 0.65 degrees, 1.8 degrees
   * - Phase error without pilots, with a phase ramp (rms)
     - 40 degrees, the held header estimate

Carrier loop
------------

``carrier_loop`` removes the residual phase that the pilot estimate leaves. It sees data symbols only.
Each symbol is turned by -(``in_phase`` + nco), where nco is the phase of the unit's own second-order
decision-directed loop. The unit gives exactly one symbol out for every symbol in, in order, ten cycles
later.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Quantity
     - Format
   * - Symbol in and out
     - 8-bit signed, radius 1.0 = 64, output saturated to -128 and +127
   * - Pilot phase, NCO angle
     - 12-bit binary angle, 4096 = 2 pi
   * - Symbol angle, slicer angle theta
     - 14-bit binary angle, 16384 = 2 pi
   * - NCO phase and frequency
     - 24 bits, 12 integer and 12 fraction bits of the 12-bit angle, wrapping
   * - CORDIC vector x, y
     - 12-bit signed, input shifted left by 2
   * - Derotation coefficients
     - 12-bit signed, 1.0 = 2048 / K = 1243.65, K = 1.646759 (gain of ten CORDIC steps)

Derotation
~~~~~~~~~~

A vectoring CORDIC of ten steps gives the angle and magnitude of the input. Its angle register starts at
-4 x ``in_phase``, so it ends with the symbol's angle less the pilot phase, and subtracting the NCO angle
gives theta, the angle of the derotated symbol. A symbol with ``i < 0`` is first turned by pi (x = -i,
y = -q, angle 8192). Step s (0 to 9) turns toward the x axis: for y >= 0, ``x += y >>> s``,
``y -= x >>> s`` and the angle adds atan(2\ :sup:`-s`), otherwise the signs are reversed, and both shifts
use the values before the step. The arctangents are 2048, 1209, 639, 324, 163, 81, 41, 20, 10 and 5.

The output is x cos(theta) and x sin(theta), one after the other from one ``booth_mult`` at width 12,
with the magnitude on ``a`` and the coefficient on ``b``. theta is rounded to 12 bits as
``(theta + 2) >> 2``. The coefficients come from a first-octant table of 513 entries in ``sincos_table``,
which holds round(2048 / K x sin) and round(2048 / K x cos) and so cancels the CORDIC gain, folded to
the other octants by swapping and negating. The product holds 1.0 as 256 and is rounded as
``(p + 2) >> 2`` and saturated to 8 bits.

Slicer and loop filter
~~~~~~~~~~~~~~~~~~~~~~

The ring radii are those of ETSI EN 302 307-1, tables 9 and 10 (gamma 1 and gamma 2 of the frame's code
rate), scaled to a mean symbol energy of 1. The ring table holds round(R\ :sup:`2` x 4096), and squared
threshold b is round(((R\ :sub:`b` + R\ :sub:`b+1`) / 2)\ :sup:`2` x 4096). The ring is the number of
squared thresholds of the frame's MODCOD that ``i*i + q*q`` of the input (1.0 = 4096) reaches. On a ring
of N points whose point k lies at (2k + h) pi / N, the slicer forms
``r = ((N * theta) mod 16384) XOR (h << 13)`` as a signed 14-bit number, which is N times the angle from
the symbol to the nearest point.

.. list-table::
   :header-rows: 1

   * - Modulation
     - Rings (N, h), from the inside
   * - QPSK
     - (4, 1)
   * - 8PSK
     - (8, 0)
   * - 16APSK
     - (4, 1), (12, 1)
   * - 32APSK
     - (4, 1), (12, 1), (16, 0)

The phase error is e = r x 4096 / N, formed as r shifted left by 10, 9 or 8 for N of 4, 8 and 16 and as
r x 341 for N = 12, in 24 bits with 2\ :sup:`14` to one step of the 12-bit angle. The loop filter terms
are ``kp_term = e >>> (KP + 2)`` and ``ki_term = e >>> (KI + 2)``, in units of the NCO's fraction bits.
The NCO advances once per data symbol:

   phase = phase + frequency + kp_term, frequency = frequency + ki_term

The phase update uses the frequency before its own update, and the NCO angle is the top 12 bits of the
new phase.

Loop delay and frames
~~~~~~~~~~~~~~~~~~~~~

The terms that symbol n + 4 adds come from the error of symbol n, scaled with the gains of symbol
n + 4, so the correction from data symbol n applies to exactly data symbol n + 4, whatever the gaps. The
error is kept as r and N in one of four slots indexed by a two-bit symbol count.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Loop step for symbol n
   * - T - 1
     - Read the slot of symbol n - 4, scale by the gains, register the terms
   * - T
     - Advance phase and frequency, register theta
   * - T + 1
     - Slice and write r and N into the slot of symbol n
   * - T + 8 or later
     - Symbol n + 4 reaches the NCO and adds the error of symbol n

The NCO phase returns to 0 at each frame's first data symbol, so that symbol is derotated by ``in_phase``
alone. The frequency and the four error slots are kept across frames, so the first four symbols of a
frame add the errors of the last four of the frame before, scaled with the new frame's gains. An abort
marker reloads the NCO phase and frequency with 0, the symbol count with 0 and the slots with empty, so
the first four symbols after it add nothing. Symbols that entered before the marker keep their
derotation and leave before it.

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Stage
     - Work in the cycle before the stage register
   * - 0
     - Input register, frame tag
   * - 1
     - Turn into the right half-plane, CORDIC steps 0 and 1, squared magnitude
   * - 2
     - CORDIC steps 2 and 3, ring decision
   * - 3
     - CORDIC steps 4 and 5
   * - 4
     - CORDIC steps 6 and 7
   * - 5
     - CORDIC steps 8 and 9, filter terms from the slot
   * - 6
     - NCO update, theta
   * - 7
     - Slicer and slot write, table lookup
   * - 8
     - Cosine product into ``out_i``
   * - 9
     - Sine product into ``out_q``, output

Steps 0 to 3 share one pair of step circuits in two passes, and so do steps 4 to 7, and the multiplier
serves stages 8 and 9. These shared circuits rely on symbols being at least two cycles apart. The frame
tag is held in two banks that alternate with each first symbol, so two frames must be at least five data
symbols apart. Real frames hold 3,240 or more.

Fixed-width multiplier
----------------------

``booth_mult`` multiplies two ``WIDTH``-bit two's-complement numbers (``WIDTH`` even, 8 to 12) and returns a
``WIDTH``-bit product. It is a radix-4 Booth multiplier whose partial-product array keeps only the columns
near the result, with a bias that makes up for the dropped columns, following the reference paper on
low-error fixed-width Booth multipliers (sections 2 and 3). It is purely combinational. The model
``model.booth.booth_mult(a, b, width)`` gives the same result bit for bit.

With both inputs read as fractions (value / 2\ :sup:`WIDTH-1`), the output is their product in the same
format, rounded: it approximates floor((a b + 2\ :sup:`WIDTH-2`) / 2\ :sup:`WIDTH-1`). A product that is an
exact multiple of the output LSB is exact. The pair a = b = -2\ :sup:`WIDTH-1` gives -2\ :sup:`WIDTH-1`
instead of +2\ :sup:`WIDTH-1`. Every other pair is within one LSB of the rounded product.

Digit k of ``b`` is recoded from bits 2k + 1, 2k and 2k - 1 into -2 to +2. Row k holds the selected
multiple of ``a`` in ``WIDTH`` + 1 bits from column 2k, inverted for a negative digit with a one added at
column 2k. Sign extension uses the sign-generate scheme, with one constant for all rows. The adder keeps
the ``WIDTH`` + 2 most significant of the 2 ``WIDTH`` - 1 significant columns (columns ``WIDTH`` - 3 to
2 ``WIDTH`` - 2), and the output is its upper ``WIDTH`` bits. The constant added at column ``WIDTH`` - 3 is

   bias = 2 + floor(Z / 2)

where Z is the number of nonzero digits among rows 0 to ``WIDTH``/2 - 2. The 2 is half an output LSB. The
reference's own rule for choosing the bias could not be read from the copy used, so this rule was derived
for this design from the expected value of the dropped bits.

.. list-table::
   :header-rows: 1

   * - WIDTH
     - Pairs
     - Mean error
     - Mean absolute
     - Maximum
     - Truncation mean
   * - 8
     - all
     - +0.039
     - 0.105
     - 1
     - -0.668
   * - 10
     - all
     - +0.062
     - 0.117
     - 1
     - -0.754
   * - 12
     - 3,000,000 random
     - +0.059
     - 0.125
     - 1
     - -0.845

Errors are in output LSBs against the rounded product. The unit test runs ``WIDTH`` 8 exhaustively and 10
and 12 on 200,000 random pairs and the range corners, and fails above a mean error of 0.1 LSB or a maximum
of 1 LSB. Synthesized alone at the slow corner, ``WIDTH`` 10 is 344 cells with a period estimate of 3.4 ns
(an estimate before placement), so a product and one adder fit in one cycle.

Carrier lock indicator
----------------------

``carrier_lock`` tells software whether the carrier loop follows the signal. SYNC_LOCKED only says
that headers are found, and a loop that cannot follow a frequency offset still gets headers. The unit
was added in release 1.2 by a functional ECO on the routed block. It watches the slicer of
``carrier_loop`` and changes nothing on the data path.

Measure
~~~~~~~

For every data symbol that the slicer writes into an error slot, the unit takes the slicer remainder r
(`Slicer and loop filter`_) before the loop scales it by 4096 / N. r is N times the angle from the
symbol to its nearest point, 16384 to a turn, so r / 16384 is the phase error as a fraction of the
decision sector 2 pi / N, whatever the ring. The symbol's figure is

   m = min(\|r\| >> 1, 4095)

in units of 1/8192 of the sector. Over a window of 2\ :sup:`WINDOW + 6` data symbols the unit sums m in
25 bits and takes the mean as the sum shifted right by WINDOW + 6. That mean is LOCK_METRIC. Header,
pilot and dummy-frame symbols never reach the slicer, so they are not counted.

A loop that cannot follow spreads r evenly over the sector, so m is spread evenly over 0 to 4096 and the
mean is 2,048 for every constellation. The normalization to the sector gives that one unlocked level. The
phase error after the 4096 / N scaling has none: unlocked, its mean is about 22.5 degrees for QPSK and
8.4 degrees for 32APSK, so a threshold set for QPSK would read unlocked 32APSK as locked, and MODCOD
changing every frame would toggle the bit.

The reference model measured the window means below over frames without pilots, with windows of 1,024
symbols (64 where marked). The nominal channel is the testbench's ``MILD`` channel (Es/N0 30 dB, offset
2 x 10\ :sup:`-5` of the symbol rate). At the reset gains the loop follows an offset of 0.01 of the
symbol rate on QPSK, beyond the header decoder's limit of 0.002 (`Header decode`_), so no offset that
still gives headers makes QPSK unlocked. The unlocked rows therefore take ``MILD`` with an offset of
0.002 and the loop gains at their least (LOOP_CONFIG KP 15, KI 15), where every header is still found and
the loop cannot follow.

.. list-table::
   :header-rows: 1
   :widths: 40 20 14 26

   * - Channel and loop
     - Modulation
     - Mean of m
     - Window means
   * - Nominal, reset gains
     - QPSK
     - 109
     - 104 to 116
   * -
     - 8PSK
     - 221
     - 209 to 231
   * -
     - 16APSK
     - 294 to 313
     - 276 to 333
   * -
     - 32APSK
     - 406 to 433
     - 404 to 449
   * - Offset 0.002, KP 15, KI 15
     - QPSK
     - 2,064
     - 2,022 to 2,119
   * -
     - 32APSK
     - 2,064
     - 1,997 to 2,098
   * -
     - QPSK and 32APSK alternating
     - 2,059
     - 1,975 to 2,122; 1,084 (64)
   * - Offset 0.002, reset gains
     - 32APSK
     - 872
     - 425 to 1,387

THRESHOLD's reset value 1,024 lies 575 above the worst locked window (449, 32APSK) and 951 below the
lowest unlocked window of 1,024 symbols (1,975). The spread of unlocked windows is larger than
independent symbols would give (1,182 / sqrt(1,024) = 37), because a loop that does not follow drifts
steadily across the sector: over 1,024 symbols the standard deviation of the window means was 22 to 38,
and over 64 symbols 158 to 583, with windows down to 1,073. The reset value thus keeps more than 20
measured spreads from the unlocked mean at the reset window of 1,024 symbols. Windows of fewer than 1,024
symbols (WINDOW below 4) are for tests, not for lock detection.

The last row shows a loop that slips: 32APSK at the edge of its pull-in range reads between the locked
and the unlocked figures and can toggle the bit.

The measure comes from decisions, so noise raises it. On the nominal channel with only the Es/N0
lowered, the model measured these means with the loop locked:

.. list-table::
   :header-rows: 1

   * - Modulation
     - Es/N0 (dB) and mean of m
   * - QPSK
     - 3: 2,036, 6: 1,618, 9: 1,155
   * - 8PSK
     - 8: 2,051, 11: 1,718
   * - 16APSK
     - 11: 2,045, 14: 1,908
   * - 32APSK
     - 14: 2,060, 17: 1,955, 20: 1,279

At the reset THRESHOLD the indicator therefore reads lock only where the locked mean falls below 1,024:
QPSK needs more than 9 dB and 32APSK more than 20 dB, well above their working Es/N0. Below that, software must set THRESHOLD for the
link, and near each modulation's lowest code rate the locked and unlocked means cannot be told apart.

Windows and hysteresis
~~~~~~~~~~~~~~~~~~~~~~

A window starts at a frame's first data symbol after a clear, and then every window starts with the
symbol after the last one of the window before, so windows run across frame boundaries. Each window
takes THRESHOLD and WINDOW from LOCK_CONFIG at its first symbol. At its last symbol the unit writes the
mean into LOCK_METRIC and compares it with THRESHOLD:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Window mean
     - Effect
   * - At or below THRESHOLD
     - CARRIER_LOCKED rises after the second such window in a row
   * - Above THRESHOLD
     - CARRIER_LOCKED falls after the second such window in a row

One window against the bit is remembered, and a window that agrees with the bit forgets it.

Clearing
~~~~~~~~

The unit is cleared while SYNC_LOCKED is 0 in ``clk_core``, in the cycle of an abort marker at the
loop's entry, and by ``rst_core_n``. A clear makes CARRIER_LOCKED 0, forgets the remembered window,
empties the window, sets LOCK_METRIC to 4,095 and makes the unit wait for the first data symbol of a
frame that arrives while SYNC_LOCKED is 1. A clear wins over a window that ends in the same cycle, which
is then discarded. Every input abort (a dropped input
symbol, an input restart from ``rst_adc_n`` or a ``clk_adc`` stop, and QUIESCE) makes SYNC_LOCKED fall
as it starts, and so do a reserved MODCOD and a missing header, so each of these clears the unit at
once. The symbols of the frame in flight that reach the slicer after the clear are not counted. A cut
at the full output FIFO and ``rst_fec_n`` leave the frame synchronizer and the loop alone, and the unit
as well.

CARRIER_LOCKED and LOCK_METRIC are read by ``clk_cfg``, so they take the copy of ``rst_core_n`` that
asserts on a ``clk_core`` edge, as the SYNC_LOCKED flag of STATUS does. Both flags register the frame
synchronizer's lock on the same edge, so CARRIER_LOCKED is never 1 while SYNC_LOCKED reads 0. The window, its sum and count, the sampled settings and
the remembered window take the core reset. LOCK_CONFIG is a setting in ``clk_cfg`` and takes the copy of
``rst_cfg_n`` that the other settings take.

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step for data symbol n
   * - T + 1
     - The slicer writes r into the slot of symbol n (`Loop delay and frames`_)
   * - T + 2
     - Register m, the frame's first flag and the clear
   * - T + 3
     - Add m to the sum and count the symbol; at the window's last symbol, write LOCK_METRIC and
       CARRIER_LOCKED

The window's last symbol leaves the loop at T + 4, so both registers hold the window's result before
its word enters the output FIFO.

Signal-to-noise estimate (release 2.2)
--------------------------------------

The estimate gives software the Es/N0 of the equalized symbols. Software needs it for the installer's
signal-quality display, for the return-channel report of an ACM link, and to set the lock measure's
THRESHOLD for its link, since noise raises that measure (`Carrier lock indicator`_). The block already
correlates every PLHEADER with its known symbols for the phase estimate, and the estimate is made from
the same symbols. Software reads it in SNR_SIGNAL and SNR_NOISE and sets its window in SNR_CONFIG
(interface specification, section Signal-to-noise estimate).

Release 2.2 adds the estimate to release 2.1's routed block by a functional ECO, as release 1.2 added
the lock indicator to release 1.1's, and is signed off as its own configuration, ``demod_snr``, under
release 2.1's limits. The estimate leaves the data path alone: every output bit of the stream and of every
register except ID is that of release 2.1 with the same frame synchronizer (release 2.3 and the 150 MHz
grade and derivative of releases 3.2 and 4.1 all send the fill after a dummy header), and the testbench
holds the stream to the reference model bit for bit. The 150 MHz grade and the derivative have no
estimate. The
reference model gives every sum and register value of this section bit for bit
(``model.snr_estimate``).

Symbols counted
~~~~~~~~~~~~~~~

The estimate takes the header symbols in ``pilot_phase``'s input stage (``s1_i`` and ``s1_q`` with the
kind header), after the descrambling multiply, so it sees the same signed 8-bit values as the phase
estimator. Every header that the frame synchronizer sends on is counted, the header of a dummy frame
included. A header with a reserved MODCOD, or one that is missed, never reaches ``pilot_phase``, and a
dummy frame's payload is dropped before it.

Only header symbols are counted. Their reference is scrambled pi/2-BPSK, so intersymbol interference
from the channel and the equalizer adds up in changing directions over a header and reads mostly as
noise, as it is for the decoder. It does not average out completely. At a fixed MODCOD every header
carries the same symbols, so the same share of the interference reads as signal, or as extra noise, in
every header of the window, by an amount that depends on the header's bits, the channel and the taps.
The accuracy run shows its size at one point with a fixed MODCOD on the echo channel
(`Accuracy of the estimate`_). Every symbol of a pilot block has the same reference, so the same
interference adds coherently to a pilot block's correlation and reads as signal, by an amount that
depends on the channel and the taps. Pilot blocks are therefore never counted.

The header index j follows the phase estimator's rule. A header symbol with the first flag opens a
header at j = 0, and each further header symbol takes the previous j plus one. The header is complete
when its symbol j = 89 is taken. It is dropped with its partial sums by an abort (``s1_abort``, the
estimator's ``clear``) or by ``rst_core_n`` before that. A header symbol without the first flag while no
header is open is ignored. A header symbol with the first flag while a header is open drops the open
one and starts a new one at j = 0. An abort in the same ``s1`` cycle as a header symbol wins. It drops
the open header, and the symbol is not taken, even with the first flag.

Each symbol gives the phase estimator's correlation term (tr, ti), 10 bits signed, and its energy
e = i\ :sup:`2` + q\ :sup:`2`, unsigned and at most 32,768.

.. list-table::
   :header-rows: 1

   * - Header index
     - tr
     - ti
   * - j even
     - i + q
     - q - i
   * - j odd
     - q - i
     - -(i + q)

Both parts are negated when the symbol's header bit is 1. The term is the symbol turned by an odd
multiple of 45 degrees and scaled by sqrt(2), so tr\ :sup:`2` + ti\ :sup:`2` = 2e exactly.

Sub-blocks
~~~~~~~~~~

The derotator lies downstream of ``pilot_phase``, so a carrier offset turns the symbols within a header,
and a long correlation loses the part of the signal that the turn spreads out. At an offset of f cycles
per symbol, a block of n symbols keeps the fraction

   K = (sin(pi f n) / (n sin(pi f)))\ :sup:`2`

of the signal power in its correlation. The unbiased estimate below then reads \|a\|\ :sup:`2` (nK - 1) /
(n - 1) as signal and adds \|a\|\ :sup:`2` n (1 - K) / (n - 1) to the noise, where \|a\|\ :sup:`2` is the
signal power. At 0.002 of the symbol rate, the header decoder's limit (`Header decode`_), one sum over
the 90 symbols keeps K = 0.898, and a link of 15 dB reads 8.2 dB. The header is therefore taken in ten
sub-blocks of 9 symbols, sub-block k holding j = 9k to 9k + 8. A sub-block keeps K = 0.9989 at the same
offset, and the 15 dB link reads 14.83 dB (-0.17 dB). Nine symbols divide the header evenly, and shorter
sub-blocks would cut the bias further but widen the spread of the estimate at low Es/N0.

For each sub-block k the unit forms the sums over its nine symbols

   Cr = sum of tr,   Ci = sum of ti,   E = sum of e.

Signal and noise terms
~~~~~~~~~~~~~~~~~~~~~~

Take each term as t = a + w, the signal a and a noise w of variance sigma\ :sup:`2`, both in the units
of the terms, which are twice the symbols' (i\ :sup:`2` + q\ :sup:`2`) units. Over a block of n terms
the correlation C' = sum of t and the energy E' = sum of \|t\|\ :sup:`2` have the expected values

   E[\|C'\|\ :sup:`2`] = n\ :sup:`2` \|a\|\ :sup:`2` + n sigma\ :sup:`2`

   E[E'] = n (\|a\|\ :sup:`2` + sigma\ :sup:`2`),

so (\|C'\|\ :sup:`2` - E') / (n (n - 1)) estimates \|a\|\ :sup:`2` without bias at any Es/N0. The plain
\|C'\|\ :sup:`2` / n\ :sup:`2` carries sigma\ :sup:`2` / n of the noise as signal, 11% (0.46 dB) at
0 dB with n = 9. With n = 9 and E' = 2E the unit keeps the two integer terms

   S\ :sub:`k` = Cr\ :sup:`2` + Ci\ :sup:`2` - 2E

   N\ :sub:`k` = 18E - (Cr\ :sup:`2` + Ci\ :sup:`2`)

S\ :sub:`k` / 72 estimates 2 \|a\|\ :sup:`2`, and E' / 9 - S\ :sub:`k` / 72 = N\ :sub:`k` / 72
estimates 2 sigma\ :sup:`2`, both per symbol. By the Cauchy-Schwarz inequality \|sum of t\|\ :sup:`2`
<= 9 x sum of \|t\|\ :sup:`2` = 18E, so N\ :sub:`k` is never negative, and it is 0 exactly when the nine
terms are equal. A single S\ :sub:`k` can be negative at low Es/N0, and so can SIGNAL when the
signal lies far below the noise. The two terms add up to S\ :sub:`k` + N\ :sub:`k` = 16E.

A complete header gives

   S\ :sub:`h` = sum of S\ :sub:`k`,   N\ :sub:`h` = sum of N\ :sub:`k`, over k = 0 to 9,

and its mean signal and noise energy per symbol, in (i\ :sup:`2` + q\ :sup:`2`) units, are
S\ :sub:`h` / 1,440 and N\ :sub:`h` / 1,440 (ten sub-blocks of 72, and the factor 2 of the term units).

The last sub-block's squares and their additions into S\ :sub:`h` and N\ :sub:`h` take the three
``clk_core`` cycles after symbol 89 is taken at ``s1``. In the fourth cycle a done pulse of one cycle
hands the header's sums to the window unit. This cycle, L = 4 ``clk_core`` cycles after symbol 89 is at
``s1`` and 5 after it enters ``pilot_phase``, is the header's arrival at the window, and every clear,
WINDOW sample and window end below is placed against it. A header whose symbol 89 has been taken always
arrives, whatever abort follows, because an abort clears neither the products nor their clock
(`ECO plan of release 2.2`_). Only ``rst_core_n`` stops them.

Widths
~~~~~~

The widths hold the largest values, which full-scale symbols give: i = q = -128 makes e = 32,768 and a
term of magnitude 256. The bounds follow from \|sum of t\| <= sum of \|t\| and from the Cauchy-Schwarz
inequality above.

.. list-table::
   :header-rows: 1
   :widths: 24 16 30 30

   * - Value
     - Width
     - Range
     - Bound
   * - tr, ti
     - 10, signed
     - -256 to 256
     - \|i\| + \|q\|
   * - e
     - 16, unsigned
     - 0 to 32,768
     - 2 x 128\ :sup:`2`
   * - Cr, Ci
     - 13, signed
     - -2,304 to 2,304
     - 9 x 256
   * - Cr\ :sup:`2` + Ci\ :sup:`2`
     - 23, unsigned
     - 0 to 5,308,416
     - 81 x 65,536
   * - E
     - 19, unsigned
     - 0 to 294,912
     - 9 x 32,768
   * - S\ :sub:`k`
     - 24, signed
     - -589,824 to 4,718,592
     - -2E to 16E at the largest E
   * - N\ :sub:`k`
     - 23, unsigned
     - 0 to 5,308,416
     - 18E
   * - S\ :sub:`h`
     - 27, signed
     - -5,898,240 to 47,185,920
     - 10 S\ :sub:`k`
   * - N\ :sub:`h`
     - 26, unsigned
     - 0 to 53,084,160
     - 10 N\ :sub:`k`
   * - Window count
     - 16, unsigned
     - 0 to 32,767
     - count + 1 reaches 2\ :sup:`15` in the compare
   * - Window sum SIG
     - 42, signed
     - -193,273,528,320 to 1,546,188,226,560
     - 2\ :sup:`15` S\ :sub:`h`
   * - Window sum NOI
     - 41, unsigned
     - 0 to 1,739,461,754,880
     - 2\ :sup:`15` N\ :sub:`h`
   * - SIGNAL
     - 24, signed
     - -184,320 to 1,474,560
     - mean of S\ :sub:`h`, over 32
   * - NOISE
     - 24, unsigned
     - 0 to 1,658,880
     - mean of N\ :sub:`h`, over 32
   * - SEQ
     - 8, unsigned
     - 0 to 255
     - wraps

Estimate window
~~~~~~~~~~~~~~~

The estimate is the mean over a window of 2\ :sup:`WINDOW` complete headers, with WINDOW from
SNR_CONFIG[3:0]. Every value from 0 to 15 is valid (1 to 32,768 headers), and the reset value 6 gives 64
headers. A frame holds 3,330 to 33,282 symbols, from a short 32APSK frame or a dummy frame to a normal
QPSK frame with pilots, so at 45 Msym/s the reset window lasts 4.7 ms of the shortest frames and 47 ms
of the longest. A window runs from header to header across frames and MODCODs.

The window state lies in ``clk_core``: the count of headers (16 bits), the sums SIG (42 bits, signed)
and NOI (41 bits, unsigned), and the window's own w (4 bits). The following steps all take place in the
one ``clk_core`` cycle of a header's arrival:

1. If the count is 0, w takes the value of WINDOW that ``clk_core`` sees in that cycle.
2. SIG takes SIG + S\ :sub:`h` and NOI takes NOI + N\ :sub:`h`.
3. Count + 1 is compared with 2\ :sup:`w`, where w is the value taken in step 1 when the count is 0,
   so WINDOW 0 ends its window at its first header. If count + 1 is smaller, the count takes count + 1.
   If it is equal, the window ends and the count returns to 0.

The window is published in the cycle after its last header's arrival. SIGNAL takes SIG >>> (w + 5), an
arithmetic shift that rounds toward minus infinity, NOISE takes NOI >> (w + 5), SEQ rises by one modulo
256, and SIG and NOI return to 0. Header arrivals lie at least 180 cycles apart (90 symbols, at most one
every second cycle), so no header arrives in a cycle of publication.

A change of WINDOW thus takes effect at the first header to arrive in the next window, and the window
in progress keeps the w that it took.

SIGNAL and NOISE are the register fields (SNR_SIGNAL[23:0], two's complement, and SNR_NOISE[23:0]), and
SEQ stands in bits 31 to 24 of both. Both fields change on the same ``clk_core`` edge, so a pair read
with equal SEQ fields belongs to one window.

Because SIG / 2\ :sup:`w + 5` = 45 x SIG / (1,440 x 2\ :sup:`w`), SIGNAL is 45 times the window's mean
signal energy per symbol in (i\ :sup:`2` + q\ :sup:`2`) units of the equalized symbols (8 bits, radius
1.0 = 64), and NOISE is 45 times the mean noise energy. The factor 45 keeps both within 24 bits with only
the rounding of the shift. It cancels in the ratio, so software forms

   Es/N0 (dB) = 10 log10(SIGNAL / NOISE)

once it has checked the SEQ fields and the corner cases that the interface specification gives (SIGNAL
at or below 0, NOISE 0). Since S\ :sub:`k` + N\ :sub:`k` = 16E, SIGNAL + NOISE is 45 times the mean
energy of the header symbols, less up to 2 for the two roundings. A clean signal at the equalizer's
nominal radius of 64 reads a SIGNAL near 45 x 4,096 = 184,320.

Clears, resets and aborts
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Event
     - Effect on the estimate
   * - Abort (a gap word, an input restart or a rising QUIESCE)
     - Drops the open header and its partial sums. The window and the registers keep their values. An
       abort inside a pilot block or a data segment changes nothing.
   * - COUNTER_CLEAR[7] written with 1
     - SIGNAL and NOISE take 0, SEQ rises by one, and the window restarts empty, so the next header to
       arrive opens a new window and takes WINDOW. A header open at the clear is not dropped. It counts
       in the new window if it arrives after the clear takes effect.
   * - ``rst_core_n``
     - Every flop of the estimate in ``clk_core`` takes 0. The open header and the products still
       running are dropped, the window is empty, and SIGNAL, NOISE and SEQ read 0. A clear written while
       the reset is held is carried out when it ends, so both registers then read 0x0100_0000.
   * - ``rst_cfg_n`` alone
     - WINDOW returns to 6, which takes effect at the first header of the next window. The window and
       the registers keep their values. A clear is lost only as described below.
   * - WINDOW written
     - Taken at the first header to arrive in the next window.
   * - QUIESCE
     - No effect of its own beyond its abort. While no header arrives, the window does not advance and
       the registers keep their values, also while ``clk_core`` is stopped.
   * - A cut at the full output FIFO, ``rst_fec_n``, a fall of SYNC_LOCKED
     - None. Headers that the frame synchronizer does not send on are not counted.

The clear is the eighth clear request of ``csr``, handled as request 6 of LOCK_LOST is (`Release 2.1`_):
a level held in ``clk_cfg`` until ``clk_core`` acknowledges it. The request rises when the write
executes, and the core carries out the clear on its next edge, where the acknowledge rises, so the
request gives one clear. COUNTER_CLEAR still reads 0. A write of COUNTER_CLEAR[7] while the request or
its acknowledge is still high re-arms the request once, so one more clear follows when the handshake
closes, however many such writes were made.

A clear has the following outcomes, by the ``clk_core`` cycle in which it takes effect against a
header's arrival:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Cycle of the clear
     - Outcome
   * - Before the header's arrival
     - The header counts in the new window.
   * - The header's arrival
     - The clear wins. The header counts in neither window. If it was the last header of its window,
       that window is never published, and SEQ rises by one only.
   * - The publication of the window that the header ended
     - The clear wins. The window's result is discarded, SIGNAL and NOISE read 0 and SEQ rises by one
       only.
   * - After the header's arrival, and after the publication if the header ended its window
     - The header counts in the old window, which the clear empties. If the header ended it, the window
       is published first, and SEQ rises by two in all.

The model has no cycles. It takes each clear and each WINDOW write between two headers of its input,
and each header counts in the window that is open at its arrival. The testbench makes every clear and
WINDOW write far enough from the headers' arrivals that its order against them is certain, so the model
places it exactly, and it checks every read of SNR_SIGNAL and SNR_NOISE by SEQ against the model's
windows. A step that moves a clear across a header's arrival accepts only the outcomes of the table
above.

With ``clk_core`` running, ``rst_cfg_n`` never loses a clear whose write has executed, because the core
carries it out on its next edge, before the crossing copy of ``rst_cfg_n`` asserts on the second or
third ``clk_cfg`` edge and drops the request. The clear is lost only when ``clk_core`` is stopped, or the
core is in reset, from the write until ``rst_cfg_n`` drops the request. A second clear that waits for
the first handshake to close is lost with it.

SIGNAL, NOISE and SEQ are read by ``clk_cfg``, so they take the core's crossing reset copy
(``u_core_crossing_reset``), as LOCK_METRIC does. The copy is synchronized without an asynchronous clear
and asserts only on ``clk_core`` edges. ``rst_core_n`` while ``clk_core`` is stopped empties the window
at once but leaves SIGNAL, NOISE and SEQ as they were until ``clk_core`` runs, and for good if the reset
has ended by then. The header index, the sums and the window state take the core reset. The clear's
acknowledge takes the crossing copy, as LOCK_LOST's does, so a clear written while ``rst_core_n`` is
held waits until the reset ends. WINDOW is a setting in ``clk_cfg`` and takes the crossing copy of
``rst_cfg_n``, as LOCK_CONFIG does.

NOISE is NOI >> (w + 5), so it reads 0 whenever the window's mean N\ :sub:`h` is below 32, that is when
the mean noise energy per symbol is below 1/45 of a unit. At the nominal radius of 64 that is an Es/N0
above 52.7 dB (10 log10(184,320)). NOISE is 0 in every window when the nine terms of every sub-block are
equal, that is when each header symbol is the same complex multiple of its transmitted symbol, as a
header received without noise or carrier offset gives. Nine equal symbols do not give 0, because the
reference turns by 90 degrees from one symbol to the next: nine symbols (64, 64) with header bits 0 give
Cr = 640, Ci = -512, E = 73,728 and N\ :sub:`k` = 655,360.

Accuracy of the estimate
~~~~~~~~~~~~~~~~~~~~~~~~

The estimate must lie within 0.5 dB of the Es/N0 of the equalized symbols from 0 to 15 dB at the reset
window, for QPSK, 8PSK, 16APSK and 32APSK, with and without pilots, at carrier offsets up to 0.002 of the
symbol rate. The criterion applies to the mean error over N windows at each point (modulation, pilots,
carrier offset and Es/N0). The accuracy run states N and gives, beside each mean, the standard
deviation of the N windows' errors and the worst window. A single window is not held to 0.5 dB, since
its error includes the spread, which is largest at 0 dB. The run also states the level of the symbols
(the equalizer's nominal radius of 64) and, at 0 dB, the share of components that clip at -128 or 127,
which moves the error there. Besides its points with mixed MODCODs, the run takes one point with a fixed
MODCOD on the echo channel, where every header carries the same symbols (`Symbols counted`_).

The reference is the Es/N0 that the model measures from the equalized data symbols against
the transmitted ones. The equalizer's gradient noise is part of the noise at every Es/N0, so the
estimate is held to the equalized symbols, not to the channel, and the equalizer's own loss against the
channel's Es/N0 is measured by MU and modulation and given apart.

The accuracy run (``make snr-accuracy``, 284 runs of the model with seed 1, 26.7 minutes on four
processes) feeds the echo channel (``MILD``) with its carrier offset, short frames of one MODCOD (4, 13, 19
or 25), six headers to settle, a clear and one window of 64 headers at WINDOW 6. The reference is the
Es/N0 of the same window's data symbols, with the known offset removed and one complex gain fitted for
each slot of 90 symbols. On synthetic symbols this reference reads 0.00, 10.00 and 19.97 dB.

Each point of the tables below is one window from one seed (N = 1). Only the 0 dB points of the spread
table have six windows, each from a run with its own seed. The run therefore gives no standard deviation
or worst window for the points from 2.5 to 15 dB, and the criterion on the mean over N windows is applied
there to a single window.

From 2.5 to 15 dB the error lies within 0.45 dB at every point where the equalizer converges. Of the 112
points from 0 to 15 dB, 11 miss 0.5 dB, and the tables mark them. This is a missed target, and the target
is not relaxed (test plan, section Open items):

* Eight misses are at 0 dB, from +0.57 to +8.27 dB. At 0 dB the frame synchronizer finds only 48% to
  55% of the headers, and the headers it finds carry less noise than the others, so the estimate reads
  high. Where the equalizer holds (QPSK without pilots), the mean over six windows is +0.36 dB at offset 0
  and +0.45 dB at 0.002, with a standard deviation of the error of 0.24 and 0.10 dB. In the other cells the
  equalized Es/N0 itself wanders by 1.6 to 9 dB between windows.
* Three misses are points where the equalizer diverged: 32APSK with pilots at offset 0 and 2.5 dB
  (-8.54 dB, equalized Es/N0 -13.47 dB), 16APSK without pilots at 0.002 and 2.5 dB (+1.90 dB, equalized
  -15.70 dB) and 32APSK without pilots at 0.002 and 5 dB (-1.30 dB, equalized -9.45 dB).

At 0 dB the symbols' rms is about 49 against the full scale of 127, and 0.00% of the components clip.
Every point uses one MODCOD, so every header of a window carries the same symbols, and the fixed share of
the interference (`Symbols counted`_) is part of each point's error. The run has no point with mixed
MODCODs, and that share is not measured apart.

Above 15 dB the estimate follows the equalized symbols at offset 0 within 0.1 dB up to a channel Es/N0
of 30 dB (28.8 dB equalized), and at 40 dB it reads 0.43 to 0.58 dB high. At an offset of 0.002 the
carrier turns by 6.5 degrees across a sub-block of 9 symbols and puts 1/843 of the signal into the noise
term, so the estimate cannot read above about 29.3 dB. It reads 0.33 to 0.50 dB low at 20 dB, 1.07 to
1.20 dB low at 25 dB and 2.7 dB low at 30 dB, and 28.2 dB at 40 dB.

.. include:: snr_accuracy.inc

The same run measures the equalizer's loss, the channel's Es/N0 less that of the equalized symbols,
without pilots at offset 0 over 32 short frames after six. At the reset MU of 6 the loss at 0 dB is
0.65 dB for QPSK and 0.70 dB for 8PSK, while 32APSK loses 4.61 dB and 16APSK, whose equalizer diverged,
13.38 dB. At 10 dB it is 0.32 to 0.53 dB, except 2.58 dB for 32APSK, and at 20 dB 0.39 to 0.49 dB. MU 7
loses 0.20 to 0.45 dB at 0 dB, and MU 5 diverges at 0 dB. With the taps frozen the loss is about 0 at 0 dB
and 2.35 dB at 20 dB.

.. include:: snr_equalizer_loss.inc

ECO plan of release 2.2
~~~~~~~~~~~~~~~~~~~~~~~

The ECO follows release 1.2's method on release 2.1's final database. The patched RTL is synthesized and
compared cone by cone with release 2.1's synthesized netlist. Only the changed cones are copied into the
routed database, and the new cells are placed in free sites next to their logic, found by query. The
changed nets are routed again incrementally, and the last violations are repaired by the scripted ECO
stage. Release 2.1's spares and its metal change stay as they are. The sign-off configuration's
``[frozen]`` table starts from release 2.1's routed DEF and keeps its ports, pin positions, pin order,
outline and macros, and the ECO reports the counts of copied, swept, moved and resized cells and of
rerouted nets. Release 2.3 runs the same ECO from release 2.1's database on RTL that also holds the frame
synchronizer's fill, whose cones (the fill count, the symbol kind and read enable of the frame
synchronizer's output, the equalizer's first line valid and the quiesce idle) are copied with the
estimate's.

.. list-table::
   :header-rows: 1
   :widths: 26 22 52

   * - Part
     - Where
     - Clock and reset
   * - Header index, sub-block sums and products, header sums (``u_pilot_phase.u_snr_subblock``)
     - In ``pilot_phase`` beside its estimator, northeast
     - The estimator's gated clock, core reset
   * - Window sums and count, w, SEQ and the snapshot of SIGNAL and NOISE (``u_snr_window``)
     - A new unit beside ``pilot_phase``
     - ``clk_core`` behind a gate of its own, core reset, and the crossing copy for the snapshot
   * - SNR_CONFIG, clear request 7 and its re-arm, read and write decode
     - ``csr``, southwest, at the AXI4-Lite pins
     - ``clk_cfg``, crossing copy of ``rst_cfg_n``
   * - Acknowledge of clear request 7
     - Beside the acknowledges of the core counters
     - ``clk_core``, crossing copy of ``rst_core_n``

The sub-block logic works beside the phase estimator on the same symbols, so it shares the estimator's
clock. That gate closes about 31 cycles after a block's last symbol, once the CORDIC's 14 iterations of
two cycles are done, and header symbols reach ``pilot_phase`` at most every second cycle and can arrive
with gaps (`Data path`_). The products of a sub-block therefore keep the gate open through a busy
flag of their own in its enable. The two squares are taken in the two cycles after the sub-block's last
symbol and added in the cycle after each. The flag is high from the first square to the last addition,
and after a header's last sub-block through its done pulse. The flag ignores aborts. Finishing the
products within the gate's open time would not be safe, because an abort clears the estimator, whose
own busy flag then drops and closes the gate, while a header whose symbol 89 has been taken must still
reach the window, L = 4 cycles after that symbol (`Signal and noise terms`_). Since release 2.0 that
enable also holds the core reset (`Clock gates`_), so the new flops behind it load their reset values
in a reset held from power-up.

Each new gate, such as the window unit's, opens while the reset of its flops is asserted, the core reset
and, for the snapshot, the crossing copy, as release 2.0's rule asks (`Clock gates and resets`_). It
hangs from a tier buffer with room, as release 2.0's gates do, and is levelled with the other branches. A
gate hung from a ``clk_core`` leaf, which release 2.1 reaches at 1.64 to 1.79 ns at the slow corner,
would clock its flops at about 2.3 to 2.4 ns, 0.67 to 0.75 ns after the earliest sink. That is past
the 0.6 ns skew limit and the 0.052 ns hold margin of release 2.1.

The window unit's gate opens in the cycle of a header's done pulse, in the cycle of a window's
publication, in the cycle of a clear, and while the core reset or the crossing copy is asserted. Its
flops change in no other cycle. The done pulse lasts one cycle, because the busy flag keeps the
estimator's gate open through it, so the pulse falls on the next edge.

Each new flop takes its reset from a leaf of its tree at that tree's depth, the snapshot flops from
the core's crossing copy, since ``clk_cfg`` reads them as it reads every register across that boundary.
The flops join the ``clk_core`` chains near them and the ``clk_cfg`` flops chain 5, as release 1.2's did
(`Scan`_).

Three synchronous paths cross the die, about 2 mm between ``csr`` in the southwest corner and the
window unit in the northeast, within one ``clk_core`` period:

* the snapshot (SIGNAL, NOISE and SEQ) from ``clk_core`` into ``clk_cfg``, as LOCK_METRIC's does,
* clear request 7 from ``clk_cfg`` into the window gate's enable and the window's flops,
* WINDOW from ``clk_cfg`` into the window's size register and the count's compare.

The gate's enable is checked at the gate, which stands ahead of its sinks in the tree, so the clear's
path has less than the full period.

The definition fixes about 270 flops of state. The squares, the products and their pipeline come on top
of these, about 360 flops in all with 1,600 to 3,000 cells, far under the ceiling of 62,000 cells.

.. list-table::
   :header-rows: 1

   * - State
     - Flops
   * - Header index and open flag
     - 8
   * - Sub-block sums Cr, Ci and E
     - 45
   * - Header sums S\ :sub:`h` and N\ :sub:`h`
     - 53
   * - Window count, SIG, NOI and w
     - 103
   * - Snapshot SIGNAL, NOISE and SEQ
     - 56
   * - WINDOW, clear request and re-arm, acknowledge
     - 7
   * - Total
     - 272

The ECO copies more than the change, as release 1.2's did (`Size of the lock ECO`_), because each
changed read-data bit of ``csr`` brings its whole read multiplexer. SNR_SIGNAL and SNR_NOISE use all 32
bits, so the whole multiplexer is copied and the old one swept.

``make snr-unit-size`` synthesizes each changed unit alone before and after the change, and the flat
block, in the same way as for the lock ECO:

.. include:: unit_size_snr.inc

The flat block gains 3,326 cells and 303 registers, 41,877 cells in all against the ceiling of 62,000.
That is more than the plan's estimate of 1,600 to 3,000 cells, 326 cells above its upper end, while the
303 registers stay under the plan's 360 flops. ``pilot_phase`` takes 1,874 cells for the header index, the
sub-block sums and the products, and the window unit 1,296. ``csr`` grows by only 84 cells when
synthesized alone.

The cone comparison (``make snr-compare``) finds 4,754 register endpoints whose structure differs
between the two synthesized netlists. 4,685 of them keep their function, and 69 change:

.. list-table:: Registers of the change, from the cone comparison and the patch
   :header-rows: 1

   * - Registers
     - Count
   * - Changed: read data of ``csr`` (``read_entry``)
     - 66
   * - Changed: write side of ``csr`` (``write_entry``)
     - 2
   * - Changed: enable of the estimator's gate (``u_pilot_phase.u_estimator_gate``)
     - 1
   * - New flops behind the estimator's gate (``u_snr_subblock``)
     - 136
   * - New flops behind the window unit's new gate (``u_snr_window``)
     - 160
   * - New flops in ``clk_cfg`` (``u_csr`` settings gate and ports)
     - 6
   * - New flop in ``clk_core`` (acknowledge of clear request 7)
     - 1
   * - New clock gate
     - 1

The cones of these registers hold 3,534 gates, which the patch (``make snr-patch``) copies into the
routed database, with 648 leaves in that database, 3 of them reset nets that the new logic reads. The
patch reconnects the 69 changed endpoints and sweeps 426 cells that no longer drive anything, among them
the old read multiplexer and 2 used spare multiplexers of release 2.1.

The placement stage (``make snr-place``) places the 3,838 new cells by a global placement of the new cells
alone, with every cell of release 2.1 fixed, and then legalizes them. They land 429.1 um on average and
857.6 um at most from the centre of their connections, which the stage takes as the mean of the old pins
they join and of their new neighbours' centres, and the legalizer moves them 7.6 um on average and 98.3 um
at most from the global placer's places. The window unit stands between ``pilot_phase`` and ``csr``, its
160 flops from y = 36 to 486 um around (823, 233) um, and the sub-block logic's 136 flops lie in
``pilot_phase`` from y = 369 to 731 um. No cell of release 2.1 is moved or resized, and the 1,340 spares
and 551 ties all stay in place (frozen check, run record Release 2.2 sign-off). With the tree buffers and
the repair cells (668), the ECO adds 4,497 cells in all and removes 426, and the frozen check counts 6,378
rerouted nets. The block holds 52,903 placed cells (48,832 in release 2.1), and the router leaves no
marker.

The window unit's gate (``u_snr_window.u_window_gate``) stands at (826.3, 233.2) um and hangs from
``clk_core_tier_west_0``, 206.1 um away, through a root buffer of its own. Its tree holds 3
``sg13g2_buf_16`` and 20 ``sg13g2_buf_8`` in two levels for its 160 flops. The clock stage (``make
snr-scan``) estimates the branch at 1.958 ns against the latest ``clk_core`` branch of 2.006 ns, within
the 0.1 ns tolerance, so no levelling delay buffer is added. The other new flops, among them the 136
behind the estimator's gate, join existing clock leaves at their depth where one within reach has room,
and 20 clock buffers are added for the rest. On the sign-off's parasitics at the slow corner without
derating, the window unit's flops see 1.859 to 1.905 ns (mean 1.883 ns), the estimator's branch with its
new leaves 1.800 to 1.961 ns, and the means of the other ``clk_core`` branches lie from 1.785 to 1.910 ns.

.. list-table:: ``clk_core`` tree at the slow corner (run records Release 2.1 sign-off and Release 2.2 sign-off)
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 2.2
   * - Insertion
     - 1.641 to 1.793 ns
     - 1.649 to 1.823 ns
   * - Skew
     - 0.152 ns
     - 0.175 ns (0.085 ns fast)
   * - ``clk_cfg`` mean insertion after ``clk_core``'s
     - -0.133 ns
     - -0.133 ns

The gate reset check of release 2.2 (``make snr-checks``) finds all 55 clock gates open while the reset of
their flops is asserted, the window unit's gate among them (54 of 54 in release 2.1).

Each new flop takes a leaf of its own tree at that tree's depth: the core reset for the sub-block and
window state, ``u_core_crossing_reset`` for the snapshot and the acknowledge, and ``u_cfg_crossing_reset``
for the six ``clk_cfg`` flops. Where no leaf within reach had room, the clock stage adds a leaf at the
same depth, 31 reset buffers in all. The three reset nets that the new logic reads join their trees at the
flops' depth, as ``u_core_reset``'s one logic gate does. After the ECO ``u_core_reset`` drives 2,559 flops
in four levels, and every reset tree keeps its flops at one depth (reset tree check of ``make
snr-checks``). The release of ``u_core_reset`` reaches its last flop 1.853 ns after the latest
``clk_core`` insertion at the slow corner (1.795 ns in release 2.1), within the 2.2 ns margin (run record
Release 2.2 sign-off).

The scan stage (``make snr-scan``) shares the 297 new ``clk_core`` flops over the core chains 0 to 4,
cut by x and each to the shortest chain, and puts the 6 ``clk_cfg`` flops into chain 5:

.. list-table:: Scan chain lengths in flops
   :header-rows: 1

   * - Chain
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Release 2.1
     - 898
     - 899
     - 901
     - 899
     - 899
     - 358
     - 424
     - 399
   * - Release 2.2
     - 959
     - 959
     - 959
     - 958
     - 958
     - 364
     - 424
     - 399

The longest chain of 959 flops takes 38.36 us a load at 25 MHz (36.0 us in release 2.1). Scan shift
simulation passes 8 of 8 on release 2.2's final netlist (``make snr-checks``).

Header symbols are 0.3% to 2.7% of the stream (90 of 33,282 to 90 of 3,330 symbols), so the sub-block
logic behind the estimator's gate adds little. The larger part is the copy of ``csr``'s read
multiplexer for 32 read-data bits. Release 1.2's change, with 15 read-data bits, cost 1.1 mW. Scaled
by read-data bits, the copy costs 1.1 x 32 / 15 = 2.35 mW, and the sub-block logic comes on top, so the
change should cost somewhat more than 2.35 mW. With release 2.1's 35.27 mW at the workload that is
about 37.6 mW, against the limit of 40.5 mW. The scaling is a rough estimate, and the sign-off's figure
below replaces it.

The sign-off of release 2.2 measures 35.58 mW at the workload (run record Release 2.2 sign-off), 0.31 mW
more than release 2.1, and the new cells take 0.25 mW of it. The estimate above, 2.35 mW and more, or
about 37.6 mW in all, is far above this result, so the scaling by read-data bits from release 1.2 does not
hold for this change. The block stays 4.9 mW under the limit of 40.5 mW.

.. list-table:: Power at the workload by group, sign-off of release 2.1 and release 2.2
   :header-rows: 1

   * - Group
     - Release 2.1 (mW)
     - Release 2.2 (mW)
   * - Clock tree
     - 9.204
     - 9.27
   * - Sequential
     - 15.778
     - 15.84
   * - Combinational
     - 7.661
     - 7.84
   * - Macro
     - 2.631
     - 2.63
   * - Total, with leakage
     - 35.274
     - 35.58

The IR drop stays at 0.053% (0.638 mV).

Setup (+0.772 ns) and hold (+0.052 ns) of release 2.1 must not fall below 0. The new ``clk_core`` logic is
short, and the three paths across the die, given above, are the long ones.

The sign-off of release 2.2 (run record Release 2.2 sign-off) gives setup +0.773 ns at the slow corner,
still the read of ``pilot_ram2`` as in release 2.1, and hold +0.054 ns at the fast corner, on the write
data into ``pilot_ram3``. The acknowledge path of LOCK_LOST's clear, release 2.1's worst hold path, now
has +0.063 ns. In shift mode setup is +24.244 ns and hold +0.054 ns. The timing views of ``make
views-snr`` agree with the sign-off within 1.7 ps for setup and 0.2 ps for hold.

The placement put the window unit between ``pilot_phase`` and ``csr`` rather than beside
``pilot_phase``, so the three paths of the plan across the die are about 0.2 to 0.4 mm long, and the longest
new path is now the header sums from ``pilot_phase`` into the window sums. The table gives the worst path
of each at the slow corner for setup and at the fast corner for hold, with the sign-off's parasitics of
release 2.2. ``make snr-snapshot-paths`` reports the snapshot and the paths into each new unit. The clear
and WINDOW paths were reported by hand from the same layout and parasitics, because that target does not
separate them.

.. list-table:: New paths of release 2.2 (length is the Manhattan distance from start to end point)
   :header-rows: 1
   :widths: 34 14 10 14 14

   * - Path
     - Length
     - Cells
     - Setup, slow
     - Hold, fast
   * - Snapshot into ``clk_cfg`` (``u_snr_window.noise[2]`` to ``u_csr.read_entry[1][2]``)
     - 204 um
     - 4
     - +5.364 ns
     - +0.370 ns
   * - Clear request 7 into the window gate's enable (clock gating check)
     - 278 um
     - 6
     - +4.228 ns
     - +0.949 ns
   * - Clear request 7 into the window sums (``u_snr_window.noise_sum[35]``)
     - 285 um
     - 12
     - +2.901 ns
     -
   * - WINDOW into the window's count and size (``u_csr.snr_window[3]`` to ``u_snr_window.count[2]``)
     - 426 um
     - 13
     - +3.842 ns
     - +0.238 ns
   * - Into ``u_snr_window`` (header sums into ``signal_sum[40]``)
     -
     -
     - +0.882 ns
     - +0.235 ns
   * - Into ``u_snr_subblock``
     -
     -
     - +0.965 ns
     - +0.220 ns

The gating check of the clear is taken at the gate's clock pin, 0.986 ns after the ``clk_core`` edge,
against about 1.88 ns at the window unit's flops, and it still keeps more than 4 ns.

``make snr-routed-classes`` compares the setup endpoints by class at the slow corner with each release's
sign-off parasitics:

.. list-table:: Worst setup slack by class at the slow corner (ns)
   :header-rows: 1

   * - Class
     - Release 2.1
     - Release 2.2
   * - ``u_pilot_phase``
     - +1.128
     - +0.965
   * - ``u_carrier_lock``
     - +1.048
     - +1.024
   * - ``demod`` top
     - +1.863
     - +1.766
   * - ``clk_core`` to ``clk_cfg``
     - +5.416
     - +5.359
   * - ``u_snr_window``
     -
     - +0.882

Every other class moves by a few picoseconds at most.

The spares keep release 2.1's rule of 120 um as placed, and the reach that the ECO leaves for a later fix
is reported, not held to the distance (`Metal-only changes`_).

The 1,340 spares and 551 ties of release 2.1 all stay in place. Since no cell of release 2.1 moved, the
reach grows only where a new cell lies farther from a spare, which happens for three kinds (``make
snr-spare-measure`` on release 2.2's final layout). The reach of every other kind is unchanged.

.. list-table:: Farthest standard cell from a spare of the kind (um)
   :header-rows: 1

   * - Spare
     - Release 2.1
     - Release 2.2
   * - AOI21 (``a21oi``)
     - 133.0
     - 139.6
   * - OAI21 (``o21ai``)
     - 119.7
     - 122.2
   * - NOR2
     - 127.8
     - 128.2

Input FIFO
----------

``in_valid``, ``in_i`` and ``in_q`` are registered at the boundary on ``clk_adc`` and written into a 16-entry
flip-flop FIFO. A word holds I, Q and a gap flag. Each pointer crosses in Gray code through a two-flop
synchronizer and two more stages, so a word reaches the core about six ``clk_core`` cycles after it
enters the block.

A symbol that finds the FIFO full is dropped and counted in SYMBOLS_DROPPED, and the gap flag is set on
the next word written. ``frame_sync`` aborts when it takes a word with the gap flag. When the read side
sees the write side's flush request it raises ``in_restart`` for one cycle. Symbols dropped while a flush
is open are counted and set the gap flag too, because the restart reaches the core when the flush opens
and a symbol dropped later would otherwise leave a hole that the core cannot see.
When the ``clk_adc`` watchdog fires, the read side discards every word it has seen.

Output FIFO and framer
----------------------

The output FIFO holds 1,024 words in ``out_ram0`` (addresses 0 to 511) and ``out_ram1`` (512 to 1,023). It is
written on ``clk_core`` from the carrier loop and read on ``clk_fec``. Pointers cross in Gray code as in
the input FIFO.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [7:0], [15:8]
     - I and Q
   * - [16], [17]
     - First and last data symbol of the frame
   * - [22:18]
     - MODCOD
   * - [23], [24]
     - Pilots, short frame
   * - [25]
     - Abort marker (I and Q are 0)

Data counts as full at 1,023 words, so an abort marker always has a place. The write side follows these
rules:

* A first data symbol opens a frame if fewer than 1,023 words are held. Otherwise the whole frame is
  discarded, and a frame that was still open is closed with an abort marker.
* Each further symbol of an open frame is written if fewer than 1,023 words are held. Otherwise an abort
  marker is written in its place, the frame is closed and the rest of it is discarded. The core units
  run on.
* An abort from the carrier loop writes an abort marker if a frame is open.
* Symbols that arrive while no frame is open are discarded.
* While the flush handshake is open nothing is written and an open frame is closed without a marker.

The write side counts as idle when no frame is open and no write is pending.

The read side reads ahead into a four-entry queue through two pipeline stages, behind the flops at the
macro outputs. The framer takes a word with the first flag as the start of a frame, sets the frame's
length from its MODCOD and short-frame bit, and drops other words outside a frame. An abort marker, a
flush, or a first word inside an open frame makes it complete the open frame with erasures. A first word
that cut a frame this way starts the next frame afterwards. A two-entry skid buffer sits between the
framer and the output register, so the framer never depends on ``m_axis_tready`` in the same cycle. The
stream format and the counters are given in the interface specification, sections Output stream and
Counters.

Resets and clock stop
---------------------

Each domain leaves reset on the second clock edge after its port rises. The synchronizer output drives
every reset flip-flop of the domain as one buffered tree, with no register in between. In the shift
mode the synchronizers are bypassed. Registers read across the ``clk_cfg`` and ``clk_core`` boundary take a
second copy of their domain's reset, synchronized on both edges, so they change only on a clock edge and
every path between the two clocks stays timed. This copy sets the minimum reset lengths given in the
interface specification, section Minimum reset length.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Reset
     - Clock
     - Clears
   * - ``rst_core_n``
     - ``clk_core``
     - Input FIFO read side, the core units, output FIFO write side, the ``clk_adc`` watchdog, and
       through the edge-timed copy the core status, LAST_HEADER, the core counters and their clear
       acknowledges, and from release 2.2 the snapshot of the signal-to-noise estimate
   * - ``rst_cfg_n``
     - ``clk_cfg``
     - AXI4-Lite slave, the read registers of the synchronized counters, FEC_IDLE, and through the
       edge-timed copy the settings, QUIESCE and the clear requests
   * - ``rst_adc_n``
     - ``clk_adc``
     - Input register, input FIFO write side, SYMBOLS_DROPPED, watchdog toggle
   * - ``rst_fec_n``
     - ``clk_fec``
     - Output FIFO read side, framer, skid buffer, output register, FRAMES_SENT and FRAMES_ERASED

What each reset alone does at the ports is tabulated in the interface specification, section Resets.

Flush handshakes
~~~~~~~~~~~~~~~~

Each side of a FIFO holds its own reset as a flush request, a flip-flop set by the reset and cleared only
when the other side has acknowledged it. Request and acknowledge each cross through a two-flop
synchronizer. While a side sees the other side's request, or its own handshake is still open, it holds
its pointer and pointer synchronizers at zero and neither reads nor writes. The pointer synchronizers
have two stages more than the request synchronizer, so a pointer that jumps when its side is reset
reaches the other side only after the flush request. The output FIFO's read side acknowledges only when
the framer is between frames, so the core writes again only after the framer has completed its frame.

``clk_adc`` watchdog
~~~~~~~~~~~~~~~~~~~~

A flip-flop toggles on every ``clk_adc`` edge, and the core watches its synchronized copy. When the copy
has not changed for 32 ``clk_core`` cycles, ADC_CLOCK_STOPPED is set and the core restarts its input once:
``frame_sync`` aborts, and the input FIFO read side discards what it has seen. A restart and a read of the
input FIFO in the same cycle give the restart precedence.

Quiesce
~~~~~~~

QUIESCE reaches ``frame_sync`` as a level, and its rising edge is an abort. QUIESCE_DONE is set in
``clk_core`` when QUIESCE is 1 and the idle outputs of ``frame_sync``, ``equalizer``, ``pilot_phase``,
``carrier_loop`` and the output FIFO write side are all 1. It is then held until QUIESCE falls, so the
one-cycle restart event that ``frame_sync`` takes while quiesced does not clear it. It never waits for
``clk_fec``, because a cut frame's rest is discarded, not drained, and the abort marker always has a
place. The software sequence is in the interface specification, section Quiesce handshake.

Frame completion and aborts
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The output is frame-complete. A frame enters the output FIFO only after its header has decoded, and the
framer sends every frame it has started to its full length. Aborts come from four sources.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Source
     - Action
   * - Gap word, input restart (``rst_adc_n`` flush, ``clk_adc`` watchdog), rising QUIESCE
     - ``frame_sync`` sends an abort marker down the core. Each unit drops what it holds of the frame,
       loads the reset values of its loop states, passes the marker on in order and waits for the next
       first symbol.
   * - ``rst_core_n``
     - Every loop state is reset, and the flush stands for the marker at the output FIFO.
   * - Output FIFO full
     - The write side writes a marker and discards the rest of the frame. The core units run on and
       keep their loop states.
   * - ``rst_fec_n``
     - The framer abandons its frame. The core write side flushes and discards the rest of its frame.

.. list-table::
   :header-rows: 1

   * - Unit
     - Loaded on an abort marker
   * - ``frame_sync``
     - Correlator history, pipeline, decode, waiting frame, fill, lock
   * - ``equalizer``
     - Delay line, taps (reference tap 1.0, others 0), pending updates
   * - ``pilot_phase``
     - Buffer, estimator, anchor history, segment queues
   * - ``carrier_loop``
     - NCO phase and frequency, symbol count, error slots

Settings snapshot
-----------------

``frame_sync`` takes EQ_CONFIG, LOOP_CONFIG, SCRAMBLE_X0 and SCRAMBLE_X1 in the cycle in which it evaluates a
hit, six cycles after it takes the header's symbol 89. The values travel with the frame tag, so every unit
works on one frame with one set of settings. ``frame_sync`` uses the scrambling states, ``equalizer`` MU and
FREEZE, and ``carrier_loop`` KP and KI. The frame is released long after its decode and before the next
header can be decoded, so the snapshot of one frame is never overwritten by the next. SYNC_CONFIG's
THRESHOLD is not part of the snapshot and acts one cycle after a write. LOCK_CONFIG is not part of it
either: ``carrier_lock`` takes it at the start of each window. Nor is SNR_CONFIG, whose WINDOW the
estimate takes in the cycle in which the first header of each of its windows arrives
(`Estimate window`_). The timing rule that software and the testbench use is in the interface
specification, section Settings.

Reference model
---------------

The reference model is the Python package ``model``. Each core unit has a model that matches its RTL bit
for bit at the token level: ``FrameSync``, ``Equalizer``, ``PilotPhase``, ``CarrierLoop`` and the output
framer. ``model.receiver.Receiver`` chains them in that order and turns register writes into the settings
that ``frame_sync`` takes at each header decode. Each unit model takes one token at a time and returns
the tokens that it releases. Because every loop state advances only on a valid symbol,
the model has no notion of cycles, and its output is the output of the block for any input timing.

The transmit side builds the stimulus. ``model.frames`` generates physical-layer frames as ETSI
EN 302 307-1, section 5.5 defines them, with random data symbols in the bit mapping of section 5.4, pilot
blocks, dummy frames and PL scrambling with a selectable Gold code, and keeps each frame's symbol labels.
``model.channel`` applies a short complex echo filter, a gain, a carrier offset and start phase, a
random-walk phase noise and white noise at a given Es/N0, then rounds to the 10-bit input and saturates.
Every random draw comes from Python's own seeded generator, so the cases are the same on every machine.

.. list-table::
   :header-rows: 1

   * - Channel
     - Echoes
     - Gain
     - Offset (cycles per symbol)
     - Start phase
     - Phase noise (rms per symbol)
     - Es/N0
   * - ``MILD``
     - -26 dB, -23 dB
     - 0.95
     - 2e-5
     - 30 degrees
     - 0.05 degrees
     - 30 dB
   * - ``QUIET``
     - -26 dB
     - 1.0
     - 1e-5
     - -20 degrees
     - none
     - 32 dB
   * - ``LARGE_PHASE``
     - as ``MILD``
     - 0.95
     - 1e-5
     - 100 degrees
     - 0.05 degrees
     - 30 dB

Testbench cases
~~~~~~~~~~~~~~~

The model's cases end with two dummy frames, and the cases of the 150 MHz grade, the derivative and the
estimate's steps (``long_segment``, ``pilot_fill``, ``snr_steps``) with one. The first gives the last data
frame its end anchor for the pilot interpolation, and a second is not needed by the block. You must feed
the whole input and then wait for the output to drain.

.. list-table::
   :header-rows: 1
   :widths: 16 44 12 28

   * - Case
     - Frames
     - Channel
     - Purpose
   * - ``modcod_mix``
     - Short QPSK, 8PSK, 16APSK and 32APSK frames and one normal 32APSK frame, a dummy frame among
       them, MODCOD changing every frame, pilots on and off
     - ``MILD``
     - Frame sequencing, independence of input timing
   * - ``normal_frames``
     - Normal QPSK with pilots, normal 16APSK without pilots
     - ``MILD``
     - Normal frames, pilot buffer depth
   * - ``stop_restart``
     - Eight short 32APSK frames without pilots, MODCOD 24 to 28
     - ``QUIET``
     - Clock stop and restart
   * - ``workload``
     - Six short 16APSK and 32APSK frames with pilots
     - ``MILD``
     - Throughput figure, switching activity for power
   * - ``settings_switch``
     - Five short frames without pilots, EQ_CONFIG and LOOP_CONFIG changed at frame 2
     - ``MILD``
     - Settings snapshot
   * - ``phase_large``
     - Short frames with and without pilots
     - ``LARGE_PHASE``
     - Carrier phase beyond the slicer's range
   * - ``scramble_code``
     - Three short frames, Gold code 1234
     - ``MILD``
     - SCRAMBLE_X0 and SCRAMBLE_X1, scrambled pilots

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - File
     - Line format
     - Contents
   * - ``input.hex``
     - 5 hex digits, ``{i[9:0], q[9:0]}``
     - One input symbol per line, in order
   * - ``expected_cont.hex``
     - 7 hex digits, ``{tlast, tuser[8:0], tdata[15:0]}``
     - Output of a run from reset with input line 0 as the first symbol
   * - ``expected_fresh.hex``
     - as ``expected_cont.hex``
     - For each data frame, its output when the receiver starts from reset at its first header symbol
   * - ``expected_late.hex``
     - as ``expected_cont.hex``
     - ``settings_switch`` only: the output when the change applies one frame late
   * - ``frames.txt``
     - decimal columns after ``#`` comment lines
     - Per frame: number, first input line, input length, MODCOD, short, pilot and dummy flags, output
       symbols, and its first line in ``expected_cont.hex`` and ``expected_fresh.hex`` (-1 for a dummy frame).
       A comment ``# symbols N outputs M`` gives the file lengths.
   * - ``regs.txt``
     - ``when addr data`` after comment lines
     - Register writes. ``addr`` is the byte address in 3 hex digits, ``data`` 8 hex digits. ``when`` -1 is
       after reset, before the first symbol. ``when`` K is a group written around frame K's header decode.

The output of a frame depends on the frames before it, because the equalizer taps and the carrier loop
frequency carry over. After ``rst_core_n`` or any input abort, the first frame whose header reaches the
block whole matches its block in ``expected_fresh.hex``, because every abort reloads the loop states,
also in the dropped payload of a dummy frame. The frames after it match neither file, so you check only
their length and sideband, unless you restart the input at line 0. A frame inside the block when the
input is cut appears in no file, and the framer completes it with erasures. This can be the frame
before the one at the input, since 224 symbols wait in the header delay line.

In ``settings_switch``, ``expected_cont.hex`` applies the change from frame 2. It holds when every write
response arrives after the first output symbol of frame 1 and before input line start(2) + 90 is fed.
``expected_late.hex`` applies it from frame 3 and holds when the writes are issued after the first output
symbol of frame 2 and answered before line start(3) + 90 is fed. Any other split within one frame is a
failure.

Regeneration
~~~~~~~~~~~~

Run ``python3 -m model.gen_cases`` from the project root, optionally with case names and ``--jobs`` for the
worker processes of the fresh runs. The writer checks every expected stream against the frame plan and
reports the decision errors of each frame. A change to any unit model changes the expected files, so you
must regenerate and commit them with it. ``python3 tests/model/test_cases.py`` checks that the committed
cases are current, with ``--full`` to rerun the chain on every case.

The model has no clock, so crossings, FIFO levels, stalls, overflow, clock stops and the quiesce
handshake are left to the testbench. The payload is random symbols, not LDPC and BCH code words. The
channel works at one sample per symbol after timing recovery, without pulse shaping, timing offset or
gain control. The cases carry no input gaps, so the frame error bit is 0 in every expected file.

Budgets
-------

Throughput
~~~~~~~~~~

Every unit accepts one symbol every second ``clk_core`` cycle, and ``frame_sync`` takes a word whenever the
input FIFO is not empty and it did not take one in the previous cycle. The header decode reads
``header_ram`` only in the cycles that the emission leaves free, so it never stalls the input. The core
therefore needs 2.0 cycles per symbol, 60 Msym/s at 120 MHz. The specified input of 45 Msym/s allows
120 / 45 = 2.67 cycles per symbol, so the core has 33% in hand.

Phase loop
~~~~~~~~~~

The budget from derotator input to NCO output is 7 ``clk_core`` cycles. A symbol enters the input register
of ``carrier_loop`` at the first edge, passes the five CORDIC stages at edges 2 to 6, and updates the NCO at
edge 7, which meets the budget exactly. The closed loop from the NCO register through the slicer and the
error slot back to the NCO takes 3 registered steps (NCO and theta, slot write, filter terms). It must
close within the 8 cycles or more between symbols n and n + 4, which leaves at least 5 cycles.

Header delay line
~~~~~~~~~~~~~~~~~

``header_ram`` has 256 addresses, of which the delay line holds 224. If word h is a header's symbol 89,
its symbol 0 is released by word h + 135, which is taken at least 270 cycles after word h. The hit is
evaluated 6 cycles after word h, and the decode takes at most about 230 cycles from there, so the decode
ends at least 34 cycles before the header is released. The header is overwritten only by word h + 167,
32 words after its release. The hold-off of 128 words lasts 256 cycles or more, so a decode always ends
before the next hit can count.

Pilot buffer
~~~~~~~~~~~~

The buffer holds 4 x 512 words x 2 = 4,096 symbols. It is fullest just before a segment of 1,440 data
symbols starts to leave, holding that segment and the symbols that arrived while its end anchor was
estimated (about 40 cycles, 20 symbols at full rate). After that, symbols leave as fast as they can
arrive.

.. list-table::
   :header-rows: 1

   * - Item
     - Symbols
   * - Longest segment (pilot period or 16-slot tail)
     - 1,440
   * - Arrivals during the anchor estimate
     - 20
   * - Worst case
     - 1,460
   * - Capacity
     - 4,096
   * - Margin
     - 2,636
   * - Peak measured in the unit test at full rate
     - 1,458

Output FIFO
~~~~~~~~~~~

The FIFO takes 1,023 data words before it counts as full. At the highest input rate of 45 Msym/s,
counting every input symbol as a data symbol, it fills in 1,023 / 45 Msym/s = 22.7 us, which is the
decoder stall that it absorbs without cutting a frame. At the core's own 60 Msym/s it would fill in
17.0 us, and at the 150 MHz grade's 75 Msym/s in 13.6 us.

Size by unit
------------

The plan estimated the block at 31,000 cells, given by unit in the first table below. The frozen RTL
(commit 62aebc8, ``TAPS`` = 4) synthesizes to 37,585 cells, 35,869 without buffers and ties, with 5,674
registers (run record Sign-off at RTL freeze). That is the planned size of the block. The 31,000 cells
are an estimate, which the design comes nearest to at ``TAPS`` = 4, the least tap count, and not a target
that was missed. No logic was added or cut to move the count.

In the flat netlist only the registers keep their hierarchical names, so each unit is measured by
synthesizing it alone, with the flow's synthesis script and settings and with the parameters that
``demod`` gives it. The constraints of a unit run declare its clock ports at the block's periods with 3%
setup uncertainty, give every boundary path a whole period, because the units meet register to
register, and bound paths between asynchronous clocks by 8.333 ns as the block's constraints do.
``make unit-size`` runs ``scripts/unit_size.py``, which synthesizes ``demod`` and each unit into
``build/docs/size/``, counts the cells of every netlist against the slow corner Liberty and writes the
tables below. Areas are Liberty cell areas without the SRAMs, which come out slightly below the LEF
sizes that the outline is drawn from.

The first table gives each unit against its estimate, and its registers alone and in the flat netlist.
The second gives the blocks inside the units, each synthesized alone in the same way, and the cost of one
more equalizer tap. The third counts the cells of each unit by the function class of the cell in the
Liberty. The kit has no adder cells, so adders appear as XOR and AND-OR cells, and selection is built
mostly of AND-OR cells rather than multiplexers. The fourth gives, for each unit more than a quarter over
its estimate, the register groups with the most cells: the registers of the group and the logic cells
that lie in its input cone alone. The last lists the registers of the flat netlist that nothing reads,
that load a constant, or that take the same data, clock and reset as another register.

.. include-generated: scripts/unit_size.py

.. Generated by scripts/unit_size.py from demod and its units synthesized alone; do not edit by hand.

.. list-table::
   :header-rows: 1

   * - Unit
     - Estimate
     - Cells
     - Area (um2)
     - Registers
     - Registers in the flat netlist
     - Over
   * - ``in_fifo``
     - 1,000
     - 1,615
     - 32,599
     - 431
     - 431
     - +62%
   * - ``frame_sync``
     - 5,000
     - 8,254
     - 133,169
     - 1,458
     - 1,458
     - +65%
   * - ``equalizer``
     - 13,000 at 8 taps
     - 9,858
     - 125,778
     - 778
     - 778
     - -24%
   * - ``pilot_phase``
     - 4,000
     - 8,511
     - 137,385
     - 1,473
     - 1,398
     - +113%
   * - ``carrier_loop``
     - 4,000
     - 5,045
     - 70,327
     - 570
     - 544
     - +26%
   * - ``out_fifo``
     - 1,500
     - 1,667
     - 33,526
     - 469
     - 469
     - +11%
   * - ``csr``
     - 2,000
     - 1,036
     - 18,802
     - 239
     - 239
     - -48%
   * - ``equalizer`` at 8 taps
     - 13,000
     - 17,713
     - 220,336
     - 1,274
     - 
     - +36%
   * - Sum of the units
     - 30,500
     - 35,986
     - 551,587
     - 5,418
     - 5,317
     - 
   * - ``demod`` top level and unit boundaries
     - 500 (wrappers)
     - 1,599
     - 23,194
     - 
     - 357
     - +220%
   * - ``demod``, flat
     - 31,000
     - 37,585
     - 574,781
     - 5,674
     - 5,674
     - 

.. list-table::
   :header-rows: 1

   * - Block alone
     - In
     - Instances in the block
     - Cells each
     - Registers each
     - Cells in all
   * - ``flush_handshake``
     - ``in_fifo``
     - 2
     - 13
     - 7
     - 26
   * - ``plsc_decoder``
     - ``frame_sync``
     - 1
     - 3,511
     - 574
     - 3,511
   * - ``pl_scrambler``
     - ``frame_sync``
     - 1
     - 285
     - 72
     - 285
   * - ``equalizer_tap``
     - ``equalizer``
     - 4
     - 1,723
     - 100
     - 6,892
   * - ``booth_mult`` (WIDTH 10)
     - ``equalizer_tap``
     - 8
     - 264
     - 0
     - 2,112
   * - ``booth_mult`` (WIDTH 12)
     - ``equalizer``
     - 2
     - 356
     - 0
     - 712
   * - ``phase_estimator``
     - ``pilot_phase``
     - 1
     - 1,589
     - 183
     - 1,589
   * - ``cordic_atan2``
     - ``phase_estimator``
     - 1
     - 1,022
     - 118
     - 1,022
   * - ``sincos_table``
     - ``carrier_loop``
     - 1
     - 869
     - 0
     - 869
   * - ``booth_mult`` (WIDTH 12)
     - ``carrier_loop``
     - 1
     - 356
     - 0
     - 356
   * - ``stream_framer``
     - ``out_fifo``
     - 1
     - 466
     - 107
     - 466
   * - ``flush_handshake``
     - ``out_fifo``
     - 2
     - 13
     - 7
     - 26
   * - ``reset_sync``
     - ``demod``
     - 4
     - 4
     - 2
     - 16
   * - ``gray_counter_sync``
     - ``demod``
     - 3
     - 199
     - 85
     - 597
   * - One tap more, (``equalizer`` at 8 - at 4) / 4
     - ``equalizer``
     - 
     - 1,964
     - 
     - 

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Latches, clock gates
     - XOR, XNOR
     - AND-OR
     - Muxes
     - NAND, NOR, AND, OR
     - Inverters
     - Buffers
     - Ties
   * - ``in_fifo``
     - 431
     - 0
     - 20
     - 423
     - 115
     - 167
     - 292
     - 166
     - 1
   * - ``frame_sync``
     - 1,458
     - 0
     - 706
     - 2,481
     - 0
     - 1,756
     - 1,392
     - 459
     - 2
   * - ``equalizer``
     - 778
     - 1
     - 1,453
     - 3,589
     - 51
     - 2,476
     - 1,196
     - 313
     - 1
   * - ``pilot_phase``
     - 1,473
     - 1
     - 627
     - 2,730
     - 7
     - 2,062
     - 1,107
     - 502
     - 2
   * - ``carrier_loop``
     - 570
     - 0
     - 605
     - 1,684
     - 45
     - 1,395
     - 643
     - 102
     - 1
   * - ``out_fifo``
     - 469
     - 0
     - 52
     - 433
     - 0
     - 460
     - 153
     - 98
     - 2
   * - ``csr``
     - 239
     - 0
     - 5
     - 353
     - 14
     - 136
     - 220
     - 68
     - 1
   * - ``demod``, flat
     - 5,674
     - 2
     - 3,581
     - 12,164
     - 7
     - 9,671
     - 4,770
     - 1,714
     - 2

.. list-table::
   :header-rows: 1

   * - Unit
     - Register group, macro or outputs
     - Registers
     - Logic cells in its cone alone
     - Cells
   * - ``in_fifo``
     - ``storage``
     - 336
     - 722
     - 1,058
   * - ``in_fifo``
     - ``outputs``
     - 0
     - 309
     - 309
   * - ``in_fifo``
     - ``read_gray``
     - 5
     - 16
     - 21
   * - ``in_fifo``
     - ``read_ptr``
     - 5
     - 16
     - 21
   * - ``in_fifo``
     - ``write_gray``
     - 5
     - 12
     - 17
   * - ``in_fifo``
     - ``write_ptr``
     - 5
     - 11
     - 16
   * - ``in_fifo``
     - 25 other groups
     - 75
     - 25
     - 100
   * - ``in_fifo``
     - logic shared between groups
     - 
     - 72
     - 72
   * - ``frame_sync``
     - ``u_plsc_decoder.stage.line``
     - 305
     - 968
     - 1,273
   * - ``frame_sync``
     - ``history``
     - 267
     - 679
     - 946
   * - ``frame_sync``
     - ``partial``
     - 56
     - 802
     - 858
   * - ``frame_sync``
     - ``u_plsc_decoder.stage_data``
     - 59
     - 383
     - 442
   * - ``frame_sync``
     - ``expect_index``
     - 16
     - 182
     - 198
   * - ``frame_sync``
     - ``product_b``
     - 12
     - 166
     - 178
   * - ``frame_sync``
     - 119 other groups
     - 743
     - 2,576
     - 3,319
   * - ``frame_sync``
     - logic shared between groups
     - 
     - 1,040
     - 1,040
   * - ``pilot_phase``
     - ``offset``
     - 36
     - 595
     - 631
   * - ``pilot_phase``
     - ``accumulator``
     - 36
     - 509
     - 545
   * - ``pilot_phase``
     - ``queue_start``
     - 144
     - 391
     - 535
   * - ``pilot_phase``
     - ``slope_low``
     - 22
     - 484
     - 506
   * - ``pilot_phase``
     - ``slope_high``
     - 21
     - 434
     - 455
   * - ``pilot_phase``
     - ``queue_slope``
     - 120
     - 278
     - 398
   * - ``pilot_phase``
     - 105 other groups
     - 1,094
     - 3,321
     - 4,415
   * - ``pilot_phase``
     - logic shared between groups
     - 
     - 1,024
     - 1,024
   * - ``carrier_loop``
     - ``early_vector``
     - 38
     - 491
     - 529
   * - ``carrier_loop``
     - ``late_vector``
     - 38
     - 386
     - 424
   * - ``carrier_loop``
     - ``slot_remainder``
     - 56
     - 190
     - 246
   * - ``carrier_loop``
     - ``s1_square``
     - 16
     - 203
     - 219
   * - ``carrier_loop``
     - ``term_ki``
     - 24
     - 190
     - 214
   * - ``carrier_loop``
     - ``term_kp``
     - 24
     - 179
     - 203
   * - ``carrier_loop``
     - 49 other groups
     - 374
     - 756
     - 1,130
   * - ``carrier_loop``
     - logic shared between groups
     - 
     - 2,079
     - 2,079

.. list-table::
   :header-rows: 1

   * - Registers of the flat ``demod``
     - Count
     - By unit
     - For example
   * - Output read by nothing
     - 0
     - none
     - 
   * - Constant data input
     - 4
     - demod 4
     - ``u_adc_reset.sync_stage1$_DFF_PN0_``, ``u_cfg_reset.sync_stage1$_DFF_PN0_``, ``u_core_reset.sync_stage1$_DFF_PN0_``
   * - Same data, clock and reset as another register
     - 14
     - carrier_loop 6, equalizer 4, frame_sync 2, in_fifo 1, pilot_phase 1
     - ``u_carrier_loop.tag_parity$_DFFE_PP0P_``, ``u_carrier_loop.term_ki[22]$_DFF_PP0_``, ``u_carrier_loop.term_ki[23]$_DFF_PP0_``

.. end-generated: scripts/unit_size.py

Sum against the flat netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The units alone add up to 35,986 cells, 1,599 fewer than the flat netlist. The difference is the top
level of ``demod``, less what synthesis removes across the unit boundaries. The top level holds the
three Gray-coded counters of ``clk_adc`` and ``clk_fec`` (597 cells), the four reset synchronizers
(16 cells), the two crossing reset copies, the ``clk_adc`` watchdog, the status registers and the core
event counters FRAMES_DECODED, FRAMES_ABORTED and SYMBOLS_IN, 357 registers in all. Across the
boundaries, the flat synthesis removes 101 frame tag registers that a unit alone must keep because they
drive its outputs: 75 in ``pilot_phase``, which carry the equalizer settings and the dummy flag on
after the equalizer, and 26 in ``carrier_loop``, which carry the loop settings on to ``out_fifo``. No
later unit reads those fields, so the flat netlist has 5,317 unit registers against 5,418 alone.

Equalizer tap
~~~~~~~~~~~~~

One tap alone is 1,723 cells with 100 registers: its two filter multipliers (``booth_mult`` at width
10, 264 cells each), the two 18-bit taps, the update product, and the accumulation with its saturation.
Each further tap adds 1,964 cells, which is the tap, two more words of the delay line and a wider sum
(the equalizer at 8 taps less the equalizer at 4, over 4). At 8 taps the equalizer is 17,713 cells, 36%
over the plan's 13,000, and at the frozen 4 taps it is 9,858.

Units over their estimates
~~~~~~~~~~~~~~~~~~~~~~~~~~

``in_fifo`` (1,615 cells against 1,000)
  Most cells go to storage. The 16 words of 21 bits are 336 registers, and 722 cells in front of them
  select the write data, because the kit's flip-flops have no enable. Selecting one of the 16 words for
  the outputs takes 309 cells. Pointers, Gray codes, synchronizers and the flush handshakes take the
  remaining 250 or so. By class, the unit is registers (431) and selection (423 AND-OR cells and 115
  multiplexers), with almost no adders (20 XOR cells).

``frame_sync`` (8,254 against 5,000)
  The PLSC decoder is 3,511 cells alone, 574 of them registers, most in the five stages of the fast
  Hadamard transform. The correlator history is 267 registers with 679 cells, and the S and P sums take
  858 cells. The PL scrambler is 285 cells. The rest is the decode control, the delay line addressing
  and the emission counters, with 1,040 cells shared between several register groups. By class, 1,458
  cells are registers, 706 XOR cells form the sums of the correlator and the transform, and 2,481
  AND-OR cells carry their carries and the selection.

``pilot_phase`` (8,511 against 4,000)
  The phase estimator is 1,589 cells, of which the CORDIC is 1,022. The interpolation arithmetic takes
  about 2,100 cells: the 36-bit offset (631) and accumulator (545), and the product of the anchor step
  with the reciprocal of D (``slope_low`` and ``slope_high``, 961). The segment queues (``queue_start``,
  ``queue_slope``) hold 264 registers with 669 cells of selection. Of its 1,473 registers, 75 are tag
  bits that the flat synthesis removes. By class, 627 XOR cells and most of the 2,730 AND-OR cells form
  the adders and the reciprocal product.

``carrier_loop`` (5,045 against 4,000)
  The sine and cosine table is 869 cells and the multiplier 356. The two CORDIC vector registers take
  953 cells with their step circuits, the error slots 246, the squared magnitude 219, and the two loop
  filter terms, whose shifts by KP and KI are barrel shifters, 417. Another 2,079 cells feed more than one
  register group. By class, 570 cells are registers and 605 XOR cells form the adders of the CORDIC,
  the multiplier and the loop filter.

``equalizer`` at 8 taps (17,713 against 13,000)
  The eight taps are 13,784 cells, of which 4,224 are the 16 filter multipliers. The two error
  multipliers are 712 cells. The delay line, the sums, the ring decision and the control take the rest.

Top level (1,599 against 500 for the wrappers)
  The wrappers themselves are small (a reset synchronizer is 4 cells). The top level is over because it
  holds the Gray-coded counters (597 cells) and the core event counters, which the plan counted in
  ``csr``. Together with them, ``csr`` comes to about 1,900 cells against its 2,000.

Findings for an area job
~~~~~~~~~~~~~~~~~~~~~~~~

The register checks of the flat netlist find ten registers that serve no function of their own, because
each holds exactly the value of another register. Together with their cells they take about 500 um2.
They are left as they are in the frozen RTL.

#. ``carrier_loop``: ``term_kp[23:21]`` and ``term_ki[23:21]`` all hold the sign of the phase error,
   because both terms shift it right by at least 2, so five of the six registers copy the sixth.
#. ``carrier_loop``: ``stage_parity[0]`` equals ``tag_parity``.
#. ``frame_sync``: ``popped``, ``take_valid`` and ``ev_symbol`` all register ``pop``.
#. ``pilot_phase``: ``read_wait`` and ``p1_valid`` both register ``issue``.
#. ``in_fifo``: in the read side's flush handshake, ``ready`` is tied to 1, so ``ack`` equals
   ``remote_request_seen``.

The script also lists the ``phase_a`` copy in each equalizer tap, which is kept on purpose to limit the
fan-out of the shared slot phase (the ``phase_b`` copies behind them are kept for the same reason). The
four registers with a constant input are the first stages of the reset synchronizers, which take a
constant 1 by design. No register of the flat netlist goes unread. The tables were not searched for
redundant logic beyond these register checks.

Size of the lock ECO
~~~~~~~~~~~~~~~~~~~~

The carrier lock change of release 1.2 touches ``csr``, ``carrier_loop`` and ``demod`` and adds
``carrier_lock``. ``make unit-size-eco`` synthesizes each changed unit alone before and after the change,
and the flat block, in the same way as above:

.. include:: unit_size_eco.inc

``carrier_loop`` grows only because its new outputs keep the slicer remainder visible when the unit is
synthesized alone. The flat block gains 796 cells and 97 registers, which is the size of the change
itself. The ECO adds more, because it copies whole cones: each changed read-data bit of ``csr`` brings its
whole read multiplexer of about fifteen sources, and the old one is swept. The ECO's own lists therefore
give 982 copied gates, 97 flops and 17 clock and reset leaf buffers, 220 swept gates, and the buffers and
sizing of the repair of the new nets (run record Release 1.2 sign-off).

The power patch of release 2.0 touches thirteen modules. ``make unit-size-lp`` synthesizes each changed
unit alone before and after the patch, and the flat block. A changed module inside another changed unit
(``equalizer_tap``, ``plsc_decoder``, ``stream_framer``) is sized with that unit, since it may not
synthesize alone:

.. include:: unit_size_lp.inc

The flat block gains 172 cells and 3 registers, the load delay of each Gray counter, because a gate and its
enable logic take about as many cells as the enable multiplexers that the gated banks no longer need.
``frame_sync``, ``csr`` and ``pilot_phase`` even shrink for that reason. The carrier loop and the equalizer
grow by about 220 cells each, for the enables of their held operand registers and their gates.

Floorplan
---------

Outline
~~~~~~~

The block is a 3:2 rectangle, wider than tall, whose core is sized from the synthesized netlist. The
floorplan adds the standard-cell area of the netlist to the area of the seven SRAMs and divides the sum
by the starting utilization of 53%. The core width is the square root of 1.5 times that area, rounded to
the 0.48 um site, and the height is the width over 1.5, rounded to the 3.78 um row. The die adds 32 sites
(15.36 um) on each side and 4 rows (15.12 um) at top and bottom, so that tracks and rows stay in step
with the die origin. The figures below are those of the frozen RTL's synthesis, with the cell area
taken from the LEF sizes (run record Sign-off at RTL freeze).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cell area
     - 574,978 um2 (37,585 cells, 5,674 registers)
   * - SRAM area
     - 1,000,167 um2
   * - Core area
     - (574,978 + 1,000,167) / 0.53 = 2,971,972 um2
   * - Core width
     - sqrt(1.5 x 2,971,972) = 2,111.4 um, 4,399 sites = 2,111.52 um
   * - Core height
     - 2,111.52 / 1.5 = 1,407.7 um, 372 rows = 1,406.16 um
   * - Die
     - 2,142.24 x 1,436.40 um
   * - Starting utilization
     - 53.1%

.. figure-from: RTL freeze

The closure sign-off synthesizes the same RTL to the same cell area and gets the same outline. After
clock trees, repair and routing its cells fill 59.2% of the core (45,046 cells of 758,521 um2 without
fill, and the SRAMs' 1,000,167 um2), 6.2 points above the start (``make checks``, utilization check).

Until the outline is frozen, each synthesis moves it. The first placement, with ``TAPS`` at 8, had
670,377 um2 of cells and a core of 2,174.40 x 1,447.74 um (run record First placement). To freeze the
outline at RTL freeze, you pass the cell area of that synthesis as ``FLOOR_CELL_AREA``, and the floorplan
uses it in place of the netlist's.

Macros and channels
~~~~~~~~~~~~~~~~~~~

Every macro is found by query on its instance name and placed at a position derived from the core edges
and the macro size. No macro is turned by 90 degrees, so that the Metal4 supply straps of every SRAM stay
vertical under the horizontal Metal5 stripes of its grid. The SRAM pins lie on the bottom edge in R0, so
R0 macros face south and MX macros face north. Each macro has a 40 um halo in which rows are cut and
placement is blocked. Positions are the lower left corners in the current floorplan.

.. list-table::
   :header-rows: 1
   :widths: 16 10 20 54

   * - Instance
     - Orientation
     - Position (um)
     - Place
   * - ``pilot_ram0``
     - R0
     - 695.12, 1,198.26
     - North edge, west column, facing south
   * - ``pilot_ram1``
     - R0
     - 1,441.04, 1,198.26
     - North edge, east column on the east edge, facing south
   * - ``pilot_ram2``
     - MX
     - 695.12, 774.90
     - Below ``pilot_ram0`` across the pilot channel, facing north
   * - ``pilot_ram3``
     - MX
     - 1,441.04, 774.90
     - Below ``pilot_ram1`` across the pilot channel, facing north
   * - ``out_ram0``
     - MX
     - 1,441.04, 15.12
     - Southeast corner, facing north
   * - ``out_ram1``
     - R0
     - 1,441.04, 434.70
     - Above ``out_ram0`` across the output channel, facing south
   * - ``header_ram``
     - MX
     - 15.44, 294.84
     - West edge, a fifth of the core height up, facing north to the input logic and ``frame_sync``

The scripts set each gap as a channel of 200 um or a column gap of 60 um and round the lower macro down
to a whole row, so the gaps come out slightly wider. The halos take 80 um from every gap.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Gap
     - Between macros (um)
     - Rows after halos (um)
     - Holds
   * - Pilot channel, 1,198.26 - (774.90 + 219.77)
     - 203.59
     - 123.59
     - Read-data flops, pilot write and read logic
   * - Output channel, 434.70 - (15.12 + 219.77)
     - 199.81
     - 119.81
     - ``out_fifo``, stream pins on the east edge
   * - Pilot column gap, 1,441.04 - (695.12 + 685.49)
     - 60.43
     - none
     - Read-side wires down to ``carrier_loop``
   * - ``out_ram1`` to ``pilot_ram3``, 774.90 - (434.70 + 219.77)
     - 120.43
     - 40.43
     - Wires from ``carrier_loop`` to the output channel

The east column stands 0.35 um inside the east core edge, and the north row 3.25 um below the north
edge, so neither leaves a sliver of rows outside its halo.

The input logic has a placement region of its own, ``input_logic``, 215 um wide on the west edge from the
top of the ``header_ram`` halo (471.81 um) up to 871.81 um, and the ``clk_adc`` and ``in_*`` pins take the
same stretch of the edge. Every cell of ``in_fifo`` and every register on ``clk_adc`` (469 cells) is placed
in it, and no other cell. They fill 37% of it. Without it, timing-driven placement put the input FIFO
either beside its pins or 500 um south of them, whichever way small changes to the netlist tipped it,
because ``header_ram`` at two fifths of the core height closed the west side into a pocket too small for
both ``in_fifo`` and ``frame_sync`` (run record Input path). ``header_ram`` now sits at
a fifth of the core height, so the side above it opens onto the centre, and the 198 SRAM read flops are
put back beside the DOUT pins of their macro after global placement.

The other units have no region. Timing-driven global placement spreads the cells at a target density of
0.60, so that no area is more than 60% full before the clock trees and repair add their cells, and the
units settle where their macros, pins and data flow pull them. The table gives where each unit's
registers, clock gates and macros lie in the routed layout of the closure sign-off, as the median and the
span from the 10th to the 90th percentile. ``scripts/unit_placement.py`` writes it from the routed DEF.

.. Generated by scripts/unit_placement.py from the routed DEF of the closure sign-off

.. list-table::
   :header-rows: 1

   * - Unit
     - Named cells
     - Median x, y (um)
     - x span (um)
     - y span (um)
   * - ``in_fifo``
     - 431
     - 133, 707
     - 64 to 209
     - 544 to 843
   * - ``frame_sync``
     - 1,459
     - 294, 639
     - 70 to 569
     - 106 to 1,092
   * - ``equalizer``
     - 779
     - 566, 1,115
     - 289 to 1,075
     - 767 to 1,327
   * - ``pilot_phase``
     - 1,403
     - 1,008, 552
     - 812 to 1,451
     - 249 to 1,096
   * - ``carrier_loop``
     - 544
     - 1,293, 397
     - 1,173 to 1,502
     - 125 to 703
   * - ``out_fifo``
     - 471
     - 1,752, 336
     - 1,485 to 2,044
     - 287 to 382
   * - ``csr``
     - 239
     - 577, 64
     - 477 to 759
     - 23 to 178

Symbols run from the input pins on the west edge through ``in_fifo`` (median y 707 um) into
``frame_sync`` and ``header_ram`` below it, and on to the equalizer above.

Pins
~~~~

Vertical pins are on Metal2 and horizontal pins on Metal3. Signals route on Metal1 to Metal5, with global
routing from Metal2 up. Ranges are along the edge from the die origin, and the placed ranges are those of
the closure sign-off's routed layout (integration notes, section Pins).

.. list-table::
   :header-rows: 1
   :widths: 34 12 30 24

   * - Ports
     - Edge
     - Region (um)
     - Placed (um)
   * - ``clk_core``, ``clk_cfg``
     - South
     - 5 and 10 um from the core corner
     - 20.16 and 25.44
   * - ``clk_adc``, ``in_*``
     - West
     - beside the ``input_logic`` region (471.81 to 871.81)
     - 479.22 to 708.54
   * - ``clk_fec``, ``m_axis_*``
     - East
     - the output channel, 234.89 to 434.70
     - 284.34 to 382.62
   * - ``s_axil_*``
     - South
     - 30 um from the core corner to 30% of the width (45.36 to 648.82)
     - 45.60 to 648.48
   * - Resets
     - South
     - 30% to 50% of the width (648.82 to 1,071.12)
     - 649.44 to 909.60
   * - ``test_mode``, ``scan_en``, ``scan_*``
     - South
     - 50% of the width to 40 um short of the SRAM columns (1,071.12 to 1,401.04)
     - 1,071.84 to 1,400.16

Clock, reset and power distribution
-----------------------------------

Clock trees
~~~~~~~~~~~

``clk_core`` enters at the southwest corner pin and runs as a buffered trunk of two ``sg13g2_buf_16`` to a
tap at the core centre. The centre tap drives an H of taps, one at each half and one in each quadrant, and
every ``clk_core`` sink is moved to the tap of its quadrant. The clock gates hang on the half taps, one
level up, so that the trees behind them start level with the quadrant trees. The tree builder then builds
only the leaf trees below the taps, the trees behind the clock gates and the roots of the other three
clocks, with clusters of 8 sinks because the kit's fanout limit of 8 binds the leaves too. A levelling
step adds a buffer ahead of any branch whose mean arrival lies more than one buffer delay before the
latest one.

The SRAM clock pins are taken off their nets before the trees are built. Left on them, the macros got a
branch of their own that arrived 0.37 ns before the registers, which costs that much setup on every write
and as much hold on every read. After the trees are built, each SRAM clock pin gets a buffer of its own
beside the pin, on the branch of the flops it works with. A port that is read joins the branch (quadrant
tap, clock gate or clock port) of most of the flops that capture its DOUT, since the reads have the least
setup slack of the block, and a port that is only written joins the branch of most of the flops that
launch into it. The buffer copies the leaf buffer of that branch, at the depth of those flops' leaf parents,
and hangs on the net with room nearest to the pin. A leaf of the next quadrant can lie nearer, but the read
then shares its clock path with its flops only down to the half tap and loses 0.1 ns or more to skew, as
``pilot_ram3`` did in release 1.0. ``make macro-clocks`` reports each SRAM clock pin's arrival against its
capture and launch flops.

Every path between ``clk_cfg`` and ``clk_core`` is timed as synchronous, so their mean insertions must lie
within 0.3 ns of each other. The ``clk_cfg`` tree is built at its own depth, and ``sg13g2_buf_4`` delay
buffers are then added at its port, one at a time, until it is no longer early by more than 0.06 ns. The
flow stops if the estimate is more than 0.15 ns late, because routing moves ``clk_cfg`` later. In the
closure sign-off the clock tree stage estimated the ``clk_cfg`` mean 0.008 ns after ``clk_core``'s, and
the routed layout has it 0.200 ns after at the slow corner. ``clk_adc`` and ``clk_fec`` have trees of
their own from their edge pins.

The figures below are from ``make check-clocks`` on the routed layout of the frozen RTL, without
derating (run record Closure sign-off). The corner pin is 2,111.52 + 1,406.16 = 3,518 um Manhattan from the far corner of the core.

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Insertion, slow (ns)
     - Skew, slow and fast (ns)
     - Limits (ns)
   * - ``clk_core``
     - 4,458
     - 1.472 to 1.685, mean 1.567
     - 0.213, 0.120
     - insertion 2.7, skew 0.6
   * - ``clk_cfg``
     - 395
     - 1.759 to 1.778, mean 1.767
     - 0.019, 0.005
     - skew 0.5, mean within 0.3 of ``clk_core``
   * - ``clk_adc``
     - 432
     - 0.569 to 0.643
     - 0.074, 0.032
     - skew 0.5
   * - ``clk_fec``
     - 417
     - 0.669 to 0.735
     - 0.066, 0.026
     - skew 0.5

In the closure sign-off the ``clk_cfg`` mean lies 0.200 ns after the ``clk_core`` mean at the slow corner
and 0.030 ns after it at the fast corner. In the sign-off at RTL freeze, before the ``header_ram`` move
and the second shift hold repair, it lay 0.136 ns and 0.022 ns after it, with a ``clk_core`` skew of 0.175
ns at the slow corner. A first trunk of four buffers, with the clock gates as ordinary quadrant sinks,
reached 2.98 ns of insertion and 1.38 ns of skew, because the trees behind the gates ended a level deeper
than the rest (run record Clock trunk from the corner pin).

With a spare list ``make check-clocks`` holds the listed cells to the spare rule (section Spare cells) and
leaves the clock pins of the listed spare flops out of the sinks.

A sink behind a clock gate counts in its domain with its own arrival. The check follows each gate's output
through buffers and inverters to the sinks that it clocks, and prints their number for each gate and each
domain. A gated sink passes when the clock reaches it at both corners no earlier than it leaves the gate.
The check fails when no clock leaves a gate, when a gate clocks no sink, and when a gated sink has no
arrival. On the layouts of releases 1.1 to 1.3 the tap gate clocks 144 sinks and the estimator gate 183,
all of ``clk_core``. ``make test-gated-sinks`` runs the check on release 1.2's routed DEF and on two copies
of it, one with the tap gate's clock input open and one with its output open, and both copies fail.

Clock gates
~~~~~~~~~~~

Release 2.0 gates the clock of every bank that the budget of section Power plans for, each through the
``clock_gate`` wrapper (``sg13g2_slgcp_1``), whose test enable is ``scan_en``. The placer leaves out nets
as large as a gated bank's clock, so it may leave a gate far from its flops. The clock tree stage
therefore places each gate of a tiered half, and each gate of the other domains, at the centre of the
flops it clocks before the trees are built. The two gates of release 1.1 keep the placer's places, so
that release rebuilds as it was signed off. The tree behind a gate is built by the tree builder like a
quadrant's, with clusters of 8.

The power patch follows these rules, and ``lp/gates.tsv`` lists every gate with its banks, flop count,
enable, enable depth and workload rate:

* A bank gets a gate when it takes a new value only on a symbol valid, a frame or pilot window, a register
  write or a counter event, and banks of one unit with the same load condition share a gate. A gate
  clocks at least 16 flops in ``clk_core`` and 8 in the other domains (the smallest are ``frame_sync``'s
  sums, 18, and the Gray counters' read values, 16). The Power section shows that a gate pays for itself
  from 8 flops even at an enable rate of 0.9, so the bound keeps the gate count within what the tree
  holds.
* The enable is a register's output or a cone of at most 7 logic levels after registers of the same
  domain, counted without buffers and inverters. The core counters' gates take ``clear_request`` from
  ``clk_cfg``, which is synchronous with ``clk_core`` and timed with it.
* A register that loads in every cycle but is used only with its valid is changed to load with its valid
  and then gated: the carrier loop's stages 0 to 6, its loop terms and rotator vectors, ``frame_sync``'s
  emitted words and read counts, and ``pilot_phase``'s interpolation stages. Every reader of a held value
  is qualified by the same valid.
* Ungated stay the SRAM-facing banks, the registers that drive the header SRAM's address or read enable
  (``frame_sync``'s take, position and release registers), the port registers (``input_i``, ``input_q``,
  ``input_valid``, the ``m_axis_*`` registers and the framer's skid buffer, the AXI4-Lite registers),
  every synchronizer stage, and small or always-loading banks.
* Every SRAM read enable already fired only when its data is used, so no read changed.

The equivalence checker, given release 1.2's RTL and the gated netlist with each gate taken as an enable,
proves a single gate equal to its enable but gives no answer on the block, because the held registers take
other values than release 1.2's in cycles without a valid symbol (``tools/``). The locked testbench holds
the two to one function.

In ``clk_core`` a half tap drives its two quadrant taps and at most six gates within the fanout limit of 8.
A half with more gates gets a tier of ``sg13g2_buf_16``: one buffer ahead of each quadrant tap, halfway to
it, and one for each group of up to 8 nearby gates, at the group's centre. Both kinds of branch then start
one buffer below the half tap. A half tap so holds up to 48 gates. In release 2.0 the tier, the domain
taps and the levelling buffers take 0.75 mW (section Release 2.0).

In ``clk_cfg``, ``clk_adc`` and ``clk_fec`` a domain with gates gets a tap for its free sinks at their
centre, beside the gates on the port net, or, with more than seven gates, a tier as in ``clk_core``. The
tap's tree and the gates' trees are then levelled like ``clk_core``'s branches.

A gate whose flops spread over a large area ends a level or two deeper than the quadrant trees. Once the
trees are built, the latest gates of a tiered half that end more than 0.1 ns after every quadrant tap
leave their tier buffer and hang on the half tap itself, one buffer earlier, while the half tap has room
under the fanout limit. The levelling step then works on every domain. Each branch (quadrant tap, domain
tap or gate) whose mean arrival at the slow corner lies more than 0.1 ns before its domain's latest
branch, as measured before the first round, gets a ``sg13g2_buf_4`` ahead of its tap or gate, in up to
six rounds. Holding the target fixed keeps a branch that overshoots by a little from dragging the whole
tree later round by round. The targets stay those of the
specification: ``clk_core`` insertion at most 2.7 ns from the corner pin and skew at most 0.6 ns, skew at
most 0.5 ns in the other domains, and the ``clk_cfg`` mean within 0.3 ns after ``clk_core``'s. The port
registers of ``clk_adc``, ``clk_fec`` and ``clk_cfg`` stay ungated and must lie within the sign-off's rule
of their domain's mean (2% of the period or 300 ps) at every corner. Because the gated branches are
levelled with the tap's, the mean stays at the port registers' branch.

A gate's clock arrives ahead of its flops' clocks by the delay of the tree behind it, about 0.6 ns at the
slow corner, so its enable has the period less that lead, the gate's setup and the uncertainty. The
enable is a register's output or a short cone of a few gates after registers of the same domain, never an
SRAM output or an input port. Every gate opens while its bank's reset is asserted, since the testbench and
the chip can hold a reset from power-up with no falling edge, and a flop behind a closed gate would never
see a clock edge in reset. The reset input of a gate's enable logic is a leaf of its domain's reset tree,
at the depth of the flops it clears. ``make check-gate-resets`` checks that every gate's enable cone holds
the reset of the flops behind it.

In release 2.0 the west half holds 23 gates and the east half 10, moved by up to 551 um to their flops'
centres, behind 3 and 2 tier buffers. Seven gates (three west, four east) move up to the half taps, and
levelling adds 47 delay buffers in ``clk_core``, 16 in ``clk_adc``, 10 in ``clk_fec`` and 3 in ``clk_cfg``.
The table gives ``make check-clocks`` on the routed layout with its spares, without derating.

.. list-table:: Clock trees of release 2.0
   :header-rows: 1

   * - Clock
     - Sinks
     - Gates
     - Insertion, slow (ns)
     - Skew, slow and fast (ns)
   * - ``clk_core``
     - 4,540
     - 33
     - 1.641 to 1.793, mean 1.713
     - 0.152, 0.082
   * - ``clk_cfg``
     - 410
     - 5
     - 1.525 to 1.639, mean 1.567
     - 0.114, 0.051
   * - ``clk_adc``
     - 433
     - 9
     - 0.873 to 1.072
     - 0.200, 0.085
   * - ``clk_fec``
     - 419
     - 7
     - 0.688 to 1.032
     - 0.345, 0.114

The ``clk_cfg`` mean lies 0.147 ns before the ``clk_core`` mean at the slow corner and 0.109 ns before it
at the fast corner, within the 0.3 ns that the synchronous paths allow.

The SRAM clock pins stay ungated, and so do the banks that capture an SRAM's read data or launch into its
address, data or enables. The SRAM clock step joins each pin to the branch of most of its ungated capture
or launch flops, as before, and stops if none is left. The 4 x 32 capture registers and the read address of
``pilot_phase`` are of this kind: the hold into ``pilot_ram2``'s read address was +0.072 ns in release 1.3,
and a read clock that shared its path only down to the half tap lost 0.1 ns or more in release 1.0.

Reset trees
~~~~~~~~~~~

Each reset synchronizer drives its domain's flops through its test mode multiplexer and a tree of its own,
which the reset tree stage of the flow (``flow/reset_tree.tcl``) builds after global placement. The
synchronizer's two stages and the multiplexer are placed at the centroid of the flops they clear. The flops
are grouped by placement, each group holding at most 8 flops within 60 um of its first one, and a buffer is
placed at the centre of each group. The buffers are grouped again by 8, level by level, until one root
buffer is left beside the multiplexer. Drive strength follows the level: ``sg13g2_buf_2`` at the flops,
then ``sg13g2_buf_4`` and ``sg13g2_buf_8``, and ``sg13g2_buf_16`` at the root. The tree's nets and buffers
are kept from the later repair passes, so that they can neither rebuffer it nor size it down. Timing-driven
placement would otherwise buffer each root net as chains of small buffers, as in release 1.0, whose core
tree held flops at 25 different depths. The copies synchronized on both edges that clear the registers read
across the ``clk_cfg`` and ``clk_core`` boundary have trees of their own. The two stages of each
synchronizer are cleared from the reset pin directly and belong to no tree.

Each buffer level multiplies the reach of a tree by 8, so a domain of N reset flops needs ceil(log8 N)
levels, counted as the buffers between the multiplexer and a flop's RESET_B pin. For the 2,262 flops of
``u_core_reset`` that is four levels, since 8^3 = 512 < 2,262 <= 8^4 = 4,096, and the other domains, of 74
to 276 flops, need three. The flops of a domain may lie at two depths at most.

No delay stage is needed at the roots. In scan shift the release is timed from the reset port, whose input
delay starts at the mean arrival of the domain's clock. A flop's removal then needs the path from the port
to its RESET_B pin to take no less than its clock's lead over the mean (under 0.07 ns at the fast corner),
plus the 0.05 ns of hold uncertainty, less the removal time of the flop (-0.07 ns for ``sg13g2_sdfrbp_1``),
which is under 0.1 ns in all. The port buffer, the multiplexer and the levels take more than 0.5 ns at the
fast corner.

The release of ``u_core_reset`` must reach its last flop no more than 2.2 ns after the latest ``clk_core``
insertion at those flops, at the slow corner with the constraints' derating. That is the second stage's
clock to output (0.38 ns), the multiplexer (0.24 ns) and 0.40 ns for each of the four levels. A release this
late still leaves more than 5 ns of recovery slack in the 8.333 ns cycle.

.. list-table:: Reset trees of the release 1.1 sign-off
   :header-rows: 1

   * - Synchronizer
     - Clock
     - Reset flops
     - Levels
     - Buffers
     - Placed at (um)
   * - ``u_core_reset``
     - ``clk_core``
     - 2,262
     - 4
     - 390
     - 792.2, 563.6
   * - ``u_core_crossing_reset``
     - ``clk_core``
     - 77
     - 3
     - 15
     - 670.6, 160.5
   * - ``u_cfg_reset``
     - ``clk_cfg``
     - 276
     - 3
     - 44
     - 636.6, 142.2
   * - ``u_cfg_crossing_reset``
     - ``clk_cfg``
     - 74
     - 3
     - 16
     - 542.2, 159.2
   * - ``u_adc_reset``
     - ``clk_adc``
     - 74
     - 3
     - 13
     - 150.8, 512.4
   * - ``u_fec_reset``
     - ``clk_fec``
     - 261
     - 3
     - 43
     - 1,597.9, 310.3

``u_core_reset`` also drives one logic gate, which its tree reaches at the flops' depth.

Two checks of the routed layout hold the trees to these targets. ``make check-resets`` traces the final
netlist and passes when each of the 3,024 reset flops is reached from its synchronizer with no register in
between and no reset net has a fanout above 8. ``make check-reset-trees`` reads the routed DEF and the
flow's SPEF into the layout tool with the functional constraints and walks each tree down from its
multiplexer. Both are part of ``make checks``. To check another layout, you set ``RESET_TREE_DEF`` and
``RESET_TREE_SPEF``. With a spare list both hold the listed cells to the spare rule (section Spare cells),
count no listed spare flop as a reset flop, and fail if a tree reaches one.

.. list-table:: Results of ``make check-reset-trees``
   :header-rows: 1

   * - Result
     - How it is taken
   * - Reset flops
     - The RESET_B pins that the walk reaches through buffers, delay cells and inverters
   * - Levels
     - The buffers, delay cells and inverters between the multiplexer output and a flop's RESET_B pin,
       with the number of flops at each level
   * - Delay stages
     - The buffers after the multiplexer that are each the only load of the net before them, less the
       root buffer that ends such a chain
   * - Buffers
     - The tree's buffers by master, and the buffers between the second stage and the multiplexer
   * - Release
     - The earliest and latest rising arrival at RESET_B from the domain's clock, with the propagated
       clock latency and the constraints' derating, at the slow and fast corners
   * - Insertion
     - The earliest and latest arrival of the domain's clock at the clock pins of the same flops, taken
       the same way
   * - Recovery and removal
     - The worst slack of the domain's flops at both corners, for information

The check fails when the flops of a domain lie at more than two depths, when a tree is deeper than
ceil(log8 N) levels, or when the release of ``u_core_reset`` misses its margin. It also fails when it
cannot find or read what it needs: a synchronizer, its clock or its multiplexer, an arrival, or a line of
an arrival report. Every RESET_B pin that is neither tied high nor a synchronizer stage must be reached
from exactly one tree, without inversion. ``make test-reset-trees`` runs the check on a small netlist with
the six synchronizers and on spoiled copies of it, one fault at a time. On the routed layout of release 1.0
the check fails on every domain, with 13 faults: the core tree holds flops at levels 5 to 29, and its
release reaches the last flop 5.725 ns after the latest ``clk_core`` insertion.

Clock gates and resets
~~~~~~~~~~~~~~~~~~~~~~

A gate that opens only on its load condition lets no reset value into its flops in simulation. The
testbench holds every reset asserted from time 0 with no falling edge, so the flops behind a closed gate see
neither a reset event nor a clock edge and keep their initial value. Every clock gate must therefore open
while the reset of its flops is asserted, or clock no flop that has a reset.

``make check-gate-resets`` holds every gate of the synthesized netlist to this rule, and ``make lp`` runs
it on release 2.0's final netlist. To check another netlist, you set ``GATE_NETLIST``. The check reports each
gate as below and fails on any gate with a fault.

.. list-table:: Results of ``make check-gate-resets``
   :header-rows: 1

   * - Result
     - How it is taken
   * - Domain
     - The clock port that the gate's clock input reaches back through buffers and inverters
   * - Flops
     - The flops whose clock pin the gate's output reaches through buffers, inverters and lower gates
   * - Reset flops
     - The flops among them whose RESET_B is not tied inactive
   * - Reset in enable
     - Whether the combinational cone of the gate's enable holds a net of the reset tree of those flops,
       and the pins at which the reset enters it

The cone stops at register and SRAM outputs and at ports. The reset tree holds every net between the
synchronizer's second stage and the RESET_B pins of the gated flops, and every net that buffers and
inverters drive from those nets. Where the flops take resets from several synchronizers, the cone must hold
a net of each of their trees. Besides a missing reset, the check fails on a gate that clocks no flop, a
test enable that is not ``scan_en`` through buffers, a gated reset flop that no synchronizer drives, a net
of an enable cone that nothing drives, and a cell without a Liberty view.

On releases 1.1 to 1.3, whose layouts stay as they were signed off, the check fails on the estimator gate,
so their ``make checks`` leaves it out. Of the 183 flops behind
``u_pilot_phase.u_estimator_gate``, 104 have a reset, and its enable cone holds no net of the core reset
tree. The tap gate passes, because the core reset enters its enable at one NAND input. ``make
test-gate-resets`` runs the check on a small netlist with three gates (``tests/cases/gates``) and on
spoiled copies of it, one fault each, and on release 1.3's routed netlist. A copy of that netlist whose
estimator enable is ORed with the core reset passes, and the same copy with the tap gate's reset input
tied low fails.

Power grid
~~~~~~~~~~

The standard-cell rails are Metal1 followpins, 0.44 um wide. Vertical TopMetal1 stripes, 4 um wide and
4 um apart, run in VDD and VSS pairs at a 75.6 um pitch across the whole die and are the block's supply
pins. Vias join each rail to each stripe. Over every SRAM, horizontal Metal5 stripes, 2 um wide at a
20 um pitch, cross the macro's Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` straps and join the TopMetal1
stripes. Since 47 / 20 > 2, every 47 um ``VDD!`` strap crosses at least two VDD stripes in either
orientation. TopMetal2 is left to the chip.

The chip feeds the block where its TopMetal2 straps, 5 um wide at a 150 um pitch, cross the TopMetal1
stripes. The static IR drop of at most 3% per rail is the block's share, from those feed points to the
cells. With the first strap 75 um above the south edge, 10 straps cross the 1,436.40 um die, and the 28
stripe pairs give 280 feed points per net. The stripe positions are listed in the integration notes,
section Supplies and IR drop. ``scripts/feed_points.py`` lists the points from a routed DEF,
and ``make feed-points`` writes them into the sign-off configuration.

Scan
----

After the floorplan every flip-flop is swapped for ``sg13g2_sdfrbp_1`` with its scan enable on
``scan_en``, except the first stage of each synchronizer (``sync_stage1``), which stays out of the chains
because it may go metastable. Release 1.2's netlist has 5,669 scan flops and 102 such first stages. The
clock gates take ``scan_en`` as their test enable, so every gated register shifts.

After global placement the scan flops are stitched by location into eight chains, each within one clock
domain, so no lockup latch is needed. The ``clk_core`` flops are sorted by x and cut into five groups of
equal size. Within each group the chain climbs the west half in 40 um bands, alternating in direction,
and returns down the east half, so both ends lie near the test pins on the south edge. ``scan_in[k]``
drives the first flop's scan data input, and the last flop drives ``scan_out[k]`` through an AND with
``test_mode``. Every port has a buffer, and those of the test ports are kept from later repair. Timing
repair may insert buffers or inverter pairs between flops, which the floorplan check traces through.
That check (``make check-floorplan``) fails when a scan flop is on no chain. With a spare list it holds the
listed cells to the spare rule (section Spare cells) on the placed DEF and leaves the listed spare flops
out of the chain coverage.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops, release 1.1
     - Flops, release 1.2
     - Flops, release 2.0
     - Flops, release 2.1
   * - 0, 1
     - ``clk_core``
     - 882 each
     - 882 each
     - 898, 899
     - 898, 899
   * - 2
     - ``clk_core``
     - 882
     - 906
     - 898
     - 901
   * - 3
     - ``clk_core``
     - 882
     - 940
     - 899
     - 899
   * - 4
     - ``clk_core``
     - 883
     - 883
     - 899
     - 899
   * - 5
     - ``clk_cfg``
     - 341
     - 356
     - 356
     - 358
   * - 6
     - ``clk_adc``
     - 423
     - 423
     - 424
     - 424
   * - 7
     - ``clk_fec``
     - 397
     - 397
     - 399
     - 399

Five ``clk_core`` chains bring the longest chain to 883 flops, so one load takes 883 x 40 ns = 35.3 us at
the 25 MHz shift clock. The ECO of release 1.2 puts each of its 97 new flops after the nearest chain flop
of its clock, so the 82 flops of ``carrier_lock`` join chains 2 and 3, which pass beside it, and the 15 of
LOCK_CONFIG join chain 5. The longest chain then holds 940 flops, and one load takes 37.6 us. Release 2.0 is stitched again by the release flow from its own placement. Its 5,672 scan flops (three more, one for each Gray counter's load delay) give five ``clk_core`` chains of 898 or 899 flops, and one load takes 36.0 us. Release 2.1's five new flops join the chains by the rule of section Metal-only changes: the three in ``clk_core`` all join chain 2, which passes beside them, and the two in ``clk_cfg`` chain 5, so the longest chain holds 901 flops and one load takes 36.04 us. In ``shift`` every clock port carries that clock, so the paths between the
domains' trees, including those into the synchronizer first stages that ``func`` releases, are timed for
hold. They are repaired in a stage of their own that reads the shift constraints alone, with a margin of
0.15 ns, after the clock trees are built. Routing moves the ``clk_cfg`` tree later than the placement
estimate foresees, so a second repair on the global routes adds a margin of 0.05 ns (run record Input path).

Power
-----

The power figures below are release 1.3's, from its sign-off power run before any change for power: the
typical corner, mode ``func``, and the activity of the final netlist over the whole workload run from 0 ns
(59,129 ``clk_core`` cycles, 492.8 us, 29,502 input symbols). The block takes 50.72 mW there, against a
limit of 40.5 mW for release 2.0. Release 2.0 takes 35.25 mW in the same run on its own layout (section
Release 2.0). The tables of release 1.3 are generated by ``make power-tables``, which runs
``power/workload_counts.py`` and ``power/tables.py`` on the sign-off power run, the final netlist, the
typical-corner Liberty and the bank list ``power/banks.tsv``. ``make power-tables-lp`` runs the same
scripts on both releases and writes the tables of release 2.0. You regenerate them after each sign-off
run. The script fails when the bank rows miss the sign-off's sequential or clock figure by more than 1%, and
``make test-power-tables`` shows it failing on a copy of the run's instance table with one register raised
by 1 mW.

Groups and units
~~~~~~~~~~~~~~~~

The sign-off puts each cell in one group, in this order: the SRAM macros, the cells that carry a clock on an
output (clock buffers and clock gates), the registers, and the rest as combinational logic. Leakage is
12 uW in all and is given apart. Registers and macros belong to the unit in their instance name, and the
registers at the top level (reset synchronizers, status, event counters) to ``demod``. Combinational cells
are not named by unit, so each one takes the unit of the nearest register or macro input that it feeds,
found by a breadth-first search backwards from every register and macro input. A clock tree cell's power is
shared equally among the clock pins below it and follows their units.

.. include:: power_units.inc

Clock tree
~~~~~~~~~~

The table gives each level of every tree: the ``clk_core`` trunk, the centre, half and quadrant taps, the
levelling buffers (``clk_core`` branch delays), the ``clk_cfg`` root delay, the tree levels counted below
the last tap or delay buffer, the leaf level, the buffers beside the SRAM clock pins, and the two clock gates
with the trees behind them. The leaf level carries more than half of the tree's power.

.. include:: power_clock_tree.inc

Register banks
~~~~~~~~~~~~~~

A bank is one RTL register, or a group of registers with one load condition, of one unit. ``power/banks.tsv``
lists every bank of release 1.2's RTL with its clock, its registers, its load condition as an expression
over the unit's signals, and whether it has a reset, faces an SRAM or is a port register. Where the
registers of a group load under slightly different conditions, the condition is their union, so that a gate
on it is safe. A condition that names ``$k`` stands for one copy per entry of an array (a FIFO word, a queue
entry), and the bank's rate is the mean over its copies. The optional ``valid`` column gives, for a bank
that loads in every cycle, the condition under which its value is used.

The enable rate is the number of cycles of the bank's clock in which its load condition is true, divided by
the clock's cycles in the run. It is counted by a simulation of the workload with the locked testbench and a
monitor module compiled beside it, which reads the conditions through hierarchical references. An unknown
condition counts as false. The table script checks the reset column and the clock of each bank against the
netlist, and stops if a register lies in no bank or in two.

The clock-pin power of a flop is its clock-pin energy per cycle times its clock's rate. The Liberty gives
``sg13g2_sdfrbp_1`` about 0.021 pJ a cycle on ``CLK`` (rise and fall of the group for a held flop, at a
0.1 ns slew), which is 2.5 uW at 120 MHz. The sign-off's power analysis adds the cell's unconditional
``CLK`` group to that state group, with the same energy, so a quiet flop reads 0.043 pJ a cycle, 5.2 uW at
120 MHz, and a flop whose D differs from Q reads a little less because its state group weighs less. The
tables use the energy read off the quiet flops of the run, because the limit is judged by that run:
0.0430 pJ for ``sg13g2_sdfrbp_1`` and ``sg13g2_sdfrbp_2`` and 0.0530 pJ for ``sg13g2_dfrbpq_1``. The rate is
that of the flop's own clock pin in the run, so the equalizer taps and the pilot estimator, which already
sit behind clock gates, show their gated rate. The rest of a flop's power is data power.

The leaf-tree share is the power of the clock buffers and gates below the taps, shared equally among the
clock pins that each one drives through its subtree. The trunk, the taps and the delay buffers are shared in
the same way and shown as one line, because a gate in a bank saves nothing above it.

.. include:: power_banks.inc

The rows add up to the sign-off's figures as follows. The sequential rows hold the 145 spare flops too, whose
clocks are tied.

.. include:: power_check.inc

SRAM ports
~~~~~~~~~~

Port A of each macro is written and port B is read. The accesses are the cycles with the port's enable
asserted, counted by the same workload simulation, and the energy is the Liberty's ``A_CLK`` or ``B_CLK``
energy of one write or read at the typical corner. The access power is an estimate from that energy alone.
The sign-off's figure is lower, because its power analysis weighs each macro clock-pin state by the
static probabilities of ``MEN``, ``WEN`` and ``REN`` taken as independent, where the wrapper ties them
together. The limit is judged by the sign-off's figure, so the budget keeps it.

.. include:: power_sram.inc

Every read of the workload is used. ``header_ram`` is read 23,742 times, once for each of the 23,022
symbols that ``frame_sync`` sends and 90 times for each of the 8 header decodes, and the pilot buffer is read
once for every two symbols that ``pilot_phase`` sends. No saving is taken from SRAM reads.

Budget
~~~~~~

A clock gate in a bank saves (1 - enable rate) of its clock-pin power and of its leaf-tree share, less the
gate's own power. The gate's power is taken as the larger of its Liberty figure and the worst gate of the
run, the equalizer's tap gate at 5.1 uW. A bank is worth a gate from the number of flops in the table
below. In area a gate pays for itself from two flops, because a gated bank no longer needs the enable
multiplexer in front of each flop.

.. include:: power_gate.inc

These banks stay ungated: the SRAM-facing banks, which capture SRAM read data or launch into an SRAM address,
data or enable, and the port registers of ``clk_adc``, ``clk_fec`` and ``clk_cfg``.

.. include:: power_ungated.inc

A bank that loads in every cycle but is used only with its valid (the carrier loop's pipeline stages, the
rotator vectors) is changed to load on its valid and then gated at the valid's rate. Holding it also stops
the changes that its registers would take in cycles without the valid, and the toggles that they cause in
the logic it feeds up to the next registers. The same workload simulation counts, for each such bank of
release 1.2, the cycles in which its registers change after a cycle with the valid and after one without
it. The energy of one change is the bank's data power and the combinational power of its fanout, times the
run's length, over all its changes. The held saving is that energy times the changes without the valid, so
it is the data and fanout power times the share of changes that fall outside the valid. A bank whose input
already holds between valids saves nothing. Stage 0 of the carrier loop changes once without its valid in
the workload against 21,834 times with it, because the output register of
``pilot_phase`` holds between symbols, so its held saving is about zero. Stage 6 changes 37,275 times without
its valid against 21,870 with it and keeps 426.3 uW. The changes are planned from the largest saving down
until the budget lies 2 mW below the limit, which leaves room for the estimates. The other banks are a
reserve.

.. include:: power_savings.inc

.. include:: power_budget.inc

Release 2.0 takes the planned changes, and many of the reserve, with the 54 gates of its gate list
(``lp/gates.tsv``): 33 in ``clk_core``, 5 in ``clk_cfg``, 9 in ``clk_adc`` and 7 in ``clk_fec``. That is more
than the six that a half tap holds, so they are placed in a tier of their own under the half taps. Gating the
words of ``in_fifo`` and the queue entries of ``out_fifo`` moves the ``clk_adc`` and ``clk_fec`` means away
from their port registers, so those branches must be levelled with them. Every gate opens while its bank's
reset is asserted.

Release 2.0
~~~~~~~~~~~

Release 2.0 is laid out again from release 1.2's RTL with the power patch, and its sign-off power run uses
the same corner, mode and workload as release 1.3's. It takes 35.25 mW, which is 15.47 mW less than
release 1.3 and 3.05 mW under the budget, against the limit of 40.5 mW. The groups are the sign-off's own
figures.

.. include:: power_lp_groups.inc

Most of the saving lies in the sequential group, whose 12.17 mW is the clock-pin power of the flops behind
closed gates. The clock tree falls by 2.68 mW, because the leaf trees behind the gates switch only while
their gates are open, and this is net of the 0.75 mW that the gate tier, the domain taps and the levelling
buffers add. The combinational group falls by 0.61 mW, mostly in the carrier loop (1.92 to 1.48 mW) and the
carrier lock (0.30 to 0.10 mW), whose operands are now held outside their valid. By unit, the budget
columns are those of section Budget.

.. include:: power_lp_units.inc

The clock tree of release 2.0 has rows of its own for the gate tier (``clk_core_tier_*``,
``clk_adc_tier_*``), the domain taps (``clk_cfg_tap``, ``clk_adc_tap``, ``clk_fec_tap``), the levelling
buffers (``clk_*_branch_delay*``) and the clock gates. The tier takes 0.331 mW in 12 ``sg13g2_buf_16``, the
taps 0.046 mW in 3 and the levelling 0.376 mW in 76 ``sg13g2_buf_4``, against 0.038 mW of levelling in
release 1.3. The script fails when the netlist holds a cell of one of these kinds that its row does not
count, and ``make test-power-tables-lp`` shows it failing on a copy of the netlist with one tier buffer
that hangs from no clock.

.. include:: power_lp_clock_tree.inc

Each gate's enable rate is the share of its domain's cycles in which its enable (the ``GATE`` input of the
gate cell) is 1. The same monitor counts it in a simulation of the workload on release 2.0's RTL, with the
gates of the gate list (``make power-gate-counts``). The gate, its flops and the tree behind it are taken
from release 2.0's run. The release 1.3 column holds the same flops with their leaf-tree share in release
1.3, or the mean flop of their bank where the patch renamed them (the words of both FIFOs), and the saving
is the difference. The largest savings come from the decode gate (3.68 mW), the pilot queue gate
(2.36 mW), the post gate (0.98 mW), the history gate (0.54 mW) and the equalizer's line gate (0.53 mW).
Two gates save nothing. The carrier loop's flag gate opens in 0.742 of the cycles and drives 49 flops
through 16 buffers, and its flops and tree take 0.13 mW more than in release 1.3. The equalizer's product
gate, at 0.778, comes out even.

.. include:: power_lp_gates.inc

The share of each domain's flops behind gates is given below. The port registers, the SRAM-facing banks,
the synchronizers and the FIFO pointers are among the flops on free branches.

.. include:: power_lp_domains.inc

The banks of release 2.0 are those of ``power/banks.tsv``, which also names the registers that the patch
renamed. A bank's rate is the rate of the gate above each of its flops, averaged over its flops, and 1 for
a flop on a free branch. The rows must again add up to the sign-off's sequential and clock figures within
1%, and the script fails otherwise.

.. include:: power_lp_banks.inc

.. include:: power_lp_check.inc

The gates share enables, so a bank can be clocked more often than its own load condition asks. For each
change that the budget plans, the table gives the gates above its flops in release 2.0's final netlist, the
flops behind them, their rate weighted by flops, and the saving at that rate with each gate's power shared
by its flops. The script fails when a bank planned as gated has no flop behind a gate of the gate list,
and ``make test-power-tables-lp`` shows it failing on a copy of the list without
``u_pilot_phase.u_close_gate``. A rate that differs from the plan is only reported. The pending frame was
planned at 0.000, but 62 of its 79 flops sit behind the search gate, which is open in 0.499 of the cycles,
and ``pending`` and ``pending_release`` stay ungated, so it saves 221.9 uW against 565.7 uW. The decoder
transform saves 53.1 uW less, because the decode gate is open in 0.030 of the cycles against its bank's
0.009, and the input FIFO words 43.5 uW less, because a pair gate opens for either word of its pair.
Together the planned changes save 12.01 mW at their gates' rates, 0.41 mW less than planned.

.. include:: power_lp_plan.inc

Spare cells
-----------

Release 1.3 places spare cells in the base layers of release 1.2's routed block, so that a fix found after
the base layers go to mask can be made in metal alone. The spares change no function, and no start cell
moves for them. The ECO's scripts in ``spare/`` place them (run record Release 1.3 sign-off).

Release 2.0 takes the same plan on its own routed layout (``make lp``). The plan derives the distance
again from that layout's slack, and the tightest unit is then ``u_carrier_loop``, whose tenth-percentile
setup slack of 1.307 ns gives a detour budget of 0.654 ns and a distance of 120 um. 140 clusters hold
1,355 spares and 551 ties. A layout of the release flow has its reset trees built whole, so the reset
parents step keeps them (``spare/keep_resets.tcl``). The tables below are release 1.3's.

Mix
~~~

Every cluster holds the same ten cells, all of them masters that the flow already places:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Use in a metal-only fix
   * - ``sg13g2_inv_1``
     - 2
     - inverting a signal, or an inverter pair as a short delay
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 1 each
     - gating a signal with a new condition
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - an AND-OR or OR-AND term in one level, the commonest gates of the netlist after the inverter
   * - ``sg13g2_mux2_1``
     - 1
     - selecting between an old and a new value
   * - ``sg13g2_xor2_1``
     - 1
     - inverting a bit under a condition, or a comparison
   * - ``sg13g2_buf_8``
     - 1
     - driving a long or heavily loaded net, as the reset trees' third level does
   * - ``sg13g2_sdfrbp_1``
     - 1, 3 in a focus cluster
     - a new register, with scan and an asynchronous reset like every flop of the block

The cluster covers 168.7 um2 of sites, and a focus cluster 306.6 um2. Its inputs are tied through
``sg13g2_tielo`` and ``sg13g2_tiehi`` cells of its own, each driving at most 8 pins, the library's fanout
limit: three and one for a cluster, four and one for a focus cluster. A fix that adds a register of more
bits than the nearest clusters hold takes flops from farther clusters, and its new paths must then be
timed; a wide new register is beyond a metal-only fix.

Distance and count
~~~~~~~~~~~~~~~~~~

A metal-only fix of a path takes a signal from its driver to a spare and back to the sink. That detour
must fit within half the setup slack that most paths of the unit keep, taken as the tenth percentile of
the setup slack of the unit's registers at the slow corner on release 1.2's routed database. The detour is
timed from the slow library for a drive-1 ``sg13g2_nand2_1`` as the unit's driver and as the spare. The
driver keeps its own net, two gate loads and 40 um of wire, and also drives one leg of the detour and the
spare's input, and the spare drives the other leg and the sink. The wire has the resistance and
capacitance of the flow's slow corner (2.07 ohm and 0.194 fF per um), the sink sees the slower slew, and
the sign-off's late derate of 5% applies to the whole. A detour of 2 x 100 um then costs 0.567 ns and one
of 2 x 133 um 0.708 ns. The driver's other sinks see only the driver's part of that, which is less. The
tightest unit of 50 registers or more sets the distance:

.. include:: spare_plan.inc

So no standard cell may lie farther than 133 um (Manhattan) from a spare gate of each kind, since a fix
wires to one particular cell. The spare flops are placed with their clusters and their reach is reported,
not held to that distance: a new register starts a new register stage rather than lengthening a path,
and in the crowded middle of the block the nearest run of free sites as wide as the flop (18.24 um) lies
up to 148 um from some cells, so no placement of a flop can hold them all within 133 um.

Clusters go first where a late change is most likely: ``csr`` with its read multiplexer, ``carrier_lock``,
``carrier_loop``, the header decoder of ``frame_sync``, the output framer and the control of both FIFOs
each get one cluster for every 300 of their registers, at least one, spread over their registers. The
reset synchronizers and the flush handshakes of both FIFOs, a few flops each along the edges, get as many
clusters as leave every one of their flops within reach. These focus clusters hold two more flops.
Elsewhere the clusters stand on a staggered grid: rows 121 um apart with points 242 um apart, alternate
rows offset by half of that, so that no point lies farther than 121 um from a grid point. That is the
distance less 12 um, which the cells of a cluster may lie from its centre on the free sites around it. A
grid point is used only where a standard cell within reach is not yet served, and one that falls inside
a macro or its halo moves to the nearest cell. Where that move leaves cells unserved, a further cluster
goes to the cell that serves most of them. Of the grid's offsets, in steps of a quarter of the pitch, the
one that needs the fewest clusters is kept.

The plan then places every spare on the free sites of the rows, found from the rows and the placed cells
of the database: each cell of a cluster, the widest first, takes the free run of sites nearest the
cluster's centre, and no run straddles the edge of the input logic region. Where a cell is then out of
reach of a spare gate of some kind, a single spare of the kind missing most goes to the free run nearest
the cell that it serves most of. The units come from the registers' instance names and the free sites
from the rows, so no coordinate is typed into the scripts.

The plan gives 111 clusters, 17 focus clusters, 85 on the grid and 9 in its gaps, and 4 single spares.
They hold 1,148 spares (21,145 um2) and 465 ties (3,375 um2). The spares are 2.5% of the 46,057 placed
cells of release 1.2, 3.5% with their ties. The count follows from the distance: a grid whose reach fits
the equalizer's slack needs about 90 clusters on its own, because the rows lie in channels between the
SRAMs. The placed utilization, counted as for the routed block (the cells without fill, with the SRAMs,
over the core), goes from 59.7% to 60.6%.

Placement and connections
~~~~~~~~~~~~~~~~~~~~~~~~~

With the fill taken out and every start cell locked, each spare is put on the sites that the plan found,
and the legalizer only checks them. The rows stop at the macro halos and the floorplan's placement
blockages, so no spare enters them, and spares may stand in the rows of the pilot and output channels. A
spare inside the input logic region joins the region's group, decided for each cell from its own place.

Every input of a spare is tied: the flop's clock, data, scan data and scan enable low and its active-low
reset high, every gate input low. Every output is left open. Spares, ties and tie nets are marked
dont_touch, so that no repair or routing step takes one. A spare flop whose clock is tied is no sink of
a clock tree and adds no load or skew to it. One hung on a leaf now would load the tree and still need no
clock change later, but it would also take a leaf slot and a scan position that the fix may want
elsewhere. The spare flops are on no scan chain and on no reset tree.

Checks of the spare cells
~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO writes ``build/spare/spare_list.tsv``, one line for each spare and each tie with its kind
(``spare`` or ``tie``), instance name, master and cluster. The clock, reset, reset tree, floorplan and scan
shift checks take this list and hold every listed cell to the spare rule:

- The cell is in the layout, with the listed master, and a listed tie is a ``sg13g2_tielo`` or
  ``sg13g2_tiehi``.
- Every input of a spare is driven by one listed tie of its own cluster and by nothing else, a
  ``sg13g2_tiehi`` for a flop's RESET_B and a ``sg13g2_tielo`` for every other input (a flop's CLK, D, SCD
  and SCE, every gate input).
- Every output of a spare is open: it has no net, or a net with no other pin and no port.
- Every listed spare and tie stands in a row, on the row's site grid and in its orientation, and overlaps
  neither a macro halo nor a placement blockage of the floorplan.

A check fails on any fault of the rule, so a listed name that the layout does not hold fails. Each prints
how many spares and ties it held to the rule. The listed spare flops are then no clock sinks, reset flops
or chain flops, and every other cell is judged as before, so a check of release 1.3's layout judges
exactly the sinks, reset flops and chain flops of release 1.2's. A check fails if a reset tree or a scan
chain reaches a listed spare. Without the list every check runs as in release 1.2.

The checks that read the routed DEF into the layout tool take the list from the environment variable
``CHECK_SPARE_LIST``, which their make targets always set, empty when there is no list. Started without
it, they fail. The Python checks take ``--spares LIST`` from their command line alone, and those that read
the netlist also take ``--spare-def DEF`` for the places of the cells. Only ``make spare-checks`` sets the
make variables ``CHECK_SPARE_LIST`` and ``CHECK_SPARE_DEF``, on the command line of each check that it
runs, so a list left in the environment never turns the spare rule on. Without a list the layout tool's
checks print that no spare list is read. ``make spare-checks`` runs all the release's own checks on
``build/spare`` with its list, as ``make eco-checks`` does on the ECO of release 1.2, and
``SPARE_CHECK_TARGETS`` can name fewer of them. It passes but for the listed four-state case of the netlist
(test plan, section Open items).

``make test-stray-spare-list`` leaves release 1.3's list in the environment under both names and runs the
clock, reset and reset tree checks on release 1.2's layout, which pass and read no list. It then runs those
checks through ``make spare-checks`` with the name of a missing list in the environment, and each still
holds the spares to the rule. On the checks as they read the environment before, the first part fails with
1,613 faults of the spare rule, one for each listed cell, since release 1.2's layout holds none of them.

``make test-spare-checks`` runs the five checks on a built spare layout and on spoiled copies of it, which
a script in the layout tool writes from a copy of the final database, one fault each. The unspoiled layout
passes every check. The floorplan check runs there without its outline group, which reads the floorplan's
DEF and no spare. The test takes about a minute, three checks at a time.

.. list-table:: Results of ``make test-spare-checks``
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Copy
     - Clocks
     - Resets
     - Reset trees
     - Floorplan
     - Scan shift
   * - Unspoiled
     - pass
     - pass
     - pass
     - pass
     - pass
   * - D of a spare flop left open
     - fail
     - fail
     - fail
     - fail
     - fail
   * - Output of a spare buffer moved onto a working flop's D
     - fail
     - fail
     - fail
     - fail
     - fail
   * - Spare inverter moved into the halo of ``out_ram0``
     - fail
     - fail
     - fail
     - fail
     - fail
   * - Spare flop taken off the list
     - fail
     - pass
     - pass
     - fail
     - fail
   * - Name listed that the layout does not hold
     - fail
     - fail
     - fail
     - fail
     - fail

A spare flop taken off the list is judged as a working flop. Its clock reaches no sink and it is on no
chain, so the clock, floorplan and scan shift checks fail. Its reset is tied high, so it is no reset flop,
and both reset checks pass, as they would on any flop with a constant reset.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A fix made after the base layers go to mask may change only Metal1 to Metal5 and the vias between
them (Via1 to Via4). TopMetal1 carries the supply grid and TopMetal2 belongs to the chip, so TopVia1,
TopMetal1, TopVia2 and TopMetal2 stay as they are, as do the cells, their places and the fill. The base
layers that went to mask are release 2.0's, so a fix starts from release 2.0's final DEF and GDS. Its
sign-off configuration has a ``[frozen]`` table whose ``keep`` holds ``base_layers`` (the same cells in the
same places, fill too) with the ports, pins, pin order and outline, and whose ``layers`` names ``TopVia1``,
``TopMetal1``, ``TopVia2`` and ``TopMetal2``, the masks that it must not touch.

The base masks (Activ, GatPoly, Cont, the wells and implants) come from the cells, which ``base_layers``
compares in the DEF. A shape that reaches the GDS by another route would escape it, so the fix also
compares every layer but Metal1 to Metal5 and Via1 to Via4 of its GDS with release 2.0's, by an XOR in
KLayout, and must find no difference.

A spare takes part by cutting its inputs from their ties and joining them and its output to the fix's
nets. A spare flop that is used joins the clock as the SRAM clock pins do (section Clock trees): the
branch of the flops that it exchanges data with, behind the same clock gate if those flops are gated, and
on that branch the nearest leaf with fewer than 8 loads. Its reset follows what the register does: a
register read or written across the ``clk_cfg`` and ``clk_core`` boundary takes a leaf of the crossing
copy of its domain (``u_core_crossing_reset`` or ``u_cfg_crossing_reset``), any other reset register a
leaf of its domain's main tree, each at that tree's depth and with room, and a register with no reset in
the RTL keeps RESET_B tied high. The flop joins the nearest chain of its domain after the flop that it
follows, as release 1.2's flops did, and its scan enable joins the nearest ``scan_en`` net with room.
Each join changes a leaf's skew and a chain's length, so the fix's sign-off times hold in both modes.

The metal stage runs no repair, placement, fill or legalization command, because each of them can add,
move or resize a cell, and the spare mix holds no antenna diode. Hold on a new path is mended with spare
inverter pairs or buffers, or a longer route, never a new or resized cell. Antennas are checked after
detailed routing, and a violation is mended by a jump to a higher metal near the gate or by splitting the
net at a spare buffer. The stage stops if any instance was added, removed, moved or resized against the
start DEF.

Spares in use are working cells. They leave the spare list, and the own checks judge them as every other
cell. The distance of the spare plan is a rule of the spares as placed in the base layers, which a metal
fix keeps unchanged, and a cluster holds one gate of most kinds, so a fix leaves the cells near the spares
it used farther from a spare of that kind. The own checks of a fix report the reach that it leaves for a
later fix (``spare/measure.py --report``) and do not hold it to the distance.

Release 2.1
~~~~~~~~~~~

Release 2.1 adds LOCK_LOST and the new ID (interface specification, section Loss of lock) to release
2.0's routed block in metal alone. The RTL of the change is release 2.0's with one patch
(``eco/lock_lost_rtl.patch``): a seventh clear request and its re-arm in ``csr``, and beside the
``clk_core`` counters' acknowledges an acknowledge of that request, a register of CARRIER_LOCKED's last
value and LOCK_LOST itself, which loads a fall of CARRIER_LOCKED with priority over the clear. Synthesis
of that RTL gives 5 registers more than release 2.0's. The metal stage (``make metal``, scripts in
``metal/``) makes the same function from spares:

.. list-table:: Logic of the change
   :header-rows: 1
   :widths: 22 40 38

   * - Cell
     - Function
     - Inputs
   * - ``clear_request``, ``clear_again`` (``clk_cfg``)
     - request 6 and its re-arm, as ``u_csr.clear_request`` and ``u_csr.clear_again``
     - ``clear_next``, ``again_next``
   * - ``clear_ack``, ``locked_last``, ``lock_lost`` (``clk_core``)
     - acknowledge, last CARRIER_LOCKED, LOCK_LOST
     - ``clear_request``, CARRIER_LOCKED, ``lost_next``
   * - ``clear_term`` (a21oi)
     - not (clear written with bit 6, or re-armed)
     - clear write term, ``u_csr.write_data[6]``, ``clear_again``
   * - ``clear_next`` (a21oi)
     - next request, as the synthesized bits 0 to 5
     - ``clear_term``, ``clear_request`` inverted, ``clear_ack``
   * - ``again_next`` (a21oi)
     - next re-arm, as the synthesized bits 0 to 5
     - ``clear_term``, ``clear_request`` and ``clear_ack`` inverted
   * - ``lock_clear`` (nor2)
     - request and not acknowledged: the clear's one ``clk_core`` cycle
     - ``clear_request`` inverted, ``clear_ack``
   * - ``no_fall`` (nand2)
     - not (last value 1 and CARRIER_LOCKED 0)
     - ``locked_last``, the inverted output of ``u_carrier_lock.locked``
   * - ``lost_next`` (o21ai)
     - a fall, or LOCK_LOST held and no clear
     - ``lock_lost`` inverted, ``lock_clear``, ``no_fall``
   * - ``read_status`` (mux2)
     - read value bit 5: LOCK_LOST at the STATUS address, else the old bit
     - STATUS decode, ``lock_lost``, old bit 5
   * - ``read_id`` (mux2)
     - read value bit 0: 1 at the ID address, else the old bit
     - ID decode and its inverse, old bit 0
   * - ``hold_first``, ``hold_second`` (inv)
     - the request into ``clear_ack``, delayed for hold
     - ``clear_request``

The fall is taken from flop outputs, CARRIER_LOCKED now and one cycle before, so nothing hangs on the D
input of ``u_carrier_lock.locked``, which ends the unit's deepest path. The inverted CARRIER_LOCKED comes
from that flop's unused Q_N pin.

The nets that the change reaches are found in release 2.0's netlist by their function, from the cells'
Liberty functions, and each is checked before anything is joined: the ID and STATUS decodes by every
value of the ten read address bits, the read value bits 0 and 5 as the only nets of both read entries'
data cones that each entry loads, and read 0 at their address over 4,000 random values, and the clear
write term of COUNTER_CLEAR as the net with which every one of the six request flops' next state is
``not ack and (request or re-arm or (term and data bit))`` over random values. Synthesis kept each of them
as a net of its own, so none is built from spares:

.. list-table:: Existing nets of the change
   :header-rows: 1
   :widths: 30 20 50

   * - Role
     - Net
     - Loads before, and what the change adds
   * - read address is ID / is not ID
     - ``_05195_``, ``_05194_``
     - 6 and 2, one each for ``read_id``
   * - read address is STATUS
     - ``_05136_``
     - 5, one for ``read_status``
   * - read value bit 0 / bit 5
     - ``_05185_``, ``_05269_``
     - the two read entries' load pins move to ``read_id`` and ``read_status``, which they then drive
   * - clear write term of COUNTER_CLEAR
     - ``_06146_``
     - 6, one for ``clear_term``
   * - write data bit 6, CARRIER_LOCKED
     - ``u_csr.write_data[6]``, ``u_carrier_lock.locked``
     - 6 and 4, one each

Each new cell takes a spare of its master nearest to the pins it joins. The new cells are first put at
the centres of their pins, the working cells' pins fixed and the new cells' moved in turn until they
settle. The flops then take spares first, since a cluster holds fewest of them, and then the gates with
the most working pins, each the free spare of its master nearest to its centre. The five flops count
against the six flops of the focus clusters of ``csr`` and ``carrier_lock``, three each. The rule takes
one from ``csr``'s cluster and none from ``carrier_lock``'s, which stands 240 um east of
``u_carrier_lock.locked`` among the unit's window registers, and takes the rest from the focus clusters
of the reset synchronizers beside ``csr``'s read multiplexer and from a grid cluster beside the locked
flop. The tables below give each pick and its distance from the centre of the pins it joins.

The two ``clk_cfg`` flops join free ``clk_cfg`` leaves, as ``csr``'s clear requests do. ``clear_ack``
joins a free ``clk_core`` leaf, as the counters' acknowledges do. ``locked_last`` and ``lock_lost`` are the
exception to the rule above. They exchange data with ``u_carrier_lock.locked``, which sits behind the lock
window's gate, but that gate opens only on the unit's own clears and measured symbols. LOCK_LOST must load
a clear from ``clk_cfg`` while the gate is closed, and the last value must follow CARRIER_LOCKED every
cycle, or a fall would read as a fall until the next measured symbol and win over every clear in between.
Both join the free ``clk_core`` branch near the carrier lock unit. No leaf buffer can be added, so the
rule's fallback, should no leaf have room within reach, is a leaf farther away with its skew stated, and
next a used spare ``sg13g2_buf_8`` as a leaf on a parent with room. The nearest free ``clk_core`` leaf with
room lies 126.8 um from ``locked_last``, since most flops around the locked flop are gated.

.. include:: metal_plan.inc

Every new flop is read or written across the ``clk_cfg`` and ``clk_core`` boundary, or holds a value that
such a flop takes, so all five take the crossing copies of their domains' resets. That gives LOCK_LOST
CARRIER_LOCKED's reset, with the same exception for a stopped ``clk_core``, and clears the last value with
CARRIER_LOCKED, so a reset reads as no fall. A new flop takes the scan data net of the flop that followed
its predecessor, with any buffers on it, and drives that flop's scan data pin.

The first routed run missed hold by 10 ps at the fast corner on one new path, from ``clear_request`` to
``clear_ack``, whose ``clk_cfg`` leaf runs 0.24 ns ahead of the acknowledge's ``clk_core`` leaf there
(run record Release 2.1 sign-off). That path now takes a spare inverter pair (``hold_first`` and
``hold_second``), picked by the same rule, and the later gates took their spares with the pair in the
plan. The change then joins or cuts 61 nets, among them the tie nets of the 15 used spares. The frozen
check's goals come from this list before the run (``make metal-frozen`` writes
``signoff/demod_metal_frozen.toml``): no cell added, removed, moved or resized, and at most 172 nets
rerouted, the 61 nets with the 50 routed nets whose Metal1 or Metal2 wiring crosses a used spare, which
the router may move to reach its pins, and as many neighbours along the new wires as the change has nets.

150 MHz speed grade
-------------------

The faster version of the chip runs its clock generator so that ``clk_core`` is 150 MHz (6.666 ns) and
``clk_cfg`` 75 MHz (13.332 ns), still divided by two with rising edges aligned. ``clk_adc`` (96 MHz),
``clk_fec`` (100 MHz), scan shift (25 MHz), the ports, the registers, the ID and the function are those of
release 2.1, so the core's ceiling rises from 60 to 75 Msym/s at two cycles a symbol. Release 3.0 is that
grade, laid out again by the release flow in release 2.0's outline with its ports, pins and pin order. Its
limits are the specification's for the grade (``signoff/demod_150.limits.toml``), and its functional
constraints (``constraints/demod_150_func.sdc``) derive every bound that follows the core clock from its
period: ``clk_cfg`` is twice it, each clock's setup uncertainty is 3% of its own period, and the reset
ports, the synchronizers' first stages and the input FIFO's storage are bounded by the shortest period in
the block, now ``clk_core``'s. The AXI4-Lite budget stays 9.0 ns, because the fabric is far away and its
delay does not shrink with the clock, which leaves 3.93 ns inside the block at 13.332 ns.

.. list-table:: Clocks of the two grades
   :header-rows: 1

   * - Clock
     - 120 MHz grade (ns)
     - 150 MHz grade (ns)
     - Setup uncertainty at 150 MHz (ns)
   * - ``clk_core``
     - 8.333
     - 6.666
     - 0.2
   * - ``clk_cfg``
     - 16.666
     - 13.332
     - 0.4
   * - ``clk_adc``
     - 10.417
     - 10.417
     - 0.3125
   * - ``clk_fec``
     - 10.0
     - 10.0
     - 0.3

What limits the grade
~~~~~~~~~~~~~~~~~~~~~

``make speed-first`` places release 2.1's RTL by the release flow at the grade's period, with scan flops,
clock gates, the constraints' derating and uncertainty, and its pilot reads timed as release 2.1 makes
them, in one cycle (``constraints/demod_150_first.sdc``). It then lists the worst path into every setup
and recovery endpoint and groups them by class, beside release 2.0's own placement at 8.333 ns. Clocks are
ideal at this stage, so a class is closed only with room for the tree's skew, about 0.15 ns.

.. include:: speed_first_placement.inc

The classes with failing endpoints, and every class within 0.5 ns of failing, have these causes and fixes:

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Class
     - Cause
     - Fix
   * - ``pilot_ram0`` to ``pilot_ram3`` reads (128 endpoints, -0.797 ns)
     - The 512x32's read takes 6.56 to 6.63 ns at the slow corner, 6.96 ns with the 5% derate. With 0.2 ns
       of uncertainty and 0.15 ns of setup a read into a flop at its DOUT pins needs about 7.3 ns. A read
       clock delivered 0.85 ns early would break the ``clk_core`` skew of 0.6 ns.
     - Every ``clk_core`` read of these macros is spread over two cycles (section Two-cycle pilot reads).
   * - ``carrier_loop`` logic (16, -0.293 ns), ``equalizer`` logic (81, -0.277 ns), ``pilot_phase``
       logic (1, -0.087 ns), ``carrier_lock`` (+0.023 ns), ``frame_sync`` (+0.240 ns)
     - Paths of 27 to 35 cells through the CORDIC steps, the equalizer's sums and the lock measure. The
       placer's timing-driven repair spends itself on the pilot reads, which no sizing can mend, and leaves
       these paths as synthesis made them. With the reads two cycles long, release 3.0 places with
       these classes at +0.49 ns or better (section Release 3.0).
     - None in the RTL: the two-cycle reads. No register is added to any loop.
   * - ``header_ram`` reads (+0.434 ns)
     - The 256x32's read takes about 5.3 ns at the tree's slew, which leaves about 0.75 ns for wire and
       skew in 6.666 ns.
     - Kept in one cycle, with its clock pin on the branch of its 20 capture flops; the sign-off times it
       at both corners.

Every other class keeps 0.6 ns or more at this stage: the ``clk_cfg`` and ``clk_core`` paths +4.0 ns and
+4.6 ns, the core's reset release +3.6 ns of recovery, the ports +1.7 ns and more, and the other domains,
whose clocks do not change, as in release 2.0.

Two-cycle pilot reads
~~~~~~~~~~~~~~~~~~~~~

``pilot_phase`` registers each macro's read enable and read address one edge after a read is issued, and
the macro samples them at the next edge. Release 2.1 captured the read data at the edge after that and
used it one edge later, with every capture register loading on every edge. A two-cycle constraint on those
registers would time an edge that the RTL does not use, and the testbench's macro model, which answers at
once, would still pass.

In the grade each capture register loads only on a second-stage flag of its macro's read enable. The
first-stage flag (``read_first``) is set at the edge at which the macro samples the read, the second-stage
flag (``read_second``) at the edge after, and the capture register (``captured``) loads at the edge after
that, two edges after the macro sampled the read. The read pipeline takes one more register stage
(``p4``), so the word leaves ``pilot_phase`` one cycle later than in release 2.1. ``pilot_phase``'s
output is outside every loop, so this only moves latency. The capture registers stay on the ungated
clock with a load enable, as the SRAM-facing banks of section Clock gates do, so that each macro's read
clock keeps the branch of its capture flops. A clock gate for each capture bank would save the 128 enable
multiplexers (186 cells) but would leave the read clock pins with no ungated capture flops to join.

A word holds two symbols, so a read is issued at most every second symbol, and symbols come at most every
second cycle. No read enable and no change of the read address can fall at the edge between a read and
its capture. An assertion in ``pilot_phase`` checks this for every macro in every testbench run: each
load of a capture register comes exactly two edges after its macro sampled a read enable, with no read
enable of that macro, no abort and no change of the read address at the edges between, and a capture
register holds its value at every other edge. A copy that captures one edge early fails the assertion
in the first run. The constraints give the paths from the four macros to the 128 capture flops two cycles
for setup, and take hold at the launching edge, since the capture register does not load at the edge
after.

An abort clears both flags with the rest of the read pipeline, and holds the capture registers in the
cycle in which it arrives, so no aborted read is captured, at whatever edge of the read the abort lands.
Because the pipeline holds one symbol more, an abort cuts the frame in flight one symbol earlier than in
release 2.1 when that stage is full, so its erasures start one symbol earlier. Frames that are not
aborted leave the block bit for bit as in the 120 MHz grade with the same frame synchronizer.

Budgets at 150 MHz
~~~~~~~~~~~~~~~~~~

The budgets hold in core cycles, so they stand as section Budgets gives them. The phase loop from
derotator input to NCO output still takes exactly 7 cycles, so no register can be added to it, and the
closed loops of the carrier, the equalizer's update, the pilot estimator and the lock measure keep their
registers. The core takes one symbol every second cycle, 75 Msym/s, against the specified input of
45 Msym/s, which leaves 67% in hand. The output FIFO's 1,023 words fill in 13.6 us at the core's own rate.
The ``clk_adc`` watchdog counts 32 ``clk_core`` cycles, 213 ns at 150 MHz against 267 ns at 120 MHz.

Reset release must reach every reset flop within the cycle after its synchronizer. The target for the
release of ``u_core_reset`` comes from the tree, not the period: the second stage's clock to output, the
multiplexer and four levels, 2.2 ns after the latest ``clk_core`` insertion at its flops. At 6.666 ns
that leaves 6.666 - 0.2 - 0.27 - 2.2 = 4.0 ns of recovery slack at the slow corner, so the target stays.

The ``clk_cfg`` mean insertion must lie within 3.6% of the ``clk_core`` period of ``clk_core``'s mean, the
0.3 ns of the 120 MHz grade, which is 0.24 ns at 6.666 ns. ``make check-clocks`` takes the period from the
constraints. Each SRAM clock pin keeps its place by the rule of section Clock trees, on the branch of most
of the flops it exchanges data with. The pilot macros' read clocks keep that rule although their reads now
have two cycles, because the shared branch also keeps their hold, which is timed at the launching edge.

Spares at 150 MHz
~~~~~~~~~~~~~~~~~

The spare rule of section Distance and count sets the grid distance from the setup slack of the tightest
unit, and its reach falls to zero near 0.3 ns of slack, because a detour to a spare and back then costs
more than half of it. Closure leaves the grade's tightest units just above that, and at 0.6 ns the grid
would need about 33,000 spares and ties against the ceiling of 62,000 cells. Release 3.0 therefore keeps
release 2.0's grid, 120 um apart (``spare/plan.py --distance 120``), about 1,355 spares with their ties.
A metal fix in the grade's tightest units must be timed on its own before it is made, since the distance
no longer promises that a detour fits.

Floorplan at 150 MHz
~~~~~~~~~~~~~~~~~~~~

The outline, ports, pins and pin order are release 2.0's, taken from its final DEF. The macros keep their
places of section Macros and channels: the pilot macros in a column beside ``pilot_phase``'s read logic,
with their pins facing it, ``header_ram`` beside ``frame_sync``, and the two output macros near the
``clk_fec`` pins. The two-cycle reads take the pilot reads off the critical list, and the
``header_ram`` reads keep 0.43 ns at the first placement, so no read path asks for a move.

Power at 150 MHz
~~~~~~~~~~~~~~~~

The workload takes one symbol every second core cycle, 75 Msym/s at 150 MHz, so the same run takes 0.8
times as long, and every energy that goes with a ``clk_core`` or ``clk_cfg`` cycle or with a symbol is
spent 1.25 times as often. Release 2.1's 35.27 mW scales to 44.09 mW. The ``clk_adc`` and ``clk_fec``
trees and their ungated flops run at the same frequency in both grades and do not scale, which takes about
0.6 mW off. The grade adds the repair of the tighter period (larger and more cells on the deepest paths,
about 3% of the logic) and the pilot read stage (about 40 flops behind the output gate, loaded only on
reads).

.. list-table:: Power estimate of release 3.0 at the workload
   :header-rows: 1

   * - Group
     - Release 2.1 (mW)
     - Scaled to 75 Msym/s (mW)
     - Grade adds (mW)
     - Estimate (mW)
   * - Clock tree
     - 9.204
     - 11.505 less 0.334 for ``clk_adc`` and ``clk_fec``
     - 0.05
     - 11.22
   * - Sequential
     - 15.778
     - 19.723 less 0.31 for the ungated ``clk_adc`` and ``clk_fec`` flops
     - 0.05
     - 19.46
   * - Combinational
     - 7.661
     - 9.576
     - 0.30
     - 9.88
   * - Macro
     - 2.631
     - 3.289
     - 0
     - 3.29
   * - Total
     - 35.274
     - 43.45
     - 0.40
     - 43.85

The limit of 48.0 mW is 0.640 nJ a symbol, against 0.585 nJ for this estimate and 0.675 nJ for the
120 MHz grade's limit.

Release 3.0
~~~~~~~~~~~

Release 3.0 is release 2.1's RTL with ``speed/rtl.patch``, which changes ``pilot_phase`` alone, laid out
again by the release flow (``make speed``) at the grade's constraints in release 2.0's outline, with its
pins and pin order taken from release 2.0's final DEF. Its bench is release 2.1's with ``speed/tb.patch``.
The patch adds 41 registers (the two read flags of each macro, the fourth read stage and its valid) and
430 cells to the flat block, 39,649 synthesized cells against the ceiling of 62,000.

.. include:: unit_size_speed.inc

The clock gates are release 2.0's 54, by the same plan. The capture registers stay ungated. Placement by
class (``make speed-classes``) leaves every ``clk_core`` logic class at +0.49 ns or better, with the
``header_ram`` read, which stays in one cycle, the least at +0.44 ns:

.. include:: speed_placement.inc

The routed block meets the grade's targets with these figures from its sign-off and own checks: setup
+0.362 ns (a ``header_ram`` read into ``ram_q``, slow corner), hold +0.012 ns (``write_word`` into
``out_ram0``'s write data, fast corner), ``clk_core`` insertion 1.665 to 1.863 ns with 0.198 ns of skew,
``clk_cfg`` mean 0.080 ns before ``clk_core``'s against the 0.24 ns bound, core reset release 1.773 ns
after the clock against 2.2 ns, and 46.25 mW at the workload against the estimate of 43.85 mW above. The
combinational group took 1.53 mW more than the estimate (11.41 against 9.88 mW), most of it the repair of
the tighter period, and the timed SRAM model of the sign-off (section Two-cycle pilot reads) adds the
switching of its read window, 0.14 mW against the kit's model. The spares
follow release 2.0's 120 um grid: 1,351 spares with 556 ties, the farthest cell 119.7 um from a spare gate
of each kind and 135.1 um from a spare flop.

Write data hold into the output FIFO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The output FIFO's macros take their write port on ``clk_core``. In release 3.0 the write data
(``write_word``) leave flops on a leaf of the southeast tap's third branch level (0.795 ns after the edge
at the fast corner), while the macro's ``A_CLK`` is driven by its own SRAM clock buffer from another
branch of the same tap and sees the edge at 0.870 ns. The 74 ps by which the capture clock trails the
launch clock, against a library hold time of 0.362 ns at ``A_DIN``, leave the hold at +0.012 ns. A later
layout of the grade raises it by taking the macro's clock buffer from the branch that clocks
``write_word``, or by clocking ``write_word`` from the macro's branch, so that launch and capture share
the tree down to the last level and most of the 74 ps is gained. Release 3.0's layout keeps its tree as
routed, because the path meets its target.

Derivative with four SRAMs
--------------------------

Release 4.0 is a cost-down version of release 2.1. Its function, ports, registers, ID, clocks
(``clk_core`` at 120 MHz, ``clk_cfg`` at 60 MHz, ``clk_adc`` and ``clk_fec``), modes and port budgets are
release 2.1's, and every output bit is the same. The pilot buffer sits in two 512x32 macros and the
output FIFO in one 1024x32, three SRAMs fewer than release 2.1, and the outline is the one that the 53%
rule of section Outline gives for that SRAM area. The RTL is release 2.1's with one patch, which changes
``pilot_phase`` and ``out_fifo`` and adds the wrapper ``sram_2p_1024x32``.

The derivative departs from the requirements in two points, both taken for the lower cost. It has four
SRAM macros, not seven, and its pilot buffer holds 2,048 symbols, not two pilot periods of four 512x32.
The worst fill of the pilot buffer, worked out below, sets its depth.

Memories of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Size (um)
     - Area (um2)
     - Write port A
     - Read port B
   * - ``header_ram``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 702.83 x 136.97
     - 96,267
     - ``clk_core``
     - ``clk_core``
   * - ``pilot_ram0``, ``pilot_ram1``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.49 x 219.77
     - 150,650 each
     - ``clk_core``
     - ``clk_core``
   * - ``out_ram``
     - RM_IHPSG13_2P_1024x32_c2_bm_bist
     - 685.49 x 385.37
     - 264,167
     - ``clk_core``
     - ``clk_fec``

``sram_2p_1024x32`` ties the macro's pins as the other wrappers do (section Memories), with 10-bit
addresses. The areas are the LEF sizes, and the SRAMs of the derivative take a third less than release
2.1's seven:

   96,267 + 2 x 150,650 + 264,167 = 661,734 um2, against 96,267 + 6 x 150,650 = 1,000,167 um2.

Pilot buffer depth
~~~~~~~~~~~~~~~~~~

The pilot buffer holds 2 x 512 words x 2 = 2,048 symbols. The symbol address has 11 bits. Bit 10 selects
the macro, bits 9:1 the word and bit 0 the half of the word. The write and read pointers carry one bit
more, so a full buffer differs from an empty one, and the count of committed words has 11 bits. Reads
stay in one ``clk_core`` cycle, as in release 2.1, with the read data captured in a flip-flop at each
macro and the macro selected after it. Everything else in section Buffer and output order holds.

The assertion ``buffer_overflow`` is written from the depth and holds the pointer difference below the
depth less one word, 2,046 symbols. The unit's other assertions do not depend on the depth.

Only data symbols are stored. Header and pilot symbols go to the estimator alone. A segment leaves only
after its end anchor has been estimated, so the buffer is fullest when the longest segment waits for that
estimate while the next data symbols arrive at the full rate. The figures come from the RTL of
``pilot_phase``, ``phase_estimator`` and ``cordic_atan2``, with the cycles counted from the edge at which
the end anchor's last symbol enters the input register.

.. list-table:: Worst fill of the pilot buffer
   :header-rows: 1
   :widths: 50 30 20

   * - Item
     - Arithmetic
     - Value
   * - Longest segment, a pilot period or a tail of 16 slots (normal 8PSK and 32APSK)
     - 16 x 90
     - 1,440 symbols
   * - Estimator term registered, CORDIC launched and started
     - edges 1, 2 and 3
     - 3 cycles
   * - CORDIC of 14 iterations
     - 14 x 2
     - 28 cycles, done after edge 31
   * - Interpolation (angle taken, step unwrapped, slope in two halves, offset) and the queue push
     - edges 32 to 37
     - 6 cycles
   * - Reader loads the segment, first read
     - edges 38 and 39
     - 39 cycles in all
   * - Data symbols written by edge 39 at two cycles a symbol
     - edges 3, 5, ... 39
     - 19
   * - Peak of the pointer difference, the 19th write and the first read sharing edge 39
     - 1,440 + 19 - 1
     - 1,458
   * - Allowance for the reader's idle cycle at a segment change and an odd segment's unused half word
     -
     - 2
   * - Worst case
     -
     - 1,460
   * - Capacity, margin
     - 2,048 - 1,460
     - 2,048, 588

The peak of 1,458 is the one that the unit test measured at full rate in release 2.1's deeper buffer.
After it, symbols leave at the rate at which they arrive, and the segment has left before the next end
anchor ends, so no two segments wait at once. At a lower input rate fewer symbols arrive during the
estimate. The other cases stay within the same figure:

.. list-table:: Fill of the pilot buffer by case
   :header-rows: 1
   :widths: 28 18 54

   * - Case
     - Peak (symbols)
     - Reason
   * - Tail of 16 slots ended by the next header
     - 1,458
     - The header's 90 symbols are not stored, and its estimate takes the same 39 cycles as a pilot
       block's.
   * - Next header late, or lost so that ``frame_sync`` searches again
     - 1,440, then 1,458
     - Nothing is stored between frames, and ``frame_sync`` sends no symbol until it has decoded a
       header. The tail waits, with ``idle`` at 0, until any header ends it.
   * - Frame without pilots
     - 19 of its own, 1,459 behind a 16-slot tail
     - Its data leave once its header estimate is ready, at the rate they arrive, behind any tail that
       the same header ended. Behind a tail the backlog lasts to the end of the frame, because the reader
       runs exactly at the input rate, and a normal QPSK frame at the full rate peaks at 1,459.
   * - MODCOD changes
     - 1,458 at most
     - Tails have 4 to 16 slots, and the pilot period is 16 slots for every MODCOD.
   * - Dummy frame
     - 1,458 at most
     - It reaches the unit as a header alone (90 positions) and ends a tail like any other header.
   * - Abort marker, ``rst_core_n``
     - 0
     - Both empty the buffer and return both pointers to 0.

Output FIFO in one macro
~~~~~~~~~~~~~~~~~~~~~~~~

``out_ram`` holds the output FIFO's 1,024 words in the word format of section Output FIFO and framer,
written on ``clk_core`` and read on ``clk_fec``. The pointers keep release 2.1's 11 bits. Bits 9:0
address the macro, where bit 9 chose between two macros before, and bit 10 tells a full FIFO from an
empty one. Each pointer crosses in Gray code through a two-flop synchronizer and two more stages, as in
release 2.1, and the flush handshakes are unchanged.

Data still count as full at 1,023 words, so the 1,024th place is always free for an abort marker, and the
write rules of section Output FIFO and framer hold as they are. The macro takes each word at the
``clk_core`` edge at which the Gray write pointer first counts it, and the read side reads only below its
synchronized copy of that pointer, at least four ``clk_fec`` edges later. The write side writes data only
while fewer than 1,023 words lie ahead of its synchronized read pointer. The abort marker is the one
word written with exactly 1,023 words ahead, and it takes the word just behind the synchronized read
pointer, read at least five ``clk_core`` edges earlier. The two ports therefore never address the same
word in the same cycle.

The read data are captured in one register at the DOUT pins, with no selection after it. The register
has 26 bits in the RTL and 25 after synthesis, since the framer never uses bit 17. The
read stages and the four-entry queue keep release 2.1's timing, so the framer takes the same words in the
same ``clk_fec`` cycles as before.

SRAM timing of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``header_ram`` and the pilot macros are read and written as in release 2.1, so the budgets of section
Memories hold for them. The 1024x32 is slower. Its slow-corner Liberty gives a read clock-to-output time
of 7.41 ns at the smallest clock slew and load, and 7.45 to 7.50 ns at the tree's slews of 0.1 to 0.2 ns
with a flop's load. With the constraints' late derate of 5%, the ``clk_fec`` setup uncertainty and the
setup time of the scan flop that captures the data (0.30 to 0.33 ns), a read into ``clk_fec`` at the
slow corner leaves

   10.000 - 0.300 (uncertainty) - 7.50 x 1.05 (derate) - 0.33 (setup) = 1.50 ns

for the wire from B_DOUT to the capture flops, the skew between B_CLK and their clock, and the derate of
the clock branches that the two do not share. At the smallest table point the same sum gives 1.62 ns,
and it gave release 2.1's 512x32 read 2.51 ns. The
capture register must therefore stand at the DOUT pins, and B_CLK takes the ``clk_fec`` branch of those
flops by the rule of section Clock trees. A read clock delivered early to gain time would break the
``clk_fec`` skew.

The write port stays on ``clk_core``, where the registered address, data and enable have most of the
period for setup, so hold is the concern, and at both corners. The slow corner's hold times (1.03 to
1.09 ns at A_DIN, 0.85 to 1.02 ns at A_ADDR) are about 2.6 times the fast ones, while cell delays grow
only 2.2 to 2.3 times, so a path padded to the fast requirement alone would fail by about 0.14 ns at
the slow corner. The flow repairs hold with both corners loaded and its margin of 0.1 ns, and the
sign-off times hold at both. At the fast corner the 1024x32's hold times are the 512x32's, up to
0.41 ns at A_DIN and 0.39 ns at A_ADDR for slews up to 0.066 ns, while a flop's clock-to-output time is
0.13 to 0.20 ns. With the 0.05 ns hold uncertainty, a write path holds only with 0.2 to 0.3 ns of wire or
hold buffers, and any time by which A_CLK trails the launching flops adds to that (section Write data
hold into the output FIFO). The repair adds the buffers.

Size of the derivative
~~~~~~~~~~~~~~~~~~~~~~

The patch removes registers and cells in the two units that it changes, each synthesized alone before
and after it, and the flat block comes to 38,253 synthesized cells against the ceiling of 62,000
(``make unit-size-derivative``).

.. include:: unit_size_derivative.inc

Outline of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

The outline follows the rule of section Outline. The synthesized cell area plus the SRAM area, over 53%,
gives a 3:2 core, rounded to the 0.48 um site and the 3.78 um row, with margins of 32 sites and 4 rows on
each side. You pass the cell area of the derivative's synthesis at RTL freeze as ``FLOOR_CELL_AREA``, as
for the main block.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cell area at RTL freeze
     - 581,571 um2 (``FLOOR_CELL_AREA``)
   * - SRAM area
     - 661,734 um2
   * - Core area
     - (581,571 + 661,734) / 0.53 = 2,345,858 um2
   * - Core width
     - sqrt(1.5 x 2,345,858) = 1,875.8 um, 3,908 sites = 1,875.84 um
   * - Core height
     - 1,875.84 / 1.5 = 1,250.6 um, 331 rows = 1,251.18 um
   * - Core
     - 15.36 to 1,891.20 um by 15.12 to 1,266.30 um
   * - Die
     - 1,906.56 x 1,281.42 um, 2,443,104 um2
   * - Starting utilization
     - 53.0%

The die is 20.6% smaller than release 2.0's 3,077,115 um2. The limit of 2,480,000 um2 holds for a cell
area of up to 601,690 um2, which gives a die of 1,921.44 x 1,288.98 um. A frozen cell area above that
breaks the limit, and cells must then come down, since the limit stands.

Floorplan of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The floorplan script of the derivative finds each macro by its instance name and derives its position
from the core edges and the macro sizes, and each pin stretch from the placed macros and their halos, so
no coordinate is typed. The macros keep the rules of section Macros and channels. None is turned by 90
degrees, each has a 40 um halo, and the lower macro of a pair is rounded down to a whole row.

.. list-table::
   :header-rows: 1
   :widths: 16 10 20 54

   * - Instance
     - Orientation
     - Position (um)
     - Place
   * - ``pilot_ram0``
     - R0
     - 1,205.36, 1,043.28
     - North edge, in the east column, facing south
   * - ``pilot_ram1``
     - MX
     - 1,205.36, 619.92
     - Below ``pilot_ram0`` across the pilot channel, facing north
   * - ``out_ram``
     - MX
     - 1,205.36, 15.12
     - Southeast corner, facing north
   * - ``header_ram``
     - MX
     - 15.44, 264.60
     - West edge, a fifth of the core height up, facing north

The three east macros stand in one column 0.35 um inside the east core edge, and ``pilot_ram0`` stands
3.25 um below the north edge, as the east column of release 2.0 does.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Gap
     - Between macros (um)
     - Rows after halos (um)
     - Holds
   * - Pilot channel, 1,043.28 - (619.92 + 219.77)
     - 203.59
     - 123.59
     - Read-data flops, pilot write and read logic
   * - Output band, 619.92 - (15.12 + 385.37)
     - 219.43
     - 139.43, from y 440.49 to 579.92
     - ``out_fifo`` with the framer, ``clk_fec`` and stream pins

Each unit takes the place that its data flow gives it. Only the input logic has a region. The table
gives where the placement put each unit and why.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Unit
     - Place
     - Reason
   * - ``header_ram``, ``in_fifo``, ``frame_sync``
     - West edge
     - The input pins are on the west edge, and ``header_ram`` is the delay line of ``frame_sync``. The
       ``input_logic`` region, 215 um wide, runs from the top of the ``header_ram`` halo (441.57 um) to
       841.57 um, as in section Macros and channels.
   * - ``equalizer``
     - Northwest of the centre
     - It takes the symbols of ``frame_sync`` on the west and hands one registered stream to the pilot
       channel's west mouth, so it settles between the two.
   * - ``pilot_phase``
     - Pilot channel and its west mouth
     - Both pilot macros face the channel, so the read-data flops stand at their DOUT pins, as a
       one-cycle read at 120 MHz needs.
   * - ``carrier_loop``, ``carrier_lock``
     - South of the centre, west of the output band
     - ``carrier_loop`` takes the symbols that leave the pilot channel and writes the output FIFO, and
       the halo of ``pilot_ram1`` lies between the two.
   * - ``out_fifo`` and the framer
     - Output band
     - ``out_ram`` faces the band, and its read has the least margin in the block (section SRAM timing of
       the derivative). The stream pins and the ``clk_fec`` root stand on the band's east edge.
   * - ``csr``
     - South, at the AXI4-Lite pins
     - Register reads must fit the 9.0 ns AXI4-Lite budget.
   * - Clock pins
     - Southwest corner
     - The chip's clock generator is there.

The ``clk_core`` trunk runs from its pin to the centre tap and on to an H of taps, as in section Clock
trees. The H puts three taps inside macros, so each is placed at the nearest free site. The table gives
the taps of the routed layout. Most of ``carrier_loop`` lies east of the centre and south of it, on the
southeast tap.

.. list-table::
   :header-rows: 1

   * - Tap
     - Position (um)
     - Note
   * - centre
     - 949.92, 638.82
     -
   * - west, east
     - 484.32, 642.60 and 1,422.24, 574.56
     - The east tap stands in the output band, below ``pilot_ram1``.
   * - northwest, northeast
     - 483.36, 952.56 and 1,422.24, 952.56
     - The northeast tap stands in the pilot channel.
   * - southwest, southeast
     - 479.52, 219.24 and 1,413.12, 442.26
     - The southwest tap stands below ``header_ram``, the southeast one in the output band above ``out_ram``.

Ports and pin order are release 2.0's, on the same edges. Each group of pins keeps its stretch of edge,
found by query, and each pin's place in the stretch is scaled from its place in release 2.0's stretch, so
the order along every edge is release 2.0's. The stream pins lie between the halos, never beside a macro
(design review, case D1), because the 1024x32 fills the east edge up to y 400.49 um.

.. list-table::
   :header-rows: 1
   :widths: 30 10 30 30

   * - Ports
     - Edge
     - Stretch (um)
     - Release 2.0's stretch (um)
   * - ``clk_core``, ``clk_cfg``
     - South
     - 5 and 10 um from the core corner
     - the same
   * - ``clk_adc``, ``in_*``
     - West
     - 441.57 to 841.57, beside the ``input_logic`` region
     - 471.81 to 871.81
   * - ``clk_fec``, ``m_axis_*``
     - East
     - 440.49 to 579.92, the output band
     - 234.89 to 434.70, the output channel
   * - ``s_axil_*``
     - South
     - 45.36 to 578.11, from 30 um past the core corner to 30% of the core width
     - 45.36 to 648.82
   * - Resets
     - South
     - 578.11 to 953.28, 30% to 50% of the core width
     - 648.82 to 1,071.12
   * - ``test_mode``, ``scan_en``, ``scan_*``
     - South
     - 953.28 to 1,165.28, from 50% of the core width to 40 um short of the east column
     - 1,071.12 to 1,401.04

Power of the derivative
~~~~~~~~~~~~~~~~~~~~~~~

The estimate starts from release 2.1's sign-off power run, 35.274 mW taken group by group, with the same
corner, mode and workload (section Power). Three macros fewer save 0.64 uW of leakage (159.5 + 6 x 318.9
nW against 159.5 + 2 x 318.9 + 637.8 nW at the typical corner) and no clock energy, because a macro's
clock pin draws none in a cycle without an access. The accesses do not go away. They move into fewer and
larger macros, and the 1024x32 takes 58.9 pJ a write and 48.3 pJ a read against the 512x32's 42.3 and
36.0 pJ.

The sign-off weighs each macro clock-pin state by the product of the static probabilities of MEN, WEN and
REN (section SRAM ports), so a port whose enable is 1 in a share p of the cycles counts about p squared
of its access energy a cycle. ``out_ram`` takes all 21,870 writes (p = 0.370 of ``clk_core`` cycles) and
reads (p = 0.444 of ``clk_fec`` cycles) of the workload, and counts about five times what each of the two
512x32 did, four times from the doubled rate and the rest from the larger energy. Address bit 10 puts the
words of release 2.1's ``pilot_ram0`` and ``pilot_ram2`` into ``pilot_ram0``, and those of ``pilot_ram1``
and ``pilot_ram3`` into ``pilot_ram1``. This weighting gives each of release 2.1's seven macros within
0.05 mW of its sign-off figure. The rest is the energy of the data and address pins, which is halved with
the number of macros, since the macros share their address and data nets.

.. list-table::
   :header-rows: 1

   * - Macros
     - Writes and reads each
     - Release 2.1 (mW)
     - Derivative (mW)
   * - ``header_ram``
     - 29,502 and 23,742
     - 1.599
     - 1.599
   * - Pilot buffer
     - 10,935 words
     - 0.228 in four
     - 0.243 in two
   * - Output FIFO
     - 21,870 words
     - 0.804 in two
     - 1.977 in one
   * - Total
     -
     - 2.631
     - 3.819

Counted by access energy alone, as section SRAM ports does, the macros would take 1.28 mW more. The
derivative also drops registers and clock buffers. With one capture register for each macro, the pilot
buffer's 128 capture flops become 64 and the output FIFO's 50 become 25, and these are clocked in every
cycle. The read and write enables of the pilot macros lose 4 flops, and six SRAM clock buffers go with
the six clock pins of the three macros. Their figures come from release 2.1's run, with each flop's
leaf-tree share from the bank table of section Release 2.0.

.. list-table:: Power estimate of release 4.0 at the workload
   :header-rows: 1

   * - Group
     - Release 2.1 (mW)
     - Change (mW)
     - Estimate (mW)
   * - Clock tree
     - 9.204
     - -0.245 pilot capture, -0.090 output capture, -0.013 enables, -0.059 SRAM clock buffers
     - 8.797
   * - Sequential
     - 15.778
     - -0.264 pilot capture, -0.099 output capture, -0.028 enables
     - 15.387
   * - Combinational
     - 7.661
     - 0
     - 7.661
   * - Macro
     - 2.631
     - +1.188 accesses
     - 3.819
   * - Total
     - 35.274
     - +0.390
     - 35.66

Expect about 35.7 mW against the limit of 40.5 mW, not less than release 2.1. The smaller die shortens
the wires, which the estimate does not count, and the two halved read multiplexers and the lighter write
buses save a few tens of microwatts in the combinational group.

Spares of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~

The spares follow release 2.0's plan on the derivative's own placement, on release 2.0's grid 120 um
apart (``spare/plan.py --distance 120``). The focus clusters follow the registers of their groups, which
do not change. The grid clusters follow the rows outside the macro halos, not the die. Those rows cover
1,483,000 um2 against release 2.0's 1,573,000 um2, so release 2.0's 1,355 spares scale to about 1,280.
The grid also fits the derivative better, because most of its rows form one open area rather than the
channels between seven macros. With cells spread evenly over the rows, the plan's grid takes 99 grid and
gap clusters on the derivative's outline against 117 on release 2.0's, which gives about 1,190 spares.
Expect 1,190 to 1,280 spares with their ties. On the routed layout the plan placed 1,178 spares in 114
clusters, with 476 ties, and the farthest standard cell lies 119.1 um from a spare gate of each kind and
135.2 um from a spare flop.
