Verification of the PIM canceller
=================================

The top-level testbench ``pimc_tb`` drives ``pimc`` only at its ports and
judges it against *Interface of the PIM canceller* and the expected outputs
of the reference model. Every expected value comes from those documents and
from the case format in ``tests/cases/README.rst``, never from the RTL. The
same bench runs in Verilator (``--binary --timing``) and in the simulator
named in ``tools/README.rst``.

Testbench
---------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - file
     - content
   * - ``tb/pimc_tb.sv``
     - clocks, resets, the device, the rule monitors, the case player and the runs
   * - ``tb/pimc_tb_pkg.sv``
     - register map, reset values and masks, timing rules, error counting, random numbers
   * - ``tb/pimc_ring_master.sv``
     - ring master on ``clk_ring``: requests, responses, forwarding checks
   * - ``tb/pimc_stream_source.sv``
     - AXI4-Stream source for ``dl0``, ``dl1`` and ``ul_in``, at most 8 downlink words back to back
   * - ``tb/pimc_stream_sink.sv``
     - ``ul_out`` sink with random or forced backpressure and word-by-word comparison
   * - ``tb/runs.txt``
     - the plusargs of every run, one run a line

``clk_core`` takes its period from ``+period_ns`` (1.085 ns by default; sign-off gives 1.085 ns in ``signoff/pimc.toml`` and 1.017 ns in ``signoff/pimc_983.toml``).
``clk_ring`` and ``clk_scan`` run at 10 ns, started 3.7 ns and 1.3 ns after
time 0, so the ring edges walk across the core cycle. ``scan_en`` stays at 0,
and ``test_mode`` is 0 except in one step of the ring run. Both reset pins
fall at 0.1 ns, before the first edge of any clock, so the reset
synchronisers are set from any start state. Stimulus changes at falling edges and the monitors
sample at rising edges, so no race with gated clocks inside the device can
move a transfer.

Long tasks (a ring access, a range of case samples) are served by one process
each, and callers only post a request. Verilator inlines every task at each
call site, and without this the bench took seven minutes to build.

Case player
^^^^^^^^^^^

A model case is played from a reset of both domains. The player writes
``regs.hex`` over the ring, sends the lead words, waits 40 cycles, and then
offers the uplink samples in order. For every sample it

- carries out the kind 1 and kind 3 entries of that sample first (a kind 3
  burst is followed by the same 40-cycle wait),
- waits for ``ul_in_tready`` and a random gap of 0 to ``uplink_gap_max``
  cycles, then offers the sample,
- sends word ``lead + n`` of each carrier at a random cycle of the update
  (0 to 99 cycles after the transfer, 0 to 39 in the back-to-back run), or at
  the end of the update with an 8-cycle wait before the next sample,
- holds ``ul_out_tready`` low for kind 4 entries and makes the kind 5 reads
  once the update has ended.

After the last output the bench clears ``CTRL.enable``, writes restart and
inject while disabled, and sets enable again in a write that also carries
restart and inject. Both commands must be ignored. ``SAMPLES``,
``ROLLBACKS``, ``RESTARTS``, ``UNDERRUNS``, ``EVENT_SAMPLE`` and
``EVENT_CAUSE`` must then read 0, and ``CAUSE`` and ``IRQ`` their values from
the end of the case. In the runs with ``+replay`` a command that was kept
would also show in the second play.

Every ``ul_out`` word is compared with ``ul_out.hex``. The first ten
mismatches are printed with the input word, and the run stops after 20.
Except in the figure runs, ``ul_out_tready`` is also low in a random 25% of
cycles, which the case format allows.

Rules checked at every edge
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

These hold in every run from the first reset on. Each breach is an error, and
a rule prints its first three breaches.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - rule
     - check
   * - uplink latency
     - ``ul_out_tvalid`` first high exactly 3 edges after the ``ul_in`` transfer, one output per input, in order
   * - output hold
     - ``ul_out_tvalid`` and ``ul_out_tdata`` unchanged while ``ul_out_tready`` is low
   * - uplink ready
     - ``ul_in_tready`` low at the edge after every transfer
   * - tready in reset
     - ``dl0_tready``, ``dl1_tready`` and ``ul_in_tready`` low from the assertion of ``rst_core_n`` (checked 1 ps after it and at both clock edges) and at the first two edges after the release
   * - downlink ready
     - ``dl0_tready`` and ``dl1_tready`` high from the fifth edge after the release on
   * - output in reset
     - ``ul_out_tvalid`` low and ``ul_out_tdata`` 0 from the second edge of a core reset
   * - ring in reset
     - ``ring_out`` idle and ``irq_divergence`` low from the second ``clk_ring`` edge of a ring reset
   * - ring responses
     - byte 0 ``[7]`` 0, direction and address echoed, ``[3:0]`` 0, status not 3, a write echoes its data, frames never cut, the request bytes of this node leave as idle bytes
   * - register status
     - status 0 at every mapped address and 2 at every unmapped one

Figures
^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - line
     - printed by
   * - ``FIGURE update_cycles N``
     - ``workload`` and ``back_to_back``, the largest number of edges from an ``ul_in`` transfer to ``ul_in_tready`` high again. Both runs keep ``ul_out_tready`` high and the downlink ahead, and reset nothing after the start.
   * - ``FIGURE uplink_latency_cycles N``
     - every run that streams, the largest ``ul_in`` to ``ul_out_tvalid`` latency
   * - ``FIGURE uplink_latency_spread_cycles N``
     - every run that streams, largest minus smallest latency
   * - ``FIGURE suppression_db X``
     - ``workload``, ``10 log10`` of the ``ul_in`` power over the ``ul_out`` power summed over samples 1000 to 1499

Runs
----

Signoff runs the bench once for each line of ``tb/runs.txt`` and adds
``+period_ns=1.085``::

    +test=workload +seed=1
    +test=back_to_back +seed=2
    +test=delay_limits +seed=3
    +test=rollback +case=rollback,repeat,drift +replay +seed=4
    +test=windows +case=power_window,muted +seed=5
    +test=stopped +replay +seed=7
    +test=overrun +case=overrun,exact_basis,negative_shift +seed=8
    +test=ring +seed=9
    +test=resets +case=back_to_back +samples=160 +seed=10 +verilator+rand+reset+2 +verilator+seed+10
    +test=bist +seed=11
    +test=bist +seed=12 +bist_fault=u_line1 +bist_expect=002
    +test=bist +seed=13 +bist_fault=u_ckpt +bist_fault_bit=37 +bist_fault_value=0 +bist_expect=0a8

