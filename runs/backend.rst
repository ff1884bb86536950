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
   * - 5
     - chains grouped by clock gate and then by leaf, eleven V7 rows
     - 99,618
     - 2,619
     - +43.7
     - +8.1, shift +10.1
     - 0
     - 61.2%
   * - 6
     - placer keeps none of its buffers, fanout bound 64 (RTL 9b2c1ab)
     - 97,958
     - 3,677
     - +27.3
     - +9.7, shift +8.9
     - 0
     - 61.7%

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

Run 5: scan order and strap-end vias
------------------------------------

On run 4, 5,722 of the 8,090 hold cells sat in front of scan inputs. Of
the 15,353 links between stitched neighbours, 3,522 joined flops on
different clock-gate branches, and 2,856 of those had hold cells
(3,345 cells). Another 2,374 links within one gate's tree had 2,377
cells, on neighbours that hang on different leaves.

- ``flow/scan_stitch.tcl`` keeps the U path of each strip but takes the
  elements of one clock net together, in the order in which the path
  first meets them. Before the tree, the clock net of a flop is its
  gate's output.
- ``flow/scan_reorder.tcl`` runs in the clock-tree stage after the tree
  is built and before repair. It regroups each chain by leaf net the same
  way, keeping the chain's flops, its first and last element and every
  synchroniser's stages in order. It moved 8,679 scan inputs, and links
  between clock nets fell from 8,782 to 1,053.

The same run carries the grid fix for the seven V7.M7.EN.1 markers of
the first whole sign-off (``runs/signoff.rst``). The grid trims each M7
strap at the edge of the last M8 strap that it reaches, and the 13 rows
of the M7-M8 via array left 6 nm of M7 beyond the end cut. With
``-max_rows 11`` the end cut sits 84 nm inside the strap.

.. list-table::
   :header-rows: 1

   * - figure
     - run 4
     - run 5
   * - links between clock nets in the chains
     - 8,782 (after placement)
     - 1,053
   * - hold cells, all
     - 8,090
     - 2,619
   * - hold cells in front of scan inputs
     - 5,722
     - 773
   * - placed cells
     - 105,046
     - 99,618
   * - utilisation
     - 62.6%
     - 61.2%
   * - setup SS, router on the extracted layout
     - +51.3 ps
     - +43.7 ps
   * - V7.M7.EN.1 markers in sign-off's drc
     - 7
     - 0

Run 5 was built on the RTL of 20bcbfb with the flow of f0bd129. On it,
``signoff run --only drc,lvs`` passed lvs (7 of 7) and found no judged
drc marker in its 63 windows, the same windows that held the seven
markers. The project's size and utilisation checks pass on it
(99,618 cells against 100,000, 61.2% against 62%). The whole sign-off
was not run on run 5, because the RTL changes for DR-18 follow.

Run 6: size after the last RTL changes
---------------------------------------

The DR-18 re-init (RTL 37d6e8f) routed at 98,591 cells. The monitor fix
for the lost inject added one flop and a gate (RTL 1f139a3), and the
same flow then gave 100,602 cells, over the ceiling of 100,000. The
synthesised netlists differ by 165 cells. Placement differed by 1,661,
and repair rebuilt more logic behind the tree, so the spread between two
near-equal netlists is about 2,000 cells. A margin of a few hundred cells
does not hold.

We counted the cells of the 100,602-cell layout by the step that made
them. Timing-driven placement had kept 4,677 buffers of its own, and the
fanout bound of 32 had split 1,048 nets with 1,188 buffers. Hold cells
were 2,969. Of these, 428 stood in front of scan inputs. Most of the rest
pad the copies into the checkpoint flops of the scalar unit and the
regressor (843 and 437 cells in run 6). Those flops hang on the checkpoint clock
gate, whose subtree the tree builder clocks about 30 ps later than the
scalar unit's at FF, and a copy has no logic to absorb that.

We tried each candidate on the same placement or RTL, judging by cells
and setup slack at the router's final timing.

.. list-table::
   :header-rows: 1

   * - variant
     - cells
     - hold cells
     - setup SS (ps)
   * - flow of run 5 on RTL 1f139a3
     - 100,602
     - 2,969
     - +48.0
   * - no logic rebuilt in setup repair behind the tree
     - 99,876
     - 3,134
     - +32.4
   * - the same with a 25 ps skew bound on the tree
     - 100,103
     - 3,406
     - +34.1
   * - the same with the tree evened out after it was built
     - 100,764
     - 3,103
     - +29.4
   * - no rebuilt logic, placer keeps none of its buffers
     - 99,487
     - 3,897
     - +26.5
   * - the same with a fanout bound of 64
     - 97,053
     - 3,345
     - +32.6
   * - run 6 on RTL 9b2c1ab: placer keeps none of its buffers, fanout bound 64
     - 97,958
     - 3,677
     - +27.3
   * - run 6 with no logic rebuilt in setup repair
     - 97,740
     - 3,613
     - +18.2

