Make targets
============

Every stage of the flow is a make target, and every target pins its thread count, so a rebuild repeats
exactly. A release's stage builds the release before it where it needs it, and writes into its own folder
under ``build/``. The test command ``make ci`` is described in the README. Times are given where a run was
timed.

Build and sign-off
------------------

.. list-table::
   :header-rows: 1
   :widths: 26 44 20 10

   * - Target
     - What it does
     - Builds or reads
     - Time
   * - ``make``
     - Rebuilds release 1.1's every stage to GDS, with its own checks and its pictures
     - ``build/flow/``, ``runs/layout.png``, ``runs/placement.png``
     -
   * - ``make ci``
     - The test command, which CI runs
     - ``build/ci/``
     - 34 minutes from a clean clone of commit 7f18e41 on a busy machine
   * - ``make signoff``
     - Builds releases 1.1 to 2.1, on which release 2.3's ECO rests, with release 2.1's spare list and
       parasitics, then builds releases 3.2, 4.1 and 2.3 and runs the whole sign-off command on each under
       ``signoff/demod_150.toml``, ``signoff/demod_4sram.toml`` and ``signoff/demod_snr.toml``, with every
       own check of those releases: the floorplan, chains, four-state and gate reset checks, release 3.2's
       first placement, classes, overflow runs, abort probe and faulty copies, release 4.1's fill probe,
       SRAM paths and faulty copies, release 2.3's frozen fragment, macros, spare reach, classes, snapshot
       paths, unit tests and faulty copies, the seed runs of every release, and the timing of the crossing
       reset copies' assertion on each layout, with its check tested on bad inputs. It fails if any of them
       fails
     - ``build/signoff/``
     - 85 minutes (5,072 s) on a clean checkout of commit 7f18e41
   * - ``make checks``
     - The own checks of a layout: clocks, resets, reset trees and utilization
     - the layout in ``$(BUILD)``
     -
   * - ``make check-gate-resets``
     - The gate reset check of a netlist: every clock gate open while its flops' reset is asserted
     - ``GATE_NETLIST``
     -
   * - ``make xcheck-netlist``
     - The four-state reset simulation of the netlist
     - the scan netlist, ``doc/interface.rst``
     -
   * - ``make tool-versions``
     - Prints the versions of the tools that the flow runs
     - ``tools/``
     -

Later releases
--------------

.. list-table::
   :header-rows: 1
   :widths: 26 44 20 10

   * - Target
     - What it does
     - Builds or reads
     - Time
   * - ``make eco``
     - Builds the ECO of release 1.2 on release 1.1
     - ``build/eco/``
     -
   * - ``make spare``
     - Builds the spare ECO of release 1.3 on release 1.2
     - ``build/spare/``
     -
   * - ``make lp``
     - Lays release 2.0 out from its gated RTL
     - ``build/lp/``
     -
   * - ``make metal``
     - Makes release 2.1's change on release 2.0's routed block
     - ``build/metal/``
     -
   * - ``make snr-source``
     - Release 2.2's source folder: release 2.1's RTL, model, bench and cases with the patches of
       ``snr/snr.mk``
     - ``build/snr/source/``
     -
   * - ``make snr``
     - Makes release 2.2's functional ECO on release 2.1's routed block, through the GDS, the frozen
       fragment's check and the pictures
     - ``build/snr/``, ``build/metal/``
     - 83 s after synthesis, 8 threads
   * - ``make speed``
     - Lays release 3.0 out at the 150 MHz grade
     - ``build/speed/``
     -
   * - ``make speed-first``
     - Times release 2.1's RTL at the grade
     - ``build/speed/``
     -
   * - ``make derivative``
     - Lays release 4.0 out in its own outline
     - ``build/derivative/``
     -
   * - ``make spare-checks``, ``make lp-checks``, ``make metal-checks``
     - The own checks of releases 1.3, 2.0 and 2.1, with their spare lists
     - ``build/spare/``, ``build/lp/``, ``build/metal/``
     -

Power and size
--------------

.. list-table::
   :header-rows: 1
   :widths: 26 44 20 10

   * - Target
     - What it does
     - Builds or reads
     - Time
   * - ``make power-tables``, ``make power-tables-lp``
     - Write the specification's power tables from the sign-off power runs of releases 1.3 and 2.0
     - ``doc/power_*.inc``
     -
   * - ``make unit-size-lp``
     - The size of the units that the power patch changes
     - ``build/docs/``
     -
   * - ``make unit-size-derivative``
     - The size of release 4.0 by changed unit
     - ``build/docs/``
     -
   * - ``make snr-unit-size``
     - The size of the units that release 2.2's patch changes, and of the flat block, against release 2.1
     - ``doc/unit_size_snr.inc``
     -

