Specification of the PIM canceller
==================================

``pimc`` cancels passive intermodulation (PIM) on one uplink receive path of
an 8T8R FDD radio. Two downlink carriers are delayed to line up with the
uplink, multiplied into three intermodulation basis channels, and fed to a
multichannel fast transversal RLS filter (FTF). The filter's estimate is
subtracted from each uplink sample. The front-end ASIC carries eight of
these blocks, one per receive path.

The block is flat, in the ASAP7 PDK, and runs its core at 921.6 MHz
(``clk_core``, 1.085 ns), exactly 120 cycles per uplink sample at 7.68 MSPS.
The same layout also runs at 983.04 MHz (1.017 ns, 128 cycles per sample),
the faster speed grade (section Clocks).
It is built with ``LANES`` = 3 and eight SRAM macros, at the size given in
section Size. What is seen at the ports and registers is fixed in *Interface of the PIM canceller*, and this
document does not repeat it. The engine and the bit-exact model are
described in *Filter engine* and *Block model and sample control*.

Units
-----

``LANES`` is 3 to 5 and is set from synthesis and placement (section
Size). ``TAPS = LANES + 1`` taps per channel give a filter
length ``L = 3 * TAPS``, and ``ceil(L / LANES)`` is 4 at every allowed value,
so each lane holds 4 words of every vector (lane j holds elements 4j to
4j+3). The block is built with ``LANES`` = 3, so TAPS is 4 and L is 12. The
first estimate below is at ``LANES`` = 4, and the synthesis column is the
run record *Synthesis: cells per unit* at ``LANES`` = 4, where the units were
counted.

.. list-table::
   :header-rows: 1
   :widths: 20 50 15 15

   * - unit
     - function
     - first estimate
     - synthesis
   * - stream inputs
     - two downlink inputs and the uplink input, each an input register behind a registered ``tready``
     - 0.5k
     - 0.1k
   * - alignment lines
     - one 256x32 single-port memory per carrier, one write per downlink word and one paired read per uplink sample
     - 0.4k, 2 macros
     - 0.8k
   * - basis generator
     - one time-shared pipelined complex multiplier forming six products per sample, shift and saturation to 18-bit I/Q
     - 3.5k
     - 3.6k
   * - regressor window
     - 3 channels x (TAPS + 1) complex 18-bit words in flops, and a checkpoint copy
     - 4k
     - 4.4k
   * - lanes 0 to LANES-1
     - one complex multiply-accumulate per cycle each, the lane's slice of predictors and weights in two 64x64 1R1W memories, its gain slice in flops, a neighbour link to lane j+1
     - 4 x 7.5k, 8 macros
     - 4 x 12.4k
   * - scalar unit
     - adder tree over the lane sums, pipelined multipliers, normaliser, reciprocal, energies and gamma
     - 6k
     - 35.9k
   * - sequencer
     - the static per-sample schedule of lane and scalar operations
     - 1.5k
     - 0.9k
   * - stability monitor, rescue sequencer and sample controller
     - per-sample checks, excitation and power windows, checkpoint commit, rollback, cold restart, event log, pairing and paired reads
     - 2k
     - 3.4k
   * - output stage
     - ``sat16(ul_in - estimate)`` at a fixed latency of 3 cycles
     - 0.8k
     - 0.4k
   * - ring node and register file
     - 8-bit register ring on ``clk_ring``, a request and acknowledge crossing, registers on ``clk_core``
     - 2k
     - 1.4k
   * - memory BIST
     - one March C- controller on ``clk_core`` for every macro
     - 1.5k
     - 0.2k
   * - clocks, resets, test
     - clock gate, clock mux, synchroniser and reset synchroniser wrappers
     - 0.3k
     - 0.7k
   * - total
     -
     - 52k
     - 103.1k

Size
----

The first estimate was about 50,000 placed cells and ten macros. Synthesis
put each lane at about 12,400 cells and the scalar unit at six times its
estimate, and each lane adds about 13,300 placed cells, so no lane count
comes near the estimate. The trial placements that chose ``LANES`` gave

.. list-table::
   :header-rows: 1

   * - LANES
     - synthesis cells
     - placed cells
     - placed WNS at SS (ps)
   * - 3
     - 89,530
     - 95,005
     - +56.8
   * - 4
     - 103,083
     - 111,238
     - +38.9
   * - 5
     - 116,127
     - 123,239
     - +26.6

``LANES`` = 3 is the count nearest the estimate and the only one under the
ceiling of 100,000 placed cells in the specification's limits, so it was
chosen.

The planned size is the measured one. Release 1.0 was about 95,000 placed
and routed cells at ``LANES`` = 3 with eight macros. Release 1.1 takes the
complex products to three real multipliers and gives the held registers of
the scalar unit and the lanes their own clock gates (run record *Engine
area and power recovery*). Its planned size is about 89,500 routed cells,
from the first route of the frozen RTL, and signoff-6 routed 90,866. The
lanes take about 35,000 cells and the scalar unit about 31,800 after
synthesis.
The ceiling stays at 100,000. Clock trees, hold
cells and timing repair make up the difference to the synthesised count,
and the run records give each layout's count against this plan.

Widths and formats
------------------

All values are two's complement unless marked unsigned. A complex value
holds its I part in the low half of a word and its Q part in the high half.

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - value
     - bits per part
     - format
   * - downlink and uplink samples
     - 16
     - integer LSBs
   * - carrier inside the basis generator
     - 18
     - Q1.17 (the sample shifted left by 2)
   * - basis channels, window words
     - 18
     - Q1.17
   * - predictors a and b, gain
     - 32
     - value = integer x 2^-24
   * - weights w
     - 32
     - uplink LSBs per unit basis, value = integer x 2^-14
   * - scalar operand of a lane
     - 18
     - the scalar normalised again to an 18-bit mantissa, shared exponent
   * - lane product
     - 51
     - exact 32 x 18 complex product
   * - lane dot accumulator
     - 53
     - exact sum of four products
   * - scalars (errors, energies, gamma, reciprocals)
     - 25 and 10
     - floating point, a 25-bit signed mantissa per part and a shared 10-bit signed exponent
   * - estimate
     - 17
     - uplink LSBs, rounded from the dot sum and saturated
   * - ``GAMMA_MIN``, ``INIT_ENERGY``
     - 16
     - unsigned 0.16
   * - ``EXC_THRESHOLD``
     - 16
     - unsigned, in units of 2^12 squared basis LSBs
   * - ``POWER_LIMIT``
     - 16
     - unsigned 8.8 ratio of output to input power (0x0100 is 1)

