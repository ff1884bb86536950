Ring node, register file and memory BIST
========================================

The register ring reaches the block through ``pimc_ring_node`` on
``clk_ring``. A request for this node crosses to ``clk_core`` by a four-phase
handshake, whose core side is ``pimc_ring_cdc``, and is performed in one
cycle by ``pimc_regfile``. ``pimc_mbist`` runs March C- on all ten macros
and reports to the register file. Only the node, with its three
synchronisers, runs on ``clk_ring``.

.. code-block:: text

   ring_in --> pimc_ring_node --cdc_req/bus--> pimc_ring_cdc --acc_*--> pimc_regfile --cfg_*, pulses-->
   ring_out <--     (clk_ring)  <--cdc_ack/rdata--  (clk_core)   <--acc_done--     (clk_core)
                 ^ core_rst, irq                                                    ^ status, events, BIST result

Ring node
---------

Each input byte is registered once. The output is the input of the cycle
before, changed as below. The node decides what to do with a frame at
its byte 0 and keeps that mode until byte 3. A frame marker always starts a
new frame, so a frame cut short simply ends.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - receive mode
     - chosen at byte 0 when
     - output for the frame's bytes
   * - ``RX_FORWARD``
     - the frame is a response, or a request with a hop count other than 0
     - the bytes, with the hop count of a request decreased by one
   * - ``RX_TAKE``
     - a request with hop count 0 arrives and no access is pending
     - idle bytes, while bytes 1 to 3 fill the address and write data
   * - ``RX_DROP``
     - bytes 0 to 2 of a response are leaving, or a hop-0 request meets a pending access
     - idle bytes
   * - ``RX_NONE``
     - after byte 3, until the next marker
     - the bytes unchanged (idle bytes stay idle)

An access is pending from the last byte of a taken request until byte 2 of
its response has left; in the cycle in which byte 3 leaves it is no longer
pending. The response starts in the first cycle in
which it is ready, no frame marker arrives and no forwarded frame is in
progress. A frame whose byte 0 arrives in the same cycle as a ready response
is therefore forwarded first, and the response follows it. A frame whose
byte 0 arrives while bytes 0 to 2 of the response leave is dropped whole,
even the bytes that arrive after the response has ended. One whose byte 0
arrives as byte 3 leaves is handled as usual.

The response carries the request's direction and address. A write returns
the written data and a read returns the register value, or 0 with status 1.

Handshake
---------

The ring side of the handshake has three states.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - state
     - ``cdc_req``
     - leaves when
   * - ``HS_IDLE``
     - low
     - an access is pending and the acknowledge is low: raise the request, or give status 1 at once if the core is seen in reset
   * - ``HS_REQUEST``
     - high, with address, data and direction held
     - the acknowledge is seen (capture read data and status), or the core is seen in reset (status 1)
   * - ``HS_RELEASE``
     - low
     - the acknowledge has been low for two cycles and the core is out of reset; the captured response is then ready

The core side has the states ``CORE_IDLE``, ``CORE_ACCESS`` and
``CORE_ACK``. On the first cycle in which its three-stage synchronised
request is high it copies the bus into core flops and issues ``acc_valid``
for one cycle. The register file answers with ``acc_done`` one cycle later.
If the request is still high, the core registers the read data and status
and raises ``cdc_ack``, and it drops the acknowledge when the request falls.
An access that has been issued always completes, so an access is performed
once or not at all.

Three details keep the resets clean.

- The core reset state (``rst`` of the core reset synchroniser) reaches the
  ring side through a two-stage ``pimc_sync``. If it is seen at any time
  from the take to the end of ``HS_RELEASE``, the access is answered with
  status 1. This includes a reset after the acknowledge has been captured,
  because the read data and the acknowledge are cleared by the same core
  edge and the captured data may already be zero.
- The ring side ends the handshake only after the acknowledge has been low
  for two cycles. A core reset that clears the acknowledge can reach the ring
  side one cycle after the acknowledge falls, because the two signals pass
  through separate synchronisers. Without the second cycle a read could
  finish with status 0 and zero data.
