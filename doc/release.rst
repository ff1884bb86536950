Release notes
=============

Release 1.7
-----------

Release 1.7 is the last commit whose message begins "Release 1.7". It
mends both modes' constraints: the memory clock pins carried 18 ps of hold
uncertainty and no setup uncertainty of their own, and since static timing
takes a pin's uncertainty in place of its clock's for both checks at the
pin, sign-off timed setup at every memory input with none, 33 ps less than
at every other register. The pins now carry 33 ps of setup uncertainty
beside their 18 ps of hold. RTL, synthesis and layout are release 1.6's,
byte for byte: the router already timed those pins with the clock's 33 ps,
and the final DEF of the deciding run signoff-15 equals release 1.6's.

What changed
~~~~~~~~~~~~

- ``flow/pimc_func.sdc`` and ``flow/pimc_shift.sdc`` give the memory clock
  pins ``set_clock_uncertainty -setup 33`` beside ``-hold 18``, and so do
  the hand-off constraints of both grades and both modes written from them.
- ``make check-uncertainty`` (in ``make check`` and CI) fails any
  uncertainty on pins, ports or instances in both modes' constraints that
  does not give both setup and hold, and ``make check-uncertainty-bad``
  shows it rejecting constraints with hold alone on the memory clock pins,
  as release 1.6's had (*Verification of the PIM canceller*, section
  Constraint checks).
- Timed again with 33 ps, the worst setup at a memory input at SS is
  +269.3 ps at 983.04 MHz and +337.3 ps at 921.6 MHz, 33.0 ps less than
  with release 1.6's constraints on the same layout. The block's worst
  paths end at flops, so its worst setup, and every other figure, are
  release 1.6's.

What the chip level sees
~~~~~~~~~~~~~~~~~~~~~~~~

New constraints for both grades and both modes; every other hand-off file
is release 1.6's, byte for byte but for the dates in the SPEF and the GDS
(*Integration notes*, section Release 1.7). ``VERSION``
does not tell release 1.7 from release 1.6, whose GDS is the same.

Sign-off
~~~~~~~~

signoff-15 (``make signoff SIGNOFF_FLAGS=--record`` from an empty build in a
clean clone of 8a10827) runs the whole sign-off of the one layout at both
grades with the new constraints. At each grade it ends ``SIGNOFF OPEN``: 29 checks pass in
both modes at every corner, the goals and the planted faults among them,
and the mutant check alone fails, on its pending row, with the same six
survivors. Every project check and every hand-off view of both grades with
its check pass in signoff-15 (*Whole sign-off of the routed block*, section
Release 1.7). No release run was made. The block is not signed off.

Figures
~~~~~~~

From signoff-15 and the project's checks on its layout unless another run
is named; release 1.6's from signoff-14.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.6
     - release 1.7
   * - setup at SS, ``func``, 983.04 MHz and 921.6 MHz
     - +28.3 ps and +96.3 ps
     - +28.3 ps and +96.3 ps (goals at least +6 ps and +35.1 ps, aim +15 ps at 983.04 MHz)
   * - worst setup at SS at a memory input, 983.04 MHz and 921.6 MHz
     - +302.3 ps and +370.3 ps, timed with no uncertainty (t16-sta-983, t16-sta-921)
     - +269.3 ps and +337.3 ps, with 33 ps
   * - hold in both modes at SS, TT and FF, both grades
     - +25.0, +14.3, +8.2 ps
     - +25.0, +14.3, +8.2 ps (goal at least +6 ps)
   * - power at the workload, TT, 921.6 MHz and 983.04 MHz
     - 41.15 mW and 43.82 mW
     - 41.15 mW and 43.82 mW (aims at most 41.6 and 44.0 mW)
   * - static drop VDD and VSS at the workload, 921.6 MHz and 983.04 MHz
     - 1.45% and 1.25%; 1.55% and 1.33%
     - the same (at most 2.4%)
   * - placed cells, cell area, utilisation with the spares
     - 89,494, 14,084.2 um2, 61.6%
     - the same layout
   * - mutants, all and control; planted faults
     - 25 of 30, 19 of 20; 14 of 14 at both clocks
     - 25 of 30, 19 of 20; 14 of 14 at both clocks

Open
~~~~

- The mutant bar, on its ``tool:`` rows in both configurations.
- The equivalence of release 1.1's changes against their predecessors is
  not proved.
- No release run of either configuration.
- Releases 1.1 to 1.6 carried the same hold-only lines; only release 1.6's
  layout was timed again with 33 ps at the memory inputs.

Release 1.6
-----------

Release 1.6 is the last commit whose message begins "Release 1.6". It
mends one fault of the engine: a write of ``LAMBDA``, ``INIT_ENERGY`` or
``GAMMA_MIN`` that the register file performed while an update, restore,
cold start or predictor re-init ran reached the steps of the command after
it and not those before, so that the output could part from the model by
1 LSB after a ``LAMBDA`` write in mid-update, and a cold start or re-init
could start its forward and backward energies from different values. The
engine now holds the three for the whole command, and a write during a
command applies from the next one, as the interface allows. Ports,
register map, ``VERSION`` (0x0002), the update of 110 cycles and the two
grades are release 1.5's. The block is laid out again from synthesis in
the same outline and pins, and it is a new base for the chip. Its layout
is that of commit 9be79fd, signed off in the deciding run signoff-14.

