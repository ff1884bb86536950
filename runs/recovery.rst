Engine area and power recovery
==============================

The filter engine holds 88% of the block's cells at release 1.0. The next
release is to take area and switching power out of it without changing its
behaviour, so we first count where the cells, the area and the power are.

Count
-----

``scripts/part_count.py`` reads a flat netlist of the block, the kit's LEF
(cell area is the SIZE of each master) and, for a layout, sign-off's
per-instance power table. The parts are defined in
``scripts/part_count.txt``. Registers are assigned by name within their
unit, and whole submodules (the memory wrappers, the normalisers with
registers and the reciprocal) by their module path. A combinational cell
goes to the part of the registers, memory inputs and clock-gate enables that
its forward cone reaches, counted within its own unit. Registers of other
units that the cone reaches count as the unit's ``outputs`` part. A cell
that reaches several parts of its unit goes to that unit's ``shared`` row,
and ``shared.tsv`` lists which parts each group of them reaches.
Scan inputs (SE, SI) count only for cells that reach no data input, and
cells that reach clock pins alone form the ``clock logic`` row. Clock gates,
clock-tree buffers, hold cells, repair buffers and the router's remapped
logic are counted in rows of their own by master or name prefix. Tap, fill
and decap cells appear only in the power table and are counted there. The
script stops with a message on any unparsed netlist or power line, an
unknown master or pin, a netlist instance missing from the power table or a
table total that differs from the report.

Three rules go beyond plain cones, because synthesis keeps hierarchy only
for modules with registers:

- Each normaliser's rounding stage is placed in ``u_scalar``, so logic fed
  only by a normaliser's ``held_*`` registers is given to that normaliser,
  and logic fed only by ``u_recip`` registers to the reciprocal.
- The broadcast normaliser is placed in ``u_engine`` next to the lane
  broadcast registers. Logic there fed only by ``broadcast_word`` is its own
  row of the engine top.
- The scalar register file's read multiplexers are the cells that lie in the
  fan-out of ``regs``, ``checked``, the two configuration constants or the
  sequencer's read-index registers and reach only the operand registers of
  the multiplier, adder, broadcast word and reciprocal. The operand
  negation, the exponent sum and offset and the broadcast word's load
  multiplexer lie on the same paths, so they are counted with them. The
  register file row holds ``regs[*]`` with its write multiplexers, write
  decode and restore path.

Runs
~~~~

Both runs read the build folder of signoff-5 (its inputs have the hashes in
that run's report, synthesis netlist ``95e88ffd...``, final DEF
``90ef937c...``) and wrote to ``build/count/``.

.. list-table::
   :header-rows: 1

   * - run
     - command
     - inputs
   * - count-1a
     - ``python3 scripts/part_count.py flow/synth/pimc.v --out build/count/synth``
     - synthesis netlist of signoff-5 (hierarchy kept, cells grouped back into their modules)
   * - count-1b
     - ``python3 scripts/part_count.py backend/final.v --power signoff-release/power/instances.tsv --report signoff-release/report.json --out build/count/routed``
     - routed netlist of signoff-5, and the power table of the release run on that layout

The release run's power table is byte for byte the one in signoff-5's own
power folder, and count-1b repeated on that table and signoff-5's report
gave the same part table. The power is sign-off's power check in mode
``func`` at the typical corner (TT libraries of the RVT, LVT and SLVT
cells, 0.7 V, 25 C, the TT SPEF of the layout). Its activity is that of the
bench's workload run (``test=workload``, ``seed=1``, 186.1 us, ``clk_core``
at 1.086 ns) and is annotated on every one of its 431,988 pins. Sign-off
notes that this activity comes from a run without cell delays, so glitch
power is left out.

Synthesis (count-1a)
~~~~~~~~~~~~~~~~~~~~

Share is of the block's standard-cell area (12,982.2 um2). The lane rows
add the three lanes. The eight macros (2,106.7 um2) are not in the table.
Lane 0's gain flops hold 848 more cells than those of lanes 1 and 2,
because only lane 0 converts ``c`` to a word (``c_fixed``).

