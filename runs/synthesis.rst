Synthesis: cells per unit
=========================

The block was synthesised from commit c2c2ac9 by ``make synth``: SS
libraries, LVT and SLVT, registers kept by name and polarity, high
effort, ``LANES = 4`` (the RTL's default). Counts are by the first level
of the instance names in the flat netlist (``flow/unit_counts.tcl``,
written to ``build/flow/synth/unit_counts.txt``).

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

Decisions
---------

- The block is twice its planned size. Each lane is 12,400 cells against
  7,500 planned, and the scalar unit six times its plan. By the plan's
  rule ``LANES = 3`` would come nearest 50,000 placed instances, but at
  about 91,000 cells it would still be far from it, so ``LANES`` stays at
  the RTL's value until the lane and scalar sizes come down.
- Synthesis runs at high effort. It costs about a minute and on the first
  build took the estimate from 316 ps to 127 ps short and the placed worst
  slack from -151 ps to -73 ps (``place_trial.rst``).
