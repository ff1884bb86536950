Whole sign-off of the routed block
==================================

Release 1.7 (signoff-15)
------------------------

The deciding run of release 1.7 is signoff-15: ``make signoff
SIGNOFF_FLAGS=--record`` in a clean clone of commit 8a10827 with an empty
build folder. It built the layout from synthesis with the new constraints
(synthesis netlist and final DEF byte-equal to release 1.6's, sha256
4606f3ec...; GDS equal record for record but for its dates), ran the whole
sign-off with ``signoff/pimc.toml`` at 921.6 MHz and then with
``signoff/pimc_983.toml`` at 983.04 MHz, each into its own folder, then
the project's checks on the final layout, the floorplan and scan check on
the final layout, the spare count of every stage and the hand-off views of
both grades with their checks. ``--record`` wrote the same figures to
``runs/signoff.csv`` as signoff-14 had, so the file is unchanged, and
``runs/signoff_excerpt_1_7.txt`` holds the printed lines.

.. list-table::
   :header-rows: 1

   * - check
     - 921.6 MHz (``signoff/pimc.toml``)
     - 983.04 MHz (``signoff/pimc_983.toml``)
   * - verdict
     - ``SIGNOFF OPEN``: 29 checks pass, mutants open on their pending row; frozen, antenna, levels and record (written, not compared) not applicable
     - ``SIGNOFF OPEN``: 29 checks pass, mutants open on their pending row; the same not applicable
   * - lock, sdc, constrained, exceptions
     - pass; the effective constraints give each of the 14 memory clock pins 33 ps of setup and 18 ps of hold uncertainty in both modes
     - the same
   * - slack, clocks, electrical
     - setup at SS, TT, FF +96.3, +223.6, +286.8 ps; hold +25.0, +14.3, +8.2 ps in both modes; worst setup at a memory input at SS +337.3 ps
     - setup at SS, TT, FF +28.3, +155.6, +218.8 ps; hold as at 921.6 MHz; worst setup at a memory input at SS +269.3 ps (TT +448.6, FF +545.7)
   * - power, ir
     - 41.15 mW at the workload; VDD 1.45%, VSS 1.25%
     - 43.82 mW; VDD 1.55%, VSS 1.33%
   * - every other check
     - as in signoff-14: equiv, rtl and crossings, bench (twelve runs), coverage 99.7% and 98.4%, gatesim, drc (60 windows, no judged marker), lvs, goals 10 of 10, faults 14 of 14, mutants 25 of 30 with the same six survivors
     - the same at 1.017 ns
   * - project checks (once, on the one layout)
     - all pass: the routed netlist proved equal to the RTL, four-state reset (9 outputs known 2,000 ns after release), scan shift through all 8 chains (15,364 flops, longest 2,187), utilisation 61.6%, SLVT 12.9%, size 89,494 cells, clock-tree slew 50.0 ps worst against 60 ps at every corner and mode, the floorplan and scan check on the final layout with no line open, 350 spares through every stage, the M7 reservation; ``make base-compare`` matches ``eco/release_1_6_base.txt``
     -
   * - hand-off
     - all pass: abstract (178 signal pins, 12 bumps, 1,025 reserved M7 tracks open) with its size and pins equal to release 1.3's, eight timing models within 6 ps optimistic and 20 ps pessimistic of the routed block, their sessions without negative slack, netlist and SPEF, the IR report of each grade (at 1.25 x: 1.81% and 1.56% at 921.6 MHz, 1.93% and 1.66% at 983.04 MHz), BIST on the final netlist (4 clean runs, 8 fault runs); the eight timing models, their session reports, the abstract, DEF, netlist, spare list and bump map are byte-equal to those of a rebuild of release 1.6 (b93b665) on this machine, the SPEF differs in its date line alone and the GDS in its dates alone; the six constraint files differ in the lines on the memory clock pins alone
     -

signoff-15 took 226 minutes on this machine: the build about 11, each
grade's sign-off about 100, and the project checks and hand-off checks the
rest. The hand-off views were written by ``make handoff-views`` in the same
clone and build while the 921.6 MHz sign-off ran, from the same final
database, and ``make signoff`` found them up to date and ran every
hand-off check on them. On the same build, ``make deficit-bad`` and
``area-classes-bad`` (while the 983.04 MHz sign-off ran) and, after the
run, ``make spares-check-bad``, ``make handoff-bad`` and the project
checks' bad inputs (``checks-bad`` of ``tools/checks.mk``) were run: every
doctored input was rejected, the eleven of ``handoff-bad``, the spare list
with a lost spare, the nine of ``checks-bad`` and the doctored deficit
report and layout, and ``make base-compare`` passes.
CI (``.ci/run`` with an empty HOME in a fresh clone of 8a10827) passed in
26.6 minutes while the 983.04 MHz sign-off ran, ``make check-uncertainty``
and ``check-uncertainty-bad`` among its steps.

No release run (``signoff run --release``) of release 1.7 was made: the
deciding run and CI took the session's time.

Release 1.6 (signoff-14)
------------------------

