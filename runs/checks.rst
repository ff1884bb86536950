Project checks
==============

These are the checks the block needs beyond sign-off: equivalence of the
netlist to the RTL, a four-state reset simulation, a scan-shift simulation,
and figures read from the layout. Each check prints a single line
``CHECK name: PASS|FAIL figure`` and exits non-zero on a miss, a missing
input or a run that did not finish. The targets are in ``tools/checks.mk``
(``make -f tools/checks.mk TARGET``), and the tools that run them are named
in ``tools/README.rst``. Output goes to ``build/checks/``. The flow's own
floorplan, scan and M7 checks are recorded in the last section.

Every check has a bad input, written by ``tests/checks/make_bad_inputs.py``
from the real netlist or as a small synthetic DEF, and a ``TARGET-bad`` make
target that passes only when the check rejects it.

Inputs
------

The checks take the flow's results from ``build/flow/`` (the root Makefile
may point ``FLOW_DIR`` elsewhere).

.. list-table::
   :header-rows: 1

   * - input
     - default path
     - used by
   * - synthesised netlist and its stage files
     - ``synth/pimc.v``, ``synth/stages``
     - equivalence (hints), all checks before the first layout
   * - latest layout
     - ``final.def``, else ``route.def``, else ``place.def``
     - equivalence, reset, scan, figures
   * - chain report of the stitch
     - ``reports/scan_chains.txt``
     - scan
   * - routed layout and SPEF per corner
     - ``final.def`` or ``route.def``, ``route_{slow,typical,fast}.spef``
     - clock slew

A layout is turned back into a Verilog netlist by
``scripts/def_to_verilog.tcl`` (OpenROAD), leaving out tap, fill and decap
cells, so the netlist checks always run on the latest layout once there is
one.

Equivalence
-----------

``make -f tools/checks.mk equiv`` proves the latest netlist equal to the RTL
of ``design.json`` (top ``pimc``). The reference is written from the RTL
files with the SS Liberty of both threshold flavours and the two macro
views, and the macros are compared at their pins. The job files, one for
a functional and one for a scanned netlist, are in ``tools/``.

- All three clocks are listed, so the guard against pulses on clocks and
  resets is off. Glitches and clock-domain crossings are therefore not
  covered by this proof. The crossings are covered by sign-off.
- Registers are compared freely (not one to one), and each power-up of
  the netlist must act as some power-up of the RTL.
- A netlist that holds scan flops is proved with ``scan_en`` held at 0, and
  ``scan_out`` is removed from the reference and from a copy of the
  netlist (``scripts/strip_ports.py``). The shift path is therefore not part
  of the proof. It is covered by the scan-shift simulation below.
- The checker refuses links and inputs in its working folder, so the
  netlist, the stage files and the Liberty are copied into
  ``build/checks/equiv/in/`` under the real build path. The wall budget is
  1,800 s, and only a proof passes. "No answer" fails.

Four-state reset
----------------

``make -f tools/checks.mk xcheck`` simulates the latest netlist in four
states with the kit's cell models (renamed run-time copies for the LVT and
SLVT names, no specify blocks) and the memory models in ``rtl/models/``.
The bench (``tests/checks/pimc_reset_x_tb.sv``) runs from the power-up X
for 30 ns with both reset pins high, then asserts both at an odd phase and
releases each after its minimum length from the specification (section
Resets). ``rst_ring_n`` is low for 20 ns and ``rst_core_n`` for 40 ns. The
inputs are idle (no stream transfers, idle ring bytes, ``ul_out_tready``
high, ``test_mode`` and ``scan_en`` low).

From the last release every block output must be known for 2 us, sampled
on every change and on every edge of both clocks. We hold all outputs to
this, not only the handshakes:

.. list-table::
   :header-rows: 1

   * - outputs held known after reset
     - reason
   * - ``dl0_tready``, ``dl1_tready``, ``ul_in_tready``, ``ul_out_tvalid``, ``ring_out_frame``, ``irq_divergence``
     - handshake and control
   * - ``ul_out_tdata``, ``ring_out_data``
     - every flop resets synchronously, so data registers are known too, and an X here can reach a neighbour through logic that ignores the valid
   * - ``scan_out``
     - tied low in the RTL, and the QN of a reset flop once stitched