.. list-table::
   :header-rows: 1
   :widths: 15 55 30

   * - run
     - what it checks
     - review findings
   * - ``workload``
     - The peak workload case (1500 samples, adaptation throughout, a checkpoint every sample) word by word, with its counter and ``CAUSE`` reads at the end. Gives ``update_cycles``, ``suppression_db`` and the power activity.
     - DR-1, DR-2, DR-10, DR-11
   * - ``back_to_back``
     - The ``back_to_back`` case with each sample waiting with ``tvalid`` high, so it is taken at the first edge with ``ul_in_tready`` high. Gives the shortest possible sample spacing and ``update_cycles``.
     - DR-1, DR-10
   * - ``delay_limits``
     - ``DELAY0`` = 2 and ``DELAY1`` = 255 with a lead of 256. Samples are offered every 120 cycles, and the downlink word of sample n goes out at cycle ``(7 n + 37 k) mod 112`` of the period for carrier k, so the phase at delay 2 steps through the whole update.
     - DR-5, DR-17
   * - ``rollback``
     - The ``rollback`` case (inject before sample 200, one rollback, restore hold, ``EVENT_*``, ``IRQ`` and ``CAUSE`` clearing), then the ``repeat`` case (second inject inside ``REPEAT_WINDOW``, cold restart with ``CAUSE.repeat``), then the ``drift`` case. In ``drift`` the likelihood check of a running filter fails by itself at sample 105, so the rollback is followed by a predictor re-init. Samples 106 to 111 (restore, re-init and TAPS samples) leave unchanged, cancellation resumes at sample 112 with the restored weights, and ``STATUS`` reads 0x000A before the failure, 0x000C up to sample 110 and 0x000A from sample 111. ``CAUSE`` = 0x0001, ``IRQ`` = 1, ``ROLLBACKS`` = 1 and ``RESTARTS`` = 0 after the failure and at the end, with ``EVENT_SAMPLE`` = 0x006A. Each case is played a second time after the enable check, without a reset, and must give the same outputs, because a new enable starts the filter cold and pairs again.
     - DR-3, DR-16, DR-18
   * - ``windows``
     - The ``power_window`` case (``POWER_LIMIT`` = 0 before sample 300, the armed power window trips once and restarts cold with ``CAUSE`` bit 5), then the ``muted`` case (carrier 1 sends zero words 216 to 515 with ``EXC_THRESHOLD`` = 0x0800, freeze without interrupt, weights kept, predictor re-init when the carrier returns).
     - DR-3, DR-4, DR-14
   * - ``stopped``
     - Carrier 0 stops at word 200: the uplink keeps flowing with a zero estimate, ``UNDERRUNS`` and ``CAUSE`` bit 7 count, no interrupt. The case is then played a second time after a new enable, without a reset, which shows that no underrun state outlives the enable. Last, the late word: from a reset, carrier 0 sends a missing word 12 edges after an uplink transfer while carrier 1 writes a burst of 8, and exactly one underrun must be counted.
     - DR-5, DR-15
   * - ``overrun``
     - Delays 200, a burst of 64 words before sample 250: samples 251 to 257 find their words overwritten, sample 257 restarts cold with ``CAUSE`` bit 8, the pairing is kept. Then the ``exact_basis`` case, whose channel 0 basis is exactly 2^16 (1 + j) in the first stage update after the enable and after two requested restarts, so the forward error and its energy are exact powers of two. Last, the ``negative_shift`` case, with silent carriers apart from two samples, ``LAMBDA`` = 10 and then 3, ``EXC_THRESHOLD`` = 0 and adaptation off. The channel 1 word of 0.25 that enters at sample 20 leaves at sample 24 against a backward energy that has fallen too far, so 1/gamma turns negative and gamma saturates while only lane 0 holds gain words. ``CAUSE`` and ``EVENT_CAUSE`` must read 0x001D after sample 24 (bits 0, 2, 3 and 4), and ``CAUSE`` 0x005D at the end, after the cold restart of the repeat rule at sample 26.
     - DR-5, DR-13
   * - ``ring``
     - Every register's reset value, every unmapped test address (0x17, 0x19, 0x1A, 0x1F, 0x20, 0x3F, 0x40, 0x7F, 0x80, 0xA5, 0xFE, 0xFF) for status 2 and no effect, writes to read-only registers, five patterns through every RW register with its mask and the ``LAMBDA`` and ``DELAY`` clamps, all registers written at once against aliasing, ``bist_start`` with enable ignored, forwarding of requests (hop less one), responses and loose bytes one cycle later, a second request behind a pending response dropped, a frame passing a pending response, a frame that arrives while a response leaves dropped. Then on workload traffic: ``SAMPLES``, a requested restart that counts nothing, an injected failure with ``CAUSE``, ``IRQ``, ``EVENT_*`` and the pin, RW1C writes of 0 and 1, the ``IRQ`` clear swept across 24 injected events, a ``CTRL.inject`` write swept in 2-cycle steps across 66 phases of an update (each write must fail exactly one checked sample, so a lost inject is an error, and with ``REPEAT_WINDOW`` = 4 a second failure would restart cold), enable clearing the counters but not ``CAUSE`` or a pending ``IRQ``, and a core reset that takes ``irq_divergence`` low within 3 ``clk_ring`` cycles. Then, with both resets released in test mode and ``clk_core`` stopped, a read of ``ID`` and a write and read-back of ``REPEAT_WINDOW`` show that both clock roots take ``clk_scan`` (the 16-cycle response time is not held there). In test mode a ring reset is also asserted in each of 16 ``clk_scan`` cycles of a ``REPEAT_WINDOW`` write. Because both domains then share one clock, a cut can leave the crossing a request that lasts a single core cycle, which no functional ring reset can. Each following read must be answered with status 0 and the old or the new value. Last, the model's ``ring`` case.
     - DR-8
   * - ``resets``
     - Both resets together at 40 ns from a random start. After a core reset an uplink sample waiting through it is taken at the first edge with ``tready`` high and leaves unchanged, and a request whose byte 0 arrives 4 ``clk_ring`` edges after the release reads ``ID``. A ring reset of 20 ns inside an update of sample 20: the case goes on and every output still matches. A core reset of 40 ns inside an update of sample 15: every register at its reset value, 12 samples pass unchanged with both carriers streaming, then the case again from its start. Last, a ring reset at each of 32 half-cycle steps of a ``REPEAT_WINDOW`` write (the register holds the old or the new value, the old one when the reset came while the request arrived), a core reset at each of 150 ``clk_core`` steps of a read or write (a response always arrives, status 1 with read data 0 or status 0 with the right data, status 1 when the reset came before the request was complete, reset values after), with the core held in reset, frames and loose bytes forwarded while a read and a write of this node are answered with status 1, and a frame sent during a ring reset lost. Last, the release of the ring reset synchroniser on the third ``clk_ring`` edge after the pin rises: a frame for the next node whose byte 0 is taken at the second or third edge is lost, and one taken at the fourth edge is forwarded one cycle later.
     - DR-6, DR-8
   * - ``bist``
     - The model's ``bist`` case (BIST before sample 8 with both carriers streaming, ``STATUS`` = 0x0060 and ``BIST_FAIL`` = 0, enable before sample 408, underruns for samples 1 to 8, every output). Then a core reset during BIST (``STATUS`` and ``BIST_FAIL`` back to 0), a second BIST to the end with both carriers and the uplink streaming, a ``CTRL`` write while BIST runs (the value is taken, the command bits ignored), and ``bist_start`` with enable ignored.
     - DR-6, DR-9
   * - ``bist`` with a fault
     - The memory model of the second alignment line gets data bit 0 stuck at 1 through ``+bist_fault``. BIST must end with bist_pass 0 and ``BIST_FAIL`` exactly 0x002.
     - DR-9
   * - ``bist`` with lane faults
     - Every lane checkpoint memory gets data bit 37 stuck at 0. At ``LANES`` = 3 ``BIST_FAIL`` must be exactly 0x0A8 (bits 3, 5 and 7), which also checks the bit of each lane. The expected value follows ``LANES``.
     - DR-9

Plusargs
^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - plusarg
     - meaning
   * - ``+test=NAME``
     - the run; any name that is not a bench run plays the model case of that name
   * - ``+case=A,B``
     - the model cases to play, in order, each from a reset
   * - ``+samples=N``
     - plays only the first N samples of each case
   * - ``+replay``
     - after the enable check, writes every configuration register with its reset value, clears ``CAUSE`` and ``IRQ``, and plays each case again without a reset
   * - ``+seed=N``
     - seed of the bench's own random numbers (gaps, phases, backpressure, reset points)
   * - ``+watchdog_us=N``
     - simulated time after which the run fails (2000 us by default)
   * - ``+bist_fault=NAME``, ``+bist_fault_bit=N``, ``+bist_fault_value=V``, ``+bist_expect=HEX``
     - the memory models' fault hook (a stuck data bit in every macro whose path contains NAME), and the ``BIST_FAIL`` value that it must give

A run passes when it ends with ``BENCH PASS``. Any error, a missing case file,
a wait that exceeds 20,000 cycles or the watchdog ends it with ``BENCH FAIL``.

Status
------

We ran all twelve runs with ``signoff run --only lock,design,bench,coverage``
(Verilator) and in the simulator on commit 2a6b4a4, at ``LANES`` = 3. Every
run passes, and both simulators print the same lines apart from the scope
that the memory models name in their fault message. The twelve runs take
9.3 s together in Verilator, one after the other from one build. Earlier run
lists passed in the same way on commits 9289204 and 9f3b389, and at
``LANES`` = 4 on the RTL of 4a31558.

The whole sign-off run signoff-5 (flow of 9f40395, RTL frozen at 9b2c1ab,
``runs/signoff.rst``) ran the twelve runs on the RTL, passed them on the
synthesised and the final netlist from three random starts and from all
ones, reached 99.6% of lines and 98.4% of branches, caught 25 of 30
mutants over all modules and 19 of 20 in control logic, and caught all
twelve planted faults.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - goal
   * - ``update_cycles``
     - 110
     - at most 120
   * - ``uplink_latency_cycles``
     - 3 in every run
     - at most 5
   * - ``uplink_latency_spread_cycles``
     - 0 in every run
     - 0
   * - ``suppression_db``
     - 34.23 (34.28 at ``LANES`` = 4)
     - recorded

On the first integrated RTL (commit 07f981c) four runs failed, and both
causes were fixed in the RTL:

- ``ring`` and ``resets``: ``INIT_ENERGY`` read 0x0100 after reset where the
  interface gives 0x0400.
- ``resets`` and both ``bist`` runs: while disabled or in BIST,
  ``ul_in_tready`` was sampled high 17 edges after the transfer where the
  interface gives 16.

Intervals are counted as for the latency, from the transfer edge to the first
edge at which the signal is sampled high.

Both handshake sweeps of the resets run reached both outcomes. Of the 32 ring
resets, 10 left the old value and 22 the new one. Of the 150 core resets, 57
were answered with status 0 and 93 with status 1. The IRQ sweep of the ring
run left the bit set 17 times and cleared it 7 times, and its test-mode ring
reset sweep left the old value 7 times and the new one 9 times.

On commit 9f3b389 every run also passed from four random starts
(``+verilator+rand+reset+2`` with four ``+verilator+seed`` values each) and
from all ones (``+verilator+rand+reset+1``), 96 runs in all. Before that
commit the reset pins were low from time 0, which gives the synchronisers no
falling edge. Two random starts then stopped at the first ``clk_core`` edge
on the BIST controller's assertion ``a_one_operation``, because the core
domain was not yet in reset. The bench now drives both pins low at 0.1 ns.

``signoff run --only coverage`` passed on commit 8bf8ecf, and again on
2a6b4a4 with 99.6 % of lines and 98.5 % of branches covered. The uncovered
branches are mostly saturation paths (basis, lane words, scalar rounding,
output) that no case reaches, and ``CKPT_INTERVAL`` = 0.

Mutants
^^^^^^^

``signoff run --only mutants`` on commit e9f48cc, and again on 139c6ff with
the resets at 0.1 ns, failed the bar for all modules with 24 of 30 caught
(26 needed), and passed it for control logic with 18 of 20. Survivors of
earlier draws led to the enable check after each case, the test-mode clock
check, the replay (a pairing that was not latched again after a new enable),
the ``negative_shift`` case and the inject sweep.

.. list-table::
   :header-rows: 1
   :widths: 30 10 10

   * - run of ``signoff run --only mutants``
     - all modules
     - control logic
   * - commit c5dc9fb
     - 20 of 30
     - 18 of 20
   * - commit 0c2d967 (RTL of 20bcbfb)
     - 21 of 30
     - 18 of 20
   * - commits e9f48cc and 139c6ff
     - 24 of 30
     - 18 of 20
   * - commit 3ab71bd, with ``negative_shift``
     - 25 of 30
     - 17 of 20
   * - commit 9289204, with the inject sweep, the current draw
     - 25 of 30
     - 18 of 20
   * - signoff-4 (commit 435e209)
     - 25 of 30
     - 18 of 20
   * - commit 1104c64 with ``patience`` = 20, not committed
     - 25 of 30
     - 18 of 20
   * - commit 74ada48, with the late word
     - 25 of 30
     - 19 of 20
   * - release 1.1, mutants-c1 (RTL a96eda1) and mutants-c2 (RTL 0e12984)
     - 25 of 30
     - 19 of 20
   * - signoff-6 (RTL 0e12984)
     - 25 of 30
     - 19 of 20

