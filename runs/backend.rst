Clock trees and routing of the whole block
==========================================

The back end takes the placement of ``make place`` to a routed, filled
and streamed layout in four stages (``flow/cts.tcl``, ``flow/route.tcl``,
``flow/finish.tcl``, ``flow/gds.py``), run by ``make gds`` through
``flow/backend.mk``. All runs below start from the same placement, made
on commit 20bcbfb (``LANES = 3``, the reset synchroniser bypass built
from kit cells): 90,064 synthesised and 96,648 placed cells, WNS
+49.2 ps at SS with ideal clocks, 60.2% utilisation.

Clock trees
-----------

- The roots are the two clock muxes, which placement left beside the
  clock pins on the south edge. clk_scan reaches both muxes from its own
  pin, so in shift mode it drives the same trees.
- Leaves are clustered by 20 sinks within 40 um, with a 40 ps slew aim,
  BUFx12f at the root and a non-default rule on the upper half of the
  levels. Clock nets are estimated as M5.
- clk_core has 15,302 sinks and 937 buffers in 11 levels, clk_ring has
  76 sinks and 10 buffers. The timer puts the clk_core registers within
  72 ps of each other, derates included.
- Each memory clock pin sits behind its own clock gate, so the memories
  hang on the register tree through that gate. Every gate is an ICGx4,
  because an ICGx1 gave the leaf buffers under the basis gate 71.6 ps of
  input slew at SS (run 2).
- After the tree the SDC is read again with ``::clock_tree_built`` set,
  so that port budgets count from the mean register arrival. Repair then
  sees both modes at both corners (four scenes), with a 10 ps hold
  margin after the tree and 8 ps at global route.

Routing
-------

Signals route on M2 to M7 and clocks on M4 to M7. M1 is left to the cell
pins, and M8 and M9 carry the grid only. The M7 track grid of the
floorplan keeps every third track free, and ``flow/check_m7.py`` passes
on each routed DEF. The route stage stops before detailed routing if the
global route overflows or misses setup by more than 20 ps or hold by
more than 10 ps. Fillers and decaps (both Vt flavours, since gaps between
SLVT cells need the SLVT fillers) go in ahead of detailed routing. The
kit has no antenna rules, and ``check_antennas`` finds nothing.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - cells
     - hold cells
     - setup SS (ps)
     - hold FF (ps)
     - DRC
     - utilisation
   * - 1
     - first tree and route, functional repair only
     - 105,952 after the tree
     - 9,208
     - +47.9
     - +5.4, shift -85.0
     - 0
     - 63.0% after the tree
   * - 2
     - port buffers, shift-mode scenes in repair
     - 108,709
     - 11,277
     - +32.3
     - +9.6, shift +7.5
     - 0
     - 64.0%
   * - 3
     - all clock gates ICGx4, HB delay cells for hold, margins 10 and 8 ps
     - 104,150
     - 7,289
     - +46.1
     - +9.5, shift +9.5
     - 0
     - 62.5%
   * - 4
     - 30 ps slew aim, every port buffer kept
     - 105,046
     - 8,090
     - +51.3
     - +7.7, shift +10.3
     - 0
     - 62.6%

Runs 1 and 3 are timed by sign-off, runs 2 and 4 by the router on the
extracted layout. On run 3 the two agreed within 0.1 ps on functional
hold and sign-off read setup 10 ps better. DRC is the router's count
after detailed routing.

Run 1 met every functional check, but in shift mode clk_scan drives the
ring tree (about 60 ps of latency) and the core tree (about 180 ps)
together, and the ring-to-core data paths, which are crossings in
functional mode, missed hold:

.. code-block:: text

   fail hold/shift/SS: -0.11834 ns (at least 0), u_ring_node.cdc_wdata[11]$_DFFE_PP_/QN
        to u_ring_cdc.acc_wdata[11]$_SDFFE_PP0P_/D; 33 of 31184 endpoints miss
   fail output_hold/shift/SS: -0.037101 ns (at least 0), u_ring_node.rx_mode[0]$_SDFFE_PP0P_/QN to scan_out[7]
   fail port_buffers: 70 ports meet logic with no buffer or pad between: clk_scan, dl0_tdata[0], ...

The flow had repaired the functional mode alone, with scan_en left free.
From run 2 on, the clock-tree and routing stages read both SDCs as modes
and give the shift mode its own slow and fast scenes, so hold repair
covers it. ``buffer_ports`` puts a buffer on every switching port, and
clk_scan and test_mode, which it leaves out, get one by hand.

Run 2 had 11,277 hold cells, 5,421 of them in front of scan inputs,
where stitched neighbours sit on leaves that arrive up to 72 ps apart.
Run 3 allows the kit's HB delay cells for hold alone and lowers the
margins, which took the hold cells to 7,289 and the size down by 4,600
cells. Its GDS was the first that sign-off's LVS accepted. Until then
the merge read the DEF without the cell LEFs, and every flipped cell
landed one row off.

Run 3 left two misses. Sign-off found rst_ring_n without a port buffer,
because placement had buffered it, ``buffer_ports`` skipped it and
repair then removed that buffer. The project's slew check read 71.7 ps
at SS on five inner tree pins under the checkpoint gate. Run 4 keeps
every port buffer with dont_touch, buffers any input still without one,
and aims the tree at 30 ps, which brought the worst clock pin at SS to
55.4 ps.

Open
----

- The project's size check counts every placed cell, clock and hold
  cells too, and run 4 has 105,046 against the specification's ceiling
  of 100,000. Placement alone has 96,648. The back end adds 1,012 clock
  buffers, 144 port buffers and 8,090 hold cells, and repair takes out
  about 850 of the placement's buffers. Hold cells would
  fall most if the chains were stitched within each clock-gate branch,
  which is a change to the scan stitching.
- Utilisation is 62.6% against the check's 62%.
- The clock trees are built on the functional mode only. Shift mode is
  timed and repaired on the same trees.