The deciding run of release 1.6 is signoff-14: ``make signoff
SIGNOFF_FLAGS=--record`` in a clean clone of commit 9be79fd with an empty
build folder. It built the layout from synthesis (final DEF byte-equal to
trial t16-1's, sha256 4606f3ec...), ran the whole sign-off with
``signoff/pimc.toml`` at 921.6 MHz and then with ``signoff/pimc_983.toml``
at 983.04 MHz, each into its own folder, then the project's checks on the
final layout, the floorplan and scan check on the final layout, the spare
count of every stage and the hand-off views of both grades with their
checks. ``runs/signoff.csv`` holds the figures of both configurations, and
``runs/signoff_excerpt_1_6.txt`` the printed lines.

.. list-table::
   :header-rows: 1

   * - check
     - 921.6 MHz (``signoff/pimc.toml``)
     - 983.04 MHz (``signoff/pimc_983.toml``)
   * - verdict
     - ``SIGNOFF OPEN``: 29 checks pass, mutants open on their pending row; frozen, antenna, levels and record (written, not compared) not applicable
     - ``SIGNOFF OPEN``: 29 checks pass, mutants open on their pending row; frozen, antenna, levels and record (written, not compared) not applicable
   * - lock
     - passes (the locked testbench, cases and limits compared)
     - passes
   * - equiv, rtl, crossings
     - the routed netlist equals the RTL with ``scan_en`` at 0; 10 of 10 crossings
     - the same
   * - slack, clocks, electrical
     - setup at SS, TT, FF +96.3, +223.6, +286.8 ps; hold +25.0, +14.3, +8.2 ps in both modes; clock skew 235 ps, port skew 199 ps, core port registers within 19.3 ps of the mean (54.25 ps allowed)
     - setup at SS, TT, FF +28.3, +155.6, +218.8 ps; hold as at 921.6 MHz; core port registers within 19.3 ps of the mean (50.85 ps allowed)
   * - power, ir
     - 41.15 mW at the workload (clock tree 5.83 mW); VDD 1.45%, VSS 1.25%
     - 43.82 mW (clock tree 6.22 mW); VDD 1.55%, VSS 1.33%
   * - bench, coverage, gatesim
     - twelve runs pass at 1.085 ns; 99.7% of lines, 98.4% of branches; every gate-level run passes from four start states
     - the same at 1.017 ns
   * - drc, lvs
     - no judged marker in the run's 60 windows; LVS passes
     - the same; two further draws (drc16-seed2, drc16-seed3) pass; the two sign-off draws took the same 60 windows, and the four draws cover 141
   * - goals
     - 10 of 10: setup at SS +96.3 ps against at least +35.1 ps, hold +8.2 ps against at least +6 ps (worst, func FF, shift FF), core area 26,449 um2, die area, update cycles and uplink latency
     - 10 of 10: setup at SS +28.3 ps against at least +6 ps, hold +8.2 ps against at least +6 ps, core area 26,449 um2, die area 27,658 um2 against at most 27,660, update cycles and uplink latency
   * - faults
     - 14 of 14
     - 14 of 14
   * - mutants
     - 25 of 30 over all modules against 26 (pending), 19 of 20 in control logic; the same six survivors as release 1.5
     - the same draw and survivors
   * - project checks (once, on the one layout)
     - all pass: the routed netlist proved equal to the RTL, four-state reset (9 outputs known 2,000 ns after release), scan shift through all 8 chains (15,364 flops, longest 2,187), utilisation 61.6%, SLVT 12.9%, size 89,494 cells, clock-tree slew 50.0 ps worst against 60 ps at every corner and mode, the floorplan and scan check on the final layout with no line open, 350 spares through every stage, the M7 reservation
     -
   * - hand-off
     - all pass: abstract (178 signal pins, 12 bumps, 1,025 reserved M7 tracks open) with its size and pins equal to release 1.3's, eight timing models (three functional ones per grade, two shift) within 6 ps optimistic and 20 ps pessimistic of the routed block, their sessions without negative slack, netlist and SPEF, the IR report of each grade (at 1.25 x: 1.81% and 1.56% at 921.6 MHz, 1.93% and 1.66% at 983.04 MHz), BIST on the final netlist (4 clean runs, 8 fault runs)
     -

signoff-14 took 310 minutes on this machine, whose runs took about
twice as long as release 1.5's: the 921.6 MHz sign-off 137 minutes and the
983.04 MHz one 140 minutes; the build took 10 minutes and the project checks and hand-off checks 24. The hand-off views (the extracted SPEF, the eight
timing models and the abstract) were written by ``make handoff-views`` in
the same clone and build while the 983.04 MHz sign-off ran, from the same
final database, and ``make signoff`` found them up to date and ran every
hand-off check on them. The project's checks' bad inputs (``checks-bad`` of
``tools/checks.mk``) were run on trial t16-1, whose final DEF is the same,
and saw every doctored input rejected; the flipped gate of the proof's bad
input is now rejected with a difference found (exit 1). ``make handoff-bad spares-check-bad deficit-bad area-classes-bad`` was not run on signoff-14's build. Two further
DRC draws, ``--only drc --seed 2`` and ``--seed 3`` on the same layout with
their own folders (drc16-seed2, drc16-seed3), pass.

No release run (``signoff run --release``) of release 1.6 was made: at
this machine's pace the two would have taken the session past its end.

Release 1.5 (signoff-13)
------------------------

The deciding run of release 1.5 is signoff-13: ``make signoff
SIGNOFF_FLAGS=--record`` in a clean clone of commit 3b2742f with an empty
build folder. It built the layout from synthesis (final DEF byte-equal to
trial t15-1's, sha256 a950156d...), ran the whole sign-off with
``signoff/pimc.toml`` at 921.6 MHz and then with ``signoff/pimc_983.toml``
at 983.04 MHz, each into its own folder, then the project's checks on the
final layout, the floorplan and scan check on the final layout, the spare
count of every stage and the hand-off views of both grades with their
checks. ``runs/signoff.csv`` holds the figures of both configurations, and
``runs/signoff_excerpt_1_5.txt`` the printed lines.

.. list-table::
   :header-rows: 1

   * - check
     - 921.6 MHz (``signoff/pimc.toml``)
     - 983.04 MHz (``signoff/pimc_983.toml``)
   * - verdict
     - ``SIGNOFF FAIL`` in signoff-13, on the faults check alone, which could not copy the project once the disk was full; ``SIGNOFF OPEN`` in signoff-13b on the same build: 29 checks pass, mutants open on their pending row
     - ``SIGNOFF OPEN``: 29 checks pass, mutants open on their pending row; frozen, antenna, levels and record (written, not compared) not applicable
   * - lock
     - passes (the locked testbench, cases and limits compared)
     - passes
   * - equiv, rtl, crossings
     - the routed netlist equals the RTL with ``scan_en`` at 0; 10 of 10 crossings
     - the same
   * - slack, clocks, electrical
     - setup at SS, TT, FF +106.4, +243.5, +303.0 ps; hold +25.3, +14.3, +9.3 ps in both modes; clock skew 210 ps, port skew 175 ps, core port registers within 27.4 ps of the mean (54.25 ps allowed)
     - setup at SS, TT, FF +38.4, +175.5, +235.0 ps; hold as at 921.6 MHz; core port registers within 27.4 ps of the mean (50.85 ps allowed)
   * - power, ir
     - 41.35 mW at the workload (clock tree 5.95 mW), clock 1.086 ns in the workload; VDD 1.47%, VSS 0.80%
     - 44.04 mW (clock tree 6.35 mW), clock 1.016 ns in the workload; VDD 1.57%, VSS 0.85%
   * - bench, coverage, gatesim
     - twelve runs pass at 1.085 ns; 99.7% of lines, 98.4% of branches; every gate-level run passes from four start states
     - the same at 1.017 ns
   * - drc, lvs
     - no judged marker in the run's 60 windows; LVS passes
     - the same; two further draws (drc15-seed2, drc15-seed3) pass; the two sign-off draws took the same 60 windows, and the four draws cover 138
   * - goals
     - 10 of 10: setup at SS +106.4 ps against at least +35.1 ps, hold +9.3 ps against at least +6 ps (worst, func FF, shift FF), core area 26,449 um2, die area, update cycles and uplink latency
     - 10 of 10: setup at SS +38.4 ps against at least +6 ps, hold +9.3 ps against at least +6 ps, core area 26,449 um2, die area 27,658 um2 against at most 27,660, update cycles and uplink latency
   * - faults
     - signoff-13: 11 of 14, with three items ended in an error (``No space left on device``); signoff-13b: 14 of 14, the plain-bit mask of DR-29 caught by the ring run
     - 14 of 14
   * - mutants
     - 25 of 30 over all modules against 26 (pending), 19 of 20 in control logic
     - the same draw and survivors
   * - project checks (once, on the one layout)
     - all pass: the routed netlist proved equal to the RTL, four-state reset (9 outputs known 2,000 ns after release), scan shift through all 8 chains (15,360 flops, longest 2,186), utilisation 61.5%, SLVT 14.7%, size 89,630 cells, clock-tree slew 50.7 ps worst against 60 ps at every corner and mode, the floorplan and scan check on the final layout with no line open, 350 spares through every stage, the M7 reservation
     -
   * - hand-off
     - all pass: abstract (178 signal pins, 12 bumps, 1,025 reserved M7 tracks open) with its size and pins equal to release 1.3's, eight timing models (three functional ones per grade, two shift) within 6 ps optimistic and 20 ps pessimistic of the routed block, their sessions without negative slack, netlist and SPEF, the IR report of each grade (at 1.25 x: 1.84% and 1.00% at 921.6 MHz, 1.96% and 1.07% at 983.04 MHz), BIST on the final netlist (4 clean runs, 8 fault runs)
     -

signoff-13 took 155 minutes, and every target but the 921.6 MHz sign-off
passed. The disk was then cleared of old build folders outside the
project, and signoff-13b ran ``signoff run signoff/pimc.toml -D flow=build/flow
-D backend=build/backend --out build/backend/signoff_921b -j 6 --record``
in the same clone (54 minutes); its figures equal signoff-13's at 921.6 MHz.
In the same build ``make handoff-bad spares-check-bad deficit-bad
area-classes-bad`` and the checks' bad inputs (``checks-bad`` of
``tools/checks.mk``, run on trial t15-1, whose final DEF is the same) saw
every doctored input rejected; the flipped gate of the proof's bad input
is rejected with no answer (exit 2), as before. Two further DRC draws,
``--only drc --seed 2`` and ``--seed 3`` on the same layout with their own
folders (drc15-seed2, drc15-seed3), pass.

Release runs
~~~~~~~~~~~~

After signoff-13b, ``signoff run signoff/pimc_983.toml --release`` on the same layout, from the main checkout, ended ``SIGNOFF FAIL`` with 30 checks passed, lock and record among them, and the mutant check failed alone (release runs allow nothing open; 52 minutes, ``-j 6``). It read signoff-13's build (``-D flow`` and ``-D backend`` pointing into the clean clone) and the ``runs/signoff.csv`` that signoff-13 and signoff-13b wrote. Lock compared the locked testbench, cases and limits and passed, and record found all 20 recorded figures within their bounds. Its faults check caught 14 of 14.

``signoff run signoff/pimc.toml --release`` on the same layout, started after it, ended ``SIGNOFF FAIL`` with 30 checks passed, lock and record among them, and the mutant check failed alone (55 minutes, ``-j 6``).


Release 1.4 (signoff-12)
------------------------

The deciding run of release 1.4 is signoff-12: ``make signoff
SIGNOFF_FLAGS=--record`` in a clean clone of commit 3ed8bac with an empty
build folder. It built the layout from synthesis (final DEF byte-equal to
trial t14-8's, sha256 d9017b8b...), ran the whole sign-off with
``signoff/pimc.toml``, the project's checks on the final layout, the
floorplan and scan check on the final layout, the spare count of every
stage and the hand-off views with their checks. It took 83 minutes,
and every target passed. ``runs/signoff.csv`` holds its figures, and
``runs/signoff_excerpt_1_4.txt`` the printed lines.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - verdict
     - ``SIGNOFF OPEN``: 28 checks pass, mutants open on their pending row; lock (no locked files beside the clone), frozen, antenna, levels and record (written, not compared) not applicable
   * - equiv, rtl, crossings
     - the routed netlist equals the RTL with ``scan_en`` at 0; 10 of 10 crossings, the line register ``u_regfile.irq_line`` as the interrupt's source
   * - slack, clocks, electrical
     - setup at SS, TT, FF +49.5, +189.6, +262.7 ps; hold +20.6, +14.5, +9.1 ps in both modes; clock skew 219 ps, port skew 185 ps
   * - power, ir
     - 40.80 mW at the workload (clock tree 5.93 mW); VDD 1.39%, VSS 1.08%
   * - bench, coverage, gatesim
     - twelve runs pass (the ring run with the directed checks of the mask); 99.7% of lines, 98.4% of branches; every gate-level run passes from four start states
   * - drc, lvs
     - no judged marker in the run's 60 windows, nor in the draws of seeds 2 and 3 (drc14-seed2, drc14-seed3; 141 windows in all); LVS passes
   * - goals
     - 10 of 10: setup at SS +49.5 ps against at least +35.1 ps, hold +9.1 ps against at least +6 ps (worst, func FF, shift FF), core area 26,449 um2 against at most 26,450, die area, update cycles and uplink latency
   * - faults
     - 14 of 14, the plain-bit mask of DR-29 caught by the ring run
   * - mutants
     - 25 of 30 over all modules against 26 (pending), 19 of 20 in control logic
   * - project checks
     - all pass: the routed netlist proved equal to the RTL, four-state reset (9 outputs known 2,000 ns after release), scan shift through all 8 chains (15,360 flops, longest 2,186), utilisation 61.4%, SLVT 8.5%, size 89,391 cells, clock-tree slew 50.7 ps worst (shift SS) against 60 ps at every corner and mode, the floorplan and scan check on the final layout with no line open, 350 spares through every stage, the M7 reservation
   * - hand-off
     - all pass: abstract (178 signal pins, 12 bumps, 1,025 reserved M7 tracks open) with its size and pins equal to release 1.3's, five timing models within 6 ps optimistic and 20 ps pessimistic of the routed block, their sessions without negative slack, netlist and SPEF, IR report (1.74% and 1.35% at 1.25 x), BIST on the final netlist (4 clean runs, 8 fault runs)

After the run, in the same build, ``make handoff-bad spares-check-bad``
and the checks' bad inputs (``checks-bad`` of ``tools/checks.mk``) saw
every doctored input rejected; the flipped gate of the proof's bad input
is rejected with no answer (exit 2), as before.

Release run
~~~~~~~~~~~

After signoff-12, ``signoff run signoff/pimc.toml --release`` on the same layout, from the main checkout, ended ``SIGNOFF FAIL`` with 30 checks passed, lock and record among them, and the mutant check failed alone (release runs allow nothing open; 67 minutes, ``-j 4``). It read signoff-12's build (``-D flow`` and ``-D backend`` pointing into the clean clone) and the ``runs/signoff.csv`` that signoff-12 wrote. Lock compared the locked testbench, cases and limits and passed, and record found all 20 recorded figures within their bounds.

Release 1.3 (signoff-11)
------------------------

The deciding run of release 1.3 is signoff-11: ``make signoff
SIGNOFF_FLAGS=--record`` in a clean clone of commit ba9450c with an empty
build folder. It rebuilt release 1.2 from its frozen sources, signed it
off with ``signoff/pimc.toml``, ran the project's checks and the hand-off
views on it, checked the rebuilt final layout against the fingerprint of
signoff-10's (``CHECK eco-base: PASS``), applied the ECO, signed the
result off with ``signoff/pimc_irq_mask.toml`` and ran the ECO's checks,
hand-off views and the bad inputs of its own checks. It took
167 minutes, and every target passed.

- Release 1.2's part: the rebuilt final DEF is byte-equal to signoff-10's
  (sha256 652cfcf6...), and every figure of its report equals signoff-10's
  but the RTL simulation time. The verdict is ``SIGNOFF OPEN`` as in
  signoff-10: 28 checks pass and mutants fail on their pending row, and
  every project and hand-off check passes again.
- Release 1.3's part: ``SIGNOFF OPEN``. 29 checks pass in both modes at
  every corner, the mutant check fails on its pending row
  (``pimc_irq_mask:mutants:all``, the same six survivors as release 1.2),
  and lock (no locked files beside the clone), antenna, levels and record
  (written, not compared) were not applicable. ``runs/signoff.csv`` now
  holds the 18 figures of each configuration, and
  ``runs/signoff_excerpt_1_3.txt`` the printed lines.
- The ECO's final DEF is byte-equal to that of the working build
  (signoff-eco-a, eco13-7), and its GDS equal to it but for the cells'
  dates (``eco/gds_same.py``), so the sixteen further DRC draws of
  ``runs/release_1_3.rst`` were made on this layout.

Results of signoff-11, release 1.3
----------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - frozen
     - 13 of 13: base layers, ports, pins, pin order, outline and clock tree unchanged (the two spare flops excepted), no change on M7, M8, M9, V6, V7 or V8; cells added, removed, moved and resized 0, nets rerouted 44
   * - equiv, rtl
     - every register's next state, clock and reset proved equal to the patched RTL's synthesis, the inverted line register included, and rtl passes against the patched RTL
   * - crossings
     - 10 of 10, with the line register ``spare_3_0_flop`` as the interrupt's synchroniser source
   * - slack, clocks, electrical
     - setup at SS, TT, FF +35.1, +208.6, +276.5 ps; hold +14.0, +10.8, +4.3 ps; worst slew 259 ps at ``spare_2_0_nor/B`` against 320 ps
   * - power, ir
     - 40.94 mW at the workload (clock tree 5.83 mW); VDD 1.59%, VSS 1.03%
   * - bench, coverage, gatesim
     - twelve runs of the patched copy pass (the ring run with the directed checks of the mask); 99.7% of lines, 98.4% of branches; BIST on the final netlist passes
   * - drc, lvs
     - no judged marker in the run's 60 windows; LVS passes
   * - goals
     - 13 of 13, among them no cell added, removed, moved or resized, 44 nets rerouted against at most 60, setup at SS +35.1 ps against at least +34.1 ps and hold at FF +4.3 ps against at least +3.3 ps
   * - faults
     - 14 of 14, the plain-bit mask of DR-29 and release 1.2's thirteen planted in the patched copy
   * - mutants
     - 25 of 30 over all modules against 26 (pending), 19 of 20 in control logic


Release run
~~~~~~~~~~~

After signoff-11, ``signoff run signoff/pimc_irq_mask.toml --release`` on the same layout, from the main checkout, ended ``SIGNOFF FAIL`` with 31 checks passed, lock and record among them, and the mutant check failed alone (release runs allow nothing open; 77 minutes). It read signoff-11's build (``-D flow``, ``-D backend`` and ``-D eco`` pointing into the clean clone) and the ``runs/signoff.csv`` that signoff-11 wrote. Lock compared the locked testbench, cases and limits and passed, and record found every figure within its bound.

Signoff-eco-a (not the deciding run)
------------------------------------

Signoff-eco-a was ``make eco-signoff-run`` in the working build on the
configuration of 74019fb, the first whole run of the ECO's configuration.
It ended ``SIGNOFF FAIL`` with 30 checks passed: mutants failed on the
pending row and record had no row of ``pimc_irq_mask``, since the run was
not recorded. Its figures are those of signoff-11.

Release 1.2
-----------

The deciding run of release 1.2 is signoff-10: ``make signoff
SIGNOFF_FLAGS=--record`` in a clean clone of commit 658509e with an empty
build folder (RTL frozen at 0e12984, ``LANES`` = 3). It built the layout
from synthesis through the ECO stage to GDS, ran ``signoff run
signoff/pimc.toml`` with ``-j 4``, the project's own checks and the
hand-off views with their checks, and took 79 minutes. Its final DEF
is that of run eco-9. The verdict is ``SIGNOFF OPEN``: 28 checks pass,
the mutant check fails on its pending row, and lock, frozen, antenna,
levels and record were not applicable (lock because the clone had no
locked files beside it). Every project and hand-off check passes.
``runs/signoff.csv`` holds its 18 figures and ``runs/signoff_excerpt.txt``
the printed lines.

Results of signoff-10
---------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup, ``func`` SS / TT / FF
     - +35.1 / +208.6 / +276.4 ps
   * - setup, ``shift`` SS
     - +5,173.5 ps
   * - hold, both modes, SS / TT / FF
     - +14.0 / +10.8 / +4.3 ps
   * - power at the workload, TT
     - 40.93 mW, clock tree 5.83 mW, memories 9.94 mW
   * - static drop VDD / VSS
     - 1.59% (11.1 mV) / 1.03% (7.2 mV)
   * - placed cells, utilisation
     - 89,132, 61.5%
   * - routed wire
     - 642,916 um, 1,022,088 vias, no router violation
   * - DRC
     - no judged marker in 60 of 300 windows, 37,348 markers in 16 rules that stock blocks break too
   * - coverage
     - 99.7% of lines, 98.4% of branches
   * - mutants
     - 25 of 30 over all modules, 19 of 20 in control logic
   * - planted faults
     - 13 of 13

The layout differs from signoff-9's only by the three input port buffers
of run eco-9 and the wires they moved. Its slack is within 1.3 ps of
signoff-9's at every corner (setup at TT, on an input path from
``dl0_tvalid``, moved most) and its power within 0.01 mW. The default DRC
draw takes the same 60 windows as signoff-9's, one of
which, (38.5, 130.6) to (46.4, 139.1) um (``scripts/drc_windows.py``),
holds both places where signoff-7 found the V7.M7.EN.1 markers, (39.89,
139.04) and (45.26, 139.04) um; nothing is judged there now. The worst
setup end is the reciprocal's ``t1_g[1]`` to ``y2_low_h[20]``, and the
worst hold end a regressor word into lane 2's ``b2_re[0]`` at FF.

The project's own checks of the same ``make signoff`` all pass: the
equivalence of the routed netlist to the RTL (51 gate copies matched to
their originals, then proved), the four-state reset check (136 clock gates
open in reset), scan shift through 8 chains of 15,358 flops, utilisation
61.5% (61.37% without spares), SLVT 13.7%, size 89,132, clock-tree slew
49.9 ps at SS, and the spares through every stage. So do the hand-off
checks: the abstract, all five timing models (within 1.5 ps of the block
at every port), the model sessions, the netlist against the proved one
and the SPEF against it, the IR report (1.98% and 1.29% at 1.25 times the
power) and the BIST result.

Signoff-9 (not the deciding run)
--------------------------------

Signoff-9 was ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of
commit f16dd5a with an empty build folder, the first whole run of the
seven-row grid, 83 minutes. Its final DEF is that of run eco-8, bit for
bit. Sign-off ended ``SIGNOFF OPEN``: 28 checks passed and the mutant
check failed on its pending row. Two hand-off checks failed, so it was not
taken as the deciding run:

- The SS ``func`` timing model was 6.2 ps optimistic on the hold
  constraint of ``ul_in_tvalid`` (230.7 against the block's 236.9 ps,
  bound 6 ps). Placement's repair had put the port's only buffer 67 um
  from its pin (run eco-9 in ``runs/release_1_2.rst``).
- The netlist check compared the hand-off netlist with the proof's input,
  in which the gate copies already stood as buffers (102 statements
  differ). It now compares with the netlist before that step.


.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup, ``func`` SS / TT / FF
     - +35.1 / +209.9 / +276.2 ps
   * - setup, ``shift`` SS
     - +5,173.6 ps
   * - hold, both modes, SS / TT / FF
     - +14.0 / +10.8 / +4.3 ps
   * - power at the workload, TT
     - 40.93 mW, clock tree 5.83 mW, memories 9.94 mW
   * - static drop VDD / VSS
     - 1.59% (11.1 mV) / 1.03% (7.2 mV)
   * - placed cells, utilisation
     - 89,129, 61.5%
   * - routed wire
     - 642,916 um, 1,022,061 vias, no router violation
   * - DRC
     - no judged marker in 60 of 300 windows, 37,339 markers in 16 rules that stock blocks break too
   * - coverage
     - 99.7% of lines, 98.4% of branches
   * - mutants
     - 25 of 30 over all modules, 19 of 20 in control logic
   * - planted faults
     - 13 of 13

One of the 60 windows, (38.5, 130.6) to (46.4, 139.1) um
(``scripts/drc_windows.py``), holds both places where signoff-7 found the
V7.M7.EN.1 markers, (39.89, 139.04) and (45.26, 139.04) um, and finds
nothing there now. The worst setup end is the reciprocal's ``t1_g[1]`` to
``y2_low_h[20]``, and the worst hold end a regressor word into lane 2's
``b2_re[0]`` at FF.

The project's own checks of the same ``make signoff`` passed: the
equivalence of the routed netlist to the RTL (51 gate copies matched to
their originals, then proved), the four-state reset check (136 clock gates
open in reset), scan shift through 8 chains of 15,358 flops, utilisation
61.5% (61.37% without spares), SLVT 13.7%, size 89,129, clock-tree slew
50.0 ps at SS and the spares through every stage. Of the hand-off checks
all but the two above passed.

Results of signoff-7
--------------------

Signoff-7 was the first deciding run of release 1.2: ``make signoff
SIGNOFF_FLAGS=--record`` in a clean clone of commit 48c558a with an empty
build folder, 96 minutes. It ended ``SIGNOFF FAIL``: 27 checks passed, the
mutant check failed on its pending row, and DRC failed on two markers that
were not listed when the run started.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup, ``func`` SS / TT / FF
     - +45.4 / +214.4 / +279.0 ps
   * - setup, ``shift`` SS
     - +5,175.3 ps
   * - hold, both modes, SS / TT / FF
     - +17.2 / +8.7 / +2.3 ps
   * - power at the workload, TT
     - 41.07 mW, clock tree 5.94 mW, memories 9.94 mW
   * - static drop VDD / VSS
     - 1.45% / 0.82%
   * - placed cells, utilisation
     - 89,160, 61.5%
   * - routed wire
     - 643,102 um, no router violation
   * - DRC
     - 2 judged markers (V7.M7.EN.1) in 60 of 300 windows, 40,217 markers in rules that stock blocks break too
   * - coverage
     - 99.7% of lines, 98.4% of branches
   * - mutants
     - 25 of 30 over all modules, 19 of 20 in control logic

The two DRC markers sit at (39.89, 139.04) and (45.26, 139.04) um, at the
top ends of two M7 straps. The north M8 strap is cut by the core edge to
0.589 um, and pdngen puts eight rows of V7 cuts in it, which leave 6 nm of
M7 beyond the last row against 11 nm. The grid is that of release 1.1
(identical special nets in both final DEFs), so release 1.1 had the same
markers in windows that its sample did not draw. The rule is listed in
``signoff/pending`` with this cause.

The project's own checks of the same ``make signoff`` pass but two. The
equivalence checker gives no answer on the routed netlist (exit 2 after
900 s): the 51 copies of the scalar and checkpoint gates have no partner in
the reference, and a run with its ``cloned_gates`` setting on
signoff-7's netlist ended the same way. The hand-off check of netlist and
SPEF rests on that proof and fails with it. Sign-off's own equiv and rtl
checks pass on the same netlist. Both are listed (``equiv-routed``). The
four-state reset check (136 clock gates open in reset), scan shift through
8 chains of 15,358 flops, utilisation 61.5% (61.42% without spares),
SLVT 11.2%, size 89,160, clock-tree slew 56.1 ps at SS, the spares through
every stage, the abstract, all five timing models, the model sessions, the
IR report and the BIST result pass.

Signoff-8 (not a deciding run)
------------------------------

Signoff-8 was ``make signoff`` from an empty build on 96d4ae3, which puts
at most seven V7 rows into each M7 and M8 crossing to clear the two
markers. The new grid changed the routing enough that the ECO stage's
clock-slew pass, on its second round, split a root buffer whose net it had
just buffered and stopped (``invalid command name "NULL"`` in
``flow/eco.tcl``). No whole run was left in the session, so the grid
change was taken back (5dfaf17) and the release stayed on signoff-7's
layout for that session. The grid change came back in d1c0708 with the
ECO stage mended (runs eco-5 to eco-8 in ``runs/release_1_2.rst``), and
signoff-9 is built with both.

DRC with further draws
----------------------

Signoff-10's layout
~~~~~~~~~~~~~~~~~~~

Sign-off's drc check ran twice more on signoff-10's layout, each with its
own output folder and seed (``--only drc --seed 2`` and ``--seed 3``,
``-j 4``, about 10 minutes each). Each draw checked 60 of the die's 300
windows; ``scripts/drc_windows.py`` on the three folders lists the
windows' boxes and counts 141 distinct windows, 6 of them along the top of
the core where the north strap ends lie.

.. list-table::
   :header-rows: 1

   * - draw
     - judged markers
     - windows at the top of the core (um)
     - markers in rules that stock blocks break too
   * - signoff-10 (default seed)
     - none
     - x 38.5 to 46.4
     - 37,348 in 16 rules
   * - seed 2
     - none
     - x 18.5 to 36.6, 107.1 to 111.5, 158.6 to 168.3, 166.4 to 183.6
     - 33,329 in 17 rules
   * - seed 3
     - none
     - x 93.5 to 99.9, 158.6 to 168.3
     - 35,344 in 16 rules

The windows at the top of the core hold the places of signoff-7's
V7.M7.EN.1 markers at x = 23.76, 29.14, 39.89, 45.26, 93.65 and 163.54 um
(y = 139.04 um), so the seven-row grid is checked where the eight-row one
failed, and no rule is judged in any drawn window. The boxes are those of
the clipped shapes, so they are good to about 0.5 um.

Signoff-7's layout
~~~~~~~~~~~~~~~~~~

Sign-off's drc check ran twice more on signoff-7's layout, each with its
own output folder and seed (``--only drc --seed 2`` and ``--seed 3``).
Each draw checked 60 of the die's 300 windows.

.. list-table::
   :header-rows: 1

   * - draw
     - judged markers
     - where
     - markers in rules that stock blocks break too
   * - signoff-7 (default seed)
     - 2, V7.M7.EN.1
     - (39.89, 139.04), (45.26, 139.04)
     - 40,217 in 16 rules
   * - seed 2
     - 8, V7.M7.EN.1
     - (23.76, 139.04), (29.14, 139.04), (158.16, 139.04) and 5 more
     - 35,626 in 17 rules
   * - seed 3
     - 3, V7.M7.EN.1
     - (158.16, 139.04), (163.54, 139.04), (93.65, 139.04)
     - 37,811 in 16 rules

Every judged marker of the three draws is the same rule at the top end of
an M7 strap (y = 139.04 um), so the cause above holds across the die, and
no other rule is judged in any drawn window.

The deciding run of release 1.1 is signoff-6: ``make signoff
SIGNOFF_FLAGS=--record`` in a clean clone of commit 3183f78 with an empty
build folder (RTL frozen at 0e12984, ``LANES`` = 3). It built the layout
from synthesis through the ECO stage to GDS, ran ``signoff run
signoff/pimc.toml`` with ``-j 4``, the project's own checks and the hand-off
views with their checks, and took 71 minutes. The verdict is ``SIGNOFF
OPEN``: 28 checks pass, the mutant check fails on its pending row, and lock
was not applicable because the clone had no locked files beside it. Lock
passes in the release run on the same layout, from the main checkout.
``runs/signoff.csv`` holds its 18 figures and ``runs/signoff_excerpt.txt``
the printed lines. Release 1.0's deciding run was signoff-5, whose records
follow.

Results of signoff-6
--------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - signoff-5 (release 1.0)
     - signoff-6 (release 1.1)
   * - setup at SS, ``func`` / ``shift``
     - +45.4 / +5,095.2 ps
     - +43.0 / +5,196.2 ps
   * - hold at SS / TT / FF (both modes)
     - +21.9 / +13.6 / +5.0 ps
     - +20.3 / +12.9 / +4.0 ps
   * - worst hold at FF at a memory input, against 8 ps of uncertainty
     - +5.0 ps
     - +14.0 ps (checked against 18 ps, R-7)
   * - worst hold at FF elsewhere
     - +6.8 ps
     - +6.1 ps, a gain word's scan input
   * - power at the workload, TT
     - 46.6 mW
     - 40.2 mW
   * - clock / sequential / combinational power
     - 7.2 / 17.4 / 12.1 mW
     - 5.4 / 14.0 / 10.9 mW
   * - static drop VDD / VSS
     - 1.55% / 0.78%
     - 1.31% / 0.72%
   * - routed cells / cell area
     - 94,585 / 14,793 um2
     - 90,866 / 14,120 um2
   * - die / core
     - 202.122 x 144.373 / 197.802 x 141.210 um
     - 196.776 x 140.554 / 192.456 x 137.430 um
   * - wire length
     - 621,554 um
     - 568,208 um
   * - coverage, lines / branches
     - 99.6% / 98.4%
     - 99.7% / 98.4%
   * - mutants, all / control
     - 25 of 30 / 19 of 20
     - 25 of 30 / 19 of 20
   * - planted faults caught
     - 12 of 12
     - 13 of 13

The worst hold at FF of the run, +4.0 ps, is at the address input of an
alignment memory, checked against 18 ps of uncertainty, so +14.0 ps against
the specification's 8 ps. Every project check and every hand-off check of
the same ``make signoff`` passed (``runs/signoff_excerpt.txt``): the
equivalence of the routed netlist to the RTL, the four-state reset check
with all 85 clock gates open in reset, scan shift through 8 chains,
utilisation 61.7% (bar 62%), SLVT 6.0%, size 90,866 cells, clock-tree slew
at most 53.9 ps at SS, the abstract with 1,025 reserved M7 tracks open, all
five timing models, the model sessions, netlist and SPEF, the IR report and
the BIST result.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - run
     - layout
     - result
   * - signoff-1
     - RTL 20bcbfb, flow 3ae03d1
     - FAIL on drc, seven V7.M7.EN.1 markers at the M7 strap ends; the project's size and utilisation checks failed (105,046 cells, 62.6%)
   * - signoff-2
     - RTL 37d6e8f (DR-18 re-init), flow de4cf5a, a clone without the locked files, so lock was N/A
     - OPEN, 27 checks pass, mutants open at 25 of 30; setup +31.9 ps at SS, hold +10.2 ps at FF
   * - signoff-3
     - RTL 9b2c1ab, flow a1413e3 (run 6 of ``backend.rst``), ``make signoff``
     - OPEN, 28 checks pass, mutants open; the project's clock-slew check failed with 61.6 ps at SS on two inputs of the scalar unit's gated tree
   * - signoff-4
     - the same with the ECO stage (435e209)
     - OPEN, 28 checks pass, mutants open; every project check passes
   * - signoff-5
     - RTL 9b2c1ab, flow 9f40395: 1.4:1 die, gated subtrees balanced by delay cells, hold repair only under the margin, twelve planted faults
     - OPEN, 29 checks pass, mutants open (25 of 30, 19 of 20 in control logic); every project check and every hand-off check passes

Signoff-3 and signoff-4 differ only by the ECO stage
(``flow/eco.tcl``). It extracts the routed database, sizes up by one step
the driver of every clock net whose slowest load is over 54 ps at SS, and
routes again the nets of the cells that changed or moved. Here it sized up
three trunk buffers (BUFx12f to BUFx16f) and routed 26 nets again, and
the router found no violation. The worst tree pin at SS went from 61.6 ps
to 53.9 ps, and sign-off's figures moved by under 1 ps of slack.

Results of signoff-5
--------------------

Every check but mutants passes in both modes at every corner, and faults
passes with all twelve planted bugs caught (246 s). Coverage is 99.6% of
lines and 98.4% of branches. DRC found no judged marker in its 63 windows,
and 40,009 markers in the rules that stock blocks break too.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup (ps)
     - hold (ps)
   * - func
     - SS
     - +45.4
     - +21.9
   * - func
     - TT
     - +235.6
     - +13.6
   * - func
     - FF
     - +293.6
     - +5.0
   * - shift
     - SS
     - +5,095.2
     - +21.9
   * - shift
     - TT
     - +5,207.5
     - +13.6
   * - shift
     - FF
     - +5,269.4
     - +5.0

TNS is 0 everywhere. The worst setup path at SS runs through the scalar
unit's adder into ``u_engine.u_scalar.as_im[56]``, and the worst hold at FF
is the data input of lane 1's live memory. Power at the workload is 46.6 mW
at TT (internal 23.6, switching 13.0, leakage 1.2, of which clock 7.2 and
memories 9.9). The static drop is 1.55% (10.9 mV) on VDD and 0.78% (5.5
mV) on VSS against 2.4%, and 1.94% and 0.98% at 1.25 times the power
against 3%. The layout has 89,344 synthesised and 94,585 placed cells at
60.9% utilisation and 10.1% SLVT, 622 mm of signal wire and 1,090,945
vias.

The project's checks on the same layout all pass: equivalence of the
routed netlist, four-state reset, scan shift through 8 chains of 15,358
flops, utilisation, SLVT share, size, clock-tree slew (53.4 ps worst, at
SS) and the M7 reservation. The hand-off checks pass too: the abstract
(202.122 x 144.373 um, 178 signal pins, 12 bumps, 1,053 reserved tracks
open), five timing models against the routed block, the netlist and SPEF,
the IR report and the BIST result (every macro passes from four start
states, done seen within 5,350 core cycles, and the injected faults raise
``BIST_FAIL`` 002 and 0a8).

Results of signoff-4
--------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, rebuilt, design, structure, size, placement, grid, macros
     - pass
   * - equiv, rtl, crossings
     - pass
   * - lvs
     - pass (7 of 7), no open in 105,336 nets, no short
   * - routing
     - pass, no router violation, nothing above M7 but the grid
   * - slack, clocks, electrical, corners, parasitics
     - pass
   * - sdc, constrained, exceptions
     - pass
   * - bench, coverage, power, ir, gatesim
     - pass (coverage 99.6% of lines, 98.4% of branches; gatesim on the synthesised and the final netlist, BIST runs included)
   * - drc
     - pass, no judged marker in 63 of 315 windows
   * - goals
     - pass (6 of 6, the frozen outline among them)
   * - mutants
     - open on its pending row, 25 of 30 over all modules (bar 26), 18 of 20 in control logic
   * - antenna, levels, faults, frozen, record
     - N/A (the kit has no antenna rules, no hardened block, no fault listed, nothing frozen, figures recorded anew)

Slack per mode and corner, from the sign-off timing reports:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup (ps)
     - hold (ps)
   * - func
     - SS
     - +33.6
     - +30.3
   * - func
     - TT
     - +215.1
     - +21.3
   * - func
     - FF
     - +280.2
     - +12.6
   * - shift
     - SS
     - +5,187.2
     - +30.3
   * - shift
     - TT
     - +5,272.7
     - +21.3
   * - shift
     - FF
     - +5,320.7
     - +13.2

TNS is 0 in every mode and corner. The worst setup path at SS runs inside
the basis generator's multiplier (``u_basis.op_y[10]`` to
``u_basis.part_xy_hi[25]``), and the worst hold at FF is the downlink input
``dl0_tdata[3]`` into its first register. Port-register skew is at most
7.9 ps against 54 ps, and the register clock slew at TT at most 21.8 ps.

