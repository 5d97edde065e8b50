VERONICA-DEMOD test plan
========================

The top-level testbench ``demod_tb`` drives ``demod`` through its ports only and checks every output
against the reference model (VERONICA-DEMOD specification, section Reference model). It was written from
the interface specification, whose rules its checkers apply. Unit benches compare each unit with its
own model on long token streams, and two scripts simulate the netlist in scan shift and from an unknown
state.

Top-level testbench
-------------------

``demod_tb`` is in ``tb/demod_tb.sv`` and the files it includes from ``tb/``. It holds one instance of
``demod``, named ``dut``, and reads the case files in ``tests/cases/``, or in the folder that ``+cases``
names. Each run is selected by plusargs
and ends with ``BENCH PASS`` or ``BENCH FAIL``. Every error is printed as a ``BENCH ERROR`` line with its
time, and a run stops after 20 errors. A failed run calls ``$fatal`` after its ``BENCH FAIL`` line, so
the simulator exits with status 1. A passing run ends with ``$finish`` and status 0.

Clocks and drivers
~~~~~~~~~~~~~~~~~~

The bench makes ``clk_core`` from ``+period_ns`` and derives ``clk_cfg`` from the same loop, so every
``clk_cfg`` edge falls on a rising ``clk_core`` edge. While ``clk_core`` is stopped it is held low and
``clk_cfg`` keeps running. ``clk_adc`` (10.417 ns) and ``clk_fec`` (10.000 ns) are free-running and
asynchronous. Each restarts at the moment it is enabled again, so a stop also moves its phase.
``+adc_phase`` sets the start of ``clk_adc`` in nanoseconds.

Every input is driven 1.0 ns after the edge of its own clock, and the ready inputs 0.5 ns after it. The
stream monitor samples 2.0 ns after each ``clk_fec`` edge. The AXI4-Lite monitor samples 0.5 ns before
each ``clk_cfg`` edge, because an access that follows a reset may start in the middle of a ``clk_cfg``
cycle. Resets are asserted at a random point of a cycle and released 1.1 ns after an edge of their own
clock, once both the edge count and the length in ns of the interface specification (section Minimum
reset length) have passed, so no pulse is shorter than its minimum. At the start of every run the four
resets are asserted together and ``rst_fec_n`` is released only once ``rst_core_n`` has been held for
its minimum, as the power-up order of the interface specification requires. Only ``test=reset_sweep``
releases the resets from power-up in a random order on purpose. Between symbols the driver puts random
values on ``in_i`` and ``in_q``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Input rate
     - Timing
   * - Full
     - One symbol every two ``clk_core`` periods on average, the core's capacity, after a burst of
       eight symbols that keeps the input FIFO from running empty
   * - 45 Msym/s
     - One symbol every 22.2 ns on average, spread over ``clk_adc`` cycles
   * - Shortened feed
     - Frames *a* to *b* of a case, then the case's closing dummy frame, so that the delay lines pass
       on the end of frame *b*

Checkers
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Checker
     - Rule
   * - Frame form
     - A frame starts with ``tuser[0]``, keeps ``tuser[7:1]`` on every word, has exactly the MODCOD's
       number of data symbols and ``tlast`` on the last one only. Once ``tuser[8]`` is set it stays set
       to the end of the frame, with ``tdata`` 0. No word is sent outside a frame.
   * - Frame data
     - Each frame is compared word for word (``tlast``, ``tuser``, ``tdata``) with the model line that
       the bench expects: ``expected_cont.hex`` when the case was sent from its first line after a reset
       or an input-side abort, ``expected_fresh.hex`` for the first frame after a restart elsewhere in
       the case, and ``expected_late.hex`` for the late settings writes. A frame in flight at an abort
       may be erased, and then the words before the erasure must match, or it may be lost. A frame whose
       first header symbol was dropped while a flush closed must not leave. Any other frame must leave
       whole and equal to the model. After a shortened feed the last three symbols of frame *b* are
       checked for their sideband only, because the equalizer taps ahead of the reference tap see a
       header that comes from another place in the case.
   * - Stream protocol
     - ``m_axis_tvalid`` stays set and the word unchanged until ``m_axis_tready`` takes it.
       ``m_axis_tvalid`` is 0 while ``rst_fec_n`` is asserted. A frame cut by ``rst_fec_n`` is the only
       partial frame allowed.
   * - Control bus protocol
     - Each write gets exactly one response and each read one data beat, with at most four reads open
       (three responses and one held address). ``bvalid`` with ``bresp``, and
       ``rvalid`` with ``rdata`` and ``rresp``, hold until taken. ``awready``, ``wready`` and ``arready``
       are 0 while ``rst_cfg_n`` is asserted. Each handshake of an access has a watchdog of 64
       ``clk_cfg`` cycles, ``rvalid`` included.
   * - Counter reads
     - SYMBOLS_DROPPED, FRAMES_SENT and FRAMES_ERASED are read no earlier than four ``clk_cfg`` cycles
       after their last event, or after ``rst_adc_n`` or ``rst_fec_n`` is asserted.
   * - Unknown values
     - After the first reset, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tuser``, every AXI4-Lite
       valid and ready, and ``tdata``, ``bresp``, ``rresp`` and ``rdata`` while valid, are never unknown.
       ``scan_out`` stays 0.
   * - Lock status
     - Every STATUS read in every run shows CARRIER_LOCKED at 0 when SYNC_LOCKED is 0 or QUIESCE_DONE
       is 1.
   * - Lock indicator
     - In the runs that check it, every read of LOCK_METRIC and of STATUS[4] is compared with the windows
       of the model, see `Carrier lock checks`_.
   * - Watchdog
     - Each run has a time limit and fails when it passes.

Runs
~~~~

Each row is one run. The sign-off command names a run after its plusargs, with commas for the spaces
(``test=modcod,rate=45``). The cycle counts are those of a passing run at ``+period_ns=8.333``, as
the closure sign-off's bench check ran them.

.. list-table::
   :header-rows: 1
   :widths: 20 34 36 10

   * - Plusargs
     - Drives
     - Checks
     - ``clk_core`` cycles
   * - ``+test=workload``
     - ``workload`` case (short 16APSK and 32APSK frames with pilots) at full rate. SYMBOLS_IN is read
       before and after 20,400 cycles. The input runs at the core's capacity rather than flooding it,
       because a flood overflows the input FIFO and aborts the frames. The run fails if fewer than four
       symbols wait in the input FIFO at either read.
     - Prints ``FIGURE cycles_per_symbol`` (limit 2.0) over at least 10,000 symbols with the input FIFO
       never empty. STATUS shows SYNC_LOCKED and not FEC_IDLE while a frame leaves. Every frame against
       the model and every counter at the end. The lock indicator against the model, CARRIER_LOCKED
       rising once. This run gives the activity for power.
     - 59,131
   * - ``+test=modcod +rate=45``
     - ``modcod_mix`` case (MODCOD changes every frame, pilots on and off, short, normal and dummy
       frames) at 45 Msym/s, then the ``lock_qpsk`` case
     - Every frame against the model, the counters, LAST_HEADER after the closing dummy frame, FEC_IDLE
       and SYNC_LOCKED once the output has drained, for both cases. The lock indicator against the
       model, rising once on ``modcod_mix`` and never on ``lock_qpsk``.
     - 206,995
   * - ``+test=modcod +rate=60 +adc_phase=0.0``
     - The same case at full rate, then ``lock_32apsk``
     - As above, against the same expected file, so the output is identical at both rates
     - 142,529
   * - ``+test=modcod +rate=60 +adc_phase=5.3``
     - The same case at full rate from another ``clk_adc`` phase, then ``lock_alternate``
     - As above
     - 168,629
   * - ``+test=normal``
     - ``normal_frames`` case (normal QPSK with pilots, normal 16APSK) at full rate, with fifteen
       LOCK_CONFIG writes that move the locked stream across THRESHOLD and six that set every other
       WINDOW, then the ``lock_clears`` case
     - As for ``modcod``. The lock indicator against the model: on ``normal_frames`` it rises three
       times and falls twice, and single windows against the bit are remembered and forgotten both ways.
       On ``lock_clears`` it falls at the reserved MODCOD and at the lost header and rises again after
       each.
     - 159,385
   * - ``+test=stop_restart``
     - ``stop_restart`` case. The three clocks are stopped and restarted mid-frame in all six orders,
       with the four resets between orders held for exactly their minimum lengths, together after
       orders 1, 3 and 5 and one at a time after orders 2, 4 and 6. ``clk_core`` is stopped only after
       QUIESCE_DONE, restarts on a rising ``clk_cfg`` edge in orders 1, 3 and 5 and on a falling one in
       orders 2, 4 and 6, and QUIESCE is cleared after its restart. The lock indicator is held to the
       lock status rule only, so the run adds no cycles.
     - No unknown control output and no partial frame: every frame that starts on the stream ends at its
       full length with ``m_axis_tlast``, and the run fails if ``rst_fec_n`` cuts one. No word of a stopped
       frame other than its own model data or an erasure with the error bit, the frame on the stream in
       order 5 completed with erasures, and the first whole frame after every restart against the model.
       Prints ``FIGURE stop_restart_cycles`` and fails at 50,000.
     - 45,437
   * - ``+test=resets``
     - ``stop_restart`` case at full rate with 20% random drops of ``m_axis_tready``. ``rst_core_n``
       alone at output symbols 1, 1,000 and 3,239
       of a frame, ``rst_adc_n`` alone in the middle of an input frame, ``rst_fec_n`` alone while a
       frame leaves, then again in test mode (``test_mode`` 1, ``scan_en`` 0) while the next frame
       leaves, with test mode held until the frame after it has started, three counter clears followed
       by ``rst_core_n`` alone, ``rst_cfg_n`` alone in mid-traffic, and ``rst_cfg_n`` alone while
       QUIESCE holds the core
     - A symbol on ``in_*`` in the first ``clk_adc`` cycle after ``rst_adc_n`` and ``rst_core_n``
       end, a read in the first ``clk_cfg`` cycle after ``rst_cfg_n`` (ID) and ``rst_core_n``
       (FRAMES_DECODED reads 0). Each ``rst_fec_n`` abandons the frame on the stream, or the run fails.
       After ``rst_core_n`` the framer completes the frame in flight with erasures, FRAMES_SENT
       reads 0 once four ``clk_cfg`` cycles have passed after ``rst_fec_n`` was asserted in either
       mode, the frames after each reset match the model, FRAMES_DECODED keeps counting across ``rst_cfg_n`` and reads
       exactly the headers sent after ``rst_core_n``, QUIESCE falls with ``rst_cfg_n`` and the core
       takes input again. In test mode ``m_axis_tvalid`` is 0 0.5 ns after ``rst_fec_n`` falls, and
       before ``test_mode`` returns to 0 FRAMES_SENT reads 0 (1 before the reset) and the first word
       after the reset starts a frame. The lock indicator against the model from every reset and abort. LOCK_METRIC
       reads 4,095 in the first cycle after the ``rst_core_n`` at output symbol 3,239, where
       CARRIER_LOCKED was 1, and a LOCK_CONFIG written before it keeps its value. LOCK_CONFIG reads its
       reset value in the first cycle after the ``rst_cfg_n`` in mid-traffic, while CARRIER_LOCKED stays
       1. Then a QUIESCE stop and restart of ``clk_core`` at output symbol 2,600 of a frame (CARRIER_LOCKED
       0 in every read until the next frame, rising two windows into it), and 100 symbols sent back to
       back at the ``clk_adc`` rate, which overrun the input FIFO, drop symbols and clear the indicator.
     - 152,180
   * - ``+test=reset_sweep``
     - Resets released one at a time in a random order from the power-up state. Then ``rst_cfg_n`` and
       ``rst_core_n`` 0 to 5 ``clk_core`` cycles after a QUIESCE write is taken, ``rst_core_n`` 0 to 5
       cycles after a counter clear, ``rst_adc_n`` and ``rst_core_n`` 0 to 3 cycles after a symbol
       enters, ``rst_fec_n`` and ``rst_core_n`` 0 to 3 cycles after a frame starts to leave, and all four
       together, each at its minimum length
     - QUIESCE and QUIESCE_DONE agree after every reset and the core takes input again. A cleared or
       reset counter reads 0. After all four resets the input starts four ``clk_cfg`` cycles after they
       end, before the flushes have closed. SYMBOLS_DROPPED is read once the flushes have closed and
       must not change afterwards. A frame whose first header symbol was dropped must not leave, and the
       frames whose headers were taken whole match the model. Once the input FIFO has drained,
       SYMBOLS_IN plus SYMBOLS_DROPPED equals the symbols sent.
     - 32,311
   * - ``+test=stalls``
     - ``phase_large`` case (carrier phase 100 degrees, frames with and without pilots) at 45 Msym/s,
       with 25% random drops of ``m_axis_tready`` and 40% of ``bready`` and ``rready``, mostly single
       cycles. Register reads and writes run while frames flow.
     - Register reset values (LOCK_CONFIG and LOCK_METRIC included), SLVERR on an unmapped address,
       byte strobes (EQ_CONFIG and LOCK_CONFIG byte by byte), every bit of SYNC_CONFIG and SCRAMBLE_X1,
       a write to a read-only register (ID and LOCK_METRIC), a
       read and a write of one register taken together (the read returns the old value), four reads
       taken with ``rready`` held low and a write after them that waits for the held read (every read
       returns the old value), every symbol and response taken exactly once, every frame against the
       model
     - 75,377
   * - ``+test=overflow``
     - ``stop_restart`` case at full rate with 20% random drops of ``m_axis_tready``, after a clear
       of FRAMES_SENT and FRAMES_ERASED. ``clk_fec`` is stopped for 3,000 cycles from output symbol
       2,200, where CARRIER_LOCKED is 1, and later stopped
       again with QUIESCE written 2,500 cycles into the stop. Then the header of frame 1 is sent
       alone, with the 120 symbols before it, 21 times, and QUIESCE is written 48 to 208 cycles
       after its last symbol in steps of 8, so that it also meets the end of the header decode in
       an otherwise empty core.
     - The frame cut by the full output FIFO is erased and the next frames still match the model.
       QUIESCE_DONE rises while ``clk_fec`` is stopped (40 status reads at most) with SYNC_LOCKED and
       FEC_IDLE at 0. Four ``clk_cfg`` cycles after the last ``tlast``, FRAMES_ERASED reads at least
       2, FRAMES_SENT and FRAMES_ERASED equal the frames and erased frames seen, and the input
       resumed at the third frame after QUIESCE is cleared matches the fresh-start output. Both
       counters read 0 after the clear. After each lone header, a STATUS read presented in the
       cycle after the QUIESCE write is taken shows QUIESCE_DONE at 0, because the abort marker
       of the rising QUIESCE needs at least seven ``clk_core`` cycles through the core units, three
       of them in the equalizer. No frame leaves. The lock indicator against the model until the lone
       headers. Ten STATUS reads during the first stop show SYNC_LOCKED and CARRIER_LOCKED at 1, the
       QUIESCE clears the indicator, and it rises again two windows into frame 2.
     - 61,626
   * - ``+test=counters``
     - ``stop_restart`` case at full rate. ``clk_adc`` is stopped mid-frame, then ``clk_fec`` is stopped
       and ``rst_adc_n`` and ``rst_fec_n`` are held. After a counter clear, 20 headers are sent, once
       starting on each ``clk_cfg`` phase.
     - The cut frame ends in erasures, LAST_HEADER holds the first frame's fields, and the stream after
       the restart matches the model. Every counter is read with a watchdog on ``rvalid`` while the clocks
       are stopped, and SYMBOLS_DROPPED, FRAMES_SENT and FRAMES_ERASED read 0 while their resets are
       held. ADC_CLOCK_STOPPED rises and falls again. Every counter reads 0 after a clear, and
       FRAMES_DECODED reads 20 on both phases.
     - 271,941
   * - ``+test=settings``
     - ``settings_switch`` case at 45 Msym/s, twice. The EQ_CONFIG and LOOP_CONFIG group is written once
       starting 10 input symbols before frame 2's last header symbol is sent (the last response arrives
       9 ``clk_core`` cycles before that symbol), and once starting 24 cycles after that symbol. Then the
       ``scramble_code`` case with Gold code 1234.
     - Output equal to ``expected_cont.hex`` for the early writes and to ``expected_late.hex`` for the
       late ones, never a mixture. Data and pilots scrambled with the other code against the model.
     - 169,095

The settings run places its writes by the input position. At 45 Msym/s the input FIFO is nearly empty,
so the core takes a symbol about eight cycles after it is sent, and the header decode samples the
settings six cycles later. FRAMES_DECODED rises more than 40 cycles after that sampling, so you cannot
use it to time a write against the decode.

Stop and restart run
~~~~~~~~~~~~~~~~~~~~

