Interface of the PIM canceller
==============================

``pimc`` removes passive intermodulation from one uplink receive path. Two
downlink carriers enter on the west edge and are written into alignment
memories. Each uplink sample enters on the east edge, is paired with the
delayed carrier samples, and leaves on the east edge with the filter's
estimate subtracted. Configuration and status are reached over an 8-bit
register ring on the south edge, which also carries the clocks, resets, test
ports and the divergence interrupt.

Stream timing is counted in ``clk_core`` cycles and ring timing in
``clk_ring`` cycles. A transfer takes place at a rising edge at which both
``tvalid`` and ``tready`` are high. Cycle-exact filter outputs (which samples
carry a zero estimate, and the value of every estimate) are those of the
reference model described in *Block model and sample control*. The rules
below fix everything the model does not.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 10 8 48

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``clk_core``
     - in
     - 1
     -
     - south
     - core clock, 921.6 MHz (1.085 ns), or 983.04 MHz (1.017 ns) in the faster grade
   * - ``clk_ring``
     - in
     - 1
     -
     - south
     - ring clock, 100 MHz, asynchronous to ``clk_core``
   * - ``clk_scan``
     - in
     - 1
     -
     - south
     - scan shift clock, 100 MHz, used only while ``test_mode`` is 1
   * - ``rst_core_n``
     - in
     - 1
     - async
     - south
     - core reset, active low, asserted asynchronously
   * - ``rst_ring_n``
     - in
     - 1
     - async
     - south
     - ring reset, active low, asserted asynchronously
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - 1 selects ``clk_scan`` at both clock roots (shift mode)
   * - ``scan_en``
     - in
     - 1
     - ``clk_scan``
     - south
     - scan shift enable
   * - ``scan_in[7:0]``
     - in
     - 8
     - ``clk_scan``
     - south
     - scan chain inputs
   * - ``scan_out[7:0]``
     - out
     - 8
     - ``clk_scan``
     - south
     - scan chain outputs (tied low in the RTL, stitched in layout)
   * - ``dl0_tdata[31:0]``
     - in
     - 32
     - ``clk_core``
     - west
     - downlink carrier 0 sample, ``[15:0]`` I, ``[31:16]`` Q
   * - ``dl0_tvalid``
     - in
     - 1
     - ``clk_core``
     - west
     -
   * - ``dl0_tready``
     - out
     - 1
     - ``clk_core``
     - west
     - high whenever the core is out of reset
   * - ``dl1_tdata[31:0]``, ``dl1_tvalid``, ``dl1_tready``
     -
     -
     - ``clk_core``
     - west
     - downlink carrier 1, as carrier 0
   * - ``ul_in_tdata[31:0]``
     - in
     - 32
     - ``clk_core``
     - east
     - uplink sample from the receive decimator, ``[15:0]`` I, ``[31:16]`` Q
   * - ``ul_in_tvalid``
     - in
     - 1
     - ``clk_core``
     - east
     -
   * - ``ul_in_tready``
     - out
     - 1
     - ``clk_core``
     - east
     - see Uplink stream
   * - ``ul_out_tdata[31:0]``
     - out
     - 32
     - ``clk_core``
     - east
     - cancelled uplink sample to the fronthaul framer, ``[15:0]`` I, ``[31:16]`` Q
   * - ``ul_out_tvalid``
     - out
     - 1
     - ``clk_core``
     - east
     -
   * - ``ul_out_tready``
     - in
     - 1
     - ``clk_core``
     - east
     -
   * - ``ring_in_data[7:0]``
     - in
     - 8
     - ``clk_ring``
     - south
     - register ring byte from the previous node
   * - ``ring_in_frame``
     - in
     - 1
     - ``clk_ring``
     - south
     - high with the first byte of a frame
   * - ``ring_out_data[7:0]``
     - out
     - 8
     - ``clk_ring``
     - south
     - register ring byte to the next node
   * - ``ring_out_frame``
     - out
     - 1
     - ``clk_ring``
     - south
     - high with the first byte of a frame
   * - ``irq_divergence``
     - out
     - 1
     - ``clk_ring``
     - south
     - divergence interrupt, a level synchronised to ``clk_ring`` (see Divergence interrupt)