.. csv-table::
   :header: "part", "cells", "flops", "area um2", "share"
   :widths: 40, 12, 12, 14, 10

   "lanes, multipliers", 13148, 600, 1853.8, 14.3%
   "lanes, operand select", 3780, 492, 579.2, 4.5%
   "lanes, complex sum and negate", 2538, 306, 324.2, 2.5%
   "lanes, accumulators", 2015, 318, 292.3, 2.3%
   "lanes, scaling", 3383, 309, 414.6, 3.2%
   "lanes, update path", 1754, 771, 339.4, 2.6%
   "lanes, gain flops", 4115, 1601, 746.0, 5.7%
   "lanes, addend delay (c3 to c5)", 1152, 576, 218.4, 1.7%
   "lanes, pipeline control", 653, 333, 125.5, 1.0%
   "lanes, broadcast register", 138, 138, 40.3, 0.3%
   "lanes, memory wrappers", 1120, 18, 87.7, 0.7%
   "lanes, shared", 3658, 0, 307.3, 2.4%
   "**lanes, all**", 37454, 5462, 5328.6, 41.0%
   "scalar, multiplier", 6749, 596, 965.1, 7.4%
   "scalar, multiplier normaliser", 1412, 69, 160.7, 1.2%
   "scalar, adder", 1814, 536, 298.1, 2.3%
   "scalar, adder normaliser", 1533, 69, 171.1, 1.3%
   "scalar, reciprocal", 6038, 733, 861.9, 6.6%
   "scalar, reciprocal normaliser", 790, 69, 91.8, 0.7%
   "scalar, lane-sum input (nn_*)", 670, 142, 106.9, 0.8%
   "scalar, lane-sum normaliser", 1456, 69, 166.3, 1.3%
   "scalar, broadcast word", 62, 60, 17.6, 0.1%
   "scalar, read multiplexers", 3586, 0, 481.4, 3.7%
   "scalar, register file", 7280, 2400, 1139.1, 8.8%
   "scalar, configuration constants", 300, 120, 54.0, 0.4%
   "scalar, checkpoint copy", 1685, 840, 368.5, 2.8%
   "scalar, gather", 1528, 456, 249.6, 1.9%
   "scalar, estimate and flags", 197, 38, 27.2, 0.2%
   "scalar, shared", 79, 0, 5.1, 0.0%
   "**scalar, all**", 35179, 6197, 5164.5, 39.8%
   "engine top, broadcast normaliser", 758, 0, 75.8, 0.6%
   "engine top, bank and transition registers", 97, 38, 16.7, 0.1%
   "engine top, outputs", 558, 0, 53.9, 0.4%
   "engine top, clock gate enables and shared", 46, 0, 3.4, 0.0%
   "regressor", 3723, 1404, 693.6, 5.3%
   "sequencer", 894, 111, 106.5, 0.8%
   "basis generator", 3492, 565, 507.1, 3.9%
   "u_monitor", 2594, 488, 385.4, 3.0%
   "u_regfile", 1044, 276, 160.3, 1.2%
   "top level, no instance path", 698, 0, 42.5, 0.3%
   "u_sample_ctrl", 517, 164, 85.4, 0.7%
   "u_output", 431, 137, 70.3, 0.5%
   "u_line0, u_line1", 800, 214, 120.6, 0.9%
   "u_rescue", 312, 66, 42.3, 0.3%
   "u_ring_node, u_ring_cdc", 370, 122, 61.5, 0.5%
   "u_mbist", 199, 46, 27.3, 0.2%
   "u_dl0_in, u_dl1_in", 136, 68, 27.6, 0.2%
   "u_core_reset, u_ring_reset", 18, 6, 3.0, 0.0%
   "clock gates (ICG)", 21, 0, 5.5, 0.0%
   "clock logic", 3, 0, 0.4, 0.0%

The lanes' shared row is mostly three groups, by the parts they reach
(``build/count/synth/shared.tsv``, with the cells of lane 0 looked at one
by one). The stage-5 adder and saturation feed both the gain and the memory
write data (about 430 cells per lane). The inverters on the gain flops' QN
outputs feed the gain hold, the operand select and the write data (384 to
512 per lane). The final-bank gain read serves both the weight update's
operand and the checkpoint write (256 per lane). The engine top's
``outputs`` row is the lane control decode and the memory read enables and
addresses that synthesis shares between the lanes.

Routed layout (count-1b)
~~~~~~~~~~~~~~~~~~~~~~~~

Power is in mW from the power table. The hold column gives the part at
whose registers each hold cell ends, and the hold cells themselves are in
their own row. Scan multiplexer area is the area of each SDFH master less
that of the DFFHQN master of the same drive (DFFHQx4 for SDFHx4, since the
kit has no DFFHQNx4). The memory macros' power is what their Liberty
states. The lanes' memory wrappers include 128 tie cells per lane that the
router added for the write masks.