Each order stops the three clocks one after another, 24 ``clk_cfg`` cycles apart, restarts them in the
same order and spacing, resets every domain, waits 16 ``clk_cfg`` cycles for the FIFO flushes to close,
and sends the case again. After orders 2, 4 and 6 the case starts at its first line, and its first frame
is compared with ``expected_cont.hex``. After orders 1, 3 and 5 it starts at frame 1, 3 or 5, and that
frame is compared with ``expected_fresh.hex``. Each count runs from the check before the order to the
check after it.

Where an order stops decides what the decoder sees, so each stop point is chosen as follows.

* Orders 2, 3, 4 and 6 stop the input as soon as the compared frame has left the block whole. The next
  frame is then about 270 symbols into the input, with its header taken and its first data symbols in
  the header delay line, about 90 symbols before the first of them reaches the output FIFO. The stop
  aborts that frame inside the block, and it leaves nothing. Order 1 has no frame before and stops 200
  symbols into the first frame.
* Order 5 waits until 64 words of the next frame have left, then stops ``clk_core`` through the quiesce
  handshake while the frame is on the stream. The decoder side completes the frame with erasures to its
  ``m_axis_tlast`` while ``clk_core`` stands, so the 3,158-word erasure tail costs no ``clk_core``
  cycles. The run fails unless that frame ends completed with erasures, and fails if a frame of any other
  order reaches the stream before its clocks stop.
* Orders 1 and 2 start with ``clk_adc``, which is stopped just after an edge that took a symbol, with
  the feed halted before it drives the next one. The last ``clk_adc`` cycle so writes a word into the
  input FIFO that the core has not yet seen (interface specification, section Simultaneous requests). The
  other orders halt the input first.
* The resets are held for exactly 25.0, 50.0, 10.4 and 10.0 ns (``rst_core_n``, ``rst_cfg_n``,
  ``rst_adc_n``, ``rst_fec_n``), each from 2 ns after a ``clk_core`` edge, and no shorter pulse occurs in
  the run. The power-up reset is held from time 0 and released after the same lengths, so it lasts 2 ns
  longer. ``rst_fec_n`` is asserted only while the stream is between frames.

.. list-table::
   :header-rows: 1

   * - Order
     - Clocks stopped, then restarted, in turn
     - Stop
     - ``clk_core`` restart
     - Resets
     - ``clk_core`` cycles
   * - 1
     - ``clk_adc``, ``clk_fec``, ``clk_core``
     - Input symbol 199 of frame 0, a symbol in transit
     - rising ``clk_cfg`` edge
     - together
     - 7,796 (from the power-up reset)
   * - 2
     - ``clk_adc``, ``clk_core``, ``clk_fec``
     - Input symbol 268 of frame 2, a symbol in transit
     - falling
     - one at a time
     - 7,488
   * - 3
     - ``clk_fec``, ``clk_adc``, ``clk_core``
     - Input symbol 268 of frame 1
     - rising
     - together
     - 7,403
   * - 4
     - ``clk_fec``, ``clk_core``, ``clk_adc``
     - Input symbol 268 of frame 4
     - falling
     - one at a time
     - 7,486
   * - 5
     - ``clk_core``, ``clk_adc``, ``clk_fec``
     - Frame 1 on the stream at word 83, completed with erasures
     - rising
     - together
     - 7,734
   * - 6
     - ``clk_core``, ``clk_fec``, ``clk_adc``
     - Input symbol 268 of frame 6
     - falling
     - one at a time
     - 7,487
   * - Total
     -
     -
     -
     -
     - 45,437 of 50,000, including 43 cycles of the power-up reset

The run ends with 6 frames matched after the restarts, one frame completed with erasures, five frames
that left nothing, and no frame cut. Each order costs about 7,500 cycles, of which 6,660 are the compared
frame's 3,330 input symbols at one symbol every two cycles, so a second erasure tail with ``clk_core``
running (about 3,800 cycles) would not fit in the 50,000. The interface specification's rule that
``rst_fec_n`` abandons the frame on the stream is tested by ``test=resets`` and ``test=reset_sweep``,
the only two runs that accept a cut frame. The run prints one ``EVENT`` line for each stop, restart,
reset and frame end, from which ``make stop-restart-table`` writes the table of the integration notes.
The table script fails on a reset shorter than its minimum and on a frame cut by ``rst_fec_n``.

Note that the run stops ``clk_adc`` for about 1,400 ns in every order, well over the 32 ``clk_core``
cycles that make a stop an input restart, so it runs no ``clk_adc`` stop short enough to be a stall.

Carrier lock checks
~~~~~~~~~~~~~~~~~~~

The receiver model carries the lock indicator beside the carrier loop's slicer (``model/carrier_lock.py``),
and the case writer lists its windows in ``lock.txt`` of every case that a run checks it on. Each list
starts from a receiver reset at one start frame, the first frame that the bench feeds after a reset or
an input abort, and runs to the end of the case. A window line gives the index of the window's last
data symbol in the output stream from the start frame, the input line from the start frame at which
the model slices it, LOCK_METRIC and CARRIER_LOCKED after it. The file format is in
``tests/cases/README.rst``.

While a run checks the indicator, a process reads STATUS and LOCK_METRIC in turn with 8 ``clk_cfg``
cycles between pairs, and it pauses around resets and test mode so that the accesses in the first cycle
after a reset keep their timing. Every read of either register, also those of the run itself, must show
a state of the list between two bounds:

* the last window whose last symbol's word had left on ``m_axis`` when the read address was taken
  (interface specification, section Carrier lock), and
* the last window whose last symbol's input line had been sent when the read data returned.

The state must also be no earlier than the one that the previous read matched, so each rise and fall of
CARRIER_LOCKED has to come at the window where the model has it, within that latency. A clear shows
CARRIER_LOCKED 0 and LOCK_METRIC 4,095. Before the first word of the start frame has left, the bench
knows no output position and uses the input bound alone. Words cut at the full output FIFO or abandoned
by ``rst_fec_n`` never leave, so after such a cut the output bound lags and the input bound decides.

Feeds that stop after frame *b* and close with the case's dummy frame leave the windows after frame *b*
out of the list. A window that ends on the last three symbols of frame *b* may read any value, because
those symbols differ from the model (see the frame data checker). A feed that continues a stream that
the lists do not follow, such as a second pass of a case without a reset, stops the checks until the
next clear.

Tolerance around clears
^^^^^^^^^^^^^^^^^^^^^^^

The model clears the indicator in the frame synchronizer's token order, while the RTL clears it when
SYNC_LOCKED falls in ``clk_core``, and symbols released before that may still be in the pilot buffer or
the loop. A window that ends in that gap may or may not complete in the RTL. The model bounds the time
at which the RTL slices each symbol: a released segment leaves at one symbol every two cycles, and its
first symbol reaches the slicer within 64 cycles of the token that released it. A window whose bound
ends less than 64 cycles before the clear is marked optional in ``lock.txt``, and the bench accepts it
completed or not. A reserved MODCOD drops SYNC_LOCKED only when the header decode ends, up to about 230
cycles after the header's last symbol, so the list requires that clear only once the symbols of the next
128 input symbols have left, and the case writer fails if a window could close in that time. The
missing header drops SYNC_LOCKED 6 cycles after the symbol at which it was expected, which the model's
token order already gives.

For a clear that the bench causes (``rst_adc_n``, QUIESCE, the input overrun) the bench accepts the
state before it in reads within 2 us of the event, until a read shows SYNC_LOCKED at 0. When the checks
were stopped before such a clear, that state is not known, and those reads may show any value. From then
on every read must show the cleared state, until the next frame's windows. ``rst_core_n`` clears it at
once.

LOCK_CONFIG writes
^^^^^^^^^^^^^^^^^^

The ``normal`` run writes LOCK_CONFIG 21 times. The case writer places each write after a window k
whose next window starts within one input symbol, and the bench writes as soon as the word of window k's
last symbol has left, so window k + 1 is in progress and the write applies from window k + 2. The ``S``
lines of ``lock.txt`` give k and the value.

.. list-table::
   :header-rows: 1

   * - After window
     - LOCK_CONFIG
     - Effect from two windows later
   * - 2
     - THRESHOLD 50, WINDOW 2
     - Windows of 256 symbols, written in mid-window, and a locked mean above THRESHOLD: the bit falls
       after the second window
   * - 6
     - THRESHOLD 1,024, WINDOW 2
     - The bit rises after the second window
   * - 10 to 13
     - 50, 1,024, 50, 1,024
     - One window against the bit, one that agrees, one against and one that agrees: the bit stays 1
   * - 17
     - 50
     - The bit falls after the second window
   * - 22 to 25
     - 1,024, 50, 1,024, 50
     - The same with the bit at 0: it stays 0
   * - 29
     - THRESHOLD 1,024, WINDOW 0
     - Windows of 64 symbols, and the bit rises after the second
   * - 34 to 36
     - 50, 115, 1,024
     - One window against the bit, then window 37, whose mean is exactly 115: it counts as at or below
       THRESHOLD, so it agrees and the bit stays 1
   * - 39 to 44
     - THRESHOLD 1,024 with WINDOW 5, 7, 1, 6, 3 and 4
     - Windows of 2,048, 8,192, 128, 4,096, 512 and 1,024 symbols, the bit staying 1

The case writer takes THRESHOLD 115 from a first pass of the model, because THRESHOLD moves no window
boundary, and fails if that window's mean is even.

Lock cases
^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Case
     - Frames and channel
     - Window means (1,024 symbols)
   * - ``lock_qpsk``
     - Two short QPSK frames without pilots, ``MILD`` with a carrier offset of 0.002 of the symbol rate
       and LOOP_CONFIG KP 15, KI 15 (the specification's unlocked channel)
     - 2,009 to 2,113, never locked
   * - ``lock_32apsk``
     - Three short 32APSK frames, the same channel
     - 2,002 to 2,108, never locked
   * - ``lock_alternate``
     - Short QPSK and 32APSK frames alternating, the same channel
     - 2,002 to 2,118, never locked
   * - ``lock_clears``
     - Short 32APSK frames on ``MILD``: a locked frame, a header with the reserved MODCOD 29, a locked
       frame, a frame whose header is replaced by random symbols, and a locked frame
     - 394 to 437, locked in each of the three data frames

The frames of ``lock_clears`` with the reserved MODCOD and the lost header leave nothing, so their
``cont_line`` in ``frames.txt`` is -1 and the bench expects no output and no header decode from them.

Release 2.1 loss-of-lock checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1 adds LOCK_LOST in STATUS[5], its clear in COUNTER_CLEAR[6] and the ID 0x564D_4433
(interface specification, sections Loss of lock, Simultaneous requests and Resets). Its testbench is the
release 1.2 testbench with one more file, ``tb/tb_lock_lost.svh``. It keeps the twelve runs and their
names, and the new checks are phases added to the runs whose setup fits. Every read of ID expects
0x564D_4433. No other compare of the earlier testbench covers STATUS[5], so no other expectation
changed. The stop and restart run is left as it was, and the workload run reads STATUS once more only
after it has printed its figure, so ``cycles_per_symbol`` and ``stop_restart_cycles`` keep their values.

Flag checker
^^^^^^^^^^^^

Every STATUS read of every run passes through a checker that applies these rules:

* Once a read shows LOCK_LOST at 1, every later read shows 1 until the testbench writes COUNTER_CLEAR[6]
  or asserts ``rst_core_n``.
* A read that first shows CARRIER_LOCKED at 0 after a read with 1 may still show LOCK_LOST at 0, since
  the flag rises one ``clk_core`` cycle after the fall. The next read must show 1.
* The first read after a clear written with CARRIER_LOCKED at 0 shows LOCK_LOST at 0.

Reads whose address is taken within 8 ``clk_core`` cycles after ``rst_core_n`` falls are skipped,
because the reset copy of STATUS acts on the second or third edge. A clear written while ``clk_core`` is
stopped waits for the clock, so the reads until it runs are skipped too, and ``rst_cfg_n`` drops the
expectation of a clear that it withdraws. ``rst_core_n`` clears CARRIER_LOCKED without a fall, so the
checker forgets the last value it read.

In the runs that follow the model's lock lists (``workload``, the three ``modcod`` runs and ``normal``),
the polling process writes COUNTER_CLEAR[6] after every read that shows the flag set. Each fall is then
seen alone, and at the end of each case the number of times the flag was seen set must equal the falls
of CARRIER_LOCKED in the list. On ``normal_frames`` the two falls come from two windows above
THRESHOLD after a LOCK_CONFIG write, on ``lock_clears`` from the reserved MODCOD and from the missing
header. The other cases have no fall, and the flag must stay 0 through them.

Clear race
^^^^^^^^^^

The ``reset_sweep`` run ends with a fall of CARRIER_LOCKED in each ``clk_core`` cycle around a clear of
LOCK_LOST. Each of 14 trials locks on frame 1 of ``stop_restart`` with 64-symbol windows (LOCK_CONFIG
0x0400), lets the core go idle, clears the flag, and then writes COUNTER_CLEAR[6] together with a STATUS
read taken in the same cycle. ``rst_adc_n`` is asserted 3 to 16 ``clk_core`` cycles after a fixed
``clk_cfg`` edge, one cycle later in each trial, and the write is presented 6 ``clk_cfg`` cycles after
that edge. An input restart is used rather than QUIESCE, because QUIESCE and the clear both come from
``clk_cfg`` and their offsets would cover only every second ``clk_core`` cycle.

The read taken with the clear returns both bits from before it (interface specification, section
Simultaneous requests), so the last trial whose read shows CARRIER_LOCKED at 0 places the fall at that
read. The run then requires the following:

* In every earlier trial the read shows LOCK_LOST at 1, because the flag rises one cycle after the fall,
  and the clear leaves 0.
* In every later trial the fall comes in the clear's cycle or after it, and the flag reads 1 after the
  race. A STATUS read taken in the cycle after a clear shows the cleared flag, which the run checks at
  the end, so the clear acts no later than one cycle after that read.
* No read shows LOCK_LOST at 1 before the indicator has fallen, CARRIER_LOCKED reads 0 after every race,
  and the trials span at least two cycles before the fall at the read and four after it.

The trial whose fall the read just catches may end either way. Release 2.1's RTL shows the fall at the
read up to shift 8 and keeps the flag from shift 9 on.

Runs
^^^^

.. list-table::
   :header-rows: 1
   :widths: 20 65 15

   * - Plusargs
     - LOCK_LOST and ID checks added
     - ``clk_core`` cycles
   * - ``+test=workload``
     - ID 0x564D_4433. The flag stays 0 while CARRIER_LOCKED rises once.
     - 59,141
   * - ``+test=modcod`` (three runs)
     - The flag stays 0 on ``modcod_mix`` and on the unlocked case of each run.
     - 207,013, 142,549, 168,651
   * - ``+test=normal``
     - The flag is seen set twice on ``normal_frames`` (two windows above THRESHOLD) and twice on
       ``lock_clears`` (reserved MODCOD, missing header), and cleared after each.
     - 159,417
   * - ``+test=stop_restart``
     - The flag checker only
     - 45,437
   * - ``+test=resets``
     - 0 while CARRIER_LOCKED is 1 with no fall since ``rst_core_n``. 1 after ``rst_adc_n``, and 0
       again after ``rst_core_n``. QUIESCE with CARRIER_LOCKED at 1 sets it, and it reads 1 in four
       reads while ``clk_core`` is stopped, also after a clear written then. That clear acts once
       ``clk_core`` runs. Dropped input symbols set it. At the end, with CARRIER_LOCKED and the flag at
       1, ``rst_cfg_n`` alone keeps both. A clear written with ``clk_core`` stopped and withdrawn by
       ``rst_cfg_n`` leaves the flag at 1 once the clock runs. ``rst_cfg_n`` 0 to 5 ``clk_core``
       cycles after a clear's write data is taken leaves the flag at 0 or 1 (it stayed 1 at 0 and 1
       cycles), and the flag does not change in the 40 ``clk_cfg`` cycles after. A last clear gives 0.
     - 153,052
   * - ``+test=reset_sweep``
     - ID 0x564D_4433 after the power-up resets. The clear race, and a STATUS read taken in the cycle
       after a clear shows the flag at 0. At the end, ``rst_core_n`` with CARRIER_LOCKED at 1 leaves it
       and the flag at 0, after a clear of the flag, with the flag set and with ``test_mode`` at 1. In
       functional mode the core's own clear drops CARRIER_LOCKED an edge before the synchronized reset
       reaches STATUS, so only the test-mode reset finds a missing reset of the register that holds
       CARRIER_LOCKED's last value.
     - 51,882
   * - ``+test=stalls``
     - ID 0x564D_4433 in the register map and the bus loop, and LOCK_LOST reads 0 after reset.
     - 75,437
   * - ``+test=overflow``
     - The flag checker, which sees the QUIESCE with ``clk_fec`` stopped set the flag
     - 61,626
   * - ``+test=counters``
     - 0 after a ``clk_adc`` stop before any lock. At the end, after ``rst_core_n`` with 64-symbol
       windows: 0 once CARRIER_LOCKED is 1, 1 after THRESHOLD 0 makes two windows fail, still 1 after a
       clear of the six counters (COUNTER_CLEAR 0x3F) and after the indicator rises again, 0 after
       COUNTER_CLEAR[6], and 1 after a ``clk_adc`` stop.
     - 277,047
   * - ``+test=settings``
     - None
     - 169,095