Downlink streams
----------------

``dl0_tready`` and ``dl1_tready`` are high whenever the core is out of reset.
Each is a flop ANDed with the core reset as it leaves the reset synchroniser,
so it falls asynchronously when ``rst_core_n`` is asserted and no transfer is
taken while the core is in reset.

- Every accepted word is written to its carrier's alignment memory, one
  sample per word, at address *write count* mod 256. During memory BIST the
  words are accepted and discarded.
- The write count of a carrier is the number of words written since the
  core reset, modulo 2^16, so it is also the index of the next word to be
  written. Words accepted while enable is 0 are written and counted like any
  other.
- A word is written, and counted, within 4 cycles of its transfer. Words
  taken in the 4 cycles before the transfer of uplink sample 0 may or may not
  be counted in ``offset_k``, so a testbench leaves a gap there.
- A carrier may deliver up to 8 words back to back. Downlink writes have
  priority at the single memory port, and the read for the basis waits for a
  cycle without a write.

The transmit front end is expected to shift the carriers in frequency so
that ``2 f0 - f1`` falls on the centre of the uplink channel. Carriers wider
than the limit given in the specification (section Basis generator) alias
in the fifth-order channels and reduce the suppression, but change nothing at
the ports.

Pairing
-------

Uplink sample *n* is the *n*-th uplink sample accepted since enable, counted
from 0. At the transfer of sample 0 the write count ``W_k`` of each carrier is
latched as ``offset_k``. Sample *n* then pairs with word
``offset_k + n - delay_k`` of carrier *k*, with ``delay_k`` taken from
``DELAYk`` at the same transfer.

- ``delay_k`` is 2 to 255. A value below 2 is written as 2.
- The basis for sample *n + 1* is read early in the update of sample *n*,
  8 cycles after its transfer. With a delay of at least 2 its words are
  present whatever the downlink phase, as long as the downlink has kept up.
- The pairing is latched only at the first transfer after enable. No cold
  restart, overrun or BIST re-latches it. To pair again with new delays,
  ``CTRL.enable`` is cleared and set.
- Before sample 0, each carrier must have delivered at least
  ``delay_k - 1`` words since the core reset or the last BIST, whichever is
  later. Otherwise the first samples pair with words that were never written
  (or were overwritten by the March test) and their basis is undefined.

A paired word is judged in the cycle in which it is read, after any downlink
writes that were waiting. For a word index *i* and write count *W* it is

.. list-table::
   :header-rows: 1

   * - condition
     - outcome
   * - ``(i - W) mod 2^16 < 2^15`` (the word is not yet written)
     - underrun
   * - otherwise, ``(W - i) mod 2^16 >= 257``
     - overrun (the word has been overwritten)
   * - otherwise
     - present: the word is used

Underrun. The basis for that sample is zero, ``CAUSE.underrun`` is set and
``UNDERRUNS`` counts the sample, which passes with a zero estimate. The zero
basis is shifted into the window and the predictors, gain and energies are
updated on it as usual. The weight update is held off until that zero has
left the window, which takes TAPS samples. An underrun sets no interrupt.

Overrun. The offsets and the running sample number are kept. From the
overwritten sample on, every sample passes with a zero estimate and the filter
is frozen (``STATUS.state`` 1). ``CAUSE.overrun`` is set whenever an
overwritten word is found. Underruns are not counted while the filter waits.
The first sample whose words are present again on both carriers starts a
cold restart, which counts in ``RESTARTS``, records ``CAUSE.overrun`` as the
event cause and raises the interrupt like any other cold restart. If one
carrier is overwritten and the other is missing, the sample is handled as an
overrun only.

With the default pacing of the testbench (``lead`` words ahead of sample 0,
then one word of each carrier during every update), a carrier that is *x*
words ahead of that pacing when a paired word is read gives an overrun when
``x + delay_k >= 258`` and a present word when ``x + delay_k <= 256``. At
exactly 257 the outcome depends on whether the word of that update arrives
before the read, so test cases keep clear of it.

