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

Since commit 6b7e9e4 the bench also requires every clock gate to pass
``clk_core`` at each core edge while ``rst_core_n`` is held, and names a gate
that does not (*Verification of the PIM canceller*, section Clock gates in
reset). On signoff-5's final netlist it watched 21 gates at 35 core edges
and passed (commit ec916e9).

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

Final layout
~~~~~~~~~~~~

``make signoff-checks`` ran every check on the routed layout of sign-off
run signoff-4 (commit 435e209, RTL frozen at 9b2c1ab, ``runs/signoff.rst``).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - equivalence, scan
     - PASS, the routed netlist equal to the RTL with ``scan_en`` = 0, every x of the reference matched in every value
   * - four-state reset
     - PASS, 9 outputs known for 2,000 ns after release at 70.3 ns
   * - scan shift
     - PASS, 8 chains, 15,358 flops, longest 2,185, all lengths as reported
   * - utilisation
     - PASS, 61.7%
   * - SLVT share
     - PASS, 3.2% (3,139 of 97,958)
   * - size
     - PASS, 97,958 cells against the ceiling of 100,000
   * - clock slew
     - PASS in both modes at SS, TT and FF, 17,574 clock pins in ``func``, worst 53.9 ps at SS, 44.0 ps at TT, 40.2 ps at FF

The same run without the ECO stage (signoff-3) failed the clock-slew check
at SS with 61.6 ps on two pins of the scalar unit's gated tree, and passed
the others.

Earlier inputs
~~~~~~~~~~~~~~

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

The placed and the routed netlist of the full block are proved equal to
the RTL. On the flow's placement of the RTL at ``1f139a3`` (96,402
instances without taps and fill, 15,385 storage cells, eight macros
compared at their pins) ``make -f tools/checks.mk equiv`` passes in 42 s on
4 threads, with ``scan_en`` held at 0. The routed layout of the same run
(100,610 instances) passes in 52 s.

The proof was undecided because of an x in the reference. The lane sum
normaliser of the scalar unit selects its word from ``newest`` or
``oldest`` by ``nin_stage`` (``rtl/pimc_scalar.sv``). With three lanes both
vectors are 108 bits wide, while ``nin_stage`` has two bits, so
``nin_stage`` = 3 reads past the end and the RTL gives x. Synthesis puts a
fixed value there. The job asked the netlist to agree with every value
such an x could take, which no netlist can do once the x reaches a
register. The hint step from the synthesis stages therefore failed at
``u_engine.u_scalar.nn_re`` and ``nn_im`` (from bit 24 up, where the selected
word is added) and used up the share of the budget given to the hints.
None of the 62,554 compare points was decided, and the search without
hints then found no relation between the registers. The reference writer
lists the read among its findings, and for such findings the reference is
meant to be read with an x as any value.

Both equivalence job files in ``tools/`` read an x of the reference as any
value until the RTL guard described at the end of this section, and ask
again for every value of an x to be matched since. The rest of the method
is unchanged. The whole block is proved in
one job, registers are compared freely, the hints are the stages of the
synthesis run that made the netlist, and all three clocks are listed.

- The 34 register bits that no output reads (``u_monitor.limit_low`` and
  ``limit_scaled[7:0]``, and ``y2_low_h``, ``y2_high_h[40:39]``,
  ``p1_high_e[39:38]`` and ``p1_f[51]`` of ``u_recip``) are not a cause. The
  checker leaves them out of the register relation and still finds the
  proof, on netlists made before the RTL dropped them in ``279b978`` and
  ``cd2e33c``.
- The hints are needed. Without them the same job ends with no answer
  after 2.3 min, with 394 RTL registers left without a partner. A missing
  stage folder now fails the check, where it used to run without hints.

.. list-table::
   :header-rows: 1

   * - netlist
     - RTL
     - job
     - time
     - result
   * - placed, flow run at ``e596721``
     - ``e596721``
     - every value of an x must be matched (the job before the fix)
     - 12.8 min
     - no answer (exit 2), 62,554 points undecided
   * - synthesised, same run
     - ``e596721``
     - the same
     - 3.5 min
     - no answer (exit 2)
   * - synthesised, same run
     - ``e596721``
     - x as any value
     - 39 s
     - equal
   * - placed, flow run at ``e596721``
     - ``e596721``
     - x as any value
     - 43 s
     - equal
   * - placed, flow run at ``e596721``
     - ``e596721``
     - x as any value, no hints
     - 2.3 min
     - no answer (exit 2)
   * - placed, flow run at ``06b0ee2``
     - ``06b0ee2``
     - ``make equiv``
     - 45 s
     - PASS
   * - placed, flow run at ``06b0ee2``
     - ``06b0ee2``
     - both resets held for 8 cycles first, 2 threads
     - 1.2 min
     - equal
   * - placed, flow run at ``06b0ee2``
     - ``37d6e8f``
     - ``make equiv``
     - 4.3 min
     - FAIL, no answer (exit 2)
   * - synthesised here with ``tools/synth.tcl``
     - ``1f139a3``
     - ``make equiv`` before any layout
     - 40 s
     - PASS
   * - placed, flow run at ``1f139a3``
     - ``1f139a3``, the working tree
     - ``make equiv``
     - 42 s
     - PASS
   * - routed, flow run at ``1f139a3``
     - ``1f139a3``
     - ``make equiv`` on ``final.def``
     - 52 s
     - PASS

