Release 1.6 layout runs
=======================

Release 1.6 lays the block out again for one RTL change: the engine holds
``LAMBDA``, ``INIT_ENERGY`` and ``GAMMA_MIN`` for the whole of each
command (commit 05526af; *Filter engine*, section Commands). The
outline, pins, bump map, grid, M7 reservation, the 350 spares and their
grid, the fences, the tree rules, the scan order, the corners,
uncertainties, OCV and port budgets, and the flow with its ECO stage
margin of 25 ps are release 1.5's. Every run below was built with eight
threads and judged on sign-off's own timing (``signoff run CONFIG --only
corners,parasitics,slack``, each grade into its own folder) before the
deciding run.

Reason for the change
---------------------

The scalar unit took the forgetting shift combinationally at each step
that issues an offset (the forgetting steps, the mismatch check and the
chain that forms ``lambda^TAPS INIT_ENERGY``), and reloaded its
normalised copies of ``INIT_ENERGY`` and ``GAMMA_MIN`` in every cycle of
its clock. A register write performed while a command ran therefore
reached the steps after it and not those before. At the ports a
``LAMBDA`` write in mid-update left the output 1 LSB off the model under
either order from some 30 to 300 samples later, and an ``INIT_ENERGY``
write in the first cycles of a cold start or predictor re-init started
the forward and backward energies from different values, after which the
block failed a check and rolled back where the model, with either value,
has no event. The interface lets a write during an update apply to it or
only to the next one, but not to part of it.

The three copies now load only while no command runs (``running`` of the
sequencer low), so every step of a command uses the values of the cycle
in which the engine accepted it. The engine unit bench gained a second
set of vectors for each ``LANES`` in which the three registers are written
with a quarter of the updates and restores, before the command or in a
random cycle of it, and with every cold start and re-init in one of its
first five cycles; the model runs each command with the values written
before it started (``make -C tests/engine``):

.. list-table::
   :header-rows: 1

   * - RTL
     - LANES 3
     - LANES 4
     - LANES 5
   * - release 1.5 (b274d7f)
     - 386 of 405 results differ
     - 380 differ
     - 375 differ
   * - release 1.6 with the ``LAMBDA`` copy taken out again
     - 379 differ
     - not run
     - 370 differ
   * - release 1.6 with the ``INIT_ENERGY`` copy loaded in every cycle again
     - 386 differ
     - not run
     - 375 differ
   * - release 1.6 with the ``GAMMA_MIN`` copy loaded in every cycle again
     - 6 differ, in flag 0 alone
     - not run
     - 8 differ, in flag 0 alone
   * - release 1.6 (05526af)
     - all 405 equal
     - all 405 equal
     - all 405 equal

The first set, with the configuration held, passes on both RTLs. Each
row was run in Verilator; the last also in the simulator.
The ``GAMMA_MIN`` split shows only in flag 0, and only with a floor of
0xFFFF among the written values, which fails the likelihood check of
nearly every stage; at the ports the flags of the stages are ORed into
one event and the split is not seen.

Synthesis and layout
--------------------

Synthesis of 05526af at 1.017 ns gives 84,270 cells and 12,226.9 um2
(``make area-classes``), against 83,761 cells and 12,203.4 um2 for
b274d7f in the same build. Four of the new cells are the ``LAMBDA`` copy;
the scalar unit has 554 cells more and the other units 45 fewer in all,
since synthesis maps the scalar unit anew around the enabled copies. The
netlist again meets the clock with 1 ps to spare by synthesis's own
estimate.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - global route after repair: WNS / hold (ps), overflow
     - final, stage timing: setup SS / hold FF (ps)
     - sign-off at 1.017 ns: setup SS / hold (ps)
     - cell area over release 1.5, SLVT
   * - t15-1
     - release 1.5 (signoff-13)
     - +24.1 / +8.4, 0
     - +30.8 / +10.1
     - +38.4 / +9.3 (+106.4 at 1.085 ns)
     - 0, 14.7%
   * - t16-1
     - RTL of 05526af, flow of release 1.5
     - +16.7 / +8.3, 0
     - +20.0 / +10.1
     - +28.3 / +8.2 (+96.3 at 1.085 ns)
     - +13.1 um2, 12.9%