- A ring reset clears ``cdc_req`` at its first edge (the second, when the
  assertion comes too close to the first) but keeps the bus for one more
  edge. The core may take the bus up to 4 core cycles after the request
  falls (4.3 ns), which is well inside that 10 ns.

Resets in each phase
~~~~~~~~~~~~~~~~~~~~

The table gives the outcome of a reset asserted in each phase of an access
to this node. The minimum lengths are those of the specification (section
Resets), 40 ns for ``rst_core_n`` and 20 ns for ``rst_ring_n``.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - phase at the assertion
     - ``rst_core_n`` alone
     - ``rst_ring_n`` alone
   * - request frame arriving (``RX_TAKE``)
     - not performed, status 1 once the frame is complete
     - frame lost, not performed
   * - taken, request not yet raised
     - not performed, status 1
     - not performed, no response
   * - request raised, core idle
     - not performed, status 1
     - performed once or not at all, no response
   * - core performing the access (``CORE_ACCESS``)
     - registers return to their reset values, status 1
     - performed once, no response
   * - acknowledge returning or request released
     - performed, then reset, status 1 (status 0 with the read data when the reset reaches the ring after the handshake ended)
     - performed once, no response
   * - response ready or leaving
     - the response is sent unchanged
     - the rest of the response is replaced by idle bytes

With both resets together the registers return to their reset values and
no response is sent unless it had already started, whichever reset is
released first.

A response cut by a ring reset leaves as its first bytes followed by idle
bytes, which the next node cannot tell from a whole frame. The master must
match the address and direction of a response, and should read a register
back after a ring reset.

We derive the 40 ns for the core reset from the ring side. The core reset is
seen by the node at the latest on the third ring edge after the assertion
(one edge may be lost to the phase), and the node drops a raised request on
the fourth, so the request is low at most 40 ns after the assertion. The
core leaves reset 3 core cycles after ``rst_core_n`` rises and its request
synchroniser is held clear until then, so the core never takes a request
that the ring side has already failed.

After the release of ``rst_core_n`` the node sees the core out of reset by
the fourth ring edge. A request is judged after its byte 3, so one whose
byte 0 arrives 4 or more ring cycles after the release is performed
normally. After the release of
``rst_ring_n`` the node takes a frame whose byte 0 arrives in its first
cycle out of reset, which is 3 ring edges after the pin rises.

Interrupt line
--------------

``irq_divergence`` is the node's ``irq_core`` input through a two-stage
``pimc_sync``. In release 1.2 that input is ``IRQ[0]`` itself. In release
1.3 it is the register file's line register, which holds ``IRQ[0]`` and not
``irq_mask`` and is loaded at every ``clk_core`` edge, so the synchroniser
samples a flop and never the gate that applies the mask.

.. code-block:: text

   IRQ[0] -----\
                AND --> line register --> irq_core --> u_irq_sync --> irq_divergence
   irq_mask --o/         (clk_core)                    (clk_ring, 2 stages)

A change of ``IRQ[0]`` or of the mask reaches the pin within 1 core cycle
plus 3 ring cycles, against 3 ring cycles from ``IRQ[0]`` in release 1.2. A
core reset clears ``IRQ[0]``, the mask and the line register at one edge,
so the pin falls within the same bound of the assertion. A ring reset holds
the pin low until the synchroniser has passed the line register again, and
leaves the mask and ``IRQ[0]`` as they are.

Register file
-------------

The register map is the interface's. The register file decodes the address
in the cycle of ``acc_valid`` and registers the read data and the status, so
a read returns either the old or the new value of a register that changes in
that cycle. The following choices are made here.

- ``DELAY0`` and ``DELAY1`` below 2 are written as 2. ``LAMBDA`` outside 3 to
  10 is written as the nearer bound. Reads return the value written.
- ``CKPT_INTERVAL`` reads back as written, and ``cfg_ckpt_interval`` gives 1
  for a written 0.