Power at the workload is 46.4 mW at TT (internal 23.4, switching 13.0,
leakage 1.2, of which clock 7.1 and memories 9.9). The static drop is 1.51%
(10.6 mV) on VDD and 0.80% (5.6 mV) on VSS against the specification's
2.4%, fed over the 78 M9 pin shapes of each rail's bumps.
``runs/pimc_ir.png`` (``make ir-map``) shows both rails on one scale. The
worst VDD drop sits in the north-east corner, which is farthest from the
VDD bump columns at x = 25 um and 125 um. The memories count only their
fixed figures, so power and drop are estimates.

The layout has 89,344 synthesised and 97,958 placed cells at 61.7%
utilisation and 3.2% SLVT, with 625 mm of signal wire (none on M1, M8 or
M9) and 1,098,180 vias.

DRC sampling
------------

The deck runs on 63 of the die's 315 windows of 10 um, drawn by a seed.
On the layout of run 5 a run with ``--seed 2`` checked 63 more windows and
also found no judged marker. On the layout of signoff-4, ``signoff run --only drc`` with
``--seed 2`` and ``--seed 3`` drew two more sets of 63 windows, and
neither found a judged marker. The draws may overlap, so at most 189 of
the 315 windows were checked. In the main run, 39,869 markers lie in 15 rules that stock blocks break too
and are not judged.