Every rounding is round half up by an arithmetic right shift, and every
saturation is defined where it happens. A lane word update is
``addend + word x scalar``, with the product rounded to the addend's unit and
the sum saturated to 32 bits. Any saturation sets the lane overflow flag. The
model and the RTL agree bit for bit.

Basis generator
---------------

The carriers ``x0`` and ``x1`` enter as Q1.17. ``cmul18(a, b, s)`` is the
exact 37-bit complex product, then for ``s >= 1`` it adds ``2^(s-1)`` and shifts
right by ``s``, and saturates each part to 18 bits. ``conj(a)`` negates the Q
part and saturates ``-(-2^17)`` to ``2^17 - 1``.

.. list-table::
   :header-rows: 1

   * - product
     - value
   * - ``p0``
     - ``cmul18(x0, x0, 17)``
   * - ``e0``
     - ``cmul18(x0, conj(x0), 17)``
   * - ``e1``
     - ``cmul18(x1, conj(x1), 17)``
   * - ``c0`` (third order)
     - ``cmul18(p0, conj(x1), 17 - s0)``
   * - ``c1`` (fifth order)
     - ``cmul18(c0, e0, 17 - s1)``
   * - ``c2`` (fifth order)
     - ``cmul18(c0, e1, 17 - s2)``

``s0``, ``s1`` and ``s2`` are the ``SHIFT`` fields. The six products go through
one time-shared multiplier (two 18 x 18 real multipliers, two steps per
complex product) at a fixed latency of 21 cycles, within the 24 allowed, and the
result ``c(n+1)`` reaches the engine as a 108-bit word (channel i at bits
``[36i+35:36i]``, I in the low 18 bits).

The basis is formed at the uplink rate of 7.68 MSPS. A fifth-order product
spans five carrier bandwidths, so it stays free of aliasing only while
``5 B <= 7.68 MHz``. The block therefore supports carriers of up to about
1.5 MHz occupied bandwidth. Wider carriers alias into the uplink channel and
limit the suppression (near 19 dB at 5 MHz). This is a known limit of the
block and not a fault. The transmit front end shifts the carriers so that
``2 f0 - f1`` falls on the uplink channel centre.

Filter algorithm
----------------

The filter is the stabilised multichannel FTF with sequential channel
processing. Each sample runs three single-channel order updates on the
channel-interleaved regressor, then the joint-process (weight) update. Stage
i inserts the new sample of channel i and drops its oldest, so the regressor
and the gain shift by one place per stage and three per sample.

The state is

- forward predictors ``a_0`` to ``a_2`` and backward predictors ``b_0`` to
  ``b_2``, each of length L
- the a priori Kalman gain (length L, in lane flops) and its extended element
  in the scalar unit
- the weights w (length L)
- per stage the forward and backward energies ``alpha_i`` and ``beta_i``, and
  the likelihood variable gamma
- the window, 3 channels x (TAPS + 1) words, the extra word being the
  sample that is dropped.

The update of sample n starts with the ``ul_in`` transfer that carries
``d(n)``.

#. If a transition is pending, the three stage updates for ``c(n)`` (already
   the newest words in the window) give ``a_i``, ``b_i``, ``alpha_i``,
   ``beta_i``, ``k(n)`` and ``gamma(n)``.
#. The error ``e(n) = d(n) - y(n)`` uses the estimate formed at the end of the
   previous update. If the weights run, ``w(n)`` is formed from ``w(n-1)``,
   ``k(n)``, ``gamma(n)`` and ``e(n)``.
#. The window takes ``c(n+1)``, which leaves a transition pending.
#. The estimate ``y(n+1) = w(n)^H X(n+1)`` is formed.

Steps 2 and 4 are one fused pass over w. The engine stores every vector
conjugated, so every lane operation is a plain complex product. The
per-stage reciprocals ``1 / (lambda alpha_i)`` and ``1 / (lambda beta_i)`` are
formed during the previous sample, off the critical chain, and the chain
holds one reciprocal per stage through the inverse-gamma recursion.

The backward error is computed both directly (a dot product) and from the
last element of the extended gain. Their difference is fed back into the
backward predictor only (``1.5 eb - 0.5 ebg``), and gamma is formed from the
direct error. Feeding the difference into the gain, as in the
single-channel stabilised algorithm, diverged on the interleaved regressor.
The difference of the two errors is also one of the monitor's checks. The
forward energies start at ``lambda^TAPS INIT_ENERGY`` and the backward
energies at ``INIT_ENERGY``, which is the exact prewindowed start. *Filter
engine* gives the full recursion.

Schedule and cycle budget
-------------------------

Each sample needs 20 vector operations. Per stage these are the forward
error dot, the extended gain, the forward update, the backward error dot,
the gain update and the backward update, followed by the estimate dot and
the weight update. Each takes 4 issue cycles per lane. The live memory has one
read port, so operations that read the same operand are issued as fused
pairs from one read (extended gain with forward update on ``a_i(n-1)``, gain
update with backward update on ``b_i(n-1)``, weight update with the next
estimate dot on ``w(n-1)``). One lane operation is issued per cycle, and
every lane runs it on its own four words, so each macro sees at most one
read and one write per cycle.