A run in which no output was X before the reset is reported as a failure,
because it was not four-state. ``make -f tools/checks.mk xcheck-rtl`` runs
the same bench on the RTL.

Scan shift
----------

``make -f tools/checks.mk scan`` runs the latest netlist in shift mode
(``test_mode`` 1, ``scan_en`` 1, ``clk_scan`` at 100 MHz, functional clocks
held low, reset pins high). The bench (``tests/checks/pimc_scan_tb.sv``)
does not rely on the stitch:

#. It flushes every chain with zeros, for the longest reported chain plus
   8 cycles (8,192 cycles without a report).
#. It shifts a single one and counts the cycles until each ``scan_out``
   leaves its flushed level. That count is the chain length, and the
   flushed level must equal the length modulo 2, because every ASAP7 scan
   flop has only a QN output.
#. The lengths are compared with the stitch report when there is one.
#. A random pattern of the longest length plus 256 bits is shifted through
   all eight chains, and every bit at ``scan_out`` must equal the input one
   chain length earlier, inverted on odd lengths.

The check fails on a chain whose output stays X, a marker that never
arrives, a wrong inversion, a length that differs from the report or any
pattern mismatch. The check also fails when the netlist holds no scan
flops.

Layout figures
--------------

The figure scripts read a DEF (or, for the cell counts, a flat Verilog
netlist) and the kit's LEF. ``make -f tools/checks.mk figures`` runs all
three on the latest layout.

.. list-table::
   :header-rows: 1

   * - script
     - figure
     - pass
   * - ``scripts/check_utilisation.py``
     - standard cells, taps and macros over the core box (the union of the rows), fill and decap left out
     - 53% to 62%
   * - ``scripts/check_vt_share.py``
     - SLVT cells over placed standard cells
     - at most 25%
   * - ``scripts/check_size.py``
     - placed standard cells without macros, fill, decap and tap cells, and the deviation from the planned 50,000
     - at most the limits' ``cells`` (100,000), and no unplaced cell

The utilisation band is our decision. The outline is sized at 54% from the
synthesised area, so a figure below 53% means the outline was not taken
from synthesis. Placement adds buffers and resizes cells, and we allow 8
points for that. Above 62% the outline must grow before routing. The size
is a reported figure, so only the ceiling of the limits fails it.

Clock-tree slew
---------------

``scripts/check_clock_slew.tcl`` (OpenSTA commands in OpenROAD) reads the
routed DEF, the Liberty of one corner and the SPEF of that corner, then
one mode's SDC, and propagates the clocks. It takes every cell pin that a
clock reaches (tree buffers, clock gates, the clock muxes, flop and macro
clock pins) and fails where a slew is over the limit. The limit is the
SDC's ``set_max_transition -clock_path`` value where one is set, else
60 ps. ``make -f tools/checks.mk clock-slew`` runs modes ``func`` and
``shift`` at the slow, typical and fast corners, six runs in all. The
memory Liberty is typical only and stands in at every corner. A missing
SPEF fails the run. ``CLOCK_SLEW_ESTIMATE=1`` takes placement estimates
instead, and we use it only for trials and the bad input.

Results
-------

The main input is the flow's own placed run of the RTL at ``c24427a``
(synthesis, floorplan, grid, scan swap, placement and stitch), copied to
``build/checks/flow_run/`` so that later runs of the flow do not change it
under the checks. Trial inputs are named with their state.

