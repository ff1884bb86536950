Design review
=============

The plan was reviewed against the requirements and the locked limits before
any design work. Each row gives a failing case that was worked through, its
severity, what changed and the run that keeps it covered. DR-1 to DR-12 are
the findings on the plan. DR-13 to DR-17 came from a second pass over the
stream, pairing and rescue rules once they were written into the interface.
DR-18 came from the engine's convergence runs. The bench
runs are named as in *Verification of the PIM canceller*.

The fault column names the deliberate bug that puts a failing case back into
the RTL, with the bench run or check that must fail on it. The patches are
kept in ``tests/faults`` and the sign-off faults check plants every one of
them in a copy of the project. A finding that is moderate, or that no bench
run or small RTL change can show, has none, and the column says why.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 27 21 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - fault
   * - DR-1
     - The live memory has one read port, and 13 of the 20 vector operations read two live words per element, which is 132 reads per lane in a 120-cycle sample.
     - serious
     - The gain is kept in lane flops and operations that share a memory operand run as fused pairs, so each multiply-accumulate reads one word (80 per sample, about 106 cycles in all).
     - engine schedule for LANES 3 to 5 (*Filter engine*, section Schedule), ``workload`` and ``back_to_back`` runs (``update_cycles``)
     - None. The fused schedule is the whole engine program, so no small patch undoes it, and ``update_cycles`` is judged against its goal rather than by a failing run.
   * - DR-2
     - Each stage shifts the gain by one place, so a lane needs a word of its neighbour's gain and predictor that no bus provided.
     - serious
     - Lanes are block-striped (lane j holds elements 4j to 4j+3) and a neighbour link carries the one crossing word per stage, with the last lane feeding the scalar unit.
     - ``workload`` run, every output against the model. Bench runs at LANES 3 and 5 do not exist yet, because the cases are written for one LANES value.
     - ``lane_link_missing`` (``workload``)
   * - DR-3
     - After a rollback the restored gain and predictors belong to an older window, so gamma leaves (0, 1] and every rollback turns into a cold restart. A power-window failure trips only after bad weights are committed.
     - serious
     - The window and the lane gain are checkpointed and restored with the rest. A power-window failure restarts cold, the power window is cleared at each rollback and a cold restart invalidates the checkpoint.
     - ``rollback`` run (rollback and repeat cases), ``windows`` run (power window case)
     - ``rollback_keeps_window`` and ``rollback_keeps_gain`` (``rollback``), ``power_trip_rolls_back`` (``windows``)
   * - DR-4
     - With one carrier off every basis channel is zero, the energies decay below the floor after about 9,000 samples, and the block rolls back and restarts forever with the interrupt raised.
     - serious
     - An excitation check freezes adaptation without rollback or interrupt and keeps the weights. The predictors are re-initialised when excitation returns.
     - ``windows`` run (muted case)
     - ``no_excitation_check`` (``windows``)
   * - DR-5
     - The block waited for a missing downlink word with ``ul_in_tready`` low, so a stopped carrier blocked the receive path. An overrun left the pairing 256 samples off, pairing was defined twice and small delays stalled the uplink.
     - serious
     - One pairing rule latched at the first uplink transfer after enable. A missing word gives a zero basis and a sticky underrun cause. The overrun rule was later replaced (DR-13).
     - ``stopped``, ``overrun`` and ``delay_limits`` runs
     - ``underrun_stalls_uplink`` (``stopped``)
   * - DR-6
     - Synchronous resets never reach flops behind closed clock gates, and a ``tready`` flop is still high in the first cycle of reset, so a transfer lands in reset.
     - serious
     - Each gate is enabled by its function OR the synchronised reset. Every ``tready`` is ANDed with the asynchronously asserted reset. The minimum reset lengths cover the synchroniser, the gate latch and the ring crossing.
     - ``resets`` run (each reset alone in mid-traffic, both together from a random start, the first access after each), ``bist`` run (core reset during BIST), four-state reset check on the RTL and the final netlist (every clock gate open in the core reset)
     - ``tready_open_in_reset`` (``resets``) and ``ckpt_gate_without_reset`` (four-state reset check on the RTL, because engine gates without the reset term pass all twelve bench runs)
   * - DR-7
     - VSS has two bumps at 150 x 107 um, and with the Liberty's placeholder clock energy added to the fixed macro power the block reaches about 58 mW, so VSS drops about 16 mV in the bumps and M8/M9 alone.
     - serious
     - Macro Liberty copies without internal power, per-rail IR allocation, about two thirds of the M8/M9 width on VSS, 20 um M9 bump pins, single-track M7 straps and gated macro clocks.
     - sign-off power and IR checks on both rails, IR record in runs/
     - None. The case is a layout figure that the sign-off power and IR checks judge, not a bench run.
   * - DR-8
     - A ring reset alone returned the ring-side configuration to its defaults while the core kept its copies, and a later core reset reloaded them.
     - moderate
     - The register file lives in the core domain and the ring node only carries accesses.
     - ``resets`` run, sweeps of each reset across a ring access, ``ring`` run
     - None, moderate.
   * - DR-9
     - BIST on the single-port alignment memories collides with downlink writes, which either corrupt the March test or are dropped unseen.
     - moderate
     - BIST owns every macro port while it runs. Downlink words are accepted and discarded, and the filter starts cold at the next enable.
     - ``bist`` runs (both carriers streaming, a fault in an alignment line, faults in every lane checkpoint memory), BIST run on the final netlist
     - None, moderate.
   * - DR-10
     - ``update_cycles`` counted stalls that the block does not cause (output backpressure, a late downlink word, a reset), so the goal failed in those runs.
     - moderate
     - The figure is printed only by runs with ``ul_out_tready`` high, the downlink ahead and no reset. A separate goal holds the latency equal over all runs.
     - ``workload`` and ``back_to_back`` runs
     - None, moderate.
   * - DR-11
     - The fifth-order channels span five carrier bandwidths at 7.68 MSPS, so 5 MHz carriers alias into the uplink channel and cap suppression near 19 dB.
     - moderate
     - None in the design, because the basis is formed at the uplink rate. The specification states about 1.5 MHz occupied bandwidth as the limit.
     - model run at the stated bandwidth (``suppression_db``)
     - None, moderate.
   * - DR-12
     - Hold repair on about 700 macro inputs adds more than the 3k cells allowed between synthesis and placement, so LANES = 4 may land near 57k placed cells.
     - moderate
     - LANES is chosen from synthesis and placement to come nearest 50,000 placed cells, and the locked cell count stays a ceiling at twice that. The lanes and scalar unit came out at twice their planned size, so LANES = 3 was chosen at 95,005 placed cells, the only count under the ceiling.
     - run record *Synthesis: cells per unit* (LANES 3 to 5), placed-size check in ``make check``
     - None, moderate.
   * - DR-13
     - Re-latching the pairing after an overrun pairs old uplink samples with current writes, which misaligns the carriers for good (10 stalled sample periods at delay 250).
     - serious
     - The offsets and sample number are kept. Samples pass with a zero estimate until their words are present again, then the filter restarts cold.
     - ``overrun`` run
     - ``overrun_relatches_pairing`` (``overrun``)
   * - DR-14
     - The restart after low excitation reset the gain but left a full window, so the first update failed the backward-error check.
     - serious
     - The same re-init clears the window and keeps the weights. The estimate is zero and the weight update off until TAPS new samples have entered.
     - ``windows`` run (muted case)
     - ``reinit_keeps_window`` (``windows``)
   * - DR-15
     - Skipping the whole update on an underrun separated the gain from its window.
     - serious
     - The zero basis is shifted in and the predictor, gain and energy updates run on it. Only the weight update waits until that zero has left the window.
     - ``stopped`` run
     - ``underrun_skips_update`` (``stopped``)
   * - DR-16
     - After a rollback the filter cancelled and trained on a window with missing samples.
     - moderate
     - After a restore the predictor and gain updates run, while the estimate is zero and the weights unchanged until the window holds TAPS consecutive samples.
     - ``rollback`` run, whose repeat case also rolls back with ``CKPT_INTERVAL`` = 4, so the restored checkpoint is older than the failing sample
     - None, moderate.
   * - DR-17
     - With a delay of 1 the paired downlink word could still be on its way when the estimate was formed.
     - serious
     - The write count is the index of the next word to be written and the minimum delay is 2.
     - ``delay_limits`` run, with the downlink phase at delay 2 stepped through the whole update
     - ``pairing_one_late`` (``delay_limits``)
   * - DR-18
     - With carriers of 1.5 MHz and the default ``LAMBDA`` of 7 the basis channels are nearly collinear, the recursion error grows until the likelihood and mismatch checks fire, and each rollback restores a state with the same error, so the repeat rule restarts cold and the weights are lost.
     - serious
     - A rollback of a running filter whose cause holds only the likelihood and mismatch bits is followed by a predictor re-init from the restored weights. Every other failure and the repeat rule are unchanged, and the repeat window still counts from the rollback. In the block model's convergence run at ``LAMBDA`` 7 the 1.5 MHz case takes 12 rescues and no cold restart, where the rollback alone restarted cold 5 times.
     - block model convergence run (``python3 model/pimc_model.py --bandwidth 0.2``, *Filter engine*, section Convergence); bench run ``windows`` (case ``power_window``: restore, re-init, then a repeat that restarts cold); bench run ``rollback`` (case ``drift``: a likelihood failure of a running filter at sample 105, restore and re-init with the weights kept, no restart); ``tests/control/tb_rescue.sv``
     - ``drift_rollback_without_reinit`` (``rollback``)