Reference model
^^^^^^^^^^^^^^^

``CarrierLock`` in ``model/carrier_lock.py`` keeps the flag as ``lost``. It is set whenever ``locked``
falls, at a window or at a clear, and only ``clear_lost()`` or a new instance (``rst_core_n``) sets it
back to 0. The receiver gives it as ``lock_lost``, clears it with ``clear_lock_lost()``, and records the
flag after every window and clear in its lock events. The model has no ``rst_cfg_n``, so a clear is
never withdrawn there. The case files are unchanged, since the testbench takes the falls from
CARRIER_LOCKED in ``lock.txt``. ``tests/model/test_lock_lost.py`` checks the flag on hand-made
windows, clears and resets, and against the lock events of ``lock_clears`` (11 tests). The model tests
of release 1.2 pass unchanged, and the committed cases equal a fresh generation.

Results
^^^^^^^

.. list-table:: Testbench results of release 2.1
   :header-rows: 1

   * - Check
     - Result
   * - Bench
     - 12 of 12 runs and both runs of the header testbench pass, ``cycles_per_symbol`` 2.0000,
       ``stop_restart_cycles`` 45,437
   * - Coverage
     - lines 99.6% (2,498 of 2,509), branches 96.3% (1,372 of 1,424), 99.4% and 96.2% by the
       testbench alone
   * - Run time
     - 13.13 ms simulated against 12.91 ms for release 2.0, 41 to 54 s in all on a shared machine
       where release 2.0's testbench on its own RTL took 48 s

With the release 2.1 testbench on release 2.0's RTL, seven runs fail and five pass:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - First failures
   * - ``workload``, ``stalls``
     - ID reads 0x564D_4432
   * - ``reset_sweep``
     - ID, then LOCK_LOST at 0 in the read taken with the clear in every trial that fell before it,
       and a fall after the clear wiped in every later trial
   * - ``resets``
     - ID after ``rst_cfg_n``, LOCK_LOST at 0 after ``rst_adc_n``, QUIESCE, dropped symbols and
       ``rst_cfg_n``, and the flag checker
   * - ``normal``, ``counters``, ``overflow``
     - The flag checker (CARRIER_LOCKED fell and LOCK_LOST stayed 0), the counts against the model, and
       the phases of ``counters``
   * - ``modcod`` (three runs), ``stop_restart``, ``settings``
     - Pass, since they have no fall that a read sees or read the flag only where it is 0

Four faulty copies of release 2.1's RTL each fail ``reset_sweep`` alone: a clear that wins over a fall
in its cycle, and a clear that acts on both ``clk_core`` edges of its request (both keep the flag only
from shift 10), a flag that rises two cycles after the fall (LOCK_LOST at 0 in the read taken with the
clear at shift 7), and a clear one cycle late (the read taken in the cycle after the clear still shows
1, and the fall at shift 9 is wiped).

The testbench does not cover a second clear written while the first is still in its handshake, or
``rst_core_n`` with ``clk_core`` stopped through the whole reset.

Mutants of the new logic
^^^^^^^^^^^^^^^^^^^^^^^^

The sign-off command's draw seldom falls on the few new lines, so ``make metal-mutants-new`` runs 16
mutants of them, written in ``tests/cases/metal_mutants/mutants.tsv`` (each new operator and condition
inverted or stuck, each new flop's reset lost, the new read bits and the ID), against the whole testbench,
with the unchanged copy as the control. The target fails while any mutant survives.

.. list-table:: Mutants of the new logic (``make metal-mutants-new``)
   :header-rows: 1
   :widths: 25 15 60

   * - Mutant
     - Bench
     - Failing runs
   * - ``control``
     - pass
     - none
   * - ``fall_stuck_0``
     - fail
     - normal, resets, reset_sweep, overflow, counters
   * - ``fall_on_rise``
     - fail
     - workload, modcod,rate=45, modcod,rate=60,adc_phase=0.0, modcod,rate=60,adc_phase=5.3, normal, resets, reset_sweep, counters
   * - ``clear_stuck_0``
     - fail
     - normal, resets, reset_sweep, counters
   * - ``clear_stuck_1``
     - fail
     - normal, resets, reset_sweep, overflow, counters
   * - ``clear_whole_request``
     - fail
     - reset_sweep
   * - ``clear_wins``
     - fail
     - reset_sweep
   * - ``last_reset_lost``
     - fail
     - reset_sweep
   * - ``lost_reset_lost``
     - fail
     - modcod,rate=45, modcod,rate=60,adc_phase=0.0, modcod,rate=60,adc_phase=5.3, normal, resets, reset_sweep, counters
   * - ``ack_reset_lost``
     - pass
     - none
   * - ``ack_stuck_0``
     - fail
     - normal, resets, reset_sweep, counters
   * - ``ack_not_returned``
     - fail
     - normal, reset_sweep
   * - ``write_bit6_ignored``
     - fail
     - normal, resets, reset_sweep, counters
   * - ``again6_stuck_0``
     - pass
     - none
   * - ``status_bit5_0``
     - fail
     - normal, resets, reset_sweep, overflow, counters
   * - ``status_bit5_locked``
     - fail
     - workload, modcod,rate=45, modcod,rate=60,adc_phase=0.0, modcod,rate=60,adc_phase=5.3, normal, resets, reset_sweep, overflow, counters
   * - ``id_bit0``
     - fail
     - workload, resets, reset_sweep, stalls

The mutant whose last-value register loses its reset first survived: in ``func`` the indicator's own clear
drops CARRIER_LOCKED one ``clk_core`` edge before the reset copy reaches the STATUS flops, so the register
has already followed it to 0. ``reset_sweep`` now ends with three resets of a locked core, the last with
``test_mode`` at 1, where the port resets those flops at once, and that pass catches it.

Two mutants survive and stay listed:

* ``ack_reset_lost``: the acknowledge of the seventh clear keeps its value through ``rst_core_n``. The
  acknowledge follows the request on every ``clk_core`` edge, and the reset copy asserts only on edges, so
  the two differ only on the first edge after the reset, where they can repeat or delay by a cycle the
  clear of a flag that the reset has just cleared. No run shows an output that changes, and no proof was
  made.
* ``again6_stuck_0``: the re-arm of the seventh clear never sets, so a second COUNTER_CLEAR[6] written
  while the first is still in its handshake is lost. With ``clk_core`` running the handshake closes before
  the next write can execute; with it stopped (after QUIESCE, as the quiesce handshake requires) both
  clears act within a few cycles of the restart, while CARRIER_LOCKED is 0 and cannot fall. The testbench
  has no case that tells the two apart.

Running the testbench
~~~~~~~~~~~~~~~~~~~~~

The sign-off command builds the testbench with Verilator and runs it from the project root once for each
entry of ``bench.plusargs`` in ``design.json``, with ``+period_ns=8.333`` added last. CI runs it as
``make ci-bench``, and you can run the bench check alone with::

   signoff run signoff/demod.toml --only bench --out build/<you>/so

To run one case by hand, build the RTL files of ``design.json`` (for release 1.2 those of the ECO's
design file, which adds ``carrier_lock``) in their order with the clock gate model
``tb/models/sg13g2_slgcp_1.sv``, the kit's two-port SRAM models and ``tb/demod_tb.sv``::

   SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
   verilator --binary --timing -j 1 --threads 1 -Wno-fatal -Itb +define+FUNCTIONAL \
     --top-module demod_tb -Mdir build/<you>/bench $(python3 -c "import json; \
     print(' '.join(json.load(open('design.json'))['files']))") tb/models/sg13g2_slgcp_1.sv \
     $SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v $SRAM/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
     $SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v tb/demod_tb.sv
   build/<you>/bench/Vdemod_tb +test=stalls +period_ns=8.333

The build takes about 160 s with four build jobs (``-j 4``). On the release 1.2 ECO the twelve runs
take 23.5 s together in the sign-off's bench check with four cores (``-j 4``), of its limit of 40 s,
the longest (``settings``) 4.0 s and ``resets`` 1.9 s. The release testbench's runs take 13.8 s.

Results
~~~~~~~

The release 1.1 sign-off (run record Release 1.1 sign-off, a clean checkout of the release commit on the
frozen RTL) gives these results for the testbench. They equal those of the closure sign-off of release
1.0 but for the stop and restart run, which was rebuilt (47,321 cycles there).

.. list-table:: Testbench results of the release 1.1 sign-off
   :header-rows: 1

   * - Check
     - Result
   * - Bench
     - 12 of 12 runs pass, ``cycles_per_symbol`` 2.0000, ``stop_restart_cycles`` 45,437
   * - Coverage
     - lines 99.2% (2,350 of 2,369), branches 97.2% (1,298 of 1,335), limit 90%
   * - Mutants
     - 29 of 30 caught (limit 85%), control logic 18 of 20 (limit 70%); three survivors, below
   * - Gate-level runs
     - all twelve runs pass on the synthesized and the final netlist, from three random start states and
       from all ones

The testbench of the release 1.2 ECO, run against the ECO's RTL with ``--only design,bench`` and
``--only mutants``, gives the results below. The second mutant draw keeps every module that the ECO
leaves alone free of mutants (``[[mutants.keep]]``), so that all 50 mutants fall in ``carrier_lock``,
``carrier_loop``, ``csr`` and ``demod``, and in the modules that the sign-off cannot keep because they
sit inside others.

.. list-table:: Testbench results of the release 1.2 ECO
   :header-rows: 1

   * - Check
     - Result
   * - Bench
     - 12 of 12 runs pass, ``cycles_per_symbol`` 2.0000, ``stop_restart_cycles`` 45,437 (limit 50,000)
   * - Mutants, sign-off draw
     - 29 of 30 caught (limit 85%), control logic 18 of 20 (limit 70%). Survivors 26, 93 and 101 are
       the three of the table below. Mutant 23, ``u_fec_reset.async_rst_n`` stuck at 1 in the test-mode
       path of the ``rst_fec_n`` synchronizer, is new to this draw and is caught by ``test=resets``
       (below).
   * - Mutants, changed modules
     - 29 of 30 caught, control logic 19 of 20. Survivors: 13, a bit of ``v.y + x_shifted`` in a late
       CORDIC step of ``carrier_loop`` stuck at 0, and 99, bit 12 of the FRAMES_DECODED counter, which
       needs 4,096 headers
   * - Coverage and gate-level runs
     - lines 99.4%, branches 97.6%; every run passes on the ECO's synthesized and final netlists (run
       record Release 1.2 sign-off)

Mutant 23 takes the test-mode path of ``u_fec_reset`` away. The sign-off names it after one reader of
the net, the first write-pointer synchronizer of the output FIFO, but the net clears all 261 reset flops
of the ``clk_fec`` domain: the output FIFO's read side, the framer and the ``clk_fec`` side of
FRAMES_SENT and FRAMES_ERASED. With the mutant, ``rst_fec_n`` in test mode clears none of them. The
``resets`` run used to clear ``test_mode`` on the second ``clk_fec`` edge after the reset, the edge on
which the synchronizer's output rises. The simulator still passed its old 0 in that time step and cleared
the domain, so the run passed with the mutant. The run now stays in test mode until the next frame has
started and leaves it between two edges. On the mutant, ``m_axis_tvalid`` stays 1 through the reset,
the framer goes on with the abandoned frame (``symbol outside a frame``) and FRAMES_SENT still reads 1,
and the run stops after 20 errors. The full draw run after that change gives the figures of the table,
and every mutant that was caught before is still caught.

The testbench of release 2.0, run against its gated RTL and netlists in the release sign-off (run record
Release 2.0 sign-off), gives the results below.

.. list-table:: Testbench results of release 2.0
   :header-rows: 1

   * - Check
     - Result
   * - Bench
     - 12 of 12 runs and both runs of the header testbench pass, ``cycles_per_symbol`` 2.0000,
       ``stop_restart_cycles`` 45,437 (limit 50,000)
   * - Coverage
     - lines 99.6% (2,489 of 2,500), branches 96.3% (1,370 of 1,422)
   * - Mutants
     - sign-off draw 29 of 30 and 17 of 20 (three more proved to change no output); changed-module draw
       26 of 30 and 14 of 20 (section Release 2.0 mutants)
   * - Gate-level runs
     - every run passes on the synthesized and the final netlist

Mutants without a port test
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three mutants of the sign-off draw, the same in the closure and release 1.1 sign-offs, change no behaviour at the ports, so no run can catch them.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Mutant
     - Change
     - Why no port shows it
   * - 25
     - ``u_pilot_phase.anchor_tag`` is never reset
     - The register is read only while ``new_header`` is 1. That flag is set only from the
       estimator's ``done_header``, which rises only after a header's last symbol, and that symbol
       loads ``anchor_tag``. After every reset the register is loaded before it is read.
   * - 92
     - ``u_in_fifo.u_read_flush.u_request_sync.sync_stage2`` is never reset
     - The flop still loads its first stage, which the reset holds at 0, on every ``clk_core`` edge,
       and ``rst_core_n`` spans three running edges. It keeps a 1 only through a ``rst_core_n`` with
       ``clk_core`` stopped while a ``rst_adc_n`` flush request is in the synchronizer, and the
       one-cycle request that follows falls inside the flush that the same ``rst_core_n`` opens.
   * - 100
     - ``result_valid`` stuck at 1 in the update of ``best_negative`` in ``plsc_decoder``
     - The 32 results arrive in consecutive cycles and the first always loads ``best_negative``.
       ``frame_sync`` reads ``short_frame`` only in the cycle in which ``done`` is 1, when the
       register holds the design's value. The extra loads fall in cycles in which nothing reads it.

They stay listed here as survivors of the draw.

Release 2.0 mutants
~~~~~~~~~~~~~~~~~~~

Release 2.0 is release 1.2's RTL with the power patch, which adds 54 clock gates and held operand
registers, and it keeps release 1.2's testbench. Two mutant draws judge it. The sign-off draw is the
mutant check of ``signoff/demod_lp.toml`` over all modules. The changed-module draw is run by hand with
``make lp-mutants-changed``, which is not part of CI. It writes a copy of the configuration to
``build/lp/mutants_changed/`` with a ``[[mutants.keep]]`` entry for every module that the power patch
leaves unchanged, and runs the mutant check on that copy, so that all 50 mutants fall in the 13 changed
modules. A module whose instances all sit inside kept modules (``cordic_atan2`` in ``phase_estimator``)
gets no entry, because the sign-off fails an entry that matches no instance. Note that ``clock_gate`` is
kept, so this draw puts no mutant on a gate cell's pins. The enables are drawn where they are formed, in
the changed modules.

Header testbench
^^^^^^^^^^^^^^^^

Two survivors of the first changed-module draw can change the outputs, but only for headers that no
case contains. The header testbench ``demod_header_tb`` (``tests/lp/demod_header_tb.sv``) sends such
headers. It is an ``[[extra_bench]]`` of ``signoff/demod_lp.toml``, so its runs count in the
coverage and mutant checks of release 2.0, and the bench entry of the design file stays that of
release 1.2. It drives ``demod`` through its ports, builds each pi/2-BPSK header from the SOF, the PLS
code of MODCOD 28 with short frames and no pilots, and the PLSC scrambling sequence (ETSI EN 302 307-1,
sections 5.5.2.1 and 5.5.2.4), follows it with 3,240 zero symbols, and sends one symbol every third
``clk_adc`` cycle. The reference model decodes every header of both runs to MODCOD 28 with short frames.

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - Run
     - Stimulus
     - Passes when
   * - ``test=threshold``
     - THRESHOLD 168 and three headers at radius 400, then THRESHOLD 112 and three headers at radius
       180, all at 0 degrees. The correlator's 57 terms are all 3 (metric 171) at radius 400 and all 2
       (metric 114) at radius 180, so a partial sum that is 3 or more too small misses the header.
     - FRAMES_DECODED reads 3, then 6
   * - ``test=reference``
     - THRESHOLD 40 and two headers. SOF symbols 10 to 15 are at radius 450 and 90 degrees, the other
       20 at radius 200 and 0 degrees, and the PLS code at radius 20 and 45 degrees. The reference lies
       on the diagonal only when all 26 SOF symbols count. On the diagonal each PLSC pair projects to
       about 80, which the shift by 6 leaves as +1 or -2. On the real axis it would project to about
       40, which leaves 0 or -1, and the sent word would tie with word 0. The header gives a metric of
       51 and no other position more than 19.
     - LAST_HEADER reads 0x3C after each frame, FRAMES_DECODED reads 2

