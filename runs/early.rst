Early sign-off of the constraints
=================================

``make early`` runs ``signoff run signoff/pimc.toml --early`` on the
placed DEF. It judges the lock, taps, the SDC against the locked limits,
that every port and endpoint is constrained, and that every exception
has a reason and matches a path, in both modes.

First run
---------

The first early run was on a netlist made to develop the floorplan
before the RTL arrived (the block's ports and memories and some logic,
kept under ``build/`` and never committed). It failed three checks:

.. code-block:: text

   FAIL  constrained  16 of 19 items passed
           fail input_delay/func: 9 inputs have no set_input_delay: clk_scan, scan_in[0], ...
           fail output_delay/func: 8 outputs have no set_output_delay: scan_out[0], ...
           fail input_delay/shift: 2 inputs have no set_input_delay: clk_core, clk_ring
   FAIL  sdc          20 of 22 items passed
           fail input_delay/shift: dl0_tdata[0], ... and 108 more: no [[timing.port]] gives input_ns
           fail output_delay/shift: dl0_tready, ... and 43 more: no [[timing.port]] gives output_ns
   FAIL  exceptions   2 of 3 items passed

The shift constraints had given every functional port the 4.5 ns test
budget, which the limits do not cover, and the functional constraints
left the scan ports and the scan clock open. We changed both files:

- In functional mode ``clk_scan`` is held at 0 by case analysis, and the
  scan ports keep a bound of one core period (``set_max_delay`` with a
  hold false path), since no functional capture uses them.
- In shift mode ``clk_core`` and ``clk_ring`` are held at 0, and the
  functional ports keep a bound of one scan period in the same way.

The exceptions item named the clock-to-clock bound from ``clk_ring`` to
``clk_core``, which that netlist had no path for. On the real top level
it matches the ring request and the held ring data.

Later runs
----------

.. list-table::
   :header-rows: 1

   * - layout
     - cells
     - lock
     - placement
     - sdc
     - constrained
     - exceptions
     - time
   * - top level before the engine
     - 2,854
     - pass
     - pass
     - pass
     - pass
     - pass
     - 20 s
   * - whole block, run 1 of ``place_trial.rst``
     - 156,140
     - pass
     - pass
     - pass
     - pass
     - pass
     - 582 s
   * - whole block, ``make early`` after run 5
     - 110,731
     - pass
     - pass
     - pass
     - pass
     - pass
     - 358 s

All three end in ``SIGNOFF PARTIAL`` with every judged check passed. The
last one ran on the placement that ``make early`` rebuilt after an RTL
commit, so its cell count differs from run 5. Two
notes stay: the reset pins are timed by ``set_max_delay`` alone, as
intended, and ``design.json`` lists ``flow/pimc_shift.sdc`` as a flow
SDC beside the functional one, which the main mode does not read.

In CI
-----

``make ci-flow`` runs synthesis, the four layout stages, ``make check``
and this early run. From a changed RTL it took 7 minutes (6 of them in
the early run) and ended in ``SIGNOFF PARTIAL`` with all five judged
checks passed.

After a clock tree
------------------

The flow has no clock tree stage yet. On the placement of run 6 in
``place_trial.rst`` we built a trial tree in a scratch session, set
``clock_tree_built`` and sourced ``flow/pimc_func.sdc`` a second time.
Both port references then named a register clock pin near the mean
arrival, and the uplink paths kept their margin (406 ps from
``ul_in_tdata[0]`` and 352 ps to ``ul_out_tdata[0]``). Worst setup slack
was +6 ps and worst hold slack -55 ps, with no repair after the tree.