What changed
~~~~~~~~~~~~

- ``pimc_scalar`` keeps its copies of ``LAMBDA`` and of the normalised
  ``INIT_ENERGY`` and ``GAMMA_MIN`` while a command runs and loads them
  only while none runs (*Filter engine*, section Commands). Four flops are
  new; the copies of the other two already existed.
- The engine unit bench runs a second set of vectors for each ``LANES``,
  with the three registers written before commands and in cycles while
  they run. It fails on release 1.5's RTL and passes on release 1.6's
  (*Release 1.6 layout runs*).
- The layout is built with release 1.5's flow, unchanged; synthesis gives
  509 cells and 23.5 um2 more, and the layout 13.1 um2 more cell area.
- The fingerprint of the base layers, ``eco/release_1_6_base.txt``, is
  written from signoff-14's final DEF.
- The documents state six behaviours more exactly: ``ul_in_tready`` after
  an enable written while the filter is disabled, the ring node's drop
  window, the energy floor (below 2^-41), the likelihood check's
  condition, ``STATUS`` checkpoint valid while disabled or in BIST, and
  ``SAMPLES_HI`` across an enable.

What the chip level sees
~~~~~~~~~~~~~~~~~~~~~~~~

The outline, the pins, the bump map, the M7 reservation and the hand-off
files of both grades are release 1.5's, and the abstract's size and pins
equal release 1.3's. Everything that depends on the base layers is new
(*Integration notes*, section Release 1.6). ``VERSION`` does not tell
release 1.6 from release 1.5.

Sign-off
~~~~~~~~

signoff-14 (``make signoff SIGNOFF_FLAGS=--record`` from an empty build in a
clean clone of 9be79fd) signs the one layout off at both grades. At each
grade it ends ``SIGNOFF OPEN``: 29 checks pass in both modes at every
corner, the goals and the planted faults among them, and the mutant check
alone fails, on its pending row. Every project check and every hand-off
view of both grades with its check pass in signoff-14 (*Whole sign-off of
the routed block*, section Release 1.6). No release run was made. The
block is not signed off.

Figures
~~~~~~~

From signoff-14 and the project's checks on its layout unless another run
is named; release 1.5's from signoff-13 (signoff-13b at 921.6 MHz).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5
     - release 1.6
   * - setup at SS, ``func``, 983.04 MHz
     - +38.4 ps
     - +28.3 ps (goal at least +6 ps, aim +15 ps)
   * - setup at SS, ``func``, 921.6 MHz
     - +106.4 ps
     - +96.3 ps (goal at least +35.1 ps)
   * - hold in both modes at SS, TT and FF, both grades
     - +25.3, +14.3, +9.3 ps
     - +25.0, +14.3, +8.2 ps (goal at least +6 ps)
   * - power at the workload, TT, 921.6 MHz and 983.04 MHz
     - 41.35 mW and 44.04 mW
     - 41.15 mW and 43.82 mW (aims at most 41.6 and 44.0 mW)
   * - static drop VDD and VSS at the workload, 921.6 MHz and 983.04 MHz
     - 1.47% and 0.80%; 1.57% and 0.85%
     - 1.45% and 1.25%; 1.55% and 1.33% (at most 2.4%)
   * - placed cells, of them hold cells and spares
     - 89,630, 689 and 350
     - 89,494, 668 and 350
   * - cell area, utilisation with the spares, SLVT share
     - 14,071.1 um2, 61.5%, 14.7%
     - 14,084.2 um2, 61.6%, 12.9%
   * - coverage, lines and branches
     - 99.7%, 98.4%
     - 99.7%, 98.4%
   * - mutants, all and control
     - 25 of 30, 19 of 20 at both clocks
     - 25 of 30, 19 of 20 at both clocks
   * - planted faults caught
     - 14 of 14 at both clocks
     - 14 of 14 at both clocks

Open
~~~~

- The mutant bar, on its ``tool:`` rows in both configurations.
- The equivalence of release 1.1's changes against their predecessors is
  not proved.
- No release run of either configuration.

Release 1.5
-----------

Release 1.5 is the last commit whose message begins "Release 1.5". It
gives the block a second speed grade: the same layout runs its core at
921.6 MHz, the specification's clock, or at 983.04 MHz (``clk_core``
1.017 ns, 128 cycles per uplink sample) for the chip whose front end
clocks its DSP at that rate. Function, ports, register map, ``VERSION``
(0x0002) and the update of 110 cycles are release 1.4's. The layout is
closed at the faster clock and signed off at both, and it is a new base
for the chip. Its layout is that of commit 3b2742f, signed off in the
deciding run signoff-13.

What changed
~~~~~~~~~~~~

- The functional constraints take the core period in ps from
  ``PIMC_CORE_PERIOD``, and every bound derived from it (the ring
  crossings, the reset pins and the functional bounds on the scan ports)
  follows it. The shift constraints are shared.