Both runs take 1.0 s together. In the changed-module draw run after the testbench was added,
``test=threshold`` catches mutant 30 (FRAMES_DECODED stays at 3) and ``test=reference`` catches mutant
28 (LAST_HEADER reads 0x20, MODCOD 0 with short frames). Note that an ``[[extra_bench]]`` does not count
at a release, and by release 1.2's testbench alone the changed-module draw stays at 24 of 30. With the
header testbench the coverage of release 2.0 rises from 99.4% to 99.6% of lines and from 96.2% to 96.3%
of branches.

Draw results
^^^^^^^^^^^^

.. list-table:: Mutant results of release 2.0 (limits 85% of all, 70% of control)
   :header-rows: 1
   :widths: 28 36 36

   * - Draw
     - Release 1.2 testbench
     - With the header testbench
   * - Sign-off draw, all modules
     - 29 of 30 (96.7%)
     - 29 of 30 (96.7%)
   * - Sign-off draw, control
     - 17 of 20 (85%), 3 more proved equivalent
     - 17 of 20 (85%), 3 more proved equivalent
   * - Changed modules, all
     - 24 of 30 (80%, fails), 1 more proved equivalent
     - 26 of 30 (86.7%), 1 more proved equivalent
   * - Changed modules, control
     - 14 of 20 (70%)
     - 14 of 20 (70%)

Survivors of the draws
^^^^^^^^^^^^^^^^^^^^^^

Every survivor but mutants 28 and 30 of the changed-module draw leaves every output unchanged for
every input sequence that the interface specification allows. Most of them widen a gate's enable in
front of registers that keep their own load condition, or that nothing reads in the extra cycles.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Mutant
     - Change
     - Outcome
   * - 18
     - ``u_carrier_loop.u_entry_gate`` enable stuck at 1
     - No output can change. ``nco_phase``, ``nco_frequency`` and ``symbol_count`` load only on
       ``stage_abort[5]`` or ``stage_valid[5]``, and ``out_i`` only on ``stage_valid[7]``. The stage 6
       registers (``s6_theta``, ``s6_magnitude``, ``s6_points``, ``s6_half``, ``s6_slot``) load on every
       edge of the gated clock, and they are read only in a cycle in which ``stage_valid[6]`` is 1: by
       ``slot_remainder`` and ``slot_points`` (``slot_write``), by ``s7_sine``, ``s7_cosine`` and
       ``s7_magnitude``, and by ``carrier_lock``, whose measure counts only with ``measure_valid``, the
       registered ``slot_write``. ``stage_valid[6]`` in cycle n means ``stage_valid[5]`` in cycle n-1,
       so the gate is open at the edge that starts cycle n and the design and the mutant load the same
       symbol. The extra edges come after that read.
   * - 96
     - ``sync_stage2`` of ``u_in_fifo.u_read_flush.u_request_sync`` never reset
     - No output can change. The power patch leaves the flush handshake on the ungated ``clk_core``.
       The flop loads ``sync_stage1``, which the reset holds at 0, on every edge, and ``rst_core_n``
       must span three running ``clk_core`` edges, so the flop is 0 from the first edge of the reset
       on. Before that edge its readers (``ack``, ``remote_request_seen`` and the frame synchronizer's
       restart registers) are held in reset, and ``flushing`` is 1 through ``request``. This is
       mutant 92 of release 1.2's sign-off draw.
   * - 99 and 101
     - ``pair_valid`` stuck at 1 in the update of ``term_index``, ``term_re`` and ``term_im``
       (``plsc_decoder``)
     - No output can change. The terms load on every edge of the decode clock and are read only by
       ``projection`` and ``projection_index`` in a cycle in which ``term_valid`` is 1. ``term_valid``
       in cycle n is ``pair_valid`` of cycle n-1, so the design and the mutant load the terms read in
       cycle n from the same pair at the edge that starts it. Pairs are at least four cycles apart.
   * - 102 and 103
     - ``result_valid`` stuck at 1 in the update of ``best_negative`` (``plsc_decoder``)
     - No output can change. The 32 results arrive in consecutive cycles, on flush ticks 35 to 66, and
       result 0 always loads ``best_negative``. ``frame_sync`` reads ``short_frame`` only in the cycle
       in which ``done`` is 1, which follows result 31, and the register then holds what result 31
       left in the design and the mutant. Loads after ``done`` are overwritten before the next
       ``done``, because a start sets ``result_word`` to 0. This is mutant 100 of release 1.2's
       sign-off draw.
   * - 105
     - ``symbol_valid`` stuck at 1 in the update of ``pair_index``, ``pair_re`` and ``pair_im``
       (``plsc_decoder``)
     - No output can change. The pair registers are read only by the terms in a cycle in which
       ``pair_valid`` is 1, which follows a cycle with ``symbol_valid`` 1, so the design and the mutant
       load the read pair at the edge before. ``even_re`` and ``even_im`` keep their own condition.
   * - 4 and 95
     - ``u_frames_erased.u_count_gate`` enable stuck at 1 (4), and ``m_axis_tlast`` stuck at 1 in the
       event window of FRAMES_ERASED (95)
     - No output can change. ``count`` changes only on a clear or on ``frame_erased``
       (``m_axis_tvalid & m_axis_tready & m_axis_tlast & m_axis_tuser[8]``), which lies inside the
       event window, so the gate is open at every edge that changes it in the design and the mutant.
       ``count_gray`` copies ``count`` in the cycle after each load (``count_loaded``), and the extra
       edges copy the same value again.
   * - 8
     - ``scan_en`` stuck at 1 at the test enable of ``u_equalizer.u_ring_gate``
     - No output can change. The gate is always open, and ``out_tag``, ``threshold`` and
       ``ring_square`` load only on ``phase_b && send_valid && send_first``, the gate's own enable.
   * - 19
     - ``accept`` stuck at 1 in the enable of ``u_in_fifo.g_pair[6].u_storage_gate``
     - No output can change. The gate opens whenever the write pointer is on pair 6, and each of its
       two words loads only on ``accept`` with the write pointer on its own index.
   * - 29
     - ``u_frame_count_gate`` enable stuck at 1 (``demod``)
     - No output can change. FRAMES_DECODED and FRAMES_ABORTED change only on their clears,
       ``event_frame`` and ``event_abort``, and LAST_HEADER only on the first symbol of a header.
   * - 93
     - ``~read_rst_n`` term stuck at 0 in the enable of ``u_symbols_dropped.u_value_gate``
     - No output can change. On silicon ``value`` is cleared asynchronously by ``read_rst_n`` and
       needs no edge. In a simulation that holds the reset from time 0 it keeps its start value through
       the reset, but ``count_gray_sync`` is then 0, so a start value other than 0 opens the gate at the
       first ``clk_cfg`` edge after the release and ``value`` loads 0 there, before a read can return
       it. From then on the other terms open the gate as before.
   * - 98
     - ``~rst_n`` inverted in the enable of ``u_frame_sync.u_out_gate`` (the sign-off names the net
       after another reader, ``u_equalizer.g_tap[0].u_tap.rst_n``)
     - No output can change. The gate is open on every edge outside reset and closed in reset. The
       flops behind it load only on ``emit2_valid`` (``out_tag`` on ``emit2_valid && emit2_first``).
       On silicon they are cleared asynchronously. In a simulation that holds the reset from time 0
       they keep their start values up to the first symbol, and their readers (the equalizer's delay
       line and tag, LAST_HEADER) take them only with ``out_valid``, which has its own reset on the
       ungated clock.
   * - 28
     - Bit 4 of ``symbol_index`` stuck at 1 in ``symbol_index < 26``, the accumulate condition of
       ``reference_re`` and ``reference_im`` (``plsc_decoder``), so SOF symbols 10 to 15 are left out
     - Caught by ``test=reference``
   * - 30
     - Bit 3 of partial sum 3 of the header correlator stuck at 0 (``u_frame_sync.partial``)
     - Caught by ``test=threshold``

Mutants 93 and 98 show that the reset term of a gate whose flops all have an asynchronous reset
changes nothing at the ports. It is kept because every gate opens while its bank's reset is asserted
(VERONICA-DEMOD specification, section Clock gates and resets), and ``make check-gate-resets`` checks
it in the netlist.

Stuck-at-0 enables
^^^^^^^^^^^^^^^^^^

A gate enable stuck at 0 must be caught by the workload run. Three were planted in a copy of the gated
source, one at a time, and ``test=workload`` of the testbench was run on each.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Gate stuck at 0
     - Domain
     - Workload run
   * - ``u_carrier_loop.u_entry_gate``
     - ``clk_core``
     - fails, 20 errors from 48.0 us on (LOCK_METRIC 0 against the model)
   * - ``u_in_fifo.g_pair[3].u_storage_gate``
     - ``clk_adc``
     - fails, 20 errors from 48.0 us on (LOCK_METRIC 732 against the model)
   * - ``u_out_fifo.u_framer.u_state_gate``
     - ``clk_fec``
     - fails, 16 errors from 101.2 us on (start of frame at symbol 1 of 4,050)

Without a planted fault the same build passes the run.

Unit tests
----------

Each unit test in ``tests/unit/`` runs a small bench of one unit in the simulator, writes its stimulus
into the work folder, runs the unit's model on the same stimulus and compares the two. It prints its
progress and ends with ``N passed, N failed``. The simulator command comes from make (``SIMULATE_UNIT``
in ``tools/tools.mk``), and a test run without it fails. You run all of them four at a time with::

   make ci-unit CI_OUT=build/<you>/ci

and one of them with ``make tests/unit/equalizer/test_equalizer.py CI_OUT=build/<you>/ci``. The logs are
written to ``CI_OUT/unit/``. The last run took 8 s. The unit tests no longer include a lint build of
``booth_mult``, and no other lint step runs in CI; the sign-off's design check reads the RTL for its
portable forms only.

.. list-table::
   :header-rows: 1
   :widths: 14 66 20

   * - Unit
     - Compares
     - Last result
   * - ``booth_mult``
     - Products against ``model/booth.py``: exhaustive at width 8 (65,536 products), 200,036 random
       products at widths 10 and 12. The error against rounding is at most 1 LSB.
     - 3 passed, 0 failed
   * - ``carrier_loop``
     - Generated sine and cosine table is current. Two token streams (14,701 and 4,004 tokens) at full
       rate and with two gap patterns, every output against the model. Lock after the mixed stream (end
       error 1.01 degrees, EVM -31.6 dB) and the gain stream (2.52 degrees, -25.8 dB).
     - 9 passed, 0 failed
   * - ``constellation``
     - Model energies and ring ratios for MODCOD 1 to 28, the QPSK bit mapping, ``rtl/constellation_pkg.sv``
       current, and its 160 rows equal to the model
     - 5 passed, 0 failed
   * - ``equalizer``
     - ``TAPS`` 4 to 10, each over three or seven frames with aborts, every output identical to the model
       (16,071 to 24,020 outputs). The ring error power falls over each frame.
     - 7 passed, 0 failed
   * - ``frame_sync``
     - Symbols, abort markers and event counts against the model in four cases: gaps of 2 to 4 cycles,
       full rate, low SNR with a low threshold, and a clear before a header
     - 4 passed, 0 failed
   * - ``infra``
     - ``in_fifo`` order, drops, gap flags, resets and a stopped clock (19). ``out_fifo`` in five
       scenarios (frames, abort, core reset, full, fec reset) against the model (36). ``csr`` register
       map and bus rules (31). Flush handshakes (5). Quiesce (8).
     - 99 passed, 0 failed
   * - ``pilot_phase``
     - Reciprocal table, model self-checks, RTL against the model at full rate and with gaps of 2 to 4
       cycles, buffer peak 1,458 of 4,096 symbols, an assertion on malformed pilot blocks, and phase error
       0.65 degrees rms with pilots
     - 18 passed, 0 failed

The reference model has tests of its own, which you run with ``make ci-model`` (31 s).

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Test
     - Checks
     - Last result
   * - ``tests/model/test_frames.py``
     - Frame lengths, pilot positions, SOF and PLSC constants, the scrambling sequence against its
       definition, bit mapping, header decode through the channel, quantizer and channel
     - 15 passed, 0 failed
   * - ``tests/model/test_cases.py``
     - Every committed case is current, input restarts give ``expected_fresh.hex``, the Gold code case,
       every ``lock.txt`` complete, and the lock windows of ``lock_clears`` recomputed (``--full``: of
       every case)
     - 33 passed, 0 failed
   * - ``tests/model/test_carrier_lock.py``
     - The lock indicator on hand-made symbol streams: the measure and its limit, truncated means, the
       first symbol of a frame, hysteresis both ways, THRESHOLD inclusive, settings taken at a window's
       first symbol, the longest window, clears by an abort marker and by SYNC_LOCKED, and LOCK_CONFIG
       as a register of the receiver
     - 13 passed, 0 failed
   * - ``tests/model/test_taps.py``
     - ``TAPS`` in ``rtl/demod.sv`` equals the model's
     - 1 passed, 0 failed

Scan shift simulation
---------------------

You run it with ``make scan-sim``, which takes the netlist of detailed placement. To check the final
netlist, add ``SCAN_NETLIST=build/flow/9_final.v``. The script first traces every chain in the netlist.
It starts at ``scan_out[k]``, passes the port buffer and the AND with ``test_mode``, and follows each
scan data input back to the driving flop, through any buffers and inverter pairs that repair has
inserted, until it reaches ``scan_in[k]``. The trace stops with an error on a loop, a constant, a port
other than the chain's own, or any other cell between two flops. It counts the inversions on the way and
fails if a scan flop lies outside every chain. On the layout of release 1.3 you give it the spare list
with ``--spares`` and ``--spare-def``, which ``make spare-checks`` passes. It then holds the listed
cells to the spare rule of the specification (section Spare cells) before the trace, leaves the listed
spare flops out of that count and fails if a chain holds one.

The testbench then drives the 40 ns shift clock on all four clock ports, holds ``test_mode``,
``scan_en`` and every reset port at 1, and keeps the functional inputs idle. Every ``scan_in`` receives
its own pseudo-random sequence for the length of the longest chain plus 128 cycles. On every falling edge
each ``scan_out`` is compared with the bit that entered its chain exactly the traced length earlier. A
chain passes when every compared bit matches and none is unknown. The cells, the clock gates included,
are simulated with the kit's models, and the SRAMs with the kit's behavioural models.

.. list-table:: Scan shift simulation of the closure sign-off's final netlist
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Bits compared
     - Mismatches
     - Result
   * - 0 to 3
     - ``clk_core``
     - 882 each
     - 130 each
     - 0
     - pass
   * - 4
     - ``clk_core``
     - 883
     - 129
     - 0
     - pass
   * - 5
     - ``clk_cfg``
     - 341
     - 671
     - 0
     - pass
   * - 6
     - ``clk_adc``
     - 423
     - 589
     - 0
     - pass
   * - 7
     - ``clk_fec``
     - 397
     - 615
     - 0
     - pass

The table gives the closure sign-off's ``make signoff``, which traced and shifted the final netlist
(``build/flow/9_final.v``). All 5,572 scan flops are in the chains, and the floorplan check of the same
run stitched the same lengths, each chain on one clock with no inverting hop. The placed netlist, which ``make scan-sim``
takes when run alone, was not simulated in that run.

Four-state simulation
---------------------

You run it on the RTL with ``make xcheck`` and on the placed netlist with ``make xcheck-netlist``. Every
register and SRAM word starts unknown. The clocks run from time 0 at their functional periods, and the
inputs stay idle (no symbol, no bus request, the ready inputs at 1, ``test_mode`` and ``scan_en`` at 0).
Each reset is asserted for exactly its minimum length, which the script reads from the interface
specification, section Minimum reset length. It fails if that section or one of the four lengths is
missing.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Scenario
     - Sequence
   * - all
     - All four resets fall together at time 0, each rising after its own minimum length.
   * - core, cfg, adc, fec
     - The other three resets are pulsed at time 0, so that the named domain stays unknown while the
       others run. 1 us later the named reset is pulsed alone, and 1 us after that once more.

The check opens on the third rising edge of each output's own clock after the reset under test is
released. From then on each output is sampled on every falling edge of its clock until 400 ``clk_cfg``
cycles after the last release. The checked outputs are ``m_axis_tvalid``, ``m_axis_tlast``,
``m_axis_tuser``, the AXI4-Lite ``awready``, ``wready``, ``bvalid``, ``bresp``, ``arready``, ``rvalid``
and ``rresp``, and ``scan_out``. A scenario passes when no sample is unknown and the simulator exits
without an error. The design's assertions are switched off until the reset under test has been released.
The run reads no spare list. A spare flop stays unknown, because its clock is tied low, but every spare
output is open, so no unknown of a spare can reach an output.

