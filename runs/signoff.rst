First whole sign-off of the routed block
========================================

We ran ``signoff run signoff/pimc.toml --record`` with ``-j 4`` on run 4
of ``backend.rst`` (flow commit 3ae03d1, RTL 20bcbfb, ``LANES = 3``),
built by ``make gds`` into ``build/backend``. It took 59 minutes and
ended ``SIGNOFF FAIL``: 27 checks passed, drc failed, mutants stayed open
on its pending row, and ``runs/signoff.csv`` was written with 18
figures. ``runs/signoff_excerpt.txt`` holds the printed lines.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, rebuilt, design, structure, size, placement, grid, macros
     - pass
   * - equiv, rtl, crossings
     - pass
   * - lvs
     - pass (7 of 7)
   * - routing
     - pass, no router marker, no open or short
   * - slack, clocks, electrical, corners, parasitics
     - pass
   * - sdc, constrained, exceptions
     - pass
   * - bench, coverage, power, ir, gatesim
     - pass
   * - antenna
     - N/A, the kit has no antenna rules
   * - drc
     - fail, 7 markers of V7.M7.EN.1 (pending)
   * - goals
     - pass
   * - mutants
     - open, 24 of 30 caught (80%, bar 85%), on its pending row
   * - levels, faults, record
     - N/A (no hardened block, no fault run listed, figures recorded for the first time)

Slack per mode and corner, from the sign-off timing reports:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup (ps)
     - hold (ps)
   * - func
     - SS
     - +60.0
     - +20.6
   * - func
     - TT
     - +236.3
     - +15.0
   * - func
     - FF
     - +296.2
     - +9.9
   * - shift
     - SS
     - +5,212.4
     - +24.3
   * - shift
     - TT
     - +5,278.3
     - +15.0
   * - shift
     - FF
     - +5,314.3
     - +9.9

TNS is 0 in every mode and corner. Power at the workload is 46.4 mW
(internal 23.4, switching 12.9, leakage 1.2, of which clock 7.0 and
memories 9.9). The static drop is 1.26% (8.9 mV) on VDD and 0.77% on VSS
against the specification's 2.4%. The layout has 90,056 synthesised and
105,046 placed cells at 62.6% utilisation and 4.4% SLVT, with 624 mm of
signal wire (none on M1, M8 or M9) and 1,111,762 vias. Clock latency is
315 ps, register slew 22.6 ps at typical and port-register skew 176 ps
within the clocks check's bounds.

DRC
---

The deck ran on 63 of the die's 315 windows. Of its markers, 38,687 lie
in 14 rules that stock blocks break too and are not judged. One rule is
judged and fails:

.. code-block:: text

   fail rule/V7.M7.EN.1: 7 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'
        at (131.28, 2.23) in pimc, (125.90, 2.23) in pimc, (104.40, 2.23) in pimc and 4 more

All seven lie at the south ends of the single-track M7 supply straps,
where the grid's M7-M8 via array (``via7_8_32_980_13_1_78_78``, enclosure
0 nm on two sides) meets the strap end. The router places no V7, so the
fix belongs in the grid's via rule at the strap ends, not in an ECO on
the routed database, and ``flow/eco.tcl`` was not written. The row
``pimc:drc:rule/V7.M7.EN.1`` was added to ``signoff/pending`` while the
run was going, after its drc result, so this run still counts drc as
failed. With the row the verdict should read OPEN, which no run has
confirmed yet.

Project checks
--------------

``make signoff-checks`` on the same final layout:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - equivalence
     - fail: ends with no answer (exit 2), already pending as ``equiv``
   * - four-state reset
     - pass, 9 outputs known for 2,000 ns after release
   * - scan shift
     - pass, 8 chains, 15,356 flops, longest 2,185
   * - utilisation
     - fail: 62.6% against 62%, pending as ``utilisation``
   * - SLVT share
     - pass, 4.4%
   * - size
     - fail: 105,046 cells against 100,000, pending as ``size``
   * - clock-tree slew
     - pass in both modes at every corner, worst 55.4 ps at SS

Open
----

- A second whole run with the drc row in place, to confirm the OPEN
  verdict and compare against ``runs/signoff.csv``.
- The V7 enclosure at the south ends of the M7 supply straps.
- The size and utilisation misses of the project checks (``backend.rst``).
