Synthesis: cells per unit
=========================

The block was synthesised from commit c2c2ac9 by ``make synth`` with SS
libraries, LVT and SLVT, registers kept by name and polarity, high
effort and ``LANES = 4`` (the RTL's default then). Counts are by the
first level of the instance names in the flat netlist
(``flow/unit_counts.tcl``, written to ``build/flow/synth/unit_counts.txt``).

.. list-table::
   :header-rows: 1

   * - unit
     - instances
     - cells
     - plan
   * - stream inputs
     - ``u_dl0_in``, ``u_dl1_in``
     - 136
     - 500
   * - alignment lines
     - ``u_line0``, ``u_line1``
     - 831
     - 400
   * - basis generator
     - ``u_basis``
     - 3,643
     - 3,500
   * - regressor window
     - ``u_engine.u_regressor``
     - 4,423
     - 4,000
   * - lanes (4)
     - ``u_engine.g_lane[*]``
     - 49,458
     - 30,000
   * - scalar unit
     - ``u_engine.u_scalar``
     - 35,850
     - 6,000
   * - sequencer
     - ``u_engine.u_sequencer``
     - 906
     - 1,500
   * - monitor, rescue, sample control
     - ``u_monitor``, ``u_rescue``, ``u_sample_ctrl``
     - 3,417
     - 2,000
   * - output stage
     - ``u_output``
     - 431
     - 800
   * - ring node, crossing, registers
     - ``u_ring_node``, ``u_ring_cdc``, ``u_regfile``
     - 1,447
     - 2,000
   * - memory BIST
     - ``u_mbist``
     - 196
     - 1,500
   * - resets, clock muxes and gates, top level
     - ``u_*_reset``, top
     - 671
     - 300
   * - total
     -
     - 103,083
     - 52,000

The netlist has 17,527 registers, 9.4% of its cells are SLVT, and the
synthesis estimate meets the 1,085 ps clock with 5 ps to spare.

Earlier builds
--------------

The first whole-block synthesis ran on the engine RTL as first committed,
with the top level that instantiates it still uncommitted in the
checkout. It gave 138,968 cells at the default effort, 316 ps short of
the clock, and 136,397 cells at high effort, 127 ps short, both on paths
inside the scalar unit (lanes 64,366 cells, scalar unit 53,786). The RTL
changes since then brought the block to the figures above.

Lane count
----------

We synthesised and placed the RTL at three and five lanes by a
parameter override in a scratch build, and the four-lane row is run 5 of
``place_trial.rst``, which ran before these. The RTL was then set to
``LANES = 3`` (commit 30ce00b), and ``make`` on commit aa154a6 gave the
first row again, cell for cell.

.. list-table::
   :header-rows: 1

   * - LANES
     - synthesis cells
     - placed cells
     - placed WNS (ps)
     - core (um)
   * - 3
     - 89,530
     - 95,005
     - +56.8
     - 197.86 x 141.21
   * - 4
     - 103,083
     - 111,238
     - +38.9
     - 213.03 x 152.28
   * - 5
     - 116,127
     - 123,239
     - +26.6
     - 227.18 x 162.27

At ``LANES = 3`` the lanes take 37,396 cells and the scalar unit 35,158.
Each lane adds about 13,300 cells, so no lane count comes near the
planned 50,000, and only ``LANES = 3`` stays under the specification's
ceiling of 100,000 placed cells.

Decisions
---------

- ``LANES = 3`` is the count nearest 50,000 placed instances, as the
  plan's rule asks. The block is still about twice its planned size,
  because each lane is 12,400 cells against 7,500 planned and the scalar
  unit six times its plan.
- Synthesis runs at high effort. It costs about a minute and on the first
  build took the estimate from 316 ps to 127 ps short and the placed worst
  slack from -151 ps to -73 ps (``place_trial.rst``).