.. list-table::
   :header-rows: 1

   * - check
     - input
     - result
   * - utilisation
     - flow run, ``place.def``
     - PASS, 60.3%
   * - SLVT share
     - flow run, ``place.def``
     - PASS, 6.7% (7,410 of 110,731)
   * - placed size
     - flow run, ``place.def``
     - FAIL, 110,731 cells, +121.5% against 50,000, over the ceiling of 100,000
   * - scan shift
     - flow run, netlist from ``place.def``
     - PASS, 8 chains, 17,413 flops (chains 0 to 6 of 2,477 to 2,479, chain 7 of 72), all lengths as reported
   * - four-state reset
     - flow run, netlist from ``place.def``
     - PASS, 6 of 9 outputs X before the reset, all known after
   * - equivalence, scan
     - flow run, netlist from ``place.def``, against the RTL it was synthesised from
     - FAIL, no answer (exit 2) after 8 min, 256 RTL register bits without partner, see below
   * - equivalence, functional
     - peripheral-only netlist (2,775 cells), synthesised here from the RTL before the engine was added
     - PASS in about 1 s
   * - equivalence, scan
     - the same netlist taken through the flow's floorplan, grid, scan swap, placement and stitch (at 5% utilisation, so the macros fit)
     - PASS with ``scan_en`` = 0, in about 2 s
   * - equivalence, functional
     - full-block netlist (108,362 cells, 18,430 registers), synthesised here at ``d0a60fb``
     - FAIL, no answer (exit 2) after 3.8 min, see below
   * - four-state reset
     - RTL at ``d0a60fb``
     - PASS, 9 outputs known for 2 us after release
   * - four-state reset
     - full-block netlist at ``d0a60fb``
     - PASS, 5 of 9 outputs X before the reset, all known after
   * - four-state reset
     - an earlier placed flow trial of the full block (156,140 cells, RTL since changed)
     - PASS
   * - scan shift
     - the same placed flow trial
     - PASS, 8 chains, 20,936 flops (chains 0 to 6 of 2,980 to 2,982, chain 7 of 72), all lengths as reported
   * - scan shift
     - placed peripheral-only trial
     - PASS, 8 chains, 721 flops
   * - utilisation
     - placed flow trial of the full block
     - PASS, 61.4%
   * - SLVT share
     - placed flow trial of the full block
     - PASS, 13.1% (20,429 of 156,140)
   * - placed size
     - placed flow trial of the full block
     - FAIL, 156,140 cells, +212.3% against 50,000, over the ceiling of 100,000
   * - clock slew
     - placed peripheral-only trial with a clock tree, routed and extracted here (one SPEF for all three corners)
     - PASS in both modes at all corners, 859 clock pins in ``func`` and 847 in ``shift``, worst 39.5 ps (slow), 30.1 ps (typical), 26.9 ps (fast)
   * - clock slew
     - the flow's placed stand-in top with a trial clock tree built here, placement estimates, ``func``
     - FAIL, 25 of 7,599 clock pins over 60 ps at slow (worst 179.1 ps), 25 at typical (120.6 ps), 24 at fast (89.1 ps), all of them the four leaf buffers of the lane memories and the memory clock pins they drive

Full-block equivalence
~~~~~~~~~~~~~~~~~~~~~~

The proof of the full block ends without an answer, so the check fails.
We tried four settings on the same netlist, and each ended with "no
relation between the registers was found":

.. list-table::
   :header-rows: 1

   * - setting
     - time
     - registers of the RTL without partner
   * - power-up of the netlist as some power-up of the RTL (the committed job)
     - 3.8 min
     - 29, and 5 that reach no output
   * - registers alike after a few cycles
     - 4 min
     - the same
   * - both after 8 cycles of both resets
     - 19 min
     - the same
   * - the same, registers without reset free after it
     - 18 min
     - the same

The 29 bits are registers that synthesis removed because no output
depends on them, although the RTL reads them:

- ``u_monitor.limit_low[7:0]`` and ``u_monitor.limit_scaled[7:0]``. The
  limit is compared against ``acc_out << 8``, whose low 8 bits are zero,
  so its own low 8 bits never decide the comparison, and ``limit_low``
  only feeds them.
- ``u_engine.u_scalar.u_recip.y2_low_h[12:0]``. They are added below the
  13 zero bits of ``y2_high_h <<< 13``, so they make no carry, and the
  rounding keeps bits 23 and up.
- The 5 others are top bits that the truncation of ``p1_f`` and ``y2_i``
  drops (``p1_high_e[39:38]``, ``p1_f[51]``, ``y2_high_h[40:39]``).