Release 1.1's RTL changes redraw the mutants, since the draw follows each
expression's text, and the locked bench counts alone. Both changes drew the
same six survivors as release 1.0 (18, 20, 29, 30, 32 and 99 in the new
numbering). Our sequential proof (``make mutant-proofs`` on mutants-c2's
draw, 900 s each, 3 at a time, 31 minutes) left all six undecided, and
``make mutant-proofs-bad`` found mutant 6 (``u_line0.s_valid`` stuck at 0,
caught by the bench) to differ at step 1, as it must.

Over all modules the survivors of 139c6ff are drawn again. In control logic
the re-init rule brought in mutant 99. Six checks were added for survivors,
and each catches one.

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - mutant
     - change
     - caught by
   * - 8
     - ``pimc_scalar_shift.sv:26``, zero test of the multiplier normaliser with ``in_re[47]`` stuck at 0
     - ``exact_basis`` in the ``overrun`` run: the forward energy of the first stage update after the enable is exactly 2^47 in the normaliser, which the mutant takes for zero. Samples 5 and 6 differ.
   * - 11
     - ``pimc_ring_cdc.sv:68``, acknowledge set when the request has already fallen in ``CORE_ACCESS``
     - the test-mode ring reset sweep of the ``ring`` run: the acknowledge stays high and every later access gets no response
   * - 14
     - ``pimc_reset_sync.sv:15``, ``chain[1]`` of the ring reset synchroniser stuck at 0
     - the release check of the ``resets`` run: frames taken at the second and third edge after the release are forwarded
   * - 28
     - ``pimc_lane.sv:467``, lane 0 overflow on a negative scale shift stuck at 0
     - ``negative_shift`` in the ``overrun`` run: ``CAUSE`` and ``EVENT_CAUSE`` read 0x000D in place of 0x001D after sample 24
   * - 110 (control)
     - ``pimc_ring_cdc.sv:55``, the access issued again in every cycle while the synchronised request is high
     - the inject sweep of the ``ring`` run: where the repeats of one inject write straddle the verdict of a sample, two samples fail and the second restarts cold (13 of 66 trials)
   * - 91 (control)
     - ``pimc_sample_ctrl.sv:314``, alignment-line read request stuck at 1
     - the late word of the ``stopped`` run: ``UNDERRUNS`` reads 0 in place of 1 and ``CAUSE`` bit 7 stays clear (see Fourth attempt)

Survivors
~~~~~~~~~

We have made four attempts at the survivors of this bench. In each we
followed the change through the RTL and the model, looking for an input
sequence, a register setting, a saturating case or a reset after which some
port differs in some cycle. Mutants 28 and 110 gave way in the third attempt
and 91 in the fourth. For the six below we found no such behaviour.

.. list-table::
   :header-rows: 1
   :widths: 8 36 56

   * - mutant
     - change
     - why no port shows it
   * - 17
     - ``pimc_sram_rf.sv:36``, BIST range check of lane 0's checkpoint memory with ``bist_addr[7]`` inverted
     - The March then acts on addresses 128 to 191 in place of 0 to 63. These alias onto the same 64 words in the same order, so the same faults are found and the memory ends with the same words. A BIST cut by a core reset leaves other words, but the checkpoint memory is read only by a restore, and a restore needs a commit, which writes all 32 words of its bank.
   * - 19
     - ``pimc_scalar_norm2.sv:39``, zero flag of the adder normaliser never set
     - A sum of exactly zero then leaves the adder with a zero mantissa and the aligned exponent less 24. The multiplier, the adder bypass, the reciprocal, the broadcast normaliser and the sign checks all test the mantissa, so only the energy overflow check (exponent above 8) reads that exponent, and only for an energy that is zero with operands of 2^56 or more. An energy is the forgotten energy plus gamma times a power, and neither is negative at the start of a sample, because a failing sample is never kept. A zero energy therefore has zero operands, and its exponent falls by 24 with every add.
   * - 30
     - ``pimc_lane.sv:466``, bit 1 of lane 0's saturated imaginary part on a negative shift stuck at 1 (-2^31 becomes -2^31 + 2)
     - The value arises only where lane 0 overflows on a negative shift, which sets flag 4, so the sample fails and its state is dropped by the rollback or the cold restart. Within that sample lane 0's words reach neither a check nor the gather, because the last gain element lies in lane 2, and the next sample leaves with a zero estimate.
   * - 31
     - reciprocal, the reset of stage 7 of the bad-input flag pipeline written to stage 3
     - Stage 7 keeps its start value through the reset but leaves the pipeline two cycles after the release. The valid pipeline is reset, so the stale flag is never taken, and no reciprocal can be issued that early because the filter needs an enable over the ring.
   * - 33
     - ``pimc_lane.sv:292``, lane 0 operand register ``b2_re`` loaded during reset
     - The register is loaded in every cycle, and in reset its input is 0 from the second cycle on. Its first product after a reset meets an ``a2`` operand that the reset has cleared, so it is 0 as without the mutant.
   * - 99 (control)
     - ``pimc_rescue.sv:229``, ``state[2]`` set in the branch that schedules the re-init after a restore
     - That branch is taken only in the restore slot of a drift rollback, where the state is already restoring (4), so bit 2 is set anyway.

What we tried in the third attempt:

- Mutant 19 was built into a copy of the engine model, where a zero sum
  keeps its aligned exponent less 24, and all fourteen cases were played
  through it, with two more at ``INIT_ENERGY`` = 0 where the energies are
  exactly zero. Outputs, flags and register reads stayed the same, and no
  zero sum carried an exponent above -24. A random search of 4,500 short
  runs over sparse basis patterns, ``INIT_ENERGY``, ``GAMMA_MIN`` and
  ``LAMBDA`` found no flag that differs.
- For 28 and 30 a copy of the engine model without lane 0's flag was
  searched in the same way and showed nothing, because a large forward
  conversion factor also saturates its own fixed-point copy in lane 0. The
  likelihood variable is the other way to a broadcast scalar of 2^17 or
  more, which the ``negative_shift`` case sets up by hand. It catches 28, and
  in it 30 changes only words that the rollback drops.
- For 91 and 110 ring writes were swept across the phases of an update. The
  sweep catches 110 and found the lost inject described below, but it
  does not catch 91.
- 17, 31, 33 and 99 were worked through the RTL, as in the table.

Fourth attempt
~~~~~~~~~~~~~~

In the sign-off a mutant that survives the bench goes to two proofs. One
asks whether it changes only what the set-aside rule covers, the other
whether it changes any output. We read both logs of every survivor of
signoff-4. No proof showed a change at an output. The output proof ended
without a verdict every time: it runs under a CPU limit of 20 s, and its log
is empty, with no result line. The set-aside proof found a change outside the
rule at frame 12 for mutant 17 and reached its own limit of 30 s for the
other six.

We then set ``patience`` = 20 in place of 3 in a working copy of commit
1104c64 and ran ``signoff run signoff/pimc.toml --only mutants -j 4`` once.
It took 8 min 44 s of wall time and 1,936 s of CPU. Both proofs kept their
limits of 20 s and 30 s, so ``patience`` does not reach them, and every
verdict was the same as in signoff-4. The setting was not committed.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - mutant
     - output proof, signoff-4 and ``patience`` = 20
     - result of the fourth attempt
   * - 17
     - no verdict within 20 s
     - survives. The set-aside proof shows that the BIST accesses of the memory move in time, which no port shows.
   * - 19
     - no verdict within 20 s
     - survives, as in the table above
   * - 30
     - no verdict within 20 s
     - survives, as in the table above
   * - 31
     - no verdict within 20 s
     - survives. The result is taken only with its valid bit, so the stale flag is never used.
   * - 33
     - no verdict within 20 s
     - survives. A core reset of a single cycle, which only test mode can give, also clears ``a2`` in that cycle, so the next product is still 0.
   * - 91 (control)
     - no verdict within 20 s
     - caught by the late word, below
   * - 99 (control)
     - no verdict within 20 s
     - survives, as in the table above

The third attempt judged 91 against an uplink transfer alone. Each alignment
line has its own memory port, and a line whose read is over holds its result
until both lines have reported. With the mutant a line reads again in every
cycle without a write until that point. If carrier 1 is writing a burst when
the read is due, carrier 1 is read late, and carrier 0's result then follows
writes made after its own read. The interface (sections Downlink streams and
Pairing) reads each carrier's word 8 cycles after the uplink transfer, behind
the writes of that carrier only, so a word transferred after that read is an
underrun.

The ``stopped`` run now ends with this step. From a reset, with both delays
at 2 and a lead of 4, carrier 0 skips its word in the update of sample 5. In
the update of sample 6 carrier 1 sends 8 words back to back from the 6th edge
after the uplink transfer, and carrier 0 sends the missing word at the 12th
edge and its next word at the 13th. Twelve samples are played with the output
compare off, and ``UNDERRUNS`` must then read 1 with ``CAUSE`` bit 7 set.

We chose the edges with a sweep run once outside the bench, with the late
word at edges 8 to 16 and the burst starting at edges 2 to 9. The RTL still
counts a word transferred at the 9th edge and reports an underrun from the
10th edge on. With the burst at the 6th edge the mutant misses the underrun
for a late word at edges 10 to 13. The 12th edge is therefore 3 edges clear
of the RTL's own limit and 4 clear of the interface's read.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - ``stopped`` run (``+test=stopped +replay +seed=7``)
     - last lines
   * - RTL in Verilator (sign-off bench check on 74ada48) and in the simulator
     - ``late word of carrier 0: UNDERRUNS 0001, CAUSE 0080``, ``BENCH PASS``
   * - mutant 91, ``mutants/runs/91.log.cmd`` of the run on 74ada48
     - ``late word of carrier 0: UNDERRUNS 0000, CAUSE 0000``, ``ERROR 127948.7 ns: late word of carrier 0: expected exactly one underrun and CAUSE bit 7``, ``BENCH FAIL (1 errors)``

The step adds 12 samples, and the run took 0.52 s in Verilator in that
sign-off run. Its ``signoff run --only design,bench,mutants`` took 506 s and
caught 25 of 30 over all modules and 19 of 20 in control logic.

The bar for all modules is still missed by one mutant (25 of 30, 83% against
85%), and ``signoff run --only mutants`` fails on it. Control logic passes
with 19 of 20.

Own output proof
~~~~~~~~~~~~~~~~