Uplink stream
-------------

``ul_out`` carries one output sample for every accepted ``ul_in`` sample, in
order. For I and Q separately the output is

``ul_out = sat16(ul_in - estimate)``

where ``ul_in`` is the signed 16-bit input part, the estimate is the signed
17-bit part of the filter's estimate in uplink LSBs, and ``sat16`` limits the
difference to -32768 to 32767.

Timing

- ``ul_out_tvalid`` rises exactly 3 cycles after the transfer: a sample taken
  at edge *t* can leave at edge *t + 3*. The latency is the same for every
  sample, in every state of the filter.
- ``ul_out_tvalid`` and ``ul_out_tdata`` hold while ``ul_out_tready`` is low.
- ``ul_in_tready`` falls in the cycle after a transfer. It rises again once
  the update of that sample has ended, the monitor has judged it, the estimate
  for the next sample is ready, and the output stage is empty. Until then no
  further sample is taken, so no output is ever lost.
- With ``ul_out_tready`` high and the downlink ahead, ``ul_in_tready`` is high
  again at most 120 cycles after the transfer edge. While the filter is
  disabled or in BIST it is high again 16 cycles after the transfer. If the
  write that sets ``CTRL.enable`` is performed within those 16 cycles, it
  rises once the cold start that the write begins has ended, within the 120
  cycles above. The
  testbench must not rely on any other property of this interval, which
  varies with the state of the filter.
- ``ul_in_tready`` is also ANDed with the core reset, like the downlink.

The estimate is zero, and the sample passes unchanged apart from saturation,
in these cases:

- the filter is disabled or in BIST
- the sample follows a slot that restored the checked state, started cold or
  re-initialised the predictors
- the sample follows a failing sample
- the window does not yet hold TAPS samples taken since enable, a cold
  restart, a restore or a predictor re-init
- the sample is an underrun sample, or the filter is frozen for an overrun.

During the freeze for low excitation the last weights stay in use and the
estimate is not zero.

Register ring
-------------

Every ring byte is registered once in the node, so a byte that passes
through leaves one ``clk_ring`` cycle after it arrived. A frame is four bytes,
and ``*_frame`` is high with byte 0 only.

.. list-table::
   :header-rows: 1

   * - byte
     - request
     - response
   * - 0
     - ``[7]`` = 1, ``[6]`` write, ``[5:0]`` hop count
     - ``[7]`` = 0, ``[6]`` write, ``[5:4]`` status, ``[3:0]`` = 0
   * - 1
     - register address
     - register address
   * - 2
     - write data ``[15:8]`` (0 for a read)
     - read data ``[15:8]``, or the written data for a write
   * - 3
     - write data ``[7:0]``
     - read data ``[7:0]``, or the written data

.. list-table::
   :header-rows: 1

   * - status
     - meaning
   * - 0
     - done
   * - 1
     - error: the core was in reset, or entered reset during the access. Read data is 0.
   * - 2
     - unmapped address: a read returns 0, a write is ignored

- A request with a hop count other than 0 is forwarded with the count
  decreased by one. A response is forwarded unchanged.
- A request with hop count 0 is taken by this node. Its four bytes leave the
  node as idle bytes (frame 0, data 0). The node then performs the access in
  the core domain and sends the response as soon as it is ready and the node
  is not forwarding a frame.
- The ring carries one transaction at a time. A frame whose byte 0 arrives
  while bytes 0 to 2 of the response leave is dropped whole. One whose byte
  0 arrives as byte 3 leaves is handled as usual. A request for this node
  that arrives before the previous response has left is dropped.
- Idle bytes carry frame 0 and data 0. A byte without a frame marker that
  follows byte 3 is forwarded unchanged.
- A write to a read-only register is ignored and answered with status 0.
- With no other traffic on the ring, byte 0 of the response leaves the node
  at most 16 ``clk_ring`` cycles after byte 3 of the request arrived.

