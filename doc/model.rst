Block model and sample control
==============================

The block model (``model/pimc_model.py``) reproduces ``pimc`` one uplink
sample at a time, in integers, bit for bit. It holds the alignment lines,
the pairing, the basis generator (``model/basis.py``), the stability monitor,
the rescue sequencer, the output stage and the registers that software sees.
The filter itself is the engine model (``model/ftf.py``), which the block
model calls with the same commands that ``pimc_sample_ctrl`` gives
``pimc_engine``. Cycle timing is not modelled. Everything that the model
decides per sample is fixed by the rules below, which the RTL of
``pimc_sample_ctrl``, ``pimc_monitor`` and ``pimc_rescue`` follows.

The case generator (``model/gen_cases.py``) drives the model with the
traffic of each testbench run and writes ``tests/cases/``. What each case
holds is described in ``tests/cases/README.rst``.

::

    python3 model/gen_cases.py                  # write every case
    python3 model/gen_cases.py --report         # print events and suppression_db
    python3 model/gen_cases.py --trace rollback # print each slot of one case

The sample slot
---------------

Every accepted uplink transfer opens the slot of sample *n*. In the slot we
do the following, in this order.

- The output stage takes ``d(n)`` with the estimate ``y(n)`` that the previous
  slot left, or with zero where rule 24 says so.
- The monitor adds ``|d(n)|`` and ``|ul_out(n)|`` to the power window.
- Both carriers are read at the words paired with sample *n* + 1 and the
  basis ``c(n+1)`` is formed, or set to zero when a word is missing or
  overwritten. The monitor adds ``|c0(n+1)|`` to the excitation window.
- The engine runs the command of the slot. In normal operation this is an
  update with ``d(n)`` and ``c(n+1)``, which returns ``y(n+1)`` and the five
  check flags of sample *n*.
- The monitor gives its verdict, the rescue sequencer decides what the next
  slot does, commits or discards the checkpoint and raises the events.

``ul_in_tready`` rises only after the last step, so every register that the
slot changes is settled when the next sample can be offered.

Rules
-----

Pairing and reads

1. The pairing is latched at the first uplink transfer after the filter is
   enabled (``CTRL.enable`` set and BIST idle). That transfer is sample 0.
   Each carrier's write count ``W_k`` becomes ``offset_k`` and ``DELAYk``
   becomes ``delay_k``. The write count counts every word written since the
   core reset, also while disabled, modulo 2^16.
2. In the slot of sample *n* the words with index
   ``i_k = offset_k + n + 1 - delay_k`` (modulo 2^16) are read for sample
   *n* + 1. ``c(0)`` is never formed, and sample 0 passes with a zero
   estimate.
3. A word is missing when ``(i - W) mod 2^16 < 2^15`` and overwritten when it
   is not missing and ``(W - i) mod 2^16 >= 257``, with ``W`` the write count
   in the cycle of the read. Otherwise it is present.
4. A sample with an overwritten word on either carrier is an overrun sample,
   even if the other word is missing. A sample with a missing word and no
   overwritten word is an underrun sample. In both the basis is zero.
5. An underrun sample sets ``CAUSE.underrun`` and counts once in
   ``UNDERRUNS``. It raises no event and no interrupt. Underruns are not
   counted while the filter is frozen for an overrun.

Slot commands

6. Each slot runs exactly one engine command, chosen at the end of the
   previous slot (rule 21).

   .. list-table::
      :header-rows: 1

      * - slot
        - engine command
        - checked
      * - update
        - ``update(d, c, run_predictors = 1, run_weights, ckpt_write)``
        - yes, unless the read found an overrun
      * - frozen
        - ``update(d, c, 0, 0, 0)``
        - no
      * - restore
        - ``restore(c)``
        - no
      * - cold
        - ``init_cold()``, the basis is not taken
        - no
      * - re-init
        - ``init_predictors()``, the basis is not taken
        - no
      * - overrun wait
        - none, or ``init_cold()`` when both words are present
        - no

