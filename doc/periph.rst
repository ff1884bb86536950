Streams, wrappers and top level
===============================

The downlink words enter through ``pimc_stream_in`` and are written into the
alignment line of their carrier, ``pimc_align_line``, one word per cycle. The
sample controller reads the two words paired with the next uplink sample,
``pimc_basis`` turns them into the three basis channels ``c(n+1)``, and the
engine takes them. The uplink sample goes straight to the sample controller,
which hands it to ``pimc_output_stage`` in the cycle of the transfer. Every
memory, clock gate, clock mux and synchroniser is reached through one of the
wrappers described below.

.. code-block:: text

   dl0 --> pimc_stream_in --> pimc_align_line (u_line0, 256x32) --+
   dl1 --> pimc_stream_in --> pimc_align_line (u_line1, 256x32) --+--> pimc_sample_ctrl --> pimc_basis --> pimc_engine
   ul_in -------------------------------------------------------------> pimc_sample_ctrl --> pimc_output_stage --> ul_out

Stream inputs
-------------

``tready`` is a flop ANDed with the core reset as it leaves the reset
synchroniser. That reset is asserted asynchronously, so ``tready`` falls
with ``rst_core_n`` and no transfer is taken during reset. The flop comes out
of reset high, so ``tready`` is high from the first cycle after the release.

The stage has a skid register behind the registered ``tready``, selected by
the parameter ``SKID``. Both downlink inputs use ``SKID = 0``, because the
alignment line writes every beat and can never hold one back. A skid
register there could never fill, so we leave it out and an assertion checks
that every beat is taken in the cycle after its transfer.

Alignment line
--------------

Each carrier has one 256x32 single-port memory. Every accepted word is
written at ``wr_count`` mod 256 and ``wr_count`` counts up, wrapping at
2^16. During BIST (``discard``) the words are accepted and dropped, and the
count stands still.

Writes have the port. A read request is held until the first cycle without a
write, and the downlink sends at most 8 words back to back, so a read waits
at most 8 cycles. The word is judged in the cycle of the read, when the count
is stable.

.. list-table::
   :header-rows: 1

   * - condition, with *i* the index and *W* the write count
     - flag with ``rd_done``
   * - ``(i - W) mod 2^16 < 2^15``
     - ``rd_missing``
   * - otherwise, ``(W - i) mod 2^16 >= 257``
     - ``rd_overwritten``

``rd_done`` comes 3 cycles after ``rd_req`` when no write is waiting, one
cycle more for each write that holds the read back. Data and flags are
registered and held until the next read.

Basis generator
---------------

The arithmetic is the specification's (section Basis generator). The
generator time-shares two 18x18 multipliers. Each complex product takes two
issue steps, the real part on the odd step and the imaginary part on the
even one, so the pipeline computes ``x*y - z*w`` or ``x*y + z*w`` per step.

- Operand register, then the partial products: each multiply is split on its
  second operand into a signed upper and an unsigned lower 9-bit half.
- The sum stage joins the halves, adds the two products and the rounding
  constant ``2^(s-1)``.
- The last stage shifts by ``s`` and saturates to 18 bits.

A multiply therefore spans two register stages, and a part issued at step
*k* is in the result register during step *k* + 4.

.. list-table::
   :header-rows: 1

   * - steps
     - product
     - operands
     - shift
   * - 1, 2
     - ``p0``
     - ``x0``, ``x0``
     - 17
   * - 3, 4
     - ``e0``
     - ``x0``, ``conj(x0)``
     - 17
   * - 5, 6
     - ``e1``
     - ``x1``, ``conj(x1)``
     - 17
   * - 7, 8
     - ``c0``
     - ``p0``, ``conj(x1)``
     - 17 - s0
   * - 13, 14
     - ``c1``
     - ``c0``, ``e0``
     - 17 - s1
   * - 15, 16
     - ``c2``
     - ``c0``, ``e1``
     - 17 - s2

``c0`` is complete in step 12, so ``c1`` waits for it from step 9 to 12.
``valid`` is high 21 cycles after ``start``, against the 24 allowed, and
``c`` holds until the next sample. A ``zero`` request clears the carrier
words, and every product of zero rounds to zero, so the zero basis takes the
same path and latency. The conjugate saturates only for a word part of
-32768, which after the shift by 2 is -2^17.

Output stage
------------

