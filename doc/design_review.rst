Design review
=============

The plan was read against the requirements by engineers who had no part in it. Each finding below came
with a concrete failing case, and the specification carries its fix. A second reading of the plan later
added cases S1 to S6. The carrier lock indicator of release 1.2 was reviewed the same way before its
patch, from the requirements, the specification and the interface alone, which added cases L1 to L15. The spare
cell plan of release 1.3 was reviewed from the requirements, the specification and the floorplan before
its layout was released, which added cases P1 to P10. The power plan of release 2.0 was read from the
requirements, the specification, the flow, the RTL and the run records, which gave cases G1 to G5, and
the plan with its power tables was then reviewed from the requirements, the specification and the tables,
working a gated bank through clock stops, scan, aborts, settings writes, resets and the budget, which
added cases W1 to W3. Release 2.1, a loss-of-lock flag and a new ID made in release 2.0's metal layers,
was read before its layout from the requirements, the interface, the specification, the RTL, spare and
ECO scripts, CI and the run records, which gave cases M1 to M5, and the change was then reviewed from the
requirements, the interface and specification, release 2.0's netlist, the spare list and the change's
plan, working a fall in each cycle of a clear's handshake, a clear written with ``clk_core`` stopped,
QUIESCE with the flag set, the gated clock of the lock window and scan shift and capture of the new flops,
which added cases T1 to T6. Release 3.0, the 150 MHz grade of release 2.1, was read as first stated
against the requirements, the specification, interface, RTL, constraints, run records and the SRAM
Liberty, which gave cases V1 to V5, and its speed plan was then reviewed from the requirements, the
specification's sections on the grade, Budgets and Memories, release 2.1's worst paths and the first
placement's table, working a two-cycle read with an abort or a segment end in its second cycle, a
``clk_cfg`` write into a ``clk_core`` register at 75 MHz, reset release at 6.666 ns, scan capture
through the two-cycle paths and the ``clk_adc`` watchdog at 150 MHz, which added cases H1 to H12.
Release 4.0, the derivative with four SRAMs, was read as first stated against the requirements, the
specification, interface, pilot buffer and output FIFO RTL and the SRAM LEF and Liberty, which gave case
D1, and the specification's section on the derivative was then reviewed from the requirements and the
section alone, working the pilot buffer's fill through a 16-slot tail with a late or lost header,
frames without pilots, MODCOD changes, dummy frames, aborts and ``rst_core_n``, the output FIFO full at
1,023 words with its marker, the ``out_ram`` read and write timing at both corners, the outline
arithmetic, the clock taps and the power estimate, which added cases E1 to E9.
Release 2.2, a signal-to-noise estimate added to release 2.1's routed block by a functional ECO, was
read as first planned against the requirements, the specification's sections on pilot phase, the
equalizer, the carrier loop, resets, aborts, clock gates, reset trees, the size of the lock ECO and
releases 2.1 and 1.2, the interface's register map, the run records of releases 1.2 and 2.1 and the
estimator, pilot phase, CORDIC, clock gate and register RTL, which gave cases N1 to N5. That reading
left out the spare, scan and power sections, the model, the testbench and the flow, and its figures on
the equalizer come from a floating-point model of the specification's LMS, not from the reference
model. The estimate's sections of the specification and the interface were then reviewed from the
requirements and the sections alone, with release 2.1's RTL to check their claims, working an abort
right after a header's last symbol, the window gate's enable, a clear and a WINDOW write around a
header's arrival at the window, a clear written during ``rst_core_n``, ``rst_core_n`` with ``clk_core``
stopped, several clear writes in one handshake, ``rst_cfg_n`` against a clear, a small noise, the power
estimate, the accuracy criterion, the longest window, an abort with a header symbol, the paths across
the die and intersymbol interference at a fixed MODCOD, which added cases Q1 to Q15. The frame
synchronizer's fill after a dummy header (releases 2.3, 3.2 and 4.1) was reviewed from the requirements,
the specification and the interface, with the RTL and model only to check claims and a scratch bench of
aborts around the fill, which added cases F1 to F7.
The last column names the testbench run (see the test plan) or the check that shows the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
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
   * - L1
     - At a working Es/N0 (QPSK 1/4 near -2.4 dB, 32APSK 9/10 near 16 dB) noise alone spreads the slicer
       error, so a locked loop reads near the unlocked 2,048 and never reaches the reset THRESHOLD.
     - high
     - The measure is the one the chip team asked for. The specification gives the locked means
       against Es/N0 from the model, the interface tells software to set THRESHOLD for its link, and
       the limit of the reset value stands in both.
     - model figures in the specification (Measure); not a testbench case
   * - L2
     - The unlocked figures came from an offset of 0.02 of the symbol rate, ten times the header decoder's
       limit, so headers were garbled there and QPSK cannot be unlocked by an offset that still gives
       headers.
     - high
     - The unlocked channel is an offset of 0.002 with the loop gains at their least (KP 15, KI 15),
       where every header is found. Figures and THRESHOLD margins were measured again on it.
     - runs ``test=modcod`` (cases ``lock_qpsk``, ``lock_32apsk``, ``lock_alternate``)
   * - L3
     - The spread of unlocked windows follows from independent symbols, but a loop that drifts gives
       correlated errors, and a margin of one spread lets CARRIER_LOCKED rise on an unlocked loop.
     - medium
     - The specification gives the measured spread of unlocked windows (22 to 38 over 1,024 symbols,
       up to 583 over 64) and keeps windows below 1,024 symbols for tests.
     - runs ``test=modcod``, every unlocked window above THRESHOLD
   * - L4
     - The reason given for the normalization to the sector does not hold at the nominal channel.
     - low
     - The specification names its real benefit, one unlocked level for every constellation.
     - specification (Measure)
   * - L5
     - Two fields called THRESHOLD follow different timing rules.
     - low
     - The documents name SYNC_CONFIG's THRESHOLD where they mean it, and give LOCK_CONFIG's rule.
     - interface (Bus timing, Carrier lock)
   * - L6
     - A LOCK_CONFIG write whose response is late applies to a window that starts between the write and
       the response, which the first wording did not allow.
     - medium
     - The interface gives the latest window a write applies to and allows either value for a window
       that starts in between.
     - run ``test=normal`` (LOCK_CONFIG writes in mid-window)
   * - L7
     - THRESHOLD[11:8] and WINDOW share byte 1, so a change split over two writes can pair a threshold
       with the wrong window.
     - low
     - The interface tells software to write both fields in one write.
     - run ``test=stop_restart`` (byte strobes of LOCK_CONFIG), ``csr`` unit test
   * - L8
     - A window that ends one cycle after SYNC_LOCKED falls could set CARRIER_LOCKED while STATUS shows
       SYNC_LOCKED 0.
     - high
     - The clear acts in the cycle of the event on every stage and wins over a window that ends then.
       CARRIER_LOCKED and the SYNC_LOCKED flag register the same lock on the same edge and take the
       same reset copy.
     - lock checker in every run (no read with CARRIER_LOCKED 1 and SYNC_LOCKED 0), ``carrier_lock``
       unit test
   * - L9
     - After a retune LOCK_METRIC keeps the old channel's figure, so software cannot tell a current value
       from an old one.
     - medium
     - Every clear sets LOCK_METRIC to 4,095.
     - runs ``test=normal`` (case ``lock_clears``), ``test=resets`` and ``test=overflow``
   * - L10
     - The reset tables and the list of registers on the edge-timed reset copy leave out the new
       registers, and a ``rst_core_n`` with ``clk_core`` stopped keeps LOCK_METRIC.
     - low
     - The interface lists them, with the clock-stopped case.
     - run ``test=resets`` (``rst_core_n`` and ``rst_cfg_n`` alone at their minimum length, an access in
       the first cycle after each)
   * - L11
     - With MODCODs mixed, one modulation can be locked and another not, and the bit toggles.
     - low
     - The interface tells software to wait for the bit to stay 1 over a whole cycle of the MODCODs.
     - interface (Carrier lock); no testbench case of a half-locked stream
   * - L12
     - A false header lock can let CARRIER_LOCKED rise before the missing header drops SYNC_LOCKED.
     - low
     - Kept as it is, since the header threshold lies above the noise metric. The interface states it.
     - interface (Carrier lock); no testbench case
   * - L13
     - The latencies that a testbench or software can rely on were incomplete, for windows whose words
       never leave and for rise and fall times.
     - medium
     - The interface bounds the result to four ``clk_core`` cycles after the last symbol is sliced, gives
       the rise and fall in windows, and covers cut and abandoned words.
     - lock checker in every run with the indicator on (a read after the window's last word returns it
       or a later result), run ``test=overflow``
   * - L14
     - The documents give no figures for the new paths between ``clk_cfg`` and ``clk_core`` after the ECO,
       and the flop and chain counts are of release 1.1.
     - low
     - The run record of release 1.2 gives the paths' slack, and the specification the new chain
       lengths.
     - ECO sign-off configuration (timing), run record Release 1.2 sign-off
   * - L15
     - Software cannot tell release 1.2 from release 1.1, which reads 0 in STATUS[4].
     - low
     - ID reads 0x564D_4432 in release 1.2.
     - run ``test=stop_restart`` (ID), ``csr`` unit test
   * - P1
     - The detour delay left out the sign-off's 5% late derate: at 2 x 141 um it costs 0.746 ns against
       the equalizer's budget of 0.708 ns.
     - medium
     - The detour takes the derate. The distance falls to 133 um and the grid to a 121 um reach.
     - ``spare/plan.py`` (specification, section Spare cells); ``make spare-measure``
   * - P2
     - The reach was measured to a cluster's centre, while a fix wires to one spare that can lie 10 to 20
       um from it, which costs another 0.04 ns.
     - medium
     - Every standard cell must lie within the distance of a spare gate of each kind, on the placed
       layout. Where one does not, a single spare of the missing kind is added.
     - ``make spare-measure`` (farthest 132.2 um to a ``sg13g2_nor2_1``); its test on a 100 um plan fails
   * - P3
     - A spare flop joined to the nearest clock leaf with room can land behind a clock gate or on another
       quadrant's branch.
     - medium
     - The metal-only procedure joins the branch of the flops that the register exchanges data with,
       behind the same gate if they are gated, as the SRAM clock pins do.
     - specification (Metal-only changes); sign-off clocks and equivalence of release 2.1 (clocks proved
       equal to its RTL's)
   * - P4
     - A spare flop joined to its domain's main reset tree breaks the crossing copies' rule for registers
       read across ``clk_cfg`` and ``clk_core``, and a register without reset needs none.
     - medium
     - The procedure chooses the crossing copy for such registers, the main tree for other reset
       registers, and a tied RESET_B for registers with no reset.
     - specification (Metal-only changes); ``make check-reset-trees`` and ``make check-resets`` of release
       2.1 (``make metal-checks``)
   * - P5
     - One flop a cluster cannot serve a fix that adds a register of several bits within reach (four flops
       around an equalizer cell need 258 um).
     - medium
     - Focus clusters hold three flops. The specification states the limit: a wider register takes flops
       from farther clusters with its new paths timed, and a wide one is beyond a metal-only fix.
     - plan (17 focus clusters, 145 spare flops); specification (Mix)
   * - P6
     - The detour model let the driver drive only the detour leg and one gate, though it keeps its own
       net.
     - low
     - The driver keeps two gate loads and 40 um of wire of its own. Its other sinks see only the driver's
       part of the detour.
     - ``spare/plan.py``
   * - P7
     - The one focus cluster of the reset synchronizers fell inside the ``header_ram`` halo and served
       none of them, which lie up to 1,649 um apart.
     - low
     - The reset synchronizers and the flush handshakes take as many clusters as leave each of their flops
       within reach (5 for the synchronizers).
     - ``make spare-plan`` (farthest synchronizer flop 65 um from its cluster)
   * - P8
     - A cluster beside the input logic region could spill across its edge, so that cells outside the
       group stand inside the region and group members outside it.
     - low
     - Region membership is decided for each spare from its own place, and no free run straddles the
       region's edge.
     - placement step (it stops if the legalizer moves a spare); the sign-off's placement check
   * - P9
     - The metal-only ``layers`` list names only the top masks, so a shape of a base mask in the GDS
       outside the cells would go unseen.
     - low
     - The fix also compares every layer but Metal1 to Metal5 and Via1 to Via4 of its GDS with
       the start release's (release 2.0's for release 2.1) by an XOR.
     - ``make metal-gds-compare`` on release 2.1 (no difference); ``make test-metal-gds-compare`` (a moved
       cell, a swapped master, a base layer and a TopMetal1 shape fail)
   * - P10
     - Three figures were wrong: 2.1% of placed cells leaves out the ties (2.9%), the scan section's 5,572
       scan flops is an old count (5,669), and the closure utilization's cell area was said to include the
       SRAMs.
     - low
     - The figures are corrected, and the new plan gives both shares (2.5% and 3.5%).
     - specification
   * - G1
     - A gate that opens only on its load condition lets no reset value in. The testbench holds every reset
       low from time 0 with no falling edge, and the ``csr`` settings (MU 6, KP 4, KI 9, THRESHOLD 96, the
       scrambler seeds) load only through clock edges seen in reset, so behind a ``write_go`` gate they keep
       their initial value in simulation and a random one in the gate-level runs, and the workload fails.
     - high
     - Every gate opens while its flops' reset is asserted, or clocks no reset flop. The reset input of its
       enable logic is a leaf of the reset tree at its flops' depth. Release 1.1's estimator gate lacked
       it and gets it in release 2.0.
     - sign-off design, bench and gatesim on the gated RTL and netlist; ``make check-gate-resets`` (54 gates
       pass, seen failing on release 1.3's estimator gate)
   * - G2
     - The SRAM clock step lets only flops rooted at the clock port vote. With ``pilot_phase``'s 4 x 32
       capture registers and read address gated, a read clock would follow one ungated flop, or the stage
       would stop, on the paths with the least setup and +0.072 ns of hold.
     - high
     - SRAM clock pins and every bank that captures SRAM data or launches into an SRAM address, data or
       enable stay ungated, and the step stops when a port has no ungated voter.
     - the clock stage's join line for each port; sign-off setup into the capture registers (+0.772 ns,
       the worst path) and hold into the SRAM inputs
   * - G3
     - A half tap holds at most six gates under the fanout limit of 8, its buffers are kept from repair,
       and a gate hung one level deeper ended 0.8 ns late in the first trunk. A rule that gates every bank
       that pays gives dozens.
     - high
     - A half with more than six gates gets a tier: a buffer ahead of each quadrant tap and one for each
       group of up to 8 gates. Gates stand at their flops' centres, the latest move up to the half tap,
       and the branches are levelled.
     - sign-off electrical check (fanout at most 8); ``make check-clocks`` (``clk_core`` skew 0.152 ns)
   * - G4
     - Gates in ``clk_adc``, ``clk_fec`` and ``clk_cfg`` move each domain's mean away from its port registers.
       The input FIFO's words are 336 of ``clk_adc``'s 432 sinks, and gated they pull the mean about
       0.25 ns from ``in_i``, ``in_q`` and ``in_valid`` against the sign-off's 0.208 ns.
     - high
     - Port registers stay ungated. A domain with gates gets a tap for its free sinks beside its gates, and
       its branches are levelled like ``clk_core``'s.
     - sign-off clocks (port registers within 0.145 ns of their mean at every corner); ``make
       check-clocks`` per domain at both corners
   * - G5
     - A budget from the clock tree by level looks for the saving in the wrong group. The flops' clock pins
       take most of the sequential group beside the tree's 11.7 mW, and enable rates taken from Q toggles
       overstate the saving of banks whose high bits rarely change.
     - medium
     - Each bank's row gives its clock-pin power and leaf-tree share, its enable rate is its load
       condition counted over the workload, and the rows add up to the sign-off's groups.
     - ``make power-tables`` (fails beyond 1%); ``make test-power-tables`` (seen failing on a wrong total)
   * - W1
     - The tier's cost was stated as 40 uW and then left out of the budget, which is exactly the sum of
       the savings. The tier needs 4 buffers ahead of the quadrant taps and 5 for the gate groups, and the
       domain taps and levelling buffers come on top, 0.4 to 0.5 mW in all.
     - medium
     - The release 2.0 power tables give the tier, tap, levelling and gate cells rows of their own from the
       release 2.0 power run, and the script fails when one of those kinds has no row. They take 0.75 mW
       there (12 tier buffers 0.331 mW, 3 domain taps 0.046 mW, 76 levelling buffers 0.376 mW).
     - ``make power-tables-lp``; ``make test-power-tables-lp`` (seen failing on a stray tier buffer)
   * - W2
     - The budget took each bank at its own load condition, but gates share enables. The pending-frame
       bank, planned at a rate of 0.000, sits behind the search gate, which is open in 0.499 of the cycles,
       and saves 341 uW less than planned.
     - medium
     - The budget states, for each planned change, the rate of the gate that took it, counted over the
       workload, and the script fails when a bank planned as gated has no gate. At their gates' rates the
       planned changes save 12.01 mW, 0.41 mW less than planned.
     - ``make power-tables-lp``; ``make test-power-tables-lp`` (seen failing on a gate list without the
       close count gate)
   * - W3
     - The held-operand saving of carrier loop stage 0 (255 uW) does not exist. The estimate assumed toggles
       spread over all cycles, but stage 0 changes in none of the 37,281 cycles without a valid symbol.
     - medium
     - Held savings are estimated from the counted cycles in which a register's input differs from its
       output while its valid is low, times the measured energy per change.
     - ``make power-tables``
   * - M1
     - A clear taken from the ``clk_cfg`` write decode lasts two ``clk_core`` edges: a window end that drops
       CARRIER_LOCKED during a COUNTER_CLEAR[6] write sets the flag on the first edge and the clear wipes it
       on the second, and a clear written while ``clk_core`` is stopped is lost (rows R8 and R10).
     - high
     - The clear is a seventh clear request held in ``csr`` until ``clk_core`` acknowledges it, as for the
       core counters. The flag loads a fall with priority over the clear, and a clear written with
       ``clk_core`` stopped acts when it runs.
     - ``reset_sweep`` (14 trials, a fall one ``clk_core`` cycle later each time against a clear);
       ``resets`` (clear with ``clk_core`` stopped, withdrawn by ``rst_cfg_n``); the STATUS checker of
       every run
   * - M2
     - Release 2.0 keeps every cell within 119.9 um of a spare gate of each kind against 120 um, and a
       cluster holds one gate of most kinds, so using spares leaves cells out of reach, and release 2.0's
       spare measure fails on release 2.1.
     - medium
     - The distance is the rule of the spares as placed in the base layers, which release 2.1 keeps.
       Release 2.1 reports the reach left for each kind and is not held to 120 um.
     - ``make metal-spare-measure`` (report mode); sign-off frozen check, ``base_layers``
   * - M3
     - A fall taken as the locked flop's output and not its D input hangs the detour on the D input that
       ends the lock unit's deepest path.
     - medium
     - The fall comes from flop outputs, CARRIER_LOCKED and its value one cycle before, and the inverted
       CARRIER_LOCKED from the locked flop's unused Q_N.
     - ``make metal-paths``; sign-off setup at the slow corner
   * - M4
     - The flow's antenna repair inserts diodes and legalizes, and its repair and fill steps add or move
       cells, which breaks ``cells_added`` 0 and ``base_layers``. The spare mix holds no diode.
     - medium
     - The metal stage runs no repair, placement, fill or legalization command, checks antennas after
       detailed routing, and stops if an instance was added, removed, moved or resized.
     - ``make metal-unchanged``; the stage's antenna check; sign-off frozen and antenna checks
   * - M5
     - The README said that CI routes release 2.0 with its spares and checks its frozen pins, which CI
       leaves to ``make signoff``, and the metal stage needs release 2.0's routed DEF, which CI does not
       build.
     - medium
     - The README's CI paragraph is corrected. CI adds release 2.1's lock, design and bench checks on its
       patched copy, its model tests and the GDS comparison's failing-input test, and leaves release
       2.0's bench to ``make signoff``. The metal stage, its frozen check and the GDS comparison run in
       ``make signoff``.
     - CI from a clean clone
   * - T1
     - Release 2.1's bench and model patches were not yet in the project, so its patched copy could not be
       built from a checkout, and the copy's bench still expected the old ID.
     - high
     - Both patches are part of the release, and ``make metal-source`` applies all three.
     - CI (``make metal-source``, lock, design and bench of ``signoff/demod_metal.toml``)
   * - T2
     - ``make signoff`` and CI did not build or judge release 2.1, and the README still named release 2.0's
       thinnest hold, while the new path from ``clear_request`` to ``clear_ack`` is now the thinnest.
     - medium
     - ``make signoff`` builds release 2.1 and runs its sign-off, own checks, GDS comparison and spare
       reach. The README gives the new path's hold.
     - ``make signoff``; CI
   * - T3
     - The RTL patch used ``lock_lost_clear_ack`` before its declaration, which a strict elaboration
       refuses, though synthesis and the simulator accept it.
     - low
     - The declaration stands with the other acknowledges, ahead of its use.
     - a strict elaboration of release 2.1's RTL, run by hand (no error but the kit's cells and SRAMs,
       which it does not read)
   * - T4
     - The new-path report took the first path group's slack for each net, not the least, and the layout
       tool's hold on the request path reads 0.100 ns where the sign-off reads 0.052 ns.
     - low
     - The report takes the least slack over every path group. A hold fix is judged by the sign-off's
       figure.
     - ``make metal-paths``; sign-off hold at the fast corner
   * - T5
     - The scan chain table and the load time stopped at release 2.0, while chain 2 grows to 901 flops.
     - low
     - The specification gives release 2.1's chain lengths and its load time of 36.04 us.
     - ``make metal-checks`` (scan shift through every chain)
   * - T6
     - The logic table gave ``clear_next`` the inverted output of ``clear_ack``, and the section cited a run
       record that was not yet written.
     - low
     - The table gives each gate its own inputs, and the run record Release 2.1 sign-off stands in
       ``runs/``.
     - sign-off equivalence of the metal netlist with release 2.1's RTL
   * - V1
     - An early read clock cannot carry the pilot reads at 6.666 ns: the worst path of release 2.1 (a
       ``pilot_ram`` read into ``pilot_phase``'s capture registers) ends near -0.85 ns, and a read clock
       0.85 ns early would break the ``clk_core`` skew of 0.6 ns.
     - high
     - Every ``clk_core`` read of the 512x32s spans two cycles. The skew and insertion targets stay as the
       requirements give them, SRAM clock pins included.
     - ``make speed-first`` (read class -0.797 ns before the change); sign-off ``clocks`` and ``slack``;
       ``make speed-checks`` (clock check)
   * - V2
     - A two-cycle constraint on release 2.1's RTL hides a silicon failure, since its capture registers
       load on every edge and the testbench's macro model answers at once. Without ``-hold 1`` hold is
       asked to exceed a period.
     - high
     - The capture registers load only on a second-stage flag of their macro's read enable, the
       constraint gives ``-setup 2 -hold 1`` with its reason, and an assertion checks every load. The
       constraint stops on a netlist without the second-stage flags.
     - the assertion in every testbench run (a copy capturing one edge early fails it); the grade's SDC
       read on release 2.1's placed netlist stops
   * - V3
     - The spare rule's distance from the slack has no answer at this grade, and at 0.6 ns it would ask for
       about 33,000 spares and ties.
     - medium
     - Release 2.0's 120 um grid is kept, and the specification says that a metal fix in the tightest units
       is timed on its own.
     - ``spare/plan.py --distance 120`` in ``make speed``; ``make speed-checks`` (spare rule)
   * - V4
     - Limits that scale the AXI4-Lite budget to 7.2 ns with the period sign off paths 1.8 ns too long in
       the chip, whose fabric is far away.
     - high
     - The locked limits keep 9.0 ns on ``s_axil_*``, 3.93 ns left inside the block at 13.332 ns.
     - sign-off port budgets at both corners (``constrained``, ``slack``)
   * - V5
     - The ``clk_adc`` watchdog counts 32 ``clk_core`` cycles, 267 ns at 120 MHz and 213 ns at 150 MHz, so
       a 240 ns stop is a stall in one grade and an input restart in the other.
     - medium
     - The function stays in cycles, and the interface and integration notes give the time at both grades.
     - interface, section Speed grades; integration notes; run ``test=stop_restart``
   * - H1
     - The locked ``overflow`` run fails at 6.666 ns on release 2.1's RTL and on release 3.0's. It feeds at
       the core's full rate (73.0 M data words/s) while its decoder takes 72.7% of ``clk_fec`` cycles, so
       after the stop the output FIFO never drains and cuts frame 2. No change of the design's function can
       meet it, and coverage, mutants and the netlist runs then have no passing baseline.
     - high
     - Release 3.0 listed the run and judged coverage, mutants and the netlist runs on the other eleven.
       Release 3.1 gives the sign-off's run release 2.1's stimulus in nanoseconds (60 Msym/s, the same
       stops) with every check kept and a check of the cut point added, and keeps the locked full-rate run
       outside the sign-off, listed.
     - sign-off ``bench``, ``coverage``, ``mutants``, ``gatesim``; ``make speed-overflow-faults``; ``make
       speed-overflow-full-rate`` (open, listed)
   * - H2
     - The locked ``resets`` run can fail at 6.666 ns: the 25 ns minimum of ``rst_core_n`` now sets its
       release, which can fall in the last 0.5 ns before a ``clk_cfg`` edge, where the testbench's own
       monitor misses the address handshake of the read that follows (seen on release 2.1's RTL, and on
       release 3.0's with four of six other seeds).
     - medium
     - The design answers the read correctly. Release 3.1 found the cause in the waveform: the read after
       the release was presented up to 13.07 ns into a 13.332 ns ``clk_cfg`` cycle, past the port's 9.0 ns
       input budget, and its bench patch starts such a read after the next edge with every check kept.
     - runs ``test=resets`` and ``test=reset_sweep``; ``make speed-seeds`` (seeds 1 to 16, both periods,
       RTL and final netlist)
   * - H3
     - Only the assertion guards the two-cycle read: the kit's macro model answers at the read edge, and
       assertions are absent from netlist runs and mutant runs.
     - medium
     - The sign-off takes a timed model of the 512x32 whose read data is wrong from 0.5 ns to 6.9 ns after
       the read edge.
     - sign-off ``bench``, ``gatesim`` and ``mutants`` with the model
   * - H4
     - No testbench run aborts a pilot read in its first or second cycle, so the abort terms of the flags
       and the capture enable are never exercised.
     - medium
     - A sweep of an abort across consecutive ``clk_core`` cycles of a read is added to ``reset_sweep``.
     - run ``test=reset_sweep``
   * - H5
     - The equivalence of release 3.0's RTL with release 2.1's cannot be proved: the read path holds one
       register more, and an abort cuts a frame one symbol earlier when that stage is full.
     - medium
     - The result is stated (no answer). The specification and the interface say that aborted frames may
       start their erasures one symbol earlier, and that frames not aborted are bit for bit release 2.1's.
     - ``make speed-rtl-equivalence``; the locked cases in every run
   * - H6
     - The integration notes gave only the 120 MHz figures: periods, uncertainties, the 8.333 ns bound of the
       reset ports and the watchdog in cycles.
     - medium
     - The integration notes have a section on the 150 MHz grade.
     - integration notes against the limits and the grade's SDC
   * - H7
     - The assertion of the crossing reset copies is not timed: the clear arcs are off in the timing
       analysis, so the path from a copy through the clear of the crossing registers into the other domain
       has no check.
     - low
     - Timed with the clear arcs on, one corner a session, in both modes, on the routed layouts with
       their sign-off's parasitics, in ``make signoff``. On releases 2.3, 3.2 and 4.1 the worst setup is
       +1.276, +0.841 and +2.538 ns, each on ``rst_cfg_n``'s copy through ``u_csr.quiesce`` into
       ``u_frame_sync``'s input registers at the slow corner, and hold is +0.589 ns or more. On releases
       2.2, 3.1 and 4.0 it was +1.434, +0.351 and +1.792 ns, and hold +0.582 ns or more.
     - ``make snr-reset-assert``, ``make speed-reset-assert``, ``make derivative-reset-assert``; run
       record Releases 2.3, 3.2 and 4.1 sign-off
   * - H8
     - The ``clk_cfg`` mean bound scales with the period, although it guards hold across the boundary as
       much as setup.
     - low
     - The specification gives the reason for 3.6% of the period, and the sign-off times hold across the
       boundary with the real offset.
     - ``make speed-checks`` (clock check); sign-off hold at the fast corner
   * - H9
     - The power estimate lay below a trial layout of release 2.1's RTL at the grade (44.31 mW).
     - low
     - The estimate stands as written before the layout, and the run record compares the result with it.
     - sign-off ``power``; run record Release 3.0 sign-off
   * - H10
     - The figures of the plan came from release 2.1's RTL, on which the two-cycle constraint is false, and
       no table of release 3.0's placement existed.
     - low
     - ``make speed-classes`` gives release 3.0's placement by class, and the grade's SDC stops without the
       second-stage flags.
     - ``make speed-classes``
   * - H11
     - CI was not timed after release 3.0's stage was added.
     - low
     - CI is timed from a clean clone, and the README gives the time.
     - CI from a clean clone
   * - H12
     - The review table had no rows for release 3.0.
     - low
     - These rows.
     - this table
   * - D1
     - The plan put the ``m_axis_*`` and ``clk_fec`` pins on the east edge beside ``out_ram``. The 1024x32
       is 385.37 um tall, and release 2.0's stream pin range scaled to the new edge lies wholly beside it,
       so each of the 29 east nets would run about 225 um north through a strip without rows or across the
       macro on Metal5, and the ``clk_fec`` root could not stand near its pins.
     - medium
     - The floorplan finds the output band between the ``out_ram`` and ``pilot_ram1`` halos by query
       and scales release 2.0's stream pins into it, in their order.
     - floorplan check (output band, pin order); sign-off port budgets at both corners
   * - E1
     - The die limit holds only up to 601,690 um2 of synthesized cells. A frozen area of 602,000 um2 gives
       a die of 2,484,581 um2, over the limit of 2,480,000 um2.
     - medium
     - The outline takes the frozen cell area of the derivative's synthesis, and the specification states
       the ceiling, above which cells must come down.
     - sign-off goal ``die_area_um2``; floorplan check (outline and utilization)
   * - E2
     - The ``out_ram`` read budget of 1.62 ns takes the smallest table point of the access time. At the
       clock tree's slews it is about 1.50 ns.
     - low
     - The specification gives the budget at the tree's slews and the run record the signed-off slack.
     - sign-off setup; run record Release 4.0 sign-off (``out_ram`` read)
   * - E3
     - Write hold into ``out_ram`` was worked only at the fast corner. The slow-corner hold times are
       about 2.6 times the fast ones while cell delays grow 2.2 to 2.3 times, so a path padded to the
       fast requirement alone fails by about 0.14 ns at the slow corner.
     - low
     - Hold is repaired and signed off at both corners with the flow's 0.1 ns margin.
     - sign-off hold at both corners; run record Release 4.0 sign-off
   * - E4
     - A normal QPSK frame without pilots after a 16-slot tail, at the full rate, peaks at 1,459 symbols,
       not 1,458, because the reader runs exactly at the input rate through the frame.
     - low
     - The specification gives 1,459 for that case, within the worst case of 1,460.
     - unit test of ``pilot_phase`` at the new depth; bench run ``pilot_fill``
   * - E5
     - The statement that the write side writes only while fewer than 1,023 words lie ahead is false for
       the abort marker, written with exactly 1,023 words ahead.
     - low
     - The specification states the marker's exception. The marker takes the word behind the synchronized
       read pointer, read at least five ``clk_core`` edges earlier.
     - bench check of the marker when the output FIFO fills (``make derivative-bench-faults``)
   * - E6
     - The capture register at ``out_ram`` is given as 26 bits in one place and 25 in another.
     - low
     - 26 bits in the RTL, 25 after synthesis, since the framer never uses bit 17.
     - unit size table of the derivative
   * - E7
     - The power estimate says the macros' pin energy is kept, but its figures halve it.
     - low
     - The pin part is halved with the number of macros, since the macros share their address and data
       nets.
     - sign-off ``power``; run record Release 4.0 sign-off
   * - E8
     - Only the centre clock tap is given. The H of taps would put the east half tap inside
       ``pilot_ram1``, the southeast quadrant tap inside ``out_ram`` and the southwest one inside
       ``header_ram``.
     - low
     - The specification gives where each tap stands after legalization and which quadrant serves
       ``carrier_loop``.
     - clock check (insertion, skew with the SRAM clock pins)
   * - E9
     - The departures from the requirements are not stated: four SRAMs instead of seven, and a pilot buffer
       of 2,048 symbols instead of two pilot periods.
     - low
     - The specification states them. The worst fill, not two periods, sets the derivative's depth.
     - README targets; this table
   * - N1
     - The derotator lies downstream of ``pilot_phase``, so a carrier offset turns the symbols within a
       header, and the part of the signal that the turn spreads out reads as noise. At 0.002 of the
       symbol rate, the header decoder's limit, one sum over the 90 symbols keeps 0.898 of the signal
       power, and a 15 dB link reads 8.2 dB. At the frame synchronizer test's offset of 0.0004 the error
       is -0.57 dB.
     - high
     - The header is taken in ten sub-blocks of 9 symbols with the same unbiasing. In the review's
       simulation the bias at 0.002 and 15 dB falls to -0.17 dB, and the spread at 0 dB grows from
       0.145 to 0.154 dB. The accuracy target names the offset range.
     - ``make snr-accuracy`` at offsets 0 and 0.002; the three ``test=modcod`` runs, whose lists on
       ``lock_qpsk``, ``lock_32apsk`` and ``lock_alternate`` (offset 0.002) hold SNR_SIGNAL and SNR_NOISE
       to the model bit for bit; unit test case ``random_headers`` (offset 0.002); faulty copy ``one_sum``
       (``make snr-bench-faults``, ``make snr-unit-faults``)
   * - N2
     - Every symbol of a pilot block has the same reference, so intersymbol interference adds coherently
       and reads as signal. On the mild channel at 15 dB with the taps frozen at reset, pilot blocks
       read 13.9 to 15.9 dB against a true 14.07 dB, and with the taps spread at 0 dB on 32APSK they read
       5.0, 8.9 and 11.8 dB for channels of 0, 5 and 10 dB. Headers read 14.06 dB.
     - high
     - Only header symbols are counted, with their scrambled pi/2-BPSK reference. Pilot sums are at
       most a diagnostic. The reset window of 64 headers lasts 4.7 to 47 ms.
     - ``make snr-accuracy`` with and without pilots on the echo channel; faulty copy
       ``pilots_counted``, caught by ``test=normal`` (``make snr-bench-faults``) and by unit test case
       ``frames_with_pilots`` (``make snr-unit-faults``)
   * - N3
     - The equalizer's gradient noise is part of the noise at every Es/N0, so the estimate misses the
       channel's Es/N0 by about 0.74 dB at 0 dB with MU 6 (0.37 dB with MU 7, 0.03 dB with the taps
       frozen) before any spread. A target against the channel cannot be met.
     - medium
     - The target is the Es/N0 of the equalized symbols, as the model measures it from the data symbols.
       The equalizer's loss is measured by MU and modulation and given apart.
     - ``make snr-accuracy``: the equalizer's loss by MU and modulation, and the accuracy tables
       against the equalized symbols
   * - N4
     - Software reads SIGNAL and NOISE in two transactions, and nothing ties them together. With 64
       headers of short 32APSK frames (1.6 ms windows), an interrupt of 50 to 100 us between the reads
       tears 3 to 6% of the pairs, a retune gives 2.9 dB from a 15 dB signal over a 0 dB noise, and a
       clear between the reads divides by zero. Two window sums of about 40 bits and a count do not fit
       two 32-bit registers.
     - medium
     - Both registers hold per-symbol means in 24 bits with the window sequence count SEQ in their top
       byte, and software reads again when the two counts differ. The interface gives the values after
       a reset and a clear and with no noise.
     - ``test=normal``, step ``snr_levels``: SNR_SIGNAL read before and SNR_NOISE after a window's end
       must differ in SEQ, and every pair that the poller reads while a list runs is checked by SEQ;
       faulty copy ``no_seq`` caught by ``test=normal`` (``make snr-bench-faults``), ``seq_missing`` by
       the unit register bench (``make snr-unit-faults``)
   * - N5
     - The estimator's gate closes about 31 cycles after a block's last symbol, while two radix-2 16-bit
       squares take 32 cycles and the sums are zeroed in the cycle after launch, so a serial product
       stops part way until the next anchor. A new gate hung from a ``clk_core`` leaf (1.64 to 1.79 ns)
       clocks its flops at about 2.3 to 2.4 ns, 0.67 to 0.75 ns after the earliest sink, past the 0.6 ns
       skew limit and the 0.052 ns hold margin.
     - medium
     - The products keep the estimator's gate open through a busy flag of their own in its enable,
       beside its reset term (Q1). Every new gate hangs from a tier buffer with room, as release 2.0's
       gates do, and is levelled.
     - ``make snr-checks`` (gate reset check, 55 of 55 gates, and clock check) and the sign-off's
       ``clocks`` check on release 2.2; unit test case ``gaps`` with its assertion that no sub-block
       product runs behind a closed gate, which fails on faulty copy ``gate_without_busy`` (``make
       snr-unit-faults``). The testbench does not catch the busy flag inverted in the gate's enable
       (mutant 27 of the sign-off's draw, listed)
   * - Q1
     - The specification let the sub-block products finish within the estimator gate's open time instead
       of holding the gate open. An abort in the cycles after a header's symbol 89 clears the estimator
       and closes its gate, so the last sub-block's products stop part way, and the header is added to a
       later window, after a clear to the new one.
     - high
     - The products keep the gate open through their own busy flag, which ignores aborts. The
       specification states it and the latency of L = 4 ``clk_core`` cycles from symbol 89 to the window.
     - Unit test case ``aborts`` (aborts 2 and 4 cycles after symbol 89, header counted as the model
       counts it). ``test=overflow`` sets QUIESCE just after a window's first header, writes a clear and
       WINDOW 0 during it and checks by SEQ that the old header stays out of the new window, but its
       abort reaches the core after the products are done. ``test=overflow`` then ends with six trials
       that write QUIESCE 1 to 6 ``clk_core`` cycles after the input line that brings a header's symbol 89
       to ``pilot_phase``, each followed by a pause, a read, a clear and a new header that must fill exactly
       one window; ``make snr-header-end-probe`` shows the abort 2 to 3 cycles after symbol 89 in four of
       them, with the gate held open by the products alone, and a copy with the busy flag inverted in the
       gate's enable fails (``gate_busy_inverted`` in ``make snr-bench-faults``)
   * - Q2
     - The window gate's enable and the length of the header's done pulse were not given. A gate without
       the publication term never writes the snapshot, and a done pulse of two cycles adds a header
       twice.
     - medium
     - The specification gives the enable (done pulse, publication, clear, core reset and crossing copy)
       and the done pulse of one cycle.
     - Unit test cases ``window_ends``, ``clear`` and ``clear_collision`` (every header's sums and every
       change of SEQ, SIGNAL and NOISE against the model, so a done pulse of two cycles or a lost
       publication fails); ``test=stalls`` (a clear with no header reads 0x0100_0000); gate reset check
       of ``make snr-checks`` (55 of 55). A clear during a clock stop is not run
   * - Q3
     - A complete header meant both the taking of symbol 89 and the addition of its sums to the window,
       four cycles later, so a clear or a WINDOW sample between the two had no defined outcome, and the
       model, which has no cycles, could not place it.
     - medium
     - The specification defines the header's arrival at the window, L = 4 ``clk_core`` cycles after
       symbol 89 is at ``s1``, and places clears and the WINDOW sample against it. A clear wins over an
       arrival or a publication in its cycle. The model takes clears and WINDOW writes between headers,
       and the testbench checks by SEQ against the model's windows and accepts only the outcomes that
       the rule allows.
     - Unit test case ``clear_collision``: a clear in the cycle of a header's arrival, in the cycle of a
       publication and one cycle after, against the model. Not run at top level, where every clear is
       written with the input halted, and a WINDOW write in the cycle of an arrival is not run
   * - Q4
     - A clear written while ``rst_core_n`` is held waits in its handshake and is carried out after the
       reset, so both registers read 0x0100_0000, not the 0x0000_0000 that the interface gave.
     - medium
     - The interface's table of states and its ``rst_core_n`` row give 0x0100_0000 for that case.
     - ``test=resets``: one clear written while ``rst_core_n`` is held, both registers then read
       0x0100_0000
   * - Q5
     - ``rst_core_n`` while ``clk_core`` is stopped empties the window but leaves SIGNAL, NOISE and SEQ
       as they were until ``clk_core`` runs, because their crossing reset copy needs clock edges. The
       interface's section on the estimate and the integration notes said that they read 0.
     - medium
     - The specification, the interface and the integration notes state it, as for LOCK_METRIC.
     - Not covered. No run of release 2.2's testbench reads SNR_SIGNAL or SNR_NOISE around a
       ``rst_core_n`` made while ``clk_core`` is stopped, and the unit bench keeps its clock running
       through every reset
   * - Q6
     - The specification gave the clear's acknowledge the core reset, while its ECO table and the RTL
       give it the core's crossing copy.
     - medium
     - The text gives the crossing copy, as for the acknowledge of LOCK_LOST's clear.
     - The clock stage's list of new flops (``make snr-scan``) puts the acknowledge on
       ``u_core_crossing_reset``'s tree; reset tree check of ``make snr-checks`` and the sign-off's
       ``crossings`` check pass. No faulty copy with the core reset on the acknowledge was run
   * - Q7
     - The interface said that every clear written while an earlier one is held is carried out, so that
       SEQ rises once for each. The request has one re-arm flag, so any number of such writes gives one
       more clear.
     - low
     - The interface gives one more clear, SEQ two higher with the first.
     - ``test=resets``: three clear writes while ``rst_core_n`` holds the handshake give SEQ 2 in both
       registers (0x0200_0000), one write SEQ 1
   * - Q8
     - The specification said that ``rst_cfg_n`` loses a clear still in its handshake, and the interface
       that the clear may or may not have taken effect. With ``clk_core`` running, the core carries the
       clear out before the crossing copy of ``rst_cfg_n`` can drop the request.
     - low
     - The specification, the interface and the integration notes say that the clear is lost only while
       ``clk_core`` is stopped or the core is in reset.
     - Unit register bench (``make snr-unit-tests``): a request that the core does not acknowledge is
       lost in ``rst_cfg_n``, the case of a stopped ``clk_core``. With ``clk_core`` running, not covered:
       the ``rst_cfg_n`` step of ``test=resets`` comes with no clear in flight
   * - Q9
     - NOISE reads 0 whenever the window's mean N\ :sub:`h` is below 32, the shift of the mean, not only
       with no noise at all.
     - low
     - The specification and the interface say that NOISE 0 means a mean noise below 1/45 of a unit, an
       Es/N0 above 52.7 dB at the nominal radius of 64.
     - Unit test case ``noise_free``: NOISE reads 0 at four amplitudes with N\ :sub:`h` = 0. A window
       whose mean N\ :sub:`h` lies from 1 to 31 is not run, and no top-level run reaches NOISE 0
   * - Q10
     - The power estimate scaled release 1.2's 1.1 mW for 15 read-data bits to about 2 mW at most for 32
       bits, while the same scaling gives 1.1 x 32 / 15 = 2.35 mW before the sub-block logic.
     - low
     - The specification gives 2.35 mW and more as a rough estimate, about 37.6 mW against the limit of
       40.5 mW, and the sign-off's figure replaces it.
     - sign-off ``power``; run record Release 2.2 sign-off
   * - Q11
     - The 0.5 dB criterion named no statistic. Single windows of 64 headers spread at 0 dB, so a test of
       every window and a test of the mean can give different verdicts.
     - low
     - The criterion applies to the mean error over N windows at each point. The accuracy run states N
       and gives the standard deviation, the worst window, the level of the symbols and the clipping at
       0 dB.
     - ``make snr-accuracy``: one window of 64 headers a point, and six at 0 dB with their mean,
       deviation, symbol level and clipping. Points from 2.5 to 15 dB have N = 1, so they give no
       deviation or worst window
   * - Q12
     - The window's steps read as a sequence, which left open whether the compare sees the WINDOW taken
       in the same cycle and what the count must hold at WINDOW 15.
     - low
     - The steps share one ``clk_core`` cycle. WINDOW is taken and compared in the same cycle, count + 1
       is compared with 2\ :sup:`w`, and the count has 16 bits.
     - Unit test case ``window_ends`` (WINDOW 0, 1, 2, 3 and 6, and a change within a window);
       ``test=normal``, step ``snr_levels`` (WINDOW 0 to 1 while running, 1 to 0 within a window). WINDOW
       15 and a write in the cycle of a window's first header are not run
   * - Q13
     - An abort and a header symbol in the same ``s1`` cycle had no order, so the symbol could open or
       extend a header that the abort drops.
     - low
     - The abort wins, and the symbol is not taken, even with the first flag.
     - Not covered. The unit bench drives an abort and a header symbol in different cycles, and the
       testbench cannot place an abort on a given ``s1`` cycle
   * - Q14
     - Only the snapshot was named among the paths across the die. Clear request 7 from ``csr`` in the
       southwest into the window gate's enable and WINDOW into the window's size register also cross
       about 2 mm in one ``clk_core`` period, the clear's path with less than the period because the
       gate stands ahead of its sinks.
     - low
     - The specification names the three paths, and its timing figure gives each.
     - sign-off setup at the slow corner; run record Release 2.2 sign-off
   * - Q15
     - The specification said that intersymbol interference adds up in random directions over a header
       and reads as noise. At a fixed MODCOD every header carries the same symbols, so the interference
       does not average out over a window, and part of it reads as signal or as extra noise.
     - low
     - The claim is softened, and the accuracy run takes one point with a fixed MODCOD on the echo
       channel.
     - ``make snr-accuracy``: every point uses one MODCOD on the echo channel, so the fixed interference
       is part of each point's error. No point with mixed MODCODs was run, so its size is not given apart
   * - F1
     - The interface did not say how much input must follow the closing header. The frame with pilots
       before a closing dummy frame leaves whole without more input only once 226 symbols have followed
       the dummy header (224 in the header delay line and the two fill symbols); an input restart before
       then erases its last 360 words.
     - medium
     - The interface's section Input states that the frame leaves whole without more input once 226
       symbols have followed the dummy header, and that an input abort before its last word has been
       written to the output FIFO completes it with erasures.
     - ``test=dummy_end`` feeds the whole dummy frame; the model case of the review at 0, 224, 225 and
       226 symbols is not a committed test
   * - F2
     - Releases with and without the fill read the same ID (0x564D_4434 for releases 2.2 and 2.3,
       0x564D_4433 for releases 2.1, 3.1, 3.2, 4.0 and 4.1), and several sentences still said that the
       grade, the derivative and the estimate's release keep release 2.1's stream bit for bit.
     - medium
     - The sentences now compare against the release with the same frame synchronizer. The IDs are
       kept, since the change adds no register, and the interface's ID row says that the ID does not
       tell the fill.
     - Not covered by a test; the ID row names the releases
   * - F3
     - The fill is two symbols, the equalizer's lag at ``TAPS`` = 4. At a larger ``TAPS`` the last
       REF - 1 header symbols of a dummy frame still wait.
     - low
     - ``demod`` is built with ``TAPS`` = 4 only. The specification states the limit, and the unit test
       and the model test hold the fill count equal to the lag.
     - Unit test ``dummy_flush`` (fill count against the lag); model test ``test_dummy_flush``
   * - F4
     - After the fill the equalizer's ``idle`` stays 0, because the tap updates of header symbols 88 and
       89 wait for the next symbol. The specification did not say so.
     - low
     - The specification states it. QUIESCE aborts the equalizer first, so nothing at the ports changes.
     - Not covered by a test
   * - F5
     - A closing header that is missed, or that decodes to MODCOD 29 to 31, gives the frame before it no
       end anchor, so its tail waits as before the fill.
     - low
     - The interface says that such a header does not count.
     - Not covered
   * - F6
     - Text made false or incomplete: the abort table lacked the fill count, the cases' closing dummies
       were described as two in every case, the cases' README said the estimate's cases were unchanged,
       and a script named the wrong release. "Every word releases exactly one symbol" was false before
       the fill.
     - low
     - Each sentence is corrected.
     - None needed
   * - F7
     - No RTL test placed an abort around the fill; only the model test did.
     - low
     - The fill's unit test places an input restart, a gap word and a QUIESCE abort at -1 to +3 words
       around the release of header symbol 89 and compares both streams with the model.
     - Unit test ``dummy_flush`` (70 checks a source); faulty copy ``fill_kept`` fails it