7. ``run_weights`` is ``CTRL.adapt`` AND (the weight fill is TAPS) at the
   start of the slot.
8. A ``CTRL.restart`` request that arrives while the filter is enabled turns
   the next slot into a cold slot, whatever was chosen for it. Sample *n*
   of that slot still leaves with the estimate formed before the request.
   The request raises no event, sets no cause bit, does not count in
   ``RESTARTS`` and does not touch the event records. A request written
   together with the enable, while disabled or during BIST is dropped.

Holds

9. Two fill counters, 0 to TAPS, count new basis words in the window. Both
   are set to 0 by a cold, re-init or overrun-wait slot and by a restore
   before the restore's own basis enters. Every basis word that enters the
   window (update, frozen and restore slots) increments the estimate fill.
   It increments the weight fill when the word is present and sets it to 0
   when the sample is an underrun or overrun sample.
10. The estimate of sample *n* + 1 is zero at the output when the estimate
    fill is below TAPS at the end of slot *n*. After a restore, a cold start
    or a re-init this holds the estimate at zero for TAPS samples. After an
    underrun only the underrun sample itself is zero (rule 24), while the
    weights stay held for TAPS samples by rule 7.

Checkpoints

11. A checkpoint counter runs over the update slots. The slot writes the
    checkpoint (``ckpt_write``) when the counter is 0. The counter then
    advances by one, or returns to 0 when the advanced value would reach
    ``max(1, CKPT_INTERVAL)``, so a smaller interval written in mid-run takes
    effect at once. The counter is set to 0 at every rollback and cold start.
12. An update slot that writes the checkpoint and passes, and whose read
    found no overrun, commits it at the end of the slot
    (``STATUS.ckpt_valid`` = 1). A failing sample is never committed.
13. The checkpoint becomes invalid at every cold start: enable, a cold slot
    from a failure or a request, and the cold start after an overrun.

Monitor

14. The checked samples are those of update slots whose read found no
    overrun. Only their verdict is used. The verdict cause is the engine's
    flags in bits 4 to 0, the power window in bit 5 and a pending inject in
    bit 10. A checked sample fails when the cause is not 0.
15. The magnitude of a complex value is
    ``mag(v) = min(65535, (re^2 + im^2) >> 12)`` with ``re`` and ``im`` as
    integers (16-bit uplink parts, 18-bit basis parts).
16. Each window is an exponential average of 64 samples kept as a 22-bit
    sum: ``acc = acc - (acc >> 6) + mag``. It cannot overflow, because
    ``acc`` stays at or below 2^22 - 1 for any input. A window is judged
    only once 64 samples have entered it since it was cleared.
17. The power window keeps ``acc_in`` for ``d(n)`` and ``acc_out`` for
    ``ul_out(n)``, fed in every slot while enabled. It fails when
    ``acc_out * 256 > acc_in * POWER_LIMIT``, so ``POWER_LIMIT`` is the
    largest allowed ratio in unsigned 8.8 (0x0200 allows twice the input
    power, 0 fails every armed sample). The window is cleared at enable, at
    every rollback and at every cold start.
18. The excitation window keeps ``acc_exc`` for ``c0(n+1)`` (zero for an
    underrun or overrun sample), fed in every slot while enabled and cleared
    only at enable. The excitation is low when ``acc_exc >> 6`` is below
    ``EXC_THRESHOLD``. With the cases' carriers (RMS 0.22 of full scale,
    ``SHIFT`` = 0x0331) ``acc_exc >> 6`` lies between 7,000 and 29,000. A
    muted carrier freezes the filter about 460 samples later at the reset
    value of 0x0010, and about 150 samples later at 0x0800.
19. ``CTRL.inject`` sets a pending inject while the filter is enabled. The
    next checked sample takes it into its cause and clears it. Disabling the
    filter or a new enable drops it.
20. The likelihood variable is judged inside the engine against
    ``GAMMA_MIN`` (unsigned 0.16), and flag 0 reports it. The engine
    document gives the rule and the other four flags.

Rescue sequencer