Review of the landed layout
---------------------------

The routed layout of the frozen RTL (signoff-4) was read once more against
the requirements. Each finding is answered in the flow, the specification,
the checks or the run records. R-5 came from the hand-off views of signoff-5.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - ID
     - finding
     - answer
   * - R-1
     - About 1,300 hold cells padded the copies into the checkpoint flops, because the checkpoint gate's subtree and the scalar unit's were built apart and the tree builder left the copies' clock a few ps late.
     - The tree stage hangs the checkpoint gate on the scalar unit's gate net, and gives the checkpoint, lane and basis gates each the delay cell in front of it that leaves the fewest register ends under the hold margin. Hold repair pads only ends under the margin. The copies now take 32 hold cells and the block 911 in all (run record *Clock trees and routing of the whole block*, runs 7 and 8, and signoff-5).
   * - R-2
     - The die was 1.389:1 while the core was 1.4007:1, and the chip level sees the die.
     - The die itself is 1.4:1 (202.122 x 144.373 um) around the unchanged core, with a bottom margin of six rows and the top margin set by the ratio (*Specification of the PIM canceller*, section Derived sizes and margins). The bump sites do not move. The floorplan check holds both ratios.
   * - R-3
     - The specification still planned 50,000 cells in places.
     - The planned size is the measured one, about 95,000 routed cells at ``LANES`` = 3 with eight macros, and is stated once (*Specification of the PIM canceller*, section Size). The ceiling of 100,000 is unchanged, and the size check compares with the plan.
   * - R-4
     - The size and utilisation checks passed by 2% and 0.3% of their bars, within the spread between two near-equal netlists.
     - Signoff-5's layout passes the size check by 5,415 cells (5.4%) and the utilisation check by 1.1 points (60.9% against 62%). The spread seen between two near-equal netlists is about 2,000 cells (run 6), so both now hold against it.
   * - R-5
     - The end report beside the ``func`` SS model of release 1.0 shows ``u_engine.u_scalar.as_im[56]`` at -14.44 ps, VIOLATED, where sign-off reads +45.4 ps. The router's timer, in the model session with ``scan_en`` held at 0, adds 5.0 to 9.3 ps to each of the seven sign-extension adders at the top of that path for inputs that it takes to change at the same time, which OpenSTA does not do. Moderate: no path of the layout misses, but a hand-off file carried a false violation, and the same addition made the models' port timing up to 15.9 ps pessimistic.
     - The model sessions turn joint switching off through their tool hook, so they time each gate input on its own as sign-off does. Rewritten on signoff-5's layout, the report gives +38.64 ps on ``as_im[56]`` and +35.76 ps worst, and OpenROAD on the same SPEF gives +38.72 and +35.77 ps. The remaining 9.6 ps to sign-off come from the router's extraction, which the hand-off keeps. All five model checks pass, with pessimism now at most 1.3 ps and optimism at most 5.6 ps. ``make handoff`` now fails on any negative slack in the end reports, and ``make handoff-bad`` feeds it a report with a violated end (run record *Hand-off timing models against sign-off*).
   * - R-6
     - Release 1.0 had no run and no planted fault that failed when a clock gate's enable loses its reset term, the clock-gate half of DR-6 (serious). Without the term the flops behind a closed gate keep their power-up state through the reset, and neither the twelve bench runs nor the four-state reset check saw it, because those flops reach no port within either.
     - The four-state reset check watches every clock-gate cell in the RTL and in the netlist, and fails unless each gated clock pulses at every core edge from the third edge after ``rst_core_n`` falls until it rises. The failure names the gate (*Verification of the PIM canceller*, section Clock gates in reset). The planted fault ``ckpt_gate_without_reset`` takes the term out of the checkpoint gate, and the faults check requires ``make -f tools/checks.mk xcheck-rtl`` to fail on it. ``xcheck-gate-bad`` requires the check to reject a netlist with lane 1's gate tied closed.
   * - R-7
     - Hold at FF met by +5.0 ps at a lane memory's data input in release 1.0, where the memories have typical views only, so their hold need at FF is an estimate.
     - Both modes' constraints put 18 ps of hold uncertainty on the memory clock pins, 10 ps more than elsewhere, so repair and sign-off alike hold the memory inputs to at least +10 ps against the specification's 8 ps. Other registers keep their margin.
   * - R-8
     - The README said that release 1.0 is tagged ``release-1.0``, and the landed repository holds no tag.
     - Releases are named by commit and message alone, in the README's table of releases with the whole sign-off run, its verdict and the command that rebuilds each one.
   * - R-9
     - The placement picture shows no units, so the floorplan's data flow cannot be read from it.
     - ``make units-picture`` draws a placed layout with every cell coloured by its unit, the memories labelled and a legend of cell counts (``flow/units_picture.py``). The picture of each release's placement stands beside the routed picture in ``runs/``.