- A write to a read-only register is ignored with status 0. An unmapped
  address (0x17, 0x19 to 0xFF) gives status 2, read data 0, and no write.
- ``CAUSE`` bits are set by ``cause_set`` and cleared by writing 1. A bit set
  in the cycle of the clear stays set. ``IRQ[0]`` is set by ``ev_rollback``
  or ``ev_restart`` in the same way.
- In release 1.3 every ``CTRL`` write with ``acc_wdata[6]`` at 1 clears
  ``irq_mask``, and one with ``acc_wdata[5]`` at 1 and bit 6 at 0 sets it,
  whatever the enable and ``bist_busy``. The read data of ``CTRL`` carries
  the mask in bit 5. The line register takes ``IRQ[0]`` and not
  ``irq_mask`` at every edge, and the core reset clears both.
- ``SAMPLES`` is 32 bits and saturates. A read of ``SAMPLES_LO`` captures
  the high half, which ``SAMPLES_HI`` then returns. ``ROLLBACKS``,
  ``RESTARTS`` and ``UNDERRUNS`` are 16 bits and saturate.
- ``EVENT_SAMPLE`` takes ``SAMPLES_LO`` as it stands in the cycle of
  ``ev_rollback`` or ``ev_restart``, and ``EVENT_CAUSE`` takes the
  ``cause_set`` of that cycle. The sequencer pulses the event after the
  sample's ``sample_tick``, which gives the interface's *n* + 1.
- A write that sets ``CTRL.enable`` from 0 clears the four counters and both
  event records. ``CAUSE`` and ``IRQ`` are cleared only by software and the
  core reset.
- ``bist_start`` is pulsed for a write with bist_start 1 and enable 0 while
  enable is 0. ``restart_req`` and ``inject_req`` are pulsed for a write of
  1 with enable 1 while enable is 1, so they are ignored while the filter is
  disabled and in the writes that set or clear enable. Inject is dropped
  when restart is written with it. All three are ignored while
  ``bist_busy`` is 1.

The formats of the last three configuration registers are those of the
specification (section Widths and formats). Their reset values are these.

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - register
     - reset
     - meaning
   * - ``EXC_THRESHOLD``
     - 0x0010
     - 16 x 2^12 squared basis LSBs, an RMS of 2^8 LSBs, about 54 dB below a full-scale basis channel
   * - ``POWER_LIMIT``
     - 0x0200
     - 2.0 in unsigned 8.8, so the output may carry twice the input power before a cold restart
   * - ``INIT_ENERGY``
     - 0x0400
     - 2^-6 in unsigned 0.16, the block model's start value

Memory BIST
-----------

``pimc_mbist`` drives one broadcast bus to all ten wrappers at one operation per
cycle. It runs March C- (up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0,
up r0) over addresses 0 to 255, first with data background 0 and then with
background 1. Each read carries ``bist_check``, and the wrapper compares it
one cycle later and keeps a sticky flag. The 64-word macros
ignore addresses 64 and above.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - cycles after the start pulse
     - count
     - bus
   * - 1
     - 1
     - ``bist_en`` with ``bist_clear``
   * - 2 to 5,121
     - 5,120
     - March operations, 2 x 10 x 256
   * - 5,122 to 5,128
     - 7
     - ``bist_en`` alone (drain)

``bist_busy`` is high for 5,128 ``clk_core`` cycles (5.56 us), and
``bist_done``, ``bist_pass`` and ``bist_fail`` are set at its fall from the
wrappers' flags. The flags are sampled 7 cycles after the last read was on
the bus, and the wrappers need 2, so a wrapper may add up to 5 register
stages on its BIST path. A start clears the previous result and the
wrappers' flags. A start while BIST runs is ignored, and a core reset stops
a run and clears the result.

The controller's flops sit behind one ``pimc_clock_gate`` whose enable is
``start``, ``bist_busy`` or ``rst``, so its clock is stopped outside a run
and the result holds.

Module ports
------------