In a copy of the RTL under ``build/checks/`` with exactly these bits
removed, every register pairs (18,456 on each side), but the proof still
ends without an answer, after 4.5 min in the committed setting and after
19 min from both resets. In both runs 75,064 compare points were left
undecided once the synthesis hints ran out of budget. So the unread bits
are one cause and not the only one. The RTL itself was not changed.

The flow's own placed netlist (RTL at ``c24427a``) ends the same way after
8 min. There 256 RTL register bits have no partner (17,587 registers in
the RTL against 17,445 in the netlist): ``u_monitor.limit_low`` and
``limit_scaled`` as above, and the split partial products of the scalar
unit (``rr_low``, ``rr_high``, ``ii_low``, ``ii_high``, ``ri_low``,
``ri_high``, ``ir_low`` and ``ir_high``).

We see two ways to a proof of the full block, and neither is in our
files:

- The RTL drops the register bits that no output depends on, or
  synthesis keeps them, so that every register pairs.
- The proof runs unit by unit (lanes, scalar unit, sequencer, monitor),
  each with its own synthesis hints, which needs the units kept as
  modules in a synthesis run for the check.

Other findings
~~~~~~~~~~~~~~

- The figure scripts agree with the flow's own placement reports on both
  full-block layouts (110,731 and 156,140 cells, 6.7% and 13.1% SLVT,
  60.3% and 61.4%).
- Each memory clock pin loads 25 fF in the memory Liberty. On the
  stand-in trial tree, the leaf buffers that drive the lane memories miss
  60 ps by up to 119 ps, while all other 7,574 pins pass. The tree must
  size the gate or buffer in front of every memory clock pin for that load.
- The clock muxes of the routed trial are OA222 cells with ``clk_func``
  on two inputs, so the clock path passes a general logic cell. The check
  includes those pins.

Bad inputs
----------

Each row was run through its ``-bad`` target and was rejected.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - line printed
   * - equivalence
     - ``flipped_gate``: the first AND2x2 of the peripheral-only netlist made an OR2x2
     - ``CHECK equiv: FAIL flipped_gate.v exit 1`` (not equivalent)
   * - four-state reset
     - ``reset_never_asserts``: the set pins of the core reset synchroniser tied high
     - ``CHECK xcheck: FAIL 2 of 9 outputs X or Z after release at 70.3 ns`` (``ul_out_tdata`` at 71 ns, ``irq_divergence`` at 99 ns)
   * - scan shift
     - ``broken_chain``: the head of chain 3 tied low
     - ``CHECK scan: FAIL 2 faults over 8 chains`` (marker never seen, length differs from the report)
   * - utilisation
     - ``crowded_core``: 2,000 inverters in a 10.8 x 10.1 um core
     - ``CHECK utilisation: FAIL 81.1% (start 54%, allowed 53 to 62%), cells 87.5 um2, taps 0.0 um2, macros 0.0 um2, core 107.9 um2``
   * - SLVT share
     - ``slvt_heavy``: 2,000 inverters, 40% SLVT
     - ``CHECK vt_share: FAIL 40.0% SLVT (800 of 2000 cells, limit 25%)``
   * - placed size
     - ``oversized``: 100,001 inverters
     - ``CHECK size: FAIL 100001 cells, +100.0% against the planned 50000, ceiling 100000``
   * - clock slew
     - ``weak_clock_tree``: one BUFx2 driving 400 flops spread over 100 um
     - ``CHECK clock_slew_func_slow: FAIL worst 2878.0 ps at flop_136/CLK, limit 60 ps (default), 400 of 400 clock pins over, placement estimate``

Not yet run
-----------

- A passing equivalence of the full block. The check fails on every
  full-block netlist so far, for the reasons above.
- Clock slew on a routed full-block layout with SPEF per corner. The flow
  stops at placement, so ``make -f tools/checks.mk clock-slew`` fails on
  the missing routed DEF.
- The figures on a layout of the size the specification plans. Both
  full-block layouts are over the cell ceiling.

Floorplan, scan and M7 reservation
----------------------------------

