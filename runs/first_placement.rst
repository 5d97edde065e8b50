First placement
===============

This run took the full RTL through synthesis, the floorplan, scan swap,
global placement, chain stitching, repair and detailed placement, and timed
the placed design in both modes. It fixed the outline for this RTL and
showed four faults in the first constraints and scripts, which were mended
before the figures below were taken. You can repeat it with ``make place``,
``make check-floorplan``, ``make equivalence`` and ``make early``.

Result
------

=================================  ==================================
Item                               Figure
=================================  ==================================
Synthesized cells                  45,580 (43,431 without buffers and
                                   ties), 6,154 registers
Synthesized cell area              670,377 um2, with 1,000,167 um2 of
                                   SRAM
Core                               2,174.40 x 1,447.74 um (3:2)
Die                                2,205.12 x 1,477.98 um
Starting utilization               53.1%
Placed instances                   50,566, 57.9% of the core
Scan                               6,052 flops in 8 chains
                                   (clk_core 5 x 978 to 979, clk_cfg
                                   341, clk_adc 423, clk_fec 397)
Equivalence to the RTL             equivalent with ``scan_en`` at 0
Floorplan check                    26 passed, 0 failed
Early sign-off                     lock, sdc, constrained and
                                   exceptions pass
=================================  ==================================

Placed timing is taken at the slow corner with 5% derating both ways, the
specification's uncertainties and wires estimated from placement, with ideal
clocks. Slack is in ns.

=====  ============  =======  =======
Mode   Path group    Setup    Hold
=====  ============  =======  =======
func   clk_core      0.719    -0.567
func   clk_cfg       4.738    0.406
func   clk_adc       4.871    0.272
func   clk_fec       2.238    -0.247
func   asynchronous  2.020    0.930
func   path delay    5.702    none
shift  clk_core      27.651   -0.567
shift  clk_cfg       26.372   0.224
shift  clk_adc       27.037   0.272
shift  clk_fec       26.338   -0.247
shift  asynchronous  22.599   0.353
=====  ============  =======  =======

The worst clk_core setup path runs inside ``carrier_loop``, from ``s0_q`` to
``early_vector``. The worst hold ends are SRAM data pins.

Faults found and mended
-----------------------

The first clk_cfg clock was declared at 16.667 ns. Since two clk_core periods
are 16.666 ns, the clk_core edge at 16.666 ns met a clk_cfg capture edge 1 ps
later, and every clk_core to clk_cfg path had a 1 ps window::

  Endpoint u_csr.read_entry[0][4]$_DFFE_PP0P_/D, slack -1.6157
                 -0.7205   required

clk_cfg is now declared at exactly twice the clk_core period, which stays
within the specification's longest period for it.

The placed netlist kept weak drivers on long nets in the output FIFO's write
side, because only design rules were repaired after placement::

  6    0.178    1.116    0.880    4.761 ^ _41703_/Y (sg13g2_inv_1)
  1    0.148    2.082    2.311    8.191 v _41735_/Y (sg13g2_nand3_1)
                                 -1.002   slack (VIOLATED)

A setup repair now follows the design rule repair, ahead of detailed
placement.

Early sign-off could not read the placed DEF, because the flow used the
kit's technology LEF, whose via rule ``viaTop1Array`` the sign-off views
lack::

  [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop1Array).

The flow and synthesis now read the flow platform's technology and cell
views, as sign-off does, and the kit's SRAM views.

The scan ports had a 9 ns budget in the functional mode, copied from the
AXI4-Lite ports, which no limit of the specification covers and which left
chain 0 short by 1.9 ns. The scan inputs are now held low by case analysis
in that mode. A second fault showed at the same time: timing repair had
sized 25 scan flops to ``sg13g2_sdfrbp_2``, which stitching skipped, so their
scan inputs were left open. Stitching now takes every scan flop size.

===========================================  ========  ========
Figure                                       Before    After
===========================================  ========  ========
Synthesis estimate, worst slack (ns)         -1.616    -1.097
Placed clk_core setup slack (ns)             -1.002    0.722
Early sign-off, sdc items passed             0 of 1    23 of 23
Scan inputs left open after stitching        25        0
===========================================  ========  ========

The synthesis estimates were taken on the RTL before the equalizer was added,
so the figure after the fix differs from the final run's -1.291 ns.

Checks seen to fail
-------------------

The floorplan check failed on a copy of the placed DEF with ``header_ram``
turned to W::

  check floorplan: FAIL macro orientation: turned: u_frame_sync.header_ram.u_macro
  check floorplan: FAIL halos: 2245 cells in halos, such as _27415_

The chain check failed on a copy of the placed DEF in which the scan inputs
of one clk_core flop and one clk_fec flop were swapped::

  check floorplan: FAIL chain 2: clocked by {'clk_core': 117, 'clk_fec': 16}, clk_core expected

The endpoint check at chain stitching failed on the constraints without the
symbol input delays::

  scan stitch: 42 timing setup problems, such as input ports missing set_input_delay: in_i[0]

Open
----

* Hold is negative on clk_core and clk_fec with ideal clocks. The worst ends
  are SRAM data pins (``out_ram1`` and ``header_ram``, which need about
  0.86 ns of hold at the slow corner). Hold is repaired after the clock
  tree and was not attempted here.
* The clock trees, routing, parasitic extraction, the fast corner, IR drop,
  crossings and the scan shift simulation were not run.
* The SRAM signal pins lie off the routing grid (the macro placer aligned 3 of
  372), which the router must reach off track.
* The synthesized cell count is 43,431 without buffers and ties, against the
  estimate of 31,000.
* Nineteen AXI4-Lite input bits (``s_axil_wdata[31:18]``, ``s_axil_wstrb[3]``
  and the two low bits of each address) reach no cell in the netlist.
* The layout picture ``placement.png`` in this folder is made by
  ``make picture`` from the placed DEF.