The lane pipeline is operand read, a register after the macro, the
multiplier and a one-cycle accumulator, and broadcast scalars pass two
registers on the way to the lanes. Every complex product, in the lanes and
in the scalar unit, takes three real multipliers: with
``k = a_re (b_re + b_im)`` the real part is ``k - b_im (a_re + a_im)`` and
the imaginary part ``k + b_re (a_im - a_re)``. The three pre-adds are
formed in the operand registers with one bit more than their operands, and
each product is kept whole, so the result equals the four-product form bit
for bit and no stage is added. The scalar unit has one multiplier, one
adder, one reciprocal and the normalisers. The chain that bounds the update
runs through each stage's extended gain, its last element through the
gather, and the gain update that the next stage's extended gain needs,
about 18 cycles per stage. The error dots of all three stages are issued
first, and the predictor updates fill the gaps of the chain.

The engine program is list-scheduled from the model for each ``LANES``
value. The figures below include the cycle of ``done``.

.. list-table::
   :header-rows: 1

   * - engine command
     - LANES 3
     - LANES 4
     - LANES 5
   * - update
     - 104
     - 104
     - 104
   * - restore
     - 75
     - 75
     - 75
   * - cold init and predictor re-init
     - 42
     - 47
     - 52

The lanes are busy 80 of the 104 update cycles. The sample
controller adds the monitor verdict and the checkpoint commit before
``ul_in_tready`` rises, and the testbench measures the whole interval as
``update_cycles`` against the specification's 120. The requirements note that
each lane accumulator closes in one cycle and that a sample's update must end
before the next forward prediction needs its predictors. Pipelining removes
neither constraint, so the cycles left below 120 are the margin for both.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 20 10 18 52

   * - macro
     - count
     - size (um)
     - use
   * - ``fakeram7_256x32``
     - 2
     - 8.36 x 42.0
     - alignment line per carrier, one 16-bit I/Q sample per word
   * - ``fakeregfile_64x64``
     - 2 per lane, 6 at ``LANES`` = 3
     - 8.36 x 28.0
     - per lane, a live memory and a checkpoint memory, one complex value per word

Each lane holds 7 vectors (``a_0`` to ``a_2``, ``b_0`` to ``b_2`` and w) of 4
words, 28 words in all. Its banks are used as follows.

.. list-table::
   :header-rows: 1

   * - memory
     - words
     - content
   * - live, bank 0 and bank 1
     - 32 each, 28 used
     - the state of sample n-1 is read from one bank while the state of sample n is written to the other; the banks swap every sample
   * - checkpoint, bank 0 and bank 1
     - 32 each
     - 28 state words and the lane's 4 gain words; one bank holds the checked state while the other is filled

In a checkpoint sample (one in every ``CKPT_INTERVAL``, every sample in the
peak workload) each lane writes its new state words and its gain into the
idle checkpoint bank as they are produced, through that memory's own write
port. The scalar state and a copy of the window taken before step 3 go to
flops. When the monitor passes the sample, a commit makes that bank the
checked state. Otherwise it is discarded. A restore copies the 32 checked
words of each lane back, together with the lane gain, the scalar state and
the window, so the restored gain always matches its window. The copy takes
about 32 cycles, and the whole restore command, with the basis and the
estimate, takes 75.

Each memory output is registered before use. All macros are reached through
``pimc_sram_sp`` and ``pimc_sram_rf``, which hold the BIST multiplexers and a
clock gate per clock pin, enabled by that port's access or by the reset. The
kit ships typical-only abstract views of these macros, so every figure that
depends on them is an estimate and is derated by 10%. The project keeps its
own behavioural models of both macros, because the shipped register-file
model has other ports and the shipped RAM model ORs its writes.

Stability monitor and rescue sequencer
--------------------------------------

Every updated sample is checked, and the sample is committed only if every
check passes.

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - bit
     - check
     - fails when
   * - 0
     - gamma out of range
     - ``1/gamma < 1 - 2^-16``, or ``gamma <= GAMMA_MIN * 2^-16``
   * - 1
     - energy below floor
     - any ``alpha_i`` or ``beta_i`` is not positive or is below 2^-41 (exponent below -64)
   * - 2
     - energy overflow
     - any ``alpha_i`` or ``beta_i`` reaches 2^32
   * - 3
     - backward error mismatch
     - the squared difference of the direct and gain-derived backward errors, scaled by 2^(s+3), exceeds ``lambda beta_i``
   * - 4
     - lane overflow
     - any lane word or scalar conversion saturated
   * - 5
     - output power window
     - the mean output power exceeds ``POWER_LIMIT`` times the mean input power
   * - 10
     - injected
     - ``CTRL.inject`` was written before the sample

The power windows are exponential averages over 64 samples of
``(I^2 + Q^2) >> 12``, capped at 0xFFFF, of ``ul_in`` and of ``ul_out``. The
excitation window is the same average of channel ``c0`` and is compared with
``EXC_THRESHOLD``. Neither window is judged before it holds 64 samples.

The rescue sequencer follows the recovery pattern of duplicated switching
control, which *Requirements of the PIM canceller block* (opening section)
takes from its reference documents. It detects, freezes, falls back to the
last checked state, resumes and logs the cause.

- A failing sample is not committed. Adaptation freezes, the checked state is
  restored during the next sample (whose update is skipped and whose estimate
  is zero), and the filter resumes. After a restore the predictor and gain
  updates run, but the estimate stays zero and the weights unchanged until
  the window holds TAPS consecutive new samples, because the restored window
  and the new samples are not consecutive.
- A running filter that fails the likelihood or backward-mismatch check
  alone (cause bits 0 and 3, no other bit) has drifted in its recursions,
  and the checked state carries the same drift (DR-18). Its rollback is
  therefore followed by one predictor re-init slot, the same one that is
  used when excitation returns. The predictors, gain, energies, gamma and
  window start afresh, the restored weights are kept, and the estimate stays
  zero with the weights held until TAPS new samples have entered. Every
  other rollback is made without a re-init.
- A filter that is still initialising or restoring has not run long enough
  to drift, so such a failure there rolls back alone, to a checkpoint that
  its predictors have already passed. A re-init would only return them to
  the same young state. In the bench case ``overrun``, where a saturating
  basis makes young predictors fail, a re-init at that point gave 10 cold
  restarts in 66 samples in the block model, while the rollback alone
  settles at once.
