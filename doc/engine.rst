Filter engine
=============

The engine (``pimc_engine``) runs the multichannel fast transversal RLS
filter with sequential channel processing. The three basis channels are
interleaved into one regressor of length ``L = 3 * TAPS``. Each sample takes
three single-channel order updates, one per channel, then the weight update
and the estimate for the next sample. ``model/ftf.py`` is the reference, bit
for bit, and ``model/schedule.py`` is the schedule that the sequencer runs.

Algorithm
---------

Write ``s(3n + i) = c_i(n)`` for the interleaved basis. Stage ``i`` of sample
``n`` extends the regressor ``X_{i-1}`` by ``s(3n + i)`` and drops
``s(3n + i - L)``, which is channel ``i``'s oldest word, so the vector after
stage 2 is ``X(n)``, the regressor of the joint process. Each stage has its
own forward predictor ``a_i``, backward predictor ``b_i``, energies
``alpha_i`` and ``beta_i``, and passes the a priori gain ``k`` and the
likelihood variable ``gamma`` on to the next stage. Forgetting is applied
once per sample, so every stage solves its own exponentially weighted
problem with ``lambda = 1 - 2^-s`` (register ``LAMBDA``).

The engine stores every vector conjugated, so that all lane operations are
plain complex products. With ``r_alpha = 1 / (lambda alpha_i(n-1))`` and
``r_beta = 1 / (lambda beta_i(n-1))``, stage ``i`` computes:

#. ``ef = x_new + a_i . X_{i-1}`` (forward error, direct dot)
#. ``c = conj(ef) r_alpha`` and the extended gain ``t = k + a_i c``; the
   extended vector is ``[c, t]`` and its last element is ``t[L-1]``
#. ``a_i = a_i - k (gamma ef)`` with the previous stage's ``gamma``, and
   ``alpha_i = lambda alpha_i + gamma |ef|^2``
#. ``eb = x_old + b_i . X_i`` (backward error, direct dot) and
   ``ebg = lambda beta_i conj(t[L-1])`` (the same error derived from the gain)
#. ``1/gamma = 1/gamma + (|ef|^2 r_alpha - |eb|^2 r_beta)``, then ``gamma``
   by one reciprocal
#. ``k = [c, t[0..L-2]] - b_i t[L-1]`` (gain update with the shift)
#. ``b_i = b_i - k gamma (1.5 eb - 0.5 ebg)`` and
   ``beta_i = lambda beta_i + gamma |eb|^2``
#. ``r_alpha`` and ``r_beta`` for the next sample

After stage 2 the weights take ``w = w + k gamma e`` with
``e = d(n) - y(n)``, the window takes ``c(n+1)``, and ``y(n+1) = w . X(n+1)``.

We feed the difference of the two backward errors back into the backward
predictor only (factor 1.5 on the direct error). Feeding it into the gain's
last element instead diverged within a few hundred samples on the
interleaved regressor in double-precision trials (run outside the model).
The form above kept the two errors equal to within 1e-15 over 40,000 samples
of a single channel and within 1e-12 over 16,000 samples of the interleaved
regressor with 3.8 MHz carriers. The likelihood variable uses the direct
backward error, so the reciprocal does not wait for the extended gain.

The forward energies start at ``lambda^TAPS`` times ``INIT_ENERGY`` and the
backward energies at ``INIT_ENERGY``. This is the exact prewindowed start of
the recursions. With equal starting energies the two backward errors part
from the first samples on and the filter diverges.

Formats
-------