The ECO stage of t16-1 read +4.8 ps before its repair, under its margin,
sized 102 cells to reach +20.2 ps and added 83 hold cells; sign-off read
8.1 ps more than the stage, inside the 25 ps that the margin allows for.
The worst end of each kind at 1.017 ns, from ``make deficit`` on t16-1's
sign-off timing: buses between units +28.3 ps (from the sequencer's
``nin_stage`` to the scalar unit's normaliser input), lane products +33.0,
scalar datapath +34.4, reciprocal +34.6, port paths +34.9, basis
generator +45.6, other units +46.0 and the lane accumulator loops +117.2
ps. No end fails, and none of the worst paths touches the new copies.

Area by fix class, from ``make area-classes`` on each final layout
against its own synthesised netlist:

.. list-table::
   :header-rows: 1

   * - class
     - release 1.5 (t15-1)
     - release 1.6 (t16-1)
     - change
   * - synthesis
     - 12,203.4 um2
     - 12,226.9 um2
     - +23.5 um2
   * - scan swap (flop sizes from synthesis)
     - 1,154.1 um2
     - 1,154.2 um2
     - +0.1 um2
   * - setup sizing and threshold / repair buffers / cells removed by repair
     - +33.7 / 326.2 / -13.7 um2
     - +36.3 / 299.5 / -0.6 um2
     - -11.0 um2 together
   * - hold cells
     - 689 cells, 55.2 um2
     - 668 cells, 54.5 um2
     - -0.7 um2
   * - clock tree, tie cells, spares
     - 254.6 / 21.4 / 36.2 um2
     - 258.7 / 18.5 / 36.2 um2
     - +1.2 um2
   * - cell area in all
     - 14,071.1 um2
     - 14,084.2 um2
     - +13.1 um2

Utilisation is 61.6% with the 350 spares (61.5% in release 1.5), under the
62% bar, and every spare is placed. Placed cells are 89,494 against
89,630, hold cells 668 against 689, and the SLVT share 12.9% against
14.7%.

Deciding run
------------

signoff-14 is ``make signoff SIGNOFF_FLAGS=--record`` from an empty build
folder in a clean clone of commit 9be79fd, with the flow of t16-1. Its
final DEF is byte-equal to t16-1's (sha256 4606f3ec...), and so is its
synthesised netlist. CI passed on the same commit in a fresh clone with an
empty ``HOME`` (35.9 minutes, while the sign-off ran), and again on
edee699, which adds the engine unit bench to CI (38.6 minutes, the same).

The run took 310 minutes on this machine, whose runs took about
twice as long as release 1.5's; the 921.6 MHz sign-off alone took 137
minutes. The whole sign-off at 921.6 MHz ends ``SIGNOFF OPEN``: 29 checks
pass in both modes at every corner, the goals and the planted faults (14
of 14) among them, and the mutant check alone fails, on its pending row.
The whole sign-off at 983.04 MHz ends ``SIGNOFF OPEN`` in the same way: 29
checks pass, and the mutant check alone fails, with the same six survivors. Every project check and every hand-off view with its check passed
in the same run (*Whole sign-off of the routed block*, section Release
1.6).

Two further DRC draws on the same layout (``--only drc --seed 2`` and
``--seed 3``, each with its own folder, drc16-seed2 and drc16-seed3, on
t16-1's build) pass like the sign-off draws; the sign-off draws of both configurations took the same 60 windows, and the four draws cover 141 distinct windows
(``runs/release_1_6_drc_windows.txt``). No release run (``signoff run
--release``) was made: the deciding run took the time in which release
1.5's release runs were made.

Before and after
----------------

Release 1.5 is signoff-13 (signoff-13b at 921.6 MHz), release 1.6 is
signoff-14; cells and area by kind from ``make area-classes``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5
     - release 1.6
   * - setup, func SS / TT / FF, 983.04 MHz
     - +38.4 / +175.5 / +235.0 ps
     - +28.3 / +155.6 / +218.8 ps
   * - setup, func SS / TT / FF, 921.6 MHz
     - +106.4 / +243.5 / +303.0 ps
     - +96.3 / +223.6 / +286.8 ps
   * - setup, shift SS / TT / FF (both grades)
     - +5,189.1 / +5,263.1 / +5,304.0 ps
     - +5,162.8 / +5,245.9 / +5,290.3 ps
   * - hold, func and shift, SS / TT / FF (both grades)
     - +25.3 / +14.3 / +9.3 ps
     - +25.0 / +14.3 / +8.2 ps
   * - placed cells: logic and repair / flops / clock gates / clock buffers / hold / spares
     - 71,446 / 15,366 / 136 / 1,643 / 689 / 350
     - 71,446 / 15,370 / 136 / 1,524 / 668 / 350
   * - SLVT cells: logic and repair / flops / hold, share
     - 12,203 / 960 / 14, 14.7%
     - 10,698 / 804 / 10, 12.9%
   * - cell area, utilisation with the spares
     - 14,071.1 um2, 61.5%
     - 14,084.2 um2, 61.6%
   * - clock-pin slew, worst over corners and modes (project check) / sign-off's figure
     - 50.7 / 32.9 ps
     - 50.0 (func and shift at SS) / 32.8 ps
   * - clock skew / port skew / mean core arrival at SS (sign-off, 921.6 MHz)
     - 210 / 175 / 340 ps; core port registers within 27.4 ps of the mean
     - 235 / 199 / 346 ps; core port registers within 19.3 ps of the mean
   * - power at the workload, TT: total / internal / switching / leakage / clock, 921.6 MHz
     - 41.35 / 19.68 / 11.59 / 1.28 / 5.95 mW
     - 41.15 / 19.55 / 11.52 / 1.27 / 5.83 mW (aim at most 41.6 mW)
   * - the same at 983.04 MHz
     - 44.04 / 21.00 / 12.37 / 1.28 / 6.35 mW
     - 43.82 / 20.87 / 12.30 / 1.27 / 6.22 mW (aim at most 44.0 mW)
   * - static drop VDD / VSS at the workload, 921.6 MHz (at 1.25 x)
     - 1.47% / 0.80% (1.84% / 1.00%)
     - 1.45% / 1.25% (1.81% / 1.56%)
   * - the same at 983.04 MHz
     - 1.57% / 0.85% (1.96% / 1.07%)
     - 1.55% / 1.33% (1.93% / 1.66%)
   * - wire
     - 644,380 um
     - 662,473 um

The new netlist has 4 flops more and 119 clock buffers fewer; the wire is
2.8% longer. Setup at SS is 10.1 ps lower at both grades and hold at FF
1.1 ps lower; both stay over their goals. The power at 983.04 MHz is 0.22 mW lower than release 1.5's and meets its
aim of 44.0 mW: internal power is 0.13 mW lower, clock power 0.13 mW
lower and switching power 0.07 mW lower despite the longer wire. The
netlist has 1,665 SLVT cells and 119 clock buffers fewer; how the saving
splits between them was not traced. No power recovery was tried.

Not run: flat timing at the chip level at either grade, and the hold cells
by end and restore skew of ``scripts/clock_paths.tcl``.