.. list-table:: Four-state simulation in the closure sign-off
   :header-rows: 1

   * - Run and outputs
     - all
     - core
     - cfg
     - adc
     - fec
   * - RTL, every output
     - 0
     - 0
     - 0
     - 0
     - 0
   * - Final netlist, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tuser``
     - 0
     - 771
     - 0
     - 0
     - 0
   * - Final netlist, other outputs
     - 0
     - 0
     - 0
     - 0
     - 0

The figures are unknown samples of each output, from the ``make xcheck`` and ``make xcheck-netlist``
steps of the closure sign-off's ``make signoff``, which runs the netlist check on the final netlist. They
equal those of the sign-off at RTL freeze. The placed netlist, which ``make xcheck-netlist`` takes when
run alone, was not simulated in the closure sign-off. The netlist fails scenario core. While ``rst_core_n`` has not been asserted, the core's own flush request and
the carrier loop's output are unknown, so the output FIFO's write pointer turns unknown after the read
side's flush and the framer takes an unknown word. ``rst_core_n`` then clears the pointers. The framer
takes only ``rst_fec_n``, so it keeps a frame that may be open, and its unknown end of frame holds the
flush handshake unknown to the end of the run. The RTL passes the same scenario only because an ``if``
on an unknown condition takes neither branch, which leaves the write pointer at 0. The netlist's result
is the right one: the outcome depends on the state of a core that was never reset, so the interface
specification requires ``rst_core_n`` before ``rst_fec_n`` is released at power-up, and the case stays
listed as open. FRAMES_SENT, FRAMES_ERASED and STATUS.FEC_IDLE are unknown in this scenario too, but the
check does not sample ``s_axil_rdata``.

Failure checks
~~~~~~~~~~~~~~

``make test-dft`` runs both scripts on bad inputs and expects each to fail. The broken netlists are
written from the placed netlist into the build folder when the test runs. The last run gave 8 passed,
0 failed.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Bad input
     - Seen
   * - Scan enable of one flop of chain 3 tied low
     - Chain 3 fails, the other seven pass
   * - Scan data input of one flop of chain 6 tied low
     - The trace stops on the constant
   * - Netlist missing
     - Stops before the trace
   * - Simulator prints a line the script cannot read
     - Stops on the unparsed line
   * - Simulator prints nothing and exits 0
     - Fails for want of the testbench summary
   * - Simulator hangs
     - Killed after the time-out
   * - ``rst_fec_n`` left out of scenario all
     - The stream outputs are unknown in every sample
   * - Interface specification without the reset lengths
     - Stops before the simulation

Both simulations are zero-delay, so they check connectivity and reset values, not timing. The scan
simulation checks shift only, not capture. Both must be repeated on each new final netlist.

Design review coverage
----------------------