.. list-table::
   :header-rows: 1

   * - quantity
     - format
     - where
   * - basis words ``c_i``
     - 18-bit I/Q, value ``v * 2^-17``
     - window flops
   * - ``a_i``, ``b_i``, gain ``k``
     - 32-bit I/Q, value ``v * 2^-24``
     - live memory, lane flops
   * - weights ``w``
     - 32-bit I/Q, uplink LSBs per unit basis, value ``v * 2^-14``
     - live memory
   * - ``INIT_ENERGY``, ``GAMMA_MIN``
     - unsigned, value ``v * 2^-16``
     - registers
   * - scalars
     - 25-bit signed mantissa per part, shared 10-bit exponent
     - scalar unit
   * - scalar operand of a lane
     - 18-bit signed mantissa per part, shared exponent
     - broadcast
   * - lane product
     - 32 x 18 complex, exact (51 bits per part), from three real products
     - lane
   * - lane dot sum
     - exact sum of four products (53 bits per part)
     - lane
   * - estimate
     - 17-bit signed I/Q, uplink LSBs
     - scalar unit

A scalar is ``(re, im, e)`` with value ``(re + j im) 2^e``. It is normalised
when the wider of its two parts needs exactly 25 bits in two's complement
(18 bits for a lane operand). Zero is ``(0, 0, 0)``. An exponent below -512
flushes to zero and one above 511 saturates the mantissa.

Rounding and saturation
-----------------------

Every rounding is round half up, ``(v + 2^(n-1)) >> n`` with an arithmetic
shift. The rules below are all of them.

- Normalise: shift both parts by the same amount so that the wider one needs
  25 bits, rounding on a right shift. If rounding carries into a 26th bit,
  shift once more with rounding.
- Multiply: the exact complex product of the mantissas (with any conjugate
  and negation applied first, exactly), exponents added, then normalised.
  A real multiply drops the imaginary part before normalising.
- Add: the operand with the larger exponent is kept, the other is shifted
  left to align exactly and added. If the exponents differ by more than 30
  the smaller operand is dropped. The sum is normalised. An exponent offset
  on the second operand gives ``lambda a = a - a 2^-s`` and ``1.5 a``.
- Reciprocal: from a 64-entry seed table on the six bits below the leading
  one, giving ``round(2^12 / f)`` for the interval midpoint ``f``, then two
  Newton-Raphson steps ``y = y (2 - m y)`` with ``m y`` in 48 bits,
  ``2 - m y`` rounded to 25 bits and ``y`` rounded to 25 bits. A zero or
  negative input returns the largest positive scalar.
- Dot sums enter the scalar unit exactly: the error dots with the window word
  ``x << 24`` added and exponent -41, the gain word ``t[L-1]`` with exponent
  -24, and ``d - y`` with exponent 0.
- Lane operand: the scalar normalised again to an 18-bit mantissa.
- Lane update: ``C + round(A M 2^-(f - e))`` per part, where ``M, e`` is the
  lane operand and ``f`` is 0, or 10 for the weights. The gain update negates
  the product exactly before rounding. A negative shift saturates every
  nonzero part. The sum saturates to 32 bits.
- The gain element ``c`` that enters lane 0 is the lane operand ``c`` rounded
  to 32 bits at ``2^-24`` with saturation.
- The estimate is the weight dot rounded by 31 bits and saturated to 17 bits.

Any saturation in a lane (or in the conversion of ``c``) during a sample
sets flag 4.

Checks
------

Each stage is checked as it runs, and the flags of the three stages are
ORed into ``flags`` with ``done``. They stay zero for a sample whose stages
did not run. A comparison is the sign of the scalar difference, which is
exact.

.. list-table::
   :header-rows: 1

   * - flag
     - condition
   * - 0
     - ``1/gamma < 1 - 2^-16``, or ``gamma <= GAMMA_MIN * 2^-16``
   * - 1
     - a new ``alpha_i`` or ``beta_i`` is not positive, or is below
       ``2^-41`` (exponent below -64)
   * - 2
     - a new ``alpha_i`` or ``beta_i`` has an exponent above 8 (value of
       ``2^32`` or more)
   * - 3
     - ``|eb - ebg|^2 > lambda beta_i 2^-(s+3)``, which is about one eighth
       of the backward error power
   * - 4
     - a lane saturated

Datapath
--------

Every lane runs the same operation on its own slot in the same cycle, so
one lane operation is issued per cycle and every macro sees at most one
read and one write per cycle.