21. At the end of each slot the next slot is chosen by the first rule that
    applies.

    - The read found an overrun, or the slot was an overrun wait whose words
      are not both present: overrun wait. The slot's verdict is discarded.
      ``CAUSE.overrun`` is set at every overrun read.
    - The slot was an overrun wait that ran ``init_cold()``: update. This
      cold start raises a restart event with cause 0x0100.
    - A checked sample failed: a cold slot when the power window failed,
      when no checkpoint is valid or when the repeat rule applies (then
      ``CAUSE.repeat`` joins the cause), and a restore slot otherwise.
    - The excitation is low: frozen, and ``CAUSE.low_excitation`` is set.
    - The filter was frozen: re-init.
    - The slot was a restore for a failure of a running filter whose cause
      holds only the gamma and backward-mismatch bits: re-init.
    - Otherwise: update.

22. The repeat rule applies to a failure of sample *m* when the last
    rollback was of sample *n* and ``m - n < REPEAT_WINDOW``. A value of 0
    turns it off. A cold start forgets the last rollback.
23. A rollback or a cold restart from a failure or an overrun is an event.
    It sets its cause bits in ``CAUSE``, takes ``SAMPLES_LO`` into
    ``EVENT_SAMPLE`` (that is *n* + 1 for a failure of sample *n*), its
    cause alone into ``EVENT_CAUSE``, counts in ``ROLLBACKS`` or
    ``RESTARTS``, and sets ``IRQ[0]``. An excitation freeze and an underrun
    are not events.
24. The estimate of sample *n* + 1 is zero at the output when slot *n* was a
    restore, cold, re-init or overrun-wait slot, when sample *n* + 1 is an
    underrun or overrun sample, when the next slot is a restore, cold or
    overrun-wait slot, or by rule 10. In a frozen slot the weights are kept
    and the estimate is used.

States

25. ``STATUS.state`` reads 5 during BIST and 0 while disabled. Otherwise it
    is 1 from enable, from a cold start, from a re-init and during an
    overrun wait, 4 from a rollback, and 3 while frozen. From 1 and 4 it
    goes to 2 at the end of a slot that leaves the estimate fill at TAPS.

Registers and sample boundaries

26. Configuration written while ``ul_in_tready`` is high applies from the
    next slot on, whichever step of the slot reads it. ``INIT_ENERGY`` is
    used by the next cold start or re-init, and ``DELAY0`` and ``DELAY1``
    wait for the next pairing. A write that lands while a slot runs may
    apply to that slot or only to the next one.
27. An inject or restart written before sample *n* is offered acts on slot
    *n*: the inject fails sample *n* if that sample is checked, otherwise
    the next checked one.
28. The write that sets ``CTRL.enable`` starts the filter cold at once
    (engine, holds, checkpoint and both windows) and clears ``SAMPLES``,
    ``ROLLBACKS``, ``RESTARTS``, ``UNDERRUNS``, ``EVENT_SAMPLE`` and
    ``EVENT_CAUSE``. Clearing enable stops the filter from the next sample
    on and drops the pairing.
29. While disabled or in BIST a sample passes unchanged apart from
    saturation, is not counted, and reads no alignment line.
    ``ul_in_tready`` is high again 16 cycles after such a transfer (sampled
    at the clock edge of the transfer and at the edge where it is seen high).
    If the write that sets ``CTRL.enable`` is performed within those 16
    cycles, it rises once the cold start that the write begins has ended,
    within 120 cycles of the transfer.

Model figures
-------------

``--report`` prints the events of each case, numbered from the pairing
transfer, and the workload's suppression, taken as ``10 log10`` of the uplink input power over the output
power for samples 1000 to 1499. With the engine model as committed and
``LANES`` = 3 it gives the figures below. At ``LANES`` 4 and 5 the workload
gives 34.3 and 34.4 dB.