Each access crosses from ``clk_ring`` to ``clk_core`` by a four-phase
request and acknowledge handshake. The ring side holds address, data and
direction stable while its request is high. The request is synchronised into
``clk_core`` by three stages and the acknowledge into ``clk_ring`` by two. The
register access itself takes one ``clk_core`` cycle, so it is performed once
or not at all.

Registers
---------

All registers are 16 bits wide and live in the ``clk_core`` domain.
Reserved bits read 0. RW1C bits are cleared by writing 1.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 10 54

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``ID``
     - RO
     - 0x5043
     - block identifier
   * - 0x01
     - ``VERSION``
     - RO
     - 0x0002
     - 0x0002 from release 1.3 on, 0x0001 in release 1.2
   * - 0x02
     - ``CTRL``
     - RW
     - 0x0000
     - ``[0]`` enable, ``[1]`` adapt (0 holds the weights), ``[2]`` bist_start (write 1 while enable is 0, reads 0), ``[3]`` restart (write 1 requests a cold restart, reads 0), ``[4]`` inject (write 1 makes the monitor fail the next checked sample, reads 0), and from release 1.3 on ``[5]`` mask set (write 1 sets ``irq_mask``, reads ``irq_mask``), ``[6]`` mask clear (write 1 clears ``irq_mask`` and wins over bit 5, reads 0)
   * - 0x03
     - ``STATUS``
     - RO
     - 0x0000
     - ``[2:0]`` state (see Filter states), ``[3]`` checkpoint valid (kept while disabled and during BIST, cleared by the next enable), ``[4]`` bist_busy, ``[5]`` bist_done, ``[6]`` bist_pass (every macro)
   * - 0x04
     - ``CAUSE``
     - RW1C
     - 0x0000
     - sticky: ``[0]`` gamma out of range, ``[1]`` energy below floor, ``[2]`` energy overflow, ``[3]`` backward error mismatch, ``[4]`` lane overflow, ``[5]`` output power window, ``[6]`` repeat (cold restart), ``[7]`` underrun, ``[8]`` overrun, ``[9]`` low excitation, ``[10]`` injected
   * - 0x05
     - ``IRQ``
     - RW1C
     - 0x0000
     - ``[0]`` divergence pending, drives ``irq_divergence`` (from release 1.3 on through the mask and the line register)
   * - 0x06
     - ``DELAY0``
     - RW
     - 0x0002
     - ``[7:0]`` carrier 0 delay in samples, 2 to 255, latched at the pairing
   * - 0x07
     - ``DELAY1``
     - RW
     - 0x0002
     - ``[7:0]`` carrier 1 delay
   * - 0x08
     - ``LAMBDA``
     - RW
     - 0x0007
     - ``[3:0]`` s, forgetting factor 1 - 2^-s, 3 to 10 (a value outside is written as the nearer bound)
   * - 0x09
     - ``SHIFT``
     - RW
     - 0x0000
     - ``[2:0]`` channel 0 gain shift, ``[6:4]`` channel 1, ``[10:8]`` channel 2
   * - 0x0A
     - ``CKPT_INTERVAL``
     - RW
     - 0x0001
     - ``[7:0]`` samples between checkpoints (0 acts as 1)
   * - 0x0B
     - ``REPEAT_WINDOW``
     - RW
     - 0x0040
     - samples after a rollback in which a second divergence restarts cold
   * - 0x0C
     - ``GAMMA_MIN``
     - RW
     - 0x0100
     - lower bound of the likelihood variable, unsigned 0.16
   * - 0x0D
     - ``EXC_THRESHOLD``
     - RW
     - 0x0010
     - basis power below which adaptation freezes
   * - 0x0E
     - ``POWER_LIMIT``
     - RW
     - 0x0200
     - output to input power ratio above which the filter restarts cold
   * - 0x0F
     - ``INIT_ENERGY``
     - RW
     - 0x0400
     - initial forward and backward energy
   * - 0x10, 0x11
     - ``SAMPLES_LO``, ``SAMPLES_HI``
     - RO
     - 0
     - uplink samples since enable, saturating at 2^32 - 1
   * - 0x12
     - ``ROLLBACKS``
     - RO
     - 0
     - rollbacks since enable, saturating
   * - 0x13
     - ``RESTARTS``
     - RO
     - 0
     - cold restarts since enable, saturating
   * - 0x14
     - ``UNDERRUNS``
     - RO
     - 0
     - uplink samples passed uncancelled for a missing downlink word, saturating
   * - 0x15
     - ``EVENT_SAMPLE``
     - RO
     - 0
     - ``SAMPLES_LO`` at the last rollback or cold restart
   * - 0x16
     - ``EVENT_CAUSE``
     - RO
     - 0
     - the ``CAUSE`` bits of the last rollback or cold restart
   * - 0x18
     - ``BIST_FAIL``
     - RO
     - 0
     - ``[9:0]`` one bit per macro: 0 and 1 the alignment lines, 2 + 2j lane j live memory, 3 + 2j lane j checkpoint memory; bits of absent lanes read 0 (bits 8 and 9 at ``LANES`` = 3)