Project checks
--------------

``make signoff-checks`` on the same final layout, every check with its
bad input as in ``runs/checks.rst``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - equivalence of the routed netlist to the RTL
     - pass, ``scan_en`` held at 0
   * - four-state reset
     - pass, 9 outputs known for 2,000 ns after release
   * - scan shift
     - pass, 8 chains, 15,358 flops, longest 2,185
   * - utilisation
     - pass, 61.7% (53 to 62%)
   * - SLVT share
     - pass, 3.2%
   * - size
     - pass, 97,958 cells against 100,000
   * - clock-tree slew, both modes at SS, TT and FF
     - pass, worst 53.9 ps at SS (signoff-3 without the ECO: 61.6 ps, fail)
   * - M7 reservation on the routed and the ECO layout
     - pass

Open
----

- The mutant bar (pending row ``pimc:mutants:all``).
- DRC is sampled, and at least 126 of the 315 windows of the final layout
  have not been checked.

Release run
-----------

Release 1.2
~~~~~~~~~~~

``signoff run signoff/pimc.toml --release -D flow=... -D backend=...`` ran
from the main checkout at commit 4c2c410 on the layout of signoff-10, with
its own output folder and ``-j 4``, in 69 minutes, beside the two DRC
draws and CI for part of the time. The inputs of the build at 4c2c410
equal those of 658509e. It ended

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  drc          3 of 3 items passed, 3055 s
   PASS  gatesim      24 of 24 items passed, 3325 s
   FAIL  mutants      1 of 2 items passed, 3694 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       13 of 13 items passed, 209 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL pimc (not signed off): 30 passed; failed: mutants; not applicable: frozen, antenna, levels