- A second failure within ``REPEAT_WINDOW`` samples of a rollback restarts
  cold (``CAUSE.repeat``).
- A failing power window restarts cold, because by the time it trips the
  committed checkpoints already hold the bad weights. The power window is
  cleared at every rollback and cold restart.
- A failure with no valid checkpoint restarts cold.
- Every rollback and cold restart records the cause and sets ``IRQ[0]``.

The repeat window counts from the rolled-back sample, with or without a
re-init. The restore and re-init slots run no check, so the window already
covers every checked sample after the re-init, and ``REPEAT_WINDOW`` keeps
one meaning for every rollback. A drift that returns within the window shows
that the re-init has not cured it, and the requirements then ask for a cold
restart. Starting the window after the re-init would only move its end by
two samples.

A cold start sets w = 0, a = b = 0, the gain to 0, gamma to 1,
``beta_i = INIT_ENERGY`` and ``alpha_i = lambda^TAPS INIT_ENERGY``, clears the
window and leaves no transition pending. The checkpoint is invalid until the next committed sample.

Low excitation. With a carrier off or traffic not yet started, every basis
channel is near zero and the energies would decay below the floor after
about 9,000 samples, which would roll back forever. When the excitation
window falls below ``EXC_THRESHOLD`` the filter therefore freezes without a
rollback or an interrupt. It keeps the weights and goes on using them, and
the window still takes each basis. When excitation returns, the predictors,
gain, energies, gamma and the window are re-initialised and the weights kept.
The estimate is then held at zero and the weight update off until TAPS new
samples have entered, since a full window with a fresh gain would fail the
backward-error check at once.

Streams and pairing
-------------------

The downlink words of each carrier are written to its alignment line at the
write count modulo 256. At the first uplink transfer after enable each
carrier's write count is latched as ``offset_k``, and uplink sample n then
pairs with word ``offset_k + n - delay_k``. The interface gives the exact
rules, and the design reasons are these.

- The estimate for sample n + 1 is formed during the update of sample n, so
  its words are read early in that update, 8 cycles after the transfer, by
  which time a word accepted just before the transfer has reached the
  memory. The write count is the
  index of the next word to be written, so with ``delay_k >= 2`` the word for
  n + 1 was written during update n - 1 at the latest, whatever the downlink
  phase. A delay of 1 would race the word of the current update.
- The line holds 256 words. At the largest delay of 255 the paired word lies
  at most 255 words behind the write count, so it is never overwritten while
  the downlink keeps pace with the uplink.
- The single port gives writes priority. A carrier delivers at most 8 words
  back to back, so the paired read waits at most 8 cycles, well inside the
  60 cycles in which the engine must receive the basis.
- The block never waits for the downlink. A word that is not yet written
  gives a zero basis (underrun). The zero is shifted into the window and the
  predictor, gain and energy updates run on it, so the gain stays matched to
  its window, and only the weight update waits until the zero has left the
  window.
- A word already overwritten (overrun) keeps the offsets and the sample
  number. Re-latching the pairing would pair old uplink samples with current
  writes and misalign the carriers for good. Samples pass with a zero
  estimate until their words are present again, and the filter then
  restarts cold.

During BIST the downlink words are accepted and discarded.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - clocks
   * - ``clk_core``
     - 921.6 MHz, or 983.04 MHz in the faster grade
     - datapath, memories, BIST, register file, monitor
   * - ``clk_ring``
     - 100 MHz, asynchronous
     - the ring node only
   * - ``clk_scan``
     - 100 MHz, asynchronous
     - both trees in shift mode

The two speed grades differ only in the core period. The update takes 110
cycles in both, so at 983.04 MHz the block waits 18 idle cycles for the next
sample instead of 10. Every bound of the constraints that is one core
period follows the grade: 1.085 ns at 921.6 MHz, 1.017 ns at 983.04 MHz
(983.04 MHz is 1.01725 ns, and the period is rounded down). The port budgets
are external delays and do not change.

A ``pimc_clock_mux`` at the root of each tree selects ``clk_scan`` when
``test_mode`` is 1. The two functional clocks meet only at these crossings,
each through a ``pimc_sync``.

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - stages
   * - register request (address, data and direction held stable)
     - ``clk_ring``
     - ``clk_core``
     - 3
   * - register acknowledge (read data and status held stable)
     - ``clk_core``
     - ``clk_ring``
     - 2
   * - core reset state
     - ``clk_core``
     - ``clk_ring``
     - 2
   * - interrupt line register (``IRQ[0]`` and not ``irq_mask``) to ``irq_divergence``, in release 1.2 ``IRQ[0]`` itself
     - ``clk_core``
     - ``clk_ring``
     - 2

