First whole sign-off of the routed block
========================================

We ran ``signoff run signoff/pimc.toml --record`` with ``-j 4`` on run 4
of ``backend.rst`` (flow commit 3ae03d1, RTL 20bcbfb, ``LANES = 3``),
built by ``make gds`` into ``build/backend``. The run was stopped after
about 55 minutes, while the mutant runs were still going, so that every
file could be committed in time. It therefore gave no verdict, and
``runs/signoff.csv`` was not written. ``runs/signoff_excerpt.txt`` holds the printed lines.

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
   * - mutants, levels, goals, faults, record
     - not finished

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

TNS is 0 in every mode and corner. The static drop is 1.26% on VDD and
0.77% on VSS against the specification's 2.4%. The layout has 105,046
placed cells at 62.6% utilisation and 4.4% SLVT.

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
``pimc:drc:rule/V7.M7.EN.1`` stands in ``signoff/pending``.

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

- Finish a whole run (it needs more than 55 minutes at ``-j 4``, most of
  it in drc and mutants) and record ``runs/signoff.csv`` with
  ``--record``.
- The V7 enclosure at the south ends of the M7 supply straps.
- The size and utilisation misses of the project checks (``backend.rst``).