- Lane (``pimc_lane``): live memory with two banks of 28 words (state
  ``n-1`` is read, state ``n`` written), checkpoint memory with two banks of
  32 words (28 state words and the four gain words), and the gain in two
  banks of four words. Stage 1 writes the bank that holds the last stage's
  gain and stages 0 and 2 the other one, so each stage reads the bank the
  stage before wrote; the engine flips this parity after an update whose
  stages ran. An operation issued in cycle ``t``
  reads the memory in ``t``, registers the operands in ``t+1``, multiplies in
  ``t+2``, forms the complex sum in ``t+3``, accumulates or scales in
  ``t+4`` and adds and saturates in ``t+5``, which writes the gain. The
  memory write is presented in ``t+6``. Slot 0 of the gain update takes the
  shifted word from slot 3 of the lane before, and lane 0 takes ``c``.
- Scalar unit (``pimc_scalar``): 40 registers, each written by one unit
  only, and four units: multiplier (5 cycles from issue to a readable
  result), adder (5), reciprocal (11) and lane-sum normaliser (3). Lane sums
  pass the lane's output register and a transport register and are added in
  one stage, eight cycles after the issue of the last slot. A broadcast
  operand is read one cycle before the lane operation that uses it and
  passes two registers on its way.
- Sequencer (``pimc_sequencer``): steps through the program ROM
  (``pimc_engine_program``, written by ``model/schedule.py --rtl`` with the
  register map ``pimc_engine_map``), one word per cycle.
- Regressor (``pimc_regressor``): the window in flops, the basis held from
  ``basis_valid`` until the shift, and the checked copy.

Clock gates: one per lane (running, BIST or reset), one for the scalar unit
and regressor (running, a command, ``basis_valid`` or reset) and one for the
checkpoint copies (a commit or reset).

Schedule
--------

The chain that bounds an update is the extended gain of each stage, its last
element through the gather, and the gain update that the next stage's
extended gain needs, about 18 cycles per stage. The dots of all three stages
come first, and the predictor updates fill the gaps of the chain. Each read
of a gain bank is placed ahead of the extended gain that overwrites it two
stages later. At LANES 4 the lane operations start in these cycles
(``python3 model/schedule.py --detail 4`` prints every cycle with its scalar
operations and memory ports):

.. list-table::
   :header-rows: 1

   * - cycles
     - lane operations
   * - 0 to 19
     - forward and backward error dots of stages 0 and 1, forward dot of
       stage 2
   * - 20, 24, 28, 32
     - extended gain 0, backward dot 2, forward update 0, gain update 0
   * - 38, 50, 57, 61, 65
     - extended gain 1, gain update 1, forward update 1, backward update 0,
       extended gain 2
   * - 69, 73, 77, 82, 89, 93
     - forward update 2, backward update 1, gain update 2, weight update,
       estimate dot, backward update 2

.. list-table:: Cycles per command, including the cycle of ``done``
   :header-rows: 1

   * - command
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

The lanes are busy 80 of the update cycles. The window shift is placed just
before the estimate dot, at cycle 61 or later.

Commands
--------

.. list-table::
   :header-rows: 1

   * - command
     - effect
   * - ``start``
     - update of sample ``n`` with ``d``. ``run_predictors`` gates the three
       stages (they also need a basis taken since the last init); when they
       do not run the predictors are copied to the new bank. ``run_weights``
       gates the weight update in the same way. ``ckpt_write`` copies every
       new word into the checkpoint bank being written; the estimate dot
       adds the final gain.
   * - ``commit``
     - the bank written by the last ``ckpt_write`` sample, the scalar state
       and the window before that sample's shift become the checked state.
       It must come after that sample's ``done`` and before the next
       command; otherwise it is ignored.
   * - ``restore``
     - the checked state is copied back (32 words per lane, scalars,
       window), the basis is taken and the estimate formed.
   * - ``init_cold``
     - all state to its initial value, no transition pending.
   * - ``init_predictors``
     - as ``init_cold`` but the weights are kept.