Each finding of the design review is covered by the runs and checks below. Run names are given as the
sign-off command prints them.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Finding
     - Covered by
   * - R1
     - ``test=resets`` (``rst_core_n`` alone at output symbols 1, 1,000 and 3,239, frame completed with
       erasures), ``test=reset_sweep`` (``rst_core_n`` 0 to 3 cycles after a frame starts to leave), unit
       test ``infra`` (``out_fifo`` core reset)
   * - R2
     - ``test=overflow`` (``clk_fec`` stopped for 3,000 cycles, then QUIESCE during a second stop,
       QUIESCE_DONE within 40 status reads)
   * - R3
     - ``test=stalls`` (25% ``tready`` and 40% ``bready`` and ``rready`` drops, each symbol and response
       taken exactly once), ``test=resets`` and ``test=overflow`` (20% ``tready`` drops), stream and
       control bus checkers in every run
   * - R4
     - ``test=stop_restart`` (45,437 cycles, fails at 50,000)
   * - R5
     - ``test=modcod,rate=45``, ``test=modcod,rate=60,adc_phase=0.0`` and
       ``test=modcod,rate=60,adc_phase=5.3`` against one expected file
   * - R6
     - four-state simulation (``make xcheck``, ``make xcheck-netlist``, the netlist miss in scenario core
       is listed), sign-off gate-level runs from three random start states and all ones, ``test=resets``
       (frames after ``rst_core_n`` mid-frame against the model)
   * - R7
     - ``test=settings``
   * - R8
     - ``test=counters`` (20 headers from each ``clk_cfg`` phase, counters 0 after a clear),
       ``test=reset_sweep`` (``rst_core_n`` 0 to 5 cycles after a counter clear)
   * - R9
     - ``test=counters`` (every counter read with ``clk_adc`` and ``clk_fec`` stopped and their resets
       held, watchdog on ``rvalid``)
   * - R10
     - ``test=resets`` (``rst_cfg_n`` while QUIESCE holds the core), ``test=reset_sweep`` (``rst_cfg_n``
       0 to 5 cycles after a QUIESCE write), sign-off timing with ``clk_cfg`` and ``clk_core`` timed as
       related clocks
   * - R11
     - floorplan check in CI (``make check-floorplan``: channels, halos, utilization after placement),
       placement picture
   * - R12
     - floorplan check (macro orientation), the floorplan stage stops on a turned macro, sign-off ``grid``
   * - R13
     - sign-off ``ir`` with the feed points of ``signoff/feed_points.toml`` as sources
   * - R14
     - sign-off ``size`` (logic cells against the ceiling), the cell count in the README
   * - S1
     - ``test=stalls`` (``phase_large`` case, carrier phase 100 degrees, frames with and without pilots),
       unit test ``pilot_phase``
   * - S2
     - every run (every case is scrambled), ``test=settings`` (Gold code 1234)
   * - S3
     - ``test=counters`` (``clk_adc`` stopped mid-frame, ADC_CLOCK_STOPPED), ``test=stop_restart``
       (``clk_adc`` stopped mid-frame in every order), unit test ``infra`` (stopped clock)
   * - S4
     - ``test=resets``, ``test=reset_sweep`` (all four resets, and single resets at each step of a
       transfer), unit test ``infra`` (flush handshakes)
   * - S5
     - ``test=overflow`` (output-side abort, later frames against the model), ``test=stop_restart``
       (input-side aborts, first whole frame after each restart against ``expected_fresh.hex``)
   * - S6
     - ``test=reset_sweep`` (``rst_cfg_n`` and ``rst_core_n`` 0 to 5 cycles after a QUIESCE write,
       QUIESCE and QUIESCE_DONE agree), ``test=resets``
   * - G1
     - every run on release 2.0's RTL and its synthesized and final netlists (the resets held from time 0),
       ``make check-gate-resets`` (54 gates, seen failing on release 1.3's estimator gate)
   * - G2
     - the clock stage's join line for each SRAM port, sign-off setup into ``pilot_phase``'s capture
       registers and hold into the SRAM inputs of release 2.0
   * - G3
     - sign-off electrical check (fanout), ``make check-clocks`` on release 2.0
   * - G4
     - sign-off port skew of release 2.0's ``clk_adc``, ``clk_fec`` and ``clk_cfg`` port registers at
       every corner, ``make check-clocks``
   * - G5, W1, W2, W3
     - ``make test-power-tables`` and ``make test-power-tables-lp`` (wrong total, a planned bank without a
       gate, a tier buffer without a row)

Release 3.0 testbench
---------------------

Release 3.0, the 150 MHz grade, must pass the locked testbench of release 2.1 (the locked ``tb/``,
``eco/tb.patch`` and ``eco/lock_lost_tb.patch``, with the eleven locked case folders) at
``+period_ns=6.666``. Its own patch (``speed/tb.patch``) adds steps to two existing runs and changes no
locked check, so the twelve runs keep their names and figures.

``test=reset_sweep`` ends with eight abort trials. Each restarts ``clk_adc`` a fixed time after a
``clk_cfg`` edge and asserts the four resets at fixed times, so that the core repeats the same cycles,
sends frame 0 of ``stop_restart`` and asserts ``rst_adc_n`` one ``clk_core`` cycle later than the trial
before, while the frame's data leave the pilot buffer. The words of frame 0 before the abort must match
the model, no other word may leave, and frame 1, sent next, must match ``expected_fresh.hex``. The
sign-off testbench may not reach inside the design, so ``make speed-abort-probe`` runs ``reset_sweep``
alone with ``tb/pilot_read_probe.sv`` bound into ``pilot_phase``. It prints, for each trial, the
``clk_core`` cycles from the edge on which a pilot macro sampled its last read to the abort's arrival,
and the run fails unless one trial shows 1, the read's second cycle. Two of the eight trials land there
(3 0 1 2 3 0 1 2). A copy whose capture enable ignores the abort fails the sweep through the
``capture_timing`` assertion in the trial that lands in the second cycle, and copies that keep the read
flags or ``p4_valid`` through an abort fail ``resets`` and ``reset_sweep``.

``test=resets`` asserts ``rst_core_n`` while ``clk_core`` is stopped after QUIESCE and writes
COUNTER_CLEAR[6] twice, the second while the first still waits in its handshake. LAST_HEADER,
LOCK_METRIC, FRAMES_DECODED, FRAMES_ABORTED and SYMBOLS_IN keep their values through the reset and the
restart, QUIESCE_DONE and LOCK_LOST read 1 while the clock stands, and LOCK_LOST reads 0 once it runs.
A copy whose core crossing reset is asynchronous fails this step.

The two mutants of release 2.1's new logic that survived still survive the grade's bench (``make
metal-mutants-new`` on copies at 6.666 ns catches the same 14 of 16), and no sequence that the interface
allows can tell them apart. ``ack_reset_lost`` differs only while the edge-timed crossing reset is asserted
and a few edges after, when the same reset holds LOCK_LOST and the last value at 0, and a new fall needs
CARRIER_LOCKED to rise and fall again, at least two windows later. ``again6_stuck_0`` differs only when a
clear's handshake stays open, which needs ``clk_core`` stopped (after QUIESCE, so CARRIER_LOCKED is 0) or
held in ``rst_core_n`` (which clears the indicator), so the deferred clear acts when no fall is possible.
It shows only if ``clk_core`` is stopped without QUIESCE while CARRIER_LOCKED is 1, which the interface
forbids.

The grade's two-cycle pilot reads are guarded by the ``capture_timing`` and ``capture_hold`` assertions of
``pilot_phase`` in every run of the RTL. A copy that captures one edge early fails ``capture_timing`` in
the first run. Without the assertions, the kit's macro model, which answers at the read edge, would pass
such a copy, so the grade's sign-off takes a timed model of the 512x32 (``speed/sram_512x32_timed.sv``)
whose read data is wrong from 0.5 ns to 6.9 ns after the read edge.

At ``+period_ns=6.666`` the locked ``overflow`` run fails on release 2.1's RTL and on release 3.0's, and
stays listed in ``tb/pending``: it feeds at the core's full rate, 73.0 M data words/s, while its
decoder takes 72.7% of the ``clk_fec`` cycles, so the output FIFO does not drain after the stop and frame 2
is cut. Coverage, mutants and the netlist runs need every run to pass, so release 3.0 judged them on the
other eleven runs and the extra bench (section Release 3.1 testbench gives the run that replaced this
one in the sign-off). The locked ``resets`` run passes with its own seed, but
its 25 ns ``rst_core_n`` pulse now ends at any point of the cycle, and a release in the last 0.5 ns before a
``clk_cfg`` edge hides the next read's address handshake from the testbench's monitor (release 2.1's RTL,
and four of six other seeds on release 3.0's).

Release 3.1 testbench
---------------------

Release 3.1 signs off release 3.0's layout with four more bench patches after ``speed/tb.patch``, one
for each reason. Every locked check stays, and the twelve runs keep their names and figures.

The overflow run at the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The locked ``overflow`` run sets its feed as two ``clk_core`` cycles a symbol, so at 6.666 ns it feeds
75 Msym/s, above the specified 45 Msym/s and above what its decoder side takes. ``speed/tb_overflow.patch``
gives the run its stimulus in nanoseconds, as at 8.333 ns: a symbol every 16.666 ns (60 Msym/s, or
58.4 M data words/s for frames of 3,240 words in 3,330 symbols) in each of its three feeds, and the waits
that set the two ``clk_fec`` stops as long as 3,000 and 2,500 cycles of 8.333 ns (25.0 us and 20.8 us),
counted on ``clk_core`` edges. The decoder side is unchanged (20% drops of ``tready``, a quarter of them
held up to four more cycles), and so are the time-outs that bound the design's answers, the
QUIESCE sweep points and the 500-cycle wait before the second restart. At ``+period_ns=8.333`` the run is
the locked run: for seeds 1 to 4 both benches print the same lines (``make speed-overflow-full-rate``).

The output FIFO fills in 17.5 us at 60 Msym/s, against 14.0 us at the core's full rate. The table gives
the stops as the run makes them with seed 1.

.. list-table::
   :header-rows: 1

   * - Stop
     - 6.666 ns
     - 8.333 ns
     - Frame cut, 6.666 ns
   * - First ``clk_fec`` stop, to the restart
     - 26.4 us
     - 27.0 us
     - frame 0 from symbol 3,229
   * - Second stop, to QUIESCE
     - 21.1 us
     - 21.2 us
     - frame 4 from symbol 1,129

Both stops outlast the fill time, so the FIFO fills in each, and the decoder side, which takes 72.7 M
words/s, drains it after each restart. ``speed/tb_overflow_cut.patch`` adds one check: the frame that the
full FIFO cuts keeps its data up to the words on the bus at the stop plus the FIFO's 1,023, or what is left
of them when the frame on the bus fits whole and a later frame is cut. With seed 1 the cuts fall 1,026
and 1,028 symbols after the words on the bus at the stop (6.666 ns). At 8.333 ns with seed 1, frame 0 fits
whole and frame 1 is cut after its first symbol.

The changed run passes on release 3.0's RTL at 6.666 ns and at 8.333 ns with seeds 1 to 4 (``make
speed-seeds``). ``make speed-overflow-faults`` applies three faulty copies from ``tests/cases/
overflow_faults`` to the grade's source and fails unless the run fails on each:

.. list-table::
   :header-rows: 1

   * - Copy
     - First error of the run at 6.666 ns
   * - FRAMES_ERASED clear acknowledge stuck at 0 (mutant 11 of release 3.0's eleven-run draw)
     - FRAMES_ERASED reads 0 after two overflows
   * - FIFO never full, so the overflow erases no frame
     - an output frame of 3,240 symbols that was not expected
   * - Cut frame kept open after the FIFO fills
     - frame 0 erased from symbol 2,206, before the 3,226 symbols that filled the FIFO

The last copy passes the locked checks, which accept an erasure from any symbol, and fails only the cut
check. A copy that writes no abort marker when the FIFO fills passes the changed run: the next frame's
first word arrives while the FIFO is still full in both stops, and the framer then cuts the frame at the
same word, so the stream is the same. A stop that ends between the fill and the next frame's first word
would tell it apart; the run has none.

The locked run at the core's full rate stays in the project outside the sign-off (``make
speed-overflow-full-rate``, configuration ``demod_150_full_rate``). It fails at 6.666 ns as before, frame 2
cut after 1,027 of its 3,240 symbols with no abort caused, which is what the block does when its input is
above the specified rate and above what the decoder takes: frames are erased at the output FIFO. It is
listed in ``tb/pending`` and counts as a pass nowhere.

Reads after a reset release
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The locked ``resets`` run passed with its own seed and failed with seeds 3, 5, 6 and 7 at 6.666 ns, on
release 2.1's RTL too, and ``reset_sweep`` failed with seeds 4 and 8 at 8.333 ns, on the RTL and the final
netlist alike, each with ``read data without a read``. The waveform of seed 3 gives the cause. After each
release of ``rst_core_n`` the bench reads a register at once, at the release instant. The 25 ns pulse ends
at any point of a ``clk_cfg`` cycle, and at 509,268.804 ns it ended 13.068 ns into a 13.332 ns cycle, after
the monitor's sample 0.5 ns before the edge. The design took the address on that edge and answered with
one beat of correct data (FRAMES_DECODED 0) two edges later, which the monitor then saw without a read.
The AXI4-Lite port is ``csr``'s, on ``clk_cfg``, which was out of reset throughout, and no handshake was
dropped, so this is no fault of the design. The stimulus was outside the interface's timing: an input
of the port may change only up to 9.0 ns after a ``clk_cfg`` edge.

``speed/tb_resets.patch`` records each ``clk_cfg`` edge, and a read made at once more than 9.0 ns into a
cycle (or exactly on an edge) starts after the next edge, as every other access does, with a line in the
log. Every check of the run is kept. Only ``resets`` (nine such reads), ``reset_sweep`` (four) and
``counters`` (one) take this path; the other nine runs give the same port values and logs as before. With
the patch both runs pass at 6.666 ns and 8.333 ns with seeds 1 to 16 on the RTL (``make speed-seeds-rtl``,
72 of 72 runs with the overflow run's seeds 1 to 4) and on release 3.2's final netlist (``make
speed-seeds``, 144 of 144 runs on RTL and netlist). A copy with a lost reset of
FRAMES_DECODED and one whose ``arready`` rises while ``rst_cfg_n`` is asserted each fail 16 of 16 of these
runs. A read that moves is taken at the second ``clk_cfg`` edge after the release, not the first, so the
first cycle after a release is reached only in the trials whose release falls early in its cycle (at
8.333 ns none of ``reset_sweep``'s four with seed 1). ``single_symbol_now`` drives ``in_valid`` at a
release instant too, at any ``clk_adc`` phase, outside the 4.7 ns symbol budget at times; no check samples
it at a fixed point, and it is left as it is.

Survivors of the release 3.0 draws
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The eleven-run draw and the changed-module draw of release 3.0 left six mutants in the grade's own
logic, and mutant 101 of the first draw is mutant 92 of the second. Mutant 14 now fails ``test=normal``
at both periods. The other five leave every output unchanged for every input sequence that the
interface specification allows. For three of them a check shows it, and the table gives what that check
proved and from which start. The other two rest on the argument given.

``test=normal`` ends with a normal 8PSK frame without pilots (``speed/tb_survivors.patch``, case
``long_segment``), a pilot buffer segment of 21,600 data symbols, the only length besides the normal QPSK
frame at which the reader's position passes 16,384. With ``clk_fec`` stopped the run then sets and clears
QUIESCE and sends a short 32APSK frame, and the full output FIFO must cut it after exactly its first 1,023
words. A last flag lost in the pilot buffer leaves the output FIFO's write side open, so that QUIESCE
writes a marker into the FIFO and the cut comes one word early. The step adds about 1.5 s to the run.

.. list-table::
   :header-rows: 1
   :widths: 10 25 65

   * - Mutant
     - Change
     - Outcome
   * - 14 (changed module)
     - ``position[14]`` stuck at 0 in ``position == head_count - 1'b1`` (``p1_last``)
     - Caught by the last step of ``test=normal`` (``speed/tb_survivors.patch``, with the case
       ``long_segment`` that ``speed/gen_cases.py`` writes) at 6.666 ns and 8.333 ns. The top bit of
       ``position`` is 1 at the last symbol of a segment only when the segment holds more than 16,384
       data symbols, which only a normal QPSK or 8PSK frame without pilots does. The framer counts each
       frame's length itself, so the lost last flag never reaches ``m_axis_tlast``. It leaves ``writing``
       set on the output FIFO's write side instead, and the next abort then writes a marker into the
       FIFO outside any frame. The step sends a normal 8PSK frame without pilots (21,600 data symbols),
       stops ``clk_fec``, sets and clears QUIESCE, and sends a short 32APSK frame, which the full FIFO
       must cut after exactly its first 1,023 words (interface specification, section Frame
       completion). The design erases that frame from word 1,023 and the mutant from word 1,022.
   * - 92 (changed module), 101 (eleven runs)
     - ``p4_valid && !s1_abort`` stuck at 1 as the load condition of ``out_q`` in ``pilot_phase``
     - No output can change. ``out_q`` then loads on every edge of ``output_clk``, but ``out_valid``
       loads ``p4_valid && !s1_abort`` at the same edges, so in every cycle in which ``out_valid`` is 1
       the design and the mutant hold the same word. Only ``carrier_loop`` reads it, into ``s0_q`` on
       ``input_clk``. Its symbols are at least two cycles apart (``issue`` needs ``!read_wait``, and
       ``carrier_loop`` asserts ``!(in_valid && stage_valid[0])`` in every run). Each stage register
       that carries a symbol takes it at the edge after the stage before took the same symbol, with no
       edge between, so a value that ``s0_q`` takes without ``in_valid`` is overwritten before any load
       under a ``stage_valid`` flag reads it. The loop state (``nco_phase``, ``nco_frequency``,
       ``symbol_count``, ``slot_valid``, ``slot_remainder``, ``slot_points``), the ``s7`` registers and
       the outputs ``out_i``, ``out_q`` and ``out_tag`` load only under those flags, and
       ``carrier_lock`` counts ``slice_remainder`` only with ``measure_valid``. An equivalence run of
       the block with ``pilot_phase``, ``carrier_loop`` and ``carrier_lock`` as RTL and the other units
       as boxes, from the four resets, found no difference at the ports or at the boxes' pins, but it
       ended without a proof within its 20-minute budget, so this outcome rests on the argument.
   * - 101 (changed module)
     - ``s1_valid | s1_abort`` stuck at 1 in the enable of ``u_segment_gate``
     - No output can change. Every register on ``segment_clk`` loads only under ``s1_abort``,
       ``s1_valid`` or a term that needs ``s1_valid`` (``s1_header``, ``data_accept``,
       ``close_segment``): ``frame_active``, ``frame_tag``, ``after_header``, ``segment_open``,
       ``segment_count``, ``segment_first``, ``segment_pilots``, ``segment_tag``, ``anchor_tag``,
       ``pending_count``, ``pending_first``, ``pending_last``, ``pending_tag``, ``write_pointer`` and
       ``pair_low``. At the extra edges they load their own values. The equivalence checker proved
       ``pilot_phase`` synthesized with the mutant equal to the RTL of ``pilot_phase``, from ``rst_n``
       held for four ``clk`` edges, with ``scan_en`` at 0, the clock gates taken as the enables of
       their flops and the four pilot macros compared at their pins. The same run finds a difference
       in a copy whose enable leaves out ``s1_valid``.
   * - 4 (changed module)
     - ``event_frame | event_abort`` stuck at 1 in the enable of ``u_frame_count_gate``
     - No output can change. ``frames_decoded`` loads only on ``core_clear[0]`` or ``event_frame``,
       ``frames_aborted`` only on ``core_clear[1]`` or ``event_abort``, and ``last_header`` only on
       ``sync_valid && sync_first`` with a header, and each of these is in the enable. The equivalence
       checker proved the top module synthesized with the mutant equal to its RTL, with ``csr``,
       ``in_fifo``, ``frame_sync``, ``equalizer``, ``pilot_phase``, ``carrier_loop``,
       ``carrier_lock``, ``out_fifo`` and the three Gray counters as boxes compared at their pins, from
       the four resets asserted together, with ``scan_en`` and ``test_mode`` at 0 and the clock gates
       taken as enables. The same run finds a difference in a copy whose enable leaves out
       ``event_abort``.
   * - 7 (changed module)
     - bit 9 of ``queue_tag[head]`` inverted into ``p1_tag``
     - No output can change. Bit 9 of ``frame_tag_t`` is ``eq_mu[0]``, a setting that the equalizer
       uses upstream of ``pilot_phase``. Downstream the tag passes ``p2_tag`` to ``p4_tag``,
       ``out_tag`` and the ``tag_bank`` of ``carrier_loop``, and only ``modcod``, ``pilots``,
       ``short_frame``, ``loop_kp`` and ``loop_ki`` are read from it. A structural check of the whole
       block, flattened to single bits with every cell removed whose output reaches no output port,
       macro pin or clock gate, leaves bits 8 to 13 (``eq_freeze``, ``eq_mu`` and ``dummy``) of
       ``p1_tag`` to ``p4_tag``, ``phase_tag`` and ``tag_bank`` without a driver, while bits 0 to 7 and
       14 to 20 stay.
   * - 8 (changed module)
     - ``!write_pointer[0] && s1_last`` stuck at 0 in the update of ``write_pointer``
     - No output can change, because the term is 0 in the design as well. It adds a second step when
       a frame's last data symbol lands on an even write pointer. A segment starts on an even pointer,
       because reset and every abort clear it and an anchor that closes a segment on an odd pointer
       pads it. A segment holds a multiple of 90 data symbols, because ``frame_sync`` sends the
       payload in slots of 90 symbols with pilot blocks only between groups of 16 slots, the equalizer
       passes the symbols one for one, and every abort clears ``write_pointer`` and ``frame_active``.
       The last data symbol of a frame therefore lands on an odd pointer. A probe bound into
       ``pilot_phase`` outside the sign-off bench counted 124 last data symbols in the twelve runs at
       6.666 ns, all on odd pointers. No formal proof was made.

With the bench patch the changed-module draw (``make speed-mutants-changed``) catches 27 of 30 and 18
of 20, with survivors 4, 7, 8, 92 and 101. The eleven-run draw gives the same verdicts as before, 28 of
30 and 16 of 20, with mutant 101 among its survivors.


Release 4.0 testbench
---------------------

The derivative runs the 150 MHz grade's testbench at ``+period_ns=8.333``. This is the locked bench with
the grade's five patches, followed by ``derivative/tb.patch``. The timed 512x32 model stands in for both
pilot macros and the kit's model for ``out_ram``. The patch adds one step at the end of ``test=normal``
and one at the end of ``test=overflow``. Every earlier check of the twelve runs stays, and the other ten
runs print the same lines as before. Each step also runs on its own under its own run name
(``+test=pilot_fill`` and ``+test=overflow_marker``). The sign-off's twelve runs leave these names out,
and the faulty copies use them.

``resets`` and ``reset_sweep`` pass at 8.333 ns with seeds 1 to 16 on the derivative's RTL (``make
derivative-seeds-rtl``, 32 of 32 runs). ``make derivative-seeds`` runs the same seeds on the RTL and on
the final netlist with the benches of the sign-off: 64 of 64 runs on release 4.1.

Pilot buffer at its worst fill
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The step sends the case ``pilot_fill`` at the full input rate. It holds a normal 32APSK frame with
pilots, a short 32APSK frame whose header is replaced by random symbols, a short 32APSK frame without
pilots and the closing dummy frame. The first frame's 16-slot segments and its 16-slot tail each hold
1,440 data symbols. The second header is lost, so the tail waits through that frame. The input also
pauses for 10 us before the third header, so the tail's end anchor comes late. The third frame's data
then arrive while that header is being estimated, and they wait behind the tail.

The testbench cannot see the buffer, so it derives the fill from the ports. A data symbol reaches
``pilot_phase`` only after two things happen. The header delay line must take 224 more words, and the
equalizer must receive two more symbols of a decoded frame or dummy header. Every word on the stream was
read from the buffer before. So at every word taken, the data symbols that can have passed both delays,
less the words taken, bound the fill from above. The tail is read only after its end anchor, which comes
after all of the tail's symbols, so at the tail's first read the buffer holds at least those 1,440
symbols. During the pause the fill is exact. Every word before the tail has left. The tail's last two
symbols wait in the equalizer, because the lost frame sends nothing into the core.

.. list-table::
   :header-rows: 1

   * - Point of the step
     - Symbols held, of 2,048
   * - While the tail waits for the late header
     - 1,438 exactly
   * - At the tail's first read
     - at least 1,440, at most 1,479
   * - Over the whole step
     - at most 1,483
   * - Peak read from the pointers by the fill probe
     - 1,459

The step fails if either of these checks fails:

* The fill during the pause must equal that figure.
* The tail may leave only once its end anchor can have reached ``pilot_phase``.

``make derivative-fill-probe`` builds ``tb/pilot_fill_probe.sv`` into ``test=normal``. The probe reads
the write and read pointers inside ``pilot_phase``. With the probe in, the step also fails unless the
probe shows the same fill during the pause and a peak inside the step's bounds. The sign-off bench may
not reach inside the design, so the probe is built only by this target.

Abort marker at the full output FIFO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At 6.666 ns, a copy that writes no abort marker when the FIFO fills passes the grade's overflow run. There
the next frame's first word arrives while the FIFO is still full, and the framer cuts at the same word.
At 8.333 ns the first stop of the locked overflow run ends before that word, so the copy already fails
that run and the last step of ``test=normal``. The new step makes the catch independent of the period
and the seed:

1. With ``clk_fec`` stopped, the step sends frame 0 of ``stop_restart`` and halts the input before
   frame 1.
2. It restarts ``clk_fec`` with ``tready`` held at 1.
3. Without any later frame, the framer must complete the cut frame, erased from word 1,023. This takes
   32.5 us. The bound is two ``clk_fec`` cycles a word, or 64.8 us.
4. FEC_IDLE must then read 1.
5. Frame 1 is sent next. It must leave whole and equal to the model.

A copy that closes the frame at the cut without a marker leaves that frame open until a later first
word arrives. The later frame then fills the FIFO while the erasures go out.

Faulty copies
~~~~~~~~~~~~~

``make derivative-bench-faults`` runs both steps on the derivative's source, where they must pass. It
then runs each step on its faulty copy from ``tests/cases/derivative_faults``, where it must fail.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Copy
     - Step
     - First error
   * - Pilot buffer of 1,024 symbols: every write and read goes to ``pilot_ram0``
     - ``pilot_fill``
     - frame 0 symbol 0 of 12960: got 07506d3, model 0751a50
   * - Output FIFO that closes the cut frame without a marker
     - ``overflow_marker``
     - the frame cut at the full output FIFO is still open 64.8 us after clk_fec restarted, with 1023 of
       3240 words out and no later frame sent
   * - Output FIFO that counts full for a cycle after a write-side flush (mutant 31)
     - ``flush_start``
     - 1 frames erased around the output FIFO flushes

In the first copy the pointers and ``buffer_overflow`` are unchanged, so only the output shows the
fault. A copy with ``BUFFER_SYMBOLS`` set to 1,024 instead stops at ``buffer_overflow`` at 22.8 us into
``test=normal``, before any check of the output. Seven of the twelve runs catch the first copy on their
own: ``workload``, the three ``modcod`` runs and ``normal`` through LOCK_METRIC against the model, and
``stalls`` and ``settings`` through a frame against the model. ``normal`` and ``overflow`` catch the
second copy.

The grade's abort probe is not run for the derivative. Like release 2.1, the derivative reads the pilot
buffer in one cycle, so no abort can fall in a read's second cycle. Bound to the derivative, the grade's
probe gives the sweep's aborts 0, 1, 2 and 3 cycles after a read is sampled, twice each. The sweep
therefore reaches every phase of the derivative's reads, and ``test=reset_sweep`` checks the frame after
each abort against the model in every build.

Unit tests at the new depth
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make derivative-unit-tests`` runs the unit tests of ``pilot_phase`` and of the FIFO, flush and quiesce
benches on a copy of ``tests/unit`` with ``derivative/unit.patch``, which gives the pilot test the depth
that it judges the peak fill against (2,048 symbols), takes the fill in the design's own pointer width,
adds the clock gate model that release 2.0's FIFOs need and puts the 1024x32 wrapper with the kit's model
into the output FIFO's bench. The register bench is left out, because it checks release 1.1's ID and
status fields, which release 2.1 changed.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run
     - Peak fill
     - Result
   * - ``pilot_phase`` model, full rate
     - 1,440 of 2,048 symbols
     -
   * - ``pilot_phase`` RTL, gaps of 2 to 4 cycles
     - 1,454 of 2,048
     - 19 passed, 0 failed
   * - ``pilot_phase`` RTL, full rate
     - 1,458 of 2,048
     -
   * - Output FIFO, full and ``rst_fec_n`` cases
     - 1,024 words, the 1,023 data words and the marker
     - 74 passed, 0 failed

``make derivative-unit-faults`` runs the same tests on three faulty copies from
``tests/cases/derivative_unit_faults``, and each must print its failing check: a pilot buffer of 1,024
symbols trips ``buffer_overflow`` and the peak check (1,458 of 1,024), an output FIFO that counts full at
1,030 words fills past its macro, and one full at 1,000 words never fills.

Survivors of the release 4.0 draw
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The changed-module draw of release 4.0 (``make derivative-mutants-changed``) caught 25 of 30 and 19 of
20, with survivors 6, 7, 10, 14, 31 and 100. Four of them are release 3.0's survivors 7, 4, 8 and 101
in the derivative's RTL. Mutant 31 is caught by a new step at the end of ``test=reset_sweep``. The other
five leave every output unchanged for every input sequence that the interface specification allows.
For three of them a check shows it, and the table gives what that check proved and from which start.
The other two rest on the argument given.

``test=reset_sweep`` ends with a sweep of the output FIFO's write-side flush across frame starts
(``derivative/tb_survivors.patch``). The run sends frames 0 to 7 of ``stop_restart`` at the full input
rate and pulses ``rst_fec_n`` in the gap before each of frames 1 to 7. Each release comes one
``clk_core`` cycle later than the one before, so the end of the flush moves across the first symbol of
the next frame. A frame whose first symbol arrives during the flush is lost whole, and one that arrives
later must leave whole and match the model. No frame may be erased, and at least one frame must be
lost and three must leave, or the sweep has not crossed the frame start. The step adds 500 us of
simulated time to the run. The same step runs alone as ``+test=flush_start``.

.. list-table::
   :header-rows: 1
   :widths: 10 25 65

   * - Mutant
     - Change
     - Outcome
   * - 31
     - bit 4 of the constant that ``write_flushing`` loads into ``read_gray_delay1`` inverted
     - Caught by the flush sweep of ``test=reset_sweep`` at 8.333 ns. After a flush the mutant passes
       the Gray value 0x010 into ``read_gray_delay2`` for one cycle, so ``read_ptr_seen`` reads 31 and
       ``data_full`` is asserted in the second cycle after the flush. A frame whose first symbol
       arrives in that cycle is lost, and one whose first symbol arrives as the flush ends is cut
       after its first word with a marker. In the sweep the first symbols fall 3, 3, 1, 0 and 0
       cycles after the flush end, and then twice during the flush. The design sends five of these
       frames whole and loses two, and the mutant erases the two frames that start 0 cycles after the
       flush end (``make derivative-flush-probe`` prints these offsets).
   * - 100 (control)
     - ``s1_valid | s1_abort`` stuck at 1 in the enable of ``u_segment_gate``
     - No output can change, for the reason given for release 3.0's mutant 101. The equivalence
       checker proved ``pilot_phase`` synthesized with the mutant equal to the RTL of ``pilot_phase``,
       from ``rst_n`` held for four ``clk`` edges, with ``scan_en`` at 0, the clock gates taken as the
       enables of their flops and the two pilot macros compared at their pins. The same run finds a
       difference in a copy whose enable leaves out ``s1_valid``.
   * - 7
     - ``event_frame | event_abort`` stuck at 1 in the enable of ``u_frame_count_gate``
     - No output can change, for the reason given for release 3.0's mutant 4. The equivalence checker
       proved the top module synthesized with the mutant equal to its RTL, with ``csr``, ``in_fifo``,
       ``frame_sync``, ``equalizer``, ``pilot_phase``, ``carrier_loop``, ``carrier_lock``,
       ``out_fifo`` and the three Gray counters as boxes compared at their pins, from the four resets
       asserted together, with ``scan_en`` and ``test_mode`` at 0 and the clock gates taken as
       enables. The same run finds a difference in a copy whose enable leaves out ``event_abort``.
   * - 6
     - bit 9 of ``queue_tag[head]`` inverted into ``p1_tag``
     - No output can change. Bit 9 of ``frame_tag_t`` is ``eq_mu[0]``. The structural check of the
       whole block (flattened to single bits, with every cell removed whose output reaches no output
       port, macro pin or clock gate) leaves bits 8 to 13 of ``p1_tag`` to ``p3_tag``, ``phase_tag``
       and ``tag_bank`` without a driver, while bits 0 to 7 and 14 to 20 stay.
   * - 14
     - ``issue && !read_pointer[0]`` stuck at 1 in the read enable ``ram_read``
     - No output can change. The mutant reads the macro that ``read_pointer`` selects in every cycle
       without an abort, at the held ``ram_read_address``. Only ``captured[p3_ram]`` is used, and only
       under ``p3_valid``. An even symbol is read at its own issue, as in the design. An odd symbol
       uses the word that its even partner read in the same macro and segment, and the extra reads in
       between take the same address and return the same word, because the writer never overwrites a
       word that the reader has not yet passed. A segment starts on an even pointer, so after an abort,
       a segment end or a stall in front of an empty buffer the next symbol used comes from a fresh
       read. The extra reads only change the macros' pins and power. The equivalence checker ran on
       ``pilot_phase`` with the SRAMs as the register models of the RTL equivalence and gave no
       answer within its budget, so this outcome rests on the argument.
   * - 10
     - ``!write_pointer[0] && s1_last`` stuck at 0 in the update of ``write_pointer``
     - No output can change, because the term is 0 in the design as well, for the reason given for
       release 3.0's mutant 8: a segment starts on an even pointer and holds a multiple of 90 data
       symbols, so a frame's last data symbol lands on an odd pointer. No formal proof was made.

The checks for mutants 100, 7 and 6 were run by hand on copies of the derivative's RTL, and are not make
targets. With the new step the draw catches 26 of 30 and 19 of 20, and its survivors are the five above.

Release 2.2 testbench
---------------------

Release 2.2 runs release 2.1's locked testbench (the locked ``tb/``, ``eco/tb.patch`` and
``eco/lock_lost_tb.patch``, with the locked case folders) at ``+period_ns=8.333``, followed by
``eco/snr_tb.patch``, ``eco/snr_tb_survivors.patch`` and the grade's ``speed/tb_resets.patch`` (section
Reads after a reset release in release 2.3). ``eco/snr_tb.patch`` adds steps to existing runs, so the
twelve runs keep their names. It sets the ID that every run expects to 0x564D_4434, and every earlier
check of the twelve runs stays. The steps follow the estimate on the cases ``snr_levels`` and
``snr_steps`` and on lists that ``snr/gen_cases.py`` writes with release 2.2's model (``make snr-cases``,
which rewrites ``tests/cases/snr_levels``, ``snr_steps`` and ``snr_lists`` byte for byte).