.. list-table::
   :header-rows: 1

   * - case
     - events in the model
   * - ``workload``
     - none, ``suppression_db`` 34.2
   * - ``rollback``
     - rollback at sample 200
   * - ``repeat``
     - rollback at sample 200, cold restart at sample 230 (cause 0x0440), rollbacks at samples 322 and 333
   * - ``power_window``
     - cold restart at sample 300 (cause 0x0020), then six rollbacks on the likelihood check (0x0001), each followed by a repeat restart (0x0041)
   * - ``overrun``
     - cold restart at sample 257 (cause 0x0100), then with the saturated basis a power-window restart at 353 (0x0020) and a rollback at 356 (0x0001)
   * - ``ring``
     - rollback at sample 120 of the case, which is sample 80 after its enable
   * - ``stopped``
     - 262 underruns, rollback at sample 192 on the likelihood check (0x0001), repeat restart at 194 (0x0041), rollback at 400 on the energy floor (0x0002), repeat restart at 402 (0x0042)
   * - ``delay_limits``
     - rollback at sample 386 on lane overflow (0x0010), repeat restart at 396 (0x0050)
   * - ``muted``, ``bist``, ``back_to_back``
     - none

Unit bench
----------

``tests/control/run.sh`` builds ``tests/control/tb_control.sv`` in Verilator
and runs model cases on the core-domain datapath: the three control modules
with the register file (accessed at its core-side port, without the ring),
both alignment lines, the basis generator, the engine and the output stage.
The bench paces the downlink as ``tests/cases/README.rst`` describes, with
a random phase per sample, and compares every ``ul_out`` word and every
register read. ``ENGINE_RTL`` and ``CASES`` name another engine and case
folder, ``LANES`` another lane count (3 by default, as the block), and
``PIMC_ENGINE_MODEL`` lets ``gen_cases.py`` write matching cases for another
engine model. The ``bist`` case is left out because the bench holds BIST
off.
``gen_cases.py --random N --out DIR`` writes N mixed cases of 600 samples
with random delays, bursts, mutes, stopped carriers, injects, restarts,
disables, ``POWER_LIMIT``, ``SHIFT`` and ``CKPT_INTERVAL`` values, for the
unit bench only.

The bench ran with two engines: the engine RTL with the committed cases, and
a simplified engine of the same ports and commands (estimate and state
formed by additions) with cases that the block model wrote for it. The
simplified engine trips the power window every 64 samples, so its runs also
cover 3 to 23 cold restarts each.

.. list-table::
   :header-rows: 1

   * - engine
     - cases
     - Verilator
     - four-state simulator
   * - engine RTL, ``LANES`` 3
     - the ten cases
     - all pass, seeds 1 to 3
     - all pass, seed 7
   * - engine RTL, ``LANES`` 3
     - 150 mixed cases
     - all pass
     - not run
   * - engine RTL, ``LANES`` 4 and 5
     - the ten cases and 40 mixed cases written with ``--lanes``
     - all pass
     - not run
   * - simplified, ``LANES`` 4
     - the ten cases and 150 mixed cases
     - all pass
     - 30 of the mixed cases run, all pass

With the engine RTL the longest slot, from the transfer to ``ul_in_tready``
high again, is 109 cycles in this bench at ``LANES`` 3, 4 and 5, leaving out
the two cases that hold ``ul_out_tready`` low. The top-level testbench
reports ``update_cycles`` 110 for it, counting one cycle more. The runs also
found three faults, all fixed: the bench sent up to seven words past the end of the downlink
file after a burst, the disabled slot was one cycle longer than the
interface's 16, and the register file reset ``INIT_ENERGY`` to 0x0100
against the interface's 0x0400.

Size and timing
---------------

Each control module was synthesized alone at SS 0.63 V 100 C with the LVT
cells, with the uplink ports at their specified delays and the other inputs
at 100 ps. All three also meet a 900 ps clock, so they hold at least 185 ps
of margin on the 1.085 ns of ``clk_core`` before layout.

.. list-table::
   :header-rows: 1

   * - module
     - cells
     - registers
     - latest path at 900 ps
   * - ``pimc_monitor``
     - 2,617
     - 475
     - window sum ``acc_out``
   * - ``pimc_rescue``
     - 354
     - 65
     - repeat counter
   * - ``pimc_sample_ctrl``
     - 767
     - 163
     - ``ul_in_tvalid`` to the pairing index