The tighter skew bound and the evened tree both made hold worse, so the
tree settings stay as in run 5. The option that stops repair from
rebuilding logic belongs to the router alone and cost setup slack on
RTL 9b2c1ab, so run 6 leaves it out. ``flow/place.tcl`` now keeps none of
the timing-driven placer's buffers (``-keep_resize_below_overflow 0``)
and bounds fanout at 64. Run 6 is the layout of the final sign-off
(``runs/signoff.rst``). In run 6 the checkpoint copies take about 1,300
hold cells and the scan inputs 1,053, and a closer balance of the
checkpoint gate's subtree is the next place to take cells from.

Run 7: the checkpoint gate's subtree
-------------------------------------

Run 6 spent 932 hold cells on the copies into the checkpoint flops. We
timed the clock pins of every checkpoint flop against the register it
copies (FF, early arrival, after the tree). The checkpoint flops came 1.1
ps after their sources on average, so the tree was not far off. What left no
room is the uncommon path. The checkpoint gate and the scalar unit's gate
drive subtrees of their own, about 85 ps each, and 5% OCV on both sides
takes about 9 ps that the common-path credit cannot give back. Copies
(a single OAI22) and restores (an OA332 and an inverter) then meet the 10
ps hold margin together only inside a window of a few ps.

Trial trees without hold repair showed where that window lies. With the
checkpoint flops shifted against their sources in steps of 2 ps, the ends
under the margin were

.. code-block:: text

   shift (ps)        -6   -4   -2    0   +2   +4   +6
   copies             0    0    1   33  164  328  504
   restores         277   94   21    2    0    0    0

The tree stage now hangs the checkpoint gate on the net that clocks the
scalar unit's gate, tries no delay cell and each buffer size in front of it,
and keeps the one that leaves the fewest copy and restore ends under the
margin (``flow/cts.tcl``). On run 7 that was a BUFx6f with no end under the
margin, at a mean offset of -2.0 ps (10% to 90% of the pairs within -5.6
and +1.1 ps).

Hold repair itself added to the count. With the default it also pads ends
that already meet the margin narrowly: at the tree stage of run 7 it put 322
cells on copies that met 10 ps, and on global routes of run 6 it found 9
ends under 8 ps and inserted 1,413 cells, most of them in front of scan
inputs whose flops share a leaf. The stage hooks now ask it to pad only the
ends under the margin (``tools/hooks``). The die also became 1.4:1 in this
run (design review R-2), which changed the placement slightly.

Run 7 was built on RTL 9b2c1ab with the flow of b9bcde6 and read by
sign-off (``signoff run --only slack,electrical,clocks``,
``--only power,ir`` and ``--only drc,lvs,routing,placement,grid,macros``,
all passing) and by the project's checks (all passing).

.. list-table::
   :header-rows: 1

   * - figure
     - run 6 (signoff-4)
     - run 7
   * - cells (size check)
     - 97,958
     - 94,979
   * - hold cells
     - 3,677
     - 1,320
   * - on checkpoint copies / restores
     - 932 / 52
     - 24 / 0
   * - on scan inputs
     - 1,488
     - 184
   * - on memory pins
     - 478
     - 407
   * - on port and crossing registers
     - 265
     - 243
   * - on lane-to-scalar transport
     - 191
     - 222
   * - other
     - 271
     - 240
   * - utilisation
     - 61.7%
     - 61.0%
   * - SLVT share
     - 3.2%
     - 10.0%
   * - setup func SS / TT / FF (ps)
     - +33.6 / +215.1 / +280.2
     - +43.5 / +261.4 / +317.3
   * - hold func SS / TT / FF (ps)
     - +30.3 / +21.3 / +12.6
     - +16.9 / +10.9 / +5.0
   * - setup shift SS / TT / FF (ps)
     - +5,187.2 / +5,272.7 / +5,320.7
     - +5,104.0 / +5,207.2 / +5,267.0
   * - hold shift SS / TT / FF (ps)
     - +30.3 / +21.3 / +13.2
     - +16.9 / +10.9 / +5.0
   * - clock-pin slew, worst at SS (project check)
     - 53.9 ps
     - 55.2 ps
   * - power at the workload, TT / of it clock
     - 46.4 / 7.1 mW
     - 46.7 / 7.2 mW
   * - static drop VDD / VSS
     - 1.51% / 0.80%
     - 1.58% / 0.79%

