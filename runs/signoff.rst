First whole sign-off of the routed block
========================================

We ran ``signoff run signoff/pimc.toml --record`` with ``-j 4`` on run 4
of ``backend.rst`` (flow commit 3ae03d1, RTL 20bcbfb, ``LANES = 3``),
built by ``make gds`` into ``build/backend``. The run was stopped after
about 50 minutes, while the DRC deck had covered 45 of its 63 windows and
the mutant runs were still going, so that every file could be
committed in time. It therefore gave no verdict, and ``runs/signoff.csv``
was not written. ``runs/signoff_excerpt.txt`` holds the printed lines.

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
     - not finished, and markers of rules outside the stock list were already found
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

In the 45 finished windows the deck reported these rules that are not on
the sign-off's list of rules that stock blocks break:

.. list-table::
   :header-rows: 1

   * - rule
     - markers
     - example (um)
   * - GCUT.AUX.1
     - 152
     - 134.24, 58.43
   * - M4.W.5
     - 66
     - 95.71, 12.19
   * - V1.M2.EN.2
     - 10
     - 145.12, 56.65
   * - M3.A.1
     - 6
     - 138.89, 58.92
   * - M2.A.1
     - 3
     - 106.58, 104.40

The router's own check on the same layout found no violation, so these
come from rules that the technology LEF does not give the router (wire
width on M4, minimum area on M2 and M3, via enclosure) and from the gate
cut layer of abutting cells. They were not diagnosed further, and no ECO
was made for them, so ``flow/eco.tcl`` was not written. The drc check
would fail on them, which is why no pending row stands for it yet: the
full list and counts need a finished run.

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

- Finish a whole run (it needs more than 50 minutes at ``-j 4``),
  record ``runs/signoff.csv`` with ``--record``, and list or mend every
  drc rule above.
- The size and utilisation misses of the project checks (``backend.rst``).
