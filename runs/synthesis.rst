Synthesis: cells per unit
=========================

The first synthesis of the whole block ran on the RTL with the engine in
place (26 files, the top level instantiating ``pimc_engine`` at its default
``LANES = 4``). At that point the engine files were committed and the top
level and ``design.json`` that list them were not, so the run used the
checkout's files as they stood. It used the project's synthesis script
with SS libraries, LVT and SLVT, registers kept by name and polarity.

Counts are by the first level of the instance names in the flat netlist
(``flow/unit_counts.tcl``), at high effort, which the flow now uses.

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
     - 834
     - 400
   * - basis generator
     - ``u_basis``
     - 5,021
     - 3,500
   * - regressor window
     - ``u_engine.u_regressor``
     - 4,529
     - 4,000
   * - lanes (4)
     - ``u_engine.g_lane[*]``
     - 64,366
     - 30,000
   * - scalar unit
     - ``u_engine.u_scalar``
     - 53,786
     - 6,000
   * - sequencer
     - ``u_engine.u_sequencer``
     - 910
     - 1,500
   * - monitor, rescue, sample control
     - ``u_monitor``, ``u_rescue``, ``u_sample_ctrl``
     - 3,286
     - 2,000
   * - output stage
     - ``u_output``
     - 448
     - 800
   * - ring node, crossing, registers
     - ``u_ring_node``, ``u_ring_cdc``, ``u_regfile``
     - 1,482
     - 2,000
   * - memory BIST
     - ``u_mbist``
     - 207
     - 1,500
   * - resets, clock muxes and gates, top level
     - ``u_*_reset``, top
     - 783
     - 300
   * - total
     -
     - 136,397
     - 52,000

The netlist has 20,942 registers and 14.9% of its cells are SLVT. The
synthesis estimate misses the 1,085 ps clock by 127 ps at high effort and
by 316 ps at the default effort (138,968 cells), in both cases on paths
inside the scalar unit.

Decisions
---------

- The block is 2.6 times its planned size. The lanes are 16,100 cells
  each against 7,500 planned, and the scalar unit is nine times its plan.
  By the plan's rule ``LANES = 3`` comes nearest 50,000 placed instances,
  but it would still leave about 120,000 cells, above the specification's
  ceiling of 100,000. The lane and scalar sizes have to come down before
  ``LANES`` can be set from these counts.
- Synthesis runs at high effort. It costs about a minute and took the
  estimate from 316 ps to 127 ps short and the placed worst slack from
  -151 ps to -73 ps (``place_trial.rst``).