The stage registers ``d`` and the estimate (or zero), forms the difference
in the second register and saturates it into the third, so ``ul_out_tvalid``
rises 3 cycles after ``take``. The output holds while ``ul_out_tready`` is
low. ``full`` is high while a sample is anywhere in the stage, and the sample
controller keeps ``ul_in_tready`` low until it falls.

Clock, reset and memory wrappers
--------------------------------

.. list-table::
   :header-rows: 1

   * - wrapper
     - made of
   * - ``pimc_clock_gate``
     - the kit's ``ICGx1_ASAP7_75t_L`` (pins ``CLK``, ``ENA``, ``SE``, ``GCLK``), a latch on the low phase
   * - ``pimc_clock_mux``
     - AND-OR logic
   * - ``pimc_sync``
     - ``STAGES`` flops per bit with synchronous reset
   * - ``pimc_reset_sync``
     - ``STAGES`` flops with asynchronous set; in shift mode ``rst`` follows ``~rst_n``
   * - ``pimc_sram_sp``
     - ``fakeram7_256x32``, its clock gate and the BIST port
   * - ``pimc_sram_rf``
     - ``fakeregfile_64x64``, a clock gate for each clock pin and the BIST port

The kit has no multiplexer or clock-mux cell, so the clock mux is plain
logic. ``test_mode`` changes only while both clocks are stopped and the
constraints set it constant in each mode, so no glitch-free switch is needed.

Each macro clock pin is gated by the access of its port OR the reset. The
register file's read port is clocked only when it reads, so its output holds
the last read word. The single-port macro also drives its output on a write
(with the old word at the written address), so ``pimc_sram_sp`` keeps the
last read word in a register and shows it after a write.

BIST port rules, as the wrappers implement them:

- While ``bist_en`` is 1 the functional ports are ignored.
- ``bist_wr`` writes ``bist_data`` replicated at ``bist_addr``.
- ``bist_rd`` with ``bist_check`` compares the read word in the next cycle
  against ``bist_data`` as given with the read, and a mismatch sets the
  sticky ``bist_fail``.
- ``bist_clear`` clears ``bist_fail``. A mismatch in the same cycle still
  sets it.
- On the 64-word register file an address with ``bist_addr[7:6]`` other
  than 0 is ignored, also for the compare.

Macro models
------------

``rtl/models/`` holds our behavioural models of the two kit macros, with the
LEF's pin names. The kit's register-file model has other ports and its RAM
model ORs every write into the old word, so neither is used. The models are
for simulation only and are named to the sign-off configuration as the
macros' models.

- ``fakeram7_256x32`` writes and reads on ``clk`` with ``ce_in``; a write also
  reads the old word at its address.
- ``fakeregfile_64x64`` writes under ``wmask_in`` on ``wclk`` and reads on
  ``rclk``. A read and a write of one address on the same edge return the
  old word. The engine must not depend on this, because the kit gives no
  rule for it.
- Memory contents start unknown.

A stuck data bit can be injected so that BIST can be seen to fail.

.. list-table::
   :header-rows: 1

   * - plusarg
     - effect
   * - ``+bist_fault=NAME``
     - every macro instance whose path contains ``NAME`` gets one stuck data bit in every word
   * - ``+bist_fault_bit=N``
     - the stuck bit, 0 by default
   * - ``+bist_fault_value=V``
     - the stuck value, 1 by default

Punctuation, backslashes and spaces are ignored in the match, so one
``NAME`` finds the instance in the RTL and in a flattened netlist. The
patterns for the ten macros are these.

.. list-table::
   :header-rows: 1

   * - ``BIST_FAIL`` bit
     - ``NAME``
   * - 0, 1
     - ``u_line0``, ``u_line1``
   * - 2 + 2j
     - ``g_lane[j].u_lane.u_live``
   * - 3 + 2j
     - ``g_lane[j].u_lane.u_ckpt``

Top level
---------

``rtl/pimc.sv`` has exactly the ports of the interface and the parameter
``LANES`` (4). Its main instances are listed below.

