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

Signoff-6 against release 1.0
-----------------------------

Signoff-6 (``make signoff`` from an empty build in a clean clone of
3183f78) rebuilt the layout of run 9b bit for bit (the same final DEF) and
is the deciding run of release 1.1 (run record *Whole sign-off of the
routed block*). The parts are those of ``scripts/part_count.py`` on each
release's routed netlist and sign-off power table (count-1b and count-3),
power in mW at the workload and TT without the 8.8 mW that the
configuration fixes for the memories. Repair rewrote 8,205 cells of release
1.1 under names of its own (140 in release 1.0), which the count keeps in a
row of their own, so the lanes' and the scalar unit's own rows understate
them by that much.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.0 (signoff-5)
     - release 1.1 (signoff-6)
   * - synthesis cells / cell area
     - 89,344 / 12,982 um2
     - 83,408 / 12,177 um2
   * - routed cells / cell area
     - 94,585 / 14,793 um2
     - 90,866 / 14,120 um2
   * - lane multipliers (three lanes), cells / mW
     - 13,120 / 5.38
     - 9,411 / 3.80
   * - lane operand select with the pre-adds, cells / mW
     - 3,781 / 1.76
     - 5,136 / 2.38
   * - lane gain flops, cells / mW
     - 4,114 / 1.66
     - 2,469 / 0.59
   * - scalar multiplier, cells / mW
     - 6,748 / 1.89
     - 5,123 / 1.63
   * - scalar register file, cells / mW
     - 7,278 / 2.51
     - 3,587 / 0.37
   * - lanes in all (with their memories' leakage), mW
     - 16.84
     - 14.38
   * - scalar unit in all, cells / mW
     - 35,216 / 8.72
     - 29,316 / 6.07
   * - clock-tree buffers / clock gates, mW
     - 7.16 / 0.03
     - 5.37 / 0.06
   * - hold cells
     - 911
     - 1,830
   * - die / core
     - 202.122 x 144.373 / 197.802 x 141.210 um
     - 196.776 x 140.554 / 192.456 x 137.430 um
   * - bumps per rail
     - 6 VDD, 6 VSS
     - 6 VDD, 6 VSS, at the same sites
   * - power at the workload, TT
     - 46.6 mW
     - 40.2 mW
   * - static drop VDD / VSS
     - 1.55% / 0.78%
     - 1.31% / 0.72%
   * - setup ``func`` SS / TT / FF
     - +45.4 / +235.6 / +293.6 ps
     - +43.0 / +212.3 / +279.1 ps
   * - setup ``shift`` SS
     - +5,095.2 ps
     - +5,196.2 ps
   * - hold SS / TT / FF, both modes
     - +21.9 / +13.6 / +5.0 ps
     - +20.3 / +12.9 / +4.0 ps
   * - hold at FF at the memory inputs, against 8 ps
     - +5.0 ps
     - +14.0 ps
   * - mutants, all / control
     - 25 of 30 / 19 of 20
     - 25 of 30 / 19 of 20

Hold cells by the part at whose registers they end (count-1b and count-3):

.. list-table::
   :header-rows: 1

   * - part
     - release 1.0
     - release 1.1
   * - lane memory wrappers (memory inputs)
     - 414
     - 775
   * - scalar register file
     - 15
     - 488
   * - ring crossing
     - 86
     - 109
   * - regressor
     - 4
     - 79
   * - stream inputs and alignment lines
     - 132
     - 161
   * - all others
     - 260
     - 218
   * - in all
     - 911
     - 1,830

The memory wrappers' share grew with the 10 ps of extra hold margin at the
memory inputs (R-7), and the register file's with the restore paths.

The block lost 3,719 routed cells (3.9%) and 673 um2 of cell area (4.5%),
and 6.4 mW of power (13.7%, 17% of the standard cells' own power). Hold
cells doubled, mostly on the restore paths into the gated scalar registers
(run 9a), and they take 71 um2 and 0.1 mW of the saving back.

Not run or left open:

- The equivalence of each change against its predecessor is not proved
  (*Verification of the PIM canceller*, section Exact changes of release
  1.1, and the pending row ``equiv-parts``).
- The scalar unit is placed in two parts, on either side of the control
  and ring logic (``runs/pimc_units.png``), and utilisation is 61.7%
  against the project's bar of 62%.