Review of the release 1.1 plan
------------------------------

The plan of release 1.1 (area and power recovery of the engine) was
reviewed against the requirements and release 1.0's design before any RTL
changed. The findings and their answers:

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - ID
     - finding
     - answer
   * - DR-19
     - Moving the reciprocal's Newton steps to the shared multiplier lengthens stage 2's chain of two reciprocals in series, so the update would need about 124 cycles at a latency of 21 and 144 at 31, against 120.
     - The reciprocal stays its own unit with its latency unchanged. Neither change of release 1.1 adds a stage, the program ROM equals the schedule's unchanged output (``make -C tests/engine program``), and the bench measures 110 update cycles as in release 1.0.
   * - DR-20
     - The Newton steps are not exact on the shared multiplier, because the register format drops a bit of ``2 - m y0`` for about half of all inputs.
     - Not taken. The two changes that were taken are exact by construction (run record *Engine area and power recovery*, section Recovery plan), and the engine unit bench matches the model word for word at ``LANES`` 3, 4 and 5.
   * - DR-21
     - Three of the planned candidates were already in release 1.0, and sharing read ports or normalisers conflicts with the program, which the scheduler would not see.
     - The candidates come from a count of the engine by part (``scripts/part_count.py``, same record, section Count). No change shares a read port or a normaliser, so the schedule needed no model of them as limited resources.
   * - DR-22
     - A cut of 20,000 cells would take the die under 189 um wide, lose the third bump row and the fourth (VSS) column, and leave VSS two bumps at up to 33 mA each.
     - The cut is about 5,000 routed cells. The die of release 1.1 is 196.776 x 140.554 um at the same 54% and 1.4:1 rule, so all twelve sites stay whole, the bump map is unchanged and no IR trial was needed (*Specification of the PIM canceller*, section Derived sizes and margins). Sign-off measures both rails at the new outline.
   * - DR-23
     - New survivors in the changed RTL can be answered only by a counted run of the locked top-level bench.
     - The mutant check ran on each candidate before it landed, with its own output folder, and drew 25 of 30 caught over all modules and 19 of 20 in control logic for both, as at release 1.0, with the same six survivors. No candidate was chosen or dropped for its figure (run record *Engine area and power recovery*).

