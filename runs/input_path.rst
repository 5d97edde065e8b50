Input path
==========

This run moved the input logic of the frozen RTL (commit 62aebc8, ``TAPS`` = 4) to its pins. In the layout of
the sign-off at RTL freeze the registers of ``in_fifo`` sat about 500 um south of the symbol input pins, below
``header_ram``, so every symbol ran down the west edge and back up to the header buffer's north face. The
outline, the RTL and the constraints are unchanged. The layout was built with ``make BUILD=build/fp place gds``
and timed with ``signoff run signoff/demod.toml --only slack,electrical,clocks,placement,routing,antenna``.

Cause
-----

No net of the netlist pulls ``in_fifo`` south. Global placement on wire length alone, and timing-driven placement
with its repair passes turned off (``-keep_resize_below_overflow 0``), both put the FIFO beside its pins, at a
median y of 1,016 to 1,026 um. Only the flow's timing-driven placement with repair put it at y 347. Cutting any
one of the suspected connections from a copy of the scanned netlist, the 85 cells of the dropped-symbol counter,
the 11 cells of the ``clk_adc`` watchdog, the 3 cells of the ``clk_adc`` reset synchronizer or the 13 cells of
the flush handshakes, moved ``in_fifo`` back to its pins (y 993 to 1,029), and each time ``frame_sync`` went south
instead (y 328 to 346). A second placement seed did the same. The layout was therefore balanced between two
nearly equal outcomes, and the repair passes, which build buffer trees of up to 22 levels on ``scan_en`` and 15
on the tie-high net while the cells are still being spread, tipped it.

Both outcomes come from the floorplan. With ``header_ram`` at 40% of the core height, its halo and that of
``pilot_ram2`` closed the west side above it into a pocket of 640 x 670 um, whose 257,000 um2 at the placement
density of 0.6 could not hold the input FIFO, ``frame_sync`` and the equalizer (about 41,500, 165,000 and 147,000 um2 of
cells). One of the first two had to go below the header buffer.

Note that the frozen placement table counted 240 tie cells that the repair step names after the ``header_ram``
wrapper and places in the row at its pins. They moved the ``frame_sync`` median to y 752. Its registers alone
lie at y 472, south of the header buffer too.

Fix
---

The floorplan script places ``header_ram`` at a fifth of the core height (y 294.84). The west side above it is
now 948 um tall and opens past the header's east end onto the centre. A placement region ``input_logic``, 215 um
wide and 400 um tall, stands on the west edge from the header halo up (471.81 to 871.81 um), and the ``clk_adc``
and ``in_*`` pins take the same stretch of the edge. The global placement script puts the cells of ``in_fifo`` and
every register on ``clk_adc`` into the region (469 cells before repair). They fill 37% of it, and no other cell is
placed there.

The move drew the ``pilot_ram`` read flops away from the DOUT pins and cost 0.2 ns on the read paths at
placement. The global placement script now keeps every SRAM read net from being buffered during placement and
puts each read flop back at its pin, outside the halo, before the chains are stitched (198 flops). The
specification already asks for that placement.

The floorplan check holds the new rule: the region starts on the west core edge at the header halo, the input
pins lie beside it, and every ``in_fifo`` cell and every member of the region lies inside it. Its test spoils a
small case four ways (the FIFO cell 500 um south, no region, a pin away from it, the region off the halo), and each
fails as expected. ``scripts/unit_placement.py`` writes the unit placement table below from a DEF. It counts the
registers, clock gates and macros of each unit and leaves out the tie cells.

Result
------

Some report lines::

  floorplan: region input_logic 471.81 to 871.81 um up the west edge, 215 um wide
  global placement: 469 cells in region input_logic
  global placement: 198 SRAM read flops put at their pins
  check floorplan: PASS input region: input_logic (15.4, 471.8) to (230.4, 871.8) holds 431 input FIFO cells and 508 members, beside the input pins
  fail hold/shift/fast_1p32V_m40C: -0.005657 ns (at least 0), u_out_fifo.read_idle$_DFF_PP1_/Q to u_fec_idle_sync.sync_stage1$_DFF_PP0_/D; 1 of 11596 endpoints miss

Unit placement of the routed layouts (``scripts/unit_placement.py``), registers, clock gates and macros:

==================  ===========  ==============  ==============  ==============  ==============
Unit                Named cells  Median, before  Median, after   y span, before  y span, after
==================  ===========  ==============  ==============  ==============  ==============
``in_fifo``         431          108, 348        135, 699        227 to 495      541 to 843
``frame_sync``      1,459        259, 472        292, 639        129 to 1,225    110 to 1,104
``equalizer``       779          514, 1,040      569, 1,115      537 to 1,334    745 to 1,327
``pilot_phase``     1,403        1,027, 423      1,008, 544      125 to 1,081    238 to 1,096
``carrier_loop``    544          1,336, 609      1,296, 401      370 to 1,096    129 to 707
``out_fifo``        471          1,740, 333      1,762, 336      287 to 378      287 to 386
``csr``             239          597, 83         575, 64         26 to 223       23 to 178
==================  ===========  ==============  ==============  ==============  ==============

The symbol input pins moved from 882 to 1,062 um to 479 to 709 um up the west edge, and ``header_ram`` from
y 574.56 to 711.53 to y 294.84 to 431.81. Pins, ``in_fifo``, ``frame_sync`` and the header buffer's north face
now follow one another down the west edge. The correlator history of ``frame_sync`` (267 registers) still lies
south of the header buffer, where it has room.

Slack in ns. "Before" is the sign-off at RTL freeze, "after" this run, and "closure" the closure sign-off
(run record Closure sign-off), which holds this run's floorplan and the two flow changes below. Placement
figures are at the slow corner with ideal clocks and wires estimated from placement, sign-off figures on
extracted parasitics. The closure figures were read from the sign-off's timing of every endpoint, and
its placement was not timed apart.

===========================================================  ========  ===========  ==================
Figure                                                       Before    After        Closure
===========================================================  ========  ===========  ==================
Worst ``in_*`` setup, placement                              4.472     4.605        not timed
Worst ``in_*`` hold, placement                               0.276     0.450        not timed
Worst ``clk_adc`` setup, placement                           4.472     4.268        not timed
Worst ``in_*`` setup, sign-off, func slow                    4.321     4.478        4.433
Worst ``in_*`` hold, sign-off, func fast                     0.131     0.102        0.150
Worst ``clk_adc`` setup, sign-off, func slow                 4.321     3.150        2.702
Removal on ``rst_adc_n``, shift fast                         0.185     0.319        0.320
Recovery on the ``clk_adc`` reset, func slow                 6.042     7.170        7.182
Setup on the ``pilot_ram`` reads, func slow                  0.628     0.643        0.584
Hold into ``header_ram`` write data, func fast               0.024     0.077        0.050
Worst setup, func slow                                       0.628     0.492        0.584
Worst hold, func fast                                        0.024     0.026        0.050
Worst hold, shift fast                                       0.024     -0.006       0.050
Worst removal, shift fast                                    0.185     0.113        0.116
Sign-off items run                                           all pass  slack fails  all but ``record``
===========================================================  ========  ===========  ==================

After the move the worst ``clk_adc`` path is the write flush request into the FIFO's storage enables
(``u_in_fifo.u_write_flush.request`` to ``storage[11][1]``), with 3.15 ns to spare on a 10.417 ns clock. The
worst setup path of the block is now inside ``carrier_loop`` (``s0_q[0]`` to ``early_vector[25]``, 0.492 ns) and
the equalizer (``y_i[0]`` to ``hold_distance[1]``, 0.496 ns). Both met with more than 0.8 ns at placement, so
they lose their margin in the clock tree steps, and the cause was not found in this run. The worst hold at the
fast corner is now on the ``out_ram0`` write data (0.026 ns).

Closure
-------

Two flow changes followed this run, and the closure sign-off rebuilt every stage with them from a clean
checkout of commit d672561.

The shift hold miss came from the ``clk_cfg`` tree, which ends later after routing than the shift hold
repair after the clock trees foresaw. ``flow/route_shift_hold.tcl`` repairs shift hold a second time on
the global routes, with a margin of 0.05 ns, where the wires are known. ``flow/wire_rc.tcl`` scales the
wire capacitance of every estimate in the flow to the sign-off corners, 1.12 at the slow corner and 0.88
at the fast one, with the resistance kept. From the nominal values alone the flow's fast-corner hold read
about 37 ps better than sign-off at an SRAM data pin, so the repairs stopped short.

======================================  ============  ============  ================
Sign-off run                            Setup, slow   Hold, fast    Result
======================================  ============  ============  ================
This run                                0.492         -0.0057       FAIL, shift hold
Second shift hold repair only           0.506         +0.013        slack met      
Both changes (closure sign-off)         0.584         +0.050        all pass but
                                                                    ``record``