The size check now passes by 5,021 cells (5.0%) and the utilisation check
by 1.0 point, against a spread of about 2,000 cells between two near-equal
netlists (run 6). Hold at FF is thinner, because the padding above the
margin is gone. The worst hold end is a lane-to-scalar transport register,
whose lane gate and the scalar unit's gate sit on different tree nets, at
+5.0 ps after the 8 ps hold uncertainty. The SLVT share rose at placement
already (9,321 SLVT cells after placement on the new outline, 5,643 in run
6), and we did not trace the placer's choice further. Power rose by 0.3 mW,
mostly internal and leakage, while the clock took about the same. The scan inputs' hold cells
did not come back: 184 in run 7 against 1,488 in run 6. The chains stay
grouped by clock leaf.

Run 8: chain 6 and the other gated subtrees
--------------------------------------------

The floorplan check in CI failed on the placement of run 7: chain 6 ended
after 942 flops. Placement repair had put a CKINVDCx20 on the scan output
of ``u_engine.u_scalar.ma_re[9]``, and the chain tracing in the scan
reorder and in the check followed BUF, INV and HB cells only. The chain
still shifted (the scan simulation passed), but the reorder after the tree
left 1,242 flops of it in placement order. Both now follow the kit's clock
inverters too (36b73d0). Run 8a is run 7 with that fix.

Run 8a then had the worst hold at FF on the lane-to-scalar transport,
whose lane gates sit on other tree nets than the scalar unit's gate, and
222 hold cells there. The step of run 7 is now made for every gate that
drives such exchanges: the checkpoint gate, the three lane gates and the
basis generator's gate, each in turn. Its measure is the count of all
register D and SI ends under the 10 ps margin at FF, and a delay cell is
only kept if setup at SS loses no more than 5 ps. In run 8b this took the
ends under the margin before hold repair from 1,597 to 993:

.. code-block:: text

   cts: u_engine.u_ckpt_gate.u_icg behind BUFx6f_ASAP7_75t_L, register ends under 10 ps from 1597 to 1244
   cts: u_engine.g_lane_gate[0].u_gate.u_icg behind BUFx12f_ASAP7_75t_L, register ends under 10 ps from 1244 to 1190
   cts: u_engine.g_lane_gate[1].u_gate.u_icg behind BUFx12f_ASAP7_75t_L, register ends under 10 ps from 1190 to 1143
   cts: u_engine.g_lane_gate[2].u_gate.u_icg behind BUFx8_ASAP7_75t_L, register ends under 10 ps from 1143 to 1084
   cts: u_basis.u_gate.u_icg behind BUFx8_ASAP7_75t_L, register ends under 10 ps from 1084 to 993

Both were read by ``signoff run --only slack`` and run 8a also by the
project's checks (all passing).

.. list-table::
   :header-rows: 1

   * - figure
     - run 7
     - run 8a
     - run 8b
   * - cells
     - 94,979
     - 95,035
     - 94,585
   * - hold cells
     - 1,320
     - 1,223
     - 911
   * - on scan inputs / transport / copies
     - 184 / 222 / 24
     - 95 / 215 / 4
     - 111 / 20 / 32
   * - setup func SS (ps)
     - +43.5
     - +49.7
     - +45.4
   * - hold func SS / TT / FF (ps)
     - +16.9 / +10.9 / +5.0
     - +18.8 / +12.8 / +2.7
     - +21.9 / +13.6 / +5.0

Run 8b's flow (9f40395) is the one of the final sign-off. Its worst hold
at FF is a lane memory's data input, no longer a register exchange.

Placement by unit
-----------------

``runs/pimc_units.png`` is release 1.0's placement (the placed DEF of run
signoff-5) with every cell coloured by its RTL unit, the eight macros
labelled and the cell count of each unit in the legend. It was drawn by
``make units-picture`` (``flow/units_picture.py``) with ``UNITS_DEF`` set
to that DEF. The 2,806 cells shown as clock tree and repair are the
placement's repair buffers, because the tree and hold cells are added
later. Lane 1 is placed in two parts: 5,321 of its 12,268 cells lie west
of x = 60 um beside lane 0, and the rest lie under its own memories.

Open
----

- The gate delay cells are chosen on placement parasitics at the tree
  stage. Routing moves the hold slack by a few ps, and the margin at FF is
  about 5 ps at sign-off, with the 8 ps hold uncertainty on top.
- The clock trees are built on the functional mode only. Shift mode is
  timed and repaired on the same trees.