Clock gates (``pimc_clock_gate`` around the kit's ICG) are placed per lane,
for the scalar unit, the basis generator, BIST, the checkpoint path and each
macro clock pin. Inside these, each of the scalar unit's 40 registers and
each of the eight gain words of a lane has a gate of its own, enabled by a
reset, a restore or clear, or a write of that register, so the register
holds without a multiplexer and its clock stops between writes. The block
has 85 gates. Each gate's enable is its functional enable OR the domain's
synchronised reset, so the synchronous reset reaches the gated flops. The
gate's test enable is ``scan_en``.

Resets
------

Each of ``rst_core_n`` and ``rst_ring_n`` goes through a three-stage
``pimc_reset_sync`` in its own clock, which asserts ``rst`` asynchronously and
releases it on the third edge after the pin rises. Every other flop resets
synchronously from that ``rst``, because ASAP7 has no scan flop with an
asynchronous reset. The stream ``tready`` outputs are ANDed with the
asynchronous ``rst``, so they drop at the pin without waiting for a clock.

Minimum length. The synchroniser holds ``rst`` for at least two full cycles
of its own clock after the pin is released, whatever the pulse width, so the
local domain is always covered. The minimum length is set by what the reset
must reach in the other clock before it ends.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - item
     - ``rst_core_n``
     - ``rst_ring_n``
   * - assertion at an arbitrary phase, the first edge may be lost
     - 1 ``clk_core``
     - 1 ``clk_ring``
   * - clock-gate latch opens on ``rst``
     - 1 ``clk_core``
     - none (the ring node is not gated)
   * - deepest pipeline cleared (every stage resets at the same edge)
     - 1 ``clk_core``
     - 1 ``clk_ring``
   * - other domain sees the reset (phase, two synchroniser stages, then the ring node drops its request)
     - 4 ``clk_ring``
     - 4 ``clk_core`` (request synchroniser and one edge)
   * - local total
     - 3 ``clk_core`` (3.3 ns)
     - 2 ``clk_ring`` (20 ns)
   * - crossing total
     - 4 ``clk_ring`` (40 ns)
     - 4 ``clk_core`` (4.3 ns)
   * - minimum
     - 40 ns
     - 20 ns

For the core reset the crossing dominates. The ring node must see the
core reset through its synchroniser and drop a raised request before the
core leaves reset, otherwise the core would take that request after the
release and perform an access that the ring has already failed. The request
synchroniser in the core is held in reset meanwhile, so it cannot pass the
request early. The deepest core pipelines (the 21-cycle basis generator, the
lane pipelines and the 120-cycle sample schedule) add nothing, because every
stage resets at the same edge and no pipeline restarts on its own after the
release.

The derivation holds from any start state. The assertion sets the
synchroniser flops directly, and every other flop, including the crossing
and synchroniser stages, is then cleared by ``rst`` at the edges counted
above, so nothing that was held before the reset decides the outcome.

For the ring reset the local part dominates. The request falls at the first
ring edge and the crossing bus is cleared one edge later, which the
synchroniser's release covers. The core sees the request fall within 4 core
cycles, long before the ring node can raise a new request, which needs the
release (3 ring cycles) and a complete request frame (4 ring cycles).

Each reset alone

- ``rst_core_n`` clears the datapath, the streams, the status and the
  register file, so the configuration returns to its defaults and the filter
  is disabled. From release 1.3 on this includes ``irq_mask`` and the
  interrupt line register. Samples in the stream registers and the output
  stage are lost. The alignment memory contents stay but the write counts
  restart at zero. The ring node keeps forwarding frames and answers
  accesses for this node with status error until it sees the core out of
  reset.
- ``rst_ring_n`` clears only the ring node. The configuration, the filter
  and the streams go on, and ``irq_mask`` (from release 1.3 on) is kept. A
  frame passing through the node is lost, and ``irq_divergence`` is low
  until the synchroniser has passed the interrupt line register again
  (``IRQ[0]`` in release 1.2).
- Both together behave as the core reset, and the order of the two releases
  is free.

The outcome of an access in each phase of the handshake is tabled in the
interface. In every phase an access is performed once or not at all, because
the core performs it in one cycle on the synchronised request and only a
request seen high by the core is performed.

Interrupt mask
--------------

The divergence interrupt has a mask. Release 1.3 added it as a metal-only
change on release 1.2's routed database with its spare cells. Release 1.4
has it in the RTL (section RTL freeze) and behaves as release 1.3 at every
port and register. Apart from the mask, the delay of its line and
``VERSION`` the block behaves as release 1.2. The interface gives the
register bits and the pin (section Divergence interrupt).

- ``CTRL`` gains a set and clear pair for the new ``irq_mask``. A write with
  bit 5 at 1 sets the mask, a write with bit 6 at 1 clears it, and a write
  with both bits at 0 leaves it unchanged. A write with both bits at 1
  clears it. Bits 0 to 4 keep their release 1.2 meaning in every such write,
  so a write of 0x23 sets the mask and writes enable and adapt to 1.
- A read of ``CTRL`` returns the mask in bit 5 and 0 in bit 6. Bits 0 and 1
  read enable and adapt as before, and the other bits read 0.
- ``IRQ[0]`` is set, read and cleared exactly as in release 1.2 whatever the
  mask.
- A new core register, the line register, holds ``IRQ[0]`` and not
  ``irq_mask``. ``irq_divergence`` is the line register through the existing
  two-stage synchroniser in ``clk_ring``. Clearing the mask while ``IRQ[0]``
  is set raises the line, and setting the mask while the line is high drops
  it.
- ``VERSION`` reads 0x0002 (0x0001 in release 1.2), so that software can tell
  whether the mask exists before it writes bits 5 and 6.
- The reference model does not see the mask, because it models the filter
  outputs and not the interrupt line.

The mask is a set and clear pair, not a plain read-write bit, because
software of release 1.2 writes 0 to bits 5 and 6 and would clear a plain
bit. With the pair, a driver in that style that disables, enables, restarts
or starts BIST through ``CTRL`` never undoes the mask (DR-29 of *Design
review*, section Review of the release 1.3 plan).

The line has a register of its own so that the synchroniser samples a flop
and never the gate that combines ``IRQ[0]`` with the mask. That register
costs one ``clk_core`` cycle. A change of ``IRQ[0]`` or ``irq_mask`` at a
``clk_core`` edge reaches the line register at the next edge. The first
synchroniser stage may then miss one ``clk_ring`` edge to the phase, and
the two stages take two more. ``irq_divergence`` therefore rises or falls
within 1 ``clk_core`` cycle plus 3 ``clk_ring`` cycles of that edge (31.1
ns), where release 1.2 gave 3 ``clk_ring`` cycles from the change of
``IRQ[0]``.

Resets. The core reset clears ``irq_mask``, ``IRQ`` and the line register
at the same edge, so ``irq_divergence`` falls within 1 ``clk_core`` cycle
plus 3 ``clk_ring`` cycles of the assertion. The ring reset alone does not
touch the mask. ``irq_divergence`` is low during a ring reset and follows
the line register again after it. Neither register adds to the minimum reset lengths
of section Resets.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - clocks
     - use
   * - ``func``
     - 0
     - ``clk_core``, ``clk_ring``
     - filtering, register access, BIST
   * - ``shift``
     - 1
     - ``clk_scan`` on both trees
     - scan shift

Within ``func`` the block is disabled, running (with its hold, freeze and
restore states) or in BIST, as set through ``CTRL``.

Scan
----

The block has full scan on eight chains, ``scan_in[k]`` to ``scan_out[k]``.
Flops are swapped to scan flops after the floorplan and the chains are
stitched by location after the first global placement. In shift mode both
trees run on ``clk_scan`` through their clock muxes, so every scanned flop
shifts on one clock. The chains do not mix the core and ring trees, which
keeps hold between the trees out of the shift paths. Chains 0 to 6 hold the
core flops, balanced to within one flop, and chain 7 holds the ring-domain
flops.

- The reset synchroniser flops are not scanned, because they have an
  asynchronous set. In shift mode each synchroniser output follows its reset
  pin, so the tester holds every domain reset.
- ``scan_en`` drives the test enable of every clock gate, so gated flops
  shift.
- The scan ports stand in the RTL with ``scan_out`` tied low and are
  reported as inserted.

A scan shift simulation through every chain on the final netlist is part of
sign-off.

Memory BIST
-----------

One March C- controller on ``clk_core`` drives a broadcast bus to every
macro wrapper (eight at ``LANES`` = 3). The March runs the elements up w0, up r0 w1, up r1 w0, down
r0 w1, down r1 w0 and up r0 over 256 addresses, twice (data background 0,
then 1). The 64-word macros ignore addresses 64 and above. Each read is
compared in its wrapper, which keeps a sticky fail flag.

A run takes 2 x 10 x 256 = 5,120 operation cycles plus 8 cycles of drain,
about 5.6 us. BIST owns every macro port while it runs, which is why the
downlink words are discarded. It is started and read over the ring while the
filter is disabled, and a bench run on the final netlist shows it.

Floorplan
---------

.. code-block:: text

                          north
   +---------------------------------------------------+
   |    [C0]  [L0][C1]  [L1][C2]  [L2]                 |  lane memories
   | A0 |   lane 0   |   lane 1   |   lane 2   |       |
   | A1 |======= window, gather, broadcast ====| out   |
   |basis       scalar unit, sequencer         | stage |
   |            monitor, rescue                |       |
   |  ring node, registers, crossings, BIST, resets    |
   +---------------------------------------------------+
     west: dl0_, dl1_    south: ring_, irq_, test, clocks    east: ul_in_, ul_out_

The floorplan follows the data flow from west to east.

- Each lane's checkpoint (C) and live (L) memories sit at the north edge
  above its logic, flush with the core edge. The checkpoint memory is
  mirrored so that both pin edges face the lane's own channel of at least
  14 um, because narrower rows beside a macro get no tap cells. The live
  memory of one lane abuts the checkpoint memory of the next, back to back.
- The alignment memories (A0, A1) sit at the west edge with their pins
  facing the basis generator.
- The lanes stand side by side and the scalar unit sits below their middle,
  so the gather and broadcast buses run east to west on M4 and M6 and not
  along the thinned M7.
- Pins on the west and east edges are on M4 and M6, and on the south edge on
  M5, grouped by interface in data-flow order.

Pin counts are small against the edges: 68 pins on the west edge, 68 on the
east and 42 on the south.

Unit regions

From release 1.2 the lanes, the regressor and the scalar unit are placed in
fenced regions in the topology of the drawing above. A fence keeps its
members inside and every other cell outside, in global and detailed
placement alike. ``flow/regions.tcl`` finds each unit by its hierarchical
name and computes its boxes from the core outline and the memory positions,
so another outline or lane count follows.

- Each box holds its unit's cells after the scan swap (scan flops
  included), with 6.2% on top for the tree, repair and hold cells that
  release 1.1 added between the scan swap and the final layout (13,296 to
  14,120 um^2), at no more than the placement density of 0.62. The script
  stops on a box that would be fuller, and on a remainder outside the
  fences that would be.
