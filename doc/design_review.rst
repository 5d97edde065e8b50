Design review
=============

The plan was read against the requirements by engineers who had no part in it. Each finding below came
with a concrete failing case, and the specification carries its fix. A second reading of the plan later
added cases S1 to S6. The last column names the testbench run (see the test plan) or the check that shows the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``rst_core_n`` pulses while the framer has sent 1,000 of a short frame's 3,240 symbols. The read side
       resets with it, ``m_axis_tvalid`` drops and a partial frame leaves.
     - high
     - The other side's reset flushes only the FIFO pointers. The framer takes ``rst_fec_n`` alone and
       completes the frame with erasures and the error bit. The writer waits for the flush and for the
       framer's end of frame.
     - runs ``test=resets`` and ``test=reset_sweep``, infrastructure unit test
   * - R2
     - ``clk_fec`` stops, the output FIFO fills, software sets QUIESCE, and QUIESCE_DONE never rises because
       the abort marker has no free word.
     - high
     - Data counts as full at 1,023 words, so a marker always fits. The rest of an aborted frame is
       discarded. QUIESCE_DONE never waits for ``clk_fec``.
     - run ``test=overflow``
   * - R3
     - With ``m_axis_tready`` 1, 1, 0, 1 a registered copy of ready advances one symbol late, so one symbol
       is lost and another sent twice. ``s_axil_bready`` and ``s_axil_rready`` fail alike.
     - high
     - Ready inputs drive the output stage enable directly, with a two-entry skid buffer behind it.
       Outputs still come from registers.
     - runs ``test=stalls``, ``test=resets`` and ``test=overflow``, protocol checkers in every run
   * - R4
     - The stop and restart test did not fit 50,000 cycles, because with pilots output lags input by
       1,566 symbols.
     - high
     - The test uses short 32APSK frames without pilots and stops the clocks in the frame after the one
       it checks.
     - run ``test=stop_restart``, which fails at 50,000 cycles
   * - R5
     - At 45 Msym/s symbols arrive 2 to 4 cycles apart, so a loop delay counted in cycles reaches a
       different symbol in each run and the output cannot match the model.
     - high
     - Every loop state advances only on a valid symbol. The carrier correction from data symbol n
       applies to symbol n+4, and the LMS update has a fixed symbol delay, in RTL and model alike.
     - the three ``test=modcod`` runs against one expected file
   * - R6
     - Feedback registers without reset start at X in a four-state run and never clear.
     - high
     - Every register whose next value reads its own value, every valid flag, pointer and output register
       has a reset.
     - four-state simulation of RTL and netlist, sign-off gate-level runs from random starts, run ``test=resets``
   * - R7
     - Units read live settings at their own start of frame, so one frame gets an old step size and a new
       loop gain.
     - medium
     - Settings are taken once per frame at header decode and travel with the frame tag.
     - run ``test=settings``
   * - R8
     - A one-cycle core event that does not fall on a ``clk_cfg`` edge is never counted, and a ``clk_cfg``
       strobe acts in two core cycles.
     - medium
     - Core events are counted in ``clk_core`` and read as held values. Requests from ``clk_cfg`` are
       levels that the core acknowledges.
     - runs ``test=counters`` and ``test=reset_sweep``
   * - R9
     - A read of a ``clk_fec`` counter waits for an acknowledge while the decoder sleeps, and the bus hangs.
     - medium
     - Counters of ``clk_adc`` and ``clk_fec`` are Gray-coded and synchronized into ``clk_cfg`` all the
       time. No read waits on another clock.
     - run ``test=counters``
   * - R10
     - ``rst_cfg_n`` asserts asynchronously inside the capture window of core registers that read QUIESCE
       and the settings.
     - medium
     - Registers that cross between ``clk_cfg`` and ``clk_core`` take a copy of their domain's reset that is
       synchronized on both edges, so the paths stay timed.
     - runs ``test=resets`` and ``test=reset_sweep``, sign-off timing of ``clk_cfg`` against ``clk_core``
   * - R11
     - The carrier loop's region and the pilot channel were too small for their cells.
     - medium
     - Regions are sized from the synthesized area at 60% at most after halos. Channels are 200 um.
     - floorplan check in CI, placement picture
   * - R12
     - An upright ``header_ram`` turns its Metal4 supply straps horizontal, parallel to the Metal5 stripes,
       and they never connect.
     - medium
     - Macros are never turned by 90 degrees. ``header_ram`` lies flat on the west side.
     - floorplan check and the floorplan stage stop on a turned macro, sign-off ``grid``
   * - R13
     - The IR-drop limit was given to the block whole, though the chip's strap drop adds to it.
     - medium
     - The 3% is the block's share from the feed points at the chip's TopMetal2 crossings. The integration
       notes give the feed points and the current.
     - sign-off ``ir`` with the feed points as sources
   * - R14
     - A ceiling of 62,000 cells lets a 93,000-cell netlist pass the size check.
     - medium
     - No change. The target is the 31,000-cell estimate, which ``TAPS`` is set to come nearest. The
       ceiling only catches a gross miscount.
     - sign-off ``size``, cell count in the README
   * - S1
     - Frames without pilots have no absolute phase reference. At a carrier phase of 100 degrees a QPSK
       frame locks 90 degrees off, with the error bit 0.
     - high
     - The phase is estimated from every decoded header, as from a pilot block. Frames without pilots
       start from it, and frames with pilots use it as the first and, from the next header, the last
       anchor.
     - run ``test=stalls`` on the 100 degree case, pilot_phase unit test
   * - S2
     - Payload and pilots are scrambled by the standard's sequence, which the plan never removed, so pilot
       estimates are random on a real signal.
     - high
     - The PL scrambling sequence is generated per frame, with the code set by software, and removed
       between the equalizer and the pilot estimator. Test frames are scrambled as the standard does.
     - every run (all cases are scrambled), run ``test=settings`` with Gold code 1234
   * - S3
     - ``clk_adc`` stops for a retune mid-frame, and the new channel's symbols are counted into the old
       frame, which leaves marked good.
     - high
     - A ``clk_adc`` watchdog in ``clk_core`` treats a stop of 32 core cycles as an input restart. The frame
       is aborted and completed with erasures.
     - runs ``test=counters`` and ``test=stop_restart``, infrastructure unit test
   * - S4
     - The FIFO flush from ``rst_core_n`` reaches the ``clk_fec`` pointers asynchronously while the framer
       reads them.
     - high
     - Each side's reset becomes a flush request held until the other side acknowledges it. The flush
       acts synchronously in the receiving clock.
     - runs ``test=resets`` and ``test=reset_sweep``, infrastructure unit test
   * - S5
     - After an abort the loop states depend on where the abort fell, which is set by clock phases, so
       later frames cannot match the model.
     - high
     - Output-side aborts discard only at the output FIFO write and the loops run on. Every other abort
       loads the loop states' reset values in RTL and model.
     - runs ``test=overflow`` and ``test=stop_restart``
   * - S6
     - A single-domain reset turns a stored strobe toggle into a false command.
     - medium
     - Requests are levels held until acknowledged. The core acts on a rising level, and both sides reset
       to 0.
     - runs ``test=reset_sweep`` and ``test=resets``