The release bars allow no open item, so the mutant bar, open in the
whole run, fails here; every other check passes, lock and record among
them, and the figures equal signoff-10's.

Release 1.1
~~~~~~~~~~~

``signoff run signoff/pimc.toml --release -D flow=... -D backend=...`` ran
from the main checkout at commit d971b87 on the layout of signoff-6, with
its own output folder and ``-j 4``, in 56 minutes. The inputs of the build
at d971b87 equal those of 3183f78. It ended

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   FAIL  mutants      1 of 2 items passed, 3078 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       13 of 13 items passed, 258 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL pimc (not signed off): 30 passed; failed: mutants; not applicable: frozen, antenna, levels

As at release 1.0, the mutant miss on its pending row is the only failing
check, at the same 25 of 30, and every other check passed, lock and the
record against signoff-6's figures among them. Release 1.1 goes on from
this layout, not signed off.

Release 1.0
~~~~~~~~~~~

``signoff run signoff/pimc.toml --release --out build/signoff-release -j 4``
ran on the layout of signoff-5 at commit 28fbb80 in 64 minutes. It ended

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 3650 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       12 of 12 items passed, 192 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL pimc (not signed off): 30 passed; failed: mutants; not applicable: frozen, antenna, levels

At a release nothing may be open, so the mutant miss on its pending row
fails the run. It is the only failing check, at the same 25 of 30, and
every other check passed, the record among them (the figures within 2% of
signoff-5's). The release goes on from this layout, not signed off.