.. csv-table::
   :header: "part", "cells", "area um2", "hold", "scan mux um2", "internal", "switching", "leakage", "total"
   :widths: 34, 9, 9, 6, 8, 8, 8, 8, 8

   "lanes, multipliers", 13120, 1919.8, 11, 44.4, 2.786, 2.567, 0.029, 5.382
   "lanes, operand select", 3781, 627.7, 19, 37.2, 1.138, 0.611, 0.011, 1.760
   "lanes, complex sum and negate", 2526, 348.2, 2, 22.3, 0.782, 0.519, 0.008, 1.309
   "lanes, accumulators", 2011, 315.2, 2, 23.2, 0.537, 0.196, 0.002, 0.734
   "lanes, scaling", 3356, 436.5, 0, 22.5, 0.843, 0.458, 0.005, 1.306
   "lanes, update path", 1748, 395.8, 7, 56.2, 1.094, 0.138, 0.003, 1.236
   "lanes, gain flops", 4114, 864.2, 9, 116.7, 1.596, 0.057, 0.006, 1.659
   "lanes, addend delay (c3 to c5)", 1152, 260.7, 2, 42.0, 0.912, 0.188, 0.002, 1.102
   "lanes, pipeline control", 653, 150.2, 5, 24.3, 0.397, 0.031, 0.001, 0.429
   "lanes, broadcast register", 138, 50.6, 2, 10.1, 0.144, 0.009, 0.000, 0.154
   "lanes, memory wrappers", 1503, 105.8, 414, 1.3, 0.097, 0.132, 0.001, 0.230
   "lanes, shared", 3662, 308.3, 0, 0.0, 0.226, 0.440, 0.005, 0.671
   "lanes, six memory macros", 0, 0.0, 0, 0.0, 0.000, 0.090, 0.773, 0.864
   "**lanes, all**", 37764, 5782.9, 473, 400.3, 10.553, 5.436, 0.848, 16.837
   "scalar, multiplier", 6748, 1024.6, 18, 43.9, 1.219, 0.654, 0.021, 1.894
   "scalar, multiplier normaliser", 1406, 166.7, 0, 5.0, 0.175, 0.132, 0.005, 0.312
   "scalar, adder", 1811, 337.5, 11, 39.1, 0.722, 0.156, 0.003, 0.881
   "scalar, adder normaliser", 1528, 176.8, 0, 5.0, 0.162, 0.123, 0.004, 0.289
   "scalar, reciprocal", 6025, 921.9, 10, 53.6, 0.955, 0.186, 0.018, 1.159
   "scalar, reciprocal normaliser", 811, 97.7, 0, 5.0, 0.087, 0.016, 0.002, 0.105
   "scalar, lane-sum input (nn_*)", 664, 117.5, 7, 10.4, 0.181, 0.036, 0.003, 0.220
   "scalar, lane-sum normaliser", 1453, 172.1, 0, 5.0, 0.118, 0.054, 0.004, 0.176
   "scalar, broadcast word", 62, 22.6, 0, 4.4, 0.066, 0.006, 0.000, 0.072
   "scalar, read multiplexers", 3580, 486.3, 0, 0.0, 0.125, 0.160, 0.007, 0.291
   "scalar, register file", 7278, 1315.7, 15, 175.0, 2.455, 0.044, 0.010, 2.509
   "scalar, configuration constants", 368, 66.1, 1, 8.7, 0.127, 0.000, 0.001, 0.128
   "scalar, checkpoint copy", 1680, 428.1, 35, 61.2, 0.011, 0.001, 0.003, 0.016
   "scalar, gather", 1528, 283.1, 20, 33.2, 0.553, 0.062, 0.003, 0.618
   "scalar, estimate and flags", 194, 29.9, 0, 2.8, 0.039, 0.002, 0.000, 0.041
   "scalar, shared", 80, 4.1, 0, 0.0, 0.000, 0.002, 0.000, 0.003
   "**scalar, all**", 35216, 5650.6, 117, 452.5, 6.997, 1.634, 0.084, 8.715
   "engine top, broadcast normaliser", 754, 76.3, 0, 0.0, 0.012, 0.013, 0.003, 0.028
   "engine top, other", 681, 64.9, 1, 2.8, 0.049, 0.033, 0.001, 0.084
   "regressor", 3717, 792.8, 4, 102.4, 0.958, 0.059, 0.006, 1.022
   "sequencer", 898, 115.4, 3, 8.2, 0.185, 0.054, 0.002, 0.240
   "basis generator", 3490, 551.3, 2, 41.3, 0.181, 0.066, 0.007, 0.254
   "u_monitor", 2587, 422.0, 2, 35.6, 0.559, 0.027, 0.005, 0.590
   "u_regfile", 1044, 181.1, 9, 20.1, 0.318, 0.000, 0.002, 0.320
   "top level, no instance path", 685, 37.2, 0, 0.0, 0.000, 0.002, 0.001, 0.003
   "u_sample_ctrl", 516, 97.6, 26, 12.0, 0.179, 0.001, 0.001, 0.181
   "u_output", 431, 80.6, 15, 10.0, 0.146, 0.001, 0.001, 0.148
   "u_line0, u_line1, with their two macros", 800, 136.7, 58, 15.6, 0.231, 0.003, 0.259, 0.493
   "u_rescue", 312, 47.1, 0, 4.8, 0.076, 0.000, 0.000, 0.077
   "u_ring_node, u_ring_cdc", 370, 73.4, 94, 9.3, 0.081, 0.000, 0.003, 0.084
   "u_mbist", 199, 30.6, 0, 3.4, 0.000, 0.000, 0.000, 0.000
   "u_dl0_in, u_dl1_in", 138, 32.8, 74, 5.0, 0.072, 0.000, 0.000, 0.073
   "u_core_reset, u_ring_reset", 22, 3.2, 0, 0.0, 0.004, 0.000, 0.000, 0.004
   "clock gates (ICG)", 21, 6.4, 0, 0.0, 0.019, 0.009, 0.000, 0.028
   "clock logic", 3, 0.4, 0, 0.0, 0.002, 0.001, 0.000, 0.004
   "clock-tree buffers", 1043, 172.7, 0, 0.0, 2.650, 4.504, 0.003, 7.157
   "hold cells", 911, 77.7, 33, 0.0, 0.055, 0.166, 0.000, 0.222
   "repair buffers", 2843, 344.1, 0, 0.0, 0.213, 1.019, 0.019, 1.251
   "repair logic (remap)", 140, 15.5, 0, 0.0, 0.012, 0.012, 0.001, 0.024
   "tap, fill and decap (power table only)", 100421, 10626.8, 0, 0.0, 0.000, 0.000, 0.000, 0.000

