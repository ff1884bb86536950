Release 1.3 ECO runs
====================

Release 1.3 adds the mask of the divergence interrupt (*Specification of the
PIM canceller*, section Interrupt mask) as a metal-only ECO, named
``irq_mask``, on release 1.2's routed database. The RTL and bench change is
``eco/irq_mask.patch`` on a copy of the frozen sources; the layout change is
``eco/irq_mask.tcl`` and the routing scripts beside it. The start is release
1.2's final layout as make rebuilds it, checked against the committed
fingerprint of signoff-10's base layers before the edit (``make eco-base``).

The change
----------

The patched RTL gives ``u_regfile`` two registers, ``irq_mask`` and the line
register ``irq_line``, the CTRL read-back of bit 5 and VERSION 0x0002. We
mapped it onto 18 spare cells of the four groups beside the register file
by hand, from the netlist's existing nets. A random simulation of the routed
netlist against the patched RTL's synthesis (8,192 vectors, the address
bits biased to the decoded registers) found the existing decode nets
(``write_ctrl``, CTRL and the address terms of VERSION) and showed every
register of ``u_regfile`` and the synchroniser equal before any route was
made; sign-off's own equivalence check proves it later.

.. list-table::
   :header-rows: 1

   * - function
     - spares
     - existing nets tapped
   * - ``irq_mask`` (phase true) with its scan multiplexer
     - ``spare_4_0``: flop, AO22, INV; NOR2 for the next value
     - ``clknet_leaf_60__0938_``, ``net18023`` (scan enable), ``net17601`` (reset)
   * - set and hold term of the mask
     - ``spare_5_0``: NAND2 (set), AO22 (clear or hold)
     - ``u_regfile._0415_`` (write of CTRL), ``_0897_`` and ``_0898_`` (write data bits 5 and 6)
   * - line register (phase inverted) with its scan multiplexer
     - ``spare_3_0``: flop, AO22, INV; NOR2 and INV for the next value; ``spare_4_0``: NAND2 for its enable
     - ``clknet_leaf_86__0938_``, ``net18104`` (scan enable), ``_0740_`` (IRQ[0]), ``net17323`` (reset, inverted)
   * - the synchroniser's input
     - none
     - ``u_ring_node.u_irq_sync._05_/B`` moves from ``_1071_`` to the line register's QN
   * - CTRL bit 5 read-back
     - ``spare_2_0``: NOR2, AO22 ahead of ``acc_rdata[5]``
     - ``u_regfile._0292_``, ``u_regfile._0787_``, ``u_regfile._0795_``
   * - VERSION bit 0 cleared, bit 1 set
     - ``spare_3_0``: NAND2 as inverter and OAI21 into B2 and B3 of the bit 0 OA332; ``spare_4_0``: OAI21 and INV into A1 of the bit 1 AO32
     - ``u_regfile._0270_``, ``u_regfile._0193_``, ``u_regfile._0462_``, ``u_regfile._0320_``
   * - scan
     - both registers join chain 3 after ``u_regfile.cfg_shift2[1]``, line register first
     - ``_0088_``, and ``u_rescue.ckpt_count[3]/SI`` moves to the mask's QN

Every tapped net lies on M1 to M6 in the start's DEF. The reset and scan
enable nets are leaves of their trees, not trunks (DR-30). The mask flop
stores its true value, so its QN feeds the line's enable, the read-back
and the next scan element as ``not irq_mask``. The line flop stores its
complement, so its QN is the line itself and reaches the synchroniser's
first stage through that stage's own reset gate alone, as ``IRQ[0]`` did in
release 1.2. The table of used spares is ``runs/release_1_3_spares.csv``,
and the table of changed nets with the pins each gained and lost and its
wire on each layer is ``runs/release_1_3_nets.rst``. Both are copies of the
ECO's build output (``make eco-records``).

The patched RTL's synthesis with the frozen script has 83,770 cells against
release 1.2's 83,416; ``u_regfile`` has 1,021 against 1,030. The resynthesis
moves cells in units that the change does not touch (``u_engine`` +286), so
the spare count of 18 cells is the change's own size, not that difference.

Routing
-------

The router reroutes neighbours and trunks of any net it reaches, and
fixed wires do not hold it. So ``eco/irq_mask_route.tcl`` reads the edited
DEF into a scratch session, turns every net outside the ECO into a special
net whose wire shapes become special wires, and routes only the 44 ECO nets
on M2 to M6. ``eco/splice_def.py`` puts their wiring into the edited DEF and
compares every shape on M7, M8, M9, V6, V7 and V8, in every net, with the
start; it stops on any difference. A routing check of the whole spliced
layout follows (``eco/irq_mask_check.tcl``), read against the start's own
check, which has no violation.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - violations beside ECO wires in the whole layout
     - cause
   * - eco13-1
     - held nets as special wires from the wire walk
     - 33 (end-of-line keep-out and spacing on M2 and M4)
     - the walk leaves out the router's metal patches (138,270 RECT entries), and a special wire has no line ends
   * - eco13-2
     - every held segment 0.031 um longer
     - 68, and 3 left in the scratch route
     - the longer ends blocked pin access
   * - eco13-3
     - the neighbours of eco13-1 left regular
     - stopped by the splice: 36 shapes of ``net17493`` lost on M7 and V6
     - a regular net with wire above the top routing layer is routed anew; 7 of the 10 moved
   * - eco13-4
     - the neighbours' segments 0.031 um longer, in rounds
     - 6, the same two places in four rounds
     - metal patches of the neighbours
   * - eco13-5
     - the patches held as special rectangles (``eco/def_patches.py``)
     - 2, both between ``eco_rdata0_term`` and ``u_regfile._0462_``
     - the bit 0 term moved B2 of the OA332 alone, so its adjacent pins B2 and B3 sat on two nets
   * - eco13-6
     - B3 in place of B2
     - 2, the same place
     - as eco13-5
   * - eco13-7
     - B2 and B3 on one new net, ``_0462_`` or the address (NAND2 as inverter and OAI21)
     - 0 in round 1
     -