Because the sign-off output proof cannot give a verdict within its fixed
limit, we wrote our own. ``scripts/prove_mutant.py`` (``make -f
tests/mutant_proofs.mk mutant-proofs``) takes the mutated design that a
sign-off mutants run writes, builds one copy with no mutant and one with the
mutant on, and joins them in a sequential miter with Yosys. Every input,
clock and reset is free and shared by both copies. Each clock edge is an
event of the model (Yosys ``clk2fflogic``), so the clocks may run in any
order and the clock gates are kept as latches. The macros are cut out: their
outputs become shared inputs and their inputs are compared as outputs, so a
change at a macro pin counts as a difference. Every register starts at zero.
ABC then runs signal correspondence and ``dprove`` (BMC, induction,
interpolation and PDR). A mutant ends as equivalent, as differs with the
step of the first difference, or as undecided when its budget of 900 s of
wall time runs out. Only equivalent passes.

We ran the script at commit d74205c on 2026-12-24, on the mutated design of
the ``patience`` = 20 run, with four mutants at a time. The miter has 572
inputs, 59,471 registers and 775,000 AND nodes, and signal correspondence
removes only about 3,100 registers, so the two copies are hardly merged and
induction has little to work on. No survivor was decided. BMC found no
difference in the first 15 to 18 steps (a step is one clock event, not a
clock cycle) before its conflict or frame limit. The wall time includes
about two minutes of miter building.

.. list-table::
   :header-rows: 1
   :widths: 12 18 16 54

   * - mutant
     - verdict
     - wall time
     - note
   * - 17
     - undecided
     - 929 s
     - no difference in 15 steps of BMC
   * - 19
     - undecided
     - 929 s
     - no difference in 17 steps of BMC
   * - 30
     - undecided
     - 930 s
     - no difference in 17 steps of BMC
   * - 31
     - undecided
     - 930 s
     - no difference in 17 steps of BMC
   * - 33
     - undecided
     - 929 s
     - no difference in 17 steps of BMC
   * - 99 (control)
     - undecided
     - 929 s
     - no difference in 18 steps of BMC

Mutant 5, which the bench catches, is the check's bad input. ``make -f
tests/mutant_proofs.mk mutant-proofs-bad`` ran it through the same proof,
which reported a difference at step 1 and failed as it must (336 s at
d74205c, and 318 s again at 4f07bea, which changed only how the log is read).
The proof of every survivor is therefore still open, and an undecided
mutant counts as a survivor here as it does in the sign-off.

Lost inject
^^^^^^^^^^^

The inject sweep also showed a breach of the interface. When the inject
request from the register file arrived in the cycle in which a sample's
verdict was taken, that sample passed, and the taken pulse of the next cycle
cleared the pending inject that the request had just set, so no sample
failed. The ring run lost 1 of its 66 trials this way, and a sweep in
single-cycle steps, run once outside the bench, lost 5 of 131.

Commit 1f139a3 fixed the monitor. A request in the verdict cycle now stays
pending, and the taken pulse clears the bit only when no request came in
that cycle. The interface (section Requests that meet) has such an inject
fail the next checked sample, so it is never lost. Since commit 2a6b4a4 the
sweep reports a trial in which no sample fails as an error, as it already
did for a write that fails two samples.

We checked that the sweep catches the old behaviour. The bench was built in
Verilator from the design's file list with ``rtl/pimc_monitor.sv`` taken from
the parent of 1f139a3, and the ring run (``+test=ring +seed=9``) was played
against it and against the current RTL. The simulator gave the same lines.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - monitor
     - ring run
   * - parent of 1f139a3
     - ``ERROR 136638.7 ns: inject 54 cycles after a transfer was lost, no sample failed``, ``inject sweep: 65 of 66 trials failed one sample``, ``BENCH FAIL (1 errors)``
   * - 1f139a3 (current)
     - ``inject sweep: 66 of 66 trials failed one sample``, ``BENCH PASS``

Clock gates in reset
--------------------

No bench run sees a clock gate that stays closed in reset. All twelve runs
pass with the ``| rst`` terms taken out of the scalar, checkpoint and lane
gate enables, because the registers behind those gates never reach a port
before the case has written them. The four-state reset check covers the
clock-gate half of DR-6 instead (``make -f tools/checks.mk xcheck-rtl`` on
the RTL, ``xcheck`` on a netlist).

Its bench binds a watcher into every clock-gate cell of the kit. The RTL
instantiates the cell inside ``pimc_clock_gate``, so the same check runs on
the RTL and on any netlist. Every gate of the block is clocked from
``clk_core`` (the ring node is not gated). The window opens at the third
``clk_core`` edge after ``rst_core_n`` falls, which allows one edge for the
phase of the assertion and one for the gate latch (*Specification of the
PIM canceller*, section Resets), and closes when the pin rises. At each core
edge in the window every gated clock must be high 0.25 ns later. The watcher
follows ``clk_core`` and not the gate's own clock pin, so a gate behind a
closed gate fails too and is reported as without a clock. The check names
the gate that is closed::

    CHECK xcheck: FAIL clock gate u_engine.u_ckpt_gate.u_icg closed in reset (1 of 21 gates closed, 0 more without a clock)

On a netlist the make rule counts the gate cells, and the check also fails
when the bench watched another number of gates (a run on the RTL told to
expect 22 printed ``21 clock gates watched, 22 in the netlist`` and
failed). Before commit 6b7e9e4 the
bench judged the nine outputs alone, and ``xcheck-rtl`` passed on the RTL
without the reset terms.

We ran the check at commit ec916e9. Each run watched 21 gates at 35 core
edges.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - input
     - result
   * - RTL (``xcheck-rtl``)
     - pass, 21 gates open
   * - signoff-5, the release 1.0 layout: synthesised netlist, final netlist written by the router, netlist from the final DEF
     - pass, 21 gates open, in each
   * - RTL with ``ckpt_gate_without_reset`` applied
     - fails at ``u_engine.u_ckpt_gate.u_icg``, enable 0
   * - final netlist of signoff-5 with the enable of lane 1's gate tied low (``make -f tools/checks.mk xcheck-gate-bad``)
     - fails at ``u_engine.g_lane_gate[1].u_gate.u_icg``, and the four memory gates of lane 1 are without a clock

Each of the eight gate instantiations in the RTL was also run once with its
reset term taken out, in copies outside the repository. Every run failed
and named a gate of that module.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - enable without ``rst``
     - gates closed
     - first gate named
   * - ``pimc_basis`` ``u_gate``
     - 1
     - ``u_basis.u_gate``
   * - ``pimc_engine`` ``u_scalar_gate``
     - 1
     - ``u_engine.u_scalar_gate``
   * - ``pimc_engine`` ``u_ckpt_gate``
     - 1
     - ``u_engine.u_ckpt_gate``
   * - ``pimc_engine`` lane ``u_gate``
     - 3, and 12 without a clock
     - ``u_engine.g_lane_gate[0].u_gate``
   * - ``pimc_mbist`` ``u_clock_gate``
     - 1
     - ``u_mbist.u_clock_gate``
   * - ``pimc_sram_rf`` ``u_rgate``
     - 6
     - ``u_engine.g_lane[0].u_lane.u_live.u_rgate``
   * - ``pimc_sram_rf`` ``u_wgate``
     - 6
     - ``u_engine.g_lane[0].u_lane.u_live.u_wgate``
   * - ``pimc_sram_sp`` ``u_gate``
     - 2
     - ``u_line0.u_sram.u_gate``

Not covered
-----------

- The bench cannot tell whether a ring access that a reset cut was performed
  twice, because repeating a plain write changes nothing at the ports. Only
  "once or not at all, never in part" is checked, through the old or new
  value of a 16-bit register.
- The ``IRQ`` clear is swept in steps of 11 cycles across the event, and the
  exact cycle of the event cannot be seen at the ports. Inside the window
  where the two may meet either result is accepted. Outside it, a lost event
  or a clear without effect is an error.
- DR-2 asks for bench runs at ``LANES`` 3 and 5. The bench may not override
  parameters, and the model writes its cases for one ``LANES`` value, so
  ``LANES`` = 5 has not been run. ``LANES`` = 4 and 3 were each run with the
  cases of that value.
- ``test_mode`` is set in one step of the ``ring`` run only, with ``scan_en``
  at 0, and the scan ports are not driven. Scan shift is covered by its own
  simulation of the chains.
- ``SAMPLES_HI`` and the saturation of the counters need 65,536 samples, far
  more than a run can afford.
- The basis and the weights saturate in ``overrun`` and ``delay_limits``,
  but no case reaches the rounding limits of the scalar normalisers. A lane
  overflow on a negative shift is reached only in ``negative_shift``, in the
  backward update of lane 0.
- The four-state check holds every clock gate open through the core reset,
  but it does not look at the flops behind a gate. A flop behind an open
  gate that lacks its reset branch is left to the bench runs and to the
  outputs of that check.

Known weaknesses
----------------

These are not misses of a check, but a reader of the figures should know
them. The items of release 1.2's layout keep their figures from
signoff-10 and signoff-11; release 1.4 answers several of them (*Design
review*, section Open for the next base-layer release).

In release 1.7 (signoff-15):

- Setup at the memory inputs is now timed with the 33 ps of every other
  register and gets none of the 10 ps more that hold gets there for the
  memories' typical-only views. The worst memory input has +269.3 ps of
  setup at SS at 983.04 MHz, so such a margin would change no result on
  this layout, but none is set.
- Releases 1.1 to 1.6 timed setup at the memory inputs with no
  uncertainty. Only release 1.6's layout was timed again; whether an
  earlier release's worst setup ended at a memory input was not checked.
- ``make check-uncertainty`` reads the constraints' text, not what a timer
  makes of them (section Constraint checks).
- Everything listed for release 1.6 below holds for release 1.7, whose
  RTL and layout are the same.

In release 1.6 (signoff-14):

- The engine's hold of ``LAMBDA``, ``INIT_ENERGY`` and ``GAMMA_MIN`` for a
  whole command is checked by the engine unit bench alone (in CI at
  LANES 3 and 5). The locked
  top-level bench writes no configuration register while a command runs,
  so the two cases at the ports that showed the fault (a ``LAMBDA`` write
  in mid-update, an ``INIT_ENERGY`` write in the first cycles of a cold
  start or re-init) are not among the sign-off bench's runs.