- ``signoff/pimc.toml`` signs the layout off at 921.6 MHz with
  ``design.json`` and its goals (setup at SS at least +35.1 ps).
  ``signoff/pimc_983.toml`` signs the same layout off at 983.04 MHz with
  ``designs/pimc_983.json`` and the locked limits of the grade, so that
  the bench, the gate-level runs and the power workload run at 1.017 ns;
  its setup goal at SS is at least +6 ps. Both hold every hold path at
  +6 ps and the core area, from ``signoff/pimc_common.toml``. The grade's
  mutant row stands in ``signoff/pending`` with the same ``tool:`` reason.
- Synthesis and every layout stage take 1.017 ns. Synthesis against the
  grade's period gives a faster netlist, 0.4 um2 larger than release
  1.4's, since synthesis stops once its own estimate meets the clock it is
  given. The ECO stage repairs setup at a 25 ps margin
  (the grade's aim of +15 ps and the largest gap seen between the stage and
  sign-off) in place of 45 ps.
- No RTL change was needed; the RTL stays frozen at b274d7f, and the
  accumulator loops stay one cycle. No clock arrival, fence, tree rule or
  scan order changed.
- ``make signoff`` runs both configurations, one after the other, and
  hands off the functional constraints, timing models and their sessions,
  and the IR report with the power for each grade
  (``pimc_func_921.sdc``, ``pimc_func_slow_983.lib`` and so on); the rest
  once. CI runs lock, design and bench of both grades and the early run of
  both.
- ``make deficit`` and ``make area-classes`` give the setup deficit by
  kind and the area by fix class (*Release 1.5 layout runs*).
- The fingerprint of the base layers, ``eco/release_1_5_base.txt``, is
  written from signoff-13's final DEF.

What the chip level sees
~~~~~~~~~~~~~~~~~~~~~~~~

The outline, the pins, the bump map and the M7 reservation are release
1.4's, and the abstract's size and pins equal release 1.3's. Each chip
takes the grade of its clock (*Integration notes*, section Release 1.5),
and everything that depends on the base layers is new.

Sign-off
~~~~~~~~

signoff-13 (``make signoff SIGNOFF_FLAGS=--record`` from an empty build in a
clean clone of 3b2742f) signs the one layout off at both grades. At
983.04 MHz it ends ``SIGNOFF OPEN``: 29 checks pass in both modes at every
corner, the goals among them, and the mutant check alone fails, on its
pending row. At 921.6 MHz 28 checks passed with the mutants open, and the
faults check ended in an error because the disk filled while sign-off
copied the project; the same configuration run again on the same build
(signoff-13b) ends ``SIGNOFF OPEN`` with 29 checks passed, faults 14 of 14
among them. Every project check and every hand-off view of both grades
with its check pass in signoff-13 (*Whole sign-off of the routed block*,
section Release 1.5). The release run of the 983.04 MHz configuration on the same layout, from the main checkout, ends ``SIGNOFF FAIL`` with 30 checks passed, lock and record among them, and the mutant check failed alone, since a release run allows nothing open. ``signoff run signoff/pimc.toml --release`` on the same layout, started after it, ended ``SIGNOFF FAIL`` with 30 checks passed, lock and record among them, and the mutant check failed alone (55 minutes, ``-j 6``). The block is not signed off.

Figures
~~~~~~~

From signoff-13 and the project's checks on its layout unless another run
is named; release 1.4's from signoff-12, and release 1.4's layout at
983.04 MHz from run t15-0 (timing only).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.5
   * - setup at SS, ``func``, 983.04 MHz
     - -18.5 ps (t15-0)
     - +38.4 ps (goal at least +6 ps, aim +15 ps)
   * - setup at SS, ``func``, 921.6 MHz
     - +49.5 ps
     - +106.4 ps (goal at least +35.1 ps)
   * - hold in both modes at SS, TT and FF, both grades
     - +20.6, +14.5, +9.1 ps
     - +25.3, +14.3, +9.3 ps (goal at least +6 ps)
   * - power at the workload, TT, 921.6 MHz and 983.04 MHz
     - 40.80 mW and not measured
     - 41.35 mW and 44.04 mW (aims at most 41.6 and 44.0 mW)
   * - static drop VDD and VSS at the workload, 921.6 MHz and 983.04 MHz
     - 1.39% and 1.08%; not measured
     - 1.47% and 0.80%; 1.57% and 0.85% (at most 2.4%)
   * - placed cells, of them hold cells and spares
     - 89,391, 612 and 350
     - 89,630, 689 and 350
   * - cell area, utilisation with the spares, SLVT share
     - 14,027.9 um2, 61.4%, 8.5%
     - 14,071.1 um2, 61.5%, 14.7%
   * - coverage, lines and branches
     - 99.7%, 98.4%
     - 99.7%, 98.4%
   * - mutants, all and control
     - 25 of 30, 19 of 20
     - 25 of 30, 19 of 20 at both clocks
   * - planted faults caught
     - 14 of 14
     - 14 of 14 at both clocks (signoff-13 at 983.04 MHz, signoff-13b at 921.6 MHz)