Review of release 1.1
---------------------

The landed release 1.1 (signoff-6) was read as a block owner's reviewer
would. The findings and their answers in release 1.2:

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - ID
     - finding
     - answer
   * - R-10
     - No unit is placed by plan. The scalar unit, a third of the block's cells, lands in two parts on either side of the control and ring logic, and the regressor sits west of the lanes instead of under them.
     - The lanes, the regressor and the scalar unit are fenced in the plan's topology (*Specification of the PIM canceller*, section Floorplan, Unit regions), each in one piece in ``runs/pimc_units.png``. The floorplan check holds every cell of each fenced unit inside its region and rejects a doctored placement (``make check-floorplan-region-bad``). The cost in wire length is recorded in the run record *Release 1.2 layout runs*.
   * - R-11
     - The per-register clock gates of release 1.1 hang on subtrees of their own, so the restore and checkpoint paths took 488 hold cells against 15, and the block's hold cells doubled to 1,830.
     - The scalar and checkpoint gates are copied for each register group and each part of a regressor channel, placed among their flops and hung on one leaf net, and each memory gate is hung higher up the tree within its setup slack (run record *Clock tree of release 1.2*). Hold cells fell from 1,830 to 919 and the memory inputs' from 870 to 17 (signoff-10's layout; 906 and 30 on the first layout), but the restore and checkpoint paths keep 215 against the aim of 19 on the fenced placement, where a group's flops spread over its box (run record *Release 1.2 layout runs*).
   * - R-12
     - Repair rewrote 8,205 cells of release 1.1 under names of its own, 9% of the block, against 140 in release 1.0, and the count leaves them unattributed.
     - They came from the setup repair after the tree, which two ends 3 ps under its margin set off and which then rebuilt 6,422 cones of logic for slack the timing did not need. Setup repair at every stage now rebuilds no logic, and after the tree it changes only cells of failing paths. The routed layout of release 1.2 has no such cell (run record *Clock tree of release 1.2*, section R-12).
   * - R-13
     - The end report beside the SS ``func`` timing model gave +34.6 ps where sign-off gave +43.0 ps on the same end, and the gap was untraced.
     - All of it came from the router's extraction, which carries 11% more capacitance than sign-off's. The hand-off SPEF and every model session now take OpenROAD's extraction, as sign-off does, and the SS report reads within 0.04 ps of sign-off's on release 1.1's layout and on release 1.2's (+45.36 against +45.40 ps on the first layout, signoff-7; +35.10 against +35.12 ps on signoff-10's) (run record *Hand-off timing models against sign-off, the gap*). ``make model-gap`` repeats the trace on any layout and fails on a doctored report.
   * - R-14
     - The block carries no spare cells, so any change after hand-off costs base layers.
     - 35 groups of spare cells on a grid over the core, sized within the room the utilisation bar leaves (run record *Spare cells of release 1.2*). Their kinds, names and places are in the hand-off list ``pimc_spares.csv`` and in *Integration notes*, section Spare cells.

Review of the release 1.2 plan
------------------------------

The plan of release 1.2 was reviewed against the requirements and release
1.1's layout before the layout changed. The findings and their answers:

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - ID
     - finding
     - answer
   * - DR-24
     - Spares at 1% of cell area (141 um2) do not fit the 72.8 um2 that the 62% utilisation bar leaves on release 1.1's layout, even with the hold cells back to release 1.0's count.
     - The spares take 33.7 um2 (350 cells, one high and one low tie cell per group), and the insertion stops if the projected final utilisation would come within 0.1 point of the bar. The utilisation check passes on the placed DEF in CI and on the final DEF, 61.5% with spares (signoff-7).
   * - DR-25
     - A box under each lane's memories alone is too shallow, the scalar unit under the lane row gets too little area, and the tool's regions are fences that legalise new cells outside them.
     - The lanes form a full-width band with lanes 0 and 2 in the strips beside the memory row, the regressor band lies below and the scalar unit below that. Boxes are sized from each unit's area with its share of tree, repair and hold cells at no more than the placement density, and the script prints each unit's area against its box and stops on a fuller one. New cells in a box join its region before each legalisation. Two further faults were found on the way: the tree builder keeps its buffers out of every fence (the tree stage now lifts the fences for the tree alone), and tie cells were left out of their unit's region.
   * - DR-26
     - One aim of 911 hold cells in all would leave the memory wrappers fewer cells for more margin, and no record showed the setup slack that an earlier memory clock takes.
     - Separate aims for the restore paths and the memory inputs. The SS setup slack of every memory's inputs and gate enable was read on release 1.1's database before any memory clock moved (run record *Clock tree of release 1.2*, memory slack table).
   * - DR-27
     - The scan stitch stops on a scan flop that no clock reaches, and the floorplan check requires every flop on a chain, so spare flops with tied clocks would fail CI.
     - Spares carry the prefix ``spare_`` and are inserted after the stitch. The stitch, the chain reorder, and the floorplan, scan, size, part-count, utilisation and four-state checks skip or count them by that prefix and print the count. ``make check-floorplan-scan-bad`` shows the check still rejects a flop of the logic without scan.
   * - DR-28
     - The kit has no 2:1 multiplexer, so a spare list that names one finds no master.
     - A multiplexer is an AO22 with an inverter. The insertion script prints each master it places.

The review also read sign-off's handling of spares. On the spare layout
its structure, equiv, rtl, crossings and lvs checks pass with no
``[[allow]]`` entry, and the equiv and rtl checks compare the same
registers as on release 1.1's layout (run record *Spare cells of release
1.2*).