The basis must arrive at most 60 cycles after ``start`` or ``restore``,
because the window shift is at a fixed cycle after that. A ``restore``
before the first commit copies whatever the checkpoint bank holds.

The engine takes ``LAMBDA``, ``INIT_ENERGY`` and ``GAMMA_MIN`` in the cycle
in which it accepts a command and holds them until the command ends, so that
every step of an update, restore, cold start or predictor re-init uses one
value of each. A write that the register file performs while a command runs
applies from the next command on.

Convergence
-----------

``python3 model/ftf.py`` runs the synthetic case: two noise-like carriers,
a PIM response of 15 random coefficients (about 400 LSBs per unit basis) on
the interleaved regressor, noise of 2 LSBs per part, adaptation from sample
``TAPS`` on and a checkpoint every sample. Suppression is the PIM power over
the residual PIM power in the second half of 20,000 samples.

.. list-table::
   :header-rows: 1

   * - case (``LAMBDA`` = 7 unless given)
     - suppression
     - flagged samples
   * - LANES 4, carriers 3.8 MHz wide
     - 56.2 dB
     - 0
   * - LANES 3, carriers 3.8 MHz wide
     - 56.1 dB
     - 0
   * - LANES 5, carriers 3.8 MHz wide
     - 56.2 dB
     - 0
   * - LANES 4, carriers 2.3 MHz wide
     - 56.6 dB
     - 0
   * - LANES 4, carriers 1.5 MHz wide, ``LAMBDA`` = 10
     - 61.0 dB
     - 10 (flag 0), from sample 10,922
   * - LANES 4, carriers 1.5 MHz wide, ``LAMBDA`` = 9
     - 60.3 dB
     - 290 (flag 0), from sample 16,236
   * - LANES 4, carriers 1.5 MHz wide, ``LAMBDA`` = 8
     - 59.1 dB
     - 1,981 (flag 0), from sample 10,855
   * - LANES 4, carriers 1.5 MHz wide
     - diverges
     - 11,408, from sample 249

Suppression settles within about 2,000 samples. With carriers of 1.5 MHz the
three basis channels are close to collinear over the 128-sample memory of
``lambda = 1 - 2^-7``, and the numerical error of the recursions grows until
the checks fire, in double precision as well. A longer memory (``LAMBDA`` of
9 or 10) keeps the filter converged in this case, with a few samples that
fail the likelihood check.

A rollback does not help here, because the checked state carries the same
error, and the repeat rule then restarts cold and loses the weights. A
predictor re-init keeps them. ``python3 model/ftf.py --lanes 4 --bandwidth 0.2
--reinit`` (with ``--lambda-shift 8`` and ``--bandwidth 0.5`` for the other
rows) commits every sample that fails flag 0 or 3, re-inits the predictors in
the next one and holds the weights for ``TAPS`` samples:

.. list-table::
   :header-rows: 1

   * - case, with ``--reinit``
     - suppression
     - predictor re-inits in 20,000 samples
   * - LANES 4, carriers 1.5 MHz wide, ``LAMBDA`` = 7
     - 54.4 dB
     - 9
   * - LANES 4, carriers 1.5 MHz wide, ``LAMBDA`` = 8
     - 56.9 dB
     - 5
   * - LANES 4, carriers 3.8 MHz wide
     - 56.2 dB
     - 0

The rescue sequencer now answers such a failure of a running filter with a
rollback followed by a predictor re-init (specification, section Stability
monitor and rescue sequencer). The failing sample is not committed, the
restored state is re-initialised, and the checkpoints, the repeat rule and
the power window all apply. ``python3 model/pimc_model.py`` runs the synthetic case above
through the block model with that rule, with ``SHIFT`` at 0x0442, ``CTRL``
at 3 and the other registers at their defaults. The rows below are at
LANES 3 and 20,000 samples, with ``--bandwidth 0.2`` for 1.5 MHz and
``--bandwidth 0.5`` for 3.8 MHz. The previous rule (rollback only) was run
with the block model as it stood before the change.