Open
~~~~

- The mutant bar, on its ``tool:`` rows in both configurations.
- The power at 983.04 MHz, 44.04 mW, misses its aim of 44.0 mW by 0.04 mW
  (*Release 1.5 layout runs*, section Before and after).
- The equivalence of release 1.1's changes against their predecessors is
  not proved.

Release 1.4
-----------

Release 1.4 is the last commit whose message begins "Release 1.4". It
folds release 1.3's interrupt mask into the RTL and lays the block out
again from synthesis, so that the chip's next base-layer tapeout takes a
new base from the block. Function, register map and ``VERSION`` (0x0002)
are release 1.3's, so software sees no difference. The new base also
answers the review findings on release 1.2's layout that release 1.3 left
open (R-15 to R-18 of *Design review*). Its layout is that of commit
3ed8bac, signed off in the deciding run signoff-12.

What changed in the design
~~~~~~~~~~~~~~~~~~~~~~~~~~

- The RTL is frozen again at b274d7f. Release 1.3's patch is applied to
  the register file, the top, the model, the testbench and the ring case
  with no other change (*Specification of the PIM canceller*, section RTL
  freeze). The line register stays a core flop ahead of the ring
  synchroniser and is the interrupt crossing's source in the sign-off
  configuration.
- The locked bench is release 1.3's patched bench, which reads its cases
  from ``tests/cases`` (DR-34). The directed checks of the mask still run
  inside the ring run, and DR-29's fault is written against the register
  file.
- ``make equiv-fold`` builds release 1.3's patched copy from git objects,
  finds ``rtl/`` identical to it and proves the new netlist equal to the
  copy's netlist and to its RTL. Synthesis gives 83,770 cells, as release
  1.3's reference did (release 1.2: 83,416).
- The mutant draw of the new RTL (mut14) catches 25 of 30 over all modules
  and 19 of 20 in control logic, with the same six survivors as releases
  1.0 to 1.3.
- Release 1.3's patch, its sign-off configuration and its make rules left
  the tree. Release 1.3 rebuilds from its own commit.

What changed in the layout
~~~~~~~~~~~~~~~~~~~~~~~~~~

- The floorplan takes release 1.2's die and core as fixed settings, and
  every signal pin is placed at its held place, layer and size, because
  the folded-in netlist would otherwise give a larger core and move the
  pins (DR-33). The new netlist starts at 54.1% utilisation there.
  ``make check-outline`` compares the die, the rows and every signal pin
  with the held outline, and the hand-off checks compare the abstract's
  pins with release 1.3's.
- Both clock subtrees of each register group with checked copies are built
  again by one rule, with a leaf for the live flops and one for their
  copies at the same place, cluster by cluster. Scan chains keep the flops
  of one leaf, and the leaves of one clock gate, together (R-15).
- The route stage's and the ECO stage's setup repair mend the failing paths
  alone. The block-wide resizing that the route stage did once a few ends
  came under its margin was the setup loss of release 1.2 (R-16). The ECO
  stage repairs setup on the extracted wires at a 45 ps margin and pads
  hold to 10 ps, from the measured gap between its extraction and
  sign-off's (R-17).
- The 350 spare cells keep their 35 groups and kinds, but the spare flops
  are mux-scan ``SDFHx1`` cells with scan input and enable tied, so a new
  register joins a chain by metal alone (R-18, DR-35).
- Every cell that a later stage adds joins its unit's fence, and the
  floorplan check passes on the final layout with no line excepted.
- The fingerprint of the base layers, ``eco/release_1_4_base.txt``, is
  written from signoff-12's final DEF as the start of the next metal ECO
  (``make base-compare``).

What the chip level sees
~~~~~~~~~~~~~~~~~~~~~~~~

The outline, the pins, the bump map and the M7 reservation are release
1.3's, and the abstract's size and pins equal release 1.3's. Everything
that depends on the base layers is new, and the chip level redoes it
(*Integration notes*, section Release 1.4).

Sign-off
~~~~~~~~

signoff-12 (``make signoff SIGNOFF_FLAGS=--record`` from an empty build in a
clean clone of 3ed8bac) ends ``SIGNOFF OPEN``: 28 checks pass in both modes
at every corner, the goals among them, and the mutant check alone fails, on
its pending row. Every project check (the routed netlist's equivalence,
four-state reset, scan shift through all eight chains, the floorplan and
scan check with no line open, clock-tree slew at every corner and mode,
utilisation, SLVT share, size, spares and the M7 reservation) and every
hand-off view with its check pass in the same run. The release run on the
same layout ends ``SIGNOFF FAIL`` with 30 checks passed, lock and record
among them, and the mutant check failed alone, since a release run allows
nothing open (*Whole sign-off of the routed block*, section Release 1.4).
The block is not signed off.

Figures
~~~~~~~