Runs used 4 threads unless noted. The lines that the records rest on are
in ``tools/logs/equiv_full_block.txt``.

A layout of older RTL fails against the working tree, as it must. The
placement of ``06b0ee2`` (its synthesis stamp matches the hash of that
tree) was checked against ``37d6e8f``, after the unread bits had been
removed and the rescue sequencer had changed. It ended with no answer
rather than a found difference. We take this to be because the change
shows only after a drift rollback, far from any reset state. Against its
own RTL it passes. ``EQUIV_RTL_COMMIT`` writes the reference from a named
commit for such a layout.

The doctored netlist of ``equiv-bad`` (the first AND2x2 of the
``06b0ee2`` placement made an OR2x2) is rejected with no answer after
15 min (exit 2). That gate decides the state of the sample controller
from ``settle_wait`` and the sequencer's ``running``, so a difference needs
the sequencer to run. With both resets
held first, the search stopped at its 900 s budget (2 threads). In a
second doctored copy the cell that drives ``dl0_tready`` is made an OR2x2,
and the checker finds the difference at ``dl0_tready`` in 4.5 min (exit 1,
2 threads). So the job finds a difference that shows at a port soon after
reset, while the deeper one was left open. ``equiv-bad`` now prints which
of the two it saw, and it fails when the checker did not judge the
netlist.

The pass leaves out:

- Glitches, crossings and the shift path, as described in the section
  Equivalence.

The read past the end of ``newest`` and ``oldest`` was then removed from
the RTL (9b2c1ab: stage code 3, which is never issued, reads channel 0).
With no x left in the reference the job files ask again for every value of
an x to be matched (``golden_x: free``), and the placed netlist of
9b2c1ab proved equal to its RTL in 37 s (4 threads).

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
   * - equivalence
     - ``flipped_gate`` on the full block's placed netlist (the gate sits in the sample controller's state logic)
     - rejected with no answer (exit 2) after 15 min, see Full-block equivalence
   * - four-state reset
     - ``reset_never_asserts``: the set pins of the core reset synchroniser tied high
     - ``CHECK xcheck: FAIL 2 of 9 outputs X or Z after release at 70.3 ns`` (``ul_out_tdata`` at 71 ns, ``irq_divergence`` at 99 ns)
   * - four-state reset
     - ``closed_clock_gate``: the enable of lane 1's clock gate tied low in signoff-5's final netlist (commit ec916e9)
     - ``CHECK xcheck: FAIL clock gate u_engine.g_lane_gate[1].u_gate.u_icg closed in reset (1 of 21 gates closed, 4 more without a clock)``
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

- A bad input for equivalence on the full block that the checker finds
  unequal within the committed budget. The doctored gate of ``equiv-bad``
  needs the sequencer to run before it shows, and the checker ends
  without an answer, which fails the check but shows no difference.
- ``xcheck-bad`` on signoff-5's netlists. In the final netlist and in the
  netlist from the final DEF the set pins of the core reset synchroniser
  are driven by a buffered net (``net22777`` in the final netlist), not by
  ``rst_core_n``, so ``reset_never_asserts`` stops with ``no core reset
  synchroniser flop found`` and the target fails before the simulation
  (commit ec916e9).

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

Hand-off views
--------------

``make handoff`` writes the views into ``build/backend/handoff/`` and then
runs the checks and reports below, all of them to their end. Any one that
misses or cannot run fails the target, and ``make signoff`` ends with it.
The targets are in the hand-off section of ``flow/backend.mk``.
``make handoff-bad`` runs each check on a doctored copy of its input,
written by ``tests/checks/make_bad_inputs.py``, and passes only when every
copy is rejected.