``pimc_regfile`` has the ports of the block's internal interfaces
(``acc_*`` from the crossing, ``cfg_*`` and the three pulses to the datapath,
status, events and BIST result in, and the interrupt out). The interrupt
port is ``irq``, which is ``IRQ[0]``, in release 1.2 and ``irq_line``, the
line register, in release 1.3. The other three modules have these ports.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 16 46

   * - ``pimc_ring_node``
     - dir
     - width
     - clock
     - function
   * - ``clk``, ``rst``
     - in
     - 1
     - ``clk_ring``
     - ring clock and ring reset synchroniser output
   * - ``ring_in_data``, ``ring_in_frame``
     - in
     - 8, 1
     - ``clk_ring``
     - ring bytes from the previous node
   * - ``ring_out_data``, ``ring_out_frame``
     - out
     - 8, 1
     - ``clk_ring``
     - ring bytes to the next node, from flops
   * - ``cdc_req``, ``cdc_write``, ``cdc_addr``, ``cdc_wdata``
     - out
     - 1, 1, 8, 16
     - ``clk_ring``
     - request and its held bus
   * - ``cdc_ack``, ``cdc_rdata``, ``cdc_status``
     - in
     - 1, 16, 2
     - ``clk_core``
     - acknowledge, and the response held while it is high
   * - ``core_rst``
     - in
     - 1
     - ``clk_core``
     - core reset synchroniser output
   * - ``irq_core``
     - in
     - 1
     - ``clk_core``
     - the interrupt line register (``IRQ[0]`` in release 1.2)
   * - ``irq_divergence``
     - out
     - 1
     - ``clk_ring``
     - ``irq_core`` synchronised

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 16 46

   * - ``pimc_ring_cdc``
     - dir
     - width
     - clock
     - function
   * - ``clk``, ``rst``
     - in
     - 1
     - ``clk_core``
     - core clock and core reset
   * - ``cdc_req``, ``cdc_write``, ``cdc_addr``, ``cdc_wdata``
     - in
     - 1, 1, 8, 16
     - ``clk_ring``
     - from the node
   * - ``cdc_ack``, ``cdc_rdata``, ``cdc_status``
     - out
     - 1, 16, 2
     - ``clk_core``
     - to the node, from flops
   * - ``acc_valid``, ``acc_write``, ``acc_addr``, ``acc_wdata``
     - out
     - 1, 1, 8, 16
     - ``clk_core``
     - one-cycle access to the register file
   * - ``acc_done``, ``acc_rdata``, ``acc_status``
     - in
     - 1, 16, 2
     - ``clk_core``
     - its answer

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 16 46

   * - ``pimc_mbist``
     - dir
     - width
     - clock
     - function
   * - ``clk``, ``rst``, ``test_en``
     - in
     - 1
     - ``clk_core``
     - core clock, core reset, ``scan_en`` for the clock gate
   * - ``start``
     - in
     - 1
     - ``clk_core``
     - ``bist_start`` pulse from the register file
   * - ``bist_en``, ``bist_rd``, ``bist_wr``, ``bist_addr``, ``bist_data``, ``bist_check``, ``bist_clear``
     - out
     - 1 (``bist_addr`` 8)
     - ``clk_core``
     - broadcast BIST bus to the wrappers, from flops
   * - ``macro_fail``
     - in
     - 10
     - ``clk_core``
     - wrapper flags: 0 and 1 the alignment lines, 2 + 2j and 3 + 2j lane j
   * - ``bist_busy``, ``bist_done``, ``bist_pass``, ``bist_fail``
     - out
     - 1, 1, 1, 10
     - ``clk_core``
     - result to the register file

The parameter ``DRAIN_CYCLES`` (default 8) counts the last operation's cycle
and the drain.

Verification
------------

