Release 1.0
===========

Release 1.0 is the closed design of the run record Closure sign-off: the frozen RTL (commit 62aebc8,
``TAPS`` = 4), the layout that a clean checkout rebuilds from commit d672561 on, and the documents and
hand-off views of that layout. The commits after d672561 change documents, run records and the make
rules that write the document tables, not the RTL, the constraints or the layout scripts, so every later
checkout rebuilds the same routed DEF.

Release run
-----------

The sign-off command's release bars were run once, on the build of the closure sign-off with the
checkout at commit 2cf37ff (``signoff run signoff/demod.toml --release``)::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS demod: 30 passed; not applicable: frozen, rebuilt, levels, faults

No row of ``signoff/pending`` keeps the release open. The one row there is a check of the project's own
(the four-state case at power-up), which the sign-off command does not judge. The release run printed
these notes on what it left out:

* The kit's extra DRC rules, because the release is of a block over 10,000 cells, and the density rules.
* The inside of the SRAM macros, which are the kit's black boxes in DRC and LVS.
* In the check of the final netlist against the RTL, 562 of 19,278 compare points (in ``carrier_loop``)
  rest on 20,000 random cycles rather than on a proof. The equivalence check of the placed netlist
  against the RTL in CI is a full proof, and the final netlist is proved equal to the synthesized one.

Extra DRC rules
---------------

``make signoff-drc-extra`` ran the kit's extra rules on the GDS of the closure sign-off. They passed with
no marker::

  PASS  drc          3 of 3 items passed, 2109 s
          ran 862 KLayout rules

The density rules were not run, because the block has no metal fill.

Views
-----

``make views check-views check-view-timing`` on the same build wrote every view, the view check passed,
and the views timed the routed netlist within 1.5 ps of the sign-off (integration notes, section
Stand-alone constraints).

Tag
---

Release 1.0 was tagged ``v1.0`` in the working repository, and the tag did not travel with it, so the
release is named by its hash, 0f81375de52f5b1ab41e25e4308a359a1636e78d: the commit whose clean checkout,
with ``build/`` empty, gave SIGNOFF PASS
with the figures of the README under ``make signoff``. The project's own checks of that run pass but the
listed four-state case.