- The lanes share a band across the core east of the alignment memories.
  At the height of the memory row each lane owns the strip from its
  checkpoint memory to its live memory, split where one lane's live memory
  abuts the next lane's checkpoint memory, so lanes 0 and 2 take the strips
  at the ends of the row. Below the row a common depth is shared out across
  the band from the west, in proportion to what each lane still needs.
- The regressor band runs under the whole lane band, because the regressor
  broadcasts to every lane.
- The scalar unit is one box under the regressor band, centred on the lane
  band so that the gather from each lane is of about equal length. Its
  width follows from its area and the depth left above the south band.
- The south band holds control, the ring node, register file, crossing,
  BIST and resets in front of the ring pins. These units, the basis
  generator and alignment lines beside the alignment memories and the
  output stage at the east edge stay free, because placement keeps each of
  them in one piece.

.. list-table::
   :header-rows: 1

   * - region
     - boxes (x0, y0, x1, y1 in um)
     - cells after the scan swap
     - area with share
     - free area of the boxes
   * - ``lane_0``
     - 11.556, 109.890, 84.166, 139.050 and 11.556, 79.380, 65.178, 109.890
     - 1,854 um^2
     - 1,969 um^2
     - 3,176 um^2
   * - ``lane_1``
     - 84.166, 109.890, 120.866, 139.050 and 65.178, 79.380, 145.908, 109.890
     - 1,743 um^2
     - 1,851 um^2
     - 2,986 um^2
   * - ``lane_2``
     - 120.866, 109.890, 194.616, 139.050 and 145.908, 79.380, 194.616, 109.890
     - 1,758 um^2
     - 1,867 um^2
     - 3,059 um^2
   * - ``regressor``
     - 11.556, 71.820, 194.616, 79.380
     - 798 um^2
     - 847 um^2
     - 1,384 um^2
   * - ``scalar``
     - 28.512, 12.150, 177.660, 71.820
     - 5,194 um^2
     - 5,516 um^2
     - 8,900 um^2

