Release 1.1 layout runs
=======================

Release 1.1 lays out the RTL frozen at 0e12984, which takes the engine's
complex products to three real multipliers and gives the scalar registers
and the lanes' gain words their own clock gates (run record *Engine area
and power recovery*). The outline follows from synthesis by the
specification's rule: 83,408 cells of 12,176.9 um2 and the macros at 54%
and 1.4:1 give a core of 192.456 x 137.430 um and a die of 196.776 x
140.554 um. The floorplan scripts find every object by query, so the
memories, pins and grid follow the smaller outline with the same topology
and the same pin order on the same edges. All twelve bump sites stay whole,
and the bump map is unchanged.

Run 9a: first route
-------------------

The flow of 622d8f5 (the memory hold margin of R-7 in both modes'
constraints) took the frozen RTL to GDS in 4.5 minutes. Sign-off's timing,
clocks and electrical checks and its power and IR checks ran on the routed
layout, each in an output folder of its own.

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  power        5 of 5 items passed
   PASS  ir           2 of 2 items passed
   figures: power_mw=40.166

- Setup at SS +42.2 ps (``g_lane[1].u_lane.re_term3[31]``), hold at FF
  +4.0 ps on a gain word's scan input.
- The memory inputs hold at FF with at least +5.3 ps against 18 ps of
  uncertainty, so +15.3 ps against the specification's 8 ps.
- 89,542 cells, 61.3% utilisation, 6.8% SLVT, clock-tree slew at most
  53.0 ps at SS, and every project check on the layout passed.
- Power 40.2 mW against release 1.0's 46.6 (clock 5.5 against 7.2,
  sequential 14.1 against 17.4), and IR 1.30% (9.1 mV) on the worse rail.

The tree took 1,627 hold cells against 831 in release 1.0, 615 of them on
the restore paths from the checkpoint copy into the scalar registers. The
copy's flops hang on one gate and each register on its own, so their
subtrees differ and the zero-logic restore path needs padding. These cells
switch only at a restore, so they cost area and no power.

Run 9b: scan chain ends
-----------------------

Grouped by clock gate, chains 5 and 6 ended on lane 2's gain words at the
north edge, about 100 um from the south scan pins. The stitch now ends each
chain on its flop nearest the scan_out pin (ea3aedb). The hand-off of this
layout then failed the shift model check at SS by 7.5 ps on
``scan_out[2]``. The cause was the check itself, which compared a rising
output of the model with a falling one of the block (run record *Shift
model at SS against the routed block*). With outputs timed for each
transition apart, all five model checks pass on this layout with every
output within 1.5 ps of the block, and a model with one output arc made
10 ps fast is rejected.