Eco13-3 is the case of DR-30 in small: left regular, the reset trunk
``net17493`` would have lost its M7 wires, and the splice's comparison
stopped the run. The ECO's make rule keeps the rounds of eco13-4, so a
violation beside an ECO wire makes its neighbours' segments longer in the
next round, and four rounds without a clean check fail. The layout of
release 1.3 routed clean in the first round. The edit first failed on the
tie nets, which are dont_touch and so refuse a disconnected pin; the script
lifts a tie net's dont_touch for the disconnection and puts it back.

The final session reads the spliced DEF back into a database. A DEF carries
no dont_touch, so the session sets it again on the 299 unused spare gates
and on the tie nets, as the spare stage set them; the project's spare count
found the loss on the first layout.

Against release 1.2
-------------------

Release 1.2's figures are those of signoff-10, release 1.3's those of the
deciding run signoff-11, on the same base layers (the working build's run
signoff-eco-a gave the same figures). The leaves' slew and spread of arrival
come from the ECO's final session (``timing_start.txt`` and
``timing_eco.txt``, the router's extraction).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - placed cells, of them hold cells
     - 89,132, 919
     - 89,132, 919
   * - spare cells, used
     - 350, 0
     - 350, 18 (332 left for later changes)
   * - cells added, removed, moved, resized
     -
     - 0, 0, 0, 0 (sign-off's frozen check)
   * - nets rerouted
     -
     - 44 (goal at most 60)
   * - wire, vias
     - 642,916 um, 1,022,088
     - 643,519 um, 1,022,458; M7 37,603 um in both
   * - setup at SS, TT, FF (``func``)
     - +35.1, +208.6, +276.4 ps
     - +35.1, +208.6, +276.5 ps
   * - hold at SS, TT, FF (``func``)
     - +14.0, +10.8, +4.3 ps
     - +14.0, +10.8, +4.3 ps
   * - setup and hold at SS in ``shift``
     - +5,173.5, +14.0 ps
     - +5,173.5, +14.0 ps
   * - ``clknet_leaf_86__0938_``: sinks, slew, spread at SS and FF
     - 18, 28.7 ps, 1.1 and 0.9 ps
     - 19, 31.8 ps, 0.8 and 0.7 ps
   * - ``clknet_leaf_60__0938_``: sinks, slew, spread at SS and FF
     - 20, 29.6 ps, 0.7 and 0.6 ps
     - 21, 32.0 ps, 0.6 and 0.6 ps
   * - clock-tree slew, project check
     - 49.9 ps worst (SS)
     - 49.9 ps worst (SS)
   * - power at the workload, TT (clock tree)
     - 40.93 mW (5.83)
     - 40.94 mW (5.83)
   * - static drop VDD, VSS
     - 1.59%, 1.03%
     - 1.59%, 1.03%
   * - DRC
     - no judged marker in 60 windows, 141 over three draws
     - no judged marker in the sign-off draw and sixteen further draws (seeds 11 to 26), 262 distinct windows, which hold every one of the 2,185 wire and via shapes of the ECO's nets

The worst ECO path sits far from every limit: the line register's D input
has +550 ps of setup at SS and +10.4 ps of hold at FF, the mask's +411 and
+46.0 ps (router's extraction). The mask's QN runs from x = 69 to 155 um
to five loads, and its slew at the read-back NOR2 is the block's worst,
259 ps at SS against the limit of 320 ps (signoff-11, electrical
check); a spare buffer was not spent on it.

DRC windows
~~~~~~~~~~~

Sign-off's DRC draws 60 of the die's 300 windows a run. We ran sixteen
further draws on the ECO's layout (``make eco-drc-draws``, seeds 11 to 26,
each about ten minutes) and listed their windows with
``scripts/drc_windows.py --cover`` against the ECO's wire and via shapes
(``eco/eco_shapes.py``). Three draws held 57% of the shapes, nine held 84%,
and the sixteen held all 2,185 shapes of the 41 routed ECO nets, in 262
distinct windows (``runs/release_1_3_drc_windows.txt``, which lists every
window of every draw). Each draw found no judged marker. The draws ran on the
layout of the working build, whose final DEF is byte-equal to that of
signoff-11 (see *Sign-off runs*); its GDS equals that run's but for the
cells' dates (``eco/gds_same.py``).

Changed nets
------------

.. include:: release_1_3_nets.rst