The lane band is thus 59.7 um deep, the regressor band 7.6 um and the
scalar unit 149.1 um wide and 59.7 um deep, over a south band of 10.5 um.
The cells outside the fences fill what remains to 0.47. Note that the tree
builder keeps its buffers out of every fence, so the clock tree stage takes
the fences off for the tree alone and puts them back with the same boxes
and members before any repair. A cell that a tree or repair step places in
a box joins that region before each legalisation.

Clocking in the floorplan

- ``clk_core`` and ``rst_core_n`` enter on the south edge at about a third
  of its width, below the scalar unit, so the root of the core tree and its
  clock mux sit near the middle of the lanes.
- Each clock gate is placed with the logic it serves. The lane gates sit in
  their lanes and the macro gates beside their macros, so every gated
  subtree stays local and the shared tree above the gates is short.
- ``clk_ring`` serves only the ring node, the ring side of the crossing
  and the ring reset synchroniser, which sit beside the ring pins in the
  south strip. Its tree is small and does not reach the datapath.
- The stream ports are timed from the mean ``clk_core`` arrival, so the
  stream registers on the west and east edges must see a latency close to
  that mean. The tree is built with its skew bounded for this reason.

Power grid and bumps
--------------------

Bumps stand at ``(25 + 50 i, 25 + 50 j)`` um from the lower-left corner of the
die, VDD in even columns and VSS in odd ones, and a site is used only where
its whole 20 um square lies on the die. The bump map is written by a script
from the outline and handed over as a view. On the die of 202.12 x 144.37 um
(section Derived sizes and margins) this gives

.. list-table::
   :header-rows: 1

   * - column
     - x (um)
     - net
     - bumps (y = 25, 75, 125 um)
   * - 0
     - 25
     - VDD
     - 3
   * - 1
     - 75
     - VSS
     - 3
   * - 2
     - 125
     - VDD
     - 3
   * - 3
     - 175
     - VSS
     - 3

so each rail has six bumps. The plan's outline of about 150 x 107 um had
only three columns and two rows, which left VSS with two bumps against four
on VDD, and the grid and the IR allocation were first laid out for that
case.

- Each bump is a block supply pin on M9, about 20 um square, built from M9
  straps no wider than the layer's 2 um maximum. Sign-off feeds each net
  over these pins.
- M1 and M2 carry the rails, M5 and M6 the straps. M8 and M9 carry power only
  and are dense. M9 carries one net under each bump column and VSS
  elsewhere, and M8 has two VSS straps to each VDD strap. That bias was
  needed when VSS had half the bumps, and with equal bump counts it is kept
  as margin on VSS.
- M7 straps lie only between reserved tracks and are single-track, 32 nm
  wide, because a wider M7 wire needs 72 nm spacing, which does not fit
  between two reserved tracks.
- The macros get their own M5 grid down to their M4 supply pins. Via arrays
  use the cut pitches that the kit requires at M6 to M7 and M8 to M9.

M7 reservation. Every third M7 track is kept free of all block metal, signal
and supply, for the top level's antenna-path buses. M7 is vertical with a
64 nm pitch and its tracks are counted from the die origin (offset 16 nm),
and the tracks with index 0 modulo 3 are reserved. The router gets only the
other two tracks, and a project script proves the reserved tracks empty on
the routed layout.

Known limits
------------

- Carriers wider than about 1.5 MHz occupied bandwidth alias in the
  fifth-order channels (section Basis generator).
- Narrow carriers make the three basis channels nearly collinear over the
  memory of the filter, and the numerical error of the recursions grows
  until the likelihood or mismatch check fires. The rescue answers with a
  rollback and a predictor re-init, which keeps the weights. In the block
  model's run of the synthetic case (*Filter engine*, section Convergence)
  carriers of 1.5 MHz at the default ``LAMBDA`` of 7 took 12 such rescues in
  20,000 samples and no cold restart. Each rescue passes 6 samples with a
  zero estimate, and these set the mean suppression of that run (40.7 dB,
  against 55.5 dB over the samples with an estimate). A ``LAMBDA`` of 9 makes
  the rescues rarer but is not needed to keep the filter converged.
- After an overrun the filter stays frozen until the downlink falls back
  behind the paired reads.

Derived sizes and margins
-------------------------

Outline. The core holds the cell area and the macro area at 54% utilisation
with a width to height of 1.4. The figures are those of the floorplan of
the frozen RTL of release 1.1 at ``LANES`` = 3. From release 1.4 on they
are fixed settings of the floorplan and no longer follow the netlist
(section RTL freeze).

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - macro area, 2 x 8.36 x 42.0 + 6 x 8.36 x 28.0
     - 2,107 um^2
   * - cell area after synthesis (83,408 cells, 0.146 um^2 each)
     - 12,177 um^2
   * - core area A, (cells + macros) / 0.54
     - 26,451 um^2
   * - core width, ``sqrt(1.4 A)``, rounded to the site
     - 192.46 um
   * - core height, ``sqrt(A / 1.4)``, rounded to the row
     - 137.43 um
   * - die, core width plus 2 x 2.16 um, at 1.4:1
     - 196.776 x 140.554 um

The die carries the 1.4:1 ratio, because the chip level places the block by
its die. Side margins of 2.16 um and a bottom margin of six rows (1.62 um)
keep the rows on the kit's track patterns and leave room for the edge pins.
The top edge has no pins, so its margin is what the ratio leaves. The core
itself is 1.4004:1. The die area of release 1.0 (29,415 um^2) stands in the
limits as a ceiling, and release 1.1's die is 27,657 um^2.

Bumps. A bump site needs its whole 20 um square on the die, so the third
row (y = 125 um) needs a die 135 um high and the fourth column (x = 175 um,
VSS) one 185 um wide. Release 1.1's die of 196.776 x 140.554 um keeps all
twelve sites of release 1.0, six per rail in two columns each, at the same
positions from the die's lower-left corner. No site is cut by the die
edge, so the IR trial that a die under 189 um wide would need was not
required.

