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
