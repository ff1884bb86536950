Release 1.5 layout runs
=======================

Release 1.5 is one layout closed at 983.04 MHz (``clk_core`` 1.017 ns)
and signed off at both speed grades. The RTL stays frozen at b274d7f,
and the outline, pins, bump map, grid, M7 reservation, the 350 spares and
their grid, the corners, uncertainties, OCV and port budgets are release
1.4's. Every run below was built with eight threads and judged on
sign-off's own timing (``signoff run CONFIG --only
corners,parasitics,slack``, each grade into its own folder) before the
deciding run.

Deficit at the grade
--------------------

Release 1.4's layout, rebuilt from its commit (final DEF byte-equal to
signoff-12's, sha256 d9017b8b...), was timed with the grade's constraints
on sign-off's parasitics (run t15-0). It reads -18.5 ps at SS, with 193
of 31,366 setup ends failing by 1,423 ps in all. Hold does not depend on
the period and stays at +9.1 ps. ``make deficit`` sorts the ends by kind
and splits the worst path of each kind:

.. list-table::
   :header-rows: 1

   * - kind
     - failing ends (units)
     - worst
     - launch / capture / credit (ps)
     - clock to Q, cells, wires (ps)
     - cells on the failing paths, LVT among them, their area
   * - lane products (stages 2 and 3: the three real products and the complex sum)
     - 102 (lanes 0, 1, 2: 34, 37, 31)
     - -18.5 ps
     - 389.3 / 330.9 / 49.8
     - 66.0, 905.4, 2.3
     - 1,288, 574, 183.2 um2
   * - scalar datapath (multiplier stages, normaliser)
     - 40
     - -15.7 ps
     - 360.7 / 301.5 / 36.3
     - 50.2, 900.1, 6.0
     - 444, 188, 65.1 um2
   * - port paths (``ul_in_tvalid``, ``dl0_tvalid`` into the sample control and the stream input)
     - 9
     - -15.6 ps
     - 901.0 (input delay from the mean arrival) / 297.0 / 0
     - 0, 356.7, 7.3
     - 54, 39, 7.5 um2
   * - reciprocal
     - 22
     - -14.3 ps
     - 355.5 / 302.0 / 41.5
     - 60.6, 898.2, 4.7
     - 318, 173, 46.3 um2
   * - basis generator
     - 6
     - -12.7 ps
     - 355.4 / 301.4 / 48.1
     - 82.0, 886.9, 4.7
     - 147, 67, 20.8 um2
   * - buses between units (sequencer operands into the scalar unit, lane transport)
     - 14
     - -12.5 ps
     - 359.5 / 302.5 / 22.4
     - 68.7, 849.8, 23.0
     - 243, 83, 36.1 um2

None of the lanes' one-cycle accumulator loops fails (worst +33.3 ps), nor
does any memory input or output path (worst +329.2 and +428.6 ps) or ring
crossing bound (+532.0 ps). Every failing path is cell delay: the wires
take 2 to 23 ps of it. The clock costs the paths that cross units most,
because their two ends share little of the tree (22.4 ps of credit against
about 40 to 50 ps inside a unit). The cells on the failing paths cover
about 360 um2, so sizing all of them one step up would cost more than the
100 um2 budget, while 1,124 of them are LVT and can move to SLVT at no area.

Fixes
-----

Every failing path is cell delay, so each kind was taken first to the
means that cost no area: faster cells at the same function. Two ways were
tried, each on the same flow and outline.