.. list-table::
   :header-rows: 1

   * - carriers, ``LAMBDA``, rule
     - suppression
     - over the samples with an estimate
     - rollbacks
     - re-inits
     - cold restarts
   * - 1.5 MHz, 7, rollback only
     - 24.6 dB
     - 26.1 dB
     - 15
     - 0
     - 5
   * - 1.5 MHz, 7, rollback and re-init
     - 40.7 dB
     - 55.5 dB
     - 12
     - 12
     - 0
   * - 1.5 MHz, 9, rollback and re-init
     - 49.7 dB
     - 59.2 dB
     - 3
     - 3
     - 0
   * - 3.8 MHz, 7, either rule
     - 56.1 dB
     - 56.1 dB
     - 0
     - 0
     - 0

Every failure in these runs was on the likelihood check alone. Each rescue
passes 6 samples with a zero estimate (the restore, the re-init and
``TAPS`` samples of fill), and a plain rollback passes 4. Those samples
carry the whole PIM, so they dominate the suppression over the second half,
and the column over the samples with an estimate shows the filter itself.
With the re-init the weights survive every rescue and no cold restart is
needed, so ``LAMBDA`` of 9 is no longer required for narrow carriers.

Size and timing
---------------

A quick synthesis of ``pimc_engine`` alone at the slow corner (1085 ps, 33
ps uncertainty, 300 ps at the engine's ports, LVT with SLVT where needed)
gave the cells below. The macros are not counted. By the synthesis estimate
of the layout the clock is met with no margin (missed by 0 ps at LANES 3,
met by 0 ps at LANES 4 and by 3 ps at LANES 5). Before repair the worst
paths are the lane accumulator loop and the lane multiplier (-89 ps at
LANES 4, about -200 ps at LANES 3 and 5).

.. list-table::
   :header-rows: 1

   * - unit
     - LANES 3
     - LANES 4
     - LANES 5
   * - lanes (all), with memory wrappers
     - 36,900
     - 48,600
     - 61,000
   * - scalar unit with reciprocal
     - 34,600
     - 34,800
     - 35,100
   * - regressor
     - 3,800
     - 4,500
     - 5,200
   * - sequencer and engine top
     - 2,300
     - 2,600
     - 2,800
   * - total
     - 77,600
     - 90,500
     - 104,100
   * - registers
     - 13,200
     - 15,400
     - 17,500
   * - SLVT share
     - 10.1%
     - 9.9%
     - 10.0%

This is about twice the size the plan gives the engine (lanes 7.5k each,
scalar unit 6k). A lane of release 1.0 was about 12k cells, of which 1,760
are flops (512 of them the gain banks) and most of the rest is the four
32 x 18 multipliers and the update path. Release 1.1 forms each complex
product from three real multipliers and gates the gain words and the
scalar registers one by one, which takes a lane to about 11.7k cells and
the scalar unit to 31.8k (run record *Engine area and power recovery*). The scalar unit's 25-bit floating-point
multiplier, adder and reciprocal, its 40 registers with their checkpoint
copy and the gather registers make up the other third.

Verification
------------

``make -C tests/engine`` lints the engine at LANES 3, 4 and 5, checks that
the committed ROM and register map equal the schedule's, and runs the unit
bench in Verilator and in the simulator, whose command line comes from
``tools/``. The bench drives 400 samples with a
checkpoint and commit after each, three samples with the stages off, a
restore, a predictor re-init and a cold start, with the basis at a
different cycle of each command, and compares every estimate and flag word
with ``model/ftf.py``. A second set of the same commands writes ``LAMBDA``,
``INIT_ENERGY`` and ``GAMMA_MIN`` with a quarter of the updates and
restores, before the command or in a random cycle while it runs, and with
every cold start and re-init in one of its first five cycles; the model runs
each command with the values written before it started. All 405 results of
each set match at LANES 3, 4 and 5 in both simulators.