Hand-off views
--------------

Each target writes and checks the views of its release: GDS, LEF, Liberty per corner, netlist, SPEF per
corner and constraints per mode.

.. list-table::
   :header-rows: 1
   :widths: 26 44 20 10

   * - Target
     - What it does
     - Builds or reads
     - Time
   * - ``make views``
     - Release 1.1's views
     - ``build/views/``
     -
   * - ``make views-eco``, ``make views-spare``, ``make views-lp``, ``make views-metal``
     - The views of releases 1.2, 1.3, 2.0 and 2.1
     - ``build/views_eco/``, ``build/views_spare/``, ``build/views_lp/``, ``build/views_metal/``
     -
   * - ``make views-speed``
     - The views of releases 3.0 and 3.1
     - ``build/views_150/``
     -
   * - ``make views-derivative``
     - The views of release 4.0
     - ``build/views_4sram/``
     -
   * - ``make views-snr``
     - The views of release 2.2, timed against its sign-off
     - ``build/views_snr/``
     -

Extra DRC rules
---------------

.. list-table::
   :header-rows: 1
   :widths: 26 44 20 10

   * - Target
     - What it does
     - Builds or reads
     - Time
   * - ``make spare-drc-extra``
     - The kit's extra DRC rules on release 1.3's GDS
     - ``build/spare/drc_extra/``
     - about 50 minutes
   * - ``make signoff-drc-extra-lp``, ``make signoff-drc-extra-metal``
     - The kit's extra DRC rules on the GDS of releases 2.0 and 2.1
     - ``build/signoff/``
     - about 40 minutes each
   * - ``make signoff-drc-extra-speed``
     - The kit's extra DRC rules on release 3.0's GDS
     - ``build/signoff/demod_150_drc_extra/``
     - about 40 minutes
   * - ``make signoff-drc-extra-derivative``
     - The kit's extra DRC rules on release 4.0's GDS
     - ``build/signoff/demod_4sram_drc_extra/``
     - 41 minutes
   * - ``make signoff-drc-extra-snr``
     - The kit's extra DRC rules on release 2.2's GDS
     - ``build/signoff/demod_snr_drc_extra/``
     - 45 minutes

Release 2.1
-----------

.. list-table::
   :header-rows: 1
   :widths: 26 44 20 10

   * - Target
     - What it does
     - Builds or reads
     - Time
   * - ``make metal-mutants-new``
     - Runs release 2.1's hand-made mutants of its new logic against the bench
     - ``build/metal/``
     -
   * - ``make metal-mutants-changed``
     - The sign-off command's mutant draw in the modules that release 2.1's patch touches
     - ``build/metal/mutants_changed/``
     -
   * - ``make metal-equivalence``
     - The equivalence checker on release 2.1's routed netlist
     - ``build/metal/``
     -
   * - ``make lp-mutants-changed``
     - The mutant draw in the modules that the power patch changes
     - ``build/lp/mutants_changed/``
     -

Release 3.0 and 3.1
-------------------

.. list-table::
   :header-rows: 1
   :widths: 26 44 20 10

   * - Target
     - What it does
     - Builds or reads
     - Time
   * - ``make speed-checks``
     - The own checks of the grade's layout
     - ``build/speed/``
     -
   * - ``make speed-seeds``
     - The ``overflow`` run over seeds 1 to 4 and the ``resets`` and ``reset_sweep`` runs over seeds 1 to
       16, at both periods, on the RTL and the final netlist with the benches of the sign-off
     - ``build/speed/seeds/``
     -
   * - ``make speed-seeds-rtl``
     - The same runs on the RTL alone, with a bench built by the sign-off command's bench check
     - ``build/speed/seeds/rtl/``
     - 146 s, 4 jobs
   * - ``make speed-overflow-faults``
     - The ``overflow`` run on three faulty copies
     - ``build/speed/``
     -
   * - ``make speed-overflow-full-rate``
     - The locked full-rate ``overflow`` run and the comparison at 8.333 ns
     - ``build/speed/``
     -
   * - ``make speed-reset-assert``
     - The timing of the crossing reset copies' assertion through the registers they clear, in both
       modes at both corners, with the sign-off's parasitics
     - ``build/speed/reset_assert/``
     - 7 s
   * - ``make speed-abort-probe``
     - The abort sweep with the probe inside ``pilot_phase``
     - ``build/speed/abort_probe/``
     -
   * - ``make speed-mutants-changed``
     - The mutant draw in ``pilot_phase``
     - ``build/speed/mutants_changed/``
     -
   * - ``make speed-rtl-equivalence``
     - The equivalence of the grade's RTL with release 2.1's
     - ``build/speed/``
     -
   * - ``make speed-pilot-equivalence``
     - The equivalence of the grade's ``pilot_phase`` with release 2.1's followed by one register stage
     - ``build/speed/pilot_equivalence/``
     -