.. list-table::
   :header-rows: 1
   :widths: 20 55 25

   * - script
     - compares
     - fails on
   * - ``scripts/check_abstract.py``
     - ``pimc.lef`` against the routed DEF and ``pimc_bumps.csv``. The size
       must equal the die area. Every DEF pin must be a LEF pin with the
       same direction, layers, edge and shapes, and VDD and VSS must have
       the DEF's shapes. Every M9 shape of a supply pin must lie in a bump
       square of its own net, and each bump must be covered over 90% of its
       side. No M7 obstruction or pin may come within 48 nm of a reserved
       track (``x = 0.016 + 0.192 k`` um).
     - any difference over 0.5 nm, a missing or extra pin, a stray M9
       shape, a covered track
   * - ``scripts/check_timing_models.tcl``
     - each Liberty model against the routed block, per port group and
       corner (see below)
     - over 6 ps optimistic or 20 ps pessimistic on any port, a port
       timed on one side only
   * - ``scripts/check_model_sessions.py``
     - the end report (``.checks.txt``) of each model session, every setup
       and hold end in it
     - a negative slack, a line it cannot read, a missing report or side
   * - ``scripts/check_netlist_spef.py``
     - ``pimc.v`` against the netlist that the equivalence check proved
       (``build/backend/checks/equiv/in/net.v``, exit status 0), after
       sorting statements and pin connections and with ``scan_out``
       stripped as in the proof. Every net of ``pimc.v`` on two or more
       pins must have a ``*D_NET`` in ``pimc.spef``.
     - any statement that differs, a failed or missing proof, a net
       without parasitics
   * - ``scripts/ir_report.py``
     - writes ``pimc_ir.txt`` from the sign-off's ``ir/`` folder and
       ``report.json``, with ``pimc_ir.png`` from ``scripts/ir_map.py``
     - a missing or unreadable file or figure, a rail over 3% of 0.7 V
       at 1.25 times the power
   * - ``scripts/mbist_result.py``
     - writes ``pimc_mbist.txt`` from the gate-level BIST runs on the
       final netlist (``gatesim/final``)
     - missing logs, a clean run with a failing macro, a fault run whose
       ``BIST_FAIL`` differs from its expected bits, run inputs that
       differ from the checked-out commit

``make model-gap`` stands apart from ``make handoff``. It times the
worst SS ``func`` setup end of the model session again, in one session a
step, each step taking over one more of sign-off's inputs or settings,
and the last in OpenROAD as sign-off runs it
(``scripts/trace_model_gap.tcl``). ``scripts/model_gap_table.py`` prints
the table and fails on a step without a figure, a line it cannot read, an
end that sign-off's SS setup report does not hold, or a last step more
than 0.1 ps from sign-off's slack on that end. ``make model-gap-bad``
gives it a copy of that report with the slack moved by 5 ps, which it must
reject (*Model end report against sign-off on release 1.1*).

Timing models
~~~~~~~~~~~~~

Each model is checked in two OpenSTA sessions (``sta``) at its own corner.
The harness instantiates the model as one cell, drives every input from a
kit flop and captures every output in one, on the mode's clocks. It takes
the clocks, uncertainty, case analysis and overall derates of the mode's
SDC, loads each output net with 5 fF and propagates the clocks. The
second session reads the hand-off netlist, SPEF and the same SDC that the
model was written from, with each input port at the slew that the
harness flop gives the model pin. For every port of the mode's groups it
compares:

- inputs: the latest arrival that setup allows (arrival plus setup slack)
  and the earliest that hold allows (arrival minus hold slack),
- outputs: the latest and the earliest data arrival after the clock edge.

Functional models are compared on the downlink, uplink and ring groups,
shift models on ``scan_in`` and ``scan_out``. The first comparison, at SS
in ``func``, found the model's hold requirements 2 to 14 ps pessimistic
and its clock-to-output times within 5.2 ps. We allow 6 ps of optimism and
20 ps of pessimism on any port.

Three things must hold at the chip level for the models to give these
results:

- The clocks must be propagated. With ideal clocks OpenSTA subtracts the
  model's clock tree latency, and at SS every input requirement moved by
  282 to 324 ps and clock-to-output by up to 361 ps.
- The model's delay arcs carry no derate, while its setup and hold values
  do, so the chip level must apply the block's 0.95 and 1.05 derates.
- The kit's clock gates qualify their clock arc with their enables, and
  OpenSTA drops that arc under the shift mode's case analysis, so no flop
  behind a gate is clocked. The block session reads copies of the
  sequential Liberty without that condition, as sign-off's own timing
  does.

A shift model at TT was also written and checked. Its earliest
clock-to-output on ``scan_out[7]`` was 8.7 ps later than the block's, so
it was optimistic beyond the limit, and it is not handed off. Shift is
handed off at SS and FF.

Results
~~~~~~~