Run t15-2 keeps release 1.4's netlist, synthesised against 1.085 ns
(byte-equal to signoff-12's), and lays it out with every stage repairing
against 1.017 ns and the ECO stage at a 25 ps margin. The layout's repair
closes every kind by threshold, sizing and buffering, to +17.7 ps at
sign-off, but it costs 121.3 um2 over release 1.4: sizing, threshold and
repair buffers +72.8 um2, flops sized up from their scan swap +30.1 um2 and
hold cells +17.7 um2 (851 cells), with the SLVT share at 17.3%. The setup
part alone, about 103 um2, is over the 100 um2 budget, and the stage's own
timing stopped at +11.2 ps against its 25 ps margin.

Release 1.4's netlist was synthesised against 1.085 ns, and synthesis
stops once its own estimate meets the clock ("met with 1 ps to spare").
Against 1.017 ns it gives 83,753 cells and 12,203.4 um2, 0.4 um2 more than
release 1.4's 12,203.0 um2 and well under the 50 um2 allowed, with 9,227
SLVT cells against 8,174, and its estimate again meets the clock with 1 ps
to spare. It keeps every register under its name (the routed netlist's
proof passes). Run t15-1 lays it out with the same flow as t15-2. It is
the layout of release 1.5.

The ECO stage's setup margin is the grade's aim of +15 ps plus the largest
gap seen between the stage and sign-off, 25 ps in place of 45 ps. On
release 1.4's trial layouts the stage read 9.7, 7.4, 5.9, 7.3 and 5.2 ps
under sign-off (t14-4 to t14-8, *Release 1.4 layout runs*); the margin
keeps the aim even if a new layout had the largest gap the other way.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - global route after repair: WNS / hold (ps), overflow
     - final, stage timing: setup SS / hold FF (ps)
     - sign-off at 1.017 ns: setup SS / hold (ps)
     - cell area over release 1.4, SLVT
   * - t15-0
     - release 1.4's layout (signoff-12)
     - +23.4 / +8.4, 0 (at 1.085 ns)
     - +44.3 / +8.6 (at 1.085 ns)
     - -18.5 / +9.1
     - 0, 8.5%
   * - t15-2
     - release 1.4's netlist, every stage at 1.017 ns, ECO margin 25 ps
     - +11.2 / +8.4, 0
     - +11.2 / +9.9
     - +17.7 / +8.1
     - +121.3 um2, 17.3%
   * - t15-1
     - synthesis and every stage at 1.017 ns, ECO margin 25 ps
     - +24.1 / +8.4, 0
     - +30.8 / +10.1
     - +38.4 / +9.3 (+106.4 at 1.085 ns)
     - +43.2 um2, 14.7%

The ECO stage of t15-1 read +30.8 ps before its repair, over its margin,
and sized nothing; sign-off read 7.6 ps more than the stage. The worst end
of each kind at 1.017 ns, from ``make deficit`` on each run's sign-off
timing, with the worst path's cells and clock to Q:

.. list-table::
   :header-rows: 1

   * - kind
     - t15-0
     - t15-2
     - t15-1
     - worst path of t15-1 against t15-0
   * - lane products
     - -18.5 ps
     - +21.9 ps
     - +38.4 ps
     - cells 905.4 to 848.6 ps, clock to Q 66.0 to 48.5 ps
   * - scalar datapath
     - -15.7 ps
     - +36.4 ps
     - +39.8 ps
     - cells 900.1 to 848.7 ps
   * - port paths
     - -15.6 ps
     - +25.3 ps
     - +63.9 ps
     - cells 356.7 to 273.8 ps
   * - reciprocal
     - -14.3 ps
     - +42.8 ps
     - +41.5 ps
     - cells 898.2 to 840.5 ps
   * - basis generator
     - -12.7 ps
     - +44.6 ps
     - +51.2 ps
     - cells 886.9 to 827.6 ps
   * - buses between units
     - -12.5 ps
     - +17.7 ps
     - +46.1 ps
     - cells 849.8 to 837.0 ps, clock to Q 68.7 to 51.3 ps
   * - lane accumulator loops
     - +33.3 ps
     - +122.5 ps
     - +111.3 ps
     - not failing
   * - memory inputs / outputs, crossing bounds
     - +329.2 / +428.6 / +532.0 ps
     - +175.2 / +436.4 / +472.2 ps
     - +315.1 / +461.7 / +586.8 ps
     - not failing

So every kind was answered by faster cells: in t15-2 by the layout's
threshold swaps, sizing and buffers, in t15-1 by synthesis against the
grade's period and then the same repair with less to do. The buses between
units, whose two ends share the least of the tree, gained least from the
layout's repair alone (+17.7 ps) and most from synthesis; they needed no
change of clock arrival in t15-1. No placement was changed by hand: the
fences, the tree rules and the scan order are release 1.4's. No RTL change
was needed, and the accumulator loops stay one cycle.

Area by fix class, from ``make area-classes`` on each final layout
against its own synthesised netlist:

.. list-table::
   :header-rows: 1

   * - class
     - release 1.4 (signoff-12)
     - release 1.5 (t15-1)
     - change
     - budget
   * - synthesis
     - 12,203.0 um2
     - 12,203.4 um2
     - +0.4 um2
     - 50 um2
   * - scan swap (flop sizes from synthesis)
     - 1,143.3 um2
     - 1,154.1 um2
     - +10.8 um2
     - with synthesis
   * - setup sizing and threshold / repair buffers / cells removed by repair
     - +20.8 / 311.9 / -16.1 um2
     - +33.7 / 326.2 / -13.7 um2
     - +29.6 um2 together
     - 100 um2
   * - hold cells
     - 612 cells, 50.2 um2
     - 689 cells, 55.2 um2
     - +5.0 um2
     - 50 um2
   * - clock tree, tie cells, spares
     - 257.1 / 21.4 / 36.2 um2
     - 254.6 / 21.4 / 36.2 um2
     - -2.5 um2
     -
   * - cell area in all
     - 14,027.9 um2
     - 14,071.1 um2
     - +43.2 um2
     -

Utilisation is 61.5% with the 350 spares (61.4% in release 1.4), under the
62% bar, and every spare is placed.