Review of the release 1.3 plan
------------------------------

The plan of release 1.3, the interrupt mask made as a metal-only change on
release 1.2's routed database (*Specification of the PIM canceller*,
section Interrupt mask), was reviewed against the requirements and release
1.2's layout before the change was made. Each row names the runs that
cover it, and their results follow the table.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-29
     - With the mask as a plain read-write bit of ``CTRL``, the controller sets it by writing 0x23. A driver of release 1.2 then disables and re-enables the path by writing 0x00 and 0x03, with 0 in bit 5, so the mask is gone and the next cold restart raises the line inside the masked window. A read-modify-write of ``CTRL`` by two owners over the slow ring handshake races in the same way.
     - serious
     - Bits 5 and 6 of ``CTRL`` are a set and clear pair. A write with 0 in both leaves the mask unchanged, and a write with 1 in both clears it.
     - The directed checks of the mask, in which writes in the style of release 1.2 while the mask is set keep the line low, with a write that sets both bits. They run inside the ring run of the patched copy (``+test=ring +seed=9``), since sign-off takes twelve runs at most, and alone as ``+test=irq_mask``. The fault patch ``eco/faults/irq_mask_plain_bit.patch`` puts back the plain bit and must fail the ring run.
   * - DR-30
     - The reset and ``scan_en`` nets nearest the register file are tree trunks that run north on M7. Incremental routing reroutes a tapped net whole, so with M7 closed such a trunk loses its M7 segments, and with M7 open it gains new ones. Either way the frozen M7 and V6 layers fail at sign-off, and the count of rerouted nets outgrows its goal.
     - serious
     - The ECO taps only leaf branches whose routed shapes lie on M1 to M6, as read from the start's DEF, and routes only its own nets with M7 closed. After routing it compares M7, M8, M9 and V6 to V8 with the start and stops on any difference. Each tapped net is counted whole.
     - The ECO script's layer comparison, sign-off's frozen check on the ECO layout, and the ``nets_rerouted`` goal.
   * - DR-31
     - The frozen start is the database that make rebuilds, so a rebuild that differs from signoff-10's would be compared with itself.
     - serious
     - A fingerprint of signoff-10's base layers is committed (``eco/release_1_2_base.txt``, written by ``scripts/base_fingerprint.py``), and make stops before the ECO when the rebuilt start does not match it.
     - The fingerprint step in ``make signoff``, which must fail on a doctored database (``make eco-base-bad``).
   * - DR-32
     - The used spares keep the ``spare_`` prefix, which release 1.2's stitch record, scan and floorplan checks and spare count skip. The grown chain then reads two flops short or the full-scan check ignores them, the spare count still counts them, and the equivalence run cannot pair the spare-named flops, one of which may store its value inverted, with the RTL's register names.
     - serious
     - The ECO script writes a table of the used spares, each with its name, the RTL register or gate it stands for, and its phase. Every check, the spare count, the hand-off list and the equivalence runs read that table.
     - Scan shift through the grown chain, the scan check on the ECO layout with a listed spare left unstitched as its bad input, and the equivalence of the ECO netlist.