Addresses 0x17 and 0x19 to 0xFF are unmapped. The formats of
``EXC_THRESHOLD``, ``POWER_LIMIT`` and ``INIT_ENERGY`` are given in the
specification, section Widths and formats.

When writes take effect

- A register reads its new value in the first access after the write.
- A write of ``LAMBDA``, ``SHIFT``, ``CKPT_INTERVAL``, ``REPEAT_WINDOW``,
  ``GAMMA_MIN``, ``EXC_THRESHOLD``, ``POWER_LIMIT`` or ``CTRL.adapt`` that
  completes while ``ul_in_tready`` is high applies from the sample offered
  next. Basis words already in the window keep the shift they were formed
  with.
- ``INIT_ENERGY`` is used at the next cold start or predictor re-init.
- ``DELAY0`` and ``DELAY1`` are used at the next pairing.
- Setting ``CTRL.enable`` starts the filter cold and clears ``SAMPLES``, ``ROLLBACKS``, ``RESTARTS``, ``UNDERRUNS``, ``EVENT_SAMPLE`` and
  ``EVENT_CAUSE``. ``CAUSE`` and ``IRQ`` are cleared only by software and by
  the core reset. Clearing enable stops the filter from the next sample on,
  and the counters keep their values.

Counters and event records

- ``SAMPLES`` counts every uplink sample accepted while enable is 1. A read
  of ``SAMPLES_LO`` also captures the high half, and ``SAMPLES_HI`` returns
  that captured value, so reading LO and then HI gives one 32-bit count.
  Setting enable leaves the captured half as it is.
- When sample *n* fails its checks, ``ROLLBACKS`` or ``RESTARTS`` counts it,
  the cause bits are set, ``EVENT_SAMPLE`` takes ``SAMPLES_LO`` after sample
  *n* has been counted (that is, *n* + 1 mod 2^16) and ``EVENT_CAUSE`` takes the
  cause bits of that event alone.
- A sample's counters, cause bits and ``STATUS`` are updated before
  ``ul_in_tready`` rises at the end of its update. An underrun found at the
  start of update *n* is counted for sample *n* + 1 but is visible at the end
  of update *n*.

Filter states
-------------

.. list-table::
   :header-rows: 1

   * - ``STATUS.state``
     - name
     - held while
   * - 0
     - disabled
     - ``CTRL.enable`` is 0 and BIST is not running
   * - 1
     - initialising
     - from enable, a cold restart or a predictor re-init until the window
       holds TAPS new samples, and while frozen for an overrun
   * - 2
     - running
     - adapting, or holding the weights with ``CTRL.adapt`` at 0
   * - 3
     - frozen for low excitation
     - the basis power is below ``EXC_THRESHOLD``
   * - 4
     - restoring
     - from a rollback until the window holds TAPS samples taken after the
       restore, or after the re-init that follows it
   * - 5
     - BIST
     - ``STATUS.bist_busy`` is 1

Rollback, cold restart and excitation freeze
--------------------------------------------