The results come from the hand-off run: the final layout of signoff-4
rebuilt in a clean clone with ``make gds libs bumps`` (the same
``final.def``, sha256 ``1f8deeed70c9...``), then ``signoff run
signoff/pimc.toml --only ir,gatesim -j 4`` into ``build/backend/signoff``
(both checks pass), the equivalence check of ``tools/checks.mk`` on
``final.def`` (PASS) and ``make handoff`` (exit 0).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - abstract
     - PASS, 202.122 x 145.530 um, 178 signal pins, 12 bumps, 1,053 reserved M7 tracks open
   * - timing models, ``func`` at SS, TT, FF
     - PASS, 155 ports each, optimism at most +5.2 ps (``dl0_tready``, SS), pessimism at most 13.9 ps (hold of ``ul_in_tdata[9]``, SS)
   * - timing models, ``shift`` at SS, FF
     - PASS, 16 ports each, optimism at most +5.1 ps (earliest clock-to-output of ``scan_out[7]``, FF)
   * - netlist and SPEF
     - PASS, ``pimc.v`` is the proved netlist, 105,334 nets, all in the SPEF but 275 on a single pin (unused cell outputs, which have no wire)
   * - IR report
     - PASS, worst static drop 10.57 mV (1.51%) on VDD and 5.58 mV (0.80%) on VSS at 46.4 mW, 1.89% and 1.00% at 1.25 times
   * - MBIST result
     - PASS, every macro passes from all four start states, and the faults injected into ``u_line1`` and into the checkpoint memories raise bit 1 and bits 3, 5 and 7 of ``BIST_FAIL``

The IR run of this partial sign-off has no power check, so the report
takes the power from the IR log (46.40 mW). The memories count only their
fixed figures, so the drop is an estimate. The bench printed only
``STATUS`` and ``BIST_FAIL`` at the time. It now also prints the core
cycles from the write that starts BIST to the status read that saw it
done, and the MBIST result gives them.

On the layout of signoff-5, ``make handoff`` as part of ``make signoff``
passed every check: the abstract (202.122 x 144.373 um, 178 signal pins,
12 bumps, 1,053 reserved tracks open), the five timing models, the
netlist and SPEF, the IR report (VDD 1.55% and VSS 0.78% at 46.64 mW,
1.94% and 0.98% at 1.25 times) and the MBIST result (done within 5,350
core cycles from every start state). ``make handoff-bad`` was run again on
that layout afterwards and rejected all eight doctored inputs.

The five models were then rewritten on the same layout with joint
switching off in the model sessions (*Hand-off timing models against
sign-off*). ``make handoff-models`` passed all five, the new end-report
check passed on their reports and failed on signoff-5's own
(``pimc_func_slow.checks.txt setup -14.44 ps``), and ``make handoff-bad``
rejected all nine doctored inputs.

``make handoff-bad`` rejected every doctored input:

.. list-table::
   :header-rows: 1

   * - bad input
     - line printed
   * - ``blocked_m7_track``: one reserved M7 track covered in the middle of the abstract
     - ``reserved M7 track at x = 101.008 um is covered by a shape from 100.958 to 101.058 um``
   * - ``moved_pin``: the first west pin mirrored to the east edge
     - ``pin dl0_tdata[0] is on the west side in the DEF and on the east side in the abstract``
   * - ``flipped_gate`` on ``pimc.v``
     - ``CHECK netlist_spef: FAIL ... is not the netlist proved in build/backend/checks/equiv (2 statements differ)``
   * - ``dropped_spef_net``: the parasitics of ``dl0_tvalid`` removed
     - ``CHECK netlist_spef: FAIL 1 of 105334 nets of build/backend/handoff/pimc.v are not in ...``
   * - ``skewed_model``: the setup of ``dl0_tvalid`` 20 ps looser in the SS ``func`` model
     - ``downlink_in latest_in ... optimism -0.3 (dl0_tdata[27]) to +19.8 (dl0_tvalid) ps``
   * - ``violated_session``: the worst core setup end of the SS ``func`` end report made 40 ps later
     - ``CHECK model_sessions: FAIL pimc_func_slow.checks.txt setup -4.24 ps at u_engine.g_lane[2].u_lane.ri[37]$_SDFF_PP0_/D``
   * - ``ir_unreadable``: one VDD voltage made unreadable
     - ``CHECK ir_report: FAIL .../VDD.voltage.csv line 11 cannot be read``
   * - ``ir_deep_drop``: one VDD node 20 mV lower
     - ``CHECK ir_report: FAIL over 3% of the supply: VDD 28.76 mV at 1.25 times the power``
   * - ``mbist_silent_fault``: a fault run with ``BIST_FAIL`` 000
     - ``test=bist,seed=12,bist_fault=u_line1,bist_expect=002 from ones: BIST_FAIL 000, expected 002``