IR drop. The requirement is 3% per rail at 1.25 times peak-workload power.
Static drop is linear in current, so this equals 2.4% at 1.0 times, and the
limit is set so. At the 0.7 V supply that is 16.8 mV per rail.

The first allocation put standard cells at about 15 to 20 mW at the peak
workload and the macros at a fixed 11.2 mW, about 30 mW or 43 mA per
rail. VSS then carried that current through two bumps (about 21 mA each)
and VDD through four (about 11 mA each), and the farthest cell from a VSS
bump was nearly twice as far as from a VDD bump, so VSS took the larger
share in the bumps and top metals. At ``LANES`` = 3 the macros take 8.8 mW
(6 x 1.2 mW + 2 x 0.8 mW), and an IR trial on the placed grid (run record
*IR-drop trial on the placed grid*) estimated the cells at 45.4 mW at TT,
about 54 mW in all or 77 mA per rail. That is about 13 mA per bump on either
rail, and the two rails now see the same bump geometry, so each gets the
mean of the plan's two shares.

.. list-table::
   :header-rows: 1

   * - part of the path
     - plan, VSS (mV)
     - plan, VDD (mV)
     - ``LANES`` = 3, each rail (mV)
   * - bumps, M8 and M9
     - 10.0
     - 6.0
     - 8.0
   * - M7 to M5
     - 3.0
     - 4.0
     - 3.5
   * - M1 and M2 rails
     - 2.0
     - 3.0
     - 2.5
   * - margin
     - 1.8
     - 3.8
     - 2.8
   * - total (2.4% of 0.7 V)
     - 16.8
     - 16.8
     - 16.8

The trial, with guessed activity and a trial clock tree, gave a worst
drop of 10.9 mV (1.56%) on VDD and 8.7 mV (1.24%) on VSS. These are
estimates. The first full pass on the final netlist measures both rails and
moves strap widths, not the total of the allocation. The kit's Liberty gives the macros a placeholder
clock energy of about 5 mW per 64x64 at 921.6 MHz. The flow therefore hands
sign-off a run-time copy of each macro's Liberty with the internal power
groups removed and every timing arc unchanged, so that each macro counts
exactly its fixed figure.

Timing at SS. The setup corner is SS, 0.63 V, 100 C, and hold is also met
at FF.

.. list-table::
   :header-rows: 1

   * - item
     - 921.6 MHz, ps
     - 983.04 MHz, ps
   * - period
     - 1085
     - 1017
   * - setup uncertainty
     - -33
     - -33
   * - 5% derate on the path
     - -54
     - -51
   * - clock to Q (DFFHQNx1, LVT, SS, moderate load)
     - -75
     - -75
   * - setup (DFFHQNx1, LVT, SS)
     - -20
     - -20
   * - skew left in the tree
     - -50
     - -50
   * - logic per stage
     - about 850
     - about 790

Every multiply takes at least two register stages, every memory output is
registered before use, and the lane-to-scalar transport has its own
register stages. LVT is the default, and SLVT is used only where needed, on
at most 25% of the cells.

Port budgets. Delays count from the mean clock arrival, so port registers
must sit near that arrival. Every stream input goes straight into a
register and every stream output comes from one, with one AND gate for the
reset on ``tready``.

.. list-table::
   :header-rows: 1

   * - ports
     - external delay
     - left inside the block at SS
   * - ``dl*`` inputs
     - 540 ps
     - about 480 ps to the first register
   * - ``ul_*`` inputs
     - 430 ps
     - about 590 ps to the first register
   * - ``ul_*`` and ``dl*_tready`` outputs
     - 480 ps
     - about 540 ps from the clock pin, clock to Q included
   * - ``ring_*``, ``irq_*`` (``clk_ring``)
     - 4.5 ns
     - about 5.4 ns
   * - ``scan_*`` (``clk_scan``)
     - 4.5 ns
     - about 5.4 ns

The internal figures are the period less the external delay, the setup
uncertainty and about 30 ps of setup and derate.

RTL freeze
----------

The RTL is frozen at commit 05526af. It is the RTL of 0e12984 with
release 1.3's interrupt mask folded in (section Interrupt mask) and with
the engine holding ``LAMBDA``, ``INIT_ENERGY`` and ``GAMMA_MIN`` for a
whole command (*Filter engine*, section Commands), and has no
other change. A later RTL change needs a reason from a report, a review
finding or a failing test, and is listed with that reason in the run
records.

Release 1.0 froze the RTL at commit 9b2c1ab, with a die of 202.122 x
144.373 um and a core of 197.802 x 141.210 um. Release 1.1 lifted the
freeze for two exact changes from the count of the engine by part (run
record *Engine area and power recovery*): the three-multiplier complex
products (a96eda1) and the clock gates of the held registers (0e12984).
The RTL was then frozen at commit 0e12984, with a die of 196.776 x
140.554 um and a core of 192.456 x 137.430 um. The specification's limits
hold the die area to release 1.0's 29,415 um^2 as a ceiling and the
sign-off configuration holds the core area to release 1.1's, so a later
layout can't grow either.

Release 1.3 left those sources as they were and kept the mask as a patch
that its build applied to a copy, so that the frozen sources still rebuilt
release 1.2 exactly. Release 1.4 applies that patch to the register file,
the top, the model, the testbench and the ring case, and lays the block
out again from synthesis. Synthesis of b274d7f gives 83,770 cells against
release 1.2's 83,416, as release 1.3's reference synthesis did. At 54% that
would give a larger core and move every south pin, so from release 1.4 on
the outline no longer follows the netlist. The floorplan takes the die and
core of 0e12984 as fixed settings, and every pin keeps its place, layer and
order, so that the chip level can take the new base into the same
footprint.

Release 1.6 lifts the freeze of b274d7f for that one change, whose reason
is a failing test of the engine unit bench (run record *Release 1.6 layout
runs*), and lays the block out again from synthesis in the same outline.