Every sample that runs an update is checked by the stability monitor. A
sample that passes becomes the checked state when it is a checkpoint sample
(one in every ``CKPT_INTERVAL``). When sample *n* fails, the following happens.

- With a valid checkpoint, and no rollback within the last ``REPEAT_WINDOW``
  samples, the filter rolls back. Sample *n* + 1 passes with a zero estimate
  while the checked state is restored in its slot, and the estimate stays zero
  until the window holds TAPS samples taken after the restore.
- When the cause of such a rollback holds only ``CAUSE[0]`` and ``CAUSE[3]``,
  and ``STATUS.state`` was running (2) before sample *n*, the slot of sample
  *n* + 2 re-initialises the predictors from the restored weights, as when
  excitation returns. Its sample also passes with a zero estimate, and the
  estimate stays zero and the weights unchanged until the window holds TAPS
  samples taken after the re-init. The re-init has no counter of its own.
- A failure of sample *m* less than ``REPEAT_WINDOW`` samples after the last
  rolled-back sample *n* (*m* - *n* < ``REPEAT_WINDOW``) restarts cold and sets
  ``CAUSE.repeat``. A value of 0 turns the repeat rule off.
- A failing output power window, or a failure without a valid checkpoint,
  restarts cold.
- Each rollback and each of these cold restarts sets ``IRQ[0]``.
  ``CTRL.inject`` fails the next checked sample with ``CAUSE.injected`` and is
  handled in the same way.
- A cold restart requested by ``CTRL.restart`` sets no cause bit and no
  interrupt, is not counted in ``RESTARTS`` and leaves the event records
  unchanged. The next sample still leaves with the estimate formed before the
  request, and its slot runs the cold start in place of an update.
- ``CTRL.restart`` and ``CTRL.inject`` are ignored while the filter is
  disabled or in BIST, and in the write that sets enable.
- The output power window and the excitation window are judged only once
  they hold 64 samples. Both are cleared at enable, the power window also at
  every rollback and cold restart.

When the basis power falls below ``EXC_THRESHOLD``, adaptation stops without
a rollback or an interrupt and ``CAUSE.low_excitation`` is set. The weights
are kept and used. When the power returns, the predictors, gain, energies,
gamma and the window are re-initialised, and the estimate is zero until the
window holds TAPS new samples.

Divergence interrupt
--------------------

``IRQ[0]`` is set by the rollbacks and cold restarts of the section above
(a restart requested through ``CTRL.restart`` sets nothing) and is cleared
by writing 1 to bit 0 of ``IRQ``. ``irq_divergence`` is a level in
``clk_ring`` that follows it. In release 1.2 the pin is ``IRQ[0]`` through a
two-stage synchroniser.

From release 1.3 on the block has ``irq_mask``, which holds the pin low and
leaves ``IRQ[0]`` alone. Release 1.3 made it on metal over release 1.2's
layout, and release 1.4 has the same mask in its RTL. ``IRQ[0]`` is set,
read and cleared exactly as in release 1.2 whatever the mask. A line
register in ``clk_core`` holds ``IRQ[0]`` and not ``irq_mask``, and
``irq_divergence`` is the line register through the same two-stage
synchroniser. Clearing the mask while ``IRQ[0]`` is set therefore
raises the pin, and setting the mask while the pin is high drops it.

The mask is written through bits 5 and 6 of ``CTRL``, a set and clear pair.

.. list-table::
   :header-rows: 1

   * - ``CTRL[6]`` written
     - ``CTRL[5]`` written
     - ``irq_mask`` after the write
   * - 0
     - 0
     - unchanged
   * - 0
     - 1
     - 1
   * - 1
     - 0
     - 0
   * - 1
     - 1
     - 0 (the clear wins)

- Bits 0 to 4 keep their release 1.2 meaning in every such write, so a write
  of 0x0023 sets the mask and writes enable and adapt to 1.
- A read of ``CTRL`` returns ``irq_mask`` in bit 5 and 0 in bit 6.
- Only these bits and the core reset change the mask. A ring reset, a
  change of ``CTRL.enable`` and BIST leave it as it is.