The 33 in the hold cells' own row end at registers of several parts (30) or
at ports (3).

Totals
~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - count
     - block figure
   * - synthesis cells (count-1a)
     - 89,344 cells and 8 macros, 89,352 instances
     - 89,352 in the flow's unit count (macros included), 89,344 synthesis cells in signoff-5's report
   * - synthesis units (count-1a)
     - lanes 37,454, scalar unit 35,179
     - 37,472 and 35,179 in the unit count, whose lanes include their 12 clock gates and 6 macros
   * - routed cells (count-1b)
     - 94,585 cells and 8 macros, 15,364 flops, 911 hold cells
     - 94,585 placed cells and 15,364 registers in signoff-5's report
   * - routed areas (count-1b)
     - cells 14,793.35 um2, macros 2,106.72 um2
     - 14,793.35 and 2,106.72 um2 in the report
   * - power table (count-1b)
     - 37.838 mW: internal 23.552, switching 13.041, leakage 1.245
     - the same three figures in the report
   * - power by class (count-1b)
     - flops 17.447, clock network 7.188, other logic 12.081, macros 1.123 mW
     - sequential 17.447, clock 7.188, combinational 12.081, macro 9.923 mW
   * - block power
     - 37.838 mW in the table
     - 46.638 mW reported

The reported block power is the table's total plus 8.800 mW of memory power
that the sign-off configuration fixes (1.2 mW for each of the six register
files and 0.8 mW for each of the two alignment memories), which the
Liberty of the memories does not hold. This is why the report's macro power
is 9.923 mW where the table's macros hold 1.123 mW. The 46.6 mW of
signoff-5 is therefore confirmed, and 8.8 mW of it is not attributed to any
part here. Every netlist instance is in the power table, with the same
master, and the 100,421 table rows that are not in the netlist are all tap,
fill and decap cells.

Scan is not quite universal. The routed netlist holds 15,358 SDFH flops and
6 DFFASRHQN flops (the two reset synchronisers' chains), whose scan
multiplexer cost is taken as zero. The block's scan multiplexers take
1,123.1 um2.

Bad inputs
~~~~~~~~~~

The script was run on four doctored copies in ``build/count/bad/`` and
stopped with exit status 1 on each:

.. code-block:: text

   part_count: FAIL build/count/bad/unknown_master.v:96729: unknown master INVx9_ASAP7_75t_L
   part_count: FAIL build/count/bad/mangled.v:99748: unparsed text '@'
   part_count: FAIL build/count/bad/short_row.tsv:1000: unparsed power line
   part_count: FAIL 1 netlist instances are not in the power table, e.g. u_engine.u_scalar.regs[3][7]$_SDFFE_PP0P_

Open
~~~~

- The clock-tree power of each part is the power of each clock-tree
  buffer, gate and clock logic cell shared out by the number of clock pins
  of each part below it. This is an estimate, because clock pins of
  different masters do not load the tree equally.
- The flops' internal power includes their clock pins and cannot be split
  from their data pins with this table.
- Repair buffers (1.251 mW) and hold cells are not attributed to parts.
- The shared rows were not split further, and only lane 0's were looked at
  cell by cell.