Release 4.0
-----------

.. list-table::
   :header-rows: 1
   :widths: 26 44 20 10

   * - Target
     - What it does
     - Builds or reads
     - Time
   * - ``make derivative-checks``
     - The own checks of the derivative's layout
     - ``build/derivative/``
     -
   * - ``make derivative-bench-faults``
     - The new bench steps on their three faulty copies: a 1,024-symbol pilot buffer, a marker-less
       output FIFO and a FIFO that counts itself full for a cycle after a write-side flush
     - ``build/derivative/bench/faults/``
     -
   * - ``make derivative-seeds``
     - The ``resets`` and ``reset_sweep`` runs over seeds 1 to 16 at 8.333 ns on the RTL and the final
       netlist, with the benches of the sign-off
     - ``build/derivative/seeds/``
     -
   * - ``make derivative-seeds-rtl``
     - The same runs on the RTL alone, with a bench built by the sign-off command's bench check
     - ``build/derivative/seeds/rtl/``
     - 113 s, 4 jobs
   * - ``make derivative-fill-probe``
     - The pilot fill step with the probe inside ``pilot_phase``
     - ``build/derivative/bench/fill_probe/``
     -
   * - ``make derivative-flush-probe``
     - The flush sweep of ``reset_sweep`` with a probe in the output FIFO that prints where each frame's
       first symbol falls against the end of the write-side flush
     - ``build/derivative/bench/flush_probe/``
     -
   * - ``make derivative-unit-tests``, ``make derivative-unit-faults``
     - The unit tests at the new depth, and the same on faulty copies
     - ``build/derivative/unit/``
     -
   * - ``make derivative-classes``, ``make derivative-routed-classes``
     - The setup endpoints by class of the placement and of the routed layout
     - ``build/derivative/``
     -
   * - ``make derivative-sram-paths``
     - The worst paths at every SRAM pin at both corners
     - ``build/derivative/``
     -
   * - ``make derivative-reset-assert``
     - The timing of the crossing reset copies' assertion, as ``make speed-reset-assert`` does
     - ``build/derivative/reset_assert/``
     - 8 s
   * - ``make derivative-mutants-changed``
     - The mutant draw in the changed modules
     - ``build/derivative/mutants_changed/``
     -
   * - ``make derivative-rtl-equivalence``
     - The equivalence of release 4.0's RTL with release 2.1's
     - ``build/derivative/rtl_equivalence/``
     - 1,455 s of the 1,800 s budget, no answer

Release 2.2
-----------

The ECO's steps run in this order, and ``make snr`` runs them all. Each step reads the database of the
step before it in ``build/snr/`` and keeps its log there.