- Software written for release 1.2 writes 0 to bits 5 and 6, so a driver in
  that style that disables, enables, restarts or starts BIST through
  ``CTRL`` never undoes the mask.
- ``VERSION`` reads 0x0002 from release 1.3 on and 0x0001 in release 1.2,
  so that software can tell whether the mask exists before it writes bits 5
  and 6. In release 1.2 both bits are ignored and read 0.
- The reference model does not see the mask, because it models the filter
  outputs and not the interrupt line.

``irq_divergence`` rises or falls within 1 ``clk_core`` cycle plus 3
``clk_ring`` cycles of the ``clk_core`` edge at which ``IRQ[0]`` or
``irq_mask`` changes. In release 1.2 the bound is 3 ``clk_ring`` cycles from
the change of ``IRQ[0]``. The pin in each reset is given in section Resets.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests
     - outcome
   * - Ring write of 1 to a ``CAUSE`` or ``IRQ`` bit in the cycle in which the hardware sets it
     - the bit stays set
   * - Ring read of a register in the cycle in which it is updated
     - the old or the new value, never a mix of the two within one register
   * - Configuration write while an update runs
     - the register changes at once; the running update may use the old or the new value, and the next update uses the new one
   * - ``CTRL.restart`` while an update runs
     - the update ends normally, then the cold restart is made before the next sample's update
   * - ``CTRL.restart`` and ``CTRL.inject`` in one write
     - the restart is made and the inject is dropped
   * - ``CTRL.inject`` on a sample that also fails a real check
     - one rollback with both cause bits set
   * - ``CTRL.inject`` in the cycle in which a sample is judged
     - the inject fails the next checked sample after it, so it is never lost
   * - Two ``CTRL.inject`` writes before one checked sample
     - one failure
   * - Check failure and power window failure on the same sample
     - a cold restart with both cause bits set
   * - Low excitation on a sample that fails a check
     - the failure is handled and no freeze is made; the freeze starts only after a passing sample, from the next sample on
   * - Rollback against a checkpoint commit
     - a failing sample is never committed; its bank is discarded and the restore takes the last committed bank
   * - Second failure during the restore hold
     - the repeat rule applies as for any failure
   * - Second failure after a rollback with re-init
     - the repeat rule counts from the rolled-back sample as for any rollback, so a failure of sample *n* + 3 to *n* + ``REPEAT_WINDOW`` - 1 restarts cold
   * - ``CTRL.restart`` between a rollback and its restore
     - the cold restart takes the restore slot, and no re-init follows
   * - ``CTRL.enable`` cleared while restoring, initialising or frozen for overrun
     - disabled from the next sample on
   * - Downlink write and the paired read in the same cycle
     - the write goes first, the read waits for a cycle without a write and is judged after it
   * - Underrun on one carrier and overrun on the other
     - handled as an overrun, and the underrun is not counted
   * - ``CTRL.bist_start`` while enable is 1, or in a write that also sets enable
     - ignored
   * - ``CTRL`` write while BIST runs
     - the register takes the value, bist_start, restart and inject are ignored, and an enable is held until BIST ends; the filter then starts cold and pairs at the next uplink transfer
   * - ``CTRL`` write with bit 5 or 6 while BIST runs (from release 1.3)
     - the mask is set or cleared as in any other write
   * - Rollback or cold restart while ``irq_mask`` is 1 (from release 1.3)
     - ``IRQ[0]`` is set and the pin stays low; the pin rises when the mask is cleared, unless ``IRQ[0]`` has been cleared first
   * - Mask write in the cycle in which a rollback or cold restart sets ``IRQ[0]`` (from release 1.3)
     - the line register takes both new values at the next ``clk_core`` edge, so a mask set in that cycle keeps the pin low and a mask cleared in it lets the pin rise
   * - BIST against downlink traffic
     - words accepted and discarded, ``dl0_tready`` and ``dl1_tready`` stay high
   * - BIST against uplink traffic
     - samples pass with a zero estimate at the normal latency
   * - Ring access while the core is in reset
     - answered with status 1
   * - Core reset during BIST
     - BIST stops, ``STATUS`` and ``BIST_FAIL`` return to 0