``make check`` runs two project scripts on the placed DEF:
``flow/check.tcl`` holds the layout and the flow's settings to the
floorplan and scan targets (outline, utilisation, SLVT share, size,
macro places and orientations, halos, pin edges and layers, supply pins,
routing layers, chains, synchroniser order in the chains, the scan_en
tree), and ``flow/check_m7.py`` proves every third M7 track free of all
metal. Both were seen to fail once on a bad input.

M7 reservation
~~~~~~~~~~~~~~

On the trial grid (``pdn.def`` of run 1 in ``place_trial.rst``) the
check passes, and with one VDD strap moved one track west, onto a
reserved track, it fails with exit code 1:

.. code-block:: text

   check_m7: 8055 M7 shapes checked against 1273 reserved tracks (x = 0.016 + k * 0.192 um, keep-out 0.048 um each side)
   check_m7: PASS

   check_m7: 8055 M7 shapes checked against 1273 reserved tracks (x = 0.016 + k * 0.192 um, keep-out 0.048 um each side)
   check_m7:   VDD: (238.656 2.513) (238.688 173.446) meets the reserved track at x = 238.672 um
   check_m7: FAIL 1 M7 shapes on reserved tracks

The keep-out is the reserved track's 32 nm plus the 32 nm M7 spacing on
each side, so wires on the neighbouring tracks just touch it. The check
also fails if a DEF routing track lies on a reserved track.

Floorplan and scan
~~~~~~~~~~~~~~~~~~

On the placement of the CI run in ``early.rst`` the script passes, with
the placed size printed as open because ``signoff/pending`` lists it.
The scan enable reaches 18,453 pins through a tree that repair builds
with a fanout bound of 32. It spreads over the die and is 26 buffers
deep at its longest branch, far inside the 10 ns shift period.

On the placement of run 1 the script fails only on the placed size
(156,140 cells against the ceiling of 100,000). With the orientation of
``u_line0.u_sram.u_macro`` changed from MY to R0 in a copy of the DEF it
fails on that memory too:

.. code-block:: text

   check: FAIL  156140 placed cells, no fill or taps (ceiling 100000, planned 50000)
   check: FAIL  alignment memory u_line0.u_sram.u_macro on the west core edge, pins east (R0)
   check: ok    alignment memory u_line1.u_sram.u_macro on the west core edge, pins east (MY)
   check: FAIL (2)

Crossings after stitching
~~~~~~~~~~~~~~~~~~~~~~~~~

A crossing run of sign-off on an early placement of the top level
(before the engine) failed two items, and the stitch was changed for
one of them:

- ``synchroniser/u_ring_node.cdc_req``: the first stage of the request
  synchroniser ended chain 4, so it fed ``scan_out[4]`` beside its second
  stage. The stitch now finds every synchroniser from its first stage
  and keeps its stages next to each other in stage order, so each stage
  feeds only the next one. The check script verifies that order. The
  next run passed this item.
- ``reset/rst_core_n``: the reset pin reaches the reset logic of every
  core flop in functional mode. Synthesis builds the test-mode bypass of
  ``pimc_reset_sync`` (``test_mode ? ~rst_n : chain[2]``) as one OA222
  cell with ``rst_n`` on two inputs, a consensus term that case analysis
  on ``test_mode`` cannot remove. The same happens when the bypass is
  written as AND and OR. Written with kit cells (two INVx1 and one
  AO22x1 instantiated in the module) it is kept as written, which
  removes the path. That change belongs to the RTL and is open.

On the whole block (``make`` after run 5 of ``place_trial.rst``) sign-off's
``grid`` (7 items) and ``macros`` (11 items) pass on the placed DEF, and
``crossings`` passes 9 of 10 items. The one failure is still the reset
item, now through both reset pins:

.. code-block:: text

   fail reset/rst_core_n: rst_core_n reaches u_basis.u_gate.u_icg.ENA, which is no flip-flop,
        rst_core_n reaches u_engine.g_lane[0].u_lane.u_ckpt.u_rgate.u_icg.ENA, which is no flip-flop,
        ... and 15409 more