Results, all from the deciding run signoff-11 unless another run is
named: DR-29's fault fails the ring run with 19 errors and the clean copy
passes it (sign-off's faults check, 14 of 14). DR-30: every tapped net lay
on M1 to M6; the splice's comparison found the 36,475 shapes of M7, M8, M9
and V6 to V8 equal to the start, sign-off's frozen check found no change on
those layers, and 44 nets were rerouted against the goal of 60; in run
eco13-3 the comparison stopped a reset trunk that had lost its M7 wires.
DR-31: the rebuilt final DEF of release 1.2 matched the fingerprint (and is
byte-equal to signoff-10's), and ``make eco-base-bad`` rejected a moved
filler and a moved pin shape. DR-32: scan shift passes through chain 3 at
2,185 flops and fails with release 1.2's record, the floorplan and scan
check rejects a listed flop left off its chain, the spare count reads 18
used and 332 still spares, and the routed netlist is proved equal to the
patched RTL with the used flops named after their registers (``make
eco-checks`` and ``make eco-checks-bad``, *Verification of the PIM
canceller*, section Checks of the ECO layout).

The review left one risk that no row removes. The two new flops put two
more clock pins on a ``clk_core`` leaf net, which changes that leaf's slew
and the skew of its other flops, so the ECO reads both again after the
change: the two leaves' worst slew rose from 28.7 and 29.6 ps to 31.8 and
32.0 ps, and the spread of their sinks' arrivals stayed under 1 ps at SS
and FF (*Release 1.3 ECO runs*).

Review of the release 1.4 plan
------------------------------

The plan of release 1.4, the interrupt mask folded into the RTL and the
block laid out again on a new base at release 1.2's outline and pins, was
reviewed against the requirements, the records of releases 1.2 and 1.3,
release 1.3's patch and make rules, the floorplan, pin, spare and check
scripts, both sign-off configurations and the locked files. Nothing was
run for the review. Each row names the runs that cover it, and a run that
is still to come is marked so.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-33
     - The floorplan derives the core from the synthesised cell area at 54%. The folded-in netlist has 354 more cells (83,770 against 83,416, about 52 um2), which gives a core of 192.780 x 137.700 um (26,546 um2) and a die of 197.100 x 140.786 um. The core-area goal of at most 26,450 um2 fails, and the south pins, placed by fractions of the core width, all move, so the abstract no longer equals release 1.3's.
     - serious
     - The floorplan takes release 1.2's core and die as fixed settings and prints the new netlist's starting utilisation at that outline. The floorplan check in CI compares the die and every pin position with the held ones.
     - ``make check-outline`` in CI passes on the placement and rejects a placement with ``clk_core`` moved one track (``check-outline-bad``, CI on 3ed8bac); the abstract's size and pins equal release 1.3's in the hand-off checks of signoff-12, which also found the ring group moved by the pin placer in trial t14-6 until the pins were placed where they are held; the core-area goal passes at 26,449 um2 (signoff-12).
   * - DR-34
     - Release 1.3's bench reads its cases from the build copy that only release 1.3's make rules made. Locked as it stood, and with those rules gone, every run that loads a case fails in a fresh clone (workload, back-to-back, delay limits, rollback, windows, stopped, overrun, ring, resets), and so do coverage, mutants and the gate-level runs. DR-29's fault patch edits the build copy and no longer applies.
     - serious
     - The locked bench is release 1.3's patched bench reading ``tests/cases`` (b274d7f). DR-29's fault is written again against the register file and still must fail the ring run.
     - ``signoff run --only lock,design,bench`` in CI (17 of 17 bench items, CI on 3ed8bac), and sign-off's faults check, 14 of 14 caught with the plain-bit fault of DR-29 failing the ring run (signoff-12).
   * - DR-35
     - With mux-scan (``SDFH``) spares, the kept readers of a table of used spares still take only ``DFFHQN`` spares for flops. A next ECO's inverted-phase row is refused, the proof's naming script stops on it, and the scan check wants an AO22 ahead of every used flop. On release 1.4's own layout the check counts the 35 unstitched spare flops as scan flops off every chain.
     - moderate
     - The readers take ``SDFH`` spares with their phase, chained through their own scan pins, and an unused spare flop counts as a spare. Each reader passes a good stand-in made on release 1.4's layout and fails its bad input.
     - The floorplan and scan check passes on signoff-12's final layout with the 35 spare flops counted as spares (``make check-final``), and the used-spare checks pass on a stand-in with two spare flops stitched into chain 5 of a release 1.4 layout and reject each bad input (``make eco-stand-in-checks``, ``eco-stand-in-checks-bad``, *Verification of the PIM canceller*).
   * - DR-36
     - Once the lock holds the bench with the mask, ``make signoff`` on an older release's commit compares its own bench with the new lock, and its lock check fails in every configuration, while the README promised a rebuild with its verdict.
     - moderate
     - The README and the release notes say that releases 1.0 to 1.3 rebuild their databases, views and sign-off from their commits, and that their lock check fails against the locked bench, which expects ``VERSION`` 0x0002.
     - The README's release table. No run.
   * - DR-37
     - A power cap at release 1.3's 40.94 mW leaves no room for the folded-in netlist's 354 cells (about 0.13 mW at signoff-10's power per cell), while two layouts of the same RTL in release 1.2 already differed by 0.17 mW.
     - moderate
     - Power is an aim, not a goal. The new netlist's own share is measured on the placed netlist, and a miss is recorded with its cause.
     - Power at the workload 40.80 mW in signoff-12 against release 1.3's 40.94 mW, so the aim is met. The share of the folded-in netlist measured on the placed netlists (run share-1) is +0.001 mW in the register file and 0 to +0.17 mW over the block, an estimate, since synthesis mapped the logic anew across the block.

The deciding run of release 1.4 is signoff-12 (``make signoff
SIGNOFF_FLAGS=--record`` from an empty build in a clean clone of 3ed8bac).
Earlier, on b274d7f in a clone, ``signoff run --only faults`` had caught 14
of 14 faults, the plain-bit mask of DR-29 by the ring run with 19 errors
(run d14-signoff-faults).

Open for the next base-layer release
------------------------------------

These findings needed changes to the base layers, so release 1.3 left
them open. Release 1.4 closes them on its new base. Each figure names the
run that made it.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - ID
     - finding
     - answer
   * - R-15
     - The restore and checkpoint paths take 215 hold cells against the aim of 19. The chains and leaves were not reordered by register group.
     - Closed in release 1.4. The two flops of a pair already stood 2 um apart; the skew came from the builder's two unrelated subtrees below the gate copies and from leaves split off outside the regressor's fence (``make restore-pairs`` on signoff-10's layout). Both subtrees of each group are now built by one rule with a leaf for each side at the same place, and the chains keep the leaves of one gate together. Signoff-12's layout: 55 hold cells on the restore and checkpoint data paths (aim 60), 103 on scan links (aim 106), 612 in all (aim 919); restore skew at FF -8.8 to +17.1 ps in the scalar unit and -9.1 to +6.6 ps in the regressor (*Release 1.4 layout runs*).
   * - R-16
     - Setup at SS fell 10.3 ps from signoff-7 to signoff-10 after the seven-row V7 grid, and the loss was not traced.
     - Closed in release 1.4. The grid changed no signal wire of note; the route stage's setup repair resized 7,229 and 1,389 cells over the whole block once two ends came under its 5 ps margin, and made the critical paths' cells smaller or LVT (+39.8 ps on ``t1_g`` to ``y2_low_h``). That repair and the ECO stage's now mend the failing paths alone: +49.5 ps at SS in signoff-12, over signoff-7's +45.4 ps, with the grid unchanged.
   * - R-17
     - Hold at FF of +4.3 ps may not cover the 4 to 6 ps that flat chip timing can take from a block's hold.
     - Closed in release 1.4. The ECO stage's extraction read hold at FF up to 3.8 ps better than sign-off's on release 1.2's layout (``make extraction-gap``), so it pads to 10 ps. Signoff-12: hold +9.1 ps at FF, +14.5 ps at TT and +20.6 ps at SS in both modes, against the configuration's goals of +6 ps.
   * - R-18
     - The spare flops are non-scan ``DFFHQNx1`` cells without reset, so each new register costs a scan multiplexer made of spare gates.
     - Closed in release 1.4. The 35 spare flops are mux-scan ``SDFHx1_ASAP7_75t_L`` cells with scan input and enable tied, in the same 35 groups of 350 spares, still without reset; all 350 reach signoff-12's final layout with their masters (``make spares-check``), and the readers of a table of used spares pass a stand-in with two of them stitched into a chain (DR-35).

Review of the release 1.5 plan
------------------------------

The plan of release 1.5, one layout closed at 983.04 MHz and signed off at
both speed grades, was reviewed for its budgets against the requirements,
the rest of the plan, both limits files, the sign-off command's help and
release 1.4's records, constraints, flow scripts, bench and design file.
Nothing was run for the review. The period, the deficit of -18.5 ps, the
power of about 43.5 mW and the drop of about 1.85% at 1.25 times were
recomputed and held.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-38
     - ``design.json`` gives ``clk_core`` 1.085 ns, and sign-off runs every bench run at the design file's period and the power workload at the SDC's within 1%. With the grade's SDC at 1.017 ns the grade's power check fails on the period, and if it ran, power would rest on 921.6 MHz activity (about 41.4 against 43.5 mW) and IR would read about 5% low.
     - serious
     - The grade has its own design file, ``designs/pimc_983.json``, with ``clk_core`` period and target 1.017 ns, so bench, gate-level and workload runs all run at the grade's clock.
     - The grade's bench passes 17 of 17 runs at 1.017 ns (``signoff run signoff/pimc_983.toml --only lock,design,bench``, and CI on 3b2742f). In signoff-13 the grade's bench passes 17 of 17, gatesim 24 of 24, and the power check takes the workload at 1.016 ns against the mode's 1.017 ns: 44.04 mW, against 41.35 mW at 921.6 MHz.
   * - DR-39
     - Pending rows bind by configuration name, and ``signoff/pending`` listed only ``pimc:mutants:all``, so the grade's run, with the same 25 of 30, would end ``SIGNOFF FAIL`` rather than ``OPEN``.
     - serious
     - The mutant row is listed for ``pimc_983`` too, with the same ``tool:`` reason.
     - signoff-13 at 983.04 MHz ends ``SIGNOFF OPEN`` with the mutant check on its row (25 of 30, the same six survivors).
   * - DR-40
     - The outline is held and release 1.4 stands at 61.4% against the 62% bar, 159 um2. A synthesis against 1.017 ns maps all cells anew, and 1.3% growth with the layout's usual additions crosses the bar; the spare insertion stops at about 50 um2 of growth. The ECO stage's 45 ps setup margin would at 1.017 ns resize every end under about +113 ps at 1.085 ns.
     - serious
     - Threshold swaps first (SLVT up to 25%). Synthesis stays release 1.4's unless a synthesis against the grade grows the netlist by no more than 50 um2. Budgets on top of release 1.4's layout of 100 um2 for setup sizing and buffering and 50 um2 for hold cells. The ECO stage's margin comes from the grade's aim and the stage's measured gap to sign-off, 25 ps.
     - Synthesis at 1.017 ns grows the netlist by 0.4 um2 and is taken. On signoff-13's layout the cell area is 43.2 um2 over release 1.4's: +29.6 um2 of setup sizing and buffers, +10.8 um2 of flop sizes from synthesis, +5.0 um2 of hold cells; utilisation 61.5% with all 350 spares (``make area-classes``, ``make spares-check``, the utilisation check). Repairing release 1.4's netlist in layout alone (t15-2) cost 121.3 um2 (*Release 1.5 layout runs*).
   * - DR-41
     - The functional constraints wrote one core period (1085 ps) in several places besides the ring crossings: the reset pins' bound and the functional bounds of the scan ports. Left at 1085 in the grade, they are looser than the grade's period, and the integration notes gave the reset pins' figure as 1.085 ns only.
     - moderate
     - The constraints take the core period as one variable that each configuration's modes set; every one-period bound follows it; the integration notes give the reset figure for each grade.
     - The sdc (22 of 22), constrained (19 of 19) and exceptions checks pass at both grades in signoff-13 and in the early runs of CI; the hand-off constraints of each grade hold the period written in, and the integration notes give 1.085 and 1.017 ns for the reset pins.
   * - DR-42
     - Registers on port paths must sit within 5% of the period of the mean arrival: 54.25 ps at 1.085 ns, 50.85 ps at 1.017 ns. A clock-arrival fix at a port register that fits the first can fail the second.
     - moderate
     - Clock changes at port registers stay within the grade's 5%.
     - The grade's clocks check in signoff-13: the core port registers sit within 27.4 ps of the mean at SS (50.85 ps allowed). No clock arrival was moved at a port register in this release.
   * - DR-43
     - 0.8 mW times 983.04 / 921.6 is 0.8533 mW, and the drafted limit of 0.853 mW was below the scaled value.
     - minor
     - 0.854 mW, rounded up.
     - The grade's limits file.
   * - DR-44
     - The plan said that the workload sends a sample every 120 cycles; it sends one every 111 to 113 (only the delay-limits run uses 120). The grade's power is still a bound, with more room.
     - minor
     - Plan text corrected.
     - None needed.
   * - DR-45
     - The setup, hold and core-area goals stood only in the main configuration. The grade's configuration would carry none, or the main one's +35.1 ps setup goal, which the grade cannot reach. The main limits file's comment gives the die as 202.122 x 145.530 um, while the plan gave release 1.0's as 202.122 x 144.373 um.
     - minor
     - The grade's configuration has its own goals (setup at SS at least +6 ps, hold at least +6 ps in both modes at FF, core area); the goals common to both stand in ``signoff/pimc_common.toml``. The grade's limits file holds the die at release 1.4's outline (at most 27,660 um2).
     - 10 of 10 goals in each configuration (signoff-13 at 983.04 MHz, signoff-13b at 921.6 MHz), die area 27,658 um2 against 27,660.