Memory BIST
-----------

BIST is started by writing ``CTRL`` with bist_start 1 and enable 0. It runs a
March C- test at speed on every macro (eight at ``LANES`` = 3), during which ``STATUS.state`` is 5
and ``STATUS.bist_busy`` is 1 for 5,128 ``clk_core`` cycles. At the end
bist_busy falls and bist_done rises,
bist_pass is 1 when no macro failed, and ``BIST_FAIL`` marks each failing
macro. bist_done, bist_pass and ``BIST_FAIL`` hold until the next start or a
core reset. The memory contents are undefined afterwards, and the next enable
starts the filter cold.

Resets
------

``rst_core_n`` and ``rst_ring_n`` are asserted asynchronously and released
synchronously, each through a three-stage reset synchroniser in its own
clock. Each must be held low for at least the minimum length below, which is
derived in the specification (section Resets).

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
   * - ``rst_core_n``
     - 40 ns (4 ``clk_ring`` cycles, 37 ``clk_core`` cycles)
   * - ``rst_ring_n``
     - 20 ns (2 ``clk_ring`` cycles, 19 ``clk_core`` cycles)

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - port
     - ``rst_core_n`` alone
     - ``rst_ring_n`` alone
   * - ``dl*_tready``, ``ul_in_tready``
     - low from the assertion, high again 3 or 4 ``clk_core`` cycles after the release
     - unaffected
   * - ``ul_out_tvalid``, ``ul_out_tdata``
     - low and 0 from the second ``clk_core`` edge after the assertion; a sample in the output stage is lost
     - unaffected
   * - ``ring_out_*``
     - frames are forwarded as usual; a request for this node is answered with status 1
     - idle bytes from the second ``clk_ring`` edge after the assertion; frames that arrive during the reset are lost
   * - ``irq_divergence``
     - falls within 1 ``clk_core`` cycle plus 3 ``clk_ring`` cycles of the assertion, because ``IRQ``, ``irq_mask`` and the line register return to 0 (within 3 ``clk_ring`` cycles in release 1.2, where the pin follows ``IRQ`` alone)
     - low during the reset, then follows the line register again (``IRQ[0]`` in release 1.2), with ``irq_mask`` and ``IRQ`` kept
   * - configuration and filtering
     - registers return to their reset values and the filter is disabled
     - kept; filtering continues

A core reset clears the datapath, the streams, the status and the register
file. A ring reset clears only the ring node. An access in flight at either
reset is performed once or not at all, never twice or in part.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - phase of the access at the assertion
     - ``rst_core_n``
     - ``rst_ring_n``
   * - request frame still arriving
     - a request for this node is answered with status 1 once the frame is complete
     - frame lost, no access
   * - request raised, not yet seen by the core
     - not performed, answered with status 1
     - performed once or not at all, no response
   * - access performed, acknowledge on its way back
     - performed, then overwritten by the reset values; answered with status 0 (with the read data) or 1
     - performed once, no response
   * - response leaving the node
     - the response in progress is sent unchanged
     - the rest of the response is replaced by idle bytes

After the release of ``rst_ring_n`` the node takes every frame whose byte 0
arrives 4 or more ``clk_ring`` cycles later. After the release of
``rst_core_n`` a request whose byte 0 arrives 4 or more ``clk_ring`` cycles
later is performed normally, and an earlier one can still be answered with
status 1. The streams take a transfer in the first cycle in which ``tready``
is high after the release of ``rst_core_n``, with the registers at their reset
values.

Test mode
---------

``test_mode`` is static and selects ``clk_scan`` at the roots of both clock
trees, so every scanned flop shifts on one clock. While it is 1 each reset
synchroniser output follows ``rst_n`` directly. The eight chains run from
``scan_in[k]`` to ``scan_out[k]`` and are stitched in layout. In the RTL
``scan_out`` is tied low. ``scan_en`` is the test enable of every clock gate.