Checks against the model's windows
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each feed that starts from a core reset, the model gives a list of the windows that end, each with
its SEQ, its SNR_SIGNAL and SNR_NOISE words and the input line whose arrival completes its last header,
and of the clears with their SEQ. Every read of SNR_SIGNAL or SNR_NOISE, from any task of the bench, goes
to one checker. The read must equal, bit for bit, exactly one state of the list between the last state
that has surely passed when its address was taken and the last state that can be reached when its data
returned, and the states read must never go back. A window can be reached once the line that completes
it has been sent, and it has surely passed 2 us later. A clear can be reached when it is written and has
surely passed 2 us after its response. After ``rst_core_n`` both registers must read 0 until the next
list starts.

While a list runs, the lock poller reads the pair SNR_SIGNAL and SNR_NOISE, in every round when only the
estimate is followed, and in every fourth round when the lock indicator's lists run too. A pair with
equal SEQ fields must show one state. A pair that shows two states is torn and must have different SEQ
fields, and torn pairs are counted. At the end of each list both registers are read once every window has
surely passed, and they must show the list's last state.

The bench places the WINDOW writes, the clears (COUNTER_CLEAR[7]), ``rst_cfg_n`` and ``rst_core_n``
alone, QUIESCE and the torn read at exact case lines. It halts the input before that line, acts, and
sends on 1 us later, so the model places each event exactly between two headers. The generator checks
where the model stands at each event (in a header, in a pilot block, just after a header, or with a
window open). The 2 us and 1 us bounds come from the RTL's latency (a header reaches the window 4 to 5
cycles after its last symbol), not from the specification.

.. list-table:: Steps of the estimate in the twelve runs
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Step
   * - ``test=modcod`` (three runs)
     - Lists on ``modcod_mix`` (MODCOD changes every frame, pilots on and off, dummy frames) and on
       ``lock_qpsk``, ``lock_32apsk`` or ``lock_alternate`` (carrier offset 0.002), with the final check
       of each list.
   * - ``test=normal``
     - Lists on ``normal_frames`` and ``lock_clears``. Then the long segment step of release 3.0
       (section Survivors of the release 3.0 draws), which catches mutant 27 of the changed-module draw.
       Last, ``snr_levels`` on the echo channel at 15, 0, 5, 10 and 15 dB with WINDOW 0: SNR_SIGNAL is read
       before the line that ends window 1 and SNR_NOISE after it, and the pair must differ in SEQ. WINDOW
       1 is then written while the input runs, and WINDOW 0 inside a window of two headers.
   * - ``test=resets``
     - ``snr_steps`` at 12 dB: a clear with a header open, then ``rst_cfg_n`` alone with a window open and
       SNR_CONFIG read as 6 in the first cycle after it, then ``rst_core_n`` alone with a window open and
       SNR_SIGNAL read as 0 right after it, in the first or the second ``clk_cfg`` cycle. A new list
       then starts from frame 4. Last, clears written while ``rst_core_n`` is held: one write gives
       0x0100_0000 in both registers after the reset, and three writes give 0x0200_0000.
   * - ``test=overflow``
     - ``snr_steps`` with QUIESCE inside a pilot block (window kept) and inside a header (header dropped),
       then QUIESCE just after a window's first header with a clear and WINDOW 0 during it: the old header
       must not land in the new window.
   * - ``test=stalls``
     - Register map of the three registers: reset values, the 4 bits of WINDOW, byte strobes, writes to the
       read-only registers, and a clear with no header (0x0100_0000 in both, COUNTER_CLEAR reads 0). At
       the end SNR_SIGNAL still reads 0x0100_0000, since fewer headers than the reset window have passed.
   * - Every run
     - ID reads 0x564D_4434.

The steps add 1,538 us of simulated time to the twelve runs (13,129 us to 14,667 us, +11.7%): about 570 us
for the long segment step, 420 us for ``snr_levels``, 315 us in ``test=resets``, 215 us in
``test=overflow`` and 5 us in each ``test=modcod`` run. On ``test=stop_restart``, which has no step of the
estimate, the checker's event controls cost 3.3% more instructions. The sign-off of release 2.2 passes 18
of 18 bench items, and notes that the runs took 59 s in all, over the 40 s beyond which gatesim and the
mutant draws slow down. Coverage is 99.6% of lines and 96.8% of branches.

Faulty copies of the steps
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make snr-bench-faults`` runs ``test=normal`` on release 2.2's source, where it must pass, and then on
each faulty copy from ``tests/cases/snr_faults``, where it must fail with a ``BENCH ERROR``. All six are
caught:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Copy
     - First error in ``test=normal``
   * - ``no_bias``: no -2E term in a sub-block's signal term
     - SNR_SIGNAL reads 0x010306f8, model 0x0102b078
   * - ``one_sum``: one 90-symbol sum per header, squared once and scaled by 1/16
     - SNR_SIGNAL reads 0x0101deb0
   * - ``pilots_counted``: every pilot block counted as a header of four sub-blocks
     - SNR_SIGNAL reads 0x02012002
   * - ``window_long``: a window ends one header after 2\ :sup:`WINDOW`
     - SNR_SIGNAL still 0x00000000 where window 1 has surely ended
   * - ``window_short``: a window ends one header before 2\ :sup:`WINDOW`
     - SNR_SIGNAL still 0x00000000 where window 1 has surely ended
   * - ``no_seq``: SEQ fields read 0
     - SNR_SIGNAL reads 0x0002b078 (SEQ 0)

Only ``test=normal`` runs on the copies.

Unit tests of the estimate
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make snr-unit-tests`` runs ``tests/unit/snr`` on release 2.2's RTL and model. The stream bench holds
``pilot_phase`` with the sub-block logic, the window unit and the kit's macro models. It drives each
case's symbols, aborts, clears, WINDOW writes and core resets at pilot_phase's input, with symbols at
least two cycles apart, and compares every header's sums and every change of SEQ, SIGNAL and NOISE with
the model. Each case counts three checks: the run ends without an error or assertion, the header sums
equal the model's, and the published values equal the model's. The bench asserts that no output is
unknown and that no sub-block product runs while the estimator's gate is closed. The register bench
checks ``csr`` alone in 29 checks: ID, reset values, WINDOW writes and strobes, the read-only registers
with SEQ, clear request 7 held until acknowledged, and ``rst_cfg_n`` restoring WINDOW and dropping a
pending request. The run gives 65 passed, 0 failed.

.. list-table:: Stream cases
   :header-rows: 1
   :widths: 22 78

   * - Case
     - Drives
   * - ``random_headers``
     - Dummy headers at 0, 5, 10 and 15 dB with a carrier offset of 0.002, WINDOW 2
   * - ``frames_with_pilots``
     - Short 32APSK frames with and without pilot blocks at 10 dB, which must not be counted
   * - ``full_scale``
     - Symbols at the 8-bit extremes, so the sums reach their widths
   * - ``noise_free``
     - Headers equal to their reference times a constant at four amplitudes, NOISE exactly 0
   * - ``identical_symbols``
     - Every symbol the same after descrambling, NOISE not 0
   * - ``gaps``
     - Long and random gaps between header symbols, most right after a sub-block's last symbol
   * - ``aborts``
     - Aborts inside a header (dropped), 2 and 4 cycles after its last symbol (counted), in a pilot block
       and in data
   * - ``first_while_open``
     - A first flag while a header is open, and header symbols without a first flag while none is open
   * - ``window_ends``
     - Windows of 1, 2, 8 and 64 headers, and a WINDOW change within a window
   * - ``clear``
     - Clears within a window, with a header open, twice in a row and on an empty window
   * - ``clear_collision``
     - A clear in the cycle of a header's arrival and in the cycle of a publication (the clear wins), and
       one cycle later
   * - ``reset``
     - Core resets within a window and within a header

``make snr-unit-faults`` runs the tests on seven faulty copies from ``tests/unit/snr/faults``, and each
must print the line that the fault table names. All seven are caught:

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Copy
     - Case
     - Line printed
   * - ``no_bias``
     - ``random_headers``
     - FAIL random_headers: header sums
   * - ``one_sum``
     - ``random_headers``
     - FAIL random_headers: header sums
   * - ``pilots_counted``
     - ``frames_with_pilots``
     - FAIL frames_with_pilots: header sums
   * - ``window_long``
     - ``window_ends``
     - FAIL window_ends: published
   * - ``window_short``
     - ``window_ends``
     - FAIL window_ends: published
   * - ``seq_missing``
     - register bench
     - FAIL registers: SNR_NOISE holds SEQ and NOISE
   * - ``gate_without_busy``
     - ``gaps``
     - FAIL gaps: RTL run without errors

The last copy leaves the busy flag out of the estimator gate's enable, and the bench's assertion on the
gate catches it.

