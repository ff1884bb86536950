Interface of the PIM canceller
==============================

The block ``pimc`` has three clock inputs, two resets, four AXI4-Stream
interfaces, an 8-bit register ring, scan ports and one interrupt.
Everything that a user or a testbench sees at these ports is given here.

Ports
-----

.. list-table::
   :header-rows: 1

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
     - core clock, 921.6 MHz (1.085 ns)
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
     - see uplink timing
   * - ``ul_out_tdata[31:0]``
     - out
     - 32
     - ``clk_core``
     - east
     - cancelled uplink sample to the fronthaul framer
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
     - sticky divergence interrupt, synchronised to ``clk_ring``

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

Status: 0 done, 1 error (the core was in reset, or entered reset during
the access), 2 unmapped address (reads return 0, writes are ignored).

- A request with a hop count other than 0 is forwarded with the count
  decreased by one. A response is forwarded unchanged.
- A request with hop count 0 is taken by this node. Its four bytes leave the
  node as idle bytes (frame 0, data 0). The node then performs the access in
  the core domain and sends the response as soon as it is ready and the node
  is not forwarding a frame.
- The ring carries one transaction at a time. A frame whose first byte arrives
  while the node sends a response, or a request for this node that arrives
  before the previous response has left, is dropped.
- Idle bytes carry frame 0 and data 0. A byte without a frame marker that
  follows byte 3 is forwarded unchanged.

Each access crosses from ``clk_ring`` to ``clk_core`` by a four-phase
request and acknowledge handshake. The ring side holds address, data and
direction stable while its request is high; the request is synchronised into
``clk_core`` by three stages and the acknowledge into ``clk_ring`` by two.

Registers
---------

All registers are 16 bits wide and live in the ``clk_core`` domain.
Reserved bits read 0. RW1C bits are cleared by writing 1.

.. list-table::
   :header-rows: 1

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
     - 0x0001
     - 
   * - 0x02
     - ``CTRL``
     - RW
     - 0x0000
     - ``[0]`` enable, ``[1]`` adapt (0 holds the weights), ``[2]`` bist_start (write 1 while enable is 0; reads 0), ``[3]`` restart (write 1 requests a cold restart; reads 0), ``[4]`` inject (write 1 makes the monitor fail the next checked sample; reads 0)
   * - 0x03
     - ``STATUS``
     - RO
     - 0x0000
     - ``[2:0]`` state (0 disabled, 1 initialising, 2 running, 3 frozen for low excitation, 4 restoring, 5 BIST), ``[3]`` checkpoint valid, ``[4]`` bist_busy, ``[5]`` bist_done, ``[6]`` bist_pass (every macro)
   * - 0x04
     - ``CAUSE``
     - RW1C
     - 0x0000
     - sticky: ``[0]`` gamma out of range, ``[1]`` energy below floor, ``[2]`` energy overflow, ``[3]`` backward error mismatch, ``[4]`` lane overflow, ``[5]`` output power window, ``[6]`` repeat (cold restart), ``[7]`` underrun, ``[8]`` overrun, ``[9]`` low excitation, ``[10]`` injected
   * - 0x05
     - ``IRQ``
     - RW1C
     - 0x0000
     - ``[0]`` divergence pending; drives ``irq_divergence``
   * - 0x06
     - ``DELAY0``
     - RW
     - 0x0002
     - ``[7:0]`` carrier 0 delay in samples, 2 to 255; latched at the pairing
   * - 0x07
     - ``DELAY1``
     - RW
     - 0x0002
     - ``[7:0]`` carrier 1 delay
   * - 0x08
     - ``LAMBDA``
     - RW
     - 0x0007
     - ``[3:0]`` s, forgetting factor 1 - 2^-s, 3 to 10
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
     - specification
     - basis power below which adaptation freezes
   * - 0x0E
     - ``POWER_LIMIT``
     - RW
     - specification
     - output to input power ratio above which the filter restarts cold
   * - 0x0F
     - ``INIT_ENERGY``
     - RW
     - specification
     - initial forward and backward energy
   * - 0x10, 0x11
     - ``SAMPLES_LO``, ``SAMPLES_HI``
     - RO
     - 0
     - uplink samples since enable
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
     - uplink samples passed uncancelled for a missing downlink word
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
     - ``[9:0]`` one bit per macro: 0 and 1 the alignment lines, 2 + 2j lane j live memory, 3 + 2j lane j checkpoint memory