From signoff-12 and the project's checks on its layout unless another run
is named; release 1.3's from signoff-11.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - setup at SS, ``func``
     - +35.1 ps
     - +49.5 ps (goal at least +35.1 ps, aim +45.4 ps)
   * - hold in both modes at SS, TT and FF
     - +14.0, +10.8, +4.3 ps
     - +20.6, +14.5, +9.1 ps (goal at least +6 ps)
   * - hold cells on restore and checkpoint paths, on scan links, in all
     - 215, 212, 919
     - 55, 103, 612 (aims 60, 106, 919)
   * - power at the workload, TT
     - 40.94 mW
     - 40.80 mW (aim at most 40.94 mW)
   * - static drop VDD and VSS
     - 1.59% and 1.03%
     - 1.39% and 1.08%
   * - placed cells, of them hold cells and spares
     - 89,132, 919 and 350
     - 89,391, 612 and 350
   * - utilisation, SLVT share
     - 61.5%, 13.7%
     - 61.4%, 8.5%
   * - coverage, lines and branches
     - 99.7%, 98.4%
     - 99.7%, 98.4%
   * - mutants, all and control
     - 25 of 30, 19 of 20
     - 25 of 30, 19 of 20
   * - planted faults caught
     - 14 of 14
     - 14 of 14

Open
~~~~

- The mutant bar, on its ``tool:`` row.
- The equivalence of release 1.1's changes against their predecessors is
  not proved.

Release 1.3
-----------

Release 1.3 is the last commit whose message begins "Release 1.3". It adds
a mask of the divergence interrupt, so that the chip's interrupt
controller can hold one receive path's line low while it reconfigures or
tests that path, and still read and clear ``IRQ[0]``. The change is a
metal-only ECO (``irq_mask``) on release 1.2's layout, which is its
start: make rebuilds release 1.2 from its frozen RTL, bench, constraints
and flow, checks the rebuilt final layout against the committed
fingerprint of signoff-10's base layers, and applies the ECO to it. Every
cell, pin, the outline, the clock tree but its two new sinks and the
wires of M7, M8, M9 and V6 to V8 are release 1.2's.

What changed in the design
~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``CTRL`` bit 5 sets ``irq_mask`` and bit 6 clears it, clear winning when
  both are 1; zeros leave it alone, so release 1.2's writes never undo it.
  Bit 5 reads the mask and bit 6 reads 0. The core reset clears it.
- ``irq_divergence`` is the line register (``IRQ[0]`` and not the mask)
  through the ring node's two-stage synchroniser. It follows ``IRQ[0]``
  and the mask within 1 ``clk_core`` plus 3 ``clk_ring`` cycles, one
  ``clk_core`` cycle later than release 1.2's line followed ``IRQ[0]``.
- ``VERSION`` reads 0x0002.
- ``IRQ[0]``, every other register, the filter and the streams behave as
  in release 1.2.

The RTL and bench change is ``eco/irq_mask.patch`` on a copy of the frozen
sources (``make eco-src``). The patched bench runs release 1.2's twelve
locked runs. The ring run also holds the directed checks of the mask,
since sign-off takes twelve runs at most. Two locked runs read
``VERSION`` and expect 0x0002 in the copy: the ring run (seven reads) and
the reset run (the register sweep after a core reset).

What changed in the layout
~~~~~~~~~~~~~~~~~~~~~~~~~~

- 18 spare cells of four groups beside the register file hold the two
  registers, their scan multiplexers (chain 3, two flops longer), the
  mask's logic, the CTRL read-back and the VERSION value
  (*Integration notes*, section Release 1.3 ECO).
- 44 nets are routed: 18 new ones, 19 existing nets tapped on M1 to M6
  and 7 tie nets of the used groups. No cell was added, removed, moved or
  resized.
- The hand-off spare list leaves out the used spares; the abstract, pins,
  bumps, outline and M7 reservation are release 1.2's.

The chip level must take release 1.3's netlist, SPEF, timing models and
GDS, redo flat timing and its chain 3 patterns, and allow for the line's
extra ``clk_core`` cycle.

Release 1.3 is **not signed off**, for the mutant bar alone. The whole
sign-off run signoff-11 (``make signoff`` from an empty build in a clean
clone of ba9450c) rebuilt release 1.2 byte for byte, matched the
fingerprint, and ended release 1.3's sign-off ``SIGNOFF OPEN``: 29 checks
passed and the mutant check failed on its pending row. Every project and
hand-off check of the ECO's layout passed. The release run on the same layout ended
``SIGNOFF FAIL`` with 31 checks passed and the mutant check failed alone
(release runs allow nothing open; lock and record pass there).

Figures
~~~~~~~

All from signoff-11 (``runs/signoff.rst``) unless another run is named.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup at SS, ``func`` and ``shift``
     - +35.1 ps, +5,173.5 ps (release 1.2: the same)
   * - hold at SS, TT and FF
     - +14.0, +10.8, +4.3 ps (release 1.2: the same)
   * - power at the workload, TT
     - 40.94 mW, of which clock tree 5.83 mW (release 1.2: 40.93 and 5.83)
   * - static drop VDD and VSS
     - 1.59% and 1.03% (1.98% and 1.29% at 1.25 times the power)
   * - cells; spares used
     - 89,132, unchanged; 18 of 350
   * - nets rerouted; new wire
     - 44; 1,038 um on M2 to M6 (``runs/release_1_3_nets.rst``)
   * - DRC
     - no judged marker in the run's draw and sixteen further draws whose 262 windows hold every ECO wire (``runs/release_1_3.rst``)
   * - coverage of the patched copy
     - 99.7% of lines, 98.4% of branches
   * - mutants
     - 25 of 30 over all modules (bar 26), 19 of 20 in control logic
   * - planted faults caught
     - 14 of 14