The monitor is larger than the plan's 2k cells for monitor and rescue
together, mostly for its 475 registers: the operands, partial products and
window sums of the shared multiplier.

Control RTL ports
-----------------

The three modules are wired at the top level as below. Signals named after
another module's port connect to that port.

``ul_in`` connects to ``pimc_sample_ctrl`` without an input stage, and
``out_take`` is the transfer itself, so ``ul_out`` leaves the output stage 3
cycles after the transfer. The slot-mode code on ``slot_mode`` is 0 update,
1 frozen, 2 restore, 3 cold, 4 re-init and 5 overrun wait.

pimc_sample_ctrl
~~~~~~~~~~~~~~~~

Parameters ``READ_WAIT`` (8, cycles from the transfer to the paired reads) and
``IDLE_SLOT`` (16, cycles from a transfer to ``ul_in_tready`` high while
disabled) keep their defaults.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - connects to
   * - ``clk``, ``rst``
     - in
     - 1
     - core clock, synchronised core reset
   * - ``ul_in_tdata``, ``ul_in_tvalid``
     - in
     - 32, 1
     - the ``ul_in`` ports, directly
   * - ``ul_in_tready``
     - out
     - 1
     - the ``ul_in_tready`` port, a flop ANDed with ``rst``
   * - ``cfg_enable``, ``cfg_delay0``, ``cfg_delay1``
     - in
     - 1, 8, 8
     - ``pimc_regfile``
   * - ``bist_busy``
     - in
     - 1
     - ``pimc_mbist``
   * - ``wr_count0``, ``wr_count1``
     - in
     - 16
     - ``wr_count`` of each ``pimc_align_line``
   * - ``rd_req``
     - out
     - 1
     - ``rd_req`` of both alignment lines
   * - ``rd_index0``, ``rd_index1``
     - out
     - 16
     - ``rd_index`` of line 0 and line 1
   * - ``rd_done0/1``, ``rd_data0/1``, ``rd_missing0/1``, ``rd_overwritten0/1``
     - in
     - 1, 32, 1, 1
     - the read results of line 0 and line 1
   * - ``basis_start``, ``basis_x0``, ``basis_x1``, ``basis_zero``
     - out
     - 1, 32, 32, 1
     - ``start``, ``x0``, ``x1``, ``zero`` of ``pimc_basis``
   * - ``basis_valid``
     - in
     - 1
     - ``valid`` of ``pimc_basis``
   * - ``eng_start``, ``eng_d``, ``eng_run_predictors``, ``eng_run_weights``, ``eng_ckpt_write``
     - out
     - 1, 32, 1, 1, 1
     - the same ports of ``pimc_engine`` without the prefix, and ``eng_ckpt_write`` also to ``slot_ckpt_taken`` of ``pimc_rescue``
   * - ``eng_basis_valid``
     - out
     - 1
     - ``basis_valid`` of ``pimc_engine``, whose ``basis`` is ``c`` of ``pimc_basis``
   * - ``eng_restore``, ``eng_init_cold``, ``eng_init_predictors``
     - out
     - 1
     - the engine commands
   * - ``eng_busy``, ``eng_done``
     - in
     - 1
     - ``busy`` and ``done`` of ``pimc_engine``
   * - ``out_take``, ``out_d``, ``out_zero_estimate``
     - out
     - 1, 32, 1
     - ``take``, ``d``, ``zero_estimate`` of ``pimc_output_stage``, whose ``estimate`` is the engine's
   * - ``out_full``
     - in
     - 1
     - ``full`` of ``pimc_output_stage``
   * - ``sample_tick``
     - out
     - 1
     - ``pimc_regfile``
   * - ``slot_mode``, ``slot_run_weights``, ``slot_ckpt_write``, ``slot_zero``, ``decided``
     - in
     - 3, 1, 1, 1, 1
     - ``pimc_rescue``
   * - ``enable_start``, ``take``, ``read_done``, ``read_missing``, ``read_overwritten``, ``slot_end``
     - out
     - 1
     - ``pimc_rescue``, and ``enable_start`` also to ``clear_all`` of ``pimc_monitor``
   * - ``slot_mode_taken``
     - out
     - 3
     - ``pimc_rescue``
   * - ``mon_sample``, ``mon_d``, ``mon_zero``, ``mon_basis_valid``
     - out
     - 1, 32, 1, 1
     - ``sample``, ``sample_d``, ``sample_zero``, ``basis_valid`` of ``pimc_monitor``
   * - ``mon_busy``
     - in
     - 1
     - ``busy`` of ``pimc_monitor``

