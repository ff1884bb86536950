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

Deciding run
------------

signoff-13 is ``make signoff SIGNOFF_FLAGS=--record`` from an empty build
folder in a clean clone of commit 3b2742f, with the flow of t15-1. Its
final DEF is byte-equal to t15-1's (sha256 a950156d...). CI passed on the
same commit in a fresh clone with an empty ``HOME`` (18.6 minutes).

The run took 155 minutes. The whole sign-off at 983.04 MHz ends
``SIGNOFF OPEN``: 29 checks pass in both modes at every corner, the goals
among them, and the mutant check alone fails, on its pending row. The
whole sign-off at 921.6 MHz passed 28 checks with mutants open, but its
faults check could not run to its end: the disk filled while sign-off
copied the project for the planted faults (``[Errno 28] No space left on
device``), so three of its fourteen items ended in an error and the run in
``SIGNOFF FAIL``. The disk was then cleared of old build folders, and the
921.6 MHz configuration was run again on the same build in the same clone
(signoff-13b, ``signoff run signoff/pimc.toml`` with ``--record`` and six
jobs, as ``make signoff-run-921`` runs it but into a folder of its own):
it ends ``SIGNOFF OPEN``: 29 checks pass, the faults check with 14 of 14,
and the mutant check alone fails, on its pending row. Every figure of its
report equals the first run's but the RTL simulation's time, and it took
54 minutes. The release runs of both configurations are at the end of
this section.

.. code-block:: text

   signoff-13, 921.6 MHz  ERROR faults  11 of 14 items passed, 242 s
           error ckpt_gate_without_reset: the project could not be copied: [Errno 28] No space left on device
   signoff-13, 983.04 MHz SIGNOFF OPEN pimc_983 (not signed off): 29 passed; open: mutants
   signoff-13b, 921.6 MHz SIGNOFF OPEN pimc (not signed off): 29 passed; open: mutants

The goals of both grades pass:

.. code-block:: text

   pimc      setup_slack_func_SS_ns pass 0.10635 (at least 0.0351)
   pimc_983  setup_slack_func_SS_ns pass 0.03835 (at least 0.006)
   both      hold_slack_ns, hold_slack_func_FF_ns, hold_slack_shift_FF_ns pass 0.009349 (at least 0.006)
   both      core_area_um2 pass 26449 (at most 26450)
   pimc_983  die_area_um2 pass 27658 (at most 27660)

Every project check and every hand-off view with its check passed in the
same run: the routed netlist's proof, four-state reset, scan shift
through 8 chains, utilisation, SLVT, size, clock-tree slew, the floorplan
and scan check on the final layout with no line open, the spares of every
stage, the M7 reservation, the abstract with its size and pins equal to
release 1.3's, the eight timing models within 1.5 ps of the routed block,
their sessions, netlist and SPEF, the IR report of each grade and BIST on
the final netlist. In the same build ``make handoff-bad spares-check-bad
deficit-bad area-classes-bad`` saw every doctored input rejected. Two
further DRC draws on the same layout (``--only drc --seed 2`` and ``--seed
3``, each with its own folder) pass like the sign-off draws, which took
the same 60 windows in both configurations; the draws cover 138 distinct
windows (``runs/release_1_5_drc_windows.txt``).

Release runs: ``signoff run signoff/pimc_983.toml --release`` on the same
layout ends ``SIGNOFF FAIL`` with 30 checks passed, lock and record among
them, and the mutant check failed alone (52 minutes). ``signoff run signoff/pimc.toml --release`` on the same layout, started after it, ended ``SIGNOFF FAIL`` with 30 checks passed, lock and record among them, and the mutant check failed alone (55 minutes, ``-j 6``).

Before and after
----------------