Open
~~~~

- The mutant bar over all modules, missed by one mutant as in releases 1.0
  to 1.2, on its ``tool:`` row in both configurations.
- The equivalence of release 1.1's changes against their predecessors is
  not proved.
- R-15 to R-18 of the design review need new base layers and stay open.

Release 1.2
-----------

Release 1.2 is the last commit whose message begins "Release 1.2". Its
layout is that of signoff-10, built from 658509e, and later commits change
only documents, records and pictures. An earlier commit with that message
(3e89e18) recorded signoff-7's layout, which failed DRC on the grid; it
stays buildable from its commit, and is superseded by this one.

Release 1.2 lays out the RTL of release 1.1 again. Ports, register map,
programming, update budget (110 cycles), uplink latency (3 cycles), the
rescue behaviour, the outline, pin positions and order, the bump map and
the M7 reservation are those of release 1.1; the grid keeps its straps and
puts at most seven rows of V7 cuts into each M7 and M8 crossing. It is
**not signed off**, for the mutant bar alone. The whole sign-off run
signoff-10 ended ``SIGNOFF OPEN``: 28 checks passed and the mutant check
failed on its pending row, and every project and hand-off check passed.
The release run on the same layout ended ``SIGNOFF FAIL`` with 30 checks passed and the mutant check failed alone (release runs allow nothing open; lock passes there). ``bash .ci/run``
passed in a fresh clone with an empty ``HOME`` on 4c2c410 (17 minutes); later commits change only documents and records.

What changed in the layout
~~~~~~~~~~~~~~~~~~~~~~~~~~

- The lanes, the regressor and the scalar unit are placed in fenced
  regions in the plan's topology, each in one piece.
- The scalar and checkpoint gates are copied for each checkpointed
  register group and each part of the regressor's window, and the memory
  gates hang higher up the tree within their setup slack. Hold cells fell
  from 1,830 to 919.
- Setup repair no longer rewrites logic (8,205 rewritten cells in release
  1.1, none now).
- The ECO stage mends clock-pin slew and the last hold misses on the
  routed wires, and buffers each data input beside its pin where its first
  cell stood far away (``ul_in_tvalid``, ``scan_en``, ``scan_in[6]``).
- Seven rows of V7 cuts in each M7 and M8 crossing, which clear the V7
  enclosure at the north strap ends.
- 350 spare cells in 35 groups, listed in ``pimc_spares.csv``.
- The timing models and ``pimc.spef`` are written from sign-off's
  extraction.

What the chip level sees
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - release 1.1
     - release 1.2
   * - die, core, pins, bumps, reserved M7 tracks
     - 196.776 x 140.554 um, 192.456 x 137.430 um, *Integration notes*, twelve sites, 1,025
     - unchanged
   * - power at the peak workload, TT (memories at their fixed 8.8 mW)
     - 40.2 mW
     - 40.9 mW, of which clock tree 5.8 mW
   * - static drop VDD / VSS at that power
     - 1.31% / 0.72%
     - 1.59% / 1.03%
   * - timing models
     - from the router's extraction, up to 8.4 ps pessimistic in setup and 2.3 ps optimistic in hold
     - from sign-off's extraction, each port within the model check's bounds
   * - input ports
     - ``ul_in_tvalid`` took 10.4 fF of wire up to its first buffer (signoff-9; the same structure in 1.1)
     - every data input drives a buffer beside its pin
   * - spare cells
     - none
     - 350, kinds, names and places in ``pimc_spares.csv`` (*Integration notes*, section Spare cells)

The chip level must take the new timing models and SPEF.

Figures
~~~~~~~

All from signoff-10 (``runs/signoff.rst``).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup at SS, ``func`` and ``shift``
     - +35.1 ps, +5,173.5 ps
   * - hold at SS, TT and FF
     - +14.0, +10.8, +4.3 ps (memory inputs against 18 ps)
   * - power at the workload, TT
     - 40.9 mW, of which clock tree 5.8 and memories 9.9 (estimate)
   * - static drop VDD and VSS
     - 1.59% and 1.03% (1.98% and 1.29% at 1.25 times the power, limit 3%)
   * - cells, of them hold cells and spares
     - 89,132, of them 919 hold cells and 350 spares, at 61.5% utilisation and 13.7% SLVT
   * - coverage
     - 99.7% of lines, 98.4% of branches
   * - mutants
     - 25 of 30 over all modules (bar 26), 19 of 20 in control logic
   * - planted faults caught
     - 13 of 13

Open
~~~~

- The mutant bar over all modules, missed by one mutant as in releases 1.0
  and 1.1, on its ``tool:`` row.
- The equivalence of release 1.1's changes against their predecessors is
  not proved.