.. list-table::
   :header-rows: 1

   * - instance
     - unit
     - clock
   * - ``u_core_clock_mux``, ``u_ring_clock_mux``
     - ``pimc_clock_mux``, ``clk_scan`` in shift mode
     - tree roots
   * - ``u_core_reset``, ``u_ring_reset``
     - ``pimc_reset_sync``, 3 stages
     - core, ring
   * - ``u_ring_node``
     - ring node with its synchronisers
     - ring
   * - ``u_ring_cdc``, ``u_regfile``, ``u_mbist``
     - crossing, register file, memory BIST
     - core
   * - ``u_dl0_in``, ``u_dl1_in``, ``u_line0``, ``u_line1``
     - stream inputs and alignment lines
     - core
   * - ``u_sample_ctrl``, ``u_basis``, ``u_engine``, ``u_monitor``, ``u_rescue``
     - sample control, basis, filter, checks
     - core
   * - ``u_output``
     - output stage
     - core

The BIST bus is broadcast to all ten wrappers. ``BIST_FAIL`` bits 0 and 1
come from the lines and bits 2 to 9 from the engine, whose bit 2j is lane j's
live memory and bit 2j + 1 its checkpoint memory. With ``LANES`` = 3 the
bits of lane 3 read 0. ``BIST_FAIL`` has no room for a fifth lane, so
``LANES`` = 5 would need a wider register and a wider BIST result. ``scan_out`` is tied low and the chains
are stitched in layout.

Every clock gate takes ``scan_en`` as its test enable.

Verification
------------

The unit benches are in ``tests/periph``. ``periph_ref.py`` is an
independent bit-exact model of the basis arithmetic and the output stage,
which writes the vectors the benches read. ``make -C tests/periph`` lints
every unit with ``verilator --lint-only -Wall``, then runs each bench in
Verilator and in the simulator.

.. list-table::
   :header-rows: 1

   * - bench
     - checks
     - result (both simulators)
   * - ``tb_clocking``
     - reset assertion without a clock, release on the third edge, shift-mode bypass, synchroniser delay, clock-gate latch timing and test enable, clock mux in both modes
     - 39 passed, 0 failed
   * - ``tb_sram``
     - functional reads, hold after writes and idle cycles, same-edge read and write, BIST write, compare, sticky flag and clear, out-of-range address, ports ignored in BIST; a fault in either model shows as a BIST failure
     - 1212 passed, 0 failed; both fault runs pass
   * - ``tb_basis``
     - 2,000 reference vectors with edge values (-32768, 32767) and every shift, exact latency of 21 cycles, starts in the valid cycle
     - 2000 passed, 0 failed
   * - ``tb_output_stage``
     - 2,000 reference vectors, latency of exactly 3, hold under random backpressure, ``full``
     - all passed, 0 failed
   * - ``tb_stream_align``
     - a cycle model of the line over 200,000 cycles and a 16-bit count wrap: data, ``rd_missing`` and ``rd_overwritten`` at 256 and 257 behind, read wait up to 8 cycles, discard; ``tready`` against the reset; the skid form under random backpressure
     - all passed, 0 failed

We also synthesized each unit alone at the slow corner against 1.085 ns and
had the equivalence checker prove each unit netlist equal to its RTL. These
runs are not part of the make targets.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - registers
     - clock
   * - ``pimc_basis``
     - 3,353
     - 562
     - met
   * - ``pimc_align_line`` (with ``pimc_sram_sp``)
     - 498
     - 107
     - met, 92 ps spare
   * - ``pimc_output_stage``
     - 477
     - 137
     - met, 174 ps spare
   * - ``pimc_sram_rf``
     - 143
     - 3
     - met
   * - ``pimc_stream_in``, ``SKID = 0``
     - 134
     - 33
     - met

Open items
----------

- The bench cases never drive the output stage into saturation, so the two
  saturating branches of ``sat16`` are not reached at the top level. The
  unit bench covers them.
- The alignment line captures the read word in the cycle after the read, so
  the read-data hold register of ``pimc_sram_sp`` is never seen at the top
  level. It stays because the wrapper's contract includes it.
- The 257-word boundary of ``rd_overwritten`` is tested only in the unit
  bench, because the top-level cases keep clear of it.
- A mutation run of the whole bench left three survivors in these units.
  The middle flop of the ring reset synchroniser stuck at 0 only releases
  the ring one cycle earlier. An inverted ``bist_addr[7]`` in the register
  file's range check moves the 64 visited addresses from 0 to 63 to 128 to
  191, which alias to the same words, so the March still covers every word.
  ``test_mode`` stuck at 0 in a clock mux shows only in shift mode, which no
  bench run uses. The scan shift simulation on the netlist is the check for
  that path, and we have not run it here.