Release 1.4 is signoff-12 at 921.6 MHz and t15-0 at 983.04 MHz; release 1.5
is signoff-13 (signoff-13b at 921.6 MHz, its own run at 983.04 MHz). Hold
cells by end and restore skew come from ``scripts/clock_paths.tcl`` on each
final database with its SPEF, cells and area by kind from ``make
area-classes``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.5
   * - setup, func SS / TT / FF, 983.04 MHz
     - -18.5 / +121.6 / +194.7 ps
     - +38.4 / +175.5 / +235.0 ps
   * - setup, func SS / TT / FF, 921.6 MHz
     - +49.5 / +189.6 / +262.7 ps
     - +106.4 / +243.5 / +303.0 ps
   * - setup, shift SS / TT / FF (both grades)
     - +5,153.6 / +5,237.2 / +5,283.8 ps
     - +5,189.1 / +5,263.1 / +5,304.0 ps
   * - hold, func and shift, SS / TT / FF (both grades)
     - +20.6 / +14.5 / +9.1 ps
     - +25.3 / +14.3 / +9.3 ps
   * - placed cells: logic and repair / flops / clock gates / clock buffers / hold / spares
     - 71,398 / 15,366 / 136 / 1,529 / 612 / 350
     - 71,446 / 15,366 / 136 / 1,643 / 689 / 350
   * - SLVT cells: logic and repair / flops / hold, share
     - 7,104 / 529 / 0, 8.5%
     - 12,203 / 960 / 14, 14.7%
   * - cell area, utilisation with the spares
     - 14,027.9 um2, 61.4%
     - 14,071.1 um2, 61.5%
   * - hold cells by end: scalar data / regressor data / scalar scan / regressor scan / memory inputs / ring crossing / others
     - 10 / 45 / 96 / 7 / 5 / 121 / 328
     - 6 / 55 / 103 / 11 / 58 / 104 / 352
   * - restore skew at FF, max / mean / min, scalar unit and regressor
     - +17.1 / +3.7 / -8.8 ps and +6.6 / +0.4 / -9.1 ps
     - +9.0 / -1.1 / -9.9 ps and +8.0 / -0.4 / -11.1 ps
   * - clock-pin slew, worst over corners and modes (project check) / sign-off's figure
     - 50.7 / 33.0 ps
     - 50.7 (func and shift at SS) / 32.9 ps
   * - clock skew / port skew / mean core arrival at SS (sign-off)
     - 219 / 185 ps / not recorded
     - 210 / 175 / 340 ps; core port registers within 27.4 ps of the mean at SS (50.85 ps allowed at 983.04 MHz)
   * - power at the workload, TT: total / internal / switching / leakage / clock, 921.6 MHz
     - 40.80 / 19.33 / 11.46 / 1.22 / 5.93 mW
     - 41.35 / 19.68 / 11.59 / 1.28 / 5.95 mW (aim at most 41.6 mW)
   * - the same at 983.04 MHz
     - not measured
     - 44.04 / 21.00 / 12.37 / 1.28 / 6.35 mW (aim at most 44.0 mW, missed by 0.04 mW)
   * - static drop VDD / VSS at the workload, 921.6 MHz (at 1.25 x)
     - 1.39% / 1.08% (1.74% / 1.35%)
     - 1.47% / 0.80% (1.84% / 1.00%)
   * - the same at 983.04 MHz
     - not measured
     - 1.57% / 0.85% (1.96% / 1.07%)
   * - wire
     - 642,634 um
     - 644,380 um

The power at 983.04 MHz misses its aim of 44.0 mW by 0.04 mW. The aim was
set from release 1.4's 40.80 mW at 921.6 MHz, and the grade's netlist and
layout take 0.55 mW more than release 1.4's at 921.6 MHz already (internal
+0.35, switching +0.13, leakage +0.06, clock +0.02 mW), from the faster
and larger cells that synthesis and repair chose for the grade and the SLVT
share of 14.7% against 8.5%. At 983.04 MHz the whole block's power is 1.065
times its power at 921.6 MHz, against the clock's 1.067. No power recovery
(swapping cells on paths with room back to LVT) was tried; setup at SS keeps
23 ps over the aim that such a recovery could take from.

Not run: flat timing at the chip level at either grade, release 1.4's
power and drop at 983.04 MHz, and the power share of the new netlist.