- The aim of 19 hold cells on the restore and checkpoint paths is missed
  (215 hold cells, limited by the spread of each register group over its fence).

Release 1.1
-----------

Release 1.1 is the commit whose message begins "Release 1.1". Its layout is
that of signoff-6, built from 3183f78, and later commits change only
documents and records.

Release 1.1 takes area and switching power out of the filter engine
without changing one bit of the block's behaviour, and re-derives the
outline from the smaller synthesis. Ports, register map, programming,
update budget (110 cycles), uplink latency (3 cycles) and the rescue
behaviour are those of release 1.0. It is **not signed off**, for the same
mutant bar as release 1.0. The whole sign-off run signoff-6 (``make
signoff`` from an empty build on 3183f78, RTL frozen at 0e12984) ends
``SIGNOFF OPEN`` on that bar alone, and ``signoff run --release`` on its
layout ends ``SIGNOFF FAIL`` with 30 checks passed and the mutant check failed alone (run record *Whole sign-off of the routed
block*, section Release run).

What changed in the design
~~~~~~~~~~~~~~~~~~~~~~~~~~

- Every complex product of the lanes and of the scalar unit takes three
  real multipliers with exact pre- and post-adds in place of four.
- Each of the scalar unit's 40 registers and each of the eight gain words of
  a lane has a clock gate of its own in place of its hold multiplexer, so
  the block has 85 clock gates in place of 21. Every gate opens during the
  core reset.
- Hold at the memory inputs is held to 10 ps more than elsewhere in both
  modes, because the memories' views are typical-only.
- Each scan chain ends on its flop nearest its ``scan_out`` pin.

What the chip level sees
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - release 1.0
     - release 1.1
   * - die, origin at (0, 0)
     - 202.122 x 144.373 um
     - 196.776 x 140.554 um
   * - core
     - 197.802 x 141.210 um
     - 192.456 x 137.430 um, the same corner at (2.16, 1.62) um
   * - pins
     - order and edges of *Integration notes*, section Pins
     - the same order and edges at new positions (*Integration notes*, section Changes from release 1.0 to release 1.1)
   * - bump map
     - twelve 20 um sites on M9, six per rail
     - unchanged, at the same positions from the die's lower-left corner
   * - reserved M7 tracks left open
     - 1,053
     - 1,025
   * - power at the peak workload, TT (memories at their fixed 8.8 mW)
     - 46.6 mW
     - 40.2 mW
   * - static drop VDD / VSS at that power
     - 1.55% / 0.78%
     - 1.31% / 0.72%
   * - timing models
     - ``func`` at SS, TT, FF and ``shift`` at SS, FF
     - the same set, rewritten from the new layout; each port within 2.4 ps of the routed block
   * - routed cells
     - 94,585
     - 90,866

The timing models are written with the router's joint-switching delay
off, as sign-off times, so the end report beside each model no longer
shows the false setup miss of release 1.0 (R-5). The model check now times
each output for each transition apart.

Figures
~~~~~~~

All from signoff-6 (``runs/signoff.rst``).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup at SS, ``func`` and ``shift``
     - +43.0 ps, +5,196.2 ps
   * - hold at SS, TT and FF
     - +20.3, +12.9, +4.0 ps (memory inputs against 18 ps, +14.0 ps against 8 ps)
   * - power at the workload, TT
     - 40.2 mW, of which clock tree 5.4 and memories 9.9 (estimate)
   * - static drop VDD and VSS
     - 1.31% and 0.72% (1.64% and 0.90% at 1.25 times the power, limit 3%)
   * - cells, of them hold cells
     - 90,866 and 1,830, at 61.7% utilisation and 6.0% SLVT
   * - coverage
     - 99.7% of lines, 98.4% of branches
   * - mutants
     - 25 of 30 over all modules (bar 26), 19 of 20 in control logic
   * - planted faults caught
     - 13 of 13

Open
~~~~

- The mutant bar over all modules, missed by one mutant as in release 1.0.
  The locked bench takes no new run, sign-off's survivor proof stops at its
  fixed 20 s CPU limit, and our own proof left all six survivors undecided.
- The equivalence of each change against its predecessor is not proved;
  the multipliers are simulated against release 1.0's on 10 million random
  and every extreme operand pair with no difference (*Verification of the
  PIM canceller*, section Exact changes of release 1.1).

Release 1.0
-----------

Release 1.0 is the full-size ``pimc`` block at ``LANES`` = 3 with eight
SRAM macros, RTL frozen at 9b2c1ab, routed in ASAP7 and handed off as one
layout. It is **not signed off**. The whole sign-off ends ``SIGNOFF OPEN``
on the mutant bar alone, and ``signoff run --release`` on the same layout
ends ``SIGNOFF FAIL`` with 30 checks passed and the mutant check failed
alone (run record *Whole sign-off of the routed block*, section Release
run). ``bash .ci/run`` passes on the release commit in a fresh clone with
an empty ``HOME``.

Contents
~~~~~~~~

- RTL, the bit-exact model, the top-level testbench with twelve runs, the
  unit benches and the planted faults of the review findings.