- The ``GAMMA_MIN`` part of the change is seen only in the engine's flag 0
  with a floor of 0xFFFF, which fails nearly every stage; at the ports the
  stages' flags are ORed and no run shows it.
- ``VERSION`` stays 0x0002, as the locked bench expects, so software cannot
  tell release 1.6 from release 1.5 by it.
- The layout is new, and the known weaknesses of release 1.5's layout
  below hold for it with release 1.6's figures: setup at SS +28.3 ps at
  983.04 MHz and +96.3 ps at 921.6 MHz, hold +8.2 ps at FF, 668
  hold cells, power at 983.04 MHz 43.82 mW, under the aim of 44.0 mW with no
  power recovery tried, and no flat timing at the chip level.

In release 1.5's layout (signoff-13):

- The layout is closed for 983.04 MHz, so at 921.6 MHz it carries about
  68 ps of setup slack more than it needs, with the SLVT share at 14.7%
  (8.5% in release 1.4) and the grade's faster cells in its power at
  either clock.
- The ECO stage's setup margin of 25 ps rests on the gap between the stage
  and sign-off seen on seven layouts, always with the stage under sign-off
  (5.2 to 9.7 ps, 7.6 ps on release 1.5's own); a layout on which the
  stage read over sign-off would get less than the aim.
- The deficit table splits only the worst path of each kind into clock,
  cell and wire delay; the other failing paths are counted, not split.
- Hold cells rose from 612 to 689, 58 of them at the memory inputs (5 in
  release 1.4) and 61 on the restore and checkpoint data paths against
  release 1.4's aim of 60; the cause at the memory inputs was not traced.
- The power at 983.04 MHz is 44.04 mW against the aim of 44.0 mW, and no
  power recovery was tried.
- Release 1.4's layout was timed at 983.04 MHz (t15-0), but its power and
  drop at that clock were not run.
- The hold goal of +6 ps is met on sign-off's extraction of the block
  alone; flat timing at the chip level was not run at either grade.
- The grade's configuration runs the same mutant draw and faults as the
  main one, at its own clock; no test was added for it, since the bench is
  locked.

In release 1.4's layout (signoff-12):

- The scan links take 103 hold cells against the aim of 106, so little is
  left for a layout that comes out less kindly. Links between the leaves of
  two clock gates cross both uncommon paths and their 5% derate, and the
  chain order cannot avoid all of them.
- The scalar unit's restore skew at FF still spans -8.8 to +17.1 ps: its
  live flops sit behind two gates and its copies behind one, balanced by
  a delay cell chosen per group. The hold cells on these paths meet their
  aim (55 against 60).
- The setup aim was met with the route stage's and the ECO stage's repair
  held to the failing paths; on release 1.4's first trials the routed
  setup at SS came out up to 20 ps apart between layouts that differed in
  the scan order alone (*Release 1.4 layout runs*).
- The hold goal of +6 ps is met on sign-off's extraction of the block
  alone (+9.1 ps at FF); flat timing at the chip level was not run.
- The share of the folded-in netlist in the power figure (0 to +0.17 mW)
  is an estimate from the placed netlists with release 1.2's activity,
  because synthesis mapped the logic anew across the block.
- The phase-flip bad input of the ECO stand-in is rejected by the proof
  running out of time, not by a difference found (section Checks of an
  ECO layout from release 1.4).
- DRC was drawn on 141 of the die's 300 windows over three draws.

In the sources:

- The comment on ``irq_core`` in ``rtl/pimc_ring_node.sv`` still calls
  the input ``IRQ[0]``, while from release 1.3 on it carries the line
  register (``IRQ[0]`` and not ``irq_mask``). Release 1.6's RTL change is
  held to the engine, so the comment stays.
- The directed checks of the mask run inside the ring run, since sign-off
  takes twelve runs at most. They are not a run of their own.
- The directed bench measures the line's delay from a core edge that it
  infers from the ring's timing, one edge early, and at one phase of the
  ring writes only (section Interrupt mask bench).
- The routed netlist's proof rests on a script that matches the gate
  copies to their originals by their names and by tracing through cells
  it takes for buffers by their names (section Routed netlist with gate
  copies).
- The block is about 1.8 times its first estimate of 50,000 cells and has
  eight macros (*Specification of the PIM canceller*, section Size).
- Figures that rest on the memories' typical-only views are estimates.
- Sign-off's DRC checks a sample of the die's windows, 60 of 300 a draw.

In release 1.2's layout, which release 1.3 keeps:

- Setup at SS is +35.1 ps, 10.3 ps under signoff-7's on the same RTL,
  after the grid change, and the loss was not traced (R-16).
- Hold at FF is +4.3 ps at sign-off. The ECO stage pads hold to 6 ps on
  its own extraction, which reads a few ps better than sign-off's (R-17).
- The restore and checkpoint paths take 215 hold cells against an aim of
  19, because a group's flops spread over its part of the fence and the
  copies' subtrees and the registers' own reach different leaves (skew at
  FF from -27.0 to +8.9 ps in the scalar unit). The scan links between
  groups take 212 for the same reason (R-15).
- The spare flops have no scan, so a new register needs a scan
  multiplexer of spare gates (R-18).
- The floorplan check fails its fence lines on the final layout (49
  memory tie cells and 12 scalar gate copies that later stages add).
- Static drop rose with the seven-row V7 arrays from 1.45% to 1.59% on
  VDD and from 0.82% to 1.03% on VSS, within the 2.4% limit.
- The fences cost wire. The placed half perimeter is 10.6% over release
  1.1's and the gather nets from the lanes are four times as long,
  because the scalar unit is one piece collecting from all three lanes.
- SLVT is 13.7% against release 1.1's 6.0%, since repair no longer
  rewrites logic.
- Utilisation is 61.5% against the project's bar of 62%.

In release 1.3's ECO:

- The spare mapping was found by hand from the netlist's existing nets.
  The equivalence checks prove it.
- The mask's QN drives five loads over 86 um. Its slew at the read-back
  gate, 259 ps at SS, is the block's worst against the limit of 320 ps.
- The ECO's layout passes the floorplan check when it fails only the
  fence lines that release 1.2's final layout fails.
- The ECO's DRC coverage rests on sixteen further draws made on the
  layout of the working build, whose final DEF is byte-equal to the
  deciding run's. Release 1.2's layout outside the ECO's windows was
  checked only in release 1.2's draws.

Planted faults
--------------

Each serious review finding that a bench run covers has a deliberate bug in
``tests/faults/`` that re-creates the fault in the RTL, and sign-off's
``faults`` check plants each one in a copy of the project and requires the
named run to fail (*Design review*, fault column). The twelve faults are
all caught, in 2 min 42 s at ``-j 4`` (``signoff run --only faults`` on
commit 25f4bce). A harmless patch that swaps the two terms of
``ul_in_tready`` was tried once and made the check fail, as it must.

The thirteenth, ``ckpt_gate_without_reset``, takes the reset term out of
the checkpoint gate's enable. Its entry runs ``make -f tools/checks.mk
xcheck-rtl`` in the patched copy, which must fail and print the line of
section Clock gates in reset. ``signoff run --only faults -j 4`` on commit
ec916e9 passed all 13 entries in 175 s. The clean copy passed the check, and
for this entry it reported ``the command exited with 2 and printed 'CHECK
xcheck: FAIL clock gate u_engine.u_ckpt_gate.u_icg closed in reset'``.

Interrupt mask bench
--------------------

The directed checks of the interrupt mask are part of the locked bench
from release 1.4 on. Release 1.3 ran them in a copy of the bench that its
patch made beside the patched RTL, and release 1.4 takes that copy into
``tb/`` as it stood, except that it reads its cases from ``tests/cases``
(DR-34 of *Design review*). It runs the same twelve lines. Sign-off takes
twelve runs at most, so the directed checks run at the end of the ring
run (``+test=ring +seed=9``) and can also be run alone as
``+test=irq_mask``. Each check compares the ports with the
specification's outcome:

- an event while masked sets ``IRQ[0]`` and keeps the line low;
- writes in release 1.2's style while masked (disable, enable, restart,
  BIST start) keep the mask and the line low (DR-29);
- clearing the mask with ``IRQ[0]`` pending raises the line, and setting it
  while the line is high drops it, each timed in ``clk_core`` and
  ``clk_ring`` cycles from the write's core edge against the bound of
  1 ``clk_core`` plus 3 ``clk_ring`` cycles;
- a write with bits 5 and 6 both at 1 clears the mask;
- a mask write swept in single ``clk_core`` steps across the cycle in
  which the hardware sets ``IRQ[0]`` leaves ``IRQ[0]`` set and the line at
  the mask's final value;
- the read-back of ``CTRL`` (bit 5 the mask, bit 6 zero) and ``VERSION``;
- a core reset alone and a ring reset alone with the mask set, each in
  mid-traffic, and an access in the first cycle after each reset.

The bench expects ``VERSION`` 0x0002 in two locked runs. The ring run
reads it seven times (as a reset value, after a write, beside the
configuration writes and in the collision response), and the ring case's
two reads come from the model, regenerated with the new value. The reset run reads it in the
register sweep after a core reset. With release 1.2's bench on the patched
RTL exactly these two runs fail, on those reads. The ring case writes
``CTRL`` with 0xFFE2, both bits set, and still reads 0x0002 back, since
clear wins.

Every timed case measured 1 ``clk_core`` plus 2 ``clk_ring`` cycles. The
bench cannot see at the ports in which core edge a write is performed, so
it takes the fourth ``clk_core`` edge after the ``clk_ring`` edge that
follows the request's last byte, one edge earlier than the RTL performs it,
which makes the check one ``clk_core`` cycle stricter than the
specification. Ring writes land about 1 ns after a ``clk_ring`` edge in
every run, so the bound is checked at that phase only: a line slowed by 20
``clk_core`` cycles was caught and one slowed by 12 passed. Changes of
``IRQ[0]`` caused by an event have no visible edge and are checked by level
alone. The sweep across the event cycle is aimed at this RTL's latencies
and fails loudly if they move. The directed part adds about 51,000
``clk_core`` cycles and 0.3 s to the ring run.