Mutants and equivalence of release 2.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off's draw on release 2.2 caught 28 of 30 (93.3%) and 17 of 20 of the control mutants
(85.0%) in the first sign-off (run record Release 2.2 sign-off). Survivors 19 (the carrier loop's entry
gate), 96 (``sync_stage2`` never reset), 100 (``pair_valid``) and 103 (``result_valid``) are changes that
section Survivors of the draws gives for release 2.0, with their outcomes, and they are listed since then.
Survivor 27 was new: ``snr_busy`` inverted in the estimator gate's enable. With it, an abort in the few
cycles after a header's symbol 89 closes the gate while the last sub-block's products run, so the header
reaches the window only at the next header or pilot symbol, and after a clear it lands in the new window.
The better test is the header-end sweep at the end of ``test=overflow`` (``eco/snr_tb_survivors.patch``):
with WINDOW 0, six trials write QUIESCE 1 to 6 ``clk_core`` cycles after the input line that brings a
header's symbol 89 to ``pilot_phase``; each is followed by a 1 us pause, a read that must show either the
old SEQ or the model's window of that header, a clear, and a second header quiesced well after its end,
which must add exactly one window with the model's values. The step fails if no trial, or every trial,
counts the header, since the sweep has then missed the header's end. The bench cannot see inside the
block, so ``make snr-header-end-probe`` builds a probe into it: the aborts reach ``pilot_phase``'s input
stage before symbol 89 in two trials and 2, 3, 3 and 3 cycles after it in four, with the gate held open by
the products alone in those four; a 1-cycle lag was not reached, and only QUIESCE is swept (not an input
drop or an input restart). The copy ``gate_busy_inverted`` fails the step ("SNR_SIGNAL of the header after
the clear of header end trial 2 reads 0x07028bb8, expected 0x06028bb8"), and a whole sign-off draw with
the step caught mutant 27 with ``test=overflow``: 29 of 30, survivor 19, and 17 of 20 of the control
mutants. The step adds 85.4 us of simulated time to ``test=overflow`` (728.7 to 814.1 us).

The changed-module draw (``make snr-mutants-changed``, four jobs) caught 26 of 30 (86.7%, bar 85%) and 19
of 20 of the control mutants (95%, bar 70%) before the header-end sweep, and 27 of 30 (90.0%) and 19 of
20 with it: mutant 5, the same change as mutant 27 of the sign-off's draw, is caught. Before the long
segment step the draw caught 25 of 30 and failed its bar, with mutant 27 of that draw (``position[14]``
stuck at 0) among the survivors.

.. list-table:: Survivors of the changed-module draw
   :header-rows: 1
   :widths: 10 30 60

   * - Mutant
     - Change
     - Outcome
   * - 10
     - bit 9 of ``queue_tag`` inverted
     - Release 2.1's logic, unchanged: mutant 7 of section Survivors of the release 3.0 draws
       (``eq_mu[0]`` is not read downstream).
   * - 11
     - ``event_frame | event_abort`` stuck at 1 in the enable of the frame count gate
     - Release 2.1's logic: mutant 4 of section Survivors of the release 3.0 draws, proved there by the
       equivalence checker.
   * - 19
     - ``!write_pointer[0] && s1_last`` stuck at 0
     - Release 2.1's logic: mutant 8 of section Survivors of the release 3.0 draws, argued there.
   * - 101 (control)
     - ``s1_valid | s1_abort`` stuck at 1 in the enable of the segment gate
     - Release 2.1's logic: mutant 101 of section Survivors of the release 3.0 draws, proved there.

``make snr-rtl-equivalence`` compares release 2.2's RTL with release 2.1's from the four resets, with
accesses to ID and the three new registers sent to an unmapped address in both, and release 2.1's netlist
synthesized with the same wrapper standing for its RTL. The checker gave no answer within its budget
(1,359 s of 1,800 s, exit 2), with no counterexample and no trace. That every output bit but ID is
release 2.1's therefore rests on the testbench. The sign-off's ``equiv`` check passes, and so does its
``rtl`` check, in which 557 of 20,502 compare points rest on 20,000 random cycles, as in release 2.1.
Gatesim passes 24 of 24. The own checks of release 2.2 (``make snr-checks``) pass, except the four-state
simulation's core-alone scenario, which fails on release 2.2's final netlist as on release 2.1's.

Reads after a reset release in release 2.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Without ``speed/tb_resets.patch``, ``reset_sweep`` fails at 8.333 ns with seeds 8, 11 and 12 of 1 to 16,
each with ``read data without a read`` (with seed 8 at 57,304.6 ns, 50 ns after a ``rst_core_n``
release). The cause is the one given in section Reads after a reset release: an immediate read presents
its address later in the ``clk_cfg`` cycle than the port's 9.0 ns input budget allows, and the monitor
misses it. The patch applies after ``eco/snr_tb_survivors.patch`` unchanged, and its time check also
covers the estimate's own first reads. With it, ``resets`` and ``reset_sweep`` pass with seeds 1 to 16 on
release 2.3's RTL (``make snr-seeds-rtl``, 32 of 32 runs). ``make snr-seeds`` runs the same seeds on the
RTL and on the final netlist with the benches of the sign-off: 64 of 64 runs on release 2.3.
With the patch, coverage stays at 99.6% of lines and 96.8% of branches, and the sign-off's mutant draw
catches 29 of 30 and 17 of 20 with survivors 19, 96, 100 and 103, as in section Mutants and equivalence
of release 2.2.

With the sign-off's own seed the patch moves six reads of ``resets``, three of ``reset_sweep`` and one of
``counters``, and the other nine runs print the same lines as before. Among the six is the SNR_SIGNAL
read after ``rst_core_n`` alone, which is now taken at the second ``clk_cfg`` edge after the release.
Over seeds 1 to 16 this read moves in 14 runs and the LOCK_METRIC read after ``rst_core_n`` alone in
all 16. At 8.333 ns the first ``clk_cfg`` cycle after a core reset is therefore read for SNR_SIGNAL
with two seeds and for LOCK_METRIC with none. The reads after ``rst_cfg_n`` alone (ID, LOCK_CONFIG and
SNR_CONFIG) are not moved with any of the 16 seeds at 8.333 ns.

What was not run
~~~~~~~~~~~~~~~~

* Gate-level runs of the new steps, beyond the sign-off's gatesim.
* WINDOW 15 in any simulation, and a WINDOW write in the cycle of a window's first header.
* A clear in the same cycle as a header's arrival or a publication at top level. Only the unit test case
  ``clear_collision`` makes one, because every clear at top level is written with the input halted.
* An abort 1 cycle after a header's last symbol at top level, and one from an input drop or an input
  restart in those cycles. The header-end sweep of ``test=overflow`` reaches 2 and 3 cycles with
  QUIESCE; the unit test case ``aborts`` makes the others.
* An abort in the same ``s1`` cycle as a header symbol, in any bench.
* ``rst_core_n`` with ``clk_core`` stopped, with the estimate's registers read around it.
* ``rst_cfg_n`` in the cycles after a clear write with ``clk_core`` running.
* NOISE 0 at top level, and a window whose mean N\ :sub:`h` lies from 1 to 31 in any bench.

Three clears written while ``rst_core_n`` is held give SEQ 2. The bench expects this from the RTL and the
interface specification's rule, and the model does not model it. The model counts the header of a dummy
frame, as the specification says, and the bench follows it. The 0 and 5 dB frames of ``snr_levels`` are
16APSK and 32APSK, on which the carrier loop does not lock. The estimate is still checked bit for bit
there, but the operating point is not a realistic one for those modulations. Torn pairs from the poller
vary by list (0 to 3 in the last run), and only ``snr_levels`` tears a pair on purpose.

Dummy end step
--------------

The interface specification requires the input to end with a header, and a dummy frame is enough
(section Input). The benches of releases 2.3, 3.2 and 4.1 check this with one step at the end of
``test=settings`` (``eco/dummy_flush_tb.patch``, the last patch of each release's list). The sign-off
takes twelve runs at most, and every release has twelve, so the step extends a run instead of adding one.
You can also run it alone as ``+test=dummy_end``, which the twelve runs leave out.

The step sends the ``dummy_end`` case: a short QPSK frame without pilots (MODCOD 4, 8,190 symbols), a
short 32APSK frame with pilots (MODCOD 25, 3,402 symbols) and a single dummy frame (3,330 symbols). It
starts with the four resets in the power-up order and every register at its reset value (Gold code 0),
feeds 45 Msym/s, holds ``m_axis_tready`` at 1, and keeps ``in_valid`` at 0 after the last symbol. The
32APSK frame's last four slots (360 words) follow its second pilot block, so they wait for the dummy
frame's header as their end anchor, and no later input pushes them on.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Check
     - Rule
   * - Frame data
     - Both frames leave whole and equal to ``expected_cont.hex`` word for word, with ``tlast`` on the last
       word of each
   * - Time
     - The last word is taken within 32.8 us after the ``clk_adc`` edge that takes the last input symbol
   * - No other word
     - 11,340 words in two frames, none erased and no frame open, until 65.6 us after that edge
   * - Status and counters
     - FEC_IDLE reads 1. FRAMES_DECODED reads 3, SYMBOLS_IN 14,922, FRAMES_SENT 2, FRAMES_ABORTED,
       SYMBOLS_DROPPED, FRAMES_ERASED and LAST_HEADER 0

The time bound is one pilot period at the specified input rate, 1,476 symbols (16 slots and a pilot
block) in 32.8 us. The most that the interface lets wait behind the input is a 16-slot segment held for
its end anchor, the header delay line and the input FIFO, 1,680 symbols in all. The core passes them on
in 28.0 us at two ``clk_core`` cycles a symbol (22.4 us at 6.666 ns), and the decoder side, which takes a
word in every ``clk_fec`` cycle, keeps up. With the frame synchronizer's dummy fill
(``eco/dummy_flush_rtl.patch``) the last word leaves 46.3 us before the last input symbol in releases 2.3
and 4.1 and 52.5 us before it in release 3.2, so the bound is not reached.

``make dummy-end-case`` writes the case with release 2.3's model and fails unless the model sends both
frames whole. The models of releases 3.2 and 4.1 write the same files. Without the dummy fill in the RTL
(releases 2.2, 3.1 and 4.0), the step fails with this first error, and the other eleven runs pass:

``dummy end: frame 1 (MODCOD 25 short pilots) has 2880 of 3240 words out and no tlast 32.8 us after the
last input symbol``

The step adds 398 us of simulated time to ``test=settings`` (1,409 us to 1,807 us at 8.333 ns).

The fill's unit tests (``make dummy-flush-unit-tests``) run ``frame_sync``, ``equalizer`` and the two
together against the model on the sources of releases 2.3, 3.2 and 4.1, the pair with an input restart, a
gap word and a QUIESCE abort at -1 to +3 words around the release of a dummy header's symbol 89. ``make
dummy-flush-unit-faults`` fails the pair's test on three faulty copies (fill sent on, no fill, fill kept over
a clear). The mutant draw in the modules that the fill changes (``make dummy-flush-mutants-changed``, with
release 2.3's bench) catches 21 of 30 and 14 of 20 control mutants. The fill's own mutants are caught (24
and 103, by ``test=reset_sweep``) or proved equivalent (7). The nine survivors are release 2.1's logic of
``frame_sync`` and ``equalizer`` (clock-gate enables held open, registers that load more often, the last
flags held at 0, a ring constant, a correlator bit, the history clock's clear term and a read flag's reset)
and have no better test yet, so the draw stays under its bar and is listed in ``tb/pending``.

Open items
----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Figure
   * - Four-state simulation of the placed and final netlists, scenario core
     - ``m_axis_tvalid``, ``m_axis_tlast`` and ``m_axis_tuser`` unknown in all 771 samples (final netlist
       of the closure sign-off). Listed in
       ``tb/pending`` as ``xcheck_netlist_core_alone``.
   * - Mutant 13 of the changed-module draw (``carrier_loop`` CORDIC)
     - Survives all twelve runs with every frame equal to the model. No run reaches a late CORDIC step
       with that bit of y set, and no proof has been made that none can.
   * - Mutant 99 of the changed-module draw (FRAMES_DECODED bit 12)
     - Needs 4,096 headers, about 13 s of simulation, which the 40 s limit of the runs does not leave.
   * - Release 2.1 mutants of the new logic
     - ``make metal-mutants-new`` catches 14 of 16; ``ack_reset_lost`` and ``again6_stuck_0`` survive (section
       Mutants of the new logic).
   * - Release 2.1 cases not in the testbench
     - A second clear of LOCK_LOST written while the first is still in its handshake, and ``rst_core_n``
       with ``clk_core`` stopped through the whole reset, are not run by release 2.1's testbench. Release
       3.0's bench patch runs both in ``test=resets`` (section Release 3.0 testbench).
   * - Release 2.1 clear race
     - The sweep's bound on the clear rests on two readings of the interface: a fall in the cycle that
       ends at the clear's edge leaves the flag 1, and a STATUS read taken the cycle after the clear shows
       it cleared. The trial whose fall the read just catches may end either way.
   * - Release 3.0 mutant draws
     - The sign-off's own draw on all twelve runs of release 3.1's bench: 29 of 30 and 16 of 20,
       with mutant 11 now caught by ``overflow``. Survivors
       18, 96, 99 and 103 as in section Survivors of the draws, and 101 (``out_q``'s load condition),
       argued in section Survivors of the release 3.0 draws. The changed-module draw (``make
       speed-mutants-changed``) catches 27 of 30 and 18 of 20. Survivors 4, 7 and 101 of that draw are
       shown by a check to change no output; 8 and 92 rest on an argument without a proof.
   * - Locked ``overflow`` run at the core's full rate, 6.666 ns
     - Fails on release 2.1's and release 3.0's RTL (frame 2 cut after 1,027 of 3,240 symbols with no
       abort caused). Kept outside the sign-off (``make speed-overflow-full-rate``) and listed in
       ``tb/pending`` as ``demod_150_full_rate:bench:run/test=overflow``. The sign-off's
       ``overflow`` run feeds 60 Msym/s (section Release 3.1 testbench).
   * - Output FIFO without an abort marker at the fill, 150 MHz grade
     - A copy that writes no marker when the FIFO fills passes the grade's ``overflow`` run at 6.666 ns,
       because the next frame's first word arrives while the FIFO is still full and the framer cuts at the
       same word. Release 4.0's bench catches such a copy in its own step (section Abort marker at the
       full output FIFO), which the grade's bench does not take.
   * - Reads after a reset release
     - A read moved past the AXI4-Lite input budget is taken one ``clk_cfg`` edge later, so the first
       cycle after a release is reached only when the release falls early in its cycle. With other
       seeds the locked bench of releases 1.1 to 2.1 fails ``reset_sweep`` at 8.333 ns (seeds 4 and 8)
       for the same stimulus; they were signed off with their own seed and keep their bench. Release
       2.2's bench takes the grade's patch.
   * - Release 3.0 mutants ``ack_reset_lost`` and ``again6_stuck_0``
     - Survive, with no port sequence that the interface allows to tell them apart (section Release 3.0
       testbench).
   * - Release 3.0 abort in a read's second cycle
     - Observed only in the probe build (``make speed-abort-probe``), since the sign-off testbench may not
       reach inside the design.
   * - Crossing reset copies
     - Timed through the clear arcs in both modes at both corners by ``make snr-reset-assert``, ``make
       speed-reset-assert`` and ``make derivative-reset-assert``, which ``make signoff`` runs after the
       sign-off of releases 2.3, 3.2 and 4.1. The thinnest margin is release 3.2's, +0.841 ns setup at the
       slow corner (``rst_cfg_n``'s copy through ``u_csr.quiesce``), against +1.276 ns in release 2.3 and
       +2.538 ns in release 4.1 (on the layouts of releases 2.2, 3.1 and 4.0: +1.434, +0.351 and +1.792
       ns). In release 2.3 every register of the estimate that a copy clears is
       required to have a timed path: SIGNAL, NOISE, SEQ and the clear acknowledge into ``clk_cfg``, and
       the clear request into ``clk_core``. The sign-off's timing does not see these paths, so a repair
       near them must be timed again by the release's target. The check fails on a missing SPEF, on
       squeezed clocks and on a copy with no timed path (``make test-reset-assert``). Other clear paths
       stay untimed, because with the clear arcs on for the whole block the timer reports false
       violations from the main synchronizers.
   * - Release 3.0 RTL against release 2.1's
     - Release 3.0's ``pilot_phase`` against release 2.1's with one output stage, from reset with
       every input free: a counterexample: a symbol whose read is in its second cycle when
       ``in_abort`` rises leaves release 2.1 and is dropped by the grade (trace of 116 cycles kept
       as ``tests/cases/pilot_abort_read_second.hex``, replayed with the kit's macro model); with
       that rule added to release 2.1's wrapper the two are proved equal without a bound, with
       shared registers powering up alike and clock gates read as enables (``make speed-pilot-
       equivalence``). The team's checker gave no answer on the same pair after 1,528 s.
   * - Release 4.0 changed-module draw
     - 26 of 30 and 19 of 20 (``make derivative-mutants-changed``) with the flush sweep that catches
       mutant 31. Survivors 100, 7 and 6 are shown by a check run by hand to change no output, and 14 and
       10 rest on an argument without a proof (section Survivors of the release 4.0 draw).
   * - Release 4.0 pilot buffer fill at the ports
     - The bench bounds the fill from the ports (1,438 exactly in the pause, at most 1,483). The peak,
       1,459, is read only in the probe build (``make derivative-fill-probe``).
   * - Release 4.0 RTL against release 2.1's
     - The team's checker gave no answer from the four resets with the SRAMs as register models (``make
       derivative-rtl-equivalence``, 1,455 s).
   * - Floorplan region sizes
     - The floorplan check measures the channels, halos and overall utilization, not the free area of
       each unit's region against that unit's cells.
   * - Release 2.2 accuracy of the estimate
     - 11 of the 112 points from 0 to 15 dB miss 0.5 dB (``make snr-accuracy``): eight at 0 dB, where the
       frame synchronizer finds only about half of the headers and the estimate reads high, and three
       where the equalizer diverged (32APSK at 2.5 dB and offset 0, 16APSK at 2.5 dB and 32APSK at 5 dB
       at offset 0.002). The target is not relaxed. Each point is one window of 64 headers from one seed,
       except the six windows at 0 dB (specification, section Accuracy of the estimate).
   * - Release 2.2 RTL against release 2.1's
     - The team's checker gave no answer after 1,359 s of its 1,800 s budget, with no counterexample
       (``make snr-rtl-equivalence``).
   * - Release 2.2 utilization
     - Release 2.2's synthesized cells fill 55.0% of the frozen core, above the 53% rule for a start,
       which the frozen outline of release 2.1 cannot change. The utilization check judges the outline
       against release 2.1's synthesized netlist, from which it was made. The routed utilization rises from
       61.3% to 63.3%.
   * - Release 2.2 bench time
     - The twelve runs took 59 s in the first sign-off of release 2.2 and 50 s in its release run, over the
       sign-off's note of 40 s, which slows gatesim and the mutant draws. The long segment step (about 570 us of simulated time) serves
       only mutant 27 of the changed-module draw. Without it that draw falls to 25 of 30, under its bar.
   * - Release 2.2 cases not run
     - Gate-level runs of the new steps beyond gatesim, WINDOW 15, a clear in the cycle of a header's
       arrival at top level, an abort within 4 cycles of a header's last symbol at top level other than by QUIESCE (the header-end
       sweep reaches 2 and 3 cycles, not 1), an abort in
       the cycle of a header symbol, ``rst_core_n`` with ``clk_core`` stopped and ``rst_cfg_n`` after a
       clear with ``clk_core`` running (section What was not run).
   * - Four-state simulation of release 2.2's final netlist, scenario core
     - Fails as on release 2.1's (``make snr-checks``), listed in ``tb/pending`` as
       ``xcheck_netlist_core_alone``.

Every testbench run and unit test passes on releases 2.3, 3.2 and 4.1. The benches of releases 1.1 to
2.2, 3.1 and 4.0 passed at commit 1d2d781. They lack the frame synchronizer's fill, and the committed
cases now hold the stream with it: release 2.1's bench fails its three ``modcod`` runs on them, and the
RTL of releases 2.2, 3.1 and 4.0 fails the dummy end step. The one run that fails, the locked ``overflow`` run at the core's full rate of the 150 MHz grade, stands outside the
sign-off and is listed in ``tb/pending`` under ``demod_150_full_rate:bench:run/test=overflow``.