======================================  ============  ============  ================

Some lines of the closure sign-off's flow and report::

  route shift hold: before repair 0.065 ns
  route shift hold: after repair 0.097 ns, setup 21.515 ns
  setup/func/slow_1p08V_125C pass 0.58446 ns (at least 0), u_pilot_phase.pilot_ram3.u_macro/B_DOUT[16] to u_pilot_phase.captured[3][16]$_DFF_P_/D
  removal/shift/fast_1p32V_m40C pass 0.11638 ns (at least 0), rst_core_n to u_core_reset.sync_stage1$_DFF_PN0_/RESET_B
  hold/shift/fast_1p32V_m40C pass 0.050036 ns (at least 0), u_frame_sync.take_q[4]$_DFFE_PP_/Q to u_frame_sync.header_ram.u_macro/A_DIN[4]

Against the sign-off at RTL freeze the closure sign-off lost 44 ps of setup (0.628 to 0.584 ns). The worst
path is now the ``pilot_ram3`` read into ``captured[3][16]``. The read clock pin of ``pilot_ram3``
gets its buffer as a copy of the nearest ``clk_core`` leaf, which is now a leaf of the southeast tap 299 um
away (a northeast leaf 180 um away at RTL freeze). The pin takes its edge at 1.927 ns at the slow corner,
0.312 ns after the capture flop on the northeast tap, so the macro's 6.93 ns read leaves 0.584 ns. It is
also the latest ``clk_core`` sink at the fast corner, where the ``clk_core`` skew grew from 0.072 to
0.120 ns.

The worst removal fell from +0.185 ns (``rst_adc_n``) to +0.116 ns, in ``shift`` at the fast corner, from
``rst_core_n`` into the first stage of ``u_core_reset``. The pin moved from x 724.32 to x 780.00 um and the
synchronizer from (812.0, 549.3) to (797.5, 567.1) um, so the distance between them barely changed. The
buffers between them did:

======================================  ============================================  ==============
Layout                                  Cells from the pin to ``sync_stage1``          Removal (ns)
======================================  ============================================  ==============
Sign-off at RTL freeze                  ``buf_1``, five ``buf_2``                     0.270
Second shift hold repair only           ``dlygate4sd3_1``, ``buf_8``, ``buf_2``,      0.408
                                        ``buf_4``
Closure sign-off                        ``buf_8``, ``buf_4``, ``buf_16``              0.116
======================================  ============================================  ==============

The reset arrives 0.173 ns after the pin, while the synchronizer's clock comes 0.072 ns after the port
register that the input delay counts from. Neither shift hold repair added delay to the path. Which step
of the flow chose the stronger buffers was not traced, but the change came with the scaled wire
capacitance, since the layout with the second repair alone still had a delay cell on it.

The worst ``clk_adc`` path is still the write flush request into the input FIFO storage
(``storage[14][2]``), with 2.702 ns to spare in the closure sign-off against 3.150 ns in this run. The
input ports themselves kept their margin (4.433 ns setup, 0.150 ns hold).

Failed and not checked
----------------------

* The sign-off slack item fails in ``shift`` at the fast corner by 5.7 ps, on the crossing from
  ``u_out_fifo.read_idle`` (``clk_fec``) into the first stage of ``u_fec_idle_sync`` (``clk_cfg``). Every clock
  carries the shift clock there, and the ``clk_cfg`` root arrives after the ``clk_fec`` tree. The shift hold
  repair left one delay cell on it against an estimate of 0.150 ns, and the extracted layout read 0.156 ns
  less. The frozen layout had two delay cells there and 0.224 ns of slack. This path is not mended, so the
  layout is not signed off.
* Only the slack, electrical, clocks, placement, routing and antenna items of the sign-off were run. DRC, LVS,
  IR drop, power, the benches and the project's own checks other than the floorplan check were not run.
* The ``rst_core_n`` removal of the closure sign-off, +0.116 ns, is now the second thinnest margin of the
  block after the +0.050 ns hold into ``header_ram`` write data.
* The figures above are from one placement seed. In trial layouts, with the header buffer at 40% and at 20% of
  the core height and before the read-flop step was added, the region held the FIFO at its pins over three
  seeds. Only the first seed of the final scripts was placed and routed.