The fault ``irq_mask_plain_bit`` turns the mask into a plain read-write
bit. In release 1.3 it patched the copy, and the ring run failed on it
with 19 errors and passed without it. From release 1.4 on it patches the
register file in ``tests/faults``, beside release 1.2's thirteen, so the
sign-off configuration has fourteen. On b274d7f sign-off's faults check
caught all fourteen, this one by the ring run with 19 errors (run
d14-signoff-faults). Other injected changes (set winning
over clear, a mask without effect on the line, a mask that the core reset
keeps, ``VERSION`` 0x0001, bit 6 reading the mask) were each caught in a
trial run on release 1.3's copy and are not kept.

Exact changes of release 1.1
----------------------------

Release 1.1 forms the complex products of the lanes and of the scalar unit
from three real products in place of four, with pre-added operands
(``a_re + a_im``, ``a_im - a_re``, ``b_re + b_im``) registered one bit wider.
Behaviour must not change in any bit. ``make equiv-parts`` tries to prove
this for each multiplier against release 1.0 (commit f1f3a61). The proof is
open, so ``make equiv-parts-sim`` simulates both releases' parts side by
side as supporting evidence. It is not a proof.

.. list-table::
   :header-rows: 1
   :widths: 12 30 28 15 15

   * - part
     - inputs
     - outputs
     - release 1.0
     - release 1.1
   * - lane
     - ``operand_a``, ``operand_b_re``, ``operand_b_im``, ``clk``, ``rst``
     - ``product_re``, ``product_im``
     - 4 ``$mul``, 8 registers
     - 3 ``$mul``, 9 registers
   * - scalar
     - ``mul_x``, ``mul_y``, ``mul_mode``, ``clk``, ``rst``
     - ``mprod_re``, ``mprod_im``, ``mp_re``, ``mp_im``
     - 8 ``$mul``, 18 registers
     - 6 ``$mul``, 18 registers

Extraction
^^^^^^^^^^

- The release file is written from the repository history into the build
  folder at run time, with its module renamed, and the working-tree file is
  read beside it. Both are elaborated by Yosys ``read_slang`` at
  ``LANES`` = 3 (``INDEX`` = 0 for the lane). The SRAM wrapper of the lane
  and the normalisers and reciprocal of the scalar unit are black boxes,
  because they lie outside the part. The clock gates of the current RTL
  are read but lie outside the part.
- After ``proc``, ``flatten`` and ``memory``, the part is the intersection of
  the forward cone of its inputs and the backward cone of its outputs, the
  backward cone stopped at the input wires, and ``submod`` moves it into a
  module of its own (``tests/equiv/lane.ys``, ``tests/equiv/scalar.ys``).
  The script stops unless each part has exactly the ports and the ``$mul``
  and register counts of the table.
- For the proof, ``tests/equiv/miter.ys`` joins the two parts with
  ``miter -equiv``, every register starts at 0 (the value its reset gives
  it in both releases), and SBY proves the miter in ``mode prove`` at depth
  4 with ``smtbmc z3``. For the simulation, ``tests/equiv/write_parts.ys``
  writes the two extracted parts as Verilog, and Verilator builds them with
  a wrapper that compares every output on every cycle.

Planted changes
^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - name
     - change to the working-tree RTL
     - expected
   * - ``lane-swap``
     - ``re_term3`` takes ``b2_re`` in place of ``b2_im``
     - rejected
   * - ``lane-narrow``
     - ``b2_sum`` one bit short, so the pre-add wraps
     - rejected
   * - ``scalar-narrow``
     - ``ma_diff`` one bit short, which wraps only for ``a_im`` = 2^24 (the
       conjugate of the most negative value) and ``a_re`` = -2^24
     - rejected
   * - ``scalar-split``
     - the low half of ``ma_re`` in ``common_low`` read as signed
     - rejected
   * - ``scalar-sum26``
     - ``ma_sum`` one bit short
     - no difference

``ma_sum`` needs only 26 bits, because both addends are 25-bit values (the
conjugated one reaches +2^24 at most), so ``scalar-sum26`` is no fault. An
earlier version of the check planted it as its scalar fault, which no check
could reject. ``ma_diff`` does need 27 bits, and ``scalar-narrow`` now
narrows it.

Status of the proof
^^^^^^^^^^^^^^^^^^^

The proof is open. z3 does not rewrite the sign extension of a registered
pre-add into the sum of the extended operands, and without that the product
identity is a bit-level problem. A stand-alone query of the lane identity
closed in 0.03 s only when the pre-adds were written at the product width
and simplified to a sum of monomials. Two further ways were looked at:

- A two-step proof, a bit-level step for each pre-add register and a
  word-level step with the pre-adds widened to the product width, was not
  built. It would not be enough alone, because release 1.0 also registers
  its products at their own width (50 bits in the lane, 39 and 40 bits in
  the scalar unit) and sign-extends them to the output width, which needs a
  range fact on each product. The scalar unit also splits ``mb_re`` and
  ``mb_im`` in release 1.0 but ``ma_re``, ``mb_im`` and ``mb_re`` in
  release 1.1, which needs a further step that joins the halves.
- The equivalence checker was given the release 1.0 lane part as reference
  and the synthesised release 1.1 lane part as netlist, in mode reset with
  ``rst`` held for two cycles and a budget of 600 s
  (``make -f tools/checks.mk equiv-part-checker EQUIV_PART=lane`` at 4
  threads, commit 057632a, *Tools*, section Files). It ended without an
  answer (exit 2) after 562 s, with no relation found between the two sets
  of registers, so the target fails. The scalar part was not tried.

Every run below was timed and had a time limit. Times include Yosys and the
Verilator build.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - run
     - commit
     - result
   * - ``make equiv-parts EQUIV_TIMEOUT=120``
     - 708dce5
     - lane TIMEOUT after 120 s (123.3 s), scalar TIMEOUT (126.6 s), both
       FAIL, make exits 2, 250 s in all
   * - ``make equiv-parts-bad EQUIV_TIMEOUT=120``
     - e4d87b8
     - ``lane-swap`` stopped by the part checks, ``lane-narrow`` FAIL with a
       counterexample (1.9 s), ``scalar-split`` FAIL with a counterexample
       (5.0 s), ``scalar-narrow`` TIMEOUT (126.3 s) and not rejected, so the
       target fails (exit 2, 135 s)

Simulation
^^^^^^^^^^

``make equiv-parts-sim`` drives both extracted parts of each unit with the
same operands on every cycle and counts the cycles on which any output
differs (``tests/equiv/parts_tb.cpp``). Only a count of 0 passes. Each run
applies:

- every combination of five values per operand (most negative, most
  positive, 0, +1 and -1): 625 vectors for the lane (``a_re``, ``a_im``,
  ``b_re``, ``b_im``), and 10,000 for the scalar unit, where the four
  25-bit operand halves of ``mul_x`` and ``mul_y`` are taken with each of
  the 16 values of ``mul_mode`` and random exponent bits;
- then ``EQUIV_VECTORS`` random vectors (10 million by default, seed
  ``EQUIV_SEED`` = 1), with ``rst`` asserted on one cycle in 4,096 on
  average, so that both parts are also compared through their resets.

The operands are uniform, so random vectors rarely reach the carries of
the extreme values, and the extreme set covers those. No vector was aimed
at the bit-13 split of the scalar unit other than by its extreme and random
values.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - run
     - commit
     - result
   * - ``make equiv-parts-sim``
     - 708dce5
     - lane PASS, 10,000,625 vectors, 0 differences (8.9 s); scalar PASS,
       10,010,000 vectors, 0 differences (12.2 s); 21.5 s in all
   * - ``make equiv-parts-sim-bad``
     - e4d87b8
     - ``lane-swap`` stopped by the part checks; ``lane-narrow`` 2,499,734
       differences; ``scalar-narrow`` 160; ``scalar-split`` 7,504,801;
       ``scalar-sum26`` 0, as it must; target PASS, 41.5 s

The 160 differences of ``scalar-narrow`` all fall in the extreme set. The
same run with 100,000 random vectors gave the same 160, so the random
vectors found none of them. A first run of ``make equiv-parts-sim-bad``
stopped after its first planted change, because the make shell runs with
``-e`` and ``pipefail``, and e4d87b8 fixed the targets.

The parts do not depend on ``LANES`` or ``INDEX``, but only ``LANES`` = 3
and ``INDEX`` = 0 were run. A run that crashes, cannot parse or runs out of
time prints FAIL.

Clock gates of the held registers
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The second change of release 1.1 gives each scalar register and each lane
gain word a clock gate enabled by the conditions under which it loaded
before, and drops its hold multiplexer. The whole block keeps its ports and
latency, so we asked the equivalence checker to prove the synthesis of the
RTL at 0e12984 equal to the RTL at a96eda1, which differs from it by this
change alone (``make -f tools/checks.mk equiv`` with ``EQUIV_RTL_COMMIT``).
The register names differ between the two, so a second run took the
netlist with its register instances renamed to a96eda1's names
(``g_reg[k].stored[b]`` to ``regs[k][b]``, ``g_gain_bank[b].g_gain_word[s].word[i]``
to ``gain[b][64 s + i]``), a renaming that changes no logic.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - run
     - result
   * - names as synthesised, mode replace
     - no answer (exit 2) after about 14 minutes, 7,936 registers without a partner
   * - the same, mode reset (both resets low for 8 cycles) and mode settled
     - no answer (exit 2), no relation found between the registers
   * - renamed netlist, mode replace and mode reset
     - no answer (exit 2), no relation found between the registers

So this change is not proved against its predecessor either, and stands
in the same pending row. What does hold it: the equivalence of every
netlist of release 1.1 to its own RTL (the project's check and sign-off's
equiv and rtl checks), the engine unit bench, which matches all 405 results
of the model at ``LANES`` 3, 4 and 5, the locked top-level bench with its
twelve runs, and the four-state reset check, which sees all 85 gates open
through the reset.

