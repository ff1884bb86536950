Release notes
=============

Release 1.0
-----------

Release 1.0 is the full-size ``pimc`` block at ``LANES`` = 3 with eight
SRAM macros, RTL frozen at 9b2c1ab, routed in ASAP7 and handed off as one
layout. It is **not signed off**. The whole sign-off ends ``SIGNOFF OPEN``
on the mutant bar alone, and ``signoff run --release`` on the same layout
ends ``SIGNOFF FAIL`` with 30 checks passed and the mutant check failed
alone (run record *Whole sign-off of the routed block*, section Release
run). ``bash .ci/run`` passes on the release commit in a fresh clone with
an empty ``HOME``.

Contents
~~~~~~~~

- RTL, the bit-exact model, the top-level testbench with twelve runs, the
  unit benches and the planted faults of the review findings.
- The flow from synthesis to GDS with its constraints for ``func`` and
  ``shift``, the ECO stage and the project's own checks.
- The hand-off set of ``make handoff`` (*Integration notes*, section
  Hand-off views): GDS, DEF, abstract, Liberty for ``func`` at SS, TT and
  FF and for ``shift`` at SS and FF, netlist, SPEF, SDC, bump map, IR
  report and BIST result, each checked against the routed layout.

Figures
~~~~~~~

All from signoff-5 (``runs/signoff.rst``), ``make signoff`` from an empty
build on the flow of 9f40395.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup at SS, ``func`` and ``shift``
     - +45.4 ps, +5,095.2 ps
   * - hold at SS, TT and FF
     - +21.9, +13.6, +5.0 ps
   * - power at the workload, TT
     - 46.6 mW, of which clock 7.2 and memories 9.9 (estimate)
   * - static drop VDD and VSS
     - 1.55% and 0.78% (1.94% and 0.98% at 1.25 times the power, limit 3%)
   * - die and core
     - 202.122 x 144.373 um (1.4:1), core 197.802 x 141.210 um
   * - cells, of them hold cells
     - 94,585 and 911, at 60.9% utilisation and 10.1% SLVT
   * - coverage
     - 99.6% of lines, 98.4% of branches
   * - mutants
     - 25 of 30 over all modules (bar 26), 19 of 20 in control logic
   * - planted faults caught
     - 12 of 12

Open
~~~~

- The mutant bar over all modules, missed by one mutant after four
  attempts at better tests. Sign-off's proof of each survivor stops at a
  fixed 20 s CPU limit that ``patience`` does not raise, and our own
  sequential proof left all six survivors undecided after 900 s each
  (*Verification of the PIM canceller*, section Mutants).
- The clock-gate half of DR-6 has no bench run or planted fault that
  catches it.

Not run
~~~~~~~

- DRC on every window: sign-off draws 63 of the die's 315 windows a run.
- Timing with memory views other than the kit's typical-only ones, so
  every figure through the memories is an estimate.
- A capture-mode constraint set and scan patterns.
- Hand-off views at a chip level: the models were checked in a small
  harness against the block's own timing, not in a chip.