The unit benches are in ``tests/control_ring`` and run with ``make`` there,
in Verilator from random flop values and in the simulator, for seeds 1 to 4.
``ring_late`` is the ring bench built with a synchroniser model whose first
stage takes a changing bit one edge late at random, as a metastable flop
that resolves to the old value would. ``mbist_wrappers`` runs the BIST
controller against the real memory wrappers and macro models. All four were
run so, and all runs passed. Seeds 5 to 24 were also run once in both
simulators for the two ring benches and the BIST bench, and passed.

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - bench
     - checks
     - result per seed
   * - ``tb_ring``
     - no unknown output after reset, reset values of all addresses, each RW register with clamps, unmapped and read-only writes, pass-through and hop decrement cycle by cycle over 7,000 cycles with cut frames and with three core and three ring resets in the traffic, ``STATUS`` and ``BIST_FAIL`` inputs, counters, saturation, ``SAMPLES_HI`` capture, RW1C against an event in the same core cycle, enable clearing the counters, the ``CTRL`` pulses, collisions, random traffic, sweeps of the core reset, the ring reset and both together, an access in the first cycle after each reset
     - about 25,500 checks, 0 failed
   * - ``tb_ring`` with late synchronisers
     - the same, with the crossing's order of arrival varied by one edge on each synchroniser
     - about 25,500 checks, 0 failed
   * - ``tb_mbist``
     - the March sequence operation by operation, cycle count, a stuck-at, a rising-transition or an address-alias fault in each macro, two faults at once, start while busy, reset during a run, the idle clock gate, the test enable
     - 160 checks, 0 failed
   * - ``tb_mbist_wrappers``
     - a clean run, one stuck data bit in each of the ten macros in turn, a clean run again, with the cycle count of each run
     - 24 checks, 0 failed

The clocks run at a random start phase, and the ring period is detuned by
up to 7 ps per half cycle so that the phase slides through all values. Each
reset sweep asserts the reset, at its minimum length, at about 175 offsets:
about 115 at 2 ns steps over the whole access and 60 at 0.2 ns steps after
the request rises. In the sweep of both resets each is released after its
minimum length plus a random 0 to 20 ns (core) or 0 to 40 ns (ring), so
either may end first. The phase is read from the design at the assertion.
The counts below are from seed 1 in Verilator.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - phase at the assertion
     - ``rst_core_n``
     - ``rst_ring_n``
     - both
   * - before the request
     - 5
     - 5
     - 5
   * - request frame arriving
     - 15
     - 16
     - 15
   * - taken, request not yet raised
     - 5
     - 5
     - 5
   * - request raised, core idle
     - 21
     - 23
     - 22
   * - core performing the access
     - 12
     - 11
     - 11
   * - acknowledge returning or request released
     - 64
     - 61
     - 62
   * - response ready or leaving
     - 19
     - 19
     - 20
   * - after the response
     - 35
     - 35
     - 36

With an idle ring, byte 0 of the response left the node 10 ring cycles after
request byte 3 arrived in all runs with the plain synchronisers, and 10 to
12 with the late ones (a byte passing through takes 1).

The late synchronisers are needed to see the hazard that the two-cycle rule
in ``HS_RELEASE`` removes. With that rule taken out of a copy of the node,
the plain bench still passed all four seeds, while the late bench failed 1
to 3 reads per seed in six seeds out of six (a read during a core reset
answered with status 0 and data 0).

Each module alone was synthesized at the slow corner (SS, 0.63 V, 100 C)
with ideal clocks and wires: the register file has 1,256 cells and 193 ps of
slack at 1.085 ns, the crossing 154 cells and 359 ps, the BIST controller
218 cells and 541 ps, and the ring node 306 cells at 10 ns with 4.5 ns port
budgets, met by 5.1 ns. Each of these four netlists was proven equivalent to
its RTL, with the assertions left out of the reference.

Not checked here:

- Release 1.3's register file. The benches and module figures above were
  made before it, and no run of the unit benches on it is recorded. The
  ring bench connects the register file's ``irq`` port and expects
  ``VERSION`` 0x0001, so it needs changing before it can check the mask.
- A synchroniser that resolves more than one edge late is not modelled.
- The real wrappers are tested with stuck data bits only. The transition
  and address faults are tested against the stand-ins.
- No simulation of a netlist. The benches look at internal state of the
  node and the crossing to classify the phase of an access, which a netlist
  does not keep.