- The flow from synthesis to GDS with its constraints for ``func`` and
  ``shift``, the ECO stage and the project's own checks.
- The hand-off set of ``make handoff`` (*Integration notes*, section
  Hand-off views): GDS, DEF, abstract, Liberty for ``func`` at SS, TT and
  FF and for ``shift`` at SS and FF, netlist, SPEF, SDC, bump map, IR
  report and BIST result, each checked against the routed layout.

Figures
~~~~~~~

All from signoff-5 (``runs/signoff.rst``), ``make signoff`` from an empty
build on the flow of 9f40395.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup at SS, ``func`` and ``shift``
     - +45.4 ps, +5,095.2 ps
   * - hold at SS, TT and FF
     - +21.9, +13.6, +5.0 ps
   * - power at the workload, TT
     - 46.6 mW, of which clock 7.2 and memories 9.9 (estimate)
   * - static drop VDD and VSS
     - 1.55% and 0.78% (1.94% and 0.98% at 1.25 times the power, limit 3%)
   * - die and core
     - 202.122 x 144.373 um (1.4:1), core 197.802 x 141.210 um
   * - cells, of them hold cells
     - 94,585 and 911, at 60.9% utilisation and 10.1% SLVT
   * - coverage
     - 99.6% of lines, 98.4% of branches
   * - mutants
     - 25 of 30 over all modules (bar 26), 19 of 20 in control logic
   * - planted faults caught
     - 12 of 12

Open
~~~~

- The mutant bar over all modules, missed by one mutant after four
  attempts at better tests. Sign-off's proof of each survivor stops at a
  fixed 20 s CPU limit that ``patience`` does not raise, and our own
  sequential proof left all six survivors undecided after 900 s each
  (*Verification of the PIM canceller*, section Mutants).
- The clock-gate half of DR-6 has no bench run or planted fault that
  catches it.

Not run
~~~~~~~

- DRC on every window: sign-off draws 63 of the die's 315 windows a run.
- Timing with memory views other than the kit's typical-only ones, so
  every figure through the memories is an estimate.
- A capture-mode constraint set and scan patterns.
- Hand-off views at a chip level: the models were checked in a small
  harness against the block's own timing, not in a chip.

Closed work
-----------

This is the work that the releases up to 1.3 closed, with the run or
target that showed it. Release 1.3's make targets named here left the
tree with b274d7f and run from release 1.3's commit.

- The full-size RTL at ``LANES`` = 3 with its bit-exact model, frozen at
  0e12984 from release 1.1 to release 1.3 and again at b274d7f for
  release 1.4 (*Specification of the PIM canceller*, section RTL freeze).
- The review findings DR-1 to DR-32 and R-1 to R-14 (*Design review*).
- The top-level testbench with twelve runs under 40 s, locked since
  release 1.0, release 1.3's patched copy with the directed checks of the
  mask inside the ring run, the unit benches, fourteen planted faults, the
  constraints of both modes, and the flow from synthesis through an ECO
  stage on the routed database to a streamed GDS.
- Release 1.2's layout work, which release 1.3 keeps: fenced units, gate
  copies for each register group, setup repair without rewritten logic,
  350 spare cells, seven rows of V7 cuts and the ECO stage (*Release 1.2
  layout runs*).
- Release 1.3's ECO: the base fingerprint step ahead of it (``make
  eco-base``, which rejects a moved filler and a moved pin shape), 18
  spares with their table, routing of the ECO's nets alone with the
  frozen layers compared after routing, and a routing check of the whole
  layout (*Release 1.3 ECO runs*).
- The project's own checks on release 1.3's layout, all passing in the
  working build: the equivalence of the routed netlist to the patched RTL
  (used spare flops named after their registers, the line register
  inverted), the four-state reset check, scan shift through the grown
  chain, the floorplan and scan check with the table of used spares, the
  spare count (18 used, at most 40), utilisation, SLVT share, size,
  clock-tree slew and the M7 reservation (``make eco-checks``).
- The hand-off views of releases 1.2 and 1.3, built and checked by ``make
  handoff`` and ``make eco-handoff`` (*Integration notes*, section
  Hand-off views): GDS, DEF, the abstract (release 1.3's equal to release
  1.2's pin by pin), Liberty for ``func`` at SS, TT and FF and for
  ``shift`` at SS and FF, netlist, SPEF, SDC, bump map, the spare list
  (332 in release 1.3), the IR report and the BIST result. All five
  timing models passed the model check within 1.5 ps of the block at
  every port.
- ``bash .ci/run`` (``make ci``, then with the patched copy's bench)
  passed in a fresh clone with an empty ``HOME`` on ba9450c in 15 minutes.
  Later commits of release 1.3 change only documents, records and the
  pending row's text.
- Commits after 3183f78 up to the release 1.1 commit change only
  documents, records, the pending row, the reset doctor of ``xcheck-bad``
  and the release notes. Commits after 48c558a up to 3e89e18 change only
  documents, records, the pending rows and the part count's classes, and
  no input of the build (the grid change of 96d4ae3 is taken back in
  5dfaf17). Commits after 658509e up to the last release 1.2 commit change
  only documents, records and the committed pictures.