Routed netlist with gate copies
-------------------------------

From release 1.2 the clock tree stage copies the scalar unit's gate and
the checkpoint gate once for each register group and regressor part (51
copies of two gates, ``flow/cts.tcl``). The RTL has one instance of each,
so the equivalence checker found no partner for the copies, and on
signoff-7's routed netlist it ended with no answer (exit 2 after 15
minutes), with and without its setting for cloned gates. With that setting
and the resets named as well (both low for 16 cycles), and with clock gates
read as enables, it had not finished after 15 minutes of a 30-minute
budget, and the two runs were stopped once the method below had passed.

The project's equivalence check now runs ``scripts/merge_gate_copies.py``
between the netlist and the proof. It finds each copy by its name (the
original's name with a suffix), traces CLK, ENA and SE of the copy and of
the original back through buffers and hold delay cells to the first net
that no buffer drives, and requires the same net for all three pins and
the same cell. A copy's output is then the same function of the same
signals as the original's at every cycle, and the script writes the copy as
a buffer from the original's output, so that the proof pairs the one gate
with the RTL's and covers every register behind a copy. Any copy whose pins
trace elsewhere stops the check before the proof. On the seven-row
layout's routed netlist (run eco-8) the script matched all 51 copies and
the proof passed in 46 s. ``make -f tools/checks.mk gate-copies-bad``
moves the enable of the first checkpoint copy to its scan enable's net, and
the script rejects it (``u_icg_reg1/ENA comes from scan_en``). The
placed netlist, which CI proves, has no copies and passes unchanged.

The script takes the kit's ``BUFx*`` and ``HB*xp67`` cells for buffers by
their names and reads no Liberty, so it relies on the kit's naming.

Checks of the ECO layout
------------------------

This section records release 1.3. Its make targets left the tree with
b274d7f and run from release 1.3's commit.

Release 1.3 is made on release 1.2's final database with spare cells, on
metal and via layers alone. Next to its layout in ``build/irq_mask`` the
ECO script writes the chain record and a table of the spares it used
(``spares_used.csv``): the spare's name and master, the register or gate it
stands for, and for a flop its phase. A flop of phase ``true`` holds its
register's value as every flop of the block does, and one of phase
``inverted`` holds the complement, so that its QN is the register. A listed
spare is logic and every other spare is still a spare (DR-32). The checks
read the table only when they are given it, so release 1.2 is checked as
before.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - check
     - table given as
     - with the table
   * - floorplan and scan, ``flow/check.tcl``
     - ``PIMC_USED_SPARES``
     - A listed flop is a flop of the logic. It must sit on a chain that ends on its scan output, after the element whose QN drives A2 of its listed AO22. A1 of that AO22 must be on ``scan_en`` through buffers, B1 must come from a listed inverter of ``scan_en``, and Y must drive the flop's D alone. Unlisted spare flops are counted as spares.
   * - scan shift, ``make -f tools/checks.mk scan``
     - ``USED_SPARES``, with the record as ``FLOW_SCAN_CHAINS``
     - The record must exist. The bench reads each chain's length from it, and since every element inverts once, the length gives the inversion too.
   * - spare count, ``scripts/check_spares.py``
     - ``--used-spares``, ``--most-used``
     - The last list (the ECO's database) must hold every placed spare as placed, with its master, tie nets and dont_touch, or listed with its master. A rewired spare that is not listed, an unlisted spare whose dont_touch changed, and a listed spare that is missing, still tied or of another master all fail. ``CHECK spares_used`` fails above 40 used spares.
   * - hand-off spare list, ``scripts/spare_list.py``
     - ``--used-spares``
     - Listed spares are left out of the list, and each must stand in the layout with its master.
   * - equivalence, ``make -f tools/checks.mk equiv``
     - ``USED_SPARES``, with ``EQUIV_DESIGN``, ``EQUIV_HINTS`` and ``EQUIV_NAMES`` for the patched copy
     - ``scripts/name_used_spares.py`` renames each listed flop to its register's name in the synthesised netlist of the reference RTL (``u_regfile.irq_mask$_SDFFE_PP0P_``). A flop of phase ``inverted`` gets an inverter on its D, so that it holds the register's value, and one on its QN, so that its loads see what they saw before.

``make eco-checks`` runs all five on the ECO's layout and ``make
eco-checks-bad`` feeds each a doctored input. The floorplan check was
written for the placement, and on release 1.2's own final layout it already
fails its fence lines, on 49 tie cells of the memories and the 12 copies of
the scalar gate that the later stages add. The ECO's layout may therefore
fail only the lines that release 1.2's final layout fails, word for word.
Before the ECO's layout existed, the checks ran on a stand-in made from
release 1.2's final database by connections alone (``make
eco-stand-in-checks``). In it two spare flops take over ``cfg_adapt`` and
``cfg_power_limit[9]``, one in each phase, behind AO22 muxes on chain 4.

A proof without the renaming ended without an answer on the stand-in (exit
2). With it, and with the phase of ``cfg_power_limit[9]`` given correctly,
the stand-in was proved equal to release 1.2's RTL.

Results
^^^^^^^

The ECO layout was built with ``make eco-final`` from the scripts of commit
e03d9d6 on signoff-10's final database (44 nets changed, routed clean in
round 1, 18 spares listed).

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - check
     - ECO layout (stand-in)
     - doctored input
   * - base fingerprint, ``make eco-base``
     - pass on signoff-10's final DEF (182,767 components, 334 pin shapes). A rebuild from placement at 4 threads gave a byte-equal final DEF.
     - a filler moved one site and a pin shape moved one track are each rejected
   * - floorplan and scan
     - pass: ``irq_line`` at 68 and ``irq_mask`` at 69 on chain 3 (stand-in: 111 and 112 on chain 4), 0 DFFHQN flops left without scan
     - A2 of ``spare_3_0_ao22`` on its tie net, and the scan input after ``spare_4_0_flop`` on a tie net, both leave 2 listed flops without scan
   * - scan shift
     - pass, chain 3 2185 flops long and inverting (stand-in: chain 4, 2186)
     - release 1.2's record fails on chain 3 (2185 against 2183), and a cut chain head fails
   * - spare count
     - **fail**: 18 of 350 used, but 299 unused spares lost dont_touch (stand-in: pass, 8 used)
     - a dropped row, a spare of no group and 41 used spares are each rejected
   * - spare list
     - pass, 332 spares listed (stand-in: 342)
     - a row with a larger master is rejected
   * - equivalence
     - pass against the patched RTL, ``irq_line`` inverted and ``irq_mask`` true (stand-in: pass against release 1.2's RTL)
     - the inverted flop given as ``true``: no answer (exit 2), on the stand-in within a minute and on the ECO layout when the 1800 s budget ran out with 344 points undecided

The ECO's final database is read back from its spliced DEF, which carries
no dont_touch, so the spare count fails on the final database. On the
edited database (``edit.odb``) the same count passes. The ECO's chain
record writes the first and last flop of chain 3 in braces and without
their escapes. The bench reads only the first three fields, so scan shift
is not affected. A wrong phase ends the proof without an answer rather than
with a difference, after the whole budget on the ECO layout. The stand-in
is not routed, so it serves none of the timing or routing checks.

Checks of an ECO layout from release 1.4
----------------------------------------

A metal-only ECO is made on its release's final database with spare cells.
Next to its layout the ECO writes its chain record and a table of the
spares it used (``spares_used.csv``): the spare's name and master, the
register or gate it stands for, and for a flop its phase. A flop of phase
``true`` holds its register's value as every flop of the block does, so its
QN is the register's complement. One of phase ``inverted`` holds the
complement, so that its QN is the register. A listed spare is logic and
every other spare is still a spare (DR-32). The checks read the table only
when they are given it, so a layout without an ECO is checked as before.

From release 1.4 on the spare flops are ``SDFHx1``, the scan flop of the
logic, with SI and SE tied low like D and CLK. A register made from one
joins a chain by metal alone: its SI takes the previous element's QN, its
QN drives the next element's SI, and its SE goes on a net of the
``scan_en`` tree. Release 1.3's spare flops were ``DFFHQNx1`` and needed an
AO22 of spare gates ahead of D (section Checks of the ECO layout). The
checks no longer follow such a multiplexer, so release 1.3's layout is
checked from its own commit (eb2b407).

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - check
     - table given as
     - with the table
   * - floorplan and scan, ``flow/check.tcl``
     - ``PIMC_USED_SPARES``
     - An unlisted spare flop, ``SDFH`` or ``DFFHQN``, is counted as a spare and not as a scan flop. A listed flop is a flop of the logic: it must be a scan flop that its SI puts on a complete chain, with its SE on ``scan_en`` through buffers, as every chained flop must. A listed flop without a scan input fails.
   * - scan shift, ``make -f tools/checks.mk scan``
     - ``USED_SPARES``, with the record as ``FLOW_SCAN_CHAINS``
     - The record must exist. The bench reads each chain's length from it, and since every element inverts once, the length gives the inversion too.
   * - spare count, ``scripts/check_spares.py``
     - ``--used-spares``, ``--most-used``
     - The last list (the ECO's database) must hold every placed spare as placed, with its master, tie nets and dont_touch, or listed with its master. A rewired spare that is not listed, an unlisted spare whose dont_touch changed, and a listed spare that is missing, still tied or of another master all fail, and so does a flop row without the phase ``true`` or ``inverted``. ``CHECK spares_used`` fails above 40 used spares.
   * - hand-off spare list, ``scripts/spare_list.py``
     - ``--used-spares``
     - Listed spares are left out of the list, and each must stand in the layout with its master. Every spare on the list must have its pins on its group's tie nets alone and every listed spare must not, so a used spare that the table leaves out stops the list. Without the table this holds for every spare.
   * - equivalence, ``make -f tools/checks.mk equiv``
     - ``USED_SPARES``, with ``EQUIV_DESIGN``, ``EQUIV_HINTS`` and ``EQUIV_NAMES`` for another reference
     - ``scripts/name_used_spares.py`` renames each listed flop to its register's name in the synthesised netlist of the reference RTL. A flop of phase ``inverted`` gets an inverter on its D, so that it holds the register's value, and one on its QN, so that its loads see what they saw before. The proof holds ``scan_en`` at 0, so SI plays no part.

``make eco-checks`` runs all five on the layout in ``ECO_LAYOUT``
(``build/eco`` unless given), and ``make eco-checks-bad`` feeds each a
doctored input, which it must reject:

- floorplan and scan: the SI of the first listed flop moved to its group's
  tie net must leave that flop without scan;
- scan shift: the netlist of the same copy must fail to shift, and the
  ECO's netlist must fail on a chain's length with the start's record;
- spare count: an unused spare flop listed as used, a used gate left out of
  the table and 41 used spares;
- spare list: a used gate left out of the table must be found wired into
  the logic;
- equivalence: a flop's phase flipped must end in a difference or without
  an answer.

Until an ECO's layout exists the checks run on a stand-in made from the
final database by connections alone (``make eco-stand-in-checks`` and
``eco-stand-in-checks-bad``, script ``eco/stand_in.tcl``). Two neighbouring
register flops of one core chain are taken over by the spare flops of the
two groups nearest them, the first in phase ``true`` and the second in
phase ``inverted`` with two spare inverters, and the spares are stitched
between them. The registers' own flops stay on the chain under other names,
so that the proof pairs each register with its spare. The stand-in takes
only registers whose nets carry no wire above the ECO's top routing layer,
so that ``make eco-stand-in-route`` can route its changed nets as an ECO's.

Base fingerprint and routing
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

An ECO starts from the rebuilt final layout of its release. ``make
base-compare`` compares ``build/backend/final.def`` with the committed
fingerprint of the deciding run's final DEF (``eco/release_1_6_base.txt`` from release 1.6, ``eco/release_1_5_base.txt`` and ``eco/release_1_4_base.txt`` in the commits of releases 1.5 and 1.4):
a hash of every component's placement, a hash of every pin shape, the cells
by master and the die. It fails while that file is missing. ``make
base-fingerprint BASE_FINGERPRINT=FILE`` writes the fingerprint of the
final DEF. ``make base-compare-bad`` moves one filler cell by a site and one
pin shape by a track, and each must fail on its own line of the
fingerprint alone, against the fingerprint of the layout it was made from.

``make eco-route`` routes the nets of ``ECO_NETS`` alone in a scratch
session from the edited DEF ``ECO_EDIT``, with every other net held as
special wires and the router's metal patches. It routes between the two
layers of ``ECO_LAYERS`` (M2 and M6), splices the nets into the edited DEF,
compares the layers of ``ECO_FROZEN`` (M7 to M9 and V6 to V8) with the
start, and checks the routing of the whole layout, in up to four rounds.
``make eco-route-bad`` adds a segment on M7 to a routed net, which the
comparison must reject, and a violation between two held nets to the
routing check, which its reading must reject.

Results on release 1.4's layout
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

These ran on a final layout built at 4 threads from the tree of d701bb4,
with one change in the working copy: the spare insertion's stop had its
margin of 0.1 point set to 0, because at d701bb4 the placement stops there
(61.96% projected against the 61.9% that the stop allows). The final layout
came to 61.7% utilisation. No run of the committed flow has reached a
final layout at d701bb4.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - check
     - stand-in
     - doctored input
   * - floorplan and scan, without the table
     - pass on the placement and the final layout, 35 spare flops counted apart (the check of d701bb4 failed the placement with 15,360 of 15,395 scan flops on a chain)
     - a renamed spare flop is one flop of the logic left without scan
   * - floorplan and scan
     - pass: ``spare_4_4_flop`` (``word[57]`` of lane 2's gain bank 1, true) at 2168 and ``spare_5_4_flop`` (``word[49]``, inverted) at 2169 on chain 5, 33 unused spare flops
     - the listed flop with its SI on the tie net is left without scan
   * - scan shift
     - pass, chain 5 2186 flops long and non-inverting
     - the doctored copy fails (marker not seen on chain 5); the start's record fails on chain 5 (2186 against 2184)
   * - spare count
     - pass, 4 of 350 used
     - the unused flop listed, the dropped gate and 41 used spares are each rejected
   * - spare list
     - pass, 346 spares listed
     - the dropped gate is found wired into the logic
   * - equivalence
     - pass against the project's RTL with the two flops named
     - the inverted flop given as ``true``: no answer (exit 2) when the 1,800 s budget ran out
   * - base fingerprint
     - ``base-compare`` fails, no committed fingerprint yet
     - the moved filler and the moved pin shape are each rejected on their own line
   * - routing of the stand-in's 13 changed nets
     - routed clean in round 1, 37,902 shapes on M7 to M9 and V6 to V8 equal to the start
     - the M7 segment and the foreign violation are each rejected

A wrong phase ends the proof without an answer rather than with a
difference, as it did on release 1.3's layout.

Release 1.4 fold-in
-------------------

Release 1.4 takes release 1.3's interrupt mask into ``rtl/`` (commit
b274d7f). Release 1.3's RTL is a patched copy, the frozen RTL of 0e12984
with release 1.3's patch applied, so we proved the new tree equal to that
copy before laying it out again.

``make equiv-fold`` builds the copy from git objects (``git archive
0e12984`` and ``git show eb2b407:eco/irq_mask.patch``), so it runs from a
clean checkout. It synthesises the copy by the same rule as ``make
synth``, compares ``rtl/`` and the file list of ``design.json`` with the
copy's, prints both cell counts and runs two proofs:

- the working tree's synthesised netlist against the copy's, with every
  register paired by name and all of its pins equal;
- the working tree's netlist against the reference written from the copy's
  RTL, as ``make equiv`` runs it.

``make equiv-fold-bad`` must find two doctored inputs different. One is
the working tree's netlist with one AND turned into an OR. The other is a
copy of release 1.3's RTL whose interrupt mask resets to 1, synthesised by
the same rule. The reset value is part of a register's synthesised name, so
the doctored mask has no partner by name and the proof ends without an
answer rather than with a difference. That counts as found only where the
verdict names the data of ``u_regfile.irq_mask`` as differing.

We ran both targets in a clean clone of 9c82b39 with an empty build folder
(run equiv-fold)::

    make equiv-fold
    make equiv-fold-bad

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - result (equiv-fold)
   * - ``rtl/`` against the patched copy
     - identical, 33 files line for line, and the same file list
   * - netlist against the copy's netlist
     - equal, register by register
   * - netlist against the copy's RTL
     - equal
   * - one AND made an OR
     - found different
   * - interrupt mask reset to 1
     - found different at ``u_regfile.irq_mask``, with no answer (exit 2)
   * - wall time
     - 1.7 min for ``make equiv-fold`` with both syntheses, 56 s for ``make equiv-fold-bad``

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - synthesised netlist
     - cells
     - run
   * - release 1.2
     - 83,416
     - signoff-11
   * - release 1.3's patched copy, the ECO's reference
     - 83,770
     - signoff-11
   * - release 1.4
     - 83,770
     - equiv-fold

Both netlists of equiv-fold are byte for byte the same as the ECO's
reference netlist of signoff-11, whose sources equal the patched copy (we
compared them once with ``cmp`` and ``diff -r``). The register-by-register
proof is therefore trivial, and the proof against the copy's RTL is the one
that carries weight. The target compares the working tree, so a later
change of ``rtl/`` is expected to fail it.

The mutant draw follows the RTL, so we ran it again on b274d7f (run mut14,
14 minutes)::

    signoff run signoff/pimc.toml --only mutants --out RUN -j 3

It drew the same mutants with the same verdicts as mut13 on release 1.2's
RTL. Only line numbers in the register file moved, and some caught mutants
were first caught by another bench run. The bar for all modules is still
missed by one mutant, and its pending row now cites mut14.

.. list-table::
   :header-rows: 1
   :widths: 30 25 15 30

   * - draw
     - caught (mut14)
     - bar
     - others
   * - all modules
     - 25 of 30 (83.3%)
     - 85%
     - 3 proved equivalent, 1 set aside
   * - control logic
     - 19 of 20 (95%)
     - 70%
     - 2 proved equivalent

The survivors are 18, 20, 29, 30, 32 and 99 (control), as in mut13. Every
proof command of the check runs under a fixed CPU limit of 20 s for the
output proof and 26 s for the spread proof, with ``patience`` = 3 in the
configuration, and the output proof of every survivor left an empty log.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - survivor
     - spread proof in mut14
   * - 18
     - reaches an output in frame 12 (frame 13 in mut13), which no run of the locked bench shows
   * - 20
     - empty log
   * - 29
     - stops unfinished after 10.0 s of search
   * - 30
     - stops unfinished after 23.2 s of search
   * - 32
     - stops unfinished after 3.0 s of search
   * - 99
     - stops unfinished after 11.7 s of search

Neither the design nor the draw was changed. We did not run our own
sequential proof (``make mutant-proofs``) on mut14's draw.

Constraint checks
-----------------

Static timing takes an uncertainty set on a pin in place of its clock's
for both checks at that pin, so a pin given hold uncertainty alone is
timed for setup with none. Releases 1.1 to 1.6 gave the memory clock pins
18 ps of hold alone in both modes, and their sign-off timed setup at every
memory input with no uncertainty (*Release notes*, section Release 1.7).

``make check-uncertainty`` runs ``scripts/check_uncertainty.py`` on both
modes' constraints. It reads every ``set_clock_uncertainty`` that names
pins, ports or instances, and fails an object list that its commands do
not cover for both setup and hold, and any such line it cannot read.
Uncertainty on whole clocks and between clocks (``-from``, ``-to``) is not
judged, since a timer falls back to it where nothing else is set. On
release 1.7's constraints it passes for the one object list, the memory
clock pins, in each mode. ``make check-uncertainty-bad`` runs it on
``tests/checks/hold_only_uncertainty.sdc``, which gives those pins hold
alone as release 1.6's constraints did, and passes only when the script
rejects it; it does. Both run in ``make check`` and so in CI.

The check reads the text of the constraints and does not evaluate them:
it keys each object list by its text, so two lists written differently
for the same pins would be judged apart (the check then fails, never
passes wrongly), and a list held in a variable is keyed by the variable's
name. Neither form is used in the constraints today.