pimc_monitor
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - connects to
   * - ``clk``, ``rst``
     - in
     - 1
     - core clock, synchronised core reset
   * - ``clear_all``
     - in
     - 1
     - ``enable_start`` of ``pimc_sample_ctrl``
   * - ``clear_power``
     - in
     - 1
     - ``pimc_rescue``
   * - ``sample``, ``sample_d``, ``sample_zero``
     - in
     - 1, 32, 1
     - ``mon_sample``, ``mon_d``, ``mon_zero`` of ``pimc_sample_ctrl``
   * - ``sample_estimate``
     - in
     - 34
     - ``estimate`` of ``pimc_engine``
   * - ``basis_valid``
     - in
     - 1
     - ``mon_basis_valid`` of ``pimc_sample_ctrl``
   * - ``basis_c0``
     - in
     - 36
     - ``c[35:0]`` of ``pimc_basis``
   * - ``flags_valid``, ``flags``
     - in
     - 1, 5
     - ``done`` and ``flags`` of ``pimc_engine``
   * - ``cfg_enable``, ``cfg_exc_threshold``, ``cfg_power_limit``, ``inject_req``
     - in
     - 1, 16, 16, 1
     - ``pimc_regfile``
   * - ``inject_taken``
     - in
     - 1
     - ``pimc_rescue``
   * - ``busy``
     - out
     - 1
     - ``mon_busy`` of ``pimc_sample_ctrl``
   * - ``verdict_cause``, ``exc_low``
     - out
     - 11, 1
     - ``pimc_rescue``

pimc_rescue
~~~~~~~~~~~

Parameter ``LANES`` is the block's own.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - connects to
   * - ``clk``, ``rst``
     - in
     - 1
     - core clock, synchronised core reset
   * - ``cfg_enable``, ``cfg_adapt``, ``cfg_ckpt_interval``, ``cfg_repeat_window``, ``restart_req``
     - in
     - 1, 1, 8, 16, 1
     - ``pimc_regfile``
   * - ``bist_busy``
     - in
     - 1
     - ``pimc_mbist``
   * - ``enable_start``, ``take``, ``read_done``, ``read_missing``, ``read_overwritten``, ``slot_end``
     - in
     - 1
     - ``pimc_sample_ctrl``
   * - ``slot_mode_taken``, ``slot_ckpt_taken``
     - in
     - 3, 1
     - ``slot_mode_taken`` and ``eng_ckpt_write`` of ``pimc_sample_ctrl``
   * - ``verdict_cause``, ``exc_low``
     - in
     - 11, 1
     - ``pimc_monitor``
   * - ``slot_mode``, ``slot_run_weights``, ``slot_ckpt_write``, ``slot_zero``, ``decided``
     - out
     - 3, 1, 1, 1, 1
     - ``pimc_sample_ctrl``
   * - ``eng_commit``
     - out
     - 1
     - ``commit`` of ``pimc_engine``
   * - ``inject_taken``, ``clear_power``
     - out
     - 1
     - ``pimc_monitor``
   * - ``ev_rollback``, ``ev_restart``, ``ev_underrun``, ``cause_set``, ``st_state``, ``st_ckpt_valid``
     - out
     - 1, 1, 1, 11, 3, 1
     - ``pimc_regfile``