.. list-table::
   :header-rows: 1
   :widths: 26 44 20 10

   * - Target
     - What it does
     - Builds or reads
     - Time
   * - ``make snr-synth``
     - Synthesizes release 2.2's RTL with the release's script
     - ``build/snr/synth/``
     -
   * - ``make snr-compare``
     - Compares the new netlist with release 2.1's synthesized netlist cone by cone, and names the
       changed and new registers and their cones as release 2.1's database holds them
     - ``build/snr/cones.json``
     -
   * - ``make snr-patch``, ``make snr-place``, ``make snr-scan``
     - Copies the cones into release 2.1's routed database and sweeps the replaced logic, places the new
       cells, and adds the new gate with its tree, the clock, reset and scan enable leaves and the chain
       places
     - ``build/snr/eco_*.odb``
     -
   * - ``make snr-route``, ``make snr-fix``, ``make snr-final``, ``make snr-gds``
     - Routes the changed nets again with repair, fixes what is left in both modes, and writes the final
       views and the GDS
     - ``build/snr/9_final.*``, ``build/snr/final.gds``
     -
   * - ``make snr-pictures``
     - Draws each saved step with the new cells marked, and the routed layout for the run record
     - ``build/snr/pictures/``
     -
   * - ``make snr-frozen``, ``make snr-check-frozen``
     - Writes the sign-off's frozen fragment from the ECO's own lists, or checks the committed one against
       them
     - ``signoff/demod_snr_frozen.toml``
     -
   * - ``make snr-checks``
     - The own checks of release 2.2's layout, with release 2.1's spares
     - ``build/snr/``
     -
   * - ``make snr-macros``
     - Checks that every SRAM keeps its master, place and orientation
     - ``build/snr/9_final.def``
     -
   * - ``make snr-spare-measure``
     - Reports the spare reach after the ECO, held to no distance
     - ``build/snr/9_final.def``
     -
   * - ``make snr-routed-classes``
     - The setup endpoints by class at the slow corner, against release 2.1's, with each sign-off's
       parasitics
     - ``build/snr/routed/``
     -
   * - ``make snr-snapshot-paths``
     - The snapshot paths into ``clk_cfg``, the clear's paths and the new logic at both corners, with the
       sign-off's parasitics
     - ``build/snr/snapshot_paths.log``
     -
   * - ``make snr-reset-assert``
     - The timing of the crossing reset copies' assertion, as ``make speed-reset-assert`` does, and a
       timed path required from each of the estimate's registers that a copy clears
     - ``build/snr/reset_assert/``
     - 8 s
   * - ``make test-reset-assert``
     - The reset assertion check on release 2.2's layout with a missing SPEF, with squeezed clocks and
       with a copy read by a clock it never reaches; each must fail
     - ``build/reset_assert/test/``
     - 8 s
   * - ``make snr-unit-tests``, ``make snr-unit-faults``
     - The unit tests of the estimate against the model, and the same on seven faulty copies
     - ``build/snr/unit/``
     -
   * - ``make snr-rtl-equivalence``
     - The equivalence of release 2.2's RTL with release 2.1's from the four resets, the new registers'
       addresses filtered out
     - ``build/snr/rtl_equivalence/``
     - 1,359 s of the 1,800 s budget, no answer
   * - ``make snr-bench``
     - The twelve runs of the sign-off's bench on release 2.2's RTL
     - ``build/snr/bench/signoff/``
     - runs 59 s in all
   * - ``make snr-seeds``
     - The ``resets`` and ``reset_sweep`` runs over seeds 1 to 16 at 8.333 ns on release 2.2's RTL and
       final netlist, with the benches of the sign-off
     - ``build/snr/seeds/``
     -
   * - ``make snr-seeds-rtl``
     - The same runs on the RTL alone, with a bench built by the sign-off command's bench check
     - ``build/snr/seeds/rtl/``
     - 125 s, 4 jobs
   * - ``make snr-cases``
     - Writes the cases and lists of the estimate's bench steps with release 2.2's model
     - ``tests/cases/snr_*``
     -
   * - ``make dummy-end-case``
     - Writes the case of the dummy end step with release 2.3's model
     - ``tests/cases/dummy_end``
     -
   * - ``make dummy-flush-cases``
     - Writes the expected outputs and lock windows of ``modcod_mix``, ``scramble_code`` and ``workload``
       with release 2.3's model, and fails if their inputs come out different
     - ``tests/cases/``
     - 20 s
   * - ``make dummy-flush-unit-tests``
     - The unit tests of ``frame_sync``, ``equalizer`` and the pair with the fill, on the sources of
       releases 2.3, 3.2 and 4.1
     - ``build/dummy_flush/unit/``
     - 2 minutes
   * - ``make dummy-flush-mutants-changed``
     - The sign-off's mutant check with release 2.3's bench, with mutants only in the modules that the
       fill changes (run by hand)
     - ``build/dummy_flush/mutants_changed/``
     - 12 minutes on 4 cores
   * - ``make dummy-flush-unit-faults``
     - The pair's unit test on three faulty copies (fill sent on, no fill, fill kept over a clear), each of
       which must fail with its line
     - ``build/dummy_flush/faults/``
     -
   * - ``make snr-bench-faults``
     - The runs that the estimate's steps are in, on the release and on six faulty copies
     - ``build/snr/bench/faults/``
     -
   * - ``make snr-mutants-changed``
     - The mutant draw in the modules that release 2.2's patch changes
     - ``build/snr/mutants_changed/``
     - 447 s, 4 jobs
   * - ``make snr-accuracy``
     - The estimate against the equalized symbols' Es/N0 and the equalizer's loss, from the model, with
       the worker count and seed pinned
     - ``doc/snr_accuracy.inc``, ``doc/snr_equalizer_loss.inc``
     - 26.7 minutes, 4 processes
   * - ``make ci-snr``
     - CI's stage of release 2.2: the patched copy, the model's tests of the estimate, the sign-off
       command's lock, design and bench checks and the unit tests of the estimate
     - ``build/ci/signoff_snr/``
     -
