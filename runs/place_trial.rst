Placement of the whole block
============================

Runs 1 to 4 placed the first whole-block netlist (``synthesis.rst``) with
the flow as committed at the time: floorplan at 54% and 1.4:1, grid and bump pins, scan
swap, timing-driven global placement at a density of 0.62, stitching,
repair and detailed placement. Timing is at SS with the 5% derates and
the 33 ps setup uncertainty of ``flow/pimc_func.sdc``, with ideal clocks.

Before the engine was in, the top level alone (2,775 cells) gave a core
of 53 x 38 um, too low for the two 42 um alignment memories, and the
floorplan stopped with its own message.

The outline of the whole block came out at 239.92 x 171.45 um of core (244.24 x 175.77 um
of die), with 19,632 um2 of cells and 2,575 um2 of memories. The lane
row spans 4 x 36.7 um with 20 um channels, and the grid carries 9 VDD
and 6 VSS bump pins.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - synthesis
     - placement repair
     - placed cells
     - WNS (ps)
     - TNS (ns)
     - SLVT
   * - 1
     - default effort
     - default effort
     - 156,140
     - -150.7
     - -371.7
     - 13.1%
   * - 2
     - high effort
     - default effort
     - 152,624
     - -73.1
     - -128.0
     - 18.4%
   * - 3
     - high effort
     - high effort
     - 152,582
     - -60.5
     - -104.7
     - 15.5%
   * - 4
     - high effort
     - top effort
     - 152,582
     - -60.5
     - -104.7
     - 15.5%

Worst path of run 1, from the setup report:

.. code-block:: text

   Startpoint: u_engine.u_scalar.as_re[57]$_SDFF_PP0_
   Endpoint: u_engine.u_scalar.flags[1]$_SDFFE_PP0P_
      0.0    0.0 ^ u_engine.u_scalar.as_re[57]$_SDFF_PP0_/CLK (SDFHx4_ASAP7_75t_SL)
   1171.6 data arrival time (49 cells)
   -150.7 slack (VIOLATED)

Worst path of run 3:

.. code-block:: text

   Endpoint: u_engine.u_scalar.regs[40][3]$_DFFE_PP_
   1087.4   data arrival time
   -33.0    clock uncertainty
   -25.0    library setup time
   -60.5    slack (VIOLATED)

Diagnosis
---------

- Every failing path of the top group starts and ends in the scalar unit:
  a 58-bit sum is normalised and compared, or written to the register
  array, in one stage. That is more logic than the 850 ps a stage has at
  SS, so the fix is a further pipeline stage in ``pimc_scalar``. Flow
  settings recovered what they could.
- High synthesis effort gave the largest step (run 1 to run 2). The
  placement repair effort of run 3 is kept in the tool hook. Top effort
  gave the same netlist and slack as high, so it is not used.
- The placed size is 152,582 cells, over the specification's ceiling of
  100,000, and SLVT stays under 25%.

Committed RTL
-------------

Run 5 is ``make`` on commit c2c2ac9, with the memories on the M4 pin
grid (``route_trial.rst``). The core is 213.03 x 152.28 um (217.35 x
156.60 um of die) for 14,931 um2 of cells and 2,575 um2 of memories, and
the grid has 6 VDD and 6 VSS bump pins.

.. list-table::
   :header-rows: 1

   * - run
     - synthesis cells
     - placed cells
     - WNS (ps)
     - TNS (ns)
     - SLVT
     - utilisation
   * - 5
     - 103,083
     - 111,238
     - +38.9
     - 0
     - 6.0%
     - 60.3%

The worst setup path ends at ``u_engine.g_lane[1].u_lane.ii[48]``, in a
lane multiplier. The placed size is still over the specification's
ceiling of 100,000, which is the one item ``make check`` fails.

Run 6 is ``make`` on commit aa154a6, after the RTL was set to
``LANES = 3``. The core is 197.86 x 141.21 um (202.18 x 145.53 um of
die) for 12,993 um2 of cells and 2,107 um2 of memories, and the grid has
6 VDD and 6 VSS bump pins.

.. list-table::
   :header-rows: 1

   * - run
     - synthesis cells
     - placed cells
     - WNS (ps)
     - TNS (ns)
     - SLVT
     - utilisation
   * - 6
     - 89,530
     - 95,005
     - +56.8
     - 0
     - 9.7%
     - 59.9%

``make check`` passes on it, and ``runs/pimc_place.png`` is this
placement, drawn by ``make picture`` (``flow/picture.tcl``) with cells,
memories and pins only.

Not checked
-----------

No clock tree, routing or parasitic extraction was run, so these
figures carry no wire parasitics beyond the placement estimate. Hold at
placement (+7.6 ps) is with ideal clocks and is not meaningful yet.
